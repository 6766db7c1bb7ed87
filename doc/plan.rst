Kavieng-QM specification
========================

Kavieng-QM is the shared-buffer queue manager of a switch port group. It serves eight ingress and
eight egress ports of 50 Gb/s, each moving a 64-byte cell as eight 64-bit beats, and holds up to
1,024 cells in 32 doubly linked queues (four classes for each output). It writes one cell into the
buffer and reads one out in every cycle of a 937.5 MHz clock, in ASAP7. Memory BIST covers all 24
macros and full scan covers both levels. What is seen at the ports and registers is specified in
the interface note (doc/interface.rst). This note gives the design behind it.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - cell rate per port
     - 97.66 Mcells/s
     - 50 Gb/s over 512 bits
   * - cell rate of the block
     - 781.25 Mcells/s
     - eight ports
   * - main clock
     - 937.5 MHz, 1,066.7 ps
     - 1.2 times the cell rate, one write and one read per cycle
   * - port load at line rate
     - 833 beats in 1,000 cycles
     - 781.25 / 937.5
   * - buffer
     - 1,024 cells, 64 KiB
     - 4 slices x 4 banks x 256 rows x 128 bits
   * - pointer memory
     - 2 x 1,024 entries of 16 bits
     - four 128x64 macros, four entries a row
   * - free lists
     - 4 x 256 rows of 8 bits
     - four 64x64 macros, eight rows a word, half of each used
   * - queues
     - 32
     - ``q = 4*dest + class``
   * - staging per slice
     - 6,144 flip-flops at ``STAGE_DEPTH`` 3
     - 8 ports x 3 cells x 128 bits x 2 directions
   * - row reservation
     - 32 per output, 768 shared
     - one output without credits cannot take more than 800 rows

Cell counts
~~~~~~~~~~~

We plan about 14,200 cells for a slice and 33,000 for the top, or about 90,000 for the block with
its four slices. These are the first synthesized counts at ``STAGE_DEPTH`` 3, 14,176 and 33,009
standard cells with the macros counted apart. The requirements estimated 24,000, 16,000 and
112,000. The cell settings locked for sign-off are ceilings at twice the planned sizes, 28,000 for
the slice and 66,000 for the top.

