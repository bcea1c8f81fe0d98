Layout pictures
===============

``gmm_slice_placed.png`` is made by ``make picture``,
``gmm_slice_routed.png`` by ``make routed-picture`` and
``gmm_slice_spares.png`` by ``make spare-picture`` (``flow/picture.tcl``),
all from the base layout of release 1.1, which run ``signoff-r11-1`` signed
off (commit ``445963f``).
