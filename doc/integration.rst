Kavieng-QM integration notes
============================

Kavieng-QM is handed to chip integration as one hardened block, ``qm_top``, which holds the
queue manager, its eight register files and the four buffer slices (``u_slice0`` to
``u_slice3``). The block is 472.608 x 220.860 um in ASAP7 and runs ``clk`` at 937.5 MHz. These
notes give what the chip must provide at the block's boundary and what it must keep when it places
the block. Ports, registers and their behaviour are specified in ``doc/interface.rst``, and the
port budgets are derived in ``doc/budgets.rst``.

The figures come from the release 1.7 closure run (``runs/closure_1_7.rst``): both levels built
from RTL to GDS in a fresh clone of commit ``20526bd``, and the whole sign-off run of each level
on them, unless a figure names another run record in ``runs/``. Both levels sign off.

Outline and pins
----------------

The block is placed in its own orientation (R0). The bump phase below holds only in it, so a
mirrored or rotated placement needs the bump sources written and the IR check run again.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die
     - 472.608 x 220.860 um (104,380 um2), core 1.08 um inside it
     - ``runs/rtl_freeze.rst``
   * - routing
     - signals on M2 to M7, M8 and M9 power only
     - ``flow/qm_top.tcl``
   * - signal pins
     - M5, on the north and south edges
     - ``flow/floorplan_top.tcl``
   * - supply pins
     - M9 straps over the whole core height
     - ``flow/power_top.tcl``
   * - abstract
     - every layer used, M1 to M9, is blocked over the whole die
     - ``flow/handoff_views.tcl``

Signal pins stand in groups along two edges. The south pins lie straight below the slice pins
that they feed, so each slice's bits of ``rx_data`` and ``tx_data`` and its twelve scan chains
stand under that slice. The north pins are centred on the queue manager, port by port for the
sideband. Positions are the x of the pin centre in the routed top's DEF
(``build/qm_top/13_final.def``).

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - x (um)
   * - ``rx_data``, ``tx_data``
     - 512 each
     - south
     - 6.2 to 466.6, slice ``s`` over bits ``[16s+15:16s]`` of every port
   * - ``scan_in``, ``scan_out`` bits 0 to 47
     - 48 each
     - south
     - 5.8 to 466.8, under their slice
   * - ``scan_en``
     - 1
     - south
     - 56.940, under the ``scan_en`` pin of ``u_slice0``
   * - ``rx_valid``, ``rx_first``, ``rx_dest``, ``rx_class``, ``rx_ready``, ``tx_valid``,
       ``tx_first``, ``tx_class``, ``tx_credit``
     - 104
     - north
     - 155.7 to 234.8, grouped by port
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 83
     - north
     - 235.5 to 298.5
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
     - north
     - 299.292, 300.060, 300.828, 301.596
   * - ``scan_in``, ``scan_out`` bits 48 to 57
     - 10 each
     - north
     - 302.4 to 317.0
   * - ``VDD``
     - 78 straps
     - M9
     - 2.0 um wide at x = 6.08 + 6k, y = 1.071 to 219.789
   * - ``VSS``
     - 79 straps
     - M9
     - 2.0 um wide at x = 3.08 + 6k, y = 1.071 to 219.789

Every signal input but the two clocks meets only a buffer inside the block, and every output is
driven by a buffer of its own next to its pin (``flow/clock_tree_top.tcl``). Sign-off's
electrical check, which includes these port buffers, passed (``runs/excerpts/qm_top_signoff.txt``).

Port budgets
------------

Each input delay is the time that the chip may take from its launching register to the pin, and
each output delay the time that the chip needs from the pin to its capturing register. Both count
from the mean clock arrival at the block's own registers, of ``clk`` or of ``reg_clk`` as listed.
Every minimum delay is 0. The block was timed with a ``BUFx2_ASAP7_75t_R`` driving every input and
5 fF on every output. The slice budgets inside the block and their reserve for skew and derate
are derived in ``doc/budgets.rst``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - modes
   * - ``rx_data``
     - ``clk``
     - 427
     -
     - all
   * - ``tx_data``
     - ``clk``
     -
     - 480
     - all
   * - north sideband and credits (``rx_valid``, ``rx_first``, ``rx_dest``, ``rx_class``,
       ``tx_credit`` in, ``rx_ready``, ``tx_valid``, ``tx_first``, ``tx_class`` out)
     - ``clk``
     - 533
     - 533
     - all
   * - register port (``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out)
     - ``reg_clk``
     - 3200
     - 3200
     - all
   * - ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 56
     - ``clk``
     - 427
     - 427
     - ``func``, ``mbist``
   * - ``scan_in`` and ``scan_out`` bit 57
     - ``reg_clk``
     - 3200
     - 3200
     - ``func``, ``mbist``
   * - every scan port
     - both, at 10 ns
     - 4000
     - 4000
     - ``scan_shift``

