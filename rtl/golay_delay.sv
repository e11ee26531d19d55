// Correlator delay line with its clock gates grouped by bit.
module golay_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  // A gate clocks the same bits of consecutive stages, so a register feeds the
  // next one on the same gated clock except at a group boundary. This keeps the
  // direct hops of the line off the skew between gated branches.
  //
  // Every stage holds the complement of the stage before it, with stage 0 holding
  // the complement of din. The kit's flops have an inverting output, so a hop then
  // needs no inverter between QN and D.
  if (DEPTH <= 32) begin : g_short

    // SEVERAL BITS PER GATE
    localparam int BITS_MAX = 32 / DEPTH;
    localparam int GROUPS = (WIDTH + BITS_MAX - 1) / BITS_MAX;
    localparam int BITS = (WIDTH + GROUPS - 1) / GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LOW = g * BITS;
      localparam int HIGH = (LOW + BITS < WIDTH ? LOW + BITS : WIDTH) - 1;

      logic              gated_clk;
      logic [HIGH-LOW:0] line [DEPTH];

      clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        line[0] <= ~din[HIGH:LOW];
        for (int i = 1; i < DEPTH; i++) begin
          line[i] <= ~line[i-1];
        end
      end

      assign dout[HIGH:LOW] = DEPTH % 2 == 1 ? ~line[DEPTH-1] : line[DEPTH-1];
    end

  end else begin : g_long

    // ONE BIT PER GATE
    localparam int SEGMENTS = (DEPTH + 31) / 32;
    localparam int LENGTH = (DEPTH + SEGMENTS - 1) / SEGMENTS;

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      logic [SEGMENTS:0] link;

      assign link[0] = ~din[b];

      for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
        localparam int FIRST = s * LENGTH;
        localparam int COUNT = (FIRST + LENGTH < DEPTH ? LENGTH : DEPTH - FIRST);

        logic             gated_clk;
        logic [COUNT-1:0] line;

        clock_gate u_gate (
          .clk       (clk),
          .enable    (enable),
          .scan_en   (scan_en),
          .gated_clk (gated_clk)
        );

        // Stage FIRST takes link[s] as it is, so link[s] is already the complement
        // of the stage before.
        always_ff @(posedge gated_clk) begin
          line <= {~line[COUNT-2:0], link[s]};
        end

        assign link[s+1] = ~line[COUNT-1];
      end

      assign dout[b] = DEPTH % 2 == 1 ? link[SEGMENTS] : ~link[SEGMENTS];
    end

  end

endmodule
