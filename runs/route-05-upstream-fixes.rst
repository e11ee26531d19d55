===========================================
Scan-port and far-clock-pin buffers upstream
===========================================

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

Not done
========

Detailed routing, the ECO, the GDS and the sign-off run of route-05 were not finished when this
record was written, so route-04 stays the run of record.
