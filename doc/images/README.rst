Layout pictures
===============

``gmm_slice_placed.png``, ``gmm_slice_routed.png`` and
``gmm_slice_spares.png`` are made by ``make picture``, ``make routed-picture``
and ``make spare-picture`` (``flow/picture.tcl``) from the base layout of
release 1.3, run ``power-4`` (commit ``c66a019``); the placed picture was
drawn again from the same layout, rebuilt to release 1.3's hashes, at commit
``b6483ba``.

``gmm_slice_fast_placed.png`` and ``gmm_slice_fast_routed.png`` are made by
``make fast-picture`` and ``make fast-routed-picture`` from the 1.2 GHz
grade's layout of run ``fast-3`` (commit ``b20af6a``). Its placement is that
of the grade's first run, ``fast-1``.

``gmm_slice_wide_placed.png`` and ``gmm_slice_wide_routed.png`` are made by
``make wide-picture`` and ``make wide-routed-picture`` from the derivative's
layout of run ``wide-1``. ``gmm_slice_wide_centre_placed.png`` is the placed
picture of the plan's first arrangement, run ``wide-place-4c``
(``FLOW_WIDE_ARRANGEMENT=centre``), against which the chosen one was judged.

``gmm_slice_compact_placed.png`` and ``gmm_slice_compact_routed.png`` are made
by ``make compact-picture`` and ``make compact-routed-picture`` from the
compact derivative's layout of run ``compact-5`` (commit ``c8ea5f4``), whose
placement is that of ``compact-place-6``. ``gmm_slice_compact_north_placed.png``
is the placed picture of the north arrangement in ``compact-place-6``
(``FLOW_COMPACT_ARRANGEMENT=north``). ``gmm_slice_compact_congestion.png`` and
``gmm_slice_compact_north_congestion.png`` are made by ``make
compact-congestion-map`` (``scripts/congestion_map.py``) from the two
placements of ``compact-place-6``.

``gmm_slice_feco_routed.png`` and ``gmm_slice_feco_added.png`` are made by
``make feco-picture`` from the functional ECO's layout of run ``feco-3``
(commit ``01a1d9e``): the routed layout, and the 494 cells that the ECO added
drawn alone over the macros.
