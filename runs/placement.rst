Placement runs
==============

Tile
----

The first global placement of the real tile (RTL 1c3597c) read -1,232 ps.
The worst path ran from ``scan_en`` through a chain of 48 slew buffers to
the SE pins, because the flow leaves ``scan_en`` free for hold repair and
so timed its setup at the functional clock:

.. code-block:: text

   200   243 v scan_en (in)
    43   294 v load_slew418/Y (BUFx10_ASAP7_75t_L)
   ...
     2  2261 v u_reconstruct/base[30]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)
  -1232   slack (VIOLATED)

``scan_en`` and ``scan_mode`` are constants in every sign-off mode and are
timed at 10 ns in mode ``shift``, so the flow now removes only their setup
checks (hold stays). With those paths set aside, the same database read
-430 ps, and every endpoint of the 30 worst was in the weighted predictor
(``s5_numerator``, ``s2_q1``, ``s2_q2``, ``prediction``). Outside it every path
met timing at global placement.

The weighted predictor was then rebuilt over eight stages (``WP_LATENCY``
8), which its standalone estimate put at 179 ps of slack or more per stage,
and later with one shared carry-save multiplier for the sub-predictions,
the numerator and the blend. Neither change moved the sample interval,
since the blend runs beside the tree walk.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - tile 1 (depth 8, six-stage predictor)
     - 57,548
     - -241
     - -33.0
     - 25.0%
   * - tile 2 (depth 6, port buffers, SLVT recovery)
     - 51,489
     - -116
     - -3.2
     - 24.9%
   * - tile 3 (eight stages, shared multiplier)
     - 46,129
     - +79.7
     - 0
     - 19.1%

Tile 3 meets the placement target with margin. Its size is still 1.8 times
the requirements' estimate of 26,000 cells; this stands as an open item.

Top
---

The top was placed on tile 3's abstract and SS and FF views in the
mirrored-pair floorplan (die 901 x 169 um, tile 71.3 x 155.5 um, pair
216.7 um wide). It read -193 ps at SS and -18.5 ps of hold at FF. The
worst paths ran from the single core reset synchronizer at the west end to
``ctx_valid[7]`` and ``res_ready[7]`` at the east end, about 800 um away,
against the 555 ps output budget, and from ``fab_rst_n`` to ``ahb_hresp``
and ``ahb_hreadyout`` through the reset's new force of those outputs.

Fixes, in the RTL and constraints after this run: each lane now closes its
ports through its own reset synchronizer beside them (commit 9fb9f27), and
the fabric reset's input delay is 500 ps, a requirement on the SoC's reset
controller stated in the interface specification.

Run "top 2" placed the top again on RTL 9fb9f27 with the same tile views
(``make top-place TOP_TILE_PREREQ=``, so the tile was not rebuilt):

.. list-table::
   :header-rows: 1

   * - Run
     - Own cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS at FF (ps)
   * - top 1
     - 18,037
     - -193.2
     - -1.19
     - -18.5
   * - top 2
     - 18,100
     - +175.8
     - 0
     - -18.6

Setup now meets the placement target at the top too. Hold at FF is still
-18.6 ps after placement; its paths were not read in this run, and hold is
repaired after clock tree synthesis, which has not been built.
