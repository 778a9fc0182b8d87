Top outline against the strip's wiring, and delay cells for hold
=================================================================

The top's global route had never come near zero overflow. The wire plan put
the cause in the strip above the partitions, where up to 1.58 times its
horizontal tracks had to cross a cut, and every floorplan lever tried so far
had moved the overflow rather than removed it (runs/top_closure.rst). These
runs test the strip's height directly, then buy that height inside the area
goal by narrowing the partition channels. The same work found why hold repair
after the tree had run out of buffers.

All runs used the frozen RTL, the views of lane-route-5 and the flow of
1e22d51 unless the table says otherwise, each in a work area of its own
(6 to 8 threads to placement, 10 for the tree, 5 for global route).

The strip's height (top-grt-13, top-place-14, top-grt-14)
----------------------------------------------------------

top-grt-13 routes top-place-13 globally without a tree, as a reference for
the same netlist. top-place-14 is the same flow with the logic band raised
from 25.92 to 49.92 um (``LOGIC_BAND`` on the command line), which makes the
die 568.94 x 173.34 um, 98,620 um2, over the area goal of 85,200 um2. It was
never meant to be kept. It asks whether height alone is the lever.

=============================== ================= =================
Figure                          top-place-13      top-place-14
=============================== ================= =================
die (um)                        568.94 x 149.58   568.94 x 173.34
placed WNS / TNS (ps)           -85.6 / -1,247    -118.8 / -488.7
global route overflow           102,666           162
  M2 / M4 / M6                  30,953 / 48,316   72 / 53 / 32
                                / 22,200
wire length (um)                1,870,867         1,380,962
=============================== ================= =================

With 24 um more band the overflow all but vanished, and the wire length fell
by a quarter, since nets no longer detour round the crowded strip. The 162
that remain did not move in the two extra iterations. So the strip's height
is the lever, and the question is where to find 20 um of height in a die
that already uses its whole area goal.

Channels for height (top-place-15)
----------------------------------

The partition row sets the die's width: eight partitions of 60.048 um and
eight channels of 10.8 um (half a channel at each end). The channels carry
nothing that needs 10.8 um. North-south demand across the partition row is at
most 0.30 of the tracks, and the ring and scan nets between neighbours are
short. Every micron taken from the eight channels gives the band about 0.4 um
at the same area.

top-place-15 takes the channels to 3.888 um, which leaves rows 1.728 um wide
between the two halos, room for a scan flop or a few buffers beside each
partition's ring and scan pins. The width goes from 568.94 to 513.65 um, and
the band rises to 42.54 um within the area goal: 513.648 x 165.780 um,
85,152 um2, ratio 3.10:1. The change took several tries, each stopped by the
tool on a floorplan detail:

=========================================== ======================================================
Try                                         Stop and cause
=========================================== ======================================================
channels 2.16 um (two halos), band 46.44 um ``DPL-0400`` in the detailed placer's improvement
                                            step. With no row anywhere across the partition row,
                                            its region code maps the read-decision region onto
                                            row numbers that do not exist. With that step off,
                                            ``check_placement`` stopped on a range error. A
                                            region-free copy of the database passed.
channels 3.024 um, band 44.28 um            ``PDN-0179``: two channels' rows (0.864 um) fell
                                            between the 5.4 um M5 straps
channels 2.16 um and a 0.432 um column of   ``DPL-0036`` on four ring flops and two port buffers,
rows at the west end                        which the ring pins of ``u_lane_0`` pull into the
                                            column, too narrow for a flop
channels 3.888 um, band 42.54 um            ``PDN-0179`` until the M5 straps took a twelfth of
                                            the partition pitch (5.328 um) centred on each
                                            channel, then again in the gap rows below the SRAM
                                            pairs that stand over a channel beside the
                                            keep-out, then on one-site slivers between pairs
                                            pushed against each other
=========================================== ======================================================

The floorplan now cuts the gap rows under every SRAM pair, starts each pair
on the site grid and pushes the pairs beside the keep-out so that their halos
touch, and puts the spare channel at the west end so that a column of rows as
wide as a channel's runs there. With those it places cleanly.

