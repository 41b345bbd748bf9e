Kastelruth-RTE specification
============================

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC.
The chip has one engine per port. It takes parsed packet headers from the
packet parser at one header per cycle and keeps the receive state of 2,048
sprayed connections in 24 SRAM macros. For each data packet it checks the
PSN against the connection's 128-packet window, sets the packet's bit in the
received bitmap, advances the window and issues a placement descriptor to
the DMA write engine. It sends coalesced selective acknowledgments and read
re-requests to the TX packet builder. Configuration packets arrive on the
header port and pass through the same pipeline, which orders them with
the data headers of their connection.

The block is implemented flat in ASAP7 at 1.0 GHz as one level named
``rte``, with the top module ``rte``.

The ports, field layouts, registers, the handling of each header and what
you see at the ports when requests meet are fixed in Kastelruth-RTE
interface. This document does not restate them.

Data flow
---------

A header enters at the west edge and is accepted into a skid buffer. In the
lookup stage its connection is compared with the slots of the hazard
tracker. On a miss a free slot is allocated and the connection's three words
are read from its bank. Two cycles later the bank's read register holds the
words, and the bank select brings them to the merge input register. Merge A
takes the context from the slot when an earlier header of the connection
has updated it, and from the SRAM data otherwise. Merge A and merge B
together apply the rules of Kastelruth-RTE interface, section Data headers,
or carry out the configuration access. The new context goes back into the
slot and, as soon as its bank is free for a write, into the SRAM. Egress
forms the placement address at the east edge and puts acknowledgments,
configuration responses and re-requests into their queues, which drain to
the TX builder as credits allow.

::

   hdr_ --> ingress --> lookup --> bank command --> banks 0 to 7
                          |                              |
                        slots                       bank select
                          |                              |
                          +---------> merge A <----------+
                                         |
                          slots <---- merge B ----> bank command (write)
                                         |
                                      egress ----> plc_
                                         |
                                         +--> acknowledgment queue --> ack_
                                         +--> re-request queue -----> rrq_

Pipeline
--------

All headers go through the same stages. Edges are counted from the edge
at which the header is accepted (E0).

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Stage
     - Work
   * - E0
     - ingress
     - The header is accepted into the 2-entry skid buffer at the west
       edge. ``hdr_ready`` is a register output and rises only when a slot
       and an entry of each queue are free for the next header.
   * - E1
     - lookup
     - Decode. Compare the connection with all slots. On a miss, allocate a
       free slot and issue the SRAM read. Choose one write-back for a bank
       other than the one read. Register the bank commands.
   * - E2
     - access
     - The bank commands reach the macros, which sample address, enables and
       write data.
   * - E3
     - read register
     - The bank that was read captures its 384 bits in its read register,
       which is placed in the bank's channel.
   * - E4
     - bank select
     - OR of the eight offered words into the merge input register, three
       inside each east cluster and then four. Only the bank read in E2
       offers its word. The tracker selects the
       context of the header's slot into the slot context register.
   * - E5
     - merge A
     - Select the context from the slot context register or from the SRAM
       data. Window checks, bit test, packet index ``(psn - first) mod
       2^24``, the first received packet after ``expected`` for the window
       advance.
   * - E6
     - merge B
     - Window advance, acknowledgment and re-request decisions, index
       shifted by the MTU and checked against the region length,
       configuration access. The result is written into the slot and, when
       no older dirty slot can be written and the lookup does not read the
       same bank, registered as the write command.
   * - E7
     - egress
     - 64-bit add of base and shifted index into the ``plc_`` output
       register at the east edge. Length of the first hole for a
       re-request. Entries into the acknowledgment and re-request queues.

After acceptance a header can wait only for the same-connection bubble.
All other stalls (slots, queue entries, credits) act on ``hdr_ready``
before a header is accepted.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Module
     - Work
   * - Ingress
     - ``rte_ingress``
     - Skid buffer, registered ``hdr_ready``, same-connection bubble,
       reservation of slots and queue entries, counts of unreserved queue
       entries
   * - Hazard tracker
     - ``rte_tracker``
     - ``SLOTS`` update slots with connection compare, allocation, hit
       counts, dirty bits, the free rule and the write-back arbiter
   * - Bank command
     - ``rte_bank_cmd``
     - Registers one read and one write per cycle, with the zero fill and
       BIST commands selected ahead of the registers
   * - Banks
     - ``rte_bank`` (8)
     - Three macros, the bank read register, BIST comparators and fail
       flags
   * - Bank select
     - ``rte_bank_select``
     - OR of the offered bank words into the merge input register
   * - Merge A
     - ``rte_merge_a``
     - Context select, window checks, bit set, packet index
   * - Merge B
     - ``rte_merge_b``
     - Window advance, hole search, acknowledgment and re-request
       decisions, MTU shift and region check, configuration access, settings
       and drop counter
   * - Egress
     - ``rte_egress``
     - Placement address and output register, queue entries
   * - Acknowledgment and re-request queues
     - ``rte_link_queue`` (2)
     - Entries, coalescing of selective acknowledgments, the register of
       released entries, credit counters and link output registers
   * - Reset and zero fill
     - ``rte_reset``
     - Functional and credit resets, zero fill sequencing, engine ready
   * - Memory BIST
     - ``rte_bist``
     - March C- controller for all 24 macros

The SRAMs are used through the wrapper ``rte_sram`` and the clock gates
through ``rte_clock_gate``.

Ingress
~~~~~~~

The skid buffer sits at the west edge to take the header input budget. It
holds two headers because ``hdr_ready`` is registered and one more header
can arrive after the engine decides to stop. Ingress inserts one bubble when
the next header has the same connection as the header in lookup (tracker
rule 2). It raises ``hdr_ready`` for the next cycle only when tracker rule 5
holds and each queue still has an unreserved entry after this cycle's
reservation. The kind of the next header is not known when ``hdr_ready`` is
computed, which is why both queues are checked. An accepted read response
reserves an entry of the re-request queue, and all other headers reserve
one of the acknowledgment queue.

