diff -ru a/rtl/cpr_axi.sv b/rtl/cpr_axi.sv
--- a/rtl/cpr_axi.sv	2026-12-21 14:46:16.892737960 +0000
+++ b/rtl/cpr_axi.sv	2026-12-21 14:46:16.977277306 +0000
@@ -54,6 +54,8 @@
   input  logic [9:0]  line_theta0,       // refined line, top bits
   input  logic [17:0] line_slope,
   input  logic        line_loaded,
+  input  logic        stray,
+  output logic        clear_request,
 
   // ACTIVE CONFIGURATION
   output logic [7:0]  scale,
@@ -72,7 +74,7 @@
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4350_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4350_5202;
 
   // Word offsets (byte offset >> 2)
   localparam logic [9:0] REG_ID = 10'h000;
@@ -251,7 +253,7 @@
     case (request_word)
       REG_ID: local_rdata = ID_VALUE;
       REG_CTRL: local_rdata = 32'd0;
-      REG_STATUS: local_rdata = {30'd0, 1'b1, core_running};
+      REG_STATUS: local_rdata = {29'd0, stray & core_run, 1'b1, core_running};
       REG_DEMAP: local_rdata = demap_stage;
       REG_PRIOR: local_rdata = prior_stage;
       REG_PILOT: local_rdata = pilot_stage;
@@ -381,6 +383,10 @@
     end
   end
 
+  // STRAY CLEAR
+  // Taken from the held request while its response is pending, so the core domain sees registers only.
+  assign clear_request = bvalid_hold & request_local & (request_word == REG_CTRL) & request_wdata[1] & request_wstrb[0];
+
   // RESPONSE REGISTERS
   // Loaded in every cycle of the state that may end with the response, so no late input reaches an enable.
   // The last load is the one at the handshake.
diff -ru a/rtl/cpr_engine.sv b/rtl/cpr_engine.sv
--- a/rtl/cpr_engine.sv	2026-12-21 14:46:16.892763021 +0000
+++ b/rtl/cpr_engine.sv	2026-12-21 14:46:16.977441920 +0000
@@ -179,6 +179,8 @@
   logic [1:0]  pilot_index;
   logic [15:0] pilot_data;
   logic [31:0] aborts;
+  logic        stray;
+  logic        clear_request;
 
   cpr_frame u_frame (
     .clk           (core_clk),
@@ -198,7 +200,9 @@
     .pilot_valid   (pilot_valid),
     .pilot_index   (pilot_index),
     .pilot_data    (pilot_data),
-    .aborts        (aborts)
+    .aborts        (aborts),
+    .clear_request (clear_request),
+    .stray         (stray)
   );
 
   // PILOT UNIT
@@ -708,6 +712,8 @@
     .line_theta0   (refined_line.theta0[19:10]),
     .line_slope    (refined_line.slope),
     .line_loaded   (line_loaded),
+    .stray         (stray),
+    .clear_request (clear_request),
     .scale         (active_config.scale),
     .llr_shift     (active_config.llr_shift),
     .rel_shift     (active_config.rel_shift),
diff -ru a/rtl/cpr_frame.sv b/rtl/cpr_frame.sv
--- a/rtl/cpr_frame.sv	2026-12-21 14:46:16.892708864 +0000
+++ b/rtl/cpr_frame.sv	2026-12-21 14:46:16.977087501 +0000
@@ -26,7 +26,11 @@
   output logic [1:0]  pilot_index,
   output logic [15:0] pilot_data,
 
-  output logic [31:0] aborts
+  output logic [31:0] aborts,
+
+  // STRAY FLAG
+  input  logic        clear_request,        // AXI domain, held through the write response
+  output logic        stray
 );
 
   // PORT REGISTERS
@@ -102,4 +106,23 @@
     else if (abort)
       aborts <= aborts + 32'd1;
 
+  // STRAY FLAG
+  // The clear request stays high for the whole write response, so it acts at the first core edge only. A stray
+  // word in that cycle sets the flag again.
+  logic stray_word;
+  logic clear_taken;
+  logic clear;
+
+  assign stray_word = port_valid & ~port_start & ~in_block;
+  assign clear = clear_request & ~clear_taken;
+
+  always_ff @(posedge clk)
+    clear_taken <= clear_request;
+
+  always_ff @(posedge clk)
+    if (!rst_n)
+      stray <= 1'b0;
+    else
+      stray <= stray_word | (stray & ~clear);
+
 endmodule
