=================================================
``make signoff`` from a clean checkout (route-07)
=================================================

Run route-07 is ``make signoff`` run once, end to end, in a fresh clone of commit a769c9c (RTL
678e01f) with an empty build folder: synthesis, floorplan, placement, clock tree, global and
detailed routing, the threshold-swap ECO, fill, GDS, the whole ``signoff run
signoff/chest.toml`` (``-j 6``), the own checks with their planted faults, and the hand-off views.
It took 3 h 47 min of wall time (GNU ``time``: exit status 0, peak 32.3 GB in detailed routing).
Commit a769c9c differs from route-06's flow only in the views (early Liberty models, their check
and its fault target) and in documents.

Reproduction
============

Every stage's log figures equal route-05's and route-06's: the tree (setup -6.2 ps at SS, hold
+8.7 ps at FF), global route (setup +3.4 ps, FF hold -18.2 ps on the flow's estimate), the
router's violations (26,620, 3,792, ... 12, 4, 4, 0; 1 h 53 min on twelve threads) and the ECO::

    [INFO FLW-0950] eco_before fast hold: worst -8.5 ps, total -22.4 ps, 4 endpoints failing
    [INFO FLW-0962] 26 threshold swaps
    [INFO FLW-0950] eco_after slow setup: worst 10.1 ps, total 0.0 ps, 0 endpoints failing
    [INFO FLW-0950] eco_after fast hold: worst 5.1 ps, total 0.0 ps, 0 endpoints failing

The final database is the same file as route-06's: ``6_final.odb`` has SHA-1
71e29d40e865e4ab6419dfe78ccbb0ba827bc682 in both builds, as has ``5_2_route.odb`` (f8e03ef2...).

Outcome
=======

``build/signoff/outcome.txt`` as written by the target:

.. code-block:: text

    signoff: exit 0, SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    flow-check: PASS
    flow-floorplan-fault: PASS
    flow-clock-check: PASS
    flow-clock-check-fault: PASS
    scan-check: PASS
    scan-check-fault: PASS
    xprop-check: PASS
    xprop-check-fault: PASS
    views: PASS
    views-fault: PASS

The sign-off run took 25 minutes on six workers. Its figures line and the checks that judge the
design:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       16 of 16 items passed
    figures: bench_weight_cycles=4190 synth_cells=70903 die_area_um2=32879 core_area_um2=31229
             cell_area_um2=14056 wire_length_um=4.6467e+05 power_mw=78.753 period_ns=0.889
             setup_slack_ns=0.010144 hold_slack_ns=0.00401 timed_endpoints=69266 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` now has figures to compare (route-06's, in ``runs/signoff.csv``) and passes: the
figures are route-06's. The own checks read: skew 76.3 ps at SS and 47.9 ps at FF (limit 80),
21,568 scan bits shifted with no mismatch, and in the views::

    clock-to-output arcs: 1120, every one faster at FF
    early model ss: 1120 clock-to-output arcs, none later than the late model's; largest gap 33.2 ps at cap_ready
    early model ff: 1120 clock-to-output arcs, none later than the late model's; largest gap 18.7 ps at cap_ready

Hold margin
===========

Sign-off's hold reports of route-06 (the same database) hold 17 endpoints at FF within 6 ps of
their check and 312 within 10 ps, on top of the 8 ps hold uncertainty of the constraints; none at
SS or TT within 10 ps. The three worst are ``thru_in_data`` inputs into ``u_thru`` (+4.0 ps), then
scan inputs of correlator delay-line registers (+5.1 ps). Hold inside the block, timed flat in the
chip with its other blocks, may read a few picoseconds worse than alone; the margin above the
uncertainty is thin, and the ECO's hold target (5 ps on its own extraction) sets it.
