// Correlation read of one polarization, one chip per advancing cycle from its capture SRAMs.
module corr_read (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        ram_ce_r1,        // read of repetition 1 in this cycle
  input  logic [63:0] ram_rdata_r0,
  input  logic [63:0] ram_rdata_r1,
  input  logic        word_load,
  input  logic        chip_load,
  input  logic [1:0]  chip_lane,
  output logic [15:0] chip
);

  logic        advance_q;
  logic        select_r1;
  logic [63:0] returned;
  logic [63:0] held;
  logic [63:0] word;

  // RETURNED WORD
  always_ff @(posedge clk) begin
    advance_q <= advance;
    select_r1 <= ram_ce_r1;
  end

  assign returned = select_r1 ? ram_rdata_r1 : ram_rdata_r0;

  // HOLD REGISTER
  // The read register holds its address through a stall, so the word needed at the
  // next advancing edge is the one returned in the first stall cycle. It is caught
  // here, because the SRAM output is unknown after a cycle without a read.
  gated_register #(.WIDTH(64)) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance_q & ~advance & word_load),
    .d       (returned),
    .q       (held)
  );

  // WORD AND CHIP
  gated_register #(.WIDTH(64)) u_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & word_load),
    .d       (advance_q ? returned : held),
    .q       (word)
  );

  gated_register #(.WIDTH(16)) u_chip (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & chip_load),
    .d       (word[16*chip_lane +: 16]),
    .q       (chip)
  );

endmodule
