--- a/tb/mallet_pie_model_pkg.sv
+++ b/tb/mallet_pie_model_pkg.sv
@@ -211,10 +211,16 @@
     longint slot0_last;
     int slot0_seen;
     longint predicted_cycle [4];
+    longint slot_sequence [4];
+    longint held_cycle [4];
+    longint held_until [4];
+    bit sequence_known [4];
     bit missed_pending [4];
     bit from_missed [4];
     int unsigned missed_runs [3];
     int unsigned missed_of_slot [4];
+    int unsigned missed_ahead;
+    int unsigned sequence_changed;
 
     function new();
       reset();
@@ -234,12 +240,18 @@
         slot_seen[k] = 0;
         last_slot_cycle[k] = 0;
         predicted_cycle[k] = -1;
+        slot_sequence[k] = 0;
+        held_cycle[k] = -1;
+        held_until[k] = -1;
+        sequence_known[k] = 0;
         missed_pending[k] = 0;
         from_missed[k] = 0;
         missed_of_slot[k] = 0;
       end
       foreach (missed_runs[n])
         missed_runs[n] = 0;
+      missed_ahead = 0;
+      sequence_changed = 0;
       slot0_previous = 0;
       slot0_last = 0;
       slot0_seen = 0;
@@ -346,7 +358,13 @@
         missed_pending[k] = 1;
     endfunction
 
+    // A capture predicts its next one a slot-0 sequence later, with the sequence as it stands
+    // at the capture. A missed sync's stand-in keeps the sequence of the capture it replaces.
     function void note_capture(int k, longint cycle, bit missed);
+      if (!missed) begin
+        held_cycle[k] = (slot_seen[k] && sequence_known[k]) ? last_slot_cycle[k] + slot_sequence[k] : -1;
+        held_until[k] = cycle + 2;
+      end
       last_slot_cycle[k] = cycle;
       slot_seen[k] = 1;
       missed_pending[k] = 0;
@@ -357,24 +375,41 @@
         if (slot0_seen < 2)
           slot0_seen++;
       end
+      if (!missed || !sequence_known[k]) begin
+        slot_sequence[k] = slot0_last - slot0_previous;
+        sequence_known[k] = slot0_seen >= 2;
+      end
     endfunction
 
     // predicted cycles as they pass, before this cycle's capture
     function void advance(longint cycle);
       for (int k = 0; k < 4; k++) begin
-        if (!predicted(k, cycle))
+        if (!prediction_due(k, cycle))
           continue;
+        if (slot_sequence[k] != slot0_last - slot0_previous)
+          sequence_changed++;
         predicted_cycle[k] = cycle;
-        if (missed_pending[k])
+        if (missed_pending[k]) begin
+          missed_ahead++;
           note_capture(k, cycle, 1);
+        end
       end
     endfunction
 
+    // next sync of slot k as the last capture predicts it
+    function bit prediction_due(int k, longint cycle);
+      if (!slot_seen[k] || !sequence_known[k])
+        return 0;
+      return cycle == last_slot_cycle[k] + slot_sequence[k];
+    endfunction
+
     // laser k is predicted to fire in this cycle
+    // The earlier prediction still decides the two cycles after a capture, because the tracker
+    // sees the capture two cycles late.
     function bit predicted(int k, longint cycle);
-      if (!slot_seen[k] || slot0_seen < 2)
-        return 0;
-      return cycle == last_slot_cycle[k] + (slot0_last - slot0_previous);
+      if (cycle <= held_until[k])
+        return cycle == held_cycle[k];
+      return prediction_due(k, cycle);
     endfunction
   endclass
 
@@ -441,6 +476,8 @@
     settings active;
     settings waiting;
     bit commit_pending;
+    bit commit_uncertain;
+    bit apply_uncertain;
     bit run;
     tracker_model tracker;
     bit line_open;
@@ -448,6 +485,9 @@
     int unsigned pixel;
     int unsigned line_number;
     int unsigned pattern_index;
+    bit [7:0] line_entry;
+    bit [7:0] output_entry;
+    bit locked_before;
     line_record current;
     line_record closed_lines [$];
     bit [31:0] counters [COUNTERS];
@@ -461,6 +501,8 @@
     longint phase [4];
     bit opened;
     bit closed;
+    bit applied_at_marker;
+    bit wrapped;
 
     function new();
       active = new();
@@ -473,6 +515,8 @@
       active.set_defaults();
       waiting = null;
       commit_pending = 0;
