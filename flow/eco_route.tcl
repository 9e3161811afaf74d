# Route the nets of a metal-only ECO and keep every other wire
#
# Run as: openroad -exit -no_init -threads N flow/eco_route.tcl, or through
# make eco-route. Inputs come from the environment.
#
#   ECO_ODB         rewired database, cells in place, patch nets unwired or stale
#   ECO_NETS        patch nets, one database net name a line
#   ECO_ROUTED_ODB  database to write
#   ECO_ROUTE_WORK  folder for the DEFs and logs (default ECO_ROUTED_ODB's
#                   name with _work)
#
# The flow's TECH_LEF, SC_LEF, ADDITIONAL_LEFS, FASTROUTE_TCL and routing
# layers must be set as well. The stage holds every other net as special
# wiring in a scratch session read from DEF, routes the patch nets there,
# copies their wires into the rewired database and checks that no other
# net changed. It writes ECO_ROUTED_ODB only when every check passes.

set start_time [clock seconds]
set script_dir [file dirname [file normalize [info script]]]
set eco_def [file join [file dirname $script_dir] scripts eco_def.py]
set routed_odb [file normalize $::env(ECO_ROUTED_ODB)]
if { [info exists ::env(ECO_ROUTE_WORK)] && $::env(ECO_ROUTE_WORK) ne "" } {
  set work [file normalize $::env(ECO_ROUTE_WORK)]
} else {
  set work [file rootname $routed_odb]_work
}
file mkdir $work
set threads [ord::thread_count]

# Report the elapsed time with each step
proc step { message } {
  set seconds [expr { [clock seconds] - $::start_time }]
  puts [format "eco-route: %d:%02d %s" [expr { $seconds / 60 }] [expr { $seconds % 60 }] $message]
}

# Run a program, echo its output into the log and stop if it fails
proc run_logged { log args } {
  exec {*}$args |& tee $log >@ stdout 2>@ stderr
}

step "reading $::env(ECO_ODB)"
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Check the list against the database
set nets_file [file normalize $::env(ECO_NETS)]
set patch_names {}
set stream [open $nets_file]
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string index $name 0] eq "#" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco-route: net $name of $nets_file is not in the database"
  }
  if { [$net isSpecial] } {
    error "eco-route: net $name of $nets_file is a special net"
  }
  lappend patch_names $name
}
close $stream
if { [llength $patch_names] == 0 } {
  error "eco-route: $nets_file lists no nets"
}
step "[llength $patch_names] patch nets listed"

