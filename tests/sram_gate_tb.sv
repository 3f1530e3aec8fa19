`timescale 1ns / 1ps

module sram_gate_tb;

  localparam real HALF_NS = 6.25;
  localparam int WORDS = 512;
  localparam int RANDOM_CYCLES = 4000;
  localparam int TEST_CYCLES = 500;
  localparam int REPORTED = 10;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data;

  accum_sram dut (.*);

  always #(HALF_NS) clk = ~clk;

  logic [31:0] memory [WORDS];
  logic [31:0] expected = 'x;
  int write_edges = 0;
  int read_edges = 0;
  int errors = 0;
  int cycles = 0;
  int collisions = 0;

  always @(posedge dut.u_macro.clk0) write_edges++;
  always @(posedge dut.u_macro.clk1) read_edges++;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED)
      $display("FAIL: cycle %0d, test_mode %b: %s", cycles, test_mode, message);
  endfunction

  // one clock cycle with the inputs set before its rising edge
  task automatic run_cycle(bit write, bit read, logic [8:0] write_address,
                           logic [8:0] read_address, logic [31:0] data);
    wr_en = write;
    rd_en = read;
    wr_addr = write_address;
    rd_addr = read_address;
    wr_data = data;

    // macro clocks
    @(posedge clk);
    #1;
    if (write_edges != (test_mode ? 1 : int'(write | read)))
      fail($sformatf("port 0 clock rose %0d times, wr_en %b rd_en %b", write_edges, write, read));
    if (read_edges != (test_mode ? 1 : int'(read)))
      fail($sformatf("port 1 clock rose %0d times, rd_en %b", read_edges, read));
    write_edges = 0;
    read_edges = 0;

    // reference memory, read before write; a read of the word written in the same cycle is unknown
    @(negedge clk);
    #1;
    if (!test_mode) begin
      if (read) begin
        expected = memory[read_address];
        if (write && write_address == read_address) begin
          expected = 'x;
          collisions++;
        end
      end
      if (write)
        memory[write_address] = data;
    end
    if (rd_data !== expected)
      fail($sformatf("rd_data %h, expected %h", rd_data, expected));

    // events seen by the macro
    if (sram_events_pkg::writes.size() != (test_mode ? 0 : int'(write)))
      fail($sformatf("%0d writes, wr_en %b", sram_events_pkg::writes.size(), write));
    else if (sram_events_pkg::writes.size() == 1 &&
             (sram_events_pkg::writes[0].address != write_address || sram_events_pkg::writes[0].data !== data))
      fail($sformatf("write of %h at %0d, expected %h at %0d", sram_events_pkg::writes[0].data,
                     sram_events_pkg::writes[0].address, data, write_address));
    if (sram_events_pkg::reads.size() != (test_mode ? 0 : int'(read)))
      fail($sformatf("%0d reads, rd_en %b", sram_events_pkg::reads.size(), read));
    else if (sram_events_pkg::reads.size() == 1 &&
             (sram_events_pkg::reads[0].port != 1 || sram_events_pkg::reads[0].address != read_address))
      fail($sformatf("read on port %0d at %0d, expected port 1 at %0d", sram_events_pkg::reads[0].port,
                     sram_events_pkg::reads[0].address, read_address));
    sram_events_pkg::writes.delete();
    sram_events_pkg::reads.delete();
    cycles++;
  endtask

  // half the addresses from the first eight words, so that reads meet recent writes
  function automatic logic [8:0] pick_address();
    return $urandom_range(1) ? 9'($urandom_range(7)) : 9'($urandom_range(WORDS - 1));
  endfunction

  initial begin
    repeat (2) @(negedge clk);
    #1;
    write_edges = 0;
    read_edges = 0;

    // fill
    for (int address = 0; address < WORDS; address++)
      run_cycle(1'b1, 1'b0, 9'(address), '0, $urandom);

    // random traffic
    repeat (RANDOM_CYCLES)
      run_cycle(1'($urandom_range(1)), 1'($urandom_range(1)), pick_address(), pick_address(), $urandom);

    // test mode
    test_mode = 1'b1;
    repeat (TEST_CYCLES)
      run_cycle(1'($urandom_range(1)), 1'($urandom_range(1)), pick_address(), pick_address(), $urandom);
    test_mode = 1'b0;

    // read back
    for (int address = 0; address < WORDS; address++)
      run_cycle(1'b0, 1'b1, '0, 9'(address), '0);

    if (errors != 0) begin
      $display("SRAM GATE FAIL: %0d errors in %0d cycles", errors, cycles);
      $fatal(1, "sram gate test failed");
    end
    $display("SRAM GATE PASS: %0d cycles, %0d in test mode, %0d same-word reads", cycles, TEST_CYCLES, collisions);
    $finish;
  end

endmodule
