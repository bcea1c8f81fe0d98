Design plan
===========

``gmm_slice`` is one of the eight Gaussian mixture scoring slices of a speech
transcription accelerator. It holds two working sets of up to 102
diagonal-covariance Gaussians, takes frames of 39 8-bit features from the
decoder, and returns log-add merged state scores for every state that the
decoder requests. The block runs its scoring core on ``core_clk`` at
1.06 GHz, takes parameters from the memory fabric on ``fab_clk`` at 800 MHz,
and carries the fabric's 256-bit pass-through bus across its long axis. It is
built in ASAP7 with 11 SRAM macros and about 53,000 placed cells. It scores
four frames per parameter fetch.

What is seen at the ports is specified in the interface specification. This
document gives the architecture, the clocking, the floorplan and the budgets
that the implementation follows.

Architecture
------------

.. list-table:: Units
   :header-rows: 1
   :widths: 18 26 8 48

   * - unit
     - modules
     - clock
     - job
   * - loader
     - ``gmm_loader`` and its framer, FIFO and parser
     - both
     - input stage and packet framer on the fabric side, asynchronous FIFO,
       packet parser, stream configuration, per-set configuration copies and
       bank writer on the core side
   * - frame buffer
     - ``gmm_frame_buffer``
     - core
     - frame link input, word assembly, frame set bookkeeping
   * - sequencer
     - ``gmm_sequencer``
     - core
     - request queue, set ownership, score slot reservation, one chunk issued
       per cycle
   * - lane array
     - ``gmm_lane_array``, ``gmm_lane``
     - core
     - ``F`` frame columns of eight lanes: subtract, square, weight, column
       sum, accumulate, shift and saturate
   * - mergers
     - ``gmm_logadd``
     - core
     - one per frame, one component every five cycles
   * - score buffer
     - ``gmm_score_buffer``
     - core
     - score writes, buffer handover, link output through a two-entry skid
       buffer
   * - pass-through
     - ``gmm_passthrough``
     - fabric
     - two register stages, data clock-gated by valid, no reset

.. list-table:: Memories
   :header-rows: 1

   * - role
     - macro
     - count
     - organization
   * - parameter banks
     - ``fakeram_256x64``
     - 8
     - two working sets of two 128-bit bank pairs
   * - frame buffer
     - ``fakeram7_64x256``
     - 1
     - two frame sets of 32 words (six groups of five words)
   * - score buffers
     - ``fakeram_256x64``
     - 2
     - one filled while the other drains

Every macro sits behind a wrapper (``gmm_sram_256x64``, ``gmm_sram_64x256``).
The simulation models in ``sim/`` replace the word on a write and return the
old word on a read of the same address. The kit's model of the 256x64 ORs a
write into the old word and its 64x256 model is empty, so neither is used.

Within a working set, word ``w`` of 512 lies in pair ``w mod 2`` at row
``w/2``. A stream beat therefore writes one row of both pairs in one cycle,
and the five reads of a Gaussian alternate between the pairs. 102 Gaussians
take 510 of the 512 words. The fill set and the scored set are always
different banks, so they never meet on a port.

A parameter bank draws read power in every cycle in which its chip enable
is asserted, so a bank is read only for a word that is used. When a bank's
chip enable is asserted without a write in one cycle, the capture register
of its half of the bank row must take that bank's word at the end of the
next cycle, with the bank's working set selected.

Configuration
~~~~~~~~~~~~~

The parser keeps the stream configuration (layout, scaling and correction
table), which configuration packets update in stream order and at once. Each
working set has its own copy, loaded from the stream configuration when a
parameter set's header is accepted into it. A set waits at its header until
its working set has been released and its last Gaussian has left the
mergers, so a copy is never replaced under work in flight. The working-set
number travels down the pipeline with each Gaussian and selects the copy in
the accumulator and the mergers.

A configuration packet therefore never waits and never reaches a set that is
already loaded. The third copy costs about 530 flops and removes the ordering
hazard of a two-copy scheme, in which a packet that arrives while one working
set is empty updates only that set's copy.

Pipeline
~~~~~~~~

The sequencer issues one 128-bit parameter word and one frame word per
cycle. While a request issues, the sequencer prepares the state base ``s x
M`` of the next one for both working sets in three shift-and-add steps, and
starts that preparation again only when a set header is accepted into the
working set that the request is scored against, whose copy the header
changes. Both words reach the lane inputs through three register stages after
the SRAM output:

