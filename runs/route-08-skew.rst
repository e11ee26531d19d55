=======================================
Skew of clk_bb on route-08 (corrected)
=======================================

The records gave ``clk_bb`` skew as 63.0 ps at SS after the tree of cts-02 (placement parasitics),
69.7 ps at route-04 and 76.3 ps from route-05 on, against the specification's 80 ps. We read which
pins set it on route-09's final database, whose DEF and netlist equal route-08's, with
``scripts/check_clock.tcl`` at SS and ``CHEST_CLOCK_DUMP`` set to list every measured pin with the
clock cells ahead of it, and with the same check on the databases after the tree (``4_cts``) and
after global routing (``5_1_grt``).

The clock check was wrong on routed databases
=============================================

Its sign-off figures at the port registers did not agree with the check's: sign-off gave
``u_thru/thru_out_valid`` a clock arrival of 387.6 ps at SS, the check 297.9 ps. The check ran
``extract_parasitics`` and timed at once, but the extraction stays in the database until it is
written out and read back, so the timer saw no wire at all on the routed block. The estimates of
the earlier stages were not affected, since ``estimate_parasitics`` annotates the timer directly.
With the extraction written and read back as SPEF (commit 526d6ed), the check gives exactly
sign-off's clock arrivals::

    latency: 307.5 ps at u_front/u_send/g_entry[1].u_entry/g_slice[1].slice_q[24]$_DFF_P_/CLK
             to 399.3 ps at u_lane[1].u_weight_lane/u_cov/u_ctrl/g_slice[1].slice_q[0]$_DFF_P_/CLK
    latency of the SRAM clock pins alone: 320.8 to 368.6 ps
    skew: 91.8 ps (limit 80 ps)
    FAIL: clk_bb skew 91.8 ps over 80 ps
    (FF: 186.6 to 249.3 ps, skew 62.7 ps)

So every routed skew figure from route-04 on was read without wires, and route-05 to route-09 missed
the specification's 80 ps at SS by 11.8 ps. Sign-off's ``clocks`` check records the same 91.8 ps as
its ``clock_skew_ns`` figure, with no bound, and judges only the port registers' skew against the
port budgets, which passed.

What sets the skew
==================

The two latest pins are the ``u_lane[1].u_weight_lane/u_cov/u_ctrl/g_slice[1]`` registers
``slice_q[0]`` and ``slice_q[1]``, each behind a far-pin buffer of its own::

    399.31 .../g_slice[1].slice_q[0]  clkfar_buf_1 399.3  clkbuf_1_0__f_...gated_clk 367.4
           clkbuf_0_...gated_clk 336.3  u_icg (ICGx1 R) 298.7  clkbuf_leaf_87_clk_bb 256.5
    397.32 .../g_slice[1].slice_q[1]  clkfar_buf_0 397.3  ...

The post-tree hook (``flow/clock_far_sinks.tcl``, added for route-05) gives clock pins over 30 um
from their leaf driver a BUFx6f of their own after the tree is built, so the tree never balances
their delay. Behind their leaf at 367.4 ps these two buffers add 30 and 32 ps. The 44 far-buffered
pins get 21.8 to 35.3 ps each; without them the spread is 78.1 ps (307.5 to 385.6 ps). The earliest
pins are the ``u_send/g_entry[1]`` slice registers at 307.5 ps, behind ``clkbuf_leaf_31_clk_bb``.
The SRAM clock pins lie inside the registers' span and set neither end.

.. list-table::
   :header-rows: 1

   * - stage and parasitics
     - skew, every pin
     - without the 44 far-buffered pins
     - ``u_cov/u_ctrl`` ``slice_q[0]``
     - ``u_send`` ``slice_q[24]``
   * - after the tree (placement, clock on M5)
     - 82.5
     - 80.4
     - 399.7
     - 324.6
   * - global route
     - 96.7
     - 88.2
     - 439.9
     - 343.1
   * - routed, extracted
     - 91.8
     - 78.1
     - 399.3
     - 307.5

Figures in ps at SS. The same two pins set both ends at every stage. The check fails after the tree
and after global routing as well. Those stages are not judged against the limit in the flow, so
nothing stopped there.

Fix in the ECO
==============

The ECO on the routed block now narrows the skew before it mends setup and hold (run route-11). The
clock cells ahead of the latest pin go one flavour faster, or those ahead of the earliest pin one
flavour slower, whichever narrows the spread most, while setup at SS keeps its margin and the
clock pins stay under the clock slew bound, until the spread is within 76 ps. Threshold swaps need
no new wire. On route-09's routed database it took two swaps::

    [INFO FLW-0984] skew before: 91.8 ps at the slow corner, 307.5 ps at u_front/u_send/g_entry[1]...
    u_lane[1].u_weight_lane/u_cov/u_ctrl/g_slice[1].u_gate/u_icg: ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L (skew 91.8 ps)
    clkbuf_leaf_31_clk_bb: BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R (skew 80.1 ps)
    [INFO FLW-0986] skew after: 70.7 ps at the slow corner
    [INFO FLW-0987] skew at the end: 70.7 ps at the slow corner, 316.9 ps at u_front/u_send/g_entry[1]...
                    to 387.6 ps at u_lane[1].u_weight_lane/u_cov/u_ctrl/g_slice[1].slice_q[0]

The hold swaps that follow keep the spread within that bound. The figures after routing and
sign-off are in the route-11 record.

The cause stays in the tree stage: the far-pin buffers should be balanced by the tree builder, or
the leaves built so that no pin lies over 30 um from its driver. That changes the tree for every
pin, so it needs the whole flow and new views, and is left to a later change of the flow.

Trial of a smaller cluster diameter
===================================

To see how far the tree builder alone can take the far pins, route-09's placed database was run
through the tree and global routing once more with ``-sink_clustering_max_diameter 30`` added to
``CTS_ARGS`` and the flow otherwise unchanged (flow variant ``skewtrial``, four threads)::

    make flow-cts FLOW_VARIANT=skewtrial FLOW_ARGS='NUM_CORES=4 CTS_ARGS="-sink_clustering_enable
        -repair_clock_nets -balance_levels -sink_clustering_max_diameter 30"'
    make flow-global-route FLOW_VARIANT=skewtrial FLOW_ARGS='NUM_CORES=4'

.. list-table::
   :header-rows: 1

   * - figure
     - route-08's flow
     - trial
   * - far-pin buffers after the tree
     - 18 (44 pins)
     - 14 (39 pins)
   * - after the tree: setup at SS, hold at FF (flow's estimate)
     - -6.2 ps, +8.7 ps
     - +5.2 ps, +9.5 ps
   * - after the tree: skew, SRAM pins' spread (clock check, placement estimate)
     - 82.5 ps, 44.3 ps
     - 80.3 ps, 18.4 ps
   * - global route: setup at SS, hold at FF (flow's estimate)
     - +3.4 ps, -18.2 ps (7 endpoints)
     - +4.4 ps, +6.9 ps
   * - global route: skew, SRAM pins' spread (clock check, global-route estimate)
     - 96.7 ps, 40.0 ps
     - 94.2 ps, 26.5 ps

The smaller clusters did not remove the far pins. The check counts from the leaf driver, which the
builder does not place at its cluster's centre, so 14 buffers were still added, on other nets, and
the estimated skew stayed over 80 ps at both stages. The trial was not routed in detail. The FF
corner was not read pin by pin.
