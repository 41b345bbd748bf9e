Run r22: clock pin slew and hold patched on the routed ECO
==========================================================

Run r22 is ``make trim THREADS=8 ROUTE_THREADS=12`` from an empty build
folder at commit 2975415, followed by ``make final`` at commit 0c46fde. The
stages up to the trim have the same inputs at both commits. The patch stage
is new in the default flow. The figures below are the flow's own. Run r23
is the sign-off run of this layout.

.. image:: r22_final.png

The trimmed ECO, which the final stage filled before commit 4e17ce3, came
out with the same figures that a whole ``make signoff`` at commit 2975415
gave elsewhere::

   trim: as routed, setup 2.8 ps, hold -16.5 ps
   patch: as trimmed, setup 4.7 ps, hold slow -9.5 ps, fast -16.5 ps, typical -9.7 ps
   patch: as trimmed, clock pin slew at TT 67.1 ps (leaf port_clock_delayed_7), 1 leaves over 60 ps

Cause
-----

The routed ECO moves port registers more than 35 ps off the registers' mean
clock arrival to another leaf up to 60 um away. In this run it moved 39,
among them ``u_ack_queue.link_data[158]`` to ``[162]`` onto
``port_clock_delayed_7``. That leaf is driven by a ``BUFx2`` delay buffer
that the post-tree alignment had placed for early registers. After the
ECO's route of every net it carries 14 registers and 10.7 fF of wire, and
every one of its clock pins sees 65.4 to 67.1 ps at TT, the near ones too.
The late edge there also sets the hold misses at SS and TT
(``link_data[126]`` to ``link_data[158]``). The ECO's hold repair to 10 ps
ran on estimated wires before that route, and the route took it to
-16.5 ps at FF. Nothing repaired hold after the route.

Fix
---

The final stage now fills the patch stage's database
(``flow/eco_patch.tcl``). The patch reads the routed ECO at SS, FF and TT,
gives a slow leaf a larger driver or a twin of its driver for part of its
registers, repairs hold to 2 ps with ``scan_en`` free at all three corners,
and routes only the changed nets::

   patch: leaf port_clock_delayed_6 at 56.7 ps, 7 of its 14 registers moved to clock_split_0
   patch: leaf port_clock_delayed_7 at 67.1 ps, 7 of its 14 registers moved to clock_split_1
   patch: after step 1, clock pin slew at TT 66.0 ps (leaf port_clock_delayed_7), 1 leaves over 60 ps
   ...
   patch: after step 3, clock pin slew at TT 65.6 ps (leaf port_clock_delayed_7), 1 leaves over 60 ps
   patch: after slew and hold repair, setup 4.7 ps, hold slow 9.4 ps, fast 2.3 ps, typical 6.0 ps
   patch: 24 cells added, 47 nets to route again

The slews after each split are not a fair estimate. The split leaf keeps
its routed wire, all 10.7 fF of it, in the session's parasitics, and the
twin's new net is timed without wire (14.8 ps at every pin in a trial of the
same steps on this trim database). The first patch route stopped in pin
access at ``u_ack_queue.g_entry[9].g_key.key[5]$_DFF_P_/D``, and the make
rule routed again with that pin's net (``ack_entry_data[9]``) dropped too.

After the route
---------------

The second route attempt ended with no marker after five iterations, in
50 minutes at 12 threads, with a peak of 45.3 GB of the machine's 47 GB.
The final stage filled it and set the keep-out's blockages back. The final
stage's report (``flow/report.tcl`` on the extracted final layout, functional
mode, ``CORNER=typical`` for TT) and a count of the clock pin slews at TT on
the same SPEF give::

   report: final func slow,fast ... wns 4.6 tns 0.0 failing 0 hold_slow 9.4 tns 0.0 failing 0 hold_fast 2.4 tns 0.0 failing 0
   report: final func typical ... hold_typical 7.3 tns 0.0 failing 0
   final: clock pin slew at TT 49.2 ps at u_ack_queue.link_data\[154\]$_DFF_P_/CLK, 0 of 15100 pins over 60 ps
   final: port_clock_delayed_7 (port_clock_delay_7) 2 registers, worst 9.8 ps
   final: clock_split_1 (clock_split_buffer_1) 7 registers, worst 33.9 ps

.. list-table::
   :header-rows: 1

   * - Figure (functional mode)
     - Trimmed ECO
     - Patched and filled
   * - Setup at SS
     - +4.7 ps
     - +4.6 ps
   * - Hold at SS, FF, TT
     - -9.5, -16.5, -9.7 ps
     - +9.4, +2.4, +7.3 ps
   * - Worst clock pin slew at TT
     - 67.1 ps, 14 registers over 60 ps
     - 49.2 ps, none over 60 ps
   * - Router markers
     - 0
     - 0

The same report in the other modes, at SS and FF::

   report: final shift slow,fast ... hold_slow 11.5 tns 0.0 failing 0 hold_fast 2.4 tns 0.0 failing 0
   report: final bist slow,fast ... wns 4.6 tns 0.0 failing 0 hold_slow 9.4 tns 0.0 failing 0 hold_fast 2.4 tns 0.0 failing 0

The shift and BIST modes were not reported at TT.

Not done
--------

No sign-off run was part of this run. Run r23 (runs/r23_signoff.rst) is
the sign-off of this layout. Run r16 is the only other run whose final
stage filled a patch.
