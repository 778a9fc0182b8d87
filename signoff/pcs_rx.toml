include = "signoff/pcs_rx.limits.toml"
design = "designs/pcs_rx.json"
patience = 4

[files]
synth = "build/pcs_rx/results/asap7/pcs_rx/base/1_2_yosys.v"
# The routed top after its sixth ECO round (make top-eco)
odb = "build/pcs_rx/results/asap7/pcs_rx/eco6/6_final.odb"
gds = "build/pcs_rx/results/asap7/pcs_rx/eco6/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_rx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_rx/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

[[macro]]
name = "pcs_lane"
lef = "build/pcs_lane/results/asap7/pcs_lane/base/pcs_lane.lef"
gds = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"
lib = { slow = "build/pcs_lane/results/asap7/pcs_lane/base/pcs_lane_slow.lib", fast = "build/pcs_lane/results/asap7/pcs_lane/base/pcs_lane_fast.lib", typical = "build/pcs_lane/results/asap7/pcs_lane/base/pcs_lane_typical.lib" }

# Port budgets that the limits leave open

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after floorplan and chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# Clock-domain crossings (doc/spec.rst, Clocks and crossings)

[[crossing]]
scheme = "synchroniser"
from = ["u_check.enabled", "u_check.fail_flag", "u_deskew.u_read.aligned", "u_deskew.u_read.error_flag", "u_lane_*.lane_up", "u_ring_node.commit_toggle", "u_config.commit_taken", "u_ring_reset.u_sync.stage_last"]
reason = "status flags read by the ring bit by bit while static, the commit toggle and its taken flag, and the ring's synchronised reset into the core domain and to each partition, which registers it and synchronises that copy into its lane domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage_first"]
reason = "the ring reset pin is asynchronous and enters the ring domain through a synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage_first"]
reason = "the core reset pin is asynchronous and enters the core domain through a synchroniser"

[[crossing]]
scheme = "other"
from = ["lane_rst_n_*"]
to = ["u_lane_*.lane_rst_n"]
reason = "each lane reset pin runs straight to its partition, which synchronises it in its lane and core domains (signoff/pcs_lane.toml)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.middle_setting", "u_ring_node.ingress_setting", "u_ring_node.egress_setting", "u_ring_node.am_rows"]
to = ["u_config.middle_setting", "u_config.ingress_setting", "u_config.egress_setting", "u_config.am_rows"]
reason = "committed settings are held while the commit toggle passes its synchroniser, and the core domain copies them only then"
