module mallet_pie
  import mallet_pie_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [23:0] fe_sync_time,
  input  logic        fe_sync_valid,
  input  logic [95:0] fe_photon_time,
  input  logic [3:0]  fe_photon_valid,
  output logic [3:0]  fe_laser_trig,
  output logic [3:0]  fe_det_gate,

  input  logic        beam_pixel,
  input  logic        beam_line,

  output logic [63:0] img_data,
  output logic        img_valid,
  output logic        img_last,
  input  logic        img_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n_sync;
  logic hrst_n_sync;

  reset_sync #(.ASYNC_ASSERT(1)) u_core_reset (
    .clk(clk_core),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  reset_sync #(.ASYNC_ASSERT(0)) u_ahb_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(hrst_n_sync)
  );

  // chains are stitched after synthesis, which connects scan_in
  assign scan_out = '0;

  // settings in hclk
  logic [2:0]    cfg_avg_log2;
  logic [3:0]    cfg_pattern_last;
  logic [127:0]  cfg_pattern;
  logic [63:0]   cfg_skew;
  logic [511:0]  cfg_window;
  logic [1023:0] cfg_coef;

  // handshakes
  logic         commit_req;
  logic         run_req;
  logic         run_value;
  logic         snap_req;
  logic         commit_busy;
  logic         commit_ack;
  logic         run_ack;
  logic         snap_ack;
  logic         run;
  logic         commit_armed;
  logic         commit_needed;
  logic         core_active;
  logic [255:0] snap_data;

  // active settings in clk_core
  logic [2:0]    avg_log2;
  logic [3:0]    pattern_last;
  logic [127:0]  pattern;
  logic [63:0]   skew;
  logic [511:0]  window;
  logic [1023:0] coef;
  logic          cfg_epoch;
  logic          coef_pending;
  logic          coef_new_epoch;
  logic          coef_idle_ok;
  logic          coef_switch;
  logic          marker_c1;
  logic          locked_level;

  ahb_regs u_ahb (
    .hclk(hclk),
    .hrst_n(hrst_n_sync),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cfg_avg_log2(cfg_avg_log2),
    .cfg_pattern_last(cfg_pattern_last),
    .cfg_pattern(cfg_pattern),
    .cfg_skew(cfg_skew),
    .cfg_window(cfg_window),
    .cfg_coef(cfg_coef),
    .commit_req(commit_req),
    .run_req(run_req),
    .run_value(run_value),
    .snap_req(snap_req),
    .commit_busy(commit_busy),
    .commit_ack(commit_ack),
    .run_ack(run_ack),
    .snap_ack(snap_ack),
    .run_state(run),
    .locked(locked_level),
    .commit_needed(commit_needed),
    .core_active(core_active),
    .snap_data(snap_data)
  );

  config_shadow u_config (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .cfg_avg_log2(cfg_avg_log2),
    .cfg_pattern_last(cfg_pattern_last),
    .cfg_pattern(cfg_pattern),
    .cfg_skew(cfg_skew),
    .cfg_window(cfg_window),
    .cfg_coef(cfg_coef),
    .commit_req(commit_req),
    .run_req(run_req),
    .run_value(run_value),
    .marker_c1(marker_c1),
    .coef_switch(coef_switch),
    .avg_log2(avg_log2),
    .pattern(pattern),
    .pattern_last(pattern_last),
    .skew(skew),
    .window(window),
    .coef(coef),
    .cfg_epoch(cfg_epoch),
    .coef_pending(coef_pending),
    .coef_new_epoch(coef_new_epoch),
    .coef_idle_ok(coef_idle_ok),
    .run(run),
    .commit_armed(commit_armed),
    .commit_busy(commit_busy),
    .commit_ack(commit_ack),
    .run_ack(run_ack),
    .commit_needed(commit_needed)
  );

  // tracker
  logic [3:0]  pattern_laser;
  logic [3:0]  pattern_gate;
  logic [23:0] sync_time_pin;
  logic        sync_valid_pin;
  logic [95:0] last_time;
  logic [63:0] slot_offset;
  logic [63:0] four_p;
  logic [3:0]  locked;
  logic [1:0]  sync_missed;
  logic        lock_lost;

  sync_tracker u_tracker (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .fe_sync_time(fe_sync_time),
    .fe_sync_valid(fe_sync_valid),
    .run(run),
    .avg_log2(avg_log2),
    .pattern_laser(pattern_laser),
    .pattern_gate(pattern_gate),
    .fe_laser_trig(fe_laser_trig),
    .fe_det_gate(fe_det_gate),
    .sync_time_pin(sync_time_pin),
    .sync_valid_pin(sync_valid_pin),
    .last_time(last_time),
    .slot_offset(slot_offset),
    .four_p(four_p),
    .locked(locked),
    .locked_level(locked_level),
    .sync_missed(sync_missed),
    .lock_lost(lock_lost)
  );

  // windowing, one unit a channel
  logic [3:0] hit;
  logic [7:0] source;
  logic [3:0] no_window;
  logic [3:0] unlocked;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_window
    photon_window #(.CHANNEL(c)) u_window (
      .clk(clk_core),
      .rst_n(core_rst_n_sync),
      .photon_time(fe_photon_time[24*c +: 24]),
      .photon_valid(fe_photon_valid[c]),
      .run(run),
      .sync_time_pin(sync_time_pin),
      .sync_valid_pin(sync_valid_pin),
      .last_time(last_time[24*c +: 24]),
      .slot_offset(slot_offset[16*c +: 16]),
      .four_p(four_p[16*c +: 16]),
      .locked(locked[c]),
      .skew(skew[16*c +: 16]),
      .window(window[128*c +: 128]),
      .hit(hit[c]),
      .source(source[2*c +: 2]),
      .no_window(no_window[c]),
      .unlocked(unlocked[c])
    );
  end

  // lines and pixels
  logic        tag_open;
  logic [7:0]  tag_pixel;
  logic        tag_half;
  logic        tag_init;
  logic        open_pulse;
  logic        open_half;
  logic        close_pulse;
  logic        close_half;
  logic [8:0]  close_pixels;
  logic [15:0] close_line;
  logic [3:0]  close_pattern;
  logic        close_stopped;
  logic        close_epoch;

  line_control u_lines (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .beam_pixel(beam_pixel),
    .beam_line(beam_line),
    .run(run),
    .pattern(pattern),
    .pattern_last(pattern_last),
    .cfg_pattern(cfg_pattern),
    .cfg_pattern_last(cfg_pattern_last),
    .commit_armed(commit_armed),
    .cfg_epoch(cfg_epoch),
    .marker_c1(marker_c1),
    .pattern_laser(pattern_laser),
    .pattern_gate(pattern_gate),
    .tag_open(tag_open),
    .tag_pixel(tag_pixel),
    .tag_half(tag_half),
    .tag_init(tag_init),
    .open_pulse(open_pulse),
    .open_half(open_half),
    .close_pulse(close_pulse),
    .close_half(close_half),
    .close_pixels(close_pixels),
    .close_line(close_line),
    .close_pattern(close_pattern),
    .close_stopped(close_stopped),
    .close_epoch(close_epoch)
  );

  // bank requests
  logic [7:0]  req_valid;
  logic [7:0]  req_init;
  logic [71:0] req_addr;
  logic [15:0] req_inc;
  logic [2:0]  count_accepted;
  logic [2:0]  count_no_window;
  logic [2:0]  count_unlocked;
  logic [2:0]  count_outside;

  bank_request u_requests (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .hit(hit),
    .source(source),
    .no_window(no_window),
    .unlocked(unlocked),
    .tag_open(tag_open),
    .tag_pixel(tag_pixel),
    .tag_half(tag_half),
    .tag_init(tag_init),
    .req_valid(req_valid),
    .req_init(req_init),
    .req_addr(req_addr),
    .req_inc(req_inc),
    .count_accepted(count_accepted),
    .count_no_window(count_no_window),
    .count_unlocked(count_unlocked),
    .count_outside(count_outside)
  );

  // banks
  logic [7:0]   drain_req;
  logic [71:0]  drain_addr;
  logic [7:0]   drain_grant;
  logic [7:0]   drain_data_valid;
  logic [255:0] drain_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    accum_bank #(.BANK(b)) u_bank (
      .clk(clk_core),
      .rst_n(core_rst_n_sync),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .req_valid(req_valid[b]),
      .req_init(req_init[b]),
      .req_addr(req_addr[9*b +: 9]),
      .req_inc(req_inc[2*b +: 2]),
      .drain_req(drain_req[b]),
      .drain_addr(drain_addr[9*b +: 9]),
      .drain_grant(drain_grant[b]),
      .drain_data_valid(drain_data_valid[b]),
      .drain_data(drain_data[32*b +: 32]),
      .busy()
    );
  end

  // drain
  logic         item_valid;
  logic         item_ready;
  logic         item_header;
  logic         item_zero;
  logic         item_last;
  logic         item_epoch;
  logic [255:0] item_data;
  logic         drain_idle;
  logic         overrun;

  drain u_drain (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .open_pulse(open_pulse),
    .open_half(open_half),
    .close_pulse(close_pulse),
    .close_half(close_half),
    .close_pixels(close_pixels),
    .close_line(close_line),
    .close_pattern(close_pattern),
    .close_stopped(close_stopped),
    .close_epoch(close_epoch),
    .drain_req(drain_req),
    .drain_addr(drain_addr),
    .drain_grant(drain_grant),
    .drain_data_valid(drain_data_valid),
    .drain_data(drain_data),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_header(item_header),
    .item_zero(item_zero),
    .item_last(item_last),
    .item_epoch(item_epoch),
    .item_data(item_data),
    .drain_idle(drain_idle),
    .overrun(overrun)
  );

  // correction
  logic         res_valid;
  logic         res_ready;
  logic         res_header;
  logic         res_last;
  logic [255:0] res_data;

  xtalk_control u_xtalk (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_header(item_header),
    .item_zero(item_zero),
    .item_last(item_last),
    .item_epoch(item_epoch),
    .item_data(item_data),
    .coef(coef),
    .coef_pending(coef_pending),
    .coef_new_epoch(coef_new_epoch),
    .coef_idle_ok(coef_idle_ok),
    .drain_idle(drain_idle),
    .coef_switch(coef_switch),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_header(res_header),
    .res_last(res_last),
    .res_data(res_data),
    .idle()
  );

  // image stream
  logic header_sent;

  stream_out u_stream (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_header(res_header),
    .res_last(res_last),
    .res_data(res_data),
    .img_data(img_data),
    .img_valid(img_valid),
    .img_last(img_last),
    .img_ready(img_ready),
    .header_sent(header_sent)
  );

  // counters and snapshot
  status u_status (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .count_accepted(count_accepted),
    .count_no_window(count_no_window),
    .count_unlocked(count_unlocked),
    .count_outside(count_outside),
    .overrun(overrun),
    .sync_missed(sync_missed),
    .lock_lost(lock_lost),
    .header_sent(header_sent),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_data(snap_data),
    .core_active(core_active)
  );

endmodule
