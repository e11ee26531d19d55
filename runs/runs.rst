====
Runs
====

Runs at SS in ``func`` mode, 889 ps, 27 ps setup uncertainty, 5% derates. The placement runs use
ideal clocks and placement parasitics, so their hold figure (at SS, no repair) is only indicative.
Route-01 is a trial on an uncommitted working copy (see its record). Route-02 is the first routed
block, and its figures are sign-off's (run signoff-01, extracted parasitics, hold at FF), as are
those of route-03 and route-04. The routed skew figures up to route-09 were read by a clock check
that saw no wire parasitics (see ``route-08-skew.rst``). On the same parasitics as sign-off,
route-05 to route-09 had 91.8 ps at SS.

.. list-table::
   :header-rows: 1

   * - run
     - RTL / flow commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - die (um), utilization
     - record
   * - place-01
     - RTL 36dfd07, flow scripts before their first commit
     - detailed placement
     - -448.0
     - -44,079 (514 endpoints)
     - not read
     - not routed
     - not routed
     - 233.3 x 147.4, 54% at floorplan
     - ``place-01-adder-map.rst``
   * - place-02
     - RTL 36dfd07, flow 610498a
     - detailed placement
     - -16.7
     - -31.5 (3 endpoints)
     - -7.4
     - not routed
     - not routed
     - 233.3 x 147.4, 57.9%
     - ``place-01-adder-map.rst``
   * - place-03
     - RTL 678e01f, flow of the commit that adds this row
     - detailed placement, checks pass
     - +58.4
     - 0
     - -9.1
     - not routed
     - not routed
     - 228.1 x 144.2, 58.2%
     - ``place-03-noise-and-thresholds.rst``
   * - route-01
     - working copy between 36dfd07 and 678e01f, flow c05def1 with hooks in progress
     - global route
     - +28.2 (SS)
     - 0
     - -37.0 (SS), -33.1 (FF, 174 endpoints)
     - 0
     - not routed in detail
     - not recorded; skew 158.5 ps at SS after the tree
     - ``route-01-clock-tree-trial.rst``
   * - cts-02
     - RTL 678e01f, flow a20c22f
     - clock tree
     - +6.8 (SS)
     - 0
     - +20.6 (SS), +9.6 (FF)
     - not routed
     - not routed
     - as place-03; skew 63.0 ps at SS, 41.5 ps at FF
     - ``cts-02-balanced-tree.rst``
   * - route-02
     - RTL 678e01f, flow a20c22f, fill of b874b91
     - GDS, whole sign-off run signoff-01
     - +25.0 (SS)
     - 0
     - +3.4 (FF), +11.6 (SS)
     - 0
     - 0 router violations; 27,552 deck markers in rules that stock blocks break, none in others
     - 228.1 x 144.2, 65% after routing; skew 69.7 ps at SS; IR drop 4.6% (VDD)
     - ``route-02-first-signoff.rst``
   * - route-03
     - RTL 678e01f, grid of 8c02fed, flow of the commit that adds this row
     - GDS; sign-off layout, timing, power and drop groups only
     - -28.4 (SS, 5 endpoints)
     - -106.5
     - -13.9 (FF, 1 endpoint)
     - 0
     - 0 router violations; DRC not run
     - as route-02, 469,387 um of wire; IR drop 1.38% (VDD), 1.27% (VSS)
     - ``route-03-power-grid.rst``
   * - route-04
     - RTL 678e01f; route-03's routed block with the threshold-swap ECO of the commit that adds this row
     - GDS, whole sign-off run (SIGNOFF OPEN: clocks, electrical)
     - +10.4 (SS)
     - 0
     - +1.7 (FF), +11.8 (SS)
     - 0
     - clean (deck on 69 of 345 windows); 0 router violations
     - as route-03; skew 69.7 ps at SS; IR drop 1.38% (VDD), 1.27% (VSS)
     - ``route-04-eco.rst``
   * - route-05
     - RTL 678e01f, flow 411bc3e (scan-port and far-clock-pin buffers)
     - GDS, whole sign-off run (SIGNOFF FAIL: electrical, 18 scan-enable pins 3.3 ps over the slew limit)
     - +10.1 (SS)
     - 0
     - +4.0 (FF)
     - 0
     - clean; 0 router violations
     - as route-03; 18 far-clock-pin buffers, 16 scan-port buffers; 464,670 um of wire
     - ``route-05-upstream-fixes.rst``
   * - route-06
     - RTL 678e01f, flow of the commit that adds this row (slew in the ECO); route-05's routed database
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +10.1 (SS)
     - 0
     - +4.0 (FF)
     - 0
     - clean; 0 router violations
     - as route-05; skew 76.3 ps at SS; IR drop 1.38% (VDD), 1.16% (VSS)
     - ``route-05-upstream-fixes.rst``
   * - route-07
     - RTL 678e01f, flow a769c9c; ``make signoff`` from a clean checkout in one run (3 h 47 min)
     - GDS, whole sign-off run (SIGNOFF PASS, record passes), own checks and views pass
     - +10.1 (SS)
     - 0
     - +4.0 (FF)
     - 0
     - clean; 0 router violations
     - the same final database as route-06 (equal SHA-1)
     - ``route-07-make-signoff.rst``
   * - route-08
     - RTL 678e01f, flow db3fd7f (hold target 10 ps in the ECO); route-07's routed database
     - GDS, whole sign-off run (SIGNOFF PASS), own checks and views pass
     - +10.1 (SS)
     - 0
     - +4.7 (FF; register to register +7.4)
     - 0
     - clean; 0 router violations
     - as route-06; 294 more threshold swaps (SDFHx1 L to R); skew 76.3 ps at SS
     - ``route-08-hold-margin.rst``
   * - route-09
     - RTL 678e01f, flow db3fd7f; ``make signoff`` from a clean checkout of 04ce0fd in one run (3 h 14 min)
     - GDS, whole sign-off run (SIGNOFF PASS, record passes), own checks and views pass
     - +10.1 (SS)
     - 0
     - +4.7 (FF; register to register +7.4)
     - 0
     - clean; 0 router violations
     - the same final DEF and netlist as route-08 (equal SHA-1)
     - ``route-09-make-signoff.rst``
   * - signoff-02
     - RTL 678e01f, flow db3fd7f, limits with the outline goal (10d25d1); route-09's final database
     - whole sign-off run with ``--record`` (SIGNOFF PASS, goals 2 of 2)
     - +10.1 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - clean
     - 228.1 x 144.2 (32,878.6 um2, goal at most 32,900)
     - ``signoff-02-outline-goal.rst``
   * - skewtrial
     - RTL 678e01f, flow of 9a8f093 with ``-sink_clustering_max_diameter 30`` added on the command
       line; route-09's placed database
     - global route
     - +4.4 (SS, flow's estimate)
     - 0
     - +6.9 (FF, flow's estimate)
     - 0
     - not routed in detail
     - as place-03; 14 far-pin buffers; skew 94.2 ps on the global-route estimate (route-08's flow: 96.7 ps)
     - ``route-08-skew.rst``
   * - route-10
     - RTL 678e01f, flow 9a8f093; ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - stopped in detailed routing, once the corrected clock check read 91.8 ps of skew on the same
       database (route-09's)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - as route-09
     - ``route-08-skew.rst``
   * - route-11
     - RTL 678e01f, flow c19a7c2 (skew step in the ECO); route-09's routed database
     - GDS, whole sign-off run with ``--record`` (SIGNOFF PASS, record written), own checks pass
     - +10.1 (SS)
     - 0
     - +5.9 (FF)
     - 0
     - clean
     - as route-05; skew 70.7 ps at SS and 55.2 ps at FF (corrected check; 91.8 and 62.7 before)
     - ``route-11-skew-eco.rst``
   * - route-12
     - RTL 678e01f, flow 02adfe7; ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - stopped in global routing, once ``make views-fault`` was seen to fail on route-11's views (its
       faulty copy lacked the new shift-mode SDC; fixed in 9a4aafd)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - as route-11
     - ``route-11-skew-eco.rst``
   * - route-13
     - RTL 678e01f, flow e8df989; ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - cut off in detailed routing when its machine was shut down; its build folder was lost
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - as route-11
     - ``route-11-skew-eco.rst``
   * - route-14
     - RTL 678e01f, release commit d5e083e; ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - release run: exit 0, SIGNOFF PASS with 30 checks under the release bars, every own check and
       planted fault as required, 6 h 19 min
     - +10.1 (SS)
     - 0
     - +5.9 (FF)
     - 0
     - clean
     - as route-11; skew 70.7 ps at SS, 55.2 ps at FF
     - ``route-14-release.rst``
   * - route-15
     - RTL 95b71bc (the three repairs), flow as route-14; ``make signoff`` from a clean checkout
     - SIGNOFF FAIL: port-register skew 46.8 ps at SS against 44.45 (2 of 772), and the views of
       release 1.0 compared; every own check and planted fault as required, 3 h 20 min
     - +10.0 (SS)
     - 0
     - +6.6 (FF)
     - 0
     - clean
     - skew 75.9 ps at SS, 57.1 ps at FF
     - ``route-15-repaired-rtl.rst``
   * - route-16
     - route-15's routed database through the ECO of 7498cfe (port-register step), fill and finish;
       ``make signoff-checks`` at 3b4d319
     - SIGNOFF PASS, 29 checks; every own check and planted fault as required; port-register skew
       36.1 ps at SS; ``runs/signoff.csv`` written
     - +10.1 (SS)
     - 0
     - +6.6 (FF)
     - 0
     - clean
     - skew 75.9 ps at SS, 55.1 ps at FF
     - ``route-16-port-registers.rst``
   * - route-17
     - the flow from a clean checkout of 7498cfe; ``make signoff-checks SIGNOFF_FLAGS=--release`` at
       62a725d
     - same routed database and final DEF as route-16; SIGNOFF PASS with 30 checks under the release
       bars (``record`` among them), every own check and planted fault as required
     - +10.1 (SS)
     - 0
     - +6.6 (FF)
     - 0
     - clean
     - as route-16
     - ``route-17-clean-release.rst``
