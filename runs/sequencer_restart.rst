Header restart in the sequencer
===============================

Release 1.7 mends a loss of throughput in the sequencer that every level
carried, and lays every level out again with the mended RTL. Runs ``seq-1``
and ``seq-2`` (the layouts), ``signoff-seq-1`` (the recorded sign-off
figures) and ``release-8`` (``make release``) made the figures below.

Cause and fix
-------------

The sequencer prepares the state base ``s x M`` of the queued request for
both working sets while the request before it issues, in three steps. The
preparation restarted whenever the parser accepted any set header, because a
header changes the copy of the working set that it fills. A request is
scored against the current working set (``set_index``), which cannot change
while the request is prepared, since a set is taken only as the prepared
request leaves. A header accepted into the other working set therefore needs
no restart, and a header accepted into the current one comes only when that
set is empty, so the request waits for it anyway.

When a set waits at its header behind the two loaded ones, the released
working set is freed about 26 cycles after the flagged request starts, the
waiting header is accepted one cycle later, and the restart then lands in
the last cycles of the preparation of the queued request. That request
started two cycles late at every working-set switch with a set behind it,
which the Throughput section of the interface specification does not allow.

The sequencer now registers the parser's fill set (the loader's
``write_set``) with the accept and restarts only when it equals
``set_index``. The locked bench passes every run with its figures unchanged
(0.7966 frame-scores per cycle at the workload), and the patches of the
revised sources and of the functional ECO apply unchanged, so every level's
sources take the change.

Rate bench
----------

The locked bench never holds two sets loaded with a third waiting at its
header while requests arrive at full rate, so it did not see the loss. The
rate bench (``bench/gmm_rate_tb.sv``, ``make rate-bench``) drives that
stream at the ports and requires each flagged burst to start exactly five
cycles a request after the last, from the third set on. Spacings in core
cycles, the same for every set and in both simulators:

.. list-table::
   :header-rows: 1

   * - sources
     - two Gaussians, 6 requests
     - four Gaussians, 24 requests
     - one Gaussian, 7 requests
   * - every level before the fix (943 ps, the grade at 833 ps)
     - 32
     - 122
     - 37
   * - every level after the fix
     - 30
     - 120
     - 35

``make rate-bench-selftest`` restores the old restart in a copy of the base
sources and sees every stream fail on its spacing in both simulators. The
bench's own limits are listed in the bench's document.

Layouts
-------

Run ``seq-1`` built all seven levels from a clean clone of ``e2b602f``,
with the metal-only stage of ``582cff4``, in four makes side by side (the
base with its three ECO levels, the grade, the derivative and the compact),
each at the flow's pinned thread counts. ``make released-hashes`` wrote
``release/release-1.7.sha256`` from its final DEF and netlists. Every stage
ran as released: the same floorplans, power grids, spare islands, clock
plans and repair margins.

.. list-table:: Flow figures at the last stage (flow extraction, SS setup, FF hold)
   :header-rows: 1

   * - level
     - setup
     - hold
     - cells with the spares
     - cell area
   * - ``gmm_slice`` (``6_repair``)
     - +129.3
     - +6.7
     - 53,061
     - 9,144.9
   * - ``gmm_slice_eco``
     - +128.6
     - +3.3
     - 53,102
     - 9,141.8
   * - ``gmm_slice_meco``
     - +128.6
     - +3.3
     - 53,102
     - 9,141.8
   * - ``gmm_slice_feco``
     - +32.2
     - +3.0
     - 53,596
     -
   * - ``gmm_slice_fast`` (``6_repair``)
     - +21.5
     - +3.8
     - 55,084
     - 9,288.2
   * - ``gmm_slice_wide`` (``6_repair``)
     - +114.2
     - +6.1
     - 52,619
     - 9,075.6
   * - ``gmm_slice_compact`` (``6_repair``)
     - +86.5
     - +6.2
     - 53,383
     - 9,144.5

