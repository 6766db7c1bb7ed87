Kavieng-QM interface
====================

Kavieng-QM is the shared-buffer queue manager of one switch port group. It takes cells from eight
ingress ports, holds them in a buffer of 1,024 cells as 32 queues (four classes for each of eight
outputs) and sends them to eight egress ports. This note gives what is seen at the ports and the
registers of ``qm_top`` in revision 0x05, which is release 1.7. All timing is in cycles of
``clk`` (937.5 MHz) unless ``reg_clk`` is named.

Ports
-----

Vectors are packed. ``rx_data[p]`` is the 64-bit beat of port ``p``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - main reset, active low, asynchronous to ``clk`` at the pin
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 125 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low
   * - ``rx_data``
     - in
     - 8 x 64
     - ingress beat of each port
   * - ``rx_valid``
     - in
     - 8
     - ingress beat present
   * - ``rx_first``
     - in
     - 8
     - ingress beat is the first of a cell
   * - ``rx_dest``
     - in
     - 8 x 3
     - output of the cell, read on its first beat
   * - ``rx_class``
     - in
     - 8 x 2
     - class of the cell (0 is the highest priority), read on its first beat
   * - ``rx_ready``
     - out
     - 8
     - the port takes a beat at the next rising edge
   * - ``tx_data``
     - out
     - 8 x 64
     - egress beat of each port
   * - ``tx_valid``
     - out
     - 8
     - egress beat present
   * - ``tx_first``
     - out
     - 8
     - egress beat is the first of a cell
   * - ``tx_class``
     - out
     - 8 x 2
     - class of the cell being sent, steady over its eight beats
   * - ``tx_credit``
     - in
     - 8
     - one credit returned per cycle in which it is high
   * - ``reg_req``
     - in
     - 1
     - register request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - byte address, a multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 58
     - scan chain inputs, bit ``12*s+c`` is chain ``c`` of slice ``s``, bits 48 to 57 the top's
       chains, bit 57 the register port's
   * - ``scan_out``
     - out
     - 58
     - scan chain outputs, numbered as ``scan_in``

Ingress
-------

A cell is eight beats of 64 bits. A beat moves on a rising edge of ``clk`` at which both
``rx_valid[p]`` and ``rx_ready[p]`` are high. ``rx_first[p]`` is high on the first beat of each
cell and low on the other seven. ``rx_dest[p]`` and ``rx_class[p]`` are read on the first beat
only. The sender may leave gaps between beats (``rx_valid`` low). ``rx_ready`` is a registered
output and does not depend on ``rx_valid`` or ``rx_first`` in the same cycle.

Framing:

- A beat without ``rx_first`` where a first beat is expected is dropped. This happens after a
  main reset that cut a cell, and the port then resynchronizes on the next first beat.
- A beat with ``rx_first`` after one to seven beats of a cell drops the part received and starts
  a new cell.

``rx_ready[p]`` falls before the first beat of a cell when the port's staging holds
``STAGE_DEPTH`` cells (3, set in ``qm_pkg``), and when traffic is disabled (``CONTROL.TRAFFIC_ENABLE`` is
0). Once the first beat of a cell has moved, ``rx_ready[p]`` stays high until its eighth beat
has moved. A cell whose eighth beat has moved is accepted.

The queue of a cell is ``q = 4*dest + class``. An accepted cell is dropped, and counted in
``DROP_COUNT``, when its queue is in the failed state as the cell leaves staging.

Each output has 32 buffer rows reserved, and the other 768 rows are shared. A staged cell for
output ``o`` is written when ``o`` holds fewer than 32 rows or a shared row is free. Otherwise it
waits in staging, the cells behind it on that input wait too, and that input's ``rx_ready`` falls
once its staging is full. Inputs sending to other outputs keep moving. Outputs that hold all their
reserved rows and have cells waiting take the shared rows that come free in turn.

Egress
------

