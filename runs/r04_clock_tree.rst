Run r04: clock tree, macro clock branch and global route
=========================================================

This record covers the stages after placement on the way to the first
routed design: the congestion of the placed design, the register tree, the
macros' own clock branch, the scan chains stitched again after the tree,
global route and the first detailed route, which stopped on the south
macros' pins. All stages ran on 8 threads (detailed route on 12), at the
SS corner for setup and at SS and FF for hold, with 30 ps setup and 8 ps
hold uncertainty and 5% OCV. The flow is that of commits 200aadc to
b87765f, and the fix of the last section is commit 6ab5405.

.. image:: r04_global_route.png
   :width: 600

The picture is the design after global route and repair with the south
macros lifted (commit 6ab5405): macros blue, keep-out red, standard cells
grey. The cells fill the central band and spread north and south of it
between the east clusters. Little but the ingress path and the macro clock
branches lies west of the keep-out.

Congestion before the tree
--------------------------

A global route of the r03 placement with the clock held out and five
congestion iterations left 114 overflows, all horizontal::

   Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2      1310177    296773   22.65%   1 / 0 / 14
   M4      1356540    364668   26.88%   1 / 0 / 8
   M6      1548403    555879   35.90%   2 / 0 / 92
   M7      1452994     60642    4.17%   0 / 0 / 0

Most of them lay where wires cross the west edge of a macro in the east
clusters (x 240 to 260 um) and at the west end of the egress band. Over a
macro only M5 to M7 are free, and M6 is the one horizontal layer there. M6
carries no supply wire and no pin, so global route now keeps back 10% of
its tracks instead of 25%. With that, the first global route after the
tree ended with no overflow.

Register tree
-------------

The tree is built by CTS without the macros. Gated and free branches part
at the root, so the 5% derates act on nearly the whole insertion delay, and
it was the largest loss after the tree. SLVT buffers shortened it:

.. list-table::
   :header-rows: 1

   * - Clock buffers
     - Registers' mean arrival at SS
   * - LVT
     - 536.9 ps
   * - SLVT
     - 476.8 ps

Macro clock branch
------------------

The first branch hung each macro on a nearby net of the register tree. The
extra loads moved the tree, the far banks had no early net near them, and
the macros arrived 58.5 ps after the registers' mean instead of 60 ps
before it. The branch now starts at a root buffer of its own on the clock
port's net and runs a chain of repeaters to each macro, whose length the
flow sets from the estimated arrival (see the specification, section
Clocking, reset and modes)::

   postcts: 14946 registers, mean clock arrival 476.8 ps, macro target 416.8 ps
   postcts: macros' mean arrival 443.9 ps, 32.9 ps ahead of the registers' mean

Banks 1 and 5 reach the target (419 to 425 ps). Banks 0 and 4 in the west
clusters arrive at 438 to 464 ps, because their chains are over 300 um
long. The planned 60 ps lead is therefore not met: the macros lead by 33 ps
on average.

Scan chains and hold
--------------------

The chains stitched at global placement ran across clock leaves, and the
hold repair after the tree inserted 9,719 buffers, 9,347 of them on scan
inputs. Stitched again along the leaves after the tree (12,806 of 14,922
links between flops of one clock net, 3,183 before), the same repair
inserted 2,046.

.. list-table::
   :header-rows: 1

   * - After the tree, estimated parasitics
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - LVT tree, macros on tree nets, chains from placement
     - +13.5
     - -0.8
     - 9,391
   * - SLVT tree, macros on their own branch, chains from placement
     - +13.6
     - -3.6
     - 9,719
   * - SLVT tree, macros on their own branch, chains along the leaves
     - +10.0
     - -1.8
     - 2,046

Global route
------------

Global route of that design ended with no overflow. Setup repair on the
routed parasitics brought setup from -79.0 to -16.5 ps. Hold repair on the
routed parasitics legalized and routed again after every pass of a few tens
of buffers and had not finished 929 endpoints after 20 minutes, so hold is
now repaired on placement estimates there, and what is left goes to the
routed ECO stage::

   groute: after routing, setup -79.0 ps, hold -56.3 ps
   groute: after repair, setup -16.5 ps, hold -33.0 ps

The worst setup path left is from ``hdr_data`` to the ``hdr_ready``
register (-38.2 ps in the stage report at SS). Its capture flop is clocked
80 ps before the registers' mean, which the port budget counts from.

Detailed route stopped
----------------------

The first detailed route stopped in its first iteration::

   [WARNING DRT-0418] Term u_bank_5.u_bmp.u_macro/wd_in[9] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_14_5 in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

The macro's M4 pins are 24 nm squares on the M4 tracks when the macro
stands on a multiple of 48 nm. The south macros are mirrored in y, which
puts their pins half a track off the tracks on the row grid. Most of these
pins were still reached off the grid, but those of bank 4 next to a supply
stack found no path. Allowing vias inside the pins instead (M4 to M5) left
the mirrored pins with no access point at all (DRT-0073). The floorplan now
lifts the south macros by 24 nm onto the tracks, and the floorplan check
fails on a macro whose pins are off them. On the old placement the check
refused all 12 south macros.

Detailed route after the lift
-----------------------------

With the south macros lifted (commit 6ab5405), no pin was reported off the
grid, and the router ran. It did not converge fast enough to finish in this
session and was stopped in its fourth iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 38,304
     - 20 min
   * - 1
     - 7,505
     - 27 min
   * - 2
     - 6,810
     - 25 min

After iteration 2 most violations were on M2 and M3, where the cells'
pins are reached::

   Viol/Layer      M1   M2   V2    M3   V3   M4   V4  M5  V5  M6  V6  M7
   Short            0  291   14  1735    0   66    0   3   0  14   0   2
   eolKeepOut       0 1605    0   299    0  302    0  40   0  24   0   1
   Metal Spacing   47  172    0   692    0   42    0  34   0  89   0   4
   EOL              0  356    0    93    0   60    0  13   0   5   0   0

The router's peak memory was 36 GB. The cells sit densest at the west end
of the egress band (see the picture), and lowering the placement density
there, or padding the cells, is the next thing to try, judged by the
router's first two iterations.

Not checked here
----------------

The macros' clock pins reached 183 ps of slew at SS with a ``BUFx4`` at the
end of each chain, measured by ``make clock-report`` on an earlier
database. The chains now end in a ``BUFx12``, and the slew is measured again
on the routed design in run r05.