The kit-update stage found 275 withdrawn cells, resized 234 start cells,
removed 41, added 82 and rerouted 941 nets, with no setup repair needed
under its 22 ps margin.

Metal-only ECO
~~~~~~~~~~~~~~

The new synthesis folded merger 2's carry into bit 5 into two gates: the
two bit-4 QN nets feed an OR3 and an AO221 together with a third net, so
the stage stopped with an error on its first try, as it was written for a
carry that is a gate of its own. The plan already provided for a folded
carry, so the stage now checks each gate that reads both QN nets, on its
Liberty function with its other inputs set by net, and requires it to
depend on them only through their OR, which is the inverted carry. One
AND2x2 spare then forms the revised inverted carry and drives every pin
that read the two nets.

.. code-block:: text

   merger 0: carry into bit 5 in _054481_ (NOR2x1) on _015634_, revised by spare_x09_y04_nand2x1 (NAND2x1) at 10.3 um
   merger 1: carry into bit 5 in _054562_ (OR2x2) on _015743_, revised by spare_x09_y04_and2x2 (AND2x2) at 9.9 um
   merger 2: carry into bit 5 folded into _054635_ (AO221x1), _054633_ (OR3x1), revised by spare_x09_y05_and2x2 (AND2x2) at 17.4 um
   merger 3: carry into bit 5 in _054751_ (OR2x2) on _015991_, revised by spare_x10_y04_and2x2 (AND2x2) at 6.0 um

   Cells added, removed, moved or resized 0; nets changed 15, left unrouted 0
   Router violations 0, antenna violations 0

The changed paths keep +153.7 ps of setup or more at SS and +50.9 ps of hold
at FF under the updated kit's extraction. Sign-off's ``equiv`` check proved
the final netlist equal to the revised sources' synthesis.

The new check was seen to fail once: on a copy of the start database in
which a layout session moved the AO221's ``A1`` from its third net to the
sum's QN net, the stage stopped with::

   meco: merger 2 folds bit 4's sum and carry into _054635_ (AO221x1) other than through their OR

This was a one-off run outside the build; no target repeats it.

Functional ECO
~~~~~~~~~~~~~~

``make feco`` spliced the same delta (494 cells, 64 flops) into the new
metal-only ECO with the delta's constraints of release 1.6, whose input
arrivals were measured on release 1.3's metal-only ECO. Run
``feco-measure-2`` (``make feco-measure`` on the new metal-only ECO's
sign-off of run ``release-8``, after the stage had run) timed the 64 paths
again: 631.7 to 762.4 ps to spare after the inverter (release 1.6: 629 to
651 ps), with the ``running`` register's clock 25.0 to 41.0 ps after the
word register's. The constraints stay the tighter of the two, and the
delta was not synthesized again. The changed stage routed at -56.0 ps (release 1.6: -90.2 ps), and the
repair of new cells took it to +32.2 ps on the flow's extraction (+25.8 ps).
No start cell was resized, moved or removed, 2,643 fill cells were removed
where new cells landed and 679 nets were rerouted. The splice's self-test
passed: the spliced netlist equals the patched sources and the copy with two
port bits swapped does not.

Sign-off
--------

Run ``signoff-seq-1`` recorded the figures that the release compares
(``signoff run --record``): a whole sign-off of the base, which ended
``SIGNOFF PASS``, and for the other six levels the checks that give the
recorded figures (bench, size, placement, parasitics, power, slack,
corners, sdc, exceptions and goals, then routing for the wire length),
which passed on every level but the grade. On the grade, slack failed hold
at FF in both modes by 0.5 ps on three pass-through inputs::

   fail hold/func/FF: -0.0005 ns (at least 0), pt_in_data[163] to u_passthrough.stage1_data[163]$_DFF_P_/D; 3 of 27847 endpoints miss, by 0.000853 ns in all

The flow's extraction had read those ends at +3.8 ps after its routed hold
repair to a 3 ps margin. The base had shown the same gap with the pipeline
tree in release 1.3, which set its margin to 6 ps under the power plan. The
grade builds its tree by the same plan, so the 6 ps margin now follows the
pipeline clock plan too (``flow/route_settings.tcl``). Every other level
already had it.

