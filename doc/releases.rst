Kavieng-QM releases
===================

Each release is a commit at which both levels gave SIGNOFF PASS on the whole run of the machine's
``signoff`` command, on the databases of a closure run, and the project's own checks passed on
those databases.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - closure run
   * - 1.7
     - ``3f10afe``
     - ``runs/closure_1_7.rst``
   * - 1.6
     - ``414f18c``
     - ``runs/closure_1_6.rst``
   * - 1.5
     - ``8eb6608``
     - ``runs/closure_1_5.rst``
   * - 1.4
     - ``cf346ff``
     - ``runs/closure_1_4.rst``
   * - 1.3
     - ``5b7634f``
     - ``runs/closure_1_3.rst``
   * - 1.2
     - ``8145a09``
     - ``runs/closure_1_2.rst``
   * - 1.1
     - ``2c687a1``
     - ``runs/closure_1_1.rst``
   * - 1.0
     - ``4d0bde0``
     - ``runs/closure.rst``

Release 1.7
-----------

Release 1.7 is revision 0x05 at commit ``3f10afe``, laid out anew at both levels. Its closure
run, ``make signoff`` with ``--record`` from a fresh clone of ``20526bd`` with an empty
``build/``, gave SIGNOFF PASS on both levels with every own check. At the commit of record
``signoff run --release`` passed on both levels, the hand-off was written in that clone with a
manifest naming the commit without local changes, and CI passed in a fresh clone
(``runs/closure_1_7.rst``).

What changed from release 1.6:

- The write arbiter's start over outputs stops at an output that asked in the last cycle and was
  not written, instead of passing it. The admission flags count a write for every output allowed
  in a cycle, so an output at its last reserved row, or at the last free shared row, asks only in
  alternate cycles while it waits. In release 1.6 the writes of six inputs on fixed edges could
  keep it waiting without end; it now takes the row (third pass of the bench's ``fairness`` test,
  directed run ``lastshared``). Every other figure of the bench is release 1.6's.
- ``ID`` reads 0x4B514D05. No spare cell is in use.
- The directed bench has a new run, ``lastshared``, and its senders can start cells on a fixed
  edge modulo 8.
- The free-list control mutant that survived in release 1.6 is proved equivalent by the sign-off
  command in release 1.7's runs.

Release 1.6
-----------

Release 1.6 is revision 0x04 at commit ``414f18c``, laid out anew at both levels. Its closure
run, ``make signoff`` with ``--record`` from a fresh clone of ``f6dffee`` with an empty
``build/``, gave SIGNOFF PASS on both levels with every own check. At the commit of record
``signoff run --release`` passed on both levels, the hand-off was written in that clone with a
manifest naming the commit without local changes, and CI passed in a fresh clone
(``runs/closure_1_6.rst``).

What changed from release 1.5:

