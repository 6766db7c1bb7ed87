Sizing
======

The top's cells by module
-------------------------

The flow's synthesis of the top at commit ``ec9cfc5`` (``make THREADS=2
build/qm_top/1_synth.v``) gives 33,009 standard cells, 5,871 of them
flip-flops, beside the eight register files and the four slices. The
requirements estimated 16,000. The flat netlist names its flip-flops by
hierarchy but not its gates, so we synthesized the same RTL again with
``make THREADS=2 module-cells``. That run uses the same script,
libraries and constraints with every module kept as a group of cells
(``tools/synth_modules.tcl``). Logic is still optimized across the module
borders and each gate is then given to one module. ``tools/module_cells.py``
adds the counts up over all instances of each module and compares the sum
with the flat netlist. It fails when the two differ by more than 1%, which
we saw once with the bar set to 0.5%.

Macros are counted apart: four ``fakeregfile_128x64`` (pointers), four
``fakeregfile_64x64`` (free lists) and the four ``qm_slice`` blocks. Rows
give the cells that a module holds itself, without those of the modules
below it, summed over its instances.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - flip-flops
     - combinational
     - total
     - share
   * - ``qm_queue_table``
     - 1
     - 1,376
     - 5,086
     - 6,462
     - 19.5%
   * - ``qm_free_list``
     - 4
     - 1,208
     - 4,894
     - 6,102
     - 18.4%
   * - ``qm_list``
     - 1
     - 158
     - 2,719
     - 2,877
     - 8.7%
   * - ``qm_pointer_bank``
     - 4
     - 460
     - 2,018
     - 2,478
     - 7.5%
   * - ``qm_march``
     - 8
     - 564
     - 1,854
     - 2,418
     - 7.3%
   * - ``qm_ingress_ctrl``
     - 8
     - 368
     - 1,810
     - 2,178
     - 6.6%
   * - ``qm_top`` (between modules)
     - 1
     - 0
     - 1,562
     - 1,562
     - 4.7%
   * - ``qm_repair``
     - 1
     - 63
     - 1,462
     - 1,525
     - 4.6%
   * - ``qm_egress_ctrl``
     - 1
     - 381
     - 1,110
     - 1,491
     - 4.5%
   * - ``qm_regs``
     - 1
     - 166
     - 1,138
     - 1,304
     - 3.9%
   * - ``qm_write_arb``
     - 1
     - 77
     - 1,010
     - 1,087
     - 3.3%
   * - ``qm_reserve``
     - 1
     - 154
     - 806
     - 960
     - 2.9%
   * - ``qm_slice_cmd``
     - 4
     - 712
     - 192
     - 904
     - 2.7%
   * - ``qm_core``
     - 1
     - 37
     - 564
     - 601
     - 1.8%
   * - ``qm_rf_128x64``
     - 4
     - 0
     - 540
     - 540
     - 1.6%
   * - ``qm_rf_64x64``
     - 4
     - 0
     - 346
     - 346
     - 1.0%
   * - ``qm_reg_cdc``
     - 1
     - 134
     - 196
     - 330
     - 1.0%
   * - ``qm_sync``
     - 3
     - 6
     - 6
     - 12
     - 0.0%
   * - ``qm_scheduler``
     - 1
     - 3
     - 4
     - 7
     - 0.0%
   * - ``qm_reset_sync``
     - 2
     - 4
     - 2
     - 6
     - 0.0%
   * - sum over modules
     -
     - 5,871
     - 27,319
     - 33,190
     - 100%
   * - flat synthesis
     -
     - 5,871
     - 27,138
     - 33,009
     -

The summary line of the run::

   flat 33009 kept 33190 difference +181 (+0.55%)

The flip-flops of each module match those of the flat netlist, where they
were counted by the hierarchy in their names. The sum is 181 cells (0.55%)
above the flat count, all of them combinational, so the shares hold to
within about half a percent. Where logic is merged across a border, its
gates go to one side. The scheduler (7 cells) has most of its round robin
counted in ``qm_list``, beside the per-output heads that it selects.

Where the cells go
~~~~~~~~~~~~~~~~~~

- The linked-list engine has 13,349 cells (40%). The queue table holds
  ``ra1``, ``ra2``, ``tail``, an 11-bit count and a 2-bit state for each of
  the 32 queues in flip-flops (32 x 43 = 1,376). Each queue has its own
  count update, with the sums formed early so that the late pick and
  enqueue only select, and its own next-value selects for three pointers.
  ``qm_list`` reads the table through 32-way selects (``ra2`` of the pick,
  the tail of an enqueue, the count tests) and forms the head of every
  output beside the round robin. Each pointer bank has a write buffer of two
  rows with read forwarding (115 flip-flops). The repair walk has 32-way
  selects of its own for ``ra1``, ``ra2``, the tail and the count, which
  make up most of its 1,462 gates.
- The free lists have 6,102 cells (18%). Each keeps four 64-bit words in
  flip-flops (prefetch, next word, fill and flush), so that allocation never
  waits for a macro read, and works out their next state for both values of
  the pop, which comes late from the write arbiter.
- Memory BIST at the top has 3,304 cells (10%): eight March C- engines with
  a 64-bit comparator each (2,418) and the BIST muxes on the address, data
  and mask pins of the eight register files (886).
- The cell control has 6,317 cells (19%). It holds framing and three staging
  slots for each ingress port (272 cells a port), the credits, egress slots
  and send sequence of all eight outputs (1,491), the write arbiter with its
  bank choice from the free-row differences of each pair of banks (1,087),
  the reservation counts of eight outputs and the shared pool (960), and the
  reinitialization control in ``qm_core``.
