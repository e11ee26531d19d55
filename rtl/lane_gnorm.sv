// Row normalization of G to 18 bits, shared by both rows eight cycles apart.
module lane_gnorm (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [3:0]  slot,
  input  logic [35:0] row0_g0_i,
  input  logic [35:0] row0_g0_q,
  input  logic [35:0] row0_g1_i,
  input  logic [35:0] row0_g1_q,
  input  logic [35:0] row1_g0_i,
  input  logic [35:0] row1_g0_q,
  input  logic [35:0] row1_g1_i,
  input  logic [35:0] row1_g1_q,
  output logic [17:0] row0_gn0_i,
  output logic [17:0] row0_gn0_q,
  output logic [17:0] row0_gn1_i,
  output logic [17:0] row0_gn1_q,
  output logic [17:0] row1_gn0_i,
  output logic [17:0] row1_gn0_q,
  output logic [17:0] row1_gn1_i,
  output logic [17:0] row1_gn1_q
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

  // Slots 8 to 13 serve row 0 and slots 0 to 5 serve row 1.
  logic row1;

  assign row1 = !slot[3];

  // NORMALIZATION SHIFT
  logic [35:0] g0_i;
  logic [35:0] g0_q;
  logic [35:0] g1_i;
  logic [35:0] g1_q;
  logic [4:0]  shift_g;

  assign g0_i = row1 ? row1_g0_i : row0_g0_i;
  assign g0_q = row1 ? row1_g0_q : row0_g0_q;
  assign g1_i = row1 ? row1_g1_i : row0_g1_i;
  assign g1_q = row1 ? row1_g1_q : row0_g1_q;

  always_ff @(posedge clk) begin
    if (advance && slot[2:0] == 3'd0) begin
      shift_g <= norm_shift(mag1(g0_i) | mag1(g0_q) | mag1(g1_i) | mag1(g1_q));
    end
  end

  // ROUNDING SHIFT
  logic [35:0] round_in;
  logic [18:0] half;
  logic        half_load;

  always_comb begin
    case (slot[2:0])
      3'd1: round_in = g1_i;
      3'd2: round_in = g1_q;
      3'd3: round_in = g0_i;
      default: round_in = g0_q;
    endcase
  end

  assign half_load = slot[2:0] == 3'd1 || slot[2:0] == 3'd2 || slot[2:0] == 3'd3 || slot[2:0] == 3'd4;

  gated_register #(
    .WIDTH (19)
  ) u_half (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && half_load),
    .d       (half_shift(round_in, shift_g)),
    .q       (half)
  );

  // NORMALIZED ROWS
  logic signed [18:0] half_signed;
  logic signed [18:0] rounded_wide;
  logic [17:0]        rounded;

  assign half_signed = half;
  assign rounded_wide = (half_signed + 19'sd1) >>> 1;
  assign rounded = rounded_wide[17:0];

  gated_register #(
    .WIDTH (18)
  ) u_row0_gn1_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd10),
    .d       (rounded),
    .q       (row0_gn1_i)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row0_gn1_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd11),
    .d       (rounded),
    .q       (row0_gn1_q)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row0_gn0_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd12),
    .d       (rounded),
    .q       (row0_gn0_i)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row0_gn0_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd13),
    .d       (rounded),
    .q       (row0_gn0_q)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row1_gn1_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd2),
    .d       (rounded),
    .q       (row1_gn1_i)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row1_gn1_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd3),
    .d       (rounded),
    .q       (row1_gn1_q)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row1_gn0_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd4),
    .d       (rounded),
    .q       (row1_gn0_i)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row1_gn0_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && slot == 4'd5),
    .d       (rounded),
    .q       (row1_gn0_q)
  );

endmodule
