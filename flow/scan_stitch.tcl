# Scan chains: 16 chains stitched by location after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chains 16
set buffer_master [$db findMaster $::env(HOLD_BUF_CELL)]

# Name a port's buffer without brackets
# A bracket in a flat instance name is escaped differently by the parasitic
# writer and the power analysis, which then cannot match the two.
proc plain_name { port } {
  return [string map {[ _ ] {}} $port]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Return the net that a port's buffer drives, adding the buffer if needed
proc port_input_net { bterm buffer_master } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }
  set suffix [plain_name [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "scan_input_$suffix"]
  set out [odb::dbNet_create $block "scan_input_net_$suffix"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  place_near_port $buffer $bterm
  return $out
}

# Return the input pin of a port's buffer, adding the buffer if needed
proc port_output_pin { bterm buffer_master } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "" && [is_buffer $driver] } {
    set input [$driver findITerm A]
    release_tie [$input getNet]
    $input disconnect
    return $input
  }
  release_tie $net
  set buffer [odb::dbInst_create $block $buffer_master "scan_output_[plain_name [$bterm getName]]"]
  [$buffer findITerm Y] connect $net
  place_near_port $buffer $bterm
  return [$buffer findITerm A]
}

# Remove the tie cell that held a scan output low
proc release_tie { net } {
  if { $net eq "NULL" } {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
}

proc place_near_port { inst bterm } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Return the net on an output pin, adding one if it is open
proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 920 "Only $count scan flops for $chains chains."
}

# Find the bank channels between the macro columns, west to east
# Macros stand in eight columns, two to a group, and each channel lies
# between a group's two columns, under the array band.
set core [$block getCoreArea]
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

# Sort the flops into the channels and the band
set regions [lrepeat [expr { [llength $channels] + 1 }] {}]
foreach flop $flops {
  lassign $flop x y inst
  set region [llength $channels]
  if { $y < $band_y0 } {
    set best ""
    set index 0
    foreach channel $channels {
      lassign $channel x0 x1
      set distance [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set region $index
      }
      incr index
    }
  }
  lset regions $region [concat [lindex $regions $region] [list $flop]]
}

# Order flops in strips, turning at each strip's end
# The strips cut the axis "across" from low to high, and the walk runs along
# the other axis, first upwards when forward is 1.
proc snake { flops across low high strips forward } {
  set along [expr { 1 - $across }]
  set buckets [lrepeat $strips {}]
  foreach flop $flops {
    set strip [expr { int(($strips * ([lindex $flop $across] - $low)) / ($high - $low)) }]
    set strip [expr { min(max($strip, 0), $strips - 1) }]
    lset buckets $strip [concat [lindex $buckets $strip] [list $flop]]
  }
  set ordered {}
  foreach bucket $buckets {
    set bucket [lsort -integer -index $along $bucket]
    if { !$forward } {
      set bucket [lreverse $bucket]
    }
    lappend ordered {*}$bucket
    set forward [expr { !$forward }]
  }
  return $ordered
}

# Walk each channel in upright strips about 2 um wide, west to east
# An odd count of strips ends each channel at the other end from where it
# started, so the next channel starts beside it.
set dbu [$block getDbUnitsPerMicron]
set path {}
set forward 0
foreach channel_flops [lrange $regions 0 end-1] channel $channels {
  lassign $channel x0 x1
  set strips [expr { 2 * int(double($x1 - $x0) / $dbu / 4.0) + 1 }]
  lappend path {*}[snake $channel_flops 0 $x0 $x1 $strips $forward]
  set forward [expr { !$forward }]
}

# Walk the band in level strips about 2.5 um high, from its southeast corner
set strips [expr { max(1, int(round(double([$core yMax] - $band_y0) / $dbu / 2.5))) }]
lappend path {*}[snake [lindex $regions end] 1 $band_y0 [$core yMax] $strips 0]

# Cut the walk into 16 chains with equal counts
set ordered {}
set start 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set length [expr { $count / $chains + ($chain < $count % $chains ? 1 : 0) }]
  lappend ordered [lrange $path $start [expr { $start + $length - 1 }]]
  incr start $length
}

# Measure the hops between flops
set hop_total 0.0
set long_hops 0
foreach members $ordered {
  for { set index 1 } { $index < [llength $members] } { incr index } {
    lassign [lindex $members [expr { $index - 1 }]] x0 y0
    lassign [lindex $members $index] x1 y1
    set hop [expr { double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu }]
    set hop_total [expr { $hop_total + $hop }]
    if { $hop > 20.0 } {
      incr long_hops
    }
  }
}

# Stitch each chain from scan_in[i] to scan_out[i]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain flops first-port last-port, then the flops from scan_in to scan_out"
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members [lmap entry [lindex $ordered $chain] { lindex $entry 2 }]
  set net [port_input_net [$block findBTerm "scan_in\[$chain\]"] $buffer_master]
  puts $report "chain $chain [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN]]
    puts $report "  [$flop getName]"
  }
  [port_output_pin [$block findBTerm "scan_out\[$chain\]"] $buffer_master] connect $net
}
close $report

# Report the chains
set lengths [lmap members $ordered { llength $members }]
puts "Scan: $count flops in $chains chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  order in $::env(RESULTS_DIR)/scan_chains.txt"
puts "Scan: [llength [lindex $regions end]] flops in the band,\
  [join [lmap members [lrange $regions 0 end-1] { llength $members }] ", "] in the channels"
puts "Scan: [format %.0f $hop_total] um between flops, $long_hops hops over 20 um"
