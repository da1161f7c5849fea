Integration notes
=================

``mrt_top`` is placed in the SoC as one hard block of 945.918 x 157.68 um,
with the entropy decoder abutting its north edge and the inverse-transform
block its south edge. These notes give what the SoC needs beyond the ports
and timing views. Coordinates are in um from the south-west corner of the
die, in the block's own R0 orientation. The outline is the one fixed at RTL
freeze.

Outline and abutment
--------------------

The outline is 945.918 x 157.68 um (149,152 um2, 6.00:1), with the long
side east to west, and the block is placed in R0. A mirrored placement
would reverse the lane order along both long edges and move the west pins
to the east, so the neighbours' pin order below holds for R0 only. The
core is inset 0.54 um from the die edge on every side (ten sites and two
rows), so no cell or rail of the block reaches the edge.

The entropy decoder abuts the whole north edge and the inverse-transform
block the whole south edge. Every lane pin sits on the die edge, so each
neighbour places its partner pin at the same x and on the same layer (M7),
and the lanes join across the common edge with no channel between the
blocks. The west edge carries the AHB, clock, reset and scan pins and faces
the SoC's own routing. The east edge has no pins.

Pins
----

Lane ``i`` belongs to tile ``i``, and lane 0 is at the west end. A lane's
north and south pins lie over its own tile, spread evenly between 5% and
95% of the tile's width (69.21 um), with the bits rising from west to east.
That gives a pitch of 1.573 um for the 44 pins of a north group and
3.845 um for the 18 pins of a south group. The odd tiles are mirrored, but
the block crosses their lanes over inside its own outline, so every lane
has the same order at the pins. The west groups are spread at about
0.65 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Order along the edge
   * - ``ctx_`` and ``res_`` of lane ``i``
     - 44
     - north
     - M7
     - West to east: ``ctx_valid[i]``, ``ctx_ready[i]``, ``ctx_data[8i]`` up
       to ``ctx_data[8i+7]``, ``res_valid[i]``, ``res_ready[i]``,
       ``res_data[32i]`` up to ``res_data[32i+31]``.
   * - ``smp_`` of lane ``i``
     - 18
     - south
     - M7
     - West to east: ``smp_valid[i]``, ``smp_ready[i]``, ``smp_data[16i]``
       up to ``smp_data[16i+15]``.
   * - ``scan_``
     - 108
     - west
     - M6
     - South to north, from y = 4.7 to 75.7 um: ``scan_en``, ``scan_mode``,
       ``scan_in[0]`` up to ``scan_in[52]``, ``scan_out[0]`` up to
       ``scan_out[52]``.
   * - clocks and resets
     - 4
     - west
     - M6
     - South to north: ``fab_clk`` (y = 80.4 um), ``fab_rst_n`` (83.6),
       ``core_clk`` (86.7), ``core_rst_n`` (89.9).
   * - ``ahb_``
     - 91
     - west
     - M6
     - South to north, from y = 94.6 to 153.0 um: the single-bit signals
       first, then the buses by bit index (bit 0 of each bus, then bit 1,
       and so on), and ``ahb_irq`` last.

That makes 352 pins on the north edge, 144 on the south edge and 203 on
the west edge, 699 in all. The lane groups lie at these x positions, to the
nearest micron. The abstract LEF gives every pin exactly.

.. list-table::
   :header-rows: 1

   * - Lane
     - Tile orientation
     - North and south pins, x (um)
   * - 0
     - R0
     - 57 to 126
   * - 1
     - MY
     - 163 to 232
   * - 2
     - R0
     - 286 to 355
   * - 3
     - MY
     - 392 to 461
   * - 4
     - R0
     - 515 to 584
   * - 5
     - MY
     - 621 to 690
   * - 6
     - R0
     - 744 to 813
   * - 7
     - MY
     - 850 to 919

Routing layers and blockages
----------------------------

