Run r23: sign-off of the patched layout
=======================================

Run r23 is the sign-off of run r22's final layout, which the patch stage had
repaired for clock pin slew and hold after the ECO's route. It ran at
commit 1f79670 on run r22's build folder: first the steps of
``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` (the final stage's
reports, the own checks and ``signoff run --record`` beside them), then,
at commit bfe7de6, ``signoff run signoff/rte.toml -j 14`` once more against
the renewed record, which ended "SIGNOFF PASS rte". No stage of the flow
ran again. The first sign-off run took 105 minutes with the own checks
beside it, and the second 84 minutes. The layout is the one
drawn in run r22's record.

.. image:: r22_final.png

How the run was made
--------------------

The checkout was new and the build folder was kept from run r22. A plain
``make signoff`` was started first, and it began to extract the routed
database of the route stage again, because make judges
``flow/extract.tcl`` by its date. An extracted SPEF carries the date of its
extraction in its header, so its digest would have changed, and the ECO and
every stage after it would have run again, about six hours. That make was
stopped, and the stop deleted ``build/rte/route/rte.spef``.

Each stage's recorded input digests were then compared with those of the
files at commit 1f79670 and the databases in the folder. Every stage from
synthesis to the final stage matched, except that the ECO's digest of the
deleted SPEF could no longer be checked. The run followed the recipe of
``make signoff`` by hand, with make told to hold the final database and
both SPEFs as they stood (``-o``). The views and the own checks' outputs
were built new from the final database.

Result
------

The first sign-off run recorded its figures and failed one item::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/wire_length_um: nothing fails under the pending row rte:record:wire_length_um: remove the row
   figures: ... synth_cells=45978 ... wire_length_um=1.4009e+06 power_mw=173.97 ... setup_slack_ns=0.00465 hold_slack_ns=0.001999 ...
   SIGNOFF FAIL rte (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The pending row for the wire length had stood for a record that held run
r18's figures. Once this run wrote its own, nothing failed under the row,
so commit bfe7de6 removed it with the renewed runs/signoff.csv. The second
run judged the same layout against that record::

   PASS  slack        54 of 54 items passed, 2917 s
   PASS  clocks       15 of 15 items passed, 4085 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... wire_length_um=1.4009e+06 ... setup_slack_ns=0.00465 hold_slack_ns=0.001999 ...
   SIGNOFF PASS rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, and each refused its faulty input
(``build/checks/own.failed`` was empty)::

   check: core 406.24 x 203.04 um, aspect 2.001, utilization 54.6% (planned 54% with tree and repair)
   check: 65088 LVT and 4620 SLVT logic cells, SLVT share 6.6% (limit 28%)
   check: 24 chains of 629 to 630 flops, 15100 of 15100 scan flops
   check-layout-bad: all 6 faulty layouts were refused
   scan-flush: all 24 chains shift as build/rte/views/rte.stil describes
   clock: typical ... macros lead by 51.3 ps (planned 60), register clock slew 49.2 ps (bar 60 at typical)

Figures
-------

Sign-off's figures from the first run, against the items on which
commit 2975415 failed its whole run elsewhere:

.. list-table::
   :header-rows: 1

   * - Item
     - Commit 2975415, trimmed ECO filled
     - Run r23, patched ECO filled
   * - Hold, functional mode, at SS, TT, FF
     - -9.5, -9.7, -16.5 ps
     - +9.6, +7.3, +2.0 ps
   * - Hold, shift mode, at SS, TT, FF
     - 
     - +11.7, +7.3, +2.0 ps
   * - Setup, functional mode, at SS
     - 
     - +4.65 ps
   * - Clock pin slew at TT
     - 67.1 ps, 14 pins over 60 ps
     - 49.2 ps, none over
   * - Port skew at SS, TT, FF (limit 50 ps)
     - 
     - 48.6, 39.8, 34.9 ps
   * - Wire length
     - 1.401e6 um
     - 1.401e6 um
   * - Slew at SS (limit 320 ps)
     - 
     - 290.6 ps
   * - Static IR drop, VDD and VSS
     - 
     - 1.09% and 1.62%

The worst hold at FF is an input path, ``hdr_data[14]`` to
``u_ingress.entry_header[1][14]``, and at TT a scan path,
``u_ack_queue.link_data[141]`` to ``link_data[165]``. The worst setup at SS
is ``u_merge_a.update_header[2]`` to ``u_merge_b.rrq_window[39]``. The port
skew at SS is 1.4 ps inside its limit, at ``u_bank_6.rd_q[383]``.

Not done
--------

- No whole ``make signoff`` ran from an empty build folder at the present
  commit. The stages up to the trim ran from an empty folder at commit
  2975415 and the patch and the final stage at commit 0c46fde (run r22),
  with the same stage inputs as commit 1f79670.
- The hand-off views were built in the build folder by the own checks, and
  were not committed or declared as a release.
