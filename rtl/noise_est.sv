// Noise covariance estimator over the tail taps, with its scaling by the tap count.
module noise_est (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        start,            // send phase begins
  input  logic [6:0]  noise_start,
  input  logic [2:0]  fft_shift,
  input  logic        beat_load,
  input  logic [6:0]  beat_tap,
  input  logic [63:0] tap_word0,        // {T01, T00}
  input  logic [63:0] tap_word1,        // {T11, T10}
  output logic [33:0] rn00,
  output logic [33:0] rn11,
  output logic [33:0] rn01_i,
  output logic [33:0] rn01_q,
  output logic        ready             // Rn scaled
);

  logic               operand_valid;
  logic               operand_half;
  logic               operand_last;
  logic [63:0]        operand_d;
  logic [63:0]        operand;
  logic               factor_valid;
  logic               factor_last;
  logic signed [15:0] factor_a [8];
  logic signed [15:0] factor_b [8];
  logic [391:0]       partial_d;
  logic [391:0]       partial;
  logic               partial_valid;
  logic               partial_last;
  logic signed [39:0] product [8];
  logic [123:0]       pair_d;
  logic [123:0]       pair;
  logic               pair_valid;
  logic               pair_last;
  logic signed [39:0] sum [4];
  logic               sums_final;

  // OPERANDS
  // A beat takes two advancing cycles, transmit polarization 0 first. The next
  // beat can come no sooner, because the send reads every second cycle at most.
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_half <= 1'b0;
      operand_last <= 1'b0;
    end else if (beat_load) begin
      operand_valid <= beat_tap >= noise_start;
      operand_half <= 1'b0;
      operand_last <= beat_tap == 7'd127;
    end else if (advance) begin
      if (operand_valid & ~operand_half) begin
        operand_half <= 1'b1;
      end else begin
        operand_valid <= 1'b0;
        operand_last <= 1'b0;
      end
    end
  end

  assign operand_d[31:0] = operand_half ? tap_word0[63:32] : tap_word0[31:0];
  assign operand_d[63:32] = operand_half ? tap_word1[63:32] : tap_word1[31:0];

  gated_register #(.WIDTH(64)) u_operand (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & operand_valid),
    .d       (operand_d),
    .q       (operand)
  );

  // MULTIPLIERS
  // T0 = operand[31:0] and T1 = operand[63:32]. Products 0 to 3 are the squares,
  // 4 to 7 the terms of T0 conj(T1).
  assign factor_a[0] = operand[15:0];
  assign factor_b[0] = operand[15:0];
  assign factor_a[1] = operand[31:16];
  assign factor_b[1] = operand[31:16];
  assign factor_a[2] = operand[47:32];
  assign factor_b[2] = operand[47:32];
  assign factor_a[3] = operand[63:48];
  assign factor_b[3] = operand[63:48];
  assign factor_a[4] = operand[15:0];
  assign factor_b[4] = operand[47:32];
  assign factor_a[5] = operand[31:16];
  assign factor_b[5] = operand[63:48];
  assign factor_a[6] = operand[31:16];
  assign factor_b[6] = operand[47:32];
  assign factor_a[7] = operand[15:0];
  assign factor_b[7] = operand[63:48];

  // The two halves of each product are added in the next stage.
  for (genvar m = 0; m < 8; m++) begin : g_multiplier
    logic signed [24:0] low;
    logic signed [23:0] high;
    logic signed [24:0] low_q;
    logic signed [23:0] high_q;

    noise_product u_product (
      .factor_a (factor_a[m]),
      .factor_b (factor_b[m]),
      .low      (low),
      .high     (high)
    );

    assign partial_d[49*m +: 49] = {high, low};
    assign {high_q, low_q} = partial[49*m +: 49];
    assign product[m] = (40'(high_q) <<< 8) + 40'(low_q);
  end

  gated_register #(.WIDTH(392)) u_partial (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & factor_valid),
    .d       (partial_d),
    .q       (partial)
  );

  // PAIRS
  // A tap is at most 16,384 in magnitude, so a sum of two products fits 31 bits.
  assign pair_d[30:0] = 31'(product[0] + product[1]);
  assign pair_d[61:31] = 31'(product[2] + product[3]);
  assign pair_d[92:62] = 31'(product[4] + product[5]);
  assign pair_d[123:93] = 31'(product[6] - product[7]);

  gated_register #(.WIDTH(124)) u_pair (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & partial_valid),
    .d       (pair_d),
    .q       (pair)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid <= 1'b0;
      factor_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      sums_final <= 1'b0;
    end else if (advance) begin
      factor_valid <= operand_valid;
      factor_last <= operand_valid & operand_half & operand_last;
      partial_valid <= factor_valid;
      partial_last <= factor_last;
      pair_valid <= partial_valid;
      pair_last <= partial_last;
      sums_final <= pair_last;
    end
  end

  // ACCUMULATORS
  for (genvar s = 0; s < 4; s++) begin : g_sum
    gated_register #(.WIDTH(40)) u_sum (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (start | (advance & pair_valid)),
      .d       (start ? 40'd0 : sum[s] + 40'(signed'(pair[31*s +: 31]))),
      .q       (sum[s])
    );
  end

  // RECIPROCAL OF THE TAP COUNT
  // RECIP = floor((2^17 + m) / (2m)) by restoring division, one quotient bit per
  // cycle, while the send runs.
  logic [7:0]  count_m;
  logic        divide_busy;
  logic [4:0]  divide_step;
  logic [17:0] dividend;
  logic [7:0]  remainder;
  logic [16:0] recip;
  logic [8:0]  trial;
  logic [9:0]  difference;

  assign count_m = 8'd128 - 8'(noise_start);
  assign trial = {remainder, dividend[17]};
  assign difference = 10'(trial) - 10'({count_m, 1'b0});

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_busy <= 1'b0;
    end else if (start) begin
      divide_busy <= 1'b1;
    end else if (divide_step == 5'd17) begin
      divide_busy <= 1'b0;
    end
  end

  gated_register #(.WIDTH(48)) u_divide (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start | divide_busy),
    .d       (start ? {5'd0, 1'b1, 9'd0, count_m, 8'd0, 17'd0}
                    : {divide_step + 5'd1, dividend[16:0], 1'b0,
                       difference[9] ? trial[7:0] : difference[7:0],
                       recip[15:0], ~difference[9]}),
    .q       ({divide_step, dividend, remainder, recip})
  );

  // SCALING
  // A shift-and-add product of each sum with RECIP, one multiplier bit per cycle
  // and then one more shift per FFT_SHIFT step. The rounding constant enters as a
  // carry at the step whose weight is 2^(6 + 2 FFT_SHIFT), so the rounded value
  // leaves in the upper bits with no separate adder.
  logic               scale_busy;
  logic               scale_write;
  logic               scale_load;
  logic [1:0]         scale_index;
  logic [4:0]         scale_step;
  logic [4:0]         last_step;
  logic [4:0]         round_step;
  logic               scale_carry;
  logic signed [40:0] scale_high;
  logic [16:0]        scale_low;
  logic signed [39:0] scale_factor;
  logic               scale_add;
  logic signed [40:0] scale_sum;
  logic [50:0]        scaled;
  logic [33:0]        saturated;

  assign scale_load = (sums_final & advance) | (scale_write & scale_index != 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_busy <= 1'b0;
      scale_write <= 1'b0;
      ready <= 1'b0;
    end else if (start) begin
      scale_busy <= 1'b0;
      scale_write <= 1'b0;
      ready <= 1'b0;
    end else if (sums_final & advance) begin
      scale_busy <= 1'b1;
      scale_write <= 1'b0;
    end else if (scale_busy) begin
      if (scale_write) begin
        scale_write <= 1'b0;
        if (scale_index == 2'd3) begin
          scale_busy <= 1'b0;
          ready <= 1'b1;
        end
      end else if (scale_step == last_step) begin
        scale_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sums_final & advance) begin
      scale_index <= 2'd0;
      last_step <= 5'd16 + {1'b0, fft_shift, 1'b0};
      round_step <= 5'd6 + {1'b0, fft_shift, 1'b0};
    end else if (scale_write) begin
      scale_index <= scale_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_load) begin
      scale_step <= 5'd0;
      scale_carry <= 1'b0;
    end else if (scale_busy) begin
      scale_step <= scale_step + 5'd1;
      scale_carry <= scale_step + 5'd1 == round_step;
    end
  end

  gated_register #(.WIDTH(40)) u_factor (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (scale_load),
    .d       (sum[(sums_final & advance) ? 2'd0 : scale_index + 2'd1]),
    .q       (scale_factor)
  );

  assign scale_add = scale_step <= 5'd16 && scale_low[0];
  assign scale_sum = scale_high + (scale_add ? 41'(scale_factor) : 41'sd0) + 41'(scale_carry);

  gated_register #(.WIDTH(58)) u_scale (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (scale_load | scale_busy),
    .d       (scale_load ? {41'sd0, recip} : {scale_sum[40], scale_sum, scale_low[16:1]}),
    .q       ({scale_high, scale_low})
  );

  // SATURATION AND RESULTS
  assign scaled = {scale_high, scale_low[16:7]};
  assign saturated = scaled[50:33] == {18{scaled[33]}} ? scaled[33:0] : {scaled[50], {33{~scaled[50]}}};

  gated_register #(.WIDTH(34)) u_rn00 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (scale_write & (scale_index == 2'd0)),
    .d       (saturated),
    .q       (rn00)
  );

  gated_register #(.WIDTH(34)) u_rn11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (scale_write & (scale_index == 2'd1)),
    .d       (saturated),
    .q       (rn11)
  );

  gated_register #(.WIDTH(34)) u_rn01_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (scale_write & (scale_index == 2'd2)),
    .d       (saturated),
    .q       (rn01_i)
  );

  gated_register #(.WIDTH(34)) u_rn01_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (scale_write & (scale_index == 2'd3)),
    .d       (saturated),
    .q       (rn01_q)
  );

endmodule
