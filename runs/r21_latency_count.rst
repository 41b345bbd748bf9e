Run r21: placement latency counted in cycles
============================================

The bench counted placement latency from the edge that accepts a header to
the edge that loads ``plc_valid``. The Kastelruth-RTE interface (section
Timing at the ports) counts from the cycle of acceptance to the cycle in
which ``plc_valid`` is high, which is one more. With the bench's limit of 9
in edges, and the specification's latency target read from the same figure,
a placement in cycle ``n + 10`` would have passed. The RTL, constraints and
layout were not changed, and no layout was run.

Before the fix
--------------

The latency run gained a step that sends two headers of one connection,
requires them accepted in successive cycles and placed 8 and 9 cycles after
acceptance. On the edge count (the working tree of commit 924a1cf with only
that step added, bench built with Verilator, ``+test=latency``) it failed::

   [562] same-connection pair in successive cycles
   error: cycle 590: same-connection pair placed 7 and 8 cycles after acceptance, not 8 and 9
   BENCH FAIL same-connection pair placed 7 and 8 cycles after acceptance, not 8 and 9

Fix
---

Commit c353747 counts the figure, the bench's own limit (still 9) and its
messages in the interface's cycles. The pipeline schedule keeps its count
of edges. The sign-off bench at that commit (``make function`` in a fresh
clone, in CI's run) passed::

   PASS  bench        14 of 14 items passed, 684 s
   figures: bench_bist_cycles=5125 bench_placement_latency_cycles=9 bench_headers_per_kcycle=999

.. list-table::
   :header-rows: 1

   * - Header
     - Edge count (before)
     - Cycles (commit c353747)
   * - Straight to lookup
     - 7
     - 8
   * - Second of a same-connection pair
     - 8
     - 9
   * - ``placement_latency_cycles``
     - 8
     - 9

The target of 9 cycles is now met with no spare cycle, as the
specification's section Latency derives. CI on the same commit, in a fresh
clone with an empty HOME, also passed the mutant check (2 of 2 items) and
the coverage check (3 of 3 items), ending "ci: 7 passed, 0 failed". No
layout was run.
