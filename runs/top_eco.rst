ECO on the routed top (top-eco-1 to top-eco-10, record-5)
=========================================================

top-route-4 (ea33cb7) routed clean but missed sign-off on slack, clocks and
electrical (runs/top_outline.rst). Its misses are small and local: codeword
outputs -59.2 ps, ``fec_`` inputs -22.9 ps, hold -10.7 ps at FF, shift-mode
chain outputs -103.9 ps, 427 slew misses at SS, 65 port registers 51.9 ps
from the mean against 47.1 ps, and four register clock pins over 60 ps at
TT. They are mended on the routed database by a scripted stage,
``make top-eco`` (flow/pcs_rx/eco.tcl), whose result is the flow variant
``eco``: its 6_1_fill.odb goes through the flow's own final report and GDS
steps, and sign-off, the own checks and the hand-off read that variant
(``TOP_FINAL``). The stage starts again when the content of the base
variant's final database, SPEF or SDC, of eco.tcl or of its settings
changes. Every run here is on top-route-4's base results, at 10 threads.

What the stage does
-------------------

1. Read the source variant's 6_final.odb and the flow's extraction
   (6_final.spef) for each corner that sign-off judges, slow, fast and
   typical (``read_spef -corner``; up to record-5's round four, slow and
   fast only),
   then the level's func SDC with the tree built, so that the port budgets
   count from the mean arrival of the tree that stands, as sign-off chooses
   them; the chain inputs and shift enable are left free, as in the flow's
   repair after the tree. Up to top-eco-4 the stage loaded the base flow's
   written SDC, whose reference registers were chosen at the tree step: on
   top-eco-4 that read ``fec_data[600]``'s FF hold as +0.7 ps where
   sign-off read -2.7 ps. On top-route-4's database the flow's SDC reads
   setup -54.0 ps and hold -10.7 ps, the level's SDC -58.8 and -10.7 ps
   (top-eco-5), and sign-off -59.2 and -10.7 ps.
2. Port registers' clock arrival: the register at the far end of each
   port's worst path (3,431 registers; sign-off counts 3,390), against the
   mean arrival of its clock at each corner. For each one later than 5% of
   the period less 5 ps, the first buffer above its leaf that is not yet a
   BUFx16f is made one, for up to three passes.
3. Remove fill, start an incremental global route, estimate every net from
   it, and read the extraction again. Nets that the repairs then make or
   change get global-route estimates, and every other net keeps its
   extracted parasitics. Reading the extraction again restores the
   extracted figures exactly (-54.0 and -10.7 ps), while the global route's
   estimate alone reads -5.4 and +9.5 ps, some 49 ps too good.
4. ``repair_design`` with slew and capacitance margins of 10%, under the
   flow's dont-use list, which also bars the HB delay cells. A scratch ECO
   without that list had used 98 HB1xp67 cells as wire buffers.
5. Slew that ``repair_design`` leaves: each output pin still over its
   limit, read from ``report_check_types -max_slew -violators`` by
   flow/pcs_rx/slew_violators.tcl (seen to refuse a garbled row and an
   empty report beside a count of violations in ``make top-eco-bad``), gets
   a BUFx12f beside it that takes all its loads. This was written for
   ``scan_in_buffer_55``, which both rounds of top-eco-2 and top-eco-4 left
   at 331.8 ps by sign-off. In top-eco-5 and top-eco-6 ``repair_design``
   left no pin over its limit, so the step added nothing.
6. Register clock pins whose slew at a corner at which sign-off judges it
   (the typical corner alone) is over sign-off's 60 ps less a 5 ps margin
   are mended on their leaf net, the net whose slow pins arrive latest
   first. The leaf driver takes the next stronger buffer size that does;
   else a copy of the driver, fed from the driver's own input net and
   placed at the slow pins' centroid, takes those pins, in the first size
   from the driver's own up that does. A change does when every clock pin
   on the mended nets is within the limit less the margin and every
   register clock pin of the branch (the driver's input net and the leaf
   nets on it) arrives at SS no later than the branch's latest pin just
   before the change and no earlier than the clock's earliest register pin
   (flow/pcs_rx/eco_lib.tcl, ``mend_slow_clock_pins``; its test of a change
   is seen to refuse a slow, a late and an early pin in ``make
   top-eco-bad``). A stronger driver is judged on the extraction; the nets
   of a copy are estimated from their placement and judged against the
   same estimate of the branch just before it. SRAM clock pins are left
   alone. Up to 97829aa the step gave the slow pins a BUFx4 of their own
   between the leaf net and them, which made them later than any other
   sink of their clock (round five of record-5, below). Up to round four
   (record-5) the step read the worst slew over the flow's SS and FF
   corners against 75 ps, and so missed ``u_check.lane_code[139]``, at
   74.2 ps at SS and 63.5 ps at TT.
7. ``repair_timing -setup`` with a 10 ps margin.
8. Shift-mode hold at the chain outputs in this functional session: each
   chain output that a partition launches on its lane clock gets a second
   minimum output delay of 0 against ``core_clk`` at the register nearest
   the mean arrival over all of the top's registers. That is the shift
   SDC's reference, and both clocks rise at 0. On top-route-4 this reads
   -104.05 ps at ``scan_out[32]`` at SS, against sign-off's -103.9 ps.
