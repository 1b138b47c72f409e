--- a/rtl/had_config.sv
+++ b/rtl/had_config.sv
@@ -47,6 +47,7 @@
   logic        shadow_address;
   logic        length_in_range;
   logic        rank_in_range;
+  logic        threshold_in_range;
   logic        value_in_range;
   logic        shadow_write;
   logic        range_error;
@@ -99,7 +100,10 @@
                           | (cfg_addr == ADDRESS_FLOOR);
   assign length_in_range = (cfg_wdata[10:0] >= LINE_LENGTH_MIN) & (cfg_wdata[10:0] <= LINE_LENGTH_MAX);
   assign rank_in_range = (cfg_wdata[3:0] != 4'd0) & (cfg_wdata[3:0] <= RANK_MAX);
-  assign value_in_range = (cfg_addr == ADDRESS_LINE_LENGTH) ? length_in_range : ((cfg_addr == ADDRESS_RANK) ? rank_in_range : 1'b1);
+  assign threshold_in_range = cfg_wdata[7:0] != 8'd0;
+  assign value_in_range = (cfg_addr == ADDRESS_LINE_LENGTH) ? length_in_range
+                          : ((cfg_addr == ADDRESS_RANK) ? rank_in_range
+                          : ((cfg_addr == ADDRESS_THRESHOLD) ? threshold_in_range : 1'b1));
   assign shadow_write = write_request & shadow_address & value_in_range;
   assign range_error = write_request & shadow_address & ~value_in_range;
 
--- a/rtl/had_pkg.sv
+++ b/rtl/had_pkg.sv
@@ -25,7 +25,7 @@
   localparam int SCALE_EXP_BITS = 5;
 
   // register port
-  localparam logic [31:0] DEVICE_ID = 32'h4841_4401;
+  localparam logic [31:0] DEVICE_ID = 32'h4841_4402;
   localparam logic [10:0] RESET_LINE_LENGTH = 11'd256;
   localparam logic [3:0] RESET_RANK = 4'd8;
   localparam logic [7:0] RESET_THRESHOLD = 8'h18;
