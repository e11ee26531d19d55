// One row of G = H^H adj(A) and its stream gain beta on a dedicated multiplier.
module lane_row #(
  parameter bit ROW = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [3:0]  slot,
  input  logic [17:0] adj00,
  input  logic [17:0] adj11,
  input  logic [17:0] adj01_q,
  input  logic [17:0] adj10_q,
  input  logic [17:0] adj_i_early,
  input  logic [17:0] adj_i_late,
  input  logic [63:0] h_early,      // h0t in [31:0], h1t in [63:32]
  input  logic [63:0] h_late,
  input  logic [17:0] gn0_i,        // normalized g_t0, g_t1 of this row
  input  logic [17:0] gn0_q,
  input  logic [17:0] gn1_i,
  input  logic [17:0] gn1_q,
  output logic [35:0] g0_i,
  output logic [35:0] g0_q,
  output logic [35:0] g1_i,
  output logic [35:0] g1_q,
  output logic [35:0] beta
);

  // Row 1 runs the schedule of row 0 eight cycles later.
  logic [3:0] row_slot;

  assign row_slot = {slot[3] ^ ROW, slot[2:0]};

  // PRODUCT SCHEDULE
  logic [15:0] h0_i_early;
  logic [15:0] h0_q_early;
  logic [15:0] h1_i_early;
  logic [15:0] h1_q_early;
  logic [15:0] h0_i_late;
  logic [15:0] h0_q_late;
  logic [15:0] h1_i_late;
  logic [15:0] h1_q_late;
  logic [17:0] mult_a;
  logic [15:0] mult_b;
  logic        mult_negate;

  assign h0_i_early = h_early[15:0];
  assign h0_q_early = h_early[31:16];
  assign h1_i_early = h_early[47:32];
  assign h1_q_early = h_early[63:48];
  assign h0_i_late = h_late[15:0];
  assign h0_q_late = h_late[31:16];
  assign h1_i_late = h_late[47:32];
  assign h1_q_late = h_late[63:48];

  always_comb begin
    mult_a = adj11;
    mult_b = h1_i_early;
    mult_negate = 1'b0;
    case (row_slot)
      // g_t1 I
      4'd6: begin
        mult_a = adj11;
        mult_b = h1_i_early;
      end
      4'd7: begin
        mult_a = adj01_q;
        mult_b = h0_q_early;
      end
      4'd8: begin
        mult_a = adj_i_early;
        mult_b = h0_i_early;
      end
      // g_t1 Q
      4'd9: begin
        mult_a = adj11;
        mult_b = h1_q_early;
        mult_negate = 1'b1;
      end
      4'd10: begin
        mult_a = adj01_q;
        mult_b = h0_i_early;
      end
      4'd15: begin
        mult_a = adj_i_early;
        mult_b = h0_q_early;
        mult_negate = 1'b1;
      end
      // beta of the previous bin
      4'd11: begin
        mult_a = gn1_i;
        mult_b = h1_i_late;
      end
      4'd12: begin
        mult_a = gn1_q;
        mult_b = h1_q_late;
        mult_negate = 1'b1;
      end
      4'd13: begin
        mult_a = gn0_i;
        mult_b = h0_i_late;
      end
      4'd14: begin
        mult_a = gn0_q;
        mult_b = h0_q_late;
        mult_negate = 1'b1;
      end
      // g_t0 I
      4'd0: begin
        mult_a = adj00;
        mult_b = h0_i_early;
      end
      4'd1: begin
        mult_a = adj10_q;
        mult_b = h1_q_late;
      end
      4'd2: begin
        mult_a = adj_i_late;
        mult_b = h1_i_late;
      end
      // g_t0 Q
      4'd3: begin
        mult_a = adj00;
        mult_b = h0_q_late;
        mult_negate = 1'b1;
      end
      4'd4: begin
        mult_a = adj10_q;
        mult_b = h1_i_late;
      end
      default: begin
        mult_a = adj_i_late;
        mult_b = h1_q_late;
        mult_negate = 1'b1;
      end
    endcase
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
    .negate_next (mult_negate),
    .sum         (prod_sum),
    .carry       (prod_carry),
    .last_neg    (unused_neg)
  );

  // ACCUMULATION
  logic [35:0] acc;
  logic [35:0] base;
  logic [35:0] merged_sum;
  logic [35:0] merged_carry;
  logic [35:0] total;

  always_comb begin
    case (row_slot)
      4'd8,
      4'd11,
      4'd13,
      4'd2,
      4'd5: base = 36'd0;
      4'd14,
      4'd15,
      4'd0: base = beta;
      default: base = acc;
    endcase
  end

  assign merged_sum = prod_sum ^ prod_carry ^ base;
  assign merged_carry = ((prod_sum & prod_carry) | (prod_sum & base) | (prod_carry & base)) << 1;
  assign total = merged_sum + merged_carry;

  logic acc_load;

  assign acc_load = row_slot == 4'd8 || row_slot == 4'd9 || row_slot == 4'd11 || row_slot == 4'd12
                 || row_slot == 4'd2 || row_slot == 4'd3 || row_slot == 4'd5 || row_slot == 4'd6;

  gated_register #(
    .WIDTH (36)
  ) u_acc (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && acc_load),
    .d       (total),
    .q       (acc)
  );

  gated_register #(
    .WIDTH (36)
  ) u_g1_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && row_slot == 4'd10),
    .d       (total),
    .q       (g1_i)
  );

  gated_register #(
    .WIDTH (36)
  ) u_g1_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && row_slot == 4'd1),
    .d       (total),
    .q       (g1_q)
  );

  gated_register #(
    .WIDTH (36)
  ) u_g0_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && row_slot == 4'd4),
    .d       (total),
    .q       (g0_i)
  );

  gated_register #(
    .WIDTH (36)
  ) u_g0_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && row_slot == 4'd7),
    .d       (total),
    .q       (g0_q)
  );

  gated_register #(
    .WIDTH (36)
  ) u_beta (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && (row_slot == 4'd13 || row_slot == 4'd14 || row_slot == 4'd15 || row_slot == 4'd0)),
    .d       (total),
    .q       (beta)
  );

endmodule
