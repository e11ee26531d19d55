=======================================
Release run of release 1.0 (route-14)
=======================================

Run route-14 is ``make signoff SIGNOFF_FLAGS=--release`` run once, end to end, in a fresh clone of
commit d5e083e (RTL 678e01f, flow c19a7c2 with the views of 9a4aafd) with an empty build folder:
synthesis, floorplan, placement, clock tree, global and detailed routing, the ECO with its skew
step, fill, GDS, the hand-off views, the whole ``signoff run signoff/chest.toml --release``
(``-j 6``) and the own checks with their planted faults. It started at 09:50:05 UTC and ended at
16:09:02 UTC: 6 h 19 min of wall time (``real 378m57s``), exit status 0. Detailed routing took
2 h 52 min on twelve threads (1 h 29 min in route-09; a 33-minute CI run shared the machine for
part of it).

Outcome
=======

``build/signoff/outcome.txt`` as written by the target:

.. code-block:: text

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

Every check of the release run passed, ``rebuilt`` (5 of 5: the committed LEF and four models
against the ones this run built), ``goals`` (2 of 2) and ``record`` (16 of 16, against
``runs/signoff.csv``) among them. Nothing is open. Its figures line equals route-11's, so
``runs/signoff.csv`` did not move::

    figures: bench_weight_cycles=4190 synth_cells=70903 die_area_um2=32879 core_area_um2=31229
             cell_area_um2=14056 wire_length_um=4.6467e+05 power_mw=78.745 period_ns=0.889
             setup_slack_ns=0.010144 hold_slack_ns=0.005919 timed_endpoints=69266 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889

Figures against the README
==========================

The own checks read as route-11's, which the README gave before this run: skew 70.7 ps at SS and
55.2 ps at FF (limit 80), 98.1% of the ``clk_bb`` registers behind clock gates (16,056 of 16,375
behind 628 gates), SLVT 0.4% of cells (360 of 86,435), 21,568 scan bits shifted with no mismatch,
and in the views the early models' largest gaps of 33.2 ps at SS and 18.7 ps at FF (``cap_ready``).
The ECO's skew step read 91.8 ps before its swaps, as in route-11. The final DEF has SHA-1
c8c91ea028a7758975167923bfc501904e7c2efc and the netlist 995147c9e7413de9154a9e99f552be0b9b9c5be7;
route-11's files were not kept on this machine, so they were not compared by SHA-1. The mutant run
left the two survivors argued equivalent in the specification, Verification.

Read from the sign-off's report of this run as well: static drop 1.38% on VDD, clock-pin slew
26.1 ps at TT, worst slew 309.7 ps at SS, ``shift`` setup +575.1 ps and recovery +502.5 ps, each
as the README gives it.
