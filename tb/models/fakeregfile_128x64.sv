// Simulation model of the fakeregfile_128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];
  logic        write_unknown;

  assign write_unknown = wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx);

  // WRITE
  // A set mask bit writes that data bit. An unknown enable or address spoils
  // the whole array.
  always_ff @(posedge wclk) begin
    if (write_unknown) begin
      for (int i = 0; i < 128; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ
  // The output is unknown after a cycle without a read. A read of the word
  // being written in the same cycle returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