Ingress keeps its own count of the unreserved entries of each queue. The
next state of ``hdr_ready`` then depends only on ingress registers, the
header pins, the tracker's slot state, the engine ready and functional
reset registers and the ``rst_n`` and ``bist_en`` pins, and no path from
the header pins reaches the queues at the east edge within one cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 16 31 31

   * - Register
     - Reset value
     - Charged
     - Credited
   * - ``ack_unreserved``
     - ``ACK_DEPTH``
     - by 1 when a header other than a read response is accepted
     - by the acknowledgment queue's ``released``
   * - ``rrq_unreserved``
     - ``RRQ_DEPTH``
     - by 1 when a read response is accepted
     - by the re-request queue's ``released``

Each queue's ``released`` register holds the number of entries that the
queue released in the previous cycle, 0 to 2: a reservation that egress
frees without making an entry, and an entry sent on the link. A count sees
a release one cycle after the queue, so it is never above the entries of
its queue that are neither valid nor held by a header in flight, and no
entry is ever committed twice. Note that after the queue was full,
``hdr_ready`` rises one cycle later than a count kept in the queue would
allow. The counts and ``released`` are cleared by the functional reset.

Hazard tracker
~~~~~~~~~~~~~~

A slot holds one connection number, its newest 384-bit context, a count of
the headers in flight that use it, and a dirty bit. A connection has at most
one slot. Each slot register loads only from merge B, through its own clock
gate.

1. A header that hits a slot does not read the SRAM. At E4 the tracker
   copies the slot's context into the slot context register, which merge A
   reads.
2. Two headers of one connection enter lookup at least two cycles apart.
   When merge B writes the slot in the cycle the copy is made, the slot
   context register takes merge B's result instead. The loop from merge A
   through merge B to the slot context register and back to merge A is
   therefore two registers long, so a header sees the update of a header
   two cycles ahead of it without a bubble.
3. There is one read and one write per cycle, to different banks. A read
   wins its bank, and a dirty slot waits for a cycle in which its bank is
   not read.
4. A slot is freed in a cycle in which it is clean, no header in flight uses
   it, and the header in lookup does not hit it. The count of headers in
   flight includes that hit. A later read of the connection therefore
   samples the macro at least one edge after the write.
5. Ingress keeps ``hdr_ready`` low unless a slot is free for every header
   that has been accepted and not yet looked up, plus one.

Older dirty slots go first. In each cycle the dirty slot that turned dirty
earliest, among those whose bank is not read, is written back. Each slot
keeps the set of slots that were dirty when it turned dirty
(``dirty_before``). A slot turns dirty only when merge B's result cannot be
written in its own cycle, so at most one slot turns dirty per cycle and any
two dirty slots are in order. A dirty slot that takes a new result keeps its
place. When no dirty slot can be written, merge B's result is registered as
the write command in the same cycle unless the lookup reads its bank, and
the slot is then clean at once. Otherwise the result waits in its slot,
which is dirty. A slot is busy from E1 until its write command is
registered. A header stops using its slot when merge B writes its result
into it. Rule 4 is the free rule. Without its hit term, a slot freed at its
write edge loses the update of a header that hits it in that cycle.

Bank command and banks
~~~~~~~~~~~~~~~~~~~~~~

The bank command registers take the read and the write chosen in lookup, or
the zero fill, or the BIST command. The three sources are selected ahead of
the registers, and only wire lies between the registers and the macro
pins. Each bank has its own enable, write enable and address register. One
write data register of 384 bits fans out to all eight banks. A read enables
all three macros of its bank without writing, and a write writes all three.

Each bank read register is clocked through a clock gate and loads only in
the cycle after its macros were read and holds its value otherwise. It is
the first register after the macro read pins, and the BIST comparators read
it rather than the pins.

Bank select, merge A and merge B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank select has the whole E4 cycle for the distance from the farthest
bank. Each bank offers its read register's word only in the cycle after the
register loaded, through a flag register and an AND gate in the bank's
channel, and offers zero otherwise. While the engine is in use one bank is
read per cycle, so at most one word is offered and the select is an OR. In
the few cycles after BIST, whose reads cover all eight banks at once, the
OR of several words can reach the register, but no header is in merge A
then, because the zero fill keeps ``hdr_ready`` low. Banks 1 to 3 and 5 to 7 are
first combined inside their cluster, so four 384-bit buses reach the final
OR. A header that hits a slot reads no bank, and the merge input register
then holds zero, which merge A does not use.

An earlier design steered an 8:1 multiplexer by the header's bank number
from the tracker. The select then crossed the die from the tracker to the
east clusters and the data crossed back in the same cycle, and in run r06
that path missed setup by 152.6 ps at SS. With the flag in each channel,
only the data crosses the die.

Merge A forms the packet index ``(psn - first) mod 2^24`` so that E7 holds
only the 64-bit add. Merge B shifts the index by the MTU and checks it
against the region length before the bit is set for good, which keeps a
packet that cannot be placed out of the window. The coalescing threshold,
the reorder distance and the drop counter are registers of merge B.
Configuration accesses are carried out in merge B on the context of their
connection, in acceptance order with the data headers.

Egress and queues
~~~~~~~~~~~~~~~~~

Egress adds the base and the shifted index into the ``plc_`` output register
and, in the same cycle, pushes any acknowledgment, configuration response or
re-request and releases the header's reservation. Both queues are instances
of one module, and each registers the entries it releases for the counts in
ingress. An entry leaves when the queue holds one and the link has a
credit. A selective acknowledgment replaces a queued selective
acknowledgment of its connection in place unless that entry leaves in the
same cycle. Queue entries are clocked through clock gates, and the link
output registers sit at the east edge.

Reset and zero fill
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``bist_en`` are registered at the south edge, and the resets
below are made from them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Asserted
     - Acts on
   * - Functional
     - While ``rst_n`` is low, for one cycle after it rises, and while the
       registered ``bist_en`` is high
     - Skid buffer, tracker, queues, pipeline valid bits, settings, drop
       counter and output valid registers
   * - BIST
     - While ``rst_n`` is low and for one cycle after it rises, and at the
       start of a test for the fail flags
     - BIST controller, ``bist_done`` and the fail flags
   * - Credit
     - While ``rst_n`` is low and for one cycle after it rises
     - The two credit counters only

