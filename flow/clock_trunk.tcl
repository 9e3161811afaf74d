# Clock trunk from the clk pin to the clock gates and the register taps
#
# Sourced by cts_setup.tcl once the clock gates sit at their registers. The
# tree builder then grows only the trees below the register taps and the
# clock gates, and balances nothing across them; clock_balance.tcl does that.
# Left to itself the builder padded every branch with delay buffers to the
# latest gated branch, which gave 485 ps of insertion delay (clock_trunk.rst).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Limit the loads of one clock gate or register tap
# A column's gate drives up to 646 registers spread over 100 um, and its tree
# took 165 ps below the gate; smaller groups get shallower trees.
set gate_sinks 160
set tap_sinks 600

# Keep trunk buffers within this distance of their loads
set trunk_span 80.0

proc iterm_location { iterm } {
  lassign [$iterm getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

proc pin_location { pin } {
  return [iterm_location [sta::sta_to_db_pin $pin]]
}

proc centroid { locations } {
  set sx 0.0
  set sy 0.0
  foreach location $locations {
    lassign $location x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set count [llength $locations]
  return [list [expr { $sx / $count }] [expr { $sy / $count }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Split items into groups by place
# Items are {object x y}. K-means from an even split in x; empty groups drop.
proc group_by_place { items count } {
  set items [lsort -real -index 1 $items]
  set centers {}
  for { set group 0 } { $group < $count } { incr group } {
    set first [expr { $group * [llength $items] / $count }]
    set last [expr { ($group + 1) * [llength $items] / $count - 1 }]
    lappend centers [centroid [lmap item [lrange $items $first $last] { lrange $item 1 2 }]]
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set members [lrepeat [llength $centers] {}]
    foreach item $items {
      set location [lrange $item 1 2]
      set best 0
      for { set group 1 } { $group < [llength $centers] } { incr group } {
        if { [distance $location [lindex $centers $group]] < [distance $location [lindex $centers $best]] } {
          set best $group
        }
      }
      lset members $best [concat [lindex $members $best] [list $item]]
    }
    set members [lsearch -all -inline -not -exact $members {}]
    set centers [lmap group_items $members { centroid [lmap item $group_items { lrange $item 1 2 }] }]
  }
  return $members
}

# Insert a trunk buffer and return the name of the net it drives
# insert_buffer appends a number to the names it is given.
proc insert_trunk_buffer { net_name load_pins location buffer_name { cell BUFx16f_ASAP7_75t_SL } } {
  insert_buffer -buffer_cell $cell -net $net_name -load_pins $load_pins \
    -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
  return [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getName]
}

proc net_load_pins { net_name } {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if { [get_property $pin direction] eq "input" } {
      lappend loads $pin
    }
  }
  return $loads
}

# Split large clock gates
# Each extra group of a gate's registers gets a copy of the gate, with the
# same clock, enable and test enable, placed at the group's centre.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set count [expr { int(ceil([llength $sinks] / double($gate_sinks))) }]
  set groups [group_by_place $sinks $count]
  set master [$gate getMaster]
  foreach group $groups index [lsearch -all $groups *] {
    set center [centroid [lmap item $group { lrange $item 1 2 }]]
    set x [expr { round([lindex $center 0] * $dbu - [$master getWidth] / 2) }]
    set y [expr { round([lindex $center 1] * $dbu - [$master getHeight] / 2) }]
    if { $index == 0 } {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts "Clock trunk: [$gate getName] drives [llength $sinks] registers in [llength $groups] groups"
}
global_connect
puts "Clock trunk: $copies clock gate copies added"

# Split the clock's loads
set gate_items {}
set register_items {}
set spare_items {}
foreach pin [net_load_pins clk] {
  set item [list $pin {*}[pin_location $pin]]
  set load [[sta::sta_to_db_pin $pin] getInst]
  if { [string match ICG* [[$load getMaster] getName]] } {
    lappend gate_items $item
  } elseif { [string match spare_* [$load getName]] } {
    lappend spare_items $item
  } else {
    lappend register_items $item
  }
}
puts "Clock trunk: [llength $gate_items] clock gates, [llength $register_items] registers and\
  [llength $spare_items] spare flops on clk"

# Drive each group of about five clock gates from a tap buffer at its centre
set gate_groups [group_by_place $gate_items [expr { int(ceil([llength $gate_items] / 5.0)) }]]
foreach group $gate_groups index [lsearch -all $gate_groups *] {
  set center [centroid [lmap item $group { lrange $item 1 2 }]]
  insert_trunk_buffer clk [lmap item $group { lindex $item 0 }] $center clk_gate_tap_$index
  puts [format "Clock trunk: gate tap %d at (%.1f, %.1f) drives %d clock gates" \
    $index {*}$center [llength $group]]
}

# Drive each group of ungated registers from a tap buffer at its centre
# The tree builder grows a tree below each, but skips a net whose driver is
# one of its own buffers, so these taps are BUFx24.
set tree_nets {}
set register_groups [group_by_place $register_items \
  [expr { int(ceil([llength $register_items] / double($tap_sinks))) }]]
foreach group $register_groups index [lsearch -all $register_groups *] {
  set center [centroid [lmap item $group { lrange $item 1 2 }]]
  lappend tree_nets [insert_trunk_buffer clk [lmap item $group { lindex $item 0 }] $center \
    clk_register_tap_$index BUFx24_ASAP7_75t_SL]
  puts [format "Clock trunk: register tap %d at (%.1f, %.1f) drives %d registers" \
    $index {*}$center [llength $group]]
}

# Drive each spare group's flops from a small tap at the group
# The spare groups stand all over the core. On the functional registers'
# tap they were its latest sinks, 1 ps inside the insertion limit at the tree
# stage. Four taps of their own with trees below reached flops in two
# channels and the band through long leaf wires, and gave some pins near
# 70 ps of clock slew at the typical corner. A tap at each group and a
# few regional taps above them keep every leaf wire within the group.
set spare_group_items [dict create]
foreach item $spare_items {
  set name [[[sta::sta_to_db_pin [lindex $item 0]] getInst] getName]
  if { ![regexp {^spare_(.+)_sdfh_[0-9]+$} $name -> group] } {
    error "Clock trunk: spare flop $name has no group in its name"
  }
  dict lappend spare_group_items $group $item
}
set spare_tap_items {}
dict for {group items} $spare_group_items {
  set center [centroid [lmap item $items { lrange $item 1 2 }]]
  set group_net [insert_trunk_buffer clk [lmap item $items { lindex $item 0 }] $center \
    clk_spare_group_$group BUFx4f_ASAP7_75t_SL]
  set group_tap [get_cells -of_objects \
    [get_pins -of_objects [get_nets $group_net] -filter "direction == output"]]
  set group_input [get_pins -of_objects $group_tap -filter "direction == input"]
  lappend spare_tap_items [list $group_input {*}$center]
  puts [format "Clock trunk: spare group tap %s at (%.1f, %.1f) drives %d spare flops" \
    $group {*}$center [llength $items]]
}

# Drive the spare group taps from about six regional taps each
# Their nets get no tree, since each has only a few loads.
set spare_groups [group_by_place $spare_tap_items \
  [expr { int(ceil([llength $spare_tap_items] / 6.0)) }]]
foreach group $spare_groups index [lsearch -all $spare_groups *] {
  set center [centroid [lmap item $group { lrange $item 1 2 }]]
  insert_trunk_buffer clk [lmap item $group { lindex $item 0 }] $center \
    clk_spare_tap_$index BUFx24_ASAP7_75t_SL
  puts [format "Clock trunk: spare tap %d at (%.1f, %.1f) drives %d spare group taps" \
    $index {*}$center [llength $group]]
}

# Put the root buffer at the pin
# The port's driver then sees one short wire and one buffer input.
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clk_pin getBBox]
set root_location [list [expr { double([$pin_box xMax]) / $dbu + 1.0 }] \
  [expr { double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu }]]
set net_name [insert_trunk_buffer clk [net_load_pins clk] $root_location clk_root]
puts [format "Clock trunk: root buffer at (%.1f, %.1f)" {*}$root_location]

# Add repeaters toward distant taps
# Loads beyond the span split into two groups by place. Each group moves to a
# repeater toward its centre, one span from the driver or half way when it is
# nearer, or at the centre itself when that lies within half a span, and the
# walk goes on from each repeater.
set pending [list [list $net_name $root_location]]
set repeater 0
while { [llength $pending] } {
  set pending [lassign $pending entry]
  lassign $entry net_name driver_location
  set far_items {}
  foreach pin [net_load_pins $net_name] {
    set location [pin_location $pin]
    if { [distance $location $driver_location] > $trunk_span } {
      lappend far_items [list $pin {*}$location]
    }
  }
  if { [llength $far_items] == 0 } {
    continue
  }
  foreach group [group_by_place $far_items [expr { min(2, [llength $far_items]) }]] {
    lassign $driver_location x0 y0
    lassign [centroid [lmap item $group { lrange $item 1 2 }]] x1 y1
    set reach [distance [list $x0 $y0] [list $x1 $y1]]
    set step 1.0
    if { $reach > $trunk_span / 2.0 } {
      set step [expr { min($trunk_span, $reach / 2.0) / $reach }]
    }
    set location [list [expr { $x0 + $step * ($x1 - $x0) }] [expr { $y0 + $step * ($y1 - $y0) }]]
    set next_net [insert_trunk_buffer $net_name [lmap item $group { lindex $item 0 }] $location \
      clk_repeater_$repeater]
    puts [format "Clock trunk: repeater %d at (%.1f, %.1f) drives %d taps" \
      $repeater {*}$location [llength $group]]
    lappend pending [list $next_net $location]
    incr repeater
  }
}

# Keep the trunk as built
# The tree builder grows trees only below the nets named here: each register
# tap's net and each clock gate's output.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
puts "Clock trunk: the tree builder grows [llength $tree_nets] trees"
