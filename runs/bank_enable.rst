Bank enable check
=================

The slice's mutant check left mutant 107 of the control draw alive: ``rtl/qm_slice.sv`` line 120,
``bank_ce[3]`` stuck at 1. Bank 3 of every slice is then read in every cycle in which it is
neither read nor written. No output changes, because the read data register takes a bank's data
only in the cycle after a read command, but the bank draws read energy in every idle cycle and
the activity behind power and static IR sign-off is wrong.

The specification now says when a bank's chip enable may be high (section Bank access), with two
rules at the bank's pins: no row is read before its first write, and no row is read in two
consecutive cycles. The module ``bank_enable_check`` (``tb/models/bank_enable_check.sv``),
instantiated by one line in the ``fakeram_256x128`` model, judges both on all 16 banks in every run
and ends the run with ``$error``. A first version that only printed violations found reads of
never-written rows in the top's run ``test=repair +and=linkmerge`` (bank 0 of every slice, row 165
at 319 ns and row 217 at 3,896 ns), each while a ``next`` fault was armed. A temporary probe of the
pick pipeline in the simulator showed both reads to be picks cancelled by a failed check, which
read the corrupted address. Both rules are therefore off while the fault package has a link fault
armed, and for the first 16 edges of a run, before the main reset reaches the bank controls. The
scan-shift runs of the own checks turn them off with ``+bank_enable_off``.

.. list-table::
   :header-rows: 1

   * - run
     - before (``c07b4be``)
     - after (``396c28d``)
   * - ``signoff run signoff/qm_slice.toml --only mutants -j 2``
     - control 18 of 20, mutant 107 survived; all 29 of 30; 638 s
     - control 19 of 20, mutant 107 caught in ``test=latency``; all 29 of 30; 564 s
   * - ``signoff run signoff/qm_top.toml --only design,bench -j 2``
     - 12 of 12 runs pass, 32.6 s of simulation
     - 12 of 12 runs pass, 31.1 s of simulation
   * - ``signoff run signoff/qm_slice.toml --only design,bench -j 2``
     - 12 of 12 runs pass, 29.7 s of simulation
     - 12 of 12 runs pass, 31.6 s of simulation
   * - instructions of the top bench's ``test=workload`` and ``test=latency``, callgrind
     - 12,308,930,084 and 1,211,300,400
     - 12,339,597,197 (+0.25%) and 1,214,990,041 (+0.30%)

The simulation times moved with the machine's load (load average 8 to 11), so the instruction
counts give the checker's cost. With the checker, the 12 runs of each level also pass from
all-ones and from random starts (``+verilator+rand+reset+1`` and ``+2``), which the mutant and
gate-level runs use.

Bad inputs
----------

- Mutant 107, repeated with ``mutants/runs/107.log.cmd`` (all-ones start)::

    [18000] %Error: bank_enable_check.sv:39: Assertion failed in qm_tb.dut.u_slice0.u_bank3.u_macro.u_enable_check: bank enabled to read row 255 in two cycles running

  The same mutant from a zero and a random start fails all 12 slice runs at 18 ns on the first
  rule (row 0, never written).
- Line 120 edited to hold bank 1's enable high (``| (b == 1)``, reverted, never committed): the
  top bench fails all 12 runs, each with ``u_slice0.u_bank1``: "bank enabled to read row 0, which
  was never written".
- Line 120 edited to enable bank 0 in every cycle in which the slice reads any bank (reverted,
  never committed): 11 of 12 top runs fail, ten on the second rule (rows 0 to 2) and
  ``collisions`` on the first (row 17). ``latency``, with one cell, passes.

Not run: the gate-level runs (gatesim, the scan-shift and netlist reset checks), since this build
has no netlists, and the top's mutant check. The own reset check on the RTL and one own run of
``test=latency`` with the gate checks passed in the simulator.

Bank access check
-----------------

The two rules above cannot see a spurious read of a row that was written, at a new row each
cycle, nor a spurious write, nor a command that reaches the wrong row or none. A third rule, in
the specification's section Bank access, binds each slice's data banks to its command ports:
every access at a bank's pins is the command that the slice took at ``cmd_wr_*`` or ``cmd_rd_*``
at the edge before, with its strobe and row, and every such command reaches its bank. The module
``bank_access_check`` (``tb/qm_access_checks.sv``) is bound into every instance of ``qm_slice``.
The bank models note each access at their pins, and the check compares them half a cycle after
the edge. Unlike the first two rules, it stays on while a link fault is armed, since a cancelled
pick's read is still a command. A bank is not judged from its BIST start until four edges after
its busy status falls.

The check runs in the own checks, not in the sign-off bench. ``make check-gates`` binds it into
every run of the bench on the RTL from unknown starts, and ``make check-bench-starts`` into every
run on the RTL from zero and random starts and on the routed netlists from unknown, zero and
random starts. It was first put in the sign-off bench: named through the top's hierarchy
(``dut.u_slice0``), it did not build in the sign-off command's gate-level and mutant benches of
the top, which rename the slice instances (``\u_u_slice0``); bound into the module from the bench
(commit ``0eb45ba``), the sign-off command's bench, gate-level and mutant runs of both levels
passed with it, but its design check then failed the whole run at ``e2aaa78``::

    FAIL  design       13 of 14 items passed, 45 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/qm_tb.sv:124 bind qm_slice

The sign-off bench may not reach inside the design, as for the gate and mutant checks, so the
check moved to the own checks at ``2d0e309``, and the sign-off bench is again that of release 1.2.

Bad inputs, each a scratch edit of ``rtl/qm_slice.sv`` (reverted, never committed). The first
four were run with the check in the sign-off bench (``signoff run signoff/qm_top.toml --only
bench``), the last with the own checks:

.. list-table::
   :header-rows: 1

   * - edit
     - result
   * - bank 1 read at the read row whenever bank 0 is read (the first two rules switched off in
       the same scratch copy)
     - 12 of 12 runs fail: "slice 0 bank 1: read of row 0 at its pins with no command" (rows 1
       and 2 in three runs)
   * - bank 3 written with bank 2's row and data whenever bank 2 is written
     - 12 of 12 runs fail: "slice 0 bank 3: write of row 0 at its pins with no command"
   * - bank 2's write of row 5 sent to row 4
     - 12 of 12 runs fail: "slice 0 bank 2: write of row 4 at its pins for a write command of
       row 5"
   * - bank 0's reads of row 3 dropped
     - 12 of 12 runs fail: "slice 0 bank 0: read command of row 3 did not reach the bank"
   * - bank 0's reads of row 3 dropped, ``make check-gates`` at ``2d0e309``
     - ``FAIL gates: 0 of 12 bench runs pass``, each run with "read command of row 3 did not
       reach the bank" in ``qm_tb.dut.u_slice0.u_access_check``

A scratch bank model that notes each access of slice 1's bank 2 one row too high, given to
``make check-bench-starts STARTS_EVERY=`` at ``2d0e309``, failed all 13 runs, on the RTL and on
the routed netlists of both levels, each in ``qm_tb.dut.u_slice1.u_access_check``.

On the databases of the repeat of the release 1.2 run (``closure_1_2.rst``), at ``2d0e309``:

.. code-block:: text

   PASS gates: 12 of 12 bench runs pass with the gate, mutant and bank access checks

The whole sign-off of both levels and the own checks at ``2d0e309`` are in ``closure_1_2.rst``.
