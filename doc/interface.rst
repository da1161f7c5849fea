Minelauva-MRT interface
=======================

This document gives what can be seen at the ports and registers of both
levels: ``mrt_top``, the block handed to the SoC, and ``mrt_tile``, the
hardened partition of which the top holds eight copies. Word formats are
given bit by bit. The arithmetic behind the words is in the specification
(sections "Arithmetic" and "Field widths").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``core_clk``
     - top, tile
     - 900 MHz (1.111 ns). Every port but the AHB and scan ports is timed to it.
   * - ``core_rst_n``
     - top, tile
     - Active low. At the top it is asserted asynchronously and released
       through the core reset synchronizer. At the tile it is a synchronous
       input driven by a top register, and the tile registers it at its pin.
   * - ``fab_clk``
     - top
     - 400 MHz (2.5 ns), asynchronous to ``core_clk``. Serves the AHB slave
       only. ``fab_clk`` may stop between AHB transfers. ``ahb_irq`` then
       keeps its level until the clock runs again.
   * - ``fab_rst_n``
     - top
     - Active low, asserted and released synchronously to ``fab_clk`` by the
       SoC's reset controller, as AMBA requires. Used directly as a timed
       synchronous reset.

Top ports
---------

Lane ``i`` belongs to tile ``i``. Lane 0 is at the west end. Bit ranges of a
lane are ``[8*i+7:8*i]`` for ``ctx_data``, ``[32*i+31:32*i]`` for
``res_data`` and ``[16*i+15:16*i]`` for ``smp_data``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``ctx_valid``
     - out
     - 8
     - north
     - A context is offered to the entropy decoder.
   * - ``ctx_ready``
     - in
     - 8
     - north
     - The decoder accepts the context.
   * - ``ctx_data``
     - out
     - 64
     - north
     - Context number, 8 bits a lane.
   * - ``res_valid``
     - in
     - 8
     - north
     - A residual is offered by the decoder.
   * - ``res_ready``
     - out
     - 8
     - north
     - The tile accepts the residual.
   * - ``res_data``
     - in
     - 256
     - north
     - Residual symbol, 32 bits a lane, as decoded (unsigned, before UnpackSigned).
   * - ``smp_valid``
     - out
     - 8
     - south
     - A reconstructed sample is offered to the inverse-transform block.
   * - ``smp_ready``
     - in
     - 8
     - south
     - The inverse-transform block accepts the sample.
   * - ``smp_data``
     - out
     - 128
     - south
     - Sample, signed 16 bits a lane, in raster order of the group.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - west
     - AHB-Lite slave inputs, ``fab_clk``. The slave takes NONSEQ and SEQ
       alike and reads only ``ahb_htrans[1]``, so IDLE and BUSY are both
       ignored.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - west
     - AHB-Lite slave outputs, ``fab_clk``.
   * - ``ahb_irq``
     - out
     - 1
     - west
     - Level interrupt, ``fab_clk``: OR over the tiles of the enabled status
       bits. It follows a change of those bits within two ``core_clk`` cycles
       and four ``fab_clk`` cycles.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable. Held low in mode ``func``.
   * - ``scan_mode``
     - in
     - 1
     - west
     - Test mode: bypasses the core reset synchronizer. Held low in mode ``func``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - west
     - Scan chains. Chains ``8*TILE_SCAN_CHAINS-1`` down to 0 run through the
       tiles, ``TILE_SCAN_CHAINS`` a tile in tile order. The others run
       through the top's own core and fabric flops. In the RTL the outputs
       are tied low and the chains are stitched after placement. They serve
       mode ``shift`` only: in mode ``func`` no flop captures a scan input,
       and each scan output follows the last flop of its chain, which the
       SoC must not capture.

Handshakes
----------

Every lane uses valid/ready. A transfer happens on a rising edge of
``core_clk`` at which both are high. Valid never waits for ready, and once
valid is high the data holds until the transfer. Ready may depend on
nothing but the receiver's state.

The decoder must answer each context with exactly one residual. The engine
holds at most one context outstanding per lane, and its ``res_ready`` is
high whenever it waits for that residual. The throughput figures assume that
the residual is offered on the second edge after the context handshake (the
two-cycle reply): with the handshake on edge ``k``, ``res_valid`` rises after
edge ``k+1`` and the transfer happens on edge ``k+2``. A later reply only
lengthens the sample interval.

A residual that arrives while no context is outstanding is accepted,
dropped, and sets ``PROTOCOL_ERROR`` in the tile's status.