#. a capture register at the macros' pin channel, which for the parameters
   selects the working set inside each half of the bank row
#. a central select register, which picks the west or east bank pair
#. lane input registers, replicated for each frame column

A lane takes ``|x - mean|`` (8 bits), squares it (16 bits) and multiplies the
square by the precision as two 8x8 products, one for each byte of the square.
Products and the column sum stay in carry-save form across stage boundaries.
The accumulator adds the five chunks, resolves the sum with one
carry-propagate add, shifts it and subtracts it from the constant. No
arithmetic stage holds more than about six XOR levels or more than one
carry-propagate add, which leaves room for the kit update.

The log-add loop has five stages (difference and maximum, magnitude and
index, table read, interpolation product, final add), so it closes in exactly
the five cycles between two components of a state.

Clocks and resets
-----------------

``core_clk`` enters at the north edge and ``fab_clk`` at the south edge. The
fabric tree runs along the bank row to the loader's fabric side and to both
pass-through fences. Port registers of each clock are balanced to within
30 ps of that clock's mean arrival. SRAM clock pins are taken off the tree
while it is built and then hang, each behind a buffer of its own, on the
latest ungated tree net (the root included) that still leads the registers'
mean by 60 ps at SS. Their input registers sit beside the pins, so the
macros' 50 ps hold is met without buffer chains.

Each domain synchronizes its own reset (asynchronous assertion, release on
the second edge). The fabric side also takes a copy of the core reset
(``u_core_reset_fab``) through a two-flop synchronizer, which synchronizes
assertion and release alike. That copy clears the FIFO's write side and the
flop that drives ``prm_ready``, so the framer and the sender always agree on
which beats were transferred. No core register sees ``fab_rst_n``. A fabric
reset clears the framer alone and leaves the FIFO and the core as they are,
so beats already transferred still reach the parser. The FIFO's write
pointer is cleared only after the core side has stopped reading.

Every clock gate is enabled while its domain is in reset, so the synchronous
reset reaches the flops behind it.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The longest chain that a reset must clear is the core reset's path through
the FIFO. The read side clears at the first ``core_clk`` edge. The fabric copy
falls two or three ``fab_clk`` edges later and clears the write pointer on the
next, and the core side sees the cleared pointer two ``core_clk`` edges after
that. With the edges' phase taken at its worst this is about ``3 x 1.25 + 3 x
0.943 = 6.6`` ns. Adding the clock gates' latches and the reset
synchronizers' own two edges, 40 ns (32 fabric cycles) leaves a wide margin
while staying short for the chip's reset sequence.

Timing budget
-------------

At the SS corner an SDFHx1 costs about 110 ps of clock-to-output and setup in
LVT. Flops and clock buffers are LVT. A core stage of 943 ps less 28 ps of
setup uncertainty, about 40 ps of 5% derate and 110 ps of flop overhead
leaves about 765 ps for logic and wire, planned as 750 ps. Arithmetic stages
keep about 100 ps of that unused at freeze for the kit update. SLVT serves
only logic paths that fail otherwise, and its share is counted after every
repair against the 25% ceiling.

The macros have only a typical view and are derated by 10%, so a read is
about 240 ps and leaves the capture stage most of its cycle.

.. list-table:: Port budgets inside the block
   :header-rows: 1

   * - ports
     - period
     - outside
     - uncertainty
     - inside
   * - decoder links
     - 943
     - 380
     - 28
     - 535
   * - parameter stream
     - 1250
     - 550
     - 38
     - 662
   * - pass-through in, between stages, out
     - 1250
     - 625, 0, 625
     - 38
     - 587, 1212, 587

Floorplan
---------

The outline is a rectangle twice as wide as it is tall, long side east-west,
sized so that the scan netlist's standard cells and the macros fill 52% of
the core. The macros take 8,578.5 um2 (ten 16.72 x 42.0 um and one
33.25 x 46.8 um). The floorplan script computes the outline from the
synthesized netlist. At four frames per fetch the scan netlist holds
8,586.5 um2 of cells, so the core is 257.04 x 128.52 um
(sqrt((8,586.5 + 8,578.5) / 0.52 / 2) = 128.5 um tall) and the die, with a
1.08 um margin, 259.20 x 130.68 um (33,872 um2).

Frames per fetch
~~~~~~~~~~~~~~~~

