==========================
Nosean-CHEST design review
==========================

The plan was reviewed before design work, against the requirements alone, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Rows R1 to R10 are the faults it
found. Rows A1 to A5 are faults of the reviewed plan that came to light while the specification and
the reference model were worked out, and each of them changed the architecture. A6 and A7 are faults
of the first RTL. The specification carries every fix below, and a run marked open has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tap sums overflow the 16-bit tap word. A full-scale tap adds about 16,256 per segment, so a
       16-bit sum passes 32,767 at the third segment, and keeping the full 19-bit sums would need 76
       bits per word where the tap file has 64.
     - serious
     - Every correlator output is rounded half-up and saturated to 12 bits before the add. Eight
       addends of at most 2,048 fit 16 bits, so the sum never saturates.
     - ``limits`` run (case ``full_scale``), bit-exact against the model
   * - R2
     - Contributing segments leak between transmit polarizations. Sixteen windows need chip 2,048,
       which is not captured, and 8 + 7 segments give 15 h0 + (8 - 7) h1, a floor at -23.5 dB.
     - minor
     - Only segments whose windows and channel history lie inside their own repetition contribute,
       the same ones in both repetitions (now segments 1, 3, 4 and 6, see A1).
     - model test with transmit polarization 1 silent, ``sram_stalls`` run (case ``tx1_silent``)
   * - R3
     - A stall in the cycle after an SRAM read loses the word. The read register holds while
       ``advance`` is low, the macro model drives X in the next cycle without a read, and the word
       is gone.
     - serious
     - A hold register on every pipeline read port catches a word returned in a stall cycle.
     - ``sram_stalls`` runs
   * - R4
     - The FFT send cannot stop. With ``fft_tx_ready`` low for 10 cycles at tap 40 the reads go on
       and about eight taps are overwritten. An equalizer stall while the link hands over a beat
       sends it twice. Eight noise multipliers cannot keep up with one beat per cycle.
     - serious
     - The link registers leave ``advance`` and follow their handshake. Tap reads are started on
       credits, at most one every second cycle.
     - ``backpressure`` and ``workload`` runs
   * - R5
     - A ``clk_bb`` reset during the FFT exchange leaves the FFT out of frame. After 57 of 128 taps
       the FFT keeps a partial frame that the next field's taps complete. A reset at bin 200 leaves
       bins 200 to 511 waiting.
     - serious
     - ``fft_tx_valid`` is low in reset, ``fft_tx_first`` and ``fft_rx_first`` mark the frames, and
       returned beats are discarded until the block's own frame starts. ``fft_flush`` (A2) completes
       the fix.
     - ``resets_front`` and ``resets_back`` runs, resets in the send and in the return
   * - R6
     - A start written during a ``clk_bb`` reset is acknowledged and then lost, or run, depending on
       the phase of two asynchronous events.
     - serious
     - The plan held ``cfg_ack`` on a crossed reset status. This is replaced by the four-phase start
       of A4.
     - ``start_in_reset`` run
   * - R7
     - The through-bus drops the decoder's beats during a ``clk_bb`` reset, because its valid
       register resets and the bus has no ready.
     - serious
     - The bus stage has no reset, and its valid register loads ``thru_in_valid`` every cycle.
     - through-bus checks of every run, with resets in ``resets_front``, ``resets_back`` and ``start_in_reset``
   * - R8
     - The correlator's undelayed branch is seven adders in one cycle, about 810 ps at SS against
       about 730 ps available.
     - serious
     - A register on both branches after every second stage, with the latency in the sequencer.
     - placed timing at SS in run place-03: worst correlator path +132.9 ps (``u_stage6``), ideal clocks
   * - R9
     - Hold at FF is not budgeted. SRAM inputs need about 63 ps against about 45 ps of clock-to-Q,
       and the 6,600 direct hops of the delay lines have about 17 ps of margin across gated branches
       that the 80 ps skew target allows to differ by far more.
     - serious
     - Hold buffers are budgeted in the macro channels. Delay-line clock gates are grouped by bit,
       so only one hop in 32 crosses branches.
     - run route-02 with sign-off's parasitics: hold at FF +6.9 ps at the SRAM inputs and +6.9 ps over
       the 6,592 delay-line endpoints, after 469 hold buffers at global route; run route-04 (read
       in an STA session on sign-off's parasitics and Liberty copies): +9.2 ps and +7.0 ps; run
       route-06, read the same way: +6.7 ps and +7.0 ps at the D pins (the delay-line registers'
       scan inputs +5.1 ps in sign-off's own report); run route-08 (hold target of 10 ps in the
       ECO), read the same way: +7.4 ps, +10.4 ps at the D pins and +10.0 ps at the scan inputs
   * - R10
     - The ``advance`` budget used 25 ps for the gated branch and 20 ps for gate setup, where the
       kit gives about 70 ps and 57 ps.
     - minor
     - Budget corrected. 691 ps remain against about 300 ps expected.
     - run route-02 with sign-off's parasitics and the tree built: worst path from the ``advance``
       sources +42.3 ps at SS (to a clock gate's enable), hold at FF +11.7 ps; run route-04, read
       the same way as R9: +45.1 ps at SS, hold at FF +16.3 ps; runs route-06 and route-08: +38.8 ps
       at SS, hold at FF +16.4 ps
   * - A1
     - With segments 1 to 6 of each repetition the overlaps of each window with its neighbours do
       not cancel. The product of each segment's sign with the sign of the segment that follows it
       sums to -1 over the Ga windows followed by Gb and to -1 over the Gb windows followed by Ga,
       and the same holds for the preceding segments. These are sums of segment signs, so they do
       not depend on the pair, and the cross-correlations of Ga and Gb remain in the taps. For a
       noiseless path at any tap from 0 to 127 from either transmit polarization, the reference
       model gives Golay sidelobes of up to 88 against a peak of 1,536, which corrupt Rn and H.
     - serious
     - Only segments 1, 3, 4 and 6 contribute (gain 1,024 chips, eight addends). Their sign products
       sum to 0 for each kind of neighbour, following and preceding, so the overlap terms cancel
       for any pair. What remains are the Ga and Gb autocorrelations, which cancel off the peak
       because the pair is complementary. The model's single-path test shows zero sidelobes.
     - model test, ``sram_stalls`` run (case ``single_path``)
   * - A2
     - After a ``clk_bb`` reset between tap 127 and bin 0, the FFT, which is not reset, still owes
       the aborted frame. Its bin 0 carries ``fft_rx_first`` and cannot be told from the new
       frame's, so every later field is one frame behind, or the send hangs if the FFT cannot take
       taps while its output is blocked.
     - serious
     - New output ``fft_flush``, high throughout a ``clk_bb`` reset. The FFT discards every tap and
       bin of this block while it is high.
     - ``resets_back`` run, reset between tap 127 and bin 0
   * - A3
     - Capture has no start-of-field mark. A ``clk_bb`` reset after 300 beats leaves the source,
       which is not in reset, holding beat 300. The next field stores it as beat 0, and every later
       field is misaligned.
     - serious
     - New input ``cap_first`` on beat 0 of every field. In the capture phase beats are accepted
       and discarded until it arrives.
     - ``resets_front`` run, source continuing across the reset in capture
   * - A4
     - With the start crossing as a pulse, a start written in the ``clk_cfg`` cycles before the
       ``clk_bb`` reset status has crossed (two synchronizer stages) is acknowledged although
       ``clk_bb`` is in reset, and lost. A reset pulse shorter than two ``clk_cfg`` cycles may not be
       seen at all.
     - serious
     - The start is a level request held across the crossing (four-phase). ``cfg_ack`` is given
       only after ``clk_bb`` returns a synchronized indication that it took the start. A start
       written during a field or a ``clk_bb`` reset is held until the engine can take it.
     - ``start_in_reset`` run
   * - A5
     - The reset synchronizer's output falls asynchronously but drives synchronous-reset logic and
       live ports (``fft_tx_valid``). These can go metastable or see the reset a cycle apart, which
       corrupts the FFT's frame. A zero-delay simulation hides it.
     - serious
     - In each domain two plain flops follow the reset synchronizer, so assertion is synchronous as
       well as release. The domain reset follows the pin by two to five clock edges.
     - crossings check at sign-off, ``resets_front``, ``resets_back`` and ``start_in_reset`` runs
   * - A6
     - Found by the testbench on the first RTL. The capture ready register fell one cycle after
       beat 1023 had passed the input registers, so one more beat was accepted and dropped. A
       source that sends fields back to back lost the next field's beat 0, the only one with
       ``cap_first``, and that field never started.
     - serious
     - Transfers are also counted at the pins, and ``cap_ready`` falls at the edge that transfers
       beat 1023.
     - ``traffic`` run (start written in the capture, fields back to back)
   * - A7
     - Found by reading the first RTL against the interface specification. While the FFT starves
       the return, the weight store rewrites the first word of a new field in cycles without
       ``advance``, but ``eq_wt_valid`` fell only at the first counted write. An equalizer read in
       that window could get a new word while ``eq_wt_valid`` still promised the old field.
     - minor
     - ``eq_wt_valid`` falls at the first SRAM write of a field, counted or not.
     - ``backpressure`` run (starved return, bin 1 read in most cycles on both sides of the first
       weight write); the window itself does not occur with two lanes, listed as a weakness

The review also checked these and found them sound: the MMSE weight, the adjugate and the
cancelling determinant, the products per bin against the multiplier slots of a lane, the
4,300-cycle rate, the 104-bit weight word and its read mapping, the four-cycle equalizer read, area
and channel fit, pin counts per edge, the port budgets, the through-bus budget, the reach of
``advance``, the gated-flop share and scan shift.

Static IR drop was not checked, because the plan gave no strap widths or pitches. The first grid
that the power-grid script built dropped 4.6% on VDD at sign-off (run route-02), and the grid was
then derived level by level in the specification, Power grid.
