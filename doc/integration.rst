Integration notes
=================

``gmm_slice`` is a hard block with one supply pair, two asynchronous clocks
and registered data ports on all four edges. The chip places eight copies.
The parameter stream enters from the south, the decoder links and scan ports
leave to the north, and the fabric's 256-bit pass-through bus crosses the
block from west to east through two of its owner's register stages.

Hand-off views
--------------

``make views`` writes the views of the frozen design into
``build/views/frozen`` from its final layout, those of the kit-update ECO
into ``build/views/eco``, those of the metal-only ECO (``gmm_slice_meco``)
into ``build/views/meco``, those of the 1.2 GHz grade
(``gmm_slice_fast``) into ``build/views/fast``, those of the derivative
(``gmm_slice_wide``) into ``build/views/wide`` and those of the compact
derivative (``gmm_slice_compact``) into ``build/views/compact``, each once
that level's final layout exists. The ECO levels, the grade and the two
derivatives are extracted with the kit update's rules. The
small views are also kept under ``views/``, one folder for each level
(``make update-views``). A change then shows up in review, and sign-off
compares them with a fresh build. Each committed view says in its first
line that it is generated, and by what.

A chip built on the updated kit takes the metal-only ECO's views
(``views/meco``). It is the only level with the revised function (the
log-add interpolation rounded to nearest), and it is built on the kit
update's cells and wire capacitance, so its model and parasitics describe the
silicon that will be made. Its outline and pins are release 1.0's, so the
chip floorplan stays as it is. Its boundary timing equals the kit-update
ECO's, since the change is four gates inside the mergers. The kit-update
ECO's views differ from the base's in the 290 replaced cells and in wires
extracted with M1 to M7 capacitance raised by 10%, and the block's worst
setup slack at SS is 1.9 ps lower on the core clock and 15.2 ps lower on the
fabric clock than the base's (run ``signoff-r11-1``).

The 1.2 GHz variant of the chip takes the grade's views (``views/fast``) in
the places of the 1.06 GHz slices. The grade has the revised function and is
built on the updated kit, and its outline, pin shapes and pin order are
release 1.0's, so the chip floorplan is unchanged. Its Liberty models are
written at the 833 ps core period, and its handed-off constraints carry that
period with the same external delays as the other levels. The chip's tree
meets the grade's clock pins with the latency that its model gives, about
260 ps at SS against about 240 ps for the 1.06 GHz levels.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - committed
     - use
   * - ``gmm_slice.gds``
     - no
     - the layout for the chip's merge, DRC and LVS. The SRAM macros are
       empty cells, because the kit has no layout for them.
   * - ``gmm_slice.lef``
     - yes
     - the abstract for floorplanning and routing: size, pins and supply
       straps. Every layer from M1 to M9 is blocked over the whole die, so
       the chip routes nothing across the block.
   * - ``gmm_slice.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - yes
     - the timing model of one corner each, in functional mode, for the
       chip's timing with the block as one cell
   * - ``gmm_slice.v``
     - no
     - the netlist without supply connections and without taps and
       fillers, for gate-level simulation and flat timing with the SPEF
   * - ``gmm_slice.pg.v``
     - no
     - the same netlist with ``VDD`` and ``VSS`` on every cell, for power
       analysis and LVS against the GDS
   * - ``gmm_slice.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - no
     - the parasitics of every net at one corner, for flat timing (read with
       ``read_spef -path`` for each instance of the block)
   * - ``gmm_slice.func.sdc``, ``.shift.sdc``
     - yes
     - the block's constraints of each mode, stand-alone, for timing the
       netlist with the SPEF and as the record of the port budgets

The Liberty models are written in one session per corner, with that corner's
libraries alone loaded, from the functional SDC without its input drivers. A
driving cell on the clock ports would otherwise be counted into every arc.
Each model carries setup and hold at the inputs and clock-to-output at the
outputs, all relative to the block's clock pins, and the minimum and maximum
insertion delay of each clock, so the chip's timing sees the block's tree
without a separate latency figure. The macros have only a typical view,
derated by 10%, so every figure that passes through an SRAM is an estimate.
No model is written for shift mode, whose 10 ns period leaves wide margins.
Where the chip times shift, it uses the netlist, the SPEF and the shift SDC.

