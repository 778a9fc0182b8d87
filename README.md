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

The lane partition is **signed off**: `signoff run` gives SIGNOFF PASS on
its routed database and GDS (lane-route-3). The top is **not signed off**. It
has its clock tree, skew schedule and global route, but no detailed route,
GDS or whole `signoff run` yet. Open items stand in `signoff/pending` with
their figures. The RTL is frozen at commit 1ebb28f; a later RTL change needs a
reason from a report, a review finding or a failing test, given in its commit
message.

## Targets and results

Figures name the run and commit that made them; `runs/runs.rst` has the table
of runs and a record of each run that decided something. Top figures before
routing use placement parasitics and the SRAM's typical-only view, so they are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks | lane-route-3, 1ebb28f (record at 644d584) |
| sign-off, top | SIGNOFF PASS | not run: the top stops after global route | top-grt-1 |
| function, 12 bench runs | every run passes | 12 of 12 pass on RTL; 17 of 17 bench items and 24 gate-level runs pass in the partition's sign-off | lane-route-3 |
| throughput | at least 62.4 rows per 100 core cycles | 62.5 | `test=workload`, lane-route-3 |
| coverage | 90% of lines and branches | 100% lines, 99.2% branches | lane-route-3 sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition 26 of 30, 14 of 20; top 26 of 30, 16 of 20 (c2718e4) | lane-route-3, c2718e4 |
| setup, partition | no negative slack at SS | +86 ps (worst mode and corner) | lane-route-3 sign-off |
| hold, partition | no negative slack at SS and FF, both modes | +5.8 ps (shift, FF), +12.8 ps (functional, FF) | lane-route-3 sign-off |
| setup, top | no negative slack at SS | -168 ps after placement; -72 ps on 4 endpoints after the tree and repair | top-place-5, top-cts-1 |
| hold, top | no negative slack at SS and FF | -416 ps after the tree and repair (partition 7's ring clock pin) | top-cts-1 |
| insertion, `core_clk` | 600 ps within 5% through the hierarchy | 710.5 ps (partition's own 380 ps, routed) | top-cts-1 (`make top-clock-report`) |
| insertion, `lane_clk` | 350 ps within 5% | partition 341.4 ps routed; 386.9 ps through the hierarchy, estimated at the top's tree | lane-route-3, top-cts-1 |
| skew | 100 ps `core_clk`, 80 ps `lane_clk` | partition 4.2 and 8.0 ps; top `core_clk` 240.1 ps | lane-route-3, top-cts-1 |
| scheduled offsets | at most 150 ps, within 15 ps of target after routing | 96 of 96 within 15 ps at the tree (not yet routed) | top-cts-1, doc/skew_schedule.rst |
| hold-buffer share | under 8% partition, 10% top | partition 3.44%; top 9.79% at the tree | lane-route-3, top-cts-1 (`make lane-shares top-shares`) |
| SLVT share | at most 32% of cells | partition 11.15%; top 7.69% | lane-route-3, top-cts-1 |
| static IR drop | 1.0% partition, 2.0% top, per rail | partition 0.19%; top not analysed | lane-route-3 sign-off |
| scan chains | at most 600 flops, one root each | partition 8 chains, 257 to 467 flops, shifted through on the final netlist; top 26 chains of 586 to 587 and 399 | lane-route-3 (`make scan-shift-lane`), top-place-5 |
| four-state reset | no control output unknown after reset | every control output known, top and partition (Icarus, RTL) | `make reset-x`, RTL of 1ebb28f |
| flat timing | both modes, SS and FF, across the hierarchy | partition alone: all four sessions met; top not run (no routed top) | `make flat-timing-lane`, lane-route-3 |
| outline | about 4.5:1 | 568.9 x 149.6 um, 3.80:1 | top-place-5, doc/spec.rst |
| utilization | 58% partition, 52% top to start | partition 56.9% at floorplan, 61.1% routed; top 29.0% of the area it owns at synthesis | lane-route-3, top-place-5 |
| global route | no overflow | partition 0; top 78,325 | lane-route-3, top-grt-1 |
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
four-state reset check (`reset-x`). It takes hours. Each own check is seen to
fail on its bad inputs in `measures-bad`, `flat-timing-bad`, `sims-bad` and
`top-skew-bad`. Each level's flow starts again when the content of one of its
inputs changes.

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
- Surviving mutants are listed in each `signoff --only mutants` run's
  mutants.csv. A probe run (not part of the bench) that dropped markers on all
  32 lanes at once saw one lane count a lock loss after runs of at most three
  missed markers (seed 1). The cause has not been found, and the bench checks
  such runs on one lane per partition only.
- Words that a lane produces before it locks are not observable at the ports,
  so no test covers them.
- The top has not been routed in detail. Its clock tree misses the insertion
  and skew targets, and hold after the tree misses by 416 ps
  (runs/top_route.rst, signoff/pending).
- The top's run that gave the figures above was placed with the views of
  lane-route-2 and built its tree with those of lane-route-3 (the same LEF);
  `make signoff` uses lane-route-3's throughout.
- Flat timing reads the partitions' netlists, but the top's shift-mode SDC
  names its hold cuts at the top's own pins only, so in a flat run the cuts
  inside the partitions are not applied.
- The skew schedule is measured at the tree, before routing, and the 15 ps
  window is a target after routing.
