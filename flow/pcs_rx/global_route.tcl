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
