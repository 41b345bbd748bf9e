Run r18: the routed ECO's new port moves and second repair, to SIGNOFF PASS
==========================================================================

Run r18 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in run r17's clone and build folder, brought to
commit a680942. The stage digests showed synthesis to the detailed route
unchanged, so those stages are run r17's (commit 7234d15, from an empty
build). The routed ECO, its route, the trim, the fill, the stream, the
sign-off run and the own checks are new. The RTL is the one before the
oldest-first write-back order of commit ab6d0df, so this layout is not
what the current commits build.

.. image:: r18_final.png

Cause and fix
-------------

Run r17's ECO left setup at -5.4 ps and ``u_bank_5.fail[0]`` 58.5 ps after
the registers' mean clock arrival (runs/r17_release.rst). Commit a680942
moves each port register more than 35 ps off the mean to a leaf 5 to 35 ps
from the mean on its own side, and repairs setup and hold once more after
the hold repair::

   eco: 50 port registers moved to other clock leaves
   eco: after the moves, port registers -34.3 ps (u_bank_6.rd_q\[285\]$_DFF_P_) to 32.8 ps (u_bank_6.fail\[0\]$_SDFFE_PP0P_) from the mean clock arrival
   eco: after hold repair, setup 0.8 ps, hold 10.0 ps
   eco: after repair, before the route, setup 5.3 ps, hold 10.0 ps
   eco: after repair, before the route, utilization 54.33%
   trim: as routed, setup -14.1 ps, hold 4.1 ps
   trim: after the swap, setup 5.7 ps, hold 4.1 ps

The ECO's route ended at 0 markers in 58 minutes at 12 threads (peak 38.0
GB). The trim swapped 5 cells to SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r16
     - Run r18
   * - Sign-off setup (SS)
     - +3.2 ps
     - +5.7 ps
   * - Sign-off hold (worst of SS and FF)
     - +2.5 ps
     - +4.1 ps
   * - Sign-off slew, worst at SS
     - 298.7 ps (after the patch stage)
     - 287 ps at place33017/A (no patch stage)
   * - Sign-off port skew
     - 37.0 ps
     - 34.7 ps
   * - Utilization (own layout check)
     - 54.3%
     - 54.3%

The ECO's slew margin of 20% (commit ac849df) went through a route for the
first time here, and no slew miss was left for the patch stage.

Sign-off (full run, ``--record``)
---------------------------------

::

   PASS  lvs          7 of 7 items passed, 336 s
   PASS  gatesim      22 of 22 items passed, 1076 s
   PASS  mutants      2 of 2 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 1205 s
   PASS  electrical   19 of 19 items passed, 3052 s
   PASS  slack        54 of 54 items passed, 3053 s
   PASS  clocks       15 of 15 items passed, 4054 s
   PASS  routing      6 of 6 items passed, 4330 s
   figures: ... setup_slack_ns=0.005703 hold_slack_ns=0.004142 ...
   SIGNOFF PASS rte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures are in runs/signoff.csv (written by this run). The own checks
ran beside it on the same final database. Every one passed and refused its
faulty input, and ``build/checks/own.failed`` was empty::

   check: core 406.24 x 203.04 um, aspect 2.001, utilization 54.3% (planned 54% with tree and repair)
   check: 64065 LVT and 4270 SLVT logic cells, SLVT share 6.2% (limit 28%)
   check: 24 chains of 623 to 624 flops, 14956 of 14956 scan flops
   check-layout-bad: the cell fault was refused
   scan-flush-bad: the crossed chains were refused
   read-path-bad: the mux after the macro was refused
   ready-cone-bad: the queue register in the cone was refused

Not done: this run is not a release run. Its route comes from run r17, its
ECO from a later commit, and the RTL has changed since. The hand-off views
were not rebuilt from it and remain those of run r16.