The planned size is the block's logic: 47,602 synthesized cells at four
frames per fetch, against 39,117 at three, so four frames is the size that
the requirements plan, at 0.8 frame-scores per cycle. The layout adds scan
lockup latches, port buffers, setup repair, the clock trees and hold cells.
With hold repaired at its causes (the hold-repair run record), the frozen
layout holds 52,852 cells, of which 1,795 are clock-tree and hold cells. That
measured count is the corrected planned size.

Macros keep orientation R0 or MY, since their M4 pins would be unreachable
after a rotation.

- The bank row runs along the south edge. It holds four bank-pair units,
  each of two banks whose pins face a shared channel with the pair's capture
  and write registers. Pair 0 of both working sets lies west of the centre
  and pair 1 east of it, so each stream beat writes half its data to each
  side. The loader sits in the centre gap above the ``prm_*`` pins.
- A bank data strip above the bank row carries the two selected 128-bit read
  words to the central select register and the write words out from the
  loader, with cells held to low density.
- In the upper region the frame macro sits at the centre with a channel of
  at least 15 um on its pin side. Frame columns lie west and east of it,
  each with its lanes, column sum, accumulator and merger. The two score
  macros sit at the north-east beside the ``scr_*`` pins, and the sequencer
  and link inputs under the ``frm_*`` and ``req_*`` pins.
- The ``pt_*`` pins lie on the west and east edges within the bank row's
  height. The bus runs on M6 over the bank row, where the macros block only
  M1 to M4. Stage 1 sits in a region fence about a quarter of the width from
  the west edge and stage 2 a quarter from the east edge, between bank-pair
  units.

Wires at each cut
~~~~~~~~~~~~~~~~~

Over the bank row M6 has 42.0 / 0.064 = 656 tracks (657 in the router's
count). The pass-through takes 257 of them (39%), and the grid leaves M6
over the row free. The read and write words do not cross the row: each
half selects its set in the capture register at the bank pairs' channel,
and a cut through the bank data strip carries that half's 128-bit read word
towards the centre and the loader's 128-bit write word for that pair out
from it, 256 wires against 250 M4 tracks (12 / 0.048) and 187 M6 tracks
(12 / 0.064). In the upper region a
north-south cut west of the frame macro carries the parameter word (128
bits) and the frame word (3 x 64 bits) to the west columns, about 320
wires against 2,565 M4 and 1,924 M6 tracks over the 123 um height.

Global route of the final layout showed no overflow, and M6 over the bank
row reached 46.6% at its busiest cut (``build/layout/6_route.m6.rpt``, run
``route-2``), against the plan's 85%.

Power grid
----------