The setup and hold arcs include the derates of the block's constraints. The
clock-to-output arcs do not, so the chip must derate them as it derates its
own cells (5% early and late, which ``set_timing_derate -cell_delay``
applies to every cell), and must not derate the check arcs again. The block
must be timed with propagated clocks. With an ideal clock the timer moves the
block's clock pin back by the model's insertion delay, the maximum at launch
and the minimum at capture, which hides 24 ps of ``fab_clk`` at SS in both
setup and hold.

The model leaves out the exceptions between the two clocks. ``core_rst_n``
therefore carries setup arcs to both clocks, because the fabric side takes a
synchronized copy of it. The chip should time both resets as asynchronous
inputs bounded to 943 ps, as the block's SDC does. Bits 60 to 16
of ``req_data`` are ignored by the block and have no arcs, and ``scan_en``
has none because functional mode holds it at 0. The area in the model counts
the block's instances. The footprint is the LEF's size, 259.2 by 130.68 um.

The kit has one set of extraction rules, so the three SPEF files carry the
same wires and differ only in the last digits of a few coupling capacitances.
The SDC files come from the project's constraints with every value written
out. Their port delays count from the clock pin of one register, the one
nearest each clock's mean arrival at SS, TT and FF on the final layout, which
a comment in each file names with those means.

Checks of the views
-------------------

``make check-views`` checks the views of every built level as a chip team
uses them, and ``make signoff`` runs it after the views are built. ``make
check-views-selftest`` shows each check failing on a damaged copy of the
frozen design's views. The figures below come from run ``signoff-r11-1``
(commit ``445963f``), on the layouts of release 1.1.

Outline and pins
~~~~~~~~~~~~~~~~

The chip floorplan uses release 1.0's LEF, so every later level must keep its
outline, pins and pin order. ``views/release-1.0.lef.txt`` lists the macro's
size, origin and class, and every pin in the order of the file with its
direction, use, layers and shapes. It is generated by
``scripts/lef_reference.py`` from release 1.0's LEF. ``make check-lef``
compares the built LEF of each level with it and fails on any difference
except in obstructions. A LEF has no core box. The supply pins stand for it,
since their M8 and M9 straps end at the core's edge.

All three levels match the reference in all 994 pins. The self-test moves one
shape of ``pt_in_data[7]`` by 0.048 um, which fails and is named, and
changes one obstruction, which passes.

The compact derivative has a smaller outline, so ``make check-lef-compact``
applies a rule set of its own (``--rules compact``): the macro's words but
its size, every pin's name, order, direction, use, layer and shape size as
the reference's, each pin on its reference edge, the west and east pins at
their reference heights, the south row at its reference pitch and centred on
the die within 0.05 um, the north and south pins in their reference order,
supply pins on M8 and M9 inside the die, and the size of the compact's final
DEF. ``make check-lef-compact-selftest`` writes seven broken copies
(``scripts/break_lef.py``): a ``pt_*`` pin raised, the south row shifted, one
``prm_*`` pin off its pitch, two pins swapped in order, a north pin off its
edge, a pin on another layer and a larger size. Each fails by its own rule.

Timing model against the flat netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-model`` times each level's netlist with its SPEF and the
functional hand-off SDC at SS and FF, then a wrapper that holds one instance
of the Liberty model under the same constraints, and compares the worst setup
and hold slack at every data port. A port that has a path on one side only,
or a port missing on either side, fails the check, as does a table that
cannot be read.

In the flat netlist the port delays count from the clock pin of the
reference register. The wrapper has no such pin, so each of its port delays
takes that register's clock arrival from the flat run. The late arrival is
added to a maximum input delay and subtracted from a minimum output delay,
and the early arrival is used in the other two cases. The wrapper keeps the
SDC's derates and driving cell, so the driver stays outside the model as in
the flat netlist (a driving cell in the SDC that writes the model would be
counted into every arc).

A slack passes when the model is within 5 ps of the flat netlist. The model's
own error comes from three sources. The clock port's driver sees the model's
pin capacitance instead of the net to the first clock buffer, and the clock
latency inside each arc follows that slew through the table. Slews and loads
between table points are interpolated. The clock-to-output arcs take the
derates outside the model. With the common-path credit of the flat run
turned off once, every port of release 1.0's layout agreed within 3 ps at SS,
and without the derates on the model's arcs its outputs were up to 20 ps
optimistic. The
5 ps covers the first figure and stays below the 8 ps hold uncertainty.

