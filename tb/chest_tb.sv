module chest_tb;

  // CASES
  localparam int STANDARD_PATHS = 5;
  localparam int CASES = 11 + STANDARD_PATHS;
  localparam int MULTIPATH_A = 0;
  localparam int MULTIPATH_B = 1;
  localparam int MULTIPATH_C = 2;
  localparam int SINGLE_PATH = 3;
  localparam int TX1_SILENT = 4;
  localparam int FULL_SCALE = 5;
  localparam int NOISE_START_0 = 6;
  localparam int NOISE_START_127 = 7;
  localparam int ZERO_INPUT = 8;
  localparam int SMALL_BINS = 9;
  localparam int RANK_ONE = 10;               // built here on the zero_input capture
  localparam int STANDARD_PAIR = 11;          // built here from the standard's Golay pair, one case per path

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_NOISE_START = 8'h02;
  localparam logic [7:0] ADDR_LOADING = 8'h03;
  localparam logic [7:0] ADDR_FFT_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_ID = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h4E43_0001;
  localparam logic [31:0] NOISE_START_DEFAULT = 32'd96;
  localparam logic [31:0] LOADING_DEFAULT = 32'd16;
  localparam logic [31:0] FFT_SHIFT_DEFAULT = 32'd0;

  // TRAFFIC MODES
  localparam int EQ_IDLE = 0;
  localparam int EQ_RANDOM = 1;
  localparam int EQ_ISOLATED = 2;
  localparam int EQ_DENSE = 3;
  localparam int EQ_FIRST_WORD = 4;
  localparam int TX_ALWAYS = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_STRETCHES = 2;
  localparam int RX_STREAM = 0;
  localparam int RX_RANDOM = 1;
  localparam int RX_STARVED = 2;
  localparam int RX_SPARSE = 3;

  // LIMITS
  localparam int MAX_ERRORS = 20;
  localparam int CFG_TIMEOUT = 50;            // clk_cfg cycles
  localparam int START_TIMEOUT = 8000;        // clk_cfg cycles; a start may wait for a whole field
  localparam int FIELD_TIMEOUT = 40000;       // clk_bb cycles
  localparam real CFG_PERIOD_NS = 5.0;

  // PORTS
  logic         clk_bb = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_bb_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         cap_valid = 1'b0;
  logic         cap_first = 1'b0;
  logic [63:0]  cap_data = '0;
  logic         cap_ready;
  logic         fft_tx_valid;
  logic         fft_tx_first;
  logic [127:0] fft_tx_data;
  logic         fft_tx_ready = 1'b0;
  logic         fft_flush;
  logic         fft_rx_valid = 1'b0;
  logic         fft_rx_first = 1'b0;
  logic [127:0] fft_rx_data = '0;
  logic         fft_rx_ready;
  logic         thru_in_valid = 1'b0;
  logic [255:0] thru_in_data = '0;
  logic         thru_out_valid;
  logic [255:0] thru_out_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         eq_rd_req = 1'b0;
  logic [8:0]   eq_rd_addr = '0;
  logic         eq_rd_valid;
  logic [127:0] eq_rd_data;
  logic         eq_wt_valid;

  // DESIGN
  chest dut (
    .clk_bb         (clk_bb),
    .clk_cfg        (clk_cfg),
    .rst_bb_n       (rst_bb_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cap_valid      (cap_valid),
    .cap_first      (cap_first),
    .cap_data       (cap_data),
    .cap_ready      (cap_ready),
    .fft_tx_valid   (fft_tx_valid),
    .fft_tx_first   (fft_tx_first),
    .fft_tx_data    (fft_tx_data),
    .fft_tx_ready   (fft_tx_ready),
    .fft_flush      (fft_flush),
    .fft_rx_valid   (fft_rx_valid),
    .fft_rx_first   (fft_rx_first),
    .fft_rx_data    (fft_rx_data),
    .fft_rx_ready   (fft_rx_ready),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .eq_rd_req      (eq_rd_req),
    .eq_rd_addr     (eq_rd_addr),
    .eq_rd_valid    (eq_rd_valid),
    .eq_rd_data     (eq_rd_data),
    .eq_wt_valid    (eq_wt_valid)
  );

  // CLOCKS
  real period_ns = 0.889;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    forever begin
      #(period_ns * 0.5ns) clk_bb = 1'b1;
      #(period_ns * 0.5ns) clk_bb = 1'b0;
    end
  end

  // The offset keeps clk_cfg edges away from clk_bb edges at time zero only; the clocks drift apart after that.
  initial begin
    #(1.7ns);
    forever begin
      #(2.5ns) clk_cfg = ~clk_cfg;
    end
  end

  // ERRORS
  int cycle = 0;
  int error_count = 0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    end
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random256();
    return {random128(), random128()};
  endfunction

  // VECTORS
  logic [31:0]  config_vec [CASES*3];
  logic [63:0]  cap_vec    [CASES*1024];
  logic [127:0] tap_vec    [CASES*128];
  logic [127:0] bin_vec    [CASES*512];
  logic [127:0] weight_vec [CASES*512];
  bit           case_loaded [CASES] = '{default: 1'b0};

  function automatic string case_name(input int c);
    case (c)
      MULTIPATH_A:     return "multipath_a";
      MULTIPATH_B:     return "multipath_b";
      MULTIPATH_C:     return "multipath_c";
      SINGLE_PATH:     return "single_path";
      TX1_SILENT:      return "tx1_silent";
      FULL_SCALE:      return "full_scale";
      NOISE_START_0:   return "noise_start_0";
      NOISE_START_127: return "noise_start_127";
      ZERO_INPUT:      return "zero_input";
      SMALL_BINS:      return "small_bins";
      RANK_ONE:        return "rank_one";
      default:         return $sformatf("standard_pair_%0d", c - STANDARD_PAIR);
    endcase
  endfunction

  // A sentinel in the first and last entry shows a missing or short file, so a lost vector fails the run.
  task automatic read_case(input int c);
    localparam logic [127:0] SENTINEL = {4{32'hDEAD_F00D}};
    logic [31:0]  config_file [3];
    logic [63:0]  cap_file [1024];
    logic [127:0] tap_file [128];
    logic [127:0] bin_file [512];
    logic [127:0] weight_file [512];
    string        folder;
    if (case_loaded[c]) begin
      return;
    end
    folder = {"tests/cases/", case_name(c), "/"};
    config_file[0] = SENTINEL[31:0];
    config_file[2] = SENTINEL[31:0];
    cap_file[0] = SENTINEL[63:0];
    cap_file[1023] = SENTINEL[63:0];
    tap_file[0] = SENTINEL;
    tap_file[127] = SENTINEL;
    bin_file[0] = SENTINEL;
    bin_file[511] = SENTINEL;
    weight_file[0] = SENTINEL;
    weight_file[511] = SENTINEL;
    $readmemh({folder, "config.hex"}, config_file);
    $readmemh({folder, "cap.hex"}, cap_file);
    $readmemh({folder, "taps.hex"}, tap_file);
    $readmemh({folder, "bins.hex"}, bin_file);
    $readmemh({folder, "weights.hex"}, weight_file);
    if (config_file[0] == SENTINEL[31:0] || config_file[2] == SENTINEL[31:0] || config_file[0] > 127
        || config_file[1] > 32'hFFFF || config_file[2] > 7) begin
      report_error({"bad or missing ", folder, "config.hex"});
    end
    if (cap_file[0] == SENTINEL[63:0] || cap_file[1023] == SENTINEL[63:0]) begin
      report_error({"bad or missing ", folder, "cap.hex"});
    end
    if (tap_file[0] == SENTINEL || tap_file[127] == SENTINEL) begin
      report_error({"bad or missing ", folder, "taps.hex"});
    end
    if (bin_file[0] == SENTINEL || bin_file[511] == SENTINEL) begin
      report_error({"bad or missing ", folder, "bins.hex"});
    end
    if (weight_file[0][127:104] != 0 || weight_file[511][127:104] != 0) begin
      report_error({"bad or missing ", folder, "weights.hex"});
    end
    for (int i = 0; i < 3; i++) begin
      config_vec[c*3+i] = config_file[i];
    end
    for (int i = 0; i < 1024; i++) begin
      cap_vec[c*1024+i] = cap_file[i];
    end
    for (int i = 0; i < 128; i++) begin
      tap_vec[c*128+i] = tap_file[i];
    end
    for (int i = 0; i < 512; i++) begin
      bin_vec[c*512+i] = bin_file[i];
      weight_vec[c*512+i] = weight_file[i];
    end
    case_loaded[c] = 1'b1;
  endtask

  // The FFT model returns the same bin 512 times instead of the transform of the zero taps. Its receive
  // rows are in a ratio of 1000 to 1, so with no noise and no loading A has rank one and its rounding to
  // 18 bits leaves adj indefinite (a11' rounds to 0 while a01' is 98 + 5j). Both rows then have beta < 0
  // with non-zero g', and every weight word is two rows of zero mantissas with exponent 15.
  localparam logic [127:0] RANK_ONE_BIN = {16'sd0, -16'sd20, 16'sd0, 16'sd20,
                                           16'sd1000, -16'sd20000, 16'sd3000, 16'sd20000};
  localparam logic [127:0] RANK_ONE_WEIGHT = {24'd0, 4'd15, 48'd0, 4'd15, 48'd0};

  task automatic build_rank_one();
    if (case_loaded[RANK_ONE]) begin
      return;
    end
    config_vec[RANK_ONE*3] = config_vec[ZERO_INPUT*3];
    config_vec[RANK_ONE*3+1] = 32'd0;
    config_vec[RANK_ONE*3+2] = config_vec[ZERO_INPUT*3+2];
    for (int i = 0; i < 1024; i++) begin
      cap_vec[RANK_ONE*1024+i] = cap_vec[ZERO_INPUT*1024+i];
    end
    for (int i = 0; i < 128; i++) begin
      tap_vec[RANK_ONE*128+i] = tap_vec[ZERO_INPUT*128+i];
    end
    for (int i = 0; i < 512; i++) begin
      bin_vec[RANK_ONE*512+i] = RANK_ONE_BIN;
      weight_vec[RANK_ONE*512+i] = RANK_ONE_WEIGHT;
    end
    case_loaded[RANK_ONE] = 1'b1;
  endtask

  // STANDARD GOLAY PAIR
  // Ga128 and Gb128 of IEEE 802.11ad, chip 1 in the top bit, 1 for +1. A field is built from them with the
  // segment table and covers of the training field, through a channel of one path.
  localparam logic [127:0] GA128 = 128'hc059_cf56_3fa6_cf56_c059_cf56_c059_30a9;
  localparam logic [127:0] GB128 = 128'h3fa6_30a9_c059_30a9_c059_cf56_c059_30a9;
  localparam bit SEGMENT_GA [8] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  localparam int SEGMENT_SIGN [8] = '{-1, -1, 1, -1, -1, 1, -1, -1};
  localparam int COVER_TX1 [2] = '{1, -1};

  // One path per case, with gains that keep every 8-bit sample unclipped
  localparam int PATH_RECEIVE [STANDARD_PATHS] = '{0, 1, 0, 1, 0};
  localparam int PATH_TRANSMIT [STANDARD_PATHS] = '{0, 1, 1, 0, 0};
  localparam int PATH_DELAY [STANDARD_PATHS] = '{5, 17, 0, 90, 127};
  localparam int PATH_GAIN_I [STANDARD_PATHS] = '{40, -23, 0, 100, 127};
  localparam int PATH_GAIN_Q [STANDARD_PATHS] = '{0, 31, -64, -27, -127};

  // A tap adds eight correlator outputs, each rounded by at most half an LSB. With integer gains the path's
  // own tap is exact, and every other tap is zero before rounding, so it reads at most 4.
  localparam int PATH_TAP_TOLERANCE = 2;
  localparam int ZERO_TAP_BOUND = 4;

  // Chip n (0 to 2047) sent by transmit polarization t
  function automatic int standard_chip(input int t, input int n);
    int           segment;
    logic [127:0] golay;
    segment = (n % 1024) / 128;
    golay = SEGMENT_GA[segment] ? GA128 : GB128;
    return (t == 1 ? COVER_TX1[n / 1024] : 1) * SEGMENT_SIGN[segment] * (golay[127 - n % 128] ? 1 : -1);
  endfunction

  // The return is all-zero bins, so every row has beta = 0 and the weight word of rank_one, whatever Rn.
  task automatic build_standard_pair(input int c);
    int          path;
    int          chip;
    int          n;
    logic [7:0]  sample_i;
    logic [7:0]  sample_q;
    logic [63:0] beat;
    if (case_loaded[c]) begin
      return;
    end
    path = c - STANDARD_PAIR;
    config_vec[c*3] = NOISE_START_DEFAULT;
    config_vec[c*3+1] = LOADING_DEFAULT;
    config_vec[c*3+2] = FFT_SHIFT_DEFAULT;

    // CAPTURE
    for (int m = 0; m < 1024; m++) begin
      beat = '0;
      for (int i = 0; i < 2; i++) begin
        n = 2 * m + i - PATH_DELAY[path];
        chip = n >= 0 ? standard_chip(PATH_TRANSMIT[path], n) : 0;
        sample_i = 8'(chip * PATH_GAIN_I[path]);
        sample_q = 8'(chip * PATH_GAIN_Q[path]);
        beat[32*PATH_RECEIVE[path] + 16*i +: 16] = {sample_q, sample_i};
      end
      cap_vec[c*1024+m] = beat;
    end

    // TAPS OF THE CHANNEL
    for (int k = 0; k < 128; k++) begin
      tap_vec[c*128+k] = '0;
    end
    tap_vec[c*128+PATH_DELAY[path]][32*(2*PATH_RECEIVE[path] + PATH_TRANSMIT[path]) +: 32]
      = {16'(128 * PATH_GAIN_Q[path]), 16'(128 * PATH_GAIN_I[path])};

    // RETURN AND WEIGHTS
    for (int b = 0; b < 512; b++) begin
      bin_vec[c*512+b] = '0;
      weight_vec[c*512+b] = RANK_ONE_WEIGHT;
    end
    case_loaded[c] = 1'b1;
  endtask

  task automatic load_case(input int c);
    if (c >= STANDARD_PAIR) begin
      build_standard_pair(c);
    end else if (c == RANK_ONE) begin
      read_case(ZERO_INPUT);
      build_rank_one();
    end else begin
      read_case(c);
    end
  endtask

  // STANDARD-PAIR TAP CHECK
  int  frame_path_error = 0;
  int  frame_path_i = 0;
  int  frame_path_q = 0;
  int  frame_zero_largest = 0;
  int  frame_zero_value = 0;
  int  frame_zero_tap = -1;
  int  frame_zero_entry = 0;
  int  frame_zero_part = 0;
  int  standard_frames = 0;
  int  standard_path_worst = 0;
  int  standard_zero_worst = 0;

  function automatic string entry_name(input int entry, input int part);
    return $sformatf("T_%0d%0d %s", entry / 2, entry % 2, part == 0 ? "I" : "Q");
  endfunction

  function automatic string complex_text(input int i, input int q);
    return q < 0 ? $sformatf("%0d - %0dj", i, -q) : $sformatf("%0d + %0dj", i, q);
  endfunction

  function automatic void check_standard_tap(input int c, input int k, input logic [127:0] data);
    int path;
    int got;
    int expected;
    int deviation;
    path = c - STANDARD_PAIR;
    if (k == 0) begin
      frame_path_error = 0;
      frame_zero_largest = 0;
      frame_zero_tap = -1;
    end
    if ($isunknown(data)) begin
      report_error($sformatf("tap %0d of %s is unknown", k, case_name(c)));
      return;
    end
    for (int entry = 0; entry < 4; entry++) begin
      for (int part = 0; part < 2; part++) begin
        got = int'($signed(data[32*entry + 16*part +: 16]));
        expected = int'($signed(tap_vec[c*128+k][32*entry + 16*part +: 16]));
        deviation = got > expected ? got - expected : expected - got;
        if (k == PATH_DELAY[path] && entry == 2 * PATH_RECEIVE[path] + PATH_TRANSMIT[path]) begin
          if (part == 0) frame_path_i = got;
          else frame_path_q = got;
          if (deviation > frame_path_error) begin
            frame_path_error = deviation;
          end
        end else if (deviation > frame_zero_largest) begin
          frame_zero_largest = deviation;
          frame_zero_value = got;
          frame_zero_tap = k;
          frame_zero_entry = entry;
          frame_zero_part = part;
        end
      end
    end
  endfunction

  function automatic void judge_standard_frame(input int c);
    int path;
    path = c - STANDARD_PAIR;
    standard_frames++;
    if (frame_path_error > standard_path_worst) begin
      standard_path_worst = frame_path_error;
    end
    if (frame_zero_largest > standard_zero_worst) begin
      standard_zero_worst = frame_zero_largest;
    end
    $display("cycle %0d: %s, receive %0d from transmit %0d at delay %0d, h = %s: T_%0d%0d tap %0d is %s, 128 h is %s, largest other tap %0d",
             cycle, case_name(c), PATH_RECEIVE[path], PATH_TRANSMIT[path], PATH_DELAY[path],
             complex_text(PATH_GAIN_I[path], PATH_GAIN_Q[path]), PATH_RECEIVE[path], PATH_TRANSMIT[path],
             PATH_DELAY[path], complex_text(frame_path_i, frame_path_q),
             complex_text(128 * PATH_GAIN_I[path], 128 * PATH_GAIN_Q[path]), frame_zero_largest);
    if (frame_path_error > PATH_TAP_TOLERANCE) begin
      report_error($sformatf("%s: the path's tap is %0d LSB from 128 h (at most %0d allowed)", case_name(c),
                             frame_path_error, PATH_TAP_TOLERANCE));
    end
    if (frame_zero_largest > ZERO_TAP_BOUND) begin
      report_error($sformatf("%s: %s at tap %0d reads %0d where the channel gives 0 (at most %0d allowed)",
                             case_name(c), entry_name(frame_zero_entry, frame_zero_part), frame_zero_tap,
                             frame_zero_value, ZERO_TAP_BOUND));
    end
  endfunction

  // FRONT TIMING CHECK
  // Called in the cycle in which tap 127 transfers.
  function automatic void judge_front_timing();
    int elapsed;
    if (!front_timed) begin
      return;
    end
    front_timed = 1'b0;
    elapsed = cycle - front_close;
    if (front_stalls == 0 && front_ready_low == 0) begin
      front_exact++;
      $display("cycle %0d: tap 127 of %s transferred %0d cycles after capture beat 1023, no stall, fft_tx_ready high",
               cycle, case_name(field_case), elapsed);
      if (elapsed != FRONT_CYCLES) begin
        report_error($sformatf("tap 127 of %s transferred %0d cycles after capture beat 1023 with no stall and fft_tx_ready high, expected %0d",
                               case_name(field_case), elapsed, FRONT_CYCLES));
      end
    end else begin
      front_loose++;
      $display("cycle %0d: tap 127 of %s transferred %0d cycles after capture beat 1023, %0d stall cycles, fft_tx_ready low in %0d cycles (not timed)",
               cycle, case_name(field_case), elapsed, front_stalls, front_ready_low);
    end
  endfunction

  // TEST CONTROLS
  // Written by the test sequence only, read by the interface models.
  int  source_rate = 90;                      // percent of cycles a new capture beat is offered
  int  late_first_beat = -1;                  // also mark this beat with cap_first when >= 0
  int  tx_mode = TX_ALWAYS;
  int  rx_mode = RX_STREAM;
  int  rx_delay_min = 4;
  int  rx_delay_max = 24;
  int  rx_junk_max = 0;                       // beats without fft_rx_first ahead of bin 0
  int  eq_mode = EQ_IDLE;
  int  thru_rate = 50;
  int  eq_force_until = 0;                    // request in every cycle up to this one
  int  rx_sparse_gap = 24;                    // idle cycles after each return beat in RX_SPARSE
  int  rx_last_hold = 0;                      // cycles bin 511 is held back after bin 510
  bit  rx_aim = 1'b0;                         // hold bin 511 until rx_last_release instead
  int  rx_last_release = 0;
  int  start_command_count = 0;
  int  start_command_case = 0;
  int  start_command_written = 0;             // case whose weights hold for the written configuration, -1 if none
  int  start_command_default = -1;           // the same for the register defaults
  bit  start_command_loose = 1'b0;            // the field may run on either configuration

  // RESET STATE
  int  bb_low_count = 0;                      // consecutive clk_bb samples with rst_bb_n low
  int  bb_high_count = 0;
  bit  bb_solid = 1'b0;                       // the domain is surely in reset
  bit  bb_quiet = 1'b0;                       // the domain is surely out of reset
  bit  bb_started = 1'b0;                     // the first reset has acted
  int  cfg_low_count = 0;
  bit  cfg_started = 1'b0;

  // FIELD STATE
  bit  field_active = 1'b0;
  int  field_case = 0;
  int  field_written_case = 0;
  int  field_default_case = -1;
  bit  field_loose = 1'b0;
  bit  pending_valid = 1'b0;
  int  pending_case = 0;
  int  pending_written_case = 0;
  int  pending_default_case = -1;
  bit  pending_loose = 1'b0;
  int  start_seen_count = 0;
  bit  dut_aligned = 1'b0;
  int  cap_count = 0;                         // beats of the field the design has stored
  int  capture_close_cycle = 0;
  int  fields_done = 0;
  int  fields_aborted = 0;
  int  figure_max = -1;
  int  capture_phases = 0;                    // rising edges of cap_ready
  bit  cap_ready_previous = 1'b0;
  int  drain_cycles = 0;                      // from bin 511 to eq_wt_valid, last field
  realtime complete_time = 0;
  realtime bb_edge_time = 0;
  realtime bb_period = 0;
  int  last_weights_case = -1;                // weights behind eq_wt_valid, -1 if not known

  // FRONT TIMING
  // With fft_tx_ready high and no stall cycle from capture beat 1023 on, tap 127 transfers FRONT_CYCLES cycles
  // after beat 1023 (the specification, Processing of a field).
  localparam int FRONT_CYCLES = 2318;
  bit  front_timed = 1'b0;                    // beat 1023 has transferred, tap 127 not yet
  int  front_close = 0;                       // cycle in which beat 1023 transferred
  int  front_stalls = 0;                      // stall cycles since then
  int  front_ready_low = 0;                   // cycles since then with fft_tx_ready low
  int  front_exact = 0;                       // fields timed against FRONT_CYCLES
  int  front_loose = 0;                       // fields with a stall or fft_tx_ready low, not timed

  // CAPTURE SOURCE STATE
  int  source_queue [$];
  bit  source_active = 1'b0;
  int  source_case = 0;
  int  source_index = 0;

  // FFT STATE
  bit  tx_in_frame = 1'b0;
  int  tx_index = 0;
  int  frames_sent = 0;
  int  tx_stretch_left = 0;
  bit  tx_stretch_high = 1'b1;
  bit  rx_pending = 1'b0;
  int  rx_index = 0;
  int  rx_count = 0;                          // bins of this field accepted by the design
  int  rx_wait = 0;
  int  rx_junk = 0;
  int  rx_gap_left = 0;
  bit  rx_started = 1'b0;
  int  rx_first_cycle = 0;
  int  rx_done_cycle = 0;
  bit  rx_window = 1'b0;                      // fft_rx_ready may be high

  // EQUALIZER STATE
  bit           eq_rd_is_readback = 1'b0;     // travels with eq_rd_req
  bit           history_req [8] = '{default: 1'b0};
  logic [8:0]   history_addr [8] = '{default: '0};
  bit           history_readback [8] = '{default: 1'b0};
  bit           history_quiet [8] = '{default: 1'b0};
  bit           history_solid [8] = '{default: 1'b0};
  bit           history_wt [8] = '{default: 1'b0};
  int           promised_reads = 0;
  int           stall_total = 0;
  int           stall_at_first = 0;
  int           eq_burst_left = 0;
  int           eq_gap_left = 0;
  bit           word_known [512] = '{default: 1'b0};
  logic [CASES-1:0] word_cases [512] = '{default: '0};
  bit           readback_active = 1'b0;
  int           readback_case = 0;
  bit           readback_loose = 1'b0;
  int           readback_written_case = 0;
  int           readback_default_case = -1;
  int           readback_written_hits = 0;
  int           readback_default_hits = 0;
  int           loose_written = 0;
  int           loose_default = 0;
  int           loose_undecided = 0;
  int           loose_other = 0;
  int           readback_issued = 0;
  int           readback_verified = 0;
  int           readback_base = 0;
  int           readback_stride = 1;
  int           words_verified = 0;
  int           reads_checked = 0;
  bit           wt_previous = 1'b0;

  // FIRST WEIGHT WRITE WATCH
  bit           first_word_watch = 1'b0;
  bit           first_word_dense = 1'b0;
  bit           first_word_gap = 1'b0;
  int           first_word_fall = -1;
  int           first_word_rx_last = 0;
  int           first_word_old_reads = 0;
  int           first_word_new_reads = 0;
  int           first_word_last_old = -1;
  int           first_word_first_new = -1;

  // THROUGH-BUS STATE
  bit           thru_sent_valid = 1'b0;
  logic [255:0] thru_sent_data = '0;
  logic [255:0] thru_held = '0;
  bit           thru_have = 1'b0;
  int           thru_beats = 0;

  // FIELD BOOKKEEPING
  function automatic void open_field(input int c, input int written, input int fallback, input bit loose);
    field_case = c;
    field_written_case = written;
    field_default_case = fallback;
    field_loose = loose;
    field_active = 1'b1;
    dut_aligned = 1'b0;
    cap_count = 0;
    rx_count = 0;
  endfunction

  function automatic void open_pending();
    pending_valid = 1'b0;
    open_field(pending_case, pending_written_case, pending_default_case, pending_loose);
  endfunction

  function automatic void register_start(input int c);
    source_queue.push_back(c);
    for (int b = 0; b < 512; b++) begin
      word_cases[b][c] = 1'b1;
    end
    if (field_active) begin
      pending_valid = 1'b1;
      pending_case = c;
      pending_written_case = start_command_written;
      pending_default_case = start_command_default;
      pending_loose = start_command_loose;
    end else begin
      open_field(c, start_command_written, start_command_default, start_command_loose);
    end
  endfunction

  function automatic void abort_field();
    if (field_active) begin
      fields_aborted++;
      $display("cycle %0d: field of %s aborted", cycle, case_name(field_case));
    end
    field_active = 1'b0;
    dut_aligned = 1'b0;
    cap_count = 0;
    capture_close_cycle = cycle;
    front_timed = 1'b0;
    rx_window = 1'b0;
    if (pending_valid) begin
      open_pending();
    end
  endfunction

  // The weight figure counts from the first accepted return beat to the cycle eq_wt_valid rises, less the cycles
  // in between whose previous cycle had a request.
  function automatic void complete_field();
    int figure;
    figure = (cycle - rx_first_cycle) - (stall_total - stall_at_first);
    if (figure > figure_max) begin
      figure_max = figure;
    end
    fields_done++;
    drain_cycles = cycle - rx_done_cycle;
    complete_time = bb_edge_time;
    $display("cycle %0d: field of %s done, weight_cycles %0d, stalls %0d, %0d cycles after bin 511", cycle,
             case_name(field_case), figure, stall_total - stall_at_first, drain_cycles);
    last_weights_case = field_loose ? -1 : field_written_case;
    for (int b = 0; b < 512; b++) begin
      word_known[b] = !field_loose;
      word_cases[b] = '0;
      word_cases[b][field_case] = 1'b1;
      if (pending_valid) begin
        word_cases[b][pending_case] = 1'b1;
      end
    end
    // Bins 0 and 511 are written last, so they are read first to catch an early eq_wt_valid.
    readback_active = 1'b1;
    readback_case = field_written_case;
    readback_loose = field_loose;
    readback_written_case = field_written_case;
    readback_default_case = field_default_case;
    readback_written_hits = 0;
    readback_default_hits = 0;
    readback_issued = 0;
    readback_verified = 0;
    readback_base = $urandom_range(511, 0);
    readback_stride = 2 * $urandom_range(255, 0) + 1;
    field_active = 1'b0;
    if (pending_valid) begin
      open_pending();
    end
  endfunction

  // The field of a withdrawn start is judged on its whole readback. Each case used here differs from its other
  // configuration in every word, so a full match names the configuration. Only the written one passes.
  function automatic void judge_loose_field();
    int decided;
    decided = -1;
    if (readback_written_case >= 0 && readback_written_hits == 514) begin
      decided = readback_written_case;
      loose_written++;
      $display("cycle %0d: field ran on the written configuration (weights of %s)", cycle,
               case_name(decided));
    end else if (readback_default_case >= 0 && readback_default_hits == 514) begin
      decided = readback_default_case;
      loose_default++;
      report_error($sformatf("field of a withdrawn start ran on the register defaults (weights of %s)",
                             case_name(decided)));
    end else if (readback_written_case >= 0) begin
      loose_other++;
      report_error($sformatf("field of a withdrawn start is not on the written configuration (%0d of 514 reads match %s)",
                             readback_written_hits, case_name(readback_written_case)));
    end else begin
      loose_undecided++;
      $display("cycle %0d: field not on the defaults (%0d of 514 reads match them), written values not decidable, protocol checked only",
               cycle, readback_default_hits);
    end
    if (decided >= 0 && eq_wt_valid === 1'b1) begin
      last_weights_case = decided;
      for (int b = 0; b < 512; b++) begin
        word_known[b] = 1'b1;
        word_cases[b][decided] = 1'b1;
      end
    end
  endfunction

  function automatic bit weight_allowed(input int b, input logic [127:0] data);
    if (!word_known[b]) begin
      return 1'b1;
    end
    for (int c = 0; c < CASES; c++) begin
      if (word_cases[b][c] && weight_vec[c*512+b] === data) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CLK_BB MODELS
  // Every model samples the outputs at the clock edge and drives its inputs with nonblocking assignments.
  always @(posedge clk_bb) begin : bb_models
    bit          cap_transfer;
    bit          tx_transfer;
    bit          rx_transfer;
    bit          expected_valid;
    bit          next_req;
    bit          next_readback;
    logic [8:0]  next_addr;
    int          old;
    int          word;
    bit          promised;

    cycle++;
    if (bb_edge_time > 0) begin
      bb_period = $realtime - bb_edge_time;
    end
    bb_edge_time = $realtime;

    // RESET TRACKING
    if (!rst_bb_n) begin
      bb_low_count++;
      bb_high_count = 0;
    end else begin
      bb_high_count++;
      bb_low_count = 0;
    end
    bb_solid = bb_low_count > 4;
    bb_quiet = bb_high_count >= 8;
    if (bb_solid) begin
      bb_started = 1'b1;
    end
    if (bb_low_count == 1 && bb_started) begin
      $display("cycle %0d: clk_bb reset asserted (%0d beats, %0d taps, %0d bins of the field)", cycle, cap_count,
               tx_index, rx_count);
    end
    if (bb_low_count == 5) begin
      abort_field();
    end

    // RESET RULES
    if (bb_solid) begin
      if (cap_ready !== 1'b0) report_error("cap_ready not low in clk_bb reset");
      if (fft_tx_valid !== 1'b0) report_error("fft_tx_valid not low in clk_bb reset");
      if (fft_rx_ready !== 1'b0) report_error("fft_rx_ready not low in clk_bb reset");
      if (eq_rd_valid !== 1'b0) report_error("eq_rd_valid not low in clk_bb reset");
      if (eq_wt_valid !== 1'b0) report_error("eq_wt_valid not low in clk_bb reset");
      if (fft_flush !== 1'b1) report_error("fft_flush not high in clk_bb reset");
    end
    if (bb_started) begin
      if ($isunknown({cap_ready, fft_tx_valid, fft_rx_ready, eq_rd_valid, eq_wt_valid, fft_flush})) begin
        report_error("unknown value on a clk_bb control output");
      end
      if (fft_tx_valid === 1'b1 && $isunknown(fft_tx_first)) begin
        report_error("unknown fft_tx_first with fft_tx_valid");
      end
      if (bb_quiet && fft_flush !== 1'b0) begin
        report_error("fft_flush high out of reset");
      end
    end

    // THROUGH-BUS
    if (cycle > 2) begin
      if (thru_out_valid !== thru_sent_valid) begin
        report_error($sformatf("thru_out_valid %b, expected %b", thru_out_valid, thru_sent_valid));
      end
      if (thru_sent_valid) begin
        if (thru_out_data !== thru_sent_data) report_error("thru_out_data differs from last cycle's thru_in_data");
        thru_held = thru_sent_data;
        thru_have = 1'b1;
        thru_beats++;
      end else if (thru_have && thru_out_data !== thru_held) begin
        report_error("thru_out_data changed in a cycle without thru_in_valid");
      end
    end
    thru_sent_valid = thru_in_valid;
    thru_sent_data = thru_in_data;
    thru_in_valid <= chance(thru_rate);
    thru_in_data <= random256();
    if (cycle % 64 == 0) begin
      scan_in <= 16'($urandom);
    end

    // START COMMANDS
    if (start_command_count != start_seen_count) begin
      start_seen_count = start_command_count;
      register_start(start_command_case);
    end

    // CAPTURE SOURCE
    // Beats go out in order, with gaps; an offered beat stays until it is taken, across a reset too.
    cap_transfer = cap_valid && cap_ready === 1'b1;
    if (cap_transfer) begin
      if (!(field_active && cap_count < 1024)) begin
        report_error($sformatf("capture beat taken outside a capture phase (the field's last beat was taken in cycle %0d)",
                               capture_close_cycle));
      end else if (!dut_aligned) begin
        if (cap_first) begin
          dut_aligned = 1'b1;
          cap_count = 1;
        end
      end else begin
        cap_count++;
        if (cap_count == 1024) begin
          capture_close_cycle = cycle;
          front_timed = 1'b1;
          front_close = cycle;
          front_stalls = 0;
          front_ready_low = 0;
        end
      end
      source_index++;
      if (source_index == 1024) begin
        source_active = 1'b0;
      end
    end
    if (bb_started && cap_ready === 1'b1 && !(field_active && cap_count < 1024) && cycle > capture_close_cycle + 2) begin
      report_error("cap_ready high outside a capture phase");
    end
    if (bb_started && cap_ready === 1'b1 && !cap_ready_previous) begin
      capture_phases++;
    end
    cap_ready_previous = cap_ready === 1'b1;
    if (!source_active && source_queue.size() > 0) begin
      source_case = source_queue.pop_front();
      source_index = 0;
      source_active = 1'b1;
    end
    if (source_active && cap_valid && !cap_transfer) begin
      // hold the offered beat
    end else if (source_active && chance(source_rate)) begin
      cap_valid <= 1'b1;
      cap_data <= cap_vec[source_case*1024+source_index];
      cap_first <= source_index == 0 || source_index == late_first_beat;
    end else begin
      cap_valid <= 1'b0;
      cap_data <= {$urandom, $urandom};
      cap_first <= 1'($urandom);
    end

    // FFT SEND SIDE
    // Outputs mean nothing before the first reset has acted, since a netlist starts from any state.
    tx_transfer = bb_started && fft_tx_valid === 1'b1 && fft_tx_ready;
    rx_transfer = bb_started && fft_rx_valid && fft_rx_ready === 1'b1;
    if (front_timed && cycle > front_close) begin
      if (history_req[(cycle + 7) % 8] && bb_quiet) begin
        front_stalls++;
      end
      if (fft_tx_ready !== 1'b1) begin
        front_ready_low++;
      end
    end
    if (fft_flush === 1'b1) begin
      front_timed = 1'b0;
      tx_in_frame = 1'b0;
      tx_index = 0;
      rx_pending = 1'b0;
      rx_index = 0;
      rx_count = 0;
      rx_started = 1'b0;
    end else begin
      if (tx_transfer) begin
        if (fft_tx_first) begin
          if (tx_in_frame) report_error($sformatf("fft_tx_first inside a frame at tap %0d", tx_index));
          if (!field_active) report_error("tap frame with no field running");
          if (rx_pending) report_error("tap frame while the previous return is open");
          tx_in_frame = 1'b1;
          tx_index = 0;
        end
        if (!tx_in_frame) begin
          report_error("tap beat outside a frame");
        end else begin
          if (field_case >= STANDARD_PAIR) begin
            check_standard_tap(field_case, tx_index, fft_tx_data);
          end else if (fft_tx_data !== tap_vec[field_case*128+tx_index]) begin
            report_error($sformatf("tap %0d of %s: got %h, expected %h", tx_index, case_name(field_case), fft_tx_data,
                                   tap_vec[field_case*128+tx_index]));
          end
          tx_index++;
          if (tx_index >= 100) begin
            rx_window = 1'b1;
          end
          if (tx_index == 128) begin
            if (field_case >= STANDARD_PAIR) begin
              judge_standard_frame(field_case);
            end
            judge_front_timing();
            tx_in_frame = 1'b0;
            frames_sent++;
            rx_pending = 1'b1;
            rx_index = 0;
            rx_count = 0;
            rx_started = 1'b0;
            rx_wait = $urandom_range(rx_delay_max, rx_delay_min);
            rx_junk = $urandom_range(rx_junk_max, 0);
          end
        end
      end

      // FFT RETURN SIDE
      if (rx_transfer && rx_pending) begin
        if (!rx_started) begin
          rx_started = 1'b1;
          rx_first_cycle = cycle;
          stall_at_first = stall_total;
        end
        if (rx_junk > 0) begin
          rx_junk--;
        end else begin
          rx_index++;
          rx_count = rx_index;
          if (first_word_watch && first_word_fall < 0) begin
            first_word_rx_last = cycle;
          end
          if (rx_index == 511) begin
            rx_last_release = rx_aim ? 32'h7FFF_FFFF : cycle + rx_last_hold;
          end
          if (rx_index == 512) begin
            rx_pending = 1'b0;
            rx_done_cycle = cycle;
            rx_window = 1'b0;
          end
        end
      end
    end
    if (bb_started && fft_rx_ready === 1'b1 && !rx_window && cycle > rx_done_cycle + 2) begin
      report_error("fft_rx_ready high outside a return phase");
    end

    // FFT DRIVES
    case (tx_mode)
      TX_ALWAYS: fft_tx_ready <= 1'b1;
      TX_RANDOM: fft_tx_ready <= chance(75);
      default: begin
        if (tx_stretch_left == 0) begin
          tx_stretch_high = !tx_stretch_high;
          tx_stretch_left = tx_stretch_high ? $urandom_range(16, 1) : $urandom_range(64, 1);
        end
        tx_stretch_left--;
        fft_tx_ready <= tx_stretch_high;
      end
    endcase
    if (rx_pending && fft_flush !== 1'b1 && rx_wait > 0) begin
      rx_wait--;
      fft_rx_valid <= 1'b0;
    end else if (rx_pending && fft_flush !== 1'b1 && fft_rx_valid && !rx_transfer) begin
      // hold the offered beat
    end else if (rx_pending && fft_flush !== 1'b1 && rx_gap_left == 0 && (rx_mode != RX_RANDOM || chance(75))
                 && !(rx_index == 511 && rx_junk == 0 && cycle < rx_last_release)) begin
      fft_rx_valid <= 1'b1;
      if (rx_junk > 0) begin
        fft_rx_first <= 1'b0;
        fft_rx_data <= random128();
      end else begin
        fft_rx_first <= rx_index == 0;
        fft_rx_data <= bin_vec[field_case*512+rx_index];
      end
      if (rx_mode == RX_STARVED && chance(30)) begin
        rx_gap_left = $urandom_range(40, 1);
      end else if (rx_mode == RX_SPARSE) begin
        rx_gap_left = rx_sparse_gap;
      end
    end else begin
      if (rx_gap_left > 0) begin
        rx_gap_left--;
      end
      fft_rx_valid <= 1'b0;
      fft_rx_first <= 1'($urandom);
      fft_rx_data <= random128();
    end

    // WEIGHTS VALID
    if (bb_started && eq_wt_valid === 1'b1 && !wt_previous) begin
      if (!field_active) begin
        report_error("eq_wt_valid rose with no field running");
      end else if (rx_pending || rx_count != 512) begin
        report_error($sformatf("eq_wt_valid rose after %0d of 512 bins", rx_count));
      end else begin
        complete_field();
      end
    end
    if (wt_previous && eq_wt_valid !== 1'b1 && bb_low_count == 0 && bb_high_count > 2 && !(field_active && rx_count > 0)) begin
      report_error("eq_wt_valid fell with no reset and no new weights");
    end
    if (first_word_watch && first_word_fall < 0 && wt_previous && eq_wt_valid !== 1'b1 && field_active) begin
      first_word_fall = cycle;
    end
    wt_previous = eq_wt_valid === 1'b1;

    // EQUALIZER RESPONSES
    // A request at the pins in cycle n is answered at the pins in cycle n+3, exactly once.
    old = (cycle + 5) % 8;
    expected_valid = cycle > 3 && history_req[old];
    if (cycle > 3 && history_solid[old] && eq_rd_valid === 1'b1) begin
      report_error("eq_rd_valid for a request made in clk_bb reset");
    end else if (cycle > 3 && history_quiet[old] && bb_quiet) begin
      if (eq_rd_valid !== expected_valid) begin
        report_error($sformatf("eq_rd_valid %b, expected %b for the request three cycles earlier", eq_rd_valid,
                               expected_valid));
      end
    end else if (bb_started && eq_rd_valid === 1'b1 && !expected_valid) begin
      report_error("eq_rd_valid with no request three cycles earlier");
    end
    if (eq_rd_valid === 1'b1 && expected_valid) begin
      word = int'(history_addr[old]);
      promised = history_wt[old] && history_wt[(old + 1) % 8];
      reads_checked++;
      if (history_readback[old] && readback_loose) begin
        if (readback_written_case >= 0 && eq_rd_data === weight_vec[readback_written_case*512+word]) begin
          readback_written_hits++;
        end
        if (readback_default_case >= 0 && eq_rd_data === weight_vec[readback_default_case*512+word]) begin
          readback_default_hits++;
        end
      end else if (history_readback[old]) begin
        if (eq_rd_data !== weight_vec[readback_case*512+word]) begin
          report_error($sformatf("weight of bin %0d of %s: got %h, expected %h", word, case_name(readback_case),
                                 eq_rd_data, weight_vec[readback_case*512+word]));
        end else begin
          words_verified++;
        end
      end else if (!weight_allowed(word, eq_rd_data)) begin
        report_error($sformatf("read of bin %0d returned %h, which no field has written there", word, eq_rd_data));
      end
      if (history_readback[old]) begin
        readback_verified++;
        if (readback_verified == 514) begin
          readback_active = 1'b0;
          if (readback_loose) begin
            judge_loose_field();
          end
        end
      end

      // eq_wt_valid high in the request cycle and the next promises the last completed field's word.
      if (promised && last_weights_case >= 0) begin
        promised_reads++;
        if (eq_rd_data !== weight_vec[last_weights_case*512+word]) begin
          report_error($sformatf("read of bin %0d requested in cycle %0d with eq_wt_valid high returned %h, not the word of %s",
                                 word, cycle - 3, eq_rd_data, case_name(last_weights_case)));
        end
      end

      // FIRST WORD OF THE FIELD
      if (first_word_watch && field_active && word == 1 && !history_readback[old]) begin
        if (promised && last_weights_case >= 0 && eq_rd_data === weight_vec[last_weights_case*512+1]) begin
          first_word_old_reads++;
          first_word_last_old = cycle - 3;
        end else if (eq_rd_data === weight_vec[field_case*512+1]) begin
          first_word_new_reads++;
          if (first_word_first_new < 0) begin
            first_word_first_new = cycle - 3;
          end
        end
      end
    end

    // STALL COUNT
    if (history_req[(cycle + 7) % 8] && bb_quiet) begin
      stall_total++;
    end

    // EQUALIZER REQUESTS
    history_req[cycle % 8] = eq_rd_req;
    history_addr[cycle % 8] = eq_rd_addr;
    history_readback[cycle % 8] = eq_rd_is_readback;
    history_quiet[cycle % 8] = bb_quiet;
    history_solid[cycle % 8] = bb_solid;
    history_wt[cycle % 8] = eq_wt_valid === 1'b1;
    first_word_dense = first_word_watch && field_active && rx_count > 0
                       && (first_word_fall < 0 || cycle < first_word_fall + 200);
    next_req = 1'b0;
    next_readback = 1'b0;
    next_addr = 9'($urandom);
    if (readback_active && readback_issued < 2 && bb_quiet) begin
      next_req = 1'b1;
      next_readback = 1'b1;
      next_addr = readback_issued == 0 ? 9'd0 : 9'd511;
      readback_issued++;
    end else if (readback_active && readback_issued < 514 && bb_quiet && chance(60)) begin
      next_req = 1'b1;
      next_readback = 1'b1;
      next_addr = 9'((readback_base + (readback_issued - 2) * readback_stride) % 512);
      readback_issued++;
    end else if (cycle < eq_force_until) begin
      next_req = 1'b1;
    end else begin
      case (eq_mode)
        EQ_RANDOM: begin
          if (eq_burst_left > 0) begin
            eq_burst_left--;
            next_req = 1'b1;
          end else if (chance(3)) begin
            eq_burst_left = $urandom_range(7, 0);
            next_req = 1'b1;
          end
        end
        EQ_ISOLATED: begin
          if (eq_gap_left > 0) begin
            eq_gap_left--;
          end else begin
            next_req = 1'b1;
            eq_gap_left = chance(15) ? 0 : $urandom_range(8, 1);
          end
        end
        EQ_DENSE: begin
          next_req = chance(30);
        end
        // A request always follows a free cycle, so the cycle that writes the first word also reads it.
        EQ_FIRST_WORD: begin
          if (first_word_dense) begin
            next_req = first_word_gap || !chance(40);
            next_addr = 9'd1;
            first_word_gap = !next_req;
          end else if (eq_gap_left > 0) begin
            eq_gap_left--;
          end else begin
            next_req = 1'b1;
            eq_gap_left = $urandom_range(8, 1);
          end
        end
        default: begin
        end
      endcase
    end
    eq_rd_req <= next_req;
    eq_rd_addr <= next_addr;
    eq_rd_is_readback <= next_readback;

    if (error_count > MAX_ERRORS) begin
      $display("BENCH FAIL: more than %0d errors", MAX_ERRORS);
      $finish;
    end
  end

  // CLK_CFG CHECKS
  bit      cfg_ack_previous = 1'b0;
  int      cfg_req_low_run = 0;
  realtime cfg_edge_time = 0;

  always @(posedge clk_cfg) begin : cfg_checks
    cfg_edge_time = $realtime;
    if (!rst_cfg_n) begin
      cfg_low_count++;
    end else begin
      cfg_low_count = 0;
    end
    if (cfg_low_count > 4) begin
      cfg_started = 1'b1;
      if (cfg_ack !== 1'b0) report_error("cfg_ack not low in clk_cfg reset");
    end
    if (cfg_started && $isunknown(cfg_ack)) begin
      report_error("unknown value on cfg_ack");
    end
    // The port finishes a start for up to two edges after the reset pin falls, while the master has already let go.
    if (cfg_started && cfg_ack === 1'b1 && !cfg_ack_previous && cfg_req_low_run >= 2
        && !(cfg_low_count >= 1 && cfg_low_count <= 3)) begin
      report_error("cfg_ack rose with no request");
    end
    cfg_ack_previous = cfg_ack === 1'b1;
    cfg_req_low_run = cfg_req ? 0 : cfg_req_low_run + 1;
  end

  // REGISTER PORT MASTER
  logic [31:0] shadow_noise_start = NOISE_START_DEFAULT;
  logic [31:0] shadow_loading = LOADING_DEFAULT;
  logic [31:0] shadow_fft_shift = FFT_SHIFT_DEFAULT;
  int          starts_acked = 0;

  function automatic void reset_shadows();
    shadow_noise_start = NOISE_START_DEFAULT;
    shadow_loading = LOADING_DEFAULT;
    shadow_fft_shift = FFT_SHIFT_DEFAULT;
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] addr);
    case (addr)
      ADDR_NOISE_START: return shadow_noise_start;
      ADDR_LOADING:     return shadow_loading;
      ADDR_FFT_SHIFT:   return shadow_fft_shift;
      ADDR_ID:          return ID_VALUE;
      default:          return '0;
    endcase
  endfunction

  // Request inputs change at a clk_cfg edge; the master gives up an access when its own reset comes.
  task automatic cfg_present(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
  endtask

  task automatic cfg_complete(input bit write, input bit is_start, output logic [31:0] rdata, output bit acked);
    int waited;
    acked = 1'b0;
    rdata = '0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        break;
      end
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = cfg_rdata;
        break;
      end
      waited++;
      if (waited > (is_start ? START_TIMEOUT : CFG_TIMEOUT)) begin
        give_up($sformatf("cfg_ack (access to register %h)", cfg_addr));
      end
    end
    if (acked && is_start && (!rst_bb_n || bb_high_count < 4)) begin
      report_error("start acknowledged before clk_bb left reset");
    end
    if (acked) begin
      repeat ($urandom_range(2, 0)) begin
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          break;
        end
        if (cfg_ack !== 1'b1) begin
          report_error("cfg_ack fell while cfg_req was still high");
        end else if (!write && cfg_rdata !== rdata) begin
          report_error("cfg_rdata changed while cfg_ack was high");
        end
      end
    end
    cfg_req <= 1'b0;
    cfg_we <= 1'($urandom);
    cfg_addr <= 8'($urandom);
    cfg_wdata <= $urandom;
    if (acked) begin
      waited = 0;
      forever begin
        @(posedge clk_cfg);
        if (cfg_ack !== 1'b1 || !rst_cfg_n) begin
          break;
        end
        waited++;
        if (waited > 20) begin
          report_error("cfg_ack stayed high after cfg_req fell");
          break;
        end
      end
    end
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    @(posedge clk_cfg);
    if (!rst_cfg_n) begin
      acked = 1'b0;
      rdata = '0;
      return;
    end
    cfg_present(write, addr, wdata);
    cfg_complete(write, write && addr == ADDR_CTRL && wdata[0], rdata, acked);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          acked;
    cfg_access(1'b1, addr, data, unused, acked);
    if (acked) begin
      case (addr)
        ADDR_NOISE_START: shadow_noise_start = data & 32'h7F;
        ADDR_LOADING:     shadow_loading = data & 32'hFFFF;
        ADDR_FFT_SHIFT:   shadow_fft_shift = data & 32'h7;
        default: begin
        end
      endcase
    end
  endtask

  task automatic check_register(input logic [7:0] addr);
    logic [31:0] data;
    bit          acked;
    cfg_access(1'b0, addr, '0, data, acked);
    if (acked && data !== register_value(addr)) begin
      report_error($sformatf("register %h reads %h, expected %h", addr, data, register_value(addr)));
    end
  endtask

  // Bits of STATUS that are -1 in an argument are not checked.
  task automatic check_status(input int busy, input int done, input int in_reset);
    logic [31:0] data;
    bit          acked;
    cfg_access(1'b0, ADDR_STATUS, '0, data, acked);
    if (acked) begin
      if (data[31:3] !== 0) report_error($sformatf("STATUS reads %h, unused bits set", data));
      if (busy >= 0 && data[0] !== 1'(busy)) report_error($sformatf("STATUS.busy %b, expected %0d", data[0], busy));
      if (done >= 0 && data[1] !== 1'(done)) report_error($sformatf("STATUS.done %b, expected %0d", data[1], done));
      if (in_reset >= 0 && data[2] !== 1'(in_reset)) begin
        report_error($sformatf("STATUS.bb_in_reset %b, expected %0d", data[2], in_reset));
      end
    end
  endtask

  task automatic check_all_registers();
    check_register(ADDR_ID);
    check_register(ADDR_NOISE_START);
    check_register(ADDR_LOADING);
    check_register(ADDR_FFT_SHIFT);
    check_register(ADDR_CTRL);
    check_register(8'h06);
    check_register(8'hFF);
  endtask

  function automatic void announce_start(input int c, input int written, input int fallback, input bit loose);
    start_command_case = c;
    start_command_written = written;
    start_command_default = fallback;
    start_command_loose = loose;
    start_command_count++;
  endfunction

  // The field is announced to the models before the start write, because the design may take it before the
  // acknowledge reaches the master.
  task automatic start_field(input int c, input bit write_config);
    logic [31:0] unused;
    bit          acked;
    load_case(c);
    if (write_config) begin
      write_register(ADDR_NOISE_START, config_vec[c*3]);
      write_register(ADDR_LOADING, config_vec[c*3+1]);
      write_register(ADDR_FFT_SHIFT, config_vec[c*3+2]);
    end else if (shadow_noise_start != config_vec[c*3] || shadow_loading != config_vec[c*3+1]
                 || shadow_fft_shift != config_vec[c*3+2]) begin
      report_error({"bench: registers do not hold the configuration of ", case_name(c)});
    end
    announce_start(c, c, -1, 1'b0);
    cfg_access(1'b1, ADDR_CTRL, 32'h1, unused, acked);
    if (acked) begin
      starts_acked++;
    end else begin
      report_error({"start of ", case_name(c), " not acknowledged"});
    end
  endtask

  // WAITS
  task automatic give_up(input string what);
    report_error({"timeout waiting for ", what});
    finish_run();
  endtask

  task automatic wait_bb(input int cycles);
    repeat (cycles) @(posedge clk_bb);
  endtask

  task automatic wait_fields_done(input int count);
    int waited;
    waited = 0;
    while (fields_done < count || readback_active) begin
      @(posedge clk_bb);
      waited++;
      if (waited > FIELD_TIMEOUT) give_up($sformatf("field %0d and its readback", count));
    end
  endtask

  task automatic wait_capture(input int beats);
    int waited;
    waited = 0;
    while (!(field_active && cap_count >= beats)) begin
      @(posedge clk_bb);
      waited++;
      if (waited > FIELD_TIMEOUT) give_up($sformatf("capture beat %0d", beats));
    end
  endtask

  task automatic wait_taps(input int taps);
    int waited;
    waited = 0;
    while (!(tx_in_frame && tx_index >= taps)) begin
      @(posedge clk_bb);
      waited++;
      if (waited > FIELD_TIMEOUT) give_up($sformatf("tap %0d", taps));
    end
  endtask

  task automatic wait_frames(input int frames);
    int waited;
    waited = 0;
    while (frames_sent < frames) begin
      @(posedge clk_bb);
      waited++;
      if (waited > FIELD_TIMEOUT) give_up($sformatf("tap frame %0d", frames));
    end
  endtask

  task automatic wait_bins(input int count);
    int waited;
    waited = 0;
    while (!(field_active && rx_count >= count)) begin
      @(posedge clk_bb);
      waited++;
      if (waited > FIELD_TIMEOUT) give_up($sformatf("bin %0d", count));
    end
  endtask

  // RESETS
  // Assertion comes at a random point of the cycle, as an asynchronous reset would.
  task automatic assert_bb_reset();
    @(posedge clk_bb);
    #(period_ns * 0.1ns * $urandom_range(8, 1));
    rst_bb_n = 1'b0;
  endtask

  // Requests in every cycle around the release put one in the first cycle out of reset, wherever that falls.
  task automatic release_bb_reset();
    @(posedge clk_bb);
    rst_bb_n <= 1'b1;
    eq_force_until = cycle + 12;
  endtask

  task automatic pulse_bb_reset(input int cycles);
    assert_bb_reset();
    wait_bb(cycles);
    release_bb_reset();
    wait_bb(12);
  endtask

  task automatic assert_cfg_reset();
    @(posedge clk_cfg);
    #(0.5ns * $urandom_range(8, 1));
    rst_cfg_n = 1'b0;
    reset_shadows();
  endtask

  // The read is presented in the very cycle the reset pin is released.
  task automatic release_cfg_reset_with_read(input logic [7:0] addr);
    logic [31:0] data;
    bit          acked;
    @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
    cfg_present(1'b0, addr, '0);
    cfg_complete(1'b0, 1'b0, data, acked);
    if (!acked) begin
      report_error("no acknowledge for the read after the clk_cfg reset");
    end else if (data !== register_value(addr)) begin
      report_error($sformatf("register %h reads %h right after the clk_cfg reset, expected %h", addr, data,
                             register_value(addr)));
    end
  endtask

  task automatic reset_both();
    rst_bb_n = 1'b0;
    rst_cfg_n = 1'b0;
    reset_shadows();
    wait_bb(24);
    fork
      release_bb_reset();
      begin
        @(posedge clk_cfg);
        rst_cfg_n <= 1'b1;
      end
    join
    wait_bb(12);
  endtask

  // RUN END
  task automatic finish_run();
    $display("fields done %0d, aborted %0d, weight words verified %0d, reads checked %0d (%0d with the old word promised), through-bus beats %0d",
             fields_done, fields_aborted, words_verified, reads_checked, promised_reads, thru_beats);
    $display("tap frames timed from capture beat 1023: %0d, not timed for stalls or fft_tx_ready low: %0d", front_exact,
             front_loose);
    if (readback_active) begin
      report_error("weight readback not finished");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    eq_mode = EQ_RANDOM;
    tx_mode = TX_ALWAYS;
    rx_mode = RX_STREAM;
    source_rate = 95;

    // Each start is written during the return of the field before and is taken as that field ends.
    start_field(MULTIPATH_A, 1'b1);
    wait_bins(256);
    start_field(MULTIPATH_B, 1'b1);
    wait_bins(256);
    start_field(MULTIPATH_C, 1'b1);
    wait_fields_done(3);
    $display("FIGURE weight_cycles %0d", figure_max);
  endtask

  task automatic test_resets_front();
    eq_mode = EQ_RANDOM;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    thru_rate = 70;

    // MID-CAPTURE
    start_field(MULTIPATH_A, 1'b1);
    wait_capture($urandom_range(800, 200));
    pulse_bb_reset($urandom_range(24, 6));
    wait_bb(200);
    start_field(MULTIPATH_A, 1'b0);
    wait_fields_done(1);

    // MID-SEND
    start_field(MULTIPATH_C, 1'b1);
    wait_taps($urandom_range(110, 20));
    pulse_bb_reset($urandom_range(24, 6));
    wait_bb(100);
    start_field(MULTIPATH_B, 1'b1);
    wait_fields_done(2);
  endtask

  task automatic test_resets_back();
    int acked_before;
    eq_mode = EQ_RANDOM;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    rx_junk_max = 2;
    thru_rate = 70;

    // BETWEEN LAST TAP AND FIRST BIN
    rx_delay_min = 60;
    rx_delay_max = 80;
    start_field(MULTIPATH_B, 1'b1);
    wait_frames(1);
    wait_bb($urandom_range(40, 1));
    pulse_bb_reset($urandom_range(24, 6));
    rx_delay_min = 4;
    rx_delay_max = 24;
    start_field(MULTIPATH_C, 1'b1);
    wait_fields_done(1);

    // MID-RETURN WITH A START PENDING
    // The start written during the return is held through the reset and taken when the reset ends.
    start_field(MULTIPATH_A, 1'b1);
    wait_bins($urandom_range(400, 64));
    acked_before = starts_acked;
    fork
      start_field(MULTIPATH_B, 1'b1);
    join_none
    while (pending_valid == 1'b0) begin
      wait_bb(1);
    end
    wait_bb(40);
    pulse_bb_reset($urandom_range(24, 6));
    while (starts_acked == acked_before) begin
      wait_bb(1);
    end
    wait_fields_done(2);

    // IDLE WITH WEIGHTS VALID
    wait_bb(50);
    pulse_bb_reset(8);
    eq_mode = EQ_DENSE;
    wait_bb(300);
    if (eq_wt_valid !== 1'b0) begin
      report_error("eq_wt_valid high after a clk_bb reset");
    end
  endtask

  bit      withdrawn_presented = 1'b0;
  bit      withdrawn_done = 1'b0;
  bit      withdrawn_acked = 1'b0;
  realtime withdrawn_time = 0;                // clk_cfg edge at which the write is presented

  task automatic write_start_raw();
    logic [31:0] unused;
    bit          acked;
    withdrawn_presented = 1'b0;
    withdrawn_done = 1'b0;
    @(posedge clk_cfg);
    withdrawn_time = $realtime;
    withdrawn_presented = 1'b1;
    cfg_present(1'b1, ADDR_CTRL, 32'h1);
    cfg_complete(1'b1, 1'b1, unused, acked);
    withdrawn_acked = acked;
    withdrawn_done = 1'b1;
  endtask

  task automatic test_start_in_reset();
    int acked_before;
    eq_mode = EQ_RANDOM;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    thru_rate = 80;

    // START WRITTEN IN CLK_BB RESET
    assert_bb_reset();
    wait_bb(30);
    check_status(0, -1, 1);
    acked_before = starts_acked;
    fork
      start_field(MULTIPATH_C, 1'b1);
    join_none
    wait_bb(400);
    if (starts_acked != acked_before) begin
      report_error("start acknowledged while clk_bb was held in reset");
    end
    release_bb_reset();
    while (starts_acked == acked_before) begin
      wait_bb(1);
    end
    wait_fields_done(1);
    wait_bb(40);
    check_status(0, 1, 0);

    // PENDING START WITHDRAWN BY A CLK_CFG RESET
    assert_bb_reset();
    wait_bb(30);
    fork
      write_start_raw();
    join_none
    wait_bb(200);
    assert_cfg_reset();
    while (!withdrawn_done) begin
      wait_bb(1);
    end
    if (withdrawn_acked) begin
      report_error("start acknowledged while clk_bb was held in reset");
    end
    wait_bb(40);
    release_cfg_reset_with_read(ADDR_NOISE_START);
    wait_bb(40);
    release_bb_reset();
    wait_bb(600);
    check_status(0, -1, 0);
    check_all_registers();

    // CLK_CFG RESET DURING A FIELD
    start_field(NOISE_START_127, 1'b1);
    wait_capture(1024);
    wait_bb(300);
    check_status(1, -1, 0);
    assert_cfg_reset();
    wait_bb(20);
    release_cfg_reset_with_read(ADDR_LOADING);
    check_all_registers();
    wait_fields_done(2);

    // FIELD ON THE DEFAULT CONFIGURATION
    start_field(SINGLE_PATH, 1'b0);
    wait_fields_done(3);
  endtask

  task automatic traffic_step();
    logic [31:0] data;
    logic [7:0]  addr;
    bit          acked;
    case ($urandom_range(7, 0))
      0: check_register(ADDR_ID);
      1: check_register(8'($urandom_range(2, 4)));
      2: write_register(8'($urandom_range(2, 4)), $urandom);
      3: check_status(-1, -1, 0);
      4: write_register(ADDR_CTRL, 32'h0);
      5: begin
        addr = 8'($urandom_range(255, 6));
        write_register(addr, $urandom);
        check_register(addr);
      end
      6: write_register(chance(50) ? ADDR_ID : ADDR_STATUS, $urandom);
      default: check_register(ADDR_CTRL);
    endcase
  endtask

  task automatic test_traffic();
    eq_mode = EQ_RANDOM;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;

    // REGISTER MASKS
    write_register(ADDR_NOISE_START, 32'hFFFF_FFFF);
    write_register(ADDR_LOADING, 32'hFFFF_FFFF);
    write_register(ADDR_FFT_SHIFT, 32'hFFFF_FFFF);
    check_all_registers();
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_ID);
    check_status(0, 0, 0);

    // FIELD UNDER REGISTER TRAFFIC
    late_first_beat = 600;
    start_field(NOISE_START_0, 1'b1);
    wait_capture(100);
    while (!(field_active && cap_count >= 1024)) begin
      traffic_step();
    end
    late_first_beat = -1;
    wait_bb(200);
    check_status(1, 0, 0);
    while (!(field_active && rx_count >= 200)) begin
      traffic_step();
    end

    // START WRITTEN DURING THE RETURN
    start_field(FULL_SCALE, 1'b1);
    if (fields_done != 1) begin
      report_error("start written during a field was acknowledged before the field ended");
    end
    repeat (6) begin
      traffic_step();
    end

    // START WRITTEN DURING THE CAPTURE
    // The source then offers the next field's first beat right behind the last beat of this one.
    wait_capture(700);
    start_field(MULTIPATH_C, 1'b1);
    if (fields_done != 2) begin
      report_error("start written during a field was acknowledged before the field ended");
    end
    wait_fields_done(3);
    wait_bb(60);
    check_status(0, 1, 0);
  endtask

  task automatic test_backpressure();
    eq_mode = EQ_DENSE;
    tx_mode = TX_STRETCHES;
    rx_mode = RX_STARVED;
    rx_junk_max = 3;
    source_rate = 60;
    start_field(MULTIPATH_B, 1'b1);
    wait_fields_done(1);

    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    eq_mode = EQ_ISOLATED;
    start_field(ZERO_INPUT, 1'b1);
    wait_fields_done(2);

    // FIRST WEIGHT WRITE UNDER A STARVED RETURN
    // Bin 1 is read in most cycles from the first returned bin on, while the return gets one bin every
    // 25 cycles, so reads meet the first weight write of the field on both sides.
    rx_junk_max = 0;
    rx_mode = RX_SPARSE;
    eq_mode = EQ_FIRST_WORD;
    first_word_watch = 1'b1;
    start_field(MULTIPATH_A, 1'b1);
    while (first_word_fall < 0 || cycle < first_word_fall + 200) begin
      wait_bb(1);
      if (fields_done > 2) begin
        break;
      end
    end
    rx_mode = RX_RANDOM;
    wait_fields_done(3);
    first_word_watch = 1'b0;
    $display("first weight write: eq_wt_valid fell in cycle %0d, %0d cycles after the last return beat", first_word_fall,
             first_word_fall - first_word_rx_last);
    $display("bin 1 reads: %0d old words with eq_wt_valid high (last requested in cycle %0d), %0d new words (first requested in cycle %0d)",
             first_word_old_reads, first_word_last_old, first_word_new_reads, first_word_first_new);
    if (first_word_fall < 0) begin
      report_error("eq_wt_valid did not fall at the first weight write");
    end else if (first_word_first_new != first_word_fall - 1 || first_word_last_old < first_word_fall - 8) begin
      report_error("the first weight write was not bracketed by reads of bin 1");
    end
  endtask

  task automatic test_sram_stalls();
    eq_mode = EQ_ISOLATED;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    start_field(SINGLE_PATH, 1'b1);
    wait_fields_done(1);
    tx_mode = TX_ALWAYS;
    rx_mode = RX_STREAM;
    start_field(TX1_SILENT, 1'b1);
    wait_fields_done(2);
  endtask

  task automatic test_limits();
    eq_mode = EQ_RANDOM;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    start_field(FULL_SCALE, 1'b1);
    wait_fields_done(1);
    start_field(NOISE_START_0, 1'b1);
    wait_fields_done(2);
    start_field(NOISE_START_127, 1'b1);
    wait_fields_done(3);

    // RANK-ONE RETURN WITH NO LOADING
    start_field(RANK_ONE, 1'b1);
    wait_fields_done(4);

    // EXPONENT CLAMPED AT 0
    start_field(SMALL_BINS, 1'b1);
    wait_fields_done(5);
  endtask

  // One field per path, on the register defaults. The first is a gain of 40 at delay 5 from transmit 0 to
  // receive 0.
  task automatic test_standard_pair();
    int  done_before;
    bit  write_config;
    eq_mode = EQ_RANDOM;
    tx_mode = TX_RANDOM;
    rx_mode = RX_RANDOM;
    for (int path = 0; path < STANDARD_PATHS; path++) begin
      load_case(STANDARD_PAIR + path);
      write_config = shadow_noise_start != config_vec[(STANDARD_PAIR+path)*3]
                     || shadow_loading != config_vec[(STANDARD_PAIR+path)*3+1]
                     || shadow_fft_shift != config_vec[(STANDARD_PAIR+path)*3+2];
      done_before = fields_done;
      start_field(STANDARD_PAIR + path, write_config);
      wait_fields_done(done_before + 1);
    end
    if (standard_frames != STANDARD_PATHS) begin
      report_error($sformatf("%0d standard-pair tap frames checked, expected %0d", standard_frames, STANDARD_PATHS));
    end
    $display("standard pair: %0d paths, worst path tap %0d LSB from 128 h (at most %0d), largest other tap %0d (at most %0d)",
             STANDARD_PATHS, standard_path_worst, PATH_TAP_TOLERANCE, standard_zero_worst, ZERO_TAP_BOUND);
  endtask

  // One field with the equalizer idle and fft_tx_ready high throughout, so that its tap 127 is timed from capture
  // beat 1023. Counts are relative, so the test may follow another in a chain.
  task automatic test_front_timing();
    int done_before;
    int exact_before;
    eq_mode = EQ_IDLE;
    tx_mode = TX_ALWAYS;
    rx_mode = RX_STREAM;
    done_before = fields_done;
    exact_before = front_exact;
    start_field(MULTIPATH_A, 1'b1);
    wait_fields_done(done_before + 1);
    if (front_exact != exact_before + 1) begin
      report_error($sformatf("front_timing: %0d tap frames timed from capture beat 1023, expected 1",
                             front_exact - exact_before));
    end
  endtask

  // CLK_CFG RESET AROUND A START
  // A withdrawn start gives no field or one field on the written values. Both cases below are written with 127,
  // 256 and 3, which differ from the defaults in every register. These are noise_start_127's own values, so its
  // vectors decide the written values. single_path has the defaults and zero noise taps, so only the loading
  // separates its two sets of weights and its vectors name a field on the defaults.
  localparam logic [31:0] LOOSE_NOISE_START = 32'd127;
  localparam logic [31:0] LOOSE_LOADING = 32'd256;
  localparam logic [31:0] LOOSE_FFT_SHIFT = 32'd3;

  localparam real SWEEP_FIRST = -4.5;
  localparam int SWEEP_POINTS = 10;

  int fields_started = 0;
  int fresh_index = 0;
  int cfg_reset_points = 0;
  int starts_withdrawn = 0;

  task automatic start_fresh();
    int order [6] = '{MULTIPATH_A, MULTIPATH_B, MULTIPATH_C, FULL_SCALE, NOISE_START_0, TX1_SILENT};
    start_field(order[fresh_index % 6], 1'b1);
    fresh_index++;
    fields_started++;
  endtask

  task automatic present_loose_start(input int c);
    load_case(c);
    write_register(ADDR_NOISE_START, LOOSE_NOISE_START);
    write_register(ADDR_LOADING, LOOSE_LOADING);
    write_register(ADDR_FFT_SHIFT, LOOSE_FFT_SHIFT);
    if (c == SINGLE_PATH) begin
      announce_start(c, -1, SINGLE_PATH, 1'b1);
    end else begin
      announce_start(c, c, -1, 1'b1);
    end
    withdrawn_presented = 1'b0;
    withdrawn_done = 1'b0;
    @(negedge clk_cfg);
    fork
      write_start_raw();
    join_none
  endtask

  task automatic read_status(output logic [31:0] data);
    bit acked;
    cfg_access(1'b0, ADDR_STATUS, '0, data, acked);
    if (!acked) begin
      report_error("no acknowledge for a STATUS read");
    end
  endtask

  // A withdrawn start that the engine did not take is removed from the capture source and the field models.
  task automatic cancel_start(input int c);
    int index;
    @(negedge clk_bb);
    if (pending_valid && pending_case == c) begin
      pending_valid = 1'b0;
    end else if (field_active && field_case == c && !dut_aligned) begin
      field_active = 1'b0;
    end else begin
      report_error("bench: no field to cancel for a withdrawn start");
    end
    if (source_active && source_case == c && source_index == 0) begin
      source_active = 1'b0;
      cap_valid <= 1'b0;
    end else begin
      index = -1;
      foreach (source_queue[i]) begin
        if (source_queue[i] == c) begin
          index = i;
        end
      end
      if (index >= 0) begin
        source_queue.delete(index);
      end else begin
        report_error("bench: withdrawn start not found in the capture source");
      end
    end
  endtask

  // Releases the reset, then asks STATUS whether the engine took the withdrawn start.
  task automatic resolve_start(input int c, input int phases_before);
    logic [31:0] status;
    bit          taken;
    string       acknowledgement;
    repeat (6) @(posedge clk_cfg);
    @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
    while (!withdrawn_done) begin
      wait_bb(1);
    end
    repeat (6) @(posedge clk_cfg);
    check_all_registers();
    read_status(status);
    taken = status[0] === 1'b1;
    acknowledgement = "withdrawn";
    if (withdrawn_acked) begin
      acknowledgement = "acknowledged";
    end
    if (withdrawn_acked && !taken) begin
      report_error("start acknowledged but no field running");
    end
    @(negedge clk_bb);
    if (withdrawn_acked && start_command_written >= 0) begin
      if (pending_valid && pending_case == c) begin
        pending_loose = 1'b0;
      end else if (field_active && field_case == c) begin
        field_loose = 1'b0;
      end
    end
    if (!taken) begin
      cancel_start(c);
      starts_withdrawn++;
    end else begin
      fields_started++;
    end
    wait_bb(200);
    if (capture_phases != phases_before + int'(taken)) begin
      report_error($sformatf("%0d capture phases after the clk_cfg reset, expected %0d", capture_phases - phases_before,
                             int'(taken)));
    end
    cfg_reset_points++;
    if (taken) begin
      $display("cycle %0d: start of %s %s, field running", cycle, case_name(c), acknowledgement);
    end else begin
      $display("cycle %0d: start of %s %s, no field", cycle, case_name(c), acknowledgement);
    end
  endtask

  // The pin falls this far after the clk_cfg edge that presents the start write to an idle engine.
  task automatic reset_after_start(input int cfg_cycles, input int bb_cycles);
    int      phases_before;
    realtime present_time;
    realtime fall;
    phases_before = capture_phases;
    present_loose_start(NOISE_START_127);
    present_time = cfg_edge_time + CFG_PERIOD_NS;
    fall = present_time + cfg_cycles * CFG_PERIOD_NS + (bb_cycles + 0.3) * bb_period;
    if (fall < $realtime) begin
      report_error("bench: clk_cfg reset offset already passed");
    end else begin
      #((fall - $realtime) * 1ns);
    end
    rst_cfg_n = 1'b0;
    reset_shadows();
    while (!withdrawn_presented) begin
      wait_bb(1);
    end
    if (withdrawn_time != present_time) begin
      report_error("bench: start write presented at another clk_cfg edge");
    end
    $display("cycle %0d: clk_cfg reset %0d clk_cfg and %0d clk_bb cycles after the start write", cycle, cfg_cycles,
             bb_cycles);
    resolve_start(NOISE_START_127, phases_before);
  endtask

  // A start held during a field is taken as the field ends. Bin 511 of the running field is released at a
  // moment chosen so that the reset reaches the register port (the third clk_cfg edge after the pin falls)
  // about offset clk_bb cycles from the edge at which the bench first sees eq_wt_valid high. The last field's
  // delay from bin 511 to that edge is used as the prediction. While bin 511 is awaited fft_rx_ready is high
  // in every second cycle, so the transfer cycle follows from its phase.
  task automatic reset_at_take(input int c, input real offset);
    int      phases_before;
    int      done_before;
    int      now_cycle;
    int      best_hold;
    int      transfer;
    int      best_transfer;
    int      edge_index;
    bit      ready_now;
    realtime now_time;
    realtime target;
    realtime edge_time;
    realtime best_edge;
    realtime best_error;
    realtime fall;
    real     achieved;
    wait_bins(300);
    phases_before = capture_phases;
    done_before = fields_done;
    present_loose_start(c);
    rx_aim = 1'b1;
    wait_bins(511);
    wait_bb(40);
    @(negedge clk_bb);
    now_cycle = cycle;
    now_time = bb_edge_time;
    ready_now = fft_rx_ready === 1'b1;
    best_hold = 0;
    best_transfer = 0;
    best_edge = 0;
    best_error = 1.0e9;
    for (int hold = 0; hold < 24; hold++) begin
      transfer = now_cycle + hold + (ready_now == hold[0] ? 2 : 3);
      target = now_time + (transfer - now_cycle + drain_cycles + offset) * bb_period;
      edge_index = $rtoi((target - cfg_edge_time) / CFG_PERIOD_NS + 0.5);
      edge_time = cfg_edge_time + edge_index * CFG_PERIOD_NS;
      if ((edge_time - target) * (edge_time - target) < best_error) begin
        best_error = (edge_time - target) * (edge_time - target);
        best_hold = hold;
        best_transfer = transfer;
        best_edge = edge_time;
      end
    end
    rx_last_release = now_cycle + 1 + best_hold;
    rx_aim = 1'b0;
    fall = best_edge - 2.5 * CFG_PERIOD_NS;
    if (fall < $realtime) begin
      report_error("bench: clk_cfg reset offset already passed");
    end else begin
      #((fall - $realtime) * 1ns);
    end
    rst_cfg_n = 1'b0;
    reset_shadows();
    while (fields_done == done_before) begin
      wait_bb(1);
    end
    achieved = (best_edge - complete_time) / bb_period;
    $display("cycle %0d: clk_cfg reset reaches the port %.2f clk_bb cycles from the first eq_wt_valid sample (aimed at %.1f, bin 511 in cycle %0d, predicted %0d)",
             cycle, achieved, offset, rx_done_cycle, best_transfer);
    if (achieved < offset - 0.5 || achieved > offset + 0.5) begin
      report_error("bench: the clk_cfg reset missed its offset from the take");
    end
    resolve_start(c, phases_before);
  endtask

  task automatic test_cfg_reset_start();
    eq_mode = EQ_IDLE;
    tx_mode = TX_ALWAYS;
    rx_mode = RX_STREAM;
    source_rate = 100;
    rx_last_hold = 40;

    // IDLE ENGINE
    // Offsets run from before the request crosses to the acknowledge edge.
    reset_after_start(-1, 4);
    start_fresh();
    wait_fields_done(fields_started);
    reset_after_start(0, 2);
    start_fresh();
    wait_fields_done(fields_started);
    reset_after_start(2, 3);
    start_fresh();

    // START HELD UNTIL THE FIELD ENDS
    // The reset reaches the port once in each clk_bb cycle from 4.5 cycles before the first eq_wt_valid sample
    // to 4.5 after it, for each of the two cases.
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      reset_at_take(NOISE_START_127, SWEEP_FIRST + point);
      start_fresh();
      reset_at_take(SINGLE_PATH, SWEEP_FIRST + point);
      start_fresh();
    end
    wait_fields_done(fields_started);

    wait_bb(60);
    check_status(0, 1, 0);
    if (capture_phases != fields_done + fields_aborted || frames_sent != fields_done) begin
      report_error($sformatf("%0d capture phases and %0d tap frames for %0d fields and %0d aborted", capture_phases,
                             frames_sent, fields_done, fields_aborted));
    end
    $display("clk_cfg resets %0d: starts withdrawn %0d, fields of withdrawn starts on written values %0d, on defaults %0d, on neither %0d, not the defaults but undecided %0d",
             cfg_reset_points, starts_withdrawn, loose_written, loose_default, loose_other, loose_undecided);
  endtask

  // TEST LIST
  // A run may chain tests, as in +test=limits,standard_pair. Most tests wait for absolute field counts, so
  // only the first of a chain may be one of them.
  typedef string name_list_t [$];

  function automatic name_list_t test_list();
    string      text;
    name_list_t names;
    int         first;
    if (!$value$plusargs("test=%s", text)) begin
      text = "workload";
    end
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
    return names;
  endfunction

  // WATCHDOG
  initial begin
    name_list_t names;
    int         limit_us;
    names = test_list();
    limit_us = 0;
    foreach (names[i]) begin
      limit_us += names[i] == "cfg_reset_start" ? 400 : 120;
    end
    #(limit_us * 1us);
    report_error("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin : sequence_tests
    name_list_t names;
    int         seed;
    names = test_list();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_bb period %0.3f ns", names[0], seed, period_ns);
    for (int i = 1; i < names.size(); i++) begin
      $display("then test %s", names[i]);
    end

    reset_both();
    check_all_registers();
    check_status(0, 0, 0);

    foreach (names[i]) begin
      case (names[i])
        "workload":        test_workload();
        "resets_front":    test_resets_front();
        "resets_back":     test_resets_back();
        "start_in_reset":  test_start_in_reset();
        "traffic":         test_traffic();
        "backpressure":    test_backpressure();
        "sram_stalls":     test_sram_stalls();
        "limits":          test_limits();
        "standard_pair":   test_standard_pair();
        "front_timing":    test_front_timing();
        "cfg_reset_start": test_cfg_reset_start();
        default:           report_error({"unknown test ", names[i]});
      endcase
    end
    wait_bb(20);
    finish_run();
  end

endmodule
