===============================
Clock tree with balanced levels
===============================

Run cts-02 took place-03's placement (RTL 678e01f) through clock tree synthesis with the flow of
commit a20c22f, whose ``CTS_ARGS`` add ``-balance_levels``, followed by the post-tree hook that
reads the SDC again with the tree built and repairs setup and hold at both corners. It answers the
skew failure of route-01.

Timing after the tree (placement parasitics, one session a corner)::

    clock_tree slow setup: worst 6.8 ps, total 0.0 ps, 0 endpoints failing
    clock_tree slow hold: worst 20.6 ps, total 0.0 ps, 0 endpoints failing
    clock_tree fast setup: worst 385.0 ps, total 0.0 ps, 0 endpoints failing
    clock_tree fast hold: worst 9.6 ps, total 0.0 ps, 0 endpoints failing

``make flow-clock-check FLOW_STAGE=4_cts`` on the same database::

    SS  latency 320.9 to 383.9 ps over 16,385 pins (16,375 registers, 10 SRAM clock pins)
        SRAM clock pins 332.6 to 375.9 ps, skew 63.0 ps (limit 80 ps)
    FF  registers 195.0 to 230.9 ps, SRAM clock pins 214.5 to 236.5 ps, skew 41.5 ps
    gated 16,056 of 16,375 clk_bb registers behind 628 clock gates, 98.1%
    SLVT 340 of 85,653 cells, 0.4%
    check_clock: PASS

.. list-table::
   :header-rows: 1

   * - run
     - skew SS (ps)
     - skew FF (ps)
     - worst hold FF (ps)
   * - route-01, stock tree
     - 158.5
     - 133.7
     - -60.3 after the tree
   * - cts-02, balanced levels
     - 63.0
     - 41.5
     - +9.6 after the tree and repair

The figures rest on placement parasitics and the typical-only SRAM views, so they are estimates
until the routed extraction. Setup at SS keeps only 6.8 ps after the tree. Not checked in this run:
the shift mode, routing, DRC and IR drop. Global routing of this database was running when this
record was written and has no result here.
