// Table write caught by a core and register port reset at the write's edge
`timescale 1ns/1ps

module witney_dan_table_reset_tb;

  localparam int LANES = 4;
  localparam int TABLE_WORDS = 512;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_TABLE = 12'h800;
  localparam real CORE_PERIOD_NS = 12.5;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int CFG_TIMEOUT = 64;

  // Both resets fall this long before the edge at which the port flops take the
  // write. In zero delay every flop then sees the fall, and the bench forces
  // each endpoint's outcome afterwards.
  localparam real RESET_LEAD_NS = 0.03;
  localparam real SETTLE_NS = 0.001;

  // Endpoints of the macro access that the bus request reaches
  localparam int ENDPOINTS = 3;
  localparam int ENDPOINT_ENABLE = 0;
  localparam int ENDPOINT_WRITE = 1;
  localparam int ENDPOINT_DATA = 2;
  localparam int COMBINATIONS = 1 << ENDPOINTS;
  localparam int SCENARIOS = COMBINATIONS + 2;

  string endpoint_names[ENDPOINTS] = '{"p0_en", "p0_write", "write data"};

  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] dac_nuller;
  wire [15:0] dac_carrier;
  wire dac_strobe;
  wire [31:0] frame_data;
  wire frame_valid;
  wire frame_last;
  wire [7:0] scan_out;

  witney_dan #(
    .LANES (LANES)
  ) dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .adc_data    (14'd0),
    .adc_valid   (1'b0),
    .dac_nuller  (dac_nuller),
    .dac_carrier (dac_carrier),
    .dac_strobe  (dac_strobe),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_last  (frame_last),
    .frame_ready (1'b1),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int seed = 1;
  int error_count = 0;
  int check_count = 0;
  logic [31:0] random_state;

  // the words of the two writes in every scenario, and the table as the host wrote it
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [31:0] expected[TABLE_WORDS];
  int entries[SCENARIOS];

  // outcomes after the write's edge, without reset and with the reset before it
  logic [31:0] request_outcome[ENDPOINTS];
  logic [31:0] fall_outcome[ENDPOINTS];
  logic [8:0] request_address;
  logic [8:0] fall_address;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR t=%0t: %s", $time, message);
  endfunction

  // clocks
  initial
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end

  initial begin
    #(CFG_PERIOD_NS / 7.0);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  // -------------------------------------------------------------------------
  // register port

  task automatic raise_request(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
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
  endtask

  task automatic finish_request(output logic [31:0] value);
    int waited;
    value = '0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited <= CFG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for the request to 0x%03h", cfg_addr));
      cfg_req = 0;
      return;
    end
    value = cfg_rdata;
    cfg_req = 0;
    cfg_wdata = random_word();
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited <= CFG_TIMEOUT);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack did not fall after the request was dropped");
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    raise_request(1, address, data);
    finish_request(unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    raise_request(0, address, '0);
    finish_request(value);
  endtask

  // -------------------------------------------------------------------------
  // endpoints

  function automatic void sample_endpoints(output logic [31:0] values[ENDPOINTS],
                                           output logic [8:0] address);
    values[ENDPOINT_ENABLE] = 32'(dut.gen_lane[0].u_lane.u_table.p0_en);
    values[ENDPOINT_WRITE] = 32'(dut.gen_lane[0].u_lane.u_table.p0_write);
    values[ENDPOINT_DATA] = dut.gen_lane[0].u_lane.u_table.p0_wdata;
    address = dut.gen_lane[0].u_lane.u_table.p0_addr;
  endfunction

  // The write data register stands for its clock gate, whose outcome is whether
  // the register took the held word at the edge.
  task automatic force_endpoints(int combination);
    logic [31:0] chosen[ENDPOINTS];
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
      chosen[endpoint] = combination[endpoint] ? request_outcome[endpoint] : fall_outcome[endpoint];
    force dut.gen_lane[0].u_lane.u_table.p0_en = chosen[ENDPOINT_ENABLE][0];
    force dut.gen_lane[0].u_lane.u_table.p0_write = chosen[ENDPOINT_WRITE][0];
    force dut.gen_lane[0].u_lane.u_table.p0_wdata = chosen[ENDPOINT_DATA];
  endtask

  task automatic release_endpoints();
    release dut.gen_lane[0].u_lane.u_table.p0_en;
    release dut.gen_lane[0].u_lane.u_table.p0_write;
    release dut.gen_lane[0].u_lane.u_table.p0_wdata;
  endtask

  function automatic string combination_text(int combination);
    string text;
    text = "";
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++)
      text = {text, (endpoint > 0) ? ", " : "", endpoint_names[endpoint],
              combination[endpoint] ? " saw the request" : " saw the fall"};
    return text;
  endfunction

  // -------------------------------------------------------------------------
  // one write of entry k, after entry k - 1

  localparam int CATCH_NONE = -1;
  localparam int CATCH_REFERENCE = -2;

  // Returns once the request has gone, with the resets released when caught is
  // not CATCH_NONE. CATCH_REFERENCE leaves every endpoint as the reset made it.
  task automatic write_pair(int entry, int caught, output logic [31:0] values[ENDPOINTS],
                            output logic [8:0] address);
    logic [31:0] unused;
    reg_write(ADDR_TABLE + 12'(entry - 1), first_word);
    expected[entry - 1] = first_word;
    raise_request(1, ADDR_TABLE + 12'(entry), second_word);

    // cycle E - 1 is the bus request, so the port flops take the write at edge E
    wait (dut.u_cfg_core.bus_req === 1'b1);
    if (caught == CATCH_NONE) begin
      @(posedge clk_core);
      #(SETTLE_NS);
      sample_endpoints(values, address);
      finish_request(unused);
      return;
    end

    #(CORE_PERIOD_NS - RESET_LEAD_NS);
    rst_core_n = 0;
    rst_cfg_n = 0;
    cfg_req = 0;
    @(posedge clk_core);
    #(SETTLE_NS);
    sample_endpoints(values, address);

    // A released flop keeps the forced value until its next edge, so the macro
    // acts on the forced values at E + 1, and every flop takes its own value there.
    if (caught >= 0) begin
      force_endpoints(caught);
      #(CORE_PERIOD_NS * 0.75);
      release_endpoints();
    end

    #(RESET_NS);
    rst_core_n = 1;
    rst_cfg_n = 1;
    repeat (2)
      @(negedge clk_cfg);
  endtask

  // lane 0's whole table through the register port, with the engine stopped
  task automatic check_table(int entry, string context_text);
    logic [31:0] value;
    logic [31:0] old_word;
    reg_read(ADDR_CTRL, value);
    check_count++;
    if (value[0] !== 1'b0)
      fail($sformatf("%s: CTRL reads 0x%08h after the reset", context_text, value));
    old_word = expected[entry];
    for (int index = 0; index < TABLE_WORDS; index++) begin
      reg_read(ADDR_TABLE + 12'(index), value);
      check_count++;
      if (index == entry) begin
        if (value !== second_word && value !== old_word)
          fail($sformatf("%s: lane 0 entry %0d reads 0x%08h, expected the written 0x%08h or the old 0x%08h",
                         context_text, index, value, second_word, old_word));
        else
          $display("NOTE %s: entry %0d holds the %s word", context_text, index,
                   (value === second_word) ? "written" : "old");
        expected[index] = value;
      end
      else if (value !== expected[index]) begin
        fail($sformatf("%s: lane 0 entry %0d reads 0x%08h, expected 0x%08h", context_text, index,
                       value, expected[index]));
        expected[index] = value;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // run

  initial begin
    logic [31:0] values[ENDPOINTS];
    logic [8:0] address;
    int differing;

    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ 32'(seed * 32'h9e37_79b9);
    fork
      begin
        #(5.0e6);
        $display("ERROR watchdog: the bench did not finish in 5 ms");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #(RESET_NS + 100.0);
    rst_core_n = 1;
    rst_cfg_n = 1;
    repeat (2)
      @(negedge clk_cfg);

    // distinct entries, one per scenario, with room for entry k - 1 below each
    for (int scenario = 0; scenario < SCENARIOS; scenario++)
      entries[scenario] = 1 + scenario * (TABLE_WORDS / SCENARIOS) + int'(random_word() % 8);
    entries[SCENARIOS - 1] = TABLE_WORDS - 1;
    first_word = random_word();
    second_word = random_word();

    // old words, loaded word by word
    for (int index = 0; index < TABLE_WORDS; index++) begin
      expected[index] = random_word();
      while (expected[index] === first_word || expected[index] === second_word)
        expected[index] = random_word();
      reg_write(ADDR_TABLE + 12'(index), expected[index]);
    end

    // reference outcomes
    write_pair(entries[0], CATCH_NONE, request_outcome, request_address);
    expected[entries[0]] = second_word;
    write_pair(entries[1], CATCH_REFERENCE, fall_outcome, fall_address);
    check_table(entries[1], "reference with the reset before the edge");
    check_count += 2;
    if (request_outcome[ENDPOINT_ENABLE] !== 32'd1 || request_outcome[ENDPOINT_WRITE] !== 32'd1)
      fail($sformatf("without reset the port flops did not take the write at the edge after the bus request (p0_en %0d, p0_write %0d)",
                     request_outcome[ENDPOINT_ENABLE], request_outcome[ENDPOINT_WRITE]));
    if (request_address !== 9'(entries[0]) || fall_address !== 9'(entries[1]))
      fail($sformatf("the port address after the edge is %0d for entry %0d without reset and %0d for entry %0d with it",
                     request_address, entries[0], fall_address, entries[1]));
    differing = 0;
    for (int endpoint = 0; endpoint < ENDPOINTS; endpoint++) begin
      differing += request_outcome[endpoint] !== fall_outcome[endpoint];
      $display("NOTE %s after the edge: 0x%08h without reset, 0x%08h with the reset before it%s",
               endpoint_names[endpoint], request_outcome[endpoint], fall_outcome[endpoint],
               (request_outcome[endpoint] === fall_outcome[endpoint]) ? " (the same)" : "");
    end
    if (differing == 0)
      fail("the reset changes no endpoint, so no combination is tested");

    // every combination of the endpoints, each on its own entry
    for (int combination = 0; combination < COMBINATIONS; combination++) begin
      write_pair(entries[combination + 2], combination, values, address);
      check_table(entries[combination + 2], combination_text(combination));
    end

    $display("SUMMARY table reset: %0d combinations of %0d endpoints (%0d differ with the reset), %0d checks, %0d errors",
             COMBINATIONS, ENDPOINTS, differing, check_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
