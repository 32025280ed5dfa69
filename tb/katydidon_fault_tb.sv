`timescale 1ns / 1ps

module katydidon_fault_tb;

    katydidon_tb bench ();

    `define FAULT_MACRO(NAME) bench.dut.u_core.NAME.u_macro

    // BIST READS, IN MBIST_RESULT ORDER
    wire [5:0] bist_en = {`FAULT_MACRO(u_slot_ram).A_BIST_EN, `FAULT_MACRO(u_arrival_ram).A_BIST_EN,
                          `FAULT_MACRO(u_spacing_ram).A_BIST_EN, `FAULT_MACRO(u_rate_ram).A_BIST_EN,
                          `FAULT_MACRO(u_link_ram).A_BIST_EN, `FAULT_MACRO(u_param_ram).A_BIST_EN};
    wire [5:0] bist_men = {`FAULT_MACRO(u_slot_ram).A_BIST_MEN, `FAULT_MACRO(u_arrival_ram).A_BIST_MEN,
                           `FAULT_MACRO(u_spacing_ram).A_BIST_MEN, `FAULT_MACRO(u_rate_ram).A_BIST_MEN,
                           `FAULT_MACRO(u_link_ram).A_BIST_MEN, `FAULT_MACRO(u_param_ram).A_BIST_MEN};
    wire [5:0] bist_ren = {`FAULT_MACRO(u_slot_ram).A_BIST_REN, `FAULT_MACRO(u_arrival_ram).A_BIST_REN,
                           `FAULT_MACRO(u_spacing_ram).A_BIST_REN, `FAULT_MACRO(u_rate_ram).A_BIST_REN,
                           `FAULT_MACRO(u_link_ram).A_BIST_REN, `FAULT_MACRO(u_param_ram).A_BIST_REN};
    wire [9:0] bist_addr[6] = '{`FAULT_MACRO(u_param_ram).A_BIST_ADDR, `FAULT_MACRO(u_link_ram).A_BIST_ADDR,
                                `FAULT_MACRO(u_rate_ram).A_BIST_ADDR, `FAULT_MACRO(u_spacing_ram).A_BIST_ADDR,
                                `FAULT_MACRO(u_arrival_ram).A_BIST_ADDR, `FAULT_MACRO(u_slot_ram).A_BIST_ADDR};
    wire       macro_clk = `FAULT_MACRO(u_link_ram).A_CLK;   // one clock net for all six

    // FAULT WINDOW
    // A read at a rising edge holds DOUT until the next read, and the capture flop takes it at the next
    // rising edge. The fault therefore starts and ends at a falling edge, so it never races the capture.
    logic       read_seen;
    logic [9:0] read_address;
    logic       fault_active = 1'b0;

    always @(posedge macro_clk) begin
        if (bench.fault_macro >= 0) begin
            read_seen    <= bist_en[bench.fault_macro] & bist_men[bench.fault_macro] & bist_ren[bench.fault_macro];
            read_address <= bist_addr[bench.fault_macro];
        end else begin
            read_seen <= 1'b0;
        end
    end

    always @(negedge macro_clk) begin
        if (bench.fault_macro < 0 || !bist_en[bench.fault_macro]) fault_active <= 1'b0;
        else if (read_seen) fault_active <= bench.fault_address < 0 || read_address == 10'(bench.fault_address);
    end

    // FORCE ON THE DOUT PINS
    // A force needs a constant bit, so each bit of each macro has its own block.
    `define FAULT_SITE(INDEX, NAME, WIDTH) \
        for (genvar b = 0; b < WIDTH; b++) begin : g_``NAME \
            always @(fault_active) \
                if (bench.fault_macro == INDEX && bench.fault_bit == b) begin \
                    if (fault_active) force `FAULT_MACRO(NAME).A_DOUT[b] = bench.fault_value; \
                    else release `FAULT_MACRO(NAME).A_DOUT[b]; \
                end \
        end

    `FAULT_SITE(0, u_param_ram, 64)
    `FAULT_SITE(1, u_link_ram, 32)
    `FAULT_SITE(2, u_rate_ram, 32)
    `FAULT_SITE(3, u_spacing_ram, 32)
    `FAULT_SITE(4, u_arrival_ram, 32)
    `FAULT_SITE(5, u_slot_ram, 32)

    `undef FAULT_SITE
    `undef FAULT_MACRO

endmodule
