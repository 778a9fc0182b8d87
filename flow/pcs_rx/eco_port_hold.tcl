# ECO on the routed top: hold at the chain outputs
# Each chain output under ECO_PORT_HOLD_MARGIN gets a delay cell ahead of its
# port buffer (mend_chain_outputs, eco_lib.tcl). Nothing else is changed.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] route_violations.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
source_env_var_if_exists PLATFORM_TCL
eco_open $::env(ECO_SOURCE_DIR)
eco_report "routed, extracted"

set before_cells [cell_snapshot]
set before_nets [net_snapshot]
eco_open_route $::env(ECO_SOURCE_DIR)
shift_hold_outputs
eco_report "extraction read again, shift-mode outputs"

# insert_buffer crashed in the legalizer's grid (pointOffMacro) on its
# first call after remove_fillers; repair_design sets the grid up again, as
# in eco.tcl, and has no slew or capacitance miss to repair here.
# The flow's dont-use list bars the HB delay cells; they are freed here only.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 0 -cap_margin 0
eco_report "after repair_design"
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
mend_chain_outputs $hold_cells

legalize_changed "chain outputs" $before_cells
eco_report "chain outputs mended"
eco_close $before_cells $before_nets
