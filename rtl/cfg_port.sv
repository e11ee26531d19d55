// Register port on clk_cfg with the start handshake and status synchronizers.
module cfg_port (
  input  logic        clk,            // clk_cfg
  input  logic        rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,      // bits above 15 belong to no register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        start_ack,      // clk_bb levels
  input  logic [1:0]  status,         // idle 00, busy 01, done 11: one bit changes at a time
  input  logic        bb_in_reset,
  output logic        start_req,
  output logic [6:0]  held_noise_start,  // configuration of the last accepted start write
  output logic [15:0] held_loading,
  output logic [2:0]  held_fft_shift
);

  localparam logic [7:0]  ADDR_CTRL        = 8'h00;
  localparam logic [7:0]  ADDR_STATUS      = 8'h01;
  localparam logic [7:0]  ADDR_NOISE_START = 8'h02;
  localparam logic [7:0]  ADDR_LOADING     = 8'h03;
  localparam logic [7:0]  ADDR_FFT_SHIFT   = 8'h04;
  localparam logic [7:0]  ADDR_ID          = 8'h05;
  localparam logic [31:0] CHEST_ID         = 32'h4E43_0001;

  typedef enum logic [1:0] {
    PORT_IDLE       = 2'd0,
    PORT_START_LOW  = 2'd1,
    PORT_START_HIGH = 2'd2,
    PORT_ACK        = 2'd3
  } port_state_t;

  port_state_t state;
  logic        req_reg;
  logic        we_reg;
  logic [7:0]  addr_reg;
  logic [15:0] wdata_reg;
  logic        start_ack_sync;
  logic [1:0]  status_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        bb_in_reset_sync;
  logic        access;
  logic        start_write;
  logic [31:0] read_data;
  logic [6:0]  reg_noise_start;
  logic [15:0] reg_loading;
  logic [2:0]  reg_fft_shift;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      req_reg <= 1'b0;
    end else begin
      req_reg <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_reg <= cfg_we;
    addr_reg <= cfg_addr;
    wdata_reg <= cfg_wdata[15:0];
  end

  // STATUS SYNCHRONIZERS
  sync_2ff u_start_ack_sync (
    .clk (clk),
    .d   (start_ack),
    .q   (start_ack_sync)
  );

  // The field state crosses as a code in which every change outside a clk_bb
  // reset flips one bit, so a read shows the old state or the new one.
  for (genvar i = 0; i < 2; i++) begin : g_status_sync
    sync_2ff u_sync (
      .clk (clk),
      .d   (status[i]),
      .q   (status_sync[i])
    );
  end

  assign busy_sync = status_sync == 2'b01;
  assign done_sync = status_sync == 2'b11;

  sync_2ff u_bb_reset_sync (
    .clk (clk),
    .d   (bb_in_reset),
    .q   (bb_in_reset_sync)
  );

  // ACCESS DECODE
  assign access = state == PORT_IDLE && req_reg;
  assign start_write = we_reg && addr_reg == ADDR_CTRL && wdata_reg[0];

  always_comb begin
    case (addr_reg)
      ADDR_STATUS:      read_data = {29'd0, bb_in_reset_sync, done_sync, busy_sync};
      ADDR_NOISE_START: read_data = {25'd0, reg_noise_start};
      ADDR_LOADING:     read_data = {16'd0, reg_loading};
      ADDR_FFT_SHIFT:   read_data = {29'd0, reg_fft_shift};
      ADDR_ID:          read_data = CHEST_ID;
      default:          read_data = 32'd0;
    endcase
  end

  // HANDSHAKE
  // A start write raises start_req only once the previous acknowledge has
  // dropped, and the access is acknowledged when the sequencer has taken it.
  // The port serves nothing else meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PORT_IDLE;
      cfg_ack <= 1'b0;
      start_req <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (access && start_write) begin
            state <= PORT_START_LOW;
          end else if (access) begin
            state <= PORT_ACK;
            cfg_ack <= 1'b1;
          end
        end
        PORT_START_LOW: begin
          if (!start_ack_sync) begin
            state <= PORT_START_HIGH;
            start_req <= 1'b1;
          end
        end
        PORT_START_HIGH: begin
          if (start_ack_sync) begin
            state <= PORT_ACK;
            start_req <= 1'b0;
            cfg_ack <= 1'b1;
          end
        end
        PORT_ACK: begin
          if (!req_reg) begin
            state <= PORT_IDLE;
            cfg_ack <= 1'b0;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata <= 32'd0;
    end else if (access && we_reg) begin
      cfg_rdata <= 32'd0;
    end else if (access) begin
      cfg_rdata <= read_data;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_noise_start <= 7'd96;
      reg_loading <= 16'd16;
      reg_fft_shift <= 3'd0;
    end else if (access && we_reg) begin
      case (addr_reg)
        ADDR_NOISE_START: reg_noise_start <= wdata_reg[6:0];
        ADDR_LOADING:     reg_loading <= wdata_reg[15:0];
        ADDR_FFT_SHIFT:   reg_fft_shift <= wdata_reg[2:0];
        default:          ;
      endcase
    end
  end

  // HELD CONFIGURATION
  // The copy that clk_bb samples loads when a start write is accepted, before
  // start_req rises, and has no reset: a clk_cfg reset that withdraws a pending
  // start leaves it as written, so a take of the withdrawn request in the
  // synchronizer's last cycles still gets the written configuration.
  always_ff @(posedge clk) begin
    if (!rst && access && start_write) begin
      held_noise_start <= reg_noise_start;
      held_loading <= reg_loading;
      held_fft_shift <= reg_fft_shift;
    end
  end

endmodule
