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

  function automatic logic wants_bin(input logic [9:0] count, input logic [3:0] slot, input logic now_compute);
    return (count == 10'd0 && slot == PRIME_SLOT) || (count == 10'd1 && slot == PRIME_SLOT + 4'd1) || (now_compute && !count[9]);
  endfunction

  // SCHEDULE STATE
  logic       active;
  logic       needs;
  logic [9:0] in_count;                 // bins taken from the FFT return
  logic [8:0] out_count;                // smoothed bins sent to the lanes
  logic [1:0] next_lane;
  logic       primed;
  logic       compute;

  assign primed = |in_count[9:1];
  assign compute = active & primed & (global_slot == compute_slot(next_lane));
  assign take = advance & needs;

  // STATE AFTER AN ADVANCING EDGE
  logic [3:0] slot_step;
  logic [9:0] in_count_step;
  logic [1:0] next_lane_step;
  logic       active_step;
  logic       primed_step;
  logic       compute_step;
  logic       last_out;

  assign last_out = (out_count == 9'd511);
  assign slot_step = global_slot + 4'd1;
  assign in_count_step = in_count + 10'(needs);
  assign primed_step = |in_count_step[9:1];
  assign active_step = active & ~(compute & last_out);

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

  assign compute_step = active_step & primed_step & (slot_step == compute_slot(next_lane_step));
  assign needs_on_advance = active_step & wants_bin(in_count_step, slot_step, compute_step);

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
      global_slot <= 4'd0;
      in_count <= 10'd0;
      out_count <= 9'd0;
      next_lane <= 2'd0;
      lane_valid <= '0;
    end else begin
      active <= active_step;
      needs <= needs_on_advance;
      global_slot <= slot_step;
      in_count <= in_count_step;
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
  assign save_0 = take & (in_count == 10'd0);
  assign save_1 = take & (in_count == 10'd1);

  assign following = !in_count[9] ? hold_data : (out_count[0] ? saved_1 : saved_0);

  // SMOOTHING
  logic [127:0] smoothed;

  for (genvar c = 0; c < 8; c++) begin : g_component
    logic signed [17:0] total;

    assign partial_next[18*c +: 18] = 18'(signed'(current[16*c +: 16])) + 18'(signed'({following[16*c +: 16], 1'b0})) + 18'sd2;
    assign total = signed'(partial[18*c +: 18]) + 18'(signed'(following[16*c +: 16]));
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
