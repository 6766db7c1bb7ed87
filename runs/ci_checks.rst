CI checks
=========

``make ci`` runs ten steps. Each step writes its log to ``build/ci/logs`` and a
line with its verdict and time to ``build/ci/steps.txt``, every step runs
whatever the others give, and the target fails if any step fails. Since
commit ``e3914c9`` the steps run in three lanes side by side, at 15 threads
in all:

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps, in order
     - Threads
   * - mutants
     - the mutant check of the sign-off command on the top
     - 7
   * - function
     - the lock, design, bench and coverage checks on the top, the floorplan
       check on a bad input, the model's tests, the BIST register map and the
       bench with the clock-gate checks
     - 2
   * - slice
     - the slice's flow through global placement with its checks, the
       equivalence check of the placed slice, then the early runs of the slice
       and of the top side by side
     - 6, then 3 for each early run

The mutant check used to run in the function step. It is now a sign-off run
of its own, with its own folder, because it takes most of that step's time
and spreads over as many threads as it is given. Together the two runs make
exactly the checks that the single run made, and no step was dropped.

The flow step builds the slice up to its stitched placement, and the
equivalence step adds the detailed placement that the top's views start
from. Only then do the two early runs start, and their makes are told not to
remake the stitched placement (``make -o``), so two makes never build the
same file at once. If the flow step fails, the early runs go one after the
other instead, because each then tries the build again.

Run time
--------

Before is the CI run of release 1.1, with the steps one after the other
(the sign-off runs at four threads and the flow at eight) and nothing else
on the machine. After is ``make ci`` at commit ``e3914c9`` from an empty
``build/``. It ran with the lanes cut to 10 threads (``CI_MUTANT_JOBS=4
CI_FUNCTION_JOBS=2 CI_FLOW_THREADS=4 CI_EARLY_THREADS=2``), while other work
shared the machine: mutant runs of the slice, bench runs under callgrind,
gate-level simulation and bench builds from other branches. The load average
stayed between 8 and 16 on the 15 cores, of which this run held 10. The lock
check had no locked files beside this checkout and was not applicable. It
takes under a second where they are present.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After, 10 threads (s)
   * - function
     - 742 (mutants included)
     - 209
   * - mutants
     - in function
     - 695
   * - flow
     - 16
     - 22
   * - equivalence
     - 19
     - 25
   * - early_slice
     - 261
     - 509
   * - early_top
     - 250
     - 475
   * - floorplan_cases
     - 1
     - 0
   * - model
     - 1
     - 2
   * - bist_registers
     - 1
     - 0
   * - gates
     - 40
     - 48
   * - whole ``make ci``
     - 1331, the sum of its steps
     - 695

All ten steps passed. The mutant lane sets the wall time, and the slice lane
ends a little over two minutes before it. The mutant check drew the same two
survivors as in release 1.1 (5 and 31).

The 15-thread setting was not run as a whole, because the machine was
shared. Its longest steps were run apart on the same busy machine, the early
runs from the build of the run above:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time (s)
   * - early_slice
     - 3
     - 336
   * - early_top, the slice's back end and views and the top's synthesis
       included
     - 3
     - 350
   * - mutants
     - 4
     - 647
   * - mutants
     - 6
     - 476
   * - function
     - 2
     - 176

From these the mutant lane at seven threads should take about 430 s, the
slice lane about 400 s and the function lane about 250 s, so ``make ci``
should take about seven and a half minutes at 15 threads. This is an
estimate, not a measurement.

The merged tree of release 1.2 (commit ``2e91046``, with the bench run
``sustained``, the new BIST rounds, the bank enable check, the own checks
from unknown starts and the mutant checks) ran ``make ci`` from a fresh clone
with an empty ``build/`` and an empty ``HOME``, with the lanes cut to six
threads (``CI_MUTANT_JOBS=3 CI_FUNCTION_JOBS=1 CI_FLOW_THREADS=2
CI_EARLY_THREADS=1``), while the top's sign-off of the release 1.2 closure run
held eight threads. All ten steps passed in 944 s:

