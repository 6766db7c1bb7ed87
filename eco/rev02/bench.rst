Revision 0x02 testbench
=======================

Revision 0x02 makes the trial's function real in metal. A user sees three changes: ``ID`` reads
0x4B514D02, ``STATUS`` bit 9 (``DROP_SEEN``) follows ``DROP_COUNT``, and a data bank's BIST
test that finds a mismatch ends early. ``qm_rev02_tb.sv`` checks them through the ports of
``qm_top``, with the macro models and the fault package of ``tb/models`` as the release's bench
uses them. It grew from the trial's bench and is meant as the extra bench of the revision's two
sign-off configurations, with three runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Cycles
   * - ``+test=drop``
     - ``ID``, ``STATUS`` at 0x00000002 after each main reset, and ``DROP_COUNT`` read with
       ``DROP_SEEN`` after reset, a repaired link, a queue failure, traffic beside the failed
       queue, one and two drops, a register port reset, a refused reinitialization, traffic
       disabled, a completed reinitialization and a main reset. Every ``STATUS`` read while the
       reinitialization is busy must still show the flag.
     - 6,615
   * - ``+test=banks``
     - ``ID``, one failing test on each data bank (BIST 0 to 15), then traffic after a
       reinitialization
     - 33,397
   * - ``+test=full``
     - ``ID``, passing tests on all 16 data banks at once, failing tests on the pointer and
       free-list macros (BIST 16 to 23), then traffic after a reinitialization
     - 15,225

Each run takes under 2 s in the simulator and in a plain Verilator build with the sign-off
command's options, and at most 2.2 s in its coverage build.

Bounds
------

The bounds come from the function, not from the trial's engine, so an early end anywhere within
them passes. The exact cycle of the early end is not checked.

- A failing data bank test must show ``DONE`` and ``FAIL``, with ``BUSY`` clear and ``FAIL_ROW``
  the row of the first mismatch, within 64 cycles of the edge R at which the bank takes the read
  that first mismatched. The bench raises a read of ``BIST[i]`` at R + 64 or later and expects
  0x0000RR06, then expects ``BIST_BUSY`` clear in ``STATUS``.
- The bank must take no access after R + 64. The models record every access at the bank's pins,
  so this holds to the cycle.
- A passing data bank test takes 5,120 accesses on consecutive edges, and a read raised 64
  cycles after the last of them reads 0x00000002.
- A failing test of BIST 16 to 23 runs to its end. A read acknowledged before the start's
  request plus 2,560 cycles (pointer macros) or 1,280 cycles (free lists) must read BUSY and
  FAIL (0x0000RR05), and a read raised 64 cycles after the start's acknowledge plus that length
  must read 0x0000RR06.

A read samples its register on the far side of the register port's crossing, 15 to 20 cycles
after its request. The judged reads are raised 66 to 72 cycles after R, so a ``DONE`` that came
up to about 20 cycles too late could still read as done. An engine that stops that late also
accesses its bank after R + 64, which the access check catches.

The bench finds R from the March C- order, one access per cycle from the test's first access.
The bank model's record of its pins must then show a read of the expected row at that access.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Reads
     - Access of the read of row r, solid background
   * - 1
     - up
     - 0
     - 256 + 2r
   * - 2
     - up
     - 1
     - 768 + 2r
   * - 3
     - down
     - 0
     - 1,280 + 2(255 - r)
   * - 4
     - down
     - 1
     - 1,792 + 2(255 - r)
   * - 5
     - up
     - 0
     - 2,304 + r

The checkerboard background follows 2,560 accesses later and inverts the even bits of odd rows
and the odd bits of even rows. A stuck bit first mismatches at the first read after it is
planted that expects the other value.

Bank cases
----------

Most faults act from the start. Planted ones act from a given access, so that the first mismatch
falls in a later element, up to the last element of the checkerboard background. Two banks carry
a second fault that is read before a stop can act (the next row, two cycles later), and bank 3
one that is read again after the trial's stop, in the last element. ``FAIL_ROW`` must keep the
first row in both. The last two columns are those of the trial's RTL. On the revision's RTL every
bank's last access comes 3 cycles after R, with the same results.

