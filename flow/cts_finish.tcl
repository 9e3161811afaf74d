# Clock tree completion: macro clock pins, trunk rule, timing repair

set block [ord::get_db_block]

proc is_buffer { inst } {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr { $cell ne "NULL" && $cell ne "" && [$cell is_buffer] }]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the nets a buffer drives
# The tree builder's dummy loads are buffers whose outputs float.
proc buffer_outputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Hang the macro clock pins on the register tree
# Each SRAM clock pin joins the net one level above the register leaf,
# below its own clock gate, whose driver is nearest. The SRAM is then clocked
# one leaf buffer, about 20 ps at the slow corner, ahead of the registers
# beside it. Each SRAM input needs 50 ps of hold, so this takes about that
# much off every input's hold repair and gives it to the read path's setup.
# The write data come from a register a short hop away and give up the same
# amount. Off the leaf, the two pins (25 fF each) no longer slow the
# registers' clock either. The ECO's first round moves both pins behind a
# buffer of their own (flow/eco.tcl).
set hung 0
foreach entry $::mxu_macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] ok px py
  set best NULL
  set best_distance 1e30
  set pending [list [$block findNet $net_name]]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    set leaf 0
    foreach load [net_loads $current] {
      set load_inst [$load getInst]
      if { [is_buffer $load_inst] } {
        lappend pending {*}[buffer_outputs $load_inst]
      } elseif { ![[$load_inst getMaster] isBlock] } {
        set leaf 1
      }
    }
    set driver [$current getFirstOutput]
    if { $leaf && $driver ne "NULL" } {
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr { abs($dx - $px) + abs($dy - $py) }]
      if { $distance < $best_distance } {
        set best $current
        set best_distance $distance
      }
    }
  }
  set tap $best
  set leaf_driver [[$best getFirstOutput] getInst]
  if { [is_buffer $leaf_driver] } {
    set tap [[$leaf_driver findITerm A] getNet]
  }
  $iterm connect $tap
  incr hung
  puts [format "CTS finish: %s/%s on %s above leaf %s, leaf driver %.1f um away" $inst_name $pin \
    [$tap getName] [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
puts "CTS finish: $hung macro clock pins one level above the register leaves"

# Keep every clock buffer SLVT
# The tree builder's long-wire repair picks buffers of any threshold.
proc make_slvt { inst } {
  set name [[$inst getMaster] getName]
  if { [regsub {_(R|L)$} $name _SL slvt_name] } {
    $inst swapMaster [[ord::get_db] findMaster $slvt_name]
    return 1
  }
  return 0
}

# Give the trunk double spacing
# Double width is not legal here: M4 to M7 allow 1x, 5x and wider widths
# only (LEF58_WIDTHTABLE), and the deck's M4.W.3 rejects even multiples.
create_ndr -name clk_trunk -spacing {M4:M5 0.048 M6:M7 0.064}
set trunk 0
set swapped 0
set pending [list [[$block findBTerm clk] getNet]]
while { [llength $pending] } {
  set pending [lassign $pending current]
  set leaf 0
  foreach load [net_loads $current] {
    set load_inst [$load getInst]
    set master [[$load_inst getMaster] getName]
    if { [is_buffer $load_inst] } {
      incr swapped [make_slvt $load_inst]
      lappend pending {*}[buffer_outputs $load_inst]
    } elseif { [string match ICG* $master] } {
      lappend pending [[$load_inst findITerm GCLK] getNet]
    } else {
      set leaf 1
    }
  }
  if { !$leaf } {
    assign_ndr -ndr clk_trunk -net [$current getName]
    incr trunk
  }
}
puts "CTS finish: double spacing on $trunk trunk nets, $swapped clock buffers made SLVT"

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(MXU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_slack { label } {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line "$label, $corner corner:"
    foreach {side name} {max setup min hold} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      append line [format " %s WNS %.1f ps TNS %.1f ps;" $name $wns $tns]
    }
    puts $line
  }
}

proc count_insts { pattern } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      incr count
    }
  }
  return $count
}

# Balance the branches below the trunk
source $::env(MXU_FLOW)/clock_balance.tcl
estimate_parasitics -placement

report_slack "CTS finish, before repair"

# Repair setup and hold at both corners
# DONT_USE_CELLS bars every *xp* cell, the delay cells HB1xp67 to HB4xp67
# among them. Each holds several buffers' delay, so hold repair gets them.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
set hold_before [count_insts hold*]
repair_timing_helper
set_dont_use $delay_cells
puts "CTS finish: [expr { [count_insts hold*] - $hold_before }] hold buffers added"

# Legalize the repair
detailed_placement
check_placement
estimate_parasitics -placement
report_slack "CTS finish, after repair"

# Report the tree
source $::env(MXU_ROOT)/scripts/clock_report.tcl