At an output the model may be more pessimistic than that. The flat run
credits the clock path that the launching register shares with the
reference register (clock reconvergence pessimism removal), and that path
lies inside the block, where the chip cannot see it. The credit is at most
the reference register's late minus early arrival, so an output's model
slack may lie that much plus 5 ps below the flat one. On release 1.0's
layout this was 40.3 ps
on ``fab_clk`` and 38.7 ps on ``core_clk``, and at FF 22.4 and 22.0 ps. The
resets are not compared. They are bounded by a maximum delay that ignores
clock latency, while their arcs in the model include it, so the model reads
their slack 133 to 238 ps too high. The chip should time them as described
above.

.. list-table:: Model minus flat slack, ps (run ``signoff-r11-1``)
   :header-rows: 1

   * - level
     - corner
     - input setup
     - input hold
     - output setup
     - output hold
     - worst input hold, flat and model
   * - base
     - SS
     - -0.6 to +0.8
     - -1.0 to +0.3
     - -16.2 to -7.4
     - -14.2 to -5.9
     - 20.1, 20.4
   * - base
     - FF
     - -0.4 to +0.6
     - -0.8 to +0.3
     - -9.2 to -4.0
     - -7.6 to -2.8
     - 5.0, 5.3
   * - kit-update ECO
     - SS
     - -0.6 to +0.8
     - -0.9 to +0.3
     - -16.7 to -7.5
     - -14.7 to -6.0
     - 24.2, 24.5
   * - kit-update ECO
     - FF
     - -0.5 to +0.7
     - -0.9 to +0.3
     - -9.4 to -4.1
     - -7.8 to -2.9
     - 7.2, 6.6
   * - metal-only ECO
     - SS
     - -0.6 to +0.8
     - -0.9 to +0.3
     - -16.7 to -7.5
     - -14.7 to -6.0
     - 24.2, 24.5
   * - metal-only ECO
     - FF
     - -0.5 to +0.7
     - -0.9 to +0.3
     - -9.4 to -4.1
     - -7.8 to -2.9
     - 7.2, 6.6

All 1,884 compared slacks pass at each level and corner (609 inputs and 333
outputs, setup and hold, less the 46 inputs that have no path in either).
The metal-only ECO changes four gates inside the mergers, far from every
port, and its boundary figures equal the kit-update ECO's. The
self-test makes the setup arc of ``pt_in_data[9]`` 20 ps longer at SS, and
that port alone fails.

Two blocks abutted
~~~~~~~~~~~~~~~~~~

``make check-abutment`` places two copies of the LEF side by side, the east
copy's origin on the west copy's east edge, and connects the west copy's
``pt_out_*`` to the east copy's ``pt_in_*``. The pins of each bit meet at
the shared edge on M6, and the wires are estimated from their positions with
the level's layer values. The 257 paths are timed with each corner's Liberty
model under the block's ``fab_clk`` period, uncertainty, derates and input
driver, and the check fails on a negative setup slack at SS or hold slack at
FF.

The two copies have the same insertion delay, so a chip tree that balances
each copy's registers delivers ``fab_clk`` to both clock pins at the same
time. The pair therefore drives both pins from one net with propagated
clocks, and each model's arcs add that copy's own tree from the pin. The
west copy's clock-to-output includes its launch branch, and the east copy's
setup and hold arcs include its capture branch.

.. list-table:: Pass-through between two copies (run ``signoff-r11-1``)
   :header-rows: 1

   * - level
     - worst setup at SS
     - worst hold at FF
   * - base
     - +783.2 ps (``pt_in_valid``)
     - +75.8 ps (``pt_in_data[54]``)
   * - kit-update ECO
     - +767.4 ps (``pt_in_valid``)
     - +78.5 ps (``pt_in_data[54]``)
   * - metal-only ECO
     - +767.4 ps (``pt_in_valid``)
     - +78.5 ps (``pt_in_data[54]``)

The self-test makes the clock-to-output of ``pt_out_data[5]`` 150 ps shorter
at FF, and that bit fails hold at -42.6 ps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - clock
     - period
     - edge
     - registers
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - north
     - decoder links, loader core side, frame buffer, sequencer, lane array,
       mergers, score buffer
   * - ``fab_clk``
     - 1250 ps (800 MHz)
     - south
     - loader fabric side, FIFO write side, pass-through stages

