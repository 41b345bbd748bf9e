Run r07: power grid rebuilt to the static IR budget
===================================================

Run r06 read a static drop of 23.7% on VDD and 31.2% on VSS against the
limit of 3%. This run finds the cause, rebuilds the power grid of r06's
layout with the new flow/rte_pdn.tcl and judges it with ``signoff run
--only power,ir``. The placement and the signal routing are r06's, so the
figures before and after compare like with like. The flow itself was not run
again.

How the grid was judged
-----------------------

The brief was to judge the grid on a placed database. The sign-off power
check cannot run there, because it extracts the routed wires::

   ERROR power        0 of 1 items passed, 779 s
           error run: extraction found no routed net

So the grid was ripped out of copies of r06's databases (the special wires
and pins of VDD and VSS), rebuilt by the commands of flow/rte_pdn.tcl,
connected with ``global_connect`` and saved. Sign-off ran on the final
layout rebuilt this way, with a copy of signoff/rte.toml that names that
database, and read the same 172.3 mW as in run r06. The signal wires of
r06 stay in that database and cross some of the new stacks, which the IR
check does not judge.

The split of the drop below comes from runs of OpenROAD's
``analyze_power_grid`` made for this record on the same databases, with
sign-off's sheet resistances, instance powers and feed points. They matched sign-off to
0.1 mV on every grid judged both ways (r06's, two trial grids and the
final one). A share is the fall of the drop at a node when the layers of that
share are made ideal, in the order mesh (M8, M9, V8), stacks (V2 to V7 and
their landings), rails (M1, M2, V1). What is left is the macros' M4 pins.

Cause
-----

The M8 straps were missing. In r06 the grid script added them in a second
pdngen pass, 1.6 um wide. Each one lay over rails of both nets, so it met
the M8 landings of the other net's rail stacks under every M9 strap, and
pdngen cut the straps there. Five pieces of 23.2 um survived, over the
keep-out where no rail runs. Without M8 only the M9 straps under a bump's
pad were fed, 13 of the 37 VDD and 13 of the 38 VSS straps. The others were
fed through the rail stacks, the rails and the macro pins from a fed strap
up to 50 um away. In r06's VSS.current.csv the two VSS straps over
u_bank_0.u_seq (x 4.86 and 15.66) take 24.7 mA up 342 rail stacks in the
ingress band, up to 0.38 mA a stack through 46 ohm, and pass 8.3 mA down
to that macro. The drop at the two worst macros splits as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Node (r06)
     - Mesh (mV)
     - Stacks (mV)
     - Rails (mV)
     - Pins (mV)
   * - VDD at u_bank_7.u_bmp, 166.0 mV
     - 46.6
     - 23.9
     - 95.2
     - 0.3
   * - VSS at u_bank_0.u_seq, 218.8 mV
     - 49.7
     - 26.1
     - 142.0
     - 1.0

The rail share is the current that crossed from strap to strap along the
rails, so it is the missing M8 as well. Three smaller faults sat at the
macros. Their stacks reached each M4 pin only under the one or two M9
straps that cross the macro, with a single V5 cut each, and at
u_bank_7.u_bmp the stack on the pin nearest the egress band took 0.70 mA
through its one V5 cut (8 mV). The VSS strap that starts at x 328.06
overlaps the pins of u_bank_2.u_bmp and u_bank_6.u_bmp by 30 nm, so 220
VSS pins got no via there (PDN-0110). The VDD strap over the edge of
u_bank_2.u_seq and u_bank_6.u_seq got single-cut stacks at x 279.53, next to
the pins, where the router of r06 left four M6 spacing errors.

Fix
---

flow/rte_pdn.tcl now builds the grid of the specification, section Power:

* an M8 strap 0.18 um wide over every rail position, on that rail's net,
  across the whole core (376 VDD and 377 VSS straps), so that it covers
  only landings of its own net,
* 14 V8 cuts at every crossing of an M8 and an M9 strap of one net (28,238
  crossings),
* at every site where pdngen stacks a rail (under an M9 strap of its net,
  outside the macro halo), two single-cut stacks four M3 tracks apart on
  the M3 grid, 31,264 stacks in all, and 4,631 more pairs where a rail ends
  more than 5.4 um from a pair,
* on every M4 supply pin, single-cut stacks from the nearest M8 strap a
  quarter of the pin's length in from either end, stepping on M7 (10,512),
* and every landing grown to the layer's minimum area along its direction.

pdngen still draws the rails and the M9 straps, and finds the rail stack
sites. Its own stacks are taken out again. The M9 straps are unchanged, so
the feed points in signoff/rte.toml still lie on them. The grid stage on
r06's floorplan prints::

   grid: 753 rails with stack sites, 233296 vias and fill of pdngen taken out
   grid: 376 VDD and 377 VSS straps on M8
   grid: 28238 crossings of M8 and M9 straps joined
   grid: 31264 stacks to the rails at pdngen's sites
   grid: 4631 pairs of stacks added at rail ends
   grid: 10512 stacks to the macros' M4 supply pins
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Result
------

