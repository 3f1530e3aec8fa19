module config_shadow
  import mallet_pie_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [2:0]    cfg_avg_log2,
  input  logic [3:0]    cfg_pattern_last,
  input  logic [127:0]  cfg_pattern,
  input  logic [63:0]   cfg_skew,
  input  logic [511:0]  cfg_window,
  input  logic [1023:0] cfg_coef,

  input  logic          commit_req,
  input  logic          run_req,
  input  logic          run_value,
  input  logic          marker_c1,
  input  logic          coef_switch,

  output logic [2:0]    avg_log2,
  output logic [127:0]  pattern,
  output logic [3:0]    pattern_last,
  output logic [63:0]   skew,
  output logic [511:0]  window,
  output logic [1023:0] coef,
  output logic          cfg_epoch,
  output logic          coef_pending,
  output logic          coef_new_epoch,
  output logic          coef_idle_ok,

  output logic          run,
  output logic          commit_armed,
  output logic          commit_busy,
  output logic          commit_ack,
  output logic          run_ack,
  output logic          commit_needed
);

  // identity matrices in Q2.14
  function automatic logic [1023:0] identity_coef();
    logic [1023:0] value;
    value = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int source = 0; source < SOURCES; source++) begin
        value[16 * (16 * channel + 5 * source) +: 16] = COEF_ONE;
      end
    end
    return value;
  endfunction

  localparam logic [1023:0] DEFAULT_COEF = identity_coef();

  // request synchronizers
  logic commit_seen;
  logic run_seen;

  sync_2ff u_commit_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_req),
    .q(commit_seen)
  );

  sync_2ff u_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(run_req),
    .q(run_seen)
  );

  // run command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_ack <= 1'b0;
    end else if (!run_ack && run_seen) begin
      run <= run_value;
      run_ack <= 1'b1;
    end else if (run_ack && !run_seen) begin
      run_ack <= 1'b0;
    end
  end

  // cycles since acquisition stopped, saturating at 8; the reset value is 8
  // because the reset empties the photon pipeline as well
  logic [3:0] stopped_cycles;
  logic       pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_cycles <= 4'd8;
    end else if (run) begin
      stopped_cycles <= 4'd0;
    end else if (stopped_cycles != 4'd8) begin
      stopped_cycles <= stopped_cycles + 4'd1;
    end
  end

  assign pipeline_empty = !run && stopped_cycles == 4'd8;

  // commit sequencer
  logic       accept;
  logic       armed;
  logic       marker_load;
  logic       stop_load;
  logic       front_load;
  logic [1:0] window_delay;
  logic       window_load;
  logic       coef_load;
  logic       commit_done;
  logic [3:0] idle_cycles;

  assign accept = !commit_busy && commit_seen;
  assign marker_load = armed && marker_c1;
  assign stop_load = armed && !marker_c1 && pipeline_empty;
  assign front_load = marker_load || stop_load;
  assign window_load = stop_load || window_delay[1];
  assign coef_load = coef_pending && coef_switch;
  assign commit_done = commit_ack && !commit_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      commit_ack <= 1'b0;
      armed <= 1'b0;
      window_delay <= 2'b00;
      coef_pending <= 1'b0;
      idle_cycles <= 4'd0;
      cfg_epoch <= 1'b0;
      commit_needed <= 1'b1;
    end else begin
      window_delay <= {window_delay[0], marker_load};

      if (accept) begin
        commit_busy <= 1'b1;
        armed <= 1'b1;
      end

      if (front_load) begin
        armed <= 1'b0;
        cfg_epoch <= !cfg_epoch;
      end

      if (front_load) begin
        idle_cycles <= 4'd8;
      end else if (idle_cycles != 4'd0) begin
        idle_cycles <= idle_cycles - 4'd1;
      end

      if (window_load) begin
        coef_pending <= 1'b1;
      end

      if (coef_load) begin
        coef_pending <= 1'b0;
        commit_ack <= 1'b1;
        commit_needed <= 1'b0;
      end

      if (commit_done) begin
        commit_ack <= 1'b0;
        commit_busy <= 1'b0;
      end
    end
  end

  assign commit_armed = armed;
  assign coef_new_epoch = cfg_epoch;
  assign coef_idle_ok = coef_pending && idle_cycles == 4'd0;

  // active settings, loaded straight from the hclk registers, which hold
  // still from the request until commit_busy is seen low in hclk

  // the gates also open during reset, because a two-state simulator starts
  // the synchronized reset low without an edge and would never load the
  // defaults behind a closed gate
  logic front_enable;
  logic window_enable;
  logic coef_enable;

  assign front_enable = front_load || !rst_n;
  assign window_enable = window_load || !rst_n;
  assign coef_enable = coef_load || !rst_n;

  // pattern table and tracking
  logic track_clk;

  clock_gate u_track_gate (
    .clk(clk),
    .enable(front_enable),
    .scan_en(scan_en),
    .gclk(track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_log2 <= DEFAULT_AVG_LOG2;
      pattern_last <= 4'd0;
      pattern <= '0;
    end else begin
      avg_log2 <= cfg_avg_log2;
      pattern_last <= cfg_pattern_last;
      pattern <= cfg_pattern;
    end
  end

  // one group a channel, placed beside its user
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_gen
    logic         skew_clk;
    logic         window_clk;
    logic         coef_clk;
    logic [15:0]  skew_q;
    logic [127:0] window_q;
    logic [255:0] coef_q;

    clock_gate u_skew_gate (
      .clk(clk),
      .enable(front_enable),
      .scan_en(scan_en),
      .gclk(skew_clk)
    );

    always_ff @(posedge skew_clk or negedge rst_n) begin
      if (!rst_n) begin
        skew_q <= '0;
      end else begin
        skew_q <= cfg_skew[16*channel +: 16];
      end
    end

    clock_gate u_window_gate (
      .clk(clk),
      .enable(window_enable),
      .scan_en(scan_en),
      .gclk(window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_q <= '0;
      end else begin
        window_q <= cfg_window[128*channel +: 128];
      end
    end

    clock_gate u_coef_gate (
      .clk(clk),
      .enable(coef_enable),
      .scan_en(scan_en),
      .gclk(coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q <= DEFAULT_COEF[256*channel +: 256];
      end else begin
        coef_q <= cfg_coef[256*channel +: 256];
      end
    end

    assign skew[16*channel +: 16] = skew_q;
    assign window[128*channel +: 128] = window_q;
    assign coef[256*channel +: 256] = coef_q;
  end

endmodule
