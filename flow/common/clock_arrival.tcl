# Mean clock arrival at the slow corner

# Arrival at the slow corner, midway between its early and late figure, so
# that the 5% derates cancel
proc slow_clock_arrival_ps { pin clock } {
  # The property read brings the arrivals up to date before the paths are walked.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side { min max } {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop" [$path tag]] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    utl::error FLW 983 "no slow-corner arrival of $clock at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]]
}

# Mean over the clock pins of the flops on the clock. Macros, whose timing
# views count as registers, and their other clock pins are left out.
proc mean_clock_arrival_ps { clock } {
  set sum 0.0
  set count 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    if { [[[sta::sta_to_db_inst $register] getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "is_clock==1"] {
      set sum [expr { $sum + [slow_clock_arrival_ps $pin $clock] }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 980 "no register of $clock has an arrival"
  }
  return [expr { $sum / $count }]
}
