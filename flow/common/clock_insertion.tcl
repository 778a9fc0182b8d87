# Insertion delay to target, by buffers at the clock's root
# The tree builder gives the shortest tree it can. Each clock named in
# CLOCK_INSERTION ("clock target_ps ...") gets buffers between its port and
# the tree until the mean arrival at its registers reaches the target.

proc mean_clock_arrival_ps { clock } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 940 "no register of $clock has an arrival"
  }
  return [expr { $sum / $count }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {clock target} $::env(CLOCK_INSERTION) {
  set port [[ord::get_db_block] findBTerm $clock]
  if { $port == "NULL" } {
    utl::error FLW 941 "no clock port $clock"
  }
  set box [$port getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set before [mean_clock_arrival_ps $clock]
  set arrival $before
  set added 0

  # A buffer adds about 15 ps at the slow corner, so the last one may pass the
  # target by less than that.
  while { $arrival < $target - 7 && $added < 20 } {
    incr added
    insert_buffer -net [[$port getNet] getName] \
      -buffer_cell $::env(CLOCK_DELAY_CELL) -location $location \
      -buffer_name ${clock}_root_delay_$added -net_name ${clock}_root_$added
    estimate_parasitics -placement
    set arrival [mean_clock_arrival_ps $clock]
  }
  utl::info FLW 942 [format "%s: mean arrival %.1f ps, %d root buffers, now %.1f ps (target %s)" \
    $clock $before $added $arrival $target]
}
