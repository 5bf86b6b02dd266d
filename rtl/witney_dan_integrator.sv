// Nuller integrators of one lane. A channel's I and Q state, gain and enable
// are read into pipeline registers one cycle before its update, which is safe
// because that channel was last written four cycles earlier. The update itself
// (gain shift, accumulate, clamp) takes exactly one cycle and writes both the
// channel's state and the lane result registers that feed synthesis and
// decimation.

module witney_dan_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic               scan_en,
  input  logic [1:0]         slot,
  input  logic               update,
  input  logic signed [29:0] product_i,
  input  logic signed [29:0] product_q,
  input  logic [3:0]         enable,
  input  logic [3:0][3:0]    gain,
  output logic signed [23:0] amplitude_i,
  output logic signed [23:0] amplitude_q,
  output logic [3:0][23:0]   state_i,
  output logic [3:0][23:0]   state_q
);

  localparam logic signed [24:0] LIMIT = 25'sd8388607;

  logic [1:0]         read_channel;
  logic [1:0]         write_channel;
  logic signed [23:0] current_i;
  logic signed [23:0] current_q;
  logic [3:0]         current_gain;
  logic               current_enable;
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  (* keep *) logic signed [21:0] error_i;
  (* keep *) logic signed [21:0] error_q;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [23:0] clamped_i;
  logic signed [23:0] clamped_q;
  logic               hold_i;
  logic               hold_q;
  logic signed [23:0] next_i;
  logic signed [23:0] next_q;

  assign read_channel = slot + 2'd2;
  assign write_channel = slot + 2'd1;

  // Channel state read one cycle early
  always_ff @(posedge clk) begin
    current_i <= state_i[read_channel];
    current_q <= state_q[read_channel];
    current_gain <= gain[read_channel];
    current_enable <= enable[read_channel];
  end

  // Gain shift. The errors stay named nets, which the anti-windup revision's
  // growth test taps.
  assign scaled_i = product_i[29:8];
  assign scaled_q = product_q[29:8];
  assign error_i = scaled_i >>> current_gain;
  assign error_q = scaled_q >>> current_gain;

  // Accumulate and clamp
  assign sum_i = 25'(current_i) + 25'(error_i);
  assign sum_q = 25'(current_q) + 25'(error_q);

  always_comb begin
    clamped_i = sum_i[23:0];
    if (sum_i > LIMIT) begin
      clamped_i = LIMIT[23:0];
    end else if (sum_i < -LIMIT) begin
      clamped_i = -LIMIT[23:0];
    end
    clamped_q = sum_q[23:0];
    if (sum_q > LIMIT) begin
      clamped_q = LIMIT[23:0];
    end else if (sum_q < -LIMIT) begin
      clamped_q = -LIMIT[23:0];
    end
  end

  // Hold selects, one per component
  assign hold_i = ~current_enable;
  assign hold_q = ~current_enable;

  assign next_i = hold_i ? current_i : clamped_i;
  assign next_q = hold_q ? current_q : clamped_q;

  always_ff @(posedge clk) begin
    amplitude_i <= next_i;
    amplitude_q <= next_q;
  end

  // Channel state, zero while stopped
  for (genvar ch = 0; ch < 4; ch++) begin : gen_channel
    logic [23:0] value_i;
    logic [23:0] value_q;
    logic        state_clk;

    witney_dan_clock_gate u_state_gate (
      .clk     (clk),
      .enable  (~run | (update & (write_channel == 2'(ch)))),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= 24'h0;
        value_q <= 24'h0;
      end else if (!run) begin
        value_i <= 24'h0;
        value_q <= 24'h0;
      end else begin
        value_i <= next_i;
        value_q <= next_q;
      end
    end

    assign state_i[ch] = value_i;
    assign state_q[ch] = value_q;
  end

endmodule
