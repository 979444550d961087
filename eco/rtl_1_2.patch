--- a/rtl/ontinyent_sch.sv
+++ b/rtl/ontinyent_sch.sv
@@ -198,6 +198,8 @@
   logic [7:0]      region_block;
   logic [7:0]      refresh_owed;
   logic [7:0]      win_ready;
+  logic [7:0]      row_idle;
+  logic [7:0]      col_ready;
   logic            win_hold;
   logic            win_drain;
   logic            act_strobe;
@@ -228,6 +230,8 @@
     .region_block   (region_block),
     .refresh_owed   (refresh_owed),
     .win_ready      (win_ready),
+    .row_idle       (row_idle),
+    .col_ready      (col_ready),
     .win_hold       (win_hold),
     .win_drain      (win_drain),
     .act_strobe     (act_strobe),
@@ -283,6 +287,8 @@
     .init_done      (init_done[1:0]),
     .region_block   (region_block[1:0]),
     .win_ready      (win_ready[1:0]),
+    .row_idle       (row_idle[1:0]),
+    .col_ready      (col_ready[1:0]),
     .refresh_owed   (refresh_owed[1:0]),
     .head_valid     (head_valid[0]),
     .head_op        (head_op[0]),
@@ -331,6 +337,8 @@
     .init_done      (init_done[3:2]),
     .region_block   (region_block[3:2]),
     .win_ready      (win_ready[3:2]),
+    .row_idle       (row_idle[3:2]),
+    .col_ready      (col_ready[3:2]),
     .refresh_owed   (refresh_owed[3:2]),
     .head_valid     (head_valid[1]),
     .head_op        (head_op[1]),
@@ -379,6 +387,8 @@
     .init_done      (init_done[5:4]),
     .region_block   (region_block[5:4]),
     .win_ready      (win_ready[5:4]),
+    .row_idle       (row_idle[5:4]),
+    .col_ready      (col_ready[5:4]),
     .refresh_owed   (refresh_owed[5:4]),
     .head_valid     (head_valid[2]),
     .head_op        (head_op[2]),
@@ -427,6 +437,8 @@
     .init_done      (init_done[7:6]),
     .region_block   (region_block[7:6]),
     .win_ready      (win_ready[7:6]),
+    .row_idle       (row_idle[7:6]),
+    .col_ready      (col_ready[7:6]),
     .refresh_owed   (refresh_owed[7:6]),
     .head_valid     (head_valid[3]),
     .head_op        (head_op[3]),
--- a/rtl/sch_channel.sv
+++ b/rtl/sch_channel.sv
@@ -38,6 +38,8 @@
   output logic [1:0]       init_done,
   output logic [1:0]       region_block,
   output logic [1:0]       win_ready,
+  output logic [1:0]       row_idle,
+  output logic [1:0]       col_ready,
   output logic [1:0]       refresh_owed,
   output logic             head_valid,
   output logic             head_op,
@@ -84,6 +86,9 @@
       .win_hold    (win_hold),
       .win_drain   (win_drain),
       .win_ready   (win_ready[i]),
+      .row_idle    (row_idle[i]),
+      .win_write   (head_op),
+      .col_ready   (col_ready[i]),
       .refresh_owed(refresh_owed[i]),
       .pim_act     (act_strobe),
       .pim_pre     (pre_strobe),
--- a/rtl/sch_csr.sv
+++ b/rtl/sch_csr.sv
@@ -61,7 +61,7 @@
   localparam logic [13:0] ADDR_PIM_FORCE = 14'h083;
   localparam logic [13:0] ADDR_PIM_GAP = 14'h084;
 