- The register map has 1,304 cells. Its read select covers 32 queue words,
  24 BIST words and eight credit counts, beside two saturating 32-bit
  counters and the 32 flags that find a newly failed queue. The register
  port crossing and the reset synchronizers add 348.
- The four command copies have 178 flip-flops each (133 command bits, 44
  BIST status bits and the slice reset), placed above their slices for
  timing.
- 1,562 cells lie at the top level between the modules. 536 are inverters
  in front of the slices' command pins, 82 drive the top's ports, and the
  rest join ``qm_core``, ``qm_regs`` and the command copies.

The linked-list engine and the free lists alone have 19,451 cells, more
than the requirements' 16,000 for the whole top. Most of the top's cells
hold or update state that the architecture keeps in flip-flops and may
change in any cycle (the queue table, the free-list words, the pointer
write buffers, the per-port control and the command copies). We found no block
that does not serve a function of the specification.

Findings
~~~~~~~~

- Of the 7,135 inverters in the flat netlist, 4,326 (13% of the top) sit
  directly behind a flip-flop's output. The flip-flops that synthesis may use
  have only an inverted output, and registers keep their polarity for the
  sign-off RTL check and the equivalence check, so a flip-flop that is read
  as true needs one. The 536 inverters at the slices' command pins are among
  them. They serve the function, but they are a cost of the cell choice
  rather than of the design.
- The repair's four 32-way selects make up most of its 1,462 combinational
  cells, for a walk that runs only after a pointer fault. Fields read over
  several cycles through one select could save most of them. We have not
  tried it.
- The top's ten scan outputs of its own chains are held at 0 in the RTL and
  driven by ten buffers from a tie cell until the scan stitch replaces them.

Not checked
~~~~~~~~~~~

The run with modules kept drops four maximum-delay constraints on the
synchronizers, because their pins are named differently once the modules
stay. They bound only the paths into and out of the synchronizers. The
counts are synthesized cells at the slow corner, before the scan swap, the
clock tree and timing repair, which add cells in layout.

The slice
---------

The same run counts the slice. Its sum over the modules equals the flat
count of 14,176 standard cells, 7,286 of them flip-flops, beside the four
banks.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - flip-flops
     - combinational
     - total
   * - ``qm_slice_egress``
     - 1
     - 3,248
     - 1,992
     - 5,240
   * - ``qm_slice_ingress``
     - 1
     - 3,504
     - 520
     - 4,024
   * - ``qm_march``
     - 4
     - 312
     - 1,350
     - 1,662
   * - ``qm_slice`` (between modules)
     - 1
     - 0
     - 1,641
     - 1,641
   * - ``qm_bank_ram``
     - 4
     - 0
     - 624
     - 624
   * - ``qm_clock_gate``
     - 217
     - 0
     - 434
     - 434
   * - ``qm_slice_read``
     - 1
     - 158
     - 274
     - 432
   * - ``qm_slice_bist``
     - 1
     - 48
     - 54
     - 102
   * - ``qm_slice_write``
     - 1
     - 16
     - 1
     - 17

Staging is two thirds of the slice. The write select, which takes one
staged 128-bit part of 24 for the banks, is counted at the slice level
rather than in ``qm_slice_write``. The clock gates count their gating cell
and its test-enable gate.

Planned sizes
-------------

The planned sizes are now the first counts, and the locked cell settings of
sign-off are ceilings at twice them.

.. list-table::
   :header-rows: 1

   * - level
     - requirements' estimate
     - synthesized
     - planned
     - locked ceiling
   * - ``qm_slice``
     - 24,000
     - 14,176
     - about 14,200
     - 28,000
   * - ``qm_top``
     - 16,000
     - 33,009
     - about 33,000
     - 66,000
   * - block, four slices and the top
     - 112,000
     - 89,713
     - about 90,000
     -

Staging depth
-------------

Both levels were synthesized at the slow corner with every register kept
under its own name, as the sign-off RTL check needs, and the slice was
counted at each staging depth. Counts are synthesized cells with the
register count beside them. The slice counts come from
``tools/synth.tcl`` with a copy of the package at each depth (the depth-3
figure is the flow's own run at commit d8f263b). The top's figure is from
the RTL of that time.

.. list-table::
   :header-rows: 1

   * - level
     - ``STAGE_DEPTH``
     - cells
     - registers
     - estimate of slack at 1,066.7 ps
     - cells per 1,000 cycles
   * - ``qm_slice``
     - 1
     - 7,709
     - 3,190
     - +29 ps
     - 666 (cell-control test with a model of the list)
   * - ``qm_slice``
     - 2
     - 11,140
     - 5,238
     - +9 ps
     - 1,000 (workload run)
   * - ``qm_slice``
     - 3
     - 14,180
     - 7,286
     - +4 ps
     - 1,000 (workload run)
   * - ``qm_top``
     - 3
     - 29,706
     - 5,452
     - -226 ps (before the loop was restructured)
     -

The synthesis tool trades spare slack for area, so the slack column only says that each netlist
meets or misses, not by how much.

We set ``STAGE_DEPTH`` to 3. It came nearest the 24,000 cells that the
requirements estimated for a slice, and the workload still reaches 1,000
cells per 1,000 cycles against the goal of 998. A depth of 1 fails the
goal, because an input then needs ten cycles per cell and an output twelve,
so the block moves at most two thirds of a cell per cycle.

At depth 3 a slice still has only 14,180 cells, 41% below that estimate.
Staging is almost all registers with a small select in front of each, and
the banks, read mux and BIST add little. We add nothing to reach the
estimate. The third egress slot lets an output hold a third cell, which
lengthens the wait that strict priority allows (the interface note's
priority window grows from 28 to 36 cycles). The slice needs 12 scan
chains at this depth, so each stays under 800 flip-flops (607 or 608 each).
