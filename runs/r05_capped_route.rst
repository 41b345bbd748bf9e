Run r05: capped detailed route, fill and GDS
============================================

This run took the design of run r04 (commit 6ab5405, south macros lifted)
through detailed route with the router capped at three iterations
(``make final ROUTE_ITERATIONS=2``, 12 threads), then fill and GDS. It is a
first look at a complete layout, not a clean one: the router stopped with
6,810 violations. The routed timing ECO stage was not run
(``FINAL_SOURCE=route``). Fill first failed for want of SLVT fillers
(DPL-0050), and the final stage now places them too.

.. image:: r05_filled.png
   :width: 600

With 1,244,189 filler cells in place the picture shows only the macros,
the filled rows and the empty keep-out.

Detailed route
--------------

The router followed run r04's course (38,304, 7,505 and 6,810 violations
after iterations 0 to 2) and stopped at the cap. Its report lists:

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
   * - End-of-line keep-out (LEF58)
     - 2,271
   * - Short
     - 2,111
   * - Metal spacing
     - 1,080
   * - Recheck
     - 613
   * - End-of-line spacing (LEF58)
     - 527
   * - Cut spacing table (LEF58)
     - 194
   * - Cut short
     - 14

Timing of the filled layout
---------------------------

The stage report, with parasitics extracted by OpenRCX from the layout as
it stands, reads::

   report: final func slow ... wns 145.0 tns 0.0 hold -63.1

This setup figure is not trusted. It is 158 ps better than the global
route estimate of the same design, and the clock arrives about 200 ps
earlier than there, so the extraction most likely lost wire on the nets
that the router left open or shorted. Hold misses of up to 63 ps are on
scan inputs.

Sign-off checks that were run
-----------------------------

Only some checks of ``signoff run`` were started on this layout, with
``--only placement,macros,grid,routing,antenna,slack,clocks``, so the run
is no sign-off (SIGNOFF PARTIAL). These lines had come when this record was
written::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 155 s

The checks macros, grid, routing, slack and clocks had not finished.

Not run
-------

The full sign-off run, the ECO stage, the own final-layout check, the clock
report and the scan flush on this layout, and the hand-off views were not
run. A layout with 6,810 routing violations cannot pass DRC or LVS, so the
next step is the routing itself (run r04, last section).
