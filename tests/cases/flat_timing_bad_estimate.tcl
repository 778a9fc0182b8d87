# Placement estimate of a placed database's parasitics, written as SPEF for a
# flat timing session of its netlist

foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_db $::env(CASE_ODB)
source $::env(CASE_RC)
estimate_parasitics -placement -spef_file $::env(CASE_SPEF)
