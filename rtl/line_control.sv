module line_control
  import mallet_pie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beam_pixel,
  input  logic         beam_line,
  input  logic         run,
  input  logic [127:0] pattern,
  input  logic [3:0]   pattern_last,
  input  logic [127:0] cfg_pattern,
  input  logic [3:0]   cfg_pattern_last,
  input  logic         commit_armed,
  input  logic         cfg_epoch,
  output logic         marker_c1,
  output logic [3:0]   pattern_laser,
  output logic [3:0]   pattern_gate,
  output logic         tag_open,
  output logic [7:0]   tag_pixel,
  output logic         tag_half,
  output logic         tag_init,
  output logic         open_pulse,
  output logic         open_half,
  output logic         close_pulse,
  output logic         close_half,
  output logic [8:0]   close_pixels,
  output logic [15:0]  close_line,
  output logic [3:0]   close_pattern,
  output logic         close_stopped,
  output logic         close_epoch
);

  // pin registers
  // Run is sampled beside the markers, as for the photons, so that a marker
  // and a photon of one cycle see the same run state.
  logic line_pin;
  logic pixel_pin;
  logic run_pin;
  logic run_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pin <= 1'b0;
      pixel_pin <= 1'b0;
      run_pin <= 1'b0;
      run_before <= 1'b0;
    end else begin
      line_pin <= beam_line;
      pixel_pin <= beam_pixel;
      run_pin <= run;
      run_before <= run_pin;
    end
  end

  // cycle 1: marker events
  logic       line_open;
  logic [7:0] pixel;
  logic       half;
  logic       restart;
  logic       line_event;
  logic       pixel_event;
  logic       stop_event;
  logic       start_event;
  logic       last_pixel;

  assign line_event = line_pin & run_pin;
  assign pixel_event = pixel_pin & run_pin & ~line_pin & line_open;
  assign stop_event = ~run_pin & run_before;
  assign start_event = run_pin & ~run_before;
  assign last_pixel = pixel == 8'(PIXELS - 1);
  assign marker_c1 = line_event;

  // line state, registered at the end of cycle 1
  logic init1;
  logic open1;
  logic first1;
  logic close1;
  logic close_half1;
  logic stopped1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      pixel <= '0;
      half <= 1'b0;
      restart <= 1'b1;
      init1 <= 1'b0;
      open1 <= 1'b0;
      first1 <= 1'b0;
      close1 <= 1'b0;
      close_half1 <= 1'b0;
      stopped1 <= 1'b0;
    end else begin
      init1 <= 1'b0;
      open1 <= 1'b0;
      first1 <= 1'b0;
      close1 <= 1'b0;
      close_half1 <= half;
      stopped1 <= 1'b0;

      if (start_event) begin
        restart <= 1'b1;
      end

      if (line_event) begin
        line_open <= 1'b1;
        pixel <= '0;
        half <= ~half;
        restart <= 1'b0;
        init1 <= 1'b1;
        open1 <= 1'b1;
        first1 <= restart | start_event;
        close1 <= line_open;
      end else if (pixel_event) begin
        if (last_pixel) begin
          line_open <= 1'b0;
          close1 <= 1'b1;
        end else begin
          pixel <= pixel + 8'd1;
          init1 <= 1'b1;
        end
      end else if (stop_event && line_open) begin
        line_open <= 1'b0;
        close1 <= 1'b1;
        stopped1 <= 1'b1;
      end
    end
  end

  // cycle 2: pattern index of the new line
  // The index steps after the settings of a commit at this marker have
  // loaded, so it wraps at the new line's PATTERN_LAST.
  logic [3:0] pattern_index;
  logic [3:0] index_next;

  always_comb begin
    index_next = pattern_index;
    if (open1) begin
      if (first1 || pattern_index >= pattern_last) begin
        index_next = '0;
      end else begin
        index_next = pattern_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_index <= '0;
    end else begin
      pattern_index <= index_next;
    end
  end

  // cycle 1: pattern entry of the new line
  // The triggers and gates take the new entry straight from the marker, so
  // it is formed from state that is settled before the marker. A commit
  // that applies at this marker loads its held settings at the end of the
  // cycle, so while one is armed the entry comes from them.
  logic [127:0] table_open;
  logic [3:0]   last_open;
  logic [3:0]   index_open;
  logic [7:0]   entry_open;
  logic [7:0]   entry;
  logic [7:0]   line_entry;

  assign table_open = commit_armed ? cfg_pattern : pattern;
  assign last_open = commit_armed ? cfg_pattern_last : pattern_last;

  // index_next is the last line's index even while a marker of the cycle
  // before has not stepped pattern_index yet
  always_comb begin
    if (restart || start_event || index_next >= last_open) begin
      index_open = '0;
    end else begin
      index_open = index_next + 4'd1;
    end
  end

  assign entry_open = table_open[8*index_open +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (line_event) begin
      entry <= entry_open;
    end
  end

  assign line_entry = line_event ? entry_open : entry;
  assign pattern_laser = line_entry[3:0];
  assign pattern_gate = line_entry[7:4];

  // delay to cycle 5
  // Stage 1 is the line state itself and stages 2 to 4 follow it, so that
  // the last one is seen in cycle 5 beside the photons captured with the marker.
  logic [4:2]      open_d;
  logic [4:2][7:0] pixel_d;
  logic [4:2]      half_d;
  logic [4:2]      init_d;
  logic [4:2]      opened_d;
  logic [4:2]      first_d;
  logic [4:2]      closed_d;
  logic [4:2]      closing_d;
  logic [4:2]      stopped_d;
  logic [4:2][3:0] pattern_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_d <= '0;
      init_d <= '0;
      opened_d <= '0;
      closed_d <= '0;
    end else begin
      open_d[2] <= line_open;
      init_d[2] <= init1;
      opened_d[2] <= open1;
      closed_d[2] <= close1;
      for (int i = 3; i <= 4; i++) begin
        open_d[i] <= open_d[i-1];
        init_d[i] <= init_d[i-1];
        opened_d[i] <= opened_d[i-1];
        closed_d[i] <= closed_d[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pixel_d[2] <= pixel;
    half_d[2] <= half;
    first_d[2] <= first1;
    closing_d[2] <= close_half1;
    stopped_d[2] <= stopped1;
    pattern_d[2] <= pattern_index;
    for (int i = 3; i <= 4; i++) begin
      pixel_d[i] <= pixel_d[i-1];
      half_d[i] <= half_d[i-1];
      first_d[i] <= first_d[i-1];
      closing_d[i] <= closing_d[i-1];
      stopped_d[i] <= stopped_d[i-1];
      pattern_d[i] <= pattern_d[i-1];
    end
  end

  // pixels initialized by the closing line
  // Stage 4 still holds the state before the close when the close enters it.
  always_ff @(posedge clk) begin
    if (closed_d[3]) begin
      close_pixels <= {1'b0, pixel_d[4]} + 9'd1;
    end
  end

  // cycle 5 outputs
  assign tag_open = open_d[4];
  assign tag_pixel = pixel_d[4];
  assign tag_half = half_d[4];
  assign tag_init = init_d[4];
  assign open_pulse = opened_d[4];
  assign open_half = half_d[4];
  assign close_pulse = closed_d[4];
  assign close_half = closing_d[4];
  assign close_pattern = pattern_d[4];
  assign close_stopped = stopped_d[4];

  // record of the open line, written as its open passes cycle 5
  logic [15:0] line_number;
  logic        line_epoch;

  always_ff @(posedge clk) begin
    if (opened_d[4]) begin
      line_number <= first_d[4] ? 16'd0 : line_number + 16'd1;
      line_epoch <= cfg_epoch;
    end
  end

  assign close_line = line_number;
  assign close_epoch = line_epoch;

endmodule
