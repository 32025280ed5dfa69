`timescale 1ns / 1ps

module wheel_wrap_tb;

    import katydidon_tb_pkg::rate_value;
    import katydidon_tb_pkg::rate_from_cells;
    import katydidon_tb_pkg::param_word;
    import katydidon_tb_pkg::rm_payload;

    // PINS
    logic        clk = 1'b0;
    logic        bclk = 1'b0;
    logic        rst_n = 1'b1;

    logic [15:0] in_data = 16'd0;       // inbound port
    logic        in_valid = 1'b0;
    logic        in_start = 1'b0;
    wire         in_credit;

    wire  [9:0]  grant_vc;              // grant port
    wire         grant_frm;
    wire         grant_valid;
    wire         grant_parity;
    logic        grant_credit = 1'b0;

    wire  [15:0] frm_data;              // FRM port
    wire         frm_valid;
    wire         frm_start;
    logic        frm_credit = 1'b0;

    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    wire         irq;
    wire         monitor_0;
    wire         monitor_1;

    katydidon dut (
        .*,
        .grant_error (1'b0),
        .test_mode   (1'b0),
        .scan_en     (1'b0)
    );

    // SETTINGS
    localparam real    BCLK_NS           = 20.0;
    localparam longint WHEEL_RANGE       = 64'd1 << 19;    // ticks of the wheel time and the pointer
    localparam longint REVOLUTION        = 1024;
    localparam longint SPACING_LOW       = 32;
    localparam longint SPACING_CAP       = (64'd1 << 23) - (64'd1 << 15);
    localparam longint LAG_BOUND         = 256;
    localparam int     REVOLUTIONS_AFTER = 6;              // run length past 2^19 ticks
    localparam int     REACH_REVOLUTIONS = 4;              // least of them that the reach check accepts

    real    clk_ns        = 9.708;
    real    tick_ns;
    longint unit_rate     = 824_000_000;
    int     lag_irq_check = 1;                             // LAG_LIMIT and IRQ_STATUS[4] exist from release 1.1
    real    poll_us       = 40.0;

    initial begin
        void'($value$plusargs("clk_ns=%f", clk_ns));
        void'($value$plusargs("unit_rate=%d", unit_rate));
        void'($value$plusargs("lag_irq=%d", lag_irq_check));
        void'($value$plusargs("poll_us=%f", poll_us));
        tick_ns = 4.0 * clk_ns;
    end

    // CLOCKS
    bit running = 1'b1;

    initial begin
        #(1.0);
        while (running) #(clk_ns / 2.0) clk = ~clk;
    end

    initial begin
        #(2.7);
        while (running) #(BCLK_NS / 2.0) bclk = ~bclk;
    end

    // ERRORS
    // Each kind prints its first few lines, so a flood of one kind cannot hide the first line of another.
    typedef enum int {
        KIND_LAG,
        KIND_IRQ,
        KIND_EARLY,
        KIND_LATE,
        KIND_STOP,
        KIND_PORT,
        KIND_REACH
    } kind_t;

    localparam int    KINDS      = 7;
    localparam int    KIND_LINES = 6;
    localparam string KIND_NAMES [KINDS] = '{"lag", "interrupt", "early", "late", "stopped", "port", "reach"};

    int errors;
    int errors_of [KINDS];

    function automatic void report(input kind_t kind, input string message);
        if (!running) return;
        errors++;
        errors_of[kind]++;
        if (errors_of[kind] <= KIND_LINES) $display("ERROR %0.1f ns %s", $realtime, message);
    endfunction

    // CIRCUIT TABLE
    // Rates in cells/s. At 824,000,000 units/s they give spacings of 4.4, 6.7 and 11.3 ticks, then 37, 258 and
    // 644 ticks, then 990 to 3,220 ticks around one revolution, then 0.5 ms to 10.1 ms and two at the cap.
    // The grade's unit rate makes every spacing 6.8% longer and puts the 99 cells/s circuit at the cap as well.
    localparam int CIRCUITS = 21;
    localparam int VC_OF [CIRCUITS] = '{5, 6, 700, 1023, 64, 200, 300, 301, 302, 303, 304, 305, 306, 307, 400, 401,
                                        402, 403, 404, 405, 406};
    localparam real CELLS_OF [CIRCUITS] = '{5.85e6, 3.84e6, 2.28e6, 7.0e5, 1.0e5, 4.0e4, 2.6e4, 2.52e4, 25146.5,
                                            2.5e4, 2.3e4, 1.67e4, 1.256e4, 8.0e3, 2.0e3, 600.0, 240.0, 140.0, 99.0,
                                            50.0, 0.0};
    localparam logic [2:0] NRM_CODE_OF [CIRCUITS] = '{3'd4, 3'd4, 3'd4, 3'd3, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2,
                                                      3'd2, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0,
                                                      3'd0};

    // A circuit slower than this is activated at a chosen tick, so that it is granted shortly after 2^19 ticks
    // as well as on both sides of 2^18.
    localparam longint ALIGN_ABOVE_TICKS = 1500;

    int          circuit_of [1024];       // table index of a vc, -1 if unused
    logic [15:0] rate_of [CIRCUITS];
    longint      spacing_of [CIRCUITS];   // units, 32 a tick
    bit          activated [CIRCUITS];
    realtime     event_sent_at [CIRCUITS];
    int          grants [CIRCUITS];
    int          frm_grants [CIRCUITS];
    int          frms_of [CIRCUITS];
    realtime     first_grant [CIRCUITS];
    realtime     last_grant [CIRCUITS];
    realtime     recent [CIRCUITS][8];    // the last eight grant times, by grant number mod 8
    real         late_excess [CIRCUITS];  // largest interval beyond the rounded-up spacing, in ticks
    realtime     late_excess_at [CIRCUITS];
    real         early_margin [CIRCUITS]; // least margin over the early bound, in ns

    // Spacing by the formula of the design plan, section Spacing and arrival, at the chosen unit rate.
    function automatic longint spacing_units(input logic [15:0] rate);
        longint value = rate_value(rate);
        longint quotient;
        if (value == 0) return SPACING_CAP;
        quotient = (unit_rate * 512 + value - 1) / value;
        return quotient < SPACING_LOW ? SPACING_LOW : quotient > SPACING_CAP ? SPACING_CAP : quotient;
    endfunction

    function automatic longint ceil_ticks(input longint units);
        return (units + 31) / 32;
    endfunction

    // GRANT TIMING TOLERANCE
    // A grant crosses the grant FIFO into bclk. Decisions are at least a tick apart and the port drains one
    // grant per bclk cycle with credits always to spare, so the FIFO never holds two and the decision to pin
    // delay varies only with the bclk phase at the crossing and the synchronizer, two bclk cycles in all.
    localparam real PIN_JITTER_NS = 2.0 * BCLK_NS;

    // SAR: INBOUND LINK
    logic [15:0] tx_word [$];
    bit          tx_header [$];
    int          tx_event_of [$];         // table index of an active event, else -1
    int          inbound_credits;
    int          messages_sent;
    bit          link_up;
    realtime     link_up_at;

    function automatic void queue_word(input logic [15:0] word, input bit header, input int event_of);
        tx_word.push_back(word);
        tx_header.push_back(header);
        tx_event_of.push_back(event_of);
    endfunction

    function automatic void send_active(input int index);
        queue_word({2'b01, 4'd0, 10'(VC_OF[index])}, 1'b1, index);
    endfunction

    // The network answers with ER at the top of the range, so only PCR and MCR bound the new ACR.
    function automatic void send_brm(input int index, input logic ci);
        logic [15:0] words [24];
        rm_payload(words, 1'b1, 1'b0, ci, 1'b0, 16'h7fff, rate_of[index], rate_of[index]);
        queue_word({2'b00, 4'd0, 10'(VC_OF[index])}, 1'b1, -1);
        foreach (words[word]) queue_word(words[word], 1'b0, -1);
    endfunction

    // SAR: GRANT AND FRM LINKS
    localparam int GRANT_DEPTH  = 16;
    localparam int FRM_DEPTH    = 4;
    localparam int RETURN_DELAY = 4;      // bclk cycles from a grant or an FRM to its credit

    longint bclk_cycle;
    int     grant_credits_held;           // credits the chip holds
    int     frm_credits_held;
    int     grant_credits_to_give;
    int     frm_credits_to_give;
    longint grant_return_at [$];
    longint frm_return_at [$];
    int     frm_word_index = -1;
    int     frm_index;
    int     frm_total;
    int     grant_total;

    // The SAR samples and drives on the falling edge of bclk, half a cycle away from the chip's edge.
    always @(negedge bclk) begin
        bclk_cycle++;
        if (link_up) begin
            take_outputs();
            drive_inputs();
        end else if (rst_n && in_credit) begin
            link_up    = 1'b1;
            link_up_at = $realtime;
            inbound_credits       = 1;
            grant_credits_to_give = GRANT_DEPTH;
            frm_credits_to_give   = FRM_DEPTH;
        end
    end

    function automatic void take_outputs();
        int index;

        if (in_credit) begin
            inbound_credits++;
            if (inbound_credits > 8) report(KIND_PORT, $sformatf("%0d inbound credits held", inbound_credits));
        end

        if (grant_valid) begin
            grant_total++;
            grant_credits_held--;
            if (grant_credits_held < 0) report(KIND_PORT, $sformatf("grant of circuit %0d without a credit", grant_vc));
            grant_return_at.push_back(bclk_cycle + RETURN_DELAY);
            index = circuit_of[grant_vc];
            if (^{grant_vc, grant_frm, grant_parity} !== 1'b1)
                report(KIND_PORT, $sformatf("grant parity even for circuit %0d", grant_vc));
            else if (index < 0 || !activated[index])
                report(KIND_PORT, $sformatf("grant for circuit %0d, which was never activated", grant_vc));
            else
                grant_seen(index, grant_frm);
        end

        if (frm_valid && frm_start) begin
            if (frm_word_index >= 0) report(KIND_PORT, "FRM header inside an FRM");
            frm_credits_held--;
            if (frm_credits_held < 0) report(KIND_PORT, "FRM sent without an FRM credit");
            frm_index      = circuit_of[frm_data[9:0]];
            frm_word_index = 0;
        end else if (frm_valid) begin
            if (frm_word_index < 0) report(KIND_PORT, "FRM payload word outside an FRM");
            else frm_word_index++;
            if (frm_word_index == 24) begin
                frm_word_index = -1;
                frm_total++;
                frm_return_at.push_back(bclk_cycle + RETURN_DELAY);
                if (frm_index < 0) begin
                    report(KIND_PORT, "FRM for a circuit that was never activated");
                end else begin
                    frms_of[frm_index]++;
                    if (frms_of[frm_index] % 4 == 0) send_brm(frm_index, frms_of[frm_index] % 8 == 0);
                end
            end
        end else if (frm_word_index >= 0) begin
            report(KIND_PORT, $sformatf("FRM broken off after %0d payload words", frm_word_index));
            frm_word_index = -1;
        end
    endfunction

    function automatic void drive_inputs();
        grant_credit = 1'b0;
        frm_credit   = 1'b0;
        in_valid     = 1'b0;
        in_start     = 1'b0;
        in_data      = 16'd0;

        if (grant_credits_to_give > 0) begin
            grant_credits_to_give--;
            grant_credit = 1'b1;
        end else if (grant_return_at.size() > 0 && grant_return_at[0] <= bclk_cycle) begin
            void'(grant_return_at.pop_front());
            grant_credit = 1'b1;
        end
        grant_credits_held += grant_credit;

        if (frm_credits_to_give > 0) begin
            frm_credits_to_give--;
            frm_credit = 1'b1;
        end else if (frm_return_at.size() > 0 && frm_return_at[0] <= bclk_cycle) begin
            void'(frm_return_at.pop_front());
            frm_credit = 1'b1;
        end
        frm_credits_held += frm_credit;

        if (tx_word.size() == 0 || (tx_header[0] && inbound_credits == 0)) return;
        if (tx_header[0]) begin
            inbound_credits--;
            messages_sent++;
        end
        if (tx_event_of[0] >= 0) event_sent_at[tx_event_of[0]] = $realtime;
        in_valid = 1'b1;
        in_start = tx_header[0];
        in_data  = tx_word.pop_front();
        void'(tx_header.pop_front());
        void'(tx_event_of.pop_front());
    endfunction

    // GRANT CHECKS
    // Between decisions k and k+n of a circuit the wheel time advances by at least floor(n S / 32) ticks, and
    // it advances at most one tick per frame, so the grants at the pins are at least that many ticks apart
    // less the pin jitter. Each grant is held against the eight before it and against the first.
    function automatic void early_check(input int index, input realtime now, input realtime earlier, input int steps);
        real bound  = real'((longint'(steps) * spacing_of[index]) / 32) * tick_ns - PIN_JITTER_NS;
        real margin = (now - earlier) - bound;
        if (margin < early_margin[index]) early_margin[index] = margin;
        if (margin < 0.0)
            report(KIND_EARLY, $sformatf("circuit %0d granted %0.1f ns early, %0.1f ns after its grant %0d back",
                                         VC_OF[index], -margin, now - earlier, steps));
    endfunction

    function automatic void grant_seen(input int index, input logic frm);
        realtime now = $realtime;
        real     excess;
        int      count = grants[index];

        if (count == 0) begin
            first_grant[index] = now;
            if (now - event_sent_at[index] > 10000.0)
                report(KIND_LATE, $sformatf("circuit %0d first granted %0.1f us after its active event", VC_OF[index],
                                            (now - event_sent_at[index]) / 1000.0));
        end else begin
            for (int steps = 1; steps <= 8 && steps <= count; steps++)
                early_check(index, now, recent[index][(count - steps) % 8], steps);
            if (count > 8) early_check(index, now, first_grant[index], count);
            excess = (now - last_grant[index]) / tick_ns - real'(ceil_ticks(spacing_of[index]));
            if (excess > late_excess[index]) begin
                late_excess[index]    = excess;
                late_excess_at[index] = now;
            end
        end
        recent[index][count % 8] = now;
        last_grant[index] = now;
        grants[index]++;
        if (frm) frm_grants[index]++;
    endfunction

    // IRQ PIN
    bit irq_watch;
    bit irq_seen_high;
    bit irq_was_high;

    always @(negedge bclk) begin
        if (irq_watch && irq !== 1'b0 && !irq_was_high)
            report(KIND_IRQ, $sformatf("irq rises (%b) with only IRQ_ENABLE[4] set and LAG_LIMIT at 256", irq));
        irq_was_high = irq_watch && irq !== 1'b0;
        if (irq === 1'b1) irq_seen_high = 1'b1;
    end

    // SPI MASTER
    typedef enum logic [6:0] {
        ADDRESS_ID            = 7'h00,
        ADDRESS_STATUS        = 7'h02,
        ADDRESS_IRQ_STATUS    = 7'h03,
        ADDRESS_IRQ_ENABLE    = 7'h04,
        ADDRESS_PARAM_CIRCUIT = 7'h08,
        ADDRESS_PARAM_COMMAND = 7'h09,
        ADDRESS_PARAM_DATA    = 7'h0a,
        ADDRESS_WHEEL_LAG     = 7'h14,
        ADDRESS_WHEEL_LAG_MAX = 7'h15,
        ADDRESS_LAG_LIMIT     = 7'h16
    } address_t;

    // MOSI leaves the top of the shift register after each falling edge, and MISO enters at the bottom just
    // before each rising edge, so the read data ends up in the low half.
    task automatic spi(input logic [31:0] frame, output logic [15:0] data_in);
        logic [31:0] shift = frame;
        spi_cs_n = 1'b0;
        #(10.0);
        repeat (32) begin
            spi_mosi = shift[31];
            #(50.0);
            shift    = {shift[30:0], spi_miso};
            spi_sclk = 1'b1;
            #(50.0);
            spi_sclk = 1'b0;
        end
        #(50.0);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        data_in  = shift[15:0];
        #(250.0);
    endtask

    task automatic write_register(input logic [6:0] address, input logic [15:0] data);
        logic [15:0] ignored;
        spi({1'b1, address, 8'd0, data}, ignored);
    endtask

    task automatic read_register(input logic [6:0] address, output logic [15:0] data);
        spi({1'b0, address, 24'd0}, data);
    endtask

    task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string name);
        logic [15:0] data;
        read_register(address, data);
        if (data !== expected) report(KIND_PORT, $sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    // PARAMETER TABLE
    logic [15:0] data_written [4];

    task automatic load_circuit(input int index);
        logic [63:0] word = param_word(rate_of[index], rate_of[index], rate_of[index], 4'd11, 4'd11,
                                       NRM_CODE_OF[index]);
        foreach (data_written[part]) begin
            logic [15:0] half = word[16*part +: 16];
            if (half === data_written[part]) continue;
            write_register(ADDRESS_PARAM_DATA + 7'(part), half);
            data_written[part] = half;
        end
        write_register(ADDRESS_PARAM_CIRCUIT, 16'(VC_OF[index]));
        write_register(ADDRESS_PARAM_COMMAND, 16'h0002);
    endtask

    // WHEEL TIME SEEN FROM THE PINS
    // The wheel starts a cycle after the init sweep ends, and the first inbound credit comes three bclk edges
    // after it, so ticks are counted from there.
    function automatic real tick_estimate();
        return ($realtime - (link_up_at - 3.0 * BCLK_NS)) / tick_ns;
    endfunction

    task automatic wait_tick(input real tick);
        real ahead = tick - tick_estimate();
        if (ahead > 0.0) #(ahead * tick_ns);
    endtask

    // Activation of a slow circuit at the tick that puts one of its grants near 2^19 + offset ticks. The insert
    // lands a few ticks after the event, which the offsets leave room for.
    task automatic activate_at(input int index, input longint ready_tick, input longint offset);
        longint target = (WHEEL_RANGE + offset) * 32;
        longint ready  = ready_tick * 32;
        longint start  = ready + (target - ready) % spacing_of[index];
        wait_tick(real'(start / 32) - 2.0);
        activated[index] = 1'b1;
        send_active(index);
    endtask

    // REACH
    // These counts read the wheel scheduler by name. They show what the run covered and decide no check of
    // behaviour.
    longint  wrap_moves;
    longint  wrap_moves_high;
    bit      passed_high_bit;
    bit      passed_range;
    realtime passed_high_bit_at;
    realtime passed_range_at;
    longint  ticks_after_range;
    logic [18:0] wheel_time_last;

    always @(negedge clk) begin
        if (dut.u_core.u_wheel.phase3 && dut.u_core.u_wheel.sweep_done) begin
            if (!dut.u_core.u_wheel.stay && dut.u_core.u_wheel.best_found
                && dut.u_core.u_wheel.pointer_next[9:0] < dut.u_core.u_wheel.pointer[9:0]) begin
                wrap_moves++;
                if (dut.u_core.u_wheel.pointer[18]) wrap_moves_high++;
            end
        end
        if (dut.u_core.u_wheel.wheel_time != wheel_time_last) begin
            if (!wheel_time_last[18] && dut.u_core.u_wheel.wheel_time[18] && !passed_high_bit) begin
                passed_high_bit    = 1'b1;
                passed_high_bit_at = $realtime;
            end
            if (dut.u_core.u_wheel.wheel_time < wheel_time_last && !passed_range) begin
                passed_range    = 1'b1;
                passed_range_at = $realtime;
            end
            if (passed_range) ticks_after_range += 19'(dut.u_core.u_wheel.wheel_time - wheel_time_last);
            wheel_time_last = dut.u_core.u_wheel.wheel_time;
        end
    end

    // WATCHDOG
    real limit_ms;

    initial begin
        #(10.0);
        limit_ms = real'(WHEEL_RANGE + REVOLUTIONS_AFTER * REVOLUTION) * tick_ns / 1.0e6 + 3.0;
        void'($value$plusargs("watchdog_ms=%f", limit_ms));
        #(limit_ms * 1.0e6);
        if (running) begin
            running = 1'b0;
            $display("ERROR %0.1f ns watchdog expired after %0.1f ms", $realtime, limit_ms);
            $display("WHEEL WRAP FAIL");
        end
    end

    // RUN
    logic [15:0] lag_max_largest;
    logic [15:0] lag_largest;
    int          polls;

    task automatic poll_lag(input bit clear);
        logic [15:0] value;
        read_register(ADDRESS_WHEEL_LAG_MAX, value);
        if (value > lag_max_largest) lag_max_largest = value;
        if (value > 16'(LAG_BOUND)) report(KIND_LAG, $sformatf("WHEEL_LAG_MAX reads %0d ticks", value));
        if (clear) write_register(ADDRESS_WHEEL_LAG_MAX, 16'd0);
        read_register(ADDRESS_WHEEL_LAG, value);
        if (value > lag_largest) lag_largest = value;
        if (value > 16'(LAG_BOUND)) report(KIND_LAG, $sformatf("WHEEL_LAG reads %0d ticks", value));
        read_register(ADDRESS_IRQ_STATUS, value);
        if (value[4]) report(KIND_IRQ, $sformatf("IRQ_STATUS reads %h: wheel lag above LAG_LIMIT", value));
        else if (value != 16'd0) report(KIND_PORT, $sformatf("IRQ_STATUS reads %h", value));

        // A set bit is cleared, so that the next event shows on its own at the pin and in the register.
        if (value != 16'd0) write_register(ADDRESS_IRQ_STATUS, value);
        polls++;
    endtask

    initial run_bench();

    task automatic run_bench();
        logic [15:0] value;
        longint      end_tick = WHEEL_RANGE + REVOLUTIONS_AFTER * REVOLUTION;
        int          aligned = 0;

        if ($value$plusargs("run_ticks=%d", end_tick)) $display("run ends at tick %0d by request", end_tick);

        for (int vc = 0; vc < 1024; vc++) circuit_of[vc] = -1;
        #(5.0);
        for (int index = 0; index < CIRCUITS; index++) begin
            circuit_of[VC_OF[index]] = index;
            rate_of[index]      = rate_from_cells(CELLS_OF[index]);
            spacing_of[index]   = spacing_units(rate_of[index]);
            early_margin[index] = 1.0e12;
        end
        $display("clk %0.3f ns, tick %0.3f ns, %0d units/s", clk_ns, tick_ns, unit_rate);
        if (!lag_irq_check) $display("LAG_LIMIT and IRQ_STATUS[4] not checked, as in release 1.0");
        for (int index = 0; index < CIRCUITS; index++)
            $display("circuit %4d rate %h %12.1f cells/s spacing %8d units %11.3f ticks Nrm %0d", VC_OF[index],
                     rate_of[index], real'(rate_value(rate_of[index])) / 512.0, spacing_of[index],
                     real'(spacing_of[index]) / 32.0, 2 << NRM_CODE_OF[index]);

        // reset and links
        #(50.0);
        rst_n = 1'b0;
        #(300.0);
        rst_n = 1'b1;
        for (int step = 0; step < 300 && !link_up; step++) #(100.0);
        if (!link_up) begin
            report(KIND_PORT, "no inbound credit within 30 us of the reset");
            finish_run();
            return;
        end
        expect_register(ADDRESS_ID, 16'h4b41, "ID");
        read_register(ADDRESS_STATUS, value);
        if (!value[0]) report(KIND_PORT, $sformatf("STATUS reads %h after the first inbound credit", value));

        // lag interrupt
        write_register(ADDRESS_LAG_LIMIT, 16'd256);
        write_register(ADDRESS_IRQ_ENABLE, 16'h0010);
        if (lag_irq_check) begin
            expect_register(ADDRESS_LAG_LIMIT, 16'd256, "LAG_LIMIT");
            expect_register(ADDRESS_IRQ_ENABLE, 16'h0010, "IRQ_ENABLE");
        end
        irq_watch = 1'b1;

        // slow circuits first, slowest first, each activated at its own tick
        for (int index = CIRCUITS - 1; index >= 0; index--) begin
            automatic int     chosen = index;
            automatic longint offset = 2300 + 271 * aligned;
            automatic longint ready;
            if (spacing_of[index] <= ALIGN_ABOVE_TICKS * 32) continue;
            load_circuit(index);
            ready = longint'(tick_estimate()) + 16;
            aligned++;
            fork
                activate_at(chosen, ready, offset);
            join_none
        end
        for (int index = 0; index < CIRCUITS; index++) begin
            if (spacing_of[index] > ALIGN_ABOVE_TICKS * 32) continue;
            load_circuit(index);
            activated[index] = 1'b1;
            send_active(index);
        end
        $display("setup done at tick %0.0f, %0d circuits activated at chosen ticks", tick_estimate(), aligned);
        if (lag_irq_check) irq_control();

        // run
        while (running && tick_estimate() < real'(end_tick)) begin
            #(poll_us * 1000.0);
            poll_lag(polls % 8 == 7);
        end
        if (!running) return;
        poll_lag(1'b0);
        irq_watch = 1'b0;
        late_and_stop_checks();
        finish_run();
    endtask

    // A decision is late by at most the lag of the pointer, so every interval is within the rounded-up spacing
    // plus the largest WHEEL_LAG_MAX of the run, one tick for its register and the pin jitter. A circuit whose
    // last grant lies further back than that bound at the end has stopped.
    function automatic void late_and_stop_checks();
        real allowed = real'(lag_max_largest > 16'(LAG_BOUND) ? LAG_BOUND : lag_max_largest) + 1.0
                     + PIN_JITTER_NS / tick_ns;
        real silent;
        for (int index = 0; index < CIRCUITS; index++) begin
            if (grants[index] == 0) begin
                report(KIND_STOP, $sformatf("circuit %0d never granted", VC_OF[index]));
                continue;
            end
            if (late_excess[index] > allowed)
                report(KIND_LATE, $sformatf("circuit %0d interval to %0.1f ns is %0.2f ticks over %0d, allowed %0.2f",
                                            VC_OF[index], late_excess_at[index], late_excess[index],
                                            ceil_ticks(spacing_of[index]), allowed));
            silent = ($realtime - last_grant[index]) / tick_ns - real'(ceil_ticks(spacing_of[index]));
            if (silent > allowed)
                report(KIND_STOP, $sformatf("circuit %0d stopped, last granted %0.1f us ago, spacing %0.3f ticks",
                                            VC_OF[index], ($realtime - last_grant[index]) / 1000.0,
                                            real'(spacing_of[index]) / 32.0));
        end
    endfunction

    // With LAG_LIMIT at 0 any lag sets IRQ_STATUS[4], and the fast circuits make some lag in every revolution,
    // so the pin and the bit must both show it. This shows that the bench sees the interrupt that it checks for.
    task automatic irq_control();
        logic [15:0] value;
        irq_watch     = 1'b0;
        irq_seen_high = 1'b0;
        write_register(ADDRESS_LAG_LIMIT, 16'd0);
        #(40000.0);
        read_register(ADDRESS_IRQ_STATUS, value);
        if (!value[4]) report(KIND_IRQ, $sformatf("IRQ_STATUS reads %h with LAG_LIMIT at 0", value));
        if (!irq_seen_high) report(KIND_IRQ, "irq stays low with LAG_LIMIT at 0");
        $display("interrupt control: IRQ_STATUS %h with LAG_LIMIT at 0, irq seen high %0d", value, irq_seen_high);
        write_register(ADDRESS_LAG_LIMIT, 16'd256);
        write_register(ADDRESS_IRQ_STATUS, 16'h0010);
        expect_register(ADDRESS_LAG_LIMIT, 16'd256, "LAG_LIMIT");
        irq_watch = 1'b1;
    endtask

    task automatic finish_run();
        int both_sides_high = 0;
        int both_sides_range = 0;

        $display("circuit  grants   FRMs  spacing (ticks)  mean interval  late excess  early margin (ns)");
        for (int index = 0; index < CIRCUITS; index++) begin
            $display("%7d %7d %6d %16.3f %14.3f %12.2f %17.1f", VC_OF[index], grants[index], frm_grants[index],
                     real'(spacing_of[index]) / 32.0,
                     grants[index] > 1 ? (last_grant[index] - first_grant[index]) / tick_ns / (grants[index] - 1) : 0.0,
                     late_excess[index], grants[index] > 1 ? early_margin[index] : 0.0);
            if (passed_high_bit && first_grant[index] < passed_high_bit_at && last_grant[index] > passed_high_bit_at)
                both_sides_high++;
            if (passed_range && first_grant[index] < passed_range_at && last_grant[index] > passed_range_at)
                both_sides_range++;
        end
        $display("%0d grants, %0d FRMs, %0d messages sent, %0d lag polls", grant_total, frm_total, messages_sent,
                 polls);
        $display("largest WHEEL_LAG_MAX %0d ticks, largest WHEEL_LAG %0d ticks", lag_max_largest, lag_largest);

        $display("reach: pointer moves into the next revolution %0d, of them with pointer bit 18 set %0d", wrap_moves,
                 wrap_moves_high);
        $display("reach: wheel time passed 2^18 ticks at %0.3f ms and 2^19 ticks at %0.3f ms, then ran %0d ticks",
                 passed_high_bit_at / 1.0e6, passed_range_at / 1.0e6, ticks_after_range);
        $display("reach: circuits granted on both sides of 2^18 %0d and of 2^19 %0d, of %0d", both_sides_high,
                 both_sides_range, CIRCUITS);
        if (wrap_moves_high == 0) report(KIND_REACH, "reach: no move into the next revolution with pointer bit 18 set");
        if (!passed_high_bit) report(KIND_REACH, "reach: the wheel time never passed 2^18 ticks");
        if (!passed_range) report(KIND_REACH, "reach: the wheel time never passed 2^19 ticks");
        if (ticks_after_range < REACH_REVOLUTIONS * REVOLUTION)
            report(KIND_REACH, $sformatf("reach: only %0d ticks after 2^19, fewer than %0d revolutions",
                                         ticks_after_range, REACH_REVOLUTIONS));
        if (both_sides_high != CIRCUITS || both_sides_range != CIRCUITS)
            report(KIND_REACH, "reach: not every circuit was granted on both sides of both boundaries");

        $write("%0d errors", errors);
        for (int kind = 0; kind < KINDS; kind++)
            if (errors_of[kind] > 0) $write(", %s %0d", KIND_NAMES[kind], errors_of[kind]);
        $display("");
        if (errors == 0) $display("WHEEL WRAP PASS");
        else $display("WHEEL WRAP FAIL");
        running = 1'b0;
    endtask

endmodule
