Trial ECO: revision 0x02
========================

The first use of the metal-only ECO stage sets the revision byte of ID to 0x02 on the top's
routed database, by moving revision bits 0 and 1 between the tie cells of their pairs. It needs
no spare cell. The stage, the patch format and the mask policy are those of "Metal-only ECOs".
The trial is recorded and not released.

On the release 1.3 databases
----------------------------

The trial's stage ran again on the routed databases of release 1.3, which the closure run rebuilt
byte for byte (``closure_1_3.rst``), and the sign-off command ran whole on both trial
configurations, the slice's first, each with ``-j 12``. The sections after this one record how
the stage and the patches came about, on earlier builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_slice-trial``
     - ``qm_top-trial``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 112
     - 10
   * - masks changed
     - M2, M3, M4, V1, V2, V3
     - M2, M3, M4, M5, V1, V2, V3, V4
   * - setup at SS, release and trial
     - +112.9 and -159.9 ps
     - +19.2 and +18.9 ps (the top's own paths)
   * - hold at FF, release and trial
     - +13.4 and +12.5 ps
     - +13.6 and +10.9 ps
   * - power at the workload of record
     - 43.57 mW
     - 216.69 mW
   * - stage time
     - 81 s, views included
     - 353 s, GDS merge and masks compare included
   * - sign-off time
     - 7 minutes
     - 23 minutes

Both runs end in SIGNOFF FAIL. What passed and what failed, with the cause of each failure:

- Passed on both: lock, placement, grid, size, structure, frozen (the spare flip-flops that join
  the clock tree are listed under ``except``), design, bench with the trial's own bench, equiv
  (the spare flip-flops paired with the patched RTL's new registers), rtl, crossings, macros,
  lvs, routing, drc, gatesim, power, ir, clocks, sdc, constrained, exceptions and the goals on
  the frozen figures.
- slack, slice: 11 ends miss setup at SS, worst -159.9 ps from ``rst_n`` into
  ``u_bist.g_bank[3].u_march.step[6]``. The clusters beside the four bank engines hold too few
  gates for a change that forces eight state registers in each, so forcing gates came from
  clusters up to 70 um away, on data paths that already carry the reset's input budget.
- electrical, slice: 12 pins over the 320 ps slew limit, worst ``spare_c20_ao22_0/B2`` at
  491 ps, on the same long nets.
- slack, top: ``u_slice0/clk`` misses its minimum period by 53.7 ps, which is the trial slice's
  setup miss carried in its timing view. The top's own paths keep +18.9 ps.
- levels, top: the trial slice's report says FAIL.
- coverage and mutants, slice: the trial bench did not build, because the slice variant's extra
  bench lacked the top's RTL and the register file models, which the slice's own design files do
  not hold. The configuration now lists them, and this was not run again.
- coverage and mutants, top: the coverage and mutant builds of the trial bench stop in the C++
  compile with an undeclared fork variable (``__Vfork_2__sync``), on the bench's
  ``fork ... join`` blocks under coverage instrumentation. The plain build of the same bench runs
  and passes. Not mended.
- record, both: ``runs/signoff.csv`` holds no rows for the trial configurations, which are not
  released and were not recorded.

The status lines are in ``excerpts/qm_slice_trial_1_3.txt`` and ``excerpts/qm_top_trial_1_3.txt``.
The trial's spare flip-flops stay off the scan chains, with their scan pins on their cluster's
tie net.

What was run
------------

- ``make top-route THREADS=6`` on the RTL with the revision tie cells, after the two flow
  changes below. The slice's database is that of the earlier build.
- ``make eco-trial-rtl``, ``make eco-trial-synth`` and ``make eco-trial-qm_top THREADS=6``.
- ``signoff run -j 4 signoff/qm_top_trial.toml --only frozen,routing,equiv,structure,slack``,
  then ``--only design,bench`` on the same configuration, each with an output folder of its
  own under ``build/``.
- ``signoff run -j 4 signoff/qm_top.toml --only slack`` on the rebuilt release top, for the
  slack that the ECO moved.

Not run: the whole sign-off of either configuration, gate-level simulation, the RTL and
crossings checks, DRC and LVS of the ECO's GDS, power and drop, and the own checks. No slice
ECO was made, so ``qm_slice_trial.toml`` does not exist yet.

The release top with the revision tie cells
-------------------------------------------

Two faults of the layout flow showed on the first build of the new RTL, and were mended in the
flow before the ECO.

- Repair at detailed placement served the nets of four revision bits from other tie cells and
  removed their low ties (``Removed 3 tie cells whose loads a neighbour serves``), and the open
  tie of each pair was placed wherever global placement left it, up to 250 um from its partner
  (bit 0's low tie stood at (234, 50) um and its high tie at (337, 197) um). Detailed placement
  now keeps both cells of each pair and the bit's net out of repair and places the open cell
  beside the one in use. All 16 ties stand in the routed top, each pair within 0.8 um.
- The router did not close. Global routing ended 857 gcell edges over its reserve with the
  tightest spot at the mouth of the channel between the third and fourth slice (137%), and the
  router stopped after 28 minutes and 19 rounds with 36 shorts and spacing faults there. A
  second call of the router on that database left 33. The same build without the placement of
  the open ties beside their partners had the same tightest spot at 137% at global route, so the
  fault came with the new RTL. The top's floorplan now keeps cells out of the top 5 um of each
  channel (a soft placement blockage, because the channels' end caps lie under it).

.. list-table::
   :header-rows: 1

   * - Build
     - Global route overflow
     - Tightest spot
     - Router
     - Hold at FF (flow)
   * - New RTL, as the flow stood
     - 857 edges
     - 137%, channel mouth at (355, 168) um
     - 36 violations after 1,706 s
     - not reached
   * - Tie pairs kept, channel mouths clear
     - 95 edges
     - 110%, (195, 212) um
     - 0 violations after 51 s
     - +11.1 ps

``make top-route`` then took 3 minutes from the floorplan to the GDS.

The ECO
-------

The patch (``eco/trial/qm_top.eco``) cuts both outputs of each pair and joins the bit's net to
the other tie, whose open net goes to the tie that now stands open. The stage reported:

::

    eco: change 1: revision bit 0 reads 0: the bit's net moves from its high tie to its low tie, ...
    eco:   cut u_regs.u_revision.g_bit[0].u_high/H from _24306_
    eco:   cut u_regs.u_revision.g_bit[0].u_low/L from _33553_
    eco:   join u_regs.u_revision.g_bit[0].u_low/L to _24306_
    eco:   join u_regs.u_revision.g_bit[0].u_high/H to _33553_
    ...
    eco: 2 nets routed again: _24306_ _24430_
    eco: 0 nets removed
    eco: 45273 nets held
    PASS eco_masks: layers changed M2 M3 V1 V2; cells added 0, removed 0, resized 0, moved 0

The ECO's DEF differs from the release's in the entries of the four nets alone. Bit 0's new
wire is about 0.7 um of M2 and M3, and bit 1's 0.2 um of M2.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Content stamp of the inputs
     - 2 s
   * - Patch, held nets, routing of the two nets (router 8.4 s of it)
     - 10.6 s
   * - Splice
     - 2.3 s
   * - Final database, netlist, extraction and timing reports
     - 5 s
   * - GDS merge
     - 33 s
   * - Masks compare
     - 151 s
   * - ``make eco-trial-qm_top`` in all
     - 204 s

Masks
~~~~~

Of every layer of the GDS, only these differ from the release's, the cells' own shapes included:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes that differ
     - Area (um2)
   * - M2
     - 18
     - 0.271
   * - V1
     - 6
     - 0.031
   * - V2
     - 6
     - 0.031
   * - M3
     - 9
     - 0.092

M1 did not change: the landing pads of the new vias lie inside the tie cells' pins.

Sign-off
--------

::

    PASS  structure    7 of 7 items passed, 37 s
    PASS  frozen       20 of 20 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 187 s
            note: compared only with scan_en = 0
    PASS  slack        54 of 54 items passed, 463 s
    PASS  routing      6 of 6 items passed, 540 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2 router_violations=0
    SIGNOFF PARTIAL qm_top-trial (not signed off): 5 passed

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 83 s

The bench ran on the trial's copy of the RTL, and the register reads of ID returned 4b514d02.
``equiv`` proved the ECO's routed netlist equal to the synthesized copy. The slack did not
move:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release top, rebuilt
     - Trial
   * - Setup at SS
     - +33.4 ps
     - +33.4 ps
   * - Setup at FF
     - +101.8 ps
     - +101.8 ps
   * - Hold at FF
     - +8.3 ps
     - +8.3 ps
   * - Hold at SS
     - +24.6 ps
     - +24.6 ps

Hold at FF on the rebuilt top is 3.8 ps below release 1.2's +12.1 ps, and is a figure of the new
RTL's layout, not of the ECO.

A first version of the patch left the replaced tie's output without a net. ``frozen`` then passed
with ``cells_removed=2``: sign-off counts a cell whose output has lost its net as removed. The
stage now refuses a cut pin that is left open, and the ties trade nets.

Bad inputs
----------

Each of these made the stage or the masks compare fail, as it must:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - Output cut and left open
     - ``u_regs.u_revision.g_bit\[0\].u_high/H is cut and left open``
   * - Pin joined while still on a net
     - ``u_regs.u_revision.g_bit[0].u_low/L is on _33553_: cut it first``
   * - Second driver joined to a net
     - ``net _24306_ has 2 drivers``
   * - A tie cell taken as a spare
     - ``u_regs.u_revision.g_bit\[0\].u_low is not a spare cell``
   * - Slice patch given to the top's stage
     - ``patch for qm_slice, stage for qm_top``
   * - Slice scratch patch on a net with M4 wire
     - ``net _00001_ has wire on M4, which the patch holds``
   * - Same patch routed on M2 to M4, compared under the default masks
     - ``FAIL eco_masks: layers changed M2 M3 M4 V1 V2 V3; held layers changed M4 V3``
   * - One cell moved by 0.054 um in the ECO's DEF
     - ``FAIL eco_masks: ... moved 1``

A scratch ECO of both levels (the slice patch on M2 to M4 and the revision change at the top),
not committed, ran through ``make`` with the slice's stage and views and then the top's stage on
those views. The top's masks compare failed on M4 and V3, which the slice's change had moved, so
the top's compare covers the slices inside it.

A net that gains a pin
----------------------

A spare flip-flop's clock pin must join a leaf net of the clock tree, whose wiring starts on M4,
and such a net would be routed again whole. A scratch run on the slice kept a net's wiring and
routed only its new pin:

- with the router's top layer at M3, it routed the net anew and kept 2 of its 15 shapes,
  removing its M4 wire;
- with the top layer at M7, it kept 14 of 15 shapes, split one M4 segment in two over the same
  extent and tapped it with a new V3 via, M3 and M2.

Neither keeps V3 and M4 as they were. This was not put into the stage.

Spare changes at both levels
----------------------------

The second part of the trial adds the user changes of the trial's RTL to the release 1.3
databases, with spare cells: ``DROP_SEEN`` in ``STATUS`` bit 9 at the top and the early end of a
failing bank test in each of the four bank engines of the slice. The patches are
``eco/trial/qm_slice.eco`` and the spare changes of ``eco/trial/qm_top.eco``.

The slice patch takes, for each engine, a spare ``SDFHx1`` as ``stop`` with a ``NOR2`` of the
inverted outputs of ``fail`` and ``running`` at its D and an ``INV`` for its true output. Six D
nets are forced to 1 through an ``AO22`` with each pair on one net, a ``NOR2`` and ``INV``, or an
``AOI22`` and a ``NAND2`` with both inputs on one net, and two are forced to 0 through an ``AND2``
with the flop's inverted output. Each forced flop's D pin is cut from its net and joined to the
gate's output.

.. list-table::
   :header-rows: 1

   * - Engine
     - ``stop`` (SDFHx1, NOR2, INV)
     - Clock leaf
     - Clusters of the forcing gates
   * - 0
     - ``spare_c03``
     - ``clknet_leaf_69_clk``
     - c03, c05, c06
   * - 1
     - ``spare_c05``
     - ``clknet_leaf_72_clk``
     - c05, c14, c20, c21
   * - 2
     - ``spare_c21``
     - ``clknet_leaf_92_clk``
     - c19, c20, c21
   * - 3
     - ``spare_c18``
     - ``clknet_leaf_83_clk``
     - c13, c17, c18, c19

At the top, ``spare_c32_sdfh_0`` becomes ``drop_seen`` on the leaf ``clknet_leaf_0__06626_`` of
``drop_clk``, with D on ``_12198_`` (``rst_n & ~reinit_complete``). ``spare_c32_ao22_0`` forms
``!status_read | !drop_seen`` from ``_24225_`` and the flag's inverted output, and
``spare_c32_and2_0`` puts that term into bit 9's read product ``_24489_`` ahead of
``_51188_`` B.

Masks and clock joins
~~~~~~~~~~~~~~~~~~~~~

Each spare flop's clock joins a leaf whose release wire lies on M2 and M3 alone, so the stage's
refusal of a leaf that starts on M4 did not arise. The routing of a new branch alone was not put
into the stage. The data nets did not allow M2 and M3, though. Seven D nets that the slice must
force have release wire on M4, and the flag's D net at the top has wire on M5. The slice patch
therefore routes on M2 to M4, which adds the V3 and M4 masks, and the top patch on M2 to M5,
which adds V3, M4, V4 and M5. The top's compare holds the slices inside it, so it needs at least
the slice's layers. The ``[frozen]`` layers of both configurations follow.

The stage refused the first slice patch with ``spare_c03_sdfh_1 is wired without a spare line``,
because every cell of a cluster sits on the cluster's tie net. The stage now skips pins at rest
on their own cluster's tie.

The new flops keep the spare cells' scan pins, ``SE`` and ``SI`` on the cluster's tie net. They
are not stitched into a chain.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Nets routed again
     - Masks changed
     - Cells added, removed, moved, resized
     - ``make`` wall time
   * - ``qm_slice``
     - 112
     - M2, M3, M4, V1, V2, V3
     - 0, 0, 0, 0
     - 81 s, views included
   * - ``qm_top``
     - 10
     - M2, M3, M4, M5, V1, V2, V3, V4
     - 0, 0, 0, 0
     - 307 s, with 2 threads beside a sign-off run

The slice's routing session ended with 0 violations. Its timing report on extracted wires
misses setup at SS by 211.9 ps, against a met release:

.. list-table::
   :header-rows: 1

   * - Figure (stage's reports)
     - Release
     - Trial
   * - Slice setup at SS
     - 0.00 ps (met)
     - -211.91 ps
   * - Slice hold at FF
     - +13.90 ps
     - +12.70 ps
   * - Top setup at SS
     - 0.00 ps (met)
     - -4.51 ps
   * - Top hold at FF
     - +14.00 ps
     - +12.82 ps

The worst slice path runs from ``rst_n`` through the engine's step logic into
``u_bist.g_bank[3].u_march.step[6]``, and the AOI22 and NAND2 of ``spare_c13``, 70 um below the
engine, add 264 ps on 278 ps and 247 ps slews. The spare clusters stand about 27 um apart, and
the 24 forcing gates of the four engines, which stand together near the top edge, were spread
over ten clusters, some of them 40 to 70 um away. The top's miss is the slice's ``rst_n`` input
in its new views (``u_cmd2.slice_rst_n`` into ``u_slice2``). The fix needs the forcing gates
beside their flops, with the single-gate AO22 form on the ``rst_n`` paths, and the spare plan
does not leave enough cells near the engines for that.

Sign-off of the slice variant ran as
``signoff run -j 4 signoff/qm_slice_trial.toml --only design,bench,frozen,equiv,structure,routing,slack,electrical,goals``
with an output folder of its own:

::

    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  frozen       19 of 19 items passed, 56 s
            note: clock_tree: frozen.except allows 4 changes
    FAIL  electrical   13 of 19 items passed, 210 s
            fail slew/func/SS: 12 pins over; worst spare_c20_ao22_0/B2 0.4914 ns (at most 0.32), ...
    FAIL  slack        52 of 54 items passed, 211 s
            fail setup/func/SS: -0.15993 ns (at least 0), rst_n to u_bist.g_bank[3].u_march.step[6]$_SDFFE_PP0P_/D; 11 of 15345 endpoints miss, ...
    PASS  routing      6 of 6 items passed, 231 s
    PASS  bench        15 of 15 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 242 s
    ERROR goals        5 of 6 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
    figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=112, setup_slack_ns=-0.15993 hold_slack_ns=0.012498

``equiv`` paired the four spare flip-flops with the patched RTL's ``stop`` registers. Slack and
slew fail for the cause above: the stop nets and forcing gates run to far clusters (the worst slew
is the stop net of engine 1 at ``spare_c20``). The goals error is the locked die area goal, whose
figure comes from a check outside the ``--only`` list. Whether the trial's own bench ran beside
the slice bench was not confirmed from the report.

The top's stage routed 10 nets (``_12198_``, ``_24225_``, ``_24489_``, the leaf of
``drop_clk``, the two revision nets, the cluster tie and three new nets). Its masks compare passed
(``layers changed M2 M3 M4 M5 V1 V2 V3 V4; cells added 0, removed 0, resized 0, moved 0``), and
its partial sign-off was not run. No
whole sign-off run was made.
