==========================
Nosean-CHEST specification
==========================

Nosean-CHEST estimates the 2x2 channel of a dual-polarization 60 GHz single-carrier burst from its
channel-estimation field and turns it into per-bin MMSE weights for the equalizer. It is one flat
ASAP7 block, top module ``chest``, with eight SRAM macros and about 50,000 cells. The baseband clock
``clk_bb`` runs at 889 ps (1.125 GHz) at SS, 0.63 V, 100 C. The register port runs on its own
asynchronous clock ``clk_cfg`` (5.0 ns).

The ports, their protocols and the registers are specified in *Nosean-CHEST interface*. This document
gives the arithmetic, the architecture and the implementation plan. The Python reference model
(``model/chest_model.py``) is the executable form of the arithmetic below, and every weight word must
match it bit for bit.


Processing of a field
=====================

The engine handles one field at a time. A start written to the register port is taken by the
sequencer, which then holds ``NOISE_START``, ``LOADING`` and ``FFT_SHIFT`` for the whole field. The
sequencer has three phases: ``IDLE``, ``FRONT`` (capture, correlation, FFT send) and ``RETURN``.

#. **Capture.** 1,024 beats of two chips per receive polarization are written to four 256x64 SRAMs,
   one per polarization and repetition.
#. **Correlation.** Each receive polarization streams its 2,048 chips through a Golay correlator at
   one chip per cycle. Selected windows are rounded and accumulated into 128 taps for each transmit
   polarization, held in a 128x64 two-port register file per receive polarization.
#. **FFT send and noise.** The taps go to the baseband FFT as 128 beats. The same reads feed the
   noise estimator, which forms the 2x2 noise covariance Rn from the tail taps.
#. **Return and weights.** The FFT returns 512 bins. They are smoothed across bins, dealt to
   ``LANES`` weight lanes and written as one 128-bit word per bin into two 256x128 SRAMs, which the
   equalizer reads.

A field takes 1,024 capture beats at the source's rate, then 2,048 cycles of correlation plus the
correlator depth and at least 256 cycles of send, with tap 127 transferring 2,318 cycles after
capture beat 1023 when ``fft_tx_ready`` stays high and no stall occurs, then the wait for the serial
scaling of Rn, the FFT's own latency and at most 4,300 cycles of return, stall cycles excluded.


Numbers and rounding
====================

All values are signed two's complement unless stated. Complex values are handled as separate I and
Q parts. We use these operators throughout:

* ``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``rnd(x, 0) = x`` (round half up).
* ``satN(x)`` clamps ``x`` to ``[-2^(N-1), 2^(N-1) - 1]``.
* ``mag1(x) = x`` for ``x >= 0``, else ``-x - 1`` (the bitwise complement).
* ``bitlen(v)`` for ``v >= 0`` is the number of bits of ``v``, with ``bitlen(0) = 0``.

Every narrowing step below is given with its rounding and saturation. A sum that is shown to fit is
kept exact and never saturated.


Training field
==============

The Golay pair Ga, Gb (128 chips of +1 or -1) is the Ga128 and Gb128 of IEEE 802.11ad-2012. It is
built by the standard's recursion with delays ``D = 1, 8, 2, 4, 16, 32, 64`` and weights
``W = -1, -1, -1, -1, +1, -1, -1``, read backwards::

    A_0 = B_0 = delta(n)
    A_k(n) = W_k A_(k-1)(n) + B_(k-1)(n - D_k)
    B_k(n) = W_k A_(k-1)(n) - B_(k-1)(n - D_k)
    Ga(n) = A_7(128 - n),  Gb(n) = B_7(128 - n),  n = 1..128

Ga begins +1 +1 -1 -1 -1 -1 -1 -1 and Gb begins -1 -1 +1 +1 +1 +1 +1 +1. The sums below number the
chips from 0, so ``Ga[m] = Ga(m + 1)`` and ``Gb[m] = Gb(m + 1)`` for m = 0..127.

One repetition is 1,024 chips in eight segments of 128:

.. list-table::
   :header-rows: 1

   * - segment j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - sequence
     - -Gb
     - -Ga
     - +Gb
     - -Ga
     - -Gb
     - +Ga
     - -Gb
     - -Ga

Transmit polarization 0 sends two repetitions with cover (+1, +1) and transmit polarization 1 sends
them with cover (+1, -1), both at the same time. The receive front end has already removed the pi/2
rotation, so capture samples are plain I/Q. One field is 2,048 chips per receive polarization.


Capture
=======

Each capture beat carries chips 2m and 2m+1 of both receive polarizations as 8-bit I/Q (layout in
*Nosean-CHEST interface*, Capture). The 1,024 beats of a field are packed two to a word into the
capture SRAM of their polarization p and repetition r (``u_cap_ram_p{p}_r{r}``, fakeram_256x64).
Word w holds chips 4w to 4w+3 of the repetition, chip 4w+i in bits [16i+15:16i] with I in the low
byte. Beats 512r + 2w and 512r + 2w + 1 fill word w of repetition r.

The capture write side runs on its own valid/ready handshake and does not take ``advance``.


Correlation and taps
====================

Correlator
----------

Each receive polarization streams its 2,048 chips, repetition 0 then repetition 1, into its own
correlator at one chip per advancing cycle. For the window that starts at stream chip n the
correlator gives, for I and Q separately::

    Ca(n) = sum_{m=0..127} Ga[m] x(n + m)
    Cb(n) = sum_{m=0..127} Gb[m] x(n + m)

The correlator is the seven-stage efficient form. It delays the b branch and runs the recursion
above over the chips::

    a_0(n) = b_0(n) = x(n)
    a_k(n) = W_k a_(k-1)(n) + b_(k-1)(n - D_k)
    b_k(n) = W_k a_(k-1)(n) - b_(k-1)(n - D_k)

so that ``a_7`` and ``b_7`` give Ca and Cb of the window that ends at the current chip. A register
follows both branches after every second stage, and the sequencer allows for that latency. Stage k
is 8 + k bits wide. With 8-bit inputs ``|C| <= 16,328`` (Gb has 56 chips of +1 and 72 of -1), so
the 15 bits of the last stage hold every output. The outputs are rounded to 12 bits::

    ya(n) = sat12(rnd(Ca(n), 3)),   yb(n) = sat12(rnd(Cb(n), 3))

