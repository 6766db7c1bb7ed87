Runs
====

Each row is one run of the flow on the full design, at the slow corner
(SS, 0.63 V, 100 C) with ``flow.sdc`` and the scan flops in. Placement
timing uses ideal clocks and placement parasitics, so hold is only
indicative there, and placed rows have no DRC count. Routed rows give
setup at the slow corner and hold at the fast one (FF) on extracted wires,
the overflow of global routing and the router's violations.
Areas are the placed instance area, macros and slice views included.
Routed top rows add in brackets the functional WNS, read with ``scan_en``
held at 0 as in sign-off, because the flow leaves it free.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `qm_slice placement <qm_slice_place.rst>`_
     - detailed placement
     - 0 (worst +85)
     - 0
     - -7.5
     - 0.099
     - not routed
     - 8,348
   * - `qm_slice routing <qm_slice_route.rst>`_
     - final database, GDS and views
     - 0 (worst +44.6)
     - 0
     - +14.0
     - 1 edge
     - 0
     - 9,659
   * - `qm_top placement, first <qm_top_place.rst>`_
     - detailed placement
     - -273.6
     - -246.5
     - -4.1
     - 0.099
     - not routed
     - 69,906
   * - `qm_top placement, second <qm_top_place.rst>`_
     - detailed placement
     - -207.3
     - -166.4
     - -1.8
     - 0.099
     - not routed
     - 70,053
   * - `qm_top placement, third <qm_top_place.rst>`_
     - detailed placement
     - -310.3
     - -283.8
     - -1.5
     - 0.099
     - not routed
     - 70,280
   * - `qm_top routing, first <qm_top_route.rst>`_
     - final database and GDS
     - -148.5 (functional -7.4)
     - -11.17
     - +13.5
     - 38 edges
     - 0
     - 77,473
   * - `qm_top routing, channels blocked <qm_top_route.rst>`_
     - final database and GDS
     - -206.0 (functional -10.0)
     - -15.06
     - +10.5
     - 374 edges
     - 0
     - 77,567
   * - `qm_top routing, sign-off <qm_top_route.rst>`_
     - final database, GDS, whole sign-off (unfinished)
     - -170.7 (functional -93.6)
     - -15.50
     - +4.9
     - 50 edges
     - 0
     - 77,501
   * - `qm_top placement, fourth <qm_top_route.rst>`_
     - detailed placement, RTL of d516805
     - +62.2
     - 0
     - +16.6
     - n/a
     - not routed
     - 77,260
   * - `qm_top routing, second <qm_top_route.rst>`_
     - final database and GDS, RTL of d516805
     - +23.4
     - 0
     - +14.0
     - 189 edges
     - 0
     - 77,556
   * - `qm_slice routing, sized for 54% <qm_slice_route.rst>`_
     - final database, GDS, views, whole sign-off PASS (f890496)
     - +62.5 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 3 edges
     - 0
     - 9,687
   * - `qm_top routing, third <qm_top_route.rst>`_
     - final database and GDS, sign-off slack and electrical (f890496, layout of record)
     - +14.7 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 243 edges
     - 0
     - 81,740
   * - `qm_top routing, fourth <qm_top_route.rst>`_
     - final database, GDS, whole sign-off OPEN, IR drop alone (frozen RTL, 7de5f4e, layout of record)
     - +23.1 ps (sign-off)
     - 0
     - +12.7 ps (sign-off)
     - 123 edges
     - 0
     - 81,687
   * - `qm_top, register files under the bump columns <qm_top_power.rst>`_
     - global route overflow (density 0.40); with density 0.60, -141 ps at global route and 641 shorts after routing
     - -141.1
     - n/a
     - n/a
     - overflow
     - 641 shorts
     - n/a
   * - `qm_top, placement density 0.40 <qm_top_power.rst>`_
     - global route
     - -105.3
     - -27.54
     - n/a
     - n/a
     - not routed
     - n/a
   * - `qm_top, pointer banks at 160 and 260 um <qm_top_power.rst>`_
     - global route
     - -97.3
     - -17.14
     - n/a
     - n/a
     - not routed
     - n/a
   * - `qm_top, free lists at 160 and 360 um <qm_top_power.rst>`_
     - final database, ir check 3.35% / 2.53%
     - -25.1
     - -0.07
     - +13.3
     - n/a
     - 0
     - n/a
   * - `qm_top, M7 at 2.7 um <qm_top_power.rst>`_
     - final database, ir check 4.03% / 2.51%
     - -88.8
     - -6.28
     - +12.8
     - n/a
     - 0
     - n/a
   * - `qm_top, clock gates <qm_top_power.rst>`_
     - final database, ir check 2.07% / 1.88%
     - 0 (flow)
     - 0
     - +13.1
     - n/a
     - 0
     - n/a
   * - `closure run <closure.rst>`_
     - both levels from a fresh clone, whole sign-off of each, own checks
     - +34.1 (sign-off)
     - 0
     - +11.8 (sign-off)
     - n/a
     - 0
     - n/a
   * - `closure run, release 1.1 <closure_1_1.rst>`_
     - both levels from a fresh clone, whole sign-off of each at the workload of record, own checks with the IR sum, release runs
     - +34.1 (sign-off)
     - 0
     - +11.8 (sign-off)
     - n/a
     - 0
     - n/a
   * - `power workload candidates <qm_top_power.rst>`_
     - power and ir checks alone on the routed databases of the release 1.1 closure run, seven bench runs and windows (the eighth, of record, is the closure run itself)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `closure run, release 1.2 <closure_1_2.rst>`_
     - both levels from a fresh clone, whole sign-off of each at the bench run ``sustained``, own checks, release runs, hand-off; the run and the release runs repeated on the replaced build machine with the same figures
     - +40.7 (sign-off)
     - 0
     - +12.1 (sign-off)
     - n/a
     - 0
     - n/a
   * - `power workload, release 1.2 <qm_top_power.rst>`_
     - power and ir checks alone on the routed databases of the release 1.2 closure run, at release 1.1's window (the other, of record, is the closure run itself)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `CI checks <ci_checks.rst>`_
     - global placement; the steps of CI and their run time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `qm_top, revision tie cells and clear channel mouths <eco_trial.rst>`_
     - final database and GDS, sign-off slack alone
     - 0 (+33.4 sign-off)
     - 0
     - +11.1 (+8.3 sign-off)
     - 95 edges
     - 0
     - 81,860
   * - `trial ECO, revision 0x02 <eco_trial.rst>`_
     - metal-only ECO on that top's database, sign-off frozen, routing, equiv, structure, slack, design and bench
     - 0 (+33.4 sign-off)
     - 0
     - +11.1 (+8.3 sign-off)
     - n/a
     - 0
     - 81,860
   * - `closure run, release 1.3 <closure_1_3.rst>`_
     - whole sign-off of both levels from a fresh clone, spares in, SIGNOFF PASS
     - 0 (slice +112.9, top +19.2 sign-off)
     - 0
     - slice +13.4, top +13.6 sign-off
     - top 115% at the worst spot
     - 0
     - slice 9,606, top 81,873
   * - `trial ECO with spares, slice <eco_trial.rst>`_
     - metal-only ECO on release 1.3's slice, whole sign-off, SIGNOFF FAIL
     - -159.9 (11 ends)
     - 0.901
     - +12.5
     - n/a
     - 0
     - 9,606
   * - `trial ECO with spares, top <eco_trial.rst>`_
     - metal-only ECO on release 1.3's top with the trial slices, whole sign-off, SIGNOFF FAIL
     - +18.9 (top's paths; the trial slice's view -53.7)
     - 0
     - +10.9
     - n/a
     - 0
     - 81,873
   * - `revision 0x02, slice <revision_0x02.rst>`_
     - metal-only revision on release 1.3's slice, estimate +88.8 ahead of the router, whole
       sign-off failing only on its missing record row
     - +88.4 sign-off
     - 0
     - +13.4
     - n/a
     - 0
     - 9,606
   * - `revision 0x02, top <revision_0x02.rst>`_
     - metal-only revision on release 1.3's top with the revision's slices, whole sign-off failing
       on its record row and the slice's report
     - +18.9 sign-off
     - 0
     - +12.2
     - n/a
     - 0
     - 81,873
   * - `closure run, release 1.4 <closure_1_4.rst>`_
     - whole sign-off of the base and of revision 0x02 at both levels from a fresh clone, SIGNOFF
       PASS on all four
     - 0 (revision slice +88.4, top +18.9 sign-off)
     - 0
     - revision slice +13.4, top +12.2 sign-off
     - n/a
     - 0
     - slice 9,606, top 81,873
   * - `release 1.5, first layout <closure_1_5.rst>`_
     - both levels to GDS from the mended RTL, slice signed off alone (SIGNOFF FAIL on its die goal)
     - top -42.4 (flow), slice +63.5 (sign-off)
     - top -0.173 (flow)
     - top +12.9 (flow), slice +12.2 (sign-off)
     - n/a
     - 0
     - n/a
   * - `release 1.5, second build <closure_1_5.rst>`_
     - whole sign-off of both levels from a fresh clone, SIGNOFF PASS on both, with every top net
       routed again in the ECO stage; replaced
     - 0 (slice +54.1, top +18.1 sign-off)
     - 0
     - slice +13.1, top +14.0 sign-off
     - n/a
     - 0
     - slice 9,600, top 81,901
   * - `closure run, release 1.5 <closure_1_5.rst>`_
     - whole sign-off of both levels from a fresh clone, SIGNOFF PASS on both, own checks, release
       runs, hand-off and CI at the commit of record
     - 0 (slice +54.1, top +24.0 sign-off)
     - 0
     - slice +13.1, top +14.0 sign-off
     - n/a
     - 0
     - slice 9,600, top 81,901
   * - `closure run, release 1.6 <closure_1_6.rst>`_
     - whole sign-off of both levels from a fresh clone, SIGNOFF PASS on both, own checks, release
       runs, hand-off and CI at the commit of record
     - 0 (slice +54.1, top +25.2 sign-off)
     - 0
     - slice +13.1, top +12.3 sign-off
     - n/a
     - 0
     - slice 9,600, top 81,968
   * - `closure run, release 1.7 <closure_1_7.rst>`_
     - whole sign-off of both levels from a fresh clone, SIGNOFF PASS on both, own checks, release
       runs, hand-off and CI at the commit of record
     - 0 (slice +54.1, top +40.4 sign-off)
     - 0
     - slice +13.1, top +12.1 sign-off
     - n/a
     - 0
     - slice 9,600, top 81,946

