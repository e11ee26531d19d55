=================================
Nosean-CHEST release notes, 1.0
=================================

Release 1.0 of ``chest`` is commit d5e083e. Its RTL is the frozen RTL of commit 678e01f, and its
flow is route-08's with the clock-skew repair of the ECO (first run as route-11). The release run,
route-14, built it from a clean checkout of that commit with ``make signoff
SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS with every own check and planted fault as required
(run record ``route-14-release.rst``). Every figure below comes from that run unless another run is
named.


Delivered
=========

* The routed block as GDS, with its netlists, SPEF and the ``func`` and ``shift`` SDC, built by
  ``make views`` in ``build/views``.
* The abstract and the four timing models (late and early at SS and FF), committed in ``views/``
  and compared with the rebuilt ones by sign-off's ``rebuilt`` check.
* *Nosean-CHEST*, the specification, *Nosean-CHEST interface* and the integration notes, which
  give the pins, the clock insertion delay, the resets and the usage rule, the supply and the port
  timing.
* The reference model, the vectors and the self-checking testbench.


Targets and measured figures
============================

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - clock period at SS
     - 889 ps
     - setup +10.1 ps at SS, hold +5.9 ps at FF, in ``func`` and ``shift`` at SS, TT and FF
   * - weight cycles per field
     - at most 4,300
     - 4,190 (bench ``workload``)
   * - die area
     - at most 32,900 um2
     - 32,878.6 um2 (228.07 x 144.16 um)
   * - ``clk_bb`` skew
     - at most 80 ps
     - 70.7 ps at SS, 55.2 ps at FF
   * - flops behind clock gates
     - at least 85%
     - 98.1%
   * - SLVT share of cells
     - at most 25%
     - 0.4%
   * - static IR drop per rail
     - at most 2%
     - 1.38% VDD, 1.16% VSS
   * - workload power at TT
     - recorded
     - 78.7 mW
   * - coverage
     - 90% of lines and branches
     - 99.8% of lines, 99.3% of branches
   * - mutants caught
     - 26 of 30 and 14 of 20
     - 28 of 30 and 20 of 20

DRC, LVS, routing, equivalence, the RTL match, crossings and the gate-level runs are clean. Scan
shifts through all 16 chains with no mismatch.


Known weaknesses and the usage rule
===================================

* ``rst_cfg_n`` must not be asserted alone while a start is pending. A ``clk_cfg`` reset in that
  window can let the field run with the register defaults or a mix of written and default bits,
  and the block does not detect it. The recovery is to assert ``rst_bb_n`` with it and then write
  the configuration and the start again (*Nosean-CHEST interface*, Resets, Usage rule). The
  testbench run ``cfg_reset_start`` shows what zero-delay simulation can show, not the mix of bits.
* The clock skew is met by two threshold swaps of clock cells after routing. Its cause, far-pin
  clock buffers that the tree builder does not balance, stays in the tree stage (run record
  ``route-08-skew.rst``). Figures before route-11 read the routed skew without wire parasitics.
* Hold at FF is +5.9 ps on a path from ``thru_in_data``, timed against the port budget's minimum
  of 0, and +7.4 ps at worst between the block's own registers and macros.
* SRAM timing rests on the kit's typical view, derated by 10%. Figures through the SRAMs are
  estimates.
* The DRC deck ran on 69 of the die's 345 windows, as the sign-off command draws them.
* The early timing models are derived from the late ones by moving each output's clock-to-output
  down by its gap, not written by the timer.
* Two mutants survive and are argued equivalent, not proved (*Nosean-CHEST*, Verification).


Next change
===========

The next change is expected to fix the configuration crossing in the design, so that a
``clk_cfg`` reset while a start is pending can no longer give the field a configuration that was
not written, as its own change on the released database. A later change of the flow is expected
to let the tree builder balance the far clock pins, so that the skew no longer needs the ECO.
