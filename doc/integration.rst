Kastelruth-RTE integration notes
================================

Kastelruth-RTE is a hard block of 404 x 204 um, placed once for each port of
the NIC. It sits between the packet parser on its west side, the DMA write
engine and the TX packet builder on its east side, and the chip's test
controller on its south side. The ports, fields and registers are given
in Kastelruth-RTE interface. These notes tell you what the chip must
provide and how you bring the engine up.

Ports
-----

The edge of each port is given in Kastelruth-RTE interface, section Ports.
The budget below is the part of the 1.0 ns cycle that the logic and wire
outside the block may use, as input delay for inputs and output delay for
outputs, relative to ``clk`` at the block pin. In scan shift all ports have
500 ps of the 10 ns cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget outside
     - Neighbour
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 400 ps each way
     - Packet parser, abutted on the west
   * - ``plc_valid``, ``plc_data``
     - 450 ps
     - DMA write engine
   * - ``ack_valid``, ``ack_data``, ``ack_credit``
     - 550 ps each way
     - TX packet builder, across a channel
   * - ``rrq_valid``, ``rrq_data``, ``rrq_credit``
     - 550 ps each way
     - TX packet builder, across a channel
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps each way
     - Test controller
   * - ``bist_en``, ``bist_done``, ``bist_fail``
     - 500 ps each way
     - Test controller
   * - ``rst_n``
     - 500 ps
     - Reset controller

All outputs are driven from registers inside the block, and the header,
credit, reset and BIST inputs go to registers near their edges.

Clock and reset
---------------

The block has one clock, ``clk``, entering at the middle of the south edge.
You run it at 1.0 GHz in use and in memory BIST, and at 100 MHz in scan
shift. The block has no crossing between clocks.

``rst_n`` is active low and synchronous to ``clk``. The chip's reset
controller must release it on a ``clk`` edge within its 500 ps budget.
The TX builder must share ``rst_n`` with the engine. The credit counters of
the acknowledgment and re-request links are set to ``ACK_CREDITS`` and
``RRQ_CREDITS`` by ``rst_n`` and by nothing else. They agree with the TX
builder's queues only if both are reset together. Never reset one of them
alone. When you change the depth of a TX builder queue, set the matching
parameter to it.

Payload delay line
------------------

A placement descriptor is issued at most 9 cycles after its header was
accepted (Kastelruth-RTE interface, section Timing at the ports). The DMA
write engine's payload delay line must therefore hold each payload for 9
cycles from the acceptance of its header. The descriptor carries the tag of
the header, and descriptors leave in acceptance order.

Bringing the engine up
----------------------

1. Hold ``rst_n`` low for at least two cycles with ``clk`` running, and keep
   ``bist_en`` and ``scan_en`` low.
2. Release ``rst_n``. The engine writes zeros into all rows of its macros
   for 256 cycles and then raises ``hdr_ready``. Wait for ``hdr_ready``
   rather than counting cycles.
3. Open each connection with a configuration write to register 0, which
   sets the first PSN, the path MTU and the first receive region. Post
   further regions with register 1 as the host provides room.
4. Write register 3 if the coalescing threshold or the reorder distance
   should differ from the reset values.

Each configuration write is answered on the acknowledgment link, and the
response carries an error bit. Register contents and post rules are in
Kastelruth-RTE interface, section Registers.

Memory BIST
-----------

1. Stop the traffic of the port, because headers in flight are discarded.
2. Raise ``bist_en`` and hold it high. ``hdr_ready`` falls.
3. Wait for ``bist_done``. The test is planned at about 5,125 cycles
   (Kastelruth-RTE specification, section Memory BIST time).
4. Read ``bist_fail``, one bit for each macro (Kastelruth-RTE interface,
   section Memory BIST).
5. Lower ``bist_en``. The engine runs the zero fill and raises
   ``hdr_ready``.
6. Open the connections again, because the test leaves all of them
   closed.

The credit counters keep counting through the test and the zero fill, and
the TX builder keeps its entries. The fail flags keep their value after
``bist_en`` falls, until the next test or reset.

Scan
----

The block has 24 scan chains from ``scan_in[i]`` to ``scan_out[i]``. The
chains invert, because the scan flop has only an inverted output. Shift at
100 MHz with ``bist_en`` low. ``scan_en`` high also opens all clock gates,
which lets all registers shift. The macros are not in the chains and are
covered by memory BIST. The scan description of the hand-off gives the
order and length of each chain.

Power
-----

The block's supply is a mesh of M8 and M9 straps, and its static IR drop
is analysed with the bump sites and macro power of Kastelruth-RTE
specification, section Power. If the chip's bump map over the block
differs, the analysis must be run again with that map.

Thermal sensor keep-out
-----------------------

The block keeps a 30 um square free for the chip's thermal sensor, centred
at one third of the block's width from the west edge and at half its
height. Its coordinates are given in Kastelruth-RTE specification, section
Floorplan, and in the LEF. No rows, cells, signal wires or
supply metal below M8 of the block enter it, and only the block's M8 and M9
straps cross it. Chip-level signal routing must stay out of it too.

Hand-off views
--------------

All views are planned. A make target of the repository builds them from the
routed database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Layout of the block with the macros
   * - LEF
     - Abstract with outline, pins, pin order, obstructions and the
       keep-out
   * - Liberty
     - Timing model for each sign-off corner (SS and FF)
   * - Netlist
     - Scan-inserted Verilog netlist
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - Constraints for each mode (``func``, ``shift``, ``bist``)
   * - Scan description
     - Chains with their order and length
   * - BIST description
     - Algorithm, backgrounds and the meaning of each ``bist_fail`` bit

Timing figures in the Liberty that pass through a macro rest on its
typical-only view and are estimates.
