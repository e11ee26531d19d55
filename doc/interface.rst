======================
Nosean-CHEST interface
======================

``chest`` has two clock domains. Capture, the FFT link, the equalizer port and the through-bus run
on ``clk_bb`` (889 ps). The register port runs on ``clk_cfg`` (5.0 ns), which is asynchronous to
``clk_bb``. Every output comes from a flop and every input goes straight to a flop, except the
clocks, the resets, the scan ports and ``fft_tx_ready``, which drives the control of the transmit
buffer directly. The through-bus is itself one register stage.

In this document, cycle n of a clock ends with a rising edge, and a signal "in cycle n" is its value
at that edge. A transfer on a valid/ready pair happens at an edge at which both are high. Outputs
change only just after a rising edge of their own clock.


Ports
=====

The budget is the delay outside the block, counted from the mean clock arrival at the block's
registers. Every input is driven by a BUFx4_ASAP7_75t_R and every output loads 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 5 5 8 9 9 48

   * - port
     - dir
     - width
     - clock
     - side, layer
     - budget
     - meaning
   * - ``clk_bb``
     - in
     - 1
     -
     - south, M5
     -
     - baseband clock, 889 ps in ``func``, 10 ns in ``shift``
   * - ``clk_cfg``
     - in
     - 1
     -
     - south, M5
     -
     - register-port clock, 5.0 ns in ``func``, 10 ns in ``shift``
   * - ``rst_bb_n``
     - in
     - 1
     - none
     - south, M5
     -
     - reset of the ``clk_bb`` domain, active low, asynchronous
   * - ``rst_cfg_n``
     - in
     - 1
     - none
     - south, M5
     -
     - reset of the ``clk_cfg`` domain, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - both
     - south, M5
     - 3.0 ns in ``shift``
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - both
     - south, M5
     - 3.0 ns in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - south, M5
     - 3.0 ns in ``shift``
     - chain outputs (low in the RTL, driven once the chains are stitched)
   * - ``cap_valid``
     - in
     - 1
     - ``clk_bb``
     - west, M4
     - 355 ps
     - capture beat valid
   * - ``cap_first``
     - in
     - 1
     - ``clk_bb``
     - west, M4
     - 355 ps
     - marks beat 0 of a field
   * - ``cap_data``
     - in
     - 64
     - ``clk_bb``
     - west, M4
     - 355 ps
     - two chips of each receive polarization, [31:0] polarization 0, [63:32] polarization 1
   * - ``cap_ready``
     - out
     - 1
     - ``clk_bb``
     - west, M4
     - 355 ps
     - high in the capture phase only
   * - ``fft_tx_valid``
     - out
     - 1
     - ``clk_bb``
     - north, M5
     - 400 ps
     - tap beat valid
   * - ``fft_tx_first``
     - out
     - 1
     - ``clk_bb``
     - north, M5
     - 400 ps
     - marks tap 0
   * - ``fft_tx_data``
     - out
     - 128
     - ``clk_bb``
     - north, M5
     - 400 ps
     - four tap responses at one tap
   * - ``fft_tx_ready``
     - in
     - 1
     - ``clk_bb``
     - north, M5
     - 400 ps
     - FFT takes the tap beat
   * - ``fft_flush``
     - out
     - 1
     - ``clk_bb``
     - north, M5
     - 400 ps
     - high while the ``clk_bb`` domain is in reset
   * - ``fft_rx_valid``
     - in
     - 1
     - ``clk_bb``
     - north, M5
     - 400 ps
     - bin beat valid
   * - ``fft_rx_first``
     - in
     - 1
     - ``clk_bb``
     - north, M5
     - 400 ps
     - marks bin 0
   * - ``fft_rx_data``
     - in
     - 128
     - ``clk_bb``
     - north, M5
     - 400 ps
     - four channel entries at one bin
   * - ``fft_rx_ready``
     - out
     - 1
     - ``clk_bb``
     - north, M5
     - 400 ps
     - block takes the bin beat
   * - ``thru_in_valid``
     - in
     - 1
     - ``clk_bb``
     - south, M5
     - 445 ps
     - through-bus valid from the LDPC decoder
   * - ``thru_in_data``
     - in
     - 256
     - ``clk_bb``
     - south, M5
     - 445 ps
     - through-bus data from the LDPC decoder
   * - ``thru_out_valid``
     - out
     - 1
     - ``clk_bb``
     - north, M5
     - 445 ps
     - through-bus valid to the MAC buffer
   * - ``thru_out_data``
     - out
     - 256
     - ``clk_bb``
     - north, M5
     - 445 ps
     - through-bus data to the MAC buffer
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - south, M5
     - 2.0 ns
     - register access request
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - south, M5
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - south, M5
     - 2.0 ns
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - south, M5
     - 2.0 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - south, M5
     - 2.0 ns
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - south, M5
     - 2.0 ns
     - read data
   * - ``eq_rd_req``
     - in
     - 1
     - ``clk_bb``
     - east, M4
     - 445 ps
     - weight read request
   * - ``eq_rd_addr``
     - in
     - 9
     - ``clk_bb``
     - east, M4
     - 445 ps
     - bin number, 0 to 511
   * - ``eq_rd_valid``
     - out
     - 1
     - ``clk_bb``
     - east, M4
     - 355 ps
     - weight word returned
   * - ``eq_rd_data``
     - out
     - 128
     - ``clk_bb``
     - east, M4
     - 355 ps
     - weight word of the requested bin
   * - ``eq_wt_valid``
     - out
     - 1
     - ``clk_bb``
     - east, M4
     - 355 ps
     - weights of the last field are complete

