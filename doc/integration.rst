Integration notes
=================

``gmm_slice`` is a hard block with one supply pair, two asynchronous clocks
and registered data ports on all four edges. The chip places eight copies.
This document gives what the chip level needs to connect and time one copy.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin edge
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

The clocks are asynchronous. Each has its own tree inside the block, which
starts at its pin. Port budgets count from the mean clock arrival at the
block's registers, so the chip level balances its tree to that arrival and
does not need the block's insertion delay to meet the budgets below.

In scan shift both clocks run at 100 MHz with ``scan_en`` at 1.

Port budgets
------------

Each budget is the part of the period that lies outside the block. The block
registers every data port at the boundary, so the inside share covers one
flop's setup or clock-to-output and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - ports
     - clock
     - input delay
     - output delay
     - reason
   * - ``frm_*``, ``req_*``, ``scr_*``
     - core
     - 380 ps
     - 380 ps
     - the specification's decoder budget
   * - ``prm_valid``, ``prm_data``
     - fabric
     - 550 ps
     -
     - the specification's stream budget
   * - ``prm_ready``
     - fabric
     -
     - 550 ps
     - the sender registers ready beside its stream flops, so its wire is as
       long as the stream's and it gets the same share
   * - ``pt_in_*``, ``pt_out_*``
     - fabric
     - 625 ps
     - 625 ps
     - the specification's pass-through budget (far neighbours)
   * - ``scan_in``, ``scan_out``
     - either
     - 2.0 ns
     - 2.0 ns
     - a fifth of the 10 ns shift period each way, which any tester or chip
       scan router meets
   * - ``scan_en``
     - either
     - 2.0 ns
     -
     - held at 0 in functional operation and settled before shift starts

Inside the block, the decoder ports have 535 ps (943 less 380 and the 28 ps of
setup uncertainty), the stream 662 ps, and the pass-through legs 587 ps in,
1212 ps between the two stages and 587 ps out.

Drivers and loads
-----------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF. That is the load of a few register inputs and a short wire in a
neighbouring block. The chip level buffers longer routes in its own budget.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and must be held
low for at least 40 ns with both clocks running, and both are asserted
together at power-up. Each domain synchronizes its own reset, and the fabric
side takes a synchronized copy of the core reset. The pass-through stages
take no reset, so the bus owner's traffic passes through either reset.

The parameter sender must follow two rules around resets:

- After a fabric reset it starts again at the header of the packet that the
  reset cut. Every beat transferred before the reset is delivered.
- After a core reset it finishes the packet in progress, which is dropped,
  and sends the three configuration packets and the parameter sets again. A
  packet whose header was transferred within three fabric cycles after the
  fall of ``core_rst_n`` is dropped whole, so the sender resends it too.

Power
-----

The supply pins are on M9 (``VDD``) and M8/M9 (``VSS``) straps across the
block. Signals use M1 to M7 only. The static drop limit of 3% of 0.63 V is
the block's share; the chip's own grid adds its drop on top.
