Rounded interpolation of the metal-only ECO
===========================================

Release 1.1 rounds the log-add correction to nearest, half up, at the level
``gmm_slice_meco`` (interface specification, section "Log-add merge"). The
revised RTL, model and cases are a patched copy of the base's, which
``make meco-sources`` builds in ``build/meco/src`` from
``eco/rounded_interpolation.patch``, with the design description
``build/meco/design.json`` that ``signoff/gmm_slice_meco.toml`` names. The
base's ``rtl/``, ``model/`` and ``tests/cases/`` are unchanged.

Change
------

The patch sets bit 4 of the scaled maximum in the final add of
``gmm_logadd`` (``5'd0`` becomes ``5'd16``), and the reference model and the
unit bench's model add 16 before the division by 32. The cases are then
generated again from the revised model. Sign-off runs the bench from the
project's root, so the bench takes ``+cases=DIR`` and the revised design
description gives every run ``+cases=build/meco/src/tests/cases``.

One run was added, ``+test=rounding``, which makes twelve. Its states of two
components take their scores from the Gaussians' constants (the second
component k * k lower in frame k), with a table whose steps are +41 and -81 in
turn (and -1441 after the last entry), so that ``r`` of 16 splits the two
rules in each of the 32 intervals, for a rising and a falling step, at index
shifts 0 and 3. Further states meet the limit at 32767, components 1024
apart, the last interval and the bottom at -32768, and three states of 32
mixtures. Of its 151 score words, 137 differ between the two rules. Counted
per merge of the two-component states, 97 merges at ``r`` of 16 with a
falling step and 97 with a rising step differ by one, 20 merges reach 32767
under both rules, and one reaches 32767 only when rounded to nearest.

Revised bench on both RTLs
--------------------------

The revised bench and cases were run with ``tb/run_bench.sh`` of the copy,
once on the release 1.0 RTL (the copy with ``rtl/`` of the base) and once on
the revised RTL. The first mismatches on the release 1.0 RTL are one unit
low, as the rule predicts::

    test rounding, seed 1, F 4, core period 943 ps, 1 segments, 0 events
    [812866 ps] ERROR segment 0: score word 0 (request 0, group 0): expected 0xe4c8e4c2e4bee4bd, seen 0xe4c8e4c1e4bde4bc
    [813809 ps] ERROR segment 0: score word 1 (request 1, group 0): expected 0xe4a8e4b3e4bae4bd, seen 0xe4a7e4b3e4bae4bc
    20 errors
    BENCH FAIL

    [3233547 ps] ERROR segment 0: score word 0 (request 0, group 0): expected 0xfd0afa6ffafcfb42, seen 0xfd09fa6dfafbfb41
    20 errors
    BENCH FAIL

The second excerpt is ``workload``. The bench stops 20 core cycles after its
first error, so the error counts below are not the number of differing words.

.. list-table:: Revised bench, F = 4
   :header-rows: 1

   * - run
     - words that differ between the rules
     - release 1.0 RTL
     - revised RTL
   * - ``workload``
     - 663 of 1,392
     - BENCH FAIL (20 errors)
     - BENCH PASS
   * - ``workload_small``
     - 90 of 108
     - BENCH FAIL (6)
     - BENCH PASS
   * - ``config``
     - 500 of 1,379
     - BENCH FAIL (2)
     - BENCH PASS
   * - ``malformed``
     - 26 of 55
     - BENCH FAIL (4)
     - BENCH PASS
   * - ``stall`` (seeds 1 and 2)
     - 74 of 1,108
     - BENCH FAIL (2, 2)
     - BENCH PASS
   * - ``reset_fabric``
     - 148 of 192
     - BENCH FAIL (11)
     - BENCH PASS
   * - ``reset_core``
     - 267 of 320
     - BENCH FAIL (9)
     - BENCH PASS
   * - ``reset_both``
     - 313 of 423
     - BENCH FAIL (10)
     - BENCH PASS
   * - ``reset_random``
     - 236 of 698
     - BENCH FAIL (6)
     - BENCH PASS
   * - ``reset_edges``
     - 0 of 2,300
     - BENCH PASS
     - BENCH PASS
   * - ``rounding``
     - 137 of 151
     - BENCH FAIL (20)
     - BENCH PASS

``reset_edges`` scores one mixture a state, so it has no merge. The unit
bench of the log-add (``tb/unit/datapath``) in the copy passes on the
revised RTL and stops on the release 1.0 RTL at
``score 2748, expected 2749 (cycle 650)``.

Sign-off of the sources
-----------------------

``signoff run signoff/gmm_slice_meco.toml --only
lock,design,bench,coverage,mutants -j 4`` (run ``meco-bench-1``, 221 s)
ended as follows, with ``lock`` not applicable because the checkout has no
locked copy to compare::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 219 s

.. list-table:: Coverage and mutants
   :header-rows: 1

   * - figure
     - base (``gmm_slice``)
     - revised (``gmm_slice_meco``)
   * - lines
     - 100% (652 of 652)
     - 100% (652 of 652)
   * - branches
     - 100% (195 of 195)
     - 100% (195 of 195)
   * - mutants, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - mutants, control
     - 95.0% (19 of 20)
     - 95.0% (19 of 20)
   * - bench frame-scores per cycle
     - 0.7966
     - 0.7966

The base's figures come from ``--only coverage,mutants`` on the same
checkout. The draw is the same 53 mutants at both levels, with the same verdicts, and
none falls on the changed constant. The two survivors are the base's own.
``issue_pair`` stuck at 1 in ``gmm_slice.sv`` is caught by the bank-read
check, which sign-off does not compile (testbench document, section "Bank
reads"). ``score_set`` stuck at 1 in ``score_ready`` of
``gmm_prm_parser.sv`` holds back requests on working set 0 while the release
of set 1 is still pending. By the RTL, that changes when words leave but not
which words, and no run bounds that wait closely enough to see it. The mutant that
clears bit 4 of the new constant is the release 1.0 RTL, which the table
above shows failing eleven of twelve runs.

The base's own bench was run again unchanged: ``tb/run_bench.sh`` gave
``BENCH PASS`` in all eleven runs, and ``signoff run signoff/gmm_slice.toml
--only lock,design,bench`` passed ``design`` and ``bench`` (15 of 15 items).

Not checked
-----------

No gate-level simulation, equivalence, synthesis or layout check of the
revised level was run, since it has no netlist yet, so the configuration
holds no ``[files]``, ``[frozen]`` or ``[[corner]]`` entries. The cases for
three frames per fetch are generated but not simulated. The survivor in
``score_ready`` was not proved equivalent, and no run was written for it.
