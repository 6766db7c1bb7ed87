Closure run, release 1.7
========================

Release 1.7 is revision 0x05. Its RTL is release 1.6's with the write arbiter's start over outputs
kept at an output that waits, and both levels are laid out anew from it. ``ID`` reads 0x4B514D05.

Write arbiter
-------------

The testbench's ``fairness`` test has a third pass, ``last_row_pass``. A hot output without
credits takes its reserved rows and the whole shared pool, an output takes 31 rows, and six other
inputs then send back to back to their own outputs at six fixed edges of every eight, in the order
of their outputs after the waiting output, while its own input sends to it. On release 1.6 the
output never took its last reserved row, on every seed:

.. code-block:: text

   last row: output 3, hot output 1, queue 12 holds 31 cells
   ERROR cycle 51166: last row: output 3 holds 31 rows with a cell of input 3 staged for it and its reserved row free

The admission flags are registered and count a write in the current cycle for every output
allowed in it. An output at its last reserved row that asked and was not written therefore lost
its flag for the next cycle, and asked only in alternate cycles. The start over outputs moved
past the output given at every write, also at writes in cycles in which the waiting output could
not ask, and the six paced writers set it just before another asking output at each of its
requests. An output that holds all its reserved rows and waits for the one free shared row
behaves the same way, since the pool's flag drops alike.

The start over outputs now stops at an output that asked in the last cycle and was not written:
the arbiter registers, by output, that it asked and was not written, counts those outputs as
asking when it moves the start, and sets the start to such an output, not past it, when it comes
first. Grants still go by the outputs asking in the cycle, so the write path is unchanged, and
the start never passes an output that waits with a reserved row.

.. code-block:: text

   last row: output 3, hot output 1, queue 12 holds 32 cells
   fairness: busy inputs 6 and 6, hot output 0 sent 835 cells; cells taken by inputs 0 to 7: 119 119 120 119 119 119 833 119
   fairness: busy inputs 6 and 0, hot output 5 sent 835 cells; cells taken by inputs 0 to 7: 833 139 139 139 139 139 833 139

``last_row_pass`` passed on 13 seeds, each drawing its own waiting and hot outputs, and every
other run of the bench and of the directed bench gave release 1.6's figures (1,000 cells a
kilocycle, latency 11, 833 cells a kilocycle sustained, ``sharing`` 416 and 416 then 415 and 416
rows).

The shared case has no test in the locked bench, so the directed bench gained a run
``lastshared``, written from the specification by a writer other than the RTL's. A hot output
holds its reserved rows and the whole shared pool, a second output holds its 32 reserved rows,
and the six other inputs and the second output's own input send on fixed edges as above. One
credit to the hot output then frees one shared row, which the second output must take within
2,000 cycles. The run takes eight pairs, every output waiting once, with the credit counted at
each of the eight edges. The locked bench's third pass and this run on the RTL of each revision:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``last_row_pass`` (seeds 1 to 3)
     - ``lastshared`` (8 pairs)
   * - release 1.7, revision 0x05
     - takes the row on every seed
     - takes the row in 8 of 8
   * - release 1.6, revision 0x04
     - stays at 31 rows on every seed
     - stays at 32 rows in 7 of 8
   * - release 1.5, revision 0x03
     - takes the row on every seed
     - takes the row in 8 of 8
   * - release 1.3, revision 0x01
     - stays at 31 rows on every seed
     - stays at 32 rows in 7 of 8

Whether the fault shows depends on the edge at which the row comes free. A first version of the
run, which let the credit land where it happened to, passed on release 1.6, so each pair now has
its credit at a stated edge. On release 1.6 the pair with the credit at edge 5 still takes the
row.

Mutants
-------

