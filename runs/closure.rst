Closure run
===========

The closure run is ``make signoff`` from a fresh clone of commit ``89c6b06`` with an empty
``build/``: both levels from RTL to GDS, the ECO stage included, then the sign-off command on each
level (``signoff run -j 8 --record``) and the project's own checks on those runs' databases. The
layout took 8 minutes at eight threads, the slice's sign-off 21 minutes and the
top's 71 minutes.

A first attempt asked for ``--record`` and ``--release`` in one run, which the sign-off command
refuses ("CI and releases compare figures with the record; write it in a run of your own"), so
both runs stopped before any check, and the own checks found no database. The second attempt ran
``make signoff SIGNOFF_ARGS=--record`` in the same clone. Every stage of the layout found its
inputs unchanged and was not run again, so the databases are those built from the empty folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``qm_slice``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``qm_top``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels sign off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice``
     - ``qm_top``
   * - setup slack, worst mode and corner (ns)
     - +0.0625
     - +0.0341
   * - hold slack, worst mode and corner (ns)
     - +0.0138
     - +0.0118
   * - static IR drop, worse rail (%)
     - 0.55
     - 2.07
   * - power at the workload, TT (mW)
     - 44.0
     - 208.7
   * - synthesized cells
     - 14,176
     - 32,393
   * - registers
     - 7,286
     - 5,871
   * - die area (um2)
     - 18,441
     - 104,380
   * - router violations
     - 0
     - 0
   * - DRC violations beyond the stock classes
     - 0
     - 0
   * - lines covered (%)
     - 100.00
     - 99.63
   * - branches covered (%)
     - 100.00
     - 99.20
   * - mutants caught (%)
     - 97
     - 93
   * - control mutants caught (%)
     - 90
     - 100

Own checks
----------

.. code-block:: text

   PASS flat_timing: setup WNS 29.1 ps, hold WNS 11.8 ps
   PASS clock_tree: insertion 369.4 ps, skew 54.0 ps, top tree 156.8 ps, slice tree 212.6 ps
   PASS macro_paths: macro setup slack 68.9 ps
   PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
   PASS outline: slice height/width 1.490, utilization 54.3%, widest top channel 8.424 um
   PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 58 of 58 chains shift
   PASS reset_known: rtl known in 400 cycles; netlist known in 400 cycles
   PASS gates: 12 of 12 bench runs pass with the gate checks

The scan-completeness check was written after this run's commit, and was run at commit
``4d0bde0`` on the same databases (``make check-scan-complete``).

Changes since the runs of record
--------------------------------

- The top's register files and idle registers are clock-gated (``rtl_freeze.rst``), with the
  register files' gates placed on the clock tree where their own buffers stood
  (``qm_top_power.rst``). Static drop at the top fell from 4.61% to 2.07% on VDD, and
  the power of the top's own cells at the workload from 56.0 mW to 12.6 mW.
- Directed tests of the free list's prefetch paths and the pointer banks' row merges, and the BIST
  report and refusal tests, joined the bench (``rtl_freeze.rst``, ``doc/interface.rst``).
- The locked limits of the RTL freeze apply: IR shares of 0.8% and 2.2%, outline goals, and cell
  ceilings of 28,000 and 66,000.

Mutants
-------

The top's two survivors are the two shown equivalent in ``rtl_freeze.rst``
(``qm_regs`` access_done at the main reset, ``qm_march`` drain_count at the
last solid step). The slice's run leaves three alive, which no test of this
closure aimed at and which stand as listed misses: ``qm_march`` line 133
(bit 6 of ``read_position`` inverted in the descending read row of bank 0),
``qm_march`` line 152 (the drain branch's value stuck at 0 in the engine of
bank 1) and ``qm_slice`` line 120 (``bank_ce[3]`` stuck at 1).

Hand-off
--------

``make handoff`` ran after the sign-off in the same clone and wrote
``build/handoff`` from the final databases: GDS, LEF and Liberty (SS, TT,
FF) of each level, SPEF of each level at SS and FF, resolved SDC of each
level for ``func``, ``scan_shift`` and ``mbist``, the slice budgets as SDC
and the flat netlist. The flat netlist proved equivalent to the two final
netlists ("EQUIVALENT (exit 0) ... register by register", the fill, decap
and tap cells of the final netlists left out), and all eight written SDC
files read back with no error or warning. The manifest gives the commit as
``89c6b06-dirty``, because the run itself had rewritten
``runs/signoff.csv`` (with ``--record``) and ``runs/qm_top_route.png`` in
the clone. It records that each level's DEF and GDS match the hashes of
its sign-off run.

The excerpts of both runs are in ``excerpts/qm_slice_signoff.txt`` and
``excerpts/qm_top_signoff.txt``.

Release runs
------------

Both levels were run with ``signoff run -j 12 --release`` at commit ``4d0bde0``, which holds
the figures of the closure run in ``runs/signoff.csv``, on the same databases, each with its
own ``--out``. Their verdicts:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With both passing, release 1.0 is commit ``4d0bde0``. The record check, which the closure run
wrote rather than compared, passed in both: the figures repeat within 2%.