The clocks are asynchronous and the chip needs no phase relation between
them. Data crosses between the domains only through the parameter FIFO, whose
Gray pointers are synchronized, and through the reset synchronizers. Each
crossing path is bounded to 943 ps inside the block, so the chip's
constraints should declare the two clocks asynchronous.

Each clock has its own tree, which starts at its pin. The mean arrival at the
registers of each level is given below for its final layout as signed off in
release 1.7, run ``seq-1``. The means are those in the header of the level's
functional SDC (``make views``), and the spread, skew and SRAM lead are
printed by ``make clock-figures`` from the same layouts. The chip's port
budgets count from these means.

.. list-table:: Mean clock arrival at the registers, ps
   :header-rows: 1

   * - level
     - ``core_clk`` SS
     - TT
     - FF
     - ``fab_clk`` SS
     - TT
     - FF
   * - ``gmm_slice``
     - 243.8
     - 178.5
     - 142.0
     - 225.6
     - 164.8
     - 130.6
   * - ``gmm_slice_eco``, ``gmm_slice_meco``
     - 251.1
     - 183.5
     - 145.8
     - 232.2
     - 169.3
     - 134.0
   * - ``gmm_slice_feco``
     - 251.6
     - 183.9
     - 146.1
     - 232.9
     - 169.9
     - 134.3
   * - ``gmm_slice_fast``
     - 275.2
     - 202.1
     - 162.1
     - 228.0
     - 166.5
     - 131.9
   * - ``gmm_slice_wide``
     - 252.7
     - 187.8
     - 151.9
     - 196.0
     - 143.6
     - 114.4
   * - ``gmm_slice_compact``
     - 246.6
     - 179.3
     - 142.2
     - 221.4
     - 162.2
     - 128.9

The port registers of each clock lie within the spread below of that
clock's mean, and the skew is taken over all of that clock's registers. The
SRAM clock pins lead the core registers' mean by the range given, so that
the macros' hold is met without buffer chains.

.. list-table:: Clock figures at SS, ps
   :header-rows: 1

   * - level
     - ``core_clk`` port spread
     - skew
     - ``fab_clk`` port spread
     - skew
     - SRAM lead
   * - ``gmm_slice``
     - 8.4
     - 27.3
     - 9.0
     - 13.7
     - 73.8 to 83.6
   * - ``gmm_slice_eco``, ``gmm_slice_meco``
     - 8.6
     - 28.0
     - 11.0
     - 16.1
     - 75.8 to 86.3
   * - ``gmm_slice_feco``
     - 9.0
     - 33.6
     - 11.0
     - 16.1
     - 76.0 to 86.8
   * - ``gmm_slice_fast``
     - 13.4
     - 41.4
     - 7.0
     - 12.0
     - 70.8 to 106.5
   * - ``gmm_slice_wide``
     - 21.1
     - 47.9
     - 4.7
     - 8.5
     - 56.0 to 95.6
   * - ``gmm_slice_compact``
     - 20.3
     - 45.7
     - 6.3
     - 17.4
     - 63.0 to 89.1

Port budgets
------------

Each budget is the part of the period that lies outside the block, counted
from the mean clock arrival at the block's registers. The block registers
every data port at the boundary, so the share inside covers one flop's setup
or clock-to-output and the wire to the pin. That leaves 535 ps inside for the
decoder ports, 662 ps for the stream and 587 ps for each pass-through leg, as
the *Design plan* derives them (section Timing budget). Pins are on M5 on
the north and south edges and on M6 on the west and east edges. Positions
are in um from the block's south-west corner, and the LEF gives them
exactly.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 16 10 10 16

   * - edge
     - ports
     - clock
     - position
     - input
     - output
     - shift mode
   * - north
     - ``frm_valid``, ``frm_ready``, ``frm_data``, ``frm_last``
     - core
     - x 57.6 to 103.9
     - 380 ps
     - 380 ps
     - 2.0 ns
   * - north
     - ``core_clk``
     - core
     - x 106.5
     - clock
     -
     - clock
   * - north
     - ``core_rst_n``
     - core
     - x 111.6
     - 943 ps at most
     -
     - held at 1
   * - north
     - ``req_valid``, ``req_ready``, ``req_data``
     - core
     - x 114.2 to 160.4
     - 380 ps
     - 380 ps
     - 2.0 ns
   * - north
     - ``scan_en``
     - both
     - x 165.6
     - static
     -
     - static
   * - north
     - ``scan_in``, ``scan_out``
     - both
     - x 166.9 to 186.2
     - 380 ps
     - 380 ps
     - 2.0 ns
   * - north
     - ``scr_valid``, ``scr_ready``, ``scr_data``
     - core
     - x 206.7 to 247.8
     - 380 ps
     - 380 ps
     - 2.0 ns
   * - south
     - ``prm_valid``, ``prm_ready``, ``prm_data``
     - fabric
     - x 110.9 to 148.2
     - 550 ps
     - 550 ps
     - 2.0 ns
   * - south
     - ``fab_clk``
     - fabric
     - x 129.5
     - clock
     -
     - clock
   * - south
     - ``fab_rst_n``
     - fabric
     - x 129.7
     - 943 ps at most
     -
     - held at 1
   * - west
     - ``pt_in_valid``, ``pt_in_data``
     - fabric
     - y 2.1 to 42.1
     - 625 ps
     -
     - 2.0 ns
   * - east
     - ``pt_out_valid``, ``pt_out_data``
     - fabric
     - y 2.1 to 42.1
     -
     - 625 ps
     - 2.0 ns

