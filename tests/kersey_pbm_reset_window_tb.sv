`timescale 1ns/1ps

module kersey_pbm_reset_window_tb;

`ifdef PBM_NUM_QUEUES
    localparam int QUEUES = `PBM_NUM_QUEUES;
`else
    localparam int QUEUES = 40;
`endif

    localparam logic [11:0] ADDRESS_INFO = 12'h000;
    localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;
    localparam int CELLS_IN = 0;
    localparam int PROTOCOL_ERRORS = 3;
    localparam int COUNTERS = 8;
    localparam logic [31:0] CELLS_IN_PRESET = 32'h0C0F_FEE0;
    localparam logic [31:0] PROTOCOL_ERRORS_PRESET = 32'h5A5A_0003;
    localparam logic [31:0] WRITTEN_VALUE = 32'hA5C3_1E0F;

    // core reset edges, counted from the pin's fall and rise
    localparam int RESET_FIRST_EDGE = 4;
    localparam int RESET_LAST_EDGE = 3;

    // the port's last access edge after the fall, one later when cfg_phase is low in cycle P
    localparam int ACCESS_EDGE = 3;

    localparam int MINIMUM_LOW = 4;
    localparam int FIRST_OFFSET = -4;
    localparam int LAST_OFFSET = 7;
    localparam int LOW_CHOICES = 7;
    localparam int RESET_CYCLES = 12;
    localparam int REWRITE_WAIT = 100;
    localparam int WAIT_LIMIT = 1000;
    localparam longint WATCHDOG_CYCLES = 100000;
    localparam int COUNTER_TRIALS = 8;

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
    bit     full_sweep = 1'b0;
    int     writes_before = 0;
    int     writes_at_last = 0;
    int     writes_kept = 0;
    int     writes_after = 0;
    int     writes_split = 0;
    int     reads_before = 0;
    int     reads_at_last = 0;
    int     reads_after = 0;
    int     offers_in_time = 0;
    int     write_rises = 0;
    int     read_rises = 0;
    int     counter_writes [COUNTERS];
    int     counter_kept [COUNTERS];
    int     counter_reads [COUNTERS];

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

    function automatic logic [11:0] counter_address(int index);
        return ADDRESS_COUNTERS + 12'(4 * index);
    endfunction

    function automatic logic [31:0] counter_preset(int index);
        case (index)
            CELLS_IN: return CELLS_IN_PRESET;
            PROTOCOL_ERRORS: return PROTOCOL_ERRORS_PRESET;
            default: return 32'h3C00_0B50 + 32'(index);
        endcase
    endfunction

    typedef struct packed {
        bit phase;
        int low;
        int offset;
    } trial_t;

    // counter sweep trials
    // In the first three of each phase the write reaches the core while the core logic is still in reset,
    // so a counter whose write outranks the reset keeps it. The fourth is a write that is kept.
    function automatic trial_t counter_trial(int number);
        case (number)
            0: return '{1'b0, 4, 0};
            1: return '{1'b0, 5, 2};
            2: return '{1'b0, 6, 3};
            3: return '{1'b0, 4, 2};
            4: return '{1'b1, 4, 0};
            5: return '{1'b1, 5, 1};
            6: return '{1'b1, 6, 2};
            default: return '{1'b1, 4, 1};
        endcase
    endfunction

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

    function automatic bit port_closed(longint edge_number, longint last_access_edge, longint last_edge);
        return edge_number > last_access_edge && edge_number <= last_edge;
    endfunction

    function automatic bit taken_late(longint edge_number, longint last_access_edge);
        return edge_number == 0 || edge_number > last_access_edge;
    endfunction

    function automatic bit idle_at(longint taken_edge, longint other_edge, longint closed_edge, longint at_cycle);
        if ((taken_edge == 0 || taken_edge > at_cycle) && (other_edge == 0 || other_edge > at_cycle)) begin
            return 1'b1;
        end
        return taken_edge != 0 && other_edge != 0 && closed_edge != 0 && closed_edge < at_cycle;
    endfunction

    // one trial
    task automatic run_trial(bit phase, int low, int offset, int write_counter, int read_counter);
        longint fall;
        longint rise;
        longint offered;
        longint first_edge;
        longint last_edge;
        longint last_access_edge;
        longint first_cycle;
        longint ready_cycle = 0;
        longint address_edge = 0;
        longint data_edge = 0;
        longint read_edge = 0;
        longint response_edge = 0;
        longint read_data_edge = 0;
        longint write_edge;
        longint ready_fall = 0;
        longint ready_rise = 0;
        longint ready_early = 0;
        logic   seen_phase = 1'bx;
        logic   phase_after_edge = 1'bx;
        logic   phase_first_cycle = 1'bx;
        logic [2:0] readies_at_rise = 'x;
        logic [2:0] readies_early = 'x;
        logic [31:0] read_value = 'x;
        logic [31:0] kept_value;
        logic [31:0] expected;
        bit     complete = 1'b0;
        bit     in_time;
        bit     read_checked;
        string  name;
        string  written_name = $sformatf("COUNTER_%0d", write_counter);
        string  read_name = $sformatf("COUNTER_%0d", read_counter);

        // full reset and counter presets
        // The read counter is preset so that a read taken before the reset can be told from one taken after it.
        pulse_resets(1'b1, RESET_CYCLES);
        wait_cycles(REWRITE_WAIT);
        axi_write(counter_address(read_counter), counter_preset(read_counter), 4'hF);
        if (write_counter != read_counter) begin
            axi_write(counter_address(write_counter), counter_preset(write_counter), 4'hF);
        end
        wait_cycles(4);

        // cfg_phase alternates while idle, so P is fixed four or five cycles ahead and checked when it comes
        @(negedge core_clk);
        fall = cycle - FIRST_OFFSET + (cfg_phase === phase ? 0 : 1);
        rise = fall + low;
        offered = fall + offset;
        first_edge = fall + RESET_FIRST_EDGE;
        last_edge = rise + RESET_LAST_EDGE;
        first_cycle = last_edge;
        last_access_edge = fall + ACCESS_EDGE + (phase ? 0 : 1);
        in_time = offered < last_access_edge;
        name = $sformatf({"phase %0d low %0d offer P%s%0d (P %0d, R %0d, last access edge %0d,",
                          " core reset edges %0d to %0d)"},
                         phase, low, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                         fall, rise, last_access_edge, first_edge, last_edge);
        if (write_counter == read_counter) begin
            name = {written_name, " ", name};
        end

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
                axi_awaddr = counter_address(write_counter);
                axi_wvalid = 1'b1;
                axi_wdata = WRITTEN_VALUE;
                axi_wstrb = 4'hF;
                axi_arvalid = 1'b1;
                axi_araddr = counter_address(read_counter);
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

            // divider and ready outputs
            if (cycle == first_edge) begin
                phase_after_edge = cfg_phase;
            end
            if (cycle == first_cycle) begin
                phase_first_cycle = cfg_phase;
                ready_cycle = first_cycle + (cfg_phase === 1'b0 ? 0 : 1);
            end
            if (cycle >= first_edge && (ready_cycle == 0 || cycle < ready_cycle) && ready_early == 0
                && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
                ready_early = cycle;
                readies_early = {axi_awready, axi_wready, axi_arready};
            end
            if (cycle == ready_cycle) begin
                readies_at_rise = {axi_awready, axi_wready, axi_arready};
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
        if (phase_after_edge !== 1'b0) begin
            fail($sformatf("%s: cfg_phase %b in cycle %s, after the first core reset edge, expected 0",
                           name, phase_after_edge, relative(first_edge, fall, "P")));
        end

        // last access edge
        if (port_closed(address_edge, last_access_edge, last_edge)) begin
            fail($sformatf("%s: write address taken at edge %s", name, relative(address_edge, fall, "P")));
        end
        if (port_closed(data_edge, last_access_edge, last_edge)) begin
            fail($sformatf("%s: write data taken at edge %s", name, relative(data_edge, fall, "P")));
        end
        if (port_closed(read_edge, last_access_edge, last_edge)) begin
            fail($sformatf("%s: read address taken at edge %s", name, relative(read_edge, fall, "P")));
        end
        if (in_time) begin
            offers_in_time++;
            if (taken_late(address_edge, last_access_edge)) begin
                fail($sformatf("%s: write address offered in time taken at edge %s, after the last access edge",
                               name, relative(address_edge, fall, "P")));
            end
            if (taken_late(data_edge, last_access_edge)) begin
                fail($sformatf("%s: write data offered in time taken at edge %s, after the last access edge",
                               name, relative(data_edge, fall, "P")));
            end
            if (taken_late(read_edge, last_access_edge)) begin
                fail($sformatf("%s: read address offered in time taken at edge %s, after the last access edge",
                               name, relative(read_edge, fall, "P")));
            end
        end

        // ready outputs
        if (phase_first_cycle !== 1'b0 && phase_first_cycle !== 1'b1) begin
            fail($sformatf("%s: cfg_phase %b in cycle F %0d", name, phase_first_cycle, first_cycle));
        end
        if (ready_early != 0) begin
            fail($sformatf("%s: aw/w/ar ready %b in cycle %s, expected low from cycle %s to %s",
                           name, readies_early, relative(ready_early, fall, "P"), relative(first_edge, fall, "P"),
                           relative(ready_cycle - 1, rise, "R")));
        end
        // skip a side whose write or read is still open at the rise, since that alone holds its ready low
        if (ready_cycle != 0 && idle_at(address_edge, data_edge, response_edge, ready_cycle)) begin
            write_rises++;
            if (readies_at_rise[2:1] !== 2'b11) begin
                fail($sformatf("%s: aw/w ready %b in cycle %s, cfg_phase %b in F, expected high",
                               name, readies_at_rise[2:1], relative(ready_cycle, rise, "R"), phase_first_cycle));
            end
        end
        if (ready_cycle != 0 && idle_at(read_edge, read_edge, read_data_edge, ready_cycle)) begin
            read_rises++;
            if (readies_at_rise[0] !== 1'b1) begin
                fail($sformatf("%s: ar ready %b in cycle %s, cfg_phase %b in F, expected high",
                               name, readies_at_rise[0], relative(ready_cycle, rise, "R"), phase_first_cycle));
            end
        end
        if (!complete) begin
            return;
        end

        // counter values
        wait_cycles(int'(rise + REWRITE_WAIT - cycle));
        axi_read(counter_address(write_counter), kept_value);
        write_edge = address_edge > data_edge ? address_edge : data_edge;
        if (write_edge <= last_access_edge) begin
            // only a write taken at the last access edge with the shortest pulse outlives the reset
            counter_writes[write_counter]++;
            if (write_edge == last_access_edge) begin
                writes_at_last++;
            end else begin
                writes_before++;
            end
            expected = write_edge == last_access_edge && low == MINIMUM_LOW ? WRITTEN_VALUE : 32'd0;
            if (expected != 0) begin
                writes_kept++;
                counter_kept[write_counter]++;
            end
            if (kept_value !== expected) begin
                fail($sformatf("%s: %s reads %08h after the reset, expected %08h, write taken at edge %s",
                               name, written_name, kept_value, expected, relative(write_edge, fall, "P")));
            end
        end else if (!port_closed(address_edge, last_access_edge, last_edge)
                     && !port_closed(data_edge, last_access_edge, last_edge)) begin
            writes_after++;
            if (address_edge <= last_access_edge || data_edge <= last_access_edge) begin
                writes_split++;
            end
            if (kept_value !== WRITTEN_VALUE) begin
                fail($sformatf("%s: %s reads %08h after the reset, written %08h at edge %s",
                               name, written_name, kept_value, WRITTEN_VALUE, relative(write_edge, rise, "R")));
            end
        end
        // a read taken after the write of its own counter may see the written value
        read_checked = read_counter != write_counter || (read_edge <= address_edge && read_edge <= data_edge);
        if (read_checked && read_edge <= last_access_edge) begin
            if (read_edge == last_access_edge) begin
                reads_at_last++;
                counter_reads[read_counter]++;
            end else begin
                reads_before++;
            end
            expected = read_edge == last_access_edge ? 32'd0 : counter_preset(read_counter);
            if (read_value !== expected) begin
                fail($sformatf("%s: %s read at edge %s returns %08h, expected %08h",
                               name, read_name, relative(read_edge, fall, "P"), read_value, expected));
            end
        end else if (read_checked && read_edge > last_edge) begin
            reads_after++;
            if (read_value !== 32'd0) begin
                fail($sformatf("%s: %s read at edge %s returns %08h, expected 0",
                               name, read_name, relative(read_edge, rise, "R"), read_value));
            end
        end

        if (trace) begin
            $display("%s", name);
            $display("  awready low from cycle %s to %s, F %s, aw/w/ar ready %b in %s",
                     relative(ready_fall, fall, "P"), relative(ready_rise, fall, "P"),
                     relative(first_cycle, rise, "R"), readies_at_rise, relative(ready_cycle, rise, "R"));
            $display("  aw edge %s, w edge %s, b edge %s", relative(address_edge, fall, "P"),
                     relative(data_edge, fall, "P"), relative(response_edge, fall, "P"));
            $display("  ar edge %s, r edge %s, %s returned %08h", relative(read_edge, fall, "P"),
                     relative(read_data_edge, fall, "P"), read_name, read_value);
            $display("  %s reads %08h at cycle %0d", written_name, kept_value, cycle);
        end
    endtask

    initial begin
        logic [31:0] value;
        int only_phase;
        int only_low;
        int only_offset;
        trial_t trial;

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
        full_sweep = only_phase < 0 && only_low < 0 && only_offset == 100;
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
                        run_trial(1'(phase), low_cycles(choice), offset, PROTOCOL_ERRORS, CELLS_IN);
                    end
                end
            end
        end

        // summary
        $display("trials with cfg_phase 0 in cycle P: %0d, with cfg_phase 1: %0d", phase_trials[0], phase_trials[1]);
        $display("writes taken before the last access edge: %0d, at it: %0d (%0d kept); after the reset: %0d",
                 writes_before, writes_at_last, writes_kept, writes_after);
        $display("writes with only the address or the data taken by the last access edge: %0d", writes_split);
        $display("reads taken before the last access edge: %0d, at it: %0d; after the reset: %0d",
                 reads_before, reads_at_last, reads_after);
        $display("offers in time: %0d; ready rises checked: aw/w %0d, ar %0d",
                 offers_in_time, write_rises, read_rises);
        for (int phase = 0; phase < 2; phase++) begin
            if (phase_trials[phase] == 0 && only_phase < 0) begin
                fail($sformatf("no trial had cfg_phase %0d in cycle P", phase));
            end
        end

        // fail a full sweep that never reaches one of these checks, as it would pass without testing it
        if (full_sweep && (writes_at_last == 0 || writes_kept == 0 || reads_at_last == 0 || offers_in_time == 0
                           || write_rises == 0 || read_rises == 0)) begin
            fail("the sweep left one of the last-edge, in-time or ready-rise checks without a trial");
        end

        // counter sweep
        // Each counter is written and read in the same trial, since the sweep above reaches only two of them.
        for (int index = 0; index < COUNTERS; index++) begin
            counter_writes[index] = 0;
            counter_kept[index] = 0;
            counter_reads[index] = 0;
        end
        for (int index = 0; index < COUNTERS; index++) begin
            for (int number = 0; number < COUNTER_TRIALS; number++) begin
                trial = counter_trial(number);
                if ((only_phase < 0 || only_phase == trial.phase) && (only_low < 0 || only_low == trial.low)
                    && (only_offset == 100 || only_offset == trial.offset)) begin
                    run_trial(trial.phase, trial.low, trial.offset, index, index);
                end
            end
        end

        for (int index = 0; index < COUNTERS; index++) begin
            $display("COUNTER_%0d: writes taken by the last access edge: %0d (%0d kept), reads taken at it: %0d",
                     index, counter_writes[index], counter_kept[index], counter_reads[index]);
            if (full_sweep && (counter_writes[index] <= counter_kept[index] || counter_kept[index] == 0
                               || counter_reads[index] == 0)) begin
                fail($sformatf({"the counter sweep left COUNTER_%0d without a cleared write, a kept write",
                                " or a read at the last edge"}, index));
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
