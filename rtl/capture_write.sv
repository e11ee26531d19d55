// Capture input registers, field framing and the capture SRAM port registers.
module capture_write (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        start,
  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic [63:0] cap_data,
  input  logic        read,             // correlation read of read_word
  input  logic [8:0]  read_word,        // repetition in bit 8
  output logic        cap_ready,
  output logic        done,             // beat 1023 taken
  output logic        ram_ce_r0,
  output logic        ram_ce_r1,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata_p0,
  output logic [63:0] ram_wdata_p1
);

  logic        valid_q;
  logic        first_q;
  logic        ready_q;
  logic [63:0] data_q;
  logic        framed;
  logic [9:0]  count;
  logic [9:0]  beat;
  logic        take;
  logic        write;
  logic        capturing;
  logic        pin_take;
  logic        pin_framed;
  logic [9:0]  pin_count;
  logic        pin_last;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    valid_q <= cap_valid;
    first_q <= cap_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cap_ready;
    end
  end

  gated_register #(.WIDTH(64)) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (cap_valid & cap_ready),
    .d       (cap_data),
    .q       (data_q)
  );

  // FRAMING AT THE PINS
  // The ready register must fall at the edge that transfers beat 1023, so the
  // transfers are counted at the pins as well as behind the input registers.
  // Otherwise the next field's first beat would be accepted and dropped.
  assign pin_take = cap_valid & cap_ready;
  assign pin_last = pin_take & pin_framed & (pin_count == 10'd1023);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      pin_framed <= 1'b0;
      pin_count <= 10'd0;
    end else if (pin_take & (pin_framed | cap_first)) begin
      pin_framed <= ~pin_last;
      pin_count <= pin_framed ? pin_count + 10'd1 : 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_ready <= 1'b0;
    end else if (start) begin
      cap_ready <= 1'b1;
    end else if (pin_last) begin
      cap_ready <= 1'b0;
    end
  end

  // FRAMING BEHIND THE INPUT REGISTERS
  assign beat = framed ? count : 10'd0;
  assign take = valid_q & ready_q & (framed | first_q);
  assign done = take & (beat == 10'd1023);
  assign write = take & beat[0];
  assign capturing = cap_ready | framed;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      framed <= 1'b0;
    end else if (take) begin
      framed <= ~done;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      count <= beat + 10'd1;
    end
  end

  // WRITE DATA
  // Beat 2w fills the low half of word w and beat 2w + 1 the high half.
  gated_register #(.WIDTH(32)) u_low_p0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take & ~beat[0]),
    .d       (data_q[31:0]),
    .q       (ram_wdata_p0[31:0])
  );

  gated_register #(.WIDTH(32)) u_high_p0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write),
    .d       (data_q[31:0]),
    .q       (ram_wdata_p0[63:32])
  );

  gated_register #(.WIDTH(32)) u_low_p1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take & ~beat[0]),
    .d       (data_q[63:32]),
    .q       (ram_wdata_p1[31:0])
  );

  gated_register #(.WIDTH(32)) u_high_p1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write),
    .d       (data_q[63:32]),
    .q       (ram_wdata_p1[63:32])
  );

  // SRAM PORT
  // Writes in the capture phase, correlation reads on advance after it. The read
  // registers hold through a stall, which repeats the same read.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_r0 <= 1'b0;
      ram_ce_r1 <= 1'b0;
      ram_we <= 1'b0;
    end else if (capturing) begin
      ram_ce_r0 <= write & ~beat[9];
      ram_ce_r1 <= write & beat[9];
      ram_we <= 1'b1;
    end else if (advance) begin
      ram_ce_r0 <= read & ~read_word[8];
      ram_ce_r1 <= read & read_word[8];
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capturing ? write : advance & read) begin
      ram_addr <= capturing ? beat[8:1] : read_word[7:0];
    end
  end

endmodule
