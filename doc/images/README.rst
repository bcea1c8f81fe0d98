Layout pictures
===============

``gmm_slice_placed.png`` is made by ``make picture``,
``gmm_slice_routed.png`` by ``make routed-picture`` and
``gmm_slice_spares.png`` by ``make spare-picture`` (``flow/picture.tcl``),
all from the base layout of release 1.1, which run ``signoff-r11-1`` signed
off (commit ``445963f``).

``gmm_slice_fast_placed.png`` and ``gmm_slice_fast_routed.png`` are made by
``make fast-picture`` and ``make fast-routed-picture`` from the 1.2 GHz
grade's layout of run ``fast-3`` (commit ``b20af6a``). Its placement is that
of the grade's first run, ``fast-1``.
