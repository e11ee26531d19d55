// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // These two flops are the only ones in the design with an asynchronous
  // reset. They stay off the scan chains.
  (* keep *) logic stage1_reg;
  (* keep *) logic stage2_reg;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  assign rst_out_n = stage2_reg;

endmodule
