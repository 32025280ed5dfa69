// COMMON STEPS
localparam logic [2:0] NRM_2 = 3'd0, NRM_8 = 3'd2, NRM_32 = 3'd4;
localparam string MACRO_NAMES[6] = '{"u_param_ram", "u_link_ram", "u_rate_ram", "u_spacing_ram", "u_arrival_ram",
                                     "u_slot_ram"};

real     release_extra_ns;
int      frm_ccr_count[CIRCUITS];

task automatic arm_watchdog(input real limit_us);
    fork
        begin
            #(limit_us * 1000.0);
            if (running) begin
                $display("ERROR run %s still going after %0.0f us", test_name, limit_us);
                $display("BENCH FAIL");
                $finish;
            end
        end
    join_none
endtask

task automatic chip_reset(input real low_ns = 200.0);
    rst_n = 1'b0;
    sar_link_reset();
    model_core_reset();
    registers_after_reset();
    #(low_ns);
    rst_n = 1'b1;
    rst_n_released = 1'b1;
    sar_link_release(10500.0);
endtask

task automatic wait_ns(input real delay);
    #(delay);
endtask

// The SAR has its credits back once it has sent its own.
task automatic wait_link_up(input real timeout_ns = 12000.0);
    realtime limit = $realtime + timeout_ns;
    while ((link_held || waiting_first_credit || grant_credits_to_send > 0 || frm_credits_to_send > 0) &&
           $realtime < limit)
        @(negedge bclk);
    if (link_held || waiting_first_credit) bench_error("links did not come up after the reset");
endtask

task automatic wait_inbound_idle(input real timeout_ns = 20000.0);
    realtime limit = $realtime + timeout_ns;
    while ((tx_data.size() > 0 || inbound_credits < 8) && $realtime < limit) @(negedge bclk);
    if (tx_data.size() > 0 || inbound_credits != 8)
        bench_error($sformatf("inbound credits not whole: %0d held, %0d words queued", inbound_credits, tx_data.size()));
endtask

