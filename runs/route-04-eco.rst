================================
Threshold-swap ECO on route-03
================================

Run route-04 is route-03's routed database (flow variant ``route4``, RTL 678e01f) taken through the
new ECO stage of ``make flow-detail-route`` (``flow/eco.tcl`` and ``flow/eco_apply.tcl``), then
fill, the final report and the GDS. It answers the setup and hold misses that sign-off found on
route-03.

Cause, read from the paths
==========================

The setup miss of route-03 runs from ``u_lane[1].u_weight_lane/u_gnorm/u_ctrl/q[16]`` through an
inverter with 46 loads (180 ps of slew) into ``_1496_``, an RVT ``INVx2`` with 21 loads that took
175 ps, to ``shift_g[1]``: -28.4 ps at SS, five endpoints, -106.5 ps in all. The flow had seen
these paths: its repair after global routing met setup, then its hold repair inserted 34 buffers
on 1,047 hold endpoints, after which its own summary counted six setup endpoints below zero
(-80.8 ps in all) that nothing repaired again::

    global_route slow setup: worst 15.4 ps, total -80.8 ps, 6 endpoints failing

The hold miss is the through-bus input ``thru_in_data[236]`` into
``u_thru/g_data[7].data_reg[12]``: the capture clock of that gate group arrives 56 ps after the
input's reference register at FF, behind a long leaf wire (``clkbuf_leaf_90_clk_bb``).

The flow's final report extracted without via resistance, since the platform's extraction rules
carry none, and so read the clock's insertion delay 80 ps short of sign-off at SS (249 against
328 ps). The cut layers now take the platform's via resistances (``flow/via_resistance.tcl``) in
the ECO, the final report, the clock check and the views. With them the ECO's extraction gave the
same setup figures as sign-off, -28.4 ps and -106.5 ps in all, and hold 2.6 ps more optimistic
(-11.3 against -13.9 ps).

A router ECO, tried and dropped
===============================

The first form of the stage buffered the 13 unbuffered scan outputs, put a clock buffer on the two
leaf nets with far clock pins, ran the resizer (3 threshold swaps for setup, 23 hold buffers), and
routed the 84 changed nets again in the same session, with every other net keeping its wires:

.. code-block:: text

    [INFO FLW-0961] 41 cells new, moved or resized; 84 nets to route again
        Completing 20% with 0 violations.
        elapsed time = 00:06:21, memory = 31517.80 (MB).
        Completing 30% with 967739 violations.
        elapsed time = 00:08:07, memory = 34570.64 (MB).

A second try with the guides of all kept nets cleared (track assignment then saw 535 wires
instead of 350,685) gave the same picture, 967,758 violations at 30% and 34 GB. A detailed-rule
check of the unchanged routed database in a fresh session finds 863 violations, so the kept
wiring is not what the router's first pass counts. Both runs were stopped. The scan-port buffers
and the far clock pins therefore move upstream (stitching and the clock-tree stage), and the ECO
keeps to changes that need no wire.

Threshold swaps
===============

The stage extracts the routed block, reads the constraints again on the extracted clock, and
swaps cells to another threshold flavour, whose layout differs only in the implant layers. It
repairs setup at the slow corner to a 10 ps margin, then hold at the fast corner to a 5 ps margin,
and keeps a hold swap only if setup keeps its margin. Its log::

    [INFO FLW-0950] eco_before slow setup: worst -28.4 ps, total -106.5 ps, 5 endpoints failing
    [INFO FLW-0950] eco_before fast hold: worst -11.3 ps, total -11.3 ps, 1 endpoints failing
    u_lane[1].u_weight_lane/u_gnorm/_1496_: INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L (setup -28.4 ps)
    wire15599: BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL (setup 2.6 ps)
    u_lane[1].u_weight_lane/u_gnorm/_1818_: OA22x2_ASAP7_75t_L to OA22x2_ASAP7_75t_SL (setup 3.5 ps)
    u_lane[1].u_weight_lane/u_row0/_0889_: AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L (setup 4.0 ps)
    u_lane[1].u_weight_lane/u_gnorm/place3035: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (setup 7.9 ps)
    u_thru/g_data[7].data_reg[12]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (hold -11.3 ps)
    u_thru/g_data[7].u_gate/u_icg: ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L (hold -7.0 ps)
    input739: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (hold -3.0 ps)
    u_thru/g_data[7].u_gate/u_icg: ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL (hold -0.0 ps)
    clkbuf_2_1__f_u_thru/g_data[7].gated_clk: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (hold 2.4 ps)
    u_front/u_send/u_output/g_slice[0].slice_q[25]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R (hold 3.1 ps)
    [WARNING FLW-0961] hold: no threshold swap helps at 3.3 ps
    [INFO FLW-0950] eco_after slow setup: worst 10.4 ps, total 0.0 ps, 0 endpoints failing
    [INFO FLW-0950] eco_after fast hold: worst 3.3 ps, total 0.0 ps, 0 endpoints failing

