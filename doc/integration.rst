Integration notes
=================

Daventry-PCS is handed over as one hard block, ``pcs_rx``, with its eight lane
partitions and 32 SRAMs inside. It uses the metal layers M1 to M7, and M8 and
above are left to the NIC. The ports, registers and reset behaviour are
specified in doc/interface.rst, and the design in doc/spec.rst. This page lists
what chip integration needs in order to place, connect and time the block.

Figures on this page come from the routed databases of the top (record-5
after its sixth ECO round) and the partition (record-4's layout, which
record-5 reuses), and from the views that ``make handoff`` wrote from them.
Each figure names the run that made it. The present scripts make a slightly
different top, record-6 (runs/record.rst), whose clocks are given below
where they differ; no hand-off views have been written from it yet.

Clocks
------

Each clock is used on its rising edge only. No clock is divided, multiplexed or
generated inside the block.

================ =============================== ============================= ===================== ============================
Clock pin        Source                          Pin position                  Frequency             Insertion delay (SS, mean)
================ =============================== ============================= ===================== ============================
``core_clk``     NIC core PLL                    north edge, centre            1.0625 GHz            600 ps through the hierarchy
``lane_clk_<i>`` clock recovery of SerDes lane i south edge, under partition i 664.0625 MHz, 100 ppm 350 ps
``ring_clk``     chip control clock              west edge                     100 MHz               no target
================ =============================== ============================= ===================== ============================

The eight lane clocks share one far-end source but have unknown phase, so they
are asynchronous to each other, to ``core_clk`` and to ``ring_clk``. The
insertion delays are built to match the neighbouring blocks and the SerDes
budget. The port budgets below hold when the neighbours balance their trees to
the same figures.

In the shift mode the tester drives ``scan_clk`` (100 MHz) into each clock pin
(``core_clk``, ``lane_clk_<i>`` and ``ring_clk``), and ``scan_en`` is high. In
the functional mode ``scan_en`` must be held at 0.

Resets
------

``core_rst_n``, ``lane_rst_n_<i>`` and ``ring_rst_n`` are asynchronous and
active low. Each is synchronised inside the block, beside its pin, and the
chip's reset logic can drive them from any clock. At power-up ``ring_rst_n``
and ``core_rst_n`` must be low together for at least 8 ``ring_clk`` cycles,
because each partition's committed ``AM_ROWS`` and ``CONTROL`` return to their
reset values only when the two are asserted together. After that they need no
order between them, and each can be given alone while the others run. We
assume that each reset is held for at least two cycles of the clocks that it
reaches, with those clocks running. Shorter pulses are not tested. A lane reset is the exception,
since it takes effect even while its lane clock is stopped.

Port budgets
------------

Budgets are in the functional mode, except for scan, and count from the mean
clock arrival at the registers. The SerDes budget counts from the edge of
``lane_clk_<i>`` at its port: the SerDes launches ``serdes_data_<i>`` on that
edge, and the block delays the data inside each partition to cover its own
350 ps of lane clock insertion.

================ ===== ================================================== ================ =================================
Interface        Edge  Ports                                              Clock            Budget
================ ===== ================================================== ================ =================================
SerDes lane i    south ``serdes_data_<i>``                                ``lane_clk_<i>`` input delay 50 ps min, 600 ps max
codewords        north ``cw_data``, ``cw_valid``, ``cw_start``, ``cw_am`` ``core_clk``     output delay 470 ps
corrected blocks north ``fec_data``, ``fec_valid``, ``fec_am``            ``core_clk``     input delay 520 ps
MAC              east  ``mac_data``, ``mac_valid``                        ``core_clk``     output delay 375 ps
ring             west  ``ring_in``, ``ring_out``                          ``ring_clk``     4 ns in and out
scan             west  ``scan_en``, ``scan_in``, ``scan_out``             ``scan_clk``     3 ns in and out, shift mode
================ ===== ================================================== ================ =================================

Each input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and each output as
driving 5 fF. A longer wire or a larger load on the chip side needs a repeater
there, or the budgets above no longer hold. The reset pins and the clock pins
have no budget. Reset pins go straight to their synchronisers.

