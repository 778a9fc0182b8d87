Daventry-PCS interface
======================

This is what `pcs_rx` shows at its ports and registers, and what each of its
hardened lane partitions (`pcs_lane`) shows to the top. A testbench can be
written from this page and the stream format (doc/stream.rst) alone.

Bit order
---------

Every bus is little-endian in time: bit 0 of a word is received or sent
first. The same rule holds for 10-bit FEC symbols (symbol `s` of a 40-bit word
is bits ``[10s+9:10s]``), for the bytes of an alignment marker (byte `b` of the
120-bit marker is bits ``[8b+7:8b]``), for 257-bit blocks and for 66-bit blocks.

Top-level ports
---------------

Widths are in bits. Budgets are in the functional mode and count from the mean
clock arrival at the registers.

==================== ===== === ============ ========================================================
Port                 Width Dir Clock        Meaning
==================== ===== === ============ ========================================================
``core_clk``         1     in               core clock, 1.0625 GHz
``core_rst_n``       1     in  async        core-domain reset, active low
``lane_clk_<i>``     1     in               recovered clock of SerDes lane i (0 to 7), 664.0625 MHz
``lane_rst_n_<i>``   1     in  async        lane-domain reset of partition i, active low
``serdes_data_<i>``  160   in  lane_clk_<i> SerDes lane i, bit 0 first; input delay 50 to 600 ps
``ring_clk``         1     in               register ring clock, 100 MHz
``ring_rst_n``       1     in  async        ring-domain reset, active low
``ring_in``          8     in  ring_clk     ring flits in; 4 ns
``ring_out``         8     out ring_clk     ring flits out; 4 ns
``cw_data``          1280  out core_clk     one row of codewords (see below); 470 ps
``cw_valid``         1     out core_clk     ``cw_data`` holds a row
``cw_start``         1     out core_clk     the row is the first of a codeword pair (both flows)
``cw_am``            1     out core_clk     the row is the first row of a marker period
``fec_data``         1028  in  core_clk     four corrected 257-bit blocks, slot s at ``[257s+256:257s]``; 520 ps
``fec_valid``        4     in  core_clk     slot s holds a block
``fec_am``           4     in  core_clk     slot s holds a marker block
``mac_data``         1056  out core_clk     sixteen 66-bit blocks, block j at ``[66j+65:66j]``; 375 ps
``mac_valid``        16    out core_clk     block j is valid
``scan_en``          1     in  scan_clk     shift enable (held at 0 in the functional mode)
``scan_in``          90    in  scan_clk     scan chain inputs; 3 ns in the shift mode
``scan_out``         90    out scan_clk     scan chain outputs; 3 ns in the shift mode
==================== ===== === ============ ========================================================

Scan chains 0 to 25 are the top's own. Chain ``26 + 8i + c`` is chain c of
partition ``u_lane_<i>``. Scan ports are declared in the RTL, and ``scan_out``
is driven low there until scan is stitched after placement.

Codewords
~~~~~~~~~

A row is 32 PCS lanes of 40 bits in logical lane order after deskew and
reorder. Logical lanes 0 to 15 carry flow 0 and lanes 16 to 31 flow 1. Within
a flow, symbol s of logical lane l belongs to codeword A when l is even and to
codeword B when l is odd, at position ``8s + l/2`` of the row's 32 symbols of
that codeword. The port carries

- flow f, codeword c (A = 0, B = 1), row symbol j at
  ``cw_data[640f + 320c + 10j + 9 : 640f + 320c + 10j]``.

A codeword pair takes 17 rows. ``cw_start`` marks its first row, and
``cw_am`` also marks the first row of each marker period, which is the first
row of a codeword pair. Rows come in the order they were sent, with
``cw_valid`` low in the cycles between them (37.5% of cycles at line rate).
``cw_valid`` is low until the lanes are deskewed, a reorder setting has been
committed and the lane-number check has passed on a marker row.

