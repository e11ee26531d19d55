// Tap accumulator of one receive polarization, by read-modify-write of its tap register file.
module tap_accum (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        window_read,      // contributing window, tap read this cycle
  input  logic [6:0]  window_tap,
  input  logic        window_first,     // first addend of the field, written without a read
  input  logic        window_rep,
  input  logic        window_type,      // 0 Ga, 1 Gb
  input  logic        send_read,
  input  logic [6:0]  send_tap,
  input  logic [14:2] ca_i,             // correlator outputs without bits 1 and 0
  input  logic [14:2] ca_q,
  input  logic [14:2] cb_i,
  input  logic [14:2] cb_q,
  input  logic [63:0] ram_rdata,
  output logic        ram_ren,
  output logic [6:0]  ram_raddr,
  output logic        ram_wen,
  output logic [6:0]  ram_waddr,
  output logic [63:0] ram_wdata,
  output logic [63:0] read_word,        // word returned for the read two advancing cycles back
  output logic [63:0] tap_word          // registered read_word, held until the next read
);

  logic        advance_q;
  logic        read_add;
  logic        read_first;
  logic        read_rep;
  logic        read_type;
  logic        middle_valid;
  logic        middle_add;
  logic        middle_first;
  logic        middle_rep;
  logic        middle_type;
  logic [6:0]  middle_tap;
  logic [63:0] held;
  logic        addend_valid;
  logic        addend_first;
  logic        addend_rep;
  logic [6:0]  addend_tap;
  logic [11:0] addend_i;
  logic [11:0] addend_q;
  logic signed [12:0] rounded_i;
  logic signed [12:0] rounded_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] base0_i;
  logic signed [15:0] base0_q;
  logic signed [15:0] base1_i;
  logic signed [15:0] base1_q;
  logic [63:0] sum;

  always_ff @(posedge clk) begin
    advance_q <= advance;
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ren <= 1'b0;
      read_add <= 1'b0;
    end else if (advance) begin
      ram_ren <= window_read | send_read;
      read_add <= window_read;
    end
  end

  gated_register #(.WIDTH(10)) u_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & (window_read | send_read)),
    .d       ({window_read ? window_tap : send_tap, window_first, window_rep, window_type}),
    .q       ({ram_raddr, read_first, read_rep, read_type})
  );

  // READ IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
      middle_add <= 1'b0;
    end else if (advance) begin
      middle_valid <= ram_ren;
      middle_add <= read_add;
    end
  end

  gated_register #(.WIDTH(10)) u_middle (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & ram_ren),
    .d       ({ram_raddr, read_first, read_rep, read_type}),
    .q       ({middle_tap, middle_first, middle_rep, middle_type})
  );

  // HOLD REGISTER
  // The read registers hold through a stall, so the word due at the next advancing
  // edge is the one returned in the first stall cycle.
  gated_register #(.WIDTH(64)) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance_q & ~advance & middle_valid),
    .d       (ram_rdata),
    .q       (held)
  );

  assign read_word = advance_q ? ram_rdata : held;

  gated_register #(.WIDTH(64)) u_tap_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & middle_valid),
    .d       (read_word),
    .q       (tap_word)
  );

  // ROUNDED CORRELATOR OUTPUT
  // With c = C[14:2], (C + 4) >> 3 equals (c + 1) >> 1. The correlator outputs lie
  // within -16,320 and 16,328, so the sum cannot wrap in 13 bits and the rounded
  // value always fits 12 bits. The 12-bit saturation never acts and is not built.
  assign rounded_i = signed'(middle_type ? cb_i : ca_i) + 13'sd1;
  assign rounded_q = signed'(middle_type ? cb_q : ca_q) + 13'sd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      addend_valid <= 1'b0;
    end else if (advance) begin
      addend_valid <= middle_add;
    end
  end

  gated_register #(.WIDTH(33)) u_addend (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & middle_add),
    .d       ({rounded_q[12:1], rounded_i[12:1], middle_tap, middle_first, middle_rep}),
    .q       ({addend_q, addend_i, addend_tap, addend_first, addend_rep})
  );

  // ADD
  // Every contributing segment has sign -1, and transmit polarization 1 takes the
  // cover -1 of repetition 1 on top.
  assign y_i = 16'(signed'(addend_i));
  assign y_q = 16'(signed'(addend_q));
  assign base0_i = addend_first ? 16'sd0 : signed'(tap_word[15:0]);
  assign base0_q = addend_first ? 16'sd0 : signed'(tap_word[31:16]);
  assign base1_i = addend_first ? 16'sd0 : signed'(tap_word[47:32]);
  assign base1_q = addend_first ? 16'sd0 : signed'(tap_word[63:48]);

  assign sum[15:0] = base0_i - y_i;
  assign sum[31:16] = base0_q - y_q;
  assign sum[47:32] = addend_rep ? base1_i + y_i : base1_i - y_i;
  assign sum[63:48] = addend_rep ? base1_q + y_q : base1_q - y_q;

  // WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_wen <= 1'b0;
    end else if (advance) begin
      ram_wen <= addend_valid;
    end
  end

  gated_register #(.WIDTH(71)) u_write (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & addend_valid),
    .d       ({addend_tap, sum}),
    .q       ({ram_waddr, ram_wdata})
  );

endmodule