Contributing segments
---------------------

Only segments 1, 3, 4 and 6 of each repetition feed the taps:

.. list-table::
   :header-rows: 1

   * - segment j
     - correlator
     - sign
   * - 1
     - Ga
     - -1
   * - 3
     - Ga
     - -1
   * - 4
     - Gb
     - -1
   * - 6
     - Gb
     - -1

Two properties decide this set.

* The windows of segments 1 to 6 and the 127 chips of channel history before them lie inside their
  own repetition. The cover therefore separates the two transmit polarizations exactly, as long as
  both repetitions use the same segments.
* A tap window that is offset from its segment overlaps the next or the previous segment. The Ga
  windows of segments 1 and 3 are followed by segment 2 (+Gb) and segment 4 (-Gb), and preceded by
  segment 0 (-Gb) and segment 2 (+Gb), so their overlap terms cancel in pairs. The Gb windows of
  segments 4 and 6 cancel against segments 5 and 7 (+Ga, -Ga) and segments 3 and 5 (-Ga, +Ga) in
  the same way. What remains is twice the sum of the Ga and Gb autocorrelations, which is zero off
  the peak. Taking all of segments 1 to 6 breaks this balance. A single noiseless path at any tap
  from 0 to 127, from either transmit polarization, then leaves Golay sidelobes of up to 88 against
  a peak of 1,536.

Taps
----

For repetition r in {0, 1}, contributing segment j with correlator type and sign from the table, and
tap k in 0 to 127, the window start is ``n = 1024 r + 128 j + k`` and::

    T_p0(k) += sign_j * y_type(n)
    T_p1(k) += cover1(r) * sign_j * y_type(n),     cover1(0) = +1, cover1(1) = -1

``T_pt`` is the response from transmit polarization t at receive polarization p. The gain is
G = 2 x 4 x 128 = 1,024 chips and the rounding divides by 8, so a single path of gain h per chip
gives ``T = 128 h`` at its delay, before rounding.

Tap headroom
  ``|C| <= 16,384`` gives ``|y| <= 2,048``. Each tap has eight addends, so
  ``-16,384 <= T <= 16,376``. The 16-bit tap word never saturates.

Each receive polarization has a tap register file ``u_tap_ram_p{p}`` (fakeregfile_128x64). Word k
holds ``T_p0`` I in [15:0], ``T_p0`` Q in [31:16], ``T_p1`` I in [47:32] and ``T_p1`` Q in [63:48].
The accumulator reads word k on one port and writes it back on the other. The first addend of a
field (r = 0, j = 1) writes the word instead of adding, so the file needs no clearing. A tap recurs
only every 128 chips, so the read-modify-write loop has no hazard.


FFT send and noise estimate
===========================

Send
----

Both tap files are read at the same address k = 0 to 127, and each pair of words becomes one
128-bit beat with ``fft_tx_first`` on tap 0 (layout in *Nosean-CHEST interface*, FFT link). A read
is started at most every second cycle, and only when a registered credit count shows room in the
transmit buffer for every beat already in flight. ``fft_tx_ready`` can therefore stop the send at
any beat without loss. The transmit buffer and the output register follow the link handshake and do
not take ``advance``.

Noise sums
----------

The noise estimator sees every beat. For ``k >= NOISE_START`` it accumulates over both transmit
polarizations t::

    S00 += |T_0t(k)|^2
    S11 += |T_1t(k)|^2
    S01 += T_0t(k) * conj(T_1t(k))        (complex)

The sums are exact in 40-bit accumulators. The hardware forms them from squares only. With
``T_0t = a + jb`` and ``T_1t = c + jd``, four squaring units take ``a^2 + b^2``, ``c^2 + d^2``,
``(a + c)^2 + (b + d)^2`` and ``(b + c)^2 + (a - d)^2`` for one transmit polarization per cycle,
and the real and imaginary parts of S01 are recovered once at the end as ``(P - S00 - S11) / 2``,
which is exact. Each beat therefore takes two cycles, which sets the send to at most one beat every
second cycle.

Rn scaling
----------

With ``m = 128 - NOISE_START`` (1 to 128) and ``RECIP[m] = floor(65536 / m + 1/2)`` (17 bits,
``RECIP[1] = 65,536``), each entry of Rn is::

    r = sat34(rnd(S * RECIP[m], 7 + 2 * FFT_SHIFT))

for ``r00`` from S00, ``r11`` from S11 and the I and Q parts of ``r01`` from S01. Rn is held from
the end of the send until the next start.

The scaling puts Rn in the units of the returned bins. Let each chip carry noise of power
sigma^2. A tap adds eight windows of 128 chips and divides by 8, so a path h per chip gives
``(G/8) h`` and the noise power per tap is ``v = G sigma^2 / 64``, with G = 1,024. The tail taps
hold noise only, and ``S / (2m)`` estimates v (two transmit responses per tap). The equalizer's data
see noise sigma^2 against the channel h. On the scale of the taps that is ``(G/8)^2 sigma^2 = G v``.
The FFT scales amplitudes by ``F = 2^-FFT_SHIFT``, so::

    Rn = G F^2 S / (2m)

In hardware ``S * RECIP[m] / 2^7`` is ``S * 2^9 / m = G S / (2m)`` within rounding, and the further
``2 * FFT_SHIFT`` bits of shift apply F^2.

The loading is ``delta = LOADING << 12`` (up to 28 bits), added to both diagonal entries.


FFT return and smoothing
========================

The FFT returns bin b as ``H(b) = 2^-FFT_SHIFT * sum_{k=0..127} T(k) e^(-j 2 pi k b / 512)`` for each
of the four responses, with its own rounding and saturation to 16 bits. Frame alignment on
``fft_rx_first`` and the beat layout are given in *Nosean-CHEST interface*, FFT link.

Smoothing is circular over the 512 bins, per component::

    S(b) = rnd(H(b-1 mod 512) + 2 H(b) + H(b+1 mod 512), 2)