The zero fill starts when the functional reset ends. It writes zeros into
one row of all 24 macros per cycle for 256 cycles. The engine is ready when
it is out of reset, out of BIST and the fill is done, and only then can
ingress raise ``hdr_ready``. Registers that carry only data have no reset.

Memories
--------

There are 24 ``fakeram_256x128`` macros (16.72 x 84 um, all pins on one long
edge on M4), each behind ``rte_sram``. Bank ``b`` holds the connections with
``conn[2:0] == b`` at row ``conn[10:3]``. Within a bank, macro 0 holds the
sequence word, macro 1 the message word and macro 2 the bitmap word, whose
fields are given in Kastelruth-RTE interface, section Connection state.
Inside the engine the three words travel as one 384-bit context with the
sequence word in bits 127:0, the message word in bits 255:128 and the bitmap
word in bits 383:256.

The bitmap is circular, so advancing the window clears the bits that leave
it and shifts nothing. Macro instances are reached as ``u_seq``, ``u_msg``
and ``u_bmp`` inside each bank, and the flow finds them by these names.

Clocking, reset and modes
-------------------------

There is one clock, ``clk``, and one reset, ``rst_n``, active low and
synchronous to ``clk``. Flops have a synchronous reset or none, because
the ASAP7 scan flop ``SDFHx*`` has no asynchronous reset. There is no clock
domain crossing.

.. list-table::
   :header-rows: 1
   :widths: 14 50 16

   * - Mode
     - Case analysis
     - ``clk`` period
   * - ``func``
     - ``scan_en = 0``. ``bist_en`` has no case value.
     - 1.0 ns
   * - ``shift``
     - ``scan_en = 1``, ``bist_en = 0``
     - 10 ns
   * - ``bist``
     - ``scan_en = 0``, ``bist_en = 1``
     - 1.0 ns

Because ``bist_en`` has no case value in ``func``, its path from the pin to
its register, and from that register into the resets and the BIST select,
is timed at 1.0 GHz. A case value would leave that input untimed in all three
modes.

Setup and hold are signed off in every mode at SS (0.63 V, 100 C), TT and
FF, with 30 ps setup and 8 ps hold uncertainty and 5% OCV. Every register's
clock pin must see at most 60 ps of slew at TT. The macros have only a typical
view and carry a 10% derate, and timing figures through a macro are
estimates.

``clk`` enters at the middle of the south edge. The register tree is built
by CTS from SLVT buffers, with the clock wire RC taken from M5 and a
non-default rule on the root. The macro clock pins are taken off that tree
before it is built and get a branch of their own, planned to arrive 60 ps
before the mean of the registers. The lead is there for the macros' 50 ps
hold at their command pins, where a command path then needs almost no delay
of its own. It is paid for by the command paths. The read path into the
bank read register keeps about 600 ps of slack with or without the lead.

The built branch leads by less than planned. On run r14's final layout the
own clock report gives the figures below, from the routed parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Macro lead
     - Command pins, setup
     - Command pins, hold
     - Read pins, setup
   * - SS
     - 47.4 ps
     - 144.0 ps
     - 50.6 ps
     - 649.3 ps
   * - TT
     - 37.0 ps
     - 340.7 ps
     - 25.8 ps
     - 669.1 ps
   * - FF
     - 31.2 ps
     - 455.1 ps
     - 12.2 ps
     - 678.5 ps

The macros' branch starts at a root buffer on the clock port's net, so that
it shares nothing with the register tree below the port. Each macro has its
own chain of ``BUFx12`` repeaters along the central band and up or down its
pin edge. The first repeater stands beside the root, so that the root's load
does not change when one chain changes, and the last stands beside the
25 fF clock pin. The flow sets each chain's length from the estimated
arrival and keeps the length that comes closest to the target. Every bank
reaches the target within about 16 ps. With ``BUFx4`` repeaters the far
banks could not, because a repeater costs more delay than the wire it
shortens.

After the tree the scan chains are stitched again, so that consecutive
flops share a clock leaf wherever possible. The chains keep their ports,
strips and lengths, and the shift paths then need far fewer hold buffers.

The port budgets count from the registers' mean clock arrival, so the
registers on port paths are then brought near that mean. One that is more
than 15 ps off at SS moves to the nearest leaf, within 40 um and fed from
the same clock gate or the same ungated tree, whose registers arrive within
6 ps of the mean. When late registers are left, the leaves that hold them
move from the net they hang from to a separate branch, fed from two levels
higher in the tree. The branch is a chain of ``BUFx12`` repeaters, at most
80 um apart, from beside the feeding net's driver to the leaves. While the
leaves are still late, the branch is rebuilt one level higher. It never
starts above a clock gate, so every register stays behind its gate. A late
register at the head of a gated tree gets a new leaf buffer on the gate's
output. Where a branch inside a gated tree would have to start at the
gate's output, and the registers behind the gate are more than 15 ps late
on average, the gate itself moves instead. It takes the place of a leaf on
a branch of the tree that feeds it, so its registers come earlier together
and stay behind it. Registers that are early after these steps get a delay
buffer in front of their clock pins. Sign-off allows 50 ps (5% of the
period). The 15 ps window leaves room for the routed wires, which moved
these registers by -22 to +25 ps against the estimate in run r06.

The clock is routed on M4 to M7, whose resistance is close to the M5 value
that the tree is built for; the signals use M2 to M7.

The routed ECO routes every net again, the clock included, so its hold
margin of 10 ps can be used up, and a leaf can come out slower than the tree
was built for. The patch stage (``flow/eco_patch.tcl``) closes these on the
routed database at SS, TT and FF. A leaf driver whose registers see more
than 54 ps at TT is replaced by the next larger size, up to three steps.
Hold is then repaired to a 2 ps margin with ``scan_en`` free, and only the
nets of the new and resized cells are routed again, so every other wire
stays as routed.

Test
----

Scan
~~~~

Plain flops are replaced by ``SDFHx*`` after synthesis and stitched by
location into 24 chains whose lengths differ by less than 10%. The chains
invert, because ``SDFHx*`` has only a QN output. The clock gates are
``ICGx*_ASAP7_75t_L`` cells behind ``rte_clock_gate``, with ``SE`` on
``scan_en``. There are gates for each slot, each bank read register and the
entries of both queues. The macros are not in the chains and are covered by
memory BIST.

