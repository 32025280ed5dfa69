`timescale 1ns / 1ps

module katydidon_tb;

    import katydidon_tb_pkg::*;

    // PINS
    logic        clk = 1'b0;
    logic        bclk = 1'b0;
    logic        rst_n = 1'b1;
    logic [15:0] in_data = 16'd0;
    logic        in_valid = 1'b0;
    logic        in_start = 1'b0;
    logic        frm_credit = 1'b0;
    logic        grant_credit = 1'b0;
    logic        grant_error = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b0;
    logic        spi_mosi = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    wire         in_credit;
    wire  [15:0] frm_data;
    wire         frm_valid;
    wire         frm_start;
    wire  [9:0]  grant_vc;
    wire         grant_frm;
    wire         grant_valid;
    wire         grant_parity;
    wire         irq;
    wire         spi_miso;
    wire         monitor_0;
    wire         monitor_1;

    katydidon dut (
        .in_data      (in_data),
        .in_valid     (in_valid),
        .in_start     (in_start),
        .in_credit    (in_credit),
        .frm_data     (frm_data),
        .frm_valid    (frm_valid),
        .frm_start    (frm_start),
        .frm_credit   (frm_credit),
        .grant_vc     (grant_vc),
        .grant_frm    (grant_frm),
        .grant_valid  (grant_valid),
        .grant_parity (grant_parity),
        .grant_credit (grant_credit),
        .grant_error  (grant_error),
        .irq          (irq),
        .clk          (clk),
        .bclk         (bclk),
        .rst_n        (rst_n),
        .spi_sclk     (spi_sclk),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .monitor_0    (monitor_0),
        .monitor_1    (monitor_1)
    );

    // CLOCKS
    localparam real BCLK_HALF_NS = 10.0;

    real     clk_period_ns = 9.708;
    real     tick_ns;
    string   test_name;
    random_t traffic_random;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 9.708;
        tick_ns = 4.0 * clk_period_ns;
    end

    // The clocks stop at the end, so the run ends without $finish and its last line is the verdict.
    bit running = 1'b1;

    initial begin
        #(1.0);
        while (running) #(clk_period_ns / 2.0) clk = ~clk;
    end

    // bclk starts a third of a cycle off clk so that their edges drift against each other.
    initial begin
        #(3.3);
        while (running) #(BCLK_HALF_NS) bclk = ~bclk;
    end

    // POWER-UP RESET
    // A simulated flop takes its asynchronous reset only on an edge, so from an unknown start rst_n falls after
    // every reset synchronizer has clocked in the high level. This first pulse also clears the soft reset bits,
    // which could hold a synchronizer low through it, so only the run's own reset reaches every flop, and the
    // assertions wait for that one.
    task automatic power_up_reset();
        $assertoff;
        #(100.0);
        rst_n    = 1'b0;
        spi_cs_n = 1'b1;
        #(200.0);
        rst_n = 1'b1;
        #(100.0);
        fork
            begin
                @(negedge rst_n);
                #(1.0);
                $asserton;
            end
        join_none
    endtask

    // CHECK REPORTING
    int error_count;
    bit rst_n_released = 1'b0;

    function automatic void bench_error(input string message);
        error_count++;
        if (error_count <= 40) $display("ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    task automatic finish_bench();
        $display("checks done at %0.1f us: %0d grants, %0d FRMs, %0d messages, %0d SPI transactions, %0d errors",
                 $realtime / 1000.0, grant_total, frm_received, messages_sent, spi_transactions, error_count);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        running = 1'b0;
    endtask

    // SPI and irq pins at rest
    // A sample in the step in which spi_cs_n moves would race the slave's reset, so it is skipped.
    realtime cs_changed_at;

    always @(negedge bclk) begin
        if (rst_n_released && spi_cs_n && $realtime > cs_changed_at && spi_miso !== 1'b0) bench_error("spi_miso high while spi_cs_n is high");
        if (rst_n_released && (!rst_n || control_value[1]) && !link_settling() && irq !== 1'b0)
            bench_error("irq high while rst_n is low or the port soft reset is held");
        if (rst_n_released && $realtime > 1000.0 &&
            ($isunknown({in_credit, frm_valid, frm_start, grant_valid, grant_frm, grant_parity, irq, spi_miso})))
            bench_error("control output unknown");
    end

    function automatic bit link_settling();
        return link_held && ($realtime - link_held_since < LINK_SETTLE_NS);
    endfunction

    `include "circuits.svh"
    `include "sar.svh"
    `include "spi_master.svh"
    `include "tests.svh"

    // RUN SELECTION
    initial begin
        traffic_random.state = 64'h5eed_0000_0bad_cafe;
        early_tolerance_ns   = 0.0;
        registers_after_reset();
        model_core_reset();
        frm_index = -1;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        $display("run %s, clk period %0.3f ns", test_name, clk_period_ns);
        power_up_reset();
        tick_ns = 4.0 * clk_period_ns;
        early_tolerance_ns = tick_ns + 4.0 * 2.0 * BCLK_HALF_NS;

        case (test_name)
            "workload":          test_workload();
            "rate_extremes":     test_rate_extremes();
            "credit_stall":      test_credit_stall();
            "credit_stall_long": test_credit_stall_long();
            "small_nrm":         test_small_nrm();
            "activation":        test_activation();
            "event_races":       test_event_races();
            "resets":            test_resets();
            "mbist":             test_mbist();
            "mbist_fault":       test_mbist_fault();
            "errors":            test_errors();
            "spi_timing":        test_spi_timing();
            "bn_clear":          test_bn_clear();
            default:             bench_error({"unknown run ", test_name});
        endcase
        finish_bench();
    end

    // WATCHDOG
    initial begin
        real limit_us;
        if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 30000.0;
        #(limit_us * 1000.0);
        if (running) begin
            $display("ERROR watchdog expired at %0.1f us in run %s", limit_us, test_name);
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
