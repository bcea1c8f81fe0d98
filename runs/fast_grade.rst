The 1.2 GHz grade
=================

``gmm_slice_fast`` is the revised sources of release 1.1 at four frames per
fetch, built from synthesis on with the updated kit (withdrawn cells barred,
M1 to M7 capacitance +10% in every stage's layer RC and in the extraction
rules) and constrained at an 833 ps core clock with 25 ps of setup
uncertainty. Its outline is read from release 1.0's LEF, and its floorplan,
grid and spare islands are the base's. This record follows the grade from its
first synthesis to sign-off.

First synthesis and placement
-----------------------------

Run ``fast-1`` (``make fast-place``, then ``make fast-final``, commit
``3dce4a7``) synthesized the unchanged revised sources at 833 ps. Synthesis
met the tighter clock with faster structures at little cost in area:

.. list-table:: Cell area against the drop-in outline
   :header-rows: 1

   * - figure
     - base (943 ps, ``signoff-r11-1``)
     - grade (833 ps, ``fast-1``)
   * - synthesized cells
     - 47,602
     - 49,483
   * - synthesized cell area
     - 7,614.7 um2
     - 7,779.0 um2
   * - scan netlist (the floorplan's figure)
     - 8,586.5 um2
     - 8,750.8 um2, limit 8,930
   * - starting utilization of the 257.04 x 128.52 um core
     - 52.0%
     - 52.5%
   * - cells after placement
     - 50,072
     - 52,171 (738 SLVT)

The floorplan log and the floorplan check show the macros, the bank row, the
fences and the pins at the base's places, and the spare islands at the base's
grid squares.

.. image:: ../doc/images/gmm_slice_fast_placed.png
   :width: 600

The placed grade (``make fast-picture``): the same placement serves every
later run of the grade, since the tree and routing changes come after it.

``make stage-slack`` on the placed grade (placement estimates, ideal clocks)
and on the routed grade (the flow's extraction with the kit's rules, the tree
propagated):

.. list-table:: Worst setup slack at SS by pipeline stage, ps
   :header-rows: 1

   * - stage
     - base, routed at 943 ps
     - grade, placed
     - grade, routed (``fast-3``)
   * - lane input
     - 284.5
     - 247.0
     - 188.3
   * - absolute difference
     - 66.9
     - 76.6
     - 79.9
   * - square rows
     - 172.5
     - 122.6
     - 111.4
   * - square add
     - 182.7
     - 138.8
     - 98.0
   * - products
     - 151.5
     - 92.5
     - 81.9
   * - column sum
     - 172.5
     - 136.0
     - 110.9
   * - accumulate
     - 183.3
     - 149.3
     - 147.0
   * - distance add
     - 50.1
     - 82.8
     - 48.4
   * - distance shift
     - 124.6
     - 74.5
     - 110.1
   * - score
     - 147.9
     - 77.5
     - 82.3
   * - log-add difference
     - 53.2
     - 85.9
     - 56.5
   * - log-add magnitude
     - 156.2
     - 105.3
     - 99.0
   * - log-add table read
     - 134.1
     - 106.3
     - 100.4
   * - log-add interpolation
     - 159.8
     - 116.1
     - 97.5
   * - log-add final add
     - 139.9
     - 58.3
     - 53.1
   * - operand select
     - 212.5
     - 206.8
     - 180.6
   * - frame buffer
     - 59.0
     - 134.2
     - 82.2
   * - sequencer
     - 113.9
     - 107.0
     - 33.2
   * - score buffer
     - 70.1
     - 95.1
     - 96.4
   * - parameter parser
     - 85.1
     - 113.1
     - 62.4

Every stage keeps at least 33 ps. The plan had moved release 1.1's stage
slacks by the 107 ps that the period and its uncertainty lose, and so
expected six stages to fail. That holds only for the same netlist: synthesized
for 833 ps, the stages that were short got faster structures, and most of the
stages that had slack at 943 ps gave some of it back. At placement the
distance add gained 33 ps on the base's routed figure and the log-add
difference 33 ps, while the square add lost 44 ps and still kept 139 ps. The
routed grade's worst stage is the sequencer's, through the decoder input
``req_valid`` (below).

The log-add loop closes through five registers, so its stages are summed
merger by merger:

.. list-table:: Log-add loop, worst slack of each stage and their sum, ps
   :header-rows: 1

   * - run
     - difference
     - magnitude
     - table read
     - interpolation
     - final add
     - sum, worst merger
   * - base routed, 943 ps (merger 2)
     - 53.2
     - 156.2
     - 134.1
     - 170.4
     - 157.8
     - 671.7
   * - grade placed (merger 0)
     - 155.7
     - 143.7
     - 110.3
     - 116.1
     - 58.3
     - 584.2
   * - grade routed, ``fast-3`` (merger 0)
     - 116.8
     - 138.2
     - 120.5
     - 97.5
     - 53.1
     - 526.1

The loop is closed as a whole with 526 ps to spare and no stage below 53 ps,
without a change of its logic. Its 7,378 gates (the fan-in of the five stages'
registers in all four mergers) hold 222 SLVT cells, 3.0%, which repair chose.

The decoder links' control inputs have 833 - 25 - 380 = 428 ps inside the
block for their internal path and setup:

.. list-table:: Decoder inputs, internal path plus setup at SS, ps (budget 428)
   :header-rows: 1

   * - input
     - base routed, 943 ps (budget 535)
     - grade placed
     - grade routed (``fast-3``)
     - setup arc of the SS model, slowest slew: release 1.1 / grade
   * - ``frm_valid``
     - 476
     - 291
     - 346
     - 236 / 93
   * - ``frm_last``
     - 442
     - 294
     - 318
     - 213 / 66
   * - ``req_valid``
     - 416
     - 309
     - 395 (106 ps of it a hold cell)
     - 195 / 160
   * - ``scr_ready``
     - 453
     - 284
     - 331 (into a clock-gate enable)
     - 239 / 78

The arcs that the design review read from release 1.1's model came from
logic synthesized for 943 ps, which took its time. At 833 ps the same logic
leaves every decoder input at least 118 ps of slack at placement, and neither
the logic nor a wire or clock-gate leaf is at fault. ``frm_valid`` and
``frm_last`` are therefore not registered at the boundary, and the score
output's select after ``scr_ready`` keeps its logic. The grade has no RTL
change of its own: ``fast/`` holds no patch, and ``make fast-sources`` gives
the revised sources unchanged. In the routed grade ``req_valid`` keeps 33 ps
(the block's worst setup path in the flow, +42.1 ps at sign-off): its branch
into the sequencer's release registers carries an HB4xp67 of 106 ps, put in
by hold repair at the tree step for the input's zero minimum delay.

The remaining levers of the plan (adder architectures by placed slack, LVT on
the lane and merger arithmetic, SLVT counted after each repair, timing-driven
placement with compact lane columns) were not needed for setup: synthesis
chooses the adders for the clock, repair uses SLVT on 1.2 to 1.7% of the cells,
and placement is timing-driven as in the base.

First routed layout and the port budgets' reference register
-------------------------------------------------------------

``fast-1`` routed with setup +36.5 ps and hold +5.6 ps in the flow. Sign-off's
timing items on it (``signoff run --only slack,electrical,clocks,sdc,constrained``)
passed every item but hold, by 0.4 ps at FF:

::

   fail hold/func/FF: -0.000429 ns (at least 0), scr_ready to u_score_buffer.out_data[63]$_DFF_P_/D;
     2 of 27845 endpoints miss, by 0.000553 ns in all

The constraints' port delays count from the register whose clock arrives
nearest the mean, which the constraints pick when they are read. The flow read
them before it had extracted the stage's wires, and picked
``u_score_buffer.score_data[20]`` (169 ps at FF on the extracted layout),
while sign-off, reading the extracted layout, picked
``u_lane_array.g_column[2].u_column.quad_carry[0][20]`` (146 ps). The flow
therefore saw that path with +23.9 ps of hold and did not repair it. With
``FLOW_REFERENCE_ON_WIRES`` the route stage estimates and the repair and final
stages extract before the modes are read. The base is built without it and
rebuilds to the same DEF and netlist at every stage.

.. list-table:: Before and after the reference on wires
   :header-rows: 1

   * - figure
     - ``fast-1`` (``3dce4a7``)
     - ``fast-2`` (``d01e7d1``)
   * - setup WNS at SS, flow
     - +36.5 ps
     - +76.2 ps
   * - hold WNS at FF, flow
     - +5.6 ps
     - +5.7 ps
   * - sign-off setup at SS, core clock
     - +45.5 ps
     - +78.5 ps
   * - sign-off hold at FF
     - -0.4 ps
     - +5.4 ps
   * - hold buffers
     - 2,757
     - 2,175
   * - cells besides the spares
     - 57,114
     - 56,539

Clock tree and hold
-------------------

At ``fast-2`` the grade carried 1,004 clock-tree cells and 2,175 hold
buffers against release 1.1's base's 984 and 1,434, and a port register
(a scan chain's last flop, ``u_loader.u_parser.g_copy[0].copy_slots[1]``)
31.5 ps from the core mean at SS, over the project's 30 ps. The tree record
(``fast_clock_tree.rst``) compares release 1.0's, release 1.1's and the
grade's trees register by register. The timing-driven tree builder had put
whole gated branches up to 60 ps apart, and hold repair padded every short
transfer between them. The grade's tree is now built without the data paths
and evened out, and the launch gates of the two transfers that still needed
many hold cells get clock buffers ahead of them (``FLOW_CLOCK_PLAN=pipeline``).

Run ``fast-3`` (``make fast-final`` at ``b20af6a``) takes both that and the
reference on wires:

.. list-table:: The grade before and after the tree planned for the pipeline
   :header-rows: 1

   * - figure
     - ``fast-2``
     - ``fast-3``
     - release 1.1 base
   * - sign-off setup at SS, core / fabric clock
     - +78.5 / +302.5 ps
     - +42.1 / +305.5 ps
     - +56.4 / +301.6 ps
   * - sign-off hold at FF, core / fabric clock
     - +5.4 / +5.8 ps
     - +5.8 / +0.9 ps
     - +6.5 / +3.6 ps
   * - setup WNS at SS, flow
     - +76.2 ps
     - +33.4 ps
     - +50.1 ps
   * - core skew at SS, registers
     - 61.3 ps
     - 47.3 ps
     - 37.1 ps
   * - port registers, farthest from the mean at SS
     - 31.5 ps
     - 14.0 ps
     - 19.2 ps
   * - SRAM clock pins ahead of the core mean at SS
     - 34.3 to 100.1 ps
     - 68.9 to 115.9 ps
     - 62.0 to 87.9 ps
   * - clock-tree cells
     - 1,004
     - 964
     - 984
   * - hold buffers (functional, port, SRAM, shift)
     - 2,175 (1,468, 582, 84, 41)
     - 1,099 (486, 591, 0, 22)
     - 1,434 (829, 578, 4, 23)
   * - cells besides the spares
     - 56,539
     - 54,796
     - 53,652
   * - SLVT
     - 1.65%
     - 1.16%
     - 0.76%

The core skew of ``fast-3`` is larger than the tree's own on purpose: the
operand select's frame capture registers are clocked about 21 ps after the
core mean, and the SRAM reads into them gain that time. The worst setup path
of ``fast-3`` is a different one from that of ``fast-2``; the tree record
notes that setup at the flow's final stage moved by tens of ps between runs
on paths that the tree did not touch, through the repairs' choices. At
+42.1 ps the grade keeps more than the uncertainty's worth of margin on a
period 110 ps shorter than the base's.

The fabric clock's hold at FF is the thinnest figure, +0.9 ps from
``pt_in_data[106]`` into the first pass-through stage. It is a port path
whose hold depends on the reference register that the constraints pick for
the fabric clock, 9 ps ahead of the fabric registers' mean at FF, and the
flow, which saw +3.2 ps there, repaired it to its routed margin of 3 ps.

Sign-off
--------

.. image:: ../doc/images/gmm_slice_fast_routed.png
   :width: 600

The routed grade of ``fast-3`` (``make fast-routed-picture``).

Run ``signoff-r12-1`` (``signoff run signoff/gmm_slice_fast.toml --record``
on the layout of ``fast-3``) ended ``SIGNOFF PASS`` with 29 checks passed and
wrote the grade's figures to ``signoff.csv``:

::

   figures: ... synth_cells=49483 die_area_um2=33872 core_area_um2=33035 cell_area_um2=9374.4
     power_mw=89.401 period_ns=0.833 setup_slack_ns=0.04205 hold_slack_ns=0.000914
     max_delays_ns=0.833 scoring_efficiency=0.99575 frame_scores_per_ns=0.9563 core_aspect_ratio=2
   PASS  ir           2 of 2 items passed
           drop/VSS: 2.2938 % (at most 3), 14.5 mV at g_set[1].u_east.g_half[1].u_bank.u_macro
   PASS  drc          3 of 3 items passed
           note: the deck ran on 73 of the die's 364 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85); control: 95 % (at least 70)
   SIGNOFF PASS gmm_slice_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make release`` on a clean checkout of ``bc892e1`` (run ``release-3``)
rebuilt the grade with the other three levels and met every one of these
recorded figures again under the release bars.

The two mutants that survive are those of the released levels (the east bank
pair's extra read, caught only by the project's bank-read check, and the
parser's ``score_set``, taken as equivalent without proof). The project's own
checks passed on the same layout: the floorplan check (52.5% starting
utilization, eight chains of 1,666 to 1,667 flops), the implementation check
(SLVT 1.16%, two pass-through stages on all 257 bits, port registers within
14.0 ps of the core mean at SS, loader gap 48.1%), the scan shift through
every chain, the four-state reset runs at 0.833 ns, no withdrawn cell and no
spare in use, the floorplan equal to the base's and the spare islands within
1.4 um of the base's, and the views' checks (LEF against release 1.0's, the
SS and FF models against flat timing, two abutted copies).

Power at the workload
---------------------

Sign-off's power check times the workload run's activity at SS, as the IR
check takes it. ``scripts/power_summary.py`` sums its per-instance figures:

.. list-table:: Power at SS at the workload, mW (``signoff-r11-1`` for the base, ``signoff-r12-1`` for the grade)
   :header-rows: 1

   * - level
     - cells, internal
     - cells, switching
     - cells, leakage
     - cells, total
     - macros, total
   * - base, 1.06 GHz
     - 14.240
     - 8.157
     - 0.474
     - 22.871
     - 33.103
   * - grade, 1.2 GHz
     - 15.671
     - 9.519
     - 0.480
     - 25.670
     - 37.330

The cells' dynamic power rises by 12.5%, in step with the clock (13.2%), and
their leakage by 1.3%, with SLVT on 1.16% of the cells against 0.76%. The
macro figures rest on their Liberty views and are estimates. Sign-off's
``power_mw`` (78.97 and 89.40 mW) adds the macro power of the limits (23.0
and 26.4 mW) to these sums.

Not checked
-----------

- The grade's views were checked like the other levels', but not used in a
  chip-level run.
- Setup at the flow's final stage moved by tens of ps between runs with
  different trees, on paths that the tree did not touch (tree record). The
  figures above are those of one layout, which rebuilds exactly at the flow's
  fixed thread counts.
- The fabric clock's hold at FF keeps 0.9 ps.
