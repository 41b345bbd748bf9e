Run r07: the flow's timing against sign-off's
=============================================

Run r06's filled layout read setup +184.4 ps in the final stage's own
report, while sign-off (signoff 1.6d) read -152.5 ps at SS and -73.9 ps of
hold at FF on the same database. Run r07 builds no new layout. It times
r06's stage databases again with the flow's report script, finds the cause
of the disagreement, and fits the placement and global-route wire estimates
to sign-off's extraction of r06.

Cause
-----

The report script extracted the routed parasitics and never read them.
``extract_parasitics`` fills the database only, and OpenSTA times with what
``read_spef`` gives it, so the final stage was timed with pin loads alone.
Its worst path shows 27.9 fF on a net of 45 pins and a launch clock of
276 ps, where the registers' clock arrives at 410.7 ps on average with the
extracted wires::

   report: final func slow cells 1302532 ... wns 184.4 tns 0.0 hold -79.0
       45   27.9   24.9   26.9  404.9 v place20412/Y (BUFx12f_ASAP7_75t_SL)
                      276.0  276.0   clock network delay (propagated)

Everything else that was suspected agrees with sign-off on this layout.

- Extraction. The flow's ``final/rte.spef`` and sign-off's ``SS.spef`` differ
  only in their ``*DATE`` line. Both use ``rcx_patterns.rules``. The extractor
  takes wire resistance and capacitance from the rules file, but each via's
  resistance from the database's cut layer. A trial that doubled M2 to M4 and
  V2 in the database raised every net's resistance by exactly 17.2 ohm per V2
  cut and left capacitance unchanged. The kit's ``setRC.tcl`` writes the same
  cut values that sign-off sets (17.2, 11.8, 8.2 and 6.3 ohm), so the two
  agreed by that coincidence alone.
- Libraries. Sign-off also reads the RVT Liberty, of which the design uses no
  cell, and a copy of the SEQ Liberty without the ``when`` on the clock gates'
  GCLK arcs. Timed with sign-off's set, the functional mode gave the same
  figures to 0.1 ps.
- Derates, SDC and clocks. Both read the committed SDC files, with the 5% and
  10% derates, and propagate the clock.
- Reference register. ``at_mean_arrival`` picks the register nearest the mean
  clock arrival when the SDC is read. With the SPEF read after the SDC, the
  report picked ``u_bank_6.rd_q[216]`` where sign-off picked
  ``u_merge_b.drop_count[25]``. Setup stayed at -152.5 ps, but hold read
  -36.6 ps against -35.0 and TNS -27,135 ps against -27,114. Read before the
  SDC, as sign-off reads it, the SPEF gives sign-off's register and figures.

Fix
---

The report script reads the routed SPEF of the route, ECO and final stages
before the SDC and again after it, as sign-off does. It extracts the stage
itself when no SPEF newer than the database is there. It times both corners
in one session and reports, for setup at SS and hold at SS and FF, the worst
slack, TNS and count of failing endpoints. In shift mode it now holds the
clock gates' SE pins low before the SDC is read, so that
``at_mean_arrival`` counts the gated registers. It had missed 3 hold
endpoints from ``scan_in`` ports that sign-off reports.

``extract_routed`` in the flow library sets sign-off's cut resistances and
then extracts with the rules file. The final stage and the ECO use it, and
the ECO saves its database before extracting.

One session holds a single reference register for both corners
(``u_tracker.stage_slot[4][1]``). This makes the FF hold list 17 endpoints
longer than sign-off's, all from ``hdr_data`` ports. Set ``CORNER=fast`` to
time one corner alone, as sign-off does.

On the final database, functional mode:

.. list-table::
   :header-rows: 1

   * - Timed by
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing
     - Hold SS (ps)
     - Failing
     - Hold FF (ps)
     - Failing
   * - sign-off
     - -152.5
     - -27,114
     - 1,408
     - -35.0
     - 39
     - -73.9
     - 598
   * - report of run r06
     - +184.4
     - 0
     - 0
     - -79.0
     - 
     - not run
     - 
   * - report, both corners
     - -152.5
     - -27,114
     - 1,408
     - -35.0
     - 39
     - -73.9
     - 615
   * - report, ``CORNER=slow`` and ``CORNER=fast``
     - -152.5
     - -27,114
     - 1,408
     - -35.0
     - 39
     - -73.9
     - 598

Hold TNS at SS is -293.9 ps in the session of both corners and -297.3 ps
alone, as in sign-off. The report lines of the two single-corner sessions::

   report: final func slow ... wns -152.5 tns -27114.3 failing 1408 hold_slow -35.0 tns -297.3 failing 39
   report: final func fast ... wns 181.3 tns 0.0 failing 0 hold_fast -73.9 tns -5726.7 failing 598

The route stage's database, extracted by the report itself, gives the same
figures as the final one, and its SPEF equals a plain extraction of that
database. The BIST mode reads the functional figures, as in sign-off. The
shift mode reads setup +8,847.5 ps and hold -35.0 and -73.9 ps, as sign-off
does, again with 17 more FF endpoints in the session of both corners.

Wire estimates
--------------

