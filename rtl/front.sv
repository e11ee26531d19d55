// Channel estimation front: capture, Golay correlation, tap accumulation, FFT send and noise estimate.
module front (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         start,
  input  logic [6:0]   noise_start,
  input  logic [2:0]   fft_shift,
  input  logic         cap_valid,
  input  logic         cap_first,
  input  logic [63:0]  cap_data,
  input  logic         fft_tx_ready,
  output logic         cap_ready,
  output logic         fft_tx_valid,
  output logic         fft_tx_first,
  output logic [127:0] fft_tx_data,
  output logic         done,
  output logic [33:0]  rn00,
  output logic [33:0]  rn11,
  output logic [33:0]  rn01_i,
  output logic [33:0]  rn01_q,
  output logic [1:0]   phase
);

  logic        capture_done;
  logic        send_start;
  logic        sent;
  logic        rn_ready;
  logic        corr_run;
  logic        cap_read;
  logic [8:0]  cap_word;
  logic        word_load;
  logic        chip_load;
  logic [1:0]  chip_lane;
  logic        window_read;
  logic [6:0]  window_tap;
  logic        window_first;
  logic        window_rep;
  logic        window_type;
  logic        send_read;
  logic [6:0]  send_tap;
  logic        beat_load;
  logic [6:0]  beat_tap;
  logic        cap_ce_r0;
  logic        cap_ce_r1;
  logic        cap_we;
  logic [7:0]  cap_addr;
  logic [63:0] cap_wdata [2];
  logic [63:0] cap_rdata_r0 [2];
  logic [63:0] cap_rdata_r1 [2];
  logic [15:0] chip [2];
  logic [14:2] ca_i [2];
  logic [14:2] ca_q [2];
  logic [14:2] cb_i [2];
  logic [14:2] cb_q [2];
  logic        tap_ren [2];
  logic [6:0]  tap_raddr [2];
  logic [63:0] tap_rdata [2];
  logic        tap_wen [2];
  logic [6:0]  tap_waddr [2];
  logic [63:0] tap_wdata [2];
  logic [63:0] read_word [2];
  logic [63:0] tap_word [2];

  // CONTROL
  front_control u_control (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .start        (start),
    .capture_done (capture_done),
    .sent         (sent),
    .rn_ready     (rn_ready),
    .phase        (phase),
    .send_start   (send_start),
    .done         (done),
    .corr_run     (corr_run),
    .cap_read     (cap_read),
    .cap_word     (cap_word),
    .word_load    (word_load),
    .chip_load    (chip_load),
    .chip_lane    (chip_lane),
    .window_read  (window_read),
    .window_tap   (window_tap),
    .window_first (window_first),
    .window_rep   (window_rep),
    .window_type  (window_type)
  );

  // CAPTURE
  capture_write u_capture (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .start        (start),
    .cap_valid    (cap_valid),
    .cap_first    (cap_first),
    .cap_data     (cap_data),
    .read         (cap_read),
    .read_word    (cap_word),
    .cap_ready    (cap_ready),
    .done         (capture_done),
    .ram_ce_r0    (cap_ce_r0),
    .ram_ce_r1    (cap_ce_r1),
    .ram_we       (cap_we),
    .ram_addr     (cap_addr),
    .ram_wdata_p0 (cap_wdata[0]),
    .ram_wdata_p1 (cap_wdata[1])
  );

  sram_256x64 u_cap_ram_p0_r0 (
    .clk   (clk),
    .ce    (cap_ce_r0),
    .we    (cap_we),
    .addr  (cap_addr),
    .wdata (cap_wdata[0]),
    .rdata (cap_rdata_r0[0])
  );

  sram_256x64 u_cap_ram_p0_r1 (
    .clk   (clk),
    .ce    (cap_ce_r1),
    .we    (cap_we),
    .addr  (cap_addr),
    .wdata (cap_wdata[0]),
    .rdata (cap_rdata_r1[0])
  );

  sram_256x64 u_cap_ram_p1_r0 (
    .clk   (clk),
    .ce    (cap_ce_r0),
    .we    (cap_we),
    .addr  (cap_addr),
    .wdata (cap_wdata[1]),
    .rdata (cap_rdata_r0[1])
  );

  sram_256x64 u_cap_ram_p1_r1 (
    .clk   (clk),
    .ce    (cap_ce_r1),
    .we    (cap_we),
    .addr  (cap_addr),
    .wdata (cap_wdata[1]),
    .rdata (cap_rdata_r1[1])
  );

  // CORRELATION AND TAPS, ONE CHAIN PER RECEIVE POLARIZATION
  for (genvar p = 0; p < 2; p++) begin : g_pol
    corr_read u_read (
      .clk          (clk),
      .scan_en      (scan_en),
      .advance      (advance),
      .ram_ce_r1    (cap_ce_r1),
      .ram_rdata_r0 (cap_rdata_r0[p]),
      .ram_rdata_r1 (cap_rdata_r1[p]),
      .word_load    (word_load),
      .chip_load    (chip_load),
      .chip_lane    (chip_lane),
      .chip         (chip[p])
    );

    golay_corr u_corr (
      .clk     (clk),
      .scan_en (scan_en),
      .advance (advance),
      .run     (corr_run),
      .chip    (chip[p]),
      .ca_i    (ca_i[p]),
      .ca_q    (ca_q[p]),
      .cb_i    (cb_i[p]),
      .cb_q    (cb_q[p])
    );

    tap_accum u_accum (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .advance      (advance),
      .window_read  (window_read),
      .window_tap   (window_tap),
      .window_first (window_first),
      .window_rep   (window_rep),
      .window_type  (window_type),
      .send_read    (send_read),
      .send_tap     (send_tap),
      .ca_i         (ca_i[p]),
      .ca_q         (ca_q[p]),
      .cb_i         (cb_i[p]),
      .cb_q         (cb_q[p]),
      .ram_rdata    (tap_rdata[p]),
      .ram_ren      (tap_ren[p]),
      .ram_raddr    (tap_raddr[p]),
      .ram_wen      (tap_wen[p]),
      .ram_waddr    (tap_waddr[p]),
      .ram_wdata    (tap_wdata[p]),
      .read_word    (read_word[p]),
      .tap_word     (tap_word[p])
    );
  end

  regfile_128x64 u_tap_ram_p0 (
    .clk   (clk),
    .wen   (tap_wen[0]),
    .waddr (tap_waddr[0]),
    .wdata (tap_wdata[0]),
    .ren   (tap_ren[0]),
    .raddr (tap_raddr[0]),
    .rdata (tap_rdata[0])
  );

  regfile_128x64 u_tap_ram_p1 (
    .clk   (clk),
    .wen   (tap_wen[1]),
    .waddr (tap_waddr[1]),
    .wdata (tap_wdata[1]),
    .ren   (tap_ren[1]),
    .raddr (tap_raddr[1]),
    .rdata (tap_rdata[1])
  );

  // FFT SEND AND NOISE
  fft_send u_send (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .start        (send_start),
    .read_word0   (read_word[0]),
    .read_word1   (read_word[1]),
    .fft_tx_ready (fft_tx_ready),
    .send_read    (send_read),
    .send_tap     (send_tap),
    .beat_load    (beat_load),
    .beat_tap     (beat_tap),
    .fft_tx_valid (fft_tx_valid),
    .fft_tx_first (fft_tx_first),
    .fft_tx_data  (fft_tx_data),
    .sent         (sent)
  );

  noise_est u_noise (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .advance     (advance),
    .start       (send_start),
    .noise_start (noise_start),
    .fft_shift   (fft_shift),
    .beat_load   (beat_load),
    .beat_tap    (beat_tap),
    .tap_word0   (tap_word[0]),
    .tap_word1   (tap_word[1]),
    .rn00        (rn00),
    .rn11        (rn11),
    .rn01_i      (rn01_i),
    .rn01_q      (rn01_q),
    .ready       (rn_ready)
  );

endmodule
