Derivative with wide parameter macros
=====================================

``gmm_slice_wide`` is the slice with one ``fakeram_256x128`` per bank pair:
four 16.72 x 84.0 um macros hold the 256 rows of 128 bits that the eight
256x64 banks held, so the function, capacity and macro area (8,578.5 um2)
stay and the block has seven macros instead of eleven. It is built from the
revised sources (``make wide-sources``) at 943 ps on the updated kit, with
release 1.3's power plan, in ``build/wide`` (``make wide-NAME``). Every flow
change sits behind ``FLOW_FLOORPLAN=wide``, and the released levels rebuilt
to release 1.3's and 1.2's hashes after the last of them
(``make released-unchanged fast-unchanged``).

First synthesis
---------------

Run ``wide-syn-1`` synthesized the derivative's sources on the updated kit.

.. list-table:: First synthesis against the revised sources of the slice
   :header-rows: 1

   * - figure
     - ``gmm_slice_wide``
     - revised slice (``meco-synth``)
   * - cells
     - 47,504
     - 47,602
   * - flops, clock gates
     - 13,335, 93
     - 13,335, 93
   * - cell area before scan
     - 7,603.3 um2
     - 7,607.8 um2
   * - scan-netlist cells (floorplan)
     - 8,575.1 um2
     - 8,586.5 um2
   * - starting utilization in release 1.0's core
     - 51.9%
     - 52.0%

The scan netlist is 355 um2 under the 8,930 um2 that 52% allows beside the
macros, so release 1.0's die and core (259.20 x 130.68 um) hold it.

Floorplan
---------

The units are 84 um of the core's 128.5 um, and a 256x128's read pins lie at
1.1 to 37.7 um, inside the pass-through band (the ``pt_*`` pins, 2.05 to
42.08 um). Over a macro M6 is the only horizontal signal layer, so any word
that crosses a unit's inner macro within the band takes the bus's tracks.
Each arrangement below was placed with the flow as it stood, and judged on
the placement's global route: M6 in the band at its busiest cut (the band's
656 tracks), the tracks over the adjusted capacity, and the worst setup slack
of the core clock.

.. list-table:: Placement runs, in order
   :header-rows: 1

   * - run
     - arrangement and change
     - M6 in the band (signal nets)
     - core WNS
   * - ``wide-place-1``
     - centre: units flush with a 41.3 um loader gap, frame macro over the
       loader, score pair at the north-east
     - 88.9% at x 150.1
     - +75.7 ps
   * - ``wide-place-2``
     - the band's M6 cut to 65% at placement, as at routing
     - 86.1% at x 150.1
     - +75.7 ps
   * - ``wide-place-3c``, ``-3e``
     - capture registers, their gate and the pairs' address registers held
       in their unit's channel; centre and ends
     - 112.3%, 93.9%
     - +53.1, +60.0 ps
   * - ``wide-place-4c``, ``-4e``
     - the same held in the channel above the band; centre and ends
     - 63.9%, 41.3%
     - +59.1, +120.9 ps
   * - ``wide-place-5``
     - ends, with the score macros on the east edge and the frame macro at
       the released place (chosen)
     - 47.0% at x 192.1
     - +56.5 ps

In ``wide-place-1`` the nets that crossed x 150.1 in the band were 148
repair buffers' nets and 84 of the east capture register's inputs: the placer
had pulled the capture registers out of the channel towards the lanes, so
the east unit's read word crossed its inner macro in the band. Cutting the
band's capacity alone moved little (``wide-place-2``). Holding the registers
anywhere in the channel made it worse (``wide-place-3``), since the placer
then put them beside the read pins and their outputs crossed in the band.
Held above the band, the read word rises in the channel on M5 before it
turns, and the crossings leave the band (``wide-place-4``).

.. list-table:: The two arrangements at placement (``wide-place-4c`` and ``-4e``; cut report and macro paths of ``make cut-report macro-paths``)
   :header-rows: 1

   * - figure
     - centre
     - ends
   * - M6 in the band, busiest cut
     - 63.3% (415 wires)
     - 47.7% (313 wires)
   * - M6 over the units' upper half (42 to 85 um), busiest cut
     - 84.5%
     - 54.0%
   * - M4 in the band and the upper half, busiest cut
     - 67.3%, 70.7%
     - 76.0%, 77.6%
   * - global route, tracks over the adjusted capacity
     - 4,216 on 3,415 gcell edges
     - 273 on 249 gcell edges
   * - worst slack, macro to capture
     - +217.5 ps
     - +288.1 ps
   * - capture to select
     - +367.6 ps
     - +334.0 ps
   * - select to lane input
     - +488.7 ps
     - +621.3 ps
   * - core clock, worst slack
     - +59.1 ps
     - +120.9 ps

.. image:: ../doc/images/gmm_slice_wide_centre_placed.png
   :width: 600

The centre arrangement at placement (``wide-place-4c``).

