# Setup slack at the slow corner by unit and path class
#
# Run through the flow's environment with CLASSES_ODB naming a placed,
# clock-tree or routed database; its SDC lies beside it. CLASSES_SPEF, when
# set, gives the slow corner's extracted parasitics. Writes one line per endpoint
# to CLASSES_OUT (class, slack, startpoint, endpoint), then prints for each
# class its endpoints, those below 0 and below -50 ps, and the worst path
# split into clock, SRAM, cell and wire delay.

source $::env(SCRIPTS_DIR)/load.tcl
set odb_file $::env(CLASSES_ODB)
load_design [file tail $odb_file] [file rootname [file tail $odb_file]].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Take the slow corner's extracted parasitics where they are given
if { [info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne "" } {
  puts "classes: reading $::env(CLASSES_SPEF)"
  read_spef -corner slow $::env(CLASSES_SPEF)
} else {
  estimate_parasitics -placement
}
set scene [sta::find_scene slow]

# Name the class of a path from its startpoint and endpoint
proc path_class { start end } {
  set from_port [expr { [string first / $start] < 0 && $start ne "clk" }]
  set to_port [expr { [string first / $end] < 0 }]
  if { [regexp {scan_(in|en)} $start] || [regexp {/(SI|SE)$} $end] || [regexp {^scan_out} $end] } {
    return scan
  }
  if { [regexp {^spare_} $end] } {
    return metal_change
  }
  if { [regexp {\.(gate|gate_copy[0-9]+)/ENA$} $end] || [regexp {/ENA$} $end] } {
    return clock_gate_enable
  }
  if { $from_port || $to_port } {
    return port
  }
  if { [regexp {u_sram} $start] && [regexp {^u_result} $end] } {
    return sram_to_group
  }
  if { [regexp {^u_banks} $end] } {
    return bank_loop
  }
  if { [regexp {u_staging} $end] } {
    return operand_to_staging
  }
  if { [regexp {^u_array} $end] } {
    return array_cells
  }
  if { [regexp {^u_rotation} $end] } {
    return rotation_rsqrt
  }
  if { [regexp {^u_crossbar} $end] } {
    return crossbar
  }
  if { [regexp {^u_result} $end] } {
    return result
  }
  return control
}

# Find a clock pin's late arrival of the rising edge at the slow corner
proc slow_clock_arrival { pin } {
  set found 0.0
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]] } {
      set found [expr { max($found, [sta::time_sta_ui [$path arrival]]) }]
    }
  }
  $paths finish
  return $found
}

# Split a path's arrival into clock, SRAM, cell and wire delay. The clock
# share is the launching register's clock arrival, or an input's budget.
proc path_shares { path } {
  set points [get_property $path points]
  set clock [get_property [lindex $points 0] arrival]
  set sram 0.0
  set cell 0.0
  set wire 0.0
  set previous ""
  set previous_time 0.0
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    set instance [file dirname $pin]
    if { $previous ne "" } {
      set delay [expr { $time - $previous_time }]
      if { $instance eq [file dirname $previous] && $instance ne "." } {
        if { [string match *fakeregfile* [get_property [get_cells $instance] ref_name]] } {
          set sram [expr { $sram + $delay }]
        } else {
          set cell [expr { $cell + $delay }]
        }
      } else {
        set wire [expr { $wire + $delay }]
      }
    }
    set previous $pin
    set previous_time $time
  }

  # Take the launching cell's clock-to-output out of the clock share
  set start [get_full_name [get_property [lindex $points 0] pin]]
  if { [regexp {^(.*u_sram\.macro)/rdata_out} $start -> macro] } {
    set launch [slow_clock_arrival [get_pins $macro/rclk]]
    set sram [expr { $clock - $launch }]
    set clock $launch
  } elseif { [file dirname $start] ne "." } {
    set launch [slow_clock_arrival [get_pins [file dirname $start]/CLK]]
    set cell [expr { $cell + $clock - $launch }]
    set clock $launch
  }
  return [list $clock $sram $cell $wire]
}

# Collect one path per endpoint
set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1]
puts "classes: [llength $paths] endpoints timed at the slow corner"
set stream [open $::env(CLASSES_OUT) w]
array set count {}
array set negative {}
array set below50 {}
array set worst {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  puts $stream [format "%s %.1f %s %s" $class $slack $start $end]
  incr count($class)
  if { ![info exists negative($class)] } {
    set negative($class) 0
    set below50($class) 0
  }
  if { $slack < 0 } {
    incr negative($class)
  }
  if { $slack < -50 } {
    incr below50($class)
  }
  if { ![info exists worst($class)] || $slack < [lindex $worst($class) 0] } {
    set worst($class) [list $slack $path $start $end]
  }
}
close $stream

# Report each class
puts [format "classes: %-20s %9s %7s %7s %8s %7s %7s %7s %7s" class endpoints "<0" "<-50" worst clock sram cell wire]
foreach class [lsort [array names count]] {
  lassign $worst($class) slack path start end
  lassign [path_shares $path] clock sram cell wire
  puts [format "classes: %-20s %9d %7d %7d %8.1f %7.1f %7.1f %7.1f %7.1f" \
    $class $count($class) $negative($class) $below50($class) $slack $clock $sram $cell $wire]
  puts "classes:   worst $class path: $start -> $end"
}