9. ``repair_timing -hold`` with an 8 ps margin, the HB delay cells freed.
10. Legalize only new and resized cells, each padded by one site on both
    sides, with every other cell locked.
11. Destroy the wires of every net whose pins changed or that reaches a
    changed cell, end the incremental global route, and detail-route. A
    stop on a pin without an access point (DRT-1231) destroys the wires of
    that pin's cell's nets and routes again, up to three times. The
    stage fails on any violation left (flow/pcs_rx/route_violations.tcl,
    seen to refuse a missing and a garbled report in ``make top-eco-bad``).
12. Fill, connect supplies, write 6_1_fill.odb. The rule copies the base
    flow's SDC beside it, since the session's SDC holds step 8's delays.

Trials on the way (not kept)
----------------------------

Each stopped with an error, as the stage must, and each fix is in the
script:

- The clock-pin step read the slew property as seconds, so it flagged every
  register. The property is in the SDC's unit (ps).
- The first shift-mode step took the lane clock's reference register, which
  does not exist at the top, since only the partitions hold lane-clock
  registers.
- top-eco-1 ran the whole repair and reached the detailed route:

  =================================  =========  =========
  after                              setup ps   hold ps
  =================================  =========  =========
  extraction                           -54.0      -10.7
  ``repair_design`` (338 buffers)      -35.2      -36.6
  setup repair                         +10.1      -36.6
  hold repair                           +0.4       +7.5
  =================================  =========  =========

  Setup repair removed 159 buffers and resized 161 cells, 158 of them by
  threshold voltage. Hold repair started from 667 endpoints, worst
  ``scan_out[32]`` at -104.1 ps. 2,322 nets were routed again. The router
  went from 8,611 to 416 violations and then stopped in its third pass on
  ``u_block_rx.data_in[732]$_DFF_P_/SE``, which had no access point
  (DRT-1231). The padding and the retry of step 11 came from this run.
- ``insert_buffer`` before any repair crashed in the legalizer's grid, and
  ``replace_cell`` after the estimates left the estimator inconsistent
  (EST-0104). The clock-pin step (6) now follows ``repair_design``, and
  step 2 comes before the estimates.

Port registers (probe, not a flow stage)
----------------------------------------

Step 2 alone, on top-route-4's extraction, picked clkbuf_7_58_0, 7_50_0,
7_57_0 and 7_56_0 in its first pass (51.9 to 47.2 ps), then 7_51_0, 5_14_0
and 7_59_0 (to 42.1 ps), and then 3_3_1 (to 35.5 ps). The late registers are
the codeword registers along the north edge, whose branches of the tree are
the longest. A larger leaf buffer, tried by hand, made cw_data[57] 2.4 ps
later, because it loads its branch more than it gains.

Round one (top-eco-2, variant eco)
----------------------------------

``make top-eco`` with eco.tcl as committed in f688b57 but for its head
comment, 10 threads, from 05:22 to
05:51 for the ECO session, then the flow's final report and GDS (12 min):

- Step 2 upsized the eight branch buffers of the probe above.
- ``repair_design`` inserted 338 buffers and resized 52 cells; 0 slew
  misses were left at the flow's limits.
- The clock-pin step buffered ``u_ring_node.flit_out[1]`` and ``[4]`` (140.2 and 171.5
  ps at SS), and ``u_check.lane_code[131]`` and ``[86]`` (80.7 and 80.1 ps).
- Setup repair removed 159 buffers and resized 160 cells (157 by threshold
  voltage): setup +10.1 ps. Hold repair started from 628 endpoints: setup
  +0.4, hold +7.5 ps, both on estimates for the changed nets.
- 1,138 cells were new or resized and 2,255 nets were routed again. The
  router went 8,828, 435, 268, 39, 18, 5, 5 and 0 violations in 20.6 min
  (peak 30.5 GB), with no DRT-1231.
- The flow's final report read setup -15.5 ps (TNS -35.7 ps) at
  ``fec_data[723]``, whose input path now holds two HB4xp67 cells (124 ps
  each), one of them added by this round's hold repair. Read on the flow's
  extraction at both corners (the start of round two): setup -15.5 ps, hold
  -2.2 ps, 3 slew misses, port registers within 41.3 ps of the mean.

The script was edited (a comment at its head) while this session ran, and
the session, which reads its script as it goes, stopped on the shifted text
after it had written 6_1_fill.odb and printed "ECO done". The rule's
remaining commands (the SDC copies, ``do-6_report``, ``do-gds`` and the
input stamp) were then run by hand as the rule writes them. The stamp holds
the edited script, which differs from the one that ran only in that
comment.

A whole ``signoff run`` on round one was started and then stopped after 20
minutes, because round two, started beside it, was killed by the kernel for
lack of memory. The items that had finished:

- slack: setup -9.9 ps at SS (``fec_data[723]``, 2 endpoints), hold -2.2 ps
  at FF (egress word to egress scan input, 8 endpoints), shift-mode chain
  output hold -0.7 ps at FF (``scan_out[51]``, 1 output); every other item
  of 36 passed, among them the codeword outputs and shift-mode hold at SS.
- electrical: 3 pins over 320 ps at SS (``u_deskew.lane[16].u_write.
  write_data[2]`` scan input at 366.7 ps, driven by the ECO's hold cell
  hold34627); capacitance passed.
