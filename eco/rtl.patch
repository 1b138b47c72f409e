--- a/rtl/colonsay_had.sv
+++ b/rtl/colonsay_had.sv
@@ -38,6 +38,7 @@
   logic [10:0] shadow_line_length;
   logic [3:0]  shadow_rank;
   logic [7:0]  shadow_threshold;
+  logic [30:0] shadow_floor;
   logic [3:0]  status_event;
 
   // Beat distribution
@@ -59,6 +60,7 @@
   logic [5:0]  pix_samples;
   logic [3:0]  pix_rank;
   logic [7:0]  pix_threshold;
+  logic [30:0] pix_floor;
 
   // Frame
   logic             core_ready;
@@ -69,6 +71,7 @@
   logic             frame_start;
   logic [3:0]       frame_rank;
   logic [7:0]       frame_threshold;
+  logic [30:0]      frame_floor;
   logic             frame_sample;
   logic             frame_line_start;
   logic             frame_prev_complete;
@@ -156,6 +159,7 @@
     .shadow_line_length(shadow_line_length),
     .shadow_rank(shadow_rank),
     .shadow_threshold(shadow_threshold),
+    .shadow_floor(shadow_floor),
     .status_event(status_event)
   );
 
@@ -172,6 +176,7 @@
     .shadow_line_length(shadow_line_length),
     .shadow_rank(shadow_rank),
     .shadow_threshold(shadow_threshold),
+    .shadow_floor(shadow_floor),
     .core_ready(core_ready),
     .score_room(score_room),
     .beat_valid(beat_valid),
@@ -190,6 +195,7 @@
     .pix_samples(pix_samples),
     .pix_rank(pix_rank),
     .pix_threshold(pix_threshold),
+    .pix_floor(pix_floor),
     .status_event(status_event)
   );
 
@@ -208,6 +214,7 @@
     .pix_samples(pix_samples),
     .pix_rank(pix_rank),
     .pix_threshold(pix_threshold),
+    .pix_floor(pix_floor),
     .step_complete(step_complete),
     .lane_init_done(lane_init_done),
     .core_ready(core_ready),
@@ -217,6 +224,7 @@
     .frame_start(frame_start),
     .frame_rank(frame_rank),
     .frame_threshold(frame_threshold),
+    .frame_floor(frame_floor),
     .frame_sample(frame_sample),
     .frame_line_start(frame_line_start),
     .frame_prev_complete(frame_prev_complete),
@@ -339,6 +347,7 @@
     .frame_start(frame_start),
     .frame_rank(frame_rank),
     .frame_threshold(frame_threshold),
+    .frame_floor(frame_floor),
     .frame_sample(frame_sample),
     .frame_line_start(frame_line_start),
     .frame_prev_complete(frame_prev_complete),
--- a/rtl/had_config.sv
+++ b/rtl/had_config.sv
@@ -17,6 +17,7 @@
   output logic [10:0] shadow_line_length,
   output logic [3:0]  shadow_rank,
   output logic [7:0]  shadow_threshold,
+  output logic [30:0] shadow_floor,
   input  logic [3:0]  status_event
 );
 
@@ -25,6 +26,7 @@
   localparam logic [3:0] ADDRESS_RANK = 4'd2;
   localparam logic [3:0] ADDRESS_THRESHOLD = 4'd3;
   localparam logic [3:0] ADDRESS_STATUS = 4'd4;
+  localparam logic [3:0] ADDRESS_FLOOR = 4'd5;
   localparam logic [10:0] LINE_LENGTH_MIN = 11'd256;
   localparam logic [10:0] LINE_LENGTH_MAX = 11'd1024;
   localparam logic [3:0] RANK_MAX = 4'd8;
@@ -36,6 +38,7 @@
   logic [3:0]  rank;
   logic [7:0]  threshold;
   logic [4:0]  status;
+  logic [30:0] floor_value;
 
   // Register port
   logic        request;
@@ -62,6 +65,7 @@
   logic [1:0]  release_count;
   logic        dirty;
   logic [22:0] hold;
+  logic [30:0] hold_floor;
   logic        ack_sync;
   logic        valid_sync;
   logic        up_sync;
@@ -91,7 +95,8 @@
   // Decode the request
   assign request = cfg_req & ~cfg_ack & ~write_wait;
   assign write_request = request & cfg_we;
