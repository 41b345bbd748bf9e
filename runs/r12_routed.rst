Run r12: hold repaired at global route on its own parasitics, routed and filled as routed
=========================================================================================

Run r12 takes run r11's database after the clock tree (commit 1a60837, the
same netlist, placement and tree) and builds the global route again with the
hold repair of commit a0e64ee, on 3 threads beside run r11's route. It was
then routed on 12 threads, filled as routed (``FINAL_SOURCE=route``, no
ECO) and judged by the sign-off command's layout and timing checks
(``signoff run --only``, not the full run, and without ``--record``).

Global route
------------

The global route's parasitics are written out (``estimate_parasitics
-global_routing -spef_file``) and read back over a placement estimate, so
that hold repair times every net as globally routed and estimates only the
nets that it changes from their placement; only those nets are then routed
again, incrementally. On run r11's saved global route, a full second global
route after the same repair read hold -33.3 ps and setup -35.8 ps, because
it moved the clock tree's wires too; the incremental one read +0.5 and
+1.2 ps. In run r12 (calibrated estimate, SS for setup)::

   groute: after routing, setup -26.2 ps, hold -46.3 ps
   groute: after setup repair, setup -36.1 ps, hold -40.0 ps
   [INFO RSZ-0046] Found 1062 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 116 hold buffers.
   groute: after repair, setup -36.1 ps, hold 6.1 ps
   report: groute func slow,fast cells 66003 taps 10499 flops 14956 cell_area 11586 utilization 54.9% wns -36.1 tns -482.1 failing 59 hold_slow 13.2 tns 0.0 failing 0 hold_fast 7.1 tns 0.0 failing 0

Hold repair took 116 buffers for 1,062 endpoints under its 10 ps margin;
run r11's routed ECO added 728 for 1,038 endpoints under 5 ps. Why the
count differs that much was not looked into. Setup after the full global
route that follows setup repair reads -36.1 ps at 59 endpoints; run r11's
route of the same repair, with 51 hold buffers placed before it, read
+1.2 ps. The hold buffers left setup where it was (-36.1 ps before and
after them), so the spread between the two runs lies in the full global
route after setup repair.

Detailed route
--------------

The router took 59 minutes on 12 threads (01:45 to 02:44, beside a CI run)
and peaked at 38.0 GB. Violations after each iteration::

   35746, 6151, 4032, 183, 8, 2, 2, 0

No marker is left, as in run r11.

Filled as routed
----------------

The final stage filled the routed database without an ECO and streamed it.
Its own report, on the flow's extraction at SS and FF (which read
sign-off's setup to 2.3 ps on run r10)::

   report: final func slow,fast ... wns 0.7 tns 0.0 failing 0 hold_slow -36.1 tns -104.6 failing 14 hold_fast -19.9 tns -874.4 failing 250

Setup meets at SS with no failing endpoint, 36.8 ps better than the global
route's estimate; run r11 came out 12 ps worse than its estimate, so in
these two runs the estimate erred both ways, by up to 37 ps. Hold was
repaired to +6.1 ps in the estimate and reads -36.1 ps at SS and -19.9 ps
at FF after the route (250 endpoints at FF). The worst is the path from
the port ``scan_in[2]`` to the first flop of its chain,
``u_bank_4.read_done`` (SI, -36.1 ps); the next are header bits of the
first skid buffer entry (``u_ingress.entry_header[0]``, -13.0 ps and
less). The global route's estimate of hold was thus 49 ps optimistic at SS
(+13.2 ps) and 27 ps at FF (+7.1 ps) against the routed wires, so its
10 ps margin was too small, and the routed ECO is still needed for hold.

.. image:: r12_routed.png
   :width: 600

The picture shows the routed signal layers M2 to M7 of the filled layout
(``make final-image``): M6 over the east macro clusters, M7's long vertical
nets east of the keep-out (the black and white square; the striped areas are
the macros' and the keep-out's empty space).

Own checks on the filled layout
-------------------------------

Each ran on run r12's final database (their faulty counterparts were not
run again)::

   check: core 406.24 x 203.04 um, aspect 2.001, utilization 54.9% (planned 54% with tree and repair)
   check: 61768 LVT and 4235 SLVT logic cells, SLVT share 6.4% (limit 28%)
   check: 24 chains of 623 to 624 flops, 14956 of 14956 scan flops
   check: layout, keep-out, Vt mix and scan as planned
   scan-flush: 24 chains of 623 to 624 flops, 14956 of 14956 scan flops shifted
   scan-flush: PASS
   clock: slow insertion min/mean/max registers 408.3/450.1/506.1 ps spread 97.9, macros 377.1/404.1/421.0 ps spread 43.9, macros lead by 46.1 ps (planned 60), register clock slew 47.3 ps (bar 60 at typical)
   read: every read-data pin reaches a register's D pin through buffers and inverters only
   pins: 628 pins on the edges that the interface gives, written to build/rte/views/rte_pins.csv
   scan: 24 chains of 623 to 624 cells, 14956 of 14956 scan flops
   bist: 24 fail bits traced to their macros
   views: rte.lef has 628 signal pins and 13 obstructions, rte.v has 628 ports

