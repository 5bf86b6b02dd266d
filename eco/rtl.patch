diff -ru a/rtl/witney_dan.sv b/rtl/witney_dan.sv
--- a/rtl/witney_dan.sv
+++ b/rtl/witney_dan.sv
@@ -72,6 +72,8 @@
   logic [LANES*32-1:0]    frame_read_data;
   logic [LANES-1:0][33:0] lane_nuller;
   logic [LANES-1:0][32:0] lane_carrier;
+  logic                   dac_load;
+  logic                   nuller_clip;
   logic                   nuller_clip_event;
   logic                   carrier_clip_event;
 
@@ -222,6 +224,8 @@
       .frame_read_enable  (frame_read_enable[lane]),
       .frame_read_address (frame_read_address),
       .frame_read_data    (frame_read_data[32*lane +: 32]),
+      .dac_load           (dac_load),
+      .nuller_clip        (nuller_clip),
       .nuller_sum         (lane_nuller[lane]),
       .carrier_sum        (lane_carrier[lane])
     );
@@ -240,6 +244,8 @@
     .dac_nuller         (dac_nuller),
     .dac_carrier        (dac_carrier),
     .dac_strobe         (dac_strobe),
+    .dac_load           (dac_load),
+    .nuller_clip        (nuller_clip),
     .nuller_clip_event  (nuller_clip_event),
     .carrier_clip_event (carrier_clip_event)
   );
diff -ru a/rtl/witney_dan_integrator.sv b/rtl/witney_dan_integrator.sv
--- a/rtl/witney_dan_integrator.sv
+++ b/rtl/witney_dan_integrator.sv
@@ -3,7 +3,8 @@
 // because that channel was last written four cycles earlier. The update itself
 // (gain shift, accumulate, clamp) takes exactly one cycle and writes both the
 // channel's state and the lane result registers that feed synthesis and
-// decimation.
+// decimation. While the lane's clip flag is set, a component holds instead of
+// taking a step that would grow its magnitude.
 
 module witney_dan_integrator (
   input  logic               clk,
@@ -16,6 +17,7 @@
   input  logic signed [29:0] product_q,
   input  logic [3:0]         enable,
   input  logic [3:0][3:0]    gain,
+  input  logic               clip_flag,
   output logic signed [23:0] amplitude_i,
   output logic signed [23:0] amplitude_q,
   output logic [3:0][23:0]   state_i,
@@ -38,6 +40,10 @@
   logic signed [24:0] sum_q;
   logic signed [23:0] clamped_i;
   logic signed [23:0] clamped_q;
+  logic signed [25:0] twice_sum_i;
+  logic signed [25:0] twice_sum_q;
+  logic               grow_i;
+  logic               grow_q;
   logic               hold_i;
   logic               hold_q;
   logic signed [23:0] next_i;
@@ -80,9 +86,16 @@
     end
   end
 
+  // Growth tests. |I + eI| > |I| exactly when eI and 2I + eI are nonzero and
+  // have the same sign, and 2I + eI does not wait for the sum.
+  assign twice_sum_i = 26'(current_i) + 26'(current_i) + 26'(error_i);
+  assign twice_sum_q = 26'(current_q) + 26'(current_q) + 26'(error_q);
+  assign grow_i = (error_i != 22'sd0) & (twice_sum_i != 26'sd0) & (twice_sum_i[25] == error_i[21]);
+  assign grow_q = (error_q != 22'sd0) & (twice_sum_q != 26'sd0) & (twice_sum_q[25] == error_q[21]);
+
   // Hold selects, one per component
-  assign hold_i = ~current_enable;
-  assign hold_q = ~current_enable;
+  assign hold_i = ~current_enable | (clip_flag & grow_i);
+  assign hold_q = ~current_enable | (clip_flag & grow_q);
 
   assign next_i = hold_i ? current_i : clamped_i;
   assign next_q = hold_q ? current_q : clamped_q;
diff -ru a/rtl/witney_dan_lane.sv b/rtl/witney_dan_lane.sv
--- a/rtl/witney_dan_lane.sv
+++ b/rtl/witney_dan_lane.sv
@@ -30,6 +30,8 @@
   input  logic               frame_read_enable,
   input  logic [7:0]         frame_read_address,
   output logic [31:0]        frame_read_data,
+  input  logic               dac_load,
+  input  logic               nuller_clip,
   output logic signed [33:0] nuller_sum,
   output logic signed [32:0] carrier_sum
 );
@@ -41,6 +43,7 @@
   logic               demod_valid;
   logic               product_valid;
   logic               amplitude_valid;
+  logic               clip_flag;
   logic [3:0][31:0]   freq;
   logic [3:0][15:0]   cal;
   logic [3:0][15:0]   carrier;
@@ -168,6 +171,19 @@
     .product_q (product_q)
   );
 
+  // Clip flag for the integrators. It loads at the DAC registers' edge and so
+  // takes the previous word's flag, because the word loading then comes too
+  // late for the slot-0 update.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_flag <= 1'b0;
+    end else if (!run) begin
+      clip_flag <= 1'b0;
+    end else if (dac_load) begin
+      clip_flag <= nuller_clip;
+    end
+  end
+
   witney_dan_integrator u_integrator (
     .clk         (clk),
     .rst_n       (rst_n),
@@ -179,6 +195,7 @@
     .product_q   (product_q),
     .enable      (enable),
     .gain        (gain),
+    .clip_flag   (clip_flag),
     .amplitude_i (amplitude_i),
     .amplitude_q (amplitude_q),
     .state_i     (state_i),
diff -ru a/rtl/witney_dan_output.sv b/rtl/witney_dan_output.sv
--- a/rtl/witney_dan_output.sv
+++ b/rtl/witney_dan_output.sv
@@ -1,7 +1,7 @@
 // Output sums. Each lane's accumulator is carried to the east edge in a
 // register of its own, then the lanes are summed, rounded and saturated into
 // the DAC registers once per sample. The nuller clip flag is held with its
-// DAC word until the next strobe.
+// DAC word until the next strobe, and goes with the DAC load to every lane.
 
 module witney_dan_output #(
   parameter int LANES = 3
@@ -16,6 +16,8 @@
   output logic [15:0]             dac_nuller,
   output logic [15:0]             dac_carrier,
   output logic                    dac_strobe,
+  output logic                    dac_load,
+  output logic                    nuller_clip,
   output logic                    nuller_clip_event,
   output logic                    carrier_clip_event
 );
@@ -26,7 +28,6 @@
   logic                          dac_clk;
   logic [LANES-1:0][33:0]        carry_nuller;
   logic [LANES-1:0][32:0]        carry_carrier;
-  logic                          dac_load;
   logic signed [36:0]            sum_nuller;
   logic signed [36:0]            sum_carrier;
   logic signed [21:0]            scaled_nuller;
@@ -35,7 +36,6 @@
   logic                          clip_carrier;
   logic [15:0]                   word_nuller;
   logic [15:0]                   word_carrier;
-  logic                          nuller_clip;
   logic                          carrier_clip;
 
   // Lane sum carry, wire and buffers only before these flops
