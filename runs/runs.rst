Runs
====

Each row is a run that decided something. Figures are at SS (setup, with
ideal clocks before clock tree synthesis, 5% derates and 30 ps
uncertainty) and FF (hold), from the stage's own report. Rows from "tile 4" on
are sign-off's figures on extracted parasitics where they say so. The
records below the table give causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - tile 1: first synthesis, depth 8
     - 1c3597c
     - synthesis
     -
     -
     -
     -
     -
     - 57,549
     - 7,155
   * - tile 1: global placement
     - 1c3597c
     - global placement
     - -1,232
     - -1,218
     -
     -
     -
     - 57,549
     -
   * - tile 1: placement
     - about 1c3597c
     - placement
     - -241
     - -33.0
     - -0.1
     -
     -
     - 57,548
     - utilization 59.4%
   * - tile 2: depth 6, port buffers
     - 7879309 (WP six stages)
     - placement
     - -116
     - -3.2
     - +9.3
     -
     -
     - 51,489
     - utilization 57.3%
   * - tile 3: WP eight stages, shared multiplier
     - 968db27
     - placement
     - +79.7
     - 0
     - +9.3
     -
     -
     - 46,129
     - 6,086 (56.6%)
   * - top 1: mirrored pairs, tile 3 views
     - 968db27
     - placement
     - -193
     - -1.19
     - -18.5
     -
     -
     - 18,037 own
     - die 901 x 169 um
   * - top 2: a reset synchronizer per lane
     - 9fb9f27
     - placement
     - +175.8
     - 0
     - -18.6
     -
     -
     - 18,100 own
     - die 901 x 169 um, 72.1% of the free core

   * - tile 4: scan chains, clock tree, routing
     - 968db27
     - GDS, full sign-off (FAIL, 23 checks pass)
     - -6.5 (sign-off, SS)
     - -0.007
     - +5.9 (sign-off, FF)
     - 0
     - 0
     - 49,972
     - 6,472 (60.2% with taps)
   * - top 3: placement on the tile 4 views from global route
     - 35517e4
     - placement, scan chains
     - -78.5 (ideal clocks)
     - -0.29
     - -27.5
     -
     -
     - 18,249 own
     - die 901 x 169 um
   * - top 3, clock tree attempts 1 to 4
     - 35517e4
     - clock tree (not closed)
     - -616 (scan ports, attempt 4)
     - -1.0
     - -169 (attempt 4)
     -
     -
     - 18,249 own and 11,145 hold buffers
     -

   * - tile 5: high row without zero bits, tie cells per load, smaller clock leaves
     - 432ac3f
     - GDS, full sign-off
     - +14.3 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - 50,347
     - 6,492
   * - top 4: own trunk and tap tree, on the tile 4 views
     - 432ac3f (tile 4 inside)
     - GDS, full sign-off (FAIL, 21 checks pass)
     - -1,297 (sign-off, SS, scan inputs)
     - -11.6
     - -12.6 (sign-off, FF)
     - 0
     - 0
     - 30,088 own
     -
   * - top 5: on the tile 5 views, scan ports timed, 20-sink leaves
     - 432ac3f (tile 5 inside)
     - GDS, full sign-off
     - -49.6 (sign-off, SS, lane 7 scan ports)
     - -0.07
     - -15.6 (sign-off, FF)
     - 0
     - 0
     - 34,912 own
     - 4,329 own
   * - tile 6: frozen outline (height over width 1.891), folded scan chains
     - 432ac3f
     - GDS, full sign-off (FAIL, electrical)
     - +1.1 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 50,563
     - 6,518
   * - top 6: frozen outline, leaves moved to their sinks, on tile 6 views from global route
     - 432ac3f (tile 6 inside)
     - GDS, partial sign-off
     - -146.0 (flow final, scan ports to lanes 5 to 7)
     - -0.52
     - -27.2 (flow final, FF, 33 ps uncertainty at macro pins)
     - 0
     - 0 (router)
     - 37,626 own, taps aside
     - die 945.918 x 157.68 um
   * - tile 7: 20% slew and capacitance margin, port register trim in the tree
     - 432ac3f
     - GDS, full sign-off
     - +14.5 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0
     - 50,668
     - 6,539
   * - top 7: wide leaf nets split, no macro hold uncertainty, scan input setup out of mode func, on tile 6 views
     - 432ac3f (tile 6 inside)
     - global route, stopped in hold repair
     - -76.6 (global route before hold repair, scan_out[46])
     - -1.45
     - -33.0 (clock tree, FF)
     - 0
     -
     - 22,980 placed, 5,346 hold buffers at the tree
     -
   * - top 8: top 7 with SRAMs aimed at their drivers, on the routed tile 7 views
     - 432ac3f (tile 7 inside)
     - clock tree
     - +3.2 (clock tree, SS)
     - 0
     - -37.4 (clock tree, FF)
     -
     -
     - 5,218 hold buffers at the tree
     -
   * - top 9: top 8 with the delay cells free from the clock tree on, a 20 ps SRAM lead, hold margin 35 ps at the tree and 30 at global route
     - 432ac3f (tile 7 inside)
     - detailed route, cut off in the second router pass when its machine was shut down
     - +1.7 (global route, SS)
     - 0
     - +15.8 (global route, FF)
     - 0
     - 6,065 at 20% of the router's second pass (7,047 after the first)
     - 3,496 hold buffers at the tree, 9 at global route
     -
   * - top 10: the scripts of top 9, the whole flow from synthesis on the rebuilt tile 7 (tile 7 rebuilt on a new machine gives the same figures and SIGNOFF PASS again)
     - 432ac3f (tile 7 inside)
     - GDS, full sign-off (FAIL: hold, IR drop; open pending rows)
     - +19.5 (sign-off, SS)
     - 0
     - -2.1 (sign-off, FF, 2 endpoints)
     - 0
     - 0 (router)
     - 30,005 own
     - die 945.918 x 157.68 um
   * - top 11: top 10 with M5 straps at 2.7 um, a flow-only 15 ps hold margin on the lane inputs and 12 ps more hold uncertainty at the tiles' clock pins (scripts of 48c3d51), stopped in detailed routing
     - 432ac3f (tile 7 inside)
     - global route
     - -26.7 (1 endpoint: the core reset register, clocked 132 ps late through a leaf copy 125 um from its root, to lane 7's header gate)
     - -0.03
     - +15.6
     - 0
     -
     -
     - die 945.918 x 157.68 um
   * - top 12: top 11 with a lane's loads west of its tile pin in groups of their own (c05da99), stopped in detailed routing
     - 432ac3f (tile 7 inside)
     - global route
     - -24.2 (the same path: the register's clock now on time, 838 ps of wire to lane 7)
     - -0.04
     - +10.1
     - 0
     -
     -
     - die 945.918 x 157.68 um
   * - top 13: top 12 with the core reset's distribution register in the middle of the die (9ead243), and the ECO stage with named hand-placed buffers (146d437)
     - 432ac3f (tile 7 inside)
     - GDS, full sign-off (FAIL: setup on lane inputs; hold and static drop pass)
     - -32.2 (sign-off, SS, 28 endpoints; the worst five are lane inputs, the worst behind the flow's hold delay cells)
     - -0.11
     - +5.1 (sign-off, FF)
     - 0
     - 0 (router, and after the ECO route)
     - 29,964 own
     - die 945.918 x 157.68 um
   * - top 14: top 13 with the setup uncertainty kept at the tiles' clock pins, port budgets read on each stage's parasitics, no lane-input hold margin (c050942); its ECO stage with the DRT-1231 pin cleared ahead of the route (bb81117)
     - 432ac3f (tile 7 inside)
     - GDS, full sign-off (SIGNOFF PASS, 29 checks)
     - +28.2 (sign-off, SS)
     - 0
     - +8.6 (sign-off, FF)
     - 0
     - 0 (router, and after the ECO route)
     - 30,014 own
     - die 945.918 x 157.68 um
   * - top 15: top 14's routed database, its ECO stage with the clock balanced again on the extracted parasitics ahead of the hold repair (edcc26e with an SRAM lead of 4 ps, hold margin 5 ps, buffer mending below 0 ps)
     - 432ac3f (tile 7 inside)
     - GDS, full sign-off (SIGNOFF PASS, 29 checks); flat timing 15 of 60 fail
     - +29.8 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF); -2.8 on flat timing
     - 0
     - 0 (router, after the ECO route)
     - 30,000 own
     - die 945.918 x 157.68 um
   * - top 16: top 15's ECO stage with the hold margin and buffer mending at 8 ps and the SRAM lead at 10 ps (edcc26e); flat timing 9 of 60 fail, only the SRAM figures and the port spread in mode shift
     - 432ac3f (tile 7 inside)
     - GDS, sign-off (SIGNOFF PASS, 29 checks)
     - +30.8 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF); +4.6 on flat timing
     - 0
     - 0 (router, after the ECO route)
     - 29,999 own
     - die 945.918 x 157.68 um
   * - tile 8: one ``make signoff`` from a clean checkout of commit c72eb5d, the tile at 12 threads
     - 432ac3f
     - GDS, views, sign-off (SIGNOFF PASS, 27 checks) and ``--release`` (SIGNOFF PASS); the same figures and final netlist as tile 7
     - +14.5 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 50,668
     - 6,539
   * - top 17: the same run's top on tile 8's views (c72eb5d): a two-pass measuring route, then the ECO stage with every net routed again
     - 432ac3f (tile 8 inside)
     - GDS, sign-off (SIGNOFF PASS, 29 checks); flat timing 15 of 60 fail
     - +28.6 (sign-off, SS)
     - 0
     - +12.9 (sign-off, FF); +0.8 on the flow's extraction, -3.3 on flat timing
     - 0
     - 0 (router, after the ECO route)
     - 30,001 own
     - die 945.918 x 157.68 um
   * - tile 9: the tile of one ``make signoff`` in a clone beside the specification's folder (1d49155, then df8422f), 12 threads
     - 432ac3f
     - GDS, views, sign-off (SIGNOFF PASS, 28 checks with the lock; with --release at fc0e977: SIGNOFF PASS, 28 checks); the same figures as tile 7
     - +14.5 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 50,668
     - 6,539
   * - top 18: the same run's top with the ECO ahb_crossing (df8422f): a one-pass measuring route, the ECO stage at a 16 ps hold margin with every net routed again
     - 432ac3f with eco/ahb_crossing (tile 9 inside)
     - GDS, sign-off (in the run every check but the record, which the ECO's 349 more synthesized cells moved; again at ac4cf2a with the ECO's bench run and --record: SIGNOFF PASS, 30 checks; with --release at fc0e977: SIGNOFF PASS, 31 checks); flat timing 13 of 60 fail
     - +21.5 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF); +9.4 on the flow's extraction, +5.9 on flat timing
     - 0
     - 0 (router, after the ECO route)
     - 30,302 own
     - die 945.918 x 157.68 um
   * - top 19: top 18 from its floorplan on with a placement region for the AHB slave in the west strip (3dad73b), then the second hold stage 5_4_hold (c0387e8); not the state of record
     - 432ac3f with eco/ahb_crossing (tile 9 inside)
     - GDS, sign-off (in make signoff every check but levels and the record, which read the tile's folder while the tile's sign-off ran again; again on the same layout: SIGNOFF PASS, 31 checks); flat timing 19 of 60 fail (fab_clk port spread 8.5 ps passes; setup -5.8 ps, clock spread 115.3 ps)
     - +11.3 (sign-off, SS)
     - 0
     - +14.9 (sign-off, FF); -2.2 on the flow's extraction after the ECO stage's full reroute, +14.9 after 5_4_hold, +1.7 on flat timing
     - 0
     - 0 (router, after both ECO routes)
     - 30,495 own
     - die 945.918 x 157.68 um

Records: ``tile_first_synthesis.rst`` (cell count and window depth),
``placement.rst`` (both levels' placement runs) and ``backend.rst`` (scan,
clock trees, routing and the first sign-off of the tile), ``closure.rst``
(runs "tile 7" and "top 7", by violation class), ``window_file.rst``,
``eco_ahb_crossing.rst`` (the ECO of run "top 18") and ``ahb_timing.rst``.
