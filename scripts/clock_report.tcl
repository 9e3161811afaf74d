# Clock insertion delay and skew at the slow and fast corners
#
# Covers every flop clock pin and every macro clock pin, against
# CLOCK_MAX_LATENCY (350 ps) and CLOCK_MAX_SKEW (80 ps). Sourced in the flow it
# reports on the loaded design; run alone (make clock-report) it reads
# CLOCK_ODB, the SDC beside it and the extracted SPEF beside it if there is
# one, and exits 1 on a miss.

set max_latency 350.0
if { [info exists ::env(CLOCK_MAX_LATENCY)] } {
  set max_latency $::env(CLOCK_MAX_LATENCY)
}
set max_skew 80.0
if { [info exists ::env(CLOCK_MAX_SKEW)] } {
  set max_skew $::env(CLOCK_MAX_SKEW)
}

# Load the database on its own
set standalone [expr { [[ord::get_db] getChip] eq "NULL" }]
if { $standalone } {
  set odb_file $::env(CLOCK_ODB)
  set sdc_file [file rootname $odb_file].sdc
  puts "clock-report: reading $odb_file and $sdc_file"
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb_file
  read_sdc $sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set spef_file [file rootname $odb_file].spef
  if { [file exists $spef_file] } {
    # Routed, the flow's extraction sits beside the database.
    puts "clock-report: reading $spef_file"
    foreach corner {slow fast} {
      read_spef -corner $corner $spef_file
    }
  } elseif { [grt::have_routes] } {
    estimate_parasitics -global_routing
  } else {
    # Unrouted, the tree is estimated on M5 as it was built.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# Collect the sinks
# The timer counts only one clock pin of each macro as a register's.
set flop_pins {}
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
    lappend flop_pins $pin
  }
}
set macro_pins {}
foreach pin [get_pins {*/rclk */wclk}] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    lappend macro_pins $pin
  }
}
puts "clock-report: [llength $flop_pins] flop and [llength $macro_pins] macro clock pins"

# Find a pin's late arrival of the rising edge at each corner
proc late_arrivals { pin } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner] } {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if { ![dict exists $found $corner] || $time > [dict get $found $corner] } {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Measure each corner
sta::worst_slack_cmd max
set missed 0
foreach corner {slow fast} {
  foreach kind {flop macro} {
    set pins [set ${kind}_pins]
    set times {}
    foreach pin $pins {
      set arrivals [late_arrivals $pin]
      if { ![dict exists $arrivals $corner] } {
        puts "clock-report: no clock reaches [get_full_name $pin]"
        incr missed
        continue
      }
      lappend times [dict get $arrivals $corner]
    }
    set ${kind}_times $times
  }
  set all [concat $flop_times $macro_times]
  set latency [tcl::mathfunc::max {*}$all]
  set skew [expr { $latency - [tcl::mathfunc::min {*}$all] }]
  set flops [format "%.1f to %.1f" [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times]]
  set macros [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  set verdict ok
  if { $latency > $max_latency || $skew > $max_skew } {
    set verdict MISS
    incr missed
  }
  puts [format "clock-report: %s corner: insertion delay %.1f ps (limit %.1f), skew %.1f ps (limit %.1f): %s" \
    $corner $latency $max_latency $skew $max_skew $verdict]
  puts "clock-report: $corner corner: flops $flops ps, macros $macros ps"

  # Report the mean arrival, which the core's tree balances to
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$flop_times]] / [llength $flop_times] }]
  puts [format "clock-report: %s corner: mean arrival at the flops %.1f ps" $corner $mean]
}

if { $standalone } {
  exit [expr { $missed > 0 }]
}
