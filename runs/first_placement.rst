First placement on the designed floorplan
=========================================

Run ``place-1`` took the four-frame netlist of ``synth-1`` through the
floorplan, power grid, global placement, scan swap and stitching, and
detailed placement (``make place``), with ideal clocks at SS.

Floorplan
---------

The outline came out at 259.20 x 130.68 um (core 257.04 x 128.52 um), with
8,586 um2 of scan-netlist cells and 8,578 um2 of macros filling 52.0% of the
core, and 52.6% after placement. The bank row sits flush on the south edge,
each pair unit with its MY bank west and its R0 bank east of an 11 um
channel. The loader gap is 60.9 um, sized from the loader's area at 65%
density. The frame macro sits at the centre of the upper region with its pin
side facing west, and the score macros in the north-east corner. The bank
data strip ended at 10.9% cell density against 35.9% over the free area.
The pass-through fences lie at x 47.9 to 52.3 um and 206.9 to 211.3 um,
about 15 um inside the quarter points because the loader gap takes 61 um.

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - group
     - WNS (ps)
     - worst path
   * - core_clk
     - +71.0
     - FIFO read pointer to the parser's holding register
   * - fab_clk
     - +275.6
     - pass-through stage 2 to ``pt_out_data``
   * - crossings (max delay)
     - +318.1
     - FIFO word to the parser's holding register

An earlier netlist placed at -17 ps on core_clk before ``repair_timing``
was added after ``repair_design``; with it the same netlist reached +89.5 ps
for about 4,000 resized cells. SLVT took 0.7% of the 49,942 cells.

Global route showed no overflow. M6 over the bank row was 48.1% used on
average over its 657 tracks and 80.2% at the busiest cut, at the channel edge
of the east outer pair unit, whose read data runs west over its MY bank on
M6. The margin on the plan's 85% is thin there: earlier netlists reached 86
to 89% at that cut. Lowering the router's M6 capacity over the bank row cut
the peak to 53% but pushed part of the pass-through bus out of the row, so
it was not kept.

Scan
----

13,331 flops were swapped to scan flops, and ``scan_en`` reaches them through
584 buffers. The eight chains hold 1,666 or 1,667 flops each. Giving each
domain whole chains would have left them 21.9% apart, so chain 6 runs from
the core domain into the fabric domain through one lockup latch.
