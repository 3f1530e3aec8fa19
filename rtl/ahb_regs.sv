module ahb_regs
  import mallet_pie_pkg::*;
(
  input  logic          hclk,
  input  logic          hrst_n,
  input  logic          scan_en,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  // SEQ and NONSEQ are taken alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  output logic [2:0]    cfg_avg_log2,
  output logic [3:0]    cfg_pattern_last,
  output logic [127:0]  cfg_pattern,
  output logic [63:0]   cfg_skew,
  output logic [511:0]  cfg_window,
  output logic [1023:0] cfg_coef,

  output logic          commit_req,
  output logic          run_req,
  output logic          run_value,
  output logic          snap_req,
  input  logic          commit_busy,
  input  logic          commit_ack,
  input  logic          run_ack,
  input  logic          snap_ack,
  input  logic          run_state,
  input  logic          locked,
  input  logic          commit_needed,
  input  logic          core_active,
  input  logic [255:0]  snap_data
);

  // core levels
  logic busy_seen;
  logic commit_ack_seen;
  logic run_ack_seen;
  logic snap_ack_seen;
  logic run_seen;
  logic locked_seen;
  logic needed_seen;
  logic active_seen;

  // busy starts high, so that after this reset config writes wait until
  // the core has finished a commit that it accepted before
  sync_2ff #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(commit_busy),
    .q(busy_seen)
  );

  sync_2ff u_commit_ack_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(commit_ack),
    .q(commit_ack_seen)
  );

  sync_2ff u_run_ack_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(run_ack),
    .q(run_ack_seen)
  );

  sync_2ff u_snap_ack_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(snap_ack),
    .q(snap_ack_seen)
  );

  sync_2ff u_run_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(run_state),
    .q(run_seen)
  );

  sync_2ff u_locked_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(locked),
    .q(locked_seen)
  );

  sync_2ff u_needed_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(commit_needed),
    .q(needed_seen)
  );

  sync_2ff u_active_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(core_active),
    .q(active_seen)
  );

  // the slave stays not ready for two cycles after its reset, until the
  // synchronizers above show the core's levels instead of their reset values
  logic [1:0] wake;
  logic       awake;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      wake <= 2'b00;
    end else begin
      wake <= {wake[0], 1'b1};
    end
  end

  assign awake = wake[1];

  // address phases while the slave wakes
  // Another slave can drive ahb_hready high while this one is in reset or
  // waking, so an address phase can complete then. It is sampled at its edge
  // and held as pending two edges later, when the synchronized reset shows
  // that hresetn was already high at that edge. ahb_hreadyout stays low until
  // the slave, awake, takes it in place of the bus and answers it.
  logic        bus_phase;
  logic        early_phase;
  logic        early_seen;
  logic        early_pending;
  logic        early_write;
  logic [11:0] early_addr;
  logic [2:0]  early_size;
  logic        early_held;
  logic        replay;

  assign bus_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign early_held = early_phase || early_seen || early_pending;
  assign replay = early_pending && awake;

  always_ff @(posedge hclk) begin
    early_phase <= bus_phase && !awake;
    early_seen <= early_phase;
    if (bus_phase && !awake && !early_pending) begin
      early_write <= ahb_hwrite;
      early_addr <= ahb_haddr;
      early_size <= ahb_hsize;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      early_pending <= 1'b0;
    end else if (early_pending) begin
      early_pending <= !awake;
    end else begin
      early_pending <= early_seen;
    end
  end

  // fields of the address phase, from the bus or from the held one
  logic        phase_write;
  logic [11:0] phase_addr;
  logic [2:0]  phase_size;

  assign phase_write = replay ? early_write : ahb_hwrite;
  assign phase_addr = replay ? early_addr : ahb_haddr;
  assign phase_size = replay ? early_size : ahb_hsize;

  // address decode
  logic is_id;
  logic is_param;
  logic is_ctrl;
  logic is_status;
  logic is_commit;
  logic is_snapshot;
  logic is_track;
  logic is_pattern;
  logic is_skew;
  logic is_window;
  logic is_coef;
  logic is_count;
  logic is_config;
  logic is_mapped;

  assign is_id = phase_addr[11:2] == REG_ID[11:2];
  assign is_param = phase_addr[11:2] == REG_PARAM[11:2];
  assign is_ctrl = phase_addr[11:2] == REG_CTRL[11:2];
  assign is_status = phase_addr[11:2] == REG_STATUS[11:2];
  assign is_commit = phase_addr[11:2] == REG_COMMIT[11:2];
  assign is_snapshot = phase_addr[11:2] == REG_SNAPSHOT[11:2];
  assign is_track = phase_addr[11:2] == REG_TRACK[11:2];
  assign is_pattern = phase_addr[11:6] == REG_PATTERN[11:6];
  assign is_skew = phase_addr[11:4] == REG_SKEW[11:4];
  assign is_window = phase_addr[11:6] == REG_WINDOW[11:6];
  assign is_coef = phase_addr[11:7] == REG_COEF[11:7];
  assign is_count = phase_addr[11:5] == REG_COUNT[11:5];

  assign is_config = is_track || is_pattern || is_skew || is_window || is_coef;
  assign is_mapped = is_id || is_param || is_ctrl || is_status || is_commit || is_snapshot
                     || is_config || is_count;

  // position of each table's first word in the one-hot word select
  localparam int PATTERN_FIRST = int'(REG_PATTERN[6:2]);
  localparam int SKEW_FIRST = int'(REG_SKEW[6:2]);
  localparam int WINDOW_FIRST = int'(REG_WINDOW[6:2]);
  localparam int COEF_FIRST = int'(REG_COEF[6:2]);
  localparam int COUNT_FIRST = int'(REG_COUNT[6:2]);

  // handshake state, counting a request that is in its data phase
  logic write_ok;
  logic select_commit;
  logic select_ctrl;
  logic select_snapshot;
  logic commit_start;
  logic run_start;
  logic snap_start;
  logic commit_pending;
  logic run_pending;
  logic snap_pending;
  logic core_reset;

  assign commit_start = write_ok && select_commit;
  assign run_start = write_ok && select_ctrl;
  assign snap_start = write_ok && select_snapshot;

  assign commit_pending = commit_req || busy_seen || commit_ack_seen;
  assign run_pending = run_req || run_ack_seen;
  assign snap_pending = snap_req || snap_ack_seen;
  assign core_reset = !active_seen;

  // address phase
  logic address_phase;
  logic format_error;
  logic refused;

  assign address_phase = (bus_phase && awake && !early_held) || replay;
  assign format_error = phase_size != 3'd2 || phase_addr[1:0] != 2'b00 || !is_mapped;

  always_comb begin
    refused = 1'b0;
    if (phase_write) begin
      if (is_config && (commit_pending || commit_start)) begin
        refused = 1'b1;
      end
      if (is_commit && (commit_pending || commit_start || core_reset)) begin
        refused = 1'b1;
      end
      if (is_ctrl && (run_pending || run_start || core_reset)) begin
        refused = 1'b1;
      end
      if (is_snapshot && (snap_pending || snap_start || core_reset)) begin
        refused = 1'b1;
      end
    end
  end

  // data phase
  logic       data_ok;
  logic       error_first;
  logic       error_second;
  logic        data_write;
  logic [31:0] word_select;
  logic       select_id;
  logic       select_param;
  logic       select_status;
  logic       select_track;
  logic       select_pattern;
  logic       select_skew;
  logic       select_window;
  logic       select_coef;
  logic       select_count;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      data_ok <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_ok <= address_phase && !format_error && !refused;
      error_first <= address_phase && (format_error || refused);
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      data_write <= phase_write;
      for (int index = 0; index < 32; index++) begin
        word_select[index] <= phase_addr[6:2] == 5'(index);
      end
      select_id <= is_id;
      select_param <= is_param;
      select_ctrl <= is_ctrl;
      select_status <= is_status;
      select_commit <= is_commit;
      select_snapshot <= is_snapshot;
      select_track <= is_track;
      select_pattern <= is_pattern;
      select_skew <= is_skew;
      select_window <= is_window;
      select_coef <= is_coef;
      select_count <= is_count;
    end
  end

  assign write_ok = data_ok && data_write;

  assign ahb_hreadyout = awake && !early_held && !error_first;
  assign ahb_hresp = error_first || error_second;

  // commit request
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      commit_req <= 1'b0;
    end else if (commit_start) begin
      commit_req <= 1'b1;
    end else if (commit_ack_seen) begin
      commit_req <= 1'b0;
    end
  end

  // run command, dropped when the core is seen in reset
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      run_req <= 1'b0;
    end else if (run_start) begin
      run_req <= 1'b1;
    end else if (run_ack_seen || core_reset) begin
      run_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (run_start) begin
      run_value <= ahb_hwdata[0];
    end
  end

  // snapshot request
  logic count_load;

  assign count_load = snap_req && snap_ack_seen;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      snap_req <= 1'b0;
    end else if (snap_start) begin
      snap_req <= 1'b1;
    end else if (snap_ack_seen) begin
      snap_req <= 1'b0;
    end
  end

  // COUNT copies, sampled while the acknowledge is seen high
  logic         count_clk;
  logic [255:0] count_copy;

  clock_gate u_count_gate (
    .clk(hclk),
    .enable(count_load),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_copy <= snap_data;
  end

  // TRACK
  logic track_clk;

  clock_gate u_track_gate (
    .clk(hclk),
    .enable(write_ok && select_track),
    .scan_en(scan_en),
    .gclk(track_clk)
  );

  always_ff @(posedge track_clk) begin
    cfg_avg_log2 <= ahb_hwdata[2:0];
    cfg_pattern_last <= ahb_hwdata[11:8];
  end

  // PATTERN
  for (genvar entry = 0; entry < 16; entry++) begin : pattern_gen
    logic       entry_clk;
    logic [7:0] entry_q;

    clock_gate u_gate (
      .clk(hclk),
      .enable(write_ok && select_pattern && word_select[PATTERN_FIRST + entry]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= ahb_hwdata[7:0];
    end

    assign cfg_pattern[8*entry +: 8] = entry_q;
  end

  // SKEW
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : skew_gen
    logic        channel_clk;
    logic [15:0] channel_q;

    clock_gate u_gate (
      .clk(hclk),
      .enable(write_ok && select_skew && word_select[SKEW_FIRST + channel]),
      .scan_en(scan_en),
      .gclk(channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_q <= ahb_hwdata[15:0];
    end

    assign cfg_skew[16*channel +: 16] = channel_q;
  end

  // WINDOW
  for (genvar index = 0; index < 16; index++) begin : window_gen
    logic        word_clk;
    logic [31:0] word_q;

    clock_gate u_gate (
      .clk(hclk),
      .enable(write_ok && select_window && word_select[WINDOW_FIRST + index]),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= ahb_hwdata;
    end

    assign cfg_window[32*index +: 32] = word_q;
  end

  // COEF
  for (genvar index = 0; index < 32; index++) begin : coef_gen
    logic        word_clk;
    logic [31:0] word_q;

    clock_gate u_gate (
      .clk(hclk),
      .enable(write_ok && select_coef && word_select[COEF_FIRST + index]),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= ahb_hwdata;
    end

    assign cfg_coef[32*index +: 32] = word_q;
  end

  // read data
  logic [31:0] param_word;
  logic [31:0] ctrl_word;
  logic [31:0] status_word;
  logic [31:0] track_word;
  logic [31:0] pattern_word;
  logic [31:0] skew_word;
  logic [31:0] window_word;
  logic [31:0] coef_word;
  logic [31:0] count_word;
  logic [31:0] read_word;
  logic        read_ok;

  assign param_word = {20'd0, 4'(PIXEL_CYCLES), 4'd0, 4'(LANES)};
  assign ctrl_word = {31'd0, run_seen};
  assign status_word = {26'd0, locked_seen, core_reset, snap_pending, run_pending, needed_seen,
                        commit_pending};
  assign track_word = {20'd0, cfg_pattern_last, 5'd0, cfg_avg_log2};

  always_comb begin
    pattern_word = '0;
    skew_word = '0;
    window_word = '0;
    coef_word = '0;
    count_word = '0;
    for (int index = 0; index < 32; index++) begin
      if (word_select[COEF_FIRST + index]) begin
        coef_word |= cfg_coef[32*index +: 32];
      end
    end
    for (int index = 0; index < 16; index++) begin
      if (word_select[PATTERN_FIRST + index]) begin
        pattern_word[7:0] |= cfg_pattern[8*index +: 8];
      end
      if (word_select[WINDOW_FIRST + index]) begin
        window_word |= cfg_window[32*index +: 32];
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (word_select[COUNT_FIRST + index]) begin
        count_word |= count_copy[32*index +: 32];
      end
    end
    for (int index = 0; index < CHANNELS; index++) begin
      if (word_select[SKEW_FIRST + index]) begin
        skew_word[15:0] |= cfg_skew[16*index +: 16];
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (select_id) begin
      read_word |= ID_VALUE;
    end
    if (select_param) begin
      read_word |= param_word;
    end
    if (select_ctrl) begin
      read_word |= ctrl_word;
    end
    if (select_status) begin
      read_word |= status_word;
    end
    if (select_track) begin
      read_word |= track_word;
    end
    if (select_pattern) begin
      read_word |= pattern_word;
    end
    if (select_skew) begin
      read_word |= skew_word;
    end
    if (select_window) begin
      read_word |= window_word;
    end
    if (select_coef) begin
      read_word |= coef_word;
    end
    if (select_count) begin
      read_word |= count_word;
    end
  end

  assign read_ok = data_ok && !data_write;
  assign ahb_hrdata = read_ok ? read_word : 32'd0;

endmodule
