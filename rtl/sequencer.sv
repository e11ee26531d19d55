// Field sequencer with the start take, held configuration and status.
module sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start_req,        // synchronized from clk_cfg
  input  logic [6:0]  cfg_noise_start,  // clk_cfg held copy, stable while a start is pending
  input  logic [15:0] cfg_loading,
  input  logic [2:0]  cfg_fft_shift,
  input  logic        front_done,
  input  logic        field_written,
  output logic        start_ack,
  output logic        front_start,
  output logic        return_start,
  output logic [1:0]  status,           // idle 00, busy 01, done 11
  output logic [6:0]  noise_start,
  output logic [2:0]  fft_shift,
  output logic [35:0] delta
);

  typedef enum logic [1:0] {
    PHASE_IDLE   = 2'd0,
    PHASE_FRONT  = 2'd1,
    PHASE_RETURN = 2'd2
  } phase_t;

  phase_t      phase;
  logic        take;
  logic        hold_clk;
  logic [15:0] loading;

  // START TAKE
  assign take = phase == PHASE_IDLE && start_req && !start_ack && !rst;

  // The acknowledge follows the request even in reset, so that a start taken
  // just before a reset is never taken a second time when the reset ends.
  always_ff @(posedge clk) begin
    if (!start_req) begin
      start_ack <= 1'b0;
    end else if (take) begin
      start_ack <= 1'b1;
    end
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (take) begin
            phase <= PHASE_FRONT;
          end
        end
        PHASE_FRONT: begin
          if (front_done) begin
            phase <= PHASE_RETURN;
          end
        end
        PHASE_RETURN: begin
          if (field_written) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // PULSES AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      front_start <= 1'b0;
      return_start <= 1'b0;
      status <= 2'b00;
    end else begin
      front_start <= take;
      return_start <= phase == PHASE_FRONT && front_done;
      // Each change flips one bit, so the state crosses to clk_cfg as a whole.
      if (take) begin
        status <= 2'b01;
      end else if (phase == PHASE_RETURN && field_written) begin
        status <= 2'b11;
      end
    end
  end

  // HELD CONFIGURATION
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    noise_start <= cfg_noise_start;
    loading <= cfg_loading;
    fft_shift <= cfg_fft_shift;
  end

  assign delta = {8'd0, loading, 12'd0};

endmodule
