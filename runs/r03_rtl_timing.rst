Run r03: shorter RTL paths and the synthesis settings
=====================================================

Run r02 met 1.0 GHz after placement by only 5.3 ps with ideal clocks, and
twenty endpoints lay within 15 ps of zero. The clock tree, routing and hold
repair will take more than that, so the long paths were shortened in the
RTL and the synthesis settings before going further. This record covers the
change from commit 419ce7f to commit 380a742.

Cause
-----

The synthesized netlist, timed in func mode at SS with ideal clocks and no
wires, showed three kinds of long path:

* ABC mapped the 24-bit PSN arithmetic to ripple chains of MAJ cells, and a
  128-bit prefix (the length of the first hole for a re-request) to a chain
  of about twenty OR gates, because it was asked for the whole 1,000 ps
  period and relaxed every path up to it.
* The write data register ``u_bank_cmd.wd`` was reached from the skid
  buffer's header through the slot comparison and then the write-back
  priority chain.
* Merge A started with the 12:1 select of the slot contexts and then ran
  the index and window checks behind it.

Fix
---

* Synthesis builds adders and comparators as Kogge-Stone trees and gives
  ABC a target of 700 ps, which leaves about 300 ps for wires,
  clock-to-output and setup.
* The hole search's last select levels moved from merge B into merge A,
  which had room, and merge A precomputes ``expected[23:7] + 1`` and
  ``msn + 1``. Merge B registers the window rotated to the first hole, and
  egress finds only its lowest set bit.
* The tracker makes the dirty-slot pick for both outcomes of the bank
  check, and the lookup hit only selects between them.
* The slot context is selected at E4 into its own register, which takes
  merge B's result when merge B writes that slot in the same cycle, so the
  forwarding loop stays two registers long.
* The drop counter adds one byte at a time with registered carries.

Results
-------

Synthesized netlist, func mode, SS, ideal clocks, no wires:

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - WNS / TNS (ps)
     - -23.0 / -61.9
     - +180.5 / 0
   * - Worst endpoint
     - ``u_merge_b.rrq_tail[120]``
     - ``u_bank_cmd.wd[106]``
   * - Worst clock-gate enable (ps)
     - +479
     - +538
   * - Cells
     - 45,861
     - 46,685

The bench passed all 11 runs with the same figures (999 headers per 1,000
cycles, latency 8, BIST 5,125 cycles). The new RTL also ran in lockstep
with the old on the bench's stimulus, comparing ``plc_`` and ``hdr_ready``
in every cycle and the link entries one by one, with no difference other
than ``hdr_ready`` falling on ``bist_en``. That change was made on purpose
in the same commit, because the interface requires it and the bench now
checks it. A formal proof of the new re-request window against the old one
did not finish and was stopped.

Placement
---------

The whole CI ran on commit 380a742 in a fresh clone and passed all five
steps (``ci: 5 passed, 0 failed``). Its flow step placed the new netlist:

.. list-table::
   :header-rows: 1

   * - 
     - r02 (commit 082b67b)
     - r03 (commit 380a742)
   * - func and bist WNS (ps)
     - +5.3
     - +11.8
   * - Hold at SS (ps)
     - +39.9
     - +21.6
   * - Cells after placement
     - 53,183
     - 51,467
   * - Utilization
     - 52.8%
     - 52.4%
   * - SLVT share
     - 1.2%
     - 0.1%
   * - Die (um)
     - 408.8 x 207.4
     - 410.6 x 207.4

::

   report: place func cells 51467 taps 10499 flops 14946 cell_area 9525 utilization 52.4% wns 11.8 tns 0.0 hold 21.6
   check: 24 chains of 622 to 623 flops, 14946 of 14946 scan flops

Most of the 180 ps won on the netlist was spent by placement. The worst
path now starts at the registered slot hit of merge A's input
(``u_tracker.stage_hit[4]``), which drives the 384-bit select between the
slot context and the SRAM data through a buffer tree of about 230 ps, and
then runs the index subtraction into ``u_merge_a.update_index[23]``. The
next endpoints are the write data register ``u_bank_cmd.wd`` and
``u_ingress.hdr_ready``. Repair stops once every endpoint meets the target
with its 10 ps setup margin, so this slack is what is left after repair.

Next
----

Form the index and the window checks for both sources in parallel and let
the registered hit select the results, so that the 384-bit select leaves
the path. Then give repair a setup margin, and judge the clock tree and
global route before routing.

A first global route of this placement (``make groute``, 8 threads) was
tried after the CI run. With the clock included it stopped at once with
GRT-0229, because before the tree ``clk`` is one net of 3,995 pins. With
the clock held out it ran 22 of its 50 extra iterations to remove overflow
in 20 minutes, slowing from 25 s to about 100 s an iteration, and was
stopped. The design therefore has global-route overflow on this placement,
and its size and place are still to be read from the congestion map. The
run printed no overflow table before it was stopped.

.. image:: r03_placement.png
   :width: 600
