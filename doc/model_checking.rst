Model checking
==============

The transport protocol and the hazard tracker are checked as two small
Murphi models before their RTL is written. Each model is cut to the
smallest size at which requests still collide, and the checker explores
every reachable state of it. The protocol model contains one sender and the
receiver, joined by lossy links. The tracker model contains the pipeline
from ingress to merge B, clock cycle by clock cycle. This page tells you what
each model covers, what it leaves out, what had to be decided to write it,
and what its counterexamples became.

Running the models
------------------

You run both models with ``make model`` from the repository root. The
target needs rumur (Debian package ``rumur``), generates C under
``build/murphi/``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs each
verifier on 2 threads with a limit of 300 s. A missing tool, a crash, a
time-out or an error fails the target. The target also runs the tracker
with the unfixed free rule of design review finding 6 and fails unless that
run stops on the slot ownership invariant. The log of each run is kept in
``build/murphi/NAME.log``.

The figures below come from ``make -f model/murphi/murphi.mk model``, the
fragment that ``make model`` includes, on 2 threads with rumur 2025.02.02.
The times are those that rumur reports. The whole target took 2 min 39 s,
including the liveness checks and the compilation. The tracker's row is that
of ``make model-tracker`` after the write port was given to dirty slots
first, as in the RTL. The race configuration
stops at a different state count on each run, because the two threads
explore in a different order.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``protocol``
     - 1,088,018
     - 12,272,071
     - 43 s
     - No error found
   * - ``tracker``
     - 2,544,771
     - 7,371,844
     - 95 s
     - No error found
   * - ``tracker_free_race``
     - 300
     - 415
     - below 1 s
     - Invariant "every header in flight owns its slot" failed, as required

Protocol model
--------------

``model/murphi/protocol.m`` contains one connection. A sender sprays
packets over two planes, and each plane holds up to two packets and
delivers or loses them in any order. The receiver classifies each packet
by the data header table of the interface specification, places it, sets
its bit in the circular bitmap, advances the window and decides the
selective acknowledgment or the read re-request. Acknowledgments go
through a one-entry coalescing queue, in which a newer one replaces the
queued one, and then over a return link of two entries that loses and
reorders them. The host posts receive regions in band, by extension or as
the next region under the post rule. A start state is taken for write
data and one for read responses, each with a first region of one or two
packets.

.. list-table::
   :header-rows: 1

   * - Item
     - Engine
     - Model
   * - PSN space
     - 2^24
     - 8
   * - Window and bitmap
     - 128
     - 2
   * - Old duplicate, ``(expected - psn) mod`` space
     - 1 to 2^23
     - 1 to 4
   * - Transfer
     - any length
     - 4 packets at PSN 6, 7, 0, 1, two messages of 2
   * - Sender's outstanding packets
     - the window
     - 3, so that a packet can arrive ahead of the window
   * - Coalescing threshold, reorder distance
     - register 3
     - 2 and 1
   * - Region post
     - any length
     - 1 or 2 packets, or an extension by 1

The PSN arithmetic is the engine's with a smaller modulus. Every difference
is taken as ``(a - b + 8) mod 8``, a window bit is addressed by the PSN
modulo the window, and old and ahead are told apart at half the space, as
with 2^24. The transfer is no longer than half the space, which stands for
the packet lifetime of the fabric, so an old packet can never look new.

The model checks the following. Every packet is placed exactly once, in
the region first posted over it, at ``(psn - first) mod 8``. Every packet
before ``expected`` is placed, a window bit is set exactly when its packet
is placed, no bit is set past ``highest``, and ``highest`` is one past the
last bit set. The classification of each arriving packet as old, ahead or
duplicate agrees with its true position in the transfer. A message that a
state does not expect is an assertion failure: an acknowledgment of a packet
never sent, a bit set for the expected packet or beyond ``highest``, an
acknowledgment of read responses, and a re-request of a write or of a
response never sent. Progress is a rumur liveness property, which requires
that from every reachable state the transfer can still complete. That is
the sender holding an acknowledgment of all four writes, or the receiver
holding all four read responses. The property holds for any finite loss,
which is what fair delivery gives.

The model leaves out the MTU shift and the packet length, so every packet
is a full MTU and the region length is counted in packets. It leaves out
the fields that no decision reads (``acked``, ``msn``, ``mtu``, the tag and
the drop counter), configuration reads, close and setting changes, credits,
and the pipeline timing, because the receiver handles each header in one
step. Re-requests have no queue of their own, and one that finds the link
full is lost. Removing the acknowledgment on the last filled hole keeps every
property, because the sender's retransmission recovers without it. The
model therefore shows that the rule is safe, and the testbench must show
that it is needed.

Tracker model
-------------

``model/murphi/tracker.m`` advances the pipeline one clock edge per rule
firing. It contains the 2-entry skid buffer with the same-connection bubble,
the lookup with the CAM and slot allocation, the bank command registers,
the macros, the bank read registers that load only the cycle after their
bank was read, the merge input register, merge A, which takes the slot
register on a hit and the SRAM data on a miss, and merge B, which writes the
slot. The write-back arbiter allows one read and one write per cycle, in
different banks. Merge B's result becomes the write command when the lookup
does not read its bank, and otherwise the slot turns dirty and waits. The
free rule and ``hdr_ready`` follow hazard tracker rules 4 and 5. BIST entry
is a functional reset followed by the zero fill. The source offers a header
of any connection, or none, in every cycle and can raise ``bist_en`` once.

