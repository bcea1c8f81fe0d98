Clock tree and hold cells of the 1.2 GHz grade
==============================================

The grade as first built (run ``fast-tree-0``, ``make fast-final`` at
``3dce4a7``) closed at +36.5 ps setup and +5.6 ps hold, but carried 1,004
clock-tree cells and 2,757 hold buffers, against 984 and 1,434 in release
1.1's base. ``make clock-arrivals STAGE=...`` (``make fast-clock-arrivals``
for the grade) writes every register's, clock gate's and SRAM clock pin's
arrival at SS and FF with its leaf and gate, and the worst setup and hold
path into every register and macro pin with the hold buffers in front of it.
``scripts/clock_compare.py`` compares two or three such dumps by unit and
pipeline stage and sorts the hold-buffered ends by launch and capture group
and by clock gate. The tables below come from it, with ``--merge-columns``,
on the dumps of the runs named. All arrivals are the mean of early and late,
as the clock figures take them.

Release 1.1 against release 1.0
-------------------------------

The base's extra hold buffers sit on short copies from the parser's hold
registers into its bank write data and correction table. In release 1.0
the four parser gates (hold, both table halves and write) hang on one leaf
net, so their registers arrive within 6 ps of each other at FF and none of
these copies needs a buffer. In the base the hold gate hangs on another leaf,
which at the tree step reaches it 16 to 23 ps before the table and write
gates, so at the final layout the hold registers launch 8 to 14 ps ahead of
their capture registers at FF.

.. list-table:: Hold buffers of the base by launch and capture registers (7_final, FF)
   :header-rows: 1

   * - transfer
     - release 1.0
     - release 1.1
     - capture less launch, release 1.1
   * - parser hold to bank write data
     - 0
     - 279
     - +13.9 ps
   * - parser hold to correction table
     - 0
     - 133
     - +8.5 ps
   * - operand select capture to select
     - 239
     - 164
     - +3.5 ps
   * - frame buffer stage to slots
     - 91
     - 6
     - +3.0 ps

These four transfers account for 252 of the 314 buffers that the base adds
in front of register pins.

The copies that a tree hits depend only on which leaf nets its gates land
on, which is why the count swings between close placements, as the
spare-cell record found.

The grade
---------

The tree builder is timing-driven by default. On the grade it reported a
core skew of 14.1 ps, while the timer at the tree step put whole gated
branches far apart at SS: the gates of the lane columns' stages 0 to 8, of
the frame buffer and of the operand select's frame capture 16 to 24 ps
before the core mean, and those of the mergers, the parser's table and
copies, the score buffer and the columns' score stage 30 to 40 ps after it.
Behind any one gate the registers lay within 9 ps of each other. Every short
transfer from one branch into another then needed padding.

.. list-table:: Hold-buffered ends of the grade by launch and capture group (7_final, FF)
   :header-rows: 1

   * - launch and capture
     - ends
     - hold buffers
     - capture less launch
   * - parser table to its two copies
     - 1,024
     - 813
     - +5.6 ps
   * - operand select capture to select
     - 315
     - 420
     - +9.9 ps
   * - lane input to absolute difference
     - 133
     - 178
     - +7.1 ps
   * - parser hold to table
     - 183
     - 124
     - +5.7 ps
   * - parser bank write to the banks
     - 94
     - 88
     - -30.2 ps
   * - lane array to score stage, score stage to merger, within the sequencer
     - 78
     - 118
     - +39.5 to +42.2 ps

The spread is made at the tree step. Between the tree step (placement
estimates) and the final layout (extracted wires), each unit and stage moved
by at most 9 ps on the mean with a standard deviation of 6 ps or less, in
release 1.0, the base and the grade alike. Routing moves the mergers, the
parser's table and copies and the score buffer 6 to 9 ps earlier against the
rest. Of the grade's hold buffers, 2,174 went in at the tree step and 582
at global route.

Fix
---

Both steps run only for the grade, through ``FLOW_CLOCK_PLAN=pipeline`` in
its make variables. The released levels keep the timing-driven tree.

The tree is built without regard to the data paths and then evened out by
skew alone. At the tree step the core registers span 270.2 to 303.1 ps at
SS (32.9 ps, standard deviation 7.2 ps) against 254.6 to 324.4 ps (69.8 ps,
24.7 ps), the branch means lie between -8.8 and +11.8 ps of the core mean,
and hold repair at the tree step inserts 1,338 buffers instead of 2,174 (run
``fast-tree-1``). The copy from the parser table needs no buffer any more.

The transfers left are copies between gates that the even tree still clocks
a little apart, such as the operand select's frame capture into its select
registers (+7.9 ps at FF, 301 buffers). ``flow/gate_skew.tcl`` runs after
the setup repair of the tree step. It counts the ends that miss hold at FF
by launching and capturing gate, and for each pair with at least eight it
puts a clock buffer in front of the launching gate, one at a time, while the
hold cells that the repair would need fall and the paths that the gate
launches keep 40 ps of setup slack at SS. Gates of port registers are left
alone. On the grade it moved the frame capture gate (133 ends, launched
paths at +249.4 ps) and the lane array's constant gate (16 ends), which
turned the frame capture into select transfer to -6.4 ps and took it from
301 hold buffers to 8 (run ``fast-tree-4``). Hold repair at the tree step
then inserts 1,096 buffers.

