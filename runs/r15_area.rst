Run r15: buffer area recovered in the routed ECO
================================================

Run r15 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in run r14's clean clone and build folder, brought
to commit a0c2650. The stage digests showed synthesis to route unchanged,
so those stages are run r14's (commit eda3a9a, from an empty build). The
ECO, its route, the trim, the fill and the full sign-off run are new. The
first start stopped in the new script on a Tcl error (commit 1accc59,
fixed in a0c2650). Commits a99ad2b and a328a68 then changed only comments,
blank lines and the order of two procedures in flow/eco.tcl and
flow/eco_area.tcl, and the stage was not run again for them.

.. image:: r15_final.png

Cause
-----

Run r14's one miss was its own final-layout check: 55.1% utilization
against the planned band of 53% to 55.0%. A count of the standard cells of
its final database by the prefix of their names gave 11,751 um2 in all, of
which 1,306 um2 were the 13,569 buffers that timing-driven global placement
keeps from its repair (``placeNNN``) and 663 um2 the 2,510 buffers of the
placement stage's slew repair (``wireNNN``, mostly BUFx12 to BUFx16f). Hold
buffers took 369 um2 (5,060 BUFx2). Both kinds of repair buffer are sized on
placement estimates.

Two other ways were tried on run r14's routed database first, in scratch
sessions of the ECO, and dropped:

* ``repair_timing -recover_power 100`` resized 933 cells, mostly to LVT,
  and saved 16 um2 before it stopped (RSZ-0142, 500 tries with negative
  slack).
* Freeing the HB delay cells for the ECO's hold repair gave 1,056 HB4xp67
  (108 um2) in place of 1,211 BUFx2 (88 um2), and setup fell to -11.5 ps.
  At the tree's repair, 1,067 HB cells replaced 1,911 BUFx2 for about
  30 um2 less.

Fix
---

