// Weight SRAM pair with the lane write port and the equalizer read port.
module weight_store #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   load,
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [9*LANES-1:0]     lane_out_bin,
  input  logic [104*LANES-1:0]   lane_out_word,
  input  logic                   eq_rd_req,
  input  logic [8:0]             eq_rd_addr,
  output logic                   eq_rd_valid,
  output logic [127:0]           eq_rd_data,
  output logic                   eq_wt_valid,
  output logic                   field_written
);

  // EQUALIZER REQUEST REGISTERS
  logic       eq_request;               // east copy, drives the SRAM controls
  logic [8:0] eq_addr;

  // Kept apart from the request register that feeds advance, which loads the same pin.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      eq_request <= 1'b0;
    end else begin
      eq_request <= eq_rd_req;
    end
  end

  always_ff @(posedge clk) begin
    eq_addr <= eq_rd_addr;
  end

  // LANE WRITE MUX
  // Lane outputs are never valid in the same cycle because the lanes run at fixed slot offsets.
  logic         lane_any;
  logic [8:0]   lane_bin;
  logic [103:0] lane_word;

  always_comb begin
    lane_any = 1'b0;
    lane_bin = '0;
    lane_word = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_any = lane_any | lane_out_valid[l];
      lane_bin = lane_bin | (lane_out_bin[9*l +: 9] & {9{lane_out_valid[l]}});
      lane_word = lane_word | (lane_out_word[104*l +: 104] & {104{lane_out_valid[l]}});
    end
  end

  // WRITE REGISTERS
  logic         write_valid;
  logic [8:0]   write_bin;
  logic [103:0] write_word;
  logic         write_load;
  logic         bin_clk;

  assign write_load = advance & lane_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= lane_any;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_write
    logic        word_clk;
    logic [25:0] word_reg;

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_reg <= lane_word[26*g +: 26];
    end

    assign write_word[26*g +: 26] = word_reg;
  end

  clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    write_bin <= lane_bin;
  end

  // WEIGHT SRAMS
  // The write enable leaves out advance. While the pipeline waits for a bin the same word is
  // written again, which is harmless and keeps advance off the macro pins. A registered request
  // blocks the write here as well as through advance, so the two accesses never meet.
  logic         read_even;
  logic         read_odd;
  logic         write_even;
  logic         write_odd;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] rdata_even;
  logic [127:0] rdata_odd;

  assign read_even = eq_request & ~eq_addr[0];
  assign read_odd = eq_request & eq_addr[0];
  assign write_even = write_valid & ~eq_request & ~write_bin[0];
  assign write_odd = write_valid & ~eq_request & write_bin[0];
  assign ram_addr = eq_request ? eq_addr[8:1] : write_bin[8:1];
  assign ram_wdata = {24'd0, write_word};

  sram_256x128 u_wt_ram_even (
    .clk   (clk),
    .ce    (read_even | write_even),
    .we    (write_even),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata_even)
  );

  sram_256x128 u_wt_ram_odd (
    .clk   (clk),
    .ce    (read_odd | write_odd),
    .we    (write_odd),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata_odd)
  );

  // WRITE COUNT
  logic       write_done;
  logic [9:0] write_count;
  logic       count_clk;

  assign write_done = write_valid & advance;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (write_done | load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (load) begin
      write_count <= 10'd0;
    end else begin
      write_count <= write_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eq_wt_valid <= 1'b0;
      field_written <= 1'b0;
    end else begin
      field_written <= write_done & (write_count == 10'd511);
      // A starved return rewrites the first word before the count moves, so the
      // first write of any kind clears the flag.
      if ((write_even | write_odd) & (write_count == 10'd0)) begin
        eq_wt_valid <= 1'b0;
      end else if (write_done & (write_count == 10'd511)) begin
        eq_wt_valid <= 1'b1;
      end
    end
  end

  // READ RETURN
  // The output register loads only after a read, because the macro drives X in other cycles.
  logic read_pending;
  logic read_odd_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      eq_rd_valid <= 1'b0;
    end else begin
      read_pending <= eq_request;
      eq_rd_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_odd_bank <= eq_addr[0];
  end

  for (genvar g = 0; g < 4; g++) begin : g_read
    logic        read_clk;
    logic [31:0] data_reg;

    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_pending),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (read_odd_bank) begin
        data_reg <= rdata_odd[32*g +: 32];
      end else begin
        data_reg <= rdata_even[32*g +: 32];
      end
    end

    assign eq_rd_data[32*g +: 32] = data_reg;
  end

endmodule
