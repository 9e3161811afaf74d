# Metal-only change: the patch netlist onto the base's spare cells
#
# Run as: openroad -exit -no_init flow/eco_metal.tcl with ECO_BASE_ODB (the
# base's signed-off database), ECO_PATCH_TCL (scripts/eco_netlist.py's lists
# of the patch netlist), ECO_BOUNDARY (the ports' base nets and the revision
# ties), ECO_OUT_ODB, ECO_NETS (the changed nets, one a line) and ECO_MAP (the
# patch cells and their spares). No cell is added, moved or resized. Wires
# are left for the routing stage.

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH_TCL)
set changed_nets [dict create]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] \
    [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]]
}

# Find a base register by its RTL name
# Synthesis appends the flop's kind to the name, such as $_DFF_P_.
# The database keeps the netlist's escaped brackets.
proc find_register { name } {
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  foreach candidate [list $name $escaped] {
    set inst [[ord::get_db_block] findInst $candidate]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "$name\$" [$inst getName]] == 0 || [string first "$escaped\$" [$inst getName]] == 0 } {
      return $inst
    }
  }
  utl::error FLW 940 "ECO: no base register $name."
}

# Connect an instance pin, clearing dont_touch on the way
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if { $old ne "NULL" } {
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
    dict set ::changed_nets [$old getName] 1
  }
  if { $net ne "NULL" } {
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    dict set ::changed_nets [$net getName] 1
  }
}

# Read the boundary
# Each port bit of the patch joins a base net; an output port may take over a
# register's D pin.
set port_nets [dict create]
set port_locations [dict create]
set d_outputs [dict create]
set taps [dict create]
set revision_ties {}
set boundary [open $::env(ECO_BOUNDARY)]
while { [gets $boundary line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line port kind object option
  switch $kind {
    clock {
      continue
    }
    qn {
      set inst [find_register $object]
      set net [[$inst findITerm QN] getNet]
      dict set port_nets $port $net
      dict set port_locations $port [inst_centre $inst]
    }
    port {
      set bterm [$block findBTerm $object]
      set net [$bterm getNet]
      set loads [$net getITerms]
      dict set port_locations $port [inst_centre [[lindex $loads 0] getInst]]

      # Take the port buffer's output, so that no patch logic meets the port
      # The sign-off's port buffer check fails when patch logic joins the
      # port net itself.
      foreach iterm $loads {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              set net [$output getNet]
            }
          }
          break
        }
      }
      dict set port_nets $port $net
    }
    d_in {
      set inst [find_register $object]
      dict set port_nets $port [[$inst findITerm D] getNet]
      dict set port_locations $port [inst_centre $inst]
    }
    d_out {
      set inst [find_register $object]
      dict set d_outputs $port [$inst findITerm D]
      dict set port_locations $port [inst_centre $inst]
    }
    tie_high {
      lappend revision_ties [list $port $object]
      continue
    }
    default {
      utl::error FLW 941 "ECO: unknown boundary kind $kind for $port."
    }
  }
  if { $option eq "tap" } {
    dict set taps $port 1
  }
}
close $boundary
puts "ECO: [dict size $port_nets] input and [dict size $d_outputs] output port bits on base nets"

# Sort the patch's port bits
# An output bit whose net is an input bit passes the base through unchanged.
set net_of_port [dict create]
foreach entry $patch_ports {
  lassign $entry direction bit net
  dict set net_of_port $bit $net
}
set passed 0
foreach entry $patch_ports {
  lassign $entry direction bit net
  if { $direction eq "output" && $net ne $bit } {
    dict unset d_outputs $bit
    incr passed
  }
}
puts "ECO: $passed output bits pass the base through, [dict size $d_outputs] change"

