# Hand-off views of both levels, from their final databases, in build/handoff

HANDOFF_DIR  ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work
HANDOFF_LANE  = $(HANDOFF_DIR)/pcs_lane
HANDOFF_TOP   = $(HANDOFF_DIR)/pcs_rx

# Databases
# Any stage can be named, e.g. HANDOFF_TOP_ODB=build/pcs_rx/results/asap7/pcs_rx/base/3_place.odb.
# The top's final database is its last ECO round's (TOP_FINAL).
# The flow writes its SPEF and GDS only at 6_final. On an earlier stage the
# top's models use placement parasitics, and its GDS and SPEF are missing.
HANDOFF_LANE_ODB   ?= $(LANE_RESULTS)/6_final.odb
HANDOFF_TOP_ODB    ?= $(TOP_FINAL)/6_final.odb
HANDOFF_LANE_VIEWS ?= $(LANE_RESULTS)
HANDOFF_LANE_DB     = $(abspath $(HANDOFF_LANE_ODB))
HANDOFF_TOP_DB      = $(abspath $(HANDOFF_TOP_ODB))
HANDOFF_LANE_GDS   ?= $(HANDOFF_LANE_DB:.odb=.gds)
HANDOFF_TOP_GDS    ?= $(HANDOFF_TOP_DB:.odb=.gds)
HANDOFF_LANE_STAGE  = $(basename $(notdir $(HANDOFF_LANE_ODB)))
HANDOFF_TOP_STAGE   = $(basename $(notdir $(HANDOFF_TOP_ODB)))
HANDOFF_TOP_SPEF   ?= $(if $(filter 6_final,$(HANDOFF_TOP_STAGE)),$(HANDOFF_TOP_DB:.odb=.spef))
HANDOFF_CLOCK_REPORT ?= $(MEASURES_TOP)/clock_$(HANDOFF_TOP_STAGE).txt

# Stages before the clock tree are timed with ideal clocks.
handoff_tree = $(if $(filter 1_% 2_% 3_%,$(1)),0,1)

HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES   = func shift

# Sessions in work areas of their own, two threads each
# The top's config lists no typical corner, so its cell, partition and SRAM
# libraries are named here in the config's own variables.
HANDOFF_LANE_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/config.mk WORK_HOME=$(HANDOFF_WORK)/pcs_lane NUM_CORES=2
HANDOFF_TOP_FLOW  = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CURDIR)/flow/pcs_rx/config.mk WORK_HOME=$(HANDOFF_WORK)/pcs_rx NUM_CORES=2 \
                    PARTITION_VIEWS=$(HANDOFF_LANE_VIEWS) \
                    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(PARTITION_VIEWS)/pcs_lane_typical.lib $$(SRAM_LIB)'

# SDC checks in OpenSTA, on the slow cell libraries of both levels as flat
# timing reads them
HANDOFF_LANE_STA_LIBS = $(FLAT_LIBS_slow)
HANDOFF_TOP_STA_LIBS  = $(FLAT_LIBS_slow) $(HANDOFF_LANE_VIEWS)/pcs_lane_slow.lib $(FLAT_SRAM_LIB)
HANDOFF_LANE_TREE     = $(call handoff_tree,$(HANDOFF_LANE_STAGE))
HANDOFF_TOP_TREE      = $(call handoff_tree,$(HANDOFF_TOP_STAGE))

# SDC copy
# The environment is inlined, so that the copy reads from any directory.
# $(1) level, $(2) mode
define handoff_sdc_copy
mkdir -p $(HANDOFF_DIR)/$(1)
awk -v environment=constraints/environment.sdc '$$0 == "source " environment { print "# " environment ", inlined"; while ((getline line < environment) > 0) print line; next } { print }' \
  constraints/$(1)/$(2).sdc > $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc
endef

# SDC read against a netlist
# $(1) level, $(2) SDC, $(3) netlist, $(4) libraries, $(5) clock tree built, $(6) log
define handoff_check_sdc
mkdir -p $(dir $(6)); \
env HANDOFF_LIBS="$(strip $(4))" HANDOFF_NETLIST=$(3) HANDOFF_DESIGN=$(1) HANDOFF_SDC=$(2) HANDOFF_TREE=$(5) \
  sta -no_splash -exit -threads 2 $(CURDIR)/scripts/handoff/check_sdc.tcl > $(6) 2>&1; \
