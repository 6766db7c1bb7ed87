Closure run, release 1.2
========================

Release 1.2 closes the verification items that release 1.1 left open and signs off power and
static IR drop at the heaviest traffic that can last. One change to the design was needed: the
register files' march engines now read and write a row in two cycles, because the pipelined
order missed coupling faults between adjacent rows (``bist_two_port.rst``). The constraints and
the layout flow are those of release 1.1.

The closure run is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record THREADS=8`` from a fresh
clone of commit ``642d293`` with an empty ``build/``: both levels from RTL to GDS, the ECO stage
included, then the sign-off command on each level (``signoff run -j 8 --record``) and the
project's own checks on those runs' databases. The layout of both levels took 8 minutes, the
slice's sign-off 21 minutes and the top's 61 minutes, while the release 1.1 window was
judged on the same databases and a CI run shared the machine.

What changed from release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Record
   * - March order on the register files
     - Every read/write element reads a row in one cycle and writes it in the next, on the
       register files as on the banks. The pipelined order missed 252 of the 48,384
       idempotent coupling faults of a 64-row macro.
     - ``bist_two_port.rst``
   * - BIST rounds with faults present together
     - The macro models hold any number of stuck bits and coupling faults at once. The bench's
       BIST report runs rounds with two faults in one macro, faults in two banks of a slice, one
       bank and bit in two slices, a bank with a pointer macro and a free list, an
       order-dependent coupling fault in each macro class, and adjacent-row coupling faults.
     - ``doc/plan.rst``, "BIST verification"
   * - The slice's three surviving mutants
     - ``qm_march`` line 133 is caught by the descending-order coupling round, line 152 by a
       second start that lands in the last cycles of a bank's test, and ``qm_slice`` line 120 by
       the bank enable rule, checked at every bank of every slice.
     - ``bank_enable.rst``
   * - The top's two surviving mutants
     - Bound checks in the own gate checks keep each mutant's register beside the design's and
       assert on every cycle of every run the conditions on which their equivalence rests. The
       main reset test now cuts register accesses, so that both checks are active.
     - ``rtl_freeze.rst``
   * - Unknown starts
     - The bench's ``repair`` and ``failure`` runs failed from unknown starts because the
       pointer macros' model left unwritten rows unknown, which silicon powers up at some value.
       The model now gives them a random value, and the own checks run the bench from unknown,
       zero and random starts on the RTL and the routed netlists.
     - ``unknown_starts.rst``
   * - Heaviest sustained traffic
     - New bench run ``sustained``, every input at line rate with a queue standing at every
       output for 20.3 us, and the workload of record on both levels
     - ``sustained_traffic.rst``, ``qm_top_power.rst``
   * - CI
     - The steps run in three lanes side by side
     - ``ci_checks.rst``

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

The status lines, with the notes of the power and ir checks, are in
``excerpts/qm_slice_signoff_1_2.txt`` and ``excerpts/qm_top_signoff_1_2.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice``
     - ``qm_top``
     - release 1.1 (slice, top)
   * - setup slack, worst mode and corner (ns)
     - +0.0625
     - +0.0407
     - +0.0625, +0.0341
   * - hold slack, worst mode and corner (ns)
     - +0.0138
     - +0.0121
     - +0.0138, +0.0118
   * - power, TT, at the workload of record (mW)
     - 43.54
     - 216.03
     - 43.56, 214.78 (``fullbuffer`` with ``allrows``)
   * - static IR drop, VDD
     - 0.56% (3.9 mV)
     - 2.42% (16.9 mV, at pointer bank 0)
     - 0.59%, 2.33% (at pointer bank 0)
   * - static IR drop, VSS
     - 0.46%
     - 1.88% (13.1 mV, at ``u_slice1``)
     - 0.46%, 1.88%
   * - synthesized cells
     - 14,176
     - 32,578
     - 14,176, 32,393
   * - die area (um2)
     - 18,441
     - 104,380
     - the same
   * - lines and branches covered (%)
     - 100.00, 100.00
     - 99.62, 99.19
     - 100.00, 100.00; 99.63, 99.20
   * - mutants caught, all and control (%)
     - 100, 100
     - 93, 100
     - 97, 90; 93, 100
   * - cells out per 1,000 cycles, ``workload`` and ``sustained``
     - 1,000 and 833
     - 1,000 and 833
     - 1,000 and no such run

