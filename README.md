# Daventry-PCS

Daventry-PCS is the 800GBASE-R receive PCS of an 800G NIC, in ASAP7 at a core
clock of 1.0625 GHz: eight hardened lane partitions (`pcs_lane`) under a top
(`pcs_rx`) with 32 deskew SRAMs. Both levels are laid out from the present
RTL (record-5, runs/record.rst). The partition is signed off: **SIGNOFF PASS,
27 checks.** The top's `signoff run` gives **SIGNOFF FAIL: 27 checks pass, and only clocks fails (the clock-pin slew of 2 of 15,079 pins at TT, 63.5 ps against 60) with the die-area goal open**. Open in
`signoff/pending`, each with its figure and cause: that clock-pin slew (`pcs_rx:clocks`, listed after the run), the die-area goal (92,364 um2 against at most 85,200), the outline ratio (2.86:1 against about 4.5:1), the top's utilization (30.7% routed against 52% to start), a global-route overflow of 2 before detailed routing, the SerDes input share in the top, `core_clk` insertion and skew through the hierarchy (677.1 ps against 600, 133.5 ps against 100), `lane_clk` insertion through the hierarchy (384.9 to 386.5 ps against 350), flat timing (func SS hold -7.5 ps on 104 SerDes inputs) and the routed skew schedule (84 of 96 offsets within 15 ps).

<img src="runs/pcs_rx_routed.png" alt="pcs_rx routed after ECO round four (record-5)" width="720">

The partitions take the 160-bit SerDes lanes on the south edge, split each
into four PCS lanes, lock them on their alignment markers and hand aligned
words to the core clock. The top deskews the 32 PCS lanes in the SRAM FIFOs,
puts them in logical order through a Clos network and sends RS(544,514)
codewords to the NIC's decoder on the north edge. The corrected 257-bit
blocks come back, and the top removes markers, descrambles and transcodes
them into the 66-bit block stream for the MAC on the east edge
(doc/spec.rst, doc/interface.rst). The RTL was frozen at commit 1ebb28f; a
later RTL change needs a reason from a report, a review finding or a failing
test, given in its commit message.

## Targets and results

