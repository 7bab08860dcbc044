// Output FIFO of one lane into its converter clock, with the converter register
//
// Eight words with Gray pointers. The read side starts when it sees two words
// and then reads one word per converter cycle. An overflow, an underflow or a
// reset of either side flushes both pointers through a four-phase handshake:
// a side raises its flush request and holds it until the other side has
// acknowledged, and both sides stay flushed until request and acknowledge
// are low again. In a reset as in a flush, the read side zeroes its Gray
// pointer from the converter edge after a request is up, and the write side
// only once the read side shows its own request or its acknowledge, so each
// side sees the other's request before that pointer's step. A core cycle after
// its own request would leave the write side's step within the crossing's
// skew bound of it.
module top_out_fifo (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        overflow_set,
  output logic        underflow_set,

  input  logic        dac_clk,
  input  logic        dac_rst,
  output logic [31:0] dac_data,
  output logic        dac_valid,

  input  logic        test_enable
);

  logic [31:0] memory [8];

  // Write side state
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic        write_flush;
  logic        write_ack;
  logic        write_busy;
  logic        read_side_busy;
  logic        write_full;
  logic [3:0]  read_gray_w;
  logic        read_flush_w;
  logic        read_ack_w;
  logic        read_under_w;
  logic        read_under_seen;

  // Read side state
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;
  logic        read_flush;
  logic        read_ack;
  logic        read_under;
  logic        read_busy;
  logic        started;
  logic [3:0]  write_gray_r;
  logic [3:0]  write_bin_r;
  logic [3:0]  level;
  logic        write_flush_r;
  logic        write_ack_r;

  // Synchronizers
  sync_2ff #(.WIDTH(4)) u_read_ptr_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_w)
  );

  sync_2ff #(.WIDTH(3)) u_read_flags_sync (
    .clk (core_clk),
    .d   ({read_under, read_ack, read_flush}),
    .q   ({read_under_w, read_ack_w, read_flush_w})
  );

  sync_2ff #(.WIDTH(4)) u_write_ptr_sync (
    .clk (dac_clk),
    .d   (write_gray),
    .q   (write_gray_r)
  );

  sync_2ff #(.WIDTH(2)) u_write_flags_sync (
    .clk (dac_clk),
    .d   ({write_ack, write_flush}),
    .q   ({write_ack_r, write_flush_r})
  );

  // Write side
  assign write_busy     = write_flush || write_ack || read_flush_w || read_ack_w;
  assign read_side_busy = read_flush_w || read_ack_w;
  assign write_full = (write_gray == {~read_gray_w[3:2], read_gray_w[1:0]});

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_flush  <= 1'b1;
      write_ack    <= 1'b0;
      overflow_set <= 1'b0;
      if (read_side_busy) begin
        write_bin  <= '0;
        write_gray <= '0;
      end
    end else begin
      write_ack    <= read_flush_w;
      overflow_set <= 1'b0;

      if (write_flush && read_ack_w) begin
        write_flush <= 1'b0;
      end

      if (write_busy) begin
        if (read_side_busy) begin
          write_bin  <= '0;
          write_gray <= '0;
        end
      end else if (write_valid && write_full) begin
        overflow_set <= 1'b1;
        write_flush  <= 1'b1;
      end else if (write_valid) begin
        write_bin  <= write_bin + 4'd1;
        write_gray <= (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);
      end
    end
  end

  // Storage, one clock per word
  logic [7:0] word_write;
  logic [7:0] word_clk;

  for (genvar w = 0; w < 8; w++) begin : g_word
    assign word_write[w] = write_valid && !write_busy && !write_full && (write_bin[2:0] == 3'(w));

    clock_gate u_cg (
      .clk         (core_clk),
      .enable      (word_write[w] | core_rst),
      .test_enable (test_enable),
      .gated_clk   (word_clk[w])
    );

    // Each word is a register of its own: an array written under eight
    // clocks reads as one memory with eight write clocks, which a memory
    // mapper can't take.
    logic [31:0] word;

    always_ff @(posedge word_clk[w]) begin
      if (word_write[w]) begin
        word <= write_data;
      end
    end

    assign memory[w] = word;
  end

  // The edge register loads the flag level during reset, so an underflow
  // that is still being flushed is not counted twice.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_under_seen <= read_under_w;
      underflow_set   <= 1'b0;
    end else begin
      read_under_seen <= read_under_w;
      underflow_set   <= read_under_w && !read_under_seen;
    end
  end

  // Read side
  assign read_busy = read_flush || read_ack || write_flush_r || write_ack_r;

  always_comb begin
    write_bin_r = write_gray_r;
    for (int i = 2; i >= 0; i--) begin
      write_bin_r[i] = write_bin_r[i+1] ^ write_gray_r[i];
    end
  end

  assign level = write_bin_r - read_bin;

  always_ff @(posedge dac_clk) begin
    if (dac_rst) begin
      if (read_busy) begin
        read_bin  <= '0;
        read_gray <= '0;
      end
      read_flush <= 1'b1;
      read_ack   <= 1'b0;
      read_under <= 1'b0;
      started    <= 1'b0;
      dac_valid  <= 1'b0;
      dac_data   <= '0;
    end else begin
      read_ack <= write_flush_r;

      if (read_flush && write_ack_r) begin
        read_flush <= 1'b0;
        read_under <= 1'b0;
      end

      if (read_busy) begin
        read_bin  <= '0;
        read_gray <= '0;
        started   <= 1'b0;
        dac_valid <= 1'b0;
        dac_data  <= '0;
      end else if ((started && (level != 4'd0)) || (!started && (level >= 4'd2))) begin
        read_bin  <= read_bin + 4'd1;
        read_gray <= (read_bin + 4'd1) ^ ((read_bin + 4'd1) >> 1);
        started   <= 1'b1;
        dac_valid <= 1'b1;
        dac_data  <= memory[read_bin[2:0]];
      end else begin
        dac_valid <= 1'b0;
        dac_data  <= '0;
        if (started) begin
          read_flush <= 1'b1;
          read_under <= 1'b1;
          started    <= 1'b0;
        end
      end
    end
  end

endmodule
