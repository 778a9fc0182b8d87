Record run of make signoff (record-1)
=====================================

The release is judged on one run of ``make signoff`` from a clean checkout of
commit e17445c, with no variable given on the command line, into an empty
build folder on the machine of the closure runs (15 cores, 47 GB). The
checkout was a fresh clone with build/ a link to an empty folder of its own,
so nothing of the closure runs' results was read. The flows run at the thread
counts that their rules pin (partition 6 and 8, top 6 and 10, ECO rounds 10),
and sign-off at 4 jobs.

The run started at 13:33 UTC. A session ends the run when it stops, so
the run resumes from build/ in the next session: each level's flow and each
ECO round starts again only when the content of one of its inputs changes,
and the stages that finished are kept.

Partition
---------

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

Top
---

Not yet reached when this record was written.
