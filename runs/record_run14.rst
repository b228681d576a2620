Record run 14: record run 13's flow again, routed to a bound
=============================================================

Record run 14 lays the record partition out again from synthesis on the RTL of
commit 90eb760 with the flow of commit 4a1f398, the flow of record run 13
(:doc:`record_run13`), whose databases were not in this machine's build cache.
No setting changed. The figures are at the slow corner unless named otherwise.

Synthesis to global routing
---------------------------

Synthesis, floorplan and placement ran at 11 threads, and global routing at 14
(``make cts-dre_record NUM_CORES=11``, then the flow's ``route`` target at 14
threads). Every figure that the stages print is record run 13's again:

- tree stage: 142 copies of 51 clock gates; port registers from 41.7 ps before
  to 119.9 ps after the mean (407.4 ps) before balancing, and from 15.6 ps to
  45.4 ps after it (418.5 ps) after five passes, 163 chains; 2,002 hold buffers,
  setup -23.02 ps, hold +6.65 ps (placement's estimate);
- global routing: no overflow (44.05% of the resources used); setup repair
  stopped at ``_75709__clone_6/ENA`` (RSZ-0062), worst slack -32.86 ps, TNS
  -319.41 ps; 240 hold buffers, then 92 at the banks' inputs, where hold read
  -2.0 ps with 30 ps asked before them.

The runs repeat exactly at fixed thread counts, so record run 13's analysis of
the global route (:doc:`record_run13`) holds for this one.

Detailed routing
----------------

Record run 13's detailed routing had not ended after 20 passes (3 h 55 min),
so it wrote no database. This run bounded the passes at 18 on the command line
(``DETAILED_ROUTE_END_ITERATION=18``; the record's config keeps 40), so that
it would write its database, violations and all, within the session. It ran at
14 threads, alone on the machine, from the global route written at 22:28 (peak
about 27.5 GB resident):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes (this run)
   * - pin access and set-up
     -
     - 6
   * - 0
     - 52,732
     - 59
   * - 1
     - 15,532
     - 74
   * - 2
     - 14,063
     - 78
   * - 3
     - 5,447 at 90% of the pass
     - more than 48; not finished

The counts are record run 13's, pass for pass, but each pass took about three
times as long: record run 13 ran all 20 passes in 3 h 55 min on the machine of
its session, while this machine (a 2.0 GHz Xeon with 15 cores) needed
3 h 37 min for the first three. The fourth pass was at 90% when the session
had to land. So the bound was not reached, and the session's end ended
the run: record run 14 has no routed database.

At this pace the record alone, from synthesis to a routed database, takes
longer than a session: about 1 h 15 min from synthesis to global routing, and detailed
routing beyond 6 h. Its ECO round with wires (about 2 h 35 min of routing in
record run 12) and the sign-off run come on top. The first three passes carry
most of the time (52,732, 15,532 and 14,063 violations), so a change that cut
them would be judged by pass 0's count and time; record run 9, before the gate
copies, the leaf splits and the banks' own M5 straps, began at 45,055 and ended
clean after 17 passes in 1 h 34 min at 12 threads, a time shared with other
runs (:doc:`closure`). No such
change is made here: it has not been measured.

The lane
--------

The lane was laid out again from synthesis with lane run 3's flow (lane run 5,
``make cts-dre_lane NUM_CORES=4`` and global routing at 4 threads, beside the
record's stages). It repeats lane run 4's figures: no overflow, setup +8.97 ps,
215 hold buffers. Its detailed routing needs about 27 GB, and the record's held
27 GB of the machine's 47 GB, so it was not started.

Not yet run on record run 14
----------------------------

Detailed routing to its end, the ECO rounds 1 and 2, the finishing stage, the
views and a whole sign-off run. The port skew and the drop are not judged on
this layout.
