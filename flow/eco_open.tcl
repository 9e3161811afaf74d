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

# Guide a net over the global cells that hold its pins
# The incremental global route can leave a short net without guides, such
# as an SRAM clock net whose buffer lies 3 um from the pins, even after its
# pins are connected again, and the detailed router passes a net without
# guides by. The net gets a guide on
# every layer from the lowest routing layer to its highest pin layer.
proc guide_net { net } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set top [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set bottom $top
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x1 [expr { min($x1, [$box xMin]) }]
    set y1 [expr { min($y1, [$box yMin]) }]
    set x2 [expr { max($x2, [$box xMax]) }]
    set y2 [expr { max($y2, [$box yMax]) }]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set level [[$shape getTechLayer] getRoutingLevel]
        set top [expr { max($top, $level) }]
      }
    }
  }
  set gx1 [lindex $xs 0]
  set gy1 [lindex $ys 0]
  set gx2 [lindex $xs end]
  set gy2 [lindex $ys end]
  foreach x $xs {
    if { $x <= $x1 } { set gx1 $x }
    if { $x >= $x2 && $x < $gx2 } { set gx2 $x }
  }
  foreach y $ys {
    if { $y <= $y1 } { set gy1 $y }
    if { $y >= $y2 && $y < $gy2 } { set gy2 $y }
  }
  set box [odb::new_Rect $gx1 $gy1 $gx2 $gy2]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if { $level >= $bottom && $level <= $top } {
      odb::dbGuide_create $net $layer $layer $box 0
    }
  }
  puts "eco-open: [$net getName] guided on levels $bottom to $top over $gx1 $gy1 $gx2 $gy2"
}

# Route them
if { [llength $nets] > 0 } {
  remove_fillers
  global_route -start_incremental

  # Let the incremental global route take the nets up
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental

  # Guide what it left without guides
  foreach net $nets {
    if { [llength [$net getGuides]] == 0 } {
      guide_net $net
    }
  }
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
