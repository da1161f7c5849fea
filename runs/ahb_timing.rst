AHB response timing of the ECO ahb_crossing
===========================================

``make ahb-timing`` builds the measuring bench that the ECO adds
(``tb/ahb_timing_tb.sv`` in the ECO's copy of the sources) on the ECO's RTL
under Verilator and prints the shortest and longest of each figure. Each
single transfer and each run of transfers starts with the crossing quiet,
and ``fab_rst_n`` is held low for one to four ``fab_clk`` edges before a
first read after a fabric reset. The phase between the clocks is
swept: the address phase falls 2.5 ps + 5 ps·k after a ``core_clk`` edge
for 222 steps across the core period, the interrupt's ``fab_clk`` edge
2.5 ps + 11 ps·k after its ``core_clk`` edge, and the core reset runs over
a 30 by 30 grid of release phases. The synchronizers are ideal two-flop
models and the clocks have exact periods, so a real clock ratio off the
rated one could move an extreme by a cycle. The run takes about 20 s.

The figures below come from the run at the commit that last changed this
record, on the RTL that run "top 18" lays out. Lengths are in ``fab_clk``
cycles, counted from the address phase to the edge at which
``ahb_hreadyout`` is high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Shortest
     - Longest
   * - register write, tile 0
     - 7
     - 8
   * - register read, tile 0
     - 7
     - 8
   * - register read, tile 1
     - 7
     - 8
   * - register read, tiles 2 and 3
     - 8
     - 8
   * - register read, tiles 4 and 5
     - 9
     - 9
   * - register read, tile 6
     - 10
     - 10
   * - register read, tile 7
     - 10
     - 10
   * - node read, tile 3
     - 8
     - 9
   * - ERROR from a busy tile 0, node write
     - 8
     - 9
   * - ERROR from a busy tile 7, node write
     - 11
     - 11
   * - ERROR for a bad size, for a bad address
     - 2
     - 2
   * - back-to-back writes, tile 0, address phase to address phase: first to second
     - 7
     - 8
   * - back-to-back writes, tile 0: from the second transfer of a run on
     - 8
     - 10
   * - back-to-back reads, tile 0: first to second
     - 7
     - 8
   * - back-to-back reads, tile 0: from the second transfer on
     - 8
     - 10
   * - back-to-back reads, tile 7: first to second
     - 10
     - 10
   * - back-to-back reads, tile 7: from the second transfer on
     - 11
     - 12
   * - register read after a write's data phase ends, tile 0 (the same for a write)
     - 7
     - 9
   * - first register read after a fabric reset, tiles 0 and 1
     - 38
     - 39
   * - first register read after a fabric reset, tiles 2 and 3
     - 39
     - 39
   * - first register read after a fabric reset, tiles 4 and 5
     - 40
     - 40
   * - first register read after a fabric reset, tiles 6 and 7
     - 41
     - 41
   * - last ERROR after ``core_rst_n`` rises, reset across two edges (ns)
     - 21.2
     - 24.7
   * - first OKAY after ``core_rst_n`` rises (ns)
     - 23.7
     - 27.2
   * - ``ahb_irq`` after a status bit changes (ns)
     - 7.2
     - 9.7

In each run of five back-to-back transfers the first spacing is the first
transfer's own length, since it found the crossing quiet; the bench records
it apart. The first register read of each tile after a fabric reset takes
31 cycles more than the same read with the crossing quiet, at every tile.
A measurement with random clock phase outside this bench gave 39 to 40
cycles for the first read of tiles 2 and 3 after a fabric reset, where
this sweep gives 39; the sweep has not reproduced the 40, and its ideal
synchronizers and exact periods are the likely cause, not shown.

The bench reads a few of the crossing's internal signals to wait for a
quiet crossing, so it is tied to the ECO's RTL names. Not measured: the
``DONE`` and range-error interrupts, refusals other than node writes, node
reads and tile 7 reads right after another transfer, an access abandoned
by a fabric reset, and any traffic on the lanes.
