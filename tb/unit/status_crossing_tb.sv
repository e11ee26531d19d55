// Register port and sequencer with unequal delays on the two status wires.
`timescale 1ps / 100fs

module status_crossing_tb;

  // CLOCKS AND SWEEP
  localparam real BB_HALF = 444.5;            // 889 ps
  localparam real CFG_HALF = 2500.0;          // 5 ns
  localparam real CFG_PHASE = 1313.0;
  localparam real BB_PERIOD = 2.0 * BB_HALF;
  localparam real CFG_PERIOD = 2.0 * CFG_HALF;
  localparam int  SKEWS = 4;
  localparam real OFFSET_FIRST = -100.0;      // clk_cfg edge after the clk_bb edge of the field end
  localparam real OFFSET_STEP = 25.0;
  localparam int  OFFSETS = 45;
  localparam real OFFSET_TOLERANCE = 5.0;
  localparam int  READS_AROUND = 3;           // before and after the aimed read
  localparam int  READ_SPACING = 6;           // clk_cfg edges between back-to-back accesses
  localparam int  READS_PER_FIELD = 2 * READS_AROUND + 3;
  localparam int  CFG_TIMEOUT = 200;          // clk_cfg cycles
  localparam int  MAX_REPORTS = 12;
  localparam int  HISTORY = 4096;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;

  // STATUS CODE
  localparam logic [1:0] STATE_IDLE = 2'b00;
  localparam logic [1:0] STATE_BUSY = 2'b01;

  // CHANGE KINDS
  localparam int CHANGE_NONE = 0;
  localparam int CHANGE_END = 1;
  localparam int CHANGE_TAKE = 2;

  // PORTS
  logic        clk_bb = 1'b0;
  logic        clk_cfg = 1'b0;
  int          bb_edge = -1;                  // index of the last rising edge
  int          cfg_edge = -1;
  logic        rst_bb = 1'b1;
  logic        rst_cfg = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        front_done = 1'b0;
  logic        field_written = 1'b0;
  logic        start_req;
  logic        start_req_sync;
  logic        start_ack;
  logic [1:0]  status;                        // at the sequencer's flops
  logic [1:0]  status_arrived;                // at the first synchronizer stages
  logic [6:0]  held_noise_start;
  logic [15:0] held_loading;
  logic [2:0]  held_fft_shift;
  logic        front_start;
  logic        return_start;
  logic [6:0]  noise_start;
  logic [2:0]  fft_shift;
  logic [35:0] delta;

  // DESIGN UNDER TEST
  cfg_port u_cfg (
    .clk              (clk_cfg),
    .rst              (rst_cfg),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .start_ack        (start_ack),
    .status           (status_arrived),
    .bb_in_reset      (rst_bb),
    .start_req        (start_req),
    .held_noise_start (held_noise_start),
    .held_loading     (held_loading),
    .held_fft_shift   (held_fft_shift)
  );

  sync_2ff u_start_sync (
    .clk (clk_bb),
    .d   (start_req),
    .q   (start_req_sync)
  );

  sequencer u_seq (
    .clk             (clk_bb),
    .rst             (rst_bb),
    .scan_en         (1'b0),
    .start_req       (start_req_sync),
    .cfg_noise_start (held_noise_start),
    .cfg_loading     (held_loading),
    .cfg_fft_shift   (held_fft_shift),
    .front_done      (front_done),
    .field_written   (field_written),
    .start_ack       (start_ack),
    .front_start     (front_start),
    .return_start    (return_start),
    .status          (status),
    .noise_start     (noise_start),
    .fft_shift       (fft_shift),
    .delta           (delta)
  );

  // CLOCKS
  // Each counter steps just before its rising edge, so a process woken by
  // the edge reads that edge's index.
  initial begin
    forever begin
      #(BB_HALF);
      bb_edge = bb_edge + 1;
      clk_bb = 1'b1;
      #(BB_HALF);
      clk_bb = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE);
    forever begin
      cfg_edge = cfg_edge + 1;
      clk_cfg = 1'b1;
      #(CFG_HALF);
      clk_cfg = 1'b0;
      #(CFG_HALF);
    end
  end

  function automatic realtime bb_edge_time(input int index);
    return BB_HALF + index * BB_PERIOD;
  endfunction

  function automatic realtime cfg_edge_time(input int index);
    return CFG_PHASE + index * CFG_PERIOD;
  endfunction

  // STATUS WIRES
  // Transport delays, so every change arrives however soon the next follows.
  // The clk_bb edges fall on odd half picoseconds and the clk_cfg edges on
  // whole ones, so with whole-picosecond delays no arrival meets an edge.
  real status_delay [2];

  always @(status[0]) begin
    status_arrived[0] <= #(status_delay[0]) status[0];
  end

  always @(status[1]) begin
    status_arrived[1] <= #(status_delay[1]) status[1];
  end

  // 200 ps either way, then close to the 889 ps bound
  function automatic real skew_delay(input int skew, input int bit_index);
    case (skew)
      0:       return bit_index == 0 ? 100.0 : 300.0;
      1:       return bit_index == 0 ? 300.0 : 100.0;
      2:       return bit_index == 0 ? 40.0 : 840.0;
      default: return bit_index == 0 ? 840.0 : 40.0;
    endcase
  endfunction

  function automatic real early_delay();
    return status_delay[0] < status_delay[1] ? status_delay[0] : status_delay[1];
  endfunction

  function automatic real late_delay();
    return status_delay[0] < status_delay[1] ? status_delay[1] : status_delay[0];
  endfunction

  // STATE HISTORY
  realtime    change_time [HISTORY];
  logic [1:0] change_state [HISTORY];
  int         changes = 0;
  int         error_count = 0;

  // A vector may change more than once in one time step, so a second change
  // at the same time replaces the first.
  always @(status) begin
    if (changes > 0 && change_time[changes - 1] == $realtime) begin
      change_state[changes - 1] = status;
    end else if (changes < HISTORY) begin
      change_time[changes] = $realtime;
      change_state[changes] = status;
      changes = changes + 1;
    end else begin
      report_error("state history full");
    end
  end

  function automatic logic [1:0] state_at(input realtime t);
    for (int i = changes - 1; i >= 0; i--) begin
      if (change_time[i] <= t) begin
        return change_state[i];
      end
    end
    return 2'bxx;
  endfunction

  // STATUS bits of a state, {done, busy}
  function automatic logic [1:0] status_bits(input logic [1:0] state);
    return {state[1], state == STATE_BUSY};
  endfunction

  // Last change whose two arrivals fall either side of time t, or -1
  function automatic int straddled_change(input realtime t);
    for (int i = changes - 1; i >= 0 && change_time[i] + late_delay() > t; i--) begin
      if (change_time[i] + early_delay() < t) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int change_kind(input int index);
    if (index < 0) begin
      return CHANGE_NONE;
    end else if (change_state[index] == STATE_BUSY) begin
      return CHANGE_TAKE;
    end else if (change_state[index][1]) begin
      return CHANGE_END;
    end
    return CHANGE_NONE;
  endfunction

  // ERRORS
  task automatic report_error(input string what);
    error_count = error_count + 1;
    if (error_count <= MAX_REPORTS) begin
      $display("ERROR: %s", what);
    end
  endtask

  task automatic give_up(input string what);
    $display("status_crossing: FAIL %s", what);
    $fatal(0);
  endtask

  // REGISTER MASTER
  // A synchronous master: it drives at a clk_cfg edge and sees cfg_ack as it
  // was before that edge, so an access at edge n is seen at edge n+1.
  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int served);
    int waited;
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited = waited + 1;
      if (waited > CFG_TIMEOUT) begin
        give_up($sformatf("no cfg_ack for address %h by %0.3f ns", addr, $realtime / 1000.0));
      end
    end while (cfg_ack !== 1'b1);
    served = cfg_edge - 1;
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited = waited + 1;
      if (waited > CFG_TIMEOUT) begin
        give_up($sformatf("cfg_ack still high at %0.3f ns", $realtime / 1000.0));
      end
    end while (cfg_ack !== 1'b0);
  endtask

  // READS
  int skew = 0;
  int reads = 0;
  int window_end [SKEWS];
  int window_take [SKEWS];
  int wrong_reads [SKEWS];
  int wrong_in_window = 0;

  // The first synchronizer stages catch the wires two clk_cfg edges before
  // the access that loads cfg_rdata.
  task automatic judge_read(input logic [31:0] data, input int served);
    realtime    sample;
    int         change;
    logic [1:0] older;
    logic [1:0] newer;
    logic       busy;
    logic       done;
    int         kind;
    int         errors_before;
    string      place;

    sample = cfg_edge_time(served - 2);
    older = state_at(sample - late_delay());
    newer = state_at(sample - early_delay());
    busy = data[0];
    done = data[1];
    change = straddled_change(sample);
    kind = change_kind(change);
    reads = reads + 1;
    if (kind == CHANGE_END) begin
      window_end[skew] = window_end[skew] + 1;
    end else if (kind == CHANGE_TAKE) begin
      window_take[skew] = window_take[skew] + 1;
    end
    place = "";
    if (kind != CHANGE_NONE) begin
      place = $sformatf(", clk_cfg edge %0.1f ps after the %s, status[0] %0.0f ps, status[1] %0.0f ps",
                        sample - change_time[change], kind == CHANGE_END ? "field end" : "take",
                        status_delay[0], status_delay[1]);
    end

    errors_before = error_count;
    if (data[31:2] !== '0) begin
      report_error($sformatf("STATUS read %h at %0.3f ns: bb_in_reset or an unused bit set%s",
                             data, $realtime / 1000.0, place));
    end else if (older !== STATE_IDLE && newer !== STATE_IDLE && busy === done) begin
      report_error($sformatf("STATUS read at %0.3f ns: busy %b, done %b%s",
                             $realtime / 1000.0, busy, done, place));
    end else if ({done, busy} !== status_bits(older) && {done, busy} !== status_bits(newer)) begin
      report_error($sformatf("STATUS read at %0.3f ns: busy %b, done %b, expected %b or %b (done, busy)%s",
                             $realtime / 1000.0, busy, done, status_bits(older), status_bits(newer), place));
    end
    if (error_count != errors_before) begin
      wrong_reads[skew] = wrong_reads[skew] + 1;
      wrong_in_window = wrong_in_window + (kind != CHANGE_NONE);
    end
  endtask

  // A read that is served later than asked cannot aim at the window.
  task automatic read_status(input int access);
    logic [31:0] data;
    int          served;
    if (cfg_edge > access - 2) begin
      give_up($sformatf("read for clk_cfg edge %0d asked at edge %0d", access, cfg_edge));
    end
    while (cfg_edge < access - 2) begin
      @(posedge clk_cfg);
    end
    cfg_access(1'b0, ADDR_STATUS, 32'd0, data, served);
    if (served != access) begin
      give_up($sformatf("read for clk_cfg edge %0d served at edge %0d", access, served));
    end
    judge_read(data, served);
  endtask

  // FIELDS
  int fields = 0;

  // First clk_bb edge whose change reaches the wanted clk_cfg edge offset
  // within the tolerance, at or after a given clk_cfg edge.
  task automatic find_field_end(input int first_sample, input real offset,
                                output int end_edge, output int sample_edge);
    realtime wanted;
    real     miss;
    bit      found;
    end_edge = $rtoi((cfg_edge_time(first_sample) - BB_HALF) / BB_PERIOD);
    found = 1'b0;
    while (!found) begin
      wanted = bb_edge_time(end_edge) + offset;
      sample_edge = $rtoi((wanted - CFG_PHASE) / CFG_PERIOD + 0.5);
      miss = cfg_edge_time(sample_edge) - wanted;
      if (sample_edge >= first_sample && miss <= OFFSET_TOLERANCE && miss >= -OFFSET_TOLERANCE) begin
        found = 1'b1;
      end else begin
        end_edge = end_edge + 1;
      end
    end
  endtask

  task automatic run_field(input real offset);
    logic [31:0] unused;
    int          served;
    int          end_edge;
    int          sample_edge;

    // start and the take
    // The start write holds the port until the acknowledge has crossed back,
    // so the first read after a take samples the wires several clk_cfg cycles
    // after it. These reads are judged but never fall between the arrivals.
    cfg_access(1'b1, ADDR_CTRL, 32'd1, unused, served);
    if (change_state[changes - 1] !== STATE_BUSY) begin
      give_up($sformatf("start acknowledged at %0.3f ns without a take", $realtime / 1000.0));
    end
    read_status(cfg_edge + 2);
    read_status(cfg_edge + 2);

    // front end done
    @(posedge clk_bb);
    front_done <= 1'b1;
    @(posedge clk_bb);
    front_done <= 1'b0;

    // field end at the swept offset
    find_field_end(cfg_edge + 2 * READS_AROUND * READ_SPACING + 6, offset, end_edge, sample_edge);
    fork
      begin
        while (bb_edge < end_edge - 1) begin
          @(posedge clk_bb);
        end
        field_written <= 1'b1;
        @(posedge clk_bb);
        field_written <= 1'b0;
      end
      begin
        for (int m = -READS_AROUND; m <= READS_AROUND; m++) begin
          read_status(sample_edge + 2 + m * READ_SPACING);
        end
      end
    join

    if (change_time[changes - 1] != bb_edge_time(end_edge) || change_state[changes - 1][1] !== 1'b1) begin
      give_up($sformatf("field end not at clk_bb edge %0d (%0.3f ns)", end_edge, bb_edge_time(end_edge) / 1000.0));
    end
    fields = fields + 1;
  endtask

  // RUN
  initial begin
    int window_total;
    int take_total;
    int wanted_reads;

    for (int s = 0; s < SKEWS; s++) begin
      window_end[s] = 0;
      window_take[s] = 0;
      wrong_reads[s] = 0;
    end
    status_delay[0] = skew_delay(0, 0);
    status_delay[1] = skew_delay(0, 1);

    // resets
    repeat (8) @(posedge clk_cfg);
    rst_cfg <= 1'b0;
    @(posedge clk_bb);
    rst_bb <= 1'b0;
    repeat (4) @(posedge clk_cfg);
    read_status(cfg_edge + 2);

    // The delays change only while the state has been still for many cycles.
    for (int s = 0; s < SKEWS; s++) begin
      skew = s;
      status_delay[0] = skew_delay(s, 0);
      status_delay[1] = skew_delay(s, 1);
      for (int i = 0; i < OFFSETS; i++) begin
        run_field(OFFSET_FIRST + i * OFFSET_STEP);
      end
    end

    // verdict
    window_total = 0;
    take_total = 0;
    for (int s = 0; s < SKEWS; s++) begin
      window_total = window_total + window_end[s];
      take_total = take_total + window_take[s];
      if (window_end[s] == 0) begin
        report_error($sformatf("no read with a clk_cfg edge between the arrivals of a field end, status[0] %0.0f ps, status[1] %0.0f ps",
                               skew_delay(s, 0), skew_delay(s, 1)));
      end
    end
    wanted_reads = 1 + SKEWS * OFFSETS * READS_PER_FIELD;
    if (fields != SKEWS * OFFSETS || reads != wanted_reads) begin
      report_error($sformatf("%0d fields and %0d reads, expected %0d and %0d", fields, reads, SKEWS * OFFSETS, wanted_reads));
    end

    if (error_count == 0) begin
      $display("status_crossing: PASS %0d STATUS reads over %0d fields, %0d with a clk_cfg edge between the two arrivals of a field end (%0d %0d %0d %0d by skew), %0d of a take",
               reads, fields, window_total, window_end[0], window_end[1], window_end[2], window_end[3], take_total);
      $finish(0);
    end else begin
      $display("status_crossing: FAIL %0d errors, %0d of %0d STATUS reads wrong (%0d %0d %0d %0d by skew), %0d of them among the %0d with a clk_cfg edge between the two arrivals",
               error_count, wrong_reads[0] + wrong_reads[1] + wrong_reads[2] + wrong_reads[3], reads,
               wrong_reads[0], wrong_reads[1], wrong_reads[2], wrong_reads[3], wrong_in_window, window_total + take_total);
      $fatal(0);
    end
  end

endmodule
