Run r19: release attempt of the oldest-first tracker, SIGNOFF FAIL on two items
================================================================================

Run r19 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in a clean clone of commit 48677ab with an empty
build folder, started as the release run of the oldest-first tracker
(commit ab6d0df). It ran whole, from synthesis to the sign-off run and the
own checks, in 5 h 0 min. Sign-off failed two items, so release 1.0 is not
declared on it.

.. image:: r19_final.png

Summary line and the items that failed::

   SIGNOFF FAIL rte (not signed off): 25 passed; failed: rtl, routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  rtl          5 of 6 items passed, 1512 s
           fail registers: 3162 of 15160 registers' next states differ from the RTL: u_tracker.dirty_before[1][0], u_tracker.dirty_before[1][10], u_tracker.dirty_before[1][11], u_tracker.dirty_before[1][1], u_tracker.dirty_before[1][2] and 3157 more
   FAIL  routing      5 of 6 items passed, 5495 s
           fail rules/Metal_Spacing/M7: 1 in build/signoff/rte/routing/violations.txt: obstruction: and obstruction: and obstruction: and obstruction: and obstruction: and obstruction: and obstruction: and result_context[136] at 145.552 88.525 um
   figures: ... synth_cells=46214 ... setup_slack_ns=0.003066 hold_slack_ns=0.000532 ...

Every other item passed: size, structure, design, equiv, lvs, placement,
bench (14 of 14), coverage, gatesim (22 of 22), mutants, drc, grid,
parasitics, electrical, slack (54 of 54), corners, macros, crossings,
exceptions, constrained, clocks, sdc, power, ir and goals. The pending list
was empty. The lock item reads "there is no ../shared/lock, so nothing was
compared", because the clone lies outside the project's working folder.

Own checks, run beside sign-off on the same final database: all passed and
each refused its faulty input (``build/checks/own.failed`` was empty)::

   check: core 406.24 x 203.04 um, aspect 2.001, utilization 54.6% (planned 54% with tree and repair)
   check: 64920 LVT and 4474 SLVT logic cells, SLVT share 6.4% (limit 28%)
   check: 24 chains of 629 to 630 flops, 15100 of 15100 scan flops
   check-layout-bad: all 6 faulty layouts were refused
   ready-cone-bad: the queue register in the cone was refused

The stages
----------

::

   floorplan: core 406.242 x 203.040 um, die 410.562 x 207.360 um, starting utilization 54.1%
   postcts: after repair, setup -5.9 ps, hold 0.3 ps
   groute: after repair, setup -5.8 ps, hold 4.4 ps                 (no overflow)
   route: 1 marker (M2, at the keep-out's west edge), 67 min at 12 threads, peak 38.2 GB
   eco: as routed, setup -25.9 ps, hold -27.5 ps
   eco: as routed, port registers -33.8 ps (u_bank_6.rd_q\[303\]$_DFF_P_) to 29.3 ps (u_bank_5.fail\[2\]$_SDFFE_PP0P_) from the mean clock arrival
   eco: after hold repair, setup 7.2 ps, hold 10.0 ps
   eco: after repair, before the route, utilization 54.58%
   ecoroute: 1 marker (M7, below the keep-out), 75 min at 12 threads, peak 38.7 GB
   trim: as routed, setup -10.9 ps, hold 0.7 ps
   trim: after the swap, setup 3.1 ps, hold 0.7 ps                  (6 cells to SLVT)

The post-tree figures equal those of the separate build of commit 949c334
(-5.9 ps and +0.3 ps). That build's global route had ended at +4.3 ps,
and this one at -5.8 ps: the global route again did not repeat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18 (lowest-first tracker)
     - Run r19 (oldest-first tracker)
   * - Sign-off setup (SS)
     - +5.7 ps
     - +3.1 ps
   * - Sign-off hold (worst of SS and FF)
     - +4.1 ps
     - +0.5 ps
   * - Sign-off slew, worst at SS
     - 287 ps
     - 277.8 ps (``_64520_/B``)
   * - Sign-off port skew
     - 34.7 ps
     - 29.4 ps
   * - Static IR drop
     - passes
     - 1.64% (11.5 mV)
   * - Utilization (sign-off placement)
     - 54.3%
     - 54.6%
   * - Synthesized cells (sign-off figure)
     - 45,355
     - 46,214

Causes
------

rtl. The flow's synthesis widened the tracker's 12 x 12 array of slot age
bits (``dirty_before``) into 3 words of 48 bits, so the flops took names
such as ``dirty_before[1][0]`` for bits that the RTL names otherwise. The
22 registers whose names exist on both sides then differ, and the slot
registers that depend on the age bits could not be proved. Commit 2a5135c
maps every register array to flops one word each before synthesis can merge
words, so that the flops keep the RTL's word names. An own ``signoff run
--only rtl`` on the scan-stage database of that synthesis (in a separate
build) passed 7 of 7 items in 352 s; the 12 diagonal age bits, which the
RTL never writes with a 1, rest on 20,000 random cycles there. The change
has not been through placement or routing.

routing. The ECO's route ended with one M7 line end of
``result_context[136]`` 69 nm below the obstruction of the thermal-sensor
keep-out, and the router's last iterations did not move it. The main route
of this run had ended the same way on M2 at the keep-out's west edge. Runs
r17 and r18 had routed clean.

A first test of the reroute (commit 94a2002) on a copy of this run's ECO
route, at 12 threads after the sign-off run: it read the one marker, blocked
its box and dropped the wire of ``result_context[136]``. The router then
worked through every region again, as in a whole route, and ended its first
pass at 334 markers; its second pass was at 80% with 324 markers when the
test was stopped, 33 minutes in, because the session's time ran out. The
make rule keeps the rerouted database only if it has fewer markers than the
route, so a failed reroute costs time and leaves the route as it was. Whether
it clears such a marker is not known yet.

Not done: the hand-off views were not rebuilt from this database, since it
is not signed off; they remain run r16's. No figure in the README's table of
targets is taken from this run except where it says so.
