// Two-flop synchronizer for a single-bit level crossing.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* keep *) logic stage1_reg;  // metastable stage
  (* keep *) logic stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= d;
    stage2_reg <= stage1_reg;
  end

  assign q = stage2_reg;

endmodule
