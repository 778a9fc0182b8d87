# Scan shift through every chain of each level's netlist, and the four-state reset check

SIMS_DIR       = $(CURDIR)/build/sims
SIMS_LANE_BASE = $(CURDIR)/build/pcs_lane/results/asap7/pcs_lane/base
SIMS_TOP_BASE  = $(CURDIR)/build/pcs_rx/results/asap7/pcs_rx/base
SIMS_TOP_FINAL = $(CURDIR)/build/pcs_rx/results/asap7/pcs_rx/eco6
SIMS_LIBERTY   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIMS_MODELS    = $(CURDIR)/tb/ICGx1_ASAP7_75t_L.v $(CURDIR)/tb/ICGx4_ASAP7_75t_L.v $(CURDIR)/tb/ICGx4_ASAP7_75t_R.v \
                 $(CURDIR)/tb/ICGx4_ASAP7_75t_SL.v $(CURDIR)/tb/fakeregfile_128x64.v
SIMS_PYTHON   ?= python3

.PHONY: scan-shift-lane scan-shift-top reset-x sims-bad scan-shift-bad reset-x-bad

# Scan shift
# Each level's final database once it exists, else its placed one. The
# netlist is the flow's 6_final.v with the final database, else one written
# here. SCAN_RENAME_PORT_NETS=1 writes it here with the port nets renamed
# (scripts/scan_shift.tcl).
SCAN_LANE_ODB ?= $(firstword $(wildcard $(SIMS_LANE_BASE)/6_final.odb) $(SIMS_LANE_BASE)/3_3_place_gp.odb)
SCAN_TOP_ODB  ?= $(firstword $(wildcard $(SIMS_TOP_FINAL)/6_final.odb) $(SIMS_TOP_BASE)/3_3_place_gp.odb)
SCAN_RENAME_PORT_NETS ?= 0
SCAN_LANE_TIMEOUT ?= 900
SCAN_TOP_TIMEOUT  ?= 5400

# $(call scan_netlist,database,folder)
scan_netlist = $(if $(and $(filter %/6_final.odb,$(1)),$(filter-out 1,$(SCAN_RENAME_PORT_NETS))),\
  $(1:.odb=.v),$(2)/netlist.v)

# $(call scan_chains,database,folder): netlist and chain table
define scan_chains
mkdir -p $(2)
SCAN_ODB=$(1) SCAN_DIR=$(2) SCAN_RENAME_PORT_NETS=$(SCAN_RENAME_PORT_NETS) \
  timeout 600 openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/scan_shift.tcl \
  > $(2)/chains.log 2>&1 || { tail -5 $(2)/chains.log; exit 1; }
endef

# $(call scan_run,folder,netlists,timeout): models, compile and shift
define scan_run
$(SIMS_PYTHON) $(CURDIR)/scripts/scan_shift.py models --netlist $(2) --supplied $(SIMS_MODELS) \
  --liberty-dir $(SIMS_LIBERTY) --out $(1)/cells.v
timeout $(3) iverilog -g2012 -I$(1) -o $(1)/scan_shift.vvp $(CURDIR)/tb/scan_shift_tb.sv \
  $(2) $(1)/cells.v $(SIMS_MODELS)
set -o pipefail; timeout $(3) vvp -n $(1)/scan_shift.vvp | tee $(1)/scan_shift.log
grep -q '^scan shift: [0-9]* chains passed' $(1)/scan_shift.log
endef

scan-shift-lane:
	$(call scan_chains,$(SCAN_LANE_ODB),$(SIMS_DIR)/lane)
	$(SIMS_PYTHON) $(CURDIR)/scripts/scan_shift.py expected --chains $(SIMS_DIR)/lane/chains.txt \
	  --out-dir $(SIMS_DIR)/lane
	$(call scan_run,$(SIMS_DIR)/lane,$(call scan_netlist,$(SCAN_LANE_ODB),$(SIMS_DIR)/lane),$(SCAN_LANE_TIMEOUT))

# The top's partition chains run through the partition netlists, so the
# top's table and the partition's are read together.
scan-shift-top:
	$(call scan_chains,$(SCAN_LANE_ODB),$(SIMS_DIR)/top/partition)
	$(call scan_chains,$(SCAN_TOP_ODB),$(SIMS_DIR)/top)
	$(SIMS_PYTHON) $(CURDIR)/scripts/scan_shift.py expected --chains $(SIMS_DIR)/top/chains.txt \
	  --partition $(SIMS_DIR)/top/partition/chains.txt --top --out-dir $(SIMS_DIR)/top
	$(call scan_run,$(SIMS_DIR)/top,$(call scan_netlist,$(SCAN_TOP_ODB),$(SIMS_DIR)/top) \
	  $(call scan_netlist,$(SCAN_LANE_ODB),$(SIMS_DIR)/top/partition),$(SCAN_TOP_TIMEOUT))

# Reset X
# RTL of both levels, the top and then the partition alone
RESET_X_RTL ?= $(CURDIR)/rtl

