# Daventry-PCS

Daventry-PCS is the 800GBASE-R receive PCS of an 800G NIC, in ASAP7 at a core
clock of 1.0625 GHz. Eight lane partitions (`pcs_lane`, hardened, one LEF)
take the 160-bit SerDes lanes on the south edge, split each into four PCS
lanes, lock them on their alignment markers and hand aligned words to the core
clock. The top (`pcs_rx`) deskews the 32 PCS lanes in 32 SRAM FIFOs, puts them
in logical order through a Clos network and sends RS(544,514) codewords to the
NIC's decoder on the north edge. The corrected 257-bit blocks come back, and
the top removes markers, descrambles and transcodes them into the 66-bit block
stream for the MAC on the east edge.

![pcs_lane routed](runs/pcs_lane_routed.png)

![pcs_rx placed, present outline (top-place-15)](runs/top_place_15.png)

![pcs_rx routed, older outline (top-route-2)](runs/pcs_rx_routed.png)

The lane partition is **signed off**: `signoff run` gives SIGNOFF PASS, 27
checks, on its routed database and GDS (lane-route-5, rebuilt from a clean
work area at 4825980, with every figure of lane-route-4). The top is **not
signed off**. It was routed to GDS once on an older outline (top-route-2),
and its whole `signoff run` gave SIGNOFF FAIL: 22 checks passed, and routing,
drc, lvs, slack, clocks, electrical and ir failed (runs/top_gds.rst). Its
global route then overflowed by 65,000 to 176,000 in the strip above the
partitions. The outline has since traded partition channel width for logic
band height at the same area (runs/top_outline.rst), and the top now places
with positive slack, finishes hold repair at its tree with HB delay cells,
and routes globally with 21 overflow (against a gate of none). The detailed
route of that global route (top-route-3) left 72,422 violations after its
first pass, 36,299 after its second and 35,581 after its third, mostly on M2
where the cells' pins are reached, and was stopped as not converging. Open items stand in
`signoff/pending` with their figures and the attempts made. The RTL is frozen
at commit 1ebb28f; a later RTL change needs a reason from a report, a review
finding or a failing test, given in its commit message.

## Targets and results