The block routes its signals on M2 to M7 and its clock nets on M4 to M7.
The tiles inside use M1 to M5 only, and the top routes over them on M6 and
M7. M8 and M9 carry the power grid and nothing else.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use over the block
   * - M1, M2
     - vertical, horizontal
     - Cell pins and signals, ``VDD`` and ``VSS`` rails at the 0.54 um row pitch.
   * - M3, M4
     - vertical, horizontal
     - Signals (clock from M4). The SRAMs' supply pins are on M4.
   * - M5
     - vertical
     - Signals and clock. Power straps 0.12 um wide, a pair every 5.4 um,
       and every 2.7 um over the SRAMs. The tiles' power pins.
   * - M6
     - horizontal
     - Signals and clock, the west pins. Power straps 0.288 um wide, a pair
       every 5.4 um.
   * - M7
     - vertical
     - Signals and clock, the north and south pins. Power straps 0.544 um
       wide, a pair every 10.8 um.
   * - M8
     - horizontal
     - Power only. Straps 1.6 um wide, a pair every 25 um.
   * - M9
     - vertical
     - Power only. Strap pairs every 50 um, as under "Power feed points".

The SoC must treat the whole outline as blocked on M1 to M9. M1 to M7 are
used everywhere over the block, and M8 and M9 carry power only, so no SoC
signal may cross the block on them either. The SoC reaches the block only
at its edge pins and, for supply, at the M9 feed points below.

Power feed points
-----------------

The block has one supply, ``VDD`` with ``VSS``, at 0.7 V typical and 0.63 V
at SS. Its grid rises from the M1 and M2 rails through M5 to M7 straps to
M8 and M9, which carry power only. The M9 straps run north to south, 1.6 um
wide, in pairs every 50 um. In each pair the ``VSS`` strap comes first and
the ``VDD`` strap lies 2 um east of it, so the centre lines are at

- ``VSS``: x = x0 + 21.4 + 50 k
- ``VDD``: x = x0 + 23.4 + 50 k

where x0 is the west edge of the core (0.54 um) and k counts the strap
pairs from 0 in the west to 18 in the east. The pairs are centred on the
die, about 22 um from either edge.

Supply is brought in by bumps on M9, on a grid with a pitch of 50 um in
both directions. The columns of the grid are the strap pairs and its rows
lie at y = 28.84 + 50 j (j = 0, 1, 2), so that the middle row runs along the
die's centre line. The nets alternate in a checkerboard pattern: the bump
in column k and row j is ``VDD`` when k + j is even and ``VSS`` when it is
odd. Each bump lands on the centre line of its own net's strap in the
pair, with a pad of 25 x 25 um. Along one strap the bumps of its net are
therefore 100 um apart, and the neighbours of a bump in its row are bumps
of the other net, 48 or 52 um away.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - layer
     - M9
   * - bump pitch
     - 50 um between rows, one column per strap pair (50 um)
   * - rows
     - y = 28.84, 78.84 and 128.84 um
   * - pad
     - 25 x 25 um, centred on the strap
   * - bumps
     - 29 for ``VDD`` and 28 for ``VSS``

For example, the south-west bump (k = 0, j = 0) is ``VDD`` at (23.94,
28.84), the one above it (k = 0, j = 1) is ``VSS`` at (21.94, 78.84), and
the first bump of column 1 is ``VSS`` at (71.94, 28.84).

The static drop budget of 2.5% per rail is split between the levels: 0.75%
inside a tile, from its M5 power pins to its cells, and 1.75% in the top,
from these bumps to the tile pins, the SRAMs and the top's own cells.
Sign-off's static drop check takes each bump as points every 2 um
along its strap under its 25 um pad, which ``flow/power/bump_sources.py``
writes into the top's sign-off configuration. One point a bump would push
the current of a whole pad through a single via stack of the thin M9, and
read 6.7% where the pads read 1.7% on run "top 4". If the SoC feeds the block from its own grid instead, its straps
must land on the M9 straps at least as densely as this grid does.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup and hold uncertainty
     - Serves
   * - ``core_clk``
     - west, M6, y = 86.7 um
     - 1.111 ns (900 MHz)
     - 30 ps, 8 ps
     - the tiles, the SRAMs, the feeders and every lane port
   * - ``fab_clk``
     - west, M6, y = 80.4 um
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 75 ps, 8 ps
     - the AHB slave in the west strip