Memory BIST
~~~~~~~~~~~

The controller runs March C- (10N) at speed on ``clk``, on all 24 macros at
once with one operation per cycle, first with a checkerboard background and
then with a solid background. Its command enters the bank command registers
through the select ahead of them and adds nothing at the macro pins. Two
cycles after each read command the controller gives the expected word. Each
bank compares its read register with it and sets a sticky fail flag for the
macro. No BIST or scan logic lies between a macro's read pins and the bank
read register. The solid background runs last, and its final elements leave
all rows zero. The zero fill still runs after the test as after reset.
The BIST paths are timed in ``func`` and ``bist`` at 1.0 GHz.

Floorplan
---------

The core is planned at 400 x 200 um inside a 404 x 204 um die, with the long
side east-west. The outline was sized once, at RTL freeze, from the frozen
netlist at 54% utilization and near 2:1: the standard-cell area, plus the
growth of the scan flops and 25% for taps, the clock tree and repair, plus the
macros, divided by 0.54. It is now fixed, and the floorplan script takes the
core as two numbers in its settings instead of recomputing it. The core
height was chosen so
that the north macros stand on the 2.16 um grid that puts their M4 pins on
the routing tracks, and a 2.16 um margin surrounds the core. The south
macros are mirrored in y, which moves their pins half a track, so they
stand 24 nm above the core edge to bring the pins back onto the tracks. For
the frozen RTL this gives a core of 406.242 x 203.040 um in a 410.562 x
207.360 um die (run r05), with the keep-out at x 121.8 to 151.9 um and y
88.6 to 118.8 um in die coordinates.

::

    y=200 +----------+----------------------+--------------------------------+
          | NW       |                      | NE: banks 1, 2, 3              |
          | bank 0   |  ingress path,       | 9 macros                       |
    y=116 +----------+  lookup, BIST        +--------------------------------+
     hdr  | ingress  |     +----+           |  slots, merge, bank select,    |  ack
          | band     |     | KO |           |  egress band                   |  rrq plc
    y=84  +----------+     +----+           +--------------------------------+
          | SW       |                      | SE: banks 5, 6, 7              |
          | bank 4   |                      | 9 macros                       |
    y=0   +----------+----------------------+--------------------------------+
          x=0      x=65   test, clk, rst_n pins   x=190                    x=400

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - Core coordinates (um)
     - Contents
   * - NW cluster
     - x 0 to 65, y 116 to 200
     - Bank 0, 3 macros
   * - SW cluster
     - x 0 to 65, y 0 to 84
     - Bank 4, 3 macros
   * - NE cluster
     - x 190 to 400, y 116 to 200
     - Banks 1 to 3, 9 macros
   * - SE cluster
     - x 190 to 400, y 0 to 84
     - Banks 5 to 7, 9 macros
   * - Ingress band
     - x 0 to 65, y 84 to 116
     - Skid buffer and ``hdr_ready`` register
   * - Centre region
     - x 65 to 190, y 0 to 200
     - Ingress path, lookup, bank command, BIST, reset
   * - Egress band
     - x 190 to 400, y 84 to 116
     - Slots, merge, bank select at the west end, egress and queues at
       the east end
   * - Keep-out
     - x 118 to 148, y 85 to 115
     - Nothing below M8

The keep-out (KO in the picture) is the chip's thermal sensor site, a 30 um
square centred at one third of the die's width and at half its height. No
rows, cells, signal wires or supply metal below M8 enter it, and only the M8
and M9 straps cross it. It lies inside the centre region with about 50 um of free core to its
west, 40 um to its east and 85 um above and below. The header bus passes
it above or below.

The routing blockages of M1 to M7 over the keep-out are drawn 0.2 um wider
on every side from the floorplan to the routed ECO, and the final stage sets
them back to the keep-out itself before it writes the database and stream.
The router left line ends 69 nm from these blockages, under the 0.072 um
that M5 and M7 keep to a wide shape, in every routed stage of runs r19 and
r20 that had a marker; the margin puts such a line end 269 nm from the
keep-out. Rows and cells already stop 0.54 um off the keep-out.

Macros sit flush with the core edges, in facing pairs around 15 um channels.
The channels hold each bank's read register, BIST comparators and hold
buffers, and are wide enough for taps. A macro without a partner faces the
centre region. North clusters use R0 and MY, and south clusters MX and R180,
so that ``rd_out`` (the lower 37 um of the pin edge) faces the central band.
The slots, merge and bank select sit at the west end of the egress band,
near the centroid of the banks. The farthest bank read register is about
220 um from the bank select.

The edge of each port is given in Kastelruth-RTE interface, section Ports.
The pins of an edge are centred on the band that carries their logic, and
``clk`` enters at the middle of the south edge. Signals route on M2 to M7.
Pin layers and order are given in the LEF of the hand-off views.

RTL freeze
----------

The RTL is frozen at commit 380a742, where its sources last changed. The
frozen design synthesizes to 46,685 cells (7,575 um2) with 14,946 flops. At
54% utilization the floorplan script gives it a core of 406.242 x 203.040 um
in a die of 410.562 x 207.360 um, which is 85,134 um2 (run r05). A later
change to the RTL needs a reason from a report, a review or a failing test,
and is listed here with that reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Bank select as an OR of offered words (see Bank select, merge A and
       merge B)
     - Run r06's worst setup path at SS (-152.6 ps) ran from the tracker's
       bank number to the 8:1 select at the east clusters and back west in
       one cycle. The function and the latency are unchanged.
   * - Counts of unreserved queue entries in ingress, credited one cycle
       after a queue releases an entry (see Ingress)
     - The worst setup path at SS in run r10's global-route estimate
       (-134.5 ps) ran from the header pins to the queues' counts of
       unreserved entries at the east edge and back to ``hdr_ready`` in one
       cycle. A released entry now reaches ``hdr_ready`` one cycle later.
       The placement latency, the full-rate throughput and the workload
       figure are unchanged. One spare queue entry is left for an entry that
       waits for a credit, where two were left before (see Queue depth).
   * - Write-back of the oldest dirty slot whose bank is not read, where
       the lowest was taken before (see Hazard tracker)
     - The shared-bank streams of bench run banks failed. With three
       headers of bank 0 and one of another bank, bank 0 took 0.457 headers
       per cycle where the requirements ask for one per two cycles (see
       Slots and throughput). The order adds 144 flops, and synthesis
       gives 46,238 cells where it gave 45,379. The function and the
       latency are unchanged.

