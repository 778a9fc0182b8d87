# Copy of the partition after CTS with one lane_clk register clocked through
# a chain of buffers, which clock_report must reject for its skew

read_db $::env(CASE_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# First SerDes register of the demultiplexer, on lane_clk
set register "NULL"
foreach inst [$block getInsts] {
  if { [regexp {^u_demux[./]} [$inst getName]] && [[$inst getMaster] isSequential]
       && [$inst findITerm CLK] != "NULL" } {
    set register $inst
    break
  }
}
if { $register == "NULL" } {
  utl::error FLW 1152 "$::env(CASE_SOURCE) has no u_demux register"
}

# 24 buffers at the register's place, about 400 ps at SS
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for { set n 0 } { $n < 24 } { incr n } {
  set inst [odb::dbInst_create $block $buffer clock_skew_bad_$n]
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clock_skew_bad_net_$n]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$register getName]/CLK clocked through 24 buffers"
write_db $::env(CASE_ODB)