.. code-block:: text

   flow passed 24 s
   equivalence passed 43 s
   function passed 375 s
   floorplan_cases passed 0 s
   model passed 2 s
   bist_registers passed 0 s
   gates passed 83 s
   early_top passed 633 s
   early_slice passed 653 s
   mutants passed 944 s

``gates`` now runs the bench from unknown starts with the mutant checks bound
in, which takes about twice its time of release 1.1. The bench's runs are
longer too (``sustained``, the BIST rounds with faults together, the main
reset test's cut accesses), so the mutant lane at seven threads will take
somewhat over the 430 s estimated above.

Both settings alone on the machine
----------------------------------

The build machine was replaced after the runs above, with the same versions
of the synthesis, layout, simulation and equivalence tools. On it, ``.ci/run``
was run from fresh clones with an empty ``build/`` and an empty ``HOME``,
one at a time and with nothing else on the machine: release 1.1's commit
``2c687a1`` (steps one after the other) and commit ``74a29a9`` (release 1.2's
design and checks, three lanes at 15 threads). These are the figures to
compare; the tables above ran on the earlier machine under load and are
slower throughout.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, ``2c687a1`` (s)
     - After, ``74a29a9``, 15 threads (s)
   * - function
     - 432 (mutants included)
     - 96
   * - mutants
     - in function
     - 308
   * - flow
     - 6
     - 7
   * - equivalence
     - 8
     - 8
   * - early_slice
     - 124
     - 166
   * - early_top
     - 117
     - 162
   * - floorplan_cases
     - 0
     - 0
   * - model
     - 1
     - 0
   * - bist_registers
     - 0
     - 1
   * - gates
     - 15
     - 24
   * - whole ``make ci``
     - 703, the sum of its steps
     - 308
   * - whole ``.ci/run``, packages included
     - 706
     - 312

Both runs passed every step (9 at ``2c687a1``, which had no separate mutant
step, and 10 at ``74a29a9``). At 15 threads the mutant lane sets the wall
time and the slice lane ends 142 s before it. The run at ``74a29a9`` does
more than the one at ``2c687a1``: the bench has the ``sustained`` run and the
BIST rounds with faults together, and ``gates`` runs the bench from unknown
starts with the mutant checks bound in. CI now takes about five minutes on
this machine, well inside the 20 minutes asked of it, and the 1.1 sequence
took about twelve.

``.ci/run`` ran once more the same way at commit ``0aea01d``, whose ``gates`` step binds the
bank access check, alone on the machine: all ten steps passed, ``make ci`` in 371 s and
``.ci/run`` in 376 s (function 118 s, gates 31 s, early runs 195 and 196 s, mutants 371 s).

Bad inputs
----------

``make ci-flow`` runs the slice through global placement and the scan
stitch, then loads the stitched database, legalizes it in memory and fails
on any of the faults below. Each fault was put in on purpose once, on a
copy of the constraints or of the database under ``build/``, and each run
failed as it should.

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Where it stopped
     - Message
   * - A false path to ``no_such_port*``
     - floorplan
     - ``port 'no_such_port*' not found``
   * - No maximum output delay on ``scan_out``
     - CI check
     - ``There are 8 unconstrained endpoints.``
   * - Bank ``u_bank1`` moved and left unfixed
     - CI check
     - ``macro u_bank1.u_macro is PLACED`` and 301 overlaps
   * - One cell's ``VDD`` pin disconnected
     - CI check
     - ``1 supply pins are not on a supply net``

The floorplan check (``flow/check_floorplan.py``) was run on
``tests/cases/floorplan_unmirrored_banks.def`` with
``tests/cases/floorplan_long_chain.rpt``. It failed on utilization, bank
orientation, the keep-out, the sides and layer of three pins, the port
stretch of ``tx_data``, and the chain length and count, and it passes on
the placed slice.

The same check on the unchanged flow passes, at 55.0% utilization and a
core height of 1.50 times its width.
