Sign-off of the three-frame layout
==================================

After ``FRAMES_PER_FETCH`` became 3 (commit ``eaf0dfc``), the flow was run
from synthesis to GDS (``make final``) and judged by whole sign-off runs.
Each run below changed one cause found in the one before.

``signoff-full2``
-----------------

This run used the flow of commit ``724e5b8`` with the hold margin already
raised to 20 ps. That change and each fix below were committed together in
``3e5d5a3``.

.. code-block:: text

   FAIL  structure   fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_*
   FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  ir          fail drop/VDD: 15.211 % (at most 3), 95.8 mV at u_passthrough.out_data[19]$_DFF_P_ (199.935, 1.89)
                     fail drop/VSS: 14.579 % (at most 3), 91.8 mV at u_passthrough.out_data[115]$_DFF_P_ (197.235, 1.62)

- The smaller outline balanced the eight scan chains without a domain
  change, so no lockup latch was left for the ``[[allow]]`` entry to match.
  The entry was removed.
- ``buffer_ports`` had buffered ``core_rst_n``, but a later repair left the
  port driving the reset synchronizers' clears beside its own buffer. The
  flow now checks every input after the last repair and buffers any that
  reach more than one pin or a non-buffer.
- All 3,768 pins under 97% of the supply lay in x 196.5 to 200.8 um, the
  rows of the east pass-through fence between two banks. The core's M5
  straps every 5.4 um left those 4.5 um of rows without a strap, so their
  rails were fed only along M1 and M2 from far away. The M5 pitch became
  2.7 um.

An earlier flow run on the same commit had missed hold at FF by 3.9 ps on
``scan_in[0]`` into its first scan flop: hold was repaired on global-route
estimates with 10 ps of margin, and extraction after detailed routing read
14 ps less. The margin became 20 ps, which added about 5,400 hold buffers
(50,591 to 55,974 routed cells).

``signoff-full3``
-----------------

This run had every fix above, with the M7 straps still at their first
offset of 2.7 um.

.. code-block:: text

   FAIL  ir  fail drop/VDD: 9.8378 % (at most 3), 62 mV at u_passthrough.out_data[135]$_DFF_P_ (197.235, 2.43)
             fail drop/VSS: 9.6444 % (at most 3), 60.8 mV at u_passthrough.out_data[19]$_DFF_P_ (200.097, 1.62)

Every other check passed. The fence now had an M5 strap at x 198.61 um,
but an M7 strap of the grid lay on top of it (x 198.55 to 199.09 um). The
M7 straps had been added to carry the vias from M6 to M8, and an M7 strap
over an M5 strap blocks that M5 strap's via stack to M8, so the fence's
strap reached the rows and nothing above them. The M7 straps were moved to
sit between M5 straps (offset 1.38 um), after which the fence's strap has
its stacks to both M8 straps over the bank row.

.. list-table::
   :header-rows: 1

   * - figure
     - full2
     - full3
   * - setup slack, SS
     - +112.0 ps
     - +115.9 ps
   * - hold slack, FF
     - +13.3 ps
     - +11.3 ps
   * - placed cells
     - 56,058
     - 56,576
   * - static IR drop
     - 15.21%
     - 9.84%
   * - DRC markers
     - 0
     - 0
   * - utilisation
     - 57.2%
     - 57.4%

``signoff-full4`` (commit ``3e5d5a3``)
--------------------------------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 740 s
   PASS  drc          3 of 3 items passed, 734 s
   PASS  mutants      2 of 2 items passed, 776 s
   SIGNOFF PASS gmm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - full3
     - full4
   * - setup slack, SS
     - +115.9 ps
     - +108.8 ps
   * - hold slack, FF
     - +11.3 ps
     - +11.3 ps
   * - static IR drop
     - 9.84%
     - 1.58% (10.0 mV)
   * - placed cells
     - 56,576
     - 56,526
   * - clock skew, port-register spread
     - 33.9 ps, 19.0 ps
     - 34.6 ps, 15.2 ps

The run was made with ``--record``, so ``record`` had nothing to compare
and ``runs/signoff.csv`` holds its figures. The deck judged a sample of the
die's windows, as it does on every run. The memory timing rests on the
macros' typical view with a 10% derate, so the slack figures of paths
through them are estimates.

Two mutants of the 30 drawn over all modules survived ``signoff-full4``.
``issue_pair`` stuck at 1 in the read enable of the east bank pair of set 1
(``rtl/gmm_slice.sv`` line 221) adds reads of that pair while the west pair
is read; the capture register takes the east word only on east cycles, so
no output changes. ``score_set`` stuck at 1 in ``taken[score_set]``
(``rtl/gmm_prm_parser.sv`` line 220) replaces ``taken[0]`` by ``taken[1]``
while set 0 is next; the sequencer releases a working set before it takes
the next, so both flags are 0 whenever this term is read. No test at the
ports can tell either mutant from the design. A third survivor of earlier
runs, the fabric reset synchronizer's first stage stuck at 1, is caught
since the bench holds every ready low through the third edge after a
release.

``make-signoff-1`` (commit ``4cd6d24``)
---------------------------------------

``make signoff`` found every layout stage up to date, ran the floorplan,
implementation, scan-shift and four-state reset checks (all passed), and
then the whole sign-off, which compared its figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gmm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
