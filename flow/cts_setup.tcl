# Clock tree set-up: wire estimate, clock gates, macro clock pins

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build the clock gates from SLVT cells
# The RTL instantiates the gates as RVT cells. The tree then sees the delays
# it signs off with, and gate copies take the same master.
set gates_swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match ICG* $name] && [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] } {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr gates_swapped
  }
}
puts "CTS set-up: $gates_swapped clock gates moved to SLVT"

# Move each clock gate to the centre of its registers
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sx 0
  set sy 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
    incr count
  }
  set master [$inst getMaster]
  set x [expr { round($sx / $count - [$master getWidth] / 2) }]
  set y [expr { round($sy / $count - [$master getHeight] / 2) }]
  lassign [$inst getLocation] x0 y0
  set distance [expr { (abs($x - $x0) + abs($y - $y0)) / double($dbu) }]
  $inst setLocation $x $y
  puts [format "CTS set-up: %s moved %.1f um to its %d registers" [$inst getName] $distance $count]
  incr moved
}
detailed_placement
puts "CTS set-up: $moved clock gates placed at their registers"

# Take the macros' clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of their logic; cts_finish.tcl hangs them on the register tree.
set ::mxu_macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::mxu_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "CTS set-up: [llength $::mxu_macro_clock_pins] macro clock pins disconnected"

# Build the trunk to the clock gates and the register taps
source $::env(MXU_FLOW)/clock_trunk.tcl
