Kastelruth-RTE interface
========================

The receive transport engine has one clock, one reset and six groups of
ports. This page gives every port, every field layout and every register,
and says what you see at the ports when two requests meet on one
connection, bank, queue or credit link. It is written so that you can
verify the engine from it. Where a rule is stated once here, the
specification and the testbench refer to it rather than restating it.

Ports
-----

All inputs are sampled on the rising edge of ``clk``. All outputs are
driven from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - The one clock, 1.0 GHz in use and in memory BIST, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, synchronous to ``clk``
   * - ``hdr_valid``
     - in
     - 1
     - west
     - A header is offered
   * - ``hdr_data``
     - in
     - 160
     - west
     - The header (see `Header`_)
   * - ``hdr_ready``
     - out
     - 1
     - west
     - The engine accepts a header in this cycle if ``hdr_valid`` is high
   * - ``plc_valid``
     - out
     - 1
     - east
     - A placement descriptor is issued in this cycle
   * - ``plc_data``
     - out
     - 96
     - east
     - The descriptor (see `Placement descriptor`_)
   * - ``ack_valid``
     - out
     - 1
     - east
     - An acknowledgment or configuration response is sent in this cycle
   * - ``ack_data``
     - out
     - 192
     - east
     - The entry (see `Acknowledgment link`_)
   * - ``ack_credit``
     - in
     - 1
     - east
     - One entry of the TX builder's acknowledgment queue is free again
   * - ``rrq_valid``
     - out
     - 1
     - east
     - A read re-request is sent in this cycle
   * - ``rrq_data``
     - out
     - 96
     - east
     - The re-request (see `Re-request link`_)
   * - ``rrq_credit``
     - in
     - 1
     - east
     - One entry of the TX builder's re-request queue is free again
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, low in use and in memory BIST
   * - ``scan_in``
     - in
     - 24
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - south
     - Scan chain outputs
   * - ``bist_en``
     - in
     - 1
     - south
     - Memory BIST request, held high for the whole test
   * - ``bist_done``
     - out
     - 1
     - south
     - The memory test has finished and ``bist_fail`` is valid
   * - ``bist_fail``
     - out
     - 24
     - south
     - Sticky fail flag for each macro (see `Memory BIST`_)

``hdr_valid`` and ``hdr_ready`` form a valid/ready handshake: a header is
accepted in a cycle in which both are high. The source may raise or drop
``hdr_valid`` at any time and may change ``hdr_data`` while the header is not
accepted. ``plc_valid``, ``ack_valid`` and ``rrq_valid`` are valid-only:
the engine never waits for the receiver. The acknowledgment and
re-request links are paced by credits instead (see `Credits`_).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``SLOTS``
     - 12
     - In-flight update slots of the hazard tracker, 11 or 12. Fewer slots
       do not meet the throughput of section `Requests that meet`_.
   * - ``ACK_DEPTH``
     - 12
     - Entries of the acknowledgment queue
   * - ``RRQ_DEPTH``
     - 12
     - Entries of the re-request queue
   * - ``ACK_CREDITS``
     - 16
     - Credits of the acknowledgment link after ``rst_n``, equal to the TX
       builder's acknowledgment queue
   * - ``RRQ_CREDITS``
     - 16
     - Credits of the re-request link after ``rst_n``, equal to the TX
       builder's re-request queue

Header
------

Bits 3 to 0 of ``hdr_data`` give the kind of the header, and bits 14 to 4 the
connection (0 to 2,047). The rest depends on the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Handling
   * - 1
     - Write data
     - Window check, bitmap update, placement, selective acknowledgment
   * - 2
     - Read response
     - Window check, bitmap update, placement, read re-request
   * - 3
     - Configuration write
     - Changes the connection's state or the engine's settings, and is
       answered on the acknowledgment link
   * - 4
     - Configuration read
     - Reads the connection's state or the engine's settings, and is
       answered on the acknowledgment link
   * - 0, 5 to 15
     - Unknown
     - Dropped and counted

Data headers (kinds 1 and 2):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``kind``
     - 1 or 2
   * - 14:4
     - ``conn``
     - Connection
   * - 38:15
     - ``psn``
     - Packet sequence number, modulo 2^24
   * - 41:39
     - ``plane``
     - Plane that carried the packet; not used by the engine
   * - 42
     - ``last``
     - Last packet of a message
   * - 55:43
     - ``length``
     - Payload length in bytes, 1 to 4,096
   * - 63:56
     - ``tag``
     - Payload buffer tag, returned in the placement descriptor. A tag names
       a payload buffer, which the DMA write engine holds for 9 cycles, so
       the parser must not give it to another header within 9 cycles of its
       acceptance.
   * - 159:64
     - reserved
     - Ignored

