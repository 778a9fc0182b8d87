# Daventry-PCS

Daventry-PCS is the 800GBASE-R receive PCS of an 800G NIC, in ASAP7 at a core
clock of 1.0625 GHz: eight hardened lane partitions (`pcs_lane`) under a top
(`pcs_rx`) with 32 deskew SRAMs. Both levels are laid out from the present
RTL. The partition is signed off: **SIGNOFF PASS, 27 checks** (record-5).
The top's signed-off layout is record-5's round six, whose `signoff run`
gives **SIGNOFF OPEN, 28 checks pass**: it is not signed off, and the only
check that it leaves open is the die-area goal (92,364 um2 against at most
85,200). The present scripts mend a slow clock pin in the ECO by a stronger
leaf driver or a copy of it, not by a buffer in front of the pin, and
record-6 is the layout that they make (runs/record.rst): its clock report
after round six reads `core_clk` skew through the hierarchy at 133.2 ps,
against 154.8 ps on record-5. Its sign-off, hand-off, flat timing and scan
shift have not been run. The other items in `signoff/pending`, each with its figure and
cause, are the project's own targets: the outline ratio (2.86:1 against
about 4.5:1), the top's utilization, a global-route overflow of 2 before
detailed routing, the SerDes input share in the top (39.7 to 42.8 ps against
40 ps, record-5), `core_clk` insertion and skew through the hierarchy
(677.0 ps against 600 ps, skew 133.2 ps against 100 ps, record-6 round
six), and the routed skew schedule (94 of 96 offsets within 15 ps).

<img src="runs/pcs_rx_routed.png" alt="pcs_rx routed after ECO round six" width="720">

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

