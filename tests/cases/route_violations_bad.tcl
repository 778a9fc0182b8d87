# The route report check must count two violations in a report that has two,
# and must stop on a missing report and on a line it does not understand.
source [file join [file dirname [info script]] ../../flow/pcs_rx/route_violations.tcl]
set cases [file dirname [info script]]
set count [route_violations $cases/route_drc_bad.rpt]
if { $count != 2 } {
  puts "FAIL counted $count violations in route_drc_bad.rpt, not 2"
  exit 1
}
foreach {report expected} [list $cases/no_such_report.rpt "is missing" \
                               $cases/route_drc_garbled.rpt "line 3 is not understood"] {
  if { ![catch { route_violations $report } message] || [string first $expected $message] < 0 } {
    puts "FAIL [file tail $report] was not refused with '$expected'"
    exit 1
  }
  puts "refused [file tail $report]: $message"
}
puts "route_violations counted 2 and refused both bad reports, as expected"
