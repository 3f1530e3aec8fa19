`timescale 1ns / 1ps

module core_unit_tb;

  import mallet_pie_pkg::*;

  localparam real CORE_HALF_NS = 6.25;
  localparam real HCLK_HALF_NS = 10.0;
  localparam real HCLK_START_NS = 3.1;
  localparam int LINE_CYCLES = PIXELS * PIXEL_CYCLES + 1;
  localparam int LINE_BEATS = 1 + 4 * PIXELS;
  localparam int LINES = 10;
  localparam int SYNC_EVERY = 4;
  localparam int PERIOD = 1000;
  localparam int DELAY = 100;
  localparam int STALL_CYCLES = 8;
  localparam int STALL_PHASES = 24;
  localparam int REPORTED = 5;
  localparam int STATUS_POLLS = 200;
  localparam logic [11:0] REG_OVERRUN_COUNT = REG_COUNT + 12'(4 * COUNT_OVERRUNS);
  localparam logic [11:0] REG_SENT_COUNT = REG_COUNT + 12'(4 * COUNT_LINES_SENT);
  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_RUN_BUSY = 2;
  localparam int STATUS_SNAPSHOT_BUSY = 3;
  localparam int STATUS_CORE_RESET = 4;
  localparam int STATUS_LOCKED = 5;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [23:0] fe_sync_time = '0;
  logic fe_sync_valid = 1'b0;
  logic [95:0] fe_photon_time = '0;
  logic [3:0] fe_photon_valid = '0;
  logic [3:0] fe_laser_trig;
  logic [3:0] fe_det_gate;
  logic beam_pixel = 1'b0;
  logic beam_line = 1'b0;
  logic [63:0] img_data;
  logic img_valid;
  logic img_last;
  logic img_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;

  mallet_pie dut (
    .*,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // hclk edges stay at least 0.65 ns from every clk_core edge
  initial begin
    #(HCLK_START_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // interconnect: a default slave drives hready while no transfer to this
  // slave is in its data phase, during and after reset too
  logic slave_data_phase = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      slave_data_phase <= 1'b0;
    else if (ahb_hready === 1'b1)
      slave_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  assign ahb_hready = slave_data_phase ? ahb_hreadyout : 1'b1;

  // results
  longint cycle = 0;
  string case_name = "start-up";
  bit case_open = 1'b0;
  int case_errors = 0;
  int passed = 0;
  int failed = 0;

  function automatic void fail(string message);
    case_errors++;
    if (case_errors <= REPORTED)
      $display("FAIL %s: cycle %0d: %s", case_name, cycle, message);
  endfunction

  // errors outside a case, at start-up or in the configuration, count as a failed case
  function automatic void close_section();
    if (!case_open && case_errors != 0) begin
      failed++;
      $display("case %s: FAIL, %0d errors", case_name, case_errors);
    end
  endfunction

  function automatic void section(string name);
    close_section();
    case_name = name;
    case_errors = 0;
    case_open = 1'b0;
  endfunction

  function automatic void begin_case(string name);
    close_section();
    case_name = name;
    case_errors = 0;
    case_open = 1'b1;
  endfunction

  function automatic void end_case();
    if (case_errors == 0) begin
      passed++;
      $display("case %s: pass", case_name);
    end else begin
      failed++;
      $display("case %s: FAIL, %0d errors", case_name, case_errors);
    end
    section($sformatf("after %s", case_name));
  endfunction

  // core stimulus state
  typedef enum int {
    READY_HIGH,
    READY_PERIODIC,
    READY_STALLS
  } ready_mode_e;

  bit syncs_on = 1'b0;
  bit photons_on = 1'b0;
  int sync_countdown = 0;
  logic [23:0] sync_next = 24'h000100;
  logic [23:0] sync_last = '0;
  int beam_lines = 0;
  int beam_frame = -1;
  ready_mode_e ready_mode = READY_HIGH;
  int ready_low = 0;
  int ready_period = 1;
  longint ready_origin = 0;
  longint stall_start [$];
  int ready_low_cycles = 0;

  // stream state
  int beat = 0;
  int lines_received = 0;
  longint first_header = -1;
  bit held = 1'b0;
  logic [63:0] held_data;
  logic held_last;

  // phases of the single stalls, from the header: a span of two pixels in
  // mid-line and the last cycles before the next header
  function automatic int stall_offset(int index);
    if (index < STALL_PHASES / 2)
      return LINE_CYCLES / 2 + index;
    return LINE_CYCLES - STALL_PHASES / 2 + index - STALL_PHASES / 2;
  endfunction

  function automatic void check_header();
    logic [63:0] expected;
    expected = '0;
    expected[15:0] = 16'(lines_received);
    expected[40:32] = 9'(PIXELS);
    if (img_data[25] === 1'b1)
      fail($sformatf("line %0d: header %h carries OVERRUN", lines_received, img_data));
    else if (img_data !== expected)
      fail($sformatf("line %0d: header %h, expected %h", lines_received, img_data, expected));
    if (lines_received == 0) begin
      first_header = cycle;
      if (ready_mode == READY_STALLS)
        for (int index = 0; index < STALL_PHASES; index++)
          stall_start.push_back(cycle + longint'(index + 1) * LINE_CYCLES + stall_offset(index));
    end
  endfunction

  // a pixel takes one photon a cycle on every channel, all for source 0
  function automatic void check_pixel();
    int pixel;
    int channel;
    logic [63:0] expected;
    pixel = (beat - 1) / 4;
    channel = (beat - 1) % 4;
    expected = 64'(pixel == PIXELS - 1 ? PIXEL_CYCLES + 1 : PIXEL_CYCLES);
    if (img_data === '0)
      fail($sformatf("line %0d pixel %0d channel %0d sent as zeros", lines_received, pixel, channel));
    else if (img_data !== expected)
      fail($sformatf("line %0d pixel %0d channel %0d: %h, expected %h", lines_received, pixel, channel,
                     img_data, expected));
  endfunction

  function automatic void take_beat();
    if (beat == 0)
      check_header();
    else
      check_pixel();
    if (img_last === 1'b1 && beat != LINE_BEATS - 1)
      fail($sformatf("line %0d: img_last on beat %0d", lines_received, beat + 1));
    if (img_last !== 1'b1 && beat == LINE_BEATS - 1)
      fail($sformatf("line %0d: no img_last on beat %0d", lines_received, LINE_BEATS));
    if (img_last === 1'b1 || beat == LINE_BEATS - 1) begin
      lines_received++;
      beat = 0;
    end else begin
      beat++;
    end
  endfunction

  // the stream as the edge at the end of this cycle takes it
  function automatic void monitor();
    if (core_rst_n !== 1'b1) begin
      if (cycle > 3 && img_valid !== 1'b0)
        fail("img_valid high during core reset");
      beat = 0;
      held = 1'b0;
      return;
    end
    if ($isunknown({img_valid, img_last}))
      fail("img_valid or img_last unknown");
    if (held && (img_valid !== 1'b1 || img_data !== held_data || img_last !== held_last))
      fail("the stream changed a beat that was not taken");
    if (img_valid === 1'b1 && img_ready === 1'b1)
      take_beat();
    held = img_valid === 1'b1 && img_ready !== 1'b1;
    held_data = img_data;
    held_last = img_last;
  endfunction

  function automatic logic ready_in(longint at);
    case (ready_mode)
      READY_PERIODIC: return (at - ready_origin) % ready_period >= ready_low;
      READY_STALLS: begin
        foreach (stall_start[index])
          if (at >= stall_start[index] && at < stall_start[index] + STALL_CYCLES)
            return 1'b0;
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  // inputs for the next cycle
  always @(posedge clk_core) begin
    logic sync_now;
    logic pixel_now;
    logic line_now;
    logic [95:0] times;

    monitor();

    sync_now = 1'b0;
    if (syncs_on) begin
      if (sync_countdown == 0) begin
        sync_now = 1'b1;
        sync_last = sync_next;
        sync_next = sync_next + 24'(PERIOD);
        sync_countdown = SYNC_EVERY - 1;
      end else begin
        sync_countdown--;
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++)
      times[24 * channel +: 24] = sync_last + 24'(DELAY);

    // line markers every LINE_CYCLES, pixel markers every PIXEL_CYCLES within
    pixel_now = 1'b0;
    line_now = 1'b0;
    if (beam_frame < 0 && beam_lines > 0)
      beam_frame = 0;
    if (beam_frame >= 0) begin
      if (beam_frame == 0) begin
        line_now = 1'b1;
        beam_lines--;
      end else if (beam_frame % PIXEL_CYCLES == 0 && beam_frame < PIXELS * PIXEL_CYCLES) begin
        pixel_now = 1'b1;
      end
      beam_frame++;
      if (beam_frame == LINE_CYCLES)
        beam_frame = beam_lines > 0 ? 0 : -1;
    end

    fe_sync_valid <= sync_now;
    if (sync_now)
      fe_sync_time <= sync_last;
    fe_photon_valid <= photons_on ? 4'hf : 4'h0;
    fe_photon_time <= times;
    beam_line <= line_now;
    beam_pixel <= pixel_now;
    img_ready <= ready_in(cycle + 1);
    if (!ready_in(cycle + 1))
      ready_low_cycles++;
    cycle++;
  end

  // AHB master, every change 1 ns after an hclk edge
  typedef struct {
    bit error;
    bit malformed;
    bit timed_out;
    int waits;
    logic [31:0] read_data;
  } response_t;

  task automatic hclk_edges(int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  task automatic address_phase(bit write, logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  // the address phase driven now ends at the next edge with hready high;
  // hwdata is held until the data phase ends
  task automatic finish_transfer(logic [31:0] data, output response_t response);
    int guard;
    logic ready;
    logic resp;
    logic resp_before;

    response = '{default: 0};
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_hready !== 1'b1 && guard < 50);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    if (guard >= 50) begin
      response.timed_out = 1'b1;
      return;
    end

    resp_before = 1'b0;
    forever begin
      @(posedge hclk);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      response.read_data = ahb_hrdata;
      if ($isunknown({ready, resp})) begin
        response.malformed = 1'b1;
        break;
      end
      if (ready)
        break;
      if (resp_before)
        response.malformed = 1'b1;
      resp_before = resp;
      response.waits++;
      if (response.waits > 50) begin
        response.timed_out = 1'b1;
        break;
      end
    end
    #1;

    // ERROR takes two cycles, the first with hreadyout low; an OKAY wait has hresp low
    response.error = resp === 1'b1;
    if (response.error != resp_before)
      response.malformed = 1'b1;
  endtask

  function automatic string response_text(response_t response);
    if (response.timed_out)
      return "no response";
    if (response.malformed)
      return $sformatf("a malformed response after %0d waits", response.waits);
    return $sformatf("%s after %0d waits", response.error ? "ERROR" : "OKAY", response.waits);
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    response_t response;
    address_phase(1'b1, address);
    finish_transfer(data, response);
    if (response.timed_out || response.malformed || response.error || response.waits != 0)
      fail($sformatf("write %h to %h: %s", data, address, response_text(response)));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    response_t response;
    address_phase(1'b0, address);
    finish_transfer(32'h0, response);
    data = response.read_data;
    if (response.timed_out || response.malformed || response.error || response.waits != 0)
      fail($sformatf("read of %h: %s", address, response_text(response)));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic wait_status(int bit_index, logic value, string what);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    fail($sformatf("%s: STATUS %h after %0d reads", what, status, STATUS_POLLS));
  endtask

  // first transfer after hresetn
  localparam logic [11:0] PATTERN_ZERO = REG_PATTERN;
  localparam logic [31:0] OLD_VALUE = 32'h5a;
  localparam logic [31:0] NEW_VALUE = 32'hc3;
  localparam int RESET_HCLK = 6;

  // The held master presents its transfer from the fourth cycle of the reset,
  // after the slave has entered reset, until the bus takes it. Otherwise the
  // master drives IDLE through the reset and starts its transfer in the given
  // cycle after the rise.
  task automatic early_transfer(bit write, int start, bit held_through_reset);
    response_t response;
    logic [31:0] data;

    begin_case($sformatf("B%0d %s in cycle %0d after hresetn, %s", start, write ? "write" : "read", start,
                         !held_through_reset ? "IDLE during reset" :
                         start == 1 ? "transfer held through the reset" :
                         "a write of PATTERN[0] held through the reset, then IDLE"));
    reg_write(PATTERN_ZERO, OLD_VALUE);
    reg_expect(PATTERN_ZERO, OLD_VALUE, "before the reset");

    hresetn = 1'b0;
    if (held_through_reset) begin
      hclk_edges(3);
      address_phase(start == 1 ? write : 1'b1, (start == 1 && !write) ? REG_ID : PATTERN_ZERO);
      hclk_edges(RESET_HCLK - 3);
    end else begin
      hclk_edges(RESET_HCLK);
    end
    hresetn = 1'b1;
    // a master that broke the rule of IDLE during reset goes IDLE at the rise
    if (held_through_reset && start > 1) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
    if (!held_through_reset || start > 1) begin
      if (start > 1)
        hclk_edges(start - 1);
      address_phase(write, write ? PATTERN_ZERO : REG_ID);
    end
    finish_transfer(NEW_VALUE, response);
    $display("  %s: %s", case_name, response_text(response));

    if (response.timed_out || response.malformed)
      fail(response_text(response));
    else if (start <= 3 && response.waits == 0)
      fail("the data phase had no wait state, although it lies within four cycles of the rise");

    // the slave is awake well before this
    hclk_edges(8);
    reg_read(PATTERN_ZERO, data);
    if (write) begin
      if (!response.error && data !== NEW_VALUE)
        fail($sformatf("OKAY, but PATTERN[0] reads %h, expected %h", data, NEW_VALUE));
      if (response.error && data !== OLD_VALUE)
        fail($sformatf("ERROR, but PATTERN[0] reads %h, expected %h", data, OLD_VALUE));
    end else begin
      if (!response.error && response.read_data !== ID_VALUE)
        fail($sformatf("OKAY, but ID reads %h, expected %h", response.read_data, ID_VALUE));
      if (data !== OLD_VALUE)
        fail($sformatf("PATTERN[0] reads %h after a read, expected %h", data, OLD_VALUE));
    end
    end_case();
  endtask

  task automatic case_b();
    begin_case("B0 control, transfers long after hresetn");
    reg_write(PATTERN_ZERO, OLD_VALUE);
    reg_expect(PATTERN_ZERO, OLD_VALUE, "first write");
    reg_write(PATTERN_ZERO, NEW_VALUE);
    reg_expect(PATTERN_ZERO, NEW_VALUE, "second write");
    reg_expect(REG_ID, ID_VALUE, "ID");
    end_case();

    early_transfer(1'b1, 1, 1'b1);
    early_transfer(1'b0, 1, 1'b1);
    early_transfer(1'b0, 2, 1'b1);
    early_transfer(1'b0, 3, 1'b1);
    for (int start = 1; start <= 5; start++) begin
      early_transfer(1'b1, start, 1'b0);
      early_transfer(1'b0, start, 1'b0);
    end
  endtask

  // settings: window 0 of every channel spans the sequence, identity matrices
  task automatic configure();
    reg_write(REG_TRACK, 32'h0000_0002);
    for (int entry = 0; entry < 16; entry++)
      reg_write(REG_PATTERN + 12'(4 * entry), 32'h0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(REG_SKEW + 12'(4 * channel), 32'h0);
      for (int source = 0; source < SOURCES; source++)
        reg_write(REG_WINDOW + 12'(4 * (4 * channel + source)), source == 0 ? {16'(4 * PERIOD), 16'h0} : 32'h0);
      for (int source = 0; source < SOURCES; source++)
        for (int pair = 0; pair < 2; pair++)
          reg_write(REG_COEF + 12'(4 * (8 * channel + 2 * source + pair)),
                    {source == 2 * pair + 1 ? COEF_ONE : 16'h0, source == 2 * pair ? COEF_ONE : 16'h0});
    end
  endtask

  // core reset, commit, run and lock
  task automatic start_core();
    @(posedge clk_core);
    #1;
    core_rst_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #1;
    core_rst_n = 1'b1;
    hclk_edges(1);
    wait_status(STATUS_CORE_RESET, 1'b0, "core reset");
    reg_write(REG_COMMIT, 32'h1);
    wait_status(STATUS_COMMIT_BUSY, 1'b0, "commit");
    reg_write(REG_CTRL, 32'h1);
    wait_status(STATUS_RUN_BUSY, 1'b0, "run command");
    reg_expect(REG_CTRL, 32'h1, "run");
    wait_status(STATUS_LOCKED, 1'b1, "tracker lock");
  endtask

  task automatic run_lines(string name, int lines, ready_mode_e mode, int low = 0, int period = 1);
    logic [31:0] overruns;
    logic [31:0] sent;
    longint limit;

    begin_case(name);
    start_core();

    @(posedge clk_core);
    #1;
    lines_received = 0;
    first_header = -1;
    stall_start.delete();
    ready_low = low;
    ready_period = period;
    ready_origin = cycle + 1;
    ready_mode = mode;
    ready_low_cycles = 0;
    beam_lines = lines + 1;
    limit = cycle + longint'(lines + 3) * LINE_CYCLES;

    while (lines_received < lines && cycle < limit)
      @(posedge clk_core);
    hclk_edges(1);
    ready_mode = READY_HIGH;
    if (lines_received < lines)
      fail($sformatf("%0d lines received, expected %0d", lines_received, lines));
    if (mode == READY_STALLS && stall_start.size() != STALL_PHASES)
      fail("the stalls were never placed");

    reg_write(REG_SNAPSHOT, 32'h1);
    wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, "snapshot");
    reg_read(REG_OVERRUN_COUNT, overruns);
    reg_read(REG_SENT_COUNT, sent);
    if (overruns !== 32'd0)
      fail($sformatf("LINE_OVERRUNS reads %0d", overruns));
    if (sent !== 32'(lines_received))
      fail($sformatf("LINES_SENT reads %0d, %0d lines received", sent, lines_received));
    $display("  %s: %0d lines, first header in cycle %0d, img_ready low in %0d cycles, LINE_OVERRUNS %0d, LINES_SENT %0d",
             name, lines_received, first_header, ready_low_cycles, overruns, sent);

    // the open line is left to the next core reset
    while (beam_lines > 0 || beam_frame >= 0)
      @(posedge clk_core);
    end_case();
  endtask

  initial begin
    hclk_edges(RESET_HCLK);
    hresetn = 1'b1;
    @(posedge clk_core);
    #1;
    core_rst_n = 1'b1;
    syncs_on = 1'b1;
    photons_on = 1'b1;
    hclk_edges(8);

    case_b();

    section("configuration");
    configure();

    run_lines("A0 control, img_ready high", LINES, READY_HIGH);
    run_lines("A1 img_ready low 3 of every 12 cycles", LINES, READY_PERIODIC, 3, 12);
    run_lines("A2 img_ready low 4 of every 16 cycles", LINES, READY_PERIODIC, 4, 16);
    run_lines($sformatf("A3 one stall of %0d cycles a line at %0d phases", STALL_CYCLES, STALL_PHASES),
              STALL_PHASES + 2, READY_STALLS);
    run_lines("A4 img_ready low 12 then high 36", LINES, READY_PERIODIC, 12, 48);

    close_section();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("core unit test failed");
    $finish;
  end

  initial begin
    #(2.0 * CORE_HALF_NS * 200000);
    $display("FAIL watchdog in case %s at cycle %0d", case_name, cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "core unit test hung");
  end

endmodule
