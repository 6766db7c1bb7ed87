Revision 0x02
=============

Revision 0x02 is the first metal revision of release 1.3. Its function is the one that the trial
ECO set out: ``ID`` reads 0x4B514D02, ``STATUS`` bit 9 ``DROP_SEEN`` at the top, and a data bank's
BIST that ends at its first mismatch with ``FAIL_ROW`` of that mismatch ("Revision 0x02" beside the
revision's patches). The trial's slice missed setup by 159.9 ps because it forced eight sequencer
registers an engine through gates taken up to 70 um away. This record covers the slice's new
design, the timing estimate ahead of the router, the stage that keeps release wire, and the first
whole sign-off runs of both revision configurations on the main build.

Slice design
------------

We read the synthesized engine before choosing the point of change. Every sequencer register's D
carries the slice's ``rst_n`` input budget in its last gate, so a forcing gate on a D net lies on
that budget whatever it forces. The trial needed eight of them an engine, six of the OR kind, and
a cluster holds one AO22 and one AND2. The fewest registers that end a test are the result and
control registers, not the sequence.

.. list-table::
   :header-rows: 1

   * - design
     - cells an engine
     - farthest spare
     - estimate at SS
     - routed
     - outcome
   * - trial: the stop forces the sequence to the last rows
     - 1 SDFH, 10 gates
     - 70 um
     - -224.8 ps, slew 420.4 ps
     - -159.9 ps at sign-off
     - refused by the estimate
   * - stop sets ``done`` and clears ``active``, the sequence runs on
     - 4 gates
     - 9.0 um
     - not run
     - not run
     - dropped at the engine model
   * - stop sets ``done`` and clears ``active`` and ``running``
     - 6 gates
     - 9.0 um
     - +88.8 ps, slew 110.2 ps
     - +81.8 ps, slew 116.8 ps; +88.4 ps at sign-off
     - released

The second design left the sequence running after the stop. A start taken while it ran met up to
three reads in flight from the old test, whose compares set ``FAIL`` again with an old row. A model
run of one engine over all 2,560 mismatch positions, each followed by a restart, gave a wrong
``FAIL_ROW`` in 642 of them. The third design also clears ``running``, so the compare pipeline
empties within three cycles and ``drain_count`` is never loaded. The same model run gave no error,
at most 6 cycles from the mismatching read to ``DONE`` with ``BUSY`` clear, and a clean pass after
a restart. The model and its bench were scratch files and are not kept. The revision's own bench
checks the same behavior through the top's ports.

Each engine takes the NOR2, INV, AO22, AND2, NAND2 and XNOR2 of its nearest cluster: c03, c06,
c14 and c21 lie 5.9, 9.0, 5.7 and 4.5 um from the centers of engines 0 to 3. No spare flip-flop
is used in the slice.

Estimate ahead of the router
----------------------------

The stage now writes the patched database before routing, and a session times it at SS with the
patch's nets on wires estimated from placement and every other net on the release's extracted
wires. Only a PASS is routed. On the trial's patch and the release 1.3 databases the estimate is
-224.8 ps against the trial's routed -159.9 ps, so it reads long wires pessimistically and
refuses the trial, which is its bad input.

.. code-block:: text

   slice  worst setup slack 88.8 ps and worst slew 110.2 ps on the patch's 48 nets   PASS
   top    worst setup slack 84.9 ps and worst slew 103.0 ps on the patch's 14 nets   PASS
   trial  worst setup slack -224.8 ps and worst slew 420.4 ps on the patch's 112 nets  FAIL

The stage's final session writes the same figures on the routed wires
(``reports/patch_nets.txt``): +81.8 ps and 116.8 ps in the slice, +86.7 ps and 102.7 ps at the
top.

Masks
-----

A net that keeps its driver keeps its release wire. The stage prunes the wire at a pin that the
net loses and routes only the branch to a pin that it gains. In the slice 24 new nets are routed
whole, 20 nets keep their wire with a branch and the four cluster tie nets are pruned. At the top
5 nets are routed whole and 7 keep their wire, among them the leaf of ``drop_clk``, the flag's D
net with release wire on M4 and M5, and the chain net and scan enable of the splice. Both levels
change M2, M3, V1 and V2 alone, where the trial changed M2 to M5 and V1 to V4. The configurations
hold V3 and every layer above, and the stage's own compare holds the same list.

.. image:: qm_slice_rev02.png
   :width: 600

The picture (``make eco-pictures``) shows the slice's M2 and M3 around the four bank engines:
new wire in yellow, wire that the prune took away in red, the release's wire in grey. The top's
picture, ``qm_top_rev02.png``, shows the same four changes in each slice and the flag's cells at
the top's register block.

First sign-off runs
-------------------

Both revision configurations ran whole on the main build, the slice at 16:10 and the top after it.

.. code-block:: text

   SIGNOFF FAIL qm_slice-rev02 (not signed off): 29 passed; failed: record
   setup_slack_ns=0.088444 hold_slack_ns=0.01342 synth_cells=14181 power_mw=43.556

The slice fails only on its record, because ``runs/signoff.csv`` had no row for the revision
configuration before a run with ``--record``. Setup fell from +112.9 ps to +88.4 ps on the new
paths from ``rst_n`` to ``done``, and hold is the release's.

The top ran after it, with the slice's views and report from that run.

.. code-block:: text

   SIGNOFF FAIL qm_top-rev02 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
   setup_slack_ns=0.018932 hold_slack_ns=0.012214 synth_cells=32616 power_mw=216.62
   PASS  frozen       21 of 21 items passed
         note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed
         note: all: 93.3% by the design's own bench alone, which is what binds at a release

The top fails on its record for the same reason, and on ``levels`` because the slice's report
says FAIL. Its own paths keep +18.9 ps of setup (release 1.3: +19.2 ps) and hold falls from
+13.6 ps to +12.2 ps. The one clock-tree change is the flag's flip-flop on the leaf of
``drop_clk``. Both survivors of the mutant check are the ones that the own gate checks follow as
shadows (``access_done`` and ``drain_count``). The revision's own bench ran under coverage and
mutants in both runs.

Not run here: the own checks on the revision's databases, which the release run gives.