``smp_valid`` carries samples in raster order. When ``smp_ready`` is held
low, up to four samples wait in the tile's output queue, after which the
tile stops issuing contexts until the queue drains.

Resets at the ports
-------------------

``core_rst_n`` resets the tiles and every core-domain register of the top.
From the first edge at which it is low until the core domain leaves reset,
``ctx_valid``, ``res_ready`` and ``smp_valid`` are low at the top's ports,
because each is ANDed with the asserted reset ahead of its port buffer. A
transfer on the edge at which reset asserts is therefore impossible. After
release the first accepted residual must answer a context issued after the
release, and an orphan residual from before the reset is dropped with
``PROTOCOL_ERROR``. The core domain leaves reset four ``core_clk`` edges
after ``core_rst_n`` rises (two synchronizer stages and two plain
register stages), and a tile one edge later. This holds for a reset that
is low across two ``core_clk`` edges and for every reset in a run, so a
lane's ports open no earlier than the fifth edge after ``core_rst_n``
rises. ``core_rst_n`` must stay low across at least two rising edges of
``core_clk``. A shorter pulse closes the ports, but the core domain's
registers may see it one edge late or not at all, so a lane's ports can
then be open for a cycle while the core domain is in reset.

``fab_rst_n`` resets the AHB slave. It must arrive within 500 ps after the
rising edge of ``fab_clk``, because it also forces ``ahb_hreadyout`` high
through logic that ends at that port. During reset ``ahb_hreadyout`` is high
and ``ahb_hresp`` is OKAY, as AMBA requires, so other slaves on the bus are
not stalled. ``fab_rst_n`` also resets the bus masters, so ``ahb_htrans`` is
IDLE until release. A transfer whose address phase is sampled on the first
edge after release is served normally.

While the core domain is in reset, every AHB access to the engine, pending
or new, ends with ERROR. An access that ends with ERROR is not done after
the reset. One that was pending when ``core_rst_n`` fell may have been done
before it, which the reset undoes, except that a node write stands. An
access that the core side answered before its reset can still end OKAY
during it. It was done before the reset, and a read returns the word read
then. An access that is pending when ``fab_rst_n``
asserts is abandoned by the slave. Its core-side part still completes, and
the slave starts no new core-side access until that one has ended, so an
abandoned write is done exactly once or not at all and never lands on
another address.

Tile ports
----------

Each tile's ports use the top's names for one lane and add ``node_``,
``row_`` and ``cfg_``. Edges are given for R0. The parameter
``WINDOW_DEPTH`` (6 to 16) sets the window file's entries.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Synchronous reset from the top, registered at the pin.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS``
     - south
     - The tile's chains.
   * - ``ctx_valid``, ``ctx_ready``, ``ctx_data[7:0]``
     -
     -
     - north
     - Context lane.
   * - ``res_valid``, ``res_ready``, ``res_data[31:0]``
     -
     -
     - north
     - Residual lane.
   * - ``smp_valid``, ``smp_ready``, ``smp_data[15:0]``
     -
     -
     - south
     - Sample lane.
   * - ``node_read``
     - out
     - 1
     - east
     - Registered. Reads the node SRAM at ``node_addr`` on the next edge.
   * - ``node_addr``
     - out
     - 8
     - east
     - Registered node index.
   * - ``node_data``
     - in
     - 64
     - east
     - Node word, valid in the cycle after the SRAM took the index; the tile
       registers it on the following edge.
   * - ``row_in_valid``
     - in
     - 1
     - west
     - A prefetched column word is delivered.
   * - ``row_in_data``
     - in
     - 128
     - west
     - Prefetched column word.
   * - ``row_credit``
     - out
     - 1
     - west
     - One pulse for each window entry that the tile frees for a prefetch.
   * - ``row_out_valid``
     - out
     - 1
     - west
     - A written-back column word. The feeder always accepts it.
   * - ``row_out_data``
     - out
     - 128
     - west
     - Written-back column word.
   * - ``cfg_start``
     - in
     - 1
     - west
     - One-cycle pulse: start a group with the header below.
   * - ``cfg_width_m1``, ``cfg_height_m1``
     - in
     - 8 each
     - west
     - Group width and height less one.
   * - ``cfg_channel``, ``cfg_stream``
     - in
     - 16, 20
     - west
     - Properties 0 and 1.
   * - ``cfg_wp``
     - in
     - 51
     - west
     - Weighted-predictor parameters, packed as the registers ``WP0`` to
       ``WP2`` give them: ``{w3, w2, w1, w0, p3e, p3d, p3c, p3b, p3a, p2, p1}``
       from bit 50 down to bit 0 (five bits each for ``p*``, four for ``w*``).
   * - ``cfg_busy``
     - out
     - 1
     - west
     - High from the edge after ``cfg_start`` until the group's last sample
       has been accepted, every prefetched word delivered and every
       written-back word drained.
   * - ``cfg_done``, ``cfg_range_error``, ``cfg_protocol_error``
     - out
     - 1 each
     - west
     - One-cycle pulses into the slice's sticky status bits.

