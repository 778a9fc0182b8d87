# A round's detailed route again, in a session of its own
# Reads the round's database as its global route left it
# (6_0_eco_groute.odb), frees every signal net of the cell of each pin on
# which an earlier attempt stopped without an access point
# (eco_route_pins.txt), and routes again; a new such stop ends this session
# in the same way (eco_detailed_route in eco_lib.tcl). Then fill, supplies
# and the round's 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] route_violations.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/6_0_eco_groute.odb
set pins [eco_route_pins]
if { [llength $pins] == 0 } {
  error "ECO route again: no pin listed in $::env(RESULTS_DIR)/eco_route_pins.txt"
}
puts "ECO route again: [free_pin_nets $pins] nets of the cells of [llength $pins] pins lose their wires"
eco_detailed_route
eco_finish
