`timescale 1ns/1fs

// AXI4-Lite master for the register port
module axil_master (
  input  logic        clk,
  input  logic        rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int TIMEOUT_CYCLES = 12000;

  // Inputs change in the middle of the low phase, away from core_clk edges,
  // and outputs are sampled a little before the rising edge.
  real drive_delay_ns;
  real sample_delay_ns;
  bit  quiet;

  int  errors;
  int  accesses;
  logic [31:0] noise;
  bit  busy;
  bit  write_open;
  bit  read_open;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
    drive_delay_ns = 0.45;
    sample_delay_ns = 0.2;
    quiet = 0;
    errors = 0;
    accesses = 0;
    busy = 0;
    noise = 32'h1357_9BDF;
    write_open = 0;
    read_open = 0;
  end

  task automatic error(input string text);
    errors++;
    if (!quiet && errors <= 40)
      $display("ERROR %0.1f ns axil: %s", $realtime, text);
  endtask

  // Protocol watch, just before each rising edge
  always @(negedge clk) begin
    #(drive_delay_ns + sample_delay_ns);
    if (!rst_n && (awready || wready || arready || bvalid || rvalid))
      error($sformatf("handshake output high while axi_rst_n is low (aw %b w %b ar %b b %b r %b)",
                      awready, wready, arready, bvalid, rvalid));
    if (rst_n && bvalid && !write_open)
      error("BVALID with no write outstanding");
    if (rst_n && rvalid && !read_open)
      error("RVALID with no read outstanding");
  end

  task automatic to_drive_point();
    @(negedge clk);
    #(drive_delay_ns);
  endtask

  task automatic lock();
    while (busy)
      @(negedge clk);
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
  endtask

  // Payloads carry noise while their valid is low, which the slave must ignore
  function automatic logic [31:0] next_noise();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return noise;
  endfunction

  task automatic drop_all();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    write_open = 0;
    read_open = 0;
    awaddr = next_noise()[15:0];
    wdata = next_noise();
    wstrb = noise[7:4];
    araddr = noise[27:12];
  endtask

  // One write from the next drive point. aborted is set when axi_rst_n falls
  // before the response, and every valid is then dropped.
  task automatic write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit aborted);
    bit aw_done;
    bit w_done;
    int waited;

    aborted = 0;
    resp = 2'bxx;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    to_drive_point();
    awvalid = 1;
    awaddr = addr;
    wvalid = 1;
    wdata = data;
    wstrb = strb;
    bready = 1;
    write_open = 1;
    accesses++;

    while (1) begin
      #(sample_delay_ns);
      if (!rst_n) begin
        aborted = 1;
        break;
      end
      if (awvalid && awready)
        aw_done = 1;
      if (wvalid && wready)
        w_done = 1;
      if (aw_done && w_done && bvalid) begin
        resp = bresp;
        break;
      end
      if (bvalid && !(aw_done && w_done))
        error($sformatf("BVALID before both write handshakes at 0x%04h", addr));
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("write to 0x%04h got no response", addr));
        aborted = 1;
        break;
      end
      to_drive_point();
      if (aw_done)
        awvalid = 0;
      if (w_done)
        wvalid = 0;
    end

    to_drive_point();
    drop_all();
  endtask

  // A write whose data leads its address by lead cycles, or trails it for a
  // negative lead
  task automatic write_split(input logic [15:0] addr, input logic [31:0] data, input int lead,
                             input logic [1:0] expect_resp = OKAY);
    bit aw_done;
    bit w_done;
    int waited;
    int step;
    logic [1:0] resp;

    lock();
    aw_done = 0;
    w_done = 0;
    waited = 0;
    step = 0;
    resp = 2'bxx;
    to_drive_point();
    bready = 1;
    write_open = 1;
    accesses++;

    while (1) begin
      if (!aw_done && step >= (lead > 0 ? lead : 0)) begin
        awvalid = 1;
        awaddr = addr;
      end
      if (!w_done && step >= (lead < 0 ? -lead : 0)) begin
        wvalid = 1;
        wdata = data;
        wstrb = 4'hF;
      end
      #(sample_delay_ns);
      if (awvalid && awready)
        aw_done = 1;
      if (wvalid && wready)
        w_done = 1;
      if (bvalid && !(aw_done && w_done))
        error($sformatf("BVALID before both write handshakes at 0x%04h", addr));
      if (aw_done && w_done && bvalid) begin
        resp = bresp;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("split write to 0x%04h got no response", addr));
        break;
      end
      to_drive_point();
      step++;
      if (aw_done)
        awvalid = 0;
      if (w_done)
        wvalid = 0;
    end

    to_drive_point();
    drop_all();
    unlock();
    if (resp !== expect_resp)
      error($sformatf("split write 0x%08h to 0x%04h (lead %0d): response %0d, expected %0d",
                      data, addr, lead, resp, expect_resp));
  endtask

  task automatic read_raw(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit aborted);
    bit ar_done;
    int waited;

    aborted = 0;
    resp = 2'bxx;
    data = 0;
    ar_done = 0;
    waited = 0;
    to_drive_point();
    arvalid = 1;
    araddr = addr;
    rready = 1;
    read_open = 1;
    accesses++;

    while (1) begin
      #(sample_delay_ns);
      if (!rst_n) begin
        aborted = 1;
        break;
      end
      if (arvalid && arready)
        ar_done = 1;
      if (ar_done && rvalid) begin
        data = rdata;
        resp = rresp;
        break;
      end
      if (rvalid && !ar_done)
        error($sformatf("RVALID before the address handshake at 0x%04h", addr));
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("read of 0x%04h got no response", addr));
        aborted = 1;
        break;
      end
      to_drive_point();
      if (ar_done)
        arvalid = 0;
    end

    to_drive_point();
    drop_all();
  endtask

  // Checked accesses
  task automatic write(input logic [15:0] addr, input logic [31:0] data,
                       input logic [3:0] strb = 4'hF, input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    bit aborted;

    lock();
    write_raw(addr, data, strb, resp, aborted);
    unlock();
    if (aborted)
      error($sformatf("write to 0x%04h was cut off", addr));
    else if (resp !== expect_resp)
      error($sformatf("write 0x%08h to 0x%04h (strobe %h): response %0d, expected %0d",
                      data, addr, strb, resp, expect_resp));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data,
                      input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    bit aborted;

    lock();
    read_raw(addr, data, resp, aborted);
    unlock();
    if (aborted)
      error($sformatf("read of 0x%04h was cut off", addr));
    else if (resp !== expect_resp)
      error($sformatf("read of 0x%04h: response %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic check(input logic [15:0] addr, input logic [31:0] expected,
                       input logic [31:0] mask = 32'hFFFF_FFFF, input string name = "");
    logic [31:0] data;

    read(addr, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                      name, addr, data, expected, mask));
  endtask

  // Write and read offered in the same cycle
  task automatic write_and_read(input logic [15:0] write_addr, input logic [31:0] data,
                                input logic [15:0] read_addr, output logic [31:0] read_data,
                                output logic [1:0] write_resp, output logic [1:0] read_resp);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int waited;

    lock();
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    waited = 0;
    write_resp = 2'bxx;
    read_resp = 2'bxx;
    read_data = 0;
    to_drive_point();
    awvalid = 1;
    awaddr = write_addr;
    wvalid = 1;
    wdata = data;
    wstrb = 4'hF;
    bready = 1;
    arvalid = 1;
    araddr = read_addr;
    rready = 1;
    write_open = 1;
    read_open = 1;
    accesses += 2;

    while (!(b_done && r_done)) begin
      #(sample_delay_ns);
      if (awvalid && awready)
        aw_done = 1;
      if (wvalid && wready)
        w_done = 1;
      if (arvalid && arready) begin
        ar_done = 1;
        if (!aw_done)
          error("read address taken before the write address offered with it");
      end
      if (bvalid && bready) begin
        b_done = 1;
        write_resp = bresp;
      end
      if (rvalid && rready) begin
        r_done = 1;
        read_resp = rresp;
        read_data = rdata;
        if (!b_done)
          error("read answered before the write offered with it");
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error("write and read offered together did not both complete");
        break;
      end
      to_drive_point();
      if (aw_done)
        awvalid = 0;
      if (w_done)
        wvalid = 0;
      if (b_done) begin
        bready = 0;
        write_open = 0;
      end
      if (ar_done)
        arvalid = 0;
      if (r_done) begin
        rready = 0;
        read_open = 0;
      end
    end

    to_drive_point();
    drop_all();
    unlock();
  endtask

endmodule
