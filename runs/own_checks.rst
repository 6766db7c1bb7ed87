Own checks
==========

The queue manager is timed flat with its four slices (``u_slice0`` to
``u_slice3``) in place, and the targets that the sign-off command does not
measure are checked by our own scripts in ``signoff/checks``. ``make
own-checks`` runs them all and prints one line per check. Each figure is
also written to ``build/checks/NAME.txt``.

Inputs
------

The figures below are those of the release 1.1 closure run
(``closure_1_1.rst``), which repeat those of release 1.0's closure run
(``closure.rst``) and add the IR sum. The checks read the databases of the two whole sign-off runs
(``build/signoff/qm_slice`` and ``build/signoff/qm_top``, the Makefile's
defaults): each level's ``layout/final.v`` and
``layout/final.def``, and its ``parasitics/SS.spef`` and ``FF.spef``. The
chains and the synthesized netlists come from ``build/qm_slice`` and
``build/qm_top``. The flat timing sessions (three modes of the top's
constraints, SS for setup and FF for hold, one corner per session) took
about a minute together with 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Verdict
   * - Flat timing, setup at SS
     - func and mbist +29.1 ps, scan_shift +69.4 ps
     - 0 ps
     - PASS
   * - Flat timing, hold at FF
     - +11.8 ps in every mode
     - 0 ps
     - PASS
   * - Slice boundary (func)
     - setup into the slices 371.9 ps and out of them 430.2 ps; hold 62.2 ps and 52.9 ps
     - 0 ps
     - pass
   * - Insertion delay (clk, SS)
     - 369.4 ps, at ``u_slice1/u_write.write_row[1]``
     - 595 ps
     - PASS
   * - Skew (clk)
     - 54.0 ps at SS, 45.0 ps at FF, over 34,968 sinks
     - 100 ps
     - PASS
   * - Top tree to the slice clock pins
     - 156.8 ps
     - 300 ps
     - PASS
   * - Slice tree
     - 212.6 ps
     - 250 ps
     - PASS
   * - Macro paths, setup (func, SS)
     - into macro pins 72.2 ps, out of them 68.9 ps; by class: slice bank write 174.3 ps and
       read 520.0 ps, pointer read to the list registers 102.3 ps, list registers to the
       pointer read address 292.3 ps, pointer write 72.2 ps, free-list write 300.3 ps and read
       470.3 ps
     - 40 ps
     - PASS
   * - SLVT share
     - 0.0% at both levels
     - 35%
     - PASS
   * - Slice outline and utilization
     - height/width 1.490, 54.3%
     - 1.5 +- 0.05, 54% +- 3 points
     - PASS
   * - Top channels
     - 8.424 um between each pair of slices
     - 12 um
     - PASS
   * - Scan shift
     - qm_slice 12 of 12 chains, qm_top 58 of 58 (10 of its own, 48 through the slices)
     - every chain
     - PASS
   * - Scan completeness
     - qm_slice 7,286 of 7,286 flip-flops on chains, qm_top 5,871 of 5,871 (run at ``4d0bde0``)
     - every flip-flop
     - PASS
   * - Control outputs after reset
     - none unknown after 400 cycles, RTL and netlist
     - none unknown
     - PASS
   * - Clock gates
     - 12 of 12 bench runs pass with a check bound to each of the top's 68 gates
     - every run
     - PASS
   * - Equivalent mutants (added after the closure run)
     - 12 of 12 bench runs pass with the checks of the top's two surviving
       mutants bound in beside the gate checks (``tb/qm_mutant_checks.sv``);
       the shadows differ from the design in ``mainreset`` (``main_rdata``,
       287 cycles) and in the BIST runs (``drain_count`` in all 24 engines)
     - every run, and each shadow differing in some run
     - PASS
   * - Bench starts (added after the closure run)
     - 13 of 13 runs pass: three each on the RTL from zero and on the routed netlists from
       unknown, zero and random starts, and ``failure`` from a random start of the RTL (run
       record "Bench runs from unknown starts"). Since commit ``2c9ae0c`` the check gives every
       run every start, and 60 of 60 pass (run record "Closure run, release 1.2")
     - every run
     - PASS
   * - Static drop seen inside a slice (IR sum), VDD
     - 2.681%: the top's 2.095% at ``u_slice2`` plus the slice's 0.586%
     - 3.0%
     - PASS
   * - Static drop seen inside a slice (IR sum), VSS
     - 2.337%: the top's 1.875% at ``u_slice1`` plus the slice's 0.461%
     - 3.0%
     - PASS

The DRC-window check of earlier runs is removed. It judged the markers of
the sign-off command's own DRC, which is the command's to judge, not the
project's.

How the figures are taken
-------------------------

