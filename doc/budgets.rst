Timing budgets
==============

Kavieng-QM runs its main clock ``clk`` at 937.5 MHz (1066.7 ps) in ASAP7 at the slow corner.
The register port has its own clock ``reg_clk`` (8 ns), asynchronous to ``clk``. The four slices
are one hardened block, placed four times along the south edge of the top, and every slice port
is registered on both sides. These notes derive the port delays in ``constraints/`` for both
levels. Times are in ps, as in the constraints.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``reg_clk`` (top)
     - ``scan_en``
   * - ``func``
     - 1066.7
     - 8000
     - 0
   * - ``mbist``
     - 1066.7
     - 8000
     - 0
   * - ``scan_shift``
     - 10000
     - 10000
     - 1
   * - flow
     - 1066.7
     - 8000
     - free

The flow constraints leave ``scan_en`` free, so that placement and repair see the shift paths
for hold and give the scan enable a buffer tree. Sign-off holds it by case analysis in every mode.
The slice's timing views for the top are written from ``constraints/qm_slice/views.sdc``, which
is the flow's set without a driving cell on the clock port, because that driver would otherwise
be counted into every arc of the views.

Every clock has 30 ps of setup and 10 ps of hold uncertainty. Cells and nets are derated by 5%
early and late. The macros (``fakeram_256x128``, ``fakeregfile_128x64``, ``fakeregfile_64x64``)
have only a typical view, which is used at every corner, so they take 10%.

Port delays count from the mean clock arrival at the registers of the level being timed. Before
the clock tree they count from the ideal clock edge. Every port has a ``BUFx2_ASAP7_75t_R``
driver and a 5 fF load, and every minimum delay is 0.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input
     - output
   * - ``rx_data``
     - south
     - ``clk``
     - 427
     -
   * - ``tx_data``
     - south
     - ``clk``
     -
     - 480
   * - ``rx_valid``, ``rx_first``, ``rx_dest``, ``rx_class``, ``tx_credit`` in,
       ``rx_ready``, ``tx_valid``, ``tx_first``, ``tx_class`` out
     - north
     - ``clk``
     - 533
     - 533
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - north
     - ``reg_clk``
     - 3200
     - 3200
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``scan_shift``
     - both
     - ``clk``
     - 4000
     - 4000
   * - ``scan_en``, ``scan_in``, ``scan_out`` in the other modes
     - both
     - ``clk``
     - 427
     - 427

``rx_first`` and ``tx_first`` are sideband like ``rx_valid`` and ``tx_valid`` and take the
same 533 ps. The scan ports carry nothing at speed, but with the main clock running they keep
the share of the cycle that they have in shift (40%, or 427 ps). They stay timed, which the
chain ends meet easily, and need no exception. The functional ports keep their delays in
``scan_shift``, where the longer period only relaxes them.

Slice budgets
-------------

We split every path across the slice boundary in three parts. The first is 150 ps held back for
what neither level sees alone:

- 100 ps of skew between the top's register and the slice's register, which is the skew limit of
  the whole clock tree;
- 50 ps of derate on the branches of the tree that the two registers do not share. With up to
  595 ps of insertion and the branches parting close to the root, about 500 ps on each side is
  unshared, and 5% late on the launch side plus 5% early on the capture side is 50 ps.

The top then takes 410 ps from its register's clock to the slice pin. The slice takes the rest,
about 505 ps, which includes its own 30 ps of uncertainty. Uncertainty counts once in the flat
path, so the three parts and the uncertainty add up to the period.

