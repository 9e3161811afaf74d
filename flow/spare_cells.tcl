# Spare cells for metal-only changes

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Give each group's mix as master and count
# A group serves a change of a few gates and two registers. The groups at
# the register block and at the sequencer's operation register hold three
# times the registers and more logic, since status and error logic gathers
# there.
set standard_mix {
  SDFHx1_ASAP7_75t_L 2
  NAND2xp5_ASAP7_75t_R 4
  NOR2xp33_ASAP7_75t_R 4
  INVx1_ASAP7_75t_R 4
  AO21x1_ASAP7_75t_R 2
  OA21x2_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 1
  XOR2xp5_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_L 2
  HB1xp67_ASAP7_75t_R 2
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}
set dense_mix {
  SDFHx1_ASAP7_75t_L 6
  NAND2xp5_ASAP7_75t_R 6
  NOR2xp33_ASAP7_75t_R 8
  INVx1_ASAP7_75t_R 8
  AO21x1_ASAP7_75t_R 4
  OA21x2_ASAP7_75t_R 4
  AO22x1_ASAP7_75t_R 2
  XOR2xp5_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_L 3
  HB1xp67_ASAP7_75t_R 3
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}

# Find the bank channels and the array band
# The macros stand in eight columns, two to a group, and each channel lies
# between a group's two columns, under the band.
set columns {}
set band_y0 [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    set band_y0 [expr { max($band_y0, [$box yMax]) }]
  }
}
set columns [lsort -unique -integer -index 0 $columns]
set channels {}
foreach { left right } $columns {
  lappend channels [list [lindex $left 1] [lindex $right 0]]
}
if { [llength $channels] != 4 } {
  utl::error FLW 930 "Spares: found [llength $channels] bank channels, not 4."
}

# Place groups on a grid over the band and two in each channel
# Six by two groups over the band and two a channel put every cell within
# about 24 um of a group.
set groups {}
set band_x0 [um [$core xMin]]
set band_x1 [um [$core xMax]]
set band_bottom [um $band_y0]
set band_top [um [$core yMax]]
for { set row 0 } { $row < 2 } { incr row } {
  for { set column 0 } { $column < 6 } { incr column } {
    set x [expr { $band_x0 + ($column + 0.5) * ($band_x1 - $band_x0) / 6.0 }]
    set y [expr { $band_bottom + ($row + 0.5) * ($band_top - $band_bottom) / 2.0 }]
    lappend groups [list band_${row}_${column} $x $y $standard_mix]
  }
}
set channel_bottom [um [$core yMin]]
foreach channel $channels index [lsearch -all $channels *] {
  lassign $channel x0 x1
  set x [expr { ([um $x0] + [um $x1]) / 2.0 }]
  for { set row 0 } { $row < 2 } { incr row } {
    set y [expr { $channel_bottom + ($row + 0.5) * ($band_bottom - $channel_bottom) / 2.0 }]
    lappend groups [list channel_${index}_${row} $x $y $standard_mix]
  }
}

# Add a dense group at the register block and at the operation register
foreach { unit pattern } { register_block u_regs.* operation_register u_sequencer.operation_q* } {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]] } {
      lassign [$inst getLocation] x y
      set sx [expr { $sx + [um $x] }]
      set sy [expr { $sy + [um $y] }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 931 "Spares: no registers match $pattern."
  }
  lappend groups [list $unit [expr { $sx / $count }] [expr { $sy / $count }] $dense_mix]
  puts [format "Spares: %s group at the centre of its %d registers (%.1f, %.1f)" $unit $count \
    [expr { $sx / $count }] [expr { $sy / $count }]]
}

# Measure the reach from every row to its nearest group
# The limit holds the straight distance to the group's centre.
# Rows are sampled every 2 um. Cells stand only on rows, and the measure does
# not depend on where global placement left them.
set reach_limit $::env(MXU_SPARE_REACH)
set worst 0.0
set worst_manhattan 0.0
set worst_place ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]
  for { set x [um [$box xMin]] } { $x <= [um [$box xMax]] } { set x [expr { $x + 2.0 }] } {
    set nearest ""
    set nearest_manhattan ""
    foreach group $groups {
      set dx [expr { abs($x - [lindex $group 1]) }]
      set dy [expr { abs($y - [lindex $group 2]) }]
      set distance [expr { hypot($dx, $dy) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
      if { $nearest_manhattan eq "" || $dx + $dy < $nearest_manhattan } {
        set nearest_manhattan [expr { $dx + $dy }]
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_place [format "(%.1f, %.1f)" $x $y]
    }
    set worst_manhattan [expr { max($worst_manhattan, $nearest_manhattan) }]
  }
}
puts [format "Spares: every row within %.1f um of a group (%.1f um Manhattan), farthest at %s" \
  $worst $worst_manhattan $worst_place]
if { $worst > $reach_limit } {
  utl::error FLW 932 [format "Spares: the row at %s lies %.1f um from the nearest group, over %s um." \
    $worst_place $worst $reach_limit]
}

# Create each group as a block of cells about 4 um wide at its place
# Every input is tied low by the group's own tie cell, outputs stay open and
# the logic is dont_touch. The flops take clk itself, so that a change adds
# no sink to the tree and their clock always runs. A clock gate with its
# enable tied low left them unclocked in the sign-off's timing of both modes,
# and their chain successors' scan inputs unconstrained. The flops are left
# free, since a dont_touch flop stops the tree builder.
set clock_net [$block findNet clk]

# Return the scan enable net of the scan flop nearest a place
# The port's own net feeds only its input buffer, and a spare on it would
# bypass that buffer and the hold repair of the enable's tree.
proc nearest_scan_enable { x y } {
  set best ""
  set net NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set net [[$inst findITerm SE] getNet]
    }
  }
  return $net
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set total 0
set area 0.0
set report [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $report "# group x y cells, then each cell"
foreach group $groups {
  lassign $group name cx cy mix
  set scan_enable [nearest_scan_enable [expr { round($cx * $dbu) }] [expr { round($cy * $dbu) }]]
  set hold [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${name}_tie_hold]
  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  [$hold findITerm L] connect $tie_net
  set cells [list $hold]

  dict for { master_name count } $mix {
    set master [$db findMaster $master_name]
    set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master_name {}]]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      lappend cells $inst
    }
  }

  # Lay the cells out in rows from the group's corner
  set x0 [expr { round(($cx - 2.0) * $dbu) }]
  set x $x0
  set y [expr { round(($cy - 1.0) * $dbu) }]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if { $x + $width > $x0 + 4 * $dbu } {
      set x $x0
      incr y $site_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
    set area [expr { $area + [um $width] * [um [[$inst getMaster] getHeight]] }]
  }
  puts $report [format "%s %.1f %.1f %d" $name $cx $cy [llength $cells]]
  foreach inst $cells {
    puts $report "  [$inst getName] [[$inst getMaster] getName]"
  }
  incr total [llength $cells]
}
close $report

# Connect the supplies, then keep the logic and ties as they are
# global_connect skips a dont_touch cell, so the supplies come first.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tie [$net getName]] } {
    $net setDoNotTouch 1
  }
}
puts [format "Spares: %d cells in %d groups, %.1f um2, list in %s" $total [llength $groups] $area \
  $::env(RESULTS_DIR)/spare_cells.txt]
