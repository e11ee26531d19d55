==================================================
Layout of the repaired RTL (route-15)
==================================================

Run route-15 is ``make signoff`` run once in a fresh clone of commit 95b71bc (the RTL with the
three repairs: the standard's Golay pair, the held configuration and the status code) with an
empty build folder. It started at 07:18 UTC and ended at 10:38 UTC (``real 199m43s``) with exit
status 2, because the sign-off run gave SIGNOFF FAIL. Detailed routing took 1 h 32 min on twelve
threads (violations 27,589, 4,028, 2,490, 272, 108, 34, 0).

Outcome
=======

``build/signoff/outcome.txt``::

    views: PASS
    signoff: exit 1, SIGNOFF FAIL chest (not signed off): 28 passed; failed: clocks, rebuilt;
             not applicable: frozen, antenna, levels, faults
    flow-check: PASS
    flow-floorplan-fault: PASS
    flow-clock-check: PASS
    flow-clock-check-fault: PASS
    scan-check: PASS
    scan-check-fault: PASS
    xprop-check: PASS
    xprop-check-fault: PASS
    views-fault: PASS

Figures of the sign-off run::

    figures: bench_weight_cycles=4190 synth_cells=70939 die_area_um2=32893 core_area_um2=31297
             cell_area_um2=14088 wire_length_um=4.6168e+05 power_mw=78.656 period_ns=0.889
             setup_slack_ns=0.010042 hold_slack_ns=0.006565 timed_endpoints=69370 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889

The two failures
================

``rebuilt`` compared the views of release 1.0 with this run's. The die grew to 228.119 x 144.194
um, because the floorplan follows the synthesized area at 54% utilization, so the LEF and every
model differ. Commit ac8a94b commits this run's views, so the next sign-off of this database
compares like with like.

``clocks`` failed on one item, the spread of clock arrival over the ``clk_bb`` port registers at
SS::

    fail port_skew/func/SS/clk_bb: 0.046771 ns (at most 0.04445), u_return/beat_first$_DFF_P_/CLK
         at 0.3984, mean 0.3516; 2 of 772 port registers over

The same spread is 38.0 ps at TT and 33.1 ps at FF, both within 44.45 ps. ``beat_first``, which
samples ``fft_rx_first``, is also the latest clock pin of the block. The ECO's skew step narrowed
the spread over all clock pins from 98.8 to 75.9 ps but moves the earliest and latest pins only,
and it has no step for the port registers. A port-register step in the ECO (the clock cells ahead
of a port register more than about 40 ps from the port registers' mean go one flavour faster,
under the same setup, hold, skew and slew guards) is the next change. The routed database of this
run was not kept past the session.

Figures against the targets
===========================

.. list-table::
   :header-rows: 1

   * - target
     - route-15
     - release 1.0 (route-14)
   * - setup at SS, hold at FF
     - +10.0 ps, +6.6 ps
     - +10.1 ps, +5.9 ps
   * - ``clk_bb`` skew (``make flow-clock-check``)
     - 75.9 ps SS, 57.1 ps FF
     - 70.7 ps SS, 55.2 ps FF
   * - port-register skew at SS (limit 44.45 ps)
     - 46.8 ps, not met
     - within the limit
   * - gated share, SLVT share
     - 98.1% (16,056 of 16,375), 0.4% (365 of 86,713)
     - 98.1%, 0.4%
   * - static IR drop
     - 1.44% VDD, 1.84% VSS
     - 1.38% VDD, 1.16% VSS
   * - worst slew at SS, clock-pin slew at TT
     - 302.3 ps, 36.0 ps
     - 309.7 ps, 26.1 ps
   * - ``shift`` setup, recovery at SS
     - +586.9 ps, +502.4 ps
     - +575.1 ps, +502.5 ps
   * - workload power at TT
     - 78.7 mW
     - 78.7 mW
   * - die area (limit 32,900 um2)
     - 32,893 um2
     - 32,878.6 um2
   * - scan shift
     - 21,568 bits, no mismatch
     - 21,568 bits, no mismatch

The layout picture of this run is ``chest_route_route15.png`` (``make flow-route-image``).
``runs/signoff.csv`` was not rewritten, because the run did not sign off.
