module xtalk_control #(
  parameter int LANES = mallet_pie_pkg::LANES
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           item_valid,
  output logic           item_ready,
  input  logic           item_header,
  input  logic           item_zero,
  input  logic           item_last,
  input  logic           item_epoch,
  input  logic [255:0]   item_data,
  input  logic [1023:0]  coef,
  input  logic           coef_pending,
  input  logic           coef_new_epoch,
  input  logic           coef_idle_ok,
  input  logic           drain_idle,
  output logic           coef_switch,
  output logic           res_valid,
  input  logic           res_ready,
  output logic           res_header,
  output logic           res_last,
  output logic [255:0]   res_data,
  output logic           idle
);

  localparam int CYCLES = (64 + LANES - 1) / LANES;
  localparam int STEP_BITS = $clog2(CYCLES);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(CYCLES - 1);

  // stages 0 to 3 are the lane registers, 4 holds the slot sums
  localparam int STAGES = 5;

  // product j = cycle x LANES + lane of a pixel, result r = j / 4
  function automatic int first_result(input int cycle);
    return cycle * LANES / 4;
  endfunction

  function automatic int phase(input int cycle);
    return cycle * LANES % 4;
  endfunction

  function automatic int slot_count();
    int most;
    int last;
    most = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      last = cycle * LANES + LANES - 1;
      if (last > 63) begin
        last = 63;
      end
      if (last / 4 - first_result(cycle) + 1 > most) begin
        most = last / 4 - first_result(cycle) + 1;
      end
    end
    return most;
  endfunction

  // slot of the previous cycle that holds the head of a split result
  function automatic int open_slot(input int cycle);
    return (cycle * LANES - 1) / 4 - first_result(cycle - 1);
  endfunction

  function automatic bit slot_carries(input int slot);
    bit carries;
    carries = 1'b0;
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      if (phase(cycle) != 0 && open_slot(cycle) == slot) begin
        carries = 1'b1;
      end
    end
    return carries;
  endfunction

  function automatic int result_cycle(input int result);
    return (4 * result + 3) / LANES;
  endfunction

  function automatic int result_slot(input int result);
    return result - first_result(result_cycle(result));
  endfunction

  // pixel cycles in which a lane takes count index q = 4c + s'
  function automatic int count_cycles(input int lane, input int index);
    int cycles;
    int number;
    cycles = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      number = cycle * LANES + lane;
      if (number < 64 && number / 16 * 4 + number % 4 == index) begin
        cycles = cycles | (1 << cycle);
      end
    end
    return cycles;
  endfunction

  // bank 4k + s' holds channels 2k and 2k + 1
  function automatic int count_offset(input int index);
    return 32 * (4 * (index / 8) + index % 4) + 16 * (index / 4 % 2);
  endfunction

  localparam int SLOTS = slot_count();

  logic advance;

  // input
  logic [STEP_BITS-1:0] step;
  logic                 pixel_item;
  logic                 epoch_match;
  logic                 header_wait;
  logic                 issue;
  logic                 coef_switch_q;

  assign pixel_item = !item_header && !item_zero;
  assign epoch_match = item_epoch == coef_new_epoch;
  assign header_wait = item_header && coef_pending && !coef_switch_q && epoch_match;
  assign issue = item_valid && advance && !header_wait;
  assign item_ready = issue && (!pixel_item || step == LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (issue && pixel_item) begin
      if (step == LAST_STEP) begin
        step <= '0;
      end else begin
        step <= step + 1'b1;
      end
    end
  end

  // One register is enough: a header leaves it when its token reaches
  // stage 4, and 256 pixels separate two headers.
  logic [63:0] header_q;
  logic        header_load;
  logic        header_clk;

  assign header_load = issue && item_header;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .scan_en(scan_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= item_data[63:0];
  end

  // operand select
  logic [CYCLES-1:0] step_hot;

  always_comb begin
    for (int index = 0; index < CYCLES; index++) begin
      step_hot[index] = step == STEP_BITS'(index);
    end
  end

  logic [LANES-1:0][15:0] lane_count;
  logic [LANES-1:0][15:0] lane_coef;

  for (genvar lane = 0; lane < LANES; lane++) begin : operand_gen
    logic [15:0][15:0]       count_term;
    logic [CYCLES-1:0][15:0] coef_term;

    for (genvar index = 0; index < 16; index++) begin : count_gen
      localparam int TAKEN = count_cycles(lane, index);

      if (TAKEN != 0) begin : used
        assign count_term[index] = |(step_hot & CYCLES'(TAKEN)) ? item_data[count_offset(index) +: 16] : '0;
      end else begin : unused
        assign count_term[index] = '0;
      end
    end

    for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : coef_gen
      localparam int NUMBER = cycle * LANES + lane;

      if (NUMBER < 64) begin : used
        assign coef_term[cycle] = step_hot[cycle] ? coef[16 * NUMBER +: 16] : '0;
      end else begin : unused
        assign coef_term[cycle] = '0;
      end
    end

    always_comb begin
      lane_count[lane] = '0;
      for (int index = 0; index < 16; index++) begin
        lane_count[lane] = lane_count[lane] | count_term[index];
      end
      lane_coef[lane] = '0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lane_coef[lane] = lane_coef[lane] | coef_term[cycle];
      end
    end
  end

  // item tags, one per stage
  logic [STAGES-1:0]                tag_valid;
  logic [STAGES-1:0]                tag_header;
  logic [STAGES-1:0]                tag_zero;
  logic [STAGES-1:0]                tag_last;
  logic [STAGES-1:0][STEP_BITS-1:0] tag_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (advance) begin
      tag_valid <= {tag_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_header <= {tag_header[STAGES-2:0], item_header};
      tag_zero <= {tag_zero[STAGES-2:0], item_zero};
      tag_last <= {tag_last[STAGES-2:0], item_last};
      tag_step <= {tag_step[STAGES-2:0], step};
    end
  end

  // lanes
  logic [LANES-1:0][15:0] product_low;
  logic [LANES-1:0][15:0] product_high;

  // |count x coef| < 2^31, so bit 32 of a product repeats bit 31
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       product_repeat;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    logic [32:0] product;

    xtalk_lane lane_unit (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (advance),
      .count   (lane_count[lane]),
      .coef    (lane_coef[lane]),
      .product (product)
    );

    assign product_low[lane] = product[15:0];
    assign product_high[lane] = product[31:16];
    assign product_repeat[lane] = product[32];
  end

  // Slot k of a pixel cycle collects result first_result + k. Its sum is kept
  // as a low half (weight 1, unsigned) and a high half (weight 2^16, signed)
  // of 18 bits each, so that no adder is wider than 18 bits.
  logic [3:0] phase_hot;

  always_comb begin
    phase_hot = '0;
    for (int index = 0; index < CYCLES; index++) begin
      if (tag_step[3] == STEP_BITS'(index)) begin
        phase_hot[phase(index)] = 1'b1;
      end
    end
  end

  logic [SLOTS-1:0][21:0] slot_top_q;
  logic [SLOTS-1:0][35:0] carry_term;
  logic [35:0]            carry_sum;

  always_comb begin
    carry_sum = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      carry_sum = carry_sum | carry_term[slot];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_gen
    logic [3:0][17:0] low_operand;
    logic [3:0][17:0] high_operand;
    logic [17:0]      high_sum;

    // bits 13:0 of the low half are kept only where a result continues
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]      low_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar position = 0; position < 4; position++) begin : position_gen
      logic [3:0][17:0] low_term;
      logic [3:0][17:0] high_term;

      for (genvar offset = 0; offset < 4; offset++) begin : phase_gen
        localparam int LANE = 4 * slot + position - offset;

        if (LANE >= 0 && LANE < LANES) begin : product_term
          assign low_term[offset] = phase_hot[offset] ? {2'b00, product_low[LANE]} : '0;
          assign high_term[offset] = phase_hot[offset] ? {{2{product_high[LANE][15]}}, product_high[LANE]} : '0;
        end else if (slot == 0 && position == 0 && offset != 0) begin : head_term
          assign low_term[offset] = phase_hot[offset] ? carry_sum[17:0] : '0;
          assign high_term[offset] = phase_hot[offset] ? carry_sum[35:18] : '0;
        end else begin : no_term
          assign low_term[offset] = '0;
          assign high_term[offset] = '0;
        end
      end

      assign low_operand[position] = low_term[0] | low_term[1] | low_term[2] | low_term[3];
      assign high_operand[position] = high_term[0] | high_term[1] | high_term[2] | high_term[3];
    end

    assign low_sum = low_operand[0] + low_operand[1] + low_operand[2] + low_operand[3];
    assign high_sum = high_operand[0] + high_operand[1] + high_operand[2] + high_operand[3];

    always_ff @(posedge clk) begin
      if (advance) begin
        slot_top_q[slot] <= {high_sum, low_sum[17:14]};
      end
    end

    if (slot_carries(slot)) begin : carried
      logic [13:0] low_rest_q;
      logic        pick;

      always_ff @(posedge clk) begin
        if (advance) begin
          low_rest_q <= low_sum[13:0];
        end
      end

      always_comb begin
        pick = 1'b0;
        for (int index = 1; index < CYCLES; index++) begin
          if (phase(index) != 0 && open_slot(index) == slot && tag_step[3] == STEP_BITS'(index)) begin
            pick = 1'b1;
          end
        end
      end

      assign carry_term[slot] = pick ? {slot_top_q[slot], low_rest_q} : '0;
    end else begin : kept
      assign carry_term[slot] = '0;
    end
  end

  // shift and saturation
  logic [SLOTS-1:0][15:0] saturated;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : saturate_gen
    logic [18:0] upper;

    assign upper = {slot_top_q[slot][21], slot_top_q[slot][21:4]} + {17'd0, slot_top_q[slot][3:2]};

    always_comb begin
      if (upper[18]) begin
        saturated[slot] = '0;
      end else if (|upper[17:14]) begin
        saturated[slot] = '1;
      end else begin
        saturated[slot] = {upper[13:0], slot_top_q[slot][1:0]};
      end
    end
  end

  // Results are written into res_data as they finish, so every stage 4 item
  // waits while res_data holds a result that is not yet taken.
  logic hold;
  logic complete;

  assign complete = tag_valid[4] && (tag_header[4] || tag_zero[4] || tag_step[4] == LAST_STEP);
  assign hold = tag_valid[4] && res_valid && !res_ready;
  assign advance = !hold;

  // one clock gate for the results that finish in each pixel cycle
  // Every pixel cycle finishes at least one result for any LANES of 4 or
  // more, so no gate is left without registers.
  logic [CYCLES-1:0] result_clk;

  for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : result_gate_gen
    logic result_load;

    assign result_load = advance && tag_valid[4] && (tag_header[4] || tag_zero[4] || tag_step[4] == STEP_BITS'(cycle));

    clock_gate u_result_gate (
      .clk(clk),
      .enable(result_load),
      .scan_en(scan_en),
      .gclk(result_clk[cycle])
    );
  end

  for (genvar result = 0; result < 16; result++) begin : result_gen
    localparam int DONE_CYCLE = result_cycle(result);
    localparam int SLOT = result_slot(result);

    logic [15:0] fill;
    logic [15:0] value_q;

    if (result < 4) begin : header_part
      assign fill = tag_header[4] ? header_q[16 * result +: 16] : '0;
    end else begin : zero_part
      assign fill = '0;
    end

    always_ff @(posedge result_clk[DONE_CYCLE]) begin
      if (tag_header[4] || tag_zero[4]) begin
        value_q <= fill;
      end else begin
        value_q <= saturated[SLOT];
      end
    end

    assign res_data[16 * result +: 16] = value_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (advance && complete) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && complete) begin
      res_header <= tag_header[4];
      res_last <= tag_last[4] && !tag_header[4];
    end
  end

  // coefficient switch
  // The waiting header goes ahead in the cycle after a switch, whatever
  // coef_pending shows then, and no second switch follows at once.
  logic pixel_in_lanes;

  assign pixel_in_lanes = |(tag_valid[3:0] & ~tag_header[3:0] & ~tag_zero[3:0]);
  assign coef_switch = coef_pending && !coef_switch_q && !pixel_in_lanes && step == '0
                       && (item_valid ? item_header && epoch_match : coef_idle_ok && drain_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_switch_q <= 1'b0;
    end else begin
      coef_switch_q <= coef_switch;
    end
  end

  assign idle = !(|tag_valid) && !res_valid && step == '0;

endmodule
