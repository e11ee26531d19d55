// Squaring unit of the noise estimator, with its operand pair and running sum.
module noise_unit #(
  parameter int KIND = 0                // operands 0: a, b  1: c, d  2: a + c, b + d  3: b + c, a - d
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        start,            // starts a new sum
  input  logic [6:0]  noise_start,
  input  logic [63:0] tap,              // {d, c, b, a} with T0 = a + jb and T1 = c + jd
  input  logic        tap_valid,
  input  logic        factor_valid,
  input  logic        partial_valid,
  input  logic        flush,            // one more update with cleared rows
  output logic [40:0] sum
);

  localparam int WIDTH = KIND < 2 ? 16 : 17;
  localparam int OUT = 2 * WIDTH + 1;

  logic [WIDTH-1:0] operand_x_d;
  logic [WIDTH-1:0] operand_y_d;
  logic [WIDTH-1:0] operand_x;
  logic [WIDTH-1:0] operand_y;
  logic [OUT-1:0]   sum_row;
  logic [OUT-1:0]   carry_row;
  logic [OUT-1:0]   partial_sum;
  logic [OUT-1:0]   partial_carry;
  logic [40:0]      offset;
  logic [40:0]      addend_sum;
  logic [40:0]      addend_carry;
  logic [40:0]      merge_sum;
  logic [40:0]      merge_majority;
  logic [21:0]      low_sum;
  logic [19:0]      high_sum;
  logic             pending;

  // OPERANDS
  if (KIND == 0) begin : g_square0
    assign operand_x_d = tap[15:0];
    assign operand_y_d = tap[31:16];
  end else if (KIND == 1) begin : g_square1
    assign operand_x_d = tap[47:32];
    assign operand_y_d = tap[63:48];
  end else if (KIND == 2) begin : g_cross_i
    assign operand_x_d = 17'(signed'(tap[15:0])) + 17'(signed'(tap[47:32]));
    assign operand_y_d = 17'(signed'(tap[31:16])) + 17'(signed'(tap[63:48]));
  end else begin : g_cross_q
    assign operand_x_d = 17'(signed'(tap[31:16])) + 17'(signed'(tap[47:32]));
    assign operand_y_d = 17'(signed'(tap[15:0])) - 17'(signed'(tap[63:48]));
  end

  gated_register #(.WIDTH(2 * WIDTH)) u_operand (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & tap_valid),
    .d       ({operand_y_d, operand_x_d}),
    .q       ({operand_y, operand_x})
  );

  // SQUARES
  noise_product #(.WIDTH(WIDTH)) u_product (
    .factor_x  (operand_x),
    .factor_y  (operand_y),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  // Cleared after the last result of a run
  gated_register #(.WIDTH(2 * OUT)) u_partial (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & (factor_valid | partial_valid)),
    .d       (factor_valid ? {carry_row, sum_row} : '0),
    .q       ({partial_carry, partial_sum})
  );

  // RUNNING SUM
  // Every result carries an extra 2^(2 WIDTH), so the sum starts from
  // -2m 2^(2 WIDTH) to cancel the 2m results of the field (-m is NOISE_START
  // + 128 modulo 2^8). The adder is split at bit 21 and the carry between the
  // halves enters the upper half one update later. The flush, an update with
  // cleared rows, adds the last such carry.
  assign offset = 41'({1'b1, noise_start}) << (2 * WIDTH + 1);
  assign addend_sum = 41'(partial_sum);
  assign addend_carry = 41'(partial_carry);
  assign merge_sum = sum ^ addend_sum ^ addend_carry;
  assign merge_majority = (sum & addend_sum) | (sum & addend_carry) | (addend_sum & addend_carry);
  assign low_sum = 22'(merge_sum[20:0]) + 22'({merge_majority[19:0], 1'b0});
  assign high_sum = merge_sum[40:21] + merge_majority[39:20] + 20'(pending);

  gated_register #(.WIDTH(42)) u_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start | (advance & (partial_valid | flush))),
    .d       (start ? {1'b0, offset} : {low_sum[21], high_sum, low_sum[20:0]}),
    .q       ({pending, sum})
  );

endmodule