The result always fits 16 bits, so no saturation is needed. Smoothed bins leave in the order
1, 2, ..., 511, 0. Bin 0 goes last because it needs H(511), so H(0) and H(1) are kept until the end
of the frame. The smoother holds one bin of look-ahead. Smoothed bin number i in output order
(i = 0 to 511) goes to lane ``i mod LANES``.


Weight computation
==================

A lane takes one bin every 16 cycles in a modulo schedule on four to six pipelined multipliers,
with several bins in flight and a latency of at most 100 cycles. Per bin, ``h_pt`` is the smoothed
value for receive p and transmit t (16-bit I/Q), and Rn and delta are the field's values. A bin
needs 60 real products: 16 for A, 24 for G, 8 for beta, 4 for the reciprocals and 8 for the weights.

1. Covariance with loading (exact, 36 bits)::

       a00 = |h00|^2 + |h01|^2 + r00 + delta
       a11 = |h10|^2 + |h11|^2 + r11 + delta
       a01 = h00 conj(h10) + h01 conj(h11) + r01

2. Common normalization of A to 18 bits::

       sA  = max(0, bitlen(mag1(a00) | mag1(a11) | mag1(a01 I) | mag1(a01 Q)) - 17)
       a'  = sat18(rnd(a, sA))            for each of the four values

3. Adjugate (18 bits). A negated part is saturated, because +2^17 does not fit 18 bits::

       adj00 = a11'
       adj11 = a00'
       adj01 = (sat18(-a01' I), sat18(-a01' Q))
       adj10 = (sat18(-a01' I), a01' Q)

4. ``G = H^H adj`` (exact, 36 bits), row t for transmit t::

       g_t0 = conj(h_0t) adj00 + conj(h_1t) adj10
       g_t1 = conj(h_0t) adj01 + conj(h_1t) adj11

5. Row normalization, with the OR over the four reals of row t::

       sG_t = max(0, bitlen(OR of mag1(g_t reals)) - 17)
       g'_t = sat18(rnd(g_t, sG_t))

6. Stream gain (exact, 36 bits): ``beta_t = Re(g'_t0 h_0t + g'_t1 h_1t)``.

7. If ``beta_t <= 0`` the row has zero mantissas and exponent 15. Otherwise we form the
   reciprocal from a 128-entry table and one Newton step::

       nb   = bitlen(beta_t)
       mb   = beta_t >> (nb - 18)   if nb >= 18,  else beta_t << (18 - nb)     (2^17 <= mb < 2^18)
       idx  = (mb >> 10) & 127
       T0   = RTAB[idx] = floor(2^16 / (1 + (idx + 0.5) / 128) + 1/2)          (17 bits unsigned)
       p    = mb * T0                                                          (35 bits)
       e    = 2^34 - p
       e'   = rnd(e, 16)                                                       (19 bits unsigned)
       r1   = T0 * e'                                                          (36 bits)
       q    = min(rnd(r1, 15), 2^18 - 1)                                       (18 bits unsigned)

   Then ``1 / beta_t`` is ``q * 2^(-17 - nb)``. Over every mb, q lies within 5 LSB of
   ``2^35 / mb``.

8. Unbiased row (exact, 37 bits): ``P_t = g'_t * q`` for the four reals.

9. Output scaling::

       sP    = max(0, bitlen(OR of mag1(P_t reals)) - 11)
       e_raw = nb + 4 - sP
       exp_t = min(max(e_raw, 0), 15)
       S     = nb + 4 - exp_t                                                  (always >= 0)
       mant  = sat12(rnd(P_t, S))                                              for each real

   The weight is ``w = mant * 2^-(exp_t + 13)``. The normalizations sA and sG_t cancel in
   ``g'_t / beta_t``, so no further correction is needed. An exponent clamped at 15 loses low bits of
   a very small row, and one clamped at 0 saturates the mantissas of a very large one.

10. The two rows are packed into one weight word (layout in *Nosean-CHEST interface*, Equalizer
    port). Row t applied to the data bins ``y = (y0, y1)`` gives ``x_t = w_t0 y0 + w_t1 y1`` with
    unit gain on stream t.

Bin b is written to weight SRAM ``u_wt_ram_even`` or ``u_wt_ram_odd`` by ``b[0]``, at word
``b[8:1]``.


Rate
====

The requirement is that all 512 weight words are written within 4,300 cycles of the first returned
bin, stall cycles excluded. Lane l starts a bin when the smoother's slot counter (0 to 15, stepped by
``advance``) equals ``OFFSET_l = l * floor(16 / LANES)``, which is 0 and 8 for two lanes and 0, 5
and 10 for three. The last of the 512 bins therefore enters a lane 511 x 16 / LANES cycles after the
first, and the rest of the figure is pipeline depth.

.. list-table:: Weight-cycle budget, two lanes
   :header-rows: 1

   * - item
     - cycles
   * - 511 lane starts at one every 8 cycles
     - 4,088
   * - bin 0 to the first lane start (return register and skid 2, bins 0 to 2 for S(1) 3,
       smoothing and dispatch 2, wait for the lane slot up to 15)
     - 22
   * - lane latency
     - 100
   * - write register, SRAM write and ``eq_wt_valid``
     - 3
   * - total
     - 4,213

This budget leaves 87 cycles of margin against 4,300, and the workload run measures the actual
figure (see Verification). Three lanes need about 2,850 cycles. One lane needs
8,176 cycles for the starts alone, so ``LANES = 1`` cannot meet the rate and only 2 or 3 are
candidates.


Pipeline advance
================

Every pipeline register and clock gate from the capture SRAM read to the weight SRAM write takes one
enable, ``advance``. It is low in a cycle in which

* the registered equalizer request is high, because the equalizer wins the weight SRAM in the cycle
  it asks and a pending write must wait, or
* the smoothing stage needs the next bin and the FFT return holds none.

A stall cycle is a cycle in which the registered equalizer request is high, whether or not a write
was due. This keeps the count visible at the ports (*Nosean-CHEST interface*, Equalizer port).

``advance`` is a two-level function of three flops placed at the centre of the block: the
equalizer request register, the return-holding flag and the smoothing-needs-bin flag. The weight
store has its own copy of the request register at the east edge to drive the SRAM controls. The
FFT link registers (transmit buffer, output register, return register and skid, ``fft_rx_ready``)
and the capture write side follow their own handshakes and do not take ``advance``, so a stall
never sends a beat twice or drops one.

