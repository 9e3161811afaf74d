# Bank macros: four groups of two stacked rows, one group under each column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set min_row $::env(MXU_MIN_ROW)

proc um_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

proc snap { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

# Find the banks, in bank order
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if { [llength $banks] != 16 } {
  utl::error FLW 901 "Found [llength $banks] fakeregfile_128x64 macros, expected 16."
}
set master [[lindex $banks 0 1] getMaster]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]
set stack_height [expr { 2 * $macro_height }]

# Sum each bank's own cells
set bank_area [dict create]
foreach inst [$block getInsts] {
  if { [regexp {u_banks\\?\[(\d+)\\?\]} [$inst getName] -> bank] && ![[$inst getMaster] isBlock] } {
    if { ![dict exists $bank_area $bank] } {
      dict set bank_area $bank 0.0
    }
    dict set bank_area $bank [expr { [dict get $bank_area $bank] + [um_area [$inst getMaster]] }]
  }
}

# Sum the result path, whose group multiplexers share the channels
set result_area 0.0
foreach inst [$block getInsts] {
  if { [string match "u_result*" [$inst getName]] } {
    set result_area [expr { $result_area + [um_area [$inst getMaster]] }]
  }
}

# Size the channel from its contents: four banks, hold buffers, a multiplexer
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set hold_buffer [um_area [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]]
set density $::env(MXU_CHANNEL_DENSITY)
set channel 0.0
for { set group 0 } { $group < 4 } { incr group } {
  set logic 0.0
  for { set bank [expr { 4 * $group }] } { $bank < 4 * $group + 4 } { incr bank } {
    if { [dict exists $bank_area $bank] } {
      set logic [expr { $logic + [dict get $bank_area $bank] }]
    }
  }
  set buffers [expr { $::env(MXU_HOLD_BUFFERS) * $hold_buffer }]
  set contents [expr { $logic + $buffers + $result_area / 4.0 }]
  set rows [expr { $contents / ($stack_height * $density) }]
  puts "Channel $group: banks [format %.1f $logic] + hold buffers [format %.1f $buffers] +\
    multiplexer [format %.1f [expr { $result_area / 4.0 }]] = [format %.1f $contents] um2,\
    [format %.2f $rows] um of rows at density $density"
  set channel [expr { max($channel, $rows) }]
}
set channel [expr { max($channel, $min_row) + 2 * $halo_x }]
set channel [snap $channel $site_width]
puts "Channel width [format %.3f $channel] um (rows, at least $min_row um, plus a $halo_x um halo each side)"

# Spread the groups from the west edge to the east edge
set group_width [expr { 2 * $macro_width + $channel }]
set gap [expr { ($core_x1 - $core_x0 - 4 * $group_width) / 3.0 }]
if { $gap < 0 } {
  utl::error FLW 902 "Four groups of [format %.3f $group_width] um do not fit a core\
    [format %.3f [expr { $core_x1 - $core_x0 }]] um wide."
}
puts "Groups [format %.3f $group_width] um wide, [format %.3f $gap] um apart"

# Find each group's west edge: group 0 flush west, group 3 flush east
set lefts {}
for { set group 0 } { $group < 4 } { incr group } {
  if { $group == 3 } {
    lappend lefts [expr { $core_x1 - $group_width }]
  } else {
    set offset [snap [expr { $group * ($group_width + $gap) }] $site_width]
    lappend lefts [expr { $core_x0 + $offset }]
  }
}

# Place each bank: group b / 4, row (b % 4) / 2, left (MY) or right (R0)
foreach entry $banks {
  lassign $entry name inst
  regexp {u_banks\\?\[(\d+)\\?\]} $name -> bank
  set group [expr { $bank / 4 }]
  set row [expr { ($bank % 4) / 2 }]
  set side [expr { $bank % 2 }]
  set left [lindex $lefts $group]
  if { $side == 0 } {
    set x $left
    set orientation MY
  } else {
    set x [expr { $left + $macro_width + $channel }]
    set orientation R0
  }
  set y [expr { $core_y0 + $row * $macro_height }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "Bank $bank: group $group row $row $orientation at\
    ([format %.3f [expr { double([$box xMin]) / $dbu }]], [format %.3f [expr { double([$box yMin]) / $dbu }]]) $name"
}

# Block rows too short for taps between the groups
set stack_top [expr { $core_y0 + $stack_height + $halo_y }]
for { set group 0 } { $group < 3 } { incr group } {
  set east [expr { [lindex $lefts $group] + $group_width }]
  set west [lindex $lefts [expr { $group + 1 }]]
  set rows [expr { $west - $east - 2 * $halo_x }]
  if { $rows < $min_row } {
    odb::dbBlockage_create $block \
      [expr { round($east * $dbu) }] [expr { round($core_y0 * $dbu) }] \
      [expr { round($west * $dbu) }] [expr { round($stack_top * $dbu) }]
    puts "Gap $group-[expr { $group + 1 }]: [format %.3f $rows] um of rows, blocked"
  } else {
    puts "Gap $group-[expr { $group + 1 }]: [format %.3f $rows] um of rows"
  }
}

# Hold the channels' placement density below the band's
# Hold buffers and the tree's leaf buffers by the SRAM pins add six to eight
# points to a channel's fill after placement, against four to five in the
# band, so the placer leaves that much more room in the channels.
set channel_density $::env(MXU_CHANNEL_PLACE_DENSITY)
for { set group 0 } { $group < 4 } { incr group } {
  set x0 [expr { [lindex $lefts $group] + $macro_width + $halo_x }]
  set x1 [expr { [lindex $lefts $group] + $macro_width + $channel - $halo_x }]
  create_blockage -region [list $x0 $core_y0 $x1 [expr { $core_y0 + $stack_height }]] -max_density $channel_density
  puts "Channel $group: placement density held to $channel_density% of the target"
}

# Hold band quarters below the target where their repairs need room
# Band quarter 1 holds the operand port registers. Their port hold repair
# adds about 1,200 buffers at the tree stage, so it gets the same treatment
# as the channels. Quarters are counted from the west, as the fill check
# counts them.
set quarter_width [expr { ($core_x1 - $core_x0) / 4.0 }]
set quarter 0
foreach band_density $::env(MXU_BAND_PLACE_DENSITY) {
  if { $band_density < 100 } {
    set x0 [expr { $core_x0 + $quarter * $quarter_width }]
    create_blockage -region [list $x0 $stack_top [expr { $x0 + $quarter_width }] $core_y1] -max_density $band_density
    puts "Band quarter $quarter: placement density held to $band_density% of the target"
  }
  incr quarter
}
