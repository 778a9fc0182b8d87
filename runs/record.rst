Record runs of make signoff (record-1 to record-6)
==================================================

The release is judged on one run of ``make signoff`` from a clean checkout of
the commit to be released, with no variable given on the command line, into
an empty build folder. The checkout is a fresh clone with build/ a link to an
empty folder of its own, so nothing of the closure runs' results is read. The
flows run at the thread counts that their rules pin (partition 6 and 8, top 6
and 10, ECO rounds 10, up to 1fc4f9b), and sign-off at 4 jobs. Each level's
flow and each ECO round starts again only when the content of one of its
inputs changes, so a run stopped by the end of a session could resume from
build/ in the next one, if the machine's cache folder were kept.

It is not kept. Each of the last two sessions (record-2's and record-3's)
began on a replaced machine whose /var/cache held none of the project's
files, so record-1 and record-2 were lost before the top's sign-off, and a
record run that spans two sessions cannot be counted on. A session lands
within 6 hours of its start, and ``make signoff`` at 1fc4f9b runs for about
7 h 30 min on this machine (record-3's stage times, below), so the record
run must also become shorter to end in one session (the section "Fitting
the record into one session").

record-6 (the clock-pin mend of 02c9447, rounds one to six again)
------------------------------------------------------------------

On 2026-12-27 a new session found the partial rebuild's build folder (the
next section) on the same machine and resumed it from a fresh checkout of
02c9447, with build/ linked to it. The checkout's files were dated back to
before the build's results (``git ls-files -z | xargs -0 touch -h -d``), so
that the flow's date rules took the partition's flow and the top's base flow
as built: no input of either has changed in content since 412d7b0, at which
the partial rebuild ran them (global route overflow 2, FLW-0960, and no
detailed-route violation, as in record-4). 02c9447 changes the ECO's
clock-pin slew step (runs/top_eco.rst, step 6) and the rounds' settings, so
make ran all six rounds again, with the present scripts, in ``make -k -j 2
-o top-final -o lane-final top-signoff own-checks`` from 06:38, which runs
the top's sign-off and the own checks after them (what of that ran is at the
end of this section). The partition was not signed off
again; its flow's inputs are those of record-5's partition, and its own
checks gave record-5's figures (hold buffers 4.75%, SLVT 11.79%,
``lane_clk`` 295.3 ps with 7.7 ps of skew, ``core_clk`` skew 3.6 ps).

Probes before the rounds
~~~~~~~~~~~~~~~~~~~~~~~~

Five probe sessions (scratch scripts, not kept) on the base flow's
database and extraction, with the three
corners loaded and the step run where round one runs it (after
``repair_design``), read three clock pins over 55 ps at TT on two leaf nets
of ``u_check.code_clk``, both driven by a BUFx8 from one branch net of 48
register clock pins:

- ``clknet_leaf_16``: ``lane_code[124]`` and ``[138]`` at 59.5 ps, arriving
  at 732.4 ps at SS. BUFx10 read 54.9 ps and 724.8 ps, but made
  ``lane_code[139]`` on the other leaf, the branch's latest pin, 0.4 ps
  later (1.8 ps with BUFx12f), so the step takes the net whose slow pins
  arrive latest first.
- ``clknet_leaf_13``: ``lane_code[139]`` at 63.3 ps and 744.9 ps, 69 um west
  of its driver. A stronger driver read 60.1 ps (BUFx10) down to 55.9 ps
  (BUFx24). A copy of the driver at the pin, on the branch net, read 7.8 ps
  and 661.0 ps (placement estimate): the branch net's estimate reaches
  that spot before it reaches the leaf's driver.
- ``repair_timing`` ran after the step. With ``est::set_parasitics_src``
  switched to the placement's estimator for the changed nets (the figures
  were the same to 0.1 ps), it had stopped on EST-0104.

The rounds
~~~~~~~~~~

======= ====== ================================================= ================================ ============
Round   Start  Changed                                           Route, violations a pass         Setup (flow)
======= ====== ================================================= ================================ ============
one     06:38  copy of clkbuf_leaf_13 for ``lane_code[139]``,    stop (DRT-1231), then 6,213 to   -0.94 ps
               clkbuf_leaf_16 to BUFx10; 751 cells, 1,457 nets   0 in 5
two     07:52  clkbuf_leaf_16 to BUFx12f; 69 cells, 156 nets     590, 35, 20, 0                   +9.42 ps
three   08:35  7 delay cells                                     18 nets, 49 to 0 in 6            +10.68 ps
four    09:17  1 delay cell (``scan_out[63]``, -1.0 ps)          2 nets, 0 after 1 pass           +10.68 ps
five    09:55  8 delay cells out, 11 gates swapped, no clock pin    355 nets, 420 to 0 in 6          +10.58 ps
               over 55 ps; 149 cells in hold repair, 3 delay
               cells at chain outputs
