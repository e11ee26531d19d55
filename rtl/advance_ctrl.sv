// Pipeline advance enable from three source registers placed at the centre of the block.
module advance_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic eq_rd_req,
  input  logic refill,
  input  logic needs_on_advance,
  output logic advance
);

  // SOURCE REGISTERS
  // The FFT return and the smoother keep their own copies of the last two flags, and the weight
  // store its own request register. The keep attribute stops synthesis from merging the two
  // request registers, which load the same pin.
  logic eq_request;
  logic hold_valid;
  logic needs_bin;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      eq_request <= 1'b0;
    end else begin
      eq_request <= eq_rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | load) begin
      hold_valid <= 1'b0;
      needs_bin <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~(advance & needs_bin)) | refill;
      if (advance) begin
        needs_bin <= needs_on_advance;
      end
    end
  end

  // ADVANCE
  assign advance = ~eq_request & (hold_valid | ~needs_bin);

endmodule
