==================================================
Scan-port and far-clock-pin buffers upstream (route-05, route-06)
==================================================

Run route-05 builds the block from synthesis with the flow of the commit that adds this record
(flow variant ``route5``, RTL 678e01f). It carries the two fixes that the routed block of route-04
could not take:

* ``flow/scan_stitch.tcl`` gives each scan output that no port buffer drives a ``BUFx2`` beside its
  pin. The flow's port buffering runs before stitching, while a tie cell drives the scan outputs,
  and it left all 16 of them unbuffered::

      [INFO FLW-0923] scan_out[0]: port buffer scan_out_buffer_scan_out_0 added
      ... (16 lines)
      [INFO FLW-0922] scan chains stitched, lengths: 1091 1091 1092 ... 1092 81

* ``flow/clock_far_sinks.tcl``, sourced by the clock-tree hook, gives the clock pins farther than
  30 um from their leaf driver a ``BUFx6f`` of their own at their centre. On route-04's routed
  block 40 register clock pins lay farther than 30 um from their leaf driver (the farthest 50 um);
  on route-05 the hook put 18 buffers on 17 nets, among them the leaf nets of the
  ``u_cov/u_ctrl`` ``g_slice[1]`` gates of both lanes, whose pins broke the slew limit.

Flow figures
============

Placement: 58% utilization, the flow's placement checks and ``signoff run --early`` pass (the two
checks of CI). After the tree and the hook, with the timing summary that now covers every
endpoint::

    clock_tree slow setup: worst -6.2 ps, total -25.7 ps, 5 endpoints failing
    clock_tree fast hold: worst 8.7 ps, total 0.0 ps, 0 endpoints failing

Global route, no overflow (19.85% of the resources, 602,350 um of wire), after the flow's repair
(246 hold buffers)::

    global_route slow setup: worst 3.4 ps, total 0.0 ps, 0 endpoints failing
    global_route fast hold: worst -18.2 ps, total -70.8 ps, 7 endpoints failing

These are the flow's estimates with the platform's Liberty. Its fast-corner hold reads about 20 ps
worse than sign-off's (route-04: -20.5 ps at the SRAM inputs in the flow's report against
+9.2 ps on sign-off's parasitics and Liberty copies; see that record).

Detailed routing and the ECO
============================

Detailed routing ran on twelve threads and took 1 h 57 min (its first pass shared the machine
with a CI run). The router's violations went from 26,620 after the first pass to 3,792, 2,682,
262, 83, 12, 4, 4 and 0. The ECO then read, on its extraction::

    [INFO FLW-0950] eco_before slow setup: worst 2.9 ps, total 0.0 ps, 0 endpoints failing
    [INFO FLW-0950] eco_before fast hold: worst -8.5 ps, total -22.4 ps, 4 endpoints failing
    [INFO FLW-0953] 0 scan ports without a buffer:
    [INFO FLW-0954] 0 clock pins over 55.0 ps of slew at the slow corner

and made 23 threshold swaps (setup +10.1 ps at SS, hold +5.1 ps at FF after them).

Sign-off of route-05 (``signoff run --record``, 20 minutes) gave SIGNOFF FAIL on one check:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 18 pins over; worst u_thru/g_data[0].data_reg[5]$_DFF_P_/SE 0.3233 ns (at most 0.32)
            fail slew/shift/SS: (the same)
    SIGNOFF FAIL chest (not signed off): 27 passed; failed: electrical

The scan-port buffers and the clock slew passed (``port_buffers``; ``clocks`` 16 of 16), and so
did slack (setup +10.1 ps, hold +4.0 ps). The 18 pins are scan-enable inputs 3.3 ps over the
Liberty's 320 ps, which the flow's own repair had left just under the limit on its estimate, as on
route-02.

Route-06: slew in the ECO
=========================

The ECO now also finds input pins over 97% of the 320 ps limit at the slow corner and swaps their
net's driver one flavour faster (up to three rounds), and the hold swaps leave those drivers
alone. Route-06 is route-05's routed database through that ECO (flow variant ``route6``, a copy of
``route5`` from the router's database on):

.. code-block:: text

    [INFO FLW-0924] 45 input pins over 310.4 ps of slew at the slow corner
    place3952: BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL (slew)
    place4173: BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL (slew)
    place3774: BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL (slew)
    [WARNING FLW-0925] slew: place4173 has no faster flavour      (rounds 2 and 3)
    ... 23 timing swaps as on route-05 ...
    [INFO FLW-0962] 26 threshold swaps
    [INFO FLW-0950] eco_after slow setup: worst 10.1 ps, total 0.0 ps, 0 endpoints failing
    [INFO FLW-0950] eco_after fast hold: worst 5.1 ps, total 0.0 ps, 0 endpoints failing
    [INFO FLW-0963] after: 0 scan ports without a buffer, 0 clock pins over 55.0 ps at the slow
        corner, 4 input pins over 310.4 ps

Sign-off of route-06
====================

The whole run, ``signoff run signoff/chest.toml -j 12 --record`` (19 minutes), in ``func`` and
``shift`` at SS, TT and FF, with the pending list empty:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: bench_weight_cycles=4190 synth_cells=70903 die_area_um2=32879 core_area_um2=31229
             cell_area_um2=14056 wire_length_um=4.6467e+05 power_mw=78.753 period_ns=0.889
             setup_slack_ns=0.010144 hold_slack_ns=0.00401 timed_endpoints=69266 exceptions=14
             excepted_endpoints=140 max_delays_ns=0.889
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +10.1 ps at SS and hold +4.0 ps at FF in both modes; clock-pin slew at TT 26.1 ps at worst;
slew at SS 309.7 ps at worst (limit 320); no port without a buffer; IR drop 1.38% on VDD and 1.16%
on VSS; 78.8 mW on the workload at TT; DRC on 69 of the die's 345 windows with 54,113 markers in
19 rules that stock blocks break (not judged); LVS with no short and no open in 86,483 nets; 553
of 553 outputs and 16,561 of 16,641 registers proved equal to the RTL, the rest over 64 random
runs; 22 of 22 gate-level runs; mutants 28 of 30 and 20 of 20; coverage 99.8% and 99.3%.

The own checks on route-06 (logs in ``build/signoff/own6``): ``flow-clock-check`` PASS (skew
76.3 ps at SS and 47.9 ps at FF, 98.1% gated, SLVT 0.4%), its fault target PASS, ``scan-check``
PASS (21,568 bits, no mismatch), its fault target PASS, ``views`` PASS. The four-state check runs
on the RTL and passed in CI at 411bc3e. The skew rose from 69.7 ps (route-04) to 76.3 ps at SS
with the far-clock-pin buffers, 3.7 ps under the limit.

``make signoff`` was not run in one go for route-06: it came from route-05's stages and the ECO of
this commit, run one by one. Route-07 (``route-07-make-signoff.rst``) then ran it in one go from a
clean checkout and built the same final database.