The wire plan on top-place-15's placement (``make top-wire-plan``) gives a
worst strip cut of 0.92 (2,220 nets over 2,419 adjusted tracks at SRAM 12,
x = 202.4 um), against 1.32 on top-route-2's placement and 1.58 on
top-place-10. No cut is above 1.0. The logic band alone is at 0.93 at the
same cut.

top-place-15 ran with 8 threads, while ``make signoff`` places the top with
6, so a rebuild need not give the same placement. A later make in the same
work area ran the grid and global placement again at 10 threads, because a
comment in pdn.tcl had changed. The runs below kept top-place-15's
databases from detailed placement on, with their dates set back, so only
that work area's 3_3_place_gp.odb is not the one they came from.

The narrower die also shortened the worst paths. top-place-15 placed at
+35.5 ps on core_clk with no negative slack (the flow's own report after
detailed placement), against -85.6 ps for top-place-13.

Layer adjustments (top-grt-15 to 19)
------------------------------------

Global routes of top-place-15 without a tree, each with one change to the
layer adjustments of flow/pcs_rx/global_route.tcl (5 threads, about 8
minutes each):

=========== ============================ ========== ========================= ==============
Run         Adjustment M2 / M4 / M6      Overflow   M2 / M4 / M6              Wire length
=========== ============================ ========== ========================= ==============
top-grt-15  0.30 / 0.20 / 0.10           2,971      587 / 1,581 / 777         1,307,575 um
top-grt-16  0.25 / 0.10 / 0.05           677        199 / 220 / 247           1,285,356 um
top-grt-17  0.25 / 0.10 / 0.0            174        77 / 51 / 42              1,269,306 um
top-grt-18  0.20 / 0.05 / 0.0            53         18 / 26 / 9               1,260,106 um
top-grt-19  0.15 / 0.0 / 0.0             6          2 / 2 / 1                 1,247,132 um
=========== ============================ ========== ========================= ==============

The router counts whole tracks on each gcell edge of 0.57 um: 8 on M6, 11 on
M4, 15 on M2. Our older 0.10 on M6 left 7 of the 8, and 0.05 left 7 too,
which is why top-grt-16 gained no M6 over top-grt-15. Of top-grt-15's
overflow, 2,700 lay between x = 150 and 250 um, 2,023 of it at the height of
the SRAM row and 912 in the logic band, all horizontal, which is where the
wire plan's worst cuts are. The two extra iterations never changed a figure.
top-grt-19's six are four edges of one hot column of the logic band
(x = 193 to 204 um), ``ring_clk`` at the pin of ``u_lane_0`` on its west
edge (an edge of no capacity), and one vertical edge at the keep-out's corner.
The adjustments of top-grt-19 are in the flow.

Hold after the tree (top-cts-11)
--------------------------------

top-cts-9 and top-cts-10 stopped hold repair at the resizer's buffer limit
(RSZ-0060) after 19,009 buffers. top-cts-11 ran the tree step of
top-place-13 again with a hook that writes the database after the tree,
the partition pins and the skew schedule, with the SDC read again, but
before any repair. The flow's session reported::

    tns min -164376.95
    wns min -187.41
    worst slack max -409.21

A session of its own read that snapshot. It sets the platform's clock wire
figure, not the flow's M6 setting, so its slacks are a little pessimistic
and its figures rank the causes rather than size them. It counted 7,057 hold
endpoints within 10 ps at SS and 11,134 at FF. At FF, 5,832 are data pins,
4,856 scan inputs and 441 SRAM inputs. By unit, ``block_rx`` (its collect
stage, both flows and the ``data_in`` registers behind the ``fec_`` inputs)
and the deskew lanes hold most of them.

The platform bars the HB delay cells with its ``*xp*`` pattern, so hold
repair had only BUFx2 and its kin, and about two of them per endpoint. The
same session then ran the flow's repair with the HB cells allowed:

============================== ====================== =====================
Figure                         buffers (top-cts-9)    HB cells allowed
============================== ====================== =====================
hold buffers                   19,009, stopped        10,899 (10,881 HB4xp67)
hold WNS / TNS (ps)            -140.7 when stopped    -145.3 / -30,454
end                            RSZ-0060               RSZ-0064 (warning)
============================== ====================== =====================

One HB4xp67 did the work of several buffers, and the repair ended on its own.
The top's tree step now allows the HB cells for its hold repair
(flow/pcs_rx/cts.tcl). The remaining misses and the count of delay cells
are read on the new floorplan's tree below.