# Write the widths, rule spacings and via layers for the DEF work
set stream [open $work/rules.txt w]
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    puts $stream "layer [$layer getName] [$layer getWidth] [$layer getSpacing]"
  }
}
foreach rule [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if { [$layer getType] eq "ROUTING" && $layer_rule ne "NULL" } {
      puts $stream "rule [$rule getName] [$layer getName] [$layer_rule getWidth]\
        [$layer_rule getSpacing]"
    }
  }
}
foreach via [concat [$tech getVias] [$block getVias]] {
  puts $stream "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
close $stream

# Write the input for the scratch sessions and the comparison
write_def $work/input.def
step "wrote $work/input.def"

# Route, splice and check until no marker names a patch net
# The scratch session holds other nets as special wiring, and the router
# keeps no corner spacing to those wires there. Each pass
# checks the spliced database with the router's rule check and puts a layer
# blockage, the layer's spacing wider than the marker on all sides, over
# each marker that names a patch net, and the next pass routes the patch
# around all blockages so far. Blockages two tracks wider leave the router
# violations that it cannot mend. The rule check also marks shapes of the
# base that the router and the sign-off accept, so markers that name no
# patch net are counted and left.
# Find the boxes to check: the pins' box of each patch net, grown by 3 um,
# with overlapping boxes merged
proc boxes_overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 }]
}
set margin [expr { 3 * [$block getDbUnitsPerMicron] }]
set check_boxes {}
foreach name $patch_names {
  set xs {}
  set ys {}
  set net [$block findNet $name]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set box [list [expr { [tcl::mathfunc::min {*}$xs] - $margin }] \
    [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
    [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
  set merged 1
  while { $merged } {
    set merged 0
    set kept {}
    foreach other $check_boxes {
      if { [boxes_overlap $box $other] } {
        lassign $box x1 y1 x2 y2
        lassign $other ox1 oy1 ox2 oy2
        set box [list [expr { min($x1, $ox1) }] [expr { min($y1, $oy1) }] \
          [expr { max($x2, $ox2) }] [expr { max($y2, $oy2) }]]
        set merged 1
      } else {
        lappend kept $other
      }
    }
    set check_boxes $kept
  }
  lappend check_boxes $box
}
set stream [open $work/check_boxes.txt w]
puts $stream [join $check_boxes "\n"]
close $stream
step "[llength $check_boxes] boxes around the patch nets to check"

set keepouts $work/keepouts.txt
file delete -force $keepouts
close [open $keepouts w]
set passes 6
for { set pass 1 } { $pass <= $passes } { incr pass } {
  step "pass $pass: building the scratch DEF"
  run_logged $work/hold.log python3 $eco_def hold $work/input.def $nets_file \
    $work/rules.txt $work/scratch.def $keepouts

  # Route the patch nets in a scratch session
  # Read from the .odb, the held nets crash the router. Read from DEF, they
  # come in as special nets, which the router neither moves nor rips up.
  step "pass $pass: routing in a scratch session, log in $work/scratch.log"
  file delete -force $work/routed.def $work/scratch_drc.rpt
  set ::env(ECO_SCRATCH_DEF) $work/scratch.def
  set ::env(ECO_SCRATCH_ROUTED_DEF) $work/routed.def
  set ::env(ECO_SCRATCH_DRC) $work/scratch_drc.rpt
  run_logged $work/scratch.log openroad -exit -no_init -no_splash -threads $threads \
    [file join $script_dir eco_route_scratch.tcl]

  # Stop on any violation left by the router
  set stream [open $work/scratch.log]
  set log [read $stream]
  close $stream
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if { [llength $counts] == 0 } {
    error "eco-route: the scratch log gives no count of violations"
  }
  set violations [lindex $counts end]
  step "router left $violations violations"
  if { $violations != 0 } {
    error "eco-route: $violations violations remain, markers in $work/scratch_drc.rpt"
  }

  # Copy the patch nets' wiring into the rewired database
  run_logged $work/wires.log python3 $eco_def wires $work/routed.def $nets_file $work/wires.txt
  set encoder [odb::new_dbWireEncoder]
  set net "NULL"
  set added_vias 0
  set stream [open $work/wires.txt]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line]
    switch -- [lindex $fields 0] {
      blockvia {
        set via [$block findVia [lindex $fields 1]]
        set new_via [expr { $via eq "NULL" }]
        if { $new_via } {
          set via [odb::dbVia_create $block [lindex $fields 1]]
          incr added_vias
        }
      }
      box {
        if { $new_via } {
          lassign [lrange $fields 3 6] x1 y1 x2 y2
          odb::dbBox_create $via [$tech findLayer [lindex $fields 2]] $x1 $y1 $x2 $y2
        }
      }
      net {
        if { $net ne "NULL" } {
          $encoder end
        }
        set net [$block findNet [lindex $fields 1]]
        set wire [$net getWire]
        if { $wire ne "NULL" } {
          odb::dbWire_destroy $wire
        }
        $encoder begin [odb::dbWire_create $net]
      }
      path {
        set layer [$tech findLayer [lindex $fields 1]]
        if { [lindex $fields 2] eq "-" } {
          $encoder newPath $layer ROUTED
        } else {
          set rule [$block findNonDefaultRule [lindex $fields 2]]
          if { $rule eq "NULL" } {
            set rule [$tech findNonDefaultRule [lindex $fields 2]]
          }
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        }
      }
      point {
        $encoder addPoint {*}[lrange $fields 1 end]
      }
      via {
        set name [lindex $fields 1]
        set tech_via [$tech findVia $name]
        if { $tech_via ne "NULL" } {
          $encoder addTechVia $tech_via
        } else {
          $encoder addVia [$block findVia $name]
        }
      }
      rect {
        $encoder addRect {*}[lrange $fields 1 end]
      }
      "" {
      }
      default {
        error "eco-route: cannot read '$line' in $work/wires.txt"
      }
    }
  }
  close $stream
  if { $net ne "NULL" } {
    $encoder end
  }
  step "wiring of [llength $patch_names] nets copied, $added_vias vias added"

  # Compare every net with the input
  # Only the listed nets may differ, each of them must, and their wiring must
  # equal the scratch session's.
  write_def $work/output.def
  run_logged $work/compare.log python3 $eco_def compare $work/input.def $work/output.def \
    $nets_file $work/routed.def
  set stream [open $work/compare.log]
  set log [read $stream]
  close $stream
  if { ![regexp {(\d+) rerouted, (\d+) listed} $log -> rerouted listed] } {
    error "eco-route: the comparison gives no count of rerouted nets"
  }
  if { $rerouted != [llength $patch_names] } {
    error "eco-route: $rerouted nets rerouted, [llength $patch_names] listed"
  }
  step "$rerouted nets rerouted, as listed"

  # Check the spliced database with the router's rules around the patch
  set report $work/check_$pass.rpt
  file delete -force $report
  write_db $work/spliced.odb
  set ::env(ECO_CHECK_ODB) $work/spliced.odb
  set ::env(ECO_CHECK_BOXES) $work/check_boxes.txt
  set ::env(ECO_CHECK_REPORT) $report
  step "pass $pass: checking [llength $check_boxes] boxes, log in $work/check.log"
  run_logged $work/check.log openroad -exit -no_init -no_splash -threads $threads \
    [file join $script_dir eco_route_check.tcl]
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set patch_markers 0
  set other_markers 0
  set type ""
  set sources {}
  set stream [open $keepouts a]
  foreach line $lines {
    if { [regexp {^\s*violation type: (.*)$} $line -> type] } {
      set sources {}
      continue
    }
    if { [regexp {^\s*srcs: (.*)$} $line -> sources] } {
      continue
    }
    set number {\s*([-0-9.]+)\s*}
    if { ![regexp "^\\s*bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" \
           $line -> x1 y1 x2 y2 layer] } {
      continue
    }
    set on_patch 0
    foreach source $sources {
      if { [regexp {^net:(.+)$} $source -> name] && $name in $patch_names } {
        set on_patch 1
      }
    }
    if { !$on_patch } {
      incr other_markers
      continue
    }
    incr patch_markers
    set margin [[$tech findLayer $layer] getSpacing]
    set dbu [$block getDbUnitsPerMicron]
    puts $stream [format "%s %d %d %d %d" $layer \
      [expr { round($x1 * $dbu) - $margin }] [expr { round($y1 * $dbu) - $margin }] \
      [expr { round($x2 * $dbu) + $margin }] [expr { round($y2 * $dbu) + $margin }]]
    puts "eco-route: pass $pass, $type on $layer at ($x1, $y1) between $sources"
  }
  if { [llength [lsearch -all -regexp $lines {violation type:}]] != $patch_markers + $other_markers } {
    error "eco-route: cannot read every marker of $report"
  }
  close $stream
  step "pass $pass: $patch_markers markers on patch nets, $other_markers on other nets, in $report"
  if { $patch_markers == 0 } {
    break
  }
  if { $pass == $passes } {
    error "eco-route: $patch_markers markers on patch nets after $passes passes, see $report"
  }
}

# Report antenna violations
# A metal-only change cannot add diodes, so these are reported, not mended.
set antenna_nets 0
foreach name $patch_names {
  incr antenna_nets [check_antennas -net $name]
}
step "$antenna_nets patch nets break an antenna rule"

write_db $routed_odb
step "wrote $routed_odb"
