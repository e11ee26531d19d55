// Efficient Golay correlator of one polarization, giving Ca and Cb for I and Q.
module golay_corr (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        run,
  input  logic [15:0] chip,             // I in [7:0], Q in [15:8]
  output logic [14:2] ca_i,             // bits 1 and 0 never reach the rounded tap addend
  output logic [14:2] ca_q,
  output logic [14:2] cb_i,
  output logic [14:2] cb_q
);

  logic shift;

  assign shift = advance & run;

  // Stage k runs the pair's recursion over the chips: a_k(n) = W_k a_(k-1)(n) +
  // b_(k-1)(n - D_k) and b_k(n) = W_k a_(k-1)(n) - b_(k-1)(n - D_k), so the outputs
  // are the correlations with Ga and Gb, the time reversals of A_7 and B_7.
  // Stages 1, 3 and 6 keep both branches negated, so every branch needs exactly one
  // adder and the signs cancel at stage 7. Each branch of stage k is 8 + k bits,
  // which holds every value that 8-bit samples can produce there.
  for (genvar c = 0; c < 2; c++) begin : g_part
    logic signed [7:0]  x;
    logic signed [7:0]  b0_delayed;
    logic signed [8:0]  a1;
    logic signed [8:0]  b1;
    logic signed [8:0]  b1_delayed;
    logic signed [9:0]  a2;
    logic signed [9:0]  b2;
    logic signed [9:0]  a2_q;
    logic signed [9:0]  b2_q;
    logic signed [9:0]  b2_delayed;
    logic signed [10:0] a3;
    logic signed [10:0] b3;
    logic signed [10:0] b3_delayed;
    logic signed [11:0] a4;
    logic signed [11:0] b4;
    logic signed [11:0] a4_q;
    logic signed [11:0] b4_q;
    logic signed [11:0] b4_delayed;
    logic signed [12:0] a5;
    logic signed [12:0] b5;
    logic signed [12:0] b5_delayed;
    logic signed [13:0] a6;
    logic signed [13:0] b6;
    logic signed [13:0] a6_q;
    logic signed [13:0] b6_q;
    logic signed [13:0] b6_delayed;
    logic signed [14:0] a7;
    logic signed [14:0] b7;
    logic [14:2]        a7_q;
    logic [14:2]        b7_q;

    assign x = chip[8*c +: 8];

    // STAGES 1 AND 2
    golay_delay #(.WIDTH(8), .DEPTH(1)) u_delay1 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .din     (x),
      .dout    (b0_delayed)
    );

    assign a1 = 9'(x) - 9'(b0_delayed);
    assign b1 = 9'(x) + 9'(b0_delayed);

    golay_delay #(.WIDTH(9), .DEPTH(8)) u_delay2 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .din     (b1),
      .dout    (b1_delayed)
    );

    assign a2 = 10'(a1) - 10'(b1_delayed);
    assign b2 = 10'(a1) + 10'(b1_delayed);

    gated_register #(.WIDTH(20)) u_stage2 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .d       ({a2, b2}),
      .q       ({a2_q, b2_q})
    );

    // STAGES 3 AND 4
    golay_delay #(.WIDTH(10), .DEPTH(2)) u_delay3 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .din     (b2_q),
      .dout    (b2_delayed)
    );

    assign a3 = 11'(a2_q) - 11'(b2_delayed);
    assign b3 = 11'(a2_q) + 11'(b2_delayed);

    golay_delay #(.WIDTH(11), .DEPTH(4)) u_delay4 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .din     (b3),
      .dout    (b3_delayed)
    );

    assign a4 = 12'(a3) - 12'(b3_delayed);
    assign b4 = 12'(a3) + 12'(b3_delayed);

    gated_register #(.WIDTH(24)) u_stage4 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .d       ({a4, b4}),
      .q       ({a4_q, b4_q})
    );

    // STAGES 5 AND 6
    golay_delay #(.WIDTH(12), .DEPTH(16)) u_delay5 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .din     (b4_q),
      .dout    (b4_delayed)
    );

    assign a5 = 13'(a4_q) + 13'(b4_delayed);
    assign b5 = 13'(a4_q) - 13'(b4_delayed);

    golay_delay #(.WIDTH(13), .DEPTH(32)) u_delay6 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .din     (b5),
      .dout    (b5_delayed)
    );

    assign a6 = 14'(a5) - 14'(b5_delayed);
    assign b6 = 14'(a5) + 14'(b5_delayed);

    gated_register #(.WIDTH(28)) u_stage6 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .d       ({a6, b6}),
      .q       ({a6_q, b6_q})
    );

    // STAGE 7
    golay_delay #(.WIDTH(14), .DEPTH(64)) u_delay7 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .din     (b6_q),
      .dout    (b6_delayed)
    );

    assign a7 = 15'(a6_q) - 15'(b6_delayed);
    assign b7 = 15'(a6_q) + 15'(b6_delayed);

    gated_register #(.WIDTH(26)) u_stage7 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shift),
      .d       ({a7[14:2], b7[14:2]}),
      .q       ({a7_q, b7_q})
    );
  end

  // OUTPUTS
  assign ca_i = g_part[0].a7_q;
  assign cb_i = g_part[0].b7_q;
  assign ca_q = g_part[1].a7_q;
  assign cb_q = g_part[1].b7_q;

endmodule