The ends arrangement won on every figure but the capture-to-select stage,
which keeps more than 300 ps in both. In the centre arrangement the two
units, the loader and the frame macro crowd the middle of the core, the
lanes spread to both sides, and the frame macro (at the top of the centre)
overlaps the west unit's height by 2.4 um on its pin side, where the
floorplan check finds only 4.0 um of the 15 um pin channel. Making it work
would take a loader gap of about 50 um. The ends arrangement leaves the
middle 147 um of the core for the loader, the frame macro and the lanes
(``gmm_slice_wide_centre_placed.png`` against ``gmm_slice_wide_placed.png``).

Supply pins
~~~~~~~~~~~

The views of ``wide-place-4e`` failed ``check-lef`` on the supply pins
alone. The grid's M8 straps end 12 nm past the core where a core M5 strap
meets the east edge (a via's enclosure), and the grid fills the channel over
the frame macro with two short M8 straps, so release 1.0's supply pins
follow its macros at the east edge and its frame macro's place. In
``wide-place-5`` the two score macros stand one over the other on the east
edge, where the released bank and score macros stood, the east unit beside
them, and the frame macro where the released floorplan put it. The grid's M8
then equals the released one shape for shape, and the LEF passes with all
994 pins. The lower score macro lies 85 um from the ``scr_*`` pins, and the
score path keeps its slack (sign-off below).

.. list-table:: Chosen floorplan (``wide-place-5``)
   :header-rows: 1

   * - object
     - place
   * - west unit (pair 0)
     - x 1.08 to 45.52, set-0 macro mirrored, channel 19.80 to 26.80 um
   * - east unit (pair 1)
     - x 192.96 to 237.40, channel 211.68 to 218.68 um
   * - score macros
     - x 241.40, y 1.10 and 87.50
   * - frame macro
     - x 112.98, y 69.98, pins west, 67.5 um free on its pin side
   * - pass-through fences
     - x 75.00 to 79.47 and 169.37 to 173.84, within the band
   * - loader gap
     - 147.4 um between the units, over the 37.3 um ``prm_*`` pin row, 39.3%
       dense in the 41.3 x 84 um under the pins

Wires at each cut
~~~~~~~~~~~~~~~~~

``make wide-cut-report CUT_STAGE=6_route`` counts the global route's guides
at every north-south cut, 2 um apart, by horizontal layer and height band, of
run ``wide-1``:

.. list-table:: Busiest cut by layer and band after routing (``wide-1``)
   :header-rows: 1

   * - band
     - M2
     - M4
     - M6
   * - pass-through band, 0 to 42 um
     - 76.8% (x 20.1)
     - 67.9% (x 140.1)
     - 43.8% (x 192.1)
   * - units' upper half, 42 to 85 um
     - 93.5% (x 168.1)
     - 84.9% (x 168.1)
     - 53.9% (x 210.1)
   * - upper region
     - 60.2% (x 168.1)
     - 61.2% (x 168.1)
     - 35.1% (x 112.1)

Over the units M6 in the band reaches 41.8% (x 210.1) and over their upper
half 53.9%. The pass-through takes 257 of the band's 656 tracks. Global
route ended with no overflow (238 tracks over the adjusted capacity, all
with free tracks), and the route stage's own count of M6 in the band was
45.3% at its busiest cut. The busiest M2 and M4 cuts lie at x 168.1 um, just
west of the east fence; no gcell edge there is over its tracks.

.. image:: ../doc/images/gmm_slice_wide_placed.png
   :width: 600

The chosen floorplan at placement (``wide-place-5``), with the channel
regions above the band and the two pass-through fences in it.

Closure
-------

Run ``wide-1`` took ``wide-place-5`` through the tree, routing, repair and
GDS (``make wide-final``, 3 minutes), and rebuilt to the same DEF and netlist
with the flow of the commit that records it.

.. list-table:: Stages of ``wide-1`` (N_stage.summary)
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
     - cells
   * - place
     - +56.5 ps (ideal clocks)
     -
     - 49,790 and 870 spares
   * - tree
     - +40.9 ps
     - +4.9 ps
     - 52,160
   * - route
     - +94.8 ps
     - +1.4 ps
     - 52,176
   * - final
     - +94.8 ps
     - +6.1 ps
     - 52,207

The slice's tree and hold repair at their causes (SRAM clocks on early
leaves, input registers beside the macro pins, the pipeline tree) carried
over unchanged. ``scripts/hold_classes.py`` counts 946 tree cells and 571
hold buffers in the final netlist (1,517 against 1,795; the base has 1,330),
433 of the hold buffers on port paths, 129 on functional paths and 9 on scan
links. The seven SRAM clock pins lead their
registers by 63.7 to 105.9 ps at SS. The tree has 309 more cells than the
base's (767 leaf buffers against 507). Under the lane array's 42 clock gates
lie 389 tree buffers against the base's 196, though each gate's registers
spread over about the same box (43 x 29 um against 46 x 26 um), and the core
tree's mean insertion at SS is 281 ps against 258 ps, with 58 ps of skew
against 36. The likely cause is that the gated branches are padded to match
the longer ungated branches out to the units at the core's ends; that was
not proved, and the tree was not rebuilt to test it.