status=$$?; grep '^handoff' $(6); \
if [ $$status -ne 0 ]; then echo "handoff: $(notdir $(2)) failed with $$status, see $(6)"; fi; \
exit $$status
endef

# Port slack of the top in one mode and corner
# $(1) mode, $(2) corner, $(3) netlist, $(4) SPEF, $(5) SDC, $(6) partition model, $(7) key file, $(8) log
define handoff_port_slack
mkdir -p $(dir $(strip $(7) $(8))); rm -f $(strip $(7)); \
env HANDOFF_LIBS="$(strip $(FLAT_LIBS_$(2)))" HANDOFF_BLOCK_LIBS="$(strip $(6)) $(FLAT_SRAM_LIB)" \
  HANDOFF_NETLIST=$(strip $(3)) HANDOFF_SPEF=$(strip $(4)) HANDOFF_SDC=$(strip $(5)) HANDOFF_TREE=$(HANDOFF_TOP_TREE) \
  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SLACK=$(strip $(7)) \
  sta -no_splash -exit -threads 2 $(CURDIR)/scripts/handoff/port_slack.tcl > $(strip $(8)) 2>&1; \
status=$$?; grep '^handoff' $(strip $(8)); \
if [ $$status -ne 0 ]; then echo "handoff: port slack of $(1) at $(2) failed with $$status, see $(strip $(8))"; fi; \
exit $$status
endef

HANDOFF_LANE_SPEFS  = $(HANDOFF_CORNERS:%=handoff-lane-spef-%)
HANDOFF_LANE_SDCS   = $(HANDOFF_MODES:%=handoff-lane-sdc-%)
HANDOFF_TOP_MODELS  = $(HANDOFF_CORNERS:%=handoff-top-model-%)
HANDOFF_TOP_SPEFS   = $(HANDOFF_CORNERS:%=handoff-top-spef-%)
HANDOFF_TOP_SDCS    = $(HANDOFF_MODES:%=handoff-top-sdc-%)
HANDOFF_TOP_SLACKS  = $(foreach mode,$(HANDOFF_MODES),handoff-top-slack-$(mode)-slow handoff-top-slack-$(mode)-fast)

.PHONY: handoff handoff-bad handoff-lane-database handoff-lane-models handoff-lane-gds \
        handoff-top-database handoff-top-pin-order handoff-top-gds handoff-top-skew handoff-top-port-slack \
        $(HANDOFF_LANE_SPEFS) $(HANDOFF_LANE_SDCS) $(HANDOFF_TOP_MODELS) $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP_SDCS) \
        $(HANDOFF_TOP_SLACKS)

# pcs_lane: netlists and abstract
handoff-lane-database:
	HANDOFF_ODB=$(HANDOFF_LANE_DB) HANDOFF_DESIGN=pcs_lane HANDOFF_OUT=$(HANDOFF_LANE) \
	  HANDOFF_TOP_LAYER=M5 HANDOFF_SUPPLY_LAYER=M5 \
	  $(HANDOFF_LANE_FLOW) run CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/scripts/handoff/database.tcl RUN_LOG_NAME_STEM=handoff_database
	python3 scripts/handoff/check_ports.py doc/interface.rst pcs_lane $(HANDOFF_LANE)/pcs_lane.lef \
	  || { rm -f $(HANDOFF_LANE)/pcs_lane.lef; exit 1; }

# pcs_lane: timing models
# The partition's flow writes them from its routed database and SPEF, one
# corner a session (make lane-views). A model older than the database was
# written from an earlier route.
handoff-lane-models:
	mkdir -p $(HANDOFF_LANE)
	for corner in $(HANDOFF_CORNERS); do \
	  model=$(HANDOFF_LANE_VIEWS)/pcs_lane_$$corner.lib; \
	  if [ ! -s $$model ]; then echo "handoff: ERROR: partition model $$model is missing or empty"; exit 1; fi; \
	  if [ $(HANDOFF_LANE_DB) -nt $$model ]; then echo "handoff: ERROR: $$model is older than $(HANDOFF_LANE_DB)"; exit 1; fi; \
	  python3 scripts/handoff/check_ports.py doc/interface.rst pcs_lane $$model || exit 1; \
	  cp $$model $(HANDOFF_LANE)/; \
	done

