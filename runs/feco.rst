Functional ECO of the score offset
==================================

Release 1.6 adds a signed 16-bit score offset per parameter set (the
interface document, section "Score offset") as an all-layer functional ECO
on the routed metal-only ECO, ``gmm_slice_meco`` at release 1.3's hashes.
The level is ``gmm_slice_feco``. Its sources are the revised sources with
``eco/score_offset.patch`` (``make feco-sources``), and its layout is made by
``make feco`` (``flow/feco.tcl``) on a copy of the metal-only ECO's final
database, on the updated kit. Runs ``feco-1`` to ``feco-3`` built it, and
runs ``signoff-feco-1`` to ``-3`` signed it off.

Stage and spares
----------------

Run ``feco-measure-1`` (``make feco-measure``, ``flow/feco_stage_timing.tcl``
at commit ``8cbe7c8``) timed the metal-only ECO's sign-off layout at SS with
its sign-off parasitics under the updated kit. In each merger the
``running`` register's QN passes one inverter and reaches the score
buffer's word register ``score_data`` through wire alone. The 64 paths met
the sign-off's own slacks within 0.05 ps.

.. list-table:: Merged scores to the word register, func at SS (ps from the launch edge)
   :header-rows: 1

   * - merger
     - arrival at QN
     - arrival after the inverter
     - required at D
     - required less 20 ps
     - window after the inverter
   * - 0
     - 421.8
     - 484.6
     - 1133.3
     - 1113.3
     - 629.2
   * - 1
     - 421.1
     - 474.9
     - 1136.9
     - 1116.9
     - 644.7
   * - 2
     - 416.9
     - 482.3
     - 1133.1
     - 1113.1
     - 630.8
   * - 3
     - 425.8
     - 466.6
     - 1135.7
     - 1115.7
     - 650.6

The ``running`` registers' clock arrives at 290.6 to 294.1 ps and the word
register's at 249.9 to 253.4 ps, so this stage gives up about 40 ps of skew.
The offset copies' clocks arrive at 295 to 298 ps, the parser's ungated
clock at 279 to 284 ps and the mergers' tag clock at 286 ps. In shift mode
the windows are over 9.4 ns. The stage has room for the add and the
saturation, so no pipeline stage is added.

