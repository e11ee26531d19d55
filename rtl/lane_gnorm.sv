// Row normalization of G to 18 bits, shared by both rows eight cycles apart.
module lane_gnorm (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        slot_step,
  input  logic [3:0]  slot_next,
  input  logic [35:0] row0_g0_i,
  input  logic [35:0] row0_g0_q,
  input  logic [35:0] row0_g1_i,
  input  logic [35:0] row0_g1_q,
  input  logic [35:0] row1_g0_i,
  input  logic [35:0] row1_g0_q,
  input  logic [35:0] row1_g1_i,
  input  logic [35:0] row1_g1_q,
  output logic [17:0] row0_gn0_i,
  output logic [17:0] row0_gn0_q,
  output logic [17:0] row0_gn1_i,
  output logic [17:0] row0_gn1_q,
  output logic [17:0] row1_gn0_i,
  output logic [17:0] row1_gn0_q,
  output logic [17:0] row1_gn1_i,
  output logic [17:0] row1_gn1_q
);

  function automatic logic [34:0] mag1(input logic [35:0] value);
    return value[35] ? ~value[34:0] : value[34:0];
  endfunction

  // max(0, bitlen - 17)
  function automatic logic [4:0] norm_shift(input logic [34:0] merged);
    logic [4:0] shift;
    shift = '0;
    for (int i = 17; i < 35; i++) begin
      if (merged[i]) begin
        shift = 5'(i - 16);
      end
    end
    return shift;
  endfunction

  // Twice the value shifted down, so bit 0 is the rounding bit. The normalization keeps it
  // within 19 bits; only the top code is pulled down, because it would round to 2^17.
  function automatic logic [18:0] half_shift(input logic [35:0] value, input logic [4:0] shift);
    logic signed [36:0] doubled;
    logic signed [36:0] shifted;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    if (shifted[18:0] == 19'h3FFFF) begin
      return 19'h3FFFE;
    end
    return shifted[18:0];
  endfunction

  // SCHEDULE
  typedef struct packed {
    logic       shift_load;
    logic       shift_row1;
    logic [7:0] round_pick;     // g_t1 I, g_t1 Q, g_t0 I, g_t0 Q of row 0, then of row 1
    logic [7:0] result_load;    // same order
  } control_t;

  // Row 0 uses slots 10 to 15 and row 1 slots 2 to 7.
  function automatic control_t schedule(input logic [3:0] slot);
    control_t c;
    c = '0;
    case (slot)
      4'd10: c.shift_load = 1'b1;
      4'd11: c.round_pick = 8'b0000_0001;
      4'd12: begin
        c.round_pick = 8'b0000_0010;
        c.result_load = 8'b0000_0001;
      end
      4'd13: begin
        c.round_pick = 8'b0000_0100;
        c.result_load = 8'b0000_0010;
      end
      4'd14: begin
        c.round_pick = 8'b0000_1000;
        c.result_load = 8'b0000_0100;
      end
      4'd15: c.result_load = 8'b0000_1000;
      4'd2: begin
        c.shift_load = 1'b1;
        c.shift_row1 = 1'b1;
      end
      4'd3: c.round_pick = 8'b0001_0000;
      4'd4: begin
        c.round_pick = 8'b0010_0000;
        c.result_load = 8'b0001_0000;
      end
      4'd5: begin
        c.round_pick = 8'b0100_0000;
        c.result_load = 8'b0010_0000;
      end
      4'd6: begin
        c.round_pick = 8'b1000_0000;
        c.result_load = 8'b0100_0000;
      end
      4'd7: c.result_load = 8'b1000_0000;
      default: begin
      end
    endcase
    return c;
  endfunction

  control_t ctrl;

  gated_register #(
    .WIDTH ($bits(control_t))
  ) u_ctrl (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (slot_step),
    .d       (schedule(slot_next)),
    .q       (ctrl)
  );

  // NORMALIZATION SHIFT
  logic [35:0] g0_i;
  logic [35:0] g0_q;
  logic [35:0] g1_i;
  logic [35:0] g1_q;
  logic [4:0]  shift_g;

  assign g0_i = ctrl.shift_row1 ? row1_g0_i : row0_g0_i;
  assign g0_q = ctrl.shift_row1 ? row1_g0_q : row0_g0_q;
  assign g1_i = ctrl.shift_row1 ? row1_g1_i : row0_g1_i;
  assign g1_q = ctrl.shift_row1 ? row1_g1_q : row0_g1_q;

  always_ff @(posedge clk) begin
    if (advance && ctrl.shift_load) begin
      shift_g <= norm_shift(mag1(g0_i) | mag1(g0_q) | mag1(g1_i) | mag1(g1_q));
    end
  end

  // ROUNDING SHIFT
  logic [7:0][35:0] entry;
  logic [7:0]       round_pick;
  logic [35:0]      round_in;
  logic [18:0]      half;

  assign round_pick = ctrl.round_pick;

  assign entry = {row1_g0_q, row1_g0_i, row1_g1_q, row1_g1_i, row0_g0_q, row0_g0_i, row0_g1_q, row0_g1_i};

  always_comb begin
    round_in = '0;
    for (int k = 0; k < 8; k++) begin
      if (round_pick[k]) begin
        round_in = round_in | entry[k];
      end
    end
  end

  gated_register #(
    .WIDTH (19)
  ) u_half (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.round_pick != 8'd0),
    .d       (half_shift(round_in, shift_g)),
    .q       (half)
  );

  // NORMALIZED ROWS
  logic signed [18:0] half_signed;
  logic signed [18:0] rounded_wide;
  logic [17:0]        rounded;

  assign half_signed = half;
  assign rounded_wide = (half_signed + 19'sd1) >>> 1;
  assign rounded = rounded_wide[17:0];

  gated_register #(
    .WIDTH (18)
  ) u_row0_gn1_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[0]),
    .d       (rounded),
    .q       (row0_gn1_i)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row0_gn1_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[1]),
    .d       (rounded),
    .q       (row0_gn1_q)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row0_gn0_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[2]),
    .d       (rounded),
    .q       (row0_gn0_i)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row0_gn0_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[3]),
    .d       (rounded),
    .q       (row0_gn0_q)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row1_gn1_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[4]),
    .d       (rounded),
    .q       (row1_gn1_i)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row1_gn1_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[5]),
    .d       (rounded),
    .q       (row1_gn1_q)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row1_gn0_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[6]),
    .d       (rounded),
    .q       (row1_gn0_i)
  );

  gated_register #(
    .WIDTH (18)
  ) u_row1_gn0_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[7]),
    .d       (rounded),
    .q       (row1_gn0_q)
  );

endmodule