# List the free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] || [string match *_tie_hold $name] } {
    continue
  }
  set used 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} } {
      incr inputs
      set net [$iterm getNet]
      if { $net eq "NULL" || ![string match spare_*_tie [$net getName]] } {
        set used 1
      }
    }
  }

  # Count a spare tie cell in use once its output drives a net
  foreach iterm [$inst getITerms] {
    if { $inputs == 0 && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set used 1
    }
  }
  if { !$used } {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Give a patch cell's master as the spare master it takes
proc spare_master { master } {
  if { [string match DFFHQN* $master] } {
    return SDFHx1_ASAP7_75t_L
  }
  return $master
}

# Take the free spare of a master nearest a place
proc take_spare { master x y } {
  set best ""
  set choice ""
  foreach inst [dict get $::free $master] {
    lassign [inst_centre $inst] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set choice $inst
    }
  }
  if { $choice eq "" } {
    utl::error FLW 942 "ECO: no free $master spare left."
  }
  set remaining [lsearch -all -inline -not -exact [dict get $::free $master] $choice]
  dict set ::free $master $remaining
  return $choice
}

# Place the patch cells by their connections
# Port bits stand at their base pins. Each patch cell moves to the mean of
# the centres of its nets, and each net's centre is the mean of its fixed
# pins and cells, over 40 rounds. A cell on a tap port stands at the source.
set cells [dict create]
set net_cells [dict create]
set centre_x 0.0
set centre_y 0.0
dict for { port location } $port_locations {
  set centre_x [expr { $centre_x + [lindex $location 0] / [dict size $port_locations] }]
  set centre_y [expr { $centre_y + [lindex $location 1] / [dict size $port_locations] }]
}
foreach cell $patch_cells {
  lassign $cell name master pins
  dict set cells $name [list $centre_x $centre_y]
  foreach { pin net } $pins {
    dict lappend net_cells $net $name
  }
}
set fixed [dict create]
dict for { port location } $port_locations {
  if { [dict exists $net_of_port $port] } {
    dict lappend fixed [dict get $net_of_port $port] $location
  }
}
set pinned [dict create]
dict for { port tap } $taps {
  set net [dict get $net_of_port $port]
  foreach name [dict get $net_cells $net] {
    dict set pinned $name [dict get $port_locations $port]
    dict set cells $name [dict get $port_locations $port]
  }
}
proc relax { rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    set net_centres [dict create]
    dict for { net members } $::net_cells {
      set points [lmap name $members { dict get $::cells $name }]
      if { [dict exists $::fixed $net] } {
        lappend points {*}[dict get $::fixed $net]
      }
      set sx 0.0
      set sy 0.0
      foreach point $points {
        set sx [expr { $sx + [lindex $point 0] }]
        set sy [expr { $sy + [lindex $point 1] }]
      }
      dict set net_centres $net [list [expr { $sx / [llength $points] }] [expr { $sy / [llength $points] }]]
    }
    foreach cell $::patch_cells {
      lassign $cell name master pins
      if { [dict exists $::pinned $name] } {
        continue
      }
      set sx 0.0
      set sy 0.0
      set count 0
      foreach { pin net } $pins {
        if { $net eq "clock" } {
          continue
        }
        lassign [dict get $net_centres $net] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        incr count
      }
      dict set ::cells $name [list [expr { $sx / $count }] [expr { $sy / $count }]]
    }
  }
}
relax 40

# Choose the spares: taps first, then flops, then the logic
# After each class the chosen spares' places are fixed and the rest relax.
set chosen [dict create]
foreach class { tap flop logic } {
  foreach cell $patch_cells {
    lassign $cell name master pins
    set is_flop [string match DFF* $master]
    set is_tap [dict exists $pinned $name]
    if { ($class eq "tap" && !$is_tap) || ($class eq "flop" && (!$is_flop || $is_tap)) ||
         ($class eq "logic" && ($is_flop || $is_tap)) } {
      continue
    }
    lassign [dict get $cells $name] x y
    set spare [take_spare [spare_master $master] $x $y]
    dict set chosen $name $spare
    dict set cells $name [inst_centre $spare]
    dict set pinned $name 1
  }
  relax 40
}
puts "ECO: [dict size $chosen] patch cells on spares"

