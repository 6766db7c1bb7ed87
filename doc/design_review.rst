Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time later from the same two documents. Each finding below was shown by a concrete
case. The table gives the case, its severity, the fix that the specification now carries, and the
test or run that covers it with its state at the figures' commit named in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - R1
     - An enqueue writes ``next[B]`` in the second cycle of a dequeue that reads it, where B is a
       reused row whose stale ``next`` names a live cell. The write-back takes the stale value, so
       the queue later sends another queue's cell and never reaches the new one.
     - serious
     - The hazard window is both loop cycles. The enqueue's ``next`` write is forwarded into the
       write-back, and an enqueue and dequeue of a one-cell queue are merged.
     - pointer-pipeline model; bench run ``collisions``; both pass
   * - R2
     - A dequeue reads ``prev[0x104]`` while an enqueue writes ``prev[0x105]`` in the same macro
       row. The check uses an undefined read and starts a repair on a sound list.
     - serious
     - Conflicts are found by row. A small write buffer per pointer macro holds a write whose row
       is being read and forwards by entry.
     - pointer-pipeline model by row; macro models return X and count every same-row read during a
       write, checked in every bench run; pass
   * - R3
     - A one-cell queue is picked again before its count falls, so the cell is sent twice and its
       row freed twice.
     - serious
     - The pick takes the cell from the count, a credit and an egress slot; a squash returns them.
     - pointer-pipeline model; bench run ``lightload``; both pass
   * - R4
     - A short free list serves a stale row from its prefetch register, and two live cells share
       one row.
     - serious
     - Pushes collect in a fill register written as a whole word, and pops take from the fill
       register when the macro part is empty.
     - bench run ``fullbuffer``; passes
   * - R5
     - The capture command reaches the slice two cycles after its beat, so every streamed cell is
       shifted by two beats.
     - serious
     - The slice delays ``rx_data`` by two more registers, and capture and send commands carry a
       field for every port.
     - bench runs ``workload`` and ``linerate``; pass
   * - R6
     - A throughput bar of 834 per 1,000 cycles passes a block that loses one read slot in six.
     - serious
     - The workload sends input i to output i with credits at once and must reach 998 per 1,000
       cycles. A second run at line rate must carry every cell.
     - bench runs ``workload`` (1,000 cells per 1,000 cycles) and ``linerate``; pass
   * - R7
     - A main reset during a register access loses the access, and the register side then waits
       for a master that never drops its request.
     - serious
     - The register side masks the request and holds ``reg_ack`` low while it sees the main domain
       in reset, then passes a pending request on once. The read data register has no reset.
     - bench runs ``mainreset`` and ``regreset``; pass
   * - R8
     - After BIST the free lists hold the march background while their pointers show 256 rows, so
       traffic hands out one row again and again.
     - serious
     - A reinitialization resets the queue table and the allocation state together, is refused
       while BIST runs or traffic is enabled, and is required after BIST.
     - bench runs ``bist``; pass
   * - R9
     - A corrupted ``next`` that points further into its own queue stops the paper's walk early and
       drops the cells in between.
     - serious
     - The walk freezes the count n and tests only after n-1 reads; otherwise the queue fails.
     - list model with a ``next`` fault into the same queue; bench run ``repair``; both pass
   * - R10
     - A failed queue keeps taking rows and frees none, so the buffer fills and every input stops.
     - serious
     - Cells for a failed queue are dropped at staging and counted; a reinitialization recovers.
     - bench run ``failure``; passes
   * - R11
     - A repair walk held both ``prev`` read ports and idled every output for its length.
     - minor
     - The walk takes only the ``prev`` macro that its address selects; a dequeue that needs it is
       squashed and retried.
     - bench run ``repair`` (other outputs move during the walk); passes
   * - R12
     - Excluding only the last queue let an output's class-1 queue go ahead of waiting class-0
       cells.
     - minor
     - The whole output is excluded in the cycle after its pick.
     - bench priority check in every run; passes
   * - R13
     - Slice commands carried one port, and the read command did not name the egress port.
     - minor
     - Capture and send carry a field per port, and the read command names egress port and slot.
     - bench runs ``workload`` and ``linerate``; pass
   * - R14
     - A slice port split of 480 ps to the top and the rest to the slice leaves nothing for skew
       and derate, so both levels pass and the flat path fails.
     - minor
     - About 150 ps is reserved first, leaving about 410 ps to the top and 505 ps to the slice.
     - own flat-timing check across both levels; the slice boundary paths pass with 419 ps of
       setup and 57 ps of hold slack at worst on the first routed top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - S1
     - Traffic is disabled while queue 9 still drains. Its head is picked, the reinitialization
       clears the never-used counter and the free FIFO in the next cycle, and the confirmed
       dequeue then pushes the row into the cleared FIFO. The never-used counter later hands out
       the same row, so two live cells share it.
     - serious
     - A reinitialization stops picks and allocations and waits until every write, link, read,
       check and free in flight has ended before it clears. BIST needs the same idle state,
       staging included.
     - pipeline model (planted: clear without drain); bench run ``failure`` (reinitialization
       with dequeues in flight); both pass
   * - S2
     - A queue of four with a corrupted ``next`` is picked, and picked again in the cycle in which
       the first dequeue's mismatch appears. Squashing only the first leaves the count one short,
       the walk tests at the wrong step, and a single fault fails the queue.
     - serious
     - A squash cancels every younger dequeue of the same queue and restores their counts,
       credits and slots before the count is frozen. The pipeline model includes repair.
     - pipeline model (planted: no younger squash); bench run ``repair`` (two dequeues in
       flight); both pass
   * - S3
     - A main reset cuts a cell after four beats. The sender holds beat 4, the block takes it as
       beat 0, and every later cell on that port is shifted by four beats with no error shown.
       Egress has the same gap at the receiver.
     - serious
     - ``rx_first`` and ``tx_first`` mark the first beat. After a reset the ingress drops beats
       until a first beat, and a receiver drops a cell cut short by reset.
     - bench run ``mainreset``; passes
   * - S4
     - The starting credit count was undefined. A block that starts at zero and a receiver that
       assumes a preloaded count never send, and the opposite pair overflows the receiver.
     - serious
     - The count starts at zero after every main reset, the receiver announces its free buffers,
       the count saturates at 63, and credits during reset are ignored.
     - bench runs ``mainreset`` and ``workload``; pass
   * - S5
     - Output 0 stops returning credits while input 0 keeps sending to it. Its cells take all
       1,024 rows, staging fills and every input stops, although outputs 1 to 7 have credits.
     - serious
     - Each output has 32 rows reserved and 768 are shared. A cell whose output has used its
       reserve while the shared rows are gone waits in staging, so only inputs sending to that
       output stop.
     - bench run ``fullbuffer``; passes

