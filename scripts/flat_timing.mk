# Flat timing in OpenSTA: the top with its partitions linked as modules

FLAT_DIR     = $(CURDIR)/build/flat
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 10800
FLAT_SCRIPT  = $(CURDIR)/scripts/flat_timing.tcl
FLAT_PLATFORM = $(FLOW_HOME)/platforms/asap7

FLAT_LANE_RESULTS = $(CURDIR)/build/pcs_lane/results/asap7/pcs_lane/base
# The top's final results are those of its last ECO round.
FLAT_TOP_RESULTS  = $(CURDIR)/build/pcs_rx/results/asap7/pcs_rx/eco6

# Final views
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RESULTS)/6_final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_LANE_SPEF    ?= $(FLAT_DIR)/pcs_lane.spef
FLAT_TOP_SPEF     ?= $(FLAT_DIR)/pcs_rx.spef
FLAT_SRAM_LIB     ?= $(FLAT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# SPEF of a level
# The flow writes one in its final report, and build/flat links to it. Where
# the flow wrote none, it is extracted here from the final database. This
# runs in the recipe, after any flow run that the target waits for.
# $(call flat_spef,level,results folder)
define flat_spef
@mkdir -p $(FLAT_DIR); \
results=$(2); \
if [ -f $$results/6_final.spef ]; then \
  ln -sfn $$results/6_final.spef $(FLAT_DIR)/$(1).spef; \
elif [ ! -f $(FLAT_DIR)/$(1).spef ] || [ $$results/6_final.odb -nt $(FLAT_DIR)/$(1).spef ]; then \
  echo "flat_timing: extracting $(1) from $$results/6_final.odb"; \
  rm -f $(FLAT_DIR)/$(1).spef; \
  cd $(CURDIR) && FLAT_ODB=$$results/6_final.odb FLAT_SPEF=$(FLAT_DIR)/$(1).spef.tmp \
    FLAT_RCX_RULES=$(FLAT_PLATFORM)/rcx_patterns.rules timeout $(FLAT_TIMEOUT) \
    openroad -threads $(FLAT_THREADS) -exit -no_splash $(FLAT_SCRIPT) > $(FLAT_DIR)/$(1)_extract.log 2>&1 \
  || { tail -n 5 $(FLAT_DIR)/$(1)_extract.log; echo "flat_timing: ERROR: extraction of $(1) failed"; exit 1; }; \
  mv $(FLAT_DIR)/$(1).spef.tmp $(FLAT_DIR)/$(1).spef; \
fi
endef

# Cell libraries of a corner, from the flow's lists for each level (WC for
# slow, BC for fast)
flat_config_libs = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLAT_DIR)/config print-$(2)_NLDM_LIB_FILES \
  | sed -n 's/^$(2)_NLDM_LIB_FILES: //p')
FLAT_LIBS_slow = $(sort $(call flat_config_libs,pcs_rx,WC) $(call flat_config_libs,pcs_lane,WC))
FLAT_LIBS_fast = $(sort $(call flat_config_libs,pcs_rx,BC) $(call flat_config_libs,pcs_lane,BC))

# One sta session: design, mode, corner
# At the top, the partition's SDC of the same mode gives the exceptions
# inside each partition instance.
# The old summary goes first, so that only a finished session leaves one.
# sta reads its script and the SDC a line at a time as it goes, so a file
# changed during a long session breaks it. The session reads copies.
define flat_sta
cd $(CURDIR) && mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/$(1)_$(2)_$(3).summary && \
cp $(FLAT_SCRIPT) $(FLAT_DIR)/$(1)_$(2)_$(3).tcl && cp constraints/$(1)/$(2).sdc $(FLAT_DIR)/$(1)_$(2)_$(3).sdc && \
cp constraints/pcs_lane/$(2).sdc $(FLAT_DIR)/$(1)_$(2)_$(3)_lane.sdc && \
env FLAT_DESIGN=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FLAT_DIR) \
  FLAT_SDC=$(FLAT_DIR)/$(1)_$(2)_$(3).sdc FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
  FLAT_LANE_SDC=$(FLAT_DIR)/$(1)_$(2)_$(3)_lane.sdc \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) $(4) \
  timeout $(FLAT_TIMEOUT) sta -no_splash -exit -threads $(FLAT_THREADS) $(FLAT_DIR)/$(1)_$(2)_$(3).tcl \
  > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1; \
