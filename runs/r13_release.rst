Run r13: the whole flow from an empty build, the routed ECO and the full sign-off run
====================================================================================

Run r13 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in a clean clone of commit c7eb08a with an empty
build folder: synthesis to GDS, then the full sign-off run beside the own
checks. The sign-off figures are in runs/signoff.csv (written by that run).

.. image:: r13_eco.png

Flow (from the stages' logs)
----------------------------

- Global route: setup -25.8 ps and hold -29.2 ps after routing; setup repair
  (101 endpoints, 5 buffers, 25 cells resized) left -25.7 ps; hold repair
  with 88 buffers (1,178 endpoints) reached +2.3 ps, on the calibrated estimate.
- Detailed route, 12 threads: 66 min, peak 40.4 GB. Violations per iteration
  35,841, 5,781, 3,601, 82, 3, 3, 1 (ten times), then 0.
- Routed ECO on the routed SPEF: as routed setup -17.3 ps and hold -25.3 ps;
  39 buffers on 32 slew nets, setup repair to +6.5 ps (31 cells resized,
  1 buffer), 26 hold buffers to +10.0 ps; 3,186 nets changed; all 66,305
  signal wires dropped.
- Whole route of the ECO from its guides, 12 threads: 63 min, peak 37.8 GB.
  Violations per iteration 35,850, 5,795, 4,239, 131, 7, 3, 3, 2 (five
  times), 1 (fourteen times), then 0.
- Trim: as routed setup -7.5 ps, hold +2.2 ps. 21 cells chosen for their SLVT
  twins (setup +4.9 ps); ``swap: 21 cells swapped to SLVT, the wires of their
  58 nets unchanged``.
- Final report (func, its own extraction): setup +4.9 ps, 0 failing; hold
  +12.2 ps at SS and +2.2 ps at FF.

Sign-off (full run, ``--record``)
---------------------------------

::

   SIGNOFF FAIL rte (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   19 of 20 items passed, 2484 s
           fail pending/slew/*: nothing fails under the pending row rte:electrical:slew/*: remove the row
   FAIL  slack        54 of 55 items passed, 2486 s
           fail pending/*: nothing fails under the pending row rte:slack:*: remove the row
   FAIL  clocks       13 of 15 items passed, 3878 s
           fail port_skew/func/SS/clk: 0.050381 ns (at most 0.05), u_bank_5.fail[0]$_SDFFE_PP0P_/CLK at 0.4754, mean 0.425; 1 of 767 port registers over

Slack and electrical failed only on their stale pending rows: no timing or
slew item failed. With the rows removed (commit 8a2f0ab), ``signoff run
--only slack,electrical,clocks`` on the same layout (its own --out) read::

   PASS  electrical   19 of 19 items passed, 1481 s
   PASS  slack        54 of 54 items passed, 1482 s
   FAIL  clocks       13 of 15 items passed, 2630 s
   figures: period_ns=1 setup_slack_ns=0.004892 hold_slack_ns=0.002216

Setup, hold and slew are met at every corner. The miss that remains is the
port skew of one register, 50.4 ps against 50 ps; it is a pending row.
The other 24 checks passed, among them LVS, DRC, routing, equivalence,
gatesim (22 of 22), bench, coverage, mutants, power and IR. The mutants
check passed with a survivor (rtl/rte_tracker.sv line 115, the slot's bank
compare held at 0), listed as a weakness of the bench.

Own checks: all passed on the layout and failed on their faulty inputs,
except check-layout, which fails: utilization 55.1 % against the planned
band of 53 % to 55.0 %, after the ECO's buffers.
