// Sine and cosine table, 512 x 32, with registered read data on both ports.
// Each port's clock is gated by its select, since the macro spends the same
// energy on a clock edge whether the port is selected or not.

module witney_dan_table_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic        p0_read_taken;
  logic        p1_read_taken;
  logic        p0_clk;
  logic        p1_clk;

  // A port's clock runs only in the cycles that end with its select high, so
  // every edge that reaches the macro is one that it acts on. The selects come
  // from flops and are steady while the clock is low.
  witney_dan_clock_gate u_p0_gate (
    .clk     (clk),
    .enable  (p0_en),
    .scan_en (scan_en),
    .gclk    (p0_clk)
  );

  witney_dan_clock_gate u_p1_gate (
    .clk     (clk),
    .enable  (p1_en),
    .scan_en (scan_en),
    .gclk    (p1_clk)
  );

  // Inputs go to the macro pins unregistered. The user drives them from flops
  // without reset, because a reset between clock edges could corrupt an entry.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_ram (
    .clk0   (p0_clk),
    .csb0   (~p0_en),
    .web0   (~p0_write),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // Read registers
  always_ff @(posedge clk) begin
    p0_read_taken <= p0_en & ~p0_write;
    p1_read_taken <= p1_en;
    if (p0_read_taken) begin
      p0_rdata <= p0_dout;
    end
    if (p1_read_taken) begin
      p1_rdata <= p1_dout;
    end
  end

endmodule
