`timescale 1ns / 1ps

module param_reset_tb;

    import katydidon_tb_pkg::random_t;
    import katydidon_tb_pkg::random_next;
    import katydidon_tb_pkg::random_below;

    // PINS
    logic        clk = 1'b0;
    logic        bclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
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
        .in_data      (16'd0),
        .in_valid     (1'b0),
        .in_start     (1'b0),
        .in_credit    (in_credit),
        .frm_data     (frm_data),
        .frm_valid    (frm_valid),
        .frm_start    (frm_start),
        .frm_credit   (1'b0),
        .grant_vc     (grant_vc),
        .grant_frm    (grant_frm),
        .grant_valid  (grant_valid),
        .grant_parity (grant_parity),
        .grant_credit (1'b0),
        .grant_error  (1'b0),
        .irq          (irq),
        .clk          (clk),
        .bclk         (bclk),
        .rst_n        (rst_n),
        .spi_sclk     (spi_sclk),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .monitor_0    (monitor_0),
        .monitor_1    (monitor_1)
    );

    // CLOCKS
    localparam real CLK_PERIOD_NS = 9.708;
    localparam real BCLK_HALF_NS  = 10.0;

    // The clocks stop after the verdict, so the run ends without $finish.
    bit      running = 1'b1;
    realtime clk_rise_at = -1.0;    // time of the latest rising edge of clk
    longint  clk_rises;             // index of that edge

    // The edge time is taken before clk rises, so every change caused by the edge sees it.
    initial begin
        #(1.0);
        while (running) begin
            clk_rise_at = $realtime;
            clk_rises++;
            clk = 1'b1;
            #(CLK_PERIOD_NS / 2.0);
            clk = 1'b0;
            #(CLK_PERIOD_NS / 2.0);
        end
    end

    initial begin
        #(3.3);
        while (running) #(BCLK_HALF_NS) bclk = ~bclk;
    end

    // MACRO PINS
`ifdef NETLIST
    wire        macro_clk       = dut.\u_core.u_param_ram.u_macro .A_CLK;
    wire        macro_men       = dut.\u_core.u_param_ram.u_macro .A_MEN;
    wire        macro_wen       = dut.\u_core.u_param_ram.u_macro .A_WEN;
    wire        macro_ren       = dut.\u_core.u_param_ram.u_macro .A_REN;
    wire [9:0]  macro_addr      = dut.\u_core.u_param_ram.u_macro .A_ADDR;
    wire [63:0] macro_din       = dut.\u_core.u_param_ram.u_macro .A_DIN;
    wire [63:0] macro_bm        = dut.\u_core.u_param_ram.u_macro .A_BM;
    wire        macro_dly       = dut.\u_core.u_param_ram.u_macro .A_DLY;
    wire        macro_bist_en   = dut.\u_core.u_param_ram.u_macro .A_BIST_EN;
    wire        macro_bist_men  = dut.\u_core.u_param_ram.u_macro .A_BIST_MEN;
    wire        macro_bist_wen  = dut.\u_core.u_param_ram.u_macro .A_BIST_WEN;
    wire        macro_bist_ren  = dut.\u_core.u_param_ram.u_macro .A_BIST_REN;
    wire [9:0]  macro_bist_addr = dut.\u_core.u_param_ram.u_macro .A_BIST_ADDR;
    wire [63:0] macro_bist_din  = dut.\u_core.u_param_ram.u_macro .A_BIST_DIN;
    wire [63:0] macro_bist_bm   = dut.\u_core.u_param_ram.u_macro .A_BIST_BM;