+      commit_uncertain = 0;
+      apply_uncertain = 0;
       run = 0;
       tracker.reset();
       line_open = 0;
@@ -480,6 +524,9 @@
       pixel = 0;
       line_number = 0;
       pattern_index = 0;
+      line_entry = 8'h00;
+      output_entry = 8'h00;
+      locked_before = 0;
       current = null;
       closed_lines.delete();
       foreach (counters[n])
@@ -496,6 +543,7 @@
         active = waiting.copy();
       waiting = null;
       commit_pending = 0;
+      commit_uncertain = 0;
       last_change = cycle;
     endfunction
 
@@ -503,10 +551,39 @@
     function void request_commit(settings requested);
       waiting = requested.copy();
       commit_pending = 1;
+      commit_uncertain = 0;
+      if (!run)
+        apply_commit();
+    endfunction
+
+    // a commit the core may have accepted; a line marker until it is confirmed
+    // applies it only when the bench says so
+    function void offer_commit(settings requested);
+      waiting = requested.copy();
+      commit_uncertain = 1;
+    endfunction
+
+    function void confirm_commit();
+      if (!commit_uncertain)
+        return;
+      commit_uncertain = 0;
+      commit_pending = 1;
       if (!run)
         apply_commit();
     endfunction
 
+    // entry of the line that a marker would open now, with or without the waiting commit
+    function bit [7:0] next_entry(bit with_commit);
+      settings table_source;
+      int unsigned index;
+      table_source = (with_commit && waiting != null) ? waiting : active;
+      if (first_line)
+        index = 0;
+      else
+        index = (pattern_index >= table_source.pattern_last) ? 0 : pattern_index + 1;
+      return table_source.pattern[index];
+    endfunction
+
     function void set_run(bit value);
       if (value && !run) begin
         run = 1;
@@ -522,14 +599,17 @@
     endfunction
 
     function void open_line();
+      wrapped = 0;
       if (first_line) begin
         line_number = 0;
         pattern_index = 0;
         first_line = 0;
       end else begin
         line_number = (line_number + 1) & 16'hffff;
-        pattern_index = (pattern_index >= active.pattern_last) ? 0 : pattern_index + 1;
+        wrapped = pattern_index >= active.pattern_last;
+        pattern_index = wrapped ? 0 : pattern_index + 1;
       end
+      line_entry = active.pattern[pattern_index];
       current = new();
       current.line_number = line_number;
       current.pattern_index = pattern_index;
@@ -589,6 +669,9 @@
       cycle++;
       opened = 0;
       closed = 0;
+      applied_at_marker = 0;
+      output_entry = line_entry;
+      locked_before = tracker.locked;
       was_locked = tracker.locked;
       tracker.advance(cycle);
       if (sync_valid)
@@ -598,8 +681,10 @@
 
       if (run) begin
         if (beam_line) begin
-          if (commit_pending)
+          if (commit_pending || (commit_uncertain && apply_uncertain)) begin
             apply_commit();
+            applied_at_marker = 1;
+          end
           if (line_open)
             close_line(0);
           open_line();
@@ -612,6 +697,7 @@
           end
         end
       end
+      apply_uncertain = 0;
       for (int c = 0; c < 4; c++) begin
         source[c] = -1;
         phase[c] = -1;
@@ -664,17 +750,19 @@
       return 0;
     endfunction
 
+    // outputs of the cycle after the last step: the line entry from two markers' cycles on,
+    // run and lock as they were in the last cycle
     function bit [3:0] expected_gate();
-      return run ? active.pattern[pattern_index][7:4] : 4'h0;
+      return run ? output_entry[7:4] : 4'h0;
     endfunction
 
     function bit [3:0] expected_trigger(longint at_cycle);
       bit [3:0] value;
       value = 4'h0;
-      if (!run || !tracker.locked)
+      if (!run || !locked_before)
         return value;
       for (int k = 0; k < 4; k++)
-        value[k] = active.pattern[pattern_index][k] && tracker.predicted(k, at_cycle);
+        value[k] = output_entry[k] && tracker.predicted(k, at_cycle);
       return value;
     endfunction
   endclass
--- a/tb/mallet_pie_tb.sv
+++ b/tb/mallet_pie_tb.sv
@@ -57,6 +57,28 @@
     longint last_write;
   } latency_record_t;
 
