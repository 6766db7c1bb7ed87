Bench runs from unknown starts
==============================

The bench's ``repair`` and ``failure`` runs failed in the simulator of our
own checks when every register started unknown in four states, and passed
from registers at 0 and in the sign-off command's runs. The own checks
therefore ran the bench from 0. The cause is in the simulation model of the
pointer register files, not in the design. Both runs now pass from unknown,
zero and random starts, on the RTL and on the routed netlists, and the own
checks run the bench from unknown starts.

Cause
-----

Both runs plant a link fault: the bench's fault model XORs one ``next``
entry as it is written, so a cell of the queue points at a cell address
that was never allocated. When that cell reaches the head, the dequeue reads
``prev`` at the corrupted address and compares it with the head, as the
link check must. That entry was never written. On the chip it holds
whatever the register file powered up with, and in the four-state model it
is X, so the compare is X.

We traced it with a local copy of the bench that printed the list engine's
loop registers (the committed bench reaches into nothing). In the
``failure`` run, queue 0 is built with ``next[0x100]`` written as 0x200 XOR
0x0B3:

.. code-block:: text

   DBG cycle 294 l1 v1 q0 ra1 000 ra2 100 ... | l2 v1 c0 r0 s0 q0 ra1 000 ra2 100 prev 000 next 2b3 mism 0
   DBG cycle 296 l1 v1 q0 ra1 100 ra2 2b3 single 0 read 1 | ... | bank_rd_en 1010 addr 0b3 0b3 0b3 0b3
   DBG cycle 297 ... | l2 v1 c0 r0 s0 q0 ra1 100 ra2 2b3 prev xxx next xxx mism x
   DBG cycle 298 fault_seen X 0000000000000000000000000000000x
   DBG cycle 299 fault_seen0 0 state0 00 count0 xxx empty0 x ready[3:0] 000x

At cycle 294 the head moves from cell 0x000 to 0x100, whose ``prev``
matches, and takes the corrupted 0x2B3 as its second. At cycle 296 the next
pick of queue 0 reads the ``prev`` macro of the upper half
(``gen_bank[3]``) at row 0x2C, entry 3, which no write has reached. Every
loop register in the compare is known (valid, not cancelled, not retried,
not single, ``ra1`` 0x100). Only the macro's read data is unknown. The
``repair`` run fails the same way in its first case, with ``next[0x100]``
written as 0x200 XOR 0x2A5 and an unknown read of the lower ``prev`` macro
at row 0x29, entry 1, also at cycle 297.

The unknown then spreads in ways that two states never show:

- ``fault_seen[0]``, the give-back and ``done_squash`` go unknown at cycle
  298, and the egress confirm and the slices' command load enable with them.
  The credit count of output 0 and the count of queue 0 are unknown from
  cycle 299.
- The queue table takes ``if (fault[q])`` with an unknown condition down
  its else arm, so queue 0 never enters repair while its count stays
  unknown. Its cells never leave, and the scheduler's class loops skip
  classes whose ready flag is unknown.

The first failing checks are far later:

.. code-block:: text

   failure:  ERROR cycle 1063: output 4: class 2 cell started while class 0 cell 110 (accepted at 1025) waits
             BENCH FAIL: stopped after 20 errors
   repair:   ERROR cycle 6289: link repair: cell 2 of queue 0 from port 0 (accepted 121) never left
             ERROR cycle 6397: REPAIR_COUNT: register 001c reads 00000000, expected 00000001 under mask ffffffff

The routed netlists fail from unknown starts for the same reason, with the
gates' own merges of the unknown (``failure``: cycle 312, a cell of queue 4
left after it had been cleared; ``repair``: cycle 316, a cell with an
unknown first beat). Both pass once only the model is changed.

Why the other starts pass
-------------------------

No register is involved. Every flip-flop on the path is reset, and the
register files have no reset in silicon either. In a two-state start the
row holds a value, 0 from zero or a random one from a random start or
Verilator, and the link check sees a mismatch unless that value happens to
equal the head (0x100 here), which a random start meets once in 1,024.
Then the queue is repaired or failed exactly as the tests expect. The
design's function does not depend on the unknown. It depends on the
power-up content of an unwritten row only in the way that the
specification's link check already does for a stale row (review finding
M1).

Fix
---

