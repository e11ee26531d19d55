==============================
Nosean-CHEST integration notes
==============================

Nosean-CHEST is delivered as one flat hard macro, ``chest``, with its pins on M4 (east and west) and
M5 (north and south) and its supply on M9 straps. These notes list what the chip around it must
provide. Port timing and protocols are specified in *Nosean-CHEST interface*.


Clocks
======

* ``clk_bb`` (889 ps) and ``clk_cfg`` (5.0 ns, asynchronous to ``clk_bb``) enter on the south edge.
  There is no divided or generated clock inside the block.
* The port budgets count from the mean clock arrival at the block's registers. The chip clock must
  therefore be balanced to the block's insertion delay. Sign-off measured a mean arrival at the
  773 port registers of 354 ps at SS, 266 ps at TT and 218 ps at FF for ``clk_bb`` (route-06's
  sign-off run; 342, 257 and 211 ps on route-04), and 74 ps at SS, 55 ps at TT and 45 ps at FF at
  the 44 port registers of ``clk_cfg`` (route-04). The Liberty views carry the same latency in their arcs.
* In ``shift`` both clocks run at 10 ns.
* Both clocks must run while their reset is asserted and released, because every reset reaches the
  logic on clock edges.


Resets
======

* ``rst_bb_n`` and ``rst_cfg_n`` are asynchronous and active low, and either may be asserted alone
  at any time. There is no required order between them.
* Assertion reaches the ports at the third or fourth edge of the domain's clock. After release the
  domain works normally from the fifth or sixth edge. ``fft_flush`` shows the ``clk_bb`` reset at
  the ports.
* The register-port master should be reset with ``rst_cfg_n``. A request it still holds after the
  reset is served as a new access.


Capture source
==============

* Write the start before the field arrives. ``cap_ready`` is high only in the capture phase, and
  the block does not back-pressure within a field.
* Mark beat 0 of every field with ``cap_first``. Beats before it are discarded, so a source that
  streams continuously is fine.


FFT obligations
===============

The baseband FFT serves this block as one of its clients and must

* take the 128 tap beats of a frame as the first 128 points of a 512-point forward DFT with the rest
  zero, for each of the four responses in a beat,
* scale by ``2^-FFT_SHIFT`` with its own rounding and saturation to 16 bits, using the same value
  that is written to the block's ``FFT_SHIFT`` register,
* return bins 0 to 511 in order, with the beat layout of the send and ``fft_rx_first`` on bin 0,
* accept all 128 taps of a frame before any of its bins is taken, and accept gaps between tap
  beats,
* return nothing but the 512 bins of each frame,
* drop the frame in progress, every tap received and every bin not yet returned, while
  ``fft_flush`` is high, and start a new frame at the next ``fft_tx_first``.

``FFT_SHIFT`` must be large enough that the FFT's own saturation is not reached. A single tap of
full-scale 16,384 gives bins of 16,384 at shift 0, and a spread channel can sum to more.


Equalizer obligations
=====================

* Use the weights while ``eq_wt_valid`` is high. During a field a read returns the old or the new
  word of each bin.
* Apply row t as ``x_t = w_t0 y0 + w_t1 y1``, with ``w = mant * 2^-(exp_t + 13)``. Row t has unit
  gain on column t of the estimate H, which is ``128 * 2^-FFT_SHIFT`` times the 512-point DFT of
  the chip-spaced channel in capture units. The equalizer scales its result by the ratio of its own
  bin scale to that.
* Every request cycle stalls the weight pipeline for one cycle. The 4,300-cycle weight rate excludes
  these cycles, so heavy reading during the return phase lengthens the field.


Register port
=============

* Read ``STATUS.busy`` before writing a start. A start written during a field holds the port until
  the field ends, and one written while ``clk_bb`` is held in reset holds it until the reset ends.
  A field takes the capture time, about 2,100 cycles of correlation, at least 256 cycles of send,
  the FFT's own latency and at most 4,300 cycles of return, stall cycles excluded.
* Poll ``busy`` for the end of a field. ``done`` stays high from the previous field until the next
  start is taken.
* Never assert ``rst_cfg_n`` alone while a start is pending (from the write of ``CTRL.start``
  until its ``cfg_ack``). The reset returns the configuration registers to their defaults while
  ``clk_bb`` may be sampling them, so a field taken then can run with the defaults or a mix of
  written and default bits. Where such a reset cannot be avoided, assert ``rst_bb_n`` with it,
  then write the configuration and the start again (*Nosean-CHEST interface*, Resets, Usage rule).


