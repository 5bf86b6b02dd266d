// Witney-DAN active nulling engine for one SQUID

// Lane count, set by each level's design description
`ifndef WITNEY_DAN_LANES
`define WITNEY_DAN_LANES 4
`endif

module witney_dan #(
  parameter int LANES = `WITNEY_DAN_LANES
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  output logic [15:0] dac_nuller,
  output logic [15:0] dac_carrier,
  output logic        dac_strobe,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [31:0] frame_data,
  output logic        frame_valid,
  output logic        frame_last,
  input  logic        frame_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                   rst_n;
  logic                   rst_copy_n;
  logic                   clear;
  logic                   rst_front_n;
  logic                   req_level;
  logic                   hold_write;
  logic [11:0]            hold_addr;
  logic [31:0]            hold_wdata;
  logic                   ack_level;
  logic [31:0]            rdata_hold;
  logic                   bus_req;
  logic                   bus_write;
  logic [11:0]            bus_addr;
  logic [31:0]            bus_wdata;
  logic [31:0]            bus_rdata;
  logic [31:0]            regs_rdata;
  logic [LANES-1:0][31:0] lane_rdata;
  logic                   run;
  logic [4:0]             decim_k;
  logic [1:0]             slot_next;
  logic                   sample_due;
  logic                   window_step;
  logic                   carry_load;
  logic                   adc_extra;
  logic                   adc_missing;
  logic                   window_first;
  logic [4:0]             window_k;
  logic                   frame_write;
  logic [2:0]             frame_word;
  logic [4:0]             frame_k;
  logic                   frame_commit;
  logic                   frame_drop;
  logic [4:0]             write_slot;
  logic [5:0]             frames_waiting;
  logic [LANES-1:0]       frame_read_enable;
  logic [7:0]             frame_read_address;
  logic [LANES*32-1:0]    frame_read_data;
  logic [LANES-1:0][33:0] lane_nuller;
  logic [LANES-1:0][32:0] lane_carrier;
  logic                   nuller_clip_event;
  logic                   carrier_clip_event;

  // Resets
  witney_dan_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  witney_dan_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_front_n)
  );

  // The synchronous clear asserts two edges after the core reset and releases
  // with it, so macro inputs only move at edges and no register write right
  // after the reset is lost to a late clear
  witney_dan_sync u_clear_sync (
    .clk (clk_core),
    .d   (rst_n),
    .q   (rst_copy_n)
  );

  assign clear = ~(rst_copy_n | rst_n);

  // Register port
  witney_dan_cfg_front u_cfg_front (
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_front_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold)
  );

  witney_dan_cfg_core u_cfg_core (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rdata  (bus_rdata)
  );

  always_comb begin
    bus_rdata = regs_rdata;
    for (int lane = 0; lane < LANES; lane++) begin
      bus_rdata = bus_rdata | lane_rdata[lane];
    end
  end

  witney_dan_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .clear          (clear),
    .scan_en        (scan_en),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .rdata          (regs_rdata),
    .adc_extra      (adc_extra),
    .adc_missing    (adc_missing),
    .nuller_clip    (nuller_clip_event),
    .carrier_clip   (carrier_clip_event),
    .frame_drop     (frame_drop),
    .frames_waiting (frames_waiting),
    .run            (run),
    .decim_k        (decim_k)
  );

  // Schedule
  witney_dan_timebase u_timebase (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .run         (run),
    .adc_valid   (adc_valid),
    .slot_next   (slot_next),
    .sample_due  (sample_due),
    .window_step (window_step),
    .carry_load  (carry_load),
    .adc_extra   (adc_extra),
    .adc_missing (adc_missing)
  );

  witney_dan_window u_window (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .run            (run),
    .window_step    (window_step),
    .decim_k        (decim_k),
    .frames_waiting (frames_waiting),
    .window_first   (window_first),
    .window_k       (window_k),
    .frame_write    (frame_write),
    .frame_word     (frame_word),
    .frame_k        (frame_k),
    .frame_commit   (frame_commit),
    .frame_drop     (frame_drop)
  );

  // Lanes, west to east
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    witney_dan_lane #(
      .LANE (lane)
    ) u_lane (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .clear              (clear),
      .scan_en            (scan_en),
      .run                (run),
      .adc_data           (adc_data),
      .adc_valid          (adc_valid),
      .sample_due         (sample_due),
      .slot_next          (slot_next),
      .bus_req            (bus_req),
      .bus_write          (bus_write),
      .bus_addr           (bus_addr),
      .bus_wdata          (bus_wdata),
      .rdata              (lane_rdata[lane]),
      .window_first       (window_first),
      .window_k           (window_k),
      .frame_write        (frame_write),
      .frame_word         (frame_word),
      .frame_k            (frame_k),
      .write_slot         (write_slot),
      .frame_read_enable  (frame_read_enable[lane]),
      .frame_read_address (frame_read_address),
      .frame_read_data    (frame_read_data[32*lane +: 32]),
      .nuller_sum         (lane_nuller[lane]),
      .carrier_sum        (lane_carrier[lane])
    );
  end

  witney_dan_output #(
    .LANES (LANES)
  ) u_output (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .run                (run),
    .scan_en            (scan_en),
    .carry_load         (carry_load),
    .lane_nuller        (lane_nuller),
    .lane_carrier       (lane_carrier),
    .dac_nuller         (dac_nuller),
    .dac_carrier        (dac_carrier),
    .dac_strobe         (dac_strobe),
    .nuller_clip_event  (nuller_clip_event),
    .carrier_clip_event (carrier_clip_event)
  );

  witney_dan_stream #(
    .LANES (LANES)
  ) u_stream (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_commit   (frame_commit),
    .wr_slot        (write_slot),
    .frames_waiting (frames_waiting),
    .fb_rd_en       (frame_read_enable),
    .fb_rd_addr     (frame_read_address),
    .fb_rd_data     (frame_read_data),
    .frame_data     (frame_data),
    .frame_valid    (frame_valid),
    .frame_last     (frame_last),
    .frame_ready    (frame_ready)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