Every SRAM read port on the pipeline has a hold register. The kit's macro model drives X in a cycle
without a read, so a word that returns in a stall cycle is caught there and used when ``advance``
rises again.

Rn, delta and the slot selects reach every multiplier of both lanes, which sit across the block
from the estimator. Rn and delta are constant through the return phase, so each lane loads its own
copy when the phase begins. Each lane decodes its selects from its own slot counter, stepped by
``advance`` and reset at the start of the return phase, so no select net crosses the block. An
assertion checks that every lane's counter keeps its offset from the smoother's.

Advance timing budget
---------------------

A clock gate samples its enable against its own clock, which arrives earlier than the clock of its
flops by the delay of the gated branch. At SS the enable therefore has:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 889
   * - setup uncertainty
     - -27
   * - OCV, 5% of the period
     - -44
   * - gated branch (ICG and one buffer level)
     - -70
   * - ICGx1 enable setup
     - -57
   * - left for clock-to-Q, two gates and the buffer tree
     - 691

The tree fans out from the centre to a few hundred gate enables and the pipeline's SRAM controls,
at most about 105 um away (half the block width). We expect about 300 ps (estimate). Each gate
serves at most 32 flops placed around it, which keeps its branch to about one buffer level.


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty
     - domain
   * - ``clk_bb``
     - 0.889 ns
     - 27 ps setup, 8 ps hold
     - everything except the register port
   * - ``clk_cfg``
     - 5.0 ns, asynchronous to ``clk_bb``
     - 27 ps setup, 8 ps hold
     - register port, configuration registers, status synchronizers

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1 and both clock
ports run at 10 ns.

Reset structure
---------------

``rst_bb_n`` and ``rst_cfg_n`` are active-low asynchronous inputs. In each domain the pin passes a
reset synchronizer (wrapper ``reset_sync``, two flops with asynchronous assertion and synchronous
release) and then two plain flops without asynchronous reset. The output of the second plain flop is
the domain's reset, and every other flop in the domain uses it synchronously. Assertion and release
both reach the logic on a clock edge, so no flop or output port can see the reset a cycle apart from
another. The domain reset rises at the second or third clock edge after the pin falls and drops at
the fourth or fifth edge after it rises. The two synchronizer flops are the only flops with an
asynchronous reset, and they stay off the scan chains.

What a reset of one domain alone does at the ports is specified in *Nosean-CHEST interface*,
Resets. In short, a ``clk_bb`` reset aborts the field and holds every transfer port idle with
``fft_flush`` high, while the registers keep their values and the through-bus carries on. A
``clk_cfg`` reset restores the register defaults and withdraws a pending start, after which no field
or one field on the configuration written before the start follows. A running field finishes with
the configuration it started with. Neither reset alone produces a start.

Start handshake
---------------

The start crosses into ``clk_bb`` as a level request held across the crossing (four-phase).

* A write of 1 to ``CTRL.start`` copies ``NOISE_START``, ``LOADING`` and ``FFT_SHIFT`` into a held
  copy in the register port, raises ``start_req`` in ``clk_cfg`` and holds the access (``cfg_ack``
  low).
* The sequencer sees ``start_req`` through a synchronizer. It takes the start only when it is idle
  and out of reset. It then samples the held copy and raises ``start_ack``.
* The register port sees ``start_ack`` through a synchronizer, gives ``cfg_ack`` and drops
  ``start_req``. The sequencer drops ``start_ack`` when it sees ``start_req`` low.
* A new start request waits until the register port sees ``start_ack`` low.

``start_ack`` follows ``start_req`` even while ``clk_bb`` is in reset, so a start taken just before a
reset is acknowledged once and never taken a second time.

The held copy loads when the start write is accepted, before ``start_req`` rises, and has no reset.
It is therefore stable from before the request until ``clk_bb`` has taken it. A ``clk_cfg`` reset
clears ``start_req`` and the registers, but the synchronizer can still show the request to an idle
sequencer for two or three ``clk_bb`` cycles. A take in that window samples the copy and so gets the
written configuration, never the defaults or a mix of the two.

Crossings
---------

* ``clk_cfg`` to ``clk_bb``: ``start_req`` through a two-flop synchronizer (wrapper ``sync_2ff``),
  and the held copy of ``NOISE_START``, ``LOADING`` and ``FFT_SHIFT`` as held data sampled on the
  start take.
* ``clk_bb`` to ``clk_cfg``: ``start_ack``, ``bb_in_reset`` and the two bits of the field state,
  each through its own ``sync_2ff``. The sequencer keeps the field state as a two-bit code in which
  every change outside a ``clk_bb`` reset flips one bit (idle 00, busy 01, done 11), and
  ``cfg_port`` decodes ``busy`` and ``done`` after the synchronizers. A ``STATUS`` read at a field
  end or a take therefore shows the old or the new state. A field end, or a take that follows a
  completed field, never reads as (``busy``, ``done``) = (0, 0) or (1, 1). Only a ``clk_bb`` reset
  of the done state changes both bits at once, so mixed bits appear only at reset edges.
* Every crossing and asynchronous input has ``set_max_delay`` of 0.889 ns with
  ``-ignore_clock_latency`` and a ``set_false_path -hold``, each with a written reason in the
  constraints.


Memories
========

.. list-table::
   :header-rows: 1

   * - use
     - instances
     - wrapper
     - macro
     - size (um)
   * - capture, per polarization and repetition
     - ``u_cap_ram_p{0,1}_r{0,1}``
     - ``sram_256x64``
     - fakeram_256x64
     - 16.72 x 42.0
   * - taps, per receive polarization
     - ``u_tap_ram_p{0,1}``
     - ``regfile_128x64``
     - fakeregfile_128x64
     - 8.36 x 33.6
   * - weights, even and odd bins
     - ``u_wt_ram_{even,odd}``
     - ``sram_256x128``
     - fakeram_256x128
     - 16.72 x 84.0

The macros cover 6,180 um2. Each has its signal pins on one long edge on M4 and blocks M1 to M4
only, so M5 to M7 pass over it. Every tap write is a full word, so the register files' write mask is
tied high. The kit gives a typical Liberty view only. We derate it by 10%, and every figure that
rests on it is an estimate.

