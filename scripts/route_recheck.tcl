# Router rule count of a routed database
#
# Run as: openroad -exit scripts/route_recheck.tcl with RECHECK_ODB and
# RECHECK_REPORT set. Checks every wire of the database with the detailed
# router's rules in a fresh session, without routing, and prints the count
# of markers. The database is not written.

read_db $::env(RECHECK_ODB)
set_thread_count $::env(RECHECK_THREADS)
puts "route-recheck: checking $::env(RECHECK_ODB) with the router's rules"
file delete -force $::env(RECHECK_REPORT)
drt::check_drc -output_file $::env(RECHECK_REPORT)

# Count the markers
set stream [open $::env(RECHECK_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "route-recheck: $markers markers in $::env(RECHECK_REPORT)"