The resets have a ``set_max_delay`` of 0.889 ns to their synchronizers. The scan chains are stitched
per clock, so ``scan_in[i]`` and ``scan_out[i]`` belong to the clock of chain i.


Capture
=======

A capture beat carries chips 2m and 2m+1 of both receive polarizations, for beat m of the field.

.. list-table::
   :header-rows: 1

   * - ``cap_data`` bits
     - content
   * - [7:0], [15:8]
     - polarization 0, chip 2m, I and Q
   * - [23:16], [31:24]
     - polarization 0, chip 2m+1, I and Q
   * - [39:32], [47:40]
     - polarization 1, chip 2m, I and Q
   * - [55:48], [63:56]
     - polarization 1, chip 2m+1, I and Q

Every sample is 8-bit signed. Beats 0 to 511 hold repetition 0 and beats 512 to 1023 repetition 1.

* ``cap_ready`` is high only in the capture phase. It rises a few cycles after a start is taken
  (no fixed latency) and is never high in reset.
* In the capture phase every beat with ``cap_valid`` transfers. There is no back-pressure, and the
  source may leave gaps.
* Beats are accepted and discarded until one carries ``cap_first``. That beat is beat 0, and the
  next 1,023 transfers are beats 1 to 1023. ``cap_first`` on any of them is ignored, so a field is
  never realigned once it has begun.
* ``cap_ready`` falls after beat 1023. At most one more beat transfers, in the cycle right after
  beat 1023, and it is discarded.


FFT link
========

Both directions use the same 128-bit beat. Entry (p, t) is receive polarization p and transmit
polarization t, with I in the low half and Q in the high half of its 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - entry
   * - [15:0], [31:16]
     - (0, 0) I and Q
   * - [47:32], [63:48]
     - (0, 1) I and Q
   * - [79:64], [95:80]
     - (1, 0) I and Q
   * - [111:96], [127:112]
     - (1, 1) I and Q

Send
----

* A field sends 128 beats, tap 0 to tap 127 in order, with ``fft_tx_first`` on tap 0 only.
* Once ``fft_tx_valid`` is high, ``fft_tx_valid``, ``fft_tx_first`` and ``fft_tx_data`` hold until
  the beat transfers. Only a ``clk_bb`` reset drops a beat that has been offered.
* ``fft_tx_ready`` may change in any cycle. The block never waits for it before raising
  ``fft_tx_valid``.
* Beats may have gaps between them. At most one beat is read from the taps every second cycle.
* The first tap beat follows capture beat 1023.

Return
------

* ``fft_rx_ready`` is high only in the return phase, which starts at most 82 + 8 x ``FFT_SHIFT``
  cycles after tap 127 has transferred, stall cycles excluded, because it waits for the serial
  scaling of Rn. The FFT must therefore take all 128 taps of a frame before any of its bins is
  taken.
