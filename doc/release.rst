Release 1.0
===========

Release 1.0 of ``gmm_slice`` is the frozen design at four frames per
parameter fetch and its kit-update ECO, as commit ``3c37961`` builds them.
Commits after it change documents only.

Contents
--------

- RTL frozen at ``48fb1b6`` (``rtl/``), with the testbench, reference model
  and generated cases
- constraints for the functional and shift modes (``constraints/``)
- the flow from synthesis to GDS and the ECO stage (``flow/``,
  ``tools/``), which ``make signoff`` runs from a clean checkout
- the hand-off views: LEF, Liberty at SS, TT and FF and SDC of both levels in
  ``views/``; GDS, netlists and SPEF built by ``make views``
- the sign-off configurations of both levels (``signoff/``) and the records
  of the runs (``runs/``)

Runs
----

``make release`` on a clean checkout of ``3c37961`` (run ``release-1``, 39
minutes on this machine) built both levels from the RTL to GDS, ran the
project's own checks on both (floorplan and scan targets, implementation,
scan shift through all eight chains, four-state reset simulation, the ECO's
withdrawn cells and placement) and the hand-off views, then the whole
sign-off of each with the release bars:

.. code-block:: text

   SIGNOFF PASS gmm_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS gmm_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults

Every figure that ``runs/signoff.csv`` records was met again within its
tolerance, so the layouts are those of runs ``signoff-f4-2`` (frozen:
setup +98.2 ps, hold +4.3 ps, IR drop 2.02%, 52,852 cells) and ``eco-f4-1``
(ECO: setup +96.0 ps, hold +4.4 ps, IR drop 2.02%, 52,889 cells, no withdrawn
cell). The lock check is not applicable outside the project's own
workspace, where the locked limits lie; it passed in both of those runs.

Open
----

Nothing that sign-off judges is open, and no item is pending. The known
weaknesses, each recorded in the runs, are the core clock's skew of 56.6 ps
from the SRAM clock taps on the root net, one delay cell on each of the 561
input ports, two SRAM groups that lead their registers by 51.8 ps against the
60 ps aimed for, one mutant that only the project's own bank-read check
catches, figures through the SRAMs that rest on a typical view, and timing
views that no chip-level run has used yet.
