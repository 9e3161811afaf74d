# Global placement finish: density limits, spare cells and scan chains

# Lift the density limits
# The cells have their places by now. With the partial blockages in place the
# detailed placer had not finished after 15 minutes, and it takes seconds
# without them.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
puts "Channels and band: density limits lifted, [llength [$block getBlockages]] blockages left"

# Add the spare cells
source $::env(MXU_FLOW)/spare_cells.tcl

# Stitch the scan chains, the spare flops among them
source $::env(MXU_FLOW)/scan_stitch.tcl