Latency from the core edge at which the deskew SRAMs sample their read enable
to the row at ``cw_data`` is 3 core cycles. The requirement allows 5.

Corrected blocks
~~~~~~~~~~~~~~~~

Slots 0 and 1 carry flow 0, slots 2 and 3 flow 1. Within a flow, slot 0 holds
the earlier block, and slot 1 is valid only together with slot 0. Each flow
may deliver 0, 1 or 2 blocks in a cycle, independently of the other flow.
A block with ``fec_am`` set carries marker data: it is dropped and is not part
of the descrambler's history. The decoder must deliver each flow's blocks in
order and without gaps. The two flows' delivered data blocks may differ by
at most 8 at any time: a flow further ahead overflows the pairing buffer, and
the MAC stream then restarts at the next marker group. A transfer is accepted
in every cycle (there is no back-pressure), and ``fec_*`` is ignored while the
core domain is in reset.

MAC blocks
~~~~~~~~~~

The 800 Gb/s stream of 66-bit blocks is rebuilt from the two flows: flow 0
gives the even blocks of the stream and flow 1 the odd ones. Valid blocks form
a prefix, from block 0 up, and come in stream order, so block 0 of a cycle
follows the last valid block of the previous cycle. In this design
``mac_valid`` is either all zeros or all ones. After a core reset
both flows' blocks are discarded up to their next marker group, and the stream
restarts with the first block after it. The pairing of the two flows is
checked again at every marker group, and a flow that disagrees restarts it.

Top registers (ring node 0)
---------------------------

All registers are 16 bits. Reads return the staged (ring-domain) value.

======= ================= ====== ======= ==================================================================
Address Name              Access Reset   Fields
======= ================= ====== ======= ==================================================================
0x00    ``AM_ROWS``       RW     4096    codeword pairs in a marker period, 16 to 8191 (period = 17 x value words)
0x01    ``COMMIT``        W/R    0       write bit 0 = 1: commit ``AM_ROWS`` and the switch settings; reads give the commit toggle in bit 0
0x02    ``STATUS``        RO/W1C 0       bit 0 ``cw_valid`` enabled; bit 1 deskew aligned; bit 2 lane-number check failed (sticky, write 1 clears); bit 3 period refused (sticky, write 1 clears); bit 4 a commit has been taken since the core reset
0x03    ``DESKEW_ERRORS`` RO/W   0       deskew restarts caused by an error, saturating; any write clears
0x04    ``LANES_UP_0``    RO     0       bit k: PCS lane k (physical, ``4i + k``) is up, lanes 0 to 15
0x05    ``LANES_UP_1``    RO     0       the same for physical lanes 16 to 31
0x08+g  ``INGRESS_<g>``   RW     0x00E4  ingress switch g (g = 0 to 7): bits ``[2m+1:2m]`` pick the input (0 to 3) sent to middle switch m
0x10+h  ``EGRESS_<h>``    RW     0x00E4  egress switch h (h = 0 to 7): bits ``[2j+1:2j]`` pick the middle switch whose output h becomes logical lane ``4h + j``
0x18+2m ``MIDDLE_<m>_0``  RW     0x4688  middle switch m (m = 0 to 3): bits ``[3h+2:3h]`` pick the ingress switch sent to egress h, h = 0 to 4
0x19+2m ``MIDDLE_<m>_1``  RW     0x01F5  bits ``[3(h-5)+2:3(h-5)]`` for h = 5 to 7
======= ================= ====== ======= ==================================================================

Reset values of the switches give the identity map. A write of ``AM_ROWS``
below 16 or above 8191 is refused: the register keeps its value and ``STATUS``
bit 3 (bit 4 in a partition) is set. In the top and in every partition, unused
addresses, and bits that no field names, read 0 and ignore writes.

