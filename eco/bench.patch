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
@@ -103,6 +111,17 @@
     return int'(value);
   endfunction
 
+  // With the clip flag set, a component holds exactly when its step would grow
+  // its magnitude, the sum taken before the clamp. A step across zero that ends
+  // no further from zero is taken.
+  function automatic bit clip_holds(int value, longint error);
+    longint start;
+    longint sum;
+    start = longint'(value);
+    sum = start + error;
+    return ((sum < 0) ? -sum : sum) > ((start < 0) ? -start : start);
+  endfunction
+
   // dac rounding and saturation
   function automatic void dac_word(input longint sum, output logic [15:0] word, output bit clipped);
     longint scaled;
@@ -145,6 +164,17 @@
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
+    int nuller_cosine[MAX_CHANNELS];
+    int nuller_sine[MAX_CHANNELS];
   } sample_result_t;
 
   class witney_dan_model;
@@ -172,6 +202,7 @@
     int window_fill;
     int window_index;
     int sample_index;
+    bit clip_words[CLIP_HISTORY];
 
     // a read of a table entry that was never loaded
     int unloaded_reads;
@@ -216,6 +247,8 @@
       window_fill = 0;
       window_index = 0;
       sample_index = 0;
+      for (int word = 0; word < CLIP_HISTORY; word++)
+        clip_words[word] = 0;
     endfunction
 
     // start and stop
@@ -329,29 +362,50 @@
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
         nuller_phase = phase[channel][31:16] + cal[channel];
         read_table(lane, nuller_phase[15:5], enable[channel], nuller_cosine, nuller_sine);
+        result.nuller_cosine[channel] = enable[channel] ? nuller_cosine : 0;
+        result.nuller_sine[channel] = enable[channel] ? nuller_sine : 0;
         if (enable[channel]) begin
           nuller_sum += longint'(integrator_i[channel] >>> 8) * longint'(nuller_cosine)
                       + longint'(integrator_q[channel] >>> 8) * longint'(nuller_sine);
@@ -365,6 +419,7 @@
 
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
@@ -188,6 +190,8 @@
   logic [13:0] adc_constant = '0;
   int adc_impulse_cycle = -1;
   logic [13:0] adc_impulse_word = '0;
+  int adc_burst_first = -1;
+  logic [13:0] adc_burst[$];
   int adc_extra_cycle = -1;
   int adc_drop_cycle = -1;
   int adc_first_valid_after = -1;
@@ -224,6 +228,13 @@
       DATA_CONSTANT: return adc_constant;
       DATA_PLANT: return plant_word();
       DATA_IMPULSE: return (core_cycle == adc_impulse_cycle) ? adc_impulse_word : 14'd0;
+      DATA_BURST: begin
+        if (core_cycle < adc_burst_first)
+          return adc_constant;
+        if ((core_cycle - adc_burst_first) / 4 < adc_burst.size())
+          return adc_burst[(core_cycle - adc_burst_first) / 4];
+        return 14'd0;
+      end
       default: return 14'(random_word());
     endcase
   endfunction
@@ -383,12 +394,16 @@
     bit optional;
     int k;
     logic [31:0] words[FRAME_WORDS];
+    logic [31:0] rule_words[FRAME_WORDS];
+    int rule_clear;
   } frame_expect_t;
 
   typedef struct {
     int from_cycle;
     int value_i;
     int value_q;
+    int rule_i;
+    int rule_q;
   } amplitude_entry_t;
 
   int engine_state = STATE_STOPPED;
@@ -510,10 +525,13 @@
 
   function automatic void record_amplitudes(int sample_cycle, sample_result_t result);
     amplitude_entry_t entry;
+    follow_hold_rule(sample_cycle, result);
     for (int channel = 0; channel < CHANNELS; channel++) begin
       entry.from_cycle = sample_cycle + 4 + (channel % 4);
       entry.value_i = result.integrator_i[channel];
       entry.value_q = result.integrator_q[channel];