Each routed net of r06 was measured by layer and via count and compared
with sign-off's resistance and capacitance for that net. Fitted over the
51,584 routed signal nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - C (fF/um)
     - R, wire (ohm/um)
     - R with vias (ohm/um)
     - Kit R (ohm/um)
   * - M2
     - 17%
     - 0.174
     - 30.3
     - 50
     - 46.2
   * - M3
     - 26%
     - 0.168
     - 31.8
     - 49
     - 36.3
   * - M4
     - 19%
     - 0.196
     - 18.2
     - 24
     - 20.3
   * - M5
     - 11%
     - 0.179
     - 19.0
     - 19
     - 19.3
   * - M6
     - 26%
     - 0.184
     - 12.0
     - 16
     - 11.9
   * - M7
     - 1%
     - 0.161
     - 12.5
     - 14
     - 12.5

Vias carry 37% of the routed resistance. The router puts about one V2 on
every micron of M2 and M3, where it jogs between the two layers, and the
global route shows few of these vias. The global-route estimate therefore
takes the resistance with vias. Against the wire-only values it read setup
-81.2 ps on the groute database.

The placement estimate was compared on the groute database, whose netlist
is the layout's. A fit to all signal nets gives 0.198 fF/um and 31 ohm/um,
and the estimate then matches the sum of C and R over nets above 5 fF to
1%. On the 611 nets of the 300 worst paths it reads 16% low in C and 22%
low in R, because they cross the congested centre band where the router
detours. The signal wires are set from those nets (0.235 fF/um, 40 ohm/um),
and the clock wires from the routed clock nets over 10 um (0.180 fF/um,
32 ohm/um). M5's 19 ohm/um for the clock gave a setup TNS of -51.2 ns on
this netlist. The values stand in flow/rte_wire_rc.tcl, which
``set_kit_rc`` sources.

On the groute database (the layout's netlist), functional mode:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ps)
     - TNS (ps)
     - Failing
     - Hold SS (ps)
     - Hold FF (ps)
   * - placement estimate, kit values
     - +4.1
     - 0
     - 0
     - +7.3
     - +2.4
   * - placement estimate, fitted
     - -146.1
     - -24,544
     - 1,251
     - +0.3
     - -45.5
   * - global-route estimate, kit values
     - -116.8
     - -10,355
     - 781
     - -111.2
     - -143.2
   * - global-route estimate, fitted
     - -170.4
     - -32,749
     - 1,590
     - -137.2
     - -167.5
   * - sign-off's extraction
     - -152.5
     - -27,114
     - 1,408
     - -35.0
     - -73.9

At the 1,408 endpoints that fail in sign-off, the fitted global-route
estimate reads setup on average 0.2 ps below sign-off (standard deviation
15 ps). The fitted placement estimate reads 17 ps above it there (22 ps),
and 4 ps below it over all endpoints within 200 ps of failing.

Stage reports
-------------

Each stage's own database and report, functional mode, setup at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps), r06 / now
     - TNS (ps), r06 / now
     - Failing now
     - Hold SS (ps), r06 / now
     - Hold FF (ps), r06 / now
   * - place (ideal clock)
     - +3.4 / -107.8
     - 0 / -22,274
     - 819
     - +31.2 / +39.7
     - -5.7 / -2.0
   * - postcts
     - +9.3 / -142.5
     - 0 / -64,359
     - 2,416
     - -3.4 / +2.8
     - -0.7 / -44.6
   * - groute
     - -116.8 / -170.4
     - -10,355 / -32,749
     - 1,590
     - -111.2 / -137.2
     - -143.2 / -167.5
   * - route and final
     - +184.4 / -152.5
     - 0 / -27,114
     - 1,408
     - -79.0 / -35.0
     - not run / -73.9
   * - sign-off
     - -152.5
     - -27,114
     - 1,408
     - -35.0
     - -73.9

Only the route and final rows time the layout's own netlist with its own
wires, and they agree with sign-off. The groute database holds that netlist
too, and reads setup 18 ps below sign-off's WNS and 21% over its TNS. The
place and postcts databases hold the netlist before the repairs of the next
stages, so their figures predict what those cells would read once routed.
The placement database is timed with an ideal clock.

What remains
------------

- Setup at placement. The fit to the worst paths' nets makes the average net
  19% heavier in C and 28% in R than it routes. Paths outside the congested
  band read more pessimistic than they will route. The estimate cannot see
  which nets the router will detour.
- Hold at global route. 390 of the 440 hold misses at SS are scan paths into
  bank 0's read registers. The global router takes the leaf net that feeds
  bank 0's read clock gate (``clknet_leaf_3_clk``) over 371 um, where the
  detailed router needs 304 um. The estimate therefore clocks those registers
  about 180 ps late, against 80 ps for the registers on average. Higher layer
  resistance, which setup needs, makes this worse. No per-layer value serves
  both, because the global-route estimate ignores ``set_wire_rc -clock``.
- Clock latency. Both estimates put the registers' clock about 80 ps later
  than sign-off on average. Much of it is on the ``clk`` port net, which runs
  on a non-default rule: 20.7 fF routed, 37.6 fF in the global-route
  estimate. The offset is common to launch and capture and to the port
  budgets, so it moves little of the slack.
- The ECO stage still extracts the routed database before it repairs and
  saves it, and the extraction drops the router's patches. That first
  extraction needs a session of its own.
- Not run: the ECO stage with its new extraction order, a full rebuild with
  the calibrated estimates, and the shift and BIST modes before the final
  stage. The fit holds for r06's placement. A placement with less congestion
  in the centre band will route closer to the average net and should be
  fitted again.
