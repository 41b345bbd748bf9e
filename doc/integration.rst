Kastelruth-RTE integration notes
================================

Kastelruth-RTE is a hard block with a die of 410.562 x 207.360 um, which
holds a core of 406.242 x 203.040 um inside a 2.16 um margin. It is placed
once for each port of the NIC. It sits between the packet parser on its
west side, the DMA write engine and the TX packet builder on its east side,
and the chip's test controller on its south side. The ports, fields and
registers are given in Kastelruth-RTE interface. These notes tell you what
the chip must provide, how you bring the engine up and test it, and which
views you integrate it with. What each view was made from, and what is
still open in it, is given in Kastelruth-RTE hand-off notes.

Outline and pins
----------------

The outline is fixed. All signal pins lie on the die edge, the west and
east pins on M6 at a pitch of 0.128 um and the south pins on M5 at a pitch
of 0.96 um. No pin lies on the north edge. Each pin's edge, layer, position
and order along its edge are listed in ``rte_pins.csv``, which
``make views`` writes from the final database and holds to the edges of
Kastelruth-RTE interface, section Ports. The LEF carries the same pins.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 10 28

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge (um)
   * - west
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - 162
     - M6
     - y 93.392 to 114.000
   * - east
     - ``plc_``, ``ack_`` and ``rrq_`` ports
     - 389
     - M6
     - y 78.864 to 128.528
   * - south
     - ``rst_n``, ``bist_``, ``scan_`` ports, ``clk``
     - 77
     - M5
     - x 96.540 to 205.260

The pins of an edge are centred on the band that carries their logic.
``clk`` stands alone at x 205.260 um, the middle of the south edge. On the
south edge ``scan_in[i]`` and ``scan_out[i]`` alternate, so that each
chain's two pins are neighbours.

Ports
-----

The budget below is the part of the 1.0 ns cycle that the logic and wire
outside the block may use, as input delay for inputs and output delay for
outputs. It counts from the mean clock arrival at the block's registers.
In scan shift all ports have 500 ps of the 10 ns cycle.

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
credit, reset and BIST inputs go to registers near their edges. The
block's own timing was closed with a ``BUFx2_ASAP7_75t_L`` driving every
input, a load of 4 fF on every output and 10 fF on the link outputs. The
hand-off SDC and Liberty leave the driving cells out, so that the chip's
own drivers are timed in their place.

Clock and reset
---------------

The block has one clock, ``clk``, entering at the middle of the south edge.
You run it at 1.0 GHz in use and in memory BIST, and at 100 MHz in scan
shift. The block has no crossing between clocks. Its registers see the
clock on average 411 ps after the ``clk`` pin at SS, 314 ps at TT and
262 ps at FF (sign-off of run r06). The Liberty models include this
insertion delay in their arcs, and the chip's clock tree must allow for
it.

``rst_n`` is active low and synchronous to ``clk``. The chip's reset
controller must release it on a ``clk`` edge within its 500 ps budget.
The TX builder must share ``rst_n`` with the engine. The credit counters of
the acknowledgment and re-request links are set to ``ACK_CREDITS`` and
``RRQ_CREDITS`` by ``rst_n`` and by nothing else. They agree with the TX
builder's queues only if both are reset together, so never reset one of
them alone. When you change the depth of a TX builder queue, set the
matching parameter to it.

Payload delay line
------------------

A header accepted in cycle ``n`` issues its placement descriptor in cycle
``n + 8`` to ``n + 9`` (Kastelruth-RTE interface, section Timing at the
ports). Nine cycles is the specification's limit, and the pipeline has no
spare cycle. The DMA write engine's payload delay line must therefore hold
each payload for 9 cycles from the acceptance of its header. Descriptors
leave in acceptance order and carry the header's tag, so the DMA write
engine pairs each descriptor with the oldest payload of that tag, so a tag
must not be given to another header within 9 cycles of its acceptance
(Kastelruth-RTE interface, section Data headers).

Some headers issue no descriptor: configuration headers, duplicates and
dropped headers (Kastelruth-RTE interface, section Data headers), and the
headers in flight when a reset or a memory test begins. A payload whose
descriptor has not come by cycle ``n + 9`` belongs to such a header and
must be discarded.

Bringing the engine up
----------------------

1. Hold ``rst_n`` low for at least two cycles with ``clk`` running, and keep
   ``bist_en`` and ``scan_en`` low.
2. Release ``rst_n``. The engine writes zeros into all 256 rows of its
   macros and then raises ``hdr_ready``. Wait for ``hdr_ready`` rather than
   counting cycles.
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

The memory test runs March C- at speed on ``clk``, with a checkerboard and
then a solid background, on all 24 macros at once. You run it from the
block pins as follows.

1. Stop the traffic of the port, because headers in flight are discarded.
   Keep ``scan_en`` low and ``rst_n`` high for the whole test.
2. Raise ``bist_en`` and hold it high. ``hdr_ready`` falls in the next
   cycle.
3. Wait for ``bist_done``. It is first sampled high 5,125 rising edges of
   ``clk`` after the edge that first samples ``bist_en`` high, and stays
   high while ``bist_en`` is high.
4. Read ``bist_fail``. A high bit names a macro that read a wrong word,
   and all bits low is a pass.
5. Lower ``bist_en``. ``bist_done`` then falls, in the cycle given in
   Kastelruth-RTE interface, section Memory BIST. The engine runs the zero
   fill and raises ``hdr_ready``.
