# The ECO's clock-pin slew reader must give the worst of a pin's rise and fall
# slew at a corner, and must stop on a line it does not understand and on an
# empty report.
source [file join [file dirname [info script]] ../../flow/pcs_rx/eco_lib.tcl]

# Stand-ins for the timer, which return the report in ::report
namespace eval sta {
  proc redirect_string_begin { } { }
  proc redirect_string_end { } { return $::report }
}
proc report_slews { args } { }
proc get_full_name { pin } { return $pin }

set ::report "u_check.lane_code\[139\]\$_SDFF_PP0_/CLK ^ 62.54:63.48 v 61.45:62.27"
set slew [corner_slew u_check/CLK typical]
if { $slew != 63.48 } {
  puts "FAIL read $slew ps, not 63.48, from a good report"
  exit 1
}
foreach {report expected} [list "u_check/CLK ^ 62.54:63.48 v 61.45" "line not understood" \
                                "" "no slew reported"] {
  set ::report $report
  if { ![catch { corner_slew u_check/CLK typical } message] || [string first $expected $message] < 0 } {
    puts "FAIL '$report' was not refused with '$expected'"
    exit 1
  }
  puts "refused '$report': $message"
}
puts "corner_slew read 63.48 ps and refused both bad reports, as expected"
