Minelauva-MRT specification
===========================

Minelauva-MRT rebuilds the samples of JPEG XL modular-mode groups for the
image decoder SoC. It sits between the entropy decoder, which abuts its
north edge, and the inverse-transform block on its south edge. Eight
identical tiles each rebuild one group of up to 256 columns at a time, in
raster order, with signed 16-bit samples. For every sample a tile forms the
sixteen context properties, walks the meta-adaptive tree to a leaf, sends
the leaf's context to the decoder, takes back the residual and adds it,
scaled and offset, to the leaf's predictor. The top holds each tile's two
SRAMs, the feeders that stream them and an AHB-Lite slave through which
software loads trees and group headers.

The kit is ASAP7. ``core_clk`` runs at 900 MHz at the SS corner (0.63 V,
100 C) and ``fab_clk`` at 400 MHz. The ports, registers and word formats
are given in the interface specification, which this document does not
repeat.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``mrt_tile``
     - Hardened partition, eight copies, placed as mirrored pairs.
   * - ``mrt_top``
     - The block handed to the SoC, with the tiles as macros.
   * - ``core_clk``
     - 1.111 ns, setup uncertainty 30 ps, hold uncertainty 8 ps, at both levels.
   * - ``fab_clk``
     - 2.5 ns, asynchronous to ``core_clk``, setup uncertainty 75 ps, top only.
   * - mode ``func``
     - Functional. ``scan_en`` and ``scan_mode`` are low. Runs at the rated
       frequencies only, 900 MHz on ``core_clk`` and 400 MHz on
       ``fab_clk``, because the crossing's waits (32 ``fab_clk`` cycles
       after a fabric reset, 15 ``core_clk`` edges of held reset state) are
       sized and measured for that pair.
   * - mode ``shift``
     - Scan shift. Every clock at 10 ns, ``scan_en`` high.

A group
-------

Software writes the tree into the tile's node SRAM, writes the group
header (size, channel, stream and weighted-predictor parameters) and sets
``START``. The tile loads the root word into a register, then rebuilds the
samples of the group row by row. Row 0 needs no memory, because its upper
neighbours follow the edge rules. For rows 1 and later the row feeder
streams one column word for each column out of the row SRAM. The word of
column ``c`` holds the samples ``(c, y-1)`` and ``(c, y-2)`` and the five
weighted-predictor errors of ``(c, y-1)``. As the row advances, the tile
writes each column's new word back, and the feeder stores it in place for
the next row. The group ends when its last sample has been accepted, the
feeder has delivered every word and every write-back has drained. ``DONE``
is set on the edge at which ``BUSY`` falls.

The recurrence
--------------

Each sample needs the one before it. The residual of sample ``x-1`` gives
its value, which feeds the properties of sample ``x``, its tree walk, its
context and so the next residual. Only the weighted predictor's blend runs
beside the walk. The schedule counts rising edges of ``core_clk`` from the
one that captures the residual in the tile, for a tree of depth ``d`` (the
number of decisions on the path from the root to the leaf).

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - Residual captured at the tile's north edge.
   * - 2
     - Sample registered: product, offset and prediction added, reduced to
       16 bits, range checked.
   * - 3
     - The sample's five errors registered. W and its true error are visible.
   * - 5
     - Sixteen properties of the next sample registered. This is the
       five-cycle limit from residual to readable sample.
   * - 4k + 2
     - Index of the level-k node registered at the east edge. Level 1 is
       the root's decision, made on the root word held in a register.
   * - 4k + 3
     - The node SRAM takes the index.
   * - 4k + 4
     - Node word registered in the tile. The compare runs in the next
       cycle, and the cycle after it is margin for the boundary wires and
       the clock skew between the tile and the SRAM.
   * - 4d + 4
     - Leaf word registered: context, predictor, offset and multiplier.
   * - 4d + 6
     - ``ctx_valid`` registered at the north edge.
   * - 4d + 7
     - Context handshake with the decoder.
   * - 4d + 9
     - Next residual captured, two edges after the handshake.

A depth-4 tree therefore gives one sample every 25 cycles, against the 28
that the requirements allow, and each further level adds four cycles
against the four allowed. A tree whose root is a leaf takes no longer than
a depth-1 tree. Across eight tiles at 900 MHz, 28 cycles give about 257
Msamples/s. The sample interval is held in steady state within a row and
across rows. With the top's feeder the interval holds at every width,
across rows too. Only a feeder slower than the top's, at a tile's own
ports, can make a narrow group wait at a row turn.

Arithmetic
----------

All arithmetic follows the integer definitions of ISO/IEC 18181-1
(JPEG XL image coding system, Part 1: core coding system), in its
sections on the modular sub-bitstream: the neighbourhood and edge rules,
the context properties, the meta-adaptive tree, the predictors and the
self-correcting (weighted) predictor. This section gives each definition in
the form that the hardware and the reference model compute. Division ``/``
truncates toward zero, ``>>`` is an arithmetic shift, and values are exact
integers unless a width is given.

Neighbours
~~~~~~~~~~

