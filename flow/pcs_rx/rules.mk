# pcs_rx top level: flow to GDS, its checks, congestion and pin order

TOP_WORK    = $(CURDIR)/build/pcs_rx
TOP_RESULTS = $(TOP_WORK)/results/asap7/pcs_rx/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/pcs_rx/base
TOP_LOGS    = $(TOP_WORK)/logs/asap7/pcs_rx/base
# The flow's own make runs one job at a time. Under CI's -j 4 it stopped
# with no rule for 2_1_floorplan.sdc.
# The flow's GDS merge depends on a phony check, which would write the GDS
# again at every make; -o leaves a GDS alone that is newer than its inputs.
TOP_FLOW    = $(MAKE) --no-print-directory -j 1 -o check-klayout -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/pcs_rx/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=6
TOP_ROUTE_FLOW = $(MAKE) --no-print-directory -j 1 -o check-klayout -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/pcs_rx/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=10

# Partition views
# The top's own flow takes the routed partition's views. CI synthesises the
# top alone, which needs only the pins, from the placed partition's views
# (TOP_VIEWS=placed).
TOP_VIEWS ?= routed
ifeq ($(TOP_VIEWS),placed)
export PARTITION_VIEWS = $(LANE_WORK)/placed_views
TOP_VIEWS_TARGET = lane-placed-views
else
TOP_VIEWS_TARGET = lane-views
endif

# Inputs by content, as for the partition, with the partition's LEF
TOP_MODULES = pcs_rx deskew deskew_ram deskew_read deskew_write lane_reorder lane_check deinterleave \
              block_rx block_flow block_compact block_descrambler reverse_transcoder block_collect \
              ring_input ring_node_top config_shadow clock_gate reset_sync sync_cell
