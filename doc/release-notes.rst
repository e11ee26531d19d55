==========================
Nosean-CHEST release notes
==========================

These notes give the changes made since release 1.0 and the record of release 1.0 itself.


Changes since release 1.0
=========================

Three repairs change the RTL after release 1.0 (commit 95b71bc). Its layout, route-16, is signed
off: route-15's routed database (``make signoff`` from a clean checkout of 95b71bc) taken through
the ECO of commit 7498cfe, whose new step holds the ``clk_bb`` port registers within 40 ps of the
registers' mean clock arrival, gave SIGNOFF PASS with every own check and planted fault as
required (run records ``route-15-repaired-rtl.rst`` and ``route-16-port-registers.rst``). The
views in ``views/`` are route-16's. The figures in the section on release 1.0 below are release
1.0's.

* Layout. The die is 228.119 x 144.194 um (32,893 um2), since the floorplan follows the
  synthesized area, and the pins and supply straps moved with it (*Nosean-CHEST integration
  notes*, Pins). Chain 15 has 107 flops (16,479
  scan flops), the 26 more being the held configuration. Setup +10.1 ps at SS, hold +6.6 ps at
  FF, ``clk_bb`` skew 75.9 ps at SS, port registers within 36.1 ps of the mean at SS, static IR
  drop 1.44% on VDD and 1.84% on VSS, 78.7 mW at TT (route-16).

* Golay pair. The correlators, the model and the vectors now use the Ga128 and Gb128 of IEEE
  802.11ad-2012, which are A_7 and B_7 read backwards. Release 1.0 correlated with A_7 and B_7
  themselves, so its taps are wrong for a field from a standard transmitter.
* Held configuration. The register port keeps a copy of ``NOISE_START``, ``LOADING`` and
  ``FFT_SHIFT`` that loads when a start write is accepted and has no reset, and the sequencer
  samples that copy. A ``clk_cfg`` reset while a start is pending now gives no field or one field
  on the written configuration, so release 1.0's usage rule for that reset is withdrawn.
* Status crossing. ``busy`` and ``done`` cross as one two-bit state in which every change outside
  a ``clk_bb`` reset flips one bit, so a ``STATUS`` read at a field end or a start take shows the
  old or the new state, never a mix of the two.

The documents now also state the return wait, the front time, the order of capture and send, the end
of the return phase, the order of the weight writes, the acknowledge of a start on an idle block
and the effect of short reset pulses.


Release 1.0
===========

Release 1.0 of ``chest`` is commit d5e083e. Its RTL is the frozen RTL of commit 678e01f, and its
flow is route-08's with the clock-skew repair of the ECO (first run as route-11). The release run,
route-14, built it from a clean checkout of that commit with ``make signoff
SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS with every own check and planted fault as required
(run record ``route-14-release.rst``). Every figure in this section comes from that run unless
another run is named.

Delivered
---------

* The routed block as GDS, with its netlists, SPEF and the ``func`` and ``shift`` SDC, built by
  ``make views`` in ``build/views``.
* The abstract and the four timing models (late and early at SS and FF), committed in ``views/``
  and compared with the rebuilt ones by sign-off's ``rebuilt`` check.
* *Nosean-CHEST*, the specification, *Nosean-CHEST interface* and the integration notes, which
  give the pins, the clock insertion delay, the resets, the supply and the port timing.
* The reference model, the vectors and the self-checking testbench.

Targets and measured figures
----------------------------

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

Known weaknesses
----------------

* A ``clk_cfg`` reset while a start was pending could let the field run with the register defaults
  or a mix of written and default bits. Release 1.0's *Nosean-CHEST interface* kept a master out of
  that window by a usage rule, which the held configuration above withdraws.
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
-----------

A later change of the flow is expected to let the tree builder balance the far clock pins, so that
the skew no longer needs the ECO.