M1 rails with M2 followpins feed the rows. M5 straps every 2.7 um reach
the rows and, over the macros, their M4 rails. The pitch stays under the
4.5 um of rows between a pass-through fence's macros, which at 5.4 um got
no strap and dropped 15%. M6 straps start above the bank data strip and
leave M6 over the bank row free for the pass-through bus. M7 straps every
21.6 um take the vias from M6 to the M8 and M9 mesh, which carries the
block's supply pins: a direct M6 to M8 via array broke the deck's cut
spacing and metal width rules. Static
drop must stay under 3% of 0.63 V (18.9 mV) at SS, with 2 mW for each
parameter bank, 3 mW for the frame macro and 2 mW for each score macro (the
score macros share the banks' macro type, so sign-off counts them at the
banks' 2 mW, which only adds margin).

Scan
----

Every functional flop but the reset synchronizers' is a scan flop. Eight
chains are stitched after global placement, balanced within 10%, and none
ends on a synchronizer's first stage. Chains 0 to 5 are core chains, chain 6
passes from the core domain into the fabric domain and chain 7 is a fabric
chain. Each chain walks one clock-gate group at a time, the groups from west
to east and each as a snake by location. Wherever the clock net changes
along a chain, a lockup latch on the launching flop's clock holds the bit
through the high phase, so no shift link's hold rests on the skew between
two subtrees. The latches join their launching flop's leaf once the tree is
built. Shift runs at 100 MHz on both clocks, with ``scan_en`` on every scan
flop and every clock gate's test enable.

Kit update
----------

The kit update withdraws XOR2 and XNOR2 at xp5 and x1, and the AOI and OAI
cells with three input groups (AOI211 to AOI333 and the same OAI) in every
threshold flavour, and raises M1 to M7 capacitance by 10%. It is applied as
an ECO on the routed database. At SS an XOR2x2 is 8 to 10 ps slower than an
XOR2x1 and an XNOR2x2 12 to 15 ps slower, so an arithmetic stage of six XOR
levels can lose about 100 ps, which the planned margin absorbs.

Release 1.1
-----------

Release 1.1 adds spare cells to the base and lands one change of the
specification, the rounded interpolation of the log-add correction, as a
metal-only ECO on the kit-updated database. Three levels are built and
signed off, each with its own sign-off configuration and the same limits.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - level
     - start
     - function
     - what may change
   * - ``gmm_slice``
     - RTL of release 1.0
     - floor interpolation, plus spare cells
     - everything but the outline and pins of release 1.0
   * - ``gmm_slice_eco``
     - routed ``gmm_slice``
     - as the base, on the updated kit
     - cells that the kit withdraws, repair, the changed nets
   * - ``gmm_slice_meco``
     - routed ``gmm_slice_eco``
     - rounded interpolation
     - metal and via layers only

The chip floorplan uses release 1.0's LEF, so every level keeps its die,
core, pin shapes and pin order exactly. A project check compares each built
LEF with a reference taken from release 1.0's and fails on any difference
but obstructions.

Spare cells
~~~~~~~~~~~

Spare islands are placed after global placement on a regular grid over the
standard-cell area, about one per 20 by 20 um, and none over the macros,
their pin channels or the pass-through fences. Each island holds INVx2,
BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
XOR2x2, XNOR2x2 and one SDFHx1, every one a kind that the kit update keeps,
with its own tie cells. Inputs are tied and outputs left open. The gates are
``dont_touch``. The flop is left free, because the tree builder stops on a
``dont_touch`` flop, and its clock and data are tied, so it is in no tree.

Every spare is named ``spare_*``, a pattern set once in the flow's
settings. Scan stitching, the floorplan check's chain count and the scan
trace skip that pattern, and the hold and timing repairs never touch a spare.
The grid has 13 by 6 squares of 19.8 by 21.4 um, and 26 of them lie wholly
under macros, halos, pin channels or fences, so 52 islands of 15 cells give
780 cells and 92.5 um2, 1.0% of the cell area. The outline is sized from the
synthesized netlist before spares exist, so the release 1.0 outline holds
and utilization rises by about a third of a point.

Metal-only ECO
~~~~~~~~~~~~~~

No tool computes a functional patch, and copying the fan-in cone of each
merger's ``running`` register from a new synthesis would take the whole
final add, over 100 cells per merger with full adders among them, which no
island holds. The patch is therefore written from the change itself.

Bits 4:0 of the scaled maximum in the final add are zero, so the revised
rule sets bit 4 to add 16 ahead of the shift by five. Only the carry into
bit 5 changes, from ``s4 & c4`` to ``s4 | c4``, where ``s4`` and ``c4`` are
bit 4 of the stored interpolation sum and carry. Their flops give only QN,
so the new carry is one NAND2 of the two QN nets where synthesis made the
carry a gate of its own (or their AND2 where that gate is an OR2, the
inverted carry). Where synthesis folded the carry into other gates, each of
them must read the two QN nets only through their OR, the inverted carry,
which the stage checks on the gate's Liberty function. One AND2x2 spare then
forms the revised inverted carry and drives every pin that read the two
nets, and the gates stay as they are. Saturation at
32767 is unchanged, and a negative ``t1 - t0`` needs nothing, because every
row of the interpolation product is non-negative.

The ECO stage traces forward from those flops to the logic of the carry in
each of the four mergers, connects the nearest free spares, leaves the
replaced gates in place with their outputs freed and routes only the changed
nets on M1 to M7. It then times both modes at SS, TT and FF under the kit
update's capacitance and repairs only with spares or by rewiring. The base
holds nothing placed or kept for this change.

Release 1.2
-----------

Release 1.2 adds a 1.2 GHz grade of the slice, ``gmm_slice_fast``, for a
variant of the chip whose search engine and decoder links run at 1.2 GHz
while the fabric stays at 800 MHz. The grade drops into the places of the
1.06 GHz slices on the same chip floorplan. The three levels of release 1.1
stay as released.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - level
     - start
     - function
     - kit
   * - ``gmm_slice_fast``
     - the revised sources (rounded interpolation), four frames per fetch
     - as ``gmm_slice_meco``
     - the updated kit from synthesis on

Every target of the specification holds but the core clock, which becomes
833 ps with 25 ps of setup and 8 ps of hold uncertainty. Every maximum delay
of the constraints (the resets and both directions of the parameter FIFO's
crossing) is one core period, 833 ps. Macro power scales with the clock to
2.3 mW a 256x64 macro and 3.4 mW for the frame macro. The bench runs at
0.833 ns, so at one frame group the fill of a working set (2.5 fabric beats
a Gaussian, 3.1 ns) stays shorter than its scoring (five core cycles,
4.2 ns), and the throughput target is 95% of 0.8 frame-scores a cycle, or
0.912 a nanosecond.

A core stage has 833 ps less 25 ps of uncertainty, about 35 ps of derate and
110 ps of LVT flop overhead, so about 660 ps is left for logic and wire, 100 ps
less than at 1.06 GHz. A decoder input has 833 - 25 - 380 = 428 ps inside the
block for its path and setup. The log-add loop's five stages are judged by
their sum, merger by merger, since skew around a loop sums to zero.

The grade is built on the base's floorplan. Its outline is read from release
1.0's LEF, and the macros, bank row, data strip, pass-through fences, pins and
spare islands are placed by the same scripts at the same places. At 52% of
the fixed core within one point, the scan netlist may take at most 8,930 um2
of cells. Speed comes from synthesis at the grade's clock, threshold voltage
(no area in this kit) and logic structure. The grade's own RTL changes, where
a path needs one, are patches in ``fast/`` that ``make fast-sources`` applies
to a copy of the revised sources, and the locked bench, model and cases run
on that copy unchanged.

The updated kit's withdrawn cells are barred in synthesis, the tree, repair
and the spares, and its layer RC and extraction rules carry the M1 to M7
capacitance. The grade's layout stages pick the port budgets' reference
register on the stage's wires, as sign-off does. Each level names its own
modes in its sign-off configuration, since included files add up and none
can override another.

Release 1.3
-----------

Release 1.3 revises the base for power by implementation alone, since the
chip's budget for eight slices needs less standard-cell power and leakage
from the slice that ships, the metal-only ECO level on the updated kit. The
RTL, function, outline, pins, macros, floorplan, fences, spare islands, scan
chains and clock gates stay, and so does every earlier target. The two ECO
levels are rebuilt on the revised base by their scripted stages, and the
1.2 GHz grade stays as released.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - start
     - what changes
   * - ``gmm_slice``
     - the RTL of release 1.0
     - threshold voltage, sizing, buffering, clock tree and hold repair
   * - ``gmm_slice_eco``
     - the routed revised base
     - rebuilt by its stage, which repairs setup up to the 20 ps margin; its
       list of removed cells and frozen exceptions generated again
   * - ``gmm_slice_meco``
     - the routed ``gmm_slice_eco``
     - the rounded interpolation landed again from the nearest free spares
   * - ``gmm_slice_fast``
     - unchanged
     - none; its layout rebuilds to release 1.2's DEF and netlist

At every base level, at the workload, at SS and the signed-off period, cell
power (``power_mw`` less ``macro_power_mw``) is at most 22.4 mW, leakage at
most 1.80 mW, and setup slack at least 20 ps in every mode and corner. The
base keeps at most 1,795 clock-tree and hold cells, release 1.0's count, and a
clock-pin slew of at most 54 ps at TT, so that the frozen tree stays under the
kit's 60 ps at the ECO levels' 10% higher capacitance.

The lane array's 5,196 flops are busy through 99.6% of the workload, so
clock gating saves little, and the levers are the flops' and the tree's energy
a cycle, sizing and leakage. An RVT scan flop takes about 5% less clock energy
than an LVT one and leaks about a seventh as much, in the same footprint, for
about 23 ps of clock-to-output and 11 ps of setup. The flops' flavour is
chosen before the tree and hold repair, since a slower launch removes hold
cells and a swap after routing removes none. Clock gates and tree cells stay
LVT, because a slower clock gate shifts every flop behind it and the port
registers. Every step is timed with the updated kit's wires as well as the
base's, and stops at 20 ps there. The eight merger carry paths that the
metal-only ECO rewires keep 60 ps under the raised capacitance.

Every change sits behind one flow setting, ``FLOW_POWER_PLAN``, whose default
is release 1.2's flow. The base's rules set it and the grade's do not, and
``make signoff`` compares the grade's final DEF and netlist with release
1.2's by hash.

Release 1.4
-----------

Release 1.4 adds a derivative of the slice, ``gmm_slice_wide``, for a variant
of the chip with a smaller power budget, which takes it in the places of the
1.06 GHz slices on the same chip floorplan. The four released levels stay as
released, their final DEF and netlist equal to their releases' by hash.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - start
     - netlist and function
   * - ``gmm_slice_wide``
     - RTL, on the updated kit from synthesis on
     - the revised sources of release 1.1 with one ``fakeram_256x128`` per
       bank pair, F = 4, top module ``gmm_slice``

Each bank pair drives one 256x128 macro through its own wrapper
(``gmm_sram_256x128``), and the project's model of the macro replaces the
word on a write, since the kit's model ORs writes into the old word. The row
mapping, the alternation of a Gaussian's reads between the pairs, the address
register beside the pins and the separation of the fill and scored sets stay,
so every port sees the revised sources' behaviour cycle for cycle. The
derivative's files stand in ``wide/``, which ``make wide-sources`` lays over a
copy of the revised sources, and the bench's file list there names a read
check for one macro per pair in place of the locked one.

The derivative meets every target of the requirements at 943 ps in both
modes on the updated kit, and at the workload at SS total power of at most
64.0 mW, cell power of at most 22.4 mW, leakage of at most 1.20 mW with the
macros, and setup slack of at least 20 ps in every mode and corner. Static
drop is judged with 4.0 mW for each 256x128, 3 mW for the frame macro and
1 mW for each score macro. The macros take about 42.2 mW by their views and
the stated power, which leaves about 21.8 mW for the cells, so the
derivative is built with release 1.3's power plan.

Floorplan
~~~~~~~~~

The die, core and every pin are release 1.0's, and each 256x128 stands 84 um
of the core's 128.5 um. Two units stand on the south edge, each the set-0
and set-1 macros of one pair with their pins facing a shared 11 um channel,
pair 0 at the core's west end and pair 1 at its east end, so each stream beat
still writes half its data to each side. The score macros stand one over the
other on the east edge and the east unit beside them, and the frame macro
sits where the released floorplan puts it, with 67.5 um free on its pin
side. The loader, the frame columns and the pass-through fences share the
147 um between the units.

The read pins lie in the lowest 37 um of each macro, inside the ``pt_*``
band, over which M6 is the pass-through bus's. The capture registers, their
clock gate and the pairs' address registers are held in their unit's channel
above the band, so each read word rises in the channel before it crosses the
inner macro, and M6 capacity in the band is cut to 65% at placement as at
routing. The plan's first arrangement, with the units flush with a 41 um
loader gap in the centre, was placed beside this one and lost on every
measure but one: M6 in the band at 63.9% against 41.3%, 4,216 tracks over
the adjusted capacity against 273, and 59 ps of core slack against 121.
The score macros on the east edge and the frame macro's place come from the
supply pins: the grid's M8 straps end on vias where core M5 straps meet the
east edge, and fill the channel over the frame macro, so only this placement
of macros gives release 1.0's supply pins shape for shape. The derivative's
run record gives the figures of both arrangements and the wires at each cut.

Release 1.5
-----------

Release 1.5 adds a compact derivative of the slice, ``gmm_slice_compact``,
for a cost-reduced variant of the chip whose floorplan gives each 1.06 GHz
slice about 80% of release 1.0's area. The five released levels stay as
released, their final DEF and netlist equal to their releases' by hash, and
the requirements' 52% still sizes each of them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - start
     - netlist and function
   * - ``gmm_slice_compact``
     - RTL, on the updated kit from synthesis on
     - the revised sources of release 1.1 as ``make meco-sources`` builds
       them, F = 4, the base's eleven macros, top module ``gmm_slice``

The compact meets every target of the requirements at 943 ps in both modes
on the updated kit. Its outline is the chip floorplan's slice place, sized
for 65% starting utilization, which is a denser and harder target than the
requirements' 52%. At the workload at SS its cell power (``power_mw`` less
``macro_power_mw``) is at most 21.5 mW, 0.53 mW over the kit-update ECO's
20.97 mW on the same kit and function, for the repair that a denser layout
needs, and its leakage with the macros is at most 1.80 mW. Setup slack is at
least 20 ps in every mode and corner, and static drop is judged with the
base's macro figures. It is built with release 1.3's power plan. Every flow
and check change of the release sits behind ``FLOW_FLOORPLAN=compact``, and
the compact's slew limit, its density budget and its loader region are set
only under it.