Through-bus
===========

* The LDPC decoder's 256-bit output and valid pass to the MAC buffer with exactly one cycle of
  latency. The stage has no reset and never stalls, and neither reset of the block affects it.
* The decoder must drive ``thru_in_valid`` low while it is in its own reset, and the MAC buffer
  must use ``thru_out_data`` only with ``thru_out_valid``.
* The bus pins sit at mid-width, the inputs on the south edge directly below the outputs on the
  north edge. The chip routes must meet the 445 ps budget on both sides.
* The bus flops are on the scan chains, so the MAC buffer must ignore the bus in ``shift``.


Scan
====

* 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each on one clock. ``scan_en`` high selects shift
  and opens every clock gate.
* The reset synchronizers are off the chains. Hold ``rst_bb_n`` and ``rst_cfg_n`` high while
  shifting.
* Chains 0 to 14 are on ``clk_bb`` with 1,091 or 1,092 flops each, and chain 15 is on ``clk_cfg``
  with 81 (16,453 scan flops, route-02). Each flop's scan path goes from QN to the next SI, so a
  chain inverts at every stage and its output is the input delayed by its length, inverted when
  the length is odd.
* Sign-off covers ``func`` and ``shift``. There is no separate capture mode.


Power
=====

* VDD and VSS are the vertical M9 straps, 1.6 um wide, one of each net every 10.8 um with 5.4 um
  between them. M8 and M9 carry power only. The chip's grid should join every strap along its
  length, since the block's drop is measured with each strap fed over its whole pin.
* The specification's limit of 2% static IR drop per rail covers the drop from the block's M9
  pins to its cells. The drop in the chip grid above adds to it and must fit the chip's own share.
* The analysis assumes 1.5 mW per fakeram_256x64, 2.5 mW per fakeram_256x128 and 1.0 mW per
  fakeregfile_128x64.


Views
=====

``make views`` builds these views from the final routed database into ``build/views``. None is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``chest.gds``
     - final layout
   * - LEF
     - ``chest.lef``
     - abstract with pins on M4 and M5, supply pins on M9, the whole block obstructed on M1 to M8
   * - Liberty
     - ``chest_ss.lib``, ``chest_ff.lib``; ``chest_ss_min.lib``, ``chest_ff_min.lib``
     - timing models at SS and FF, each corner written in a session with only that corner loaded;
       the late models (latest paths) for setup and the early models (earliest clock-to-output)
       for hold
   * - netlist
     - ``chest.v``, ``chest_pg.v``
     - Verilog after scan stitching and routing, without and with supply pins
   * - SPEF
     - ``chest.spef``
     - parasitics extracted from the routed block (one rule set serves both corners)
   * - SDC
     - ``chest.sdc``
     - ``func`` constraints as the block was timed, with the clock tree built and ``scan_en`` low

The models are written from the ``func`` constraints without ``set_driving_cell``, because the
model writer would add the clock port's driving cell to every arc. They contain no derate and no
clock uncertainty, so the chip applies its own. The model writer keeps the latest path to each
output, which would hide hold misses at the chip: the early model of each corner is the late model
with each output's clock-to-output tables moved down by the gap between its latest and earliest
arrival at that corner (rise and fall apart, read without derates). Read both at each corner, the
late model with ``read_liberty -max`` and the early model with ``read_liberty -min``. In route-09
(``make signoff`` from a clean checkout of the signed-off flow, whose final DEF is route-08's) the
largest gap is 33.2 ps at SS and 18.7 ps at FF, both at ``cap_ready``, as in route-07; nine
constant outputs have no clock-to-output arc.
The input constraints are the same in both models: the writer keeps the largest setup and the
largest hold of each input. ``make views`` checks that both read cleanly, that the early model
has the late model's arcs and constraints and no value later than it, and ``make views-fault``
requires that check to fail on an early model made later by 5 ps. The ``shift`` constraints are
in ``constraints/chest_shift.sdc``.

The kit's SRAM Liberty is a typical view, derated by 10% in our analysis. Every timing figure that
passes through an SRAM, in the block's Liberty as well, is an estimate.
