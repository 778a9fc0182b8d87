{
 "top": "pcs_lane",
 "files": [
  "rtl/pcs_lane.v",
  "rtl/lane_demux.v",
  "rtl/am_search.v",
  "rtl/am_lock.v",
  "rtl/symbol_align.v",
  "rtl/lane_fifo.v",
  "rtl/lane_ring_node.v",
  "rtl/lane_config_shadow.v",
  "rtl/lane_reset_control.v",
  "rtl/lane_core_control.v",
  "rtl/sync_cell.v",
  "rtl/reset_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9412,
   "target_ns": 0.9412
  },
  {
   "port": "lane_clk",
   "period_ns": 1.5059,
   "target_ns": 1.5059
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "lane_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "core_rst",
   "active": "high",
   "sync": true
  },
  {
   "port": "ring_rst",
   "active": "high",
   "sync": true
  }
 ],
 "bench": {
  "top": "pcs_rx_tb",
  "files": [
   "rtl/block_collect.v",
   "rtl/block_compact.v",
   "rtl/block_descrambler.v",
   "rtl/block_flow.v",
   "rtl/block_rx.v",
   "rtl/clock_gate.v",
   "rtl/config_shadow.v",
   "rtl/deinterleave.v",
   "rtl/deskew.v",
   "rtl/deskew_ram.v",
   "rtl/deskew_read.v",
   "rtl/deskew_write.v",
   "rtl/lane_check.v",
   "rtl/lane_reorder.v",
   "rtl/pcs_rx.v",
   "rtl/reset_sync.v",
   "rtl/reverse_transcoder.v",
   "rtl/ring_input.v",
   "rtl/ring_node_top.v",
   "rtl/sync_cell.v",
   "tb/fakeregfile_128x64.v",
   "tb/pcs_rx_tb_pkg.sv",
   "tb/ring_master.sv",
   "tb/serdes_lane.sv",
   "tb/pcs_rx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/model_config.hex",
   "tests/cases/model_mac.hex",
   "tests/cases/model_rows.hex",
   "tests/cases/model_serdes.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=offsets",
   "+test=skew +then=lane_number_timing",
   "+test=lane_reset +then=ring_reset_settings",
   "+test=core_reset +then=am_rows_range",
   "+test=ring_reset +then=ring_reset_short",
   "+test=relock +then=serdes_slip_check",
   "+test=commit",
   "+test=marker_errors +then=lock_periods",
   
   "+test=period +then=marker_drop_all",
   "+test=ring +then=ring_frame_reset",
   "+test=model"
  ],
  "instance": "dut.u_lane_0"
 },
 "spec": "doc/spec.rst",
 "model": "model/pcs_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/pcs_lane/config.mk",
  "sdc": [
   "constraints/pcs_lane/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}