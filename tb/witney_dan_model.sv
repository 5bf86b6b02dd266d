// Witney-DAN reference model, one call per sample

// Lane count, set by each level's design description
`ifndef WITNEY_DAN_LANES
`define WITNEY_DAN_LANES 4
`endif

package witney_dan_model_pkg;

  localparam int MAX_LANES = `WITNEY_DAN_LANES;
  localparam int MAX_CHANNELS = 4 * MAX_LANES;
  localparam int TABLE_WORDS = 512;
  localparam int FRAMES_PER_BUFFER = 32;
  localparam int INTEGRATOR_LIMIT = 8388607;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_DECIM = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FRAME_DROPS = 12'h003;
  localparam logic [11:0] ADDR_INFO = 12'h004;
  localparam logic [11:0] ADDR_FRAMES_WAITING = 12'h005;
  localparam logic [11:0] ADDR_CHANNEL_BASE = 12'h100;
  localparam logic [11:0] ADDR_TABLE_BASE = 12'h800;

  localparam int OFFSET_FREQ = 0;
  localparam int OFFSET_CAL = 1;
  localparam int OFFSET_CARRIER = 2;
  localparam int OFFSET_CHCTRL = 3;
  localparam int OFFSET_AMP_I = 4;
  localparam int OFFSET_AMP_Q = 5;

  localparam int STATUS_ADC_EXTRA = 0;
  localparam int STATUS_ADC_MISSING = 1;
  localparam int STATUS_NULLER_CLIP = 2;
  localparam int STATUS_CARRIER_CLIP = 3;
  localparam int STATUS_TABLE_BUSY = 4;
  localparam int STATUS_FRAME_DROP = 5;

  localparam int DECIM_RESET = 10;

  // Table halves are written out by hand rather than with the built-in
  // rounding of a real-to-int cast, so that a change of the cast's rounding
  // cannot move an entry.
  function automatic int round_half_away(real value);
    real magnitude;
    int result;
    magnitude = (value < 0.0) ? -value : value;
    result = int'($floor(magnitude + 0.5));
    return (value < 0.0) ? -result : result;
  endfunction

  function automatic int table_half(real value);
    int rounded;
    rounded = round_half_away(32768.0 * value);
    return (rounded > 32767) ? 32767 : rounded;
  endfunction

  function automatic real table_angle(int entry);
    return (real'(entry) + 0.5) * (3.14159265358979323846 / 2.0) / 512.0;
  endfunction

  function automatic logic [31:0] table_word(int entry);
    logic [15:0] cosine;
    logic [15:0] sine;
    cosine = 16'(table_half($cos(table_angle(entry))));
    sine = 16'(table_half($sin(table_angle(entry))));
    return {sine, cosine};
  endfunction

  // quadrant folding
  function automatic void fold(input logic [31:0] word, input logic [1:0] quadrant,
                               output int cosine, output int sine);
    int c_k;
    int s_k;
    c_k = int'(signed'(word[15:0]));
    s_k = int'(signed'(word[31:16]));
    case (quadrant)
      2'd0: begin
        cosine = c_k;
        sine = s_k;
      end
      2'd1: begin
        cosine = -s_k;
        sine = c_k;
      end
      2'd2: begin
        cosine = -c_k;
        sine = -s_k;
      end
      default: begin
        cosine = s_k;
        sine = -c_k;
      end
    endcase
  endfunction

  function automatic int clamp_integrator(longint value);
    if (value > INTEGRATOR_LIMIT)
      return INTEGRATOR_LIMIT;
    if (value < -INTEGRATOR_LIMIT)
      return -INTEGRATOR_LIMIT;
    return int'(value);
  endfunction

  // dac rounding and saturation
  function automatic void dac_word(input longint sum, output logic [15:0] word, output bit clipped);
    longint scaled;
    scaled = (sum + 64'sd16384) >>> 15;
    clipped = 0;
    if (scaled > 32767) begin
      scaled = 32767;
      clipped = 1;
    end
    else if (scaled < -32768) begin
      scaled = -32768;
      clipped = 1;
    end
    word = 16'(scaled);
  endfunction

  // DECIM.K as stored
  function automatic int decim_k_of(logic [31:0] data);
    if (data[4:0] < 4)
      return 4;
    if (data[4:0] > 16)
      return 16;
    return int'(data[4:0]);
  endfunction

  // frame word of a window sum
  function automatic logic [31:0] window_word(longint sum, int k);
    longint rounding;
    rounding = longint'(1) << (k - 1);
    return 32'((sum * 256 + rounding) >>> k);
  endfunction

  typedef struct {
    logic [15:0] nuller;
    logic [15:0] carrier;
    bit nuller_clip;
    bit carrier_clip;
    bit frame_done;
    int window;
    logic [31:0] frame_words[2 * MAX_CHANNELS];
    int integrator_i[MAX_CHANNELS];
    int integrator_q[MAX_CHANNELS];
  } sample_result_t;

  class witney_dan_model;
    int lanes;
    int channels;

    // registers
    bit run;
    int decim_k;
    logic [31:0] freq[MAX_CHANNELS];
    logic [15:0] cal[MAX_CHANNELS];
    logic [15:0] carrier[MAX_CHANNELS];
    bit enable[MAX_CHANNELS];
    logic [3:0] gain[MAX_CHANNELS];
    logic [31:0] table_mem[MAX_LANES][TABLE_WORDS];
    bit table_loaded[MAX_LANES][TABLE_WORDS];

    // engine state
    logic [31:0] phase[MAX_CHANNELS];
    int integrator_i[MAX_CHANNELS];
    int integrator_q[MAX_CHANNELS];
    longint sum_i[MAX_CHANNELS];
    longint sum_q[MAX_CHANNELS];
    int window_k;
    int window_fill;
    int window_index;
    int sample_index;

    // a read of a table entry that was never loaded
    int unloaded_reads;
    string unloaded_note;

    function new(int lane_count);
      lanes = lane_count;
      channels = 4 * lane_count;
      for (int lane = 0; lane < MAX_LANES; lane++)
        for (int entry = 0; entry < TABLE_WORDS; entry++) begin
          table_mem[lane][entry] = '0;
          table_loaded[lane][entry] = 0;
        end
      unloaded_reads = 0;
      unloaded_note = "";
      reset_core();
    endfunction

    // core reset: registers to reset values, tables survive
    function void reset_core();
      run = 0;
      decim_k = DECIM_RESET;
      for (int channel = 0; channel < MAX_CHANNELS; channel++) begin
        freq[channel] = '0;
        cal[channel] = '0;
        carrier[channel] = '0;
        enable[channel] = 0;
        gain[channel] = '0;
      end
      clear_engine();
    endfunction

    function void clear_engine();
      for (int channel = 0; channel < MAX_CHANNELS; channel++) begin
        phase[channel] = '0;
        integrator_i[channel] = 0;
        integrator_q[channel] = 0;
        sum_i[channel] = 0;
        sum_q[channel] = 0;
      end
      window_k = decim_k;
      window_fill = 0;
      window_index = 0;
      sample_index = 0;
    endfunction

    // start and stop
    function void set_run(bit value);
      if (value && !run) begin
        run = 1;
        clear_engine();
      end
      else if (!value) begin
        run = 0;
        clear_engine();
      end
    endfunction

    function bit channel_mapped(int channel);
      return channel < channels;
    endfunction

    // register writes, as performed by the core
    function void reg_write(logic [11:0] address, logic [31:0] data);
      int channel;
      int lane;
      if (address == ADDR_CTRL)
        set_run(data[0]);
      else if (address == ADDR_DECIM)
        decim_k = decim_k_of(data);
      else if (address >= ADDR_CHANNEL_BASE && address < 12'h200) begin
        channel = int'(address[7:4]);
        if (channel_mapped(channel))
          case (int'(address[3:0]))
            OFFSET_FREQ: freq[channel] = data;
            OFFSET_CAL: cal[channel] = data[15:0];
            OFFSET_CARRIER: carrier[channel] = data[15:0];
            OFFSET_CHCTRL: begin
              enable[channel] = data[0];
              gain[channel] = data[7:4];
            end
            default: ;
          endcase
      end
      else if (address >= ADDR_TABLE_BASE) begin
        lane = int'(address[10:9]);
        if (lane < lanes && !run) begin
          table_mem[lane][address[8:0]] = data;
          table_loaded[lane][address[8:0]] = 1;
        end
      end
    endfunction

    // register reads of the static registers; the bench judges the others
    function logic [31:0] reg_read(logic [11:0] address);
      int channel;
      int lane;
      if (address == ADDR_CTRL)
        return {31'b0, run};
      if (address == ADDR_DECIM)
        return 32'(decim_k);
      if (address == ADDR_INFO)
        return {16'b0, 8'(FRAMES_PER_BUFFER), 4'd4, 4'(lanes)};
      if (address >= ADDR_CHANNEL_BASE && address < 12'h200) begin
        channel = int'(address[7:4]);
        if (!channel_mapped(channel))
          return '0;
        case (int'(address[3:0]))
          OFFSET_FREQ: return freq[channel];
          OFFSET_CAL: return {16'b0, cal[channel]};
          OFFSET_CARRIER: return {16'b0, carrier[channel]};
          OFFSET_CHCTRL: return {24'b0, gain[channel], 3'b0, enable[channel]};
          OFFSET_AMP_I: return 32'(integrator_i[channel]);
          OFFSET_AMP_Q: return 32'(integrator_q[channel]);
          default: return '0;
        endcase
      end
      if (address >= ADDR_TABLE_BASE) begin
        lane = int'(address[10:9]);
        if (lane < lanes && !run)
          return table_mem[lane][address[8:0]];
        return '0;
      end
      return '0;
    endfunction

    function bit is_table_address(logic [11:0] address);
      return address >= ADDR_TABLE_BASE && int'(address[10:9]) < lanes;
    endfunction

    // disabled channels read too, but nothing of theirs reaches an output
    function void read_table(input int lane, input logic [10:0] index, input bit used,
                             output int cosine, output int sine);
      int entry;
      entry = int'(index[8:0]);
      if (used && !table_loaded[lane][entry]) begin
        unloaded_reads++;
        unloaded_note = $sformatf("lane %0d entry %0d", lane, entry);
      end
      fold(table_mem[lane][entry], index[10:9], cosine, sine);
    endfunction

    // One sample m (m >= 1). A missing sample has valid = 0 and counts as x = 0.
    function void step(input bit valid, input logic [13:0] adc_word, output sample_result_t result);
      longint nuller_sum;
      longint carrier_sum;
      int x;
      int cosine;
      int sine;
      int nuller_cosine;
      int nuller_sine;
      longint product_i;
      longint product_q;
      longint error_i;
      longint error_q;
      logic [15:0] nuller_phase;
      int lane;

      sample_index++;
      x = valid ? int'(signed'(adc_word)) : 0;
      nuller_sum = 0;
      carrier_sum = 0;

      for (int channel = 0; channel < channels; channel++) begin
        lane = channel / 4;

        // demodulation and integration
        read_table(lane, phase[channel][31:21], enable[channel], cosine, sine);
        if (enable[channel]) begin
          product_i = longint'(x) * longint'(cosine);
          product_q = longint'(x) * longint'(sine);
          error_i = product_i >>> (8 + int'(gain[channel]));
          error_q = product_q >>> (8 + int'(gain[channel]));
          integrator_i[channel] = clamp_integrator(longint'(integrator_i[channel]) + error_i);
          integrator_q[channel] = clamp_integrator(longint'(integrator_q[channel]) + error_q);
        end

        // synthesis
        nuller_phase = phase[channel][31:16] + cal[channel];
        read_table(lane, nuller_phase[15:5], enable[channel], nuller_cosine, nuller_sine);
        if (enable[channel]) begin
          nuller_sum += longint'(integrator_i[channel] >>> 8) * longint'(nuller_cosine)
                      + longint'(integrator_q[channel] >>> 8) * longint'(nuller_sine);
          carrier_sum += longint'(int'(signed'(carrier[channel]))) * longint'(cosine);
        end

        phase[channel] = phase[channel] + freq[channel];
        result.integrator_i[channel] = integrator_i[channel];
        result.integrator_q[channel] = integrator_q[channel];
      end

      dac_word(nuller_sum, result.nuller, result.nuller_clip);
      dac_word(carrier_sum, result.carrier, result.carrier_clip);

      // decimation
      for (int channel = 0; channel < channels; channel++) begin
        sum_i[channel] += longint'(integrator_i[channel]);
        sum_q[channel] += longint'(integrator_q[channel]);
      end
      window_fill++;
      result.frame_done = 0;
      result.window = window_index;
      for (int word = 0; word < 2 * MAX_CHANNELS; word++)
        result.frame_words[word] = '0;
      if (window_fill == (1 << window_k)) begin
        for (int channel = 0; channel < channels; channel++) begin
          result.frame_words[2 * channel] = window_word(sum_i[channel], window_k);
          result.frame_words[2 * channel + 1] = window_word(sum_q[channel], window_k);
          sum_i[channel] = 0;
          sum_q[channel] = 0;
        end
        result.frame_done = 1;
        window_fill = 0;
        window_index++;
        window_k = decim_k;
      end
    endfunction
  endclass

endpackage