+      entry.rule_i = rule_amplitude(channel, 0);
+      entry.rule_q = rule_amplitude(channel, 1);
       amplitude_history[channel].push_back(entry);
       if (amplitude_history[channel].size() > 64)
         void'(amplitude_history[channel].pop_front());
@@ -522,11 +540,14 @@
 
   function automatic void clear_amplitudes(int from_cycle);
     amplitude_entry_t entry;
+    clear_hold_rule();
     for (int channel = 0; channel < CHANNELS; channel++) begin
       amplitude_history[channel].delete();
       entry.from_cycle = from_cycle;
       entry.value_i = 0;
       entry.value_q = 0;
+      entry.rule_i = 0;
+      entry.rule_q = 0;
       amplitude_history[channel].push_back(entry);
     end
   endfunction
@@ -555,6 +576,7 @@
     expect_entry.carrier = result.carrier;
     dac_queue.push_back(expect_entry);
     record_amplitudes(sample_cycle, result);
+    hold_sample(sample_cycle, sample, valid, result);
     if (!valid)
       add_status_event(STATUS_ADC_MISSING, sample_cycle, sample_cycle + 4, certain);
     if (result.nuller_clip)
@@ -569,8 +591,11 @@
       frame_entry.window = result.window;
       frame_entry.end_cycle = sample_cycle;
       frame_entry.optional = engine_state == STATE_STOPPING;
-      for (int word = 0; word < FRAME_WORDS; word++)
+      for (int word = 0; word < FRAME_WORDS; word++) begin
         frame_entry.words[word] = result.frame_words[word];
+        frame_entry.rule_words[word] = rule_frame_word(word);
+      end
+      frame_entry.rule_clear = rule_clear_count();
       frame_queue.push_back(frame_entry);
       window_ends.push_back(sample_cycle);
     end
@@ -594,6 +619,7 @@
     current_nuller = '0;
     current_carrier = '0;
     last_sample = 0;
+    previous_hold_flag = 0;
     clear_amplitudes(cycle);
     if (window_check)
       start_window_check(cycle);
@@ -796,6 +822,7 @@
       fail($sformatf("frame of window %0d sent although 32 frames were waiting when it ended",
                      frame_queue[0].window));
     check_first_word(frame_queue[0].window, frame_queue[0].end_cycle);
+    check_frame_rule(frame_queue[0]);
     frames_checked++;
     frame_words_checked += FRAME_WORDS;
     void'(frame_queue.pop_front());