+  // pins of one clk_core edge, kept until the model can take that cycle
+  typedef struct {
+    longint cycle;
+    bit in_reset;
+    bit sync_valid;
+    int unsigned sync_time;
+    bit [3:0] photon_valid;
+    int unsigned photon_time [4];
+    bit pixel_marker;
+    bit line_marker;
+    logic [3:0] trigger;
+    logic [3:0] gate;
+    bit checked;
+  } edge_sample_t;
+
+  // a marker that met a commit whose acceptance the bench cannot time
+  typedef struct {
+    longint marker_cycle;
+    longint commit_cycle;
+    bit applied;
+  } commit_case_t;
+
   localparam int STATUS_COMMIT_BUSY = 0;
   localparam int STATUS_COMMIT_NEEDED = 1;
   localparam int STATUS_RUN_BUSY = 2;
@@ -234,11 +256,42 @@
   longint photons_lost = 0;
   longint open_cycle_of [int unsigned];
   int lines_opened = 0;
+  longint last_open_cycle = -100;
   int high_counts = 0;
   int saturated_counts = 0;
-  bit check_front_end = 1'b1;
   int missed_pulses [4] = '{default: 0};
 
+  // the run state and a commit's acceptance have no pin, so the model learns them from the
+  // outputs: a run change from the gates of the next cycle, a commit at a marker from the
+  // gates two cycles after it, each within the bounds of the specification
+  edge_sample_t samples [$];
+  bit run_command = 1'b0;
+  bit run_target = 1'b0;
+  longint run_deadline = -1;
+  longint run_written_cycle = -1;
+  longint run_changes [$];
+  longint commit_confirm = -1;
+  longint commit_written_cycle = -1;
+  commit_case_t commit_cases [$];
+  int unresolved_commits = 0;
+  int pins_checked = 0;
+  bit lines_may_drop = 1'b0;
+  int lines_dropped = 0;
+  int dropped_at_check = 0;
+  int closed_at_check = 0;
+  longint previous_header_cycle = -1;
+  longint previous_last_cycle = -1;
+  int ready_low_in_line = 0;
+  int previous_ready_low = 0;
+
+  // The drain takes a line only once the line before it has been read, and that line's last
+  // beat reaches the pins at most this many cycles later, plus the cycles img_ready was low.
+  // The bench's own bound, since the specification gives no output latency.
+  localparam int DRAIN_LAG = 64;
+  localparam int CLOSE_CYCLES = 12;
+  int triggers_near_marker [4] = '{default: 0};
+  int wraps_with_commit = 0;
+
   bit measure_latency = 1'b0;
   bit last_write_half = 1'b0;
   longint writes_seen = 0;
@@ -335,7 +388,10 @@
     latency_record_t record;
     line_record closed;
     if (model.opened) begin
-      open_cycle_of[model.line_number] = cycle;
+      open_cycle_of[model.line_number] = model.cycle;
+      last_open_cycle = model.cycle;
+      if (model.applied_at_marker && model.wrapped)
+        wraps_with_commit++;
       lines_opened++;
     end
     if (model.closed) begin
@@ -348,7 +404,7 @@
       end
     end
     if (model.closed && model.run && measure_latency) begin
-      record.close_cycle = cycle;
+      record.close_cycle = model.cycle;
       record.half = last_write_half;
       record.last_write = -1;
       latency_open.push_back(record);
@@ -357,7 +413,7 @@
 
   function automatic void check_directed();
     directed_photon_t entry;
