Closure run, release 1.1
========================

Release 1.1 signs off power and static IR drop at the workload of record, the full-buffer window
of the bench run ``fullbuffer`` with ``allrows`` (``qm_top_power.rst``), against the top's drop
limit of 3.0% and the project's check of the drop seen inside the slices (``ir_sum``). The design,
its constraints and its layout flow are those of release 1.0.

The closure run is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a fresh clone of
commit ``b92b55f`` with an empty ``build/``: both levels from RTL to GDS, the ECO stage included,
then the sign-off command on each level (``signoff run -j 8 --record``) and the project's own
checks on those runs' databases. The layout of both levels took 7 minutes at eight threads, the
slice's sign-off 20 minutes and the top's 79 minutes, during which the candidate runs of
``qm_top_power.rst`` shared the machine's cores.

While the top's sign-off ran, the candidate runs showed that ``ir_sum`` could not read a workload
given as several plusargs: the power check names it with a space, and the check's pattern stopped
at the first space, so it would have failed as not judged. The fix (commit ``b1d535d``, which
changes ``signoff/checks/ir_sum.py`` and ``flow/power_figures.py`` alone) was pulled into the clone
before the own checks began. No input of the layout or of either sign-off run differs between the
two commits.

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

Both levels sign off. The status lines, with the notes of the power and ir checks, are in
``excerpts/qm_slice_signoff_1_1.txt`` and ``excerpts/qm_top_signoff_1_1.txt``.

Figures
-------

Every figure of the record repeats release 1.0's closure run (``closure.rst``) but power, which is
now taken at the workload of record.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice``
     - ``qm_top``
     - release 1.0 (slice, top)
   * - setup slack, worst mode and corner (ns)
     - +0.0625
     - +0.0341
     - +0.0625, +0.0341
   * - hold slack, worst mode and corner (ns)
     - +0.0138
     - +0.0118
     - +0.0138, +0.0118
   * - power, TT (mW)
     - 43.56
     - 214.78
     - 44.03, 208.73 (bench run ``workload``)
   * - static IR drop, VDD
     - 0.59% (4.1 mV, at a bank's clock buffer)
     - 2.33% (16.3 mV, at pointer bank 0)
     - 0.55%, 2.07% (at ``u_slice2``)
   * - static IR drop, VSS
     - 0.46% (3.2 mV)
     - 1.88% (13.1 mV, at ``u_slice1``)
     - 0.45%, 1.88%
   * - synthesized cells
     - 14,176
     - 32,393
     - the same
   * - die area (um2)
     - 18,441
     - 104,380
     - the same
   * - lines and branches covered (%)
     - 100.00, 100.00
     - 99.63, 99.20
     - the same
   * - mutants caught, all and control (%)
     - 97, 90
     - 93, 100
     - the same

The mutants that survive are release 1.0's: at the top the two shown equivalent, in the slice the
three listed in ``closure.rst``, which stand as listed misses.

In the top's report, ``bench_cells_per_kcycle`` is 1,000 (at least 998; minimum and maximum over
the runs 1,000), and the bench run ``workload`` is the only one whose log gives the figure, so the
throughput target is still judged on that run.

Own checks
----------

.. code-block:: text

   PASS flat_timing: setup WNS 29.1 ps, hold WNS 11.8 ps
   PASS clock_tree: insertion 369.4 ps, skew 54.0 ps, top tree 156.8 ps, slice tree 212.6 ps
   PASS macro_paths: macro setup slack 68.9 ps
   PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
   PASS outline: slice height/width 1.490, utilization 54.3%, widest top channel 8.424 um
   PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 58 of 58 chains shift
   PASS scan_complete: flip-flops on chains, qm_slice 100.00%, qm_top 100.00%
   PASS reset_known: rtl known in 400 cycles; netlist known in 400 cycles
   PASS gates: 12 of 12 bench runs pass with the gate checks
   PASS ir_sum: worst 2.681% (at most 3.0)

The drop inside the slices, from ``build/checks/ir_sum.txt``:

.. code-block:: text

   workload: top +test=fullbuffer +and=allrows (20700 to 21990 ns), slice +test=fullbuffer +and=allrows (20700 to 21990 ns)
   VDD: top at u_slice0 0.817%
   VDD: top at u_slice1 1.656%
   VDD: top at u_slice2 2.095%
   VDD: top at u_slice3 2.047%
   VDD: pass 2.681% (at most 3.0): top 2.095% at u_slice2 (296.2, 87.3) + slice 0.586% at FILLER_605_658 (36.9, 164.4)
   VSS: top at u_slice0 1.745%
   VSS: top at u_slice1 1.875%
   VSS: top at u_slice2 1.479%
   VSS: top at u_slice3 1.152%
   VSS: pass 2.337% (at most 3.0): top 1.875% at u_slice1 (176.6, 86.9) + slice 0.461% at clkbuf_bank_u_bank2_u_macro (74.3, 164.2)

``make own-check-cases`` then ran in the same clone on these databases. Each check failed on its
bad input but the scan-shift check: its case swapped two nets by name, which later layouts had
renamed, so it no longer broke any chain, and the check rightly passed. The case now ties one
register's scan input low by its instance name (commit ``df755af``), and the check fails on it
(chain0 of the slice, 46 mismatches). The IR-sum check fails on its case with "VDD: no voltage
for u_slice3 in the top's run".

Record and release
------------------

The closure run rewrote ``runs/signoff.csv`` with ``--record``; only the two power figures
changed. That file is commit ``2c687a1``. Both levels were then run with
``signoff run -j 12 --release`` at that commit, on the same databases, one level after the other,
each with its own ``--out``.

Their verdicts:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed in both (16 and 17 items): the figures repeat those of the closure run.
The top took 56 minutes and the slice 16. With both passing, release 1.1 is commit ``2c687a1``.