In mode ``shift`` both clocks run at 10 ns. The uncertainties are the
block's allowance for the SoC's jitter and its own, so the SoC's clock
sources must fit within them.

At the pin, ``core_clk`` drives a single buffer 10 um inside the core.
From there the block's own trunk, a line of ``BUFx12f`` buffers no more
than 80 um apart, runs down the west strip to the strip south of the tiles and
east along that strip to the middle of the eight tile clock pins. A
balanced binary tree along the same strip takes it to a tap beside each
tile's clock pin, at the middle of the tile's south edge, and each tap
drives the roots of its lane. Delay buffers ahead of the roots line the
lanes up with each other. ``fab_clk`` has a small tree of its own in the
west strip. The specification, section "Clocking", describes both trees.

The port budgets below count from the mean arrival of the clock at the
block's own registers at each corner, not from the clock pin. The SoC
should therefore clock the registers that face the block at the block's
insertion delay, so that both halves of each budget count from the same
edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, pin to registers
     - Source
   * - ``core_clk``
     - SS
     - 927.3 to 1,021.2 ps over every register, the tiles' included
     - flat timing of run "top 18" with the tile of run "tile 9", sign-off's
       extracted parasitics
   * - ``core_clk``
     - FF
     - 611.5 to 695.4 ps over every register, the tiles' included
     - the same
   * - ``core_clk``
     - TT
     - from the Liberty view
     -
   * - ``fab_clk``
     - SS, FF
     - mean 175.0 ps at SS and 101.1 ps at FF over its 108 port registers,
       53.1 ps and 43.3 ps about the mean, since the ``ahb_hrdata`` flops
       lie east of the west strip in this run (17.9 ps and 14.1 ps in run
       "top 16")
     - flat timing of run "top 18"
   * - ``fab_clk``
     - TT
     - from the Liberty view
     -

Figures that the table does not give come from the top's Liberty views,
one for each corner, which ``make views`` writes to ``build/views/mrt_top/``.
The figures above are those of run "top 18", whose post-route ECO stage
balanced the clock again: its spread over every ``core_clk`` register,
93.9 ps at SS and 83.9 ps at FF, is within the 100 ps that the plan sets
(108.2 ps at SS on run "top 14").

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Output load
   * - ``ctx_``, ``res_``
     - ``core_clk``
     - 0 and 555 ps
     - 0 and 555 ps
     - 4 fF
   * - ``smp_``
     - ``core_clk``
     - 0 and 445 ps
     - 0 and 445 ps
     - 4 fF
   * - ``ahb_``
     - ``fab_clk``
     - 0 and 1.25 ns
     - 0 and 1.25 ns
     - 10 fF
   * - ``fab_rst_n``
     - ``fab_clk``
     - 0 and 500 ps
     -
     -

Every input, clocks included, is timed as driven by a
``BUFx2_ASAP7_75t_R``. The scan ports are timed as described under "Scan".

The AHB budget splits the 2.5 ns period of ``fab_clk`` in halves. For an
input, the SoC's master may take up to 1.25 ns from the clock edge to the
block's pin, and the block has the other 1.25 ns less 75 ps of setup
uncertainty (1.175 ns) to its register. For an output, the block's slave
reaches the pin within 1.25 ns of the edge, and the SoC's bus has the rest.
The minimum delays are zero, so the block holds its outputs until the
edge, and the SoC must hold the block's inputs until it too. The slave
inserts wait states by holding ``ahb_hreadyout`` low while an access
crosses into the core domain, and the interface specification lists the
cycles that each access takes.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Shortest pulse
     - Timing at the pin
   * - ``core_rst_n``
     - asynchronous
     - through the block's two-stage synchronizers
     - low across at least two rising edges of ``core_clk``
     - none to a clock
   * - ``fab_rst_n``
     - synchronous to ``fab_clk``
     - synchronous to ``fab_clk``, used directly
     - low on at least one rising edge of ``fab_clk``
     - within 500 ps after the rising edge of ``fab_clk``

