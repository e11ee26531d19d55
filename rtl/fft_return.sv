// FFT return link with frame detect, a boundary register that doubles as skid, and the holding register.
module fft_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         return_start,
  input  logic         fft_rx_valid,
  input  logic         fft_rx_first,
  input  logic [127:0] fft_rx_data,
  output logic         fft_rx_ready,
  input  logic         take,            // smoother consumes the held bin at this edge
  output logic         hold_valid,
  output logic [127:0] hold_data,
  output logic         refill          // a bin can enter the holding register at this edge
);

  // BOUNDARY REGISTER
  logic         rx_ready;
  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat_data;

  // The boundary register loads every cycle in which ready is high, so the pins see a plain flop.
  for (genvar g = 0; g < 4; g++) begin : g_beat
    logic        gated_clk;
    logic [31:0] data_reg;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (rx_ready),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_reg <= fft_rx_data[32*g +: 32];
    end

    assign beat_data[32*g +: 32] = data_reg;
  end

  always_ff @(posedge clk) begin
    beat_first <= fft_rx_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fft_rx_valid & rx_ready;
    end
  end

  // FRAME DETECT AND BIN COUNT
  logic       receiving;
  logic       in_frame;
  logic [9:0] bin_count;                // frame beats already past the boundary register
  logic       frame_beat;
  logic       count_is_510;
  logic       count_is_511;
  logic       seen_511;
  logic       seen_512;

  assign frame_beat = beat_valid & (in_frame | beat_first);
  assign count_is_510 = (bin_count == 10'd510);
  assign count_is_511 = (bin_count == 10'd511);
  assign seen_511 = (count_is_511 & ~frame_beat) | (count_is_510 & frame_beat);
  assign seen_512 = bin_count[9] | (count_is_511 & frame_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      in_frame <= 1'b0;
      bin_count <= 10'd0;
    end else if (return_start) begin
      receiving <= 1'b1;
      in_frame <= 1'b0;
      bin_count <= 10'd0;
    end else begin
      if (seen_512) begin
        receiving <= 1'b0;
      end
      if (frame_beat) begin
        in_frame <= 1'b1;
        bin_count <= bin_count + 10'd1;
      end
    end
  end

  // READY
  // Ready is computed from registers only. It assumes that a beat transfers whenever ready is high
  // and that the smoother takes nothing for two cycles, so the holding register and the boundary
  // register together always have room. A beat that finds the holding register full is parked in
  // the boundary register, which then keeps it because ready stays low until it has moved on.
  // Before a possible bin 511 ready drops for one cycle until the boundary register shows whether
  // that bin arrived.
  logic       beat_parked;
  logic [2:0] occupancy;
  logic       room;
  logic       ready_next;

  assign occupancy = 3'(hold_valid) + 3'(beat_parked) + 3'(frame_beat) + 3'(rx_ready);
  assign room = (occupancy <= 3'd1);

  always_comb begin
    ready_next = 1'b0;
    if (return_start) begin
      ready_next = room;
    end else if (receiving & ~seen_512) begin
      ready_next = room & ~(seen_511 & rx_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= ready_next;
    end
  end

  assign fft_rx_ready = rx_ready;

  // HOLDING REGISTER
  logic hold_free;
  logic hold_load;

  assign refill = beat_parked | frame_beat;
  assign hold_free = ~hold_valid | take;
  assign hold_load = hold_free & refill;

  always_ff @(posedge clk) begin
    if (rst | return_start) begin
      hold_valid <= 1'b0;
      beat_parked <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~take) | refill;
      beat_parked <= refill & ~hold_free;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_hold
    logic        hold_clk;
    logic [31:0] hold_reg;

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_load),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_reg <= beat_data[32*g +: 32];
    end

    assign hold_data[32*g +: 32] = hold_reg;
  end

  // PARKED BEAT CHECK
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_parked && rx_ready));
    end
  end

endmodule
