# pcs_lane partition: flow to GDS, its views for the top, and its checks

LANE_WORK    = $(CURDIR)/build/pcs_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/pcs_lane/base
LANE_LOGS    = $(LANE_WORK)/logs/asap7/pcs_lane/base
# The flow's own make runs one job at a time. Under CI's -j 4 it stopped
# with no rule for 2_1_floorplan.sdc.
# Thread counts are pinned, since placement and routing follow them.
# The flow's GDS merge depends on a phony check, which would write the GDS
# again at every make, and the top's sign-off compares the partition's GDS
# with its own record; -o leaves a GDS alone that is newer than its inputs.
LANE_FLOW    = $(MAKE) --no-print-directory -j 1 -o check-klayout -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/config.mk WORK_HOME=$(LANE_WORK) NUM_CORES=6
LANE_ROUTE_FLOW = $(MAKE) --no-print-directory -j 1 -o check-klayout -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/config.mk WORK_HOME=$(LANE_WORK) NUM_CORES=8

# Inputs by content
# The flow's make goes by file dates. The stamp changes only when the
# content of an input does, and a changed stamp starts the level again.
FLOW_COMMON = $(addprefix flow/common/,scan_replace.tcl scan_stitch.tcl cts_setup.tcl cts_repair.tcl clock_insertion.tcl clock_arrival.tcl)
LANE_MODULES = pcs_lane lane_reset_control lane_config_shadow lane_demux am_search am_lock \
               symbol_align lane_fifo lane_core_control lane_ring_node reset_sync sync_cell
LANE_INPUTS = $(LANE_MODULES:%=rtl/%.v) $(FLOW_COMMON) constraints/environment.sdc $(wildcard constraints/pcs_lane/*) \
              $(addprefix flow/pcs_lane/,config.mk outline.tcl pins.tcl pdn.tcl cts.tcl)
.PHONY: content-stamps
$(LANE_WORK)/inputs.sha256: content-stamps
	mkdir -p $(@D)
	sha256sum $(LANE_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects; fi

.PHONY: lane-synth lane-floorplan lane-place lane-constraints lane-check ci-lane-place lane-check-bad lane-picture

lane-synth: $(LANE_WORK)/inputs.sha256
	$(LANE_FLOW) synth

lane-floorplan:
	$(LANE_FLOW) floorplan

lane-place: $(LANE_WORK)/inputs.sha256
	$(LANE_FLOW) 3_3_place_gp

# Clock tree, repair, routing and GDS
# The detailed route runs at DETAILED_ROUTE_THREADS: its result does not
# follow the thread count (the partition's 5_2_route.odb was the same file,
# byte for byte, at 4 and at 8 threads; runs/record.rst). The steps before
# and after it keep the pinned count, since placement follows it.
DETAILED_ROUTE_THREADS = 14
.PHONY: lane-final
lane-final: lane-place
	$(LANE_FLOW) place
	$(LANE_ROUTE_FLOW) grt
	$(LANE_ROUTE_FLOW) NUM_CORES=$(DETAILED_ROUTE_THREADS) 5_2_route
	$(LANE_ROUTE_FLOW) finish

# Views for the top, one corner a session
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which hides hold misses at the top. The placed
# views serve CI's synthesis of the top, which needs only the pins.
LANE_VIEWS        = lane-view-slow lane-view-fast lane-view-typical
LANE_PLACED_VIEWS = lane-placed-view-slow lane-placed-view-fast lane-placed-view-typical
.PHONY: lane-views lane-placed-views $(LANE_VIEWS) $(LANE_PLACED_VIEWS)

lane-views: $(LANE_VIEWS)

lane-placed-views: $(LANE_PLACED_VIEWS)

$(LANE_VIEWS): lane-view-%: lane-final
	VIEW_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc VIEW_STAGE=6_final VIEW_DIR=$(LANE_RESULTS) \
	  $(LANE_FLOW) run CORNERS=$* \
	  RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/views.tcl RUN_LOG_NAME_STEM=views_$*

$(LANE_PLACED_VIEWS): lane-placed-view-%: lane-place
	VIEW_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc VIEW_STAGE=3_3_place_gp VIEW_DIR=$(LANE_WORK)/placed_views \
	  $(LANE_FLOW) run CORNERS=$* \
	  RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/views.tcl RUN_LOG_NAME_STEM=placed_views_$*

# Constraints against the placed netlist, in each mode
lane-constraints: lane-place
	CHECK_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc $(LANE_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_func
	CHECK_SDC=$(CURDIR)/constraints/pcs_lane/shift.sdc $(LANE_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_shift

# Floorplan and scan targets
lane-check: lane-place
	CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

ci-lane-place: lane-constraints lane-check

# The checker must reject a partition whose pins and chains were damaged,
# and for the damage done.
lane-check-bad: lane-place
	CASE_ODB=$(LANE_WORK)/bad_floorplan.odb $(LANE_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/lane_floorplan_bad.tcl RUN_LOG_NAME_STEM=bad_floorplan
	! CHECK_ODB=$(LANE_WORK)/bad_floorplan.odb $(LANE_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_floorplan
	grep -q 'serdes_data\[5\] is on the west edge' $(LANE_LOGS)/check_bad_floorplan.log
	grep -q 'runs on lane_clk and core_clk' $(LANE_LOGS)/check_bad_floorplan.log
	@echo "check_floorplan rejected the damaged partition, as expected"

# Picture of the placed partition
lane-picture: lane-place
	ODB_FILE=$(LANE_RESULTS)/3_3_place_gp.odb DEF_FILE=$(LANE_RESULTS)/3_3_place_gp.def $(LANE_FLOW) run \
	  RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/pcs_lane/picture.py \
	  -rd def_file=$(LANE_RESULTS)/3_3_place_gp.def -rd picture=$(LANE_WORK)/pcs_lane_placed.png
