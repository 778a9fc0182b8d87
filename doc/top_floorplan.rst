Top level: floorplan and placement
==================================

The top ``pcs_rx`` places eight hardened lane partitions, 32 deskew SRAMs and
its own logic in a long strip of die. The partitions stand in a row along the
south edge, where their SerDes lanes enter, and the SRAMs and top logic sit in
a strip above them, next to the decoder's pins on the north edge. The flow runs
the OpenROAD flow scripts from flow/pcs_rx/config.mk, and the Tcl hooks beside
it find every object by query: outline.tcl sizes the die, floorplan.tcl places
the partitions, SRAMs and keep-out, pins.tcl places the ports and pdn.tcl builds
the supply grid. This page explains the numbers in those files.

The partitions are black boxes in synthesis and macros in the layout, read
through the abstract (LEF and one Liberty view a corner) that the partition
flow writes. The SRAMs are the platform's ``fakeregfile_128x64``.

Outline
-------

Two things set the outline, and the top's own cell area comes third. The row
of partitions sets the width, and the stack of SerDes band, partition, SRAM row
and logic band sets the height. outline.tcl computes all three at the start of
the floorplan, from the partition's LEF and the synthesised netlist, and writes
them to reports/…/2_outline.rpt. As in the partition, every flop is counted at
the area of the scan flop that replaces it.

=============================== ============== ====================================
Term                            Size           Source
=============================== ============== ====================================
partition                       60.048 x 79.92 partition LEF
partition channel               10.8           at most 12 um; half a channel at each end
SerDes band                     5.4            input buffers below the partitions
gap, partition to strip         2.16
SRAM                            8.36 x 33.6    platform LEF
logic band above the SRAMs      25.92          east-west wiring on M2 and M4, and room for the top's cells
least core width                566.784        8 x (60.048 + 10.8)
least core height               147.0          5.4 + 79.92 + 2.16 + 33.6 + 25.92
core at 52% of own area         67,707 um2     10,362 um2 of cells / 0.52 + 47,781 um2 of macros and keep-out
=============================== ============== ====================================

The area at 52% would fit in far less height, so the stack binds. The first
floorplan had a logic band of 10.8 um and a die of 548.2 x 130.1 um (4.2:1,
partitions of 57.456 x 75.6 um). Its global route overflowed over the
partitions, because 40% of the top's cells had spilled into the channels and
the SerDes band (runs/top_congestion.rst). With the band at 25.92 um the die
of that run is 548.208 x 145.26 um, 3.77:1, and the top's cells use 30.5% of
the area it owns at synthesis. The ratio is below the specified 4.5:1. A
squarer partition brings it to 4.45:1 but lengthens the worst path
(runs/top_outline_trial.rst), so the ratio stands as an open item. The
partition has since grown to 60.048 x 79.92 um at 20 marker offsets, and
outline.tcl takes its size from the LEF at every run.

We keep the logic band rather than the utilization. The SRAMs block M1 to M4,
so without the band the only east-west M2 and M4 above the partitions would be
the 2 um gap under the SRAMs, and the middle-stage buses of the reorder network
would have to cross the keep-out column on M6 alone. If the top logic grows at
a later synthesis, the outline follows it, since the area term then binds.

Partition row
-------------

The partitions sit at y = 6.48 um with a pitch of 70.848 um, ``u_lane_0`` at
the west end. Their origins are on a 0.432 um grid in x and 2.16 um in y, the
grid on which the partition's own outline is snapped, so the partition pins
land on the top's M4 and M5 tracks and the partition edges on its rows.

SRAM strip
----------

The strip starts at y = 88.56 um. The SRAMs stand in pairs, two pairs above
each partition in lane order (lanes 4i to 4i + 3 above partition i), centred a
quarter of the pitch either side of the partition's centre. In a pair the lower
lane is mirrored (MY) and the upper one is not (R0), so both face their pins
into the 6.48 um channel between them, where that pair's write, read and
read-data registers sit. The backs of neighbouring pairs face each other
across a 12.2 um gap, which holds the group's switches and de-interleave
slice.

The keep-out is 20 x 20 um, centred above ``u_lane_4`` against the strip's
south edge (x = 309.896 to 329.896 um, y = 88.56 to 108.56 um). It is a
placement blockage, and a routing obstruction on each layer from M1 to M7. The
rows are cut at its edges, so end caps close them and no filler lands inside,
and the supply grid leaves it empty. The two pairs of partition 4 step aside,
one to each side of the keep-out, 2.1 to 2.2 um from it and 6.2 um from
their neighbours.

The read controller ``deskew_read`` holds the 32-input AND of the read
decision, which takes a not-empty flag from every lane and sends its read
enable back to every lane in one cycle. Synthesis keeps it as a module of its
own, and floorplan.tcl holds its cells in a region at the die centre, north of
the keep-out and of the SRAM pair west of it, so that neither half of the loop
spans more than half the die.

Pins
----

pins.tcl places every port, and refuses to finish while a signal port is left
without a place. The order of the ``cw_``, ``fec_`` and ``mac_`` pins is ours
and is listed in doc/pin_order.rst, which ``make top-pin-order`` generates from
the placed floorplan.

