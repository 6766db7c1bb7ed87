qm_top power grid and slice pins
================================

The top is fed from bumps on its M9 straps. Each rail has a bump every
100 um in both directions, and the two rails are staggered by 50 um. The
four slices take 176 mW at the workload, through their M6 pins under the
top's M7 straps. The limit for static drop at the top is 2.2% (15.4 mV at
0.7 V), with 0.8% for the slice.

Static drop at closure
----------------------

The routed top of the frozen RTL dropped 4.61% on VDD and 2.78% on VSS
(sign-off run of record at ``ec9cfc5``), both in the middle of the north
strip. The cause was the power density there. The eight register files
and the queue manager around them drew 56 mW in a band 120 um wide at the
north edge, over four times the block's mean, and VDD reaches that band
only from the bump row at y = 160 um. Of the 56 mW, 41.4 mW were the
register files, and all of their power is the internal power of their
clock pins (1.345 pJ on each edge of ``rclk`` and of ``wclk``), drawn on
every cycle whether they are accessed or not.

Three changes were tried, each on a routed top and judged with the
sign-off command's ``ir`` check (``--only ir`` with its own ``--out``).

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Flow setup slack after routing
   * - of record (frozen RTL, register files in one row at the middle)
     - 4.61%
     - 2.78%
     - met
   * - free lists moved out under the VDD bump columns at x = 160 and 360 um
     - 3.35%
     - 2.53%
     - -25.1 ps
   * - M7 straps at half the pitch (2.7 um) over the whole die
     - 4.03%
     - 2.51%
     - -88.8 ps
   * - clock gates at the register files and the idle registers, floorplan and grid of record
     - 2.07%
     - 1.88%
     - met

Floorplan of the strip
~~~~~~~~~~~~~~~~~~~~~~

Spreading the register files along the strip, under the bump columns,
lowers the density but lengthens the paths between them and the queue
manager, which stays in the middle. Every arrangement tried missed setup
at global route, where the floorplan of record meets it:

- pairs under the VDD columns at x = 60, 160, 260 and 372 um: -141 ps, from
  the core's free-row register into the free list at x = 60 um, and -140 ps
  on the register read data, whose select reaches the BIST engines beside
  each register file. Detailed routing then left 641 shorts.
- pointer banks at x = 160 and 260 um, free lists at 210 and 310 um: -97 ps
  on the second half of the head-pointer loop (list registers to the
  pointer banks' read address), tns -17.1 ns.
- pointer banks together at the middle (under the column at x = 260 um) and
  the free lists at x = 160 and 360 um: -47 ps at global route on port
  paths and pointer-bank inputs, -25.1 ps after routing. This is the row
  of the table above.
- the row of record with the placement density lowered from 0.60 to 0.40:
  -105 ps on the first half of the head-pointer loop (pointer read data
  into the queue table), and with the spread pairs as well, global
  routing overflowed at the mouths of the channels between the slices.

The pointer banks therefore stay together at the middle of the strip, and
the floorplan of record is kept.

Grid
~~~~

M8 and M9 carry power alone, and already give each rail as much of them
as the rules allow: straps of 2.0 um, the maximum width of both layers,
with 1.0 um between them, the spacing that edges of 1 um and more need.
Each rail has a third of each layer. M7 is the one upright layer below M9
that signals hardly use in the strip (under 5% of its tracks at global
route), so its straps were set at 2.7 um, half the pitch of record, over
the whole die. That routed clean but took 74 to 89 ps of setup on the
paths into the pointer banks. A denser M7 over the strip alone could not
be built: a macro grid around the register files may not reach over the
rows beside them (PDN-0008), and a slice grid that kept M7 at 5.4 um over
the slices left channels under them (PDN-0179).

Clock gates
~~~~~~~~~~~

The register files' read and write clocks now pass through the clock-gate
wrapper, enabled by the macro's read and write enables after the BIST mux.
The top's idle registers are gated as well: the BIST engines outside a
BIST run, each queue-table entry, the drop and repair counters, the
register read data, the repair walk and the free lists' word registers (68
gates over 2,587 of the 5,871 flops). At the workload of the power check,
the free lists' register files are read and written in about 3% of the
cycles, and the pointer banks in none, because every queue then holds at
most one cell. The queue-table entries are enabled in 6.4% of the cycles
and the BIST engines only at the start-up reset.

.. list-table::
   :header-rows: 1

   * - Power of the top's own cells at the workload
     - before
     - after
   * - register files
     - 41.4 mW
     - 1.7 mW
   * - flip-flops
     - 7.1 mW
     - 4.4 mW
   * - clock tree and other cells
     - 7.5 mW
     - 6.5 mW
   * - top without the slices
     - 56.0 mW
     - 12.6 mW

Note that the figure rests on the workload. Under lasting contention at
the outputs the queues grow, every cell then writes and reads a link, and
the pointer banks' clocks run in most cycles. With all eight register
files clocked in every cycle the top reads as before the gates (4.61%), so
the drop at such a load lies between the two figures. The register files'
power also rests on the kit's typical-only models of them.