.. list-table::
   :header-rows: 1

   * - Item
     - Engine
     - Model
   * - Connections
     - 2,048
     - 3, connections 0 and 2 in bank 0 and connection 1 in bank 1
   * - Banks
     - 8
     - 2
   * - Slots
     - ``SLOTS``, 11 or 12
     - 3
   * - Context
     - 384 bits
     - the count of headers of the connection, modulo 4
   * - Zero fill
     - 256 cycles
     - one step
   * - BIST entries
     - any number
     - at most one a run

The model checks the following. Every header finds, at merge A, the count
of all headers of its connection accepted before it. A connection has at
most one slot, every header in flight uses a valid slot of its own
connection, and a slot's count equals the headers in flight that use it.
Each bank gets at most one command in a cycle and the engine at most one
write. A clean slot matches the SRAM row, counting a write command that the
macro has not yet sampled. When a connection has no header in flight, its
slot holds the newest context, or, with no slot, the SRAM row does, so no
write is lost once the pipeline drains. Every miss finds a free slot, the
skid buffer never overflows, and no header waits more than 2 cycles in it.
That bound is looser than the RTL's one cycle (Kastelruth-RTE interface,
section Timing at the ports), because the model's ``hdr_ready`` leaves out
the RTL's check that no header waits in the skid buffer, so the one-cycle
bound is not checked here.
``hdr_ready`` is low in every cycle in which the registered ``bist_en``
holds the engine in reset. Reading a register that holds no valid data is
an error in rumur, so a header that took a stale bank register or an empty
slot would also stop the run. Progress is a liveness property, which
requires that from every reachable state ``hdr_ready`` can be high with every
slot free.

The model leaves out egress, the placement output, the acknowledgment and
re-request queues and their credits, which act on ``hdr_ready`` only and so
look like a source that offers nothing. Every header kind reads and writes
the context in the same way, and merge A and merge B only count. A reset by
``rst_n`` is taken only at the start, and ``bist_en`` is not sampled during
the zero fill. The throughput and the sizing of ``SLOTS`` are not checked
here.

Decisions
---------

These choices were made to write the models. The rules among them bind the
RTL.

* The tracker model has three connections where the plan names two. With
  two, a dirty slot never waits beyond the cycle after it turned dirty and
  the slots never run out, so neither the "clean" term of the free rule nor
  the stall of rule 5 would be checked.
* BIST is entered at most once in a run. BIST frees every slot, so a model
  that could always enter it again would pass the liveness check even with
  a slot that is never freed.
* The free rule reads the registered dirty bit and count. A slot is then
  freed no earlier than the cycle after its write command is registered,
  and a later read of the connection samples the macro two edges after the
  write.
* Dirty slots have the write port first, as in the RTL. A dirty slot other
  than the one that merge B updates is written in a cycle in which the
  lookup does not read its bank, and merge B's result goes straight to its
  bank only when no such slot waits. The model tries every dirty slot, so
  any order among them is allowed, the RTL's oldest-first order included.
* A miss takes the lowest-numbered free slot.
* Rule 5 alone keeps the skid buffer within its 2 entries, so ``hdr_ready``
  needs no separate full term.
* ``hdr_ready`` loads 0 at the edge at which ``bist_en`` is sampled high.
  It is then low from the first cycle in which the registered ``bist_en``
  holds the engine in reset.
* In the protocol model the requester keeps no more than a window of read
  responses outstanding, and its read timeout, longer than the lifetime of
  a packet, asks again for everything from the first missing response.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Model and change
     - What failed
     - What it became
   * - Tracker, free rule without the lookup hit (``FREE_RULE_COUNTS_HIT``
       false)
     - A header is accepted 6 cycles after the previous header of its
       connection. Its lookup hits the slot in the first cycle in which the
       slot is clean and unused, and the slot is freed at the same edge. The
       ownership invariant fails at that edge, 9 cycles after the zero fill.
     - Hazard tracker rule 4 as specified. ``make model`` runs this
       configuration and requires the failure. The bench case is
       ``tests/cases/murphi_tracker_free_race.txt``.
   * - Tracker, ``hdr_ready`` cleared by the registered ``bist_en``
     - ``hdr_ready`` stays high in the first cycle of the BIST reset, so a
       header is accepted and then discarded by the reset.
     - The ``hdr_ready`` rule in the list above, checked by an assertion.
       It is covered by the bench case with ``bist_en`` rising in mid-traffic.
   * - Protocol, read timeout removed
     - The last read response is dropped beyond the region, and once the
       host extends the region no later response arrives. The window has no
       hole, so no re-request is sent and the transfer never completes.
     - The engine asks for each hole once and never for a missing tail. The
       requester's read timeout recovers a lost tail or a lost re-request.
       The case is ``tests/cases/murphi_protocol_read_tail.txt``.

The checks were also tried against broken variants, made by hand and not
run by ``make model``. Each of these was caught: no same-connection bubble
(merge A reads a slot not yet written), rule 5 without the "plus one"
(skid buffer overflow), a slot freed while dirty (lost write), merge B
writing while the lookup reads its bank (busy bank), BIST that freezes
instead of resetting the pipeline, a slot of one connection never freed
(liveness), a post that starts the next region while a packet is missing
(wrong index), an old-duplicate range one larger than half the space, and
old duplicates left unacknowledged (liveness).
