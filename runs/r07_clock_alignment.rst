Run r07: port register clocks and the macros' clock branch
==========================================================

This run repeated the post-CTS stage of run r06 on that run's tree database
(``cts/rte.odb`` of commit d35f05b) with the flow of commit e51b4f2, on 4
threads in 19 minutes. Nothing was routed, so every figure of this run is a
placement estimate. The figures of run r06 after extraction come from its
sign-off run and were measured again on its filled layout and SPEF with the
same definitions. A register's clock arrival is the midpoint of its early and
late latency, and the mean is taken over the 14,946 registers, as sign-off
takes them. The macro lead is the registers' mean less the macros' mean.

Cause
-----

The 31 port registers over the limit in run r06 were placement descriptor
registers (``u_egress.plc_data``) at the east edge, x 360 to 398 um. Their
leaves hang from two level-5 nets of the tree (``clknet_5_22_0_clk_regs``
and ``clknet_5_23_0_clk_regs``) whose drivers CTS left beside their parent at
x 291 um. The leaf stage over those 85 um took 83 ps at SS, against about
50 ps elsewhere, so the registers were estimated 32 to 37 ps late. After
routing, ``clknet_2_2_0_clk_regs`` above them took 55 ps instead of 34 (107
vias on a net with two sinks) and the long leaf wires another 8 ps, which
took the registers to +48 to +58 ps. The alignment step had two remedies,
a move to a leaf near the mean within 40 um and a delay buffer for an early
register. No such leaf of the same tree lay near these registers, and a
delay buffer only helps an early one.

The macros' branch used ``BUFx4`` repeaters every 40 um. A repeater costs
more delay than the wire it shortens, so no chain length brought the far
banks to the target, and they arrived 26 to 46 ps behind it. After
extraction the macros led by 18.5 ps at SS and spread over 92 ps, and the
macros of banks 0, 1, 4 and 5 arrived at or after the registers' mean. 73 of
their command pins missed hold at FF, by up to 31.2 ps
(``u_bank_4.u_msg.u_macro/wd_in[20]``).

Fix
---

Leaves that still hold late port registers after the moves now leave the net
they hang from for a branch of their own (commit ac29ca0). The branch is a
chain of ``BUFx12`` repeaters, at most 80 um apart, from beside the driver
two levels above to the leaves. It is rebuilt one level higher on each pass
while its leaves are late, and never above the head of their tree, so every
register stays behind its clock gate. The first repeater keeps the branch's
wire off the tree. In a first trial without it, the new wires on the upper
nets made registers below them up to 49 ps late. With repeaters every 36 to
40 um, each cost 28 to 30 ps and the leaves came out later than on the tree,
hence the 80 um spacing. The one late register at
the head of a gated tree (``u_ack_queue.g_entry[4].g_key.key[4]``, behind
``u_ack_queue.entry_clk[4]``) got a leaf buffer on the gate's output. Early
registers are then delayed as before::

   align: 758 registers on port paths, offsets -32.4 to 36.3 ps from the mean 478.1 ps
   align: 261 registers moved to other leaves, offsets now -32.4 to 36.2 ps, 106 found no leaf
   align: pass 1, 8 branches for late leaves, offsets now -32.3 to 44.5 ps from the mean 478.0 ps
   align: pass 5, 12 branches for late leaves, offsets now -41.7 to 13.4 ps from the mean 477.9 ps
   align: 30 clock delay buffers added, offsets now -15.0 to 13.1 ps from the mean 478.1 ps, 0 outside 15 ps

The macros' chains are now ``BUFx12`` throughout, from a first repeater
beside the root to a last one beside the clock pin (commit e51b4f2). With
the first repeater at the root a chain's length no longer changes the root's
load, so the flow's tuning of each chain converges::

   postcts: 14946 registers, mean clock arrival 467.2 ps, macro target 407.2 ps
   postcts: branch pass 5, worst error 16.3 ps
   postcts: macros' mean arrival 400.1 ps, 67.0 ps ahead of the registers' mean
   postcts: after repair, setup 8.4 ps, hold -1.0 ps

The lead is now above the plan in the estimate, for two reasons. The target
is taken before the branch exists, and the branch's root buffer on the clock
port's net then delays the register tree (467.2 to 482.8 ps with the root
buffer alone in a trial on the same database). The kept chain lengths also
land 7 ps early on average. Run r06 lost 11 to 19 ps of lead between this
estimate and extraction, so the target was left as it is.

Before and after
----------------

