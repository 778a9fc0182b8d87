# Layer adjustments for the top's global route
# The router counts whole tracks per gcell edge of 0.57 um: 8 on M6, 11 on
# M4 and 15 on M2. A tenth off M6 leaves 7 of its 8, so M6, which carries the
# strip's long buses over the SRAMs and partitions and has few pins, keeps
# all of them. M4 keeps 10 of its 11. M2 and M3 keep a reserve for the cells'
# pins: with M2 at 0.15 and M4 whole, the 42.54 um band routed globally with
# 21 overflow on the tree, but the detailed route stalled at about 35,000
# violations, most of them on M2 and M4 (top-route-3, runs/top_outline.rst).
# The placer runs before this hook and still sees the platform's figure.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# Clock nets without the tree's non-default rule
# With the double-spacing rule kept, global route took it off two or three
# clock nets at a time and started its extra iterations again (GRT-0273),
# eleven times in 17 minutes on 3,018 clock nets.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# Incremental routes with the main route's settings
# The flow calls global_route -start_incremental and -end_incremental with
# neither -allow_congestion nor -congestion_iterations, so the command falls
# back to 50 extra iterations and stops on any overflow: GRT-0116 in
# top-grt-2, and the reroute after repair that ran over an hour in
# top-grt-1. The flow's incremental calls get the main route's settings.
#
# Overflow limit
# A route with overflow goes on only up to GLOBAL_ROUTE_OVERFLOW_LIMIT, as
# summed from the route's congestion report, and stops (FLW-961) beyond it.
# The router's two extra iterations left every overflow of this die where
# they found it, and the last few sit on one hot column of the logic band and
# at pins on a macro's edge (runs/top_outline.rst).
if { [info commands ::global_route_flow] == "" } {
  rename ::global_route ::global_route_flow
  proc ::global_route { args } {
    set limit $::env(GLOBAL_ROUTE_OVERFLOW_LIMIT)
    if { "-start_incremental" in $args || "-end_incremental" in $args } {
      if { [regexp -- {-congestion_iterations\s+(\d+)} $::env(GLOBAL_ROUTE_ARGS) -> iterations] } {
        lappend args -congestion_iterations $iterations
      }
    }
    if { $limit > 0 } {
      lappend args -allow_congestion
    }
    # An incremental route writes its congestion into the main route's
    # report, not the file that the flow names, so both are read.
    set reports {}
    set index [lsearch -exact $args -congestion_report_file]
    if { $index >= 0 } {
      lappend reports [lindex $args [expr { $index + 1 }]]
    }
    if { "-end_incremental" in $args && [info exists ::global_route_congestion_report] } {
      lappend reports $::global_route_congestion_report
    }
    set reports [lsort -unique $reports]
    foreach report $reports {
      file delete -force $report
    }

    ::global_route_flow {*}$args

    if { [llength $reports] == 0 } {
      return
    }
    set total 0
    set read {}
    foreach report $reports {
      if { [file exists $report] } {
        set stream [open $report]
        foreach {match overflow} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
          incr total $overflow
        }
        close $stream
        lappend read [file tail $report]
      }
    }
    # The router writes no report when it has no overflow.
    if { [llength $read] == 0 } {
      set read {no report}
    }
    utl::info FLW 960 "global route overflow $total (limit $limit), [join $read {, }]"
    if { $total > $limit } {
      utl::error FLW 961 "global route overflow $total is over the limit of $limit"
    }
  }
}
