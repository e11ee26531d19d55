// Nosean-CHEST top level: per-bin 2x2 MMSE channel estimator and weight engine.
module chest #(
  parameter int LANES = 2
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk_bb,
  input  logic         clk_cfg,
  input  logic         rst_bb_n,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,         // stitched to the chains in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // CAPTURE
  input  logic         cap_valid,
  input  logic         cap_first,
  input  logic [63:0]  cap_data,
  output logic         cap_ready,

  // FFT LINK
  output logic         fft_tx_valid,
  output logic         fft_tx_first,
  output logic [127:0] fft_tx_data,
  input  logic         fft_tx_ready,
  output logic         fft_flush,
  input  logic         fft_rx_valid,
  input  logic         fft_rx_first,
  input  logic [127:0] fft_rx_data,
  output logic         fft_rx_ready,

  // THROUGH-BUS
  input  logic         thru_in_valid,
  input  logic [255:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [255:0] thru_out_data,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // WEIGHT READ
  input  logic         eq_rd_req,
  input  logic [8:0]   eq_rd_addr,
  output logic         eq_rd_valid,
  output logic [127:0] eq_rd_data,
  output logic         eq_wt_valid
);

  // RESETS
  logic rst_bb;
  logic rst_cfg;

  reset_pipe u_bb_reset (
    .clk      (clk_bb),
    .rst_in_n (rst_bb_n),
    .rst      (rst_bb)
  );

  reset_pipe u_cfg_reset (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .rst      (rst_cfg)
  );

  // FFT FLUSH
  // Registered from the domain reset, so it rises and falls with the
  // reset-forced outputs of the link.
  logic flush_reg;

  always_ff @(posedge clk_bb) begin
    flush_reg <= rst_bb;
  end

  assign fft_flush = flush_reg;

  // SCAN
  assign scan_out = '0;

  // REGISTER PORT AND START CROSSING
  logic        start_req;
  logic        start_req_sync;
  logic        start_ack;
  logic [1:0]  seq_status;
  logic [6:0]  cfg_noise_start;
  logic [15:0] cfg_loading;
  logic [2:0]  cfg_fft_shift;

  cfg_port u_cfg (
    .clk         (clk_cfg),
    .rst         (rst_cfg),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .start_ack   (start_ack),
    .status      (seq_status),
    .bb_in_reset (rst_bb),
    .start_req   (start_req),
    .held_noise_start (cfg_noise_start),
    .held_loading     (cfg_loading),
    .held_fft_shift   (cfg_fft_shift)
  );

  sync_2ff u_start_sync (
    .clk (clk_bb),
    .d   (start_req),
    .q   (start_req_sync)
  );

  // SEQUENCER
  logic        front_start;
  logic        front_done;
  logic        return_start;
  logic        field_written;
  logic [6:0]  noise_start;
  logic [2:0]  fft_shift;
  logic [35:0] delta;

  sequencer u_seq (
    .clk             (clk_bb),
    .rst             (rst_bb),
    .scan_en         (scan_en),
    .start_req       (start_req_sync),
    .cfg_noise_start (cfg_noise_start),
    .cfg_loading     (cfg_loading),
    .cfg_fft_shift   (cfg_fft_shift),
    .front_done      (front_done),
    .field_written   (field_written),
    .start_ack       (start_ack),
    .front_start     (front_start),
    .return_start    (return_start),
    .status          (seq_status),
    .noise_start     (noise_start),
    .fft_shift       (fft_shift),
    .delta           (delta)
  );

  // FRONT END
  logic        advance;
  logic [33:0] rn00;
  logic [33:0] rn11;
  logic [33:0] rn01_i;
  logic [33:0] rn01_q;
  logic [1:0]  front_phase;

  front u_front (
    .clk          (clk_bb),
    .rst          (rst_bb),
    .scan_en      (scan_en),
    .advance      (advance),
    .start        (front_start),
    .noise_start  (noise_start),
    .fft_shift    (fft_shift),
    .cap_valid    (cap_valid),
    .cap_first    (cap_first),
    .cap_data     (cap_data),
    .fft_tx_ready (fft_tx_ready),
    .cap_ready    (cap_ready),
    .fft_tx_valid (fft_tx_valid),
    .fft_tx_first (fft_tx_first),
    .fft_tx_data  (fft_tx_data),
    .done         (front_done),
    .rn00         (rn00),
    .rn11         (rn11),
    .rn01_i       (rn01_i),
    .rn01_q       (rn01_q),
    .phase        (front_phase)
  );

  // The front end leaves idle only on a start from the sequencer
  always @(posedge clk_bb) begin
    if (!rst_bb && seq_status != 2'b01) begin
      assert (front_phase == 2'd0);
    end
  end

  // FFT RETURN
  logic         smooth_take;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         refill;

  fft_return u_return (
    .clk          (clk_bb),
    .rst          (rst_bb),
    .scan_en      (scan_en),
    .return_start (return_start),
    .fft_rx_valid (fft_rx_valid),
    .fft_rx_first (fft_rx_first),
    .fft_rx_data  (fft_rx_data),
    .fft_rx_ready (fft_rx_ready),
    .take         (smooth_take),
    .hold_valid   (hold_valid),
    .hold_data    (hold_data),
    .refill       (refill)
  );

  // ADVANCE
  logic needs_on_advance;

  advance_ctrl u_advance (
    .clk              (clk_bb),
    .rst              (rst_bb),
    .load             (return_start),
    .eq_rd_req        (eq_rd_req),
    .refill           (refill),
    .needs_on_advance (needs_on_advance),
    .advance          (advance)
  );

  // SMOOTHING
  logic [3:0]         global_slot;
  logic [LANES-1:0]   lane_valid;
  logic [8:0]         lane_bin;
  logic [127:0]       lane_h;
  logic [4*LANES-1:0] lane_slot;

  smoother #(
    .LANES (LANES)
  ) u_smooth (
    .clk              (clk_bb),
    .rst              (rst_bb),
    .scan_en          (scan_en),
    .advance          (advance),
    .load             (return_start),
    .hold_data        (hold_data),
    .take             (smooth_take),
    .needs_on_advance (needs_on_advance),
    .global_slot      (global_slot),
    .lane_valid       (lane_valid),
    .lane_bin         (lane_bin),
    .lane_h           (lane_h),
    .lane_slot        (lane_slot)
  );

  // WEIGHT LANES
  logic [LANES-1:0]     lane_out_valid;
  logic [9*LANES-1:0]   lane_out_bin;
  logic [104*LANES-1:0] lane_out_word;

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    weight_lane #(
      .OFFSET (i * (16 / LANES))
    ) u_weight_lane (
      .clk       (clk_bb),
      .rst       (rst_bb),
      .scan_en   (scan_en),
      .advance   (advance),
      .load      (return_start),
      .rn00      (rn00),
      .rn11      (rn11),
      .rn01_i    (rn01_i),
      .rn01_q    (rn01_q),
      .delta     (delta),
      .in_valid  (lane_valid[i]),
      .in_bin    (lane_bin),
      .in_h      (lane_h),
      .out_valid (lane_out_valid[i]),
      .out_bin   (lane_out_bin[9*i +: 9]),
      .out_word  (lane_out_word[104*i +: 104]),
      .lane_slot (lane_slot[4*i +: 4])
    );
  end

  // WEIGHT STORE
  weight_store #(
    .LANES (LANES)
  ) u_wstore (
    .clk            (clk_bb),
    .rst            (rst_bb),
    .scan_en        (scan_en),
    .advance        (advance),
    .load           (return_start),
    .lane_out_valid (lane_out_valid),
    .lane_out_bin   (lane_out_bin),
    .lane_out_word  (lane_out_word),
    .eq_rd_req      (eq_rd_req),
    .eq_rd_addr     (eq_rd_addr),
    .eq_rd_valid    (eq_rd_valid),
    .eq_rd_data     (eq_rd_data),
    .eq_wt_valid    (eq_wt_valid),
    .field_written  (field_written)
  );

  // THROUGH-BUS
  thru_stage u_thru (
    .clk            (clk_bb),
    .scan_en        (scan_en),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data)
  );

endmodule
