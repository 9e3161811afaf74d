# Route the signal nets that a routed database holds without wires
#
# Run through the flow's environment (make eco) with OPEN_ODB naming the
# database, whose .sdc lies beside it, and OPEN_OUT the database to write.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb_file $::env(OPEN_ODB)
puts "eco-open: reading $odb_file"
read_db $odb_file
read_sdc [file rootname $odb_file].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set output $::env(OPEN_OUT)

# Find signal nets with two pins or more and no wire
proc open_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      lappend nets $net
    }
  }
  return $nets
}

set nets [open_nets]
puts "eco-open: [llength $nets] signal nets without wires"
foreach net $nets {
  puts "eco-open: [$net getName]"
}

# Route them
# A net that gets a new driver before the incremental global route starts,
# and whose cells do not move afterwards, has no guides, and the detailed
# router passes it by. Connecting each pin again lets the global route take
# the net up.
if { [llength $nets] > 0 } {
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file rootname $output]_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Stop if any net is still without wires
set left [open_nets]
if { [llength $left] > 0 } {
  error "eco-open: [llength $left] signal nets still without wires, the first [[lindex $left 0] getName]"
}
write_db $output
puts "eco-open: wrote $output"
