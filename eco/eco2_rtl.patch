--- a/rtl/grant_port.sv
+++ b/rtl/grant_port.sv
@@ -77,12 +77,14 @@
     end
 
     // PORT OUTPUT REGISTERS
-    // The data flops load on a grant and once more after it to return to zero.
+    // The data flops load on a grant and hold it until the next grant (release 1.2). A reset of the
+    // grant link clears them through bclk_rst_n. The branch that loads zero is no longer reached in
+    // functional mode; it stays so that the release's gates serve unchanged (a metal-only change).
     logic output_clk;
 
     clock_gate u_output_gate (
         .clk         (bclk),
-        .enable      (pop | grant_valid),
+        .enable      (pop),
         .test_enable (scan_en),
         .gated_clk   (output_clk)
     );