The slice is mostly staging. The top is mostly the state of the linked lists and free lists, which
is held in flip-flops and updated in every cycle. Block counts below are rounded and come from a
synthesis with the modules kept, which lands 0.5% above the flat count (``runs/sizing.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - block
     - cells
     - derivation
   * - slice
     - ingress and egress staging
     - 9,300
     - 6,144 staging flip-flops, the input, delay and output registers of 128 bits
   * - slice
     - BIST and bank wrappers
     - 2,400
     - four March C- engines of 128 bits, the BIST mux of each bank
   * - slice
     - write select, read path, clock gates
     - 2,500
     - one of 24 staged parts to the banks, 217 clock gates
   * - top
     - queue table
     - 6,500
     - 32 queues x 43 bits in flip-flops, with each queue's count and pointer updates
   * - top
     - head-pointer loop, pointer write buffers, repair
     - 6,900
     - 32-way selects of the table, two buffered rows for each pointer macro
   * - top
     - free lists
     - 6,100
     - four 64-bit words in flip-flops for each bank, next state for both values of the pop
   * - top
     - BIST
     - 3,300
     - eight March C- engines of 64 bits, the BIST mux of each register file
   * - top
     - cell control
     - 6,300
     - staging control of eight inputs, credits and slots of eight outputs, write arbiter,
       reservation
   * - top
     - register map, register port, command copies
     - 2,600
     - 178 flip-flops in each of four command copies
   * - top
     - between modules
     - 1,600
     - mostly inverters behind flip-flops, which have only an inverted output

Levels and clocks
-----------------

The slice ``qm_slice`` is hardened once and placed four times (``u_slice0`` to ``u_slice3``).
The top ``qm_top`` holds the queue manager, its eight macros, the register port and the four
slices. The main clock ``clk`` serves everything but the register side of the register port,
which runs on ``reg_clk`` (125 MHz, asynchronous). In the ``scan_shift`` mode both clocks run at
10 ns. The ``mbist`` mode is the functional clocking with the march engines running.

Data flow
---------

The buffer is bit-sliced. Slice ``s`` receives bits ``[16s+15:16s]`` of every port's beat, so
eight beats give it one 128-bit part of each cell. It stores the part in one of its four banks
(single-port 256x128 macros). A cell address is 10 bits, bank in ``[9:8]`` and row in ``[7:0]``,
and a cell takes the same bank and row in every slice. The slices act only on commands from the
top and keep no state of their own apart from BIST.

Commands
~~~~~~~~

The top's cell control (``qm_core``) drives one set of command fields in each cycle. Each slice
has its own copy of the top's command registers (``u_cmd0`` to ``u_cmd3``), placed above that
slice's pins, and the slice registers every command again on entry. A field driven in cycle E is
taken by the top's copy at edge E+1, by the slice at E+2, and acts at edge E+3.

.. list-table::
   :header-rows: 1

   * - command
     - fields
     - action at E+3
   * - capture
     - per port: enable, slot, beat
     - staging ``[port][slot]`` takes the beat's 16 bits
   * - write
     - port, slot, bank, row
     - the bank samples the staged part
   * - read
     - bank, row, egress port, egress slot
     - the bank samples the address
   * - load
     - enable
     - the egress slot of the read two cycles earlier takes the read data register
   * - send
     - per port: enable, slot, beat
     - ``tx_data`` of the port takes the beat

Write and read commands have the same depth, so a bank sees them in the order of issue, and a
freed row can be written again in the cycle after its read.

Ingress
~~~~~~~

Each slice registers ``rx_data`` at its south edge and delays it by two more registers. The top
samples ``rx_valid``, ``rx_first``, ``rx_dest`` and ``rx_class`` at the same edge (E0) and drives
the capture field in the cycle after, so staging takes the beat at E0+3, when it leaves the second
delay register. Framing follows ``rx_first``. ``rx_ready`` is registered and gives a port a
staging slot before its first beat.

Write
~~~~~

A round-robin arbiter picks one port with a complete staged cell in each cycle. The cell's queue
is checked (a failed queue drops it) and its output's reservation (32 rows, then the shared pool).
A port asks only while its output may take a row. The admission flags are registered, and they
count a write in the current cycle for every output allowed in it, so an output at its last
reserved row, or at the last free shared row, that asks and is not written cannot ask in the next
cycle. It asks in alternate cycles for as long as it waits. The arbiter keeps three kinds of
round-robin start:

- Each output orders the ports whose cell goes to it from a start of its own, which moves past
  the port taken at each write to that output. Ports that wait for one output ask together, so
  they take the rows that it frees in turn.
- The outputs with a port asking are ordered from a start over the outputs, which moves past the
  output it gives at each write. An output that asked in the last cycle and was not written
  counts as asking for this start, so at a write the start stops at it instead of passing it.
  The start thus never passes an output that waits with a reserved row, which no other output can
  take, and it comes to that output once each output ahead of it has had its turn or stopped
  asking.
- When that output holds all its reserved rows, the write takes a shared row, and the output
  that gets it is the next, from a third start, of those that hold all their reserved rows and
  have a port asking. That start moves only at writes of shared rows. These outputs share the
  pool's flag, so each of them with a cell staged asks at every such write, and they take the
  shared rows that come free in turn.

The top allocates a row in a bank that the read of the same cycle does not use and that has a
free row, taking the fullest free list among the allowed banks, ties by rotation. The write
command and the enqueue into the queue table leave in the same cycle, one cycle after the last
beat's capture field.

Read
~~~~

The scheduler picks one queue per cycle. It uses strict priority by class inside an output
(class 0 first) and round robin across outputs. An output is eligible when it has a credit, a
free egress slot, a non-empty queue that is not under repair or failed, and was not picked in the
cycle before. The pick takes the cell from the queue's count and a credit and an egress slot from
the output, and a squash gives them back, so eligibility always counts the dequeues in flight.
The read command for the head leaves in the cycle after the pick. The dequeue's check ends two
cycles after the pick. A confirmed dequeue issues the load and frees the row, and the send fields
follow from the next cycle, eight beats in eight cycles.

Egress
~~~~~~

Each output holds a credit count (0 after reset, at most 63) and ``STAGE_DEPTH`` egress slots.
The top drives ``tx_valid``, ``tx_first`` and ``tx_class`` from registers timed to change at the
same edge as the slices' ``tx_data`` of the same beat.

Bank access
~~~~~~~~~~~

A bank is a single-port ``fakeram_256x128``, and a slice keeps a cell's part in one whole row, so
one access writes a cell and one access reads it. The bank's chip enable (``ce_in``) is high only
in a cycle in which the bank takes a write command (``we_in`` high, a newly allocated row), takes
a read command (``we_in`` low, the head of a pick), or is accessed by its own March engine. In
every other cycle it is low, because an idle access still costs the macro's read energy and
changes the activity on which power and static IR drop are signed off.

Legal traffic reaches a bank as follows:

- A cell is written once, into one row of one bank, the same row and bank in every slice. Its
  beats are not spread over banks.
- A read is issued for every pick, before the dequeue's check. A squashed or retried dequeue and
  a cancelled pick have already read their row, and the cell is read again when it is picked
  again, so a row can be read any number of times between two writes. Two reads of one row are
  at least two cycles apart (a squashed dequeue and the pick of its queue that the squash
  cancels).
- A slice writes at most one bank and reads at most one other bank in a cycle. A freed row can be
  written in the cycle after its last read.
- The repair walk reads only the pointer macros, never a bank.
- March C- reads a row at most once between two writes of it. Several banks may run their tests
  together, and only while traffic is disabled and the block is idle.

Two consequences can be tested at the pins of every bank. They hold in functional operation
(``scan_en`` low) from the fourth edge after the main reset pin falls, while every pointer is
intact.

.. list-table::
   :header-rows: 1

   * - rule at the bank's pins
     - reason
   * - no row is read (``ce_in`` high, ``we_in`` low) before its first write
     - a pick names a linked cell, whose write reached the bank at least three cycles before the
       read, and BIST writes every row before it reads one
   * - no row is read in two consecutive cycles
     - no output is picked in two cycles running, two queues never share a head, and a row is
       read again two cycles later at the earliest

A link fault can break both. The pick that a failed check cancels reads the address held in the
corrupted ``next`` entry, which can name any row, one never written or the head that another
output reads in the next cycle among them. Its data are never loaded. The bank model checks
both rules on every bank in every testbench run, except while the testbench has a link fault
armed.

A third rule binds the slice to its command ports, and holds under link faults too: every
access at a data bank's pins is the command that its slice took at ``cmd_wr_*`` or ``cmd_rd_*``
at the edge before, with its write strobe and row, every such command reaches its bank at the
next edge, and no command writes and reads one bank at the same edge. It does not bind a bank
from its ``cmd_bist_start`` until four edges after its ``sts_bist_busy`` falls, while its March
engine drives it. The own checks bind a check of it (``bank_access_check``) into every slice in
every testbench run, from every start, on the RTL and the routed netlists, in functional
operation from the sixteenth edge of the run, so that a spurious read of a written row and a
spurious write are seen too. The sign-off testbench does not carry it, since it may not reach
inside the design.

Queue table and link repair
---------------------------

Each queue has ``ra1`` (head), ``ra2`` (second cell), ``tail``, a count of 11 bits and a state
(normal, repair, failed). The count holds the cells not yet scheduled, so the cells in the list are
the count plus the dequeues of two or more cells still in flight. Pointer memory holds ``next``
and ``prev`` for all 1,024 addresses in four 128x64 macros. Address bit 9 picks the macro, bits
8 to 2 the row and bits 1 to 0 the 16-bit entry, which holds the pointer in bits 9 to 0. A single
entry is written with the write mask of its ten bits.

Dequeue
~~~~~~~

The scheduler chooses in cycle P-1 and the pick is registered at edge P, together with the head
address ``pick_addr`` (taken from the write-back of the queue's previous dequeue when that lands
at the same edge). Every pick takes one from the count.

.. list-table::
   :header-rows: 1

   * - cycle or edge
     - action
   * - cycle P-1
     - choose among normal queues with a cell whose output is ready, has not been picked in the
       cycle before, and is not in its first loop cycle; class 0 first, round robin over outputs
   * - edge P
     - pick, ``pick_addr`` and the count registered
   * - cycle P (loop cycle 1)
     - read command for the head; 32-way select of ``ra2``; ``next[ra2]`` and ``prev[ra2]`` read
       addresses through the BIST mux to the macros chosen by ``ra2[9]``; a one-cell queue reads
       nothing and is not checked
   * - edge P+1
     - macros sample the read addresses
   * - cycle P+1 (loop cycle 2)
     - read data through the BIST tap, overlaid by waiting write-buffer entries of the same row;
       check ``prev[ra2] == ra1``; the new ``ra2`` is a forwarded enqueue of this cycle, one
       captured in cycle P, or ``next[ra2]``
   * - edge P+2
     - confirmed: ``ra1 <= ra2`` and ``ra2 <=`` the new value; the outcome goes to the cell
       control
   * - cycle P+2
     - outcome to the cell control: load and free on a confirm, credit and slot back on a squash
   * - edge P+3
     - a squashed dequeue, and any pick of the same queue that it cancelled, give their cells back
       to the count from registered flags; a mismatch moves the queue to repair

Only the pointer write-back hangs on the read data in loop cycle 2. The count restore and the
state change wait one edge on registered flags, and in the cycle between, picks and enqueues see
the pending give-back and a queue that failed its check is held from picks.

The loop's hazard window is both of its cycles. An enqueue that writes ``next[tail]`` while the
tail is the ``ra2`` being read, in either cycle, is forwarded into the write-back. An enqueue to a
queue whose count is 0 while its last cell is leaving is merged, so the new cell becomes ``ra1``.
A queue dequeues at most every other cycle, which is eight times the rate that one output needs.

Squash
~~~~~~

A dequeue is squashed on a mismatch, and when the repair walk holds the ``prev`` macro that it
needs (the retry of review finding R11). A squash of a dequeue of queue q also cancels the pick
of q registered at the edge at which the squash resolves, so the count that the repair freezes
holds every cell of the list. A cancelled pick cancels nothing further.

Enqueue and the write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enqueue in cycle E updates the table at edge E+1. At count 0 the new cell becomes ``ra1``. At
count 1 with no dequeue of two or more cells in flight it becomes ``ra2``. The tail always moves.
Onto a queue whose count is not 0 it writes ``next[old tail]`` and ``prev[new]``, which reach
their macros at edge E+2, or wait in the write buffer while their row is read.

Each pointer macro has a write buffer of two slots. A slot holds one row with a mask of its four
entries, no two slots hold the same row, and a new write to a waiting row merges into its slot.
Each cycle the macro's write port takes the older slot or the new writes, never the row being
read, so a macro never reads and writes one row in one cycle. Reads take matching entries from
the buffer. Enqueue writes alone keep at most one slot in use. A repair's ``prev`` write is issued
only while a slot is free, which bounds the use at two, so enqueues and dequeues never stall.

Repair walk
~~~~~~~~~~~

One repair runs at a time. The engine takes the lowest-numbered queue in repair, loads ``wp2``
with its tail and ``wp1`` with none, and freezes the count n, which by then includes every
squashed dequeue. It reads ``prev[wp2]`` once a cycle, with the read data giving the next read
address in the same cycle, as in "Shared buffer ATM switch with doubly linked lists", section
2.2. The paper tests at every step, which stops too early when a corrupted ``next`` points
further into the same queue (review finding R9). With one fault the walk reaches the head after
exactly n-1 reads, so the engine tests only then:

- ``wp2 == ra1``: the fault was in ``next``, and ``ra2 <= wp1``;
- ``wp1 == ra2``: the fault was in ``prev``, and ``prev[ra2] <= ra1`` is written;
- otherwise the queue is failed.

Enqueues to the queue append to its live tail meanwhile. The walk reads only the ``prev`` macro
that its address selects, and a dequeue of another queue that needs that macro is squashed and
retried. A failed queue sets its error bit, is never scheduled, and its new cells are dropped at
staging and counted, so it holds no more rows than at the failure until a reinitialization.

Free lists
----------

Each bank keeps its free rows in a FIFO in a 64x64 macro, eight 8-bit rows to a word. Pushes
collect in a fill register and are written as a whole word. Pops come from a prefetch register
holding the oldest word, and straight from the fill register when the macro part is empty, so
allocation never waits for a macro read and a short list never serves a stale row. After a reset
or a reinitialization every bank hands out rows from a counter of never-used rows first, so the
lists need no initial fill.

Model checking
--------------

The list protocol is checked in two Murphi models of 2 queues and 4 cell addresses, run by
``make model`` with rumur. Each must finish within five minutes with no error.

The message model treats an enqueue, a dequeue request and its reply, and each walk read as
separate messages that may interleave. A message that arrives in a state that does not expect it
is an error. One fault is injected on a ``next`` or ``prev`` write, to any value, including a cell
further along the same queue. The model checks that every cell has exactly one owner (the free
list, in flight, or one queue), that cells leave in enqueue order with counts that match, that one
fault never fails a queue, and that from every state a repair can end and the buffer can drain.

The pipeline model steps one clock per transition. It covers the queue registers, the two-cycle
pick, check and write-back loop with forwarding in both cycles, the merge of an enqueue with a
one-cell dequeue, pointer macros by row with a write buffer that forwards by entry, the squash of
younger dequeues, the retry of a dequeue that needs the walk's ``prev`` macro, the walk with its
single test after n-1 reads, the free list with its never-used counter, and the draining
reinitialization. It also checks that no row is read and written in one cycle, that the write
buffer never overflows, and that an eligible queue is never passed over twice in a row.

The models leave out the faults that the check cannot see (a corrupted ``next`` that lands on a
cell whose stale ``prev`` already names the corrupted cell), two faults and the failed state
(covered by the reference model and the testbench), class priority, banks, the fill and prefetch
registers, reservation, staging, egress, BIST, and timing at 1,024 addresses. Liveness is checked
by rumur in the message model, and by three invariants in the pipeline model, where rumur's
liveness search was too slow.

Planted faults that the models catch, each now a testbench case:

- the paper's test at every walk step, with a ``next`` fault into the same queue (R9);
- a clear that waits for enqueues but not for dequeues, and a clear without any drain;
- a squash that does not cancel the younger dequeue of the same queue;
- no forwarding in the first or the second loop cycle (R1);
- a buffered write drained into a row in the cycle that the row is read (R2).

Reinitialization
----------------

A reinitialization is accepted only with traffic disabled and no BIST running. It stops new picks
and allocations, waits until every write, link update, read, check and free in flight has ended,
and then clears the queue table and the whole allocation state (never-used counters, FIFO
pointers, prefetch and fill registers, reservation counts) in one cycle. Clearing with a dequeue
still in flight would push its row into the cleared free list while the never-used counter also
hands it out, so one row would have two owners. Staged cells hold no row and are kept.

Latency
-------

With the buffer empty, a cell whose last beat moves in at edge t takes these steps.

.. list-table::
   :header-rows: 1

   * - edge or cycle
     - step
   * - edge t
     - last beat taken by the slices' input registers and by the top's framing
   * - edge t+1
     - cell counted complete in staging
   * - cycle t+1
     - write command issued, with its bank and row
   * - edge t+2
     - enqueue registered, to keep the write decision off the queue table's inputs
   * - edge t+3
     - queue table updated, and staging takes the last beat
   * - cycle t+3
     - scheduler chooses the queue
   * - edge t+4
     - pick and head address registered; the bank takes the write; read command issued in cycle
       t+4
   * - cycle t+6
     - dequeue confirmed, load issued
   * - edge t+7
     - the bank samples the read address
   * - edge t+8
     - read data register
   * - edge t+9
     - egress slot loaded
   * - edge t+10
     - first beat in the ``tx_data`` output register, ``tx_first`` high

A receiver samples ``tx_first`` at edge t+11. The testbench counts 11 from its own record of the
beat's acceptance. The limit is 14, which leaves three cycles of margin.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The register side registers the port's
inputs and drives ``reg_ack`` and ``reg_rdata`` from registers. It passes a request on by raising a
request level, which crosses into ``clk`` through a two-flop synchronizer. Address, write flag and
write data are loaded into held registers on the register side before the level rises, and the
main side reads them only once the synchronized level is high, two to three ``clk`` edges later.
The main side performs exactly one access per request, captures read data in a register without
reset, and raises its acknowledge level, which crosses back through a second synchronizer.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - action
   * - r0
     - ``reg_clk``
     - the master raises ``reg_req``
   * - r1
     - ``reg_clk``
     - the port's inputs are registered
   * - r2
     - ``reg_clk``
     - held address and data load, the request level rises
   * - c1, c2
     - ``clk``
     - the level passes the synchronizer
   * - c3
     - ``clk``
     - the access is captured and performed
   * - c4
     - ``clk``
     - the register block writes, or registers its read data
   * - c5
     - ``clk``
     - the read data register loads and the acknowledge level rises
   * - r3 to r5
     - ``reg_clk``
     - the acknowledge passes the synchronizer, ``reg_ack`` rises with ``reg_rdata``

The main side lowers its acknowledge once the synchronized request is low, and ``reg_ack`` falls
one edge after the registered ``reg_req`` does. A request to acknowledge takes at most 11
``reg_clk`` cycles in simulation, against the 16 that the interface allows.

Resets of one domain alone are handled on both sides:

- The register side sees a synchronized copy of a main-side ready flag, which falls with the main
  reset and rises 32 ``clk`` cycles after it ends. While the flag is low the register side
  withdraws its request level and holds ``reg_ack`` low. A four-cycle main reset lasts only half a
  ``reg_clk`` period, and without the hold-off the register side could miss it and pass a request
  on twice.
- An acknowledged flag on the register side survives a main reset, so a request that the master
  already saw acknowledged is not performed again.
- After a ``reg_rst_n`` reset the acknowledge synchronizer starts at 1, so the register side takes
  a new request only once it has seen the main side's acknowledge low.

Resets
------

Both resets are synchronized by two flip-flops in their own domain. Every reset in the design is
synchronous, because ASAP7 has no scan flip-flop with an asynchronous reset.

- ``rst_n`` alone returns the main domain to its reset state: queues empty, credits 0, staging and
  egress empty, BIST results cleared, registers at their reset values. The buffer's contents are
  lost, and no reinitialization is needed. The register side sees a synchronized copy of the main
  domain's reset, keeps ``reg_ack`` low and passes no request on while it lasts, and then passes a
  still-pending request on once.
- ``reg_rst_n`` alone returns the register side of the crossing to idle. The main domain and the
  traffic are not affected. An access already passed to the main domain completes there, and the
  register side ignores the acknowledge until it has seen it low.

Memory BIST
-----------

Every macro has a BIST multiplexer in its wrapper and its own march engine (March C- with a solid
and a checkerboard background, at the full clock rate). A read/write element reads a row in one
cycle and writes it in the next, on the two-port register files as on the banks, so that every
read sees the write to the row before it. The engine compares the read data with
the expected value itself, so each slice compares its own banks. Results are read per macro
through the register port (index ``4*s+b`` for slice banks, 16 to 23 at the top). BIST is
accepted only with traffic disabled and the block idle, and a reinitialization must follow it,
because March C- leaves a background in every free-list entry.

BIST verification
~~~~~~~~~~~~~~~~~

The testbench plants faults through the macro simulation models, which find their BIST index in
their own instance path. Each model class holds any number of faults at once, on top of the
single stuck bit of the older rounds:

- a bit stuck at 0 or 1, at any row and bit;
- an idempotent coupling fault, in which a write that takes one bit of the aggressor row to a
  given value sets a victim bit of another row;
- an inversion coupling fault, which inverts the victim bit instead.

An idempotent coupling fault whose aggressor lies above its victim is found only by the
descending elements of March C-, because only they write the aggressor after the victim's last
write and before its next read. Every faulty macro must report the row of its first mismatch, and
every other macro must pass. The bank models also note the time of their first and last access,
so that the bench can place a register access against the end of a test.

.. list-table::
   :header-rows: 1

   * - round
     - faults and check
   * - ``macro``
     - a stuck bit in each of the 24 macros in turn, all tests overlapping
   * - ``pair``, ``slice``
     - a stuck bit in a bank and in a free list, or in bank 3 of one slice of four
   * - ``together``
     - all present at once in one run of all 24: two stuck bits in one bank, one in each of two
       banks of a slice, bit 45 of bank 1 in slices 0 and 3, a bank with a ``next`` pointer
       macro and a free list, and an inversion coupling fault in a ``prev`` pointer macro
   * - ``coupling``
     - an idempotent coupling fault found only in a descending element, in bank 0 of slice 0,
       a ``next`` pointer macro and a free list, in one run of all 24
   * - ``adjacent``
     - an idempotent coupling fault between adjacent rows, with the two bits of opposite parity,
       in a ``prev`` pointer macro, a free list and bank 2 of slice 0, in one run of all 24
   * - ``late``
     - a second start of bank 1 of slice 0 that reaches the engine after its last access and
       before ``BUSY`` falls must not restart the test

The ``together``, ``coupling`` and ``adjacent`` rounds run in the top's ``bistreport`` run and in
the second part of the ``bist`` run, which the slice's own checks use. The ``late`` round aims at the bank
engines and runs only in the latter.

Scan
----

All functional flip-flops are scanned, and the spare flip-flops are not (see Spare cells).
Flip-flops are swapped to their scan twins after the floorplan and
stitched by placement after a first global placement, with at most 800 flip-flops a chain, one
clock domain a chain, and no chain ending on a synchronizer's first stage. A chain takes one
vertical stripe of its clock's flip-flops, up the west half and back down the east half, and
shifts through the flip-flops' inverted outputs, so a chain of odd length gives out the
complement of what was shifted in.

Each slice has twelve chains of 607 or 608 flip-flops (7,286 in all), brought to pins on its south
edge directly above the top's ``scan_in`` and ``scan_out`` pins. Chain ``c`` stands with port
``c`` modulo 8. The top has ten chains of its own on its north edge, nine on ``clk`` of 648 or 649
flip-flops and the last, for the register port's ``reg_clk`` flip-flops, of 79 (5,915 in all).
Clock gates are ``ICGx1`` cells behind a wrapper, with their test enable on ``scan_en``, and the
layout sizes them up. The slice has 217 of them. The top has 68: one for each read and write
clock of the eight register files (sized to ``ICGx4`` to drive the macro pin), and the rest for
the BIST engines, the queue-table entries, the free lists' word registers, the repair walk, two
counters and the register read data, which hold their value in most cycles.

Floorplan
---------

The floorplan follows the data flow. Both levels are generated by scripts that find macros,
ports and register groups by query, so they follow the netlist. Sizes are snapped to the site
(0.054 um), the row (0.270 um) and, where pins must meet tracks, the M4 and M5 track pitch
(0.048 um).

Slice
~~~~~

The slice core is sized from the synthesized netlist, with flip-flops counted at the size of their
scan twins and 1% added for taps, at 51.05% utilization and a height of 1.5 times its width. Scan,
the clock tree and timing repair add about three points, so the routed slice lands near the 54%
target. At 51% the core of the slice's netlist since release 1.5 rounds one site wider and the die passes its
18,450 um2 goal by 0.3 um2. The four banks stand in one row against the north edge of the core as two facing pairs.
The west bank of each pair is mirrored (``MY``) so that both banks' M4 pins face one shared
channel, which holds the bank wrappers, the write select, the read mux and the BIST comparators.
The pairs stand two sites apart, because the banks' M4 edge bars need the spacing of wide metal.
Ingress and egress staging fill the south part.

Each port owns an eighth of the south edge, under its own staging, with its scan inputs, its 16
``rx_data`` bits, its 16 ``tx_data`` bits and its scan outputs in that order. ``scan_en`` stands
in the middle of the south edge. The ``cmd_*`` and ``sts_*`` pins stand on the north edge above
the channels: capture, write and the west pair's BIST over the west channel, and read, load,
send and the east pair's BIST over the east one. ``clk`` and ``rst_n`` stand in the middle of the
north edge. Every pin is on M5 at a 0.192 um pitch. Signals route on M2 to M6.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - cells, scan-twin size
     - 3,459 um2
     - synthesized netlist
   * - banks
     - 5,618 um2
     - four 16.72 x 84.00 um ``fakeram_256x128``
   * - core
     - 109.080 x 163.620 um
     - (3,459 x 1.01 + 5,618) / 0.5105 = 17,848 um2 at a height of 1.5 widths, in whole sites and
       rows
   * - die
     - 111.240 x 165.780 um, 18,441 um2
     - core and a 1.08 um margin on each side
   * - bank channels
     - 21.05 um each
     - (109.08 - 4 x 16.72 - 0.108) / 2
   * - bank row
     - y = 80.7 to 164.7 um
     - against the north edge of the core, on the track pitch
   * - staging
     - the south 79.6 um of the core
     - below the banks
   * - port width on the south edge
     - 13.64 um
     - 109.08 / 8
   * - routed utilization
     - 54.2%, height over width 1.49
     - own outline check, release 1.7 closure run (``runs/closure_1_7.rst``)

Top
~~~

The four slices stand in a row along the south edge, on a band of 12 rows (3.24 um) that holds
the buffers between the top's ports and the slices' south pins, straight below each pin. Each
slice's south pins lie directly over the top's pins for its bits. The slice origins lie on a
0.432 um grid, which is a multiple of both the site and the M5 track pitch, so that the slices'
pins fall on the top's tracks. The 8 um channel that the floorplan asks for therefore comes to
8.424 um.

The queue manager and its eight register files fill a strip along the north. The register files
stand in one row in the middle of the strip against its north edge, as four facing pairs (``MY``,
then ``R0``) with a 6 um channel inside each pair for the M4 pins and 0.108 um between pairs. The
four free-list register files stand west and the four pointer register files east. Each slice's
copy of the command registers (``u_cmd0`` to ``u_cmd3``, 178 cells each) is held to a region
12 um high at the bottom of the strip, straight above that slice's north pins. The queue manager's
other cells are placed freely, the channels between the slices included, because blocking the
channels cost more in routing and timing than it gained (``runs/qm_top_route.rst``).

The top's own ports stand on the north edge, centred on the die: the sideband and credits port by
port, then the register port, the clocks and resets, and the top's ten scan chains. Every pin is
on M5, at four times the slice's pitch (0.768 um) on the north edge. Signals route on M2 to M7,
and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - slice pitch
     - 119.664 um, 8.424 um channels
     - 0.432 x ceil((111.24 + 8.0) / 0.432)
   * - core width
     - 470.448 um
     - first slice at 1.296 um, three pitches and one slice width, in whole sites
   * - slice band
     - 630 rows, 170.1 um
     - 12 port-band rows and the slice height with its 1 um halo
   * - strip
     - 180 rows, 48.6 um
     - the larger of the tallest register file (33.6 um) with the command region and two
       1.5 um halos, and the strip's 4,852 um2 of cells at 50% with 2,060 um2 of register files
       (25.0 um)
   * - die
     - 472.608 x 220.860 um, 104,380 um2
     - 810 rows and a 1.08 um margin on each side
   * - register-file row
     - 91.3 um wide, x = 190.7 to 281.9 um
     - 8 x 8.36 um and 4 x (6.0 + 0.108) um, centred in the core
   * - command regions
     - y = 171.1 to 183.1 um, each as wide as its slice
     - 1 um above the slices
   * - slices
     - x = 1.296, 120.960, 240.624, 360.288 um, y = 4.320 um
     - first slice on the 0.432 um grid, port band below

The strip's height is set by the register files and the command regions, not by its cells. That
leaves room in it, but it also puts the register files and the queue manager's busiest logic in
one band at the middle of the north edge, which decides the IR drop below.

Spare cells
-----------

Both levels carry spare cells, so that a fix found after the base layers are made can be made in
metal alone. Spares stand in clusters of twelve cells and one tie-low cell. Each cluster holds
what the usual metal fixes of this design take:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - the fix they serve
   * - ``SDFHx1``
     - 2
     - a register or counter bit. The scan twin, so that an ECO can also put it on a chain
   * - ``NAND3x1``, ``AND2x2``
     - 1 each
     - the address decode of a register bit, and a gate on an enable
   * - ``XOR2x1``
     - 1
     - the increment of a counter bit, or one bit of a compare
   * - ``XNOR2x1``, ``NOR2x1``, ``NAND2x1``
     - 1 each
     - a compare of a few bits
   * - ``AO22x1``, ``AOI22x1``, ``INVx1``
     - 1 each
     - a select on a read path, or the hold of a register bit
   * - ``BUFx4``
     - 1
     - a wide load behind a changed enable
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster

The kit has no multiplexer, so a select is an ``AO22`` or ``AOI22`` with the inverter. An OR is a
``NOR2`` and the inverter, and an ``AO21`` is an ``AO22`` with one pair joined. All spares are of
the regular threshold voltage. Two flip-flops a cluster cover a new register bit and a new counter
bit, or a registered enable, in the same place.

Spares are named ``spare_cNN_KIND_I`` (cluster ``NN``, for example ``spare_c07_nand2_0``), and
each cluster's tie cell ``spare_cNN_tielo`` drives net ``spare_cNN_tie``. Every input of a spare is
on that net, the flip-flops' ``CLK``, ``D``, ``SE`` and ``SI`` included, and no output has a net.
They are made after the first global placement and placed ``FIRM``, so that legalization and
repair move around them. Gates and tie cells are held from then on, and flip-flops from global
routing on, because a held flip-flop stops the tree builder. Spare flip-flops are therefore off
the clock tree, and the scan stitch leaves them off the chains. ``make spare-stages`` counts the
spares by master in every stage's database from global placement to the final layout, and fails
if one is removed, resized, moved, covered or untied.

An ECO clocks a spare flip-flop by moving its ``CLK`` from the tie net to the nearest leaf net of
the clock tree (or to the gated clock of the register it joins), and scans it by cutting a chain
between two neighbouring flip-flops: the spare's ``SI`` takes the first one's output, the second
one's ``SI`` takes the spare's ``QN``, ``SE`` joins the nearest ``scan_en`` net, and the chain
report grows by one. ``SDFHx1`` has only ``QN``, so the chain inverts once more past the spare.
Revision 0x02 was made so from release 1.3, with one flip-flop at the top and, in the slice, the
NOR2, INV, AO22, AND2, NAND2 and XNOR2 of the cluster nearest each bank engine. Releases 1.5 to
1.7 hold that change in their RTL, so every spare is unused again. A change that forces an engine's sequencer
needs six OR-type and two AND-type gates an engine, which one cluster cannot give. That would take
two clusters within 10 um of each bank engine, or clusters with two AO22 and two AND2 there, and the
slice of releases 1.5 to 1.7 keeps release 1.3's clusters ("Revision 0x02", section "Spares for a later
base").

Clusters stand on a regular grid over each level's cell rows, at a pitch chosen so that no cell is
farther from a cluster than the limit, with extra clusters where a fix is likeliest. No cluster
stands in a macro's halo. Gaps between macro halos narrower than 20 um in the slice and 10 um at
the top are channels, which get one column of clusters on their centre line instead of grid
points.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - grid pitch, x by y
     - 21.8 x 26.0 um
     - 44.0 x 24.35 um
   * - grid clusters
     - 15, five columns of three below the banks
     - 20 in the strip in two rows, 11 in the port band
   * - channel clusters
     - 3 in each bank channel
     - 4 in each slice channel, none within 25 um of its ends, and 1 in each register-file pin
       channel
   * - extra clusters
     - 4, at the BIST, read, ingress capture and egress send logic
     - 8, at the list engine's queue table (4), its pointer banks with the register port and
       repair (2), and the free lists' BIST (2)
   * - clusters, spares (flip-flops)
     - 25, 300 (50)
     - 55, 660 (110)
   * - share of functional cells
     - 1.57% of 19,050
     - 1.49% of 44,322
   * - distance to the nearest cluster, maximum and 95th percentile
     - 17.0 and 14.4 um (at most 20)
     - 25.0 and 19.0 um (at most 30)

The slice is hardened once, so its four instances carry the same 300 spares. The top's routes
run through the slice channels, and the first global route of release 1.2 overflowed only at a
channel's north mouth, so the channel clusters keep 25 um from its ends. The register files' pin
channels hold their input buffers, whose farthest cells lie about 34 um from any row outside, so
the 30 um distance needs one cluster in each, at mid-height, where routing was seen to close. The
slice's utilization is 54.2% with its spares and 53.9% without, against the mission's 54%, and
both die areas are unchanged. Figures are from the own spare distance and outline checks on the
databases of the release 1.7 closure run (``runs/closure_1_7.rst``).

Clock and power
---------------

Clock tree
~~~~~~~~~~

Insertion delay is at most 595 ps to any flip-flop or macro and skew at most 100 ps, measured
flat. The top's tree from ``clk`` to the slice clock pins takes at most 300 ps and the slice's own
tree at most 250 ps. The top's own sinks are balanced to the slices' total. Macro clock pins may
run up to 50 ps early to help hold at the banks.

Both trees are built from low-Vt buffers (``BUFx4`` to ``BUFx12f``, a ``BUFx12f`` at the root)
with a skew target of 40 ps, clock wires priced on M5 and routed on M4 and above. Regular-Vt
buffers gave the slice's tree 286 ps at SS, over its 250 ps. The macros are taken off the clock
before the tree is built, because the tree builder would otherwise give them a tree of their own
well apart from the registers. Each macro clock pin is then fed through a ``BUFx6f`` of its own
from one level above the nearest leaf buffer, so that it runs a little ahead of the registers and
helps hold at the macro inputs. The slice has four such pins and the top 16 (``rclk`` and
``wclk`` of each register file). At the top the slices stay on ``clk`` while the tree is built,
and the tree builder balances the top's registers to the insertion that the slice's timing view
carries. The ECO stage delays the clock of one ingress flag (``cell_allowed`` of port 7) by a
``BUFx2``, which its own paths can afford (``runs/qm_top_route.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - closure run
     - margin
   * - insertion, flat, SS
     - 595 ps
     - 385.0 ps (latest sink a slice register; 169.5 ps of top tree and 216.8 ps of slice tree)
     - 210.0 ps
   * - skew, flat
     - 100 ps
     - 50.7 ps at SS, 52.8 ps at FF
     - 47.2 ps
   * - top tree to the slice clock pins
     - 300 ps
     - 169.5 ps
     - 130.5 ps
   * - slice tree, in the top
     - 250 ps
     - 216.8 ps
     - 33.2 ps
   * - slice alone, insertion and skew at SS
     - 250 ps
     - 234.5 ps, 24.6 ps
     - 15.5 ps

All figures come from the release 1.7 closure run (``runs/closure_1_7.rst``), the flat ones from
its own checks and the slice's own from the slice's sign-off report. The register files' clock
gates are leaves of the top's tree, so that the tree builder balances their clock pins with the
registers and sees their load. Hung on the built tree, as up to release 1.2, four of them slowed
one branch of the list engine by about 17 ps (``runs/clock_skew_1_2.rst``).

Power grid
~~~~~~~~~~

Static IR drop is at most 3% per rail over both levels together. The slice's share is 0.8%
(5.6 mV at 0.7 V). The top's own cells, in the north strip and between the slices, see only the
top's drop, whose limit is the requirement's 3.0% (21 mV). A cell of a slice sees the top's drop
at that slice's power pins plus the slice's own, and the project's check ``ir_sum`` holds that
sum to 3.0% for each rail. Up to release 1.0 the top's limit was 2.2% everywhere (first 1.0% and
2.0% for slice and top, moved at RTL freeze, because the routed slice drops 0.55%). Macros count 6, 3 and 2 mW for the
256x128, 128x64 and 64x64. Sign-off adds these to the power that the macros' typical-only Liberty
gives per clock edge, so each macro is counted at 2.7 to 5.2 mW more than the specification's
figure (``doc/integration.rst``).

The slice has M1 and M2 rails and M5 and M6 straps. Its M6 straps are its supply pins, which the
top reaches through M7. The top feeds its strip from the same rails and M5 to M7, and M8 and M9
carry power alone over the whole die, with their supply pins on M9 for the bumps. Each register
file draws its current through the M4 rails of its own grid, which the core's M5 straps cross only
once or twice over its 8.4 um width, so each register file has M5 straps of its own at half the
core's pitch. M6 and M7 are as wide as the kit's width table allows, and M8 and M9 straps are the
widest the kit allows at its spacing for wide metal.

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - 0.018 um rails on every row
     - 0.018 um rails on every row
   * - M5
     - 0.120 um at 5.4 um
     - 0.216 um at 5.4 um, and at 2.7 um over the register files
   * - M6
     - 0.288 um at 5.4 um, the supply pins
     - 0.544 um at 5.4 um
   * - M7
     -
     - 0.544 um at 5.4 um, onto the slices' M6 pins
   * - M8, M9
     -
     - 2.0 um at 6.0 um, supply pins on M9

Pitches are those of one rail. On M8 and M9 each rail takes a third of the layer, and on M7 a
tenth. M5 at 2.7 um over the whole die left the router with shorts and spacing markers, and M7 at 2.7 um
routed clean but took up to 89 ps of setup at the pointer banks, so neither was kept
(``runs/qm_top_power.rst``).

The top is fed at the bump sites, one bump of each rail every 100 um in both directions,
staggered between VDD and VSS. We take the lattice with a VSS site 10 um inside the die's
south-west corner, which puts 15 VSS and 10 VDD bumps on the die, and a bump as a 16 um pad.
Chip integration must keep that phase. At the block's 216.9 mW at the workload of record, 310 mA
flow through it, or 31 mA a VDD bump and 21 mA a VSS bump.

Power and drop are signed off at the workload of record: the bench run ``sustained`` from the time
its queues stand to the end of its held traffic, in which every input sends at line rate with a
queue standing at every output, the heaviest traffic that can last. The banks are accessed in
20.8% of cycles, the pointer register files in 41.7% and the free lists in 2.6%
(``runs/qm_top_power.rst``). Both levels take the same window. Release 1.1 took a window of
``fullbuffer`` with ``allrows``, and release 1.0 the bench run ``workload``, at which the pointer
register files are never accessed.

Before the register files' clocks were gated, the top dropped 4.61% on VDD and 2.78% on VSS, at
the register files in the middle of the north strip, which with the queue manager around them drew
about 56 mW in a band 120 um wide. The register files' whole power is their clock pins' internal
power, so their read and write clocks are now gated by their enables, and the top's idle
registers with them. At the workload of record the slice drops 0.46% on VDD and on VSS, the
top 2.43% on VDD (in the north strip) and 1.88% on VSS (at ``u_slice1``), and the sum at the slices
is 2.56% and 2.34% (release 1.7 closure run, ``runs/closure_1_7.rst``). Spreading the register files
along the strip and a denser M7 were tried first, and both cost more setup than the design has
(``runs/qm_top_power.rst``).
