Release notes
=============

Release 1.7
-----------

Release 1.7 of ``gmm_slice`` mends a loss of throughput that every level
carried. The sequencer restarted the preparation of a queued request
whenever the parser accepted a set header, so each working-set switch with
a set waiting behind it cost two cycles: flagged bursts 32 cycles apart
instead of 30 with two-Gaussian sets, 93.75% of the stated rate. It now
restarts only when the header is accepted into the working set that the
request is scored against. Every level is laid out again with the mended
RTL by its released flow or stage, each once but for the grade, whose
first layout missed hold by 0.5 ps. It is ``make release`` at
``1887da1`` (run ``release-8``) in the clone of run ``seq-2``, which had
built all seven levels from the RTL. Every layout was up to date with its
inputs and equal to release 1.7's hashes, and the run ended ``SIGNOFF
PASS`` on every level with the release bars, the lock check passing and
every recorded figure met again (170 minutes). Release 1.7 is signed off.

Changes since release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rtl/gmm_sequencer.sv`` registers the parser's fill set with the
  header's accept and restarts the preparation only when it equals the
  current working set. Every level's sources take the change.
- The rate bench (``bench/gmm_rate_tb.sv``, ``make rate-bench``) drives
  three streams with sets waiting at their headers and holds each flagged
  burst to five cycles a request, two-state and four-state, on every
  level's sources. ``make rate-bench-selftest`` sees the old restart fail.
  CI and ``make signoff`` run both.
- The metal-only stage lands the rounded interpolation where synthesis
  folded the carry into bit 5 into other gates, after checking on each
  gate's Liberty function that it reads the two bit-4 nets only through
  their OR.
- ``make signoff`` compares the final DEF and netlist of all seven levels
  with ``release/release-1.7.sha256`` (``make released-unchanged``, with
  its self-test). ``make clock-figures`` prints each level's clock
  insertion, skew, port-register spread and SRAM lead.
- The kit-update and functional ECOs' frozen files and the spares that
  the functional ECO's check expects are generated again from the new
  layouts, and the views of every level are written again.
- The compact floorplan check's self-test crowds the loader region to a
  tenth over its budget, counted as the check counts it.
- Documents: the interface specification states the readies' latest rise
  after a reset, skipped sets and set numbers, when each ready is 1,
  beats passed on while a fabric reset is held and the time of unscored
  and stateless requests. The plan describes the reset structure as built
  and the sequencer's preparation, and the integration notes give each
  level's clock arrivals.

Figures
~~~~~~~

Run ``release-8``, against release 1.6 in brackets:

.. list-table::
   :header-rows: 1

   * - level
     - setup, ps
     - hold, ps
     - cell power, mW
     - total power, mW
   * - ``gmm_slice``
     - +132.8 (+54.3)
     - +7.4 (+4.6)
     - 21.63 (20.65)
     - 77.74 (76.75)
   * - ``gmm_slice_eco``
     - +132.3 (+52.4)
     - +7.1 (+5.5)
     - 21.97 (20.97)
     - 78.10 (77.09)
   * - ``gmm_slice_meco``
     - +132.3 (+52.4)
     - +7.1 (+5.5)
     - 21.97 (20.97)
     - 78.10 (77.09)
   * - ``gmm_slice_feco``
     - +47.6 (+42.3)
     - +7.2 (+5.7)
     - 22.03 (21.03)
     - 78.16 (77.15)
   * - ``gmm_slice_fast``
     - +24.9 (+42.1)
     - +1.5 (+0.9)
     - 25.49
     - 89.21 (89.40)
   * - ``gmm_slice_wide``
     - +119.9 (+103.4)
     - +3.6 (+3.8)
     - 21.17 (21.39)
     - 63.26 (63.46)
   * - ``gmm_slice_compact``
     - +93.6 (+101.6)
     - +4.2 (+2.8)
     - 21.37 (21.23)
     - 77.52 (77.38)

Known limits
~~~~~~~~~~~~

