Closure run, release 1.3
========================

Release 1.3 adds spare cells to both levels, reads the revision byte of ``ID`` from tie cells
that metal alone can reconnect, and adds the metal-only ECO stage. The function is that of
release 1.2: ``ID`` still reads 0x4B514D01, and the bench is release 1.2's, unchanged. The
layout moved in four places, each found on the way and mended at its cause.

The closure run is ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` from a fresh
clone of commit ``5b7634f`` with an empty ``build/``: both levels from RTL to GDS, the ECO stage
included, then the sign-off command on each level (``signoff run -j 4 --record``) and the
project's own checks on those runs' databases. Its routed DEFs and the top's GDS are byte for
byte those of the working build that the trial ECO was made on.

What changed from release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Record
   * - Spare cells
     - 25 clusters in the slice (300 spares, 50 of them flip-flops) and 53 at the top (636, 106),
       made after global placement, tied, held and kept off the tree and the chains
     - ``doc/plan.rst``, "Spare cells"
   * - Revision byte of ``ID``
     - Read from a pair of tie cells a bit (``qm_revision``). Synthesis and every layout stage
       keep both cells of a pair and the bit's net, and the open cell stands beside the one in
       use. Repair had dropped four low ties and served their bits from other tie cells.
     - ``eco_trial.rst``
   * - Slice channel mouths
     - Cells stay out of the top 20 um of each channel between the slices. With the revision
       ties and the spares together, the top 5 um kept clear left the third channel's top at
       139% of its tracks and global routing stopped (1,852 congested gcells). At 20 um the
       worst spot is 115%, near the register files, and the router ends with 0 violations.
     - commit ``947215a``
   * - Register file clock gates
     - The top's register-file clock gates are leaves of the tree, no longer hung on it once
       built. Flat skew at SS fell from 76.6 to 52.7 ps.
     - ``clock_skew_1_2.rst``
   * - Slew on the register files' write data
     - After the tree change, eleven ``AO21x1`` cells driving register-file write data pins
       came out up to 31 ps over the 320 ps slew limit. The last stage sizes a driver up when
       its pin or load lies over 300 ps on the extracted wires. A full repair of slew and load
       there put in 546 buffers and left the router 948 faults, and was not kept.
     - commit ``ab47dbf``
   * - Metal-only ECO stage
     - A patch file reconnects spares and tie cells in a level's routed database, and only the
       patch's nets are routed again. Trial ECO below.
     - ``eco/README.rst``, ``eco_trial.rst``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``qm_slice``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``qm_top``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout of both levels took 9 minutes, the slice's sign-off 20 minutes and the top's 70
minutes at four jobs, while the trial ECO's stage and partial runs shared the machine. The status
lines are in ``excerpts/qm_slice_signoff_1_3.txt`` and ``excerpts/qm_top_signoff_1_3.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice``
     - ``qm_top``
     - release 1.2 (slice, top)
   * - setup slack, worst mode and corner (ns)
     - +0.1129
     - +0.0192
     - +0.0625, +0.0407
   * - hold slack, worst mode and corner (ns)
     - +0.0134
     - +0.0136
     - +0.0138, +0.0121
   * - power, TT, at the workload of record (mW)
     - 43.56
     - 216.62
     - 43.54, 216.03
   * - static IR drop, VDD
     - 0.51%
     - 2.42%
     - 0.56%, 2.42%
   * - synthesized cells
     - 14,176
     - 32,191
     - 14,176, 32,578
   * - placed cells, fill and taps included
     - 19,459
     - 44,601
     - 19,893, 43,979
   * - die area (um2)
     - 18,441
     - 104,380
     - the same
   * - lines and branches covered (%)
     - 100.00, 100.00
     - 99.62, 99.19
     - the same
   * - mutants caught, all and control (%)
     - 100, 100
     - 93, 100
     - the same

The top's synthesized netlist is 387 cells smaller than release 1.2's. Its only RTL change is the
revision tie cells, whose bits reach the read logic of ``qm_regs`` as nets instead of constants. The slice's netlist is that
of release 1.2. The top's two surviving mutants are those of earlier releases
(``qm_regs`` line 290, formerly 285, and ``qm_march`` line 149), shown equivalent by the own gate
checks on every run.

The top's setup slack fell from +40.7 to +19.2 ps. Its worst path is a port budget into an
ingress unit's ``cell_allowed`` flag, as in release 1.2, and the mean clock arrival that the port
delays count from lies at 359.7 ps at SS with the mended tree. The
slice's rose from +62.5 to +112.9 ps with the placement that the spares shifted.

Own checks
----------

The own checks ran in the same make call, on the closure run's databases, and all passed:

.. code-block:: text

   PASS flat_timing: setup WNS 25.4 ps, hold WNS 13.4 ps
   PASS clock_tree: insertion 381.0 ps, skew 52.7 ps, top tree 156.6 ps, slice tree 212.3 ps
   PASS macro_paths: macro setup slack 62.3 ps
   PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
   PASS outline: slice height/width 1.490, utilization 54.2% with spares (53.9% without, target 54%), widest top channel 8.424 um
   PASS spare_distance: qm_slice max 17.0 um, p95 14.4 um (limit 20), 25 clusters, 1.57% spares; qm_top max 25.1 um, p95 19.8 um (limit 30), 53 clusters, 1.45% spares
   PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 58 of 58 chains shift
   PASS scan_complete: flip-flops on chains, qm_slice 100.00%, qm_top 100.00%
   PASS reset_known: rtl known in 400 cycles; netlist known in 400 cycles
   PASS gates: 12 of 12 bench runs pass with the gate, mutant and bank access checks
   PASS bench_starts: 60 of 60 runs pass
   PASS ir_sum: worst 2.609% (at most 3.0)

``scan_complete`` names the spare flip-flops that it leaves out, 50 in the slice and 106 at the
top, each with every input on its tie and its output open. The clock tree's latest sink is
``u_core.u_list.gen_bank[0].u_bank.u_march.check_row[5]`` at 381.0 ps and its earliest
``u_slice2/u_bank2.u_macro/clk`` at 328.3 ps.

The macro paths, flat at SS in ``func``:

.. code-block:: text

   slice bank write (address, data, enables): 189.6 ps
   slice bank read data: 504.4 ps
   pointer register file read to the list registers: 81.1 ps
   list registers through the select to the pointer read address: 350.0 ps
   pointer register file write: 65.0 ps
   free-list register file write: 364.5 ps
   free-list register file read data: 296.2 ps

The drop inside the slices:

.. code-block:: text

   VDD: pass 2.609% (at most 3.0): top 2.099% at u_slice2 (296.2, 87.3) + slice 0.510% at clkbuf_bank_u_bank1_u_macro (36.9, 164.4)
   VSS: pass 2.328% (at most 3.0): top 1.879% at u_slice1 (176.6, 86.9) + slice 0.449% at FILLER_602_1358 (74.5, 163.6)

Hand-off
--------

``make handoff`` ran in the same clone from the closure run's databases. The manifest's hashes
match both sign-off runs, the flat netlist is equivalent to the two final netlists, and the eight
SDC files read back (``excerpts/handoff_1_3.txt``). The flat netlist, the DEFs and the GDS carry
the spares. The abstracts and timing views do not, because spares have no port and no arc.

Release runs
------------

``signoff run -j 8 --release`` ran on both levels at ``5b7634f`` in the same clone, on the closure
run's databases, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 19 and 20 figures with ``runs/signoff.csv`` as the closure run wrote
it, and all lay within 2%. The slice took 11 minutes and the top 36. The status lines are in
``excerpts/qm_slice_release_1_3.txt`` and ``excerpts/qm_top_release_1_3.txt``.

What was not run: ``make ci`` as a whole at the commit of record. Its steps ran one by one on the
working build of the same inputs (``ci-flow``, ``ci-equiv``, both early runs, the floorplan
cases, the model's tests and the BIST register table passing), and the closure run covers its
sign-off and gate steps. The hand-off's bad-input cases were not run again.