The slice's run caught all 50 of its mutants. The top's leaves the same two as releases 1.0 and 1.1,
``qm_regs`` line 285 (``access_done`` without its main reset) and ``qm_march`` line 149
(``drain_count`` bit 1 at the last solid step), which the own gate checks now show equivalent on
every run (``rtl_freeze.rst``). Three more of its draw were proved equivalent by the sign-off
command, which replaced them.

The slice's synthesized netlist and routed DEF are byte for byte those of release 1.1, since its
engines already ran the order that the register files now take. Its power and drop moved only
with the workload.

Own checks
----------

The closure run's own checks, at commit ``642d293``, failed on two of them. The gate checks no
longer compiled, because they still passed the parameter that the march engine lost, and the
bench-starts check found no run from the RTL's random start, because it named the ``failure``
run by its old plusargs, before ``latency`` joined it. Both are faults of the checks, mended in
commits ``300ba5d`` and ``cc5e20f``. No input of the layout differs between ``642d293`` and the
commit of record ``8145a09``, which adds those fixes, the mutant checks, documents, the record
and, in the bench, the cut register accesses of the main reset test that make the mutant checks
active. That bench change is judged by the release runs, which ran every check again at
``8145a09`` on the same databases. The own checks then ran at ``8145a09`` in the same clone, on
the closure run's databases, and all passed:

.. code-block:: text

   PASS flat_timing: setup WNS 53.7 ps, hold WNS 12.1 ps
   PASS clock_tree: insertion 387.1 ps, skew 76.6 ps, top tree 154.4 ps, slice tree 211.2 ps
   PASS macro_paths: macro setup slack 66.7 ps
   PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
   PASS outline: slice height/width 1.490, utilization 54.3%, widest top channel 8.424 um
   PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 58 of 58 chains shift
   PASS scan_complete: flip-flops on chains, qm_slice 100.00%, qm_top 100.00%
   PASS reset_known: rtl known in 400 cycles; netlist known in 400 cycles
   PASS gates: 12 of 12 bench runs pass with the gate and mutant checks
   PASS bench_starts: 13 of 13 runs pass
   PASS ir_sum: worst 2.663% (at most 3.0)

The macro paths, flat at SS in ``func``:

.. code-block:: text

   slice bank write (address, data, enables): 174.3 ps
   slice bank read data: 520.0 ps
   pointer register file read to the list registers: 98.8 ps
   list registers through the select to the pointer read address: 330.5 ps
   pointer register file write: 66.7 ps
   free-list register file write: 352.8 ps
   free-list register file read data: 390.8 ps

The drop inside the slices:

.. code-block:: text

   workload: top +test=sustained (1398 to 21652 ns), slice +test=sustained (1398 to 21652 ns)
   VDD: pass 2.663% (at most 3.0): top 2.101% at u_slice2 (296.2, 87.3) + slice 0.562% at FILLER_605_658 (36.9, 164.4)
   VSS: pass 2.337% (at most 3.0): top 1.877% at u_slice1 (176.6, 86.9) + slice 0.459% at clkbuf_bank_u_bank0_u_macro (19.7, 164.2)

