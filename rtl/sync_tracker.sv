module sync_tracker
  import mallet_pie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] fe_sync_time,
  input  logic        fe_sync_valid,
  input  logic        run,
  input  logic [2:0]  avg_log2,
  input  logic [3:0]  pattern_laser,
  input  logic [3:0]  pattern_gate,
  output logic [3:0]  fe_laser_trig,
  output logic [3:0]  fe_det_gate,
  output logic [23:0] sync_time_pin,
  output logic        sync_valid_pin,
  output logic [95:0] last_time,
  output logic [63:0] slot_offset,
  output logic [63:0] four_p,
  output logic [3:0]  locked,
  output logic        locked_level,
  output logic [1:0]  sync_missed,
  output logic        lock_lost
);

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_valid_pin <= 1'b0;
    end else begin
      sync_valid_pin <= fe_sync_valid;
    end
  end

  always_ff @(posedge clk) begin
    sync_time_pin <= fe_sync_time;
  end

  // tracker state
  logic [23:0] previous_time;
  logic [23:0] block_base;
  logic [7:0]  block_count;
  logic        block_started;
  logic        tracking;
  logic [1:0]  slot;
  logic [2:0]  block_log2;
  logic [13:0] period;
  logic [15:0] period_x3;
  logic [16:0] period_x5;
  logic [16:0] period_x7;

  // interval from the previous sync
  logic [23:0] interval;
  logic        interval_near;
  logic        interval_short;
  logic [16:0] interval_twice;
  logic        below_half;
  logic        below_one;
  logic        below_two;
  logic        below_three;

  assign interval = sync_time_pin - previous_time;
  assign interval_near = interval[23:16] == '0;
  assign interval_short = interval[23:14] == '0;
  assign interval_twice = {interval[15:0], 1'b0};

  // rounding, with every bound doubled so that half periods stay whole
  assign below_half = interval_near && (interval_twice < {3'b000, period});
  assign below_one = interval_near && (interval_twice < {1'b0, period_x3});
  assign below_two = interval_near && (interval_twice < period_x5);
  assign below_three = interval_near && (interval_twice < period_x7);

  // block average
  // The block's sum is the time from block_base, which moves on by every
  // interval that the block leaves out, so one subtraction gives the sum.
  logic [21:0] span;
  logic [21:0] average;
  logic [13:0] period_new;
  logic [15:0] period_new_x3;
  logic [16:0] period_new_x5;
  logic [16:0] period_new_x7;
  logic [7:0]  count_increment;
  logic        block_full;

  assign span = sync_time_pin[21:0] - block_base[21:0];
  assign average = span >> block_log2;
  assign period_new = (average[21:14] != '0) ? 14'h3fff : average[13:0];
  assign period_new_x3 = {2'b00, period_new} + {1'b0, period_new, 1'b0};
  assign period_new_x5 = {3'b000, period_new} + {1'b0, period_new, 2'b00};
  assign period_new_x7 = {period_new, 3'b000} - {3'b000, period_new};
  assign count_increment = block_count + 8'd1;
  assign block_full = count_increment >= (8'd1 << block_log2);

  // next state
  logic        tracking_next;
  logic        started_next;
  logic [1:0]  slot_next;
  logic [7:0]  count_next;
  logic [23:0] base_next;
  logic        renew;
  logic [1:0]  missed_next;
  logic        lost_next;
  logic        block_begin;

  always_comb begin
    tracking_next = tracking;
    started_next = block_started;
    slot_next = slot;
    count_next = block_count;
    base_next = block_base;
    renew = 1'b0;
    missed_next = 2'd0;
    lost_next = 1'b0;
    block_begin = 1'b0;

    if (sync_valid_pin) begin
      if (!block_started) begin
        started_next = 1'b1;
        slot_next = 2'd0;
        count_next = '0;
        base_next = sync_time_pin;
        block_begin = 1'b1;
      end else if (!tracking) begin
        if (interval_short) begin
          slot_next = slot + 2'd1;
          if (block_full) begin
            renew = 1'b1;
            tracking_next = 1'b1;
            count_next = '0;
            base_next = sync_time_pin;
          end else begin
            count_next = count_increment;
          end
        end else begin
          slot_next = 2'd0;
          count_next = '0;
          base_next = sync_time_pin;
          block_begin = 1'b1;
        end
      end else if (below_half || !below_three) begin
        tracking_next = 1'b0;
        started_next = 1'b0;
        slot_next = 2'd0;
        lost_next = 1'b1;
      end else if (below_one) begin
        slot_next = slot + 2'd1;
        if (block_full) begin
          renew = 1'b1;
          count_next = '0;
          base_next = sync_time_pin;
        end else begin
          count_next = count_increment;
        end
      end else if (below_two) begin
        slot_next = slot + 2'd2;
        missed_next = 2'd1;
        base_next = block_base + interval;
      end else begin
        slot_next = slot + 2'd3;
        missed_next = 2'd2;
        base_next = block_base + interval;
      end
    end
  end

  // slot offset of the sync
  // A block ends only on an interval of one period, so the slot that goes
  // with a new average is known before the interval is.
  logic [1:0]  slot_ahead;
  logic [15:0] offset_kept;
  logic [15:0] offset_renewed;
  logic [15:0] offset_next;
  logic [13:0] period_next;

  assign slot_ahead = slot + 2'd1;

  always_comb begin
    case (slot_next)
      2'd0:    offset_kept = '0;
      2'd1:    offset_kept = {2'b00, period};
      2'd2:    offset_kept = {1'b0, period, 1'b0};
      default: offset_kept = period_x3;
    endcase
  end

  always_comb begin
    case (slot_ahead)
      2'd0:    offset_renewed = '0;
      2'd1:    offset_renewed = {2'b00, period_new};
      2'd2:    offset_renewed = {1'b0, period_new, 1'b0};
      default: offset_renewed = period_new_x3;
    endcase
  end

  assign offset_next = renew ? offset_renewed : offset_kept;
  assign period_next = renew ? period_new : period;

  // state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      block_started <= 1'b0;
      slot <= '0;
      block_count <= '0;
      block_log2 <= 3'd4;
      sync_missed <= '0;
      lock_lost <= 1'b0;
    end else begin
      tracking <= tracking_next;
      block_started <= started_next;
      slot <= slot_next;
      block_count <= count_next;
      if (sync_valid_pin && (block_begin || renew)) begin
        block_log2 <= avg_log2;
      end
      sync_missed <= missed_next;
      lock_lost <= lost_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_valid_pin) begin
      previous_time <= sync_time_pin;
      block_base <= base_next;
    end
    if (renew) begin
      period <= period_new;
      period_x3 <= period_new_x3;
      period_x5 <= period_new_x5;
      period_x7 <= period_new_x7;
    end
  end

  assign locked_level = tracking;

  // channel copies
  // Each copy is placed beside its channel's windowing, so they must stay
  // separate registers in synthesis.
  always_ff @(posedge clk) begin
    if (sync_valid_pin) begin
      for (int c = 0; c < CHANNELS; c++) begin
        last_time[24*c +: 24] <= sync_time_pin;
        slot_offset[16*c +: 16] <= offset_next;
        four_p[16*c +: 16] <= {period_next, 2'b00};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= '0;
    end else begin
      locked <= {CHANNELS{tracking_next}};
    end
  end

  // capture of each slot, seen in cycle 2
  // The sync that loses lock is no capture. A capture that starts a block
  // while unlocked begins the sequence again, so that no prediction counts
  // cycles from before the block.
  logic [3:0] slot_seen;
  logic       seen_begin;
  logic       seen_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_seen <= '0;
      seen_begin <= 1'b0;
      seen_lost <= 1'b0;
    end else begin
      slot_seen <= (sync_valid_pin && !lost_next) ? (4'b0001 << slot_next) : 4'b0000;
      seen_begin <= sync_valid_pin && block_begin;
      seen_lost <= lost_next;
    end
  end

  // prediction
  // Cycles are counted modulo 256. A capture is seen two cycles late and the
  // trigger register adds one more, so the compare value is the capture
  // stamp plus the sequence length, less three.
  logic [7:0] stamp;
  logic [7:0] zero_stamp;
  logic [7:0] sequence_cycles;
  logic       zero_seen;
  logic       zero_old;
  logic       sequence_known;
  logic [3:0][7:0] fire_at;
  logic [3:0] armed;
  logic [7:0] span_cycles;
  logic [7:0] fire_stamp;
  logic       span_valid;
  logic       arm;
  logic       fire_now;
  logic [3:0] fire;
  logic [3:0] fired;
  logic [3:0] expire;
  logic [3:0] miss_seen;
  logic [3:0] missed_now;
  logic [3:0] miss_known;
  logic [3:0] late;
  logic [3:0] stand_in;
  logic [3:0] refire;
  logic [3:0][7:0] next_at;
  logic       rearm;
  logic       restart;

  assign restart = seen_lost || seen_begin;
  assign span_cycles = slot_seen[0] ? (stamp - zero_stamp) : sequence_cycles;
  assign fire_stamp = stamp + span_cycles - 8'd3;

  // zero_old marks a sequence too long for the stamps, which then predicts
  // nothing. It is set at 253 cycles, because a stand-in for a missed slot 0
  // can place the capture up to three cycles ahead of the stamp, and a span
  // of 253 to 255 is such a capture ahead of the stamp.
  assign span_valid = slot_seen[0] ? (zero_seen && !zero_old && !seen_begin && span_cycles <= 8'd252)
                                   : sequence_known;

  // a sequence under three cycles cannot be predicted in time, and one of
  // exactly three fires in the cycle in which its capture is seen
  assign arm = span_valid && (span_cycles >= 8'd3);
  assign fire_now = arm && (span_cycles == 8'd3);

  // missed syncs
  // A sync that a later capture shows missed counts as captured in its
  // predicted cycle. The miss is taken from the interval as soon as the next
  // sync is at the pins, a cycle ahead of its slot_seen, because with a sync
  // in every cycle the stand-in's next prediction is due in that cycle.
  // Usually the missed prediction has fired already, and the stand-in then
  // moves it on by one sequence; a miss seen before its prediction fires
  // waits for it. A fired prediction whose next one has passed can no longer
  // stand in, so it expires.
  always_comb begin
    missed_now = '0;
    if (missed_next != 2'd0) begin
      missed_now[slot + 2'd1] = 1'b1;
      if (missed_next == 2'd2) begin
        missed_now[slot + 2'd2] = 1'b1;
      end
    end
  end

  assign miss_known = (missed_now | miss_seen) & ~slot_seen;
  assign late = miss_known & fired;
  assign rearm = sequence_known && (sequence_cycles >= 8'd3);

  // a capture of slot k that is already seen replaces the older prediction
  for (genvar k = 0; k < 4; k++) begin : g_fire
    assign next_at[k] = fire_at[k] + sequence_cycles;
    assign fire[k] = slot_seen[k] ? fire_now :
                     ((armed[k] && (stamp == fire_at[k])) ||
                      (late[k] && rearm && (stamp == next_at[k])));
    assign expire[k] = fired[k] && !late[k] && (stamp == next_at[k]);
  end

  assign stand_in = late | (miss_known & fire);
  assign refire = late & fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
      zero_seen <= 1'b0;
      zero_old <= 1'b0;
      sequence_known <= 1'b0;
      armed <= '0;
    end else begin
      stamp <= stamp + 8'd1;
      if (seen_lost) begin
        zero_seen <= 1'b0;
        sequence_known <= 1'b0;
      end else if (slot_seen[0]) begin
        zero_seen <= 1'b1;
        sequence_known <= span_valid;
      end
      if (slot_seen[0] || stand_in[0]) begin
        zero_old <= 1'b0;
      end else if (stamp - zero_stamp == 8'd252) begin
        zero_old <= 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (slot_seen[k]) begin
          armed[k] <= arm && !fire_now;
        end else if (restart) begin
          armed[k] <= 1'b0;
        end else if (stand_in[k]) begin
          armed[k] <= rearm && !refire[k];
        end else if (fire[k]) begin
          armed[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fired <= '0;
      miss_seen <= '0;
    end else if (!tracking || restart) begin
      fired <= '0;
      miss_seen <= '0;
    end else begin
      fired <= ((((fired | fire) & ~stand_in) | refire) & ~expire & ~slot_seen) | (slot_seen & fire);
      miss_seen <= (miss_seen | missed_now) & ~stand_in & ~slot_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_seen[0]) begin
      zero_stamp <= stamp;
      sequence_cycles <= span_cycles;
    end else if (stand_in[0]) begin
      zero_stamp <= zero_stamp + sequence_cycles;
    end
    for (int k = 0; k < 4; k++) begin
      if (slot_seen[k]) begin
        fire_at[k] <= fire_stamp;
      end else if (stand_in[k]) begin
        fire_at[k] <= next_at[k];
      end
    end
  end

  // triggers and gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_laser_trig <= '0;
      fe_det_gate <= '0;
    end else begin
      fe_laser_trig <= fire & pattern_laser & {4{run & tracking}};
      fe_det_gate <= pattern_gate & {4{run}};
    end
  end

endmodule
