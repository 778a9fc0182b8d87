# Insertion delay to target, by buffers at the clock's root
# The tree builder gives the shortest tree it can. Each clock named in
# CLOCK_INSERTION ("clock target_ps ...") gets buffers between its port and
# its register tree until the mean arrival at its registers reaches the
# target.

source [file dirname [file normalize [info script]]]/clock_arrival.tcl

# Estimated and routed insertion
# With placement parasitics the partition's lane clock read 328 ps at the tree
# and 297 ps once routed and extracted, so each target is raised by that
# ratio here.
set routed_over_estimate 0.905

# Loads of a net whose branch reaches a register or clock gate through
# buffers. A branch that ends only on hardened blocks is the tree builder's
# own tree for them: the partitions' pins are placed by their own latency
# (flow/pcs_rx/partition_clocks.tcl), so the root delay leaves it out.
proc register_side_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [reaches_register [$iterm getInst] 0] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_register { inst depth } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 0
  }
  if { ![string match BUF* [$master getName]] } {
    return 1
  }
  if { $depth > 40 } {
    utl::error FLW 984 "clock branch through [$inst getName] is over 40 buffers deep"
  }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isOutputSignal] && [reaches_register [$iterm getInst] [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {clock target} $::env(CLOCK_INSERTION) {
  set port [[ord::get_db_block] findBTerm $clock]
  if { $port == "NULL" } {
    utl::error FLW 981 "no clock port $clock"
  }
  set box [$port getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set estimate_target [expr { $target / $routed_over_estimate }]
  set before [mean_clock_arrival_ps $clock]
  set arrival $before
  set added 0

  # A buffer adds about 25 ps at the slow corner, so the last one may pass the
  # target by up to half of that.
  while { $arrival < $estimate_target - 12 && $added < 30 } {
    incr added
    set loads {}
    foreach iterm [register_side_loads [$port getNet]] {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if { [llength $loads] == 0 } {
      utl::error FLW 985 "$clock reaches no register from its port"
    }
    insert_buffer -net [[$port getNet] getName] -load_pins $loads \
      -buffer_cell $::env(CLOCK_DELAY_CELL) -location $location \
      -buffer_name ${clock}_root_delay_$added -net_name ${clock}_root_$added
    estimate_parasitics -placement
    set arrival [mean_clock_arrival_ps $clock]
  }
  utl::info FLW 982 [format "%s: mean arrival %.1f ps, %d root buffers, now %.1f ps (%.1f ps for %s ps routed)" \
    $clock $before $added $arrival $estimate_target $target]
}
