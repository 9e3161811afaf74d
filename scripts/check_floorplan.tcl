# Floorplan and scan checks on a placed mxu database
#
# Run through the flow's environment (make check-floorplan), with CHECK_ODB
# naming the database. Exits 1 on any miss.

set failures 0
set odb_file $::env(CHECK_ODB)
set synth_file $::env(RESULTS_DIR)/1_synth.odb
foreach file [list $synth_file $odb_file] {
  if { ![file exists $file] } {
    puts "check-floorplan: $file is missing"
    exit 1
  }
}

proc check { name ok detail } {
  global failures
  if { $ok } {
    puts "check: $name ... ok ($detail)"
  } else {
    puts "check: $name ... FAIL ($detail)"
    incr failures
  }
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc area_um2 { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

proc is_tap { master } {
  return [string match TAPCELL* [$master getName]]
}

proc is_filler { master } {
  return [expr { [string match FILL* [$master getName]] || [string match DECAP* [$master getName]] }]
}

proc overlaps { box x0 y0 x1 y1 } {
  return [expr { [um [$box xMin]] < $x1 - 1e-6 && [um [$box xMax]] > $x0 + 1e-6 &&
                 [um [$box yMin]] < $y1 - 1e-6 && [um [$box yMax]] > $y0 + 1e-6 }]
}

# Sum the synthesized standard cells from the synthesis database
puts "check: reading $synth_file"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_dbu [[$synth_db getTech] getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set synth_area [expr { $synth_area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu }]
  }
}
odb::dbDatabase_destroy $synth_db

puts "check: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]

# Outline: 3:2, long edge north
set ratio [expr { ($die_x1 - $die_x0) / ($die_y1 - $die_y0) }]
check outline [expr { abs($ratio - 1.5) < 0.01 }] \
  "die [format %.3f [expr { $die_x1 - $die_x0 }]] x [format %.3f [expr { $die_y1 - $die_y0 }]] um,\
  width:height [format %.4f $ratio]"

# Utilization at the floorplan: synthesized cells, taps and macros
set tap_area 0.0
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_um2 $master] }]
    lappend macros [list [$inst getName] $inst]
  } elseif { [is_tap $master] } {
    set tap_area [expr { $tap_area + [area_um2 $master] }]
  } elseif { ![is_filler $master] } {
    set cell_area [expr { $cell_area + [area_um2 $master] }]
  }
}
set utilization [expr { 100.0 * ($synth_area + $tap_area + $macro_area) / $core_area }]
check utilization [expr { $utilization >= 47.0 && $utilization <= 49.0 }] \
  "cells [format %.1f $synth_area] + taps [format %.1f $tap_area] + macros [format %.1f $macro_area]\
  um2 over [format %.1f $core_area] um2 = [format %.2f $utilization]%"
puts "check: placed cells [format %.1f $cell_area] um2, now\
  [format %.2f [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]% of the core"

