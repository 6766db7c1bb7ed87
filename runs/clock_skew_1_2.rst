Clock skew, release 1.2
=======================

One tree from ``clk`` reaches the top's 5,792 registers, the 16 clock pins of the
register files (each behind a clock gate) and the clock pins of the four slices, whose own
trees reach 7,290 sinks each. The tree builder sees a slice as one sink at its pin plus the
clock insertion of the slice's timing view. The own clock tree check times all 34,968 sinks
flat and takes the spread of their arrivals as the skew. It read 54.0 ps in release 1.1 and
76.6 ps in release 1.2, within the 100 ps limit. The flow did not change between the two
releases. The top's netlist did (the march order of the register files, 32,393 to 32,578
cells), so placement and the tree were new.

Cause
-----

The latest sink in release 1.2 is a list engine register at 387.1 ps, and the earliest is the
clock pin of bank 0 in ``u_slice3`` at 310.5 ps (flat, ``func``, SS). The two branches part at
``clkbuf_1_0_0_clk``, 57.3 ps from the pin.

.. list-table:: Latest sink, ``u_core.u_list.loop2_ra2[6]``
   :header-rows: 1

   * - Buffer
     - Cell
     - Arrival (ps)
   * - ``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``
     - ``BUFx12f``
     - 30.1, 57.3
   * - ``clkbuf_2_0__f_clk``, ``clkbuf_3_0_0_clk``
     - ``BUFx12f``
     - 103.1, 137.5
   * - ``clkbuf_4_1_0_clk``
     - ``BUFx4``
     - 192.2
   * - ``clkbuf_5_2__f_clk``
     - ``BUFx12f``
     - 234.6
   * - ``clkbuf_6_2__f_clk``, whose net carries four register file clock gates
     - ``BUFx6f``
     - 296.4
   * - ``clkbuf_7_7__f_clk``
     - ``BUFx12f``
     - 332.7
   * - ``clkbuf_leaf_74_clk``
     - ``BUFx4``
     - 385.4
   * - register clock pin
     -
     - 387.1

.. list-table:: Earliest sink, ``u_slice3/u_bank0.u_macro``
   :header-rows: 1

   * - Buffer
     - Cell
     - Arrival (ps)
   * - ``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``
     - ``BUFx12f``
     - 30.1, 57.3
   * - ``clkbuf_2_1__f_clk``, which feeds only slices 2 and 3
     - ``BUFx6f``
     - 98.5
   * - ``clkbuf_leaf_3_clk``
     - ``BUFx6f``
     - 131.5
   * - slice clock pin
     -
     - 135.8
   * - slice ``clkbuf_0_clk``, ``clkbuf_1_0__f_clk``, ``clkbuf_2_1__f_clk``
     - ``BUFx12f``
     - 157.8, 201.9, 247.2
   * - slice ``clkbuf_bank_u_bank0_u_macro``
     - ``BUFx6f``
     - 308.2
   * - bank clock pin
     -
     - 310.5

Grouped by branch, the arrivals at SS are:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - top registers under ``clkbuf_6_2__f_clk``
     - 375
     - 371.0
     - 387.1
     - 379.4
   * - other top registers
     - 5,417
     - 338.9
     - 373.3
     - 355.2
   * - register file clock pins
     - 16
     - 346.8
     - 369.1
     - 358.1
   * - slices 0 and 1, registers
     - 14,572
     - 338.1
     - 365.6
     - 347.9
   * - slices 0 and 1, banks
     - 8
     - 327.0
     - 337.7
     - 332.5
   * - slices 2 and 3, registers
     - 14,572
     - 321.7
     - 345.3
     - 329.5
   * - slices 2 and 3, banks
     - 8
     - 310.5
     - 317.3
     - 314.2

Two things set the 76.6 ps.

- The late end is one branch. The 379 sinks under ``clkbuf_6_2__f_clk`` (mostly the pointer
  banks' slot registers and ``gen_bank[2]``'s march registers, with a few list loop and command
  registers and the register files of pointer banks 0 and 1) come 24 ps after the other top
  registers on average. The tree stage of release 1.2 took the register files' clock gates
  off ``clk`` while the tree was built and hung each one afterwards on the net one level above
  its nearest leaf. All four gates of pointer banks 0 and 1 landed on the output net of
  ``clkbuf_6_2__f_clk``, a ``BUFx6f`` to which the builder had given three loads, with about
  50 um of wire to the gates. The builder had balanced that branch without them. On the
  tree stage's database (placement parasitics), taking the four gates off that net again moves
  the output of ``clkbuf_6_2__f_clk`` from 297.2 to 286.9 ps and that of
  ``clkbuf_leaf_74_clk`` from 379.3 to 361.9 ps. The hung gates thus made the branch 17 ps late.
