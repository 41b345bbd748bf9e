Run r10: the new power grid, to global route
============================================

Run r10 repeats run r09 with the power grid of run r07 and with the
placement repair holding scan_en low. Its stages ran from the flow of
commit 39be9ae. A first post-tree pass, with the clock alignment as it
stood before that commit, took the re-request link registers' clocks from
+71 to +102 ps when it rebuilt a late-leaf branch from higher in the tree.
The alignment now keeps each branch at its best level, and the stage was
run again. The build took 35 minutes to the tree and 45 minutes from there.

.. image:: r10_global_route.png

From the stage logs and reports (SS in ``func``, hold at SS and FF)::

   postcts: macros' mean arrival 435.2 ps, 67.8 ps ahead of the registers' mean
   align: 38 clock delay buffers added, offsets now -15.0 to 40.0 ps from the mean 517.7 ps, 67 outside 15 ps
   postcts: after repair, setup -130.3 ps, hold -0.4 ps
   Total          9681036       2529476           26.13%             0 /  0 /  0
   groute: after routing, setup -96.1 ps, hold -36.4 ps
   report: groute func slow,fast cells 66863 taps 10499 flops 14954 cell_area 11813 utilization 55.2% wns -134.5 tns -673.1 failing 62 hold_slow -51.1 tns -7775.9 failing 344 hold_fast -38.5 tns -2734.2 failing 343

.. list-table::
   :header-rows: 1

   * - Calibrated global-route estimate
     - Run r06
     - Run r09
     - Run r10
   * - Setup WNS at SS (ps)
     - -170.4
     - -79.6
     - -134.5
   * - Setup TNS at SS (ps)
     - -32,749
     - -1,084
     - -673
   * - Failing setup endpoints
     - 1,590
     - 169
     - 62
   * - Hold WNS at SS / FF (ps)
     - -137.2 / -167.5
     - -122.0 / -101.1
     - -51.1 / -38.5
   * - Overflow
     - 0
     - 0
     - 0

The worst path is again the one into ``hdr_ready`` (-134.5 ps), from the
header pins across the die to the acknowledgment queue's reservation logic
and back. The next 61 endpoints are slot writes from merge B, at -32.4 ps
and better. The grid's added stacks raised global-route demand by 0.6
points (26.13% against 25.55%) and left no overflow.

The worst hold endpoints are bank 1's read registers, which miss hold from
their macros by up to 51.1 ps at SS. The macros' branch now leads the
registers by 67.8 ps in the estimate, where run r06 had 26 ps, and a read
register's clock also passes its clock gate, so the macro's output changes
earlier against the capturing edge. Buffers between a macro's read pins and
its read register are allowed, so this is left to the hold repair of the
routed ECO.

The ``hdr_ready`` path needs an RTL change, because readiness depends in
the same cycle on the header pins at the west edge and on the queues' free
entries at the east edge. A first change counted the header accepted in a
cycle against both queues, which takes the header's kind out of the
decision. The bench passed with it, but a review of it showed that
``hdr_valid``, a west pin with the same input delay, still enters the same
sum against the east counters, so the round trip stays, and that the rule
cost one cycle of ``hdr_ready`` when the other queue had one entry left.
The change was withdrawn. The fix to try next keeps the decision local to
the west edge: ingress keeps its own copy of each queue's unreserved count,
charged by its own reservations and credited by the queue's registered
frees one cycle late, which only delays a free and never over-commits an
entry. That change needs its own review.

Detailed routing of this database, uncapped on 12 threads, started after
this record was written. Its first iteration left more violations than run
r06's did (31,527), at a peak of 36.5 GB::

   [INFO DRT-0199]   Number of violations = 38458.
   [INFO DRT-0267] cpu time = 05:05:14, elapsed time = 00:27:56, memory = 32922.88 (MB), peak = 36549.56 (MB)

The second iteration (iteration 1) left 7,213 (run r06: 4,086), at a peak of
39.5 GB. Its later iterations and result are not part of this record.
