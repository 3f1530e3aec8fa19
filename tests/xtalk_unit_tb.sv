module xtalk_unit_tb #(
  parameter int LANES = 8
);

  import mallet_pie_model_pkg::*;

  localparam int PIXEL_CYCLES = (64 + LANES - 1) / LANES;

  typedef struct {
    bit header;
    bit zero;
    bit last;
    bit epoch;
    bit [255:0] data;
    bit [1023:0] coef_used;
  } item_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic item_valid = 1'b0;
  logic item_ready;
  logic item_header = 1'b0;
  logic item_zero = 1'b0;
  logic item_last = 1'b0;
  logic item_epoch = 1'b0;
  logic [255:0] item_data = '0;
  logic [1023:0] coef;
  logic coef_pending = 1'b0;
  logic coef_new_epoch = 1'b0;
  logic coef_idle_ok = 1'b0;
  logic drain_idle = 1'b1;
  logic coef_switch;
  logic res_valid;
  logic res_ready = 1'b1;
  logic res_header;
  logic res_last;
  logic [255:0] res_data;
  logic idle;

  xtalk_control #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_header    (item_header),
    .item_zero      (item_zero),
    .item_last      (item_last),
    .item_epoch     (item_epoch),
    .item_data      (item_data),
    .coef           (coef),
    .coef_pending   (coef_pending),
    .coef_new_epoch (coef_new_epoch),
    .coef_idle_ok   (coef_idle_ok),
    .drain_idle     (drain_idle),
    .coef_switch    (coef_switch),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_header     (res_header),
    .res_last       (res_last),
    .res_data       (res_data),
    .idle           (idle)
  );

  always #(6.25ns) clk = ~clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  item_t items [$];
  item_t expected [$];
  bit [1023:0] coef_next;
  int ready_percent = 100;
  int gap_percent = 0;
  bit measure = 1'b0;
  longint last_pixel_cycle = -1;
  int interval_max = 0;
  int pixels_out = 0;
  int switches = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL lanes %0d cycle %0d: %s", LANES, cycle, message);
    end
  endfunction

  function automatic bit [1023:0] random_coef(int kind);
    bit [1023:0] bus;
    for (int i = 0; i < 64; i++) begin
      case (kind)
        0: bus[16 * i +: 16] = (i % 5 == 0) ? 16'h4000 : 16'h0000;
        1: bus[16 * i +: 16] = 16'($urandom);
        default: bus[16 * i +: 16] = (i % 3 == 0) ? 16'h7fff : 16'h8000;
      endcase
    end
    return bus;
  endfunction

  function automatic bit [255:0] random_counts(int kind);
    bit [255:0] bus;
    int unsigned pick;
    for (int i = 0; i < 16; i++) begin
      pick = $urandom_range(7, 0);
      case (kind == 0 ? pick : 7)
        0: bus[16 * i +: 16] = 16'd0;
        1: bus[16 * i +: 16] = 16'd65535;
        2: bus[16 * i +: 16] = 16'd32768;
        3: bus[16 * i +: 16] = 16'd32767;
        4: bus[16 * i +: 16] = 16'($urandom_range(65535, 32768));
        default: bus[16 * i +: 16] = 16'($urandom_range(4000, 0));
      endcase
    end
    return bus;
  endfunction

  // a line: header, pixels, some of them sent as zeros at the end
  task automatic queue_line(int pixels, int zeros, bit epoch, int line_number);
    item_t item;
    item.header = 1;
    item.zero = 0;
    item.last = 0;
    item.epoch = epoch;
    item.data = '0;
    item.coef_used = '0;
    item.data[15:0] = 16'(line_number);
    item.data[40:32] = 9'(pixels);
    item.data[63:48] = 16'(16'hbeef + line_number);
    items.push_back(item);
    for (int p = 0; p < pixels + zeros; p++) begin
      item.header = 0;
      item.zero = p >= pixels;
      item.last = p == pixels + zeros - 1;
      item.data = item.zero ? '0 : random_counts(p % 3);
      items.push_back(item);
    end
  endtask

  // item source: the next item waits until the current one moves
  always @(posedge clk) begin
    item_t next;
    cycle++;
    if (rst_n && item_valid && item_ready) begin
      next.header = item_header;
      next.zero = item_zero;
      next.last = item_last;
      next.epoch = item_epoch;
      next.data = item_data;
      next.coef_used = coef;
      expected.push_back(next);
      item_valid <= 1'b0;
    end
    if (rst_n && (!item_valid || item_ready) && items.size() > 0 &&
        (gap_percent == 0 || $urandom_range(99, 0) >= gap_percent)) begin
      next = items.pop_front();
      item_valid <= 1'b1;
      item_header <= next.header;
      item_zero <= next.zero;
      item_last <= next.last;
      item_epoch <= next.epoch;
      item_data <= next.data;
    end else if (!item_valid || item_ready) begin
      // The flags and data mean nothing while item_valid is low, so they take
      // random values. Stale flags of a header or zero pixel would hide a gate
      // that opens without an item.
      item_header <= 1'($urandom_range(1, 0));
      item_zero <= 1'($urandom_range(1, 0));
      item_last <= 1'($urandom_range(1, 0));
      item_epoch <= 1'($urandom_range(1, 0));
      item_data <= random_counts(0);
    end
    res_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // result registers between items, sampled between clock edges
  int gate_edges [PIXEL_CYCLES];
  int gate_opened [PIXEL_CYCLES];
  int empty_cycles = 0;
  int waiting_cycles = 0;
  bit sampled = 1'b0;
  bit stage4_item;
  bit result_waiting;
  logic [255:0] data_before;
  logic header_before;
  logic last_before;

  for (genvar index = 0; index < PIXEL_CYCLES; index++) begin : gate_count_gen
    always @(posedge dut.result_clk[index]) gate_edges[index]++;
  end

  always @(negedge clk) begin
    if (sampled && rst_n) begin
      if (!stage4_item) begin
        empty_cycles++;
        for (int gate = 0; gate < PIXEL_CYCLES; gate++)
          if (gate_edges[gate] != 0)
            check(0, $sformatf("result gate %0d opened with no item in stage 4", gate));
        check(res_data === data_before && res_header === header_before && res_last === last_before,
              $sformatf("results loaded with no item in stage 4: %h, before %h", res_data, data_before));
      end
      if (result_waiting) begin
        check(res_valid === 1'b1 && res_data === data_before && res_header === header_before &&
              res_last === last_before, "result changed while res_ready was low");
        if (!stage4_item)
          waiting_cycles++;
      end
    end
    for (int gate = 0; gate < PIXEL_CYCLES; gate++) begin
      gate_opened[gate] += gate_edges[gate];
      gate_edges[gate] = 0;
    end
    sampled = rst_n;

    // stage 4's valid tag has no port
    stage4_item = dut.tag_valid[4];
    result_waiting = res_valid === 1'b1 && !res_ready;
    data_before = res_data;
    header_before = res_header;
    last_before = res_last;
  end

  // results against the model, in order
  always @(posedge clk) begin
    item_t want;
    bit [255:0] value;
    if (rst_n && coef_switch === 1'b1) begin
      check(coef_pending, "coef_switch without coef_pending");
      check((item_valid && item_header && item_epoch == coef_new_epoch) || (coef_idle_ok && drain_idle),
            "coef_switch with neither a header of the new generation waiting nor an idle drain");
      coef <= coef_next;
      coef_pending <= 1'b0;
      switches++;
    end
    if (rst_n && res_valid === 1'b1 && res_ready) begin
      if (expected.size() == 0) begin
        check(0, "result with no item behind it");
      end else begin
        want = expected.pop_front();
        check(res_header === want.header, $sformatf("res_header %b, expected %b", res_header, want.header));
        check(res_last === want.last, $sformatf("res_last %b, expected %b", res_last, want.last));
        if (want.header)
          value = {192'h0, want.data[63:0]};
        else if (want.zero)
          value = '0;
        else
          value = correct_bus(want.coef_used, want.data);
        if (want.header)
          check(res_data[63:0] === value[63:0], $sformatf("header %h, expected %h", res_data[63:0], value[63:0]));
        else
          check(res_data === value, $sformatf("pixel %h, expected %h", res_data, value));
        if (!want.header) begin
          if (measure && last_pixel_cycle >= 0 && cycle - last_pixel_cycle > interval_max)
            interval_max = int'(cycle - last_pixel_cycle);
          last_pixel_cycle = want.last ? -1 : cycle;
          pixels_out++;
        end else begin
          last_pixel_cycle = -1;
        end
      end
    end
  end

  task automatic drain_items();
    int guard;
    guard = 0;
    while ((items.size() > 0 || expected.size() > 0 || idle !== 1'b1) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 20000, "items never drained");
  endtask

  initial begin
    bit [1023:0] first;
    bit epoch;
    void'($urandom(LANES * 17 + 3));
    first = random_coef(0);
    coef = first;
    coef_next = first;
    #(40ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // rate at full flow with identity-like and random coefficients
    measure = 1;
    queue_line(120, 0, 0, 1);
    drain_items();
    measure = 0;
    check(interval_max > 0 && interval_max <= PIXEL_CYCLES,
          $sformatf("longest pixel interval %0d cycles, allowed %0d", interval_max, PIXEL_CYCLES));
    $display("lanes %0d: longest interval between pixels %0d cycles, allowed %0d", LANES, interval_max,
             PIXEL_CYCLES);

    // new coefficients taken at the header of their generation
    coef_next = random_coef(1);
    coef_new_epoch <= 1'b1;
    coef_pending <= 1'b1;
    queue_line(40, 10, 0, 2);
    queue_line(60, 20, 1, 3);
    drain_items();
    check(switches == 1, $sformatf("%0d coefficient switches for one pending set", switches));

    // extreme coefficients through the idle path, then backpressure
    coef_next = random_coef(2);
    coef_new_epoch <= 1'b0;
    coef_pending <= 1'b1;
    drain_idle <= 1'b1;
    coef_idle_ok <= 1'b1;
    repeat (40) @(posedge clk);
    check(switches == 2, "no coefficient switch with an idle drain");
    coef_idle_ok <= 1'b0;
    ready_percent = 60;
    drain_idle <= 1'b0;
    queue_line(80, 5, 0, 4);
    drain_items();
    ready_percent = 100;
    repeat (10) @(posedge clk);

    // A header that waits for new coefficients leaves empty stages right
    // behind the last pixel of the line before, while that pixel's result
    // may wait on a stalled output. The matrices alternate between
    // identity-like and random.
    ready_percent = 50;
    epoch = 1'b0;
    for (int round = 0; round < 6; round++) begin
      coef_next = random_coef(round % 2);
      coef_new_epoch <= !epoch;
      coef_pending <= 1'b1;
      queue_line(6, 0, epoch, 10 + 2 * round);
      queue_line(6, 0, !epoch, 11 + 2 * round);
      drain_items();
      epoch = !epoch;
    end
    check(switches == 8, $sformatf("%0d coefficient switches for six pending sets at headers", switches - 2));

    // gaps between items under a stalled output
    gap_percent = 30;
    queue_line(60, 6, epoch, 30);
    drain_items();
    gap_percent = 0;
    ready_percent = 100;
    repeat (10) @(posedge clk);
    check(waiting_cycles > 0, "no cycle without an item in stage 4 while a result waited");
    for (int gate = 0; gate < PIXEL_CYCLES; gate++)
      check(gate_opened[gate] > 0, $sformatf("result gate %0d never opened", gate));
    $display("lanes %0d: %0d cycles without an item in stage 4, %0d of them with a result waiting", LANES,
             empty_cycles, waiting_cycles);
    check(expected.size() == 0, "items without results");
    $display("lanes %0d: %0d pixels compared", LANES, pixels_out);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL lanes %0d: watchdog", LANES);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
