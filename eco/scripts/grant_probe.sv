// Grant pad trace for activity counts, bound into katydidon for simulation only.
module grant_probe (
    input wire       bclk,
    input wire       link_rst_n,
    input wire [9:0] grant_vc,
    input wire       grant_frm,
    input wire       grant_valid,
    input wire       grant_parity
);

    // CYCLE COUNT
    longint  cycle = 0;
    realtime rise_ns = 0.0;                     // bclk edge that launched the sampled values

    always @(posedge bclk) begin
        cycle++;
        rise_ns = $realtime;
    end

    // TRACE
    // Values are sampled half a cycle after the edge, when every output flop has settled. A line is written
    // for every grant, every change and the first cycle of each link reset, and a skipped cycle repeats the
    // line before it.
    logic [12:0] sampled;
    logic [12:0] last;
    bit          started = 1'b0;
    bit          in_reset = 1'b0;

    always @(negedge bclk) begin
        sampled = {grant_valid, grant_vc, grant_frm, grant_parity};
        if (!$isunknown(sampled)) begin
            if (!started || grant_valid || sampled != last)
                $display("GRANT %0d %0.1f %b %03h %b %b", cycle, rise_ns, grant_valid, grant_vc, grant_frm,
                         grant_parity);
            if (link_rst_n !== 1'b1 && !in_reset) $display("RESET %0d %0.1f", cycle, rise_ns);
            in_reset = link_rst_n !== 1'b1;
            last     = sampled;
            started  = 1'b1;
        end
    end

endmodule

bind katydidon grant_probe u_grant_probe (
    .bclk         (bclk),
    .link_rst_n   (u_core.u_grant.bclk_rst_n),
    .grant_vc     (grant_vc),
    .grant_frm    (grant_frm),
    .grant_valid  (grant_valid),
    .grant_parity (grant_parity)
);
