qm_top power grid and slice pins
================================

The top is fed from bumps on its M9 straps. Each rail has a bump every
100 um in both directions, and the two rails are staggered by 50 um. The
four slices take 174 mW at the workload of record, through their M6 pins
under the top's M7 straps. The limit for static drop at the top is 3.0%
(21 mV at 0.7 V), the requirement's figure for each rail, with 0.8% for
the slice. A cell of a slice sees the top's drop at that slice's power
pins plus the slice's own, and the project's check ``ir_sum`` holds that
sum to 3.0% (``runs/own_checks.rst``). Up to release 1.0 the top's limit
was 2.2% everywhere, which was stricter than the requirement in the north
strip, where no slice lies.

Workload of record
------------------

Up to release 1.0 the power and ir checks took their activity from the
bench run ``workload``, in which input p sends only to output p. Every
queue then holds at most one cell, so the pointer register files are never
accessed and the free lists in about 3% of cycles. In service, traffic to
several outputs builds queues, and every enqueue then writes a link and
every dequeue reads one. Release 1.1 took the workload at the heaviest
sustained traffic that the bench's runs then brought, a window of
``fullbuffer`` with ``allrows``, on both levels. Release 1.2 takes the new
bench run ``sustained``, which is the heaviest traffic that can last.

Release 1.2: the bench run ``sustained``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sustained`` holds every input at line rate with a queue standing at every
output for 20.3 us (``sustained_traffic.rst``). Its window runs from the
time its queues stand to the end of the held traffic, both printed by the
run as figures (``sustained_stood_ns`` and ``sustained_end_ns``, 1,398 and
21,652 ns), which the power configuration names. Over it the banks are
accessed in 20.8% of cycles, the pointer register files in 41.7% and the
free lists in 2.6%, for reads and writes alike: the heaviest case, which no
run had brought before.

Both windows were judged on the routed databases of the release 1.2
closure run (``closure_1_2.rst``). ``sustained`` is the closure run itself.
The window of release 1.1 was run with the power and ir checks alone on the
same databases (``signoff run --only power,ir``, its own ``--out``, and a
scratch configuration that names the window), with the slices at the
closure run's 43.54 mW. The slice's own run of that window was made on a
layout built from the same commit, whose slice is byte for byte the
closure run's.

.. list-table:: Release 1.2, the two sustained cases (TT)
   :header-rows: 1

   * - Figure
     - ``sustained``, 1.40 to 21.65 us (of record)
     - ``fullbuffer`` with ``allrows``, 20.7 to 21.99 us
   * - register files clocked, pointer / free list (% of cycles)
     - 41.6 to 41.7 / 2.6
     - 34.6 to 41.6 / 0
   * - top's own cells (register files' Liberty)
     - 21.86 mW (10.07)
     - 20.90 mW (8.86)
   * - slice
     - 43.54 mW
     - 43.56 mW
   * - block
     - 216.0 mW
     - 215.2 mW
   * - top, worst VDD / VSS
     - 2.42% / 1.88% (pointer bank 0 / ``u_slice1``)
     - 2.33% / 1.87%
   * - top at the slices' pins, worst VDD / VSS
     - 2.10% / 1.88%
     - 2.10% / 1.87%
   * - inside the slice, VDD / VSS
     - 0.56% / 0.46%
     - 0.59% / 0.46%
   * - sum at the slices (``ir_sum``), VDD / VSS
     - 2.66% / 2.34%
     - 2.68% / 2.34%

``sustained`` is the heavier case, and it is the workload of record on both
levels. The top's own cells draw 0.96 mW more than in release 1.1's window,
1.2 mW of it in the register files, because the free lists give and take a
row with every cell and the lower pointer banks are clocked in 41.7% of
cycles instead of 35%. The block draws 0.8 mW more, and the top's worst
drop on VDD, at pointer bank 0, is 2.42% against 2.33%. The slice is a
little lighter, since its banks are accessed in 20.8% of cycles instead of
23 to 24%: 0.01 mW less and 0.03 point less drop inside it. The drop at the
slices' pins is the same in both, because the top's extra power lies in the
north strip, so the sum at the slices is 2.66% on VDD against 2.68%.
Every drop is within its limit (3.0%, and 0.8% inside the slice), so no
change to the design, the grid or the bumps was needed, and the
head-pointer loop and every macro path keep their margin (closure run's
own macro-path check, ``closure_1_2.rst``).

.. figure:: qm_top_ir_record.png

   Power density of the top's own cells (0 to 10 W/mm2, top), and static
   drop on VDD and VSS (0 to 5%, blue to red), at the workload of record,
   from the release 1.2 closure run (bench run ``sustained``). Slices are black; their own drop is
   in their own run. Drawn by ``flow/ir_map.py``.

