# Daventry-PCS

Daventry-PCS is the 800GBASE-R receive PCS of an 800G NIC, in ASAP7 at a core
clock of 1.0625 GHz: eight hardened lane partitions (`pcs_lane`) under a top
(`pcs_rx`) with 32 deskew SRAMs. **Neither level is signed off on the
present RTL.** Commit a28a947 mends five faults seen at the ports of `pcs_rx`
(ring reset and lock-loss count, ring framing after a ring reset, the
lane-number check on a slipped lane, committed settings after a ring reset,
and the top's `AM_ROWS` range); each has a bench test that fails on the RTL
before it and passes after (d8646cf). On that RTL, record-4
(runs/record.rst) laid out both levels: the partition routes clean and its
sign-off passes 26 checks and fails only mutants (25 of 30 caught, one short
at both levels, so listed in `signoff/pending`). The top's base flow routes to GDS (setup -67.02 ps by
the flow's report), but ECO round one's route stalls at 4,782 violations in
the logic band above the SRAM row, so there is no routed top of the present
RTL, and the top's later rounds, sign-off and the own checks on it have not
run. Every top figure below therefore comes from top-eco-10 (437f2f4), on
the RTL before a28a947. There the top's whole `signoff run` gives SIGNOFF
OPEN: 28 checks pass and only the die-area goal is open (92,364 um2 against
at most 85,200), because the strip's wiring needs a taller logic band than a
die within the goal holds with this reorder network. Besides the goal, these
items stand open in `signoff/pending`, with top-eco-10's figures: the outline
ratio (2.86:1 against about 4.5:1), the top's utilization (24.0% against 52%
to start), a global-route overflow of 3 before detailed routing (gate:
none), the SerDes input share in the top (56 to 61 ps against 40),
`core_clk` insertion and skew through the hierarchy (679.6 ps against 600,
154.6 ps against 100), `lane_clk` insertion through the hierarchy (382.8 to
384.5 ps against 350), flat timing (func SS hold -3.9 ps on 25 SerDes
inputs) and the routed skew schedule (85 of 96 offsets within 15 ps). The
best routed database is top-eco-10's third ECO round (variant `eco3`), built
from the RTL before a28a947 (437f2f4, and record-1 to record-3 up to round
two). No record run of
`make signoff` has reached the top's sign-off: the machine's cache did not
survive between sessions, and a whole run takes longer than a session.

<img src="runs/pcs_rx_routed.png" alt="pcs_rx routed after the ECO (top-eco-10)" width="720">

The partitions take the 160-bit SerDes lanes on the south edge, split each
into four PCS lanes, lock them on their alignment markers and hand aligned
words to the core clock. The top deskews the 32 PCS lanes in the SRAM FIFOs,
puts them in logical order through a Clos network and sends RS(544,514)
codewords to the NIC's decoder on the north edge. The corrected 257-bit
blocks come back, and the top removes markers, descrambles and transcodes
them into the 66-bit block stream for the MAC on the east edge
(doc/spec.rst, doc/interface.rst). The RTL was frozen at commit 1ebb28f; a
later RTL change needs a reason from a report, a review finding or a failing
test, given in its commit message, as a28a947 gives one for each of its five
mends.

## Targets and results

