Run r11: ingress queue counts and the clock gate move, to global route
=====================================================================

Run r11 builds commit 1a60837 from synthesis on 8 threads: the RTL with
ingress's own counts of the queues' unreserved entries (commit 4e549e8) and
the clock alignment that moves a late clock gate itself (commit 1a60837),
with the flow of run r10 otherwise. Synthesis gives 45,379 cells (45,362 in
run r10) and 14,956 flops.

After the tree, on the calibrated placement estimate (SS for setup)::

   postcts: macros' mean arrival 428.0 ps, 66.8 ps ahead of the registers' mean
   align: pass 1, gate u_rrq_queue.u_link_gate.u_cell moves, its 67 registers 25.9 ps late on average
   align: 25 clock delay buffers added, offsets now -14.8 to 30.5 ps from the mean 515.4 ps, 3 outside 15 ps
   postcts: before repair, setup -78.4 ps, hold -73.4 ps
   postcts: after repair, setup 6.8 ps, hold 0.4 ps
   report: postcts func slow,fast cells 64931 taps 10499 flops 14956 cell_area 11504 utilization 54.8% wns -8.8 tns -32.3 failing 10 hold_slow 3.7 ... hold_fast 0.4 ...

Run r10 read setup -130.3 ps after the same repair, all of it on the path
into ``hdr_ready``. That path no longer appears: the stage's worst setup is
now -8.8 ps on 10 endpoints in the report, and the port registers lie within
-14.8 to +30.5 ps of the mean (r10: -15.0 to +40.0 ps, 67 outside 15 ps).

The ten endpoints that miss by 0.2 to 8.8 ps are the ingress counts, the
skid buffer and the link valid registers, each from the header pins with
their 400 ps input delay, for example ``hdr_data[1]`` to
``u_ingress.rrq_unreserved[3]`` at -8.8 ps.

.. image:: r11_global_route.png
   :width: 600

At global route, with the calibrated estimate (SS for setup, SS and FF for
hold)::

   Total          9681192       2354723           24.32%             0 /  0 /  0
   groute: after routing, setup -26.2 ps, hold -46.3 ps
   groute: after repair, setup 1.2 ps, hold -47.9 ps
   report: groute func slow,fast cells 65016 taps 10499 flops 14956 cell_area 11514 utilization 54.8% wns 1.2 tns 0.0 failing 0 hold_slow -47.9 tns -785.9 failing 101 hold_fast -44.4 tns -2525.6 failing 381

.. list-table::
   :header-rows: 1

   * - Calibrated global-route estimate
     - Run r10
     - Run r11
   * - Setup WNS at SS (ps)
     - -134.5
     - +1.2
   * - Setup TNS at SS (ps)
     - -673
     - 0
   * - Failing setup endpoints
     - 62
     - 0
   * - Hold WNS at SS / FF (ps)
     - -51.1 / -38.5
     - -47.9 / -44.4
   * - Overflow
     - 0
     - 0

Every setup endpoint meets at SS in the estimate. In run r10 the same
estimate was 59 ps pessimistic on the worst path against the routed
extraction, and in run r07 it read sign-off's slack to 0.2 ps on average
over the failing endpoints. Hold is left to the routed ECO, as in run
r10, whose repair met it there. The picture shows the same placement as run
r10: the slot and merge logic in the centre region around the keep-out, the
bank logic in strips along the macros' pin edges.

The run was built while run r10's sign-off checks ran. Its detailed route,
ECO and sign-off are not part of this record.
