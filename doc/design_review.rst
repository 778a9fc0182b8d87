Design review
=============

Before design work started, the architecture was checked by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the design's
own hazards. Each fault below was shown with a failing case. Rows R1 to R18
are the findings of that first reading, and rows S1 to S5 come from a second
reading of the corrected architecture. Each fix is part of the specification
(doc/spec.rst and doc/interface.rst).

Bench runs are named by the testbench's ``test=`` argument, and all twelve
pass on the RTL (runs/bench_first_runs.rst). Runs marked planned belong to flow
stages that have not been reached yet, and their results go to runs/ when they
are.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Deskew started at the next marker after all lanes had locked. The last
       lane locks on its own marker inside the skew window, and lanes whose
       marker had already passed start a period late while the early lanes
       overrun. Each restart lands in the window again, and ``cw_valid``
       stays low, also after a lane or core reset.
     - high
     - Recording is armed half a period after a reference lane's marker, and
       each lane records its marker address. Reading starts from those
       addresses once all 32 are within the acceptance window. Otherwise, or
       on a write into a full FIFO, an error is counted and deskew restarts.
     - ``test=skew``, ``test=lane_reset``
   * - R2
     - A stopped ``lane_clk_<i>`` froze the lane's lock flag and Gray pointer.
       The core kept trusting four dead lanes while the other 28 FIFOs
       overflowed unseen. A lane reset released while the clock was stopped
       left the read side 11 entries ahead in an 8-entry FIFO.
     - high
     - A core-domain monitor per partition watches a lane-domain toggle (16
       core cycles). The FIFO read side leaves reset only when a reset-done
       toggle has come back from the lane domain.
     - ``test=lane_reset``
   * - R3
     - After a relock with a slipped bit boundary the PCS lanes move between
       demultiplexer outputs, but ``cw_valid`` rose on the old reorder map. At
       power-up it rose on switch settings that had not been written.
     - high
     - Lane numbers travel with the data and are checked at every marker row.
       ``cw_valid`` stays low until a commit has been taken and the check
       passes. A core reset clears the committed map.
     - ``test=relock``, ``test=commit``
   * - R4
     - The ring-to-core commit toggle fired on a ring reset (toggle 1 to 0) or
       on the release of a core reset, and copied reset values into the
       reorder settings in mid-traffic. The partition settings had no
       lane-domain copy. A ring reset restored the service marker period, and
       all lanes unlocked.
     - high
     - On either side's reset the receiving side realigns its copy of the
       toggle without a commit, and it takes no commit while the ring reset
       is seen. Each partition keeps a committed lane-domain copy of its
       settings.
     - ``test=ring_reset``, ``test=core_reset``, ``test=ring``
   * - R5
     - A commit that reached all stages of the pipelined Clos network in one
       cycle sent the rows between stages through old ingress and new middle
       settings, which misroutes or duplicates a lane with ``cw_valid`` high.
     - medium
     - A commit takes effect at a marker row, and each stage's setting
       travels down the pipeline with that row.
     - ``test=commit``
   * - R6
     - At 10 offsets per cycle the marker is first seen in period 4 and
       confirmed in period 5, past the four periods allowed. A search that
       does not hold its group after a hit does not confirm at all.
     - medium
     - The search holds its group after a hit. Lock takes ceil(40 / N) + 1
       periods, four for N of 14 or more. We build N = 20, which locks in three periods of the first marker.
     - ``test=offsets``
   * - R7
     - An 80-bit window can't hold the 56 bits from CM0 to CM5 at offsets 25
       to 39. Fifteen of the 40 bit phases can't lock.
     - medium
     - The search window is three words (120 bits).
     - ``test=offsets``
   * - R8
     - Read-clock offsets of +100 ps failed SRAM hold at FF. Read-address
       registers at their SRAM's offset missed the 63 ps needed by about
       21 ps on 224 pins, and read-enable branches next to the AND by about
       36 to 70 ps. Offsets shrink at FF while the model's hold does not.
     - medium
     - Read-address registers are clocked 40 ps after their SRAM's read
       clock. Read-clock offsets are graded by distance from the AND, and the
       near branches get their hold delay below the level-register tap. Hold
       is judged at FF with the offsets as built.
     - skew schedule built on the top's tree, 96 of 96 offsets within 15 ps
       at the tree (top-cts-1, doc/skew_schedule.rst); hold-buffer share
       9.79% at the tree (``make top-shares``); routed on top-route-4: 83 of
       96 offsets within 15 ps, hold -10.7 ps at FF in both modes (62
       endpoints, egress word to codeword register), hold cells 8.51%
   * - R9
     - The units do not add up to the planned sizes. A partition at 40
       offsets comes to about 11,000 to 15,000 cells, and the top to about
       30,000 (four 1,280-flop rows, the switches, the descrambler and
       repeaters).
     - high
     - Each level and unit is counted at the first synthesis, and the
       planned sizes are corrected without padding or cutting function before
       the outline is redone. The ingress switch moves into the SRAM read
       cycle, which saves one 1,280-flop row.
     - first synthesis of both levels, cell table in runs/synthesis.rst
   * - R10
     - East-west demand at the keep-out column (1,280 Clos wires plus the
       read-enable spine, flags, scan, ring and possibly the 514 bits of
       ``block_rx``) exceeds what M6 offers there once about 17% of it goes to
       supply straps, with M1 to M4 blocked over the SRAM row.
     - high
     - ``block_rx`` and its ``fec_`` pins sit east of the keep-out. A logic
       band beside the SRAM row carries M2 and M4. The M6 straps are
       budgeted at that cut.
     - global-route congestion runs of ``pcs_rx`` at the keep-out cut
       (runs/top_first_placement.rst, runs/top_congestion.rst, maps in
       runs/); the column is at 44% of its free tracks, and the overflow
       elsewhere is open (78,325 at top-grt-1, runs/top_route.rst)
   * - R11
     - The SRAM Liberty charges 1.345 pJ per clock edge on each clock pin,
       which is about 3.6 mW per SRAM with gated clocks and 5.7 mW with free
       clocks, against the 1.5 mW assumed. Sign-off takes the Liberty figure.
     - medium
     - Both SRAM clocks are gated by their enables through ``clock_gate``.
       The grid is sized for the Liberty figure, and no extra macro power is
       added on top of it. The specification gives both figures.
     - power and IR runs of ``pcs_rx`` (planned)
   * - R12
     - The top grid was planned on M8 and M9 with its own feed, but the top
       owns only M1 to M7, and M8 and above belong to the NIC.
     - medium
     - Each grid ends on its level's top layer (M5 in the partition, M7 in the
       top) with supply pins there. The top is fed where the NIC's M8 straps
       cross ours, assumed every 20 um for each rail.
     - IR runs of ``pcs_lane`` and ``pcs_rx`` with the feed points stated
       (planned)
   * - R13
     - 800GBASE-R splits one 66-bit stream between its two flows (even blocks
       to flow 0, odd blocks to flow 1), but ``block_rx`` ended per flow, so
       the MAC would get two half-streams in the wrong order.
     - high
     - Block collection merges the flows in stream order through a pairing
       buffer. The ``fec_`` slots are fixed (slots 0 and 1 flow 0, slots 2 and
       3 flow 1).
     - ``test=workload``, ``test=model``
   * - R14
     - The platform's SRAM Verilog has other ports and ORs each write into
       the old word. The deskew FIFO can't be simulated with it, neither in
       RTL nor as a netlist.
     - high
     - The project models the SRAM itself against the Liberty pins, with X for a
       read and a write of one address on one edge. The write mask is tied on
       (1,536 write pins in all instead of 4,352).
     - ``test=workload`` on RTL, and on the netlists (planned)
   * - R15
     - With markers flagged and lane numbers read by pattern match, a pre-FEC
       bit error rate of 2.4e-4 corrupts a marker on some lane in about 17%
       of periods, which restarts deskew in normal traffic. A single reading
       of the lane numbers is wrong on some lane about 31% of the time.
     - medium
     - Marker words are flagged from the lock's period counter. A lane
       number is accepted only when it is self-consistent and equal in two
       markers.
     - ``test=marker_errors``
   * - R16
     - The latest lane's level rose when its write register loaded, one edge
       before the SRAM wrote. A read of that entry could then meet its write
       on the same edge.
     - medium
     - A level rises at its SRAM's write edge. The SRAM model turns a read
       and a write of one address on one edge into X, which fails the run.
     - ``test=workload``
   * - R17
     - A test marker period that is not a multiple of 17 words moves
       codeword starts off the marker rows. A period under about 240 words
       lets deskew mix up neighbouring periods.
     - medium
     - The period register counts codeword pairs of 17 words, and values
       below 16 (272 words) are refused.
     - ``test=period``
   * - R18
     - The read-decision estimate left out the scan flop's clock to output
       and setup, the fan-out load, the keep-out detour and the skew between
       level registers 500 um apart. With them it is about 790 ps, not
       635 ps.
     - medium
     - The estimate is about 755 ps with those terms. The level registers get
       a balanced clock branch (30 ps at most). If placement shows less
       margin, the not-empty flags are registered for both outcomes.
     - placement runs of ``pcs_rx`` with the read loop at SS (-209 ps, then
       -7 ps with the flags registered, runs/top_read_loop.rst); routed
       timing with the level registers' skew (planned)
   * - S1
     - A lane reset given while ``lane_clk_<i>`` is stopped does not reach
       the lane domain, and the core side waits for a reset-done toggle that
       does not come. The partition hangs.
     - high
     - The core domain holds a reset request until the lane domain confirms
       it. The lane domain is held in reset by the pin or by that request.
     - ``test=lane_reset``
   * - S2
     - After a core reset the pairing buffer has no point at which the two
       flows are known to line up, and the MAC can get blocks out of order.
     - high
     - Both flows discard their blocks up to the next marker group, and the
       pairing is checked again at every marker group.
     - ``test=core_reset``
   * - S3
     - A 120-word limit on the marker spread rejects lanes that are within
       180 ns, because lane-clock and synchroniser quantisation spread the
       recorded markers up to 121.1 words. Deskew does not finish.
     - high
     - The acceptance window is 122 words, and the first read must come
       within eight core cycles of the last marker's write.
     - ``test=skew``
   * - S4
     - A short ring reset ends in the core domain before the ring domain
       clears its commit toggle. The core then takes the toggle change for a
       commit and copies the cleared settings.
     - high
     - The core and lane domains synchronise the ring's own synchronised
       reset, which covers the clearing of the toggle.
     - ``test=ring_reset``
   * - S5
     - A partition commit made while its lane domain is in reset is lost, and
       the lanes search again with the reset values of ``AM_ROWS`` and
       ``CONTROL``.
     - medium
     - The ring node keeps the committed settings and sends them again when
       the lane reset ends, before the search starts.
     - ``test=ring_reset``