``prm_ready`` takes the stream's 550 ps because its sender registers it beside
the stream flops, so its wire is as long as the stream's. ``scan_en`` is
held at 0 in functional mode and at 1 in shift mode, and has no budget in
either, so the chip must settle it before the mode starts. The scan ports
carry nothing in functional mode and are held to the budget of the decoder
links beside them. The resets are asynchronous inputs, and their paths into
the block are bounded to one core period. In shift mode every data and scan
port has a fifth of the 10 ns period on each side.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF, the load of a few register inputs and a short wire in a
neighbouring block. The chip buffers longer routes within its own share.

Pass-through
------------

The pass-through bus (``pt_in_valid`` and ``pt_in_data`` in, ``pt_out_valid``
and ``pt_out_data`` out) belongs to the owner of the memory fabric. It runs on
M6 over the bank row, within the lower 42 um of the block, through exactly
two ``fab_clk`` register stages. Stage 1 sits in a region a quarter of the
width from the west edge and stage 2 a quarter from the east edge. The bus
owner counts them as two of its pipeline stages. What is seen at the ports,
including the behaviour through resets, is given in the *Interface
specification* (section Pass-through).

.. list-table::
   :header-rows: 1

   * - leg
     - outside the block
     - inside the block
   * - west neighbour to stage 1
     - 625 ps
     - 587 ps
   * - stage 1 to stage 2
     -
     - 1212 ps
   * - stage 2 to east neighbour
     - 625 ps
     - 587 ps

The stages take no reset and their data registers load only on a valid beat,
so the bus keeps running while either reset of the block is asserted.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. The
*Interface specification* (section Resets) gives the minimum length of each,
what a reset of one domain alone clears, and the first edge at which each
port can transfer again. The chip's reset controller follows these
sequences:

- At power-up, both resets are asserted together, with both clocks running,
  for at least the minimum length.
- A fabric reset alone can come at any time. The parameter sender then starts
  again at the header of the packet that the reset cut (*Interface
  specification*, section Set numbers).
- A core reset alone can come at any time. The parameter sender then sends
  the three configuration packets before further parameter sets, which are
  skipped until then (*Interface specification*, section Resets).
- Both clocks keep running while either reset is asserted.

Each reset port drives a synchronizer of two flops with an asynchronous
clear. These four flops are the only ones that are not scanned.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's mesh,
1.6 um wide at a pitch of 21.6 um for each net, with further pin shapes on
M8. Signals use M1 to M7 only. The static drop limit of 3% of 0.63 V at SS is
the block's share, and the chip's own grid adds its drop on top.

The figures below are those of sign-off run ``release-8`` on each level
of release 1.7, named as in that run's reports. Power is that of the
testbench's workload run in functional mode at SS, the sign-off power corner,
with activity from a simulation without cell delays, so glitch power is left
out. The macros' power rests only on their Liberty and on the macro power set
in the sign-off limits, so every figure that includes it is an estimate. Cell
power is ``power_mw`` less ``macro_power_mw``, which the chip's budget for
eight slices takes from the metal-only ECO level.

