Spare cells in the base
=======================

Run ``spares-1`` built the base of release 1.1 (layout of commit
``06874c2``) from the frozen RTL to GDS with spare islands added after
global placement, then the kit-update ECO on it. The flow's reports, the
project's own checks and sign-off runs with ``--only`` (slack, electrical,
placement, structure, frozen, equiv, rtl, drc, lvs, routing) passed on both
levels.

Islands
-------

The islands stand on a grid of 13 by 6 squares of 19.8 by 21.4 um over the
core. Each island goes to the free place nearest its square's centre. 26
squares lie wholly under macros, their halos, the pin channels or the
pass-through fences and get none, so the base holds 52 islands of 15 cells:
780 cells, 92.5 um2, 1.0% of the cell area, none in use.

.. list-table:: Islands by region (``make check-implementation``)
   :header-rows: 1

   * - region
     - west
     - centre
     - east
   * - upper region
     - 15
     - 7
     - 11
   * - bank data strip
     - 5
     - 3
     - 5
   * - bank row
     - 0
     - 6
     - 0

The six islands in the bank row lie in the loader's gap. Die, core and all
994 pins equal release 1.0's (``make check-lef``). The spare flops' clock
and data are tied, so the timer sees constants there and no unconstrained
endpoint. A spare flop driven from a live net in a scratch copy did show as
``unconstrained endpoint spare_x06_y02_sdfhx1/D``, so the placement check
still sees such a flop.

Clock tree and hold cells
-------------------------

.. list-table:: Base against release 1.0 (flow reports, SS setup, FF hold)
   :header-rows: 1

   * - figure
     - release 1.0
     - ``spares-1``
   * - cells, spares left out
     - 52,847
     - 53,652
   * - setup WNS
     - +93.9 ps
     - +50.1 ps
   * - hold WNS
     - +4.3 ps
     - +5.8 ps
   * - clock-tree cells (core, fabric, SRAM clock buffers)
     - 681 (444, 226, 11)
     - 984 (773, 200, 11)
   * - hold cells
     - 1,114
     - 1,434

The core tree grew from 444 to 773 buffers. Its leaves went from 394 to
636, and their largest slew at a register from 72.4 to 51.7 ps, so the tree
builder chose smaller leaf clusters on this placement. The choice swings on
small changes that have nothing to do with the spares. Moving ten registers
of release 1.0 by one site took the core tree to 764 buffers, and deleting
the spares just before the tree step still gave 773. The tree's latency
(230.8 to 246.4 ps) and skew (15.5 ps) are close to release 1.0's, and the
extra hold cells follow the changed spread of the leaves.
``scripts/hold_classes.py`` puts all of the 320 extra hold buffers on
functional paths (829 against 522). By their end registers, the parser's
bank write data takes 164 end pins (none among release 1.0's largest groups),
its configuration copies and correction table 85, and the lane columns 191
against 120, while the operand select falls from 239 to 164. Hold buffers
there mean that the new tree clocks those capture registers later, against
the registers that launch into them, than release 1.0's tree did. The
arrivals were not compared register by register.

Seven settings of the tree were then tried from the same placement,
each through the tree, routing and repair (scratch runs, 4 threads):

.. list-table:: Tree and hold cells from the same placement (hold buffers as inserted by the tree step, routing and repair)
   :header-rows: 1

   * - tree settings
     - core tree buffers
     - hold buffers
     - setup WNS after repair
   * - as the flow (no cluster limits)
     - 773
     - 1,454
     - +50.1 ps
   * - at most 26 sinks a cluster
     - 686
     - 1,609
     - +51.9 ps
   * - at most 24 sinks, 60 um across
     - 800
     - 991
     - +94.1 ps
   * - at most 20 sinks, 60 um across
     - 838
     - 1,481
     - +93.3 ps
   * - at most 60 um across
     - 786
     - 1,679
     - +57.2 ps
   * - at most 24 sinks, 50 um across
     - 853
     - 1,162
     - +50.5 ps
   * - aim of 90 ps at the sinks
     - 796
     - 1,574
     - +85.1 ps
   * - slew aim scaled by 0.75
     - 788
     - 1,363
     - +97.8 ps

The setting with 24 sinks and 60 um gave the fewest cells here, but on
release 1.0's placement it gave 837 tree buffers and 1,801 hold cells in the
tree step alone. No setting lowered the count on both placements, so the
flow keeps the tree builder's own clustering, and the base carries 2,418
clock-tree and hold cells against release 1.0's 1,795. It is listed in the
README as a weakness.

Not checked
-----------

The hold cells were not classified by path again (``scripts/hold_classes.py``
classified release 1.0's). The scratch runs were not taken to sign-off.
