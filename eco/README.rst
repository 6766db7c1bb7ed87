Metal-only ECOs
===============

The stage below and the two ECOs in this folder, the trial and revision 0x02, were made on the
layout of release 1.3. They run at the commit that the README names, whose Makefile holds their
targets and whose ``signoff/`` holds their configurations, now kept here as
``eco/NAME/LEVEL.toml``. Release 1.5 carries revision 0x02's function in its RTL and is laid out
anew, so the build and CI no longer run them.

A metal-only ECO changes the function of a released level without touching
its base layers. The cells stay as they were placed, fill included, and the
change is made by rewiring cells that the release already holds:

- the two tie cells of each revision bit of ID (``u_regs.u_revision.g_bit[N].u_high`` and
  ``.u_low``), which the layout keeps side by side with the bit's net on one of them;
- spare cells, in clusters named ``spare_c<NN>_<kind><index>``, whose inputs sit on the
  cluster's tie net ``spare_c<NN>_tie`` (driven by ``spare_c<NN>_tielo``) and whose outputs are
  open. Spare flip-flops are ``SDFHx1`` with ``CLK``, ``SE``, ``SI`` and ``D`` tied.

The stage reads the release's routed database of a level, reconnects pins as the level's patch
file says, routes only the nets that the patch touched and leaves every other wire where it was.

Files of an ECO
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/NAME/rtl.patch``
     - The RTL change, for ``patch -p1`` from the repository root. It touches ``rtl/`` only.
   * - ``eco/NAME/LEVEL.eco``
     - The layout patch of each level that the ECO touches.
   * - ``eco/NAME/note.rst``
     - What the ECO changes and why, and the record of its runs.
   * - ``signoff/LEVEL_NAME.toml``
     - The ECO's sign-off configuration of each level that it touches.

``rtl/`` stays the released base. The ECO's RTL is a copy in ``build/eco/NAME/rtl`` with the
patch applied, and its reference netlist is that copy synthesized by the release's synthesis
script.

Patch file
----------

A patch file is read line by line. Words are separated by white space, and ``#`` begins a
comment. Instance and pin names are those of the routed database, without escapes.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``level LEVEL``
     - The level that the file patches, ``qm_slice`` or ``qm_top``. It must match the stage.
   * - ``layers LOW-HIGH``
     - The routing layers of the patch's nets, ``M2-M3`` if the line is absent. Wider layers
       change more masks, and the configuration's ``[frozen]`` layers must follow.
   * - ``change TEXT``
     - Begins a change. TEXT says what the change does for the user.
   * - ``spare INSTANCE TEXT``
     - The spare cell INSTANCE takes the function TEXT. It must be unused when it is taken.
   * - ``net NAME INSTANCE PIN``
     - NAME stands for the net that the pin is on at this line.
   * - ``new NAME``
     - Creates the net NAME.
   * - ``cut INSTANCE PIN``
     - Takes the pin off its net.
   * - ``join INSTANCE PIN NET``
     - Puts a free pin on NET, a name given by ``net`` or ``new``, or a net of the database.
   * - ``tie INSTANCE PIN [NET]``
     - Puts a free input on NET, which a low tie cell must drive. A spare's own cluster tie net
       is taken when NET is left out.

Every line but ``level`` and ``layers`` belongs to the change above it. The stage stops on
any of these:

- a pin that is joined or tied while it is still on a net, or a pin that is cut and left
  open;
- a spare that is wired without its ``spare`` line, or that is in use when it is taken;
- a net that the patch leaves with pins and without exactly one driver (a net left without any
  pin is removed);
- a net that is routed again whole (see "Stage") whose release wiring lies on a layer outside
  the patch's layers, because routing it again would change a held mask;
- a cut pin whose prune would remove wire on a layer outside the patch's layers. The message
  names the net and the layer, and the patch must cut that net at another point;
- a kept net whose branch does not route alone while its release wiring lies on a held layer;
- a sign-off configuration whose ``[frozen]`` layers are not exactly the metal and via layers
  that the patch's layers leave alone;
- a net of the patch left without wire after routing.

Each change lists every pin that it cuts and joins. A cell whose output is left without a net
counts as removed at sign-off, so an output that gives up its net takes another one, such as the
open net of the cell that replaces it. The revision change of the trial reads:

.. code-block:: text

   change revision bit 0 reads 0: the bit's net moves from its high tie to its low tie, ...
   net  revision_bit0 u_regs.u_revision.g_bit[0].u_high H
   net  open_bit0     u_regs.u_revision.g_bit[0].u_low L
   cut  u_regs.u_revision.g_bit[0].u_high H
   cut  u_regs.u_revision.g_bit[0].u_low L
   join u_regs.u_revision.g_bit[0].u_low L revision_bit0
   join u_regs.u_revision.g_bit[0].u_high H open_bit0

