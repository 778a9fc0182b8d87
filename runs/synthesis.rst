First synthesis and the planned sizes
=====================================

The requirement plans about 24,000 cells per partition and 20,000 for the
top's own logic. We counted both levels at their first synthesis and
corrected the plan from the counts. Nothing was padded or cut.

Partition
---------

``make lane-synth`` (ORFS Yosys, flat, WC corner, LVT/RVT/SLVT) at
``SEARCH_OFFSETS`` = 40, commit 78eb6f7:

====================== ============
Unit                   Cells
====================== ============
``lane_fifo`` x4       6,872
``symbol_align`` x4    4,424
``am_search`` x4       2,436
``am_lock`` x4         1,776
``lane_ring_node``     1,400
others                 under 400 each
flat total             16,186 (2,990 flops)
====================== ============

The per-unit figures come from a hierarchical run of the same RTL (17,612
cells in all), so they add up to more than the flat total.

The requirement expected the number of offsets compared per cycle to set the
partition's size. We synthesised ``pcs_lane`` at three values with Yosys alone
(generic gates, ``synth -flatten``, commit 394fad3 with the parameter changed
by ``chparam``; the scripts were not kept):

================ ============= ==============================
SEARCH_OFFSETS   Generic cells Lock, periods after first marker
================ ============= ==============================
14               16,615        4
20               16,176        3
40               15,574        2
================ ============= ==============================

Fewer offsets make the partition slightly larger, because the group select
and the search's period counter cost more than the constant compares they
save. No legal value comes near 24,000. We build N = 20, the value nearest the
planned size that keeps lock within four marker periods: N = 14 needs three
offset groups, and the bench's ``test=offsets`` saw a lane take more than four
periods from the reset release at N = 14 before the group-stepping fix (the fix
and its sweep are in commit 74776d7). The corrected planned size of a partition
is about 16,000 cells, two thirds of the requirement's estimate.

Top
---

``make top-synth`` (ORFS Yosys, flat, ``pcs_lane`` a black box, WC corner,
``SYNTH_ARGS = -noabc``) on the RTL of commit 7bb059b gave 64,122 cells, of
which 40 are macros (32 SRAMs and 8 partitions), 5,732 are buffers and 15,090
are flops. Buffers aside, that is about 58,400 logic cells against the size
check's bar of 60,000 (1.5 times the locked ``cells = 40000``).

The first RTL of the top had synthesised to 98,157 cells. Two changes brought
it down without changing behaviour at the ports: the lane-number check reads
each lane's code before the Clos network instead of carrying a 7-bit tag
through it, and the wide banks that load on an enable (pairing buffer,
leftover block, switch settings, configuration shadow, lane codes) are gated
through ``clock_gate`` instead of recirculating through a multiplexer.

A Yosys count with ABC mapping to the ASAP7 RVT SS cells gives the split by
unit (before the two changes; the Clos network and the pairing buffer lost
most of the 7,500 cells that the changes saved):

===================== ======
Unit                  Cells
===================== ======
``lane_reorder``      20,915
``block_rx``          23,927
``deskew``            6,362
``ring_node_top``     1,449
``deinterleave``      1,321
``config_shadow``     734
``lane_check``        219
===================== ======

The corrected planned size of the top's own logic is about 47,000 cells with
ABC mapping and about 58,000 as the flow maps it, against 20,000 in the
requirement. Most of it is register rows the pipeline needs (about 15,000
flops) and the Clos switches' multiplexers, which no choice of parameter
reduces. The top stays under the size check's bar, but with little margin.