A cell leaves as eight beats in eight consecutive cycles with ``tx_valid[p]`` high,
``tx_first[p]`` high on the first, and ``tx_class[p]`` steady. Two cells can follow each other
with no gap. Egress has no ready signal. Flow control is by credits:

- The credit count of each output is 0 after a main reset.
- Each rising edge at which ``tx_credit[p]`` is high adds one credit, up to 63. A credit above 63
  is ignored and sets ``STATUS.CREDIT_OVERFLOW``.
- A cell takes one credit when it is scheduled, before its first beat. A credit at the edge at
  which a pick takes one from 63 is counted.
- The receiver gives one credit for each free cell buffer, so after every main reset it must
  announce all its free buffers again, from the edge given under "Resets".
- A main reset can cut a cell short (``tx_valid`` falls before the eighth beat). The receiver
  must drop such a cell.

Ordering and integrity
----------------------

Every accepted cell that is not dropped for a failed queue leaves once, on output ``dest``, with
its class and the data of all eight beats, unless a main reset or a reinitialization clears the
buffer first. Cells of one queue that came in on one input leave in the order in which they were
accepted. That holds across a repaired link fault too. Cells of one queue from different inputs
may be written in another order than they completed, because the write arbiter takes inputs by
round robin and one input can wait behind a cell held by its output's reservation. Inputs that
wait for rows of one output take the rows it frees in turn.

When an output is scheduled it takes the lowest class that has a linked cell. A cell is linked
into its queue within 12 cycles of its last beat while rows are available. An output is scheduled
only while one of its ``STAGE_DEPTH`` egress slots is free, and a scheduled cell's first beat
follows the pick by 6 cycles, or later when cells scheduled before it are still ahead of it, which
at ``STAGE_DEPTH`` 3 can add 16 cycles. A cell of class ``c`` that starts on output ``o`` at edge
``T`` was therefore scheduled at or after ``T - 6 - 8*(STAGE_DEPTH - 1)``, and a testbench can flag
it while a lower-class cell for ``o``, whose last beat moved at or before
``T - 8*STAGE_DEPTH - 12``, is still waiting (``T - 36`` at ``STAGE_DEPTH`` 3).

Cells of different queues, and of different outputs, have no set order.

Throughput and latency
----------------------

The buffer writes one cell and reads one cell in every cycle. With every input sending
back-to-back cells to its own output and every credit returned at once, at least 998 cells leave
in every 1,000 cycles once the pipeline is full.

With the buffer empty and a credit available, the receiver samples the first beat of a lone cell,
with ``tx_first`` high, at edge ``t + 14`` or earlier, where ``t`` is the edge at which the cell's
last beat moved in. Cells that complete at the same edge are written one a cycle, and each later
one takes a cycle more when they go to different outputs.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. Every input is sampled on the rising
edge of ``reg_clk``.

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. They stay
   steady until ``reg_ack`` is high.
2. The block performs the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
   while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master raises ``reg_req`` again only after it has seen
   ``reg_ack`` low.

Outside reset, ``reg_ack`` rises within 16 ``reg_clk`` cycles of ``reg_req``. Every address
acknowledges. Unmapped addresses read as 0 and ignore writes. Register accesses are served
during BIST and reinitialization.

Resets
------

Both resets are synchronized inside the block by two flip-flops, so each takes effect two rising
edges of its own clock after the pin changes, and ends two edges after the pin rises. Hold each
reset low for at least four cycles of its clock.

Main reset (``rst_n`` alone):

- From the third rising edge of ``clk`` after ``rst_n`` falls, ``rx_ready`` and ``tx_valid`` are
  low and ``tx_credit`` is ignored. ``rx_ready`` and ``tx_valid`` stay low until ``rst_n`` has
  been high for two edges, and ``tx_credit`` is counted from the third rising edge after
  ``rst_n`` rises.
- Every queue, staged cell, egress cell, credit count, BIST result and register returns to its
  reset value. The buffer is empty afterwards, and no reinitialization is needed.
