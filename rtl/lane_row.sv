// One row of G = H^H adj(A) and its stream gain beta on a dedicated multiplier.
module lane_row #(
  parameter bit ROW = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        slot_step,
  input  logic [3:0]  slot_next,
  input  logic [17:0] adj00,
  input  logic [17:0] adj11,
  input  logic [17:0] adj01_q,
  input  logic [17:0] adj10_q,
  input  logic [17:0] adj_i_early,
  input  logic [17:0] adj_i_late,
  input  logic [63:0] h_early,      // h0t in [31:0], h1t in [63:32]
  input  logic [63:0] h_late,
  input  logic [17:0] gn0_i,        // normalized g_t0 and g_t1 of this row
  input  logic [17:0] gn0_q,
  input  logic [17:0] gn1_i,
  input  logic [17:0] gn1_q,
  output logic [35:0] g0_i,
  output logic [35:0] g0_q,
  output logic [35:0] g1_i,
  output logic [35:0] g1_q,
  output logic [35:0] beta
);

  // SCHEDULE
  // Multiplicands in one-hot order: adj11, adj01 Q, early I, adj00, adj10 Q, late I, then
  // the normalized g_t1 I, g_t1 Q, g_t0 I, g_t0 Q for beta.
  localparam logic [9:0] ADJ11 = 10'b00_0000_0001;
  localparam logic [9:0] ADJ01_Q = 10'b00_0000_0010;
  localparam logic [9:0] ADJ_I_EARLY = 10'b00_0000_0100;
  localparam logic [9:0] ADJ00 = 10'b00_0000_1000;
  localparam logic [9:0] ADJ10_Q = 10'b00_0001_0000;
  localparam logic [9:0] ADJ_I_LATE = 10'b00_0010_0000;
  localparam logic [9:0] GN1_I = 10'b00_0100_0000;
  localparam logic [9:0] GN1_Q = 10'b00_1000_0000;
  localparam logic [9:0] GN0_I = 10'b01_0000_0000;
  localparam logic [9:0] GN0_Q = 10'b10_0000_0000;

  // Channel components: h0t I, h0t Q, h1t I, h1t Q of the early copy, then of the late copy.
  localparam logic [7:0] H0_I_EARLY = 8'b0000_0001;
  localparam logic [7:0] H0_Q_EARLY = 8'b0000_0010;
  localparam logic [7:0] H1_I_EARLY = 8'b0000_0100;
  localparam logic [7:0] H1_Q_EARLY = 8'b0000_1000;
  localparam logic [7:0] H0_I_LATE = 8'b0001_0000;
  localparam logic [7:0] H0_Q_LATE = 8'b0010_0000;
  localparam logic [7:0] H1_I_LATE = 8'b0100_0000;
  localparam logic [7:0] H1_Q_LATE = 8'b1000_0000;

  typedef struct packed {
    logic [9:0] mult_a;
    logic [7:0] mult_b;
    logic       negate;
    logic       acc_first;
    logic [4:0] result_load;    // g_t1 I, g_t1 Q, beta, g_t0 I, g_t0 Q
  } control_t;

  // Slots are those of row 0; row 1 runs the same schedule eight cycles later. Each entry
  // takes three products in a row, and the four slots between the two halves carry beta of
  // the previous bin, so the one carry-save accumulator serves all five sums.
  function automatic control_t schedule(input logic [3:0] slot);
    control_t c;
    c = '0;
    case (slot)
      // g_t1 I = h0t I n + h0t Q m + h1t I adj11
      4'd7: begin
        c.mult_a = ADJ11;
        c.mult_b = H1_I_EARLY;
      end
      4'd8: begin
        c.mult_a = ADJ01_Q;
        c.mult_b = H0_Q_EARLY;
      end
      4'd9: begin
        c.mult_a = ADJ_I_EARLY;
        c.mult_b = H0_I_EARLY;
      end
      // g_t1 Q = h0t I m - h0t Q n - h1t Q adj11
      4'd10: begin
        c.mult_a = ADJ11;
        c.mult_b = H1_Q_EARLY;
        c.negate = 1'b1;
      end
      4'd11: begin
        c.mult_a = ADJ01_Q;
        c.mult_b = H0_I_EARLY;
      end
      4'd12: begin
        c.mult_a = ADJ_I_EARLY;
        c.mult_b = H0_Q_EARLY;
        c.negate = 1'b1;
      end
      // beta of the previous bin
      4'd13: begin
        c.mult_a = GN1_I;
        c.mult_b = H1_I_LATE;
      end
      4'd14: begin
        c.mult_a = GN1_Q;
        c.mult_b = H1_Q_LATE;
        c.negate = 1'b1;
      end
      4'd15: begin
        c.mult_a = GN0_I;
        c.mult_b = H0_I_LATE;
      end
      4'd0: begin
        c.mult_a = GN0_Q;
        c.mult_b = H0_Q_LATE;
        c.negate = 1'b1;
      end
      // g_t0 I = h0t I adj00 + h1t I n + h1t Q adj10 Q
      4'd1: begin
        c.mult_a = ADJ10_Q;
        c.mult_b = H1_Q_LATE;
      end
      4'd2: begin
        c.mult_a = ADJ_I_LATE;
        c.mult_b = H1_I_LATE;
      end
      4'd3: begin
        c.mult_a = ADJ00;
        c.mult_b = H0_I_LATE;
      end
      // g_t0 Q = -h0t Q adj00 + h1t I adj10 Q - h1t Q n
      4'd4: begin
        c.mult_a = ADJ00;
        c.mult_b = H0_Q_LATE;
        c.negate = 1'b1;
      end
      4'd5: begin
        c.mult_a = ADJ10_Q;
        c.mult_b = H1_I_LATE;
      end
      default: begin
        c.mult_a = ADJ_I_LATE;
        c.mult_b = H1_Q_LATE;
        c.negate = 1'b1;
      end
    endcase

    // accumulation two slots after issue, sum one slot after the last product
    case (slot)
      4'd9: begin
        c.acc_first = 1'b1;
        c.result_load = 5'b1_0000;
      end
      4'd12: begin
        c.acc_first = 1'b1;
        c.result_load = 5'b0_0001;
      end
      4'd15: begin
        c.acc_first = 1'b1;
        c.result_load = 5'b0_0010;
      end
      4'd3: begin
        c.acc_first = 1'b1;
        c.result_load = 5'b0_0100;
      end
      4'd6: begin
        c.acc_first = 1'b1;
        c.result_load = 5'b0_1000;
      end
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
    .d       (schedule({slot_next[3] ^ ROW, slot_next[2:0]})),
    .q       (ctrl)
  );

  // PRODUCTS
  logic [9:0][17:0] multiplicand;
  logic [7:0][15:0] component;
  logic [9:0]       pick_a;
  logic [7:0]       pick_b;
  logic [17:0]      mult_a;
  logic [15:0]      mult_b;

  assign pick_a = ctrl.mult_a;
  assign pick_b = ctrl.mult_b;
  assign multiplicand = {gn0_q, gn0_i, gn1_q, gn1_i, adj_i_late, adj10_q, adj00, adj_i_early, adj01_q, adj11};
  assign component = {h_late, h_early};

  always_comb begin
    mult_a = '0;
    for (int k = 0; k < 10; k++) begin
      if (pick_a[k]) begin
        mult_a = mult_a | multiplicand[k];
      end
    end
    mult_b = '0;
    for (int k = 0; k < 8; k++) begin
      if (pick_b[k]) begin
        mult_b = mult_b | component[k];
      end
    end
  end

  logic [35:0] prod_sum;
  logic [35:0] prod_carry;
  logic        unused_neg;

  lane_mult #(
    .AW (18),
    .BW (16),
    .W  (36)
  ) u_mult (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .a_next      (mult_a),
    .b_next      (mult_b),
    .negate_next (ctrl.negate),
    .sum         (prod_sum),
    .carry       (prod_carry),
    .last_neg    (unused_neg)
  );

  // CARRY-SAVE ACCUMULATION
  logic [35:0] acc_sum;
  logic [35:0] acc_carry;
  logic [35:0] base_sum;
  logic [35:0] base_carry;
  logic [35:0] level_sum;
  logic [35:0] level_carry;
  logic [35:0] next_sum;
  logic [35:0] next_carry;

  assign base_sum = ctrl.acc_first ? 36'd0 : acc_sum;
  assign base_carry = ctrl.acc_first ? 36'd0 : acc_carry;

  assign level_sum = prod_sum ^ prod_carry ^ base_sum;
  assign level_carry = ((prod_sum & prod_carry) | (prod_sum & base_sum) | (prod_carry & base_sum)) << 1;
  assign next_sum = level_sum ^ level_carry ^ base_carry;
  assign next_carry = ((level_sum & level_carry) | (level_sum & base_carry) | (level_carry & base_carry)) << 1;

  gated_register #(
    .WIDTH (72)
  ) u_acc (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .d       ({next_carry, next_sum}),
    .q       ({acc_carry, acc_sum})
  );

  // SUMS
  logic [35:0] total;

  lane_adder #(
    .W (36)
  ) u_adder (
    .a   (acc_sum),
    .b   (acc_carry),
    .sum (total)
  );

  gated_register #(
    .WIDTH (36)
  ) u_g1_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[0]),
    .d       (total),
    .q       (g1_i)
  );

  gated_register #(
    .WIDTH (36)
  ) u_g1_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[1]),
    .d       (total),
    .q       (g1_q)
  );

  gated_register #(
    .WIDTH (36)
  ) u_beta (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[2]),
    .d       (total),
    .q       (beta)
  );

  gated_register #(
    .WIDTH (36)
  ) u_g0_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[3]),
    .d       (total),
    .q       (g0_i)
  );

  gated_register #(
    .WIDTH (36)
  ) u_g0_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.result_load[4]),
    .d       (total),
    .q       (g0_q)
  );

endmodule
