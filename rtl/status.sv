module status
  import mallet_pie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [2:0]   count_accepted,
  input  logic [2:0]   count_no_window,
  input  logic [2:0]   count_unlocked,
  input  logic [2:0]   count_outside,
  input  logic         overrun,
  input  logic [1:0]   sync_missed,
  input  logic         lock_lost,
  input  logic         header_sent,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic [255:0] snap_data,
  output logic         core_active
);

  // counters
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  assign increment[COUNT_ACCEPTED] = count_accepted;
  assign increment[COUNT_NO_WINDOW] = count_no_window;
  assign increment[COUNT_UNLOCKED] = count_unlocked;
  assign increment[COUNT_OUTSIDE_LINE] = count_outside;
  assign increment[COUNT_OVERRUNS] = {2'd0, overrun};
  assign increment[COUNT_SYNCS_MISSED] = {1'b0, sync_missed};
  assign increment[COUNT_LINES_SENT] = {2'd0, header_sent};
  assign increment[COUNT_LOCK_LOSSES] = {2'd0, lock_lost};

  // Every counter but ACCEPTED is clocked only in cycles that add to it.
  // Accepted photons add in most cycles, so that counter keeps the free
  // clock. The gates also open during reset, because a two-state simulator
  // starts the synchronized reset low without an edge and would never load
  // the reset value behind a closed gate.
  for (genvar number = 0; number < COUNTERS; number++) begin : counter_gen
    logic        count_clk;
    logic [31:0] count_q;

    if (number == COUNT_ACCEPTED) begin : free
      assign count_clk = clk;
    end else begin : gated
      logic count_enable;

      assign count_enable = increment[number] != '0 || !rst_n;

      clock_gate u_count_gate (
        .clk(clk),
        .enable(count_enable),
        .scan_en(scan_en),
        .gclk(count_clk)
      );
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(increment[number]);
      end
    end

    assign counter[number] = count_q;
  end

  // snapshot handshake
  logic snap_seen;
  logic snap_load;

  sync_2ff u_snap_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snap_req),
    .q(snap_seen)
  );

  assign snap_load = snap_seen && !snap_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_load) begin
      snap_ack <= 1'b1;
    end else if (!snap_seen) begin
      snap_ack <= 1'b0;
    end
  end

  // the snapshot has no reset, so that a core reset cannot change it while
  // hclk is still copying it
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snap_load),
    .scan_en(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_data <= counter;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

endmodule
