Compact derivative
==================

``gmm_slice_compact`` is the slice in the cost-reduced chip's slice place:
the revised sources (``make compact-sources``, a copy of what ``make
meco-sources`` builds) with the base's eleven macros, at 943 ps on the updated
kit, in an outline sized for 65% starting utilization. It is built with
release 1.3's power plan in ``build/compact`` (``make compact-NAME``). Every
flow and check change sits behind ``FLOW_FLOORPLAN=compact``, and the released
levels rebuilt to release 1.3's, 1.2's and 1.4's hashes after the last of them
(``make released-unchanged fast-unchanged wide-unchanged``).

First synthesis
---------------

Run ``compact-syn-1`` synthesized the compact's sources on the updated kit.

.. list-table:: First synthesis against the derivative's and the base's
   :header-rows: 1

   * - figure
     - ``gmm_slice_compact``
     - ``gmm_slice_wide``
     - revised slice (``meco-synth``)
   * - cells
     - 47,480
     - 47,504
     - 47,602
   * - flops, clock gates
     - 13,335, 93
     - 13,335, 93
     - 13,335, 93
   * - cell area before scan
     - 7,600.8 um2
     - 7,603.3 um2
     - 7,607.8 um2
   * - scan-netlist cells (floorplan)
     - 8,572.6 um2
     - 8,575.1 um2
     - 8,586.5 um2

At 65% with the macros' 8,578.5 um2 that gives a core of 229.50 x 114.75 um
(425 rows) and a die of 231.66 x 116.91 um, 27,083 um2, 20.0% under release
1.0's and inside the locked window of 26,700 to 27,600 um2 (C4).

Area
----

.. list-table:: Area of the compact against the base (release 1.3), from the floorplan and placement checks of runs ``compact-5`` and ``power-4``
   :header-rows: 1

   * - figure
     - ``gmm_slice_compact``
     - ``gmm_slice``
   * - die
     - 231.66 x 116.91 um, 27,083 um2
     - 259.20 x 130.68 um, 33,872 um2
   * - core
     - 229.50 x 114.75 um, 26,335 um2
     - 257.04 x 128.52 um, 33,035 um2
   * - macros
     - 8,578.5 um2
     - 8,578.5 um2
   * - scan-netlist cells, starting utilization
     - 8,572.6 um2, 65.1%
     - 8,586.5 um2, 52.0%
   * - spares
     - 660 cells in 44 islands, 78.3 um2
     - 780 cells in 52 islands
   * - free rows (core less macros and halos)
     - 15,486 um2
     - 22,290 um2

Placed density by region, from the floorplan check of the chosen
arrangement (``compact-place-6``), against the budget of the design plan and
the base's placement of release 1.3, whose regions were measured once by
hand with the floorplan check's region function and the compact's region
heights over the base's 60.93 um loader gap:

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - free rows
     - density
     - budget
     - base
   * - bank row
     - 439 um2
     - 924 um2
     - 47.6%
     - 60%
     - 28.2% of 1,672 um2
   * - loader region
     - 1,560 um2
     - 2,854 um2
     - 54.7%
     - 65%
     - 42.1% of 3,484 um2
   * - strip
     - 404 um2
     - 2,142 um2
     - 18.9%
     - 30%
     - 10.2% of 2,352 um2
   * - upper west
     - 3,879 um2
     - 5,655 um2
     - 68.6%
     - 75%
     - 49.3% of 8,260 um2
   * - upper east
     - 2,623 um2
     - 3,911 um2
     - 67.1%
     - 75%
     - 40.9% of 6,522 um2

Floorplan
---------

