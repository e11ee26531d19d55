=============================
Skew of clk_bb on route-08
=============================

The ``clk_bb`` skew was 63.0 ps at SS after the tree of cts-02, 69.7 ps at route-04 and 76.3 ps
from route-05 on, against the specification's 80 ps. We read which pins set it on route-09's final
database, whose DEF and netlist equal route-08's, with the clock check's own extraction and Liberty
(``scripts/check_clock.tcl`` at SS, with ``CHEST_CLOCK_DUMP`` set to list every measured pin with
the clock cells ahead of it). The same check ran on the database after the tree (``4_cts``,
placement parasitics with the clock on M5) and after global routing (``5_1_grt``, global-route
parasitics), so each pin can be followed through the stages.

Extremes on the extracted database
==================================

::

    latency: 222.0 ps at u_front/u_cap_ram_p1_r1/u_macro/clk to 298.3 ps at
             u_front/g_pol[1].u_accum/addend_valid$_SDFFE_PP0P_/CLK, over 16385 pins
    latency of the registers alone: 226.4 to 298.3 ps
    latency of the SRAM clock pins alone: 222.0 to 293.6 ps
    skew: 76.3 ps (limit 80 ps)

The latest pins are seven registers on the ungated register branch ``clk_bb_regs``, each behind a
far-pin buffer (``clkfar_buf_5`` to ``clkfar_buf_10``, BUFx6f)::

    298.31 u_front/g_pol[1].u_accum/addend_valid   clkfar_buf_7 298.3  clkbuf_leaf_9_clk_bb_regs 282.0
    298.31 u_lane[0].u_weight_lane/u_recip/row0_nb[5]  clkfar_buf_8 298.3  clkbuf_leaf_16_clk_bb_regs 282.0
    298.18 u_lane[0].u_weight_lane/u_scale/scale[2]    clkfar_buf_6 298.2  clkbuf_leaf_11_clk_bb_regs 281.7
    298.08 fft_flush                                   clkfar_buf_5 298.1  clkbuf_leaf_13_clk_bb_regs 281.9
    297.93 u_thru/thru_out_valid                       clkfar_buf_10 297.9 clkbuf_leaf_0_clk_bb_regs 281.4
    297.14 u_front/g_pol[0].u_read/select_r1           clkfar_buf_9 297.1  clkbuf_leaf_29_clk_bb_regs 280.9

The other 312 registers on that branch arrive at 280.8 to 282.0 ps, and each far-pin buffer adds
15.8 to 19.5 ps behind its leaf. The post-tree hook (``flow/clock_far_sinks.tcl``, added for
route-05) places these buffers after the tree builder has balanced its leaves, so the tree never
sees their delay. Of the 44 pins behind such buffers, the seven on ``clk_bb_regs`` are late
because that branch's leaves are already the latest in the block.

The earliest pins are SRAM clock pins. The post-tree hook hangs each SRAM's clock pins on a buffer
of its own and feeds it from the tree net whose estimated arrival comes nearest the registers'
mean. On the extracted database the ten pins spread over 71.6 ps:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - fed from
     - after the tree
     - global route
     - extracted
   * - ``u_cap_ram_p1_r1/clk``
     - a delay buffer of the ``g_pol[1]`` correlator branch
     - -12.8
     - -18.4
     - -45.8
   * - ``u_wt_ram_odd/clk``
     - a delay buffer of a smoother gate branch
     - -14.7
     - -20.5
     - -44.8
   * - ``u_cap_ram_p0_r0/clk``
     - ``clkbuf_leaf_19_clk_bb``
     - -24.0
     - -28.2
     - -43.9
   * - ``u_cap_ram_p1_r0/clk``
     - ``clkbuf_leaf_0_clk_bb``
     - -14.0
     - -18.6
     - -41.9
   * - ``u_wt_ram_even/clk``
     - ``clkbuf_leaf_96_clk_bb``
     - -1.1
     - -0.4
     - -40.0
   * - ``u_tap_ram_p0/rclk``, ``wclk``
     - a delay buffer of a smoother gate branch
     - -15.0
     - -21.2
     - -37.5
   * - ``u_cap_ram_p0_r1/clk``
     - ``clkbuf_2_0__f_clk_bb_regs``
     - +20.1
     - +11.7
     - +18.6
   * - ``u_tap_ram_p1/rclk``, ``wclk``
     - ``clkbuf_2_1__f_clk_bb_regs``
     - +20.2
     - +11.1
     - +25.9