The closure rows other than the closure run itself are routed tops of the
layout flow with one change each, judged at global route or with the
sign-off command's ir check alone; their slacks are the flow's. The RTL
freeze and the routed outlines are recorded in `rtl_freeze.rst
<rtl_freeze.rst>`_, the top's grid and bumps in `qm_top_power.rst
<qm_top_power.rst>`_, the own checks in `own_checks.rst
<own_checks.rst>`_, the bank enable check with its bad inputs in
`bank_enable.rst <bank_enable.rst>`_, the march order on the register files
in `bist_two_port.rst <bist_two_port.rst>`_, the bench's failures from
unknown starts in `unknown_starts.rst <unknown_starts.rst>`_, the bench
run ``sustained`` in `sustained_traffic.rst <sustained_traffic.rst>`_, the
first metal-only ECO in `eco_trial.rst <eco_trial.rst>`_, the first metal revision in
`revision_0x02.rst <revision_0x02.rst>`_, and the write arbiter's mend with the layout of
revision 0x03 in `closure_1_5.rst <closure_1_5.rst>`_, and the arbiter's order by rows with the
layout of revision 0x04 in `closure_1_6.rst <closure_1_6.rst>`_, and the place kept for an output
that waits at its last row, with the layout of revision 0x05, in `closure_1_7.rst
<closure_1_7.rst>`_.
