# Damaged copies of a partition database, which cell_shares must reject

read_db $::env(CASE_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# Every RVT cell turned into its SLVT twin, which puts SLVT well above 32%
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  if { [regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> base] } {
    set twin [$db findMaster ${base}SL]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
}

# 5,000 unplaced hold buffers, about 360 um2 or 12% of the partition's cells.
# Half carry the ECO's delay-cell names, so that the share misses only if
# those are counted too.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for { set n 0 } { $n < 5000 } { incr n } {
  if { $n % 2 } {
    odb::dbInst_create $block $buffer hold[expr { 900000 + $n }]
  } else {
    odb::dbInst_create $block $buffer eco_mend_1_$n
  }
}
puts "$swapped cells swapped to SLVT, 5000 hold buffers added"
write_db $::env(CASE_ODB)

# The same partition with its standard cells taken out and only the taps and
# end caps left
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CASE_EMPTY_ODB)
