Kit-update ECO on the frozen layout
===================================

Run ``eco-f4-1`` applied the kit update as a scripted stage (``make eco``,
``flow/eco.tcl``) to a copy of the frozen routed database, the layout of
``route-f4-6`` that run ``signoff-f4-2`` signed off. Its sign-off
(``signoff/gmm_slice_eco.toml``) ran on the derived extraction rules, with
M1 to M7 capacitance raised by 10%, and ended ``SIGNOFF PASS``. A trial of
the same stage on the three-frame layout (``eco-trial-1``) came first and
needed no change to the stage.

Cause and fix
-------------

``scripts/kit_update.py`` derives the kit variant into ``build/eco/kit``:
72 withdrawn cell names (XOR2 and XNOR2 at xp5 and x1, and the AOI and OAI
cells with three input groups, in L, R and SL), the flow's layer RC and
the extraction rules with M1 to M7 capacitance times 1.1. On M2, for example,
``set_layer_rc -capacitance`` goes from 0.184542 to 0.202996, and every
capacitance row of M1 to M7 in the rules (2,005 rows) rises by the same
factor.

The 72 withdrawn names are these 24 cells, each in L, R and SL:

.. code-block:: text

   AOI211x1 AOI211xp5 AOI221x1 AOI221xp5 AOI222xp33 AOI311xp33 AOI321xp33 AOI322xp5
   AOI331xp33 AOI332xp33 AOI333xp33 OAI211xp5 OAI221xp5 OAI222xp33 OAI311xp33
   OAI321xp33 OAI322xp33 OAI331xp33 OAI332xp33 OAI333xp33 XNOR2x1 XNOR2xp5 XOR2x1
   XOR2xp5

The kit's A2O1A1I and O2A1O1I cells also have three input groups but are not
AND-OR-invert or OR-AND-invert cells by name, and are kept. The frozen layout
held 292 withdrawn instances, and 0 were left:

.. list-table::
   :header-rows: 1

   * - withdrawn cell
     - count
     - replaced by
   * - XOR2x1 (R 138, L 5, SL 5)
     - 148
     - XOR2x2 of the same flavour
   * - XNOR2x1 (R 105, SL 2)
     - 107
     - XNOR2x2 of the same flavour
   * - AOI211x1 (R)
     - 37
     - AO21x1 and NOR2x1 (22), OR2x2 and AOI21x1 (15)

Each XOR2 and XNOR2 took its x2 in place once the fill was removed, and no
start cell moved. Each AOI211 was split so that its input of worst setup
slack passes through one cell only. The stage rerouted the nets whose pins
changed, extracted on the derived rules and found setup and hold met in both
modes with no slew, load or fanout violation, so no repair round ran. Its
report gives the loss at each step (flow's own timing, ps):

.. code-block:: text

   figure                             frozen           frozen, C +10%          round 1, routed                      ECO
   setup core_clk, ps                     93.9                     91.3                     91.3                     91.3
   setup fab_clk, ps                    274.3                    257.4                    257.4                    257.4
   hold func, ps                         4.3                      4.0                      4.0                      4.0
   cells                               52847                    52847                    52884                    52884

The loss comes from the capacitance, not from the swaps. The stage took
0.6 minutes on 8 threads, and deriving the kit 14 seconds more.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (``signoff-f4-2``)
     - ECO (``eco-f4-1``)
   * - withdrawn cells
     - 292
     - 0
   * - setup WNS at SS, core_clk
     - +98.2 ps
     - +96.0 ps
   * - setup WNS at SS, fab_clk
     - +287.5 ps
     - +271.9 ps
   * - hold WNS at FF, func (core_clk, fab_clk)
     - +4.3 ps, +5.2 ps
     - +4.4 ps, +5.9 ps
   * - hold WNS at FF, shift (core_clk, fab_clk)
     - +4.3 ps, +5.2 ps
     - +4.4 ps, +6.0 ps
   * - static IR drop, worst rail (VSS)
     - 2.02% (12.7 mV)
     - 2.02% (12.7 mV)
   * - DRC markers beyond a stock block's
     - 0
     - 0
   * - placed cells
     - 52,852
     - 52,889
   * - cell area
     - 9,125.4 um2
     - 9,122.1 um2
   * - wire capacitance at SS
     - 74.09 pF
     - 81.51 pF
   * - workload power at SS
     - 78.4 mW
     - 78.8 mW

The fabric clock's worst setup path in both runs runs from a scan lockup
latch to a scan input, half a period after the latch opens.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS gmm_slice_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found no change to ports, pins, pin order, outline, clock
tree or the M8 and M9 supply mesh, and no start cell moved; it counted 74
cells added, 37 removed (the AOI211 cells that ``[frozen]`` lists by name),
255 resized and 935 nets rerouted. ``make eco-check`` found no withdrawn cell
in the ECO netlist and no move of a macro, pin, pass-through flop, the die or
the core, and ``make eco-check-selftest`` saw it fail on one of each moved and
on a netlist with one XOR2x1 put back. No RTL or test change was needed, so
``eco/`` holds no patch.

Not checked
-----------

The SRAMs have a typical view only, so slack on their paths, their power and
the IR drop are estimates. The DRC deck ran as in every sign-off run here,
and the kit has no antenna rules.