The tree of the new outline (top-cts-12)
----------------------------------------

top-cts-12 is the flow's tree step on top-place-15 (10 threads), with the HB
cells allowed for hold repair. The partitions' clock pins and the skew
schedule behaved as before (mean ``core_clk`` arrival 668.4 ps at SS over
14,672 registers; 8 of the 96 scheduled groups more than 5 ps off target).

==================================== ====================== ======================
Figure                               before repair          after repair
==================================== ====================== ======================
setup WNS (SS)                       12 endpoints below 0   +3.5 ps
hold WNS / TNS                       -157.9 / -161,515 ps   +0.5 / 0 ps
hold endpoints                       9,920
hold cells                                                  10,102, of them 10,092 HB
==================================== ====================== ======================

Hold repair ended with RSZ-0064, since some endpoints stay inside the 10 ps
margin, but none is negative. Its own closing line, ``Inserted 32 hold
buffers``, counts only its last pass; the database holds 10,102 cells named
``hold*``. So the hold repair that stopped at 19,009 buffers now finishes
with about one delay cell per endpoint, and the count of hold cells is still
near the top's 10% share. About half of those endpoints are scan links,
stitched by location before the tree, and the next step there is to order
the chains by clock arrival once the tree stands.

Global route on the tree, and its overflow limit (top-route-3)
--------------------------------------------------------------

The global route of top-cts-12's tree, with top-grt-19's adjustments, ended
at 21 overflow by its congestion report (40 by the router's table over the
layers: M4 29, M2 3, M6 3, the rest 1 or 2) and 1,335,616 um of wire. The
router's extra iterations had never moved an overflow on this die, so the
flow now lets a route with overflow go on up to ``GLOBAL_ROUTE_OVERFLOW_LIMIT``
(100, summed from the congestion report) and stops beyond it::

    [INFO FLW-0960] global route overflow 21 (limit 100), congestion.rpt

Repair after the global route brought setup to +0.02 ps and hold to
+10.0 ps at SS with 254 more hold buffers (buffers again, since only the tree
step allows the HB cells), and the route ended at 20 overflow. The router
writes an incremental route's congestion into the main route's report, not
into the file that the flow names for it, so the limit now reads both. In
top-route-3 it read only the main route, since that change came after the
run, and the main report held 20 after the last incremental route.

The project's gate for a detailed route was no overflow at
all, so this route starts against it, with 21 edges of one or two tracks
each. The limit was seen to stop a route: top-place-15 with the older
adjustments (0.30, 0.20 and 0.10) gave::

    [INFO FLW-0960] global route overflow 2971 (limit 100), congestion.rpt
    [ERROR FLW-0961] global route overflow 2971 is over the limit of 100

Pictures of the new outline
---------------------------

runs/top_place_15.png shows top-place-15's cells (grey), SRAMs (orange),
partitions (blue) and the keep-out (red), and runs/top_place_15_congestion.png
the horizontal usage of a global route of that placement with the platform's
own adjustments and two extra iterations (flow/pcs_rx/congestion.tcl, then
flow/pcs_rx/pictures.py, which draws both from the route's heat maps, as
``make top-congestion`` does). The top's cells lean east, and the logic band
west of x = 100 um is nearly empty. The horizontal usage peaks over the SRAMs
of lanes 8 to 15 and in the band above them, the hot column of the
overflow tables, while the M6 over the partitions stays at its strap
pattern with little signal wire.

Detailed route (top-route-3, not finished)
------------------------------------------

top-route-3 is the flow's detailed route of that global route (10 threads,
no pass cap). It was stopped after its third pass, which removed only 718
of the 36,299 violations, since a route that gains so little a pass would
not finish within a working session:

=========================== =================== ===========
Pass                        Violations          Time
=========================== =================== ===========
0                           72,422              26 min
1                           36,299              40 min
2                           35,581              23 min
=========================== =================== ===========

