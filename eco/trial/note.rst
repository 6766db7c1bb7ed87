Trial ECO
=========

Release 1.3 places spare cells in both levels so that later fixes can be made in metal alone. We
prove it with a trial ECO, which is recorded and not released. It sets the revision to 0x02 and
makes one small change in each level that a user could want, each built from spare gates and at
least one spare flip-flop. The RTL of the trial is the patch beside this note. It applies with
``patch -p1`` from the root of a copy of the repository, and the released RTL stays as it is.

What the user sees
------------------

.. list-table::
   :header-rows: 1

   * - register or field
     - base
     - trial
   * - ``ID``
     - 0x4B514D01
     - 0x4B514D02
   * - ``STATUS`` bit 9, ``DROP_SEEN`` (RO)
     - reads 0
     - 0 after a main reset, set by the first cell dropped for a failed queue, cleared when a
       reinitialization completes
   * - ``BIST[i]`` of a bank, i = 0 to 15
     - a test that finds a mismatch runs to its end
     - a test that finds a mismatch ends early, and ``FAIL_ROW`` is still the row of its first
       mismatch

``DROP_SEEN`` is set by exactly the events that count in ``DROP_COUNT`` and cleared by the
events that clear it, so it reads 1 whenever the counter is not 0. Software can poll ``STATUS``
and read the counter only when the bit is set. The reset value of ``STATUS`` stays 0x2.

A bank test that finds a mismatch now ends at most 40 cycles after the bank took the read that
mismatched. The slice's status outputs follow one cycle later and ``BIST[i]`` one more cycle
later, so ``DONE`` and ``FAIL`` are set and ``BUSY`` is clear within 42 cycles of that read,
against a bound of 64. ``FAIL`` itself shows after four cycles, as before. A bank that fails at
its first read is done in 292 cycles instead of the 5,124 of a full test. A passing test is
unchanged cycle for cycle, and the tests of the pointer and free-list macros (16 to 23) are not
changed at all.

Design
------

Revision
~~~~~~~~

The low byte of ``ID`` comes from a pair of tie cells for each bit (``u_regs.u_revision``). For
0x02 the layout moves the net of bit 0 from its high tie cell to its low one, and the net of bit 1
from its low tie cell to its high one. No cell is added. The RTL only changes ``ID_VALUE`` in the
package.

Drop flag
~~~~~~~~~

``drop_count`` in ``qm_regs`` is clocked by the gated clock ``drop_clk``, whose enable is
``!rst_n || reinit_complete || drop_pulse``. The flag ``drop_seen`` is one more register on that
clock with ``D = rst_n && !reinit_complete``. It therefore loads 0 at a main reset and at a
completed reinitialization and 1 at a drop. A drop in the cycle that completes a reinitialization
leaves the flag at 0, as it leaves the counter at 0. ``STATUS`` takes the flag as bit 9
(``ST_DROP_SEEN`` in the package).

Early end of a bank test
~~~~~~~~~~~~~~~~~~~~~~~~

The March engine is shared with the top, so the stop sits behind a parameter of ``qm_march``
(``STOP_ON_FAIL``, 0 by default) that only ``qm_slice_bist`` sets. The top's eight engines keep the
default, and a top synthesized with the changed engine is identical to one synthesized with the
released engine. No port of ``qm_slice`` changes.

The engine registers a stop one edge after its ``fail`` register sets while it runs
(``stop <= fail & running``). While the stop stands, it forces the sequencer into the last eighth
of the rows of the final element of the checkerboard background (rows 224 to 255 of the
ascending r0 element). The test then ends through its normal last step, drain and ``done``. The
rows read after the stop cannot move ``FAIL_ROW``, which only the first mismatch sets. No row is
read in two cycles running at the jump, because the step before it is a write, or a read of a row
below the first row read after it.

We end the test through its normal last step because the own checks bind a mutant check of
``drain_count`` into every engine, which requires that ``drain_count`` is loaded only at the last
step of the checkerboard background. A stop that clears ``running`` and loads the drain at once
fails that check at every stop.

The stop has no reset of its own and overrides the sequencer's reset. A reset clears ``fail`` and
``running`` at its first edge, the stop at its second and the sequence at its third.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - R
     - the bank takes the read that mismatches
   * - R+2
     - ``fail`` and ``fail_row`` set
   * - R+3
     - ``stop`` set
   * - R+4
     - the sequencer stands in the final element of the checkerboard background, row 224 or
       above
   * - R+35 at the latest
     - last step (row 255)
   * - R+40 at the latest
     - ``done`` set, ``active`` and ``busy`` clear
   * - R+41, R+42
     - the slice's status registers, then the top's copy that ``BIST[i]`` reads

Logic for the layout
--------------------

The equations name registers as they stand in the RTL. ``X.D`` is the net at the D pin of register
``X`` in the base, and ``X.D'`` its new value. The library's flip-flops, the spare ``SDFHx1``
included, have only an inverted output, so the counts below include an inverter wherever the true
output of the new flop is needed.

Top, in ``u_regs``: one flop and two gates.