The final-layout check passes (run r10's layout failed it at 55.2%
utilization, with 66,863 cells against run r12's 66,003). The hand-off views were built from this
database (``make views VIEWS_RUN=r12``).

Sign-off checks
---------------

``signoff run --only slack,clocks,electrical,routing,drc,lvs,equiv,parasitics``
on the filled layout, from a checkout of commit ce7dab3, 12 cores::

   PASS  equiv        6 of 6 items passed, 38 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  drc          3 of 3 items passed, 608 s
   OPEN  electrical   10 of 19 items passed, 1601 s
           fail slew/func/SS: 113 pins over; worst u_tracker.g_slot[9].u_slot_gate.u_cell/SE 0.4012 ns (at most 0.32), ...
           fail slew/func/TT: 67 pins over; ...
           fail slew/func/FF: 66 pins over; ...
   PASS  parasitics   3 of 3 items passed, 1602 s
   OPEN  slack        45 of 54 items passed, 1603 s
           fail hold/func/SS: -0.036103 ns (at least 0), scan_in[2] to u_bank_4.read_done$_DFF_P_/SI; 14 of 33270 endpoints miss, by 0.1049 ns in all
           fail hold/func/TT: -0.024715 ns (at least 0), scan_in[2] to u_bank_4.read_done$_DFF_P_/SI; 39 of 33270 endpoints miss, by 0.1529 ns in all
           fail hold/func/FF: -0.020108 ns (at least 0), scan_in[2] to u_bank_4.read_done$_DFF_P_/SI; 257 of 33270 endpoints miss, by 0.9013 ns in all
   FAIL  clocks       15 of 17 items passed, 2707 s
           fail pending/port_skew/*: nothing fails under the pending row rte:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row rte:clocks:slew/*: remove the row
   FAIL  routing      6 of 7 items passed, 2908 s
           fail pending/*: nothing fails under the pending row rte:routing:*: remove the row
   figures: wire_length_um=1.3636e+06 period_ns=1 setup_slack_ns=0.000744 hold_slack_ns=-0.036103

Routing and the clock checks failed only because their pending rows (run
r10's marker, port skew at ``u_bank_5.fail[2]`` and clock slew at
``u_bank_5.rd_q[233]``) no longer match a miss; the rows are removed. Every
port register now lies within 50 ps of the registers' mean and every clock
pin within the slew limit, on run r11's tree (built by commit 1a60837's
flow, whose alignment also moves late clock gates).

Every setup item passes in the three modes; the worst setup path, into a
slot's context word, meets by 0.7 ps at SS, as the flow's final report
read (the two agree to 0.1 ps on setup and hold). The shift and bist modes
read the same hold and slew misses as func. Of the 113 slew pins at SS
(timing/func/SS/max_slew.rpt), 50 are scan enable pins (SE) of flops and
clock gates, fed by the scan enable's buffer tree, and the other 63 are
logic and buffer inputs.

Routed ECO
----------

The routed ECO then started on run r12's routed database (commit b53e453)
beside the sign-off checks. Its repair::

   eco: as routed, setup 0.7 ps, hold -36.1 ps
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
   [INFO RSZ-0046] Found 551 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 276 hold buffers.
   eco: after repair, before the route, setup 6.5 ps, hold 5.0 ps
   eco: 1089 nets to route again

It changed 1,089 nets against run r11's 3,786. Its detailed route, on 8
threads, reached 23 GB within 90 seconds of its first iteration and was
killed for memory at 38 GB, with the sign-off checks holding another 11 GB::

   Out of memory: Killed process 15710 (openroad.bin) total-vm:39118980kB, anon-rss:38168024kB

So the router's memory does not follow its thread count; the ECO's route
must run alone. It was started again alone, on 12 threads, once the
sign-off checks had ended, with the same repair. Its route stopped in pin
access in its third iteration, as run r11's had, on another unchanged flop's
scan enable, and the ECO took its new path of dropping every signal wire::

   [INFO DRT-0199]   Number of violations = 1822.
   [INFO DRT-0199]   Number of violations = 504.
   [ERROR DRT-1231] Pin u_rrq_queue.g_entry\[5\].data\[16\]$_DFF_P_/SE does not have access point
   eco: the router stopped (DRT-1231) at u_rrq_queue.g_entry\[5\].data\[16\]$_DFF_P_/SE, so the wires of all 67177 routed signal nets were dropped to route them again

So the stop is not particular to run r11's database: each of the three
ECO routes so far stopped there, in the third iteration, on a scan pin.

The route of the whole design from its guides then ran all 64 iterations in
about an hour and did not converge, unlike the route stage on the same
design before the ECO (0 markers)::

   35732, 6639, 4223, 622, 511, 490, ... 488 from the 18th iteration to the 64th
   Viol/Layer          M1     M2     V2     M3     M4     M5
   EOL                  0      4      0      4      0      0
   Metal Spacing      123    225      0      9      0      1
   Short                0     67      1      7      2      0
   eolKeepOut           0     30      0     15      0      0
   [ERROR ODB-0269] Unable to open $build/eco/drc.rpt to write markers

Then it stopped without saving: ``tee`` runs its command as a list,
without substitution, so the report's path reached the router as written
(fixed in the next commit). The 123 M1 spacing markers lie on the cells'
own layer, where the router draws no wire here (0 um of M1) and only lands
vias on pins, so they suggest pin access next to the ECO's new and resized
cells, which the route stage never saw; the same spots may be where pin
access failed in the partial routes. Neither was examined further.
