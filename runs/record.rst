Record runs of make signoff (record-1, record-2)
================================================

The release is judged on one run of ``make signoff`` from a clean checkout of
the commit to be released, with no variable given on the command line, into
an empty build folder. The checkout is a fresh clone with build/ a link to an
empty folder of its own, so nothing of the closure runs' results is read. The
flows run at the thread counts that their rules pin (partition 6 and 8, top 6
and 10, ECO rounds 10), and sign-off at 4 jobs. A session ends the run when it
stops, so a run resumes from build/ in the next session: each level's flow and
each ECO round starts again only when the content of one of its inputs
changes, and the stages that finished are kept.

record-2
--------

record-2 is the record run that the release stands on. It started at 19:25
UTC on 2026-12-23 from a fresh clone of 4d650aa, on a machine with 15 cores
and 47 GB, into an empty build folder. No flow input has changed between
e17445c and 4d650aa (``git diff --stat e17445c 4d650aa`` lists docs, run
records, the hand-off's make file and its port-slack scripts and their test
cases only), so
record-2 is expected to repeat record-1's figures. The tools, as they
printed their versions at its start: OpenROAD 26Q2, Yosys 0.69+post,
Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 and signoff 1.6d, on
Debian 13.6. Which versions record-1 ran was not written down, so a figure
that differs between the two runs may come from a tool as well as from the
design.

Partition (record-2)
~~~~~~~~~~~~~~~~~~~~

The partition's flow ran from 19:25 to 19:52 (27 min, against record-1's 19
min on the earlier machine; its detailed route alone took 13 min) and its
``signoff run`` from 19:52 to 20:15 (23 min). Every figure that sign-off
writes to runs/signoff.csv is equal to record-1's and lane-route-5's, to the
last digit (``git diff runs/signoff.csv`` in the clone is empty), so the
partition's flow repeats exactly on these tool versions too.

::

   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_row_rate_pct=62.5 bench_cycles=17129 synth_cells=18129 die_area_um2=4799
     core_area_um2=4501.4 cell_area_um2=2762.7 wire_length_um=75415 power_mw=6.9815
     period_ns=0.94118 setup_slack_ns=0.067461 hold_slack_ns=0.009003 timed_endpoints=13644
     exceptions=20 excepted_endpoints=807 max_delays_ns=1.78

The longest checks were mutants (1,402 s from the start of the run), gate
simulation (1,182 s) and DRC (1,113 s).

