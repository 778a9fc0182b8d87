Daventry-PCS specification
==========================

Daventry-PCS is the receive PCS of the 800GBASE-R port of our 800G NIC, built
in ASAP7 with its core clock at 1.0625 GHz. Eight SerDes lanes of 160 bits
enter on the south edge. The block finds the alignment markers of the 32 PCS
lanes they carry, deskews and reorders the lanes, and hands RS(544,514)
codewords to the NIC's FEC decoder on the north edge. The decoder returns the
corrected 257-bit blocks, and the block turns them into the 66-bit block stream
that goes to the MAC on the east edge.

The line format is that of IEEE 802.3 Clause 172, which carries two 400GBASE-R
flows of Clause 119 side by side. Our reading of it, and the few places where
we differ from the standard, are in doc/stream.rst. The ports, registers, ring
protocol and the behaviour of each reset are specified in doc/interface.rst.
This page describes how the design is built and where its sizes and margins
come from.

Data flow
---------

Each SerDes lane carries four PCS lanes, bit-interleaved. In a lane partition
the 160-bit word is split into four 40-bit words, one per PCS lane. Each PCS
lane searches for its alignment marker, locks to it, and shifts its words so
that each word starts on a 10-bit FEC symbol. The aligned words cross to the
core clock through a small flop FIFO, with a flag on the first word of each
marker.

In the top, each PCS lane writes into a deskew FIFO held in an SRAM. Once all
32 lanes have recorded a marker of the same marker period, the top reads a row
of 32 words (1,280 bits) in each core cycle in which all 32 FIFOs hold data.
The row passes the lane-reorder network, which puts the lanes in logical order,
and the de-interleaver, which sorts the symbols of each 400G flow into the two
codewords A and B of a pair and drives the row onto ``cw_data``.

The decoder sends back up to two corrected 257-bit blocks per flow in a cycle.
For each flow the top drops the marker blocks, descrambles the data blocks and
transcodes each of them back into four 66-bit blocks. The two flows are then
merged into one 800G stream (flow 0 gives the even blocks, flow 1 the odd ones)
and sent to ``mac_data``.

Levels and names
----------------

These names are used by the sign-off limits and the flow, and must be kept.

=================== ===================================================================
Item                Name
=================== ===================================================================
Top level           ``pcs_rx``
Lane partition      ``pcs_lane``, eight identical hardened copies ``u_lane_0`` to ``u_lane_7`` with one LEF
Modes               ``func`` (functional) and ``shift`` (scan shift)
Clocks (SDC)        ``core_clk``, ``lane_clk_0`` to ``lane_clk_7`` at the top and ``lane_clk`` in the partition, ``ring_clk``, ``scan_clk`` in the shift mode only
Sizing parameter    ``SEARCH_OFFSETS`` of ``pcs_lane``, the bit offsets that the marker search compares per lane cycle (built with 20)
Deskew SRAM         ``fakeregfile_128x64`` of the ASAP7 platform behind the wrapper ``deskew_ram``
=================== ===================================================================

The SRAM is a two-port 128 x 64 register file of 8.36 x 33.6 um, with all its
pins on the left edge on M4. We use 41 bits of each word (the 40-bit lane word and its marker flag) and
tie the write mask on. Because the platform's Verilog model has different ports and ORs each write
into the old word, the project models the SRAM itself against the Liberty pins.
The model returns X when one address is read and written on the same edge.

Rates
-----

Everything else is sized from the rates below. The MAC rate of 800 Gb/s grows
by 257/256 in transcoding and by 544/514 in the RS code, a factor of exactly
1.0625.

=========================== ================ ===============================================
Quantity                    Value            Derivation
=========================== ================ ===============================================
Line rate                   850 Gb/s         800 Gb/s x 1.0625
PCS lane rate               26.5625 Gb/s     850 Gb/s over 32 PCS lanes
SerDes lane rate            106.25 Gb/s      160 bits x 664.0625 MHz, four PCS lanes
Word rate of a PCS lane     664.0625 Mword/s 40 bits per ``lane_clk`` cycle
Row rate                    62.5% of cycles  664.0625 MHz / 1062.5 MHz
257-bit blocks per flow     1.47 per cycle   401.5625 Gb/s / 257 bits / 1.0625 GHz
66-bit blocks at the MAC    11.8 per cycle   800 Gb/s / 64 bits / 1.0625 GHz
=========================== ================ ===============================================

The ports therefore carry up to two 257-bit blocks per flow and sixteen 66-bit
blocks in a cycle. The sustained workload run of the testbench
(``test=workload``) measures the rows read per 100 core cycles in steady state
as ``row_rate_pct``. The goal is at least 62.4.

