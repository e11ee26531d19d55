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
  logic [63:0]        tap_d;
  logic [63:0]        tap;
  logic               tap_valid;
  logic               tap_last;
  logic               factor_valid;
  logic               factor_last;
  logic               partial_valid;
  logic               partial_last;
  logic               flush;
  logic               flush_last;
  logic               sums_final;
  logic [40:0]        sum [4];
  logic [40:0]        diagonal_d;
  logic [40:1]        diagonal;
  logic [39:0]        cross_sum [2];
  logic [39:0]        scale_input [4];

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

  assign tap_d[31:0] = operand_half ? tap_word0[63:32] : tap_word0[31:0];
  assign tap_d[63:32] = operand_half ? tap_word1[63:32] : tap_word1[31:0];

  // T0 = tap[31:0] and T1 = tap[63:32]
  gated_register #(.WIDTH(64)) u_tap (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & operand_valid),
    .d       (tap_d),
    .q       (tap)
  );

  // SQUARING UNITS
  // Units 0 and 1 add up a^2 + b^2 and c^2 + d^2 for T0 = a + jb and
  // T1 = c + jd. Units 2 and 3 add up (a + c)^2 + (b + d)^2 and
  // (b + c)^2 + (a - d)^2, which exceed S00 + S11 by twice the real and
  // imaginary parts of T0 conj(T1).
  for (genvar m = 0; m < 4; m++) begin : g_unit
    noise_unit #(.KIND(m)) u_unit (
      .clk           (clk),
      .scan_en       (scan_en),
      .advance       (advance),
      .start         (start),
      .noise_start   (noise_start),
      .tap           (tap),
      .tap_valid     (tap_valid),
      .factor_valid  (factor_valid),
      .partial_valid (partial_valid),
      .flush         (flush),
      .sum           (sum[m])
    );
  end

  // STAGE FLAGS
  // After the last result of a run the units take one more update, the flush,
  // with their partial rows cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
      factor_valid <= 1'b0;
      factor_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      flush <= 1'b0;
      flush_last <= 1'b0;
      sums_final <= 1'b0;
    end else if (advance) begin
      tap_valid <= operand_valid;
      tap_last <= operand_valid & operand_half & operand_last;
      factor_valid <= tap_valid;
      factor_last <= tap_last;
      partial_valid <= factor_valid;
      partial_last <= factor_last;
      flush <= partial_valid & ~factor_valid;
      flush_last <= partial_last;
      sums_final <= flush_last;
    end
  end

  // CROSS SUMS
  // S01 = (P - D) / 2 modulo 2^40, where P is the sum of unit 2 or 3 and
  // D = S00 + S11 is registered once the sums are final. P - D is even, so its
  // half is P[40:1] - D[40:1], one addition whose two low bits supply the 1 of
  // the negation.
  assign diagonal_d = sum[0] + sum[1];

  gated_register #(.WIDTH(40)) u_diagonal (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sums_final & advance),
    .d       (diagonal_d[40:1]),
    .q       (diagonal)
  );

  for (genvar p = 0; p < 2; p++) begin : g_cross
    logic [40:0] doubled;

    assign doubled = {sum[2+p][40:1], 1'b1} + {~diagonal, 1'b1};
    assign cross_sum[p] = doubled[40:1];
  end

  assign scale_input[0] = sum[0][39:0];
  assign scale_input[1] = sum[1][39:0];
  assign scale_input[2] = cross_sum[0];
  assign scale_input[3] = cross_sum[1];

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
  logic               scale_select;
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

  // The data selects leave out advance, a late net of high fanout. The product
  // register may then load after the last write instead of shifting, which is
  // never read.
  assign scale_select = ~scale_busy | scale_write;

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
    .d       (scale_input[scale_busy ? scale_index + 2'd1 : 2'd0]),
    .q       (scale_factor)
  );

  assign scale_add = scale_step <= 5'd16 && scale_low[0];
  assign scale_sum = scale_high + (scale_add ? 41'(scale_factor) : 41'sd0) + 41'(scale_carry);

  gated_register #(.WIDTH(58)) u_scale (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (scale_load | scale_busy),
    .d       (scale_select ? {41'sd0, recip} : {scale_sum[40], scale_sum, scale_low[16:1]}),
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