The base's levels take about 1 mW more cell power than in release 1.6,
most of it in a clock tree of 964 buffers against 637, and the cause of
the tree's growth was not traced. The compact keeps 0.13 mW under its
cell power bound and the derivative 0.74 mW under its total. The grade's
first new layout missed hold by 0.5 ps on three pass-through inputs and
was laid out again with a 6 ps routed hold margin. The functional ECO's
delta keeps release 1.6's constraints, measured on release 1.3's
metal-only ECO, which assume less time than the new one leaves. The release's figures were recorded before it by a whole
sign-off of the base and, for the other levels, by the checks that give
the recorded figures. CI passed on a clean clone of ``1887da1`` in 34 minutes, beside the release run, above the 20-minute aim.

Release 1.6
-----------

Release 1.6 of ``gmm_slice`` adds a seventh level, ``gmm_slice_feco``, for a
variant of the chip that scores two acoustic models in alternation. Bits
63:48 of the scaling packet's header carry a signed score offset per
parameter set, added to each score of a scored state with saturation, so
that both models' scores share one beam in the decoder. The level is an
all-layer functional ECO on the routed metal-only ECO at release 1.3's
hashes, with every start cell where it was. It is ``make release`` on a clean checkout of ``74da270`` (run
``release-7``, 177 minutes), which ended ``SIGNOFF PASS`` on all seven
levels with the release bars, every recorded figure met again. The six released
levels are as released: the final DEF and netlist of the base and its two ECO
levels hash as release 1.3's, those of the grade as release 1.2's, those of
the derivative as release 1.4's and those of the compact as release 1.5's.

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- The interface document describes the score offset (section "Score
  offset"). ``eco/score_offset.patch``, applied after the rounded
  interpolation's (``make feco-sources``), changes a copy of the RTL, the
  model, the case generator and the bench. Random cases fill the offset with
  values within 4,096 of zero, and ``config`` carries directed offset
  traffic. Cases without random fill give the revised level's words bit for
  bit.
- ``make feco-measure`` times the stage from the mergers to the score
  buffer's word register on the metal-only ECO's sign-off and counts the
  spares in reach. ``make feco-delta`` synthesizes the change alone against
  that stage, and ``make feco`` splices it into a copy of the routed
  metal-only ECO, places the new cells around the locked start cells,
  stitches each new flop beside a peer on its own clock net, routes the new
  and changed nets, repairs only new cells on extracted wires and restores
  the fill.
- ``make feco-splice-selftest`` proves the spliced netlist equal to the
  patched sources and sees a copy with two inputs swapped fail, in ``make
  signoff``. ``make feco-check`` holds the ECO to the project's own limits,
  the spares to the metal-only ECO's four and the floorplan to the start's,
  with a self-test on broken copies.
- ``make compact-unchanged`` holds the compact to release 1.5's hashes, and
  ``make signoff`` runs every released level's comparison with its
  self-test.

Figures
~~~~~~~

Run ``signoff-feco-3`` on the layout of run ``feco-3`` (ECO run record),
against the metal-only ECO of release 1.3 in brackets:

.. list-table::
   :header-rows: 1

   * - figure
     - ``gmm_slice_feco``
   * - cells added, at most 1,100
     - 494, 64 of them flops
   * - start cells resized, moved, removed
     - 0, 0, 0
   * - nets rerouted, at most 2,500
     - 739
   * - setup at SS, at least 20 ps
     - +42.3 (+52.4)
   * - setup outside the change, within 5 ps
     - +52.4 (+52.4)
   * - hold at FF
     - +5.7 (+5.5)
   * - cell power, at most 22.4 mW
     - 21.03 (20.97)
   * - leakage, at most 1.80 mW
     - 1.63 (1.62)
   * - clock-pin slew at TT, at most 60 ps
     - 51.5 (48.3)
   * - static IR drop, at most 3%
     - 2.02% (2.02%)

Known limits
~~~~~~~~~~~~

The changed stage closes on the repair of the new cells, on a delta whose
constraints carry a wire allowance found on its first layout. The offset
copies' clock leaves carry 71 sinks each, and one of them holds the level's
worst clock-pin slew, 51.5 ps at TT against 60 ps. CI runs the patched sources' bench, coverage and mutants and the delta's
synthesis, not the ECO itself, which needs the routed metal-only ECO. It
passed on a clean clone of ``74da270`` in 33 minutes, above the 20-minute
aim, beside the release run.

Release 1.5
-----------

Release 1.5 of ``gmm_slice`` adds a sixth level, the compact derivative
``gmm_slice_compact``, for a cost-reduced variant of the chip whose floorplan
gives each 1.06 GHz slice about 80% of release 1.0's area. It is ``make
release`` on a clean checkout of ``d57aa8d`` (run ``release-6``, 155
minutes), which ended ``SIGNOFF PASS`` on all six levels with the release
bars, every recorded figure met again. The five released
levels are as released: the final DEF and netlist of the base and its two ECO
levels hash as release 1.3's, those of the grade as release 1.2's and those
of the derivative as release 1.4's.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``gmm_slice_compact``: the revised sources with the base's eleven macros
  (``make compact-sources``), built at 943 ps on the updated kit with release
  1.3's power plan, in a 231.66 x 116.91 um outline sized for 65% starting
  utilization (27,083 um2, 20.0% under release 1.0's).
- The flow setting ``FLOW_FLOORPLAN=compact`` carries the compact's
  floorplan: 7 um pair channels, a 50.79 um loader gap with its loader region
  held at global placement, a density budget by region and the placer's
  target set from it, the repair of the scan enable's tree on extracted
  wires, and clock-tree leaves of at most 30 registers. The floorplan stops
  with an error where the gap cannot hold the ``prm_*`` row or the loader.
  Without the setting the flow is release 1.4's.
- The floorplan check reports placed density by region against the budget
  and the loader region's density, the implementation check the loader
  region after routing, and the LEF check has a rule set for the compact
  outline, each with a self-test on broken copies.
- A score macro check in the project's bench file lists of the revised
  sources, the derivative and the compact; its self-test kills the held chip
  enable that sign-off's mutant runs leave alive. The four-state runs on a
  final netlist have a self-test of their own.
- ``make wide-unchanged`` holds the derivative to release 1.4's hashes.
- ``scripts/clock_compare.py`` counts tree and hold cells by unit from the
  routed netlists, and ``make congestion-map`` draws the placement's
  over-capacity gcells.

Figures
~~~~~~~

Run ``signoff-compact-3`` on the layout of run ``compact-5`` (compact run
record), against release 1.3's base in brackets:

.. list-table::
   :header-rows: 1

   * - figure
     - ``gmm_slice_compact``
   * - die, 26,700 to 27,600 um2
     - 27,083 (33,872)
   * - cell power, at most 21.5 mW
     - 21.23 (20.65)
   * - leakage, at most 1.80 mW
     - 1.63 (1.62)
   * - setup at SS, at least 20 ps
     - +101.6 (+54.3)
   * - hold at FF
     - +2.8 (+4.6)
   * - clock-pin slew at TT, at most 60 ps
     - 46.7 (47.5)
   * - tree and hold cells, at most 1,795
     - 1,588 (1,330)
   * - static IR drop, at most 3%
     - 1.57% (2.02%)
   * - M6 over the bank row, under 85%
     - 66.8% (46.6%)
   * - loader region, under 65%
     - 56.8%

Known limits
~~~~~~~~~~~~

Cell power keeps 0.27 mW under its bound and hold at FF 2.8 ps. The first
arrangement stands on its routed result. At placement, at equal settings, it
had the worst slack and the most tracks over capacity of the three, and the
other two were not routed.

Release 1.4
-----------

Release 1.4 of ``gmm_slice`` adds a fifth level, the derivative
``gmm_slice_wide``, for a variant of the chip with a smaller power budget. It
is ``make release`` on a clean checkout of ``2b9a27b`` (run
``release-5``), which ended ``SIGNOFF PASS`` on all five levels with the
release bars. The four released levels are as released: the final DEF and
netlist of the base and its two ECO levels hash as release 1.3's, and those
of the grade as release 1.2's.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``gmm_slice_wide``: the revised sources with each bank pair's two 256x64
  banks in one ``fakeram_256x128`` (``wide/``, ``make wide-sources``), built
  at 943 ps on the updated kit with release 1.3's power plan. Its bench is
  the locked one with its own file list and a read check for one macro per
  pair.
- The flow setting ``FLOW_FLOORPLAN=wide`` carries the derivative's
  floorplan: the two units at the core's ends, the capture registers held in
  their channels above the pass-through band, the band's M6 cut to 65% at
  placement, and the score and frame macros placed so that the supply pins
  are release 1.0's. Without it the flow is release 1.3's.
- The floorplan, power grid, band top and the floorplan and implementation
  checks find the bank row by placement against the core's south edge, each
  with a self-test.
- ``make released-unchanged`` holds the base and its ECO levels to release
  1.3's hashes, as ``make fast-unchanged`` holds the grade to release 1.2's.
- The power split has a table of the macros by type.

Figures
~~~~~~~

Run ``signoff-wide-2`` on the layout of run ``wide-1`` (derivative run
record), against release 1.3's base in brackets:

.. list-table::
   :header-rows: 1

   * - figure
     - ``gmm_slice_wide``
   * - total power, at most 64.0 mW
     - 63.46 (76.75)
   * - cell power, at most 22.4 mW
     - 21.39 (20.65)
   * - leakage, at most 1.20 mW
     - 1.11 (1.62)
   * - setup at SS, at least 20 ps
     - +103.4 (+54.3)
   * - hold at FF
     - +3.8 (+4.6)
   * - clock-pin slew at TT, at most 60 ps
     - 45.9 (47.5)
   * - tree and hold cells, at most 1,795
     - 1,517 (1,330)
   * - static IR drop, at most 3%
     - 1.61% (2.02%)

Open
~~~~

Nothing is pending. The derivative's total power keeps 0.54 mW under its
bound, its tree is half again as large as the base's, most likely to balance the branches to the units at the core's ends,
and its pair read check runs on the RTL only.

Release 1.3
-----------

Release 1.3 of ``gmm_slice`` revises the base for power by implementation
alone and rebuilds the kit-update and metal-only ECOs on it. It is ``make
release`` on a clean checkout of ``cadaa35`` (run ``release-4``), which ended
``SIGNOFF PASS`` on all four levels with the release bars. The RTL, function,
outline, pins, floorplan and spare islands of every level are those of
release 1.2, and the 1.2 GHz grade is as released: its final DEF and netlist
hash as release 1.2's.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The flow setting ``FLOW_POWER_PLAN=recovery``, set by the base's rules and
  cleared by the grade's make, carries every change below. Without it the
  flow is release 1.2's.
- The flops take RVT after global placement where every path through them
  keeps 45 ps on the placement under the updated kit's layer RC; 12,816 of
  13,331 scan flops did. Clock gates, lockup latches and tree cells stay LVT.
- The base's core tree is planned for the pipeline, as the grade's is. Tree
  and hold cells fell from 2,418 to 1,330, which closes the project's pending
  item ``clock_tree_hold_cells`` (release 1.0 had 1,795).
- The routed hold margin is 6 ps, since sign-off read a pass-through input's
  hold 2.5 ps under the flow's figure with the new tree.
- The kit-update ECO stage repairs setup up to 22 ps and not only below zero.
  On this base it needed no setup repair (+48.0 ps under the updated kit's
  extraction). Its list of removed cells, generated again, is unchanged.
- ``make power-split`` splits sign-off's power by class, unit and flavour,
  and ``make fast-unchanged`` holds the grade to release 1.2's hashes.

Figures
~~~~~~~

Run ``signoff-r13-1`` on the layouts of commit ``c66a019`` (power recovery
run record); release 1.1's figures in brackets:

.. list-table::
   :header-rows: 1

   * - figure
     - ``gmm_slice``
     - ``gmm_slice_eco``
     - ``gmm_slice_meco``
   * - cell power, at most 22.4 mW
     - 20.65 (22.87)
     - 20.97 (23.20)
     - 20.97 (23.20)
   * - leakage, at most 1.80 mW
     - 1.62 (1.89)
     - 1.62 (1.89)
     - 1.62 (1.89)
   * - setup at SS, at least 20 ps
     - +54.3 (+56.4)
     - +52.4 (+54.5)
     - +52.4 (+54.5)
   * - hold at FF
     - +4.6 (+3.6)
     - +5.5 (+4.7)
     - +5.5 (+4.7)
   * - clock-pin slew at TT
     - 47.5 ps (33.3)
     - 48.3 ps (34.8)
     - 48.3 ps (34.8)
   * - clock-tree and hold cells
     - 1,330 (2,418)
     - 1,330
     - 1,330

Known limits
~~~~~~~~~~~~

- Sizing gave nothing measurable: power recovery on the global routes without
  a price on power traded only area (1.7 um2), and was not kept. Logic is not
  swapped to RVT after routing.
- The fabric domain's setup on the base fell from +301.6 to +244.8 ps with
  its flops at RVT, and the core's setup (+54.3 ps) is that of release 1.1.
- The 561 input ports keep their delay cells as in release 1.1.

Release 1.2
-----------

Release 1.2 of ``gmm_slice`` adds a fourth level, ``gmm_slice_fast``: a
1.2 GHz grade of the slice for a variant of the chip whose decoder links run
at 1.2 GHz, in the places of the 1.06 GHz slices on the same chip floorplan.
The grade has the revised function (the rounded interpolation), is built on
the updated kit from synthesis on, and is constrained at an 833 ps core clock.
The three levels of release 1.1 are as released.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The mode tables stand in each level's sign-off configuration, so the grade
  names its own functional constraints (``constraints/gmm_slice_fast.func.sdc``,
  833 ps, 25 ps of setup uncertainty, every maximum delay at 833 ps).
- ``make fast-sources`` copies the revised sources and applies the grade's
  own patches from ``fast/``, of which there are none: synthesized at
  833 ps, the unchanged sources met every stage, the log-add loop as a whole
  and the decoder inputs (grade run record).
- ``make fast-NAME`` builds any stage or check of the base for the grade in
  ``build/fast``, with the updated kit's withdrawn cells barred and its layer
  RC and extraction rules, the outline read from release 1.0's LEF, and the
  base's floorplan, grid and spare islands.
- The grade's layout stages pick the port budgets' reference register on
  extracted or estimated wires, as sign-off does, and build the core tree for
  the pipeline: without regard to the data paths, evened out, with clock
  buffers ahead of the two launch gates whose short transfers missed hold.
  The grade carries 964 tree and 1,099 hold cells against the base's 984 and
  1,434.
- ``make fast-check`` holds the grade's final netlist to no withdrawn cell
  and no spare in use, and its floorplan and spare islands to the base's.
- The router's own tree build and routed repair are reached through
  ``tools/layout_hooks.tcl``. The released levels' layouts rebuild to the
  same DEF and netlist at every stage.
- The grade's views (``views/fast``) are checked like the others'.

Runs
~~~~

``make release`` on a clean checkout of ``bc892e1`` (run ``release-3``, 79
minutes on this machine) built the four levels from the RTL to GDS, ran the
project's own checks (floorplan and scan targets, implementation and spares,
scan shift through all eight chains and four-state reset simulation on the
base and on the grade, the ECOs' and the grade's withdrawn cells, spares and
placement), the hand-off views and their checks, then the whole sign-off of
each level with the release bars:

.. code-block:: text

   SIGNOFF PASS gmm_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gmm_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gmm_slice_meco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gmm_slice_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check passed on every level, and every figure that
``runs/signoff.csv`` records was met again within its tolerance: the released
levels' figures of run ``signoff-r11-1``, with the mode tables now in each
level's own configuration, and the grade's of run ``signoff-r12-1`` (setup
+42.1 ps on the 833 ps core clock, hold +5.8 ps on the core clock and +0.9 ps
on the fabric clock, IR drop 2.29%, 0.956 frame-scores a nanosecond).

Open
~~~~

Nothing that sign-off judges is open on any level. The base's pending item
(``clock_tree_hold_cells``) stands as in release 1.1. The grade's thinnest
figure is the fabric clock's hold at FF, +0.9 ps on a pass-through input.
The known weaknesses of release 1.1 stand.

Release 1.1
-----------

Release 1.1 of ``gmm_slice`` has three levels: the base, which is the RTL of
release 1.0 with spare cells added to its layout; the kit-update ECO on the
routed base; and a metal-only ECO on the routed kit-update ECO, which rounds
the log-add interpolation to nearest (interface specification, section
"Log-add merge").

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- 52 spare islands of 15 cells each, placed after global placement about
  one per 20 by 20 um of the standard-cell area: 780 cells and 92.5 um2,
  1.0% of the cell area. Scan stitching, the scan checks, the cell counts
  and the repairs leave them out.
- The kit-update ECO's frozen exceptions are written by its own run into
  ``signoff/gmm_slice_eco.frozen.toml`` (``make eco-frozen``), and its check
  fails where a spare is in use or the committed exceptions differ.
- The rounded interpolation is a patch in ``eco/``. ``make meco-sources``
  applies it to a copy of the sources and generates the revised cases, with
  a directed run (``rounding``) that fails on the release 1.0 RTL.
- ``make meco`` connects one spare per merger in place of the gate that
  forms the carry into bit 5 of the final add, and routes the 15 changed
  nets on M1 to M7. No cell is added, removed, moved or resized.
- Each level's Liberty model is checked against the flat netlist's boundary
  timing at SS and FF, two abutted copies are timed through the
  pass-through, and each level's LEF is compared with release 1.0's.

Runs
~~~~

``make release`` on a clean checkout of ``53b075c`` (run ``release-2``, 62
minutes on this machine) built the three levels from the RTL to GDS, ran the
project's own checks (floorplan and scan targets, implementation and spares,
scan shift through all eight chains, four-state reset simulation, the ECOs'
withdrawn cells, spares and placement), the hand-off views and their checks,
then the whole sign-off of each level with the release bars:

.. code-block:: text

   SIGNOFF PASS gmm_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS gmm_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS gmm_slice_meco: 30 passed; not applicable: lock, antenna, levels, faults

Every figure that ``runs/signoff.csv`` records was met again within its
tolerance, so the layouts are those of run ``signoff-r11-1``: base setup
+56.4 ps and hold +3.6 ps, kit-update ECO setup +54.5 ps and hold +4.7 ps
with 290 withdrawn cells replaced, metal-only ECO the same with four spares
connected and 15 nets rerouted, IR drop 2.02% on every level. The lock check
is not applicable outside the project's own workspace, where the locked
limits lie; it passed in ``signoff-r11-1``. The self-tests of the project's
checks were run on the build of ``signoff-r11-1``, not in the release run.

Open
~~~~

Nothing that sign-off judges is open. One item of the project's own is
pending (``clock_tree_hold_cells``): the base carries 2,418 clock-tree and
hold cells, against release 1.0's 1,795, because the tree builder chose
smaller leaf clusters on the new placement, and no setting of the tree
lowered the count on both placements (spare-cell record). The known weaknesses of release 1.0 stand, except that the views
are now checked against flat timing and between two abutted copies, though
still in no chip-level run.

Release 1.0
-----------

Release 1.0 of ``gmm_slice`` is the frozen design at four frames per
parameter fetch and its kit-update ECO, as commit ``3c37961`` builds them.
Commits after it change documents only.