# pcs_lane: parasitics, one corner a session
$(HANDOFF_LANE_SPEFS): handoff-lane-spef-%:
	HANDOFF_ODB=$(HANDOFF_LANE_DB) HANDOFF_DESIGN=pcs_lane HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF_LANE) \
	  $(HANDOFF_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/handoff/extract.tcl RUN_LOG_NAME_STEM=handoff_spef_$*

# pcs_lane: GDS
handoff-lane-gds:
	mkdir -p $(HANDOFF_LANE)
	klayout -b -r scripts/handoff/check_gds.py -rd gds=$(HANDOFF_LANE_GDS) -rd design=pcs_lane
	cp $(HANDOFF_LANE_GDS) $(HANDOFF_LANE)/pcs_lane.gds

# pcs_lane: constraints by mode, read against the hand-off netlist
$(HANDOFF_LANE_SDCS): handoff-lane-sdc-%:
	$(call handoff_sdc_copy,pcs_lane,$*)
	@( $(call handoff_check_sdc,pcs_lane,$(HANDOFF_LANE)/pcs_lane_$*.sdc,$(HANDOFF_LANE)/pcs_lane.v,$(HANDOFF_LANE_STA_LIBS),$(HANDOFF_LANE_TREE),$(HANDOFF_WORK)/sdc/pcs_lane_$*.log) ) \
	  || { rm -f $(HANDOFF_LANE)/pcs_lane_$*.sdc; exit 1; }

# pcs_rx: netlists, abstract and pin order
handoff-top-database:
	HANDOFF_ODB=$(HANDOFF_TOP_DB) HANDOFF_DESIGN=pcs_rx HANDOFF_OUT=$(HANDOFF_TOP) \
	  HANDOFF_TOP_LAYER=M7 HANDOFF_SUPPLY_LAYER=M7 HANDOFF_KEEPOUT=1 \
	  $(HANDOFF_TOP_FLOW) run CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/scripts/handoff/database.tcl RUN_LOG_NAME_STEM=handoff_database
	python3 scripts/handoff/check_ports.py doc/interface.rst pcs_rx $(HANDOFF_TOP)/pcs_rx.lef \
	  || { rm -f $(HANDOFF_TOP)/pcs_rx.lef; exit 1; }

# The table replaces doc/pin_order.rst only once it is complete.
handoff-top-pin-order:
	mkdir -p $(HANDOFF_TOP)
	$(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/pcs_rx/pin_order.tcl RUN_LOG_NAME_STEM=handoff_pin_order \
	  PIN_ORDER_ODB=$(HANDOFF_TOP_DB) PIN_ORDER_FILE=$(HANDOFF_TOP)/pin_order.rst \
	  || { rm -f $(HANDOFF_TOP)/pin_order.rst; exit 1; }
	cp $(HANDOFF_TOP)/pin_order.rst doc/pin_order.rst

# pcs_rx: timing models, one corner a session
# With several corners loaded, write_timing_model gives every model the slow
# corner's delays.
$(HANDOFF_TOP_MODELS): handoff-top-model-%:
	HANDOFF_ODB=$(HANDOFF_TOP_DB) HANDOFF_DESIGN=pcs_rx HANDOFF_OUT=$(HANDOFF_TOP) \
	  HANDOFF_SDC=$(CURDIR)/constraints/pcs_rx/func.sdc HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	  $(HANDOFF_TOP_FLOW) run CORNERS=$* \
	  RUN_SCRIPT=$(CURDIR)/scripts/handoff/timing_model.tcl RUN_LOG_NAME_STEM=handoff_model_$*
	python3 scripts/handoff/check_ports.py doc/interface.rst pcs_rx $(HANDOFF_TOP)/pcs_rx_$*.lib \
	  || { rm -f $(HANDOFF_TOP)/pcs_rx_$*.lib; exit 1; }

# pcs_rx: parasitics, one corner a session
$(HANDOFF_TOP_SPEFS): handoff-top-spef-%:
	HANDOFF_ODB=$(HANDOFF_TOP_DB) HANDOFF_DESIGN=pcs_rx HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF_TOP) \
	  $(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/handoff/extract.tcl RUN_LOG_NAME_STEM=handoff_spef_$*

# pcs_rx: GDS, with the partition merged
# Every copy of pcs_lane must be the partition's own layout as handed over.
handoff-top-gds:
	mkdir -p $(HANDOFF_TOP)
	klayout -b -r scripts/handoff/check_gds.py -rd gds=$(HANDOFF_TOP_GDS) -rd design=pcs_rx \
	  -rd partition=pcs_lane -rd count=8 -rd partition_gds=$(HANDOFF_LANE_GDS)
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP)/pcs_rx.gds

# pcs_rx: constraints by mode
$(HANDOFF_TOP_SDCS): handoff-top-sdc-%:
	$(call handoff_sdc_copy,pcs_rx,$*)
	@( $(call handoff_check_sdc,pcs_rx,$(HANDOFF_TOP)/pcs_rx_$*.sdc,$(HANDOFF_TOP)/pcs_rx.v,$(HANDOFF_TOP_STA_LIBS),$(HANDOFF_TOP_TREE),$(HANDOFF_WORK)/sdc/pcs_rx_$*.log) ) \
	  || { rm -f $(HANDOFF_TOP)/pcs_rx_$*.sdc; exit 1; }

# pcs_rx: skew schedule
# doc/skew_schedule.rst is written by make top-clock-report, which needs the
# routed top and is not run from here.
handoff-top-skew:
	@if [ ! -s $(HANDOFF_CLOCK_REPORT) ]; then \
	  echo "handoff: ERROR: $(HANDOFF_CLOCK_REPORT) is missing; make top-clock-report TOP_MEASURE_STAGE=$(HANDOFF_TOP_STAGE) writes it"; exit 1; fi
	@if [ $(HANDOFF_TOP_DB) -nt $(HANDOFF_CLOCK_REPORT) ] || [ $(HANDOFF_CLOCK_REPORT) -nt doc/skew_schedule.rst ]; then \
	  echo "handoff: ERROR: doc/skew_schedule.rst and $(HANDOFF_CLOCK_REPORT) are not from $(HANDOFF_TOP_DB)"; exit 1; fi
	mkdir -p $(HANDOFF_TOP)
	cp doc/skew_schedule.rst $(HANDOFF_TOP)/skew_schedule.rst

# pcs_rx: routed slack at the ports, one mode and corner a session
# The sessions read only the hand-off views: the netlist, the SPEF and SDC
# copies and the partition's model of the corner. The table replaces
# doc/port_slack.rst only once all four have given their figures.
HANDOFF_SLACK_DIR    = $(HANDOFF_WORK)/port_slack
HANDOFF_SLACK_MODE   = $(word 1,$(subst -, ,$*))
HANDOFF_SLACK_CORNER = $(word 2,$(subst -, ,$*))
$(HANDOFF_TOP_SLACKS): handoff-top-slack-%:
	@$(call handoff_port_slack,$(HANDOFF_SLACK_MODE),$(HANDOFF_SLACK_CORNER),$(HANDOFF_TOP)/pcs_rx.v,\
	  $(HANDOFF_TOP)/pcs_rx_$(HANDOFF_SLACK_CORNER).spef,$(HANDOFF_TOP)/pcs_rx_$(HANDOFF_SLACK_MODE).sdc,\
	  $(HANDOFF_LANE)/pcs_lane_$(HANDOFF_SLACK_CORNER).lib,$(HANDOFF_SLACK_DIR)/$*.txt,$(HANDOFF_SLACK_DIR)/$*.log)

handoff-top-port-slack: $(HANDOFF_TOP_SLACKS)
	rm -f $(HANDOFF_TOP)/port_slack.rst
	python3 scripts/handoff/port_slack.py $(HANDOFF_TOP_SLACKS:handoff-top-slack-%=$(HANDOFF_SLACK_DIR)/%.txt) \
	  $(HANDOFF_TOP)/port_slack.rst --database $(HANDOFF_TOP_DB) --database $(HANDOFF_LANE_DB) \
	  || { rm -f $(HANDOFF_TOP)/port_slack.rst; exit 1; }
	cp $(HANDOFF_TOP)/port_slack.rst doc/port_slack.rst

# Every view
# Each part runs even when an earlier one fails, so that one make shows every
# missing view. The netlists come before the SDC checks that read them.
HANDOFF_PARTS = handoff-lane-database handoff-lane-models $(HANDOFF_LANE_SPEFS) handoff-lane-gds $(HANDOFF_LANE_SDCS) \
                handoff-top-database handoff-top-pin-order $(HANDOFF_TOP_MODELS) $(HANDOFF_TOP_SPEFS) handoff-top-gds \
                $(HANDOFF_TOP_SDCS) handoff-top-skew handoff-top-port-slack
HANDOFF_FILES = $(foreach level,pcs_lane pcs_rx,$(level)/$(level).gds $(level)/$(level).lef $(level)/$(level).v \
                  $(level)/$(level)_pwr.v $(HANDOFF_CORNERS:%=$(level)/$(level)_%.lib) \
                  $(HANDOFF_CORNERS:%=$(level)/$(level)_%.spef) $(HANDOFF_MODES:%=$(level)/$(level)_%.sdc)) \
                pcs_rx/pin_order.rst pcs_rx/skew_schedule.rst pcs_rx/port_slack.rst

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@failed=""; : > $(HANDOFF_WORK)/times.txt; \
	for part in $(HANDOFF_PARTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$part; then result=done; else result=FAILED; failed="$$failed $$part"; fi; \
	  echo "handoff: $$part $$result in $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/times.txt; \
	done; \
	cat $(HANDOFF_WORK)/times.txt; \
	python3 scripts/handoff/manifest.py $(HANDOFF_DIR) --expect $(HANDOFF_FILES) \
	  --source "pcs_lane database: $(HANDOFF_LANE_DB)" \
	  --source "pcs_lane models: $(HANDOFF_LANE_VIEWS)" \
	  --source "pcs_rx database: $(HANDOFF_TOP_DB)" \
	  --source "pcs_rx model parasitics: $(or $(HANDOFF_TOP_SPEF),estimated from placement)" \
	  --source "SPEF: extracted per corner with $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules" \
	  || failed="$$failed manifest"; \
	if [ -n "$$failed" ]; then echo "handoff: ERROR: failed:$$failed"; exit 1; fi; \
	echo "handoff: every view written to $(HANDOFF_DIR)"

# Bad inputs
# Each must stop its part with its own message: a missing database, an SDC
# with a port that the partition does not have, a model with a renamed
# port, a top GDS whose partition cell is empty, a keep-out over cells, a
# top without scan ports or without a delay on its MAC outputs, an SDC
# without the sign-off helper or without a clock on a register, and a port
# slack key file that lacks a figure. They need the partition's routed
# database and GDS.
HANDOFF_BAD       = $(CURDIR)/build/handoff_work/bad
HANDOFF_BAD_FLAGS = HANDOFF_DIR=$(HANDOFF_BAD)/views HANDOFF_WORK=$(HANDOFF_BAD)/work
handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	! $(MAKE) --no-print-directory handoff-lane-database HANDOFF_LANE_ODB=$(HANDOFF_BAD)/absent.odb $(HANDOFF_BAD_FLAGS) \
	  > $(HANDOFF_BAD)/absent.log 2>&1
	grep -q 'database .*/bad/absent.odb is missing' $(HANDOFF_BAD)/absent.log
	$(MAKE) --no-print-directory handoff-lane-database $(HANDOFF_BAD_FLAGS) > $(HANDOFF_BAD)/database.log 2>&1
	@! ( $(call handoff_check_sdc,pcs_lane,$(CURDIR)/tests/cases/handoff_bad.sdc,$(HANDOFF_BAD)/views/pcs_lane/pcs_lane.v,$(HANDOFF_LANE_STA_LIBS),$(HANDOFF_LANE_TREE),$(HANDOFF_BAD)/sdc.log) )
	grep -q "unmatched: .*port 'serdes_data_0' not found" $(HANDOFF_BAD)/sdc.log
	grep -q 'handoff_bad.sdc: 1 unmatched names in pcs_lane' $(HANDOFF_BAD)/sdc.log
	sed 's/pin("lane_rst_n")/pin("lane_reset_n")/' $(HANDOFF_LANE_VIEWS)/pcs_lane_slow.lib > $(HANDOFF_BAD)/renamed.lib
	! python3 scripts/handoff/check_ports.py doc/interface.rst pcs_lane $(HANDOFF_BAD)/renamed.lib > $(HANDOFF_BAD)/ports.log
	grep -q 'lane_reset_n is not in the interface' $(HANDOFF_BAD)/ports.log
	grep -q 'lane_rst_n is missing' $(HANDOFF_BAD)/ports.log
	klayout -b -r tests/cases/handoff_ghost_partition.py -rd partition_gds=$(HANDOFF_LANE_GDS) -rd gds=$(HANDOFF_BAD)/ghost.gds
	! $(MAKE) --no-print-directory handoff-top-gds HANDOFF_TOP_GDS=$(HANDOFF_BAD)/ghost.gds $(HANDOFF_BAD_FLAGS) \
	  > $(HANDOFF_BAD)/ghost.log 2>&1
	grep -q 'pcs_lane in .*ghost.gds holds no shapes' $(HANDOFF_BAD)/ghost.log
	CASE_SOURCE=$(HANDOFF_LANE_DB) CASE_ODB=$(HANDOFF_BAD)/keepout.odb \
	  openroad -exit -no_init -no_splash -threads 2 tests/cases/handoff_keepout_bad.tcl > $(HANDOFF_BAD)/keepout_case.log 2>&1
	! $(MAKE) --no-print-directory handoff-lane-database HANDOFF_LANE_ODB=$(HANDOFF_BAD)/keepout.odb $(HANDOFF_BAD_FLAGS) \
	  > $(HANDOFF_BAD)/keepout.log 2>&1
	grep -q 'FLW-1207.* lies in the keep-out' $(HANDOFF_BAD)/keepout.log
	@! ( $(call handoff_port_slack,func,slow,$(CURDIR)/tests/cases/port_slack_bad.v,$(CURDIR)/tests/cases/port_slack_bad.spef,\
	  $(CURDIR)/tests/cases/port_slack_bad.sdc,$(HANDOFF_LANE_VIEWS)/pcs_lane_slow.lib,$(HANDOFF_BAD)/slack_func.txt,$(HANDOFF_BAD)/slack_func.log) )
	grep -q 'mac: no constrained setup path from or to mac_\*' $(HANDOFF_BAD)/slack_func.log
	test ! -e $(HANDOFF_BAD)/slack_func.txt
	@! ( $(call handoff_port_slack,shift,slow,$(CURDIR)/tests/cases/port_slack_bad.v,$(CURDIR)/tests/cases/port_slack_bad.spef,\
	  $(CURDIR)/tests/cases/port_slack_bad.sdc,$(HANDOFF_LANE_VIEWS)/pcs_lane_slow.lib,$(HANDOFF_BAD)/slack_shift.txt,$(HANDOFF_BAD)/slack_shift.log) )
	grep -q 'scan: scan_in\[\*\] matches no port of pcs_rx' $(HANDOFF_BAD)/slack_shift.log
	@! ( $(call handoff_port_slack,func,slow,$(CURDIR)/tests/cases/port_slack_bad.v,$(CURDIR)/tests/cases/port_slack_bad.spef,\
	  $(CURDIR)/tests/cases/port_slack_helper.sdc,$(HANDOFF_LANE_VIEWS)/pcs_lane_slow.lib,$(HANDOFF_BAD)/slack_helper.txt,$(HANDOFF_BAD)/slack_helper.log) )
	grep -q 'port_slack_helper.sdc does not source the sign-off helper' $(HANDOFF_BAD)/slack_helper.log
	@! ( $(call handoff_port_slack,func,slow,$(CURDIR)/tests/cases/port_slack_bad.v,$(CURDIR)/tests/cases/port_slack_bad.spef,\
	  $(CURDIR)/tests/cases/port_slack_unclocked.sdc,$(HANDOFF_LANE_VIEWS)/pcs_lane_slow.lib,$(HANDOFF_BAD)/slack_unclocked.txt,$(HANDOFF_BAD)/slack_unclocked.log) )
	grep -q '1 register clock pins have no clock in the func mode, among them ring/CLK' $(HANDOFF_BAD)/slack_unclocked.log
	! python3 scripts/handoff/port_slack.py $(foreach session,1 2 3 4,tests/cases/port_slack_bad_keys.txt) \
	  $(HANDOFF_BAD)/port_slack.rst > $(HANDOFF_BAD)/slack_keys.log
	grep -q 'port_slack_bad_keys.txt has no key mac.hold_ps' $(HANDOFF_BAD)/slack_keys.log
	test ! -e $(HANDOFF_BAD)/port_slack.rst
	@echo "handoff refused every bad input, as expected"