# Give each patch net a base net
# Input port nets are the base's. A flop's QN net is the spare's own, which
# carries its scan chain. The rest are new nets.
set base_net [dict create]
dict for { port net } $port_nets {
  if { [dict exists $net_of_port $port] } {
    dict set base_net [dict get $net_of_port $port] $net
  }
}
foreach cell $patch_cells {
  lassign $cell name master pins
  if { [string match DFF* $master] } {
    set qn [dict get $pins QN]
    dict set base_net $qn [[[dict get $chosen $name] findITerm QN] getNet]
  }
}
set new_nets 0
foreach cell $patch_cells {
  lassign $cell name master pins
  foreach { pin net } $pins {
    if { $net ne "clock" && ![dict exists $base_net $net] } {
      dict set base_net $net [odb::dbNet_create $block "eco_fault_net_$new_nets"]
      incr new_nets
    }
  }
}
puts "ECO: $new_nets new nets"

# Rewire the spares
foreach cell $patch_cells {
  lassign $cell name master pins
  set spare [dict get $chosen $name]
  foreach { pin net } $pins {
    if { $pin eq "CLK" || ($pin eq "QN" && [string match DFF* $master]) } {
      continue
    }
    reconnect [$spare findITerm $pin] [dict get $base_net $net]
  }
  if { ![string match DFF* $master] } {
    $spare setDoNotTouch 1
  }
}

# Delay the D pins named in ECO_HOLD_DELAYS by a spare hold cell each
# The names are the patch netlist's registers. Each takes the free HB1xp67
# nearest its spare flop in series with its D pin.
set delayed 0
if { [info exists ::env(ECO_HOLD_DELAYS)] } {
  foreach register $::env(ECO_HOLD_DELAYS) {
    set name ""
    dict for { key spare } $chosen {
      if { $key eq $register || [string first "$register\$" $key] == 0 } {
        set name $key
      }
    }
    if { $name eq "" } {
      utl::error FLW 944 "ECO: no patch flop $register to delay."
    }
    set flop [dict get $chosen $name]
    lassign [inst_centre $flop] x y
    set delay [take_spare HB1xp67_ASAP7_75t_R $x $y]
    set data [[$flop findITerm D] getNet]
    set delayed_net [odb::dbNet_create $block "eco_fault_delay_$delayed"]
    reconnect [$delay findITerm A] $data
    reconnect [$delay findITerm Y] $delayed_net
    reconnect [$flop findITerm D] $delayed_net
    $delay setDoNotTouch 1
    dict set chosen "${register}_hold_delay" $delay
    incr delayed
  }
}
puts "ECO: $delayed hold delay cells"

# Hand the changed D pins to the patch
dict for { port iterm } $d_outputs {
  reconnect $iterm [dict get $base_net [dict get $net_of_port $port]]
}

# Buffer the nets that the spares cannot drive
# The first attempt mapped the patch's shared reset, capture and clear terms
# onto single NOR2xp33 and NAND2xp5 spares, each driving ten or more inputs
# over up to 40 um, with 1.2 ns of slew. A net whose estimated load exceeds
# what its driver takes gets a spare buffer next to the driver, which drives
# the loads instead. A base net gets one when its patch loads add more than
# 6 fF, so that the base driver sees one short wire more. Loads beyond what
# one buffer takes are split into groups by place, each behind the spare
# nearest the group. A scan input stays on its driver, so the chains keep
# their wires. The nets go in the order of how far they exceed their
# budget, since the spares near the register block run short.
#
# A buffer is the nearest free BUFx2, OA21x2 or AO21x1 spare, the latter
# two with all three inputs on the net, so that they pass it through. The
# groups hold three BUFx2 at most, and the patch takes spares from the same
# groups.
#
# The load estimate is 0.6 fF a pin and 0.2 fF an um of the half perimeter
# of the pins' box. Each budget is the load at which the cell's output
# transition at the slow corner reaches 280 ps from a 20 ps input, read off
# its Liberty tables, against the 320 ps limit. A buffer further from the
# driver than 15 um, or than half the net's span where that is more, would
# lengthen the net it should shorten, so such a net stays as it is and is
# reported.
set pin_load 0.6
set wire_load 0.2
set base_allowance 6.0
set buffer_reach 15.0
set drive_budgets {
  NOR2xp33 6.6 NAND2xp5 12.9 INVx1 19.6 XOR2xp5 9.7 AO21x1 19.5 AO22x1 19.4
  OA21x2 38.7 SDFHx1 12.0 HB1xp67 13.0 BUFx2 47.8
}
set buffer_inputs {
  BUFx2_ASAP7_75t_L {A} OA21x2_ASAP7_75t_R {A1 A2 B} AO21x1_ASAP7_75t_R {A1 A2 B}
}
set spares_in_use [dict create]
dict for { name spare } $chosen {
  dict set spares_in_use [$spare getName] 1
}