A change that takes a spare names it with what it does, frees each input from the tie net
before joining it, and gives the output a net:

.. code-block:: text

   change a dropped cell also sets drop_seen when the queue is full
   spare spare_c07_and2_0 drop_seen's set term, a dropped cell on a full queue
   net  dropped  u_core.u_drop_reg QN
   net  full     u_core.u_full_reg QN
   new  drop_set
   cut  spare_c07_and2_0 A
   join spare_c07_and2_0 A dropped
   cut  spare_c07_and2_0 B
   join spare_c07_and2_0 B full
   join spare_c07_and2_0 Y drop_set

The instance names of the second example stand for those of a real change.

Masks
-----

An ECO may change the masks of M1, V1, M2, V2 and M3, and holds every other layer. The patch's
nets are routed on M2 and M3, with vias V1 and V2. M1 changes only where the landing pad of a
new V1 on a cell pin reaches outside the pin.

The ASAP7 design rule manual (Table 2.3.1, "Back-end-of-line layer information") gives the
price of each layer:

.. list-table::
   :header-rows: 1

   * - Layers
     - Lithography
     - Patterning
     - ECO
   * - M1, V1, M2, V2, M3
     - EUV
     - single exposure
     - may change
   * - V3
     - EUV
     - single exposure
     - held
   * - M4 to M7
     - 193i
     - SADP
     - held
   * - V4 to V7
     - 193i
     - LELE
     - held
   * - V8, M8, M9, V9, Pad
     - 193i
     - single exposure
     - held
   * - front end and middle of line
     -
     -
     - held

Each of the five layers that may change is one mask. A wire on M4 would add V3 and the SADP
masks of M4, and every layer above costs two masks or more. The tie pairs sit beside their loads
and the spares are spread over the core, so M2 and M3 reach them over short distances, and the
upper layers stay with the release.

The held layers are named once, in the ``[frozen]`` table of the level's sign-off configuration
(``signoff/LEVEL_NAME.toml``), and the stage checks the policy three times:

- Before it routes, it compares those layers with the metal and via layers that the patch's
  ``layers`` line leaves alone, and stops if the two differ in any layer.
- It refuses a patch that would route again, or prune, release wiring on a held layer.
- ``masks.txt`` compares the ECO's GDS with the release's, layer by layer with the cells' own
  shapes included. It holds the configuration's layers and the base layers, and fails on any
  change to them or to a cell.

Stage
-----

A net of the release that keeps its driver keeps its wire, and only the branches of the pins
that it loses or gains change. A net that the patch creates, and a net whose driver changes, is
routed again whole. The router moves sound wires of other nets to make way, clock trunks
included, and neither fixed wire nor ``dont_touch`` stops it. The stage therefore routes in a
session of its own:

#. ``flow/eco_metal.tcl`` reads ``build/LEVEL/13_final.odb``, applies the patch, removes the
   wiring of the nets that are routed whole and writes ``patched.def``. It lists the pins that
   each kept net keeps, loses and gains, with their shapes, in ``kept.txt``.
#. The patch alone is timed first, at the slow corner: ``flow/eco_metal.tcl`` writes the patched
   database and the list of the patch's nets in a run that stops there, ``flow/eco_spef_filter.py``
   takes those nets out of the release's extracted wires, and ``flow/eco_estimate.tcl`` times the
   patch's nets on wires estimated from placement and every other net on the release's wires. The
   stage goes on only if ``estimate/estimate.txt`` ends in PASS: no setup miss and no slew or
   capacitance limit broken. The trial's patch estimates -224.8 ps and stops here.
#. ``flow/eco_prune.py`` prunes the kept nets at the pins that they lose, picks an anchor for
   each branch and writes ``pruned.def`` and ``branches.txt``.
#. ``flow/eco_route.tcl`` reads ``pruned.def``. Every other signal net becomes a special net
   with its wires as special shapes, which the router sees as obstructions only. The nets that
   are routed whole and the branches are routed on the patch's layers, and the session writes
   ``routed.def``.
#. ``flow/eco_splice.py`` puts the wiring of the nets routed whole and of the branches into
   ``pruned.def`` and writes ``changes.txt``. Every other line is the release's.
#. ``flow/eco_final.tcl`` reads that DEF and writes the ECO's database, netlist, extracted
   wires and timing reports, with the worst setup slack and slew on the patch's nets in
   ``reports/patch_nets.txt``. The GDS is merged as the release's, and ``masks.txt`` compares it
   with the release's.
