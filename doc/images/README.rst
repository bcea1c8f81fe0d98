Layout pictures
===============

``gmm_slice_placed.png``, ``gmm_slice_routed.png`` and
``gmm_slice_spares.png`` are made by ``make picture``, ``make routed-picture``
and ``make spare-picture`` (``flow/picture.tcl``) from the base layout of
release 1.7, run ``seq-1``.

``gmm_slice_fast_placed.png`` and ``gmm_slice_fast_routed.png`` are made by
``make fast-picture`` and ``make fast-routed-picture`` from the 1.2 GHz
grade's layout of run ``seq-2``.

``gmm_slice_wide_placed.png`` and ``gmm_slice_wide_routed.png`` are made by
``make wide-picture`` and ``make wide-routed-picture`` from the derivative's
layout of run ``seq-1``. ``gmm_slice_wide_centre_placed.png`` is the placed
picture of the plan's first arrangement, run ``wide-place-4c``
(``FLOW_WIDE_ARRANGEMENT=centre``, release 1.4's RTL), against which the
chosen one was judged.

``gmm_slice_compact_placed.png`` and ``gmm_slice_compact_routed.png`` are made
by ``make compact-picture`` and ``make compact-routed-picture`` from the
compact derivative's layout of run ``seq-1``. ``gmm_slice_compact_north_placed.png``
is the placed picture of the north arrangement in ``compact-place-6``
(``FLOW_COMPACT_ARRANGEMENT=north``). ``gmm_slice_compact_congestion.png`` and
``gmm_slice_compact_north_congestion.png`` are made by ``make
compact-congestion-map`` (``scripts/congestion_map.py``) from the two
placements of ``compact-place-6`` (release 1.5's RTL).

``gmm_slice_feco_routed.png`` and ``gmm_slice_feco_added.png`` are made by
``make feco-picture`` from the functional ECO's layout of run ``seq-1``: the
routed layout, and the 494 cells that the ECO added drawn alone over the
macros.