The mutant draw of the top moved with the RTL, and none of its mutants falls in the arbiter's new
logic. Without that logic the arbiter is release 1.6's, on which both new tests fail (above). The
two survivors of every release since
1.1 (``qm_regs`` line 298, ``qm_march`` line 156) still survive, and the own gate checks follow
them as shadows. The free-list mutant that survived in release 1.6 (``qm_free_list`` line 112,
``next_valid_q`` inverted in bank 0's list) is proved equivalent by the sign-off command in this
run and in an earlier mutant run of the same RTL. Release 1.6's reasoning, that only the end of a
reinitialization can move, by up to three cycles, was not checked against what that proof covers.

Layout
------

One build, ``make slice-route slice-views top-route THREADS=8``, took both levels from RTL to GDS
in the working tree. The slice's RTL is unchanged but for the package's ``ID`` value, which the
slice does not use. Its picture and its recorded sign-off figures are release 1.6's. The
top synthesized to 32,871 cells, 285 fewer than release 1.6, with 5,915 registers (the eight new
ones are the arbiter's record of outputs that asked and were not written). Its paths at placement
and clock tree met with ideal and then propagated clocks. At the ECO stage the routed wires left
hold at +10.7 ps, which 133 hold buffers and 21 resized cells brought to +12.9 ps, and 310 nets were
routed again. The flow's final timing was +35.6 ps setup at SS and +12.9 ps hold at FF, with no
router violation.

Closure run
-----------

The closure run is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a fresh
clone of commit ``20526bd`` with an empty ``build/``: both levels from RTL to GDS, the sign-off
command on each and the project's own checks, in 61 minutes. Its routed DEFs of both levels are
byte for byte those of the working build.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``qm_slice``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``qm_top``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The status lines are in ``excerpts/qm_slice_signoff_1_7.txt`` and
``excerpts/qm_top_signoff_1_7.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice``, 1.6 and 1.7
     - ``qm_top``, 1.6
     - ``qm_top``, 1.7
   * - setup slack, worst mode and corner (ns)
     - +0.0541
     - +0.0252
     - +0.0404
   * - hold slack, worst mode and corner (ns)
     - +0.0131
     - +0.0123
     - +0.0121
   * - power, TT, at the workload of record (mW)
     - 43.65
     - 216.80
     - 216.92
   * - static IR drop, VDD
     - 0.46%
     - 2.43%
     - 2.43%
   * - synthesized cells
     - 14,181
     - 33,156
     - 32,871
   * - placed cells, fill and taps included
     - 19,375
     - 45,661
     - 45,037
   * - wire length (um)
     - 189,743
     - 483,982
     - 482,358
   * - lines and branches covered (%)
     - 100.00, 100.00
     - 99.63, 99.20
     - 99.63, 99.21
   * - mutants caught, all and control (%)
     - 100, 100
     - 93, 95
     - 93, 100

The top's control figure is 95% by the sign-off bench alone and 100% with the directed bench,
whose ``recycle`` run catches the free-list mutant of line 118. The top's worst setup path is
still a port input into an ingress unit's ``cell_allowed`` flag (``rx_dest[4]``). The flat clock
skew fell from 65.8 to 52.8 ps (at FF; 50.7 ps at SS), with the latest sink now a slice register
(385.0 ps) and the earliest a list-engine register at the top (334.3 ps). The top's DRC ran on the
windows that the sign-off command draws, as in every release.

Own checks
----------

The own checks ran in the same make call on the closure run's databases, and all passed:

.. code-block:: text

   PASS flat_timing: setup WNS 25.9 ps, hold WNS 11.3 ps
   PASS clock_tree: insertion 385.0 ps, skew 52.8 ps, top tree 169.5 ps, slice tree 216.8 ps
   PASS macro_paths: macro setup slack 81.2 ps
   PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
   PASS outline: slice height/width 1.490, utilization 54.2% with spares (53.9% without, target 54%), widest top channel 8.424 um
   PASS spare_distance: qm_slice max 17.0 um, p95 14.4 um (limit 20), 25 clusters, 1.57% spares; qm_top max 25.0 um, p95 19.0 um (limit 30), 55 clusters, 1.49% spares
   PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 58 of 58 chains shift
   PASS scan_complete: flip-flops on chains, qm_slice 100.00%, qm_top 100.00%
   PASS reset_known: rtl known in 400 cycles; netlist known in 400 cycles
   PASS gates: 12 of 12 bench runs pass with the gate, mutant and bank access checks
   PASS bench_starts: 60 of 60 runs pass
   PASS ir_sum: worst 2.564% (at most 3.0)

The macro paths: slice bank write +161.3 ps and read data +512.7 ps, pointer register file read to
the list registers +99.7 ps, list registers through the select to its read address +302.3 ps, its
write +81.2 ps, free-list write +370.8 ps and read data +335.7 ps. Flat at SS the boundary paths
into the slices keep +239.8 ps and those out of them +332.0 ps. The top's ten chains hold 5,915
flip-flops, nine of 648 or 649 on ``clk`` (chains 2, 4, 6 and 8 invert) and one of 79 on
``reg_clk``. Its spare grid has 55 clusters (660 spares, 110 of them flip-flops), all unused.

``make own-check-cases`` ran in the release clone on these databases, and all 12 cases failed as
they must (``excerpts/own_check_cases_1_7.txt``).

Release runs
------------

The closure run's clone was moved to commit ``3f10afe``, which adds only this record, the figures
of ``runs/signoff.csv`` and documents, so its working tree was clean and no input of the databases
changed. ``signoff run --release`` ran there on each level, at 4 and 7 cores side by side, each
into a folder of its own:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 19 and 20 figures with ``runs/signoff.csv`` as the closure run wrote it,
and all lay within their bounds. The status lines are in ``excerpts/qm_slice_release_1_7.txt``
and ``excerpts/qm_top_release_1_7.txt``.

Hand-off
--------

``make handoff THREADS=4`` ran in the same clone at ``3f10afe`` on the closure run's databases,
beside the release runs, and wrote every view. The manifest names commit ``3f10afe`` with no local
change, revision 0x05 and ``ID`` 0x4B514D05. Its hashes of both levels' DEF and GDS match the
files that the sign-off runs judged, the flat netlist is equivalent to the two level netlists,
and the eight SDC files read back (``excerpts/handoff_1_7.txt``). ``make handoff-cases`` then ran
there: the flat netlist with one gate changed was found not equivalent, the read-back refused an
SDC that sources other files and one that names a missing port, and the BIST register map failed
as out of date on a package with its base moved.

CI
--

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of ``3f10afe`` with an empty ``build/``:
every step of ``make ci`` passed (10 of 10) in 700 s, beside the release runs, and the clone's
working tree stayed clean.

Not run
-------

- No DRC beyond the sign-off command's own draw of windows.
- The metal ECO of release 1.3 (``eco/``), which this layout makes unnecessary, did not run again.
  Its scripts run at commit ``c17be00``.
- The time an output that waits at its last row takes to be written is not measured. The bench
  reads its queue count once, 3,000 cycles (``last_row_pass``) or 2,000 cycles (``lastshared``)
  after the case is set up.
- On release 1.6, whether ``lastshared`` catches the fault depends on the edge at which the shared
  row comes free, and each edge is taken with one pair of outputs only.
