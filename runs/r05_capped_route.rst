Run r05: capped detailed route, fill and GDS
============================================

This run took the design of run r04 (commit 6ab5405, south macros lifted)
through detailed route with the router capped at three iterations
(``make final ROUTE_ITERATIONS=2``, 12 threads), then fill and GDS. It is a
first look at a complete layout, not a clean one: the router stopped with
6,810 violations. The routed timing ECO stage was not run
(``FINAL_SOURCE=route``). Fill first failed for want of SLVT fillers
(DPL-0050), and the final stage now places them too.

.. image:: r05_filled.png
   :width: 600

With 1,244,189 filler cells in place the picture shows only the macros,
the filled rows and the empty keep-out.

Detailed route
--------------

The router followed run r04's course (38,304, 7,505 and 6,810 violations
after iterations 0 to 2) and stopped at the cap. Its report lists:

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
   * - End-of-line keep-out (LEF58)
     - 2,271
   * - Short
     - 2,111
   * - Metal spacing
     - 1,080
   * - Recheck
     - 613
   * - End-of-line spacing (LEF58)
     - 527
   * - Cut spacing table (LEF58)
     - 194
   * - Cut short
     - 14

Timing of the filled layout
---------------------------

The stage report, with parasitics extracted by OpenRCX from the layout as
it stands, reads::

   report: final func slow ... wns 145.0 tns 0.0 hold -63.1

This setup figure is not trusted. It is 158 ps better than the global
route estimate of the same design, and the clock arrives about 200 ps
earlier than there, so the extraction most likely lost wire on the nets
that the router left open or shorted. Hold misses of up to 63 ps are on
scan inputs.

Full sign-off run
-----------------

``signoff run signoff/rte.toml -j 6`` ran on this layout as it stands
(signoff 1.6d, 2 hours; without ``--record``). Its summary line::

   SIGNOFF FAIL rte (not signed off): 17 passed; failed: gatesim, equiv,
   rtl, structure, routing, power, ir, drc, lvs, slack, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the tool, shortened where marked::

   FAIL  equiv        5 of 6 items passed, 843 s
           fail macros: 3 of 3336 macro inputs differ from the synthesised netlist:
           u_bank_7.u_seq.u_macro/we_in, u_bank_7.u_msg.u_macro/we_in, u_bank_7.u_bmp.u_macro/we_in
   FAIL  gatesim      12 of 22 items passed, 2590 s
           fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL clean BIST
           reported bist_fail e00000 [...]
   FAIL  structure    5 of 6 items passed, 60 s
           fail constant_output: 31 constant outputs not listed under [[allow]] [...]
   FAIL  lvs          6 of 7 items passed, 1299 s
           fail shorts: 226 shorts: VDD to VSS to _00262_ to _00273_, [...]
   ERROR power        0 of 1 items passed, 3684 s
           error run: the workload test=workload fails on the final netlist [...]
   FAIL  slack        43 of 54 items passed, 5417 s
           fail setup/func/SS: -0.040921 ns (at least 0), u_merge_a.update_index[23]$_DFF_P_/QN
           to u_tracker.g_slot[9].context_word[297]$_DFF_P_/D; 725 of 33250 endpoints miss
           fail hold/func/FF: -0.030533 ns (at least 0), u_bank_7.rd_q[195]$_DFF_P_/QN
           to u_bank_5.rd_q[204]$_DFF_P_/SI; 221 of 33250 endpoints miss
   FAIL  electrical   10 of 19 items passed, 5414 s
           fail slew/func/SS: 17 pins over; worst u_bank_1.u_read_gate.u_cell/SE 0.3842 ns (at most 0.32)
   PASS  clocks       15 of 15 items passed, 7056 s
   PASS  sdc          29 of 29 items passed, 7057 s
   PASS  constrained  26 of 26 items passed, 7056 s
   PASS  exceptions   3 of 3 items passed, 7055 s
   PASS  crossings    4 of 4 items passed, 2271 s
   PASS  grid         7 of 7 items passed, 2678 s
   PASS  macros       7 of 7 items passed, 2991 s
   PASS  mutants      2 of 2 items passed, 3810 s
   PASS  goals        3 of 3 items passed, 0 s

A separate ``--only clocks`` run on the same layout gave the port skew that
the flow now aims under::

   pass port_skew/func/SS/clk: 0.048631 ns (at most 0.05), u_bank_7.rd_q[381]$_DFF_P_/CLK at 0.3798,
   mean 0.4284; 0 of 761 port registers over

What the run found, and what was done about it:

* equiv, gatesim, rtl, power and ir share one cause. The layout netlist
  drove bank 7's three write enables from ``u_bank_6.rd_q[117]`` instead of
  ``u_bank_cmd.we[7]``: re-stitching the scan chains after the tree had
  moved a repair buffer that fed both the old chain end's scan output and
  the write-enable inverter. The BIST run reported exactly bank 7's three
  macros (``bist_fail`` e00000), and the power and IR checks could not run
  because the workload fails on that netlist. The re-stitching now moves
  only a pin that serves the scan output alone (commit c039574).
* structure: the 31 outputs are bits that the link formats fix; they are
  now listed under ``[[allow]]`` with the interface sections that fix them.
* routing, drc and lvs follow from the router's 6,810 violations.
* slack and electrical: the routed timing ECO, which also repairs slew, has
  not run on this layout.
* record: the run was made without ``--record``.

