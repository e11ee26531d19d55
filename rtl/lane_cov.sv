// Loaded covariance, its normalization and the adjugate of one bin.
module lane_cov (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [3:0]   slot,
  input  logic [127:0] h,
  input  logic [33:0]  rn00,
  input  logic [33:0]  rn11,
  input  logic [33:0]  rn01_i,
  input  logic [33:0]  rn01_q,
  input  logic [35:0]  delta,
  output logic [17:0]  adj00,
  output logic [17:0]  adj11,
  output logic [17:0]  adj01_q,
  output logic [17:0]  adj10_q,
  output logic [17:0]  adj_i_early,   // real part of adj01 and adj10
  output logic [17:0]  adj_i_late
);

  function automatic logic [34:0] mag1(input logic [35:0] value);
    return value[35] ? ~value[34:0] : value[34:0];
  endfunction

  // max(0, bitlen - 17)
  function automatic logic [4:0] norm_shift(input logic [34:0] merged);
    logic [4:0] shift;
    shift = '0;
    for (int i = 17; i < 35; i++) begin
      if (merged[i]) begin
        shift = 5'(i - 16);
      end
    end
    return shift;
  endfunction

  // Twice the value shifted down, so bit 0 is the rounding bit. The normalization keeps it
  // within 19 bits; only the top code is pulled down, because it would round to 2^17.
  function automatic logic [18:0] half_shift(input logic [35:0] value, input logic [4:0] shift);
    logic signed [36:0] doubled;
    logic signed [36:0] shifted;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    if (shifted[18:0] == 19'h3FFFF) begin
      return 19'h3FFFE;
    end
    return shifted[18:0];
  endfunction

  // H COMPONENTS
  logic [15:0] h00_i;
  logic [15:0] h00_q;
  logic [15:0] h01_i;
  logic [15:0] h01_q;
  logic [15:0] h10_i;
  logic [15:0] h10_q;
  logic [15:0] h11_i;
  logic [15:0] h11_q;

  assign h00_i = h[15:0];
  assign h00_q = h[31:16];
  assign h01_i = h[47:32];
  assign h01_q = h[63:48];
  assign h10_i = h[79:64];
  assign h10_q = h[95:80];
  assign h11_i = h[111:96];
  assign h11_q = h[127:112];

  // PRODUCT SCHEDULE
  logic [15:0] mult_a;
  logic [15:0] mult_b;
  logic        mult_negate;

  always_comb begin
    mult_a = h00_i;
    mult_b = h00_i;
    mult_negate = 1'b0;
    case (slot)
      4'd1: begin
        mult_a = h00_i;
        mult_b = h00_i;
      end
      4'd2: begin
        mult_a = h00_q;
        mult_b = h00_q;
      end
      4'd3: begin
        mult_a = h01_i;
        mult_b = h01_i;
      end
      4'd4: begin
        mult_a = h01_q;
        mult_b = h01_q;
      end
      4'd5: begin
        mult_a = h10_i;
        mult_b = h10_i;
      end
      4'd6: begin
        mult_a = h10_q;
        mult_b = h10_q;
      end
      4'd7: begin
        mult_a = h11_i;
        mult_b = h11_i;
      end
      4'd8: begin
        mult_a = h11_q;
        mult_b = h11_q;
      end
      4'd9: begin
        mult_a = h00_i;
        mult_b = h10_i;
      end
      4'd10: begin
        mult_a = h00_q;
        mult_b = h10_q;
      end
      4'd11: begin
        mult_a = h01_i;
        mult_b = h11_i;
      end
      4'd12: begin
        mult_a = h01_q;
        mult_b = h11_q;
      end
      4'd13: begin
        mult_a = h00_q;
        mult_b = h10_i;
      end
      4'd14: begin
        mult_a = h00_i;
        mult_b = h10_q;
        mult_negate = 1'b1;
      end
      4'd15: begin
        mult_a = h01_q;
        mult_b = h11_i;
      end
      default: begin
        mult_a = h01_i;
        mult_b = h11_q;
        mult_negate = 1'b1;
      end
    endcase
  end

  logic [35:0] prod_sum;
  logic [35:0] prod_carry;
  logic        unused_neg;

  lane_mult #(
    .AW (16),
    .BW (16),
    .W  (36)
  ) u_mult (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .a_next      (mult_a),
    .b_next      (mult_b),
    .negate_next (mult_negate),
    .sum         (prod_sum),
    .carry       (prod_carry),
    .last_neg    (unused_neg)
  );

  // ACCUMULATION
  // Four products per entry: the first lands in slots 3, 7, 11, 15 with its start value
  // and the last in slots 6, 10, 14, 2, where it goes to the entry's own register.
  logic [35:0] acc;
  logic [35:0] a00;
  logic [35:0] a11;
  logic [35:0] a01_i;
  logic [35:0] a01_q;
  logic [35:0] base;
  logic [35:0] loading;
  logic [35:0] partial_sum;
  logic [35:0] partial_carry;
  logic [35:0] merged_sum;
  logic [35:0] merged_carry;
  logic [35:0] total;

  always_comb begin
    case (slot)
      4'd3: base = {{2{rn00[33]}}, rn00};
      4'd7: base = {{2{rn11[33]}}, rn11};
      4'd11: base = {{2{rn01_i[33]}}, rn01_i};
      4'd15: base = {{2{rn01_q[33]}}, rn01_q};
      default: base = acc;
    endcase
  end

  assign loading = (slot == 4'd3 || slot == 4'd7) ? delta : 36'd0;

  assign partial_sum = prod_sum ^ prod_carry ^ loading;
  assign partial_carry = ((prod_sum & prod_carry) | (prod_sum & loading) | (prod_carry & loading)) << 1;
  assign merged_sum = partial_sum ^ partial_carry ^ base;
  assign merged_carry = ((partial_sum & partial_carry) | (partial_sum & base) | (partial_carry & base)) << 1;
  assign total = merged_sum + merged_carry;

  gated_register #(
    .WIDTH (36)
  ) u_acc (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot[1:0] != 2'd2),
    .d       (total),
    .q       (acc)
  );

  gated_register #(
    .WIDTH (36)
  ) u_a00 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd6),
    .d       (total),
    .q       (a00)
  );

  gated_register #(
    .WIDTH (36)
  ) u_a11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd10),
    .d       (total),
    .q       (a11)
  );

  gated_register #(
    .WIDTH (36)
  ) u_a01_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd14),
    .d       (total),
    .q       (a01_i)
  );

  gated_register #(
    .WIDTH (36)
  ) u_a01_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd2),
    .d       (total),
    .q       (a01_q)
  );

  // NORMALIZATION SHIFT
  logic [4:0] shift_a;

  always_ff @(posedge clk) begin
    if (advance && slot == 4'd3) begin
      shift_a <= norm_shift(mag1(a00) | mag1(a11) | mag1(a01_i) | mag1(a01_q));
    end
  end

  // ROUNDING SHIFT
  // Each entry is shifted while its register still holds it; the off-diagonal entries are
  // shifted twice, because their two copies serve reads that lie more than 16 cycles apart.
  logic [35:0] round_in;
  logic [18:0] half;

  always_comb begin
    case (slot)
      4'd4: round_in = a00;
      4'd5: round_in = a01_q;
      4'd6: round_in = a01_i;
      4'd10: round_in = a11;
      4'd12: round_in = a01_i;
      default: round_in = a01_q;
    endcase
  end

  gated_register #(
    .WIDTH (19)
  ) u_half (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && (slot == 4'd4 || slot == 4'd5 || slot == 4'd6 || slot == 4'd10 || slot == 4'd12 || slot == 4'd13)),
    .d       (half_shift(round_in, shift_a)),
    .q       (half)
  );

  // ADJUGATE
  logic signed [18:0] half_signed;
  logic signed [18:0] rounded_wide;
  logic signed [19:0] negated;
  logic signed [19:0] negated_half;
  logic [17:0]        rounded;
  logic [17:0]        rounded_neg;

  assign half_signed = half;
  assign rounded_wide = (half_signed + 19'sd1) >>> 1;
  assign rounded = rounded_wide[17:0];
  assign negated = -{half_signed[18], half_signed};
  assign negated_half = negated >>> 1;
  assign rounded_neg = (negated_half == 20'sd131072) ? 18'h1FFFF : negated_half[17:0];

  gated_register #(
    .WIDTH (18)
  ) u_adj11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd5),
    .d       (rounded),
    .q       (adj11)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj01_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd6),
    .d       (rounded_neg),
    .q       (adj01_q)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj_i_early (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd7),
    .d       (rounded_neg),
    .q       (adj_i_early)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj00 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd11),
    .d       (rounded),
    .q       (adj00)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj_i_late (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd13),
    .d       (rounded_neg),
    .q       (adj_i_late)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj10_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd14),
    .d       (rounded),
    .q       (adj10_q)
  );

endmodule