- routing, lvs, ir, power, grid, crossings, equiv, gatesim, bench and
  coverage passed.

Round two (top-eco-4, variant eco2)
-----------------------------------

``make top-eco`` at f688b57 with both rounds at 10 threads, from 06:15 to
06:44, on round one's result (top-eco-3, the same round beside the sign-off
run, was killed by the kernel in its detailed route for lack of memory):

- Read on the flow's extraction: setup -15.5 ps, hold -2.2 ps, 3 slew
  misses; port registers within 41.3 ps of the mean, so step 2 changed
  nothing.
- ``repair_design`` left 1 slew miss at the flow's limits. The clock-pin step buffered
  ``u_check.lane_code[76]`` (83.2 ps).
- Setup repair resized 13 cells by threshold voltage: setup +10.0 ps. Hold
  repair started from 126 endpoints: setup +6.1, hold +2.3 ps on estimates
  (RSZ-0064: not every endpoint reached the 8 ps margin).
- 107 cells were new or resized and 222 nets were routed again. The router
  went 522, 26, 29, 2, 2 and 0 violations in 17.1 min (peak 33.0 GB).
- The flow's final report reads setup +5.38 ps, TNS 0.

Sign-off of round two
---------------------

``signoff run signoff/pcs_rx.toml --record --out build/signoff/pcs_rx -j
10`` on eco2's 6_final.odb and GDS, 38 minutes, beside the own checks below
and, in its last minutes, a CI run::

  SIGNOFF FAIL pcs_rx (not signed off): 25 passed; failed: clocks;
  open: slack, electrical, goals

- slack: setup and output items pass in both modes at every corner (worst
  setup +10.6 ps). Hold misses at FF by 2.7 ps in func (``fec_data[600]``,
  ``[723]`` and ``[708]`` into their ``block_rx`` registers) and by 3.1 ps
  in shift (those and ``[606]``). The ECO read these as met, because its
  session times the ``fec_`` inputs against the reference register of the
  base flow's SDC (``u_reorder.ingress[2].output_port[0].word[0]``), while
  sign-off chooses its reference on the final tree (``cw_data[843]`` at FF).
- clocks: all 13 items pass, port skew among them (41.3 ps against
  47.1 ps); the check fails only on its pending row, which is removed.
- electrical: one pin over 320 ps at SS in both modes,
  ``scan_in_buffer_55/Y`` at 331.8 ps. A probe of eco2's database (not a
  flow stage) shows a BUFx3 at the west edge (2, 120 um) driving 58.6 fF of
  wire, some 250 um, to ``u_lane_3/scan_in[5]`` at (196, 61 um). Why
  ``repair_design`` left that net in both rounds was not read.
- goals: die area 92,364 um2 against at most 85,200.
- routing, drc, lvs, ir (VSS 1.34%, 8.46 mV; VDD 1.2%) and levels pass.
- power reads 214.6 mW at SS, 160.7 mW of it in the macros, against
  158.4 mW on top-route-4, whose breakdown was not kept. The cause of the
  rise has not been read.

Own checks on round two
-----------------------

- ``make -f scripts/measures.mk top-shares``: hold cells 8.83% (11,608),
  SLVT 8.57%, utilization 31.1%.
- ``make -f scripts/measures.mk top-clock-report``: ``core_clk`` 679.6 ps
  through the hierarchy with 157.6 ps of skew (679.8 and 132.0 ps on
  top-route-4), ``lane_clk`` 382.8 to 384.5 ps, 85 of 96 scheduled offsets
  within 15 ps (doc/skew_schedule.rst).
- ``make -f scripts/sims.mk scan-shift-top``: 90 chains pass, 787 cycles.
- ``make -k -j2 -f scripts/flat_timing.mk flat-timing``: func SS setup
  +12.9 ps, hold +19.1 ps; func FF setup +198.8 ps, hold -5.6 ps (12
  endpoints); shift SS hold -267.0 ps (1,078 endpoints); shift FF hold
  -45.5 ps (880).

Rebuild on an empty build folder (top-route-5)
----------------------------------------------

``make top-eco`` at b02cebf on a new machine with build/ empty, then the
sign-off runs and own checks below. The partition's flow took 22 min and
its sign-off (``signoff run signoff/pcs_lane.toml --record -j 4``, 19.5 min)
gave SIGNOFF PASS with 27 checks and the figures of lane-route-5 (setup
+67.5 ps, hold +9.0 ps). The top's base flow repeated top-route-4 exactly,
as its pinned thread counts should: placed WNS -3.54 ps, 1,432 hold buffers
in the repair after global route, overflow 3 (FLW-960), the detailed route
at 35,528, 7,926, 6,983, 384, 34, 1, 1 and 0 violations (59 min, 28.5 GB
peak), and the flow's final report at setup -54.00 ps, TNS -1,324.17 ps.
The whole make, from the partition's synthesis to round two's GDS, took
4 h 26 min.

Round one on the level's SDC (top-eco-5)
----------------------------------------

Round one (variant ``eco``) with eco.tcl of b02cebf, 10 threads, from 18:05
to 18:49 for the session and 8 min for the final report and GDS:

