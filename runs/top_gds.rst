Top: first pass to GDS and the whole sign-off run
=================================================

This record follows runs/top_route.rst. It takes the top from the tree of
top-cts-1 through global and detailed routing to GDS and the whole ``signoff
run``, and tries three new trees beside it. Figures are at SS in the
functional mode unless stated. Every run used the routed views of
lane-route-3.

Global route of top-cts-1's tree
--------------------------------

top-grt-2 (8 threads, from 4_cts.odb of top-cts-1, ``SKIP_INCREMENTAL_REPAIR=1``)
finished its route in 109 s with the overflow of top-grt-1 (78,325), then
stopped in the flow's own incremental call::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The flow calls ``global_route -start_incremental`` and ``-end_incremental``
with neither ``-allow_congestion`` nor ``-congestion_iterations``, and the
command then falls back to 50 extra iterations and to stopping on overflow.
The same default explains the reroute after repair that ran for over an hour
in top-grt-1. flow/pcs_rx/global_route.tcl now gives the flow's incremental
calls the main route's settings (d0035f9).

top-grt-3 then passed the incremental call and spent 20 minutes on one core
in the flow's antenna repair after global route, which found no diode cell
in the platform::

    Repair antennas...
    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

It was stopped, and later routes set ``SKIP_ANTENNA_REPAIR=1``: without a
diode the step can only reroute, and the route already overflows.

Three trees beside it
---------------------

Each started from top-cts-1's placement (3_place.odb) in a work area of its
own, six threads, and ran only the tree step with its hooks; none was routed
in this session.

All three ran the new hook flow/pcs_rx/pre_cts.tcl first. The functional SDC
holds ``scan_en`` and ``scan_in`` at 0, and the resizer leaves a constant net
alone, so placement had left ``scan_en`` driving 15,154 scan enables from one
port buffer: 82 ns of slew at its driver and 474 ns at the far scan enables
in top-cts-1, against a limit of 320 ps. Released before the tree, the nets
were buffered like any other::

    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 296 buffers in 7 nets.
    [INFO FLW-0964] 64 SRAM clock gates are now ICGx4_ASAP7_75t_L, beside their pins

The second line of work in that hook (flow/pcs_rx/sram_clock_gates.tcl) sizes
the clock gate of each SRAM clock pin and sets it beside the pin. In top-cts-1
every SRAM clock pin (25 fF) hung on an ICGx1 up to 130 um away in the logic
band, with 231 to 578 ps of slew at the pin (placement parasitics).

- top-cts-2 (stopped): ``-no_insertion_delay`` put the partitions into the
  register tree, whose mean arrival fell from 712 to 471 ps, and seven root
  buffers took it to 664 ps (the estimate for 600 ps routed). The hook that
  moves partition pins up the tree climbed one level a step and ran out of
  its 12 steps at 10 levels and 7 root buffers: ``u_lane_0/core_clk arrives
  at 481.5 ps (target 268.7)``. It now climbs in one move to the lowest net
  whose arrival is at or before the target.
- top-cts-3 (stopped): the partition pins reached their targets, but to do
  so they hung on the root buffers' nets, whose BUFx2 cells then drove wires
  across the die, and the register tree's mean arrival rose to 903 ps in the
  skew schedule's first pass. The ring clock pins swung between the port net
  and a neighbour's branch (``FLW-0974`` four times for ``u_lane_5``) and
  ended at 811 ps against 271. The partitions need a tree of their own.
- top-cts-4: the builder's own macro tree for the partitions again, the root
  delay of flow/common/clock_insertion.tcl only ahead of the loads that lead
  to registers, never climbing onto the port's net, and
  ``-delay_buffer_derate 0``, which changed nothing that we could see: the
  builder still inserted 75 delay buffers on ``core_clk`` (109 in
  top-cts-1). Figures below.

top-cts-4 at the tree (placement parasitics; ``make top-shares`` and the
clock report on its 4_1_cts.odb, in build/measures/pcs_rx_c)::

    [INFO FLW-0982] core_clk: mean arrival 686.5 ps, 0 root buffers, now 686.5 ps (663.0 ps for 600 ps routed)
    [INFO FLW-0973] u_lane_3/core_clk arrives at 290.9 ps (target 291.2)
    [INFO FLW-0973] u_lane_7/ring_clk arrives at 333.2 ps (target 345.1)
    Pass 10: mean core_clk arrival 688.7 ps, 4 of 186 branches off target, 2 edits, 16 s
        final |  18 | 132 | 16 | 0 | 24 | +0.0% |  -87.271 | -62.9 | -153.7 | 2 | u_check.u_code_gate.u_icg/ENA
    [INFO RSZ-0046] Found 11709 endpoints with hold violations.
        final |   0 | 17636 | 0 | +2.1% | -200.908 | -214537.984 | u_deskew.lane[30].u_write.read_address[2]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

