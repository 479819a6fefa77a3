// Invariants of the DRAM unit's fill and pointer ports, bound to pbm_dram and
// compiled with the bench only by scripts/bench_invariants.py. The sign-off
// bench must not reach inside the design, so it leaves this file out.
module kersey_pbm_dram_checks (
    input logic clk,
    input logic rst,
    input logic fill_valid,
    input logic fill_ready,
    input logic fill_free,
    input logic return_accept,
    input logic return_skid_valid,
    input logic rewrite_done,
    input logic beat_advance,
    input logic beat_first,
    input logic tail_write_enable
);

    logic tail_load_before;

    always @(posedge clk) begin
        tail_load_before <= ~rewrite_done | (beat_advance & beat_first);
    end

    always @(posedge clk) begin
        if (!rst) begin
            fill_ready_with_valid: assert (!fill_valid || fill_ready)
                else kersey_pbm_tb.fail("fill_valid while the head's fill_ready is 0");
            return_skid_never_loaded: assert (!(!return_skid_valid && return_accept && !fill_free))
                else kersey_pbm_tb.fail("return skid register loaded");
            tail_write_after_load: assert (!tail_write_enable || tail_load_before)
                else kersey_pbm_tb.fail("tail pointer write without a load in the cycle before");
        end
    end

endmodule

bind pbm_dram kersey_pbm_dram_checks u_checks (.*);
