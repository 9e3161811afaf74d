# Spoiled copies of a placed mxu database
#
# SPOIL names the fault, SPOIL_ODB the placed database and SPOIL_OUT the
# database to write. Each fault breaks what one of the project's checks
# guards, so that check must fail on the copy.

set kind $::env(SPOIL)
puts "spoil: $kind, reading $::env(SPOIL_ODB)"
read_db $::env(SPOIL_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a bank's macro by its bank number
proc bank_macro { bank } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "u_banks\\\\?\\\[$bank\\\\?\\\]" [$inst getName]] } {
      return $inst
    }
  }
  error "spoil: no macro for bank $bank"
}

# Move every standard cell whose centre lies in a box by dx
proc move_cells { x0 y0 x1 y1 dx } {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] || [$inst getPlacementStatus] eq "FIRM" } {
      continue
    }
    if { [string match FILL* [$master getName]] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      lassign [$inst getLocation] cell_x cell_y
      $inst setLocation [expr { $cell_x + $dx }] $cell_y
      incr moved
    }
  }
  return $moved
}

switch $kind {
  floorplan {
    set core [$block getCoreArea]

    # Crowd channel 0 with the cells of channel 1
    set channel_x0 [[[bank_macro 4] getBBox] xMax]
    set channel_x1 [[[bank_macro 5] getBBox] xMin]
    set channel_y1 [[[bank_macro 6] getBBox] yMax]
    set dx [expr { [[[bank_macro 0] getBBox] xMax] - $channel_x0 }]
    set moved [move_cells $channel_x0 [$core yMin] $channel_x1 $channel_y1 $dx]
    puts "spoil: moved $moved cells from channel 1 into channel 0"

    # Crowd the west band quarter with the cells of the next
    set quarter [expr { ([$core xMax] - [$core xMin]) / 4 }]
    set band_y0 [expr { $channel_y1 + $dbu * 2 }]
    set moved [move_cells [expr { [$core xMin] + $quarter }] $band_y0 \
      [expr { [$core xMin] + 2 * $quarter }] [$core yMax] [expr { -$quarter }]]
    puts "spoil: moved $moved cells from band quarter 1 into band quarter 0"

    # Shift bank 0 off the west edge
    set macro [bank_macro 0]
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    lassign [$macro getLocation] macro_x macro_y
    $macro setLocation [expr { $macro_x + $dbu }] $macro_y
    $macro setPlacementStatus $status
    puts "spoil: moved [$macro getName] 1 um east"

    # Release a free spare from dont_touch and take a supply off another
    foreach inst [$block getInsts] {
      if { [string match spare_*_nand2_0 [$inst getName]] } {
        $inst setDoNotTouch 0
        puts "spoil: released [$inst getName] from dont_touch"
        break
      }
    }
    foreach inst [$block getInsts] {
      if { [string match spare_*_nor2_0 [$inst getName]] } {
        $inst setDoNotTouch 0
        [$inst findITerm VDD] disconnect
        puts "spoil: disconnected VDD of [$inst getName]"
        break
      }
    }

    # Remove the upper right macros of groups 2 and 3
    foreach bank {11 15} {
      set macro [bank_macro $bank]
      puts "spoil: removed [$macro getName]"
      odb::dbInst_destroy $macro
    }
  }
  slvt {
    # Swap every cell that has an SLVT twin, the dont_touch spares apart
    set swapped 0
    foreach inst [$block getInsts] {
      if { [$inst isDoNotTouch] } {
        continue
      }
      set name [[$inst getMaster] getName]
      if { [regsub {_(L|R)$} $name _SL twin] } {
        set master [$db findMaster $twin]
        if { $master ne "NULL" } {
          $inst swapMaster $master
          incr swapped
        }
      }
    }
    puts "spoil: $swapped cells swapped to SLVT"
  }
  scan {
    # Open the scan input of one stitched flop
    set flops {}
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL" } {
        lappend flops [list [$inst getName] $inst]
      }
    }
    set flop [lindex [lsort -dictionary -index 0 $flops] 100 1]
    [$flop findITerm SI] disconnect
    puts "spoil: opened SI of [$flop getName], one of [llength $flops] stitched flops"
  }
  default {
    error "spoil: unknown fault $kind"
  }
}

write_db $::env(SPOIL_OUT)
puts "spoil: wrote $::env(SPOIL_OUT)"
