Run r14: port registers moved on the routed clock, and the full sign-off run
===========================================================================

Run r14 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder. It
started on commit eda3a9a, whose stage inputs up to the detailed route are
the same files as those of run r13. When the route was done, the make was
stopped before the ECO, the clone was brought to the ECO's new script and
the make was started again in the same folder (commits 5239b60 and
0dc1b32; the first ECO attempt stopped with EST-0104). The stage digests
showed synthesis to route unchanged, so the ECO, its route, the trim, the
fill and the sign-off run are those of commit 74c87ab, which adds only the
bench's new stream and an empty pending list. The sign-off figures are in
runs/signoff.csv (written by that run).

.. image:: r14_final.png

Cause
-----

Run r13's one miss was the port skew of u_bank_5.fail[0], 50.4 ps after
the mean against 50 ps. The clock alignment after the tree holds every
port register within 15 ps of the mean on the placement estimate, and in
this run it did (-14.8 to +30.5 ps, three gated tracker registers outside
15 ps that no leaf of their gate could take). The routed clock spreads them
much wider. The flow's own measure of the late clock arrival at SS read::

   stage                  port registers from the mean    u_bank_5.fail[0]
   global route (est.)    -14.7 to +30.6 ps               -1.1 ps
   detailed route         -37.7 to +48.0 ps               +48.0 ps

The estimate puts the registers' mean clock arrival at 515 ps and the
routed wires at 448 ps, and the difference is not the same for every leaf.
The late end is u_bank_5.fail[0] and the leaves that the alignment had
delayed with BUFx2 cells (``port_clock_delayed_*``, +35 ps as routed). The
early end is the read registers behind the banks' read clock gates.

Fix
---

The routed ECO (flow/eco.tcl) now measures the port registers on the
routed parasitics first. Each one more than 35 ps off the mean moves to the
nearest leaf of its own tree (within 60 um) whose registers arrive within
15 ps of the mean. The moved leaves get new guides, and every net is routed
again in the next stage as before. The first attempt stopped in
repair_design with ``[ERROR EST-0104] inconsistent parasitics state``,
because the moved leaves still carried routed parasitics. The ECO now
estimates every net again and reads the routed parasitics over them, which
skips the moved pins on their old leaves (STA-1651, 36 lines).

::

   eco: as routed, port registers -37.7 ps (u_bank_7.rd_q\[127\]$_DFF_P_) to 48.0 ps (u_bank_5.fail\[0\]$_SDFFE_PP0P_) from the mean clock arrival
   eco: u_bank_5.fail\[0\]$_SDFFE_PP0P_ moves from clknet_leaf_435_clk_regs (48.0 ps) to clknet_leaf_438_clk_regs, 32.1 um away
   eco: u_bank_7.rd_q\[127\]$_DFF_P_ is -37.7 ps off the mean and finds no leaf within 60 um
   eco: 9 port registers moved to other clock leaves
   eco: after repair, before the route, port registers -37.6 ps (u_bank_7.rd_q\[127\]$_DFF_P_) to 34.7 ps (u_egress.plc_data\[51\]$_DFF_P_) from the mean clock arrival

After the ECO's route, the same measure on its parasitics read -40.4 to
+36.6 ps, with u_bank_5.fail[0] at +22.4 ps.

Flow (from the stages' logs)
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r13
     - Run r14
   * - Global route, setup after repair
     - -25.7 ps
     - -13.7 ps
   * - Global route, hold after repair
     - +2.3 ps (88 buffers)
     - +2.8 ps (373 buffers)
   * - Detailed route
     - 66 min, peak 40.4 GB, 0 markers
     - 73 min, peak 37.7 GB, 0 markers
   * - ECO as routed, setup and hold
     - -17.3 ps, -25.3 ps
     - -21.4 ps, -11.8 ps
   * - ECO repair
     - 39 slew buffers, 26 hold buffers
     - 39 slew buffers on 31 nets, 9 port registers moved, 175 hold buffers
   * - ECO's route
     - 63 min, peak 37.8 GB, 0 markers
     - 66 min, peak 38.7 GB, 0 markers
   * - Trim
     - 21 SLVT swaps, setup -7.5 to +4.9 ps
     - 7 SLVT swaps (wires of 21 nets unchanged), setup -7.2 to +4.1 ps
   * - Final report (func)
     - setup +4.9 ps, hold +12.2 ps (SS), +2.2 ps (FF)
     - setup +4.1 ps, hold +10.9 ps (SS), +2.2 ps (FF)

The inputs of synthesis to route were the same files in both runs, and both
ran on the same thread counts, yet global route differed (setup after
routing -25.8 against -22.0 ps, and 88 against 373 hold buffers). Where
the runs part was not traced. The ECO's hold repair needed 175 buffers
against run r13's 26. The moved registers capture up to 35 ps earlier,
which accounts for part of it; the rest was not traced.

Sign-off (full run, ``--record``)
---------------------------------

::

   SIGNOFF PASS rte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  lvs          7 of 7 items passed, 372 s
   PASS  bench        14 of 14 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  electrical   19 of 19 items passed, 3388 s
   PASS  slack        54 of 54 items passed, 3389 s
   PASS  clocks       15 of 15 items passed, 4748 s
   PASS  routing      6 of 6 items passed, 4956 s
   figures: ... setup_slack_ns=0.004083 hold_slack_ns=0.002238 ...

The port skew figure is 38.6 ps (port_skew_ns in the report), against
50 ps. The lock check had nothing to compare in the clone's folder. The
mutants check caught 30 of 30 with the bench's new stream.

The own checks ran beside it. Every one passed and refused its faulty
input, except the final-layout check::

   check: core 406.24 x 203.04 um, aspect 2.001, utilization 55.1% (planned 54% with tree and repair)
   FAIL utilization 55.1% is above the planned band of 53% to 55.0%
   check: 63925 LVT and 4240 SLVT logic cells, SLVT share 6.2% (limit 28%)
   signoff: failed: check-layout

That miss stands in signoff/pending, and no attempt to close it has been
made. The own clock report gives the macros' lead as 47.4 ps at SS, 37.0 ps
at TT and 31.2 ps at FF. ``make views VIEWS_RUN=r14`` built the hand-off
views from the final database beside the sign-off run.

Not checked: how far the flow's own port skew measure (late arrival at SS)
differs from sign-off's was not compared register by register. The
routed clock's spread against the estimate, which is the cause, is left
in the alignment step after the tree.