============================= =========== =============== ================
Figure (at the tree)          top-cts-1   top-cts-4       Target
============================= =========== =============== ================
``core_clk`` insertion, mean  710.5 ps    686.2 ps        600 ps within 5%
``core_clk`` skew             240.1 ps    155.7 ps        100 ps
partition pins over 15 ps off 1 (+560 ps) 3 (+32 at most) within 15 ps
scheduled offsets             96 of 96    95 of 96        within 15 ps
hold buffers, share of area   9.79%       9.59%           under 10%
SLVT share of cells           7.69%       7.72%           32%
setup after repair            -72 ps      -87 ps          0
hold after repair             -416 ps     -201 ps         0
============================= =========== =============== ================

The insertion reads 686 ps with placement parasitics, which read 10% high
in the partition (0.905 routed over estimated); that would put it at about
621 ps routed, inside the 5% window, but no route has confirmed it. The
offset that missed is lane 30's read clock (+19.7 ps).

Route to GDS (top-tree-eco-1, top-grt-4, top-route-2)
-----------------------------------------------------

A first detailed route from top-route-1 (8 threads, six passes, from top-cts-1's
tree as it stood) reached 60% of its first pass in 28 minutes with 117,562
violations and 24 GB; six passes would have ended after this session had to
land. It was stopped. The route that followed took top-cts-1's tree with the
repairs of pre_cts.tcl applied to it by flow/pcs_rx/tree_eco.tcl
(top-tree-eco-1), since top-cts-4's tree came too late to be routed in this
session::

    [INFO RSZ-0038] Inserted 302 buffers in 10 nets.
    [WARNING FLW-0962] u_deskew.lane\[12\].u_ram.u_ram/wclk is driven by wire28639 (BUFx16f_ASAP7_75t_SL), not a clock gate; left as it is
    [INFO FLW-0964] 63 SRAM clock gates are now ICGx4_ASAP7_75t_L, beside their pins

Global route (top-grt-4, 8 threads, no incremental repair, no antenna
repair)::

    M2              890112        445767           50.08%             7 /  0 / 19129
    M4              999819        567172           56.73%            10 /  1 / 37199
    M6             1362397        876984           64.37%             8 /  1 / 22757
    Total          7473565       2864235           38.32%            31 / 25 / 79765
    [INFO GRT-0018] Total wirelength: 1870755 um

Its report (global-route parasitics) reads ``core_clk`` WNS -444 ps, TNS
-240 ns, setup skew 515 ps (a leaf of the reorder at 1,197 ps against one at
712 ps), and hold misses of -155 ps at every SerDes input (below).

Detailed route (top-route-2, 12 threads, ``DETAILED_ROUTE_END_ITERATION=1``,
which ran passes 0 and 1)::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 207894.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 100952.
    Elapsed time: 1:12:54[h:]min:sec. CPU time: user 46486.23 sys 1706.86 (1101%). Peak memory: 35047336KB.

The router's DRC report (5_route_drc.rpt, capped at 10,000 markers a type)
counts shorts, end-of-line keep-out, cut spacing and metal spacing in the
same measure; of the 47,651 markers written, 11,528 lie on M6, 7,657 on M4
and 6,944 on M5, and all but 153 lie between y = 80 and 150 um, over the
SRAM row and the logic band, where global route overflowed. No antenna violation was
found (``ANT-0002``).

Final report (6_finish.rpt: extracted parasitics, SS)::

    tns max -542179.88
    wns max -755.92
    core_clk period_min = 1697.10 fmax = 589.24
    1341.66 source latency u_reorder.middle_current[127]$_SDFF_PN1_/CLK ^
    -732.25 target latency u_reorder.egress[7].output_port[1].word[30]$_DFF_P_/CLK ^
     639.41 setup skew

The tree that read 240 ps of skew with placement parasitics reads 639 ps
routed. The late leaves are the reorder's gated map clock: its gated net is
at 1,092 ps after the builder's balancing chain (``delaybuf_97_core_clk``
onwards), and its leaves arrive at 1,299 ps where an ungated egress
register's clock arrives at 732 ps; the worst hold, -489 ps, is such a
pair. How top-cts-4's
tree (156 ps through the hierarchy at the tree) fares once routed is not
known; the routed skew is the first thing to take apart next.