- The early end is inside the slices. Each slice's bank clocks run 36.5 ps ahead of its latest
  register by the slice's own design (pin plus 174.7 ps against pin plus 211.2 ps at SS), and
  the builder balances the slice at the view's insertion, near the latest register, so that
  spread is never seen by it. The builder also put slices 2 and 3 on a short branch of their
  own, and their pins are reached 19 ps before those of slices 0 and 1 (135.0 and 135.8 ps
  against 154.4 and 150.7 ps).

At FF the same sinks give 48.9 ps (slice 0's latest register at 239.5 ps against slice 3's bank
0 at 190.6 ps). The ECO stage's clock delay on ``cell_allowed`` of ingress port 7 does not take
part in release 1.2, since that pin is clocked at 368.5 ps, inside the spread. The floorplan did
not change in release 1.2 either (same die and slice row, and the outline check gives the same
figures).

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Only the records of release 1.1 remain, not its databases, so its branches cannot be traced.
Its check gave insertion 369.4 ps, top tree 156.8 ps and slice tree 212.6 ps. The insertion is
exactly the sum of the other two, so the latest sink was a slice register and no top register
came later than 369.4 ps. Release 1.2 has a top register 17.7 ps later than that, about what the
four hung gates add to their branch. Its earliest sink is 4.9 ps earlier (310.5 against
315.4 ps). Where release 1.1 hung its gates, and whether its earliest sink was also a slice
bank, is not recorded.

Fix
---

The tree builder can be told about the gates. The tree stage now leaves a register file's clock
gate on ``clk`` and names it to the builder as a leaf of the tree, through a hook of the layout
tool (Tools, "Layout hooks"), so the gate's clock pin is balanced with the registers and its load
is counted while the tree is built. A register file clocked straight from ``clk`` would still
come off and be hung through a buffer of its own, but the top has none.

We first compared the tree stage alone on release 1.2's placement, and on the placement of the
current RTL, which changes the revision byte of ``ID``. The figures are on placement
parasitics, with each slice's sinks taken at its pin plus the flat offsets above.

.. list-table::
   :header-rows: 1

   * - Placement, tree
     - Top sinks (ps)
     - Slice pins (ps)
     - Skew, SS (ps)
     - Skew, FF (ps)
     - Hold buffers
   * - release 1.2, gates hung after the tree
     - 343.8 to 382.2
     - 143.4 to 165.4
     - 64.1
     - 53.1
     - 1,181
   * - release 1.2, gates as leaves
     - 349.3 to 377.1
     - 158.0 to 166.5
     - 45.0
     - 42.1
     - 1,158
   * - current RTL, gates hung after the tree
     - 334.2 to 367.8
     - 135.6 to 161.4
     - 62.3
     - 54.1
     - 1,194
   * - current RTL, gates as leaves
     - 330.7 to 351.2
     - 144.6 to 157.5
     - 49.4
     - 50.3
     - 1,210

With the gates as leaves, the register file clock pins stay ahead of the top registers' mean, at
17.2 ps before to 8.2 ps after it (release 1.2: 9.9 ps before to 12.4 ps after).

Routed on release 1.2's placement
---------------------------------

The current RTL could not be judged routed (see below), so we took release 1.2's placed
database through the tree, routing, ECO and final stages with the new tree stage, at four
threads, then ran ``signoff run -j 4 signoff/qm_top.toml --only slack,clocks,electrical`` on it
with ``top_layout`` set to that build, and the flat timing, clock tree and macro path checks on
its final netlist and the SPEF that sign-off extracted. The same stages with the tree stage of
release 1.2, also at four threads, gave a DEF equal byte for byte to release 1.2's, so the
release figures are the baseline for this placement (``slack`` and ``electrical`` on that
rerun gave +40.7 ps and +12.1 ps, as released).