Outline
~~~~~~~

The first synthesis on the updated kit fixes the size: the scan netlist holds
8,572.6 um2 of cells beside the macros' 8,578.5 um2, so the core is
sqrt((8,572.6 + 8,578.5) / 0.65 / 2) = 114.9 um tall. That rounds to 425 rows
and 229.50 x 114.75 um, 65.1% full, and the die with its 1.08 um margin is
231.66 x 116.91 um (27,083 um2), inside the locked window of 26,700 to
27,600 um2 and 20.0% under release 1.0's 33,872 um2. The floorplan script
computes the outline from the netlist as the base's does.

Floorplan
~~~~~~~~~

The compact keeps release 1.0's arrangement and makes it narrower.

- Four bank-pair units of 40.44 um (two banks and a 7 um pair channel) stand
  on the south edge, the outer ones flush with the core's sides. A 7 um
  channel leaves 3 um of rows between the halos, which carries the pair's
  capture, address and write registers and about 450 vertical tracks on M3,
  M5 and M7 for the pair's 278 signal pins.
- The fence gaps are the fences' 4.47 um with a halo on each side (8.47 um),
  and the loader takes the rest of the row: a gap of 50.79 um centred on the
  core, over the ``prm_*`` pin row of 37.30 um, which needs 41.30 um with its
  halos. The fences' centres lie 44.7 um from the core's sides, within a
  tenth of the width of the quarter points.
