Closure run, release 1.4
========================

Release 1.4 is revision 0x02, a metal revision of release 1.3. The base's RTL, bench, scripts and
databases are release 1.3's, and the revision changes only M2, M3, V1 and V2 at both levels
(``revision_0x02.rst``).

The closure run is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a fresh
clone of commit ``cf346ff`` with an empty ``build/``: both levels of the base from RTL to GDS and
the sign-off command on each, then revision 0x02 applied to both levels, the sign-off command on
both revision configurations, the revision's own bench, and the project's own checks on the
revision's databases. A first start with ``--record --release`` together stopped at the base's
first sign-off run, which writes the record only in a run of its own, and the clone and its build
were laid anew. The base's routed DEFs are byte for byte those of the working build, and so are
the revision's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``qm_slice``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``qm_top``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``qm_slice-rev02``
     - SIGNOFF PASS
     - 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   * - ``qm_top-rev02``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, faults, record

The layout of both levels took 4 minutes and the revision's copy, synthesis and stage on both
levels 6. The sign-off runs took 7.0, 25.3, 8.5 and 25.5 minutes at 12 jobs, in the order of the
table.
The status lines are in ``excerpts/*_signoff_1_4.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice``
     - ``qm_top``
     - ``qm_slice-rev02``
     - ``qm_top-rev02``
   * - setup slack, worst mode and corner (ns)
     - +0.1129
     - +0.0192
     - +0.0884
     - +0.0189
   * - hold slack, worst mode and corner (ns)
     - +0.0134
     - +0.0136
     - +0.0134
     - +0.0122
   * - power, TT, at the workload of record (mW)
     - 43.56
     - 216.62
     - 43.56
     - 216.62
   * - static IR drop, VDD
     - 0.51%
     - 2.42%
     - 0.51%
     - 2.42%
   * - synthesized cells of the reference netlist
     - 14,176
     - 32,191
     - 14,181
     - 32,616
   * - placed cells, fill and taps included
     - 19,459
     - 44,601
     - 19,459
     - 44,601
   * - cells added, removed, moved, resized
     - 
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again (goal)
     - 
     - 
     - 48 (at most 48)
     - 12 (at most 12)
   * - wire length (um)
     - 190,458
     - 499,628
     - 190,666
     - 499,717
   * - lines and branches covered (%)
     - 100.00, 100.00
     - 99.62, 99.20
     - 100.00, 100.00
     - 99.63, 99.20
   * - mutants caught, all and control (%)
     - 100, 100
     - 93, 100
     - 100, 100
     - 93, 100

The base's figures are release 1.3's. The top revision keeps its own setup within 0.3 ps of the
base's and loses 1.4 ps of hold at FF. Its two surviving mutants are those of release 1.3
(``qm_regs`` line 298 on ``access_done`` and ``qm_march`` line 156 on ``drain_count``), which the
own gate checks follow as shadows. The top's DRC ran on 221 of its 1,104 windows and the slice's
on 41 of 204, as the sign-off command draws them. The revision's slice loses 24.5 ps of setup on the new
paths from ``rst_n`` through each engine's AO22 into ``done``, which the estimate ahead of the
router gave as +88.8 ps. Its reference netlist, synthesized from the patched RTL, has five cells
more than the base's. The layout has no cell more: the revision's logic is in the spares.

Revision's own bench and own checks
-----------------------------------

The revision's bench ran in the same make call on its RTL copy, on release 1.3's RTL and on the
revision's routed netlists, and the own checks ran on the revision's sign-off runs
(``excerpts/rev02_checks_1_4.txt``):

.. code-block:: text

   PASS eco-bench rev02: 9 of 9 runs as expected
   PASS flat_timing: setup WNS 23.9 ps, hold WNS 12.2 ps
   PASS clock_tree: insertion 381.0 ps, skew 52.7 ps, top tree 156.6 ps, slice tree 212.3 ps
   PASS macro_paths: macro setup slack 62.3 ps
   PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
   PASS outline: slice height/width 1.490, utilization 54.2% with spares (53.9% without, target 54%), widest top channel 8.424 um
   PASS spare_distance: qm_slice max 17.0 um, p95 14.4 um (limit 20), 25 clusters, 1.44% spares, 24 used by the revision; qm_top max 25.1 um, p95 19.8 um (limit 30), 53 clusters, 1.44% spares, 3 used by the revision
   PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 58 of 58 chains shift
   PASS scan_complete: flip-flops on chains, qm_slice 100.00%, qm_top 100.00%
   PASS reset_known: rtl known in 400 cycles; netlist known in 400 cycles
   PASS gates: 12 of 12 bench runs pass with the gate, mutant and bank access checks
   PASS bench_starts: 60 of 60 runs pass
   PASS ir_sum: worst 2.609% (at most 3.0)

The release RTL fails the revision's bench with 15, 57 and 1 checks, and the routed netlists pass
it with logs equal to the RTL's. The top's chain 5 shifts 645 flip-flops with one more inversion,
and scan completeness counts 5,872 of 5,872 flip-flops on chains with the one spare flip-flop that
the revision uses and names the 105 unused ones that it leaves out. The spares that the revision
takes count as functional cells in the spare-distance check, which is why the spare share reads
1.44% in the slice against release 1.3's 1.57%. Flat setup moved from +25.4 to +23.9 ps and flat
hold from +13.4 to +12.2 ps. The own checks did not run again on the base. Its layout inputs are
release 1.3's, and its sign-off runs give release 1.3's figures to the last digit, whose own checks
passed (``closure_1_3.rst``).

Release runs
------------

``signoff run -j 11 --release`` ran on all four configurations at ``cf346ff`` in the same clone,
on the closure run's databases, each into a folder of its own, while the hand-off was written:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qm_slice-rev02: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top-rev02: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared 19, 20, 19 and 20 figures with ``runs/signoff.csv`` as the closure run
wrote it, and all lay within 2%. The runs took 7.3, 25.1, 7.0 and 25.3 minutes. The status lines
are in ``excerpts/*_release_1_4.txt``.

Hand-off
--------

``make handoff THREADS=4`` ran in the same clone from the closure run's databases, which for both
levels are now revision 0x02's. It first stopped with no rule for the revision's slice GDS,
because the hand-off's rules named the revision's folders through a variable that the Makefile
sets only later. With that mended (commit ``5e94457``, applied to the clone's Makefile alone, so
the manifest reads ``cf346ff-dirty``) it wrote every view. The manifest names the revision and
``ID`` 0x4B514D02, its hashes match both revision sign-off runs, the flat netlist is equivalent
to the two revision netlists, each of which the sign-off runs prove against the revision's
reference netlist (``equiv``) and the revision's RTL (``rtl``), and the eight SDC files read back
(``excerpts/handoff_1_4.txt``). The flat netlist is not proved against the patched RTL in one
proof, only through the two level netlists.

Not run
-------

- ``make ci`` as a whole at the commit of record. It ran afterwards in a fresh clone of
  ``c9481a4`` in 310 s: ten steps passed, the new ``revision`` step (82 s) included, and
  ``model`` failed only because pytest was not installed outside ``.ci/run``, which installs it.
  With pytest installed, the model's 16 tests passed.
- ``make own-check-cases`` ran on the working build after the closure run, not in the clone: every
  case failed as it must, the new one on a used spare flip-flop off every chain included
  (``excerpts/own_check_cases_1_4.txt``). The IR-sum case failed there only because the sign-off
  runs that it reads were missing.
- No DRC beyond the sign-off command's own draw of windows.

After the commit of record
--------------------------

Later commits change no input of the closure run's databases:

- ``2d46558`` adds the revision's pictures and their make rule.
- ``47fe753`` makes the ECO stage's prune read kept nets by their names without escapes. The
  revision's stage, run again with it on the working build, gave byte-identical DEFs of both
  levels.
- ``5dceb87`` lets CI install ``patch``, and ``5e94457`` is the hand-off's Makefile fix above.