Arrivals are in ps at SS, relative to the mean of the registers' arrivals at the same stage
(369.3, 390.4 and 267.7 ps). Eight of the ten pins moved 20 to 39 ps earlier against the registers
from the estimates to the extraction. The feed was chosen on the placement estimate, which rates
the long SRAM feeds slower than the routed clock wires turn out to be.

Skew by stage
=============

.. list-table::
   :header-rows: 1

   * - stage and parasitics
     - skew, every pin
     - skew without the 44 far-buffered pins
     - registers without those pins
     - SRAM clock pins
   * - after the tree (placement, clock on M5)
     - 82.5
     - 80.4
     - 324.6 to 404.9
     - 345.3 to 389.6
   * - global route
     - 96.7
     - 88.2
     - 343.1 to 431.3
     - 362.1 to 402.1
   * - routed, extracted
     - 76.3
     - 71.6
     - 226.4 to 283.9
     - 222.0 to 293.6

Figures in ps at SS. Only the extracted row is judged. The estimates are 100 to 130 ps above it in
latency, and the two estimated rows read over 80 ps.

Cause and outcome
=================

Two steps of the post-tree hook set the skew. The SRAM feeds, picked on placement estimates, set
the earliest arrival (222.0 ps) and, without the far-pin buffers, the latest too (293.6 ps at
``u_tap_ram_p1``), which gives 71.6 ps. The far-pin buffers, placed after the tree, add 4.7 ps on
top through the seven pins on the late ungated branch. The registers alone, without the
far-buffered pins, span 57.5 ps.

The fix belongs in the clock-tree stage:

* build the leaves so that no clock pin lies over 30 um from its leaf driver, so that the far-pin
  buffers are no longer needed and every leaf is balanced (a smaller cluster diameter alone did
  not do it, see the trial below),
* choose each SRAM's feed again after global routing, on the global-route parasitics, and move
  ``u_tap_ram_p1`` and ``u_cap_ram_p0_r1`` off the mid-level of ``clk_bb_regs``.

Both change the tree for every one of the 16,385 pins, so setup, hold and slew would be closed
again from the tree on, and the released views with them. They are not put into the flow for
release 1.0. The margin stands there because the skew is within the specification's 80 ps at SS
(47.9 ps at FF), and setup (+10.1 ps) and hold (+4.7 ps) are signed off on this tree with these
arrivals in every path. The fix is the expected content of the next change of the flow, and the
3.7 ps margin stays listed among the open points until then.

Sign-off's ``clocks`` check, which judges the port registers' skew against the port budgets and
passed, also records a figure ``clock_skew_ns`` of 0.0918 ns with no bound. It is taken over the
check's own set of 16,470 clock pins, clock-gate inputs among them, and is not the quantity that
the specification's 80 ps limit bounds, which ``make flow-clock-check`` measures over the register
and SRAM clock pins.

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
builder does not place at its cluster's centre, so 14 buffers were still added, on other nets. The
SRAM feeds came out closer together on the estimates, and no SRAM was left on the mid-level of
``clk_bb_regs``. Both estimates read the registers' own spread at about 80 ps, against 57.5 ps
once extracted, so they cannot show the routed skew. The trial was not routed in detail, and no
trial of choosing the SRAM feeds after global routing was run. The FF corner was not read pin by
pin.
