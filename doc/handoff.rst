Kastelruth-RTE hand-off notes
=============================

Kastelruth-RTE is handed to chip integration and to the chip test owner as
one set of views, all made by ``make views`` from one final database. The
current set comes from the final layout of run r16 (commit 069bd4c), run
r15's routed ECO with the patch stage's slew buffers, the same database
that run r16's sign-off run judged. Run r18 (runs/r18_eco.rst) later
gave SIGNOFF PASS on a layout with a newer routed ECO, and the views were
not rebuilt from it. Since then the tracker's write-back order has changed
in the RTL. Run r19 (runs/r19_release.rst), the release attempt with that
RTL, failed the sign-off items rtl and routing, so release 1.0 is not
declared, and the views were not rebuilt from it either. Run r23
(runs/r23_signoff.rst) gave SIGNOFF PASS on run r22's patched layout, which
was built in two parts at two commits, and the views were not rebuilt from
it. The views of the release run will replace these. How you use the views is given in Kastelruth-RTE integration
notes.

Views and their sources
-----------------------

Every file below is written into ``build/rte/views``. ``views.txt`` lists
each with its size and SHA-256 checksum, together with the commit that
wrote the views, the run that built the database (``VIEWS_RUN``) and the
database's checksum.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Made from
     - Checked by
   * - ``rte.gds``
     - The final stage's stream of the database, with the kit's cell
       layouts merged. The macros have no layout in the kit and stand as
       empty cells.
     - Sign-off DRC and LVS of run r15, which pass
   * - ``rte.lef``
     - The database, by ``write_abstract_lef`` with every occupied layer
       obstructed over the whole block
     - Read back with ``rte.v``: 628 signal pins match the 628 ports
   * - ``rte_slow.lib``, ``rte_typical.lib``, ``rte_fast.lib``
     - The database with its own extracted parasitics, the functional
       mode's constraints without driving cells and the propagated clock
       tree, by ``write_timing_model``, one corner in each OpenROAD
       session
     - Not compared with flat timing, because no chip level exists in the
       repository
   * - ``rte.v``, ``rte_pg.v``
     - The database, by ``write_verilog``. ``rte.v`` leaves out the taps,
       fill and decaps, ``rte_pg.v`` keeps every cell and adds the supply
       pins.
     - The read-data path check on ``rte.v``. Sign-off equivalence on the
       layout netlist of the same database, and the gate-level bench runs
       of run r15 (22 of 22)
   * - ``rte_slow.spef``, ``rte_typical.spef``, ``rte_fast.spef``
     - The database, by ``extract_parasitics`` with the kit's rules in
       each corner's session
     - None of its own
   * - ``rte_func.sdc``, ``rte_shift.sdc``, ``rte_bist.sdc``
     - The mode's constraint files read on the database with the slow
       parasitics, by ``write_sdc``, without driving cells
     - None of its own
   * - ``rte_pins.csv``
     - The database's pins, by ``scripts/pin_order.tcl``
     - The same script holds every pin to its edge, direction and width
       in Kastelruth-RTE interface, section Ports
   * - ``rte.stil``
     - The database's chains, traced from ``scan_in`` to ``scan_out`` by
       ``scripts/scan_description.tcl``, and the shift period of the shift
       constraints
     - The same script fails on a flop or clock gate whose ``SE`` is not
       on ``scan_en`` and on a flop that is on no chain. The scan flush
       simulation of the layout netlist reads its lengths and inversions.
   * - ``rte_bist.txt``
     - The database's fail flags, traced by ``scripts/bist_sheet.tcl`` to
       the macros whose words they compare, and the bench figure
       ``bench_bist_cycles`` recorded in ``runs/signoff.csv``
     - The same script holds every bit to the interface's rule

The written SDC files hold the port delays as numbers, counted from the
mean clock arrival of this layout's registers. The files of
``constraints/`` compute them on every read and remain the source. The
block was timed with a ``BUFx2_ASAP7_75t_L`` on every input, and the views
leave it out, because ``write_timing_model`` would add the clock port's
driving cell to every arc.

The kit's extraction rules hold one process corner, so the three SPEF files
carry the same parasitics and differ only in their date line. The Liberty
corners differ in their cell models alone.

Own checks of the hand-off
--------------------------

Each check below runs within ``make views`` and has a faulty input that it
must refuse. The scan flush runs on its own.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Target
     - Holds
     - Faulty input that it refuses
   * - ``pin-order``
     - Every pin on the edge that the interface gives
     - ``hdr_valid`` moved to the east edge (``pin-order-bad``)
   * - ``read-path``
     - Every macro read-data pin reaches a register's D pin through
       buffers and inverters alone
     - A scan mux in front of a bank read register (``read-path-bad``)
   * - ``scan-description``
     - Every flop on one of the 24 chains, ``SE`` of every flop and clock
       gate on ``scan_en``
     - A clock gate's ``SE`` on ``rst_n`` (``scan-description-bad``)
   * - ``bist-sheet``
     - ``bist_fail[3*b + m]`` compares all 128 read bits of bank ``b``'s
       macro ``m`` and no other macro's
     - ``bist_fail[0]`` and ``bist_fail[1]`` exchanged
       (``bist-sheet-bad``)
   * - ``scan-flush``
     - Every chain of the layout netlist shifts with the length and
       inversion that ``rte.stil`` gives
     - Two chains crossed in the netlist (``scan-flush-bad``), and a cell
       moved between two chains in the description
       (``scan-flush-description-bad``)

On run r15's database every check passed, and in the same run each
refused its faulty input. The description fault of the scan flush
(``scan-flush-description-bad``), which ``make signoff`` does not run, was
run on the same database by hand and refused too. All 3,072 read-data pins reach their
bank read registers with no cell between, and the 24 chains hold 623 or
624 flops. The balance of the chains
within 10% is held by the final-layout check (``check-layout``), which
passed on the same layout.

Not run
-------

* No ATPG tool is installed, so no tool has read ``rte.stil`` and no
  patterns exist. Only the scan flush reads it. The file gives a capture
  procedure at the shift clock and none at speed.
* The Liberty, SPEF and SDC views have not been read at a chip level, and
  the Liberty has not been compared with flat timing of the block.
* The memory test was run in simulation only, by the bench on the RTL and
  on run r06's layout netlist, with faults injected into single macros.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices.
* Sign-off DRC ran on 177 of the die's 882 windows.

Open misses
-----------

The sign-off command found one miss on run r15's layout, which stands in
``signoff/pending``. Every own check passed, the final-layout check at
54.3% utilization against the planned 53% to 55.0%.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Check
     - Run r15
     - Limit
   * - Slew at the loads of net35121 (three pins, every mode)
     - 333 ps at SS, 322.9 ps at FF
     - 320 ps

Setup (+3.2 ps), hold (+2.6 ps), port skew (37.1 ps against 50 ps),
routing, DRC and LVS pass at sign-off. Timing figures through a macro rest
on its typical-only view and are estimates.
