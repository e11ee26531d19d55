// Exponent and 12-bit mantissas of both weight rows, assembled in the output word.
module lane_scale (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [3:0]   slot,
  input  logic [5:0]   row0_nb,
  input  logic [5:0]   row1_nb,
  input  logic         row0_positive,
  input  logic         row1_positive,
  input  logic [36:0]  prod1_i,
  input  logic [36:0]  prod1_q,
  input  logic [36:0]  prod0_i,
  input  logic [36:0]  prod0_q,
  output logic [103:0] word
);

  function automatic logic [35:0] mag1(input logic [36:0] value);
    return value[36] ? ~value[35:0] : value[35:0];
  endfunction

  // max(0, bitlen - 11)
  function automatic logic [4:0] norm_shift(input logic [35:0] merged);
    logic [4:0] shift;
    shift = '0;
    for (int i = 11; i < 36; i++) begin
      if (merged[i]) begin
        shift = 5'(i - 10);
      end
    end
    return shift;
  endfunction

  // Twice the value shifted down, so bit 0 is the rounding bit, clamped to the codes that
  // round into 12 bits.
  function automatic logic [13:0] half_shift(input logic [36:0] value, input logic [5:0] shift);
    logic signed [37:0] doubled;
    logic signed [37:0] shifted;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    if (shifted > 38'sd4094) begin
      return 14'sd4094;
    end
    if (shifted < -38'sd4097) begin
      return -14'sd4097;
    end
    return shifted[13:0];
  endfunction

  // Slots 0 to 6 serve row 0 and slots 8 to 14 serve row 1.
  logic row1;

  assign row1 = slot[3];

  // PRODUCT SHIFT
  logic [4:0] shift_p;

  always_ff @(posedge clk) begin
    if (advance && slot[2:0] == 3'd0) begin
      shift_p <= norm_shift(mag1(prod1_i) | mag1(prod1_q) | mag1(prod0_i) | mag1(prod0_q));
    end
  end

  // EXPONENT
  logic [5:0]        nb;
  logic              positive;
  logic signed [6:0] exp_raw;
  logic [3:0]        exponent;
  logic [5:0]        scale_next;
  logic [5:0]        scale;
  logic              zero;

  assign nb = row1 ? row1_nb : row0_nb;
  assign positive = row1 ? row1_positive : row0_positive;
  assign exp_raw = $signed({1'b0, nb}) + 7'sd4 - $signed({2'b0, shift_p});

  always_comb begin
    if (!positive) begin
      exponent = 4'd15;
    end else if (exp_raw < 7'sd0) begin
      exponent = 4'd0;
    end else if (exp_raw > 7'sd15) begin
      exponent = 4'd15;
    end else begin
      exponent = exp_raw[3:0];
    end
  end

  assign scale_next = nb + 6'd4 - {2'b0, exponent};

  always_ff @(posedge clk) begin
    if (advance && slot[2:0] == 3'd1) begin
      scale <= scale_next;
      zero <= !positive;
    end
  end

  logic [3:0] row0_exponent;
  logic [3:0] row1_exponent;

  always_ff @(posedge clk) begin
    if (advance && slot == 4'd1) begin
      row0_exponent <= exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && slot == 4'd9) begin
      row1_exponent <= exponent;
    end
  end

  // ROUNDING SHIFT
  logic [36:0] round_in;
  logic [13:0] half;
  logic        half_load;

  always_comb begin
    case (slot[2:0])
      3'd2: round_in = prod1_i;
      3'd3: round_in = prod1_q;
      3'd4: round_in = prod0_i;
      default: round_in = prod0_q;
    endcase
  end

  assign half_load = slot[2:0] == 3'd2 || slot[2:0] == 3'd3 || slot[2:0] == 3'd4 || slot[2:0] == 3'd5;

  gated_register #(
    .WIDTH (14)
  ) u_half (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && half_load),
    .d       (half_shift(round_in, scale)),
    .q       (half)
  );

  // MANTISSAS
  logic signed [13:0] half_signed;
  logic signed [13:0] rounded_wide;
  logic [11:0]        mantissa;

  assign half_signed = half;
  assign rounded_wide = (half_signed + 14'sd1) >>> 1;
  assign mantissa = zero ? 12'd0 : rounded_wide[11:0];

  logic [1:0][11:0] w0_i;
  logic [1:0][11:0] w0_q;
  logic [1:0][11:0] w1_i;
  logic [1:0][11:0] w1_q;

  for (genvar r = 0; r < 2; r++) begin : g_row
    gated_register #(
      .WIDTH (12)
    ) u_w1_i (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && slot == 4'(8 * r + 3)),
      .d       (mantissa),
      .q       (w1_i[r])
    );

    gated_register #(
      .WIDTH (12)
    ) u_w1_q (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && slot == 4'(8 * r + 4)),
      .d       (mantissa),
      .q       (w1_q[r])
    );

    gated_register #(
      .WIDTH (12)
    ) u_w0_i (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && slot == 4'(8 * r + 5)),
      .d       (mantissa),
      .q       (w0_i[r])
    );

    gated_register #(
      .WIDTH (12)
    ) u_w0_q (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && slot == 4'(8 * r + 6)),
      .d       (mantissa),
      .q       (w0_q[r])
    );
  end

  // OUTPUT WORD
  assign word = {row1_exponent, w1_q[1], w1_i[1], w0_q[1], w0_i[1],
                 row0_exponent, w1_q[0], w1_i[0], w0_q[0], w0_i[0]};

endmodule
