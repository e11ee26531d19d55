// Radix-4 Booth multiplier with an operand stage and a carry-save output stage.
module lane_mult #(
  parameter int AW = 18,
  parameter int BW = 16,
  parameter int W = 36,
  parameter bit SPLIT_NEG = 1'b0
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          advance,
  input  logic [AW-1:0] a_next,       // multiplicand, signed
  input  logic [BW-1:0] b_next,       // Booth-coded operand, signed
  input  logic          negate_next,
  output logic [W-1:0]  sum,
  output logic [W-1:0]  carry,
  output logic          last_neg      // weight 2^(BW-2), only with SPLIT_NEG
);

  localparam int DIGITS = BW / 2;
  localparam int ROWS = SPLIT_NEG ? DIGITS : DIGITS + 1;

  // The sign bit of every partial product is inverted and this constant restores the sum.
  function automatic logic [W-1:0] sign_bias();
    logic [W-1:0] bias;
    bias = '0;
    for (int i = 0; i < DIGITS; i++) begin
      bias = bias - (W'(1) << (AW + 2 * i));
    end
    return bias;
  endfunction

  localparam logic [W-1:0] SIGN_BIAS = sign_bias();

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int l = 0; l < 16; l++) begin
      if (rows_after(l) > 2) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // BOOTH RECODING
  logic [BW:0]       b_ext;
  logic [DIGITS-1:0] one_next;
  logic [DIGITS-1:0] two_next;
  logic [DIGITS-1:0] neg_next;

  assign b_ext = {b_next, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      one_next[i] = b_ext[2*i+1] ^ b_ext[2*i];
      two_next[i] = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
      neg_next[i] = b_ext[2*i+2] ^ negate_next;
    end
  end

  // OPERAND STAGE
  logic [AW-1:0]     a;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] neg;

  gated_register #(
    .WIDTH (AW + 3 * DIGITS)
  ) u_operand (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .d       ({a_next, one_next, two_next, neg_next}),
    .q       ({a, one, two, neg})
  );

  // PARTIAL PRODUCTS
  logic [AW:0]  a_ext;
  logic [AW:0]  a_twice;
  logic [AW:0]  partial [DIGITS];

  assign a_ext = {a[AW-1], a};
  assign a_twice = {a, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    assign partial[i] = (({(AW + 1){one[i]}} & a_ext) | ({(AW + 1){two[i]}} & a_twice)) ^ {(AW + 1){neg[i]}};
  end

  logic                   first_positive;
  logic [ROWS-1:0][W-1:0] row;

  assign first_positive = ~partial[0][AW];

  always_comb begin
    row[0] = {SIGN_BIAS[W-1:AW] + (W - AW)'(first_positive), partial[0][AW-1:0]};
    for (int i = 1; i < DIGITS; i++) begin
      row[i] = (W'({~partial[i][AW], partial[i][AW-1:0]}) << (2 * i)) | (W'(neg[i-1]) << (2 * i - 2));
    end
    if (!SPLIT_NEG) begin
      row[ROWS-1] = W'(neg[DIGITS-1]) << (2 * DIGITS - 2);
    end
  end

  // CARRY-SAVE TREE
  logic [LEVELS:0][ROWS-1:0][W-1:0] node;

  assign node[0] = row;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    localparam int TRIPLES = COUNT / 3;

    for (genvar k = 0; k < TRIPLES; k++) begin : g_csa
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;

      assign x = node[l][3*k];
      assign y = node[l][3*k+1];
      assign z = node[l][3*k+2];
      assign node[l+1][2*k] = x ^ y ^ z;
      assign node[l+1][2*k+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar k = 0; k < COUNT % 3; k++) begin : g_pass
      assign node[l+1][2*TRIPLES+k] = node[l][3*TRIPLES+k];
    end

    for (genvar k = 2 * TRIPLES + COUNT % 3; k < ROWS; k++) begin : g_unused
      assign node[l+1][k] = '0;
    end
  end

  // CARRY-SAVE STAGE
  logic last_neg_next;

  assign last_neg_next = SPLIT_NEG ? neg[DIGITS-1] : 1'b0;

  gated_register #(
    .WIDTH (2 * W + 1)
  ) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .d       ({last_neg_next, node[LEVELS][1], node[LEVELS][0]}),
    .q       ({last_neg, carry, sum})
  );

endmodule
