// AXI4-Lite slave with the axi-domain registers and the bridge's request side
//
// The slave takes one access at a time, a write before a read offered in the
// same cycle. ID and SCRATCH are answered here, and accesses to the core
// registers and the lane windows go to the core domain as a toggle request
// with the fields held steady until the core toggles its acknowledge.
// axi_clk is core_clk halved and edge-aligned, so these crossings are timed
// paths without synchronizers.
module top_axil (
  input  logic        clk,
  input  logic        rst,
  input  logic        seen_n,
  input  logic        open,
  input  logic        core_rst,
  input  logic        test_enable,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_lanes,
  output logic [9:0]  req_offset,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h554D_0001;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    ISSUE,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        have_addr;
  logic        have_data;
  logic        issue_now;

  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic [31:0] scratch;
  logic [1:0]  resp;
  logic [31:0] rdata;

  logic        top_window;
  logic [5:0]  top_word;
  logic        lane_window;
  logic        broadcast;
  logic        core_register;
  logic        core_access;
  logic        refused;
  logic        core_down;
  logic        pending;
  logic [7:0]  access_lanes;
  logic [31:0] local_rdata;
  logic        launch;

  // Handshake outputs drop with the raw reset port (open). The registers see
  // the handshakes without that gate, so a fall of axi_rst_n asynchronous to
  // clk reaches none of them: an access is captured whole or not at all, and
  // the issue state decides whether the port really took it.
  assign s_axil_awready = awready_q && open;
  assign s_axil_wready  = wready_q && open;
  assign s_axil_arready = arready_q && open;
  assign s_axil_bvalid  = bvalid_q && open;
  assign s_axil_rvalid  = rvalid_q && open;
  assign s_axil_bresp   = resp;
  assign s_axil_rresp   = resp;
  assign s_axil_rdata   = rdata;

  assign aw_fire = s_axil_awvalid && awready_q;
  assign w_fire  = s_axil_wvalid && wready_q;
  assign ar_fire = s_axil_arvalid && arready_q;
  assign b_fire  = bvalid_q && s_axil_bready;
  assign r_fire  = rvalid_q && s_axil_rready;

  // seen_n is axi_rst_n as a core_clk synchronizer sampled it on the capture
  // edge. An access is issued only if that shows the port high, so one whose
  // handshake the port refused, since it had fallen before that edge, is
  // dropped, and the reset then clears the slave.
  assign issue_now = (state == ISSUE) && seen_n;

  // Address decode. Address bits 1:0 are ignored because every register is a
  // whole word.
  assign top_window    = (access_addr[15:8] == 8'h00);
  assign top_word      = access_addr[7:2];
  assign lane_window   = (access_addr[15:12] >= 4'h1) && (access_addr[15:12] <= 4'h8);
  assign broadcast     = (access_addr[15:12] == 4'h9);
  assign core_register = top_window && (top_word >= 6'd4) && (top_word <= 6'd9);
  assign core_access   = core_register || lane_window || broadcast;
  assign refused       = (access_write && (access_wstrb != 4'hF)) || (!access_write && broadcast);
  assign core_down     = core_rst;
  assign pending       = (req_toggle != ack_toggle);

  always_comb begin
    access_lanes = '0;
    if (broadcast) begin
      access_lanes = 8'hFF;
    end else if (lane_window) begin
      access_lanes[access_addr[14:12] - 3'd1] = 1'b1;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      have_addr <= 1'b0;
      have_data <= 1'b0;
      resp      <= OKAY;
      rdata     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axil_awvalid || s_axil_wvalid) begin
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
            have_addr <= 1'b0;
            have_data <= 1'b0;
            state     <= TAKE_WRITE;
          end else if (s_axil_arvalid) begin
            arready_q <= 1'b1;
            state     <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          if (aw_fire) begin
            awready_q <= 1'b0;
            have_addr <= 1'b1;
          end
          if (w_fire) begin
            wready_q  <= 1'b0;
            have_data <= 1'b1;
          end
          if ((have_addr || aw_fire) && (have_data || w_fire)) begin
            state <= ISSUE;
          end
        end

        TAKE_READ: begin
          if (ar_fire) begin
            arready_q <= 1'b0;
            state     <= ISSUE;
          end
        end

        ISSUE: begin
          if (issue_now) begin
            if (refused || (core_access && core_down)) begin
              resp     <= SLVERR;
              rdata    <= '0;
              bvalid_q <= access_write;
              rvalid_q <= !access_write;
              state    <= RESPOND;
            end else if (core_access) begin
              if (!pending) begin
                state <= WAIT_CORE;
              end
            end else begin
              resp     <= OKAY;
              rdata    <= local_rdata;
              bvalid_q <= access_write;
              rvalid_q <= !access_write;
              state    <= RESPOND;
            end
          end
        end

        WAIT_CORE: begin
          if (core_down || !pending) begin
            resp     <= core_down ? SLVERR : OKAY;
            rdata    <= core_down ? 32'd0 : ack_rdata;
            bvalid_q <= access_write;
            rvalid_q <= !access_write;
            state    <= RESPOND;
          end
        end

        default: begin
          if (b_fire || r_fire) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  // Captured access, clocked while a ready output is up
  logic capture_clk;

  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (awready_q | wready_q | arready_q | rst),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (aw_fire) begin
      access_addr  <= s_axil_awaddr[15:2];
      access_write <= 1'b1;
    end
    if (w_fire) begin
      access_wdata <= s_axil_wdata;
      access_wstrb <= s_axil_wstrb;
    end
    if (ar_fire) begin
      access_addr  <= s_axil_araddr[15:2];
      access_write <= 1'b0;
    end
  end

  always_comb begin
    local_rdata = '0;
    if (top_window && (top_word == 6'd0)) begin
      local_rdata = ID_VALUE;
    end
    if (top_window && (top_word == 6'd1)) begin
      local_rdata = scratch;
    end
  end

  // Core request. The launch and the fields it captures see only synchronized
  // resets, so no reset edge can split them. The toggle survives an axi reset,
  // so a core access that is under way still completes and no new one starts
  // before it has. It is cleared only while the core domain is held in reset
  // as well.
  assign launch = issue_now && !refused && core_access && !core_down && !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (core_down) begin
        req_toggle <= 1'b0;
      end
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  // SCRATCH and the request fields, written from the issue state
  logic issue_clk;
  logic scratch_write;

  assign scratch_write = issue_now && !refused && !core_access && access_write
                         && top_window && (top_word == 6'd1);

  clock_gate u_cg_issue (
    .clk         (clk),
    .enable      ((state == ISSUE) | rst),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= access_wdata;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (launch) begin
      req_write  <= access_write;
      req_lanes  <= access_lanes;
      req_offset <= core_register ? {4'd0, top_word} : access_addr[11:2];
      req_wdata  <= access_wdata;
    end
  end

endmodule