six     10:43  11 delay cells at chain outputs (``scan_out[30]``  22 nets, 21 to 0 in 2            +10.58 ps
               at 1.6 ps after its HB4xp67)
======= ====== ================================================= ================================ ============

Round two read ``lane_code[124]`` and ``[138]`` at 56.4 and 56.3 ps on round
one's extraction (BUFx10 had read 54.9 ps before the route) and
``lane_code[139]`` behind its copy at 8.3 ps, arriving at 667.7 ps. BUFx12
would have made the two pins later (732.8 ps against the branch's 730.8),
and BUFx12f did. Round five read no clock pin over 55 ps at TT and changed
no clock driver. Its other steps did what record-5's round five did: one
delay cell out of each partition's lane-clock chain (insertion 384.9 to
386.5 ps before, 362.5 to 364.2 ps after, by the session), and ten SRAM
clock gates from L to R and one to SL; the read-address groups of lanes 16
and 17 were left (three drivers each).

Clock reports
~~~~~~~~~~~~~

``make top-clock-report`` with ``TOP_MEASURE_ODB`` and ``TOP_MEASURE_SPEF``
set to a round's database and extraction (``TOP_MEASURE_STAGE`` naming the
round; round four's from ``make top-eco4-clocks``; round six's is the
chain's own ``make top-clock-report``). After round one's and round five's,
doc/skew_schedule.rst, which the target writes, was written again by the
next; round six's is the one in the tree. record-5's latest sinks are from runs/top_eco.rst,
and its earliest are the latest less the skew:

================================ ================ ================ ================ ================ ================ ================
Figure                           record-5 round 4 record-5 round 6 record-6 round 1 record-6 round 4 record-6 round 5 record-6 round 6
================================ ================ ================ ================ ================ ================ ================
``core_clk`` mean (hierarchy)    677.1 ps         677.2 ps         676.9 ps         676.9 ps         677.0 ps         677.0 ps
``core_clk`` skew (hierarchy)    133.5 ps         154.8 ps         133.1 ps         133.2 ps         133.2 ps         133.2 ps
``core_clk`` latest sink         759.5 ps         780.8 ps         759.2 ps         759.3 ps         759.3 ps         759.3 ps
``core_clk`` earliest sink       626.0 ps         626.0 ps         626.1 ps         626.1 ps         626.1 ps         626.1 ps
``lane_clk`` insertion           384.9 to 386.5   362.0 to 363.7   384.9 to 386.5   384.9 to 386.5   362.0 to 363.7   362.0 to 363.7
scheduled offsets within 15 ps   84 of 96         94 of 96         92 of 96         83 of 96         94 of 96         94 of 96
verdict                          (before 412d7b0) (before 412d7b0) FAIL, 8 in no    not judged       OPEN, 4 items    OPEN, 4 items
                                                                   row
================================ ================ ================ ================ ================ ================ ================

Round one's verdict failed the eight lane clocks' means, which no row lists
and round five mends, as at any stage before it. On record-6's rounds five
and six the verdict was ``top-clock-report: OPEN, 4 missed
items, each listed in signoff/pending``: the ``core_clk`` mean and skew
(``top_core_clk_insertion``) and the read-address groups of lanes 16 and 17
(+16.6 and +21.6 ps, ``top_skew_schedule_routed``). The ``core_clk`` skew
is 133.2 ps, no more than the 133.5 ps of record-5's round four, and the
three ``u_check.lane_code`` pins are no longer the latest sinks:
``lane_code[124]`` and ``[138]`` hang on a BUFx12f leaf and
``lane_code[139]`` on its copy of the leaf driver.

The other own checks that ran on record-6's round six, in the chain at
11:25 to 11:29:

================================ ============================== ==============================
Check                            record-5 round six             record-6 round six
================================ ============================== ==============================
hold-buffer share, top           7.80% (10,023 cells)           7.84% (10,085 cells)
SLVT share, top                  8.71%                          8.69%
utilization, top                 30.75% routed                  30.76% routed
SerDes input share               39.7 to 42.8 ps                39.7 to 42.8 ps, OPEN
================================ ============================== ==============================

The hold-buffer share is 62 cells more than record-5's, within its 10%
limit but worse than the figure that it replaces; where the rounds added
them was not read. The SerDes share's worst pin is
``u_lane_4/serdes_data[37]`` on both.