Contents
~~~~~~~~

- RTL frozen at ``48fb1b6`` (``rtl/``), with the testbench, reference model
  and generated cases
- constraints for the functional and shift modes (``constraints/``)
- the flow from synthesis to GDS and the ECO stage (``flow/``,
  ``tools/``), which ``make signoff`` runs from a clean checkout
- the hand-off views: LEF, Liberty at SS, TT and FF and SDC of both levels in
  ``views/``; GDS, netlists and SPEF built by ``make views``
- the sign-off configurations of both levels (``signoff/``) and the records
  of the runs (``runs/``)

Runs
~~~~

``make release`` on a clean checkout of ``3c37961`` (run ``release-1``, 39
minutes on this machine) built both levels from the RTL to GDS, ran the
project's own checks on both (floorplan and scan targets, implementation,
scan shift through all eight chains, four-state reset simulation, the ECO's
withdrawn cells and placement) and the hand-off views, then the whole
sign-off of each with the release bars:

.. code-block:: text

   SIGNOFF PASS gmm_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS gmm_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults

Every figure that ``runs/signoff.csv`` records was met again within its
tolerance, so the layouts are those of runs ``signoff-f4-2`` (frozen:
setup +98.2 ps, hold +4.3 ps, IR drop 2.02%, 52,852 cells) and ``eco-f4-1``
(ECO: setup +96.0 ps, hold +4.4 ps, IR drop 2.02%, 52,889 cells, no withdrawn
cell). The lock check is not applicable outside the project's own
workspace, where the locked limits lie; it passed in both of those runs.

Open
~~~~

Nothing that sign-off judges is open, and no item is pending. The known
weaknesses, each recorded in the runs, are the core clock's skew of 56.6 ps
from the SRAM clock taps on the root net, one delay cell on each of the 561
input ports, two SRAM groups that lead their registers by 51.8 ps against the
60 ps aimed for, one mutant that only the project's own bank-read check
catches, figures through the SRAMs that rest on a typical view, and timing
views that no chip-level run has used yet.
