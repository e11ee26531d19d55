=====================================
First clock tree and global route
=====================================

This trial took a placed database through clock tree synthesis and global routing to judge the
tree settings and hold before any detailed routing. It ran on a working copy of the RTL taken
during the noise-estimator rework (between commits 36dfd07 and 678e01f), with the flow of c05def1
and its clock-tree hooks as they then stood. It is a trial, not a result of a committed state.
Detailed routing was not started.

Figures (variant ``route``; setup at SS, hold at SS and FF, one session a corner)::

    after the tree (4_1_cts)   SS setup +0.78 ps    SS hold -0.13 ps (1 endpoint)
                               FF setup +214.05 ps  FF hold -60.31 ps (158 endpoints, TNS -4,152 ps)
    after global route (5_1)   SS setup +28.22 ps   SS hold -37.03 ps (8 endpoints)
                               FF setup +260.20 ps  FF hold -33.10 ps (174 endpoints, TNS -1,214 ps)
    global route overflow      0 on every layer, 19.9% of the resources used, 622,759 um of wire

``scripts/check_clock.tcl`` on the tree (``4_cts.odb``, placement parasitics, clock wiring on M5 and
above)::

    SS  latency 314.7 ps (delay-line flop) to 473.2 ps (u_front/u_cap_ram_p1_r0/u_macro/clk)
        registers alone 314.7 to 422.2 ps, SRAM clock pins 399.3 to 473.2 ps
        skew 158.5 ps against 80 ps: FAIL
    FF  skew 133.7 ps: FAIL
    gated 16,056 of 16,375 clk_bb flops behind 628 ICGx1 gates, 98.1%
    SLVT 369 of 87,865 cells, 0.4%

Diagnosis: the tree builder builds the gated and the ungated sinks as separate trees and balances
them only coarsely, so the registers alone already spread 107.5 ps at SS. The SRAM clock pins are
the latest sinks, up to 51 ps after the latest register, because they sit at the far ends of the
macro channels and each is a leaf of its own. Hold at FF fails mostly on the direct hops of the
correlator delay lines and at the SRAM inputs, which review finding R9 foresaw; the flow's hold
repair after the tree had not yet run with the final settings.

Next: build the tree with balanced levels across the gates (``CTS_ARGS`` with ``-balance_levels``,
which narrowed the registers' spread at SS from 107 ps to 46 ps on trial placements), pull the SRAM
clock pins earlier, repair hold at FF with a margin, and only then route in detail. Not checked in
this trial: the shift mode, detailed routing, DRC, antennas, IR drop.
