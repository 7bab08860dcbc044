// Three symbol buffers with rotating roles, the transform buffer's entry and the read selects
module lane_symbol_buffers (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         sym_start,

  input  logic         xf_rd_en,
  input  logic         xf_wr_en,
  input  logic [7:0]   xf_addr,
  input  logic [127:0] xf_wdata,
  output logic [127:0] xf_rdata,
  input  logic         xf_done,

  input  logic         prm_capture,
  input  logic         prm_valid,
  input  logic [63:0]  prm_data,

  input  logic         ip_rd_en,
  input  logic         ip_sel,
  input  logic [7:0]   ip_addr,
  output logic [127:0] ip_rdata,

  output logic         cur_finished,
  output logic         nxt_finished,
  output logic         nxt_prm_valid,
  output logic [63:0]  nxt_prm_data
);

  logic [2:0]   xf_role;
  logic [2:0]   nxt_role;
  logic [2:0]   cur_role;
  logic [2:0]   finished;
  logic [2:0]   ip_role;
  logic [2:0]   xf_pick;
  logic [2:0]   ip_pick;
  logic         entry_valid;
  logic [63:0]  entry_data;
  logic [127:0] rdata [3];

  // role rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      xf_role  <= 3'b001;
      nxt_role <= 3'b010;
      cur_role <= 3'b100;
    end else if (sym_start) begin
      xf_role  <= cur_role;
      nxt_role <= xf_role;
      cur_role <= nxt_role;
    end
  end

  // finished transforms
  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= '0;
    end else begin
      finished <= (finished & ~(sym_start ? cur_role : 3'b000)) | (xf_done ? xf_role : 3'b000);
    end
  end

  assign cur_finished = |(cur_role & finished);
  assign nxt_finished = |(nxt_role & finished);

  // Only the transform buffer's entry is kept, and it is handed out as the next entry before the
  // roles rotate. The pointer needs it ahead of the symbol start to read sample 0 in the first
  // cycle of the period.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (prm_capture) begin
      entry_valid <= prm_valid;
    end else if (sym_start) begin
      entry_valid <= 1'b0;
    end
  end

  logic entry_clk;

  clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (prm_capture | rst),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (prm_capture) begin
      entry_data <= prm_data;
    end
  end

  assign nxt_prm_valid = entry_valid;
  assign nxt_prm_data  = entry_data;

  // requests
  // Each buffer's clock runs only in the cycles it is read or written. The
  // interpolator's request goes by the buffer its address falls in (ip_sel),
  // whatever the buffer's role.
  logic [2:0] buf_rd_en;
  logic [2:0] buf_wr_en;
  logic [2:0] buf_clk;

  assign ip_role   = ip_sel ? nxt_role : cur_role;
  assign buf_rd_en = (xf_role & {3{xf_rd_en}}) | (ip_role & {3{ip_rd_en}});
  assign buf_wr_en = xf_role & {3{xf_wr_en}};

  clock_gate u_cg_buf0 (
    .clk         (clk),
    .enable      (buf_rd_en[0] | buf_wr_en[0] | rst),
    .test_enable (test_enable),
    .gated_clk   (buf_clk[0])
  );

  clock_gate u_cg_buf1 (
    .clk         (clk),
    .enable      (buf_rd_en[1] | buf_wr_en[1] | rst),
    .test_enable (test_enable),
    .gated_clk   (buf_clk[1])
  );

  clock_gate u_cg_buf2 (
    .clk         (clk),
    .enable      (buf_rd_en[2] | buf_wr_en[2] | rst),
    .test_enable (test_enable),
    .gated_clk   (buf_clk[2])
  );

  sram_256x128 u_buf0 (
    .clk   (buf_clk[0]),
    .rd_en (buf_rd_en[0]),
    .wr_en (buf_wr_en[0]),
    .addr  (xf_role[0] ? xf_addr : ip_addr),
    .wdata (xf_wdata),
    .rdata (rdata[0])
  );

  sram_256x128 u_buf1 (
    .clk   (buf_clk[1]),
    .rd_en (buf_rd_en[1]),
    .wr_en (buf_wr_en[1]),
    .addr  (xf_role[1] ? xf_addr : ip_addr),
    .wdata (xf_wdata),
    .rdata (rdata[1])
  );

  sram_256x128 u_buf2 (
    .clk   (buf_clk[2]),
    .rd_en (buf_rd_en[2]),
    .wr_en (buf_wr_en[2]),
    .addr  (xf_role[2] ? xf_addr : ip_addr),
    .wdata (xf_wdata),
    .rdata (rdata[2])
  );

  // read selects, decoded one cycle ahead so the SRAM output sees a plain AND-OR
  always_ff @(posedge clk) begin
    if (rst) begin
      xf_pick <= '0;
      ip_pick <= '0;
    end else begin
      xf_pick <= xf_role & {3{xf_rd_en}};
      ip_pick <= ip_role & {3{ip_rd_en}};
    end
  end

  always_comb begin
    xf_rdata = '0;
    ip_rdata = '0;
    for (int b = 0; b < 3; b++) begin
      xf_rdata = xf_rdata | (rdata[b] & {128{xf_pick[b]}});
      ip_rdata = ip_rdata | (rdata[b] & {128{ip_pick[b]}});
    end
  end

  // never two requests on one buffer
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(xf_rd_en && xf_wr_en)) else $error("lane_symbol_buffers: transform read and write together");
    end
  end

endmodule