The plan's first arrangement is release 1.0's made narrower (the design
plan's release 1.5 section). Each arrangement below was placed with the flow
as it stood and judged at placement by the core's worst setup slack, the
global route's tracks over the adjusted capacity, the wires at each cut
(``make cut-report``), placed density by region (``make check-floorplan``)
and the worst paths from the macros to the lane inputs (``make
macro-paths``). The alternatives are ``FLOW_COMPACT_ARRANGEMENT=thin`` (the
strip beside the loader region cut to 6 um, which gives the upper region
about 1,100 um2 of rows) and ``north`` (the frame macro flush with the north
edge, which opens about 6 um of rows under it).

.. list-table:: Placement runs, in order
   :header-rows: 1

   * - run
     - change
     - result
   * - ``compact-place-1``
     - first and north; thin as drawn
     - the placer's target was left at 0.60 by the order of the settings;
       thin stopped at the floorplan (the loader at 65.5% of a 50.8 x 50 um
       region)
   * - ``compact-place-2``
     - target 0.72; thin keeps the 12 um strip over the loader
     - first: the loader region at 65.6% of its free rows, over its limit
   * - ``compact-place-3``
     - the loader region 16 um above the bank row's halo, all three
     - loader region 64.7%, 62.9% and 64.4%, at the limit before any repair
   * - ``compact-place-4``
     - a partial blockage over the loader region at global placement
     - the blockage took the floorplan's estimate (0.55%) through a clash of
       names, and the region stayed empty
   * - ``compact-place-5``
     - the blockage at 58%, first and north
     - loader region 40.8%, upper regions 71%: the loader's cells pushed up
   * - ``compact-place-6``
     - the blockage at 80%, first and north
     - loader region 54.7% and 54.2% (chosen: first)
   * - ``compact-place-7``
     - thin with the flow of ``compact-place-6``
     - loader region 52.3%

.. list-table:: The arrangements at placement (``compact-place-5`` and ``-6`` for first and north, ``compact-place-3`` and ``-7`` for thin)
   :header-rows: 1

   * - figure
     - first (-5, -6)
     - north (-5, -6)
     - thin (-3, -7)
   * - core clock, worst slack
     - +53.3, -87.2 ps
     - +64.7, +45.3 ps
     - -87.4, +54.2 ps
   * - tracks over the adjusted capacity
     - 147, 283
     - 421, 151
     - 546, 228
   * - M6 in the band, busiest cut
     - 86.8%, 87.2%
     - 84.9%, 88.0%
     - 87.7%, 88.4%
   * - M4 in the band and the upper region, busiest cut
     - 62.6%, 63.2%; 67.1%, 63.7%
     - 61.6%, 60.7%; 66.1%, 66.4%
     - 68.3%, 62.2%; 72.1%, 68.3%
   * - upper west and east, placed density
     - 68.6%, 67.1% (-6)
     - 68.3%, 66.1% (-6)
     - 66.3%, 62.0% (-7)
   * - worst slack, macro to capture
     - +372.2 ps (-6)
     - +331.2 ps (-6)
     - +260.4 ps (-7)
   * - capture to select
     - +254.0 ps (-6)
     - +309.4 ps (-6)
     - +227.7 ps (-7)
   * - select to lane input
     - +485.1 ps (-6)
     - +439.8 ps (-6)
     - +469.5 ps (-7)

The cut report counts route-guide wires at each north-south cut of the
placement's global route, by horizontal layer, in the band (the bank row's
42 um, 657 M6 tracks) and in the upper region.

.. list-table:: Wires at the busiest north-south cut of the first arrangement (``compact-place-6``, ``make compact-cut-report``)
   :header-rows: 1

   * - layer
     - band: tracks, wires, at x
     - upper region: tracks, wires, at x
   * - M2
     - 1,090, 509 (46.7%), 104.1 um
     - 1,885, 1,160 (61.5%), 158.1 um
   * - M4
     - 875, 553 (63.2%), 132.1 um
     - 1,515, 965 (63.7%), 154.1 um
   * - M6
     - 657, 573 (87.2%), 42.1 um
     - 1,136, 534 (47.0%), 156.1 um

At placement the band's M6 is not yet cut to 65%, as routing cuts it, and
stands at about 87% in every arrangement, as the base's did (88.1%) before
routing took it to 46.6%.

The placements repeat exactly at a fixed thread count (4 here), so two runs
of one arrangement differ only by what was changed between them.
``compact-place-5`` and ``-6`` differ by the loader blockage's figure (58%
and 80%), and their difference is the placement's response to it. With more of the
loader's cells in their region (40.8% to 54.7%) the first arrangement lost
140.5 ps of slack (+53.3 to -87.2 ps) and took 136 more tracks over capacity
(147 to 283), while the north one lost 19.4 ps and shed 270 tracks (421 to
151).