* The block takes one bin every 16 / ``LANES`` cycles on average, so ``fft_rx_ready`` can be low in
  any cycle of the phase. The FFT must hold ``fft_rx_valid``, ``fft_rx_first`` and ``fft_rx_data``
  until the beat transfers.
* Beats are accepted and discarded until one carries ``fft_rx_first``. That beat is bin 0, and the
  next 511 transfers are bins 1 to 511. ``fft_rx_first`` on any of them is ignored.
* ``fft_rx_ready`` is low from the cycle after bin 511 transfers until the return phase of the next
  field.

Flush
-----

``fft_flush`` comes from a flop and is high in every cycle in which the ``clk_bb`` domain is in
reset (timing under Resets). While it is high ``fft_tx_valid`` and ``fft_rx_ready`` are low, so no
beat moves in either direction. The FFT must then discard the frame of this block that is in
progress, every tap it has received and every bin it has not yet returned, and start a new frame at
the next beat with ``fft_tx_first``.


Equalizer port
==============

A request in cycle n (``eq_rd_req`` high, ``eq_rd_addr`` = bin b) returns the weight word of bin b
with ``eq_rd_valid`` high in cycle n+3, the fourth cycle counting the request.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - n
     - ``eq_rd_req`` and ``eq_rd_addr`` at the pins
   * - n+1
     - request register reads weight SRAM ``b[0]`` at word ``b[8:1]``, no weight write (stall cycle)
   * - n+2
     - SRAM word into the output register
   * - n+3
     - ``eq_rd_valid`` and ``eq_rd_data`` at the pins

* Requests may come in every cycle. Outside a ``clk_bb`` reset each request cycle gets exactly one
  ``eq_rd_valid`` cycle, in request order. ``eq_rd_data`` is defined only in a cycle with
  ``eq_rd_valid``.
* Cycle c is a stall cycle when ``eq_rd_req`` was high in cycle c-1 and ``fft_flush`` is low in
  cycle c. The pipeline does not advance in a stall cycle, whichever SRAM the request reads.
* ``eq_wt_valid`` is low from reset. It falls at the first weight write of a field and rises in the
  cycle after the 512th. It then stays high until the next field's first weight write or a
  ``clk_bb`` reset. Words are written in the order of bins 1, 2, ..., 511, 0.
* A request in cycle n with ``eq_wt_valid`` high in cycles n and n+1 returns the weight word of the
  last completed field.
* A request in cycle n gets its ``eq_rd_valid`` if and only if ``fft_flush`` is low in cycles n+1,
  n+2 and n+3.

Weight word
-----------

Row t (t = 0, 1) occupies bits [52t+51:52t]. Bits [127:104] are zero.

.. list-table::
   :header-rows: 1

   * - bits within row t
     - field
   * - [11:0]
     - ``w_t0`` I mantissa
   * - [23:12]
     - ``w_t0`` Q mantissa
   * - [35:24]
     - ``w_t1`` I mantissa
   * - [47:36]
     - ``w_t1`` Q mantissa
   * - [51:48]
     - ``exp_t``, unsigned

Mantissas are 12-bit signed, and ``w = mant * 2^-(exp_t + 13)``. The estimate of transmit stream t
is ``x_t = w_t0 y0 + w_t1 y1``, where ``y0`` and ``y1`` are the data bins of receive polarizations
0 and 1. A row whose stream gain was not positive has zero mantissas and exponent 15.


Through-bus
===========

* ``thru_out_valid`` in cycle n+1 equals ``thru_in_valid`` in cycle n, in every cycle.
* ``thru_out_data`` in cycle n+1 equals ``thru_in_data`` in cycle n when ``thru_in_valid`` was high
  in cycle n. Otherwise it holds its value.
* The stage has no reset and no ready. Neither reset affects it, and it never stalls.
* After power-up ``thru_out_valid`` is unknown until the first ``clk_bb`` edge, so the decoder must
  drive ``thru_in_valid`` low while it is in its own reset.


Register port
=============

The port uses a four-phase request and acknowledge on ``clk_cfg``.

#. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four
   until it sees ``cfg_ack`` high.
#. ``cfg_ack`` rises when the access is done. For a read, ``cfg_rdata`` holds the data while
   ``cfg_ack`` is high. For a write it is zero.
#. The master drops ``cfg_req``. ``cfg_ack`` falls once the port has seen ``cfg_req`` low.
#. The master raises ``cfg_req`` again only after it has seen ``cfg_ack`` low.

For every access except a start write, ``cfg_ack`` is high in the second cycle after the first cycle
in which ``cfg_req`` is high, and falls in the second cycle after ``cfg_req`` is first seen low. The
port serves one access at a time, so while a start write is held nothing else is served.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``CTRL``
     - W
     - [0] ``start``, write 1 to start a field, reads 0
     - 0
   * - 0x01
     - ``STATUS``
     - R
     - [0] ``busy``, [1] ``done``, [2] ``bb_in_reset``
     - 0
   * - 0x02
     - ``NOISE_START``
     - RW
     - [6:0], first tap of the noise estimate
     - 96
   * - 0x03
     - ``LOADING``
     - RW
     - [15:0], diagonal loading, ``delta = LOADING << 12``
     - 16
   * - 0x04
     - ``FFT_SHIFT``
     - RW
     - [2:0], the FFT's scaling, ``H = 2^-FFT_SHIFT * DFT``
     - 0
   * - 0x05
     - ``ID``
     - R
     - 0x4E43_0001
     - constant

* Unused bits read 0 and ignore writes. Other addresses read 0 and ignore writes, and are
  acknowledged as usual. A write of 0 to ``CTRL`` does nothing.
* A field uses the values that ``NOISE_START``, ``LOADING`` and ``FFT_SHIFT`` had when its start was
  written.
* ``busy`` is high from the start take until the field's last weight is written.
* ``done`` rises as ``busy`` falls at the end of a field. It falls when the next start is taken and
  in a ``clk_bb`` reset.
* ``bb_in_reset`` is high while the ``clk_bb`` domain is in reset.
* ``busy`` and ``done`` cross from ``clk_bb`` as one field state, a two-bit code in which every
  change outside a ``clk_bb`` reset flips one bit (idle 00, busy 01, done 11). Each code bit and
  ``bb_in_reset`` pass a two-flop synchronizer, and ``busy`` and ``done`` are decoded after them. A
  read therefore shows the ``clk_bb`` state of two to three ``clk_cfg`` cycles earlier. At a field
  end or a start take it shows the old or the new state, so a field end, or a take that follows a
  completed field, never reads as ``busy`` and ``done`` both low or both high.

Start
-----

A write of 1 to ``CTRL.start`` is held with ``cfg_ack`` low until the ``clk_bb`` domain has taken
the start. The domain takes it when it is idle and out of reset, and then samples the configuration.
A start written while a field runs is taken when the field ends, and one written while ``clk_bb`` is
in reset is taken when the reset ends. In both cases the register port is held until then. A start
written while the block is idle and out of reset gets ``cfg_ack`` in the sixth or seventh cycle
after the first cycle in which ``cfg_req`` is high. Once the start is acknowledged, a ``STATUS``
read shows ``busy`` high or, if the field has already ended, ``done`` high, unless a ``clk_bb``
reset has aborted the field in the meantime.


Resets
======

Edges below are counted from the first rising edge of the domain's clock after the reset pin
changes. Each count can be one edge later, depending on how the synchronizer resolves. A pulse of
any length, even one shorter than a clock cycle, has the full effect and the edge counts below.

``clk_bb`` domain
-----------------

* The outputs take their reset values at the third edge after ``rst_bb_n`` falls, and ``fft_flush``
  rises at the same edge. After ``rst_bb_n`` rises, ``fft_flush`` falls at the fifth edge, and the
  cycle in which it is first low is a normal cycle.
* While ``fft_flush`` is high, ``cap_ready``, ``fft_tx_valid``, ``fft_rx_ready``, ``eq_rd_valid``
  and ``eq_wt_valid`` are low.
* A running field is aborted and the sequencer returns to idle. The aborted field is never resumed.
  The weight SRAMs keep their contents but ``eq_wt_valid`` stays low until a later field completes.