Eleven swaps, applied to the router's database by a second session (the extraction leaves its
segments in the session's database and orders the wires, and a database written from it streamed
with 22 joined paths; written from the second session the GDS has none). The hold margin stayed
at 3.3 ps against the 5 ps asked: no further swap on that path helps. The flow's final report now
reads setup +10.43 ps at SS, as sign-off does.

Sign-off
========

The whole run, ``signoff run signoff/chest.toml -j 6 --record`` (33 minutes), in ``func`` and
``shift`` at SS, TT and FF, gave SIGNOFF OPEN: 26 checks pass, two are open under their pending
rows, and frozen, antenna, rebuilt, levels, faults and record have nothing to judge (record wrote
``runs/signoff.csv`` in this run). Its lines:

.. code-block:: text

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_out[10],
                 scan_out[11], scan_out[12], scan_out[13], scan_out[14] and 6 more
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 109.68 ps (at most 60),
                 u_lane[0].u_weight_lane/u_cov/u_ctrl/g_slice[1].slice_q[1]$_DFF_P_/CLK; 2 of 16462 pins over
            fail slew/shift/TT: (the same)
    figures: bench_weight_cycles=4190 synth_cells=70903 die_area_um2=32879 core_area_um2=31229
             cell_area_um2=14099 wire_length_um=4.6939e+05 power_mw=78.695 period_ns=0.889
             setup_slack_ns=0.010429 hold_slack_ns=0.001697 timed_endpoints=69266 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889
    SIGNOFF OPEN chest (not signed off): 26 passed; open: clocks, electrical

Slack, before and after the ECO (sign-off's figures; route-03 from its record):

.. list-table::
   :header-rows: 1

   * - item
     - route-03
     - route-04
   * - setup, ``func`` SS
     - -28.4 ps, 5 endpoints
     - +10.4 ps (``u_seq/return_start`` to ``u_lane[1]`` ``u_cov/u_ctrl``)
   * - hold, ``func`` and ``shift`` FF
     - -13.9 ps at ``thru_in_data[236]``
     - +1.7 ps, same endpoint
   * - hold, SS and TT
     - not read
     - +11.8 ps and +6.5 ps (a scan hop in ``u_thru``)
   * - output setup and hold, ``func``
     - +15.9 ps SS, not read
     - +15.7 ps SS; +40.3 ps FF
   * - setup, ``shift`` SS
     - not read
     - +564.5 ps

Hold at FF keeps only 1.7 ps: the ECO's extraction read 3.3 ps there, and sign-off reads the
input's reference register 2.6 ps later. The other checks: DRC on 69 of the die's 345 windows with
54,391 markers in 18 rules that stock blocks break (not judged, as on route-02), LVS (no short, no
open in 87,109 nets), equivalence, the RTL match (553 of 553 outputs and 16,560 of 16,641
registers proved, the rest over 64 random runs of 20,000 cycles), 22 of 22 gate-level runs,
crossings, placement, grid, macros, routing, power (78.7 mW at TT on the workload), IR drop (1.38%
on VDD, 1.27% on VSS), the bench, coverage (99.8% of lines, 99.3% of branches) and mutants (28 of
30, 20 of 20).

Review findings R9 and R10, read in an STA session on sign-off's extracted parasitics and its
copies of the Liberty files (the group report of ``flow/report_stage.tcl`` on those inputs; the
session is not a committed target):

.. code-block:: text

    SLACK BY PATH GROUP (FF)
    SRAM inputs             min    9.2 ps over  684 endpoints, worst at u_front/u_cap_ram_p1_r1/u_macro/wd_in[42]
    correlator delay lines  min    7.0 ps over 6592 endpoints
    advance sources         min   16.3 ps over  819 endpoints, worst at u_advance/eq_request$_SDFF_PP0_/SI
    SLACK BY PATH GROUP (SS)
    advance sources         max   45.1 ps over  819 endpoints, worst at u_front/u_send/g_entry[0].u_entry/g_slice[1].u_gate/u_icg/ENA

The flow's own report of the same groups (``make flow-timing FLOW_STAGE=6_final``, platform Liberty)
reads -20.5 ps at the SRAM inputs and -5.5 ps on the delay lines at FF, about 20 ps worse than
the session above. Sign-off reads its own copies of the sequential libraries, which drop the clock
gates' conditional arcs; that is the one difference of inputs found, and it was not tested as the
cause.

Own checks
==========

``make`` targets on route-04's final database, each on its own (log in ``build/signoff/own``):

.. code-block:: text

    flow-clock-check: PASS        skew 69.7 ps at SS, 41.8 ps at FF; 98.1% gated; SLVT 0.4% (348 of 87,065)
    flow-clock-check-fault: PASS  (the check fails on its planted faults)
    scan-check: PASS              16 chains, 21,568 bits compared
    scan-check-fault: PASS
    xprop-check: PASS
    xprop-check-fault: PASS
    views: PASS                   GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC built and read back

Not done
========

* The 11 unbuffered scan outputs and the two clock pins over the slew limit needed new cells and
  wires. The flow adds both upstream now (a port buffer at stitching, a clock buffer for clock pins
  farther than 30 um from their leaf driver after the tree); run records route-05 and route-06.