- The loader region is the gap with 16 um of rows above the bank row's halo,
  50.79 x 60.0 um. The loader's 1,663.5 um2 of scan-netlist cells fill 54.6%
  of it. The floorplan stops with an error when the gap cannot hold the pin
  row with its halos, or when the loader would fill more than 65% of its
  region.
- A bank data strip of 12 um runs above the bank row on each side of the
  loader region, held to 30% density at global placement as in release 1.0.
- The frame macro stands at the centre of the upper region with its pins
  west (98.1 um free on that side), on the loader region's top halo. The
  score macros stand at the north-east corner beside the ``scr_*`` pins,
  with a 7 um channel between them.
- Pins keep release 1.0's order, edges and layers. The ``pt_*`` pins keep
  release 1.0's heights, since the band is the bank row's as before, and the
  ``prm_*`` row keeps its 0.144 um pitch, centred on the south edge. The north
  pins keep their shares of the core width.

Over a 12 um strip the loader region held 65.6% of its free rows at
placement, past its limit before the tree and repair, so the region takes
4 um of the upper region's rows under the frame macro's halo. A partial
blockage of 80% over the region at global placement then leaves it at about
55% of its free rows.

Density budget
~~~~~~~~~~~~~~

The free rows are the core less the macros and their 2 um halos, about
15,500 um2 in the five regions below. At placement the cells take about
8,900 um2 (the scan netlist, spares, taps and placement repair). The bank
row's channels and fences hold fixed content, the loader region has its own
limit and the strip its blockage, so the upper region takes the rest, about
6,500 um2 on 9,570 um2 of free rows (68%), against 44% in release 1.0.

