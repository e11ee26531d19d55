==============================
Nosean-CHEST integration notes
==============================

Nosean-CHEST is delivered as one flat hard macro, ``chest``, 228.119 x 144.194 um, with its pins on
M4 (east and west) and M5 (north and south) and its supply on M9 straps. These notes list what the
chip around it must provide, and the views it is timed and placed with. Port timing and protocols
are specified in *Nosean-CHEST interface*. Figures name the run that measured them. The block is
signed off on route-16's database (the RTL of commit 95b71bc, with the three repairs listed in
*Nosean-CHEST release notes*, Changes since release 1.0), and the committed views are route-16's.


Pins
====

The pins are on the block's edges as the abstract ``views/chest.lef`` gives them, each 0.024 um wide
on its track. Positions run from the south-west corner, along the edge (x on the north and south
edges, y on the east and west edges).

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - from, to (um)
   * - ``cap_valid``, ``cap_first``, ``cap_data[63:0]``, ``cap_ready``
     - west, M4
     - 47.5 to 96.6
   * - ``eq_rd_req``, ``eq_rd_addr[8:0]``, ``eq_rd_valid``, ``eq_wt_valid``, ``eq_rd_data[127:0]``
     - east, M4
     - 3.3 to 140.8
   * - ``fft_tx_valid``, ``fft_tx_first``, ``fft_tx_data[127:0]``, ``fft_tx_ready``
     - north, M5
     - 64.4 to 90.2
   * - ``thru_out_data[255:0]``, ``thru_out_valid``
     - north, M5
     - 101.7 to 126.3
   * - ``fft_rx_valid``, ``fft_rx_first``, ``fft_rx_data[127:0]``, ``fft_rx_ready``, ``fft_flush``
     - north, M5
     - 130.5 to 156.3
   * - ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``
     - south, M5
     - 57.9 to 95.5
   * - ``clk_bb``
     - south, M5
     - 99.2
   * - ``thru_in_data[255:0]``, ``thru_in_valid``
     - south, M5
     - 101.7 to 126.3
   * - ``rst_bb_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, M5
     - 130.6 to 146.2
   * - ``VDD``, ``VSS``
     - top, M9
     - 21 vertical straps each, 1.6 um wide, 2.151 to 142.029 in y

M1 to M8 are blocked over the whole block. M9 carries only the supply straps and is left open
between them.


Clocks
======

* ``clk_bb`` (889 ps) and ``clk_cfg`` (5.0 ns, asynchronous to ``clk_bb``) enter on the south edge.
  There is no divided or generated clock inside the block.
* The port budgets count from the mean clock arrival at the block's registers, so the chip clock
  must be balanced to that insertion delay, and sign-off holds every port register within 5% of
  the period of it. Sign-off measured the mean, with the SDC's BUFx4 driver on the clock pin, as
  follows (route-16); the port registers are those on paths from or to a data port:

  .. list-table::
     :header-rows: 1

     * - clock
       - port registers
       - SS
       - TT
       - FF
     * - ``clk_bb``
       - 772
       - 351.6 ps
       - 263.8 ps
       - 215.8 ps
     * - ``clk_cfg``
       - 44
       - 85.1 ps
       - 63.8 ps
       - 52.3 ps

* The ``clk_bb`` port registers lie within 36.1 ps of the mean at SS, 31.1 ps at TT and 29.1 ps at
  FF, against 44.45 ps (route-16).
* Over every register and SRAM clock pin, ``clk_bb`` arrives between 322.5 and 398.4 ps at SS
  (skew 75.9 ps) and between 191.8 and 246.9 ps at FF (skew 55.1 ps), on the same parasitics and
  driver as sign-off (``make flow-clock-check``, route-16). Run record ``route-08-skew.rst`` gives
  what set the skew before the ECO narrowed it.
* The Liberty models carry the latency in their clock-to-output arcs and setup and hold
  constraints. They were written without a driving cell on the clock pin, so the chip's own clock
  driver is added once, by the chip's timing.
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
* A ``clk_cfg`` reset while a start is pending withdraws the start without ``cfg_ack``. Either no
  field follows, or one field follows on the configuration written before the start, and
  ``STATUS.busy`` tells which (*Nosean-CHEST interface*, Resets).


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
  the wait for the serial scaling of Rn, the FFT's own latency and at most 4,300 cycles of return,
  stall cycles excluded.
* Poll ``busy`` for the end of a field. ``done`` stays high from the previous field until the next
  start is taken. The two bits cross as one state, so a read at the end of a field shows one of
  them high, never both or neither.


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
  with 107 (16,479 scan flops, route-15). Each flop's scan path goes from QN to the next SI, so a
  chain inverts at every stage and its output is the input delayed by its length, inverted when
  the length is odd.
* Sign-off covers ``func`` and ``shift``. There is no separate capture mode.


Power
=====

* VDD and VSS are the vertical M9 straps, 1.6 um wide, 21 of each net, one of each every 10.8 um
  with 5.4 um between them. M8 and M9 carry power only. The chip's grid should join every strap
  along its length, since the block's drop is measured with each strap fed over its whole pin.
