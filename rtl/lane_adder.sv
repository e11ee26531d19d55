// Kogge-Stone adder for the wide accumulations of the weight lane.
module lane_adder #(
  parameter int W = 36
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic [W-1:0] sum
);

  localparam int LEVELS = $clog2(W);

  // PREFIX TREE
  logic [LEVELS:0][W-1:0] generate_bits;
  logic [LEVELS:0][W-1:0] propagate_bits;

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < W; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_merge
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-(1<<l)]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-(1<<l)];
      end else begin : g_keep
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  // SUM
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][W-2:0], 1'b0};

endmodule