-  localparam logic [31:0] ID_VALUE = 32'h5343_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5343_0003;
 
   typedef enum logic [1:0] {
     IDLE,
--- a/rtl/sch_pchan.sv
+++ b/rtl/sch_pchan.sv
@@ -30,6 +30,9 @@
   input  logic                     win_hold,
   input  logic                     win_drain,
   output logic                     win_ready,
+  output logic                     row_idle,
+  input  logic                     win_write,
+  output logic                     col_ready,
   output logic                     refresh_owed,
   input  logic                     pim_act,
   input  logic                     pim_pre,
@@ -382,6 +385,8 @@
   // Status to the intake and the window
   logic idle_q;
   logic win_ready_q;
+  logic row_idle_q;
+  logic col_ready_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -400,7 +405,32 @@
     end
   end
 
+  // The drain's PREA reloads every bank's row timer with T_RP, so the window
+  // raises the drain only once no refresh is running and the row timer of
+  // every closed bank has run out. A REF then keeps its T_RFC to ACTAB. The
+  // row grant term covers the cycle before a REF reaches the bank table.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      row_idle_q <= 1'b0;
+    end else begin
+      row_idle_q <= !refresh_running && !row_granted && &(bank_open | row_ready);
+    end
+  end
+
+  // The window's first column waits for the column spacing of every bank
+  // group, since an all-bank column counts against each, and for the
+  // turnaround into its own direction, given by win_write.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      col_ready_q <= 1'b0;
+    end else begin
+      col_ready_q <= &group_ready && (win_write ? write_ready : read_ready);
+    end
+  end
+
   assign idle = idle_q;
   assign win_ready = win_ready_q;
+  assign row_idle = row_idle_q;
+  assign col_ready = col_ready_q;
 
 endmodule
--- a/rtl/sch_pim_window.sv
+++ b/rtl/sch_pim_window.sv
@@ -5,6 +5,9 @@
 // unit then holds and drains every pseudo-channel, waits until all eight
 // report win_ready, and strobes the four sequencers in lockstep through
 // ACTAB, the column commands and PREA, releasing traffic T_RP after the PREA.
+// The drain starts once all eight report row_idle, so that a refresh keeps
+// its T_RFC, and the first column waits until all eight report col_ready,
+// which holds the spacing and turnaround after the normal columns.
 module sch_pim_window (
   input  logic            clk,
   input  logic            rst,
@@ -29,6 +32,8 @@
   input  logic [7:0]      region_block,
   input  logic [7:0]      refresh_owed,
   input  logic [7:0]      win_ready,
+  input  logic [7:0]      row_idle,
+  input  logic [7:0]      col_ready,
 
   output logic            win_hold,
   output logic            win_drain,
@@ -44,9 +49,9 @@
   output logic            forced_window
 );
 
-  // win_ready is registered in the pseudo-channels and may not yet show a
-  // grant made on the edge that raised win_hold, so it is trusted only this
-  // many cycles after the hold.
+  // win_ready and row_idle are registered in the pseudo-channels and may not
+  // yet show a grant or a refresh started on the edge that raised win_hold,
+  // so they are trusted only this many cycles after the hold.
   localparam logic [7:0] SETTLE_CYCLES = 8'd4;
 
   // Cycles from a PREA strobe until sets_done is settled in every queue's
@@ -160,13 +165,21 @@
   logic [7:0] column_wait_q;
   logic [7:0] tail_wait_q;
 
+  // The closing PREA also waits the column spacing. The timing checkers
+  // count an all-bank column against every bank group with T_CCD_L alone,
+  // so where T_CCD_S is longer it is the window that keeps it for the first
+  // normal column after it. The longer of the two waits is taken a cycle
+  // after both are registered, off the path of their selects.
+  logic [7:0] precharge_wait_q;
+
   always_ff @(posedge clk) begin
     longest_q <= longest;
     rcd_wait_q <= t_rcd - 8'd1;
     ras_wait_q <= t_ras - 8'd1;
     rp_wait_q <= t_rp - 8'd1;
     column_wait_q <= (t_ccd_l > t_ccd_s ? t_ccd_l : t_ccd_s) - 8'd1;
-    tail_wait_q <= (any_write && t_wr > t_rtp ? t_wr : t_rtp) - 8'd1;
+    precharge_wait_q <= (any_write && t_wr > t_rtp ? t_wr : t_rtp) - 8'd1;
+    tail_wait_q <= precharge_wait_q > column_wait_q ? precharge_wait_q : column_wait_q;
   end
 
   // Sequence
@@ -176,6 +189,8 @@
   logic [7:0] ras_q;
   logic [3:0] index_q;
   logic       ready_q;
+  logic       row_idle_q;
+  logic       column_ready_q;
   logic       hold_q;
   logic       drain_q;
   logic       act_q;
@@ -184,11 +199,20 @@
 
   assign last_column = index_q == longest_q;
 
+  // col_ready is two registers behind the timers, so it may still read ready
+  // for a column granted up to three cycles before. Every normal column
+  // precedes the PRE or PREA that closes its bank by T_RTP at least, ACTAB
+  // follows that by T_RP and the first window column follows ACTAB by T_RCD,
+  // so no column that the bit may not yet show is that recent.
   always_ff @(posedge clk) begin
     if (rst) begin
       ready_q <= 1'b0;
+      row_idle_q <= 1'b0;
+      column_ready_q <= 1'b0;
     end else begin
       ready_q <= &win_ready;
+      row_idle_q <= &row_idle;
+      column_ready_q <= &col_ready;
     end
   end
 
@@ -224,8 +248,8 @@
         end
 
         SETTLE: begin
-          drain_q <= 1'b1;
-          if (delay_q == '0) begin
+          if (delay_q == '0 && row_idle_q) begin
+            drain_q <= 1'b1;
             state_q <= WAIT_READY;
           end
         end
@@ -241,7 +265,7 @@
         end
 
         ACTIVATE, COLUMNS: begin
-          if (delay_q == '0) begin
+          if (delay_q == '0 && (state_q == COLUMNS || column_ready_q)) begin
             for (int c = 0; c < 4; c++) begin
               col_q[c] <= (index_q <= head_count[c]);
             end
