Power recovery on the base
==========================

Release 1.3 takes the base's standard-cell power and leakage down by
implementation alone, and rebuilds the kit-update and metal-only ECOs on the
result. Every change sits behind the flow setting ``FLOW_POWER_PLAN``, which
the base's rules set to ``recovery`` and the grade's make clears, so that the
grade rebuilds to release 1.2's DEF and netlist (``make fast-unchanged``,
compared by sha256 after every change below).

Release 1.1's power
-------------------

Run ``release-3`` signed off release 1.1's three levels again at commit
``bc892e1``. ``scripts/power_split.py`` split its per-instance power at the
workload, at SS, into classes, units and flavours (``power_release11.rst``,
generated). The base's standard cells took 22.871 mW, the kit-update ECO's
23.201 mW:

.. list-table:: Release 1.1's base by class, mW (``release-3``)
   :header-rows: 1

   * - class
     - cells
     - total
     - leakage
   * - flops (all LVT)
     - 13,335
     - 12.368
     - 0.337
   * - clock tree
     - 984
     - 4.642
     - 0.040
   * - logic
     - 24,643
     - 3.109
     - 0.053
   * - repair and input buffers (9,193 of them synthesis's own)
     - 12,982
     - 2.461
     - 0.031
   * - clock gates and lockup latches
     - 187
     - 0.155
     - 0.004
   * - hold cells
     - 1,526
     - 0.126
     - 0.001
   * - spares
     - 780
     - 0.010
     - 0.010
   * - standard cells
     - 54,437
     - 22.871
     - 0.474

The lane array took 15.45 mW of it. Every flop was LVT, because the scan swap
mapped each one to ``SDFHx*_ASAP7_75t_L`` and layout barred the RVT scan
flops. The clock-pin slew at TT was 33.3 ps on the base and 34.8 ps on the
kit-update ECO.

Levers
------

Each lever was judged on a routed base with a partial sign-off (``--only
power,slack`` and, where named, ``clocks``) and on the kit-update ECO stage
built on it, whose ``frozen, C +10%`` column times the same layout with the
updated kit's extraction. Tree and hold cells are counted by
``scripts/hold_classes.py`` on the routed netlist.

.. list-table:: Levers on the base, one after the other
   :header-rows: 1

   * - figure
     - ``release-3``
     - ``power-1``: flops to RVT
     - ``power-2``: and the pipeline tree
     - ``power-3``: and power recovery on global routes
   * - cell power, mW
     - 22.871
     - 21.311
     - 20.655
     - not run
   * - leakage, mW (macros 1.418)
     - 1.892
     - 1.648
     - 1.621
     - not run
   * - setup at SS, sign-off extraction, ps
     - +56.4
     - +110.3
     - +54.3
     - +49.7 (flow)
   * - setup at SS, updated kit's extraction, ps
     - +47.9 (flow)
     - +100.4 (flow)
     - +48.0 (flow)
     - not run
   * - hold at FF, ps
     - +3.6
     - +4.0
     - +0.8
     - +6.9 (flow)
   * - tree cells
     - 984
     - 723
     - 637
     - 637
   * - hold cells
     - 1,434
     - 1,023
     - 689
     - not counted
   * - clock-pin slew at TT, ps
     - 33.3
     - 44.3
     - 47.5
     - not run
   * - SLVT, RVT share of cells
     - 0.8%, 68.0%
     - 1.7%, 89.1%
     - 1.1%, 89.9%
     - 1.1%
   * - flops at LVT, spares aside
     - 13,335
     - 529
     - 519
     - 519

``power-1`` (commit ``c66a019`` with ``FLOW_CLOCK_PLAN=released``) chose the
flops' flavour after global placement and scan stitching, before the tree and
hold repair (``flow/flop_flavour.tcl``). It times the placement with the
updated kit's layer RC, swaps each flop to the RVT cell of its footprint, and
swaps it back where a path through it falls under 45 ps: the placement read
setup 15 ps better than the routed layout of release 1.1, and the margin
stands 20 ps above that for the kit update and 10 ps for the tree. The fabric
domain (2,862 flops) and the loader (2,207) went first and all took RVT, then
8,191 of 8,262 core flops by slack. Placement repair took 442 of them back to
LVT on its own late paths, and the later repairs of ``power-1`` 10 more. The
four reset synchronizer flops and the 52 spare flops stay LVT. The flops' power
fell by 1.17 mW and the cells' leakage by half. The slower launch removed 411
hold cells, and the tree builder, unchanged, drew 261 fewer buffers for the
lighter clock pins. Clock gates and tree cells stay LVT, as the plan's review
asks.

``power-2`` (commit ``c66a019``) added the grade's pipeline plan for the
tree: built without the data paths, evened out, and with clock buffers ahead
of two launch gates where that saves hold cells. Tree power fell from 4.01 to
3.55 mW and hold cells from 1,023 to 689. The timing-driven tree of
``power-1`` had spent its skew on setup, so setup came back from +110.3 to
+54.3 ps, the same as release 1.1's. The leaves aim at the tree's 75 ps slew
at SS and drive up to 64 pins, which sign-off reads as 47.5 ps at TT; larger
leaves would pass the 54 ps bound that keeps the frozen tree under 60 ps at
the ECO levels, and would raise the flops' internal power with their slew,
so the clusters were left as the builder chose them.

Sign-off read the fabric's hold on ``power-2`` at +0.8 ps on a pass-through
input (``pt_in_data[175]`` into ``u_passthrough.stage1_data[175]``), where the
flow's routed repair had stopped at its 3 ps margin. The routed hold margin
is 6 ps under the recovery plan, and the hold cells rose by 4.

``power-3`` added ``repair_timing -recover_power`` on the global routes with
a 35 ps setup margin under the updated kit's layer RC. It rebuilt 65 cones of
logic and removed 21 cells, 1.7 um2, for no measurable gain: with no price on
power the repair trades only area, and most logic was already RVT from
synthesis. The step was taken out again, and the sizing lever was not pursued
further, since the two levers before it met every target with room.

The final base
--------------

Run ``power-4`` is ``make final``, ``make eco`` and ``make meco`` at commit
``c66a019``: the flops' flavour and the pipeline tree of ``power-2``, with
the 6 ps routed hold margin. The kit-update ECO (``eco-r13-1``) read setup at
+48.0 ps under the updated kit's extraction, so its repair up to the 22 ps
margin did not act. It removed and added as many cells as in release 1.1
(38 and 76) and resized 247 (252), and its generated list of removed cells
came out unchanged. On a scratch copy of the stage with a 60 ps margin the repair
took setup from +48.0 to +59.3 and then +60.0 ps in two rounds, which shows
the branch at work. The metal-only ECO (``meco-r13-1``) took the same four
spares as in release 1.1, whose distances were 0.8, 13.2, 11.4 and 3.8 um:

::

   merger  replaced gate   master   spare                   master   distance
   0       _054341_        NOR2x1   spare_x11_y03_nand2x1   NAND2x1    0.3 um
   1       _054542_        OR2x2    spare_x09_y04_and2x2    AND2x2    12.6 um
   2       _054625_        OR2x2    spare_x10_y04_and2x2    AND2x2    11.6 um
   3       _054705_        NOR2x1   spare_x09_y04_nand2x1   NAND2x1    3.8 um

The changed paths through each carry keep +160.0 to +193.5 ps of setup and
+64.7 ps of hold or more under the raised capacitance, against the 60 ps that
the plan keeps for them.

Run ``signoff-r13-1`` signed off the three levels one after the other with
``--record`` and wrote their figures to ``signoff.csv``:

::

   SIGNOFF PASS gmm_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gmm_slice_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS gmm_slice_meco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  goals        9 of 9 items passed
     gmm_slice:      power_mw=76.754 setup_slack_ns=0.054288 hold_slack_ns=0.004555 cell_power_mw=20.654
     gmm_slice_eco:  power_mw=77.093 setup_slack_ns=0.052437 hold_slack_ns=0.005503 cell_power_mw=20.971

.. list-table:: The three levels against release 1.1's (``signoff-r13-1`` and ``release-3``)
   :header-rows: 1

   * - figure
     - ``gmm_slice``
     - ``gmm_slice_eco``
     - ``gmm_slice_meco``
   * - cell power, mW (at most 22.4)
     - 20.654 (22.871)
     - 20.971 (23.201)
     - 20.972 (23.202)
   * - leakage, mW (at most 1.80)
     - 1.621 (1.892)
     - 1.621 (1.892)
     - 1.621 (1.892)
   * - setup at SS, ps (at least 20)
     - +54.3 (+56.4)
     - +52.4 (+54.5)
     - +52.4 (+54.5)
   * - fabric setup at SS, ps
     - +244.8 (+301.6)
     - +224.6 (+286.4)
     - +224.6 (+286.4)
   * - hold at FF, ps
     - +4.6 (+3.6)
     - +5.5 (+4.7)
     - +5.5 (+4.7)
   * - clock-pin slew at TT, ps (base at most 54, ECOs 60)
     - 47.5 (33.3)
     - 48.3 (34.8)
     - 48.3 (34.8)
   * - tree and hold cells (at most 1,795 on the base)
     - 1,330: 637 and 693 (2,418)
     - 1,330
     - 1,330
   * - SLVT share
     - 1.08%
     - 1.1%
     - 1.1%

The power split of the three levels by class, unit and flavour against
release 1.1's base is ``power_release13.rst`` (``make power-split
POWER_BEFORE=...``, generated; its first column group is ``release-3``'s
base, whose build lay in ``/var/cache/gmm-release/r12``). The flops gave
1.19 mW and the tree 1.10 mW. The lane array fell from 15.45 to 13.95 mW and
the loader from 0.82 to 0.68 mW. The cells' leakage fell from 0.47 to 0.20 mW,
the flops' from 0.34 to 0.06 mW. The ECO levels add 0.32 mW of switching power for
the kit's capacitance, as in release 1.1.

