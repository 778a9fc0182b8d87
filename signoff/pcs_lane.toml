include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[files]
synth = "build/pcs_lane/results/asap7/pcs_lane/base/1_2_yosys.v"
odb = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.odb"
gds = "build/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane/shift.sdc"]

# Partition port budgets, derived from the top's in doc/lane_partition.rst

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "serdes_data*"
modes = ["func"]
input_ns = [0.05, 0.64]
against = "pin"                  # the SerDes budget counts from the lane clock's pin (doc/spec.rst)

[[timing.port]]
name = "core_rst"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_rst"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_node*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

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
from = ["g_lane[*].u_fifo.write_gray", "g_lane[*].u_lock.lane_number", "g_lane[*].u_lock.lane_number_valid", "g_lane[*].u_lock.lock_loss_toggle", "g_lane[*].u_lock.lock_offset", "g_lane[*].u_lock.locked", "u_core_control.clock_running", "u_core_control.flush_request", "u_core_control.lane_reset_request", "u_lane_reset.activity_toggle", "u_lane_reset.flush_echo", "u_lane_reset.reset_echo", "u_ring_node.commit_toggle", "u_lane_reset.u_ring_reset_sync.stage_last", "core_reset_copy"]
reason = "Gray write pointers, lock status read by the ring only while static, toggles and request levels held until their echo returns, and the lane domain's view of the ring reset and the core reset's registered copy, both levels that the ring node reads bit by bit"

[[crossing]]
scheme = "synchroniser"
from = ["ring_reset_copy"]
to = ["u_lane_reset.u_ring_reset_sync.stage_first"]
reason = "the registered copy of the ring's synchronised reset enters the lane domain through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_core_control.u_pin_sync.u_sync.stage_first", "u_lane_reset.u_pin_sync.u_sync.stage_first"]
reason = "the lane reset pin is asynchronous and enters the lane and core domains through synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.committed_control", "u_ring_node.committed_am_rows"]
to = ["u_config.search_enable", "u_config.am_rows"]
reason = "committed settings are held while the commit toggle passes its synchroniser, and the lane domain copies them only then"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.entries"]
to = ["g_lane[*].u_fifo.read_data"]
reason = "FIFO words are read only below the write pointer that has passed its Gray synchroniser"