Configuration headers (kinds 3 and 4):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``kind``
     - 3 or 4
   * - 14:4
     - ``conn``
     - Connection
   * - 38:15
     - ``value``
     - A PSN, or the settings of register 3
   * - 41:39
     - ``register``
     - Register number (see `Registers`_)
   * - 44:42
     - ``mtu``
     - Path MTU code for register 0: the MTU is 256 << ``mtu`` bytes, codes 0 to 4
   * - 55:45
     - reserved
     - Ignored
   * - 63:56
     - ``tag``
     - Returned in the response
   * - 127:64
     - ``base``
     - Receive region base address
   * - 159:128
     - ``region_length``
     - Receive region length in bytes

Connection state
----------------

Each connection has three 128-bit words, one in each macro of its bank.
Bank ``b`` holds the connections with ``conn[2:0] == b`` at row
``conn[10:3]``. A sequence word of all zeros is a closed connection, and
the zero fill after reset and after memory BIST closes every connection.

Sequence word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``expected``
     - Next PSN expected in order. Every PSN before it has been received.
   * - 47:24
     - ``highest``
     - One past the highest PSN received in the window. It equals
       ``expected`` when the window has no hole.
   * - 71:48
     - ``acked``
     - ``expected`` as sent in the last selective acknowledgment
   * - 95:72
     - ``msn``
     - Count of received packets with ``last`` set
   * - 119:96
     - ``rerequested``
     - ``expected`` as sent in the last re-request
   * - 122:120
     - ``mtu``
     - Path MTU code
   * - 126:123
     - ``count``
     - Packets received since the last selective acknowledgment
   * - 127
     - ``open``
     - The connection is open

Message word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``base``
     - Receive region base address
   * - 95:64
     - ``region_length``
     - Receive region length in bytes
   * - 119:96
     - ``first``
     - PSN of the packet that lands at ``base``
   * - 127:120
     - reserved
     - Zero

Bitmap word: bit ``i`` is set when the packet of the window whose PSN has
``psn[6:0] == i`` has been received. The window is the 128 PSNs from
``expected`` to ``expected + 127``, modulo 2^24.

Data headers
------------

All PSN arithmetic is modulo 2^24. For a data header of an open connection,
let ``d = (psn - expected) mod 2^24``. The engine classifies the header and
acts as the table says. Exactly one row applies, taken from the top.

.. list-table::
   :header-rows: 1

   * - Case
     - Condition
     - Action
   * - Closed
     - ``open`` is 0
     - Dropped and counted
   * - Old duplicate
     - ``(expected - psn) mod 2^24`` is 1 to 2^23
     - Not placed. A write is acknowledged.
   * - Ahead
     - ``d`` is 128 or more
     - Dropped and counted
   * - Duplicate
     - The packet's bitmap bit is set
     - Not placed. A write is acknowledged.
   * - Beyond the region
     - ``(index << (8 + mtu)) + length > region_length``
     - Dropped and counted. The bit stays clear and the window does not move.
   * - Received
     - Otherwise
     - Bit set, window updated, placement issued

``index = (psn - first) mod 2^24`` is the packet's position in the receive
region. A received packet is placed at ``base + (index << (8 + mtu))``,
modulo 2^64, and the region check uses the full product without
truncation. Its
bit is set. ``highest`` becomes ``psn + 1`` if that is further from
``expected`` than ``highest`` was. If ``psn`` equals ``expected``,
``expected`` advances over every received packet that follows, and the bits
of the PSNs that leave the window are cleared. ``msn`` counts received
packets of both kinds with ``last`` set, and ``count`` counts received
writes, saturating at 15. MTU codes 5 to 7 are reserved. The engine shifts
by ``8 + mtu`` for them too, and no test uses them.

A received write (kind 1) is acknowledged when one of these holds after the
update, and ``count`` then returns to 0 and ``acked`` takes ``expected``:

* ``count`` is at least the coalescing threshold (register 3),
* the packet has ``last`` set,
* the packet filled the last hole of the window, so that ``expected`` now
  equals ``highest`` where it did not before.

A duplicate write is always acknowledged, so that a sender whose
acknowledgment was lost learns the state again. It does not change
``count``.