.. image:: ../doc/images/gmm_slice_routed.png
   :width: 600

The routed base of ``power-4`` (``make routed-picture``): the same floorplan
as release 1.1's.

The project's own checks passed on ``power-4``: the floorplan check (eight
chains of 1,666 to 1,667 flops), the implementation check (SLVT 1.08%, two
pass-through stages on all 257 bits, port registers within 14.4 ps of the
core mean at SS and 9.8 ps of the fabric's, loader gap 47.8%, 780 spares
unused), the scan shift through every chain, the four-state reset runs, the
kit-update and metal-only ECO checks, and the views' checks (LEF against
release 1.0's, SS and FF models against flat timing, two abutted copies).
Every self-test of these checks failed its broken copy on the same build.

``make release`` on a clean checkout of ``cadaa35`` (run ``release-4``)
rebuilt the four levels, found the grade's final DEF and netlist equal to
release 1.2's, and ended ``SIGNOFF PASS`` on each with the release bars and
every figure of ``signoff-r13-1`` met again (``record`` 27 of 27 on each
level).

Not checked
-----------

- The lever runs ``power-1`` to ``power-3`` had partial sign-off runs only
  (power, slack and, for ``power-1`` and ``power-2``, clocks); ``power-3``
  had none.
- The ECO stage's kit timing of ``release-3`` (+47.9 ps) and of the levers
  is the flow's extraction, not sign-off's.
- Logic was not swapped to RVT after routing, and no price on power was
  given to the repair.

