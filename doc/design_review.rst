Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added cases
S1 to S5, and a review of the first signed-off layout added L1 to L7, and a review of the
release 1.1 plan added E1 to E4, a review of the release 1.2 plan added F1
to F5, a review of the release 1.3 plan added P1 to P5, and a review of
the release 1.4 plan added W1 to W4, and a review of the release 1.5 plan
added C1 to C5. The review of the release 1.6 plan numbered its cases S1 to
S5 again, so they stand in a table of their own at the end. Every
case below failed on the plan or the layout as first written. The table
gives the fix that the design carries and the test or run that covers it.
Runs named in the last column are runs of the top-level testbench
(``tb/runs.txt``) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A reset of one domain in mid-packet leaves the parser reading data
       as headers, or the framer and parser disagree on the packet length.
     - Framing lives on the fabric side, reset only by ``fab_rst_n``. A
       257th FIFO bit marks each packet's first beat, and the parser ignores
       beats until a marked one. After a core reset, sets are skipped until
       all three configuration types have arrived again.
     - ``reset_fabric``, ``reset_core``, ``reset_both`` (beats 0, 1, 100
       and 254 of a set, inside a table packet)
   * - R2
     - high
     - ``core_rst_n`` falls just before an edge with a link's valid and
       ready high, and the beat is taken while the logic behind it is
       cleared.
     - Reset synchronizers of asynchronous-clear flops, kept off the scan
       chains. ``frm_ready``, ``req_ready`` and ``scr_valid`` are ANDed with
       the core domain's asynchronously asserted reset.
     - ``reset_edges`` (eight offsets across a period, valid held high)
   * - R3
     - high
     - A fabric reset clears the pass-through stages and drops beats of a
       bus that has no ready.
     - The pass-through takes no reset and reloads every cycle.
     - pass-through check in every run, across every reset
   * - R4
     - high
     - A configuration packet applied once no set holds parameters reaches
       the last Gaussians of the previous set in the mergers.
     - Configuration is copied per working set and selected by a set tag
       that travels with each Gaussian.
     - ``config`` (configuration between sets at M of 1 and 32),
       ``workload`` (a layout packet before every set, at 95% of F/5)
   * - R5
     - high
     - The constant slot is scored as a mean and precision of lane 7, and
       the score depends on the ignored fortieth feature.
     - The constant slot's product is forced to zero and the slot goes to
       the accumulator as the constant.
     - ``config`` (random fortieth features, zero precisions), lane array
       unit bench
   * - R6
     - high
     - The kit update's slower XOR cells cost a stage with ten XOR levels
       80 to 150 ps.
     - At most about six XOR levels and one carry-propagate add per stage,
       carry-save across stages, 100 ps unused at freeze.
     - the kit-update dry run on the first routed database (no arithmetic
       stage lost more than 17 ps), recorded in ``runs/``
   * - R7
     - high
     - The pass-through and the loader's write bus together need 95% of M6
       over a bank.
     - The pass-through alone uses M6 over the bank row. Read and write
       words run in the bank data strip above it.
     - global route of the final layout (no overflow, M6 over the bank row
       at most 46.6% at its busiest cut) and the wire counts in the plan
   * - R8
     - medium
     - Flops behind a clock gate whose enable is low during reset keep an
       unknown value, so ``scr_valid`` is unknown after reset.
     - Every clock gate is enabled while its domain is in reset. The FIFO
       entries hold no reset and stay gated, because a fabric reset must not
       overwrite words that the core side still reads.
     - four-state runs of the testbench in the simulator (no control output
       unknown after reset)
   * - R9
     - medium
     - Scores wait for a second frame set because no handover fires, or a
       word in flight lands in a buffer that was just handed over.
     - Three handover triggers, and a score slot reserved for each request
       and group at issue.
     - ``config`` (a working set shared by two frame sets, with a bound on
       the wait), ``stall`` (score link held off for 4,500 cycles at M=1)
   * - R10
     - medium
     - The kit's model of the 256x64 ORs each write into the old word.
     - The project's memory models replace the word, and the sign-off
       configuration names them.
     - ``workload`` (each working set refilled twice, thousands of score
       words through both buffers)
   * - R11
     - medium
     - SLVT flops and clock buffers would take most of the 25% SLVT ceiling.
     - LVT flops and clock buffers, SLVT only on failing logic paths.
     - the implementation check's SLVT share on the routed netlist (0.9%)
   * - R12
     - medium
     - The loader fills the centre gap of the bank row beyond 65%.
     - The gap is sized from the loader's synthesized area at 65% density.
     - floorplan script (gap sized at 65%); the gap's density after
       placement is not yet measured
   * - R13
     - medium
     - A frame set scored against few Gaussians loses 1/N of the cycles to
       frame writes.
     - The loss is stated as 1/N and the workload is built at the operating
       point.
     - ``workload_small`` (N of 8 and 32), ``workload`` (N of 96 to 102)
   * - R14
     - low
     - A rule of "three digits in the name" withdraws the wrong AOI and OAI
       cells.
     - The withdrawn cells are listed by their input groups.
     - the kit-update script's report of withdrawn cells found and left
       (289 and 0 in the dry run)
   * - S1
     - high
     - A scaling packet that arrives while one working set is empty updates
       only that set's copy, and the next set in the other working set is
       scored with the old scaling.
     - The parser keeps a stream configuration, which packets update at
       once, and each set copies it at its header.
     - ``config`` (scaling that arrives while a working set is empty)
   * - S2
     - high
     - ``prm_ready`` gated directly by ``core_rst_n`` falls within a cycle,
       and the sender and framer disagree on whether a beat was taken.
     - ``prm_ready`` comes from a fabric flop, cleared by a copy of the core
       reset synchronized on both edges. Beats taken before it falls are
       counted and dropped.
     - ``reset_edges``, loader unit bench
   * - S3
     - high
     - After a fabric reset the sender cannot tell whether its last set was
       loaded, and requests bind to the wrong set.
     - Only a core reset clears the FIFO, so every beat taken before a
       fabric reset reaches the parser and the sender restarts at the cut
       packet. Sets and requests carry a set number, a repeated set is
       skipped, and a request for another set reads -32768.
     - ``reset_fabric`` (a reset in each of eight core cycles after a set's
       last beat), ``malformed`` (requests for another set)
   * - S4
     - medium
     - A release without a state produces no word, so no handover fires and
       a decoder that waits for its scores hangs.
     - A buffer with words is handed over whenever no Gaussian is in the
       pipeline and no request is being scored.
     - ``config`` (a decoder that waits for its words and releases between
       frame sets)
   * - S5
     - medium
     - The core's copy of ``fab_rst_n``, asserted asynchronously, reaches
       loader flops on one side of an edge and not the other.
     - The core domain takes no copy of the fabric reset. A fabric reset
       reaches the core side only as stream data.
     - ``reset_fabric``, ``reset_edges``
   * - L1
     - high
     - Three frames per fetch were chosen by the routed cell count, which
       carried about 10,000 clock-tree and hold cells at either size, and
       cut the throughput to 0.6 frame-scores per cycle.
     - Four frames per fetch, the planned size by synthesized cells
       (47,602); the flow's overhead is reduced at its causes (L2).
     - ``workload`` (0.797 frame-scores per cycle), sign-off of the frozen
       layout
   * - L2
     - high
     - A 20 ps hold margin on estimates, raised for one 3.9 ps miss at
       ``scan_in[0]``, and chains that hopped between clock-gate subtrees gave
       15,355 hold buffers at four frames.
     - Chains walk one gate group at a time with a lockup latch at each
       change of clock net. Hold is repaired just under 0 on estimates and
       to 3 ps on extracted wires, the ends under it only, with the HB delay
       cells.
     - hold-repair run record (1,795 clock-tree and hold cells),
       ``make scan-sim``, sign-off slack
   * - L3
     - medium
     - SRAM clock pins led their registers by 22 to 50 ps at SS, so about
       210 SRAM inputs carried hold buffers.
     - SRAM clocks hang on the latest ungated tree net, the root included,
       that still leads the registers' mean by 60 ps.
     - flow clock report (51.8 to 101.9 ps at SS), no SRAM input with a
       hold buffer
   * - L4
     - medium
     - The outline was not held to the lock's window and aspect.
     - The floorplan derives the outline from the scan netlist at 52%, and
       sign-off holds the die area and aspect as goals.
     - ``make check-floorplan``, sign-off goals
   * - L5
     - medium
     - The loader gap's density after placement was not measured (R12).
     - The implementation check measures the cells in the gap against 65%.
     - ``make check-implementation`` and its self-test
   * - L6
     - low
     - Extra reads of the east bank pair cost SRAM power and no port-level
       test sees them.
     - The plan states when a bank may be read, and a check bound into the
       bench holds every bank read to it.
     - the bank-read check in every bench run
   * - L7
     - low
     - The README's targets table gave no figure for the fabric clock.
     - Every target is given with its figure and the run that made it.
     - README
   * - E1
     - high
     - A spare SDFHx1 with a tied clock reaches scan stitching, which finds
       no clock for it and stops the place stage. Added after stitching, the
       floorplan check's chain count and the scan trace count it as a scan
       flop in no chain.
     - Every spare is named by one pattern set in the flow's settings.
       Scan stitching, the chain count and the scan trace skip it.
     - the place stage with spares, ``make check-floorplan`` and ``make
       scan-sim``; their self-tests, in which an unchained flop outside the
       pattern still fails
   * - E2
     - high
     - Copying each changed register's fan-in cone from a new synthesis
       takes the whole final add of every merger, which no spare island
       holds and the metal-only rule forbids adding.
     - The patch is written from the change: the carry into bit 5 of the
       final add is rebuilt from the nearest spares. The base anticipates
       nothing.
     - the metal-only ECO's record (spares used and their distances), and
       its sign-off (``equiv`` against the resynthesized revised RTL,
       ``rtl`` against the revised RTL, ``frozen`` with ``base_layers``)
   * - E3
     - medium
     - The kit-update ECO's list of removed cells names instances of
       release 1.0's netlist, which a new base does not have.
     - The list is generated from the new base by the ECO stage and
       committed with its generator.
     - the kit-update ECO's sign-off on the release 1.1 base (``frozen``)
   * - E4
     - low
     - The spare area was given as about 800 cells and under 1% of the
       cell area, without the islands' tie cells.
     - About 950 cells and 1.3% of the cell area. The outline is sized
       before spares exist and holds.
     - the implementation check's spare report by kind and region (52
       islands, 780 cells, 1.0% of the cell area, since a third of the
       grid lies under macros, channels and fences), the outline goals in
       the base's sign-off
   * - F1
     - high
     - The decoder links' control inputs drive next-state logic, the score
       output's select and clock-gate enables. Release 1.1's SS model gives
       them setup arcs of 230 ps (``frm_valid``), 203 ps (``scr_ready``) and
       197 ps (``frm_last``) against about 180 ps left at 833 ps, and the
       port registers' 30 ps spread rules out skew.
     - The inputs are planned in the budget (428 ps for path and setup).
       Logic at fault is cut in the grade's own RTL (``frm_valid`` and
       ``frm_last`` registered with a skid entry, one gate level after
       ``scr_ready``), wire or clock-gate leaves in placement and the tree.
       Synthesized at 833 ps the paths take 284 to 309 ps at placement, with
       at least 118 ps of slack, and the worst routed one (``req_valid``)
       keeps 33 ps in the flow, so no RTL change was made.
     - the grade's first placed and routed runs (decoder inputs against
       428 ps, grade run record); the grade's sign-off ``slack`` and port
       budgets; the locked bench on the grade's sources, reset runs included
   * - F2
     - high
     - Moved by 107 ps, the kit-update dry run's stage slacks fail in six
       places, four in the log-add loop, which is about 73 ps short over
       its five stages whatever the tree does.
     - The loop is budgeted as a whole and closed first, by logic structure
       and faster cells, with its SLVT count. Synthesized at 833 ps the
       loop keeps 526 ps over its five stages in the routed grade, no stage
       below 53 ps, with 222 SLVT cells among its 7,378, so its logic was
       not changed.
     - the grade's first placed run and each routed run (slack by loop
       stage and the loop's sum, ``make stage-slack``); the grade's sign-off
       ``slack``; the SLVT share of the implementation check
   * - F3
     - high
     - The shared sign-off part declares the ``func`` mode with the 943 ps
       constraints, and included files cannot override one another, so the
       grade could not name its 833 ps constraints.
     - The mode tables stand in each level's own configuration. The
       released levels' constraints and figures do not change.
     - the early sign-off run of the grade in CI; ``make release`` signing
       off all four levels with the record check passing on the released
       three
   * - F4
     - medium
     - With the outline fixed for the drop-in, 52% starting utilization
       within one point allows only 8,930 um2 of scan-netlist cells, and
       prefix adders and upsizing could exceed it.
     - The grade keeps the 52% target and the loader gap under 65%, and
       the outline does not move. The first synthesis gave 8,750.8 um2
       (52.5%).
     - the floorplan check on the grade's placed netlist, in CI and in
       ``make signoff``; the implementation check's loader gap
   * - F5
     - medium
     - A copy of the released constraints keeps ``set_max_delay 943`` on
       the resets and the FIFO crossing, and sign-off would pass a crossing
       slower than the grade's period.
     - The locked limits set ``max_delay_ns = 0.833``, and the grade's
       constraints bound every maximum delay at 833 ps.
     - the grade's sign-off ``sdc`` item and its recorded ``max_delays_ns``
   * - P1
     - high
     - Recovery brings a path to +20 ps on the base, the kit update costs
       up to 24.5 ps on single core stages, and the kit-update stage
       repairs setup only below zero, so both ECO levels fail a 20 ps floor.
     - The flops' flavour is chosen on the placement under the updated
       kit's layer RC with a 45 ps margin, and each lever is timed with the
       updated kit's extraction by the kit-update stage built on it. Under
       the recovery plan that stage repairs setup up to 22 ps. The eight
       merger carry paths keep their slack through the metal-only ECO.
     - the kit-update ECO stage's ``frozen, C +10%`` column for each lever
       (power recovery run record); ``setup_slack_ns`` goal in the three
       sign-offs of ``signoff-r13-1``; the metal-only ECO record's
       changed-path slack
   * - P2
     - high
     - The grade shares the synthesis script, settings, tree, repair and
       route scripts, so a change of the flow for the base rebuilds the
       grade differently.
     - Every change of release 1.3 sits behind ``FLOW_POWER_PLAN``, whose
       default is release 1.2's flow. The base's rules set it and the
       grade's make clears it.
     - ``make fast-unchanged`` in ``make signoff``, comparing the grade's
       final DEF and netlist with release 1.2's by sha256, with its
       self-test; the grade's sign-off with the record check in
       ``make release``
   * - P3
     - medium
     - A shared bound of 22.0 mW asks the kit-update ECO for 1.20 mW, more
       than the levers were expected to give.
     - The bound is 22.4 mW at every level, and leakage at most 1.80 mW.
     - ``cell_power_mw`` and ``leakage_power_mw`` goals in the three
       sign-offs of ``signoff-r13-1``; the power split by class, unit and
       flavour against release 1.1's (``make power-split``)
   * - P4
     - medium
     - Swapping clock gates by their own slack takes the pass-through's
       data gate to RVT, moves every flop behind it and the port
       registers, and adds hold cells.
     - Only scan flops change flavour, after global placement and before
       the tree and hold repair. Clock gates, lockup latches and tree cells
       keep LVT, and layout bars the RVT scan flops from every repair.
     - the implementation check's port registers (within 14.4 ps of the
       mean at SS); hold at FF in both modes in sign-off; tree and hold
       cells after each lever (power recovery run record)
   * - P5
     - medium
     - A tree sized to the kit's 60 ps clock-pin slew at TT on the base
       exceeds it at the ECO levels, whose tree is frozen while M1 to M7
       capacitance rises 10%.
     - The base's clock-pin slew stays at most 54 ps at TT, and the slews
       are read at the ECO levels before the tree is taken.
     - sign-off's ``clock_slew_ps`` at the three levels of
       ``signoff-r13-1``; the slew row of the power recovery run record
   * - W1
     - high
     - The 256x128's read pins lie inside the ``pt_*`` band, where M6 is
       the only horizontal layer over a macro, so read words that cross a
       unit's inner macro take the pass-through bus's tracks. The first
       placement of the derivative reached 88.9% at the busiest cut, with
       the capture registers pulled out of the channel.
     - The capture registers, their gate and the pairs' address registers
       are held in their unit's channel above the band, so each read word
       rises before it crosses, and M6 capacity in the band is cut to 65%
       at placement as at routing. The units stand at the core's ends.
     - placement runs ``wide-place-1`` to ``wide-place-5`` (M6 in the band
       from 88.9% to 47.0%); the route stage's count of run ``wide-1``
       (45.3%, no overflow) and its cut report (53.9% over the units'
       upper half)
   * - W2
     - high
     - Built with release 1.2's flow, the derivative's cells would take
       about 23.2 mW and leak 0.47 mW, near 67.4 mW in all against a bound
       that the macros leave about 21.8 mW of.
     - The derivative uses release 1.3's power plan, with the flops' flavour
       judged on the updated kit's extraction, and the score macros count
       at 1 mW.
     - ``power_mw`` 63.46, cell power 21.39 and ``leakage_power_mw`` 1.11 mW
       in ``signoff-wide-1``; the power split against release 1.3's base
       and kit-update ECO (``power_wide.rst``); 1,517 tree and hold cells
   * - W3
     - medium
     - The released scripts find the bank row by the 256x64's name, which
       in the derivative matches only the score macros, so the power grid,
       the place stage's track count and the floorplan checks fail or
       divide by zero.
     - The floorplan, power grid, band top and both checks find the
       south-edge macros by placement against the core's south edge, and
       the derivative's rules sit behind ``FLOW_FLOORPLAN=wide``.
     - ``make wide-place`` in CI; ``make role-selftest`` and
       ``wide-role-selftest``, ``wide-floorplan-rules-selftest`` and
       ``wide-implementation-rules-selftest``; ``make released-unchanged``
       and ``fast-unchanged``
   * - W4
     - low
     - Sized from the loader's area over 84 um of height, the loader gap is
       about 30.5 um, narrower than the ``prm_*`` pin row, so 48 stream
       pins end under the inner macros.
     - The gap is at least the pin row with its halos (41.3 um); with the
       units at the ends the loader has the 147 um between them.
     - ``macros.loader_gap`` of ``make wide-check-floorplan`` and the
       ``loader_gap`` density of ``wide-check-implementation`` (39.3% under
       the pins, at most 65%), each with its self-test
   * - C1
     - medium
     - The plan called 65% the one requirement that changes, which reads as
       a relaxed target, while the requirements size the slice at 52% and
       no target may be relaxed.
     - The compact's outline is the cost-reduced chip's slice place, a
       denser and harder target than 52%. The five released levels keep
       52%, and every other requirement holds on the compact.
     - ``make released-unchanged fast-unchanged wide-unchanged`` in ``make
       signoff``, each with its self-test; ``utilization.floorplan`` of ``make
       compact-check-floorplan`` (65.1%) and the die window in the compact's
       sign-off (27,083 um2)
   * - C2
     - high
     - Release 1.0's loader gap, sized from the loader at 65% over the bank
       height (60.9 um), with four units of 44.44 um and two fence gaps
       needs 256 um against a 230 um core, and the floorplan script clamps
       the gap with a message, so the loader would spill unplanned.
     - Pair channels of 7 um leave a gap of 50.79 um over the 41.30 um that
       the pin row needs with its halos. The loader region is the gap with
       16 um of rows above the bank row (50.79 x 60.0 um), held at
       global placement. A gap or a loader that does not fit stops the
       floorplan with an error.
     - ``macros.loader_gap`` and ``macros.loader_region`` of ``make
       compact-check-floorplan`` and ``loader_gap`` of
       ``compact-check-implementation`` (56.8% after routing), with ``make
       compact-rules-selftest`` and ``compact-floorplan-stop-selftest``
   * - C3
     - high
     - Only the mean density was budgeted. About 6,800 um2 of lanes,
       mergers, sequencer and score path fall to an upper region of about
       9,700 um2 free, 65 to 70% against release 1.0's 44% and the placer's
       0.60.
     - A density budget by region (bank row, loader region, strip, upper
       region west and east of the frame macro) in the design plan, the
       placer's target set to 0.72 from it, and two other arrangements placed
       beside the first (a thinner strip, the frame macro at the north edge).
     - ``density.regions`` of ``make compact-check-floorplan``, with its
       self-test; placement runs ``compact-place-1`` to ``-7`` with their
       congestion maps (compact run record); global route of the chosen
       floorplan without overflow (run ``compact-4``)
   * - C4
     - medium
     - The die bound of 27,300 um2 sat one row above the computed outline,
       so a netlist 0.9% larger would fail it while the utilization check
       passed.
     - The first synthesis on the updated kit fixes the size, and the die
       window is one utilization point either way, 26,700 to 27,600 um2.
     - ``compact-syn-1`` (8,572.6 um2 of scan-netlist cells) and the
       floorplan check; ``die_area_um2`` (27,083) and
       ``core_aspect_ratio`` (2.000) in the compact's sign-off
   * - C5
     - low
     - The cell power bound of 21.5 mW was given as keeping all of release
       1.3's recovery, but it allows 0.53 mW over the kit-update ECO's
       20.97 mW.
     - The bound stays at 21.5 mW, stated as 0.53 mW over the ECO's figure
       for the repair that a denser layout needs, and the compact's power
       is split against the ECO's.
     - ``cell_power_mw`` in the compact's sign-off; its power split by
       class, unit, flavour and macro type against release 1.3's kit-update
       ECO (``power_compact.rst``)