TOP_RTL_FILES = $(TOP_MODULES:%=rtl/%.v)
TOP_INPUTS = $(TOP_RTL_FILES) $(FLOW_COMMON) constraints/environment.sdc $(wildcard constraints/pcs_rx/*) \
             $(addprefix flow/pcs_rx/,config.mk outline.tcl floorplan.tcl pins.tcl pdn.tcl pre_cts.tcl \
             sram_clock_gates.tcl cts.tcl partition_clocks.tcl skew_schedule.tcl global_route.tcl)
$(TOP_WORK)/inputs.sha256: content-stamps $(TOP_VIEWS_TARGET)
	mkdir -p $(@D)
	sha256sum $(TOP_INPUTS) $${PARTITION_VIEWS:-$(LANE_RESULTS)}/pcs_lane.lef > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects; fi

.PHONY: top-synth top-floorplan top-global-place top-place top-timing top-check top-check-bad top-congestion top-pin-order

top-synth: $(TOP_WORK)/inputs.sha256
	$(TOP_FLOW) synth

top-floorplan: $(TOP_WORK)/inputs.sha256
	$(TOP_FLOW) floorplan

top-global-place: $(TOP_WORK)/inputs.sha256
	$(TOP_FLOW) 3_3_place_gp

top-place: $(TOP_WORK)/inputs.sha256
	$(TOP_FLOW) place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/pcs_rx/utilization.tcl RUN_LOG_NAME_STEM=utilization

# Clock tree, repair, routing and GDS; the detailed route at
# DETAILED_ROUTE_THREADS, as for the partition
.PHONY: top-final
top-final: top-place
	$(TOP_ROUTE_FLOW) grt
	$(TOP_ROUTE_FLOW) NUM_CORES=$(DETAILED_ROUTE_THREADS) 5_2_route
	$(TOP_ROUTE_FLOW) finish

# ECO on the routed top, in rounds, each a flow variant of its own
# flow/pcs_rx/eco.tcl repairs a routed database on its extraction and routes
# again what it changed; the flow's final report and GDS steps then run on
# its result. Round one (variant eco) starts from the base flow's result,
# round two (eco2) from round one's, which mends what round one's own
# changes left on the new extraction. Round three (eco3,
# flow/pcs_rx/eco_trim.tcl) repairs only setup and hold, in passes that keep
# the setup margin in hold repair and read the slack again after
# legalization. Round four (eco4, eco_port_hold.tcl) mends the chain
# outputs, round five (eco5, eco_clock.tcl) the clocks, and round six (eco6)
# the chain outputs again, with a wider margin. TOP_FINAL holds
# the top's final database, GDS, netlist and SPEF. A round is redone when the
# content of its inputs changes. Each round runs at 10 threads; a round
# beside a sign-off run was stopped by the kernel for lack of memory (28 GB
# in its detailed route). Every round's session has the three corners that
# sign-off judges loaded, so that its repairs and its clock-pin slew step
# read the typical corner too.
TOP_FINAL = $(TOP_WORK)/results/asap7/pcs_rx/eco6
export ECO_SLEW_MARGIN  = 10
export ECO_CAP_MARGIN   = 10
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 8
# Sign-off's clock-pin slew limit and the corners at which it judges it
export ECO_CLOCK_SLEW   = 60
export ECO_CLOCK_SLEW_MARGIN  = 5
export ECO_CLOCK_SLEW_CORNERS = typical
# Buffer sizes, weakest first, for a leaf driver that mends a slow clock pin
export ECO_CLOCK_DRIVERS = BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
export ECO_CLOCK_BUFFERS_MAX = 20
export ECO_BRANCH_BUFFER = BUFx16f_ASAP7_75t_L
export ECO_SLEW_BUFFER  = BUFx12f_ASAP7_75t_R
export ECO_PORT_SKEW_SHARE  = 0.05
export ECO_PORT_SKEW_MARGIN = 5
export ECO_PORT_SKEW_PASSES = 3
export ECO_PORT_SKEW_SKIP   = scan_in* scan_en *rst_n*
export ECO_ROUTE_ATTEMPTS   = 3
export ECO_PAD_SITES        = 1
# Threads of the round's detailed route alone (see DETAILED_ROUTE_THREADS)
export ECO_ROUTE_THREADS    = $(DETAILED_ROUTE_THREADS)
TOP_ECO_SETTINGS = $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
                   $(ECO_CLOCK_SLEW) $(ECO_CLOCK_SLEW_MARGIN) $(ECO_CLOCK_SLEW_CORNERS) $(ECO_CLOCK_DRIVERS) $(ECO_CLOCK_BUFFERS_MAX) $(ECO_BRANCH_BUFFER) $(ECO_SLEW_BUFFER) \
                   $(ECO_PORT_SKEW_SHARE) $(ECO_PORT_SKEW_MARGIN) $(ECO_PORT_SKEW_PASSES) \
                   $(ECO_PORT_SKEW_SKIP) $(ECO_ROUTE_ATTEMPTS) $(ECO_PAD_SITES)
# Round three: sign-off read one setup endpoint under 10 ps at SS and 17 hold
# endpoints under 5 ps at FF on top-eco-6, so these margins keep the round
# small. The delay cells for a hold miss that repair leaves run fast to slow.
export ECO_TRIM_SETUP_MARGIN = 10
export ECO_TRIM_HOLD_MARGIN  = 5
export ECO_REPAIR_PASSES     = 3
export ECO_MEND_MAX          = 40
export ECO_MEND_CELLS        = BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
TOP_TRIM_SETTINGS = $(ECO_PAD_SITES) $(ECO_ROUTE_ATTEMPTS) $(ECO_TRIM_SETUP_MARGIN) $(ECO_TRIM_HOLD_MARGIN) \
                    $(ECO_REPAIR_PASSES) $(ECO_MEND_MAX) $(ECO_MEND_CELLS)
# Round four: sign-off read -1.1 ps of shift-mode hold at FF on scan_out[63]
# after round three, whose session had read that output above its 5 ps
# margin once legalized, so the chain outputs get a margin of their own.
export ECO_PORT_HOLD_MARGIN = 8
TOP_PORT_HOLD_SETTINGS = $(ECO_PAD_SITES) $(ECO_ROUTE_ATTEMPTS) $(ECO_TRIM_SETUP_MARGIN) $(ECO_PORT_HOLD_MARGIN) \
                         $(ECO_MEND_MAX) $(ECO_MEND_CELLS)
# Round five: sign-off's clock check read 63.5 ps of clock-pin slew at TT
# on u_check.lane_code[139] after round four, and the own clock report read
# the lane clocks' insertion 35 ps over its target and 12 of 96 scheduled
# offsets outside 15 ps. The round reads the partition's clock figures and
# round four's own clock report.
export ECO_SCHEDULE_WINDOW  = 15
export ECO_PARTITION_CLOCKS = $(CURDIR)/build/measures/pcs_lane/clock_6_final.txt
export ECO_SCHEDULE_FIGURES = $(TOP_WORK)/results/asap7/pcs_rx/eco4/clock_6_final.txt
# Round six: after round five, sign-off read +1.0 ps of shift-mode hold at
# FF on scan_out[63] (launched in u_lane_4, whose lane clock round five
# brings about 12 ps earlier at FF), where round five's session had read it
# above 8 ps, and flat timing read -6.3 ps through the partition's netlist.
# Round four's mend runs again with a margin that covers both gaps.
export ECO_LAST_PORT_HOLD_MARGIN = 20
TOP_LAST_HOLD_SETTINGS = $(ECO_PAD_SITES) $(ECO_ROUTE_ATTEMPTS) $(ECO_TRIM_SETUP_MARGIN) $(ECO_LAST_PORT_HOLD_MARGIN) \
                         $(ECO_MEND_MAX) $(ECO_MEND_CELLS)
TOP_CLOCK_SETTINGS = $(TOP_TRIM_SETTINGS) $(ECO_PORT_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) \
                     $(ECO_CLOCK_SLEW) $(ECO_CLOCK_SLEW_MARGIN) $(ECO_CLOCK_SLEW_CORNERS) $(ECO_CLOCK_DRIVERS) \
                     $(ECO_CLOCK_BUFFERS_MAX) $(ECO_SCHEDULE_WINDOW) $(LANE_CLOCK_INSERTION)

# The content that decides a round: its source's results, its script, the
# shared procedures, the constraints and its settings
# $(call eco_inputs,source results,script,settings)
eco_inputs = ( sha256sum $(1)/6_final.odb $(1)/6_final.spef $(1)/6_final.sdc flow/pcs_rx/$(2) flow/pcs_rx/eco_lib.tcl flow/pcs_rx/eco_route.tcl \
                 flow/pcs_rx/route_violations.tcl flow/pcs_rx/slew_violators.tcl constraints/pcs_rx/func.sdc constraints/environment.sdc \
                 flow/common/clock_arrival.tcl $(4); \
               echo "margins $(3)" )
# The corners that sign-off judges, with the typical libraries named in the
# config's own variables
ECO_CORNERS = CORNERS='slow fast typical' \
              'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(PARTITION_VIEWS)/pcs_lane_typical.lib $$(SRAM_LIB)'

# $(call eco_round,target,variant,source results,prerequisite,threads,script,settings,further inputs,environment)
define eco_round
.PHONY: $(1)
$(1): $(4)
	mkdir -p $(TOP_WORK)/results/asap7/pcs_rx/$(2)
	$(call eco_inputs,$(3),$(6),$(7),$(8)) > $(TOP_WORK)/results/asap7/pcs_rx/$(2)/inputs.sha256.new
	if cmp -s $(TOP_WORK)/results/asap7/pcs_rx/$(2)/inputs.sha256.new $(TOP_WORK)/results/asap7/pcs_rx/$(2)/inputs.sha256 \
	   && [ -f $(TOP_WORK)/results/asap7/pcs_rx/$(2)/6_final.gds ]; then \
	  rm $(TOP_WORK)/results/asap7/pcs_rx/$(2)/inputs.sha256.new; \
	else \
	  rm -rf $(addsuffix /asap7/pcs_rx/$(2),$(addprefix $(TOP_WORK)/,results logs reports objects)) && \
	  mkdir -p $(TOP_WORK)/results/asap7/pcs_rx/$(2) && \
	  ECO_SOURCE_DIR=$(3) ECO_LOG=$(TOP_WORK)/logs/asap7/pcs_rx/$(2)/6_0_eco.log $(9) \
	  $(TOP_ROUTE_FLOW) FLOW_VARIANT=$(2) NUM_CORES=$(5) $$(ECO_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/pcs_rx/$(6) \
	    RUN_LOG_NAME_STEM=6_0_eco; \
	  for attempt in $$$$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	    [ -f $(TOP_WORK)/results/asap7/pcs_rx/$(2)/eco_route_again ] || break; \
	    rm $(TOP_WORK)/results/asap7/pcs_rx/$(2)/eco_route_again; \
	    ECO_LOG=$(TOP_WORK)/logs/asap7/pcs_rx/$(2)/6_0_eco_route_$$$$attempt.log \
	    $(TOP_ROUTE_FLOW) FLOW_VARIANT=$(2) NUM_CORES=$(5) run RUN_SCRIPT=$(CURDIR)/flow/pcs_rx/eco_route.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_route_$$$$attempt; \
	  done; \
	  [ ! -f $(TOP_WORK)/results/asap7/pcs_rx/$(2)/eco_route_again ] && \
	  cat $(TOP_WORK)/logs/asap7/pcs_rx/$(2)/6_0_eco*.log | grep -q '^ECO done' && \
	  cp $(3)/6_final.sdc $(TOP_WORK)/results/asap7/pcs_rx/$(2)/6_1_fill.sdc && \
	  cp $(3)/6_final.sdc $(TOP_WORK)/results/asap7/pcs_rx/$(2)/6_final.sdc && \
	  $(TOP_ROUTE_FLOW) FLOW_VARIANT=$(2) NUM_CORES=$(5) do-6_report && \
	  $(TOP_ROUTE_FLOW) FLOW_VARIANT=$(2) NUM_CORES=$(5) do-gds && \
	  $(call eco_inputs,$(3),$(6),$(7),$(8)) > $(TOP_WORK)/results/asap7/pcs_rx/$(2)/inputs.sha256; \
	fi
endef
$(eval $(call eco_round,top-eco1,eco,$(TOP_RESULTS),top-final,10,eco.tcl,$(TOP_ECO_SETTINGS)))
$(eval $(call eco_round,top-eco2,eco2,$(TOP_WORK)/results/asap7/pcs_rx/eco,top-eco1,10,eco.tcl,$(TOP_ECO_SETTINGS)))
$(eval $(call eco_round,top-eco3,eco3,$(TOP_WORK)/results/asap7/pcs_rx/eco2,top-eco2,10,eco_trim.tcl,$(TOP_TRIM_SETTINGS)))
$(eval $(call eco_round,top-eco4,eco4,$(TOP_WORK)/results/asap7/pcs_rx/eco3,top-eco3,10,eco_port_hold.tcl,$(TOP_PORT_HOLD_SETTINGS)))
$(eval $(call eco_round,top-eco5,eco5,$(TOP_WORK)/results/asap7/pcs_rx/eco4,top-eco4-clocks,10,eco_clock.tcl,$(TOP_CLOCK_SETTINGS),$(ECO_PARTITION_CLOCKS) $(ECO_SCHEDULE_FIGURES)))
$(eval $(call eco_round,top-eco,eco6,$(TOP_WORK)/results/asap7/pcs_rx/eco5,top-eco5,10,eco_port_hold.tcl,$(TOP_LAST_HOLD_SETTINGS),,ECO_PORT_HOLD_MARGIN=$(ECO_LAST_PORT_HOLD_MARGIN)))

# Round four's own clock report, for round five's schedule step. The report
# fails on the misses that round five mends, after writing its figures.
.PHONY: top-eco4-clocks
top-eco4-clocks: top-eco4 lane-clock-report
	rm -f $(ECO_SCHEDULE_FIGURES)
	-CLOCK_ODB=$(TOP_WORK)/results/asap7/pcs_rx/eco4/6_final.odb CLOCK_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc \
	  CLOCK_SPEF=$(TOP_WORK)/results/asap7/pcs_rx/eco4/6_final.spef CLOCK_PARTITION=$(ECO_PARTITION_CLOCKS) \
	  CLOCK_SCHEDULE=$(CURDIR)/flow/pcs_rx/skew_schedule.tcl \
	  CLOCK_REPORT=$(TOP_WORK)/results/asap7/pcs_rx/eco4/clock_6_final.rpt CLOCK_OUT=$(ECO_SCHEDULE_FIGURES) \
	  $(TOP_MEASURE_FLOW) FLOW_VARIANT=eco4_clocks run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_eco4
	test -s $(ECO_SCHEDULE_FIGURES)

# The ECO's route check must count the violations of a report that has two,
# and refuse a missing report and one with a line it does not understand;
# its slew report reader likewise lists two pins and refuses a garbled row
# and an empty report beside a count of violations, its clock-pin slew
# reader refuses a garbled line and an empty report, and its clock-pin mend
# refuses a change that leaves a pin slow, later than its branch's latest pin
# or earlier than the clock's earliest.
.PHONY: top-eco-bad
top-eco-bad:
	tclsh tests/cases/route_violations_bad.tcl
	tclsh tests/cases/slew_report_bad.tcl
	tclsh tests/cases/clock_slew_bad.tcl
	tclsh tests/cases/clock_mend_bad.tcl

# Worst slack of each clock on the placed top, from the partitions' views
top-timing: top-place
	TIMING_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc $(TOP_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/pcs_rx/timing.tcl RUN_LOG_NAME_STEM=timing

# Floorplan and scan targets
top-check: top-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(TOP_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The checker must reject a top whose partition row, SRAMs and keep-out were
# damaged, and for the damage done.
top-check-bad: top-place
	CASE_ODB=$(TOP_WORK)/bad_floorplan.odb $(TOP_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/tests/cases/top_floorplan_bad.tcl RUN_LOG_NAME_STEM=bad_floorplan
	! CHECK_ODB=$(TOP_WORK)/bad_floorplan.odb $(TOP_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_floorplan
	grep -q 'the channel west of u_lane_7 is 12.89' $(TOP_LOGS)/check_bad_floorplan.log
	grep -q 'is turned MX' $(TOP_LOGS)/check_bad_floorplan.log
	grep -q 'lies in the keep-out' $(TOP_LOGS)/check_bad_floorplan.log
	@echo "check_top_floorplan rejected the damaged top, as expected"

# The skew schedule must refuse an SRAM whose write clock has no gate.
.PHONY: top-skew-bad
top-skew-bad: top-place
	! $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/skew_schedule_bad.tcl RUN_LOG_NAME_STEM=skew_bad
	grep -q 'no clock gate drives u_deskew.lane.*5.*u_ram/wclk' $(TOP_LOGS)/skew_bad.log
	@echo "skew_schedule refused the SRAM without its write gate, as expected"

# Global route on the placed top, the demand across the keep-out column,
# and pictures of the layout and of the congestion
# OpenROAD fills its heat maps only with the GUI up, so the script runs
# under -gui on an offscreen display.
top-congestion: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(CURDIR)/flow/pcs_rx/congestion.tcl RUN_LOG_NAME_STEM=congestion
	python3 flow/pcs_rx/pictures.py $(TOP_REPORTS)/layout.csv $(TOP_REPORTS)/congestion.csv \
	  $(TOP_REPORTS)/congestion_horizontal.csv $(TOP_WORK)/layout.png $(TOP_WORK)/congestion.png \
	  $(TOP_WORK)/congestion_horizontal.png

# Pin order for the decoder and the MAC, from the placed pins
# make handoff writes it again from the final database (PIN_ORDER_ODB).
PIN_ORDER_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
top-pin-order: top-floorplan
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/pcs_rx/pin_order.tcl RUN_LOG_NAME_STEM=pin_order \
	  PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_FILE=$(CURDIR)/doc/pin_order.rst

# Picture of the routed top from its GDS, for runs/
.PHONY: top-picture
top-picture: top-eco
	QT_QPA_PLATFORM=offscreen klayout -b -r flow/pcs_rx/routed_picture.py \
	  -rd gds=$(TOP_FINAL)/6_final.gds -rd picture=$(TOP_WORK)/pcs_rx_routed.png

# Wire plan: east-west demand across cuts against the tracks left there
# Any placed or routed stage can be named, e.g. WIRE_PLAN_STAGE=5_1_grt.
WIRE_PLAN_STAGE ?= 3_place
WIRE_PLAN_DIR    = $(CURDIR)/build/wire_plan
.PHONY: top-wire-plan top-wire-plan-bad
top-wire-plan: top-place
	mkdir -p $(WIRE_PLAN_DIR)
	WIRE_PLAN_ODB=$(TOP_RESULTS)/$(WIRE_PLAN_STAGE).odb WIRE_PLAN_REPORT=$(WIRE_PLAN_DIR)/wire_plan_$(WIRE_PLAN_STAGE).rpt \
	  openroad -exit -no_init -no_splash flow/pcs_rx/wire_plan.tcl > $(WIRE_PLAN_DIR)/wire_plan_$(WIRE_PLAN_STAGE).log 2>&1
	tail -n 20 $(WIRE_PLAN_DIR)/wire_plan_$(WIRE_PLAN_STAGE).rpt

# The plan must refuse a top with an unplaced partition and an SRAM missing.
top-wire-plan-bad: top-place
	mkdir -p $(WIRE_PLAN_DIR)
	WIRE_PLAN_ODB=$(TOP_RESULTS)/3_place.odb CASE_ODB=$(WIRE_PLAN_DIR)/wire_plan_bad.odb \
	  openroad -exit -no_init -no_splash tests/cases/wire_plan_bad.tcl > $(WIRE_PLAN_DIR)/wire_plan_case.log 2>&1
	! WIRE_PLAN_ODB=$(WIRE_PLAN_DIR)/wire_plan_bad.odb WIRE_PLAN_REPORT=$(WIRE_PLAN_DIR)/wire_plan_bad.rpt \
	  openroad -exit -no_init -no_splash flow/pcs_rx/wire_plan.tcl > $(WIRE_PLAN_DIR)/wire_plan_bad.log 2>&1
	grep -q 'lacks a place for u_lane_3, 32 placed SRAMs (found 31)' $(WIRE_PLAN_DIR)/wire_plan_bad.log
	@echo "wire_plan refused the damaged top, as expected"

# The same plan predicted on a floorplan, with the cells at estimated places.
# The database is only read, so no stage of the flow is run for it.
WIRE_PREDICT_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
WIRE_PREDICT_DIR  = $(CURDIR)/build/wire_predict
WIRE_PREDICT_NAME = wire_predict_$(basename $(notdir $(WIRE_PREDICT_ODB)))
.PHONY: top-wire-predict top-wire-predict-bad
top-wire-predict:
	mkdir -p $(WIRE_PREDICT_DIR)
	WIRE_PLAN_PREDICT=1 WIRE_PLAN_ODB=$(WIRE_PREDICT_ODB) WIRE_PLAN_REPORT=$(WIRE_PREDICT_DIR)/$(WIRE_PREDICT_NAME).rpt \
	  openroad -exit -no_init -no_splash -threads 1 flow/pcs_rx/wire_plan.tcl > $(WIRE_PREDICT_DIR)/$(WIRE_PREDICT_NAME).log 2>&1 \
	  || { tail -n 5 $(WIRE_PREDICT_DIR)/$(WIRE_PREDICT_NAME).log; false; }
	tail -n 20 $(WIRE_PREDICT_DIR)/$(WIRE_PREDICT_NAME).rpt

# The prediction must refuse a floorplan without rows.
top-wire-predict-bad:
	mkdir -p $(WIRE_PREDICT_DIR)
	WIRE_PLAN_ODB=$(WIRE_PREDICT_ODB) CASE_ODB=$(WIRE_PREDICT_DIR)/wire_predict_bad.odb \
	  openroad -exit -no_init -no_splash tests/cases/wire_predict_bad.tcl > $(WIRE_PREDICT_DIR)/wire_predict_case.log 2>&1
	! WIRE_PLAN_PREDICT=1 WIRE_PLAN_ODB=$(WIRE_PREDICT_DIR)/wire_predict_bad.odb \
	  WIRE_PLAN_REPORT=$(WIRE_PREDICT_DIR)/wire_predict_bad.rpt \
	  openroad -exit -no_init -no_splash -threads 1 flow/pcs_rx/wire_plan.tcl > $(WIRE_PREDICT_DIR)/wire_predict_bad.log 2>&1
	grep -q 'wire_predict_bad.odb has no rows' $(WIRE_PREDICT_DIR)/wire_predict_bad.log
	grep -q 'FLW-1210' $(WIRE_PREDICT_DIR)/wire_predict_bad.log
	@echo "the prediction refused the floorplan without rows, as expected"
