Header restart in the sequencer
===============================

Release 1.7 mends a loss of throughput in the sequencer that every level
carried, and lays every level out again with the mended RTL. Runs ``seq-1``
(the layouts), ``signoff-seq-1`` (the sign-off of each level with
``--record``) and ``release-8`` (``make release`` on a clean checkout) made
the figures below.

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
revised sources, the grade, the derivative, the compact and the functional
ECO apply unchanged.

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
arrivals were measured on release 1.3's metal-only ECO and were not measured
again. The changed stage routed at -56.0 ps (release 1.6: -90.2 ps), and the
repair of new cells took it to +32.2 ps on the flow's extraction (+25.8 ps).
No start cell was resized, moved or removed, 2,643 fill cells were removed
where new cells landed and 679 nets were rerouted. The splice's self-test
passed: the spliced netlist equals the patched sources and the copy with two
port bits swapped does not.
