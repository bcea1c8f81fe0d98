Runs
====

Each row is one run of the flow or of sign-off. Slack is in ps, setup at SS
and hold at FF; overflow is global-route overflow; DRC counts the router's
markers, or the sign-off deck's for sign-off runs. Area is the cell area in
um2. The flow scripts of a run are those of the commit named, with the
changes that its record gives.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - F
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - synth-1
     - 8cac11d
     - 4
     - synthesis (ideal clocks)
     - -54.8
     -
     -
     -
     -
     - 47,602
     - 7,614.7
   * - place-1
     - 8cac11d
     - 4
     - detailed placement
     - +71.0
     - 0
     -
     - 0
     -
     - 49,942
     -
   * - route-1
     - 8cac11d
     - 4
     - GDS
     - +88.0
     - 0
     - +3.3
     - 0
     - 0
     - 61,027
     - 9,739.1
   * - signoff-full1
     - 8cac11d
     - 4
     - sign-off: FAIL (drc, record)
     - +93.7
     - 0
     - +2.0
     - 0
     - 2,102
     - 61,032
     - 9,739.3
   * - eco-dry-1
     - ec5423c
     - 4
     - kit update on route-1
     - +58.0
     - 0
     - +5.5
     - 0
     - 0
     - 60,912
     - 9,719.6
   * - route-2
     - 724e5b8
     - 3
     - GDS, hold margin 10 ps
     - +82.8
     - 0
     - -3.9
     - 0
     - 0
     - 50,591
     - 8,177.0
   * - signoff-full2
     - 724e5b8
     - 3
     - sign-off: FAIL (structure, electrical, ir)
     - +112.0
     - 0
     - +13.3
     - 0
     - 0
     - 56,058
     - 8,624.2
   * - signoff-full3
     - 3e5d5a3, M7 at 2.7 um
     - 3
     - sign-off: FAIL (ir)
     - +115.9
     - 0
     - +11.3
     - 0
     - 0
     - 56,576
     - 8,670.8
   * - signoff-full4
     - 3e5d5a3
     - 3
     - sign-off: PASS
     - +108.8
     - 0
     - +11.3
     - 0
     - 0
     - 56,526
     - 8,669.8

   * - make-signoff-1
     - 4cd6d24
     - 3
     - ``make signoff``: own checks pass, sign-off PASS
     - +108.8
     - 0
     - +11.3
     - 0
     - 0
     - 56,526
     - 8,669.8

Records: ``first_synthesis.rst`` (sizing and the frames per fetch),
``first_placement.rst``, ``first_signoff.rst``, ``eco_dry_run.rst``,
``three_frame_signoff.rst``, ``rtl_freeze.rst``. ``signoff.csv`` holds the
figures of ``signoff-full4``, which the record check compares later runs
with.
