Clock-tree and hold cells at four frames per fetch
==================================================

The three-frame layout of ``signoff-full4`` held 56,526 cells, of which 13,684
were hold buffers and 551 clock-tree cells. The first four-frame layout,
``route-f4-1`` (the same flow on the four-frame RTL), held 66,930 cells with
15,355 hold buffers. ``scripts/hold_classes.py`` sorts every hold buffer of a
routed netlist by the end pins that it reaches: scan-in pins fed from a flop
on the same clock net before the tree was built (one clock-gate group), or on
another net of the same clock, or of the other clock; register pins fed from
an input port, SRAM input pins, and the other register pins (functional).

.. list-table:: Hold buffers by class (buffers / end pins)
   :header-rows: 1

   * - class
     - ``signoff-full4`` (F = 3)
     - ``route-f4-1``
     - ``route-f4-2``
     - ``route-f4-3``
     - ``route-f4-5`` (frozen)
   * - shift link within one gate group
     - 2,677 / 3,137
     - 3,133 / 3,807
     - 68 / 65
     - 99 / 94
     - 29 / 32
   * - shift link across gate groups
     - 7,987 / 7,115
     - 9,131 / 8,127
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - shift link across clocks
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - port path
     - 1,688 / 592
     - 1,767 / 586
     - 1,191 / 579
     - 643 / 582
     - 563 / 561
   * - SRAM input
     - 58 / 58
     - 50 / 50
     - 72 / 90
     - 0 / 0
     - 0 / 0
   * - functional path
     - 1,274 / 769
     - 1,274 / 666
     - 2,010 / 1,516
     - 1,394 / 1,358
     - 522 / 556
   * - all hold buffers
     - 13,684
     - 15,355
     - 3,341
     - 2,136
     - 1,114
   * - clock-tree cells
     - 551
     - 627
     - 927
     - 980
     - 681
   * - clock-tree and hold cells
     - 14,235
     - 15,982
     - 4,268
     - 3,116
     - 1,795
   * - cells
     - 56,526
     - 66,930
     - 55,325
     - 54,327
     - 52,852

The runs, each from the same placement except ``route-f4-1``:

- ``route-f4-2``: chains stitched one clock-gate group at a time, with a
  lockup latch (``DLLx1``) wherever the clock net changes along a chain, 94 in
  all; hold repaired with no margin on estimates, then once more on extracted
  wires in a new stage after detailed routing. The shift links across groups
  vanished, and the links within a group kept only 68 buffers, since the SI
  pin's hold is met by clock-to-output on one leaf.
- ``route-f4-3``: the HB delay cells freed for hold repair (the platform bars
  every xp cell), tree skew bounded at 20 ps in place of 40, and shift-mode
  hold from the fabric clock to the core clock left unchecked. That last one
  removed the 250 buffers on the parser's ``hold_data`` inputs, which only
  shift mode timed: there every flop takes SI, and no chain crosses from the
  fabric domain into the core domain. The lockup latches had each taken a
  tree branch of their own (86 single-sink buffers).
- ``route-f4-4a`` to ``route-f4-4g`` (trials on that placement): lockup
  latches hung on their launching flop's leaf after the tree (681 tree
  cells, against 980), skew bounds of 40 and 20 ps (40 left 2,521 functional
  buffers, 20 left 2,099), a tree built without timing (worse, 2,252), and the
  finding that decided the rest. The router's log showed it::

      [INFO RSZ-9495] 1406 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area
      [INFO RSZ-0032] Inserted 1301 hold buffers.

  Any margin from 0 up pads every narrow end, and on extracted wires a margin
  of 3 ps padded 1,521. Of the functional and port buffers left in
  ``route-f4-4b``, a sample of one in four showed hold slack of 15 to 40 ps at
  FF through the buffer, so most were not needed. Estimates now take a margin
  of -0.5 ps, and the stage on extracted wires repairs only the ends under
  3 ps (``-hold_missed_only``), which left 1,563 hold buffers.
- ``route-f4-5``: the SRAM clocks may hang on the root net as well. Before,
  the east banks and score macros found no ungated net within reach that led
  the registers by the planned 60 ps, and led by only 11 to 27 ps at the tree
  stage, which cost 85 to 345 buffers at their inputs.

In ``route-f4-5`` the SRAM clock pins lead the core registers' mean by 51.8 to
101.9 ps at SS (25.6 to 72.0 ps at FF), and no SRAM input has a hold buffer.
Two banks of set 1 east and the score macros sit farthest from the root and
lead by less than the 60 ps aimed at. The root's longer wires delay the whole
core tree by about 18 ps, and the parser's bank write-data registers are
clocked up to 57 ps after the mean, which the repair chose over buffers at the
banks' inputs, so the core clock's skew reads 50.4 ps at SS. Setup keeps
93.9 ps in the flow's extraction, and the port registers stay within 13.4 ps
of the mean.

The 561 port paths keep one delay cell each. A budget of 0 ps after the mean
clock arrival leaves the neighbour's data no hold time at all, and the port
register's clock arrives late by up to 13 ps, with 8 ps of uncertainty, the
5% derates and a hold time of 5 to 7 ps on top, so about 25 ps must come from
the path inside the block.

Not measured here: whether the buffers that the estimates' stage still adds
are each needed at sign-off. Hold slack is taken from sign-off runs.