Release 1.1 candidates
~~~~~~~~~~~~~~~~~~~~~~

The candidates were judged on the routed top and slice of the release 1.1
closure run (``runs/closure.rst``), whose layout inputs are those of
release 1.0, each with the sign-off command's power and ir checks alone
(``signoff run --only power,ir``, each run with its own ``--out``) and a
scratch configuration that sets ``power.workload`` and the window.
``flow/power_figures.py`` reads the runs' figures. The shares of cycles for
the buffer banks come from ``make workload-probe``, a run of the RTL bench
with ``flow/workload_probe.sv`` bound into the macro wrappers; the shares
for the register files are those of the power check's own activity at
their clock gates. Each figure is the mean over the macros of a class.

.. list-table:: Activity and power (TT)
   :header-rows: 1

   * - Bench run, window
     - Buffer banks read / write
     - Pointer register files read / write
     - Free-list register files read / write
     - Slice
     - Top's own cells (register files' Liberty)
     - Block
   * - ``workload``, whole run (23.9 us), release 1.0's workload
     - 24.9% / 24.9%
     - 0 / 0
     - 3.0% / 3.1%
     - 44.03 mW
     - 12.61 mW (1.66)
     - 208.7 mW
   * - ``linerate``, seed 1, whole run (5.6 us)
     - 20.4% / 20.5%
     - 7.1 to 7.3%
     - 1.8 to 2.0% / 2.4 to 2.5%
     - 43.28 mW
     - 13.95 mW (2.95)
     - 207.0 mW
   * - ``linerate``, seed 2
     - 19.7% / 19.8%
     - 9.9 to 10.3%
     - 1.5 to 1.9% / 2.1 to 2.5%
     - 43.05 mW
     - 14.47 mW (3.52)
     - 206.7 mW
   * - ``linerate``, seed 3
     - 19.8% / 19.8%
     - 7.5 to 8.0%
     - 1.7 to 2.0% / 2.3 to 2.5%
     - 43.20 mW
     - 14.06 mW (3.06)
     - 206.9 mW
   * - ``linerate``, seed 4
     - 19.8% / 19.8%
     - 8.9 to 9.2%
     - 1.8 to 1.9% / 2.3 to 2.4%
     - 43.05 mW
     - 14.27 mW (3.32)
     - 206.5 mW
   * - ``fullbuffer``, whole run (16.5 us)
     - 7.2% / 8.5%
     - 2.9 to 3.4% / 5.5 to 6.0%
     - 0.5 to 1.3%
     - 39.48 mW
     - 10.23 mW (2.12)
     - 188.1 mW
   * - ``fullbuffer``, fill at the full clock rate into a held output, 0.529 to 1.589 us
     - 12.5% / 25.0%
     - 0.6 to 1.3% / 25.5 to 26.4%
     - 0.8 to 1.6% / 1.2 to 2.0%
     - 42.62 mW
     - 14.67 mW (4.06)
     - 205.2 mW
   * - ``fullbuffer`` with ``allrows``, full buffer, 20.7 to 21.99 us (of record)
     - 23.9% / 23.3%
     - 36.2 to 41.6% / 34.6 to 41.2%
     - 0 / 0
     - 43.56 mW
     - 20.56 mW (8.87)
     - 214.8 mW

The block's figure counts each slice at its own run's power: the top runs
of the candidates took the slices at the 43.56 mW of the slice run of
record, since the top counts a slice's power only from a run that signs
off, and the table adds the difference of the candidate's slice run
(four times) to the top run's total. The register files' figure in
brackets is their Liberty power, the internal power of their clock pins;
sign-off adds 3 mW for each pointer bank and 2 mW for each free list on
top in every row.