proc iterm_centre { iterm } {
  lassign [$iterm getAvgXY] ok x y
  return [list [um $x] [um $y]]
}

# Give the buffer master with the nearest free spare to a place, and its
# distance
proc nearest_buffer { x y } {
  set best 1e30
  set choice ""
  dict for { master pins } $::buffer_inputs {
    foreach inst [dict get $::free $master] {
      lassign [inst_centre $inst] ix iy
      set distance [expr { abs($ix - $x) + abs($iy - $y) }]
      if { $distance < $best } {
        set best $distance
        set choice $master
      }
    }
  }
  return [list $choice $best]
}

# Estimate the load of a driver at a place on the given pins
proc load_estimate { source iterms } {
  set points [concat [list $source] [lmap iterm $iterms { iterm_centre $iterm }]]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { [llength $iterms] * $::pin_load + $span * $::wire_load }]
}

# Give the drive budget of a master by its cell kind
proc drive_budget { master } {
  set kind [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
  if { ![dict exists $::drive_budgets $kind] } {
    utl::error FLW 945 "ECO: no drive budget for $master."
  }
  return [dict get $::drive_budgets $kind]
}

# Put a spare buffer at a place in front of the given loads of a net
proc insert_spare_buffer { net loads place } {
  lassign [nearest_buffer {*}$place] master
  set buffer [take_spare $master {*}$place]
  set index [dict size $::buffer_nets]
  set output [odb::dbNet_create [ord::get_db_block] "eco_fault_buffer_net_$index"]
  dict set ::buffer_nets $index $output
  foreach pin [dict get $::buffer_inputs $master] {
    reconnect [$buffer findITerm $pin] $net
  }
  reconnect [$buffer findITerm Y] $output
  foreach iterm $loads {
    reconnect $iterm $output
  }
  $buffer setDoNotTouch 1
  dict set ::chosen "buffer_$index" $buffer
  dict set ::spares_in_use [$buffer getName] 1
  return $buffer
}

# Group loads by place, each group the farthest load and its nearest ones
proc group_loads { loads size reach } {
  set items [lmap iterm $loads { list $iterm {*}[iterm_centre $iterm] }]
  set groups {}
  while { [llength $items] } {
    set sx 0.0
    set sy 0.0
    foreach item $items {
      set sx [expr { $sx + [lindex $item 1] }]
      set sy [expr { $sy + [lindex $item 2] }]
    }
    set cx [expr { $sx / [llength $items] }]
    set cy [expr { $sy / [llength $items] }]
    set items [lsort -real -decreasing -command [list apply { { cx cy a b } {
      set da [expr { abs([lindex $a 1] - $cx) + abs([lindex $a 2] - $cy) }]
      set db [expr { abs([lindex $b 1] - $cx) + abs([lindex $b 2] - $cy) }]
      return [expr { $da < $db ? -1 : ($da > $db ? 1 : 0) }]
    } } $cx $cy] $items]
    set seed [lindex $items 0]
    set rest [lsort -command [list apply { { sx sy a b } {
      set da [expr { abs([lindex $a 1] - $sx) + abs([lindex $a 2] - $sy) }]
      set db [expr { abs([lindex $b 1] - $sx) + abs([lindex $b 2] - $sy) }]
      return [expr { $da < $db ? -1 : ($da > $db ? 1 : 0) }]
    } } [lindex $seed 1] [lindex $seed 2]] [lrange $items 1 end]]
    set group [list $seed]
    while { [llength $group] < $size && [llength $rest] } {
      set next [lindex $rest 0]
      if { abs([lindex $next 1] - [lindex $seed 1]) + abs([lindex $next 2] - [lindex $seed 2]) > $reach } {
        break
      }
      lappend group $next
      set rest [lrange $rest 1 end]
    }
    set items $rest
    lappend groups [lmap item $group { lindex $item 0 }]
  }
  return $groups
}

set buffer_nets [dict create]
set heavy {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }

  # Find the driver and the loads to judge
  set patch_driven 0
  set source ""
  set budget $base_allowance
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[[$iterm getInst] getMaster] getName]
      set patch_driven [dict exists $spares_in_use [[$iterm getInst] getName]]
      set source [iterm_centre $iterm]
      if { $patch_driven } {
        set budget [drive_budget $master]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set source [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] \
      [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" } {
      continue
    }
    if { $patch_driven || [dict exists $spares_in_use [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  if { $source eq "" || [llength $loads] == 0 } {
    continue
  }
  set load [load_estimate $source $loads]
  if { $load > $budget } {
    lappend heavy [list $name $loads $source $load $budget]
  }
}

# Buffer the heaviest first
set heavy [lsort -real -decreasing -command [list apply { { a b } {
  set ra [expr { [lindex $a 3] / [lindex $a 4] }]
  set rb [expr { [lindex $b 3] / [lindex $b 4] }]
  return [expr { $ra < $rb ? -1 : ($ra > $rb ? 1 : 0) }]
} }] $heavy]
foreach entry $heavy {
  lassign $entry name loads source load budget
  set net [$block findNet $name]

  # Buffer next to the driver, and split what one buffer cannot drive
  set span [expr { ($load - [llength $loads] * $pin_load) / $wire_load }]
  set reach [expr { max($buffer_reach, $span / 2.0) }]
  lassign [nearest_buffer {*}$source] master distance
  if { $distance > $reach } {
    puts [format "ECO: %s, %d loads of %.1f fF against %.1f fF, no free buffer within %.1f um" \
      $name [llength $loads] $load $budget $reach]
    continue
  }
  set root [insert_spare_buffer $net $loads $source]
  set root_place [inst_centre $root]
  set root_load [load_estimate $root_place $loads]
  set line [format "ECO: %s, %d loads of %.1f fF against %.1f fF, buffered at %s" \
    $name [llength $loads] $load $budget [$root getName]]
  if { $root_load > [drive_budget [[$root getMaster] getName]] } {
    set root_net [[$root findITerm Y] getNet]
    set groups [group_loads $loads 8 25.0]
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach iterm $group {
        lassign [iterm_centre $iterm] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      insert_spare_buffer $root_net $group \
        [list [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
    }
    append line [format ", %.1f fF split into %d groups" $root_load [llength $groups]]
  }
  puts $line
}
puts "ECO: [dict size $buffer_nets] spare buffers in front of heavy loads"

# Set the metal revision bits
foreach entry $revision_ties {
  lassign $entry port object
  set tie [find_register $object]
  set net [[$tie findITerm L] getNet]
  lassign [inst_centre $tie] x y
  set high [take_spare TIEHIx1_ASAP7_75t_R $x $y]
  reconnect [$tie findITerm L] NULL
  reconnect [$high findITerm H] $net
  $high setDoNotTouch 1
  dict set chosen $port $high
  puts "ECO: $port moves from [$tie getName] to [$high getName]"
}
# Write the changed nets and the map
set nets_file [open $::env(ECO_NETS) w]
foreach net [lsort [dict keys $changed_nets]] {
  puts $nets_file $net
}
close $nets_file
set map [open $::env(ECO_MAP) w]
puts $map "# patch cell, spare, master, spare centre in um"
dict for { name spare } $chosen {
  lassign [inst_centre $spare] x y
  puts $map [format "%s %s %s %.1f %.1f" $name [$spare getName] [[$spare getMaster] getName] $x $y]
}
close $map
puts "ECO: [dict size $changed_nets] nets changed, list in $::env(ECO_NETS)"
write_db $::env(ECO_OUT_ODB)
puts "ECO: wrote $::env(ECO_OUT_ODB)"
