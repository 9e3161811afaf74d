# Metal-only change: the patch netlist onto the base's spare cells
#
# Run as: openroad -exit -no_init flow/eco_metal.tcl with ECO_BASE_ODB (the
# base's signed-off database), ECO_PATCH_TCL (scripts/eco_netlist.py's lists
# of the patch netlist), ECO_BOUNDARY (the ports' base nets and the revision
# ties), ECO_OUT_ODB, ECO_NETS (the changed nets, one a line) and ECO_MAP (the
# patch cells and their spares). No cell is added, moved or resized. Wires
# are left for the routing stage.

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH_TCL)
set changed_nets [dict create]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] \
    [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]]
}

# Find a base register by its RTL name
# Synthesis appends the flop's kind to the name, such as $_DFF_P_.
# The database keeps the netlist's escaped brackets.
proc find_register { name } {
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  foreach candidate [list $name $escaped] {
    set inst [[ord::get_db_block] findInst $candidate]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "$name\$" [$inst getName]] == 0 || [string first "$escaped\$" [$inst getName]] == 0 } {
      return $inst
    }
  }
  utl::error FLW 940 "ECO: no base register $name."
}

# Connect an instance pin, clearing dont_touch on the way
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if { $old ne "NULL" } {
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
    dict set ::changed_nets [$old getName] 1
  }
  if { $net ne "NULL" } {
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    dict set ::changed_nets [$net getName] 1
  }
}

# Read the boundary
# Each port bit of the patch joins a base net; an output port may take over a
# register's D pin.
set port_nets [dict create]
set port_locations [dict create]
set d_outputs [dict create]
set taps [dict create]
set revision_ties {}
set boundary [open $::env(ECO_BOUNDARY)]
while { [gets $boundary line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line port kind object option
  switch $kind {
    clock {
      continue
    }
    qn {
      set inst [find_register $object]
      set net [[$inst findITerm QN] getNet]
      dict set port_nets $port $net
      dict set port_locations $port [inst_centre $inst]
    }
    port {
      set bterm [$block findBTerm $object]
      set net [$bterm getNet]
      set loads [$net getITerms]
      dict set port_nets $port $net
      dict set port_locations $port [inst_centre [[lindex $loads 0] getInst]]
    }
    d_in {
      set inst [find_register $object]
      dict set port_nets $port [[$inst findITerm D] getNet]
      dict set port_locations $port [inst_centre $inst]
    }
    d_out {
      set inst [find_register $object]
      dict set d_outputs $port [$inst findITerm D]
      dict set port_locations $port [inst_centre $inst]
    }
    tie_high {
      lappend revision_ties [list $port $object]
      continue
    }
    default {
      utl::error FLW 941 "ECO: unknown boundary kind $kind for $port."
    }
  }
  if { $option eq "tap" } {
    dict set taps $port 1
  }
}
close $boundary
puts "ECO: [dict size $port_nets] input and [dict size $d_outputs] output port bits on base nets"

# Sort the patch's port bits
# An output bit whose net is an input bit passes the base through unchanged.
set net_of_port [dict create]
foreach entry $patch_ports {
  lassign $entry direction bit net
  dict set net_of_port $bit $net
}
set passed 0
foreach entry $patch_ports {
  lassign $entry direction bit net
  if { $direction eq "output" && $net ne $bit } {
    dict unset d_outputs $bit
    incr passed
  }
}
puts "ECO: $passed output bits pass the base through, [dict size $d_outputs] change"

# List the free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] || [string match *_tie_hold $name] } {
    continue
  }
  set used 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} } {
      incr inputs
      set net [$iterm getNet]
      if { $net eq "NULL" || ![string match spare_*_tie [$net getName]] } {
        set used 1
      }
    }
  }

  # Count a spare tie cell in use once its output drives a net
  foreach iterm [$inst getITerms] {
    if { $inputs == 0 && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set used 1
    }
  }
  if { !$used } {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Give a patch cell's master as the spare master it takes
proc spare_master { master } {
  if { [string match DFFHQN* $master] } {
    return SDFHx1_ASAP7_75t_L
  }
  return $master
}

# Take the free spare of a master nearest a place
proc take_spare { master x y } {
  set best ""
  set choice ""
  foreach inst [dict get $::free $master] {
    lassign [inst_centre $inst] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set choice $inst
    }
  }
  if { $choice eq "" } {
    utl::error FLW 942 "ECO: no free $master spare left."
  }
  set remaining [lsearch -all -inline -not -exact [dict get $::free $master] $choice]
  dict set ::free $master $remaining
  return $choice
}

