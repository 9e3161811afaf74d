# Routing session of the metal-only ECO route stage
#
# Started by flow/eco_route.tcl. Reads the scratch DEF, in which only the
# listed nets are regular nets and every other net is special wiring,
# routes the regular nets as the flow does, and writes the routed DEF and
# the router's markers.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set regular 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    incr regular
  }
}
puts "eco-route: scratch session holds $regular regular nets"

# Route on the flow's layers
# The DEF carries the flow's tracks. The platform's script sets the layer
# adjustment and the signal and clock layers.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(ECO_SCRATCH_DRC) -droute_end_iter 64 -verbose 1

write_def $::env(ECO_SCRATCH_ROUTED_DEF)
puts "eco-route: scratch session wrote $::env(ECO_SCRATCH_ROUTED_DEF)"