.. list-table:: Port registers' offsets from the mean and macro lead, midpoint arrivals (ps)
   :header-rows: 1

   * - Corner
     - r06 post-CTS, estimate
     - r07 post-CTS, estimate
     - r06 sign-off, extracted
   * - Port registers, SS
     - -14.3 to +36.9
     - -14.4 to +15.6
     - -29.0 to +58.3 (31 over 50)
   * - Port registers, TT
     - -13.7 to +32.2
     - -12.2 to +11.9
     - -25.1 to +52.9 (28 over 50)
   * - Port registers, FF
     - -15.8 to +28.7
     - -14.3 to +14.8
     - -23.5 to +50.2 (1 over 50)
   * - Macro lead, SS
     - 37.5
     - 71.2
     - 18.5
   * - Macro lead, TT
     - 33.3
     - 59.1
     - 17.2
   * - Macro lead, FF
     - 31.9
     - 53.0
     - 16.7

The project's clock report on the new post-CTS database counts the late
arrival, as the stage does::

   clock: slow insertion min/mean/max registers 426.9/475.7/548.3 ps spread 121.5, macros 388.7/398.9/410.1 ps spread 21.4, macros lead by 76.7 ps (planned 60), register clock slew 51.9 ps (bar 60 at typical)
   clock: typical insertion min/mean/max registers 323.5/359.9/410.8 ps spread 87.3, macros 289.0/296.7/303.4 ps spread 14.4, macros lead by 63.2 ps (planned 60), register clock slew 42.1 ps (bar 60 at typical)
   clock: fast insertion min/mean/max registers 264.2/298.2/337.6 ps spread 73.4, macros 235.2/241.6/249.6 ps spread 14.3, macros lead by 56.6 ps (planned 60), register clock slew 39.0 ps (bar 60 at typical)

The macro lead
--------------

The plan's lead was kept, not its budget corrected, because of these paths.
The command paths pay for the lead and keep over 230 ps. The read path does
not need it. The command pins' hold, which failed after extraction where the
lead was smallest, does need it.

.. list-table:: Worst slack of the paths that depend on the macro clock (ps)
   :header-rows: 1

   * - Path
     - r06 post-CTS, estimate
     - r07 post-CTS, estimate
     - r06 sign-off, extracted
   * - Macro read pins to bank read register, setup at SS
     - 651.3
     - 694.1
     - 574.1
   * - Bank command register to macro pins, setup at SS
     - 277.7
     - 234.0
     - 245.6
   * - Bank command register to macro pins, hold at FF
     - 10.2
     - 10.3
     - -31.2
   * - Macro read pins to bank read register, hold at SS
     - 44.9
     - 28.8
     - 30.4

The hold figures of both post-CTS columns are after the stage's own hold
repair, which brings the worst pin near its 5 ps margin in the estimate. The
worst pin at FF is at bank 5's sequence macro, whose clock hardly moved. On
the macros of banks 0 and 4, which failed after extraction, the worst
estimate rose from 13.5 to 32.3 ps to 35.5 to 65.5 ps. Run r06 lost 30 to
47 ps on those macros between the estimate and extraction, so some of their
pins can still miss by about 10 ps after routing.

The design after the stage has 180 ``BUFx12`` macro repeaters (run r06 had
123 ``BUFx4`` and 24 ``BUFx12``), 34 ``BUFx12`` branch repeaters, one
``BUFx8`` leaf and 30 ``BUFx2`` delay buffers (4 before), and the repair
inserted 2,891 hold buffers (2,680 before). With the constraints read after
the estimate, as sign-off reads them, setup is +8.4 ps and hold +3.6 ps at
SS and -1.0 ps at FF (run r06: +9.3, +5.9 and -0.7).

Not checked
-----------

Global and detailed route, extraction and sign-off were not run on this
database, so the port skew and the macro lead after routing are not known.
Each port register moved by -22 to +25 ps between the post-CTS estimate
and extraction in run r06. Those shifts added to this run's offsets give
-29.1 to +38.6 ps at SS, -25.0 to +32.4 ps at TT and -23.2 to +28.6 ps at
FF. That is only a guide, since the branches replace the very nets whose
shifts were largest.

The stage's timing report for ``func`` reads hold -27.8 ps at
``u_ingress.entry_header[0][283]`` from ``hdr_data[123]``. The report reads
the constraints before it estimates parasitics, so the port budgets count
from ``u_tracker.stage_header[0][466]``, which is near the mean only without
wires. Its leaf moved to a new branch, and with the estimate it is clocked
36 ps before the mean at SS (9 ps after it in run r06). ``flow/groute.tcl``
reads the constraints in the same order, so its repair would work against
that register as well. Both scripts must read the mode again after their
first estimate before this database is routed.

The larger lead takes about 16 ps from the read registers' hold in the
estimate. In run r06 the gated read clock of bank 0 came out 72 ps later
after extraction than in the estimate, so that hold can fail after routing
and be left to the routed repair. The shift and BIST reports of the stage
and the clock power were not run.