Lane partition
--------------

A partition serves one SerDes lane and the four PCS lanes in it. Its units are
listed in data-flow order.

=================== ========== ==========================================================================
Unit                Clock      Function
=================== ========== ==========================================================================
``lane_demux``      lane       4:1 bit split, PCS lane k takes SerDes bits 4j + k (j = 0 to 39)
``am_search`` x4    lane       compares the marker's common bytes at ``SEARCH_OFFSETS`` bit offsets of a three-word window per cycle
``am_lock`` x4      lane       lock state machine, marker period counter and lane number
``symbol_align`` x4 lane       shifts the window by the locked offset and flags the first word of each marker
``lane_fifo`` x4    lane, core 8-entry flop FIFO of 41-bit entries with Gray pointers
ring node           ring       partition registers and the lane-domain copy of the committed settings
=================== ========== ==========================================================================

Marker search and lock
~~~~~~~~~~~~~~~~~~~~~~

The search compares the 48 common bits (CM0 to CM5) at their places in the
first 56 bits of a marker, with UP0 masked. Since a marker can start at any of
40 bit offsets, the window must hold 39 + 56 = 95 bits. Two words (80 bits)
would miss offsets 25 to 39, which is why the window is three words (120 bits).
Comparing many offsets of a wide window in one cycle is the approach of "Design
and Implementation of a Parallel PCS Sublayer Frame Synchronization Detection
Module", section 3. We compare against constants, and the cost per offset is
small.

With fewer than 40 offsets per cycle the search steps through groups of
offsets, one group per marker period, and holds its group after a hit. A lane
locks when it sees the marker twice at the same offset, one marker period
apart. It unlocks when its marker is missed in four periods in a row, so a
single corrupted marker never unlocks it, and neither do three. The lane number
is taken only from unique bytes that are self-consistent (UM1 and UM2 0x5A and
0xC3, UM3 to UM5 the complement of UM0 to UM2) and equal in two markers.

Lock therefore takes at most ceil(40 / N) + 1 marker periods for N offsets per
cycle, because the search can wait up to ceil(40 / N) periods for the right
group and then needs one more period to confirm. The requirement allows four
periods, which holds for N of 14 or more (N = 10 would take five).

We build N = 20. A lane then locks within three marker periods of its first
marker, so within four of the reset release (about 420 us at the service
period). The choice follows from the first synthesis (runs/synthesis.rst).
Fewer offsets do not make the partition smaller, because the group select and
its period counter cost more than the constant compares they save. Of the
values that keep lock within four periods, N = 20 comes nearest the planned
24,000 cells. N = 14 would come nearer still, but it needs three groups and
took more than four periods in the bench (``test=offsets``). The partition
still comes out well under the planned figure, and its planned size is
corrected below rather than padded.

Once locked, ``symbol_align`` flags the first word of each marker from the
lock's own period counter rather than by matching the pattern. A marker hit by
bit errors is then still flagged in the right place.

Lane FIFO depth
~~~~~~~~~~~~~~~

The core side reads the FIFO whenever it is not empty. It can read a word in
each core cycle, 1.6 times the write rate. The rates alone therefore never fill
the FIFO, and the 100 ppm between the lane clock and ``core_clk`` does not
matter.

The depth is set by the round trip of the Gray pointers. We count how long an
entry stays in use as the writer sees it.

==================================================== ========================
Step                                                 Worst case
==================================================== ========================
write pointer reaches the core side (next edge + 2)  3 core cycles, 2.82 ns
entry is read and the read pointer moves             1 core cycle, 0.94 ns
read pointer reaches the lane side (next edge + 2)   3 lane cycles, 4.52 ns
Total                                                8.28 ns, 5.5 lane cycles
==================================================== ========================

In 8.28 ns the writer adds at most five more words, which means it sees at most
six entries in use. Gray pointers need a power-of-two depth, and we take 8,
which leaves two entries spare. A word waits at most four core cycles before it
is read.

"Design and Implementation of a Low-Latency PCS Based on SPCB for Direct
Processor Interconnect", section 2, replaces this kind of FIFO with a
phase-compensation buffer of one or two cycles. That buffer needs the two
clocks to come from one source. Our lane clocks are recovered from the far end
and are not locked to ``core_clk``. We therefore keep the Gray-pointer FIFO and
accept its few cycles.

Top
---