-  assign shadow_address = (cfg_addr == ADDRESS_LINE_LENGTH) | (cfg_addr == ADDRESS_RANK) | (cfg_addr == ADDRESS_THRESHOLD);
+  assign shadow_address = (cfg_addr == ADDRESS_LINE_LENGTH) | (cfg_addr == ADDRESS_RANK) | (cfg_addr == ADDRESS_THRESHOLD)
+                          | (cfg_addr == ADDRESS_FLOOR);
   assign length_in_range = (cfg_wdata[10:0] >= LINE_LENGTH_MIN) & (cfg_wdata[10:0] <= LINE_LENGTH_MAX);
   assign rank_in_range = (cfg_wdata[3:0] != 4'd0) & (cfg_wdata[3:0] <= RANK_MAX);
   assign value_in_range = (cfg_addr == ADDRESS_LINE_LENGTH) ? length_in_range : ((cfg_addr == ADDRESS_RANK) ? rank_in_range : 1'b1);
@@ -117,6 +122,7 @@
       ADDRESS_RANK: read_value = {28'd0, rank};
       ADDRESS_THRESHOLD: read_value = {24'd0, threshold};
       ADDRESS_STATUS: read_value = {27'd0, status};
+      ADDRESS_FLOOR: read_value = {1'b0, floor_value};
       default: read_value = '0;
     endcase
   end
@@ -143,6 +149,7 @@
       line_length <= RESET_LINE_LENGTH;
       rank <= RESET_RANK;
       threshold <= RESET_THRESHOLD;
+      floor_value <= '0;
     end else if (apply) begin
       if (cfg_addr == ADDRESS_LINE_LENGTH)
         line_length <= cfg_wdata[10:0];
@@ -150,6 +157,8 @@
         rank <= cfg_wdata[3:0];
       if (cfg_addr == ADDRESS_THRESHOLD)
         threshold <= cfg_wdata[7:0];
+      if (cfg_addr == ADDRESS_FLOOR)
+        floor_value <= cfg_wdata[30:0];
     end
   end
 
@@ -224,8 +233,10 @@
   // The holding register has no reset, so that a cfg reset in mid-transfer
   // cannot change the value the core may be sampling.
   always_ff @(posedge clk_cfg) begin
-    if (start)
+    if (start) begin
       hold <= {line_length, rank, threshold};
+      hold_floor <= floor_value;
+    end
   end
 
   // Let the synchronizers fill before status edges count
@@ -292,11 +303,13 @@
       shadow_line_length <= RESET_LINE_LENGTH;
       shadow_rank <= RESET_RANK;
       shadow_threshold <= RESET_THRESHOLD;
+      shadow_floor <= '0;
     end else if (take & armed) begin
       shadow_valid <= 1'b1;
       shadow_line_length <= hold[22:12];
       shadow_rank <= hold[11:8];
       shadow_threshold <= hold[7:0];
+      shadow_floor <= hold_floor;
     end
   end
 
@@ -330,7 +343,7 @@
   // Check the handshake rules
   hold_stable_while_requested: assert property (
     @(posedge clk_cfg) disable iff (!cfg_rst_n)
-    $past(send_req) |-> $stable(hold)
+    $past(send_req) |-> $stable({hold, hold_floor})
   );
 
   start_after_low_ack: assert property (
@@ -355,7 +368,7 @@
 
   shadow_changes_on_take: assert property (
     @(posedge clk_core) disable iff (!core_rst_n)
-    !$stable({shadow_line_length, shadow_rank, shadow_threshold}) |-> $past(take && armed)
+    !$stable({shadow_line_length, shadow_rank, shadow_threshold, shadow_floor}) |-> $past(take && armed)
   );
 
   shadow_in_range: assert property (
--- a/rtl/had_frame_control.sv
+++ b/rtl/had_frame_control.sv
@@ -16,6 +16,7 @@
   input  logic [5:0]       pix_samples,
   input  logic [3:0]       pix_rank,
   input  logic [7:0]       pix_threshold,
+  input  logic [30:0]      pix_floor,
   input  logic             step_complete,
   input  logic [LANES-1:0] lane_init_done,
   output logic             core_ready,
@@ -25,6 +26,7 @@
   output logic             frame_start,
   output logic [3:0]       frame_rank,
   output logic [7:0]       frame_threshold,
+  output logic [30:0]      frame_floor,
   output logic             frame_sample,
   output logic             frame_line_start,
   output logic             frame_prev_complete,
@@ -67,6 +69,7 @@
     if (!rst_n) begin
       frame_rank <= '0;
       frame_threshold <= '0;
+      frame_floor <= '0;
       frame_sample <= 1'b0;
       frame_line_start <= 1'b0;
       frame_prev_complete <= 1'b0;
@@ -79,6 +82,7 @@
     end else if (pix_done) begin
       frame_rank <= pix_rank;
       frame_threshold <= pix_threshold;
+      frame_floor <= pix_floor;
       frame_sample <= pix_sample;
       frame_line_start <= pix_line_start;
       frame_prev_complete <= pix_prev_complete;
--- a/rtl/had_intake.sv
+++ b/rtl/had_intake.sv
@@ -14,6 +14,7 @@
   input  logic [10:0] shadow_line_length,
   input  logic [3:0]  shadow_rank,
   input  logic [7:0]  shadow_threshold,
+  input  logic [30:0] shadow_floor,
   input  logic        core_ready,
   input  logic        score_room,
   output logic        beat_valid,
@@ -32,6 +33,7 @@
   output logic [5:0]  pix_samples,
   output logic [3:0]  pix_rank,
   output logic [7:0]  pix_threshold,
+  output logic [30:0] pix_floor,
   output logic [3:0]  status_event
 );
 
@@ -75,6 +77,7 @@
   logic [5:0] active_samples;
   logic [3:0] active_rank;
   logic [7:0] active_threshold;
+  logic [30:0] active_floor;
 
   // Events
   logic tlast_early;
@@ -172,11 +175,13 @@
       active_samples <= RESET_LINE_LENGTH[10:5];
       active_rank <= RESET_RANK;
       active_threshold <= RESET_THRESHOLD;
+      active_floor <= '0;
     end else if (new_image) begin
       active_last_index <= 10'(shadow_line_length - 11'd1);
       active_samples <= shadow_line_length[10:5];
       active_rank <= shadow_rank;
       active_threshold <= shadow_threshold;
+      active_floor <= shadow_floor;
     end
   end
 
@@ -213,6 +218,7 @@
       pix_samples <= '0;
       pix_rank <= '0;
       pix_threshold <= '0;
+      pix_floor <= '0;
     end else begin
       pix_done <= pixel_accept;
       if (pixel_accept) begin
@@ -226,6 +232,7 @@
         pix_samples <= active_samples;
         pix_rank <= active_rank;
         pix_threshold <= active_threshold;
+        pix_floor <= active_floor;
       end
     end
   end
--- a/rtl/had_score.sv
+++ b/rtl/had_score.sv
@@ -6,6 +6,7 @@
   input  logic                frame_start,
   input  logic [3:0]          frame_rank,
   input  logic [7:0]          frame_threshold,
+  input  logic [30:0]         frame_floor,
   input  logic                frame_sample,
   input  logic                frame_line_start,
   input  logic                frame_prev_complete,
@@ -44,6 +45,7 @@
   // frame attributes
   logic [3:0] rank;
   logic [7:0] threshold;
+  logic [30:0] flag_floor;
   logic       sample;
   logic       line_start;
   logic       prev_complete;
@@ -104,6 +106,7 @@
   logic [SCORE_BITS-1:0] score_now;
   logic [SCORE_BITS-1:0] compared;
   logic                  above;
+  logic                  above_floor;
   logic                  flag_now;
 
   // maxima and reference rings
@@ -124,6 +127,7 @@
     if (!rst_n) begin
       rank <= 4'd0;
       threshold <= 8'd0;
+      flag_floor <= '0;
       sample <= 1'b0;
       line_start <= 1'b0;
       prev_complete <= 1'b0;
@@ -133,6 +137,7 @@
     end else if (frame_start) begin
       rank <= frame_rank;
       threshold <= frame_threshold;
+      flag_floor <= frame_floor;
       sample <= frame_sample;
       line_start <= frame_line_start;
       prev_complete <= frame_prev_complete;
@@ -310,7 +315,8 @@
   // and in bit 31 whether the limit reaches 2^31, out of any score's reach.
   assign compared = step == STEP_SCORE ? score_data[30:0] : maxima_head;
   assign above = score_now > compared;
-  assign flag_now = reference_valid && !exhausted && !score_data[31] && above;
+  assign above_floor = score_now > flag_floor;
+  assign flag_now = reference_valid && !exhausted && !score_data[31] && above && above_floor;
 
   // Send the score of the frame's rank after the last projection
   always_ff @(posedge clk or negedge rst_n) begin
