// Circular [1 2 1]/4 bin smoothing and round-robin dispatch to the weight lanes.
module smoother #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 load,
  input  logic [127:0]         hold_data,
  output logic                 take,
  output logic                 needs_on_advance,   // needs-bin flag after an advancing edge
  output logic [3:0]           global_slot,
  output logic [LANES-1:0]     lane_valid,
  output logic [8:0]           lane_bin,
  output logic [127:0]         lane_h,
  input  logic [4*LANES-1:0]   lane_slot
);

  localparam int STEP = 16 / LANES;

  // The bin for lane l is computed one advancing cycle before global_slot reaches l * STEP.
  function automatic logic [3:0] compute_slot(input logic [1:0] lane);
    return 4'(int'(lane) * STEP - 1);
  endfunction

  // Bins 0 and 1 are taken in the two slots before the first compute, so that a return
  // arriving at full rate meets the schedule without an idle round.
  localparam logic [3:0] PRIME_SLOT = 4'd13;

  // SCHEDULE STATE
  logic       active;
  logic       needs;
  logic       have_0;                   // bin 0 taken
  logic       have_1;                   // bin 1 taken
  logic       wrap;                     // bins 511 and 0 are smoothed from the saved bins
  logic       last;                     // bin 0 is smoothed next
  logic [8:0] out_count;                // smoothed bins sent to the lanes
  logic [1:0] next_lane;
  logic       compute;

  assign compute = active & have_1 & (global_slot == compute_slot(next_lane));
  assign take = advance & needs;

  // STATE AFTER AN ADVANCING EDGE
  // The slot compares use the present slot against the next slot's constant, so no adder sits
  // in the needs-bin path, which loops through the advance source registers.
  logic [1:0] next_lane_step;
  logic       active_step;
  logic       have_0_step;
  logic       have_1_step;
  logic       wrap_step;
  logic       last_step;
  logic       compute_step;
  logic       prime_0_step;
  logic       prime_1_step;

  always_comb begin
    next_lane_step = next_lane;
    if (compute) begin
      if (next_lane == 2'(LANES - 1)) begin
        next_lane_step = 2'd0;
      end else begin
        next_lane_step = next_lane + 2'd1;
      end
    end
  end

  assign active_step = active & ~(compute & last);
  assign have_0_step = have_0 | needs;
  assign have_1_step = have_1 | (have_0 & needs);
  assign wrap_step = wrap | (compute & (out_count == 9'd509));
  assign last_step = last | (compute & (out_count == 9'd510));
  assign compute_step = active_step & have_1_step & (global_slot == compute_slot(next_lane_step) - 4'd1);
  assign prime_0_step = ~have_0_step & (global_slot == PRIME_SLOT - 4'd1);
  assign prime_1_step = have_0_step & ~have_1_step & (global_slot == PRIME_SLOT);
  assign needs_on_advance = active_step & (prime_0_step | prime_1_step | (compute_step & ~wrap_step));

  // SCHEDULE REGISTERS
  logic state_clk;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (advance | load | rst),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      active <= 1'b0;
      needs <= 1'b0;
      lane_valid <= '0;
    end else if (load) begin
      active <= 1'b1;
      needs <= 1'b0;
      have_0 <= 1'b0;
      have_1 <= 1'b0;
      wrap <= 1'b0;
      last <= 1'b0;
      global_slot <= 4'd0;
      out_count <= 9'd0;
      next_lane <= 2'd0;
      lane_valid <= '0;
    end else begin
      active <= active_step;
      needs <= needs_on_advance;
      have_0 <= have_0_step;
      have_1 <= have_1_step;
      wrap <= wrap_step;
      last <= last_step;
      global_slot <= global_slot + 4'd1;
      next_lane <= next_lane_step;
      if (compute) begin
        out_count <= out_count + 9'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] <= compute & (next_lane == 2'(l));
      end
    end
  end

  // WINDOW
  // The window keeps the current bin and the partial sum H(b-1) + 2 H(b) + 2 of the bin being
  // smoothed, so that each cycle needs one addition only. After bin 511 the window wraps to the
  // saved bins 0 and 1, so bin 0 is smoothed last.
  logic [127:0] current;
  logic [143:0] partial;
  logic [143:0] partial_next;
  logic [127:0] saved_0;
  logic [127:0] saved_1;
  logic [127:0] following;
  logic         shift;
  logic         save_0;
  logic         save_1;

  assign shift = advance & (needs | compute);
  assign save_0 = take & ~have_0;
  assign save_1 = take & have_0 & ~have_1;

  assign following = !wrap ? hold_data : (last ? saved_1 : saved_0);

  // SMOOTHING
  logic [127:0] smoothed;

  for (genvar c = 0; c < 8; c++) begin : g_component
    logic signed [15:0] current_part;
    logic signed [15:0] following_part;
    logic signed [17:0] total;

    assign current_part = current[16*c +: 16];
    assign following_part = following[16*c +: 16];
    assign partial_next[18*c +: 18] = 18'(current_part) + (18'(following_part) <<< 1) + 18'sd2;
    assign total = signed'(partial[18*c +: 18]) + 18'(following_part);
    assign smoothed[16*c +: 16] = 16'(total >>> 2);
  end

  // WINDOW AND OUTPUT REGISTERS
  for (genvar g = 0; g < 4; g++) begin : g_current
    logic        shift_clk;
    logic [31:0] current_reg;

    clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (shift),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      current_reg <= following[32*g +: 32];
    end

    assign current[32*g +: 32] = current_reg;
  end

  for (genvar g = 0; g < 6; g++) begin : g_partial
    logic        shift_clk;
    logic [23:0] partial_reg;

    clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (shift),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      partial_reg <= partial_next[24*g +: 24];
    end

    assign partial[24*g +: 24] = partial_reg;
  end

  for (genvar g = 0; g < 4; g++) begin : g_saved
    logic        save_0_clk;
    logic        save_1_clk;
    logic        out_clk;
    logic [31:0] saved_0_reg;
    logic [31:0] saved_1_reg;
    logic [31:0] out_reg;

    clock_gate u_save_0_gate (
      .clk       (clk),
      .enable    (save_0),
      .scan_en   (scan_en),
      .gated_clk (save_0_clk)
    );

    clock_gate u_save_1_gate (
      .clk       (clk),
      .enable    (save_1),
      .scan_en   (scan_en),
      .gated_clk (save_1_clk)
    );

    clock_gate u_out_gate (
      .clk       (clk),
      .enable    (advance & compute),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge save_0_clk) begin
      saved_0_reg <= hold_data[32*g +: 32];
    end

    always_ff @(posedge save_1_clk) begin
      saved_1_reg <= hold_data[32*g +: 32];
    end

    always_ff @(posedge out_clk) begin
      out_reg <= smoothed[32*g +: 32];
    end

    assign saved_0[32*g +: 32] = saved_0_reg;
    assign saved_1[32*g +: 32] = saved_1_reg;
    assign lane_h[32*g +: 32] = out_reg;
  end

  logic bin_clk;

  clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (advance & compute),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    lane_bin <= out_count + 9'd1;
  end

  // SLOT OFFSET CHECK
  always @(posedge clk) begin
    if (!rst && active) begin
      for (int l = 0; l < LANES; l++) begin
        assert (lane_slot[4*l +: 4] == global_slot - 4'(l * STEP));
      end
    end
  end

endmodule
