// Simulation model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0]  mem [0:255];
  logic         write_unknown;

  // A write that may happen with an unknown enable or address spoils the
  // whole array, so a four-state run shows it.
  assign write_unknown = ce_in !== 1'b0 && we_in !== 1'b0 && (ce_in !== 1'b1 || we_in !== 1'b1 || ^addr_in === 1'bx);

  // WRITE
  always_ff @(posedge clk) begin
    if (write_unknown) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // READ
  // The output is unknown after a cycle without a read. A write cycle returns
  // the old word, as the kit's model does.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
