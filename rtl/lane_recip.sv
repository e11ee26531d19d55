// Reciprocal of both stream gains and the unbiased row products on one shared multiplier.
module lane_recip (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [3:0]  slot,
  input  logic [35:0] row0_beta,
  input  logic [35:0] row1_beta,
  input  logic [17:0] row0_gn0_i,
  input  logic [17:0] row0_gn0_q,
  input  logic [17:0] row0_gn1_i,
  input  logic [17:0] row0_gn1_q,
  input  logic [17:0] row1_gn0_i,
  input  logic [17:0] row1_gn0_q,
  input  logic [17:0] row1_gn1_i,
  input  logic [17:0] row1_gn1_q,
  output logic [5:0]  row0_nb,
  output logic [5:0]  row1_nb,
  output logic        row0_positive,
  output logic        row1_positive,
  output logic [36:0] prod1_i,       // g'_t1 * q
  output logic [36:0] prod1_q,
  output logic [36:0] prod0_i,       // g'_t0 * q
  output logic [36:0] prod0_q
);

  // RTAB[idx] = floor(2^16 / (1 + (idx + 0.5) / 128) + 1/2)
  function automatic logic [128*17-1:0] rtab_table();
    logic [128*17-1:0] entries;
    int                divisor;
    for (int idx = 0; idx < 128; idx++) begin
      divisor = 257 + 2 * idx;
      entries[idx*17 +: 17] = 17'((2 ** 25 + divisor) / (2 * divisor));
    end
    return entries;
  endfunction

  localparam logic [128*17-1:0] RTAB = rtab_table();

  function automatic logic [5:0] bitlen(input logic [34:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 35; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // Slots 1 and 2 serve row 0, slots 9 and 10 serve row 1.
  logic [35:0] beta;

  assign beta = slot[3] ? row1_beta : row0_beta;

  // LEADING ONE
  always_ff @(posedge clk) begin
    if (advance && slot == 4'd1) begin
      row0_nb <= bitlen(row0_beta[34:0]);
      row0_positive <= !row0_beta[35] && row0_beta != 36'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && slot == 4'd9) begin
      row1_nb <= bitlen(row1_beta[34:0]);
      row1_positive <= !row1_beta[35] && row1_beta != 36'd0;
    end
  end

  // MANTISSA AND TABLE
  logic [5:0]  nb;
  logic [34:0] aligned;
  logic [17:0] mb_next;
  logic [16:0] t0_next;
  logic [17:0] mb;
  logic [16:0] t0;

  assign nb = slot[3] ? row1_nb : row0_nb;
  assign aligned = beta[34:0] << (6'd35 - nb);
  assign mb_next = aligned[34:17];
  assign t0_next = RTAB[mb_next[16:10]*17 +: 17];

  gated_register #(
    .WIDTH (35)
  ) u_mantissa (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot[2:0] == 3'd2),
    .d       ({mb_next, t0_next}),
    .q       ({mb, t0})
  );

  // PRODUCT SCHEDULE
  // Row 0 issues in slots 3, 6, 9, 10, 12, 13 and row 1 eight slots later.
  logic [17:0] e_rounded;
  logic [17:0] q;
  logic [18:0] mult_a;
  logic [17:0] mult_b;
  logic        mult_negate;

  always_comb begin
    mult_a = {1'b0, q};
    mult_b = {1'b0, t0};
    mult_negate = 1'b0;
    case (slot)
      4'd3,
      4'd11: begin
        mult_a = {1'b0, mb};
        mult_b = {1'b0, t0};
        mult_negate = 1'b1;
      end
      4'd6,
      4'd14: begin
        mult_a = {1'b0, e_rounded};
        mult_b = {1'b0, t0};
      end
      4'd9: mult_b = row0_gn1_i;
      4'd10: mult_b = row0_gn1_q;
      4'd12: mult_b = row0_gn0_i;
      4'd13: mult_b = row0_gn0_q;
      4'd1: mult_b = row1_gn1_i;
      4'd2: mult_b = row1_gn1_q;
      4'd4: mult_b = row1_gn0_i;
      4'd5: mult_b = row1_gn0_q;
      default: mult_b = {1'b0, t0};
    endcase
  end

  logic [36:0] prod_sum;
  logic [36:0] prod_carry;
  logic        prod_neg;

  lane_mult #(
    .AW        (19),
    .BW        (18),
    .W         (37),
    .SPLIT_NEG (1'b1)
  ) u_mult (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .a_next      (mult_a),
    .b_next      (mult_b),
    .negate_next (mult_negate),
    .sum         (prod_sum),
    .carry       (prod_carry),
    .last_neg    (prod_neg)
  );

  // PRODUCT COMPLETION
  // The last Booth digit's increment rides in bit 16 of the constant, which is free in all
  // three constants: 2^34 + 2^15 forms rnd(2^34 - p, 16), 2^14 forms rnd(r1, 15).
  logic [36:0] offset;
  logic [36:0] merged_sum;
  logic [36:0] merged_carry;
  logic [36:0] total;

  always_comb begin
    case (slot)
      4'd5,
      4'd13: offset = 37'h4_0000_8000;
      4'd8,
      4'd0: offset = 37'h0_0000_4000;
      default: offset = 37'd0;
    endcase
    offset[16] = prod_neg;
  end

  assign merged_sum = prod_sum ^ prod_carry ^ offset;
  assign merged_carry = ((prod_sum & prod_carry) | (prod_sum & offset) | (prod_carry & offset)) << 1;
  assign total = merged_sum + merged_carry;

  // The Newton error stays below 2^34, so its rounded value has 18 bits.
  gated_register #(
    .WIDTH (18)
  ) u_e_rounded (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot[2:0] == 3'd5),
    .d       (total[33:16]),
    .q       (e_rounded)
  );

  logic [17:0] q_next;

  assign q_next = (total[36:33] != 4'd0) ? 18'h3FFFF : total[32:15];

  gated_register #(
    .WIDTH (18)
  ) u_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot[2:0] == 3'd0),
    .d       (q_next),
    .q       (q)
  );

  gated_register #(
    .WIDTH (37)
  ) u_prod1_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && (slot == 4'd11 || slot == 4'd3)),
    .d       (total),
    .q       (prod1_i)
  );

  gated_register #(
    .WIDTH (37)
  ) u_prod1_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && (slot == 4'd12 || slot == 4'd4)),
    .d       (total),
    .q       (prod1_q)
  );

  gated_register #(
    .WIDTH (37)
  ) u_prod0_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && (slot == 4'd14 || slot == 4'd6)),
    .d       (total),
    .q       (prod0_i)
  );

  gated_register #(
    .WIDTH (37)
  ) u_prod0_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && (slot == 4'd15 || slot == 4'd7)),
    .d       (total),
    .q       (prod0_q)
  );

endmodule
