# Copy of a database after CTS with its clock tree taken out again, which
# clock_report must reject

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# CTS names its buffers clkbuf* and its dummy loads clkload*. Each buffer's
# loads move up to the buffer's input net, so in the end every clock pin hangs
# on the net that fed the tree.
set removed 0
set tree {}
foreach inst [$block getInsts] {
  if { [regexp {^clk(buf|load)} [$inst getName]] } {
    lappend tree $inst
  }
}
foreach inst $tree {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $output != "" && $output != "NULL" && $input != "" && $input != "NULL" } {
    foreach load [$output getITerms] {
      if { [$load isInputSignal] } {
        $load disconnect
        $load connect $input
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
if { $removed == 0 } {
  utl::error FLW 1151 "$::env(CASE_SOURCE) has no clock tree to take out"
}
puts "$removed clock buffers and dummy loads taken out"
write_db $::env(CASE_ODB)