Power
-----

Each rail has the same grid, in four parts from the bumps down.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Layout
   * - M9 straps
     - 1.6 um wide, north to south over the whole die, one VDD and one VSS
       strap in every 10.8 um. The bumps feed them.
   * - M8 straps
     - 0.18 um wide, one over every rail position on that rail's net, so
       that they alternate at the 0.27 um row pitch. They run across the
       whole core, over the macros and the keep-out too, and each crossing
       with an M9 strap of the same net has 14 V8 cuts.
   * - Rail stacks
     - Two stacks 0.144 um apart (four M3 tracks), each with one cut on
       every level from M2 to M8, at every crossing of a rail with an M9
       strap of its net outside a 0.54 um halo around each macro. Where a
       rail ends more than 5.4 um from such a pair, one more pair stands
       2.7 um in from the end.
   * - Macro stacks
     - One cut on each level from M4 to M7 on every M4 supply pin, a quarter
       of the pin's length in from either end. Each stack steps along M7 to
       the nearest M8 strap of its net.

Every M8 strap lies over rails of its own net only, so no M8 strap blocks a
stack of the other net, and the M8 straps carry the current of each bump to
every M9 strap, not only to those under its pad. The stacks use the kit's
single-cut vias, and the rail stacks stand on the M3 tracks. Their landings
lie along each layer's routing direction and are grown to the layer's
minimum area along that direction, so a rail stack closes one M3 track.
Below M8 there is no other supply metal, and in the keep-out there is none
below M8 at all.

The IR check feeds each rail at the bump sites, 50 um apart, on the M9
straps under each 16 um pad. The limit is a static drop of 3% on each rail,
21 mV at the 0.70 V typical supply. Sign-off counts each macro at its
Liberty power at the workload's activity plus the 3 mW of an active macro,
which is 5.8 mW or 8.3 mA, and the 24 macros draw 140 of the 172 mW. The
drop from a feed point to a supply pin is budgeted in the shares below.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Share
     - Path
     - Budget (mV)
     - Budget (%)
   * - Mesh
     - M9 and M8 straps and their V8 cuts, from the feed points to the top
       of a stack
     - 7
     - 1.0
   * - Stack
     - One pair of rail stacks, or the stacks of a macro's pins
     - 4
     - 0.6
   * - Rail or pin
     - M1 and M2 rails from a stack to a cell, or a macro's M4 pin from its
       stacks
     - 5
     - 0.7
   * - Margin
     -
     - 5
     - 0.7
   * - Limit
     -
     - 21
     - 3.0

The mesh share is set by the bumps. At sign-off's 0.40 ohm/sq for M8 and
M9, the M8 straps make a sheet of 1.2 ohm/sq east to west and the M9 straps
one of 2.7 ohm/sq north to south. Under an east cluster about 9.4 mA enter
at each bump site (nine macros over about eight sites), and the die's west
edge lies 50 um from the first column of VSS bumps. These two places take
the largest mesh share.

A single rail stack has 74 ohm (17.2 ohm a cut on V2 and V3, 11.8 on V4
and V5, 8.2 on V6 and V7), and a pair 37 ohm. A pair carries the cells of at
most 10.8 um of one rail, up to about 85 uA beside the largest clock
buffers, or 3.1 mV. The 109 VDD pins of a macro have 218 stacks of about
42 ohm in parallel, which carry its 8.3 mA with 1.6 mV. M1 and M2 rails in
parallel have 28 ohm/um, and no point of a rail is more than 5.4 um from a
stack. An M4 pin has 5.1 ohm/um, and no point of it is more than 4.2 um
from a stack.

Sizes and margins
-----------------

All figures in this section are planned or estimated. None has been
measured yet.

Clock rate
~~~~~~~~~~

One 100-byte wire slot is 800 bits, which takes 1.0 ns at 800 Gb/s. One
header per cycle at 1.0 GHz therefore keeps up with the port even when all
packets are as small as a wire slot.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The macros take 24 x 16.72 x 84 um = 33,708 um2. The requirements estimate
45,000 to 55,000 cells over 6 to 12 slots, about 1,700 cells per slot. At
8 slots the plan counts about 50,000 cells and 9,000 um2 after scan, clock
tree and repair, which is 0.18 um2 per cell. Two more slots add about 3,300
cells, which brings ``SLOTS = 10`` to about 53,300 cells and 9,600 um2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Share of the core
   * - Macros
     - 33,708
     - 42%
   * - Standard cells (estimated)
     - 9,600
     - 12%
   * - Total
     - 43,308
     - 54%
   * - Core, 400 x 200 um
     - 80,000
     - 100%

The 400 x 200 um core is 2:1 and gives 43,308 / 80,000 = 54%. The built
outline was sized by the same rule from the frozen netlist and is fixed (see
Floorplan). Its die area of 85,134 um2 is the specification's limit for the
outline (at most 85,135 um2).

The final layout is held to 53% to 55.0% by the layout check, taps
counted and fill and decaps not. Placement sizes its repair buffers on
estimates, and the routed ECO sizes them down where the routed timing
leaves 50 ps of setup slack at SS and the slew at their loads stays under
256 ps. In run r15 this took 7,908 of 16,074 buffers from 1,964 to
1,287 um2, and the final layout from run r14's 55.1% to 54.3%.

Stage budget
~~~~~~~~~~~~