Review of the narrowed channels
-------------------------------

The top's outline changed after the routing trials of runs/top_outline.rst:
narrower partition channels pay for a taller logic band at the same area. A
reviewer who had not made the change read the requirements, the plan, this
table and the changed floorplan scripts, and worked cut counts, pin counts
and timing budgets on the first version of it (2.16 um channels, a 46.44 um
band, die 499.82 x 170.10 um). The adopted version has 3.888 um channels and
a 42.54 um band (513.65 x 165.78 um), partly because of T1 and T7.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Channels of exactly two halos leave no row across the partition row.
       The detailed placer's improvement step then maps the read-decision
       region onto row numbers that do not exist and stops (DPL-0400).
     - high
     - Channels of 3.888 um keep 1.728 um of rows, and the spare channel
       makes a column of rows at the west end.
     - top-place-15 (detailed placement passes)
   * - T2
     - The ratio moves from 3.80:1 to 2.94:1 (3.10:1 as adopted) against
       about 4.5:1. At this area a 4.5:1 die is about 137 um tall, below the
       stack of SerDes band, partition, gap, SRAM row and band.
     - high
     - None within the area goal. The band is what the routing needs, so the
       ratio stays an open item with this reason.
     - signoff/pending (``top_outline_ratio``), 2_outline.rpt
   * - T3
     - The strip's worst cut is still above 0.8 of its adjusted tracks (0.86
       on the reviewed version, 0.92 on the adopted one, none above 1.0).
     - medium
     - Judged at global route on the placed and the built tree, with layer
       adjustments read from the capacity per gcell edge.
     - top-grt-15 to 18, runs/top_outline.rst
   * - T4
     - The same current flows in a narrower die, 1.14 times as much per
       micron of width, so the drop in the SRAM row may rise by 10 to 14%
       (estimate).
     - medium
     - Not measured yet. Static drop is measured on the routed top.
     - planned (``pcs_rx:ir``)
   * - T5
     - The SRAMs of lanes 16 and 19 reach about 5.4 um beyond partition 4's
       column, over a channel, once the pairs step aside for the keep-out.
     - low
     - Accepted and described in doc/top_floorplan.rst. Their pin edges stay
       in the column.
     - ``make top-check``
   * - T6
     - On the reviewed version's legalized placement, core_clk read -89.3 ps
       at SS (7 of 8 failing endpoints in the lane check), and
       ``cw_data[1034]`` -8.9 ps.
     - low
     - The adopted version places at +35.5 ps with no negative slack.
     - top-place-15
   * - T7
     - Each partition's ring and scan pins face a channel. With no rows
       there, any buffer or delay cell for them would stand 40 um away.
     - low
     - The 1.728 um of rows in each channel and in the west column hold
       those cells.
     - top-cts-12 (partition pin arrivals and hold repair)
   * - T8
     - 133 of the 1,036 ``fec_`` pins on M7 sit within a track of an M7
       supply strap, because the pins are spread without regard to straps
       (as in the older outline).
     - low
     - Not changed. The detailed route will show whether they are reached.
     - planned (route DRC)
   * - T9
     - The check on the gap between SRAM pairs took a pair's width as
       23.2 um, while the upper SRAM was snapped on its own.
     - low
     - A pair now starts on the site grid with its upper SRAM snapped down,
       so every pair is 23.156 um wide, and the check uses that width.
     - ``make top-floorplan`` (FLW 905)
   * - T10
     - The area goal leaves almost no margin (48 um2 as adopted).
     - low
     - Recorded in doc/top_floorplan.rst.
     - 2_outline.rpt

