# Outline from the synthesized area

# Sum the synthesized cells and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Read the site grid
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# Size the core for the target utilization
set utilization [expr { $::env(MXU_UTILIZATION) / 100.0 }]
set aspect $::env(MXU_ASPECT)
set margin $::env(MXU_CORE_MARGIN)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]

# Make the die the 3:2 outline: (1.5 h + 2 m)(h + 2 m) = die area, with the
# core h high and 1.5 h + 2 m (aspect - 1) wide. Solve for the core height.
set a $aspect
set b [expr { 2.0 * $margin * ($aspect - 1.0) }]
set core_height [expr { (-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a) }]
set core_width [expr { $core_area / $core_height }]

# Snap the core to whole rows and sites
set rows [expr { int(round($core_height / $row_height)) }]
set sites [expr { int(round($core_width / $site_width)) }]
puts "Outline: the netlist asks for $sites sites x $rows rows"

# Keep the outline fixed at RTL freeze
if { [info exists ::env(MXU_CORE_SITES)] && $::env(MXU_CORE_SITES) ne "" } {
  set sites $::env(MXU_CORE_SITES)
  set rows $::env(MXU_CORE_ROWS)
  puts "Outline: fixed at RTL freeze to $sites sites x $rows rows"
}
set core_height [expr { $rows * $row_height }]
set core_width [expr { $sites * $site_width }]
set die_width [expr { $core_width + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]

# Report the computation
puts "Outline: standard cells [format %.1f $cell_area] um2, $macro_count macros [format %.1f $macro_area] um2"
puts "Outline: core = ([format %.1f $cell_area] + [format %.1f $macro_area]) / $utilization\
  = [format %.1f [expr { ($cell_area + $macro_area) / $utilization }]] um2"
puts "Outline: core $sites sites x $rows rows = [format %.3f $core_width] x [format %.3f $core_height] um,\
  [format %.1f [expr { $core_width * $core_height }]] um2"
puts "Outline: die [format %.3f $die_width] x [format %.3f $die_height] um, width:height\
  [format %.4f [expr { $die_width / $die_height }]], margin $margin um"
puts "Outline: cells and macros fill\
  [format %.2f [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]% of the core"

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
