// Symbol start timer with symbol index and slot number
module top_sequencer #(
  parameter int PERIOD = 9864,
  parameter int LEAD   = 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  output logic        sym_pulse,
  output logic [3:0]  sym_index,
  output logic [15:0] slot_number
);

  localparam logic [13:0] LAST_CYCLE = 14'(PERIOD - 1);
  localparam logic [13:0] RUN_START  = 14'(PERIOD - LEAD);

  logic [13:0] count;
  logic        started;

  // The count is parked LEAD cycles short of a symbol start while the run
  // bit is clear, so the first pulse comes LEAD cycles after it sets.
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      count       <= RUN_START;
      sym_pulse   <= 1'b0;
      started     <= 1'b0;
      sym_index   <= '0;
      slot_number <= '0;
    end else begin
      sym_pulse <= (count == LAST_CYCLE);

      if (count == LAST_CYCLE) begin
        count <= '0;
      end else begin
        count <= count + 14'd1;
      end

      if (count == LAST_CYCLE) begin
        started <= 1'b1;
        if (!started) begin
          sym_index   <= '0;
          slot_number <= '0;
        end else if (sym_index == 4'd13) begin
          sym_index   <= '0;
          slot_number <= slot_number + 16'd1;
        end else begin
          sym_index <= sym_index + 4'd1;
        end
      end
    end
  end

endmodule
