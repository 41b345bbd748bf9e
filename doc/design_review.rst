Kastelruth-RTE design review
============================

The plan of the engine was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets and
its area, and reported only faults that they could show with a failing
case. The plan was corrected, and the corrected plan is Kastelruth-RTE
specification. Rows 1 to 8 come from the first review and rows 9 to 13 from
a second review of the plan. Rows 14 to 16 come from a review of the change
of the bank select to an OR of offered words, which was given the
requirements, the specification and the change. It ran the bench with a
monitor that compared the new merge input register with the old 8:1 select
on every header (24,497 misses and 16,146 hits, no difference). Rows 17 to
20 come from a review of ingress's own counts of unreserved queue entries,
given the same documents and the change. It ran the bench, 79 more seeded
runs and a run of its own with a monitor of the exact balance of each queue
(count, valid entries, released entries and headers in flight), which held at
every edge outside reset. Rows 21 to 24 come from a review of a first
change of the write-back order, in which a slot that a read of its bank had
held back went ahead of lower slots. It was given the requirements, the
specification and the change, and ran the RTL of ingress, the tracker and
the banks in a harness of its own over 3,800 random bank patterns and the
bench. The change was dropped for the oldest-first order. Rows 25 and 26 come
from a review of that order, given the same documents. Its harness checked
the pick, the age order and the context that every header sees at every
edge over 24 random runs of 60,000 cycles with resets in mid-traffic.

