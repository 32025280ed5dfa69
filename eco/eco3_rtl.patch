diff --git a/design.json b/design.json
index 324fc88..a6cc5ac 100644
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/clock_mux.sv",
     "rtl/sync_cell.sv",
     "rtl/reset_sync.sv",
+    "rtl/reset_sync_edge.sv",
     "rtl/async_fifo.sv",
     "rtl/sram_1p_1024x64.sv",
     "rtl/sram_1p_1024x32.sv",
diff --git a/rtl/abr_core.sv b/rtl/abr_core.sv
index 0db6532..5c40b84 100644
--- a/rtl/abr_core.sv
+++ b/rtl/abr_core.sv
@@ -49,6 +49,7 @@ module abr_core #(
 
     // RESETS
     wire clk_rst_n;
+    wire clk_edge_rst_n;   // rst_n at a clk edge, for the parameter table's port and the core
     wire bclk_rst_n;
     wire core_soft_reset;
     wire port_soft_reset;
@@ -61,11 +62,12 @@ module abr_core #(
     wire core_soft_func = core_soft_reset & ~test_mode;
     wire port_soft_func = port_soft_reset & ~test_mode;
 
-    reset_sync u_clk_reset (
-        .clk       (clk),
-        .rst_n_in  (rst_n),
-        .test_mode (test_mode),
-        .rst_n_out (clk_rst_n)
+    reset_sync_edge u_clk_reset (
+        .clk            (clk),
+        .rst_n_in       (rst_n),
+        .test_mode      (test_mode),
+        .rst_n_out      (clk_rst_n),
+        .rst_n_edge_out (clk_edge_rst_n)
     );
 
     reset_sync u_bclk_reset (
@@ -77,7 +79,7 @@ module abr_core #(
 
     reset_sync u_core_reset (
         .clk       (clk),
-        .rst_n_in  (clk_rst_n & ~core_soft_func),
+        .rst_n_in  (clk_edge_rst_n & ~core_soft_func),
         .test_mode (test_mode),
         .rst_n_out (core_rst_n)
     );
@@ -110,8 +112,8 @@ module abr_core #(
     logic       init_done;
 
     // The frame runs under a core soft reset too, so software can still reach the parameter table.
-    always_ff @(posedge clk or negedge clk_rst_n) begin
-        if (!clk_rst_n) begin
+    always_ff @(posedge clk or negedge clk_edge_rst_n) begin
+        if (!clk_edge_rst_n) begin
             frame_phase <= 2'd0;
         end else begin
             frame_phase <= frame_phase + 2'd1;
@@ -419,6 +421,7 @@ module abr_core #(
     register_file u_regs (
         .clk               (clk),
         .rst_n             (clk_rst_n),
+        .table_rst_n       (clk_edge_rst_n),
         .scan_en           (scan_en),
         .frame_phase       (frame_phase),
         .req_toggle        (spi_req_toggle),
@@ -468,6 +471,7 @@ module abr_core #(
     mbist_controller u_mbist (
         .clk             (clk),
         .rst_n           (clk_rst_n),
+        .table_rst_n     (clk_edge_rst_n),
         .scan_en         (scan_en),
         .start           (mbist_start),
         .core_held       (core_soft_reset),
diff --git a/rtl/mbist_controller.sv b/rtl/mbist_controller.sv
index 3a788ac..b25c258 100644
--- a/rtl/mbist_controller.sv
+++ b/rtl/mbist_controller.sv
@@ -2,6 +2,7 @@
 module mbist_controller (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         table_rst_n,    // rst_n at a clk edge
     input  wire         scan_en,
     input  wire         start,
     input  wire         core_held,
@@ -144,7 +145,6 @@ module mbist_controller (
             state     <= IDLE;
             element   <= 3'd0;
             second    <= 1'b0;
-            bist_en   <= 1'b0;
             bist_men  <= 1'b0;
             bist_wen  <= 1'b0;
             bist_ren  <= 1'b0;
@@ -154,7 +154,6 @@ module mbist_controller (
             state     <= state_next;
             element   <= element_next;
             second    <= second_next;
-            bist_en   <= (state_next == ENTER) || (state_next == RUN) || (state_next == LEAVE);
             bist_men  <= access_next;
             bist_wen  <= write_next;
             bist_ren  <= access_next & ~write_next;
@@ -163,6 +162,16 @@ module mbist_controller (
         end
     end
 
+    // BIST_EN and busy gate the functional port of the parameter table, which keeps its content
+    // through rst_n, so they take the reset only at a clk edge.
+    always_ff @(posedge sequencer_clk or negedge table_rst_n) begin
+        if (!table_rst_n) begin
+            bist_en <= 1'b0;
+        end else begin
+            bist_en <= (state_next == ENTER) || (state_next == RUN) || (state_next == LEAVE);
+        end
+    end
+
     // COMPARE PIPELINE
     // Read data reaches the wrappers' capture flops three cycles after the access is driven here.
     always_ff @(posedge sequencer_clk or negedge rst_n) begin
@@ -194,13 +203,19 @@ module mbist_controller (
     wire [5:0] first_fail = {6{compare}} & mismatch & pass;
 
     // RESULTS
+    always_ff @(posedge clk or negedge table_rst_n) begin
+        if (!table_rst_n) begin
+            busy <= 1'b0;
+        end else begin
+            busy <= (state_next != IDLE);
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            busy <= 1'b0;
             done <= 1'b0;
             pass <= 6'd0;
         end else begin
-            busy <= (state_next != IDLE);
             if (start_accept) begin
                 done <= 1'b0;
                 pass <= 6'h3f;
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 0a930b3..317ca4d 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -2,6 +2,7 @@
 module register_file (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         table_rst_n,    // rst_n at a clk edge
     input  wire         scan_en,
     input  wire  [1:0]  frame_phase,
     input  wire         req_toggle,
@@ -123,16 +124,11 @@ module register_file (
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            control       <= 2'd0;
             irq_enable    <= 5'd0;
             crm_limit     <= 8'd32;
             cdf_code      <= 4'd11;
-            param_circuit <= 10'd0;
             lag_limit     <= 10'h3ff;
         end else begin
-            if (write_hit(ADDR_CONTROL)) begin
-                control <= command_data[1:0];
-            end
             if (write_hit(ADDR_IRQ_ENABLE)) begin
                 irq_enable <= command_data[4:0];
             end
@@ -142,19 +138,33 @@ module register_file (
             if (write_hit(ADDR_CDF)) begin
                 cdf_code <= command_data[3:0];
             end
-            if (write_hit(ADDR_PARAM_CIRCUIT)) begin
-                param_circuit <= command_data[9:0];
-            end
             if (write_hit(ADDR_LAG_LIMIT)) begin
                 lag_limit <= command_data[9:0];
             end
         end
     end
 
+    // The parameter table's port and the core's reset input are driven from here. Their registers
+    // take rst_n only at a clk edge, so that a reset never changes the macro's inputs between edges
+    // and the table keeps its content.
+    always_ff @(posedge clk or negedge table_rst_n) begin
+        if (!table_rst_n) begin
+            control       <= 2'd0;
+            param_circuit <= 10'd0;
+        end else begin
+            if (write_hit(ADDR_CONTROL)) begin
+                control <= command_data[1:0];
+            end
+            if (write_hit(ADDR_PARAM_CIRCUIT)) begin
+                param_circuit <= command_data[9:0];
+            end
+        end
+    end
+
     // The core stays held until MBIST has finished, so the init sweep never starts under BIST_EN.
     // The hold has its own flop because it feeds asynchronous resets and must not glitch.
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always_ff @(posedge clk or negedge table_rst_n) begin
+        if (!table_rst_n) begin
             core_soft_reset <= 1'b0;
         end else if (write_hit(ADDR_CONTROL)) begin
             core_soft_reset <= command_data[0] | mbist_busy;
@@ -287,8 +297,8 @@ module register_file (
     wire        param_go   = param_pending & (frame_phase == 2'd3) & ~mbist_busy;
     wire        command_hit = write_hit(ADDR_PARAM_COMMAND) & (|command_data[1:0]) & ~param_busy;
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always_ff @(posedge clk or negedge table_rst_n) begin
+        if (!table_rst_n) begin
             param_pending <= 1'b0;
             param_write   <= 1'b0;
             param_return  <= 2'd0;
@@ -323,8 +333,8 @@ module register_file (
             .gated_clk   (data_clk)
         );
 
-        always_ff @(posedge data_clk or negedge rst_n) begin
-            if (!rst_n) begin
+        always_ff @(posedge data_clk or negedge table_rst_n) begin
+            if (!table_rst_n) begin
                 data_q <= 16'd0;
             end else if (param_return[1]) begin
                 data_q <= param_rdata[16*word +: 16];
diff --git a/rtl/reset_sync_edge.sv b/rtl/reset_sync_edge.sv
new file mode 100644
index 0000000..2814873
--- /dev/null
+++ b/rtl/reset_sync_edge.sv
@@ -0,0 +1,54 @@
+// Reset synchronizer with a second output that asserts only at a clock edge.
+module reset_sync_edge (
+    input  wire clk,
+    input  wire rst_n_in,
+    input  wire test_mode,
+    output wire rst_n_out,       // asserts with rst_n_in
+    output wire rst_n_edge_out   // asserts at the second or third clk edge after rst_n_out
+);
+
+    // SYNCHRONIZER
+    logic stage_first;
+    logic stage_last;
+
+    always_ff @(posedge clk or negedge rst_n_in) begin
+        if (!rst_n_in) begin
+            stage_first <= 1'b0;
+            stage_last  <= 1'b0;
+        end else begin
+            stage_first <= 1'b1;
+            stage_last  <= stage_first;
+        end
+    end
+
+    // EDGE STAGES
+    // Two stages without a clear follow the synchronizer, so the edge output falls only at a clk
+    // edge. Both outputs are released at the same edge, the second after stage_last rises. Taking
+    // edge_first into that release as well keeps it free of a glitch when the clock starts with
+    // the edge stages at random.
+    logic edge_first;
+    logic edge_last;
+
+    always_ff @(posedge clk) begin
+        edge_first <= stage_last;
+        edge_last  <= edge_first;
+    end
+
+    wire released = stage_last & edge_first & edge_last;
+
+    // Test mode bypasses, on library muxes so that synthesis keeps named cells for the case analysis.
+    sg13g2_mux2_2 u_bypass (
+        .A0 (released),
+        .A1 (rst_n_in),
+        .S  (test_mode),
+        .X  (rst_n_out)
+    );
+
+    sg13g2_mux2_2 u_edge_bypass (
+        .A0 (edge_last),
+        .A1 (rst_n_in),
+        .S  (test_mode),
+        .X  (rst_n_edge_out)
+    );
+
+endmodule
