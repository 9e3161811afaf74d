# Instance boxes of an mxu database, by unit, for the layout picture
#
# Run as: openroad -exit scripts/layout_boxes.tcl with LAYOUT_ODB and
# LAYOUT_BOXES set. Each line holds the unit, then the box in um. With
# LAYOUT_PATHS, lines that begin with "path" give a label and the points of
# a timing path.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell whether a spare is in use
# A spare is in use once an input other than its clock and scan pins has left
# its group's tie net.
proc spare_in_use { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match spare_*_tie [$net getName]] } {
      return 1
    }
  }
  if { $inputs == 0 && ![string match *_tie_hold [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        return 1
      }
    }
  }
  return 0
}

# Name the unit of an instance
proc unit_of { name master } {
  if { [$master isBlock] } {
    return macro
  }
  if { [string match spare_* $name] } {
    return [expr { [spare_in_use [[ord::get_db_block] findInst $name]] ? "patch" : "spare" }]
  }
  if { [string match hold* $name] } {
    return hold
  }
  if { [regexp {^(clk|clkbuf|clkload)} $name] || [string match ICG* [$master getName]] } {
    return clock
  }
  foreach {pattern unit} {
    {^u_array\.column_slice\\?\[(\d)\\?\]} column
    {^u_rotation[./]} rotation
    {^u_sequencer[./]} control
    {^u_regs[./]} control
    {^u_crossbar[./]} crossbar
    {^u_banks} bank
    {^u_result[./]} result
  } {
    if { [regexp $pattern $name -> index] } {
      return $unit$index
    }
  }
  return other
}

# Write the core, then every placed instance
set out [open $::env(LAYOUT_BOXES) w]
set core [$block getCoreArea]
puts $out "core [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }]\
  [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]"
set count 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set unit [unit_of [$inst getName] [$inst getMaster]]
  puts $out "$unit [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]\
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]"
  incr count
}

# Write the worst path of each timing report
# LAYOUT_PATHS lists label and report pairs. A path's points are the cells
# from its startpoint to its endpoint, as the report lists them.
if { [info exists ::env(LAYOUT_PATHS)] } {
  foreach {label report} $::env(LAYOUT_PATHS) {
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lindex [regexp -inline {Startpoint: (\S+)} [join $lines "\n"]] 1]
    set points {}
    set on_path 0
    foreach line $lines {
      if { [string match "*data arrival time*" $line] } {
        break
      }
      if { [string match "* $start (in)" $line] } {
        set on_path 1
        continue
      }
      if { ![regexp {([^ ]+)/[A-Za-z0-9_\[\]]+ \([A-Za-z0-9_]+\)$} $line -> name] } {
        continue
      }
      if { $name eq $start } {
        set on_path 1
      }
      if { !$on_path } {
        continue
      }
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if { $inst eq "NULL" } {
        error "layout boxes: no instance $name in $report"
      }
      set box [$inst getBBox]
      lappend points [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    }
    if { [llength $points] < 4 } {
      error "layout boxes: no path found in $report"
    }
    puts $out "path $label $points"
    puts "layout boxes: path $label from $start, [expr { [llength $points] / 2 }] cells"
  }
}
close $out
puts "layout boxes: $count instances written to $::env(LAYOUT_BOXES)"