In ``scan_shift`` the functional ports keep the delays of the other modes. The reset pins carry
no budget. Each is bounded to one ``clk`` period from the pin to the first stage of its
synchronizer, without a hold check (``constraints/qm_top/crossings.sdc``).

Clock
-----

``clk`` enters on the north edge at x = 299.292 um, on M5. One tree, from a
``BUFx12f_ASAP7_75t_L`` root, reaches the clock pins of the four slices, the top's registers and
the 16 clock gates of the register files, each of which drives one register-file clock pin. ``reg_clk`` enters at x = 300.828 um and clocks only the
register side of the register port. The two clocks are asynchronous, and the chip need not keep
any phase between them. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - record
   * - insertion delay, latest sink, flat at SS
     - 385.0 ps
     - 595 ps
     - ``runs/closure_1_7.rst``
   * - skew over 35,012 sinks, flat
     - 50.7 ps at SS, 52.8 ps at FF
     - 100 ps
     - ``runs/closure_1_7.rst``
   * - top tree, ``clk`` pin to the slice clock pins
     - 169.5 ps
     - 300 ps
     - ``runs/closure_1_7.rst``
   * - slice tree
     - 216.8 ps
     - 250 ps
     - ``runs/closure_1_7.rst``
   * - mean arrival at the top's port registers, ``clk``
     - 355.4 ps at SS, 212.5 ps at FF
     -
     - top sign-off report, ``runs/closure_1_7.rst``
   * - mean arrival at the top's port registers, ``reg_clk``
     - 58.6 ps at SS
     -
     - top sign-off report, ``runs/closure_1_7.rst``

Because every port delay counts from the mean register arrival, the chip's registers on the other
side of the ports must be clocked with the same insertion, about 355 ps at SS and 213 ps at FF
after the block's ``clk`` pin, or the difference must be taken out of the port budgets. The
595 ps limit and every figure above count from the block's ``clk`` pin, so the chip's own tree up
to the pin is not part of them.

Resets
------

``rst_n`` resets the main domain and ``reg_rst_n`` the register side of the register port. Both
are active low and asynchronous at the pins. Each is synchronized by two flip-flops on its own
clock, and every reset inside the block is synchronous, so each clock must run while its own reset
is low. Each reset must be held low for at least four cycles of its own clock.

The two resets have no required order. Either can be applied alone at any time, with the outcome
given in Interface, "Resets". At power-up both are asserted with the clocks running and released
in any order. Afterwards:

- ``rx_ready`` and ``tx_valid`` stay low until ``rst_n`` has been high for two ``clk`` edges.
- ``reg_ack`` stays low, and no request is passed on, until 33 ``clk`` cycles and two
  ``reg_clk`` edges after the main domain has left reset. A request already waiting is then
  performed once.
- ``CONTROL.TRAFFIC_ENABLE`` is 1, so the ingress ports take cells as soon as the main reset has
  ended.

Start-up of credits and framing
-------------------------------

Every output's credit count is 0 after a main reset. The receiver on each egress port must then
announce every free cell buffer again, one credit for each ``clk`` edge at which it holds
``tx_credit`` high. A credit sent before the block starts counting is lost (see Interface,
"Resets"). An output counts at most 63 credits. A credit beyond that is ignored and sets
``STATUS.CREDIT_OVERFLOW``.

A cell is eight beats, and its first beat carries ``rx_first`` with the cell's ``rx_dest`` and
``rx_class``. After a main reset that cut a cell, the ingress port drops beats until the next
beat with ``rx_first``, so senders need no resynchronization of their own. A beat with
``rx_first`` in the middle of a cell drops the part received and starts a new cell. On egress,
``tx_first`` marks the first of eight consecutive beats. A main reset can cut an egress cell short
(``tx_valid`` falls before its eighth beat), and the receiver must drop such a cell. The rules are
given in full in Interface, "Ingress" and "Egress".

