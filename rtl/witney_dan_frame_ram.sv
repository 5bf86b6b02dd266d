// Frame buffer, 256 x 32, written on port 0 and read on port 1. Each port's
// clock is gated by its select, since the macro spends the same energy on a
// clock edge whether the port is selected or not, and the ports are selected
// in a few cycles of each window only.

module witney_dan_frame_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] rd_dout;
  logic        rd_taken;
  logic        wr_clk;
  logic        rd_clk;
  logic        data_clk;

  // A port's clock runs only in the cycles that end with its select high, so
  // every edge that reaches the macro is one that it acts on. The selects come
  // from flops and are steady while the clock is low.
  witney_dan_clock_gate u_wr_gate (
    .clk     (clk),
    .enable  (wr_en),
    .scan_en (scan_en),
    .gclk    (wr_clk)
  );

  witney_dan_clock_gate u_rd_gate (
    .clk     (clk),
    .enable  (rd_en),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  // Inputs go to the macro pins unregistered. The user drives them from flops
  // without reset, because a reset between clock edges could corrupt an entry.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (
    .clk0   (wr_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (rd_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_dout)
  );

  // Read register, clocked only in the cycle that takes a read
  always_ff @(posedge clk) begin
    rd_taken <= rd_en;
  end

  witney_dan_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (rd_taken),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= rd_dout;
  end

endmodule
