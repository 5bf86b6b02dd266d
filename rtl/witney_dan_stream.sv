// Frame stream. Frames are sent in commit order as LANES x 8 words, lane by
// lane, from frame buffer reads whose data arrives two cycles after issue. A
// read is issued only while the four-word queue has room for every word in
// flight, so nothing is lost while frame_ready is low and one word per cycle
// goes out while it is high. A word that finds the queue empty goes straight
// to the output register.

module witney_dan_stream #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_commit,
  output logic [4:0]            wr_slot,
  output logic [5:0]            frames_waiting,
  output logic [LANES-1:0]      fb_rd_en,
  output logic [7:0]            fb_rd_addr,
  input  logic [LANES*32-1:0]   fb_rd_data,
  output logic [31:0]           frame_data,
  output logic                  frame_valid,
  output logic                  frame_last,
  input  logic                  frame_ready
);

  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);
  localparam int         DEPTH = 4;

  // Frame pointers, with a wrap bit so that 32 waiting frames differ from none
  logic [5:0] write_ptr;
  logic [5:0] fetch_ptr;
  logic [1:0] fetch_lane;
  logic [2:0] fetch_word;
  logic       fetch_last;
  logic       frame_pending;

  // Words in flight plus words in the queue, at most DEPTH
  logic [2:0] credit_used;
  logic       issue;

  // Read pipeline, stage 2 is the cycle with valid read data
  logic [LANES-1:0] flight_lane [1:2];
  logic [2:0]       flight_last;
  logic             arrive;
  logic             arrive_last;
  logic [31:0]      arrive_data;

  // Queue
  // Packed, so that each entry is a register of its own behind its own clock gate
  logic [DEPTH-1:0][31:0] queue_data;
  logic [DEPTH-1:0]       queue_last;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_empty;

  assign wr_slot = write_ptr[4:0];
  assign frame_pending = fetch_ptr != write_ptr;
  assign fetch_last = (fetch_lane == LAST_LANE) & (&fetch_word);
  assign issue = frame_pending & (credit_used < 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      fetch_ptr <= 6'd0;
      fetch_lane <= 2'd0;
      fetch_word <= 3'd0;
    end else begin
      if (frame_commit) begin
        write_ptr <= write_ptr + 6'd1;
      end

      if (issue) begin
        fetch_word <= fetch_word + 3'd1;
        if (&fetch_word) begin
          if (fetch_lane == LAST_LANE) begin
            fetch_lane <= 2'd0;
            fetch_ptr <= fetch_ptr + 6'd1;
          end else begin
            fetch_lane <= fetch_lane + 2'd1;
          end
        end
      end
    end
  end

  // Frame buffer read port, from flops without reset as the macro pins need
  always_ff @(posedge clk) begin
    fb_rd_addr <= {fetch_ptr[4:0], fetch_word};
    for (int lane = 0; lane < LANES; lane++) begin
      fb_rd_en[lane] <= issue & (fetch_lane == 2'(lane));
    end
  end

  // In-flight tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_lane[1] <= '0;
      flight_lane[2] <= '0;
      flight_last <= 3'b0;
    end else begin
      flight_lane[1] <= fb_rd_en;
      flight_lane[2] <= flight_lane[1];
      flight_last <= {flight_last[1:0], issue & fetch_last};
    end
  end

  assign arrive = |flight_lane[2];
  assign arrive_last = flight_last[2];

  always_comb begin
    arrive_data = 32'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrive_data = arrive_data | ({32{flight_lane[2][lane]}} & fb_rd_data[32*lane +: 32]);
    end
  end

  // Queue and output register control. frame_ready leaves little of the cycle inside the
  // block, so every register that it steers gets its next value for both levels of
  // frame_ready (gen_ready[0] low, gen_ready[1] high), and frame_ready picks one last.
  assign queue_empty = queue_count == 3'd0;

  logic [1:0][2:0]  credit_next;
  logic [1:0][2:0]  count_next;
  logic [1:0][1:0]  head_next;
  logic [1:0][1:0]  tail_next;
  logic [1:0][5:0]  waiting_next;
  logic [1:0]       valid_next;
  logic [1:0]       last_next;
  logic [1:0][31:0] data_next;
  logic [31:0]      data_head;
  logic             last_head;

  // The word that the output register takes when it loads
  assign data_head = queue_empty ? arrive_data : queue_data[queue_head];
  assign last_head = queue_empty ? arrive_last : queue_last[queue_head];

  for (genvar level = 0; level < 2; level++) begin : gen_ready
    logic out_free;
    logic out_load;
    logic bypass;
    logic push;
    logic pop;
    logic sent_last;

    assign out_free = ~frame_valid | 1'(level);
    assign out_load = out_free & (arrive | ~queue_empty);
    assign bypass = out_free & arrive & queue_empty;
    assign push = arrive & ~bypass;
    assign pop = out_free & ~queue_empty;
    assign sent_last = frame_valid & 1'(level) & frame_last;

    assign credit_next[level] = credit_used + 3'(issue) - 3'(out_load);
    assign count_next[level] = queue_count + 3'(push) - 3'(pop);
    assign tail_next[level] = push ? queue_tail + 2'd1 : queue_tail;
    assign head_next[level] = pop ? queue_head + 2'd1 : queue_head;
    assign waiting_next[level] = (frame_commit == sent_last) ? frames_waiting
                               : frame_commit ? frames_waiting + 6'd1 : frames_waiting - 6'd1;
    assign valid_next[level] = out_free ? arrive | ~queue_empty : frame_valid;
    assign data_next[level] = out_load ? data_head : frame_data;
    assign last_next[level] = out_load ? last_head : frame_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used <= 3'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      frames_waiting <= 6'd0;
      frame_valid <= 1'b0;
      frame_last <= 1'b0;
      frame_data <= 32'h0;
    end else begin
      credit_used <= credit_next[frame_ready];
      queue_count <= count_next[frame_ready];
      queue_tail <= tail_next[frame_ready];
      queue_head <= head_next[frame_ready];
      frames_waiting <= waiting_next[frame_ready];
      frame_valid <= valid_next[frame_ready];
      frame_data <= data_next[frame_ready];
      frame_last <= last_next[frame_ready];
    end
  end

  // Queue storage. Every arriving word is written into the tail entry, which credits keep
  // free, and the tail moves on only for a word that stays. The entry clock gates then
  // do not wait for frame_ready, which has a short budget inside the block.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;

    witney_dan_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (arrive & (queue_tail == 2'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_data[entry] <= arrive_data;
      queue_last[entry] <= arrive_last;
    end
  end

  // The datapath drops a frame rather than commit a 33rd
  logic sent_last;

  assign sent_last = frame_valid & frame_ready & frame_last;

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    frame_commit && !sent_last |-> frames_waiting != 6'd32);
  /* verilator lint_on SYNCASYNCNET */

endmodule
