Run r08: bank select and placement of the tracker and the banks
================================================================

Run r06's setup misses by class
-------------------------------

Sign-off of run r06 failed setup at SS on 1,408 endpoints in ``func``. The
table groups them by the register (or port) that starts and ends each
path, from sign-off's ``timing/func/SS/sta.tsv``.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Start
     - End
     - Cause
   * - 978
     - -58.5
     - ``u_merge_a.update_index``
     - ``u_tracker.g_slot`` (slot contexts)
     - Merge B's result written into the slots. Merge B sat at x 230 to
       296 um and the slot registers at x 86 to 184 um, so E6 crossed about
       100 um twice.
   * - 186
     - -152.5
     - ``u_tracker.stage_header``
     - ``u_bank_select.sram_context``
     - The 3-bit bank number steered an 8:1 select whose first level lay
       in the east clusters, so E4 crossed the die to the east and back.
   * - 153
     - -56.0
     - ``u_merge_a.update_header``
     - ``u_tracker.g_slot``
     - As the first row.
   * - 23, 20, 9, 2
     - -17.5
     - merge A, ingress
     - ``u_bank_cmd.wd``
     - Write data of configuration and write-back commands.
   * - 37
     - -33.2
     - merge A, tracker
     - merge A, merge B, slot context
     - Spread of merge A (x 103 to 196 um).

The placement database of run r06 put the tracker's 5,880 registers over x
86 to 184 um and y 55 to 152 um, the whole centre region around the
keep-out. Merge A lay at x 103 to 196 um and merge B at x 230 to 296 um.

Bank select
-----------

The bank select is now an OR of the words that the banks offer. Each bank
offers its read register's word only in the cycle after the register
loaded, so no select leaves the tracker (Kastelruth-RTE specification,
section Bank select, merge A and merge B). The bench passes all 14 runs on
the changed RTL, and synthesis gives 45,362 cells against 46,685.

Placement trials
----------------

Each trial ran the global placement stage alone on the same scan database
of the changed RTL, at 4 threads, and was timed at SS in ``func`` with the
placement estimate of the flow's wire parasitics. The estimate is
optimistic: on run r06 it read -121.9 ps at global placement where sign-off
read -152.6 ps on the routed layout, and only 25 endpoints failed against
1,408. The trials therefore compare placements with each other and do not
predict sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - WNS (ps)
     - Failing endpoints
     - Result
   * - t1
     - density 0.50, no fence
     - -110.7
     - 5 (ports only)
     - chosen
   * - t2
     - density 0.62, no fence
     - -134.6
     - 66
     - merge B's acknowledgment registers and the tracker's hit flags fail
   * - t3
     - fence of 6,433 um2 for the slots, merge A, merge B and the bank
       select (column east of the keep-out and the west end of the egress
       band), 4,216 um2 of cells
     - -1,226.1
     - over 5,000
     - merge A to merge B and the slots fail by over 1 ns
   * - (old RTL)
     - fence of 12,247 um2 for the same group
     - -322.0
     - 1,843
     - merge A's outputs, ingress to the bank commands and the BIST
       comparators fail
   * - t4
     - a fence for each bank's logic along its macros' pin edges
     - 
     - 
     - global placement did not converge: the overflow inside the east
       banks' fences stayed at 0.55 to 0.65 after 5,000 iterations

The fences fail because the group is not a closed unit. Merge B feeds the
egress and both queues at the east edge, the tracker's lookup takes the
header from the west edge, and the slots feed the bank command registers.
A fence pulls all of these paths to its edge. The plan's compact placement
of the slots and the merge was therefore not reached, and the density stays
at 0.50.

Trial t1 showed a new fault. Bank 0's read registers lay at x 173 to
240 um, 170 um east of their macros, next to the offer flag and the BIST
comparators, because the flag drives all 384 AND gates of its bank and
each register's net to its macro weighs no more than its net to the gates.
The flow now moves each bank's logic after global placement: each read
register goes beside the macro pin that drives it, at the middle of a strip
half a channel wide along the macro's pin edge, together with any buffer
that timing-driven placement put on that net. Gates whose inputs all come
from the bank's registers or the BIST controller's registers go beside
their drivers, and the rest of the bank's registers into its nearest strip.
Legalization then moves no cell by more than 14.9 um.

First pass to global route
--------------------------

Run r08 took the changed RTL (commit fbf892b) with the first version of
the bank logic move (read registers only) through placement, the tree and
global route, still with the kit's wire estimates. The stage logs, at SS
in ``func``::

   report: place func slow cells 54901 taps 10499 flops 14954 cell_area 10117 utilization 53.1% wns -35.7 tns -88.4 hold 30.3
   postcts: macros' mean arrival 420.9 ps, 26.3 ps ahead of the registers' mean
   postcts: after repair, setup -14.3 ps, hold 3.4 ps
   Total          9612964       2542327           26.45%             0 /  0 /  0
   groute: after routing, setup -101.2 ps, hold -29.6 ps
   groute: after repair, setup -81.6 ps, hold -76.7 ps

The worst paths at placement ran from the BIST controller through each
bank's comparators to its fail flags. The first move left the comparators
and fail flags where global placement had put them, near the centre, while
the read registers went to the strips, so the path crossed the die. The
move now also takes every gate whose inputs come only from the bank or from
the BIST and reset controllers, and puts each fail flag beside the gate
that drives it.

Global route had no overflow. Its estimate of -101.2 ps, against -135.0 ps
on run r06's database, is the kit's estimate, which run r07 showed to be
uncalibrated, so the two runs are compared again in run r09 on the
calibrated estimate. The global route stage of run r08 did not save its
database: its script was edited while the stage ran, and the session
stopped at the changed line after the repair.