Hold at SRAM inputs
  The macro needs 50 ps of hold, 55 ps derated, plus 8 ps of hold uncertainty, so about 63 ps at
  FF. A flop's clock-to-Q at FF is about 35 to 50 ps, so each input needs about 15 to 30 ps of hold
  buffering, more where the macro clock arrives late. About 680 macro inputs switch (capture
  4 x 74, taps 2 x 80, weights 2 x 114), since the write mask of the register files and the top 24
  data bits of the weight SRAMs are tied. We keep room for the buffers in the macro channels, and
  their count is taken from the first routed run.

Hold in the delay lines
  In the correlator delay lines one flop feeds the next directly, with about 17 ps of hold margin at
  FF. Their clock gates are grouped by bit, so one gate clocks the same bit of up to 32 consecutive
  stages and only one hop in 32 crosses between branches.


Floorplan
=========

Outline
-------

The core is a rectangle of 1.6:1 with the long sides north and south, at a starting utilization of
54% (standard cells and macros over the core). Scan flops are 0.36 um2 and the logic between them is
0.05 to 0.2 um2 per cell. With about 30% of the cells being flops, 50,000 cells take about
8,600 um2. Adding 6,180 um2 of macros and dividing by 0.54 gives 27,300 um2, or about 210 x 130 um.
The outline is set from the first synthesis by the same rule.

Regions
-------

Data flows from the west edge to the east edge, with the FFT exchange on the north edge.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south-west and north-west corners
     - capture SRAM pairs, polarization 0 south and polarization 1 north, each pair around a 16 um
       channel that holds its write packer and read registers
   * - west edge, middle
     - capture pins and input registers
   * - west-centre
     - the two correlators, each beside its capture pair
   * - north-centre, west of the bus column
     - tap register-file pair around the accumulators' read-modify-write registers, ``fft_tx_*``
       pins above, noise estimator below
   * - mid-width, full height
     - through-bus column, with its register bank at mid-height
   * - north, east of the bus column
     - ``fft_rx_*`` pins, return register, smoothing
   * - east-centre
     - weight lanes, lane 0 south and lane 1 north
   * - east edge
     - weight SRAM pair around a channel with the write and read registers, ``eq_*`` pins beside it
   * - centre
     - the ``advance`` source flops

Every macro stands with its long edge north-south. In a pair the western macro is mirrored (MY) so
that both pin edges face the channel between them. The capture and weight SRAMs sit flush with the
core edge, so no short rows lie beside them. Macro halos and channels get soft blockages and the bus
column a partial one. Signals route on M2 to M7.

Pins per edge
-------------

North and south pins are on M5 and can sit above a macro. East and west pins are on M4 and must
avoid the macros that are flush with that edge. The length needed below assumes a spacing of four
tracks (0.192 um).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - needed (um)
     - available (um)
   * - north
     - M5
     - 520 (FFT link 263, through-bus out 257)
     - 100
     - 210
   * - south
     - M5
     - 369 (through-bus in 257, register port 75, clocks, resets and scan 37)
     - 71
     - 210
   * - west
     - M4
     - 67
     - 13
     - 46 (130 less two capture macros of 42)
   * - east
     - M4
     - 140
     - 27
     - 46 (130 less a weight macro of 84)

Through-bus column
  The bus must have exactly one cycle of latency with a 445 ps budget outside the block on both
  sides. Its 257 flops sit at mid-height in the column, with the pins straight above and below. Each
  half has ``889 - 445 - 27 = 417 ps`` for about 65 um of wire.


Power grid
==========

VDD and VSS run on M1 and M2 rails under the standard-cell rows, on vertical M5 and M7 straps and
horizontal M6 straps, and on wide M8 and M9 straps that carry power only. The M9 straps are the
block's supply pins. A ring on M6 and M7 in the core margin feeds the rows along the core edges,
and each SRAM gets M5 straps over its M4 supply bars.

The straps are set in ``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - row pitch
   * - M5
     - vertical straps
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.576
     - 10.8
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal, VDD and VSS 5.4 um apart
     - 1.6
     - 10.8
   * - M9
     - vertical, VDD and VSS 5.4 um apart, supply pins
     - 1.6
     - 10.8
   * - M6 and M7 ring
     - around the core, 0.2 um outside it
     - 0.576 and 0.544
     - one pair
   * - M5 over each SRAM
     - macro straps onto the M4 supply bars
     - 0.12
     - 2.16

The sizes follow from the drop budget of 14 mV (2% of 0.7 V). The workload draws 78.4 mW at TT
(sign-off run signoff-01, with the SRAM powers below), about 112 mA, or 0.42 mA for each
10.8 um square of the core. The sheet resistances are 0.46 ohm/sq on M5, 0.38 on M6 and 0.40 on
M7 to M9, and a via cut from M4 up has 6 to 12 ohm. Per level, with each segment fed from both
ends:

* An M5 strap of 0.12 um has 3.9 ohm/um. At a 10.8 um pitch a segment between two M6 straps
  carries 0.42 mA and drops about 2.2 mV. At 5.4 um each strap carries half, about 1.1 mV.
* An M6 segment fed by M7 straps 21.6 um apart drops about 3 mV at 0.288 um. With M7 every
  10.8 um and a width of 0.576 um it drops under 1 mV.
* An M7 segment fed by M8 straps 21.6 um apart drops about 3.3 mV. With M8 every 10.8 um, under
  1 mV.
* M8 and M9 are fed along their full length from the chip's grid and add little.

The first grid (M5 every 10.8 um, M6 of 0.288 um, M7, M8 and M9 every 21.6 um, no ring) summed to
8 to 15 mV in the rows and 28 to 32 mV near the tap SRAMs and the north edge, where the last M6
strap lies 9 um inside the core. Sign-off measured 4.6% on VDD and 4.0% on VSS on that grid (run
record route-02). On the grid above sign-off measured 9.7 mV on VDD and 8.9 mV on VSS, 1.38% and
1.27% (run record route-03). The grid above costs 4.4% of M5, 10.7% of M6 and 10.1% of M7. Via arrays
between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 of 0.114 um.