.. list-table:: Placed density by region, cells over free rows
   :header-rows: 1
   :widths: 22 30 14 34

   * - region
     - extent
     - budget
     - basis
   * - bank row
     - south edge to the banks' halo, beside the loader region
     - 60%
     - fences at 50%, channels of 3 um of rows
   * - loader region
     - the loader gap, up to 16 um above the bank row's halo
     - 65%
     - the loader at 54.6% and its repair
   * - strip
     - 12 um above the bank row's halo, beside the loader region
     - 30%
     - the strip's blockage
   * - upper west
     - above the strip, west of the frame macro's centre line
     - 75%
     - the rest, at 68%, and room for legalization
   * - upper east
     - above the strip, east of the frame macro's centre line
     - 75%
     - as upper west

The placer's target density is 0.72, the upper region's 68% and four points
for its spread, in place of release 1.0's 0.60. The floorplan check reports
each region's placed density against the budget and fails a region over it,
or a placer target more than five points under the densest budget but the
strip's.

The compact's run record compares this arrangement at placement with a
thinner strip beside the loader region and with the frame macro flush with
the north edge, and gives the wires at each cut. At equal settings the first
arrangement had the worst slack and the most tracks over capacity at
placement. It stands on its routed result, and the alternatives were not
routed.

Scan enable and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both modes hold ``scan_en`` constant by case analysis, so no timing repair
sees the slews of its buffer tree, while sign-off judges every pin. On the
compact's first layout one rebuffered scan-enable net reached 334 ps at its
loads against the kit's 320 ps at SS. The compact's repair on extracted
wires therefore frees the tree for one more repair of limits alone, under a
slew limit of 300 ps.

