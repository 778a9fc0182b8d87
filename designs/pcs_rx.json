{
 "top": "pcs_rx",
 "files": [
  "rtl/am_lock.v",
  "rtl/am_search.v",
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
  "rtl/lane_config_shadow.v",
  "rtl/lane_core_control.v",
  "rtl/lane_demux.v",
  "rtl/lane_fifo.v",
  "rtl/lane_reorder.v",
  "rtl/lane_reset_control.v",
  "rtl/lane_ring_node.v",
  "rtl/pcs_lane.v",
  "rtl/pcs_rx.v",
  "rtl/reset_sync.v",
  "rtl/reverse_transcoder.v",
  "rtl/ring_input.v",
  "rtl/ring_node_top.v",
  "rtl/symbol_align.v",
  "rtl/sync_cell.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9412,
   "target_ns": 0.9412
  },
  {
   "port": "lane_clk_0",
   "period_ns": 1.5059,
   "target_ns": 1.5059
  },
  {
   "port": "lane_clk_1",
   "period_ns": 1.5059,
   "target_ns": 1.5059
  },
  {
   "port": "lane_clk_2",
   "period_ns": 1.5059,
   "target_ns": 1.5059
  },
  {
   "port": "lane_clk_3",
   "period_ns": 1.5059,
   "target_ns": 1.5059
  },
  {
   "port": "lane_clk_4",
   "period_ns": 1.5059,
   "target_ns": 1.5059
  },
  {
   "port": "lane_clk_5",
   "period_ns": 1.5059,
   "target_ns": 1.5059
  },
  {
   "port": "lane_clk_6",
   "period_ns": 1.5059,
   "target_ns": 1.5059
  },
  {
   "port": "lane_clk_7",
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
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_5",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_6",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n_7",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pcs_rx_tb",
  "files": [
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
   "+test=commit +then=reset_map",
   "+test=marker_errors +then=lock_periods",
   
   "+test=period +then=marker_drop_all",
   "+test=ring +then=ring_frame_reset",
   "+test=model"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/pcs_model.py",
 "macros": [
  "fakeregfile_128x64",
  "pcs_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pcs_rx/config.mk",
  "sdc": [
   "constraints/pcs_rx/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_row_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}