Not run on record-6: the top's sign-off (its ``signoff run`` started at
11:26 and was stopped a minute later, since it could not end before this
session had to land), flat timing and scan shift (running at the landing,
and stopped with it), ``make handoff`` and the layout picture. So the
clock-pin slew at TT, setup and hold, IR drop and power of record-6 are
not known; the ECO sessions read no clock pin over 55 ps at TT in round
five. signoff/pending, the README and doc/skew_schedule.rst give record-6's
round six where they give its figures; doc/integration.rst and
doc/port_slack.rst are record-5's.

Own-check verdicts on a partial rebuild (412d7b0, dc097d7)
----------------------------------------------------------

On 2026-12-27 a replaced machine, with build/ linked to an empty cache
folder, ran from a checkout of 412d7b0, the commit that judges the own
checks' misses against ``signoff/pending`` (README, "Commands"); the top's
measures below ran at dc097d7, which changes only the verdict's wording. It
is not a record run of ``make signoff``:

- ``make top-final`` ran the partition's flow from synthesis, its three
  views (01:33 to about 02:05) and then the top's base flow; the top's
  4_1_cts.odb was written by 02:35. Its rounds ran at the commits above,
  whose changes are not inputs of any flow stage or ECO round.
- ``make -o lane-final lane-clock-report``: ``lane-clock-report: PASS``,
  with ``lane_clk`` 295.3 ps mean and 7.7 ps of skew and ``core_clk``
  328.8 ps mean and 3.6 ps of skew, record-5's figures.
- measures-bad's partition cases (shares bad and empty, clock on the placed,
  damaged and skewed databases) passed; on the skewed database the verdict
  failed the ``lane_clk`` skew of 551.7 ps as in no row.
- measures-bad's top cases on the top's 4_1_cts.odb (shares bad, clock
  targets with a bad partition file and a bad schedule) passed; the verdict
  failed 16 items in no row (``lane_clk_0`` to ``lane_clk_7``, mean and
  skew) beside 2 ``core_clk`` items and 32 schedule items that rows list.
- ``make top-clock-report TOP_MEASURE_STAGE=4_1_cts`` (placement estimate)
  read ``core_clk`` at 658.0 ps mean and 101.5 ps of skew, the eight lane
  clocks at 387.2 to 387.5 ps mean (a miss that round five mends) and all 96
  scheduled offsets within their window. Its verdict was FAIL: 8 items in no
  row, and ``top_skew_schedule_routed`` with nothing missing under it at
  that stage. doc/skew_schedule.rst, which the run wrote, was restored to
  the final layout's.