.. list-table::
   :header-rows: 1

   * - figure
     - ``gmm_slice``
     - ``gmm_slice_eco``
     - ``gmm_slice_meco``
     - meaning
   * - ``power_mw``
     - 77.74 mW
     - 78.10 mW
     - 78.10 mW
     - total over the workload of 17.2 us
   * - ``macro_power_mw``
     - 56.10 mW
     - 56.12 mW
     - 56.12 mW
     - the eleven SRAM macros (estimate)
   * - cell power
     - 21.63 mW
     - 21.97 mW
     - 21.97 mW
     - standard cells, at most 22.4 mW (release 1.1: 22.87, 23.20, 23.20)
   * - ``sequential_power_mw``
     - 11.41 mW
     - 11.49 mW
     - 11.49 mW
     - flops, latches and clock gates
   * - ``combinational_power_mw``
     - 5.92 mW
     - 6.09 mW
     - 6.09 mW
     - logic and buffers
   * - ``clock_power_mw``
     - 4.29 mW
     - 4.39 mW
     - 4.39 mW
     - clock trees
   * - ``leakage_power_mw``
     - 1.67 mW
     - 1.67 mW
     - 1.67 mW
     - leakage at SS, 1.42 mW of it the macros', at most 1.80 mW
   * - ``ir_drop_pct``
     - 2.02%
     - 2.02%
     - 2.02%
     - worst static drop, with each net fed at its M9 pin shapes (estimate)

``make power-split`` splits each level's sign-off power by class, unit and
flavour. The grade's power
in the same run is 89.21 mW, 25.49 mW of it the cells'.

Derivative with wide parameter macros
-------------------------------------

The chip variant with the smaller power budget takes ``gmm_slice_wide``'s
views (``views/wide``, ``make views-wide``) in the places of the 1.06 GHz
slices. The derivative has the revised function, is built on the updated
kit and extracted with its rules, and its outline, pin shapes (supply pins
included) and pin order are release 1.0's, so the chip floorplan is
unchanged. Its Liberty models are written at 943 ps and its handed-off
constraints are those of the other 1.06 GHz levels. The block holds seven
macros (four ``fakeram_256x128``, the frame macro and two score macros), all
empty in the GDS as in the other levels.

``make check-views`` passed on its views: the LEF matches release 1.0's in all
994 pins, the model agrees with the flat netlist in 1,884 slacks at SS and at
FF, and two abutted copies keep +677.9 ps of setup and +96.4 ps of hold on
the 257 pass-through paths (run ``release-8``).

.. list-table:: Power of the derivative at the workload at SS (run ``release-8``)
   :header-rows: 1

   * - figure
     - ``gmm_slice_wide``
     - meaning
   * - ``power_mw``
     - 63.46 mW
     - total, at most 64.0 mW
   * - ``macro_power_mw``
     - 42.07 mW
     - the seven SRAM macros (estimate)
   * - cell power
     - 21.39 mW
     - standard cells, at most 22.4 mW
   * - ``sequential_power_mw``
     - 11.48 mW
     - flops, latches and clock gates
   * - ``combinational_power_mw``
     - 5.73 mW
     - logic and buffers
   * - ``clock_power_mw``
     - 4.18 mW
     - clock trees
   * - ``leakage_power_mw``
     - 1.11 mW
     - leakage at SS, 0.90 mW of it the macros', at most 1.20 mW
   * - ``ir_drop_pct``
     - 1.61%
     - worst static drop with 4.0 mW for each 256x128 (estimate)

Compact derivative
------------------

The cost-reduced chip takes ``gmm_slice_compact``'s views (``views/compact``,
``make views-compact``) in the places of the 1.06 GHz slices. The compact has
the revised function, is built on the updated kit and extracted with its
rules, and has the base's eleven macros, all empty in the GDS. Its die is
231.66 x 116.91 um (core 229.50 x 114.75 um, the same 1.08 um margin), and
its pins keep release 1.0's order, edges, layers and shapes. The ``pt_*``
pins stand at release 1.0's heights, so that the chip's pass-through bus
keeps its track between abutted slices, and the ``prm_*`` row keeps its
0.144 um pitch, centred on the south edge. The north pins keep their shares
of the width, so their positions scale with it. The supply pins are the
M8 and M9 mesh of the smaller grid. Its Liberty models are written at
943 ps and its handed-off constraints are those of the other 1.06 GHz levels.

