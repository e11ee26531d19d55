// Domain reset pipeline, a reset synchronizer followed by two plain flops.
module reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst
);

  logic       sync_n;
  logic [1:0] rst_delay;

  reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (sync_n)
  );

  // Plain flops, so assertion also reaches the domain on a clock edge
  always_ff @(posedge clk) begin
    rst_delay[0] <= ~sync_n;
    rst_delay[1] <= rst_delay[0];
  end

  assign rst = rst_delay[1];

endmodule