``signoff run --only power,ir`` on r06's final layout, before with r06's
grid (the full sign-off run of r06) and after with this one::

   fail drop/VDD: 23.719 % (at most 3), 166 mV at u_bank_7.u_bmp.u_macro (400.022, 44.28)
   fail drop/VSS: 31.249 % (at most 3), 219 mV at u_bank_0.u_seq.u_macro (10.52, 162.864)

   PASS  power        3 of 3 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1981 s
   figures: power_mw=172.29
   drop/VDD: 1.0444 % (at most 3), 7.31 mV at clkbuf_5_30_0_clk_regs (218.106, 87.21)
   drop/VSS: 1.2354 % (at most 3), 8.65 mV at place16942 (19.764, 64.8)

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Rail
     - r06 grid
     - r07 grid
   * - VDD, worst
     - 23.7%, 166 mV at u_bank_7.u_bmp
     - 1.04%, 7.3 mV at the clock buffers above u_bank_5.u_msg
   * - VSS, worst
     - 31.2%, 219 mV at u_bank_0.u_seq
     - 1.24%, 8.7 mV at a rail end in the channel beside u_bank_4.u_seq
   * - VDD, average
     - 24.9 mV (3.6%)
     - 1.2 mV (0.17%)
   * - VSS, average
     - 29.5 mV (4.2%)
     - 1.7 mV (0.24%)
   * - Worst macro
     - 166 mV (VDD), 219 mV (VSS)
     - 5.5 mV at u_bank_3.u_bmp (VDD), 8.2 mV at u_bank_0.u_seq (VSS)

The shares of the new grid, as the largest over all supply pins and at the
two worst pins, against the budget of the specification, section Power:

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Share
     - Budget (mV)
     - VDD (mV)
     - VSS (mV)
   * - Mesh
     - 7
     - 3.2 at u_bank_3.u_bmp, 1.4 at the worst pin
     - 5.8 at u_bank_0.u_seq, 4.9 at the worst pin
   * - Stack
     - 4
     - 3.2 beside the clock buffers, 2.8 at the worst pin
     - 2.9 at clkbuf_5_31_0_clk_regs, 1.2 at the worst pin
   * - Rail or pin
     - 5
     - rail 4.0 and pin 0.8, 3.1 at the worst pin
     - rail 3.9 and pin 0.8, 2.5 at the worst pin

Three trial grids on the way were judged by the same sign-off checks. With
the M8 straps, V8 cuts only where no rail stack stood, r06's two-cut rail
stacks and macro stacks from M8 in two columns, the drop was 1.79% on VDD and
1.90% on VSS, worst at rail ends next to the macros. Stacks at those rail
ends and single-cut rail stacks brought it to 1.46% and 1.49%, but a single
stack beside the clock buffers took 5.7 mV, over its share. Pairs of stacks
and 14 V8 cuts at every crossing gave the figures above.

Routing resources
-----------------

The stacks are routing blockages for the signals on M2 to M7. The table
gives the track length that supply landings close on the placed layout of
r06: every track within half a pitch of a landing, counted in 100 nm steps
along the track. M2 is not in it, since every stack's M2 enclosure lies
inside its rail. M4 over the macros is their obstruction and is left out.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - r06, over macros (um)
     - r07, over macros (um)
     - r06, elsewhere (um)
     - r07, elsewhere (um)
   * - M3
     -
     -
     - 8,176
     - 5,674
   * - M4
     -
     -
     - 7,593
     - 10,245
   * - M5
     - 9,599
     - 3,345
     - 8,154
     - 11,480
   * - M6
     - 7,406
     - 3,591
     - 8,631
     - 9,496
   * - M7
     - 7,603
     - 3,187
     - 7,628
     - 10,444

On M3, where r06's router left its supply shorts, the landings close 31%
less track, and over the macros they close half to two thirds less on M5 to
M7. In the rows they close 35 to 41% more on M4, M5 and M7, since every site
has two stacks, 4,631 pairs stand at rail ends, and a landing that lies
between the M5 or M7 tracks closes two of them.

Global route with the settings of flow/groute.tcl (before repair) on r06's
post-tree database, once with r06's grid and once with this one::

   Layer   Resource r06  Resource r07   Usage r06   Usage r07   Overflow
   M2         1307917       1307917      28.54%      29.20%      0 / 0
   M3         1760520       1771972      28.64%      29.20%      0 / 0
   M4         1355377       1343929      27.05%      27.86%      0 / 0
   M5         1686587       1720578      13.20%      13.32%      0 / 0
   M6         2016756       2007777      27.00%      26.32%      0 / 0
   M7         1485735       1530205       1.28%       1.28%      0 / 0
   Total wirelength: 1319685 um (r06), 1335223 um (r07)

Neither has overflow. The wirelength grew by 1.2%, and demand moved from M6
to M2, M3 and M4, although M2 kept its resources.

Not checked
-----------

* No detailed route ran with the new grid. The router's own rule check of
  the new landings against signal wires, and the M4 end-of-line keep-outs
  at the rail stacks that r06's router already met, are unchecked.
* The flow's KLayout deck ran on nine windows of 16 by 8 um of the placed
  layout with the new grid (a macro and its stacks, a channel, the
  keep-out's edge, the core, the top and bottom pin rows of the macros,
  two rail ends and the clock buffers). Beyond the rules that sign-off
  takes as stock and the shapes cut at the window edges, it found nothing.
  The sign-off DRC check was not run, since no routed GDS has this grid.
* Sign-off judged the final layout of r06 with the grid swapped in. Its
  signal wires cross some of the new stacks. The IR check does not look at
  them, but this layout is no candidate for any other check.
* The grid and macros checks of sign-off passed on the final layout with
  the new grid, and the floorplan check on the placed one.
* The section IR drop of the specification still counts 3 mW for a macro
  (72 mW for all 24), where sign-off counts 5.8 mW (140 mW).
