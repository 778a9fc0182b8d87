# Cell shares and clock reports of both levels, on the database of one stage

MEASURES_WORK        = $(CURDIR)/build/measures
MEASURES_LANE        = $(MEASURES_WORK)/pcs_lane
MEASURES_TOP         = $(MEASURES_WORK)/pcs_rx
MEASURES_LANE_LOGS   = $(MEASURES_LANE)/logs/asap7/pcs_lane/base
MEASURES_LANE_SOURCE = $(CURDIR)/build/pcs_lane/results/asap7/pcs_lane/base
# The top's final database is the last ECO round's; earlier stages are the base flow's.
MEASURES_TOP_SOURCE  = $(CURDIR)/build/pcs_rx/results/asap7/pcs_rx/$(if $(filter 6_final,$(TOP_MEASURE_STAGE)),eco6,base)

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

.PHONY: lane-shares top-shares lane-clock-report top-clock-report top-serdes-share measures-bad

# Hold-buffer share, SLVT share and utilization
lane-shares:
	SHARES_ODB=$(LANE_MEASURE_ODB) SHARES_OUT=$(MEASURES_LANE)/shares_$(LANE_MEASURE_STAGE).txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl \
	  RUN_LOG_NAME_STEM=shares_$(LANE_MEASURE_STAGE)

top-shares:
	SHARES_ODB=$(TOP_MEASURE_ODB) SHARES_OUT=$(MEASURES_TOP)/shares_$(TOP_MEASURE_STAGE).txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl \
	  RUN_LOG_NAME_STEM=shares_$(TOP_MEASURE_STAGE)

# The top's share of the SerDes input path at SS (doc/lane_partition.rst)
TOP_SERDES_SHARE_PS = 40
top-serdes-share:
	SHARE_ODB=$(TOP_MEASURE_ODB) SHARE_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc SHARE_SPEF=$(TOP_MEASURE_SPEF) \
	  SHARE_LIMIT_PS=$(TOP_SERDES_SHARE_PS) SHARE_OUT=$(MEASURES_TOP)/serdes_share_$(TOP_MEASURE_STAGE).txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/serdes_share.tcl \
	  RUN_LOG_NAME_STEM=serdes_share_$(TOP_MEASURE_STAGE)

# Insertion delay and skew at SS
lane-clock-report:
	CLOCK_ODB=$(LANE_MEASURE_ODB) CLOCK_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc \
	  CLOCK_SPEF=$(LANE_MEASURE_SPEF) CLOCK_REPORT=$(MEASURES_LANE)/clock_$(LANE_MEASURE_STAGE).rpt \
	  CLOCK_OUT=$(MEASURES_LANE)/clock_$(LANE_MEASURE_STAGE).txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(LANE_MEASURE_STAGE)

# The top's report adds the partition's insertion delay from lane-clock-report
# and writes the skew schedule into doc/skew_schedule.rst.
# The script writes its figures before it fails on a miss, so the failure is
# held in a mark until the schedule document has been written from them. Old
# figures are removed first, so that a run that stopped early leaves none.
TOP_CLOCK_FIGURES = $(MEASURES_TOP)/clock_$(TOP_MEASURE_STAGE).txt
TOP_CLOCK_FAILED  = $(MEASURES_TOP)/clock_$(TOP_MEASURE_STAGE).failed
top-clock-report:
	rm -f $(TOP_CLOCK_FIGURES) $(TOP_CLOCK_FAILED)
	CLOCK_ODB=$(TOP_MEASURE_ODB) CLOCK_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc \
	  CLOCK_SPEF=$(TOP_MEASURE_SPEF) CLOCK_PARTITION=$(TOP_PARTITION_CLOCK) \
	  CLOCK_SCHEDULE=$(CURDIR)/flow/pcs_rx/skew_schedule.tcl \
	  CLOCK_REPORT=$(MEASURES_TOP)/clock_$(TOP_MEASURE_STAGE).rpt CLOCK_OUT=$(TOP_CLOCK_FIGURES) \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(TOP_MEASURE_STAGE) || touch $(TOP_CLOCK_FAILED)
	if [ -f $(TOP_CLOCK_FIGURES) ]; then \
	  python3 scripts/skew_schedule.py $(TOP_CLOCK_FIGURES) doc/skew_schedule.rst \
	    --command "make top-clock-report TOP_MEASURE_STAGE=$(TOP_MEASURE_STAGE)"; \
	fi
	test ! -e $(TOP_CLOCK_FAILED)

