diff -ruN a/rtl/top/batanghari_tau.sv b/rtl/top/batanghari_tau.sv
--- a/rtl/top/batanghari_tau.sv
+++ b/rtl/top/batanghari_tau.sv
@@ -81,6 +81,7 @@
   logic        pipe_empty;
   logic [7:0]  cut_event_pulse;
   logic [7:0]  cut_candidate_pulse;
+  logic [31:0] event_count;
 
   tau_regs u_regs (
     .axi_clk             (axi_clk),
@@ -113,7 +114,8 @@
     .apply_hold          (apply_hold),
     .pipe_empty          (pipe_empty),
     .cut_event_pulse     (cut_event_pulse),
-    .cut_candidate_pulse (cut_candidate_pulse)
+    .cut_candidate_pulse (cut_candidate_pulse),
+    .event_count         (event_count)
   );
 
   // configuration bus along the north band, four stages to every tile
@@ -287,9 +289,10 @@
     .scan_en    (scan_en),
     .tile_valid (tile_valid),
     .tile_data  (tile_data),
-    .tau_valid  (tau_valid),
-    .tau_last   (tau_last),
-    .tau_data   (tau_data)
+    .tau_valid   (tau_valid),
+    .tau_last    (tau_last),
+    .tau_data    (tau_data),
+    .event_count (event_count)
   );
 
 endmodule
diff -ruN a/rtl/top/tau_axi_slave.sv b/rtl/top/tau_axi_slave.sv
--- a/rtl/top/tau_axi_slave.sv
+++ b/rtl/top/tau_axi_slave.sv
@@ -31,7 +31,7 @@
   input  logic        done_toggle,
   input  logic        response_error,
   input  logic        response_id,
-  input  logic [15:0] response_data
+  input  logic [31:0] response_data
 );
 
   localparam logic [15:0] BLOCK_ID_HIGH = 16'h5441;
@@ -48,6 +48,7 @@
   logic write_error;
   logic read_error;
   logic read_id;
+  logic [15:0] read_high;
 
   // accept decision
   assign idle = !(s_axi_awready || s_axi_arready || waiting || s_axi_bvalid || s_axi_rvalid);
@@ -127,15 +128,17 @@
   always_ff @(posedge rdata_clk) begin
     if (!s_axi_aresetn) begin
       read_id <= 1'b0;
+      read_high <= '0;
       s_axi_rdata[15:0] <= '0;
     end else begin
       read_id <= response_id;
-      s_axi_rdata[15:0] <= response_data;
+      read_high <= response_data[31:16];
+      s_axi_rdata[15:0] <= response_data[15:0];
     end
   end
 
-  // ID is the only register with upper bits set
-  assign s_axi_rdata[31:16] = read_id ? BLOCK_ID_HIGH : 16'h0000;
+  // the upper half of ID is added here, EVENT_COUNT's comes with the response
+  assign s_axi_rdata[31:16] = read_id ? BLOCK_ID_HIGH : read_high;
 
   // OKAY or SLVERR
   assign s_axi_bresp = {write_error, 1'b0};
diff -ruN a/rtl/top/tau_event_counter.sv b/rtl/top/tau_event_counter.sv
--- a/rtl/top/tau_event_counter.sv
+++ b/rtl/top/tau_event_counter.sv
@@ -0,0 +1,28 @@
+module tau_event_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        event_done,
+  output logic [31:0] count
+);
+
+  logic count_clk;
+
+  tau_clock_gate u_gate (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .enable  (event_done),
+    .scan_en (scan_en),
+    .gclk    (count_clk)
+  );
+
+  // wraps to 0 after 2^32 - 1
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else begin
+      count <= count + 32'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/tau_merge.sv b/rtl/top/tau_merge.sv
--- a/rtl/top/tau_merge.sv
+++ b/rtl/top/tau_merge.sv
@@ -8,7 +8,8 @@
 
   output logic             tau_valid,
   output logic             tau_last,
-  output logic [63:0]      tau_data
+  output logic [63:0]      tau_data,
+  output logic [31:0]      event_count
 );
 
   // capture registers at the tiles' pins, then global phi