Run ``seq-2`` is a second clone, built from the RTL at ``0f08557``, whose
layout stages ran again at ``3fa24df`` with that margin. The six levels that
the margin does not reach rebuilt to run ``seq-1``'s final DEF and netlist,
so their recorded figures stand; the grade changed, and its figures were
recorded on it (``signoff-seq-1``, on ``seq-2``). ``release/release-1.7.sha256`` holds
``seq-2``'s hashes.

.. list-table:: Recorded figures at SS, against release 1.6's record in brackets
   :header-rows: 1

   * - level
     - setup, ps
     - hold, ps
     - cell power, mW
     - total power, mW
     - cell area, um2
   * - ``gmm_slice``
     - +132.8 (+54.3)
     - +7.4 (+4.6)
     - 21.63 (20.65)
     - 77.74 (76.75)
     - 9,237.6 (9,153.5)
   * - ``gmm_slice_eco``
     - +132.3 (+52.4)
     - +7.1 (+5.5)
     - 21.97 (20.97)
     - 78.10 (77.09)
     - 9,234.5 (9,150.2)
   * - ``gmm_slice_meco``
     - +132.3 (+52.4)
     - +7.1 (+5.5)
     - 21.97 (20.97)
     - 78.10 (77.09)
     - 9,234.5 (9,150.2)
   * - ``gmm_slice_feco``
     - +47.6 (+42.3)
     - +7.2 (+5.7)
     - 22.03 (21.03)
     - 78.16 (77.15)
     - 9,308.3 (9,224.0)
   * - ``gmm_slice_fast``
     - +24.9 (+42.1)
     - +1.5 (+0.9)
     - 25.49
     - 89.21 (89.40)
     - 9,381.2 (9,374.4)
   * - ``gmm_slice_wide``
     - +119.9 (+103.4)
     - +3.6 (+3.8)
     - 21.17 (21.39)
     - 63.26 (63.46)
     - 9,179.0 (9,182.7)
   * - ``gmm_slice_compact``
     - +93.6 (+101.6)
     - +4.2 (+2.8)
     - 21.37 (21.23)
     - 77.52 (77.38)
     - 9,223.0 (9,146.3)

The grade's setup fell from +42.1 to +24.9 ps at 833 ps, on a new tree
and placement; it has no margin goal. The timed endpoints of the metal-only,
functional, derivative and compact levels were not recorded again (the
``constrained`` check), so the record keeps release 1.6's counts for them,
within 2% of the new ones.

Every bound holds, the closest being the compact's cell power (21.37 mW
against 21.5), the derivative's total power (63.26 mW against 64.0) and the
functional ECO's cell power (22.03 mW against 22.4). The base's levels lost
about 1 mW of cell power against release 1.6 while setup rose by about
80 ps. The split of the base's sign-off (``make power-split``) puts most of
it in the clock tree, 964 buffers and 4.20 mW against release 1.3's 637 and
3.55 mW, and 0.2 mW in the flops, whose leakage rose from 0.060 to 0.072 mW
as fewer took RVT. The tree's growth was not traced further in this
release.

Release
-------

Run ``release-8`` is ``make release`` at ``1887da1`` in the clone of
``seq-2``. It found every layout up to date with its inputs and equal to
release 1.7's hashes (``make released-unchanged`` and its self-test), passed
the project's own checks (floorplan, implementation, scan shift and reset
simulations on every level that has them, the ECOs' checks and the splice's
self-test), the rate bench and its self-test, and the checks of the views,
and then ran the whole sign-off of each level with the release bars:

.. code-block:: text

   SIGNOFF PASS gmm_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gmm_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gmm_slice_meco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gmm_slice_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gmm_slice_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gmm_slice_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gmm_slice_feco: 31 passed; not applicable: antenna, levels, faults

The whole run took 170 minutes.
