Run r11: detailed route and two stopped routed ECOs
===================================================

Run r11's global-route database (commit 1a60837, runs/r11_global_route.rst)
was routed without a cap on 12 threads. The routed ECO then ran on it from
commit 0145d9b: its repair met every setup and hold endpoint, but its
detailed route stopped twice in pin access and was stopped by hand in its
third attempt, so nothing of run r11 was filled, streamed or judged by the
sign-off command. Its figures below are the flow's own, on the extraction of
the route stage (flow/extract.tcl), which read sign-off's setup to 2.3 ps on
run r10.

Detailed route
--------------

The router took 54 minutes (22:42 to 23:38) and peaked at 38.2 GB. Violations
after each iteration::

   [INFO DRT-0199]   Number of violations = 34692.
   [INFO DRT-0199]   Number of violations = 5746.
   [INFO DRT-0199]   Number of violations = 3674.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

No marker is left. Run r10 took 1 hour 57 minutes, of which about an hour
went on repair iterations that kept one marker at the keep-out's west edge;
in run r11 no marker reached the repair iterations.

As routed (SS for setup, SS and FF for hold, scan enable free for hold)::

   eco: as routed, setup -11.0 ps, hold -65.3 ps

.. list-table::
   :header-rows: 1

   * - As routed, flow extraction
     - Run r10
     - Run r11
   * - Setup WNS at SS (ps)
     - -75.8
     - -11.0
   * - Setup endpoints under the ECO's 5 ps margin, after its slew repair
     - 427
     - 64
   * - Hold WNS (ps)
     - -48.7
     - -65.3
   * - Hold endpoints under a 5 ps margin (ECO's count)
     - 869
     - 1,038
   * - Router markers
     - 1
     - 0

Setup is 65 ps better than in run r10. After the ECO's slew repair (6
buffers on 5 nets) the worst setup endpoint was a slot's context word,
``u_tracker.g_slot[11].context_word[159]``, at -2.8 ps. Hold is worse than in run r10
and is left to the ECO, since the global route repaired it only on the
placement estimate (51 endpoints there, against 381 on the global route's
own parasitics).

Routed ECO
----------

The ECO's repair, on the route stage's extraction read at SS and FF::

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0094] Found 64 endpoints with setup violations.
       0* | ... |   -2.769 |  -956.5 |  -13.9 |  64 | u_tracker.g_slot\[11\].context_word\[159\]$_DFF_P_/D
    final | ... |    6.108 |  -949.6 |    0.0 |   0 | u_tracker.g_slot\[1\].context_word\[382\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 50 instances: 7 up, 0 up match, 0 down, 43 VT
   [INFO RSZ-0046] Found 1038 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 728 hold buffers.
   eco: after repair, before the route, setup 3.9 ps, hold 5.0 ps
   eco: 3786 nets to route again

The repair timed the changed nets on the placement estimate under the
routed parasitics (commit ccde54a); run r10's ECO had timed them on
wire-load models. Its route then stopped in the router's third iteration::

   [INFO DRT-0199]   Number of violations = 4125.
   [INFO DRT-0199]   Number of violations = 851.
   [ERROR DRT-1231] Pin u_tracker.g_slot\[3\].context_word\[89\]$_DFF_P_/SE does not have access point

The retry, which drops the named net's wires and routes again, gave up,
because the router's error holds only the message's number. With the error
lines captured (commit 0145d9b) the ECO ran again, and after the same
repair stopped at the same place, dropped that scan enable net's wires and
routed again; the second attempt stopped in its third iteration too, on
another flop's scan input::

   eco: the router stopped (DRT-1231), 1 more nets to route again: net35628
   [INFO DRT-0199]   Number of violations = 4955.
   [INFO DRT-0199]   Number of violations = 1685.
   [ERROR DRT-1231] Pin u_tracker.g_slot\[2\].context_word\[200\]$_DFF_P_/SI does not have access point

The third attempt was stopped by hand, each attempt taking about 45 minutes
at 39 to 41 GB. A replay of the ECO's repair on the routed database shows
both flops unchanged (same master, not moved) with one access point stored
on each pin, and no new or resized cell abutting either; the nearest new
cell, a hold buffer, stands 0.5 um east of the second. So the stop does not
come from the ECO's placement, and dropping one net's wires does not cure
it. The ECO now drops every signal wire on such a stop and routes the
design again from its guides, as the route stage does (commit 456046f). It
has not run yet.

What followed
-------------

Run r12 repairs hold at global route on the global route's own parasitics
(runs/r12_routed.rst), so that the routed design needs no hold ECO, and was
routed instead of a fourth ECO attempt on run r11.