# Macros: 16 banks, group b / 4, left MY and right R0, stacked and flush
set macros [lsort -dictionary -index 0 $macros]
check "macro count" [expr { [llength $macros] == 16 }] "[llength $macros] fakeregfile_128x64"
set boxes [dict create]
foreach entry $macros {
  lassign $entry name inst
  regexp {u_banks\\?\[(\d+)\\?\]} $name -> bank
  set box [$inst getBBox]
  dict set boxes $bank [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set orientation_misses {}
set flush_misses {}
set grid_misses {}
foreach bank [lsort -integer [dict keys $boxes]] {
  lassign [dict get $boxes $bank] x0 y0 x1 y1 orient status
  set group [expr { $bank / 4 }]
  set row [expr { ($bank % 4) / 2 }]
  set side [expr { $bank % 2 }]
  set wanted [expr { $side == 0 ? "MY" : "R0" }]
  if { $orient ne $wanted } {
    lappend orientation_misses "bank $bank $orient"
  }
  if { $row == 0 && abs($y0 - $core_y0) > 1e-3 } {
    lappend flush_misses "bank $bank not on the south edge"
  }
  if { $row == 1 } {
    set below [dict get $boxes [expr { $bank - 2 }]]
    if { abs($y0 - [lindex $below 3]) > 1e-3 } {
      lappend flush_misses "bank $bank not stacked on bank [expr { $bank - 2 }]"
    }
  }
  if { $group == 0 && $side == 0 && abs($x0 - $core_x0) > 1e-3 } {
    lappend flush_misses "bank $bank not on the west edge"
  }
  if { $group == 3 && $side == 1 && abs($x1 - $core_x1) > 1e-3 } {
    lappend flush_misses "bank $bank not on the east edge"
  }
  set track [expr { ($y0 - $die_y0) / 0.048 }]
  if { abs($track - round($track)) > 1e-3 || $status ni {FIXED FIRM LOCKED} } {
    lappend grid_misses "bank $bank y [format %.3f $y0] $status"
  }
}
check "macro orientation" [expr { [llength $orientation_misses] == 0 }] \
  [expr { [llength $orientation_misses] ? [join $orientation_misses ", "] : "left MY, right R0 in every row" }]
check "macro edges" [expr { [llength $flush_misses] == 0 }] \
  [expr { [llength $flush_misses] ? [join $flush_misses ", "] : "groups 0 and 3 flush west and east, rows stacked on the south edge" }]
check "macro grid" [expr { [llength $grid_misses] == 0 }] \
  [expr { [llength $grid_misses] ? [join $grid_misses ", "] : "fixed, M4 pins on track" }]

# Macros inside the core and apart from each other
set legal_misses {}
foreach bank [lsort -integer [dict keys $boxes]] {
  lassign [dict get $boxes $bank] x0 y0 x1 y1
  if { $x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3 } {
    lappend legal_misses "bank $bank outside the core"
  }
  foreach other [lsort -integer [dict keys $boxes]] {
    if { $other <= $bank } {
      continue
    }
    lassign [dict get $boxes $other] u0 v0 u1 v1
    if { $x0 < $u1 - 1e-3 && $x1 > $u0 + 1e-3 && $y0 < $v1 - 1e-3 && $y1 > $v0 + 1e-3 } {
      lappend legal_misses "banks $bank and $other overlap"
    }
  }
}
check "macro legality" [expr { [llength $legal_misses] == 0 }] \
  [expr { [llength $legal_misses] ? [join $legal_misses ", "] : "inside the core, no overlap" }]

# Groups in column order, with channels and gaps
set groups {}
for { set group 0 } { $group < 4 } { incr group } {
  set left [dict get $boxes [expr { 4 * $group }]]
  set right [dict get $boxes [expr { 4 * $group + 1 }]]
  lappend groups [list [lindex $left 0] [lindex $left 2] [lindex $right 0] [lindex $right 2]]
}
set order_ok 1
set gap_misses {}
set gaps {}
for { set group 0 } { $group < 3 } { incr group } {
  set east [lindex $groups $group 3]
  set west [lindex $groups [expr { $group + 1 }] 0]
  if { $west <= $east } {
    set order_ok 0
  }
  set width [expr { $west - $east }]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if { [$blockage getMaxDensity] > 0 } {
      continue
    }
    set box [$blockage getBBox]
    if { [um [$box xMin]] <= $east + 1e-3 && [um [$box xMax]] >= $west - 1e-3 } {
      set blocked 1
    }
  }
  lappend gaps "[format %.2f $width] um[expr { $blocked ? " blocked" : "" }]"
  if { $width < 14.0 && !$blocked } {
    lappend gap_misses "gap $group-[expr { $group + 1 }] [format %.2f $width] um open"
  }
}
check "group order" $order_ok "groups 0 to 3 from west to east"
check "group gaps" [expr { [llength $gap_misses] == 0 }] \
  [expr { [llength $gap_misses] ? [join $gap_misses ", "] : [join $gaps ", "] }]

# Keep-outs: no standard cell in a macro halo or a placement blockage
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set keepouts {}
dict for {bank box} $boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr { $x0 - $halo_x }] [expr { $y0 - $halo_y }] [expr { $x1 + $halo_x }] [expr { $y1 + $halo_y }]]
}
foreach blockage [$block getBlockages] {
  # Skip the channels' density limits, which admit cells
  if { [$blockage getMaxDensity] > 0 } {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if { [overlaps $box {*}$keepout] } {
      lappend intruders [$inst getName]
      break
    }
  }
}
check "keep-outs" [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells in halos or blockages[expr { [llength $intruders] ? ": [lrange $intruders 0 4]" : "" }]"

# Channels and band quarters: how full their rows are
# The plan sizes each bank channel and each column strip of the array band for
# about 60% of its rows, so that hold buffers and repair still find room.
set max_fill 60.0

# List each standard cell's centre and area once
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [is_filler $master] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  lappend centres [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] \
    [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }] [area_um2 $master]
}