``scripts/spare_reach.py`` counted the spares of the same layout. Four of
the 780 are in use (the metal-only ECO's two NAND2x1 and two AND2x2), which
leaves 52 SDFHx1 and 104 XOR2x2 and XNOR2x2 over the whole die:

.. list-table:: Needs of the score offset against the free spares
   :header-rows: 1

   * - need
     - needed
     - free within 60 um
     - free on the die
   * - flops (stream offset, two copies, four flags of each merger)
     - 64
     - 23
     - 52
   * - flops beside the parser copies
     - 48
     - 20
     - 52
   * - XOR2 and XNOR2 of the four adders
     - 128
     - 46
     - 104
   * - other logic of the four adders
     - 552
     - 272
     - 620

The die holds fewer free flops and XOR gates than the change needs, and the
gates in reach would tie spares from all over the die to one score path, so
the spares cannot carry it and the ECO takes all layers.

Delta
-----

``eco/score_offset_delta.sv`` is the change alone: the stream offset on the
parser's ungated clock with its load enable, one copy per working set on the
copy gates, and in each merger two more set stages on its tag clock and a
set flag and a scored flag on its fifth stage's gated clock, then the
select, add, saturation and bypass of unscored words. Its inputs are the
start registers' QN nets and the merged score at the inverter. ``make
feco-delta`` synthesizes it alone on the updated kit (LVT, RVT and SLVT,
withdrawn cells barred) against ``constraints/score_offset_delta.sdc``,
which takes the table above.

Run ``feco-1`` took the measured arrivals and the required time less 20 ps
with an ideal clock on every new flop. Synthesis built ripple adds of full
adders and read the stage met with 9 ps to spare, and the routed layout
missed by 72.4 ps. Repair of the new cells ended at +3.0 ps, under the 20 ps
floor. The worst path started at a merger's set flag, whose clock arrives
41 ps after the word register's, and 40 ps more went to the placed wires of
its fanout of 17. Run ``feco-2`` gave the new flops their measured clock
arrivals (41 ps on the fifth stage, 44 ps on the parser's clocks) and took
the 40 ps off the required time, and the stage's repair aims at 25 ps. The
delta came out at 494 cells, 64 of them flops, 69.0 um2:

.. list-table:: Cells added by the ECO (run ``feco-3``)
   :header-rows: 1

   * - kind
     - cells
   * - SDFHx1, SDFHx2, SDFHx3
     - 60, 2, 2
   * - FAx1, MAJx2
     - 53, 2
   * - XOR2x2, XNOR2x2
     - 7, 3
   * - AO221x1, AO32x1, AO21x1, AO22x1, AO33x2, AO331x1
     - 67, 29, 5, 1, 4, 4
   * - OAI22x1, OA22x2, OA21x2, OA211x2, OA33x2, OA331x2, OA332x1, OA332x2,
       OAI21x1, AOI21x1
     - 62, 21, 14, 1, 1, 1, 1, 1, 1, 1
   * - INVx1, INVx2, INVx3
     - 114, 3, 1
   * - NOR2x1, OR2x2, OR4x1, AND2x2, AND4x1, NAND2x1
     - 10, 10, 1, 4, 6, 2

Splice, placement and routing
-----------------------------

The stage reads the delta's netlist (``scripts/delta_cells.py``) and splices
it at named nets: the 64 D pins of ``score_data`` leave the merged scores and
take the delta's words, and the delta reads the QN nets of the holding
register's bits 63:48 and flags and of each merger's ``set[2]``,
``first[4]``, ``last[4]``, ``kill[4]`` and ``state_killed``. Each new flop
takes the name of its register in the patched synthesis, becomes the scan
flop of its drive, sits beside the nearest of its peers (the stream
registers, the copy's registers, the merger's ``set[2]`` or ``running``)
and takes that peer's clock net, scan enable and place in its chain.
``make feco-splice-selftest`` writes the spliced netlist alone, proves it
equal to the patched sources, and sees the copy with the first two merged
score bits swapped fail the proof.

The new cells went to the mean of what they connect to, and legalisation
around the locked start cells moved them 1.95 um on average and 5.57 um at
most. Fill came out where they landed (2,638 cells) and new fill closed the
gaps (128 cells). Routing took the 679 new and changed nets with the rest
kept, with no violation.

.. image:: ../doc/images/gmm_slice_feco_added.png
   :width: 600

The 494 added cells alone over the macros (``make feco-picture``, run
``feco-3``): the offset copies and stream offset beside the parser at the
centre, and the adders between the mergers and the score buffers at the
north-east.

New sinks on the clock nets, with the worst clock-pin slew at TT at their
sinks in the metal-only ECO's sign-off (run ``release-6``) and in run
``signoff-feco-3`` (``make feco-slack``, ``scripts/leaf_slew.py``):

.. list-table::
   :header-rows: 1

   * - clock net
     - sinks
     - new
     - slew before, ps
     - slew after, ps
   * - ``clknet_0__014236_`` to ``_014239_`` (the four mergers' fifth stage)
     - 19 each
     - 2 each
     - 27.2 to 31.9
     - 28.8 to 34.8
   * - ``clknet_leaf_43_core_clk`` (the mergers' tag clock)
     - 22
     - 8
     - 27.7
     - 36.9
   * - ``clknet_leaf_33_core_clk`` (the parser's ungated clock)
     - 30
     - 16
     - 26.9
     - 42.8
   * - ``clknet_leaf_6__014250_`` (copy gate 1)
     - 71
     - 16
     - 40.3
     - 51.5
   * - ``clknet_leaf_7__014249_`` (copy gate 0)
     - 71
     - 16
     - 38.3
     - 48.8

The copy gate's leaf now holds the level's worst clock-pin slew, 51.5 ps
against the 60 ps limit.

Run ``feco-3`` differs from ``feco-2`` only in the new flops' names, which
now escape their brackets as the start's do. Without that, sign-off's
extraction did not match 140 nets to the layout and its power run stopped
(run ``signoff-feco-1``).

.. list-table:: Stage figures (``build/feco/10_feco.rpt``), slack in ps at SS and FF on the stage's extraction
   :header-rows: 1

   * - figure
     - start
     - ``feco-1`` routed, repaired
     - ``feco-3`` routed, repaired
   * - setup func
     - 48.0
     - -72.4, 3.0
     - -90.2, 25.8
   * - setup shift
     - 4208.6
     - 4201.4, 4199.9
     - 4207.3, 4204.5
   * - hold func and shift
     - 6.5
     - 6.7, 6.8
     - 6.6, 6.7
   * - worst setup outside the change, func
     - 48.0
     - 48.0
     - 48.0

Sign-off
--------

Run ``signoff-feco-2`` (``signoff run signoff/gmm_slice_feco.toml`` on the
layout of ``feco-3``) passed every check but ``record``, which needs the
level's row in ``runs/signoff.csv``. Run ``signoff-feco-3``, the same with
``--record``, wrote it and ended ``SIGNOFF PASS``::

    PASS  bench        16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.042321 hold_slack_ns=0.005697 ... cell_power_mw=21.028
    SIGNOFF PASS gmm_slice_feco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Frozen check against the metal-only ECO (run ``signoff-feco-3``)
   :header-rows: 1

   * - figure
     - value
     - project's limit
   * - cells added
     - 494
     - 1,100
   * - cells removed
     - 0
     - fill only
   * - start cells resized
     - 0
     - 300
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 739
     - 2,500

The frozen check does not count fill, and an exception that matches no
change fails it, so ``[frozen]`` lists none (``make feco-frozen``).

``make feco-slack`` (``scripts/slack_compare.py``) compares the sign-off's
endpoint slacks with the metal-only ECO's sign-off in run ``release-6``. The new flops' group holds
every endpoint of a new flop and every endpoint whose worst path starts at
one. The rest holds all other endpoints, so it also holds paths through the
change's fan-in, and is the harder test of the 5 ps bound.

.. list-table:: Worst slack in ps, the metal-only ECO (release-6) and the functional ECO (signoff-feco-3)
   :header-rows: 1

   * - mode, corner
     - group
     - start
     - final
     - change
     - worst final endpoint
   * - func, SS setup
     - changed stage
     - 647.8
     - 42.3
     - -605.5
     - ``u_score_buffer.score_data[43]/D``
   * - func, SS setup
     - new flops
     - 
     - 201.9
     - 
     - ``stream_score_offset[13]/D``
   * - func, SS setup
     - rest
     - 52.4
     - 52.4
     - 0.0
     - ``u_lane_array.g_column[1].u_column.distance[29]/D``
   * - shift, SS setup
     - changed stage
     - 9433.1
     - 8827.6
     - -605.5
     - ``u_score_buffer.score_data[43]/D``
   * - shift, SS setup
     - rest
     - 4215.5
     - 4211.1
     - -4.4
     - ``u_passthrough.stage1_data[251]/SI``
   * - func and shift, FF hold
     - changed stage
     - 16.4
     - 42.0
     - +25.7
     - ``u_score_buffer.score_data[16]/D``
   * - func and shift, FF hold
     - new flops
     - 
     - 17.9
     - 
     - ``g_copy[0].copy_score_offset[4]/SI``
   * - func and shift, FF hold
     - rest
     - 5.5
     - 5.7
     - +0.2
     - ``u_passthrough.stage1_data[228]/D``

The level's worst setup is +42.3 ps, in the changed stage, and its worst hold
+5.7 ps, on a pass-through input as before. Outside the change setup moved by
0.0 ps in func and 4.4 ps in shift, within the 5 ps bound.

Power
-----

Run ``signoff-feco-3`` read 21.03 mW of cell power at the workload at SS
against the metal-only ECO's 20.97 mW (bound 22.4 mW), and 1.626 mW of
leakage against 1.621 mW (bound 1.80 mW). The split by class
(``make power-split``, ``runs/power_feco.rst``) puts the 0.056 mW in the 64
flops (+0.032 mW), 312 logic cells (+0.011 mW), 118 inverters and buffers
(+0.006 mW) and the clock tree's heavier leaves (+0.008 mW). Clock-pin slew
at TT went from 48.3 to 51.5 ps (limit 60 ps), and static IR drop is 2.02%.

Checks
------

On the layout of ``feco-3``:

- ``make feco-check``: 494 cells added, no start cell removed, resized or
  moved, 744 nets with other wiring than the start's (the router also moved
  neighbours), no cell added to or changed in the clock trees (730 tree
  cells); no withdrawn cell; no spare in use but the metal-only ECO's four;
  macros, pins, pass-through flops and outline where they were; SLVT 1.14%,
  exactly two pass-through stages on all 257 bits, core-clock port registers
  within 14.7 ps of their clock's mean at SS. ``make feco-check-selftest``
  sees six broken copies fail the limits, each by its own fault, and the
  spare check fail with one of the four spares left unnamed.
- ``make feco-scan-sim``: the eight chains hold 1,666 to 1,700 flops
  (within 2.1%), every new flop on a core-clock chain, and shift without
  error in phase and with the fabric clock skewed.
- ``make feco-bench`` and ``feco-reset-sim``: the twelve runs pass
  two-state and four-state on the patched sources, and
  ``feco-netlist-reset-sim`` passes all twelve four-state on the final
  netlist.
- ``make check-views`` on ``views/feco``: the LEF equals release 1.0's in
  outline and all 994 pins, the model agrees with the flat netlist in 1,884
  slacks at SS and FF, and two abutted copies meet the 257 pass-through
  paths.

Release
-------

Run ``release-7`` (``make release`` on a clean checkout of ``74da270``,
177 minutes) rebuilt all seven levels, found the functional ECO's final
DEF equal to ``feco-3``'s and the six released levels equal to their
releases' hashes, passed the splice's self-test and the level's own checks,
and ended ``SIGNOFF PASS`` on ``gmm_slice_feco`` with the release bars and
every recorded figure met again.

Not checked, and weaknesses
---------------------------

- The delta's constraints take the measured clock arrivals and a 40 ps
  allowance for wires, found on ``feco-1``. The stage's repair then closed
  the changed stage at +25.8 ps on the flow's extraction, which sign-off
  read as +42.3 ps. Without the repair the placed delta misses by 90.2 ps.
- The offset copies' clock leaves went from 55 to 71 sinks each, and one of
  them now holds the level's worst clock-pin slew (51.5 ps at TT, limit
  60 ps). The tree was left as it stood, as the ECO's limits require, so a
  later change that adds sinks there has 8.5 ps left.
- ``flow/feco_stage_timing.tcl`` reads the sign-off run's own copies of the
  sequential libraries, so ``make feco-measure`` needs the metal-only ECO's
  sign-off folder.
- The delta's synthesis script and the stage repeat set-up and report code
  of the released scripts, which stay unchanged so that the released levels
  keep their inputs.
- The bench allows twelve runs, so the offset's directed traffic is part of
  ``config``. Each of its four sections was seen to fail on broken copies of
  the RTL only when run as a case of its own, outside the project.
