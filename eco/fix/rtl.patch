diff --git a/rtl/csr_registers.sv b/rtl/csr_registers.sv
index 51bb8a0..10ef4a9 100644
--- a/rtl/csr_registers.sv
+++ b/rtl/csr_registers.sv
@@ -182,7 +182,8 @@ module csr_registers
   end
 
   // set sticky errors, an event wins over a clear
-  logic [1:0] error_status;
+  logic [2:0] error_status;
+  logic [3:0] tmax_drop_count;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -190,13 +191,13 @@ module csr_registers
     end else begin
       error_status[0] <= (error_status[0] && !(write_error && access_wdata[0])) || |overflow_reg;
       error_status[1] <= (error_status[1] && !(write_error && access_wdata[1])) || dropped_reg;
+      error_status[2] <= (error_status[2] && !(write_error && access_wdata[2])) || tmax_drop_count != 4'd0;
     end
   end
 
   // count unit events
   logic [31:0] dropped_responses;
   logic [31:0] dropped_tmax;
-  logic [3:0]  tmax_drop_count;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -259,7 +260,7 @@ module csr_registers
       3'd1: global_value = {1'b0, root_node};
       3'd2: global_value = {16'd0, batch_timeout};
       3'd3: global_value = {24'd0, node_lead};
-      3'd4: global_value = {30'd0, error_status};
+      3'd4: global_value = {29'd0, error_status};
       3'd5: global_value = dropped_responses;
       3'd6: global_value = dropped_tmax;
       default: global_value = {16'd0, latency_max};
