// Signed 16x16 product in two halves, split at the low byte of the second factor.
module noise_product (
  input  logic signed [15:0] factor_a,
  input  logic signed [15:0] factor_b,
  output logic signed [24:0] low,       // factor_a * factor_b[7:0]
  output logic signed [23:0] high       // factor_a * factor_b[15:8], weight 2^8
);

  assign low = factor_a * signed'({1'b0, factor_b[7:0]});
  assign high = factor_a * signed'(factor_b[15:8]);

endmodule