task automatic wait_grants(input int circuit, input int count, input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while (grant_count[circuit] < count && $realtime < limit) @(negedge bclk);
    if (grant_count[circuit] < count)
        bench_error($sformatf("circuit %0d has %0d grants, expected %0d by now", circuit, grant_count[circuit], count));
endtask

// Idle every circuit and let the FRM port drain, then every FRM grant must have had its FRM.
task automatic quiesce_and_balance(input real drain_ns = 40000.0);
    realtime limit;
    for (int circuit = 0; circuit < CIRCUITS; circuit++)
        if (bench_active[circuit]) send_event(10'(circuit), 1'b0);
    limit = $realtime + drain_ns;
    while ($realtime < limit) begin
        @(negedge bclk);
        if ($realtime - grant_last_time > 12000.0 && tx_data.size() == 0 && frm_index < 0 &&
            $realtime - frm_last_time > 4000.0) break;
    end
    #(4000.0);
    for (int circuit = 0; circuit < CIRCUITS; circuit++)
        if (frm_pending[circuit] != 0)
            bench_error($sformatf("circuit %0d: %0d FRM grants without an FRM", circuit, frm_pending[circuit]));
endtask

function automatic logic [63:0] word_for(input logic [15:0] pcr, input logic [15:0] mcr, input logic [15:0] icr,
                                         input logic [3:0] rif, input logic [3:0] rdf, input logic [2:0] nrm_code);
    return param_word(pcr, mcr, icr, rif, rdf, nrm_code);
endfunction

// Load a circuit and start it at its target: the BRM goes first, so INIT takes the lower of it and ICR.
task automatic start_circuit(input int circuit, input logic [63:0] word, input logic [15:0] target);
    if (!param_known[circuit] || param_table[circuit] !== word) param_write(circuit, word);
    circuit_target[circuit] = target;
    send_brm(10'(circuit), 1'b0, 1'b0, 1'b0, target);
    send_event(10'(circuit), 1'b1);
endtask

task automatic restart_circuits(input int first, input int last);
    for (int circuit = first; circuit <= last; circuit++) begin
        send_brm(10'(circuit), 1'b0, 1'b0, 1'b0, circuit_target[circuit]);
        send_event(10'(circuit), 1'b1);
    end
endtask

// Grant times of one circuit: every interval at least the spacing, the mean within a tick of it.
task automatic check_intervals(input int circuit, input int intervals, input logic [15:0] rate, input string label);
    realtime first;
    realtime previous;
    realtime now;
    real     expected = spacing_ns(rate);
    real     mean;
    int      start = grant_count[circuit];

    wait_grants(circuit, start + 1, expected * 2.0 + 20000.0);
    first    = last_grant[circuit];
    previous = first;
    for (int index = 1; index <= intervals; index++) begin
        wait_grants(circuit, start + 1 + index, expected * 2.0 + 20000.0);
        now = last_grant[circuit];
        if (now - previous < expected - early_tolerance_ns)
            bench_error($sformatf("%s: circuit %0d interval %0.1f ns below spacing %0.1f ns", label, circuit,
                                  now - previous, expected));
        previous = now;
    end
    mean = (previous - first) / intervals;
    if (mean < expected - early_tolerance_ns / intervals || mean > expected + tick_ns + 3.0 * early_tolerance_ns)
        bench_error($sformatf("%s: circuit %0d mean interval %0.1f ns, spacing %0.1f ns (rate %h)", label, circuit,
                              mean, expected, rate));
endtask

task automatic expect_quiet(input int circuit, input real quiet_ns, input string label);
    int start = grant_count[circuit];
    #(quiet_ns);
    if (grant_count[circuit] != start)
        bench_error($sformatf("%s: circuit %0d granted %0d times in %0.0f us", label, circuit,
                              grant_count[circuit] - start, quiet_ns / 1000.0));
endtask

// MIXED RATES
// A log-spread from 5 k to 60 k cells/s, scaled so that the 1,024 circuits sum to 22.6 M cells/s. Below
// 25.15 k cells/s the spacing passes one revolution, so both the fine wheel and the far lists carry traffic.
real mixed_sum;

task automatic mixed_targets();
    real rates[CIRCUITS];
    real raw_sum = 0.0;
    int  slot;
    for (int index = 0; index < CIRCUITS; index++) begin
        rates[index] = 5000.0 * (12.0 ** (real'(index) / 1023.0));
        raw_sum += rates[index];
    end
    mixed_sum = 0.0;
    for (int index = 0; index < CIRCUITS; index++) begin
        slot = (index * 397) % CIRCUITS;
        circuit_target[slot] = rate_from_cells(rates[index] * 22.6e6 * 1.001 / raw_sum);
        mixed_sum += rate_cells(circuit_target[slot]);
    end
endtask

task automatic mixed_window(input real window_ns, input real shortfall);
    real     expected;
    real     total = 0.0;
    int      low_count;
    int      high_count;
    int      failures = 0;
    logic [15:0] lag;

    spi_write(REG_WHEEL_LAG_MAX, 16'd0);
    for (int circuit = 0; circuit < CIRCUITS; circuit++) window_count[circuit] = 0;
    window_open = 1'b1;
    #(window_ns);
    window_open = 1'b0;
    spi_read(REG_WHEEL_LAG_MAX, lag);
    $display("wheel lag max %0d ticks over the window (WHEEL_LAG_MAX)", lag[9:0]);
    if (lag[9:0] > 10'd256) bench_error($sformatf("WHEEL_LAG_MAX %0d beyond the 256-tick lead of the wheel time",
                                                  lag[9:0]));
    if (lag[9:0] == 10'd0) bench_error("WHEEL_LAG_MAX reads 0 after a window with 88% of the decisions in use");

    for (int circuit = 0; circuit < CIRCUITS; circuit++) begin
        expected   = window_ns / spacing_ns(circuit_target[circuit]);
        low_count  = $rtoi(expected * (1.0 - shortfall)) - 1;
        high_count = $rtoi(expected) + 2;
        total += window_count[circuit];
        if (window_count[circuit] < low_count || window_count[circuit] > high_count) begin
            failures++;
            if (failures <= 10)
                bench_error($sformatf("circuit %0d granted %0d cells in the window, ACR %h gives %0.1f", circuit,
                                      window_count[circuit], circuit_target[circuit], expected));
        end
    end
    $display("mixed rates: %0.2f M cells/s granted against %0.2f M cells/s of ACR, %0d circuits out of range",
             total / window_ns * 1000.0, mixed_sum / 1.0e6, failures);
    if (total / window_ns * 1000.0 < mixed_sum / 1.0e6 * (1.0 - shortfall))
        bench_error("total granted rate short of the sum of ACRs");
endtask

// RUN: WORKLOAD
task automatic slow_targets();
    for (int index = 1; index < CIRCUITS; index++) circuit_target[index] = rate_from_cells(1000.0);
    circuit_target[0] = RATE_MAX;
endtask

// Throughput on one circuit while the table is loaded, then 1,024 circuits at mixed rates, then events.
task automatic measure_throughput();
    logic [15:0] decisions_start;
    logic [15:0] decisions_end;
    realtime     start_time;
    int          start_grants;
    int          start_fast;
    int          decisions;
    real         cycles;
    int          moved;

    wait_grants(0, 2000, 200000.0);
    start_time   = grant_last_time;
    start_grants = grant_total;
    start_fast   = grant_count[0];
    while (grant_count[0] < start_fast + 10000) @(negedge bclk);
    decisions = grant_total - start_grants;
    cycles    = ($realtime - start_time) / clk_period_ns;
    $display("throughput: %0d decisions (%0d of circuit 0) in %0.0f clk cycles", decisions,
             grant_count[0] - start_fast, cycles);
    $display("FIGURE cycles_per_1000_decisions %0d", $rtoi(cycles * 1000.0 / decisions + 0.5));
    if (cycles * 1000.0 / decisions > 4040.0) bench_error("decision rate below one per frame");
endtask

task automatic test_workload();
    logic [63:0] word = word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_32);
    logic [15:0] data;
    logic [15:0] decisions;
    realtime     phase_end;
    int          circuit;

    arm_watchdog(14000.0);
    chip_reset();
    wait_link_up();
    spi_expect(REG_ID, 16'h4b41);
    frm_auto_brm_every = 1;
    mixed_targets();
    $display("mixed rates: 1,024 circuits, %0.3f M cells/s of ACR", mixed_sum / 1.0e6);
    slow_targets();

    // table first, then every circuit slow and circuit 0 back to back
    for (int index = 0; index < CIRCUITS; index++) param_write(index, word);
    $display("FIGURE traffic_start_ns %0d", $rtoi($realtime));
    for (int index = 1; index < CIRCUITS; index++) begin
        send_brm(10'(index), 1'b0, 1'b0, 1'b0, rate_from_cells(1000.0));
        send_event(10'(index), 1'b1);
    end
    send_brm(10'd0, 1'b0, 1'b0, 1'b0, RATE_MAX);
    send_event(10'd0, 1'b1);
    while (tx_data.size() > 0) @(negedge bclk);
    measure_throughput();

    // then every circuit at its mixed rate
    mixed_targets();
    for (int index = 0; index < CIRCUITS; index++)
        send_brm(10'(index), 1'b0, 1'b0, 1'b0, circuit_target[index]);
    while (tx_data.size() > 0) @(negedge bclk);

    // every circuit at its ACR
    #(250000.0);
    mixed_window(1000000.0, 0.03);
    spi_read(REG_DECISIONS, decisions);

    // events, decreases and register traffic
    phase_end = $realtime + 200000.0;
    while ($realtime < phase_end) begin
        circuit = 1 + random_below(traffic_random, CIRCUITS - 1);
        case (random_below(traffic_random, 4))
            0: send_brm(10'(circuit), 1'b1, 1'b0, 1'b1, circuit_target[circuit]);
            1: begin
                if (bench_active[circuit]) send_event(10'(circuit), 1'b0);
                else send_event(10'(circuit), 1'b1);
            end
            2: spi_read(REG_WHEEL_LAG, data);
            default: spi_read(REG_STATUS, data);
        endcase
    end
    for (int index = 1; index < CIRCUITS; index++)
        if (!bench_active[index]) send_event(10'(index), 1'b1);
    $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));
    wait_inbound_idle(40000.0);
endtask

// RUN: RATE EXTREMES
task automatic check_model_vectors();
    int          file;
    int          count = 0;
    int          fields;
    string       line;
    logic [15:0] rate;
    logic [23:0] spacing;
    int          kind;
    logic [15:0] acr, pcr, mcr, icr, er, dither, result;
    int          rif, rdf, cdf, ci, ni;
    longint      exact;

    file = $fopen("tests/cases/spacing_vectors.txt", "r");
    if (file == 0) begin
        bench_error("tests/cases/spacing_vectors.txt not found");
        return;
    end
    void'($fgets(line, file));
    while ($fscanf(file, "%h -> %h\n", rate, spacing) == 2) begin
        count++;
        if (spacing_of(rate) != longint'(spacing))
            bench_error($sformatf("bench spacing of %h is %h, model %h", rate, spacing_of(rate), spacing));
    end
    $fclose(file);

    file = $fopen("tests/cases/rate_vectors.txt", "r");
    if (file == 0) begin
        bench_error("tests/cases/rate_vectors.txt not found");
        return;
    end
    void'($fgets(line, file));
    while (1) begin
        fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h -> %h %h\n", kind, acr, pcr, mcr, icr, er, rif,
                         rdf, cdf, ci, ni, dither, result, spacing);
        if (fields != 14) break;
        count++;
        if (kind == 0) exact = brm_value(acr, pcr, mcr, er, 4'(rif), 4'(rdf), 1'(ci), 1'(ni));
        else if (kind == 1) exact = init_value(acr, icr, pcr, mcr);
        else exact = crm_value(acr, pcr, mcr, 4'(cdf));
        if (rate_from_value(exact, dither) !== result || spacing_of(result) != longint'(spacing))
            bench_error($sformatf("bench rate arithmetic differs from the model on vector %0d", count));
    end
    $fclose(file);
    $display("bench arithmetic checked against %0d model vectors", count);
endtask

// exact ACR script
task automatic exact_send_and_wait(input int circuit, input int frms, input logic [15:0] expected,
                                   input int line_number);
    realtime limit;
    int      target;

    while (tx_data.size() > 0) @(negedge bclk);
    if (exact_acr[circuit] !== expected)
        bench_error($sformatf("exact ACR line %0d: bench gives %h, model %h", line_number, exact_acr[circuit],
                              expected));
    target = exact_confirmed[circuit] + frms;
    limit  = $realtime + 60000.0;
    while (exact_run && exact_confirmed[circuit] < target && $realtime < limit) @(negedge bclk);
    if (exact_run && exact_confirmed[circuit] < target)
        bench_error($sformatf("exact ACR line %0d: circuit %0d sent no FRM with CCR %h", line_number, circuit,
                              expected));
endtask

task automatic check_exact_acr();
    int          file;
    int          line_number = 1;
    string       line;
    int          circuit;
    int          ci, ni, frms, rif, rdf, nrm;
    logic [15:0] pcr, mcr, icr, er, expected;

    file = $fopen("tests/cases/exact_acr_vectors.txt", "r");
    if (file == 0) begin
        bench_error("tests/cases/exact_acr_vectors.txt not found");
        return;
    end
    void'($fgets(line, file));
    exact_start();

    while ($fgets(line, file) > 0 && exact_run) begin
        line_number++;
        case (line.getc(0))
            "P": begin
                void'($sscanf(line, "P %h %h %h %h %h %h %h", circuit, pcr, mcr, icr, rif, rdf, nrm));
                param_write(circuit, word_for(pcr, mcr, icr, 4'(rif), 4'(rdf), 3'(nrm)));
                exact_tracked[circuit] = 1'b1;
            end
            "B": begin
                void'($sscanf(line, "B %h %h %h %h %h -> %h", circuit, ci, ni, er, frms, expected));
                send_brm(10'(circuit), 1'(ci), 1'(ni), 1'b0, er);
                exact_send_and_wait(circuit, frms, expected, line_number);
            end
            "A": begin
                void'($sscanf(line, "A %h %h -> %h", circuit, frms, expected));
                send_event(10'(circuit), 1'b1);
                exact_send_and_wait(circuit, frms, expected, line_number);
            end
            "I": begin
                void'($sscanf(line, "I %h", circuit));
                send_event(10'(circuit), 1'b0);
            end
            default: bench_error($sformatf("exact ACR line %0d not understood", line_number));
        endcase
    end
    $fclose(file);
    if (exact_run) $display("exact ACR checked over %0d script lines, dither word %h", line_number, exact_lfsr);
    exact_run = 1'b0;
endtask

task automatic test_rate_extremes();
    logic [15:0] one_million = rate_from_cells(1.0e6);
    logic [15:0] rate;
    logic [15:0] slowest = rate_pack(6, 277);
    realtime     lowest_start;
    real         last_spacing_ns;
    int          start;

    arm_watchdog(3000.0);
    check_model_vectors();
    chip_reset();
    wait_link_up();
    spi_write(REG_CRM, 16'd255);

    // exact ACR first, while every request comes from the bench
    check_exact_acr();

    // lowest rates of the format: one cell at the insert, the next a cap later
    param_write(2, word_for(16'h4000, 16'd0, 16'h4000, 4'd15, 4'd14, NRM_32));
    param_write(3, word_for(slowest, 16'd0, slowest, 4'd15, 4'd14, NRM_32));
    first_frm_check = 1'b1;
    send_event(10'd2, 1'b1);
    send_event(10'd3, 1'b1);
    wait_grants(2, 1, 5000.0);
    wait_grants(3, 1, 5000.0);
    lowest_start = $realtime;
    if (!last_frm[2]) bench_error("cell at the cap is not an FRM");

    // ER = 0 with MCR = 0 puts the circuit at the cap, and every cell there is an FRM
    param_write(0, word_for(one_million, 16'd0, one_million, 4'd15, 4'd14, NRM_32));
    send_event(10'd0, 1'b1);
    check_intervals(0, 6, one_million, "1 M cells/s");
    send_brm(10'd0, 1'b0, 1'b1, 1'b1, 16'd0);
    #(SETTLE_NS + 2000.0);
    if (!last_frm[0]) bench_error("first cell after ER = 0 is not an FRM");
    expect_quiet(0, 300000.0, "ER = 0 at the cap");

    // repeated CI halves the rate down to zero
    param_write(1, word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_2));
    send_event(10'd1, 1'b1);
    rate = RATE_MAX;
    check_intervals(1, 40, rate, "format maximum");
    while (spacing_ns(rate) < 12000.0) begin
        send_brm(10'd1, 1'b1, 1'b0, 1'b1, RATE_MAX);
        rate = rate_from_value(brm_value(rate, RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, 1'b1, 1'b0), 16'd0);
        #(SETTLE_NS);
        if (spacing_ns(rate) < 12000.0) check_intervals(1, 4, rate, "after CI");
    end

    // The remaining CIs go back to back after one grant and reach zero within its spacing, so the next
    // decision sees ACR 0. Sent one at a time, they would leave the cell after zero up to a cap away.
    wait_grants(1, grant_count[1] + 1, 2.0 * spacing_ns(rate) + 20000.0);
    last_spacing_ns = spacing_ns(rate);
    while (rate != 16'd0) begin
        send_brm(10'd1, 1'b1, 1'b0, 1'b1, RATE_MAX);
        rate = rate_from_value(brm_value(rate, RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, 1'b1, 1'b0), 16'd0);
    end
    wait_grants(1, grant_count[1] + 1, last_spacing_ns + 20000.0);
    if (!last_frm[1]) bench_error("cell after CI to zero is not an FRM");
    expect_quiet(1, 300000.0, "repeated CI at the cap");

    // MCR holds a full decrease, and MCR above PCR wins
    param_write(4, word_for(one_million, rate_from_cells(500.0e3), one_million, 4'd15, 4'd15, NRM_8));
    send_event(10'd4, 1'b1);
    check_intervals(4, 4, one_million, "before the MCR clamp");
    send_brm(10'd4, 1'b1, 1'b0, 1'b1, RATE_MAX);
    #(SETTLE_NS);
    check_intervals(4, 6, rate_from_cells(500.0e3), "MCR clamp");
    param_write(5, word_for(rate_from_cells(100.0e3), rate_from_cells(400.0e3), RATE_MAX, 4'd15, 4'd14, NRM_8));
    send_event(10'd5, 1'b1);
    check_intervals(5, 6, rate_from_cells(400.0e3), "MCR above PCR");

    // the two lowest rates have stayed silent since their first cell
    if (grant_count[2] != 1 || grant_count[3] != 1)
        bench_error($sformatf("lowest rates granted %0d and %0d times in %0.0f us", grant_count[2], grant_count[3],
                              ($realtime - lowest_start) / 1000.0));
    quiesce_and_balance();
endtask

// RUN: CREDIT STALL
localparam int STALL_CIRCUITS = 6;

logic [15:0] stall_rates[STALL_CIRCUITS];

// Grants during the stall are held to the credits the chip still had, which the SAR checks on every grant.
task automatic stall_grants(input real stall_ns);
    grant_withhold = 1'b1;
    #(stall_ns);
    burst_exempt = 10;
    release_grant_credits();
endtask

// Six circuits from 2 k to 10 M cells/s, each at its ACR before the stall.
task automatic stall_traffic_start();
    logic [63:0] word = word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_32);
    int          earlier[STALL_CIRCUITS];
    real         expected;

    chip_reset();
    wait_link_up();
    frm_auto_brm_every = 1;
    stall_rates[0] = rate_from_cells(1.0e6);
    stall_rates[1] = rate_from_cells(5.0e6);
    stall_rates[2] = rate_from_cells(200.0e3);
    stall_rates[3] = rate_from_cells(20.0e3);
    stall_rates[4] = rate_from_cells(10.0e6);
    stall_rates[5] = rate_from_cells(2.0e3);
    for (int index = 0; index < STALL_CIRCUITS; index++) start_circuit(index, word, stall_rates[index]);
    #(20000.0);
    for (int index = 0; index < STALL_CIRCUITS; index++) earlier[index] = grant_count[index];
    #(40000.0);
    for (int index = 0; index < STALL_CIRCUITS - 1; index++) begin
        expected = 40000.0 / spacing_ns(stall_rates[index]);
        if (grant_count[index] - earlier[index] < $rtoi(expected * 0.95) - 2)
            bench_error($sformatf("circuit %0d before the stall: %0d grants in 40 us, ACR gives %0.1f", index,
                                  grant_count[index] - earlier[index], expected));
    end
endtask

// The 2 k cells/s circuit has too few cells in the window to count, so only the faster five are checked.
task automatic check_after_stall(input string label);
    int          earlier[STALL_CIRCUITS];
    real         expected;
    logic [15:0] lag;

    for (int index = 0; index < STALL_CIRCUITS; index++) earlier[index] = grant_count[index];
    #(200000.0);
    for (int index = 0; index < STALL_CIRCUITS - 1; index++) begin
        expected = 200000.0 / spacing_ns(stall_rates[index]);
        if (grant_count[index] - earlier[index] < int'(expected * 0.95) - 2 ||
            grant_count[index] - earlier[index] > int'(expected) + 10)
            bench_error($sformatf("circuit %0d after the stall: %0d grants in 200 us, ACR gives %0.1f", index,
                                  grant_count[index] - earlier[index], expected));
    end
    spi_read(REG_WHEEL_LAG, lag);
    $display("%s: wheel lag %0d ticks 200 us after the release", label, lag[9:0]);
endtask

// 1 ms and 2 ms. The stall past half the arrival range (10.2 ms) is the run credit_stall_long, which is
// kept out of the sign-off bench for its length.
task automatic test_credit_stall();
    arm_watchdog(5000.0);
    stall_traffic_start();
    for (int stall = 0; stall < 2; stall++) begin
        stall_grants(stall == 0 ? 1000000.0 : 2000000.0);
        check_after_stall($sformatf("stall %0d", stall));
    end
    quiesce_and_balance();
endtask

// RUN: CREDIT STALL, LONG
// The wheel time must hold through the whole stall. Had it run on, every arrival would lie more than half
// the arrival range behind it at the release and would compare as due in the future.
task automatic test_credit_stall_long();
    real         stall_us;
    logic [15:0] lag;
    int          earlier[STALL_CIRCUITS];

    if (!$value$plusargs("stall_us=%f", stall_us)) stall_us = 12000.0;
    $display("grant credits withheld for %0.0f us", stall_us);
    arm_watchdog(stall_us + 3000.0);
    stall_traffic_start();

    // the lag is read near the end of the stall, while the head decision still waits
    grant_withhold = 1'b1;
    #(stall_us * 1000.0 - 10000.0);
    spi_read(REG_WHEEL_LAG, lag);
    $display("wheel lag %0d ticks at the end of the stall", lag[9:0]);
    if (lag[9:0] > 10'd256) bench_error($sformatf("WHEEL_LAG %0d ticks under the stall, beyond the 256-tick lead",
                                                  lag[9:0]));
    #(10000.0);
    burst_exempt = 10;
    release_grant_credits();

    // the slowest circuit, which the window does not count, is granted again within two spacings
    for (int index = 0; index < STALL_CIRCUITS; index++) earlier[index] = grant_count[index];
    check_after_stall($sformatf("stall of %0.0f us", stall_us));
    for (int index = 0; index < STALL_CIRCUITS; index++)
        wait_grants(index, earlier[index] + 1, 2.0 * spacing_ns(stall_rates[index]));
    quiesce_and_balance();
endtask

// RUN: SMALL NRM

task automatic test_small_nrm();
    logic [15:0] decisions;
    realtime     start_time;
    int          start_grants;
    int          start_frms;
    real         grant_rate;
    real         frm_rate;
    logic [15:0] lag;
    logic [15:0] lag_max;

    arm_watchdog(4000.0);
    chip_reset();
    wait_link_up();
    frm_auto_brm_every = 4;

    // Nrm = 2 back to back: the FRM port sets the FRM rate, the wheel keeps going
    start_circuit(0, word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_2), RATE_MAX);
    #(30000.0);
    start_time   = $realtime;
    start_grants = grant_count[0];
    start_frms   = frm_received;
    #(200000.0);
    grant_rate = (grant_count[0] - start_grants) / ($realtime - start_time) * 1000.0;
    frm_rate   = (frm_received - start_frms) / ($realtime - start_time) * 1000.0;
    $display("Nrm 2: %0.2f M grants/s, %0.3f M FRMs/s", grant_rate, frm_rate);
    if (grant_rate < 0.5 * 1000.0 / tick_ns) bench_error("Nrm 2 throttles the wheel");
    if (frm_rate < 0.9 * 2.0) bench_error("FRMs below the port's rate at Nrm 2");
    send_event(10'd0, 1'b0);
    #(20000.0);

    // Nrm = 8 below the port's rate: exactly every eighth cell
    first_frm_check = 1'b1;
    start_circuit(1, word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_8), rate_from_cells(10.0e6));
    wait_grants(1, 1, 5000.0);
    nrm_exact[1] = 1'b1;
    #(100000.0);

    // Nrm = 8 with a second circuit back to back
    nrm_exact[1]    = 1'b0;
    first_frm_check = 1'b0;
    spi_write(REG_WHEEL_LAG_MAX, 16'd0);
    start_circuit(2, word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_8), RATE_MAX);
    #(20000.0);
    start_time = $realtime;
    start_frms = frm_received;
    #(100000.0);
    frm_rate = (frm_received - start_frms) / ($realtime - start_time) * 1000.0;
    $display("Nrm 8: %0.3f M FRMs/s", frm_rate);
    if (frm_rate < 0.9 * 2.0) bench_error("FRMs below the port's rate at Nrm 8");

    // 1.39 cells due per tick leave the pointer behind the wheel time now and then
    spi_read(REG_WHEEL_LAG, lag);
    spi_read(REG_WHEEL_LAG_MAX, lag_max);
    $display("wheel lag %0d ticks, WHEEL_LAG_MAX %0d ticks under 1.39 cells per tick", lag[9:0], lag_max[9:0]);
    if (lag_max[9:0] == 10'd0 || lag_max[9:0] < lag[9:0] || lag_max[9:0] > 10'd256)
        bench_error($sformatf("WHEEL_LAG_MAX reads %0d after 100 us of more cells due than decisions, WHEEL_LAG %0d",
                              lag_max[9:0], lag[9:0]));

    quiesce_and_balance();
    spi_read(REG_DECISIONS, decisions);
    if (decisions !== 16'(grant_total))
        bench_error($sformatf("DECISIONS reads %0d, %0d grants seen", decisions, grant_total % 65536));

    // WHEEL_LAG_MAX clear on an empty wheel
    spi_expect(REG_WHEEL_LAG, 16'd0);
    spi_write(REG_WHEEL_LAG_MAX, 16'h03ff);
    spi_expect(REG_WHEEL_LAG_MAX, 16'd0);
endtask

// RUN: ACTIVATION
task automatic run_mbist(output logic [15:0] result);
    logic [15:0] status;
    realtime     limit;

    spi_write(REG_CONTROL, 16'h0001);
    spi_write(REG_MBIST_CONTROL, 16'h0001);
    limit = $realtime + 11000.0 * clk_period_ns + 8000.0;
    do begin
        spi_read(REG_STATUS, status);
    end while (!status[2] && $realtime < limit);
    if (!status[2]) bench_error("MBIST not done within 11,000 clk cycles");
    spi_read(REG_MBIST_RESULT, result);
    for (int circuit = 0; circuit < CIRCUITS; circuit++) begin
        param_table[circuit] = 64'd0;
        param_known[circuit] = 1'b1;
    end
endtask

task automatic test_activation();
    logic [15:0] icr = rate_from_cells(200.0e3);
    logic [15:0] pcr = rate_from_cells(5.0e6);
    logic [15:0] half;
    logic [15:0] result;
    logic [63:0] word = word_for(pcr, 16'd0, icr, 4'd15, 4'd14, NRM_8);

    arm_watchdog(3000.0);
    chip_reset();
    wait_link_up();
    first_frm_check = 1'b1;

    // after rst_n the swept ACR gives ICR
    param_write(0, word);
    send_event(10'd0, 1'b1);
    check_intervals(0, 5, icr, "first cells after rst_n");

    // right after MBIST
    run_mbist(result);
    spi_write(REG_CONTROL, 16'h0000);
    param_write(0, word);
    param_write(1, word_for(pcr, rate_from_cells(400.0e3), icr, 4'd15, 4'd14, NRM_8));
    send_event(10'd0, 1'b1);
    check_intervals(0, 5, icr, "first cells after MBIST");

    // after idle the stored ACR wins when it is lower
    send_event(10'd0, 1'b0);
    #(40000.0);
    send_brm(10'd0, 1'b1, 1'b0, 1'b1, RATE_MAX);
    half = rate_from_value(rate_value(icr) - (rate_value(icr) >> 1), 16'd0);
    #(SETTLE_NS);
    send_event(10'd0, 1'b1);
    check_intervals(0, 5, half, "INIT below ICR");

    // and ICR wins when the stored ACR is higher
    send_event(10'd0, 1'b0);
    #(40000.0);
    send_brm(10'd0, 1'b0, 1'b0, 1'b1, pcr);
    #(SETTLE_NS);
    send_event(10'd0, 1'b1);
    check_intervals(0, 5, icr, "INIT above ICR");

    // MCR above ICR clamps INIT
    send_event(10'd1, 1'b1);
    check_intervals(1, 5, rate_from_cells(400.0e3), "INIT with MCR above ICR");
    quiesce_and_balance();
endtask

// RUN: EVENT RACES
task automatic test_event_races();
    logic [15:0] one_million = rate_from_cells(1.0e6);
    logic [15:0] slow = rate_from_cells(25.75e6 / 64.0);
    real         spacing;
    realtime     pop_time;
    int          start;
    int          back_to_back = 10;

    arm_watchdog(3000.0);
    chip_reset();
    wait_link_up();

    // inserts land on the slot the back-to-back circuit enters next
    // Circuit 0 stays off the wheel. The link word of a fresh circuit points at it, so a scheduler that
    // keeps the old tail when the pointer moves to the inserted circuit stalls on circuit 0.
    start_circuit(back_to_back, word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_32), RATE_MAX);
    wait_grants(back_to_back, 200, 20000.0);
    for (int offset = 0; offset < 8; offset++) begin
        param_write(1 + offset, word_for(one_million, 16'd0, one_million, 4'd15, 4'd14, NRM_32));
        start = grant_count[back_to_back];
        wait_grants(back_to_back, start + 1, 2000.0);
        repeat (offset) @(negedge bclk);
        send_event(10'(1 + offset), 1'b1);
        wait_grants(1 + offset, 1, 3000.0);
        check_intervals(1 + offset, 3, one_million, "inserted beside a back-to-back circuit");
    end
    start = grant_count[back_to_back];
    #(50000.0);
    if (grant_count[back_to_back] - start < int'(50000.0 / tick_ns * 0.5))
        bench_error("back-to-back circuit lost its slots");
    for (int circuit = 1; circuit <= 8; circuit++) begin
        start = grant_count[circuit];
        #(10000.0);
        if (grant_count[circuit] - start < 5) bench_error($sformatf("circuit %0d lost from the wheel", circuit));
    end
    for (int circuit = 1; circuit <= 8; circuit++) send_event(10'(circuit), 1'b0);
    send_event(10'(back_to_back), 1'b0);
    #(20000.0);

    // idle then active around a pop
    param_write(9, word_for(slow, 16'd0, slow, 4'd15, 4'd14, NRM_32));
    send_event(10'd9, 1'b1);
    wait_grants(9, 3, 20000.0);
    spacing = spacing_ns(slow);
    for (int offset = -8; offset <= 8; offset++) begin
        start = grant_count[9];
        wait_grants(9, start + 1, spacing * 3.0);
        pop_time = last_grant[9] + spacing - 120.0 + offset * 2.0 * BCLK_HALF_NS;
        while ($realtime < pop_time) @(negedge bclk);
        send_event(10'd9, 1'b0);
        send_event(10'd9, 1'b1);
        wait_grants(9, grant_count[9] + 2, spacing * 3.0 + 5000.0);
    end

    // active on a circuit already on the wheel changes nothing
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        send_event(10'd9, 1'b1);
        #(1000.0);
    end
    check_intervals(9, 4, slow, "active while on the wheel");

    // idle alone stops the circuit
    send_event(10'd9, 1'b0);
    #(5000.0);
    expect_quiet(9, 20000.0, "idle circuit");
    quiesce_and_balance();
endtask

// RUN: RESETS
localparam int RESET_CIRCUITS = 8;

task automatic reset_traffic_start();
    logic [63:0] word = word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_8);
    logic [15:0] rates[RESET_CIRCUITS] = '{rate_from_cells(5.0e6), rate_from_cells(2.0e6), rate_from_cells(1.0e6),
                                           rate_from_cells(800.0e3), rate_from_cells(600.0e3),
                                           rate_from_cells(400.0e3), rate_from_cells(300.0e3),
                                           rate_from_cells(200.0e3)};
    for (int circuit = 0; circuit < RESET_CIRCUITS; circuit++) start_circuit(circuit, word, rates[circuit]);
endtask

task automatic check_traffic_resumed(input string label);
    int earlier[RESET_CIRCUITS];
    for (int circuit = 0; circuit < RESET_CIRCUITS; circuit++) earlier[circuit] = grant_count[circuit];
    #(30000.0);
    for (int circuit = 0; circuit < RESET_CIRCUITS; circuit++)
        if (grant_count[circuit] - earlier[circuit] < int'(0.8 * 30000.0 / spacing_ns(circuit_target[circuit])) - 2)
            bench_error($sformatf("%s: circuit %0d has %0d grants in 30 us", label, circuit,
                                  grant_count[circuit] - earlier[circuit]));
endtask

task automatic align_to_transfer(input int offset);
    int start = grant_total;
    while (grant_total == start) @(negedge bclk);
    #(offset * clk_period_ns);
endtask

task automatic test_resets();
    logic [15:0] data;

    arm_watchdog(3000.0);
    chip_reset();
    wait_link_up();
    frm_auto_brm_every = 1;
    reset_traffic_start();
    check_traffic_resumed("start");

    // rst_n alone, at each clk cycle of a transfer, with an SPI read and traffic at once after it
    for (int offset = 0; offset < 8; offset++) begin
        align_to_transfer(offset);
        rst_n = 1'b0;
        sar_link_reset();
        model_core_reset();
        registers_after_reset();
        #(200.0);
        rst_n = 1'b1;
        sar_link_release(10500.0);
        reset_traffic_start();
        spi_expect(REG_ID, 16'h4b41);
        wait_link_up();
        check_traffic_resumed($sformatf("rst_n at offset %0d", offset));
        wait_inbound_idle();
    end

    // core soft reset
    for (int offset = 0; offset < 4; offset++) begin
        align_to_transfer(offset);
        spi_write(REG_CONTROL, 16'h0001);
        spi_write(REG_CONTROL, 16'h0000);
        restart_circuits(0, RESET_CIRCUITS - 1);
        spi_expect(REG_CRM, 16'h0020);
        wait_link_up();
        check_traffic_resumed($sformatf("core soft reset at offset %0d", offset));
        wait_inbound_idle();
    end

    // port soft reset leaves the circuits on the wheel
    for (int offset = 0; offset < 4; offset++) begin
        align_to_transfer(offset);
        spi_write(REG_CONTROL, 16'h0002);
        spi_write(REG_CONTROL, 16'h0000);
        spi_expect(REG_STATUS, 16'h0001, 16'h0001);
        wait_link_up(2000.0);
        check_traffic_resumed($sformatf("port soft reset at offset %0d", offset));
        wait_inbound_idle();
    end

    // spi_cs_n high for 200 ns in mid-transaction, then a transaction at once
    for (int cut = 0; cut < 4; cut++) begin
        int bits_sent = (cut == 0) ? 1 : (cut == 1) ? 16 : (cut == 2) ? 31 : 12;
        logic [31:0] frame = (cut == 3) ? {1'b0, REG_CRM, 24'd0} : {1'b1, REG_CRM, 8'd0, 16'h0055};
        align_to_transfer(cut);
        spi_transfer(frame, data, bits_sent, CS_HOLD_NS, CS_HIGH_NS);
        spi_expect(REG_CRM, 16'h0020);
    end
    check_traffic_resumed("spi_cs_n");

    // resets together from a random start
    for (int round = 0; round < 3; round++) begin
        #(real'(random_below(traffic_random, 5000)));
        case (round)
            0: begin
                spi_write(REG_CONTROL, 16'h0003);
                rst_n = 1'b0;
                sar_link_reset();
                model_core_reset();
                registers_after_reset();
                #(200.0);
                rst_n = 1'b1;
                sar_link_release(10500.0);
            end
            1: begin
                spi_write(REG_CONTROL, 16'h0001);
                spi_write(REG_CONTROL, 16'h0003);
                spi_write(REG_CONTROL, 16'h0002);
                spi_write(REG_CONTROL, 16'h0000);
            end
            default: begin
                fork
                    spi_transfer({1'b1, REG_CRM, 8'd0, 16'h0044}, data);
                    begin
                        #(1500.0);
                        rst_n = 1'b0;
                        sar_link_reset();
                        model_core_reset();
                        registers_after_reset();
                        #(200.0);
                        rst_n = 1'b1;
                        sar_link_release(10500.0);
                    end
                join
                spi_expect(REG_CRM, 16'h0020);
            end
        endcase
        reset_traffic_start();
        wait_link_up();
        check_traffic_resumed($sformatf("resets together, round %0d", round));
        wait_inbound_idle();
    end
    quiesce_and_balance();
endtask

// RUN: MBIST
task automatic test_mbist();
    logic [63:0] word = word_for(RATE_MAX, 16'd0, RATE_MAX, 4'd15, 4'd14, NRM_8);
    logic [15:0] result;
    logic [15:0] fail;
    logic [15:0] status;

    arm_watchdog(3000.0);
    chip_reset();
    wait_link_up();
    frm_auto_brm_every = 1;
    for (int circuit = 0; circuit < 4; circuit++) start_circuit(circuit, word, rate_from_cells(1.0e6 * (circuit + 1)));
    #(40000.0);

    // a start without the core soft reset is ignored
    spi_write(REG_MBIST_CONTROL, 16'h0001);
    spi_expect(REG_STATUS, 16'h0001, 16'h0007);

    // one pass in mid-traffic
    spi_write(REG_IRQ_ENABLE, 16'h0008);
    run_mbist(result);
    if (result[8] !== 1'b1) bench_error("MBIST_RESULT done bit clear");
    for (int macro = 0; macro < 6; macro++) begin
        spi_read(REG_MBIST_FAIL0 + 7'(macro), fail);
        $display("MBIST macro=%s result=%s", MACRO_NAMES[macro], (result[macro] && !fail[15]) ? "PASS" : "FAIL");
        if (!result[macro] || fail[15]) bench_error($sformatf("MBIST failed on %s at address %0d", MACRO_NAMES[macro],
                                                              fail[9:0]));
    end
    spi_expect(REG_STATUS, 16'h000c, 16'h000e);
    spi_expect(REG_IRQ_STATUS, 16'h0008, 16'h0008);
    if (irq !== 1'b1) bench_error("irq low with MBIST done enabled");
    spi_write(REG_IRQ_STATUS, 16'h0008);
    #(200.0);
    if (irq !== 1'b0) bench_error("irq high after the MBIST done bit was cleared");

    // the table reads zero afterwards, and traffic resumes once it is written again
    spi_write(REG_CONTROL, 16'h0000);
    wait_link_up();
    param_check(2);
    for (int circuit = 0; circuit < 4; circuit++) start_circuit(circuit, word, circuit_target[circuit]);
    for (int circuit = 0; circuit < 4; circuit++) check_intervals(circuit, 5, circuit_target[circuit], "after MBIST");

    // clearing CONTROL[0] early keeps the core held until MBIST ends
    spi_write(REG_CONTROL, 16'h0001);
    spi_write(REG_MBIST_CONTROL, 16'h0001);
    spi_expect(REG_MBIST_RESULT, 16'h0000, 16'h0100);
    spi_write(REG_CONTROL, 16'h0000);
    first_credit_deadline += 11000.0 * clk_period_ns;
    spi_expect(REG_STATUS, 16'h0002, 16'h0002);
    do spi_read(REG_STATUS, status); while (status[1]);
    spi_expect(REG_MBIST_RESULT, 16'h013f);
    wait_link_up();
    for (int circuit = 0; circuit < CIRCUITS; circuit++) param_table[circuit] = 64'd0;
    for (int circuit = 0; circuit < 4; circuit++) start_circuit(circuit, word, circuit_target[circuit]);
    for (int circuit = 0; circuit < 4; circuit++) check_intervals(circuit, 5, circuit_target[circuit], "after MBIST");
    quiesce_and_balance();
endtask

// RUN: MBIST WITH A FAULT
// The bench top katydidon_fault_tb forces one read data bit of one macro while MBIST reads it, as given by
// +mbist_fault=MACRO:A:BIT:VALUE, with an optional :ADDRESS for a fault at one address only. Without an
// address the bit reads VALUE at every address, so the first failing address is 0.
int fault_macro = -1;
int fault_bit;
bit fault_value;
int fault_address = -1;

function automatic bit is_number(input string text);
    if (text.len() == 0) return 1'b0;
    for (int index = 0; index < text.len(); index++)
        if (text[index] < "0" || text[index] > "9") return 1'b0;
    return 1'b1;
endfunction

function automatic void parse_mbist_fault(input string text);
    string fields[$];
    int    start = 0;
    int    macro = -1;

    for (int index = 0; index <= text.len(); index++)
        if (index == text.len() || text[index] == ":") begin
            fields.push_back(text.substr(start, index - 1));
            start = index + 1;
        end
    if (fields.size() < 4 || fields.size() > 5) begin
        bench_error({"mbist_fault needs MACRO:A:BIT:VALUE[:ADDRESS], got ", text});
        return;
    end
    for (int index = 0; index < 6; index++) if (fields[0] == MACRO_NAMES[index]) macro = index;
    if (macro < 0) bench_error({"mbist_fault names no macro: ", fields[0]});
    if (fields[1] != "A") bench_error({"mbist_fault port must be A, the read port of every macro: ", fields[1]});
    if (!is_number(fields[2]) || fields[2].atoi() >= ((macro == 0) ? 64 : 32))
        bench_error({"mbist_fault bit out of the word: ", fields[2]});
    if (fields[3] != "0" && fields[3] != "1") bench_error({"mbist_fault value must be 0 or 1: ", fields[3]});
    if (fields.size() == 5 && (!is_number(fields[4]) || fields[4].atoi() > 1023))
        bench_error({"mbist_fault address out of range: ", fields[4]});
    if (error_count > 0) return;

    fault_bit     = fields[2].atoi();
    fault_value   = fields[3] == "1";
    fault_address = (fields.size() == 5) ? fields[4].atoi() : -1;
    fault_macro   = macro;
endfunction

task automatic test_mbist_fault();
    string       text;
    logic [15:0] result;
    logic [15:0] fail;
    logic [15:0] expected_fail;
    bit          expect_pass;

    arm_watchdog(1000.0);
    if (!$value$plusargs("mbist_fault=%s", text)) begin
        bench_error("run mbist_fault without +mbist_fault");
        return;
    end
    parse_mbist_fault(text);
    if (fault_macro < 0) return;
    $display("fault on %s bit %0d reads %0d at %s", MACRO_NAMES[fault_macro], fault_bit, fault_value,
             (fault_address < 0) ? "every address" : $sformatf("address %0d", fault_address));
    chip_reset();
    wait_link_up();

    // only the faulty macro fails, at the first address whose read shows the fault
    run_mbist(result);
    if (result[8] !== 1'b1) bench_error("MBIST_RESULT done bit clear");
    for (int macro = 0; macro < 6; macro++) begin
        spi_read(REG_MBIST_FAIL0 + 7'(macro), fail);
        $display("MBIST macro=%s result=%s", MACRO_NAMES[macro], (result[macro] && !fail[15]) ? "PASS" : "FAIL");
        expect_pass   = macro != fault_macro;
        expected_fail = expect_pass ? 16'h0000 : {6'b100000, 10'((fault_address < 0) ? 0 : fault_address)};
        if (result[macro] !== expect_pass || fail !== expected_fail)
            bench_error($sformatf("%s: MBIST_RESULT bit %0b and MBIST_FAIL_ADDR %h, expected %0b and %h",
                                  MACRO_NAMES[macro], result[macro], fail, expect_pass, expected_fail));
    end
    spi_expect(REG_STATUS, 16'h0004, 16'h000e);
endtask

// RUN: ERRORS
task automatic test_errors();
    logic [63:0] word = word_for(rate_from_cells(2.0e6), 16'd0, rate_from_cells(1.0e6), 4'd15, 4'd14, NRM_8);
    logic [15:0] data;

    arm_watchdog(4000.0);
    chip_reset();
    wait_link_up();
    spi_write(REG_CRM, 16'd255);
    spi_write(REG_IRQ_ENABLE, 16'h000f);
    param_write(0, word);
    send_event(10'd0, 1'b1);
    check_intervals(0, 4, rate_from_cells(1.0e6), "before errors");

    // CRC errors, more of them than there are credits
    for (int index = 0; index < 12; index++) send_bad_brm(10'd0, rate_from_cells(1.0e3), 0, -1);
    wait_inbound_idle();
    spi_expect(REG_CRC_ERRORS, 16'd12);
    spi_expect(REG_MALFORMED, 16'd0);
    spi_expect(REG_IRQ_STATUS, 16'h0001);
    if (irq !== 1'b1) bench_error("irq low with a CRC error enabled");
    check_intervals(0, 4, rate_from_cells(1.0e6), "after CRC errors");

    // forward BRMs, a cut-short BRM, stray words, reserved kind
    send_bad_brm(10'd0, rate_from_cells(1.0e3), 1, -1);
    send_bad_brm(10'd0, rate_from_cells(1.0e3), 1, -1);
    send_bad_brm(10'd0, rate_from_cells(1.0e3), 2, 10);
    send_event(10'd0, 1'b1);
    send_stray(16'h1234);
    send_stray(16'h0000);
    send_stray(16'hffff);
    send_reserved_kind(10'd0);
    send_reserved_kind(10'd5);
    wait_inbound_idle();
    spi_expect(REG_MALFORMED, 16'd8);
    spi_expect(REG_CRC_ERRORS, 16'd12);

    // a BRM with a CRC error and DIR = 0 counts as a CRC error only
    begin
        logic [15:0] words[24];
        rm_payload(words, 1'b0, 1'b0, 1'b0, 1'b0, 16'h4000, 16'h4000, 16'd0);
        words[10] ^= 16'h0001;
        queue_brm_words(10'd0, words, new_message(KIND_OTHER, 10'd0), -1);
    end
    wait_inbound_idle();
    spi_expect(REG_CRC_ERRORS, 16'd13);
    spi_expect(REG_MALFORMED, 16'd8);

    // grant errors
    grant_error_pulses_to_send = 5;
    #(2000.0);
    spi_expect(REG_GRANT_ERRORS, 16'd5);
    spi_expect(REG_IRQ_STATUS, 16'h0007);

    // a good BRM still acts afterwards
    send_brm(10'd0, 1'b0, 1'b1, 1'b1, rate_from_cells(500.0e3));
    #(SETTLE_NS);
    check_intervals(0, 4, rate_from_cells(500.0e3), "good BRM after errors");

    // interrupt clear, one bit at a time
    spi_write(REG_IRQ_STATUS, 16'h0001);
    spi_expect(REG_IRQ_STATUS, 16'h0006);
    if (irq !== 1'b1) bench_error("irq low with two bits still set");
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    #(200.0);
    if (irq !== 1'b0) bench_error("irq high with only disabled bits set");
    spi_write(REG_IRQ_ENABLE, 16'h000f);
    spi_write(REG_IRQ_STATUS, 16'h0006);
    #(200.0);
    if (irq !== 1'b0) bench_error("irq high after every bit was cleared");
    spi_expect(REG_IRQ_STATUS, 16'h0000);

    // saturation of the malformed and grant error counts
    for (int index = 0; index < 65540; index++) send_stray(16'(index));
    grant_error_pulses_to_send = 65540;
    while (tx_data.size() > 0 || grant_error_pulses_to_send > 0) @(negedge bclk);
    #(1000.0);
    spi_expect(REG_MALFORMED, 16'hffff);
    spi_expect(REG_GRANT_ERRORS, 16'hffff);
    spi_expect(REG_CRC_ERRORS, 16'd13);
    wait_inbound_idle();
    check_intervals(0, 4, rate_from_cells(500.0e3), "after saturation");
    quiesce_and_balance();
endtask

// RUN: SPI TIMING
logic [15:0] register_expected[32];

task automatic check_register_image(input string label);
    logic [15:0] data;
    logic [6:0]  addresses[9] = '{REG_CONTROL, REG_IRQ_ENABLE, REG_CRM, REG_CDF, REG_PARAM_CIRCUIT, REG_PARAM_DATA0,
                                  REG_PARAM_DATA0 + 7'd1, REG_PARAM_DATA0 + 7'd2, REG_PARAM_DATA0 + 7'd3};
    for (int index = 0; index < 9; index++) begin
        spi_read(addresses[index], data);
        if (data !== register_expected[addresses[index]])
            bench_error($sformatf("%s: register %h reads %h, expected %h", label, addresses[index], data,
                                  register_expected[addresses[index]]));
    end
endtask

task automatic test_spi_timing();
    logic [15:0] data;
    logic [6:0]  writable[8] = '{REG_IRQ_ENABLE, REG_CRM, REG_CDF, REG_PARAM_CIRCUIT, REG_PARAM_DATA0,
                                 REG_PARAM_DATA0 + 7'd1, REG_PARAM_DATA0 + 7'd2, REG_PARAM_DATA0 + 7'd3};
    logic [15:0] masks[8]    = '{16'h000f, 16'h00ff, 16'h000f, 16'h03ff, 16'hffff, 16'hffff, 16'hffff, 16'hffff};
    logic [6:0]  unlisted[8] = '{7'h07, 7'h0e, 7'h0f, 7'h16, 7'h17, 7'h20, 7'h40, 7'h7f};
    logic [63:0] words[4];

    arm_watchdog(2000.0);
    chip_reset();
    wait_link_up();

    // values after rst_n
    spi_expect(REG_ID, 16'h4b41);
    spi_expect(REG_STATUS, 16'h0001);
    spi_expect(REG_IRQ_STATUS, 16'h0000);
    spi_expect(REG_CRC_ERRORS, 16'h0000);
    spi_expect(REG_MALFORMED, 16'h0000);
    spi_expect(REG_GRANT_ERRORS, 16'h0000);
    spi_expect(REG_DECISIONS, 16'h0000);
    spi_expect(REG_WHEEL_LAG_MAX, 16'h0000);
    spi_expect(REG_MBIST_RESULT, 16'h0000);
    for (int macro = 0; macro < 6; macro++) spi_expect(REG_MBIST_FAIL0 + 7'(macro), 16'h0000);
    for (int index = 0; index < 32; index++) register_expected[index] = 16'h0000;
    register_expected[REG_CRM] = 16'h0020;
    register_expected[REG_CDF] = 16'h000b;
    check_register_image("after rst_n");

    // every writable register once, with spi_cs_n raised at its least hold
    for (int index = 0; index < 8; index++) begin
        data = 16'h5a5a ^ 16'(index * 16'h1111);
        spi_write(writable[index], data, CS_HOLD_NS);
        register_expected[writable[index]] = data & masks[index];
        check_register_image($sformatf("after writing %h", writable[index]));
    end
    for (int index = 0; index < 8; index++) begin
        spi_write(writable[index], 16'hffff, CS_HOLD_NS);
        register_expected[writable[index]] = masks[index];
        check_register_image($sformatf("after writing ones to %h", writable[index]));
    end

    // read-only and unlisted addresses ignore writes
    for (int index = 0; index < 8; index++) begin
        spi_write(unlisted[index], 16'hffff);
        spi_expect(unlisted[index], 16'h0000);
    end
    spi_write(REG_ID, 16'h0000);
    spi_write(REG_DECISIONS, 16'h1234);
    spi_write(REG_MBIST_RESULT, 16'hffff);
    spi_expect(REG_ID, 16'h4b41);
    spi_expect(REG_DECISIONS, 16'h0000);
    spi_expect(REG_MBIST_RESULT, 16'h0000);
    check_register_image("after writes to read-only addresses");

    // cut-short transactions have no effect
    for (int bits_sent = 1; bits_sent < 32; bits_sent += 5) begin
        spi_transfer({1'b1, REG_CRM, 8'd0, 16'h0011}, data, bits_sent);
        spi_transfer({1'b0, REG_CDF, 24'd0}, data, bits_sent);
    end
    spi_transfer({1'b1, REG_CRM, 8'd0, 16'h0011}, data, 31);
    check_register_image("after cut-short transactions");

    // long and least cs holds alternate
    for (int index = 0; index < 8; index++) begin
        spi_write(REG_CRM, 16'(index + 1), (index % 2 == 0) ? CS_HOLD_NS : 475.0);
        register_expected[REG_CRM] = 16'(index + 1);
        spi_expect(REG_CRM, 16'(index + 1));
    end
    check_register_image("after alternating holds");

    // parameter table through the indirect registers, bits [63:59] included
    words = '{64'hf800_1234_5678_9abc, 64'h0755_4000_7fff_0000, 64'h0000_0000_0000_0001, 64'hffff_ffff_ffff_ffff};
    for (int index = 0; index < 4; index++) param_write(index * 341, words[index]);
    for (int index = 0; index < 4; index++) param_check(index * 341);
    for (int index = 0; index < 4; index++) register_expected[REG_PARAM_DATA0 + index] = words[3][16*index +: 16];
    register_expected[REG_PARAM_CIRCUIT] = 16'(3 * 341);

    // the frame keeps running under a core soft reset, so the table stays reachable
    spi_write(REG_CONTROL, 16'h0001);
    spi_expect(REG_CONTROL, 16'h0001);
    param_write(5, 64'h0123_4567_89ab_cdef);
    param_table[5] = 64'h0123_4567_89ab_cdef;
    param_known[5] = 1'b1;
    spi_expect(REG_PARAM_COMMAND, 16'h0000);
    param_check(5);
    spi_write(REG_CONTROL, 16'h0000);
    wait_link_up();
    spi_expect(REG_PARAM_COMMAND, 16'h0000);
    param_check(5);
endtask

// RUN: BN CLEAR
task automatic check_ccr_run(input int base, input int first, input int last, input logic [15:0] rate,
                             input string label);
    for (int index = first; index <= last; index++)
        if (!frm_ccr_log.exists(base + index) || frm_ccr_log[base + index] !== rate)
            bench_error($sformatf("%s: FRM %0d has CCR %h, expected %h", label, index,
                                  frm_ccr_log.exists(base + index) ? frm_ccr_log[base + index] : 16'hxxxx, rate));
endtask

task automatic test_bn_clear();
    logic [15:0] pcr = rate_from_cells(2.0e6);
    logic [15:0] mcr = rate_from_cells(100.0e3);
    logic [63:0] word = word_for(pcr, mcr, pcr, 4'd15, 4'd14, NRM_2);
    int          frm_base;
    int          waiting_index;
    int          release_grants;
    logic [15:0] decisions;
    bit          placed = 1'b0;

    arm_watchdog(3000.0);
    grant_depth = 4;
    chip_reset();
    wait_link_up();
    spi_write(REG_CRM, 16'd16);
    spi_write(REG_CDF, 16'd15);

    // without a clear the FRM that finds the count at CRM asks for the decrease
    param_write(0, word);
    frm_base = frm_received;
    send_event(10'd0, 1'b1);
    while (frm_received < frm_base + 22) @(negedge bclk);
    check_ccr_run(frm_base, 1, 16, pcr, "before the CRM limit");
    check_ccr_run(frm_base, 18, 22, mcr, "after the CRM limit");

    // BN = 0 while an FRM grant waits for a grant credit
    // The chip spends its credits and fills the grant FIFO, and the decision after that waits. Only a few
    // grants go ahead of the stall, so that the waiting grant finds its count below CRM.
    for (int attempt = 0; attempt < 6 && !placed; attempt++) begin
        send_brm(10'd0, 1'b0, 1'b0, 1'b0, pcr);
        #(SETTLE_NS);
        wait_grants(0, grant_count[0] + 4 + attempt, 40000.0);
        grant_withhold = 1'b1;
        while (grant_credits_out > 0) @(negedge bclk);
        #((GRANT_FIFO_DEPTH + 1) * spacing_ns(pcr) + 2000.0);
        spi_read(REG_DECISIONS, decisions);
        if (decisions !== 16'(grant_total + GRANT_FIFO_DEPTH))
            bench_error($sformatf("DECISIONS reads %0d under the stall with %0d grants seen, so the grant FIFO is not full",
                                  decisions, grant_total % 65536));
        release_grants = grant_count[0];
        send_brm(10'd0, 1'b0, 1'b1, 1'b0, RATE_MAX);
        #(SETTLE_NS);
        burst_exempt = 10;
        release_grant_credits();
        wait_grants(0, release_grants + GRANT_FIFO_DEPTH + 1, 20000.0);
        waiting_index = frm_grant_count[0];
        if (!last_frm[0]) continue;
        placed = 1'b1;
        while (frm_received < frm_base + waiting_index + 22) @(negedge bclk);
        check_ccr_run(frm_base, waiting_index + 1, waiting_index + 16, pcr, "after a clear behind a waiting FRM grant");
        check_ccr_run(frm_base, waiting_index + 18, waiting_index + 22, mcr, "CRM limit after the clear");
    end
    if (!placed) bench_error("no FRM grant could be held in the wait");
    quiesce_and_balance();
endtask
