Revision 0x02
=============

Revision 0x02 is release 1.4, the first metal revision of release 1.3. It sets the revision byte
of ``ID``, adds a drop flag to ``STATUS`` at the top and ends a data bank's BIST at its first
mismatch in the slice. These are the changes of the trial ECO ("Trial ECO"), but the slice's
change has a new design that fits the spares next to each bank engine, and the top's new flag
joins a scan chain. Everything is made from the base's spare cells and revision tie cells, and no
cell is added, removed, moved or resized.

The RTL change is ``rtl.patch`` beside this note, applied to a copy of ``rtl/`` in
``build/eco/rev02/rtl`` by ``make eco-rev02-rtl``. The layout patches are ``qm_slice.eco`` and
``qm_top.eco``. The revision's own testbench, ``qm_rev02_tb.sv``, runs as an extra bench in both
sign-off configurations with the tests ``drop``, ``banks`` and ``full``.

What the user sees
------------------

.. list-table::
   :header-rows: 1

   * - register or field
     - revision 0x01
     - revision 0x02
   * - ``ID``
     - 0x4B514D01
     - 0x4B514D02
   * - ``STATUS`` bit 9, ``DROP_SEEN`` (RO)
     - reads 0
     - 0 after a main reset, set by the first cell dropped for a failed queue, cleared when a
       reinitialization completes
   * - ``BIST[i]`` of a data bank, i = 0 to 15, a test that finds a mismatch
     - runs to its end
     - stops in the cycle after the engine's fail register sets, with ``DONE`` and ``FAIL`` set,
       ``BUSY`` clear, the bank back on the functional path and ``FAIL_ROW`` the row of the
       first mismatch

``DROP_SEEN`` is set by exactly the drops that count in ``DROP_COUNT``, so it reads 1 exactly when
the counter is not 0. The reset value of ``STATUS`` stays 0x2.

A stopped bank test ends at the engine within 6 cycles of the read that mismatched, and the
status reaches ``BIST[i]`` two cycles later. The testbench holds it to 64 cycles. A new start is
accepted at once. A passing test is unchanged cycle for cycle, and the tests of the pointer and
free-list macros (16 to 23) are not changed.

Design
------

Revision
~~~~~~~~

Each bit of the revision byte is driven by a TIEHI and TIELO pair in ``u_regs.u_revision``. The
patch moves the net of bit 0 to its low tie and the net of bit 1 to its high tie, and each tie
that gives up the bit takes the other's open net. The RTL changes ``ID_VALUE`` in the package.

Drop flag
~~~~~~~~~

``drop_count`` is clocked by the gated clock ``drop_clk``, which runs only at a main reset, a
completed reinitialization and a drop. The flag is one more flip-flop on that clock with
``D = rst_n & ~reinit_complete``, so it loads 0 at the first two and 1 at a drop. A drop in the
cycle that completes a reinitialization leaves the flag at 0, as it leaves the counter at 0.

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - connections
   * - ``spare_c32_sdfh_0``
     - the flag
     - ``CLK`` on the leaf of ``drop_clk`` at ``u_regs.drop_count[0]``, ``D`` on the net that
       synthesis already builds for ``rst_n & ~reinit_complete``
   * - ``spare_c32_nor2_0``
     - a ``STATUS`` read with the flag set
     - the inverted ``STATUS`` read term and the flag's ``QN``
   * - ``spare_c32_ao22_0``
     - bit 9 of the read data register's D, ORed with that read
     - one pair on the old D net, the other on the NOR2's output, and ``Y`` to the D pin of
       ``u_regs.access_rdata[9]``

The flag joins a scan chain between ``u_core.u_list.gen_bank[2].u_bank.u_march.step[7]`` and
``.element[2]``, with their scan enable. Its ``SI`` takes the ``QN`` of ``step[7]``, and its
``QN`` drives the ``SI`` of ``element[2]``. The new sink on ``drop_clk`` is listed under the
configuration's ``except`` with its reason.

Early end of a bank test
~~~~~~~~~~~~~~~~~~~~~~~~

The stop sits behind the parameter ``STOP_ON_FAIL`` of ``qm_march``, 0 by default, which only
``qm_slice_bist`` sets. The top's eight engines keep the default. In each of the four bank
engines:

- ``stop = fail & running``
- ``done' = done_D | stop``
- ``active' = active_D & !stop``
- ``running' = running_D & !stop``

where ``X_D`` is the net at the D pin of register ``X`` in the base. The stop clears ``running``
and ``active`` in the cycle after ``fail`` sets, which ends the bank's accesses and releases the
bank. The drain count stays clear, so the engine's own last-step logic is unchanged and
``drain_count`` is still loaded only at the last step, as the own checks' mutant check on it
requires. The trial forced the sequencer to its last
step instead, to reach ``done`` through the normal drain, and that took eight forced registers
in each engine.

Each engine takes six gates of its nearest cluster, 4.5 to 9.0 um away, and no flip-flop:

.. list-table::
   :header-rows: 1

   * - gate
     - function
   * - ``NOR2``
     - ``stop`` from the inverted outputs of ``fail`` and ``running``
   * - ``INV``
     - ``!stop``
   * - ``AO22``
     - ``done' = done_D | stop``, each pair on one net
   * - ``AND2``
     - ``active' = active_D & !stop``
   * - ``NAND2``
     - ``running_D`` NAND ``!stop``
   * - ``XNOR2``
     - that NAND against the cluster's tie, as an inverter, gives ``running'``

.. list-table::
   :header-rows: 1

   * - engine
     - cluster
   * - ``u_bist.g_bank[0].u_march``
     - ``spare_c03``
   * - ``u_bist.g_bank[1].u_march``
     - ``spare_c06``
   * - ``u_bist.g_bank[2].u_march``
     - ``spare_c14``
   * - ``u_bist.g_bank[3].u_march``
     - ``spare_c21``

Layout
------

Both patches route on M2 and M3, so only the M1, V1, M2, V2 and M3 masks can change. The
configurations hold V3 and every layer above wire by wire and bound the nets routed again at 48
in the slice and 12 at the top.

Before the router runs, each patched database is timed at SS with the patch's nets on wires
estimated from placement and every other net on the release's extraction, and only a change that
meets setup and the slew and capacitance limits is routed. The revision's slice estimates
+88.8 ps with a worst slew of 110 ps.

Designs tried
-------------

.. list-table::
   :header-rows: 1

   * - design
     - gates and flip-flops
     - farthest spare
     - estimated slack and slew
     - routed slack
     - result
   * - trial, 8 forced sequencer registers
     - 1 flip-flop and 10 gates an engine
     - 70 um
     - -224.8 ps, 420 ps
     - -159.9 ps at sign-off
     - FAIL
   * - stop sets ``done`` and clears ``active``, the sequence runs on unseen
     - 1 NOR2, 1 NAND2, 1 AND2 and 1 AO22 an engine, with ``accept`` in the stop term
     - 9.0 um
     - not estimated
     - not routed
     - dropped at the engine model: a start accepted while the old sequence still ran compared up to
       three reads in flight against the new test, and 642 of 2,560 mismatch positions reported a
       wrong ``FAIL_ROW`` after a restart
   * - revision, stop clears ``running`` and ``active``
     - 1 NOR2, 1 INV, 1 AO22, 1 AND2, 1 NAND2 and 1 XNOR2 an engine
     - 9.0 um
     - +88.8 ps, 110.2 ps
     - +81.8 ps and 116.8 ps on the patch's nets with the flow's constraints, +88.4 ps at sign-off
       (slice run of 16:10 on the main build)
     - slice sign-off passes but for its record row, which the release run writes

Spares for a later base
-----------------------

For changes of this kind, each bank engine needs one cluster within 10 um that holds at least a
NOR2, an INV, an AO22 and two AND2 (or an AND2 and a NAND2 with an inverter), and one SDFH for a
change that adds state.

The trial's kind of change, forcing the sequencer, needed 6 OR-type and 2 AND-type gates an
engine. One cluster's single AO22 and AND2 cannot give that, and the gates came from clusters up
to 70 um away. A base that wants such changes should carry two clusters within 10 um of each
engine, or clusters with two AO22 and two AND2 in the bank-engine area.