The routed slack of each interface against these budgets, at SS and FF and in
both modes, is in doc/port_slack.rst. ``make handoff-top-port-slack`` wrote it
from the hand-off views of record-5's round six, and every interface meets
its budget there.

Supply
------

The block has one supply rail, ``VDD``, and one ground rail, ``VSS``, with
their pins on M7. Static IR drop is limited to 3% per rail at SS (0.63 V),
shared as 1.0% inside a partition and 2.0% in the top.

We assume that the NIC's M8 straps cross our M7 straps every 20 um for each
rail, and that the block is fed through vias at those crossings. Our IR drop
figure is counted from those feed points inward. The drop in the NIC's grid
above M8 is not part of it. Chip integration must confirm the strap pitch, or
give us the real one, before our IR run counts for sign-off.

The 32 SRAMs take about 3.6 mW each at line rate, from their Liberty model, and
the grid is sized for that. The block takes 213.9 mW at SS in the bench's
workload run (``test=workload``, func mode), by the sign-off of record-5's
round six. That figure counts each partition at the 6.94 mW of its own sign-off run,
leaves out glitch power, because the activity comes from a simulation without
cell delays, and rests on the SRAMs' Liberty model, so it is an estimate.

Floorplan and keep-out
----------------------

The outline is 513.648 x 179.820 um (92,365 um2, 2.86:1), set by the flow
from the partition's LEF, the partition channels of 3.888 um and the logic
band of 56.58 um that the strip's routing needs (top-grt-24). It replaces
513.648 x 165.780 um (3.10:1), whose detailed route did not converge, and
before that 568.944 x 149.580 um (3.80:1), whose global route overflowed. The
specification asks for about 4.5:1, and that ratio is still open (see Open
items below). The block contains a 20 x 20 um keep-out for the NIC's
thermal monitor, centred above the fifth partition (``u_lane_4``) against the
south edge of the SRAM strip. It holds no cells and no metal from M1 to M7. The
monitor can be placed there and reached from M8.

Latency
-------

A row reaches ``cw_data`` 3 core cycles after the core edge at which the
deskew SRAMs sample their read enable (doc/interface.rst). The timestamp unit
can count on that figure, which is fixed by the RTL and does not depend on
the skew between the lanes.

Scan
----

The block has 90 scan chains, each with its own ``scan_in`` and ``scan_out``
pin on the west edge: 26 in the top logic (chains 0 to 25) and eight in each
partition (chains 26 + 8i + c). In top-place-13 the top's chains hold 586 to
587 flops, and 399 on the one chain of ``ring_clk`` flops, and the
partition's 257 to 467 (lane-route-5). Chains invert where they pass a scan flop's QN, and the
scan shift simulation (``make scan-shift-lane``, ``make scan-shift-top``)
gives each chain's length and polarity from the final netlist.

Pin order
---------

The pins are placed by edge as in the port budget table. The SerDes pins of
each partition lie directly below it, in lane-major order (the 40 bits of PCS
lane k together). The order of the ``cw_``, ``fec_`` and ``mac_`` pins is
chosen by us and handed over in the pin table doc/pin_order.rst, which the flow
generates from the floorplan (``make top-pin-order``). The current table
comes from the present floorplan (2_floorplan.odb of the flow at this
commit), and ``make handoff`` writes it again from the final database.

Hand-off views
--------------

``make handoff`` writes the views of both levels into build/handoff/, in a
folder per level (``pcs_rx/`` and ``pcs_lane/``), from the final database of
each level (6_final.odb). File names begin with the level's name, shown as
``<level>`` below. Timing views come at the platform's slow, fast and typical
corners (SS, FF and TT). build/handoff/MANIFEST.txt lists every file with its
size and sha256 and names the databases it was made from. The target fails
when a view can't be written, comes out empty or fails its check.

