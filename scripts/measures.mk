# Cell shares and clock reports of both levels, on the database of one stage

MEASURES_WORK        = $(CURDIR)/build/measures
MEASURES_LANE        = $(MEASURES_WORK)/pcs_lane
MEASURES_TOP         = $(MEASURES_WORK)/pcs_rx
MEASURES_LANE_LOGS   = $(MEASURES_LANE)/logs/asap7/pcs_lane/base
MEASURES_LANE_SOURCE = $(CURDIR)/build/pcs_lane/results/asap7/pcs_lane/base
# The top's final database is the second ECO round's; earlier stages are the base flow's.
MEASURES_TOP_SOURCE  = $(CURDIR)/build/pcs_rx/results/asap7/pcs_rx/$(if $(filter 6_final,$(TOP_MEASURE_STAGE)),eco3,base)

# Stage and parasitics
# Any stage from 4_1_cts on can be named, e.g. make lane-shares LANE_MEASURE_STAGE=4_1_cts.
# The routed stage is timed on its extracted SPEF, and earlier ones on the
# placement estimate.
LANE_MEASURE_STAGE ?= 6_final
TOP_MEASURE_STAGE  ?= 6_final
LANE_MEASURE_ODB   ?= $(MEASURES_LANE_SOURCE)/$(LANE_MEASURE_STAGE).odb
TOP_MEASURE_ODB    ?= $(MEASURES_TOP_SOURCE)/$(TOP_MEASURE_STAGE).odb
LANE_MEASURE_SPEF  ?= $(if $(filter 6_final,$(LANE_MEASURE_STAGE)),$(MEASURES_LANE_SOURCE)/6_final.spef)
TOP_MEASURE_SPEF   ?= $(if $(filter 6_final,$(TOP_MEASURE_STAGE)),$(MEASURES_TOP_SOURCE)/6_final.spef)

# The top reads the partition's clock figures of this stage.
TOP_PARTITION_CLOCK ?= $(MEASURES_LANE)/clock_$(LANE_MEASURE_STAGE).txt

LANE_MEASURE_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/config.mk WORK_HOME=$(MEASURES_LANE) NUM_CORES=2
TOP_MEASURE_FLOW  = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CURDIR)/flow/pcs_rx/config.mk WORK_HOME=$(MEASURES_TOP) NUM_CORES=2

.PHONY: lane-shares top-shares lane-clock-report top-clock-report measures-bad

# Hold-buffer share, SLVT share and utilization
lane-shares:
	SHARES_ODB=$(LANE_MEASURE_ODB) SHARES_OUT=$(MEASURES_LANE)/shares_$(LANE_MEASURE_STAGE).txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl \
	  RUN_LOG_NAME_STEM=shares_$(LANE_MEASURE_STAGE)

top-shares:
	SHARES_ODB=$(TOP_MEASURE_ODB) SHARES_OUT=$(MEASURES_TOP)/shares_$(TOP_MEASURE_STAGE).txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl \
	  RUN_LOG_NAME_STEM=shares_$(TOP_MEASURE_STAGE)

# Insertion delay and skew at SS
lane-clock-report:
	CLOCK_ODB=$(LANE_MEASURE_ODB) CLOCK_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc \
	  CLOCK_SPEF=$(LANE_MEASURE_SPEF) CLOCK_REPORT=$(MEASURES_LANE)/clock_$(LANE_MEASURE_STAGE).rpt \
	  CLOCK_OUT=$(MEASURES_LANE)/clock_$(LANE_MEASURE_STAGE).txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(LANE_MEASURE_STAGE)

# The top's report adds the partition's insertion delay from lane-clock-report
# and writes the skew schedule into doc/skew_schedule.rst.
top-clock-report:
	CLOCK_ODB=$(TOP_MEASURE_ODB) CLOCK_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc \
	  CLOCK_SPEF=$(TOP_MEASURE_SPEF) CLOCK_PARTITION=$(TOP_PARTITION_CLOCK) \
	  CLOCK_SCHEDULE=$(CURDIR)/flow/pcs_rx/skew_schedule.tcl \
	  CLOCK_REPORT=$(MEASURES_TOP)/clock_$(TOP_MEASURE_STAGE).rpt \
	  CLOCK_OUT=$(MEASURES_TOP)/clock_$(TOP_MEASURE_STAGE).txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(TOP_MEASURE_STAGE)
	python3 scripts/skew_schedule.py $(MEASURES_TOP)/clock_$(TOP_MEASURE_STAGE).txt doc/skew_schedule.rst \
	  --command "make top-clock-report TOP_MEASURE_STAGE=$(TOP_MEASURE_STAGE)"

# Both scripts must reject damaged partitions, and for the damage done.
# The clock cases need the partition's placed and CTS databases.
MEASURES_CASES = $(MEASURES_WORK)/cases
measures-bad:
	mkdir -p $(MEASURES_CASES)
	CASE_SOURCE=$(MEASURES_LANE_SOURCE)/3_3_place_gp.odb CASE_ODB=$(MEASURES_CASES)/shares_bad.odb \
	  CASE_EMPTY_ODB=$(MEASURES_CASES)/shares_empty.odb \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/shares_bad.tcl RUN_LOG_NAME_STEM=case_shares
	! SHARES_STRICT=1 SHARES_ODB=$(MEASURES_CASES)/shares_bad.odb SHARES_OUT=$(MEASURES_CASES)/shares_bad.txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl RUN_LOG_NAME_STEM=check_shares_bad
	grep -q 'hold buffers .* MISS' $(MEASURES_LANE_LOGS)/check_shares_bad.log
	grep -q 'SLVT cells .* MISS' $(MEASURES_LANE_LOGS)/check_shares_bad.log
	grep -q '2 cell share limits missed in pcs_lane' $(MEASURES_LANE_LOGS)/check_shares_bad.log
	! SHARES_ODB=$(MEASURES_CASES)/shares_empty.odb SHARES_OUT=$(MEASURES_CASES)/shares_empty.txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl RUN_LOG_NAME_STEM=check_shares_empty
	grep -q 'holds no standard cells' $(MEASURES_LANE_LOGS)/check_shares_empty.log
	! CLOCK_ODB=$(MEASURES_LANE_SOURCE)/3_3_place_gp.odb CLOCK_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc \
	  CLOCK_REPORT=$(MEASURES_CASES)/clock_placed.rpt CLOCK_OUT=$(MEASURES_CASES)/clock_placed.txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=check_clock_placed
	grep -q 'the clock tree of [a-z_]* is missing' $(MEASURES_LANE_LOGS)/check_clock_placed.log
	CASE_SOURCE=$(MEASURES_LANE_SOURCE)/4_1_cts.odb CASE_ODB=$(MEASURES_CASES)/clock_bad.odb \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_report_bad.tcl RUN_LOG_NAME_STEM=case_clock
	! CLOCK_ODB=$(MEASURES_CASES)/clock_bad.odb CLOCK_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc \
	  CLOCK_REPORT=$(MEASURES_CASES)/clock_bad.rpt CLOCK_OUT=$(MEASURES_CASES)/clock_bad.txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=check_clock_bad
	grep -q 'the clock tree of [a-z_]* is missing' $(MEASURES_LANE_LOGS)/check_clock_bad.log
	@echo "cell_shares and clock_report rejected the damaged partitions, as expected"
