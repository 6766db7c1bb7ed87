qm_top routing
==============

We took the top through placement, the clock tree, global and detailed
routing, the hold repair on extracted wires, the final database and the GDS
with ``make top-route``, and ran the whole sign-off on the result. The RTL is
that of the commit "Free list: constant part-selects for the fill word",
with eight top scan chains. The four slices are read through the views of the routed slice
(its LEF abstract and one Liberty view per corner) and merged into the GDS
from the slice's own GDS. Synthesis gave 30,695 cells, 5,643 of them
registers.

.. image:: qm_top_route.png
   :width: 600

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 460.512 x 216.270 um
   * - Slices
     - four in a row on the south edge, 8.424 um channels
   * - Port band
     - 12 rows (3.24 um) under the slices for the port buffers
   * - North strip
     - 48.6 um, queue manager and the eight register files
   * - Register files
     - one row of facing pairs, 6 um channels, 0.108 um between pairs
   * - Power grid
     - M1 rails, M5 to M7 straps, M8 and M9 straps 2.0 um wide at a 6.0 um pitch
   * - Scan chains
     - 7 on ``clk`` (794 or 795 flops), 1 on ``reg_clk`` (79 flops)

Stages
------

Setup is at the slow corner (SS) and hold at the fast one (FF). The flow
constraints leave ``scan_en`` free with the input delay of a data port, so
the worst setup path of the flow starts there at every stage. The
functional figures in brackets are read with ``func.sdc``, which holds
``scan_en`` at 0, as sign-off does. Areas include the four slices (69,776
um2). The table gives the run that sign-off judged.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Placement
     - -135.6
     - -20.1
     - +16.7
     - n/a
     - n/a
     - 77,130
   * - Clock tree
     - -260.4
     - -114.2
     - +4.9
     - n/a
     - n/a
     - 77,308
   * - Global route
     - -274.3
     - -83.7
     - +5.1
     - 50 edges
     - n/a
     - 77,496
   * - Detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 77,496
   * - Hold repair on extracted wires
     - -170.7
     - n/a
     - +1.3 before
     - n/a
     - 0
     - 77,501
   * - Final
     - -170.7 (-93.6)
     - -15.50 (-3.13)
     - +4.9
     - n/a
     - 0
     - 77,501

The 50 global-routing edges are one track over the 15% reserve, each with
free tracks. Paths into the register files end at -0.7 ps and paths out of
them at +40.3 ps, against the 40 ps that functional macro paths must keep.

The same flow on the same inputs gave a different placement on an earlier
run, because timing-driven global placement does not repeat itself
exactly. That run closed much nearer, and shows how far the placement
alone moves the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - Run judged by sign-off
   * - WNS at placement, flow (ps)
     - -88.5
     - -135.6
   * - Hold buffers at global route
     - 837
     - 2,218
   * - Functional WNS after routing (ps)
     - -7.4
     - -93.6
   * - Functional TNS after routing (ns)
     - -0.05
     - -3.13
   * - Hold after routing (ps)
     - +13.5
     - +4.9
   * - Into and out of the register files (ps)
     - +45.5, +50.0
     - -0.7, +40.3
   * - Router violations
     - 0
     - 0

Worst paths
-----------

At placement (earlier run) the worst path runs from ``scan_en`` to the
``scan_en`` pin of ``u_slice0`` (-88.5 ps). It passes ten buffers from the
north pin across the strip and down over the slice, and the slice's view
asks 168 ps of setup at that pin. The worst functional path (-73.4 ps) runs
from ``u_core.u_list.u_table.queue_count[140]`` to
``u_core.u_list.pick_addr[9]`` through 22 cells and 1,056 ps of logic and
wire. Its start flop was placed in the channel between ``u_slice2`` and
``u_slice3`` (at 344, 115 um), so the path climbs 70 um into the strip and
runs 100 um west to the pick register (at 263, 205 um), and its last three
nets carry 5 to 13 fF. The paths into the register files kept +29.2 ps and
those out of them +36.9 ps.