Review of the taller logic band
-------------------------------

The detailed route of the 42.54 um band did not converge, and the band went
to 56.58 um with the router's reserve restored (runs/top_outline.rst). A
reviewer who had not made the change read the requirements, the plan, this
table, the changed flow files and the trial runs, ran the wire plan on the
old and new placements, and queried the placed databases read-only. No flow
step was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - The die of 513.648 x 179.82 um is 92,365 um2, 7,165 um2 (8.4%) over
       the sign-off goal ``die_area_um2`` of at most 85,200.
     - high
     - None with this reorder network. Within the goal the band stops at
       about 42.6 um, whose detailed route stalled. Listed as a miss.
     - signoff/pending (``pcs_rx:goals``), ``signoff run``
   * - U2
     - The change rests on global routes without a tree. On the 42.54 um
       band the tree raised the overflow from 44 to 195 at the same
       reserve, and top-grt-24's incremental route after repair already
       ended at 9.
     - medium
     - The tree, the global route and a detailed route ran on the new band:
       3 overflow on the tree, then no router violation after 8 passes.
     - top-route-4
   * - U3
     - The worst strip cut (SRAM 12, x = 202.36 um) falls from 0.85 to 0.65
       of its adjusted tracks. Chains reordered by clock arrival without
       regard to place could add thousands of crossings.
     - low
     - Any reordering of chains after the tree stays local, and the wire
       plan is run again on the tree.
     - ``make top-wire-plan``
   * - U4
     - The lower density did not spread cells west (10 um bins at 0.02 to
       0.11 west of x = 100 um). The densest bins moved to ``block_rx`` in
       the east band (0.50 to 0.53), where the hold cells will also go.
     - medium
     - Watched at the tree. The detailed route ended with no marker, so no
       padding was added.
     - top-route-4
   * - U5
     - The top fills 24.0% of its own area at synthesis and 25.5% placed,
       against a starting utilization of 52%. The top's floorplan check does
       not hold utilization, while the partition's does.
     - medium
     - Listed. A utilization line in the top's check is not added yet.
     - signoff/pending (``top_utilization``)
   * - U6
     - No area reaches 4.5:1 with this stack: at its height the die would
       be about 809 um wide.
     - medium
     - Listed, with these figures.
     - signoff/pending (``top_outline_ratio``)
   * - U7
     - top-place-19's router stop (GRT-0228) lies on an edge inside the
       keep-out's south-east corner, which the adopted floorplan shares.
     - medium
     - Record corrected. It did not recur in top-route-4's global routes.
       If it does, the keep-out's obstruction is snapped to whole gcells.
     - top-route-4
   * - U8
     - The codeword registers stand further from their pins (mean 17.2 to
       24.4 um, worst 124.8 to 153.9 um), and ``cw_data[1182]`` is the worst
       placed path at -3.5 ps with ideal clocks.
     - medium
     - Negative routed: -59.2 ps at ``cw_data[942]`` (5 outputs) on
       top-route-4, +0.04 ps at global route. Closed by the ECO on the
       routed database: every codeword output meets after its first round,
       and setup meets in both modes at SS after its second
       (runs/top_eco.rst). No region was added.
     - top-eco-2 and top-eco-4 sign-off; top-eco-10 sign-off (output setup
       +24.9 ps at SS)
   * - U9
     - The read-decision loop, ``fec_`` and MAC distances are the same or
       shorter. The clock pin is 14 um further from the read region.
     - low
     - None.
     - the clock report at the tree
   * - U10
     - The band's east edge has no M5 strap for its last 4.4 um. The own
       drop estimate of the older band put its worst point there (VSS
       2.15%, VDD 2.09% among the MAC output buffers, against 2.0%), and the
       strap-less column is now 55.6 um tall.
     - medium
     - Measured first: sign-off reads 1.15% (7.2 mV) on the routed top, so
       no strap was added.
     - top-route-4 sign-off (ir)
   * - U11
     - doc/pin_order.rst still gives the 165.78 um die, and every MAC pin
       moves 14.04 um north.
     - low
     - Generated again from the new floorplan.
     - ``make top-pin-order``
