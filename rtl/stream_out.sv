module stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic         res_header,
  input  logic         res_last,
  input  logic [255:0] res_data,
  output logic [63:0]  img_data,
  output logic         img_valid,
  output logic         img_last,
  input  logic         img_ready,
  output logic         header_sent
);

  // four pixels besides the output beat, a power of two so that the indexes wrap
  // In a cycle model four take a stall of up to 14 cycles at six cycles a pixel
  // without stopping the correction, which has no cycle to spare at the minimum
  // line spacing.
  localparam int DEPTH = 4;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int USED_BITS = $clog2(DEPTH + 1);

  // item FIFO
  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0]        entry_header;
  logic [DEPTH-1:0]        entry_last;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [USED_BITS-1:0]    used;
  logic                    push;
  logic                    pop;

  assign res_ready = used != USED_BITS'(DEPTH);
  assign push = res_valid && res_ready;

  // one clock gate an entry
  for (genvar index = 0; index < DEPTH; index++) begin : entry_gen
    logic         entry_load;
    logic         entry_clk;
    logic [255:0] data_q;
    logic         header_q;
    logic         last_q;

    assign entry_load = push && write_index == INDEX_BITS'(index);

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= res_data;
      header_q <= res_header;
      last_q <= res_last;
    end

    assign entry_data[index] = data_q;
    assign entry_header[index] = header_q;
    assign entry_last[index] = last_q;
  end

  // beat select
  logic [1:0]   beat;
  logic [255:0] head_data;
  logic         head_header;
  logic         head_last;
  logic         final_beat;
  logic         load;

  assign head_data = entry_data[read_index];
  assign head_header = entry_header[read_index];
  assign head_last = entry_last[read_index];
  assign final_beat = head_header || beat == 2'd3;
  assign load = (!img_valid || img_ready) && used != '0;
  assign pop = load && final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      used <= '0;
      beat <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        used <= used + 1'b1;
      end else if (pop && !push) begin
        used <= used - 1'b1;
      end
      if (pop) begin
        beat <= '0;
      end else if (load) begin
        beat <= beat + 1'b1;
      end
    end
  end

  // output register
  logic out_header;

  always_ff @(posedge clk) begin
    if (load) begin
      img_data <= head_data[64 * beat +: 64];
      out_header <= head_header;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      img_valid <= 1'b0;
      img_last <= 1'b0;
      header_sent <= 1'b0;
    end else begin
      if (!img_valid || img_ready) begin
        img_valid <= used != '0;
        img_last <= used != '0 && head_last && !head_header && beat == 2'd3;
      end
      header_sent <= img_valid && img_ready && out_header;
    end
  end

endmodule