At equal settings (``compact-place-6`` for first and north,
``compact-place-7`` for thin) the first arrangement had the worst core-clock
slack (-87.2 ps against +45.3 and +54.2 ps) and the most tracks over the
adjusted capacity (283 against 151 and 228). Its worst path, one of two
failing endpoints, runs through one full adder placed far from its load
(285 ps into 7.0 fF), as the thin one's did in ``compact-place-3``. It had
the best macro-to-capture and select-to-lane stages (+372.2 and +485.1 ps)
and the least M6 in the band (87.2%). The thin strip gives the upper regions
2 to 5 points of density back but shortens the macro-to-capture and
capture-to-select stages by 112 and 26 ps of slack against the first's, and
the north placement gives up 41 ps on the macro-to-capture stage and 45 ps
on the lane inputs.

The first arrangement therefore was not the best at placement. It stands on
its routed result: ``compact-1``, from ``compact-place-6``, closed at
+76.8 ps at SS, and ``compact-5`` at +97.8 ps with ``signoff-compact-3``
passing (+101.6 ps of setup). The alternatives were not carried to routing.

.. image:: ../doc/images/gmm_slice_compact_placed.png
   :width: 600

The first arrangement at placement (``compact-place-6``): the loader between
the inner units, under the frame macro, and the lanes and mergers on both
sides of the frame macro.

.. image:: ../doc/images/gmm_slice_compact_north_placed.png
   :width: 600

The north arrangement in the same run.

.. image:: ../doc/images/gmm_slice_compact_congestion.png
   :width: 600

Global-route gcells over the adjusted capacity in ``compact-place-6``,
first arrangement: orange one track over, red three or more, macros grey,
fences blue (``make congestion-map``). They lie over the bank macros, where
only M5 and up are free, and along the south edge under the ``prm_*`` and
``pt_*`` pins.

.. image:: ../doc/images/gmm_slice_compact_north_congestion.png
   :width: 600

The same for the north arrangement, ``compact-place-6``.

The loader region
~~~~~~~~~~~~~~~~~

The loader's 1,663.5 um2 of scan-netlist cells fill 54.6% of a region of
50.79 x 60.0 um, and the placer, left alone, filled the region to about the
density of the rest of the core (64.7% in ``compact-place-3``). A partial blockage
over the region at global placement holds it lower. The placer left the
region at about 0.7 of the blockage's figure (40.8% at 58%, 54.7% at 80%),
as it leaves the strip at 19% under a figure of 30%, so the region is held at
80% and measured. After the tree and repair it stood at 56.8% of its free
rows (``make check-implementation``, runs ``compact-1`` and ``compact-5``),
under 65% (C2).

Closure
-------

Each run took the chosen placement through the tree, routing, repair on
extracted wires and the final stage, with the flow of the commit that its row
in the table of runs names. Cells are those of the final netlist, spares
included, unless the row says otherwise.

.. list-table:: Flow runs of the compact
   :header-rows: 1

   * - run
     - change
     - setup at SS
     - hold at FF
     - cells
     - result
   * - ``compact-1``
     - the flow as placed in ``compact-place-6``
     - +76.8 ps
     - +6.9 ps
     - 53,239
     - ``signoff-compact-1``: slew 334 ps at ten inputs, against 320 ps
   * - ``compact-2``
     - a slew limit of 290 ps in every stage
     - +2.5 ps after the tree
     - +7.4 ps
     - 53,422 after the tree, against 52,420
     - stopped after the tree: 1,002 more cells for one net
   * - ``compact-3``
     - a limit of 300 ps in the repair on extracted wires only
     - +76.8 ps
     - +6.9 ps
     - 53,239
     - the same layout: the repair saw no pin over the limit
   * - ``compact-4``
     - the scan enable's tree freed for a repair of limits under 300 ps
     - +76.8 ps
     - +6.9 ps
     - 53,239
     - two inverters resized; ``signoff-compact-2`` passed
   * - ``tree-1``, ``tree-2``
     - at the tree stage only: the tree's slew aim 83 ps; leaves from
       ``BUFx6f`` up
     - +41.3, +16.5 ps
     - +7.4, +7.6 ps
     - 931 and 916 tree cells
     - against 968: no gain
   * - ``compact-5``
     - leaves of at most 30 registers
     - +97.8 ps
     - +6.2 ps
     - 53,086
     - 744 tree cells; ``signoff-compact-3``

In ``compact-1`` sign-off failed only the slew limit, on the ten inverters
that one ``INVx1`` drives (``rebuffer5516``, 22.2 fF), part of the scan
enable's buffer tree that the route stage's setup repair had rebuffered.
Both modes hold ``scan_en`` by case analysis, so every repair of the flow
treats that tree as constant and never measures its slews, while sign-off
measures every pin::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 10 pins over; worst rebuffer5531/A 0.3341 ns (at most 0.32), rebuffer5538/A 0.3341 ns (at most 0.32)