The budget per stage at SS is worked from the ``SDFHx1`` and ``ICGx1``
tables of the SS Liberty, at a 40 ps clock slew, an 80 ps data slew and
about 6 fF of load.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - To a D pin (ps)
     - To a gate enable (ps)
   * - Clock period
     - 1,000
     - 1,000
   * - Setup uncertainty
     - -30
     - -30
   * - Setup (``SDFHx1`` D, ``ICGx1`` ENA)
     - -35
     - -45
   * - Gate clock pin ahead of the flops' mean
     - 0
     - -80
   * - Left for the launch path
     - 935
     - 845
   * - After 5% late derate (divide by 1.05)
     - 890
     - 805
   * - ``SDFHx1`` clock-to-output
     - -95
     - -95
   * - Derate on clock branches below their common point
     - -10
     - -10
   * - Logic and wire
     - about 785
     - about 700

With ASAP7 LVT gates at 15 to 30 ps each at SS, this is about 20 to 25
gate levels a stage, including wire.

Port and macro paths
~~~~~~~~~~~~~~~~~~~~

The outside budgets of each port group are given in Kastelruth-RTE
integration notes, section Ports. They leave these paths inside the block,
with the same setup, clock-to-output and derate as above.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Path
     - Arithmetic (ps)
     - Inside (ps)
   * - ``hdr_data`` pin to skid buffer
     - (1,000 - 400 - 30 - 35) / 1.05
     - about 510
   * - ``hdr_ready`` register to pin
     - (1,000 - 400 - 30) / 1.05 - 95
     - about 450
   * - ``plc_`` register to pin
     - (1,000 - 450 - 30) / 1.05 - 95
     - about 400
   * - ``ack_`` and ``rrq_`` registers to pins
     - (1,000 - 550 - 30) / 1.05 - 95
     - about 300
   * - ``ack_credit`` and ``rrq_credit`` pin to register
     - (1,000 - 550 - 30 - 35) / 1.05
     - about 365
   * - ``rst_n`` and ``bist_en`` pin to register
     - (1,000 - 500 - 30 - 35) / 1.05
     - about 415
   * - ``bist_done`` and ``bist_fail`` register to pin
     - (1,000 - 500 - 30) / 1.05 - 95
     - about 350
   * - Bank command register to macro pins
     - (1,000 - 30 - 60 - 1.1 x 50) / 1.05 - 95
     - about 720
   * - Macro read pins to bank read register
     - (1,000 + 60 - 30 - 35 - 1.1 x 218) / 1.05
     - about 720

The input and output registers of each port group sit at its edge because
of these figures. The bank command path has to cover up to 300 um of wire
and the per-bank address select, and loses 60 ps to the early macro clock.
The read path gains those 60 ps and only has to reach the register in the
bank's channel. The early clock also covers the macro hold of 1.1 x 50 =
55 ps. A command path then needs only 55 - 60 + 8 = 3 ps of its own delay
to meet hold with the 8 ps uncertainty. The macro figures rest on the
typical-only macro view and are estimates.

Latency
~~~~~~~

A header that goes straight from the skid buffer to lookup issues its
placement from the register loaded at E7, so ``plc_valid`` is high 8 cycles
after the cycle of acceptance. The only wait after acceptance is the
same-connection bubble, at most one cycle in the skid buffer, because
ingress keeps ``hdr_ready`` low while a header waits there, so no header
waits behind another.
The worst case is therefore 8 + 1 = 9 cycles, equal to the limit of 9.
There is no spare cycle, and any stage added for distance must be taken out
of the pipeline elsewhere.

Slots and throughput
~~~~~~~~~~~~~~~~~~~~

With merge B's result taken straight to the write command, a slot is busy
from E1 to E6, which is 6 cycles, and 6 slots are busy at one header per
cycle. Rule 5 keeps 2 more free at that rate, one for the header in the skid
buffer and one for the header that the registered ``hdr_ready`` may still
admit. Full rate with no write-back wait therefore needs 6 + 2 = 8 slots.

A write waits when the lookup reads its bank in the same cycle, which
happens when the header five cycles behind it misses in the same bank. In a
five-bank rotation of distinct connections (banks 0, 1, 2, 3, 4, 0, ...) this
holds for each header. Each write-back then waits one cycle, and a slot is
busy 7 cycles. One header per cycle then needs 7 + 2 = 9 slots. The
requirements ask for one header per cycle whenever successive headers use
different banks, which includes the five-bank rotation. Fewer than 9 slots
therefore do not meet them. ``SLOTS = 12``, the top of the accepted range of
6 to 12, was set from the first synthesis (run r01), whose 45,639 cells at
12 slots came nearest the planned 50,000.

With uniform traffic over all connections, a write meets a read of its bank
about one cycle in eight. At full rate one result arrives and at most one
write leaves per cycle. A wait is made up only in a cycle without a new
result, and waiting writes build up in the ``SLOTS - 8`` spare slots. Their
number grows only in a cycle in which the new result and all waiting writes
are blocked by the read, and ``hdr_ready`` falls when it exceeds the spare
slots. The throughput of at least 0.95 headers per cycle is measured by
bench run workload.

Within one bank each header needs one read cycle and one write cycle of
that bank, so one header per two cycles is the most a single bank gives. A
stream in which the busiest bank has a share ``s`` of the headers therefore
runs at no more than min(1, 0.5 / s) headers per cycle. The busy bank
reaches its rate only when each of its writes takes a cycle in which it is
not read, and no write of another bank takes that cycle.

The write-back takes the oldest dirty slot because the lowest one missed
this rate on mixed streams. A result of a lightly used bank that waited in a
low slot was written in a cycle that the busy bank needed for its own write.
The busy bank's dirty slots then built up until ingress found no free slot,
and some of them waited for thousands of cycles. With the oldest dirty slot
first, each dirty slot is written in turn. The table gives the streams of
bench run banks over distinct connections, in headers per cycle over a
window of 1,600 cycles, for the whole stream and for its busiest bank.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Banks of the repeated pattern
     - Bound
     - Lowest dirty slot first
     - Oldest dirty slot first
   * - 0, 0, 0 and one of banks 1 to 7
     - 0.667
     - 0.609, bank 0 0.457
     - 0.667, bank 0 0.500
   * - 2, 2, 0, 0, 1, 2, 2, 0, 2, 0
     - 1.000
     - 1.000, bank 2 0.500
     - 1.000, bank 2 0.500
   * - 0, 2, 0, 1, 0, 2, 2, 2
     - 1.000
     - 0.918, bank 2 0.459
     - 1.000, bank 2 0.500
   * - 0, 1, 2, 2, 2, 1
     - 1.000
     - 0.777, bank 2 0.388
     - 1.000, bank 2 0.501
   * - One connection of bank 0 three times, then one of banks 1 to 7
     - 0.667
     - 0.666, bank 0 0.500
     - 0.666, bank 0 0.500

