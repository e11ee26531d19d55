// Front phases and the correlation schedule counted in advancing cycles.
module front_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       advance,
  input  logic       start,
  input  logic       capture_done,
  input  logic       sent,
  input  logic       rn_ready,
  output logic [1:0] phase,
  output logic       send_start,
  output logic       done,
  output logic       corr_run,
  output logic       cap_read,
  output logic [8:0] cap_word,
  output logic       word_load,
  output logic       chip_load,
  output logic [1:0] chip_lane,
  output logic       window_read,
  output logic [6:0] window_tap,
  output logic       window_first,
  output logic       window_rep,
  output logic       window_type
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] CORRELATE = 2'd2;
  localparam logic [1:0] SEND = 2'd3;

  // Schedule in advancing cycles from the start of the correlation (slot 0).
  // Word q is read in slot 4q, registered in slot 4q + 2, and chip c enters the
  // correlator in slot c + 3. The correlator output for window n is registered
  // in slot n + 134, so its tap is read in slot n + 133 and written in slot n + 136.
  localparam int CHIP_FIRST = 3;
  localparam int CHIP_LAST = 2050;
  localparam int WINDOW_OFFSET = 133;
  localparam int WINDOW_LAST = 1919;
  localparam int SLOT_END = 2056;

  logic [11:0] slot;
  logic [11:0] window;
  logic [1:0]  lane;

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      send_start <= 1'b0;
      done <= 1'b0;
    end else begin
      send_start <= 1'b0;
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            phase <= CORRELATE;
          end
        end
        CORRELATE: begin
          if (advance && slot == 12'(SLOT_END)) begin
            phase <= SEND;
            send_start <= 1'b1;
          end
        end
        default: begin
          // The send and noise flags of the last field clear at the end of the
          // first send cycle, so they are not looked at in that cycle.
          if (!send_start && sent && rn_ready) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // SLOT COUNTER
  always_ff @(posedge clk) begin
    if (phase != CORRELATE) begin
      slot <= 12'd0;
    end else if (advance) begin
      slot <= slot + 12'd1;
    end
  end

  assign corr_run = phase == CORRELATE;

  // CAPTURE READ
  assign cap_read = corr_run && slot[1:0] == 2'd0 && slot < 12'd2048;
  assign cap_word = slot[10:2];
  assign word_load = corr_run && slot[1:0] == 2'd2 && slot < 12'd2048;

  assign lane = slot[1:0] + 2'd1;
  assign chip_load = corr_run && slot >= 12'(CHIP_FIRST) && slot <= 12'(CHIP_LAST);
  assign chip_lane = lane;

  // TAP READ
  // Segments 1, 3, 4 and 6 of each repetition contribute. Segments 4 and 6 take
  // the Gb output.
  assign window = slot - 12'(WINDOW_OFFSET);
  assign window_read = corr_run && slot >= 12'(WINDOW_OFFSET) && window <= 12'(WINDOW_LAST)
                       && (window[9:7] == 3'd1 || window[9:7] == 3'd3 || window[9:7] == 3'd4 || window[9:7] == 3'd6);
  assign window_tap = window[6:0];
  assign window_first = window[10:7] == 4'd1;
  assign window_rep = window[10];
  assign window_type = window[9];

endmodule