The first pass's markers are mostly on M2 (18,012 end-of-line keep-out,
9,841 shorts, 5,083 rechecks, 4,129 end-of-line, 2,155 spacing) and M4
(5,793 end-of-line keep-out, 3,891 shorts), with the cut-spacing markers on
V3 to V6 behind them. M2 is where the cells' pins are reached, and its
adjustment had gone from 0.30 to 0.15 for the last overflow of the global
route. A global route of top-place-15 with M2 back at 0.30 and M4 and M6
whole (top-grt-20) ends at 44 overflow (M2 17, M4 20, M6 6), against 6 at
0.15. On top-cts-12's tree the same setting ends at 195 by the router's
table (M4 102, M2 61, M6 25; top-grt-21), over the flow's limit, so the
strip has no reserve left on the tree. The markers and the pictures point
at the same place: the cells lean east and crowd the band over lanes 8 to
15, while the band's west part is nearly empty (runs/top_place_15.png). The
next attempt spreads them before the route, rather than taking more
reserve from M2.

A taller band (top-place-16 to 19)
----------------------------------

top-route-3 showed that the global route of the 42.54 um band had closed only
by handing the detailed router tracks it could not use. These trials give the
router its reserve back (M2 0.30, M3 0.25, M4 0.10, M5 0.15, M6 0.0, M7
0.10, now in flow/pcs_rx/global_route.tcl) and look for the band and density
that route with it. Each started from the synthesis of top-place-15's work
area and ran floorplan, placement and a global route without a tree (5
threads, 4 for top-place-19), all four side by side.

============ ========= ======= =============== ========== ===================== ================
Run          Band (um) Density Die (um)        Placed WNS Global route          Wire length (um)
============ ========= ======= =============== ========== ===================== ================
top-place-16 42.54     0.50    513.65 x 165.78 +48.2      759 (top-grt-22)      1,426,471
top-place-17 50.64     0.55    513.65 x 173.88 -165.8     7 (top-grt-23)        1,315,776
top-place-18 56.58     0.55    513.65 x 179.82 -3.5       0 (top-grt-24)        1,233,184
top-place-19 62.10     0.55    513.65 x 185.76 -25.2      GRT-0228 (top-grt-25)
============ ========= ======= =============== ========== ===================== ================

A lower density alone left the overflow where it was (M2 194, M4 309, M6 251 in top-grt-22), because the demand is the
number of nets that cross the strip, not the crowding of their pins. Height
removes it: by the wire plan each extra micron of band adds 22.2 free M2
tracks, 20.8 on M4 and 14.8 on M6 to every cut of the strip, and at 56.58 um the route needs no extra iteration at all and its
wire is 14% shorter than at 42.54 um. The worst placed path of top-place-17 is the lane
check's ingress source register fanning out to all 32 lanes
(``u_check.ingress_source[0]`` to ``u_check.source_code[6]``), a placement
of that net rather than of the band, since top-place-18 placed within 4 ps.
top-place-19's router stopped in its second extra iteration with an edge
usage of 65,535 on gcell (523, 156), at x = 298.1 to 298.7 um and y = 88.9
to 89.5 um (GRT-0228). That edge lies inside the keep-out's south-east
corner and has no capacity, so the count wrapped there. The adopted
floorplan has the same corner, so the same stop can come back on a later
route. That band was not pursued.

The figure of top-grt-24 is the main route before repair. The flow's repair
after the route then ran with ideal clocks, since these trials had no tree,
and the incremental route after it ended at 9 overflow (four edges of
capacity 1 in the SRAM row at x = 197.8 to 200.1 um by the pins of lanes 12
and 14, and one by the ``fec_`` pins at x = 433.2 um). Its timing has no
meaning, and the trials were stopped there.

The flow takes the 56.58 um band and a density of 0.55. The die grows to
513.648 x 179.82 um (92,365 um2, 2.86:1). That misses the sign-off goal on
the die's area, at most 85,200 um2 (the outline at RTL freeze), by 7,165 um2
or 8.4%, and the ratio moves further from 4.5:1. Both are open items in
signoff/pending. No die within 85,200 um2 can hold this band, because the
partition row alone is 480.4 um wide and the band would leave the die 179.8
um tall. Within the goal the band can reach about 42.6 um with the present
channels, or about 47 um with channels of two halos, which stopped the
detailed placer before (DPL-0400). So the area goal and a routable strip
exclude each other with this architecture, and we take the routable strip to
find out what else the routed top misses. Utilization of the area that the
top owns falls to 24% at synthesis, against the 52% that the requirements
start from: the top is bounded by its wiring, not by its cells.

