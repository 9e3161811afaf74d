# Integrator's load test of the mxu hand-off views
#
# Run through the flow's environment (make views) with VIEW_DIR naming the
# views. Reads the kit's LEFs, the block's abstract and both timing models
# into a fresh session, links a wrapper that ties every block pin to a port of
# its own, and times one input and one output arc at each corner. Exits 1 when
# the macro, a corner's library cell, the link or an arc is missing, or when a
# cell's pins differ in number from the macro's.

set views $::env(VIEW_DIR)
set corners {slow fast}
set wrapper_file $::env(OBJECTS_DIR)/mxu_wrapper.v
puts "views-load: loading the views in $views"

proc fail { message } {
  puts "views-load: $message: FAIL"
  puts "VIEWS LOAD FAIL"
  exit 1
}

# Read the kit's LEFs and the block's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/mxu.lef
set master [[ord::get_db] findMaster mxu]
if { $master eq "NULL" } {
  fail "mxu.lef holds no macro mxu"
}

# Note the macro's pins and size
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
puts [format "views-load: LEF macro mxu, class %s, %.3f by %.3f um, %d pins (%d signal, %d supply: %s)" \
  [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [llength [$master getMTerms]] [llength $signal_pins] [llength $supply_pins] [join $supply_pins ", "]]

# Read one timing model a corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/mxu_$corner.lib
}

# Find the library cell of each corner
foreach corner $corners {
  set file [file normalize $views/mxu_$corner.lib]
  set cell "NULL"
  set libraries [sta::liberty_library_iterator]
  while { [$libraries has_next] } {
    set library [$libraries next]
    if { [file normalize [get_property $library filename]] eq $file } {
      set cell [$library find_liberty_cell mxu]
      set library_name [$library name]
    }
  }
  $libraries finish
  if { $cell eq "NULL" } {
    fail "$corner corner: mxu_$corner.lib holds no cell mxu"
  }
  set bit_pins 0
  foreach pin [get_lib_pins -quiet $library_name/mxu/*] {
    if { ![$pin is_bus] } {
      incr bit_pins
    }
  }
  puts [format "views-load: %s corner: library %s, cell mxu, area %.1f um2, %d pins" \
    $corner $library_name [get_property $cell area] $bit_pins]
  if { $bit_pins != [llength [$master getMTerms]] } {
    fail "$corner corner: the cell has $bit_pins pins, the macro [llength [$master getMTerms]]"
  }
}

# Write a wrapper that ties every macro pin to a port of its own
# Buses are gathered from the bit names of the abstract.
set ports {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if { [regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit] } {
    if { [dict exists $ports $bus] } {
      lassign [dict get $ports $bus] direction low high
      set low [expr { min($low, $bit) }]
      set high [expr { max($high, $bit) }]
    } else {
      set low $bit
      set high $bit
    }
    dict set ports $bus [list $direction $low $high]
  } else {
    dict set ports $name [list $direction "" ""]
  }
}
set stream [open $wrapper_file w]
puts $stream "module mxu_wrapper ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction low high
  if { $low eq "" } {
    puts $stream "  $direction $name;"
  } else {
    puts $stream "  $direction \[$high:$low\] $name;"
  }
}
set connections {}
foreach name [dict keys $ports] {
  lappend connections ".$name\($name\)"
}
puts $stream "  mxu u_mxu ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
puts "views-load: wrote $wrapper_file with [dict size $ports] ports"

# Link the wrapper
read_verilog $wrapper_file
if { [catch { link_design mxu_wrapper } message] } {
  fail "linking mxu_wrapper: $message"
}
set instance [[ord::get_db_block] findInst u_mxu]
if { $instance eq "NULL" } {
  fail "the linked wrapper has no instance u_mxu"
}
set connected 0
foreach iterm [$instance getITerms] {
  if { [$iterm getNet] ne "NULL" } {
    incr connected
  }
}
set library_cell [[get_cells u_mxu] liberty_cell]
if { $library_cell eq "NULL" } {
  fail "u_mxu has no library cell"
}
puts "views-load: linked mxu_wrapper, u_mxu of [get_property [get_cells u_mxu] ref_name],\
  $connected of [llength [$master getMTerms]] pins connected"
if { $connected != [llength [$master getMTerms]] } {
  fail "[expr { [llength [$master getMTerms]] - $connected }] pins of u_mxu are left open"
}

# Clock the wrapper at the functional period
set stream [open $views/mxu_func.sdc]
set constraints [read $stream]
close $stream
if { ![regexp -line {^create_clock -name (\S+) -period (\S+)} $constraints -> clock period] } {
  fail "mxu_func.sdc creates no clock"
}
create_clock -name $clock -period $period [get_ports clk]
set_propagated_clock [get_clocks $clock]
set_input_delay 0 -clock $clock [get_ports op_valid]
set_output_delay 0 -clock $clock [get_ports res_valid]
puts "views-load: clock $clock at $period ps on clk, op_valid and res_valid at 0 ps outside"

# Time one input and one output arc at each corner
# Each search frees the path ends of the one before, so every figure is taken
# as soon as its path is found.
foreach corner $corners {
  set path [find_timing_paths -from [get_ports op_valid] -scenes $corner -path_delay max]
  if { $path eq "" } {
    fail "$corner corner: op_valid reaches no register"
  }
  set setup [expr { $period - [sta::time_sta_ui [$path data_required_time]] }]
  set input_slack [sta::time_sta_ui [$path slack]]
  set path [find_timing_paths -to [get_ports res_valid] -scenes $corner -path_delay max]
  if { $path eq "" } {
    fail "$corner corner: no register drives res_valid"
  }
  set output_delay [sta::time_sta_ui [$path data_arrival_time]]
  set output_slack [sta::time_sta_ui [$path slack]]
  report_checks -from [get_ports op_valid] -scenes $corner -path_delay max
  report_checks -to [get_ports res_valid] -scenes $corner -path_delay max
  puts [format "views-load: %s corner: op_valid setup at clk %.1f ps, slack %.1f ps" \
    $corner $setup $input_slack]
  puts [format "views-load: %s corner: clk to res_valid %.1f ps, slack %.1f ps" \
    $corner $output_delay $output_slack]
}
puts "VIEWS LOAD PASS"