Where a slice pin is fed straight from a top pin (``rx_data``, ``tx_data``, ``scan_in`` and
``scan_out``, whose top pins lie directly under the slice's), the top's part is its own port budget plus 30 ps for the
port buffer and the short wire up to the slice pin. The same 150 ps reserve applies, because the
top's budget counts from the top's mean arrival and the slice's registers stand within the skew
limit of it.

.. list-table::
   :header-rows: 1

   * - slice ports
     - top's part
     - reserve
     - slice delay
     - left to the slice
   * - ``cmd_*``, ``rst_n`` input
     - 410
     - 150
     - 560
     - 476.7
   * - ``sts_*`` output
     - 410
     - 150
     - 560
     - 476.7
   * - ``rx_data`` input
     - 427 + 30
     - 150
     - 607
     - 429.7
   * - ``tx_data`` output
     - 480 + 30
     - 150
     - 660
     - 376.7
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``scan_shift``
     - 4000 + 30
     - 150
     - 4180
     - 5790
   * - ``scan_en``, ``scan_in``, ``scan_out`` in the other modes
     - 427 + 30
     - 150
     - 607
     - 429.7

The last column is the period less the slice delay and 30 ps of uncertainty. For an input it
holds the path from the pin to the register and its setup time, and for an output the clock to
output time and the path to the pin. Every slice port is registered at the pin, so each side
uses only a fraction of its share. ``rst_n`` of the slice comes from a register in the top's
command copy for that slice, like the commands. ``scan_en`` is held constant in every sign-off
mode, so its delay only binds in the flow, where it gives the scan enable tree 429.7 ps.

The slice's delays count from the mean clock arrival at the slice's own registers. At the top,
that arrival is the top's latency to the slice pin (at most 300 ps) plus the slice's tree (at
most 250 ps), and the top balances its own registers to the same total. The slice's port clock
therefore carries the top's latency to the slice pin, and any difference between the four
placements falls into the skew part of the reserve. We set no source latency on the slice's
clock. It would move launch and capture alike, and would end up in the slice's timing view,
where the top would count it a second time.

One set of delays serves all four placements, because no number above depends on where the
slice stands. The top's tree to each slice pin and the top's wire to each slice's pins are the
top's own parts.

``make handoff`` writes these budgets as SDC for integration: ``build/handoff/qm_slice_budgets.sdc``
for ``func`` and ``mbist``, which share them, and ``build/handoff/qm_slice_budgets_scan_shift.sdc``
for ``scan_shift``. ``flow/slice_budgets.py`` takes the clock, its uncertainty, the port drive and
load and the port delays from ``constraints/qm_slice/``. It leaves out the reference pin that the
mode constraints give the delays, which is the register of the routed slice nearest the mean clock
arrival. The files therefore hold the delays against the ideal clock edge. Timed with the slice's
clock tree, they count from the mean arrival at the slice's registers, as in the resolved
``build/handoff/qm_slice_<mode>.sdc``.

Hold
----

The slice's minimum delays are 0, so alone it only has to clear its own hold time and 10 ps of
uncertainty at each port. The top times its side of every slice pin through the slice's timing
view, which carries the slice's tree and its hold arcs. Any hold shortfall from the skew between
the two sides is then repaired on the top's side of the pin, once for each placement.

Crossings and resets
--------------------

Only ``qm_top`` has two clocks. The register port crossing and the reset pins are bounded as
follows.

.. list-table::
   :header-rows: 1

   * - paths
     - bound
     - reason
   * - ``reg_clk`` to ``clk`` and ``clk`` to ``reg_clk``
     - 1066.7 without clock latency, no hold check
     - every crossing ends on a synchronizer's first stage or on a register that takes held
       data at least two edges after the synchronized level that qualifies it
   * - ``rst_n``, ``reg_rst_n`` to the first stage of their reset synchronizers
     - 1066.7, no hold check
     - both pins are asynchronous and arrive at no clock edge
   * - first to second stage of every synchronizer
     - 200
     - keeps the two flops side by side, leaving over 800 ps at ``clk`` for a metastable first
       stage to settle

A held bus is safe while its delay stays below the delay of its request plus two periods of
the destination clock, so one period of ``clk`` leaves a full period to spare. Apart from these
hold cuts we use no false path, multicycle path or clock group.

What flat timing must confirm
-----------------------------

Neither level sees the reserve. Flat timing with extracted parasitics across both levels must
show, for every one of the four slices:

- setup at the slow corner on every ``cmd_*``, ``rst_n`` and ``sts_*`` path, which confirms the
  150 ps reserve against the real skew and derate;
- ``rx_data`` and ``tx_data`` against the top's 427 and 480 ps, counted from the mean arrival
  of all registers of both levels;
- hold at the fast corner on every slice port path, including the ``scan_in`` and ``scan_out``
  feeds in ``scan_shift``;
- the synchronizer pairs and the crossings within their bounds in the top.
