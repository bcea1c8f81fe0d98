Layout pictures
===============

``gmm_slice_placed.png`` is made by ``make picture`` and
``gmm_slice_routed.png`` by ``make routed-picture`` (``flow/picture.tcl``),
both from the layout of run ``route-f4-6``, which sign-off run ``signoff-f4-2``
signed off.