``core_rst_n`` can come straight from the SoC's reset controller without a
synchronizer of the SoC's own. It asserts the core reset synchronizer
(``mrt_reset_sync``) at once and is released through its two stages, and
each lane closes its ports through its own copy of the synchronizer beside
them. Inside the block its paths are bounded to one core period. A shorter
pulse than the table gives closes the ports, but the core registers may
see it one edge late or not at all, so a lane's ports can then be open for
a cycle while the core domain is in reset. Every flop but those of the synchronizers resets synchronously,
so ``core_clk`` must run during and after the reset. The core domain leaves
reset on the fourth ``core_clk`` edge after ``core_rst_n`` rises, and a
lane's ports open no earlier than the fifth. With ``scan_mode`` high the
synchronizer is bypassed and the reset follows the pin.

``fab_rst_n`` has no synchronizer in the block. The SoC's reset controller
asserts and releases it on ``fab_clk``, as AMBA requires, and the fabric
flops use it as a timed synchronous reset. It also forces
``ahb_hreadyout`` high through logic that ends at that port, which is why
it must arrive within 500 ps of the edge. After release the slave waits
32 ``fab_clk`` cycles before its first core-side access, so the first
transfer takes 31 cycles more than the interface specification, section
"Response timing", gives for it (38 to 39 for a register read of tile 0).

Either reset may be asserted alone. The interface specification, section
"Resets at the ports", gives what each does at the ports, including the
ERROR responses to AHB accesses while the core domain is in reset.

Scan
----

The block has 53 scan chains on the west edge, ``scan_in[52:0]`` and
``scan_out[52:0]``. Chains 47 down to 0 run through the tiles, six a tile
in lane order, chains 48 to 51 through the top's ``core_clk`` flops and
chain 52 through its ``fab_clk`` flops. The chains shift at 100 MHz with
``scan_en`` and ``scan_mode`` high. The SDFHx1 scan flops have only an
inverted output, so a chain may invert: the scan shift simulation of the
project (``make scan-shift-top``) gives the polarity of each chain.

In functional mode the SoC must hold ``scan_en`` and ``scan_mode`` low and
must not capture ``scan_out``, which then follows the last flop of each
chain. The block's constraints time the scan ports against ``core_clk``
and ``fab_clk`` with a quarter of the period outside in both modes, but
leave their setup out of mode ``func``: it is met in mode ``shift`` at
10 ns. Their hold is checked in every mode.

Estimates from the SRAM model
-----------------------------

The 16 SRAMs are ``fakeram_256x128`` and ``fakeram_256x64``, whose Liberty
has a typical view only. The same view serves the slow and the fast
corner, so the block's constraints derate the SRAMs by 10% (0.90 early and
1.10 late on their delays, 1.10 on their checks) where every other cell
gets 5%. Every figure in this table rests on that model and is an
estimate, to be replaced once the SoC's own SRAMs are known.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Source
   * - SRAM clock to output
     - 218 ps, 240 ps with the derate
     - typical view
   * - SRAM hold time
     - 50 ps at every corner, 55 ps with the derate
     - typical view, ``runs/closure.rst``
   * - SRAM power at full rate
     - 3.0 mW for each 256x128 and 1.8 mW for each 256x64, 38.4 mW for all
       16, added to what the view gives
     - planned figures, in the sign-off power and drop checks
   * - block power on the testbench workload
     - 98.6 mW, the SRAMs' 38.4 mW included
     - sign-off of run "top 18"
   * - static drop in the top
     - 1.41% on VDD and 1.39% on VSS, within the 1.75% share (1.80% and
       1.77% in run "top 10" before the M5 straps at 2.7 um)
     - sign-off of run "top 18"
   * - hold at FF, with the SRAM clocks aimed 20 ps ahead of the flops
       that drive them by the tree, and 10 ps ahead of the earliest of
       them by the post-route balance
     - -15.7 ps on the measuring route with the SRAM hold time at 55 ps,
       +9.4 ps in sign-off after the post-route ECO, +5.9 ps on flat
       timing
     - run "top 18"

A real SRAM with another hold time, delay or power changes the block's
hold buffers, power and static drop with it.
