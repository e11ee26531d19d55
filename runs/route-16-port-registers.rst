==================================================
Port-register step in the ECO (route-16)
==================================================

Run route-16 takes route-15's routed database (``5_2_drt.odb``, commit 95b71bc built from a clean
checkout by ``make signoff``) through the ECO, fill and finish of commit 7498cfe, which adds a
port-register step to ``flow/eco.tcl``. The flow up to detailed routing is the same in both
commits, so the routed database is the one a clean checkout of 7498cfe builds. The steps were
``make flow-eco`` (25 min 46 s), ``make flow-fill flow-finish`` and, after the views of this run
were committed (3b4d319), ``make signoff-checks SIGNOFF_FLAGS=--record`` at 3b4d319 (47 min 14 s,
exit 0), which also wrote ``runs/signoff.csv``.

Outcome
=======

``build/signoff/outcome.txt``::

    views: PASS
    signoff: exit 0, SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, levels,
             faults, record
    flow-check: PASS
    flow-floorplan-fault: PASS
    flow-clock-check: PASS
    flow-clock-check-fault: PASS
    scan-check: PASS
    scan-check-fault: PASS
    xprop-check: PASS
    xprop-check-fault: PASS
    views-fault: PASS

``record`` is not applicable in a run that writes the file. Figures of the sign-off run::

    figures: bench_weight_cycles=4190 synth_cells=70939 die_area_um2=32893 core_area_um2=31297
             cell_area_um2=14088 wire_length_um=4.6168e+05 power_mw=78.661 period_ns=0.889
             setup_slack_ns=0.010065 hold_slack_ns=0.006565 timed_endpoints=69370 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889

The port-register step
======================

Route-15 failed ``clocks`` on the spread of clock arrival over the ``clk_bb`` port registers at SS:
``u_return/beat_first`` and ``fft_flush``, both behind the far-pin buffer ``clkfar_buf_2``, stood
46.8 ps after the registers' mean of 351.6 ps, against 44.45 ps (5% of the period). The ECO's
log (``5_eco.log``) of this run::

    FLW-0988 port registers: 746 on clk_bb, furthest 46.7 ps from the mean at the slow corner
             (u_return/beat_first$_DFF_P_/CLK)
    FLW-0959 clkfar_buf_2: BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL (port register 46.7 ps ...)
    FLW-0959 clkbuf_2_3__f_clk_bb_regs: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (port register 42.3 ps ...)
    FLW-0989 port registers: 2 swaps, furthest 36.1 ps from the mean at the slow corner

The step finds 746 port registers where sign-off counts 772. It reads the worst path of each
endpoint at the slow corner only, and sign-off each corner apart; which 26 registers differ was
not traced. The first version of the step
refused the swap of ``clkfar_buf_2``, because it also required that no more register endpoints
fall under the 10 ps hold target (one did, ``u_return/g_beat[1].data_reg[14]``, by 1.8 ps), and
it ran after the hold steps. The step now runs before the setup and hold steps, which repair what
the moved clock leaves, and takes the nearest clock cell whose swap narrows the deviation.

Sign-off's ``clocks`` items of this run::

    port_skew/func/SS/clk_bb: 0.036102 ns (at most 0.04445), u_return/beat_first$_DFF_P_/CLK
                              at 0.3877, mean 0.3516; 0 of 772 port registers over
    port_skew/func/TT/clk_bb: 0.031092 ns, mean 0.2638
    port_skew/func/FF/clk_bb: 0.029068 ns, mean 0.2158
    port_skew/func/SS/clk_cfg: 0.0030064 ns (at most 0.25), 0 of 44 port registers over

After the swaps the ECO took 332 hold-target swaps (route-15: 330) and left four register
endpoints between 6.6 and 8.6 ps of hold at FF on its extraction, all on scan-in pins.

Figures against the targets
===========================

.. list-table::
   :header-rows: 1

   * - target
     - route-16
     - route-15
   * - setup at SS, hold at FF
     - +10.1 ps, +6.6 ps
     - +10.0 ps, +6.6 ps
   * - port-register skew, ``clk_bb`` (limit 44.45 ps)
     - 36.1 ps SS, 31.1 ps TT, 29.1 ps FF
     - 46.8 ps SS (not met), 38.0 ps TT, 33.1 ps FF
   * - ``clk_bb`` skew (``make flow-clock-check``)
     - 75.9 ps SS (322.5 to 398.4 ps), 55.1 ps FF (191.8 to 246.9 ps)
     - 75.9 ps SS, 57.1 ps FF
   * - gated share, SLVT share
     - 98.1% (16,056 of 16,375 behind 628 gates), 0.4% (367 of 86,713)
     - 98.1%, 0.4% (365 of 86,713)
   * - static IR drop
     - 1.44% VDD, 1.84% VSS
     - 1.44% VDD, 1.84% VSS
   * - worst slew at SS, clock-pin slew at TT
     - 302.3 ps, 36.0 ps
     - 302.3 ps, 36.0 ps
   * - ``shift`` setup, recovery at SS
     - +586.9 ps, +502.4 ps
     - +586.9 ps, +502.4 ps
   * - workload power at TT
     - 78.7 mW
     - 78.7 mW
   * - die area (limit 32,900 um2)
     - 32,893 um2 (228.119 x 144.194 um)
     - 32,893 um2
   * - scan shift
     - 21,568 bits, no mismatch
     - 21,568 bits, no mismatch
   * - views against the committed ones (``rebuilt``)
     - LEF equal, 0 entries of the four models differ
     - release 1.0's compared, failed

Threshold swaps leave the drawing as it was, so the layout picture ``chest_route.png`` (``make
flow-route-image`` on this run's GDS) shows route-15's cells and wires.