-    while (directed_cycle.size() > 0 && directed_cycle[0] <= cycle) begin
+    while (directed_cycle.size() > 0 && directed_cycle[0] <= model.cycle) begin
       entry = directed_sent.pop_front();
       void'(directed_cycle.pop_front());
       if (model.outcome[entry.channel] != entry.planned ||
@@ -368,23 +424,144 @@
     end
   endfunction
 
-  // triggers and gates, checked once the model has been steady for 16 cycles
-  function automatic void check_pins_out();
+  // triggers and gates of one cycle, against the model as it stood after the cycle before
+  function automatic void check_pins_out(edge_sample_t sample);
     bit [3:0] gate;
     bit [3:0] trigger;
-    if (!check_front_end || cycle - model.last_change < 16)
+    if (sample.cycle <= 3)
       return;
-    gate = model.expected_gate();
-    trigger = model.expected_trigger(cycle);
-    if (fe_det_gate !== gate)
-      fail($sformatf("fe_det_gate %b, expected %b", fe_det_gate, gate));
-    if (fe_laser_trig !== trigger)
-      fail($sformatf("fe_laser_trig %b, expected %b", fe_laser_trig, trigger));
+    pins_checked++;
+    if (!sample.in_reset && model.run) begin
+      for (int k = 0; k < 4; k++) begin
+        if (!model.tracker.predicted(k, sample.cycle))
+          continue;
+        if (sample.line_marker)
+          triggers_near_marker[0]++;
+        if (lines_opened > 0 && sample.cycle - last_open_cycle >= 1 && sample.cycle - last_open_cycle <= 3)
+          triggers_near_marker[sample.cycle - last_open_cycle]++;
+      end
+    end
+    if (sample.in_reset) begin
+      gate = 4'h0;
+      trigger = 4'h0;
+    end else begin
+      gate = model.expected_gate();
+      trigger = model.expected_trigger(sample.cycle);
+    end
+    if (sample.gate !== gate)
+      fail($sformatf("fe_det_gate %b in cycle %0d, expected %b", sample.gate, sample.cycle, gate));
+    if (sample.trigger !== trigger)
+      fail($sformatf("fe_laser_trig %b in cycle %0d, expected %b", sample.trigger, sample.cycle, trigger));
     for (int k = 0; k < 4; k++)
       if (trigger[k] && model.tracker.from_missed[k])
         missed_pulses[k]++;
   endfunction
 
+  function automatic void change_run(longint at_cycle);
+    model.set_run(run_target);
+    run_command = 0;
+    run_changes.push_back(at_cycle);
+  endfunction
+
+  // run state of the front sample; 0 while the cycle after it is still to come
+  function automatic bit decide_run(bit force_all);
+    edge_sample_t sample;
+    bit running;
+    sample = samples[0];
+    if (model.run == run_target) begin
+      run_command = 0;
+      return 1;
+    end
+    if (samples.size() >= 2 && !samples[1].in_reset && model.line_entry[7:4] != 4'h0) begin
+      running = samples[1].gate !== 4'h0;
+      if (running == run_target) begin
+        change_run(sample.cycle);
+      end else if (run_deadline >= 0 && sample.cycle >= run_deadline) begin
+        fail($sformatf("run command of %b not seen at the gates by cycle %0d", run_target, run_deadline));
+        change_run(sample.cycle);
+      end
+      return 1;
+    end
+    if (force_all)
+      return 1;
+    if (run_deadline < 0 || samples.size() < 2)
+      return 0;
+    if (sample.cycle >= run_deadline)
+      change_run(sample.cycle);
+    return 1;
+  endfunction
+
+  // a marker that opens a line while a commit may or may not have been accepted
+  function automatic bit decide_commit(bit force_all);
+    bit [3:0] with_commit;
+    bit [3:0] without;
+    commit_case_t entry;
+    if (samples.size() < 3 && !force_all)
+      return 0;
+    with_commit = model.next_entry(1) >> 4;
+    without = model.next_entry(0) >> 4;
+    model.apply_uncertain = 0;
+    if (samples.size() >= 3 && with_commit != without) begin
+      model.apply_uncertain = samples[2].gate === with_commit;
+      entry.marker_cycle = samples[0].cycle;
+      entry.commit_cycle = commit_written_cycle;
+      entry.applied = model.apply_uncertain;
+      commit_cases.push_back(entry);
+    end else begin
+      unresolved_commits++;
+    end
+    return 1;
+  endfunction
+
+  // the model takes every edge whose run state and commit it knows
+  function automatic void take_samples();
+    edge_sample_t sample;
+    bit force_all;
+    force_all = samples[$].in_reset;
+    while (samples.size() > 0) begin
+      sample = samples[0];
+      if (sample.in_reset) begin
+        check_pins_out(sample);
+        model.reset(sample.cycle);
+        run_command = 0;
+        void'(samples.pop_front());
+        continue;
+      end
+      if (!sample.checked) begin
+        check_pins_out(sample);
+        samples[0].checked = 1;
+      end
+      if (commit_confirm >= 0 && sample.cycle >= commit_confirm) begin
+        model.confirm_commit();
+        commit_confirm = -1;
+      end
+      if (run_command && !decide_run(force_all))
+        break;
+      if (sample.line_marker && model.run && model.commit_uncertain && !decide_commit(force_all))
+        break;
+      model.step(sample.sync_valid, sample.sync_time, sample.photon_valid, sample.photon_time, sample.pixel_marker,
+                 sample.line_marker);
+      note_line_events();
+      check_directed();
+      void'(samples.pop_front());
+    end
+  endfunction
+
+  // A waiting line is dropped only after the next line of its half has closed, and that
+  // close must come before the header of the line sent in its place. Lines alternate halves,
+  // so that line is two places further on in the queue.
+  function automatic bit may_drop(int position, longint before_cycle);
+    return position + 2 < model.closed_lines.size() &&
+           model.closed_lines[position + 2].close_cycle < before_cycle;
+  endfunction
+
+  // a line is dropped for certain when the next line of its half closed while the line before
+  // it was still being read
+  function automatic bit must_drop(int position);
+    return previous_last_cycle >= 0 &&
+           may_drop(position, previous_last_cycle - DRAIN_LAG - CLOSE_CYCLES - previous_ready_low);
+  endfunction
+
   // a line of 1,025 beats against the model
   function automatic void compare_line();
     line_record record;
@@ -393,13 +570,45 @@
     bit [63:0] got;
     int lost_from;
     int difference;
+    int position;
+    int forced;
+    bit must_overrun;
     if (model.closed_lines.size() == 0) begin
       fail($sformatf("line sent that the model did not close, header %h", line_beats[0]));
       return;
     end
+    got = line_beats[0];
+
+    // dropped lines ahead of this one
+    position = 0;
+    forced = 0;
+    if (lines_may_drop) begin
+      while (must_drop(position))
+        position++;
+      forced = position;
+      while ((got & ~(64'h1 << 25)) !== model.closed_lines[position].header() && may_drop(position, header_cycle))
+        position++;
+    end
+    if ((got & ~(64'h1 << 25)) !== model.closed_lines[position].header())
+      position = forced;
+
+    // A drop is counted when the next line of its half opens. When that is at or after the
+    // last header at the pins, this header is the next one and must carry OVERRUN.
+    must_overrun = 0;
+    for (int i = 0; i < position; i++)
+      if (model.closed_lines[i + 2].open_cycle >= previous_header_cycle)
+        must_overrun = 1;
+    if (must_overrun && !got[25])
+      fail($sformatf("line %0d header %h lacks OVERRUN after a dropped line", model.closed_lines[position].line_number,
+                     got));
+    previous_header_cycle = header_cycle;
+    repeat (position) begin
+      void'(model.closed_lines.pop_front());
+      lines_dropped++;
+    end
+
     record = model.closed_lines.pop_front();
     expected = record.header();
-    got = line_beats[0];
     if ((got & ~(64'h1 << 25)) !== expected)
       fail($sformatf("line %0d header %h, expected %h (OVERRUN bit not compared)", record.line_number, got,
                      expected));
@@ -428,6 +637,8 @@
           break;
         end
     end
+    previous_last_cycle = cycle;
+    previous_ready_low = ready_low_in_line;
     seen.line_number = record.line_number;
     seen.open_cycle = record.open_cycle;
     seen.close_cycle = record.close_cycle;
@@ -455,6 +666,8 @@
     line_beats.delete();
     stalled_before = 0;
     pixel_begin = -1;
+    previous_header_cycle = -1;
+    previous_last_cycle = -1;
   endfunction
 
   function automatic void monitor_stream();
@@ -463,11 +676,14 @@
       fail("img_valid, img_data or img_last changed while img_ready was low");
     if (img_ready !== 1'b1)
       pixel_ready_low = 1;
+    if (img_ready !== 1'b1 && line_beats.size() > 0)
+      ready_low_in_line++;
     if (img_valid === 1'b1 && img_ready === 1'b1) begin
       index = line_beats.size();
       line_beats.push_back(img_data);
       if (index == 0) begin
         header_cycle = cycle;
+        ready_low_in_line = 0;
         model.note_line_sent();
         pixel_begin = -1;
       end else if ((index - 1) % 4 == 0) begin
@@ -682,7 +898,7 @@
 
   // capture edge: the model takes the pins that the dut captures here
   always @(posedge clk_core) begin
-    int unsigned photon_times [4];
+    edge_sample_t sample;
     bit reset_edge;
     bit reset_falling;
     collect_sram_events();
@@ -696,23 +912,31 @@
       quiet_edges++;
     if (quiet_expected && reset_edge)
       quiet_reset_edges++;
-    if (core_rst_n !== 1'b1) begin
+    sample.cycle = cycle;
+    sample.in_reset = core_rst_n !== 1'b1;
+    sample.sync_valid = fe_sync_valid;
+    sample.sync_time = fe_sync_time;
+    sample.photon_valid = fe_photon_valid;
+    for (int c = 0; c < 4; c++)
+      sample.photon_time[c] = fe_photon_time[24 * c +: 24];
+    sample.pixel_marker = beam_pixel;
+    sample.line_marker = beam_line;
+    sample.trigger = fe_laser_trig;
+    sample.gate = fe_det_gate;
+    sample.checked = 0;
+    if (sample.in_reset) begin
       if (!core_reset_seen)
         flush_stream();
       core_reset_seen = 1;
-      model.reset(cycle);
       if (img_valid !== 1'b0 && cycle > 3)
         fail("img_valid high during core reset");
     end else begin
       core_reset_seen = 0;
-      check_pins_out();
-      for (int c = 0; c < 4; c++)
-        photon_times[c] = fe_photon_time[24 * c +: 24];
-      model.step(fe_sync_valid, fe_sync_time, fe_photon_valid, photon_times, beam_pixel, beam_line);
-      note_line_events();
-      check_directed();
-      monitor_stream();
     end
+    samples.push_back(sample);
+    take_samples();
+    if (!sample.in_reset)
+      monitor_stream();
 
     // highest pixel of an open line over the last cycles; a core reset clears them
     // An edge in the time step where core_rst_n falls keeps them, because the
@@ -881,12 +1105,25 @@
     if (error)
       fail("COMMIT: ERROR");
     else
-      commit_outstanding = 1;
+      commit_written();
     hclk_cycles(4);
     core_cycles(8);
-    model.request_commit(written);
+    commit_confirm = cycle + 1;
   endtask
 
+  function automatic void commit_written();
+    commit_outstanding = 1;
+    commit_written_cycle = cycle;
+    model.offer_commit(written);
+  endfunction
+
+  function automatic void run_written(bit value);
+    run_command = 1;
+    run_target = value;
+    run_deadline = -1;
+    run_written_cycle = cycle;
+  endfunction
+
   task automatic wait_commit_done();
     bit [31:0] status;
     wait_status(STATUS_COMMIT_BUSY, 0, 3000, "commit never finished");
@@ -907,15 +1144,16 @@
   // photons can start right at the bound that the specification gives for a run command
   task automatic set_run(bit value, bit photons_at_bound = 0);
     bit [31:0] data;
-    check_front_end = 0;
     reg_write(REG_CTRL, {31'h0, value});
+    run_written(value);
     hclk_cycles(3);
     core_cycles(6);
-    model.set_run(value);
+    run_deadline = cycle + 1;
     if (photons_at_bound)
       photons_all(PHOTONS_DELAY);
-    check_front_end = 1;
     wait_status(STATUS_RUN_BUSY, 0, 40, "run command never finished");
+    if (model.run != value)
+      fail($sformatf("the model's run state is %b after a run command of %b", model.run, value));
     for (int i = 0; i < 10; i++) begin
       reg_read(REG_CTRL, data);
       if (data == {31'h0, value})
@@ -938,7 +1176,24 @@
 
   task automatic check_counters(string what);
     bit [31:0] values [COUNTERS];
+    int lines_closed;
     snapshot(values);
+    lines_closed = lines_dropped + lines_received + model.closed_lines.size();
+    // Every dropped line is counted once. A line zeroed in its drain cannot be told apart with
+    // the photons off, so the count is only bounded by the lines that closed.
+    if (lines_may_drop) begin
+      if (values[COUNT_OVERRUNS] - model.counters[COUNT_OVERRUNS] < lines_dropped - dropped_at_check ||
+          values[COUNT_OVERRUNS] - model.counters[COUNT_OVERRUNS] > lines_closed - closed_at_check)
+        fail($sformatf("%s: LINE_OVERRUNS %0d, model %0d plus %0d dropped lines and at most %0d more", what,
+                       values[COUNT_OVERRUNS], model.counters[COUNT_OVERRUNS], lines_dropped - dropped_at_check,
+                       lines_closed - closed_at_check));
+      $display("note: %s: LINE_OVERRUNS rose by %0d with %0d lines dropped and %0d closed", what,
+               values[COUNT_OVERRUNS] - model.counters[COUNT_OVERRUNS], lines_dropped - dropped_at_check,
+               lines_closed - closed_at_check);
+      model.counters[COUNT_OVERRUNS] = values[COUNT_OVERRUNS];
+      dropped_at_check = lines_dropped;
+      closed_at_check = lines_closed;
+    end
     if (!counters_equal(values, model.counters))
       fail($sformatf("%s: counters %s, model %s", what, counter_text(values), counter_text(model.counters)));
   endtask
@@ -1960,14 +2215,14 @@
 
     // a commit and a run write together
     configure(e);
-    check_front_end = 0;
     reg_write(REG_COMMIT, 32'h1);
+    commit_written();
     reg_write(REG_CTRL, 32'h1);
+    run_written(1);
     hclk_cycles(4);
     core_cycles(8);
-    model.request_commit(written);
-    model.set_run(1);
-    check_front_end = 1;
+    commit_confirm = cycle + 1;
+    run_deadline = cycle + 1;
     wait_commit_done();
     reg_read(REG_CTRL, data);
     if (data != 32'h1)
@@ -2202,6 +2457,183 @@
     check_counters("lock loss");
   endtask
 
+  // a sync whose interval shows a miss arrives a cycle after the sync before it,
+  // ahead of the missed sync's prediction
+  task automatic early_miss();
+    do
+      @(posedge clk_core);
+    while (!sync_enable || sync_countdown != sync_every - 1);
+    sync_countdown = 0;
+    sync_time_next = (sync_time_next + sync_interval) & 24'hff_ffff;
+    core_cycles(2);
+  endtask
+
+  // line entries against the sync sequence, back-to-back markers, run changes among markers
+  task automatic test_pattern_switch();
+    settings s;
+    int near_run;
+    int spacing_low;
+    int lines_to_entry;
+    start_bench();
+    s = standard_settings(1200, 0);
+    s.pattern_last = 15;
+    for (int i = 0; i < 16; i++)
+      s.pattern[i] = {4'(1 + i % 15), (i == 0) ? 4'hf : 4'(i * 7 + 5)};
+    configure(s);
+    commit_settings();
+    wait_commit_done();
+    lines_may_drop = 1;
+    start_syncs(3, 1200);
+    set_run(1);
+    wait_locked();
+
+    // a marker in each cycle of the twelve-cycle sequence, and two more
+    for (int n = 0; n < 14; n++)
+      scan_line(1, 13, 0, 0);
+    wait_scan();
+
+    // markers 1, 2 and 3 cycles apart
+    if (!$value$plusargs("min_spacing=%d", spacing_low))
+      spacing_low = 1;
+    for (int spacing = spacing_low; spacing <= 3; spacing++) begin
+      for (int n = 0; n < 6; n++)
+        scan_line(1, spacing, 0, 0);
+      scan_idle(20);
+    end
+    wait_scan();
+
+    // stops and starts among markers two or three cycles apart
+    for (int n = 0; n < 6; n++) begin
+      for (int k = 0; k < 40; k++)
+        scan_line(1, 2 + n % 2, 0, 0);
+      core_cycles(n);
+      set_run(n % 2);
+      wait_scan();
+    end
+    near_run = 0;
+    foreach (run_changes[i])
+      foreach (open_cycle_of[line])
+        if (open_cycle_of[line] >= run_changes[i] - 2 && open_cycle_of[line] <= run_changes[i] + 2)
+          near_run++;
+    $display("note: %0d run changes seen at the gates, %0d lines opened within two cycles of one", run_changes.size(),
+             near_run);
+
+    // syncs four cycles apart on a line with every laser enabled, then early misses
+    lines_to_entry = model.first_line ? 1 : 16 - int'(model.pattern_index);
+    for (int n = 0; n < lines_to_entry; n++)
+      scan_line(1, 13, 0, 0);
+    wait_scan();
+    if (model.line_entry[3:0] != 4'hf)
+      fail($sformatf("the early misses meet line entry %h, not every laser", model.line_entry));
+    start_syncs(4, 1200);
+    core_cycles(80);
+    for (int n = 0; n < 6; n++) begin
+      early_miss();
+      core_cycles(56 + 4 * n);
+    end
+    photons_all(PHOTONS_OFF);
+    wait_drained(12000);
+    check_counters("pattern switch");
+    $display("note: triggers predicted in the cycle of a marker %0d, 1 to 3 cycles after one %0d %0d %0d",
+             triggers_near_marker[0], triggers_near_marker[1], triggers_near_marker[2], triggers_near_marker[3]);
+    $display("note: %0d missed syncs taken at their later prediction, %0d lines dropped, %0d cycles checked",
+             model.tracker.missed_ahead, lines_dropped, pins_checked);
+    $display("note: %0d predictions made with a slot-0 sequence that changed before they fell due",
+             model.tracker.sequence_changed);
+    if (model.tracker.sequence_changed == 0)
+      fail("no prediction met a change of the slot-0 sequence");
+    foreach (triggers_near_marker[d])
+      if (triggers_near_marker[d] == 0)
+        fail($sformatf("no trigger was predicted %0d cycles after a marker", d));
+    if (model.tracker.missed_ahead < 4)
+      fail("fewer than four syncs showed a miss ahead of its prediction");
+    if (run_changes.size() < 7 || near_run == 0)
+      fail("the run changes did not meet markers");
+  endtask
+
+  // commits that meet a marker a few cycles after COMMIT, with PATTERN_LAST changing
+  task automatic test_commit_switch();
+    settings tables [3];
+    int lasts [3];
+    int applied_min;
+    int not_applied_max;
+    int distance;
+    lasts = '{3, 1, 5};
+    start_bench();
+    for (int t = 0; t < 3; t++) begin
+      tables[t] = standard_settings(1200, t);
+      tables[t].pattern_last = lasts[t];
+      for (int i = 0; i < 16; i++)
+        tables[t].pattern[i] = {4'(1 + 5 * t + i % 5), 4'(i * 5 + 3 * t + 1)};
+    end
+    configure(tables[0]);
+    commit_settings();
+    wait_commit_done();
+    lines_may_drop = 1;
+    start_syncs(2, 1200);
+    set_run(1);
+    wait_locked();
+
+    for (int trial = 0; trial < 18; trial++) begin
+      for (int n = 0; n < trial % 4; n++)
+        scan_line(1, 7, 0, 0);
+      wait_scan();
+      configure(tables[(trial + 1) % 3]);
+      reg_write(REG_COMMIT, 32'h1);
+      commit_written();
+      fork
+        begin
+          core_cycles(trial);
+          scan_line(1, 30, 0, 0);
+        end
+        begin
+          hclk_cycles(4);
+          core_cycles(8);
+          commit_confirm = cycle + 1;
+        end
+      join
+      wait_scan();
+      scan_line(1, 30, 0, 0);
+      wait_scan();
+      wait_commit_done();
+    end
+
+    // a commit while stopped keeps the last line's entry until the next line opens
+    set_run(0);
+    configure(tables[0]);
+    commit_settings();
+    wait_commit_done();
+    set_run(1);
+    core_cycles(30);
+    scan_line(1, 30, 0, 0);
+    scan_line(1, 30, 0, 0);
+    wait_scan();
+    wait_drained(12000);
+    check_counters("commit switch");
+
+    applied_min = 1000;
+    not_applied_max = -1;
+    foreach (commit_cases[i]) begin
+      distance = int'(commit_cases[i].marker_cycle - commit_cases[i].commit_cycle);
+      if (commit_cases[i].applied && distance < applied_min)
+        applied_min = distance;
+      if (!commit_cases[i].applied && distance > not_applied_max)
+        not_applied_max = distance;
+    end
+    $display("note: %0d markers met an untimed commit: applied from %0d cycles after COMMIT, not applied up to %0d",
+             commit_cases.size(), applied_min, not_applied_max);
+    $display("note: %0d lines wrapped at a commit, %0d lines dropped, %0d cycles checked", wraps_with_commit,
+             lines_dropped, pins_checked);
+    if (applied_min == 1000 || not_applied_max < 0)
+      fail("the commit sweep did not show both outcomes");
+    if (not_applied_max > applied_min + 1)
+      fail("a commit was taken at a marker and missed at a later one");
+    if (wraps_with_commit < 2)
+      fail("no pattern index wrapped at a commit");
+    if (unresolved_commits > 0)
+      fail($sformatf("%0d commits met a marker with the same gates either way", unresolved_commits));
+  endtask
+
   // watchdog
   initial begin
     #(20ms);
@@ -2227,11 +2659,16 @@
       "stall": test_stall();
       "commit": test_commit();
       "status": test_status();
+      "pattern_switch": test_pattern_switch();
+      "commit_switch": test_commit_switch();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (model.closed_lines.size() > 0)
       fail($sformatf("%0d lines never sent", model.closed_lines.size()));
     $display("%s: %0d lines checked, %0d cycles", test_name, lines_received, cycle);
+    if (lines_may_drop)
+      $display("note: %0d dropped lines checked for order, headers and the OVERRUN that follows; %s", lines_dropped,
+               "with photons off a line zeroed in its drain looks like any other, so LINE_OVERRUNS is only bounded");
     $display("note: %0d edges checked for deselected SRAM ports, %0d of them in core reset; %0d reads, %0d writes",
              quiet_edges, quiet_reset_edges, reads_seen, writes_seen);
     if (errors == 0)
