// Exponent and 12-bit mantissas of both weight rows, assembled in the output word.
module lane_scale (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         slot_step,
  input  logic [3:0]   slot_next,
  input  logic [5:0]   row0_nb,
  input  logic [5:0]   row1_nb,
  input  logic         row0_positive,
  input  logic         row1_positive,
  input  logic [36:0]  prod1_i,
  input  logic [36:0]  prod1_q,
  input  logic [36:0]  prod0_i,
  input  logic [36:0]  prod0_q,
  output logic [103:0] word
);

  function automatic logic [35:0] mag1(input logic [36:0] value);
    return value[36] ? ~value[35:0] : value[35:0];
  endfunction

  // max(0, bitlen - 11)
  function automatic logic [4:0] norm_shift(input logic [35:0] merged);
    logic [4:0] shift;
    shift = '0;
    for (int i = 11; i < 36; i++) begin
      if (merged[i]) begin
        shift = 5'(i - 10);
      end
    end
    return shift;
  endfunction

  // Twice the value shifted down, so bit 0 is the rounding bit, clamped to the codes that
  // round into 12 bits.
  function automatic logic [13:0] half_shift(input logic [36:0] value, input logic [5:0] shift);
    logic signed [37:0] doubled;
    logic signed [37:0] shifted;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    if (shifted > 38'sd4094) begin
      return 14'sd4094;
    end
    if (shifted < -38'sd4097) begin
      return -14'sd4097;
    end
    return shifted[13:0];
  endfunction

  // SCHEDULE
  typedef struct packed {
    logic       shift_load;
    logic       scale_load;
    logic       row1;
    logic [1:0] exponent_load;  // row 0, row 1
    logic [3:0] round_pick;     // g'_t1 I, g'_t1 Q, g'_t0 Q, g'_t0 I products
    logic [7:0] field_load;     // w_t1 I, w_t1 Q, w_t0 Q, w_t0 I of row 0, then of row 1
  } control_t;

  // Row 0 uses slots 3 to 9 and row 1 slots 11 to 1.
  function automatic control_t schedule(input logic [3:0] slot);
    control_t c;
    c = '0;
    c.row1 = slot >= 4'd11 || slot < 4'd3;
    case (slot)
      4'd3,
      4'd11: c.shift_load = 1'b1;
      4'd4: begin
        c.scale_load = 1'b1;
        c.exponent_load = 2'b01;
      end
      4'd12: begin
        c.scale_load = 1'b1;
        c.exponent_load = 2'b10;
      end
      default: begin
      end
    endcase
    case (slot)
      4'd5,
      4'd13: c.round_pick = 4'b0001;
      4'd6,
      4'd14: c.round_pick = 4'b0010;
      4'd7,
      4'd15: c.round_pick = 4'b0100;
      4'd8,
      4'd0: c.round_pick = 4'b1000;
      default: begin
      end
    endcase
    case (slot)
      4'd6: c.field_load = 8'b0000_0001;
      4'd7: c.field_load = 8'b0000_0010;
      4'd8: c.field_load = 8'b0000_0100;
      4'd9: c.field_load = 8'b0000_1000;
      4'd14: c.field_load = 8'b0001_0000;
      4'd15: c.field_load = 8'b0010_0000;
      4'd0: c.field_load = 8'b0100_0000;
      4'd1: c.field_load = 8'b1000_0000;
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

  // PRODUCT SHIFT
  logic [4:0] shift_p;

  always_ff @(posedge clk) begin
    if (advance && ctrl.shift_load) begin
      shift_p <= norm_shift(mag1(prod1_i) | mag1(prod1_q) | mag1(prod0_i) | mag1(prod0_q));
    end
  end

  // EXPONENT
  // The three outcomes of the clamp are formed side by side: in range the scale is sP,
  // below range it is nb + 4 and above range nb - 11.
  logic [5:0]        nb;
  logic              positive;
  logic [6:0]        nb_plus;
  logic signed [7:0] exp_raw;
  logic [3:0]        exponent;
  logic [5:0]        scale_next;
  logic [5:0]        scale;
  logic              zero;

  assign nb = ctrl.row1 ? row1_nb : row0_nb;
  assign positive = ctrl.row1 ? row1_positive : row0_positive;
  assign nb_plus = {1'b0, nb} + 7'd4;
  assign exp_raw = $signed({1'b0, nb_plus}) - $signed({3'b0, shift_p});

  always_comb begin
    if (exp_raw < 8'sd0) begin
      exponent = 4'd0;
      scale_next = nb_plus[5:0];
    end else if (exp_raw > 8'sd15) begin
      exponent = 4'd15;
      scale_next = nb - 6'd11;
    end else begin
      exponent = exp_raw[3:0];
      scale_next = {1'b0, shift_p};
    end
    if (!positive) begin
      exponent = 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && ctrl.scale_load) begin
      scale <= scale_next;
      zero <= !positive;
    end
  end

  logic [3:0] row0_exponent;
  logic [3:0] row1_exponent;

  always_ff @(posedge clk) begin
    if (advance && ctrl.exponent_load[0]) begin
      row0_exponent <= exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && ctrl.exponent_load[1]) begin
      row1_exponent <= exponent;
    end
  end

  // ROUNDING SHIFT
  logic [36:0] round_in;
  logic [13:0] half;

  always_comb begin
    round_in = ({37{ctrl.round_pick[0]}} & prod1_i)
             | ({37{ctrl.round_pick[1]}} & prod1_q)
             | ({37{ctrl.round_pick[2]}} & prod0_q)
             | ({37{ctrl.round_pick[3]}} & prod0_i);
  end

  gated_register #(
    .WIDTH (14)
  ) u_half (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.round_pick != 4'd0),
    .d       (half_shift(round_in, scale)),
    .q       (half)
  );

  // MANTISSAS
  logic signed [13:0] half_signed;
  logic signed [13:0] rounded_wide;
  logic [11:0]        mantissa;

  assign half_signed = half;
  assign rounded_wide = (half_signed + 14'sd1) >>> 1;
  assign mantissa = zero ? 12'd0 : rounded_wide[11:0];

  logic [1:0][11:0] w0_i;
  logic [1:0][11:0] w0_q;
  logic [1:0][11:0] w1_i;
  logic [1:0][11:0] w1_q;

  for (genvar r = 0; r < 2; r++) begin : g_row
    gated_register #(
      .WIDTH (12)
    ) u_w1_i (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && ctrl.field_load[4*r]),
      .d       (mantissa),
      .q       (w1_i[r])
    );

    gated_register #(
      .WIDTH (12)
    ) u_w1_q (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && ctrl.field_load[4*r+1]),
      .d       (mantissa),
      .q       (w1_q[r])
    );

    gated_register #(
      .WIDTH (12)
    ) u_w0_q (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && ctrl.field_load[4*r+2]),
      .d       (mantissa),
      .q       (w0_q[r])
    );

    gated_register #(
      .WIDTH (12)
    ) u_w0_i (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (advance && ctrl.field_load[4*r+3]),
      .d       (mantissa),
      .q       (w0_i[r])
    );
  end

  // OUTPUT WORD
  assign word = {row1_exponent, w1_q[1], w1_i[1], w0_q[1], w0_i[1],
                 row0_exponent, w1_q[0], w1_i[0], w0_q[0], w0_i[0]};

endmodule
