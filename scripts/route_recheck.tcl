# Router rule count of a routed database
#
# Run as: openroad -exit scripts/route_recheck.tcl with RECHECK_ODB and
# RECHECK_REPORT set. Runs one iteration of the detailed router in a fresh
# session and prints the violations that it finds, with the wire length and
# via count, which stay as in the database when nothing was rerouted. The
# database is not written.

read_db $::env(RECHECK_ODB)
set_thread_count $::env(RECHECK_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "route-recheck: one router iteration over $::env(RECHECK_ODB)"
detailed_route -output_drc $::env(RECHECK_REPORT) -droute_end_iter 1 -verbose 1
puts "route-recheck: markers written to $::env(RECHECK_REPORT)"