The mutant checks were active in these runs (cycles in which the mutant's register differs from
the design's): ``access_done`` 3 and ``main_rdata`` 287 in ``mainreset``, ``drain_count``
302,080 in ``bistreport``, 5,468 in ``bistrules`` and 640 in ``collisions``.

The clock skew grew from 54.0 to 76.6 ps with the top's new layout, within the 100 ps limit.

``make check-bench-starts STARTS_EVERY=1``, every bench run from every start, ran at commit
``2e91046`` (whose bench is that of ``8145a09``) on the closure run's routed netlists, in 20
minutes at three threads:

.. code-block:: text

   PASS bench_starts: 60 of 60 runs pass

That is each of the twelve runs on the RTL from zero and from a random start, and on the routed
slice and top netlists from unknown, zero and random starts. With the gate checks' run from
unknown starts, every bench run passes from all three starts on the RTL and on the routed
netlists.


Record and release
------------------

The closure run rewrote ``runs/signoff.csv`` with ``--record``; that file is commit ``8145a09``.
Both levels were then run with ``signoff run -j 8 --release`` at that commit, on the same
databases, one level after the other, each with its own ``--out``.

Their verdicts:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed in both (19 and 20 items): the figures repeat those of the closure run.
The bench, coverage, mutant and gate-level checks ran again at ``8145a09``, with the main reset
test's cut accesses, and passed. The slice took 21 minutes and the top 57. With both passing,
release 1.2 is commit ``8145a09``. The status lines are in ``excerpts/qm_slice_release_1_2.txt``
and ``excerpts/qm_top_release_1_2.txt``.

Hand-off
--------

``make handoff`` ran at ``8145a09`` in the same clone and wrote ``build/handoff`` from the closure
run's databases: GDS, LEF and Liberty (SS, TT, FF) of each level, SPEF of each level at SS and FF,
resolved SDC of each level for ``func``, ``scan_shift`` and ``mbist``, the slice budgets as SDC and
the flat netlist. The flat netlist proved equivalent to the two final netlists, all eight written
SDC files read back with no error or warning, and the manifest gives the commit as ``8145a09``
and records that each level's DEF and GDS match the hashes of its sign-off run
(``excerpts/handoff_1_2.txt``).

Repeated on the replaced build machine
--------------------------------------

The build machine was replaced after the release runs, with an empty ``/var/cache`` and the
same versions of the synthesis, layout, simulation and equivalence tools; the sign-off command
reports version 1.6d. Its guide to flow traps now says that a partition's timing views must be
written one corner a session and from constraints without ``set_driving_cell``. The flow already
does both (``flow/views.tcl``, and the views' SDC that the Makefile writes without that
command). In the slice's views of the run below, the smallest clock-to-output of any arc is
280.2 ps at SS, 207.0 ps at TT and 164.6 ps at FF, so the fast view does not carry the slow
delays.

The whole release sequence ran again, one step at a time with nothing else on the machine but
the last step named:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
       ``74a29a9`` with an empty ``build/`` (the design, constraints, flow and bench of
       ``8145a09``; only documents differ)
     - SIGNOFF PASS on both levels (28 and 29 checks); every own check passes with the figures
       of the own checks above; ``runs/signoff.csv`` rewritten byte for byte as committed
     - 45 min (layout of both levels 3 min, slice 9 min, top 32 min, own checks 2 min)
   * - ``signoff run -j 8 --release`` on each level, own ``--out``, same clone and databases
     - SIGNOFF PASS on both levels (29 and 30 checks), record check 19 of 19 and 20 of 20
     - 10 min and 34 min
   * - ``make check-bench-starts STARTS_EVERY=1`` on that run's netlists, beside the top's
       release run
     - PASS bench_starts: 60 of 60 runs pass
     - 8 min
   * - ``make own-checks`` and ``make own-check-cases`` at ``2c9ae0c``, where the bench-starts
       check gives every run every start by default
     - all 11 own checks pass (``bench_starts``: 60 of 60 runs pass); all 10 bad inputs fail
       as they must
     - 10 min and 2 min
   * - ``make handoff THREADS=8`` at ``46ccbb3``, same clone and databases
     - manifest at ``46ccbb3``; each level's DEF and GDS match its sign-off run; flat netlist
       equivalent to the two final netlists; all eight SDC files read back with no error
     - 1 min

With the same thread count the layout repeats exactly: every figure of the record, the slacks,
power, drop, cell counts and bench figures, came out as in the release 1.2 closure run. The
status lines of the release runs are in ``excerpts/release_1_2_repeat.txt``.

The twelve runs of the top's bench, started one after the other from their command files in
that clone's sign-off folder (the sign-off command's Verilator build) with nothing else on the
machine, took 21.3 s together; ``bistreport`` is the longest at 5.5 s.

After the release
-----------------

Two own checks grew after release 1.2, and neither touches the design, the constraints, the flow
or the sign-off bench: the bench-starts check gives every bench run every start (``2c9ae0c``),
and the own checks bind the bank access check into every slice (``2d0e309``,
``bank_enable.rst``). The bank models now note each access at their pins for that check, which
changes no value that they drive. A whole ``make signoff SIGNOFF_JOBS=8 THREADS=8`` at
``2d0e309``, in the clone of the repeat above and on its databases (no layout stage ran again,
since no input of one changed), took 63 minutes:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS gates: 12 of 12 bench runs pass with the gate, mutant and bank access checks
   PASS bench_starts: 60 of 60 runs pass

The record check passed on both levels (19 of 19 and 20 of 20), and the other nine own checks
gave the figures above. The whole run before it, at ``e2aaa78`` with the bank access check in the
sign-off bench, failed the design check on both levels (``bench/inside``), and with it the top's
levels check, which reads the slice's verdict, and the own ``ir_sum`` check, which ended "not
judged"; every other check passed. ``bank_enable.rst`` gives the design check's line. The status lines are in
``excerpts/signoff_2d0e309.txt``.