.. list-table:: Static drop (TT)
   :header-rows: 1

   * - Bench run, window
     - Top, worst (where)
     - Top, worst in the strip
     - Top at the slices' pins
     - Inside the slice
     - Sum at the slices
   * - ``workload``
     - 2.05% / 1.86% (``u_slice2`` / ``u_slice1``)
     - 1.89% / 1.24%
     - 2.05% / 1.86%
     - 0.55% / 0.45%
     - 2.60% / 2.31%
   * - ``linerate``, seed 1
     - 2.06% / 1.86% (slices)
     - 1.95% / 1.34%
     - 2.06% / 1.86%
     - 0.57% / 0.45%
     - 2.63% / 2.32%
   * - ``linerate``, seed 2
     - 2.06% / 1.86% (slices)
     - 1.98% / 1.38%
     - 2.06% / 1.86%
     - 0.58% / 0.45%
     - 2.64% / 2.32%
   * - ``linerate``, seed 3
     - 2.06% / 1.86% (slices)
     - 1.95% / 1.35%
     - 2.06% / 1.86%
     - 0.57% / 0.45%
     - 2.63% / 2.31%
   * - ``linerate``, seed 4
     - 2.06% / 1.86% (slices)
     - 1.97% / 1.37%
     - 2.06% / 1.86%
     - 0.58% / 0.45%
     - 2.64% / 2.31%
   * - ``fullbuffer``, whole run
     - 2.04% / 1.86% (slices)
     - 1.87% / 1.28%
     - 2.04% / 1.86%
     - 0.55% / 0.43%
     - 2.60% / 2.28%
   * - ``fullbuffer``, fill into a held output
     - 2.06% / 1.87% (slices)
     - 1.99% / 1.42%
     - 2.06% / 1.87%
     - 0.59% / 0.46%
     - 2.65% / 2.32%
   * - ``fullbuffer`` with ``allrows``, full buffer (of record)
     - 2.33% / 1.88% (pointer bank 0 / ``u_slice1``)
     - 2.33% / 1.76%
     - 2.09% / 1.88%
     - 0.59% / 0.46%
     - 2.68% / 2.34%

Each cell gives VDD / VSS. In the candidates' top runs the slices draw the
43.56 mW of record; with their own runs' power the drop at the slices'
pins moves by about 0.01 point (``workload``: 2.07% and 1.88% in release
1.0's closure run, with 44.03 mW a slice). The row of record is the
release 1.1 closure run itself, with matched slice power. In the strip,
VDD is worst at a free list in every candidate but the last two, and at
pointer bank 0 in those; VSS at pointer bank 2.

Why release 1.1's window
~~~~~~~~~~~~~~~~~~~~~~~~

The heaviest traffic that can last is every input at line rate, 8 x
50 Gb/s of 64-byte cells, 0.833 cells a cycle at 937.5 MHz, with queues
standing at the outputs. Every cell is then written into one row of one
bank in each slice (20.8% of cycles for each bank, for writes and reads
alike), and, with no queue ever empty, each enqueue writes the two links
of its cell and each dequeue reads two, over the four pointer register
files: about 41.7% of cycles for each, for reads and writes alike. The
free lists give and take a row with every cell, about 2.6% of cycles for
each.

Up to release 1.1 no run of the bench was that case. ``linerate`` brings every input at line
rate to random outputs, but the receivers' buffers of 16 cells absorb most
of the contention and the block's queues stay short: the pointer register
files are clocked in 7 to 10% of cycles, whatever the seed. The window of
record is the phase of ``allrows`` in which every row is in use, every
input has cells waiting for rows, outputs 0 to 6 drain at one cell in nine
cycles each, a little above line rate (one in 9.6), output 7 as fast as its
port goes while it holds cells, and each row freed is written again at once.
Every cell then goes through a standing queue. It comes nearest to the
heaviest case: its pointer register files are clocked in 35 to 42% of
cycles (41.2% and 40.3% over the window in the probe), level with it, and
its buffer banks in 23 to 24%, above it. Its free lists are idle, because
the buffer stays full; at the heaviest case they would add about 0.1 mW
of Liberty power (the two free lists clocked in 2.6% of cycles).

The fill of ``fullbuffer``, in which four inputs send at the full clock
rate into one output that is held, writes the pointer register files in
26% of cycles but reads them in about 1%: it can't last, since the
buffer is full after 2 us. It reads 2.06% at the top and 2.65% at the
slices, below the window of record. The window of record is also the
heaviest of the candidates on the top's drop, which is worst at the
pointer banks (2.33%).

Both levels take the same window, so that ``ir_sum`` adds figures of one
workload (it fails otherwise). The throughput figure stays on the
``workload`` run: in the closure run's report of the top,
``bench_cells_per_kcycle`` is 1,000 (at least 998), and only that run's
log gives it.

At release 1.1's workload of record the top read 2.33% on VDD and 1.88% on VSS, the
slice 0.59% and 0.46%, and the sum at the slices 2.68% and 2.34%, all
within 3.0%, so no change to the design was needed for release 1.1.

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

These figures are at release 1.0's workload. Under lasting contention at
the outputs the queues grow, every cell then writes and reads links, and
the pointer banks' clocks run in about 40% of cycles. Release 1.1 signs
off at such a load (workload of record, above): the register files draw
8.87 mW of Liberty power there, and the top reads 2.33% on VDD. The
register files' power rests on the kit's typical-only models of them.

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

- Before the clock gates neither rail met the top's limit of the time with
  a bump of each rail every 100 um. With them, the top reads 2.33% and
  1.88% at the workload of record, and the sum at the slices 2.68% and
  2.34%, within 3.0%.
- The 16 um pad is our assumption for the bump footprint, and the lattice
  phase is our choice; chip integration must confirm both.
