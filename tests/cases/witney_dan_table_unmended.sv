// Table read path before the reset mend, kept as the bad input of make table-reset-fails
// Table read path of one lane. Port 0 reads the carrier phase of one channel
// per cycle while running and serves register accesses while stopped. Port 1
// reads the calibrated nuller phase. Each quadrant travels beside its read
// and folds the quarter-wave entry into a cosine and a sine in a register.

module witney_dan_table #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        run,
  input  logic [10:0] carrier_index,
  input  logic [10:0] nuller_index,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] rdata,
  output logic [15:0] carrier_cos,
  output logic [15:0] carrier_sin,
  output logic [15:0] nuller_cos,
  output logic [15:0] nuller_sin
);

  logic        table_hit;
  logic        p0_en;
  logic        p0_write;
  logic [8:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic [31:0] p0_rdata;
  logic        p1_en;
  logic [8:0]  p1_addr;
  logic        wdata_clk;
  logic [31:0] p1_rdata;
  logic [1:0]  carrier_quadrant [3];
  logic [1:0]  nuller_quadrant [3];
  logic        read_pending;
  logic [15:0] carrier_cos_next;
  logic [15:0] carrier_sin_next;
  logic [15:0] nuller_cos_next;
  logic [15:0] nuller_sin_next;

  assign table_hit = bus_req & bus_addr[11] & (bus_addr[10:9] == 2'(LANE));

  // Macro inputs come from flops without reset, cleared by the synchronous
  // clear so that a core reset never moves them between clock edges
  always_ff @(posedge clk) begin
    p0_en <= ~clear & (run | table_hit);
    p0_write <= ~clear & ~run & table_hit & bus_write;
    p0_addr <= clear ? 9'd0 : run ? carrier_index[8:0] : bus_addr[8:0];
    p1_en <= ~clear & run;
    p1_addr <= clear ? 9'd0 : nuller_index[8:0];
  end

  // Write data loads only with a table write, so the held register-port word
  // is taken while the synchronized request selects it. Its clock runs only then.
  witney_dan_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (table_hit & bus_write),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    p0_wdata <= bus_wdata;
  end

  witney_dan_table_ram u_ram (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (p0_en),
    .p0_write (p0_write),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  // Quadrants, aligned with the read data of their port
  always_ff @(posedge clk) begin
    carrier_quadrant[0] <= carrier_index[10:9];
    carrier_quadrant[1] <= carrier_quadrant[0];
    carrier_quadrant[2] <= carrier_quadrant[1];
    nuller_quadrant[0] <= nuller_index[10:9];
    nuller_quadrant[1] <= nuller_quadrant[0];
    nuller_quadrant[2] <= nuller_quadrant[1];
  end

  // Quadrant folding
  always_comb begin
    case (carrier_quadrant[2])
      2'd0: begin
        carrier_cos_next = p0_rdata[15:0];
        carrier_sin_next = p0_rdata[31:16];
      end
      2'd1: begin
        carrier_cos_next = -p0_rdata[31:16];
        carrier_sin_next = p0_rdata[15:0];
      end
      2'd2: begin
        carrier_cos_next = -p0_rdata[15:0];
        carrier_sin_next = -p0_rdata[31:16];
      end
      default: begin
        carrier_cos_next = p0_rdata[31:16];
        carrier_sin_next = -p0_rdata[15:0];
      end
    endcase
  end

  always_comb begin
    case (nuller_quadrant[2])
      2'd0: begin
        nuller_cos_next = p1_rdata[15:0];
        nuller_sin_next = p1_rdata[31:16];
      end
      2'd1: begin
        nuller_cos_next = -p1_rdata[31:16];
        nuller_sin_next = p1_rdata[15:0];
      end
      2'd2: begin
        nuller_cos_next = -p1_rdata[15:0];
        nuller_sin_next = -p1_rdata[31:16];
      end
      default: begin
        nuller_cos_next = p1_rdata[31:16];
        nuller_sin_next = -p1_rdata[15:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    carrier_cos <= carrier_cos_next;
    carrier_sin <= carrier_sin_next;
    nuller_cos <= nuller_cos_next;
    nuller_sin <= nuller_sin_next;
  end

  // Register reads of the table, answered from the port 0 read register.
  // While running the engine owns port 0, so the read returns zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (bus_req) begin
      read_pending <= table_hit & ~bus_write & ~run;
    end
  end

  assign rdata = read_pending ? p0_rdata : 32'h0;

endmodule
