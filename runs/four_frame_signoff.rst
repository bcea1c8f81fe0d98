Sign-off of the four-frame layout
=================================

The RTL at four frames per fetch (commit ``48fb1b6``) was laid out with the
flow of commit ``83b8578`` (``route-f4-5``, see the hold-repair record) and
judged by whole sign-off runs with ``--record``.

``signoff-f4-1``
----------------

.. code-block:: text

   FAIL  parasitics   fail SS: 38 of 58227 loaded nets have no or partial parasitics (unrouted or open?): frm_data[42], frm_data[43], frm_data[48], frm_data[49], frm_data[50] and 33 more
   ERROR power        error run: the parasitics do not fit the layout (instance frm_data\[42\]_port7436:A not found)

The 38 nets were 21 input ports and the nets behind them. The last repair
had left each of these ports driving a hold buffer beside other pins, and
the flow gave each one its own buffer, named after the port. A name such as
``frm_data[42]_port7436`` holds bus brackets in the middle, and the
extracted parasitics could not be matched to it, so power and drop stopped
as well. The wires were routed and connected. The buffers now take the
port's name with underscores (commit ``afdcb60``), and every other check
passed in this run.

``signoff-f4-2``
----------------

The same flow with the renamed buffers (``route-f4-6``), after the
project's own checks (floorplan, implementation, scan shift through all
eight chains, four-state reset simulation) had passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gmm_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Worst slack by clock (``scripts/clock_slack.py`` on the run's path tables), ps
   :header-rows: 1

   * - mode, corner
     - setup core_clk
     - setup fab_clk
     - hold core_clk
     - hold fab_clk
   * - func, SS
     - +98.2
     - +287.5
     - +17.6
     - +28.2
   * - func, TT
     - +250.5
     - +377.3
     - +12.1
     - +14.2
   * - func, FF
     - +301.2
     - +431.6
     - +4.3
     - +5.2
   * - shift, FF
     - +4,558.2
     - +4,500.3
     - +4.3
     - +5.2

The fabric clock's worst setup path in functional mode runs from a scan
lockup latch to a scan input, half a period from the latch's opening edge.
Its worst hold is at ``pt_in_data[232]``. The core clock's worst setup path
is a lane's distance stage.

Other figures of the run: 52,852 placed cells (47,602 synthesized),
9,125.4 um2 of cells, 54.0% utilization after routing, die 259.20 x
130.68 um (33,872 um2), static drop 1.53% on VDD and 2.02% on VSS at SS,
78.4 mW on the workload at SS (56.1 mW of it in the macros), port
registers within 13.9 ps of their clock's mean, clock slew at most 45.8 ps
at TT, 0.7966 frame-scores per cycle, mutants 96.7% (95.0% in control),
100% line and branch coverage, and no DRC marker beyond a stock block's.
Paths through the SRAMs rest on their typical view with a 10% derate, so
their slack is an estimate.

The fabric clock's setup is not the margin of a functional path: the
half-period lockup paths are timed in functional mode as well, since the
scan-input pin's setup check does not depend on the scan enable. Not
checked by sign-off and not run here: the hand-off timing views in a
chip-level run.