.. list-table::
   :header-rows: 1

   * - new logic
     - equation
     - base signals read
     - cells
   * - flop ``drop_seen``
     - clock ``drop_clk`` (the output of ``u_drop_gate.u_icg``), ``D = rst_n & ~reinit_complete``
     - the synchronized main reset and ``reinit_complete = reinit_active & reinit_seen_busy &
       ~reinit_busy``. The synthesized base already builds ``D`` as one net, which feeds the
       enable of ``u_drop_gate`` and the next values of ``drop_count`` and ``reinit_active``.
     - ``SDFHx1``
   * - bit 9 of the read data
     - ``read_value[9]' = read_value[9] | (status_read & drop_seen)``, where ``status_read`` is
       ``!access_write & (access_addr == 0x000C)``
     - the synthesized base builds ``!status_read`` as one net for the read terms of the
       ``STATUS`` bits, and takes bit 9 as a product of such terms
     - ``OR2`` of ``!status_read`` and the flag's inverted output, ``AND2`` into the product of
       bit 9
   * - revision
     - bit 0 of ``u_revision`` from ``g_bit[0].u_high`` to ``g_bit[0].u_low``, bit 1 from
       ``g_bit[1].u_low`` to ``g_bit[1].u_high``
     - the tie cells
     - none

Slice, in each bank engine ``u_bist.g_bank[b].u_march`` (b = 0 to 3): one flop and ten gates, so
four flops and 40 gates a slice.

.. list-table::
   :header-rows: 1

   * - new logic
     - equation
     - base signals read
     - cells
   * - flop ``stop``
     - clock ``clk`` (as every register of the engine), ``D = fail & running``
     - the inverted outputs of ``fail`` and ``running``
     - ``SDFHx1``, ``NOR2``
   * - true output of ``stop``
     - inverse of the new flop's output
     - the new flop
     - ``INV``
   * - forced to 1
     - ``X.D' = X.D | stop`` for ``background``, ``element[2]``, ``element[0]``, ``step[7]``,
       ``step[6]`` and ``step[5]``
     - the six D nets
     - six ``OR2``
   * - forced to 0
     - ``X.D' = X.D & !stop`` for ``element[1]`` and ``step[8]``
     - the two D nets and the new flop's inverted output
     - two ``AND2``

The new flops must keep the scan connections of the spare cells they replace, because the scan
completeness check counts every flip-flop of the routed netlist.

Layout
~~~~~~

The layout patches are ``qm_slice.eco`` and ``qm_top.eco`` beside this note. Each engine's
``stop`` is a spare ``SDFHx1`` with a ``NOR2`` at its D and an ``INV`` for its true output, and
the forcing gates are ``AO22`` with each pair on one net, ``NOR2`` and ``INV``, or ``AOI22`` and a
``NAND2`` with its inputs on one net for an OR, and ``AND2`` with the flop's inverted output for an
AND. The top takes ``spare_c32_sdfh_0``, ``spare_c32_ao22_0`` and ``spare_c32_and2_0``. The new
flops keep ``SE`` and ``SI`` on their cluster's tie net and stay off the scan chains. The forced D
nets and the flag's D net have release wire on M4 and M5, so the slice routes on M2 to M4 and the
top on M2 to M5. The run and its results are in "Trial ECO: revision 0x02", section "Spare
changes at both levels".

Synthesis of the patched RTL
----------------------------

Both levels were synthesized from the patched copy as the flow does it, and from the released RTL
for comparison. The top read the base slice through its timing views in both. Counts are those
that synthesis reports.

.. list-table::
   :header-rows: 1

   * - level
     - base cells, registers
     - trial cells, registers
     - difference
     - minimal ECO
   * - ``qm_slice``
     - 14,180, 7,286
     - 14,228, 7,290
     - +48 cells, 4 of them registers
     - 4 flops, 40 gates
   * - ``qm_top``
     - 32,500, 5,871
     - 32,589, 5,872
     - +89 cells, 1 of them a register
     - 1 flop, 2 gates

The slice grows by its four stop registers and 44 gates, close to the minimal form. The top's
count moves with synthesis and not with the logic. The revision alone takes it to 32,290 cells,
and the engine's parameter leaves that netlist identical. With the modules kept, the trial top is
7 cells smaller than the base while ``qm_regs`` gains its flop. The layout ECO does not synthesize
again, so the minimal forms are what the spare cells must cover.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - base RTL
     - patched RTL
   * - the 12 bench runs with the gate, mutant and bank access checks bound in
     - 12 of 12 pass
     - 12 of 12 pass
   * - both parts of the bench run ``bist``, with the same checks
     - pass
     - pass
   * - control outputs known after reset, RTL and synthesized netlists
     - not run
     - pass
   * - ``drop_seen`` against ``drop_count`` and the ``STATUS`` read data, in every cycle of the
       12 runs
     -
     - no difference, and the ``failure`` run sets the flag once before a reinitialization
       clears it
   * - a bank engine with the stop against one without, a passing test
     -
     - identical at every output in every cycle
   * - the same engine with a mismatch at each of its 2,560 reads in turn
     -
     - ``FAIL_ROW`` right every time, at most 40 edges from the read to ``done``, no row read in
       two cycles running, the ``drain_count`` mutant check holds

The last three checks ran with a checker bound into ``qm_regs`` and a testbench of the engine
alone, neither of which is kept. The layout ECO, the sign-off runs, equivalence and bench runs of
netlists were not run for the trial.
