--- a/rtl/control/fcu_control.sv
+++ b/rtl/control/fcu_control.sv
@@ -22,7 +22,8 @@
   input  logic [11:0] event_occluded,
   input  logic [3:0]  event_evict,
   input  logic        status_tile_open,
-  input  logic        status_busy
+  input  logic        status_busy,
+  input  logic        status_stall
 );
 
   logic [31:0] fabric_clear_color;
@@ -43,6 +44,8 @@
   logic [31:0] evictions;
   logic [1:0]  core_status;
   logic [1:0]  fabric_status;
+  logic        core_stall;
+  logic        fabric_stall;
 
   fcu_control_slave u_slave (
     .hclk             (hclk),
@@ -68,7 +71,7 @@
     .command_read     (command_read),
     .command_index    (command_index),
     .command_value    (command_value),
-    .status           (fabric_status)
+    .status           ({fabric_stall, fabric_status})
   );
 
   fcu_control_settings u_settings (
@@ -136,4 +139,21 @@
     .q     (fabric_status)
   );
 
+  // Stall bit, crossed like the status bits. frag_valid has no meaning during a core reset,
+  // while frag_ready is held low, so the register stays clear until the core leaves reset.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      core_stall <= 1'b0;
+    end else begin
+      core_stall <= status_stall;
+    end
+  end
+
+  fcu_sync #(.WIDTH(1)) u_stall_sync (
+    .clk   (hclk),
+    .rst_n (1'b1),
+    .d     (core_stall),
+    .q     (fabric_stall)
+  );
+
 endmodule
--- a/rtl/control/fcu_control_slave.sv
+++ b/rtl/control/fcu_control_slave.sv
@@ -31,7 +31,7 @@
   output logic [1:0]  command_index,
   output logic [31:0] command_value,
 
-  input  logic [1:0]  status
+  input  logic [2:0]  status
 );
 
   localparam int CLEAR_COLOR      = 0;
@@ -158,7 +158,7 @@
   assign clear_color_data = phase_select[CLEAR_COLOR] ? clear_color : 32'd0;
   assign mode_data = phase_select[MODE] ? {30'd0, mode} : 32'd0;
   assign counter_data = counter_phase ? read_value : 32'd0;
-  assign status_data = phase_select[STATUS] ? {30'd0, status} : 32'd0;
+  assign status_data = phase_select[STATUS] ? {29'd0, status} : 32'd0;
   assign ahb_rdata = clear_color_data | mode_data | counter_data | status_data;
 
   // Handshake rules
--- a/rtl/top/fcu.sv
+++ b/rtl/top/fcu.sv
@@ -62,6 +62,7 @@
   logic tile_drained;
   logic status_tile_open;
   logic status_busy;
+  logic status_stall;
 
   logic         write_valid;
   logic [7:0]   write_quad;
@@ -313,6 +314,9 @@
     .status_busy      (status_busy)
   );
 
+  // Fragment port held back
+  assign status_stall = frag_valid & ~frag_ready;
+
   // Bank events
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
@@ -350,7 +354,8 @@
     .event_occluded   (event_occluded),
     .event_evict      (event_evict),
     .status_tile_open (status_tile_open),
-    .status_busy      (status_busy)
+    .status_busy      (status_busy),
+    .status_stall     (status_stall)
   );
 
 endmodule