The lower density did not spread the cells into the west part of the band,
which stays almost empty (10 um bins at 0.02 to 0.11 west of x = 100 um).
The densest bins moved east to ``block_rx`` (0.50 to 0.53 between x = 360
and 510 um), and the peak fell from 0.69 to 0.61.

Routed on the taller band (top-route-4)
---------------------------------------

top-route-4 is ``make top-final`` at ea33cb7 in build/pcs_rx, from synthesis
to GDS in 2 h 37 min (6 threads to placement, 10 after). Its placement is
bit for bit that of top-place-18, which ran the same settings on 5 threads.

================================ =============================================
Stage                            Figures
================================ =============================================
placement                        WNS -3.5 ps ideal (``cw_data[1182]``)
tree and repair (33 min)         setup +4.1 ps, hold +6.9 ps (9,308 endpoints
                                 repaired); 9,709 hold cells, 7.79% of the
                                 cell area
clock report at the tree         ``core_clk`` 659.6 ps mean, skew 132.0 ps;
                                 ``lane_clk`` 385.2 ps; 95 of 96 offsets
                                 within 15 ps (lane 28 write -34.6 ps off)
global route (22 min)            3 overflow by the congestion report (30 by
                                 the router's table: M4 24, M6 6),
                                 1,302,013 um; repair then setup +0.04 ps and
                                 hold +10.0 ps with 1,432 more hold buffers
detailed route (77 min)          0 violations after 8 passes
final, flow's report             setup WNS -54.0 ps, TNS -1,324 ps
                                 (``cw_data[942]`` output)
own checks on 6_final            hold cells 11,117, 8.51% (limit 10%); SLVT
                                 8.46%; 90 of 90 chains shift through
================================ =============================================

The detailed route passes, at 10 threads with a peak of 27.7 GB:

======= ========== =====================================
Pass    Violations Note
======= ========== =====================================
0       35,528     half of top-route-3's 72,422
1       7,926
2       6,983
3       384        first pass that rips up by marker
4       34
5 to 7  1, 1, 0
======= ========== =====================================

top-route-3 was stopped after pass 2, when a pass had removed only 2% of
its markers. Here pass 2 removed 12% and pass 3 then removed 95%, so the
judgement on top-route-3 came one pass too early: this router's count falls
at its first pass that rips up by marker, and a stall over passes 1 and 2
says little. The route of top-route-3 may well have converged too, though
from twice the markers.

The worst routed paths are codeword outputs. ``cw_data[942]`` leaves an
SDFHx1 whose QN drives 28.6 fF at 370 ps of slew, and an INVx1 then drives
the pin. That is the register-to-pin distance of review row U8, which the
global route's estimate did not show (+0.04 ps there). An ECO on the routed
database (repair on the extracted parasitics, then an incremental route) is
the fix that follows.

Sign-off of top-route-4
-----------------------

``signoff run signoff/pcs_rx.toml --record --out build/signoff/pcs_rx -j 10``
on top-route-4's 6_final.odb and GDS, 53 minutes::

    SIGNOFF FAIL pcs_rx (not signed off): 20 passed; failed: routing, ir, drc, lvs, levels; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Routing, drc, lvs and ir fail only on their pending rows, which the run
asks to remove because nothing fails under them any more::

    FAIL  routing      6 of 7 items passed, 1225 s
            fail pending/*: nothing fails under the pending row pcs_rx:routing: remove the row

The rows are gone from signoff/pending. The static drop is 1.15% (7.2 mV) at
158.4 mW, against 2.18% on top-route-2. Levels failed because the partition's
flow had rewritten its GDS when ``make top-final`` ran it, after
lane-route-5's run had judged the older file::

    FAIL  levels       0 of 1 items passed, 0 s
            fail pcs_lane: no run of its own has judged this GDS; see 'signoff help levels'

The stock flow writes the GDS again whenever its ``finish`` target runs,
since the merge depends on a phony target. The partition's whole run was
repeated on the new GDS and gave ``SIGNOFF PASS pcs_lane: 27 passed`` with
the figures of runs/signoff.csv unchanged. The top's check then passed on its
own (``signoff run signoff/pcs_rx.toml --only levels --out
build/signoff/pcs_rx_levels``)::

    PASS  levels       1 of 1 items passed, 7 s

The open items, each a row of signoff/pending:

============= ==================================================================
Check         Failing items (top-route-4)
============= ==================================================================
slack         setup -22.9 ps (func, SS, ``fec_data[144]`` to ``u_block_rx``,
              97 endpoints, -607.8 ps in all); codeword outputs -59.2 ps
              (``cw_data[942]``, 5 outputs); hold -10.7 ps at FF (62
              endpoints) and -0.4 ps at TT; shift-mode chain-output hold
              -103.9 ps at SS (20 outputs)
clocks        port skew 51.9 ps against 47.1 ps (65 of 3,390 port registers);
              clock-pin slew at TT 159.3 ps at 4 of 15,071 pins
electrical    slew over 320 ps at 427 pins at SS (scan input port buffers up
              to 497 ps), 19 at TT and 17 at FF (clock gate enables in the
              lane check); one scan input buffer at 99.9 fF against 92.2 fF
goals         ``die_area_um2`` 92,364 against at most 85,200
============= ==================================================================

Passed: lock, size, placement, design, structure, grid, equiv, bench (24 of
24), coverage, crossings, macros, parasitics, corners, rtl, gatesim, power,
mutants, exceptions, constrained and sdc. The drc deck ran on 188 of the
die's 936 windows, as the command samples them.

Except for the die area, every open item is a timing or electrical miss on
the routed database, where the global route's estimate had read +0.04 ps
setup and +10.0 ps hold. The next step is an ECO on the routed database as a
scripted stage: repair on the extracted parasitics, legalization, and an
incremental route. Holding the de-interleave's output registers near the
north edge (review row U8) would take the codeword outputs off the list
before routing.

The own checks on the same database: hold cells 11,117 (8.51% of the cell
area), SLVT 8.46%, utilization 30.8% of the owned area (``make top-shares``);
``core_clk`` 679.8 ps through the hierarchy with 132.0 ps of skew,
``lane_clk`` 382.8 to 384.5 ps, 83 of 96 scheduled offsets within 15 ps
(``make top-clock-report``, doc/skew_schedule.rst); all 90 chains shift
through the final netlists in 787 cycles (``make scan-shift-top``); flat
timing as in signoff/pending (``make flat-timing``).

A probe of that ECO, not a flow stage: a session of the flow's own (4
threads) read top-route-4's 6_final.odb, its SDC and the flow's
6_final.spef, and ran ``repair_design``, ``repair_timing -setup
-setup_margin 5`` and ``repair_timing -hold -hold_margin 5``, without
placing, routing or writing the result:

=========================== ================== ==================
Figure (flow's view)        before             after
=========================== ================== ==================
setup WNS / TNS             -54.0 / -1,324 ps  +5.2 / 0 ps
hold WNS                    -11.6 ps           +5.0 ps
=========================== ================== ==================

``repair_design`` found 130 slew violations and added 133 buffers, hold
repair added 305 buffers, and 288 cells were resized, most of them by a Vt
swap. Some slew violations remained and were not counted.

The new nets had no parasitics but the wire-load estimate (EST-0027), and
the changed cells were never legalized or routed, so these figures only size
the work. They say that an ECO of a few hundred cells closes the flow's view
of setup and hold. Sign-off's own extraction per corner may differ.

The same repair was then tried as a whole ECO in a scratch copy of
top-route-4's results (not a flow stage, 10 threads): repair as above,
``detailed_placement``, the wires of the 2,827 nets on moved, new or resized
cells destroyed, an incremental global route and a detailed route, filler
cells again, and the flow's final report on the result. The detailed route
converged from the existing wiring in 31 minutes (7,155, 322, 162, 2, 1, 1,
0 violations). The final report then read setup -324.5 ps (TNS -2,482 ps)
and hold -15.8 ps, worse than before the ECO:

======================================= ===================================
Cause                                   Fix for the ECO stage
======================================= ===================================
``repair_design`` took HB1xp67 delay    set the flow's ``DONT_USE_CELLS``
cells as wire buffers (98 of them), one in the ECO session, since the
adding 291 ps on ``cw_data[942]``       database does not keep them
the changed nets were sized on the      estimate them from the incremental
wire-load estimate (EST-0027)           global route before repair
======================================= ===================================

So the routed ECO is feasible in time (about 45 minutes with the final
report), and its repair session needs the flow's cell list and parasitics.
