// Reciprocal of both stream gains and the unbiased row products on one shared multiplier.
module lane_recip (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        slot_step,
  input  logic [3:0]  slot_next,
  input  logic [35:0] row0_beta,
  input  logic [35:0] row1_beta,
  input  logic [17:0] row0_gn0_i,
  input  logic [17:0] row0_gn0_q,
  input  logic [17:0] row0_gn1_i,
  input  logic [17:0] row0_gn1_q,
  input  logic [17:0] row1_gn0_i,
  input  logic [17:0] row1_gn0_q,
  input  logic [17:0] row1_gn1_i,
  input  logic [17:0] row1_gn1_q,
  output logic [5:0]  row0_nb,
  output logic [5:0]  row1_nb,
  output logic        row0_positive,
  output logic        row1_positive,
  output logic [36:0] prod1_i,       // g'_t1 * q
  output logic [36:0] prod1_q,
  output logic [36:0] prod0_i,       // g'_t0 * q
  output logic [36:0] prod0_q
);

  // RTAB[idx] = floor(2^16 / (1 + (idx + 0.5) / 128) + 1/2)
  function automatic logic [128*17-1:0] rtab_table();
    logic [128*17-1:0] entries;
    int                divisor;
    for (int idx = 0; idx < 128; idx++) begin
      divisor = 257 + 2 * idx;
      entries[idx*17 +: 17] = 17'((2 ** 25 + divisor) / (2 * divisor));
    end
    return entries;
  endfunction

  localparam logic [128*17-1:0] RTAB = rtab_table();

  // SCHEDULE
  // Multiplier operands: a is mb, e' or q; b is T0 or one of the normalized G entries.
  localparam logic [2:0] A_MB = 3'b001;
  localparam logic [2:0] A_E = 3'b010;
  localparam logic [2:0] A_Q = 3'b100;

  localparam logic [7:0] B_T0 = 8'b0000_0001;
  localparam logic [7:0] B_ROW0_GN1_I = 8'b0000_0010;
  localparam logic [7:0] B_ROW0_GN1_Q = 8'b0000_0100;
  localparam logic [7:0] B_ROW0_GN0_Q = 8'b0000_1000;
  localparam logic [7:0] B_ROW1_GN1_I = 8'b0001_0000;
  localparam logic [7:0] B_ROW1_GN1_Q = 8'b0010_0000;
  localparam logic [7:0] B_ROW1_GN0_Q = 8'b0100_0000;
  localparam logic [7:0] B_GN0_I_HELD = 8'b1000_0000;

  typedef struct packed {
    logic       lead_load0;
    logic       lead_load1;
    logic       mantissa_load;
    logic       row1;
    logic [2:0] mult_a;
    logic [7:0] mult_b;
    logic       negate;
    logic       held_load;
    logic       held_row1;
    logic [1:0] offset;         // 1: rnd(2^34 - p, 16), 2: rnd(r1, 15)
    logic       e_load;
    logic       q_load;
    logic [3:0] prod_load;      // g'_t1 I, g'_t1 Q, g'_t0 Q, g'_t0 I
  } control_t;

  // Row 0 issues p in slot 6, r1 in slot 9 and its four products in slots 12, 13, 15 and 0;
  // row 1 uses the slots eight later. The last product of a row reads a held copy of
  // g'_t0 I, because the register itself is rewritten by the next bin one cycle earlier.
  function automatic control_t schedule(input logic [3:0] slot);
    control_t c;
    c = '0;
    c.mult_a = A_Q;
    c.mult_b = B_T0;
    case (slot)
      4'd4: c.lead_load0 = 1'b1;
      4'd12: c.lead_load1 = 1'b1;
      default: begin
      end
    endcase
    if (slot == 4'd5 || slot == 4'd13) begin
      c.mantissa_load = 1'b1;
      c.row1 = slot == 4'd13;
    end
    case (slot)
      4'd6,
      4'd14: begin
        c.mult_a = A_MB;
        c.negate = 1'b1;
      end
      4'd9,
      4'd1: c.mult_a = A_E;
      4'd12: c.mult_b = B_ROW0_GN1_I;
      4'd13: c.mult_b = B_ROW0_GN1_Q;
      4'd15: c.mult_b = B_ROW0_GN0_Q;
      4'd0: c.mult_b = B_GN0_I_HELD;
      4'd4: c.mult_b = B_ROW1_GN1_I;
      4'd5: c.mult_b = B_ROW1_GN1_Q;
      4'd7: c.mult_b = B_ROW1_GN0_Q;
      4'd8: c.mult_b = B_GN0_I_HELD;
      default: begin
      end
    endcase
    case (slot)
      4'd14: c.held_load = 1'b1;
      4'd6: begin
        c.held_load = 1'b1;
        c.held_row1 = 1'b1;
      end
      default: begin
      end
    endcase
    case (slot)
      4'd8,
      4'd0: begin
        c.offset = 2'd1;
        c.e_load = 1'b1;
      end
      4'd11,
      4'd3: begin
        c.offset = 2'd2;
        c.q_load = 1'b1;
      end
      4'd14,
      4'd6: c.prod_load = 4'b0001;
      4'd15,
      4'd7: c.prod_load = 4'b0010;
      4'd1,
      4'd9: c.prod_load = 4'b0100;
      4'd2,
      4'd10: c.prod_load = 4'b1000;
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

  // LEADING ONE
  function automatic logic [5:0] bitlen(input logic [34:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 35; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  logic [5:0] row0_lead;      // leading zeros of beta[34:0]
  logic [5:0] row1_lead;

  always_ff @(posedge clk) begin
    if (advance && ctrl.lead_load0) begin
      row0_nb <= bitlen(row0_beta[34:0]);
      row0_lead <= 6'd35 - bitlen(row0_beta[34:0]);
      row0_positive <= !row0_beta[35] && row0_beta != 36'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && ctrl.lead_load1) begin
      row1_nb <= bitlen(row1_beta[34:0]);
      row1_lead <= 6'd35 - bitlen(row1_beta[34:0]);
      row1_positive <= !row1_beta[35] && row1_beta != 36'd0;
    end
  end

  // MANTISSA
  logic [35:0] beta;
  logic [5:0]  lead;
  logic [34:0] aligned;
  logic [17:0] mb;

  assign beta = ctrl.row1 ? row1_beta : row0_beta;
  assign lead = ctrl.row1 ? row1_lead : row0_lead;
  assign aligned = beta[34:0] << lead;

  gated_register #(
    .WIDTH (18)
  ) u_mantissa (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.mantissa_load),
    .d       (aligned[34:17]),
    .q       (mb)
  );

  // HELD ENTRY
  logic [17:0] gn0_i_held;

  gated_register #(
    .WIDTH (18)
  ) u_held (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.held_load),
    .d       (ctrl.held_row1 ? row1_gn0_i : row0_gn0_i),
    .q       (gn0_i_held)
  );

  // PRODUCTS
  logic [17:0]      e_rounded;
  logic [17:0]      q;
  logic [16:0]      t0;
  logic [7:0][17:0] b_source;
  logic [7:0]       pick_b;
  logic [18:0]      mult_a;
  logic [17:0]      mult_b;

  assign pick_b = ctrl.mult_b;

  assign t0 = RTAB[mb[16:10]*17 +: 17];
  assign b_source = {gn0_i_held, row1_gn0_q, row1_gn1_q, row1_gn1_i, row0_gn0_q, row0_gn1_q, row0_gn1_i, {1'b0, t0}};

  always_comb begin
    mult_a = ({19{ctrl.mult_a[0]}} & {1'b0, mb})
           | ({19{ctrl.mult_a[1]}} & {1'b0, e_rounded})
           | ({19{ctrl.mult_a[2]}} & {1'b0, q});
    mult_b = '0;
    for (int k = 0; k < 8; k++) begin
      if (pick_b[k]) begin
        mult_b = mult_b | b_source[k];
      end
    end
  end

  logic [36:0] prod_sum;
  logic [36:0] prod_carry;
  logic        prod_neg;

  lane_mult #(
    .AW        (19),
    .BW        (18),
    .W         (37),
    .SPLIT_NEG (1'b1)
  ) u_mult (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .a_next      (mult_a),
    .b_next      (mult_b),
    .negate_next (ctrl.negate),
    .sum         (prod_sum),
    .carry       (prod_carry),
    .last_neg    (prod_neg)
  );

  // PRODUCT COMPLETION
  // The last Booth digit's increment rides in bit 16 of the rounding offset, which is free
  // in both offsets: 2^34 + 2^15 forms rnd(2^34 - p, 16) and 2^14 forms rnd(r1, 15).
  logic [36:0] offset;
  logic [36:0] merged_sum;
  logic [36:0] merged_carry;
  logic [36:0] total;

  always_comb begin
    case (ctrl.offset)
      2'd1: offset = 37'h4_0000_8000;
      2'd2: offset = 37'h0_0000_4000;
      default: offset = 37'd0;
    endcase
    offset[16] = prod_neg;
  end

  assign merged_sum = prod_sum ^ prod_carry ^ offset;
  assign merged_carry = ((prod_sum & prod_carry) | (prod_sum & offset) | (prod_carry & offset)) << 1;

  lane_adder #(
    .W (37)
  ) u_adder (
    .a   (merged_sum),
    .b   (merged_carry),
    .sum (total)
  );

  // The Newton error stays below 2^34, so its rounded value has 18 bits. With an 18-bit e'
  // and T0 below 2^16, r1 + 2^14 stays below 2^34, so bit 33 alone flags q >= 2^18.
  gated_register #(
    .WIDTH (18)
  ) u_e_rounded (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.e_load),
    .d       (total[33:16]),
    .q       (e_rounded)
  );

  gated_register #(
    .WIDTH (18)
  ) u_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.q_load),
    .d       (total[32:15] | {18{total[33]}}),
    .q       (q)
  );

  gated_register #(
    .WIDTH (37)
  ) u_prod1_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.prod_load[0]),
    .d       (total),
    .q       (prod1_i)
  );

  gated_register #(
    .WIDTH (37)
  ) u_prod1_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.prod_load[1]),
    .d       (total),
    .q       (prod1_q)
  );

  gated_register #(
    .WIDTH (37)
  ) u_prod0_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.prod_load[2]),
    .d       (total),
    .q       (prod0_q)
  );

  gated_register #(
    .WIDTH (37)
  ) u_prod0_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.prod_load[3]),
    .d       (total),
    .q       (prod0_i)
  );

endmodule
