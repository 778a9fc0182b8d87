# Placed top with one SRAM write clock taken off its gate, which the skew schedule must refuse

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# Lane 5 write clock straight from the gate's own clock net
set sram [$block findInst {u_deskew.lane\[5\].u_ram.u_ram}]
set gate [$block findInst {u_deskew.lane\[5\].u_ram.u_write_gate.u_icg}]
if { $sram == "NULL" || $gate == "NULL" } {
  utl::error FLW 960 "lane 5 SRAM or write gate not found"
}
set pin [$sram findITerm wclk]
$pin disconnect
$pin connect [[$gate findITerm CLK] getNet]
puts "[$sram getName]/wclk moved onto [[[$gate findITerm CLK] getNet] getName]"

source flow/pcs_rx/skew_schedule.tcl