# Both scripts must reject damaged databases, and for the damage done. The
# cases need the placed and CTS databases of the partition and of the top's
# base flow.
MEASURES_CASES    = $(MEASURES_WORK)/cases
MEASURES_TOP_LOGS = $(MEASURES_TOP)/logs/asap7/pcs_rx/base
measures-bad:
	mkdir -p $(MEASURES_CASES)
	CASE_SOURCE=$(MEASURES_LANE_SOURCE)/3_3_place_gp.odb CASE_ODB=$(MEASURES_CASES)/shares_bad.odb \
	  CASE_EMPTY_ODB=$(MEASURES_CASES)/shares_empty.odb \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/shares_bad.tcl RUN_LOG_NAME_STEM=case_shares
	! SHARES_ODB=$(MEASURES_CASES)/shares_bad.odb SHARES_OUT=$(MEASURES_CASES)/shares_bad.txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl RUN_LOG_NAME_STEM=check_shares_bad
	grep -q 'hold buffers .* limit < 8 % *MISS' $(MEASURES_LANE_LOGS)/check_shares_bad.log
	grep -q 'SLVT cells .* limit <= 32 % *MISS' $(MEASURES_LANE_LOGS)/check_shares_bad.log
	grep -q '2 cell share limits missed in pcs_lane' $(MEASURES_LANE_LOGS)/check_shares_bad.log
	CASE_SOURCE=$(TOP_RESULTS)/3_place.odb CASE_ODB=$(MEASURES_CASES)/top_shares_bad.odb \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/shares_bad.tcl RUN_LOG_NAME_STEM=case_shares
	! SHARES_ODB=$(MEASURES_CASES)/top_shares_bad.odb SHARES_OUT=$(MEASURES_CASES)/top_shares_bad.txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl RUN_LOG_NAME_STEM=check_shares_bad
	grep -q 'hold buffers .* limit < 10 % *MISS' $(MEASURES_TOP_LOGS)/check_shares_bad.log
	grep -q 'SLVT cells .* limit <= 32 % *MISS' $(MEASURES_TOP_LOGS)/check_shares_bad.log
	grep -q '2 cell share limits missed in pcs_rx' $(MEASURES_TOP_LOGS)/check_shares_bad.log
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
	CASE_SOURCE=$(MEASURES_LANE_SOURCE)/4_1_cts.odb CASE_ODB=$(MEASURES_CASES)/clock_skew_bad.odb \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_skew_bad.tcl RUN_LOG_NAME_STEM=case_clock_skew
	! CLOCK_ODB=$(MEASURES_CASES)/clock_skew_bad.odb CLOCK_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc \
	  CLOCK_REPORT=$(MEASURES_CASES)/clock_skew_bad.rpt CLOCK_OUT=$(MEASURES_CASES)/clock_skew_bad.txt \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=check_clock_skew_bad
	grep -Eq 'lane_clk +mean .* skew +[0-9.]+ ps, limit 80  MISS' $(MEASURES_LANE_LOGS)/check_clock_skew_bad.log
	grep -q '1 clock targets missed in pcs_lane' $(MEASURES_LANE_LOGS)/check_clock_skew_bad.log
	! CLOCK_ODB=$(TOP_RESULTS)/4_1_cts.odb CLOCK_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc \
	  CLOCK_PARTITION=$(CURDIR)/tests/cases/clock_partition_bad.txt \
	  CLOCK_SCHEDULE=$(CURDIR)/tests/cases/skew_schedule_offsets_bad.tcl \
	  CLOCK_REPORT=$(MEASURES_CASES)/top_clock_bad.rpt CLOCK_OUT=$(MEASURES_CASES)/top_clock_bad.txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=check_clock_targets_bad
	grep -Eq 'core_clk +mean 1[0-9]{3}\.[0-9] ps, target 600 \+- 5%  MISS +skew 1[0-9]{3}\.[0-9] ps, limit 100  MISS' \
	  $(MEASURES_TOP_LOGS)/check_clock_targets_bad.log
	grep -Eq 'lane_clk_3 +mean 1[0-9]{3}\.[0-9] ps, target 350 \+- 5%  MISS +skew 1[0-9]{3}\.[0-9] ps, limit 80  MISS' \
	  $(MEASURES_TOP_LOGS)/check_clock_targets_bad.log
	grep -Eq 'lane 3 write +[0-9]+ +100\.0 .* MISS ' $(MEASURES_TOP_LOGS)/check_clock_targets_bad.log
	grep -q '[0-9] clock targets and [1-9][0-9]* of 96 scheduled offsets missed in pcs_rx' $(MEASURES_TOP_LOGS)/check_clock_targets_bad.log
	! SHARE_ODB=$(MEASURES_LANE_SOURCE)/6_final.odb SHARE_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc \
	  SHARE_SPEF=$(MEASURES_LANE_SOURCE)/6_final.spef SHARE_LIMIT_PS=$(TOP_SERDES_SHARE_PS) \
	  SHARE_OUT=$(MEASURES_CASES)/serdes_share_lane.txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/serdes_share.tcl RUN_LOG_NAME_STEM=check_serdes_share_lane
	grep -q 'pcs_lane holds 0 pcs_lane partitions, not 8' $(MEASURES_TOP_LOGS)/check_serdes_share_lane.log
	! SHARE_ODB=$(TOP_MEASURE_ODB) SHARE_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc SHARE_SPEF=$(TOP_MEASURE_SPEF) \
	  SHARE_LIMIT_PS=1 SHARE_OUT=$(MEASURES_CASES)/serdes_share_tight.txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/serdes_share.tcl RUN_LOG_NAME_STEM=check_serdes_share_tight
	grep -q 'limit 1 ps: MISS' $(MEASURES_TOP_LOGS)/check_serdes_share_tight.log
	@echo "cell_shares, clock_report and serdes_share rejected the damaged databases, as expected"