=========================================  =========  =========  ==========
after                                      setup ps   hold ps    TNS ps
=========================================  =========  =========  ==========
extraction, level's SDC                      -58.8      -10.7      -784.8
``repair_design`` (338 buffers, 52 sized)    -35.2      -34.0      -664.3
setup repair                                 +10.0      -34.0         0.0
hold repair (639 endpoints at its start)      +0.3       +5.7         0.0
incremental global route, estimated          -21.2       -0.8      -263.3
=========================================  =========  =========  ==========

- Port registers: 51.9 ps from the mean against 47.1 ps; the eight branch
  buffers of top-eco-2 were upsized in three passes, to 35.5 ps.
- ``repair_design`` left no slew or capacitance miss, so the new slew step
  buffered nothing. The clock-pin step buffered the four pins of top-eco-2
  (three buffers).
- Setup repair removed 125 buffers and resized 106 cells (103 by threshold
  voltage); hold repair ended at +5.65 ps with RSZ-0064.
- 1,095 cells were new or resized and 2,145 nets were routed again; the
  router went 8,794, 413, 227, 9, 3, 3 and 0 violations in 25.7 min (peak
  30.7 GB).
- The flow's final report (on the base flow's SDC) read setup -14.45 ps,
  TNS -140.65 ps.

Round two (top-eco-6)
---------------------

Round two (variant ``eco2``) on round one's result, from 18:57 to 19:37 for
the session and 7 min for the final report and GDS:

=========================================  =========  =========  ==========
after                                      setup ps   hold ps    TNS ps
=========================================  =========  =========  ==========
extraction, level's SDC                       -9.4       -2.3       -50.2
``repair_design`` (10 buffers, 2 sized)       -9.4       -2.3       -50.2
setup repair (34 endpoints)                  +10.2       -2.3         0.0
hold repair (136 endpoints at its start)      +8.2       -1.3         0.0
incremental global route, estimated           -6.6       -5.9        -6.6
=========================================  =========  =========  ==========

- Port registers within 41.3 ps of the mean, so no buffer was upsized.
- ``repair_design`` cleared the two slew misses of the extraction; the slew
  step again had nothing to buffer. The clock-pin step buffered
  ``u_check.lane_code[76]`` (83.2 ps).
- Setup repair removed 15 buffers and resized 19 cells by threshold
  voltage. Hold repair stopped at -1.26 ps at ``u_block_rx.data_in[723]``
  (``fec_data[723]``) with RSZ-0064. This record first put that down to
  the input path's setup slack, but sign-off later read +127.0 ps of setup
  there (see the gap below), so the cause is not known.
- 114 cells were new or resized and 242 nets were routed again; the router
  went 564, 29, 15, 7, 7, 1, 1, 1, 1, 1, 1 and 0 violations in 23.5 min
  (peak 30.3 GB).
- The flow's final report (on the base flow's SDC) reads setup -8.82 ps,
  TNS -8.82 ps.

Sign-off of round two (top-eco-6)
---------------------------------

``signoff run signoff/pcs_rx.toml --record --out build/signoff/pcs_rx -j
10`` on eco2's 6_final.odb and GDS, 59 minutes, beside the own checks
below::

  SIGNOFF FAIL pcs_rx (not signed off): 26 passed; failed: electrical;
  open: slack, goals

- electrical: every item passes; the check failed only because its pending
  row had nothing left to cover, so the row is removed. ``scan_in_buffer_55``
  no longer misses.
- slack: 33 of 36 items pass. Setup -3.1 ps in func at SS (``fec_data[366]``
  to ``u_block_rx.data_in[366]``, 1 endpoint); hold -2.8 ps at FF in func
  and in shift (``fec_data[600]`` to ``u_block_rx.data_in[600]``, 2
  endpoints). Round two's session read its worst hold as -1.3 ps at
  ``fec_data[723]`` after repair and setup as met, so reading the level's
  SDC in the session narrowed the gap to sign-off (top-eco-4's session read
  these paths as met with margin) but did not close it; the rest of the gap
  has not been read.
- clocks, routing, drc, lvs, ir, power (214.5 mW at SS), levels, gatesim,
  equiv, bench, coverage and mutants pass.
- goals: die area 92,364 um2 against at most 85,200.

Own checks on round two (top-eco-6)
-----------------------------------

- ``make -f scripts/measures.mk top-shares``: hold cells 8.85% (11,648),
  SLVT 8.51%, utilization 31.11%.
- ``make -f scripts/measures.mk top-clock-report``: ``core_clk`` 679.6 ps
  through the hierarchy with 154.6 ps of skew, ``lane_clk`` 382.8 to 384.5
  ps, 85 of 96 scheduled offsets within 15 ps (doc/skew_schedule.rst).
- ``make -f scripts/sims.mk scan-shift-top``: 90 chains pass, 787 cycles.
- ``make -k -j2 -f scripts/flat_timing.mk flat-timing``: func SS setup
  -1.3 ps (1 endpoint), hold +19.1 ps; func FF setup +203.9 ps, hold -6.0 ps
  (6 endpoints); shift SS hold -267.2 ps (1,078 endpoints); shift FF hold
  -45.6 ps (803).
- On the partition (lane-route-5 rebuilt): ``lane-shares``,
  ``lane-clock-report``, ``scan-shift-lane``, ``reset-x`` and
  ``flat-timing-lane`` pass (SLVT 11.15%, ``lane_clk`` skew 8.6 ps, 8
  chains, all four flat sessions met).

