Closure run, release 1.5
========================

Release 1.5 is revision 0x03. Its RTL holds revision 0x02's changes (a data bank's BIST stops at
its first mismatch, ``STATUS`` bit 9 ``DROP_SEEN``) and a mended write arbiter, and both levels
are laid out anew from it. ``ID`` reads 0x4B514D03.

Write arbiter
-------------

The testbench's ``fairness`` test, run in the ``lightload`` run, holds one input at line rate to
its own output and seven inputs waiting on one hot output that holds its 32 reserved rows and the
whole shared pool, and then drains that output at line rate. On release 1.4's RTL the seven
inputs took 2, 0, 0, 0, 0, 0 and 832 of the 835 freed rows (busy input 6, hot output 0). The
round-robin start moved past every write, and the busy input's lone writes between two freed rows
put it back at the busy input's neighbour each time. The start now moves only when another port
asked in the same cycle, so a port that asks and loses comes nearer the start at each write:

.. code-block:: text

   fairness: busy input 6, hot output 0 sent 835 cells; cells taken by inputs 0 to 7: 119 119 120 119 119 119 833 119

Every other bench run gave the figures of release 1.4 (1,000 cells a kilocycle, latency 11,
833 cells a kilocycle sustained). The scheduler's start across outputs still moves at every pick,
because an output that loses keeps its own credit and slots and asks again in the next cycle. The
mutant draw moved with the RTL and left a survivor there (the start moving only in cycles without
a pick), which the directed bench's new run ``order`` catches: with every output offered one cell
at the same edge after output 4 sent alone, the outputs must start in the order 5, 6, 7, 0, 1, 2,
3, 4, and the mutant starts them from 1.

Layout
------

Each level was built from RTL to GDS with ``make slice-route slice-views top-route`` at 8
threads, in about 1 minute for the slice and 4 for the top.

.. list-table::
   :header-rows: 1

   * - Build
     - Slice
     - Top, flow at SS and FF on extracted wires
     - Outcome
   * - first, release 1.3's scripts
     - die 111.294 x 165.780 um (18,450.3 um2), sign-off setup +63.5 ps
     - setup -42.4 ps, TNS -0.173 ns, hold +12.9 ps
     - slice die over its 18,450 um2 goal, top setup missed
   * - second, slice at 51.05%, hold buffers off setup paths
     - die 111.240 x 165.780 um, sign-off setup +54.1 ps, hold +13.1 ps
     - setup +5.6 ps, hold +14.8 ps (sign-off +18.1 ps and +14.0 ps), every net routed again in
       the ECO stage
     - signed off, then replaced
   * - third, the ECO stage's table of cell places kept
     - as the second, byte for byte
     - setup +11.5 ps, hold +14.6 ps, 145 nets routed again in the ECO stage
     - of record

The slice's early-stopping BIST added five cells to its netlist, which rounded the core one site
wider at 51% utilization, and the die came to 0.3 um2 over the specification's goal. At 51.05% the
die is release 1.3's again.

The first top missed setup on port inputs into the ingress units' ``cell_allowed`` flags of ports
4 to 6, the path that has been the top's worst in every release (``clock_skew_1_2.rst``):

.. code-block:: text

   rx_dest[14] -> u_core.g_ingress[4].u_ingress.cell_allowed   -42.40
   rx_first[5] -> u_core.g_ingress[5].u_ingress.cell_allowed   -20.55
   rx_dest[18] -> u_core.g_ingress[6].u_ingress.cell_allowed    -9.92

The worst path ran through two hold buffers on the port's trunk ahead of its port buffer and one
after it (141 ps at SS together), which the repair at global routing had put there. On the routed
wires the worst hold path through that trunk kept 71.8 ps at FF, and the three flags kept 55 to 65
ps of hold, so the buffers were no longer needed. The ECO stage now takes a hold buffer off a path
under 10 ps of setup slack when the worst hold path through it keeps 15 ps without the buffer's
delay at FF, one buffer at a time (``eco_unbuffer_slack`` and ``eco_unbuffer_hold_margin`` in
``flow/qm_top.tcl``).