A limit of 290 ps on every stage (``compact-2``) added 1,002 cells by the
end of the tree stage, which the 0.06 mW of cell power left under its bound
in ``signoff-compact-1`` could not take, so the run was stopped before
routing. The same limit in the
repair on extracted wires alone (``compact-3``) changed nothing, since the
net stayed constant there too. ``compact-4`` frees ``scan_en`` in both modes
for one more round of the repair on extracted wires that mends only slew and
capacitance, under 300 ps: it found 21 pins over that limit and resized two
inverters, and the case analysis is set again before the stage's reports.

Clock tree and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~

``compact-1`` had 979 tree cells and 773 hold buffers (1,752 against the
limit of 1,795), where the base has 637 and 693. The census of
``scripts/clock_compare.py --netlists`` sets the compact beside the base and
the derivative by unit. The compact keeps the base's arrangement, with no
bank unit at the core's ends, yet it carried the derivative's extra tree
cells in the same units: 391 under the lane array's 42 clock gates, against
the derivative's 389 and the base's 196, with the same registers under each
gate in all three layouts. The derivative record's likely cause, gated
branches padded to match branches out to units at the core's ends, is
therefore refuted: what the compact and the derivative share against the
base is the updated kit. The extra cells are leaves, not padding levels.
Under the column gates the base's leaves drive 30.8 clock pins each, the
derivative's 16.8 and ``compact-1``'s 16.3, with mostly ``BUFx4`` leaves
against the base's ``BUFx6f``.