After routing, in the run judged by sign-off, the worst functional path
runs from ``u_core.reinit_state_q[1]`` to
``u_core.u_list.u_table.queue_ra2[139]`` through 26 cells and misses by
88 to 94 ps over the ``queue_ra2`` bits. Its launch clock arrives 80 ps
after its capture clock, and a ``BUFx2`` put in by the slew repair drives
18.5 fF for 106 ps. In the earlier run the same group of ends
(``u_core.g_ingress[2].u_ingress.oldest_slot_q[0]`` to ``queue_ra2[310]``,
30 cells) missed by 7.4 ps with 53 ps of skew against it. In flow timing
the ``scan_en`` paths into the ``reg_clk`` registers of ``u_reg_cdc`` lead.
They are bounded by the crossing's ``set_max_delay`` and start from the
input delay of ``scan_en``, which counts from the mean arrival of ``clk``.

::

   u_core.u_list.u_table.queue_ra2[29]$_DFFE_PP_/D    1353.67  1447.28  -93.61 (VIOLATED)
   u_core.u_list.u_table.queue_ra2[69]$_DFFE_PP_/D    1353.66  1443.02  -89.36 (VIOLATED)
   u_core.u_list.u_table.queue_ra2[139]$_DFFE_PP_/D   1356.51  1444.60  -88.09 (VIOLATED)

Clock tree
----------

