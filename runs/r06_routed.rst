Run r06: spread placement, routed to 104 violations, full sign-off run
=====================================================================

This run rebuilt the design from the floorplan at commit d35f05b: the cells
placed timing and routability driven at density 0.50 (0.62 before), the
supply via stacks two cuts wide (four before), the clock routed on M4 to M7,
the port registers' clocks brought near the mean after the tree, and the scan
re-stitching fixed so that it no longer moves a shared repair buffer. The
detailed router was capped at four iterations (``ROUTE_ITERATIONS=3``, 12
threads), then fill and GDS, the own checks and the full sign-off run.

.. image:: r06_global_route.png
   :width: 600

The picture shows the design after global route: at density 0.50 the cells
cover more of the centre region around the keep-out (red) than in run r04.

Placement and clock tree
------------------------

From the stage logs (slow corner, placement estimates)::

   postcts: 14946 registers, mean clock arrival 467.2 ps, macro target 407.2 ps
   postcts: macros' mean arrival 434.1 ps, 33.1 ps ahead of the registers' mean
   restitch: 24 chains of 622 to 623 flops, 12788 of 14922 links on one clock net (3360 before), 0 buffers removed
   align: 758 registers on port paths, offsets -32.3 to 36.3 ps from the mean 477.8 ps
   align: 261 registers moved to other leaves, offsets now -32.3 to 36.3 ps, 106 found no leaf
   align: 4 clock delay buffers added, offsets now -14.9 to 36.3 ps from the mean 477.9 ps, 263 outside 15 ps
   postcts: after repair, setup 9.3 ps, hold -0.7 ps

The registers still outside the 15 ps window are late (up to +36 ps, the
ingress header registers and the placement descriptor registers), for which
the step has no remedy. Sign-off allows 50 ps.

Global route
------------

No overflow on any layer. With global-route parasitics::

   groute: after routing, setup -135.0 ps, hold -125.2 ps
   groute: after repair, setup -116.8 ps, hold -143.2 ps

These figures are much worse than the placement estimate. The worst setup
path runs from the tracker's stage header across the centre region to the
bank select's SRAM context, through long wires that the spread placement
made; the worst hold paths end at bank 0's read registers.

Detailed route
--------------

Violations after each iteration, with the router's elapsed time::

   iteration 0: 31,527 (25 min)    iteration 1: 4,086 (28 min)
   iteration 2:  2,753 (16 min)    iteration 3:   104 (11 min)

Run r05 had 38,304, 7,505 and 6,810 after iterations 0 to 2. The router
peaked at 35.2 GB with 12 threads. The 104 left are mostly M2 end-of-line
keep-outs (30) and M3 shorts (19). A first attempt at this route was killed
by the kernel for memory (33.8 GB) while a sign-off check ran beside it.

The routed ECO stage was tried on a copy of this database. Extracted as
routed it read setup -152.5 ps and hold -73.9 ps; its repairs touched 4,086
nets, and its detailed route was stopped at 38.9 GB of memory so that the
sign-off run beside it could finish. It has not yet completed.

Own checks on the filled layout
-------------------------------

::

   check: core 406.24 x 203.04 um, aspect 2.001, utilization 53.5% (planned 54% with tree and repair)
   check: 54427 LVT and 4510 SLVT logic cells, SLVT share 7.7% (limit 28%)
   check: 60504 signal nets routed, signals planned on M2-M7, supply on M8-M9
   check: layout, keep-out, Vt mix and scan as planned
   scan-flush: 24 chains of 622 to 623 flops, 14946 of 14946 scan flops shifted
   scan-flush: PASS
   clock: slow insertion min/mean/max registers 385.3/438.1/518.2 ps spread 133.0, macros 377.2/416.1/468.9 ps spread 91.7, macros lead by 22.0 ps (planned 60), register clock slew 59.3 ps (bar 60 at typical)
   clock: fast insertion min/mean/max registers 240.9/279.0/372.3 ps spread 131.4, macros 225.3/260.3/302.1 ps spread 76.8, macros lead by 18.7 ps (planned 60), register clock slew 48.9 ps (bar 60 at typical)
   clock: typical insertion min/mean/max registers 292.6/334.6/422.7 ps spread 130.1, macros 278.6/314.7/360.2 ps spread 81.5, macros lead by 19.9 ps (planned 60), register clock slew 51.1 ps (bar 60 at typical)

The final-layout check first stopped on this layout at the first routed
wire patch, which its Tcl binding could not read; it was fixed before the
lines above were made.