# $(call reset_x_run,name,defines,rtl folder)
define reset_x_run
mkdir -p $(SIMS_DIR)/reset_x
timeout 120 iverilog -g2012 $(2) -s reset_x_tb -o $(SIMS_DIR)/reset_x/$(1).vvp $(CURDIR)/tb/reset_x_tb.v \
  $(3)/*.v $(SIMS_MODELS)
set -o pipefail; timeout 120 vvp -n $(SIMS_DIR)/reset_x/$(1).vvp | tee $(SIMS_DIR)/reset_x/$(1).log
grep -q '^reset X: every control output known' $(SIMS_DIR)/reset_x/$(1).log
endef

reset-x:
	$(call reset_x_run,pcs_rx,,$(RESET_X_RTL))
	$(call reset_x_run,pcs_lane,-DRESET_X_LANE,$(RESET_X_RTL))

# Bad inputs
# Each damaged partition netlist and the RTL copy must fail, each for its own
# fault. The netlists start from the partition's, with the port nets renamed
# so that they pass until damaged.
SCAN_BAD = $(SIMS_DIR)/bad

sims-bad: scan-shift-bad reset-x-bad

scan-shift-bad:
	rm -rf $(SCAN_BAD)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SCAN_RENAME_PORT_NETS=1 \
	  SIMS_DIR=$(SCAN_BAD) scan-shift-lane
	$(SIMS_PYTHON) $(CURDIR)/tests/cases/scan_chain_faults.py $(SCAN_BAD)/lane/netlist.v $(SCAN_BAD)
	for fault in loop bypass tie open short; do \
	  $(SIMS_PYTHON) $(CURDIR)/scripts/scan_shift.py expected --chains $(SCAN_BAD)/lane/chains.txt \
	    --out-dir $(SCAN_BAD)/$$fault || exit 1; \
	  ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-run-fault FAULT=$$fault \
	    > $(SCAN_BAD)/$$fault/run.log 2>&1 || exit 1; \
	done
	grep -q 'FAIL chain 3: scan_out\[3\] is x in cycle' $(SCAN_BAD)/loop/run.log
	grep -q 'FAIL chain 5: [0-9]* flops measured, [0-9]* in the database' $(SCAN_BAD)/bypass/run.log
	grep -q 'FAIL chain 1: scan_out\[1\] does not follow scan_in\[1\]' $(SCAN_BAD)/tie/run.log
	grep -q 'net scan_cut has loads and no driver' $(SCAN_BAD)/open/run.log
	grep -q 'net scan_en has 2 drivers: input port, ' $(SCAN_BAD)/short/run.log
	for fault in loop bypass tie; do \
	  grep -q 'scan shift: 1 of 8 chains failed' $(SCAN_BAD)/$$fault/run.log || exit 1; \
	done

# Chain walk on a database with an open chain
	SCAN_ODB=$(SCAN_LANE_ODB) CASE_ODB=$(SCAN_BAD)/open_chain.odb timeout 600 openroad -no_init -no_splash \
	  -threads 1 -exit $(CURDIR)/tests/cases/scan_open_db.tcl > $(SCAN_BAD)/open_chain.log 2>&1
	mkdir -p $(SCAN_BAD)/open_chain
	! SCAN_ODB=$(SCAN_BAD)/open_chain.odb SCAN_DIR=$(SCAN_BAD)/open_chain timeout 600 openroad -no_init \
	  -no_splash -threads 1 -exit $(CURDIR)/scripts/scan_shift.tcl > $(SCAN_BAD)/open_chain/chains.log 2>&1
	grep -q 'chain 4 is open after 10 flops from scan_out\[4\]' $(SCAN_BAD)/open_chain/chains.log

# Partition chains on the wrong top pins
	mkdir -p $(SCAN_BAD)/swapped
	! $(SIMS_PYTHON) $(CURDIR)/scripts/scan_shift.py expected --chains $(CURDIR)/tests/cases/scan_swapped_top.txt \
	  --partition $(CURDIR)/tests/cases/scan_swapped_lane.txt --top --out-dir $(SCAN_BAD)/swapped \
	  > $(SCAN_BAD)/swapped/run.log 2>&1
	grep -q 'chain 6 runs through chain 5 of u_lane_0, where chain 4 of u_lane_0 belongs' $(SCAN_BAD)/swapped/run.log
	@echo "scan shift rejected the five damaged netlists, the open chain and the swapped chains, as expected"

.PHONY: scan-run-fault
scan-run-fault:
	$(call scan_run,$(SCAN_BAD)/$(FAULT),$(SCAN_BAD)/$(FAULT)/netlist.v,$(SCAN_LANE_TIMEOUT))

reset-x-bad:
	$(SIMS_PYTHON) $(CURDIR)/tests/cases/reset_x_cw_valid.py $(CURDIR)/rtl $(SIMS_DIR)/reset_x_bad/rtl
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) RESET_X_RTL=$(SIMS_DIR)/reset_x_bad/rtl \
	  SIMS_DIR=$(SIMS_DIR)/reset_x_bad reset-x > $(SIMS_DIR)/reset_x_bad/run.log 2>&1
	grep -q 'FAIL cw_valid is X or Z' $(SIMS_DIR)/reset_x_bad/run.log
	@echo "reset X check rejected cw_valid without reset, as expected"
