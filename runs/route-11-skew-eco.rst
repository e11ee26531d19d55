=====================================
Skew repair in the ECO (route-11)
=====================================

With the clock check corrected to read its extraction back (``route-08-skew.rst``), route-08's
block read 91.8 ps of ``clk_bb`` skew at SS against the specification's 80 ps. Run route-11 takes
route-09's routed database (``5_2_drt.odb``, equal to route-08's) through the ECO of commit c19a7c2,
which narrows the skew by threshold swaps of clock cells before it mends setup and hold, then fill
and the final stage (flow variant ``route11``)::

    make flow-eco FLOW_VARIANT=route11
    make flow-fill FLOW_VARIANT=route11
    make flow-finish FLOW_VARIANT=route11

The ECO
=======

::

    [INFO FLW-0984] skew before: 91.8 ps at the slow corner, 307.5 ps at u_front/u_send/g_entry[1]
        .u_entry/g_slice[1].slice_q[24]$_DFF_P_/CLK to 399.3 ps at u_lane[1].u_weight_lane/u_cov
        /u_ctrl/g_slice[1].slice_q[0]$_DFF_P_/CLK, 16383 clock pins
    u_lane[1].u_weight_lane/u_cov/u_ctrl/g_slice[1].u_gate/u_icg: ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L (skew 91.8 ps)
    clkbuf_leaf_31_clk_bb: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R (skew 80.1 ps)
    [INFO FLW-0986] skew after: 70.7 ps at the slow corner
    [INFO FLW-0982] hold target: 292 swaps, 7 endpoints under 10.0 ps that no swap helps
    [INFO FLW-0962] 320 threshold swaps
    [INFO FLW-0950] eco_after slow setup: worst 10.1 ps, total 0.0 ps, 0 endpoints failing
    [INFO FLW-0950] eco_after fast hold: worst 6.9 ps, total 0.0 ps, 0 endpoints failing
    [INFO FLW-0987] skew at the end: 70.7 ps at the slow corner

The faster clock gate takes 11.7 ps off the two late pins behind the far-pin buffers and the rest of
their group, and the slower leaf buffer moves the ``u_send`` registers 9.4 ps later. The setup and
hold swaps that follow are route-08's, and the hold swaps of capture clock cells kept the spread
within 76 ps. The first try of this stage chose no swap: its setup guard asked for the 10 ps margin
while setup was still at 2.9 ps before the setup swaps, and its spread was read without updating
the timer. Both are fixed in c19a7c2.

Sign-off of route-11
====================

The whole run, ``signoff run signoff/chest.toml --record -j 6`` at commit 02adfe7 (the views of
route-11 committed), in 34 minutes beside other runs:

.. code-block:: text

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        2 of 2 items passed
    figures: bench_weight_cycles=4190 synth_cells=70903 die_area_um2=32879 core_area_um2=31229
             cell_area_um2=14056 wire_length_um=4.6467e+05 power_mw=78.745 period_ns=0.889
             setup_slack_ns=0.010144 hold_slack_ns=0.005919 timed_endpoints=69266 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889
    SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off's own ``clock_skew_ns`` figure reads 0.0707 ns, equal to the corrected check. IR drop is
unchanged (1.38% on VDD, 1.16% on VSS), and so are DRC on 69 of 345 windows (54,113 markers in 19
rules that stock blocks break, not judged) and LVS. ``runs/signoff.csv`` now holds these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - route-08
     - route-11
   * - ``clk_bb`` skew at SS, at FF (``make flow-clock-check``, corrected)
     - 91.8 ps, 62.7 ps
     - 70.7 ps, 55.2 ps
   * - setup at SS
     - +10.1 ps
     - +10.1 ps
   * - hold at FF (both modes)
     - +4.7 ps (``thru_in_data[239]``)
     - +5.9 ps (``thru_in_data[239]``)
   * - hold at SS
     - +27.2 ps
     - +25.2 ps
   * - workload power at TT
     - 78.747 mW
     - 78.745 mW
   * - clock-pin slew at TT, slew at SS
     - 26.1 ps, 309.7 ps
     - 26.1 ps, 309.7 ps
   * - mean clock arrival at the port registers (SS, TT, FF)
     - 354.1, 265.8, 217.8 ps
     - 354.1, 265.9, 217.8 ps
   * - gated flops, SLVT share
     - 98.1%, 0.4%
     - 98.1%, 0.4%

The own checks on route-11: ``flow-clock-check`` PASS at both corners, ``flow-clock-check-fault`` PASS (the corrected check fails on its planted faults), ``scan-check`` PASS (21,568 bits, no mismatch) and its fault target PASS,
and ``views`` PASS (the LEF equals route-09's, the four models changed with the swapped clock
cells and were committed in 02adfe7). ``views-fault`` first failed on route-11's views: its faulty
copy of the views had no ``chest_shift.sdc``, so the views check stopped on the missing file before
it reached the planted early model. With the file linked in (9a4aafd) it fails as it must and the
target passes. The release run started from 02adfe7 (route-12) carried that defect and was stopped. Not run on route-11: ``flow-check`` on the placement, which
is route-09's, and the four-state check, which runs on the RTL.