A received read response (kind 2) issues a re-request when the window still
has a hole after the update, ``(highest - expected) mod 2^24`` exceeds the
reorder distance (register 3), and ``rerequested`` differs from
``expected``. ``rerequested`` then takes ``expected``, so each hole is asked
for once while ``expected`` stays. When a retransmission moves
``expected`` and a hole beyond the reorder distance remains, the new
``expected`` is asked for again. The re-request names ``expected`` and the
number of missing packets from it up to the next received one. Read
responses are never acknowledged, and a duplicate read response changes
nothing. A read response lost at the tail of a transfer leaves no hole
behind it, so no re-request is made for it, and the requester's own
time-out must ask for it again.

The drop counter (register 3) counts dropped headers: unknown kinds,
headers of closed connections, headers ahead of the window and packets
beyond the region. It wraps at 2^32.

Registers
---------

Configuration headers address a register of their connection, or the
engine's settings in register 3. Every configuration header is answered by
exactly one response on the acknowledgment link.

.. list-table::
   :header-rows: 1

   * - Register
     - Write (kind 3)
     - Read (kind 4) returns
   * - 0 (open)
     - Opens the connection. The sequence word takes ``expected``,
       ``highest`` and ``acked`` equal to ``value``, ``rerequested`` equal to
       ``value - 1``, ``msn`` and ``count`` zero, ``mtu`` and ``open``. The
       message word takes ``base``, ``region_length`` and ``first`` equal to
       ``value``. The bitmap is cleared.
     - The sequence word
   * - 1 (post)
     - Posts a receive region (see below). The connection must be open.
     - The message word
   * - 2 (close)
     - Closes the connection: all three words become zero.
     - The bitmap word
   * - 3 (settings)
     - ``value[3:0]`` is the coalescing threshold (0 acts as 1 but reads
       back as 0, reset value 8), ``value[10:4]`` the reorder distance (reset value 16).
       The connection is not changed.
     - ``data[31:0]`` the drop counter, ``data[35:32]`` the threshold,
       ``data[42:36]`` the reorder distance, the rest zero
   * - 4 to 7
     - Error response, nothing changes
     - Error response

Register 3 can be written and read through any connection number, which is
only returned in the response. Opening an open connection opens it again
from ``value``. Closing a closed connection is not an error, and reads of a
closed connection return zeros without an error. Fields that a register
does not use are ignored.

A post ignores ``mtu`` and leaves the sequence word alone. It is accepted in
two cases, and otherwise answered with an error and no change:

* It extends the region: ``base`` and ``value`` equal the current ``base``
  and ``first``, and ``region_length`` is at least the current one.
* It starts the next region: ``value`` equals ``expected``, and every
  packet of the current region has been received, which is
  ``((expected - first) mod 2^24) << (8 + mtu) >= region_length``.

A region may not be replaced while a packet of it is missing. Otherwise a
retransmitted packet of the old region would be measured against the new
``first`` and dropped every time, and the connection would stall.

Acknowledgment link
-------------------

