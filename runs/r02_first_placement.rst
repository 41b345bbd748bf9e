Run r02: first placement of the full design
===========================================

This run took the full design at 12 slots from synthesis through the
floorplan, power grid, scan swap, global placement, chain stitching and
placement repair, on commit 082b67b (RTL of commit 94a6f0f). It ran as the
flow step of ``make ci`` in a fresh clone, with 8 threads for placement,
beside the bench and mutant checks, and took 1,246 s.

.. image:: r02_first_placement.png
   :width: 600

The picture shows the macros (blue) in their four clusters, the thermal
keep-out (red) a third of the way in from the west edge, and the standard
cells (grey) gathered in the central band between the east clusters, where
the slots, merge and bank select sit.

Floorplan
---------

The floorplan script derived the outline from the netlist::

   floorplan: 45639 cells of 7435 um2, 14802 flops add 1079 um2 for scan
   floorplan: 10643 um2 planned for cells, 33708 um2 of macros, core 82131 um2 at 54%
   floorplan: core 404.514 x 203.040 um, die 408.834 x 207.360 um, starting utilization 54.0%

The planned cell area is the synthesized area plus the growth of the scan
flops, with 25% allowed for taps, the clock tree and repair. After repair
the placed utilization is 52.8%, so the allowance was a little larger than
needed at this stage. The clock tree will use part of the rest.

Results
-------

Timing is at the SS corner with 5% derate, 10% on the macros, 30 ps
uncertainty, ideal clocks and placement parasitics, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Hold at SS (ps)
   * - func
     - +5.3
     - 0
     - +39.9
   * - bist
     - +5.3
     - 0
     - +39.9
   * - shift
     - +8,906
     - 0
     - +39.9

::

   report: place func cells 53183 taps 10499 flops 14802 cell_area 9646 utilization 52.8% wns 5.3 tns 0.0 hold 39.9
   place: 62917 LVT and 765 SLVT cells, SLVT share 1.2% (limit 28%)
   check: 24 chains of 616 to 617 flops, 14802 of 14802 scan flops
   check: floorplan and scan as planned

The worst paths run from the skid buffer's header through the slot
comparison and the write-back choice into the shared write data register
``u_bank_cmd.wd`` (+5.3 ps), and into ``u_ingress.hdr_ready`` and the merge A
window flags (+6 to +8 ps). Twenty endpoints lie within 15 ps of zero, so
the clock tree and routing will need margin that the RTL changes after this
run are meant to give.

``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions, constrained and sdc in every mode. The floorplan check passed
and refused the copy with one macro rotated to R90.

Not checked
-----------

There is no global route yet, so there is no overflow figure. An attempt
with ``global_route -allow_congestion`` ran for over 8 minutes and was
stopped, and the congestion around the keep-out and the channel mouths is
still to be judged. Hold at the FF corner, the clock tree, IR drop and the
shift-mode clock gates (which OpenSTA does not pass with SE high) are not
covered by this run.
