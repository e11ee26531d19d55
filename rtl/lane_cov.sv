// Loaded covariance, its normalization and the adjugate of one bin.
module lane_cov (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         slot_step,
  input  logic [3:0]   slot_next,
  input  logic [127:0] h,
  input  logic [33:0]  rn00,
  input  logic [33:0]  rn11,
  input  logic [33:0]  rn01_i,
  input  logic [33:0]  rn01_q,
  input  logic [35:0]  delta,
  output logic [17:0]  adj00,
  output logic [17:0]  adj11,
  output logic [17:0]  adj01_q,
  output logic [17:0]  adj10_q,
  output logic [17:0]  adj_i_early,   // real part of adj01 and adj10
  output logic [17:0]  adj_i_late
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
  // H components in one-hot order: h00 I, h00 Q, h01 I, h01 Q, h10 I, h10 Q, h11 I, h11 Q.
  localparam logic [7:0] H00_I = 8'b0000_0001;
  localparam logic [7:0] H00_Q = 8'b0000_0010;
  localparam logic [7:0] H01_I = 8'b0000_0100;
  localparam logic [7:0] H01_Q = 8'b0000_1000;
  localparam logic [7:0] H10_I = 8'b0001_0000;
  localparam logic [7:0] H10_Q = 8'b0010_0000;
  localparam logic [7:0] H11_I = 8'b0100_0000;
  localparam logic [7:0] H11_Q = 8'b1000_0000;

  typedef struct packed {
    logic [7:0] mult_a;
    logic [7:0] mult_b;
    logic       negate;
    logic       acc_first;
    logic [3:0] start_pick;     // rn00, rn11, rn01 I, rn01 Q
    logic       start_delta;
    logic [3:0] entry_load;     // a00, a11, a01 I, a01 Q
    logic       shift_load;
    logic [3:0] round_pick;     // a00, a11, a01 I, a01 Q
    logic [5:0] adj_load;       // adj11, adj01 Q, early I, adj00, late I, adj10 Q
  } control_t;

  // The sixteen products issue in slots 1 to 15 and 0 and accumulate two slots later. Each
  // entry is summed in the slot after its fourth accumulation.
  function automatic control_t schedule(input logic [3:0] slot);
    control_t c;
    c = '0;
    case (slot)
      4'd1: begin
        c.mult_a = H00_I;
        c.mult_b = H00_I;
      end
      4'd2: begin
        c.mult_a = H00_Q;
        c.mult_b = H00_Q;
      end
      4'd3: begin
        c.mult_a = H01_I;
        c.mult_b = H01_I;
      end
      4'd4: begin
        c.mult_a = H01_Q;
        c.mult_b = H01_Q;
      end
      4'd5: begin
        c.mult_a = H10_I;
        c.mult_b = H10_I;
      end
      4'd6: begin
        c.mult_a = H10_Q;
        c.mult_b = H10_Q;
      end
      4'd7: begin
        c.mult_a = H11_I;
        c.mult_b = H11_I;
      end
      4'd8: begin
        c.mult_a = H11_Q;
        c.mult_b = H11_Q;
      end
      4'd9: begin
        c.mult_a = H00_I;
        c.mult_b = H10_I;
      end
      4'd10: begin
        c.mult_a = H00_Q;
        c.mult_b = H10_Q;
      end
      4'd11: begin
        c.mult_a = H01_I;
        c.mult_b = H11_I;
      end
      4'd12: begin
        c.mult_a = H01_Q;
        c.mult_b = H11_Q;
      end
      4'd13: begin
        c.mult_a = H00_Q;
        c.mult_b = H10_I;
      end
      4'd14: begin
        c.mult_a = H00_I;
        c.mult_b = H10_Q;
        c.negate = 1'b1;
      end
      4'd15: begin
        c.mult_a = H01_Q;
        c.mult_b = H11_I;
      end
      default: begin
        c.mult_a = H01_I;
        c.mult_b = H11_Q;
        c.negate = 1'b1;
      end
    endcase

    // accumulation
    case (slot)
      4'd3: begin
        c.acc_first = 1'b1;
        c.start_pick = 4'b0001;
        c.start_delta = 1'b1;
        c.entry_load = 4'b1000;
      end
      4'd7: begin
        c.acc_first = 1'b1;
        c.start_pick = 4'b0010;
        c.start_delta = 1'b1;
        c.entry_load = 4'b0001;
      end
      4'd11: begin
        c.acc_first = 1'b1;
        c.start_pick = 4'b0100;
        c.entry_load = 4'b0010;
      end
      4'd15: begin
        c.acc_first = 1'b1;
        c.start_pick = 4'b1000;
        c.entry_load = 4'b0100;
      end
      default: begin
      end
    endcase

    // normalization
    case (slot)
      4'd4: c.shift_load = 1'b1;
      4'd5: c.round_pick = 4'b0001;
      4'd6: c.round_pick = 4'b1000;
      4'd7: c.round_pick = 4'b0100;
      4'd11: c.round_pick = 4'b0010;
      4'd13: c.round_pick = 4'b0100;
      4'd14: c.round_pick = 4'b1000;
      default: begin
      end
    endcase

    // adjugate
    case (slot)
      4'd6: c.adj_load = 6'b00_0001;
      4'd7: c.adj_load = 6'b00_0010;
      4'd8: c.adj_load = 6'b00_0100;
      4'd12: c.adj_load = 6'b00_1000;
      4'd14: c.adj_load = 6'b01_0000;
      4'd15: c.adj_load = 6'b10_0000;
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

  // PRODUCTS
  logic [7:0][15:0] component;
  logic [7:0]       pick_a;
  logic [7:0]       pick_b;
  logic [15:0]      mult_a;
  logic [15:0]      mult_b;

  assign component = h;
  assign pick_a = ctrl.mult_a;
  assign pick_b = ctrl.mult_b;

  always_comb begin
    mult_a = '0;
    mult_b = '0;
    for (int k = 0; k < 8; k++) begin
      if (pick_a[k]) begin
        mult_a = mult_a | component[k];
      end
      if (pick_b[k]) begin
        mult_b = mult_b | component[k];
      end
    end
  end

  logic [35:0] prod_sum;
  logic [35:0] prod_carry;
  logic        unused_neg;

  lane_mult #(
    .AW (16),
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
  // The first product of an entry starts from its Rn entry and, on the diagonal, the loading.
  logic [35:0] acc_sum;
  logic [35:0] acc_carry;
  logic [33:0] start;
  logic [35:0] base_sum;
  logic [35:0] base_carry;
  logic [35:0] level_sum;
  logic [35:0] level_carry;
  logic [35:0] next_sum;
  logic [35:0] next_carry;

  always_comb begin
    start = ({34{ctrl.start_pick[0]}} & rn00)
          | ({34{ctrl.start_pick[1]}} & rn11)
          | ({34{ctrl.start_pick[2]}} & rn01_i)
          | ({34{ctrl.start_pick[3]}} & rn01_q);
  end

  assign base_sum = ctrl.acc_first ? {{2{start[33]}}, start} : acc_sum;
  assign base_carry = ctrl.acc_first ? ({36{ctrl.start_delta}} & delta) : acc_carry;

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

  // ENTRIES
  logic [35:0] total;
  logic [35:0] a00;
  logic [35:0] a11;
  logic [35:0] a01_i;
  logic [35:0] a01_q;

  lane_adder #(
    .W (36)
  ) u_adder (
    .a   (acc_sum),
    .b   (acc_carry),
    .sum (total)
  );

  gated_register #(
    .WIDTH (36)
  ) u_a00 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.entry_load[0]),
    .d       (total),
    .q       (a00)
  );

  gated_register #(
    .WIDTH (36)
  ) u_a11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.entry_load[1]),
    .d       (total),
    .q       (a11)
  );

  gated_register #(
    .WIDTH (36)
  ) u_a01_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.entry_load[2]),
    .d       (total),
    .q       (a01_i)
  );

  gated_register #(
    .WIDTH (36)
  ) u_a01_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.entry_load[3]),
    .d       (total),
    .q       (a01_q)
  );

  // NORMALIZATION SHIFT
  logic [4:0] shift_a;

  always_ff @(posedge clk) begin
    if (advance && ctrl.shift_load) begin
      shift_a <= norm_shift(mag1(a00) | mag1(a11) | mag1(a01_i) | mag1(a01_q));
    end
  end

  // ROUNDING SHIFT
  // Each entry is shifted while its register still holds it. The off-diagonal entries are
  // shifted twice, because their two copies serve reads more than 16 cycles apart.
  logic [35:0] round_in;
  logic [18:0] half;

  always_comb begin
    round_in = ({36{ctrl.round_pick[0]}} & a00)
             | ({36{ctrl.round_pick[1]}} & a11)
             | ({36{ctrl.round_pick[2]}} & a01_i)
             | ({36{ctrl.round_pick[3]}} & a01_q);
  end

  gated_register #(
    .WIDTH (19)
  ) u_half (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.round_pick != 4'd0),
    .d       (half_shift(round_in, shift_a)),
    .q       (half)
  );

  // ADJUGATE
  logic signed [18:0] half_signed;
  logic signed [18:0] rounded_wide;
  logic signed [19:0] negated;
  logic signed [19:0] negated_half;
  logic [17:0]        rounded;
  logic [17:0]        rounded_neg;

  assign half_signed = half;
  assign rounded_wide = (half_signed + 19'sd1) >>> 1;
  assign rounded = rounded_wide[17:0];
  assign negated = -{half_signed[18], half_signed};
  assign negated_half = negated >>> 1;
  assign rounded_neg = (negated_half == 20'sd131072) ? 18'h1FFFF : negated_half[17:0];

  gated_register #(
    .WIDTH (18)
  ) u_adj11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.adj_load[0]),
    .d       (rounded),
    .q       (adj11)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj01_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.adj_load[1]),
    .d       (rounded_neg),
    .q       (adj01_q)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj_i_early (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.adj_load[2]),
    .d       (rounded_neg),
    .q       (adj_i_early)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj00 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.adj_load[3]),
    .d       (rounded),
    .q       (adj00)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj_i_late (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.adj_load[4]),
    .d       (rounded_neg),
    .q       (adj_i_late)
  );

  gated_register #(
    .WIDTH (18)
  ) u_adj10_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance && ctrl.adj_load[5]),
    .d       (rounded),
    .q       (adj10_q)
  );

endmodule
