# ECO on the routed top: the trim round
# Repairs the setup and hold misses that the structural rounds (eco.tcl)
# leave, in the passes of trim_passes (eco_lib.tcl). Only the nets that the
# passes reached are routed again. The same passes in round one (top-eco-7,
# top-eco-8), where they changed over 1,000 cells, stopped in the route on a
# pin without access; here they follow round two, where sign-off read one
# setup endpoint under 10 ps at SS and 17 hold endpoints under 5 ps at FF
# (top-eco-6).

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] route_violations.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
source_env_var_if_exists PLATFORM_TCL
eco_open $::env(ECO_SOURCE_DIR)
eco_report "routed, extracted"
worst_endpoints "routed, extracted"

set before_cells [cell_snapshot]
set before_nets [net_snapshot]
eco_open_route $::env(ECO_SOURCE_DIR)
eco_report "extraction read again"

# The flow's dont-use list also bars the HB delay cells, which are slow as
# wire buffers; they are freed only for hold repair.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
shift_hold_outputs
trim_passes $hold_cells
eco_close $before_cells $before_nets
