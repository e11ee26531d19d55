// Register bank clocked through clock gates of at most 32 flops each.
module gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GATES = (WIDTH + 31) / 32;
  localparam int SLICE = (WIDTH + GATES - 1) / GATES;

  // SLICES
  for (genvar g = 0; g < GATES; g++) begin : g_slice
    localparam int LOW = g * SLICE;
    localparam int HIGH = (LOW + SLICE < WIDTH ? LOW + SLICE : WIDTH) - 1;

    logic                gated_clk;
    logic [HIGH-LOW:0]   slice_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice_q <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = slice_q;
  end

endmodule
