// Through-bus register stage with one cycle of latency and no reset.
module thru_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         thru_in_valid,
  input  logic [255:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [255:0] thru_out_data
);

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 256 / GROUPS;

  // VALID
  always_ff @(posedge clk) begin
    thru_out_valid <= thru_in_valid;
  end

  // DATA
  // Each gate clocks 32 data flops and opens only for a valid beat
  for (genvar g = 0; g < GROUPS; g++) begin : g_data
    logic                  gated_clk;
    logic [GROUP_BITS-1:0] data_reg;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (thru_in_valid),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_reg <= thru_in_data[g*GROUP_BITS +: GROUP_BITS];
    end

    assign thru_out_data[g*GROUP_BITS +: GROUP_BITS] = data_reg;
  end

endmodule
