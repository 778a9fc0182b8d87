# Daventry-PCS build: RTL checks, flow per level, sign-off and hand-off views
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.PHONY: all lint model-test

all: ci

# Per-level flow rules (each level keeps its own rules file), and the
# project's own measurements, simulations and hand-off views
-include flow/pcs_lane/rules.mk
-include flow/pcs_rx/rules.mk
-include flow/pcs_rx/trials.mk
-include scripts/measures.mk
-include scripts/sims.mk
-include scripts/flat_timing.mk
-include scripts/handoff.mk

# The kit has no Verilog view of its LVT clock gate, so lint sees a port-only stand-in
lint:
	mkdir -p build/lint
	printf 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nassign GCLK = CLK;\nendmodule\n' > build/lint/ICGx1_ASAP7_75t_L.v
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --timescale 1ns/1ps --top-module pcs_rx -Irtl rtl/*.v tb/fakeregfile_128x64.v build/lint/ICGx1_ASAP7_75t_L.v

model-test:
	$(PYTHON) -m unittest discover -s model

# Continuous integration: function checks of both levels, the partition's
# flow through global placement with its floorplan and scan checks, and the
# constraints of both levels before routing
SIGNOFF_JOBS ?= 5
LANE_PLACED  = build/pcs_lane/results/asap7/pcs_lane/base/3_3_place_gp.odb
TOP_SYNTH    = $(TOP_RESULTS)/1_2_yosys.v

.PHONY: ci ci-rx-function ci-lane-function ci-lane-early ci-rx-early

ci-rx-function:
	signoff run signoff/pcs_rx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pcs_rx -j $(SIGNOFF_JOBS)

ci-lane-function:
	signoff run signoff/pcs_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pcs_lane -j $(SIGNOFF_JOBS)

ci-lane-early: ci-lane-place
	signoff run signoff/pcs_lane.toml --early $(LANE_PLACED) -j 2

# The partition's placed views are made here, in the same make as its other
# CI targets, so that no two flows run in its work area at once.
ci-rx-early: lane-placed-views
	$(MAKE) --no-print-directory top-synth TOP_VIEWS=placed
	signoff run signoff/pcs_rx.toml --early $(TOP_SYNTH) -j 2

# Every step runs even when an earlier one fails. A step has passed when its
# mark is written, which happens only after the step itself succeeded. The
# middle steps stay in one make, so that their shared flow steps run once.
CI_FIRST  ?= model-test own-verdict-bad
CI_MIDDLE ?= ci-rx-function ci-lane-function ci-lane-early ci-rx-early
CI_LAST   ?= lane-check-bad top-eco-bad

ci-passed-%: %
	@touch $(CI_MARKS)/$*

ci:
	@marks=$$(mktemp -d) || exit 1; \
	$(MAKE) --no-print-directory -k CI_MARKS=$$marks $(CI_FIRST:%=ci-passed-%); \
	$(MAKE) --no-print-directory -k -j 4 CI_MARKS=$$marks $(CI_MIDDLE:%=ci-passed-%); \
	$(MAKE) --no-print-directory -k CI_MARKS=$$marks $(CI_LAST:%=ci-passed-%); \
	passed=0; failed=""; \
	for step in $(CI_FIRST) $(CI_MIDDLE) $(CI_LAST); do \
	  if [ -f $$marks/$$step ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	rm -rf $$marks; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed$${failed:+:$$failed}"; \
	[ -z "$$failed" ]

# Sign-off of both levels from a clean checkout
# Each level goes to GDS, then the installed signoff command judges it, and
# the project's own scripts measure what it doesn't. Every step runs even when
# an earlier one fails, and the target fails if any did. A step passes when
# all that it missed is listed in signoff/pending: the signoff command's
# SIGNOFF OPEN, and an own check's OPEN verdict (scripts/own_verdict.py).
SIGNOFF_RUN_JOBS ?= 4
.PHONY: signoff lane-signoff top-signoff own-checks

lane-signoff: lane-final
	signoff run signoff/pcs_lane.toml --record --out build/signoff/pcs_lane -j $(SIGNOFF_RUN_JOBS)

# The top's sign-off at 10 jobs, as in the closure runs (38 to 64 min beside
# the own checks, runs/top_eco.rst)
TOP_SIGNOFF_RUN_JOBS = 10
top-signoff: top-eco
	signoff run signoff/pcs_rx.toml --record --out build/signoff/pcs_rx -j $(TOP_SIGNOFF_RUN_JOBS)

lane-shares lane-clock-report scan-shift-lane: lane-final
top-shares top-clock-report top-serdes-share scan-shift-top flat-timing flat-spefs: top-eco
top-clock-report: lane-clock-report

OWN_CHECKS = lane-shares lane-clock-report top-shares top-clock-report top-serdes-share flat-timing \
             scan-shift-lane scan-shift-top reset-x
own-checks: $(OWN_CHECKS)

# Two jobs run side by side: the partition's sign-off and its own checks
# beside the top's flow, and the top's own checks beside its sign-off. Each
# flow keeps one job (-j 1) and its pinned threads. The top's detailed routes
# (14 threads, 28 GB) start after the partition's branch has ended.
# The summary at the end gives each step's result, each level's verdict and
# the own checks' verdicts with every missed item and its figure.
SIGNOFF_MAKE_JOBS = 2
SIGNOFF_STEPS = lane-signoff top-signoff $(OWN_CHECKS)
signoff-passed-%: %
	@touch $(SIGNOFF_MARKS)/$*

signoff:
	@marks=$$(mktemp -d) || exit 1; \
	rm -rf $(OWN_VERDICTS) build/signoff/pcs_lane/report.json build/signoff/pcs_rx/report.json; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_MAKE_JOBS) SIGNOFF_MARKS=$$marks $(SIGNOFF_STEPS:%=signoff-passed-%); \
	echo "make signoff: summary"; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $$marks/$$step ]; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  printf '  %-18s %s\n' $$step $$result; \
	done; \
	rm -rf $$marks; \
	for level in pcs_lane pcs_rx; do \
	  $(PYTHON) -c 'import json, sys; print("  " + sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	    $$level build/signoff/$$level/report.json 2>/dev/null || echo "  $$level: no sign-off report"; \
	done; \
	cat $(OWN_VERDICTS)/*.txt 2>/dev/null; \
	echo "make signoff: $$(echo $$failed | wc -w) of $(words $(SIGNOFF_STEPS)) steps failed$${failed:+:$$failed}"; \
	[ -z "$$failed" ]
