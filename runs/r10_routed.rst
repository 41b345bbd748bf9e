Run r10: detailed route, routed ECO attempt and sign-off checks
===============================================================

Run r10's global-route database (commit 39be9ae, runs/r10_global_route.rst)
was routed without a cap on 12 threads. The routed ECO then ran on it and
failed after its route, so the layout was filled as routed, without the ECO,
from a checkout of commit b91808e, whose flow differs from 39be9ae only in
the ECO and final stages. The RTL is that of commit 7f04817, before the
change to the ingress queue counts. The layout sign-off checks then ran on
the filled layout with ``signoff run --only`` (not the full run, and without
``--record``).

.. image:: r10_routed.png
   :width: 600

The picture shows the routed signal layers M2 to M7 of the filled layout.
M6 runs east to west over the east macro clusters, and M7 carries the long
vertical nets of the merge and slot logic east of the keep-out.

Detailed route
--------------

The router took 1 hour 57 minutes and peaked at 38.2 GB. Violations after
each iteration::

   iteration 0: 38,458 (27 min)    iteration 1: 7,213 (32 min)
   iteration 2:  5,018 (21 min)    iteration 3:   162 (12 min)
   iteration 4:     11 (3 min)     repair iterations: 3, 2, then 1 to the end

The one left is an M2 spacing marker against the keep-out's blockage, on its
west edge::

   violation type: Metal Spacing
   srcs: obstruction: ... net:net31140
   bbox = (121.8110, 107.6040) - (121.8240, 107.6220) on Layer M2

Against run r06 (31,527, 4,086, 2,753 and 104 after four capped
iterations), the new grid's stacks gave the first iterations more work, but
the uncapped route converged to one marker. The last 1 to 3 markers cost
about 15 minutes of repair iterations that changed nothing.

Routed ECO
----------

The ECO stage now reads the route stage's SPEF from an extraction in a
session of its own, because extraction drops the router's patch wires from
the database that it reads. As routed, on that extraction::

   eco: as routed, setup -75.8 ps, hold -48.7 ps

Setup on the routed wires is 59 ps better than the global-route estimate
(-134.5 ps). The repair added 27 buffers for slew, resized 53 cells for
setup and added 1,727 hold buffers on 869 endpoints. Setup repair ended at
-34.3 ps on ``hdr_ready`` alone, with every other endpoint met, and hold at
+5.0 ps::

   [INFO RSZ-0034] Found 27 slew violations.
   0*    ... -75.792 | -1748.6 | -4240.3 | 427 | u_ingress.hdr_ready$_SDFF_PP0_/D
   final ... -34.263 | -1116.0 |   -34.3 |   1 | u_ingress.hdr_ready$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 869 endpoints with hold violations.
   0     ... -48.719 | -7719.353 | u_ingress.entry_header[0][116]$_DFFE_PP_/SI
   final ...   5.006 |     0.000 | u_ingress.entry_header[0][286]$_DFFE_PP_/D
   eco: 3206 nets to route again

The ECO's detailed route took 85 minutes (iteration 0 alone 23 minutes and
6,016 violations, then 809, 699 and 7, and 1 at the end), because the
router works over the whole die again. Its placement check then stopped the
stage before the database was saved::

   [WARNING DPL-0005] Overlap check failed (5).
    _47786_ (AO221x1_ASAP7_75t_L) overlaps _46037_ (NAND2x2_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The ECO locks every routed cell around legalization, and the cells that
repair had resized grew in place while still locked. Commit 806dcfa frees
the resized cells for legalization and checks the placement before the
route. A copy of the fixed ECO script, cut after that check and with a
line of its own printed at the end, ran on run r10's routed database
(nothing saved), and the check passed::

   eco: as routed, setup -75.8 ps, hold -48.7 ps
   ecotest: placement check passed

The ECO's route has to be run again.

Filled layout, as routed
------------------------

The final stage's reports, on the extraction of the filled layout (SS for
setup, SS and FF for hold)::

   report: final func ... wns -75.8 tns -4241.8 failing 317 hold_slow -48.7 ... failing 357 hold_fast -48.2 ... failing 583
   report: final bist ... wns -52.8 tns -4166.0 failing 316 hold_slow -48.7 ... hold_fast -48.2 ...
   report: final shift ... wns 8824.2 tns 0.0 failing 0 hold_slow -48.7 ... hold_fast -48.2 ...

The worst setup path starts at ``hdr_data[1]`` (400 ps input delay) and
ends at ``hdr_ready`` through 15 cells and two long BUFx12 wires. The other
316 are the slot context writes from merge B, worst -52.8 ps, which the
ECO's resizing had met. The worst hold endpoints are scan inputs and the
bank select's context register, which the ECO's hold repair had met.

Sign-off checks
---------------

