Closure run, release 1.6
========================

Release 1.6 is revision 0x04. Its RTL is release 1.5's with the write arbiter's order kept by
the rows that the ports wait for, and both levels are laid out anew from it. ``ID`` reads
0x4B514D04.

Write arbiter
-------------

The testbench's ``fairness`` test has a second pass: two busy inputs send at line rate to their
own outputs on one schedule, so that their cells complete at the same edges, and the six others
wait on one hot output that holds its reserved rows and the whole shared pool and then drains at
line rate. On release 1.5's arbiter the second pass gave:

.. code-block:: text

   fairness: busy inputs 6 and 0, hot output 5 sent 835 cells; cells taken by inputs 0 to 7: 833 416 2 0 0 0 833 416

Release 1.5's start moved past the port taken only when another port asked in the same cycle. The
two busy inputs ask together at every common completion edge, so each of those writes set the
start just past one of them, while the waiting inputs, which ask only while the hot output has a
row, were not asking. The first waiting input after a busy one then took each freed row.

The arbiter now keeps one start for each set of ports that wait for the same rows, and moves it
only at writes of those rows. Each output orders its own ports from a start that only its writes
move. The outputs with a port asking are taken from a start over the outputs that moves at every
write, since an output that loses keeps its reserved rows. When that output holds all its
reserved rows, the shared row goes to the next output, from a third start, of those that hold all
theirs, and that start moves only at writes of shared rows. The reservation gives the arbiter a
flag by output for the last case, with the timing of its admission flags.

.. code-block:: text

   fairness: busy inputs 6 and 6, hot output 0 sent 835 cells; cells taken by inputs 0 to 7: 119 119 120 119 119 119 833 119
   fairness: busy inputs 6 and 0, hot output 5 sent 834 cells; cells taken by inputs 0 to 7: 833 139 139 139 139 139 833 139

Every other run of the bench gave release 1.5's figures (1,000 cells a kilocycle, latency 11,
833 cells a kilocycle sustained, lines 99.63% and branches 99.20%).

The third start has no test in the locked bench, so the directed bench gained a run ``sharing``,
written from the specification by a writer other than the RTL's. Busy inputs 0 and 1 send to
their own outputs and three inputs each wait on hot outputs 2 and 5, which fill the buffer and
then drain at line rate for 10,000 cycles, the second half a cell after the first. Each hot
output must end within 64 rows of what it held, and each waiting input must take a sixth of its
output's rows at least.

.. list-table::
   :header-rows: 1

   * - Arbiter
     - Rows held by outputs 2 and 5, before and after
     - Cells taken by inputs 0 to 7
     - Run
   * - release 1.6
     - 416 and 416, then 415 and 416
     - 1250 1250 347 346 347 346 346 347
     - pass
   * - release 1.6 with the shared rows given by the start over outputs
     - 416 and 416, then 624 and 205
     - 1250 1250 416 416 416 277 277 277
     - fail
   * - release 1.5
     - 416 and 416, then 799 and 32
     - 1250 1250 986 437 0 524 132 0
     - fail
   * - release 1.3
     - 417 and 415, then 799 and 32
     - 1250 1250 985 437 0 525 132 0
     - fail

With both hot receivers on the same edges the second arbiter above also passed, so the run starts
them half a cell apart.

Mutants
-------

The mutant draw moved with the RTL. On its first run at the top two control mutants in the free
lists survived: ``qm_free_list`` line 118 with ``macro_empty_q`` stuck at 0 in bank 1's list
(every full fill word goes through the macro), and line 112 with ``next_valid_q`` inverted in
bank 0's list (one case sends a full fill word through the macro in place of the next-word
register). The directed bench gained a run ``recycle``, from the same writer, which first uses
every never-used row, then fills the buffer so that outputs 0 to 3 each hold their 32 reserved
rows in a bank of their own, drains one of them with no cell for it waiting and sends one cell for
it at each of 280 offsets, on each of the four, with a scoreboard of every cell's beats. It takes
about 30 s. The first mutant then hands out a row of a word that is still on its way through the
macro, the queue's links break and the queue fails (``recycle drain of output 1 at offset 44: 1
of 10 cells sent``), and the run catches it. The second still survives. By reasoning, the word
that it sends through the macro comes back to the next-word register three cycles later, while
the prefetch register holds eight rows, so the same rows leave in the same order. The list's quiet
flag falls for those cycles, which can end a reinitialization up to three cycles later, and the
specification does not fix that time. No check shows this, and the README lists the mutant.

Layout
------

One build, ``make slice-route slice-views top-route THREADS=8``, took both levels from RTL to GDS.
The slice's RTL is unchanged, and its picture and every sign-off figure are release 1.5's. The top
synthesized to 33,156 cells, 669 more than release 1.5, for the arbiter's per-output round robins.
Its worst paths at placement were the port inputs into the ingress units' ``cell_allowed`` flags
as in every release (+30.7 ps with ideal clocks), and the arbiter's own paths kept +59 ps there.
At the ECO stage the routed wires left four hold endpoints at +4.9 ps, which 289 hold buffers and
69 resized cells brought to +12.9 ps, no hold buffer came off a setup path, and 698 nets were
routed again. The flow's final timing was +24.4 ps setup at SS and +12.9 ps hold at FF, with no
router violation.

Closure run
-----------

The closure run is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a fresh
clone of commit ``f6dffee`` with an empty ``build/``: both levels from RTL to GDS, the sign-off
command on each and the project's own checks, in 105 minutes, beside a sign-off run of the working
build for the first part. Its routed DEFs of both levels are byte for byte those of the working
build, and each own check's report is the same.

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

