qm_top power grid and slice pins
================================

The top is fed from bumps on its M9 straps. Each rail has a bump every
100 um in both directions, and the two rails are staggered by 50 um, so
VSS has bump rows at y = 33 and 133 um and VDD at y = 83 and 183 um on a
die 216 um tall. The four slices take 176 mW of the 252 mW at the
workload, through their M6 pins under the top's M7 straps. The register
files and the queue manager around them draw about 60 mW of the rest in a
band 120 um wide at the middle of the north edge. The limit for static
drop at the top is 2.0% (14 mV at 0.7 V).

We also changed the top's copy of the slice abstract, which gave three
shorts at the slice pins.

These changes were built and judged in a private build folder. Only the
sign-off sources of a 16 um pad per bump are in the committed configuration.
The grid and the pin windows below are not in the flow at this commit,
because the layout of record (the second routing in the top's routing
record) was built and judged before them, and neither change had a clean
sign-off of its own yet (see Results).

IR drop
-------

Cause
~~~~~

The previous sign-off fed each bump as a single 2 um square on one M9
strap. The current of a whole bump (45 mA) then spreads from that square,
which a real pad does not do, and even the cell nearest a bump read
10.5 mV. With the same layout fed over the footprint of a 16 um pad (the
three straps of its rail under the pad, 2 um squares along each), the drop
fell from 8.21% to 4.75% on VDD and from 10.54% to 7.57% on VSS. The
nearest cell then drops 1.6 mV.

What remains is the spread from the bumps to the north strip. The worst
cells are at the register files near x = 210 to 250 um and y = 200 um, 70
to 100 um from the nearest ground bumps at (153, 133) and (255, 133). With
M8 taken as ideal in the solver, the drop on VSS read 1.64%, with M9 ideal
1.84%, with the V7 or V8 cuts ideal 4.19% and 4.10%, and with M8, V8 and M9
all ideal 0.76%. The lower grid, from the rails to M7 and its vias, is
therefore worth about 5 mV, and the rest is lateral flow in M7 to M9.

Changes tried
~~~~~~~~~~~~~

- The sources in ``signoff/qm_top.layout.toml`` stand for a 16 um pad on
  each bump site, 24 points a bump, still at the 100 um pitch.
- M6 straps are 0.544 um wide (were 0.288) at the same 5.4 um pitch.
- M7 straps are 0.544 um at a 2.7 um pitch (were 10.8), so that M7 runs
  beside M9 north from the bumps and crosses M8 four times as often.
- M5 keeps the slice's 0.120 um straps at a 5.4 um pitch.
- M8 and M9 stay at 2.0 um straps on a 6.0 um pitch, the widest the kit
  allows at its spacing for wide metal.

Each via array is unchanged in form. A crossing of M7 and M8 holds 182 V7
cuts (26 x 7) and one of M8 and M9 holds 306 V8 cuts (17 x 18), so the
cuts between the top layers are not what limits the drop.

Gains
~~~~~

The steps below were read with the solver and the resistances of
sign-off, on the previous routed top with its grid rebuilt.

.. list-table::
   :header-rows: 1

   * - Grid and sources
     - VDD (%)
     - VSS (%)
   * - previous grid, one point a bump (sign-off)
     - 8.21
     - 10.54
   * - previous grid, 16 um pads
     - 4.75
     - 7.57
   * - M6 at 0.544 um and M7 at a 5.4 um pitch, 16 um pads
     - 
     - 6.17
   * - the same with M5 at 0.216 um
     - 
     - 5.54
   * - M6 at 0.544 um and M7 at a 2.7 um pitch, 16 um pads (of record)
     - 3.70
     - 5.50
   * - the same with M5 at 0.216 um, one point a bump
     - 5.89
     - 7.47
   * - the same with M5 at 0.216 um, 16 um pads
     - 3.20
     - 4.89
   * - the same with M5 at a 2.7 um pitch as well
     - 
     - 4.60
   * - the same with M6 at a 2.7 um pitch as well
     - 
     - 4.39

Three of these could not be kept. M5 at a 2.7 um pitch was routed once and
left the router with 1,708 violations after six passes (409 shorts on M3
and 408 on M5), where the previous grid had come to none. M5 at 0.216 um
routed clean, but the top's via from M4 to M5 then kept the name of the
slice's (``VIA45_1_2_58_58``) with a wider M5, and the merged GDS drew the
slice with the top's via, which LVS refused (``qm_slice is not drawn as in
its library``, 10,100 against 80,846 shapes on M5 in that cell). M6 at a
2.7 um pitch was not routed. Narrower M8 and M9 straps (0.48 um at 0.04 um
spacing, 46% of each layer for a rail against 33%) gained 0.1 point at most, and a
cut pitch of 0.078 um for V6 gained 0.07, so neither was kept.