Selective acknowledgment (``ack_data[3:0] == 1``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 1
   * - 14:4
     - ``conn``
   * - 38:15
     - ``expected``
   * - 62:39
     - ``highest``
   * - 190:63
     - The bitmap word, bit 63 holding bitmap bit 0
   * - 191
     - 0

Configuration response (``ack_data[3:0]`` is 2 after a write, 3 after a
read):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 2 or 3
   * - 14:4
     - ``conn``
   * - 17:15
     - ``register``
   * - 18
     - Error
   * - 26:19
     - ``tag``
   * - 63:27
     - 0
   * - 191:64
     - After a read without error, the word read. Otherwise zero.

Re-request link
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 1
   * - 14:4
     - ``conn``
   * - 38:15
     - First missing PSN (``expected``)
   * - 45:39
     - Missing packets from it, 1 to 127
   * - 69:46
     - ``highest``
   * - 95:70
     - 0

Placement descriptor
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Address
   * - 76:64
     - Length in bytes
   * - 87:77
     - Connection
   * - 95:88
     - Tag

Timing at the ports
-------------------

A header that is accepted in cycle ``n`` and goes straight to lookup issues
its placement with ``plc_valid`` high in cycle ``n + 8``. When two headers
of one connection would enter lookup in successive cycles, the second waits
one cycle and places in cycle ``n + 9``. ``hdr_ready`` is low in the cycle
after such a header is accepted, so no header waits more than one cycle.
Placements are issued in the order in which their headers were accepted.
Acknowledgments, configuration responses and re-requests enter their queues
in the same cycle as the placement would be issued, and leave in queue order
as credits allow, at most one per link and cycle.

Credits
-------

Each link has a credit counter, set to ``ACK_CREDITS`` or ``RRQ_CREDITS``
by ``rst_n`` and by nothing else. An entry is sent only while the counter is
above zero, and each entry sent takes one credit. Each cycle with
``ack_credit`` or ``rrq_credit`` high returns one. Credits keep being
counted during memory BIST and the zero fill, because the TX builder keeps
its entries through them.

Requests that meet
------------------

Two headers of one connection
   They are handled in acceptance order, and the second sees every change
   made by the first, whatever their spacing. When they are accepted in
   successive cycles, the second waits one cycle inside the engine, and
   its placement comes 9 cycles after its acceptance.

Two headers of one bank
   Different connections of one bank are independent. Their order at
   ``plc_`` is their acceptance order. One header per cycle is guaranteed
   only when successive headers use different banks, and one per two
   cycles within one bank.

Configuration and data on one connection
   They take effect in acceptance order. A configuration read returns the
   state after every header accepted before it.

Two selective acknowledgments of one connection
   If a selective acknowledgment of a connection is still queued when a
   newer one of that connection is made, the newer replaces the queued
   one in its place in the queue. Configuration responses take their own
   entry, never replace one and are never replaced.

Credits at zero
   Entries wait in their queue. Every accepted header holds an entry in the
   queue it may use (the acknowledgment queue for writes and configuration
   headers, the re-request queue for read responses) from acceptance until
   it leaves the pipeline (unknown kinds use the acknowledgment queue),
   so when the queue is short of free entries
   ``hdr_ready`` falls before a header is accepted. No entry is dropped and
   no accepted header is delayed.

Order across links
   The order between ``plc_``, ``ack_`` and ``rrq_`` of different headers
   is free apart from the rules above.

Reset
-----

While ``rst_n`` is low, and for one cycle after it rises, every control
register of the engine takes its reset value. Data registers have no reset
and are not used until they are loaded. ``hdr_ready``, ``plc_valid``,
``ack_valid`` and ``rrq_valid`` are low from the cycle after the first one in
which ``rst_n`` is sampled low, so no header is accepted once reset has
begun. ``bist_done`` and every bit of ``bist_fail`` are low from the cycle
after that. The credit counters take ``ACK_CREDITS`` and ``RRQ_CREDITS``. The
coalescing threshold and the reorder distance take their reset values and
the drop counter becomes zero. Headers in flight are discarded.

After reset the engine writes zeros into every row of all 24 macros, which
takes 256 cycles. ``hdr_ready`` rises 259 cycles after the first cycle in
which ``rst_n`` is sampled high. No header is accepted
during reset or the zero fill, and every connection is closed after it.

Memory BIST
-----------

``bist_en`` is sampled by a register. ``hdr_ready`` is low from the cycle
after the first one in which ``bist_en`` is sampled high, so no header is
accepted into logic that BIST resets. While the register is high, the engine
is held in a functional reset as during ``rst_n``, except that the credit
counters keep counting, and the memory test runs once. A descriptor,
acknowledgment or re-request that is due in the first cycle with the
register high is still issued. From the next cycle on none is issued, and
headers in flight are discarded. The test is March C- with a checkerboard
background and then a solid background, on all 24 macros at once. When it
ends, ``bist_done`` rises, and it falls in the second cycle after the one in
which ``bist_en`` is sampled low. The test takes exactly 5,125 cycles:
``bist_done`` is first sampled high 5,125 rising edges after the edge that
first samples ``bist_en`` high. ``bist_fail[3*b + m]`` is high when bank
``b``, macro ``m`` (0 sequence, 1 message, 2 bitmap) read a wrong word in
any element. The flags are cleared when a test starts and keep their value
after ``bist_en`` falls, until the next test or reset. If ``bist_en`` falls
before ``bist_done`` rises, the test stops, ``bist_fail`` keeps the flags
found so far, and the zero fill runs as after a full test. After ``bist_en``
falls, the engine runs the zero fill and raises ``hdr_ready`` 259 cycles
after the first cycle in which ``bist_en`` is sampled low. Every connection
is then closed, so the host must open its connections again.

Scan
----

``scan_en`` high selects scan shift. The 24 chains run from ``scan_in[i]``
to ``scan_out[i]``. Chains invert data, because the scan flip-flop has only
an inverted output. Chain lengths and order are given in the hand-off
files. ``scan_en`` also enables every clock gate, so that every register
shifts.
