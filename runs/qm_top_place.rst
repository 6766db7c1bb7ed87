qm_top placement
================

The top was taken through the same stages as the slice with ``make top``,
with each slice read as a block through the LEF abstract and the slow
timing view that ``make slice-abstract`` writes from the placed slice. All
top figures therefore rest on an abstract of an unrouted slice and are
estimates.

.. image:: qm_top_place.png
   :width: 500

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 437.346 x 204.930 um
   * - Slices
     - four in a row on the south edge, 8.0 um channels
   * - North strip
     - 48.6 um, sized for its cells at 50%
   * - Pointer and free-list macros
     - one row of eight facing pairs in the middle of the strip
   * - Command registers
     - 178 cells of each ``u_cmd`` copy held above its slice
   * - Placed cells
     - 35,857 and 6,254 taps, 5,452 scan flops (third run)
   * - Scan chains
     - 7 on ``clk`` (767 or 768 flops), 1 on ``reg_clk`` (79 flops)

Cause and fix
-------------

The first run missed by 273.6 ps. Three groups of paths led it:

::

   scan_en -> u_slice2/scan_en                           -273.61
   u_core.u_list.loop1_queue[3] -> u_core.u_list.link_valid  -202.22
   u_slice2/tx_data[16] -> tx_data[96]                   -197.65

The slice view gave 644 ps from clock to ``tx_data`` with a 351 ps slew,
against 171 ps inside the slice's own placement. The layout steps had not
been given the cells that synthesis bars, and top repair had used the
weakest buffers (``HB1xp67``). We now bar the same small cells in every
layout step, sized scan flops and clock gates excepted, and rebuilt the
slice, its views and the top. A new drop of the slice RTL came in at the
same time, so we have not isolated which of the two changes brought the
view's clock-to-output down to 231 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - WNS (ps)
     - -273.6
     - -207.3
   * - TNS (ns)
     - -246.5
     - -166.4
   * - Slice ``tx_data`` to top ``tx_data`` (ps)
     - -197.7
     - +325.4
   * - ``scan_en`` to the slices, worst (ps)
     - -273.6
     - -65.3
   * - Into the pointer macros (ps)
     - not reported
     - +16.2
   * - Out of the pointer macros (ps)
     - not reported
     - -103.0

A third run took a later drop of the top RTL (29,582 cells from synthesis,
against 28,592) with the same slice and flow. It missed by more, on the
same loop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - WNS (ps)
     - -207.3
     - -310.3
   * - TNS (ns)
     - -166.4
     - -283.8
   * - Into the pointer macros (ps)
     - +16.2
     - -4.7
   * - Out of the pointer macros (ps)
     - -103.0
     - -149.6

Open paths
----------

The second and third runs are led by the head-pointer loop in ``u_core.u_list``. Its
first half runs from ``loop1_queue`` through about 40 levels of logic into
``u_core.u_reserve.shared_q`` (-310.3 ps in the third run) and into the
queue table (``queue_ra1``, ``queue_ra2``). Its second half runs from the
pointer macro's read data (240 ps access) to ``queue_count`` in
``u_core.u_list.u_table`` (-149.6 ps). Both halves miss the 40 ps that
functional macro paths must keep, and both need a change in the RTL rather
than in the layout.

The remaining ``scan_en`` miss comes from the functional constraints,
which leave ``scan_en`` free with an input delay, so that a quasi-static
shift enable is timed like a data input across the die.

Not checked
-----------

The clock tree, routing, flat timing across the levels, IR drop and the
fast corner have not been run.
