Run r16: slew patch on run r15's routed database
================================================

Run r16 is ``make signoff FINAL_SOURCE=patch THREADS=8 ROUTE_THREADS=12
SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in run r15's clone and build
folder at commit 069bd4c, with make's ``-o`` on the ECO's database. Its
stages up to the trim are run r15's (the routed ECO of commit a0c2650).
The patch stage, the fill, the stream and the full sign-off run are new.
Commit ac849df had already changed the ECO's slew margin from 10% to 20%,
so this layout is not what commit 069bd4c builds from an empty folder.

.. image:: r16_final.png

Cause and fix
-------------

Run r15 failed sign-off on one item class: three far loads of net35121
at 333 ps of slew at SS against 320 ps (runs/r15_area.rst). The patch
stage (flow/eco_patch.tcl) reads the trimmed database with the ECO route's
parasitics, buffers the nets over the slew limit at a 5% margin and the
hold misses, routes only the nets of the new cells, and keeps every other
wire. Its route stopped in pin access at an untouched flop's scan enable
(DRT-1231) on the first attempt, as in run r12, so the stage now routes
again with that pin's net dropped too::

   patch: attempt 1 stopped in pin access at u_tracker.g_slot\[11\].context_word\[27\]$_DFF_P_/SE
   patch: after slew and hold repair, setup 3.2 ps, hold 2.7 ps
   patch: net35737 is routed again for u_tracker.g_slot\[11\].context_word\[27\]$_DFF_P_/SE
   patch: 7 cells added, 13 nets to route again
   [INFO DRT-0199]   Number of violations = 532.
   [INFO DRT-0199]   Number of violations = 0.

The second attempt's route took 40 minutes at 12 threads (peak 42.2 GB)
and needed seven iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r15
     - Run r16
   * - Final report (func), setup
     - +3.2 ps
     - +3.2 ps
   * - Final report (func), hold at SS and FF
     - +3.7 ps, +2.7 ps
     - +3.6 ps, +2.3 ps
   * - Sign-off slew
     - 3 pins over 320 ps (333 ps)
     - 0 pins over
   * - Utilization (own layout check)
     - 54.3%
     - 54.3%

Sign-off (full run, ``--record``)
---------------------------------

::

   PASS  lvs          7 of 7 items passed, 1826 s
   PASS  gatesim      22 of 22 items passed, 1161 s
   PASS  mutants      2 of 2 items passed, 778 s
   PASS  drc          3 of 3 items passed, 2176 s
   FAIL  electrical   19 of 20 items passed, 3036 s
           fail pending/slew/*: nothing fails under the pending row rte:electrical:slew/*: remove the row
   PASS  slack        54 of 54 items passed, 3039 s
   PASS  clocks       15 of 15 items passed, 4676 s
   PASS  sdc          29 of 29 items passed, 4676 s

   PASS  routing      6 of 6 items passed, 5087 s
   SIGNOFF FAIL rte (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.003229 hold_slack_ns=0.002453 ...

Every other check passed. Electrical failed only on the pending list's
rule, because the slew row of run r15 was still in the clone's
signoff/pending. It has been removed. The worst slew is now 298.7 ps at
_63930_/A (SS), and the port skew is 37.0 ps at SS against 50 ps. The
figures are in runs/signoff.csv. The gatesim and bench runs include the bank write
check of commit bfa6c57.

The own checks, which ``make signoff`` starts beside the sign-off run,
called make for their targets without the ``-o`` given to it, so they
began the ECO again at commit 069bd4c. That ECO overwrote the ECO's
database and its log before its route was stopped, 9 minutes in; the
route, trim, patch and final databases were untouched. Its log read the
same as the scratch session of runs/r15_area.rst (134 slew nets,
54.33% before the route). The own checks were then run by hand on the
final database, with ``-o`` on the final stage's files passed to every
make below them, together with ``scan-flush-description-bad``. Every one
passed and refused its faulty input::

   check: core 406.24 x 203.04 um, aspect 2.001, utilization 54.3% (planned 54% with tree and repair)
   check: 24 chains of 623 to 624 flops, 14956 of 14956 scan flops
   check-layout-bad: all 6 faulty layouts were refused
   scan-flush: PASS
   own checks failed:

``make views VIEWS_RUN=r16`` built the hand-off views from this database
into an emptied folder.

Not checked: the patch's route of a reloaded database has routed clean
once (this run). The ECO with the 20% slew margin has not been routed.