The header inputs come from registers of the top that software can change
only while the tile is idle, so they are static while ``cfg_busy`` is high.

Tile row interface
~~~~~~~~~~~~~~~~~~

The row feeder and the tile exchange column words in column order. For a
group of width ``w`` and height ``h`` the feeder delivers ``(h-1)*w`` words,
those of rows 1 to ``h-1``, and the tile writes back ``(h-1)*w`` words, those
of rows 0 to ``h-2``. The feeder holds a credit count that starts at zero at
``cfg_start``, adds one for each ``row_credit`` pulse and takes one for each
word that it starts to read. The tile grants a credit only for a window entry
that is free. The feeder never reads the word of column ``c`` for row ``y+1``
before it has written the word of column ``c`` from row ``y`` back to the row
SRAM.

Word formats
------------

Column word (row SRAM, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The word of column ``c`` read for row ``y`` holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``sample_n``
     - Sample ``(c, y-1)``, signed.
   * - 31:16
     - ``sample_nn``
     - Sample ``(c, y-2)``, signed. Zero when ``y-2 < 0``.
   * - 49:32
     - ``error_0``
     - Sub-predictor 0 error of ``(c, y-1)``, unsigned.
   * - 67:50
     - ``error_1``
     - Sub-predictor 1 error, unsigned.
   * - 85:68
     - ``error_2``
     - Sub-predictor 2 error, unsigned.
   * - 103:86
     - ``error_3``
     - Sub-predictor 3 error, unsigned.
   * - 127:104
     - ``true_error``
     - True error of ``(c, y-1)`` in eighths, signed.

Node word (node SRAM, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Node 0 is the root. Bit 63 tells a decision node from a leaf. Reserved
bits are written as zero and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Decision node (bit 63 = 0)
     - Leaf (bit 63 = 1)
   * - 62:60
     - reserved
     - reserved
   * - 59:56
     - property (0 to 15)
     - predictor (0 to 13; 14 and 15 predict zero)
   * - 55:48
     - left child index; the right child is the next node
     - context
   * - 47:32
     - reserved
     - multiplier less one (multiplier 1 to 65536)
   * - 31:0
     - split value, signed
     - offset, signed

A decision node goes to its left child when the property is greater than
the split value, else to its right child.

AHB register map
----------------

Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are
served. Address bits 15:13 select the tile. Any other size, an unmapped
address, or an access that the table refuses ends with a two-cycle ERROR
response. Reads of reserved bits return zero. Writes to reserved bits are
ignored.

.. list-table::
   :header-rows: 1

   * - Offset in tile
     - Name
     - Access
     - Description
   * - 0x0000 + 8n
     - ``NODE_LO[n]``
     - R/W
     - Bits 31:0 of node ``n`` (0 to 255). A write is held in the slice and
       reaches the SRAM with the next write of any ``NODE_HI``.
   * - 0x0004 + 8n
     - ``NODE_HI[n]``
     - R/W
     - Bits 63:32 of node ``n``. A write stores the whole word: these bits and
       the held low half.
   * - 0x1000
     - ``CTRL``
     - W
     - Bit 0 ``START``: writing 1 starts a group. Reads return zero.
   * - 0x1004
     - ``STATUS``
     - R, W1C
     - Bit 0 ``BUSY`` (read only), bit 1 ``DONE``, bit 2 ``RANGE_ERROR``,
       bit 3 ``PROTOCOL_ERROR``. Writing 1 clears bits 1 to 3.
   * - 0x1008
     - ``SIZE``
     - R/W
     - Bits 7:0 width less one, bits 23:16 height less one.
   * - 0x100C
     - ``CHANNEL``
     - R/W
     - Bits 15:0: property 0.
   * - 0x1010
     - ``STREAM``
     - R/W
     - Bits 19:0: property 1.
   * - 0x1014
     - ``WP0``
     - R/W
     - ``p1`` 4:0, ``p2`` 12:8, ``p3a`` 20:16, ``p3b`` 28:24.
   * - 0x1018
     - ``WP1``
     - R/W
     - ``p3c`` 4:0, ``p3d`` 12:8, ``p3e`` 20:16.
   * - 0x101C
     - ``WP2``
     - R/W
     - ``w0`` 3:0, ``w1`` 7:4, ``w2`` 11:8, ``w3`` 15:12.
   * - 0x1020
     - ``IRQ_ENABLE``
     - R/W
     - Bits 3:1 enable ``DONE``, ``RANGE_ERROR`` and ``PROTOCOL_ERROR`` onto
       ``ahb_irq``.

Every register resets to zero with the core domain.

Busy tiles
~~~~~~~~~~

While a tile is busy, a read or write of its ``NODE_LO`` or ``NODE_HI``, a
write of its ``SIZE``, ``CHANNEL``, ``STREAM``, ``WP0`` to ``WP2`` or of
``CTRL`` with ``START`` set ends with ERROR at once and changes nothing.
``STATUS`` and ``IRQ_ENABLE`` are served, and so are reads of the header.

Half writes of a node word
~~~~~~~~~~~~~~~~~~~~~~~~~~

The node SRAM has no write mask. The slice keeps one low-half holding
register for the tile, reset to zero.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Outcome
   * - ``NODE_LO[n]``, then ``NODE_HI[n]``
     - Node ``n`` holds both halves.
   * - ``NODE_HI[n]`` alone
     - Node ``n`` gets the written high half and the held low half, which is
       the last low half written to this tile since reset, or zero.
   * - ``NODE_LO[n]`` alone
     - No SRAM change. The half waits for the next ``NODE_HI`` of any node.
   * - ``NODE_HI[n]``, then ``NODE_LO[n]``
     - The first write stores as above; the second is only held.
   * - ``NODE_LO[n]``, then ``NODE_HI[m]``
     - Node ``m`` gets the low half written for ``n``.

Reads of ``NODE_LO`` and ``NODE_HI`` return the SRAM's word, never the
holding register.

Response timing
~~~~~~~~~~~~~~~

Every transfer to the engine is held with ``ahb_hreadyout`` low until the
core side answers, because the access crosses into the core domain and
rides the configuration bus east. Transfers are served one at a time, in
order. The table gives the data-phase length of each kind of transfer as
the shortest and longest over the phases of the two clocks, at 900 and
400 MHz. A length counts the ``fab_clk`` edges from the address phase up to
the one at which ``ahb_hreadyout`` is high (the wait states plus one). Each
single transfer was measured with the crossing quiet beforehand, and each
run of back-to-back transfers started with it quiet (``make ahb-timing``,
``runs/ahb_timing.rst``).

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``fab_clk`` cycles
   * - Register write, tile 0
     - 7 to 8
   * - Register read, tile 0
     - 7 to 8
   * - Node read, tile 3
     - 8 to 9
   * - Register read, tile 7
     - 10
   * - ERROR from a busy tile (tile 0 to tile 7)
     - 8 to 11
   * - ERROR for a bad size or address
     - 2
   * - Back-to-back transfers, address phase to address phase, tile 0, from
       the second transfer of a run on; the first takes its own row's length
     - 8 to 10
   * - Back-to-back reads, tile 7, from the second transfer of a run on; the
       first takes its own row's length
     - 11 to 12

A busy tile refuses at its slice, so its ERROR still takes the round trip.
ERROR always takes the two cycles that AMBA requires, with
``ahb_hreadyout`` low in the first.

The first transfer after a fabric reset takes 31 cycles more than the same
transfer takes with the crossing quiet (38 to 39 for a register read of
tile 0, 41 for one of tile 7), since the slave waits 32 cycles before its
first request. ``ahb_irq`` is low from the first ``fab_clk`` edge at which
``fab_rst_n`` is low until 32 cycles after release, because its synchronizer has no reset and may still hold a value
from before the core reset.

The fabric side sees the core domain in reset until 15 ``core_clk`` edges
after the core domain leaves reset, and two ``fab_clk`` edges of
synchronizer later. With ``core_rst_n`` low across two edges, a transfer
whose address phase comes up to 21 to 25 ns after ``core_rst_n`` rises
still ends with ERROR and must be retried, and every transfer from 27.2 ns
on is served.

Simultaneous events
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A ``STATUS`` write of 1 and the tile setting the same bit in one cycle
     - The bit is set.
   * - ``START`` written and ``BUSY`` read
     - ``BUSY`` reads 1 from the ``START`` write on, before the tile itself
       reports busy.
   * - A read of a node never written since power-up
     - The value is undefined.
