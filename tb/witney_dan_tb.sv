// Witney-DAN top-level testbench
`timescale 1ns/1ps

// Lane count, set by each level's design description
`ifndef WITNEY_DAN_LANES
`define WITNEY_DAN_LANES 4
`endif

module witney_dan_tb;
  import witney_dan_model_pkg::*;

  localparam int LANES = `WITNEY_DAN_LANES;
  localparam int CHANNELS = 4 * LANES;
  localparam int FRAME_WORDS = 8 * LANES;
  localparam int HISTORY = 1024;
  localparam int CFG_TIMEOUT = 64;
  localparam int RESET_NS = 200;
  localparam int LATENCY = 11;

  // Frame decision window. A window's drop or keep is decided some cycles
  // after its last sample reaches the pins, and the specification gives no
  // exact cycle, so we allow this many.
  localparam int DECISION_CYCLES = 48;

  // Bound on the first word of a frame when the stream is idle, counted from the
  // pin cycle of the window's last sample: the slot-3 update (7), one decimator
  // stage, the lane's eight buffer writes and the specification's eight cycles.
  localparam int FRAME_FIRST_WORD_LIMIT = 24;

  localparam int STATE_STOPPED = 0;
  localparam int STATE_STARTING = 1;
  localparam int STATE_RUNNING = 2;
  localparam int STATE_STOPPING = 3;

  localparam int NEVER = 32'h7fff_ffff;

  // ports
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 1;
  logic rst_cfg_n = 1;
  logic [13:0] adc_data = '0;
  logic adc_valid = 0;
  wire [15:0] dac_nuller;
  wire [15:0] dac_carrier;
  wire dac_strobe;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [31:0] frame_data;
  wire frame_valid;
  wire frame_last;
  logic frame_ready = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  witney_dan dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .dac_nuller(dac_nuller),
    .dac_carrier(dac_carrier),
    .dac_strobe(dac_strobe),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_last(frame_last),
    .frame_ready(frame_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  witney_dan_model model;

  // run settings
  string test_name = "";
  int seed = 1;
  real core_period_ns = 12.5;
  real cfg_period_ns = 40.0;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  // results
  int error_count = 0;
  int check_count = 0;
  int dac_words_checked = 0;
  int frames_checked = 0;
  int frame_words_checked = 0;
  int register_checks = 0;

  // counters
  int core_cycle = 0;
  int cfg_cycle = 0;

  // -------------------------------------------------------------------------
  // utilities

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  function automatic logic [31:0] random_word();
    return 32'(next_random() >> 11);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR t=%0t core cycle %0d: %s", $time, core_cycle, message);
    else if (error_count == 41)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string message);
    $display("NOTE t=%0t core cycle %0d: %s", $time, core_cycle, message);
  endfunction

  // -------------------------------------------------------------------------
  // clocks

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_cfg)
    cfg_cycle <= cfg_cycle + 1;

  task automatic run_clocks(real cfg_phase_ns);
    fork
      forever begin
        #(core_period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(cfg_period_ns / 2.0);
          clk_cfg = ~clk_cfg;
        end
      end
    join_none
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(negedge clk_cfg);
  endtask

  // -------------------------------------------------------------------------
  // ADC and stream stimulus

  localparam int ADC_OFF = 0;
  localparam int ADC_PERIODIC = 1;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_CONSTANT = 1;
  localparam int DATA_PLANT = 2;
  localparam int DATA_IMPULSE = 3;

  int adc_mode = ADC_OFF;
  int adc_phase = 0;
  int adc_data_kind = DATA_RANDOM;
  logic [13:0] adc_constant = '0;
  int adc_impulse_cycle = -1;
  logic [13:0] adc_impulse_word = '0;
  int adc_extra_cycle = -1;
  int adc_drop_cycle = -1;
  int adc_first_valid_after = -1;
  int adc_noise = 256;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  int ready_mode = READY_HIGH;
  int ready_percent = 70;

  logic history_valid[HISTORY];
  logic [13:0] history_data[HISTORY];

  function automatic logic [13:0] saturate14(int value);
    if (value > 8191)
      return 14'd8191;
    if (value < -8192)
      return 14'h2000;
    return 14'(value);
  endfunction

  // SQUID residual: carrier minus nuller as seen at the DAC pins, plus noise
  function automatic logic [13:0] plant_word();
    int residual;
    residual = (int'(signed'(dac_carrier)) - int'(signed'(dac_nuller))) / 8;
    residual += random_range(-adc_noise, adc_noise);
    return saturate14(residual);
  endfunction

  function automatic logic [13:0] adc_sample_word();
    case (adc_data_kind)
      DATA_CONSTANT: return adc_constant;
      DATA_PLANT: return plant_word();
      DATA_IMPULSE: return (core_cycle == adc_impulse_cycle) ? adc_impulse_word : 14'd0;
      default: return 14'(random_word());
    endcase
  endfunction

  function automatic void drive_adc();
    bit valid;
    valid = 0;
    if (adc_mode == ADC_PERIODIC && core_cycle >= adc_first_valid_after)
      valid = (((core_cycle - adc_phase) % 4) + 4) % 4 == 0;
    if (core_cycle == adc_drop_cycle)
      valid = 0;
    if (core_cycle == adc_extra_cycle)
      valid = 1;
    adc_valid = valid;
    adc_data = valid ? adc_sample_word() : 14'(random_word());
    history_valid[core_cycle % HISTORY] = valid;
    history_data[core_cycle % HISTORY] = adc_data;
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_LOW: frame_ready = 0;
      READY_HIGH: frame_ready = 1;
      default: frame_ready = random_range(0, 99) < ready_percent;
    endcase
  endfunction

  // first cycle of the periodic stream at or after the given cycle
  function automatic int next_adc_cycle(int from);
    int cycle;
    cycle = from;
    while ((((cycle - adc_phase) % 4) + 4) % 4 != 0)
      cycle++;
    return cycle;
  endfunction

  // -------------------------------------------------------------------------
  // status expectations

  typedef struct {
    int bit_index;
    int low;
    int high;
    bit certain;
  } status_event_t;

  // A few of the earliest and of the latest events of each bit decide every read.
  status_event_t status_events[$];
  int status_event_counts[6] = '{default: 0};
  int status_clear_low[6] = '{default: -1};
  int status_clear_high[6] = '{default: -1};

  function automatic void add_status_event(int bit_index, int low, int high, bit certain);
    status_event_t event_entry;
    int seen;
    if (status_event_counts[bit_index] >= 24) begin
      seen = 0;
      for (int entry = 0; entry < status_events.size(); entry++)
        if (status_events[entry].bit_index == bit_index) begin
          seen++;
          if (seen == 12) begin
            status_events.delete(entry);
            break;
          end
        end
      status_event_counts[bit_index]--;
    end
    event_entry.bit_index = bit_index;
    event_entry.low = low;
    event_entry.high = high;
    event_entry.certain = certain;
    status_events.push_back(event_entry);
    status_event_counts[bit_index]++;
  endfunction

  function automatic void keep_status_events(logic [5:0] mask, int low, bit keep_later);
    status_event_t kept[$];
    for (int bit_index = 0; bit_index < 6; bit_index++)
      status_event_counts[bit_index] = 0;
    for (int entry = 0; entry < status_events.size(); entry++)
      if (!mask[status_events[entry].bit_index]
          || (keep_later ? status_events[entry].high >= low : status_events[entry].high < low)) begin
        kept.push_back(status_events[entry]);
        status_event_counts[status_events[entry].bit_index]++;
      end
    status_events = kept;
  endfunction

  function automatic void clear_status_bits(logic [5:0] mask, int low, int high);
    keep_status_events(mask, low, 1);
    for (int bit_index = 0; bit_index < 6; bit_index++)
      if (mask[bit_index]) begin
        status_clear_low[bit_index] = low;
        status_clear_high[bit_index] = high;
      end
  endfunction

  function automatic void make_events_uncertain(int from_cycle);
    for (int entry = 0; entry < status_events.size(); entry++)
      if (status_events[entry].high >= from_cycle)
        status_events[entry].certain = 0;
  endfunction

  function automatic void drop_events_after(int from_cycle);
    keep_status_events(6'h3f, from_cycle, 0);
  endfunction

  // frame_drop_expect: -1 not judged, 0 or 1 expected
  function automatic void check_status(logic [31:0] value, int read_low, int read_high,
                                       int frame_drop_expect);
    bit must_be_set;
    bit may_be_set;
    string names[6] = '{"ADC_EXTRA", "ADC_MISSING", "NULLER_CLIP", "CARRIER_CLIP",
                        "TABLE_BUSY", "FRAME_DROP"};
    check_count++;
    if (value[31:6] != 0)
      fail($sformatf("STATUS unused bits read 0x%08h", value));
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      must_be_set = 0;
      may_be_set = 0;
      for (int entry = 0; entry < status_events.size(); entry++) begin
        if (status_events[entry].bit_index != bit_index)
          continue;
        if (status_events[entry].certain
            && status_events[entry].low > status_clear_high[bit_index] + 1
            && status_events[entry].high < read_low - 1)
          must_be_set = 1;
        if (status_events[entry].high >= status_clear_low[bit_index]
            && status_events[entry].low <= read_high)
          may_be_set = 1;
      end
      if (value[bit_index] && !may_be_set)
        fail($sformatf("STATUS.%s reads 1 with no event since its last clear (read 0x%02h)",
                       names[bit_index], value[5:0]));
      if (!value[bit_index] && must_be_set)
        fail($sformatf("STATUS.%s reads 0 after an event (read 0x%02h)",
                       names[bit_index], value[5:0]));
    end
    if (frame_drop_expect >= 0 && value[STATUS_FRAME_DROP] != frame_drop_expect[0])
      fail($sformatf("STATUS.FRAME_DROP reads %0d, expected %0d", value[STATUS_FRAME_DROP],
                     frame_drop_expect));
  endfunction

  // -------------------------------------------------------------------------
  // engine expectation

  typedef struct {
    int cycle;
    int sample;
    logic [15:0] nuller;
    logic [15:0] carrier;
  } dac_expect_t;

  typedef struct {
    int window;
    int end_cycle;
    bit optional;
    int k;
    logic [31:0] words[FRAME_WORDS];
  } frame_expect_t;

  typedef struct {
    int from_cycle;
    int value_i;
    int value_q;
  } amplitude_entry_t;

  int engine_state = STATE_STOPPED;
  int start_low = 0;
  int start_high = NEVER;
  int expected_alignment = -1;
  int alignment = -1;
  int stop_low = 0;
  bit stopped_seen = 0;
  dac_expect_t dac_queue[$];
  logic [15:0] current_nuller = '0;
  logic [15:0] current_carrier = '0;
  int last_sample = 0;
  int first_strobe_cycle = -1;
  int strobe_count = 0;
  int last_strobe_cycle = -1;
  // Sized for all 16 channel addresses. The simulator mis-indexes an array of
  // queues whose size is not a power of two, and with 12 channels it pushed
  // every channel's entry onto the queues of the channels above it.
  amplitude_entry_t amplitude_history[16][$];

  // frames
  frame_expect_t frame_queue[$];
  int accept_times[$];
  int window_ends[$];
  int dropped_ends[$];
  int frames_dropped = 0;
  int frame_drops_clear_low = -1;
  int frame_drops_clear_high = -1;
  logic [31:0] observed_words[FRAME_WORDS];
  int observed_count = 0;
  int observed_first_cycle = -1;
  bit pending_valid = 0;
  logic [31:0] pending_data = '0;
  bit pending_last = 0;
  int stream_idle_since = 0;
  int frame_rise_cycle = -1;
  int frame_rise_idle_since = NEVER;
  bit check_frame_first_word = 1;
  int worst_first_word = 0;

  // resets seen by the monitor
  bit core_in_reset = 1;
  int core_reset_cycle = 0;

  // latency probe
  int probe_from = -1;
  int probe_change = -1;
  logic [15:0] previous_nuller = '0;
  logic [15:0] previous_carrier = '0;

  // four-state checks
  bit xcheck_outputs = 0;

  // DECIM written while running. A write can land on either side of a window
  // start, so the bench follows both outcomes until the frame tells them
  // apart. A start is counted from the pin cycle of the previous window's last
  // sample, and the core may take k from TAKE_EARLY cycles before it to
  // TAKE_LATE cycles after it.
  localparam int TAKE_EARLY = 12;
  localparam int TAKE_LATE = 24;
  localparam int WINDOW_BRANCH_LIMIT = 16;

  typedef struct {
    int request_cycle;
    int ack_cycle;
    int value;
  } decim_write_t;

  class window_branch;
    int k;
    int start_cycle;
    int fill;
    int window;
    int landed;
    longint sum_i[CHANNELS];
    longint sum_q[CHANNELS];
    frame_expect_t frames[$];
  endclass

  bit window_check = 0;
  int decim_base = DECIM_RESET;
  decim_write_t decim_writes[$];
  window_branch window_branches[$];
  int window_frames_seen = 0;
  int windows_either_k = 0;
  int frames_by_k[17] = '{default: 0};

  // Per-channel registers written while running. Every sample takes the old
  // or the new value, and once one takes the new value all later ones do. The
  // branches open SWITCH_LEAD cycles before the request, because the phases
  // are computed ahead of the pin cycle, and a sample may keep the old value
  // until SWITCH_LATE cycles after the acknowledge.
  localparam int SWITCH_LEAD = 16;
  localparam int SWITCH_LATE = 24;
  localparam int SWITCH_BRANCH_LIMIT = 40;

  class switch_branch;
    witney_dan_model model;
    dac_expect_t dac_queue[$];
    int result_cycles[$];
    sample_result_t results[$];
    bit switched;
    int switch_cycle;
    int switch_last;
  endclass

  bit switch_active = 0;
  logic [11:0] switch_address = '0;
  logic [31:0] switch_data = '0;
  int switch_request = NEVER;
  int switch_until = NEVER;
  switch_branch branches[$];
  int switch_writes = 0;
  int switch_exact = 0;
  int switch_most_branches = 0;
  int switch_earliest = NEVER;
  int switch_latest = -NEVER;

  function automatic void record_amplitudes(int sample_cycle, sample_result_t result);
    amplitude_entry_t entry;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      entry.from_cycle = sample_cycle + 4 + (channel % 4);
      entry.value_i = result.integrator_i[channel];
      entry.value_q = result.integrator_q[channel];
      amplitude_history[channel].push_back(entry);
      if (amplitude_history[channel].size() > 64)
        void'(amplitude_history[channel].pop_front());
    end
  endfunction

  function automatic void clear_amplitudes(int from_cycle);
    amplitude_entry_t entry;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      amplitude_history[channel].delete();
      entry.from_cycle = from_cycle;
      entry.value_i = 0;
      entry.value_q = 0;
      amplitude_history[channel].push_back(entry);
    end
  endfunction

  // One sample at its pin cycle: the model's word m becomes due 11 cycles later.
  function automatic void process_sample(int sample_cycle);
    sample_result_t result;
    dac_expect_t expect_entry;
    frame_expect_t frame_entry;
    bit valid;
    bit certain;
    int sample;
    valid = history_valid[sample_cycle % HISTORY];
    sample = (sample_cycle - alignment) / 4;
    certain = engine_state == STATE_RUNNING;
    if (switch_active) begin
      step_branches(sample_cycle, sample, valid);
      if (!valid)
        add_status_event(STATUS_ADC_MISSING, sample_cycle, sample_cycle + 4, certain);
      return;
    end
    model.step(valid, history_data[sample_cycle % HISTORY], result);
    expect_entry.cycle = sample_cycle + LATENCY;
    expect_entry.sample = sample;
    expect_entry.nuller = result.nuller;
    expect_entry.carrier = result.carrier;
    dac_queue.push_back(expect_entry);
    record_amplitudes(sample_cycle, result);
    if (!valid)
      add_status_event(STATUS_ADC_MISSING, sample_cycle, sample_cycle + 4, certain);
    if (result.nuller_clip)
      add_status_event(STATUS_NULLER_CLIP, sample_cycle + LATENCY - 2, sample_cycle + LATENCY + 2,
                       certain);
    if (result.carrier_clip)
      add_status_event(STATUS_CARRIER_CLIP, sample_cycle + LATENCY - 2, sample_cycle + LATENCY + 2,
                       certain);
    if (window_check)
      window_sample(sample_cycle, result);
    else if (result.frame_done) begin
      frame_entry.window = result.window;
      frame_entry.end_cycle = sample_cycle;
      frame_entry.optional = engine_state == STATE_STOPPING;
      for (int word = 0; word < FRAME_WORDS; word++)
        frame_entry.words[word] = result.frame_words[word];
      frame_queue.push_back(frame_entry);
      window_ends.push_back(sample_cycle);
    end
  endfunction

  function automatic void adc_cycle_events(int cycle);
    bit certain;
    certain = engine_state == STATE_RUNNING;
    if (cycle <= alignment)
      return;
    if ((cycle - alignment) % 4 == 0)
      process_sample(cycle);
    else if (history_valid[cycle % HISTORY])
      add_status_event(STATUS_ADC_EXTRA, cycle, cycle + 4, certain);
  endfunction

  function automatic void align_engine(int cycle);
    alignment = cycle;
    engine_state = STATE_RUNNING;
    dac_queue.delete();
    current_nuller = '0;
    current_carrier = '0;
    last_sample = 0;
    clear_amplitudes(cycle);
    if (window_check)
      start_window_check(cycle);
    for (int past = cycle + 1; past < core_cycle; past++)
      adc_cycle_events(past);
  endfunction

  // expected word pair for this cycle while running
  function automatic void running_expectation(output bit strobe, output logic [15:0] nuller,
                                              output logic [15:0] carrier, output int sample);
    strobe = 0;
    sample = last_sample;
    if (dac_queue.size() > 0 && dac_queue[0].cycle == core_cycle) begin
      strobe = 1;
      current_nuller = dac_queue[0].nuller;
      current_carrier = dac_queue[0].carrier;
      last_sample = dac_queue[0].sample;
      sample = last_sample;
      void'(dac_queue.pop_front());
    end
    else if (dac_queue.size() > 0 && dac_queue[0].cycle < core_cycle) begin
      fail($sformatf("scoreboard lost DAC word of sample %0d", dac_queue[0].sample));
      void'(dac_queue.pop_front());
    end
    nuller = current_nuller;
    carrier = current_carrier;
  endfunction

  function automatic void check_dac_pair(bit strobe, logic [15:0] nuller, logic [15:0] carrier,
                                         string context_text);
    check_count++;
    if (dac_strobe !== strobe || dac_nuller !== nuller || dac_carrier !== carrier)
      fail($sformatf("DAC %s: expected strobe %0d nuller %0d carrier %0d, got strobe %0d nuller %0d carrier %0d",
                     context_text, strobe, $signed(nuller), $signed(carrier), dac_strobe,
                     $signed(dac_nuller), $signed(dac_carrier)));
    else if (strobe)
      dac_words_checked++;
  endfunction

  function automatic void check_engine_outputs();
    bit strobe;
    logic [15:0] nuller;
    logic [15:0] carrier;
    int sample;
    bit matches_running;
    bit matches_stopped;
    int latest_alignment;

    case (engine_state)
      STATE_STOPPED:
        check_dac_pair(0, '0, '0, "while stopped");

      STATE_STARTING: begin
        if (dac_strobe === 1'b1) begin
          latest_alignment = core_cycle - 15;
          if (expected_alignment >= 0 && latest_alignment != expected_alignment)
            fail($sformatf("first DAC word at cycle %0d, expected at %0d (aligning cycle %0d + 15)",
                           core_cycle, expected_alignment + 15, expected_alignment));
          else if (latest_alignment <= start_low)
            fail($sformatf("first DAC word at cycle %0d implies alignment before the start request",
                           core_cycle));
          else if (history_valid[latest_alignment % HISTORY] !== 1'b1)
            fail($sformatf("first DAC word at cycle %0d is not 15 cycles after an adc_valid",
                           core_cycle));
          else if (start_high != NEVER && latest_alignment > next_valid_cycle(start_high))
            fail($sformatf("first DAC word at cycle %0d is later than the first adc_valid after the start",
                           core_cycle));
          align_engine(latest_alignment);
          running_expectation(strobe, nuller, carrier, sample);
          check_dac_pair(strobe, nuller, carrier, $sformatf("first word, sample %0d", sample));
        end
        else begin
          check_dac_pair(0, '0, '0, "before the first word after start");
          if (start_high != NEVER && next_valid_cycle(start_high) + 16 < core_cycle) begin
            fail("no DAC word 15 cycles after the first adc_valid after the start");
            engine_state = STATE_STOPPED;
          end
        end
      end

      STATE_RUNNING: begin
        if (switch_active)
          check_branch_outputs();
        else begin
          running_expectation(strobe, nuller, carrier, sample);
          check_dac_pair(strobe, nuller, carrier,
                         $sformatf("sample %0d (aligned at %0d)", sample, alignment));
        end
      end

      default: begin
        running_expectation(strobe, nuller, carrier, sample);
        matches_running = dac_strobe === strobe && dac_nuller === nuller && dac_carrier === carrier;
        matches_stopped = dac_strobe === 1'b0 && dac_nuller === 16'd0 && dac_carrier === 16'd0;
        check_count++;
        if (stopped_seen && !matches_stopped)
          fail("DAC words changed again after the stop took effect");
        else if (!matches_running && !matches_stopped)
          fail($sformatf("DAC during stop: expected sample %0d (%0d, %0d) or zero, got strobe %0d (%0d, %0d)",
                         sample, $signed(nuller), $signed(carrier), dac_strobe, $signed(dac_nuller),
                         $signed(dac_carrier)));
        if (matches_stopped && !matches_running)
          stopped_seen = 1;
      end
    endcase

    if (dac_strobe === 1'b1) begin
      strobe_count++;
      last_strobe_cycle = core_cycle;
      if (first_strobe_cycle < 0)
        first_strobe_cycle = core_cycle;
    end
  endfunction

  function automatic int next_valid_cycle(int from);
    if (from < core_cycle - HISTORY + 32)
      from = core_cycle - HISTORY + 32;
    for (int cycle = from; cycle < core_cycle; cycle++)
      if (history_valid[cycle % HISTORY] === 1'b1)
        return cycle;
    return NEVER - 100;
  endfunction

  // -------------------------------------------------------------------------
  // frame scoreboard

  function automatic int count_accepted_after(int cycle);
    int count;
    count = 0;
    foreach (accept_times[index])
      if (accept_times[index] > cycle)
        count++;
    return count;
  endfunction

  function automatic bit frame_matches(int index);
    for (int word = 0; word < FRAME_WORDS; word++)
      if (observed_words[word] !== frame_queue[index].words[word])
        return 0;
    return 1;
  endfunction

  function automatic bit frame_droppable(int index);
    return count_accepted_after(frame_queue[index].end_cycle) >= FRAMES_PER_BUFFER;
  endfunction

  function automatic void check_first_word(int window, int end_cycle);
    if (frame_rise_idle_since <= end_cycle && frame_rise_cycle - end_cycle > worst_first_word)
      worst_first_word = frame_rise_cycle - end_cycle;
    if (check_frame_first_word && frame_rise_idle_since <= end_cycle
        && frame_rise_cycle > end_cycle + FRAME_FIRST_WORD_LIMIT)
      fail($sformatf("first word of window %0d's frame came %0d cycles after its last sample",
                     window, frame_rise_cycle - end_cycle));
  endfunction

  function automatic void resolve_frame();
    int match;
    int first_difference;
    if (window_check) begin
      resolve_window_frame();
      return;
    end
    match = -1;
    for (int index = 0; index < frame_queue.size(); index++) begin
      if (frame_matches(index)) begin
        match = index;
        break;
      end
      if (!frame_queue[index].optional && !frame_droppable(index))
        break;
    end

    if (match < 0) begin
      if (frame_queue.size() == 0)
        fail("frame sent with no window finished");
      else begin
        first_difference = 0;
        for (int word = 0; word < FRAME_WORDS; word++)
          if (observed_words[word] !== frame_queue[0].words[word]) begin
            first_difference = word;
            break;
          end
        fail($sformatf("frame of window %0d (ended cycle %0d): word %0d expected 0x%08h, got 0x%08h",
                       frame_queue[0].window, frame_queue[0].end_cycle, first_difference,
                       frame_queue[0].words[first_difference], observed_words[first_difference]));
        void'(frame_queue.pop_front());
      end
      accept_times.push_back(core_cycle);
      return;
    end

    for (int index = 0; index < match; index++) begin
      if (!frame_queue[0].optional) begin
        frames_dropped++;
        dropped_ends.push_back(frame_queue[0].end_cycle);
      end
      void'(frame_queue.pop_front());
    end
    if (count_accepted_after(frame_queue[0].end_cycle + DECISION_CYCLES) >= FRAMES_PER_BUFFER)
      fail($sformatf("frame of window %0d sent although 32 frames were waiting when it ended",
                     frame_queue[0].window));
    check_first_word(frame_queue[0].window, frame_queue[0].end_cycle);
    frames_checked++;
    frame_words_checked += FRAME_WORDS;
    void'(frame_queue.pop_front());
    accept_times.push_back(core_cycle);
  endfunction

  // remaining windows after the stream has drained
  function automatic void settle_frames();
    if (window_check)
      settle_window_frames();
    while (frame_queue.size() > 0) begin
      if (frame_queue[0].optional)
        ;
      else if (frame_droppable(0)) begin
        frames_dropped++;
        dropped_ends.push_back(frame_queue[0].end_cycle);
      end
      else
        fail($sformatf("frame of window %0d (ended cycle %0d) was never sent",
                       frame_queue[0].window, frame_queue[0].end_cycle));
      void'(frame_queue.pop_front());
    end
  endfunction

  function automatic void monitor_stream_before_ready();
    check_count++;
    if (pending_valid) begin
      if (frame_valid !== 1'b1)
        fail("frame_valid fell before the word was accepted");
      else if (frame_data !== pending_data || frame_last !== pending_last)
        fail($sformatf("frame word changed while stalled: 0x%08h/%0d to 0x%08h/%0d", pending_data,
                       pending_last, frame_data, frame_last));
    end
  endfunction

  function automatic void monitor_stream_after_ready();
    bit accepted;
    accepted = frame_valid === 1'b1 && frame_ready === 1'b1;
    if (frame_valid === 1'b1 && observed_count == 0 && !pending_valid) begin
      frame_rise_cycle = core_cycle;
      frame_rise_idle_since = stream_idle_since;
    end
    if (accepted) begin
      if (observed_count == 0)
        observed_first_cycle = core_cycle;
      if (observed_count < FRAME_WORDS)
        observed_words[observed_count] = frame_data;
      observed_count++;
      if (frame_last === 1'b1) begin
        if (observed_count != FRAME_WORDS)
          fail($sformatf("frame_last on word %0d, expected on word %0d", observed_count - 1,
                         FRAME_WORDS - 1));
        else
          resolve_frame();
        observed_count = 0;
      end
      else if (observed_count >= FRAME_WORDS) begin
        fail($sformatf("no frame_last on word %0d", FRAME_WORDS - 1));
        observed_count = 0;
      end
    end
    if (frame_valid === 1'b1 || observed_count != 0)
      stream_idle_since = NEVER;
    else if (stream_idle_since == NEVER)
      stream_idle_since = core_cycle;
    pending_valid = frame_valid === 1'b1 && !accepted;
    pending_data = frame_data;
    pending_last = frame_last;
  endfunction

  // -------------------------------------------------------------------------
  // window branches for DECIM written while running

  function automatic int decim_value(int landed);
    return (landed == 0) ? decim_base : decim_writes[landed - 1].value;
  endfunction

  function automatic void start_window_check(int cycle);
    window_branch first;
    first = new;
    first.k = -1;
    first.start_cycle = cycle;
    first.fill = 0;
    first.window = 0;
    first.landed = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first.sum_i[channel] = 0;
      first.sum_q[channel] = 0;
    end
    decim_base = model.decim_k;
    decim_writes.delete();
    window_branches.delete();
    window_branches.push_back(first);
    window_frames_seen = 0;
  endfunction

  // k of a window whose start is now settled, split where a write may have landed either side
  function automatic void take_window_k(window_branch branch);
    window_branch other;
    decim_write_t entry;
    while (branch.landed < decim_writes.size()) begin
      entry = decim_writes[branch.landed];
      if (entry.request_cycle > branch.start_cycle + TAKE_LATE)
        break;
      if (entry.ack_cycle >= branch.start_cycle - TAKE_EARLY
          && decim_value(branch.landed + 1) != decim_value(branch.landed)) begin
        other = new branch;
        other.k = decim_value(other.landed);
        window_branches.push_back(other);
        windows_either_k++;
      end
      branch.landed++;
    end
    branch.k = decim_value(branch.landed);
  endfunction

  function automatic void window_sample(int sample_cycle, sample_result_t result);
    window_branch branch;
    frame_expect_t frame_entry;
    int count;

    count = window_branches.size();
    for (int index = 0; index < count; index++)
      if (window_branches[index].k < 0
          && sample_cycle >= window_branches[index].start_cycle + TAKE_LATE)
        take_window_k(window_branches[index]);
    if (window_branches.size() > WINDOW_BRANCH_LIMIT) begin
      fail($sformatf("bench set-up: %0d window branches, DECIM is written too often",
                     window_branches.size()));
      while (window_branches.size() > WINDOW_BRANCH_LIMIT)
        void'(window_branches.pop_back());
    end

    for (int index = 0; index < window_branches.size(); index++) begin
      branch = window_branches[index];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        branch.sum_i[channel] += longint'(result.integrator_i[channel]);
        branch.sum_q[channel] += longint'(result.integrator_q[channel]);
      end
      branch.fill++;
      if (branch.k >= 0 && branch.fill == (1 << branch.k)) begin
        frame_entry.window = branch.window;
        frame_entry.end_cycle = sample_cycle;
        frame_entry.optional = engine_state == STATE_STOPPING;
        frame_entry.k = branch.k;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          frame_entry.words[2 * channel] = window_word(branch.sum_i[channel], branch.k);
          frame_entry.words[2 * channel + 1] = window_word(branch.sum_q[channel], branch.k);
          branch.sum_i[channel] = 0;
          branch.sum_q[channel] = 0;
        end
        branch.frames.push_back(frame_entry);
        branch.fill = 0;
        branch.window++;
        branch.k = -1;
        branch.start_cycle = sample_cycle;
        if (index == 0)
          window_ends.push_back(sample_cycle);
      end
    end
  endfunction

  // pin cycle of the last sample of the window in progress
  function automatic int next_window_end();
    window_branch branch;
    if (window_branches.size() == 0)
      return NEVER;
    branch = window_branches[0];
    return branch.start_cycle + 4 * (1 << ((branch.k >= 0) ? branch.k : model.decim_k));
  endfunction

  function automatic bit same_window_branch(window_branch first, window_branch second);
    if (first.k != second.k || first.start_cycle != second.start_cycle || first.fill != second.fill
        || first.window != second.window || first.landed != second.landed
        || first.frames.size() != second.frames.size())
      return 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (first.sum_i[channel] != second.sum_i[channel]
          || first.sum_q[channel] != second.sum_q[channel])
        return 0;
    for (int entry = 0; entry < first.frames.size(); entry++)
      for (int word = 0; word < FRAME_WORDS; word++)
        if (first.frames[entry].words[word] !== second.frames[entry].words[word])
          return 0;
    return 1;
  endfunction

  function automatic void merge_window_branches();
    window_branch kept[$];
    bit duplicate;
    foreach (window_branches[index]) begin
      duplicate = 0;
      foreach (kept[other])
        if (same_window_branch(kept[other], window_branches[index]))
          duplicate = 1;
      if (!duplicate)
        kept.push_back(window_branches[index]);
    end
    window_branches = kept;
  endfunction

  function automatic int window_frame_position(window_branch branch, int window);
    for (int entry = 0; entry < branch.frames.size(); entry++)
      if (branch.frames[entry].window == window)
        return entry;
    return -1;
  endfunction

  function automatic int differing_word(frame_expect_t expected);
    for (int word = 0; word < FRAME_WORDS; word++)
      if (observed_words[word] !== expected.words[word])
        return word;
    return -1;
  endfunction

  // a frame is kept by every branch that predicted it exactly
  function automatic void resolve_window_frame();
    window_branch kept[$];
    window_branch branch;
    frame_expect_t expected;
    int position;
    int difference;
    int end_cycle;
    int k;
    string tried;
    end_cycle = -1;
    k = -1;
    tried = "";
    foreach (window_branches[index]) begin
      branch = window_branches[index];
      position = window_frame_position(branch, window_frames_seen);
      if (position < 0)
        continue;
      expected = branch.frames[position];
      difference = differing_word(expected);
      if (difference < 0) begin
        if (end_cycle < 0) begin
          end_cycle = expected.end_cycle;
          k = expected.k;
        end
        kept.push_back(branch);
      end
      else
        tried = {tried, $sformatf(", with k = %0d (ended cycle %0d) word %0d is 0x%08h, got 0x%08h",
                                  expected.k, expected.end_cycle, difference,
                                  expected.words[difference], observed_words[difference])};
    end

    if (kept.size() == 0) begin
      if (tried == "")
        fail($sformatf("frame of window %0d sent before any window length could end it",
                       window_frames_seen));
      else
        fail($sformatf("frame of window %0d fits no k taken at its start%s", window_frames_seen,
                       tried));
      kept = window_branches;
    end
    else begin
      check_first_word(window_frames_seen, end_cycle);
      frames_checked++;
      frame_words_checked += FRAME_WORDS;
      frames_by_k[k]++;
    end
    foreach (kept[index]) begin
      position = window_frame_position(kept[index], window_frames_seen);
      if (position >= 0)
        kept[index].frames.delete(position);
    end
    window_branches = kept;
    merge_window_branches();
    window_frames_seen++;
    accept_times.push_back(core_cycle);
  endfunction

  function automatic void release_window_frames(int from_cycle);
    foreach (window_branches[index])
      for (int entry = 0; entry < window_branches[index].frames.size(); entry++)
        if (window_branches[index].frames[entry].end_cycle >= from_cycle)
          window_branches[index].frames[entry].optional = 1;
  endfunction

  // after the stream has drained, one branch must have nothing left to send
  function automatic void settle_window_frames();
    int fewest;
    int missing;
    int chosen;
    fewest = NEVER;
    chosen = -1;
    foreach (window_branches[index]) begin
      missing = 0;
      foreach (window_branches[index].frames[entry])
        if (!window_branches[index].frames[entry].optional)
          missing++;
      if (missing < fewest) begin
        fewest = missing;
        chosen = index;
      end
    end
    if (chosen >= 0 && fewest > 0)
      foreach (window_branches[chosen].frames[entry])
        if (!window_branches[chosen].frames[entry].optional) begin
          fail($sformatf("frame of window %0d (ended cycle %0d) was never sent",
                         window_branches[chosen].frames[entry].window,
                         window_branches[chosen].frames[entry].end_cycle));
          break;
        end
    window_branches.delete();
  endfunction

  // -------------------------------------------------------------------------
  // switch-over of a per-channel register written while running

  function automatic void open_switch(logic [11:0] address, logic [31:0] data);
    switch_branch first;
    first = new;
    first.model = model;
    first.dac_queue = dac_queue;
    first.switched = 0;
    first.switch_cycle = NEVER;
    dac_queue.delete();
    branches.delete();
    branches.push_back(first);
    switch_address = address;
    switch_data = data;
    switch_request = NEVER;
    switch_until = NEVER;
    switch_active = 1;
  endfunction

  function automatic void close_switch();
    switch_branch survivor;
    int offset;
    survivor = branches[0];
    model = survivor.model;
    dac_queue = survivor.dac_queue;
    foreach (survivor.results[index])
      record_amplitudes(survivor.result_cycles[index], survivor.results[index]);
    if (survivor.switched && switch_request != NEVER) begin
      switch_writes++;
      if (survivor.switch_last == survivor.switch_cycle) begin
        switch_exact++;
        offset = survivor.switch_cycle - switch_request;
        if (offset < switch_earliest)
          switch_earliest = offset;
        if (offset > switch_latest)
          switch_latest = offset;
      end
    end
    branches.delete();
    switch_active = 0;
  endfunction

  // every branch takes the sample, and the one still on the old value also forks
  function automatic void step_branches(int sample_cycle, int sample, bit valid);
    switch_branch source;
    switch_branch alternative;
    switch_branch kept[$];
    sample_result_t result;
    dac_expect_t expect_entry;
    bit window_done;
    int count;

    if (sample_cycle > switch_until) begin
      foreach (branches[index])
        if (branches[index].switched)
          kept.push_back(branches[index]);
      if (kept.size() == 0) begin
        fail($sformatf("write of 0x%08h to 0x%03h never reached the DAC words", switch_data,
                       switch_address));
        branches[0].model.reg_write(switch_address, switch_data);
        branches[0].switched = 1;
        branches[0].switch_cycle = sample_cycle;
        branches[0].switch_last = sample_cycle;
        kept.push_back(branches[0]);
      end
      branches = kept;
    end
    else begin
      count = branches.size();
      for (int index = 0; index < count; index++)
        if (!branches[index].switched) begin
          source = branches[index];
          alternative = new source;
          alternative.model = new source.model;
          alternative.model.reg_write(switch_address, switch_data);
          alternative.switched = 1;
          alternative.switch_cycle = sample_cycle;
          alternative.switch_last = sample_cycle;
          branches.push_back(alternative);
        end
    end
    if (branches.size() > switch_most_branches)
      switch_most_branches = branches.size();
    if (branches.size() > SWITCH_BRANCH_LIMIT) begin
      fail($sformatf("bench set-up: %0d branches open for the write to 0x%03h", branches.size(),
                     switch_address));
      while (branches.size() > SWITCH_BRANCH_LIMIT)
        void'(branches.pop_back());
    end

    window_done = 0;
    foreach (branches[index]) begin
      branches[index].model.step(valid, history_data[sample_cycle % HISTORY], result);
      expect_entry.cycle = sample_cycle + LATENCY;
      expect_entry.sample = sample;
      expect_entry.nuller = result.nuller;
      expect_entry.carrier = result.carrier;
      branches[index].dac_queue.push_back(expect_entry);
      branches[index].result_cycles.push_back(sample_cycle);
      branches[index].results.push_back(result);
      if (result.nuller_clip)
        add_status_event(STATUS_NULLER_CLIP, sample_cycle + LATENCY - 2,
                         sample_cycle + LATENCY + 2, 0);
      if (result.carrier_clip)
        add_status_event(STATUS_CARRIER_CLIP, sample_cycle + LATENCY - 2,
                         sample_cycle + LATENCY + 2, 0);
      if (result.frame_done)
        window_done = 1;
    end
    if (window_done)
      fail("bench set-up: a window ended while a per-channel write was unresolved");
  endfunction

  function automatic bit same_switch_branch(switch_branch first, switch_branch second);
    if (!first.switched || !second.switched || first.dac_queue.size() != second.dac_queue.size())
      return 0;
    foreach (first.dac_queue[index])
      if (first.dac_queue[index].nuller !== second.dac_queue[index].nuller
          || first.dac_queue[index].carrier !== second.dac_queue[index].carrier)
        return 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (first.model.phase[channel] !== second.model.phase[channel]
          || first.model.freq[channel] !== second.model.freq[channel]
          || first.model.cal[channel] !== second.model.cal[channel]
          || first.model.carrier[channel] !== second.model.carrier[channel]
          || first.model.integrator_i[channel] != second.model.integrator_i[channel]
          || first.model.integrator_q[channel] != second.model.integrator_q[channel]
          || first.model.sum_i[channel] != second.model.sum_i[channel]
          || first.model.sum_q[channel] != second.model.sum_q[channel])
        return 0;
    return 1;
  endfunction

  // a DAC word keeps the branches that predicted it
  function automatic void check_branch_outputs();
    switch_branch kept[$];
    dac_expect_t expected;
    bit matched;
    bit duplicate;

    if (branches[0].dac_queue.size() > 0 && branches[0].dac_queue[0].cycle < core_cycle) begin
      fail($sformatf("scoreboard lost DAC word of sample %0d", branches[0].dac_queue[0].sample));
      foreach (branches[index])
        void'(branches[index].dac_queue.pop_front());
    end
    if (branches[0].dac_queue.size() == 0 || branches[0].dac_queue[0].cycle != core_cycle) begin
      check_dac_pair(0, current_nuller, current_carrier,
                     $sformatf("sample %0d, write to 0x%03h open", last_sample, switch_address));
      return;
    end

    check_count++;
    expected = branches[0].dac_queue[0];
    foreach (branches[index]) begin
      matched = dac_strobe === 1'b1 && dac_nuller === branches[index].dac_queue[0].nuller
                && dac_carrier === branches[index].dac_queue[0].carrier;
      void'(branches[index].dac_queue.pop_front());
      if (matched) begin
        duplicate = 0;
        foreach (kept[other])
          if (same_switch_branch(kept[other], branches[index])) begin
            duplicate = 1;
            if (branches[index].switch_last > kept[other].switch_last)
              kept[other].switch_last = branches[index].switch_last;
            if (branches[index].switch_cycle < kept[other].switch_cycle)
              kept[other].switch_cycle = branches[index].switch_cycle;
          end
        if (!duplicate)
          kept.push_back(branches[index]);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("DAC sample %0d: no switch-over sample of the write of 0x%08h to 0x%03h fits, one gives strobe 1 nuller %0d carrier %0d, got strobe %0d nuller %0d carrier %0d",
                     expected.sample, switch_data, switch_address, $signed(expected.nuller),
                     $signed(expected.carrier), dac_strobe, $signed(dac_nuller), $signed(dac_carrier)));
      kept.push_back(branches[0]);
      current_nuller = dac_nuller;
      current_carrier = dac_carrier;
    end
    else begin
      dac_words_checked++;
      current_nuller = dac_nuller;
      current_carrier = dac_carrier;
    end
    last_sample = expected.sample;
    branches = kept;
    model = branches[0].model;
    if (branches.size() == 1 && branches[0].switched && switch_until != NEVER)
      close_switch();
  endfunction

  // -------------------------------------------------------------------------
  // core reset seen at the pins

  function automatic void flush_core_state();
    model.reset_core();
    engine_state = STATE_STOPPED;
    dac_queue.delete();
    current_nuller = '0;
    current_carrier = '0;
    frame_queue.delete();
    accept_times.delete();
    window_ends.delete();
    observed_count = 0;
    pending_valid = 0;
    stream_idle_since = core_cycle;
    drop_events_after(core_cycle - 2);
    clear_amplitudes(core_cycle);
    window_branches.delete();
    decim_writes.delete();
    switch_active = 0;
    branches.delete();
  endfunction

  // -------------------------------------------------------------------------
  // per-cycle monitor and driver

  function automatic void check_known_outputs(bit all_outputs);
    if ($isunknown({dac_strobe, frame_valid, frame_last}))
      fail("control output unknown on the core clock");
    if (all_outputs && $isunknown({dac_nuller, dac_carrier, frame_data, scan_out, cfg_ack, cfg_rdata}))
      fail($sformatf("output unknown: dac_nuller %b dac_carrier %b frame_data %b cfg_rdata %b",
                     dac_nuller, dac_carrier, frame_data, cfg_rdata));
  endfunction

  always @(negedge clk_core) begin
    if (core_cycle < 3) begin
      drive_adc();
      drive_ready();
    end
    else if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_cycle = core_cycle;
        flush_core_state();
      end
      check_count++;
      if (dac_strobe !== 1'b0 || dac_nuller !== 16'd0 || dac_carrier !== 16'd0
          || frame_valid !== 1'b0)
        fail($sformatf("outputs not idle in core reset: strobe %b nuller %h carrier %h frame_valid %b",
                       dac_strobe, dac_nuller, dac_carrier, frame_valid));
      drive_adc();
      drive_ready();
      pending_valid = 0;
    end
    else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        clear_status_bits(6'h3f, core_reset_cycle, core_cycle + 4);
        frame_drops_clear_low = core_reset_cycle;
        frame_drops_clear_high = core_cycle + 4;
        stream_idle_since = core_cycle;
      end

      if (xcheck_outputs)
        check_known_outputs(first_strobe_cycle >= 0);

      check_engine_outputs();

      if (probe_from >= 0 && probe_change < 0 && core_cycle > probe_from
          && (dac_nuller !== previous_nuller || dac_carrier !== previous_carrier))
        probe_change = core_cycle;
      previous_nuller = dac_nuller;
      previous_carrier = dac_carrier;

      monitor_stream_before_ready();
      drive_adc();
      drive_ready();
      monitor_stream_after_ready();

      if (engine_state == STATE_RUNNING || engine_state == STATE_STOPPING)
        adc_cycle_events(core_cycle);
    end
  end

  // register port protocol
  bit cfg_req_previous = 0;
  bit cfg_ack_previous = 0;
  bit cfg_write_held = 0;
  logic [31:0] cfg_rdata_previous = '0;

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (cfg_ack !== 1'b0)
        fail("cfg_ack high while the register port is in reset");
    end
    else begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && !cfg_ack_previous && !cfg_req_previous)
        fail("cfg_ack rose with no request");
      if (cfg_ack === 1'b0 && cfg_ack_previous && cfg_req_previous)
        fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack === 1'b1 && cfg_ack_previous && !cfg_write_held
          && cfg_rdata !== cfg_rdata_previous)
        fail("cfg_rdata changed while cfg_ack was high after a read");
    end
    if (cfg_req && !cfg_ack_previous)
      cfg_write_held = cfg_write;
    cfg_ack_previous = cfg_ack === 1'b1;
    cfg_req_previous = cfg_req;
    cfg_rdata_previous = cfg_rdata;
  end

  // -------------------------------------------------------------------------
  // register port

  int access_count = 0;
  int access_cycles_total = 0;

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output int request_cycle,
                            output int ack_cycle, output bit ok);
    int waited;
    ok = 0;
    rdata = '0;
    request_cycle = core_cycle;
    ack_cycle = core_cycle;
    @(negedge clk_cfg);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++waited > CFG_TIMEOUT) begin
        fail("cfg_ack stuck high before a request");
        return;
      end
    end

    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    request_cycle = core_cycle;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited <= CFG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %s of 0x%03h", write ? "write" : "read", address));
      cfg_req = 0;
      return;
    end
    rdata = cfg_rdata;
    ack_cycle = core_cycle;
    access_count++;
    access_cycles_total += waited;

    // inputs may change once the request is dropped
    cfg_req = 0;
    cfg_write = 1'(next_random());
    cfg_addr = 12'(next_random());
    cfg_wdata = random_word();
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited <= CFG_TIMEOUT);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack did not fall after the request was dropped");
      return;
    end
    ok = 1;
  endtask

  // write, with the model and the scoreboard following it
  task automatic do_reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int request_cycle;
    int ack_cycle;
    bit ok;
    bit starting;
    bit stopping;
    int decim_entry;
    decim_write_t decim_record;
    starting = 0;
    stopping = 0;
    decim_entry = -1;

    // a DECIM write is in flight from here until its acknowledge
    if (window_check && address == ADDR_DECIM && model.run) begin
      decim_record.request_cycle = core_cycle;
      decim_record.ack_cycle = NEVER;
      decim_record.value = decim_k_of(data);
      decim_writes.push_back(decim_record);
      decim_entry = decim_writes.size() - 1;
    end

    if (address == ADDR_CTRL) begin
      if (data[0] && !model.run) begin
        starting = 1;
        model.set_run(1);
        engine_state = STATE_STARTING;
        start_low = core_cycle;
        start_high = NEVER;
        alignment = -1;
      end
      else if (!data[0] && model.run) begin
        stopping = 1;
        if (engine_state == STATE_RUNNING) begin
          engine_state = STATE_STOPPING;
          stopped_seen = 0;
        end
        stop_low = core_cycle;
        make_events_uncertain(core_cycle - LATENCY - 4);
        foreach (frame_queue[index])
          if (frame_queue[index].end_cycle >= core_cycle - DECISION_CYCLES)
            frame_queue[index].optional = 1;
        release_window_frames(core_cycle - DECISION_CYCLES);
        if (switch_active) begin
          fail("bench set-up: engine stopped while a per-channel write was unresolved");
          close_switch();
        end
      end
    end

    cfg_access(1, address, data, unused, request_cycle, ack_cycle, ok);
    if (decim_entry >= 0 && decim_entry < decim_writes.size())
      decim_writes[decim_entry].ack_cycle = ack_cycle;

    if (starting)
      start_high = ack_cycle;
    else if (stopping) begin
      model.set_run(0);
      engine_state = STATE_STOPPED;
      dac_queue.delete();
      current_nuller = '0;
      current_carrier = '0;
      clear_amplitudes(ack_cycle);
    end
    else if (address == ADDR_STATUS)
      clear_status_bits(data[5:0], request_cycle, ack_cycle);
    else if (address == ADDR_FRAME_DROPS) begin
      frame_drops_clear_low = request_cycle;
      frame_drops_clear_high = ack_cycle;
    end
    else if (model.is_table_address(address) && model.run)
      add_status_event(STATUS_TABLE_BUSY, request_cycle, ack_cycle, 1);
    else if (switch_active && address == switch_address) begin
      switch_request = request_cycle;
      switch_until = ack_cycle + SWITCH_LATE;
    end
    else if (switch_active && address != ADDR_CTRL)
      foreach (branches[index])
        branches[index].model.reg_write(address, data);
    else if (address != ADDR_CTRL)
      model.reg_write(address, data);
  endtask

  task automatic do_reg_read(input logic [11:0] address, output logic [31:0] value,
                             output int request_cycle, output int ack_cycle);
    bit ok;
    cfg_access(0, address, '0, value, request_cycle, ack_cycle, ok);
    if (model.is_table_address(address) && model.run)
      add_status_event(STATUS_TABLE_BUSY, request_cycle, ack_cycle, 1);
  endtask

  // amplitude registers: any value held during the access
  function automatic void check_amplitude(int channel, bit component_q, logic [31:0] value,
                                          int request_cycle, int ack_cycle);
    bit allowed;
    int held;
    int count;
    count = amplitude_history[channel].size();
    allowed = 0;
    for (int index = 0; index < count; index++) begin
      held = component_q ? amplitude_history[channel][index].value_q
                         : amplitude_history[channel][index].value_i;
      if (index + 1 < count
          && amplitude_history[channel][index + 1].from_cycle <= request_cycle - 2)
        continue;
      if (amplitude_history[channel][index].from_cycle > ack_cycle + 2)
        break;
      if (value === 32'(held))
        allowed = 1;
    end
    if (!allowed) begin
      held = component_q ? amplitude_history[channel][count - 1].value_q
                         : amplitude_history[channel][count - 1].value_i;
      fail($sformatf("AMP_%s of channel %0d reads %0d, expected %0d (or a value held during the access)",
                     component_q ? "Q" : "I", channel, $signed(value), held));
    end
  endfunction

  // read and compare with what the model and the event record allow
  task automatic do_reg_check(logic [11:0] address, int frame_drop_expect);
    logic [31:0] value;
    logic [31:0] expected;
    int request_cycle;
    int ack_cycle;
    do_reg_read(address, value, request_cycle, ack_cycle);
    register_checks++;
    if (address == ADDR_STATUS) begin
      check_status(value, request_cycle, ack_cycle, frame_drop_expect);
      return;
    end
    if (address == ADDR_FRAME_DROPS || address == ADDR_FRAMES_WAITING) begin
      fail("reg_check cannot judge this register alone");
      return;
    end
    if (address >= ADDR_CHANNEL_BASE && address < 12'h200 && address[3:0] >= 4
        && address[3:0] <= 5 && int'(address[7:4]) < CHANNELS) begin
      check_amplitude(int'(address[7:4]), address[0] == 1'b1, value, request_cycle, ack_cycle);
      return;
    end
    expected = model.reg_read(address);
    check_count++;
    if (value !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // One process serves every register access. The tests only queue their
  // request and wait, which keeps the simulator's inlined code small.
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_READ = 1;
  localparam int OPERATION_CHECK = 2;

  int port_requests = 0;
  int port_served = 0;
  int port_operation = OPERATION_READ;
  logic [11:0] port_address = '0;
  logic [31:0] port_data = '0;
  int port_frame_drop_expect = -1;
  logic [31:0] port_value = '0;
  int port_request_cycle = 0;
  int port_ack_cycle = 0;

  initial begin
    forever begin
      wait (port_requests != port_served);
      case (port_operation)
        OPERATION_WRITE: do_reg_write(port_address, port_data);
        OPERATION_READ: do_reg_read(port_address, port_value, port_request_cycle, port_ack_cycle);
        default: do_reg_check(port_address, port_frame_drop_expect);
      endcase
      port_served = port_requests;
    end
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    port_operation = OPERATION_WRITE;
    port_address = address;
    port_data = data;
    port_requests++;
    wait (port_served == port_requests);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value,
                          output int request_cycle, output int ack_cycle);
    port_operation = OPERATION_READ;
    port_address = address;
    port_requests++;
    wait (port_served == port_requests);
    value = port_value;
    request_cycle = port_request_cycle;
    ack_cycle = port_ack_cycle;
  endtask

  task automatic reg_check(logic [11:0] address, int frame_drop_expect = -1);
    port_operation = OPERATION_CHECK;
    port_address = address;
    port_frame_drop_expect = frame_drop_expect;
    port_requests++;
    wait (port_served == port_requests);
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] value);
    int request_cycle;
    int ack_cycle;
    reg_read(address, value, request_cycle, ack_cycle);
  endtask

  // FRAME_DROPS against the drops that the frame scoreboard resolved
  task automatic check_frame_drops();
    logic [31:0] value;
    int request_cycle;
    int ack_cycle;
    int low;
    int high;
    reg_read(ADDR_FRAME_DROPS, value, request_cycle, ack_cycle);
    low = 0;
    high = 0;
    foreach (frame_queue[index])
      if (!frame_queue[index].optional && frame_queue[index].end_cycle <= ack_cycle
          && count_accepted_after(frame_queue[index].end_cycle) + frame_queue.size()
             >= FRAMES_PER_BUFFER)
        high++;
    foreach (dropped_ends[index]) begin
      if (dropped_ends[index] > frame_drops_clear_high
          && dropped_ends[index] + DECISION_CYCLES < request_cycle)
        low++;
      if (dropped_ends[index] + DECISION_CYCLES >= frame_drops_clear_low
          && dropped_ends[index] <= ack_cycle)
        high++;
    end
    check_count++;
    if (value[31:16] != 0 || int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("FRAME_DROPS reads %0d, expected %0d to %0d", value, low, high));
    else
      note($sformatf("FRAME_DROPS reads %0d", value));
  endtask

  // while nothing has been accepted since the last reset
  task automatic check_frames_waiting_stalled();
    logic [31:0] value;
    int request_cycle;
    int ack_cycle;
    int low;
    int high;
    reg_read(ADDR_FRAMES_WAITING, value, request_cycle, ack_cycle);
    low = 0;
    high = 0;
    foreach (window_ends[index]) begin
      if (window_ends[index] + DECISION_CYCLES < request_cycle)
        low++;
      if (window_ends[index] <= ack_cycle)
        high++;
    end
    if (low > FRAMES_PER_BUFFER)
      low = FRAMES_PER_BUFFER;
    if (high > FRAMES_PER_BUFFER)
      high = FRAMES_PER_BUFFER;
    check_count++;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("FRAMES_WAITING reads %0d, expected %0d to %0d", value, low, high));
  endtask

  task automatic check_frames_waiting(int expected);
    logic [31:0] value;
    read_value(ADDR_FRAMES_WAITING, value);
    check_count++;
    if (value !== 32'(expected))
      fail($sformatf("FRAMES_WAITING reads %0d, expected %0d", value, expected));
  endtask

  // -------------------------------------------------------------------------
  // set-up tasks

  function automatic logic [11:0] channel_address(int channel, int offset);
    return ADDR_CHANNEL_BASE + 12'(16 * channel + offset);
  endfunction

  function automatic logic [11:0] table_address(int lane, int entry);
    return ADDR_TABLE_BASE + 12'(512 * lane + entry);
  endfunction

  // entries 0, 16, 32, ... serve every FREQ that is a multiple of 2^25 and CAL of 2^9
  task automatic load_table_sparse();
    for (int lane = 0; lane < LANES; lane++)
      for (int entry = 0; entry < TABLE_WORDS; entry += 16)
        reg_write(table_address(lane, entry), table_word(entry));
  endtask

  task automatic load_table_full();
    for (int lane = 0; lane < LANES; lane++)
      for (int entry = 0; entry < TABLE_WORDS; entry++)
        reg_write(table_address(lane, entry), table_word(entry));
  endtask

  task automatic configure_channel(int channel, logic [31:0] freq, logic [15:0] cal,
                                   logic [15:0] amplitude, bit enable, int gain);
    reg_write(channel_address(channel, OFFSET_FREQ), freq);
    reg_write(channel_address(channel, OFFSET_CAL), {16'(next_random()), cal});
    reg_write(channel_address(channel, OFFSET_CARRIER), {16'(next_random()), amplitude});
    reg_write(channel_address(channel, OFFSET_CHCTRL), {24'b0, 4'(gain), 3'b0, enable});
  endtask

  // distinct channels on the sparse table, closed-loop friendly
  task automatic configure_distinct(int skip_channel = -1);
    logic [31:0] freq;
    logic [15:0] cal;
    int amplitude;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      freq = 32'(channel + 1) << 25;
      cal = 16'(3 * (channel + 1)) << 9;
      amplitude = (900 + 110 * channel) * ((channel % 3 == 2) ? -1 : 1);
      configure_channel(channel, freq, cal, 16'(amplitude), channel != skip_channel, channel % 4);
    end
  endtask

  // Channels past the last lane get settings that would show in both combs, the
  // amplitudes and every frame if any of their writes were kept.
  task automatic configure_missing_channels();
    for (int channel = CHANNELS; channel < 16; channel++)
      configure_channel(channel, 32'(channel + 1) << 25, 16'(3 * (channel + 1)) << 9,
                        16'(4000 + 1000 * channel), 1, channel % 4);
  endtask

  task automatic start_quiet(int delay_cycles = 5);
    int first;
    adc_mode = ADC_OFF;
    reg_write(ADDR_CTRL, 32'h1);
    first = core_cycle + delay_cycles;
    @(negedge clk_core);
    adc_phase = first % 4;
    adc_first_valid_after = first;
    expected_alignment = first;
    adc_mode = ADC_PERIODIC;
  endtask

  task automatic start_running_adc();
    adc_mode = ADC_PERIODIC;
    adc_first_valid_after = -1;
    expected_alignment = -1;
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic stop_engine();
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic wait_samples(int samples);
    wait_core(4 * samples);
  endtask

  task automatic wait_first_word();
    int waited;
    waited = 0;
    while (engine_state == STATE_STARTING && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (engine_state != STATE_RUNNING)
      fail("engine did not start");
  endtask

  // well inside a window, so that a register access cannot reach its end
  task automatic wait_window_middle();
    int count;
    count = window_ends.size();
    while (window_ends.size() == count)
      @(negedge clk_core);
    wait_core(40);
  endtask

  // stop, let every waiting frame out and settle the scoreboard
  task automatic drain_frames(int ready = READY_HIGH);
    int idle;
    int waited;
    if (model.run)
      stop_engine();
    ready_mode = ready;
    idle = 0;
    waited = 0;
    while (idle < 64 && waited < 20000) begin
      @(negedge clk_core);
      waited++;
      idle = (frame_valid === 1'b1) ? 0 : idle + 1;
    end
    settle_frames();
  endtask

  bit access_done = 0;
  bit access_ack_seen = 0;
  int access_ack_cycle = 0;
  logic [31:0] access_rdata = '0;

  bit ack_seen_at_reset = 0;

  task automatic core_reset_pulse(int length_ns = RESET_NS);
    @(posedge clk_core);
    #(1.0 + real'(random_range(0, 40)) / 10.0);
    ack_seen_at_reset = access_ack_seen;
    rst_core_n = 0;
    #(length_ns);
    rst_core_n = 1;
  endtask

  // -------------------------------------------------------------------------
  // test: workload

  task automatic test_workload();
    int window_first;
    int window_last;
    int strobes;
    int measured_words;
    load_table_sparse();
    configure_distinct();
    if (LANES < 4)
      configure_missing_channels();
    reg_write(ADDR_DECIM, 32'd6);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    adc_data_kind = DATA_PLANT;
    adc_noise = 200;
    start_quiet(7);
    wait_first_word();
    wait_samples(100);

    // DECIM written inside a window acts from the next one
    for (int step = 0; step < 2; step++) begin
      wait_window_middle();
      reg_write(ADDR_DECIM, (step == 0) ? 32'd5 : 32'd7);
      wait_samples(200);
    end

    // measuring window
    window_first = -1;
    window_last = -1;
    strobes = 0;
    for (int cycle = 0; cycle < 4 * 2400; cycle++) begin
      @(negedge clk_core);
      if (dac_strobe === 1'b1) begin
        if (window_first < 0)
          window_first = core_cycle;
        window_last = core_cycle;
        strobes++;
      end
    end
    measured_words = strobes - 1;
    $display("FIGURE cycles %0d", window_last - window_first);
    $display("FIGURE dac_words %0d", measured_words);
    if (measured_words < 2000)
      fail($sformatf("only %0d DAC words in the measuring window", measured_words + 1));

    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_check(channel_address(channel, OFFSET_AMP_I));
      reg_check(channel_address(channel, OFFSET_AMP_Q));
    end
    for (int channel = CHANNELS; channel < 16; channel++) begin
      reg_check(channel_address(channel, OFFSET_AMP_I));
      reg_check(channel_address(channel, OFFSET_AMP_Q));
    end
    note($sformatf("amplitudes after the window: channel 0 (%0d, %0d), channel %0d (%0d, %0d)",
                   model.integrator_i[0], model.integrator_q[0], CHANNELS - 1,
                   model.integrator_i[CHANNELS - 1], model.integrator_q[CHANNELS - 1]));
    reg_check(ADDR_STATUS);
    drain_frames();
  endtask

  // -------------------------------------------------------------------------
  // test: latency

  task automatic test_latency();
    int worst;
    int latency;
    int impulse_cycle;
    load_table_sparse();
    worst = 0;
    adc_data_kind = DATA_IMPULSE;
    adc_impulse_word = 14'd8191;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel > 0)
        reg_write(channel_address(channel - 1, OFFSET_CHCTRL), 32'h0);
      reg_write(channel_address(channel, OFFSET_CHCTRL), 32'h1);
      adc_impulse_cycle = -1;
      start_quiet(3 + channel);
      wait_first_word();
      wait_samples(4);
      @(negedge clk_core);
      impulse_cycle = next_adc_cycle(core_cycle + 2);
      adc_impulse_cycle = impulse_cycle;
      probe_change = -1;
      probe_from = impulse_cycle;
      wait_core(30);
      probe_from = -1;
      if (probe_change < 0) begin
        fail($sformatf("channel %0d: the impulse never reached the DAC pins", channel));
        latency = 99;
      end
      else
        latency = probe_change - impulse_cycle;
      note($sformatf("channel %0d (lane %0d, slot %0d): latency %0d cycles", channel, channel / 4,
                     channel % 4, latency));
      if (latency != LATENCY)
        fail($sformatf("channel %0d: latency %0d cycles, the specification gives %0d", channel,
                       latency, LATENCY));
      if (latency > worst)
        worst = latency;
      wait_samples(3);
      stop_engine();
    end
    $display("FIGURE latency_cycles %0d", worst);
    drain_frames();
  endtask

  // -------------------------------------------------------------------------
  // addresses of the lanes that are not built

  // entry 0, the entries with one address bit set, and the last
  int bit_entries[] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511};

  // Channels past the last lane read zero and ignore writes, and nothing wraps
  // onto the channels that exist, whose random words were written just before.
  task automatic check_missing_channels();
    logic [31:0] value;
    read_value(ADDR_INFO, value);
    check_count++;
    if (LANES == 3 && value !== 32'h2043)
      fail($sformatf("INFO reads 0x%08h with three lanes, expected 0x00002043", value));
    note($sformatf("INFO reads 0x%04h, %0d lanes, %0d channels, %0d words a frame", value, LANES,
                   CHANNELS, FRAME_WORDS));

    for (int channel = CHANNELS; channel < 16; channel++)
      for (int offset = 0; offset < 16; offset++)
        reg_write(channel_address(channel, offset), random_word() | 32'h1);
    for (int channel = CHANNELS; channel < 16; channel++)
      for (int offset = 0; offset < 16; offset++)
        reg_check(channel_address(channel, offset));
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int offset = 0; offset < 8; offset++)
        reg_check(channel_address(channel, offset));
    reg_check(ADDR_CTRL);
    reg_check(ADDR_DECIM);
    reg_check(ADDR_STATUS, 0);
  endtask

  // The range of the tables that are not built reads zero and ignores writes,
  // and no word of the tables that exist changes.
  task automatic check_missing_tables();
    foreach (bit_entries[index])
      for (int lane = 0; lane < LANES; lane++)
        reg_write(table_address(lane, bit_entries[index]), random_word());
    foreach (bit_entries[index])
      for (int lane = LANES; lane < 4; lane++) begin
        reg_write(table_address(lane, bit_entries[index]), random_word() | 32'h1);
        reg_check(table_address(lane, bit_entries[index]));
      end
    foreach (bit_entries[index])
      for (int lane = 0; lane < LANES; lane++)
        reg_check(table_address(lane, bit_entries[index]));
  endtask

  // While running, a request to that range addresses no table, so it leaves
  // TABLE_BUSY clear, and the last word of the last table sets it.
  task automatic check_missing_tables_running();
    logic [31:0] value;
    int request_cycle;
    int ack_cycle;
    reg_write(ADDR_STATUS, 32'h1 << STATUS_TABLE_BUSY);
    reg_write(table_address(LANES, 0), random_word() | 32'h1);
    reg_read(table_address(3, 511), value, request_cycle, ack_cycle);
    check_count++;
    if (value !== 32'h0)
      fail($sformatf("read of 0x%03h while running returned 0x%08h", table_address(3, 511), value));
    reg_check(ADDR_STATUS, 0);

    reg_read(table_address(LANES - 1, 511), value, request_cycle, ack_cycle);
    check_count++;
    if (value !== 32'h0)
      fail($sformatf("table read while running returned 0x%08h", value));
    reg_check(ADDR_STATUS, 0);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_TABLE_BUSY);
  endtask

  // -------------------------------------------------------------------------
  // test: registers

  task automatic test_regs();
    logic [11:0] unmapped[$];
    logic [31:0] value;
    logic [31:0] data;
    int decim_writes[] = '{0, 1, 2, 3, 4, 5, 9, 15, 16, 17, 20, 31};
    int request_cycle;
    int ack_cycle;

    // reset values of every per-channel word
    reg_check(ADDR_CTRL);
    reg_check(ADDR_DECIM);
    reg_check(ADDR_STATUS, 0);
    reg_check(ADDR_INFO);
    check_frames_waiting(0);
    check_frame_drops();
    for (int channel = 0; channel < 16; channel++)
      for (int offset = 0; offset < 16; offset++)
        reg_check(channel_address(channel, offset));

    // read and write with unused bits
    for (int channel = 0; channel < 16; channel++)
      for (int offset = 0; offset < 8; offset++)
        reg_write(channel_address(channel, offset), random_word());
    for (int channel = 0; channel < 16; channel++)
      for (int offset = 0; offset < 8; offset++)
        reg_check(channel_address(channel, offset));
    reg_write(ADDR_CTRL, 32'hffff_fffe);
    reg_check(ADDR_CTRL);
    foreach (decim_writes[index]) begin
      reg_write(ADDR_DECIM, {27'(next_random()), 5'(decim_writes[index])});
      reg_check(ADDR_DECIM);
    end
    reg_write(ADDR_INFO, random_word());
    reg_check(ADDR_INFO);
    reg_write(ADDR_FRAMES_WAITING, random_word());
    check_frames_waiting(0);
    reg_write(ADDR_FRAME_DROPS, random_word());
    check_frame_drops();

    // unmapped addresses read zero and ignore writes
    unmapped = '{12'h006, 12'h007, 12'h00f, 12'h010, 12'h080, 12'h0ff, 12'h106, 12'h10f,
                 12'h1b6, 12'h1bf, 12'h1f6, 12'h1ff, 12'h200, 12'h201, 12'h3ff, 12'h400,
                 12'h555, 12'h7ff};
    if (LANES < 4)
      unmapped = {unmapped, 12'h1c0, 12'h1c3, 12'h1f0, 12'he00, 12'he01, 12'hfff};
    foreach (unmapped[index])
      reg_write(unmapped[index], random_word() | 32'h1);
    foreach (unmapped[index])
      reg_check(unmapped[index]);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_DECIM);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int offset = 0; offset < 4; offset++)
        reg_check(channel_address(channel, offset));
    if (LANES < 4)
      check_missing_channels();

    // tables while stopped
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(table_address(lane, 1), random_word());
      reg_write(table_address(lane, 511), random_word());
      reg_write(table_address(lane, 256 + lane), random_word());
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(table_address(lane, 1));
      reg_check(table_address(lane, 511));
      reg_check(table_address(lane, 256 + lane));
    end
    if (LANES < 4)
      check_missing_tables();

    // events: two full-scale channels clip both combs
    for (int channel = 0; channel < CHANNELS; channel++)
      configure_channel(channel, 32'h0, 16'h0, (channel < 2) ? 16'h7fff : 16'h0, channel < 2, 0);
    for (int lane = 0; lane < LANES; lane++)
      reg_write(table_address(lane, 0), table_word(0));
    reg_write(ADDR_DECIM, 32'd4);
    reg_write(ADDR_STATUS, 32'h3f);
    adc_data_kind = DATA_CONSTANT;
    adc_constant = 14'd8191;
    ready_mode = READY_HIGH;

    // adc_valid while stopped sets nothing
    adc_mode = ADC_PERIODIC;
    adc_phase = 1;
    adc_first_valid_after = -1;
    @(negedge clk_core);
    adc_extra_cycle = core_cycle + 10;
    wait_core(60);
    reg_check(ADDR_STATUS, 0);

    start_running_adc();
    wait_first_word();
    wait_samples(20);
    @(negedge clk_core);
    adc_extra_cycle = next_adc_cycle(core_cycle + 4) + 2;
    adc_drop_cycle = next_adc_cycle(core_cycle + 20);
    wait_core(40);
    if (LANES < 4)
      check_missing_tables_running();

    // table access while running: acknowledged, ignored, zero
    reg_write(table_address(0, 0), 32'h1234_5678);
    reg_read(table_address(1, 0), value, request_cycle, ack_cycle);
    check_count++;
    if (value !== 32'h0)
      fail($sformatf("table read while running returned 0x%08h", value));
    reg_check(ADDR_STATUS, 0);

    // write one to clear, bit by bit
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reg_write(ADDR_STATUS, 32'h1 << bit_index);
      reg_check(ADDR_STATUS, 0);
    end
    reg_write(ADDR_STATUS, 32'h0);
    reg_check(ADDR_STATUS, 0);
    for (int channel = 0; channel < 4; channel++) begin
      reg_check(channel_address(channel, OFFSET_AMP_I));
      reg_check(channel_address(channel, OFFSET_AMP_Q));
    end
    reg_check(ADDR_CTRL);

    // amplitudes hold exactly while samples are missing
    adc_mode = ADC_OFF;
    wait_core(20);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_check(channel_address(channel, OFFSET_AMP_I));
      reg_check(channel_address(channel, OFFSET_AMP_Q));
    end
    adc_mode = ADC_PERIODIC;

    // writing 1 again changes nothing
    reg_write(ADDR_CTRL, 32'h1);
    wait_samples(10);
    stop_engine();
    reg_write(ADDR_STATUS, 32'h3f);
    wait_core(20);
    reg_check(ADDR_STATUS, 0);
    reg_check(table_address(0, 0));
    reg_check(table_address(1, 0));
    if (LANES < 4)
      reg_check(table_address(LANES - 1, 0));
    for (int channel = 0; channel < CHANNELS; channel++)
      reg_check(channel_address(channel, OFFSET_AMP_I));
    drain_frames();
    check_frame_drops();
  endtask

  // -------------------------------------------------------------------------
  // test: start and stop

  task automatic read_all_amplitudes();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_check(channel_address(channel, OFFSET_AMP_I));
      reg_check(channel_address(channel, OFFSET_AMP_Q));
    end
  endtask

  task automatic test_start();
    load_table_sparse();
    configure_distinct();
    reg_write(ADDR_DECIM, 32'd5);
    ready_mode = READY_HIGH;
    adc_data_kind = DATA_RANDOM;
    reg_write(ADDR_STATUS, 32'h3f);

    // first start, whose aligning word is discarded
    start_quiet(6);
    wait_first_word();
    wait_samples(2);

    // after two samples, hold every integrator by missing samples
    adc_mode = ADC_OFF;
    wait_core(16);
    read_all_amplitudes();
    reg_check(ADDR_STATUS, 0);
    reg_write(ADDR_STATUS, 32'h3f);
    @(negedge clk_core);
    adc_mode = ADC_PERIODIC;
    wait_samples(40);

    // one extra and one missing adc_valid
    @(negedge clk_core);
    adc_extra_cycle = next_adc_cycle(core_cycle + 8) + 1;
    wait_samples(10);
    reg_check(ADDR_STATUS, 0);
    @(negedge clk_core);
    adc_drop_cycle = next_adc_cycle(core_cycle + 8);
    wait_samples(10);
    reg_check(ADDR_STATUS, 0);
    reg_write(ADDR_CTRL, 32'h1);
    wait_samples(20);

    // stop: zero words and no strobe, no status while stopped
    stop_engine();
    reg_write(ADDR_STATUS, 32'h3f);
    @(negedge clk_core);
    adc_extra_cycle = core_cycle + 30;
    wait_core(200);
    reg_check(ADDR_STATUS, 0);
    read_all_amplitudes();

    // restart with the ADC running throughout
    start_running_adc();
    wait_first_word();
    wait_samples(3);
    adc_mode = ADC_OFF;
    wait_core(16);
    read_all_amplitudes();
    adc_mode = ADC_PERIODIC;
    wait_samples(30);
    stop_engine();

    // restarts at every alignment of the counter
    for (int phase = 0; phase < 4; phase++) begin
      start_quiet(9 + phase);
      wait_first_word();
      wait_samples(1);
      adc_mode = ADC_OFF;
      wait_core(16);
      read_all_amplitudes();
      adc_mode = ADC_PERIODIC;
      wait_samples(5);
      stop_engine();
      wait_core(random_range(1, 20));
    end

    // a run long enough for frames, then stop mid-window
    start_running_adc();
    wait_first_word();
    wait_samples(100);
    reg_check(ADDR_STATUS, 0);
    drain_frames();
  endtask

  // -------------------------------------------------------------------------
  // test: frame stream

  task automatic test_stream();
    load_table_sparse();
    configure_distinct();
    reg_write(ADDR_DECIM, 32'd4);
    adc_data_kind = DATA_RANDOM;
    ready_mode = READY_LOW;
    start_quiet(4);
    wait_first_word();

    // some frames wait
    wait_samples(16 * 5 + 4);
    check_frames_waiting_stalled();

    // every buffer full, then windows are dropped
    while (window_ends.size() < FRAMES_PER_BUFFER + 4)
      @(negedge clk_core);
    check_frames_waiting_stalled();
    reg_check(ADDR_STATUS, 1);

    // release with random ready
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_samples(16 * 20);
    ready_mode = READY_HIGH;
    wait_samples(16 * 10);
    check_frame_drops();
    reg_write(ADDR_FRAME_DROPS, random_word() | 32'h1);
    check_frame_drops();
    ready_mode = READY_RANDOM;
    ready_percent = 35;
    wait_samples(16 * 40);
    drain_frames(READY_RANDOM);
    check_frames_waiting(0);
    check_frame_drops();
    reg_check(ADDR_STATUS, frames_dropped > 0 ? 1 : -1);
  endtask

  // -------------------------------------------------------------------------
  // test: full scale

  task automatic test_fullscale();
    int k_values[3] = '{4, 8, 16};
    int windows[3] = '{3, 2, 1};
    for (int lane = 0; lane < LANES; lane++)
      case (lane)
        0: reg_write(table_address(lane, 0), table_word(0));
        1: reg_write(table_address(lane, 0), {16'h8001, 16'h8001});
        default: reg_write(table_address(lane, 0), {16'h7fff, 16'h8001});
      endcase
    for (int channel = 0; channel < CHANNELS; channel++)
      configure_channel(channel, 32'h0, 16'h0, 16'h7fff, 1, 0);
    ready_mode = READY_HIGH;
    adc_data_kind = DATA_CONSTANT;

    for (int run = 0; run < 3; run++) begin
      reg_write(ADDR_DECIM, 32'(k_values[run]));
      adc_constant = (run == 1) ? 14'h2000 : 14'h1fff;
      reg_write(ADDR_STATUS, 32'h3f);
      start_quiet(5 + run);
      wait_first_word();
      if (run == 0) begin
        // clamp in both directions, read exactly while samples are missing
        wait_samples(12);
        adc_mode = ADC_OFF;
        wait_core(16);
        read_all_amplitudes();
        reg_check(ADDR_STATUS, 0);
        adc_mode = ADC_PERIODIC;
        adc_constant = 14'h2000;
        wait_samples(20);
        adc_mode = ADC_OFF;
        wait_core(16);
        read_all_amplitudes();
        adc_mode = ADC_PERIODIC;
        adc_constant = 14'h1fff;
      end
      wait_samples(windows[run] * (1 << k_values[run]) + 4);
      wait_core(DECISION_CYCLES + 40);
      reg_check(ADDR_STATUS, 0);
      stop_engine();
      if (run == 0)
        for (int channel = 0; channel < CHANNELS; channel++)
          reg_write(channel_address(channel, OFFSET_CARRIER), 32'h8000);
    end
    drain_frames();
    if (frames_checked < 6)
      fail($sformatf("only %0d frames checked", frames_checked));
  endtask

  // -------------------------------------------------------------------------
  // test: tables

  task automatic test_table();
    int unclamped;
    int rounded_other;
    int cosine;
    int sine;
    logic [31:0] value;
    logic [31:0] word;
    int request_cycle;
    int ack_cycle;
    int edge_cosine[4][2] = '{'{32767, 50}, '{-50, -32767}, '{-32767, -50}, '{50, 32767}};
    int edge_sine[4][2] = '{'{50, 32767}, '{32767, 50}, '{-50, -32767}, '{-32767, -50}};
    int previous_cosine;
    int previous_sine;

    // the table rule, half by half, against a second rounding
    for (int entry = 0; entry < TABLE_WORDS; entry++) begin
      word = table_word(entry);
      for (int half = 0; half < 2; half++) begin
        unclamped = int'((half == 0 ? $cos(table_angle(entry)) : $sin(table_angle(entry))) * 32768.0);
        rounded_other = (unclamped > 32767) ? 32767 : unclamped;
        check_count++;
        if (int'(signed'(half == 0 ? word[15:0] : word[31:16])) != rounded_other)
          fail($sformatf("table entry %0d half %0d is %0d, the rule gives %0d", entry, half,
                         $signed(half == 0 ? word[15:0] : word[31:16]), rounded_other));
        if ((unclamped > 32767) != ((half == 0 && entry <= 1) || (half == 1 && entry >= 510)))
          fail($sformatf("table entry %0d half %0d: limit applies unexpectedly", entry, half));
      end
    end

    // folded values at the quadrant edges
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int side = 0; side < 2; side++) begin
        fold(table_word(side == 0 ? 0 : 511), 2'(quadrant), cosine, sine);
        check_count++;
        if (cosine != edge_cosine[quadrant][side] || sine != edge_sine[quadrant][side])
          fail($sformatf("fold q=%0d k=%0d gives (%0d, %0d), expected (%0d, %0d)", quadrant,
                         side == 0 ? 0 : 511, cosine, sine, edge_cosine[quadrant][side],
                         edge_sine[quadrant][side]));
      end
    fold(table_word(511), 2'd3, previous_cosine, previous_sine);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      fold(table_word(0), 2'(quadrant), cosine, sine);
      if (cosine - previous_cosine > 101 || previous_cosine - cosine > 101
          || sine - previous_sine > 101 || previous_sine - sine > 101)
        fail($sformatf("fold jumps at the edge into quadrant %0d", quadrant));
      fold(table_word(511), 2'(quadrant), previous_cosine, previous_sine);
    end

    // load and read back every word
    load_table_full();
    for (int lane = 0; lane < LANES; lane++)
      for (int entry = 0; entry < TABLE_WORDS; entry++)
        reg_check(table_address(lane, entry));

    // run across every quadrant edge
    for (int channel = 0; channel < CHANNELS; channel++)
      configure_channel(channel, (32'(2 * channel + 1) << 21) + 32'(random_range(0, 4095)) * 32'd997,
                        16'(random_word()), 16'(random_range(-2500, 2500)), 1, 2 + channel % 3);
    reg_write(ADDR_DECIM, 32'd7);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    adc_data_kind = DATA_RANDOM;
    start_quiet(5);
    wait_first_word();
    wait_samples(1100);
    reg_read(table_address(2, 100), value, request_cycle, ack_cycle);
    check_count++;
    if (value !== 32'h0)
      fail($sformatf("table read while running returned 0x%08h", value));
    reg_write(table_address(0, 0), 32'h0);
    wait_samples(20);
    reg_check(ADDR_STATUS, -1);
    drain_frames();
    reg_check(table_address(0, 0));
    reg_check(table_address(2, 100));
  endtask

  // -------------------------------------------------------------------------
  // requests across resets

  // a request that gives up when the register port is reset
  task automatic raw_request(bit write, logic [11:0] address, logic [31:0] data, int timeout);
    int waited;
    access_done = 0;
    access_ack_seen = 0;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    waited = 0;
    while (waited < timeout) begin
      @(negedge clk_cfg);
      waited++;
      if (!rst_cfg_n)
        break;
      if (cfg_ack === 1'b1) begin
        access_ack_seen = 1;
        access_ack_cycle = core_cycle;
        access_rdata = cfg_rdata;
        break;
      end
    end
    cfg_req = 0;
    if (access_ack_seen) begin
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < timeout) begin
        @(negedge clk_cfg);
        waited++;
      end
    end
    access_done = 1;
  endtask

  task automatic wait_cfg_reset_release();
    while (!rst_cfg_n)
      @(negedge clk_cfg);
  endtask

  // -------------------------------------------------------------------------
  // test: core reset

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    logic [31:0] reset_value;
    logic [11:0] address;
    int offset_ns;
    int waited;
    bit is_write;

    load_table_sparse();
    configure_distinct();
    reg_write(ADDR_DECIM, 32'd4);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    adc_data_kind = DATA_RANDOM;
    start_quiet(4);
    wait_first_word();

    // mid-traffic and mid-frame, then a request in the first clk_cfg cycle
    for (int round = 0; round < 3; round++) begin
      wait_samples(16 * 3);
      while (!(frame_valid === 1'b1 && observed_count > 2 + 5 * round))
        @(negedge clk_core);
      core_reset_pulse();
      reg_check(ADDR_DECIM);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_STATUS, 0);
      check_frames_waiting(0);
      check_frame_drops();
      for (int channel = 0; channel < CHANNELS; channel += 5)
        for (int offset = 0; offset < 6; offset++)
          reg_check(channel_address(channel, offset));
      for (int lane = 0; lane < LANES; lane++)
        for (int entry = 0; entry < TABLE_WORDS; entry += 80)
          reg_check(table_address(lane, entry));
      configure_distinct();
      reg_write(ADDR_DECIM, 32'd4);
      start_running_adc();
      wait_first_word();
    end
    wait_samples(16 * 4);
    drain_frames(READY_RANDOM);

    // a request in flight across the reset, at every offset
    for (int step = 0; step < 24; step++) begin
      is_write = step % 4 < 2;
      address = (step % 2 == 0) ? ADDR_DECIM : channel_address(7, OFFSET_FREQ);
      previous = (step % 2 == 0) ? 32'd7 : 32'hdead_0001;
      reset_value = (step % 2 == 0) ? 32'd10 : 32'h0;
      written = (step % 2 == 0) ? 32'd5 : 32'h1234_5678;
      reg_write(address, previous);
      offset_ns = 20 * step;
      @(negedge clk_cfg);
      fork
        raw_request(is_write, address, written, CFG_TIMEOUT);
        begin
          #(offset_ns);
          core_reset_pulse();
        end
      join
      if (!access_ack_seen)
        fail($sformatf("offset %0d ns: request across the core reset never acknowledged", offset_ns));
      check_count++;
      if (is_write) begin
        read_value(address, value);
        if (value !== written && value !== reset_value)
          fail($sformatf("offset %0d ns: write across the core reset left 0x%08h", offset_ns, value));
        if (ack_seen_at_reset && value !== reset_value)
          fail($sformatf("offset %0d ns: write acknowledged before the reset was performed again",
                         offset_ns));
        model.reg_write(address, value);
      end
      else begin
        if (access_rdata !== reset_value && access_rdata !== previous)
          fail($sformatf("offset %0d ns: read across the core reset returned 0x%08h", offset_ns,
                         access_rdata));
        if (ack_seen_at_reset && access_rdata !== previous)
          fail($sformatf("offset %0d ns: read acknowledged before the reset returned 0x%08h",
                         offset_ns, access_rdata));
        reg_check(address);
      end
    end

    // cfg_req held high after the acknowledge of a start: no second start
    reg_write(ADDR_DECIM, 32'd4);
    configure_distinct();
    adc_mode = ADC_PERIODIC;
    adc_first_valid_after = -1;
    expected_alignment = -1;
    @(negedge clk_cfg);
    model.set_run(1);
    engine_state = STATE_STARTING;
    start_low = core_cycle;
    start_high = NEVER;
    cfg_write = 1;
    cfg_addr = ADDR_CTRL;
    cfg_wdata = 32'h1;
    cfg_req = 1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    start_high = core_cycle;
    wait_first_word();
    wait_samples(10);
    core_reset_pulse();
    wait_cfg(60);
    check_count++;
    if (cfg_ack !== 1'b1)
      fail("cfg_ack fell after a core reset while cfg_req was held high");
    cfg_req = 0;
    wait_cfg(4);
    reg_check(ADDR_CTRL);
    wait_core(40);

    // a table write in progress when the reset falls completes with its own data
    for (int step = 0; step < 16; step++) begin
      reg_write(table_address(1, 511), 32'h0bad_0000 + 32'(step));
      offset_ns = 25 * step;
      @(negedge clk_cfg);
      fork
        raw_request(1, table_address(1, 511), 32'h5a5a_0000 + 32'(step), CFG_TIMEOUT);
        begin
          #(offset_ns);
          core_reset_pulse();
        end
      join
      model.table_mem[1][511] = 32'h5a5a_0000 + 32'(step);
      reg_check(table_address(1, 511));
      reg_check(table_address(1, 0));
      reg_check(table_address(1, 496));
      reg_check(table_address(0, 0));
      reg_check(table_address(2, 0));
    end

    // tables after every reset
    for (int lane = 0; lane < LANES; lane++)
      for (int entry = 0; entry < TABLE_WORDS; entry += 16)
        reg_check(table_address(lane, entry));
    reset_before_ack_seen();
    drain_frames();
  endtask

  // -------------------------------------------------------------------------
  // core reset after the core's acknowledge and before the front has seen it

  // The acknowledge reaches clk_cfg through a two-flop synchronizer and cfg_ack comes
  // from a register behind it, so the front first samples the acknowledge two clk_cfg
  // periods before cfg_ack rises. We time one undisturbed request, repeat it with the
  // same clock phases, and assert the reset after the last clk_core edge before that
  // sample. The acknowledge is then already up, but the front has not seen it, so the
  // request must be performed again after the reset.
  task automatic reset_before_ack_seen();
    realtime reference_start;
    realtime reference_ack;
    realtime core_edge;
    realtime start;
    realtime first_sample;
    realtime last_core_edge;
    realtime reset_time;
    logic [31:0] value;
    bit is_write;

    @(posedge clk_core);
    core_edge = $realtime;
    for (int round = 0; round < 2; round++) begin
      is_write = round == 1;

      // reference request
      reg_write(ADDR_DECIM, 32'd7);
      wait_cfg(4);
      reference_start = $realtime;
      fork
        raw_request(is_write, ADDR_DECIM, 32'd5, CFG_TIMEOUT);
        begin
          @(posedge cfg_ack);
          reference_ack = $realtime;
        end
      join
      model.reg_write(ADDR_DECIM, is_write ? 32'd5 : 32'd7);
      reg_write(ADDR_DECIM, 32'd7);

      // the same request from the same phase of both clocks
      do
        @(negedge clk_cfg);
      while ($realtime - reference_start < 1000.0
             || $rtoi(($realtime - reference_start) * 1000.0 + 0.5) % $rtoi(core_period_ns * 1000.0 + 0.5) != 0);
      start = $realtime;
      first_sample = reference_ack - 2.0 * cfg_period_ns + (start - reference_start);
      last_core_edge = core_edge
                       + real'($floor((first_sample - core_edge - 0.001) / core_period_ns)) * core_period_ns;
      reset_time = (last_core_edge + first_sample) / 2.0;
      fork
        raw_request(is_write, ADDR_DECIM, 32'd5, CFG_TIMEOUT);
        begin
          #(reset_time - $realtime);
          rst_core_n = 0;
          #(RESET_NS);
          rst_core_n = 1;
        end
      join

      check_count++;
      if (!access_ack_seen)
        fail("request across a core reset before the front saw the acknowledge: never acknowledged");
      if (is_write) begin
        read_value(ADDR_DECIM, value);
        if (value !== 32'd5)
          fail($sformatf("write caught by a core reset before the front saw the acknowledge left DECIM 0x%08h, not performed again",
                         value));
        model.reg_write(ADDR_DECIM, value);
      end
      else if (access_rdata !== 32'd10)
        fail($sformatf("read caught by a core reset before the front saw the acknowledge returned 0x%08h, not the value after the reset",
                       access_rdata));
      reg_check(ADDR_DECIM);
    end
  endtask

  // -------------------------------------------------------------------------
  // test: register port reset

  task automatic cfg_reset_pulse(int length_ns = RESET_NS);
    rst_cfg_n = 0;
    #(length_ns);
    rst_cfg_n = 1;
  endtask

  int stall_base = 0;

  // FRAME_DROPS from windows ended while the stream is stalled with every buffer full
  function automatic void expected_stalled_drops(int clear_low, int clear_high, int read_low,
                                                 int read_high, output int low, output int high);
    low = 0;
    high = 0;
    for (int index = stall_base + FRAMES_PER_BUFFER; index < window_ends.size(); index++) begin
      if (window_ends[index] > clear_high && window_ends[index] + DECISION_CYCLES < read_low)
        low++;
      if (window_ends[index] + DECISION_CYCLES >= clear_low && window_ends[index] <= read_high)
        high++;
    end
  endfunction

  task automatic held_request_drops(bit through_reset);
    int clear_low;
    int clear_high;
    int read_low;
    int read_high;
    int low;
    int high;
    int waited;
    logic [31:0] value;

    @(negedge clk_cfg);
    cfg_write = 1;
    cfg_addr = ADDR_FRAME_DROPS;
    cfg_wdata = random_word();
    cfg_req = 1;
    clear_low = core_cycle;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    clear_high = core_cycle;
    if (cfg_ack !== 1'b1)
      fail("no acknowledge for the held request");

    // hold the request for five windows or more
    if (through_reset) begin
      wait_cfg(10);
      #3;
      cfg_reset_pulse();
      wait_cfg(120);
      check_count++;
      if (cfg_ack !== 1'b0)
        fail("cfg_ack high again after the port reset with cfg_req still high");
    end
    else begin
      for (int cycle = 0; cycle < 120; cycle++) begin
        @(negedge clk_cfg);
        check_count++;
        if (cfg_ack !== 1'b1) begin
          fail("cfg_ack fell while cfg_req was held high");
          break;
        end
      end
    end
    cfg_req = 0;
    cfg_wdata = random_word();
    wait_cfg(3);
    begin
      bit ok;
      cfg_access(0, ADDR_FRAME_DROPS, '0, value, read_low, read_high, ok);
    end
    expected_stalled_drops(clear_low, clear_high, read_low, read_high, low, high);
    check_count++;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s: FRAME_DROPS reads %0d, expected %0d to %0d (a second clear gives fewer)",
                     through_reset ? "request held through the port reset" : "request held after acknowledge",
                     value, low, high));
    else
      note($sformatf("held request: FRAME_DROPS %0d within %0d to %0d", value, low, high));
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    int offset_ns;
    bit ack_before_reset;

    load_table_sparse();
    configure_distinct(11);
    reg_write(ADDR_DECIM, 32'd4);
    ready_mode = READY_HIGH;
    adc_data_kind = DATA_RANDOM;
    start_quiet(4);
    wait_first_word();

    // reset in every cycle of a transfer, on a disabled channel's register
    for (int step = 0; step < 36; step++) begin
      read_value(channel_address(11, OFFSET_FREQ), previous);
      written = 32'hc0de_0000 + 32'(step * 7919);
      offset_ns = (step * 40) / 3;
      @(negedge clk_cfg);
      fork
        raw_request(1, channel_address(11, OFFSET_FREQ), written, CFG_TIMEOUT);
        begin
          #(offset_ns + 2);
          ack_before_reset = access_ack_seen;
          cfg_reset_pulse();
        end
      join
      wait_cfg_reset_release();
      // first clk_cfg cycle after the reset
      read_value(channel_address(11, OFFSET_FREQ), value);
      check_count++;
      if (value !== previous && value !== written)
        fail($sformatf("offset %0d ns: port reset left 0x%08h, expected 0x%08h or 0x%08h",
                       offset_ns, value, previous, written));
      if (ack_before_reset && value !== written)
        fail($sformatf("offset %0d ns: acknowledged write lost", offset_ns));
      if (access_ack_seen && !ack_before_reset)
        fail($sformatf("offset %0d ns: request acknowledged across the port reset", offset_ns));
      model.reg_write(channel_address(11, OFFSET_FREQ), value);
      if (step % 6 == 5) begin
        reg_check(ADDR_CTRL);
        reg_check(channel_address(0, OFFSET_FREQ));
        reg_check(channel_address(10, OFFSET_FREQ));
        reg_check(channel_address(11, OFFSET_CAL));
      end
    end

    // held requests, with the stream stalled so that every window is dropped
    while (frame_valid === 1'b1 || observed_count != 0)
      @(negedge clk_core);
    ready_mode = READY_LOW;
    @(negedge clk_core);
    stall_base = accept_times.size();
    while (window_ends.size() < stall_base + FRAMES_PER_BUFFER + 2)
      @(negedge clk_core);
    held_request_drops(0);
    held_request_drops(1);

    // the core kept running throughout
    ready_mode = READY_HIGH;
    wait_samples(16 * 40);
    reg_check(ADDR_CTRL);
    drain_frames();
  endtask

  // -------------------------------------------------------------------------
  // test: both resets

  task automatic test_reset_both();
    logic [31:0] value;
    logic [31:0] written;
    int offset_ns;

    // the power-on reset was exactly the minimum length from a random state
    reg_check(ADDR_CTRL);
    reg_check(ADDR_DECIM);
    reg_check(ADDR_STATUS, 0);
    reg_check(ADDR_INFO);
    check_frames_waiting(0);
    check_frame_drops();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int offset = 0; offset < 6; offset++)
        reg_check(channel_address(channel, offset));

    load_table_sparse();
    for (int step = 0; step < 10; step++) begin
      configure_distinct(11);
      reg_write(ADDR_DECIM, 32'd4);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      adc_data_kind = DATA_RANDOM;
      if (step % 2 == 0)
        start_quiet(4 + step);
      else
        start_running_adc();
      wait_first_word();
      wait_samples(16 * 2 + random_range(0, 20));

      written = 32'h5eed_0000 + 32'(step);
      offset_ns = random_range(0, 400);
      @(negedge clk_cfg);
      fork
        raw_request(1, channel_address(11, OFFSET_FREQ), written, CFG_TIMEOUT);
        begin
          #(offset_ns);
          @(posedge clk_core);
          #(1.5);
          rst_core_n = 0;
          rst_cfg_n = 0;
          #(RESET_NS);
          rst_core_n = 1;
          rst_cfg_n = 1;
        end
      join
      // first clk_cfg cycle after both resets
      read_value(channel_address(11, OFFSET_FREQ), value);
      check_count++;
      if (value !== 32'h0 && value !== written)
        fail($sformatf("both resets at %0d ns: FREQ of channel 11 reads 0x%08h", offset_ns, value));
      model.reg_write(channel_address(11, OFFSET_FREQ), value);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_DECIM);
      reg_check(ADDR_STATUS, 0);
      reg_check(channel_address(0, OFFSET_FREQ));
      for (int lane = 0; lane < LANES; lane++)
        reg_check(table_address(lane, 16 * step));
    end
    configure_distinct();
    start_quiet(5);
    wait_first_word();
    wait_samples(100);
    drain_frames();
  endtask

  // -------------------------------------------------------------------------
  // test: four-state check

  task automatic test_xcheck();
    xcheck_outputs = 1;
    load_table_sparse();
    configure_distinct();
    reg_write(ADDR_DECIM, 32'd4);
    adc_data_kind = DATA_RANDOM;
    ready_mode = READY_RANDOM;
    start_quiet(5);
    wait_first_word();
    wait_samples(60);
    core_reset_pulse();
    @(negedge clk_cfg);
    configure_distinct();
    reg_write(ADDR_DECIM, 32'd4);
    start_running_adc();
    wait_first_word();
    wait_samples(40);
    @(negedge clk_cfg);
    cfg_reset_pulse();
    wait_samples(10);
    reg_check(ADDR_CTRL);
    drain_frames();
  endtask

  // -------------------------------------------------------------------------
  // test: DECIM written while running

  task automatic test_decim();
    int window_end;
    int target;
    int low_k;
    int k;
    logic [31:0] data;
    load_table_sparse();
    configure_distinct();
    reg_write(ADDR_DECIM, 32'd4);
    window_check = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    adc_data_kind = DATA_PLANT;
    adc_noise = 200;
    start_quiet(5);
    wait_first_word();
    wait_samples(40);

    // Most requests are aimed at the end of a window, so that they land on
    // either side of the next start, and the rest go out at random. Each write
    // waits until the last one is settled, to keep the branches few.
    for (int step = 0; step < 168; step++) begin
      while (window_branches.size() > 1)
        @(negedge clk_core);
      low_k = (step < 160) ? 4 : 8;
      if (step % 4 != 3 || step >= 160) begin
        window_end = next_window_end();
        if (window_end + 24 < core_cycle + 8)
          window_end += 4 * (1 << model.decim_k);
        target = window_end + random_range(-40, 24);
        while (core_cycle < target)
          @(negedge clk_core);
      end
      else
        wait_core(random_range(0, 90));
      k = (model.decim_k == low_k) ? low_k + 1 : low_k;
      case ((step < 160) ? random_range(0, 7) : 7)
        0: data = 32'(random_range(0, 3));
        1: data = 32'(model.decim_k);
        default: data = 32'(k);
      endcase
      reg_write(ADDR_DECIM, {27'(next_random()), data[4:0]});
    end

    wait_samples(600);
    reg_check(ADDR_DECIM);
    reg_check(ADDR_STATUS);
    note($sformatf("%0d DECIM writes, %0d window starts followed both ways, frames checked with k = 4, 5, 8, 9: %0d, %0d, %0d, %0d",
                   decim_writes.size(), windows_either_k, frames_by_k[4], frames_by_k[5],
                   frames_by_k[8], frames_by_k[9]));
    if (frames_by_k[4] < 40 || frames_by_k[5] < 40 || frames_by_k[8] < 2 || frames_by_k[9] < 2
        || windows_either_k < 40)
      fail("too few windows of each length, or too few writes near a window start");
    drain_frames();
  endtask

  // -------------------------------------------------------------------------
  // test: per-channel registers written while running

  // wait for a cycle at the given distance from the last window end
  task automatic wait_window_position(int window_cycles, int position);
    int target;
    target = ((window_ends.size() > 0) ? window_ends[$] : alignment) + position;
    while (target < core_cycle)
      target += window_cycles;
    while (core_cycle < target)
      @(negedge clk_core);
  endtask

  task automatic switch_write(logic [11:0] address, logic [31:0] data);
    int waited;
    open_switch(address, data);
    wait_core(SWITCH_LEAD);
    reg_write(address, data);
    waited = 0;
    while (switch_active && waited < 4 * 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (switch_active) begin
      fail($sformatf("write of 0x%08h to 0x%03h: no single switch-over sample within 200 samples",
                     data, address));
      close_switch();
    end
  endtask

  task automatic test_channel_writes();
    logic [11:0] address;
    logic [31:0] data;
    int channel;
    int window_cycles;
    load_table_sparse();
    configure_distinct();
    reg_write(ADDR_DECIM, 32'd8);
    window_cycles = 4 << 8;
    ready_mode = READY_HIGH;
    adc_data_kind = DATA_PLANT;
    adc_noise = 200;
    start_quiet(6);
    wait_first_word();
    wait_samples(30);

    // FREQ stays on multiples of 2^25 and CAL on 2^9, the loaded entries
    for (int step = 0; step < 60; step++) begin
      channel = random_range(0, CHANNELS - 1);
      case (step % 3)
        0: begin
          address = channel_address(channel, OFFSET_FREQ);
          data = {model.freq[channel][31:25] + 7'(random_range(1, 127)), 25'b0};
        end
        1: begin
          address = channel_address(channel, OFFSET_CARRIER);
          data = {16'(next_random()), 16'(random_range(-2000, 2000))};
        end
        default: begin
          address = channel_address(channel, OFFSET_CAL);
          data = {16'(next_random()), model.cal[channel][15:9] + 7'(random_range(32, 96)), 9'b0};
        end
      endcase
      wait_window_position(window_cycles, random_range(40, window_cycles - 360));
      switch_write(address, data);
    end

    wait_samples(50);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int offset = 0; offset < 6; offset++)
        reg_check(channel_address(channel, offset));
    reg_check(ADDR_STATUS);
    note($sformatf("%0d writes while running, %0d with one possible switch-over sample, from %0d to %0d cycles after the request, at most %0d branches",
                   switch_writes, switch_exact, switch_earliest, switch_latest, switch_most_branches));
    if (switch_writes != 60)
      fail($sformatf("only %0d of 60 writes had a switch-over sample", switch_writes));
    drain_frames();
    if (frames_checked < 10)
      fail($sformatf("only %0d frames checked", frames_checked));
  endtask

  // -------------------------------------------------------------------------
  // run

  initial begin
    real cfg_phase_ns;
    real watchdog_ns;
    int reset_extra_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(next_random());
    model = new(LANES);
    for (int index = 0; index < HISTORY; index++) begin
      history_valid[index] = 0;
      history_data[index] = '0;
    end
    clear_amplitudes(0);

    cfg_phase_ns = real'(random_range(0, 3999)) / 100.0;
    run_clocks(cfg_phase_ns);
    note($sformatf("test %s, seed %0d, %0d lanes, clk_core %0.3f ns, clk_cfg phase %0.2f ns",
                   test_name, seed, LANES, core_period_ns, cfg_phase_ns));

    case (test_name)
      "fullscale": watchdog_ns = 6.0e6;
      "table": watchdog_ns = 3.0e6;
      default: watchdog_ns = 1.5e6;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("ERROR watchdog: run %s did not finish in %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-on reset, exactly the minimum length for the random-start run
    reset_extra_ns = (test_name == "reset_both") ? 0 : 100;
    #1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    #(RESET_NS + reset_extra_ns);
    rst_core_n = 1;
    rst_cfg_n = 1;
    @(negedge clk_cfg);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "regs": test_regs();
      "start": test_start();
      "stream": test_stream();
      "fullscale": test_fullscale();
      "table": test_table();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "xcheck": test_xcheck();
      "decim": test_decim();
      "channel_writes": test_channel_writes();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (model.unloaded_reads > 0)
      fail($sformatf("bench set-up: the engine read %0d table entries that were never loaded (%s)",
                     model.unloaded_reads, model.unloaded_note));
    if (check_count == 0)
      fail("no check ran");
    $display("SUMMARY test %s: %0d checks, %0d DAC words, %0d frames (%0d words, first word at most %0d cycles after the last sample), %0d drops, %0d register reads, %0d accesses (%0.1f clk_cfg cycles each), %0d errors",
             test_name, check_count, dac_words_checked, frames_checked, frame_words_checked,
             worst_first_word, frames_dropped, register_checks, access_count,
             access_count > 0 ? real'(access_cycles_total) / real'(access_count) : 0.0, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
