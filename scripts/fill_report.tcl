# Channel and band fill by cell class, and the loads of the hold buffers
#
# Run by make fill-report on FILL_ODB. The boxes are those of
# check_floorplan.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "fill-report: reading $::env(FILL_ODB)"
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Name the class of a cell
proc cell_class { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match hold* $name] } {
    return hold
  }
  if { [string match spare_* $name] } {
    return spare
  }
  if { [string match ICG* $master] } {
    return "clock gate"
  }
  if { [string match clk_balance* $name] } {
    return "clock balance"
  }
  if { [string match clkload* $name] } {
    return "clock dummy load"
  }
  if { [regexp {^(clk|clkbuf)} $name] } {
    return "clock [regsub {_ASAP7_75t_.*} $master {}]"
  }
  if { [string match TAP* $master] } {
    return tap
  }
  if { [string match SDF* $master] || [string match DFF* $master] } {
    return register
  }
  if { [regexp {^(BUF|INV)} $master] } {
    return "buffer, inverter"
  }
  return logic
}

# Find the bank macros by number
set boxes [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    regexp {u_banks\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set box [$inst getBBox]
    dict set boxes $bank [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if { [dict size $boxes] != 16 } {
  puts "fill-report: found [dict size $boxes] bank macros, not 16"
  exit 1
}

# List each standard cell's centre, area and class once
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] \
    [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }] \
    [expr { [um [$master getWidth]] * [um [$master getHeight]] }] [cell_class $inst]]
}

# Report the classes of the cells whose centres lie in a box
proc report_box { label x0 y0 x1 y1 } {
  global cells
  set areas [dict create]
  set counts [dict create]
  foreach cell $cells {
    lassign $cell x y area class
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      dict incr counts $class
      if { ![dict exists $areas $class] } {
        dict set areas $class 0.0
      }
      dict set areas $class [expr { [dict get $areas $class] + $area }]
    }
  }
  set box_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  set total 0.0
  foreach class [lsort [dict keys $areas]] {
    set total [expr { $total + [dict get $areas $class] }]
  }
  puts [format "fill-report: %s, %.0f um2 of rows, %.1f%% used" $label $box_area [expr { 100.0 * $total / $box_area }]]
  foreach class [lsort [dict keys $areas]] {
    puts [format "fill-report:   %-20s %6d cells %5.1f%%" $class [dict get $counts $class] \
      [expr { 100.0 * [dict get $areas $class] / $box_area }]]
  }
}

# Report each bank channel
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
for { set group 0 } { $group < 4 } { incr group } {
  set x0 [expr { [lindex [dict get $boxes [expr { 4 * $group }]] 2] + $halo_x }]
  set x1 [expr { [lindex [dict get $boxes [expr { 4 * $group + 1 }]] 0] - $halo_x }]
  set y1 [lindex [dict get $boxes [expr { 4 * $group + 2 }]] 3]
  report_box "channel $group" $x0 $core_y0 $x1 $y1
}

# Report each band quarter
set band_y0 $core_y0
dict for {bank box} $boxes {
  set band_y0 [expr { max($band_y0, [lindex $box 3] + $halo_y) }]
}
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set quarter_width [expr { ($core_x1 - $core_x0) / 4.0 }]
for { set quarter 0 } { $quarter < 4 } { incr quarter } {
  set x0 [expr { $core_x0 + $quarter * $quarter_width }]
  report_box "band quarter $quarter" $x0 $band_y0 [expr { $x0 + $quarter_width }] $core_y1
}

# Follow each hold buffer to the pins beyond it
# The walk passes through further hold buffers, buffers and inverters, and
# counts the first other pin it reaches on each branch.
proc is_passed { inst } {
  return [expr { [string match hold* [$inst getName]] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]] }]
}

set loads [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  incr buffers
  set pending [list $inst]
  set seen [dict create]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        if { [is_passed $load_inst] } {
          if { ![dict exists $seen [$load_inst getName]] } {
            dict set seen [$load_inst getName] 1
            lappend pending $load_inst
          }
          continue
        }
        if { [[$load_inst getMaster] isBlock] } {
          set key "SRAM [regsub {\[\d+\]} [[$load getMTerm] getName] {[]}]"
        } else {
          set key [regsub -all {\\?\[\d+\\?\]} [regsub {\$.*} [$load_inst getName] {}] {[]}]
        }
        dict incr loads $key
      }
    }
  }
}
puts "fill-report: $buffers hold buffers, pins beyond them:"
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $loads] {
  puts "fill-report: [format %6d $count]  $key"
}
