# Layer adjustments for the top's global route
# The platform takes a quarter of every layer's tracks. Pins and the rails
# crowd M2 and M3, while M5 to M7 carry only long wires over the partitions
# and SRAMs, so the upper layers keep more of their tracks. The placer runs
# before this hook and still sees the platform's figure.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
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
if { [info commands ::global_route_flow] == "" } {
  rename ::global_route ::global_route_flow
  proc ::global_route { args } {
    if { "-start_incremental" in $args || "-end_incremental" in $args } {
      if { [regexp -- {-congestion_iterations\s+(\d+)} $::env(GLOBAL_ROUTE_ARGS) -> iterations] } {
        lappend args -congestion_iterations $iterations
      }
      if { [string match *-allow_congestion* $::env(GLOBAL_ROUTE_ARGS)] } {
        lappend args -allow_congestion
      }
    }
    ::global_route_flow {*}$args
  }
}