- From the fourth rising edge of ``reg_clk`` after ``rst_n`` falls at the latest, until 33
  ``clk`` cycles and two ``reg_clk`` edges after the main domain has left reset, ``reg_ack`` is
  low and no request is passed on. The 32-cycle hold-off after the reset makes the register side
  see even a four-cycle main reset, which is shorter than one ``reg_clk`` period.
  A request that is still pending then (``reg_req`` high and ``reg_ack`` low) is performed once,
  on the registers as they are after the reset. A write performed before the reset is lost with
  it. A read acknowledged just before the reset keeps its data.

Register port reset (``reg_rst_n`` alone):

- From the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls, until it has been high
  for two edges, ``reg_ack`` is low and requests are ignored.
- An access that has already reached the main domain completes there, and its acknowledge is
  discarded. The register side takes a new request only once it has seen the main side's
  acknowledge low.
- Traffic, queues and registers are not affected.

An access in the first cycle after either reset ends is served normally.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B514D05
     - bits 31:8 block identifier 0x4B514D, bits 7:0 ``REVISION``
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``TRAFFIC_ENABLE``
   * - 0x0008
     - ``COMMAND``
     - WO
     - 
     - bit 0 ``REINIT``, reads as 0
   * - 0x000C
     - ``STATUS``
     - RO
     - 0x2
     - bits below
   * - 0x0010
     - ``QUEUE_FAILED``
     - RO
     - 0
     - bit ``q`` set while queue ``q`` is failed
   * - 0x0014
     - ``QUEUE_REPAIR``
     - RO
     - 0
     - bit ``q`` set while queue ``q`` is under repair
   * - 0x0018
     - ``DROP_COUNT``
     - RO
     - 0
     - cells dropped for failed queues, saturating
   * - 0x001C
     - ``REPAIR_COUNT``
     - RO
     - 0
     - link faults repaired, saturating
   * - 0x0020
     - ``BUFFER_USED``
     - RO
     - 0
     - rows in use, 0 to 1,024
   * - 0x0100 + 4i
     - ``BIST[i]``
     - RW
     - 0
     - BIST of macro ``i``, 0 to 23
   * - 0x0200 + 4q
     - ``QUEUE[q]``
     - RO
     - 0
     - bits 10:0 cell count, bits 17:16 state (0 normal, 1 repair, 2 failed)
   * - 0x0300 + 4o
     - ``CREDIT[o]``
     - RO
     - 0
     - credits held for output ``o``, 0 to 63

Bits not listed read as 0 and ignore writes.

``REVISION`` is 0x05. Each of its bits is driven by one of a pair of tie cells, so that a change
in metal alone can set any revision (Kavieng-QM specification, "Spare cells"). Earlier revisions
are listed under "Revisions" below.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``REINIT_BUSY``
     - a reinitialization is waiting for the pipelines or clearing
   * - 1
     - ``IDLE``
     - no cell in staging (counted from its first beat), buffer or egress, and nothing in flight
   * - 2
     - ``BIST_BUSY``
     - some macro's BIST runs
   * - 3
     - ``REINIT_REFUSED``
     - sticky, a reinitialization was refused; cleared by an accepted one
   * - 4
     - ``BIST_REFUSED``
     - sticky, a BIST start was refused; cleared by an accepted start
   * - 5
     - ``CREDIT_OVERFLOW``
     - sticky, a credit above 63 was ignored
   * - 6
     - ``QUEUE_FAILED``
     - some queue is failed
   * - 7
     - ``REINIT_REQUIRED``
     - set by a BIST start and by a queue failure, cleared by a completed reinitialization
   * - 8
     - ``ENABLE_REFUSED``
     - sticky, ``TRAFFIC_ENABLE`` was written 1 while ``REINIT_REQUIRED`` was set
   * - 9
     - ``DROP_SEEN``
     - a cell was dropped for a failed queue since the last main reset or completed
       reinitialization

Sticky bits clear only as stated and on a main reset. No register clears on a read.

