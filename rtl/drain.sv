module drain
  import mallet_pie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open_pulse,
  input  logic         open_half,
  input  logic         close_pulse,
  input  logic         close_half,
  input  logic [8:0]   close_pixels,
  input  logic [15:0]  close_line,
  input  logic [3:0]   close_pattern,
  input  logic         close_stopped,
  input  logic         close_epoch,
  output logic [7:0]   drain_req,
  output logic [71:0]  drain_addr,
  input  logic [7:0]   drain_grant,
  input  logic [7:0]   drain_data_valid,
  input  logic [255:0] drain_data,
  output logic         item_valid,
  input  logic         item_ready,
  output logic         item_header,
  output logic         item_zero,
  output logic         item_last,
  output logic         item_epoch,
  output logic [255:0] item_data,
  output logic         drain_idle,
  output logic         overrun
);

  // A closed line is taken at this age, so that its first read is granted
  // 8 cycles after close_pulse, after the last write of the line has landed.
  localparam logic [2:0] SETTLE_AGE = 3'd6;

  // half records
  logic [1:0]  held;
  logic [1:0]  killed;
  logic [2:0]  age [2];
  logic [8:0]  record_pixels [2];
  logic [15:0] record_line [2];
  logic [3:0]  record_pattern [2];
  logic [1:0]  record_stopped;
  logic [1:0]  record_epoch;
  logic        older;

  // line being read
  logic        reading_line;
  logic        header_pending;
  logic        dead;
  logic        active_half;
  logic [8:0]  pixels;
  logic [15:0] line_number;
  logic [3:0]  pattern_index;
  logic        stopped;
  logic        epoch;
  logic        overrun_flag;

  // pixel being read
  logic [7:0]        pixel;
  logic              pixel_zero;
  logic [BANKS-1:0]  read_pending;
  logic [BANKS-1:0]  word_ready;
  logic [255:0]      words;

  // item register
  logic         out_valid;
  logic         out_header;
  logic         out_zero;
  logic         out_last;
  logic         out_epoch;
  logic [255:0] out_words;

  logic        record_ready;
  logic        item_move;
  logic        header_move;
  logic        out_free;
  logic        header_load;
  logic        pixel_complete;
  logic        move;
  logic        take;
  logic        take_killed;
  logic        last_data;
  logic        unread;
  logic        reading;
  logic        kill_active;
  logic        kill_record;
  logic        kill;
  logic        next_zero;
  logic [63:0] header_beat;

  // line selection; older names a held record whenever one is held
  assign record_ready = held[older] & (age[older] == SETTLE_AGE);

  // handshakes
  assign item_move = out_valid & item_ready;
  assign header_move = item_move & out_header;
  assign out_free = ~out_valid | item_move;

  // The next pixel is read while the item register holds the one before, so
  // that the reads of a line run one pixel ahead of the item stream. A line
  // is taken as soon as the last pixel of the one before has left the
  // buffer, so that its first pixel is read while that pixel is sent.
  assign header_load = header_pending & out_free;
  assign pixel_complete = reading_line & (pixel_zero | (&word_ready));
  assign move = pixel_complete & ~header_pending & out_free;

  // A read granted for a dropped pixel returns at the latest at the edge that
  // can take the next line, and the take clears word_ready, so no stale word
  // is counted for the new line.
  assign take = record_ready & ~reading_line;

  // overrun
  assign last_data = ({1'b0, pixel} + 9'd1) == pixels;
  assign unread = |(read_pending & ~drain_grant);
  assign reading = reading_line & ~dead & ~pixel_zero & ~(last_data & ~unread);
  assign kill_active = open_pulse & reading & (open_half == active_half);
  assign kill_record = open_pulse & held[open_half] & ~killed[open_half];
  assign kill = kill_active | kill_record;
  assign take_killed = killed[older] | (kill_record & (open_half == older));
  assign next_zero = pixel_zero | dead | last_data | kill_active;

  // half records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      killed <= '0;
      age[0] <= '0;
      age[1] <= '0;
      older <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (close_pulse && close_half == h[0]) begin
          held[h] <= 1'b1;
          killed[h] <= 1'b0;
          age[h] <= '0;
        end else begin
          if (take && older == h[0])
            held[h] <= 1'b0;
          if (kill_record && open_half == h[0])
            killed[h] <= 1'b1;
          if (age[h] != SETTLE_AGE)
            age[h] <= age[h] + 3'd1;
        end
      end

      if (close_pulse)
        older <= (held[~close_half] && !(take && older != close_half)) ? ~close_half : close_half;
      else if (take)
        older <= ~older;
    end
  end

  // one clock gate a half record
  for (genvar h = 0; h < 2; h++) begin : record_gen
    logic        record_load;
    logic        record_clk;
    logic [8:0]  pixels_q;
    logic [15:0] line_q;
    logic [3:0]  pattern_q;
    logic        stopped_q;
    logic        epoch_q;

    assign record_load = close_pulse && close_half == h[0];

    clock_gate u_record_gate (
      .clk(clk),
      .enable(record_load),
      .scan_en(scan_en),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      pixels_q <= close_pixels;
      line_q <= close_line;
      pattern_q <= close_pattern;
      stopped_q <= close_stopped;
      epoch_q <= close_epoch;
    end

    assign record_pixels[h] = pixels_q;
    assign record_line[h] = line_q;
    assign record_pattern[h] = pattern_q;
    assign record_stopped[h] = stopped_q;
    assign record_epoch[h] = epoch_q;
  end

  // line being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      dead <= 1'b0;
      epoch <= 1'b0;
      overrun_flag <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= kill;

      if (header_move)
        overrun_flag <= kill;
      else if (kill)
        overrun_flag <= 1'b1;

      if (take) begin
        header_pending <= 1'b1;
        dead <= take_killed;
        epoch <= record_epoch[older];
      end else begin
        if (header_load)
          header_pending <= 1'b0;
        if (kill_active)
          dead <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      active_half <= older;
      pixels <= record_pixels[older];
      line_number <= record_line[older];
      pattern_index <= record_pattern[older];
      stopped <= record_stopped[older];
    end
  end

  // pixel being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_line <= 1'b0;
      pixel <= '0;
      pixel_zero <= 1'b0;
      read_pending <= '0;
      word_ready <= '0;
    end else begin
      if (take) begin
        reading_line <= 1'b1;
        pixel <= '0;
        pixel_zero <= take_killed;
        read_pending <= take_killed ? '0 : '1;
        word_ready <= '0;
      end else if (move) begin
        if (&pixel)
          reading_line <= 1'b0;
        pixel <= pixel + 8'd1;
        pixel_zero <= next_zero;
        read_pending <= next_zero ? '0 : '1;
        word_ready <= '0;
      end else if (kill_active) begin
        pixel_zero <= pixel_zero | unread;
        read_pending <= '0;
        word_ready <= word_ready | drain_data_valid;
      end else begin
        read_pending <= read_pending & ~drain_grant;
        word_ready <= word_ready | drain_data_valid;
      end
    end
  end

  // one clock gate a bank word
  for (genvar b = 0; b < BANKS; b++) begin : word_gen
    logic        word_clk;
    logic [31:0] word_q;

    clock_gate u_word_gate (
      .clk(clk),
      .enable(drain_data_valid[b]),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= drain_data[32*b +: 32];
    end

    assign words[32*b +: 32] = word_q;
  end

  // item register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_header <= 1'b0;
      out_zero <= 1'b0;
      out_last <= 1'b0;
      out_epoch <= 1'b0;
    end else if (header_load) begin
      out_valid <= 1'b1;
      out_header <= 1'b1;
      out_zero <= 1'b0;
      out_last <= 1'b0;
      out_epoch <= epoch;
    end else if (move) begin
      out_valid <= 1'b1;
      out_header <= 1'b0;
      out_zero <= pixel_zero;
      out_last <= &pixel;
      out_epoch <= epoch;
    end else if (item_move) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move && !pixel_zero)
      out_words <= words;
  end

  // reads
  assign drain_req = read_pending;
  assign drain_addr = {BANKS{active_half, pixel}};

  // items
  assign header_beat = {23'd0, pixels, 5'd0, stopped, overrun_flag, ~pixels[8], 4'd0, pattern_index, line_number};

  assign item_valid = out_valid;
  assign item_header = out_header;
  assign item_zero = out_zero;
  assign item_last = out_last;
  assign item_epoch = out_epoch;
  assign item_data = {out_words[255:64], out_header ? header_beat : out_words[63:0]};

  assign drain_idle = ~reading_line & ~header_pending & ~out_valid & ~(|held);

endmodule