- The top's base flow ended its detailed route at about 03:44, and ``make
  top-eco`` began round one (variant ``eco``, 03:44 to 04:46, with one route
  restart). On round one's database and extraction, ``make top-serdes-share
  TOP_MEASURE_ODB=... TOP_MEASURE_SPEF=...`` read 39.7 to 42.8 ps over 1280
  pins, worst ``u_lane_4/serdes_data[37]`` (record-5's final figures), and
  its verdict was ``top-serdes-share: OPEN, 1 missed item``, listed as
  ``top_serdes_input_share``; the step exited 0.

Not run here: ECO rounds two to six, either level's sign-off, and the own
checks on the final layout, so the OPEN verdict of ``top-clock-report`` on
the final layout was not seen; nor were measures-bad's two SerDes share
cases, which read the final databases.

record-5, rounds five and six (the final layout)
------------------------------------------------

On 2026-12-25 a new session resumed record-5's build folder on the same
machine, from a fresh checkout of 81d5f43 with build/ linked to it. It ran
the top's ECO rounds five and six on round four's database (6d22429 and
46e5958), the sign-off of both levels, the own checks and ``make handoff``
(runs/top_eco.rst gives the rounds). Rounds one to four were not run again.

The fresh checkout's files were newer than the build's results, so the
first ``make -k -j 2 top-signoff own-checks`` (07:40) ran the partition's
flow again from synthesis, by the flow's file dates, although its inputs'
content had not changed. The partition's database, GDS, netlist and SPEF
were written again between 07:55 and 08:15. The new partition equals
record-4's, as far as it was read:

- its sign-off at 08:33 recorded the same figures in runs/signoff.csv
  (setup +59.0 ps, hold +13.5 ps, 6.94 mW, cell area 2,776.86 um2, wire
  77,534.4 um);
- its GDS and DEF have the same sizes as before;
- the three timing views and the LEF written again from it
  (``make lane-views``) are byte for byte the ones that the top's rounds
  read;
- the top's ``levels`` check passed on it.

The old files were not kept, so their contents were not compared directly.
The views were then touched, so that ``make handoff``'s date check takes them.

Partition (record-5, round six)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-signoff`` from 08:33 to 08:58, with the bench of 93c48c2::

   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Bench 17 of 17, mutants 28 of 30 in the "all" draw and 16 of 20 in control,
coverage 100% of lines and 99.2% of branches. The mutant of am_search.v's
reset condition for ``hit_seen`` no longer survives.

Top rounds five and six
~~~~~~~~~~~~~~~~~~~~~~~

======= ============ ================================================ ============================ ============
Round   Start        Changed                                          Route, violations a pass     Setup (flow)
======= ============ ================================================ ============================ ============
five    07:04        8 delay cells out, 10 gates swapped, 2 clock     359 nets, 371 to 0 in 6      +14.10 ps
                     buffers, 153 cells in hold repair, 2 delay cells
six     08:25        10 delay cells at chain outputs                  20 nets, 18 to 0 in 2        +14.10 ps
======= ============ ================================================ ============================ ============

Round five took 35 min with its report and GDS, round six 37 min, most of it
in two slow passes of the detailed route (11 and 20 minutes). Both routes
peaked at about 32 GB. The sign-off and own checks on round five ran from
07:40 to 08:30 (runs/top_eco.rst). The final DEF and netlist of round six
have the MD5 sums 56bbbf653551a63fff0a424661669740 and
4d6e3aeea335e9f47b5e03048b304884.

Top sign-off and own checks (record-5, round six)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j 2 -o top-eco5 top-signoff own-checks`` from 09:02 to 10:07 (1 h 5 min, beside ``make handoff`` from 09:36)::

   SIGNOFF OPEN pcs_rx (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

- goals: the die area, 92,364 um2 against at most 85,200, open as before and
  listed in signoff/pending (``pcs_rx:goals``).
- clocks 13 of 13: clock-pin slew 52.5 ps at TT at most
  (``u_deskew.lane[8].u_write.write_data[16]``), 0 of 15,079 pins over 60.
- slack 36 of 36: setup +9.6 ps in func at SS (``fec_data[972]``), hold
  +2.2 ps at FF in both modes (a write pin of the SRAM of deskew lane 31),
  chain outputs +21.0 ps at FF (``scan_out[71]``).
- mutants 28 of 30 in the "all" draw and 17 of 20 in control; the stuck
  match bit of am_search.v in ``u_lane_4`` no longer survives. Bench 24 of
  24, gate-level 24 of 24, coverage 98.1% of lines and 97.9% of branches,
  drc 3 of 3, ir 1.19% VDD and 1.34% VSS, power 213.9 mW at SS.

The own checks on round six:

================================ ============================== ==================
Check                            Figure                         Target
================================ ============================== ==================
hold-buffer share, top           7.80% (10,023 cells)           under 10%
SLVT share, top                  8.71%                          at most 32%
utilization, top                 30.75% routed                  52% to start
``core_clk`` insertion, skew     677.2 ps, 154.8 ps             600 ps, 100 ps
``lane_clk`` insertion, skew     362.0 to 363.7 ps, 7.7 ps      350 ps +- 5%, 80
scheduled offsets within 15 ps   94 of 96                       96
SerDes input share               39.7 to 42.8 ps                40 ps
flat timing, func SS             setup +9.5, hold +11.8 ps      0 ps
flat timing, func FF             setup +201.6, hold +2.2 ps     0 ps
flat timing, shift SS            setup +89.5, hold +25.8 ps     0 ps
flat timing, shift FF            setup +457.5, hold +7.1 ps     0 ps
scan shift                       90 chains, 787 cycles          all pass
four-state reset                 every control output known     all known
================================ ============================== ==================

The partition's own checks passed as before (hold buffers 4.75%, SLVT
11.79%, ``lane_clk`` 295.3 ps with 7.7 ps of skew, ``core_clk`` skew 3.6 ps).
The misses are the pending rows ``top_core_clk_insertion``,
``top_skew_schedule_routed`` and ``top_serdes_input_share``, and
``make signoff`` at 6c5b205 therefore exited non-zero. ``make handoff`` then wrote the views of
both levels, all 27 files in 19 minutes (09:36 to 09:57), every check of
its own passing, and doc/port_slack.rst, doc/pin_order.rst and
doc/skew_schedule.rst from them.

record-5 (the present RTL, laid out and signed off)
---------------------------------------------------

record-5 resumed record-4's build folder on the same machine on
2026-12-25, in a clone brought forward from a28a947 to each new commit as it
landed. No input of the partition's flow or of the top's base flow changed
after a28a947, so make found both up to date and only the top's ECO rounds,
the sign-off of both levels and the own checks ran. The rounds ran with the
route restart of 85792d9, round four with the files of e075974. It is not a
release record, since it did not start from an empty build folder.

Partition (record-5)
~~~~~~~~~~~~~~~~~~~~

``make lane-signoff`` at 85792d9 on record-4's layout, from 01:58 to 02:21
(23 min, beside ECO round one), with the bench of b9cb987::

   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Bench 17 of 17, mutants 27 of 30 in the "all" draw and 16 of 20 in
control, coverage 100% of lines and 99.2% of branches. The recorded figures
equal record-4's (setup +59.0 ps, hold +13.5 ps, 6.94 mW, cell area 2,776.9
um2, runs/signoff.csv).