Static IR drop must stay within 2% per rail at the workload's power, with 1.5 mW per
fakeram_256x64, 2.5 mW per fakeram_256x128 and 1.0 mW per fakeregfile_128x64 (13 mW for the eight
macros).


Clock tree and thresholds
=========================

The ``clk_bb`` tree starts at its south pin, routes on M5 and above and treats the clock gates as
branch points. The SRAM clock pins join the register tree. Skew must be at most 80 ps, and at least
85% of the ``clk_bb`` flops must sit behind a clock gate. Every gate is the wrapper ``clock_gate``
(ICGx1, test enable from ``scan_en``) and clocks at most 32 flops. Where a gate would serve fewer
than about eight flops, ``advance`` is used as a flop enable instead.

After the tree is built, every register or clock-gate clock pin farther than 30 um from the driver
of its leaf net gets a clock buffer of its own, shared with the other far pins within 30 um of it.
On route-03 two such pins, 37 and 46 um from their leaf buffer, had 110 ps of slew at TT, against a
limit of 60 ps. The tree builder does not balance these buffers, and on route-08 two pins behind
them set the skew at 91.8 ps at SS, so the stage after routing narrows it again (below).

Flops and the tree use LVT, RVT recovers leakage off the critical paths, and SLVT stays at or below
25% of the cells.


Scan
====

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. The RTL declares the ports and ties the
outputs low. The flow swaps in scan flops after floorplan and stitches the chains by location after
global placement. ``scan_en`` drives the test enable of every clock gate, so every flop shifts. The
reset synchronizers stay off the chains, no chain changes clock, and none ends on the first stage of
a synchronizer. The flow's port buffering leaves the scan outputs unbuffered, since a tie cell
drives them until stitching, so the stitching gives each scan output a buffer of its own beside its
pin.


Closure after routing
=====================

The routed block is extracted with the platform's rules and the platform's via resistances, which
the rules lack; without them the clock's insertion delay at SS read 80 ps short of sign-off's
extraction on route-03. On that extraction a scripted stage (``flow/eco.tcl``, run by
``make flow-detail-route`` after the router) narrows the ``clk_bb`` skew to 76 ps at SS, then mends
setup at SS with a 10 ps margin and hold at FF with a 5 ps margin, by threshold swaps alone: a cell
takes the same cell of another flavour (R, L, SL), whose layout differs only in its implant layers,
so no cell moves and no wire changes. For the skew, the clock cells ahead of the latest pin go one
flavour faster, or those ahead of the earliest pin one flavour slower, whichever narrows the spread
most, as long as setup keeps its margin and the clock pins stay under the clock slew bound; the
hold swaps of capture clock cells must then keep the spread within that bound. The port budgets
count from the mean ``clk_bb`` arrival at the registers, and the specification holds every register
on a path from or to a data port within 5% of the period (44.45 ps) of that mean at each corner; so
while such a register lies more than 40 ps from the mean at SS or FF, the nearest clock cell ahead
of it whose swap narrows the deviation goes one flavour faster (the register is late) or slower (it
is early), under the same guards and the hold margin. A port register is one whose worst setup or
hold path starts at a data port, or which starts the worst path to an output; the hold swaps of
capture clock cells must not widen that deviation either. The
driver of a net with an input over 97% of the Liberty's 320 ps slew limit at SS goes one flavour
faster first. A hold swap is kept only if setup keeps its margin, and it never slows such a
driver again. For hold, the swaps may make the capture clock's
cells from the register's own clock gate down faster, which moves only that gate's group. The
swaps are written to a file and applied in a session of their own to the router's database.

A block's hold reads a few picoseconds worse in flat timing at the chip than alone, because the
chip's clock port and tree drive it differently, so the same stage then takes every register and
macro endpoint on to 10 ps of hold at FF on its own extraction. It uses only swaps to a slower
flavour, on the path's data cells (the launching register among them) and on the capturing
register, so that data paths only grow longer, and leaves the clock tree's cells as built; a
register's slower flavour has a slightly lighter clock pin (0.520 fF in R against 0.540 fF in L for
SDFHx1 at FF), which moves its leaf's arrivals by a fraction of a picosecond. A swap is kept only if setup keeps its margin and the pins the cell drives stay under the
slew bound; an endpoint that no such swap helps is listed in the stage's log.

Anything that needs new cells or wires (a buffer on a scan port, a clock buffer for far clock
pins) is reported by the stage and mended upstream, at stitching and after the tree, because the
detailed router could not route a changed block incrementally: its first pass reported about
968,000 violations a third of the way through, with the kept wires of every other net.


Targets
=======

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - ``clk_bb`` period at SS, 0.63 V, 100 C
     - 889 ps
   * - setup and hold
     - met in ``func`` and ``shift`` at SS and FF, with OCV
   * - weight cycles, first returned bin to last weight write, stall cycles excluded
     - at most 4,300
   * - ``clk_bb`` skew
     - at most 80 ps
   * - ``clk_bb`` flops behind clock gates
     - at least 85%
   * - SLVT cells
     - at most 25%
   * - static IR drop per rail
     - at most 2%
   * - starting utilization, aspect
     - 54%, 1.6:1
   * - signal layers
     - M1 to M7, M8 and M9 power only


Sizing
======

``LANES`` (1 to 3, default 2) is a parameter of ``chest``. It is set to the value whose cell count
lies nearest 50,000. Only 2 and 3 meet the rate (see Rate).

The first synthesis of the whole block (ORFS with hierarchy kept, ``LANES`` = 2, the platform's
adder mapping) gave 68,974 cells. One lane alone synthesized to 14,300 cells, so ``LANES`` = 3 would
give about 83,000. We therefore keep ``LANES`` = 2, which is the value nearest 50,000 and also the
smallest that meets the rate. The block is about 40% larger than the architecture plan's estimate,
mainly because the noise estimator's pipelined products and the lanes' 18- and 19-bit multipliers
are larger than planned. The count stays within the sign-off ceiling of 100,000 cells.

