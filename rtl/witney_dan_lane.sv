// One lane of four channels. The lane takes its own copy of the ADC word
// straight from the pins, serves one channel per cycle through demodulation,
// integration and synthesis, and hands its accumulated comb sums to the
// output stage. Valid flags follow the first sample after alignment down the
// pipeline, so no integrator or decimator sees the discarded aligning word.

module witney_dan_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               run,
  input  logic [13:0]        adc_data,
  input  logic               adc_valid,
  input  logic               sample_due,
  input  logic [1:0]         slot_next,
  input  logic               bus_req,
  input  logic               bus_write,
  input  logic [11:0]        bus_addr,
  input  logic [31:0]        bus_wdata,
  output logic [31:0]        rdata,
  input  logic               window_first,
  input  logic [4:0]         window_k,
  input  logic               frame_write,
  input  logic [2:0]         frame_word,
  input  logic [4:0]         frame_k,
  input  logic [4:0]         write_slot,
  input  logic               frame_read_enable,
  input  logic [7:0]         frame_read_address,
  output logic [31:0]        frame_read_data,
  output logic signed [33:0] nuller_sum,
  output logic signed [32:0] carrier_sum
);

  logic [1:0]         slot;
  logic signed [13:0] sample;
  logic               sample_clk;
  logic               sample_valid;
  logic               demod_valid;
  logic               product_valid;
  logic               amplitude_valid;
  logic [3:0][31:0]   freq;
  logic [3:0][15:0]   cal;
  logic [3:0][15:0]   carrier;
  logic [3:0]         enable;
  logic [3:0][3:0]    gain;
  logic [3:0][23:0]   state_i;
  logic [3:0][23:0]   state_q;
  logic [31:0]        channel_rdata;
  logic [31:0]        table_rdata;
  logic [10:0]        carrier_index;
  logic [10:0]        nuller_index;
  logic [15:0]        carrier_cos;
  logic [15:0]        carrier_sin;
  logic [15:0]        nuller_cos;
  logic [15:0]        nuller_sin;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [23:0] amplitude_i;
  logic signed [23:0] amplitude_q;
  logic               wr_en;
  logic [7:0]         wr_addr;
  logic [31:0]        wr_data;

  // Local slot copy, without reset because it selects the table addresses
  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  // ADC input register, loaded once per sample with a missing word as zero
  witney_dan_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (sample_due),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= adc_valid ? adc_data : 14'd0;
  end

  // Pipeline valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      demod_valid <= 1'b0;
      product_valid <= 1'b0;
      amplitude_valid <= 1'b0;
    end else if (!run) begin
      sample_valid <= 1'b0;
      demod_valid <= 1'b0;
      product_valid <= 1'b0;
      amplitude_valid <= 1'b0;
    end else begin
      sample_valid <= sample_valid | sample_due;
      demod_valid <= sample_valid;
      product_valid <= demod_valid;
      amplitude_valid <= product_valid;
    end
  end

  witney_dan_channel_regs #(
    .LANE (LANE)
  ) u_channel_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .scan_en     (scan_en),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rdata       (channel_rdata),
    .amplitude_i (state_i),
    .amplitude_q (state_q),
    .freq        (freq),
    .cal         (cal),
    .carrier     (carrier),
    .enable      (enable),
    .gain        (gain)
  );

  // Phases advance from the pin cycle of the first sample on
  witney_dan_phase u_phase (
    .clk           (clk),
    .clear         (clear),
    .run           (run),
    .scan_en       (scan_en),
    .slot          (slot),
    .advance       (sample_due | sample_valid),
    .freq          (freq),
    .cal           (cal),
    .carrier_index (carrier_index),
    .nuller_index  (nuller_index)
  );

  witney_dan_table #(
    .LANE (LANE)
  ) u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .run           (run),
    .carrier_index (carrier_index),
    .nuller_index  (nuller_index),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .rdata         (table_rdata),
    .carrier_cos   (carrier_cos),
    .carrier_sin   (carrier_sin),
    .nuller_cos    (nuller_cos),
    .nuller_sin    (nuller_sin)
  );

  assign rdata = channel_rdata | table_rdata;

  witney_dan_demod u_demod (
    .clk       (clk),
    .sample    (sample),
    .cosine    (carrier_cos),
    .sine      (carrier_sin),
    .product_i (product_i),
    .product_q (product_q)
  );

  witney_dan_integrator u_integrator (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .scan_en     (scan_en),
    .slot        (slot),
    .update      (product_valid),
    .product_i   (product_i),
    .product_q   (product_q),
    .enable      (enable),
    .gain        (gain),
    .amplitude_i (amplitude_i),
    .amplitude_q (amplitude_q),
    .state_i     (state_i),
    .state_q     (state_q)
  );

  witney_dan_synth u_synth (
    .clk         (clk),
    .slot        (slot),
    .amplitude_i (amplitude_i),
    .amplitude_q (amplitude_q),
    .nuller_cos  (nuller_cos),
    .nuller_sin  (nuller_sin),
    .carrier_cos (carrier_cos),
    .carrier     (carrier),
    .enable      (enable),
    .nuller_sum  (nuller_sum),
    .carrier_sum (carrier_sum)
  );

  witney_dan_decimator u_decimator (
    .clk          (clk),
    .clear        (clear),
    .scan_en      (scan_en),
    .slot         (slot),
    .accumulate   (amplitude_valid),
    .amplitude_i  (amplitude_i),
    .amplitude_q  (amplitude_q),
    .window_first (window_first),
    .window_k     (window_k),
    .frame_write  (frame_write),
    .frame_word   (frame_word),
    .frame_k      (frame_k),
    .write_slot   (write_slot),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  witney_dan_frame_ram u_frame (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (frame_read_enable),
    .rd_addr (frame_read_address),
    .rd_data (frame_read_data)
  );

endmodule