Top ECO rounds (record-5)
~~~~~~~~~~~~~~~~~~~~~~~~~

Round one stopped in its route at the same pin and count as in record-4
(``u_reorder.egress[5].output_port[1].word[15]$_DFF_P_/SE``, DRT-1231, 4,781
violations at 90% of the first pass). With 85792d9 the session then ended,
and a new session (``6_0_eco_route_1.log``) freed that cell's 5 nets and
routed the rest::

   [INFO DRT-0199]   Number of violations = 6236.
   [INFO DRT-0199]   Number of violations = 255.
   [INFO DRT-0199]   Number of violations = 166.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The top's sign-off on round three failed one slack item,
``output_hold/shift/FF: -0.001115 ns, u_lane_4/scan_out[5] to
scan_out[63]``, 1 of 2,453 endpoints. Round three's session had read that
output at -1.0 ps before its hold repair and not among its misses once
legalized, and its mend leaves ports alone. Round four (b36e64b, e075974)
gave it one HB1xp67 ahead of its port buffer. Its first session stopped
in the legalizer's grid on the insertion (signal 8), its second once a
repair_design had set the grid up again went through.

======= ============ =============================== ============================ ============
Round   Start        Changed                         Route, violations a pass     Setup (flow)
======= ============ =============================== ============================ ============
one     01:02        697 cells, 1,357 nets           stop, then 6,236 to 0 in 5   -3.45 ps
two     02:04        70 cells, 157 nets              652, 39, 29, 0               +9.29 ps
three   02:44        3 delay cells, 2 buffers gone   8 nets, 19 to 0 in 6 passes  +14.11 ps
four    04:24        1 delay cell, 2 nets            0 after 1 pass               +14.11 ps
======= ============ =============================== ============================ ============

Rounds one to three took 1 h 0 min, 40 min and 40 min, round four 26 min
(its first two sessions, of about 11 min each, stopped before the route and are not counted).
The routes peaked at 28.9, 31.9, 32.5 and 31.4 GB at 14 threads. The final
DEF and netlist of round four have the MD5 sums
e3453b4a868701e9648909a7a4cda5fe and b2dc92d0536171061296c6c92f6e8b53.

