qm_slice routing
================

We took the slice from its placed database through the clock tree, global
and detailed routing, a hold repair on extracted wires, the final database,
the GDS and the timing views, with ``make slice-route slice-views``, and ran
the whole sign-off on the result. The run of record is on the RTL with three
staged cells per port each way and twelve scan chains (14,180 cells after
synthesis). Two earlier whole runs, on the RTL with two staged cells and
eight chains (11,124 cells), found the faults that are mended below.

.. image:: qm_slice_route.png
   :width: 300

Stages
------

Timing up to global routing is on estimated wires, and from the repair
stage on it is on extracted wires. Setup is at the slow corner and hold at
the fast one, both corners loaded in each session. Areas are the instance
area of cells and banks.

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
     - 0
     - 0
     - -9.1
     - n/a
     - n/a
     - 9,282
   * - Clock tree
     - 0
     - 0
     - +15.0
     - n/a
     - n/a
     - 9,617
   * - Global route
     - 0
     - 0
     - +15.0
     - 1 edge
     - n/a
     - 9,653
   * - Detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,653
   * - Hold repair on extracted wires
     - 0
     - 0
     - +13.7 before, +14.0 after
     - n/a
     - 0
     - 9,659
   * - Final
     - 0 (worst +44.6)
     - 0
     - +14.0
     - n/a
     - 0
     - 9,659

The one global-routing edge lies at the west edge of ``u_bank1``, where its
M4 pins leave the bank. It is one track over the 15% reserve with free
tracks left, and the detailed router had no trouble there. The worst setup
path starts at ``scan_en``, which the flow constraints leave free and
sign-off holds at 0. The paths into the banks keep +179 ps.

Clock tree
----------

The tree is built from low-Vt buffers with ``-max_skew 40`` and the clock
wires priced on M5. The banks are taken off the clock before the tree is
built and then hung on it, each through a buffer of its own, one level above
the nearest leaf buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Mean register arrival, SS, extracted
     - 225 ps (227 ps in sign-off)
   * - Mean register arrival, FF, extracted
     - 134 ps
   * - Register skew (sign-off)
     - 23.6 ps
   * - Clock slew at the registers, TT (sign-off)
     - 33.6 ps
   * - Bank clock pins against the register mean, extracted
     - 6 to 7 ps early at SS, 5 to 7 ps at FF

The arrivals include about 8 ps from the driving cell on the clock port.

Causes and fixes
----------------

The figures in this list come from the first RTL, on which they were found.

- The first tree, built from regular-Vt buffers, reached 286 ps at the slow
  corner, over the 250 ps of the slice's budget. Low-Vt buffers brought it to
  215 ps on the same placement.
- Two banks shared one tree net when they were hung straight on it, which
  gave 96 ps of slew at their clock pins. Each bank now has a buffer.
- The router left one M4 spacing marker between the middle banks, which
  stood 0.02 um apart. The pair gap is now two sites (0.108 um).
- With a routing adjustment of 0.25, fourteen gcell edges in the west bank
  channel stayed one track over the reduced capacity, each with free tracks.
  At 0.15 global routing ended without overflow at 16% usage.
- The first hold repair on the routed wires changed nothing, because the
  timer ignores extracted parasitics until they are read back from SPEF
  (``STA-9772``). The stages now write and read the SPEF. Hold at the
  command inputs then went from -11.0 ps to +14.4 ps.
- A hold margin of 15 ps on extracted wires added 667 buffers for 48 ends
  that were at most 1.4 ps short. The margin there is now 6 ps, and the
  repair adds 50 to 90.
- The first sign-off found 21 inputs that meet logic without a buffer, and
  the second the eight scan outputs, which share the last flop's output with
  logic. Inputs and outputs that share a net with logic now get a buffer of
  their own before the tree. The port keeps its net, because a port moved
  onto a new net left its old net under the port's name, which the written
  netlist shorted to the port (84 outputs failed the equivalence check).
- The mutants check needed ``qm_bank_ram`` kept whole, as at the top,
  because the fault models find their bank through it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL, first run
     - First RTL, second run
     - Current RTL
   * - Setup slack, SS (ps)
     - +55.8
     - +83.7
     - +83.5
   * - Hold slack, FF (ps)
     - +13.7
     - +13.4
     - +13.5
   * - Clock latency, SS (ps)
     - 204
     - 219
     - 227
   * - Clock skew (ps)
     - 14.2
     - 17.5
     - 23.6
   * - IR drop (limit 1.0%)
     - 0.71%
     - 0.86%
     - 0.60%
   * - Power (mW, banks 34.8)
     - 42.9
     - 42.9
     - 44.1
   * - Utilization
     - 57.0%
     - 57.0%
     - 57.3%
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Failed checks
     - mutants, gatesim, electrical, record
     - gatesim, electrical
     - gatesim (open)

The run of record ended as follows::

   OPEN  gatesim      0 of 24 items passed, 801 s
           fail synth/test=workload: fails from ones: BENCH FAIL: 1 errors, after: ERROR cycle 1:
           pointer macro read of a row in the cycle of its write (8)
           fail synth/test=bist,part=0: fails from seed1, seed2, seed3, ones: BENCH FAIL: 16 errors,
           after: ERROR cycle 47876: BIST 0 with bit 101 of row 165 stuck at 0 reads 00000002
   PASS  ir           2 of 2 items passed, 1031 s
   SIGNOFF OPEN qm_slice (not signed off): 26 passed; open: gatesim

The gate-level failures are not in the layout, and both stand in the list
of open items:

- From an all-ones start every test stops at cycle 1, when the top's pointer
  macros see a read and a write of one row before the reset has cleared the
  top's registers. The same happens on the synthesized netlist.
- BIST part 0 fails from every start, on the synthesized netlist as well.
  The fault tag is bound to ``qm_bank_ram``, which the flat netlist no
  longer has, so the bank models never find their index, the stuck bit is
  never applied and BIST reports no failure.

Not checked
-----------

The utilization of the routed layout is 57.3%, against the 54% planned,
because the core is sized at 54% before scan, the tree and repair. No cell
is SLVT, and 8.5% are LVT. The banks' timing views are typical only. The IR
drop assumes the slice is fed along its whole M6 pins, while at the top it
is fed where the M7 straps cross them every 10.8 um. Flat timing with the
top has not been run, and the top still reads the placed slice's views.

Sized for 54% routed, whole sign-off
------------------------------------

The first routing came to 57.3% utilization from a floorplan sized at 54%,
since scan, the clock tree and repair add about three points. The
floorplan now sizes the core at 51%, and the routed slice lands on 54.3%
(die 111.24 x 165.78 um, core 109.08 x 163.62 um, height over width 1.50).
The whole flow reran from RTL at commit f890496, and the whole sign-off run
of the slice passed (excerpt in ``excerpts/qm_slice_signoff.txt``):

::

   SIGNOFF PASS qm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First routing (57.3%)
     - Sized for 54%
   * - Setup at SS, every mode
     - +83.5 ps
     - +62.5 ps
   * - Hold at FF, every mode
     - +13.5 ps
     - +13.8 ps
   * - Clock insertion at SS, skew
     - 227 ps, 23.6 ps
     - 216 ps, 25.8 ps
   * - Static IR drop
     - 0.60%
     - 0.55% (3.9 mV)
   * - Power at the workload
     - 44.1 mW
     - 44.0 mW
   * - Router violations, DRC beyond the stock classes
     - 0, 0
     - 0, 0
   * - Mutants caught (all, control)
     - 
     - 96.7%, 90%

The figures are recorded in ``signoff.csv``.