SerDes inputs: the levels' hold budgets do not meet
---------------------------------------------------

Every SerDes input of the top misses hold by about 155 ps at SS, from global
route on (top-grt-4) to the final report::

    Startpoint: serdes_data_0[145] (input port clocked by lane_clk_0)
                             50.00   50.00   input external delay
         1    5.65   30.35   11.09   61.09 ^ serdes_data_0[145] (in)
                     15.12    0.17  132.56 ^ u_lane_0/serdes_data[145] (pcs_lane)
                     13.43    0.10   48.19 ^ u_lane_0/lane_clk (pcs_lane)
                            231.12  287.31   library hold time
                                   -154.76   slack (VIOLATED)

(selected lines of one path in top-grt-4's report; the final report gives
-156.32 ps on ``serdes_data_0[149]``)

The partition's views ask for 191 to 231 ps of hold at its 160 SerDes pins
at SS (105 to 125 ps at FF), counted from its ``lane_clk`` pin. The partition
was closed with its SerDes inputs' least delay counted from its own registers'
mean clock arrival (constraints/pcs_lane/func.sdc), so inside it the data
never arrives before about 340 ps and needed no hold delay. At the top,
``at_mean_arrival`` skips macros, so the lane clocks, which have no register
of the top's own, give their ports no reference pin: the 50 ps least delay
of the specification then counts from the clock's edge at the port, and the
partition's clock pin sees the edge 45 ps later. About 180 ps of hold delay
is missing on each of 1,280 inputs; the flow's hold repair put two buffers on
each (``hold29420``, ``hold29421`` above) and stopped with ``RSZ-0064``.

The fix belongs to the partition: its SerDes budget counted from its clock
pin (``against = "pin"`` for ``serdes_data*`` in signoff/pcs_lane.toml and an
input delay from the port's edge in its SDC), so that its own hold repair
delays the inputs inside it and its views ask for no more hold than the top's
least delay gives. That means a new partition run, its sign-off, and the top
again; none of it was done in this session.

Own checks on the routed top
----------------------------

On top-route-2's 6_final.odb and SPEF (``make top-shares top-clock-report
scan-shift-top top-picture``, with the flow targets taken as built)::

      hold buffers               9.69 %  limit < 10 %   PASS  (17849 buffers, 1301.2 of 13428.4 um2)
      SLVT cells                 7.67 %  limit <= 32 %  PASS  (7456 of 97223 cells, LVT 34921, RVT 54846)
      utilization               38.83 %  start 52 %     info  (13890.9 um2 of cells and taps over 35774.3 um2 owned)
      core_clk     mean  824.6 ps, target 600 +- 5%  MISS    skew 511.7 ps, limit 100  MISS
      lane_clk_0   mean  385.1 ps, target 350 +- 5%  MISS    skew   8.0 ps, limit 80  PASS
      scan shift: 90 chains passed, 787 cycles

The skew schedule (doc/skew_schedule.rst, generated from this database) has
19 of its 96 offsets within 15 ps (9 write clocks, 6 read clocks, 4
address groups). Measured against a mean arrival that moved from 711 ps at
the tree to 825 ps routed, the write clocks lie 118 ps early to 162 ps late
of their targets (42 ps early on average), the read clocks 109 ps early to
70 ps late, and the address groups 35 ps early to 19 ps late.

The scan shift ran after one change: the final netlist now holds ICGx4
clock gates, and tb/ICGx4_ASAP7_75t_L.v models them as tb/ICGx1 does the
RTL's gate. Its first attempt stopped with ``scan_shift: ICGx4_ASAP7_75t_L
has a statetable group, so it needs a model of its own``.

The layout picture (runs/pcs_rx_routed.png, ``make top-picture``) shows M2
to M7 of the GDS: M6 in red over the partitions and the SRAM row, M7 in
blue, and the keep-out above ``u_lane_4`` as the white square.