@@ -160,6 +161,15 @@
     .out_data      (root_data)
   );
 
-  assign tau_data = {12'd0, root_data};
+  // events sent, whose low bits number the event on the port
+  tau_event_counter u_event_counter (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
+    .event_done (tau_last),
+    .count      (event_count)
+  );
+
+  assign tau_data = {8'd0, event_count[3:0], root_data};
 
 endmodule
diff -ruN a/rtl/top/tau_register_file.sv b/rtl/top/tau_register_file.sv
--- a/rtl/top/tau_register_file.sv
+++ b/rtl/top/tau_register_file.sv
@@ -13,7 +13,7 @@
   output logic              done_toggle,
   output logic              response_error,
   output logic              response_id,
-  output logic [15:0]       response_data,
+  output logic [31:0]       response_data,
 
   input  logic              apply_busy,
   output logic              apply_start,
@@ -21,7 +21,8 @@
   output logic [7:0]        border_value,
 
   input  logic [7:0][15:0]  cut_events,
-  input  logic [7:0][15:0]  cut_candidates
+  input  logic [7:0][15:0]  cut_candidates,
+  input  logic [31:0]       event_count
 );
 
   // the AXI slave adds the upper half of ID
@@ -55,8 +56,9 @@
   logic misc_select;
   logic tile_select;
   logic counter_select;
+  logic event_count_select;
   logic border_write;
-  logic [15:0] read_value;
+  logic [31:0] read_value;
   logic register_clk;
   logic serve;
 
@@ -75,6 +77,7 @@
   assign misc_select = request_address[9:2] == 8'h00;
   assign tile_select = request_address[9:6] == 4'h1;
   assign counter_select = request_address[9:4] == 6'h08;
+  assign event_count_select = request_address == 10'h004;
 
   // A request is refused from the first edge that samples rst_n low at the
   // pins, a cycle before core_rst_n falls, so that no transfer taken after
@@ -134,15 +137,17 @@
     read_value = '0;
     if (misc_select) begin
       case (request_address[1:0])
-        2'd0: read_value = BLOCK_ID_LOW;
-        2'd2: read_value = {15'd0, apply_busy};
-        2'd3: read_value = {8'd0, border_value};
+        2'd0: read_value = 32'(BLOCK_ID_LOW);
+        2'd2: read_value = {31'd0, apply_busy};
+        2'd3: read_value = {24'd0, border_value};
         default: read_value = '0;
       endcase
     end else if (tile_select) begin
-      read_value = tile_value[request_address[5:0]];
+      read_value = 32'(tile_value[request_address[5:0]]);
     end else if (counter_select) begin
-      read_value = request_address[3] ? cut_candidates[request_address[2:0]] : cut_events[request_address[2:0]];
+      read_value = 32'(request_address[3] ? cut_candidates[request_address[2:0]] : cut_events[request_address[2:0]]);
+    end else if (event_count_select) begin
+      read_value = event_count;
     end
   end
 
diff -ruN a/rtl/top/tau_regs.sv b/rtl/top/tau_regs.sv
--- a/rtl/top/tau_regs.sv
+++ b/rtl/top/tau_regs.sv
@@ -29,7 +29,8 @@
   output logic        apply_hold,
   input  logic        pipe_empty,
   input  logic [7:0]  cut_event_pulse,
-  input  logic [7:0]  cut_candidate_pulse
+  input  logic [7:0]  cut_candidate_pulse,
+  input  logic [31:0] event_count
 );
 
   logic request_toggle;
@@ -40,7 +41,7 @@
   logic done_toggle;
   logic response_error;
   logic response_id;
-  logic [15:0] response_data;
+  logic [31:0] response_data;
   logic apply_start;
   logic [63:0][15:0] tile_value;
   logic [7:0] border_value;
@@ -108,7 +109,8 @@
     .tile_value      (tile_value),
     .border_value    (border_value),
     .cut_events      (cut_events),
-    .cut_candidates  (cut_candidates)
+    .cut_candidates  (cut_candidates),
+    .event_count     (event_count)
   );
 
   tau_apply_control u_apply_control (
