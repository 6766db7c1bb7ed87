RTL freeze
==========

The RTL of both levels is frozen at commit ``19fd034`` ("Repair walk:
register the zero test of the read count"). From here on, an RTL change
needs a reason from a report, a review finding or a failing test, and its
commit message names that reason.

Routed outlines
---------------

Both levels were routed from the frozen RTL with the flow of commit
``ee76d07``. The slice's layout is the one that its whole sign-off run
passed (SIGNOFF PASS, 28 checks), and the top's is the one of its whole
sign-off run in ``qm_top_route.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Routed utilization
   * - ``qm_slice``
     - 111.240 x 165.780
     - 18,441
     - 54.3%
   * - ``qm_top``
     - 472.608 x 220.860
     - 104,380
     - slices in a row along the south, 8.424 um channels

Coverage
--------

CI runs the sign-off command's coverage check with the bench on every
commit (``make ci``, step ``function``). On the frozen RTL it reads 98.54%
of lines (1,282 of 1,301) and 97.79% of branches (487 of 498), against 90%
for each. One point is left out by a written exclusion: the default arm of
the repair walk's state decode, which no input reaches.

Changes after the freeze
------------------------

The top's RTL was changed once after the freeze, at commit ``2e63f55``, with
the static IR drop of the top's sign-off run as its reason (4.61% on VDD
against 2.2%, at the register files, whose clock pins draw their whole
power on every edge; see ``qm_top_power.rst``). The register files' read
and write clocks and the top's idle registers now pass through the
clock-gate wrapper, 68 gates in all. The slice's RTL is unchanged.

- The bench's twelve runs pass on the changed RTL, and the coverage check
  reads 98.58% of lines and 97.79% of branches, with the same points
  uncovered as before.
- ``make check-gates`` runs the twelve again with a check bound to each
  gate, which fails if a register behind a closed gate would have taken a
  new value, or a register file is read or written with its clock gated.
  Each check was seen to fail on a scratch copy with its enable narrowed.
  The checks reach inside the design, which the sign-off bench does not
  allow, so they run in a target of their own, from registers that start
  at 0.
- Equivalence, gate-level runs and mutants of the changed RTL are judged
  in the closure run (``closure.rst``).

What the freeze leaves open
---------------------------

These stand as they are and are listed, not mended:

- The link check cannot see a corrupted ``next`` that lands on a cell whose
  stale ``prev`` names it (review finding M1).
- Mutants that the bench does not kill, read as unobservable or not yet
  covered: ``qm_ingress_ctrl`` line 80 (``ready_taken``), ``qm_free_list``
  lines 117, 150 and 190, ``qm_regs`` line 251 and ``qm_march`` line 157.
- Branches that no test reaches (11 of 498): the free list's prefetch
  paths (``qm_free_list`` lines 89, 140 and 149), the row merges and
  slot hand-over of ``qm_pointer_bank`` (lines 122, 128, 151, 193 and
  195), and the repair walk of a queue with fewer than two cells and its
  wait for a spare write slot (``qm_repair`` lines 110, 161 and 186).
