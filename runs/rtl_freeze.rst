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

Tests of the hardest logic
--------------------------

Two directed tests were added after the freeze, each following an existing
run (``+and=``), because the sign-off command allows twelve runs.
``allrows`` (after ``fullbuffer``) fills all 1,024 rows, drains and fills
them again with the outputs paced so that the free lists run with no spare
row, and checks every delivered cell, the queue counts, ``BUFFER_USED`` and
that ``rx_ready`` stays high while a port holds at most two staged cells.
``linkmerge`` (after ``repair``) times link writes against a repair's
write to the same pointer row, beside it, held in a write-buffer slot, and
with both slots full, and checks the order, ``REPAIR_COUNT`` and the
entry-write counts. Coverage rose from 98.54% to 99.62% of lines and from
97.79% to 99.20% of branches.

Line numbers here are those of the frozen RTL. Of the six mutants that had
survived, four are now killed by ``allrows``,
each seen on a copy of the RTL with the mutation made by hand and on the
sign-off command's own mutated netlist: ``qm_ingress_ctrl`` line 80 (port
4 drops ``rx_ready`` with fewer than three cells staged) and
``qm_free_list`` lines 150, 190 and 117 (cells delivered to the wrong
queue, or twice). Line 117 is killed by two errors in one window of the
near-full phase, the thinnest of the four. The other two are equivalent:

- ``qm_regs`` line 251 (285 in the present RTL), the main reset of ``access_done`` removed.
  ``access_done`` then follows ``access`` at the first edge of a main reset
  when an access was issued in the cycle before. Its only loads are in the
  register-port crossing, whose ``main_ready`` falls one edge earlier and
  crosses through the same kind of synchronizer, so the register side sees
  the main side not ready before it could see the acknowledge, and drops
  the request. Every later acknowledge comes with a real ``access_done``,
  which reloads the read data at the same edge. No sequence at the ports,
  resets of any length included, tells the two apart.

  ``make check-gates`` binds a check into the crossing that runs the
  mutant's ``access_done`` beside the design's, with the registers that
  load it (``main_busy``, ``main_ack``, ``main_rdata``, the acknowledge
  synchronizer and ``ack_seen_low``). It asserts in every cycle that
  ``main_busy`` and ``main_ack`` differ only with ``main_ready`` low, the
  synchronizer and ``ack_seen_low`` only with ``ready_sync`` low, and
  ``main_rdata`` only with the design's ``main_ack`` low and the mutant's
  low or held off by ``main_ready``, and that every ``pass_end`` takes the
  same read data. The ``mainreset`` run reads ``ID`` before each
  access that a reset cuts, so that the cut access leaves other data, and
  cuts a read at each ``clk`` cycle of one ``reg_clk`` period. Three of its
  resets meet an access, and ``main_rdata`` then differs in 287 of 21,446
  cycles. ``main_busy`` and ``main_ack`` would differ only after a main
  reset of one cycle, which the specification does not allow and the bench
  does not apply, so those assertions are never active there. A scratch
  bench of the crossing alone, not kept, cut reads with main resets of one
  to four cycles at 40 offsets each. ``main_ack`` differed in 20 cycles and
  the synchronizer in 3, always with the register side held off, and no
  assertion failed.
- ``qm_march`` line 157 (149 in the present RTL; slice 0, bank 2), bit 1 of ``drain_count``
  inverted on the hold input at the last step of the solid pass. There the
  register is 0 in the design, because it is loaded only at the end of the
  checkerboard pass and reaches 0 before the engine goes idle, so the
  mutant turns it to 2. While the engine runs it is read only by the
  compare with 1 that ends the test, and the end of the checkerboard pass
  loads 4 from the other input, so ``done``, ``active`` and every later
  state are unchanged.

  The check bound into every engine runs the mutant's ``drain_count``
  beside the design's and asserts that where the two differ the engine is
  running and neither is 1. They differ in all 24 engines in
  ``bistreport`` (302,080 engine cycles), and in a few engines in
  ``bistrules`` and ``collisions``.

Each assertion was seen to fail on a scratch copy of the check with the
shadow changed: ``drain_count`` with bit 0 inverted instead of bit 1,
``main_ack`` that never falls, ``ack_seen_low`` that is never set, and
``main_rdata`` that skips its reload after a cut access. The last gives
``read data taken as 00000001, the mutant's is 00000000``, the reset
value of ``CONTROL`` against the data of the cut read. ``check-gates``
also fails when a shadow never differs in any run.

Four branches cannot be reached from the ports, and are listed as such:

- ``qm_free_list`` line 140, read data meeting an empty prefetch register.
  A read is issued only with the next-word register empty and no read in
  flight, and while the macro holds words the next-word register is full
  or being refilled, except in the cycle it moves into the prefetch
  register, which then holds eight rows. A stress of the free list alone
  (three seeds of 4 million cycles) never reached it.
- ``qm_pointer_bank`` line 195, both write slots kept in one cycle. The
  slots always hold different rows, because a write to a held row merges
  into its slot, and with both slots valid one of them is stored in every
  cycle.
- ``qm_repair`` lines 110 and 186, a repair walk of a queue with fewer than
  two cells. A queue enters repair only through a failed link check, which
  is made only when at least one cell stays behind the picked one, so the
  count is at least 2 when the walk loads.

What the freeze leaves open
---------------------------

These stand as they are and are listed, not mended:

- The link check cannot see a corrupted ``next`` that lands on a cell whose
  stale ``prev`` names it (review finding M1).
- The two mutants shown equivalent by assertion and the four unreachable
  branches above.
- Three mutants of the slice's own run survive (``qm_march`` lines 133 and
  152, ``qm_slice`` line 120), listed in ``closure.rst``; no test aimed at
  them yet.
- ``linkmerge`` is timed to the cycle. If the pointer path's timing
  changes, it still passes but may stop reaching the row merges, so
  coverage must be read again after such a change.
- The bench's ``repair`` and ``failure`` runs fail in the simulator of the
  project's own checks when the registers start unknown in four states,
  with or without the clock gates; they pass from registers at 0 and in
  the sign-off command's runs from random starts. The cause was not
  established. It was later found in the pointer register files' model
  and mended there (run record "Bench runs from unknown starts").
