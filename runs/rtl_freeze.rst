RTL freeze
==========

The RTL is frozen at commit ``48fb1b6`` (four frames per parameter fetch).
``rtl/`` has not changed since.

An earlier freeze, at ``eaf0dfc``, had three frames per fetch. It was chosen
by the routed cell count, 56,526 at three frames against 61,027 at four. A
review of that layout found that the choice rested on the wrong count: the
specification's 48,000 cells are the block's logic, which synthesis gives as
47,602 cells at four frames and 39,117 at three, and both routed counts held
about 10,000 clock-tree and hold cells that the flow adds and can avoid
(design review case L1). The only change at ``48fb1b6`` is
``FRAMES_PER_FETCH`` from 3 to 4, which restores 0.8 frame-scores per cycle.

The freeze rests on these runs:

- the testbench's eleven runs pass at four frames, with 100% line and
  branch coverage, and the mutant bars are met (96.7% overall and 95.0% in
  control logic)
- the kit-update dry run on the first four-frame layout lost at most 17 ps in
  any arithmetic stage and 24.5 ps at the lane inputs, each with over 58 ps
  left (the ECO dry-run record), so the pipeline needs no further cut
- the routed layout of ``route-f4-5`` meets setup and hold at sign-off
  (``signoff-f4-1``)

The freeze fixes this outline, derived by the floorplan script from the scan
netlist at 52% utilization:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 259.20 x 130.68 um (33,872 um2, within the locked 33,200 to 34,600)
   * - core
     - 257.04 x 128.52 um (width over height 2.000)
   * - utilization at the floorplan
     - 52.0% (8,586.5 um2 of scan-netlist cells and 8,578.5 um2 of macros)

A later RTL change needs a reason from a report, a review case or a failing
test, and is recorded here.