Top sign-off and own checks (record-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j 2 top-signoff own-checks`` from 04:50 to 05:52 (1 h 2 min)::

   SIGNOFF FAIL pcs_rx (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

- clocks: ``slew/func/TT: 63.482 ps (at most 60),
  u_check.lane_code[139]$_SDFF_PP0_/CLK; 2 of 15079 pins over``, and the same
  in shift. The ECO's clock-pin slew step reads the flow's SS and FF corners
  against 75 ps and found no pin over that in rounds one and two. No round
  for these two pins was run, for lack of time; the row ``pcs_rx:clocks``
  in signoff/pending lists the miss since.
- goals: the die area, 92,364 um2 against at most 85,200, open as before.
- slack 36 of 36: setup +10.6 ps in func at SS (``u_block_rx.data_in[603]``),
  hold +2.2 ps at FF (an input of the SRAM of deskew lane 31) and +11.7 ps at
  SS. ``scan_out[63]`` is no longer among the five worst shift-mode hold
  endpoints at FF (the fifth at +6.0 ps).
- mutants 27 of 30 in the "all" draw and 17 of 20 in control; bench 24 of
  24, gate-level 24 of 24, drc 3 of 3 (188 of 936 windows), ir 1.19% VDD
  and 1.34% VSS, power 213.9 mW at SS.

The own checks on round four:

================================ ============================== ===========
Check                            Figure                         Target
================================ ============================== ===========
hold-buffer share, top           7.69% (9,870 cells)            under 10%
SLVT share, top                  8.73%                          at most 32%
``core_clk`` insertion, skew     677.1 ps, 133.5 ps             600 ps, 100
``lane_clk`` insertion           384.9 to 386.5 ps              350 ps
scheduled offsets within 15 ps   84 of 96                       96
flat timing, func SS hold        -7.5 ps, 104 endpoints         0 ps
flat timing, other sessions      met (hold +1.4 ps at least)    0 ps
scan shift                       90 chains, 787 cycles          all pass
four-state reset                 every control output known     all known
================================ ============================== ===========

The partition's own checks passed (hold buffers 4.75%, SLVT 11.79%,
``lane_clk`` 295.3 ps with 7.7 ps of skew, ``core_clk`` skew 3.6 ps). The
misses are the pending rows ``top_core_clk_insertion``,
``top_lane_clk_insertion``, ``top_skew_schedule_routed`` and
``top_flat_timing``; ``make signoff`` at record-5's commits therefore
exited non-zero.

record-4 (a28a947, the mended RTL)
----------------------------------

record-4 started at 17:03 UTC on 2026-12-24 from a fresh clone of a28a947,
the commit that mends five RTL faults at the ports of ``pcs_rx`` (its
commit message gives each case), on a replaced machine (15 cores, 47 GB),
into an empty build folder. It ran ``make -k -j 2 lane-signoff top-eco``,
that is the layout of both levels with the partition's sign-off beside the
top's flow, at the pinned thread counts (detailed routes at 14 threads). The
testbench, the sign-off settings and the own checks were still being changed
while it ran, so it is not a release record.

Partition (record-4)
~~~~~~~~~~~~~~~~~~~~

The partition's flow ran from 17:03 to 17:26 (23 min). Its final DEF and
netlist have the MD5 sums b58c6939c87f973e398add7bbb64ec17 and
25beec7ca3c5e7821aa94a2e51cd7dbc. Its first ``signoff run`` (a28a947's
configuration) gave::

   SIGNOFF FAIL pcs_lane (not signed off): 25 passed; failed: mutants, crossings

- crossings: ``g_lane[*].u_fifo.write_binary[3]: matches no crossing that an
  earlier entry has not taken``. Synthesis of the mended RTL keeps each
  FIFO's Gray bit 3 as a flop of its own where it used to merge it with the
  binary count's top bit, so the entry went (87f75ad). The two new levels
  that the ring node reads were found by their entry.
- mutants: 25 of 30 caught, one short of 85%. The draw follows the RTL, so
  it changed with a28a947. Of the survivors, ``core_reset_copy stuck at 0``
  and ``'ring_rst | clear' stuck at 0`` (one counter) belong to the mends.

The recorded figures against lane-route-5 (runs/signoff.csv):

=================== =============== ===============
Figure              lane-route-5    record-4
=================== =============== ===============
setup slack         +67.5 ps        +59.0 ps
hold slack          +9.0 ps         +13.5 ps
power               6.98 mW         6.94 mW
cell area           2,762.7 um2     2,776.9 um2
synthesized cells   18,129          18,099
wire length         75,415 um       77,534 um
=================== =============== ===============

The whole ``signoff run`` again at 2b5e64a, on the same layout (make found
every flow stage up to date) with the new bench steps, the crossing list of
87f75ad and the stricter own checks, from 21:03 to 21:31::

   SIGNOFF FAIL pcs_lane (not signed off): 26 passed; failed: mutants

Bench 17 of 17, crossings 7 of 7, slack 30 of 30. The new bench steps catch
none of the five mutants that survived before them; signoff/pending lists
the five. Among them, no step checks that a ring reset together with a core
reset returns the committed settings to their reset values
(``core_reset_copy stuck at 0``).

Top (record-4)
~~~~~~~~~~~~~~

The top's flow ran from its synthesis at 17:28 to its GDS at 19:38 (2 h 10
min): placement 20 min, clock tree and its repair 28 min, global route and
repair 22 min with 848 hold buffers and overflow 2 (FLW-0960), the detailed
route from 34,210 violations to 0 in 9 passes in 43 min 29 s at 14 threads
(peak 29.8 GB), and the final report at setup WNS -67.02 ps, TNS -279.51 ps
(record-3: -54.00 and -1,324.17 ps). Its final DEF and netlist have the MD5
sums 83d4e62c9f2860be681ca1122b9ae6d5 and 1fd6b4a17726afc251c06be2fadac103.

ECO round one failed. Its session before the route placed 3,436 port
registers, repaired setup to +10.1 ps on the flow's extraction and hold on
392 endpoints, changed 697 cells and unrouted 1,357 nets (record-3: 1,095
cells, 2,145 nets). The route then stalled::

   [INFO DRT-0199]   Number of violations = 40368.
   [INFO DRT-0199]   Number of violations = 12485.
   [INFO DRT-0199]   Number of violations = 4783.
   ...
   [INFO DRT-0199]   Number of violations = 4782.      (64th pass)
   Error: eco.tcl, 241 ECO route left 4782 violations

