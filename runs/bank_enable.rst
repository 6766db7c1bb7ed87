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