status=$$?; grep '^flat_timing' $(FLAT_DIR)/$(1)_$(2)_$(3).log; \
if [ $$status -eq 124 ]; then echo "flat_timing: ERROR: $(1) $(2) $(3) stopped after $(FLAT_TIMEOUT) s"; fi; \
if [ $$status -ne 0 ]; then echo "flat_timing: $(1) $(2) $(3) exited with $$status, see $(FLAT_DIR)/$(1)_$(2)_$(3).log"; fi; \
exit $$status
endef

# Every session of the level must have left a summary with a result, and
# meet setup and hold.
define flat_verdict
failed=0; \
for session in $(2); do \
  summary=$(FLAT_DIR)/$(1)_$$session.summary; \
  if ! grep -qx 'status=result' $$summary 2>/dev/null; then \
    echo "flat_timing: $(1) $$session gave no result"; failed=1; continue; \
  fi; \
  for check in setup hold; do \
    result=$$(sed -n "s/^$${check}_result=//p" $$summary); \
    wns=$$(sed -n "s/^$${check}_wns=//p" $$summary); \
    count=$$(sed -n "s/^$${check}_failing=//p" $$summary); \
    if [ "$$result" = MISS ]; then \
      echo "flat_timing: MISS: $(1) $$session $$check WNS $$wns ps, target 0 ps or more ($$count failing endpoints)"; \
      failed=1; \
    elif [ "$$result" != PASS ]; then \
      echo "flat_timing: $(1) $$session gave no $$check verdict"; failed=1; \
    fi; \
  done; \
done; \
if [ $$failed -ne 0 ]; then exit 1; fi; \
echo "flat_timing: $(1) met setup and hold in all sessions, summaries in $(FLAT_DIR)"
endef

FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

.PHONY: flat-timing flat-timing-lane flat-timing-dev flat-timing-bad

# Each session runs in its own sta, and a failed session does not stop the
# others. At the routed top a session takes about 40 minutes, so they may
# run side by side (make -j4 flat-timing).
FLAT_TOP_TARGETS = $(FLAT_SESSIONS:%=flat-top-%)
.PHONY: flat-spefs flat-timing-verdict $(FLAT_TOP_TARGETS)

flat-spefs:
	$(call flat_spef,pcs_lane,$(FLAT_LANE_RESULTS))
	$(call flat_spef,pcs_rx,$(FLAT_TOP_RESULTS))