The gap between round two's session and sign-off
------------------------------------------------

Read on top-eco-6 with OpenROAD sessions of our own on sign-off's database
(layout/final.odb), its extraction (parasitics/SS.spef and FF.spef) and
the level's func SDC, one corner a session as sign-off reads them, and both
corners in one session as the ECO reads them. The sessions are scratch
work and not part of the stage.

- Sign-off times the ``fec_`` inputs at SS against
  ``u_deskew.lane[27].u_write.write_data[40]`` (682.6 ps, the mean) and at
  FF against ``u_deinterleave.cw_data[843]`` (393.1 ps, the mean): each
  corner takes the register nearest its own mean. The session with both
  corners takes ``u_block_rx.g_flow[0].u_flow.u_compact.pair_blocks[130]``,
  within 0.02 ps of both means. On the same database it reads every ``fec_``
  endpoint within 0.6 ps of sign-off for setup and 0.01 ps for hold. The
  reference register is not the cause.
- Every ``fec_`` endpoint has room: its setup slack at SS and its hold slack
  at FF add up to 49 ps or more. Each miss has slack to spare on its other
  side. ``fec_data[366]`` misses setup by 3.1 ps with hold +52.5 ps.
  ``fec_data[600]`` misses hold by 2.8 ps with setup +133.2 ps.
  ``fec_data[723]`` misses hold by 1.1 ps with setup +127.0 ps.
- The gap came from the stage's own order of work:

  - Hold repair was given no setup margin. It could take a path's setup
    slack down to the estimate's zero. ``fec_data[366]`` carries two
    HB4xp67 cells, one of them added by round two (121 ps at SS).
  - Legalization then moved the new cells by up to 26.9 um, after every
    slack had been read.
  - The estimate after the incremental global route read setup -6.6 ps and
    hold -5.9 ps, and the route went ahead all the same.

The stage was then reworked in repair passes (5d7f294 and 1eb5a73,
top-eco-7 and top-eco-8):

- Hold repair keeps the setup margin (``-setup_margin``).
- Register inputs still short of hold get a delay cell of their own
  (``ECO_MEND_CELLS``, at most ``ECO_MEND_MAX`` a pass).
- Each pass legalizes the cells it changed and estimates their nets again
  from the legal placement. A further pass runs while that estimate misses
  setup or hold (``ECO_REPAIR_PASSES``).
- A round that finds nothing to change routes nothing.

Round one in passes (top-eco-7)
-------------------------------

``make top-eco`` at 5d7f294 (round one, variant ``eco``, on top-route-5's
base results, 14 threads), from 23:51 to 01:22. Two earlier starts on the
same day stopped on the new code before routing: the first pass legalized
only its own cells and left ``repair_design``'s buffers off the rows
(DPL-0033), and ``sta::db_net_to_sta`` does not exist in this OpenROAD.
A third was stopped by hand after a minute: a trial of the delay-cell step
on the partition's database had shown that ``insert_buffer`` takes the
given name only as a stem, so the step now keeps the cell that it returns.
A fourth start routed, but after a stop on a pin without access (DRT-1231 on
``u_deinterleave.cw_data[1101]$_DFF_P_/SI``, in the router's third
iteration) its retry failed to find that pin, because it stripped the
database's escaped brackets from the name. Its passes read the same
slack after legalization as before it. A probe on the partition's
database showed why: ``est::estimate_parasitic_net`` leaves the delays
already computed in place. A driver moved by 40 um read the same slack
until ``sta::delays_invalid``, and then 66 ps less.

=========================================  =========  =========  ==========
after                                      setup ps   hold ps    TNS ps
=========================================  =========  =========  ==========
extraction, level's SDC                      -58.8      -10.7      -784.8
``repair_design`` (338 buffers, 52 sized)    -35.2      -34.0      -664.3
pass 1, setup repair (221 endpoints)         +10.0     -103.5         0.0
pass 1, hold repair (639 endpoints)          +10.0       +1.5         0.0
pass 1, legalized (1,067 cells, 30.5 um)      -0.2      -17.9        -0.2
pass 2, setup and hold repair                +10.0       +1.5         0.0
pass 2, legalized (106 cells, 1.1 um)        +10.0       +1.5         0.0
incremental global route, estimated           -3.4       +1.6        -4.7
=========================================  =========  =========  ==========

- The hold column after setup repair includes the shift-mode chain
  outputs, whose output delays are now set before the passes.
- Hold repair now keeps the 10 ps setup margin. It stopped at +1.45 ps at
  ``u_block_rx.data_in[708]`` (RSZ-0064), so no input was left short and
  no delay cell was mended in either pass.
- Legalization moved pass one's cells by up to 30.5 um. The new estimate
  of their 1,969 nets read setup -0.2 ps and hold -17.9 ps. Pass two
  repaired 11 setup and 123 hold endpoints and moved its 106 cells by at
  most 1.1 um.
- The route stopped again with DRT-1231 on
  ``u_deinterleave.cw_data[1101]$_DFF_P_/SI``, this time in the router's
  third iteration. The retry found the pin and took the wires of its
  cell's 5 nets. The route began again at 37,910 violations, fell to
  8,948, and stalled at 330, so the stage stopped as it must. The stopped
  route had left its partial wires on the other touched nets.
