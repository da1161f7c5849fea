Window register file on the routed tile
=======================================

The window file stays in standard cells, every flop on scan. These are the
figures of the routed tile of run "tile 7" (scripts of commit ad63044),
from ``make report-window LEVEL=tile REPORT_STAGE=6_final`` with the tile's
extracted parasitics and propagated clocks, and from the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells under ``u_window``
     - 8,688
   * - flops, all SDFHx1 scan flops
     - 1,138
   * - flops on a scan chain
     - 1,138 (``make scan-shift-tile`` on ``6_final.v``: 4,287 of the tile's 4,287 scan flops on its 6 chains)
   * - placed bounding box
     - (0.648, 38.880) to (58.050, 120.420) um, 57.402 x 81.540 um, 43.1% of the core
   * - entry registers and their box
     - 768, 53.244 x 32.670 um
   * - worst read path at SS
     - 577.4 ps of setup slack, from ``u_window/g_entry[3].word[109]`` to ``u_properties/neighbour_error[2][5]``

The report's own lines:

.. code-block:: text

   PASS window_cells             8688 cells under u_window
   window_box_um 0.648 38.880 58.050 120.420, 57.402 x 81.540, 4680.6 um2, 43.1% of the core
   entry_registers 768
   worst_read_path u_window/g_entry[3].word[109]$_SDFF_PN0_/QN -> u_properties/neighbour_error[2][5]$_SDFF_PN0_/D
   PASS read_slack               577.4 ps worst setup slack at SS from the entry registers
