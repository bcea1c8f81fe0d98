First synthesis and the number of frames per fetch
==================================================

Run ``synth-1`` synthesized the full-size RTL of commit ``8cac11d`` at the SS
corner with LVT and RVT cells, at four frames per fetch, and a copy of the
package at three. Runs ``place-1`` and ``route-1`` then took both netlists
through the same floorplan, placement, clock tree and routing scripts, so
that the choice rests on the count that sign-off reports.

.. list-table::
   :header-rows: 1

   * - figure
     - F = 4
     - F = 3
   * - standard cells after synthesis
     - 47,602
     - 39,117
   * - flops
     - 13,335
     - 11,647
   * - cell area (Liberty)
     - 7,614.7 um2
     - 6,326.1 um2
   * - cells after placement
     - 49,942
     - 41,245
   * - cells after the clock tree
     - 59,566
     - 50,074
   * - cells after routing
     - 61,027
     - 51,370
   * - SLVT share after routing
     - 2.1%
     - 0.8%
   * - frame-scores per cycle (workload run)
     - 0.7966
     - 0.5975

Placement alone would favour four frames (49,942 against 41,245), but the
clock tree and hold repair add about 10,000 cells at either size, and the
routed count is what the plan's 48,000 placed cells is measured against.
Four frames end 27% over it and three frames 7% over, so
``FRAMES_PER_FETCH`` is 3 from commit ``eaf0dfc`` on. The workload's 0.5975
frame-scores per cycle is 99.6% of F/5 and above the specification's 0.57.

The lane array alone took 30,084 cells at four frames and 22,684 at three,
and each merger about 2,200, so the lanes set the size.

Not run: the F = 3 layout was placed inside the F = 4 floorplan, so its
routed count rests on a core about 9% larger than its own outline.