- The retry was then changed to take the wires of every touched net again,
  together with the new ones (1eb5a73, top-eco-8).

Round one again (top-eco-8)
---------------------------

``make top-eco1`` at 1eb5a73, 14 threads, from 01:23. The session
repeated top-eco-7 to the last figure: both passes, 2,279 nets to route
again, and the router at 9,038 and 421 violations before it stopped on
``u_deinterleave.cw_data[1101]$_DFF_P_/SI`` (DRT-1231) in its third
iteration. The retry took the wires of all 2,284 touched nets. It began at
37,910 violations, the same count as top-eco-7's retry, which had taken
only five nets' wires, and went on to 8,948, 7,841, 779 and 350. It then
stalled at 332 to 330 through 60 more iterations, and the stage stopped at
02:41, as it must (``ECO route left 330 violations``). The last report
lists 149 shorts, 132 LEF, 41 metal spacing, 6 recheck and 2 cut shorts;
among the shorts are ``u_deskew.lane[2].u_ram.write_data[22]`` against
VSS on M3 near an SRAM's pins. The report was not read further.

Round three (top-eco-9)
-----------------------

The passes did not route as round one, where they changed over a thousand
cells. Round two already leaves only a few inputs near their limits: on
top-eco-6, sign-off read one setup endpoint under 10 ps at SS and 17 hold
endpoints under 5 ps at FF, all of them ``fec_`` inputs into
``u_block_rx``. So the passes now run as a round of their own after round
two (flow/pcs_rx/eco_trim.tcl, variant ``eco3``, ``make top-eco``), with a
setup margin of 10 ps and a hold margin of 5 ps. Rounds one and two keep
the logic of b02cebf; their procedures and the route now live in
flow/pcs_rx/eco_lib.tcl, which both scripts read, and the rule names the
script of each round.

``make -o top-eco2 top-eco`` with the code of 238440f (committed after the
run, unchanged), 10 threads, on top-eco-6's results, from 03:16 to 03:54 for
the session and 9 min for the final report and GDS:

=========================================  =========  =========  ==========
after                                      setup ps   hold ps    TNS ps
=========================================  =========  =========  ==========
extraction, level's SDC                       -3.7       -2.8        -3.7
setup repair (1 endpoint)                    +10.3       -2.8         0.0
hold repair (17 endpoints at its start)      +10.3       -2.8         0.0
delay cells (2 inputs)                       +10.3       +0.8         0.0
legalized (2 cells, 0.7 um)                  +10.3       +0.8         0.0
incremental global route, estimated           +2.0       -0.8         0.0
=========================================  =========  =========  ==========

- The session read the same endpoints as sign-off on top-eco-6, within
  0.6 ps: setup -3.7 ps at ``fec_data[366]`` (sign-off -3.1), hold
  -2.79 ps at ``fec_data[600]`` and -1.13 ps at ``fec_data[723]``
  (sign-off -2.80 and -1.14).
- Setup repair removed one buffer on ``fec_data[366]``'s path.
- Hold repair changed nothing in ten iterations (RSZ-0064).
- The delay-cell step gave ``fec_data[600]`` an HB1xp67 (hold +5.9 ps,
  setup +109.0 ps) and ``fec_data[723]`` an HB2xp67 (+12.0 and +87.4 ps).
  It had never acted on the top before.
- Legalization moved the two cells by 0.7 um at most, and one pass was
  enough.
- 5 nets were routed again. The router went 16, 2 and 0 violations in 22.0
  min (peak 30.3 GB).
- The estimate after the incremental global route (every net estimated,
  which reads the untouched nets differently from their extraction) read
  hold -0.8 ps. As before, it is a guide only, and the route went ahead.

Sign-off of round three (top-eco-9)
-----------------------------------

``signoff run signoff/pcs_rx.toml --record --out build/signoff/pcs_rx -j
10`` on eco3's 6_final.odb and GDS, 61 minutes, beside the own checks
below::

  SIGNOFF FAIL pcs_rx (not signed off): 27 passed; failed: slack; open: goals

- slack: all 36 timing items pass. Setup +10.9 ps in func at SS
  (``fec_data[598]``), hold +0.68 ps at FF in shift and +0.69 ps in func
  (``fec_data[729]``), +19.1 ps at SS. The check failed only on its
  pending row, which had nothing left to cover and is removed.
- clocks (port registers within 41.5 ps of the mean, against 47.1 ps),
  electrical, routing, drc, lvs, ir (1.34% on VSS), power (214.5 mW at
  SS), levels, gatesim, equiv, bench, coverage and mutants pass.
- goals: die area 92,364 um2 against at most 85,200.

Own checks on top-eco-9:

- ``make -f scripts/measures.mk top-shares``: hold cells 8.85% (11,647),
  SLVT 8.51%, utilization 31.11%.
- ``make -f scripts/measures.mk top-clock-report``: ``core_clk`` 679.6 ps
  through the hierarchy with 154.6 ps of skew, 85 of 96 scheduled offsets
  within 15 ps, as on top-eco-6.