The status lines are in ``excerpts/qm_slice_signoff_1_6.txt`` and
``excerpts/qm_top_signoff_1_6.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice``, 1.5
     - ``qm_slice``, 1.6
     - ``qm_top``, 1.5
     - ``qm_top``, 1.6
   * - setup slack, worst mode and corner (ns)
     - +0.0541
     - +0.0541
     - +0.0240
     - +0.0252
   * - hold slack, worst mode and corner (ns)
     - +0.0131
     - +0.0131
     - +0.0140
     - +0.0123
   * - power, TT, at the workload of record (mW)
     - 43.65
     - 43.65
     - 217.05
     - 216.80
   * - static IR drop, VDD
     - 0.46%
     - 0.46%
     - 2.43%
     - 2.43%
   * - synthesized cells
     - 14,181
     - 14,181
     - 32,487
     - 33,156
   * - placed cells, fill and taps included
     - 19,375
     - 19,375
     - 45,145
     - 45,661
   * - wire length (um)
     - 189,743
     - 189,743
     - 497,614
     - 483,982
   * - lines and branches covered (%)
     - 100.00, 100.00
     - 100.00, 100.00
     - 99.63, 99.20
     - 99.63, 99.20
   * - mutants caught, all and control (%)
     - 100, 100
     - 100, 100
     - 93, 100
     - 93, 95

The top's control figure is 90% by the sign-off bench alone and 95% with the directed bench, whose
``recycle`` run catches the first free-list mutant above. Its survivors are the two of every
release since 1.1 (``qm_regs`` line 298, ``qm_march`` line 156), which the own gate checks follow
as shadows, and the second free-list mutant. The flat clock skew rose from 51.6 to 65.8 ps at SS
(limit 100 ps), between the slices' capture registers (325.7 ps) and the free lists' BIST
registers at the top (391.5 ps). The slice's power moved by 3 uW with the top bench's traffic.
The top's DRC ran on 221 of its 1,104 windows and the slice's on 41 of 204, as the sign-off
command draws them.

Own checks
----------

The own checks ran in the same make call on the closure run's databases, and all passed:

.. code-block:: text

   PASS flat_timing: setup WNS 23.7 ps, hold WNS 12.4 ps
   PASS clock_tree: insertion 391.5 ps, skew 65.8 ps, top tree 164.2 ps, slice tree 219.0 ps
   PASS macro_paths: macro setup slack 63.4 ps
   PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
   PASS outline: slice height/width 1.490, utilization 54.2% with spares (53.9% without, target 54%), widest top channel 8.424 um
   PASS spare_distance: qm_slice max 17.0 um, p95 14.4 um (limit 20), 25 clusters, 1.57% spares; qm_top max 25.1 um, p95 19.2 um (limit 30), 55 clusters, 1.47% spares
   PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 58 of 58 chains shift
   PASS scan_complete: flip-flops on chains, qm_slice 100.00%, qm_top 100.00%
   PASS reset_known: rtl known in 400 cycles; netlist known in 400 cycles
   PASS gates: 12 of 12 bench runs pass with the gate, mutant and bank access checks
   PASS bench_starts: 60 of 60 runs pass
   PASS ir_sum: worst 2.565% (at most 3.0)

The top's spare grid has 55 clusters (660 spares, 110 of them flip-flops), all unused, and its
ten chains hold 5,907 flip-flops, nine of 647 or 648 on ``clk`` and one of 79 on ``reg_clk``.
``make own-check-cases`` ran in the release clone on these databases, and all 12 cases failed as
they must (``excerpts/own_check_cases_1_6.txt``).

Release runs
------------

The closure run's clone was moved to commit ``414f18c``, which adds only this record, the figures
of ``runs/signoff.csv`` and documents, so its working tree was clean and no input of the databases
changed. ``signoff run --release`` ran there on each level, at 4 and 7 cores side by side, each
into a folder of its own:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 19 and 20 figures with ``runs/signoff.csv`` as the closure run
wrote it, and all lay within their bounds. The status lines are in
``excerpts/qm_slice_release_1_6.txt`` and ``excerpts/qm_top_release_1_6.txt``.

Hand-off
--------

``make handoff THREADS=4`` ran in the same clone at ``414f18c`` on the closure run's databases,
beside the release runs, and wrote every view. The manifest names commit ``414f18c`` with no local
change, revision 0x04 and ``ID`` 0x4B514D04. Its hashes of both levels' DEF and GDS match the
files that the sign-off runs judged, the flat netlist is equivalent to the two level netlists,
and the eight SDC files read back (``excerpts/handoff_1_6.txt``). ``make handoff-cases`` then ran
there: the flat netlist with one gate changed was found not equivalent, the read-back refused an
SDC that sources other files and one that names a missing port, and the BIST register map failed
as out of date on a package with its base moved.

CI
--

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of ``414f18c`` with an empty ``build/``:
every step of ``make ci`` passed (10 of 10) in 913 s, beside the release runs, and the clone's
working tree stayed clean.

Not run
-------

- No DRC beyond the sign-off command's own draw of windows (221 of 1,104 at the top, 41 of 204 in
  the slice).
- The metal ECO of release 1.3 (``eco/``), which this layout makes unnecessary, did not run again.
  Its scripts run at commit ``c17be00``.
- No check shows the surviving free-list mutant equivalent; the reasoning above stands alone.