* At the workload's power (78.7 mW at TT, route-16) the static drop from the M9 pins to the
  cells is 1.44% of VDD (10.1 mV, at the tap SRAM ``u_tap_ram_p1``) and 1.84% on VSS (12.9 mV, in
  the weight store's read registers at the east edge).
* The drops of the levels add. Where the chip budgets 2% per rail from its bumps to the cells,
  the chip's grid above the block may take 0.56% on VDD and 0.16% on VSS at most. Where the
  chip's budget is its own, the block's 1.44% and 1.84% must be added to the chip's drop at the
  block's straps.
* The analysis assumes 1.5 mW per fakeram_256x64, 2.5 mW per fakeram_256x128 and 1.0 mW per
  fakeregfile_128x64, because the kit's SRAM views carry no power.


Views
=====

The released abstract and timing models are committed in ``views/``, generated by ``make views``
from route-16's final database. Every ``make signoff`` builds all the views again in
``build/views``, and sign-off's ``rebuilt`` check requires the committed ones to agree with them
(route-16). The GDS, netlists, SPEF and SDC files are built by the same target and are not
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner, mode, parasitics
   * - abstract
     - ``chest.lef`` (committed)
     - pins on M4 and M5, supply pins on M9, M1 to M8 blocked over the whole block
   * - late timing models
     - ``chest_ss.lib``, ``chest_ff.lib`` (committed)
     - SS and FF, ``func``, extracted parasitics of the routed block, one corner a session; latest
       path to each output, largest setup and hold of each input; for setup at the chip
   * - early timing models
     - ``chest_ss_min.lib``, ``chest_ff_min.lib`` (committed)
     - as the late models, with each output's clock-to-output moved down to its earliest arrival;
       for hold at the chip
   * - layout
     - ``chest.gds``
     - final layout with fill
   * - netlists
     - ``chest.v``, ``chest_pg.v``
     - after scan stitching, routing and the ECO, without and with supply pins
   * - parasitics
     - ``chest.spef``
     - extracted from the routed block; one rule set serves every corner
   * - constraints
     - ``chest.sdc``, ``chest_shift.sdc``
     - ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held at 1), as the timer wrote
       them with the clock tree built, each naming its port budgets' reference register

The models are written from the ``func`` constraints without ``set_driving_cell``, because the
model writer would add the clock port's driving cell to every arc. They contain no derate and no
clock uncertainty, so the chip applies its own. Read both models at each corner, the late model
with ``read_liberty -max`` and the early model with ``read_liberty -min``. The early model is the
late model with each output's clock-to-output tables moved down by the gap between its latest and
earliest arrival at that corner, rise and fall apart, read without derates. The largest gap is
33.3 ps at SS and 19.5 ps at FF, both at ``cap_ready`` (route-16). Nine constant outputs have no
clock-to-output arc. The input constraints are the same in both models. ``make views`` checks that
the views read back, that both SDC files read on the netlist and hold ``scan_en`` at their mode's
value, and that the early models have the late models' arcs and no value later than them.
``make views-fault`` requires that check to fail on an early model made later by 5 ps.

There is no model for ``shift``. The chip times scan shift with the netlist, the SPEF and
``chest_shift.sdc``, or flat.


Port timing
===========

The port budgets are in *Nosean-CHEST interface*, Ports. Each is the delay outside the block,
counted from the mean clock arrival at the registers above, with a minimum of 0 on every input
and output. Every input is driven by a BUFx4_ASAP7_75t_R and every output loads 10 fF in the
block's analysis.

Hold from the ports rests on that minimum of 0. The smallest hold slacks of port-started paths in
``func`` are (route-16):

.. list-table::
   :header-rows: 1

   * - corner
     - hold slack
     - path
   * - SS
     - +7.7 ps
     - ``thru_in_valid`` to ``u_thru/thru_out_valid``
   * - TT
     - +16.5 ps
     - ``thru_in_valid`` to ``u_thru/thru_out_valid``
   * - FF
     - +7.2 ps
     - ``scan_in[15]`` to ``u_cfg/req_reg`` (scan-in pin); from a functional input +10.2 ps,
       ``cfg_wdata[2]`` to ``u_cfg/wdata_reg[2]``

These are after the 8 ps hold uncertainty. The through-bus valid is the tightest functional input
at SS and TT, and the through-bus data reach +12.0 ps at FF, so the decoder's ``thru_in_valid`` and
``thru_in_data`` must not change before the block's mean ``clk_bb`` arrival after each edge. At the
chip the margin is set by the real drivers and wires. Between the block's own registers and macros
the worst hold at FF is +6.6 ps in sign-off, from ``u_seq/return_start`` to the scan-in pin of
``u_lane[1].u_weight_lane/u_config/g_slice[0].slice_q[19]``.


Not checked
===========

* SRAM timing rests on the kit's typical view, derated by 10% in both directions. Every figure
  through an SRAM, in the block's models as well, is an estimate.
* The DRC deck ran on 69 of the die's 345 windows of 10 um, as the sign-off command draws them.
* No gate-level four-state simulation was run. The four-state check runs on the RTL.
* The block's timing inside a flat chip analysis was not run. Hold inside a block reads a few
  picoseconds worse there than alone, so the block's ECO takes its register and macro endpoints
  towards 10 ps of hold at FF. Four endpoints, all scan-in pins, stay between 6.6 and 8.6 ps on
  the flow's extraction (route-16), one of them (``u_cfg/req_reg``) on a port-started path.