.. list-table:: Lines of ``build/fast/layout/cts.log`` from ``fast-tree-4``

   * - ``gate skew: 2715 hold cells needed before``
   * - ``gate skew: u_operand_select.u_frame_gate.u_icg one buffer later for 133 ends into u_operand_select.u_select_gate.u_icg, 2444 hold cells needed, launched setup 249.4 ps``
   * - ``gate skew: u_lane_array.u_constant_gate.u_icg one buffer later for 16 ends into u_lane_array.u_constant_move_gate.u_icg, 2412 hold cells needed, launched setup 263.1 ps``

.. list-table:: Before and after (flow reports and ``scripts/hold_classes.py`` on 7_final)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 base
     - grade, ``fast-tree-0``
     - grade, ``fast-tree-1``
     - grade, ``fast-tree-4``
   * - run
     - ``make final`` at ``a7c067a``
     - ``make final`` at ``3dce4a7``
     - ``make fast-final`` at ``3dce4a7``
     - ``make fast-final`` at ``df628fd``
     - ``make fast-final`` at ``c4979dc``
   * - setup WNS (SS)
     - +93.9 ps
     - +50.1 ps
     - +36.5 ps
     - +30.1 ps
     - +85.1 ps
   * - hold WNS (FF)
     - +4.3 ps
     - +5.8 ps
     - +5.6 ps
     - +4.3 ps
     - +5.6 ps
   * - core skew, SS (FF)
     - 50.4 (43.6) ps
     - 37.1 (35.0) ps
     - 58.4 (52.0) ps
     - 33.4 (28.6) ps
     - 46.4 (30.8) ps
   * - port registers, farthest from the mean (SS)
     - 13.4 ps
     - 19.2 ps
     - 31.2 ps
     - 13.5 ps
     - 13.9 ps
   * - SRAM clock lead on the core mean, SS
     - 51.8 to 101.9 ps
     - 62.0 to 87.9 ps
     - 36.6 to 99.5 ps
     - 67.8 to 115.7 ps
     - 67.5 to 116.5 ps
   * - clock-tree cells
     - 681
     - 984
     - 1,004
     - 962
     - 964
   * - hold buffers, functional (end pins)
     - 522 (556)
     - 829 (891)
     - 2,014 (1,838)
     - 872 (772)
     - 486 (489)
   * - hold buffers, port paths
     - 563
     - 578
     - 583
     - 620
     - 591
   * - hold buffers, SRAM inputs
     - 0
     - 4
     - 108
     - 0
     - 0
   * - hold buffers, shift links
     - 29
     - 23
     - 52
     - 31
     - 20
   * - hold buffers, all
     - 1,114
     - 1,434
     - 2,757
     - 1,523
     - 1,097
   * - clock-tree and hold cells
     - 1,795
     - 2,418
     - 3,761
     - 2,485
     - 2,061

Before the fix a parser copy register on a port path lay 31.2 ps from the
mean, over the 30 ps that the plan allows port registers. The grade's core
skew rises again in ``fast-tree-4`` because the frame capture registers are
now clocked 21 ps after the core mean on purpose, and the SRAM reads into
them gain that time. Each merger spans 16.2 to 19.9 ps
at SS and lane columns 0, 1 and 3 span 15.6 to 20.6 ps (47.2 to 51.9 ps
before). Column 2 spans 28.1 ps.

The base's ``build/layout/7_final.def`` has the sha256
``8ef3cacae23ede7e75f7a3a7581d970ebbead36f8477b17f9cf3ab81003276b4``
from ``make final`` at ``3dce4a7`` and again from a clean layout at
``df628fd`` and at ``c4979dc``.

Not taken
---------

In ``fast-tree-2`` the launching gates were moved before the setup repair of
the tree step. Hold buffers fell to 1,241, but the repair then found nothing
to mend and left the cells as placed, and the decoder input ``scr_ready``
reached the score buffer's output gates with +2.6 ps of setup in the flow.
In ``fast-tree-3`` the gates were moved after the setup repair, with the
gates of port registers included. The frame buffer's input gate and the
stage 2 gate of lane column 2 moved as well, and the grade closed at
+70.8 ps setup with 1,156 hold buffers, but an input register of the frame
buffer lay 29.3 ps from the mean at SS, next to the 30 ps limit. The two
extra moves gained little: the transfers behind them kept 127 and 79 hold
buffers at -2.7 and -5.4 ps, the transfers into lane column 2's stage 2 rose
from 9 to 61 buffers, and the frame buffer's port inputs from 65 to 128.
Gates of port registers have stayed since then. Lane column 2's stage 2 gate holds
the head of a scan chain, so its transfer into stage 3 (181 buffers at
+12.9 ps) and the frame buffer's input to stage copy (74 buffers at
+13.4 ps) are still padded.

Not checked
-----------

Sign-off was not run on any of these layouts, and the figures are the
flow's. The grade's setup WNS moved between +2.6 and +85.1 ps across these
runs with the setup repair's choices on paths that the tree did not touch,
and no run was repeated with another seed, so the setup margin of
``fast-tree-4`` rests on one run. The fabric tree is unchanged, and the
591 port-path hold buffers (framer and pass-through inputs, 256 each) are
about the same as in every release. The SRAM clocks lead the core mean by
up to 116.5 ps at SS in the grade, since the untimed tree offers fewer early
nets near the macros. That lead was not brought back to the 60 ps aim, and
its cost on the SRAM input paths was not measured. ``flow/stage_slack.tcl``
picks the decoder ports' reference register before extraction, and on the
grade's final layout that register lies about 25 ps from the mean, so its
decoder figures were not used here.
