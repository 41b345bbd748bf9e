Run r01: first synthesis and the slot count
===========================================

The first synthesis of the full design counted its cells at four values of
``SLOTS``, the sizing parameter of the hazard tracker, to choose the value
that comes nearest the planned 50,000 cells within the allowed range of 6
to 12. Each run used the flow's synthesis script (ASAP7 LVT at SS, 1,000 ps
target, flops restricted to those with a scan twin) on the RTL of commit
94a6f0f, with ``-G SLOTS=N`` on the Yosys command line and one thread each.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Flops
     - Area with macros (um2)
   * - 6
     - 39,294
     - 12,378
     - 39,287
   * - 8
     - 41,194
     - 13,186
     - 39,665
   * - 10
     - 43,493
     - 13,994
     - 40,073
   * - 12
     - 45,639
     - 14,802
     - 40,458

Each slot costs about 1,060 cells and 404 flops (its 384-bit context, the
connection number, the user count and the dirty bit). The cell counts
include the 24 macros and 44 clock gates. Scan, taps, the clock tree and
repair add to these counts later.

Decision
--------

``SLOTS`` is set to 12, which gives 45,639 cells, the nearest to 50,000. The
throughput requirement does not limit the choice from below at 12. A
five-bank rotation of distinct connections keeps 7 slots busy and rule 5
keeps 2 more free, so 9 is the least that sustains one header per cycle,
and 12 leaves 3 slots for write-backs that wait.

The bench on the same commit at 12 slots (``signoff run --only design,bench``)
gave these figures::

   PASS  bench        14 of 14 items passed, 634 s
   figures: bench_bist_cycles=5125 bench_placement_latency_cycles=8 bench_headers_per_kcycle=999

The bench run banks measures 1.000 headers per cycle for bank rotations of
period 2 to 8, including the five-bank rotation.

Not checked here: timing at 12 slots after placement, which the first
placement record covers.
