# Partition database with chain 4 open at its tenth flop from scan_out, for the chain walk

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_out\[4\]"] getNet]
set flops 0
while { $flops < 10 } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    utl::error FLW 970 "chain 4 ends after $flops flops before the damage"
  }
  set inst [$driver getInst]
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flops
    set input [$inst findITerm SI]
  } else {
    set input [$inst findITerm A]
  }
  set net [$input getNet]
}
$input disconnect
write_db $::env(CASE_ODB)
utl::info FLW 971 "SI of [$inst getName] disconnected"