#. For the slice, the timing views are written from the ECO's database as for the release, and
   the top of the same ECO is built and judged with them.

From each pin that a kept net loses, its wire is removed back to the nearest junction or
remaining pin. Wire that is then still on the pin, or that covers every track by which the layer
above reaches it, serves other pins as well. It goes too, with whatever it alone served, and a
remaining pin that is then cut off from the driver is joined again by the branch. Nothing of
the net is left on a cut pin, which belongs to another net after the patch.

A branch is a net of its own in the routing session, made of the pins that the net gains and an
anchor. The anchor is a block pin two pitches long on the kept segment on the patch's layers
that lies nearest to the new pins. Where the kept wire has no such segment, as on a net whose
only load was cut, the anchor is the net's nearest remaining pin. The kept wire is held as the branch's own special wire, so the branch may run
onto it while every other net keeps its distance. The router then reports each contact between
the kept wire and the net's own pins as a violation between two nets, which it is not once they
are spliced, so only a violation against another net counts. A branch that is left without wire
or with such a violation is routed again whole in a second pass, with everything else held,
provided that the net's release wiring lies on the patch's layers.

Its results lie in ``build/eco/NAME/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``13_final.odb``, ``13_final.def``, ``13_final.v``, ``13_final.gds``
     - The ECO's database, DEF, netlist and GDS
   * - ``changes.txt``
     - The changes, the nets routed again whole, branched, pruned and removed, what the stage
       did with each touched net and why, the spares taken and the masks that may change
   * - ``masks.txt``
     - The layer-by-layer compare with the release and the cells added, removed, moved or
       resized
   * - ``scan_chains.rpt``
     - The release's chains traced again through the ECO's netlist, with the spare flops spliced
       in and each chain's inversions, which the own checks read
       (``make own-checks ECO_CHECK=NAME``, ``runs/own_checks.rst``)
   * - ``reports/``
     - Timing on extracted wires, setup at SS and hold at FF
   * - ``views/``
     - The slice's abstract and timing views (slice only)

Running an ECO
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make eco-NAME-rtl``
     - Copies ``rtl/`` to ``build/eco/NAME/rtl``, applies the patch, and writes the design files
       of the copy (``build/eco/NAME/design.json`` and ``qm_slice.json``)
   * - ``make eco-NAME-synth``
     - Synthesizes the copy for each level of the ECO
   * - ``make eco-NAME-LEVEL``
     - Runs the stage on the level, merges the GDS and writes ``masks.txt``
   * - ``make eco-NAME``
     - All of the above, then the sign-off command on each of the ECO's configurations, the
       slice first. ``ECO_SIGNOFF_ARGS`` passes ``--only`` and ``--out``.
   * - ``make eco-bench-NAME``
     - Runs the ECO's own bench (``eco/NAME/qm_NAME_tb.sv``) on the patched copy, on ``rtl/`` and
       on the ECO's routed netlists, and fails unless the release alone fails, with the results in
       ``build/eco/NAME/bench/summary.txt``.

Each stage's inputs are stamped by content like the release's. The ECO's configuration includes
the level's locked limits and its common and layout files and names the ECO's files. Its
``[frozen]`` table starts from the release's routed DEF, keeps placement, base layers, ports,
pins, pin order, outline and clock tree, and lists the held metal and via layers (M4 to M9 and
V3 to V9) under ``layers``, which sign-off compares wire by wire. M1 is left out of that list
because of the landing pads, and ``masks.txt`` shows whether it changed. The goals hold the
cells added, removed, moved and resized at 0 and bound the nets routed again.

Limits
------

- A net with one load that the patch cuts keeps none of its wire, because the whole wire served
  that pin alone. Its release wiring must then lie on the patch's layers, as for a net that is
  routed whole.
- The prune clears a cut pin of the net's own wire only. Where the release's other wires cover
  every other track over the pin, the router finds no way onto it and the stage stops.
- A branch is judged by the router's rules. The sign-off DRC runs the deck on a draw of windows
  (41 of the slice's 204), which need not hold the places that the ECO changed.
- A spare flip-flop's ``CLK`` is joined to a leaf net of the clock tree. That adds a sink to the
  tree, which ``[frozen]`` ``clock_tree`` reports, so the configuration lists the flip-flop under
  ``except`` with its reason.
- In the routing session the held nets are plain shapes, so the patch's wires keep the
  technology LEF's spacing to clock wires but not the clock nets' wider spacing rule.