@@ -1298,6 +1325,518 @@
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
+                               "step across zero taken, it does not grow the magnitude",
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
+  int rule_checks = 0;
+  int rule_checks_before = 0;
+
+  // one channel's I per sample, for the tests that follow a single step
+  typedef struct {
+    int sample;
+    int cycle;
+    logic [13:0] word;
+    logic [15:0] nuller;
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
+        return hold_flag && !held && after != 0 && crosses_zero(start_value, after)
+               && magnitude(after) <= magnitude(start_value);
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
+    if (trace_on) begin
+      entry.sample = sample;
+      entry.cycle = sample_cycle;
+      entry.word = valid ? history_data[sample_cycle % HISTORY] : 14'd0;
+      entry.nuller = result.nuller;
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
+    int request_cycle;
+    int ack_cycle;
+    wait_core(24);
+    reg_read(channel_address(capture.channel, OFFSET_AMP_I), value_i, request_cycle, ack_cycle);
+    check_amplitude_rule(capture.channel, 0, value_i, request_cycle, ack_cycle,
+                         value_i === 32'(capture.expected_i));
+    reg_read(channel_address(capture.channel, OFFSET_AMP_Q), value_q, request_cycle, ack_cycle);
+    check_amplitude_rule(capture.channel, 1, value_q, request_cycle, ack_cycle,
+                         value_q === 32'(capture.expected_q));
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
+    if (rule_checks == rule_checks_before)
+      fail("nothing that the engine showed was judged by the hold rule in this test");
+  endfunction
+
+  // -------------------------------------------------------------------------
+  // hold rule on the engine's amplitudes
+
+  // The bench runs every integrator through the hold rule itself, with the
+  // model's errors, clip flags and nuller table values, and judges what the
+  // engine shows against it: AMP_I and AMP_Q, every frame word, and every
+  // nuller DAC word against the comb of the rule's amplitudes. A model with
+  // the engine's own fault agrees with the engine, so the step at which the
+  // model first left the rule is what names the fault.
+  typedef struct {
+    bit found;
+    int sample;
+    bit flag;
+    int start_value;
+    longint error;
+    int model_value;
+    int rule_value;
+  } rule_departure_t;
+
+  int rule_values[2][CHANNELS];
+  longint rule_sums[2][CHANNELS];
+  int rule_fill = 0;
+  logic [31:0] rule_words[FRAME_WORDS];
+  rule_departure_t rule_departures[2][CHANNELS];
+  rule_departure_t previous_departures[2][CHANNELS];
+  int rule_clears = 1;
+  int rule_reported[2][CHANNELS];
+
+  typedef struct {
+    int cycle;
+    int sample;
+    logic [15:0] word;
+    logic [15:0] model_word;
+  } rule_dac_t;
+
+  rule_dac_t rule_dac_words[$];
+  logic [15:0] dac_seen[HISTORY];
+  bit dac_seen_valid[HISTORY];
+  int dac_rule_reported = -1;
+
+  function automatic bit step_grows(int start_value, longint error);
+    return magnitude(longint'(start_value) + error) > magnitude(start_value);
+  endfunction
+
+  function automatic int rule_amplitude(int channel, int component);
+    return rule_values[component][channel];
+  endfunction
+
+  function automatic logic [31:0] rule_frame_word(int word);
+    return rule_words[word];
+  endfunction
+
+  // Each clear is counted, because frames from before a stop or a core reset
+  // can still be on their way after it. Their departures are kept until the
+  // next clear.
+  function automatic int rule_clear_count();
+    return rule_clears;
+  endfunction
+
+  function automatic void clear_hold_rule();
+    previous_departures = rule_departures;
+    for (int component = 0; component < 2; component++)
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        rule_values[component][channel] = 0;
+        rule_sums[component][channel] = 0;
+        rule_departures[component][channel].found = 0;
+      end
+    rule_fill = 0;
+    rule_clears++;
+    rule_dac_words.delete();
+  endfunction
+
+  function automatic void follow_hold_rule(int sample_cycle, sample_result_t result);
+    int start_value;
+    int next_value;
+    int model_value;
+    longint error;
+    bit model_held;
+    int k;
+    longint nuller_sum;
+    rule_dac_t dac_entry;
+    bit clipped;
+    nuller_sum = 0;
+    for (int channel = 0; channel < CHANNELS; channel++)
+      for (int component = 0; component < 2; component++) begin
+        start_value = rule_values[component][channel];
+        error = component ? result.error_q[channel] : result.error_i[channel];
+        model_value = component ? result.integrator_q[channel] : result.integrator_i[channel];
+        model_held = component ? result.held_q[channel] : result.held_i[channel];
+
+        // one step under the rule
+        if (result.hold_flag && step_grows(start_value, error))
+          next_value = start_value;
+        else
+          next_value = clamp_integrator(longint'(start_value) + error);
+        if (result.hold_flag && error != 0 && !model_held)
+          clipped_steps++;
+
+        if (next_value != model_value && !rule_departures[component][channel].found)
+          rule_departures[component][channel] = '{found: 1, sample: (sample_cycle - alignment) / 4,
+                                                  flag: result.hold_flag, start_value: start_value,
+                                                  error: error, model_value: model_value,
+                                                  rule_value: next_value};
+        rule_values[component][channel] = next_value;
+        rule_sums[component][channel] += longint'(next_value);
+        nuller_sum += longint'(next_value >>> 8) * longint'(component ? result.nuller_sine[channel]
+                                                                      : result.nuller_cosine[channel]);
+      end
+
+    // nuller word of this sample, due at the DAC pins 11 cycles after its pin cycle
+    dac_entry.cycle = sample_cycle + LATENCY;
+    dac_entry.sample = (sample_cycle - alignment) / 4;
+    dac_entry.model_word = result.nuller;
+    dac_word(nuller_sum, dac_entry.word, clipped);
+    rule_dac_words.push_back(dac_entry);
+
+    // frame words of the window that this sample ends
+    rule_fill++;
+    if (result.frame_done) begin
+      k = 0;
+      while ((1 << k) < rule_fill)
+        k++;
+      for (int channel = 0; channel < CHANNELS; channel++)
+        for (int component = 0; component < 2; component++) begin
+          rule_words[2 * channel + component] = window_word(rule_sums[component][channel], k);
+          rule_sums[component][channel] = 0;
+        end
+      rule_fill = 0;
+    end
+  endfunction
+
+  // The first step at which the model left the rule names the fault only where
+  // the engine shows the model's value.
+  function automatic void report_departure(string place, rule_departure_t step, bit model_agrees,
+                                           string shown);
+    if (model_agrees && step.found && step.flag && step.model_value == step.start_value
+        && !step_grows(step.start_value, step.error))
+      fail($sformatf("sample %0d: %s held at %0d with error %0d while clipped, although the step to %0d would not grow its magnitude (%s)",
+                     step.sample, place, step.start_value, step.error, step.rule_value, shown));
+    else if (model_agrees && step.found && step.flag && step.model_value != step.start_value
+             && step_grows(step.start_value, step.error))
+      fail($sformatf("sample %0d: %s stepped from %0d to %0d with error %0d while clipped, which grows its magnitude (%s)",
+                     step.sample, place, step.start_value, step.model_value, step.error, shown));
+    else
+      fail($sformatf("%s leaves the hold rule: %s", place, shown));
+  endfunction
+
+  // One report for each component between clears, because every later value
+  // of a component that left the rule differs too.
+  function automatic void judge_rule(int channel, int component, bit fits, bit model_agrees,
+                                     int clear, string shown);
+    rule_departure_t step;
+    rule_checks++;
+    check_count++;
+    if (fits || rule_reported[component][channel] == clear)
+      return;
+    rule_reported[component][channel] = clear;
+    step = rule_departures[component][channel];
+    if (clear == rule_clears - 1)
+      step = previous_departures[component][channel];
+    else if (clear != rule_clears)
+      step.found = 0;
+    report_departure($sformatf("channel %0d %s", channel, component ? "Q" : "I"), step,
+                     model_agrees, shown);
+  endfunction
+
+  // Every nuller DAC word against the comb of the rule's amplitudes. Words of
+  // samples that a per-channel write left open are judged once it closes, from
+  // the words seen.
+  function automatic void check_dac_rule();
+    rule_dac_t entry;
+    rule_departure_t step;
+    rule_departure_t first;
+    int channel;
+    int component;
+    logic [15:0] shown;
+    dac_seen[core_cycle % HISTORY] = dac_nuller;
+    dac_seen_valid[core_cycle % HISTORY] = engine_state == STATE_RUNNING && dac_strobe === 1'b1;
+    while (rule_dac_words.size() > 0 && rule_dac_words[0].cycle <= core_cycle) begin
+      entry = rule_dac_words.pop_front();
+      if (entry.cycle < core_cycle - HISTORY + 8 || !dac_seen_valid[entry.cycle % HISTORY])
+        continue;
+      shown = dac_seen[entry.cycle % HISTORY];
+      rule_checks++;
+      check_count++;
+      if (shown === entry.word || dac_rule_reported == rule_clears)
+        continue;
+      dac_rule_reported = rule_clears;
+
+      // the earliest departure names the fault
+      first.found = 0;
+      channel = 0;
+      component = 0;
+      for (int index = 0; index < 2 * CHANNELS; index++) begin
+        step = rule_departures[index % 2][index / 2];
+        if (step.found && (!first.found || step.sample < first.sample)) begin
+          first = step;
+          channel = index / 2;
+          component = index % 2;
+        end
+      end
+      report_departure(first.found ? $sformatf("channel %0d %s", channel, component ? "Q" : "I")
+                                   : "the nuller comb", first, shown === entry.model_word,
+                       $sformatf("nuller DAC word of sample %0d reads %0d, the rule gives %0d",
+                                 entry.sample, $signed(shown), $signed(entry.word)));
+    end
+  endfunction
+
+  // an amplitude register read, against the rule's values held during the access
+  function automatic void check_amplitude_rule(int channel, bit component_q, logic [31:0] value,
+                                               int request_cycle, int ack_cycle, bit model_agrees);
+    bit fits;
+    int rule;
+    int count;
+    count = amplitude_history[channel].size();
+    fits = 0;
+    rule = component_q ? amplitude_history[channel][count - 1].rule_q
+                       : amplitude_history[channel][count - 1].rule_i;
+    for (int index = 0; index < count && !fits; index++) begin
+      if (index + 1 < count
+          && amplitude_history[channel][index + 1].from_cycle <= request_cycle - 2)
+        continue;
+      if (amplitude_history[channel][index].from_cycle > ack_cycle + 2)
+        break;
+      rule = component_q ? amplitude_history[channel][index].rule_q
+                         : amplitude_history[channel][index].rule_i;
+      fits = value === 32'(rule);
+    end
+    judge_rule(channel, component_q, fits, model_agrees, rule_clears,
+               $sformatf("AMP_%s reads 0x%08h, the rule gives 0x%08h", component_q ? "Q" : "I",
+                         value, 32'(rule)));
+  endfunction
+
+  function automatic void check_frame_rule(frame_expect_t expected);
+    int word;
+    for (int channel = 0; channel < CHANNELS; channel++)
+      for (int component = 0; component < 2; component++) begin
+        word = 2 * channel + component;
+        judge_rule(channel, component, observed_words[word] === expected.rule_words[word], 1,
+                   expected.rule_clear,
+                   $sformatf("frame of window %0d, word %0d reads 0x%08h, the rule gives 0x%08h",
+                             expected.window, word, observed_words[word],
+                             expected.rule_words[word]));
+      end
+  endfunction
+
+  // -------------------------------------------------------------------------
   // core reset seen at the pins
 
   function automatic void flush_core_state();
@@ -1364,6 +1903,7 @@
         check_known_outputs(first_strobe_cycle >= 0);
 
       check_engine_outputs();
+      check_dac_rule();
 
       if (probe_from >= 0 && probe_change < 0 && core_cycle > probe_from
           && (dac_nuller !== previous_nuller || dac_carrier !== previous_carrier))
@@ -1588,6 +2128,7 @@
       fail($sformatf("AMP_%s of channel %0d reads %0d, expected %0d (or a value held during the access)",
                      component_q ? "Q" : "I", channel, $signed(value), held));
     end
+    check_amplitude_rule(channel, component_q, value, request_cycle, ack_cycle, allowed);
   endfunction
 
   // read and compare with what the model and the event record allow
@@ -3116,8 +3657,333 @@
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
+  // tests: steps across zero while clipped
+
+  // With FREQ at zero every channel demodulates with c = 32767. Channels 0 to 2
+  // and 4 wind up at gain 6 on words of +8191 until the nuller comb clips, with
+  // channel 4's nuller phase in antiphase. Channel 3 at gain 0 reaches the clamp
+  // at sample 9, and its nuller phase is turned 90 degrees, so that its I adds
+  // almost nothing to the comb. Turning channel 4 back while running leaves the
+  // comb clipped about twice over, so a short burst of negative words keeps it
+  // clipped. A word of -8192 steps channel 3's I by -1,048,544 and a word of
+  // -4096 by -524,272.
+  localparam int CROSSING_CHANNEL = 3;
+  localparam int CROSSING_CLAMP_SAMPLE = 9;
+  localparam int CROSSING_WINDUP_SAMPLES = 300;
+  localparam logic [13:0] CROSSING_WORD = 14'h2000;
+  localparam logic [13:0] CROSSING_HALF_WORD = 14'h3000;
+  localparam longint CROSSING_ERROR = -1048544;
+  localparam longint CROSSING_HALF_ERROR = -524272;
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
+    else
+      note($sformatf("AMP_I of channel %0d reads 0x%08h", CROSSING_CHANNEL, value));
+  endtask
+
+  task automatic crossing_windup();
+    int clamp_sample;
+    int clip_sample;
+    int write_sample;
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
+  endtask
+
+  // The words from the next sample on, then zeros. Each word must find the
+  // flag set and leave its own nuller word at 0x7fff.
+  task automatic crossing_burst(logic [13:0] words[$], output trace_entry_t steps[$]);
+    int last_cycle;
+    @(negedge clk_core);
+    adc_burst = words;
+    adc_burst_first = next_adc_cycle(core_cycle + 4);
+    adc_data_kind = DATA_BURST;
+    last_cycle = adc_burst_first + 4 * (words.size() - 1);
+    while (core_cycle < last_cycle + 4 * 7)
+      @(negedge clk_core);
+    trace_on = 0;
+
+    steps.delete();
+    foreach (trace[index])
+      if (trace[index].cycle >= adc_burst_first && trace[index].cycle <= last_cycle)
+        steps.push_back(trace[index]);
+    check_count++;
+    if (steps.size() != words.size())
+      fail($sformatf("the bench followed %0d samples of a burst of %0d words", steps.size(),
+                     words.size()));
+    foreach (steps[index]) begin
+      check_count++;
+      if (steps[index].word !== words[index] || !steps[index].hold_flag
+          || steps[index].nuller !== 16'h7fff)
+        fail($sformatf("sample %0d: word 0x%04h, flag %0d and nuller word 0x%04h, the case gives word 0x%04h, a set flag and 0x7fff",
+                       steps[index].sample, steps[index].word, steps[index].hold_flag,
+                       steps[index].nuller, words[index]));
+    end
+  endtask
+
+  task automatic crossing_finish();
+    for (int channel = 0; channel <= 4; channel++) begin
+      reg_check(channel_address(channel, OFFSET_AMP_I));
+      reg_check(channel_address(channel, OFFSET_AMP_Q));
+    end
+    report_holds();
+    reg_check(ADDR_STATUS);
+    drain_frames();
+  endtask
+
+  // Nine words of -8192. Eight steps end at 255, and the ninth, to -1,048,289,
+  // would grow the magnitude, so it is held.
+  task automatic test_clip_crossing();
+    logic [13:0] words[$];
+    trace_entry_t steps[$];
+    int taken;
+    crossing_windup();
+    for (int index = 0; index < 9; index++)
+      words.push_back(CROSSING_WORD);
+    crossing_burst(words, steps);
+
+    taken = 0;
+    foreach (steps[index]) begin
+      taken += !steps[index].held;
+      check_count++;
+      if (steps[index].error != CROSSING_ERROR)
+        fail($sformatf("sample %0d: channel %0d has error %0d, the case gives %0d", steps[index].sample,
+                       CROSSING_CHANNEL, steps[index].error, CROSSING_ERROR));
+    end
+    check_count++;
+    if (steps.size() != 9 || taken != 8 || !steps[8].held || steps[8].start_value != 255)
+      fail($sformatf("channel %0d took %0d of %0d negative words, the case gives 8 steps to 255 and the last one held",
+                     CROSSING_CHANNEL, taken, steps.size()));
+    else
+      note($sformatf("channel %0d: %0d steps of %0d to %0d, the step across zero to %0d held",
+                     CROSSING_CHANNEL, taken, CROSSING_ERROR, steps[8].start_value,
+                     clamp_integrator(longint'(steps[8].start_value) + steps[8].error)));
+    check_crossing_amplitude(32'h0000_00ff);
+    crossing_finish();
+  endtask
+
+  // Seven words of -8192 bring channel 3's I to 1,048,799 and one of -4096 to
+  // 524,527. The last word of -8192 crosses zero to -524,017, a smaller
+  // magnitude, so it is taken although the flag is set.
+  task automatic test_clip_crossing_shrinks();
+    logic [13:0] words[$];
+    trace_entry_t steps[$];
+    longint error;
+    int ends[3] = '{1048799, 524527, -524017};
+    crossing_windup();
+    for (int index = 0; index < 9; index++)
+      words.push_back((index == 7) ? CROSSING_HALF_WORD : CROSSING_WORD);
+    crossing_burst(words, steps);
+
+    foreach (steps[index]) begin
+      error = (index == 7) ? CROSSING_HALF_ERROR : CROSSING_ERROR;
+      check_count++;
+      if (steps[index].error != error || steps[index].held)
+        fail($sformatf("sample %0d: channel %0d %s a step of %0d, the case gives a step of %0d taken",
+                       steps[index].sample, CROSSING_CHANNEL, steps[index].held ? "held" : "took",
+                       steps[index].error, error));
+    end
+    check_count++;
+    if (steps.size() != 9 || steps[6].end_value != ends[0] || steps[7].end_value != ends[1]
+        || steps[8].end_value != ends[2])
+      fail($sformatf("channel %0d ends the burst at %0d, the case gives %0d, %0d and %0d after the last three words",
+                     CROSSING_CHANNEL, (steps.size() > 0) ? steps[steps.size() - 1].end_value : 0,
+                     ends[0], ends[1], ends[2]));
+    else
+      note($sformatf("channel %0d: %0d to %0d and %0d, then the step across zero to %0d taken",
+                     CROSSING_CHANNEL, INTEGRATOR_LIMIT, ends[0], ends[1], ends[2]));
+    check_crossing_amplitude(32'hfff8_010f);
+    crossing_finish();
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
+    rule_checks_before = rule_checks;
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
+      "clip_crossing_shrinks": test_clip_crossing_shrinks();
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   initial begin
     real cfg_phase_ns;
     real watchdog_ns;
@@ -3140,11 +4006,26 @@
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
+        "table", "clip_crossing", "clip_crossing_shrinks": watchdog_ns += 3.0e6;
+        default: watchdog_ns += 1.5e6;
+      endcase
     fork
       begin
         #(watchdog_ns);
@@ -3164,32 +4045,22 @@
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
+    $display("SUMMARY test %s: %0d checks, %0d DAC words, %0d frames (%0d words, first word at most %0d cycles after the last sample), %0d drops, %0d register reads, %0d accesses (%0.1f clk_cfg cycles each), %0d held updates, %0d steps taken while clipped, %0d values judged by the hold rule, %0d errors",
              test_name, check_count, dac_words_checked, frames_checked, frame_words_checked,
              worst_first_word, frames_dropped, register_checks, access_count,
-             access_count > 0 ? real'(access_cycles_total) / real'(access_count) : 0.0, error_count);
+             access_count > 0 ? real'(access_cycles_total) / real'(access_count) : 0.0,
+             held_updates, clipped_steps, rule_checks, error_count);
     if (error_count == 0)
       $display("BENCH PASS");
     else