The model of the pointer register files (``fakeregfile_128x64``) now gives
every row that is still unknown at time 0 a random value from the run's
seed. Only a four-state start has unknown rows, so the zero and random
starts and the sign-off command's Verilator runs are unchanged. The free
lists' and the data banks' models keep unknown rows, since the design never
reads those before writing them. The RTL and the bench are unchanged.

The own checks now run the bench from unknown starts:

- ``make check-gates`` runs every bench run of the RTL, with the gate
  checks bound in, from unknown registers.
- ``make check-bench-starts`` (own check ``bench_starts``) runs each bench
  run once more, chosen by its place in the list: on the RTL from zero, or
  on the routed netlists of the slice and the top from unknown, zero or
  random starts. The ``failure`` run also runs from a random start of the
  RTL. The check fails if any pair of level and start has no run.
  ``STARTS_EVERY=1`` runs every run in every pair.

A random start of the RTL runs ``qm_top`` in two states, which costs over
ten times as much as four states (the twelve runs took 717 s against 50 s),
so only one run takes it in the check. On a netlist the random start draws every
flip-flop and latch instead and keeps four states (``latency`` 3 s, against
117 s in two states). A zero start of a netlist must also zero the cells'
flip-flops, which the simulator's zero start for variables alone leaves
unknown.

Runs
----

Every run of the bench (twelve) was made in each start below with 3
threads, on the RTL and on the routed netlists of the current design (slice
and top final netlists with the kit's cell models, no specify blocks).
Times are the sum of the twelve runs, compile included.

.. list-table::
   :header-rows: 1

   * - Level and start
     - Pointer model unchanged
     - With the power-up value
     - Time
   * - RTL, unknown
     - 10 of 12 (``repair``, ``failure`` fail)
     - 12 of 12
     - 50 s
   * - RTL, zero
     - 12 of 12
     - 12 of 12
     - 38 s
   * - RTL, random in two states (seed 5)
     - 12 of 12
     - 12 of 12
     - 717 s
   * - Netlists, unknown
     - ``repair`` and ``failure`` fail, others not run
     - 12 of 12
     - 94 s
   * - Netlists, zero, flip-flops included
     - not run
     - 12 of 12
     - 67 s
   * - Netlists, random flip-flops (seed 7)
     - not run
     - 12 of 12
     - 71 s

The RTL's zero row was timed with the clock gates' latches left unknown.
With them at 0, as the own checks now start, the twelve passed as well. The
two-state random start of the netlists passed the ``latency`` run (117 s).
The other runs were not made in that form.

``make check-bench-starts STARTS_EVERY=1`` then ran the whole matrix but
the RTL's unknown start, which ``check-gates`` covers: 60 of 60 runs passed
in 14 minutes. The synthesized netlists of the slice and the top passed all
twelve runs from unknown, zero and random flip-flop starts as well (65 s
from unknown). With the changed model, the sign-off command's bench group
in Verilator passed (16 of 16 items, 63 s).

Own checks
----------

The two bench checks and their times with 3 threads, cell models included:

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
     - Time
   * - ``make check-gates``, from 0 before (4 threads)
     - 12 on the RTL
     - PASS, 12 of 12
     - about 40 s
   * - ``make check-gates``, now from unknown
     - 12 on the RTL
     - PASS, 12 of 12
     - 44 s
   * - ``make check-bench-starts`` (new)
     - 13: three for each pair of level and start, one RTL random
     - PASS, 13 of 13
     - 86 s
   * - the same, pointer model without its power-up value
     - 13
     - FAIL, 11 of 13
     - 409 s

The last whole run of the own checks took about three minutes by its
files' times, so the new check adds about half of that. The workload duty
that ``check-gates`` prints moved by 0.01 points for two gate classes (BIST
0.19%, queue table 6.40%), because enables that are unknown before reset
no longer count as high.

The bad-input case fails on ``repair`` from an unknown netlist start and on
``failure`` from random netlist flip-flops, whose register files still start
unknown:

.. code-block:: text

   FAIL bench_starts: 11 of 13 runs pass
   fail test=repair,and=linkmerge.netlist.unknown
   fail test=failure.netlist.random

Not covered
-----------

- The synthesized netlists are not in the own checks' bench runs.
- Each random start was made with one seed. A seed under which the
  unwritten row of a corrupted pointer happens to name the head would fail
  the ``repair`` or ``failure`` run, in any simulator, as the chip would
  miss that fault.
- The own checks give the RTL's two-state random start to the ``failure``
  run only, and each other run to one pair of level and start. The whole
  matrix takes ``STARTS_EVERY=1``.
