Integration notes
=================

``mrt_top`` is placed in the SoC as one hard block of 945.918 x 157.68 um,
with the entropy decoder abutting its north edge and the inverse-transform
block its south edge. These notes give what the SoC needs beyond the ports
and timing views. Coordinates are in um from the south-west corner of the
die, in the block's own R0 orientation. The outline is the one fixed at RTL
freeze.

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

The static drop budget of 2.5% per rail is shared between the levels: 0.75%
inside a tile, from its M5 power pins to its cells, and 1.75% in the top,
from these bumps to the tile pins, the SRAMs and the top's own cells.
Sign-off's static drop check takes each bump as points every 2 um
along its strap under its 25 um pad, which ``flow/power/bump_sources.py``
writes into the top's sign-off configuration. One point a bump would push
the current of a whole pad through a single via stack of the thin M9, and
read 6.7% where the pads read 1.7% on run "top 4". If the SoC feeds the block from its own grid instead, its straps
must land on the M9 straps at least as densely as this grid does.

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