$(FLAT_TOP_TARGETS): flat-top-%: flat-spefs
	@-$(call flat_sta,pcs_rx,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

flat-timing: $(FLAT_TOP_TARGETS)
	@$(call flat_verdict,pcs_rx,$(FLAT_SESSIONS))

# The verdict alone, on the summaries that the sessions left
flat-timing-verdict:
	@$(call flat_verdict,pcs_rx,$(FLAT_SESSIONS))

# The partition alone, with its own constraints
flat-timing-lane:
	$(call flat_spef,pcs_lane,$(FLAT_LANE_RESULTS))
	@-$(call flat_sta,pcs_lane,func,slow)
	@-$(call flat_sta,pcs_lane,func,fast)
	@-$(call flat_sta,pcs_lane,shift,slow)
	@-$(call flat_sta,pcs_lane,shift,fast)
	@$(call flat_verdict,pcs_lane,$(FLAT_SESSIONS))

# Development runs
# Before the final views exist, the sessions run on netlists of placed
# databases and without parasitics. The script then ends in an error.
FLAT_DEV_DIR      = $(CURDIR)/build/flat/dev
FLAT_DEV_LANE_ODB ?= $(FLAT_LANE_RESULTS)/3_3_place_gp.odb
FLAT_DEV_TOP_ODB  ?= $(CURDIR)/build/pcs_rx/results/asap7/pcs_rx/base/3_place.odb

$(FLAT_DEV_DIR)/pcs_lane.v: $(FLAT_DEV_LANE_ODB)
$(FLAT_DEV_DIR)/pcs_rx.v: $(FLAT_DEV_TOP_ODB)
$(FLAT_DEV_DIR)/pcs_lane.v $(FLAT_DEV_DIR)/pcs_rx.v:
	mkdir -p $(FLAT_DEV_DIR)
	FLAT_ODB=$< FLAT_NETLIST=$@.tmp openroad -threads $(FLAT_THREADS) -exit -no_splash $(FLAT_SCRIPT) \
	  > $(basename $@)_netlist.log 2>&1
	mv $@.tmp $@

flat-timing-dev: FLAT_LANE_NETLIST = $(FLAT_DEV_DIR)/pcs_lane.v
flat-timing-dev: FLAT_TOP_NETLIST = $(FLAT_DEV_DIR)/pcs_rx.v
flat-timing-dev: FLAT_DIR = $(FLAT_DEV_DIR)
flat-timing-dev: $(FLAT_DEV_DIR)/pcs_lane.v $(FLAT_DEV_DIR)/pcs_rx.v
	@-$(call flat_sta,pcs_rx,func,slow,FLAT_NO_PARASITICS=1)
	@-$(call flat_sta,pcs_rx,func,fast,FLAT_NO_PARASITICS=1)
	@-$(call flat_sta,pcs_rx,shift,slow,FLAT_NO_PARASITICS=1)
	@-$(call flat_sta,pcs_rx,shift,fast,FLAT_NO_PARASITICS=1)
	@echo "flat_timing: no parasitics: development run, not a result"; exit 1

# Bad inputs
# Each must stop the script with its own message. The slack case times the
# partition after CTS on its placement estimate, where it meets setup and
# hold, with 2 ns of clock uncertainty added. That session gives a result,
# and the verdict must then refuse it.
FLAT_BAD = $(CURDIR)/tests/cases/flat_timing_bad

flat-timing-bad: FLAT_DIR = $(CURDIR)/build/flat/bad
flat-timing-bad: $(FLAT_DEV_DIR)/pcs_lane.v $(FLAT_DEV_DIR)/pcs_rx.v
	rm -f $(FLAT_DIR)/pcs_lane_absent.v
	@! ( $(call flat_sta,pcs_rx,func,slow,FLAT_LANE_NETLIST=$(FLAT_DIR)/pcs_lane_absent.v) )
	grep -q 'ERROR: partition netlist .*pcs_lane_absent.v is missing' $(FLAT_DIR)/pcs_rx_func_slow.log
	@! ( $(call flat_sta,pcs_rx,func,slow,FLAT_LANE_NETLIST=$(FLAT_DEV_DIR)/pcs_lane.v \
	  FLAT_TOP_NETLIST=$(FLAT_BAD)_top.v FLAT_NO_PARASITICS=1) )
	grep -q 'ERROR: link of pcs_rx is incomplete: .*module pcs_lane_abstract not found' \
	  $(FLAT_DIR)/pcs_rx_func_slow.log
	@! ( $(call flat_sta,pcs_lane,func,slow,FLAT_LANE_NETLIST=$(FLAT_DEV_DIR)/pcs_lane.v \
	  FLAT_LANE_SPEF=$(FLAT_BAD)_path.spef) )
	grep -q 'ERROR: SPEF .*flat_timing_bad_path.spef names [1-9][0-9]* nets, pins or instances that are not in pcs_lane' \
	  $(FLAT_DIR)/pcs_lane_func_slow.log
	@! ( $(call flat_sta,pcs_lane,func,slow,FLAT_LANE_NETLIST=$(FLAT_DEV_DIR)/pcs_lane.v \
	  FLAT_LANE_SPEF=$(FLAT_BAD)_partial.spef) )
	grep -q 'ERROR: [1-9][0-9]* drivers have no parasitics' $(FLAT_DIR)/pcs_lane_func_slow.log
	@! ( $(call flat_sta,pcs_rx,func,slow,FLAT_LANE_NETLIST=$(FLAT_DEV_DIR)/pcs_lane.v \
	  FLAT_TOP_NETLIST=$(FLAT_DEV_DIR)/pcs_rx.v FLAT_NO_PARASITICS=1 FLAT_LANE_SDC=$(FLAT_BAD)_crossing.sdc) )
	grep -q 'ERROR: u_lane_[0-7] has [1-9][0-9]* failing setup paths from ring_clk to lane_clk_[0-7] with no exception' \
	  $(FLAT_DIR)/pcs_rx_func_slow.log
	@! ( $(call flat_sta,pcs_rx,shift,slow,FLAT_LANE_NETLIST=$(FLAT_DEV_DIR)/pcs_lane.v \
	  FLAT_TOP_NETLIST=$(FLAT_DEV_DIR)/pcs_rx.v FLAT_NO_PARASITICS=1 FLAT_SDC=$(FLAT_BAD)_reference.sdc) )
	grep -q 'ERROR: port delays on scan_clk count from u_lane_6/.* inside u_lane_6, not from a register of the top' \
	  $(FLAT_DIR)/pcs_rx_shift_slow.log
	FLAT_ODB=$(FLAT_LANE_RESULTS)/4_1_cts.odb FLAT_NETLIST=$(FLAT_DIR)/pcs_lane_cts.v \
	  openroad -threads $(FLAT_THREADS) -exit -no_splash $(FLAT_SCRIPT) > $(FLAT_DIR)/pcs_lane_cts_netlist.log 2>&1
	CASE_ODB=$(FLAT_LANE_RESULTS)/4_1_cts.odb CASE_LIBS="$(FLAT_LIBS_slow)" CASE_RC=$(FLAT_PLATFORM)/setRC.tcl \
	  CASE_SPEF=$(FLAT_DIR)/pcs_lane_cts.spef openroad -threads $(FLAT_THREADS) -exit -no_splash \
	  $(FLAT_BAD)_estimate.tcl > $(FLAT_DIR)/pcs_lane_cts_estimate.log 2>&1
	@! ( $(call flat_sta,pcs_lane,func,slow,FLAT_LANE_NETLIST=$(FLAT_DIR)/pcs_lane_cts.v \
	  FLAT_LANE_SPEF=$(FLAT_DIR)/pcs_lane_cts.spef FLAT_SDC=$(FLAT_BAD)_slack.sdc) )
	grep -Eq 'flat_timing: setup WNS -[0-9]{4,}\.[0-9] ps, .*target 0 ps or more: MISS' $(FLAT_DIR)/pcs_lane_func_slow.log
	grep -Eq 'flat_timing: hold WNS -[0-9]{4,}\.[0-9] ps, .*target 0 ps or more: MISS' $(FLAT_DIR)/pcs_lane_func_slow.log
	grep -qx 'status=result' $(FLAT_DIR)/pcs_lane_func_slow.summary
	@! ( $(call flat_verdict,pcs_lane,func_slow) ) > $(FLAT_DIR)/pcs_lane_verdict.log
	grep -Eq 'MISS: pcs_lane func_slow setup WNS -[0-9]{4,}\.[0-9] ps, target 0 ps or more' $(FLAT_DIR)/pcs_lane_verdict.log
	grep -Eq 'MISS: pcs_lane func_slow hold WNS -[0-9]{4,}\.[0-9] ps, target 0 ps or more' $(FLAT_DIR)/pcs_lane_verdict.log
	@echo "flat_timing rejected every bad input, as expected"
