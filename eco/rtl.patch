--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -52,6 +52,7 @@
     localparam logic [6:0] ADDR_DECISIONS     = 7'h13;
     localparam logic [6:0] ADDR_WHEEL_LAG     = 7'h14;
     localparam logic [6:0] ADDR_WHEEL_LAG_MAX = 7'h15;
+    localparam logic [6:0] ADDR_LAG_LIMIT     = 7'h16;
     localparam logic [6:0] ADDR_MBIST_CONTROL = 7'h18;
     localparam logic [6:0] ADDR_MBIST_RESULT  = 7'h19;
     localparam logic [6:0] ADDR_MBIST_FAIL0   = 7'h1a;
@@ -116,22 +117,24 @@
 
     // CONTROL AND CONFIGURATION
     logic [1:0] control;
-    logic [3:0] irq_enable;
+    logic [4:0] irq_enable;
     logic [9:0] param_circuit;
+    logic [9:0] lag_limit;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             control       <= 2'd0;
-            irq_enable    <= 4'd0;
+            irq_enable    <= 5'd0;
             crm_limit     <= 8'd32;
             cdf_code      <= 4'd11;
             param_circuit <= 10'd0;
+            lag_limit     <= 10'h3ff;
         end else begin
             if (write_hit(ADDR_CONTROL)) begin
                 control <= command_data[1:0];
             end
             if (write_hit(ADDR_IRQ_ENABLE)) begin
-                irq_enable <= command_data[3:0];
+                irq_enable <= command_data[4:0];
             end
             if (write_hit(ADDR_CRM)) begin
                 crm_limit <= command_data[7:0];
@@ -142,6 +145,9 @@
             if (write_hit(ADDR_PARAM_CIRCUIT)) begin
                 param_circuit <= command_data[9:0];
             end
+            if (write_hit(ADDR_LAG_LIMIT)) begin
+                lag_limit <= command_data[9:0];
+            end
         end
     end
 
@@ -169,15 +175,16 @@
     end
 
     // INTERRUPTS
-    logic [3:0] irq_status;
+    logic [4:0] irq_status;
     logic       mbist_done_last;
-    wire  [3:0] irq_events = {mbist_done & ~mbist_done_last, grant_error_pulse, malformed_pulse, crc_error_pulse};
-    wire  [3:0] irq_clear  = write_hit(ADDR_IRQ_STATUS) ? command_data[3:0] : 4'd0;
+    wire        lag_over   = wheel_lag > lag_limit;
+    wire  [4:0] irq_events = {lag_over, mbist_done & ~mbist_done_last, grant_error_pulse, malformed_pulse, crc_error_pulse};
+    wire  [4:0] irq_clear  = write_hit(ADDR_IRQ_STATUS) ? command_data[4:0] : 5'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             mbist_done_last <= 1'b0;
-            irq_status      <= 4'd0;
+            irq_status      <= 5'd0;
             irq             <= 1'b0;
         end else begin
             mbist_done_last <= mbist_done;
@@ -342,8 +349,8 @@
             ADDR_ID:            read_value = CHIP_ID;
             ADDR_CONTROL:       read_value = {14'd0, control};
             ADDR_STATUS:        read_value = {12'd0, mbist_done & (&mbist_pass), mbist_done, mbist_busy, init_done};
-            ADDR_IRQ_STATUS:    read_value = {12'd0, irq_status};
-            ADDR_IRQ_ENABLE:    read_value = {12'd0, irq_enable};
+            ADDR_IRQ_STATUS:    read_value = {11'd0, irq_status};
+            ADDR_IRQ_ENABLE:    read_value = {11'd0, irq_enable};
             ADDR_CRM:           read_value = {8'd0, crm_limit};
             ADDR_CDF:           read_value = {12'd0, cdf_code};
             ADDR_PARAM_CIRCUIT: read_value = {6'd0, param_circuit};
@@ -358,6 +365,7 @@
             ADDR_DECISIONS:     read_value = decisions;
             ADDR_WHEEL_LAG:     read_value = {6'd0, wheel_lag};
             ADDR_WHEEL_LAG_MAX: read_value = {6'd0, wheel_lag_max};
+            ADDR_LAG_LIMIT:     read_value = {6'd0, lag_limit};
             ADDR_MBIST_RESULT:  read_value = {7'd0, mbist_done, 2'd0, mbist_pass};
             default:            read_value = 16'd0;
         endcase