Figures name the run and commit that made them; `runs/runs.rst` has the table
of runs and a record of each run that decided something. record-5 laid out
the present RTL: the partition's flow and the top's base flow of record-4
(a28a947, whose flow inputs are those of the present commit), then the
top's four ECO rounds, the sign-off of both levels and the own checks
(runs/record.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | record-5, 85792d9 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, slack, electrical, routing, drc, lvs, ir, power, mutants and levels among them; clocks fails on clock-pin slew at TT (63.5 ps against 60, 2 pins; pending since); goals (die area) open | record-5, e075974 |
| function, 12 bench runs | every run passes | 12 of 12 at both levels, eight with a second step (`+then`); 17 of 17 bench items in the partition's sign-off, 24 of 24 in the top's, and 24 gate-level runs at each level | record-5 |
| throughput | at least 62.4 rows per 100 core cycles | 62.5 | `test=workload`, record-5 |
| coverage | 90% of lines and branches | 100% lines, 99.2% branches | record-5 |
| mutants | 26 of 30, 14 of 20 in control | partition 27 of 30, control 16 of 20; top 27 of 30, control 17 of 20 | record-5 |
| setup, partition | no negative slack at SS | +59.0 ps (worst mode and corner) | record-5 |
| hold, partition | no negative slack at SS and FF, both modes | +13.5 ps (worst mode and corner) | record-5 |
| setup, top | no negative slack at SS | +10.6 ps in func at SS (`u_block_rx.data_in[603]`) | record-5 |
| hold, top | no negative slack at SS and FF | +2.2 ps at FF in both modes (an input of the SRAM of deskew lane 31), +11.7 ps at SS; `scan_out[63]` no longer among the five worst shift-mode endpoints at FF (the fifth +6.0 ps) after round four, -1.1 ps after round three | record-5 |
| insertion, `core_clk` | 600 ps within 5% through the hierarchy | 677.1 ps routed | record-5 (`make top-clock-report`) |
| insertion, `lane_clk` | 350 ps within 5% | partition 295.3 ps routed; 384.9 to 386.5 ps through the hierarchy routed | record-5 (`make lane-clock-report top-clock-report`) |
| skew | 100 ps `core_clk`, 80 ps `lane_clk` | partition 3.6 and 7.7 ps; top `core_clk` 133.5 ps through the hierarchy routed, `lane_clk` 7.6 to 7.7 ps; sign-off's clocks check fails on clock-pin slew alone (63.5 ps at TT against 60 at `u_check.lane_code[139]`), its port-register skew item passes | record-5 |
| scheduled offsets | at most 150 ps, within 15 ps of target after routing | 84 of 96 within 15 ps routed (doc/skew_schedule.rst) | record-5 |
| hold-buffer share | under 8% partition, 10% top | partition 4.75% (1,293 buffers); top 7.69% routed (9,870 cells) | record-5 (`make lane-shares top-shares`) |
| SLVT share | at most 32% of cells | partition 11.79%; top 8.73% | record-5 |
| static IR drop | 1.0% partition, 2.0% top, per rail | partition 0.23% VDD, 0.19% VSS; top 1.19% VDD (7.51 mV), 1.34% VSS (8.41 mV) | record-5 sign-off |
| power | reported | partition 6.94 mW; top 213.9 mW at SS, the eight partitions counted at their own 6.94 mW | record-5 sign-off |
| scan chains | at most 600 flops, one root each | partition 8 chains; top 26 chains of at most 587; all 90 shifted through on the final netlists (787 cycles) | record-5 (`make scan-shift-lane scan-shift-top`) |
| four-state reset | no control output unknown after reset | every control output known, top and partition (Icarus, RTL) | record-5 (`make reset-x`) |
| flat timing | both modes, SS and FF, across the hierarchy | partition alone: all four sessions met (hold +13.5 ps at least); top, with each partition's exceptions: func SS setup +9.7 ps, hold -7.5 ps on 104 SerDes inputs (pending); func FF +201.7 and +2.2 ps; shift SS +89.5 and +26.6 ps; shift FF +457.5 and +1.4 ps | record-5 (`make flat-timing-lane flat-timing`) |
| outline | about 4.5:1 | 513.65 x 179.82 um, 2.86:1; 4.38:1 tried with a 72.1 x 67.0 um partition (runs/top_attempts.rst) | record-5, doc/top_floorplan.rst |
| die area | at most 85,200 um2 (sign-off goal) | 92,364 um2; within the goal, global-route overflow 43 at best (gap0_d50) | record-5 (`pcs_rx:goals` pending), runs/top_attempts.rst |
| utilization | 58% partition, 52% top to start | partition 56.9% at floorplan, 62.3% routed; top 24.0% of the area it owns at synthesis, 30.7% routed | lane-route-3, top-place-18, record-5 |
| global route | no overflow | partition 0; top 2 on its tree (FLW-0960), then 0 detailed-route violations | record-4's base flow, reused by record-5 |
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
its routed database in four rounds, runs the whole `signoff run` on each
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
takes hours: the partition's flow 23 min and the top's flow 2 h 10 min
(record-4), the four ECO rounds 2 h 26 min and the top's sign-off with the
own checks 1 h 2 min (record-5), about 6 h in all on this machine
(runs/record.rst). Every step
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

The top's ECO stage works on the routed database in four rounds. Each is a
flow variant of its own, legalizes only the cells that it changed, routes
again only the nets that they touch, and hands its database to the flow's
final report and GDS steps (runs/top_eco.rst). A route that stops on a pin
without an access point (DRT-1231) ends its session, and flow/pcs_rx/eco_route.tcl
routes again in a new one with that cell's nets freed, up to
`ECO_ROUTE_ATTEMPTS` times.

| round | target, variant | script | repairs |
|---|---|---|---|
| one | `top-eco1`, `eco` | flow/pcs_rx/eco.tcl | port registers' clock arrival, slew, clock-pin slew, setup, and hold with the shift mode's chain outputs, on the flow's extraction |
| two | `top-eco2`, `eco2` | flow/pcs_rx/eco.tcl | the same, on round one's extraction |
| three | `top-eco3`, `eco3` | flow/pcs_rx/eco_trim.tcl | setup and hold only, in passes: hold repair keeps the setup margin, an input that it leaves short gets a delay cell, and the slack is read again after legalization |
| four | `top-eco`, `eco4` | flow/pcs_rx/eco_port_hold.tcl | a delay cell ahead of the port buffer of each chain output under 8 ps of shift-mode hold |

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

Closed, by `signoff run` on record-5's layout of the present RTL: the
partition (SIGNOFF PASS, 27 checks); on the top, 27 checks, among them lock, design, bench, coverage, mutants, slack in both modes at SS and FF, electrical, routing, drc, lvs, ir, power and levels; its clocks check fails on the clock-pin slew of two pins at TT. Closed by
the project's own checks on the same layout: the hold-buffer and SLVT shares
of both levels, the partition's clock insertion and skew, scan shift
through all 90 chains, the four-state reset, flat timing of the partition
alone and of the top in the shift mode and at FF.

Open, each with its figure, cause and the attempts made in
`signoff/pending`: the clock-pin slew at TT (`pcs_rx:clocks`), the die-area
goal (`pcs_rx:goals`), the outline ratio,
the top's utilization, the global-route overflow of 2, the SerDes input
share, `core_clk` insertion and skew through the hierarchy, `lane_clk`
insertion through the hierarchy, flat timing of the func mode at SS (hold
-7.5 ps on 104 SerDes inputs), and the routed skew schedule (84 of 96
offsets). Three attempts at the die-area goal are in runs/top_attempts.rst;
the best within the goal reached a global-route overflow of 43 (gap0_d50).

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
  mutants.csv. In record-5 three of 30 survive at each level. In the
  partition: `flush_seen` stuck at 1 in `lane_reset_control.v`'s flush echo,
  a constant of `am_search.v`'s reset condition inverted for `hit_seen` in
  lane 3, and `commit_seen` inverted in `lane_config_shadow.v`'s copy
  condition. In the top: a match bit of `am_search.v` stuck at 0 in
  `u_lane_4`, `commit_copy` stuck at 0 in `u_lane_4`, and `aligned_valid`
  stuck at 1 in `u_lane_7`. The two commit mutants change when a copy is
  taken but, as read in an earlier session, stay inside the documented copy
  time of 8 cycles; `aligned_valid` stuck at 1 should only change words
  before alignment, which the ports do not show (below). The other three
  were not read.
- A probe run, not kept, once dropped markers on all 32 lanes at
  once and saw one lane count a lock loss after runs of at most three missed
  markers. The test `marker_drop_all` (run after `test=period` with
  `+then=marker_drop_all`, since a bench may have twelve runs) now drops
  markers on all 32 lanes at once (six rounds of plans, at 180 ns of skew)
  and passes on seeds 1 to 3; it
  fails as it should on a plan with a run of four (`+drop_plan=00000f00`).
  The probe's result was not reproduced and its cause is not known.
- Words that a lane produces before it locks are not observable at the ports,
  so no test covers them.
- The top sits on a die of 92,364 um2 (record-5, the floorplan of top-route-4),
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
- A round's route can stop on a pin without an access point (DRT-1231) on a
  net that the round did not touch, beside a changed cell: `u_deinterleave.cw_data[1101]$_DFF_P_/SI`
  in top-eco-7 and top-eco-8, `u_reorder.egress[5].output_port[1].word[15]$_DFF_P_/SE`
  in record-4 and record-5. Retried in the same session the route stalled
  (at 330 and 4,782 violations); in a new session with that cell's nets
  freed it routed (record-5). Why the pin loses its access was not read.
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
- Flat timing of the top in the func mode at SS misses hold by up to 7.5 ps
  on 104 SerDes inputs (record-5, `make flat-timing`): the data reach the
  partition pin through the top's port buffer before the top's lane-clock
  delay buffers bring the clock there. Sign-off times the same paths through
  the partition's SS view and passes them. Until bac681f the flat sessions
  took the ports' reference register among all the registers that they saw,
  mostly the partitions', which showed shift-mode hold misses of up to 259.2
  ps and hid these.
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
- The skew schedule held at the tree (95 of 96 offsets within 15 ps on
  top-route-4), for 84 of 96 after record-5's routing and ECO, which trims no
  offset.
- Round three's session read the shift-mode hold of `scan_out[63]` at -1.0 ps
  before its hold repair and not among its misses once legalized, and sign-off
  read -1.1 ps on the routed result. Round four gives the chain outputs a
  margin of 8 ps of their own; why the route of round three's 8 nets moved
  that output was not read.