``DROP_SEEN`` is set by exactly the drops that count in ``DROP_COUNT`` and cleared when the
counter is, so it reads 1 exactly when ``DROP_COUNT`` is not 0. Software can poll ``STATUS`` and
read the counter only when the bit is set. A drop in the cycle that completes a reinitialization
leaves both at 0.

Traffic enable
--------------

``CONTROL.TRAFFIC_ENABLE`` is 1 after a main reset. Writing 0 stops new cells at the ingress
ports: a cell whose first beat has moved is still taken whole. Staged cells are still written,
and queues keep draining to outputs that have credits. Writing 1 is refused while
``REINIT_REQUIRED`` is set (the bit stays 0 and ``ENABLE_REFUSED`` is set).

Reinitialization
----------------

Writing 1 to ``COMMAND.REINIT`` empties the buffer and clears the queue table and all
allocation state. It is refused (``REINIT_REFUSED``) while traffic is enabled or any BIST runs.
Once accepted, ``REINIT_BUSY`` is set, no further queue is scheduled and no staged cell is
written. The block waits until every write, link update, read, dequeue check and free in flight
has finished, then clears every queue, count, state, the free lists, the never-used counters,
``QUEUE_FAILED``, ``QUEUE_REPAIR``, ``DROP_COUNT`` and ``DROP_SEEN``, and clears ``REINIT_BUSY``
and ``REINIT_REQUIRED``. Cells still queued in the buffer are lost. Cells in ingress staging are
kept and written afterwards. A cell already scheduled into an egress slot is sent. Credits and the
``BIST[i]`` results are kept.

A reinitialization is required after BIST and after a queue has failed, before traffic is
enabled again.

Memory BIST
-----------

Each of the 24 macros has its own BIST register and runs March C- with a solid and a checkerboard
background at the full clock rate. Macro ``i = 4*s + b`` is bank ``b`` of slice ``s`` (0 to 15).
16 and 17 hold ``next`` for addresses 0 to 511 and 512 to 1,023, 18 and 19 hold ``prev`` likewise,
and 20 to 23 are the free lists of banks 0 to 3.

