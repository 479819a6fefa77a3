`timescale 1ns/1ps

module kersey_pbm_reset_window_tb;

`ifdef PBM_NUM_QUEUES
    localparam int QUEUES = `PBM_NUM_QUEUES;
`else
    localparam int QUEUES = 40;
`endif

    localparam logic [11:0] ADDRESS_INFO = 12'h000;
    localparam logic [11:0] ADDRESS_CELLS_IN = 12'h100;
    localparam logic [11:0] ADDRESS_PROTOCOL_ERRORS = 12'h10C;
    localparam logic [31:0] CELLS_IN_PRESET = 32'h0C0F_FEE0;
    localparam logic [31:0] PROTOCOL_ERRORS_PRESET = 32'h5A5A_0003;
    localparam logic [31:0] WRITTEN_VALUE = 32'hA5C3_1E0F;

    // core reset edges, counted from the pin's fall and rise
    localparam int RESET_FIRST_EDGE = 4;
    localparam int RESET_LAST_EDGE = 3;

    localparam int LONG_RESET = 12;
    localparam int FIRST_OFFSET = -4;
    localparam int LAST_OFFSET = 7;
    localparam int LOW_CHOICES = 7;
    localparam int RESET_CYCLES = 12;
    localparam int REWRITE_WAIT = 100;
    localparam int WAIT_LIMIT = 1000;
    localparam longint WATCHDOG_CYCLES = 100000;

    // dut ports
    logic         core_clk = 1'b0;
    logic         scan_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         cfg_rst_n = 1'b1;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 8'd0;
    logic [7:0]   scan_out;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [255:0] in_data = '0;
    logic [5:0]   in_queue = 6'd0;
    logic         in_last = 1'b0;
    logic         eg_valid;
    logic [255:0] eg_data;
    logic [5:0]   eg_queue;
    logic         eg_last;
    logic         dq_valid = 1'b0;
    logic         dq_ready;
    logic [5:0]   dq_queue = 6'd0;
    logic         dq_credit_valid;
    logic [5:0]   dq_credit_queue;
    logic         dram_wr_valid;
    logic         dram_wr_ready = 1'b0;
    logic [23:0]  dram_wr_addr;
    logic [255:0] dram_wr_data;
    logic         dram_wr_last;
    logic         dram_rd_req_valid;
    logic         dram_rd_req_ready = 1'b0;
    logic [23:0]  dram_rd_req_addr;
    logic         dram_rd_valid = 1'b0;
    logic         dram_rd_ready;
    logic [255:0] dram_rd_data = '0;
    logic         dram_rd_last = 1'b0;
    logic         axi_awvalid = 1'b0;
    logic         axi_awready;
    logic [11:0]  axi_awaddr = 12'd0;
    logic         axi_wvalid = 1'b0;
    logic         axi_wready;
    logic [31:0]  axi_wdata = 32'd0;
    logic [3:0]   axi_wstrb = 4'd0;
    logic         axi_bvalid;
    logic         axi_bready = 1'b1;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid = 1'b0;
    logic         axi_arready;
    logic [11:0]  axi_araddr = 12'd0;
    logic         axi_rvalid;
    logic         axi_rready = 1'b1;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         cfg_phase;

    kersey_pbm dut (
        .core_clk          (core_clk),
        .scan_clk          (scan_clk),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_queue          (in_queue),
        .in_last           (in_last),
        .eg_valid          (eg_valid),
        .eg_data           (eg_data),
        .eg_queue          (eg_queue),
        .eg_last           (eg_last),
        .dq_valid          (dq_valid),
        .dq_ready          (dq_ready),
        .dq_queue          (dq_queue),
        .dq_credit_valid   (dq_credit_valid),
        .dq_credit_queue   (dq_credit_queue),
        .dram_wr_valid     (dram_wr_valid),
        .dram_wr_ready     (dram_wr_ready),
        .dram_wr_addr      (dram_wr_addr),
        .dram_wr_data      (dram_wr_data),
        .dram_wr_last      (dram_wr_last),
        .dram_rd_req_valid (dram_rd_req_valid),
        .dram_rd_req_ready (dram_rd_req_ready),
        .dram_rd_req_addr  (dram_rd_req_addr),
        .dram_rd_valid     (dram_rd_valid),
        .dram_rd_ready     (dram_rd_ready),
        .dram_rd_data      (dram_rd_data),
        .dram_rd_last      (dram_rd_last),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .cfg_phase         (cfg_phase)
    );

    real    period_ns;
    real    half_period_ns;
    real    quarter_period_ns;
    bit     clock_running = 1'b0;
    bit     trace = 1'b0;
    longint cycle = 0;
    int     errors = 0;
    int     phase_trials [2] = '{0, 0};
    int     writes_before = 0;
    int     writes_after = 0;
    int     writes_short = 0;
    int     reads_before = 0;
    int     reads_after = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    task automatic give_up(string message);
        fail(message);
        $finish;
    endtask

    // clock and watchdog
    initial begin
        wait (clock_running);
        forever begin
            #(half_period_ns) core_clk = ~core_clk;
        end
    end

    always @(posedge core_clk) begin
        cycle++;
        if (cycle > WATCHDOG_CYCLES) begin
            $display("BENCH FAIL watchdog: still running after %0d cycles", WATCHDOG_CYCLES);
            $finish;
        end
    end

    // drive and sample points
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic sample();
        #(quarter_period_ns);
    endtask

    task automatic pulse_resets(bit with_cfg, int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        cfg_rst_n = !with_cfg;
        dram_wr_ready = 1'b0;
        dram_rd_req_ready = 1'b0;
        wait_cycles(cycles);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        dram_wr_ready = 1'b1;
        dram_rd_req_ready = 1'b1;
    endtask

    // axi4-lite master
    task automatic wait_cfg_slot();
        longint started = cycle;
        @(negedge core_clk);
        while (cfg_phase !== 1'b0) begin
            if (cycle > started + WAIT_LIMIT) begin
                give_up("cfg_phase never low");
            end
            @(negedge core_clk);
        end
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        bit address_taken = 1'b0;
        bit data_taken = 1'b0;
        longint started;
        wait_cfg_slot();
        started = cycle;
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
        forever begin
            sample();
            if (cfg_phase === 1'b1) begin
                if (address_taken && data_taken && axi_bvalid === 1'b1) begin
                    if (axi_bresp !== 2'b00) begin
                        fail($sformatf("axi_bresp %b for the write to %03h", axi_bresp, address));
                    end
                    break;
                end
                if (axi_awvalid && axi_awready === 1'b1) begin
                    address_taken = 1'b1;
                end
                if (axi_wvalid && axi_wready === 1'b1) begin
                    data_taken = 1'b1;
                end
            end
            if (cycle > started + WAIT_LIMIT) begin
                give_up($sformatf("the write to %03h did not complete", address));
            end
            @(negedge core_clk);
            if (cfg_phase === 1'b0) begin
                axi_awvalid = !address_taken;
                axi_wvalid = !data_taken;
            end
        end
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        bit address_taken = 1'b0;
        longint started;
        wait_cfg_slot();
        started = cycle;
        axi_arvalid = 1'b1;
        axi_araddr = address;
        forever begin
            sample();
            if (cfg_phase === 1'b1) begin
                if (address_taken && axi_rvalid === 1'b1) begin
                    if (axi_rresp !== 2'b00) begin
                        fail($sformatf("axi_rresp %b for the read of %03h", axi_rresp, address));
                    end
                    data = axi_rdata;
                    break;
                end
                if (axi_arvalid && axi_arready === 1'b1) begin
                    address_taken = 1'b1;
                end
            end
            if (cycle > started + WAIT_LIMIT) begin
                give_up($sformatf("the read of %03h did not complete", address));
            end
            @(negedge core_clk);
            if (cfg_phase === 1'b0) begin
                axi_arvalid = !address_taken;
            end
        end
    endtask

    function automatic int low_cycles(int choice);
        case (choice)
            0: return 4;
            1: return 5;
            2: return 6;
            3: return 7;
            4: return 12;
            5: return 20;
            default: return 40;
        endcase
    endfunction

    function automatic string relative(longint value, longint base, string name);
        if (value == 0) begin
            return "never";
        end
        return $sformatf("%0d (%s%s%0d)", value, name, value < base ? "-" : "+",
                         value < base ? base - value : value - base);
    endfunction

    function automatic bit inside_reset(longint edge_number, longint first_edge, longint last_edge);
        return edge_number > first_edge && edge_number <= last_edge;
    endfunction

    // one trial
    task automatic run_trial(bit phase, int low, int offset);
        longint fall;
        longint rise;
        longint offered;
        longint first_edge;
        longint last_edge;
        longint address_edge = 0;
        longint data_edge = 0;
        longint read_edge = 0;
        longint response_edge = 0;
        longint read_data_edge = 0;
        longint write_edge;
        longint ready_fall = 0;
        longint ready_rise = 0;
        logic   seen_phase = 1'bx;
        logic [31:0] read_value = 'x;
        logic [31:0] kept_value;
        bit     complete = 1'b0;
        string  name;

        // full reset and counter presets
        // COUNTER_0 is preset so that a read taken before the reset can be told from one taken after it.
        pulse_resets(1'b1, RESET_CYCLES);
        wait_cycles(REWRITE_WAIT);
        axi_write(ADDRESS_CELLS_IN, CELLS_IN_PRESET, 4'hF);
        axi_write(ADDRESS_PROTOCOL_ERRORS, PROTOCOL_ERRORS_PRESET, 4'hF);
        wait_cycles(4);

        // cfg_phase alternates while idle, so P is fixed four or five cycles ahead and checked when it comes
        @(negedge core_clk);
        fall = cycle - FIRST_OFFSET + (cfg_phase === phase ? 0 : 1);
        rise = fall + low;
        offered = fall + offset;
        first_edge = fall + RESET_FIRST_EDGE;
        last_edge = rise + RESET_LAST_EDGE;
        name = $sformatf("phase %0d low %0d offer P%s%0d (P %0d, R %0d, core reset edges %0d to %0d)",
                         phase, low, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                         fall, rise, first_edge, last_edge);

        // valid may rise in a cycle with cfg_phase high here, unlike in axi_write
        forever begin
            if (cycle == fall) begin
                seen_phase = cfg_phase;
                core_rst_n = 1'b0;
                dram_wr_ready = 1'b0;
                dram_rd_req_ready = 1'b0;
            end
            if (cycle == rise) begin
                core_rst_n = 1'b1;
                dram_wr_ready = 1'b1;
                dram_rd_req_ready = 1'b1;
            end
            if (cycle == offered) begin
                axi_awvalid = 1'b1;
                axi_awaddr = ADDRESS_PROTOCOL_ERRORS;
                axi_wvalid = 1'b1;
                axi_wdata = WRITTEN_VALUE;
                axi_wstrb = 4'hF;
                axi_arvalid = 1'b1;
                axi_araddr = ADDRESS_CELLS_IN;
            end
            if (address_edge != 0) begin
                axi_awvalid = 1'b0;
            end
            if (data_edge != 0) begin
                axi_wvalid = 1'b0;
            end
            if (read_edge != 0) begin
                axi_arvalid = 1'b0;
            end

            sample();
            if (trace) begin
                $display("  cycle %0d P%s%0d cfg_phase %b core_rst_n %b aw %b/%b w %b/%b ar %b/%b b %b r %b",
                         cycle, cycle < fall ? "-" : "+", cycle < fall ? fall - cycle : cycle - fall,
                         cfg_phase, core_rst_n, axi_awvalid, axi_awready, axi_wvalid, axi_wready,
                         axi_arvalid, axi_arready, axi_bvalid, axi_rvalid);
            end
            if (cycle >= fall && ready_fall == 0 && axi_awready === 1'b0) begin
                ready_fall = cycle;
            end
            if (ready_fall != 0 && ready_rise == 0 && axi_awready === 1'b1) begin
                ready_rise = cycle;
            end

            // responses are looked at before handshakes, so a response in the cycle of its own handshake is flagged
            if (cfg_phase === 1'b1) begin
                if (axi_bvalid === 1'b1) begin
                    if (address_edge == 0 || data_edge == 0 || response_edge != 0) begin
                        fail($sformatf("%s: axi_bvalid at edge %0d with no write outstanding", name, cycle + 1));
                    end else begin
                        response_edge = cycle + 1;
                        if (axi_bresp !== 2'b00) begin
                            fail($sformatf("%s: axi_bresp %b at edge %0d", name, axi_bresp, response_edge));
                        end
                    end
                end
                if (axi_rvalid === 1'b1) begin
                    if (read_edge == 0 || read_data_edge != 0) begin
                        fail($sformatf("%s: axi_rvalid at edge %0d with no read outstanding", name, cycle + 1));
                    end else begin
                        read_data_edge = cycle + 1;
                        read_value = axi_rdata;
                        if (axi_rresp !== 2'b00) begin
                            fail($sformatf("%s: axi_rresp %b at edge %0d", name, axi_rresp, read_data_edge));
                        end
                    end
                end
                if (axi_awvalid && axi_awready === 1'b1) begin
                    address_edge = cycle + 1;
                end
                if (axi_wvalid && axi_wready === 1'b1) begin
                    data_edge = cycle + 1;
                end
                if (axi_arvalid && axi_arready === 1'b1) begin
                    read_edge = cycle + 1;
                end
            end

            if (response_edge != 0 && read_data_edge != 0 && cycle >= last_edge + 3) begin
                complete = 1'b1;
                break;
            end
            if (cycle > rise + WAIT_LIMIT) begin
                fail($sformatf("%s: not complete, aw edge %0d, w edge %0d, b edge %0d, ar edge %0d, r edge %0d",
                               name, address_edge, data_edge, response_edge, read_edge, read_data_edge));
                break;
            end
            @(negedge core_clk);
        end

        @(negedge core_clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;

        if (seen_phase !== phase) begin
            fail($sformatf("%s: cfg_phase %b in cycle P, expected %b", name, seen_phase, phase));
        end
        if (seen_phase === 1'b0 || seen_phase === 1'b1) begin
            phase_trials[seen_phase]++;
        end

        // no handshake while the core logic is in reset
        if (inside_reset(address_edge, first_edge, last_edge)) begin
            fail($sformatf("%s: write address taken at edge %s", name, relative(address_edge, fall, "P")));
        end
        if (inside_reset(data_edge, first_edge, last_edge)) begin
            fail($sformatf("%s: write data taken at edge %s", name, relative(data_edge, fall, "P")));
        end
        if (inside_reset(read_edge, first_edge, last_edge)) begin
            fail($sformatf("%s: read address taken at edge %s", name, relative(read_edge, fall, "P")));
        end
        if (!complete) begin
            return;
        end

        // counter values
        wait_cycles(int'(rise + REWRITE_WAIT - cycle));
        axi_read(ADDRESS_PROTOCOL_ERRORS, kept_value);
        write_edge = address_edge > data_edge ? address_edge : data_edge;
        if (write_edge > last_edge) begin
            writes_after++;
            if (kept_value !== WRITTEN_VALUE) begin
                fail($sformatf("%s: COUNTER_3 reads %08h after the reset, written %08h at edge %s",
                               name, kept_value, WRITTEN_VALUE, relative(write_edge, rise, "R")));
            end
        end else if (write_edge <= first_edge && low >= LONG_RESET) begin
            writes_before++;
            if (kept_value !== 32'd0) begin
                fail($sformatf("%s: COUNTER_3 reads %08h after the reset, write taken at edge %s",
                               name, kept_value, relative(write_edge, fall, "P")));
            end
        end else if (!inside_reset(address_edge, first_edge, last_edge)
                     && !inside_reset(data_edge, first_edge, last_edge)) begin
            writes_short++;
            if (kept_value !== 32'd0 && kept_value !== WRITTEN_VALUE) begin
                fail($sformatf("%s: COUNTER_3 reads %08h after the reset, neither 0 nor the written %08h",
                               name, kept_value, WRITTEN_VALUE));
            end
        end
        if (read_edge > last_edge) begin
            reads_after++;
            if (read_value !== 32'd0) begin
                fail($sformatf("%s: COUNTER_0 read at edge %s returns %08h, expected 0",
                               name, relative(read_edge, rise, "R"), read_value));
            end
        end else if (read_edge <= first_edge) begin
            reads_before++;
            if (read_value !== 32'd0 && read_value !== CELLS_IN_PRESET) begin
                fail($sformatf("%s: COUNTER_0 read at edge %s returns %08h, neither 0 nor the preset %08h",
                               name, relative(read_edge, fall, "P"), read_value, CELLS_IN_PRESET));
            end
        end

        if (trace) begin
            $display("%s", name);
            $display("  awready low from cycle %s to %s", relative(ready_fall, fall, "P"),
                     relative(ready_rise, fall, "P"));
            $display("  aw edge %s, w edge %s, b edge %s", relative(address_edge, fall, "P"),
                     relative(data_edge, fall, "P"), relative(response_edge, fall, "P"));
            $display("  ar edge %s, r edge %s, COUNTER_0 returned %08h", relative(read_edge, fall, "P"),
                     relative(read_data_edge, fall, "P"), read_value);
            $display("  COUNTER_3 reads %08h at cycle %0d", kept_value, cycle);
        end
    endtask

    initial begin
        logic [31:0] value;
        int only_phase;
        int only_low;
        int only_offset;

        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.06667;
        end
        if (!$value$plusargs("phase=%d", only_phase)) begin
            only_phase = -1;
        end
        if (!$value$plusargs("low=%d", only_low)) begin
            only_low = -1;
        end
        if (!$value$plusargs("offset=%d", only_offset)) begin
            only_offset = 100;
        end
        trace = $test$plusargs("trace");
        half_period_ns = period_ns / 2.0;
        quarter_period_ns = period_ns / 4.0;
        clock_running = 1'b1;

        wait_cycles(3);
        pulse_resets(1'b1, RESET_CYCLES);
        wait_cycles(REWRITE_WAIT);
        axi_read(ADDRESS_INFO, value);
        $display("INFO reads %08h", value);
        if (value !== 32'(QUEUES)) begin
            fail($sformatf("INFO reads %08h, expected %0d queues", value, QUEUES));
        end

        // sweep
        for (int phase = 0; phase < 2; phase++) begin
            for (int choice = 0; choice < LOW_CHOICES; choice++) begin
                for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
                    if ((only_phase < 0 || only_phase == phase) && (only_low < 0 || only_low == low_cycles(choice))
                        && (only_offset == 100 || only_offset == offset)) begin
                        run_trial(1'(phase), low_cycles(choice), offset);
                    end
                end
            end
        end

        // summary
        $display("trials with cfg_phase 0 in cycle P: %0d, with cfg_phase 1: %0d", phase_trials[0], phase_trials[1]);
        $display("writes taken before the reset: %0d with the pin low %0d or more, %0d with less; after it: %0d",
                 writes_before, LONG_RESET, writes_short, writes_after);
        $display("reads taken before the reset: %0d, after it: %0d", reads_before, reads_after);
        for (int phase = 0; phase < 2; phase++) begin
            if (phase_trials[phase] == 0 && only_phase < 0) begin
                fail($sformatf("no trial had cfg_phase %0d in cycle P", phase));
            end
        end

        wait_cycles(2);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
