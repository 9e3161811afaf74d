# Hand-off views of the routed mxu at one corner and in one mode
#
# Run through the flow's environment with VIEW_CORNER set to slow or fast and
# VIEW_MODE set to func (the default) or shift. Each corner gets a session of
# its own: with both loaded, the fast model would take the slow clock-to-output
# and hide hold misses at the core. The shift constraints get a session of
# their own too, because the reference-pin input delays of one mode cannot be
# replaced by the other's without risking a timer crash.

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set mode func
if { [info exists ::env(VIEW_MODE)] } {
  set mode $::env(VIEW_MODE)
}
set views $::env(VIEW_DIR)
file mkdir $views
puts "views: $mode mode at the $corner corner, into $views"

# Read the routed design with one corner's libraries
# The flow's 6_final.sdc is left out. It sets a driver on every input, which
# the mode constraints read after it would not remove.
if { $corner eq "slow" } {
  set ::env(LIB_FILES) $::env(SLOW_LIB_FILES)
} else {
  set ::env(LIB_FILES) $::env(FAST_LIB_FILES)
}
unset ::env(CORNERS)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the parasitics
# ASAP7 has one set of extraction rules, so both corners share one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Constrain the mode against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure on the extracted tree. With ::mxu_views set, the
# functional constraints leave the inputs without drivers, which a timing
# model would add to every arc.
set ::mxu_views 1
set ::clock_tree_built 1
if { $mode eq "shift" } {
  read_sdc $::env(MXU_SHIFT_SDC)
} else {
  read_sdc $::env(MXU_FUNC_SDC)
}
set_propagated_clock [all_clocks]

# Write the mode's constraints, the functional ones from the slow session
if { $mode eq "shift" || $corner eq "slow" } {
  write_sdc -no_timestamp $views/mxu_$mode.sdc
  puts "views: wrote $views/mxu_$mode.sdc"
}
if { $mode eq "shift" } {
  exit
}

# Write the parasitics once
if { $corner eq "slow" } {
  write_spef $views/mxu.spef
  puts "views: wrote $views/mxu.spef"
}

# Write the timing model
# The library takes the corner's name, so that both load into one session.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mxu_$corner $views/mxu_$corner.lib
puts "views: wrote $views/mxu_$corner.lib"

# Write the corner-free views once, from the slow session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/mxu.lef
  write_verilog $views/mxu.v
  puts "views: wrote $views/mxu.lef and mxu.v"
}
