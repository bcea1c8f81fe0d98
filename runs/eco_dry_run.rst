Kit-update dry run on the first routed database
===============================================

Run ``eco-dry-1`` applied the kit update to the routed four-frame database
of ``route-1`` (``make eco-dry-run`` at commit ``ec5423c``, a stage that the
ECO stage replaced once the RTL was frozen): the withdrawn cells were replaced,
the touched nets rerouted, and the layout extracted with M1 to M7
capacitance raised by 10%. No timing repair was run. The run checks finding
R6 of the design review before the RTL is frozen.

``scripts/kit_update.py`` found 72 withdrawn cell names in the installed
kit (XOR2 and XNOR2 at xp5 and x1, and the AOI and OAI cells with three input
groups, in every flavour). The design held 289 of them, and 0 were left:

.. list-table::
   :header-rows: 1

   * - withdrawn cell
     - count
     - replaced by
   * - XOR2x1 (R, L)
     - 143
     - XOR2x2 of the same flavour
   * - XNOR2x1 (R, L)
     - 108
     - XNOR2x2 of the same flavour
   * - AOI211x1
     - 37
     - OR2x2 and AOI21x1, or AO21x1 and NOR2x1
   * - AOI221x1
     - 1
     - AO21x1 and AOI21x1

Few cells were withdrawn because synthesis mapped the arithmetic to FAx1,
MAJx2 and XOR2x2, and the flow already bars the xp drives.

.. list-table:: Setup slack at SS, ps
   :header-rows: 1

   * - stage
     - before
     - after
     - change
   * - lane input
     - 459.1
     - 434.6
     - -24.5
   * - absolute difference
     - 80.7
     - 77.8
     - -2.9
   * - square rows
     - 200.2
     - 188.2
     - -12.0
   * - square add
     - 216.0
     - 212.3
     - -3.6
   * - products
     - 144.2
     - 135.4
     - -8.8
   * - column sum
     - 159.6
     - 150.5
     - -9.1
   * - accumulate
     - 221.4
     - 224.6
     - +3.2
   * - distance add
     - 62.6
     - 58.0
     - -4.6
   * - distance shift
     - 158.6
     - 142.2
     - -16.4
   * - score
     - 117.8
     - 110.1
     - -7.7
   * - log-add difference
     - 104.2
     - 95.2
     - -9.0
   * - log-add magnitude
     - 86.4
     - 82.8
     - -3.6
   * - log-add table read
     - 84.9
     - 75.5
     - -9.4
   * - log-add interpolation
     - 145.3
     - 137.1
     - -8.2
   * - log-add final add
     - 73.0
     - 69.5
     - -3.5

No arithmetic stage lost more than 17 ps, against the 100 ps that the plan
keeps for the update, and every stage kept at least 58 ps. Most of the loss
comes from the capacitance; the cell swaps add 0 to 5 ps. Hold at FF stayed
at +5.5 ps (core) and +5.8 ps (fabric), and the SLVT share at 1.59%. The
pipeline therefore needs no further cut before freeze.

The ECO netlist was proved equal to the RTL (scan_en at 0, scan outputs
off), and a copy with one AOI21 changed to AO21 was not proved.

Limits: the figures come from the flow's own extraction, not sign-off's,
and the SRAMs have a typical view only, so they are estimates. Shift mode
was not timed. The run used the four-frame database; the three-frame design
has the same stages with fewer columns, and the dry run has not been
repeated on it.
