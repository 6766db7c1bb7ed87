qm_slice placement
==================

The slice was taken from synthesis through the floorplan, scan swap, power
grid, global placement, scan stitch and detailed placement with
``make slice``, and checked with ``make check-floorplan``.

.. image:: qm_slice_place.png
   :width: 300

Size
----

Synthesis gives 11,124 cells, of which 5,238 are registers, and 2,055 um2
of standard cells beside the four banks (5,618 um2). That is less than half
of the 24,000 cells that were planned, because the slice is mostly staging
registers. The core is sized from the netlist with the flops counted at the
size of their scan twins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 102.762 x 153.090 um
   * - Core
     - 100.602 x 150.930 um (height over width 1.50)
   * - Utilization after placement
     - 55.0% (cells, taps and banks over the core)
   * - Bank channels
     - 16.86 um
   * - Placed cells
     - 12,217 and 2,240 taps, 5,238 scan flops, 145 clock gates
   * - Scan chains
     - 8 on ``clk``, 654 or 655 flops each

Timing
------

No endpoint fails setup. The worst paths start at ``scan_en``, which the
constraints leave free in the functional mode and which only has a buffer
tree from repair so far:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_bist.g_bank[1].u_march.op_read_row[4]$_DFF_P_
                                    85.13   slack (MET)

The functional bank paths keep their margin with room to spare.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - All endpoints
     - +85.1
   * - Into the banks (``u_write`` to ``u_bank3.u_macro``)
     - +132.9
   * - Out of the banks (``u_bank0.u_macro`` to ``u_read.read_data``)
     - +564.7
   * - Hold, ideal clocks (``cmd_wr_bank`` to ``u_write``)
     - -7.5

Not checked
-----------

The clock tree, routing, IR drop and the fast corner have not been run. The
hold figure comes from input ports with a minimum delay of 0 against an
ideal clock and is left to the clock-tree stage.