================================ ============================================================================
Unit                             Function
================================ ============================================================================
``deskew``                       32 write controllers, 32 ``deskew_ram``, one read controller
``lane_reorder``                 three-stage Clos network of 40-bit lanes, set by software after lock
``deinterleave``                 sorts each flow's symbols into codewords A and B and marks codeword starts
``block_rx`` x2                  marker removal, 514-bit parallel descrambler and 256b/257b reverse transcoding per flow
block collection                 merges the two flows into stream order through a pairing buffer
ring node and settings copy      top registers, and the core-domain copy of the committed settings
================================ ============================================================================

Deskew
~~~~~~

Once all lanes are locked, each writes into its SRAM continuously, one word per
lane cycle. Recording is armed at one instant, half a marker period after a
marker on a reference lane. From that instant each lane records the SRAM
address of its next marker word, and all 32 thereby record a marker of the same
period. When all lanes have recorded their markers within the acceptance window
(below), each lane's read pointer is set to its recorded address and reading
starts.

For example, say the first marker of a period is written on physical lane 12
and the last on lane 3, 100 words later. When lane 3 records its marker, lane
12's SRAM holds its marker and the 100 words after it. Reading starts a few
cycles later, and the first row read holds the first words of all 32 markers.

A lane's level rises at the edge at which its SRAM writes the word. A row can
therefore be read one edge after its write at the earliest.

Deskew restarts at the next period, and ``DESKEW_ERRORS`` counts one, in any of
these cases:

- a lane records its marker outside the acceptance window, or would overwrite
  its recorded marker before reading starts,
- a write finds its FIFO full,
- the markers of a row are not all in that row.

A commit that changes ``AM_ROWS`` while deskew is searching can also make that
search fail once in one of these ways.

The SRAM has 128 entries, and they must absorb 180 ns of skew between lanes. We
first work out how far apart the recorded markers can be.

============================================================= ================
Term                                                          Words
============================================================= ================
skew between lanes, 180 ns / 1505.88 ps                       119.53
lane-clock quantisation, less than one word (39 bits)         0.975
one core cycle more through one lane's synchroniser           0.625
Worst spread between recorded markers                         121.13
Acceptance window (a marker recorded no later than this)      122
============================================================= ================

The window is counted in words written by the lane that recorded first, from
its own marker. With a window of 120 words, a lane within the 180 ns would be
rejected and deskew would never finish.

When the last lane records its marker, the first lane holds its marker and up
to 122 words after it, 123 entries of 128. It may write five more words before
it would overwrite its marker. Five lane cycles are eight core cycles (both are
7.53 ns). The first read must therefore come within eight core cycles of the
write of the last marker. That delay is counted to the core edge at which the
SRAMs sample their first read enable.

Marker period
~~~~~~~~~~~~~

The marker period is ``17 x AM_ROWS`` words, a whole number of codeword pairs,
which keeps the codeword starts on the marker rows. The service value is 4,096
(69,632 words, 104.9 us). The testbench writes a short period instead, because
the service period is far too long to simulate.

The shortest legal period is set by deskew. Each lane's marker lies within 122
words of the reference lane's, and recording is armed half a period after the
reference marker. The arming instant must fall between the markers of two
periods on each lane, which needs a period longer than 2 x 122 = 244 words. We
require ``AM_ROWS`` of at least 16 (272 words), which keeps at least 136 - 122
= 14 words between the arming instant and the nearest marker of any lane.
Shorter values, and values above 8191, are refused as doc/interface.rst
describes.

Lane reorder and codewords
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder network is a Clos network of three stages: a 4 x 4 ingress switch
per partition, four 8 x 8 middle switches and a 4 x 4 egress switch per group
of four logical lanes. Because it is rearrangeable, any permutation has a
setting, and it needs half the wires of a Benes network at the die centre.
Software computes the setting from the lane numbers that the partitions report.
Each physical lane's code is read from rows 1 and 2 of its marker, and the
committed map is checked against it before each marker row, so only the 40-bit
data passes through the switches.

The settings reach the core domain by commit, and take effect at a marker row.
Each stage's setting then travels down the pipeline with that row, and no row
sees a mix of old and new settings.

The codeword path is counted in core cycles from the edge at which the SRAMs
sample their read enable.

===== ===================================================================
Cycle Work
===== ===================================================================
1     SRAM read and ingress switch, into a register beside the SRAM
2     middle and egress switches
3     de-interleave, into the output register that drives ``cw_data``
===== ===================================================================

The requirement allows five cycles, because the NIC's timestamp unit subtracts
a fixed PCS delay. That leaves two stages spare for the full-width middle stage
or the north pins, should placement need them. The read decision itself comes
in the cycle before cycle 1.

Corrected blocks
~~~~~~~~~~~~~~~~