It ran 50 min 37 s at 14 threads (peak 32.1 GB). Of the 4,782 violations
2,709 are shorts, 1,252 end-of-line keep-outs, 302 metal spacing and 261 cut
spacing, on M2 (1,504), M4 (1,109), M3 (907) and M6 (810). They lie in the
logic band above the SRAM row (x 100 to 500 um, y 120 to 180 um), and 3,207
of the net names in them are nets that the round added. Record-3's round one
on the RTL before a28a947 started its route at 8,794 violations and ended at
0. The cause was not found in this session; the global route that the round
runs before its detailed route (``global_route -end_incremental
-allow_congestion``) wrote no congestion figure to the log, and that is where
to look first. The top's later rounds, its sign-off and the own checks that
need its routed database did not run.

record-3
--------

record-3 started at 01:20:47 UTC on 2026-12-24 from a fresh clone of
1fc4f9b, on a replaced machine (15 cores, 47 GB, Debian 13.6, the same tool
versions as record-2), into an empty build folder. No flow input has changed
between 4d650aa and 1fc4f9b (``git diff --stat 4d650aa 1fc4f9b`` lists
runs/record.rst, runs/runs.rst and README.md only). It ran one step after
another, as ``make signoff`` did up to 1fc4f9b.

Partition (record-3)
~~~~~~~~~~~~~~~~~~~~

The partition's flow ran from 01:20:47 to its final report at 01:43 (22 min;
its detailed route 10 min 6 s at 8 threads, against 13 min on record-2's
machine) and its ``signoff run`` from 01:43 to 02:01 (18 min). The verdict
and every figure are record-1's and record-2's, and ``git diff
runs/signoff.csv`` in the clone is empty::

   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its final DEF (6_final.def) and netlist (6_final.v) have the MD5 sums
f5664dc7dddf57704a0c9a70434949ee and f0f32ed813683d2826c9599415a9005f. The
databases, GDS and SPEF are not compared so: they carry the clone's path or
the date (the same flow from another clone gave other sums for every .odb
from synthesis on, and the same DEF and netlist).

Top, base flow (record-3)
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow ran from its synthesis at 02:02 to its GDS at 04:18 (2 h 16
min) and repeated record-1, record-2 and top-route-5 in every figure read:
1,432 hold buffers after the global route, overflow 3 (FLW-0960), the
detailed route from 35,528 violations to 0 in 8 passes, and the final
report at setup WNS -54.00 ps and TNS -1,324.17 ps. Stage times:
synthesis and floorplan 3 min, placement 11 min, clock tree and its repair
32.5 min (skew schedule 225 s, repair 142 s), global route and repair 22.3
min, detailed route 57.9 min at 10 threads (peak 28.3 GB; 7 h 49 min of
CPU, 8.6 threads busy on average), fill 0.5 min, final report 8.1 min and GDS
merge 20 s. The MD5 sums of its final DEF and netlist are
f64c319d235175b29c64708b7f947c3c and 17c08c5476f057928984ae731ad2fa91.

ECO rounds (record-3)
~~~~~~~~~~~~~~~~~~~~~

Round one ran from 04:18 to 05:20 (62 min: its session before the route 23
min, the route 30 min 21 s at 10 threads with a peak of 30.7 GB, the final
report 9 min 12 s) and repeated record-1, record-2 and top-eco-5: 3,431 port
registers, 639 hold endpoints at the start of hold repair, 1,095 cells new or
resized, 2,145 nets routed again, the router at 8,794, 413, 227, 9, 3, 3 and
0 violations, and the flow's final report at setup -14.45 ps and TNS -140.65
ps. Round two ran from 05:20 to 06:21 (61 min: the route 30 min 37 s, peak
30.8 GB, the final report 9 min 47 s) and repeated record-1, record-2 and
top-eco-6: 136 hold endpoints, 114 cells, 242 nets, the router at 564, 29,
15, 7, 7, 1, 1, 1, 1, 1, 1 and 0 violations, and the flow's final report at
setup -8.82 ps, TNS -8.82 ps. Round three started at 06:21; the session
lands before it ends, which ends the run before the top's sign-off, so
record-3 too stops short of the release.

Fitting the record into one session
-----------------------------------

