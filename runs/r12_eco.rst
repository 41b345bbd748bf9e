Run r12: the routed ECO, routed again as a whole, the SLVT trim and a hold patch
===============================================================================

Run r12's routed database (runs/r12_routed.rst, 0 router markers) went through
the ECO stages of commits 6261597 and a97bc41 in its own build folder. The
figures below were read from the stages' logs while they ran. That build
folder was later lost with the machine, so no report excerpt beyond these
lines can be added; run r13 rebuilds the same stages from an empty folder.

ECO repair (stage ``eco``, flow/eco.tcl)
----------------------------------------

Timed on the routed SPEF at SS and FF, the ECO repaired slew and capacitance
with 10 % margins and scan_en free (sign-off counts the scan enable nets),
then setup with a 5 ps margin and hold with a 10 ps margin, on the locked
placement, and routed the changed nets globally:

- slew and capacitance: 42 nets, 52 buffers;
- hold: 188 buffers; setup: 2 buffers;
- before the route: setup +6.0 ps, hold +10.0 ps (estimate on the changed nets);
- 2,118 nets changed.

The stage then drops every signal wire and saves the placed design with its
guides, because all three ECO routes that kept the unchanged wires had
stopped in pin access (DRT-1231).

Whole route (stage ``ecoroute``, flow/eco_route.tcl)
----------------------------------------------------

A fresh session routes every signal net from its guides on 12 threads:
58 min, peak 37.9 GB. Violations after each iteration: 35,748, 5,948,
4,069, 136, 15, 7, 7, 0. The flow's final report on that layout, with its
own extraction, read setup -2.1 ps at six slot context words, hold +4.3 ps
at SS and -8.2 ps at FF at one endpoint: scan_in[2] to u_bank_4.read_done/SI
through three BUFx2 LVT cells (two of them hold buffers), with a capture
clock 52 ps later than the launch.

SLVT trim (stage ``trim``)
--------------------------

The resizer, restricted to threshold-voltage swaps with a 3 ps setup margin,
swapped 5 cells to their SLVT twins (_46579_ OAI22x1, place23322 BUFx2,
place23326 BUFx2, place23388 BUFx3, place24283 BUFx3), and setup rose to
+4.0 ps in the flow's report. The twins share outline and pins, but the
resizer's swap dropped the wires of every net on a swapped cell: the full
sign-off run on that layout failed LVS with 13 opens, one for each such net.
Commit c7eb08a splits the stage: flow/eco_trim.tcl only chooses the swaps
and writes them, and flow/eco_swap.tcl applies them to the routed database
with the database's own master swap in a session without the global router,
and refuses the result unless each net's wire shapes are unchanged. Tried by
hand on the five cells, the wires stayed. Run r13 is the first run of the
split stage.

Hold patch (stage ``patch``, flow/eco_patch.tcl)
------------------------------------------------

The patch stage buffered the last hold miss (6 hold buffers, 12 nets) and
routed only those nets on the reloaded routed database. The router started
from 396 markers (127 M1 spacing and 212 M2 spacing among them) that it had
not left in the ecoroute stage, reached 337, and stopped in iteration 2 with
DRT-1231 at u_rrq_queue.g_entry[5].data[36]/SE. So on this router an
incremental route of a reloaded routed database is not usable, while a whole
route from guides is. The final stage fills the trimmed database by default
(``FINAL_SOURCE=trim``); the patch stays as an option.

Sign-off on run r12's trimmed layout
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on the trimmed layout with the
13 opens. Its record was discarded, because the layout was faulty. On the
netlist, which the split stage leaves the same, the lock, size, structure,
design, equivalence, bench, coverage, mutants, grid, rtl, macros, power and
IR checks passed. The mutants check passed with a different surviving
mutant from the one listed before (rtl/rte_tracker.sv line 115, the slot's
bank compare ``slot_conn[s][2:0] != rd_bank`` held at 0); it is listed as a
weakness of the bench in README.md. Of the own checks, check-layout failed:
after the ECO's buffers the utilization was just above the planned band's top
of 55.0 % (it printed as 55.0 %).
