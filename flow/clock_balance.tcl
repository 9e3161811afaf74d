# Clock branch balancing below the trunk
#
# Sourced by cts_finish.tcl with the tree built, the macro clock pins hung and
# clocks propagated. The tree builder balances nothing across the trees that
# clock_trunk.tcl names, so the branches near the clk pin arrive early. Each
# clock gate and register tap whose registers arrive more than the allowed
# spread before the latest branch gets delay buffers at its clock input.

set block [ord::get_db_block]
set delay_cell BUFx4f_ASAP7_75t_SL

# Keep each branch within this spread of the latest
# The skew limit is 80 ps, a branch's own spread is up to 30 ps and one
# SLVT delay buffer is about 17 ps at the slow corner.
set allowed_spread 45.0
set delay_step 17.0

proc slow_arrival { pin } {
  set latest -1e30
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ slow } [$path tag]] } {
      set latest [expr { max($latest, [sta::time_sta_ui [$path arrival]]) }]
    }
  }
  $paths finish
  return $latest
}

# Find the clock sinks below an output pin, through buffers only
proc branch_sinks { output } {
  set sinks {}
  set pending [list $output]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    foreach pin [get_pins -of_objects [get_nets -of_objects $current] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set library_cell [sta::find_liberty_cell [get_property $cell ref_name]]
      if { $library_cell ne "NULL" && $library_cell ne "" && [$library_cell is_buffer] } {
        lappend pending [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Find a cell's pin by its library name
proc cell_pin { cell name } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  error "Clock balance: [get_full_name $cell] has no pin $name"
}

# Measure each branch
# Arrivals exist only once timing is updated.
sta::worst_slack_cmd max
set branches {}
set latest -1e30
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set input [cell_pin $cell CLK]
    set output [cell_pin $cell GCLK]
  } elseif { [regexp {^clk_(register|spare)_tap_} [$inst getName]] } {
    set input [cell_pin $cell A]
    set output [cell_pin $cell Y]
  } else {
    continue
  }
  set arrivals [lmap pin [branch_sinks $output] { slow_arrival $pin }]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  lappend branches [list $inst $input $early $late]
  set latest [expr { max($latest, $late) }]
}

# Pad the early branches
set padded 0
set buffers 0
foreach branch $branches {
  lassign $branch inst input early late
  set room [expr { min($latest - $late, $latest - $allowed_spread - $early) }]
  set count [expr { max(0, int(floor($room / $delay_step))) }]
  if { $count == 0 } {
    continue
  }
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set load $input
  for { set step 0 } { $step < $count } { incr step } {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $load] -load_pins $load \
      -location $location -buffer_name clk_balance -net_name clk_balance_net
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  puts [format "Clock balance: %s arrives %.1f to %.1f ps, %d delay buffers" \
    [$inst getName] $early $late $count]
  incr padded
  incr buffers $count
}
puts [format "Clock balance: latest arrival %.1f ps, %d branches padded with %d buffers" \
  $latest $padded $buffers]