With the platform's adder mapping turned off and the noise estimator built from squares (see the
run records), the netlist that is placed has 16,470 flops (4 of them the reset-synchronizer flops)
and 628 clock gates. Cells per unit after placement, with the repair buffers of placement:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_front`` (capture, correlators, taps, send, noise)
     - 29,703
     - 5,656
   * - of which the noise estimator ``u_front/u_noise``
     - 12,252
     - 1,640
   * - of which each correlator with its tap accumulator ``u_front/g_pol[p]``
     - 7,782 and 7,677
     - 1,835 and 1,824
   * - ``u_lane[0]``, ``u_lane[1]``
     - 16,405 and 16,389
     - 2,526 and 2,525
   * - ``u_smooth``
     - 3,220
     - 523
   * - ``u_wstore``
     - 1,085
     - 165
   * - ``u_return``
     - 590
     - 118
   * - ``u_thru``
     - 523
     - 115
   * - ``u_cfg``, ``u_seq``, ``u_advance``, reset pipelines and start synchronizer
     - 307, 87, 14, 18 and 4
     - 49, 16, 2, 4 and 1
   * - top level (port buffers)
     - 1,741
     - 150
   * - total
     - 70,086
     - 11,849

The outline follows from the same rule as above: 11,849 um2 of cells, 138 um2 of taps and 6,180 um2
of macros at 54% before the scan swap give a core of 223.72 x 139.59 um (die 228.07 x 144.16 um).
After the scan swap and placement the utilization is 58.2%. These figures come from run place-03
in ``runs/``.


Verification
============

The reference model is the executable form of this document. Its own tests check the pair against
the standard's Ga128 and Gb128, the efficient correlator against the direct sums, the zero sidelobes
of segments 1, 3, 4 and 6 (and the failure of segments 1 to 6), and the weights against floating
point. It generates the vectors of every case in ``tests/cases``.

The self-checking testbench ``chest_tb`` is written from this document and the interface
specification. For every field that completes it checks the 128 taps sent to the FFT and the 512
weight words bit-exactly against the model, and Rn through the weights.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - three whole fields back to back (``multipath_a`` to ``multipath_c``) with random equalizer
       reads, an FFT model that never starves the return, reports the weight cycles
   * - ``resets_front`` (seeds 1 and 2)
     - ``clk_bb`` reset in capture while the source keeps offering its beat, and in the send, each
       followed by a clean field started in the first cycles after the reset
   * - ``resets_back`` (seeds 1 and 3)
     - ``clk_bb`` reset between tap 127 and bin 0, in the return with a start pending, and while
       idle with valid weights, each followed by a clean field; beats without ``fft_rx_first``
       ahead of bin 0
   * - ``start_in_reset``
     - start written while ``clk_bb`` is held in reset, a pending start withdrawn by a ``clk_cfg``
       reset, a ``clk_cfg`` reset during a field with a register read at its release
   * - ``traffic``
     - register reads and writes during a field, a late ``cap_first`` that must be ignored, starts
       written in the return and in the capture (fields back to back)
   * - ``backpressure``
     - ``fft_tx_ready`` with long low stretches and equalizer reads during the send, a starved
       return with junk beats ahead of bin 0, case ``zero_input``, then a field whose return gets
       one bin every 25 cycles while bin 1 is read in most cycles, so that reads meet the first
       weight write on both sides (the cycle of that write must read the new word)
   * - ``sram_stalls`` (seeds 1 and 4)
     - single and paired equalizer stalls at random spacing through whole fields, so that stalls
       follow every kind of SRAM read (cases ``single_path`` and ``tx1_silent``)
   * - ``front_timing`` (after ``sram_stalls`` in the seed 4 run)
     - one field of ``multipath_a`` with the equalizer idle and ``fft_tx_ready`` high throughout,
       so that its tap 127 is timed from capture beat 1023; the run fails if that frame is not timed
   * - ``limits``, then ``standard_pair`` (one run)
     - cases ``full_scale``, ``noise_start_0`` and ``noise_start_127``, then a field built in the
       testbench (``rank_one``: the ``zero_input`` capture, LOADING 0, one rank-one bin repeated 512
       times) in which every row takes the beta <= 0 path with non-zero g', then ``small_bins``,
       in which 379 of the 1,024 rows have a raw exponent below 0 in the model. Then five fields
       built in the testbench from Ga128 and Gb128 typed in as hex, with the segment table and
       covers of the training field, each through one noiseless path on the defaults: 40 at delay
       5 from transmit 0 to receive 0, then delays 0, 17, 90 and 127 on both polarizations up to
       127 - 127j. Their taps are judged against 128 h, not the vectors: the path's tap within
       2 LSB and every other tap within 4 (eight rounded outputs of at most half an LSB each). The
       return is all-zero bins, so every weight word is the beta <= 0 word
   * - ``cfg_reset_start``
     - ``clk_cfg`` reset alone while a start written with 127, 256 and 3 is held: three offsets from
       the start write to an idle engine (before the request crosses, after it, at the acknowledge
       edge), then one reset reaching the port in each ``clk_bb`` cycle from 4.5 before to 4.5
       after the first ``eq_wt_valid`` of the field that the start waits behind, each offset once
       with ``noise_start_127`` and once with ``single_path``. A withdrawn start must give no field
       or one field bit-exact on the written values. A field on the defaults or on neither fails,
       and every reset is followed by a start with new values that is checked bit-exactly

Every run checks the through-bus (each beat out exactly one cycle later, also across both resets),
the outputs held in each reset, the equalizer read latency and the absence of X on control
outputs after reset. A read requested with ``eq_wt_valid`` high in that cycle and the next must
return the word of the last completed field. In a field with ``fft_tx_ready`` high and no stall
cycle from the cycle after capture beat 1023 to the transfer of tap 127, tap 127 must transfer
2,318 cycles after beat 1023, as Processing of a field states; each run prints how many tap frames
it timed so and how many it left untimed.

The ``cfg_reset_start`` run places its resets around the take by holding back bin 511 of the
running field. The delay from bin 511 to ``eq_wt_valid`` is fixed, so the testbench can pick the
release cycle that puts a ``clk_cfg`` edge at the wanted offset, and a reset more than half a
cycle off its offset fails the run. The cases are chosen so that the two configurations differ in
every weight word. ``noise_start_127`` runs with its own values (127, 256, 3), so its vectors
decide the written values. ``single_path`` runs with the same values, and its vectors show a field
on the defaults, because its noise taps are zero and only the loading changes its weights. No
vectors exist for ``single_path`` on 127, 256 and 3, so a field of that capture that runs is
judged only as not on the defaults (taps, handshakes, ``eq_wt_valid``, 512 words read), and the
bit-exact check of the written values rests on the ``noise_start_127`` fields.

