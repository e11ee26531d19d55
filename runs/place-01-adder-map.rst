==========================================
Placement with and without the adder map
==========================================

The first whole-block placement (place-01) missed setup at SS by 448 ps, with 514 failing
endpoints. Every worst path was a chain of about 20 half adders in the lanes' covariance stage::

    Startpoint: u_lane[1].u_weight_lane/u_cov/u_half/q[1]$_DFF_P_
    Endpoint: u_lane[1].u_weight_lane/u_cov/u_adj_i_early/q[6]$_DFF_P_
       ...  u_lane[1].u_weight_lane/u_cov/_2565_/CON (HAxp5_ASAP7_75t_L)
       ...  u_lane[1].u_weight_lane/u_cov/_2564_/CON (HAxp5_ASAP7_75t_L)
       ...  (18 more HAxp5 / INVx1 pairs)
                            1269.2   data arrival time
                            -448.0   slack (VIOLATED)

The RTL stage is a rounding increment, which is a short carry-lookahead job. The platform's adder
map and its ABC script map every ``$add`` to ripple chains of half and full adders, so the
increment became a 20-stage ripple. The standalone syntheses of the lane and the front end showed
the same effect (lane -141 ps, front -296 ps with ideal clocks, no wires).

Fix: ``ADDER_MAP_FILE`` is empty and ``SYNTH_ARGS`` is ``-noabc`` in ``flow/config.mk``, so Yosys
keeps its own adder structure and ABC only maps. The RTL was not changed between the two runs.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - cell area (um2)
   * - place-01, adder map
     - -448.0
     - -44,079
     - 514
     - about 11% less than place-02
   * - place-02, no adder map
     - -16.7
     - -31.5
     - 3
     - 12,655

In place-02 the three failing endpoints are in the noise estimator, at the register after a whole
16x16 multiplier whose operand register drives 45 loads::

    u_front/u_noise/u_partial/g_slice[3].slice_q[27]$_DFF_P_/D   825.30  842.04  -16.74 (VIOLATED)
    u_front/u_noise/u_partial/g_slice[3].slice_q[28]$_DFF_P_/D   832.04  842.46  -10.43 (VIOLATED)
    u_front/u_noise/u_partial/g_slice[3].slice_q[26]$_DFF_P_/D   827.55  831.89   -4.34 (VIOLATED)

The next 27 endpoints are in the same stage with 13 to 76 ps of slack. Every other unit has more
margin. place-02 is within the trial target of -45 ps. Not checked in these runs: hold after a
clock tree, the shift mode, routing.

Open after place-02: 37% of the cells are SLVT (28,417 SLVT, 22,964 LVT, 26,131 RVT), against the
specification's 25%. ABC maps from all three threshold libraries.
