Run r17: release attempt from an empty build, stopped at the routed ECO
=====================================================================

Run r17 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` in a clean clone of commit 7234d15 with an empty
build folder, started as the release run. It was stopped while the routed
ECO's route was running, because the ECO had left a setup miss and a port
register outside the port skew limit before that route, and neither stage
after it repairs them. No sign-off run was made and no picture was drawn.

What it reached
---------------

Synthesis to the detailed route took 1 h 34 min. The stages up to the tree
read the same as in run r14, and the tree step's database is identical to
run r14's byte for byte. The post-tree database differs in its bytes though
its log is the same line for line, and the global route then diverged
(run r14 needed two more extra iterations to remove overflow)::

   postcts: after repair, setup 6.8 ps, hold 0.4 ps        (r14: the same)
   groute: after repair, setup -9.0 ps, hold 2.4 ps        (r14: -13.7 ps, 2.8 ps)

The detailed route ended at 0 markers in 56 minutes at 12 threads (peak
37.7 GB). The routed ECO then read::

   eco: as routed, setup -13.4 ps, hold -13.6 ps
   eco: as routed, port registers -40.4 ps (u_bank_6.rd_q\[255\]$_DFF_P_) to 58.4 ps (u_bank_5.fail\[0\]$_SDFFE_PP0P_) from the mean clock arrival
   eco: u_bank_5.fail\[0\]$_SDFFE_PP0P_ is 58.4 ps off the mean and finds no leaf within 60 um
   eco: after repair, before the route, setup -5.4 ps, hold 10.0 ps
   eco: after repair, before the route, port registers -40.3 ps (u_bank_6.rd_q\[255\]$_DFF_P_) to 58.5 ps (u_bank_5.fail\[0\]$_SDFFE_PP0P_) from the mean clock arrival

Cause
-----

Two things in the ECO were found on this database in scratch sessions.

The port register moves took each register more than 35 ps off the mean to
a leaf within 15 ps of the mean. For the late ingress count registers
(``u_ingress.rrq_unreserved``, ``ack_unreserved``), which the alignment after
the tree had put on ``port_clock_delayed_*`` leaves, that took up to 45 ps
from their clock, and the same amount from the setup slack of the header
input paths into them (37.5 ps as routed at ``rrq_unreserved[3]``). The late
end of bank 5's fail flag sits under a subtree whose leaves all arrive late,
so no leaf within 15 ps of the mean lay within 60 um.

The setup repair reached +5.4 ps, and the hold repair after it then put two
hold buffers on ``hdr_data[0]`` ahead of its fanout, for the input registers'
hold at FF, which left the path into ``rrq_unreserved[3]`` at -5.35 ps.

Fix
---

Commit a680942 moves each register to a leaf that arrives 5 to 35 ps from
the mean on the register's own side, so that a move changes its clock by
as little as the limit needs, and repairs setup and hold a second time
after the hold repair. On run r17's routed database in a scratch session::

   eco: after the moves, port registers -34.3 ps (u_bank_6.rd_q\[285\]$_DFF_P_) to 32.8 ps (u_bank_6.fail\[0\]$_SDFFE_PP0P_) from the mean clock arrival
   eco: after hold repair, setup 0.8 ps, hold 10.0 ps
   eco: after second setup repair, setup 5.3 ps, hold 10.0 ps

.. list-table::
   :header-rows: 1

   * - Before the ECO's route
     - Commit 7234d15
     - Commit a680942
   * - Setup at SS
     - -5.4 ps
     - +5.3 ps
   * - Hold (worst of SS and FF)
     - +10.0 ps
     - +10.0 ps
   * - Port registers from the mean
     - -40.3 to +58.5 ps
     - -34.3 to +32.8 ps
   * - Port registers moved
     - 42
     - 50

Not run: the ECO's route, the trim, the fill, the stream, the sign-off
run and the own checks. Run r18 continues from this build folder with the
new ECO.

The byte difference in the post-tree database and the global route's
different result from the same inputs were not traced further. A release
run therefore cannot count on repeating an earlier run's layout, and the
ECO has to close from whatever route it is given.
