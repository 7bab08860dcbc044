// Slot header banks: header loading, ping-pong swap and parameter reads
//
// Header words go two entries per word into the inactive bank, so a header
// word is taken at most every second cycle. At the first symbol start of a
// slot the banks swap if the inactive one is loaded, and otherwise the slot is
// missed and its late header is dropped. A header dropped for framing leaves
// the inactive bank loaded but bad, so its own slot is missed without a swap
// and the next header keeps its slot. At every symbol start the eight
// entries of that symbol are read from the active bank onto the parameter bus.
module top_slot_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         sym_pulse,
  input  logic [3:0]   sym_index,
  input  logic         header_valid,
  input  logic         word_fire,
  input  logic         word_last,
  input  logic [127:0] word_data,
  output logic         can_take,
  output logic         slot_ok_now,
  input  logic [7:0]   have_symbol,

  output logic [1:0]   bank_rd_en,
  output logic [1:0]   bank_wr_en,
  output logic [6:0]   bank_addr [2],
  output logic [63:0]  bank_wdata,
  input  logic [63:0]  bank_rdata [2],

  output logic         prm_strobe,
  output logic [2:0]   prm_beam,
  output logic         prm_send,
  output logic         prm_consume,
  output logic [63:0]  prm_data,

  output logic         header_late_set,
  output logic         header_framing_set
);

  localparam logic [5:0] LAST_WORD = 6'd55;

  logic        active;
  logic        loaded;
  logic        loaded_bad;
  logic        slot_ok;
  logic        dropping;
  logic [3:0]  discard;
  logic [5:0]  word_count;
  logic        at_last_word;
  logic        skip_whole;
  logic        word_store;
  logic        slot_start;

  logic        pair_pending;
  logic [5:0]  pair_index;
  logic [63:0] high_entry;

  logic        read_active;
  logic [2:0]  read_beam;
  logic [3:0]  read_index;
  logic        read_issue;
  logic [2:0]  issue_beam;
  logic        issue_bank;
  logic        read_back;
  logic [2:0]  back_beam;
  logic        back_bank;

  // Header word decision
  assign at_last_word = (word_count == LAST_WORD);
  assign skip_whole   = (word_count == 6'd0) && (discard != 4'd0);
  assign can_take     = !pair_pending && (dropping || skip_whole || !loaded);
  assign word_store   = word_fire && !dropping && !skip_whole && (word_last == at_last_word);
  assign slot_start   = sym_pulse && (sym_index == 4'd0);
  assign slot_ok_now  = slot_start ? (loaded && !loaded_bad) : slot_ok;

  // Header framing, swap and discard
  always_ff @(posedge clk) begin
    if (rst) begin
      active             <= 1'b0;
      loaded             <= 1'b0;
      loaded_bad         <= 1'b0;
      slot_ok            <= 1'b0;
      dropping           <= 1'b0;
      discard            <= '0;
      word_count         <= '0;
      header_late_set    <= 1'b0;
      header_framing_set <= 1'b0;
    end else begin
      header_late_set    <= 1'b0;
      header_framing_set <= 1'b0;

      if (slot_start) begin
        slot_ok    <= loaded && !loaded_bad;
        loaded_bad <= 1'b0;
        if (loaded) begin
          active <= active ^ !loaded_bad;
          loaded <= 1'b0;
        end else begin
          header_late_set <= 1'b1;
          if (word_count != 6'd0) begin
            word_count <= '0;
            dropping   <= 1'b1;
          end else if (discard != 4'd15) begin
            discard <= discard + 4'd1;
          end
        end
      end else if (word_fire) begin
        if (dropping) begin
          dropping <= !word_last;
        end else if (skip_whole) begin
          discard  <= discard - 4'd1;
          dropping <= !word_last;
        end else if (word_last && at_last_word) begin
          loaded     <= 1'b1;
          word_count <= '0;
        end else if (word_last || at_last_word) begin
          header_framing_set <= 1'b1;
          word_count         <= '0;
          dropping           <= !word_last;
          loaded             <= 1'b1;
          loaded_bad         <= 1'b1;
        end else begin
          word_count <= word_count + 6'd1;
        end
      end
    end
  end

  // Second entry of a header word
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_pending <= 1'b0;
    end else begin
      pair_pending <= word_store;
    end
  end

  // Header word and bank port clock
  logic header_clk;

  clock_gate u_cg_header (
    .clk         (clk),
    .enable      (header_valid | pair_pending | read_active | rst),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (word_store) begin
      pair_index <= word_count;
      high_entry <= word_data[127:64];
    end
  end

  // Parameter read sequence, one beam per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_beam   <= '0;
      read_index  <= '0;
    end else if (sym_pulse) begin
      read_active <= 1'b1;
      read_beam   <= '0;
      read_index  <= sym_index;
    end else if (read_active) begin
      read_beam   <= read_beam + 3'd1;
      read_active <= (read_beam != 3'd7);
    end
  end

  // Bank ports: reads use the active bank and writes the inactive one
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_en <= '0;
      bank_wr_en <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        bank_rd_en[k] <= read_active && (active == k[0]);
        bank_wr_en[k] <= (word_store || pair_pending) && (active != k[0]);
      end
    end
  end

  always_ff @(posedge header_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (read_active && (active == k[0])) begin
        bank_addr[k] <= {read_index, read_beam};
      end else if (pair_pending) begin
        bank_addr[k] <= {pair_index, 1'b1};
      end else begin
        bank_addr[k] <= {word_count, 1'b0};
      end
    end
    bank_wdata <= pair_pending ? high_entry : word_data[63:0];
  end

  // Read data onto the parameter bus
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue  <= 1'b0;
      read_back   <= 1'b0;
      prm_strobe  <= 1'b0;
      prm_send    <= 1'b0;
      prm_consume <= 1'b0;
    end else begin
      read_issue  <= read_active;
      read_back   <= read_issue;
      prm_strobe  <= read_back;
      prm_send    <= have_symbol[back_beam] && slot_ok;
      prm_consume <= have_symbol[back_beam];
    end
  end

  // The beam and data registers of the read move from the first read to the
  // last strobe, and one edge more brings the beam back to 0 as the read
  // counter does.
  logic read_clk;

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_active | read_issue | read_back | prm_strobe | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    issue_beam <= read_beam;
    issue_bank <= active;
    back_beam  <= issue_beam;
    back_bank  <= issue_bank;
    prm_beam   <= back_beam;
    if (read_back) begin
      prm_data <= bank_rdata[back_bank];
    end
  end

endmodule