Power
-----

Supply and bumps
~~~~~~~~~~~~~~~~

The block has one supply, VDD at 0.7 V, with VSS. Its only supply pins are the M9 straps listed
above, and sign-off feeds it at bump sites alone, never along whole straps. Each rail has a bump
every 100 um in both directions, and the two rails are staggered by 50 um in both. We chose the
phase. A VSS site lies 10 um inside the south-west corner of the die, which puts every row
and column of the lattice that fits on the die.

.. list-table::
   :header-rows: 1

   * - rail
     - bump sites (um)
     - bumps
   * - VSS
     - x = 10, 110, 210, 310, 410 and y = 10, 110, 210
     - 15
   * - VDD
     - x = 60, 160, 260, 360, 460 and y = 60, 160
     - 10

Each bump is taken as a 16 um pad centred on its site, which covers two or three M9 straps of its
rail. Sign-off feeds the pad as points 2 um apart along each of those straps
(``signoff/qm_top.layout.toml``, written by ``flow/bump_sources.py``). Chip integration must keep
the phase and confirm the pad. For another pitch, phase or pad, ``flow/bump_sources.py`` takes
``--pitch``, ``--origin`` and ``--pad``, and ``make bump-sources`` writes the points again from the
routed DEF. The record of the grid and the bumps is ``runs/qm_top_power.rst``.

IR drop
~~~~~~~

Static IR drop may take 3% of the supply on each rail over both levels together. The slice's
share is 0.8%. The top's own cells see only the top's drop, limited to 3.0%; a cell of a slice sees
the top's drop at the slice's power pins plus the slice's own, which the project's check ``ir_sum``
holds to 3.0%. Figures are at the workload of record (below), from the release 1.7 closure run
(``runs/closure_1_7.rst``).

.. list-table::
   :header-rows: 1

   * - where
     - limit
     - VDD
     - VSS
     - release 1.1 (``fullbuffer`` with ``allrows``)
   * - inside ``qm_slice``
     - 0.8%
     - 0.46% (3.2 mV)
     - 0.46% (3.2 mV)
     - 0.59% / 0.46%
   * - ``qm_top``, worst anywhere
     - 3.0%
     - 2.43% (17.0 mV), in the north strip
     - 1.88% (13.2 mV), at ``u_slice1``
     - 2.33% / 1.88%
   * - ``qm_top`` at the slices' power pins
     - 
     - 2.10% (``u_slice2``)
     - 1.88% (``u_slice1``)
     - 2.10% / 1.88%
   * - a cell of a slice (``ir_sum``)
     - 3.0%
     - 2.56%
     - 2.34%
     - 2.68% / 2.34%

The workload of record is the bench run ``sustained`` from the time its queues stand to the end of
its held traffic (1.40 to 21.65 us), the heaviest traffic that can last: every input at line rate
with a queue standing at every output. The buffer banks are then accessed in 20.8% of cycles, the
pointer register files in 41.7% and the free lists in 2.6%, for reads and writes alike
(``runs/qm_top_power.rst``). The chip's own IR run must assume at least that load, and 216.9 mW
for the block at TT on the macro models, of which each slice draws 43.65 mW and the top's own
cells 22.33 mW. At release 1.0's workload, at which no queue holds more than one cell, the
register files draw 1.66 mW of Liberty power in all against 10.06 mW at the workload of record,
and the top's worst VDD drop moves from the slices to the pointer banks in the north strip. With a
bump of each rail every 50 um, the register files clocked in every cycle read 2.01% and 1.35% at
the top (a scratch configuration of release 1.0, not a run of record).

The slice is fed along its 31 M6 supply straps of each rail, 0.288 um wide at a 5.4 um pitch, which
the top's M7 straps cross every 5.4 um for each rail.

Macro power
~~~~~~~~~~~