top-cts-5 ran the committed flow of 549007e (the SRAM clock gates move before
repair) through the tree step alone, in the same work area: repair found 36
slew and 1 capacitance violations and inserted 308 buffers in 11 nets, four
nets more than top-cts-4 (the moved gates' enables)::

    [INFO FLW-0982] core_clk: mean arrival 686.8 ps, 0 root buffers, now 686.8 ps (663.0 ps for 600 ps routed)
    Pass 10: mean core_clk arrival 689.0 ps, 3 of 185 branches off target, 2 edits, 20 s
        final |  18 | 132 | 17 | 0 | 24 | +0.0% |  -87.351 | -63.0 | -153.8 | 2 | u_check.u_code_gate.u_icg/ENA
    [INFO RSZ-0046] Found 11772 endpoints with hold violations.
        final |   0 | 17543 | 0 | +2.1% | -192.249 | -213028.984 | u_deskew.lane[27].u_write.read_address[1]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Its tree and slack are top-cts-4's within a few ps; it was not routed.

top-cts-4's tree at global route (top-grt-5)
--------------------------------------------

To see whether top-cts-4's tree holds up once wires have layers, its tree was
taken through global route alone (4 threads, the settings of top-grt-4)::

    Total          7473616       2864226           38.32%            28 / 22 / 80777
    wns max -206.18
    tns max -73213.15
    core_clk period_min = 1147.36 fmax = 871.57

against -444 ps and -240 ns for top-cts-1's tree at the same stage
(top-grt-4). It was not routed in detail.

Flat timing
-----------

``make -j3 flat-top-func_fast flat-top-shift_slow flat-top-shift_fast`` after
``func_slow`` had run alone (the sessions became targets of their own in
this session, since one took 42 minutes at the routed top). Both netlists,
the top's SPEF and each partition's with ``-path``:

======================= ============ ============ ============ ============
Session                 Setup WNS    Failing      Hold WNS     Failing
======================= ============ ============ ============ ============
func, SS                -930.2 ps    2,376        -568.4 ps    5,167
func, FF                -606.8 ps    373          -415.0 ps    8,687
shift, SS               +423.5 ps    0            -568.4 ps    3,430
shift, FF               +669.7 ps    0            -415.0 ps    4,221
======================= ============ ============ ============ ============

The worst setup paths (21 a partition) run from each partition's
``ring_reset_copy`` into its lane-domain synchroniser: flat timing reads the
top's SDC only, and the bound on that crossing stands in the partition's.
On ``core_clk`` flat timing agrees with sign-off (-755.9 ps setup at SS).
The SerDes inputs meet hold here (lane clocks +37.8 ps at SS, +14.0 ps at
FF), since the flat netlist shows the partitions' registers to
``at_mean_arrival``; that is the other side of the finding above.

Whole sign-off run (top-route-2)
--------------------------------

``signoff run signoff/pcs_rx.toml --record --out build/signoff/pcs_rx -j 10``
on top-route-2's 6_final.odb and GDS and lane-route-3's views, 80 minutes::

    SIGNOFF FAIL pcs_rx (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, placement, design, grid, structure, bench (24 of 24),
equiv, coverage (98.1% lines, 97.9% branches), crossings, macros, gatesim (24
of 24), parasitics, corners, rtl, power (224.4 mW), mutants (86.7%, 80.0% in
control), exceptions, constrained, sdc, levels and goals. The failing items,
each now a row of signoff/pending:

================ ==============================================================
Check            Failing items (top-route-2)
================ ==============================================================
routing          39 of 43: 27,006 shorts; end-of-line, cut-spacing and metal
                 spacing markers on M1 to M7, over the SRAM row and the band
drc              18 of 21 rules: M4 to M7 spacing and bends, V3 to V6 spacing
lvs              735 shorts between nets (``fec_data[849]`` to ``net23780``
                 and on)
slack            setup -756 ps (func, SS), hold -489 ps (func and shift, SS),
                 chain-output hold -246 ps (shift, SS), one codeword output
                 at -36 ps (func, SS), one reset input at -11 ps (shift, SS)
clocks           clock-pin slew at TT up to 272 ps at 22 of 15,071 pins
electrical       slew over 320 ps at 3,984 pins (SS), capacitance at up to 19
ir               VSS 2.18% against 2%
================ ==============================================================

The SRAM clock pins read at most 55 ps of slew at TT, under the 60 ps limit,
with the ICGx4 gates beside them, so the pending row for the SRAM clock slew
is gone. The worst slews at SS are the enables of the moved gates (0.81 ns):
the move came after repair in tree_eco.tcl, and pre_cts.tcl now moves the
gates first (25d5e69; top-cts-5 ran it to the tree, not routed). The run wrote its figures to
runs/signoff.csv.

Next
----

- The partition's SerDes budget counted from its clock pin, so that its
  views ask for no more hold than the top gives; then the top again.
- Route top-cts-4's tree (make signoff's own path) with the flow's repair at
  global route and ten detailed passes, and read its routed skew, especially
  the gated branches behind the balancing chain.
- Congestion over the SRAM row and the logic band: the router's markers
  and the overflow sit there, and the horizontal layers are short; the
  outline (3.80:1 against 4.5:1) and the band's height are the levers.