Each flow's ``block_rx`` registers its two ``fec_`` slots, drops the blocks
flagged as markers and compacts the rest in order. The descrambler works on 514
bits (two blocks) at a time. Each output bit is the input bit XORed with the
input bits 39 and 58 places earlier, over the flow's data blocks only. A
parallel form of this self-synchronising descrambler is given in "Design of the
Physical Coding Sublayer Based on the Ethernet 10Gbase-R Protocol", section
3.3. The reverse transcoder then gives up to eight 66-bit blocks per flow.

Block collection pairs the two flows' blocks through a small buffer and
releases them in stream order, sixteen at most per cycle. After a core reset
both flows discard their blocks up to the next marker group, where the pairing
starts from a known point. The pairing is checked again at every marker group.

Read decision
~~~~~~~~~~~~~

The read decision takes one core cycle by design. The first estimate was a
loop with one register stage: each lane's level register gives a not-empty
flag beside its SRAM, a 32-input AND at the die centre makes the read enable,
and a buffered spine carries it back to the 32 SRAM read enables and to the
read-pointer and level registers. We estimated it at SS as follows:

============================================== =========
Term                                           ps
============================================== =========
clock to output of a scan flop                 80
not-empty compare                              40
wire to the centre, about 280 um               140
32-input AND                                   80
fan-out back to about 550 loads                200
level update                                   60
setup                                          35
detour round the keep-out                      20
setup uncertainty                              30
skew between level registers                   30
OCV                                            40
Total                                          755
============================================== =========

Placed, that loop read -209 ps at SS (runs/top_first_placement.rst), so we
took the fallback. The read enable is now a register at the die centre. Beside
its SRAM, each lane computes two not-empty flags for the next cycle, one for
the case that the current cycle reads and one for the case that it does not.
Two 32-input ANDs combine the lanes' flags, the current read enable selects
one result, and that result, ANDed with the next aligned state, loads the read
enable. Its output fans out to the 32 SRAM read enables and to the
read-pointer and level registers, which only select between candidates they
have already computed. The loop from level register to level register
therefore has two register stages, and no cycle holds both the AND and the
fan-out. The read enable of every cycle is the same as in the first form, so
nothing changes at the ports. The flags leave out the lane clear and the
marker write, which are both low whenever the next state is aligned.

After detailed placement at SS (ideal clocks, before repair), the path into the
read-enable register arrives at 884 ps and the path from it to the level
registers at 880 ps, for slacks of -7 ps and +7 ps (runs/top_read_loop.rst).

Clocks and resets
-----------------

================ =============================== ========== =======================================================
Clock            Source                          Period     Contents
================ =============================== ========== =======================================================
``core_clk``     NIC core PLL, north edge centre 941.18 ps  top datapath, every SRAM port, FIFO read sides
``lane_clk_<i>`` SerDes recovered clock, south   1505.88 ps search, lock, alignment, FIFO write side of partition i
``ring_clk``     chip control clock, west edge   10 ns      register ring in the top and every partition
``scan_clk``     tester, shift mode only         10 ns      every flop
================ =============================== ========== =======================================================

The eight lane clocks come from one far-end source with unknown phase. Each is
therefore asynchronous to the others and to ``core_clk`` (100 ppm).
``ring_clk`` is asynchronous to all. In the shift mode the tester drives
``scan_clk`` into each clock port, and the shift SDC creates the one clock
``scan_clk`` on all of them. No clock is divided or multiplexed.

Signals cross domains only through ``sync_cell`` (two plain flops), as
Gray-coded pointers with one ``sync_cell`` per bit, or as toggles. Because the
bits of a Gray pointer must arrive within one core period of each other, each
crossing path is given a maximum delay of 0.94 ns.

Each reset pin is synchronised by two plain flops in each domain that it
affects, and used there as a synchronous reset, because the ASAP7 scan flops
have no asynchronous reset. The synchroniser sits beside its pin to meet the
same 0.94 ns. The core reset reaches the partitions as ``core_rst``, from the
top's synchroniser. The ring's own synchronised reset travels with the ring as
``ring_rst``, and that reset (not the pin) is what the core and lane domains
synchronise. They see it for as long as the commit toggle is being cleared, and
realign their copy of the toggle without taking a commit.

A lane reset is also recorded in the partition's core domain as a request,
which stays set until the lane domain confirms that it has been reset. The lane
domain is held in reset by the pin or by that request. A lane reset given while
the lane clock is stopped therefore still takes effect. When the lane reset
ends, the partition's ring node sends the last committed ``AM_ROWS`` and
``CONTROL`` to the lane domain again, before the search starts. The effect of
each reset at the ports is given in doc/interface.rst.

Clock tree and skew schedule
----------------------------

