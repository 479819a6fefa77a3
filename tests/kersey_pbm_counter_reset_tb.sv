`timescale 1ns/1ps

module kersey_pbm_counter_reset_tb;

    localparam logic [11:0] ADDRESS_INFO = 12'h000;
    localparam logic [11:0] ADDRESS_QUEUE_ENABLE_0 = 12'h010;
    localparam logic [11:0] ADDRESS_COUNTER = 12'h100;
    localparam int CELLS_IN = 0;
    localparam int PROTOCOL_ERRORS = 3;
    localparam int BLOCKS_WRITTEN = 6;
    localparam logic [31:0] WRITTEN_VALUE = 32'h1234_5678;
    localparam int CELLS_SENT = 4;
    localparam int STRAY_NUMBER = 15;
    localparam int RESET_CYCLES = 12;
    localparam int CORE_RESET_PULSE = 20;
    // the 64-cycle pointer rewrite and the synchronizer, with margin
    localparam int REWRITE_WAIT = 100;
    localparam int WAIT_LIMIT = 1000;
    localparam longint WATCHDOG_CYCLES = 10000;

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
    logic         axi_bready = 1'b0;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid = 1'b0;
    logic         axi_arready;
    logic [11:0]  axi_araddr = 12'd0;
    logic         axi_rvalid;
    logic         axi_rready = 1'b0;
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
    longint cycle = 0;
    int     errors = 0;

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

    // Inputs change just after the falling edge and outputs are sampled a quarter period before
    // the rising edge. A task that waits for a handshake returns at that sampling point, with its
    // valid still high for the edge that takes it.
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic sample();
        #(quarter_period_ns);
    endtask

    // the memory controllers are reset with the core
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

    // ingress
    task automatic send_beat(logic [5:0] queue, bit last, logic [255:0] data);
        longint offered;
        @(negedge core_clk);
        in_valid = 1'b1;
        in_queue = queue;
        in_last = last;
        in_data = data;
        offered = cycle;
        forever begin
            sample();
            if (in_ready === 1'b1) begin
                break;
            end
            if (cycle > offered + WAIT_LIMIT) begin
                give_up($sformatf("in_ready stayed low for the beat of queue %0d, in_last %b", queue, last));
            end
            @(negedge core_clk);
        end
    endtask

    task automatic stop_ingress();
        @(negedge core_clk);
        in_valid = 1'b0;
        in_data = '0;
        in_last = 1'b0;
    endtask

    function automatic logic [255:0] cell_beat(int queue, int number, int beat);
        return {8{16'hCE11, 4'(beat), 4'(number), 8'(queue)}};
    endfunction

    task automatic send_cell(int queue, int number);
        send_beat(6'(queue), 1'b0, cell_beat(queue, number, 0));
        send_beat(6'(queue), 1'b1, cell_beat(queue, number, 1));
    endtask

    task automatic wait_block_written();
        int beats = 0;
        longint started = cycle;
        forever begin
            @(negedge core_clk);
            sample();
            if (dram_wr_valid === 1'b1 && dram_wr_ready === 1'b1) begin
                beats++;
                if (dram_wr_last === 1'b1) begin
                    break;
                end
            end
            if (cycle > started + WAIT_LIMIT) begin
                give_up($sformatf("no DRAM block written, %0d beats seen", beats));
            end
        end
        if (beats != 8) begin
            fail($sformatf("DRAM block of %0d beats, expected 8", beats));
        end
    endtask

    // AXI4-Lite on cfg_clk
    // Inputs change only in a cycle with cfg_phase low, so they hold across the whole cfg_clk
    // cycle, and handshakes count only at the edge that ends a cycle with cfg_phase high.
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
        axi_bready = 1'b1;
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
        axi_rready = 1'b1;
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

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
        logic [31:0] value;
        axi_read(address, value);
        $display("%s reads %08h", name, value);
        if (value !== expected) begin
            fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
        end
    endtask

    function automatic logic [11:0] counter_address(int index);
        return ADDRESS_COUNTER + 12'(4 * index);
    endfunction

    initial begin
        logic [31:0] value;

        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.06667;
        end
        half_period_ns = period_ns / 2.0;
        quarter_period_ns = period_ns / 4.0;
        clock_running = 1'b1;

        // power-on reset, then the pointer rewrite
        wait_cycles(3);
        pulse_resets(1'b1, RESET_CYCLES);
        wait_cycles(REWRITE_WAIT);
        axi_read(ADDRESS_INFO, value);
        $display("INFO reads %08h", value);

        // one frame to queue 0, then a lone beat 1
        axi_write(ADDRESS_QUEUE_ENABLE_0, 32'h0000_0001, 4'hF);
        expect_register(ADDRESS_QUEUE_ENABLE_0, 32'h0000_0001, "QUEUE_ENABLE_0");
        for (int number = 0; number < CELLS_SENT; number++) begin
            send_cell(0, number);
        end
        send_beat(6'd0, 1'b1, cell_beat(0, STRAY_NUMBER, 1));
        stop_ingress();
        wait_block_written();
        wait_cycles(8);

        // counts before the reset
        axi_write(counter_address(BLOCKS_WRITTEN), WRITTEN_VALUE, 4'hF);
        expect_register(counter_address(CELLS_IN), 32'(CELLS_SENT), "COUNTER_0");
        expect_register(counter_address(PROTOCOL_ERRORS), 32'd1, "COUNTER_3");
        expect_register(counter_address(BLOCKS_WRITTEN), WRITTEN_VALUE, "COUNTER_6");

        // core reset with the block idle
        wait_cycles(8);
        pulse_resets(1'b0, CORE_RESET_PULSE);
        wait_cycles(REWRITE_WAIT);

        // every counter cleared
        for (int i = 0; i < 8; i++) begin
            expect_register(counter_address(i), 32'd0, $sformatf("COUNTER_%0d after the core reset", i));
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
