// Load and access counts of the lane's register groups and SRAMs, bound into every lane
module activity_group #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1024
) (
  input  logic             clk,
  input  logic             live,
  input  logic             run,
  input  logic [WIDTH-1:0] value,
  input  logic             enable,
  output logic             changed
);

  logic [WIDTH-1:0] last;
  longint           changed_live;
  longint           changed_run;
  longint           enabled_live;
  longint           enabled_run;

  assign changed = value != last;

  always @(posedge clk) begin
    last <= value;
    if (live) begin
      changed_live += longint'(changed);
      enabled_live += longint'(enable);
    end
    if (run) begin
      changed_run += longint'(changed);
      enabled_run += longint'(enable);
    end
  end

  final $display("ACTIVITY %m group %s %0d %0d %0d %0d", NAME, changed_live, enabled_live, changed_run, enabled_run);

endmodule

module activity_flag #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic live,
  input logic run,
  input logic flag
);

  longint set_live;
  longint set_run;

  always @(posedge clk) begin
    if (live) set_live += longint'(flag);
    if (run) set_run += longint'(flag);
  end

  final $display("ACTIVITY %m flag %s %0d 0 %0d 0", NAME, set_live, set_run);

endmodule

// Names below resolve upwards into the lane that the monitor is bound into.
module lane_activity (
  input logic         core_clk,
  input logic         rst,
  input logic         sym_start,
  input logic [129:0] feed_ports,
  input logic [64:0]  param_ports,
  input logic [78:0]  config_ports,
  input logic [32:0]  output_ports
);

  // windows
  // A cycle counts from the release of the lane's reset (live), and from its
  // first symbol start on (run), which leaves the table loads out.
  logic   live;
  logic   run;
  longint cycles_live;
  longint cycles_run;
  longint symbols;

  assign live = !rst;

  always @(posedge core_clk) begin
    if (live && sym_start) run <= 1'b1;
    if (!live) run <= 1'b0;
    if (live) cycles_live++;
    if (run) cycles_run++;
    if (live && sym_start) symbols++;
  end

  initial run = 1'b0;

  final $display("ACTIVITY %m cycles %0d %0d symbols %0d", cycles_live, cycles_run, symbols);

  // symbol buffers
  // The transform's port is registered, so a feed word reaches the buffer one
  // cycle after the feed writer offers it.
  logic feed_offered;

  always @(posedge core_clk) feed_offered <= u_transform.feed_wr_en;

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic feed_write;
    logic transform_write;
    logic transform_read;
    logic interpolator_read;

    assign feed_write        = u_buffers.xf_role[b] && u_buffers.xf_wr_en && feed_offered;
    assign transform_write   = u_buffers.xf_role[b] && u_buffers.xf_wr_en && !feed_write;
    assign transform_read    = u_buffers.xf_role[b] && u_buffers.xf_rd_en;
    assign interpolator_read = u_buffers.ip_role[b] && u_buffers.ip_rd_en && !u_buffers.xf_role[b];

    activity_flag #($sformatf("buf%0d.access", b)) c_access (core_clk, live, run,
      feed_write || transform_write || transform_read || interpolator_read);
    activity_flag #($sformatf("buf%0d.feed_write", b)) c_feed (core_clk, live, run, feed_write);
    activity_flag #($sformatf("buf%0d.transform_read", b)) c_read (core_clk, live, run, transform_read);
    activity_flag #($sformatf("buf%0d.transform_write", b)) c_write (core_clk, live, run, transform_write);
    activity_flag #($sformatf("buf%0d.interpolator_read", b)) c_interpolator (core_clk, live, run, interpolator_read);
  end

  // twiddle table
  activity_flag #("twiddle.access") c_twiddle (core_clk, live, run,
    u_transform.u_twiddle.rd_en || u_transform.u_twiddle.wr_en);
  activity_flag #("twiddle.transform_read") c_twiddle_read (core_clk, live, run, u_transform.twiddle_rd);
  activity_flag #("twiddle.config_access") c_twiddle_config (core_clk, live, run, u_transform.access_grant);

  // coefficient table
  activity_flag #("coef.access") c_coef (core_clk, live, run,
    u_interpolator.u_coef.rd_en || u_interpolator.u_coef.wr_en);
  activity_flag #("coef.interpolator_read") c_coef_read (core_clk, live, run,
    u_interpolator.table_rd_en && !u_interpolator.config_read);
  activity_flag #("coef.config_access") c_coef_config (core_clk, live, run, u_interpolator.config_read);

  // transform
  logic transform_feed;
  logic transform_read;
  logic transform_butterfly;
  logic transform_result;
  logic transform_control;
  logic feed_or_transform;

  assign feed_or_transform = u_transform.u_feed_writer.take || u_transform.u_feed_writer.writing || u_transform.running;

  activity_group #("transform.feed_samples") c_transform_feed (core_clk, live, run,
    {u_transform.u_feed_writer.samples[0][0], u_transform.u_feed_writer.samples[0][1],
     u_transform.u_feed_writer.samples[0][2], u_transform.u_feed_writer.samples[0][3],
     u_transform.u_feed_writer.samples[1][0], u_transform.u_feed_writer.samples[1][1],
     u_transform.u_feed_writer.samples[1][2], u_transform.u_feed_writer.samples[1][3],
     u_transform.u_feed_writer.samples[2][0], u_transform.u_feed_writer.samples[2][1],
     u_transform.u_feed_writer.samples[2][2], u_transform.u_feed_writer.samples[2][3],
     u_transform.u_feed_writer.samples[3][0], u_transform.u_feed_writer.samples[3][1],
     u_transform.u_feed_writer.samples[3][2], u_transform.u_feed_writer.samples[3][3]},
    u_transform.u_feed_writer.take, transform_feed);

  activity_group #("transform.read_words") c_transform_read (core_clk, live, run,
    {u_transform.captured, u_transform.read_a, u_transform.read_b},
    u_transform.step[1:0] == 2'd3, transform_read);

  activity_group #("transform.butterfly") c_transform_butterfly (core_clk, live, run,
    {u_transform.operand_top, u_transform.operand_bottom, u_transform.twiddle_raw,
     u_transform.operand_wc, u_transform.operand_ws,
     u_transform.u_butterfly.low_ic, u_transform.u_butterfly.low_qs,
     u_transform.u_butterfly.low_is, u_transform.u_butterfly.low_qc,
     u_transform.u_butterfly.high_ic, u_transform.u_butterfly.high_qs,
     u_transform.u_butterfly.high_is, u_transform.u_butterfly.high_qc,
     u_transform.u_butterfly.real_high, u_transform.u_butterfly.real_low,
     u_transform.u_butterfly.imag_high, u_transform.u_butterfly.imag_low,
     u_transform.u_butterfly.real_upper, u_transform.u_butterfly.imag_upper,
     u_transform.u_butterfly.product_i, u_transform.u_butterfly.product_q,
     u_transform.u_butterfly.top_delay[0], u_transform.u_butterfly.top_delay[1],
     u_transform.u_butterfly.top_delay[2], u_transform.u_butterfly.top_delay[3],
     u_transform.u_butterfly.sum_top_i, u_transform.u_butterfly.sum_top_q,
     u_transform.u_butterfly.sum_bottom_i, u_transform.u_butterfly.sum_bottom_q,
     u_transform.u_butterfly.top_out, u_transform.u_butterfly.bottom_out},
    1'b0, transform_butterfly);

  activity_group #("transform.result_words") c_transform_result (core_clk, live, run,
    {u_transform.result_a, u_transform.result_b, u_transform.buf_wdata},
    1'b0, transform_result);

  activity_group #("transform.control") c_transform_control (core_clk, live, run,
    {u_transform.running, u_transform.stage, u_transform.step,
     u_transform.twiddle_live, u_transform.twiddle_rd, u_transform.twiddle_step, u_transform.twiddle_addr,
     u_transform.turn_access, u_transform.turn_data, u_transform.turn_raw,
     u_transform.buf_rd_en, u_transform.buf_wr_en, u_transform.buf_addr,
     u_transform.xform_done,
     u_transform.u_feed_writer.armed, u_transform.u_feed_writer.word_count,
     u_transform.u_feed_writer.transposed, u_transform.u_feed_writer.writing,
     u_transform.u_feed_writer.line, u_transform.u_feed_writer.group},
    feed_or_transform, transform_control);

  activity_group #("transform.cycle_count") c_transform_count (core_clk, live, run,
    u_transform.cycle_count, 1'b0, );

  activity_group #("transform.table_access") c_transform_access (core_clk, live, run,
    {u_transform.access_pending, u_transform.access_write, u_transform.access_addr,
     u_transform.access_wdata, u_transform.access_data, u_transform.tw_ack, u_transform.tw_rdata},
    u_transform.tw_req, );

  activity_flag #("transform.any") c_transform_any (core_clk, live, run,
    transform_feed || transform_read || transform_butterfly || transform_result || transform_control);
  activity_flag #("transform.feed_or_transform") c_transform_runs (core_clk, live, run, feed_or_transform);

  // rotator and output stage
  logic sample_moves;

  assign sample_moves = u_rotator.in_valid || (|u_rotator.valid_pipe) || u_rotator.out_valid;

  activity_group #("rotator.stages") c_rotator (core_clk, live, run,
    {u_rotator.stage[0], u_rotator.stage[1], u_rotator.stage[2], u_rotator.stage[3],
     u_rotator.stage[4], u_rotator.stage[5], u_rotator.stage[6], u_rotator.stage[7],
     u_rotator.stage[8],
     u_rotator.direction[0], u_rotator.direction[1], u_rotator.direction[2], u_rotator.direction[3],
     u_rotator.direction[4], u_rotator.direction[5], u_rotator.direction[6], u_rotator.direction[7],
     u_rotator.angle[0], u_rotator.angle[1], u_rotator.angle[2], u_rotator.angle[3],
     u_rotator.angle[4], u_rotator.angle[5], u_rotator.angle[6]},
    sample_moves, );

  for (genvar s = 0; s < 9; s++) begin : g_rotator_stage
    logic moves_in;

    if (s == 0) begin : g_first
      assign moves_in = u_rotator.in_valid;
    end else begin : g_later
      assign moves_in = u_rotator.valid_pipe[s - 1];
    end

    if (s == 0) begin : g_angle_first
      activity_group #("rotator.stage0") c_stage (core_clk, live, run,
        {u_rotator.stage[0], u_rotator.direction[0], u_rotator.angle[0]}, moves_in, );
    end else if (s < 7) begin : g_angle
      activity_group #($sformatf("rotator.stage%0d", s)) c_stage (core_clk, live, run,
        {u_rotator.stage[s], u_rotator.direction[s], u_rotator.angle[s]}, moves_in, );
    end else if (s == 7) begin : g_direction
      activity_group #("rotator.stage7") c_stage (core_clk, live, run,
        {u_rotator.stage[7], u_rotator.direction[7]}, moves_in, );
    end else begin : g_vector
      activity_group #("rotator.stage8") c_stage (core_clk, live, run,
        u_rotator.stage[8], moves_in, );
    end
  end

  activity_group #("rotator.output") c_rotator_output (core_clk, live, run,
    {u_rotator.valid_pipe, u_rotator.out_valid, u_rotator.out_data, output_ports},
    sample_moves, );

  // configuration
  activity_group #("config.access") c_config_access (core_clk, live, run,
    {u_config.tw_write, u_config.tw_addr, u_config.tw_wdata,
     u_config.coef_write, u_config.coef_addr, u_config.coef_wdata, u_config.coef_high_half,
     u_config.coef_staging},
    u_config.cfg_req, );

  activity_group #("config.status") c_config_status (core_clk, live, run,
    {u_config.stat_flags, u_config.xform_last, u_config.xform_max,
     u_config.tw_req, u_config.coef_req, u_config.wait_twiddle, u_config.wait_coef,
     u_config.cfg_ack, u_config.cfg_rdata},
    u_config.xform_done, );

  activity_group #("config.ports") c_config_ports (core_clk, live, run,
    config_ports, config_ports[78], );

  // per-symbol parameters
  activity_group #("params.entry") c_params_entry (core_clk, live, run,
    {u_buffers.entry_valid, u_buffers.entry_data},
    u_buffers.prm_capture, );

  activity_group #("params.pending") c_params_pending (core_clk, live, run,
    {u_interpolator.u_pointer.pend_valid, u_interpolator.u_pointer.pend_clamp,
     u_interpolator.u_pointer.pend_delay, u_interpolator.u_pointer.pend_target,
     u_interpolator.u_pointer.pend_doppler, u_interpolator.u_pointer.pend_rate,
     u_interpolator.u_pointer.pend_change},
    1'b0, );

  activity_group #("params.symbol") c_params_symbol (core_clk, live, run,
    {u_interpolator.u_pointer.change, u_interpolator.u_pointer.doppler},
    u_interpolator.sym_start && u_interpolator.u_pointer.pend_valid, );

  activity_group #("params.ports") c_params_ports (core_clk, live, run,
    param_ports,
    1'b0, );

  activity_group #("buffers.roles") c_buffer_roles (core_clk, live, run,
    {u_buffers.xf_role, u_buffers.nxt_role, u_buffers.cur_role, u_buffers.finished},
    u_buffers.sym_start, );

  activity_group #("buffers.picks") c_buffer_picks (core_clk, live, run,
    {u_buffers.xf_pick, u_buffers.ip_pick}, 1'b0, );

  activity_group #("feed.ports") c_feed_ports (core_clk, live, run,
    feed_ports,
    1'b0, );

  // interpolator, once per sample
  // The pointer works one add per slot step, so each register loads in one
  // step of the nine and is given the step it loads in as its enable.
  logic [3:0] slot_step;

  assign slot_step = u_interpolator.u_pointer.step;

  activity_group #("pointer.state") c_pointer_state (core_clk, live, run,
    {u_interpolator.u_pointer.pointer, u_interpolator.u_pointer.rate,
     u_interpolator.u_pointer.correction, u_interpolator.u_pointer.theta,
     u_interpolator.u_pointer.anchored,
     u_interpolator.u_pointer.next_committed, u_interpolator.u_pointer.drop_committed,
     u_interpolator.u_pointer.pointer_drop_committed, u_interpolator.u_pointer.correction_committed,
     u_interpolator.u_pointer.anchored_committed},
    u_interpolator.u_pointer.slot_end || u_interpolator.sym_start, );

  activity_group #("pointer.step1") c_pointer_step1 (core_clk, live, run,
    u_interpolator.u_pointer.rate_sum, slot_step == 4'd1, );
  activity_group #("pointer.step2") c_pointer_step2 (core_clk, live, run,
    u_interpolator.u_pointer.step_sum, slot_step == 4'd2, );
  activity_group #("pointer.step3") c_pointer_step3 (core_clk, live, run,
    u_interpolator.u_pointer.pointer_low, slot_step == 4'd3, );
  activity_group #("pointer.step4") c_pointer_step4 (core_clk, live, run,
    {u_interpolator.u_pointer.pointer_next, u_interpolator.u_pointer.rate_next,
     u_interpolator.u_pointer.theta_next},
    slot_step == 4'd4, );
  activity_group #("pointer.step5") c_pointer_step5 (core_clk, live, run,
    {u_interpolator.u_pointer.pointer_drop, u_interpolator.u_pointer.drop_anchored,
     u_interpolator.u_pointer.drop_corrects, u_interpolator.u_pointer.next_start},
    slot_step == 4'd5, );
  activity_group #("pointer.step6") c_pointer_step6 (core_clk, live, run,
    {u_interpolator.u_pointer.diff_low, u_interpolator.u_pointer.drop_start,
     u_interpolator.u_pointer.next_ok, u_interpolator.u_pointer.next_sel,
     u_interpolator.u_pointer.next_offset},
    slot_step == 4'd6, );
  activity_group #("pointer.step7") c_pointer_step7 (core_clk, live, run,
    {u_interpolator.u_pointer.correction_drop, u_interpolator.u_pointer.next_desc,
     u_interpolator.u_pointer.drop_ok, u_interpolator.u_pointer.drop_sel,
     u_interpolator.u_pointer.drop_offset},
    slot_step == 4'd7, );

  activity_group #("interpolator.sample_out") c_sample_out (core_clk, live, run,
    {u_interpolator.total_i, u_interpolator.total_q, u_interpolator.total_theta,
     u_interpolator.sample_data, u_interpolator.sample_theta, u_interpolator.u_pointer.sample_theta},
    u_interpolator.last_pipe[2] || u_interpolator.total_valid, );

  // interpolator, every cycle
  activity_group #("interpolator.mac") c_mac (core_clk, live, run,
    {u_interpolator.u_mac_a.part_i[0], u_interpolator.u_mac_a.part_i[1],
     u_interpolator.u_mac_a.part_i[2], u_interpolator.u_mac_a.part_i[3],
     u_interpolator.u_mac_a.part_q[0], u_interpolator.u_mac_a.part_q[1],
     u_interpolator.u_mac_a.part_q[2], u_interpolator.u_mac_a.part_q[3],
     u_interpolator.u_mac_a.product_i, u_interpolator.u_mac_a.product_q,
     u_interpolator.u_mac_a.sum_i, u_interpolator.u_mac_a.sum_q,
     u_interpolator.g_pair.u_mac_b.part_i[0], u_interpolator.g_pair.u_mac_b.part_i[1],
     u_interpolator.g_pair.u_mac_b.part_i[2], u_interpolator.g_pair.u_mac_b.part_i[3],
     u_interpolator.g_pair.u_mac_b.part_q[0], u_interpolator.g_pair.u_mac_b.part_q[1],
     u_interpolator.g_pair.u_mac_b.part_q[2], u_interpolator.g_pair.u_mac_b.part_q[3],
     u_interpolator.g_pair.u_mac_b.product_i, u_interpolator.g_pair.u_mac_b.product_q,
     u_interpolator.g_pair.u_mac_b.sum_i, u_interpolator.g_pair.u_mac_b.sum_q},
    1'b0, );

  activity_group #("interpolator.operands") c_operands (core_clk, live, run,
    {u_interpolator.word_q, u_interpolator.operand_sample_a, u_interpolator.operand_coef_a,
     u_interpolator.g_pair.operand_sample_b, u_interpolator.g_pair.operand_coef_b},
    u_interpolator.tag_data.use_a || u_interpolator.tag_data.use_b, );

  activity_group #("interpolator.coef_words") c_coef_words (core_clk, live, run,
    {u_interpolator.coef_current, u_interpolator.coef_previous},
    u_interpolator.fetch_data, );

  activity_group #("interpolator.coef_port") c_coef_port (core_clk, live, run,
    {u_interpolator.table_addr_q, u_interpolator.table_wdata, u_interpolator.coef_rdata,
     u_interpolator.config_pending, u_interpolator.config_read, u_interpolator.config_data,
     u_interpolator.coef_ack, u_interpolator.table_rd_en, u_interpolator.table_wr_en},
    u_interpolator.config_data, );

  activity_group #("interpolator.walk") c_walk (core_clk, live, run,
    {u_interpolator.walk_sel, u_interpolator.walk_word, u_interpolator.walk_lane,
     u_interpolator.walk_prefix, u_interpolator.ip_sel, u_interpolator.ip_addr, u_interpolator.ip_rd_en,
     u_interpolator.skip_q, u_interpolator.odd_q, u_interpolator.reversed_q, u_interpolator.phase_q,
     u_interpolator.held_word, u_interpolator.tag_read, u_interpolator.tag_data, u_interpolator.tag_select,
     u_interpolator.fetch_read, u_interpolator.fetch_data, u_interpolator.sel_read,
     u_interpolator.unfinished_data, u_interpolator.unfinished_select,
     u_interpolator.operand_first, u_interpolator.operand_last, u_interpolator.last_pipe,
     u_interpolator.total_valid, u_interpolator.sample_valid,
     u_interpolator.u_pointer.step_q, u_interpolator.u_pointer.sample_q, u_interpolator.u_pointer.playing,
     u_interpolator.u_pointer.window_event, u_interpolator.u_pointer.delay_event},
    1'b0, );

endmodule

bind umnak_lane lane_activity u_activity (
  .core_clk     (core_clk),
  .rst          (rst),
  .sym_start    (sym_start_q),
  .feed_ports   ({feed_valid_q, feed_data_q, sym_start_q}),
  .param_ports  ({prm_valid_q, prm_data_q}),
  .config_ports ({cfg_req_q, cfg_write_q, cfg_addr_q, cfg_wdata_q, cfg_ack, cfg_rdata, stat_flags}),
  .output_ports ({out_valid, out_data})
);