`else
    wire        macro_clk       = dut.u_core.u_param_ram.u_macro.A_CLK;
    wire        macro_men       = dut.u_core.u_param_ram.u_macro.A_MEN;
    wire        macro_wen       = dut.u_core.u_param_ram.u_macro.A_WEN;
    wire        macro_ren       = dut.u_core.u_param_ram.u_macro.A_REN;
    wire [9:0]  macro_addr      = dut.u_core.u_param_ram.u_macro.A_ADDR;
    wire [63:0] macro_din       = dut.u_core.u_param_ram.u_macro.A_DIN;
    wire [63:0] macro_bm        = dut.u_core.u_param_ram.u_macro.A_BM;
    wire        macro_dly       = dut.u_core.u_param_ram.u_macro.A_DLY;
    wire        macro_bist_en   = dut.u_core.u_param_ram.u_macro.A_BIST_EN;
    wire        macro_bist_men  = dut.u_core.u_param_ram.u_macro.A_BIST_MEN;
    wire        macro_bist_wen  = dut.u_core.u_param_ram.u_macro.A_BIST_WEN;
    wire        macro_bist_ren  = dut.u_core.u_param_ram.u_macro.A_BIST_REN;
    wire [9:0]  macro_bist_addr = dut.u_core.u_param_ram.u_macro.A_BIST_ADDR;
    wire [63:0] macro_bist_din  = dut.u_core.u_param_ram.u_macro.A_BIST_DIN;
    wire [63:0] macro_bist_bm   = dut.u_core.u_param_ram.u_macro.A_BIST_BM;
`endif

    // CHECK REPORTING
    localparam int REPORT_LINES = 1000;

    int    error_count;
    int    case_index;
    string case_step = "power-up";

    function automatic void bench_error(input string message);
        error_count++;
        if (error_count <= REPORT_LINES)
            $display("ERROR %0.3f ns, case %0d, %s: %s", $realtime, case_index, case_step, message);
    endfunction

    // PIN CHANGES AWAY FROM CLK
    // A vector can move in several delta cycles of one step, so each pin is reported once per step.
    localparam int PIN_COUNT = 14;
    localparam string PIN_NAMES [PIN_COUNT] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_DLY",
                                                 "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
                                                 "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"};

    bit      monitor_armed;
    int      violations;
    int      violation_cases;
    int      pin_violations [PIN_COUNT];
    realtime pin_reported_at [PIN_COUNT];
    int      last_violation_case = -1;

    function automatic void pin_moved(input int pin);
        if (!monitor_armed || $realtime == clk_rise_at || $realtime == pin_reported_at[pin]) return;
        pin_reported_at[pin] = $realtime;
        violations++;
        pin_violations[pin]++;
        if (case_index != last_violation_case) begin
            last_violation_case = case_index;
            violation_cases++;
        end
        if (violations <= REPORT_LINES) begin
            $write("VIOLATION %s changed at %0.3f ns, %0.3f ns after the rising clk edge at %0.3f ns ", PIN_NAMES[pin],
                   $realtime, $realtime - clk_rise_at, clk_rise_at);
            $display("(case %0d, %s, rst_n %b)", case_index, case_step, rst_n);
        end
    endfunction

    always @(macro_men)       pin_moved(0);
    always @(macro_wen)       pin_moved(1);
    always @(macro_ren)       pin_moved(2);
    always @(macro_addr)      pin_moved(3);
    always @(macro_din)       pin_moved(4);
    always @(macro_bm)        pin_moved(5);
    always @(macro_dly)       pin_moved(6);
    always @(macro_bist_en)   pin_moved(7);
    always @(macro_bist_men)  pin_moved(8);
    always @(macro_bist_wen)  pin_moved(9);
    always @(macro_bist_ren)  pin_moved(10);
    always @(macro_bist_addr) pin_moved(11);
    always @(macro_bist_din)  pin_moved(12);
    always @(macro_bist_bm)   pin_moved(13);

    // ACCESSES AT THE MACRO
    // The pins are sampled at the rising edge of A_CLK as the macro samples them.
    typedef struct {
        logic [9:0]  address;
        logic [63:0] data;
        longint      edge_index;
    } write_t;

    longint men_cycles;
    longint writes_seen;
    longint target_writes;          // writes of circuit N, the circuit under reset
    longint clock_mismatches;
    write_t write_log[$];

    always @(posedge macro_clk) begin
        if ($realtime != clk_rise_at) begin
            clock_mismatches++;
            if (clock_mismatches <= 5) bench_error("A_CLK rose away from a rising edge of clk");
        end
        if (monitor_armed && macro_men && !macro_bist_en) begin
            men_cycles++;
            if (macro_wen) begin
                writes_seen++;
                write_log.push_back('{macro_addr, macro_din, clk_rises});
            end
        end
    end

    // SPI MASTER
    localparam real SCLK_HALF_NS = 50.0;
    localparam real CS_HIGH_NS   = 200.0;

    localparam logic [6:0] REG_STATUS        = 7'h02;
    localparam logic [6:0] REG_PARAM_CIRCUIT = 7'h08;
    localparam logic [6:0] REG_PARAM_COMMAND = 7'h09;
    localparam logic [6:0] REG_PARAM_DATA0   = 7'h0a;

    logic [15:0] param_data_image [4];  // PARAM_DATA0 to 3 as last written
    logic [9:0]  param_circuit_image;

    // MOSI moves on the falling edge and MISO is taken just before each rising edge.
    task automatic spi_transfer(input logic [31:0] frame, output logic [15:0] read_data);
        read_data = 16'd0;
        spi_cs_n  = 1'b0;
        spi_mosi  = frame[31];
        #(SCLK_HALF_NS);
        for (int index = 0; index < 32; index++) begin
            if (index >= 16) read_data[31 - index] = spi_miso;
            spi_sclk = 1'b1;
            #(SCLK_HALF_NS);
            spi_sclk = 1'b0;
            if (index < 31) spi_mosi = frame[30 - index];
            #(SCLK_HALF_NS);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(CS_HIGH_NS);
    endtask

    task automatic register_write(input logic [6:0] address, input logic [15:0] data);
        logic [15:0] unused;
        spi_transfer({1'b1, address, 8'd0, data}, unused);
        if (address == REG_PARAM_CIRCUIT) param_circuit_image = data[9:0];
        if (address >= REG_PARAM_DATA0 && address < REG_PARAM_DATA0 + 7'd4)
            param_data_image[address - REG_PARAM_DATA0] = data;
    endtask

    task automatic register_read(input logic [6:0] address, output logic [15:0] data);
        spi_transfer({1'b0, address, 8'd0, 16'd0}, data);
    endtask

    function automatic void registers_after_reset();
        param_circuit_image = 10'd0;
        for (int word = 0; word < 4; word++) param_data_image[word] = 16'd0;
    endfunction

    task automatic load_data(input logic [63:0] word);
        for (int index = 0; index < 4; index++)
            if (param_data_image[index] !== word[16*index +: 16])
                register_write(REG_PARAM_DATA0 + 7'(index), word[16*index +: 16]);
    endtask

    task automatic load_circuit(input int circuit);
        if (param_circuit_image !== 10'(circuit)) register_write(REG_PARAM_CIRCUIT, 16'(circuit));
    endtask

    // PARAMETER TABLE
    // Every write of the table must show up at the macro exactly once, at its circuit and with its word.
    task automatic expect_write(input int circuit, input logic [63:0] word, output longint edge_index);
        edge_index = -1;
        if (write_log.size() != 1) begin
            bench_error($sformatf("%0d writes at the macro for the write of circuit %0d, expected 1", write_log.size(),
                                  circuit));
            write_log.delete();
            return;
        end
        if (write_log[0].address !== 10'(circuit) || write_log[0].data !== word)
            bench_error($sformatf("macro wrote %h at %0d, expected %h at %0d", write_log[0].data, write_log[0].address,
                                  word, circuit));
        edge_index = write_log[0].edge_index;
        if (write_log[0].address == 10'(target_circuit)) target_writes++;
        write_log.delete();
    endtask

    task automatic table_write(input int circuit, input logic [63:0] word, output longint edge_index);
        load_data(word);
        load_circuit(circuit);
        write_log.delete();
        register_write(REG_PARAM_COMMAND, 16'h0002);
        expect_write(circuit, word, edge_index);
    endtask

    task automatic table_read(input int circuit, output logic [63:0] word);
        logic [15:0] data;
        load_circuit(circuit);
        register_write(REG_PARAM_COMMAND, 16'h0001);
        for (int index = 0; index < 4; index++) begin
            register_read(REG_PARAM_DATA0 + 7'(index), data);
            word[16*index +: 16] = data;
            param_data_image[index] = data;
        end
    endtask

    // RESET AND INIT SWEEP
    random_t random_state;

    function automatic real random_fraction(input real low, input real high);
        return low + (high - low) * real'(random_below(random_state, 1000)) / 1000.0;
    endfunction

    // rst_n falls at a random point between two rising edges of clk.
    task automatic chip_reset();
        @(posedge clk);
        #(CLK_PERIOD_NS * random_fraction(0.05, 0.95));
        rst_n = 1'b0;
        registers_after_reset();
        #(200.0 + random_fraction(10.0, 100.0));
        rst_n = 1'b1;
    endtask

    task automatic wait_sweep();
        logic [15:0] status;
        for (int poll = 0; poll < 20; poll++) begin
            register_read(REG_STATUS, status);
            if (status[0]) return;
        end
        bench_error("STATUS[0] not set after the reset");
    endtask

    // FRAME
    // The register file writes the table in phase 3 of the frame, so the edge at which the macro takes a write
    // ends a phase 3 cycle, and it gives the phase of every later cycle until the next reset. A cycle is named
    // by the edge that starts it.
    longint phase_edge;

    function automatic int phase_of(input longint edge_index);
        return int'(((edge_index - phase_edge) % 4 + 4) % 4);
    endfunction

    task automatic aligned_start(input int phase, input real delay_ns, output longint start_edge);
        do @(posedge clk); while (phase_of(clk_rises) != phase);
        start_edge = clk_rises;
        #(delay_ns);
    endtask

    // ONE CASE
    function automatic logic [63:0] fresh_word(input logic [63:0] used [$]);
        logic [63:0] word;
        do word = {random_next(random_state), random_next(random_state)}; while (word inside {used});
        return word;
    endfunction

    int           target_circuit;
    logic [63:0]  expected [int];
    int           write_kept_cases;
    int           write_lost_cases;
    int           phase_cases [4];
    int           half_cases [2];

    task automatic run_case(input int offset_cycles, input bit low_half);
        int          circuits [$];
        int          candidates [$];
        logic [63:0] words [$];
        logic [63:0] word;
        logic [63:0] old_word;
        logic [63:0] new_word;
        longint      edge_index;
        longint      start_edge;
        longint      write_lag;
        longint      reset_edge;
        int          start_phase;
        real         start_delay;
        real         fraction;
        real         reset_offset;
        string       edge_name;
        string       half_name;
        string       outcome;
        int          reset_phase;
        bit          write_kept;
        int          case_errors = error_count;
        int          case_violations = violations;

        // circuits
        target_circuit = random_below(random_state, 1024);
        candidates = '{target_circuit - 1, target_circuit + 1, random_below(random_state, 1024),
                       random_below(random_state, 1024)};
        for (int bit_index = 0; bit_index < 10; bit_index++)
            if (random_below(random_state, 10) < 4) candidates.push_back(target_circuit ^ (1 << bit_index));
        circuits = '{};
        words    = '{};
        expected.delete();
        foreach (candidates[index]) begin
            int circuit = candidates[index] & 1023;
            if (circuit != target_circuit && !expected.exists(circuit)) begin
                circuits.push_back(circuit);
                expected[circuit] = fresh_word(words);
                words.push_back(expected[circuit]);
            end
        end
        old_word = fresh_word(words);
        words.push_back(old_word);
        new_word = fresh_word(words);
        start_phase = random_below(random_state, 4);
        start_delay = CLK_PERIOD_NS * random_fraction(0.05, 0.95);
        fraction    = low_half ? random_fraction(0.54, 0.96) : random_fraction(0.04, 0.46);

        // reset and load
        case_step = "start reset";
        chip_reset();
        case_step = "load";
        wait_sweep();
        foreach (circuits[index]) table_write(circuits[index], expected[circuits[index]], edge_index);
        if (edge_index < 0) begin
            bench_error("no write seen at the macro, so the frame phase is not known");
            return;
        end
        phase_edge = edge_index;

        // reference write of the old word, which gives the edge of the write after an aligned start
        load_data(old_word);
        load_circuit(target_circuit);
        write_log.delete();
        aligned_start(start_phase, start_delay, start_edge);
        register_write(REG_PARAM_COMMAND, 16'h0002);
        expect_write(target_circuit, old_word, edge_index);
        if (edge_index < 0) return;
        write_lag  = edge_index - start_edge;
        expected[target_circuit] = old_word;

        // write of the new word with rst_n falling around it
        case_step = "write under reset";
        load_data(new_word);
        write_log.delete();
        aligned_start(start_phase, start_delay, start_edge);
        reset_edge = start_edge + write_lag + offset_cycles;
        fork
            register_write(REG_PARAM_COMMAND, 16'h0002);
            begin
                while (clk_rises < reset_edge) @(posedge clk);
                #(CLK_PERIOD_NS * fraction);
                rst_n        = 1'b0;
                reset_offset = $realtime - clk_rise_at;
                registers_after_reset();
                #(200.0 + random_fraction(10.0, 100.0));
                rst_n = 1'b1;
            end
        join
        reset_phase = phase_of(reset_edge);
        phase_cases[reset_phase]++;
        half_cases[low_half]++;

        // what the macro did
        write_kept = 1'b0;
        if (write_log.size() > 1) begin
            bench_error($sformatf("%0d writes at the macro for one write command", write_log.size()));
        end else if (write_log.size() == 1) begin
            if (write_log[0].address !== 10'(target_circuit) || write_log[0].data !== new_word)
                bench_error($sformatf("macro wrote %h at %0d, expected %h at %0d", write_log[0].data,
                                      write_log[0].address, new_word, target_circuit));
            else if (write_log[0].edge_index != start_edge + write_lag)
                bench_error($sformatf("write at edge %0d after the start, the reference write took %0d",
                                      write_log[0].edge_index - start_edge, write_lag));
            if (write_log[0].address == 10'(target_circuit)) target_writes++;
            write_kept = 1'b1;
        end
        write_log.delete();
        if (write_kept) write_kept_cases++;
        else write_lost_cases++;

        // read back
        case_step = "read back";
        wait_sweep();
        foreach (expected[circuit]) begin
            table_read(circuit, word);
            if (circuit == target_circuit) begin
                if (word !== old_word && word !== new_word)
                    bench_error($sformatf("circuit %0d (N) reads %h, neither the old %h nor the new %h", circuit, word,
                                          old_word, new_word));
                else if (word !== (write_kept ? new_word : old_word))
                    bench_error($sformatf("circuit %0d (N) reads %h, which does not follow the write %0s at the macro",
                                          circuit, word, write_kept ? "done" : "lost"));
            end else if (word !== expected[circuit]) begin
                bench_error($sformatf("circuit %0d reads %h, expected %h (N = %0d)", circuit, word, expected[circuit],
                                      target_circuit));
            end
        end
        if (write_log.size() != 0) bench_error($sformatf("%0d writes at the macro during read back", write_log.size()));
        write_log.delete();

        edge_name = offset_cycles < 0 ? $sformatf("W%0d", offset_cycles) : $sformatf("W+%0d", offset_cycles);
        half_name = low_half ? "low" : "high";
        outcome   = write_kept ? "done" : "lost";
        $write("case %0d: N %0d, %0d other circuits, rst_n fell %0.3f ns after edge %s (%s half, frame phase %0d), ",
               case_index, target_circuit, circuits.size(), reset_offset, edge_name, half_name, reset_phase);
        $display("write %s, %0d errors, %0d pin changes away from clk", outcome, error_count - case_errors,
                 violations - case_violations);
    endtask

    // RUN
    initial begin
        int      seed;
        int      first_offset;
        int      last_offset;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = -8;
        if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 2;
        random_state.state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
        void'(random_next(random_state));
        registers_after_reset();
        $display("param reset bench, seed %0d, rst_n from cycle %0d to %0d of the write",
                 seed, first_offset, last_offset);

        // power-up reset, not monitored because the pins start undefined
        #(100.0);
        chip_reset();
        @(posedge clk);
        monitor_armed = 1'b1;

        for (int offset = first_offset; offset <= last_offset; offset++) begin
            for (int half = 0; half < 2; half++) begin
                case_index++;
                run_case(offset, half[0]);
            end
        end

        finish_bench();
    end

    task automatic finish_bench();
        case_step = "end";
        $write("macro seen: %0d MEN cycles, %0d writes, %0d at circuit N; ", men_cycles, writes_seen, target_writes);
        $display("write under reset done in %0d cases, lost in %0d", write_kept_cases, write_lost_cases);
        $display("rst_n cases by frame phase 0..3: %0d %0d %0d %0d; high half %0d, low half %0d",
                 phase_cases[0], phase_cases[1], phase_cases[2], phase_cases[3], half_cases[0], half_cases[1]);
        for (int pin = 0; pin < PIN_COUNT; pin++)
            if (pin_violations[pin] != 0)
                $display("pin %s changed away from clk %0d times", PIN_NAMES[pin], pin_violations[pin]);
        $display("%0d pin changes away from clk in %0d of %0d cases", violations, violation_cases, case_index);

        if (men_cycles == 0 || writes_seen == 0 || target_writes == 0)
            bench_error("the monitor saw no write of circuit N at the macro");
        if (write_kept_cases == 0 || write_lost_cases == 0)
            bench_error("the write under reset was not both done in some cases and lost in others");
        if (phase_cases[0] == 0 || phase_cases[1] == 0 || phase_cases[2] == 0 || phase_cases[3] == 0 ||
            half_cases[0] == 0 || half_cases[1] == 0)
            bench_error("rst_n did not fall in every frame phase and in both halves of clk");

        if (error_count == 0 && violations == 0) $display("PARAM RESET PASS");
        else $display("PARAM RESET FAIL");
        running = 1'b0;
    endtask

    // WATCHDOG
    initial begin
        real limit_us;
        if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 40000.0;
        #(limit_us * 1000.0);
        if (running) begin
            $display("ERROR watchdog expired at %0.1f us in case %0d, %s", limit_us, case_index, case_step);
            $display("PARAM RESET FAIL");
            $finish;
        end
    end

endmodule