Figures name the run and commit that made them; `runs/runs.rst` has the table
of runs and a record of each run that decided something. Top figures before
routing use placement parasitics and the SRAM's typical-only view, so they are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL on the present RTL: 26 checks pass, mutants 25 of 30 (pending); SIGNOFF PASS, 27 checks, on the RTL before a28a947 | record-4 at 2b5e64a (runs/record.rst); lane-route-5, 4825980 |
| sign-off, top | SIGNOFF PASS | not run on the present RTL (ECO round one's route stalled, record-4); SIGNOFF OPEN on the RTL before a28a947: 28 checks pass, slack, clocks, routing, drc, lvs, ir and levels among them; goals (die area) open | top-eco-10, 437f2f4 (runs/top_eco.rst, runs/signoff.csv) |
| function, 12 bench runs | every run passes | 12 of 12 pass on the RTL of a28a947 with the bench of d8646cf, five of them with a second step (`+then`) for the five mended faults, each seen to fail on the RTL before a28a947; 17 of 17 bench items and 24 gate-level runs pass in the partition's sign-off | record-4's partition sign-off at 2b5e64a; `make ci` at 2b5e64a |
| throughput | at least 62.4 rows per 100 core cycles | 62.5 | `test=workload`, lane-route-5 and record-4 |
| coverage | 90% of lines and branches | 100% lines, 99.2% branches | lane-route-5 sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition 25 of 30 (missed), control passes; top 25 of 30 (missed), control passes; the draw follows the RTL and changed with a28a947 (signoff/pending) | `make ci` at 2b5e64a |
| setup, partition | no negative slack at SS | +67.5 ps (worst mode and corner) | lane-route-5 sign-off |
| hold, partition | no negative slack at SS and FF, both modes | +9.0 ps (worst mode and corner) | lane-route-5 sign-off |
| setup, top | no negative slack at SS | +11.1 ps in func at SS (`fec_data[598]` to its `block_rx` register); top-eco-6 read -3.1 ps, top-route-4 and top-route-5 -22.9 ps, codeword outputs -59.2 ps | top-eco-10 sign-off (runs/top_eco.rst) |
| hold, top | no negative slack at SS and FF | +4.8 ps at FF in shift, +5.1 ps in func (`fec_data[686]` to its `block_rx` register), +19.1 ps at SS; shift-mode chain outputs met (-103.9 ps in top-route-4); top-eco-9 read +0.7 ps, top-eco-6 -2.8 ps | top-eco-10 sign-off |
| insertion, `core_clk` | 600 ps within 5% through the hierarchy | 679.6 ps routed | top-eco-10 (`make top-clock-report`) |
| insertion, `lane_clk` | 350 ps within 5% | partition 293.1 ps routed (270.5 ps without the SDC's pin driver); 382.8 to 384.5 ps through the hierarchy routed | lane-route-5 (`make lane-clock-report`), top-route-4 |
| skew | 100 ps `core_clk`, 80 ps `lane_clk` | partition 4.2 and 8.6 ps; top `core_clk` 154.6 ps through the hierarchy routed (132.0 ps before the ECO); sign-off's clocks check passes (port-register skew within 47.1 ps), `lane_clk` 8.6 ps | lane-route-5, top-eco-10 |
| scheduled offsets | at most 150 ps, within 15 ps of target after routing | 85 of 96 within 15 ps routed, 95 of 96 at the tree | top-eco-10 (doc/skew_schedule.rst) |
| hold-buffer share | under 8% partition, 10% top | partition 4.73% (1,282 buffers); top 8.86% routed (11,664 cells, the ECO's delay cells included) | lane-route-5, top-eco-10 (`make lane-shares top-shares`) |
| SLVT share | at most 32% of cells | partition 11.15%; top 8.51% | lane-route-5, top-eco-10 |
| static IR drop | 1.0% partition, 2.0% top, per rail | partition 0.19%; top 1.34% VSS (8.46 mV), 1.2% VDD, at 214.6 mW at SS, of which 55.9 mW are the eight partitions' own sign-off figures (top-route-4's 158.4 mW counted them at 0; doc/integration.rst) | lane-route-5, top-eco-4 sign-off |
| scan chains | at most 600 flops, one root each | partition 8 chains, 257 to 467 flops; top 26 chains of 586 to 587 and 399; all 90 shifted through on the final netlists (787 cycles) | lane-route-5 (`make scan-shift-lane`), top-eco-10 (`make scan-shift-top`) |
| four-state reset | no control output unknown after reset | every control output known, top and partition (Icarus, RTL) | `make reset-x`, RTL of a28a947 (run at 2b5e64a) |
| flat timing | both modes, SS and FF, across the hierarchy | partition alone: all four sessions met; top, with each partition's exceptions: every port counted from the top's own registers: shift met at SS and FF (hold +19.1 and +0.6 ps); func FF met (hold +2.1 ps); func SS setup +10.8 ps, hold -3.9 ps on 25 SerDes inputs (real paths, signoff/pending) | `make flat-timing-lane`, lane-route-5; `make flat-timing` at bac681f, top-eco-10 |
| outline | about 4.5:1 | 513.65 x 179.82 um, 2.86:1; 4.38:1 tried with a 72.1 x 67.0 um partition (runs/top_attempts.rst) | top-route-4, doc/top_floorplan.rst |
| die area | at most 85,200 um2 (sign-off goal) | 92,364 um2; within the goal, global-route overflow 43 at best (gap0_d50) | top-route-4 sign-off (`pcs_rx:goals` pending), runs/top_attempts.rst |
| utilization | 58% partition, 52% top to start | partition 56.9% at floorplan, 61.9% routed (lane-route-5); top 24.0% of the area it owns at synthesis, 31.1% after the ECO | lane-route-3, top-place-18, top-eco-4 |
| global route | no overflow | partition 0; top 3 on its tree by the congestion report (30 by the router's table), then 0 detailed-route violations | lane-route-5, top-route-4 (runs/top_outline.rst) |
| latency, read enable to codeword | at most 5 core cycles | 3 by construction | RTL |

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through global placement with its constraint, floorplan and scan checks,
`signoff run --early` on both levels, and the bad-input cases of the ECO's
route and slew report readers (`top-eco-bad`). It takes 10 to 15 minutes.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the top's ECO stage on
its routed database in three rounds, runs the whole `signoff run` on each
level (recording its figures in runs/signoff.csv), and then the project's own
checks: hold-buffer and SLVT shares and utilization (`lane-shares`,
`top-shares`), clock insertion, skew and the skew schedule
(`lane-clock-report`, `top-clock-report`, which writes doc/skew_schedule.rst
with each offset's sinks, target, routed figure and reason), flat timing
across the hierarchy (`flat-timing`), scan shift through every chain
(`scan-shift-lane`, `scan-shift-top`) and the four-state reset check
(`reset-x`). An own check fails when one of its figures misses its target,
after it has written its report (and doc/skew_schedule.rst). With the misses
held in `signoff/pending` (`core_clk` insertion and skew, `lane_clk`
insertion, the routed skew schedule and flat timing's func SS hold),
`make signoff` therefore exits non-zero once the own checks have reported
them. It runs two jobs side by side (the partition's sign-off and own
checks beside the top's flow, the top's own checks beside its sign-off), and
takes hours. In record-4 (a28a947, two jobs) the partition's flow took 23
min and its sign-off 62 min beside the top's flow, and the top's flow 2 h 10
min; in record-3 (1fc4f9b) ECO rounds one and two took 62 and 61 min, and the
closure runs' top sign-off took 38 to 64 min at 10 jobs. A whole run needs
about 6 h 30 min on this machine (runs/record.rst). Every step
runs even when an earlier one fails, and the target fails if any did. Each
level's flow, and each of the top's ECO rounds, starts again only when the
content of one of its inputs changes, so a stopped run resumes from build/.

    make handoff

writes the hand-off views of both levels from the final databases into
build/handoff: merged GDS, LEFs, Liberty at SS, FF and TT, netlists with and
without supply pins, SPEF per corner, SDC by mode, the skew schedule and the
pin order and the routed slack of each interface (doc/port_slack.rst);
doc/integration.rst lists the files. On top-eco-10 it wrote the first 26 in
34 min, and the port slack table's sessions took about 8 min more.

Other targets: `make top-picture` draws the routed top from its GDS;
`make -j4 flat-timing` runs flat timing's four sessions side by side;
`make top-trial TRIAL=<name> TRIAL_ARGS="..."` tries a floorplan of the top in
build/trials/<name> through placement and global route (15 to 25 minutes at
4 threads; runs/top_attempts.rst). Each own check is seen to fail on its bad
inputs in `measures-bad`, `flat-timing-bad`, `sims-bad`, `top-skew-bad`,
`top-eco-bad` and `handoff-bad`. The top's flow stops at a global route whose
overflow is over `GLOBAL_ROUTE_OVERFLOW_LIMIT` (FLW-961); the top's sign-off,
its hand-off views and the checks that need its routed database then fail.
The level rules pass `-o check-klayout` to the flow, so a GDS newer than its
inputs is not written again (the flow's phony check once rewrote the
partition's GDS and broke the top's `levels` check).

The top's ECO stage works on the routed database in three rounds. Each is a
flow variant of its own, legalizes only the cells that it changed, routes
again only the nets that they touch, and hands its database to the flow's
final report and GDS steps (runs/top_eco.rst).

| round | target, variant | script | repairs |
|---|---|---|---|
| one | `top-eco1`, `eco` | flow/pcs_rx/eco.tcl | port registers' clock arrival, slew, clock-pin slew, setup, and hold with the shift mode's chain outputs, on the flow's extraction |
| two | `top-eco2`, `eco2` | flow/pcs_rx/eco.tcl | the same, on round one's extraction |
| three | `top-eco`, `eco3` | flow/pcs_rx/eco_trim.tcl | setup and hold only, in passes: hold repair keeps the setup margin, an input that it leaves short gets a delay cell, and the slack is read again after legalization |

## Tools

All are used where they are installed. `.ci/run` installs `make`, `tcl` and
NumPy when they are missing, and stops when Verilator, Yosys, OpenROAD or
`signoff` is missing.

| tool | use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD flow scripts at `$FLOW_HOME`, ASAP7 platform | synthesis (Yosys), floorplan, placement, clock tree, routing, GDS |
| OpenROAD, OpenSTA, Yosys | flow steps and own checks |
| Verilator 5 | testbench, scan shift simulation |
| Icarus Verilog | four-state reset check |
| Tcl 8.6 (`tclsh`) | the ECO's route- and slew-report readers on their bad inputs (`top-eco-bad`) |
| KLayout | layout pictures |
| Python 3 with NumPy | reference model (`model/`), report generators |

## Closed and open

On the present RTL (a28a947) the partition's layout and 26 of its sign-off
checks are closed (record-4); the rest of this paragraph holds for the RTL
before it. Closed, by `signoff run` on the runs named in the table: the partition
(SIGNOFF PASS, 27 checks); on the top, lock, design, bench, coverage,
mutants, slack in both modes at SS and FF, clocks, electrical, routing, drc,
lvs, ir, power and levels (28 checks). Closed by the project's own checks: the
hold-buffer and SLVT shares of both levels, scan shift through all 90 chains,
the four-state reset, flat timing of the partition alone and of the top in
the shift mode and at FF.

Open on the present RTL: the top's layout (ECO round one's route stalls at
4,782 violations, runs/record.rst), and so the top's sign-off and every own
check on its routed database, and mutants at both levels (25 of 30 each,
`signoff/pending`). Open, each with its figure, cause and the attempts made in
`signoff/pending`: the die-area goal (`pcs_rx:goals`), the outline ratio,
the top's utilization, the global-route overflow of 3, the SerDes input
share, `core_clk` insertion and skew, `lane_clk` insertion, flat timing of
the func mode at SS, and the routed skew schedule. Three attempts at the
die-area goal are in runs/top_attempts.rst; the best within the goal
reached a global-route overflow of 43 (gap0_d50).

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
- The top's routed database (top-route-4) sits on a die of 92,364 um2,
  8.4% over the sign-off goal of 85,200 um2. The strip's east-west wiring
  needs the 56.58 um logic band, because the reorder's middle stage
  broadcasts every ingress word to every column, and within the goal the
  band stops at about 42.6 um, where the detailed route of top-route-3 had
  35,581 violations after three passes. That route was stopped one pass
  before this router's count falls (top-route-4 went from 6,983 to 384 at
  its fourth pass), so whether the narrower band would have routed is not
  known.
- The outline is 2.86:1, further from the specified 4.5:1 than before,
  because the logic band that the routing needs sets the height and the
  partition row the width.
- The codeword output registers stand up to 154 um from their pins on the
  taller band, and the global route's estimate did not show the loss: +0.04
  ps there, -59.2 ps routed (top-route-4). The ECO's two rounds close them
  and every other setup path, but the global route's estimate of the nets
  that an ECO round changes still reads some 15 ps too well: round one
  ended at -9.9 ps by sign-off where its own estimate read +0.4 ps, and the
  second round was needed (runs/top_eco.rst).
- Round two of top-eco-6 read its worst hold as -1.3 ps at `fec_data[723]`
  and stopped there (RSZ-0064), while sign-off read -2.8 ps at
  `fec_data[600]` and setup -3.1 ps at `fec_data[366]`. With both corners
  loaded, a session on sign-off's database and extraction reads every
  `fec_` endpoint within 0.6 ps of sign-off, so the gap was the round's
  own: its hold repair had no setup margin, and its legalization moved the
  new cells (up to 26.9 um) after the last reading. Round three mends both
  and closed slack on top-eco-9 with one buffer removed and two delay
  cells added, but left `fec_data[729]` at +0.7 ps of hold,
  since its delay cells went only to inputs below zero. Given to every
  input under the 5 ps margin, 17 delay cells brought hold to +4.8 ps at
  FF (top-eco-10, runs/top_eco.rst).
  Hold repair itself made no change on the 17 `fec_` inputs under its
  5 ps margin (RSZ-0064), though each has over 116 ps of setup at SS; why
  was not read.
- The same passes in round one (5d7f294, 1eb5a73), where they changed over
  1,000 cells, stopped twice in the route on a pin without access,
  `u_deinterleave.cw_data[1101]$_DFF_P_/SI` (DRT-1231), and both retries
  stalled at 330 violations (top-eco-7, top-eco-8). Why that pin lost its
  access was not read. The passes now run only after round two, where they
  change a few cells.
- Rounds one and two take their procedures and route from
  flow/pcs_rx/eco_lib.tcl since 437f2f4. The record run (record-1,
  runs/record.rst) rebuilt both through it and repeated top-eco-5 and
  top-eco-6 in every figure read, the flow's final report included
  (-14.45 and -8.82 ps).
- The lookup of a pin named in DRT-1231 stripped the escaped brackets from
  the database's name and so could not find any bracketed pin. It is
  mended; a start of the rework just before top-eco-7 was the first to
  stop there (runs/top_eco.rst).
- The slew miss of `scan_in_buffer_55` (331.8 ps in top-eco-4) did not
  recur: on the rebuild, `repair_design` left no pin over its limit in
  either round (round two cleared the two misses of its extraction, where
  top-eco-4's left one), so the ECO's new slew step, written for it, added
  no buffer and has not yet been seen to act on a real miss. Why
  `repair_design` now clears it was not read.
- An ECO session reads its script as it runs: an edit of eco.tcl during
  round one stopped that session after its last write (runs/top_eco.rst).
- Placement alone moves the top's figures a long way: on one netlist the
  placed WNS read -180.7 and -80.7 ps with two placer step limits, and on the
  same RTL the global-route overflow without a tree read 65,127 and 175,738.
- Hold repair after the top's tree takes about one HB4xp67 delay cell per
  endpoint (9,709 hold cells at top-route-4's tree, 11,117 routed, 8.51% of
  the cell area against the 10% share). About half of those endpoints are
  scan links, which are stitched by location before the tree.
- The databases of top-place-9 to top-grt-8 were lost with the machine that
  held them. top-place-12, top-cts-8 and top-grt-12 rebuilt them and gave the
  same figures, so the top's flow repeats exactly at its thread counts.
- Flat timing of the top in the func mode at SS misses hold by 3.9 ps on 25
  SerDes inputs (top-eco-10, `make flat-timing` at bac681f): the data reach
  the partition pin through the top's port buffer at 84.3 ps, and the top's
  three lane-clock delay buffers bring the clock there at 97.0 ps. Sign-off
  times the same path through the partition's SS view at +27.5 ps, about
  31 ps better than the netlist. Until bac681f the flat sessions took the
  ports' reference register among all the registers that they saw, mostly
  the partitions', which showed shift-mode hold misses of up to 259.2 ps
  and hid these 25.
- The port slack sessions of `make handoff` (scripts/handoff/port_slack.tcl)
  also replace that helper's macro list (`clock_arrival::macros`) in their
  own session, since sta has no database to find the SRAMs and partitions
  in, and they time the kit's clock gate from a copy of its Liberty without
  the arc condition that turns it off while `scan_en` is high. A renamed
  procedure or a changed library text stops the session.
- The flat sessions count the top's ports from its own registers by wrapping
  a procedure of the sign-off SDC helper (`clock_arrival::latencies`) inside
  their own session only. If the helper renames it, the session stops on its
  partition-reference check rather than passing.
- The skew schedule held at the tree (95 of 96 offsets within 15 ps), for
  83 of 96 after routing (top-route-4) and for 85 of 96 after the ECO
  (top-eco-4), which trims no offset.
