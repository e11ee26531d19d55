===========================================
Sign-off with the outline goal (signoff-02)
===========================================

The limits now carry the outline as a second goal, ``die_area_um2`` at most 32,900 um2, the outline
that the starting utilization of 54% at 1.6:1 gives (*Nosean-CHEST*, Floorplan). Run signoff-02 is
the whole sign-off, ``signoff run signoff/chest.toml --record -j 6``, at commit 10d25d1 (the limits
copied in) on route-09's final database, whose DEF and netlist equal the signed-off route-08's. It
took 26 minutes.

.. code-block:: text

    PASS  goals        2 of 2 items passed, 0 s
            bench_weight_cycles: 4190 (at most 4300)
            die_area_um2: 32879 (at most 32900)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_weight_cycles=4190 synth_cells=70903 die_area_um2=32879 core_area_um2=31229
             cell_area_um2=14056 wire_length_um=4.6467e+05 power_mw=78.747 period_ns=0.889
             setup_slack_ns=0.010144 hold_slack_ns=0.004729 timed_endpoints=69266 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die is 228.07 x 144.16 um (32,878.6 um2), 21.4 um2 inside the goal. Every other check passed as
in route-08, and the figures written to ``runs/signoff.csv`` equal the ones recorded there before,
so the file is unchanged. As before, the DRC deck ran on 69 of the die's 345 windows, and the
mutation check left two survivors (listed in the specification's known weaknesses).

``rebuilt`` was not applicable in this run, because the configuration listed no view yet. The own
checks were not run again, since the database is route-09's, on which they passed.