# Place the patch cells by their connections
# Port bits stand at their base pins. Each patch cell moves to the mean of
# the centres of its nets, and each net's centre is the mean of its fixed
# pins and cells, over 40 rounds. A cell on a tap port stands at the source.
set cells [dict create]
set net_cells [dict create]
set centre_x 0.0
set centre_y 0.0
dict for { port location } $port_locations {
  set centre_x [expr { $centre_x + [lindex $location 0] / [dict size $port_locations] }]
  set centre_y [expr { $centre_y + [lindex $location 1] / [dict size $port_locations] }]
}
foreach cell $patch_cells {
  lassign $cell name master pins
  dict set cells $name [list $centre_x $centre_y]
  foreach { pin net } $pins {
    dict lappend net_cells $net $name
  }
}
set fixed [dict create]
dict for { port location } $port_locations {
  if { [dict exists $net_of_port $port] } {
    dict lappend fixed [dict get $net_of_port $port] $location
  }
}
set pinned [dict create]
dict for { port tap } $taps {
  set net [dict get $net_of_port $port]
  foreach name [dict get $net_cells $net] {
    dict set pinned $name [dict get $port_locations $port]
    dict set cells $name [dict get $port_locations $port]
  }
}
proc relax { rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    set net_centres [dict create]
    dict for { net members } $::net_cells {
      set points [lmap name $members { dict get $::cells $name }]
      if { [dict exists $::fixed $net] } {
        lappend points {*}[dict get $::fixed $net]
      }
      set sx 0.0
      set sy 0.0
      foreach point $points {
        set sx [expr { $sx + [lindex $point 0] }]
        set sy [expr { $sy + [lindex $point 1] }]
      }
      dict set net_centres $net [list [expr { $sx / [llength $points] }] [expr { $sy / [llength $points] }]]
    }
    foreach cell $::patch_cells {
      lassign $cell name master pins
      if { [dict exists $::pinned $name] } {
        continue
      }
      set sx 0.0
      set sy 0.0
      set count 0
      foreach { pin net } $pins {
        if { $net eq "clock" } {
          continue
        }
        lassign [dict get $net_centres $net] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        incr count
      }
      dict set ::cells $name [list [expr { $sx / $count }] [expr { $sy / $count }]]
    }
  }
}
relax 40

# Choose the spares: taps first, then flops, then the logic
# After each class the chosen spares' places are fixed and the rest relax.
set chosen [dict create]
foreach class { tap flop logic } {
  foreach cell $patch_cells {
    lassign $cell name master pins
    set is_flop [string match DFF* $master]
    set is_tap [dict exists $pinned $name]
    if { ($class eq "tap" && !$is_tap) || ($class eq "flop" && (!$is_flop || $is_tap)) ||
         ($class eq "logic" && ($is_flop || $is_tap)) } {
      continue
    }
    lassign [dict get $cells $name] x y
    set spare [take_spare [spare_master $master] $x $y]
    dict set chosen $name $spare
    dict set cells $name [inst_centre $spare]
    dict set pinned $name 1
  }
  relax 40
}
puts "ECO: [dict size $chosen] patch cells on spares"

