Sustained traffic bench run
===========================

The heaviest traffic that the block can carry for long is every input at line rate, 5 cells in 48
cycles, with a queue standing at every output. Each cell then takes one row of one bank in every
slice, writes two links when it is enqueued and reads two when it leaves, and the free lists give
and take a row with it. The power record ("qm_top power grid and slice pins", section "Why this
window") sizes that case at 20.8% of cycles for each bank, 41.7% for each pointer register file and
2.6% for each free list, reads and writes alike, and notes that no bench run brought it. The bench
run ``sustained`` now does.

Traffic
-------

- The receivers announce their 16 buffers but keep the cells they get, so each output sends 16
  cells and then holds no credit. The test reads ``CREDIT`` of every output as 0 at that point.
- Every input sends at line rate from the start. Each input sends to every output once in each
  group of eight cells, in shuffled order, so no output's share drifts. All cells of output ``o``
  have class ``o mod 4``, so one queue of each output carries its cells and never runs empty.
- Once 80 cells wait for every output, the receivers drain at line rate. Every credit they return
  then takes one cell, and each queue keeps its depth.
- The window opens once 1,024 cells have been written since the start, so that every row has been
  taken once and each row taken after that is one that a cell freed. It is held for 19,000
  cycles (20.27 us).

The test fails when the throughput over the window is under 830 cells per 1,000 cycles for either
ingress or egress, when any input or output moves fewer cells than line rate allows, when a
queue's count read through the register port or its waiting cells fall under 16, when more than
768 rows are in use, or when an input falls more than 24 cycles behind line rate. After the window
every cell must leave once, in order per input and queue, with its data, and ``DROP_COUNT``,
``REPAIR_COUNT`` and ``QUEUE_FAILED`` must read 0. The bench's credit check holds throughout, so
no cell starts without a credit.

Results
-------

The bench prints the window's bounds as figures, which the power check can take as its window:

::

    FIGURE sustained_stood_ns 1398
    FIGURE sustained_end_ns 21652
    FIGURE sustained_cells_per_kcycle 833
    sustained: 833 cells in and 833 out per 1000 cycles, 28 register samples, rows in use 650 to 652
    sustained: output 0 queue 0 holds 79 to 83 cells, 78 to 87 waiting

Each of the eight standing queues held 77 to 84 cells over the window. The workload probe, a run
of the RTL bench in the four-state simulator with the probe bound into the macro wrappers, gave
the shares below over the window. That simulator rounds the clock period to 1.06 ns, so its own
run put the window at 1,390 to 21,530 ns.

.. list-table::
   :header-rows: 1

   * - Macro class
     - Heaviest case
     - ``sustained``, read / write
     - Window of record (``fullbuffer`` with ``allrows``), read / write
   * - buffer banks (16)
     - 20.8%
     - 20.8% / 20.8%, every bank alike
     - 23.9% / 23.3%
   * - pointer register files (4)
     - 41.7%
     - 41.7% / 41.7%, every macro within 0.1 point
     - 36.2 to 41.6% / 34.6 to 41.2%
   * - free-list register files (4)
     - 2.6%
     - 2.6% / 2.6%, every macro alike
     - 0 / 0

With every output eligible, the scheduler's round robin picks each output once in about eight
cycles, so a credit that returns waits for its output's turn. ``CREDIT`` therefore reads 1 for
most of the window, although the queue is standing and a slot is free. This is consistent with the interface, which promises no pick time under load.

Bench runs
----------

The sign-off command takes twelve runs at most. The latency test now runs after ``failure`` in
one run (``+test=failure +and=latency``) at both levels, after a main reset, since it needs an
empty buffer and credits counted from zero. Its figure is unchanged (11 cycles). ``sustained``
takes the freed run. The slice keeps its own list otherwise.

.. list-table::
   :header-rows: 1

   * - Level
     - ``sustained``
     - ``workload``
     - ``failure`` with ``latency``
     - All twelve runs
   * - top
     - 2.73 s
     - 2.81 s
     - 0.95 s
     - 31.0 s
   * - slice
     - 4.50 s
     - 4.66 s
     - 1.36 s
     - 32.7 s

The wall times come from ``signoff run --only design,bench -j 3`` on a shared machine, and move
with its load: the same top bench without ``sustained`` took 38.9 s earlier on the same day, and a
later run of the new list took 39.3 s at the top (``sustained`` 4.35 s) and 36.4 s at the slice
(4.83 s). The new run costs about as much as ``workload``, about 3 s, and the bench's declared
time is now 35 s at the top and 34 s at the slice.

Other checks
------------

- The coverage check at the top gave 99.63% of lines and 99.20% of branches, and the mutant check
  at the top caught 28 of 30 and 20 of 20 in control logic, both as before.
- The project's gate check, which repeats every bench run with the clock-gate checks bound in,
  passed all twelve runs.
- The test's own bounds were seen to fail on two scratch variants of the bench that were not
  kept: receivers draining at 5 cells in 49 cycles (816 cells out per 1,000 cycles, 976 rows in
  use) and at 6 in 48 (every queue ran empty).

Not checked
-----------

- Power and static drop at this window were not run. The power settings still take the window of
  record.
- The sign-off command's gate-level runs were not run with the new list, nor the slice's coverage
  and mutants.
