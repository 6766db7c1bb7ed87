Own checks on the routed slice and the first routed top
========================================================

The queue manager is timed flat with its four slices (``u_slice0`` to
``u_slice3``) in place, and a few targets that the sign-off command does not
measure are checked by our own scripts in ``signoff/checks``. ``make
own-checks`` runs them all and prints one line per check. Each figure is
also written to ``build/checks/NAME.txt``.

Inputs
------

The checks ran on a copy of the databases taken when the first top route
had finished, so that the flows that were still running could not change
them under the checks. The repository was at commit ``21af551`` with
uncommitted changes in the RTL, the flow and the Makefile. The RTL check
therefore covers the working tree as it stood during the run.

.. list-table::
   :header-rows: 1

   * - Level
     - Input
     - Source
     - sha256 (first 12)
   * - qm_slice
     - netlist and DEF
     - ``layout/final.v`` and ``layout/final.def`` of the slice's sign-off run
     - ``64a32ccbe357``, ``b826ed12074a``
   * - qm_slice
     - parasitics
     - ``parasitics/SS.spef`` and ``FF.spef`` of the same run (one file, ASAP7 has one RC set)
     - ``9122e43fa2e3``
   * - qm_slice
     - chains, synthesized netlist
     - ``build/qm_slice/scan_chains.rpt``, ``build/qm_slice/1_synth.v``
     - ``eaf52db5c418``, ``73e453afba4f``
   * - qm_top
     - netlist and DEF
     - ``build/qm_top/13_final.v`` and ``13_final.def``
     - ``bd84579c41a6``, ``e195dac3cd7e``
   * - qm_top
     - parasitics
     - ``build/qm_top/extracted.spef``, the flow's own extraction
     - ``c086490fe684``
   * - qm_top
     - chains, slice view, synthesized netlist
     - ``build/qm_top/scan_chains.rpt``, ``qm_slice.lef``, ``1_synth.v``
     - ``60d1414ac57b``, ``548b742e12eb``, ``9f0585b8260e``

The defaults of the Makefile point at the sign-off runs of both levels
(``build/signoff/qm_slice`` and ``build/signoff/qm_top``). The top has no
sign-off run yet, so these inputs were given on the command line::

  make own-checks SLICE_NETLIST=... SLICE_SPEF=.../CORNER.spef SLICE_DEF=... \
    TOP_NETLIST=.../13_final.v TOP_SPEF=.../extracted.spef TOP_DEF=.../13_final.def \
    SLICE_CHAINS=... TOP_CHAINS=... SLICE_LEF=... SLICE_SYNTH_NETLIST=... TOP_SYNTH_NETLIST=...

