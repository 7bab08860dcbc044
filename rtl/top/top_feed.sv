// Feed engine of one beam
//
// At each symbol start the engine sends its lane 256 feed words on
// consecutive cycles, in 64 groups of four bin words (g, g + 64, g + 128,
// g + 192). A symbol start ends a feed that is still under way; the cut
// symbol counts as fed. Two starts are at least 14 cycles apart (the
// sequencer's lead), so the parameter entry of a start has always arrived
// before a later start comes. Bin word q is grid word q + 99 modulo 256 from the symbol's first
// word, and bin words 99 to 156 are sent as zero without a bank read. The
// engine also owns the grid bank port, where ingress writes never meet its
// reads because the ingress holds the beam's words during the feed.
module top_feed #(
  parameter logic [2:0] BEAM        = 3'd0,
  parameter int         START_DELAY = 11
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         sym_start,

  input  logic         bus_strobe,
  input  logic [2:0]   bus_beam,
  input  logic         bus_send,
  input  logic         bus_consume,
  input  logic [63:0]  bus_data,

  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  output logic         bank_rd_en,
  output logic         bank_wr_en,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,
  input  logic [127:0] bank_rdata,

  output logic         feed_valid,
  output logic [127:0] feed_data,
  output logic         prm_valid,
  output logic [63:0]  prm_data
);

  localparam logic [7:0] FIRST_ZERO  = 8'd99;
  localparam logic [7:0] LAST_ZERO   = 8'd156;
  localparam logic [7:0] GRID_OFFSET = 8'd99;
  localparam logic [7:0] SYMBOL_SIZE = 8'd198;

  logic       send;
  logic       consume;
  logic [3:0] countdown;
  logic       feeding;
  logic [7:0] word_index;
  logic [7:0] bin_word;
  logic [7:0] origin;
  logic       zero_bin;

  logic       read_en;
  logic [7:0] read_addr;
  logic       read_back;
  logic       word_valid;
  logic       word_back;
  logic       own_entry;
  logic       engine_clk;

  // Engine clock
  // The engine's registers move from the symbol start through the feed burst,
  // with one more edge that clears the feed register, and when the bus brings
  // this beam's entry. The valid pipeline stays on the free clock.
  assign own_entry = bus_strobe && (bus_beam == BEAM);

  clock_gate u_cg_engine (
    .clk         (clk),
    .enable      (sym_start | (countdown != 4'd0) | feeding | word_valid | word_back | feed_valid | own_entry | rst),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // Parameter entry of this beam from the bus
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      prm_valid <= 1'b0;
      send      <= 1'b0;
      consume   <= 1'b0;
    end else if (own_entry) begin
      prm_valid <= bus_send;
      send      <= bus_send;
      consume   <= bus_consume;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (own_entry) begin
      prm_data <= bus_data;
    end
  end

  // Feed sequence; origin is the address of bin word 0 of the next symbol
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      countdown  <= '0;
      feeding    <= 1'b0;
      word_index <= '0;
      origin     <= GRID_OFFSET;
    end else if (sym_start) begin
      // A start ends a feed under way. Its symbol counts as fed: the bank
      // released it at the start that began the feed.
      countdown <= 4'(START_DELAY);
      feeding   <= 1'b0;
      if (feeding && consume) begin
        origin <= origin + SYMBOL_SIZE;
      end
    end else begin
      if (countdown != 4'd0) begin
        countdown <= countdown - 4'd1;
      end

      if (countdown == 4'd1) begin
        feeding    <= 1'b1;
        word_index <= '0;
      end else if (feeding) begin
        word_index <= word_index + 8'd1;
        if (word_index == 8'd255) begin
          feeding <= 1'b0;
          if (consume) begin
            origin <= origin + SYMBOL_SIZE;
          end
        end
      end
    end
  end

  assign bin_word = {word_index[1:0], word_index[7:2]};
  assign zero_bin = (bin_word >= FIRST_ZERO) && (bin_word <= LAST_ZERO);

  // Bank read, then the feed register. A start also empties this pipeline,
  // so no word of a cut feed reaches the lane after its sym_start.
  always_ff @(posedge clk) begin
    if (rst || sym_start) begin
      read_en    <= 1'b0;
      read_back  <= 1'b0;
      word_valid <= 1'b0;
      word_back  <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      read_en    <= feeding && send && !zero_bin;
      read_back  <= read_en;
      word_valid <= feeding;
      word_back  <= word_valid;
      feed_valid <= word_back;
    end
  end

  always_ff @(posedge engine_clk) begin
    read_addr <= origin + bin_word;
    feed_data <= read_back ? bank_rdata : '0;
  end

  // Bank port
  assign bank_rd_en = read_en;
  assign bank_wr_en = write_en;
  assign bank_addr  = write_en ? write_addr : read_addr;
  assign bank_wdata = write_data;

endmodule
