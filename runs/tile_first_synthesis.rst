Tile first synthesis and window depth
=====================================

Run: ``make tile-synth`` on the RTL of commit 1c3597c (WINDOW_DEPTH 8,
weighted predictor over six stages), ORFS Yosys with LVT and SLVT at SS,
``SYNTH_HIERARCHICAL = 1``, ``-noabc`` and an empty adder map, then a sweep
of WINDOW_DEPTH.

The first count was 57,549 cells (7,155 um2 before scan, 4,545 flops),
about 2.2 times the 26,000 cells that the requirements estimate for a tile.
The weighted predictor alone is 17,553 cells and the window file about
1,430 um2 at depth 8. Yosys's statistics per module:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
   * - ``u_weighted`` (weighted predictor)
     - 17,553
     - 2,123
   * - ``u_window`` (window file, depth 8)
     - (in the tile's own count)
     - 1,433
   * - ``u_reconstruct`` (with ``mrt_wp_error``)
     - 4,474
     - 598
   * - ``u_bank`` (predictor bank)
     - 3,611
     - 400
   * - ``u_properties``
     - 3,050
     - 370
   * - ``u_control``
     - 2,500
     - 309
   * - ``u_walker``
     - 2,245
     - 233

Depth sweep (cells after synthesis):

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - Cells
   * - 6
     - 54,976
   * - 8
     - 57,549
   * - 12
     - 62,378
   * - 16
     - 68,535

Decision: WINDOW_DEPTH is 6, the legal setting nearest the plan. The tile
smoke test passes all 35 cases at depth 6 with 25.00 cycles per sample on
the eight workloads and 13 on ``root_leaf``, as at depth 8, because four of
the six entries serve the current columns and two keep the prefetch one
column ahead, which the feeder's three-edge read latency allows within a
25-cycle sample.

Open: no depth reaches the plan. The weighted predictor is a fully parallel
pipeline although it runs once per sample, so it is being rebuilt with
shared arithmetic; the tile's size stands as an open item with its figure
until then.
