# Cell shares and clock reports of both levels, on the database of one stage

PYTHON              ?= python3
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

# Verdicts on the checks below that may miss a target
# Each script writes its figures, and beside them a file (.misses) with the
# result and a miss.ITEM line for each missed item, and fails on a miss. scripts/own_verdict.py then judges the run against
# signoff/pending, as the signoff command judges its own rows: a check whose
# misses are all listed in the rows named by PATTERN=ROW is OPEN and passes,
# an item in no row or a row with nothing missing under it fails, and so does
# a run that stopped on any other error. The verdicts are kept in
# build/measures/verdicts for make signoff's summary. The rows describe the
# final layout, so at an earlier TOP_MEASURE_STAGE the verdict can fail on
# items that the later ECO rounds mend, or on a row whose items meet there.
OWN_VERDICTS = $(MEASURES_WORK)/verdicts
# $(call own_verdict,target,figures,log,miss error,PATTERN=ROW ...), after the check's status is in $$status
own_verdict = $(PYTHON) scripts/own_verdict.py --check $(1) --status $$status --misses $(basename $(2)).misses --log $(3) \
              --miss-error $(4) --pending signoff/pending $(foreach row,$(5),--row '$(row)') --out $(OWN_VERDICTS)/$(1).txt

# The top's share of the SerDes input path at SS (doc/lane_partition.rst)
TOP_SERDES_SHARE_PS   = 40
TOP_SERDES_SHARE_OUT  = $(MEASURES_TOP)/serdes_share_$(TOP_MEASURE_STAGE).txt
TOP_SERDES_SHARE_LOG  = $(MEASURES_TOP)/logs/asap7/pcs_rx/base/serdes_share_$(TOP_MEASURE_STAGE).log
TOP_SERDES_SHARE_ROWS = share=top_serdes_input_share
top-serdes-share:
	rm -f $(TOP_SERDES_SHARE_OUT) $(TOP_SERDES_SHARE_OUT:.txt=.misses) $(TOP_SERDES_SHARE_LOG) $(OWN_VERDICTS)/$@.txt
	status=0; \
	SHARE_ODB=$(TOP_MEASURE_ODB) SHARE_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc SHARE_SPEF=$(TOP_MEASURE_SPEF) \
	  SHARE_LIMIT_PS=$(TOP_SERDES_SHARE_PS) SHARE_OUT=$(TOP_SERDES_SHARE_OUT) \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/serdes_share.tcl \
	  RUN_LOG_NAME_STEM=serdes_share_$(TOP_MEASURE_STAGE) || status=$$?; \
	$(call own_verdict,$@,$(TOP_SERDES_SHARE_OUT),$(TOP_SERDES_SHARE_LOG),FLW-1157,$(TOP_SERDES_SHARE_ROWS))