The tree is built from low-Vt buffers with ``-max_skew 40`` and the clock
wires priced on M5. The slices stay on ``clk`` while the tree is built, and
the tree builder balances the top's registers against the clock insertion
that the slice's view carries. The register files come off the clock first
and are hung on the tree afterwards, each clock pin through a buffer of its
own, one level above the nearest leaf buffer.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - Value
   * - Tree from ``clk`` to the slice clock pins
     - 153 to 176 ps
   * - Slice registers (pin plus the view's insertion of 181 to 249 ps)
     - about 335 to 425 ps
   * - Mean top register arrival, extracted
     - 354 ps (211 ps at FF)
   * - Register file clock pins against the register mean
     - 7 to 52 ps early
   * - Top registers, spread by the timer
     - 80.0 ps

Causes and fixes
----------------

The top had never been routed before. Each item below stopped a stage or
left markers, in the order in which we met them.

- The tree stage gives each port a buffer of its own, because sign-off
  counts a slice pin at a port as a port without one. Placed at their pins
  under the slices, the 1,200 buffers were pushed into the channels
  (median 41 um from their port) and global routing overflowed by 139,000
  tracks. The slices now stand on a band of 12 rows, and the buffers sit
  straight below their pins (median 1.2 um).
- The detailed router found no access point on any of the 1,840 slice pins.
  The slice origins were off the M5 track pitch, and the abstract closes M5
  over the whole slice, pins included. The slice origins now lie on a
  0.432 um grid, and the top reads a copy of the abstract
  (``flow/open_block_pins.py``) with a window in front of each pin on M4 to
  M6. A margin of 0.024 um left over 1,100 spacing markers at the south pins,
  because the kit asks 0.072 um from wide metal on M5.
- The register files' M4 supply pins run to within 0.024 um of the signal
  pins on their edge, which left about 650 markers at their channels. The
  top reads copies of their abstracts with the supply pins stopped 0.1 um
  from both sides (``flow/trim_power_pins.py``).
- A repair of slew and load on the global routes took about 5,700 nets into
  or over the slices for nets that need sharper edges, put in about 8,000
  buffers and left 1,758 gcell edges over capacity at the register files.
  The top's global-route stage (``flow/global_route_top.tcl``) repairs timing
  only. Overflow after repair fell to 26 to 50 edges, and the router closed
  at 0 violations.
- Back-to-back register files stood 0.01 um apart, and their obstructions
  left nine M1 to M3 markers. Pairs now keep 0.108 um between them.
- The GDS merge read every LEF beside the DEF as well as those it was given,
  and stopped on a second ``qm_slice``. The DEF is copied into a folder of
  its own first.
- The first sign-off stopped every timing check on a SPEF syntax error. The
  buffers that feed the register files' clock pins took their names from
  the macro instances, escaped brackets and all, and a backslash stood in
  the middle of a net name. The names now drop the backslashes.

One run blocked the channels between the slices for placement, since the
open channels had taken about 3,700 cells of the strip's logic. It emptied
them (25 cells left), but global routing ended 374 edges over the reserve
and the functional miss after routing grew from -7.4 to -10.0 ps (TNS -0.14
ns) against the earlier run, so we kept the open channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channels open
     - Channels blocked
   * - Cells in the channels
     - 3,743
     - 25
   * - WNS at placement, flow (ps)
     - -88.5
     - -227.1
   * - Overflow after repair (edges)
     - 38
     - 374
   * - Router violations
     - 0
     - 0
   * - Functional WNS after routing (ps)
     - -7.4
     - -10.0
   * - Hold after routing (ps)
     - +13.5
     - +10.5

Sign-off
--------

We ran the whole sign-off once, on this layout, with ``signoff run
signoff/qm_top.toml`` from a tree that holds the ``rtl/`` and ``tb/`` of
the same commit and the current ``signoff/``. The slices are timed by their
views and judged by their own run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func and mbist (ps)
     - -83.7, 74 of 13,270 ends, TNS -2.53 ns
   * - Hold slack, FF
     - met in every mode
   * - IR drop, VDD and VSS (limit 2.0%)
     - 8.21% (57.4 mV), 10.54% (73.8 mV)
   * - Power (TT)
     - 55.4 mW in the top's instance list, and 44.1 mW for each slice
       from its own run
   * - Router violations, routing check
     - 0, 6 of 6 items passed
   * - LVS
     - 3 shorts
   * - Electrical, equivalence, RTL, bench, coverage, grid, macros
     - passed

The run had not ended when this was written. The checks ``drc``,
``mutants``, ``clocks``, ``sdc``, ``exceptions``, ``constrained``,
``levels``, ``goals`` and ``record`` were still running after 52 minutes,
the timing audit of ``func`` and ``scan_shift`` at SS alone for over 30.
Its report and log are in ``build/topbe/signoff``. The finished checks
ended as follows::

   FAIL  structure    5 of 6 items passed, 58 s
   FAIL  crossings    2 of 4 items passed, 515 s
   FAIL  lvs          6 of 7 items passed, 924 s
           fail shorts: 3 shorts: _06410_ to _06412_, _05696_ to _05710_ to clknet_leaf_1_clk,
           _05791_ to clknet_leaf_3_clk
   FAIL  slack        52 of 54 items passed, 1026 s
           fail setup/func/SS: -0.083698 ns (at least 0), u_core.reinit_state_q[1]$_SDFFE_PP0P_/QN
           to u_core.u_list.u_table.queue_ra2[29]$_DFFE_PP_/D; 74 of 13270 endpoints miss, by 2.534 ns in all
   FAIL  ir           0 of 2 items passed, 1295 s
           fail drop/VDD: 8.2069 % (at most 2), 57.4 mV at u_core.u_list.gen_bank[0].u_bank.u_rf.u_macro
           fail drop/VSS: 10.544 % (at most 2), 73.8 mV at u_core.g_free[2].u_free_list.u_ram.u_macro
   PASS  routing      6 of 6 items passed, 1707 s
   FAIL  gatesim      0 of 24 items passed, 2027 s

Lock, size, placement, design, grid, equivalence, RTL, power, parasitics,
electrical, corners, coverage, bench and macros passed. Of the DRC windows
read so far (75 of 207), the markers outside the rules that stock blocks
break lie in the strip: ``GCUT.AUX.1`` (173, a gate cut without a gate),
``M4.W.5`` (68, M4 ends under 44 nm wide), ``M2.A.1`` (11),
``V1.M2.EN.2`` (10) and a few of ``M2.S.2``, ``M2.S.6``, ``M3.A.1`` and
``M5.W.5``. They have not been traced to cells or wires yet.

The failing items and their causes:

- Setup (func and mbist, SS) fails on the ``queue_ra2`` bits of the queue
  table, as in flow timing. The flow's earlier placement of the same inputs
  came to -7.4 ps, so we take the placement's variance, the 80 ps of clock
  skew against these ends and the ``BUFx2`` on a long net as the causes,
  rather than the logic depth alone.
- IR drop is four to five times the budget. The best cell already drops
  10.5 mV (1.5%) from its nearest bump, and the register files in the middle
  of the strip, which hang on the 0.12 um M5 straps through their M4 pins,
  drop 57 to 74 mV. The slices' M6 pins see 30 to 45 mV. At 232 mW over
  0.1 mm2 and one bump of each rail every 100 um, a grid that meets 2% needs
  wider M5 to M7 straps over the whole die and a strap stack that ties the
  register files to M7 directly, or bumps at a finer pitch.
- LVS finds three shorts at the slices' north pins. The top's copy of the
  slice abstract opens M4 and M6 as well as M5 in front of each pin, and
  the slice has wires of its own on M4 and M6 within 0.2 um of its north
  edge, which the router did not see. The windows on M4 and M6 must leave
  out the slice's own shapes, taken from its DEF, or stay on M5 alone.
- The gate-level runs fail from the all-ones start at cycle 1, for the same
  reason as at the slice (the bench counts pointer-macro collisions before
  the reset has cleared the registers).
- Crossings and structure want entries that the layout does not give: 55
  crossings (both reset synchronizers and the ``reg_clk`` handshake of
  ``u_reg_cdc``) without a ``[[crossing]]`` entry, and 31 unread inputs
  (``reg_wdata[10]`` and up) without an ``[[allow]]`` entry.

Not checked
-----------

The register files have a typical view only, which serves every corner
under the doubled derate of the constraints. Flat timing across the slices
has not been run for this layout. The RTL has moved on since this run: ten
top scan chains (58 scan ports), the write decision taken off the
reservation, list and free-list paths, a testbench that judges collisions
only after the first reset, and flow constraints that bound ``scan_en`` at
the shift budget. None of these is in this layout or its sign-off, and the
top needs ``make top-route`` and a whole sign-off again on them. The check
``levels`` compares the top's RTL with the slice's own run, which was made
before the free-list change.

Second routing, on the restructured write decision
--------------------------------------------------

The top and the slice were rebuilt from commit d516805 (write decision off
the reservation, list and free-list paths, ten top scan chains, ``scan_en``
bounded at the shift budget in the flow constraints) with ``make top-route``,
in 6 minutes from RTL to both GDS. The floorplan and grid are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routing, sign-off run
     - Second routing
   * - Synthesized cells of the top
     - 30,695
     - 32,741 (5,870 registers)
   * - Placement WNS (flow constraints)
     - -135.6 ps
     - +62.2 ps
   * - Routed WNS at SS, extracted
     - -170.7 ps (functional -93.6)
     - +23.4 ps
   * - Routed hold at FF
     - +4.9 ps
     - +14.0 ps
   * - Register-file inputs and outputs
     - -0.7 ps and +40.3 ps
     - +37.2 ps and +95.6 ps
   * - Global-route overflow
     - 50 edges
     - 189 edges, detailed route clean
   * - Router violations
     - 0
     - 0
   * - Scan chains
     - 7 on ``clk`` and 1 on ``reg_clk``
     - 9 on ``clk`` (643 or 644 flops) and 1 on ``reg_clk`` (79)

The worst path now starts at ``rx_valid[1]`` and ends on the ingress unit's
``cell_allowed`` flag, through the same-edge bypass of its queue registers.
The paths into the register files stay 2.8 ps short of the 40 ps target at
the flow's view; sign-off's timing of this layout is in the run record of
the sign-off rows below.

Third routing, layout of record
-------------------------------

After the slice was sized for 54% routed (die 111.24 x 165.78 um), the top
was rebuilt from RTL at commit f890496 with its committed grid (M5 0.120 um
and M6 0.288 um at 5.4 um, M7 0.544 um at 10.8 um, M8 and M9 2.0 um at
6.0 um) and with every port buffer held after the tree. A build in between
took an experimental grid from a working tree and is not counted; the grid
experiments are recorded in ``qm_top_power.rst``.

Sign-off's slack and electrical checks pass in every mode and corner
(excerpt in ``excerpts/qm_top_slack.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 472.608 x 220.860 um
   * - Setup at SS, sign-off
     - +14.7 ps, the repair walk's read counter (``u_repair.reads_left``)
   * - Hold at FF, sign-off
     - +11.3 ps
   * - Flow figures at SS and FF on extracted wires
     - setup +7.4 ps, hold +14.8 ps
   * - Register-file inputs and outputs (flow)
     - +32.9 ps and +89.2 ps
   * - Global-route overflow, router violations
     - 243 edges over the reserve, 0
   * - Electrical (slew, capacitance, fanout, port buffers)
     - pass, 19 of 19

The own checks on this layout are in ``own_checks.rst``. A whole sign-off
run of the top on it has not been made: the grid, LVS and DRC items stand
in the pending list from the earlier layout.

Fourth routing, sign-off layout
-------------------------------

The top was rebuilt from the frozen RTL (commit ``19fd034``, the repair walk's
zero test registered) with the grid and bump lattice of ``qm_top_power.rst``,
slice pin windows on M5 alone, and 40 ps more setup uncertainty at the
register files' clock pins in the flow constraints. The slice is the one of
its whole sign-off run, unchanged (its DEF is byte for byte the same after a
rebuild). Each build below went from RTL to GDS with ``make top-route`` at 8
threads in 6 to 15 minutes. The last four builds share their grid and
gave the same database, byte for byte, up to detailed routing.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Router violations
     - Flow WNS / hold (ps)
     - Flat setup (ps)
   * - M7 at 2.7 um
     - grid as first tried
     - about 150 after twelve passes, stopped
     - n/a
     - n/a
   * - M7 at 5.4 um
     - half the M7 straps
     - 0
     - -1.9 / +11.5
     - not run
   * - register-file M5 straps
     - M5 at 2.7 um over the register files
     - 0
     - 0 / +13.1
     - -0.3 (``rx_valid[7]`` to ``cell_allowed``)
   * - two cells sized up
     - ``AO331x2``, ``AO332x2`` on that path
     - 0
     - -5.3 / +13.1
     - -12.6
   * - setup repair on routed wires
     - ``repair_timing -setup``, margin 10 ps
     - 0
     - 0 / +13.1
     - -0.3 (no change made)
   * - clock delayed (of record)
     - a buffer ahead of ``cell_allowed``'s clock pin
     - 0
     - 0 / +13.1
     - +12.6

Flat timing counts the port delays from the mean clock arrival over every
register, slices included (382.7 ps), and the flow from its own view of the
slices (376.9 ps), so the flow saw +5.5 ps on that path where the flat check
saw -0.3 ps. Larger cells were slower on that path at its light loads, and
the repair found no sizing worth its area. The flag's clock arrives 60 ps
before the mean and the paths that it launches keep over 290 ps, so the ECO
stage puts a ``BUFx2`` ahead of its clock pin.

On the build of record the own checks all pass: flat setup +12.6 ps and hold
+13.1 ps in every mode, insertion 378.9 ps and skew 50.6 ps flat, top tree
168.3 ps and slice tree 210.6 ps, macro paths +71.5 ps (was +32.9), SLVT 0%,
scan shift through all 58 top and 12 slice chains, and no control output
unknown after reset. Synthesis gave 33,021 cells (5,871 registers), the
routed design area is 81,687 um2 with the slices, and global routing ended
123 edges over the reserve with free tracks on every one.

Sign-off of the layout of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the whole sign-off on this layout with ``signoff run -j 4
signoff/qm_top.toml --record`` (120 minutes), after the slice's whole run
had passed on its own layout. The excerpt is in
``excerpts/qm_top_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func, mbist and scan_shift
     - +23.1 ps, +23.1 ps, +29.7 ps
   * - Hold at FF, every mode
     - +12.7 ps
   * - IR drop, VDD and VSS (limit 2.0%)
     - 4.61% (32.2 mV), 2.78% (19.4 mV), open
   * - Power at the workload (TT)
     - 252.1 mW, the slices at 44.03 mW each
   * - DRC
     - no rule beyond the stock classes in 221 of the die's 1,104 windows
   * - LVS, routing, equivalence, RTL, bench and gate-level runs, coverage,
       mutants, clocks, crossings, macros, levels
     - passed
   * - Verdict
     - SIGNOFF FAIL: 27 passed, IR drop open, and the DRC row of the pending
       list had nothing under it

The row for DRC had listed 469 markers that an earlier top showed at the
edges of sign-off's windows. This layout has none, so the row is removed.
The rows for LVS shorts and gate-level runs were removed after the previous
whole run, which was stopped when this layout was ready, had passed both.
The own DRC-window check (``signoff/checks/drc_windows.py``) judges nothing
on this run, because sign-off fails no rule.

The whole run was then repeated with the row removed (``signoff run -j 4
signoff/qm_top.toml``, 100 minutes). It ended SIGNOFF OPEN: 29 checks
passed, DRC among them, and IR drop stayed open at 4.61% and 2.78%. Its
figures equal those of the first run, and the record check found them
within 2% of ``signoff.csv``. The excerpt in ``excerpts/qm_top_signoff.txt``
is from this run.
