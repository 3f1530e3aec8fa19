module accum_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic write_select_n;
  logic read_select_n;
  logic write_clk;
  logic read_clk;

  // port 0 only writes, so its read data is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // scan shifts random patterns through the address registers
  assign write_select_n = ~(wr_en & ~test_mode);
  assign read_select_n = ~(rd_en & ~test_mode);

  // The macro draws its clock power at every edge of each port's clock,
  // selected or not, so each port's clock is gated to the cycles that need
  // it. Port 0's clock also runs in every read cycle, so that the read
  // port's check for a write to the same word sees port 0's state of that
  // cycle. Test mode holds both gates open, as the ports are deselected.
  clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_en | rd_en),
    .scan_en(test_mode),
    .gclk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(rd_en),
    .scan_en(test_mode),
    .gclk(read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(write_clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(wr_addr),
    .din0(wr_data),
    .dout0(write_port_data),
    .clk1(read_clk),
    .csb1(read_select_n),
    .addr1(rd_addr),
    .dout1(rd_data)
  );

endmodule
