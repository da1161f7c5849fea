ECO ahb_crossing
================

The ECO mends the top's AHB crossing around a short core reset and gives
the SRAM hold checks the derate that the constraints and the integration
notes state. It is a patch (``eco/ahb_crossing/design.patch``) that make
applies to a copy of the frozen RTL, bench and constraints
(``make eco-tree``). The top is laid out again from that copy (run "top
18"); the tile is unchanged.

Cause
-----

Three faults of the frozen crossing showed in RTL simulation with legal
input (``core_rst_n`` low across two ``core_clk`` edges or more):

- The slave ended a launched request with ERROR and dropped it when the
  core reset state reached it, two to three ``fab_clk`` edges after the
  core side had entered reset. The bridge, out of reset again, took the
  request as new and performed it. A write answered ERROR was done, and a
  START answered ERROR ran its group.
- The bridge's acknowledge fell with the request, so an answer that came
  back after the request had fallen gave a pulse of one ``core_clk``
  cycle. The slave's launch saw only the synchronized acknowledge, raised
  the next request while the pulse was still in the synchronizer and took
  the pulse as its answer: a read returned another register's value.
- The bridge's and the bus stages' response flops loaded the bus whenever
  the core domain was in reset, so a read that the core side had already
  answered ended OKAY with 0.

Separately, the constraints set only the late check derate on the SRAMs.
The tool applies the early factor to hold checks, so the SRAM hold time
was judged as 50 ps, not 55.

Fix
---

- The slave holds its request until it is acknowledged, also after it has
  ended the access with ERROR, and raises no request until the
  acknowledge has fallen again.
- The bridge answers each request edge exactly once and holds its
  acknowledge until the request falls. An edge seen while the core reset
  state is still held to the fabric side is answered with ERROR and not
  performed. The hold is 15 ``core_clk`` edges beyond the reset (7
  before). A core reset marks an unanswered request as unseen, so it is
  refused after the reset, and keeps an answered one acknowledged.
- The parked answer in the bridge and the response data in each bus stage
  load only with an answer. Their clock gates still open in reset, as
  every gate of the design does for the four-state reset check.
- ``set_timing_derate -early 1.10 -cell_check`` on the SRAMs.

Tests
-----

The ECO adds the bench run ``ahb_core_reset``: five sweeps of the reset's
placement against an access. An access that ends with ERROR must leave its
register at zero and start no group, a read that ends OKAY must carry its
own register and take at least its round trip, and a node read that ends
OKAY must return the node's word. ``make ahb-core-reset-test`` runs it on
the frozen RTL and passes when the run fails there.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Frozen RTL
     - ECO RTL
   * - IRQ_ENABLE write of tile 0 around the reset's fall, 51 placements
     - 9 misses (ERROR, then the register reads 0xE)
     - 0 misses
   * - START of tile 0 around the fall, 51 placements
     - 16 misses (ERROR, then ``STATUS`` 1 and a context on lane 0)
     - 0 misses
   * - write on the first ``fab_clk`` edge after the rise, 24 placements
     - 22 misses
     - 0 misses
   * - tile 7 read in flight, then back-to-back transfers, 45 placements
     - 36 misses in 12 placements (tile 6 read OKAY with 0x8 after 2 wait
       cycles)
     - 0 misses, 180 reads OKAY
   * - node reads with the fall 3 to 22 ns into the data phase, 191
       placements
     - 41 misses (OKAY with 0)
     - 0 misses, 134 OKAY

The eleven earlier runs pass on the ECO RTL, and the four-state reset
check passes on it (391 top signals known). ``make ahb-timing`` measures
the response timing of the mended crossing (``ahb_timing.rst``).

Weaknesses of the tests, found while writing them:

- Only the bridge's mend shows at the ports. With the bridge mended and
  the slave or the stages frozen, every sweep passes, so no check depends
  on the slave's or the stages' change.
- The reset hold of 15 edges is not pinned: the ECO RTL with the frozen
  hold of 7 also passes the run, which its edge count explains. The
  longer hold is margin that RTL simulation does not see.
- The round-trip bound of a read is the bench's own shortest idle read
  less one cycle, not a figure of the specification.
- A START that ends OKAY gets no check (none did), and a write that ends
  OKAY may read back zero or its value, since the reset may have cleared
  it.
- The run holds resets of two and three edges. A wider sweep (resets of one
  to four edges, 3,072 placements) had no miss on the ECO RTL, and is not
  in the bench.

Layout and sign-off
-------------------

The ECO is laid out as a new run of the top from the patched sources, run
"top 18", in one ``make signoff`` with run "tile 9" (``closure.rst``). Its
``[frozen]`` check compares the final layout with the frozen top's
floorplan, built by ``make top-frozen-floorplan``: ports, pins, pin order
and outline are unchanged. Sign-off in the run passed every check but the
record (setup +21.5 ps at SS, hold +9.4 ps at FF with the SRAM hold time
at 55 ps), which failed on the synthesized cell count: the ECO's RTL has
17,451 cells after synthesis against the frozen RTL's 17,102. Sign-off
again on the same layout, with the run ``ahb_core_reset`` in the bench and
``--record``, gave SIGNOFF PASS, 30 checks. Flat timing fails 13 of 60
figures, and stands in ``signoff/pending``.

This is the project's first ECO of the design, so no earlier patch or
metal change is left behind by the new layout. The post-route ECO stage
(``flow/scripts/eco.tcl``) is a stage of the flow that every top run takes.
The frozen top is still built by ``make top-gds MRT_TOP_ECO=``.