- ``make -f scripts/sims.mk scan-shift-top``: 90 chains pass, 787 cycles.
- ``make -k -j2 -f scripts/flat_timing.mk flat-timing``: func SS setup
  +12.7 ps, hold +19.1 ps; func FF setup +205.2 ps, hold -2.5 ps (4
  endpoints, ``fec_`` inputs such as ``fec_data[729]``, timed against a
  gated ``u_block_rx`` register at 365.9 ps); shift SS hold -262.3 ps
  (1,078 endpoints); shift FF hold -42.1 ps (804).

Hold repair's silence is not what round two's record guessed. Sign-off's
figures on top-eco-6 give each of the 17 ``fec_`` inputs under 5 ps of
hold at FF over 116 ps of setup at SS, so the setup margin did not stop
it. Why it changed nothing was not read. The delay-cell step mended only
inputs below zero, which left ``fec_data[729]`` at +0.7 ps.

Round three again (top-eco-10)
------------------------------

The delay-cell step now takes every register input under the hold margin
(437f2f4). ``make -o top-eco2 top-eco`` at 437f2f4, 10 threads, on
top-eco-6's results, from 05:12 to 05:52 for the session and 8 min for the
final report and GDS. Up to hold repair it repeated top-eco-9 exactly.

=========================================  =========  =========  ==========
after                                      setup ps   hold ps    TNS ps
=========================================  =========  =========  ==========
extraction, level's SDC                       -3.7       -2.8        -3.7
setup repair (1 endpoint)                    +10.3       -2.8         0.0
hold repair (17 endpoints at its start)      +10.3       -2.8         0.0
delay cells (17 inputs)                      +10.3       +5.0         0.0
legalized (17 cells, 0.7 um)                 +10.3       +5.0         0.0
incremental global route, estimated           +2.0       -0.8         0.0
=========================================  =========  =========  ==========

- The 17 delay cells are 12 BUFx2, 4 HB1xp67 and one HB2xp67, each the
  fastest that gave its input 5 ps of hold. The session read their inputs
  at +5.5 to +12.0 ps of hold and +87.4 to +120.6 ps of setup.
- 35 nets were routed again. The router went 83, 3, 1 and 0 violations in
  23.0 min (peak 30.6 GB).

``signoff run signoff/pcs_rx.toml --record --out build/signoff/pcs_rx -j
10`` on eco3's 6_final.odb and GDS, 64 minutes, beside the own checks and
``make handoff``::

  SIGNOFF OPEN pcs_rx (not signed off): 28 passed; open: goals

- slack: all 36 timing items pass, with no pending row. Setup +11.1 ps in
  func at SS (``fec_data[598]``); hold +4.8 ps at FF in shift and +5.1 ps
  in func (``fec_data[686]``), +19.1 ps at SS, +13.0 ps at TT.
- clocks (port registers within 41.4 ps of the mean, against 47.1 ps),
  electrical, routing, drc, lvs, ir (1.34% on VSS), power (214.5 mW at
  SS), levels, gatesim, equiv, bench, coverage and mutants pass.
- goals: die area 92,364 um2 against at most 85,200, the only check left.

Own checks on top-eco-10:

- ``make -f scripts/measures.mk top-shares``: hold cells 8.86% (11,664,
  with the ECO's 17 delay cells, which the check now counts as hold
  buffers; 8.85% without them), SLVT 8.51%, utilization 31.11%.
- ``make -f scripts/measures.mk top-clock-report``: ``core_clk`` 679.6 ps
  through the hierarchy with 154.6 ps of skew, 85 of 96 scheduled offsets
  within 15 ps.
- ``make -f scripts/sims.mk scan-shift-top``: 90 chains pass, 787 cycles.
- ``make -k -j2 -f scripts/flat_timing.mk flat-timing``: func met at both
  corners (SS setup +12.7 ps, hold +19.1 ps; FF setup +205.2 ps, hold
  +1.8 ps); shift SS hold -259.2 ps (1,078 endpoints); shift FF hold
  -37.8 ps (804).
- ``make handoff``: all 26 views of both levels in 34 min, every check of
  its own passing (doc/integration.rst).

Rounds five and six (record-5)
------------------------------

record-5's round four left the top's sign-off failing its clocks check on
the slew of three clock pins at TT (63.5 ps at
``u_check.lane_code[139]``, against 60), and three listed misses of the
own checks worse than on top-eco-10: flat timing's func SS hold (-7.5 ps on
104 SerDes inputs), ``lane_clk`` insertion through the hierarchy (384.9 to
386.5 ps against 350 within 5%) and the routed skew schedule (84 of 96
offsets within 15 ps). Rounds five and six ran on record-5's round four in
its own build folder, at 6d22429 and 46e5958.

The clock-pin slew step read the worst slew over SS and FF against 75 ps,
and ``u_check.lane_code[139]`` had 74.2 ps at SS. Every round's session now
loads the three corners that sign-off judges, and the step reads each pin
at the typical corner against sign-off's 60 ps less a 5 ps margin (step 6).