================ ====================== ====================================
Clock            Insertion delay at SS  Skew
================ ====================== ====================================
``core_clk``     600 ps mean, within 5% 100 ps outside the scheduled offsets
``lane_clk_<i>`` 350 ps mean, within 5% 80 ps in each lane tree
================ ====================== ====================================

The core insertion delay is counted through the hierarchy and matches the
neighbouring blocks. The partition trees are built first, and the top tree then
delivers each partition's ``core_clk`` pin early by the partition's internal
insertion delay.

The lane insertion delay comes from the SerDes budget, which counts from the
lane clock's edge at the block's ``lane_clk_<i>`` port. The SerDes launches its
data on that edge, and the block has no register of its own outside the
partitions on a lane clock, so the edge at the port is the only reference that
both levels see. At the top the 50 to 600 ps input delay therefore counts from
the port (this is what the mean-arrival rule gives where a clock has no
register of the top's own). In the partition the budget counts from its
``lane_clk`` pin, 50 to 640 ps (``against = "pin"`` in its sign-off
settings), and the partition's hold repair delays every SerDes input until it
reaches the first flop after the lane tree. The 350 ps are split as follows:

=============================================== ============
Part of the lane clock's insertion delay (SS)   Target
=============================================== ============
top, port to the partition's ``lane_clk`` pin   45 ps
partition, pin to the mean of its registers     305 ps
through the hierarchy                           350 ps
=============================================== ============

The hold delay that the partition buys on its 160 SerDes inputs counts in its
own hold-buffer share. We chose this split over a reference at the registers'
mean arrival, because the top's timing view of a hardened partition shows no
register on the lane clock, so a mean-arrival budget could only be met in flat
timing, never at the top alone.

Flat timing of the top (``make flat-timing``) counts every port budget of
``pcs_rx`` as its sign-off does, from the mean arrival at the top's own
registers in each mode. The partition registers that the flat session also
sees are left out of that mean (in the shift mode they would move the
``scan_clk`` reference from 731 ps to 344 ps at SS).

The tree builder gives the shortest tree it can, so each target is reached
after the tree is built, before timing repair:

- In the partition, each of the three roots gets buffers between its port and
  its tree until its mean arrival reaches 305 ps (flow/common/clock_insertion.tcl).
  The lane clock needs this for its share of the 350 ps. The core and ring roots get the
  same figure because in the shift mode the tester drives every root at once
  and the ports are timed from the mean arrival over all registers. With the
  core and ring roots at about 120 ps and the lane root at 300 ps, 182 outputs
  and 166 chain inputs missed hold in that mode.
- At the top, ``core_clk`` and ``ring_clk`` get root buffers up to 600 ps, and
  each partition's ``core_clk`` and ``ring_clk`` pin is moved up the top's
  tree, or delayed, until it arrives the partition's own latency early. Each
  ``lane_clk_<i>`` pin is delayed until the lane clock reaches 350 ps through
  the hierarchy (flow/pcs_rx/partition_clocks.tcl). The partition's latency is
  read from the file that its view step writes (``pcs_lane_clock.txt``).
- The estimate at the tree uses placement parasitics, which read the
  partition's lane clock 10% above the extracted figure (328 against 297 ps),
  so the targets are raised by that ratio when they are set.

Gated branches at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top has ten clock gates with more than one register behind them (the
reorder's map, the lane check, the settings shadow, the block receiver's
entries and compaction) and 64 that each clock one SRAM pin. The tree
builder takes every clock gate as a sink of its macro tree, builds a subtree
below each gate, and then delays the register tree until the two trees
arrive together. On top-cts-5's tree (placement parasitics, SS) the 4,021
gated registers arrived at 731 ps on average and the 10,691 others at 749
ps, so the builder balances through the gates as they are. The clock path of
a free register then passes 22 cells, 11 of them the builder's delay
buffers near the root. Copying each large gate into clusters of 32
registers was tried (top-cts-6, runs/top_closure.rst) and made the tree
100 ps longer, because the copies joined the macro tree too, so the gates
stay one per enable. The 570 ps by which the map clock's registers lagged
in top-route-2 came from the older tree of top-cts-1 and its routing, not
from this structure.

The schedule below is a first one and is settled from placed timing. Each
offset is at most 150 ps and must be within 15 ps of its target after routing
at SS. The table and the sinks of each offset are handed over with the design.

====================== =================================== ==================================================================================
Sinks                  Offset                              Reason
====================== =================================== ==================================================================================
SRAM write clocks      -60 ps                              hold of the write data, address and enable pins (about 1,500) without hold buffers
SRAM read clocks       late, graded up to +100 ps          time for the read-enable fan-out from the AND to the far SRAMs
read-address registers 40 ps after their SRAM's read clock the register's clock to output covers the address hold
====================== =================================== ==================================================================================

Each SRAM input needs about 63 ps of hold at all corners (50 ps in the model, a
10% derate and 8 ps uncertainty). The offsets are made of buffers, which are
about 1.7 times faster at FF, while the model's hold stays the same. An offset
of -60 ps at SS is only about -35 ps at FF. Hold is therefore judged at FF with
the offsets as built. The branches to the SRAMs nearest the AND get their hold
delay below the tap that feeds the level registers, to avoid lengthening the
read decision loop.

Hold buffers are capped at 10% of cell area in the top and 8% in a partition,
and SLVT at 32% of cells. LVT is the base flavour for flops and the clock tree,
RVT is used where slack allows, and SLVT only where repair needs it. The SRAM
has only a typical timing view. It is timed with a 10% derate, and any figure
that rests on it is an estimate.

Power and IR drop
-----------------

The static IR drop limit is 3% per rail at SS (0.63 V). The drops of the two
levels add, and the limit is shared between them.

============ ===== ========= =============================
Level        Share At 0.63 V Grid
============ ===== ========= =============================
``pcs_lane`` 1.0%  6.3 mV    ends on M5, supply pins on M5
``pcs_rx``   2.0%  12.6 mV   ends on M7, supply pins on M7
============ ===== ========= =============================

M8 and above belong to the NIC. We assume that the NIC's M8 straps cross our M7
straps every 20 um for each rail, and that the top is fed at those crossings.
This is our assumption and must be confirmed by chip integration.

The requirement assumes 1.5 mW per SRAM. The Liberty model charges 1.345 pJ per
clock edge on each of the two clock pins. We gate both SRAM clocks with their
enables through ``clock_gate``. At line rate each pin then sees 664.0625 M
cycles per second.

============================== ============================================= =========
Case                           Derivation                                    Per SRAM
============================== ============================================= =========
requirement                                                                  1.5 mW
clocks gated by the enables    2 pins x 2 edges x 1.345 pJ x 664.0625 MHz    3.6 mW
clocks free-running            2 pins x 2 edges x 1.345 pJ x 1062.5 MHz      5.7 mW
============================== ============================================= =========

Because the sign-off drop takes the SRAM's power from its Liberty, the grid is
sized for 3.6 mW per SRAM (about 114 mW for all 32) and not for 1.5 mW.

Floorplan
---------

The floorplan below is a first estimate. It will be redone from the cell counts
of the first synthesis, and the sizes that the flow then sets are recorded in
runs/.

The outline is a rectangle of about 4.5:1. The partitions sit in a row along
the south edge, with channels of at most 12 um, and ``serdes_data_<i>`` enters
directly below partition i. The SRAMs and the top logic sit in a strip to their
north. The strip is broken by a 20 x 20 um keep-out for the NIC's thermal
monitor, centred above partition 4 (the fifth) against the strip's south edge.
No cells and no metal from M1 to M7 may be placed in it, whether signal or
supply.

=================================== ============================================
Item                                First estimate
=================================== ============================================
partition                           about 2,800 um2 of cells at 58%, 60 x 80 um
partition row                       eight partitions and 10 um channels, about 560 um
SRAMs                               32 x 8.36 x 33.6 um, about 9,000 um2
strip                               about 45 to 50 um high
die                                 about 570 x 130 um
=================================== ============================================

The SRAM height of 33.6 um sets the strip's least height. The SRAMs block M1 to
M4. A logic band of about 10 um beside the SRAM row therefore carries the
east-west wiring on M2 and M4. The SRAMs are placed unrotated (R0 or MY, so
their pins face the lane logic), in lane order, the four of partition i above
partition i. Partition 4's SRAMs move aside for the keep-out. The column above
each partition holds that group's deskew registers, read-data registers,
ingress and egress switches and de-interleave slice. The read-enable AND and
its spine sit just west of the keep-out, at the die centre, and route round its
north side.

``block_rx`` sits east of the keep-out, between its ``fec_`` pins on the north
edge east of the keep-out and the ``mac_`` pins on the east edge (M4 and M6),
so none of it crosses the keep-out column.

Partitions route on M1 to M5, and the top on M1 to M7, crossing the partitions
on M6 and M7. Utilization starts at 58% in a partition and 52% in the top. It
is measured by a script of ours over the area that each level owns, which is
the partition core, and the strip less its SRAMs and the keep-out.

The tightest cut is the keep-out column. A permutation can send all 16 western
lanes east and all eastern lanes west. Whatever the setting, 1,280 wires of the
middle stage must then be able to cross the centre line. Beside the keep-out
about 110 um of die height is left, which at the M6 pitch of 64 nm gives about
1,700 tracks before the supply straps, plus M2 and M4 in the logic band. The M6
straps are budgeted at this cut, and it is the first thing we check at global
route.

Scan
----

After floorplan, a script swaps the flops for scan flops (SDFH). Chains are
formed by clock root and by level. No chain leaves the tree of one functional
clock, and no lockup latches are needed. Placement stitches them. Clock gates
are the kit's ICG behind ``clock_gate``, with the test enable tied to
``scan_en``.

===================== ====== ================= ==================================================
Level                 Chains Chain length      Top-level ports
===================== ====== ================= ==================================================
``pcs_rx``, top logic 26     600 flops at most ``scan_in`` and ``scan_out`` 0 to 25
``pcs_lane`` i        8      600 flops at most ``scan_in`` and ``scan_out`` 26 + 8i + c (chain c)
Total                 90                       90 in, 90 out
===================== ====== ================= ==================================================

Each partition chain is brought out to a separate pair of top-level ports. At
600 flops a chain, a partition holds up to 4,800 scan flops and the top logic
up to 15,600. How the eight partition chains are shared between its three clock
roots follows from the flop counts of the first synthesis.

Verification
------------

The self-checking testbench drives the eight SerDes lanes with random bit
offsets, lane order and skew, emulates the decoder (it strips the parity
symbols and returns the blocks with their marker flags after a fixed delay),
and checks ``cw_`` and ``mac_`` against the reference model. Each partition is
tested where it stands, through the top. A run is chosen by its ``test=``
argument.

======================== ==============================================================================================================================
Run                      Case
======================== ==============================================================================================================================
``test=workload``        sustained traffic at line rate, prints ``row_rate_pct`` and gives the activity for power
``test=offsets``         all bit offsets 0 to 39 on every PCS lane, each read back from ``LANE_<k>``, the lock time, and copies of the marker pattern before and after lock
``test=skew``            skew up to 180 ns with random lock order, a lane clock 2000 ppm fast until its deskew FIFO overflows, and skew beyond the FIFO,
                         then with ``+then=lane_number_timing`` and a new power-up, a partition's ``LANE_<k>`` read back to back through a lock and a relock at ``AM_ROWS`` 48,
                         with bit 12 (lane number valid) clear up to the second marker after the locking one and set with the right lane number by the third
``test=lane_reset``      lane reset alone in mid-traffic, also with the lane clock stopped, and lane clock pauses either side of the monitor's limit,
                         then with ``+then=ring_reset_settings`` and a new power-up, every partition's committed ``AM_ROWS`` 16 and ``CONTROL`` 0x7 kept through a ring reset of 4 to 7 cycles,
                         lanes 0 to 2 relocked in every partition with lane 3 off after a lane reset given inside a lane clock pause of 5 cycles and after a lane clock stop of 60 core cycles,
                         and after ring and core resets together and a lane reset, no lane locked for four marker periods
``test=core_reset``      core reset alone in mid-traffic, the restart of the MAC stream, and short core resets on marker rows,
                         then with ``+then=am_rows_range`` and a new power-up, ``AM_ROWS`` 8191 taken and 8192, 9000, 16383 and 65535 refused by node 0 and a partition
``test=ring_reset``      ring reset alone in mid-traffic, short ring resets, and a partition commit during a lane reset,
                         then with ``+then=ring_reset_short`` and a new power-up, a lock loss counted on all four lanes of a partition and cleared by ring resets of two and three cycles,
                         read from four ring cycles after the release, and a search disable posted at later and later offsets before a two-cycle ring reset,
                         up to the first offset at which the lanes take it, with no lock loss left counted
``test=relock``          a SerDes lane relocks with a slipped word boundary, its lock losses counted, then cleared by a write and a ring reset,
                         then with ``+then=serdes_slip_check`` and a new power-up, a 4-bit SerDes slip with UP1 and UP2 differing in bit 7: no lane-number check failure,
                         and rows back without a commit
``test=commit``          power-up, and a new reorder setting committed in mid-traffic,
                         then with ``+then=reset_map`` and a new power-up, lanes in physical order: no row and no status bit before a commit,
                         and after one commit of the reset switch settings every row in order
``test=marker_errors``   bit errors in markers, single-bit errors on UM0 to UM5, runs of missed markers, and one forged marker,
                         then with ``+then=lock_periods`` and a new power-up, every lane of every partition locked by its third marker after a lane reset release
                         and after a search enable, each given half a marker period before a marker at ``AM_ROWS`` 48, in rounds at bit offsets 21 to 39 and 1 to 19
``test=period``          a short legal marker period, a refused one, and partition ``AM_ROWS`` and ``CONTROL`` staged, then committed, in mid-traffic,
                         then with ``+then=marker_drop_all`` and a new power-up, markers missed on all 32 lanes at once in runs of at most three,
                         at 180 ns of skew, with no lock loss counted
``test=ring``            ring frames to all nodes and to absent nodes, back to back,
                         then with ``+then=ring_frame_reset`` and a new power-up, four frames back to back to node 9 whose second flit is a commit header for node 0 or a partition,
                         across ring resets of 3 to 5 cycles at three start cycles: each frame dropped whole or passed whole, nothing committed, rows unchanged
``test=model``           random settings and traffic, all outputs checked against the reference model
======================== ==============================================================================================================================

Each reset run also makes an access in the first cycle after its reset ends.
The sign-off command allows twelve runs of a bench, so each ``+then`` step
runs after another test in the same run, from a new power-up.

Outline at RTL freeze
---------------------

The RTL was frozen at commit 1ebb28f. The flow derives each outline from the
frozen netlist at the start of its floorplan (flow/pcs_lane/outline.tcl,
flow/pcs_rx/outline.tcl), counting every flop at the area of the scan flop
that replaces it, and writes the figures to 2_outline.rpt.

============ ================== ================== ==================================================
Level        Core               Die                Derivation
============ ================== ================== ==================================================
``pcs_lane`` 57.888 x 77.760 um 60.048 x 79.920 um 2,561 um2 of cells (3,319 scan flops) at 58% gives
                                                   4,416 um2; height to width 1.33, snapped to the
                                                   rows and the 0.432 um pin grid, 56.9% used
``pcs_rx``   566.78 x 147.42 um 568.94 x 149.58 um width: 8 partitions of 60.048 um with 10.8 um
                                                   channels; height: SerDes band 5.4, partition
                                                   79.92, gap 2.16, SRAM 33.6 and logic band
                                                   25.92 um. At 52%, 10,359 um2 of cells would need
                                                   19,920 um2 besides 47,781 um2 of macros and
                                                   keep-out, so the stack binds and the top uses
                                                   29.0% of the 35,774 um2 it owns at synthesis
============ ================== ================== ==================================================

The top's outline has changed since the freeze. Its global route overflowed
in the strip above the partitions, so the channels went down to 3.888 um and
the logic band up to 42.54 um at the same area (3.10:1). The detailed route of
that outline did not converge, and the band is now 56.58 um: 513.648 x
179.82 um, 92,365 um2, 2.86:1 (doc/top_floorplan.rst). The ratio is further
from the specified 4.5:1 than the 3.80:1 at the freeze, an open item
(signoff/pending).

Cell counts
-----------

The requirement estimates about 24,000 cells per partition and 20,000 for the
top logic, about 212,000 placed with 32 SRAMs. Counted from the units, a
partition will probably come out well below its estimate, because the marker
compares are against constants. The top will probably come out above its
estimate, because it carries several 1,280-bit pipeline rows, the switches and
the descrambler. The first synthesis counts each level and unit, and the
planned sizes are then corrected, never padded or cut. The figures come from
the runs recorded in runs/synthesis.rst (the partition at commit 78eb6f7, the
top at commit 7bb059b).

===================================== ==================== ==============================
Level                                 Requirement estimate First synthesis
===================================== ==================== ==============================
``pcs_lane``, each                    24,000               see runs/synthesis.rst
``pcs_rx``, top logic                 20,000               see runs/synthesis.rst
``pcs_rx`` with eight partitions      212,000              see runs/synthesis.rst
===================================== ==================== ==============================

References
----------

- IEEE 802.3, Clause 119 (PCS for 200GBASE-R and 400GBASE-R), in particular
  Table 119-2 for the common marker bytes.
- IEEE 802.3, Clause 172 (PCS for 800GBASE-R).
- IEEE 802.3, Clause 91.5.2.5 and 91.5.3.5 (256b/257b transcoding and its
  reverse).
- IEEE 802.3, Clause 49.2.6 (the scrambler 1 + x^39 + x^58).
- "Design of the Physical Coding Sublayer Based on the Ethernet 10Gbase-R
  Protocol", Microelectronics & Computer, 2019, section 3.3.
- "Design and Implementation of a Parallel PCS Sublayer Frame Synchronization
  Detection Module", Microelectronics & Computer, 2018, section 3.
- "Design and Implementation of a Low-Latency PCS Based on SPCB for Direct
  Processor Interconnect", section 2 (translated title, published in Chinese).