The second build, with the slice resized, met setup at the top before that step (0.0 ps at the
stage's start, from -137.2 ps at global routing and -13.7 ps after its repair). The step took four
hold buffers off near-critical paths, each with 39.5 to 51.0 ps of hold before, and the flow's
worst setup path was then a register-file write address at +5.6 ps, under the 40 ps of extra
uncertainty that the flow gives the register files.

In that build the new step's variable for a path's arrival took the name of the table of cell
places that the stage compares after its repairs, so every cell counted as changed and the stage
routed all 46,851 nets of the top again (``eco: 46851 nets routed again``). The layout was clean
and both levels signed off on it, at commit ``c7a6bab``, with release runs, hand-off and CI passing
at ``339b896``. With the name changed the stage routes 145 nets again, as its rule says, and the
top's flow timing ends at +11.5 ps setup and +14.6 ps hold with no router violation. The slice
does not run the step and is unchanged byte for byte. Release 1.5 is the third build, and the
closure below is its own.

Closure run
-----------

The closure run is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a fresh
clone of commit ``91f1a28`` with an empty ``build/``: both levels from RTL to GDS, the sign-off
command on each and the project's own checks, in 59.4 minutes. Its routed DEFs of both levels are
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

The status lines are in ``excerpts/qm_slice_signoff_1_5.txt`` and
``excerpts/qm_top_signoff_1_5.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice``, 1.4
     - ``qm_slice``, 1.5
     - ``qm_top``, 1.4
     - ``qm_top``, 1.5
   * - setup slack, worst mode and corner (ns)
     - +0.0884
     - +0.0541
     - +0.0189
     - +0.0240
   * - hold slack, worst mode and corner (ns)
     - +0.0134
     - +0.0131
     - +0.0122
     - +0.0140
   * - power, TT, at the workload of record (mW)
     - 43.56
     - 43.65
     - 216.62
     - 217.05
   * - static IR drop, VDD
     - 0.51%
     - 0.46%
     - 2.42%
     - 2.43%
   * - synthesized cells
     - 14,181
     - 14,181
     - 32,616
     - 32,487
   * - placed cells, fill and taps included
     - 19,459
     - 19,375
     - 44,601
     - 45,145
   * - wire length (um)
     - 190,666
     - 189,743
     - 499,717
     - 497,614
   * - lines and branches covered (%)
     - 100.00, 100.00
     - 100.00, 100.00
     - 99.63, 99.20
     - 99.63, 99.20
   * - mutants caught, all and control (%)
     - 100, 100
     - 100, 100
     - 93, 100
     - 93, 100

The release 1.4 columns are revision 0x02's configurations. The top's synthesized netlist has 296
cells more than release 1.3's and 129 fewer than revision 0x02's reference netlist, which was
synthesized from release 1.3's RTL with the revision's patch. The slice's setup slack is the
lowest of any release (release 1.3: +112.9 ps), on its ``rst_n`` port budget into the ingress
unit's ``capture_en`` registers. Against the second build, whose ECO stage routed every net
again, the top's setup rose from +18.1 to +24.0 ps and its hold stayed at +14.0 ps. The top's two
surviving mutants are those of every release since 1.1 (``qm_regs`` line 298, ``qm_march`` line
156), which the own gate checks follow as shadows. The top's DRC ran on 221 of its 1,104 windows
and the slice's on 41 of 204, as the sign-off command draws them.

Own checks
----------

The own checks ran in the same make call on the closure run's databases, and all passed:

.. code-block:: text

   PASS flat_timing: setup WNS 23.9 ps, hold WNS 12.3 ps
   PASS clock_tree: insertion 392.5 ps, skew 51.6 ps, top tree 171.8 ps, slice tree 219.2 ps
   PASS macro_paths: macro setup slack 52.7 ps
   PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
   PASS outline: slice height/width 1.490, utilization 54.2% with spares (53.9% without, target 54%), widest top channel 8.424 um
   PASS spare_distance: qm_slice max 17.0 um, p95 14.4 um (limit 20), 25 clusters, 1.57% spares; qm_top max 25.2 um, p95 19.1 um (limit 30), 55 clusters, 1.49% spares
   PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 58 of 58 chains shift
   PASS scan_complete: flip-flops on chains, qm_slice 100.00%, qm_top 100.00%
   PASS reset_known: rtl known in 400 cycles; netlist known in 400 cycles
   PASS gates: 12 of 12 bench runs pass with the gate, mutant and bank access checks
   PASS bench_starts: 60 of 60 runs pass
   PASS ir_sum: worst 2.567% (at most 3.0)

The top's spare grid came to 55 clusters (660 spares, 110 of them flip-flops) where release 1.3's
had 53, and every spare is unused. ``make own-check-cases`` ran in the same clone on these
databases, and all 12 cases failed as they must (``excerpts/own_check_cases_1_5.txt``). The
IR-sum case's bad input drops one slice's drop figures, and the check fails it as not judged.

Release runs
------------

The closure run's clone was moved to commit ``8eb6608``, which adds only this record, the
figures of ``runs/signoff.csv`` and documents, so its working tree was clean and no input of the
databases changed. ``signoff run -j 11 --release`` ran there on each level, each into a folder of
its own:

.. code-block:: text

   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 19 and 20 figures with ``runs/signoff.csv`` as the closure run wrote
it, and all lay within their bounds. The runs took about 10 and 29 minutes beside the hand-off and
its cases. The status lines are in ``excerpts/qm_slice_release_1_5.txt`` and
``excerpts/qm_top_release_1_5.txt``. The second build had passed the same runs at ``339b896``.

Hand-off
--------

``make handoff THREADS=4`` ran in the same clone at ``8eb6608`` on the closure run's databases,
beside the release runs, and wrote every view. The manifest names commit ``8eb6608`` with no local
change, revision 0x03 and ``ID`` 0x4B514D03. Its hashes of both levels' DEF and GDS match the
files that the sign-off runs judged, the flat netlist is equivalent to the two level netlists,
which the sign-off runs prove against their reference netlists (``equiv``) and the RTL (``rtl``),
and the eight SDC files read back (``excerpts/handoff_1_5.txt``). ``make handoff-cases`` then ran
there as well: the flat netlist with one gate changed was found not equivalent, the read-back
refused an SDC that sources other files and one that names a missing port, and the BIST register
map failed as out of date on a package with its base moved.

CI
--

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of ``8eb6608`` with an empty ``build/``:
every step of ``make ci`` passed (10 of 10) in 329 s, and the clone's working tree stayed clean.

Not run
-------

- No DRC beyond the sign-off command's own draw of windows (221 of 1,104 at the top, 41 of 204 in
  the slice).
- The metal ECO of release 1.3 (``eco/``), which this layout makes unnecessary, did not run again.
