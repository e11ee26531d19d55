// MMSE weight lane taking one bin every 16 advancing cycles in a fixed modulo schedule.
module weight_lane #(
  parameter int OFFSET = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         load,
  input  logic [33:0]  rn00,
  input  logic [33:0]  rn11,
  input  logic [33:0]  rn01_i,
  input  logic [33:0]  rn01_q,
  input  logic [35:0]  delta,
  input  logic         in_valid,
  input  logic [8:0]   in_bin,
  input  logic [127:0] in_h,
  output logic         out_valid,
  output logic [8:0]   out_bin,
  output logic [103:0] out_word,
  output logic [3:0]   lane_slot
);

  // A bin enters in slot 0 and its word leaves 82 advancing cycles later, in slot 2.
  localparam int DEPTH = 6;
  localparam logic [3:0] LOAD_SLOT = 4'((16 - OFFSET % 16) % 16);

  // SLOT COUNTER
  // The units decode their selects one cycle ahead from the next slot, so every select and
  // clock-gate enable leaves a flop.
  logic [3:0] slot;
  logic [3:0] slot_next;
  logic       slot_step;

  assign slot_step = rst || load || advance;
  assign slot_next = (rst || load) ? LOAD_SLOT : slot + 4'd1;

  always_ff @(posedge clk) begin
    if (slot_step) begin
      slot <= slot_next;
    end
  end

  assign lane_slot = slot;

  // NOISE COVARIANCE AND LOADING
  logic [33:0] lane_rn00;
  logic [33:0] lane_rn11;
  logic [33:0] lane_rn01_i;
  logic [33:0] lane_rn01_q;
  logic [35:0] lane_delta;

  gated_register #(
    .WIDTH (172)
  ) u_config (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load),
    .d       ({delta, rn01_q, rn01_i, rn11, rn00}),
    .q       ({lane_delta, lane_rn01_q, lane_rn01_i, lane_rn11, lane_rn00})
  );

  // CHANNEL REGISTERS
  // Each column of H is kept for the G and beta products of its row. The copies of column 1
  // move in slot 8, because row 1 runs eight cycles behind row 0.
  logic [127:0] h;
  logic [63:0]  col0_early;
  logic [63:0]  col0_late;
  logic [63:0]  col1_bridge;
  logic [63:0]  col1_early;
  logic [63:0]  col1_late;
  logic         first_slot;
  logic         middle_slot;

  assign first_slot = advance && slot == 4'd0;
  assign middle_slot = advance && slot == 4'd8;

  gated_register #(
    .WIDTH (128)
  ) u_h (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (first_slot),
    .d       (in_h),
    .q       (h)
  );

  gated_register #(
    .WIDTH (128)
  ) u_col0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (first_slot),
    .d       ({col0_early, h[95:64], h[31:0]}),
    .q       ({col0_late, col0_early})
  );

  gated_register #(
    .WIDTH (192)
  ) u_col1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (middle_slot),
    .d       ({col1_early, col1_bridge, h[127:96], h[63:32]}),
    .q       ({col1_late, col1_early, col1_bridge})
  );

  // BIN TAGS
  logic [DEPTH-1:0]      tag_valid;
  logic [DEPTH-1:0][8:0] tag_bin;

  always_ff @(posedge clk) begin
    if (rst || load) begin
      tag_valid <= '0;
    end else if (first_slot) begin
      tag_valid <= {tag_valid[DEPTH-2:0], in_valid};
    end
  end

  gated_register #(
    .WIDTH (9 * DEPTH)
  ) u_tag_bin (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (first_slot),
    .d       ({tag_bin[DEPTH-2:0], in_bin}),
    .q       (tag_bin)
  );

  // COVARIANCE AND ADJUGATE
  logic [17:0] adj00;
  logic [17:0] adj11;
  logic [17:0] adj01_q;
  logic [17:0] adj10_q;
  logic [17:0] adj_i_early;
  logic [17:0] adj_i_late;

  lane_cov u_cov (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .slot_step   (slot_step),
    .slot_next   (slot_next),
    .h           (h),
    .rn00        (lane_rn00),
    .rn11        (lane_rn11),
    .rn01_i      (lane_rn01_i),
    .rn01_q      (lane_rn01_q),
    .delta       (lane_delta),
    .adj00       (adj00),
    .adj11       (adj11),
    .adj01_q     (adj01_q),
    .adj10_q     (adj10_q),
    .adj_i_early (adj_i_early),
    .adj_i_late  (adj_i_late)
  );

  // ROWS OF G AND STREAM GAINS
  logic [1:0][35:0] g0_i;
  logic [1:0][35:0] g0_q;
  logic [1:0][35:0] g1_i;
  logic [1:0][35:0] g1_q;
  logic [1:0][35:0] beta;
  logic [1:0][17:0] gn0_i;
  logic [1:0][17:0] gn0_q;
  logic [1:0][17:0] gn1_i;
  logic [1:0][17:0] gn1_q;

  lane_row #(
    .ROW (1'b0)
  ) u_row0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .slot_step   (slot_step),
    .slot_next   (slot_next),
    .adj00       (adj00),
    .adj11       (adj11),
    .adj01_q     (adj01_q),
    .adj10_q     (adj10_q),
    .adj_i_early (adj_i_early),
    .adj_i_late  (adj_i_late),
    .h_early     (col0_early),
    .h_late      (col0_late),
    .gn0_i       (gn0_i[0]),
    .gn0_q       (gn0_q[0]),
    .gn1_i       (gn1_i[0]),
    .gn1_q       (gn1_q[0]),
    .g0_i        (g0_i[0]),
    .g0_q        (g0_q[0]),
    .g1_i        (g1_i[0]),
    .g1_q        (g1_q[0]),
    .beta        (beta[0])
  );

  lane_row #(
    .ROW (1'b1)
  ) u_row1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .slot_step   (slot_step),
    .slot_next   (slot_next),
    .adj00       (adj00),
    .adj11       (adj11),
    .adj01_q     (adj01_q),
    .adj10_q     (adj10_q),
    .adj_i_early (adj_i_early),
    .adj_i_late  (adj_i_late),
    .h_early     (col1_early),
    .h_late      (col1_late),
    .gn0_i       (gn0_i[1]),
    .gn0_q       (gn0_q[1]),
    .gn1_i       (gn1_i[1]),
    .gn1_q       (gn1_q[1]),
    .g0_i        (g0_i[1]),
    .g0_q        (g0_q[1]),
    .g1_i        (g1_i[1]),
    .g1_q        (g1_q[1]),
    .beta        (beta[1])
  );

  lane_gnorm u_gnorm (
    .clk        (clk),
    .scan_en    (scan_en),
    .advance    (advance),
    .slot_step  (slot_step),
    .slot_next  (slot_next),
    .row0_g0_i  (g0_i[0]),
    .row0_g0_q  (g0_q[0]),
    .row0_g1_i  (g1_i[0]),
    .row0_g1_q  (g1_q[0]),
    .row1_g0_i  (g0_i[1]),
    .row1_g0_q  (g0_q[1]),
    .row1_g1_i  (g1_i[1]),
    .row1_g1_q  (g1_q[1]),
    .row0_gn0_i (gn0_i[0]),
    .row0_gn0_q (gn0_q[0]),
    .row0_gn1_i (gn1_i[0]),
    .row0_gn1_q (gn1_q[0]),
    .row1_gn0_i (gn0_i[1]),
    .row1_gn0_q (gn0_q[1]),
    .row1_gn1_i (gn1_i[1]),
    .row1_gn1_q (gn1_q[1])
  );

  // RECIPROCALS AND UNBIASED ROWS
  logic [1:0][5:0] nb;
  logic [1:0]      positive;
  logic [36:0]     prod0_i;
  logic [36:0]     prod0_q;
  logic [36:0]     prod1_i;
  logic [36:0]     prod1_q;

  lane_recip u_recip (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (advance),
    .slot_step     (slot_step),
    .slot_next     (slot_next),
    .row0_beta     (beta[0]),
    .row1_beta     (beta[1]),
    .row0_gn0_i    (gn0_i[0]),
    .row0_gn0_q    (gn0_q[0]),
    .row0_gn1_i    (gn1_i[0]),
    .row0_gn1_q    (gn1_q[0]),
    .row1_gn0_i    (gn0_i[1]),
    .row1_gn0_q    (gn0_q[1]),
    .row1_gn1_i    (gn1_i[1]),
    .row1_gn1_q    (gn1_q[1]),
    .row0_nb       (nb[0]),
    .row1_nb       (nb[1]),
    .row0_positive (positive[0]),
    .row1_positive (positive[1]),
    .prod1_i       (prod1_i),
    .prod1_q       (prod1_q),
    .prod0_i       (prod0_i),
    .prod0_q       (prod0_q)
  );

  lane_scale u_scale (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (advance),
    .slot_step     (slot_step),
    .slot_next     (slot_next),
    .row0_nb       (nb[0]),
    .row1_nb       (nb[1]),
    .row0_positive (positive[0]),
    .row1_positive (positive[1]),
    .prod1_i       (prod1_i),
    .prod1_q       (prod1_q),
    .prod0_i       (prod0_i),
    .prod0_q       (prod0_q),
    .word          (out_word)
  );

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst || load) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= slot == 4'd1 && tag_valid[DEPTH-1];
    end
  end

  gated_register #(
    .WIDTH (9)
  ) u_out_bin (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd1),
    .d       (tag_bin[DEPTH-1]),
    .q       (out_bin)
  );

endmodule