The gates first cost setup at the register files. The tree builder left
each gate at the end of a leaf with a buffer of its own behind it, so the
register files were clocked about 50 ps later than before, and hold repair
at their inputs then took up to 140 ps of setup (flow slack -54.7 ps into
the pointer banks). The gate's clock pin now comes off the clock before the
tree is built and goes back on one level above its nearest leaf, where the
register file's own buffer stood, and the gate is sized up to ICGx4 to
drive the macro pin. The flow's setup after routing was then met again.

.. figure:: qm_top_ir_before.png

   Power density of the top's own cells (0 to 10 W/mm2, top), and static
   drop on VDD and VSS (0 to 5%, blue to red), before the clock gates
   (sign-off run of record at ``ec9cfc5``). Slices are black; their own
   drop is in their own run. Drawn by ``flow/ir_map.py``.

.. figure:: qm_top_ir_after.png

   The same after the clock gates, from the closure run (see
   ``runs/closure.rst``). The worst cells are now at the middle of the
   slices, not in the strip.

Before the clock gates
----------------------

Grid and bumps of record
~~~~~~~~~~~~~~~~~~~~~~~~

The sections below were written while the limit for the top was 2.0%.

The grid of record (commit ``ee76d07``) has M1 and M2 rails, M5 straps of
0.216 um, M6 and M7 straps of 0.544 um, all at a 5.4 um pitch, M5 straps
over each register file at half that pitch, and M8 and M9 straps of 2.0 um
at a 6.0 um pitch. The bump lattice is taken with a VSS site 10 um inside
the south-west corner of the die, which puts 10 VDD and 15 VSS bumps on the
die: VSS rows at y = 10, 110 and 210 um (five columns from x = 10 um),
VDD rows at y = 60 and 160 um (five columns from x = 60 um). Each bump is
a 16 um pad, given to sign-off as points 2 um apart along the three M9
straps of its rail under the pad. ``flow/bump_sources.py`` writes these
points into the configuration from the routed DEF.

Sign-off's ir check on the steps that led there, each a routed top of the
frozen RTL:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - layout of record at f890496 (M5 0.120 um, M6 0.288 um, M7 at 10.8 um), old bump phase (VSS rows at 33 and 133 um), our solver
     - 4.75%
     - 7.57%
   * - the same layout, lattice of record (sign-off)
     - 6.22% (43.5 mV)
     - 4.54% (31.8 mV)
   * - M5 0.216 um, M6 and M7 0.544 um, M7 at 5.4 um (sign-off)
     - 4.59% (32.2 mV)
     - 2.87% (20.1 mV)
   * - the same with M5 straps over the register files at 2.7 um (sign-off, of record)
     - 4.61% (32.2 mV)
     - 2.78% (19.4 mV)

M7 at 2.7 um was routed once more on this floorplan and left the router at
about 150 violations (shorts and spacing on M3, M5 and M7) after twelve
passes, so it was stopped.

Where the drop lay
^^^^^^^^^^^^^^^^^^

Both rails are worst in the middle of the north strip (x = 175 to 300 um,
y = 200 to 221 um), at the free-list and pointer register files. On VDD the
best-connected cells of those 25 um tiles already drop 23 to 24 mV, and the
worst 30 to 32 mV, so the loss is in the spread through M7 to M9 from
bumps 45 to 70 um away (VDD rows at y = 160 um, columns at x = 160 and
260 um), not in the register files' own connection: the extra M5 straps
over them moved the worst cell by 0.1 point. Sign-off takes 0.40 ohm a
square on M7, M8 and M9 alike. Per rail, M9 and M8 give a third of each
layer and M7 a tenth, so the north-south sheet of one rail is about
0.85 ohm a square.

The phase of the lattice decides which rail has a row along the strip.
With VSS at y = 210 um, VSS reads 2.8%; the earlier phase gave VDD a row at
y = 183 um and VDD read 2.8% on a similar grid (below), while the other
rail read 4.3 to 4.6% either way. No phase of a 100 um lattice with rows
every 50 um puts both rails within 30 um of the strip, so with this bump
pitch neither rail can be held to 2% at the strip without about twice the
metal in M7 to M9, which the router does not leave room for.

Finer bump pitch
^^^^^^^^^^^^^^^^

To size what the limit asks of the bumps, sign-off's ir check was run once
more on the layout of record with the same points written for a bump of
each rail every 50 um (36 VDD and 50 VSS bumps, first VSS site again at
10 um), from a scratch copy of the configuration that is not committed.
VDD read 2.01% (14.1 mV) and VSS 1.35% (9.45 mV), both at the free-list
register files. The grid of record therefore meets the 2% share only with
about four times the plan's bump density.

Earlier experiments
-------------------

The sections below record the grid experiments on the earlier layouts,
with the old bump phase (VSS rows at y = 33 and 133 um, VDD at 83 and
183 um, on a die then 216 um tall).

IR drop
~~~~~~~

Cause
^^^^^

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
^^^^^^^^^^^^^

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
^^^^^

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
^^^^^^^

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
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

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

- Before the clock gates neither rail met the top's limit with a bump of
  each rail every 100 um. With them, the top reads 2.07% and 1.88% at the
  workload, and with the slice's 0.55% the total stays under 3%. The
  margin rests on the workload of the power check (see above).
- The 16 um pad is our assumption for the bump footprint, and the lattice
  phase is our choice; chip integration must confirm both.