``signoff run signoff/rte.toml -j 14 --only
routing,drc,lvs,power,ir,slack,clocks,electrical --out build/signoff/r10`` ran on the filled layout
from the checkout of commit b91808e. This is not the full run, so it has no
``--record``, and the checks of the RTL, the netlists and the benches were
not run on this layout. Its lines, shortened where marked::

   FAIL  lvs          7 of 8 items passed, 319 s
           fail pending/shorts: nothing fails under the pending row rte:lvs:shorts: remove the row
   FAIL  drc          3 of 4 items passed, 715 s
           fail pending/*: nothing fails under the pending row rte:drc:*: remove the row
           note: the deck ran on 177 of the die's 882 windows; --seed draws others
   PASS  power        3 of 3 items passed, 1531 s
   OPEN  electrical   10 of 19 items passed, 1832 s
           fail slew/func/SS: 64 pins over; worst _63418_/B2 0.4284 ns (at most 0.32), place29015/A 0.4052 ns [...]
   OPEN  slack        43 of 54 items passed, 1833 s
           fail setup/func/SS: -0.073547 ns (at least 0), hdr_data[1] to u_ingress.hdr_ready$_SDFF_PP0_/D; 317 of 33266 endpoints miss, by 4.24 ns in all
           fail hold/func/SS: -0.048719 ns (at least 0), u_bank_0.rd_q[137]$_DFF_P_/QN to u_ingress.entry_header[0][116]$_DFFE_PP_/SI; 349 of 33266 endpoints miss
           fail hold/func/FF: -0.048159 ns (at least 0), u_bank_6.rd_q[74]$_DFF_P_/QN to u_bank_select.sram_context[74]$_DFF_P_/D; 583 of 33266 endpoints miss
           fail setup/bist/SS: -0.052804 ns (at least 0), u_merge_a.update_context[1]$_DFF_P_/QN to u_tracker.g_slot[9].context_word[116]$_DFF_P_/D; 316 of 33264 endpoints miss
   FAIL  clocks       6 of 15 items passed, 3048 s
           fail slew/func/TT: 71.329 ps (at most 60), u_bank_5.rd_q[233]$_DFF_P_/CLK; 1 of 14954 pins over
           fail port_skew/func/SS/clk: 0.074722 ns (at most 0.05), u_bank_5.fail[2]$_SDFFE_PP0P_/CLK at 0.52, mean 0.4453; 1 of 761 port registers over
   FAIL  ir           2 of 3 items passed, 3555 s
           fail pending/drop/*: nothing fails under the pending row rte:ir:drop/*: remove the row
           note: static, with ideal supplies: VDD at the 156 points of power.sources; VSS at the 156 points of power.sources

From the IR check's logs, VDD drops 7.4 mV at worst (1.06%) and VSS 11.3 mV
(1.62%), against 3%. The grid of run r07 holds its budget on the routed
layout, and the pending row is removed.

The flow's final report read setup -75.8 ps and hold -48.7 and -48.2 ps,
within 2.3 ps of sign-off, so the correlation of run r07 holds on the new
layout. DRC and LVS pass with nothing left under their pending rows, which
are removed. The re-request link registers, +40 ps from the mean in the
placement estimate, are inside 50 ps after extraction. The one late port
register, ``u_bank_5.fail[2]``, hangs on a leaf buffer that is fed over
about 42 um from the west, and the one slow clock pin, bank 5's
``rd_q[233]``, is on a leaf net that spans 41 um from its buffer at x 196
um to the register at x 234 um.

The routing check re-reads the routed nets and runs the router's DRC strip
by strip at more than one tile size. Its strips listed 132 markers at the
first tile size, where the router's DRC on the flow's own database found
none in the window that was compared, but it judged only the marker that the
router had left::

   OPEN  routing      5 of 6 items passed, 4175 s
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: net31140 and obstruction: [...] at 121.817 107.613 um
   figures: wire_length_um=1.457e+06 power_mw=174.58 period_ns=1 setup_slack_ns=-0.073547 hold_slack_ns=-0.048719

The marker lies on the keep-out's west edge, where the router ran net31140's
M2 wire too close to the keep-out's routing blockage.

Own checks
----------

On the filled layout, the layout check fails on utilization, and the scan
flush passes::

   check: core 406.24 x 203.04 um, aspect 2.001, utilization 55.2% (planned 54% with tree and repair)
   FAIL utilization 55.2% is above the planned band of 53% to 55.0%
   check: 62690 LVT and 4173 SLVT logic cells, SLVT share 6.2% (limit 28%)
   check: 24 chains of 623 to 624 flops, 14954 of 14954 scan flops
   check-layout-bad: all 6 faulty layouts were refused
   scan-flush: chain 0 length 623 inverting, ok   [... all 24 chains]
   scan-flush-bad: the crossed chains were refused

The other own checks (the clock report, the read-path, pin-order, STIL and
BIST-sheet checks) were not run on this layout. Run from the checkout of
commit b91808e with its build folder linked to run r10's, their make
targets found the stage records written with other paths and began to
rebuild the stages from the floorplan in run r10's folder. They were
stopped at global route; the route and final databases were not touched,
and the rebuilt stages gave the same log lines as before. Commit 806dcfa
keeps only the digests in a stage's input record, so that a build folder
can be read from another checkout.
