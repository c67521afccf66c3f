diff --git a/rtl/cpr_axi.sv b/rtl/cpr_axi.sv
--- a/rtl/cpr_axi.sv
+++ b/rtl/cpr_axi.sv
@@ -51,6 +51,9 @@ module cpr_axi (
   input  logic [31:0] aborts,
   input  logic [31:0] snap_time,
   input  logic [31:0] snap_blocks,
+  input  logic [9:0]  line_theta0,       // refined line, top bits
+  input  logic [17:0] line_slope,
+  input  logic        line_loaded,
 
   // ACTIVE CONFIGURATION
   output logic [7:0]  scale,
@@ -85,6 +88,7 @@ module cpr_axi (
   localparam logic [9:0] REG_ABORTS = 10'h011;
   localparam logic [9:0] REG_SNAP_TIME = 10'h012;
   localparam logic [9:0] REG_SNAP_BLOCKS = 10'h013;
+  localparam logic [9:0] REG_LINE = 10'h014;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -156,6 +160,7 @@ module cpr_axi (
   logic [31:0] demap_active;
   logic [31:0] prior_active;
   logic [31:0] pilot_active;
+  logic [31:0] line_view;
 
   // HANDSHAKE OUTPUTS
   // Every ready and valid is a flop qualified by run only, because the AXI budgets leave no time for a
@@ -257,9 +262,10 @@ module cpr_axi (
       REG_ABORTS: local_rdata = aborts;
       REG_SNAP_TIME: local_rdata = snap_time;
       REG_SNAP_BLOCKS: local_rdata = snap_blocks;
+      REG_LINE: local_rdata = line_view;
       default: local_rresp = RESP_SLVERR;
     endcase
-    if ((request_word[9:2] == 8'h04) & !core_run) begin
+    if (((request_word[9:2] == 8'h04) | (request_word == REG_LINE)) & !core_run) begin
       local_rdata = 32'd0;
       local_rresp = RESP_SLVERR;
     end
@@ -483,5 +489,6 @@ module cpr_axi (
   assign demap_active = {11'd0, rel_shift, 4'd0, llr_shift, scale};
   assign prior_active = {prior7, prior5, prior3, prior1};
   assign pilot_active = {14'd0, fit_gain_en, fit_phase_en, pilot_pattern, 2'd0, pilot_weight};
+  assign line_view = line_loaded ? {{4{line_slope[17]}}, line_slope, line_theta0} : 32'd0;
 
 endmodule
diff --git a/rtl/cpr_engine.sv b/rtl/cpr_engine.sv
--- a/rtl/cpr_engine.sv
+++ b/rtl/cpr_engine.sv
@@ -498,6 +498,8 @@ module cpr_engine (
     .busy          (accum_busy)
   );
 
+  logic line_loaded;
+
   cpr_fit u_fit (
     .clk                (fit_clk),
     .rst_n              (core_sync_rst_n),
@@ -521,6 +523,7 @@ module cpr_engine (
     .line_slope         (refined_line.slope),
     .line_gain0         (refined_line.gain0),
     .line_gain_slope    (refined_line.gain_slope),
+    .line_loaded        (line_loaded),
     .busy               (fit_busy)
   );
 
@@ -702,6 +705,9 @@ module cpr_engine (
     .aborts        (aborts),
     .snap_time     (snap_time),
     .snap_blocks   (snap_blocks),
+    .line_theta0   (refined_line.theta0[19:10]),
+    .line_slope    (refined_line.slope),
+    .line_loaded   (line_loaded),
     .scale         (active_config.scale),
     .llr_shift     (active_config.llr_shift),
     .rel_shift     (active_config.rel_shift),
diff --git a/rtl/cpr_fit.sv b/rtl/cpr_fit.sv
--- a/rtl/cpr_fit.sv
+++ b/rtl/cpr_fit.sv
@@ -25,6 +25,7 @@ module cpr_fit (
   output logic [17:0]        line_slope,
   output logic [17:0]        line_gain0,
   output logic [15:0]        line_gain_slope,
+  output logic               line_loaded,       // a refined line since reset
   output logic               busy
 );
 
@@ -36,9 +37,12 @@ module cpr_fit (
     if (!rst_n) begin
       step <= '0;
       line_valid <= 1'b0;
+      line_loaded <= 1'b0;
     end else begin
       step <= {step[12:1], start};
       line_valid <= step[13];
+      if (step[13])
+        line_loaded <= 1'b1;
     end
 
   assign busy = start | (|step) | line_valid;