With 9 or 10 slots the stream of banks 2, 2, 0, 0, 1, 2, 2, 0, 2, 0 runs at
0.909 headers per cycle and bank 2 at 0.454, which misses one header per two
cycles within a bank (bench run banks on copies of the RTL at commit 344a817
with ``SLOTS`` set to 9 and to 10). ``SLOTS`` is therefore 11 or 12.

Queue depth
~~~~~~~~~~~

A header holds an entry of its queue from acceptance at E0. When egress
makes no entry for it (a selective acknowledgment that replaces a queued
one, or nothing to send), the entry is released in the cycle that ends at
E7. An entry pushed at E7 leaves in the next cycle when the link has a
credit, and is released in the cycle that ends at E8. Ingress counts a
release one cycle after the queue, so at full rate with credits flowing it
counts each header from E0 to E8, which is 9 headers. A count kept in the
queue would see the release at once and count 8, so the late credit holds
one more entry.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Entries needed at full rate
     - Entries
   * - Headers accepted in the last 9 cycles and still counted by ingress
     - 9
   * - Header accepted in the current cycle
     - 1
   * - Header that the registered ``hdr_ready`` can admit in the next cycle
     - 1
   * - Spare, for an entry that waits one cycle for a credit
     - 1
   * - Depth (``ACK_DEPTH``, ``RRQ_DEPTH``)
     - 12

``hdr_ready`` stays high while the count, less the current cycle's
reservation, leaves one entry. At full rate that takes 11 of the 12
entries, so ``hdr_ready`` never falls at full rate while credits flow, even
when every header makes an entry. The 16 credits of each link match the TX
builder's queue.

Memory BIST time
~~~~~~~~~~~~~~~~

March C- makes 10 operations per row. Both backgrounds on 256 rows take
10 x 256 x 2 = 5,120 cycles, and the ``bist_en`` register, the command
register and the read register add a few more, for about 5,125 cycles.
The limit is under 20,000, about four times as much. The figure is counted
from the first edge at which ``bist_en`` is sampled high to the first cycle
with ``bist_done`` high.

IR drop
~~~~~~~

The block is flat and shares its limit of 3% per rail with no other
level. At the nominal 0.70 V supply that is 21 mV on VDD and 21 mV on VSS.
Sign-off adds 3 mW to each macro's own Liberty power at the workload's
activity, which gives 5.8 mW a macro and 140 mW for the 24 (section Power
above), about 200 mA at 0.70 V. A die of 410.6 x 207.4 um holds about 8 x 4
= 32 bump sites per rail at a 50 um pitch, about 6 mA each for the macros
alone. Under an east cluster, 9 macros (75 mA) share about 8 sites, close to
9 mA a site, and no point of the core is more than about 35 um from a site.
The current of the standard cells comes from the same power analysis. The
drop that the grid gives is budgeted by share in section Power and was
measured in run r07.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - Planned
     - Checked by
   * - Throughput, uniform traffic (``headers_per_kcycle``)
     - 950 or more
     - 950 or more
     - bench run workload
   * - Placement latency without bank contention
       (``placement_latency_cycles``)
     - 9 or less
     - 9
     - bench run latency
   * - Memory BIST (``bist_cycles``)
     - under 20,000
     - about 5,125
     - bench run bist
   * - Cells
     - 100,000
     - about 53,300 at 10 slots
     - sign-off
   * - SLVT share of cells
     - 28%
     - LVT as the primary Vt
     - sign-off
   * - Utilization at start
     - 54%
     - 54%
     - floorplan check
   * - Scan chains
     - 24, lengths within 10%
     - 24
     - scan shift simulation
   * - Static IR drop per rail
     - 3%
     - estimated
     - sign-off

Verification
------------

The link protocol and the tracker are model-checked in Murphi before their
RTL is written. One model covers the messages between a sender and the
receiver over two lossy, reordering planes with PSN wrap. The other covers
the tracker pipeline cycle by cycle with three connections, two banks and
three slots, with the rules above as its only stalls and bypasses. Both are
run by ``make model`` outside CI, and Kastelruth-RTE model checking gives
their sizes, results and what they leave out. A Python reference model
gives the expected placements, acknowledgments and re-requests, and its
directed cases are replayed by the testbench.

The self-checking testbench is written from this specification and
Kastelruth-RTE interface. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Covers
   * - basic
     - Open, in-order writes, placement addresses, configuration reads,
       close
   * - reorder
     - Eight-plane reordering, PSN wrap, loss with selective
       acknowledgments, message boundaries, a region that runs out, the
       acknowledgment rules
   * - rerequest
     - Read responses with holes beyond the reorder distance, and a sweep of
       the hole over every offset of the window
   * - config
     - Configuration against data on one connection, post rules, a
       configuration read with acknowledgment credits held at zero
   * - banks
     - Same-connection and same-bank spacing, period-7 and period-5 bank
       streams, the five-bank rotation at one header per cycle, a stream
       of banks 0, 1, 2, 3, 4, 0, 1, 2 with one hit in eight headers, in
       which every write-back waits one cycle, a lookup hit in the cycle
       its write-back is chosen, bursts of one bank from idle in which a
       header of another bank takes one of the high slots, and the
       shared-bank streams of section Slots and throughput, whose busiest
       bank must reach 0.49 headers per cycle and whose rate must reach 98%
       of the bound
   * - credits
     - Credit stalls on both links, ``hdr_ready`` closing, no entry lost,
       latency kept
   * - reset
     - ``rst_n`` in mid-traffic, a header offered in the first cycle that
       ``hdr_ready`` is high
   * - bist
     - Injected macro faults, pass and fail per macro, the exact test
       length, tests stopped, restarted and reset, ``bist_en`` in
       mid-traffic, credits across BIST, prints ``bist_cycles``
   * - latency
     - Worst latency without bank contention, from the cycle of acceptance
       to the cycle in which ``plc_valid`` is high, prints
       ``placement_latency_cycles``. Two headers of one connection accepted
       in successive cycles must be placed 8 and 9 cycles after acceptance.
   * - workload
     - Sustained uniform traffic over all 2,048 connections with
       eight-plane reordering, prints ``headers_per_kcycle`` and gives the
       activity for power
   * - cases
     - The reference model's directed cases, one of them the spacing of the
       Murphi tracker model's free race

