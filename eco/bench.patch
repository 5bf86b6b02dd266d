--- tb/witney_dan_model.sv
+++ tb/witney_dan_model.sv
@@ -5,6 +5,12 @@
 `define WITNEY_DAN_LANES 4
 `endif
 
+// DAC words between a nuller clip and the sample that it holds. Only the
+// bench's own check that a wrong lag fails sets it to anything but 3.
+`ifndef WITNEY_DAN_FLAG_LAG
+`define WITNEY_DAN_FLAG_LAG 3
+`endif
+
 package witney_dan_model_pkg;
 
   localparam int MAX_LANES = `WITNEY_DAN_LANES;
@@ -12,6 +18,8 @@
   localparam int TABLE_WORDS = 512;
   localparam int FRAMES_PER_BUFFER = 32;
   localparam int INTEGRATOR_LIMIT = 8388607;
+  localparam int FLAG_LAG = `WITNEY_DAN_FLAG_LAG;
+  localparam int CLIP_HISTORY = 8;
 
   // register map
   localparam logic [11:0] ADDR_CTRL = 12'h000;
@@ -103,6 +111,16 @@
     return int'(value);
   endfunction
 
+  // With the clip flag set, a component takes its step only toward zero and
+  // only when the sum before the clamp keeps the component's sign, zero counting
+  // as positive. A step that would end across zero is held even where it would
+  // shrink the magnitude.
+  function automatic bit clip_holds(int value, longint error);
+    bit negative;
+    negative = value < 0;
+    return (error < 0) == negative || (longint'(value) + error < 0) != negative;
+  endfunction
+
   // dac rounding and saturation
   function automatic void dac_word(input longint sum, output logic [15:0] word, output bit clipped);
     longint scaled;
@@ -145,6 +163,15 @@
     logic [31:0] frame_words[2 * MAX_CHANNELS];
     int integrator_i[MAX_CHANNELS];
     int integrator_q[MAX_CHANNELS];
+
+    // anti-windup
+    bit hold_flag;
+    int before_i[MAX_CHANNELS];
+    int before_q[MAX_CHANNELS];
+    longint error_i[MAX_CHANNELS];
+    longint error_q[MAX_CHANNELS];
+    bit held_i[MAX_CHANNELS];
+    bit held_q[MAX_CHANNELS];
   } sample_result_t;
 
   class witney_dan_model;
@@ -172,6 +199,7 @@
     int window_fill;
     int window_index;
     int sample_index;
+    bit clip_words[CLIP_HISTORY];
 
     // a read of a table entry that was never loaded
     int unloaded_reads;
@@ -216,6 +244,8 @@
       window_fill = 0;
       window_index = 0;
       sample_index = 0;
+      for (int word = 0; word < CLIP_HISTORY; word++)
+        clip_words[word] = 0;
     endfunction
 
     // start and stop
@@ -329,24 +359,43 @@
       longint error_q;
       logic [15:0] nuller_phase;
       int lane;
+      bit hold_flag;
 
       sample_index++;
       x = valid ? int'(signed'(adc_word)) : 0;
       nuller_sum = 0;
       carrier_sum = 0;
 
+      // nuller clip flag of DAC word m - 3, none before word 1
+      hold_flag = 0;
+      if (sample_index > FLAG_LAG)
+        hold_flag = clip_words[(sample_index - FLAG_LAG) % CLIP_HISTORY];
+      result.hold_flag = hold_flag;
+
       for (int channel = 0; channel < channels; channel++) begin
         lane = channel / 4;
 
         // demodulation and integration
         read_table(lane, phase[channel][31:21], enable[channel], cosine, sine);
+        result.before_i[channel] = integrator_i[channel];
+        result.before_q[channel] = integrator_q[channel];
+        result.error_i[channel] = 0;
+        result.error_q[channel] = 0;
+        result.held_i[channel] = 0;
+        result.held_q[channel] = 0;
         if (enable[channel]) begin
           product_i = longint'(x) * longint'(cosine);
           product_q = longint'(x) * longint'(sine);
           error_i = product_i >>> (8 + int'(gain[channel]));
           error_q = product_q >>> (8 + int'(gain[channel]));
-          integrator_i[channel] = clamp_integrator(longint'(integrator_i[channel]) + error_i);
-          integrator_q[channel] = clamp_integrator(longint'(integrator_q[channel]) + error_q);
+          result.error_i[channel] = error_i;
+          result.error_q[channel] = error_q;
+          result.held_i[channel] = hold_flag && clip_holds(integrator_i[channel], error_i);
+          result.held_q[channel] = hold_flag && clip_holds(integrator_q[channel], error_q);
+          if (!result.held_i[channel])
+            integrator_i[channel] = clamp_integrator(longint'(integrator_i[channel]) + error_i);
+          if (!result.held_q[channel])
+            integrator_q[channel] = clamp_integrator(longint'(integrator_q[channel]) + error_q);
         end
 
         // synthesis
@@ -365,6 +414,7 @@
 
       dac_word(nuller_sum, result.nuller, result.nuller_clip);
       dac_word(carrier_sum, result.carrier, result.carrier_clip);
+      clip_words[sample_index % CLIP_HISTORY] = result.nuller_clip;
 
       // decimation
       for (int channel = 0; channel < channels; channel++) begin
--- tb/witney_dan_tb.sv
+++ tb/witney_dan_tb.sv
@@ -89,6 +89,7 @@
 
   // run settings
   string test_name = "";
+  string test_names[$];
   int seed = 1;
   real core_period_ns = 12.5;
   real cfg_period_ns = 40.0;
@@ -181,6 +182,7 @@
   localparam int DATA_CONSTANT = 1;
   localparam int DATA_PLANT = 2;
   localparam int DATA_IMPULSE = 3;
+  localparam int DATA_BURST = 4;
 
   int adc_mode = ADC_OFF;
   int adc_phase = 0;
@@ -188,6 +190,9 @@
   logic [13:0] adc_constant = '0;
   int adc_impulse_cycle = -1;
   logic [13:0] adc_impulse_word = '0;
+  int adc_burst_first = -1;
+  int adc_burst_samples = 0;
+  logic [13:0] adc_burst_word = '0;
   int adc_extra_cycle = -1;
   int adc_drop_cycle = -1;
   int adc_first_valid_after = -1;
@@ -224,6 +229,11 @@
       DATA_CONSTANT: return adc_constant;
       DATA_PLANT: return plant_word();
       DATA_IMPULSE: return (core_cycle == adc_impulse_cycle) ? adc_impulse_word : 14'd0;
+      DATA_BURST: begin
+        if (core_cycle < adc_burst_first)
+          return adc_constant;
+        return (core_cycle < adc_burst_first + 4 * adc_burst_samples) ? adc_burst_word : 14'd0;
+      end
       default: return 14'(random_word());
     endcase
   endfunction
@@ -555,6 +565,7 @@
     expect_entry.carrier = result.carrier;
     dac_queue.push_back(expect_entry);
     record_amplitudes(sample_cycle, result);
+    hold_sample(sample_cycle, sample, valid, result);
     if (!valid)
       add_status_event(STATUS_ADC_MISSING, sample_cycle, sample_cycle + 4, certain);
     if (result.nuller_clip)
@@ -594,6 +605,7 @@
     current_nuller = '0;
     current_carrier = '0;
     last_sample = 0;
+    previous_hold_flag = 0;
     clear_amplitudes(cycle);
     if (window_check)
       start_window_check(cycle);
@@ -1131,8 +1143,10 @@
     survivor = branches[0];
     model = survivor.model;
     dac_queue = survivor.dac_queue;
-    foreach (survivor.results[index])
+    foreach (survivor.results[index]) begin
       record_amplitudes(survivor.result_cycles[index], survivor.results[index]);
+      check_clipped_steps((survivor.result_cycles[index] - alignment) / 4, survivor.results[index]);
+    end
     if (survivor.switched && switch_request != NEVER) begin
       switch_writes++;
       if (survivor.switch_last == survivor.switch_cycle) begin
@@ -1298,6 +1312,281 @@
   endfunction
 
   // -------------------------------------------------------------------------
+  // anti-windup holds
+
+  // Each case is caught on the first sample that shows it. The bench then
+  // stops the ADC, so that every later sample is missing and the integrators
+  // keep their values, and reads the channel's amplitudes.
+  localparam int CASE_ONSET = 0;
+  localparam int CASE_RELEASE = 4;
+  localparam int CASE_I_HELD_Q_STEPPED = 8;
+  localparam int CASE_Q_HELD_I_STEPPED = 9;
+  localparam int CASE_SHRINK = 10;
+  localparam int CASE_CROSSING_GROWS = 11;
+  localparam int CASE_CROSSING_SHRINKS = 12;
+  localparam int CASE_ZERO = 13;
+  localparam int CASE_CLAMP = 14;
+  localparam int CASES = 15;
+
+  typedef struct {
+    int kind;
+    int channel;
+    int sample;
+    int sample_cycle;
+    int before_i;
+    int before_q;
+    longint error_i;
+    longint error_q;
+    int expected_i;
+    int expected_q;
+    int other_i;
+    int other_q;
+  } hold_capture_t;
+
+  string case_names[CASES] = '{"first held sample in slot 0", "first held sample in slot 1",
+                               "first held sample in slot 2", "first held sample in slot 3",
+                               "release in slot 0", "release in slot 1", "release in slot 2",
+                               "release in slot 3", "I held while Q steps",
+                               "Q held while I steps", "shrinking step while clipped",
+                               "step across zero held, it would grow the magnitude",
+                               "step across zero held, it would shrink the magnitude",
+                               "held at zero", "held at the clamp"};
+  bit case_wanted[CASES] = '{default: 0};
+  int case_count[CASES] = '{default: 0};
+  bit capture_pending = 0;
+  hold_capture_t capture;
+  bit previous_hold_flag = 0;
+  int held_updates = 0;
+  int held_updates_i = 0;
+  int held_updates_q = 0;
+  int flagged_samples = 0;
+  int held_updates_before = 0;
+  bit latest_nuller_clip = 0;
+  int clipped_steps = 0;
+  int clipped_steps_before = 0;
+
+  // one channel's I per sample, for the tests that follow a single step
+  typedef struct {
+    int sample;
+    logic [13:0] word;
+    bit hold_flag;
+    bit nuller_clip;
+    int start_value;
+    longint error;
+    bit held;
+    int end_value;
+  } trace_entry_t;
+
+  bit trace_on = 0;
+  int trace_channel = 0;
+  trace_entry_t trace[$];
+
+  function automatic longint magnitude(longint value);
+    return (value < 0) ? -value : value;
+  endfunction
+
+  // the value that the other decision, hold or step, would have left
+  function automatic int other_outcome(int start_value, longint error, bit held);
+    return held ? clamp_integrator(longint'(start_value) + error) : start_value;
+  endfunction
+
+  // steps taken while clipped, which must not grow the magnitude
+  function automatic void check_clipped_step(int sample, int channel, string component,
+                                             int start_value, int end_value, longint error, bit held);
+    if (held || error == 0)
+      return;
+    clipped_steps++;
+    if (magnitude(end_value) > magnitude(start_value))
+      fail($sformatf("sample %0d: channel %0d %s stepped from %0d to %0d with error %0d while clipped, which grows its magnitude",
+                     sample, channel, component, start_value, end_value, error));
+  endfunction
+
+  function automatic void check_clipped_steps(int sample, sample_result_t result);
+    if (!result.hold_flag)
+      return;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      check_clipped_step(sample, channel, "I", result.before_i[channel], result.integrator_i[channel],
+                         result.error_i[channel], result.held_i[channel]);
+      check_clipped_step(sample, channel, "Q", result.before_q[channel], result.integrator_q[channel],
+                         result.error_q[channel], result.held_q[channel]);
+    end
+  endfunction
+
+  // zero counts as positive
+  function automatic bit crosses_zero(int start_value, int end_value);
+    return start_value != 0 && (end_value < 0) != (start_value < 0);
+  endfunction
+
+  function automatic bit component_case(int kind, int start_value, longint error, int after, bit held,
+                                        bit hold_flag);
+    int other;
+    other = other_outcome(start_value, error, held);
+    case (kind)
+      CASE_SHRINK:
+        return hold_flag && !held && error != 0 && magnitude(after) < magnitude(start_value);
+      CASE_CROSSING_GROWS:
+        return hold_flag && held && crosses_zero(start_value, other)
+               && magnitude(other) > magnitude(start_value);
+      CASE_CROSSING_SHRINKS:
+        return hold_flag && held && crosses_zero(start_value, other)
+               && magnitude(other) < magnitude(start_value);
+      CASE_ZERO:
+        return hold_flag && held && start_value == 0;
+      CASE_CLAMP:
+        return hold_flag && held && magnitude(start_value) == INTEGRATOR_LIMIT;
+      default:
+        return 0;
+    endcase
+  endfunction
+
+  function automatic bit channel_case(int kind, int channel, sample_result_t result);
+    int other_i;
+    int other_q;
+    bit visible_i;
+    bit visible_q;
+    bit holds_i;
+    bit holds_q;
+    other_i = other_outcome(result.before_i[channel], result.error_i[channel], result.held_i[channel]);
+    other_q = other_outcome(result.before_q[channel], result.error_q[channel], result.held_q[channel]);
+    visible_i = other_i != result.integrator_i[channel];
+    visible_q = other_q != result.integrator_q[channel];
+    holds_i = clip_holds(result.before_i[channel], result.error_i[channel]);
+    holds_q = clip_holds(result.before_q[channel], result.error_q[channel]);
+    if (kind < CASE_RELEASE)
+      return channel % 4 == kind - CASE_ONSET && result.hold_flag && !previous_hold_flag
+             && ((result.held_i[channel] && visible_i) || (result.held_q[channel] && visible_q));
+    if (kind < CASE_I_HELD_Q_STEPPED)
+      return channel % 4 == kind - CASE_RELEASE && !result.hold_flag && previous_hold_flag
+             && ((holds_i && visible_i) || (holds_q && visible_q));
+    if (kind == CASE_I_HELD_Q_STEPPED)
+      return result.hold_flag && result.held_i[channel] && visible_i && !result.held_q[channel]
+             && visible_q;
+    if (kind == CASE_Q_HELD_I_STEPPED)
+      return result.hold_flag && result.held_q[channel] && visible_q && !result.held_i[channel]
+             && visible_i;
+    return component_case(kind, result.before_i[channel], result.error_i[channel],
+                          result.integrator_i[channel], result.held_i[channel], result.hold_flag)
+           || component_case(kind, result.before_q[channel], result.error_q[channel],
+                             result.integrator_q[channel], result.held_q[channel],
+                             result.hold_flag);
+  endfunction
+
+  function automatic void hold_sample(int sample_cycle, int sample, bit valid,
+                                      sample_result_t result);
+    trace_entry_t entry;
+    if (result.hold_flag)
+      flagged_samples++;
+    latest_nuller_clip = result.nuller_clip;
+    check_clipped_steps(sample, result);
+    if (trace_on) begin
+      entry.sample = sample;
+      entry.word = valid ? history_data[sample_cycle % HISTORY] : 14'd0;
+      entry.hold_flag = result.hold_flag;
+      entry.nuller_clip = result.nuller_clip;
+      entry.start_value = result.before_i[trace_channel];
+      entry.error = result.error_i[trace_channel];
+      entry.held = result.held_i[trace_channel];
+      entry.end_value = result.integrator_i[trace_channel];
+      trace.push_back(entry);
+    end
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      held_updates_i += result.held_i[channel];
+      held_updates_q += result.held_q[channel];
+      held_updates += result.held_i[channel] || result.held_q[channel];
+    end
+
+    if (valid && !capture_pending && engine_state == STATE_RUNNING)
+      for (int kind = 0; kind < CASES && !capture_pending; kind++) begin
+        if (!case_wanted[kind] || case_count[kind] > 0)
+          continue;
+        for (int channel = 0; channel < CHANNELS; channel++)
+          if (channel_case(kind, channel, result)) begin
+            capture.kind = kind;
+            capture.channel = channel;
+            capture.sample = sample;
+            capture.sample_cycle = sample_cycle;
+            capture.before_i = result.before_i[channel];
+            capture.before_q = result.before_q[channel];
+            capture.error_i = result.error_i[channel];
+            capture.error_q = result.error_q[channel];
+            capture.expected_i = result.integrator_i[channel];
+            capture.expected_q = result.integrator_q[channel];
+            capture.other_i = other_outcome(result.before_i[channel], result.error_i[channel],
+                                            result.held_i[channel]);
+            capture.other_q = other_outcome(result.before_q[channel], result.error_q[channel],
+                                            result.held_q[channel]);
+            capture_pending = 1;
+            adc_mode = ADC_OFF;
+            break;
+          end
+      end
+    previous_hold_flag = result.hold_flag;
+  endfunction
+
+  // read the caught channel's amplitudes while every sample is missing
+  task automatic check_capture();
+    logic [31:0] value_i;
+    logic [31:0] value_q;
+    wait_core(24);
+    read_value(channel_address(capture.channel, OFFSET_AMP_I), value_i);
+    read_value(channel_address(capture.channel, OFFSET_AMP_Q), value_q);
+    check_count += 2;
+    if (value_i !== 32'(capture.expected_i) || value_q !== 32'(capture.expected_q))
+      fail($sformatf("%s: channel %0d after sample %0d reads (%0d, %0d), expected (%0d, %0d) from (%0d, %0d) with errors (%0d, %0d), the other decision gives (%0d, %0d)",
+                     case_names[capture.kind], capture.channel, capture.sample, $signed(value_i),
+                     $signed(value_q), capture.expected_i, capture.expected_q, capture.before_i,
+                     capture.before_q, capture.error_i, capture.error_q, capture.other_i,
+                     capture.other_q));
+    else
+      note($sformatf("%s: channel %0d, sample %0d, (%0d, %0d) with errors (%0d, %0d) gives (%0d, %0d)",
+                     case_names[capture.kind], capture.channel, capture.sample, capture.before_i,
+                     capture.before_q, capture.error_i, capture.error_q, capture.expected_i,
+                     capture.expected_q));
+    case_count[capture.kind]++;
+    capture_pending = 0;
+    adc_mode = ADC_PERIODIC;
+  endtask
+
+  // serve the wanted cases until each is caught once, or the samples run out
+  task automatic catch_cases(int first, int last, int sample_limit);
+    int waited;
+    bit missing;
+    for (int kind = first; kind <= last; kind++)
+      case_wanted[kind] = 1;
+    waited = 0;
+    missing = 1;
+    while (missing && waited < 4 * sample_limit) begin
+      if (capture_pending)
+        check_capture();
+      else begin
+        @(negedge clk_core);
+        waited++;
+      end
+      missing = 0;
+      for (int kind = first; kind <= last; kind++)
+        if (case_count[kind] == 0)
+          missing = 1;
+    end
+    if (capture_pending)
+      check_capture();
+    for (int kind = first; kind <= last; kind++) begin
+      case_wanted[kind] = 0;
+      if (case_count[kind] == 0)
+        fail($sformatf("anti-windup case not reached in %0d samples: %s", sample_limit,
+                       case_names[kind]));
+    end
+  endtask
+
+  // holds counted since the test began, so that a test of a longer run stands alone
+  function automatic void report_holds();
+    note($sformatf("held updates %0d in this test, %0d in the run (I %0d, Q %0d) in %0d flagged samples, %0d steps taken while clipped in this test",
+                   held_updates - held_updates_before, held_updates, held_updates_i,
+                   held_updates_q, flagged_samples, clipped_steps - clipped_steps_before));
+    if (held_updates == held_updates_before)
+      fail("no update was held, so the test did not exercise the anti-windup rule");
+  endfunction
+
+  // -------------------------------------------------------------------------
   // core reset seen at the pins
 
   function automatic void flush_core_state();
@@ -3116,8 +3405,265 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // test: anti-windup holds in every slot
+
+  task automatic test_clip_slots();
+    load_table_sparse();
+    configure_distinct();
+    reg_write(ADDR_DECIM, 32'd8);
+    ready_mode = READY_HIGH;
+    adc_data_kind = DATA_RANDOM;
+    start_quiet(5);
+    wait_first_word();
+    catch_cases(CASE_ONSET, CASE_RELEASE + 3, 2000);
+    report_holds();
+    reg_check(ADDR_STATUS);
+    read_all_amplitudes();
+    drain_frames();
+  endtask
+
+  // -------------------------------------------------------------------------
+  // test: anti-windup rule per component
+
+  // With FREQ at zero a channel demodulates with c = 32767 and s = 50, so a
+  // positive word gives it a positive I step and, at a gain shift of 19 or
+  // more, no Q step at all. Nine such channels at gain 3 clip the nuller comb
+  // with DAC word 8. Channel 10 reaches the clamp at sample 9, before the
+  // first held sample, with its nuller phase turned 90 degrees so that its
+  // large I adds almost nothing to the comb. Channel 0 keeps Q at zero until
+  // the first negative word.
+  task automatic configure_clip_rules();
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (channel == 0)
+        configure_channel(channel, 32'h0, 16'h0, 16'd1000, 1, 15);
+      else if (channel <= 9)
+        configure_channel(channel, 32'h0, 16'h0, 16'd1000, 1, 3);
+      else if (channel == 10)
+        configure_channel(channel, 32'h0, 16'h4000, 16'd1000, 1, 0);
+      else
+        configure_channel(channel, 32'(3 * channel) << 25, 16'(5 * channel) << 9, 16'd1000, 1,
+                          channel % 3 + 1);
+  endtask
+
+  task automatic test_clip_rules();
+    bit clipped;
+    load_table_sparse();
+    configure_clip_rules();
+    reg_write(ADDR_DECIM, 32'd8);
+    ready_mode = READY_HIGH;
+    adc_data_kind = DATA_CONSTANT;
+    adc_constant = 14'd8191;
+    start_quiet(6);
+    wait_first_word();
+    catch_cases(CASE_CLAMP, CASE_CLAMP, 40);
+
+    // a small negative word while the comb stays clipped
+    adc_constant = 14'h3f9c;
+    catch_cases(CASE_ZERO, CASE_ZERO, 20);
+    catch_cases(CASE_SHRINK, CASE_SHRINK, 20);
+
+    adc_data_kind = DATA_RANDOM;
+    catch_cases(CASE_I_HELD_Q_STEPPED, CASE_CROSSING_SHRINKS, 2000);
+    report_holds();
+    reg_check(ADDR_STATUS);
+
+    // A stop clears the flags, so the first three samples of the next start
+    // step from zero even though the last words before the stop clipped.
+    adc_data_kind = DATA_CONSTANT;
+    adc_constant = 14'd8191;
+    for (int waited = 0; waited < 4 * 200 && !latest_nuller_clip; waited++)
+      @(negedge clk_core);
+    if (!latest_nuller_clip)
+      fail("the nuller comb did not clip before the stop");
+    stop_engine();
+    start_quiet(5);
+    wait_first_word();
+    wait_samples(3);
+    adc_mode = ADC_OFF;
+    wait_core(16);
+    read_all_amplitudes();
+    adc_mode = ADC_PERIODIC;
+    drain_frames();
+  endtask
+
+  // -------------------------------------------------------------------------
+  // test: a step across zero while clipped
+
+  // With FREQ at zero every channel demodulates with c = 32767. Channels 0 to 2
+  // and 4 wind up at gain 6 on words of +8191 until the nuller comb clips, with
+  // channel 4's nuller phase in antiphase. Channel 3 at gain 0 reaches the clamp
+  // at sample 9, and its nuller phase is turned 90 degrees, so that its I adds
+  // almost nothing to the comb. Turning channel 4 back while running leaves the
+  // comb clipped about twice over. Nine words of -8192 then step channel 3's I
+  // down by 1,048,544 each. Eight steps end at 255, and the ninth would cross zero.
+  localparam int CROSSING_CHANNEL = 3;
+  localparam int CROSSING_CLAMP_SAMPLE = 9;
+  localparam int CROSSING_WINDUP_SAMPLES = 300;
+  localparam int CROSSING_WORDS = 9;
+  localparam logic [13:0] CROSSING_WORD = 14'h2000;
+  localparam longint CROSSING_ERROR = -1048544;
+
+  // AMP_I of the crossing channel, against the model and against the value that the case gives
+  task automatic check_crossing_amplitude(logic [31:0] literal);
+    logic [31:0] value;
+    int request_cycle;
+    int ack_cycle;
+    reg_read(channel_address(CROSSING_CHANNEL, OFFSET_AMP_I), value, request_cycle, ack_cycle);
+    register_checks++;
+    check_count += 2;
+    check_amplitude(CROSSING_CHANNEL, 0, value, request_cycle, ack_cycle);
+    if (value !== literal)
+      fail($sformatf("AMP_I of channel %0d reads 0x%08h, the case gives 0x%08h", CROSSING_CHANNEL,
+                     value, literal));
+  endtask
+
+  task automatic test_clip_crossing();
+    int clamp_sample;
+    int clip_sample;
+    int write_sample;
+    int words;
+    int taken;
+    trace_entry_t last;
+    load_table_full();
+    for (int channel = 0; channel <= 4; channel++)
+      configure_channel(channel, 32'h0, (channel == 3) ? 16'h4000 : (channel == 4) ? 16'h8000 : 16'h0,
+                        16'h0, 1, (channel == 3) ? 0 : 6);
+    ready_mode = READY_HIGH;
+    adc_data_kind = DATA_CONSTANT;
+    adc_constant = 14'd8191;
+    trace.delete();
+    trace_channel = CROSSING_CHANNEL;
+    trace_on = 1;
+    start_quiet(5);
+    wait_first_word();
+    while (model.sample_index < CROSSING_WINDUP_SAMPLES)
+      @(negedge clk_core);
+
+    // the clamp and the first clipped word, as the model gives them
+    clamp_sample = -1;
+    clip_sample = -1;
+    foreach (trace[index]) begin
+      if (clamp_sample < 0 && trace[index].end_value == INTEGRATOR_LIMIT)
+        clamp_sample = trace[index].sample;
+      if (clip_sample < 0 && trace[index].nuller_clip)
+        clip_sample = trace[index].sample;
+    end
+    check_count += 2;
+    if (clamp_sample != CROSSING_CLAMP_SAMPLE)
+      fail($sformatf("channel %0d reaches the clamp at sample %0d, the case gives sample %0d",
+                     CROSSING_CHANNEL, clamp_sample, CROSSING_CLAMP_SAMPLE));
+    if (clip_sample < 0)
+      fail($sformatf("the nuller comb did not clip in %0d samples", CROSSING_WINDUP_SAMPLES));
+    else
+      note($sformatf("channel %0d at the clamp from sample %0d, nuller comb clipped from DAC word %0d",
+                     CROSSING_CHANNEL, clamp_sample, clip_sample));
+    check_crossing_amplitude(32'h007f_ffff);
+
+    // channel 4 out of antiphase
+    write_sample = model.sample_index;
+    switch_write(channel_address(4, OFFSET_CAL), 32'h0);
+    while (model.sample_index < write_sample + 20)
+      @(negedge clk_core);
+    check_count++;
+    if (!latest_nuller_clip)
+      fail("the nuller comb is not clipped before the negative words");
+
+    @(negedge clk_core);
+    adc_burst_first = next_adc_cycle(core_cycle + 4);
+    adc_burst_samples = CROSSING_WORDS;
+    adc_burst_word = CROSSING_WORD;
+    adc_data_kind = DATA_BURST;
+    while (core_cycle < adc_burst_first + 4 * (CROSSING_WORDS + 6))
+      @(negedge clk_core);
+    trace_on = 0;
+
+    // every negative word steps with the flag set, and only the last one is held
+    words = 0;
+    taken = 0;
+    foreach (trace[index])
+      if (trace[index].word === CROSSING_WORD) begin
+        words++;
+        taken += !trace[index].held;
+        last = trace[index];
+        check_count++;
+        if (!trace[index].hold_flag || trace[index].error != CROSSING_ERROR)
+          fail($sformatf("sample %0d: channel %0d has flag %0d and error %0d, the case gives a set flag and %0d",
+                         trace[index].sample, CROSSING_CHANNEL, trace[index].hold_flag,
+                         trace[index].error, CROSSING_ERROR));
+      end
+    check_count++;
+    if (words != CROSSING_WORDS || taken != CROSSING_WORDS - 1 || !last.held || last.start_value != 255)
+      fail($sformatf("channel %0d took %0d of %0d negative words and ends at %0d, the case gives %0d steps to 255 and the last one held",
+                     CROSSING_CHANNEL, taken, words, last.end_value, CROSSING_WORDS - 1));
+    else
+      note($sformatf("channel %0d: %0d steps of %0d to %0d, the step across zero to %0d held",
+                     CROSSING_CHANNEL, taken, CROSSING_ERROR, last.start_value,
+                     clamp_integrator(longint'(last.start_value) + last.error)));
+    check_crossing_amplitude(32'h0000_00ff);
+
+    for (int channel = 0; channel <= 4; channel++) begin
+      reg_check(channel_address(channel, OFFSET_AMP_I));
+      reg_check(channel_address(channel, OFFSET_AMP_Q));
+    end
+    report_holds();
+    reg_check(ADDR_STATUS);
+    drain_frames();
+  endtask
+
+  // -------------------------------------------------------------------------
   // run
 
+  // Runs that name several tests reset both domains between them, for the
+  // minimum length, and start the next test from the bench's defaults.
+  task automatic reset_between_tests();
+    wait_core(20);
+    rst_core_n = 0;
+    rst_cfg_n = 0;
+    #(RESET_NS);
+    rst_core_n = 1;
+    rst_cfg_n = 1;
+    @(negedge clk_cfg);
+    adc_mode = ADC_OFF;
+    adc_data_kind = DATA_RANDOM;
+    adc_impulse_cycle = -1;
+    adc_extra_cycle = -1;
+    adc_drop_cycle = -1;
+    adc_first_valid_after = -1;
+    adc_noise = 256;
+    ready_mode = READY_HIGH;
+    ready_percent = 70;
+    window_check = 0;
+    xcheck_outputs = 0;
+    probe_from = -1;
+    expected_alignment = -1;
+    dropped_ends.delete();
+    wait_cfg(2);
+  endtask
+
+  task automatic run_test(string name);
+    held_updates_before = held_updates;
+    clipped_steps_before = clipped_steps;
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "regs": test_regs();
+      "start": test_start();
+      "stream": test_stream();
+      "fullscale": test_fullscale();
+      "table": test_table();
+      "reset_core": test_reset_core();
+      "reset_cfg": test_reset_cfg();
+      "reset_both": test_reset_both();
+      "xcheck": test_xcheck();
+      "decim": test_decim();
+      "channel_writes": test_channel_writes();
+      "clip_slots": test_clip_slots();
+      "clip_rules": test_clip_rules();
+      "clip_crossing": test_clip_crossing();
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   initial begin
     real cfg_phase_ns;
     real watchdog_ns;
@@ -3140,11 +3686,26 @@
     note($sformatf("test %s, seed %0d, %0d lanes, clk_core %0.3f ns, clk_cfg phase %0.2f ns",
                    test_name, seed, LANES, core_period_ns, cfg_phase_ns));
 
-    case (test_name)
-      "fullscale": watchdog_ns = 6.0e6;
-      "table": watchdog_ns = 3.0e6;
-      default: watchdog_ns = 1.5e6;
-    endcase
+    // a comma separates the tests of one run
+    test_names.delete();
+    begin
+      string name;
+      name = "";
+      for (int index = 0; index <= test_name.len(); index++)
+        if (index == test_name.len() || test_name[index] == ",") begin
+          test_names.push_back(name);
+          name = "";
+        end
+        else
+          name = {name, string'(test_name[index])};
+    end
+    watchdog_ns = 0.0;
+    foreach (test_names[index])
+      case (test_names[index])
+        "fullscale": watchdog_ns += 6.0e6;
+        "table", "clip_crossing": watchdog_ns += 3.0e6;
+        default: watchdog_ns += 1.5e6;
+      endcase
     fork
       begin
         #(watchdog_ns);
@@ -3164,32 +3725,22 @@
     rst_cfg_n = 1;
     @(negedge clk_cfg);
 
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "regs": test_regs();
-      "start": test_start();
-      "stream": test_stream();
-      "fullscale": test_fullscale();
-      "table": test_table();
-      "reset_core": test_reset_core();
-      "reset_cfg": test_reset_cfg();
-      "reset_both": test_reset_both();
-      "xcheck": test_xcheck();
-      "decim": test_decim();
-      "channel_writes": test_channel_writes();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    foreach (test_names[index]) begin
+      if (index > 0)
+        reset_between_tests();
+      run_test(test_names[index]);
+    end
 
     if (model.unloaded_reads > 0)
       fail($sformatf("bench set-up: the engine read %0d table entries that were never loaded (%s)",
                      model.unloaded_reads, model.unloaded_note));
     if (check_count == 0)
       fail("no check ran");
-    $display("SUMMARY test %s: %0d checks, %0d DAC words, %0d frames (%0d words, first word at most %0d cycles after the last sample), %0d drops, %0d register reads, %0d accesses (%0.1f clk_cfg cycles each), %0d errors",
+    $display("SUMMARY test %s: %0d checks, %0d DAC words, %0d frames (%0d words, first word at most %0d cycles after the last sample), %0d drops, %0d register reads, %0d accesses (%0.1f clk_cfg cycles each), %0d held updates, %0d steps taken while clipped, %0d errors",
              test_name, check_count, dac_words_checked, frames_checked, frame_words_checked,
              worst_first_word, frames_dropped, register_checks, access_count,
-             access_count > 0 ? real'(access_cycles_total) / real'(access_count) : 0.0, error_count);
+             access_count > 0 ? real'(access_cycles_total) / real'(access_count) : 0.0,
+             held_updates, clipped_steps, error_count);
     if (error_count == 0)
       $display("BENCH PASS");
     else
