// FFT link transmitter with tap reads on credits, a two-beat transmit buffer and the output register.
module fft_send (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         start,
  input  logic [63:0]  read_word0,      // returned tap word, receive polarization 0
  input  logic [63:0]  read_word1,      // returned tap word, receive polarization 1
  input  logic         fft_tx_ready,
  output logic         send_read,
  output logic [6:0]   send_tap,
  output logic         beat_load,       // both tap words are registered at this edge
  output logic [6:0]   beat_tap,
  output logic         fft_tx_valid,
  output logic         fft_tx_first,
  output logic [127:0] fft_tx_data,
  output logic         sent             // all 128 beats accepted by the link
);

  localparam int DEPTH = 2;

  logic         active;
  logic [7:0]   next_tap;
  logic         skip;
  logic [1:0]   credits;
  logic         issue;
  logic         read_valid;
  logic [6:0]   read_tap;
  logic         middle_valid;
  logic [6:0]   middle_tap;
  logic [129:0] entry [DEPTH];
  logic [1:0]   count;
  logic         write_pointer;
  logic         read_pointer;
  logic         pop;
  logic [129:0] head;
  logic         last;

  // READ ISSUE
  // A read is issued only while the credits cover every beat between the read
  // and the output register, so the buffer can never overflow when the link stops.
  assign send_read = active & ~next_tap[7] & (credits != 2'd0) & ~skip;
  assign send_tap = next_tap[6:0];
  assign issue = advance & send_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      next_tap <= 8'd0;
      skip <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      next_tap <= 8'd0;
      skip <= 1'b0;
    end else if (advance) begin
      next_tap <= next_tap + 8'(send_read);
      skip <= send_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'(DEPTH);
    end else begin
      credits <= credits - 2'(issue) + 2'(pop);
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      middle_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= send_read;
      middle_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_tap <= next_tap[6:0];
      middle_tap <= read_tap;
    end
  end

  assign beat_load = advance & middle_valid;
  assign beat_tap = middle_tap;

  // TRANSMIT BUFFER
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    gated_register #(.WIDTH(130)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (beat_load & (write_pointer == 1'(e))),
      .d       ({middle_tap == 7'd127, middle_tap == 7'd0, read_word1, read_word0}),
      .q       (entry[e])
    );
  end

  assign pop = (count != 2'd0) & (~fft_tx_valid | fft_tx_ready);
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(beat_load) - 2'(pop);
      write_pointer <= write_pointer ^ beat_load;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // OUTPUT REGISTER
  gated_register #(.WIDTH(129)) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pop),
    .d       ({head[129], head[127:0]}),
    .q       ({last, fft_tx_data})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_tx_valid <= 1'b0;
      fft_tx_first <= 1'b0;
    end else if (pop) begin
      fft_tx_valid <= 1'b1;
      fft_tx_first <= head[128];
    end else if (fft_tx_ready) begin
      fft_tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      sent <= 1'b0;
    end else if (fft_tx_valid & fft_tx_ready & last) begin
      sent <= 1'b1;
    end
  end

endmodule
