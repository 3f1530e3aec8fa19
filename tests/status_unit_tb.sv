`timescale 1ns / 1ps

module status_unit_tb;

  import mallet_pie_pkg::*;

  localparam real CORE_HALF_NS = 6.25;
  localparam real HCLK_HALF_NS = 10.0;
  localparam real HCLK_START_NS = 3.1;
  localparam int CYCLES = 40000;
  localparam int SEGMENT_CYCLES = 300;
  localparam int RESET_CYCLES = 8;
  localparam int READ_GAP = 30;
  localparam int REPORTED = 10;
  localparam string NAMES [COUNTERS] = '{"ACCEPTED", "NO_WINDOW", "UNLOCKED", "OUTSIDE_LINE",
                                         "LINE_OVERRUNS", "SYNCS_MISSED", "LINES_SENT", "LOCK_LOSSES"};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] increment [COUNTERS] = '{default: '0};
  logic [2:0] count_accepted;
  logic [2:0] count_no_window;
  logic [2:0] count_unlocked;
  logic [2:0] count_outside;
  logic overrun;
  logic [1:0] sync_missed;
  logic lock_lost;
  logic header_sent;
  logic snap_req = 1'b0;
  logic snap_ack;
  logic [255:0] snap_data;
  logic core_active;

  assign count_accepted = increment[COUNT_ACCEPTED];
  assign count_no_window = increment[COUNT_NO_WINDOW];
  assign count_unlocked = increment[COUNT_UNLOCKED];
  assign count_outside = increment[COUNT_OUTSIDE_LINE];
  assign overrun = increment[COUNT_OVERRUNS][0];
  assign sync_missed = increment[COUNT_SYNCS_MISSED][1:0];
  assign header_sent = increment[COUNT_LINES_SENT][0];
  assign lock_lost = increment[COUNT_LOCK_LOSSES][0];

  status dut (.*);

  always #(CORE_HALF_NS) clk = ~clk;

  // hclk edges never meet a clk_core edge or a check
  initial begin
    #(HCLK_START_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  logic [31:0] model [COUNTERS] = '{default: '0};
  logic [31:0] expected [COUNTERS] = '{default: 'x};
  logic core_active_expected = 1'b0;
  logic ack_previous = 1'b0;
  logic [255:0] data_previous = 'x;
  int hits [COUNTERS][8] = '{default: 0};
  int errors = 0;
  int checks = 0;
  int cycles = 0;
  int loads = 0;
  int reads = 0;
  int reads_before_reset = 0;
  bit stopping = 1'b0;
  bit reader_done = 1'b0;
  bit final_done = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED)
      $display("FAIL: cycle %0d: %s", cycles, message);
  endfunction

  function automatic int maximum(int number);
    case (number)
      COUNT_OVERRUNS, COUNT_LINES_SENT, COUNT_LOCK_LOSSES: return 1;
      COUNT_SYNCS_MISSED: return 3;
      default: return 7;
    endcase
  endfunction

  // one clk_core cycle from 1 ns after a rising edge; each input is non-zero
  // with a chance of density in 8
  task automatic run_cycle(int density);
    logic [31:0] earlier [COUNTERS];

    for (int number = 0; number < COUNTERS; number++)
      increment[number] = $urandom_range(7) < density ? 3'($urandom_range(maximum(number), 1)) : 3'd0;

    @(posedge clk);
    earlier = model;
    if (rst_n) begin
      for (int number = 0; number < COUNTERS; number++) begin
        model[number] += 32'(increment[number]);
        hits[number][increment[number]]++;
      end
      core_active_expected = 1'b1;
    end
    #1;

    if (core_active !== core_active_expected)
      fail($sformatf("core_active %b, expected %b", core_active, core_active_expected));

    // the snapshot holds the counters of the edge at which snap_ack rises
    if (snap_ack === 1'b1 && ack_previous !== 1'b1) begin
      expected = earlier;
      loads++;
    end else if (snap_data !== data_previous) begin
      fail("snap_data changed without a rising snap_ack");
    end
    ack_previous = snap_ack;
    data_previous = snap_data;
    cycles++;
  endtask

  task automatic run_traffic(int count);
    int density = $urandom_range(8);

    repeat (count) begin
      if (cycles % SEGMENT_CYCLES == 0)
        density = $urandom_range(8);
      run_cycle(density);
    end
  endtask

  // asserted at a random point of a cycle, released 1 ns after an edge as
  // the reset synchronizer does
  task automatic core_reset(int length);
    #(0.5 + $urandom_range(9));
    rst_n = 1'b0;
    model = '{default: '0};
    core_active_expected = 1'b0;
    repeat (length)
      run_cycle($urandom_range(8));
    rst_n = 1'b1;
  endtask

  // hclk side of the handshake, with its own two-flop synchronizer
  task automatic read_snapshot();
    logic [1:0] seen = '0;

    @(posedge hclk);
    #1;
    snap_req = 1'b1;
    while (seen[1] !== 1'b1) begin
      @(posedge hclk);
      seen = {seen[0], snap_ack};
    end

    reads++;
    for (int number = 0; number < COUNTERS; number++) begin
      checks++;
      if (snap_data[32 * number +: 32] !== expected[number])
        fail($sformatf("snapshot %0d: %s reads %0d, expected %0d", reads, NAMES[number],
                       snap_data[32 * number +: 32], expected[number]));
    end

    #1;
    snap_req = 1'b0;
    while (seen[1] !== 1'b0) begin
      @(posedge hclk);
      seen = {seen[0], snap_ack};
    end
  endtask

  initial begin
    fork
      begin
        repeat ($urandom_range(3, 1)) @(posedge hclk);
        while (!stopping) begin
          read_snapshot();
          repeat ($urandom_range(READ_GAP)) @(posedge hclk);
        end
        reader_done = 1'b1;
      end
    join_none

    // The first reset is low from time 0 without an edge, and the inputs
    // stay at 0 as their own reset registers hold them, so only the clock
    // gates opened by reset can clear the counters. A snapshot request is
    // already waiting.
    @(posedge clk);
    #1;
    repeat (RESET_CYCLES)
      run_cycle(0);
    rst_n = 1'b1;

    run_traffic(CYCLES / 2);

    // second reset, inside a snapshot handshake and with the inputs still moving
    while (snap_req !== 1'b1)
      run_cycle($urandom_range(8));
    reads_before_reset = reads;
    core_reset($urandom_range(RESET_CYCLES + 4, RESET_CYCLES));

    run_traffic(CYCLES / 2);

    // last snapshot with the inputs at rest
    stopping = 1'b1;
    while (!reader_done)
      run_cycle(0);
    fork
      begin
        read_snapshot();
        final_done = 1'b1;
      end
    join_none
    while (!final_done)
      run_cycle(0);

    for (int number = 0; number < COUNTERS; number++) begin
      checks++;
      if (snap_data[32 * number +: 32] !== model[number])
        fail($sformatf("final: %s reads %0d, model %0d", NAMES[number], snap_data[32 * number +: 32],
                       model[number]));
    end

    // stimulus coverage
    for (int number = 0; number < COUNTERS; number++)
      for (int value = 0; value <= maximum(number); value++)
        if (hits[number][value] == 0)
          fail($sformatf("%s never took an increment of %0d", NAMES[number], value));
    if (reads_before_reset == 0 || reads == reads_before_reset)
      fail($sformatf("%0d snapshots before the second reset, %0d after", reads_before_reset,
                     reads - reads_before_reset));

    $display("OUTSIDE_LINE increments of 1, 2, 3: %0d, %0d, %0d cycles", hits[COUNT_OUTSIDE_LINE][1],
             hits[COUNT_OUTSIDE_LINE][2], hits[COUNT_OUTSIDE_LINE][3]);
    if (errors != 0) begin
      $display("STATUS UNIT FAIL: %0d errors in %0d cycles, %0d snapshots", errors, cycles, reads);
      $fatal(1, "status unit test failed");
    end
    $display("STATUS UNIT PASS: %0d cycles, %0d snapshots loaded, %0d read, %0d checks", cycles, loads, reads, checks);
    $finish;
  end

  initial begin
    #(2.0 * CORE_HALF_NS * (CYCLES + 10000));
    $display("STATUS UNIT FAIL: watchdog at cycle %0d, %0d snapshots", cycles, reads);
    $fatal(1, "status unit test hung");
  end

endmodule
