Run r20: release attempt at commit a8253c2, stopped after the ECO route
=======================================================================

Run r20 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in a clean clone of commit a8253c2 with an empty
build folder, started as the release run with the two fixes of run r19
(commit 2a5135c for the rtl item, the ECO route's reroute of marker nets).
It ran from synthesis through the ECO's route in 3 h 42 min. The ECO's
route ended with one marker, the make rule started the reroute, and that
session was stopped by hand 8 minutes in, to save the reroute's time. The
stop took ``make`` down with it, and make deleted the ECO-routed database,
so the run has no final layout, no sign-off run and no picture. Release
1.0 is not declared on it.

The route and the ECO's route each ended with one marker of the same
kind as run r19's, at the bottom edge of the thermal keep-out's routing
obstruction (y 88.560 um). Both name the macro clock net
``macro_clock_13_2``::

   route:     violation type: Metal Spacing
                srcs: obstruction: (7 times)  net:macro_clock_13_2
                bbox = (140.9760, 88.4910) - (141.0000, 88.5600) on Layer M5
   ecoroute:  violation type: Metal Spacing
                srcs: obstruction: (7 times)  net:macro_clock_13_2
                bbox = (141.0240, 88.4910) - (141.0480, 88.5600) on Layer M5
   reroute:   1 markers in the ECO route's report
   reroute:   1 nets to route again
              Completing 20% with 28 violations.      (first pass, when stopped)

The stages
----------

::

   floorplan: core 406.242 x 203.040 um, die 410.562 x 207.360 um, starting utilization 54.0%
   postcts: after repair, setup 8.7 ps, hold 0.6 ps                 (26 min from the start)
   groute: after routing, setup -22.4 ps, hold -31.3 ps
   groute: after setup repair, setup -67.5 ps, hold -34.7 ps       (no overflow)
   groute: after repair, setup -67.5 ps, hold 2.8 ps
   route: 1 marker (M5, below the keep-out), 84 min at 12 threads, peak 38.8 GB
   eco: as routed, setup -31.9 ps, hold -10.8 ps
   eco: 2 port registers moved to other clock leaves
   eco: after hold repair, setup 8.5 ps, hold 10.0 ps
   eco: after repair, before the route, utilization 54.49%
   ecoroute: 1 marker (M5, below the keep-out), 80 min at 12 threads, peak 38.2 GB

The global route's setup repair read +10.1 ps on its own estimate, and the
global route after it read -67.5 ps. The worst path then ends in a
``BUFx24`` repair buffer driving 43 fF into ``u_bank_cmd.we[6]`` with a
375 ps slew, a net that the second global route took a long way round
(``STAGE=groute MODE=func flow/report.tcl`` on a copy of the database).
The detailed route read -31.9 ps, and the ECO took it to +8.5 ps before its
route.

Cause of the markers
--------------------

Four markers in two runs, and all of them lie against the edge of the
keep-out's routing obstruction: run r19's route on M2 at its west edge, run
r19's ECO route on M7 69 nm below its bottom edge, and both routes of this
run on M5 69 nm below its bottom edge. The technology LEF gives M5 and M7
a spacing of 0.072 um to a shape wider than 0.032 um, and the obstruction
is 30 um wide; the router's last iterations leave a line end at 0.069 um.
Why the router does not hold the wide spacing to an obstruction was not
traced inside it.

The fix that follows routes with the keep-out's routing obstruction
0.2 um wider on every side (flow/rte_floorplan.tcl) and sets it back to the
keep-out itself in the final stage (flow/final.tcl), before the database
and stream are written. A line end that the router leaves 69 nm from the
wider obstruction then lies 269 nm from the keep-out. The ECO route's
reroute leaves such markers to the final stage instead of routing them
again. The keep-out stays as the specification gives it, 30 um square
with no cell or signal wire inside; the cells already stand 0.54 um off it
(the macro halo), so the margin takes no placement site.

Not done: the rtl item was not judged on a full layout, since no sign-off
run followed. The hand-off views remain run r16's.

Test of the margin on run r20's ECO database
--------------------------------------------

A test, not a clean run: a copy of this run's ECO database (made before the
margin existed) had its seven routing blockages grown by 0.2 um by a
throw-away script, and ``flow/eco_route.tcl`` of commit 118c02f then routed
it at 12 threads, on its own. The first pass ended at 40,760 violations
(38,544 in this run's ECO route), iteration 13 at 2, and the count stayed at
2 from then on. Iterations 51 and 58 ran for over 20 and over 45 minutes
each, against well under a minute for the others. The test was still in
iteration 58 when the session's time ran out, 3 h 5 min after it started,
so the router wrote no marker report. Where the two markers lie, and
whether they are against the margin, is not known. The margin is
**not yet shown** to clear the keep-out markers.

The router's own checker (``drt::check_drc -box``, 2 um around the
keep-out) was tried as a diagnostic on this run's route database. It found
the marker of ``macro_clock_13_2`` at the same box as the route's report, and
14 others that the route's report of the whole die does not hold, next to
wires that the box cuts. A check over a box therefore needs its obstruction
markers read apart from the rest, and it is not a sign-off check.
