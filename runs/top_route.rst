Top: first clock tree and global route
======================================

The top was taken from synthesis through placement, clock tree, repair and
global route with the flow of flow/pcs_rx at 4946d1b's floorplan, 26 scan
chains of at most 600 flops, and the routed views of lane-route-2 (placement)
and lane-route-3 (clock tree onwards, the same LEF). Ten threads from the
clock tree on. Detailed routing, GDS and the top's ``signoff run`` were not
reached in this session. Figures are at SS with placement parasitics unless
stated, and rest on the SRAM's typical-only view, so they are estimates.

Placement (top-place-5)
-----------------------

The 26 chains came out at 586 to 587 flops on ``core_clk`` and 399 on
``ring_clk``::

    chain 25  core_clk   587 flops  from u_block_rx.g_flow\[0\]...
    detailed place report_wns
    wns max -168.47
    tns max -784.69

Clock tree (top-cts-1)
----------------------

The tree builder made a register tree of depth 9 to 10 for 11,643 sinks and
separate trees behind each clock gate. The hooks then ran in order: root
delay, partition pins, skew schedule, the SDC again and repair::

    [INFO FLW-0982] core_clk: mean arrival 711.9 ps, 0 root buffers, now 711.9 ps (663.0 ps for 600 ps routed)
    [INFO FLW-0973] u_lane_0/core_clk arrives at 331.0 ps (target 316.6)
    [WARNING FLW-0972] u_lane_7/ring_clk is at the tree's root
    [INFO FLW-0973] u_lane_7/ring_clk arrives at 866.5 ps (target 306.6)
    Pass 10: mean core_clk arrival 713.2 ps, 0 of 190 branches off target, 0 edits, 10 s
    final |  15 | 135 | 23 | 0 | 23 | +0.0% | -72.378 | -80.4 | -152.4 | 4 | u_check.u_code_gate.u_icg/ENA
    [INFO RSZ-0046] Found 11455 endpoints with hold violations.
    final |  0 | 1016 | 0 | +2.2% | -416.224 | -226531.938 | u_lane_7/ring_in[0]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Measured on 4_1_cts.odb (``make top-shares top-clock-report
TOP_MEASURE_STAGE=4_1_cts``), with the partition's routed figures added for
the insertion through the hierarchy:

================================ ============== =====================
Figure                           top-cts-1      Target
================================ ============== =====================
``core_clk`` insertion, mean     710.5 ps       600 ps within 5%
``core_clk`` skew                240.1 ps       100 ps
``lane_clk_<i>`` insertion, mean 386.9 ps       350 ps within 5%
``lane_clk_<i>`` skew            8.0 ps         80 ps
scheduled offsets                96 of 96 pass  within 15 ps, 150 ps
hold buffers, share of area      9.79%          under 10%
SLVT share of cells              7.69%          32%
utilization of the area owned    38.5%          52% start
================================ ============== =====================

Diagnosis:

- The register tree alone reaches 712 ps with the builder's buffers, so no
  root delay was added and the mean is 18% over the target. Its leaves spread
  from 302 to 849 ps.
- ``u_lane_7/ring_clk`` was left by the builder on the root net itself, a
  long unbuffered wire from the west edge, and arrives at 866 ps. The hook
  climbs only through buffers and stopped there. Partition 7's ring hop then
  misses hold by 416 ps, the worst of the 11,455 endpoints.
- The lane clocks read 387 ps here against the partition's routed 341 ps plus
  the top's 45 ps at the pin; the estimate at the tree read 10% high in the
  partition, so this figure is not final.
- The hook that moves the partition pins re-estimated the whole top's
  parasitics after every step, about a minute each, and took 25 of the
  hooks' 35 minutes. A first version swung the lane pins between two states
  until its step limit, and was stopped and mended (15 ps window, never
  climbing over its own delay buffers).
- The schedule's ``rclk`` pins are driven by ``ICGx1`` gates, whose slew at
  the SRAM clock pins reached 486 ps in a trial tree (flow/pcs_rx trial in
  build/skew), far over the 60 ps that sign-off allows.

Global route (top-grt-1)
------------------------

The first attempt kept the tree's double-spacing rule and restarted its extra
iterations eleven times in 17 minutes while it took the rule off two or three
clock nets at a time (``GRT-0273``). It was stopped, and the rule is now taken
off every clock net before global route (flow/pcs_rx/global_route.tcl). The
second attempt finished in under two minutes of routing::

    M2              890137        447122           50.23%             7 /  1 / 19521
    M4              999819        563853           56.40%            10 /  0 / 35949
    M6             1362397        875253           64.24%             8 /  1 / 22226
    Total          7473590       2859504           38.26%            30 / 20 / 78325
    [WARNING GRT-0281] Net scan_en_buffer_net has a large fanout of 15154 terminals.

The flow then repaired slew and capacitance (855 buffers on 318 nets, 343
slew and 3 capacitance violations found) and began the incremental reroute of
the changed nets. That reroute was still running after more than an hour when
the session ended, so no timing at global route was read and detailed routing
did not start.

The overflow fell from 88,020 (top-congestion-1, platform layer adjustments)
to 78,325 with the adjustments of flow/pcs_rx/global_route.tcl, and is still
far from zero, most of it on M4 and M6 over the SRAM row and the logic band.

Early check on the tree
-----------------------

``signoff run --early`` on 4_1_cts.odb (ideal clocks, no parasitics) passed
lock, placement, sdc (31 items) and constrained (19 items), and failed one
item of exceptions::

    fail paths: 2 of 15 exceptions match no path in any mode: set_max_delay at
    constraints/pcs_rx/func.sdc:140, set_false_path at constraints/pcs_rx/func.sdc:141

That pair bounded the ring reset from the top into each partition's lane
domain. Since lane-route-3 the partition registers that reset in its ring
domain first, so no such path is left, and the pair was taken out (527a91a).
The run took 18 minutes, most of it reading the SDC in each session.

Next
----

- Detailed routing, GDS and the top's whole ``signoff run``.
- A stronger register tree (fewer levels, larger clusters) for 600 ps, and
  a buffer on the partition pins that the builder leaves on a root net.
- Larger clock gates, or a buffer, at the SRAM clock pins.
- Repair the scan enable's fan-out of 15,154 before global route.
- Overflow: the horizontal layers over the SRAMs and the band.
