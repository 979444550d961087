--- a/rtl/ontinyent_sch.sv
+++ b/rtl/ontinyent_sch.sv
@@ -107,6 +107,7 @@
   logic             normal_empty;
   logic             region_update_ok;
   logic             malformed;
+  logic             forced_window;
   logic [3:0][7:0]  desc_fill;
   logic [31:0]      sets_done_count;
 
@@ -123,6 +124,7 @@
     .all_empty       (all_empty),
     .region_update_ok(region_update_ok),
     .malformed       (malformed),
+    .forced_window   (forced_window),
     .desc_fill       (desc_fill),
     .sets_done_count (sets_done_count),
     .timing          (timing),
@@ -236,7 +238,8 @@
     .pim_write      (pim_write),
     .sets_done      (sets_done),
     .sets_done_count(sets_done_count),
-    .window_active  (window_active)
+    .window_active  (window_active),
+    .forced_window  (forced_window)
   );
 
   // Channels
--- a/rtl/sch_csr.sv
+++ b/rtl/sch_csr.sv
@@ -19,6 +19,7 @@
   input  logic             all_empty,
   input  logic             region_update_ok,
   input  logic             malformed,
+  input  logic             forced_window,
   input  logic [3:0][7:0]  desc_fill,
   input  logic [31:0]      sets_done_count,
 
@@ -38,6 +39,7 @@
   localparam logic [13:0] ADDR_MALFORMED = 14'h002;
   localparam logic [13:0] ADDR_DESC_FILL = 14'h003;
   localparam logic [13:0] ADDR_SETS_DONE = 14'h004;
+  localparam logic [13:0] ADDR_PIM_FORCED = 14'h005;
   localparam logic [13:0] ADDR_T_RCD = 14'h040;
   localparam logic [13:0] ADDR_T_RP = 14'h041;
   localparam logic [13:0] ADDR_T_RAS = 14'h042;
@@ -59,7 +61,7 @@
   localparam logic [13:0] ADDR_PIM_FORCE = 14'h083;
   localparam logic [13:0] ADDR_PIM_GAP = 14'h084;
 
-  localparam logic [31:0] ID_VALUE = 32'h5343_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5343_0002;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -163,6 +165,7 @@
   logic [15:0] force_q;
   logic [15:0] gap_q;
   logic [15:0] malformed_q;
+  logic [15:0] pim_forced_q;
 
   function automatic logic [7:0] floor8(input logic [7:0] value, input logic [7:0] minimum);
     return value < minimum ? minimum : value;
@@ -226,6 +229,19 @@
     end
   end
 
+  // Forced-window counter
+  // A clearing write restarts the count from the window that meets it, so no
+  // forced window is lost to a clear.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pim_forced_q <= '0;
+    end else if (do_write && address_q == ADDR_PIM_FORCED) begin
+      pim_forced_q <= {15'd0, forced_window};
+    end else if (forced_window && pim_forced_q != '1) begin
+      pim_forced_q <= pim_forced_q + 16'd1;
+    end
+  end
+
   // Read data
   // It is loaded only when a read is performed and then held steady under the
   // acknowledge level. It has no reset, so an acknowledge that is already in
@@ -241,6 +257,7 @@
       ADDR_MALFORMED: read_value = {16'd0, malformed_q};
       ADDR_DESC_FILL: read_value = desc_fill;
       ADDR_SETS_DONE: read_value = sets_done_count;
+      ADDR_PIM_FORCED: read_value = {16'd0, pim_forced_q};
       ADDR_T_RCD: read_value = {24'd0, timing_q.t_rcd};
       ADDR_T_RP: read_value = {24'd0, timing_q.t_rp};
       ADDR_T_RAS: read_value = {24'd0, timing_q.t_ras};
--- a/rtl/sch_pim_window.sv
+++ b/rtl/sch_pim_window.sv
@@ -40,7 +40,8 @@
   output logic [7:0]      pim_write,
   output logic [7:0]      sets_done,
   output logic [31:0]     sets_done_count,
-  output logic            window_active
+  output logic            window_active,
+  output logic            forced_window
 );
 
   // win_ready is registered in the pseudo-channels and may not yet show a
@@ -86,6 +87,21 @@
   end
   assign request = state_q == IDLE && quiet_q == '0 && waits_met && (normal_empty || forced_q);
 
+  // Forced-window pulse for PIM_FORCED
+  // A request made with normal traffic waiting is a forced one, even where
+  // forced_q also holds, so an idle request is never counted.
+  logic forced_window_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      forced_window_q <= 1'b0;
+    end else begin
+      forced_window_q <= request && !normal_empty;
+    end
+  end
+
+  assign forced_window = forced_window_q;
+
   // After a set completes, the next set is not considered until the new
   // sets_done has reached every queue's registered region_block.
   always_ff @(posedge clk) begin