The status crossing has a unit run of its own, ``unit-status-check`` (``tb/unit``, Icarus), because
a zero-delay bench cannot show unequal wire delays. It simulates ``cfg_port`` and ``sequencer``
with the two ``status`` wires delayed unequally (100 and 300 ps either way, then 40 and 840 ps
either way, within the 889 ps bound). Over 180 fields it places a ``clk_cfg`` edge -100 to
+1,000 ps after the ``clk_bb`` edge that ends the field, in 25 ps steps, and reads ``STATUS``
through the port around each field end and after each take. Every read must show ``busy`` or
``done`` alone, of the state before or after the change, and each skew must put some reads between
the two arrivals (80 of 1,621 reads do).

The workload run prints ``FIGURE weight_cycles N`` once, with N the largest over its fields. For
one field ``N = c1 - c0 - s``. Here c0 is the cycle in which bin 0 transfers on the FFT return, c1
the cycle in which ``eq_wt_valid`` rises after it, and s the number of stall cycles c with
``c0 <= c < c1``. N must be at most 4,300. In that run the FFT model never starves the return.

Known weaknesses of the verification:

* Two mutants survive the sign-off mutation check: the reset value of ``beat_valid`` in
  ``fft_return`` and ``last`` inverted in ``smoother``. Each is argued equivalent at the ports: the
  first only changes state that the next ``return_start`` clears before it is read, and the second
  only toggles a flag whose parity matches the slot at every compute with two lanes. The check's own
  proof timed out on both, and a trace comparison over four reset runs found no difference, which
  supports the argument but does not prove it.
* A raw row exponent above 15 is not reachable with 16-bit bins, so the upper exponent clamp is
  exercised only by the model's random lane test and the lane's own unit test.
* The 12-bit saturation after the correlator cannot engage: the largest correlator output is
  16,328, which rounds to 2,041. The RTL leaves it out, and ``full_scale`` reaches the bound.
* A take is never read between the two arrivals of the status bits. The port holds a start
  write until the take has crossed back, so the first read after a take samples the wires about
  32 ns later, and ``unit-status-check`` covers the one-bit code at field ends only. A ``clk_bb``
  reset of a block that shows ``done`` flips both bits, metastable resolution and unequal clock
  insertion delays are not simulated.
* ``standard_pair`` judges taps and the protocol. Its return is all-zero bins, so its weights do
  not depend on Rn or the configuration, and Rn on the standard's pair is checked through the
  regenerated vectors only. With integer gains the path's tap is exact, so the 2 LSB allowance is
  not exercised, and no field has several paths or noise.
* The ``cfg_reset_start`` sweep is zero-delay, so each ``clk_bb`` cycle is hit at one phase and a
  mix of written and default bits cannot appear. That the held copy is stable under real delays
  rests on the design (it loads only at an accepted start write and has no reset) and on its
  crossing constraint.
* The window of finding A7 does not occur with two lanes. The first weight word is written in a
  cycle in which the smoother is never waiting for a bin, so a starved return cannot hold that
  write without ``advance``, and a write held by an equalizer request is not made at all. A probe
  of the RTL's internal signals, run in a scratch build that is not kept in the project, counted no
  such cycle in the ``backpressure``, ``sram_stalls``, ``limits`` and ``cfg_reset_start`` runs. The ``backpressure`` run reads bin 1 on both sides of
  the first weight write, but no run can show that ``eq_wt_valid`` falls at an uncounted write.
* The front's cycle count is checked only in fields with no stall and ``fft_tx_ready`` high from
  capture beat 1023 to tap 127 (``front_timing`` and ``cfg_reset_start`` have such fields). With
  stalls or gaps in ``fft_tx_ready`` the count is not fixed, since the link follows its own
  handshake and a stall in the send need not delay tap 127, and no bound is checked on it.
* The register-port master runs in tasks. In Verilator a nonblocking assignment made after
  ``@(posedge clk_cfg)`` in a task is seen by the design at that same edge, so the port's inputs
  in effect change just before the edge. No check depends on the exact ``cfg_ack`` latency, and
  the offsets that ``cfg_reset_start`` prints from the start write are counted from that edge.
* The four-state check runs on the RTL only. Icarus takes the ``else`` branch of ``if (rst)``
  while ``rst`` is still unknown, so a flop that depends on such a branch can look clean there. The
  check drives the control inputs unknown during reset for that reason, but no gate-level
  four-state run was made.

The sign-off command judges the testbench on RTL and netlists, equivalence, crossings, timing,
layout and IR drop. Our own checks are run by ``make signoff`` after the command, and each has a
target that plants a fault and requires it to fail:

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``flow-check``
     - floorplan and scan rules, utilization, legal placement and connected supplies of the placed
       design
   * - ``flow-clock-check``
     - ``clk_bb`` skew over every register and SRAM clock pin at SS and FF, the share of flops
       behind a clock gate and the SLVT share, on extracted parasitics once routed
   * - ``scan-check``
     - traces the 16 chains in the final netlist and shifts a random pattern through all of them at
       once (Icarus, zero delay), with every output bit compared and no unknown allowed
   * - ``xprop-check``
     - four-state Icarus run of the RTL from unknown state through both resets, register traffic, an
       equalizer read and an aborted field, with every control output known in every cycle after
       reset and at its reset level during reset
   * - ``views``
     - builds the hand-off views and checks that they read back and agree with the netlist, and that
       each corner's early model has no clock-to-output later than its late model
       (``views-fault`` plants one 5 ps later and requires the check to fail)

RTL freeze
==========

The RTL is frozen at commit 95b71bc. Release 1.0 was built from the RTL of commit 678e01f, and the
only RTL changes since are the three repairs of 95b71bc (the Golay pair, the held configuration and
the status crossing). Further RTL changes need a reason from a report, a review finding or a failing
test, and are recorded in the run records. Coverage runs in CI from the freeze on.

