# Slew and timing ECO round on the routed database
#
# Run through the flow's environment (make eco) with ROUTED_ODB naming the
# database and ECO_ROUND the round. The database's .sdc and .spef lie beside
# it. Writes eco_roundN.odb, .sdc and .spef of its own variant.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file $::env(ROUTED_ODB)
set sdc_file [file rootname $odb_file].sdc
puts "ECO: reading $odb_file"
read_db $odb_file
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# Free the delay cells for hold repair, as at the clock tree
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set output $::env(RESULTS_DIR)/eco_round$round
set start_time [clock seconds]

proc report_slack { label } {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line "ECO, $label, $corner corner:"
    foreach {side name} {max setup min hold} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      append line [format " %s WNS %.1f ps TNS %.1f ps;" $name $wns $tns]
    }
    puts $line
  }
}

# Report slew misses and the worst register clock pin
# The clock-pin figure is the worst over both corners, which the slow one
# sets. Sign-off holds register clock pins to 60 ps at the typical corner.
proc report_slew { label } {
  set worst_pin ""
  set worst_slew 0.0
  foreach pin [all_registers -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr { max([$vertex slew rise max], [$vertex slew fall max]) }]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "ECO, %s: %d slew violations, worst slew slack %.1f ps against %.1f ps;\
    worst clock-pin slew %.1f ps at %s" $label [sta::max_slew_violation_count] \
    [sta::max_slew_check_slack] [sta::max_slew_check_limit] \
    [sta::time_sta_ui $worst_slew] $worst_pin]
}

# Give a cell's place, orientation, master and the net of each pin
proc cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

# Run detailed routing, clearing the nets of pins it finds no access to
# On a routed block the router can stop with DRT-1231 on a pin whose net was
# never touched. Routing that net afresh lets it through. A stopped attempt
# leaves its partial wires in the database, so every retry first clears the
# touched nets again and starts from the same state.
proc route_detail { nets } {
  global block
  set command [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1]
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    if { ![catch { tee -variable output $command } message] } {
      return
    }
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin] } {
      error $message
    }
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error $message
    }
    set net [$iterm getNet]
    puts "ECO: no access to $pin, routing [$net getName] and the touched nets afresh"
    dict set nets [$net getName] $net
    clear_wires $nets
  }
  error "ECO: detailed routing stopped on DRT-1231 four times"
}