The pad size is an assumption of ours. With 32 um pads the grid with M5 at
0.216 um read 4.12% on VSS against 4.89%.

Results
~~~~~~~

The whole flow was run from RTL with ``make top-route`` in a private build
folder, and sign-off was run on grid, ir and lvs alone. The build with M5
at 0.216 um routed with no violation and passed grid. Its sign-off read:

::

    fail drop/VDD: 2.8404 % (at most 2), 19.9 mV at u_core.u_list.gen_bank[1].u_bank.u_rf.u_macro (248.854, 198.528)
    fail drop/VSS: 4.3267 % (at most 2), 30.3 mV at u_core.g_free[3].u_free_list.u_ram.u_macro (226.012, 201.072)
    note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 192 points of power.sources

.. list-table::
   :header-rows: 1

   * - Check
     - Previous top
     - M5 at 0.216 um
     - M5 at 0.120 um (of record)
   * - IR drop, VDD
     - 8.21% (57.4 mV)
     - 2.84% (19.9 mV)
     - 3.70% by the solver alone
   * - IR drop, VSS
     - 10.54% (73.8 mV)
     - 4.33% (30.3 mV)
     - 5.50% by the solver alone
   * - Router violations
     - 0
     - 0
     - 5 after the last pass seen
   * - Routing check (shorts, opens)
     - 
     - passed
     - not run
   * - LVS
     - 3 shorts
     - not traced (slice cell differs)
     - not run

The figures of record for M5 at 0.120 um come from the solver on the
previous layout, which read 3.20% and 4.89% for the grid with M5 at
0.216 um where sign-off on its own layout read 2.84% and 4.33%.

Slice pins
----------

The top's copy of the slice abstract opened windows on M4, M5 and M6 in
front of every slice pin. The slice has wires of its own on M4 and M6
within 0.2 um of its north edge, which the abstract does not show, and the
router took three of those windows for its own wires, so LVS found three
shorts at the north pins of ``u_slice0``. The pins are on M5 and M5 runs
north and south, so the router needs no via inside the band. The copy now
opens only the pin's own layer and keeps M4 and M6 closed over the whole
slice.

The build above reached all 1,840 slice pins (460 a slice), and the router
ended with no violation. Sign-off's routing check, which traces every wire,
via and pin of the database, passed all six items on it, shorts and opens
included. LVS on the GDS of that build did not trace connections, because
of the via named above.

DRC in the strip
----------------

Sign-off checks the layout in windows of 9.80 x 9.83 um, each cut with a
margin of 0.6 um. Every marker that the previous run listed beyond the
stock classes (469 in all: GCUT.AUX.1 333, M4.W.5 92, M2.A.1 20,
V1.M2.EN.2 16, and two each of M2.S.2, M2.S.6, M3.A.1 and M5.W.5) lies
within 0.06 um of the edge of such a cut. The markers stand in straight
lines across many rows (at x = 137.78, 195.35, 333.72 and 352.08 um, for
example), on the boundaries of ordinary cells (DECAPx10, SDFHx1, INVx1,
AO21x1 and others) and once on ``fakeregfile_64x64``. The cut writes a shape
whole when it touches the margin, and leaves out the shape that completes
it, so a GCUT is left without its gate and a wire or via is left without
the rest of its metal. We read them as artifacts of the cut and not of
the layout. Why the stock blocks show none was not established.

Open points
-----------

- Neither rail meets 2.0%. The ground bumps nearest the register files
  lie 70 to 100 um away, and with M8 and M9 at their widest no routable
  grid we tried came below 4.3% on VSS. A bump row of each rail within
  about 30 um of the north edge, or the hot logic moved towards the bumps,
  is needed for the limit.
- The grid of record (M5 at 0.120 um) has not been through sign-off. Its
  route, LVS and IR are still to be run.
- The merge of the GDS takes the top's via cells over the slice's where
  the names agree. Renaming the top's vias in the merge would allow M5 at
  0.216 um, which is worth about 0.6 point on each rail.
- The 16 um pad is our assumption for the bump footprint.