# Sum the cells whose centres lie in a box, as a share of its area
proc fill_pct { x0 y0 x1 y1 } {
  global centres
  set used 0.0
  foreach { x y area } $centres {
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set used [expr { $used + $area }]
    }
  }
  return [expr { 100.0 * $used / (($x1 - $x0) * ($y1 - $y0)) }]
}

for { set group 0 } { $group < 4 } { incr group } {
  set x0 [expr { [lindex $groups $group 1] + $halo_x }]
  set x1 [expr { [lindex $groups $group 2] - $halo_x }]
  set y1 [expr { [lindex [dict get $boxes [expr { 4 * $group + 2 }]] 3] }]
  set fill [fill_pct $x0 $core_y0 $x1 $y1]
  check "channel $group" [expr { $fill <= $max_fill }] \
    "[format %.2f [expr { $x1 - $x0 }]] um of rows, [format %.1f $fill]% used, limit [format %.0f $max_fill]%"
}

# Measure the band from the halo above the highest macro
set band_y0 $core_y0
dict for {bank box} $boxes {
  set band_y0 [expr { max($band_y0, [lindex $box 3] + $halo_y) }]
}
set quarter_width [expr { ($core_x1 - $core_x0) / 4.0 }]
for { set quarter 0 } { $quarter < 4 } { incr quarter } {
  set x0 [expr { $core_x0 + $quarter * $quarter_width }]
  set fill [fill_pct $x0 $band_y0 [expr { $x0 + $quarter_width }] $core_y1]
  check "band quarter $quarter" [expr { $fill <= $max_fill }] \
    "[format %.1f $x0] to [format %.1f [expr { $x0 + $quarter_width }]] um from the west, [format %.1f $fill]% used, limit [format %.0f $max_fill]%"
}

# Spare cells: 22 groups, each spare powered, free ones tied low
# A spare is in use once an input other than the clock and scan pins leaves
# its group's tie net, and a spare tie cell once its output drives a net. A free logic spare must be dont_touch with its outputs
# open.
set spare_groups [dict create]
set spare_count 0
set spare_used 0
set spare_misses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^spare_(.+)_tie_hold$} $name -> group] } {
    dict set spare_groups $group 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  incr spare_count
  set master [[$inst getMaster] getName]
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      lappend spare_misses "$name has no $supply"
    }
  }
  set used 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || $pin in {CLK SE SI} } {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match spare_*_tie [$net getName]] } {
      set used 1
    }
  }

  # Count a spare tie cell in use once its output drives a net
  if { $inputs == 0 && ![string match *_tie_hold $name] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set used 1
      }
    }
  }
  if { $used } {
    incr spare_used
    continue
  }
  if { [string match SDFH* $master] } {
    continue
  }
  if { ![$inst isDoNotTouch] } {
    lappend spare_misses "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *_tie_hold $name] } {
      lappend spare_misses "$name drives [[$iterm getNet] getName]"
    }
  }
}
check "spare cells" [expr { [dict size $spare_groups] == 22 && [llength $spare_misses] == 0 }] \
  [expr { [llength $spare_misses] ? [join [lrange $spare_misses 0 4] ", "] :
    "$spare_count spares in [dict size $spare_groups] groups, $spare_used in use" }]

# Pins: north for operations, operands and results; west for the rest
proc port_boxes { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend found [list [$bterm getName] [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
        }
      }
    }
  }
  return $found
}

proc edge_misses { pattern edge layer } {
  global die_x0 die_y0 die_x1 die_y1
  set misses {}
  set boxes [port_boxes $pattern]
  if { [llength $boxes] == 0 } {
    return [list "no $pattern pins"]
  }
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1 on
    switch $edge {
      north { set ok [expr { abs($y1 - $die_y1) < 1e-3 }] }
      west { set ok [expr { abs($x0 - $die_x0) < 1e-3 }] }
    }
    if { !$ok || $on ne $layer } {
      lappend misses "$name at ([format %.2f $x0], [format %.2f $y0]) on $on"
    }
  }
  return $misses
}

