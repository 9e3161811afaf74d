# Rule check session of the metal-only ECO route stage
#
# Started by flow/eco_route.tcl. Reads the spliced database and checks the
# boxes listed in ECO_CHECK_BOXES, one 'x1 y1 x2 y2' in database units a
# line, with the detailed router's rules. Writes the markers of all boxes to
# ECO_CHECK_REPORT. A session of its own frees the checker's memory, which
# is about the size of a router's.

read_db $::env(ECO_CHECK_ODB)
set stream [open $::env(ECO_CHECK_BOXES)]
set boxes [lsearch -all -inline -not -exact [split [read $stream] "\n"] {}]
close $stream

# Check each box
set report [open $::env(ECO_CHECK_REPORT) w]
foreach box $boxes index [lsearch -all $boxes *] {
  set part $::env(ECO_CHECK_REPORT).$index
  file delete -force $part
  drt::check_drc -output_file $part -box $box
  set stream [open $part]
  puts -nonewline $report [read $stream]
  close $stream
  puts "eco-route: box [expr { $index + 1 }] of [llength $boxes] checked"
}
close $report
puts "eco-route: check session wrote $::env(ECO_CHECK_REPORT)"