Each row names the test or run that shows the fix. Bench runs are those of
Kastelruth-RTE specification, section Verification. A row stays open until
its run passes. The statuses are those of the bench on commit 380a742 and
of run r04. When you change the architecture, the change is
reviewed the same way and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 4 31 8 31 18 8

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1
     - With the write-back taken at E7, a slot stayed busy for 7 cycles.
       Distinct connections on banks 0 to 6 in turn stalled once in 8
       cycles (0.875 headers per cycle), and uniform traffic came to about
       0.93.
     - high
     - Merge B's result is also registered as the write command when the
       lookup does not read its bank, so a slot is busy for 6 cycles. The
       slot count is sized in row 13.
     - bench runs banks (period-7 and period-5 streams) and workload
     - passes
   * - 2
     - The acknowledgment queue coalesced by connection alone. A data
       acknowledgment replaced a queued configuration read response of the
       same connection and the host's read never completed, or the reverse
       lost an acknowledgment.
     - high
     - Only a selective acknowledgment replaces a queued selective
       acknowledgment of its connection. A configuration response takes its
       own entry and is not replaced.
     - bench run config (configuration read and data on one connection with
       acknowledgment credits at zero)
     - passes
   * - 3
     - The region check came at E7, after the bit was set and the window
       advanced. A packet of the next message sprayed ahead was acknowledged
       but could not be placed.
     - high
     - The message state describes the posted receive region, with messages
       back to back on MTU boundaries. The index is formed in merge A and
       checked in merge B, and a packet that cannot be placed is dropped and
       counted with its bit clear.
     - bench runs reorder and cases
     - passes
   * - 4
     - A credit stall held an accepted header in the skid buffer for 20
       cycles or more, longer than the 9-cycle payload delay line of the
       DMA engine.
     - high
     - A slot and a queue entry are reserved at acceptance, and all stalls
       act on ``hdr_ready``. Only the same-connection bubble, at most 2
       cycles, follows acceptance.
     - bench runs latency and credits
     - passes
   * - 5
     - BIST took over the bank commands with headers in flight. A header
       read a stale bank register and placed its payload in another
       connection's buffer, and dirty slots wrote old contexts back after
       the test.
     - high
     - The registered ``bist_en`` holds ingress, tracker and queues in
       reset. The context is lost, and the zero fill runs before
       ``hdr_ready`` rises. The credit counters are excepted (row 9).
     - bench run bist
     - passes
   * - 6
     - A slot freed at its write edge raced a lookup hit in the same cycle.
       A configuration write to that slot was lost when the slot was
       allocated again. Counting users up to egress instead leaked slots
       until ingress stalled for good.
     - high
     - A slot is freed only when it is clean, no header in flight uses it
       and the lookup in that cycle does not hit it, with that hit counted
       as a user.
     - Murphi tracker model, bench run banks
     - passes
   * - 7
     - The keep-out filled the band between the west clusters. About 1,760
       wires to the west banks and the header bus had to cross the macros
       on M6, using 85 to 98% of the usable tracks.
     - medium
     - Each west cluster holds one bank and each east cluster three. The
       keep-out then lies in the free centre region with free core on all
       sides.
     - global route (overflow and congestion around the keep-out)
     - passes at global route, no overflow (runs r04 and r06); the detailed
       route of run r06 left 104 violations after four iterations
   * - 8
     - E7 held the PSN subtract, the MTU shift, the 64-bit add and 145 um of
       wire, about 925 ps against a stage budget of about 785 ps.
     - medium
     - The index is formed in merge A and shifted and checked in merge B, so
       E7 holds only the add. The stage budget is stated as 785 ps to a D
       pin and 700 ps to a clock-gate enable.
     - placement and global route timing at SS
     - open: E7 meets setup in the calibrated global-route estimate of run
       r10, whose worst path is the one into ``hdr_ready``; not yet routed
   * - 9
     - Memory BIST reset the credit counters while the TX builder still held
       entries. After the test the engine counted its full credit and
       overran the TX builder's queue.
     - high
     - The credit counters are reset by ``rst_n`` only and keep counting
       through BIST and the zero fill. A credit is taken only by an entry
       that reaches the port.
     - bench run bist
     - passes
   * - 10
     - The host posted the next receive region while a packet of the old
       one was missing. The retransmitted packet was measured against the
       new first PSN and dropped each time, and the connection stalled for
       good.
     - high
     - A post either extends the region or starts the next one only after
       every packet of the old one was received. Any other post gets an
       error response and changes nothing (Kastelruth-RTE interface,
       section Registers).
     - bench runs config and cases
     - passes
   * - 11
     - After reordering, no rule sent the last coalesced acknowledgment when
       the count stayed below the threshold, and duplicate writes were not
       acknowledged. A sender whose acknowledgment was lost could only time
       out.
     - high
     - A write is acknowledged on the last packet of a message, on each
       duplicate, and when it fills the last hole of the window
       (Kastelruth-RTE interface, section Data headers).
     - bench run reorder
     - passes
   * - 12
     - Each mode held ``bist_en`` at a constant, which left its input path
       and register untimed.
     - medium
     - ``bist_en`` has no case value in ``func``. Its setup and hold are
       checked there at 1.0 GHz.
     - timing sign-off in ``func``
     - constrained in func by the early run, open until routed
   * - 13
     - The slot budget left out the two free slots that rule 5 keeps. In a
       five-bank rotation of distinct connections each write-back waits
       one cycle and 7 slots stay busy. With 8 slots the engine could not
       take one header per cycle.
     - high
     - ``SLOTS`` is sized with both included, at least 7 + 2 = 9, and is
       12 (Kastelruth-RTE specification, section Slots and throughput).
     - bench run banks (five-bank rotation) and workload
     - passes
   * - 14
     - The rule that at most one bank offers its word fails for 1 to 3 cycles
       after ``bist_en`` falls. The BIST reads of all eight banks are still
       in flight, so the merge input register takes the OR of eight words.
     - low
     - No header is in merge A then, because the zero fill keeps
       ``hdr_ready`` low for 256 cycles. The specification and the comment
       in the bank now state the rule for the engine in use only.
     - bench run bist
     - passes
   * - 15
     - Nothing in the flow kept each bank's read register and AND gates in
       its channel. The register's 384 two-pin nets from the macro then
       weigh no more than its nets toward the bank select, and a trial
       placement put bank 0's read register 170 um east of its macros.
     - low
     - Each bank's registers, the gates that only they read and the gates
       that only feed them are fenced beside the bank's macro pin edges
       during global placement.
     - global placement of run r08 (register positions) and timing at SS
     - open: at global route in runs r09 and r10 no setup path from a read
       register or comparator fails, but in run r10 the read registers of
       bank 1 miss hold from the macros by up to 51 ps at SS, which the
       routed ECO is to repair
   * - 16
     - The change was committed before its review rows were added, and row 8
       and the README still named the old worst path.
     - low
     - Rows added here, row 8 and the README brought to the next run.
     - this table
     - passes
   * - 17
     - The first assertions bounded the ingress count only from above. A
       queue that kept the entry of a merged acknowledgment (``freed`` without
       its merge term) passed all 11 bench runs, while the count fell to 1 of
       12 after 11 merges and would have closed ``hdr_ready`` for good.
     - medium
     - Each assertion is now the exact balance. ``make queue-count-bad``
       plants both faults (an entry released twice, and the leak) and must
       see the assertion's own message for each.
     - ``make queue-count-bad``, bench run credits
     - passes
   * - 18
     - The queue keeps one spare entry for a credit wait where it kept two.
       In the review's run with credits held 16 of every 56 cycles, 0.950
       headers per cycle against 0.951 before. The RTL freeze table said the
       throughput was unchanged.
     - low
     - Full-rate throughput and the workload figure are unchanged (999 per
       1,000). The freeze table now states the spare entry.
     - bench runs workload and banks
     - passes
   * - 19
     - The cone check on ``hdr_ready`` allowed every tracker stage register
       and every ingress register by prefix, so a path from merge A would
       have passed it.
     - low
     - The check names each allowed register bit and its expected count.
     - ``make ready-cone``, ``make ready-cone-bad``
     - passes
   * - 20
     - The free-slot count into ``hdr_ready`` is a same-cycle count of 48
       tracker flops. On run r10's layout these flops sit at x 92 to 115 um,
       beside ``hdr_ready`` at x 89 um, and the path has +229.9 ps at SS, mostly in about ten
       XOR cells, so it is not a cross-die path. The new long leg is the
       queue's ``released`` register to the ingress count, a register to
       register path whose counterpart in r10 had +538.5 ps.
     - note
     - None needed. The change is not yet placed or timed.
     - global route of the next run
     - open
   * - 21
     - Held slots first was slower than lowest-first on streams with two
       busy banks. Banks 2, 2, 0, 0, 1, 2, 2, 0, 2, 0 repeated ran at 0.953
       headers per cycle against 1.000, because a held slot of bank 0 took a
       cycle that bank 2 needed, and the free count fell below rule 5's 3.
       27 of 3,800 random patterns were slower.
     - high
     - The held bit was dropped. The oldest dirty slot whose bank is not read
       is written back (commit ab6d0df), which ran this stream at 1.000.
     - bench run banks, stream 2, 2, 0, 0, 1, 2, 2, 0, 2, 0
     - passes
   * - 22
     - Held slots first still missed one header per two cycles on the busiest
       bank on 0, 2, 0, 1, 0, 2, 2, 2 (0.445) and 0, 1, 2, 2, 2, 1 (0.452),
       and 102 of 3,800 patterns fell short of min(1, 0.5 / share), where
       lowest-first missed 709 and oldest-first 2.
     - high
     - Oldest-first, as in row 21. Both streams are in the banks run with a
       floor of 0.49 on the busiest bank.
     - bench run banks
     - passes
   * - 23
     - Among held slots the lowest won, so a high held slot of a saturated
       bank waited as long as the stream lasted (slots 9 to 11 for 8,896
       cycles on the stream of three headers of bank 0 and one of another).
       Lowest-first did the same.
     - medium
     - Oldest-first bounds a dirty slot's wait by the older dirty slots and
       the cycles its bank is read. The review of rows 25 and 26 measured 18
       cycles at most.
     - review harness only; the bench bounds no wait
     - passes
   * - 24
     - The bench did not see two faults in the held bit (not cleared when a
       bypass cleans the slot, and set on the slot that merge B updates).
     - low
     - None, because the held bit was dropped. The oldest-first order has
       immediate assertions, each seen to fail on a matching fault.
     - bench run banks with the tracker's assertions
     - passes
   * - 25
     - The tracker's Murphi model gave merge B's result the write port ahead
       of the dirty slots, where the RTL writes a dirty slot first and lets
       the result go straight to its bank only when none can be written. The
       model never reached a clean slot turning dirty because a write-back
       took the port, which is the case the age order records.
     - medium
     - The model now gives dirty slots the port first and leaves out the slot
       that merge B updates, as the RTL does. It finds no error in 2,544,771
       states (Kastelruth-RTE model checking).
     - ``make model``
     - passes
   * - 26
     - The specification still gave the lowest-first rule, and the RTL freeze
       table had no row for the change.
     - low
     - The Hazard tracker rule, Slots and throughput, the freeze table and
       the Verification table give the oldest-first order.
     - none needed
     - done
