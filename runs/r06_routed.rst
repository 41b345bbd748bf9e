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

Full sign-off run
-----------------

``signoff run signoff/rte.toml -j 8 --record`` ran on this layout from a
checkout of commit d35f05b (signoff 1.6d, 2 hours 20 minutes), beside the
own checks and, for its first hour, the CI run. Its summary line::

   SIGNOFF FAIL rte (not signed off): 17 passed; failed: gatesim, equiv, rtl,
   power, clocks, record; open: routing, ir, drc, lvs, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

gatesim, equiv, rtl, power and record failed only on pending rows of run
r05 under which nothing failed any more ("nothing fails under the pending
row ...: remove the row"); their items all passed, so the layout netlist is
now proved equal to the synthesised one and passes every bench run at gate
level, BIST included. Those rows are removed. The other lines of the tool,
shortened where marked::

   FAIL  clocks       9 of 15 items passed, 7116 s
           fail port_skew/func/SS/clk: 0.058316 ns (at most 0.05), u_egress.plc_data[19]$_DFF_P_/CLK
           at 0.4691, mean 0.4108; 31 of 758 port registers over
   OPEN  slack        43 of 54 items passed, 5260 s
           fail setup/func/SS: -0.15255 ns (at least 0), u_tracker.stage_header[0][485]$_DFF_P_/QN
           to u_bank_select.sram_context[253]$_DFF_P_/D; 1408 of 33250 endpoints miss, by 27.11 ns in all
           fail hold/func/FF: -0.073924 ns (at least 0), u_bank_4.rd_q[114]$_DFF_P_/QN
           to u_bank_0.rd_q[101]$_DFF_P_/SI; 598 of 33250 endpoints miss, by 5.727 ns in all
   OPEN  electrical   10 of 19 items passed, 5256 s
           fail slew/func/SS: 140 pins over; worst place18532/A 0.5306 ns (at most 0.32) [...]
   OPEN  ir           0 of 2 items passed, 8026 s
           fail drop/VDD: 23.719 % (at most 3), 166 mV at u_bank_7.u_bmp.u_macro (400.022, 44.28)
           fail drop/VSS: 31.249 % (at most 3), 219 mV at u_bank_0.u_seq.u_macro (10.52, 162.864)
   OPEN  routing      4 of 21 items passed, 8337 s
           fail rules/Lef58EolKeepOut/M2: 30 in build/signoff/r06/routing/violations.txt [...]
   OPEN  drc          3 of 4 items passed, 3490 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (291.14, 103.94) [...]
   OPEN  lvs          6 of 7 items passed, 1377 s
           fail shorts: 9 shorts: VDD to net15472 to net20321 to net20474, [...]
   PASS  structure    7 of 7 items passed, 67 s
   PASS  bench        14 of 14 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 3349 s
   PASS  grid         7 of 7 items passed, 3358 s
   PASS  crossings    4 of 4 items passed, 3417 s
   PASS  macros       7 of 7 items passed, 4187 s
   PASS  placement    4 of 4 items passed, 6350 s
   PASS  sdc          29 of 29 items passed, 7117 s
   PASS  constrained  26 of 26 items passed, 7116 s
   PASS  exceptions   3 of 3 items passed, 7115 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: [...] power_mw=172.25 period_ns=1 setup_slack_ns=-0.15255 hold_slack_ns=-0.073924 [...]

The run's figures are in runs/signoff.csv, written by ``--record``.

Against run r05, the spread placement and narrow stacks took the router
from 6,810 to 104 violations and LVS from 226 shorts to 9, while setup fell
from -40.9 to -152.6 ps, on cross-die paths that the spread placement
lengthened. The flow's own report of the final
stage read setup +184.4 ps on this layout, which sign-off contradicts; that
report is not trusted. The hold misses are mostly scan paths into bank 0's
read registers, which hold repair on placement estimates did not see. The
IR drop was measured here for the first time: the grid below M8 is too weak
everywhere, not only at the macros, and needs its own redesign. The
``hdr_data`` to ``hdr_ready`` path meets setup by 44.5 ps.

Hand-off views
--------------

``make views`` built the GDS, LEF (628 signal pins), netlist, Liberty and
SPEF at SS, TT and FF, each corner in its own session, and the SDC of each
mode from this layout.