Figures name the run and commit that made them; `runs/runs.rst` has the table
of runs and a record of each run that decided something. Top figures before
routing use placement parasitics and the SRAM's typical-only view, so they are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-route-5, 4825980 (runs/lane_route.rst) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; routing, drc, lvs, slack, clocks, electrical and ir fail | top-route-2, 414dc32 (runs/signoff.csv) |
| function, 12 bench runs | every run passes | 12 of 12 pass on RTL (the all-lane marker drop test runs after `test=period`); 17 of 17 bench items and 24 gate-level runs pass in the partition's sign-off | lane-route-5; `signoff --only bench` on pcs_rx, 4825980 |
| throughput | at least 62.4 rows per 100 core cycles | 62.5 | `test=workload`, lane-route-5 |
| coverage | 90% of lines and branches | 100% lines, 99.2% branches | lane-route-5 sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition 26 of 30, 14 of 20; top 26 of 30, 16 of 20 (c2718e4) | lane-route-5, c2718e4 |
| setup, partition | no negative slack at SS | +67.5 ps (worst mode and corner) | lane-route-5 sign-off |
| hold, partition | no negative slack at SS and FF, both modes | +9.0 ps (worst mode and corner) | lane-route-5 sign-off |
| setup, top | no negative slack at SS | +35.5 ps placed, +3.5 ps after the tree and repair (placement parasitics); -756 ps routed on the older outline | top-place-15, top-cts-12 (runs/top_outline.rst), top-route-2 |
| hold, top | no negative slack at SS and FF | +0.5 ps after the tree and repair (10,102 hold cells, most of them HB4xp67); -489 ps routed on the older outline | top-cts-12, top-route-2 |
| insertion, `core_clk` | 600 ps within 5% through the hierarchy | 824.6 ps routed; about 691 ps at top-cts-7's tree (placement parasitics) | top-route-2 (`make top-clock-report`), top-cts-7 |
| insertion, `lane_clk` | 350 ps within 5% | partition 293.1 ps routed (270.5 ps without the SDC's pin driver); about 361 ps through the hierarchy at top-cts-7's tree; 385.1 ps routed on the old budget | lane-route-5 (`make lane-clock-report`), top-cts-7, top-route-2 |
| skew | 100 ps `core_clk`, 80 ps `lane_clk` | partition 4.2 and 8.6 ps; top `core_clk` 511.7 ps routed, 155.7 ps at top-cts-4's tree | lane-route-5, top-route-2, top-cts-4 |
| scheduled offsets | at most 150 ps, within 15 ps of target after routing | 19 of 96 within 15 ps routed; 95 of 96 at top-cts-4's tree | top-route-2 (doc/skew_schedule.rst), top-cts-4 |
| hold-buffer share | under 8% partition, 10% top | partition 4.73% (1,282 buffers); top 8.11% of cell area at its tree (10,103 cells); 9.69% routed on the older outline | lane-route-5, top-cts-12, top-route-2 (`make lane-shares top-shares`) |
| SLVT share | at most 32% of cells | partition 11.15%; top 7.67% | lane-route-5, top-route-2 |
| static IR drop | 1.0% partition, 2.0% top, per rail | partition 0.19%; top 2.18% on VSS (sign-off), in a row whose VSS rail the keep-out cut, which the floorplan no longer fills (top-place-13, not routed) | lane-route-5, top-route-2 |
| scan chains | at most 600 flops, one root each | partition 8 chains, 257 to 467 flops; top 26 chains of 586 to 587 and 399; all 90 shifted through on the final netlists | lane-route-5 (`make scan-shift-lane`), top-route-2 (`make scan-shift-top`) |
| four-state reset | no control output unknown after reset | every control output known, top and partition (Icarus, RTL) | `make reset-x`, RTL of 1ebb28f |
| flat timing | both modes, SS and FF, across the hierarchy | partition alone: all four sessions met; top, with each partition's exceptions: func SS setup -755.9 ps, hold -489.4 ps; func FF -87.6 and -328.3 ps; shift sessions not run with this script | `make flat-timing-lane`, lane-route-5; `make flat-timing`, top-route-2 databases at c402fda |
| outline | about 4.5:1 | 513.65 x 165.78 um, 3.10:1 (85,152 um2 against the goal of 85,200 um2) | top-place-15, doc/top_floorplan.rst |
| utilization | 58% partition, 52% top to start | partition 56.9% at floorplan, 61.9% routed (lane-route-5); top 29.0% of the area it owns at synthesis, 38.8% routed | lane-route-3, top-place-5, top-route-2 |
| global route | no overflow | partition 0; top 21 on its tree by the congestion report (40 by the router's table), 6 on its placement without a tree; 91,894 on the older outline's tree | lane-route-5, top-route-3, top-grt-19, top-grt-12 (runs/top_outline.rst) |
| latency, read enable to codeword | at most 5 core cycles | 3 by construction | RTL |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through global placement with its constraint, floorplan and scan checks, and
`signoff run --early` on both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole `signoff run` on each (recording its figures in runs/signoff.csv), and
then the project's own checks: hold-buffer and SLVT shares and utilization
(`lane-shares`, `top-shares`), clock insertion, skew and the skew schedule
(`lane-clock-report`, `top-clock-report`, which writes
doc/skew_schedule.rst), flat timing across the hierarchy (`flat-timing`),
scan shift through every chain (`scan-shift-lane`, `scan-shift-top`) and the
four-state reset check (`reset-x`). Flat timing's four sessions are targets
of their own (`flat-top-func_slow` and so on), so `make -j4 flat-timing` runs
them side by side, and `make top-picture` draws the routed top from its GDS.
`make handoff` then writes the hand-off views of both levels into
build/handoff (doc/integration.rst lists them). It all takes hours. The
top's flow stops at a global route whose overflow is over
`GLOBAL_ROUTE_OVERFLOW_LIMIT` (FLW-961), and the top's sign-off, its hand-off
views and the checks that need its routed database then fail. Each own check is seen to fail on its bad inputs in `measures-bad`,
`flat-timing-bad`, `sims-bad`, `top-skew-bad` and `handoff-bad`. Each level's
flow starts again when the content of one of its inputs changes.

Tools the project needs, all used where they are installed:

| tool | use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD flow scripts at `$FLOW_HOME`, ASAP7 platform | synthesis (Yosys), floorplan, placement, clock tree, routing, GDS |
| OpenROAD, OpenSTA, Yosys | flow steps and own checks |
| Verilator 5 | testbench, scan shift simulation |
| Icarus Verilog | four-state reset check |
| KLayout | layout pictures |
| Python 3 with NumPy | reference model (`model/`) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench of `pcs_rx` and the SRAM model |
| `model/` | reference model of the receive path and its self-test; `make_cases.py` writes `tests/cases/model_*.hex` |
| `doc/` | specification, interface, stream format, review table, floorplans, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl per level, shared scan scripts |
| `scripts/` | own checks |
| `designs/`, `signoff/` | sign-off configuration per level; `*.limits.toml` are locked |
| `runs/` | run table, run records, layout pictures |

## Known weaknesses

- The lane codes in the markers' unique bytes are the project's own
  (doc/stream.rst) and have not been checked against the standard's table.
  A search of public documentation found no table of the unique bytes for
  400GBASE-R or 800GBASE-R lanes: vendor guides (AMD PG369 "400GE for
  Ethernet Mode", PG457 "Configuration Ports", Intel F-Tile Ethernet Hard IP)
  give the marker layout and refer to IEEE Std 802.3 for the values, and
  ITU-T G.709 Annex E tabulates only 40GBASE-R and 100GBASE-R. The vendor
  layout also shows UP0 fixed per lane, which the testbench randomises.
- Surviving mutants are listed in each `signoff --only mutants` run's
  mutants.csv. A probe run, not kept, once dropped markers on all 32 lanes at
  once and saw one lane count a lock loss after runs of at most three missed
  markers. The test `marker_drop_all` (run after `test=period` with
  `+then=marker_drop_all`, since a bench may have twelve runs) now drops
  markers on all 32 lanes at once (six rounds of plans, at 180 ns of skew)
  and passes on seeds 1 to 3; it
  fails as it should on a plan with a run of four (`+drop_plan=00000f00`).
  The probe's result was not reproduced and its cause is not known.
- Words that a lane produces before it locks are not observable at the ports,
  so no test covers them.
- The top's one finished route (top-route-2) was made on the older outline
  from the tree of top-cts-1 with the later pre-tree repairs applied to it
  (flow/pcs_rx/tree_eco.tcl), and ran two detailed-route passes to land in
  time. It left 100,952 violations over the SRAM row and the logic band,
  where its global route overflowed by 79,765, and the lvs, routing and drc
  checks fail on them. The present flow's route (top-route-3) starts from a
  global route of 20 overflow, but its M2 reserve was cut to 0.15 to reach
  that, and its detailed route stalled at 35,581 violations in its third
  pass. With M2 back at 0.30 the global route ends at 44 overflow on the
  placement (top-grt-20) and 195 on the tree (top-grt-21), over the flow's
  limit of 100.
- The strip above the partitions is still the top's tightest wiring. Its
  worst cut needs 0.92 of its horizontal tracks (wire plan on top-place-15),
  because the reorder's middle stage broadcasts every ingress word to every
  column. Global route reaches 21 overflow on the tree only with M4 and M6
  given all their tracks and M2 85% of them, so the detailed router has less
  reserve there than the platform's figures would leave it, and the route of
  top-route-3 started against the gate of no overflow.
- The outline is 3.10:1, further from the specified 4.5:1 than before,
  because the logic band that the routing needs sets the height and the area
  goal then sets the width.
- Placement alone moves the top's figures a long way: on one netlist the
  placed WNS read -180.7 and -80.7 ps with two placer step limits, and on the
  same RTL the global-route overflow without a tree read 65,127 and 175,738.
- Hold repair after the top's tree takes about one HB4xp67 delay cell per
  endpoint (10,092 on 9,920 endpoints in top-cts-12), 8.11% of the cell area
  against the 10% share. About half of those endpoints are scan links, which
  are stitched by location before the tree, and the worst ones sit at
  read-address registers that the skew schedule clocks apart from their
  neighbours.
- The SerDes inputs meet hold at the top's tree (top-cts-7) since the
  partition budgets them from its lane clock pin. No routed top confirms it
  yet.
- The databases of top-place-9 to top-grt-8 were lost with the machine that
  held them. top-place-12, top-cts-8 and top-grt-12 rebuilt them and gave the
  same figures, so the top's flow repeats exactly at its thread counts.
- The flat timing of the shift mode has not been run with the script that
  applies each partition's exceptions, and no flat timing has been run on
  the present flow, which has no routed top.
- The skew schedule held at the tree (96 of 96 offsets within 15 ps) and
  not after routing (19 of 96, top-route-2), since the routed tree's mean
  arrival and skew moved far from the estimate.
- Flow steps that the top's route skipped to land in time: repair after
  global route (`SKIP_INCREMENTAL_REPAIR=1` on the command line) and passes
  2 to 9 of detailed routing. The flow's own settings keep both.