# Give each patch net a base net
# Input port nets are the base's. A flop's QN net is the spare's own, which
# carries its scan chain. The rest are new nets.
set base_net [dict create]
dict for { port net } $port_nets {
  if { [dict exists $net_of_port $port] } {
    dict set base_net [dict get $net_of_port $port] $net
  }
}
foreach cell $patch_cells {
  lassign $cell name master pins
  if { [string match DFF* $master] } {
    set qn [dict get $pins QN]
    dict set base_net $qn [[[dict get $chosen $name] findITerm QN] getNet]
  }
}
set new_nets 0
foreach cell $patch_cells {
  lassign $cell name master pins
  foreach { pin net } $pins {
    if { $net ne "clock" && ![dict exists $base_net $net] } {
      dict set base_net $net [odb::dbNet_create $block "eco_fault_net_$new_nets"]
      incr new_nets
    }
  }
}
puts "ECO: $new_nets new nets"

# Rewire the spares
foreach cell $patch_cells {
  lassign $cell name master pins
  set spare [dict get $chosen $name]
  foreach { pin net } $pins {
    if { $pin eq "CLK" || ($pin eq "QN" && [string match DFF* $master]) } {
      continue
    }
    reconnect [$spare findITerm $pin] [dict get $base_net $net]
  }
  if { ![string match DFF* $master] } {
    $spare setDoNotTouch 1
  }
}

# Delay the D pins named in ECO_HOLD_DELAYS by a spare hold cell each
# The names are the patch netlist's registers. Each takes the free HB1xp67
# nearest its spare flop in series with its D pin.
set delayed 0
if { [info exists ::env(ECO_HOLD_DELAYS)] } {
  foreach register $::env(ECO_HOLD_DELAYS) {
    set name ""
    dict for { key spare } $chosen {
      if { $key eq $register || [string first "$register\$" $key] == 0 } {
        set name $key
      }
    }
    if { $name eq "" } {
      utl::error FLW 944 "ECO: no patch flop $register to delay."
    }
    set flop [dict get $chosen $name]
    lassign [inst_centre $flop] x y
    set delay [take_spare HB1xp67_ASAP7_75t_R $x $y]
    set data [[$flop findITerm D] getNet]
    set delayed_net [odb::dbNet_create $block "eco_fault_delay_$delayed"]
    reconnect [$delay findITerm A] $data
    reconnect [$delay findITerm Y] $delayed_net
    reconnect [$flop findITerm D] $delayed_net
    $delay setDoNotTouch 1
    dict set chosen "${register}_hold_delay" $delay
    incr delayed
  }
}
puts "ECO: $delayed hold delay cells"

# Hand the changed D pins to the patch
dict for { port iterm } $d_outputs {
  reconnect $iterm [dict get $base_net [dict get $net_of_port $port]]
}

# Set the metal revision bits
foreach entry $revision_ties {
  lassign $entry port object
  set tie [find_register $object]
  set net [[$tie findITerm L] getNet]
  lassign [inst_centre $tie] x y
  set high [take_spare TIEHIx1_ASAP7_75t_R $x $y]
  reconnect [$tie findITerm L] NULL
  reconnect [$high findITerm H] $net
  $high setDoNotTouch 1
  dict set chosen $port $high
  puts "ECO: $port moves from [$tie getName] to [$high getName]"
}
# Write the changed nets and the map
set nets_file [open $::env(ECO_NETS) w]
foreach net [lsort [dict keys $changed_nets]] {
  puts $nets_file $net
}
close $nets_file
set map [open $::env(ECO_MAP) w]
puts $map "# patch cell, spare, master, spare centre in um"
dict for { name spare } $chosen {
  lassign [inst_centre $spare] x y
  puts $map [format "%s %s %s %.1f %.1f" $name [$spare getName] [[$spare getMaster] getName] $x $y]
}
close $map
puts "ECO: [dict size $changed_nets] nets changed, list in $::env(ECO_NETS)"
write_db $::env(ECO_OUT_ODB)
puts "ECO: wrote $::env(ECO_OUT_ODB)"
