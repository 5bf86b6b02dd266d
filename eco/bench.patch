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
 
+  // A step grows a component when it moves it away from zero. At zero every
+  // nonzero step grows it, and at the limit a step beyond it grows the
+  // unclamped sum, so the clamped value stays where it is.
+  function automatic bit step_grows(int value, longint error);
+    if (error == 0)
+      return 0;
+    if (value == 0)
+      return 1;
+    return (value > 0) == (error > 0);
+  endfunction
+
   // dac rounding and saturation
   function automatic void dac_word(input longint sum, output logic [15:0] word, output bit clipped);
     longint scaled;
@@ -145,6 +164,15 @@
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
@@ -172,6 +200,7 @@
     int window_fill;
     int window_index;
     int sample_index;
+    bit clip_words[CLIP_HISTORY];
 
     // a read of a table entry that was never loaded
     int unloaded_reads;
@@ -216,6 +245,8 @@
       window_fill = 0;
       window_index = 0;
       sample_index = 0;
+      for (int word = 0; word < CLIP_HISTORY; word++)
+        clip_words[word] = 0;
     endfunction
 
     // start and stop
@@ -329,24 +360,43 @@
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
+          result.held_i[channel] = hold_flag && step_grows(integrator_i[channel], error_i);
+          result.held_q[channel] = hold_flag && step_grows(integrator_q[channel], error_q);
+          if (!result.held_i[channel])
+            integrator_i[channel] = clamp_integrator(longint'(integrator_i[channel]) + error_i);
+          if (!result.held_q[channel])
+            integrator_q[channel] = clamp_integrator(longint'(integrator_q[channel]) + error_q);
         end
 
         // synthesis
@@ -365,6 +415,7 @@
 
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
@@ -555,6 +556,7 @@
     expect_entry.carrier = result.carrier;
     dac_queue.push_back(expect_entry);
     record_amplitudes(sample_cycle, result);
+    hold_sample(sample_cycle, sample, valid, result);
     if (!valid)
       add_status_event(STATUS_ADC_MISSING, sample_cycle, sample_cycle + 4, certain);
     if (result.nuller_clip)
@@ -594,6 +596,7 @@
     current_nuller = '0;
     current_carrier = '0;
     last_sample = 0;
+    previous_hold_flag = 0;
     clear_amplitudes(cycle);
     if (window_check)
       start_window_check(cycle);
@@ -1298,6 +1301,218 @@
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
+  localparam int CASE_CROSSING = 11;
+  localparam int CASE_ZERO = 12;
+  localparam int CASE_CLAMP = 13;
+  localparam int CASES = 14;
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
+                               "step across zero while clipped", "held at zero",
+                               "held at the clamp"};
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
+  function automatic bit component_case(int kind, int start_value, longint error, int after, bit held,
+                                        bit hold_flag);
+    int other;
+    other = other_outcome(start_value, error, held);
+    case (kind)
+      CASE_SHRINK:
+        return hold_flag && !held && error != 0 && magnitude(after) < magnitude(start_value);
+      CASE_CROSSING:
+        return hold_flag && !held && start_value != 0 && error != 0 && (after < 0) != (start_value < 0)
+               && after != 0 && magnitude(after) > magnitude(start_value);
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
+    bit grows_i;
+    bit grows_q;
+    other_i = other_outcome(result.before_i[channel], result.error_i[channel], result.held_i[channel]);
+    other_q = other_outcome(result.before_q[channel], result.error_q[channel], result.held_q[channel]);
+    visible_i = other_i != result.integrator_i[channel];
+    visible_q = other_q != result.integrator_q[channel];
+    grows_i = step_grows(result.before_i[channel], result.error_i[channel]);
+    grows_q = step_grows(result.before_q[channel], result.error_q[channel]);
+    if (kind < CASE_RELEASE)
+      return channel % 4 == kind - CASE_ONSET && result.hold_flag && !previous_hold_flag
+             && ((result.held_i[channel] && visible_i) || (result.held_q[channel] && visible_q));
+    if (kind < CASE_I_HELD_Q_STEPPED)
+      return channel % 4 == kind - CASE_RELEASE && !result.hold_flag && previous_hold_flag
+             && ((grows_i && visible_i) || (grows_q && visible_q));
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
+    if (result.hold_flag)
+      flagged_samples++;
+    latest_nuller_clip = result.nuller_clip;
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
+    note($sformatf("held updates %0d in this test, %0d in the run (I %0d, Q %0d) in %0d flagged samples",
+                   held_updates - held_updates_before, held_updates, held_updates_i,
+                   held_updates_q, flagged_samples));
+    if (held_updates == held_updates_before)
+      fail("no update was held, so the test did not exercise the anti-windup rule");
+  endfunction
+
+  // -------------------------------------------------------------------------
   // core reset seen at the pins
 
   function automatic void flush_core_state();
@@ -3116,8 +3331,139 @@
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
+    catch_cases(CASE_I_HELD_Q_STEPPED, CASE_CROSSING, 2000);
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
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   initial begin
     real cfg_phase_ns;
     real watchdog_ns;
@@ -3140,11 +3486,26 @@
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
+        "table": watchdog_ns += 3.0e6;
+        default: watchdog_ns += 1.5e6;
+      endcase
     fork
       begin
         #(watchdog_ns);
@@ -3164,32 +3525,22 @@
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
+    $display("SUMMARY test %s: %0d checks, %0d DAC words, %0d frames (%0d words, first word at most %0d cycles after the last sample), %0d drops, %0d register reads, %0d accesses (%0.1f clk_cfg cycles each), %0d held updates, %0d errors",
              test_name, check_count, dac_words_checked, frames_checked, frame_words_checked,
              worst_first_word, frames_dropped, register_checks, access_count,
-             access_count > 0 ? real'(access_cycles_total) / real'(access_count) : 0.0, error_count);
+             access_count > 0 ? real'(access_cycles_total) / real'(access_count) : 0.0,
+             held_updates, error_count);
     if (error_count == 0)
       $display("BENCH PASS");
     else