Physical lane ``4g + k`` (partition g, PCS lane k) enters ingress switch g at
input k. Middle switch m takes output m of every ingress switch, at input g.
Egress switch h takes output h of every middle switch, at input m, and its
output j is logical lane ``4h + j``. Software computes a setting for a
permutation with the usual Clos edge-colouring; the network is rearrangeable,
so every permutation has one.

Partition registers (ring node 1 + i)
-------------------------------------

======= ==================== ====== ====== ===============================================================
Address Name                 Access Reset  Fields
======= ==================== ====== ====== ===============================================================
0x00    ``AM_ROWS``          RW     4096   as the top's; the marker period that the lock machines expect
0x01    ``CONTROL``          RW     0x000F bit k: search enable of PCS lane k
0x02    ``COMMIT``           W/R    0      write bit 0 = 1: commit ``AM_ROWS`` and ``CONTROL`` to the lane domain; reads give the toggle
0x03    ``STATUS``           RO/W1C 0      bits 3:0 locked per PCS lane; bit 4 period refused (sticky, write 1 clears); bits 11:8 lane clock running per partition (all four alike)
0x04+k  ``LANE_<k>``         RO     0      PCS lane k: bit 0 locked; bits 6:1 bit offset, the bit of the received 40-bit word at which the marker starts (0 to 39); bits 11:7 lane number; bit 12 lane number valid: 0 while the lane is unlocked, and set once two successive self-consistent markers after the locking one carry the same code, so at the second marker after lock at the earliest
0x08+k  ``LOCK_LOSSES_<k>``  RO/W   0      times PCS lane k lost lock (missed markers or a search disable; a lane reset or a noticed clock stop is not counted), saturating; any write clears
======= ==================== ====== ====== ===============================================================

Status that comes from the lane or core domain is synchronised bit by bit
into the ring domain. A field that is changing can be read torn, so software
reads it twice. Counters count events that cross as toggles, and never tear.

Ring protocol
-------------

The ring runs on ``ring_clk``. Flits enter at ``ring_in``, pass the top's node
(node 0), then partitions 0 to 7 (nodes 1 to 8), and leave at ``ring_out``.
Each node adds one cycle, so a flit leaves 11 cycles after it enters (one
input register, nine nodes, one output register). An idle flit is 0x00.

A frame is five flits in consecutive cycles:

===== ========== ================================================================
Flit  Name       Bits
===== ========== ================================================================
0     header     bit 7 = 1 (start); bit 6 write; bits 3:0 node
1     address    register address
2     data low   write data [7:0], or read data [7:0] on the way out
3     data high  write data [15:8], or read data [15:8] on the way out
4     status     bit 0 done (set by the addressed node); other bits 0
===== ========== ================================================================

A node that finds its number in a header replaces the two data flits of a
read with the register's value and sets the done bit. A write takes effect
in the cycle that its status flit passes the node. A frame whose done bit
comes back clear found no node (node 9 to 15). Frames may follow each other
with no idle flit between them, and a flit with bit 7 set is only taken as a
header at a frame boundary.

The top's input register follows the frame boundaries on ``ring_in`` in every
cycle, through a ring reset too. Four idle flits (0x00) in a row always end at
a frame boundary, because a header is never 0, and that is how the boundary is
found after power-up, so ``ring_in`` must be idle for at least four cycles
before the first frame. A frame passes only if its header arrives after the
ring's synchronised reset has ended, two ``ring_clk`` edges after
``ring_rst_n`` rises. A frame whose header arrives earlier, or that the ring
reset cuts as it enters, is dropped whole and 0x00 takes its place at
``ring_out``. The part of a frame that is already inside the ring when the
reset is asserted is replaced by 0x00 from the nodes in reset, so ``ring_out``
can show the start of such a frame and not its end.

``ring_in`` carries whole frames only, also while ``ring_rst_n`` is asserted.
A master that stops in mid-frame, because it is reset with the ring say, must
keep ``ring_in`` idle for at least four cycles before its next frame.

Commits
-------