- The write arbiter keeps one round-robin start for each set of ports that wait for the same rows:
  one for each output over its own ports, moved only by that output's writes, one over the
  outputs, and one over the outputs that hold all their reserved rows, moved only by writes of
  shared rows. Inputs that wait for the rows of one output take them in turn behind two inputs
  whose cells complete at the same edges too (139 of 834 rows each in the second pass of the
  bench's ``fairness`` test), and outputs that hold all their reserved rows take the shared rows
  that come free in turn. Every other figure of the bench is release 1.5's.
- ``ID`` reads 0x4B514D04. No spare cell is in use.
- The directed bench has two new runs: ``sharing``, on the shared rows of two hot outputs, and
  ``recycle``, on rows that pile up in one bank's free list and are taken again at once.
- The interface's register table gives ``ID``'s reset value as 0x4B514D04. It had kept
  revision 0x02's value in release 1.5.

Release 1.5
-----------

Release 1.5 is revision 0x03 at commit ``8eb6608``, laid out anew at both levels. Its closure
run, ``make signoff`` with ``--record`` from a fresh clone of ``91f1a28`` with an empty
``build/``, gave SIGNOFF PASS on both levels with every own check. At the commit of record
``signoff run --release`` passed on both levels, the hand-off was written in that clone with a
manifest naming the commit without local changes, and CI passed in a fresh clone
(``runs/closure_1_5.rst``).

What changed from release 1.4:

- The write arbiter's round-robin start moves past the port that it takes only when another port
  asked in the same cycle. Inputs that wait for the rows of one output take the rows that it frees
  in turn while one other input writes alone between those rows (119 or 120 of 835 each in the
  first pass of the bench's ``fairness`` test), where one input could take nearly all of them
  before. Behind two inputs whose cells complete at the same edges they still do not: the inputs
  just after those two in index order take nearly all of the rows (833, 416, 2, 0, 0, 0, 833 and
  416 of 835 to inputs 0 to 7, with busy inputs 6 and 0), which release 1.6 mends. Every other
  figure of the bench is release 1.4's.
- Revision 0x02's changes are in the RTL, and ``ID`` reads 0x4B514D03. A data bank's BIST stops
  at its first mismatch and ``STATUS`` bit 9, ``DROP_SEEN``, reads 1 exactly when ``DROP_COUNT``
  is not 0, as in revision 0x02. No spare cell is in use.
- Both levels are laid out anew. The slice is sized at 51.05% so that its die stays at
  111.24 x 165.78 um, and the ECO stage takes hold buffers off paths that miss setup on the routed
  wires when hold keeps its margin without them.
- The revision's bench is the directed bench ``tb/qm_directed_tb.sv``, the extra bench of both
  levels' configurations, with a new run ``order`` on the scheduler's round robin across outputs.
- ``make signoff``, ``make handoff`` and CI build and judge the two levels alone. The metal ECO of
  release 1.3 (the trial and revision 0x02) stays in ``eco/`` and runs at commit ``c17be00``.
- The specification's latency table follows the RTL (first beat in the output register at t+10,
  sampled at t+11), and the interface and integration notes state what a reader had to guess
  before: how ``IDLE`` counts a part cell, the latency limit for a lone cell at the receiver's
  sampling edge, the first counted credit after a main reset, a credit at 63 beside a pick,
  unlisted register bits, what a reinitialization keeps and sends, the sharing of one output's
  rows, and that ``reg_clk`` may stop.

Release 1.4
-----------

Release 1.4 is revision 0x02, the first metal revision of release 1.3, at commit ``cf346ff``. Its
closure run, ``make signoff`` with ``--record`` from a fresh clone of that commit with an empty
``build/``, gave SIGNOFF PASS on both base and both revision configurations with every own check
on the revision, and ``signoff run --release`` passed on all four (``runs/closure_1_4.rst``).

What changed from release 1.3:

- The layout is release 1.3's with metal changed. The revision is made from the base's spare cells
  and revision tie cells, with no cell added, removed, moved or resized, and release 1.3's RTL,
  bench and scripts stay as they are. The RTL patch, the layout patches, the revision's bench and
  its note are in ``eco/rev02/`` (``eco/rev02/note.rst``).
- ``ID`` reads 0x4B514D02. Metal moves revision bit 0's net to its low tie and bit 1's to its
  high tie.
- ``STATUS`` bit 9, ``DROP_SEEN``, reads 1 exactly when ``DROP_COUNT`` is not 0. It is a spare
  flip-flop on the drop counter's gated clock, with a NOR2 and an AO22 into the read data, and it
  joins a scan chain.
- A data bank's BIST that finds a mismatch stops in the cycle after the engine's fail register
  sets and releases the bank, with ``FAIL_ROW`` the row of the first mismatch. Each bank engine
  takes six gates of its nearest cluster, 4.5 to 9.0 um away, and no flip-flop. A passing test
  and the tests of the pointer and free-list macros are unchanged.
- Both patches route on M2 and M3, within the stage's mask rule, where the trial needed M2 to M5.
  The patched database is timed ahead of the router, and only a patch that passes is routed. The
  slice's estimate is +88.8 ps, and its sign-off setup slack +88.4 ps.
- The ECO stage keeps the release wire of a net that keeps its driver. It prunes the wire at a
  pin that the net loses and routes only the branch to a pin that it gains, and the stage's mask
  compare holds the layers that the configuration's ``[frozen]`` table holds (``eco/README.rst``).
- ``make signoff`` applies the revision to the routed databases of the release, signs off both
  revision configurations, runs the revision's own bench on its RTL, on the release RTL and on its
  routed netlists (``make eco-bench-rev02``), and runs the own checks on the revision. The own
  checks read a revision's chain reports, which a script traces through its netlists, and scan
  completeness fails on a spare flip-flop that the revision uses off every chain.
- ``make handoff`` writes the revision's views, and its manifest names the revision.
- The BIST register map describes revision 0x02 and lists what differs from revision 0x01.

Release 1.3
-----------

Release 1.3 is commit ``5b7634f``. The release 1.3 closure run, ``make signoff`` with
``--record`` from a fresh clone of that commit with an empty ``build/``, passed on both levels
with every own check, and ``signoff run --release`` ran on both levels at that commit on the same
databases (``runs/closure_1_3.rst``).

What changed from release 1.2:

- Spare cells at both levels, for fixes in metal alone: 25 clusters of twelve spares and a tie
  cell in the slice (300 spares, 50 of them flip-flops) and 53 at the top (636, 106), on a grid
  over each level's cell rows and denser at the logic likeliest to change (``doc/plan.rst``,
  "Spare cells"). They are tied, held by every later stage, off the clock tree and off the scan
  chains. The function is that of release 1.2, and the bench is release 1.2's.
