--- /dev/null
+++ b/tb/grant_hold.svh
@@ -0,0 +1,147 @@
+// GRANT OUTPUTS BETWEEN GRANTS (release 1.2)
+// While grant_valid is low, grant_vc, grant_frm and grant_parity hold the values of the last grant. After any
+// reset of the grant link (rst_n, the core soft reset or the port soft reset) they are zero until the first grant.
+// Odd parity gives every grant at least one bit set, so a held grant never looks like a reset.
+//
+// The bench knows of a link reset only from its own drive: rst_n falling, or the SPI write that sets a soft
+// reset bit, which sar_link_reset marks. A written reset acts within 6 clk cycles of the write's last rising
+// edge, and the bench allows it LINK_SETTLE_NS, as it does for the other port outputs. In that window the
+// outputs may still show the last grant (or a grant that leaves before the reset acts), or zero, and once they
+// read zero they stay zero. From the end of the window on, through the rest of the reset and after the link is
+// up again, they must read zero until the first grant. At any other time they must read the last grant, and
+// never change without grant_valid.
+localparam int    GRANT_RESET_KINDS = 3;                // bit 0 rst_n, bit 1 core soft reset, bit 2 port soft reset
+localparam string GRANT_RESET_NAMES[GRANT_RESET_KINDS] = '{"rst_n", "core soft reset", "port soft reset"};
+localparam int    GRANT_GAP_BINS = 4;
+localparam string GRANT_GAP_NAMES[GRANT_GAP_BINS] = '{"none (back to back)", "one cycle", "2 to 9 cycles",
+                                                       "10 cycles or more"};
+
+logic [11:0]                grant_held = '0;               // {grant_vc, grant_frm, grant_parity} of the last grant
+bit                         grant_reset_pending = 1'b1;    // a link reset since the last grant on a link that was up
+bit                         grant_reset_zeroed = 1'b0;     // the outputs have read zero since that reset
+bit                         grant_reset_after_grant = 1'b0;  // a grant came before it, so it fell between grants
+bit [GRANT_RESET_KINDS-1:0] grant_reset_kinds = '0;        // the resets since the last grant
+bit [GRANT_RESET_KINDS-1:0] grant_reset_zero_seen = '0;    // those after which the outputs have read zero
+int                         grant_low_cycles = -1;         // bclk cycles without grant_valid since the last grant
+
+// coverage of the hold, printed at the end of every run
+int grant_gaps[GRANT_GAP_BINS]           = '{default: 0};  // gaps between consecutive grants with no reset between
+int grant_same_circuit[2]                = '{default: 0};  // consecutive grants to one circuit: [0] back to back,
+                                                           // [1] with a gap
+int grant_same_outputs                   = 0;              // of those with a gap, the outputs the same in both
+int grant_hold_cycles                    = 0;              // cycles that held a grant
+int grant_zero_cycles                    = 0;              // cycles that read zero after a reset
+int grant_reset_zero[GRANT_RESET_KINDS]  = '{default: 0};  // resets between grants, the outputs read zero after them
+int grant_reset_first[GRANT_RESET_KINDS] = '{default: 0};  // first grants after such resets
+
+function automatic logic [11:0] grant_outputs();
+    return {grant_vc, grant_frm, grant_parity};
+endfunction
+
+function automatic string grant_text(input logic [11:0] outputs);
+    return $sformatf("vc %0d frm %b parity %b", outputs[11:2], outputs[1], outputs[0]);
+endfunction
+
+// From sar_link_reset, once rst_n has fallen or the CONTROL image holds the bits that a write sets.
+function automatic void grant_hold_link_reset();
+    if (!grant_reset_pending) begin
+        grant_reset_after_grant = 1'b1;
+        grant_reset_zeroed      = 1'b0;
+        grant_reset_kinds       = '0;
+        grant_reset_zero_seen   = '0;
+    end
+    grant_reset_pending = 1'b1;
+    grant_reset_kinds  |= {control_value[1], control_value[0], !rst_n};
+    grant_low_cycles    = -1;
+endfunction
+
+// A bclk cycle with grant_valid high. link_up is low for a grant that leaves while a reset has yet to act.
+function automatic void grant_hold_take(input bit link_up);
+    logic [11:0] outputs = grant_outputs();
+    int          gap = grant_low_cycles;
+
+    if (!link_up) begin
+        grant_held              = outputs;
+        grant_reset_zeroed      = 1'b0;
+        grant_reset_after_grant = 1'b1;
+        return;
+    end
+    if (grant_reset_pending) begin
+        if (grant_reset_zeroed && grant_reset_after_grant)
+            for (int kind = 0; kind < GRANT_RESET_KINDS; kind++)
+                if (grant_reset_kinds[kind]) grant_reset_first[kind]++;
+        grant_reset_pending     = 1'b0;
+        grant_reset_zeroed      = 1'b0;
+        grant_reset_after_grant = 1'b0;
+        grant_reset_kinds       = '0;
+        grant_reset_zero_seen   = '0;
+    end else if (gap >= 0) begin
+        grant_gaps[(gap == 0) ? 0 : (gap == 1) ? 1 : (gap < 10) ? 2 : 3]++;
+        if (outputs[11:2] === grant_held[11:2]) begin
+            grant_same_circuit[(gap == 0) ? 0 : 1]++;
+            if (gap > 0 && outputs === grant_held) grant_same_outputs++;
+        end
+    end
+    grant_held       = outputs;
+    grant_low_cycles = 0;
+endfunction
+
+// A bclk cycle with grant_valid low. settling is high while a reset that the bench started may not have acted.
+function automatic void grant_hold_check(input bit settling);
+    logic [11:0] outputs = grant_outputs();
+
+    if (grant_low_cycles >= 0) grant_low_cycles++;
+    if (!grant_reset_pending) begin
+        if (outputs !== grant_held)
+            bench_error($sformatf("grant outputs changed without grant_valid: %s, the last grant was %s",
+                                  grant_text(outputs), grant_text(grant_held)));
+        else grant_hold_cycles++;
+        return;
+    end
+    if (settling && !grant_reset_zeroed && outputs === grant_held) return;
+    if (outputs !== 12'd0) begin
+        if (settling && !grant_reset_zeroed)
+            bench_error($sformatf("grant outputs %s while a reset of the grant link acts: not the last grant (%s), not zero",
+                                  grant_text(outputs), grant_text(grant_held)));
+        else if (grant_reset_zeroed)
+            bench_error($sformatf("grant outputs %s without a grant, after they read zero since a link reset",
+                                  grant_text(outputs)));
+        else
+            bench_error($sformatf("grant outputs %s not zero %0.0f ns after a reset of the grant link (last grant %s)",
+                                  grant_text(outputs), LINK_SETTLE_NS, grant_text(grant_held)));
+        return;
+    end
+    grant_zero_cycles++;
+    grant_reset_zeroed = 1'b1;
+    if (grant_reset_after_grant)
+        for (int kind = 0; kind < GRANT_RESET_KINDS; kind++)
+            if (grant_reset_kinds[kind] && !grant_reset_zero_seen[kind]) grant_reset_zero[kind]++;
+    grant_reset_zero_seen = grant_reset_kinds;
+endfunction
+
+function automatic void grant_hold_report();
+    $display("grant outputs between grants: %0d cycles held a grant, %0d read zero after a reset",
+             grant_hold_cycles, grant_zero_cycles);
+    for (int bin = 0; bin < GRANT_GAP_BINS; bin++)
+        $display("  gaps between grants, %s: %0d", GRANT_GAP_NAMES[bin], grant_gaps[bin]);
+    $display("  consecutive grants to one circuit: %0d back to back, %0d with a gap (%0d with the same outputs)",
+             grant_same_circuit[0], grant_same_circuit[1], grant_same_outputs);
+    for (int kind = 0; kind < GRANT_RESET_KINDS; kind++)
+        $display("  %s between grants: %0d with zero outputs after it, %0d first grants after it",
+                 GRANT_RESET_NAMES[kind], grant_reset_zero[kind], grant_reset_first[kind]);
+endfunction
+
+// A run that must have reached every case of the hold fails on each one it missed.
+function automatic void grant_hold_require(input string label);
+    if (grant_gaps[1] == 0) bench_error({label, ": no gap of one bclk cycle between grants"});
+    if (grant_gaps[2] == 0) bench_error({label, ": no gap of several (2 to 9) bclk cycles between grants"});
+    if (grant_same_circuit[0] == 0) bench_error({label, ": no two grants back to back to one circuit"});
+    if (grant_same_circuit[1] == 0) bench_error({label, ": no two consecutive grants with a gap to one circuit"});
+    if (grant_same_outputs == 0) bench_error({label, ": no two consecutive grants with the same outputs and a gap"});
+    for (int kind = 0; kind < GRANT_RESET_KINDS; kind++) begin
+        if (grant_reset_zero[kind] == 0)
+            bench_error({label, ": no ", GRANT_RESET_NAMES[kind], " between grants with the outputs seen at zero"});
+        if (grant_reset_first[kind] == 0)
+            bench_error({label, ": no first grant after a ", GRANT_RESET_NAMES[kind], " between grants"});
+    end
+endfunction
--- a/tb/katydidon_tb.sv
+++ b/tb/katydidon_tb.sv
@@ -122,6 +122,7 @@
     task automatic finish_bench();
         $display("checks done at %0.1f us: %0d grants, %0d FRMs, %0d messages, %0d SPI transactions, %0d errors",
                  $realtime / 1000.0, grant_total, frm_received, messages_sent, spi_transactions, error_count);
+        grant_hold_report();
         if (error_count == 0) $display("BENCH PASS");
         else $display("BENCH FAIL");
         running = 1'b0;
@@ -149,6 +150,7 @@
     `include "spi_master.svh"
     `include "tests.svh"
     `include "lag_irq.svh"
+    `include "grant_hold.svh"
 
     // RUN SELECTION
     initial begin
--- a/tb/lag_irq.svh
+++ b/tb/lag_irq.svh
@@ -4,6 +4,7 @@
 localparam real IRQ_FOLLOW_NS  = 100.0;     // margin after a write returns, for the register and irq delays
 
 int irq_level_expected = -1;                // level irq must hold on every bclk cycle, -1 while it may move
+int clears_above_limit_done = 0;            // IRQ_STATUS[4] clears with the lag held above the limit
 
 always @(negedge bclk) begin
     if (irq_level_expected >= 0 && irq !== 1'(irq_level_expected)) begin
@@ -97,6 +98,27 @@
     release_grant_credits();
 endtask
 
+// The bit is set in every clk cycle in which the lag is above the limit, and a clear that meets the set leaves
+// it set, so a clear is followed by a set in the next cycle and irq (enabled) holds high on every bclk cycle
+// through the clears, not only at the next read. A bit that dropped for one clk cycle would reach irq whenever
+// a bclk edge fell in that cycle, so the clears step their phase across a bclk period.
+localparam int  LAG_CLEARS        = 16;
+localparam real LAG_CLEAR_STEP_NS = 1.3;
+
+task automatic clears_above_limit(input int clears);
+    logic [15:0] status;
+
+    for (int index = 0; index < clears; index++) begin
+        irq_level_expected = 1;
+        #(LAG_CLEAR_STEP_NS * real'(index));
+        spi_write(REG_IRQ_STATUS, 16'h0010);
+        spi_read(REG_IRQ_STATUS, status);
+        if (status !== 16'h0010)
+            bench_error($sformatf("IRQ_STATUS reads %h after clear %0d with the lag above the limit", status, index));
+        clears_above_limit_done++;
+    end
+endtask
+
 // Limits at and one below a held lag, with the interrupt enabled and masked.
 task automatic check_held_lag(input logic [9:0] lag);
     logic [15:0] decisions;
@@ -114,6 +136,7 @@
     spi_expect(REG_IRQ_STATUS, 16'h0010);
     write_then_irq(REG_IRQ_STATUS, 16'h0010, 1'b1, "clear while the lag stays above the limit");
     spi_expect(REG_IRQ_STATUS, 16'h0010);
+    clears_above_limit(LAG_CLEARS);
 
     // enable bit 4 alone decides
     write_then_irq(REG_IRQ_ENABLE, 16'h000f, 1'b0, "IRQ_ENABLE[4] low");
@@ -137,7 +160,7 @@
     int          over_windows = 0;
     int          under_windows = 0;
 
-    arm_watchdog(3000.0);
+    arm_watchdog(6000.0);
     chip_reset();
     wait_link_up();
     frm_auto_brm_every = 1;
@@ -229,6 +252,13 @@
     spi_write(REG_LAG_LIMIT, 16'h03ff);
     quiesce_and_balance();
 
+    // the lag at its ceiling
+    lag_ceiling();
+    $display("IRQ_STATUS[4] cleared %0d times with the lag held above the limit, irq high throughout",
+             clears_above_limit_done);
+    if (clears_above_limit_done < 3 * LAG_CLEARS)
+        bench_error($sformatf("only %0d clears with the lag held above the limit", clears_above_limit_done));
+
     // rst_n alone resets the limit
     spi_write(REG_LAG_LIMIT, 16'h5555);
     spi_expect(REG_LAG_LIMIT, 16'h0155);
@@ -243,3 +273,66 @@
     spi_expect(REG_IRQ_ENABLE, 16'h0000);
     spi_expect(REG_IRQ_STATUS, 16'h0000);
 endtask
+
+// THE LAG AT ITS CEILING
+// The wheel time holds while it is 256 ticks ahead of the pointer (design plan, section Scheduler), so WHEEL_LAG
+// never passes 256 and its saturation at 0x3FF cannot be reached from the pins. With far more circuits at one
+// cell per tick than the lead, the pointer falls the whole lead behind: WHEEL_LAG_MAX reads 256, a limit of 255
+// sets the bit and a limit of 256 does not. A credit stall then holds the lag where the last decision left it,
+// one below the ceiling or at it, for the exact limits.
+localparam int LAG_CEILING_CIRCUITS = 320;
+localparam int LAG_CEILING          = 256;
+
+task automatic ceiling_window(input logic [9:0] limit, input bit expect_set);
+    logic [15:0] status;
+    logic [15:0] maximum;
+
+    spi_write(REG_LAG_LIMIT, 16'(limit));
+    spi_write(REG_WHEEL_LAG_MAX, 16'd0);
+    spi_write(REG_IRQ_STATUS, 16'h0010);
+    #(LAG_WINDOW_NS);
+    spi_read(REG_IRQ_STATUS, status);
+    spi_read(REG_WHEEL_LAG_MAX, maximum);
+    $display("LAG_LIMIT %0d at the ceiling: IRQ_STATUS[4] %0b, WHEEL_LAG_MAX %0d", limit, status[4], maximum);
+    if (status !== 16'(expect_set) << 4 || maximum !== 16'(LAG_CEILING))
+        bench_error($sformatf("LAG_LIMIT %0d at the ceiling: IRQ_STATUS %h and WHEEL_LAG_MAX %0d, expected %h and %0d",
+                              limit, status, maximum, 16'(expect_set) << 4, LAG_CEILING));
+endtask
+
+task automatic lag_ceiling();
+    logic [63:0] word = word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_32);
+    logic [15:0] data;
+    logic [9:0]  lag;
+    realtime     limit;
+
+    irq_level_expected = -1;
+    spi_write(REG_LAG_LIMIT, 16'h03ff);
+    spi_write(REG_IRQ_STATUS, 16'h0010);
+    for (int circuit = 0; circuit < LAG_CEILING_CIRCUITS; circuit++)
+        if (!param_known[circuit] || param_table[circuit] !== word) param_write(circuit, word);
+    for (int circuit = 0; circuit < LAG_CEILING_CIRCUITS; circuit++) begin
+        circuit_target[circuit] = RATE_MAX;
+        send_event(10'(circuit), 1'b1);
+    end
+    limit = $realtime + 200000.0;
+    do spi_read(REG_WHEEL_LAG, data); while (data < 16'(LAG_CEILING) && $realtime < limit);
+    $display("WHEEL_LAG %0d ticks with %0d circuits at one cell per tick", data, LAG_CEILING_CIRCUITS);
+    if (data !== 16'(LAG_CEILING))
+        bench_error($sformatf("WHEEL_LAG %0d with %0d circuits at one cell per tick, the lead is %0d", data,
+                              LAG_CEILING_CIRCUITS, LAG_CEILING));
+
+    // the moving lag reaches the ceiling and never passes it
+    ceiling_window(10'(LAG_CEILING - 1), 1'b1);
+    ceiling_window(10'(LAG_CEILING), 1'b0);
+    spi_write(REG_LAG_LIMIT, 16'h03ff);
+
+    // exact limits at a lag held at the ceiling or one below it
+    freeze_lag(lag);
+    if (lag < 10'(LAG_CEILING - 1) || lag > 10'(LAG_CEILING))
+        bench_error($sformatf("lag held at %0d, not within a tick of the ceiling", lag));
+    check_held_lag(lag);
+    thaw_lag();
+    irq_level_expected = -1;
+    spi_write(REG_LAG_LIMIT, 16'h03ff);
+    quiesce_and_balance();
+endtask
--- a/tb/sar.svh
+++ b/tb/sar.svh
@@ -21,7 +21,8 @@
 int          withheld_grants;
 realtime     core_released_at = -1.0e9;
 
-// A reset that a write asserts takes effect a few cycles after the write, so outputs are ignored that long.
+// A reset that a write asserts takes effect a few cycles after the write, so transfers are not checked that long
+// and the grant outputs may still hold the last grant (grant_hold.svh).
 localparam real LINK_SETTLE_NS = 200.0;
 localparam int  GRANT_FIFO_DEPTH = 8;
 
@@ -70,6 +71,7 @@
     withheld_grants       = 0;
     frm_index             = -1;
     frm_unmatched_allowed = 4;
+    grant_hold_link_reset();
 
     // drop the rest of a message in flight
     while (tx_data.size() > 0 && !tx_start[0]) begin
@@ -134,6 +136,8 @@
         if (!settling && (in_credit || grant_valid || frm_valid))
             bench_error($sformatf("transfer while the links are in reset: in_credit %0b grant_valid %0b frm_valid %0b",
                                   in_credit, grant_valid, frm_valid));
+        if (grant_valid) grant_hold_take(1'b0);
+        else grant_hold_check(settling);
         return;
     end
 
@@ -161,8 +165,9 @@
         if (!grant_withhold) grant_return_due.push_back(bclk_cycle + grant_return_delay);
         else withheld_grants++;
         grant_seen(grant_vc, grant_frm);
-    end else if (grant_vc !== 10'd0 || grant_frm !== 1'b0 || grant_parity !== 1'b0) begin
-        bench_error($sformatf("grant outputs not zero without grant_valid: %b %b %b", grant_vc, grant_frm, grant_parity));
+        grant_hold_take(1'b1);
+    end else begin
+        grant_hold_check(1'b0);
     end
 
     // FRM port
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -907,6 +907,29 @@
         wait_inbound_idle();
     end
     quiesce_and_balance();
+
+    // grant outputs between grants (release 1.2): every reset above fell between grants
+    grant_hold_burst();
+    grant_hold_require("resets");
+endtask
+
+// One circuit at one cell per tick alone, so its grants follow each other with a gap of about one bclk cycle,
+// then a grant credit stall, after which the full grant FIFO leaves back to back to that circuit.
+task automatic grant_hold_burst();
+    logic [63:0] word = word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_32);
+    int          circuit = RESET_CIRCUITS;
+    int          start;
+
+    start_circuit(circuit, word, RATE_MAX);
+    wait_grants(circuit, 100, 20000.0);
+    grant_withhold = 1'b1;
+    while (grant_credits_out > 0) @(negedge bclk);
+    #((GRANT_FIFO_DEPTH + 1) * tick_ns + 2000.0);
+    start = grant_count[circuit];
+    burst_exempt = 10;
+    release_grant_credits();
+    wait_grants(circuit, start + GRANT_FIFO_DEPTH + 1, 20000.0);
+    quiesce_and_balance();
 endtask
 
 // RUN: MBIST