- Slack is taken with the uncertainty and derates of the top's constraints
  (``constraints/qm_top/func.sdc``, ``scan_shift.sdc``, ``mbist.sdc``), read
  after both levels' parasitics. Boundary paths are those between a top
  register and a slice register, which covers every slice port because each
  is registered on both sides.
- Clock arrivals are taken at every flop and macro clock pin of ``clk``
  (34,968 pins), midway between the early and late arrival, so that the
  derates are taken out. Skew is the spread of these arrivals over the whole
  die. The top tree ends at the input of each slice's root clock buffer, and
  the slice tree is counted from there.
- Macro paths are all setup paths that end on a data pin of a
  ``fakeram_256x128``, ``fakeregfile_128x64`` or ``fakeregfile_64x64``, or
  start at one, in functional mode at SS.
- The SLVT share counts every standard cell of a level's netlist except fill,
  tap and decap cells. Macros and the slices are not counted.
- Utilization is the area of cells and banks over the core of the routed
  slice, without fill and decap cells (9,687.0 um2 over 109.080 x 163.620 um).
  We allow 3 points because the floorplan sizes the core from the synthesized
  cells, and the tree, the hold buffers and repair then add 2 to 3 points.
  The height-to-width ratio is allowed 0.05, because the outline is snapped
  to whole rows and to the width of the bank pairs.
- The IR sum reads the voltage files of the two sign-off runs' ir checks
  (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). For each rail it
  takes the top's worst drop at the nodes of any slice instance, which are
  the slices' power pins, and adds the slice's worst drop anywhere in its
  own run. Both runs must name the same workload and window in their power
  checks; a missing file, rail or slice instance fails the check.
- Channels are the gaps between neighbouring slices in the top's DEF,
  using the slice outline that the top was placed with. The check also fails
  when that outline differs from the routed slice.

Findings
--------

The macro paths were the last target to close. On the layout of f890496
the paths into the register files kept 32.9 ps, from the repair walk's read
counter through the zero test of ``walk_read``. With that test registered
(commit ``19fd034``) and 40 ps more setup uncertainty at the register
files' clock pins in the flow constraints, they keep 85.5 ps.

Flat timing read the input path from ``rx_valid[7]`` to the ingress unit's
``cell_allowed`` flag 0.3 ps short on the first build of this layout, because
its port delay counts from the mean clock arrival over every register,
slices included, 6 ps later than in the flow. The ECO stage delays that
flag's clock by one buffer (``qm_top_route.rst``).

With the register files' clocks gated, the paths into the pointer banks
keep 72.2 ps and the worst path out of a register file 68.9 ps.

Metal revisions
---------------

A metal revision keeps every cell of the release, so its own checks are
those of the release with the same limits, run on the revision's
databases. ``make own-checks ECO_CHECK=NAME``, or ``make own-checks-NAME``,
takes the inputs below and writes the results to ``build/checks/NAME``. A
level that the revision does not touch keeps the release's inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - Release
     - Revision
   * - Netlists, DEFs, parasitics and voltage files
     - ``build/signoff/LEVEL``
     - ``build/signoff/LEVEL-NAME``
   * - Chain reports
     - ``build/LEVEL/scan_chains.rpt``
     - ``build/eco/NAME/LEVEL/scan_chains.rpt``
   * - Spares taken
     - none
     - ``build/eco/NAME/LEVEL/changes.txt``
   * - Synthesized netlists
     - ``build/LEVEL/1_synth.v``
     - ``build/eco/NAME/LEVEL/1_synth.v``
   * - RTL and bench runs of the reset, gate and bench-start checks
     - ``rtl/`` and ``design.json``
     - ``build/eco/NAME/rtl`` and ``build/eco/NAME/design.json``

The stitch stage writes one line for each chain with its clock, length and
end flops. A revision's report is written by ``signoff/checks/scan_chains.py``
(``make build/eco/NAME/LEVEL/scan_chains.rpt``, also made by
``make eco-NAME-LEVEL``). It traces every chain of the release again through
the revision's routed netlist, from its scan input port through flops,
buffers and inverters to its scan output port, and adds the chain's
inversions to its line. The script refuses a chain that lost or reordered
release flops, that holds a spare flop which ``changes.txt`` does not take,
or that is longer than 800 flops, and a spare flop that shifts on a scan
enable net which no release flop of its chain uses. A spare flop that the
revision takes and leaves off the chains is only listed, because the
scan-completeness check fails on it.

Every scan flop of the library has only ``QN``, so a spliced spare adds one
flop and one inversion to its chain. The polarity cannot be read from the
length alone, because repair inverters lie on some shift paths (slice chain
11 holds 608 flops and 616 inversions).

The checks changed as follows:

- Scan shift traces each chain through the netlist and expects the traced
  polarity, where it used to take the polarity from the first bit out. The
  traced length, and the inversions where the report gives them, must agree
  with the report.