``BIST[i]`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - access
     - meaning
   * - 0
     - ``START`` / ``BUSY``
     - W / R
     - writing 1 starts the test; reads 1 while it runs
   * - 1
     - ``DONE``
     - R
     - the last test finished
   * - 2
     - ``FAIL``
     - R
     - the last test found a mismatch
   * - 15:8
     - ``FAIL_ROW``
     - R
     - macro row of the first mismatch, 0 when ``FAIL`` is 0

A start is accepted only with ``TRAFFIC_ENABLE`` at 0, ``IDLE`` at 1 and no reinitialization
busy. Otherwise it is refused (``BIST_REFUSED``) and the register keeps its contents. An
accepted start clears ``DONE``, ``FAIL`` and ``FAIL_ROW`` and sets ``REINIT_REQUIRED``. Any
number of macros may run together. A test takes at most 6,000 cycles on a 256-row bank, 3,000 on
a 128-row pointer macro and 1,500 on a 64-row free-list macro. Writing 1 to ``START`` while that
macro's test runs has no effect.

A data bank's test (macros 0 to 15) that finds a mismatch stops early. The engine ends the test
within 6 cycles of the read that mismatched, and ``BIST[i]`` shows the end two cycles later:
``DONE`` and ``FAIL`` are set, ``BUSY`` is clear and ``FAIL_ROW`` is the row of the first
mismatch. The bank is then back on the functional path, and a new start is accepted at once. A
testbench can rely on the result within 64 cycles of the mismatching read and on no access of the
bank after that. A passing bank test runs as in revision 0x01, cycle for cycle, and the tests of
the pointer and free-list macros (16 to 23) always run to their end.

A BIST run is the sequence of register accesses below. Steps 3 and 5 are made for each macro
under test, and all starts may be written before the first result is read. The last read of step
5 gives the result: 0x00000002 for a macro that passes, and 0x0000RR06 for one that fails, where
RR is ``FAIL_ROW``. For a failing data bank step 5 ends early, with the result that the full test
would give.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - address
     - data
     - until
   * - 1
     - write
     - 0x0004 ``CONTROL``
     - 0
     -
   * - 2
     - read, repeated
     - 0x000C ``STATUS``
     -
     - ``IDLE`` is 1
   * - 3
     - write
     - 0x0100 + 4i ``BIST[i]``
     - 1
     -
   * - 4
     - read
     - 0x000C ``STATUS``
     -
     - ``BIST_REFUSED`` is 0, so every start was accepted
   * - 5
     - read, repeated
     - 0x0100 + 4i ``BIST[i]``
     -
     - ``BUSY`` is 0 and ``DONE`` is 1
   * - 6
     - write
     - 0x0008 ``COMMAND``
     - 1
     -
   * - 7
     - read, repeated
     - 0x000C ``STATUS``
     -
     - ``REINIT_BUSY`` is 0
   * - 8
     - write
     - 0x0004 ``CONTROL``
     - 1
     -

BIST report
~~~~~~~~~~~

The testbench's ``bistreport`` test runs this sequence on the RTL and on the netlists and prints
one line for each result it reads. A line starts with ``BIST-REPORT`` and the name of its round,
followed by fields ``name=value`` separated by blanks, and ends with ``pass``, or ``FAIL`` when
the register differs from what the planted fault gives. The test fails on any ``FAIL``. A bank
test that stops early reports the same ``FAIL_ROW`` as a full one, so the lines are those of
revision 0x01.

.. list-table::
   :header-rows: 1

   * - round
     - macros run
     - lines
   * - ``macro``
     - all 24 with no fault, then each macro with a stuck bit of its own
     - one for each macro, in index order
   * - ``pair``
     - all 24 in one run, with a stuck bit in bank 1 of slice 2 (9) and in free list 1 (21)
     - one for each of the two, then the list of failing macros
   * - ``slice``
     - bank 3 of the four slices (3, 7, 11, 15), with bit 127 of slice 2's bank stuck at 0
     - one for macro 11, then the list of failing macros
   * - ``together``
     - all 24 in one run, with faults present at the same time: two stuck bits in bank 2 of
       slice 1 (6), one in banks 0 and 3 of slice 2 (8, 11), bit 45 of bank 1 in slices 0 and
       3 (1, 13), bank 3 of slice 3 (15) with a ``next`` macro (16) and free list 3 (23), and
       an inversion coupling fault in a ``prev`` macro (19)
     - one for each faulty macro, then the list of failing macros
   * - ``coupling``
     - all 24 in one run, with an idempotent coupling fault whose aggressor row lies above its
       victim in bank 0 of slice 0 (0), a ``next`` macro (17) and free list 0 (20)
     - as ``together``
   * - ``adjacent``
     - all 24 in one run, with an idempotent coupling fault between adjacent rows in a
       ``prev`` macro (18), free list 1 (21) and bank 2 of slice 0 (2)
     - as ``together``
   * - ``summary``
     -
     - one line with the number of ``FAIL`` lines

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``index``
     - macro index ``i``, two digits
   * - ``level``
     - ``slice0`` to ``slice3``, or ``top``
   * - ``instance``
     - RTL instance of the macro below ``qm_top``
   * - ``clean``
     - ``BIST[i]`` after the run with no fault, in hex
   * - ``planted``
     - row, bit and value of the stuck bit; for a coupling fault the victim's row, bit and value
       (``~`` for an inversion), then ``<`` and the aggressor's row, bit and written value
   * - ``fault``, ``result``
     - ``BIST[i]`` after the run with the stuck bit, in hex
   * - ``row``
     - ``FAIL_ROW`` of that read, in decimal
   * - ``started``, ``failing``, ``expected``
     - macros run (a count or a list), macros whose ``FAIL`` bit is set, and macros with a fault
   * - ``macros``, ``wrong``
     - macros in the table, and lines that end in ``FAIL``

For example, macro 5 with bit 22 of row 190 stuck at 0:

.. code-block:: text

   BIST-REPORT macro index=05 level=slice1 instance=u_slice1.u_bank1.u_macro                       clean=00000002 planted=190/22/0 fault=0000be06 row=190 pass

A stuck bit is read against both values within the first three March elements, a quarter of the
test's operations. The ``macro`` and ``pair`` rounds move a single stuck bit from macro to macro
a quarter of a time limit after each start. In the ``together``, ``coupling`` and ``adjacent``
rounds every fault is present from the first start to the last result. A coupling fault whose
aggressor lies above its victim is found only by a descending element, and one between adjacent
rows only if each element reads a row after the write to the row before it has landed.

Link faults
-----------

Each dequeue checks that the ``prev`` entry of the queue's second cell names its head. On a
mismatch the queue is walked back from its tail, one cell per cycle, and repaired, and its cells
then leave in their original order. Other outputs keep moving during the walk. While a queue is
under repair (``QUEUE_REPAIR``) its new cells are appended as usual. When two faults make a queue
unrepairable, the queue enters the failed state: ``QUEUE_FAILED`` and ``STATUS.QUEUE_FAILED`` are
set, it sends no more cells, new cells for it are dropped and counted, and the other queues keep
running. A reinitialization restores it.

Pointer writes follow a fixed rule that the testbench's fault injection can count on. An enqueue
onto a queue whose count is not 0 writes one ``next`` entry (the old tail's) and one ``prev``
entry (the new cell's). An enqueue onto a queue whose count is 0 writes neither, and that
includes a queue whose last cell has been scheduled but not yet sent. A repair of a ``prev``
fault writes one ``prev`` entry. Nothing else writes the pointer macros outside BIST. A write
can wait in a pointer macro's write buffer while its row is read, so entry writes can reach the
macro in another order than their enqueues under read traffic. Functional writes set the mask
of bits 9 to 0 of each entry only, and bits 15 to 10 are never read.

The check cannot see every ``next`` fault. A corrupted ``next`` entry of cell X that names a cell
Y whose stale ``prev`` entry already names X passes the check, and the queue then sends a cell
that is not its own. This needs ``prev[Y] == X`` left over from an earlier use of Y, so it is
rare in traffic but likelier right after BIST, which leaves one background in every entry.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - enqueue and dequeue of one queue in one cycle
     - both take effect; a new cell of a queue whose last cell is leaving becomes its head
   * - two dequeues of one queue
     - at most one every other cycle; cells leave in order
   * - enqueue to a queue under repair
     - appended to its tail and repaired in order with it
   * - a dequeue that needs the ``prev`` macro that a repair walk is reading
     - retried later; the cell is not lost or repeated
   * - a cell to a failed queue
     - dropped and counted
   * - write and read of one bank in one cycle
     - never issued; writes go to another bank
   * - a freed row and a new write
     - the row can be written again in the cycle after its read
   * - register access during a main reset
     - held until the reset ends, then performed once
   * - register access during BIST or reinitialization
     - served
   * - BIST start with traffic enabled, the block not idle, or a reinitialization busy
     - refused, ``BIST_REFUSED``
   * - reinitialization with traffic enabled or a BIST running
     - refused, ``REINIT_REFUSED``
   * - reinitialization with dequeues, writes or frees in flight
     - waits until they finish, then clears
   * - reinitialization written while one is busy
     - accepted under the same rules; the clear runs again
   * - ``TRAFFIC_ENABLE`` written 1 with ``REINIT_REQUIRED`` set
     - refused, ``ENABLE_REFUSED``
   * - two BIST starts of one macro
     - the second, while the first runs, has no effect
   * - BIST start of a data bank whose test stopped at a mismatch
     - accepted at once, under the rules of any start

Testbench fault injection
-------------------------

The macro models read the package ``qm_fault_pkg``, which the testbench sets. A model's
macro index follows the BIST numbering.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``stuck_macro``
     - index of the macro with a stuck bit, -1 for none
   * - ``stuck_row``, ``stuck_bit``, ``stuck_value``
     - that bit of that row always reads ``stuck_value``, in BIST and in functional reads
   * - ``link_kind``
     - 0 none, 1 a ``next`` fault, 2 a ``prev`` fault
   * - ``link_victim``
     - ordinal (from 1) of the entry write, counted in ``next_writes`` or ``prev_writes``, whose
       entry is corrupted
   * - ``link_source``
     - 0: the victim write stores its value XOR ``link_xor``. Greater than ``link_victim``: when
       that write happens, the victim's entry is overwritten with the value it writes
   * - ``link_xor``
     - 10-bit mask for ``link_source`` 0
   * - ``next_writes``, ``prev_writes``
     - entry writes to the ``next`` and ``prev`` macros (a 16-bit entry with any mask bit set;
       writes with all 64 mask bits set are BIST writes and are not counted); the testbench may
       clear them with ``clear_counters()``
   * - ``collisions``
     - reads of a row in the cycle in which it is written; every such read returns X and must
       never be used, so the testbench checks that this stays 0

Revisions
---------

Revision 0x01 is release 1.3. Revision 0x02, release 1.4, was made from it in metal alone.
Revision 0x03, release 1.5, is laid out anew from RTL that holds revision 0x02's changes and a
first change of the write arbiter's order. Revision 0x04, release 1.6, is laid out anew with the
arbiter's order kept by output and by shared row ("Ingress", "Ordering and integrity"). Revision
0x05, release 1.7, is laid out anew with an arbiter whose order over outputs keeps the place of an
output that waits at its last reserved row or at the last free shared row. The ports, their timing
and every register not listed below are the same in all five, and the reset value of ``STATUS``
stays 0x2.

.. list-table::
   :header-rows: 1

   * - register, field or rule
     - revision 0x01
     - revision 0x02
     - revision 0x03
     - revision 0x04
     - revision 0x05
   * - ``ID``
     - 0x4B514D01
     - 0x4B514D02
     - 0x4B514D03
     - 0x4B514D04
     - 0x4B514D05
   * - ``STATUS`` bit 9, ``DROP_SEEN`` (RO)
     - reads 0
     - reads 1 exactly when ``DROP_COUNT`` is not 0
     - as revision 0x02
     - as revision 0x02
     - as revision 0x02
   * - ``BIST[i]`` of a data bank (i = 0 to 15), a test that finds a mismatch
     - runs to its end
     - stops early with the same result and frees the bank for a new start
     - as revision 0x02
     - as revision 0x02
     - as revision 0x02
   * - ``BIST[i]`` of the other macros (i = 16 to 23), and every passing test
     - as specified
     - unchanged, cycle for cycle
     - unchanged, cycle for cycle
     - unchanged, cycle for cycle
     - unchanged, cycle for cycle
   * - inputs that wait for rows of one output ("Ordering and integrity")
     - the input after one that writes alone between those rows can take nearly all of them
     - as revision 0x01
     - take them in turn while one other input writes alone between those rows, but the inputs
       after two that write at the same edges can take nearly all of them
     - take the rows it frees in turn
     - as revision 0x04
   * - outputs that hold all their reserved rows ("Ingress")
     - one of them can take nearly all the shared rows that come free
     - as revision 0x01
     - as revision 0x01
     - take the shared rows that come free in turn
     - as revision 0x04
   * - an output at its last reserved row while six other outputs write on fixed edges
       ("Ordering and integrity")
     - can wait without end
     - as revision 0x01
     - takes it
     - can wait without end
     - takes it
   * - an output that holds all its reserved rows as one shared row comes free, while six other
       outputs write on fixed edges ("Ingress")
     - can wait without end
     - as revision 0x01
     - takes it
     - can wait without end
     - takes it
