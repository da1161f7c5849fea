Closure on the frozen outline, by violation class
=================================================

Runs "tile 7" and "top 7" take the misses of runs "tile 6" and "top 6" one
class at a time. Run "tile 7" is the tile of run "tile 6" from its clock
tree on, with the scripts of commit ad63044. Run "top 7" is the top built on
the views of the routed tile of run "tile 6" (all four written from its
final database, one session a corner), in a build folder of its own, with
the same scripts:

.. code-block:: text

   make tile-gds MRT_THREADS=8
   make top-grt   MRT_BUILD=EARLY TOP_TILE_PREREQ= MRT_THREADS=6
   make top-gds   MRT_BUILD=EARLY TOP_TILE_PREREQ= MRT_THREADS=7

where EARLY holds a copy of the tile of run "tile 6" under ``mrt_tile``.
Each section gives the tool's lines, the cause, the fix and the figures
before and after.

Top clock slew (clocks)
-----------------------

.. code-block:: text

   FAIL  clocks  slew/func/TT: 205 of 4,608 clock pins over 60 ps, worst
         g_lane[4].u_slice/u_node_feeder/high_q 304.0 ps   (top 6)

The 205 pins sit on 31 leaf nets of the builder's trees over the lanes'
ungated registers and gated branches. A lane has only 45 to 60 ungated
registers and 33 to 128 behind each gate, spread over the whole lane, and
the builder's H-tree stops at 15 sinks a region without clustering them
(its log: "Stop criterion found. Max number of sinks is 15", "Leaf buffers
0"). Its last level then drives up to a dozen registers over 90 x 75 um
from one corner, for example ``clknet_2_1_0_core_clk_free_4`` (a BUFx12f at
(509, 34) driving ``high_q`` at (591, 80)). Moving each leaf buffer to the
centre of its sinks, as run "top 6" did, does not shorten such a net. It
also skipped every net with one of the builder's dummy loads on it, which
the builder had left up to 80 um from the net's other sinks.

The fix (``mrt_split_leaves``): a leaf net whose sinks span more than 60 um
is split into clusters no wider than 30 um, each on a copy of the net's
driver at its centre, hung on the driver's own input net so that its
registers keep the depth of their neighbours'. The dummy loads go beside
their drivers. A first version that hung the clusters below the old
driver, which moved to their centre, added a stage and a long wire to the
split registers only, and spread the registers behind one gate over up to
170 ps (placement estimate, platform wire RC) against 87 ps in run top 6.

.. list-table::
   :header-rows: 1

   * - Clock tree, top
     - top 6
     - split below the driver
     - no split, loads moved
     - top 7
   * - register clock nets over 60 um
     - 51 of 524
     - 0 of 589
     - 31 of 525
     - 1 of 589
   * - widest spread behind one root (M5 estimate)
     -
     - 97.6 ps
     - 113.8 ps
     - 100.4 ps
   * - hold at FF after the tree's repair
     - -47.1 ps
     - -29.5 ps
     - -90.3 ps
     - -33.0 ps

Top port skew
-------------

.. code-block:: text

   FAIL  clocks  port_skew/func/SS: 66.6 ps (at most 55.6),
         g_lane[3].u_port_reset_sync/sync_q late   (top 6)

The lane's reset synchronizer is a register of the lane's ungated group
and, as a port register, is balanced with it. It sat at (404, 5) on
``clknet_2_0_0_core_clk_free_3``, driven from (466, 32), one of the wide
leaf nets above, so the same fix applies.

Top setup on the scan inputs
----------------------------

.. code-block:: text

   FAIL  slack  setup/func/SS: -170.4 ps, scan_in[45] to lane 7's tile
         (scan_in[3])   (top 6)

All 11 endpoints are scan inputs of the lanes 5 to 7, about 735 ps of
repeated wire from the west edge. In mode func ``scan_en`` is held at 0,
so no scan flop selects SI, and a scan input reaches nothing but SI pins.
The constraints therefore leave setup from the scan inputs out of mode
func and out of the flow. Mode shift keeps it at 10 ns, and every hold
check stays. The bench fails any functional run in which ``scan_en`` or
``scan_mode`` leaves 0 (``make sim-scan-en-test`` raises ``scan_en`` once
and sees the run stop). The other way, a register near the west edge on
each long chain, would change the chains that the scan tests shift.

Top hold
--------

.. code-block:: text

   FAIL  slack  hold/func/FF: -20.2 ps, scan_in[51] to u_cfg_bridge/core_rdata[21] SI   (top 6)

Run "top 6" repaired hold at global route to +1.3 ps, with 33 ps of
extra hold uncertainty at the tile and SRAM clock pins that cost 5,265
buffers and 95 minutes of repair, and still read -20.2 ps at sign-off, on
paths between top flops. Run "top 7" took that uncertainty out and
repaired hold at global route to a margin of 35 ps instead. At its clock
tree, before repair and with no margin, 3,051 endpoints missed hold:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Misses at the clock tree of top 7 (FF, placement estimate)
   * - SRAM input pins
     - 1,388
   * - flop D pins
     - 999
   * - flop SI pins
     - 635
   * - others
     - 29

The repair at the clock tree stopped at its 30% buffer limit with -33.0 ps
left. At global route, 7,834 endpoints lay under the 35 ps margin, and the
repair, which works through incremental global routing there, had not
finished its first pass after 105 minutes; the run was stopped. The SRAM
pins are the largest class: the balance aimed each SRAM 10 ps ahead of its
lane's group target rather than of the flops that drive it, and the flat
timing of top 6 has an SRAM clocked 49.2 ps after one of its drivers. The
balance now aims each SRAM at the mean arrival of the top flops that
drive its inputs, less the 10 ps lead. On the top built on the routed tile
of run "tile 7" (run "top 8", taken to its clock tree only, scripts of
commit 179dd05) the misses before repair went from 3,051 to 2,731 (SRAM
pins 1,362, D 774, SI 559), hold before repair from -91.6 to -83.2 ps, and
-37.4 ps after it (5,218 buffers). The SRAM pins hardly moved: their hold
time is 50 ps at every corner in the SRAM views (55 ps with the 10% derate
of a typical-only view), which a short path from a flop clocked with the
SRAM needs four or five BUFx2 at FF to cover, and the tile flops that drive
the node SRAMs are not among the drivers that the balance sees, since the
tile is a macro there. Two steps follow from this for the next run: the
top's hold repair may use the delay cells HB1xp67 to HB4xp67, which the
flow's dont-use pattern for the xp cells bars today, and the SRAM lead
goes to the 20 ps that review R8 allows.

Both were tried on the clock tree of run "top 8" in a scratch folder, with
a copy of the top's settings (SRAM lead 20 ps) and of its flow variables
whose dont-use list was meant to free the HB cells alone. The bracketed
pattern of that list matched no cell, so every xp cell was free, and the
repairs used HB4xp67 (5,449 cells) and INVxp67 (35). The flow's files were
not changed, so the figures below are of that trial only:

.. list-table::
   :header-rows: 1

   * - Clock tree of top 8
     - flow settings
     - xp cells free, SRAM lead 20 ps
   * - hold at FF before and after the tree's repair
     - -83.2 ps, -37.4 ps
     - -86.3 ps, +5.2 ps
   * - hold buffers (cells named hold)
     - 5,218
     - 3,196
   * - setup at SS
     - +3.2 ps
     - +4.3 ps

Run "top 9" (scripts of the commit that adds this record, on the tile 7
views, from the placement of top 8) takes both into the flow. The top's
settings narrow the platform's xp pattern to the letters other than HB
(``A*xp*``, ``HA*xp*``, ``I*xp*`` and so on), so that HB1xp67 to HB4xp67
alone are freed, at the top only and from the clock tree on; the stage
stops if the pattern it narrows is gone from the list. With the delay
cells a buffer covers about 39 ps at FF, so the clock tree stage repairs
to the full 35 ps margin on placement parasitics, and global route, whose
repair reroutes after every change, repairs below 30 ps only:

.. code-block:: text

   4_cts  RSZ-0046 Found 8000 endpoints with hold violations.
          final | 2 | 3496 | 0 | +0.8% | 35.013 | 0.000
   5_1_grt RSZ-0046 Found 1104 endpoints with hold violations.
          final | 11 | 9 | 0 | +0.2% | 28.947 | 0.000

.. list-table::
   :header-rows: 1

   * - Top, on the tile 7 views
     - top 8, clock tree
     - top 9, clock tree
     - top 9, global route
   * - setup at SS
     - +3.2 ps
     - +1.4 ps
     - -122.5 ps before repair, +1.7 ps after
   * - hold at FF before repair, after it
     - -83.2 ps, -37.4 ps
     - -86.3 ps, +15.7 ps
     - -52.3 ps, +15.8 ps
   * - hold buffers inserted
     - 5,218 (cells named hold)
     - 3,496 (RSZ-0032)
     - 9
   * - stage time at 8 threads
     - stopped at the 30% limit
     - 23 minutes, the whole stage
     - 38 minutes, of them about 23 in hold repair
   * - global route overflow
     -
     -
     - none

The tree's repair reached +35.0 ps; legalization and the mirroring that
follows it leave +15.7 ps, worst on lane 4's row feeder, where the
``read_clk`` and ``writeback_clk`` gates sit behind split copies of one
root buffer with 29 and 57 ps of delay. The balance equalizes them at SS,
and at FF the delay buffers and the wires scale differently, so the gates
differ by about 40 ps there.
The D and SI misses come from the registers
behind one lane root spreading over up to 100 ps, which only trees of our
own over the lanes' sparse registers, and scan chains ordered by clock
leaf after the tree, can take down.

The post-route ECO script was tried on the routed database of top 6, with
parasitics extracted by the flow (hold -10.6 ps at FF before repair, 1,296
endpoints). Its repairs reported 46 slew buffers and 137 hold buffers, but
it counted 1,603 cells as added after legalization (which placed 1,603
cells, up to 39.4 um from where they stood), 3,119 nets lost their wires, and the
incremental route had reached 40% of its first pass, with 1,521
violations, after 40 minutes when it was stopped. It stays a hand-run
target (``make top-eco``) until that is understood.

Run "top 10": the whole flow on the routed tile
-----------------------------------------------

The machine of run "top 9" was shut down while its detailed route was in
its second pass, and the build cache went with it. From the committed
files, ``make -f flow/flow.mk layout MRT_THREADS=8`` rebuilt the tile and
then the top from synthesis on (the top's detailed route was restarted at
14 threads, ``make -f flow/flow.mk top-route MRT_THREADS=14``, with the
same inputs). The scripts are those of run "top 9".

The rebuilt tile repeats run "tile 7" figure for figure in the flow's
final report (setup +14.5 ps at SS, hold +7.9 ps at FF, 50,668 cells,
6,538.6 um2, 17.5% SLVT), and ``signoff run signoff/mrt_tile.toml``
gives ``SIGNOFF PASS mrt_tile: 27 passed`` on it again. Run "top 10" is
the top on its views, placed from its own synthesis rather than from the
placement of run "top 8", so its global route differs from that of run
"top 9":

.. code-block:: text

   4_cts   RSZ-0046 Found 8000 endpoints with hold violations.
           final | 2 | 3496 | 0 | +0.8% | 35.013 | 0.000
   5_1_grt RSZ-0046 Found 467 endpoints with hold violations.
           final | 0 | 247 | 0 | +0.0% | 25.465 | 0.000
   5_2_route DRT-0199 Number of violations = 6464, 563, 212, 51, 45, 0

.. list-table::
   :header-rows: 1

   * - Top 10, on the rebuilt tile 7
     - clock tree
     - global route
     - detailed route and final (flow extraction)
   * - setup at SS
     - +1.4 ps
     - -147.4 ps before repair, +1.3 ps after
     - +2.6 ps
   * - hold at FF
     - -86.3 ps before repair, +15.7 ps after
     - -51.1 ps before repair, +25.5 ps after
     - +1.0 ps (+11.9 ps at SS)
   * - buffers inserted
     - 3,496 hold buffers
     - 686 for setup and design rules, 247 for hold
     -
   * - overflow or violations
     -
     - no overflow
     - 0 router violations after 6 passes, 61 minutes at 14 threads
   * - top cells
     -
     -
     - 30,005, 4,172.0 um2, 9.1% SLVT

Hold loses 24.5 ps between global route and the flow's extraction after
detailed routing, and ends positive without a post-route repair.

Full top sign-off
~~~~~~~~~~~~~~~~~

``signoff run signoff/mrt_top.toml --record -j 8`` on run "top 10", at
commit f46d296, took 77 minutes and ended in ``SIGNOFF FAIL``: 25 checks
pass (DRC, LVS, equivalence, RTL, gate-level simulation, structure,
bench, coverage, mutants, routing, electrical, power, grid, placement,
corners, parasitics, sdc, constraints, exceptions, macros, levels, goals,
size, design, lock), four fail:

.. code-block:: text

   FAIL  slack      hold/func/FF: -0.002091 ns, res_data[125] to g_lane[3].u_tile/res_data[29]; 2 of 13550 endpoints miss
                    pending/setup/*: nothing fails under the pending row mrt_top:slack:setup/*: remove the row
   FAIL  clocks     pending/slew/*, pending/port_skew/*: nothing fails under the pending rows: remove the rows
   FAIL  ir         drop/VDD: 1.8021 % (at most 1.75), 12.6 mV at clkbuf_0_core_clk_free_5 (695.358, 67.77)
                    drop/VSS: 1.7693 % (at most 1.75), 12.4 mV at clkbuf_0_core_clk_gates_5 (615.222, 61.56)
   FAIL  crossings  48 crossings with no [[crossing]] entry: scan_in[47] (asynchronous) to g_lane[7].u_tile.scan_in[5] (core_clk)

.. list-table::
   :header-rows: 1

   * - Class
     - run "top 6" (partial sign-off)
     - run "top 10" (full sign-off)
   * - setup in mode func at SS
     - -170.4 ps (scan inputs)
     - +19.5 ps
   * - hold at FF
     - -20.2 ps, 100 endpoints
     - -2.1 ps, 2 endpoints
   * - clock slew at TT (limit 60 ps)
     - 304.0 ps on 205 pins
     - 22.1 ps, no pin over
   * - core_clk port skew at SS (limit 55.6 ps)
     - 66.6 ps
     - 36.9 ps
   * - static drop, VDD and VSS (limit 1.75%)
     - within
     - 1.80% and 1.77%
   * - power
     - 97.8 mW (run "top 5", trial outline)
     - 98.4 mW

The setup, slew and port skew rows of ``signoff/pending`` are removed in
the commit that records this run. The crossings are the scan inputs into
the tiles in mode func: the constraints leave their setup out of that mode,
so sign-off takes them as asynchronous, and inside the tile no flop selects
its scan input while ``scan_en`` is low, which case analysis can't see
through the tile's timing view. The configuration lists them as a static
crossing in mode func with that reason, and ``signoff run --only
crossings`` then passes (its note: listed with a reason, and not
verified). Hold and the static drop stand in ``signoff/pending`` with
their figures; the drop is worst at root buffers of the clock tree and the
balance's delay buffers beside them.

The flat timing of the same netlists (``make flat-timing``) fails 27 of
60 figures, against 37 of 60 on run "top 6": clock spread 140.6 ps at SS
against 100 (178.2 ps on top 6), the top's port register spread 57.5 ps
against 25 (85.2 ps), the tile's 21.7 ps (34.0 ps, now within), the SRAM
window 59.9 ps against 20 (61.3 ps), and hold -23.0 ps at FF at the tile
inputs, where sign-off on the tile's fast Liberty view reads -2.1 ps. That
difference, about 21 ps of hold at the tile's inputs that the fast view
does not show, has not yet been read.

With the crossing entry and the pending rows of this record,
``signoff run signoff/mrt_top.toml --only crossings,slack,clocks,ir``
(its own out folder) gives crossings and clocks PASS and slack and ir
OPEN, each miss under its pending row.

The post-route ECO (``make -f flow/flow.mk top-eco MRT_THREADS=4``) was
started on the routed top 10 at 18:52. On the flow's extraction it read
setup +2.6 ps at SS and hold +1.0 ps at FF before repair, found 16 slew
violations under its 20% margin and 33 hold endpoints under its margin,
inserted 18 buffers on 16 nets and 12 hold buffers, counted 49 cells added
and 95 nets to reroute (against 1,603 cells and 3,119 nets on top 6), and
was still in its incremental detailed route when this record was
written: the first pass had reached 70% with 453 violations after 68
minutes. Its result is not known; the stage stays a hand-run target.

The own checks on the routed top 10: ``make scan-shift-top`` passes (53
chains, 4,590 top and 34,296 tile flops on chains), ``make reports
REPORT_STAGE=6_final`` passes (SLVT 9.15% at the top, 17.5% in the tile).

Runs "top 11" to "top 13": static drop, lane-input hold and the core reset
--------------------------------------------------------------------------

Static drop (``ir``). Sign-off's voltage files of run "top 10" put the
whole die at 0.8 to 1.4% and the worst points on single cells: the lanes'
root buffers of their ungated and gated trees (BUFx12f) beside the tile
clock pins, at 1.80% (VDD, ``clkbuf_0_core_clk_free_5``) and 1.77% (VSS,
``clkbuf_0_core_clk_gates_5``), while a cell one row away read 1.40%. All
four worst points lie in the 5 um channels between a tile and its SRAMs.
The top's M5 straps had a pitch of 5.4 um and are cut at the macros'
halos, so each channel held one strap pair, and in lane 5's east channel
it fell at the SRAM side: the rail segment of the root buffers ran 3.1 um
from the tile's edge to the nearest M2-to-M5 via stack. The fix halves
the M5 pitch to 2.7 um (``top_pdn.tcl``), so that no cell in a channel is
more than about 1.4 um from a strap. M5 carried 7.3% of its resource at
global route of top 10, and the SRAMs' own grid already uses the same
pitch and width.

Hold at the lane inputs (``slack``). The two endpoints under hold in
sign-off of top 10, ``res_data[124]`` and ``[125]`` into lane 3, passed
the flow's final timing at +6.3 ps. The budget of a lane input counts
from the mean clock arrival of the port registers, and its reference
register is picked on the parasitics that are loaded when the SDC is read:
sign-off reads the SDC after the SPEF and took
``g_lane[1].u_slice/u_row_feeder/row_in_data[61]`` at 540.6 ps, the flow's
final report read it before and took a reference at 549.0 ps. The flow
now repairs these inputs as if their data came 15 ps earlier.

The flat timing's hold at the same inputs (-23.0 ps against -2.1) has two
parts. The flat script picks another reference register (11.3 ps
earlier), and the tile's fast view holds ``res_data[29]`` for 100.4 ps
after ``core_clk``, where the tile's own timing with its derate of 0.95 and
1.05 needs 111.2 ps: ``write_timing_model`` leaves ``set_timing_derate``
out, and the view equals the underated figure (156.3 ps of clock, 4.7 ps
of hold time, 60.6 ps of data). The flow therefore gives every path that a
tile captures 12 ps more hold uncertainty than sign-off's 8. Sign-off
still reads the views without the derate; that weakness is listed under
the flat-timing row of ``signoff/pending``.

Hold after routing. Run "top 10" lost 24.5 ps of hold between global
route and the extracted routed database. The post-route ECO
(``eco.tcl``) is now the stage ``5_3_eco`` that final reads: it repairs
hold at FF to 5 ps on the flow's extraction, and slew and capacitance, and
reroutes the changed nets; a database that needs nothing passes unchanged.

Run "top 11" (scripts of commit 48c3d51) carried these three changes from
the floorplan on. Its clock tree met setup (+6.7 ps) and repaired hold
from -85.7 to +10.3 ps with 7,406 buffers, but global route stopped at
-26.7 ps of setup on one endpoint, after repair from -259.0 ps:

.. code-block:: text

   core_reset_n$_DFF_P_ to g_lane[7].u_slice/u_header_gate/u_icg (clock gating check), slow corner
     944.7 ^ clkbuf_0_core_clk_free_1/Y
    1077.0 ^ clksplit_54/Y               132.3 ps of wire and buffer
    1077.3 ^ core_reset_n$_DFF_P_/CLK
    1862.4 ^ g_lane[7].u_slice/u_header_gate/u_icg/ENA   785 ps of repeated wire across the die
    1887.2 ^ g_lane[7].u_slice/u_header_gate/u_icg/CLK   (759.2 ps of clock, 47.1 ps of reconvergence)
     -26.7   slack (VIOLATED)

The core reset's distribution register and the other registers west of
lane 1's tile belonged to lane 1's ungated group, whose tree has its root
in the east channel; the leaf split gave them a copy of the leaf driver
125 um away on the root's net, so they were clocked about 100 ps after
the group's mean. Run "top 12" (commit c05da99) puts a lane's loads west
of its tile pin into groups of their own, each with its root on the lane's
tap and balanced like the others: the register's clock came to 995.5 ps
and the tree needed 6,708 hold buffers instead of 7,406. Setup at global
route was still -24.2 ps on the same path, now from the length of the
wire: 838 ps from the west edge to lane 7 against a clock gate whose clock
comes about 200 ps ahead of the flops'. Run "top 13" (commit 9ead243)
guides that register to the middle of the die, into the channel under the
SRAMs between lanes 3 and 4 (483.2 um, 13.9 um after global placement),
so that no lane is more than about 450 um from it. Runs "top 11" and
"top 12" were stopped at the start of their detailed routes.

Run "top 13" met setup at global route for the first time on this
outline with the three changes above:

.. code-block:: text

   4_cts   setup +9.7 ps, hold -74.2 ps before repair, +3.8 ps after (6,986 hold buffers)
   5_1_grt setup -363.9 ps before repair, +0.1 ps after; hold -1.1 ps before, -1.9 ps after
           (res_valid[6] into lane 6, within the flow's own 27 ps at that input); no overflow
   5_2_route DRT-0199 Number of violations = 6936, 667, 291, 49, 45, 45, 0 (57 minutes at 14 threads)
   5_3_eco before repair: setup +4.0 ps, hold -3.9 ps (flow margins included), 7 pins over slew

The ECO stage's first attempt stopped with signal 11 in
``insert_buffer``, on a hold buffer that it placed by hand without a
name (``makeNewInstName``); with ``-buffer_name`` and ``-net_name`` given
(commit 146d437) it ran again from the routed database.

The ECO then inserted 19 buffers on 21 nets over slew, resized 8 cells,
added 2 hold buffers and 3 by hand where the repair stopped (RSZ-0064),
and rerouted 64 nets. Its route took 60.6 minutes at 14 threads (passes
of 758, 325, 323 and 0 violations), most of it in the first two passes,
which visit the whole die. Final (flow extraction): setup -0.1 ps at SS,
hold +4.3 ps at FF with the flow's own margins, 29,964 cells, 4,178.8 um2,
9.1% SLVT.

.. list-table::
   :header-rows: 1

   * - Top, flow's own figures
     - top 10
     - top 11
     - top 12
     - top 13
   * - clock tree: setup at SS, hold at FF after repair, hold buffers
     - +1.4, +15.7, 3,496
     - +6.7, +10.3, 7,406
     - +9.6, +12.8, 6,708
     - +9.7, +3.8, 6,986
   * - global route: setup at SS after repair
     - +1.3
     - -26.7
     - -24.2
     - +0.1
   * - global route: hold at FF after repair
     - +25.5
     - +15.6
     - +10.1
     - -1.9 (inside the flow's own margin)
   * - after routing (and ECO): setup, hold
     - +2.6, +1.0
     - not routed
     - not routed
     - -0.1, +4.3

Sign-off of run "top 13" (``signoff run signoff/mrt_top.toml --record
-j 14`` at commit 181a1c6, with the hold and drop rows taken out of
``signoff/pending``) took 50 minutes; DRC, LVS, equivalence, gate-level
simulation, mutants, crossings and the other 28 checks pass, 98.5 mW:

.. code-block:: text

   SIGNOFF FAIL mrt_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.032246 ns (at least 0), smp_ready[6] to g_lane[6].u_tile/smp_ready; 28 of 13589 endpoints miss, by 0.1071 ns in all

Hold now passes at every corner and mode (worst +5.1 ps at FF, against
-2.1 ps in top 10), and the static drop is within the limit: 1.42% on VDD
and 1.38% on VSS (1.80% and 1.77% in top 10), now worst at the node SRAMs
of lanes 5 and 1 rather than at the clock root buffers, read from
sign-off's voltage files. Setup misses on 28 endpoints; the five in its report are lane inputs into the tiles (``smp_ready[6]``
-32.2 ps, ``ctx_ready[7]`` -20.0, ``smp_ready[7]`` -15.7,
``smp_ready[4]`` -14.5, ``res_data[202]`` -3.1). The worst path carries
two delay cells that the flow's hold repair placed for its own margins,
``hold13949`` and ``hold13950`` (HB4xp67, 78.5 and 110.9 ps at SS), and
the flow judged their setup against a reference register picked before
the extracted parasitics: its final setup read -0.1 ps. The lane-input
margin of run "top 11" thus traded the hold miss of top 10 for a setup
miss on the same kind of path. The cause is the same in both: the flow's
timing stages read the port budgets from another reference register than
sign-off. The next run reads the constraints again after the parasitics
in the flow's repair stages, so that the budgets count from the register
that sign-off takes, and drops the 15 ps input margin.

With the setup row in ``signoff/pending``, ``signoff run
signoff/mrt_top.toml --only slack --out build/signoff/top13_recheck``
gives slack OPEN (setup -32.2 ps, hold +5.1 ps), the miss under its row.

Run "top 14": setup into the tiles
----------------------------------

The flow's own timing of the routed top 13 read the worst lane input,
``smp_ready[6]`` into lane 6, at -2.2 ps at SS; sign-off read -32.2 ps.
Both reports were read side by side, on the flow's extraction of the ECO
database and on sign-off's: the launch side (reference register at 952.3
ps, 445 ps of input delay, two HB4xp67 cells) and the tile's clock pin
(1,709.1 ps) are the same in both, but sign-off subtracts its 30 ps of
setup uncertainty and the flow subtracts none. The flow-only line of run
"top 11", ``set_clock_uncertainty -hold 20`` on
``g_lane[*].u_tile/core_clk``, puts an uncertainty on the pin that
replaces the clock's for both checks, and it gave no setup value: from run
"top 11" on, the flow timed setup into every tile without uncertainty.
With the setup value given on the pin too, the same session reads
-32.6 ps. The diagnosis of run "top 13" (the reference register picked
before the parasitics) was only a small part: on the same database the
SDC read again after the SPEF moved the worst setup from -0.1 to -2.6 ps.

The reference register does move with the parasitics that are loaded when
the SDC is read, and every flow stage read it before it had any. With both
corners loaded and sign-off's parasitics of top 13, the register picked
lay within 0.1 ps of the one that sign-off picks with each corner alone
(``g_lane[5].u_slice/access_offset_q[6]`` at 890.0 and 587.2 ps, against
the means 889.9 and 587.2 ps), so the flow can match sign-off there once
it reads the SDC on its parasitics.

Changes (commit c050942):

- ``mrt_top.sdc``: the flow's tile clock pins carry the clock's setup
  uncertainty (30 ps) next to their hold uncertainty (8 + 12 ps).
- The flow's 15 ps hold margin on the lane inputs is taken out: it stood
  in for the reference register.
- ``MRT_BUDGET_ON_PARASITICS`` (top only): the tree, global route, ECO and
  final stages read the SDC again once their parasitics are loaded.

Run "top 14" (``make -f flow/flow.mk top-gds TOP_TILE_PREREQ=
MRT_THREADS=14`` at commit c050942, from the top's scan stage on, on the
views of run "tile 7"; the tile's own stages were not rerun, since the
shared scripts change nothing for it without ``MRT_BUDGET_ON_PARASITICS``):

.. code-block:: text

   4_cts     setup +3.5 ps, hold -89.0 ps before repair, +11.3 ps after (6,943 hold buffers)
   5_1_grt   setup -140.8 ps before repair, +0.4 ps after; hold +11.1 ps; no overflow
   5_2_route DRT-0199 Number of violations = 6773, 670, 354, 45, 45, 0 (56.5 minutes at 14 threads)
   5_3_eco   before repair: setup +27.6 ps, hold -1.5 ps (flow margins included), 4 pins over slew

The ECO stage (``5_3_eco``) did not finish: it ran into the flow's stage
limit of 2 hours (``MRT_TIMEOUT``, make error 124). It inserted 37 buffers
on 40 nets over slew, resized 9 cells and added 6 hold buffers (44 cells,
105 nets to reroute; RSZ-0064 left one endpoint, which it mended with a buffer placed by hand).
Its first route passed 1,178 and 327 violations in 24.9 and 26.9 minutes
and then stopped with DRT-1231 on an untouched pin
(``g_lane[2].u_slice/access_wdata_q[5]/SI``); the stage removed that net's
wires and started the route again, whose first pass took 30.8 minutes to
1,508 violations, and the limit ended the second pass. The ECO route of
top 13 took 60.6 minutes for 64 nets. Next: start the route again from
the passes already done rather than from the first, or route only the
changed region, and give the stage a limit that fits two attempts.

The final stage was then run by hand on the detailed route without the
ECO (``final.tcl`` with ``MRT_INPUT`` the routed database, into a scratch
folder; its database copied to ``build/mrt_top/6_final.odb``): setup
+27.6 ps at SS and hold -1.5 ps at FF on the flow's extraction, with its
own 20 ps of hold uncertainty at the tiles, 29,970 cells, 4,173.5 um2,
9.1% SLVT.

There was no time left in the session for the full sign-off. ``signoff
run signoff/mrt_top.toml --only slack,electrical,clocks -j 14 --out
build/signoff/top14_check`` on that database (commit c050942, 11
minutes):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst g_lane[7].u_slice/_0816_/Y 0.3629 ns (at most 0.32), g_lane[7].u_slice/_0819_/Y 0.3543 ns (at most 0.32)
   FAIL  slack        40 of 43 items passed
         fail hold/func/FF: -0.001076 ns (at least 0), g_lane[3].u_slice/u_row_feeder/write_column_q[2]$_SDFFE_PP0P_/QN to g_lane[3].u_slice/u_row_sram/u_ram/addr_in[2]; 1 of 13550 endpoints miss
         fail pending/setup/*: nothing fails under the pending row mrt_top:slack:setup/*: remove the row
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.111 setup_slack_ns=0.027182 hold_slack_ns=-0.001076

Setup is closed at sign-off: +27.2 ps at SS in mode func (worst
``res_valid[6]`` into lane 6; ``smp_ready[6]``, -32.2 ps in top 13, no
longer among the worst five), against +27.6 ps in the flow's final
timing, and the setup row is taken out of ``signoff/pending``. Hold at FF
misses by 1.1 ps on one SRAM address pin and 4 pins are over slew: these
are the repairs of the ECO stage that did not finish, and the flow's
extraction saw the same pin at -1.1 ps and the same 4 slew pins. Both
stand in ``signoff/pending`` with their figures. The clock checks
(16 of 16 items) pass. DRC, LVS, equivalence, gate-level simulation and
the other checks have not run on top 14. With the setup row taken out and
rows for the hold and slew misses put in, ``signoff run
signoff/mrt_top.toml --only slack,electrical --out
build/signoff/top14_recheck`` gives slack OPEN and electrical OPEN, each
miss under its row.

.. list-table::
   :header-rows: 1

   * - Top
     - top 13
     - top 14
   * - clock tree: setup at SS, hold at FF after repair, hold buffers
     - +9.7, +3.8, 6,986
     - +3.5, +11.3, 6,943
   * - global route: setup at SS after repair, hold at FF
     - +0.1, -1.9
     - +0.4, +11.1
   * - detailed route: violations, minutes at 14 threads
     - 0, 57
     - 0, 56.5
   * - post-route ECO
     - 24 buffers, 8 resized, 64 nets rerouted in 60.6 minutes
     - 44 cells, 9 resized, 105 nets; route not finished in the 2-hour limit
   * - sign-off setup at SS (mode func)
     - -32.2 ps on 28 endpoints
     - +27.2 ps (without the ECO)
   * - sign-off hold at FF
     - +5.1 ps
     - -1.1 ps on 1 endpoint (without the ECO)
   * - sign-off slew
     - pass
     - 4 pins over (without the ECO)

Run "top 14": the post-route ECO stage
--------------------------------------

The ECO stage of run "top 14" ran three more times on the same routed
database (``make -f flow/flow.mk top-gds TOP_TILE_PREREQ= MRT_THREADS=14``;
each time the repair placed the same 44 cells, 37 slew buffers on 40 nets,
9 resized cells and 6 + 1 hold buffers; on the flow's extraction after
the route, setup went from +27.6 to +28.6 ps and hold from -1.5 to +8.9 ps
in the second run, and to +28.4 and +8.6 ps in the third, with no pin
over slew):

.. code-block:: text

   commit 44a6cb2  105 nets to reroute; stopped by hand in the route's first pass to try the next change
   commit 82c5ece  the nets of every cell within 1.08 um (or one row) of a changed cell
                   rerouted too: 555 cells, 887 nets
                   DRT-0199 2968, 382, then DRT-1231 on g_lane[2].u_slice/access_wdata_q[5]/SI
                   (the same pin, in the same pass as before), wires of net18281 removed,
                   DRT-0199 3352, 764, 723, then 382 for 61 passes; 127 minutes of route
                   MRT-ERROR 382 router violations after the ECO route
   commit bb81117  105 nets, and the listed pin's net cleared ahead of the route
                   (flow/mrt_top/eco_pins.txt)
                   DRT-0199 1181, 327, 322, 0 in 30.2, 26.2, 2.9 and 2.6 minutes;
                   one attempt, 63.5 minutes of route, 66.6 for the stage

The 382 violations left by the second run are 309 metal spacing, 27 cut
spacing, 20 end-of-line keep-out, 14 shorts and 12 others, 246 of them
against VDD or VSS on M2, most on the gated clock nets (``header_clk``,
``rsp_clk``, ``hold_clk``, ``clknet_0_*``) that the neighbour rule had
sent to the router again; the router did not reduce them in 61 passes.
The rule also did not keep the route from stopping on DRT-1231 at the
same pin, so it is taken out again. The router stops there at the same
point in every run at 14 threads, and a route with that net's wires
removed goes past it, so the pin is listed and its net is cleared ahead of
the route.

The third run (commit bb81117) is run "top 14"'s ECO: one route attempt,
0 router violations, no antenna net. Its final stage read setup +28.4 ps
at SS and hold +8.6 ps at FF on the flow's extraction (hold +23.1 ps at
SS), 30,014 cells, 4,179.0 um2, 9.1% SLVT, and the GDS was written
(``make`` went on to the final stage and the GDS by itself).

Sign-off of run "top 14"
~~~~~~~~~~~~~~~~~~~~~~~~

With the hold and slew rows of run "top 14" taken out of
``signoff/pending``, ``signoff run signoff/mrt_top.toml --record -j 14
--out build/signoff/mrt_top`` on the scripts of commit bb81117 took 62
minutes (DRC 3,695 s of it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   figures: ... power_mw=98.607 period_ns=1.111 setup_slack_ns=0.028212 hold_slack_ns=0.008599 ...
   SIGNOFF PASS mrt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Static drop 1.41% on VDD and 1.39% on VSS (sign-off's ``ir`` logs). The
tile was signed off in its own run ("tile 7"); one ``make signoff`` from a
clean checkout over both levels has not been run.

Flat timing on run "top 14"
---------------------------

``make flat-timing`` on the sign-off netlists and parasitics of run "top
14" after its ECO (``build/signoff/mrt_top``) and of run "tile 7", at
commit bb81117, whose script now runs the four sessions side by side (16
minutes, against 44 one after another):

.. code-block:: text

   FAIL  func/slow   clock_spread                 108.2 ps  target <= 100  922.6 at g_lane[7].u_tile/u_properties/p_y[1] to 1030.7 at g_lane[5].u_slice/u_node_feeder/hold_low_q[31]
   FAIL  func/slow   port_spread_top_core_clk      34.9 ps  target <= 25  worst g_lane[1].u_port_reset_sync/sync_q
   FAIL  func/slow   sram_clock_no_later          -26.9 ps  target >= 0  g_lane[1] node, driver g_lane[1].u_slice/access_wdata_q[14]
   FAIL  func/slow   sram_clock_window             47.5 ps  target <= 20  g_lane[3] row, driver g_lane[3].u_slice/u_row_feeder/read_column_q[5]
   FAIL  func/fast   sram_clock_no_later          -10.6 ps  target >= 0  g_lane[0] node, driver g_lane[0].u_tile/res_ready
   FAIL  func/fast   sram_clock_window             33.0 ps  target <= 20  g_lane[3] node
   PASS  func/fast   hold_wns                       3.3 ps  target >= 0
   PASS  func/fast   clock_spread                  80.4 ps  target <= 100
   PASS  func/fast   port_spread_top_core_clk      24.0 ps  target <= 25
   FAIL  shift/slow  port_spread_top_core_clk      41.3 ps  target <= 25  worst g_lane[7].u_tile/u_weighted/s2_low_row[2][18]
   FLAT FAIL: 12 of 60 figures fail in 15 min 38 s

Against run "top 10" (27 of 60 fail): hold at FF from -23.0 to +3.3 ps
(every session passes), clock spread from 140.6 to 108.2 ps at SS and
from 111.3 to 80.4 ps at FF (passing), the top's port register spread
from 57.5 to 34.9 ps at SS and from 48.1 to 24.0 ps at FF (passing), the
SRAM window from 59.9 to 47.5 ps and the SRAM lead from -46.2 to -26.9
ps. Setup (+17.2 ps at SS), the tile's port register spread (21.7 ps), the
fab_clk port registers (17.9 ps) and the annotation (100% of 435,223
drivers) pass. The same script on the sign-off check of run "top 14"
before its ECO (``build/signoff/top14_check``) failed 18 of 60, hold
-3.8 ps at FF on a lane input among them; the ECO's hold repair closed it.
In mode shift the top's port register spread reads 41.3 ps at SS, worst a
tile flop that is a port register there only through its scan path.

The clock spread at SS is the tile's own spread plus the spread of the
lanes' arrivals. Each tile copy spans 81.1 ps from its earliest to its
latest flop; the lane means run from 970.6 ps (lane 7) to 997.2 ps (lane
5), and the top's own flops from 947.2 to 1,030.7 ps:

.. code-block:: text

   lane          0      1      2      3      4      5      6      7
   mean (ps)  990.0  996.0  976.1  991.6  990.6  997.2  983.5  970.6

Lane 7's tile is 26.6 ps early against lane 5's; the top's tree balanced
the placed lane groups to 958.4 to 1,013.4 ps, lane 7's at 960 to 969
ps. A balance that brings every tile pin within 19 ps of the others, with
the top's own flops inside the tiles' range, would keep the spread within
100 ps with the tile as it is. The SRAM figures take every flop that
drives an SRAM input, the tile's ``res_ready`` among them at FF, while the
top's balance aims each SRAM at the mean arrival of the top's own driving
flops less 10 ps; an SRAM whose drivers spread over more than 20 ps can't
meet the window that way, and the balance does not see the tile's
drivers. Neither change has been tried.

Tile electrical
---------------

.. code-block:: text

   FAIL  electrical  slew/func/SS: 135 pins over; worst u_window/_10293_/A2 0.3489 ns (at most 0.32)   (tile 6)

Four repair buffers with long nets in the window file and the weighted
predictor, and the window file's scan enable, met the slew limit on the
global-route estimate and came out about 10% over it after extraction. The
tile's design repair now keeps 20% of the slew and capacitance limits in
hand, as the top's does, so the long nets get buffer trees at placement and
global route. In run "tile 7" sign-off finds no pin over a limit, and its
only failure was the pending row that no longer had a miss under it:

.. code-block:: text

   FAIL  electrical  13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row mrt_tile:electrical:slew/*: remove the row

Tile port register spread
-------------------------

.. code-block:: text

   port_skew_ns 0.0264 at SS, u_walker/root_word[28] late   (tile 6)

The late registers sit behind clock gates: ``u_walker``'s root word
behind its gate, with delay buffers that the builder put ahead of the
gate, and the window file's ``row_out_valid``. The early ones are the
control unit's. The tile's clock tree stage now takes out, one at a time,
a builder delay buffer whose port registers all arrive more than 10 ps
after their mean, while that lowers the spread. In run "tile 7" it took out
``delaybuf_15_core_clk`` (106 port registers behind it) and kept
``delaybuf_13_core_clk``, whose removal would have raised the spread again:

.. code-block:: text

   removed delaybuf_15_core_clk ahead of 106 port registers: spread 28.7 -> 24.4 ps
   kept delaybuf_13_core_clk: its removal took the spread from 24.4 to 25.3 ps

.. list-table::
   :header-rows: 1

   * - Tile
     - tile 6
     - tile 7
   * - flow final setup at SS, hold at FF
     - +1.1 ps, +5.6 ps (sign-off)
     - +14.5 ps, +7.9 ps (flow); +14.5 ps, +7.9 ps (sign-off)
   * - pins over slew at SS (sign-off)
     - 135, worst 0.349 ns
     - 0
   * - port register spread at SS (sign-off's port_skew_ns)
     - 26.4 ps
     - 24.3 ps
   * - clock slew at TT, clock skew
     - 48.9 ps
     - 49.6 ps, 73.3 ps
   * - detailed route
     - 24 passes, 0 violations
     - 8 passes, 0 violations
   * - cells, cell area, SLVT
     - 50,563, 6,518.3 um2, 17.60%
     - 50,668, 6,538.6 um2, 17.55%
   * - power on the workload, static drop
     - 1.89 mW, 0.16%
     - 1.88 mW, 0.16%

With the two tile rows taken out of ``signoff/pending``, the full sign-off
of run "tile 7" (commit b311740) passes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS mrt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The own checks on the routed tile of run "tile 7" pass: ``make
scan-shift-tile`` on ``6_final.v`` (6 chains, 4,287 flops), SLVT 17.55%,
utilization 60.7%, and the window file (8,688 cells in 57.4 x 81.5 um, its
worst read path 577.4 ps of setup slack at SS).

Supply drop estimate
--------------------

The own static drop estimate at an input activity of 0.2 repeated
sign-off's ir check at an activity that the specification does not state,
and read 3.01% in the tile. It is taken out with its make target and its
pending row. Supply drop is sign-off's ir check alone, which takes the
activity of the testbench's workload (0.16% in the tile of run "tile 6").
