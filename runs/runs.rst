Runs
====

Each row is one run of the flow or of sign-off. Slack is in ps, setup at SS
and hold at FF; overflow is global-route overflow; DRC counts the router's
markers, or the sign-off deck's for sign-off runs. Area is the cell area in
um2. The flow scripts of a run are those of the commit named, with the
changes that its record gives.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - F
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - synth-1
     - 8cac11d
     - 4
     - synthesis (ideal clocks)
     - -54.8
     -
     -
     -
     -
     - 47,602
     - 7,614.7
   * - place-1
     - 8cac11d
     - 4
     - detailed placement
     - +71.0
     - 0
     -
     - 0
     -
     - 49,942
     -
   * - route-1
     - 8cac11d
     - 4
     - GDS
     - +88.0
     - 0
     - +3.3
     - 0
     - 0
     - 61,027
     - 9,739.1
   * - signoff-full1
     - 8cac11d
     - 4
     - sign-off: FAIL (drc, record)
     - +93.7
     - 0
     - +2.0
     - 0
     - 2,102
     - 61,032
     - 9,739.3
   * - eco-dry-1
     - ec5423c
     - 4
     - kit update on route-1
     - +58.0
     - 0
     - +5.5
     - 0
     - 0
     - 60,912
     - 9,719.6
   * - route-2
     - 724e5b8
     - 3
     - GDS, hold margin 10 ps
     - +82.8
     - 0
     - -3.9
     - 0
     - 0
     - 50,591
     - 8,177.0
   * - signoff-full2
     - 724e5b8
     - 3
     - sign-off: FAIL (structure, electrical, ir)
     - +112.0
     - 0
     - +13.3
     - 0
     - 0
     - 56,058
     - 8,624.2
   * - signoff-full3
     - 3e5d5a3, M7 at 2.7 um
     - 3
     - sign-off: FAIL (ir)
     - +115.9
     - 0
     - +11.3
     - 0
     - 0
     - 56,576
     - 8,670.8
   * - signoff-full4
     - 3e5d5a3
     - 3
     - sign-off: PASS
     - +108.8
     - 0
     - +11.3
     - 0
     - 0
     - 56,526
     - 8,669.8
   * - make-signoff-1
     - 4cd6d24
     - 3
     - ``make signoff``: own checks pass, sign-off PASS
     - +108.8
     - 0
     - +11.3
     - 0
     - 0
     - 56,526
     - 8,669.8
   * - route-f4-1
     - 48fb1b6
     - 4
     - GDS, flow of 3e5d5a3
     - +81.9
     - 0
     - +11.5
     - 0
     - 0
     - 66,925
     - 10,234.5
   * - route-f4-2
     - 48fb1b6, chains by gate group, hold margin 0, repair stage
     - 4
     - GDS
     - +49.5
     - 0
     - +5.1
     - 0
     - 0
     - 55,320
     - 9,285.2
   * - route-f4-3
     - 48fb1b6, as route-f4-2 with HB cells, skew 20 ps, shift exception
     - 4
     - GDS
     - +90.0
     - 0
     - +7.2
     - 0
     - 0
     - 54,322
     - 9,230.5
   * - route-f4-4a
     - 48fb1b6, as route-f4-3 with latches on leaves, skew 40 ps
     - 4
     - GDS (trial on the placement of route-f4-3)
     - +90.0
     - 0
     - +4.1
     - 0
     - 0
     - 55,188
     - 9,230.2
   * - route-f4-4b
     - 48fb1b6, as route-f4-4a with skew 20 ps
     - 4
     - GDS (trial)
     - +92.8
     - 0
     - +7.1
     - 0
     - 0
     - 54,690
     - 9,232.7
   * - route-f4-4d
     - 48fb1b6, as route-f4-4b with a tree built without timing
     - 4
     - GDS (trial)
     - +90.6
     - 0
     - +7.5
     - 0
     - 0
     - 54,916
     - 9,227.4
   * - route-f4-4f
     - 48fb1b6, as route-f4-4b with hold margins -0.5 and 3 ps (missed ends only)
     - 4
     - GDS (trial)
     - +54.3
     - 0
     - +4.5
     - 0
     - 0
     - 53,312
     - 9,148.1
   * - route-f4-5
     - 83b8578
     - 4
     - GDS
     - +93.9
     - 0
     - +4.3
     - 0
     - 0
     - 52,847
     - 9,125.2
   * - signoff-f4-1
     - 83b8578
     - 4
     - sign-off: FAIL (parasitics, power, ir)
     - +98.2
     - 0
     - +4.3
     - 0
     - 0
     - 52,852
     - 9,125.4
   * - route-f4-6
     - afdcb60
     - 4
     - GDS
     - +93.9
     - 0
     - +4.3
     - 0
     - 0
     - 52,847
     - 9,125.2
   * - signoff-f4-2
     - afdcb60
     - 4
     - sign-off: PASS
     - +98.2
     - 0
     - +4.3
     - 0
     - 0
     - 52,852
     - 9,125.4
   * - eco-trial-1
     - stage of a5b644b, on the layout of signoff-full4
     - 3
     - ECO sign-off by groups, each passed
     - +106.1
     - 0
     - +11.8
     - 0
     - 0
     - 56,554
     - 8,668.0
   * - eco-f4-1
     - a5b644b, ECO on route-f4-6
     - 4
     - ECO sign-off: PASS
     - +96.0
     - 0
     - +4.4
     - 0
     - 0
     - 52,889
     - 9,122.1
   * - release-1
     - 3c37961, clean checkout, make release
     - 4
     - sign-off of both levels with the release bars: PASS, PASS
     - +98.2 (ECO +96.0)
     - 0
     - +4.3 (ECO +4.4)
     - 0
     - 0
     - 52,852 (ECO 52,889)
     - 9,125.4 (ECO 9,122.1)
   * - meco-1
     - 5eeb7d8, metal-only ECO on the kit-update ECO of the base with spares
     - 4
     - metal-only ECO; frozen, placement, routing, slack and electrical: PASS
     - +54.5
     - 0
     - +4.7
     - 0
     - 0
     - 54,475
     - 9,282.8
   * - spares-1
     - 06874c2, base with spare islands, and its kit-update ECO
     - 4
     - GDS of both; own checks and sign-off groups slack, electrical,
       placement, structure, frozen, equiv, rtl, drc, lvs, routing: PASS
     - +56.4 (ECO +54.5)
     - 0
     - +3.6 (ECO +4.7)
     - 0
     - 0
     - 53,652 and 780 spares
     - 9,193.3
   * - signoff-r11-1
     - 445963f, all three levels of release 1.1
     - 4
     - sign-off of the base, the kit-update ECO and the metal-only ECO:
       PASS, PASS, PASS
     - +56.4 (ECO and metal-only ECO +54.5)
     - 0
     - +3.6 (ECO and metal-only ECO +4.7)
     - 0
     - 0
     - 54,437 (ECOs 54,475), spares included
     - 9,286.0 (ECOs 9,282.8)
   * - release-2
     - 53b075c, clean checkout, ``make release``
     - 4
     - sign-off of all three levels with the release bars: PASS, PASS, PASS
     - +56.4 (ECOs +54.5)
     - 0
     - +3.6 (ECOs +4.7)
     - 0
     - 0
     - 54,437 (ECOs 54,475), spares included
     - 9,286.0 (ECOs 9,282.8)
   * - fast-tree-0
     - 3dce4a7, the 1.2 GHz grade (``make fast-final``)
     - 4
     - GDS
     - +36.5
     - 0
     - +5.6
     - 0
     - 0
     - 57,114 and 780 spares
     - 9,458.2
   * - fast-tree-1
     - df628fd, grade with the tree built for the pipeline
     - 4
     - GDS
     - +30.1
     - 0
     - +4.3
     - 0
     - 0
     - 55,287 and 780 spares
     - 9,314.3
   * - fast-tree-2
     - df628fd, with launch gates moved before the tree step's setup repair (trial)
     - 4
     - GDS
     - +2.6
     - 0
     - +6.0
     - 0
     - 0
     - 55,494 and 780 spares
     - 9,349.5
   * - fast-tree-3
     - c4979dc without the rule for port register gates (trial)
     - 4
     - GDS
     - +70.8
     - 0
     - +5.6
     - 0
     - 0
     - 54,888 and 780 spares
     - 9,291.3
   * - fast-tree-4
     - c4979dc, grade with launch gates of short transfers moved
     - 4
     - GDS
     - +85.1
     - 0
     - +5.6
     - 0
     - 0
     - 54,794 and 780 spares
     - 9,281.1
   * - fast-1
     - 3dce4a7, the 1.2 GHz grade (``make fast-synth``, ``fast-place``)
     - 4
     - synthesis (ideal clocks), then detailed placement
     - -106.5, then +58.3
     - 0
     -
     - 263 edges over the adjusted capacity, all with free tracks
     -
     - 49,483 synthesized, 52,171 placed
     - 7,779.0 synthesized
   * - fast-1 timing
     - 3dce4a7, sign-off ``slack``, ``electrical``, ``clocks``, ``sdc``, ``constrained`` on the layout of ``fast-tree-0``
     - 4
     - sign-off timing: FAIL on hold by 0.4 ps
     - +45.5
     - 0
     - -0.4
     -
     -
     - 57,114 and 780 spares
     - 9,458.2
   * - fast-2
     - d01e7d1, grade with the port reference on wires (``make fast-final``, sign-off ``slack``, ``clocks``)
     - 4
     - GDS; sign-off timing PASS
     - +76.2 (sign-off +78.5)
     - 0
     - +5.7 (sign-off +5.4)
     - 0
     - 0
     - 56,539 and 780 spares
     - 9,428.3
   * - fast-3
     - b20af6a, grade with the reference on wires and the tree planned for the pipeline (``make fast-final``)
     - 4
     - GDS
     - +33.4
     - 0
     - +3.2
     - 0
     - 0
     - 54,796 and 780 spares
     - 9,281.7
   * - signoff-r12-1
     - b20af6a, whole sign-off of the grade on the layout of ``fast-3``, with ``--record``
     - 4
     - sign-off of ``gmm_slice_fast``: PASS
     - +42.1
     - 0
     - +0.9 (fab_clk), +5.8 (core_clk)
     - 0
     - 0 judged
     - 54,796 and 780 spares
     - 9,374.4 with the spares
   * - release-3
     - bc892e1, clean checkout, ``make release``
     - 4
     - sign-off of all four levels with the release bars: PASS, PASS, PASS, PASS
     - +56.4 (ECOs +54.5, grade +42.1)
     - 0
     - +3.6 (ECOs +4.7, grade +0.9)
     - 0
     - 0
     - 54,437 (ECOs 54,475, grade 55,576), spares included
     - 9,286.0 (ECOs 9,282.8, grade 9,374.4)
   * - power-1
     - c66a019 with ``FLOW_CLOCK_PLAN=released`` and the routed hold margin at 3 ps: flops to RVT by slack, the released tree
     - 4
     - GDS
     - +106.1
     - 0
     - +5.5
     - 0
     - 0
     - 53,067 and 780 spares
     - 9,148.9
   * - power-2
     - c66a019 with the routed hold margin at 3 ps: flops to RVT and the pipeline tree
     - 4
     - GDS
     - +50.1
     - 0
     - +3.3
     - 0
     - 0
     - 52,240 and 780 spares
     - 9,060.6
   * - power-3
     - c66a019 with power recovery on the global routes (taken out again)
     - 4
     - GDS
     - +49.7
     - 0
     - +6.9
     - 0
     - 0
     - 52,220 and 780 spares
     - 9,059.4
   * - power-4
     - c66a019, the recovered base (``make final``)
     - 4
     - GDS
     - +50.1
     - 0
     - +6.2
     - 0
     - 0
     - 52,244 and 780 spares
     - 9,060.7
   * - eco-r13-1
     - c66a019, kit-update ECO on ``power-4`` (``make eco``)
     - 4
     - kit-update ECO
     - +48.0
     - 0
     - +6.5
     - 0
     - 0
     - 52,282 and 780 spares
     - 9,057.5
   * - meco-r13-1
     - c66a019, metal-only ECO on ``eco-r13-1`` (``make meco``)
     - 4
     - metal-only ECO
     - +48.0
     - 0
     - +6.5
     - 0
     - 0
     - 52,282 and 780 spares
     - 9,057.5
   * - signoff-r13-1
     - c66a019, whole sign-off of the three base levels on the layouts of ``power-4``, ``eco-r13-1`` and ``meco-r13-1``, with ``--record``
     - 4
     - sign-off of ``gmm_slice``, ``gmm_slice_eco``, ``gmm_slice_meco``: PASS, PASS, PASS
     - +54.3 (ECOs +52.4)
     - 0
     - +4.6 (ECOs +5.5)
     - 0
     - 0 judged
     - 53,029 (ECOs 53,067), spares included
     - 9,153.5 (ECOs 9,150.2) with the spares
   * - release-4
     - cadaa35, clean checkout, ``make release``
     - 4
     - sign-off of all four levels with the release bars: PASS, PASS, PASS, PASS
     - +54.3 (ECOs +52.4, grade +42.0)
     - 0
     - +4.6 (ECOs +5.5, grade +0.9)
     - 0
     - 0
     - 53,029 (ECOs 53,067, grade 55,581), spares included
     - 9,153.5 (ECOs 9,150.2, grade 9,374.4)
   * - wide-syn-1
     - ae845e0, the derivative's sources on the updated kit (``make wide-synth``)
     - 4
     - synthesis (ideal clocks)
     - -110.8
     -
     -
     -
     -
     - 47,504
     - 7,603.3
   * - wide-place-1
     - the flow of 125e6b3 before the changes that the record lists: centre arrangement, capture registers free
     - 4
     - detailed placement; M6 in the band 88.9%
     - +75.7
     - 0
     -
     -
     -
     - 50,119
     -
   * - wide-place-2
     - the same with the band's M6 cut to 65% at placement
     - 4
     - detailed placement; M6 in the band 86.1%
     - +75.7
     - 0
     -
     -
     -
     - 50,119
     -
   * - wide-place-3c, wide-place-3e
     - capture registers held in the whole channel; centre and ends
     - 4
     - detailed placement; M6 in the band 112.3%, 93.9%
     - +53.1, +60.0
     - 0
     -
     -
     -
     - 50,308, 50,014
     -
   * - wide-place-4c, wide-place-4e
     - capture registers held in the channel above the band; centre and ends
     - 4
     - detailed placement; M6 in the band 63.9%, 41.3%; 4,216 and 273 tracks over the adjusted capacity
     - +59.1, +120.9
     - 0
     -
     -
     -
     - 50,463, 49,719
     -
   * - wide-place-5
     - 125e6b3, ends with the score macros on the east edge and the frame macro at the released place
     - 4
     - detailed placement; M6 in the band 47.0%; 243 tracks over the adjusted capacity
     - +56.5
     - 0
     -
     -
     -
     - 49,790 and 870 spares
     -
   * - wide-1
     - 125e6b3, rebuilt to the same DEF and netlist with b6483ba (``make wide-final``)
     - 4
     - GDS
     - +94.8
     - 0
     - +6.1
     - 0
     - 0
     - 52,207 and 870 spares
     - 9,079.3 with the spares
   * - signoff-wide-1
     - b6483ba, whole sign-off of the derivative on the layout of ``wide-1``
     - 4
     - sign-off: all checks pass but ``record`` (no row yet)
     - +103.4
     - 0
     - +3.8
     - 0
     - 0
     - 53,082 with the spares
     - 9,182.7
   * - signoff-wide-2
     - b6483ba, the same with ``--record``
     - 4
     - sign-off with the record written
     - +103.4
     - 0
     - +3.8
     - 0
     - 0
     - 53,082 with the spares
     - 9,182.7
   * - release-5
     - 2b9a27b, clean checkout beside the lock, ``make release``
     - 4
     - sign-off of all five levels with the release bars: PASS, PASS, PASS, PASS, PASS
     - +54.3 (ECOs +52.4, grade +42.0, derivative +103.4)
     - 0
     - +4.6 (ECOs +5.5, grade +0.9, derivative +3.8)
     - 0
     - 0
     - 53,029 (ECOs 53,067, grade 55,581, derivative 53,082), spares included
     - 9,153.5 (ECOs 9,150.2, grade 9,374.4, derivative 9,182.7)
   * - compact-syn-1
     - the flow of 9939aa5 before the changes that the record lists, the compact's sources on the updated kit (``make compact-synth``)
     - 4
     - synthesis (ideal clocks)
     - -47.9
     -
     -
     -
     -
     - 47,480
     - 7,600.8
   * - compact-place-1
     - 9939aa5 before the record's changes: first and north, placer target left at 0.60; thin stopped at the floorplan
     - 4
     - detailed placement; loader region 64.0% (first)
     - +73.5 (first), +27.9 (north)
     - 0
     -
     -
     -
     - 50,004 (first) and 660 spares
     -
   * - compact-place-2
     - the same, target 0.72; first, thin and north
     - 4
     - detailed placement; loader region 65.6% (first), over its limit
     - +78.1, +60.7, +56.6
     - 0
     -
     -
     -
     - about 50,000 and 660 spares
     -
   * - compact-place-3
     - the loader region 16 um above the bank row's halo
     - 4
     - detailed placement; loader region 64.7%, 62.9%, 64.4%; 177, 546 and 163 tracks over the adjusted capacity
     - +63.2, -87.4 (thin), +56.6
     - 0 (first)
     -
     -
     -
     - about 50,000 and 660 spares
     -
   * - compact-place-4
     - a partial blockage over the loader region, whose figure took the floorplan's estimate by a clash of names
     - 4
     - detailed placement; loader region 2.0%
     - +47.7 (first), +56.6 (north)
     - 0
     -
     -
     -
     - about 50,000 and 660 spares
     -
   * - compact-place-5
     - the blockage at 58%, first and north
     - 4
     - detailed placement; loader region 40.8%, 40.6%; 147 and 421 tracks over
     - +53.3, +64.7
     - 0
     -
     -
     -
     - about 50,000 and 660 spares
     -
   * - compact-place-6
     - the blockage at 80%, first (chosen) and north
     - 4
     - detailed placement; loader region 54.7%, 54.2%; 283 and 151 tracks over
     - -87.2 (first, one net), +45.3
     - -109.3 (first)
     -
     -
     -
     - 50,186 (first) and 660 spares
     -
   * - compact-place-7
     - 32150e2, thin (``make compact-place FLOW_COMPACT_ARRANGEMENT=thin``)
     - 4
     - detailed placement; loader region 52.3%; 228 tracks over the adjusted capacity
     - +54.2
     - 0
     -
     -
     -
     - 50,069 and 660 spares
     -
   * - compact-1
     - 9939aa5 before the record's changes, first arrangement
     - 4
     - GDS; signoff-compact-1
     - +76.8
     - 0
     - +6.9
     - 0
     - 0
     - 53,239 with the spares
     - 9,142.3 with the spares
   * - compact-2
     - a slew limit of 290 ps in every stage
     - 4
     - clock tree, then stopped
     - +2.5
     - 0
     - +7.4
     -
     -
     - 53,422 besides the spares
     -
   * - compact-3
     - a limit of 300 ps in the repair on extracted wires only
     - 4
     - GDS, the layout of compact-1 again
     - +76.8
     - 0
     - +6.9
     - 0
     - 0
     - 53,239 with the spares
     - 9,142.3
   * - compact-4
     - 9939aa5, the scan enable's tree freed for a repair of limits (``make compact-final``)
     - 4
     - GDS
     - +76.8
     - 0
     - +6.9
     - 0
     - 0
     - 53,239 with the spares
     - 9,142.3
   * - tree-1
     - compact-4's placement, the tree stage alone with a slew aim of 83 ps
     - 4
     - clock tree; 931 tree cells
     - +41.3
     - 0
     - +7.4
     -
     -
     -
     -
   * - tree-2
     - the same with leaves from BUFx6f up
     - 4
     - clock tree; 916 tree cells
     - +16.5
     - 0
     - +7.6
     -
     -
     -
     -
   * - compact-5
     - c8ea5f4, leaves of at most 30 registers (``make compact-final``)
     - 4
     - GDS; 744 tree cells
     - +97.8
     - 0
     - +6.2
     - 0
     - 0
     - 53,086 with the spares
     - 9,067.8 besides the spares
   * - signoff-compact-1
     - whole sign-off of compact-1 with ``--record``
     - 4
     - sign-off: FAIL electrical (slew 334 ps at ten pins)
     - +88.4
     - 0
     - +1.4
     - 0
     - 0
     - 53,239 with the spares
     - 9,142.3
   * - signoff-compact-2
     - whole sign-off of compact-4 with ``--record``
     - 4
     - sign-off: PASS
     - +88.4
     - 0
     - +1.4
     - 0
     - 0
     - 53,239 with the spares
     - 9,142.3
   * - signoff-compact-3
     - c8ea5f4, whole sign-off of compact-5 with ``--record``
     - 4
     - sign-off: PASS
     - +101.6
     - 0
     - +2.8
     - 0
     - 0
     - 53,086 with the spares
     - 9,146.3
   * - release-6
     - d57aa8d, clean checkout beside the lock, ``make release``
     - 4
     - sign-off of all six levels with the release bars: PASS, PASS, PASS, PASS, PASS, PASS
     - +54.3 (ECOs +52.4, grade +42.0, derivative +103.4, compact +101.6)
     - 0
     - +4.6 (ECOs +5.5, grade +0.9, derivative +3.8, compact +2.8)
     - 0
     - 0
     - 53,029 (ECOs 53,067, grade 55,581, derivative 53,082, compact 53,086), spares included
     - 9,153.5 (ECOs 9,150.2, grade 9,374.4, derivative 9,182.7, compact 9,146.3)
   * - feco-measure-1
     - 8cbe7c8, the metal-only ECO's sign-off layout timed at SS (``make feco-measure``)
     - 4
     - stage measured: merged scores to the word register, 629 to 651 ps to spare after the inverter
     - +52.4
     -
     -
     -
     -
     - 53,067 with the spares
     - 9,150.2
   * - feco-1
     - delta with ideal clocks, repair to 0 ps (``make feco``)
     - 4
     - functional ECO routed and repaired; the changed stage at +3.0 under the 20 ps floor
     - +3.0
     -
     - +6.8
     - 0
     - 0
     - 504 spliced (total not kept)
     -
   * - feco-2
     - 8cbe7c8, delta with the new flops' clock arrivals and a 40 ps wire allowance, repair to 25 ps
     - 4
     - functional ECO routed and repaired
     - +25.8
     -
     - +6.7
     - 0
     - 0
     - 53,561 with the spares
     - 9,224.0
   * - signoff-feco-1
     - ``--only logic,layout,timing,decks`` on feco-2
     - 4
     - sign-off: FAIL (parasitics, power and IR on the new flops' unescaped names; frozen on fill exceptions)
     - +58.2
     - 0
     - +5.7
     - 0
     - 0
     - 53,561 with the spares
     - 9,224.0
   * - feco-3
     - 01a1d9e, the new flops' names escaped as the start's
     - 4
     - functional ECO routed and repaired
     - +25.8
     -
     - +6.7
     - 0
     - 0
     - 53,561 with the spares
     - 9,224.0
   * - signoff-feco-2
     - whole sign-off of feco-3
     - 4
     - sign-off: FAIL on ``record`` alone (no row yet)
     - +42.3
     - 0
     - +5.7
     - 0
     - 0
     - 53,561 with the spares
     - 9,224.0
   * - signoff-feco-3
     - whole sign-off of feco-3 with ``--record``
     - 4
     - sign-off: PASS
     - +42.3
     - 0
     - +5.7
     - 0
     - 0
     - 53,561 with the spares
     - 9,224.0
   * - release-7
     - 74da270, clean checkout beside the lock, ``make release``
     - 4
     - sign-off of all seven levels with the release bars: PASS, PASS, PASS, PASS, PASS, PASS, PASS
     - +54.3 (ECOs +52.4, grade +42.0, derivative +103.4, compact +101.6, functional ECO +42.3)
     - 0
     - +4.6 (ECOs +5.5, grade +0.9, derivative +3.8, compact +2.8, functional ECO +5.7)
     - 0
     - 0
     - 53,029 (ECOs 53,067, grade 55,581, derivative 53,082, compact 53,086, functional ECO 53,561), spares included
     - 9,153.5 (ECOs 9,150.2, grade 9,374.4, derivative 9,182.7, compact 9,146.3, functional ECO 9,224.0)
   * - seq-1
     - e2b602f with the metal-only stage of 582cff4, a clean clone, four makes side by side
     - 4
     - all seven levels to GDS with the mended sequencer
     - +129.3 (kit-update ECO +128.6, functional ECO +32.2, grade +21.5, derivative +114.2, compact +86.5), flow extraction
     - 0
     - +6.7 (ECOs +3.3, functional ECO +3.0, grade +3.8, derivative +6.1, compact +6.2)
     -
     - 0
     - 53,061 (grade 55,084, derivative 52,619, compact 53,383), the flow's count
     - 9,144.9
   * - signoff-seq-1
     - 584c051, ``--record``: whole on the base, the recorded figures' checks on the rest
     - 4
     - sign-off: PASS on the base; the six others PARTIAL, the grade failing hold at FF by 0.5 ps
     - +132.8 (ECOs +132.3, functional ECO +47.6, derivative +119.9, compact +93.6)
     - 0
     - +7.4 (ECOs +7.1, functional ECO +7.2, grade -0.5, derivative +3.6, compact +4.2)
     - 0
     - 0
     - 53,846 (ECOs 53,887, functional ECO 54,381, derivative 53,494, compact 54,048)
     - 9,237.6 (ECOs 9,234.5, functional ECO 9,308.3, derivative 9,179.0, compact 9,223.0)
   * - seq-2
     - a second clone built from the RTL at 0f08557, its layout stages run again at 3fa24df (grade's routed hold margin 6 ps)
     - 4
     - all seven levels to GDS; six equal to seq-1 by hash, the grade changed
     - grade +21.5, flow extraction
     - 0
     - grade +6.1
     -
     - 0
     - grade 55,091, the flow's count
     - grade 9,288.4
   * - release-8
     - 1887da1, ``make release`` in the clone of seq-2
     - 4
     - sign-off of all seven levels with the release bars: PASS, PASS, PASS, PASS, PASS, PASS, PASS
     - +132.8 (ECOs +132.3, grade +24.9, derivative +119.9, compact +93.6, functional ECO +47.6)
     - 0
     - +7.4 (ECOs +7.1, grade +1.5, derivative +3.6, compact +4.2, functional ECO +7.2)
     - 0
     - 0
     - 53,846 (ECOs 53,887, grade 55,876, derivative 53,494, compact 54,048, functional ECO 54,381), spares included
     - 9,237.6 (ECOs 9,234.5, grade 9,381.2, derivative 9,179.0, compact 9,223.0, functional ECO 9,308.3)
   * - feco-measure-2
     - 1887da1, ``make feco-measure`` on release-8's metal-only ECO sign-off
     - 4
     - stage measured: merged scores to the word register, 631.7 to 762.4 ps to spare after the inverter
     - +132.3
     -
     -
     -
     -
     - 53,887 with the spares
     - 9,234.5

Records: ``first_synthesis.rst`` (sizing and the frames per fetch),
``first_placement.rst``, ``first_signoff.rst``, ``eco_dry_run.rst``,
``three_frame_signoff.rst``, ``rtl_freeze.rst``, ``hold_repair.rst``
(``route-f4-1`` to ``route-f4-5``), ``four_frame_signoff.rst``
(``signoff-f4-1`` and ``signoff-f4-2``), ``eco.rst`` (``eco-f4-1``),
``meco.rst`` (``meco-1``), ``spare_cells.rst`` (``spares-1``),
``rounded_interpolation.rst`` (the revised bench on both RTLs),
``fast_clock_tree.rst`` (``fast-tree-0`` to ``fast-tree-4``),
``power_recovery.rst`` (``power-1`` to ``power-4``, ``eco-r13-1``,
``meco-r13-1``, ``signoff-r13-1`` and ``release-4``), ``derivative.rst``
(``wide-syn-1``, ``wide-place-1`` to ``wide-place-5``, ``wide-1``,
``signoff-wide-1``, ``signoff-wide-2`` and ``release-5``), ``compact.rst``
(``compact-syn-1``, ``compact-place-1`` to ``compact-place-7``, ``compact-1``
to ``compact-5``, ``tree-1``, ``tree-2``, ``signoff-compact-1`` to ``-3`` and ``release-6``), ``feco.rst``
(``feco-measure-1``, ``feco-1`` to ``feco-3``, ``signoff-feco-1`` to ``-3`` and ``release-7``), ``fast_grade.rst`` (``fast-1`` to ``fast-3`` and ``signoff-r12-1``; the
layout of ``fast-tree-0`` is that of ``fast-1``), ``sequencer_restart.rst``
(``seq-1``, ``signoff-seq-1``, ``seq-2`` and ``release-8``).
``signoff.csv`` holds the figures of every level from ``signoff-seq-1``,
the grade's recorded on ``seq-2``, which the record check compares later
runs with. Trials
``route-f4-4c`` and ``route-f4-4e`` changed only the SRAM clock choice and reach, and gave the
layout of ``route-f4-4b`` again.