- Scan completeness follows each chain of the report from its first flop, so
  every flop on a chain is known by name and a flop on no chain is named.
  With ``changes.txt``, a spare flop that the revision takes or wires off its
  tie must be on a chain, and the other spare flops are named and left out.
- Spare distance names the spares that ``changes.txt`` takes, with their
  roles, and counts them as functional cells.

Trial databases
~~~~~~~~~~~~~~~

No revision had been built yet, so we ran ``make own-checks ECO_CHECK=trial``
on the trial ECO's databases (``eco_trial.rst``). The trial's sign-off runs
were not in this build, so the stage's ``13_final.v``, ``13_final.def`` and
``extracted.spef`` of each level were given on the command line in place of
the runs' netlists, DEFs and parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Flat timing
     - setup -53.7 ps in func and mbist, inside the trial's bank engines (``u_slice1``,
       ``g_bank[3]``); hold +11.3 ps
     - FAIL
   * - Clock tree
     - insertion 379.8 ps, skew 55.6 ps
     - PASS
   * - Macro paths
     - 56.2 ps
     - PASS
   * - SLVT share
     - 0.0% at both levels
     - PASS
   * - Outline
     - 1.490, 54.2% with spares
     - PASS
   * - Spare distance
     - slice 17.0 um and top 25.1 um, 58 and 3 spares named as used
     - PASS
   * - Scan shift
     - 12 of 12 slice chains, 58 of 58 top chains
     - PASS
   * - Scan completeness
     - the slice's four stop flops and the top's ``spare_c32_sdfh_0`` on no chain
     - FAIL
   * - Control outputs after reset
     - none unknown after 400 cycles, trial RTL and synthesized netlists
     - PASS
   * - Clock gates
     - 12 of 12 bench runs on the trial RTL
     - PASS
   * - Bench starts
     - 60 of 60 runs
     - PASS
   * - IR sum
     - not run
     - FAIL

The IR sum was not run, because it reads the voltage files of the sign-off
runs' IR check. The trial leaves its five spare flops off the chains, so
scan completeness fails on it as it must, and scan shift sees the release's
chains. Without the trial's ``changes.txt``, spare distance fails on every
wired spare, and it fails on ``spare_c32_and2_0`` when that line is dropped
from the top's ``changes.txt``.

A grown chain was seen on a scratch copy of the trial's top netlist, which is
not kept. ``spare_c32_sdfh_0`` (``drop_seen``) was spliced into chain 5 in
front of ``u_regs.drop_count[0]``, which sits on the same clock leaf. The
spare took that flop's shift input net ``net8333`` and scan enable net
``net3260``, and ``u_regs.drop_count[0]`` shifted from ``drop_seen_n``.

.. list-table::
   :header-rows: 1

   * - Result
     - trial top
     - scratch splice
   * - chain 5 in the report
     - 644 flops, 644 inversions
     - 645 flops, 645 inversions
   * - scan shift, chain 5
     - PASS, length 644, not inverted
     - PASS, length 645, inverted
   * - scan completeness, top
     - FAIL, ``spare_c32_sdfh_0`` on no chain
     - PASS, 5,872 of 5,872 flops on chains

With the release's report in place of the revision's, the spliced netlist
fails scan shift (``645 flops traced, the report lists 644``), and a bench
that expected chain 5 not inverted failed on 97 of 97 samples.

Bad inputs
----------

``make own-check-cases`` runs each check on an input from ``tests/cases``
that it must fail. The scan-completeness check fails on a chain report with
its last chain lost (79 scan flops of the top on no chain). The IR-sum
check fails on the top's voltage file with the rows of ``u_slice3``
removed. The scan-shift case first swapped two nets of the routed slice by
name; later layouts renamed them, so at release 1.1 it was found to break
no chain any more. It now ties one register's scan input low by instance
name, and the check fails on it (``closure_1_1.rst``). The clock-gate
checks were each seen to fail on a scratch copy of the RTL with that gate's
enable narrowed, which is not kept in the repository because it is a copy
of the design (``rtl_freeze.rst``). The mutant checks were each seen to
fail on a scratch copy of the check with its shadow changed, and the
target fails when a shadow never differs from the design in any run (run
record "RTL freeze", section "Tests of the hardest logic"). The
bench-starts check fails with the pointer macros' model as it was before it
gave unwritten rows a value.

The scan-completeness check must also fail on the trial's top
(``build/eco/trial/qm_top/13_final.v`` with its ``changes.txt``), whose
``drop_seen`` flop is on no chain, and that case counts only when the verdict
names ``spare_c32_sdfh_0``. Since the chains are traced, the scan-shift case
fails before simulation, at the tied scan input (``not traced: the shift path
stops after u_ingress.rx_input[8]$_DFF_P_ at net _06913_``).
