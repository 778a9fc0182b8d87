# Damaged copies of a level's database, which cell_shares must reject

read_db $::env(CASE_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# Every LVT and RVT cell turned into its SLVT twin, which puts SLVT well above 32%
set swapped 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base] } {
    set twin [$db findMaster ${base}SL]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
}

# Unplaced hold buffers that make up 12% of the cell area once added. Half
# carry the ECO's delay-cell names, so that the share (6% a half) misses the
# limit of either level only if those are counted too.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr { [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]] }]
set count [expr { int(ceil($cell_area * 12.0 / 88.0 / $buffer_area)) }]
for { set n 0 } { $n < $count } { incr n } {
  if { $n % 2 } {
    odb::dbInst_create $block $buffer hold[expr { 900000 + $n }]
  } else {
    odb::dbInst_create $block $buffer eco_mend_1_$n
  }
}
puts "$swapped cells swapped to SLVT, $count hold buffers added to [format %.1f $cell_area] um2 of cells"
write_db $::env(CASE_ODB)

# The same level with its standard cells taken out and only the taps and
# end caps left
if { [info exists ::env(CASE_EMPTY_ODB)] } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "CORE" } {
      odb::dbInst_destroy $inst
    }
  }
  write_db $::env(CASE_EMPTY_ODB)
}
