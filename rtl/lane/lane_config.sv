// Lane register window: status flags, transform counts, twiddle and coefficient access
module lane_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        window_event,
  input  logic        delay_event,
  output logic [1:0]  stat_flags,

  input  logic        xform_done,
  input  logic [13:0] xform_cycles,

  output logic        tw_req,
  output logic        tw_write,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_wdata,
  input  logic        tw_ack,
  input  logic [31:0] tw_rdata,

  output logic        coef_req,
  output logic        coef_write,
  output logic [6:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [63:0] coef_rdata
);

  // decode
  logic is_status;
  logic is_last;
  logic is_max;
  logic is_twiddle;
  logic is_coef;
  logic coef_low_write;

  assign is_status      = (cfg_addr == 10'd0);
  assign is_last        = (cfg_addr == 10'd1);
  assign is_max         = (cfg_addr == 10'd2);
  assign is_twiddle     = (cfg_addr[9:8] == 2'b01);
  assign is_coef        = (cfg_addr[9:8] == 2'b10);
  assign coef_low_write = is_coef && cfg_write && !cfg_addr[0];

  // sticky flags, a new event wins over a clear in the same cycle
  logic clear_window;
  logic clear_delay;

  assign clear_window = cfg_req && cfg_write && is_status && cfg_wdata[0];
  assign clear_delay  = cfg_req && cfg_write && is_status && cfg_wdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_flags <= '0;
    end else begin
      stat_flags[0] <= window_event || (stat_flags[0] && !clear_window);
      stat_flags[1] <= delay_event || (stat_flags[1] && !clear_delay);
    end
  end

  // transform counts
  logic [13:0] xform_last;
  logic [13:0] xform_max;
  logic        clear_max;

  assign clear_max = cfg_req && cfg_write && is_max;

  logic count_clk;

  clock_gate u_cg_counts (
    .clk         (clk),
    .enable      (xform_done | clear_max | rst),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      xform_last <= '0;
      xform_max  <= '0;
    end else begin
      if (xform_done) begin
        xform_last <= xform_cycles;
      end
      if (clear_max) begin
        xform_max <= xform_done ? xform_cycles : 14'd0;
      end else if (xform_done && (xform_cycles > xform_max)) begin
        xform_max <= xform_cycles;
      end
    end
  end

  // table accesses wait for their unit
  logic        wait_twiddle;
  logic        wait_coef;
  logic        coef_high_half;
  logic [31:0] coef_staging;

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_req       <= 1'b0;
      coef_req     <= 1'b0;
      wait_twiddle <= 1'b0;
      wait_coef    <= 1'b0;
    end else begin
      tw_req       <= cfg_req && is_twiddle;
      coef_req     <= cfg_req && is_coef && !coef_low_write;
      wait_twiddle <= (wait_twiddle && !tw_ack) || (cfg_req && is_twiddle);
      wait_coef    <= (wait_coef && !coef_ack) || (cfg_req && is_coef && !coef_low_write);
    end
  end

  logic request_clk;

  clock_gate u_cg_request (
    .clk         (clk),
    .enable      (cfg_req | rst),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (cfg_req) begin
      tw_write       <= cfg_write;
      tw_addr        <= cfg_addr[7:0];
      tw_wdata       <= cfg_wdata;
      coef_write     <= cfg_write;
      coef_addr      <= cfg_addr[7:1];
      coef_wdata     <= {cfg_wdata, coef_staging};
      coef_high_half <= cfg_addr[0];
    end
    if (cfg_req && coef_low_write) begin
      coef_staging <= cfg_wdata;
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      if (cfg_req && !is_twiddle && !(is_coef && !coef_low_write)) begin
        cfg_ack <= 1'b1;
        if (!cfg_write) begin
          if (is_status) begin
            cfg_rdata <= {30'd0, stat_flags};
          end else if (is_last) begin
            cfg_rdata <= {18'd0, xform_last};
          end else if (is_max) begin
            cfg_rdata <= {18'd0, xform_max};
          end
        end
      end else if (wait_twiddle && tw_ack) begin
        cfg_ack   <= 1'b1;
        cfg_rdata <= tw_write ? 32'd0 : tw_rdata;
      end else if (wait_coef && coef_ack) begin
        cfg_ack <= 1'b1;
        if (!coef_write) begin
          cfg_rdata <= coef_high_half ? coef_rdata[63:32] : coef_rdata[31:0];
        end
      end
    end
  end

endmodule
