RTL freeze
==========

The RTL is frozen at commit ``eaf0dfc`` (three frames per parameter fetch).
``rtl/`` has not changed since. The freeze rests on the runs before it:

- the testbench's eleven runs pass with 100% line and branch coverage, and
  the mutant bars are met (96.7% overall, 95.0% in control logic, run
  ``signoff-full4``)
- the kit-update dry run lost at most 17 ps in any arithmetic stage
  (``eco_dry_run.rst``), so the pipeline needs no further cut
- the routed layout meets setup with 108.8 ps and hold with 11.3 ps at
  sign-off (``signoff-full4``)

The freeze fixes this outline:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 248.40 x 125.28 um
   * - core
     - 246.24 x 123.12 um
   * - utilization at the floorplan
     - 52.0% (7,175 um2 of scan-netlist cells and 8,578.5 um2 of macros)

A later RTL change needs a reason from a report, a review case or a failing
test, and is recorded here.