=============================== ===== ====== ==================================================================
Interface                       Edge  Layer  Order
=============================== ===== ====== ==================================================================
SerDes lane i                   south M5     straight below the partition pin that each port drives
codewords                       north M5     above the column of the egress switch of their logical lane, lane by lane
row flags, core clock and reset north M5     within 2 um of the die centre
corrected blocks                north M7     east of the keep-out, slot 0 to 3, each slot's flags before its data
MAC blocks                      east  M4, M6 block 0 at the north end, each block's valid flag first, then bits 65 to 0
ring and scan                   west  M4, M6 clock and reset, ring in and out, shift enable, then each chain's pair
=============================== ===== ====== ==================================================================

The SerDes lane is ``serdes_data_<i>``, ``lane_clk_<i>`` and ``lane_rst_n_<i>``.
The row flags are ``cw_valid``, ``cw_start`` and ``cw_am``.

Logical lanes 4h to 4h + 3 leave egress switch h, in the column above
partition h, so their 160 ``cw_data`` bits go above that column. Lane l carries
symbols 8s + l/2 (s = 0 to 3) of codeword A when l is even and B when it is
odd, of flow l/16, so each symbol's ten bits form one run in the table.
Pins on one layer keep at least two tracks apart.

Supply grid
-----------

The grid ends on M7, which carries the supply pins, because M8 and above are
the NIC's. We assume that the NIC's M8 straps cross ours every 20 um for each
rail.

======= ============= ========= ====================================================
Layer   Width (um)    Pitch     Use
======= ============= ========= ====================================================
M1, M2  0.018         0.54      rails along the rows
M5      0.12          5.4       straps in the strip and the channels, not over partitions
M5      0.12          2.4       straps over each SRAM, joined to its M4 supply pins
M6      0.288         10.8      straps over everything, joined to the partitions' M5 pins
M7      0.544         10.8      straps and supply pins
======= ============= ========= ====================================================

The M6 pitch is set by the keep-out column. There the middle-stage buses of the
reorder network cross east-west on M6 above the partition and the keep-out, so
the straps are spread twice as wide as the platform's 5.4 um. At the cut they
take 118 of the 1,687 M6 tracks outside the keep-out (7%). The straps over the SRAMs follow
each SRAM rather than the core pitch, because a core strap that falls on an
SRAM's edge covers its M4 pins too little for a via. Static IR drop has not
been analysed yet.

Flow
----

========================== ==========================================================
Target                     What it does
========================== ==========================================================
``make top-synth``         the partition's views (``make lane-views``), then synthesis with the partitions as black boxes
``make top-floorplan``     outline, scan flops, partitions, SRAMs, keep-out, pins, taps and grid
``make top-place``         global placement, scan stitching, detailed placement, then reports/…/3_utilization.rpt
``make top-timing``        worst slack of each clock on the placed top, reports/…/3_timing_by_clock.rpt
``make top-check``         scripts/check_top_floorplan.tcl on the placed top (below)
``make top-check-bad``     damages a copy of the placed top (tests/cases/top_floorplan_bad.tcl) and expects the check to reject it
``make top-congestion``    timing at placement, global route, the keep-out cut, pictures
``make top-pin-order``     doc/pin_order.rst
========================== ==========================================================

The targets are in flow/pcs_rx/rules.mk and work in build/pcs_rx. By default
they read the partition's abstract from build/pcs_lane. ``PARTITION_VIEWS=DIR``
points them at other views.

Scan chains
-----------

The top stitches its own flops into chains 0 to 25 with the partition's
scripts (``SCAN_CHAIN_FIRST = 0``, ``SCAN_CHAIN_COUNT = 26``,
``SCAN_CHAIN_LIMIT = 600``). Chains 26 + 8i + c are chain c of ``u_lane_<i>``,
joined to their ports in the RTL, and the stitching script gives each of those
ports a buffer at the pin. The clock-gated banks are on ``core_clk``'s root,
behind their gates.

The top has about 14,670 flops on ``core_clk`` and 399 on ``ring_clk``, so
the core root needs 25 chains at 600 flops and the ring root one:

========= ====== ==============
Root      Chains Flops a chain
========= ====== ==============
core_clk  25     about 587
ring_clk  1      399
========= ====== ==============

An earlier interface had 16 chains of the top's own at about 980 flops each.
Ten more port pairs bring the top to the partition's limit.

Checks
------

scripts/check_top_floorplan.tcl holds the placed top to its floorplan and scan
targets, and stops with an error when any of them is missed:

- eight partitions, unturned, in a row within 10 um of the south edge, with
  channels of more than 0 and at most 12 um
- 32 SRAMs, each R0 or MY
- the keep-out of 20 x 20 um, centred above ``u_lane_4`` within 0.5 um, on the
  strip's south edge, with a placement blockage and an obstruction on each of
  M1 to M7, and no cell or supply wire in it
- every signal port on its edge and layer as in the pin table, and each SerDes
  lane's ports under their own partition
- routing and supply layers up to M7, with the supply pins on M7
- every flop a scan flop, chains 0 to 25 each on one clock root, at most 600
  flops, not ending on a synchroniser's first stage and holding every scan flop
  of the top, and each partition chain joined to its own port pair

The placed database has no signal routing yet, so signal wires in the
keep-out are not checked.

First placement
---------------

The first placement and global route are recorded in
runs/top_first_placement.rst. The read decision misses its cycle by 209 ps at
SS with the read controller at the centre (338 ps without), before any timing
repair. The global route overflows on every layer, most on M6 over the
partitions, while the keep-out column itself is at 71% of its horizontal
tracks.