A commit copies the staged settings to the domain that uses them by a toggle
handshake: the ring node toggles a commit bit, the receiving domain sees it
after two synchronising flops and copies the staged values in the next
cycle. A ring frame takes five ring cycles (50 ns), and the copy is complete
within 8 core or lane cycles of the toggle, so a later ring write can't change
a value while it is copied. Two commits in a row are both taken, in order.

In the core domain, ``AM_ROWS`` applies at once, and the switch settings at
the first marker row read from the deskew SRAMs at least 37 core cycles after
the copy, once the lane-number check has gone through the new map (a commit
that reaches the core less than about 20 rows before a marker row takes
effect one marker period later). Each stage's setting then
travels down the pipeline with that row, so no row sees a mix of old and new
settings. A commit taken while ``cw_valid`` is high therefore changes the
lane order from a marker row on; if the new map fails the lane-number check,
``cw_valid`` falls on that row. A commit that changes ``AM_ROWS`` while deskew
is searching can make that search fail once, which ``DESKEW_ERRORS`` counts.

In a partition, the lane-domain copy of ``AM_ROWS`` and ``CONTROL`` applies at
once. A locked lane counts at the new spacing from the copy on. If its next
marker comes where the new period expects it, the lane stays locked.
Otherwise it misses markers, unlocks and relocks at the new spacing.

Lane-number check
-----------------

The marker of PCS lane n carries lane code n in its unique bytes (UM0 to UM5,
doc/stream.rst). In each marker period the top decodes the unique bytes that
each physical lane reads from its SRAM in the two rows after its marker, and
then follows the committed switch settings from every logical lane back to
its physical lane. A decode counts only when UM1 and UM2 are 0x5A and 0xC3
and UM3 to UM5 are the complement of UM0 to UM2. A marker row passes when
every logical lane's decode counts and equals its number, and fails when any
decode that counts differs. Otherwise it neither passes nor fails.
``cw_valid`` is enabled after the first passing marker row once a commit has
been taken, and drops on a failing one (and sets ``STATUS`` bit 2) until a
passing marker row after a new commit.

Resets
------

Each reset port is asynchronous and active low. Each domain that it affects
synchronises it with two plain flops and uses it as a synchronous reset, so
after power-up an output is defined from the fourth edge of its clock with
the reset asserted (``ring_out`` from the fourth ``ring_clk`` edge). No
port accepts a transfer while the logic behind it is in reset: ``serdes_data_<i>``
is not written while lane i's domain is in reset, ``fec_*`` is ignored and
``cw_valid`` and ``mac_valid`` are low while the core domain is in reset, and
``ring_in`` passes only the frames that the ring protocol above allows.

At power-up ``ring_rst_n`` and ``core_rst_n`` must be low together for at
least 8 ``ring_clk`` cycles. Each partition's committed ``AM_ROWS`` and
``CONTROL`` return to their reset values only when the ring reset and the core
reset are asserted together, as at power-up.

``lane_rst_n_<i>`` alone
  Partition i's four PCS lanes lose lock, which ``LOCK_LOSSES_<k>`` does not
  count, and both sides of their FIFOs are flushed. The core domain records
  the reset as a request that stays set, through a core reset too, until the
  lane domain confirms that it has been reset. The lane domain is held in reset by the pin and by that request, so
  a reset given while ``lane_clk_<i>`` is stopped still takes effect once the
  clock runs. The FIFO read side stays in reset until the lane domain's
  reset-done toggle comes back. The partition's last committed ``AM_ROWS`` and
  ``CONTROL`` are kept in its ring node and copied again to the lane domain
  when the lane reset ends, before the search starts. The top sees four lanes
  down, drops deskew alignment for all 32 lanes and holds ``cw_valid`` low until
  every lane has locked and the lanes are deskewed again.