``make check-views`` passed on its views: the LEF passes the compact's rule
set against release 1.0's in all 994 pins and has the floorplan's die, the
model agrees with the flat netlist in 1,884 slacks at SS and at FF, and two
abutted copies keep +643.7 ps of setup and +99.1 ps of hold on the 257
pass-through paths (run ``release-8``).

.. list-table:: Power of the compact at the workload at SS (run ``release-8``)
   :header-rows: 1

   * - figure
     - ``gmm_slice_compact``
     - meaning
   * - ``power_mw``
     - 63.26 mW
     - total
   * - ``macro_power_mw``
     - 42.09 mW
     - the eleven SRAM macros (estimate)
   * - cell power
     - 21.17 mW
     - standard cells, at most 21.5 mW
   * - ``sequential_power_mw``
     - 11.27 mW
     - flops, latches and clock gates
   * - ``combinational_power_mw``
     - 5.82 mW
     - logic and buffers
   * - ``clock_power_mw``
     - 4.07 mW
     - clock trees
   * - ``leakage_power_mw``
     - 1.10 mW
     - leakage at SS, 1.42 mW of it the macros', at most 1.80 mW
   * - ``ir_drop_pct``
     - 1.61%
     - worst static drop with 2 mW a 256x64 and 3 mW the frame macro
       (estimate)

Functional ECO with the score offset
------------------------------------

A chip that scores two acoustic models in alternation takes
``gmm_slice_feco``'s views (``views/feco``, ``make views-feco``). The level
is the metal-only ECO with the score offset (the interface document,
section "Score offset") added as an all-layer functional ECO, so its
outline, pins, supply pins, macros and every start cell stand where release
1.3 put them, and its LEF equals release 1.0's in outline and all 994 pins.
Its function differs from the metal-only ECO's only in bits 63:48 of the
scaling packet's header. A stream that carries 0 there is scored exactly as
by ``gmm_slice_meco``, so a chip that drives those bits low can take either
level's views. Its Liberty models and handed-off constraints are written as
the metal-only ECO's, extracted with the kit update's rules.

``make check-views`` passed on its views: the LEF against release 1.0's,
the model against the flat netlist in 1,884 slacks at SS and at FF, and two
abutted copies on the 257 pass-through paths (run ``release-8``).

.. list-table:: Power of the functional ECO at the workload at SS (run ``release-8``)
   :header-rows: 1

   * - figure
     - ``gmm_slice_feco``
     - meaning
   * - ``power_mw``
     - 77.52 mW
     - total
   * - ``macro_power_mw``
     - 56.15 mW
     - the eleven SRAM macros (estimate)
   * - cell power
     - 21.37 mW
     - standard cells, at most 22.4 mW (the metal-only ECO: 21.97 mW)
   * - ``leakage_power_mw``
     - 1.62 mW
     - leakage at SS, macros included, at most 1.80 mW
   * - ``ir_drop_pct``
     - 1.62%
     - worst static drop (estimate, as for the other levels)

Scan
----

The block has eight scan chains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 5 hold core flops, chain 6 starts in the core
domain and ends in the fabric domain, and chain 7 holds fabric flops. Each
chain walks one clock-gate group at a time, and a lockup latch (``DLLx1``) on
the launching flop's clock stands wherever the clock net changes, 94 in all,
including the domain change of chain 6. The scan flops have an inverting
output, and a chain of parity 1 delivers the complement of the bit that was
shifted in. The lengths below come from the chain trace
(``scripts/scan_chains.py``) of the base's routed netlist of release 1.7
(run ``seq-1``), which holds 13,332 scan flops, all of them on a chain. The
other levels' chains are checked by the same trace and shift simulation in
``make signoff``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - parity
     - lockup latches
   * - 0, 2, 4
     - ``core_clk``
     - 1666
     - 0
     - 7, 11, 9
   * - 1, 3, 5
     - ``core_clk``
     - 1667
     - 1
     - 15, 19, 10
   * - 6
     - ``core_clk``, then ``fab_clk``
     - 1666
     - 0
     - 17
   * - 7
     - ``fab_clk``
     - 1667
     - 1
     - 6

In shift mode ``scan_en`` is 1 and both clocks run in phase at 100 MHz. The
shift constraints hold both resets inactive. The scan-shift simulation
(``make scan-sim``) shifts every chain with both resets asserted and with the
fabric clock in phase or 3 ns behind, and passes in each case. In functional
mode ``scan_en`` must be held at 0.
