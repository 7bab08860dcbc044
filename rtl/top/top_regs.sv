// Core-domain register file, bridge response side and lane configuration bus
//
// A request from the AXI4-Lite slave is seen when its toggle differs from the
// last one taken. Top registers answer in the next cycle. Lane accesses go out
// as one request to every selected lane, and the bridge acknowledges when all
// of them have acknowledged, with the read data ORed over the lanes.
module top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        sync_n,
  input  logic        test_enable,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [7:0]  req_lanes,
  input  logic [9:0]  req_offset,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,

  output logic [7:0]  cfg_req,
  output logic        access_busy,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [7:0]  cfg_ack,
  input  logic [31:0] cfg_rdata,

  input  logic [7:0]  underrun_set,
  input  logic [7:0]  framing_set,
  input  logic        header_late_set,
  input  logic        header_framing_set,
  input  logic [7:0]  overflow_set,
  input  logic [7:0]  underflow_set,
  input  logic [7:0]  window_flag,
  input  logic [7:0]  delay_flag,
  input  logic [3:0]  sym_index,
  input  logic [15:0] slot_number,
  output logic        run,
  output logic [7:0]  mute
);

  localparam logic [9:0] CTRL     = 10'd4;
  localparam logic [9:0] STATUS   = 10'd5;
  localparam logic [9:0] POSITION = 10'd6;
  localparam logic [9:0] FIFO     = 10'd7;
  localparam logic [9:0] LANES    = 10'd8;
  localparam logic [9:0] MUTE     = 10'd9;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_LANES
  } state_t;

  state_t      state;
  logic        seen_toggle;
  logic        op_write;
  logic [7:0]  op_lanes;
  logic [9:0]  op_offset;
  logic [31:0] op_wdata;
  logic [7:0]  lanes_left;
  logic [17:0] status;
  logic [15:0] fifo;
  logic [17:0] status_clear;
  logic [15:0] fifo_clear;
  logic        top_write;
  logic [31:0] top_rdata;

  // Top register read
  always_comb begin
    case (op_offset)
      CTRL:     top_rdata = {31'd0, run};
      STATUS:   top_rdata = {14'd0, status};
      POSITION: top_rdata = {slot_number, 12'd0, sym_index};
      FIFO:     top_rdata = {16'd0, fifo};
      LANES:    top_rdata = {16'd0, delay_flag, window_flag};
      MUTE:     top_rdata = {24'd0, mute};
      default:  top_rdata = '0;
    endcase
  end

  // Sticky flags; a flag set in the cycle of its clear stays set
  assign top_write    = (state == EXECUTE) && (op_lanes == 8'd0) && op_write;
  assign status_clear = (top_write && (op_offset == STATUS)) ? op_wdata[17:0] : '0;
  assign fifo_clear   = (top_write && (op_offset == FIFO)) ? op_wdata[15:0] : '0;

  // Status and control registers, clocked by a register write or a flag
  logic flag_set;
  logic control_clk;

  assign flag_set = |{header_framing_set, header_late_set, framing_set, underrun_set, underflow_set, overflow_set};

  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (top_write | flag_set | rst),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      status <= '0;
      fifo   <= '0;
      run    <= 1'b0;
      mute   <= '0;
    end else begin
      status <= (status & ~status_clear) | {header_framing_set, header_late_set, framing_set, underrun_set};
      fifo   <= (fifo & ~fifo_clear) | {underflow_set, overflow_set};
      if (top_write && (op_offset == CTRL)) begin
        run <= op_wdata[0];
      end
      if (top_write && (op_offset == MUTE)) begin
        mute <= op_wdata[7:0];
      end
    end
  end

  // Request handling. A reset takes over the current toggle, which drops a
  // request that was under way, and no request starts once the reset port's
  // synchronizer (sync_n) shows it low.
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      seen_toggle <= req_toggle;
      ack_toggle  <= req_toggle;
      cfg_req     <= '0;
      lanes_left  <= '0;
    end else begin
      cfg_req <= '0;

      case (state)
        IDLE: begin
          if ((req_toggle != seen_toggle) && sync_n) begin
            seen_toggle <= req_toggle;
            state       <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (op_lanes == 8'd0) begin
            ack_toggle <= seen_toggle;
            state      <= IDLE;
          end else begin
            cfg_req    <= op_lanes;
            lanes_left <= op_lanes;
            state      <= WAIT_LANES;
          end
        end

        default: begin
          lanes_left <= lanes_left & ~cfg_ack;
          if ((lanes_left & ~cfg_ack) == 8'd0) begin
            ack_toggle <= seen_toggle;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, taken as a new request is seen
  logic request_clk;

  clock_gate u_cg_request (
    .clk         (clk),
    .enable      (((state == IDLE) && (req_toggle != seen_toggle)) | rst),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (state == IDLE) begin
      op_write  <= req_write;
      op_lanes  <= req_lanes;
      op_offset <= req_offset;
      op_wdata  <= req_wdata;
    end
  end

  // Lane bus fields and response data, while an access is under way
  logic access_clk;

  assign access_busy = (state != IDLE);

  clock_gate u_cg_access (
    .clk         (clk),
    .enable      (access_busy | rst),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (state == EXECUTE) begin
      ack_rdata <= (op_lanes == 8'd0) ? top_rdata : 32'd0;
      cfg_write <= op_write;
      cfg_addr  <= op_offset;
      cfg_wdata <= op_wdata;
    end else if ((state == WAIT_LANES) && (cfg_ack != 8'd0)) begin
      ack_rdata <= ack_rdata | cfg_rdata;
    end
  end

endmodule
