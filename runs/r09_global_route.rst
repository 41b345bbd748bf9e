Run r09: new bank select, moved bank logic and calibrated estimates, to global route
====================================================================================

Run r09 (commit 87fb2a7, build of 78 minutes on 8 threads) took the changed
bank select through the flow to global route with the bank logic moved
beside its macros, the clock alignment of run r07 and the wire estimates
that run r07 fitted to sign-off's extraction. It still has run r06's power
grid. Run r07 showed that the global-route estimate now reads sign-off's
slack on the endpoints that fail there to 0.2 ps on average (standard
deviation 15 ps), so the figures below are compared with run r06 on that
same calibrated estimate.

.. image:: r09_global_route.png

From the stage reports (SS in ``func``, hold at SS and FF)::

   report: place func slow,fast ... wns -103.0 tns -3470.0 failing 164 ... hold_fast -8.5
   report: postcts func slow,fast ... wns -134.9 tns -141.4 failing 3 hold_slow 1.3 ... hold_fast -1.5
   Total          9613328       2456448           25.55%             0 /  0 /  0
   groute: after routing, setup -65.1 ps, hold -55.3 ps
   report: groute func slow,fast cells 67239 taps 10499 flops 14954 cell_area 11838 utilization 55.2% wns -79.6 tns -1083.6 failing 169 hold_slow -122.0 tns -58343.4 failing 925 hold_fast -101.1 tns -10746.2 failing 687

.. list-table::
   :header-rows: 1

   * - Calibrated estimate, SS, ``func``
     - Run r06
     - Run r09
   * - Setup WNS after the tree (ps)
     - -142.5
     - -134.9
   * - Failing endpoints after the tree
     - 2,416
     - 3
   * - Setup WNS at global route (ps)
     - -170.4
     - -79.6
   * - Setup TNS at global route (ps)
     - -32,749
     - -1,084
   * - Failing endpoints at global route
     - 1,590
     - 169
   * - Global route overflow
     - 0
     - 0

The bank select paths are gone, and the slot writes from merge B, which were
1,131 of run r06's 1,408 failing endpoints, now miss by at most 15.5 ps.
The worst path is the one into ``hdr_ready`` (-79.6 ps). It runs from
``hdr_data`` at the west edge through the ingress logic at x 25 to 81 um,
east to the queue reservation logic at x 253 um and back to the register at
x 91 um, so it crosses 330 um in one cycle. Run r06 met it by 44.5 ps after
extraction, so its miss here is mostly the estimate of those long wires,
but it has no margin. The placement stage's repair did nothing useful in
this run because scan_en was free there and its paths held the worst slack
(fixed for the next run).

Hold at global route misses by 122 ps at SS on 925 endpoints, mostly scan
hops into bank 0's read registers, whose gated clock leaf the global router
takes over a longer path than the detailed router (run r07). Hold is left to
the routed ECO, which repairs it on extracted parasitics.

Run r09 was not routed: its power grid is run r06's, which fails static IR.
Run r10 repeats it with the new grid.
