--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=mbist",
       "+test=errors",
       "+test=spi_timing",
-      "+test=bn_clear"
+      "+test=bn_clear",
+      "+test=lag_irq"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/katydidon_tb.sv
+++ b/tb/katydidon_tb.sv
@@ -148,6 +148,7 @@
     `include "sar.svh"
     `include "spi_master.svh"
     `include "tests.svh"
+    `include "lag_irq.svh"
 
     // RUN SELECTION
     initial begin
@@ -176,6 +177,7 @@
             "errors":            test_errors();
             "spi_timing":        test_spi_timing();
             "bn_clear":          test_bn_clear();
+            "lag_irq":           test_lag_irq();
             default:             bench_error({"unknown run ", test_name});
         endcase
         finish_bench();
--- /dev/null
+++ b/tb/lag_irq.svh
@@ -0,0 +1,245 @@
+// RUN: LAG IRQ
+localparam int  LAG_CIRCUITS   = 17;
+localparam real LAG_WINDOW_NS  = 20000.0;
+localparam real IRQ_FOLLOW_NS  = 100.0;     // margin after a write returns, for the register and irq delays
+
+int irq_level_expected = -1;                // level irq must hold on every bclk cycle, -1 while it may move
+
+always @(negedge bclk) begin
+    if (irq_level_expected >= 0 && irq !== 1'(irq_level_expected)) begin
+        bench_error($sformatf("irq %b while it must hold at %0d", irq, irq_level_expected));
+        irq_level_expected = -1;
+    end
+end
+
+task automatic irq_settles(input bit level, input string label);
+    #(IRQ_FOLLOW_NS);
+    if (irq !== level) bench_error($sformatf("%s: irq %b, expected %b", label, irq, level));
+    irq_level_expected = int'(level);
+endtask
+
+task automatic write_then_irq(input logic [6:0] address, input logic [15:0] data, input bit level,
+                              input string label);
+    irq_level_expected = -1;
+    spi_write(address, data);
+    irq_settles(level, label);
+endtask
+
+// Every circuit at one cell per tick, so the cells due outrun the decisions.
+task automatic lag_traffic_start();
+    logic [63:0] word = word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_32);
+    for (int circuit = 0; circuit < LAG_CIRCUITS; circuit++) start_circuit(circuit, word, RATE_MAX);
+endtask
+
+// Each limit gets two windows, nested both ways. When the status window lies inside the WHEEL_LAG_MAX
+// window, a set bit needs a maximum above the limit. When the maximum window lies inside the status window,
+// a maximum above the limit needs a set bit.
+task automatic limit_windows(input logic [9:0] limit, inout int over_windows, inout int under_windows);
+    logic [15:0] status;
+    logic [15:0] maximum;
+
+    spi_write(REG_LAG_LIMIT, 16'(limit));
+
+    spi_write(REG_WHEEL_LAG_MAX, 16'd0);
+    spi_write(REG_IRQ_STATUS, 16'h0010);
+    #(LAG_WINDOW_NS);
+    spi_read(REG_IRQ_STATUS, status);
+    spi_read(REG_WHEEL_LAG_MAX, maximum);
+    if (status[4] && maximum[9:0] <= limit)
+        bench_error($sformatf("LAG_LIMIT %0d: IRQ_STATUS[4] set, WHEEL_LAG_MAX %0d around it", limit, maximum[9:0]));
+    if (status !== 16'(status[4]) << 4) bench_error($sformatf("IRQ_STATUS reads %h under lag traffic", status));
+    if (status[4]) over_windows++;
+    else under_windows++;
+    $display("LAG_LIMIT %0d: IRQ_STATUS[4] %0b, WHEEL_LAG_MAX %0d around it", limit, status[4], maximum[9:0]);
+
+    spi_write(REG_IRQ_STATUS, 16'h0010);
+    spi_write(REG_WHEEL_LAG_MAX, 16'd0);
+    #(LAG_WINDOW_NS);
+    spi_read(REG_WHEEL_LAG_MAX, maximum);
+    spi_read(REG_IRQ_STATUS, status);
+    if (maximum[9:0] > limit && !status[4])
+        bench_error($sformatf("LAG_LIMIT %0d: WHEEL_LAG_MAX %0d inside the window, IRQ_STATUS[4] clear", limit,
+                              maximum[9:0]));
+    if (status[4]) over_windows++;
+    else under_windows++;
+    $display("LAG_LIMIT %0d: WHEEL_LAG_MAX %0d inside, IRQ_STATUS[4] %0b", limit, maximum[9:0], status[4]);
+endtask
+
+// The decision waits once the chip has spent its grant credits and filled the grant FIFO, and the wheel
+// time holds, so the lag stays put. DECISIONS and WHEEL_LAG are read on both sides of a WHEEL_LAG_MAX clear.
+task automatic freeze_lag(output logic [9:0] lag);
+    logic [15:0] decisions;
+    logic [15:0] first;
+    logic [15:0] maximum;
+
+    grant_withhold = 1'b1;
+    while (grant_credits_out > 0) @(negedge bclk);
+    #((GRANT_FIFO_DEPTH + 1) * tick_ns + 2000.0);
+    spi_read(REG_DECISIONS, decisions);
+    spi_read(REG_WHEEL_LAG, first);
+    spi_write(REG_WHEEL_LAG_MAX, 16'd0);
+    spi_read(REG_WHEEL_LAG_MAX, maximum);
+    if (maximum !== first)
+        bench_error($sformatf("wheel lag moves under the stall: WHEEL_LAG %0d, then WHEEL_LAG_MAX %0d", first,
+                              maximum));
+    lag = first[9:0];
+    check_lag_held(lag, decisions);
+    $display("wheel lag held at %0d ticks under the stall", lag);
+endtask
+
+task automatic check_lag_held(input logic [9:0] lag, input logic [15:0] decisions);
+    spi_expect(REG_WHEEL_LAG, 16'(lag));
+    spi_expect(REG_DECISIONS, decisions);
+endtask
+
+task automatic thaw_lag();
+    burst_exempt = 10;
+    release_grant_credits();
+endtask
+
+// Limits at and one below a held lag, with the interrupt enabled and masked.
+task automatic check_held_lag(input logic [9:0] lag);
+    logic [15:0] decisions;
+
+    spi_read(REG_DECISIONS, decisions);
+    irq_level_expected = -1;
+    spi_write(REG_LAG_LIMIT, 16'(lag));
+    spi_write(REG_IRQ_ENABLE, 16'h001f);
+    write_then_irq(REG_IRQ_STATUS, 16'h0010, 1'b0, "clear at a limit equal to the held lag");
+    #(LAG_WINDOW_NS);
+    spi_expect(REG_IRQ_STATUS, 16'h0000);
+
+    // one below
+    write_then_irq(REG_LAG_LIMIT, 16'(lag - 10'd1), 1'b1, "limit one below the held lag");
+    spi_expect(REG_IRQ_STATUS, 16'h0010);
+    write_then_irq(REG_IRQ_STATUS, 16'h0010, 1'b1, "clear while the lag stays above the limit");
+    spi_expect(REG_IRQ_STATUS, 16'h0010);
+
+    // enable bit 4 alone decides
+    write_then_irq(REG_IRQ_ENABLE, 16'h000f, 1'b0, "IRQ_ENABLE[4] low");
+    #(LAG_WINDOW_NS);
+    spi_expect(REG_IRQ_STATUS, 16'h0010);
+    write_then_irq(REG_IRQ_ENABLE, 16'h0010, 1'b1, "IRQ_ENABLE[4] alone");
+
+    // the bit holds once set, until a clear finds the lag at the limit
+    write_then_irq(REG_LAG_LIMIT, 16'(lag), 1'b1, "limit raised to the lag with the bit set");
+    spi_expect(REG_IRQ_STATUS, 16'h0010);
+    write_then_irq(REG_IRQ_STATUS, 16'h0010, 1'b0, "clear after the limit was raised");
+    #(LAG_WINDOW_NS);
+    spi_expect(REG_IRQ_STATUS, 16'h0000);
+    check_lag_held(lag, decisions);
+endtask
+
+task automatic test_lag_irq();
+    logic [15:0] maximum;
+    logic [9:0]  lag;
+    logic [9:0]  traffic_max;
+    int          over_windows = 0;
+    int          under_windows = 0;
+
+    arm_watchdog(3000.0);
+    chip_reset();
+    wait_link_up();
+    frm_auto_brm_every = 1;
+    spi_expect(REG_LAG_LIMIT, 16'h03ff);
+    spi_expect(REG_IRQ_ENABLE, 16'h0000);
+    spi_expect(REG_IRQ_STATUS, 16'h0000);
+
+    // the reset limit under an overbooked wheel
+    write_then_irq(REG_IRQ_ENABLE, 16'h001f, 1'b0, "every interrupt enabled");
+    lag_traffic_start();
+    #(40000.0);
+    spi_write(REG_WHEEL_LAG_MAX, 16'd0);
+    #(100000.0);
+    spi_read(REG_WHEEL_LAG_MAX, maximum);
+    traffic_max = maximum[9:0];
+    $display("WHEEL_LAG_MAX %0d ticks with %0d circuits at one cell per tick", traffic_max, LAG_CIRCUITS);
+    if (traffic_max < 10'd2) bench_error($sformatf("WHEEL_LAG_MAX %0d on an overbooked wheel", traffic_max));
+    spi_expect(REG_IRQ_STATUS, 16'h0000);
+    spi_expect(REG_LAG_LIMIT, 16'h03ff);
+
+    // limits written in mid-traffic, with bit 4 masked
+    write_then_irq(REG_IRQ_ENABLE, 16'h000f, 1'b0, "bit 4 masked under lag traffic");
+    limit_windows(10'd0, over_windows, under_windows);
+    limit_windows(traffic_max >> 1, over_windows, under_windows);
+    limit_windows(traffic_max - 10'd1, over_windows, under_windows);
+    limit_windows(traffic_max, over_windows, under_windows);
+    limit_windows(traffic_max + 10'd1, over_windows, under_windows);
+    limit_windows(10'h3fe, over_windows, under_windows);
+    if (over_windows == 0 || under_windows == 0)
+        bench_error($sformatf("lag windows all one way: %0d over the limit, %0d not", over_windows, under_windows));
+
+    // a raised limit stops the sets, a lowered one brings them back, and bit 4 drives irq
+    spi_write(REG_LAG_LIMIT, 16'h03ff);
+    spi_write(REG_IRQ_STATUS, 16'h0010);
+    write_then_irq(REG_IRQ_ENABLE, 16'h001f, 1'b0, "reset limit written back");
+    #(LAG_WINDOW_NS);
+    spi_expect(REG_IRQ_STATUS, 16'h0000);
+    write_then_irq(REG_LAG_LIMIT, 16'h0000, 1'b1, "LAG_LIMIT 0 under lag traffic");
+    spi_expect(REG_IRQ_STATUS, 16'h0010);
+    irq_level_expected = -1;
+
+    // exact limits at a held lag
+    freeze_lag(lag);
+    if (lag == 10'd0) begin
+        thaw_lag();
+        #(5000.0);
+        freeze_lag(lag);
+    end
+    if (lag == 10'd0) bench_error("no lag left to hold under the stall");
+    else check_held_lag(lag);
+
+    // port soft reset with the bit set
+    // The bit and its enable are kept, so irq comes back once the links are up, whatever the lag is by then.
+    write_then_irq(REG_LAG_LIMIT, 16'(lag - 10'd1), 1'b1, "limit one below before the port soft reset");
+    irq_level_expected = -1;
+    spi_write(REG_CONTROL, 16'h0002);
+    spi_expect(REG_IRQ_STATUS, 16'h0010);
+    spi_expect(REG_LAG_LIMIT, 16'(lag - 10'd1));
+    spi_expect(REG_IRQ_ENABLE, 16'h0010);
+    spi_write(REG_CONTROL, 16'h0000);
+    wait_link_up(2000.0);
+    irq_settles(1'b1, "port soft reset released with the bit set");
+    thaw_lag();
+
+    // core soft reset: the bit, the enable and the limit stay, and the emptied wheel sets nothing
+    irq_level_expected = -1;
+    spi_write(REG_CONTROL, 16'h0001);
+    spi_expect(REG_IRQ_STATUS, 16'h0010);
+    if (irq !== 1'b1) bench_error("irq low under the core soft reset with bit 4 set and enabled");
+    spi_write(REG_CONTROL, 16'h0000);
+    wait_link_up();
+    irq_settles(1'b1, "core soft reset released with the bit set");
+    spi_expect(REG_LAG_LIMIT, 16'(lag - 10'd1));
+    spi_expect(REG_IRQ_ENABLE, 16'h0010);
+    spi_expect(REG_WHEEL_LAG, 16'h0000);
+    write_then_irq(REG_IRQ_STATUS, 16'h0010, 1'b0, "clear on an empty wheel");
+    #(LAG_WINDOW_NS);
+    spi_expect(REG_IRQ_STATUS, 16'h0000);
+
+    // half the circuits again, then a second held lag
+    irq_level_expected = -1;
+    spi_write(REG_LAG_LIMIT, 16'h03ff);
+    restart_circuits(0, LAG_CIRCUITS / 2 - 1);
+    #(40000.0);
+    freeze_lag(lag);
+    if (lag != 10'd0) check_held_lag(lag);
+    thaw_lag();
+    irq_level_expected = -1;
+    spi_write(REG_LAG_LIMIT, 16'h03ff);
+    quiesce_and_balance();
+
+    // rst_n alone resets the limit
+    spi_write(REG_LAG_LIMIT, 16'h5555);
+    spi_expect(REG_LAG_LIMIT, 16'h0155);
+    spi_write(REG_CONTROL, 16'h0003);
+    spi_expect(REG_LAG_LIMIT, 16'h0155);
+    spi_write(REG_CONTROL, 16'h0000);
+    wait_link_up();
+    spi_expect(REG_LAG_LIMIT, 16'h0155);
+    chip_reset();
+    wait_link_up();
+    spi_expect(REG_LAG_LIMIT, 16'h03ff);
+    spi_expect(REG_IRQ_ENABLE, 16'h0000);
+    spi_expect(REG_IRQ_STATUS, 16'h0000);
+endtask
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -5,7 +5,7 @@
 build=${TB_BUILD:-$root/build/tb}
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 runs=(workload rate_extremes credit_stall small_nrm activation event_races resets mbist errors spi_timing
-      bn_clear)
+      bn_clear lag_irq)
 period_ns=9.708
 
 models=(
--- a/tb/spi_master.svh
+++ b/tb/spi_master.svh
@@ -15,6 +15,7 @@
 localparam logic [6:0] REG_DECISIONS     = 7'h13;
 localparam logic [6:0] REG_WHEEL_LAG     = 7'h14;
 localparam logic [6:0] REG_WHEEL_LAG_MAX = 7'h15;
+localparam logic [6:0] REG_LAG_LIMIT     = 7'h16;
 localparam logic [6:0] REG_MBIST_CONTROL = 7'h18;
 localparam logic [6:0] REG_MBIST_RESULT  = 7'h19;
 localparam logic [6:0] REG_MBIST_FAIL0   = 7'h1a;
@@ -27,14 +28,14 @@
 logic [1:0]  control_value;
 bit          control_pending;               // a CONTROL write is in flight
 logic [1:0]  control_next;
-logic [3:0]  irq_enable_value;
+logic [4:0]  irq_enable_value;
 logic [9:0]  param_circuit_value;
 logic [15:0] param_data_value[4];
 int          spi_transactions;
 
 function automatic void registers_after_reset();
     control_value       = 2'd0;
-    irq_enable_value    = 4'd0;
+    irq_enable_value    = 5'd0;
     crm_limit_value     = 32;
     cdf_value           = 4'd11;
     param_circuit_value = 10'd0;
@@ -107,7 +108,7 @@
 
     // bench side of the write
     case (address)
-        REG_IRQ_ENABLE:    irq_enable_value = data[3:0];
+        REG_IRQ_ENABLE:    irq_enable_value = data[4:0];
         REG_CRM:           crm_limit_value = data[7:0];
         REG_CDF:           cdf_value = data[3:0];
         REG_PARAM_CIRCUIT: param_circuit_value = data[9:0];
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -167,6 +167,7 @@
     if (lag[9:0] > 10'd256) bench_error($sformatf("WHEEL_LAG_MAX %0d beyond the 256-tick lead of the wheel time",
                                                   lag[9:0]));
     if (lag[9:0] == 10'd0) bench_error("WHEEL_LAG_MAX reads 0 after a window with 88% of the decisions in use");
+    spi_expect(REG_IRQ_STATUS, 16'h0000);
 
     for (int circuit = 0; circuit < CIRCUITS; circuit++) begin
         expected   = window_ns / spacing_ns(circuit_target[circuit]);
@@ -1055,7 +1056,7 @@
     chip_reset();
     wait_link_up();
     spi_write(REG_CRM, 16'd255);
-    spi_write(REG_IRQ_ENABLE, 16'h000f);
+    spi_write(REG_IRQ_ENABLE, 16'h001f);
     param_write(0, word);
     send_event(10'd0, 1'b1);
     check_intervals(0, 4, rate_from_cells(1.0e6), "before errors");
@@ -1112,7 +1113,7 @@
     spi_write(REG_IRQ_ENABLE, 16'h0001);
     #(200.0);
     if (irq !== 1'b0) bench_error("irq high with only disabled bits set");
-    spi_write(REG_IRQ_ENABLE, 16'h000f);
+    spi_write(REG_IRQ_ENABLE, 16'h001f);
     spi_write(REG_IRQ_STATUS, 16'h0006);
     #(200.0);
     if (irq !== 1'b0) bench_error("irq high after every bit was cleared");
@@ -1136,9 +1137,9 @@
 
 task automatic check_register_image(input string label);
     logic [15:0] data;
-    logic [6:0]  addresses[9] = '{REG_CONTROL, REG_IRQ_ENABLE, REG_CRM, REG_CDF, REG_PARAM_CIRCUIT, REG_PARAM_DATA0,
-                                  REG_PARAM_DATA0 + 7'd1, REG_PARAM_DATA0 + 7'd2, REG_PARAM_DATA0 + 7'd3};
-    for (int index = 0; index < 9; index++) begin
+    logic [6:0]  addresses[10] = '{REG_CONTROL, REG_IRQ_ENABLE, REG_CRM, REG_CDF, REG_PARAM_CIRCUIT, REG_PARAM_DATA0,
+                                   REG_PARAM_DATA0 + 7'd1, REG_PARAM_DATA0 + 7'd2, REG_PARAM_DATA0 + 7'd3, REG_LAG_LIMIT};
+    for (int index = 0; index < 10; index++) begin
         spi_read(addresses[index], data);
         if (data !== register_expected[addresses[index]])
             bench_error($sformatf("%s: register %h reads %h, expected %h", label, addresses[index], data,
@@ -1148,10 +1149,11 @@
 
 task automatic test_spi_timing();
     logic [15:0] data;
-    logic [6:0]  writable[8] = '{REG_IRQ_ENABLE, REG_CRM, REG_CDF, REG_PARAM_CIRCUIT, REG_PARAM_DATA0,
-                                 REG_PARAM_DATA0 + 7'd1, REG_PARAM_DATA0 + 7'd2, REG_PARAM_DATA0 + 7'd3};
-    logic [15:0] masks[8]    = '{16'h000f, 16'h00ff, 16'h000f, 16'h03ff, 16'hffff, 16'hffff, 16'hffff, 16'hffff};
-    logic [6:0]  unlisted[8] = '{7'h07, 7'h0e, 7'h0f, 7'h16, 7'h17, 7'h20, 7'h40, 7'h7f};
+    logic [6:0]  writable[9] = '{REG_IRQ_ENABLE, REG_CRM, REG_CDF, REG_PARAM_CIRCUIT, REG_PARAM_DATA0,
+                                 REG_PARAM_DATA0 + 7'd1, REG_PARAM_DATA0 + 7'd2, REG_PARAM_DATA0 + 7'd3, REG_LAG_LIMIT};
+    logic [15:0] masks[9]    = '{16'h001f, 16'h00ff, 16'h000f, 16'h03ff, 16'hffff, 16'hffff, 16'hffff, 16'hffff,
+                                 16'h03ff};
+    logic [6:0]  unlisted[8] = '{7'h07, 7'h0e, 7'h0f, 7'h17, 7'h20, 7'h21, 7'h40, 7'h7f};
     logic [63:0] words[4];
 
     arm_watchdog(2000.0);
@@ -1172,16 +1174,17 @@
     for (int index = 0; index < 32; index++) register_expected[index] = 16'h0000;
     register_expected[REG_CRM] = 16'h0020;
     register_expected[REG_CDF] = 16'h000b;
+    register_expected[REG_LAG_LIMIT] = 16'h03ff;
     check_register_image("after rst_n");
 
     // every writable register once, with spi_cs_n raised at its least hold
-    for (int index = 0; index < 8; index++) begin
+    for (int index = 0; index < 9; index++) begin
         data = 16'h5a5a ^ 16'(index * 16'h1111);
         spi_write(writable[index], data, CS_HOLD_NS);
         register_expected[writable[index]] = data & masks[index];
         check_register_image($sformatf("after writing %h", writable[index]));
     end
-    for (int index = 0; index < 8; index++) begin
+    for (int index = 0; index < 9; index++) begin
         spi_write(writable[index], 16'hffff, CS_HOLD_NS);
         register_expected[writable[index]] = masks[index];
         check_register_image($sformatf("after writing ones to %h", writable[index]));