For sample ``(x, y)`` of a group of width ``w``, with ``I`` the samples
already rebuilt:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - W
     - ``I(x-1, y)`` if ``x > 0``, else ``I(x, y-1)`` if ``y > 0``, else 0
   * - N
     - ``I(x, y-1)`` if ``y > 0``, else W
   * - NW
     - ``I(x-1, y-1)`` if ``x > 0`` and ``y > 0``, else W
   * - NE
     - ``I(x+1, y-1)`` if ``x+1 < w`` and ``y > 0``, else N
   * - WW
     - ``I(x-2, y)`` if ``x > 1``, else W
   * - NN
     - ``I(x, y-2)`` if ``y > 1``, else N
   * - NEE
     - ``I(x+2, y-1)`` if ``x+2 < w`` and ``y > 0``, else NE

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Value
     - Range
   * - 0
     - channel (``CHANNEL``)
     - 0 to 65535
   * - 1
     - stream (``STREAM``)
     - 0 to 2^20 - 1
   * - 2
     - y
     - 0 to 255
   * - 3
     - x
     - 0 to 255
   * - 4
     - abs(N)
     - 0 to 32768
   * - 5
     - abs(W)
     - 0 to 32768
   * - 6
     - N
     - 16 bits signed
   * - 7
     - W
     - 16 bits signed
   * - 8
     - W - P9', where P9' is property 9 of sample ``(x-1, y)`` (at ``x = 0`` P9' is 0, so property 8 is W)
     - -131070 to 131070
   * - 9
     - W + N - NW
     - -98303 to 98302
   * - 10
     - W - NW
     - 17 bits signed
   * - 11
     - NW - N
     - 17 bits signed
   * - 12
     - N - NE
     - 17 bits signed
   * - 13
     - N - NN
     - 17 bits signed
   * - 14
     - W - WW
     - 17 bits signed
   * - 15
     - the weighted predictor's largest true error (below)
     - 24 bits signed

Tree walk
~~~~~~~~~

The walk starts at node 0. At a decision node with property ``p`` and split
value ``s`` it goes to the left child if property ``p`` is greater than
``s``, else to the right child, which is the node after the left child.
Every property is compared with the 32-bit split value exactly. At a leaf
it takes the context, the predictor ``k``, the multiplier ``m`` and the
offset ``o``. The right child of a node whose left child is 255 is node 0,
since the index has eight bits. Software must load a tree without cycles; a walk that never
reaches a leaf holds the tile busy until a core reset.

Predictors
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - k
     - Prediction
   * - 0
     - 0
   * - 1
     - W
   * - 2
     - N
   * - 3
     - (W + N) / 2
   * - 4
     - Select: with ``g = W + N - NW``, W if ``abs(g - W) < abs(g - N)``, else N
   * - 5
     - Clamped gradient: ``W + N - NW`` clamped to ``[min(W, N), max(W, N)]``
   * - 6
     - The weighted predictor (below)
   * - 7
     - NE
   * - 8
     - NW
   * - 9
     - WW
   * - 10
     - (W + NW) / 2
   * - 11
     - (N + NW) / 2
   * - 12
     - (N + NE) / 2
   * - 13
     - (6N - 2NN + 7W + WW + NEE + 3NE + 8) / 16
   * - 14, 15
     - 0 (not produced by a conforming encoder)

Reconstruction
~~~~~~~~~~~~~~

The residual symbol ``v`` (32 bits, unsigned) is unpacked to
``r = v >> 1`` when ``v`` is even and ``r = -((v + 1) >> 1)`` when it is
odd. The exact value is ``r * m + o + prediction``. The sample is that value
reduced to its low 16 bits, read as signed. If the exact value lies outside
``[-32768, 32767]``, the tile sets ``RANGE_ERROR`` and carries on with the
reduced sample.

Weighted predictor
~~~~~~~~~~~~~~~~~~

The weighted predictor works in eighths of a sample: ``N3 = 8N`` and so on
for W, NE, NW and NN. It keeps, for every sample, four sub-predictor errors
``e0`` to ``e3`` (unsigned) and a true error ``t`` (signed, in eighths).
Errors of samples above the group (``y < 0``) are zero, and so are the
errors of W and WW where ``x < 1`` and ``x < 2``.

Error sums. For each sub-predictor ``i``:

.. code-block:: text

   sum_i = eN_i + eW_i + eNW'_i + eWW'_i + eNE'_i

where ``eN_i`` is the error of ``(x, y-1)`` and ``eW_i`` that of
``(x-1, y)``. At ``x = 0`` the NW term is ``eN_i`` and no WW or W error
enters (``eNW'_i + eWW'_i = eN_i``); at ``x = 1`` the NW term is the error
of ``(0, y-1)`` with no WW error; at ``x = w-1`` the NE term is
``eN_i + eW_i``. Elsewhere ``eNW'_i`` is the error of ``(x-1, y-1)``,
``eWW'_i`` that of ``(x-2, y)`` and ``eNE'_i`` that of ``(x+1, y-1)``. In
row 0 every term from row ``-1`` is zero.

Weights. With ``L(n)`` the 24-bit table ``L(n) = 2^24 / (n + 1)`` for
``n = 0 .. 63``, and ``s = max(0, floor(log2(sum_i + 1)) - 5)``:

.. code-block:: text

   weight_i = 4 + ((w_i * L(sum_i >> s)) >> s)

True errors of the neighbours, in eighths: ``tW`` (0 at ``x = 0``), ``tN``,
``tNW`` (``tN`` at ``x = 0``) and ``tNE`` (``tN`` at ``x = w-1``). In row 0
``tN``, ``tNW`` and ``tNE`` are zero, and ``tW`` is not.

Sub-predictions:

.. code-block:: text

   q0 = W3 + NE3 - N3
   q1 = N3 - (((tW + tN + tNE) * p1) >> 5)
   q2 = W3 - (((tW + tN + tNW) * p2) >> 5)
   q3 = N3 - ((tNW * p3a + tN * p3b + tNE * p3c
               + (NN3 - N3) * p3d + (NW3 - W3) * p3e) >> 5)

Blend. With ``g = floor(log2(weight_0 + ... + weight_3))`` and each
``v_i = weight_i >> (g - 4)``, ``V = v_0 + ... + v_3``:

.. code-block:: text

   pred3 = ((V >> 1) - 1 + q0*v0 + q1*v1 + q2*v2 + q3*v3) * L(V - 1) >> 24

If ``((tN xor tW) or (tN xor tNW)) > 0`` as signed integers, ``pred3`` is
used as it is. Otherwise it is clamped to ``[min(W3, NE3, N3), max(W3,
NE3, N3)]``. The prediction is ``(pred3 + 3) >> 3``.

Property 15 is the first of ``tW``, ``tN``, ``tNW``, ``tNE``, in that order,
with the largest absolute value.

Error update. Once the sample ``s`` is known, with ``S3 = 8s``:

.. code-block:: text

   e_i = (abs(q_i - S3) + 3) >> 3     for i = 0 .. 3
   t   = pred3 - S3                   (pred3 after any clamp)

Field widths
------------

The column word gives the errors 96 bits: 18 bits, unsigned, for each
``e_i`` and 24 bits, signed, for ``t``. Every error is checked against its
field when it is formed. If it does not fit, its low bits are kept (read
as signed for ``t``), ``RANGE_ERROR`` is set and the group carries on, so
that the decoder's lane and the sample lane stay in step. Every later use,
in the same row or the next, sees the kept value, and the reference model
does the same. Software decodes a group with ``RANGE_ERROR`` again in
software.

The widths are chosen as follows. A sample in eighths lies in
``[-2^18, 2^18 - 8]``. Sub-prediction 0 is a sum of three of them, so
``abs(q0 - S3) < 2^20`` and ``e0 <= 2^17``, which needs 18 bits. Where the
clamp acts, ``pred3`` lies between two samples and ``abs(t) < 2^19``, which
needs 20 bits. Where the clamp is skipped (``tN``, ``tW`` and ``tNW`` share
a sign, zero counting as positive, and are not all equal), ``pred3`` is a
blend of ``q1`` to ``q3``, which grow with the true errors of the row above
by up to ``3 * 31 / 32`` per row. No fixed width bounds them. The test case ``wp_overflow`` sets ``p1`` to
``p3d`` to 31, ``p3e`` to 0 and the weights to ``0, 0, 0, 15``, with rows
alternating between -32768 and 32767. The largest values per row, as the
model computes them before the field check, are:

.. list-table::
   :header-rows: 1

   * - Row
     - ``abs(t)`` in eighths
     - ``e1``
     - ``e2``
     - ``e3``
   * - 0
     - 262,144 (20 bits)
     - 32,768
     - 32,768
     - 32,768
   * - 1
     - 1,032,183 (21 bits)
     - 97,279
     - 129,023
     - 129,023
   * - 2
     - 524,280 (20 bits)
     - 254,013
     - 315,517
     - 442,491 (19 bits)
   * - 3
     - 2,555,865 (23 bits)
     - 192,509
     - 192,509
     - 319,483

The sub-error fields overflow first, in row 2. Since ``pred3`` is a blend
of the sub-predictions, a true error that overflows its 24 bits always comes
with a sub-error that overflows its 18.
The widths therefore hold every error of ordinary content (``e_i`` up to
2^18 - 1 is a miss of 262,143 samples, ``t`` up to 2^23 eighths one of
2^20 samples), and the check catches the rest. Four 18-bit fields and one
24-bit field fill the 96 bits exactly.

Given inputs that fit their fields, the datapath widths below keep every
step exact, so that the only loss is the checked one.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
   * - ``tW + tN + tNE`` and the like
     - 26 bits signed
   * - ``q1``, ``q2``
     - 27 bits signed
   * - ``q3``
     - 28 bits signed
   * - ``sum_i``
     - 21 bits unsigned
   * - ``weight_i``
     - 29 bits unsigned
   * - ``v_i``
     - 5 bits unsigned (``V`` from 12 to 31)
   * - blend numerator
     - 36 bits signed
   * - ``pred3``
     - 33 bits signed
   * - ``abs(q_i - S3)``
     - 29 bits unsigned

Node word
~~~~~~~~~

A decision node needs a property number (4 bits), a split value and its
children. Properties of 16-bit samples reach 24 bits signed (property 15),
so a 32-bit split value covers every useful threshold. Children are stored
next to each other, as the standard's tree decoding places them, so one
8-bit index serves both.

A leaf needs the context (at most 128 leaves in 256 nodes, so 8 bits), the
predictor (4 bits), the offset and the multiplier. The offset is kept at the
32 bits of the standard. The multiplier has 16 bits, for values 1 to 65536.
A larger multiplier scales a nonzero residual beyond 2^16, so that a 16-bit
sample results only where offset and prediction cancel it; the encoder
never writes such a leaf for 16-bit samples. Software that meets a tree
with more than 256 nodes or a multiplier above 65536 decodes that group in
software.

Tile
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - window register file
     - ``WINDOW_DEPTH`` entries of 128 bits in scan flops, four read ports,
       two write ports
   * - property unit
     - properties 0 to 15
   * - tree walker
     - root register, compare, node index, leaf word
   * - weighted predictor
     - error sums, weights, sub-predictions and blend, pipelined over the walk
   * - predictor bank
     - the other thirteen predictors, selected by the leaf
   * - reconstruct unit
     - ``ctx`` and ``res`` handshakes, product and sums, range check, the new
       sample's errors, the column word written back
   * - tile control
     - group header, row and column counters, edge rules, ``smp`` output queue

Window file
~~~~~~~~~~~

An entry holds one column word. The four read ports give the words of
columns ``x-1``, ``x``, ``x+1`` and ``x+2`` (NW, N, NE and NEE, with NN
inside N's word) in one cycle of each sample. Write port A takes the row
feeder's prefetch. Write port B takes the reconstruct unit's new word for
column ``x-1`` once sample ``x`` has read the old one, and the last column's
word at edge 4 after its residual. Read port 0 drains written-back words to
the row feeder in free cycles, and each drained entry is granted back to
the feeder as a credit. W and WW, with their errors, stay in registers of
the reconstruct unit. The file's outputs are registered next to it before
they fan out to the predictors, the property unit and the weighted
predictor, and those units are placed around it. Each entry has its own
clock gate.

Narrow groups
~~~~~~~~~~~~~

At the start of a row, an upper neighbour may be a sample that has only
just been finished. Any upper neighbour that is the previous sample or the
one before it in raster order comes from the reconstruct unit's history
registers, with its errors, through a bypass in front of the window's
output registers: N at widths 1 and 2, NE at widths 2 and 3, NEE at widths
3 and 4, and NN at width 1 (WW) and width 2 (the sample four back, for which
the unit keeps two more history registers). The row feeder never reads
column ``c`` for row ``y+1`` before the word of column ``c`` from row ``y``
has been written back, so a narrow group waits for its words instead of
reading stale ones. With the top's feeder, whose read latency is three
edges, a group one column wide runs at 4d + 9 cycles per sample like any
other width.

Tile schedule in detail
~~~~~~~~~~~~~~~~~~~~~~~

The residual is unpacked by a conditional inversion, since for odd ``v``
``~(v >> 1) = -((v + 1) >> 1)``, and multiplied by the multiplier in radix-4
Booth rows whose digits were recoded when the leaf arrived. Nine Booth
rows, a correction row and the precomputed sum of offset and prediction
are reduced to two rows in the cycle after edge 0. At edge 2 a 50-bit add
gives the exact value, whose bits 49 to 15 must be all equal for the sample
to fit. At edge 3 the errors from ``mrt_wp_error`` are registered and the
sample enters the four-entry output queue.

In the cycle after edge 3 the four window ports, the bypass and the edge
rules feed the neighbour registers, and the weighted predictor starts on
the same values, so its result is ready at edge 12 (``WP_LATENCY`` is 8).
At edge 5 the properties are registered, the new word of column ``x-1`` is
written back, and the predictor bank begins Select, the clamped gradient
and predictor 13, which take two cycles. The root compare gives
``node_addr`` at edge 6, and each level then takes four cycles. A root that
is a leaf is read again as node 0, so it takes exactly as long as a depth-1
tree. The leaf's margin cycle registers ``ctx_valid``, the predictor bank's
result and the Booth digits at edge ``4d + 6``, and ``ctx_valid`` rises only
if the output queue has room. Offset and prediction are added as soon as
both the bank and the weighted predictor have their results.

Window management
~~~~~~~~~~~~~~~~~

Column words are numbered as slots in raster order, and slot ``s`` lives in
entry ``s mod WINDOW_DEPTH``. Row 0 slots hold only write-backs; the slots of
rows 1 to ``h-1`` are prefetched. Slots are allocated in order while fewer
than ``WINDOW_DEPTH`` are live, and each allocated slot beyond row 0 grants
the feeder one credit. A sample is read when every slot that it needs is
usable. Port 0 drains written-back words in slot order in every cycle
without a read, and each drain frees its entry. The feeder's words are
registered once inside the tile.

At widths 1 and 2 the bypass can cover the last prefetched word, which may
then arrive after the last sample, so the group can end, and ``cfg_busy``
fall, a few cycles after its last sample.

Reset
-----

``core_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer, ``mrt_reset_sync``, whose output is bypassed by
``scan_mode``. The synchronizer's output feeds two plain registers, and
every synchronous register of the core domain takes its reset from the
second of them. Each lane closes its ports through its own copy of
``mrt_reset_sync``, placed beside the lane's ports, and every copy opens on
the second ``core_clk`` edge after ``core_rst_n`` rises, on every reset. A
reset that asserts close to an edge therefore reaches the core logic only
as a clean synchronous signal, two cycles later, while the ports are
already closed. Each tile registers its ``core_rst_n`` at the pin and
distributes it from that register.

``fab_rst_n`` is released synchronously by the SoC and is used directly by
the fabric domain. The core domain's reset state is held for 15
``core_clk`` edges beyond the reset and reaches the fabric domain through a
two-register synchronizer of plain flops. "AHB crossing" gives the reason
for that length.

Three rules hold for every reset:

- Every valid and ready output is ANDed with its domain's reset, so that no
  port completes a transfer on the edge at which reset asserts. The
  exception is ``ahb_hreadyout``, which AMBA requires to be high during
  reset.
- The reset is ORed into every clock-gate enable, so that a synchronous
  reset reaches the flops behind a gate.
- Only the core reset synchronizer has asynchronous resets. Every other
  flop that needs a reset resets synchronously, since no ASAP7 scan flop has
  an asynchronous reset. Wide datapath flops that are always loaded before
  use (the weighted predictor's stages, the held AHB address and data)
  have no reset.

AHB crossing
------------

The AHB-Lite slave sits at the west edge in the fabric domain. An access
crosses into the core domain by a four-phase request and acknowledge
handshake with two-flop synchronizers. The slave holds
``ahb_hreadyout`` low until the acknowledge returns. Its request stays high
until it is acknowledged, and it raises no new request until the
acknowledge of the last one has fallen again. The core side answers each
rising edge of the request exactly once, and its acknowledge stays high
until the request falls, so every handshake completes in four phases.

The held address and data flops have no reset, and the slave loads them
only as it raises the request. The core side parks its answer (the read
data and the error bit) in flops without reset, which load only with an
answer, before the acknowledge rises. A reset of either side therefore
cannot change them while the other side is reading them. The flops of the
configuration bus that carry a response west load the same way.

After a fabric reset the slave waits 32 ``fab_clk`` cycles, longer than the
longest core-side access plus both synchronizers, and then for the
acknowledge to be low before it raises a new request. An access abandoned
by the reset therefore finishes before the next one starts.

While the synchronized core reset state is asserted, every access to the
core side, pending or new, ends with ERROR, without waiting for the core
reset to end. A request that is out at that moment stays high until the
core side answers it. The core side knows its reset state at once, but the
fabric side learns it two to three ``fab_clk`` edges later, so the slave
can still raise a request after the core reset has begun or just after it
has ended. The core side therefore performs no request edge that it sees
while its reset state is still held to the fabric side. It answers such an
edge with ERROR, which the slave also gives. The reset state is held for 15
``core_clk`` edges beyond the reset, which covers the fabric side's
synchronizer and the request's own crossing. A core reset also marks an
unanswered request as unseen, because the bus loses its response in the
reset, so that request is answered with ERROR after it. A request that
was answered before the reset keeps its acknowledge until the request
falls, and the slave takes the parked answer.

On the core side a pipelined
configuration bus, one register stage for each tile pair, carries the
access east to the slice that owns the address. A tree or header access to
a busy tile is answered at once with ERROR, so that one busy tile cannot
stall the bus. ``DONE`` and the error bits reach ``ahb_irq`` through a
synchronizer.

Floorplan
---------

The die is long east to west, with the decoder abutting the north edge and
the inverse-transform block the south edge. The slices follow the lane order
from west to east, and the tiles come in mirrored pairs. A pair is, from
west to east: the even tile's row SRAM (MY, pins east), the even tile (R0),
a column with both node SRAMs, the odd tile (MY) and the odd tile's row SRAM
(R0, pins west). In the middle column the even tile's node SRAM lies 0.5 um
above the middle line with its pins west (R0) and the odd tile's 0.5 um
below it with its pins east (R180), so that both read-data pin groups face
the tiles' node ports at mid-height. The row SRAMs are centred on the
middle line, facing the row pins on the west edge of their tile. Each SRAM
faces its tile across a channel of 6 um that holds its feeder and the hold
buffers of its inputs, and the row SRAMs of neighbouring pairs stand back
to back, 1 um apart. The AHB slave, the synchronizers and the clock and
reset entry take a strip 30 um wide at the west end. The tiles are centred
between strips of 6 um along the north and south edges, which hold the
crossover of the odd lanes and, in the south, the clock trunk.

The sizes on the frozen outline follow from the tile, whose own size is
derived in the next section. The floorplan scripts build them from the
macros' sizes and the channel settings, and every run from "tile 6" and
"top 6" on uses them.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Row SRAM ``fakeram_256x128``
     - 16.72 x 84.0 um
     - its LEF
   * - Node SRAM ``fakeram_256x64``
     - 16.72 x 42.0 um
     - its LEF
   * - Tile
     - 76.896 x 144.45 um
     - "RTL freeze and outline" below
   * - Pair
     - 227.952 x 144.45 um
     - 3 x 16.72 + 2 x 76.896 + 4 x 6
   * - Core
     - 944.838 x 156.6 um
     - 30 + 4 x 227.952 + 3 x 1 = 944.808 wide and 144.45 + 2 x 6 = 156.45
       tall, rounded up to the 0.054 um site and the 0.27 um row
   * - Die
     - 945.918 x 157.68 um, 149,152 um2 (6.00:1)
     - the core and 0.54 um on each side

The macros are placed on the site and row grid, which moves each channel
by a few hundredths of a micron. On the trial outline, with the same
floorplan script, the own report of run "top 5" measured the 16 channels
at 5.958 to 6.050 um and the west strip at 30.0 um. No two tiles face each
other across a plain channel, since every tile has an SRAM column on each
side, so the limit of 10 um on plain channels has nothing to apply to.

A tile's core is sized for 58% utilization at the floorplan. In the routed
tile of run "tile 7", hold and clock buffers have brought its 50,668 cells
to 6,538.6 um2, and its own report gives 60.7%. At the top the core outside
the macros is 147,962 - 8 x (11,107.6 + 1,404.5 + 702.2) = 42,247 um2, and
the top's own cells of run "top 6" (37,626 cells, 4,515.7 um2) fill 11% of
it.

.. list-table::
   :header-rows: 1

   * - Pins
     - North
     - South
     - West
     - East
     - Total
   * - ``mrt_tile`` (R0), on M5 north and south and M4 west and east
     - 44
     - 34
     - 367
     - 73
     - 518
   * - ``mrt_top``, on M7 north and south and M6 west
     - 352
     - 144
     - 203
     - 0
     - 699

A tile has its context and residual lanes on the north edge
(2 + 8 + 2 + 32 = 44). Its south edge holds the sample lane (18), with the
clock, the reset, ``scan_en``, ``scan_mode`` and six chains in and out (16).
The west edge holds the row links (129 pins in, 130 out) and the
configuration (108), and the east edge ``node_data`` (64), ``node_read``
and ``node_addr`` (9). The row pins are the densest: the 129 inputs share
38.6 um of the west edge, a pin every 0.30 um, or about six M4 tracks.
The top has eight of each lane (8 x 44 and 8 x 18). Its west edge holds
the AHB slave (91), the clocks and resets (4) and 53 scan chains (108). The
integration notes give the order of the top's pins along each edge.

A tile is tall and narrow. ``ctx`` and ``res`` pins lie on its north edge
under their top ports, ``smp`` pins and ``core_clk`` on its south edge,
``row_`` pins on its west edge and ``node_`` pins at mid-height on its east
edge (edges as in R0). Mirroring reverses the bit order of an odd tile's
lanes, so the top crosses those lanes over on M6 and M7 in the strips north
and south of the tile. Inside the tile the reconstruct unit sits under the
north edge in a region across the full width, the tree walker in a region
by the node pins that takes the east quarter, and the window file in the
middle, in a region of three quarters of the width, with the predictors
and the property unit around it. The window file of run "tile 7" lies in
57.4 x 81.5 um, 43.1% of the core.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the ``rtl/`` of commit 432ac3f, the RTL of runs
"tile 5" and "top 4". From here on a change to the design is an ECO on the
routed database.

The outline is derived from the frozen tile. Its scan netlist has
6,301.3 um2 of cells at the floorplan stage of run "tile 5", so at 58%
utilization the tile's core is 10,864 um2. The tile's die is its core plus
0.54 um on each side. Across the top, the die width W and height H are

- W = 1.08 + 30 + 3 x 1 + 4 x (3 x 16.72 + 2 w + 4 x 6)
- H = 1.08 + h + 2 x 6

for a tile die of w x h um: the core margins, the west strip, three gaps
of 1 um between pairs, and in each pair three SRAM columns, two tiles and
four channels, over a tile with a 6 um strip north and south. Setting
W = 6 H with (w - 1.08)(h - 1.08) = 10,864 gives a tile core of about
75.8 x 143.4 um, a height over width of about 1.89, which the flow takes as
1.891. The tile's floorplan then
rounds the core up to the site and row grid, and the top's does the same
with its own core:

.. list-table::
   :header-rows: 1

   * - Item
     - Size at RTL freeze
   * - Tile core
     - 75.816 x 143.37 um, 10,869.7 um2 (58.0% for 6,301.3 um2 of cells)
   * - Tile
     - 76.896 x 144.45 um
   * - Die
     - 945.918 x 157.68 um, 149,152 um2 (6.00:1)

The plan's first estimate, a tile of about 52 x 113 um in a die of about
750 x 125 um, assumed the requirements' 26,000 cells a tile. The first
placements (runs "tile 3" and "top 1") used a trial outline with a tile of
71.28 x 155.52 um and a die of 901 x 169 um (5.3:1), and runs up to
"tile 5" and "top 5" were built on it. Runs "tile 6" and "tile 7" and
runs "top 6" to "top 8" take the frozen outline.

Budgets at the tile boundary
----------------------------

The lane budgets at the top's ports are 555 ps for ``ctx`` and ``res`` and
445 ps for ``smp``, in and out. The lanes pass through the top with one
buffer at each port and no register, and the top keeps 60 ps of each
budget for its port buffer, its wire, the crossover of the odd lanes and
the spread of clock arrival between lanes. The tile's constraints therefore
use 555 + 60 = 615 ps for ``ctx`` and ``res`` and 445 + 60 = 505 ps for
``smp``. The links to the slice are split so that the two halves fit one
period less the setup uncertainty, for example 1,111 - 30 - 450 = 631 ps
for an input. As at the top, every budget counts from the mean clock
arrival at the tile's own registers.

.. list-table::
   :header-rows: 1

   * - Link
     - Top's part
     - Tile's part
   * - ``node_data``, ``row_in_*``, ``cfg_*`` inputs, ``core_rst_n``
     - 450 ps as the tile's input delay: SRAM clock to output 218 ps plus
       10% derate (240 ps), channel wire and buffer, and up to 20 ps of
       clock skew
     - 631 ps from the pin to the capturing flop
   * - ``node_addr``, ``node_read``, ``row_out_*``, ``row_credit``,
       ``cfg_*`` outputs
     - 400 ps as the tile's output delay: feeder multiplexer, wire and the
       SRAM's 50 ps setup plus 10%
     - 681 ps from the launching flop to the pin

All of these are registered at the tile's side, so the tile's part is a
flop and a wire. The tile of run "tile 7" meets every budget in its own
sign-off, with +14.5 ps of setup at SS and +7.9 ps of hold at FF over all
of its paths. The minimum delays are zero on both sides, so hold across
the boundary is only seen on flat timing. On run "top 6" with the tile of
run "tile 6", flat timing read -31.6 ps of hold at FF on tile outputs into
the top's SRAM feeders and node SRAM enables, and that tile's port
registers spread over 34.0 ps at SS inside the top against 25 ps.

Clocking
--------

Three skew targets hold, each at SS and FF:

- At each level, the flops on port paths arrive within 25 ps of their mean.
- Each SRAM clock pin arrives no later than, and within 20 ps of, the flops
  that drive its inputs. This keeps hold repair on the SRAMs' 50 ps hold
  time to a few buffers an input.
- Every ``core_clk`` sink across the hierarchy lies within 100 ps, on flat
  timing.

``core_clk`` and ``fab_clk`` enter at the west edge. We tried the tree
builder's own balancing first (run "top 3"). It put the top's registers
200 to 370 ps behind the tiles', and its tree over the eight tile pins
alone spread them over 200 ps. The top therefore builds the upper part of
its tree itself (``flow/scripts/top_clock.tcl``) and leaves the builder
only the small trees below each root.

Top
~~~

The top's ``core_clk`` tree is built in six steps, the last after routing:

#. The trunk, a line of ``BUFx12f`` buffers no more than 80 um apart, runs
   from the pin 10 um into the core, down the west strip to the middle of
   the strip south of the tiles, and along that strip to the middle of the
   eight tile clock pins. Each tile pin sits at the middle of its tile's
   south edge, so the middle lies halfway between the pins of lanes 0 and
   7, at about x = 488 um. The trunk is then about 10 + 83 + 477 = 570 um
   long, with nine buffers.
#. A balanced binary tap tree along the south strip splits the tile pins
   in halves at each level. The pins lie symmetrically about the middle,
   so every branch from the trunk to a tap has the same length and the
   same buffers. Each of the eight taps sits beside its tile's pin.
#. Every top register and clock gate joins the lane whose tile pin is
   nearest. A lane's tap drives one root for the tile pin, one for the
   lane's clock gates, one for its ungated registers and one beside each
   of its two SRAM clock pins. The builder then makes a tree under each
   root net and each gated net, with leaves of 20 sinks within 30 um, and
   balances none of them against the others.
#. A lane has only 45 to 60 ungated registers and 33 to 128 behind each
   gate, spread over the whole lane, and the builder left some of their
   leaf nets up to 174 um wide. A leaf net whose sinks span more than
   60 um is split into clusters no wider than 30 um, each on a copy of the
   net's driver at its centre, hung on the driver's own input net so that
   its registers keep the depth of their neighbours'.
#. Delay buffers (``BUFx2``) ahead of the roots, and ahead of each clock
   gate, which is a group of its own, bring every group's mean arrival at
   SS to within 8 ps of the latest register group's. A tile's group counts
   as its pin's arrival plus the rising ``max_clock_tree_path`` of the
   tile's slow view (265 ps at SS in the views of run "tile 4"), since the
   tile's port registers sit at the late end of its tree. An SRAM root is
   aimed 20 ps ahead of the mean arrival of the top flops that drive the
   SRAM's address, data, write enable and chip enable. The tile flops that
   drive a node SRAM are not seen by this aim, because the tile is a macro
   at the top.
#. After routing, the ECO stage balances the same groups again on the
   parasitics extracted from the routed database
   (``flow/scripts/eco_clock.tcl``), since the routed wires from a lane's
   tap to its roots differ from the placement estimate by up to 40 ps.
   The top's first detailed route is a measuring route of one pass: its
   nets are complete, with local violations, and serve this extraction
   alone. The ECO stage then routes every net again from its guides. A
   tile's group now counts as its pin's arrival plus the mean of the
   tile's port registers after its pin (260.4 ps at SS, the same in every
   lane on the flat timing of run "top 14"). The target is the median of
   the eight tiles' port register means; each register group, clock gate
   and tile pin is brought to it, and each SRAM clock pin to 10 ps ahead of
   its earliest driving flop, the tile's port registers among them. The
   stage changes only the delay cells ahead of each root: it adds or
   removes ``BUFx2`` and ``BUFx4`` cells in LVT or SLVT (20 to 28 ps each
   at SS), whichever combination comes nearest. The hold repair of the
   same stage then sees the new clock.

``fab_clk`` has a tree of the builder's, over the AHB slave's flops. No
region holds them in the west strip, and in run "top 18" the placer put the
read data flops 100 um east of it, where their branch arrives 77 ps after
the address phase flops'. At the top the clock nets route on M4 to M7.

Tile
~~~~

The tile's tree is the builder's, from the ``core_clk`` pin at the middle
of the south edge, with a ``BUFx12f`` root, ``BUFx4`` to ``BUFx12f``
buffers and leaves of 20 flops within 30 um. Leaves of 30 flops within
40 um slewed 74 ps at TT in run "tile 4", against 60 ps. The tile registers
its reset at the pin, so that the flops behind the reset do not count as
port registers. After the tree is built, the stage takes out, one at a time, a
delay buffer that the builder put ahead of port registers that all arrive
more than 10 ps after their mean, as long as that lowers their spread. In
run "tile 7" it took out one such buffer, ahead of 106 port registers, and
the spread fell from 28.7 to 24.4 ps. The tile's clock nets route on M4
and M5.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - tile clock slew at TT
     - 60 ps
     - 49.6 ps
     - "tile 7", sign-off
   * - tile port registers about their mean at SS
     - 25 ps
     - 24.3 ps
     - "tile 7", sign-off
   * - top balance after the tree's buffers are placed, at SS
     - within 8 ps
     - lanes from 947.0 to 1,016.3 ps, every lane but lane 4 within 22 ps
     - "top 10", clock tree, placement estimate
   * - top hold at FF after the tree's repair
     - 0
     - +15.7 ps with 3,496 hold buffers, the delay cells free and the
       20 ps SRAM lead
     - "top 10", clock tree, placement estimate
   * - tile port register means after the post-route balance, at SS
     - the median of the eight
     - 968.6 to 981.4 ps (983.8 to 996.7 ps on "top 16", 970.6 to 997.2 ps
       on "top 14"; 972.4 to 990.6 ps planned)
     - "top 18" with "tile 9", flat timing
   * - top clock slew at TT
     - 60 ps
     - 22.1 ps, no pin over (304.0 ps on 205 pins in run "top 6")
     - "top 10", sign-off
   * - top port registers about their mean at SS
     - 25 ps (sign-off's bar 55.6 ps)
     - 17.1 ps in mode func and 28.6 ps in mode shift on flat timing (18.8
       and 30.4 ps on "top 16", 34.9 ps in mode func on "top 14", 57.5 ps on
       "top 10"); 53.1 ps on ``fab_clk``
     - "top 18" with "tile 9", flat timing
   * - every ``core_clk`` sink, flat
     - 100 ps
     - 93.9 ps at SS, 83.9 ps at FF (94.0 ps at SS on "top 16", 108.2 ps on
       "top 14", 140.6 ps on "top 10")
     - "top 18" with "tile 9", flat timing
   * - SRAM clock against its drivers, flat
     - 0 to 20 ps ahead
     - up to 4.9 ps behind, window 38.8 ps (3.5 ps and 37.4 ps on "top
       16", 26.9 ps behind and 47.5 ps on "top 14")
     - "top 18" with "tile 9", flat timing

The tile meets its targets. The top's clock slew figure is that of run
"top 10", the whole flow on the routed tile of run "tile 7"; the flat
figures are those of run "top 18", which balanced the clock again after
routing. The flat spread across the hierarchy and the core_clk port
register spread in mode func meet the plan; the SRAM order and window, the
port register spread in mode shift and the fab_clk port register spread
are still open.
