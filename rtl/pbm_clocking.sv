module pbm_clocking (
    input  logic core_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic scan_en,
    input  logic core_rst_n,
    input  logic cfg_rst_n,
    input  logic init_done,
    input  logic busy_tail,
    input  logic busy_dram,
    input  logic busy_head,
    input  logic busy_sched,
    input  logic wake_tail,
    input  logic wake_dram,
    input  logic wake_head,
    input  logic wake_sched,
    output logic clk_tail,
    output logic clk_dram,
    output logic clk_head,
    output logic clk_sched,
    output logic cfg_clk,
    output logic core_rst_ahead,
    output logic core_rst,
    output logic cfg_rst,
    output logic slot_phase,
    output logic cfg_phase
);

    logic root_clk;
    logic core_rst_n_sync;
    logic cfg_rst_n_sync;
    logic core_rst_previous;
    logic divider;
    logic force_on;
    logic enable_tail;
    logic enable_dram;
    logic enable_head;
    logic enable_sched;

    // root mux
    pbm_clock_mux u_root_mux (
        .clk_0   (core_clk),
        .clk_1   (scan_clk),
        .select  (scan_mode),
        .clk_out (root_clk)
    );

    // reset synchronisers
    pbm_sync u_core_reset_sync (
        .clk (root_clk),
        .d   (core_rst_n),
        .q   (core_rst_n_sync)
    );

    assign core_rst_ahead = ~core_rst_n_sync;

    // The core logic takes its reset one root_clk edge after pbm_cfg sees it,
    // so the AXI ready outputs fall no later than the edge that resets the
    // counters, in either cfg_clk phase.
    always_ff @(posedge root_clk) begin
        core_rst <= core_rst_ahead;
    end

    pbm_sync u_cfg_reset_sync (
        .clk (cfg_clk),
        .d   (cfg_rst_n),
        .q   (cfg_rst_n_sync)
    );

    assign cfg_rst = ~cfg_rst_n_sync;

    // cfg_clk divider
    // the phase is set only in the first cycle of a core reset, which can
    // lengthen one cfg_clk cycle but never shortens one
    always_ff @(posedge root_clk) begin
        core_rst_previous <= core_rst;
    end

    always_ff @(posedge root_clk) begin
        if (core_rst && !core_rst_previous) begin
            divider <= 1'b0;
        end else begin
            divider <= ~divider;
        end
    end

    assign cfg_phase = divider;

    pbm_clock_gate u_gate_cfg (
        .clk         (root_clk),
        .enable      (divider),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    // slot phase
    always_ff @(posedge root_clk) begin
        if (core_rst) begin
            slot_phase <= 1'b0;
        end else begin
            slot_phase <= ~slot_phase;
        end
    end

    // regional enables
    // gates stay on from the reset until the pointer rewrite has ended
    assign force_on = core_rst_ahead | core_rst | ~init_done;

    always_ff @(posedge root_clk) begin
        enable_tail <= force_on | busy_tail | wake_tail;
        enable_dram <= force_on | busy_dram | wake_dram;
        enable_head <= force_on | busy_head | wake_head;
        enable_sched <= force_on | busy_sched | wake_sched;
    end

    // regional gates
    pbm_clock_gate u_gate_tail (
        .clk         (root_clk),
        .enable      (enable_tail),
        .test_enable (scan_en),
        .gated_clk   (clk_tail)
    );

    pbm_clock_gate u_gate_dram (
        .clk         (root_clk),
        .enable      (enable_dram),
        .test_enable (scan_en),
        .gated_clk   (clk_dram)
    );

    pbm_clock_gate u_gate_head (
        .clk         (root_clk),
        .enable      (enable_head),
        .test_enable (scan_en),
        .gated_clk   (clk_head)
    );

    pbm_clock_gate u_gate_sched (
        .clk         (root_clk),
        .enable      (enable_sched),
        .test_enable (scan_en),
        .gated_clk   (clk_sched)
    );

endmodule
