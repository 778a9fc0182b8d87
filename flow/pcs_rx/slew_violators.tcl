# Pins left over their slew limit, from the text of
# 'report_check_types -max_slew -violators -format end'
# Each table row is a pin, its limit, its slew and a negative slack marked
# (VIOLATED). A line of any other form is an error, and so is a report that
# lists no pin while the timer counts violations (count), never a list of
# none.
proc slew_report_pins { report count } {
  set pins {}
  set table 0
  set number 0
  foreach line [split $report "\n"] {
    incr number
    if { [string trim $line] eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] } {
      continue
    }
    if { [string match "-----*" $line] } {
      set table 1
      continue
    }
    if { !$table || ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin] } {
      error "slew_report_pins: line $number is not understood: $line"
    }
    lappend pins $pin
  }
  if { $count > 0 && [llength $pins] == 0 } {
    error "slew_report_pins: the timer counts $count slew violations but the report lists none"
  }
  return $pins
}