* The configuration registers keep their values, and ``STATUS`` shows ``bb_in_reset`` high with
  ``busy`` and ``done`` low.
* A start that is pending or written during the reset is taken when the reset ends.
* The through-bus is unaffected.

``clk_cfg`` domain
------------------

* ``cfg_ack`` is low from the third edge after ``rst_cfg_n`` falls. The port serves accesses again
  from the fifth edge after ``rst_cfg_n`` rises.
* The registers return to their defaults and read back as such.
* A pending start is withdrawn without ``cfg_ack``. Either no field follows, or exactly one field
  follows on the configuration written before the start, never on the defaults or a mix of the
  two. ``STATUS.busy`` tells which.
* The port keeps a copy of ``NOISE_START``, ``LOADING`` and ``FFT_SHIFT`` that loads when the start
  write is accepted and has no reset, and the sequencer samples that copy when it takes the start.
  Because ``start_req`` passes a two-flop synchronizer, the ``clk_bb`` domain can still take the
  start in the two or three ``clk_bb`` cycles after the reset has cleared ``start_req``.
* A running field finishes with the configuration it started with.
* The master is expected to drop ``cfg_req`` in the same reset. A request still held after the reset
  is served as a new access.

Neither reset alone ever produces a start.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - equalizer read and weight write on the same weight SRAM in the same cycle
     - The read wins. The write waits because ``advance`` is low, and the cycle is a stall cycle.
       A registered request stalls the pipeline even when the write would go to the other SRAM.
   * - equalizer read during a field
     - Returns the old or the new word of that bin, never a mix of the two, and the order is free.
       The old word is guaranteed while ``eq_wt_valid`` is high in cycles n and n+1.
   * - equalizer read during a ``clk_bb`` reset
     - No ``eq_rd_valid``, by the ``fft_flush`` rule of the equalizer port.
   * - equalizer request and a beat on the FFT link in the same cycle
     - Independent. The link follows its own handshake, so a stall neither repeats nor drops a beat.
   * - register access during a field
     - Allowed. Writes change the registers at once, and the running field keeps its held
       configuration. The next start samples the new values.
   * - start written during a field
     - Held with ``cfg_ack`` low until the field ends, then taken and acknowledged.
   * - start written during a ``clk_bb`` reset
     - Held until the reset ends, then taken and acknowledged.
   * - ``clk_bb`` reset just after a start is taken
     - The field is aborted. The start is acknowledged once and is not taken again.
   * - ``clk_cfg`` reset while a start is held
     - The start is withdrawn without ``cfg_ack``. Either no field follows, or exactly one field
       follows on the configuration written before the start, never on the defaults or a mix (see
       Resets).
   * - ``STATUS`` read at the end of a field or at a start take
     - Returns the old or the new state, never a mix of the two. At a field end, and at a take that
       follows a completed field, it reads ``busy`` = 1 and ``done`` = 0 or ``busy`` = 0 and
       ``done`` = 1, never both low or both high.
   * - ``STATUS`` read during a ``clk_bb`` reset
     - Acknowledged as usual. It returns ``bb_in_reset`` = 1, ``busy`` = 0, ``done`` = 0 once the
       synchronizers have caught up. Within two to three ``clk_cfg`` cycles of the reset edges the
       bits can be mixed. ``bb_in_reset`` can show its old or new value apart from the other two,
       and a reset of a block that shows ``done`` changes both code bits at once, so a read can
       then also show ``busy`` = 1 with ``done`` = 0.
   * - any register access during a ``clk_cfg`` reset
     - Not acknowledged in reset. A request still held afterwards is served as a new access.
   * - through-bus beats across either reset
     - Unaffected. Every beat leaves exactly one cycle after it enters.
   * - FFT frames across a ``clk_bb`` reset
     - ``fft_flush`` makes the FFT drop the frame. The next frame starts at ``fft_tx_first`` and the
       return waits for its ``fft_rx_first``.
   * - capture beats across a ``clk_bb`` reset
     - ``cap_ready`` is low in reset. The next field's capture discards beats until ``cap_first``,
       so a source that carries on across the reset cannot misalign it.
