`timescale 1ns / 1ps

module tracker_unit_tb;

  import mallet_pie_pkg::*;

  localparam real CORE_HALF_NS = 6.25;
  localparam int RESET_CYCLES = 4;
  localparam int REPORTED = 3;
  localparam int LONGEST_PREDICTED = 252;
  localparam int SHORTEST_PREDICTED = 3;
  localparam int unsigned UNLOCKED_LIMIT = 16384;
  localparam logic [3:0] GATES = 4'b0110;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] fe_sync_time = '0;
  logic fe_sync_valid = 1'b0;
  logic run = 1'b0;
  logic [2:0] avg_log2 = DEFAULT_AVG_LOG2;
  logic [3:0] pattern_laser = 4'b1111;
  logic [3:0] pattern_gate = GATES;
  logic [3:0] fe_laser_trig;
  logic [3:0] fe_det_gate;
  logic [23:0] sync_time_pin;
  logic sync_valid_pin;
  logic [95:0] last_time;
  logic [63:0] slot_offset;
  logic [63:0] four_p;
  logic [3:0] locked;
  logic locked_level;
  logic [1:0] sync_missed;
  logic lock_lost;

  sync_tracker dut (.*);

  always #(CORE_HALF_NS) clk = ~clk;

  // model state, cleared for each case
  longint cycle;
  bit started;
  bit model_locked;
  int unsigned previous_time;
  int slot;
  int unsigned period;
  int unsigned block_count;
  longint unsigned block_sum;
  int unsigned block_log2;
  int zero_count;
  longint zero_last;
  longint zero_previous;
  longint active_from [4][$];
  longint target [4][$];
  bit listed;
  bit listed_at [4][longint];
  int model_losses;
  int unsigned sync_time;

  // inputs and model results of the last eight cycles
  bit run_at [8];
  bit locked_after [8];
  bit captured_at [8];
  bit lost_at [8];
  int missed_at [8];
  int unsigned period_after [8];

  string case_name;
  int mismatches;
  string first_mismatch;
  int expected_triggers;
  int passed = 0;
  int failed = 0;

  function automatic void mismatch(string message);
    mismatches++;
    if (mismatches == 1)
      first_mismatch = $sformatf("cycle %0d: %s", cycle, message);
    else if (mismatches <= REPORTED)
      $display("  %s cycle %0d: %s", case_name, cycle, message);
  endfunction

  // trigger model
  // Each capture of slot k places one prediction, or none, that is in effect
  // from three cycles after the capture until the next capture's takes over.
  function automatic bit predicted(int k, longint at);
    for (int i = active_from[k].size() - 1; i >= 0; i--)
      if (active_from[k][i] <= at)
        return target[k][i] == at;
    return 1'b0;
  endfunction

  function automatic void place_prediction(int k, longint at);
    active_from[k].push_back(cycle + 3);
    target[k].push_back(at);
    if (active_from[k].size() > 4) begin
      void'(active_from[k].pop_front());
      void'(target[k].pop_front());
    end
  endfunction

  function automatic void note_capture(int k);
    longint sequence_cycles;
    longint at = -1;

    if (k == 0) begin
      zero_previous = zero_last;
      zero_last = cycle;
      if (zero_count < 2)
        zero_count++;
    end
    if (zero_count == 2) begin
      sequence_cycles = zero_last - zero_previous;
      if (sequence_cycles >= SHORTEST_PREDICTED && sequence_cycles <= LONGEST_PREDICTED)
        at = cycle + sequence_cycles;
    end
    place_prediction(k, at);
  endfunction

  // a missed sync of a slot with a prediction is not modelled, so it fails a case
  // that does not list its own triggers
  function automatic void note_missed(int k);
    if (!listed && target[k].size() > 0 && target[k][target[k].size() - 1] >= 0)
      mismatch($sformatf("bench: a missed sync of slot %0d with a prediction is outside the model", k));
  endfunction

  // triggers listed by the case, in place of the model's
  function automatic void list_trigger(int k, longint at);
    listed = 1'b1;
    listed_at[k][at] = 1'b1;
  endfunction

  // a trigger every spacing cycles from first to last, the slot advancing by one each time
  function automatic void list_triggers(longint first, longint last, int spacing, int first_slot);
    for (longint at = first; at <= last; at += spacing)
      list_trigger(32'((first_slot + (at - first) / spacing) % 4), at);
  endfunction

  function automatic bit due(int k, longint at);
    if (listed)
      return listed_at[k].exists(at);
    return predicted(k, at);
  endfunction

  // period model
  function automatic int syncs_in(int unsigned interval);
    longint twice = 2 * longint'(interval);
    longint average = longint'(period);

    if (twice < average)
      return 0;
    if (twice < 3 * average)
      return 1;
    if (twice < 5 * average)
      return 2;
    if (twice < 7 * average)
      return 3;
    return 0;
  endfunction

  // a block started while unlocked voids every earlier capture
  function automatic void begin_block();
    started = 1'b1;
    slot = 0;
    block_sum = 0;
    block_count = 0;
    block_log2 = avg_log2;
    zero_count = 0;
    for (int k = 0; k < 4; k++)
      place_prediction(k, -1);
  endfunction

  function automatic void add_interval(int unsigned interval);
    block_sum += interval;
    block_count++;
    if (block_count == (1 << block_log2)) begin
      period = (block_sum >> block_log2) > 16383 ? 16383 : 32'(block_sum >> block_log2);
      model_locked = 1'b1;
      block_sum = 0;
      block_count = 0;
      block_log2 = avg_log2;
    end
  endfunction

  function automatic void model_sync(int unsigned time_value, int history);
    int unsigned interval;
    int n;

    interval = (time_value - previous_time) & 24'hffffff;
    previous_time = time_value;
    if (!started) begin
      begin_block();
    end else if (!model_locked) begin
      if (interval < UNLOCKED_LIMIT) begin
        slot = (slot + 1) % 4;
        add_interval(interval);
      end else begin
        begin_block();
      end
    end else begin
      n = syncs_in(interval);
      if (n == 0) begin
        model_locked = 1'b0;
        started = 1'b0;
        slot = 0;
        lost_at[history] = 1'b1;
        model_losses++;
        return;
      end
      if (n == 1) begin
        add_interval(interval);
      end else begin
        missed_at[history] = n - 1;
        for (int i = 1; i < n; i++)
          note_missed((slot + i) % 4);
      end
      slot = (slot + n) % 4;
    end
    note_capture(slot);
  endfunction

  // outputs of this cycle against the model as it stood two and three cycles before
  // A trigger takes the lock of the cycle before it, and locked_level follows a
  // capture two cycles late, so the trigger sees the lock three cycles back.
  function automatic void check_outputs();
    int one_back = 32'((cycle - 1) & 7);
    int two_back = 32'((cycle - 2) & 7);
    int three_back = 32'((cycle - 3) & 7);
    logic [3:0] trigger;

    for (int k = 0; k < 4; k++)
      trigger[k] = pattern_laser[k] && run_at[one_back] && locked_after[three_back] && due(k, cycle);
    expected_triggers += $countones(trigger);
    if (fe_laser_trig !== trigger)
      mismatch($sformatf("fe_laser_trig %b, expected %b", fe_laser_trig, trigger));
    if (fe_det_gate !== (run_at[one_back] ? GATES : 4'b0000))
      mismatch($sformatf("fe_det_gate %b with run %b in the cycle before", fe_det_gate, run_at[one_back]));
    if (locked_level !== locked_after[two_back] || locked !== {4{locked_after[two_back]}})
      mismatch($sformatf("locked_level %b, locked %b, expected %b", locked_level, locked, locked_after[two_back]));
    if (lock_lost !== lost_at[two_back])
      mismatch($sformatf("lock_lost %b, expected %b", lock_lost, lost_at[two_back]));
    if (sync_missed !== 2'(missed_at[two_back]))
      mismatch($sformatf("sync_missed %0d, expected %0d", sync_missed, missed_at[two_back]));
    if (captured_at[two_back] && locked_after[two_back])
      for (int c = 0; c < CHANNELS; c++)
        if (four_p[16 * c +: 16] !== {14'(period_after[two_back]), 2'b00})
          mismatch($sformatf("four_p copy %0d gives P = %0d, expected %0d", c, four_p[16 * c + 2 +: 14],
                             period_after[two_back]));
  endfunction

  // one clk_core cycle, from 1 ns after its rising edge
  task automatic step(bit valid, int unsigned time_value = 0);
    int history = 32'(cycle & 7);

    check_outputs();
    fe_sync_valid = valid;
    fe_sync_time = valid ? 24'(time_value) : 24'($urandom);
    run_at[history] = run;
    captured_at[history] = valid;
    lost_at[history] = 1'b0;
    missed_at[history] = 0;
    if (valid)
      model_sync(time_value & 24'hffffff, history);
    locked_after[history] = model_locked;
    period_after[history] = period;
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic idle(int count);
    repeat (count)
      step(1'b0);
  endtask

  // syncs with cycle spacings and intervals in units taken in turn
  task automatic syncs(int count, int spacing [$], int unsigned intervals [$]);
    for (int i = 0; i < count; i++) begin
      idle(spacing[i % spacing.size()] - 1);
      sync_time += intervals[i % intervals.size()];
      step(1'b1, sync_time);
    end
  endtask

  task automatic begin_case(string name, int unsigned first_time);
    case_name = name;
    mismatches = 0;
    expected_triggers = 0;
    rst_n = 1'b0;
    run = 1'b0;
    avg_log2 = DEFAULT_AVG_LOG2;
    fe_sync_valid = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    #1;
    rst_n = 1'b1;

    cycle = 0;
    started = 1'b0;
    model_locked = 1'b0;
    previous_time = 0;
    slot = 0;
    period = 0;
    block_count = 0;
    block_sum = 0;
    block_log2 = 0;
    zero_count = 0;
    zero_last = 0;
    zero_previous = 0;
    model_losses = 0;
    listed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      active_from[k].delete();
      target[k].delete();
      listed_at[k].delete();
    end
    run_at = '{default: 1'b0};
    locked_after = '{default: 1'b0};
    captured_at = '{default: 1'b0};
    lost_at = '{default: 1'b0};
    missed_at = '{default: 0};
    period_after = '{default: 0};
    sync_time = first_time - 1;
  endtask

  // the case's own expectations on the model, so that a case cannot pass on an empty check
  function automatic void expect_model(bit condition, string message);
    if (!condition)
      mismatch({"bench: ", message});
  endfunction

  task automatic end_case(int least_triggers, int most_triggers);
    idle(4);
    expect_model(expected_triggers >= least_triggers && expected_triggers <= most_triggers,
                 $sformatf("%0d triggers predicted, the case asks for %0d to %0d", expected_triggers,
                           least_triggers, most_triggers));
    if (mismatches == 0) begin
      passed++;
      $display("case %s: pass, %0d triggers in %0d cycles", case_name, expected_triggers, cycle);
    end else begin
      failed++;
      $display("FAIL case %s: %0d mismatches in %0d cycles, first in %s", case_name, mismatches, cycle,
               first_mismatch);
    end
  endtask

  // steady syncs
  task automatic steady_case(string name, int log2, int spacing [$], int unsigned interval, int count);
    begin_case(name, 24'hfff000);
    avg_log2 = 3'(log2);
    run = 1'b1;
    syncs(1, '{3}, '{1});
    syncs(count / 2, spacing, '{interval});
    run = 1'b0;
    idle(7);
    run = 1'b1;
    syncs(count / 2, spacing, '{interval});
    expect_model(period == interval && model_losses == 0, $sformatf("P %0d after steady syncs", period));
    end_case(count / 2, count);
  endtask

  // steady intervals with the cycle spacing drawn at random, so that sequences shorten and lengthen abruptly
  task automatic jittered_case(string name, int longest_spacing);
    begin_case(name, 24'hfffff0);
    void'($urandom(longest_spacing));
    avg_log2 = 3'd2;
    run = 1'b1;
    syncs(1, '{1}, '{1});
    repeat (600)
      syncs(1, '{$urandom_range(longest_spacing, 1)}, '{5000});
    expect_model(period == 5000 && model_losses == 0, $sformatf("P %0d", period));
    end_case(300, 600);
  endtask

  // AVG_LOG2 lowered from 6 to 3 inside a locked block, then a longer period
  task automatic average_change_case(int into, bit stopped);
    begin_case($sformatf("average_change_%0d%s", into, stopped ? "_stopped" : ""), 24'hff0000);
    avg_log2 = 3'd6;
    run = 1'b1;
    syncs(1, '{2}, '{1});
    syncs(128 + into, '{6}, '{6000});
    expect_model(model_locked && period == 6000 && block_count == into, "second block at 6,000");

    if (stopped)
      run = 1'b0;
    idle(2);
    avg_log2 = 3'd3;
    idle(3);
    syncs(2, '{1, 6}, '{6300});
    run = 1'b1;
    syncs(64 - into - 2, '{6}, '{6300});
    expect_model(period == (into * 6000 + (64 - into) * 6300) >> 6 && block_count == 0,
                 $sformatf("P %0d after the mixed block", period));
    syncs(40, '{6}, '{6300});
    expect_model(period == 6300 && model_losses == 0, $sformatf("P %0d after blocks of 8", period));
    end_case(120, 400);
  endtask

  // AVG_LOG2 raised from 3 to 6 inside a locked block
  task automatic average_raised_case();
    begin_case("average_raised", 24'h400000);
    avg_log2 = 3'd3;
    run = 1'b1;
    syncs(1, '{2}, '{1});
    syncs(21, '{6}, '{6000});
    expect_model(model_locked && period == 6000 && block_count == 5, "third block at 6,000");
    idle(3);
    avg_log2 = 3'd6;
    idle(2);
    syncs(3, '{1, 6}, '{6300});
    expect_model(period == (5 * 6000 + 3 * 6300) >> 3 && block_count == 0,
                 $sformatf("P %0d after the mixed block", period));
    syncs(70, '{6}, '{6300});
    expect_model(period == 6300 && model_losses == 0, $sformatf("P %0d after a block of 64", period));
    end_case(60, 100);
  endtask

  // AVG_LOG2 lowered from its reset value before the first block ends
  task automatic average_lowered_case(int into);
    begin_case($sformatf("average_lowered_%0d", into), 24'h001000);
    run = 1'b1;
    syncs(1, '{2}, '{1});
    syncs(into, '{6}, '{6000});
    idle(3);
    avg_log2 = 3'd3;
    idle(2);
    syncs(16 - into, '{1, 6}, '{6000});
    expect_model(model_locked && period == 6000, $sformatf("lock with P %0d after 16 intervals", period));
    syncs(24, '{6}, '{6000});
    end_case(10, 40);
  endtask

  // three slots in consecutive cycles and the fourth missed, never captured
  task automatic sequence_3_case(string name, int log2, int unsigned intervals [$]);
    begin_case(name, 24'h800000);
    avg_log2 = 3'(log2);
    run = 1'b1;
    syncs(1, '{1}, '{1});
    syncs(120, '{1}, intervals);
    expect_model(model_locked && period == 4000, $sformatf("P %0d", period));
    end_case(100, 120);
  endtask

  // sequences of 8 cycles, slot 0 missed where predicted for cycle 100 and the syncs after it early
  // The stand-in for the missed sync counts as a capture in cycle 100, after slot 0 is captured
  // again in cycle 99, so that capture spans -1 cycles and predicts nothing. Slot 3 is captured
  // in cycle 95, which replaces its trigger in cycle 98.
  task automatic missed_early_case();
    begin_case("missed_slot_0_early_syncs", 24'h7ff000);
    avg_log2 = 3'd0;
    run = 1'b1;
    list_triggers(36, 96, 2, 0);
    list_trigger(0, 100);
    list_trigger(1, 104);
    list_trigger(2, 105);
    list_trigger(3, 106);
    syncs(1, '{21}, '{1});
    syncs(36, '{2}, '{4000});
    syncs(3, '{1}, '{4000});
    syncs(1, '{1}, '{8000});
    syncs(3, '{1}, '{4000});
    expect_model(cycle == 100 && model_locked && period == 4000 && model_losses == 0,
                 "last sync, slot 0, in cycle 99");
    idle(540);
    end_case(35, 35);
  endtask

  // sequences of 240 cycles, slot 0 missed in cycle 740 and shown by slot 1 in cycle 800
  // The stand-in counts as a capture in cycle 740, so slot 0 captured in cycle 980 spans 240 cycles.
  task automatic missed_long_case();
    begin_case("missed_slot_0_sequence_240_cycles", 24'hff8000);
    avg_log2 = 3'd0;
    run = 1'b1;
    list_triggers(500, 2000, 60, 0);
    syncs(1, '{21}, '{1});
    syncs(11, '{60}, '{4000});
    syncs(1, '{120}, '{8000});
    syncs(16, '{60}, '{4000});
    expect_model(cycle == 1761 && model_locked && period == 4000 && model_losses == 0,
                 "last sync, slot 1, in cycle 1760");
    idle(600);
    end_case(26, 26);
  endtask

  // slots 0 and 1 in consecutive cycles: a sequence of 2 cycles predicts nothing
  task automatic sequence_2_case();
    begin_case("sequence_2_cycles", 24'h800000);
    avg_log2 = 3'd0;
    run = 1'b1;
    syncs(1, '{1}, '{1});
    syncs(80, '{1}, '{4000, 12000});
    expect_model(model_locked && period == 4000, $sformatf("P %0d", period));
    end_case(0, 0);
  endtask

  // lock lost by a short interval, then syncs of the same period again
  task automatic relock_case(string name, int log2, int loss_gap, int next_gap);
    begin_case(name, 24'hffa000);
    avg_log2 = 3'(log2);
    run = 1'b1;
    syncs(1, '{13}, '{1});
    syncs(57, '{12}, '{6000});
    syncs(1, '{loss_gap}, '{1800});
    syncs(1, '{next_gap}, '{4200});
    expect_model(cycle == 697 + loss_gap + next_gap && model_losses == 1 && !model_locked,
                 "unlocked after the loss");
    syncs(40, '{12}, '{6000});
    expect_model(model_locked && model_losses == 1, "relock");
    end_case(75, 90);
  endtask

  // a long unlocked stretch of intervals of 16,384 units or more, with every block restarted
  task automatic relock_long_case();
    int unsigned interval;

    begin_case("relock_after_long_intervals", 24'h000100);
    void'($urandom(341));
    avg_log2 = 3'd0;
    run = 1'b1;
    syncs(30, '{12}, '{6000});
    syncs(1, '{12}, '{30000});
    syncs(4, '{1, 2, 7, 40}, '{16384});
    while (cycle < 4000) begin
      case ($urandom_range(3))
        0: interval = 16384;
        1: interval = $urandom_range(65535, 16384);
        2: interval = $urandom_range(24'hffffff, 65536);
        default: interval = 24'hffffff;
      endcase
      syncs(1, '{$urandom_range(60, 1)}, '{interval});
    end
    syncs(2, '{30}, '{20000});
    expect_model(!model_locked && model_losses == 1 && slot == 0, "unlocked at slot 0");
    syncs(40, '{12}, '{6000});
    expect_model(model_locked && period == 6000, "relock");
    end_case(50, 60);
  endtask

  // sequences of 252 cycles and more, P = 16,000 units
  task automatic long_case(string name, int spacing [$], int sequences, int least_triggers, int most_triggers);
    begin_case(name, 24'hffff00);
    avg_log2 = 3'd0;
    run = 1'b1;
    syncs(1, '{1}, '{1});
    syncs(4 * sequences, spacing, '{16000});
    expect_model(model_locked && period == 16000, $sformatf("P %0d", period));
    end_case(least_triggers, most_triggers);
  endtask

  initial begin
    #1;

    steady_case("steady_4_cycles", 4, '{1}, 4000, 160);
    steady_case("steady_5_cycles", 5, '{1, 1, 1, 2}, 5000, 200);
    steady_case("steady_6_cycles", 7, '{2, 1, 2, 1}, 16383, 400);
    sequence_2_case();
    jittered_case("jittered_spacing_1_to_3", 3);
    jittered_case("jittered_spacing_1_to_80", 80);
    long_case("sequence_252_cycles", '{63}, 8, 24, 28);
    long_case("sequence_253_cycles", '{64, 63, 63, 63}, 8, 0, 0);
    long_case("sequence_6400_cycles", '{1600}, 4, 0, 0);

    average_change_case(20, 1'b0);
    average_change_case(31, 1'b1);
    average_change_case(40, 1'b0);
    average_change_case(27, 1'b1);
    average_raised_case();
    average_lowered_case(10);
    average_lowered_case(12);
    sequence_3_case("sequence_3_cycles_k0", 0, '{4000, 4000, 8000});
    sequence_3_case("sequence_3_cycles_k1", 1, '{4000, 4000, 8000});
    sequence_3_case("sequence_3_cycles_slot_2_missed", 0, '{4000, 8000, 4000});
    missed_early_case();
    missed_long_case();
    relock_case("relock_k0", 0, 2, 6);
    relock_case("relock_k1", 1, 2, 6);
    relock_case("relock_next_cycle", 0, 1, 1);
    relock_long_case();
    long_case("sequence_266_cycles", '{66, 67, 66, 67}, 8, 0, 0);
    long_case("sequence_3200_cycles", '{800}, 5, 0, 0);
    long_case("sequence_250_260_cycles", '{62, 62, 63, 63, 65, 65, 65, 65}, 6, 8, 12);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tracker unit test failed");
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL watchdog in case %s, cycle %0d", case_name, cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tracker unit test hung");
  end

endmodule