.. list-table::
   :header-rows: 1

   * - BIST
     - Stuck bit (row/bit/value)
     - Acts from access
     - First mismatch
     - Second fault
     - Last access after R
     - Result
   * - 0
     - 0/0/1
     - 0
     - 256, element 1, solid
     -
     - 31
     - 00000006
   * - 1
     - 2/45/1
     - 0
     - 260, element 1, solid
     - 3/62/1
     - 27
     - 00000206
   * - 2
     - 255/127/1
     - 0
     - 766, element 1, solid
     -
     - 33
     - 0000ff06
   * - 3
     - 7/64/1
     - 0
     - 270, element 1, solid
     - 250/10/1
     - 17
     - 00000706
   * - 4
     - 128/17/0
     - 0
     - 1,024, element 2, solid
     -
     - 31
     - 00008006
   * - 5
     - 100/5/1
     - 1,100
     - 1,590, element 3, solid
     -
     - 9
     - 00006406
   * - 6
     - 31/96/0
     - 1,400
     - 2,240, element 4, solid
     -
     - 31
     - 00001f06
   * - 7
     - 224/33/1
     - 2,400
     - 2,528, element 5, solid
     -
     - 31
     - 0000e006
   * - 8
     - 1/127/1
     - 0
     - 258, element 1, solid
     -
     - 29
     - 00000106
   * - 9
     - 40/8/1
     - 2,500
     - 2,896, element 1, checkerboard
     -
     - 15
     - 00002806
   * - 10
     - 63/3/1
     - 0
     - 382, element 1, solid
     -
     - 33
     - 00003f06
   * - 11
     - 129/0/1
     - 3,400
     - 3,586, element 2, checkerboard
     -
     - 29
     - 00008106
   * - 12
     - 200/2/1
     - 4,600
     - 5,064, element 5, checkerboard
     -
     - 23
     - 0000c806
   * - 13
     - 60/33/0
     - 0
     - 888, element 2, solid
     -
     - 7
     - 00003c06
   * - 14
     - 3/100/1
     - 0
     - 262, element 1, solid
     - 4/117/1
     - 25
     - 00000306
   * - 15
     - 250/11/0
     - 4,000
     - 5,114, element 5, checkerboard
     -
     - 5
     - 0000fa06

Banks 12 and 15 mismatch so late that a test run to its end also meets the bound, so they pass
on the release as well.

Without fork and join
---------------------

The trial's bench sent cells from several ports in ``fork ... join`` blocks, and the sign-off
command's coverage and mutant builds of it stopped in the C++ compile (``__Vfork_2__sync`` not
declared). This bench has no ``fork``. One process drives all eight ingress ports from a count,
queue and beat per port, and another switches the link fault from ``next`` to ``prev`` after the
second ``next`` write. The register port, the credits and the BIST sequence stay in the main
process.

Results
-------

We ran the three runs in the simulator on the release 1.3 RTL (``rtl/``), on the trial's
patched copy (``make eco-trial-rtl``) and on the revision's (``make eco-rev02-rtl``), with the
kit's cell models and the macro models, as ``run_sim_check`` of ``tools/tools.mk`` runs the own
checks. The same runs in a plain Verilator build with the sign-off command's options gave the
same outcomes on all three.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3 RTL
     - Trial RTL
     - Revision RTL
   * - ``+test=drop``
     - BENCH FAIL, 15 checks
     - BENCH PASS
     - BENCH PASS
   * - ``+test=banks``
     - BENCH FAIL, 57 checks (ID, and four each on BIST 0 to 11, 13 and 14)
     - BENCH PASS
     - BENCH PASS
   * - ``+test=full``
     - BENCH FAIL, 1 check (ID)
     - BENCH PASS
     - BENCH PASS

