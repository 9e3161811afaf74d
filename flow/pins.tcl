# Pin positions

# Both speed grades put every signal pin where release 1.1 put it, so that
# the grades share one footprint. The table came from release 1.1's pin
# placement, which held the operation, operand and result pins to the north
# edge on M5 and the register, reset, scan and clock pins to the west edge
# on M4 (scripts/freeze_pins.sh).
source $::env(MXU_FLOW)/pin_positions.tcl

# Check that the table placed every signal pin
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "pins: flow/pin_positions.tcl leaves [llength $unplaced] pins unplaced: [lrange $unplaced 0 9]"
}
puts "pins: every signal pin placed from flow/pin_positions.tcl"
