// Fill, framing and discard state of one beam's grid bank
//
// The bank is a circular buffer that holds at most one complete symbol and
// 58 words of the next. Words of a symbol that breaks the framing, or of a
// symbol missed at a symbol start, are dropped up to their tlast, and symbols
// missed before any of their words arrived are counted and dropped whole.
// A symbol dropped for framing still takes its place in the sequence: it is
// held as a bad complete symbol, so its own start plays it as missing and
// the symbols after it keep their starts.
module top_beam_track (
  input  logic       clk,
  input  logic       rst,
  input  logic       sym_pulse,
  input  logic       slot_ok,
  input  logic       window_end,
  input  logic       word_fire,
  input  logic       word_last,
  output logic       can_take,
  output logic       word_store,
  output logic [7:0] write_addr,
  output logic       have_symbol,
  output logic       underrun_set,
  output logic       framing_set
);

  localparam logic [7:0] LAST_WORD = 8'd197;
  localparam logic [7:0] FULL_FILL = 8'd58;

  logic [7:0] write_ptr;
  logic [7:0] symbol_base;
  logic [7:0] word_count;
  logic       ready;
  logic       ready_bad;
  logic       bad_next;
  logic       dropping;
  logic       reading;
  logic [3:0] discard;
  logic       at_last_word;
  logic       skip_whole;
  logic       full;

  // Bank state as seen by the head word
  assign at_last_word = (word_count == LAST_WORD);
  assign skip_whole   = (word_count == 8'd0) && (discard != 4'd0);
  assign full         = ready && (word_count == FULL_FILL);

  assign can_take   = dropping || skip_whole || (!full && !reading && !bad_next);
  assign word_store = word_fire && !dropping && !skip_whole && (word_last == at_last_word);
  assign write_addr = write_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr    <= '0;
      symbol_base  <= '0;
      word_count   <= '0;
      ready        <= 1'b0;
      ready_bad    <= 1'b0;
      bad_next     <= 1'b0;
      dropping     <= 1'b0;
      reading      <= 1'b0;
      discard      <= '0;
      have_symbol  <= 1'b0;
      underrun_set <= 1'b0;
      framing_set  <= 1'b0;
    end else begin
      underrun_set <= 1'b0;
      framing_set  <= 1'b0;

      if (window_end) begin
        reading <= 1'b0;
      end

      // Symbol start: feed the complete symbol or miss this one
      if (sym_pulse) begin
        have_symbol <= ready && !ready_bad;
        reading     <= ready && !ready_bad && slot_ok;
        ready       <= bad_next;
        ready_bad   <= bad_next;
        bad_next    <= 1'b0;
        if (!ready) begin
          underrun_set <= 1'b1;
          if (word_count != 8'd0) begin
            write_ptr  <= symbol_base;
            word_count <= '0;
            dropping   <= 1'b1;
          end else if (discard != 4'd15) begin
            discard <= discard + 4'd1;
          end
        end

      // Word of this beam
      end else if (word_fire) begin
        if (dropping) begin
          dropping <= !word_last;
        end else if (skip_whole) begin
          discard  <= discard - 4'd1;
          dropping <= !word_last;
        end else if (word_last && at_last_word) begin
          ready       <= 1'b1;
          write_ptr   <= write_ptr + 8'd1;
          symbol_base <= write_ptr + 8'd1;
          word_count  <= '0;
        end else if (word_last || at_last_word) begin
          framing_set <= 1'b1;
          write_ptr   <= symbol_base;
          word_count  <= '0;
          dropping    <= !word_last;
          if (ready) begin
            bad_next <= 1'b1;
          end else begin
            ready     <= 1'b1;
            ready_bad <= 1'b1;
          end
        end else begin
          write_ptr  <= write_ptr + 8'd1;
          word_count <= word_count + 8'd1;
        end
      end
    end
  end

endmodule