# Insertion delay and skew at SS
# The partition's figures are met at the top through the hierarchy, so no
# row lists a miss of the partition's own report.
LANE_CLOCK_FIGURES = $(MEASURES_LANE)/clock_$(LANE_MEASURE_STAGE).txt
LANE_CLOCK_LOG     = $(MEASURES_LANE_LOGS)/clock_$(LANE_MEASURE_STAGE).log
lane-clock-report:
	rm -f $(LANE_CLOCK_FIGURES) $(LANE_CLOCK_FIGURES:.txt=.misses) $(LANE_CLOCK_LOG) $(OWN_VERDICTS)/$@.txt
	status=0; \
	CLOCK_ODB=$(LANE_MEASURE_ODB) CLOCK_SDC=$(CURDIR)/constraints/pcs_lane/func.sdc \
	  CLOCK_SPEF=$(LANE_MEASURE_SPEF) CLOCK_REPORT=$(MEASURES_LANE)/clock_$(LANE_MEASURE_STAGE).rpt \
	  CLOCK_OUT=$(LANE_CLOCK_FIGURES) \
	  $(LANE_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(LANE_MEASURE_STAGE) || status=$$?; \
	$(call own_verdict,$@,$(LANE_CLOCK_FIGURES),$(LANE_CLOCK_LOG),FLW-1141,)

# The top's report adds the partition's insertion delay from lane-clock-report
# and writes the skew schedule into doc/skew_schedule.rst, from the figures
# that the script writes before it fails on a miss. Old figures are removed
# first, so that a run that stopped early leaves none.
TOP_CLOCK_FIGURES = $(MEASURES_TOP)/clock_$(TOP_MEASURE_STAGE).txt
TOP_CLOCK_LOG     = $(MEASURES_TOP)/logs/asap7/pcs_rx/base/clock_$(TOP_MEASURE_STAGE).log
TOP_CLOCK_ROWS    = core_clk.*=top_core_clk_insertion schedule.*=top_skew_schedule_routed
top-clock-report:
	rm -f $(TOP_CLOCK_FIGURES) $(TOP_CLOCK_FIGURES:.txt=.misses) $(TOP_CLOCK_LOG) $(OWN_VERDICTS)/$@.txt
	status=0; \
	CLOCK_ODB=$(TOP_MEASURE_ODB) CLOCK_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc \
	  CLOCK_SPEF=$(TOP_MEASURE_SPEF) CLOCK_PARTITION=$(TOP_PARTITION_CLOCK) \
	  CLOCK_SCHEDULE=$(CURDIR)/flow/pcs_rx/skew_schedule.tcl \
	  CLOCK_REPORT=$(MEASURES_TOP)/clock_$(TOP_MEASURE_STAGE).rpt CLOCK_OUT=$(TOP_CLOCK_FIGURES) \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(TOP_MEASURE_STAGE) || status=$$?; \
	if [ -f $(TOP_CLOCK_FIGURES) ]; then \
	  $(PYTHON) scripts/skew_schedule.py $(TOP_CLOCK_FIGURES) doc/skew_schedule.rst \
	    --command "make top-clock-report TOP_MEASURE_STAGE=$(TOP_MEASURE_STAGE)" || exit 1; \
	fi; \
	$(call own_verdict,$@,$(TOP_CLOCK_FIGURES),$(TOP_CLOCK_LOG),FLW-1141,$(TOP_CLOCK_ROWS))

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
	grep -Eq '^miss\.lane_clk\.skew=skew [0-9.]+ ps, limit 80 ps$$' $(MEASURES_CASES)/clock_skew_bad.misses
	status=2; ! $(call own_verdict,lane-clock-report-case,$(MEASURES_CASES)/clock_skew_bad.txt,$(MEASURES_LANE_LOGS)/check_clock_skew_bad.log,FLW-1141,)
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
	grep -Eq '^miss\.lane_clk_3\.mean=mean 1[0-9]{3}\.[0-9] ps, target 350 ps \+- 5%$$' $(MEASURES_CASES)/top_clock_bad.misses
	grep -Eq '^miss\.schedule\.[0-9]+=lane 3 write at ' $(MEASURES_CASES)/top_clock_bad.misses
	status=2; ! $(call own_verdict,top-clock-report-case,$(MEASURES_CASES)/top_clock_bad.txt,$(MEASURES_TOP_LOGS)/check_clock_targets_bad.log,FLW-1141,$(TOP_CLOCK_ROWS))
	grep -q '^  lane_clk_3.mean: MISS, .*; in no row of signoff/pending' $(OWN_VERDICTS)/top-clock-report-case.txt
	! SHARE_ODB=$(MEASURES_LANE_SOURCE)/6_final.odb SHARE_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc \
	  SHARE_SPEF=$(MEASURES_LANE_SOURCE)/6_final.spef SHARE_LIMIT_PS=$(TOP_SERDES_SHARE_PS) \
	  SHARE_OUT=$(MEASURES_CASES)/serdes_share_lane.txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/serdes_share.tcl RUN_LOG_NAME_STEM=check_serdes_share_lane
	grep -q 'pcs_lane holds 0 pcs_lane partitions, not 8' $(MEASURES_TOP_LOGS)/check_serdes_share_lane.log
	! SHARE_ODB=$(TOP_MEASURE_ODB) SHARE_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc SHARE_SPEF=$(TOP_MEASURE_SPEF) \
	  SHARE_LIMIT_PS=1 SHARE_OUT=$(MEASURES_CASES)/serdes_share_tight.txt \
	  $(TOP_MEASURE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/serdes_share.tcl RUN_LOG_NAME_STEM=check_serdes_share_tight
	grep -q 'limit 1 ps: MISS' $(MEASURES_TOP_LOGS)/check_serdes_share_tight.log
	grep -Eq '^miss\.share=[0-9.]+ ps at u_lane_[0-7]/serdes_data\[[0-9]+\] from .*, limit 1 ps$$' \
	  $(MEASURES_CASES)/serdes_share_tight.misses
	@echo "cell_shares, clock_report and serdes_share rejected the damaged databases, and own_verdict their misses, as expected"

# The verdict must judge listed misses OPEN and a clean pass PASS, and fail
# an item in no row, a row with nothing missing under it, a run that stopped
# on another error or without its miss error, a missing, garbled,
# miscounted or repeating misses file or one with an unknown result, a
# misses file at odds with the exit status, and a pending row without a
# reason (tests/cases/verdict).
VERDICT_CASES = tests/cases/verdict
VERDICT_ROWS  = --row 'core_clk.*=top_core_clk_insertion' --row 'schedule.*=top_skew_schedule_routed'
verdict_case  = $(PYTHON) scripts/own_verdict.py --check case --miss-error FLW-1141 $(VERDICT_ROWS) \
                --pending $(VERDICT_CASES)/$(or $(3),pending.txt) --status $(1) --misses $(VERDICT_CASES)/$(2)
.PHONY: own-verdict-bad
VERDICT_OUT = build/verdict_cases/verdict.txt
own-verdict-bad:
	mkdir -p $(dir $(VERDICT_OUT))
	$(call verdict_case,2,listed.misses) --log $(VERDICT_CASES)/miss.log | grep -q '^case: OPEN, 4 missed items'
	$(call verdict_case,0,pass.misses,pending_garbled.txt) --log $(VERDICT_CASES)/clean.log \
	  | grep -q 'has a key and no reason'
	$(PYTHON) scripts/own_verdict.py --check case --miss-error FLW-1141 --row 'share=top_serdes_input_share' \
	  --pending $(VERDICT_CASES)/pending.txt --status 0 --misses $(VERDICT_CASES)/pass.misses \
	  --log $(VERDICT_CASES)/clean.log | grep -q '^case: PASS$$'
	! $(call verdict_case,2,unlisted.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q '^  lane_clk_3.skew: MISS, skew 90.0 ps, limit 80 ps; in no row' $(VERDICT_OUT)
	grep -q 'top_skew_schedule_routed is listed .* nothing under it misses' $(VERDICT_OUT)
	! $(call verdict_case,0,pass.misses) --log $(VERDICT_CASES)/clean.log > $(VERDICT_OUT)
	grep -q '^case: FAIL, 0 missed items in no row, 2 rows with nothing missing' $(VERDICT_OUT)
	! $(call verdict_case,2,core_only.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q 'top_skew_schedule_routed is listed .* nothing under it misses' $(VERDICT_OUT)
	$(call verdict_case,2,core_only.misses,pending_core_only.txt) --log $(VERDICT_CASES)/miss.log | grep -q '^case: OPEN'
	! $(call verdict_case,2,listed.misses) --log $(VERDICT_CASES)/crash.log > $(VERDICT_OUT)
	grep -q 'holds errors other than FLW-1141: STA-0567' $(VERDICT_OUT)
	! $(call verdict_case,2,listed.misses) --log $(VERDICT_CASES)/clean.log > $(VERDICT_OUT)
	grep -q 'holds no FLW-1141' $(VERDICT_OUT)
	! $(call verdict_case,2,listed.misses) --log $(VERDICT_CASES)/absent.log > $(VERDICT_OUT)
	grep -q 'absent.log does not exist' $(VERDICT_OUT)
	! $(call verdict_case,2,absent.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q 'wrote no misses file' $(VERDICT_OUT)
	! $(call verdict_case,2,garbled.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q 'line 3 of .* is not key=value' $(VERDICT_OUT)
	! $(call verdict_case,2,count.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q 'counts 3 misses and lists 2' $(VERDICT_OUT)
	! $(call verdict_case,2,pass.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q 'exited 2 with no miss' $(VERDICT_OUT)
	! $(call verdict_case,0,listed.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q 'exited 0 and lists 4 missed items' $(VERDICT_OUT)
	! $(call verdict_case,2,repeated.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q 'line 4 of .* repeats the key miss.core_clk.mean' $(VERDICT_OUT)
	! $(call verdict_case,0,odd_result.misses) --log $(VERDICT_CASES)/clean.log > $(VERDICT_OUT)
	grep -q 'gives the result OPEN, neither PASS nor MISS' $(VERDICT_OUT)
	! $(call verdict_case,2,odd_count.misses) --log $(VERDICT_CASES)/miss.log > $(VERDICT_OUT)
	grep -q 'gives the miss count two, not a number' $(VERDICT_OUT)
	@echo "own_verdict judged its good cases and refused the bad ones, as expected"
