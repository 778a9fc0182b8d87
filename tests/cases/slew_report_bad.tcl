# The ECO's slew report reader must list the two pins of a report that has
# two, and must stop on a row it does not understand and on a report that
# lists no pin while the timer counts violations.
source [file join [file dirname [info script]] ../../flow/pcs_rx/slew_violators.tcl]
set cases [file dirname [info script]]
proc text { path } {
  set stream [open $path]
  set content [read $stream]
  close $stream
  return $content
}
set pins [slew_report_pins [text $cases/slew_report_two.rpt] 2]
if { $pins ne [list scan_in_buffer_55/Y u_lane_3_long_instance_name_for_a_row_wider_than_its_column/Y] } {
  puts "FAIL read '$pins' from slew_report_two.rpt"
  exit 1
}
foreach {report count expected} [list slew_report_garbled.rpt 2 "line 6 is not understood" \
                                      "" 3 "counts 3 slew violations but the report lists none"] {
  set content [expr { $report eq "" ? "" : [text $cases/$report] }]
  if { ![catch { slew_report_pins $content $count } message] || [string first $expected $message] < 0 } {
    puts "FAIL '$report' (count $count) was not refused with '$expected'"
    exit 1
  }
  puts "refused '$report' (count $count): $message"
}
puts "slew_report_pins read 2 pins and refused both bad reports, as expected"