Two assertions in the top module hold each count of unreserved entries in
ingress to a balance at every edge outside the functional reset. The count,
the valid entries of its queue, the headers of that kind in flight and the
queue's ``released`` must add up to the queue depth, so that an entry counted
twice and an entry never given back both stop the bench. You can see them
fail with ``make queue-count-bad``, which builds the bench on two faulty
copies of the RTL. In the first the queue releases every pushed entry twice,
and the basic run fails. In the second a selective acknowledgment that
replaces a queued one keeps its entry, and the credits run fails.

Immediate assertions in the tracker check the write-back at every edge
outside the functional reset. The pick must be one-hot, dirty and of a bank
that is not read, and of every two dirty slots exactly one must be older.
Each of them failed in the banks run on a copy of the RTL with a matching
fault: a pick of every candidate slot, a pick that ignores the bank read, a
clean slot offered as dirty, and a slot that turns dirty without being
struck from the older slots' records.

The testbench also checks the write-backs at the macros. The macro model
reports the banks that it reads and writes at each rising edge. A header
that changes the words of its connection makes an update, which is due in
its bank at the edge at which the header's placement is due, because merge
B registers the write command one edge earlier. At an edge at which no bank
is written, every update that is due and not yet written must belong to the
bank that is read. This follows from tracker rule 3 and the write-back rule
of section Hazard tracker, by which a dirty slot waits only for a read of
its bank. The check runs in every run while the engine is in use. A write of
words that did not change is allowed, and the written words are not
compared with the reference model.

The testbench also bounds how long an update waits. For each update that
is due and not yet written, it counts the edges after its due edge at which
its bank is not read, no header of its connection is in merge B, and
another slot is written (an edge with no write at all already fails the
check above). Under the write-back rule of section Hazard tracker only a
slot that turned dirty earlier can go ahead of it. A slot leaves that set
when it is written, and it turns dirty again only as a younger slot. With
12 slots at most 11 such edges can pass, and the run fails at the 12th. In
the 11 runs the longest count was 8, in the banks run (workload 3, reorder
1, the others 0; an own ``--only bench`` run on the commit that added the
check). ``make wait-count-bad`` builds the bench on a copy of the tracker
that picks the lowest dirty slot instead of the oldest. The workload run
must then fail on this count, and it does: an update of connection 1382
is passed over at 12 edges, the last at edge 2460.

``make ready-cone`` lists the register bits and ports in the input cone of
the ``hdr_ready`` register of the synthesized netlist. It fails on a
startpoint that the table below does not name, and on a group with other
than its number of bits (at 12 slots and a queue depth of 12). Yosys merges
the ingress registers ``last_valid`` and ``last_conn`` with the tracker's
``stage_valid[1]`` and ``stage_header[1][14:4]``, which hold the same bits,
so the tracker bits stand in the table in their place. ``make
ready-cone-bad`` shows the check refusing a copy that counts released
entries in the cycle of the release.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Startpoints of ``hdr_ready``
     - Bits
   * - ``u_ingress.hdr_ready``
     - 1
   * - ``u_ingress.entry_valid``
     - 2
   * - ``u_ingress.entry_header[0][14:4]`` and ``entry_header[1][14:4]``
     - 22
   * - ``u_ingress.ack_unreserved`` and ``rrq_unreserved``
     - 8
   * - ``u_reset.func_rst`` and ``engine_ready``
     - 2
   * - ``u_tracker.stage_valid[1]``
     - 1
   * - ``u_tracker.stage_header[1][14:4]``
     - 11
   * - ``u_tracker.slot_valid``, ``slot_dirty`` and ``slot_users``
     - 48
   * - Ports ``hdr_valid``, ``hdr_data``, ``rst_n`` and ``bist_en``
     -

The mutant check runs in CI. A fault that only delays the write-back of one
dirty slot shows at the ports in throughput alone. When every header misses
and successive headers use different banks, at most one write-back waits, so
such traffic needs 9 slots and the spare slots hide a slot that is held
back. In the shared-bank streams of the banks run several write-backs wait
for the busy bank at once, and a slot that is held back takes write cycles
from it. On a copy of the RTL in which the bank compare of one slot is held
at 0, run with a copy of the testbench that leaves out the bank write check,
those streams fall below their floor for each of slots 0 to 5.

On the other slots the fault shows in no throughput that the specification
bounds, and the bank write check sees it instead. Traffic in which every
header misses and successive headers use different banks has at most five
headers between lookup and merge B and one write-back waiting, so it never
allocates slots 7 to 11. In the varied-bank stream, connections that return
two to eight headers later keep more write-backs waiting and reach them.
The banks run ends with 40 bursts that start from idle. The headers
of one bank fill the slots in order, because each write-back waits for the
reads of its bank. A header of another bank then takes the slot that its
place in the burst reaches. A second header of that bank, read as the first
one's result arrives, keeps that write-back from going at once, so it must
go in a cycle in which the burst's bank is read. A held slot leaves the
write port idle in that cycle, and the check fails.

On a copy of the RTL in which the bank compare of one slot is held at 0,
the banks run fails for each of slots 0 to 11, in the period-5 rotation for
slots 0 to 6 and in the varied-bank stream for slots 7 to 11. With the
bursts placed ahead of the varied-bank stream, they failed for each of
slots 7 to 11. On a copy that never picks the slot for a write-back, the run
fails for each slot in the one-bank streams. Note that the bursts reach
slots 7 to 11 only at the allocation and write-back timing of this tracker,
and the varied-bank stream only at its random draw. A change there can move
them off a slot without any failure.