6. Open the connections again, because the test leaves all of them
   closed.

The credit counters keep counting through the test and the zero fill, and
the TX builder keeps its entries. The fail flags keep their value after
``bist_en`` falls, until the next test or reset.

``bist_fail[3*b + m]`` belongs to bank ``b`` and macro ``m``, as the table
shows. The instance of bank ``b``'s sequence macro, for example, is
``u_bank_b.u_seq.u_macro``. ``rte_bist.txt`` lists every bit with its
instance, the macro's position and orientation, and the flag register
that drives it. ``make views`` writes that sheet by tracing each bit in the
final database to the one macro whose 128 read-data bits its flag
compares, and it fails if a bit names another macro than the table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bank
     - Cluster
     - Sequence (``u_seq``)
     - Message (``u_msg``)
     - Bitmap (``u_bmp``)
   * - 0
     - north west
     - 0
     - 1
     - 2
   * - 1
     - north east
     - 3
     - 4
     - 5
   * - 2
     - north east
     - 6
     - 7
     - 8
   * - 3
     - north east
     - 9
     - 10
     - 11
   * - 4
     - south west
     - 12
     - 13
     - 14
   * - 5
     - south east
     - 15
     - 16
     - 17
   * - 6
     - south east
     - 18
     - 19
     - 20
   * - 7
     - south east
     - 21
     - 22
     - 23

No BIST or scan logic lies between a macro's read-data pins and the bank
read register, which is the first functional register after the macro.
``make views`` traces all 3,072 read-data pins of the hand-off netlist to
that register and fails on any cell between them other than a buffer or an
inverter.

Scan
----

The block has 24 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 622
or 623 flops each. Shift at 100 MHz with ``bist_en`` low. ``scan_en`` high
selects the scan inputs of all flops and also enables all 46 clock gates
through their ``SE`` pins, so that every register shifts. The scan flop has
only an inverted output, so each flop inverts the data, and a chain of even
length returns its input uninverted. The macros are not in the chains and
are covered by memory BIST.

``rte.stil`` describes the chains for ATPG: the signals, the shift timing,
each chain's ports, length, flops in shift order with the inversions
between them, and the procedures that reset the block, load and unload
the chains and capture. ``make views`` writes it by tracing every chain in
the final database. The scan flush simulation of the layout netlist reads
its chain lengths, inversions, shift period and shift condition from that
file and fails on any chain that does not match.

Power
-----

The block's supply is a mesh of M9 vertical and M8 horizontal straps, and
its VDD and VSS pins are the M9 straps. Its static IR drop was analysed
with the feed points of the sign-off configuration (section ``[power]``,
written by ``make power-sources``), which stand for the chip's bumps over
the block. Each rail has 32 bump sites 50 um apart, in rows at y 25, 75,
125 and 175 um, and each site is fed on the M9 straps under its 16 um pad,
at its centre and 6 um above and below it. That gives 156 feed points a
rail. The macros are counted at 3 mW each.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rail
     - Bump columns (x, um)
   * - VDD
     - 25, 75, 125, 175, 225, 275, 325, 375
   * - VSS
     - 50, 100, 150, 200, 250, 300, 350, 400

If the chip's bump map over the block differs, the analysis must be run
again with that map. The block does not meet its 3% limit on these feed
points yet (see Kastelruth-RTE hand-off notes).

Thermal sensor keep-out
-----------------------

The block keeps a 30 um square free for the chip's thermal sensor, centred
at one third of the die's width from the west edge and at half its height,
which in die coordinates is x 121.854 to 151.854 um and y 88.680 to
118.680 um. No rows, cells, signal wires or supply metal below M8 of the
block enter it, and only the block's M8 and M9 straps cross it. The LEF
obstructs every layer over the whole block, so chip routing cannot enter
the keep-out across the block.

Hand-off views
--------------

``make views`` builds every view from one final database into
``build/rte/views`` and lists them in ``views.txt`` with their sizes,
SHA-256 checksums, the commit that wrote them, the run that built the
database and the database's own checksum. Set ``VIEWS_RUN`` to the run's
name, and ``VIEWS_SOURCE`` to another folder to build from a database
outside the build tree.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``rte.gds``
     - Layout of the block, with the cells' layouts merged and the macros
       as their LEF pins
   * - ``rte.lef``
     - Abstract with outline, pins and obstructions
   * - ``rte_slow.lib``, ``rte_typical.lib``, ``rte_fast.lib``
     - Timing models at SS, TT and FF in the functional mode, each written
       in an OpenROAD session of its own
   * - ``rte.v``, ``rte_pg.v``
     - Scan-inserted netlist without and with supply pins
   * - ``rte_slow.spef``, ``rte_typical.spef``, ``rte_fast.spef``
     - Extracted parasitics for each corner
   * - ``rte_func.sdc``, ``rte_shift.sdc``, ``rte_bist.sdc``
     - Constraints for each mode, without driving cells
   * - ``rte_pins.csv``
     - Pin order: pin, direction, edge, order along the edge, layer and
       position
   * - ``rte.stil``
     - Scan description
   * - ``rte_bist.txt``
     - Memory BIST sheet: pin sequence, length and the macro of each
       ``bist_fail`` bit

Timing figures in the Liberty that pass through a macro rest on its
typical-only view and are estimates.