proc span { pattern index } {
  set values [lmap box [port_boxes $pattern] { lindex $box $index }]
  if { [llength $values] == 0 } {
    return {nan nan}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set misses {}
foreach pattern {op_* opa_* opb_* res_*} {
  lappend misses {*}[edge_misses $pattern north M5]
}
check "north pins" [expr { [llength $misses] == 0 }] \
  [expr { [llength $misses] ? [join [lrange $misses 0 4] ", "] : "op_, opa_, opb_, res_ on M5" }]

set misses {}
foreach pattern {reg_* rst_n scan_* clk} {
  lappend misses {*}[edge_misses $pattern west M4]
}
check "west pins" [expr { [llength $misses] == 0 }] \
  [expr { [llength $misses] ? [join [lrange $misses 0 4] ", "] : "reg_, rst_n, scan_, clk on M4" }]

lassign [span op_* 1] op_west op_east
lassign [span opa_* 1] a_west a_east
lassign [span opb_* 1] b_west b_east
lassign [span res_* 1] res_west res_east
if { "nan" in [list $op_east $a_west $b_west $res_west] } {
  check "north order" 0 "pins not placed"
} else {
  set operands_west [expr { min($a_west, $b_west) }]
  set operands_east [expr { max($a_east, $b_east) }]
  check "north order" [expr { $op_east < $operands_west && $res_west > $operands_east }] \
    "op_ [format %.1f $op_west]-[format %.1f $op_east], opa_/opb_ [format %.1f $operands_west]-[format %.1f $operands_east],\
    res_ [format %.1f $res_west]-[format %.1f $res_east] um"
}

lassign [span clk 2] clk_south clk_north
set lowest nan
foreach pattern {reg_* rst_n scan_*} {
  lassign [span $pattern 2] south north
  if { $lowest eq "nan" || ($south ne "nan" && $south < $lowest) } {
    set lowest $south
  }
}
set limit [expr { $die_y0 + 0.1 * ($die_y1 - $die_y0) }]
if { "nan" in [list $clk_north $lowest] } {
  check "clock pin" 0 "pins not placed"
} else {
  check "clock pin" [expr { $clk_north <= $limit && $clk_north < $lowest }] \
    "clk at [format %.2f $clk_south] um, south tenth ends at [format %.2f $limit], next west pin at [format %.2f $lowest]"
}

# Scan chains: 16 from scan_in[i] to scan_out[i], within one flop, covering all
proc next_on_chain { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $inst
      } elseif { [string match BUF* $master] || [string match HB* $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend nets $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set flops {}
set stitched 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
    if { [[$inst findITerm SI] getNet] ne "NULL" } {
      incr stitched
    }
  }
}
set unswapped 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr unswapped
  }
}
check "scan flops" [expr { $unswapped == 0 && [llength $flops] > 0 }] \
  "[llength $flops] SDFH, $unswapped plain flops left"

if { $stitched == 0 } {
  puts "check: scan chains ... not stitched yet, skipped"
} else {
  set lengths {}
  set chain_misses {}
  set seen [dict create]
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set next [next_on_chain $net]
      if { [llength $next] != 1 } {
        lappend chain_misses "chain $chain forks or ends after $length flops"
        break
      }
      set item [lindex $next 0]
      if { [string match scan_out* $item] } {
        if { $item ne "scan_out\[$chain\]" } {
          lappend chain_misses "chain $chain ends on $item"
        }
        break
      }
      if { [dict exists $seen [$item getName]] } {
        lappend chain_misses "chain $chain loops at [$item getName]"
        break
      }
      dict set seen [$item getName] 1
      incr length
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
  }
  check "scan chains" [expr { [llength $chain_misses] == 0 }] \
    [expr { [llength $chain_misses] ? [join $chain_misses ", "] : "16 chains from scan_in to scan_out" }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check "scan balance" [expr { $longest - $shortest <= 1 }] "$shortest to $longest flops a chain"
  check "scan cover" [expr { [dict size $seen] == [llength $flops] }] \
    "[dict size $seen] of [llength $flops] flops on a chain"
}

# Routing layers in the flow settings
check "routing layers" \
  [expr { $::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7" }] \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

# Supplies connected
foreach supply {VDD VSS} {
  set connected [expr { ![catch { check_power_grid -net $supply } message] }]
  check "supply $supply" $connected [expr { $connected ? "every instance reaches the grid" : $message }]
}

# Verdict
if { $failures } {
  puts "check-floorplan: $failures checks failed"
  exit 1
}
puts "check-floorplan: all checks passed"