Stopped lane clock
  A core-domain monitor per partition watches a toggle from the lane domain.
  The lane domain changes the toggle at every lane clock edge, except while
  ``lane_rst_n_<i>`` is asserted. When it has not changed for 16 core cycles,
  the partition's four lanes count as down and their FIFO read side is held
  in reset. A stop that the monitor notices resets the lane domain as
  ``lane_rst_n_<i>`` does, once its clock runs again. The lanes come up again
  once the toggle moves and they relock.

``core_rst_n`` alone
  All core-domain logic returns to its reset state, and the write sides of all
  lane FIFOs are flushed through a lane-domain copy of the reset. Lane lock is
  kept. The committed reorder settings and the core copy of ``AM_ROWS`` return
  to their reset values, so ``cw_valid`` stays low until software commits
  again. The ring registers keep the staged values, so one commit restores
  the configuration. The core's copy of the commit toggle is realigned to the
  ring's without taking a commit. ``fec_*`` is ignored during the reset, and the
  MAC stream restarts at a marker group.

``ring_rst_n`` alone
  The staged registers, sticky status bits, counters and the ring transport
  return to reset values. The last committed settings are kept, in the core
  and lane domains and in each partition's ring node, so core and lane logic
  keep running on them and a later lane reset copies them again. A lock loss
  while the lane domain sees the ring reset is not counted, and a ring reset
  of any length leaves every ``LOCK_LOSSES_<k>`` at 0. The ring's own
  synchronised reset, the one that clears the commit toggle, is what the core
  and lane domains synchronise, so they always see that reset while the
  toggle changes; they realign their copy of the toggle and take no commit
  while the reset is seen, or on its release.

Where requests meet
-------------------

- A ring write to a staged register while a commit is being copied can't
  happen: the copy ends within 8 destination cycles, and the next write comes
  at least 50 ns later.
- A commit and row traffic: the new settings apply from the first marker row
  read at least 37 core cycles after the copy, never inside a codeword pair.
- Two marker flags in consecutive blocks of one flow: both blocks are dropped,
  and the data blocks around them are compacted in order.
- A ring write and a read of the same register in consecutive frames: the
  read returns the written value.
- A deskew SRAM read and write of one address on one edge can't happen: a lane's
  level rises at the SRAM's write edge, so the row is read one edge later at
  the earliest. The SRAM model returns X if it ever did.
- A lane that comes up while deskew is being searched restarts the search at
  the next period; lanes going down end alignment at once.

Partition ports (`pcs_lane`)
----------------------------

==================== ===== === ========== ===================================================
Port                 Width Dir Clock      Meaning
==================== ===== === ========== ===================================================
``lane_clk``         1     in             lane clock
``lane_rst_n``       1     in  async      lane reset pin, active low
``serdes_data``      160   in  lane_clk   SerDes lane, bit 0 first
``core_clk``         1     in             core clock
``core_rst``         1     in  core_clk   synchronous core reset from the top, active high
``ring_clk``         1     in             ring clock
``ring_rst``         1     in  ring_clk   synchronous ring reset from the top, active high
``ring_in``          8     in  ring_clk   ring flits from the previous node
``ring_out``         8     out ring_clk   ring flits to the next node
``ring_node``        4     in  static     this partition's node number (1 + i), tied at the top
``lane_data``        164   out core_clk   PCS lane k at ``[41k+40:41k]``: bit 40 marks the first word of a marker, bits 39:0 the aligned word
``lane_valid``       4     out core_clk   PCS lane k's word is valid this cycle
``lane_up``          4     out core_clk   PCS lane k is locked, its clock runs and it is out of reset
``scan_en``          1     in  scan_clk   shift enable
``scan_in``          8     in  scan_clk   scan chain inputs
``scan_out``         8     out scan_clk   scan chain outputs
==================== ===== === ========== ===================================================

``lane_data`` and ``lane_valid`` come straight from registers. Words of a lane
come in order, a word every 1.6 core cycles on average, and are never held
back: the top takes every valid word.