The three macro models (``fakeram_256x128`` in the slices, ``fakeregfile_128x64`` and
``fakeregfile_64x64`` at the top) have a typical view only (0.7 V, 25 C), which serves every
corner with 10% derate (``constraints/qm_top/derate.sdc``). Their power is given per clock edge.
Each clock pin takes 1.345 pJ at every rising and every falling edge, whatever the enables, which
is 2.52 mW at 937.5 MHz, and each macro leaks 128.9 uW. A bank has one clock pin and a register
file two. Sign-off adds the specification's 6, 3 and 2 mW to each instance on top of that.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - Liberty (mW)
     - added (mW)
     - counted each (mW)
     - in all (mW)
   * - ``fakeram_256x128``
     - 16
     - 2.69
     - 6.0
     - 8.69
     - 139.0
   * - ``fakeregfile_128x64``
     - 4
     - 5.18
     - 3.0
     - 8.18
     - 32.7
   * - ``fakeregfile_64x64``
     - 4
     - 5.18
     - 2.0
     - 7.18
     - 28.7

The Liberty figures are those of each instance clocked in every cycle. The register files' read
and write clocks pass through clock gates enabled by their enables, so at the workload of record
they draw 10.06 mW in all (1.66 mW at release 1.0's workload), and sign-off's added figures (3 mW
for each pointer bank and 2 mW for each free list) stand for most of their power. The block draws
216.9 mW at the workload of record at TT, the four slices 43.65 mW each of it
(``runs/closure_1_7.rst``; 208.7 mW and 44.03 mW at release 1.0's workload). The following
figures rest on the macro models and are estimates:

- the power of both levels;
- the static IR drop of both levels, and most of all the drop at the register files;
- every timing path into or out of a macro, including the macro path slacks of the own checks
  (``runs/own_checks.rst``).

The chip must replace the three models with the real macros' views, and run power, IR drop and
timing again on them.

Memory BIST
-----------

Each of the 24 macros has its own March C- engine, started and read through its own register on
the register port (``BIST[i]`` at 0x0100 + 4i). Macros 0 to 15 are the slice banks (``4*s + b``),
16 to 19 the pointer register files and 20 to 23 the free lists. BIST is accepted only with
traffic disabled and the block idle, any number of macros may run together, and a
reinitialization must follow before traffic is enabled again. The register sequence, the time
limits and the refusals are in ``doc/interface.rst`` (section Memory BIST), and the register map
in ``doc/bist_registers.rst``, which ``make bist-registers`` writes from the RTL. BIST runs in the
``mbist`` mode, which is the functional clocking with ``scan_en`` at 0, so the chip needs no test
clock for it.

Scan
----

Every functional flip-flop of both levels is on a chain. The spare flip-flops are not on any
chain (section Spare cells and metal-only ECOs). In ``scan_shift`` both clocks run at 10 ns and
``scan_en`` is 1. Everywhere else ``scan_en`` must be held at 0. Clock gates take ``scan_en`` as
their test enable, so they pass the clock while shifting. Each chain holds the flip-flops of one
clock, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chain
     - clock
     - flip-flops
     - inverted
   * - ``12*s + c``, c = 0 to 4 and 6 to 10
     - chain ``c`` of slice ``s``
     - ``clk``
     - 607
     - yes
   * - ``12*s + 5``, ``12*s + 11``
     - chains 5 and 11 of slice ``s``
     - ``clk``
     - 608
     - no
   * - 48, 49, 51, 53, 55
     - top chains 0, 1, 3, 5, 7
     - ``clk``
     - 648
     - no
   * - 50, 52, 54, 56
     - top chains 2, 4, 6, 8
     - ``clk``
     - 649
     - yes
   * - 57
     - top chain 9, register port
     - ``reg_clk``
     - 79
     - yes

Each flip-flop shifts through its inverted output, so a chain of odd length gives out the
complement of the bits shifted in. All 58 chains of the block, and the 12 of a slice alone,
shifted a pattern through in the own scan-shift check, gate level on the routed netlists
(``runs/own_checks.rst``). The lengths come from the flow's chain
reports, ``build/qm_slice/scan_chains.rpt`` and ``build/qm_top/scan_chains.rpt``, and the
polarities from that check's output (``build/checks/scan_shift.txt``). The chain order is in those
reports only. The hand-off views do not carry it, so a pattern generator must read the chain
reports with the flat netlist.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry spare cells for fixes in metal alone, in clusters of twelve spares and one
tie-low cell (Kavieng-QM specification, "Spare cells"). Every cluster holds two ``SDFHx1`` and one
each of ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``XOR2x1``, ``XNOR2x1``, ``AO22x1``, ``AOI22x1``,
``NAND3x1``, ``INVx1`` and ``BUFx4``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - spare flip-flops
     - where
   * - ``qm_slice``, each of four
     - 25
     - 300
     - 50
     - five columns of three below the banks, three in each bank channel, and four more at the
       BIST, read, capture and send logic
   * - ``qm_top``
     - 55
     - 660
     - 110
     - two rows in the strip, one in the port band, four in each slice channel away from its
       ends, one in each register-file pin channel, and eight more at the list engine, the
       register port and repair, and the free lists' BIST

Spares are named ``spare_cNN_KIND_I``, and their inputs are on their cluster's net
``spare_cNN_tie``. They are in the netlist, the DEF and the GDS of each level, and not in the
abstracts or the timing views, because they have no port and no timing arc. Unused spare
flip-flops have their clock tied low and are on no chain, so a pattern generator must treat them
as unscanned and constant. The low byte of ``ID`` (the revision) comes from a pair of tie cells for each bit
(``u_regs.u_revision.g_bit[N].u_high`` and ``.u_low``), placed side by side, so that a metal
change can set any revision.

A metal-only ECO of a level is a patch file that reconnects spares and tie cells in the level's
routed database, an RTL patch applied to a copy of the RTL, and a sign-off configuration of its
own. The stage routes the new nets and the changed branches of the patch's nets on M2 and M3,
holds every other wire and compares the result with the release mask by mask, so only the M1, V1,
M2, V2 and M3 masks change (``eco/README.rst``). Revision 0x02 was such an ECO of release 1.3.

Hand-off views
--------------

``make handoff`` builds both levels from RTL to GDS and writes the views into ``build/handoff``.
Each view is written from the final database of its level, and the manifest names the revision
and the ``ID`` that it reads.

.. list-table::
   :header-rows: 1

   * - files
     - contents
   * - ``qm_top.gds``, ``qm_slice.gds``
     - layout as merged by the flow, with the macros as empty cells
   * - ``qm_top.lef``, ``qm_slice.lef``
     - abstracts, the slice's being its own, while the top was routed against a copy with M5
       opened in front of each pin
   * - ``qm_top_ss.lib``, ``_tt``, ``_ff``, and the same for ``qm_slice``
     - timing views, one for each corner
   * - ``qm_top_ss.spef``, ``_ff``, and the same for ``qm_slice``
     - parasitics, with the same wires at both corners, because the kit has one set of extraction
       rules
   * - ``qm_top_func.sdc``, ``_scan_shift``, ``_mbist``, and the same for ``qm_slice``
     - constraints of each mode, written out resolved and read back in a fresh session
   * - ``qm_slice_budgets.sdc``, ``qm_slice_budgets_scan_shift.sdc``
     - the slice port budgets of ``doc/budgets.rst``, which hold in all four placements
   * - ``qm_top_flat.v``
     - flat netlist with the slices inlined under ``u_slice0`` to ``u_slice3``, without fill,
       decap and tap cells, proved equivalent to the two netlists that it came from
   * - ``MANIFEST``
     - commit, hashes of the databases read and of every file, the verdict line of each level's
       sign-off report and whether its DEF and GDS are the ones that run judged, the equivalence
       result, the read-back results and the notes below

The manifest's notes carry the caveats that each view has. The top's timing views leave out
exceptions given with ``-to``, such as the reset pins' bound to their synchronizers, so the chip
must apply that bound itself. The GDS holds the three macros as cells without layout, which the
chip fills with the real macros. The hand-off of release 1.2 was written from the databases of
its closure run (``runs/closure_1_2.rst``).

What integration must confirm
-----------------------------

- The bump pitch over the block. At a 100 um pitch the top is within its 3.0% at the workload of
  record (2.43%), with 0.57 points to spare; the chip's own IR run must use its real bumps.
- The bump phase and the 16 um pad, which are our assumptions.
- The placement of the block in its own orientation, or else the bump sources and the IR check
  run again.
- The clock insertion of the chip's port pipes against the block's mean register arrival.
- Power, IR drop and macro timing on the real macros, since every such figure here rests on
  typical-only models.