record-3's times add up to about 7 h 30 min for ``make signoff`` at
1fc4f9b: partition flow 22 min and sign-off 18 min, the top's flow 2 h 16
min, three ECO rounds of about an hour each, then the top's sign-off (38 to
64 min at 10 jobs in the closure runs, runs/top_eco.rst; it runs at 4 jobs
at 1fc4f9b) and the own checks (about 35 min), one after another. Three
changes since then aim it at one session. None of them changes a result, as
far as the checks below go; the whole run with all three has not been made.

- **Detailed routes at 14 threads (af782e0).** The router's result does not
  follow its thread count: from one 5_1_grt.odb of the partition, the
  detailed route wrote the same 5_2_route.odb, byte for byte, at 4, 8 and 14
  threads (974, 606 and 390 s; 6.8, 6.8 and 9.5 GB). The partition's whole
  flow with its route at 14 threads, run from a clone of af782e0 beside
  record-3, wrote the same 6_final.def and 6_final.v as record-3 and
  sign-off read the same figures (SIGNOFF PASS, runs/signoff.csv unchanged).
  The steps before and after the route keep their pinned counts, since
  placement follows them. At the top, where 8.6 of 10 threads were busy on
  average, the route should take about 45 min rather than 58 (an estimate
  from the partition's scaling).
- **Two jobs side by side (af782e0).** ``make signoff`` runs ``make -j 2``:
  the partition's sign-off and own checks go beside the top's flow, and the
  top's own checks beside its sign-off, which now has 10 jobs, as in the
  closure runs. The partition's branch of that make (flow, views, sign-off,
  shares, clock report, scan shift and the reset check) ran clean in 44 min
  from the same clone.
- **The top's SDC reads each clock's reference once (sdc-cache-1).** A
  session on a routed top spent about 11 min before its first report: the
  profile of ECO round one's opening (a copy of the round on record-3's base
  results, with times printed and stopped before its route) read 17 s for
  the libraries, 2 s for the database, 22 and 25 s for the two SPEF readings,
  and the rest in the level's SDC, where ``at_mean_arrival`` walked every
  register of core_clk once for each of 52 scan ports. constraints/pcs_rx/
  func.sdc now keeps each clock's answer for the scan ports. On record-3's
  routed base database with its extraction, the old file took 656 s to read
  and the new one 105 s, and ``write_sdc -no_timestamp`` wrote the same
  constraints from both, byte for byte (2,182,531 bytes, 6,952 reference
  pins). The same held on record-3's databases at two earlier stages: after
  the clock tree, with placement parasitics, 652 s against 110 s and the
  same 2,052,086 bytes; after placement, with ideal clocks, 11.4 s against
  9.1 s and the same 1,598,521 bytes. Every reading of that file once the
  tree is built (the tree's own repair, the global and detailed route, each
  final report, each ECO round's session, sign-off's timing sessions, flat
  timing and the hand-off's sessions) should gain about 9 min; how many
  readings each stage makes was not counted. The partition's SDC, with 16 scan ports on a small design, is
  left as it is.

An estimate of the run with all three, from record-3's stage times: the
partition's flow 19 min, the top's flow about 1 h 55 min, three ECO rounds of
about 40 min, and the top's sign-off with the own checks and ``make
handoff`` beside it about 1 h: about 5 h in all, against the 6 hours in
which a session must land. The next record run should start at the
beginning of a session, from a fresh clone of the release commit, with
``make signoff`` and, once the own checks have written the top's clock
report, ``make handoff`` beside it.

record-4 measured part of that estimate. The partition's flow took 23 min
and its sign-off, beside the top's flow, 62 min (its mutants 25 min under
that load). The top's flow took 2 h 10 min, its detailed route 43.5 min at
14 threads against 57.9 min at 10, so the flow gained 6 min where about 20
were expected. ECO round one ran 1 h 17 min before it failed, 51 min of it in
a route that did not converge. With three rounds of about an hour and the
top's sign-off of about an hour, a whole run needs about 6 h 30 min on this
machine, so the estimate above was short by about 1 h 30 min, and a record
run still cannot end within one session.

record-5 measured the rest. Its four ECO rounds took 2 h 26 min (1 h 0 min,
40 min, 40 min and 26 min) and the top's sign-off with the own checks beside
it 1 h 2 min. With record-4's partition and base flow (23 min and 2 h 10
min, the partition's sign-off beside them), a whole run from an empty build
folder comes to about 6 h on this machine, as long as the 6 hours in which
a session must land, so a record run still cannot be counted on to end in
one session.

record-2 (lost in round three)
------------------------------

record-2 started at 19:25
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
at about 01:20 with round three still in its route. The next session began
on a replaced machine whose cache folder was empty, so record-2's clone and
build folder were gone and the run could not resume (record-3, above).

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