The ECO (flow/eco.tcl, flow/eco_area.tcl) now steps every ``placeNNN`` and
``wireNNN`` buffer down its flavour's ladder of buffers, all at once, one
size a pass. A step is taken back where the setup slack through the buffer
falls below 50 ps at SS or is not timed, or where the slew at a load
exceeds 256 ps (80% of the kit's 320 ps). scan_en is free while it runs,
so that its tree is timed too. The routed parasitics are then read again,
and the ECO's slew, setup and hold repairs follow as before.

::

   eco: before area recovery, utilization 54.99%
   recover: pass 1, 9564 buffers a step down, 1654 taken back
   recover: pass 11, 27 buffers a step down, 9 taken back
   recover: 7908 of 16074 buffers sized down, their area from 1964.4 to 1286.9 um2
   eco: after area recovery, setup -24.0 ps, hold -11.8 ps
   eco: after area recovery, utilization 54.17%
   eco: after repair, before the route, setup 4.1 ps, hold 10.0 ps
   eco: after repair, before the route, utilization 54.30%

The recovery took 132 s in the scratch session. Setup as routed read
-21.4 ps before it and -24.0 ps after it. How the worst path lost 2.6 ps
while every resized buffer kept 50 ps was not traced.

Flow (from the stages' logs)
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r14
     - Run r15
   * - ECO repair
     - 39 slew buffers on 31 nets, 175 hold buffers
     - 7,908 buffers sized down, 66 slew buffers on 45 nets, 172 hold buffers
   * - ECO's route
     - 66 min, peak 38.7 GB, 0 markers
     - 73 min, peak 37.9 GB, 0 markers
   * - Trim
     - 7 SLVT swaps, setup -7.2 to +4.1 ps
     - 4 SLVT swaps (wires of 13 nets unchanged), setup -7.0 to +3.2 ps
   * - Final report (func)
     - setup +4.1 ps, hold +10.9 ps (SS), +2.2 ps (FF)
     - setup +3.2 ps, hold +3.7 ps (SS), +2.7 ps (FF)
   * - Standard cells with taps (own count)
     - 11,751 um2
     - 11,078 um2
   * - Utilization (own layout check)
     - 55.1%
     - 54.3%

Sign-off (full run, ``--record``)
---------------------------------

::

   SIGNOFF FAIL rte (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   10 of 19 items passed, 2443 s
           fail slew/func/SS: 3 pins over; worst place35114/A 0.333 ns (at most 0.32), place35113/A 0.333 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst place35114/A 0.3229 ns (at most 0.32), place35113/A 0.3229 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 2446 s
   PASS  clocks       15 of 15 items passed, 4030 s
   figures: ... setup_slack_ns=0.00324 hold_slack_ns=0.002596 ...

Every other check passed, among them LVS, DRC, routing, equivalence,
gatesim (22 of 22), bench (14 of 14), mutants and IR. The port skew is
37.1 ps at SS against 50 ps. The own checks all passed, the final-layout
check at 54.3%, and each refused its faulty input. The own clock report
gives the macros' lead as 47.8 ps at SS, 37.4 ps at TT and 31.6 ps at FF.

The three pins are the far loads of one net, net35121, driven by
place35121 (BUFx10, SLVT) about 220 um away. The slew is set by the wire,
not by the driver (28 ps at its output), so it is nearly the same at FF.
On run r14's route, which the ECO started from, the net had 42.2 fF of
wire and its far loads read 306 ps at SS. Two of them were sized down
(BUFx16f to BUFx2 and BUFx5 to BUFx3), which took them to 282 ps, below
the 288 ps at which the ECO's slew repair (10% margin) acts. The ECO's
route of every net then gave the net 47.8 fF, and 333 ps. In a scratch
session of run r14's ECO without the recovery, the slew repair buffered
this net (306 ps is above 288 ps) and its loads read 185 ps.

``make views VIEWS_RUN=r15`` built the hand-off views from this database
beside the sign-off run. The first attempt ran with make's ``-o`` on the
final database and so kept run r14's GDS, Liberty, SPEF and SDC views; they
were removed and built again.

Slew patch on this database
---------------------------

The patch stage (flow/eco_patch.tcl, commit a29c92d) was then run on the
trimmed database with ``FINAL_SOURCE=patch``. Its slew repair at a 5%
margin found 5 nets and added 7 buffers, hold needed none, and 12 nets were
routed again with every other wire kept. The router stopped 11 minutes in,
as in run r12::

   patch: after slew and hold repair, setup 3.2 ps, hold 2.7 ps
   patch: 7 cells added, 12 nets to route again
       Completing 60% with 310 violations.
   [ERROR DRT-1231] Pin u_tracker.g_slot\[11\].context_word\[27\]$_DFF_P_/SE does not have access point

The pin is an untouched flop's scan enable. The patch stage now routes up
to three times and drops the net of each pin that the router found
without access (commit 069bd4c). In that form, on the same database, the
first attempt stopped at the same pin again, and the second routed 13 nets
(net35737, the pin's scan enable net, among them) to 0 violations in
40 minutes. Its first iteration left 532 violations, the next two about
365, and the third 2. The fill, the stream and a full sign-off run on the
patched database are recorded as run r16.

Before the first patch attempt, make
started the ECO again because of the comment commits, and was stopped at
once; the ECO's database was kept and make was given ``-o`` on it, but the
ECO's log of run r15 was overwritten. Its lines above come from the make
log.

In a scratch session of the ECO on the same routed database, the slew
repair at a 20% margin buffered 134 nets instead of 45, net35121 among
them (its three far loads are now driven by a new buffer), for 54.33%
utilization before the route against 54.30%. Commit ac849df makes that
the ECO's margin. It has not been through a route.

Not checked: the bank write check and the write-back order correction came
after this run (commit bfa6c57 and later), so its bench and mutant figures
are those of the RTL and bench of commit a0c2650.
