# Schedule parameters of flow/pcs_rx/skew_schedule.tcl with the SRAM write
# clocks 160 ps later than the tree was built for, which the top's clock
# report must count as 32 missed offsets

namespace eval skew {
  variable write_offset 100
  variable read_span 100
  variable address_lag 40
  variable limit 150
  variable step 5
}
