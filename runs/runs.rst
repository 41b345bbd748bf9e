Runs
====

One row for each run that decided something. Times are in ps at the SS
corner, with ideal clocks up to run r03 and the built tree from run r04 on,
unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area with macros (um2)
     - Record
   * - r01
     - 94a6f0f
     - synthesis at 6, 8, 10 and 12 slots
     - 
     - 
     - 
     - 
     - 
     - 45,639 at 12 slots
     - 40,458
     - Run r01: first synthesis and the slot count
   * - r02
     - 082b67b
     - placement, scan stitched
     - +5.3
     - 0
     - +39.9
     - not run
     - not run
     - 53,183 and 10,499 taps
     - 43,354
     - Run r02: first placement of the full design
   * - r03
     - 380a742
     - placement, scan stitched
     - +11.8
     - 0
     - +21.6
     - not run
     - not run
     - 51,467 and 10,499 taps
     - 43,233
     - Run r03: shorter RTL paths and the synthesis settings
   * - r04
     - b87765f
     - global route; detailed route stopped (DRT-0255)
     - -16.5
     - 
     - -33.0 (SS and FF)
     - 0
     - not reached
     - 
     - 
     - Run r04: clock tree, macro clock branch and global route
   * - r05
     - 6ab5405 (fill fixed after it)
     - detailed route capped at 3 iterations, fill, GDS, full sign-off run (SIGNOFF FAIL)
     - -40.9 (sign-off, extracted)
     - -8,509
     - -30.5 (sign-off, FF)
     - 
     - 6,810 router violations
     - 
     - 
     - Run r05: capped detailed route, fill and GDS
   * - r06
     - d35f05b
     - density 0.50, route capped at 4 iterations, fill, GDS, own checks, views, full sign-off run
     - -152.6 (sign-off, extracted)
     - -27,110
     - -73.9 (sign-off, FF)
     - 0
     - 104 router violations
     - 
     - 
     - Run r06: spread placement, routed to 104 violations, full sign-off run
   * - r07
     - e51b4f2, 665dfea, d9bcdf0
     - r06's databases timed again, its post-tree stage redone and its grid rebuilt (no new layout)
     - -152.5 (flow report on r06's layout, equal to sign-off)
     - -27,114
     - -73.9 (FF)
     - 
     - 
     - 
     - 
     - Runs r07: timing correlation, clock alignment, power grid
   * - r08
     - fbf892b
     - placement trials; global route (database not saved)
     - -81.6 (kit estimate at global route)
     - 
     - -76.7
     - 0
     - 
     - 54,901 and 10,499 taps at placement
     - 
     - Run r08: bank select and placement
   * - r09
     - 87fb2a7
     - global route, old grid
     - -79.6 (calibrated global-route estimate)
     - -1,084
     - -122.0 (SS), -101.1 (FF)
     - 0
     - not routed
     - 67,239 and 10,499 taps
     - 
     - Run r09: to global route
   * - r10
     - 39be9ae, then b91808e for the ECO and fill
     - global route with the new grid; detailed route to 1 marker, filled as routed (the routed ECO stopped at its placement check)
     - -134.5 (calibrated global-route estimate); -73.5 (sign-off, as routed)
     - -673; -4,240 (sign-off)
     - -51.1 (SS), -38.5 (FF) at global route; -48.7 (SS), -48.2 (FF) at sign-off
     - 0
     - 1 router marker; sign-off DRC and LVS pass
     - 66,863 and 10,499 taps
     - 
     - Run r10: the new power grid, to global route; Run r10: detailed route, routed ECO attempt and sign-off checks
   * - r11
     - 1a60837, then 0145d9b for the ECO
     - global route (ingress queue counts, clock gate move); detailed route to 0 markers; the routed ECO stopped twice in pin access (DRT-1231), not filled
     - +1.2 (calibrated global-route estimate); -11.0 (flow extraction, as routed)
     - 0; not measured as routed
     - -47.9 (SS), -44.4 (FF) at global route; -65.3 as routed
     - 0
     - 0 router markers
     - 65,016 and 10,499 taps
     - 
     - Run r11: ingress queue counts and the clock gate move, to global route; Run r11: detailed route and two stopped routed ECOs
   * - r12
     - a0e64ee for global route, ce7dab3 for route and fill
     - global route with hold repaired on its own parasitics (run r11's tree); detailed route to 0 markers; filled as routed, without the ECO
     - -36.1 (calibrated global-route estimate); +0.7 (sign-off, as routed)
     - -482.1; 0 (sign-off)
     - +13.2 (SS), +7.1 (FF) at global route; -36.1 (SS), -20.1 (FF) at sign-off
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 66,003 and 10,499 taps
     - 
     - Run r12: hold repaired at global route on its own parasitics, routed and filled as routed
   * - r13
     - c7eb08a, from an empty build folder in a clean clone
     - the whole flow: global route with hold repair, detailed route to 0 markers, routed ECO routed again as a whole to 0 markers, 21 SLVT swaps applied without touching wires, fill and GDS; the full sign-off run with --record
     - +4.9 (sign-off, SS)
     - 0
     - +2.2 (sign-off, worst of SS and FF)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - see runs/signoff.csv
     - 
     - Run r13: the whole flow from an empty build, the routed ECO and the full sign-off run
   * - r14
     - eda3a9a to route, 74c87ab from the ECO on, from an empty build folder in a clean clone
     - the whole flow, with port registers moved on the routed clock in the ECO, its route to 0 markers, 7 SLVT swaps, fill and GDS; the full sign-off run with --record; the hand-off views
     - +4.1 (sign-off)
     - 0
     - +2.2 (sign-off, worst of SS and FF)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - see runs/signoff.csv
     - 
     - Run r14: port registers moved on the routed clock, and the full sign-off run
   * - r15
     - run r14's stages to route, a0c2650 from the ECO on, in run r14's clone and build folder
     - the routed ECO with the repair buffers sized down (7,908 of 16,074), its route to 0 markers, 4 SLVT swaps, fill and GDS; the full sign-off run with --record; the hand-off views
     - +3.2 (sign-off)
     - 0
     - +2.6 (sign-off, worst of SS and FF)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass; slew fails at 3 pins
     - see runs/signoff.csv
     - 44,786 (54.3%)
     - Run r15: buffer area recovered in the routed ECO
   * - r16
     - run r15's stages to the trim, 069bd4c for the patch, fill and sign-off
     - the patch stage on run r15's routed database (7 slew buffers, 13 nets routed in a second attempt to 0 markers), fill and GDS; the full sign-off run; the hand-off views
     - +3.2 (final report)
     - 0
     - +2.3 (final report, FF)
     - 0
     - 0 router markers; sign-off DRC and LVS pass, slew passes
     - 
     - 54.3%
     - Run r16: slew patch on run r15's routed database
   * - r17
     - 7234d15, from an empty build folder in a clean clone
     - synthesis to the detailed route (0 markers) and the routed ECO's repair; stopped in the ECO's route, because the ECO left setup at -5.4 ps and a port register at +58.5 ps before it
     - -5.4 (ECO, before its route)
     - 
     - +10.0 (ECO, before its route)
     - 0
     - 0 router markers
     - 
     - 
     - Run r17: release attempt from an empty build, stopped at the routed ECO
   * - r18
     - run r17's stages to the route (7234d15), a680942 from the routed ECO on, in run r17's clone and build folder
     - the routed ECO with the new port register moves and a second setup and hold repair, its route to 0 markers, 5 SLVT swaps, fill and GDS; the full sign-off run with --record (SIGNOFF PASS) and the own checks (all pass)
     - +5.7 (sign-off)
     - 0
     - +4.1 (sign-off, worst of SS and FF)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - see runs/signoff.csv
     - 54.3%
     - Run r18: the routed ECO's new port moves and second repair, to SIGNOFF PASS
   * - r19
     - 48677ab, from an empty build folder in a clean clone
     - the whole of ``make signoff``: synthesis to GDS with the routed ECO (1 router marker left), the full sign-off run with --record (SIGNOFF FAIL: rtl and routing; 25 passed) and the own checks (all pass)
     - +3.1 (sign-off)
     - 0
     - +0.5 (sign-off, worst of SS and FF)
     - 0
     - 1 router marker (M7, below the keep-out); sign-off routing fails on it, DRC and LVS pass
     - 46,214 synthesized
     - 54.6%
     - Run r19: release attempt of the oldest-first tracker, SIGNOFF FAIL on two items
   * - r20
     - a8253c2, from an empty build folder in a clean clone
     - ``make signoff`` from synthesis through the routed ECO's route (1 router marker left); stopped by hand in the reroute, which took make down and deleted the ECO-routed database, so no final layout and no sign-off run
     - +8.5 (ECO, before its route)
     - 
     - +10.0 (ECO, before its route)
     - 0
     - 1 router marker after the route and 1 after the ECO's route (M5, below the keep-out, both on macro_clock_13_2)
     - 46,002 synthesized
     - 54.49% (ECO, before its route)
     - Run r20: release attempt at commit a8253c2, stopped after the ECO route
   * - r21
     - c353747
     - sign-off bench on the RTL only (placement latency counted in cycles)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - 
     - Run r21: placement latency counted in cycles
   * - r22
     - 2975415 up to the trim, 0c46fde for the patch and fill, from an empty build folder
     - ``make trim``, then ``make final`` with the patch stage (clock pin slew and hold on the routed ECO); no sign-off run
     - +4.6 (final report)
     - 
     - +2.4 at FF, +9.4 at SS, +7.3 at TT (final report, functional mode)
     - 0
     - 0 router markers after the patch route
     - 46,002 synthesized
     - 54.58% (ECO, before its route; the patch added 24 cells)
     - Run r22: clock pin slew and hold patched on the routed ECO
   * - r23
     - 1f79670 and bfe7de6, on run r22's build folder
     - sign-off of run r22's final layout: the final reports, the own checks (all pass) and ``signoff run --record`` (record item failed on the stale pending row), then ``signoff run`` against the renewed record (SIGNOFF PASS, 29 passed)
     - +4.7 (sign-off)
     - 0
     - +2.0 (sign-off, worst of SS, TT and FF)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS pass
     - 45,978 synthesized (sign-off's count)
     - 54.6%
     - Run r23: sign-off of the patched layout
