# pcs_rx top level for the OpenROAD flow scripts

export DESIGN_NAME     = pcs_rx
export DESIGN_NICKNAME = pcs_rx
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Macros
# The partition views come from the abstract that the pcs_lane flow writes,
# one Liberty file per corner.
PARTITION_VIEWS    ?= $(PROJECT_ROOT)/build/pcs_lane/results/asap7/pcs_lane/base
PARTITION_LEF      ?= $(PARTITION_VIEWS)/pcs_lane.lef
PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/pcs_lane_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/pcs_lane_fast.lib

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(PARTITION_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIB) $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The partitions are black boxes, known by their Liberty view alone, and
# the SRAM by the platform's.
TOP_RTL = pcs_rx deskew deskew_ram deskew_read deskew_write lane_reorder lane_check deinterleave \
          block_rx block_flow block_compact block_descrambler reverse_transcoder block_collect \
          ring_input ring_node_top config_shadow clock_gate reset_sync sync_cell
export VERILOG_FILES    = $(foreach module,$(TOP_RTL),$(PROJECT_ROOT)/rtl/$(module).v)
export SYNTH_BLACKBOXES = pcs_lane
export SDC_FILE         = $(PROJECT_ROOT)/constraints/pcs_rx/func.sdc

# The read controller stays a module of its own, so that the floorplan can
# hold its 32-input AND at the die centre.
export SYNTH_KEEP_MODULES = deskew_read

export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941.18

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIB) $(SRAM_LIB)

# Floorplan
export TOP_UTILIZATION   = 0.52
export TOP_ASPECT_RATIO  = 4.5
export CORE_SPACING      = 1.08
export SERDES_BAND       = 5.4
export PARTITION_CHANNEL = 3.888
export STRIP_GAP         = 2.16
# The logic band carries the strip's east-west wiring on M2 and M4. At
# 42.54 um its global route closed only with M4 and M6 given all their
# tracks and M2 cut to 0.15, and the detailed route then stalled at about
# 35,000 violations (top-route-3). With the layer adjustments of
# global_route.tcl, a band of 50.64 um routed globally with 7 overflow and
# one of 56.58 um with none, before the tree (top-grt-22 to 24).
export LOGIC_BAND        = 56.58
export SRAM_CHANNEL      = 6.48
export KEEPOUT_SIZE      = 20
# SRAMs upright in pairs facing a channel (pairs), or turned in two rows of
# 16 back to back over the channel above the partitions (rows)
export SRAM_LAYOUT      ?= pairs

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
# Below the platform's density, so that the cells spread along the taller
# band rather than pile over lanes 8 to 15 (runs/top_outline.rst).
export PLACE_DENSITY     = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan chains, stitched once the cells have a place
# Chains 0 to 25 are the top's own and the rest run through the partitions.
# The top's 14,670 core_clk flops take 25 chains of under 600, and its 399
# ring_clk flops one more.
export SCAN_CHAIN_FIRST      = 0
export SCAN_CHAIN_COUNT      = 26
export SCAN_CHAIN_LIMIT      = 600
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Clock tree
# The schedule of SRAM offsets is applied on the built tree, then the SDC is
# read again and timing repaired (cts_repair.tcl).
export CLOCK_WIRE_LAYER       = M6
export LEVEL_SDC              = $(PROJECT_ROOT)/constraints/pcs_rx/func.sdc
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The builder's own settings: the partitions on a tree of their own, which
# partition_clocks.tcl then sets by their latency. -no_insertion_delay put
# them into the register tree, and moving their pins early loaded its trunk
# (903 ps in top-cts-3). -delay_buffer_derate 0 showed no effect (75 delay
# buffers still, top-cts-4) and is not set.
# Each SRAM clock pin gets a gate of this size beside it (sram_clock_gates.tcl).
export SRAM_GATE_CELL         = ICGx4_ASAP7_75t_L
# The ring clock has no target of its own and takes the core clock's. In the
# shift mode the tester drives every root at once and the ports are timed
# from the mean arrival over all of them, so roots far apart fail hold there.
export CLOCK_INSERTION        = core_clk 600 ring_clk 600
export LANE_CLOCK_INSERTION   = 350
export CLOCK_DELAY_CELL       = BUFx2_ASAP7_75t_R
export PARTITION_VIEWS

# Repair margins
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Global route
# A detailed route starts only from a global route whose overflow is at most
# GLOBAL_ROUTE_OVERFLOW_LIMIT (global_route.tcl). Beyond it the route stops
# after two extra iterations and writes 5_1_grt-failed.odb for the
# congestion map. More than three extra iterations stopped in GRT-0229 on
# the older die (top-grt-10).
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 2 -verbose
export GLOBAL_ROUTE_OVERFLOW_LIMIT = 100
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# The platform has no diode cell (GRT-0246), so the antenna repair after
# global route can only reroute an overflowing route; it ran 20 minutes on
# one core in top-grt-3 and was stopped.
export SKIP_ANTENNA_REPAIR  = 1

# Final
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