Release 1.6 review
------------------

The review of the release 1.6 plan (the score offset as an all-layer
functional ECO, ``gmm_slice_feco``) found these cases. Its S1 to S5 are not
the plan review's cases of the same names above.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - New flops on the copies' gated clocks miss a one-beat scaling packet
       behind an empty FIFO, since a copy gate ticks only when a set is
       accepted into its copy and the holding register's gate only on a
       FIFO read. Every set is then scored with the reset offset.
     - Only the two offset copies take the copy gates. The stream offset
       loads with ``DS`` and ``IS`` on the parser's ungated clock with a
       load enable, and the set and scored flags take the merger's tag
       clock and its fifth stage's gated clock. No clock gate or tree cell
       is added.
     - ``config`` (its one-beat scaling packets between 300 idle fabric
       cycles, failed by a copy with the stream offset on the holding
       register's clock); ``equiv`` and ``rtl`` of run ``signoff-feco-3``;
       clock slew there and the tree cells of ``make feco-check`` (730 before
       and after)
   * - S2
     - high
     - A delta synthesized alone sees a whole cycle and builds ripple adds,
       and at the far end of the wires from the mergers the stage can miss
       the 20 ps floor.
     - The stage's arrivals and required times at SS were measured first,
       and the delta is synthesized against them less 20 ps, with the new
       flops' measured clock arrivals and the wire allowance that its first
       layout showed. The offset is selected by a set flag registered with
       the word.
     - run ``feco-measure-1`` and the changed stage's slack before and after
       in the ECO run record (+42.3 ps at SS in ``signoff-feco-3``, from
       +647.8 ps); ``setup_slack_ns`` there
   * - S3
     - medium
     - The splice's self-test needs the routed metal-only ECO, which CI never
       builds.
     - ``make feco-splice-selftest`` runs in ``make signoff``. CI runs the
       patched sources' bench, coverage and mutants.
     - ``make feco-splice-selftest`` (the swapped splice fails the proof);
       the CI time in the release note
   * - S4
     - medium
     - A new flop stitched into the nearest chain can land between
       fabric-clock flops or between flops of another gated clock, with no
       lockup latch, and race in shift.
     - Each new flop follows a flop on its own clock net in that flop's
       chain, so no lockup latch is needed.
     - ``make feco-scan-sim`` (eight chains of 1,666 to 1,700 flops, shift
       without error, in phase and skewed)
   * - S5
     - low
     - The target "the spares unused" fails on the start, whose four carry
       nets the metal-only ECO drives from spares.
     - No spare in use beyond the metal-only ECO's four.
     - ``check_spares.py --in-use`` in ``make feco-check``, and its
       self-test with one of the four left unnamed
