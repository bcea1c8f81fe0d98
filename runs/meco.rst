Metal-only ECO of the rounded interpolation
===========================================

Run ``meco-1`` applied the rounded interpolation as a metal-only ECO
(``make meco``, ``flow/meco.tcl`` at commit ``5eeb7d8``) to a copy of the
kit-update ECO's routed database of the base with spare cells. The revised
sources were a copy of ``rtl/`` with the one line of the final add changed
(``5'd0`` to ``5'd16`` in ``maximum_scaled``), synthesized by
``make meco-synth``. Sign-off ran the layout and timing checks on the
result (``meco_try1``) and the equivalence with that synthesis
(``meco_equiv1``), and passed all of them.

Cause and fix
-------------

The stage traced forward from the QN nets of bit 4 of each merger's stored
interpolation sum and carry. In all four mergers synthesis had made the
carry into bit 5 a gate of its own on those two nets, so each was replaced
by one spare and no carry was folded into other logic:

.. list-table::
   :header-rows: 1

   * - merger
     - carry gate (function)
     - spare connected (function)
     - distance
   * - 0
     - ``_054341_`` NOR2x1 (``s4 & c4``)
     - ``spare_x11_y03_nand2x1`` (``s4 | c4``)
     - 0.8 um
   * - 1
     - ``_054542_`` OR2x2 (inverted ``s4 & c4``)
     - ``spare_x09_y04_and2x2`` (inverted ``s4 | c4``)
     - 13.2 um
   * - 2
     - ``_054625_`` OR2x2 (inverted ``s4 & c4``)
     - ``spare_x10_y04_and2x2`` (inverted ``s4 | c4``)
     - 11.4 um
   * - 3
     - ``_054705_`` NOR2x1 (``s4 & c4``)
     - ``spare_x09_y04_nand2x1`` (``s4 | c4``)
     - 3.8 um

Distances are between cell centres, Manhattan. Each spare left its
island's tie net and took the inputs and the output net of the gate it
replaces. The replaced gates stay in place with their outputs open. The
spare-cell base holds its tie nets ``dont_touch``, which stopped the first
attempt at the first disconnect (ODB-0372), so the stage now frees a tie net
for the disconnect and holds it again for the spares left on it.

Fifteen nets changed: the four carry nets (new driver), the eight QN nets
(one more load each) and three tie nets (``spare_x09_y04_high``,
``spare_x10_y04_high``, ``spare_x11_y03_high``), which lost the spares'
inputs. The router rerouted them with 0 violations, and no cell was added,
removed, moved or resized. The stage took 0.7 minutes on 4 threads.

Changed paths
-------------

Slack of the worst path through each carry net, from the flow's timing on
the kit update's extraction rules (C +10% on M1 to M7), setup at SS and
hold at FF in functional mode. Shift mode holds the scan enable, so no path
runs through the carry there.

.. list-table::
   :header-rows: 1

   * - merger
     - setup before
     - setup after
     - hold before
     - hold after
   * - 0
     - +179.6 ps
     - +189.2 ps
     - +59.8 ps
     - +59.5 ps
   * - 1
     - +274.2 ps
     - +252.0 ps
     - +45.0 ps
     - +53.2 ps
   * - 2
     - +220.4 ps
     - +212.7 ps
     - +54.0 ps
     - +60.1 ps
   * - 3
     - +208.8 ps
     - +199.6 ps
     - +73.8 ps
     - +77.4 ps

Every changed path ends at a bit of the merger's ``running`` register. The
largest loss is 22.2 ps (merger 1, spare 13.2 um away), and no repair was
needed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - kit-update ECO (start)
     - metal-only ECO (``meco_try1``)
   * - setup WNS at SS, func
     - +48.4 ps (flow)
     - +54.5 ps (sign-off), +48.4 ps (flow)
   * - setup WNS at SS, shift
     - +4,240.6 ps (flow)
     - +4,246.9 ps (sign-off)
   * - setup WNS at TT, func
     -
     - +203.0 ps (sign-off), +211.2 ps (flow)
   * - hold WNS at FF, func and shift
     - +6.9 ps (flow)
     - +4.7 ps (sign-off), +6.9 ps (flow)
   * - hold WNS at TT, func and shift
     -
     - +12.9 ps (sign-off), +13.5 ps (flow)
   * - slew, load and fanout violations
     - 0
     - 0
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 15
   * - router violations
     - 0
     - 0

The worst paths of the layout do not pass through the change, so its
figures stay those of the start. The sign-off run's lines:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  frozen       10 of 10 items passed, 183 s
   PASS  placement    4 of 4 items passed, 189 s
   PASS  electrical   13 of 13 items passed, 377 s
   PASS  slack        39 of 39 items passed, 378 s
   PASS  routing      6 of 6 items passed, 411 s
   SIGNOFF PARTIAL gmm_slice_meco (not signed off): 5 passed; not applicable: antenna

The frozen check kept base layers, ports, pins, pin order, outline,
placement, clock tree and the M8 and M9 supply mesh, and counted 0 cells
added, removed, resized or moved and 15 nets rerouted.

The sign-off equivalence check proved the ECO netlist equal to the revised
sources' synthesis. The committed configuration still names release 1.0's
sources in its design description, so ``rtl`` and ``structure`` ran from a
scratch copy of it that names the revised sources. LVS traced the GDS's
metal to every pin that the database gives it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 56 s
           note: compared only with scan_en = 0
   PASS  structure    7 of 7 items passed, 39 s
   PASS  rtl          6 of 6 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  drc          3 of 3 items passed, 789 s
           note: the deck ran on 73 of the die's 364 windows; --seed draws others

The flow's own equivalence checker also proved the ECO netlist equal to the
revised RTL, in 15 s. In a development run on release 1.0's kit-update
database, with throwaway spare islands in a scratch copy, the stage found
the same four gates, and the unpatched netlist did not prove equal to the
revised RTL.

Sign-off of release 1.1
-----------------------

``make signoff`` at commit ``445963f`` (run ``signoff-r11-1``) built the
revised sources with ``make meco-sources``, synthesized them, ran the stage
again on the kit-update ECO of that commit's base (the same four spares and
distances) and signed off the result whole:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  bench        16 of 16 items passed, 400 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 1186 s
           note: the deck ran on 73 of the die's 364 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1249 s
   SIGNOFF PASS gmm_slice_meco: 30 passed; not applicable: antenna, levels, faults, record

Not checked
-----------

The DRC deck ran on a sample of windows, which need not hold the rerouted
nets; the router's own check found no violation on them. The stage has no
rebuild for a carry folded into other logic, which none of the four mergers
has, and it stops with an error if it meets one. The SRAMs have a typical
view only, so slack on their paths is an estimate, and the kit has no
antenna rules.