The lane clocks were late because the flow delayed each partition's
``lane_clk`` pin toward the 350 ps target on placement estimates, with
three BUFx2 delay cells, and the routed tree came out about 35 ps later.
The same cells brought the clock to the partitions' first SerDes registers
after data that the partition's own hold repair had timed against an
earlier clock, which is the cause of flat timing's func SS hold misses.
Round five takes out the delay cell nearest a pin while the insertion is
more than 15 ps over the target and the cell's input is nearer it, counting
the insertion as ``make top-clock-report`` does (the pin's arrival at SS
plus the partition's own mean from ``make lane-clock-report``).

The schedule's misses were SRAM clock gates and read-address stages some
15 to 22 ps off their targets. Round five reads round four's own clock
report (``make top-eco4-clocks``) and gives the driver of each group more
than 15 ps off the threshold flavour that brings the group's mean arrival
at SS nearest its target. A flavour keeps the footprint, so no wire moves.

Round five (eco5, ``flow/pcs_rx/eco_clock.tcl``), 07:04 to 07:39:

- Lane clocks: one delay cell out of each partition's chain, insertion
  384.9 to 386.5 ps before, 362.5 to 364.2 ps after, by the session.
- Schedule: ten SRAM clock gates swapped, nine ICGx4 from L to R and one to
  SL. The two read-address groups of lanes 16 and 17 were left, since
  their registers hang on three nets each.
- Clock pins: three over 55 ps at TT (63.5, 60.0 and 60.0 ps) on two
  leaf nets got two BUFx4, after which they read 10.2 to 10.7 ps.
- Hold after legalization read -47.7 ps at the write pins of lane 1's SRAM.
  The R gates made the write clocks of lanes 1 to 3 about 25 ps later at SS,
  not the 6 ps that the scheduler counts for an R stage, and the write
  pins' hold margin went with them. Hold repair then gave those pins 153
  hold buffers in one pass (the top's count rose from 9,870 to 10,023). Two chain
  outputs under 8 ps got a BUFx2.
- Route: 359 nets, 371 violations after the first pass, 0 after six.

Sign-off on round five (``make -k -j 2 top-signoff own-checks``, 07:40 to
08:30)::

   SIGNOFF FAIL pcs_rx (not signed off): 27 passed; failed: clocks; open: goals

The clocks check failed on one item alone: the pending row
``pcs_rx:clocks`` had nothing left to hold ("remove the row"). Clock-pin
slew at TT read 52.5 ps at most, 0 of 15,079 pins over 60. Slack passed, with
setup +9.6 ps in func at SS and hold +1.0 ps in shift at FF, on
``scan_out[63]``. The own checks on round five:

================================= ========================== ========================
Check                             Round four (record-5)      Round five
================================= ========================== ========================
``lane_clk`` insertion            384.9 to 386.5 ps (MISS)   362.0 to 363.7 ps (PASS)
``core_clk`` insertion, skew      677.1 ps, 133.5 ps         677.2 ps, 154.8 ps
scheduled offsets within 15 ps    84 of 96                   94 of 96
flat timing, func SS hold         -7.5 ps, 104 endpoints     +11.8 ps
flat timing, func FF hold         +2.2 ps                    +2.2 ps
flat timing, shift FF hold        +1.4 ps                    -6.3 ps at ``scan_out[63]``
hold-buffer share, top            7.69%                      7.80%
SerDes input share (new check)    not measured               39.7 to 42.8 ps (MISS)
================================= ========================== ========================

The ``core_clk`` skew through the hierarchy grew by the three
``u_check.lane_code`` registers behind the new clock-pin buffers, which
arrive 21 ps later (max 759.5 ps before, 780.8 ps after). ``scan_out[63]``
is launched in ``u_lane_4``, whose lane clock now reaches the partition
about 12 ps earlier at FF. Sign-off read its shift-mode hold at +1.0 ps
through the partition's view, round five's session had read it above its
8 ps margin before the route, and flat timing read -6.3 ps through the
partition's netlist.

Round six (eco6, ``flow/pcs_rx/eco_port_hold.tcl`` with a 20 ps margin) runs
round four's chain-output mend again, with a margin that covers both gaps.
Its session read ten chain outputs under 20 ps (``scan_out[63]`` at 0.9 ps)
and gave each a delay cell. Nine then read 21.2 to 27.5 ps. ``scan_out[30]``
read 15.5 ps before its HB4xp67 and 0.8 ps after it, and why a slower cell
read less hold was not found. The route took 20 nets from 18 violations to 0
in two passes.

Sign-off on round six (09:02 to 10:07) gave ``SIGNOFF OPEN pcs_rx: 28
passed; open: goals``. The chain outputs read +21.0 ps of shift-mode hold at
FF at least (``scan_out[71]``), ``scan_out[30]`` among the passing ones, and
flat timing met in all four sessions, shift FF hold at +7.1 ps. The other
figures are those of round five (runs/record.rst).

Where the stage stands
----------------------

The stage runs in six rounds: two structural rounds, the trim round, the
chain-output mend, the clock round and the mend again with a wider margin.
Round six is the top's final database (``TOP_FINAL``), which sign-off, the
own checks and the hand-off read.

record-5's round six is the layout that the scripts up to 97829aa made (its
rounds one to four with those of 85792d9 to e075974), and the one that was
signed off (SIGNOFF OPEN, only the die-area goal open). At 02c9447 the
clock-pin step mends a slow pin by a stronger leaf driver or a copy of it
(step 6), so every round runs again: record-6 (runs/record.rst) ran the six
rounds with the present scripts on the base flow of 412d7b0, whose inputs
are record-4's. Its figures, and what of it has not been run yet, are in
runs/record.rst.