Lines from the release's runs::

    ERROR cycle 147: ID: reads 4b514d01, expected 4b514d02
    ERROR cycle 2164: DROP_SEEN after cell 1 to the failed queue: STATUS reads 000000c0 with DROP_COUNT 1
    ERROR cycle 4759: DROP_SEEN up to the end of a reinitialization: STATUS reads 000000c1 while the reinitialization is busy, bit 9 expected 1
    ERROR cycle 717: BIST 0: reads 00000005 67 cycles after the read of row 0 that first mismatched, expected 00000006
    ERROR cycle 792: BIST 0: bank accessed 143 times more than 64 cycles after the first mismatch, last 207 cycles after it

Lines from the trial's runs (the revision's differ only in the last access, 3 cycles after R)::

    reinitialization behind a repair walk: 5 STATUS reads while busy
    BIST 1: bit 45 of row 2 stuck at 1 from access 0, first mismatch at access 260 (row 2, element 1 of the solid background), last access 27 cycles after it, 00000206 read 70 cycles after it
    BIST 0 to 15 passing: 5120 accesses each on consecutive edges, 00000002
    BIST 16: bit 48 of row 2 stuck at 1, BUSY and FAIL 102 cycles before its full length of 2560 cycles, then 00000206
    BENCH PASS

The ``full`` run cannot fail on the release, whose full tests are the same. Its checks, and the
others beyond the release, were seen to fail on copies of the trial's RTL with one change each,
which are not kept:

.. list-table::
   :header-rows: 1

   * - Change to the trial's RTL
     - Run
     - Result
   * - The top's engines stop too (``STOP_ON_FAIL`` 1 by default)
     - ``full``
     - 8 checks fail, for example ``BIST 16: reads 00000206 102 cycles before a full test could
       end, expected 00000205``
   * - A stop also at the checkerboard background (``stop <= (fail | background) & running``)
     - ``full``
     - 32 checks fail, for example ``BIST 0 passing: 2592 accesses in 2592 cycles, expected
       5120``
   * - The stop waits for a step that is a multiple of 64 (``& (step[5:0] == '0)``)
     - ``banks``
     - 22 checks fail on 11 banks, last accesses 79 to 97 cycles after R
   * - ``FAIL_ROW`` follows every mismatch (``!fail`` left out)
     - ``banks``
     - 24 checks fail, for example ``BIST 0: reads 0000ff06``
   * - The flag on ``repair_clk`` instead of ``drop_clk``
     - ``drop``
     - 6 checks fail, first ``DROP_SEEN after a repaired link: STATUS reads 00000202 with
       DROP_COUNT 0``
   * - The flag not cleared by a reinitialization (``drop_seen <= rst_n``)
     - ``drop``
     - 2 checks fail, first ``DROP_SEEN after a reinitialization``

Sign-off
--------

The revision's configurations, ``signoff/qm_top_rev02.toml`` and ``signoff/qm_slice_rev02.toml``,
name this bench and its three runs as their extra bench. We ran coverage and mutants on both,
each check in an output folder of its own with ``-j 4``, after ``make eco-rev02-rtl``. Both
checks need the sources alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
   * - ``qm_top``
     - coverage
     - ``PASS coverage 4 of 4 items passed, 65 s``, lines 99.6% (1,332 of 1,337), branches
       99.2% (497 of 501)
   * - ``qm_top``
     - mutants
     - ``PASS mutants 2 of 2 items passed, 564 s``, all 28 of 30 caught (2 proved
       equivalent), control 20 of 20
   * - ``qm_slice``
     - coverage
     - ``PASS coverage 3 of 3 items passed, 65 s``, lines 100% (231), branches 100% (72)
   * - ``qm_slice``
     - mutants
     - ``PASS mutants 2 of 2 items passed, 231 s``, all 30 of 30 caught, control 20 of 20

All three runs built and passed in every coverage and mutant build. Every mutant that was caught
was caught first by the release's own bench, whose runs come first, so the extra bench added no
catch there. The top's two survivors pass this bench too:

- ``u_main_reset.rst_n`` stuck at 1 in the reset of ``u_regs.access_done``.
- bit 1 of the drain count loaded at the end of a full test inverted in bank 2 of slice 0, which
  sets ``DONE`` of a passing test 2 cycles later. A read through the register port does not
  resolve 2 cycles, and the bank's accesses are unchanged.

Before the revision's configurations existed, the same checks ran on copies of the trial's
configurations pointed at this bench, on the trial's RTL. They passed as well. The top had lines
99.6% (1,334 of 1,339), branches 99.2% (495 of 499) and mutants 29 of 30 and 20 of 20, with the
first survivor above. The slice had 100% of lines and branches and 30 of 30 and 20 of 20.

Routed netlists
---------------

``make eco-bench-rev02`` runs the three runs on the revision's RTL copy, on the release's RTL and
on the revision's routed netlists (``build/eco/rev02/qm_slice/13_final.v`` and
``qm_top/13_final.v``). Each run must pass on the copy and the netlists and fail on the release.
The results are written to ``build/eco/rev02/bench/summary.txt``, and every check that fails on
the release is listed in ``release_checks.txt`` beside it. The ``full`` run fails on the release
at ``ID`` alone, so no run is listed as one that may pass there.

The netlists run at gate level from unknown registers and without specify blocks, with the cell
models of ``make check-cells``, the macro models and the revision's package, as the own checks run
netlists. The bench needed no change for them. It reaches the bank models only through
``qm_fault_pkg``, and each model finds its BIST index in its own instance path, which the
netlist keeps in its escaped names.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision RTL
     - Release 1.3 RTL
     - Revision netlists
   * - ``+test=drop``
     - BENCH PASS, 1 s
     - BENCH FAIL, 15 checks (``ID`` 1, ``DROP_SEEN`` 13, ``STATUS`` 1)
     - BENCH PASS, 6 s
   * - ``+test=banks``
     - BENCH PASS, 1 s
     - BENCH FAIL, 57 checks (``ID`` 1, ``BIST`` 42, ``BIST_BUSY`` 14)
     - BENCH PASS, 14 s
   * - ``+test=full``
     - BENCH PASS, 1 s
     - BENCH FAIL, 1 check (``ID``)
     - BENCH PASS, 9 s

The netlists' logs equal the RTL's line for line, so every failing bank test's last access comes
3 cycles after R there too::

    BIST 15: bit 11 of row 250 stuck at 0 from access 4000, first mismatch at access 5114 (row 250, element 5 of the checkerboard background), last access 3 cycles after it, 0000fa06 read 68 cycles after it
    BIST 23: bit 33 of row 5 stuck at 1, BUSY and FAIL 104 cycles before its full length of 1280 cycles, then 00000506
    PASS eco-bench rev02: 9 of 9 runs as expected

The whole target took 38 s. We saw it fail on these inputs, each put in place in the build
folder and then restored:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The revision's RTL copy with ``ID_VALUE`` back at 0x4B514D01
     - 6 of 9, the three RTL runs fail at ``ID``, and the netlists still pass because their ``ID``
       comes from the tie cells
   * - Release 1.3's routed netlists in place of the revision's
     - 6 of 9, the netlist runs fail with the release RTL's checks (15, 57 and 1)
   * - ``ECO_BENCH_TIMEOUT=4``
     - 6 of 9, the netlist runs ``timed out``
   * - The slice's netlist missing
     - 6 of 9, ``the simulator exited 1 (... 13_final.v:0: error: cannot read this file)``
   * - A release log that ends in BENCH PASS
     - ``FAIL release RTL +test=full: BENCH PASS where it must fail``, and accepted as listed
       once ``test=full`` is given as a run that may pass
   * - A log cut before its verdict line
     - ``FAIL revision RTL +test=drop: no verdict (drop: 6615 cycles)``

The last two were judged from copies of a run's logs.

Not run
-------

- The ``bench`` and ``gatesim`` checks, which run the design's own bench and not an extra one.
- The netlists with delays, from a zero or random start, and the sign-off runs' netlists. The
  bench ran on the stage's ``13_final.v`` from unknown registers only.
- A drop in the cycle that completes a reinitialization, which must leave the flag at 0. The
  bench does not reach that cycle through the ports.
- ``DROP_SEEN`` is compared with ``DROP_COUNT`` at the points listed above, not in every cycle.