- The revision byte of ``ID`` is read from a pair of tie cells a bit, which every stage keeps, so
  that metal alone can set any revision. ``ID`` still reads 0x4B514D01.
- The metal-only ECO stage. A patch file under ``eco/`` reconnects spares and tie cells in a
  level's routed database, only the patch's nets are routed again, every other wire is held, and
  the GDS is compared with the release mask by mask (``eco/README.rst``).
- The top's clock tree takes the register files' clock gates as leaves. Hung on the built tree
  in release 1.2, four of them slowed a branch of 379 list-engine registers by about 17 ps,
  which with slices 2 and 3 reached early made the flat skew grow from 54.0 to 76.6 ps
  (``runs/clock_skew_1_2.rst``). Release 1.3 reads 52.7 ps.
- Cells stay out of the top 20 um of each channel between the slices, where global routing
  stopped with the spares and ties in, and the last layout stage sizes up a driver whose slew
  lies over 300 ps on the routed wires (``runs/closure_1_3.rst``).
- Own checks: spare distance and scan completeness naming the spare flip-flops, each seen to fail
  on a bad input, the slice's utilization with and without spares, and ``make spare-stages``.

Trial ECO
~~~~~~~~~

A trial ECO, recorded and not released, set the revision to 0x02 and made one change in each
level from spare cells: ``STATUS`` bit 9 ``DROP_SEEN`` at the top (a spare flip-flop on the drop
counter's gated clock and two spare gates) and, in the slice, a bank BIST that stops at its first
mismatch (a spare flip-flop and ten spare gates for each of the four engines). Its own bench,
``eco/trial/qm_trial_tb.sv``, fails on the release and passes on the trial. The stage changed no
cell, held every base layer and changed only M2 to M5 and V1 to V4.

The top's change meets timing, but the slice's does not. The spares near the engines were too
few, and forcing gates taken up to 70 um away missed setup by 160 ps on the reset's input budget,
which also fails the trial top through the slice's view. Both trial sign-off runs end in SIGNOFF
FAIL, on those slack and slew misses, on coverage and mutants, which could not build the trial
bench, and on the record, which holds no row for the trial (``runs/eco_trial.rst``, "On the
release 1.3 databases"). Release 1.4 takes over the trial's function with a slice design that
fits the nearest cluster of each engine.

Release 1.2
-----------

Release 1.2 is commit ``8145a09``. ``signoff run --release`` passed on both levels at that commit,
on the databases of the release 1.2 closure run (``runs/closure_1_2.rst``).

What changed from release 1.1:

- The register files' march engines read and write a row in two cycles, as the banks' do. The
  pipelined order that they had missed coupling faults between adjacent rows, which a new round of
  the BIST report showed (``runs/bist_two_port.rst``). This is the only change to the design.
- The macro models hold several faults at once, stuck bits and coupling faults, and the BIST
  report has rounds with faults present together, an order-dependent fault in each macro class and
  adjacent-row faults, on RTL and on the synthesized and routed netlists.
- Every mutant of the slice's run is caught. The specification states when a bank's enable may
  be high, and a checker in the bank model judges it at every bank of every slice
  (``runs/bank_enable.rst``). The top's two survivors are shown equivalent by bound checks that
  hold on every run (``runs/rtl_freeze.rst``).
- The bench's ``repair`` and ``failure`` runs failed from unknown starts because the pointer
  macros' model left unwritten rows unknown. The model now gives them a power-up value, and every
  bench run passes from unknown, zero and random starts on the RTL and the routed netlists
  (``runs/unknown_starts.rst``).
- The new bench run ``sustained`` holds every input at line rate with a queue standing at every
  output for 20.3 us (``runs/sustained_traffic.rst``). It is the workload of record for power and
  IR drop on both levels, in place of release 1.1's full-buffer window (``runs/qm_top_power.rst``).
- CI runs its steps in three lanes side by side (``runs/ci_checks.rst``).
- The hand-off views were written again from this release's databases.

Release 1.1
-----------

Release 1.1 is commit ``2c687a1``. ``signoff run --release`` passed on both levels at that commit,
on the databases of the release 1.1 closure run (``runs/closure_1_1.rst``).

What changed from release 1.0:

- Power and static IR drop are signed off at the workload of record, the window of the bench run
  ``fullbuffer`` with ``allrows`` from 20.7 to 21.99 us, in which every row of the buffer is in
  use and every cell goes through a standing queue, so each enqueue writes and each dequeue reads
  the pointer register files (35 to 42% of cycles each). Release 1.0 took the bench run
  ``workload``, at which no queue holds more than one cell and the pointer register files are
  never accessed. The choice among seven candidate runs and windows is in
  ``runs/qm_top_power.rst``.
- The top's static drop limit is 3.0%, the requirement's figure for each rail (it was 2.2%), and
  the project's new check ``ir_sum`` holds the drop seen by a cell of a slice, the top's drop at
  the slice's power pins plus the slice's own, to 3.0%. The slice keeps 0.8%.
- No change to the design, its constraints or its layout was needed. At the workload of record
  every drop is within its limit. ``make workload-probe`` gives the macros' access shares over a
  bench run.
- The scan-shift check's bad input had stopped breaking any chain, because later layouts renamed
  the nets it swapped. It now ties one register's scan input low by instance name, and the check
  fails on it (``runs/own_checks.rst``).

Release 1.0
-----------

Release 1.0 is commit ``4d0bde0``. ``signoff run --release`` passed on both levels at that commit,
on the databases of the closure run (``runs/closure.rst``). The closure run was ``make signoff``
from a fresh clone of commit ``89c6b06`` with an empty ``build/``, both levels rebuilt from RTL to
GDS, then the sign-off command on each level and the project's own checks.

Closed
------

- Specification, interface, budgets and the review table, with every review case covered by a
  test or run that passes (``doc/design_review.rst``).
- Murphi models of the list protocol and the pointer pipeline (``make model``), each within five
  minutes, with planted faults caught.
- RTL of both levels at full size, frozen at ``19fd034``, with two changes after the freeze: clock
  gates at the top's register files and idle registers, for the top's static IR drop
  (``runs/rtl_freeze.rst``), and the march order on the register files, for BIST
  (``runs/bist_two_port.rst``).
- Testbench: twelve runs, all passing at RTL and on the synthesized and routed netlists, with the
  BIST report and the specification's refusals. Coverage is 99.62% and 99.19% of lines and branches
  at the top. The slice's mutant run catches every mutant, and the top's two survivors are shown
  equivalent by checks that hold on every run (release 1.2 closure run).
- BIST with faults present at the same time, stuck bits and coupling faults, two in one macro, in
  two banks, in two slices and in three macro classes at once, and an order-dependent fault in
  each macro class: every faulty macro fails with its row and every other passes, on RTL and on
  both netlists (``doc/plan.rst``, "BIST verification"; release 1.2 closure run).
- Every access at a data bank's pins is checked against its slice's command ports, so that a
  spurious read or write, a wrong row and a lost command fail the run. The check is bound into
  every slice by the own checks ``gates`` and ``bench_starts``, in every bench run from every
  start on the RTL and the routed netlists, since the sign-off bench may not reach inside the
  design (``runs/bank_enable.rst``, "Bank access check"; added after release 1.2).
- Every bench run passes from unknown, zero and random starts, on the RTL and on the routed
  netlists (``runs/unknown_starts.rst``). The own checks ``gates`` and ``bench_starts`` run every
  run from every start: 60 of 60 pass, in the repeat of the release 1.2 run on the replaced build
  machine (``runs/closure_1_2.rst``).
- The bench's twelve runs take 21.3 s together, one after the other on the build machine with
  nothing else running (Verilator, the sign-off command's build of the top's bench), under the
  40 s that the sign-off command asks of them.
- Power and static drop at the heaviest traffic that can last, every input at line rate with a
  queue standing at every output, in the bench run ``sustained`` (``runs/qm_top_power.rst``).
- Both levels sign off: SIGNOFF PASS on the whole run of each, from a fresh clone with an empty
  ``build/``, and the project's own checks pass on those runs' databases, for release 1.0
  (``runs/closure.rst``), 1.1 (``runs/closure_1_1.rst``), 1.2 (``runs/closure_1_2.rst``) and 1.3
  (``runs/closure_1_3.rst``).
- Spare cells at both levels, about 1.5% of each level's cells in clusters on a grid, with every
  cell within 17.0 um of a cluster in the slice and 25.1 um at the top, tied, held by every later
  stage, off the clock tree and off the chains, and the own checks that measure and count them
  (``doc/plan.rst``, "Spare cells"; release 1.3 closure run).
- The revision byte of ``ID`` is read from tie cells that a metal change can swap, and the trial
  ECO set it to 0x02 with two nets routed again on M2 and M3 (``runs/eco_trial.rst``).
- The metal-only ECO stage, its patch format, its mask policy and its sign-off configurations,
  with the stage seen to stop on each of its bad inputs (``eco/README.rst``, ``runs/eco_trial.rst``).
- The cause of release 1.2's flat skew of 76.6 ps, four register-file clock gates hung on one
  branch after the tree was built, is mended in the tree stage: 52.7 ps in release 1.3
  (``runs/clock_skew_1_2.rst``).
- Hand-off views: ``make handoff`` writes GDS, LEF, Liberty at SS, TT and FF, SPEF at SS and FF,
  resolved SDC for each mode, the slice budgets as SDC and the flat netlist with its equivalence
  proof, each level by name, with a manifest (``doc/integration.rst``). They were written again
  from the release 1.2 closure run's databases, and the manifest's hashes match its sign-off runs.
- CI in three lanes side by side at 15 threads: ``.ci/run`` from a fresh clone of ``74a29a9``, alone on
  the build machine, took 312 s, against 706 s for release 1.1's steps one after the other on the
  same machine, and 376 s at ``0aea01d`` with the bank access check in its gate runs
  (``runs/ci_checks.rst``).