.. image:: ../doc/images/gmm_slice_wide_routed.png
   :width: 600

The routed layout of ``wide-1``.

Sign-off
--------

Run ``signoff-wide-1`` (``signoff run signoff/gmm_slice_wide.toml``) passed
every check but ``record``, which had no row yet, and run ``signoff-wide-2``
(the same with ``--record``) wrote the row of ``signoff.csv``::

    PASS  slack        39 of 39 items passed
    PASS  corners      14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): gmm_slice.sv:221: u_operand_select.issue_pair stuck at 1 ...
            note: survivor 17 (all): gmm_sram_256x64.sv:10: u_score_buffer.g_bank[1].u_scores.enable stuck at 1 ...
            note: survivor 91 (control): gmm_prm_parser.sv:220: u_loader.u_parser.score_set stuck at 1 ...

.. list-table:: Figures of ``signoff-wide-1``
   :header-rows: 1

   * - figure
     - value
     - target
   * - ``power_mw``
     - 63.464 mW
     - at most 64.0
   * - cell power
     - 21.394 mW
     - at most 22.4
   * - ``leakage_power_mw``
     - 1.106 mW
     - at most 1.20
   * - setup, worst mode and corner
     - +103.4 ps
     - at least +20
   * - hold, worst (shift, FF)
     - +3.8 ps
     - at least 0
   * - clock-pin slew at TT
     - 45.9 ps
     - at most 60
   * - static IR drop
     - 1.61% (10.1 mV)
     - at most 3%
   * - scoring efficiency
     - 99.6%
     - at least 95%
   * - port registers from their clock's mean
     - 20.5 ps (core, SS)
     - at most 30
   * - SLVT
     - 1.2%
     - at most 25%

Total power is 0.54 mW under its bound, the narrowest margin of the level.

Run ``release-5`` (``make release`` on a clean checkout of ``2b9a27b``)
rebuilt the derivative to the same final DEF and netlist as ``wide-1`` and
ended ``SIGNOFF PASS`` on it with the release bars, every recorded figure met
again.

Power against release 1.3
-------------------------

``runs/power_wide.rst`` (``make power-split``, generated) splits
``signoff-wide-2`` against release 1.3's base and kit-update ECO (run
``release-4``) by class, unit, flavour and macro type:

.. list-table:: Power at the workload at SS, mW
   :header-rows: 1

   * - class
     - base (1.3)
     - kit-update ECO (1.3)
     - derivative
   * - macros, with the stated power
     - 56.099
     - 56.121
     - 42.071
   * - flops
     - 11.174
     - 11.238
     - 11.438
   * - clock tree
     - 3.545
     - 3.631
     - 4.079
   * - logic
     - 3.150
     - 3.180
     - 3.231
   * - repair and input buffers
     - 2.571
     - 2.706
     - 2.447
   * - standard cells
     - 20.654
     - 20.971
     - 21.394
   * - leakage, macros included
     - 1.621
     - 1.621
     - 1.106

The macros take 14.03 mW less than the base's: 11.44 mW of clock-pin energy,
0.52 mW of leakage and 0.07 mW of pin switching by their views, and 2 mW of
the power stated for the drop, since four 256x128 at 4 mW and the two score macros at 1 mW replace
eight banks and two score macros at 2 mW. By type the four 256x128 take
27.97 mW with their stated 16 mW, the two score macros 7.97 mW and the frame
macro 6.12 mW. The standard cells take 0.42 mW more
than the kit-update ECO's, on the same updated kit: 0.45 mW more in the tree
and 0.20 mW more in the flops, of which 932 stayed LVT under the 45 ps margin
at placement against the base's 519, and 0.26 mW less in the repair buffers.

Not checked
-----------

- The pair read check runs on the RTL only (``make wide-bench``,
  ``make wide-reset-sim`` and its self-test); sign-off's bench and mutant runs
  build the locked bench alone, and mutant 14 survives there as it does on the
  slice. The four-state runs on the final netlist
  (``make wide-netlist-reset-sim``, all 12 pass) leave it out too, since it
  names the RTL's hierarchy, and have no self-test of their own beyond the
  RTL's (``make reset-sim-selftest``).
- Mutant 17 (a score macro's chip enable stuck on) survives the derivative's
  draw. It lies in the revised sources' score buffer, not in the derivative's
  files, and by reading it only adds reads that no output uses; that was not
  proved.
- DRC ran on 73 of 364 windows, and the SRAMs are black boxes there and in
  LVS.
- The derivative's views were not used in a chip-level run.
