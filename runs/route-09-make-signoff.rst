=================================================
``make signoff`` from a clean checkout (route-09)
=================================================

Run route-09 is ``make signoff`` run once, end to end, in a fresh clone of commit 04ce0fd (RTL
678e01f, flow db3fd7f: the ECO with its 10 ps hold target of route-08) with an empty build folder
on a newly set-up machine: synthesis, floorplan, placement, clock tree, global and detailed
routing, the threshold-swap ECO, fill, GDS, the whole ``signoff run signoff/chest.toml``
(``-j 6``), the own checks with their planted faults, and the hand-off views. It took 3 h 14 min
of wall time (11,641 s) and ended with exit status 0.

An earlier try of the same run on commit db3fd7f reached SIGNOFF PASS with the same figures, but
its machine was replaced while the own checks ran, and its build folder went with it; it is not
counted here.

Reproduction
============

Every stage's log figures equal route-07's and route-08's: the tree (setup -6.2 ps at SS, hold
+8.7 ps at FF), global route (setup +3.4 ps, FF hold -18.2 ps on the flow's estimate), and the
router's violations (26,620, 3,792, 2,682, 262, 83, 12, 4, 4, 0; 1 h 29 min on twelve threads,
peak 32.5 GB). The ECO made route-08's 320 threshold swaps (26 for slew, setup and failing hold,
294 for the hold target)::

    [INFO FLW-0950] eco_before fast hold: worst -8.5 ps, total -22.4 ps, 4 endpoints failing
    [INFO FLW-0981] hold target 10.0 ps at the fast corner for register and macro endpoints
    [INFO FLW-0982] hold target: 294 swaps, 7 endpoints under 10.0 ps that no swap helps
    [INFO FLW-0962] 320 threshold swaps

The final DEF and netlist are route-08's files: ``6_final.def`` has SHA-1
33f8fbf550321b2cc2ef8c7675157c0c1ab5266e and ``6_final.v`` ecc1f4312e585add9fe8fa9fa34ea5dade35e944
in both builds.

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

The sign-off run took 23 minutes on six workers. Its figures line equals route-08's, and
``record`` passes against route-08's figures in ``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: bench_weight_cycles=4190 synth_cells=70903 die_area_um2=32879 core_area_um2=31229
             cell_area_um2=14056 wire_length_um=4.6467e+05 power_mw=78.747 period_ns=0.889
             setup_slack_ns=0.010144 hold_slack_ns=0.004729 timed_endpoints=69266 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks read as in route-08: skew 76.3 ps at SS and 47.9 ps at FF (limit 80), 98.1% of the
``clk_bb`` registers behind clock gates (16,056 of 16,375), SLVT 0.4% of cells (360 of 86,435),
21,568 scan bits shifted with no mismatch, and in the views::

    early model ss: 1120 clock-to-output arcs, none later than the late model's; largest gap 33.2 ps at cap_ready
    early model ff: 1120 clock-to-output arcs, none later than the late model's; largest gap 18.7 ps at cap_ready

Open
====

* The figures and the open points are route-08's (``route-08-hold-margin.rst``).