# Destroy the wires of the given nets
proc clear_wires { nets } {
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Give the worst setup slack at the slow corner or hold slack at either
proc worst_slack { side } {
  if { $side eq "max" } {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  }
  set slow [sta::worst_slack_scene [sta::find_scene slow] min]
  set fast [sta::worst_slack_scene [sta::find_scene fast] min]
  return [sta::time_sta_ui [expr { min($slow, $fast) }]]
}

# Extract the database and time on the result
set extraction_defined 0
proc extract_to { spef_file } {
  global extraction_defined
  if { !$extraction_defined } {
    define_process_corner -ext_model_index 0 X
    set extraction_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

# Read the extracted parasitics of the input
# Extracting here would drop the router's patches from the database.
set spef [file rootname $odb_file].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Give each SRAM's clock pins a buffer of their own
# The tree stage hangs both clock pins of each SRAM (50 fF) on the net below
# the bank's root buffer, beside its farthest leaf buffers. The global router
# guides that net on M1 to M3 like a leaf net, and the pins' load then gives
# the far leaf buffers up to about 150 ps of input slew and the tree some
# 90 ps of skew at the slow corner. The tree stage's placement estimate
# does not show this, so the change is made on the routed database. Each SRAM's pins move
# to a BUFx12f fed from the net above the root buffer, 3 um west of the pins,
# so that the SRAM stays one buffer ahead of the registers beside it. The
# touched nets are routed and extracted before the repair below, which then
# meets hold on the moved clock. A database whose SRAMs already have their
# own buffers passes through unchanged.

# Find the SRAMs that share their clock net
set srams {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set root_net [[$inst findITerm rclk] getNet]
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne [$inst getName] } {
      lappend srams $inst
      break
    }
  }
}

# Open the database before the first change
# The incremental global route guides only the nets that change after it
# starts. It can still leave a new clock net without a guide, and make
# eco-final routes any net left open (flow/eco_open.tcl).
if { [llength $srams] > 0 } {
  remove_fillers
  global_route -start_incremental
}

# Move each SRAM's clock pins to a buffer of their own
set sram_buffers {}
set clock_touched [dict create]
foreach inst $srams {
  set root_net [[$inst findITerm rclk] getNet]
  set root_buffer [[$root_net getFirstOutput] getInst]
  set gate_net [[$root_buffer findITerm A] getNet]
  lassign [[$inst findITerm rclk] getAvgXY] ok x y
  set name eco_sram_clock_[llength $sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  $buffer setLocation [expr { $x - 3 * [$block getDbUnitsPerMicron] }] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $clock_net
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict set clock_touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $clock_net
  }
  foreach net [list $gate_net $clock_net] {
    dict set clock_touched [$net getName] $net
  }
  lappend sram_buffers $buffer
  puts "ECO: round $round moves the clock pins of [$inst getName] off [$root_net getName]\
    to $name on [$gate_net getName]"
}

# Legalize and route the SRAM clock buffers
if { [llength $sram_buffers] > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sram_buffers $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  clear_wires $clock_touched
  global_route -end_incremental
  route_detail $clock_touched
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db ${output}_clock.odb
  set spef ${output}_clock.spef
  extract_to $spef
  puts "ECO: round $round gave [llength $sram_buffers] SRAMs a clock buffer of their own,\
    [dict size $clock_touched] nets routed again"
}

# Count the port budgets from the mean arrival on the extracted tree
# The database's constraints name the register that stood nearest the mean
# clock arrival when the flow wrote them. The sign-off finds that register
# on its own extraction, and a repair against the stale one can see up to
# about 17 ps more setup slack on the port paths than the sign-off does.
set ::clock_tree_built 1
source $::env(MXU_SDC)
set_propagated_clock [all_clocks]
puts "ECO: round $round counts the port budgets from the extracted tree"

# Leave the scan inputs' setup to the shift mode
# The flow's constraints free scan_en, so that the shift paths get hold
# repair, and so also time scan_en and scan_in against the functional clock
# with the data budget. The sign-off holds scan_en at 0 in the functional
# mode and times both ports in the shift mode at 100 MHz with a 4 ns budget.
# Those functional-clock paths to the SE pins would set the ECO's worst
# setup slack, and rebuffering the enable tree for them can stop a round
# with RSZ-0074.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
report_slack "round $round, input"
report_slew "round $round, input"

# Give how far the slack falls short of the goals, zero when both are met
proc shortfall { } {
  set setup [expr { [worst_slack max] - $::env(MXU_ECO_SETUP_GOAL) }]
  set hold [expr { [worst_slack min] - $::env(MXU_ECO_HOLD_GOAL) }]
  return [expr { -min($setup, $hold, 0.0) }]
}

# Pass a database that meets the goals on unchanged
# Each round estimates the nets it changes from placement. The rerouted
# nets of slew-repair buffers can be up to four times as resistive as
# estimated, so a later round repairs such paths on their extracted
# parasitics.
set input_slews [sta::max_slew_violation_count]
set input_shortfall [shortfall]
if { $round > 1 && $input_slews == 0 && $input_shortfall == 0.0 } {
  puts "ECO: round $round, the input meets the goals and passes on unchanged"
  write_db $output.odb
  file copy -force $sdc_file $output.sdc
  file copy -force $spef $output.spef
  exit
}

# Pass on a database that the round before kept as its input
# The repair is deterministic, so this round would make the same changes
# and keep its input again.
if { [file exists [file rootname $odb_file].kept] } {
  puts "ECO: round $round, the round before kept its input, which passes on unchanged"
  file copy -force $odb_file $output.odb
  file copy -force $sdc_file $output.sdc
  file copy -force $spef $output.spef
  close [open $output.kept w]
  exit
}

# Note each cell's state
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Open the database for repair
remove_fillers
global_route -start_incremental

# Repair slew with margin
# The repair estimates the nets it changes from placement, and routed wires
# here come out slower than that, so it aims 10% below each limit. A later
# round repairs what rerouting still leaves over. The margin also makes the
# repair buffer every net within it. At 30% it splits select nets that
# have setup slack to spare and slows the worst path by some 25 ps. Untouched nets keep their extracted parasitics.
est::set_parasitics_src placement
repair_design -slew_margin 10 -verbose
report_slew "round $round, after slew repair"

# Split the loads of nets that still miss slew
# repair_design cannot mend a net whose driver is already the largest
# buffer while the net's placement estimate meets the limit, such as a
# bank's scan-enable net of some 90 SE pins routed on M2 and M3 behind a
# BUFx24. The loads of such a net are cut by rows into groups of at most 24, each
# behind a buffer of its own at the group's centre.
tee -quiet -variable slew_report { report_check_types -max_slew -violators }
set split_nets [dict create]
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
    if { [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" } {
      dict set split_nets [get_full_name $net] $net
    }
  }
}
set split_buffers 0
dict for {name net} $split_nets {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    lappend loads [list $x $y [sta::sta_to_db_pin $pin]]
  }
  set loads [lsort -real -index 1 [lsort -real -index 0 $loads]]
  set groups [expr { int(ceil([llength $loads] / 24.0)) }]
  set size [expr { int(ceil([llength $loads] / double($groups))) }]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set group [lrange $loads $first [expr { $first + $size - 1 }]]
    set buffer_name eco${round}_split_$split_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] $buffer_name]
    set group_net [odb::dbNet_create $block ${buffer_name}_net]
    set x [expr { int([::tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]) }]
    set y [expr { int([::tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [sta::sta_to_db_net $net]
    [$buffer findITerm Y] connect $group_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr split_buffers
  }
  puts "ECO: round $round splits the [llength $loads] loads of $name behind $groups buffers"
}
report_slew "round $round, after splitting [dict size $split_nets] nets"

# Repair setup and hold
# A later round's rebuffering can stop with RSZ-0074 on a net whose global
# route the round before rebuilt (review row C10). Such a round ends with
# a retry file, and make runs it again
# with MXU_ECO_SKIP_BUFFERING set, so that it sizes and swaps pins but
# neither rebuffers nor clones. A retry that stops too keeps its input.
set options [list -setup -hold -verbose -setup_margin $::env(MXU_ECO_SETUP_MARGIN) \
  -hold_margin $::env(MXU_ECO_HOLD_MARGIN)]
set retry [expr { [info exists ::env(MXU_ECO_SKIP_BUFFERING)] && $::env(MXU_ECO_SKIP_BUFFERING) }]
if { $retry } {
  lappend options -skip_buffering -skip_gate_cloning
  puts "ECO: round $round again, without rebuffering or cloning"
}
if { [catch { repair_timing {*}$options } message] } {
  if { $round == 1 || ![string match *RSZ-0074* $message] } {
    error $message
  }
  if { !$retry } {
    puts "ECO: round $round stopped in repair ($message), to be run again"
    close [open $output.retry w]
    exit 1
  }
  puts "ECO: round $round stopped in repair again ($message), keeping its input"
  file copy -force $odb_file $output.odb
  file copy -force $sdc_file $output.sdc
  file copy -force $spef $output.spef
  close [open $output.kept w]
  exit
}
report_slack "round $round, repaired"

# Legalize new and resized cells only
# Every other cell is locked, so that the router keeps its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
    continue
  }
  if { [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Find the touched nets
# All nets of a new, moved or resized cell, and both nets of a pin that
# changed net.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if { [dict exists $before $name] } {
    set was [dict get $before $name]
    if { $was eq $now } {
      continue
    }
  } else {
    set was {}
  }
  incr changed
  set moved [expr { [lrange $was 0 2] ne [lrange $now 0 2] }]
  foreach old_name [lindex $was 3] new_name [lindex $now 3] {
    if { !$moved && $old_name eq $new_name } {
      continue
    }
    foreach net_name [list $old_name $new_name] {
      set net [$block findNet $net_name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched $net_name $net
      }
    }
  }
}
puts "ECO: round $round, $changed cells new or changed, [dict size $touched] nets touched"

# Reroute the touched nets
# Their old wires would stand in the way of the moved pins.
clear_wires $touched
global_route -end_incremental
route_detail $touched

# Repair antennas before fill
# Rerouted long nets can break the antenna rules again.
set repairs 0
while { [check_antennas] > 0 && $repairs < 3 } {
  incr repairs
  if { ![repair_antennas] } {
    break
  }
  route_detail $touched
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the round's database
write_db $output.odb
file copy -force $sdc_file $output.sdc
puts "ECO: wrote $output.odb"

# Report on fresh parasitics
extract_to $output.spef
report_slack "round $round, rerouted"
report_slew "round $round, rerouted"
source $::env(MXU_ROOT)/scripts/clock_report.tcl

# Keep the input where this round left more misses
# A later round changes few cells, but the nets that it changes are again
# estimated from placement and can make the worst path slower, so its
# result stands only if it is no worse than its input.
set slews [sta::max_slew_violation_count]
set result_shortfall [shortfall]
if { $round > 1 && ($slews > $input_slews
     || ($slews == $input_slews && $result_shortfall > $input_shortfall)) } {
  puts [format "ECO: round %d falls %.1f ps short of the goals against %.1f ps before,\
    keeping its input" $round $result_shortfall $input_shortfall]
  file copy -force $odb_file $output.odb
  file copy -force $sdc_file $output.sdc
  file copy -force $spef $output.spef
  close [open $output.kept w]
}
puts "ECO: done in [expr { ([clock seconds] - $start_time) / 60 }] minutes"