Top, base flow (record-2)
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow ran from its synthesis at 20:17 to its GDS at 22:50 (2 h 33
min, against record-1's 2 h 15 min) and repeated record-1 and top-route-5 in
every figure read: 1,432 hold buffers after the global route, overflow 3
(FLW-0960), the detailed route from 35,528 violations to 0 in 8 passes (1 h 0
min 6 s, peak 28.3 GB), and the final report at setup WNS -54.00 ps and TNS
-1,324.17 ps. Stage times: synthesis and floorplan 3 min, placement 13 min,
clock tree and its repair 38 min, global route and repair 25 min, detailed
route 65 min with its set-up, final report and GDS 9 min. Round one of the
ECO started at 22:50.

ECO rounds (record-2)
~~~~~~~~~~~~~~~~~~~~~

Round one (variant ``eco``) ran from 22:50 to 23:47 (47 min of session and
route, 10 min of final report and GDS) and repeated record-1 and top-eco-5 in
every figure read: 3,431 port registers, 639 hold endpoints at the start of
hold repair, 1,095 cells new or resized, 2,145 nets routed again, the router
at 8,794, 413, 227, 9, 3, 3 and 0 violations, and the flow's final report at
setup -14.45 ps and TNS -140.65 ps.

Round two (variant ``eco2``) ran from 23:47 to 00:40 the next day (45 min of
session and route, 8 min of final report and GDS) and repeated record-1 and
top-eco-6: 136 hold endpoints at the start of hold repair, 114 cells new or
resized, 242 nets routed again, the router at 564, 29, 15, 7, 7, 1, 1, 1, 1,
1, 1 and 0 violations, and the flow's final report at setup -8.82 ps, TNS
-8.82 ps.

Round three (variant ``eco3``) started at 00:40. In record-1 it took 56 min
to its GDS, which is later than the session could wait: the session ended
at about 01:20 with round three still in its route. When ``make signoff``
resumes in the same clone and build folder, the partition's sign-off runs
again first (its target has no stamp), then round three from round two's
database, the top's sign-off and the own checks; ``make handoff`` follows. Every
stage and round named above as finished has its content stamp written and is
kept.

record-1 (lost before the top's sign-off)
-----------------------------------------

record-1 ran from a fresh clone of e17445c, started at 13:33 UTC, and went
as far as the top's third ECO round and its GDS (below). When the next
session began, the build folder was empty: the machine's cache folder, which
held record-1's clone and build folder, held none of the project's files, so
its databases were gone before its top sign-off, own checks and hand-off
could run. Its figures stay here because they show that the flows repeat at
their pinned thread counts; nothing else reads them.

Partition (record-1)
~~~~~~~~~~~~~~~~~~~~

The partition's flow took 19 min (13:33 to 13:52) and its ``signoff run``
17 min. Every figure that sign-off records is equal to lane-route-5's, to
the last digit written in runs/signoff.csv, so the partition's flow repeats
exactly at its thread counts, as it did in top-route-5's rebuild.

::

   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_row_rate_pct=62.5 bench_cycles=17129 synth_cells=18129 die_area_um2=4799
     core_area_um2=4501.4 cell_area_um2=2762.7 wire_length_um=75415 power_mw=6.9815
     period_ns=0.94118 setup_slack_ns=0.067461 hold_slack_ns=0.009003 timed_endpoints=13644
     exceptions=20 excepted_endpoints=807 max_delays_ns=1.78

The check ``record`` is not applicable in a run with ``--record``, which
writes the figures rather than comparing them.

Top, base flow (record-1)
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow took 2 h 15 min, from its synthesis at 14:10 to its GDS at
16:25. It repeated top-route-4 and top-route-5 in every figure read:

==================================== ======================= =======================
Figure                               top-route-5             record-1
==================================== ======================= =======================
hold buffers after global route      1,432                   1,432
global-route overflow (FLW-0960)     3                       3
detailed route, violations by pass   35,528 to 0 in 8 passes 35,528 to 0 in 8 passes
detailed route, time and peak memory 59 min, 28.5 GB         58 min 39 s, 28.5 GB
final report, setup WNS and TNS (ps) -54.00, -1,324.17       -54.00, -1,324.17
==================================== ======================= =======================

Stage times: synthesis and floorplan 3 min, placement 11 min, clock tree and
its repair 31 min, global route and repair 23 min, detailed route 59 min,
final report and GDS 8 min.

ECO rounds (record-1)
~~~~~~~~~~~~~~~~~~~~~

Round one (variant ``eco``) started at 16:25. Rounds one and two take their
procedures from flow/pcs_rx/eco_lib.tcl since 437f2f4, so this is the first
run through them since that change.

Round one ran from 16:25 to 17:15 (42 min of session and route, 7 min of
final report and GDS) and repeated top-eco-5 in every figure read: 3,431
port registers, 639 hold endpoints at the start of hold repair, 1,095 cells
new or resized, 2,145 nets routed again, the router at 8,794, 413, 227, 9,
3, 3 and 0 violations, and the flow's final report at setup -14.45 ps and
TNS -140.65 ps.

Round two (variant ``eco2``) ran from 17:15 to 18:12 and repeated top-eco-6:
136 hold endpoints at the start of hold repair, 114 cells new or resized,
242 nets routed again, the router at 564, 29, 15, 7, 7, 1, 1, 1, 1, 1, 1 and
0 violations, and the flow's final report at setup -8.82 ps, TNS -8.82 ps.
The move of rounds one and two onto eco_lib.tcl therefore changed nothing
that these figures show. Round three (variant ``eco3``) started at 18:12.

Round three (variant ``eco3``) repeated top-eco-10 through its route: 17
delay cells (the first at ``u_block_rx.data_in[600]``, an HB1xp67, as
before), 35 nets routed again, and the router at 83, 3, 1 and 0 violations.
Its session and route took from 18:12 to 19:00 (40 min in top-eco-10,
which ran without CI beside it), and its final report and GDS were written
at 19:08, with the flow's report at setup WNS 0.00 ps and TNS 0.00 ps.
The top's sign-off had just started when the session ended, and the
resumption planned for the next session could not be made, since the build
folder was gone (above).