Under the updated kit's wire capacitance the tree builder's own clustering
gives its leaves about 16 registers each, against about 30 in the base, and
twice the base's leaf buffers. The compact bounds a leaf at 30 registers, the
base's mean, which brings the tree back near the base's size at the same
register slew.

Release 1.6
-----------

Release 1.6 adds ``gmm_slice_feco``, the metal-only ECO with a signed score
offset per parameter set (the interface document, section "Score offset"),
for a variant of the chip that scores two acoustic models in alternation.
The spares cannot carry it, so it is an all-layer functional ECO on the
routed metal-only ECO at release 1.3's hashes. The six released levels stay
as released.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - start
     - what may change
   * - ``gmm_slice_feco``
     - routed ``gmm_slice_meco``
     - new cells in free rows and new or changed nets on M1 to M7; no start
       cell moved or removed but fill; macros, pins, outline, pass-through
       flops, tree cells and the supply layers above M7 as released

The level meets the base's locked limits on the updated kit: every target of
the requirements at 1.06 GHz in both modes, setup of at least 20 ps in every
mode and corner, cell power of at most 22.4 mW and leakage of at most
1.80 mW at the workload at SS. The project adds its own limits for an ECO:
at most 1,100 new cells (twice the estimate of about 550), at most 300 start
cells resized and 2,500 nets rerouted (about 5% of the start's), no tree
cell or clock gate added, moved or resized, the worst setup outside the
change within 5 ps of the metal-only ECO's, and no spare in use beyond the
metal-only ECO's four.

Why all layers
~~~~~~~~~~~~~~

The change needs 64 flops (the stream offset, a copy for each working set,
and two set stages, a set flag and a scored flag in each merger) and four
16-bit saturating adders. The die holds 52 free spare flops and 104 XOR and
XNOR gates, fewer than the change needs, and those in reach of the stage are
a third of them, so a metal-only patch cannot carry it.

Where the logic goes
~~~~~~~~~~~~~~~~~~~~

Each merger's ``running`` register reaches the score buffer's word register
through one inverter and wire, with 629 to 651 ps to spare at SS on the
metal-only ECO. The add, the saturation and the bypass of unscored words go
into that stage. The set flag is registered with the word, so the offset's
select settles early in the cycle, and no pipeline stage is added, which
keeps the score buffer's handover as it is. The stream offset loads with the
distance and index shifts on the parser's ungated clock with a load enable,
since a copy gate or the holding register's gate does not tick on a one-beat
scaling packet behind an empty FIFO. Only the two offset copies take the copy
gates, and the flags take the merger's tag clock and its fifth stage's gated
clock.

The delta is synthesized alone against the stage's measured arrivals and
required times, less the 20 ps floor, with the new flops' clock arrivals,
because a module synthesized against a whole ideal cycle builds ripple adds
that miss in place. Each new flop takes a peer's clock net and scan enable
and follows it in its chain, so no lockup latch is needed.

Release 1.7
-----------

Release 1.7 mends the sequencer, which restarted the preparation of a
queued request at every accepted set header and so lost two cycles at each
working-set switch with a set waiting behind it (section Pipeline and the
interface document, section Throughput). The sequencer is shared by every
level, so every level is laid out again with the mended RTL by its own
released flow or stage.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - start
     - how it is laid out again
   * - ``gmm_slice``
     - the RTL
     - a new layout run by the released flow
   * - ``gmm_slice_eco``
     - the routed base
     - the kit-update stage, with its removed cells and frozen exceptions
       generated again
   * - ``gmm_slice_meco``
     - the routed kit-update ECO
     - the metal-only stage, on metal and via layers only
   * - ``gmm_slice_feco``
     - the routed metal-only ECO
     - the functional ECO stage with the delta and constraints of release
       1.6
   * - ``gmm_slice_fast``, ``gmm_slice_wide``, ``gmm_slice_compact``
     - their sources
     - a new layout run each, by their released flows

Floorplans, power grids, spare islands, clock plans and every target stay
as they were. The grade's routed hold margin follows its pipeline clock
plan, 6 ps as on every other level with that tree, since sign-off read a
pass-through input's hold 4.3 ps under the flow's figure on its new
layout. ``make signoff`` compares the final DEF and
netlist of all seven levels with release 1.7's hashes, written from the
layouts of the release's first build, and the rate bench holds each level's
sources to the stated rate at working-set switches.