============= ====================================================================== ======================
View          Files                                                                  From a routed database
============= ====================================================================== ======================
GDS           ``<level>.gds``                                                        both levels
LEF           ``<level>.lef``                                                        both levels
Liberty       ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``    both levels
netlist       ``<level>.v``, and ``<level>_pwr.v`` with supply pins                  both levels
SPEF          ``<level>_slow.spef``, ``<level>_fast.spef``, ``<level>_typical.spef`` both levels
SDC           ``<level>_func.sdc``, ``<level>_shift.sdc``                            both levels
skew schedule ``pcs_rx/skew_schedule.rst``                                           yes
pin order     ``pcs_rx/pin_order.rst``, also written to doc/pin_order.rst            yes
port slack    ``pcs_rx/port_slack.rst``, also written to doc/port_slack.rst          yes
============= ====================================================================== ======================

``make handoff`` wrote all 27 files, the port slack table among them, from
the routed databases of record-5's round six and of the partition in 19
minutes, two threads a session, and every check of its own passed. The
views are not released, since the top is not signed off.

The GDS is the flow's own. In ``pcs_rx.gds`` the flow has merged the
partition's GDS, and each of the eight ``pcs_lane`` copies must hold the same
shapes, instances and outline as ``pcs_lane.gds``.

The LEF is an abstract of the final database with every port as a pin, and
``VDD`` and ``VSS`` on M7 (on M5 in the partition). Each layer that holds any
of our shapes is one obstruction over the whole block, except over the
keep-out, which is left open for the NIC's thermal monitor. Nothing of the
block may lie in the keep-out, and no pin or obstruction may lie above M7 (M5
in the partition).

The timing models are of the ``func`` mode, one corner to an OpenROAD session,
because with several corners loaded every model gets the slow corner's delays.
As in the partition's own views (``make lane-views``), the driving cell of the
inputs is left out, because the NIC times its own driver into each pin, and
the clocks' source latency is zero. The top's model is written from the
routed database and the flow's SPEF, with the partition's model of the same
corner. The partition's models are copied from its flow. The ports of every
model and LEF must be those of doc/interface.rst.

The netlists leave out taps, end caps and fillers, as the flow's 6_final.v
does.

The flow extracts one SPEF (6_final.spef), while sign-off times each level at
slow, fast and typical. ``make handoff`` therefore extracts each corner in a
session of its own with ``extract_parasitics`` and the platform's rules. The
ASAP7 rules hold one model, so the three files carry the same parasitics as
6_final.spef.

The SDC files are the project's constraints of each mode with
constraints/environment.sdc inlined. They still source the sign-off's
/opt/signoff/sdc.tcl, whose ``at_mean_arrival`` counts the port budgets from
the mean clock arrival at the registers. Each copy is read in OpenSTA against
the hand-off netlist, and a name that matches nothing fails the target.

The skew schedule is doc/skew_schedule.rst, which ``make top-clock-report``
writes from the routed top. ``make handoff`` does not run it, and takes the
schedule only when that report is newer than the top's database.

The Liberty model and any timing figure that rests on the SRAM come from
its typical-only timing view with a 10% derate, and are estimates.

Open items
----------

The block is not signed off: its sign-off leaves only the die-area goal
open (record-5 after round six). These open items (signoff/pending) affect
integration:

- Setup and hold meet in both modes at every corner. The ``fec_`` inputs
  hold the least margin: setup +9.6 ps at SS and hold +4.8 ps at FF
  (doc/port_slack.rst). The block meets the ``fec_`` budgets above with
  little to spare, and the NIC should not count on more.
- ``core_clk`` insertion through the hierarchy is 677.2 ps routed, with
  154.8 ps of skew, against 600 ps (record-5); on record-6's round six it
  is 677.0 ps with 133.2 ps of skew. ``lane_clk`` is 362.0 to 363.7 ps on
  both, within 5% of 350 ps. The NIC should balance its trees to the routed
  figures, not to the targets.
- The top's input buffer and wire take 39.7 to 42.8 ps of the SerDes input
  path at SS, against the 40 ps that the partition leaves the top. The path
  still meets by +618.4 ps at SS.
- The top's static drop is 1.34% (8.41 mV, VSS) at 213.9 mW at SS, within
  its 2.0% share.
- The die is 92,364 um2, over the 85,200 um2 goal, because the strip's
  wiring needs the 56.58 um logic band.
- The outline ratio is 2.86:1 against about 4.5:1, and the die is 55 um
  narrower and 30 um taller than the first outline in these notes.