The tree's slew aim (``tree-1``) and the leaf buffers (``tree-2``) moved
the count little. A bound of 30 registers a leaf, the base's mean
(``compact-5``), gave 744 tree cells at the same largest register slew at SS
(72.4 ps against the base's 72.3 ps). Under the column gates the leaves then
drive 21 to 25 pins each, with 1.9 levels as in the base. Hold buffers rose
from 773 to 844, mostly on functional paths in the parser and two lane
columns, so the tree and hold cells fell from 1,752 to 1,588.

.. list-table:: Tree and hold cells by unit against the base (release 1.3), from the census: ``compact-5`` and the derivative (``wide-1``)
   :header-rows: 1

   * - unit
     - compact tree cells
     - compact leaf buffers
     - compact hold buffers
     - derivative tree cells
     - derivative leaf buffers
     - derivative hold buffers
   * - parser
     - +23
     - +23
     - +72
     - +57
     - +50
     - +28
   * - lane columns 0 to 3
     - +50
     - +50
     - +87
     - +201
     - +142
     - +17
   * - frame buffer
     - +20
     - +18
     - +4
     - +5
     - +7
     - +18
   * - operand select, score buffer, mergers
     - +41
     - +34
     - +2
     - +74
     - +57
     - +1
   * - pass-through, loader, sequencer, others
     - -27
     - -21
     - -14
     - -28
     - -25
     - -186
   * - all
     - +107
     - +104
     - +151
     - +309
     - +231
     - -122

.. image:: ../doc/images/gmm_slice_compact_routed.png
   :width: 600

The routed layout of ``compact-5`` (``make compact-routed-picture``).

Sign-off
--------

Run ``signoff-compact-1`` (``signoff run signoff/gmm_slice_compact.toml
--record`` on ``compact-1``) failed only ``electrical``, as above.
``signoff-compact-2`` on ``compact-4`` and ``signoff-compact-3`` on
``compact-5`` ended ``SIGNOFF PASS``, the last with its row of
``signoff.csv``::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst u_operand_select.east_capture[54]$_DFF_P_/D 0.2482 ns (at most 0.32)
    PASS  slack        39 of 39 items passed
            hold/func/FF: 0.00277 ns (at least 0), pt_in_data[213] to u_passthrough.stage1_data[213]$_DFF_P_/D
    PASS  ir           2 of 2 items passed
            drop/VSS: 1.5702 % (at most 3), 9.89 mV at g_set[1].u_west.g_half[0].u_bank.u_macro
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS gmm_slice_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Figures of ``signoff-compact-3``, against ``signoff-compact-2`` and the base of release 1.3 (``signoff-r13-1``)
   :header-rows: 1

   * - figure
     - ``compact-5``
     - ``compact-4``
     - base
     - target
   * - die
     - 27,083 um2
     - 27,083 um2
     - 33,872 um2
     - 26,700 to 27,600 um2
   * - cell power
     - 21.23 mW
     - 21.44 mW
     - 20.65 mW
     - at most 21.5 mW
   * - ``leakage_power_mw``
     - 1.63 mW
     - 1.62 mW
     - 1.62 mW
     - at most 1.80 mW
   * - setup, worst mode and corner
     - +101.6 ps
     - +88.4 ps
     - +54.3 ps
     - at least +20 ps
   * - hold, worst (FF)
     - +2.8 ps
     - +1.4 ps
     - +4.6 ps
     - at least 0
   * - clock-pin slew at TT
     - 46.7 ps
     - 48.7 ps
     - 47.5 ps
     - at most 60 ps
   * - static IR drop
     - 1.57%
     - 1.57%
     - 2.02%
     - at most 3%
   * - scoring efficiency
     - 99.6%
     - 99.6%
     - 99.6%
     - at least 95%
   * - tree and hold cells
     - 1,588 (744, 844)
     - 1,752 (979, 773)
     - 1,330 (637, 693)
     - at most 1,795
   * - port registers from their clock's mean
     - 15.8 ps (core, SS)
     - 10.7 ps
     - 14.4 ps
     - at most 30 ps
   * - SLVT
     - 1.47%
     - 1.30%
     - 1.08%
     - at most 25%
   * - loader region after routing
     - 56.8%
     - 56.8%
     - 47.7% (gap alone)
     - under 65%
   * - M6 over the bank row after routing, busiest cut
     - 66.8%
     - 64.5%
     - 46.6%
     - under 85%

The project's own checks passed on ``compact-5``: the floorplan check
(every rule, the density budget as above), the implementation check, eight
chains shifting in phase and with the fabric clock 3 ns late, the bench in
two and four states on the sources and in four states on the final netlist
(12 runs each), no withdrawn cell and all 660 spares unused, and the views'
checks (the LEF by the compact's rules, 1,884 model slacks within 5 ps of
flat timing at SS and FF, two abutted copies with +612.5 ps of setup and
+75.4 ps of hold on the 257 pass-through paths).

Power against release 1.3
-------------------------

``runs/power_compact.rst`` (``make power-split``, generated) splits the
power of ``signoff-compact-3`` against release 1.3's kit-update ECO, the same
function on the same kit, by class, unit, flavour and macro type (C5). Cell
power is 0.26 mW over the ECO's 20.97 mW.

.. list-table:: Standard-cell power at the workload at SS, mW
   :header-rows: 1

   * - class
     - kit-update ECO
     - ``compact-5``
     - change
   * - flops
     - 11.24
     - 11.50
     - +0.26
   * - clock tree
     - 3.63
     - 3.82
     - +0.19
   * - repair and input buffers
     - 2.71
     - 2.49
     - -0.21
   * - logic
     - 3.18
     - 3.18
     - 0.00
   * - clock gates, latches, hold cells, spares
     - 0.22
     - 0.23
     - +0.02
   * - standard cells
     - 20.97
     - 21.23
     - +0.26

The shorter wires gave back 0.21 mW in the repair and input buffers: the
compact has 306 more ``rebuffer`` cells than the ECO, but they take 0.13 mW
less, and the input cells 0.05 mW less. The flops took 0.16 mW more
switching and 0.09 mW more internal power, with 0.016 mW more leakage; the
split was not carried down to the flops' flavours. The tree is 107 cells
larger than the ECO's, 0.19 mW. ``compact-1``, with the builder's own leaves, had 4.11 mW in the
tree and 21.44 mW in all.

Not checked
-----------

- The arrangements were compared at placement only. The thin and north
  arrangements, which had better core-clock slack and fewer tracks over
  capacity than the first at equal settings, were not carried to routing,
  so the choice rests on the first arrangement's own routed result and not
  on a routed comparison.
- The loader region's blockage figure (80%) was set from the placer's
  measured response, not derived.
- The leaf bound of 30 registers was tried once; other bounds were not.
- Hold at FF keeps 2.8 ps, on a pass-through input.
- The SRAM and macro power figures rest on typical views and the stated
  macro power, so they are estimates.
- The views were checked as the chip takes them but not used in a
  chip-level run.