Found by the models
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - M1
     - Cell 0 was once enqueued behind cell 2, so ``prev[2]`` still names 0. A later corruption of
       ``next[0]`` to 2 passes the check ``prev[ra2] == ra1``, and the queue sends a cell that is
       not its own. No check on ``prev`` alone can find it. It is likelier right after BIST, which
       leaves one background in every entry.
     - minor
     - None in this design. A generation bit in the spare entry bits would find it, at the cost of
       a wider compare in the loop. The interface note states the limit.
     - open; the models and the bench inject only faults that the check can see
   * - M2
     - With a one-entry write buffer, a repair's ``prev`` write and an enqueue's ``prev`` write
       land in one macro while the walk reads it, and the buffer overflows.
     - serious
     - Two slots per macro, each holding one row with merged entries. The repair write waits while
       both slots are full, and enqueues never stall.
     - pipeline model; bank-level random test of the write buffer; every bench run counts
       collisions; all pass

Found by the tests
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - T1
     - A register file's march engine read row k in the cycle that wrote row k-1. An idempotent
       coupling fault from row 40 to row 41 of a ``prev`` macro (bit 4 written to 0 sets bit 9
       to 0) is read before the aggressor's write lands and then overwritten, so the macro
       reports a pass. 252 of the 48,384 such faults of a 64-row macro were missed.
     - serious
     - Every read/write element reads a row in one cycle and writes it in the next, on the
       register files as on the banks.
     - bench run ``bistreport``, round ``adjacent`` (failed before the fix); passes
   * - T2
     - A bank whose chip enable is held high reads its last row in every idle cycle. No output
       changes, so the slice's mutant run could not see it, but every level pays its power and
       the IR sign-off takes that activity.
     - minor
     - The specification states when a bank's enable may be high, as two rules at the bank's
       pins: no row read before its first write, and no row read in two cycles running, and a
       third that binds every access at a bank's pins to a command at its slice's ports.
     - checker in the bank model, on every bank of every slice in every bench run, and access
       check bound into every slice by the own checks, in every run from every start on the
       RTL and the routed netlists; both pass, and fail on the held enable, a spurious read and
       write, a wrong row and a lost read
   * - T3
     - A corrupted ``next`` that names a row of the pointer macros that no write has reached is
       checked against that row's power-up value. If it equals the head's address (1 in 1,024),
       the check passes and the queue sends a cell that is not its own.
     - minor
     - None in this design, for the reason given for M1. The simulation model of the pointer
       macros gives unwritten rows a random power-up value, as silicon does.
     - open; the bench's ``repair`` and ``failure`` runs pass from unknown, zero and random
       starts
