module accum_bank #(
  // the bank number only names the instance for placement
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_init,
  input  logic [8:0]  req_addr,
  input  logic [1:0]  req_inc,
  input  logic        drain_req,
  input  logic [8:0]  drain_addr,
  output logic        drain_grant,
  output logic        drain_data_valid,
  output logic [31:0] drain_data,
  output logic        busy
);

  // update in cycle 8
  logic        update8_valid;
  logic        update8_read;
  logic        update8_init;
  logic [8:0]  update8_addr;
  logic [1:0]  update8_inc;
  logic        drain8_read;

  // update in cycle 9
  logic        update9_valid;
  logic [8:0]  update9_addr;
  logic [1:0]  update9_inc;
  logic        drain9_read;
  logic [31:0] read_data;
  logic        take_write;
  logic        take_written1;
  logic        take_written2;
  logic        take_read;

  // write register, cycle 10
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  // writes behind the write register, not yet seen by the read of cycle 8
  logic        written1_valid;
  logic [8:0]  written1_addr;
  logic [31:0] written1_data;
  logic [31:0] written2_data;

  logic        read_issue;
  logic        read_enable;
  logic [8:0]  read_addr;
  logic [31:0] sram_data;
  logic        match_write;
  logic        match_written1;
  logic        match_written2;
  logic [31:0] old_data;
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [31:0] new_data;

  // cycle 7: read issue
  // An update that matches a write in flight takes its data by forwarding in
  // cycle 9, so it leaves port 1 free for the drain.
  assign read_issue = req_valid & ~req_init
                    & ~(update8_valid & (update8_addr == req_addr))
                    & ~(update9_valid & (update9_addr == req_addr))
                    & ~(write_valid & (write_addr == req_addr));
  assign drain_grant = drain_req & ~read_issue;
  assign read_enable = read_issue | drain_req;
  assign read_addr = read_issue ? req_addr : drain_addr;

  accum_sram u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .wr_en(write_valid),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(read_enable),
    .rd_addr(read_addr),
    .rd_data(sram_data)
  );

  // cycle 8: choose the source of the old count
  // Each write that cycle 9 can forward from is one stage earlier in cycle 8,
  // so the address compares are made here and only the registered choice
  // enters the loop of cycle 9.
  assign match_write = update9_valid & (update9_addr == update8_addr);
  assign match_written1 = write_valid & (write_addr == update8_addr);
  assign match_written2 = written1_valid & (written1_addr == update8_addr);

  // cycle 9: forward the newest write in flight
  assign old_data = ({32{take_write}} & write_data)
                  | ({32{take_written1}} & written1_data)
                  | ({32{take_written2}} & written2_data)
                  | ({32{take_read}} & read_data);

  // cycle 9: increment with saturation
  assign low_sum = {1'b0, old_data[15:0]} + {16'd0, update9_inc[0]};
  assign high_sum = {1'b0, old_data[31:16]} + {16'd0, update9_inc[1]};
  assign new_data[15:0] = low_sum[16] ? 16'hffff : low_sum[15:0];
  assign new_data[31:16] = high_sum[16] ? 16'hffff : high_sum[15:0];

  // valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update8_valid <= 1'b0;
      update8_read <= 1'b0;
      drain8_read <= 1'b0;
      update9_valid <= 1'b0;
      drain9_read <= 1'b0;
      write_valid <= 1'b0;
      written1_valid <= 1'b0;
    end else begin
      update8_valid <= req_valid;
      update8_read <= read_issue;
      drain8_read <= drain_grant;
      update9_valid <= update8_valid;
      drain9_read <= drain8_read;
      write_valid <= update9_valid;
      written1_valid <= write_valid;
    end
  end

  // data
  always_ff @(posedge clk) begin
    update8_init <= req_init;
    update8_addr <= req_addr;
    update8_inc <= req_inc;

    update9_addr <= update8_addr;
    update9_inc <= update8_inc;
    take_write <= ~update8_init & match_write;
    take_written1 <= ~update8_init & ~match_write & match_written1;
    take_written2 <= ~update8_init & ~match_write & ~match_written1 & match_written2;
    take_read <= ~update8_init & ~match_write & ~match_written1 & ~match_written2;

    write_addr <= update9_addr;
    write_data <= new_data;

    written1_addr <= write_addr;
    written1_data <= write_data;
    written2_data <= written1_data;
  end

  // read register, clocked only in cycles that read
  logic read_load;
  logic read_clk;

  assign read_load = update8_read | drain8_read;

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

  assign drain_data_valid = drain9_read;
  assign drain_data = read_data;
  assign busy = req_valid | update8_valid | update9_valid | write_valid;

endmodule
