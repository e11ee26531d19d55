==================================================
Clean checkout and release bars (route-17)
==================================================

Run route-17 checks that route-16 rebuilds from committed files. The flow (``make flow-place``,
``flow-cts``, ``flow-global-route``, ``flow-detail-route``, ``flow-finish``: the ``signoff``
target without its checks) ran in a fresh clone of commit 7498cfe with an empty build folder, from
14:28 to 17:23 UTC (``real 174m26s``, beside route-16's sign-off and a CI run). The clone was then
brought to commit 62a725d, whose changes after 7498cfe are views, documents and run records only,
and ran ``make signoff-checks SIGNOFF_FLAGS=--release`` from 17:24 to 18:19 UTC (``real 56m25s``,
exit 0), which holds the sign-off to the release
bars and compares the figures with ``runs/signoff.csv`` (``record``).

Same database
=============

Its routed database before the ECO (``5_2_drt.odb``) and its final DEF (``6_final.def``) are
byte for byte those of route-16 (MD5 49c30c38... and c6729fc2...), and its ECO made the same
357 threshold swaps (``5_2_eco_swaps.txt`` equal), among them the port-register step's two. The
GDS files have the same length and differ only in the date fields of the library header and of
190 structure headers (BGNLIB and BGNSTR records); sign-off's DRC and LVS read this run's own.

Outcome
=======

``build/signoff/outcome.txt``::

    views: PASS
    signoff: exit 0, SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults
    flow-check: PASS
    flow-floorplan-fault: PASS
    flow-clock-check: PASS
    flow-clock-check-fault: PASS
    scan-check: PASS
    scan-check-fault: PASS
    xprop-check: PASS
    xprop-check-fault: PASS
    views-fault: PASS

Sign-off under the release bars passed 30 checks, ``record`` (16 of 16, against
``runs/signoff.csv`` as route-16 wrote it) and ``rebuilt`` (the LEF equal, no entry of the four
models different) among them; frozen, antenna, levels and faults had nothing to judge. Its figures
line equals route-16's::

    figures: bench_weight_cycles=4190 synth_cells=70939 die_area_um2=32893 core_area_um2=31297
             cell_area_um2=14088 wire_length_um=4.6168e+05 power_mw=78.661 period_ns=0.889
             setup_slack_ns=0.010065 hold_slack_ns=0.006565 timed_endpoints=69370 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889
