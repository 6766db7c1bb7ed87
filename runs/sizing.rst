First count and staging depth
=============================

Both levels were synthesized at the slow corner with every register kept under its own name, as
the sign-off RTL check needs, and the slice was counted at each staging depth. Counts are
synthesized cells with the register count beside them. The slice counts come from
``tools/synth.tcl`` with a copy of the package at each depth (the depth-3 figure is the flow's own
run at commit d8f263b).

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

Choice
------

We set ``STAGE_DEPTH`` to 3. It comes nearest the planned 24,000 cells of a slice, and the
workload still reaches 1,000 cells per 1,000 cycles against the goal of 998. A depth of 1 fails
the goal, because an input then needs ten cycles per cell and an output twelve, so the block
moves at most two thirds of a cell per cycle.

At depth 3 a slice still has only 14,180 cells, 41% below the plan. Staging is almost all
registers with a small select in front of each, and the banks, read mux and BIST add little, so
the plan's estimate was high. We add nothing to reach the count. The third egress slot lets an
output hold a third cell, which lengthens the wait that strict priority allows (the interface
note's priority window grows from 28 to 36 cycles). The slice needs 12 scan chains at this depth,
so each stays under 800 flip-flops (607 or 608 each).

The top's count is 29,706 against an estimate of 16,000 to 32,000 (the locked planned size is
32,000). It is within 1.5 times the planned size, which the sign-off size check allows.