Figures name the run that made them; `runs/runs.rst` has the table of runs
and a record of each run that decided something. The signed-off layout is
record-5's: the partition's flow and the top's base flow of record-4
(a28a947), the top's ECO rounds one to four (85792d9 to e075974), then
rounds five (6d22429) and six (46e5958) on round four's database, the
sign-off of both levels and the own checks (runs/record.rst). record-6 is
the present scripts' layout: the same partition and base flow (built again
at 412d7b0 from the same inputs) and all six rounds at 02c9447. Where a row
gives a record-6 figure, it comes from `make top-clock-report`, `top-shares`
or `top-serdes-share` on its round six; every other top figure is
record-5's.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | record-5, bench of 93c48c2 |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, clocks, slack, electrical, routing, drc, lvs, ir, power, mutants and levels among them; goals (die area) open and pending | record-5 round six |
| function, 12 bench runs | every run passes | 12 of 12 at both levels, nine with a second step (`+then`); 17 of 17 bench items in the partition's sign-off, 24 of 24 in the top's, and 24 gate-level runs at each level | record-5 round six |
| throughput | at least 62.4 rows per 100 core cycles | 62.5 | `test=workload` |
| coverage | 90% of lines and branches | partition 100% lines, 99.2% branches; top 98.1% lines, 97.9% branches | record-5 round six |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30, control 16 of 20; top 28 of 30, control 17 of 20 | record-5 round six |
| setup, partition | no negative slack at SS | +59.0 ps (worst mode and corner) | record-5 |
| hold, partition | no negative slack at SS and FF, both modes | +13.5 ps (worst mode and corner) | record-5 |
| setup, top | no negative slack at SS | +9.6 ps in func at SS (`fec_data[972]`) | record-5 round six |
| hold, top | no negative slack at SS and FF | +2.2 ps at FF in both modes (a write pin of the SRAM of deskew lane 31), +11.8 ps at SS; chain outputs +21.0 ps at FF | record-5 round six |
| insertion, `core_clk` | 600 ps within 5% through the hierarchy | 677.2 ps routed; 677.0 ps on record-6 (pending) | record-5 round six, record-6 round six (`make top-clock-report`) |
| insertion, `lane_clk` | 350 ps within 5% | partition 295.3 ps; 362.0 to 363.7 ps through the hierarchy, routed, on both | record-5 round six, record-6 round six (`make lane-clock-report top-clock-report`) |
| skew | 100 ps `core_clk`, 80 ps `lane_clk` | partition 3.6 and 7.7 ps; top `core_clk` 154.8 ps through the hierarchy, 133.2 ps on record-6 (pending), `lane_clk` 7.7 ps | record-5 round six, record-6 round six |
| clock-pin slew | at most 60 ps at TT (sign-off) | 52.5 ps at most, 0 of 15,079 pins over | record-5 round six sign-off |
| scheduled offsets | at most 150 ps, within 15 ps of target after routing | 94 of 96 within 15 ps routed on both (doc/skew_schedule.rst, from record-6; pending) | record-5 round six, record-6 round six |
| SerDes input share | the top's input buffer and wire within 40 ps at SS | 39.7 to 42.8 ps on both (pending) | record-5 round six, record-6 round six (`make top-serdes-share`) |
| hold-buffer share | under 8% partition, 10% top | partition 4.75% (1,293 buffers); top 7.80% routed (10,023 cells), 7.84% (10,085) on record-6 | record-5 round six, record-6 round six (`make lane-shares top-shares`) |
| SLVT share | at most 32% of cells | partition 11.79%; top 8.71%, 8.69% on record-6 | record-5 round six, record-6 round six |
| static IR drop | 1.0% partition, 2.0% top, per rail | partition 0.23% VDD, 0.19% VSS; top 1.19% VDD (7.52 mV), 1.34% VSS (8.41 mV) | record-5 round six sign-off |
| power | reported | partition 6.94 mW; top 213.9 mW at SS, the eight partitions counted at their own 6.94 mW | record-5 round six sign-off |
| scan chains | at most 600 flops, one root each | partition 8 chains; top 26 chains of at most 587; all 90 shifted through on the final netlists (787 cycles) | record-5 round six (`make scan-shift-lane scan-shift-top`) |
| four-state reset | no control output unknown after reset | every control output known, top and partition (Icarus, RTL) | `make reset-x` |
| flat timing | both modes, SS and FF, across the hierarchy | partition alone: all four sessions met (hold +13.5 ps at least); top: with each partition's exceptions, all four sessions met: func SS setup +9.5 ps, hold +11.8 ps; func FF +201.6 and +2.2 ps; shift SS +89.5 and +25.8 ps; shift FF +457.5 and +7.1 ps | record-5 round six (`make flat-timing-lane flat-timing`) |
| outline | about 4.5:1 | 513.65 x 179.82 um, 2.86:1 (pending) | doc/top_floorplan.rst |
| die area | at most 85,200 um2 (sign-off goal) | 92,364 um2 (pending); within the goal, global-route overflow 43 at best (gap0_d50) | runs/top_attempts.rst |
| utilization | 58% partition, 52% top to start | partition 56.9% at floorplan, 62.3% routed; top 24.0% of the area it owns at synthesis, 30.75% routed (pending) | lane-route-3, top-place-18, record-5 round six |
| global route | no overflow | partition 0; top 2 on its tree (FLW-0960, pending), then 0 detailed-route violations | record-4's base flow |
| latency, read enable to codeword | at most 5 core cycles | 3 by construction | RTL |

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the own-check verdict's cases
(`own-verdict-bad`), `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through global placement with its constraint, floorplan and scan checks,
`signoff run --early` on both levels, and the bad-input cases of the ECO's
route, slew and clock-pin slew readers (`top-eco-bad`). It takes 10 to 15
minutes.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the top's ECO stage on
its routed database in six rounds, runs the whole `signoff run` on each
level (recording its figures in runs/signoff.csv), and then the project's own
checks: hold-buffer and SLVT shares and utilization (`lane-shares`,
`top-shares`), clock insertion, skew and the skew schedule
(`lane-clock-report`, `top-clock-report`, which writes doc/skew_schedule.rst),
the top's SerDes input share (`top-serdes-share`), flat timing across the
hierarchy (`flat-timing`), scan shift through every chain (`scan-shift-lane`,
`scan-shift-top`) and the four-state reset check (`reset-x`). An own check
writes its report and then fails when one of its figures misses its target.
The three checks with misses on record (`lane-clock-report`,
`top-clock-report`, `top-serdes-share`) are judged against `signoff/pending`
by scripts/own_verdict.py, as the signoff command judges its own rows: the
verdict is OPEN, and the step passes, when the script failed on its misses
alone and each missed item is listed in the row named for it
(`top_core_clk_insertion` for `core_clk`, `top_skew_schedule_routed` for
the schedule, `top_serdes_input_share`); an item in no row, a row with
nothing missing under it, or any other error fails the step. The partition's
clock report has no row, so any miss there fails. `make signoff` ends with a
summary: each step passed or failed, each level's sign-off verdict, and each
judged check's verdict with every missed item and its figure from this run.
It exits non-zero when a step failed, and zero when every step passed,
including a SIGNOFF OPEN (which is not signed off). It runs two jobs side
by side and takes hours: the partition's flow 23 min and the top's flow
2 h 10 min (record-4), rounds one to four 2 h 26 min, rounds five and six
1 h 12 min, and the top's sign-off with the own checks about 1 h. Every step
runs even when an earlier one fails. Each level's flow, and each of the top's
ECO rounds, starts again only when the content of one of its inputs changes.

    make handoff

writes the hand-off views of both levels from the final databases into
build/handoff (doc/integration.rst lists them) and the routed slack of each
interface into doc/port_slack.rst. On record-5's round six it took
19 minutes for all 27 files, two threads a session.

Other targets: `make top-picture` draws the routed top from its GDS;
`make -j4 flat-timing` runs flat timing's four sessions side by side;
`make top-trial TRIAL=<name> TRIAL_ARGS="..."` tries a floorplan of the top in
build/trials/<name> through placement and global route (runs/top_attempts.rst).
Each own check is seen to fail on its bad inputs in `measures-bad`,
`own-verdict-bad`, `flat-timing-bad`, `sims-bad`, `top-skew-bad`, `top-eco-bad` and
`handoff-bad`. The top's flow stops at a global route whose overflow is over
`GLOBAL_ROUTE_OVERFLOW_LIMIT` (FLW-961). The level rules pass
`-o check-klayout` to the flow, so a GDS newer than its inputs is not
written again.

The top's ECO stage works on the routed database in rounds. Each is a flow
variant of its own, loads the slow, fast and typical corners that sign-off
judges, legalizes only the cells that it changed, routes again only the nets
that they touch, and hands its database to the flow's final report and GDS
steps (runs/top_eco.rst). A route that stops on a pin without an access
point (DRT-1231) ends its session, and flow/pcs_rx/eco_route.tcl routes
again in a new one with that cell's nets freed, up to `ECO_ROUTE_ATTEMPTS`
times.

| round | target, variant | script | repairs |
|---|---|---|---|
| one | `top-eco1`, `eco` | flow/pcs_rx/eco.tcl | port registers' clock arrival, slew, clock-pin slew at TT, setup, and hold with the shift mode's chain outputs, on the flow's extraction |
| two | `top-eco2`, `eco2` | flow/pcs_rx/eco.tcl | the same, on round one's extraction |
| three | `top-eco3`, `eco3` | flow/pcs_rx/eco_trim.tcl | setup and hold only, in passes: hold repair keeps the setup margin, an input that it leaves short gets a delay cell, and the slack is read again after legalization |
| four | `top-eco4`, `eco4` | flow/pcs_rx/eco_port_hold.tcl | a delay cell ahead of the port buffer of each chain output under 8 ps of shift-mode hold |
| five | `top-eco5`, `eco5` | flow/pcs_rx/eco_clock.tcl | lane-clock delay cells taken out toward the insertion target, SRAM clock gates given the threshold flavour nearest their scheduled offset, clock pins over 55 ps at TT mended by a stronger leaf driver or a copy of it (as in rounds one and two), then round three's passes and round four's mend |
| six | `top-eco`, `eco6` | flow/pcs_rx/eco_port_hold.tcl | round four's mend with a 20 ps margin |

The signed-off layout's rounds one to four ran with the scripts of 85792d9
to e075974, before every session loaded the typical corner and before the
clock-pin slew step read it, and its round five gave three slow clock pins a
buffer of their own, which made them the latest `core_clk` sinks. At the
present commit `make signoff` runs all six rounds with the present scripts;
record-6 (runs/record.rst) is that rebuild from the base flow on. Its six
rounds ran on 2026-12-27, and its clock report, shares and SerDes share on
round six; its sign-off, flat timing, scan shift and hand-off have not run. The step that put a
buffer in front of a slow clock pin (`buffer_slow_clock_pins` in
flow/pcs_rx/eco_lib.tcl) is in the tree at 97829aa.

Some scripts and patches are kept outside the build and CI, for the trials
that they served:

| file | run at | use |
|---|---|---|
| runs/top_attempt_reorder_middle.patch | 2b46ab7 (it also applies at the present commit) | the reorder's middle stage held at the centre, attempt 1 of runs/top_attempts.rst |
| flow/pcs_rx/post_global_place.tcl | 2b46ab7 (`make top-trial` with `SERDES_BAND`) | the SerDes port buffers taken out after global placement, attempt 2 of runs/top_attempts.rst |
| flow/pcs_rx/wire_compare.py | 3e6529a | a predicted wire plan set against measured ones (doc/top_floorplan.rst) |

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
| Tcl 8.6 (`tclsh`) | the ECO's report readers on their bad inputs (`top-eco-bad`) |
| KLayout | layout pictures |
| Python 3 with NumPy | reference model (`model/`), report generators, own-check verdicts |

## Closed and open

Closed by `signoff run` on the signed-off layout (record-5): the partition (SIGNOFF PASS, 27
checks), and on the top every check but the die-area goal, among them clocks (clock-pin slew 52.5 ps at most at TT), slack in both modes at every corner, electrical, routing, drc, lvs, ir, power, mutants and levels.
Closed by the project's own checks on the same layout: the hold-buffer and
SLVT shares of both levels, the partition's clock insertion and skew, the
lane clocks' insertion and skew through the hierarchy, scan shift through
all 90 chains, the four-state reset, and flat timing of both levels in both modes at SS and FF.

Open, each with its figure, cause and the attempts made in
`signoff/pending`: the die-area goal (`pcs_rx:goals`), the outline ratio,
the top's utilization, the global-route overflow of 2, the SerDes input
share, `core_clk` insertion and skew through the hierarchy, the routed skew
schedule (94 of 96). Three attempts at the die-area goal are
in runs/top_attempts.rst; the best within the goal reached a global-route
overflow of 43 (gap0_d50).

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench of `pcs_rx`, the SRAM model and clock-gate models |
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
  mutants.csv. In the final runs two of 30 survive at each level.
  In the partition: `flush_seen` stuck at 1 in `lane_reset_control.v`'s flush
  echo, and `commit_seen` inverted in `lane_config_shadow.v`'s copy
  condition. In the top: `commit_copy` stuck at 0 in `u_lane_4`, and
  `aligned_valid` stuck at 1 in `u_lane_7`.
  - With `flush_seen` stuck at 1 the echo follows `write_reset`. On a flush
    it rises in the same cycle and falls one lane cycle later, so the read
    side starts a cycle later with both pointers at zero, and only the
    first words' latency changes, which the deskew absorbs since it aligns
    on the marker flags. During a lane reset the extra echo can clear a
    pending flush request, but the lane has lost lock then and writes
    nothing until it relocks. Per-cycle traces of the `cw_`, `mac_` and ring
    outputs were identical with and without the mutant in all eight
    partitions in three runs: `test=core_reset`, `test=lane_reset` and a
    probe of core resets inside lane resets, lane clock pauses and 120
    one-cycle core resets. No port shows it.
  - The two commit mutants change when a copy is taken but, as read in an
    earlier session, stay inside the documented copy time of 8 cycles.
  - `aligned_valid` stuck at 1 should only change words before alignment,
    which the ports do not show (below).
  - Record-5's other two survivors are now caught. A constant of
    `am_search.v`'s reset condition for `hit_seen` fails `+then=lock_periods`,
    and a match bit of `am_search.v` stuck at 0 fails `test=offsets`, which
    now reads every lane's offset on each of its 40 steps.
- In a sweep of one-cycle core resets, a probe that was not kept saw a
  partition's `write_reset` high while its `read_reset` and `core_rst` were
  low, in 10 cycles, with `lane_valid` high in 6 of them. The echo of an
  earlier flush may clear a new flush request early, against
  lane_core_control.v's intent that both FIFO pointers restart at zero. The
  ports showed no difference, doc/interface.rst gives no least length for a
  core reset, and the case was not characterised further.
- A probe run, not kept, once dropped markers on all 32 lanes at once and
  saw one lane count a lock loss after runs of at most three missed
  markers. `marker_drop_all` (after `test=period`) drops markers on all 32
  lanes at once and passes on seeds 1 to 3, and fails as it should on a plan
  with a run of four (`+drop_plan=00000f00`). The probe's result was not
  reproduced and its cause is not known.
- Words that a lane produces before it locks are not observable at the ports,
  so no test covers them.
- `test=offsets` takes 166 us of the bench's 200 us watchdog.
- The top's die is 8.4% over the sign-off goal. The strip's east-west wiring
  needs the 56.58 um logic band, because the reorder's middle stage
  broadcasts every ingress word to every column, and within the goal the
  band stops at about 42.6 um, where no detailed route converged
  (runs/top_outline.rst). The outline is 2.86:1 for the same reason.
- The global route's estimate of the nets that an ECO round changes reads
  some 15 ps better than their extraction, and each round's session reads
  hold a few ps apart from sign-off (round five read `scan_out[63]` above
  8 ps where sign-off read +1.0 ps), so the rounds keep margins.
- The partition's timing views are optimistic against its netlist at the
  top's ports: flat timing read the SerDes inputs' hold 30 ps worse than the
  views on record-5's round four, and `scan_out[63]`'s shift-mode hold
  7.3 ps worse on round five. Sign-off times the partitions through those
  views.
- Round five's R gates made the write clocks of deskew lanes 1 to 3 about
  25 ps later at SS where the scheduler counts 6 ps for such a stage, and
  hold repair gave their write pins 153 hold buffers (the top's count rose
  from 9,870 to 10,023), which the write offset of -60 ps was meant to
  spare.
- The hold-buffer share counts the repair's `hold<N>` cells and the trim
  round's `eco_mend_*` cells, not the 13 `eco_port_hold_*` delay cells that
  rounds four to six put at chain outputs.
- Hold repair can leave endpoints under its margin (RSZ-0064) though they
  have setup to spare, so the trim round gives each a delay cell of its own;
  why the repair leaves them was not read.
- An ECO round's detailed route can stop on a pin without an access point
  (DRT-1231) on a net that the round did not touch; the round then routes
  again in a new session with that cell's nets freed. Why the pin loses its
  access was not read.
- The ECO's slew step (a buffer for each driver that `repair_design` leaves
  over its limit) has not been seen to act on a real miss.
- An ECO session reads its script as it runs, so a script edited during a
  round can stop it.
- Placement alone moves the top's figures a long way: on one netlist the
  placed WNS read -180.7 and -80.7 ps with two placer step limits.
- Hold repair after the top's tree takes about one HB4xp67 delay cell per
  endpoint, about half of them on scan links, which are stitched by location
  before the tree.
- The flat sessions and the port slack sessions of `make handoff` wrap
  procedures of the sign-off SDC helper (`clock_arrival::latencies`,
  `clock_arrival::macros`) in their own sessions, and the port slack
  sessions time the kit's clock gate from a copy of its Liberty without the
  arc condition that turns it off while `scan_en` is high. A renamed
  procedure or a changed library text stops the session rather than passing.
- The ECO's clock-pin step judges a copy of a leaf driver on placement
  estimates of the three nets that it changes, which read the branch 16 to
  44 ps later than its extraction; the judgement is relative to the same
  estimate just before the copy. A stronger driver is judged on the
  extraction, but the route changes it: BUFx10 read 54.9 ps before record-6's
  round one and 56.4 ps on its extraction, and round two mended the net
  again (BUFx12f). The step's arrival test covers the branch under the
  driver's input net, not the rest of the tree. The copy made
  `u_check.lane_code[139]` an early sink (667.7 ps at SS against about
  730 ps for its old leaf), inside the clock's range.
- record-6's hold-buffer share is 7.84% (10,085 cells) against record-5's
  7.80% (10,023), within its 10% limit but worse; where its rounds added the
  62 cells was not read.
- The own-check verdict (scripts/own_verdict.py) asks only that each missed
  item have its row in `signoff/pending`; it does not compare the figure
  that a row quotes with the figure of the run, so a listed item stays OPEN
  however far its figure moves. `make signoff`'s summary prints the run's
  figure beside the row's name for that reason.