The whole set took 81 s. The six timing sessions (three modes of the top's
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
   * - Flat timing, setup
     - func -76.5 ps (TNS -5.46 ns), mbist -76.5 ps, scan_shift -3392.9 ps
     - 0 ps
     - FAIL
   * - Flat timing, hold
     - 8.4 ps in every mode
     - 0 ps
     - pass
   * - Slice boundary, setup at SS (func)
     - into the slices 453.3 ps, out of them 419.3 ps
     - 0 ps
     - pass
   * - Slice boundary, hold at FF
     - into the slices 74.0 ps, out of them 57.1 ps
     - 0 ps
     - pass
   * - Insertion delay (clk, SS)
     - 382.2 ps
     - 595 ps
     - PASS
   * - Skew (clk)
     - 50.0 ps at SS, 34.5 ps at FF
     - 100 ps
     - PASS
   * - Top tree to the slice clock pins
     - 146.7 ps
     - 300 ps
     - PASS
   * - Slice tree
     - 219.9 ps
     - 250 ps
     - PASS
   * - Macro paths, setup (func, SS)
     - into macro pins -4.6 ps, out of them 34.9 ps
     - 40 ps
     - FAIL
   * - SLVT share
     - qm_slice 0.0% of 19,267 cells, qm_top 0.0% of 38,696
     - 35%
     - PASS
   * - Slice outline
     - height/width 1.490 (161.190 / 108.216 um)
     - 1.5 +- 0.05
     - pass
   * - Slice utilization
     - 57.3%
     - 54% +- 3 points
     - FAIL
   * - Top channels
     - 8.424 um between each pair of slices
     - 12 um
     - pass
   * - Scan shift
     - qm_slice 12 of 12 chains, qm_top 56 of 56 chains
     - every chain
     - PASS
   * - Control outputs after reset
     - ``tx_class`` unknown in 400 of 400 cycles, RTL and netlist
     - none unknown
     - FAIL

The check lines as printed::

  FAIL flat_timing: setup WNS -3392.9 ps, hold WNS 8.4 ps (setup misses)
  PASS clock_tree: insertion 382.2 ps, skew 50.0 ps, top tree 146.7 ps, slice tree 219.9 ps
  FAIL macro_paths: macro setup slack -4.6 ps (below 40 ps)
  PASS slvt_share: qm_slice 0.0%, qm_top 0.0%
  FAIL outline: slice height/width 1.490, utilization 57.3%, widest top channel 8.424 um (utilization 57.3% outside 54 +- 3)
  PASS scan_shift: qm_slice 12 of 12 chains shift, qm_top 56 of 56 chains shift
  FAIL reset_known: rtl unknown in 400 of 400 cycles (tx_class); netlist unknown in 400 of 400 cycles (tx_class)

How the figures are taken
-------------------------

- Slack is taken with the uncertainty and derates of the top's constraints
  (``constraints/qm_top/func.sdc``, ``scan_shift.sdc``, ``mbist.sdc``), read
  after both levels' parasitics. Boundary paths are those between a top
  register and a slice register, which covers every slice port because each
  is registered on both sides.
- Clock arrivals are taken at every flop and macro clock pin of ``clk``
  (34,740 pins), midway between the early and late arrival, so that the
  derates are taken out. Skew is the spread of these arrivals over the whole
  die. The top tree ends at the input of each slice's root clock buffer, and
  the slice tree is counted from there.
- Macro paths are all setup paths that end on a data pin of a
  ``fakeram_256x128``, ``fakeregfile_128x64`` or ``fakeregfile_64x64``, or
  start at one, in functional mode at SS.
- The SLVT share counts every standard cell of a level's netlist except fill,
  tap and decap cells. Macros and the slices are not counted.
- Utilization is the area of cells and banks over the core of the routed
  slice, without fill and decap cells (9,659.1 um2 over 106.056 x 159.030 um).
  We allow 3 points because the floorplan sizes the core from the synthesized
  cells, and the tree, the hold buffers and repair then add 2 to 3 points.
  The height-to-width ratio is allowed 0.05, because the outline is snapped
  to whole rows and to the width of the bank pairs.
- Channels are the gaps between neighbouring slices in the top's DEF,
  using the slice outline that the top was placed with. The check also fails
  when that outline differs from the routed slice.

Findings
--------

Functional setup misses by 76.5 ps on paths from ``u_core.reinit_state_q[0]``
into ``u_core.u_reserve.allowed[*]`` and ``u_core.u_list.link_tail[*]``. This
is a top path that the slice-level sign-off cannot see, and it should go to
the top's repair.

In scan shift, ``scan_in[55]`` feeds the ``reg_clk`` chain (chain 7, first
flop ``u_reg_cdc.addr_in[2]``). Its input delay is given against ``clk``
with the 4 ns shift budget, so the 1066.7 ps bound of the ``clk`` to
``reg_clk`` crossing applies to it and the path misses by 3.39 ns::

  4000.0 4412.6 ^ input external delay
     3.5 4416.1 ^ u_reg_cdc.addr_in[2]$_DFF_P_/SI (SDFHx4_ASAP7_75t_R)
  1066.7 1066.7   max_delay
        -3392.9   slack (VIOLATED)

This is a constraint fault rather than a layout one. The port of the
``reg_clk`` chain needs its delay against ``reg_clk`` in shift mode.

The worst macro path runs from ``u_core.u_list.loop1_queue[0]`` to
``wdata_in[34]`` of the next-pointer macro ``gen_bank[0]``. It carries a
99.6 ps hold buffer just ahead of the pin, and the macro's clock arrives
53 ps before the launching flop's (324.6 against 377.8 ps), which the plan
allows for hold but which costs this path its setup margin::

   99.6 1348.3 v hold14942/Y (BUFx2_ASAP7_75t_R)
    0.5 1348.8 v u_core.u_list.gen_bank[0].u_bank.u_rf.u_macro/wdata_in[34] (fakeregfile_128x64)
  324.6 1391.3   clock network delay (propagated)
          -4.6   slack (VIOLATED)

Paths out of the macros reach 34.9 ps (``gen_bank[3]`` read data), also
under the 40 ps target.

``tx_class`` is driven low during reset, but from the second cycle after
the internal reset ends ``qm_egress_ctrl`` loads it from
``delay2_class_q`` on every cycle, and that register has no reset. The
output then stays unknown until the first cell is sent. With ``tx_class``
taken only when ``delay2_valid_q`` is set
(``tests/cases/reset_known_class_qualified.sed`` on a copy of the RTL), the
same run passed all 400 cycles. The gate-level run used the top's
synthesized netlist with the slice's synthesized netlist inside it, and
shows the same fault.

The routed slice is 3.3 points over its planned utilization, so the next
floorplan should size the core for the growth after placement.

Before and after
----------------

When this work started only the placed top existed. It had been placed
against an earlier slice view (102.762 x 153.090 um, eight chains per slice),
and the checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Placed top against the earlier slice view
     - Routed top
   * - Top channels
     - 13.878 um, and the outline differs from the routed slice
     - 8.424 um
   * - Flat timing
     - timed without the top's wires or tree, so failed as not measured
     - figures above

Bad inputs
----------

``make own-check-cases`` runs each check on an input in ``tests/cases`` and
fails if any check passes it. Every check failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - flat_timing
     - ``flat_sessions_bad``, hold at -12.0 ps in func at FF
     - FAIL, hold misses
   * - clock_tree
     - ``flat_sessions_bad``, a slice sink at 640 ps
     - FAIL, insertion 640.0 ps, skew 150.0 ps, slice tree 349.0 ps
   * - macro_paths
     - ``flat_sessions_bad``, 31.5 ps into a macro
     - FAIL, below 40 ps
   * - slvt_share
     - ``slvt_heavy.v``, two SLVT cells of three
     - FAIL, 66.7%
   * - outline
     - ``outline_square_slice.def``, ``outline_wide_channels.def``, ``outline_slice.lef``
     - FAIL, ratio 1.000, channel 15.336 um, outline mismatch
   * - scan_shift
     - ``scan_broken_chain.sed``, the SI of ``u_ingress.rx_input[12]`` moved to the end of chain 1
     - FAIL, chain 0 (11 of 12 chains shift)
   * - reset_known
     - ``reset_known_valid_unreset.sed``, ``tx_valid`` taken from an unreset register
     - FAIL, ``tx_valid`` unknown

Each check also fails when it cannot run. A session given a missing slice
SPEF stopped at the read, and the check failed on the error in its log.
A session that ends early leaves no ``complete`` line and fails the same way.

Not checked
-----------

- The top's parasitics come from the flow's own extraction, not from a
  sign-off run of the top, which has not been made. The same file serves
  both corners.
- The slice's extraction leaves 6,043 loads on 460 nets without a resistive
  path to their driver. These are likely the port nets, whose drivers are in
  the top, but we did not confirm it.
- The scan simulation uses the kit's behavioural models without timing
  (with 10 ps on every register output), so it checks the chains' order and
  connections. Shift timing is covered by the scan_shift timing sessions.
- The reset check holds every input low. Behaviour under traffic is left to
  the testbench.
- The banks and pointer macros have a typical view only, so every macro
  figure is an estimate under the constraints' doubled derate.

Layout of record
----------------

The checks were run again on both levels rebuilt from RTL at commit f890496
(slice sized for 54% routed, its sign-off extraction; the top's flow
extraction, which serves both corners).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - flat timing, every mode, SS and FF
     - PASS
     - setup +7.4 ps, hold +13.2 ps
   * - clock arrivals, flat
     - PASS
     - insertion 366.8 ps, skew 74.2 ps, top tree 150.7 ps, slice tree 210.5 ps
   * - functional macro paths
     - FAIL
     - into the register files 32.9 ps (target 40), out of them 89.2 ps
   * - SLVT share
     - PASS
     - 0.0% at both levels
   * - outline
     - PASS
     - slice 1.490, 54.3% routed, channels 8.424 um
   * - scan shift
     - PASS
     - 12 of 12 slice chains, 58 of 58 top chains
   * - reset, four states
     - PASS
     - control outputs known in all 400 cycles, RTL and synthesized netlist

The macro-path miss starts at the repair walk's read counter and ends on a
``prev`` macro's read address, through the walk's address select and the
BIST mux. It stands in the pending list.
