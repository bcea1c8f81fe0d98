First whole sign-off run
========================

Run ``signoff-full1`` judged the four-frame layout of ``route-1`` (clock
tree, global and detailed route, GDS merge) with every check, in both modes
at SS, TT and FF. Its verdict was SIGNOFF FAIL, on two checks:

.. code-block:: text

   FAIL  drc     2102 violations: M6.W.2 (96), M7.W.2 (7), V6.S.1-2-3 (1976), V7.M7.EN.1 (23)
   ERROR record  runs/signoff.csv missing

Every other check passed or had nothing to judge:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +93.7 ps
   * - hold slack, func FF
     - +2.0 ps
   * - clock skew at SS
     - 34.4 ps
   * - port register spread
     - 23.5 ps
   * - clock-pin slew
     - 49.0 ps
   * - static IR drop
     - 2.49% (15.7 mV)
   * - power (workload)
     - 78.8 mW, of which 56.1 mW in the macros
   * - coverage
     - 100% of lines and branches
   * - mutants caught
     - 93.3% overall, 95.0% in control logic
   * - placed cells
     - 61,032
   * - utilisation
     - 55.9%
   * - router violations
     - 0

Diagnosis
---------

All four DRC rules fail in the power grid's upper layers, not in signal
wiring. The V6 cuts between the M6 and M7 straps stand closer than the
deck's 45 nm (1,976 markers), where the grid script left the default cut
pitch; M6 and M7 shapes wider than 640 nm appear where straps merge beside
the macros; and 23 V7 cuts miss their M7 enclosure. The fix is in the grid
script: a cut pitch on the M6 to M7 connection and strap widths under the
deck's maximum.

The record check fails until ``runs/signoff.csv`` is written by a run with
``--record``.

This run also showed 100% coverage and the mutant bars met, so both join
CI.