.. list-table::
   :header-rows: 1

   * - Figure (flat unless stated)
     - Release 1.2
     - Gates as leaves
   * - skew at SS
     - 76.6 ps
     - 63.9 ps
   * - skew at FF
     - 48.9 ps
     - 43.6 ps
   * - insertion (latest sink)
     - 387.1 ps
     - 393.9 ps
   * - top tree to the slice pins
     - 154.4 ps (pins 135.0 to 154.4)
     - 168.6 ps (pins 157.2 to 168.6)
   * - slice tree
     - 211.2 ps
     - 210.4 ps
   * - latest sink
     - ``u_list.loop2_ra2[6]``, 387.1 ps
     - ``g_ingress[7]`` ``cell_allowed``, 393.9 ps
   * - earliest sink
     - ``u_slice3`` bank 0, 310.5 ps
     - ``u_slice3`` bank 0, 330.0 ps
   * - setup WNS, all modes
     - +53.7 ps
     - +37.1 ps
   * - hold WNS, all modes
     - +12.1 ps
     - +7.2 ps
   * - macro path setup slack
     - +66.7 ps
     - +50.1 ps
   * - sign-off setup, worst mode and corner
     - +40.7 ps
     - +24.7 ps
   * - sign-off hold, worst mode and corner
     - +12.1 ps
     - +12.5 ps

The three sign-off checks pass (slack 54 of 54 items, clocks 24 of 24, electrical 19 of 19), as
do the three own checks:

.. code-block:: text

   PASS clock_tree: insertion 393.9 ps, skew 63.9 ps, top tree 168.6 ps, slice tree 210.4 ps
   latest sink u_core.g_ingress[7].u_ingress.cell_allowed$_SDFF_PP1_/CLK 393.9 ps, earliest u_slice3/u_bank0.u_macro/clk 330.0 ps
   skew at SS 63.9 ps, at FF 43.6 ps
   PASS flat_timing: setup WNS 37.1 ps, hold WNS 7.2 ps
   PASS macro_paths: macro setup slack 50.1 ps

The late branch is gone: the latest top register is now ``u_list.u_repair.ra1`` at 388.6 ps, 12
ps after the top registers' mean of 376.6 ps, and the four slice pins lie within 11.4 ps instead
of 19.4 ps. The routed gain is smaller than the tree stage foretold, for two reasons.

- The ECO stage still puts a ``BUFx2`` ahead of the clock pin of ``cell_allowed`` on ingress
  port 7, chosen when that flag was 60 ps early. On the new tree its leaf
  (``clkbuf_leaf_91_clk``) delivers 372.9 ps, near the mean, and the buffer makes it the latest
  sink. Without it the skew would be 58.6 ps. That entry (``eco_clock_delays``, under the
  repair on extracted wires) is a setting of its own and was left as it stands.
- After routing, the top registers came 10 ps later against the slices than on placement
  parasitics, and the slices' internal 36.5 ps remains under every tree that balances them at
  the view's insertion.

The new tree costs setup margin at the ports. The port delays count from the mean clock arrival,
which rose from 382.4 to 404.8 ps at SS (late, with derates) in sign-off, while the ingress flags
that capture from the ports moved less. The worst setup path is now ``rx_dest[3]`` to
``cell_allowed`` of ingress port 1 at +24.7 ps (release 1.2: ``rx_first[6]`` to
``cell_allowed`` of port 6 at +40.7 ps). The flat mean over all registers rose from 341.7 to
359.1 ps at SS, which the chip's registers on the other side of the ports must follow, so the
integration notes' mean arrival and the plan's clock tree section (gates hung after the tree)
need to follow this change.

A tighter skew bound (``-max_skew`` 30 or 20 instead of 40, same tree either way) held the four
slice pins within 4 ps on the current RTL's placement and gave 42.5 ps at the tree stage, but it
raised the insertion by 29 ps and the top registers' mean by 45 ps there, added 80 to 190 hold
buffers, and on release 1.2's placement gave 45.6 ps at SS against 45.0 ps. We did not take it.

Not run or not judged
---------------------

- The current RTL (32,500 cells after synthesis) was laid out with ``make top-route
  THREADS=4``, with the gates hung after the tree and with the gates as leaves. Both placed
  alike, and in both the router ended with shorts (24 and 36), which the ECO stage's extraction
  refused, so neither reached sign-off. The fault is in routing, not in the tree, and only
  the tree stage figures above were taken from those runs.
- No whole sign-off ran; only ``slack``, ``clocks`` and ``electrical`` on the routed release
  1.2 placement with the new tree, and ``slack`` and ``electrical`` on the rerun baseline. Power,
  IR drop, the bench, equivalence and the remaining own checks were not run on the new tree.
- The ECO clock delay, the port budgets and the hand-off figures were not changed.
