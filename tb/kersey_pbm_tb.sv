`timescale 1ns/1ps

`define WAIT_FOR(condition, limit, message) \
    begin \
        longint wait_start; \
        wait_start = cycle; \
        while (!(condition)) begin \
            if (cycle > wait_start + (limit)) begin \
                fail(message); \
                finish_run(); \
            end \
            step(); \
        end \
    end

module kersey_pbm_tb;

    localparam int MAX_QUEUES = 64;
    localparam int KIND_CELL = 0;
    localparam int KIND_PAD = 1;
    localparam int KIND_STRAY = 2;

    localparam logic [11:0] ADDR_INFO = 12'h000;
    localparam logic [11:0] ADDR_ENABLE_0 = 12'h010;
    localparam logic [11:0] ADDR_ENABLE_1 = 12'h014;
    localparam logic [11:0] ADDR_REGION_SIZE = 12'h020;
    localparam logic [11:0] ADDR_REGION_ACTIVE = 12'h024;
    localparam logic [11:0] ADDR_COUNTER = 12'h100;

    localparam int CELLS_IN = 0;
    localparam int CELLS_OUT = 1;
    localparam int CELLS_DROPPED = 2;
    localparam int PROTOCOL_ERRORS = 3;
    localparam int REQUESTS_REFUSED = 4;
    localparam int MISS_SLOTS = 5;
    localparam int BLOCKS_WRITTEN = 6;
    localparam int BLOCKS_READ = 7;
    localparam longint ERROR_COUNT_LIMIT = 64'hFFFF_FFFF;

    typedef enum int {INGRESS_IDLE, INGRESS_RANDOM, INGRESS_ROUND_ROBIN, INGRESS_CLOSE} ingress_mode_t;
    typedef enum int {REQUEST_IDLE, REQUEST_RANDOM, REQUEST_DRAIN} request_mode_t;
    typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_STALL_BEAT} ready_mode_t;
    typedef enum int {MISS_NONE, MISS_SOME, MISS_ANY} miss_policy_t;

    typedef struct {
        logic [255:0] data;
        int           queue;
        bit           last;
        int           frame_start;
        int           gap;
        longint       not_before;
    } beat_t;

    typedef struct {
        int     queue;
        int     spacing;
        longint not_before;
    } request_t;

    typedef struct {
        int           queue;
        logic [511:0] contents;
        longint       accepted;
    } expected_t;

    typedef struct {
        logic [23:0]   address;
        longint        due;
        logic [2047:0] data;
    } read_t;

    typedef struct {
        int     queue;
        longint committed;
    } commit_t;

    typedef struct {
        int          id;
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
        longint      not_before;
    } axi_command_t;

    // dut ports
    logic         core_clk = 1'b0;
    logic         scan_clk;
    logic         core_rst_n;
    logic         cfg_rst_n;
    logic         scan_mode;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;
    logic         in_valid;
    logic         in_ready;
    logic [255:0] in_data;
    logic [5:0]   in_queue;
    logic         in_last;
    logic         eg_valid;
    logic [255:0] eg_data;
    logic [5:0]   eg_queue;
    logic         eg_last;
    logic         dq_valid;
    logic         dq_ready;
    logic [5:0]   dq_queue;
    logic         dq_credit_valid;
    logic [5:0]   dq_credit_queue;
    logic         dram_wr_valid;
    logic         dram_wr_ready;
    logic [23:0]  dram_wr_addr;
    logic [255:0] dram_wr_data;
    logic         dram_wr_last;
    logic         dram_rd_req_valid;
    logic         dram_rd_req_ready;
    logic [23:0]  dram_rd_req_addr;
    logic         dram_rd_valid;
    logic         dram_rd_ready;
    logic [255:0] dram_rd_data;
    logic         dram_rd_last;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid;
    logic         axi_rready;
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

    // run settings
    real          period_ns;
    real          half_period_ns;
    real          quarter_period_ns;
    bit           clock_running = 1'b0;
    string        test_name;
    int           seed;
    int           latency;
    int           active_arg;
    int           tolerated;
    bit           trace;
    int           num_queues;
    int           latency_limit;
    logic [63:0]  queue_mask;
    int           active;
    longint       cycle;
    longint       max_cycles;
    int           errors;
    int           epoch;
    miss_policy_t miss_policy;
    bit           checks_armed;
    logic [63:0]  random_state;
    longint       last_activity;

    // reset control
    int           core_reset_request;
    int           cfg_reset_request;
    int           core_reset_left;
    int           cfg_reset_left;
    longint       core_assert_cycle;
    longint       core_release_cycle;
    longint       cfg_assert_cycle;
    longint       cfg_release_cycle;
    bit           core_released_once;

    // ingress driver
    ingress_mode_t ingress_mode;
    int           ingress_rate;
    int           ingress_gap_pct;
    int           ingress_stray_pct;
    int           ingress_low;
    int           ingress_high;
    logic [63:0]  ingress_exclude;
    int           ingress_last_queue;
    int           ingress_sequence [MAX_QUEUES];
    int           frame_sent [MAX_QUEUES];
    bit           frame_block_all;
    logic [63:0]  frame_block;
    beat_t        ingress_pending [$];
    bit           ingress_presenting;
    beat_t        ingress_current;
    longint       ingress_last_accept;
    longint       ingress_offer_cycle;
    int           ingress_wait;
    int           stray_sequence;

    // ingress model
    bit           port_position;
    int           port_queue;
    logic [255:0] port_beat0;
    int           frame_position [MAX_QUEUES];
    bit           frame_keep [MAX_QUEUES];
    bit           frame_deciding [MAX_QUEUES];
    longint       decision_end [MAX_QUEUES];
    longint       room_flip [MAX_QUEUES];
    logic [63:0]  enable_model;
    logic [63:0]  enable_uncertain;
    int           region_blocks [MAX_QUEUES];
    int           active_size;
    logic [17:0]  region_size_register;
    logic [511:0] accepted_cell [longint];
    int           accepted_count [MAX_QUEUES];

    // egress scheduler model
    request_mode_t request_mode;
    int           request_rate;
    int           request_min_gap;
    int           request_illegal_pct;
    int           request_illegal_queue;
    bit           request_round_robin;
    int           request_last_queue;
    request_t     request_script [$];
    bit           request_presenting;
    int           request_queue;
    longint       request_last_accept;
    longint       request_offer_cycle;
    int           request_wait;
    int           requestable [MAX_QUEUES];
    int           legal_requests [MAX_QUEUES];
    int           egress_next [MAX_QUEUES];
    int           commits [MAX_QUEUES];
    int           credits [MAX_QUEUES];
    commit_t      pending_credits [$];
    expected_t    egress_expected [$];
    bit           egress_second;
    expected_t    egress_current;
    int           latency_max;
    int           latency_min;
    int           latencies [$];
    int           ready_parity;

    // request timed against the credit of its queue
    int           probe_queue;
    int           probe_offset;
    int           probe_stage;
    bit           probe_presenting;
    longint       probe_release;
    longint       probe_hold_start;
    longint       probe_handshake;
    longint       probe_credit;

    // memory controller model
    ready_mode_t  write_ready_mode;
    ready_mode_t  read_request_ready_mode;
    int           write_ready_pct;
    int           read_request_ready_pct;
    int           return_gap_pct;
    bit           return_hold_last;
    logic [255:0] memory [int];
    bit           memory_unread [int];
    int           write_beat;
    logic [23:0]  write_address;
    logic [255:0] write_buffer [8];
    bit           write_offer_held;
    logic [23:0]  write_offer_address;
    logic [255:0] write_offer_data;
    logic         write_offer_last;
    bit           read_offer_held;
    logic [23:0]  read_offer_address;
    int           write_stall_beat;
    int           write_stall_left;
    int           write_pointer [MAX_QUEUES];
    int           blocks_committed [MAX_QUEUES];
    int           reads_requested [MAX_QUEUES];
    read_t        reads [$];
    int           return_beat;
    longint       return_start;
    bit           return_presenting;
    longint       return_gap_until;

    // counters
    longint       counter_model [8];
    longint       miss_base;

    // configuration master
    axi_command_t axi_write_queue [$];
    axi_command_t axi_read_queue [$];
    axi_command_t axi_write_current;
    axi_command_t axi_read_current;
    int           axi_write_state;
    int           axi_read_state;
    bit           axi_aw_done;
    bit           axi_w_done;
    bit           axi_ar_done;
    int           axi_w_delay;
    bit           axi_random_ready;
    bit           axi_split;
    axi_command_t axi_address_queue [$];
    axi_command_t axi_data_queue [$];
    int           axi_addresses_taken;
    int           axi_data_taken;
    int           axi_responses_taken;
    int           axi_response_hold;
    longint       axi_bvalid_since;
    int           axi_next_id;
    bit           axi_done [int];
    logic [31:0]  axi_result [int];
    longint       axi_request_cycle [int];
    longint       axi_response_cycle [int];

    // throughput windows
    longint       ingress_window_start;
    longint       ingress_window_end;
    longint       ingress_window_first;
    longint       ingress_window_last;
    int           ingress_window_cells;
    longint       egress_window_start;
    longint       egress_window_end;
    longint       egress_window_first;
    longint       egress_window_last;
    int           egress_window_cells;

    // errors and verdict
    function automatic void finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        end
        $finish;
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (errors >= 20) begin
            finish_run();
        end
    endfunction

    function automatic void note(string message);
        $display("note cycle %0d: %s", cycle, message);
    endfunction

    // random numbers
    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'(random_word() % 32'(limit));
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    function automatic logic [255:0] random_data();
        logic [255:0] data;
        for (int i = 0; i < 8; i++) begin
            data[32*i +: 32] = random_word();
        end
        return data;
    endfunction

    // cell contents
    function automatic logic [255:0] beat_data(int queue, int sequence_number, int beat, int kind);
        logic [255:0] data;
        logic [31:0]  mix;
        data[31:0] = {8'hC0 | 8'(kind), 8'(queue), 8'(beat), 8'(epoch)};
        data[63:32] = 32'(sequence_number);
        mix = 32'(queue) * 32'h9E3779B1 ^ 32'(sequence_number) * 32'h85EBCA77 ^ 32'(beat + 1) * 32'hC2B2AE3D ^ 32'(epoch + kind * 256) * 32'h27D4EB2F;
        for (int i = 2; i < 8; i++) begin
            mix = mix ^ (mix >> 15);
            mix = mix * 32'h2C1B3C6D;
            mix = mix ^ (mix >> 12);
            mix = mix + 32'(i) * 32'h297A2D39;
            data[32*i +: 32] = mix;
        end
        return data;
    endfunction

    function automatic string describe(logic [255:0] data);
        return $sformatf("{kind %0h queue %0d sequence %0d beat %0d epoch %0d}", data[31:24] & 8'h3F, data[23:16], data[63:32], data[15:8], data[7:0]);
    endfunction

    function automatic string mismatch(logic [255:0] seen, logic [255:0] expected);
        int first;
        first = -1;
        for (int i = 255; i >= 0; i--) begin
            if (seen[i] !== expected[i]) begin
                first = i;
            end
        end
        return $sformatf("%s, expected %s (first differing bit %0d)", describe(seen), describe(expected), first);
    endfunction

    function automatic longint cell_key(int queue, int index);
        return (longint'(queue) << 32) | longint'(index);
    endfunction

    // state after a core reset
    function automatic void reset_core_side();
        epoch++;
        ingress_mode = INGRESS_IDLE;
        request_mode = REQUEST_IDLE;
        ingress_pending.delete();
        ingress_presenting = 1'b0;
        port_position = 1'b0;
        request_script.delete();
        request_presenting = 1'b0;
        probe_stage = 0;
        probe_presenting = 1'b0;
        probe_hold_start = -1;
        egress_expected.delete();
        egress_second = 1'b0;
        pending_credits.delete();
        accepted_cell.delete();
        memory_unread.delete();
        reads.delete();
        return_presenting = 1'b0;
        return_beat = 0;
        return_start = -1;
        write_beat = 0;
        write_offer_held = 1'b0;
        read_offer_held = 1'b0;
        latencies.delete();
        latency_min = 1 << 30;
        miss_base = 0;
        for (int q = 0; q < MAX_QUEUES; q++) begin
            frame_sent[q] = 0;
            frame_position[q] = 0;
            frame_keep[q] = 1'b0;
            frame_deciding[q] = 1'b0;
            region_blocks[q] = 0;
            accepted_count[q] = 0;
            requestable[q] = 0;
            legal_requests[q] = 0;
            egress_next[q] = 0;
            commits[q] = 0;
            credits[q] = 0;
            write_pointer[q] = 0;
            blocks_committed[q] = 0;
            reads_requested[q] = 0;
        end
        for (int i = 0; i < 8; i++) begin
            counter_model[i] = 0;
        end
        active_size = int'(region_size_register) + 1;
    endfunction

    function automatic void reset_cfg_side();
        axi_write_state = 0;
        axi_read_state = 0;
        axi_address_queue.delete();
        axi_data_queue.delete();
        axi_addresses_taken = 0;
        axi_data_taken = 0;
        axi_responses_taken = 0;
        axi_bvalid_since = -1;
        region_size_register = 18'h3FFFF;
    endfunction

    function automatic void initialize();
        cycle = 0;
        errors = 0;
        epoch = 0;
        checks_armed = 1'b0;
        clock_running = 1'b0;
        last_activity = 0;
        num_queues = MAX_QUEUES;
        latency_limit = 392;
        queue_mask = '1;
        active = MAX_QUEUES;
        miss_policy = MISS_ANY;
        max_cycles = 60000;
        core_reset_request = 0;
        cfg_reset_request = 0;
        core_reset_left = 0;
        cfg_reset_left = 0;
        core_assert_cycle = 0;
        core_release_cycle = 0;
        cfg_assert_cycle = 0;
        cfg_release_cycle = 0;
        core_released_once = 1'b0;
        ingress_rate = 100;
        ingress_gap_pct = 0;
        ingress_stray_pct = 0;
        ingress_low = 0;
        ingress_high = MAX_QUEUES;
        ingress_exclude = '0;
        ingress_last_queue = -1;
        frame_block_all = 1'b0;
        frame_block = '0;
        ingress_last_accept = -100;
        ingress_offer_cycle = 0;
        ingress_wait = 0;
        request_offer_cycle = 0;
        request_wait = 0;
        write_stall_beat = 0;
        write_stall_left = 0;
        stray_sequence = 0;
        enable_model = '0;
        enable_uncertain = '0;
        region_size_register = 18'h3FFFF;
        request_rate = 100;
        request_min_gap = 2;
        request_illegal_pct = 0;
        request_illegal_queue = -1;
        request_round_robin = 1'b1;
        request_last_queue = -1;
        request_last_accept = -100;
        latency_max = 0;
        ready_parity = -1;
        probe_stage = 0;
        probe_presenting = 1'b0;
        probe_hold_start = -1;
        write_ready_mode = READY_ALWAYS;
        read_request_ready_mode = READY_ALWAYS;
        write_ready_pct = 100;
        read_request_ready_pct = 100;
        return_gap_pct = 0;
        return_hold_last = 1'b0;
        return_gap_until = 0;
        axi_random_ready = 1'b0;
        axi_split = 1'b0;
        axi_addresses_taken = 0;
        axi_data_taken = 0;
        axi_responses_taken = 0;
        axi_response_hold = 0;
        axi_bvalid_since = -1;
        axi_next_id = 0;
        axi_aw_done = 1'b0;
        axi_w_done = 1'b0;
        axi_ar_done = 1'b0;
        axi_w_delay = 0;
        ingress_window_start = -1;
        ingress_window_end = -1;
        ingress_window_first = 0;
        ingress_window_last = 0;
        ingress_window_cells = 0;
        egress_window_start = -1;
        egress_window_end = -1;
        egress_window_first = 0;
        egress_window_last = 0;
        egress_window_cells = 0;
        for (int q = 0; q < MAX_QUEUES; q++) begin
            ingress_sequence[q] = 0;
            decision_end[q] = -1000;
            room_flip[q] = -1000;
        end
        reset_cfg_side();
        reset_core_side();
        epoch = 0;

        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        scan_clk = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
        in_valid = 1'b0;
        in_data = '0;
        in_queue = 6'd0;
        in_last = 1'b0;
        dq_valid = 1'b0;
        dq_queue = 6'd0;
        dram_wr_ready = 1'b0;
        dram_rd_req_ready = 1'b0;
        dram_rd_valid = 1'b0;
        dram_rd_data = '0;
        dram_rd_last = 1'b0;
        axi_awvalid = 1'b0;
        axi_awaddr = 12'd0;
        axi_wvalid = 1'b0;
        axi_wdata = 32'd0;
        axi_wstrb = 4'd0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = 12'd0;
        axi_rready = 1'b0;
    endfunction

    // ingress generation
    function automatic bit ingress_eligible(int queue);
        if (queue < ingress_low || queue >= ingress_high || queue >= num_queues || ingress_exclude[queue]) begin
            return 1'b0;
        end
        if (frame_sent[queue] != 0) begin
            return 1'b1;
        end
        return !(frame_block_all || frame_block[queue]);
    endfunction

    function automatic void push_beat(logic [255:0] data, int queue, bit last, int frame_start, int gap, longint not_before);
        beat_t beat;
        beat.data = data;
        beat.queue = queue;
        beat.last = last;
        beat.frame_start = frame_start;
        beat.gap = gap;
        beat.not_before = not_before;
        ingress_pending.push_back(beat);
    endfunction

    function automatic void push_stray(bit last, longint not_before);
        int queue;
        queue = random_below(num_queues);
        push_beat(beat_data(queue, stray_sequence, last, KIND_STRAY), queue, last, -1, 0, not_before);
        stray_sequence++;
    endfunction

    // stray: 0 none, 1 a wrong beat 1 ahead of the cell, 2 an abandoned beat 0 ahead of it
    function automatic void make_cell(int queue, int gap, int kind, int stray, longint not_before);
        int sequence_number;
        int frame_start;
        sequence_number = ingress_sequence[queue];
        ingress_sequence[queue]++;
        frame_start = (frame_sent[queue] == 0) ? queue : -1;
        if (stray != 0) begin
            push_stray(stray == 1, not_before);
        end
        push_beat(beat_data(queue, sequence_number, 0, kind), queue, 1'b0, frame_start, 0, not_before);
        push_beat(beat_data(queue, sequence_number, 1, kind), random_below(num_queues), 1'b1, -1, gap, not_before);
        frame_sent[queue] = (frame_sent[queue] + 1) % 4;
    endfunction

    function automatic void send_cell(int queue);
        make_cell(queue, 0, KIND_CELL, 0, 0);
    endfunction

    function automatic void send_frames(int queue, int frames);
        for (int i = 0; i < 4 * frames; i++) begin
            send_cell(queue);
        end
    endfunction

    function automatic void generate_ingress();
        int queue;
        int span;
        int start;
        int stray;
        queue = -1;
        case (ingress_mode)
            INGRESS_RANDOM: begin
                if (chance(ingress_rate) && ingress_high > ingress_low) begin
                    span = ingress_high - ingress_low;
                    start = random_below(span);
                    for (int i = 0; i < span && queue < 0; i++) begin
                        if (ingress_eligible(ingress_low + (start + i) % span)) begin
                            queue = ingress_low + (start + i) % span;
                        end
                    end
                end
                if (queue >= 0) begin
                    stray = chance(ingress_stray_pct) ? 1 + random_below(2) : 0;
                    make_cell(queue, chance(ingress_gap_pct) ? 1 + random_below(3) : 0, KIND_CELL, stray, 0);
                end
            end
            INGRESS_ROUND_ROBIN: begin
                span = ingress_high - ingress_low;
                for (int i = 1; i <= span && queue < 0; i++) begin
                    start = ingress_low + (ingress_last_queue - ingress_low + i + span) % span;
                    if (ingress_eligible(start)) begin
                        queue = start;
                    end
                end
                if (queue >= 0) begin
                    ingress_last_queue = queue;
                    make_cell(queue, 0, KIND_CELL, 0, 0);
                end
            end
            INGRESS_CLOSE: begin
                for (int i = 0; i < num_queues && queue < 0; i++) begin
                    if (frame_sent[i] != 0) begin
                        queue = i;
                    end
                end
                if (queue >= 0) begin
                    make_cell(queue, 0, KIND_PAD, 0, 0);
                end
            end
            default: begin
            end
        endcase
    endfunction

    function automatic bit ingress_idle();
        if (ingress_presenting || ingress_pending.size() != 0 || port_position) begin
            return 1'b0;
        end
        for (int q = 0; q < MAX_QUEUES; q++) begin
            if (frame_sent[q] != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit frame_start_pending(logic [63:0] queues);
        if (ingress_presenting && ingress_current.frame_start >= 0 && queues[ingress_current.frame_start]) begin
            return 1'b1;
        end
        foreach (ingress_pending[i]) begin
            if (ingress_pending[i].frame_start >= 0 && queues[ingress_pending[i].frame_start]) begin
                return 1'b1;
            end
        end
        return port_position && queues[port_queue] && frame_position[port_queue] == 0;
    endfunction

    // request generation
    function automatic int pick_request_queue();
        int start;
        int queue;
        start = request_round_robin ? request_last_queue + 1 : random_below(num_queues);
        for (int i = 0; i < num_queues; i++) begin
            queue = (start + i) % num_queues;
            if (requestable[queue] > 0) begin
                request_last_queue = queue;
                return queue;
            end
        end
        return -1;
    endfunction

    function automatic void push_request(int queue, int spacing, longint not_before);
        request_t request;
        request.queue = queue;
        request.spacing = spacing;
        request.not_before = not_before;
        request_script.push_back(request);
    endfunction

    function automatic bit requests_idle();
        if (request_presenting || request_script.size() != 0 || egress_expected.size() != 0 || egress_second) begin
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit ready_value(ready_mode_t mode, int percent);
        case (mode)
            READY_ALWAYS: return 1'b1;
            READY_NEVER: return 1'b0;
            default: return chance(percent);
        endcase
    endfunction

    // drive phase, just after the falling edge
    // Inputs change only at the falling edge and outputs are sampled a quarter period before the
    // rising edge, so the bench does not race the regional clock gates or a zero-delay netlist.
    function automatic void drive_resets();
        if (core_reset_request > 0) begin
            core_rst_n = 1'b0;
            core_reset_left = core_reset_request;
            core_reset_request = 0;
            core_assert_cycle = cycle;
            core_release_cycle = cycle + core_reset_left;
            reset_core_side();
        end else if (core_reset_left > 0) begin
            core_reset_left--;
            if (core_reset_left == 0) begin
                core_rst_n = 1'b1;
                core_released_once = 1'b1;
                checks_armed = 1'b1;
            end
        end
        if (cfg_reset_request > 0) begin
            cfg_rst_n = 1'b0;
            cfg_reset_left = cfg_reset_request;
            cfg_reset_request = 0;
            cfg_assert_cycle = cycle;
            cfg_release_cycle = cycle + cfg_reset_left;
            reset_cfg_side();
        end else if (cfg_reset_left > 0) begin
            cfg_reset_left--;
            if (cfg_reset_left == 0) begin
                cfg_rst_n = 1'b1;
            end
        end
    endfunction

    function automatic void drive_ingress();
        logic [31:0] junk;
        if (core_rst_n && !ingress_presenting) begin
            if (ingress_pending.size() == 0) begin
                generate_ingress();
            end
            if (ingress_pending.size() != 0) begin
                if (ingress_pending[0].not_before <= cycle && cycle > ingress_last_accept + ingress_pending[0].gap) begin
                    ingress_current = ingress_pending.pop_front();
                    ingress_presenting = 1'b1;
                    ingress_offer_cycle = cycle;
                end
            end
        end
        if (core_rst_n && ingress_presenting) begin
            in_valid = 1'b1;
            in_data = ingress_current.data;
            in_queue = 6'(ingress_current.queue);
            in_last = ingress_current.last;
        end else begin
            junk = random_word();
            in_valid = 1'b0;
            in_data = random_data();
            in_queue = junk[5:0];
            in_last = junk[8];
        end
    endfunction

    // The last beat of the probed block waits on the write port, and its release and the request
    // are placed so that the handshake falls probe_offset cycles from dq_credit_valid. The request
    // is offered two cycles into the wait, so that a sleeping scheduler does not delay dq_ready.
    function automatic bit even_cycle();
        return ready_parity >= 0 && int'(cycle % 2) != ready_parity;
    endfunction

    function automatic bit probe_held();
        return dram_wr_valid === 1'b1 && write_beat == 7 && int'(dram_wr_addr[23:18]) == probe_queue;
    endfunction

    function automatic bit probe_waited();
        return probe_held() && probe_hold_start >= 0 && cycle >= probe_hold_start + 2;
    endfunction

    function automatic bit probe_present_now();
        if (probe_offset < 0) begin
            return probe_stage == 1 && probe_waited() && even_cycle();
        end
        return probe_stage == 2 && cycle == probe_release + 1;
    endfunction

    function automatic bit probe_release_now();
        case (probe_offset)
            -2: return probe_stage == 2 && dq_valid && dq_ready === 1'b1 && probe_presenting;
            -1: return probe_stage == 2 && probe_presenting && request_offer_cycle == cycle;
            default: return probe_stage == 1 && probe_waited() && ready_parity >= 0 && !even_cycle();
        endcase
    endfunction

    function automatic void drive_requests();
        int queue;
        int spacing;
        if (core_rst_n && !request_presenting && probe_present_now()) begin
            request_queue = probe_queue;
            request_presenting = 1'b1;
            probe_presenting = 1'b1;
            request_offer_cycle = cycle;
            probe_stage++;
        end
        if (core_rst_n && !request_presenting) begin
            if (request_script.size() != 0) begin
                spacing = request_script[0].spacing > request_min_gap ? request_script[0].spacing : request_min_gap;
                if (request_script[0].not_before <= cycle && cycle >= request_last_accept + spacing) begin
                    request_queue = request_script[0].queue;
                    request_presenting = 1'b1;
                    request_offer_cycle = cycle;
                    void'(request_script.pop_front());
                end
            end else if (request_mode != REQUEST_IDLE && cycle >= request_last_accept + request_min_gap) begin
                if (request_mode == REQUEST_DRAIN || chance(request_rate)) begin
                    if (request_mode == REQUEST_RANDOM && request_illegal_queue >= 0 && chance(request_illegal_pct)) begin
                        queue = request_illegal_queue;
                    end else begin
                        queue = pick_request_queue();
                    end
                    if (queue >= 0) begin
                        request_queue = queue;
                        request_presenting = 1'b1;
                        request_offer_cycle = cycle;
                    end
                end
            end
        end
        if (core_rst_n && request_presenting) begin
            dq_valid = 1'b1;
            dq_queue = 6'(request_queue);
        end else begin
            dq_valid = 1'b0;
            dq_queue = 6'(random_word());
        end
    endfunction

    function automatic void drive_memory();
        logic [31:0] junk;
        if (!core_rst_n) begin
            dram_wr_ready = 1'b0;
            dram_rd_req_ready = 1'b0;
            dram_rd_valid = 1'b0;
            dram_rd_data = random_data();
            dram_rd_last = 1'b0;
            return;
        end
        if (write_ready_mode == READY_STALL_BEAT) begin
            dram_wr_ready = !(write_beat == write_stall_beat && write_stall_left > 0);
        end else begin
            dram_wr_ready = ready_value(write_ready_mode, write_ready_pct);
        end
        if (!probe_held()) begin
            probe_hold_start = -1;
        end else if (probe_hold_start < 0) begin
            probe_hold_start = cycle;
        end
        if ((probe_stage == 1 || probe_stage == 2) && probe_held()) begin
            dram_wr_ready = probe_release_now();
            if (dram_wr_ready) begin
                probe_release = cycle;
                probe_stage++;
            end
        end
        dram_rd_req_ready = ready_value(read_request_ready_mode, read_request_ready_pct);
        if (!return_presenting && reads.size() != 0 && cycle >= reads[0].due && cycle >= return_gap_until) begin
            if (!(return_hold_last && return_beat == 7)) begin
                return_presenting = 1'b1;
            end
        end
        if (return_presenting) begin
            dram_rd_valid = 1'b1;
            dram_rd_data = reads[0].data[256*return_beat +: 256];
            dram_rd_last = (return_beat == 7);
        end else begin
            junk = random_word();
            dram_rd_valid = 1'b0;
            dram_rd_data = random_data();
            dram_rd_last = junk[0];
        end
    endfunction

    // write channels driven apart, in any order and overlapping
    function automatic void drive_axi_split();
        axi_awvalid = axi_address_queue.size() != 0 && axi_address_queue[0].not_before <= cycle;
        axi_wvalid = axi_data_queue.size() != 0 && axi_data_queue[0].not_before <= cycle;
        axi_awaddr = axi_awvalid ? axi_address_queue[0].address : 12'(random_word());
        axi_wdata = axi_wvalid ? axi_data_queue[0].data : random_word();
        axi_wstrb = axi_wvalid ? axi_data_queue[0].strobe : 4'(random_word());
        axi_bready = axi_response_hold == 0 || (axi_bvalid_since >= 0 && cycle >= axi_bvalid_since + axi_response_hold);
    endfunction

    function automatic void drive_axi();
        if (!cfg_rst_n) begin
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            axi_bready = 1'b0;
            axi_arvalid = 1'b0;
            axi_rready = 1'b0;
            return;
        end
        if (axi_split) begin
            drive_axi_split();
        end else begin
            if (axi_write_state == 0 && axi_write_queue.size() != 0) begin
                if (axi_write_queue[0].not_before <= cycle) begin
                    axi_write_current = axi_write_queue.pop_front();
                    axi_write_state = 1;
                    axi_aw_done = 1'b0;
                    axi_w_done = 1'b0;
                    axi_w_delay = axi_random_ready ? random_below(3) : 0;
                    axi_request_cycle[axi_write_current.id] = cycle;
                end
            end
            axi_awvalid = (axi_write_state == 1) && !axi_aw_done;
            if (axi_write_state == 1 && !axi_w_done && axi_w_delay > 0 && !axi_wvalid) begin
                axi_w_delay--;
                axi_wvalid = 1'b0;
            end else begin
                axi_wvalid = (axi_write_state == 1) && !axi_w_done;
            end
            axi_awaddr = axi_awvalid ? axi_write_current.address : 12'(random_word());
            axi_wdata = axi_wvalid ? axi_write_current.data : random_word();
            axi_wstrb = axi_wvalid ? axi_write_current.strobe : 4'(random_word());
            axi_bready = axi_random_ready ? chance(60) : 1'b1;
        end

        if (axi_read_state == 0 && axi_read_queue.size() != 0) begin
            if (axi_read_queue[0].not_before <= cycle) begin
                axi_read_current = axi_read_queue.pop_front();
                axi_read_state = 1;
                axi_ar_done = 1'b0;
                axi_request_cycle[axi_read_current.id] = cycle;
            end
        end
        axi_arvalid = (axi_read_state == 1) && !axi_ar_done;
        axi_araddr = axi_arvalid ? axi_read_current.address : 12'(random_word());
        axi_rready = axi_random_ready ? chance(60) : 1'b1;
    endfunction

    function automatic void drive_phase();
        cycle++;
        drive_resets();
        drive_ingress();
        drive_requests();
        drive_memory();
        drive_axi();
    endfunction

    // evaluation, a quarter period before the rising edge
    function automatic void check_known(logic value, string name);
        if ($isunknown(value)) begin
            fail($sformatf("%s is unknown after reset", name));
        end
    endfunction

    function automatic void check_unknown();
        if (!checks_armed) begin
            return;
        end
        check_known(eg_valid, "eg_valid");
        check_known(in_ready, "in_ready");
        check_known(dq_ready, "dq_ready");
        check_known(dq_credit_valid, "dq_credit_valid");
        check_known(dram_wr_valid, "dram_wr_valid");
        check_known(dram_rd_req_valid, "dram_rd_req_valid");
        check_known(dram_rd_ready, "dram_rd_ready");
        check_known(axi_awready, "axi_awready");
        check_known(axi_wready, "axi_wready");
        check_known(axi_bvalid, "axi_bvalid");
        check_known(axi_arready, "axi_arready");
        check_known(axi_rvalid, "axi_rvalid");
        check_known(cfg_phase, "cfg_phase");
        if (eg_valid === 1'b1 && ($isunknown(eg_last) || $isunknown(eg_queue))) begin
            fail("eg_last or eg_queue unknown with eg_valid");
        end
        if (dq_credit_valid === 1'b1 && $isunknown(dq_credit_queue)) begin
            fail("dq_credit_queue unknown with dq_credit_valid");
        end
        if (dram_wr_valid === 1'b1 && ($isunknown(dram_wr_addr) || $isunknown(dram_wr_last))) begin
            fail("dram_wr_addr or dram_wr_last unknown with dram_wr_valid");
        end
        if (dram_rd_req_valid === 1'b1 && $isunknown(dram_rd_req_addr)) begin
            fail("dram_rd_req_addr unknown with dram_rd_req_valid");
        end
    endfunction

    function automatic void check_reset_windows();
        if (!core_rst_n && cycle >= core_assert_cycle + 6) begin
            if (in_ready !== 1'b0 || dq_ready !== 1'b0 || dram_rd_ready !== 1'b0) begin
                fail($sformatf("a ready is not low during core reset (in_ready %b dq_ready %b dram_rd_ready %b)", in_ready, dq_ready, dram_rd_ready));
            end
            if (eg_valid !== 1'b0 || dq_credit_valid !== 1'b0 || dram_wr_valid !== 1'b0 || dram_rd_req_valid !== 1'b0) begin
                fail($sformatf("an output valid is not low during core reset (eg %b credit %b wr %b rd_req %b)", eg_valid, dq_credit_valid, dram_wr_valid, dram_rd_req_valid));
            end
        end
        if (core_rst_n && core_released_once && cycle < core_release_cycle + 64) begin
            if (in_ready !== 1'b0 || dq_ready !== 1'b0 || dram_rd_ready !== 1'b0) begin
                fail($sformatf("a ready rose %0d cycles after core reset, before the 64-cycle pointer rewrite", cycle - core_release_cycle));
            end
        end
        if (!cfg_rst_n && cycle >= cfg_assert_cycle + 10) begin
            if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
                fail("an AXI ready is not low during cfg reset");
            end
            if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
                fail("an AXI response valid is not low during cfg reset");
            end
        end
    endfunction

    function automatic void observe_credits();
        int queue;
        if (dq_credit_valid !== 1'b1) begin
            return;
        end
        queue = int'(dq_credit_queue);
        if (queue >= num_queues) begin
            fail($sformatf("credit for queue %0d, beyond NUM_QUEUES", queue));
            return;
        end
        if (credits[queue] >= commits[queue]) begin
            fail($sformatf("credit for queue %0d without a committed block (commits %0d credits %0d)", queue, commits[queue], credits[queue]));
            return;
        end
        credits[queue]++;
        requestable[queue] += 4;
        if (probe_stage == 3 && queue == probe_queue && probe_credit < 0) begin
            probe_credit = cycle;
        end
        foreach (pending_credits[i]) begin
            if (pending_credits[i].queue == queue) begin
                pending_credits.delete(i);
                break;
            end
        end
        if (trace) begin
            note($sformatf("credit queue %0d", queue));
        end
    endfunction

    function automatic void check_credit_age();
        if (pending_credits.size() != 0 && cycle > pending_credits[0].committed + 1000) begin
            fail($sformatf("no credit for the block of queue %0d committed at cycle %0d", pending_credits[0].queue, pending_credits[0].committed));
            pending_credits.delete(0);
        end
    endfunction

    function automatic void observe_egress();
        int measured;
        if (egress_second) begin
            egress_second = 1'b0;
            if (eg_valid !== 1'b1 || eg_last !== 1'b1) begin
                fail($sformatf("egress beat 1 of queue %0d missing (eg_valid %b eg_last %b)", egress_current.queue, eg_valid, eg_last));
            end else if (eg_queue !== 6'(egress_current.queue)) begin
                fail($sformatf("egress beat 1 on queue %0d, expected %0d", eg_queue, egress_current.queue));
            end else if (eg_data !== egress_current.contents[511:256]) begin
                fail($sformatf("egress beat 1 data %s", mismatch(eg_data, egress_current.contents[511:256])));
            end
            return;
        end
        if (eg_valid !== 1'b1) begin
            return;
        end
        if (eg_last !== 1'b0) begin
            fail($sformatf("egress beat with eg_last set where beat 0 was due: %s", describe(eg_data)));
            return;
        end
        if (egress_expected.size() == 0) begin
            fail($sformatf("egress cell with no request waiting: queue %0d %s", eg_queue, describe(eg_data)));
            return;
        end
        egress_current = egress_expected.pop_front();
        egress_second = 1'b1;
        counter_model[CELLS_OUT]++;
        if (eg_queue !== 6'(egress_current.queue)) begin
            fail($sformatf("egress cell on queue %0d, expected queue %0d (request of cycle %0d)", eg_queue, egress_current.queue, egress_current.accepted));
        end else if (eg_data !== egress_current.contents[255:0]) begin
            fail($sformatf("egress beat 0 data %s", mismatch(eg_data, egress_current.contents[255:0])));
        end
        measured = int'(cycle - egress_current.accepted);
        latencies.push_back(measured);
        if (measured > latency_max) begin
            latency_max = measured;
        end
        if (measured < latency_min) begin
            latency_min = measured;
        end
        if (miss_policy == MISS_NONE && measured > latency_limit) begin
            fail($sformatf("request latency %0d cycles for queue %0d exceeds %0d", measured, egress_current.queue, latency_limit));
        end
        if (cycle >= egress_window_start && cycle <= egress_window_end) begin
            if (egress_window_cells == 0) begin
                egress_window_first = cycle;
            end
            egress_window_last = cycle;
            egress_window_cells++;
        end
    endfunction

    function automatic void decide_frame(int queue);
        if (enable_uncertain[queue]) begin
            fail($sformatf("stimulus: a frame of queue %0d starts while its enable changes", queue));
        end
        if (cycle < room_flip[queue] + 16) begin
            fail($sformatf("stimulus: a frame of queue %0d starts while its region gains room", queue));
        end
        frame_keep[queue] = enable_model[queue] && region_blocks[queue] < active_size;
        frame_deciding[queue] = 1'b1;
        if (frame_keep[queue]) begin
            region_blocks[queue]++;
        end
        if (trace) begin
            note($sformatf("frame of queue %0d %s (blocks %0d of %0d)", queue, frame_keep[queue] ? "kept" : "dropped", region_blocks[queue], active_size));
        end
    endfunction

    function automatic void complete_cell(int queue, logic [255:0] beat0, logic [255:0] beat1);
        if (frame_position[queue] == 0) begin
            if (enable_uncertain[queue]) begin
                fail($sformatf("stimulus: a frame of queue %0d starts while its enable changes", queue));
            end
            frame_deciding[queue] = 1'b0;
            decision_end[queue] = cycle;
        end
        if (frame_keep[queue]) begin
            accepted_cell[cell_key(queue, accepted_count[queue])] = {beat1, beat0};
            accepted_count[queue]++;
            counter_model[CELLS_IN]++;
        end else begin
            counter_model[CELLS_DROPPED]++;
        end
        frame_position[queue] = (frame_position[queue] + 1) % 4;
        if (cycle >= ingress_window_start && cycle <= ingress_window_end) begin
            if (ingress_window_cells == 0) begin
                ingress_window_first = cycle;
            end
            ingress_window_last = cycle;
            ingress_window_cells++;
        end
    endfunction

    // the error counters hold at all ones, the other counters wrap
    function automatic void count_error(int index);
        if (counter_model[index] < ERROR_COUNT_LIMIT) begin
            counter_model[index]++;
        end
    endfunction

    function automatic void observe_ingress();
        int queue;
        if (!(in_valid && in_ready === 1'b1)) begin
            return;
        end
        ingress_presenting = 1'b0;
        ingress_last_accept = cycle;
        ingress_wait = int'(cycle - ingress_offer_cycle);
        queue = int'(in_queue);

        // a beat 0 at position 1 abandons the held beat 0 and starts a cell of its own
        if (!in_last) begin
            if (port_position) begin
                count_error(PROTOCOL_ERRORS);
            end
            port_position = 1'b1;
            port_queue = queue;
            port_beat0 = in_data;
        end else if (!port_position) begin
            count_error(PROTOCOL_ERRORS);
        end else begin
            port_position = 1'b0;
            if (frame_position[port_queue] == 0) begin
                decide_frame(port_queue);
            end
            complete_cell(port_queue, port_beat0, in_data);
        end
    endfunction

    function automatic void observe_requests();
        int queue;
        expected_t expected;
        if (dq_ready === 1'b1) begin
            ready_parity = int'(cycle % 2);
        end
        if (!(dq_valid && dq_ready === 1'b1)) begin
            return;
        end
        if (probe_presenting) begin
            probe_presenting = 1'b0;
            probe_handshake = cycle;
        end
        request_presenting = 1'b0;
        request_last_accept = cycle;
        request_wait = int'(cycle - request_offer_cycle);
        queue = int'(dq_queue);
        if (queue < num_queues && requestable[queue] > 0) begin
            requestable[queue]--;
            legal_requests[queue]++;
            if (egress_next[queue] >= accepted_count[queue]) begin
                fail($sformatf("bench: request to queue %0d beyond its accepted cells", queue));
                return;
            end
            expected.queue = queue;
            expected.contents = accepted_cell[cell_key(queue, egress_next[queue])];
            expected.accepted = cycle;
            egress_next[queue]++;
            egress_expected.push_back(expected);
        end else begin
            count_error(REQUESTS_REFUSED);
            if (trace) begin
                note($sformatf("request to queue %0d refused", queue));
            end
        end
    endfunction

    function automatic void commit_block();
        int queue;
        int block;
        int index;
        int key;
        logic [511:0] stored;
        queue = int'(write_address[23:18]);
        block = int'(write_address[17:0]);
        key = int'(write_address);
        if (queue >= num_queues) begin
            fail($sformatf("block write to queue %0d, beyond NUM_QUEUES", queue));
            return;
        end
        if (block != write_pointer[queue]) begin
            fail($sformatf("block write of queue %0d to block %0d, expected block %0d", queue, block, write_pointer[queue]));
        end
        index = blocks_committed[queue];
        if (accepted_count[queue] < 4 * (index + 1)) begin
            fail($sformatf("block write of queue %0d before its block %0d holds four accepted cells (%0d accepted)", queue, index, accepted_count[queue]));
        end else begin
            for (int beat = 0; beat < 8; beat++) begin
                stored = accepted_cell[cell_key(queue, 4 * index + beat / 2)];
                if (write_buffer[beat] !== stored[256*(beat%2) +: 256]) begin
                    fail($sformatf("block write of queue %0d block %0d beat %0d carries %s", queue, index, beat, mismatch(write_buffer[beat], stored[256*(beat%2) +: 256])));
                    break;
                end
            end
        end
        if (memory_unread.exists(key) && memory_unread[key]) begin
            fail($sformatf("block address %06h written again before it was read (queue %0d block %0d)", key, queue, block));
        end
        for (int beat = 0; beat < 8; beat++) begin
            memory[key * 8 + beat] = write_buffer[beat];
        end
        memory_unread[key] = 1'b1;
        write_pointer[queue] = (write_pointer[queue] + 1) % active_size;
        blocks_committed[queue]++;
        commits[queue]++;
        counter_model[BLOCKS_WRITTEN]++;
        begin
            commit_t entry;
            entry.queue = queue;
            entry.committed = cycle;
            pending_credits.push_back(entry);
        end
        if (trace) begin
            note($sformatf("commit queue %0d block %0d", queue, block));
        end
    endfunction

    function automatic void observe_writes();
        if (write_offer_held) begin
            if (dram_wr_valid !== 1'b1) begin
                fail($sformatf("dram_wr_valid fell before beat %0d of block %06h was accepted", write_beat, write_offer_address));
            end else if (dram_wr_addr !== write_offer_address || dram_wr_last !== write_offer_last || dram_wr_data !== write_offer_data) begin
                fail($sformatf("write beat %0d changed while waiting for dram_wr_ready: address %06h then %06h, last %b then %b", write_beat, write_offer_address, dram_wr_addr, write_offer_last, dram_wr_last));
            end
        end
        write_offer_held = dram_wr_valid === 1'b1 && !dram_wr_ready;
        write_offer_address = dram_wr_addr;
        write_offer_data = dram_wr_data;
        write_offer_last = dram_wr_last;
        if (write_ready_mode == READY_STALL_BEAT && write_offer_held && write_beat == write_stall_beat && write_stall_left > 0) begin
            write_stall_left--;
        end
        if (!(dram_wr_valid === 1'b1 && dram_wr_ready)) begin
            return;
        end
        if (write_beat == 0) begin
            write_address = dram_wr_addr;
        end else if (dram_wr_addr !== write_address) begin
            fail($sformatf("dram_wr_addr changed within a block, %06h then %06h", write_address, dram_wr_addr));
        end
        if (dram_wr_last !== (write_beat == 7)) begin
            fail($sformatf("dram_wr_last is %b on beat %0d of a block", dram_wr_last, write_beat));
        end
        write_buffer[write_beat] = dram_wr_data;
        write_beat++;
        if (write_beat == 8 || dram_wr_last === 1'b1) begin
            if (write_beat == 8) begin
                commit_block();
            end
            write_beat = 0;
            write_stall_beat = (write_stall_beat + 3) % 8;
            write_stall_left = 1 + int'(counter_model[BLOCKS_WRITTEN] % 3);
        end
    endfunction

    function automatic void observe_read_requests();
        int queue;
        int block;
        int key;
        int index;
        read_t entry;
        if (read_offer_held && (dram_rd_req_valid !== 1'b1 || dram_rd_req_addr !== read_offer_address)) begin
            fail($sformatf("read request %06h changed or withdrawn while waiting for dram_rd_req_ready", read_offer_address));
        end
        read_offer_held = dram_rd_req_valid === 1'b1 && !dram_rd_req_ready;
        read_offer_address = dram_rd_req_addr;
        if (!(dram_rd_req_valid === 1'b1 && dram_rd_req_ready)) begin
            return;
        end
        queue = int'(dram_rd_req_addr[23:18]);
        block = int'(dram_rd_req_addr[17:0]);
        key = int'(dram_rd_req_addr);
        entry.address = dram_rd_req_addr;
        entry.due = cycle + latency;
        entry.data = {8{random_data()}};
        if (queue >= num_queues) begin
            fail($sformatf("read request for queue %0d, beyond NUM_QUEUES", queue));
        end else begin
            index = reads_requested[queue];
            reads_requested[queue]++;
            if (index >= commits[queue]) begin
                fail($sformatf("read request for block %0d of queue %0d before its write committed (%0d committed)", index, queue, commits[queue]));
            end
            if (block != index % active_size) begin
                fail($sformatf("read request of queue %0d for block %0d, expected block %0d", queue, block, index % active_size));
            end
            if (4 * index >= legal_requests[queue]) begin
                fail($sformatf("read request of queue %0d with no request to cover (%0d reads, %0d requests)", queue, index + 1, legal_requests[queue]));
            end
            if (!(memory_unread.exists(key) && memory_unread[key])) begin
                fail($sformatf("read request for block address %06h, which holds no unread write", key));
            end else begin
                memory_unread[key] = 1'b0;
                for (int beat = 0; beat < 8; beat++) begin
                    entry.data[256*beat +: 256] = memory[key * 8 + beat];
                end
            end
        end
        reads.push_back(entry);
        if (trace) begin
            note($sformatf("read request queue %0d block %0d", queue, block));
        end
    endfunction

    function automatic void observe_returns();
        int queue;
        int key;
        if (!(return_presenting && dram_rd_ready === 1'b1)) begin
            return;
        end
        return_presenting = 1'b0;
        return_gap_until = (return_gap_pct > 0 && chance(return_gap_pct)) ? cycle + 1 + random_below(4) : cycle + 1;
        if (return_beat == 0) begin
            return_start = cycle;
        end
        if (return_beat < 7) begin
            return_beat++;
            return;
        end
        return_beat = 0;
        queue = int'(reads[0].address[23:18]);
        key = int'(reads[0].address);
        for (int beat = 0; beat < 8; beat++) begin
            if (memory.exists(key * 8 + beat) && memory[key * 8 + beat] !== reads[0].data[256*beat +: 256]) begin
                fail($sformatf("read return of block address %06h differs from the last data written there", key));
                break;
            end
        end
        void'(reads.pop_front());
        counter_model[BLOCKS_READ]++;
        if (queue < MAX_QUEUES) begin
            if (region_blocks[queue] == active_size) begin
                room_flip[queue] = cycle;
                if (frame_deciding[queue] || cycle < decision_end[queue] + 16) begin
                    fail($sformatf("stimulus: region of queue %0d gains room while a frame starts", queue));
                end
            end
            region_blocks[queue]--;
        end
    endfunction

    function automatic void observe_axi_split();
        bit waiting;
        waiting = axi_addresses_taken > axi_responses_taken && axi_data_taken > axi_responses_taken;
        if (axi_bvalid === 1'b1 && !waiting) begin
            fail($sformatf("axi_bvalid with %0d write addresses and %0d data taken and %0d responses", axi_addresses_taken, axi_data_taken, axi_responses_taken));
        end
        if (waiting && (axi_awready !== 1'b0 || axi_wready !== 1'b0)) begin
            fail($sformatf("axi_awready %b axi_wready %b while write %0d waits for its response", axi_awready, axi_wready, axi_responses_taken));
        end
        if (axi_awvalid && axi_awready === 1'b1) begin
            if (axi_addresses_taken != axi_responses_taken) begin
                fail($sformatf("write address %03h taken while write %0d is under way", axi_awaddr, axi_responses_taken));
            end
            void'(axi_address_queue.pop_front());
            axi_addresses_taken++;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
            if (axi_data_taken != axi_responses_taken) begin
                fail($sformatf("write data %08h taken while write %0d is under way", axi_wdata, axi_responses_taken));
            end
            void'(axi_data_queue.pop_front());
            axi_data_taken++;
        end
        if (axi_bvalid === 1'b1 && axi_bready) begin
            if (axi_bresp !== 2'b00) begin
                fail($sformatf("axi_bresp %b for write %0d", axi_bresp, axi_responses_taken));
            end
            axi_responses_taken++;
            axi_bvalid_since = -1;
        end else if (axi_bvalid === 1'b1 && axi_bvalid_since < 0) begin
            axi_bvalid_since = cycle;
        end
    endfunction

    function automatic void observe_axi();
        if (!cfg_rst_n) begin
            return;
        end
        if (axi_bvalid === 1'b1 && !axi_split && axi_write_state != 2) begin
            fail("axi_bvalid with no write waiting for its response");
        end
        if (axi_rvalid === 1'b1 && axi_read_state != 2) begin
            fail("axi_rvalid with no read waiting for its data");
        end
        if (cfg_phase !== 1'b1) begin
            return;
        end

        // ready low until the response
        if (axi_write_state == 2 && (axi_awready !== 1'b0 || axi_wready !== 1'b0)) begin
            fail($sformatf("axi_awready %b axi_wready %b while the write to %03h waits for its response", axi_awready, axi_wready, axi_write_current.address));
        end
        if (axi_read_state == 2 && axi_arready !== 1'b0) begin
            fail($sformatf("axi_arready %b while the read of %03h waits for its data", axi_arready, axi_read_current.address));
        end

        if (axi_split) begin
            observe_axi_split();
        end else if (axi_write_state == 1) begin
            if (axi_awvalid && axi_awready === 1'b1) begin
                axi_aw_done = 1'b1;
            end
            if (axi_wvalid && axi_wready === 1'b1) begin
                axi_w_done = 1'b1;
            end
            if (axi_aw_done && axi_w_done) begin
                axi_write_state = 2;
                axi_request_cycle[axi_write_current.id] = cycle;
            end
        end else if (axi_write_state == 2 && axi_bvalid === 1'b1 && axi_bready) begin
            if (axi_bresp !== 2'b00) begin
                fail($sformatf("axi_bresp %b for the write to %03h", axi_bresp, axi_write_current.address));
            end
            axi_done[axi_write_current.id] = 1'b1;
            axi_response_cycle[axi_write_current.id] = cycle;
            axi_write_state = 0;
        end
        if (axi_read_state == 1) begin
            if (axi_arvalid && axi_arready === 1'b1) begin
                axi_ar_done = 1'b1;
                axi_read_state = 2;
                axi_request_cycle[axi_read_current.id] = cycle;
            end
        end else if (axi_read_state == 2 && axi_rvalid === 1'b1 && axi_rready) begin
            if (axi_rresp !== 2'b00) begin
                fail($sformatf("axi_rresp %b for the read of %03h", axi_rresp, axi_read_current.address));
            end
            if ($isunknown(axi_rdata)) begin
                fail($sformatf("axi_rdata unknown for the read of %03h", axi_read_current.address));
            end
            axi_result[axi_read_current.id] = axi_rdata;
            axi_done[axi_read_current.id] = 1'b1;
            axi_response_cycle[axi_read_current.id] = cycle;
            axi_read_state = 0;
        end
    endfunction

    function automatic void evaluate_phase();
        check_unknown();
        check_reset_windows();
        if (core_rst_n && core_released_once) begin
            observe_credits();
            observe_egress();
            observe_ingress();
            observe_requests();
            observe_writes();
            observe_read_requests();
            observe_returns();
            check_credit_age();
            if (eg_valid === 1'b1 || dq_credit_valid === 1'b1 || dram_wr_valid === 1'b1 || dram_rd_req_valid === 1'b1) begin
                last_activity = cycle;
            end
        end
        if (core_released_once) begin
            observe_axi();
        end
        if (cycle >= max_cycles) begin
            fail($sformatf("watchdog: test %s is still running after %0d cycles", test_name, max_cycles));
            finish_run();
        end
    endfunction

    // clock and cycle process
    initial begin
        wait (clock_running);
        forever begin
            #(half_period_ns) core_clk = ~core_clk;
        end
    end

    always @(negedge core_clk) begin
        if (clock_running) begin
            drive_phase();
            #(quarter_period_ns);
            evaluate_phase();
        end
    end

    // test tasks
    task automatic step(int cycles = 1);
        repeat (cycles) @(posedge core_clk);
    endtask

    function automatic int axi_write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, longint not_before);
        axi_command_t command;
        command.id = axi_next_id;
        axi_next_id++;
        command.address = address;
        command.data = data;
        command.strobe = strobe;
        command.not_before = not_before;
        axi_write_queue.push_back(command);
        return command.id;
    endfunction

    function automatic void axi_split_address(logic [11:0] address, longint not_before);
        axi_command_t command;
        command.id = -1;
        command.address = address;
        command.data = 32'd0;
        command.strobe = 4'd0;
        command.not_before = not_before;
        axi_address_queue.push_back(command);
    endfunction

    function automatic void axi_split_data(logic [31:0] data, logic [3:0] strobe, longint not_before);
        axi_command_t command;
        command.id = -1;
        command.address = 12'd0;
        command.data = data;
        command.strobe = strobe;
        command.not_before = not_before;
        axi_data_queue.push_back(command);
    endfunction

    function automatic int axi_read_start(logic [11:0] address, longint not_before);
        axi_command_t command;
        command.id = axi_next_id;
        axi_next_id++;
        command.address = address;
        command.data = 32'd0;
        command.strobe = 4'd0;
        command.not_before = not_before;
        axi_read_queue.push_back(command);
        return command.id;
    endfunction

    task automatic axi_wait(int id);
        `WAIT_FOR(axi_done.exists(id), 3000, $sformatf("AXI transaction %0d did not complete", id))
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
        int id;
        id = axi_write_start(address, data, strobe, 0);
        axi_wait(id);
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        int id;
        id = axi_read_start(address, 0);
        axi_wait(id);
        data = axi_result[id];
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
        logic [31:0] value;
        axi_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
        end
    endtask

    function automatic void expect_result(int id, logic [31:0] expected, string name);
        if (!axi_done.exists(id)) begin
            fail($sformatf("%s: AXI read did not complete", name));
        end else if (axi_result[id] !== expected) begin
            fail($sformatf("%s reads %08h, expected %08h", name, axi_result[id], expected));
        end
    endfunction

    task automatic pulse_core_reset(int cycles);
        core_reset_request = cycles;
        step(1);
    endtask

    // The cycle in which the design samples an enable for a frame decision is not visible at the
    // ports, so frame starts of the changing queues are held back until the write has settled.
    task automatic set_enables(logic [63:0] enables);
        logic [63:0] changed;
        enables = enables & queue_mask;
        changed = enables ^ enable_model;
        frame_block = frame_block | changed;
        `WAIT_FOR(!frame_start_pending(changed), 3000, "frame starts of the queues to change did not drain")
        step(4);
        enable_uncertain = enable_uncertain | changed;
        axi_write(ADDR_ENABLE_0, enables[31:0]);
        axi_write(ADDR_ENABLE_1, enables[63:32]);
        step(16);
        enable_model = enables;
        enable_uncertain = enable_uncertain & ~changed;
        frame_block = frame_block & ~changed;
    endtask

    task automatic write_counter(int index, logic [31:0] value);
        axi_write(ADDR_COUNTER + 12'(4 * index), value);
        step(8);
        counter_model[index] = value;
        if (index == MISS_SLOTS) begin
            miss_base = value;
            latencies.delete();
            latency_min = 1 << 30;
        end
    endtask

    function automatic bit all_credited();
        for (int q = 0; q < num_queues; q++) begin
            if (commits[q] != accepted_count[q] / 4 || credits[q] != commits[q]) begin
                return 1'b0;
            end
        end
        return write_beat == 0;
    endfunction

    function automatic string credit_state();
        for (int q = 0; q < num_queues; q++) begin
            if (commits[q] != accepted_count[q] / 4 || credits[q] != commits[q]) begin
                return $sformatf("queue %0d has %0d cells accepted, %0d blocks committed, %0d credited", q, accepted_count[q], commits[q], credits[q]);
            end
        end
        return $sformatf("a block write stopped after %0d beats", write_beat);
    endfunction

    function automatic string request_state();
        if (egress_expected.size() != 0) begin
            return $sformatf("%0d cells requested and not seen, the oldest of queue %0d requested at cycle %0d", egress_expected.size(), egress_expected[0].queue, egress_expected[0].accepted);
        end
        if (request_presenting) begin
            return $sformatf("a request to queue %0d waits for dq_ready since cycle %0d", request_queue, request_last_accept);
        end
        return "requests remain";
    endfunction

    function automatic bit nothing_requestable();
        for (int q = 0; q < num_queues; q++) begin
            if (requestable[q] != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void check_idle_state();
        if (reads.size() != 0 || return_presenting) begin
            fail($sformatf("%0d read returns still outstanding at the end", reads.size()));
        end
        foreach (memory_unread[key]) begin
            if (memory_unread[key]) begin
                fail($sformatf("block address %06h was written and never read", key));
                break;
            end
        end
        for (int q = 0; q < num_queues; q++) begin
            if (region_blocks[q] != 0) begin
                fail($sformatf("bench: region of queue %0d still counts %0d blocks", q, region_blocks[q]));
            end
            if (egress_next[q] != accepted_count[q]) begin
                fail($sformatf("queue %0d: %0d cells accepted, %0d requested", q, accepted_count[q], egress_next[q]));
            end
        end
    endfunction

    // close every frame, take every credit, request every cell, and wait for the egress
    task automatic finish_traffic();
        ingress_mode = INGRESS_CLOSE;
        frame_block_all = 1'b0;
        `WAIT_FOR(ingress_idle(), 20000, "ingress did not drain (frames not closed)")
        if (write_ready_mode == READY_NEVER) begin
            write_ready_mode = READY_ALWAYS;
        end
        if (read_request_ready_mode == READY_NEVER) begin
            read_request_ready_mode = READY_ALWAYS;
        end
        return_hold_last = 1'b0;
        `WAIT_FOR(all_credited(), 6000, $sformatf("not every closed block was written and credited: %s", credit_state()))
        `WAIT_FOR(request_script.size() == 0 && !request_presenting, 6000, "scripted requests did not drain")
        request_mode = REQUEST_DRAIN;
        `WAIT_FOR(nothing_requestable() && requests_idle(), 8000, $sformatf("requested cells did not all leave: %s", request_state()))
        request_mode = REQUEST_IDLE;
        ingress_mode = INGRESS_IDLE;
        step(64);
        if (last_activity > cycle - 60) begin
            fail("the ports are still active after the traffic drained");
        end
        check_idle_state();
    endtask

    // A held slot delays every request in the FIFO by one slot, so the latencies bound the miss count:
    // the largest excess over the shortest latency gives the lower bound and their sum the upper.
    task automatic check_misses(logic [31:0] value);
        longint lower;
        longint upper;
        longint observed;
        int excess;
        lower = 0;
        upper = 0;
        foreach (latencies[i]) begin
            excess = latencies[i] - latency_min;
            if (excess / 2 > lower) begin
                lower = excess / 2;
            end
            upper += (excess + 1) / 2;
        end
        observed = longint'(value) - miss_base;
        if (latencies.size() == 0) begin
            $display("misses %0d, no request latencies", observed);
        end else begin
            $display("misses %0d (bounds %0d to %0d from %0d latencies, %0d to %0d cycles)", observed, lower, upper, latencies.size(), latency_min, latency_max);
        end
        if (observed < lower || observed > upper) begin
            fail($sformatf("miss_slots counter gives %0d misses, the latencies give %0d to %0d", observed, lower, upper));
        end
        if (miss_policy == MISS_NONE && observed != 0) begin
            fail($sformatf("miss_slots counter gives %0d misses where none may occur", observed));
        end
        if (miss_policy == MISS_SOME && observed == 0) begin
            fail("miss_slots counter gives no miss where misses must occur");
        end
    endtask

    task automatic expect_counter(int index, string when);
        logic [31:0] value;
        axi_read(ADDR_COUNTER + 12'(4 * index), value);
        if (value !== 32'(counter_model[index])) begin
            fail($sformatf("COUNTER_%0d reads %0d %s, expected %0d", index, value, when, 32'(counter_model[index])));
        end
    endtask

    task automatic check_counters();
        logic [31:0] value;
        string names [8];
        names = '{"cells_in", "cells_out", "cells_dropped", "protocol_errors", "requests_refused", "miss_slots", "blocks_written", "blocks_read"};
        for (int i = 0; i < 8; i++) begin
            axi_read(ADDR_COUNTER + 12'(4 * i), value);
            if (i == MISS_SLOTS) begin
                check_misses(value);
            end else begin
                if (value !== 32'(counter_model[i])) begin
                    fail($sformatf("counter %0d (%s) reads %0d, expected %0d", i, names[i], value, 32'(counter_model[i])));
                end
                $display("counter %0d %s %0d", i, names[i], value);
            end
        end
    endtask

    task automatic start_run();
        logic [31:0] value;
        step(3);
        core_reset_request = 10;
        cfg_reset_request = 10;
        step(12);
        axi_read(ADDR_INFO, value);
        if (value[31:7] !== 25'd0 || value[6:0] < 7'd40 || value[6:0] > 7'd64) begin
            fail($sformatf("INFO reads %08h, not a NUM_QUEUES of 40 to 64", value));
            finish_run();
        end
        num_queues = int'(value[6:0]);

        // 3Q+1 slots of two cycles, plus six cycles of entry and readout (392 at 64 queues)
        latency_limit = 2 * (3 * num_queues + 1) + 6;
        queue_mask = (num_queues == 64) ? '1 : ((64'd1 << num_queues) - 64'd1);
        active = (active_arg > 0 && active_arg < num_queues) ? active_arg : num_queues;
        ingress_high = active;

        // the pointer rewrite after reset loads the region size, so configuration waits for it
        step(int'(core_release_cycle + 80 - cycle));
        $display("test %s, NUM_QUEUES %0d, active queues %0d, read latency %0d, seed %0d", test_name, num_queues, active, latency, seed);
    endtask

    task automatic wait_cells_credited();
        `WAIT_FOR(ingress_idle() && all_credited(), 20000, $sformatf("cells were not written and credited: %s", credit_state()))
    endtask

    task automatic wait_requests_done();
        `WAIT_FOR(requests_idle(), 20000, $sformatf("requests did not complete: %s", request_state()))
    endtask

    // sustained full rate both ways
    task automatic test_workload();
        longint start;
        real ingress_rate_figure;
        real egress_rate_figure;
        start_run();
        max_cycles = 16000;
        miss_policy = MISS_NONE;
        set_enables(queue_mask);
        start = cycle;
        ingress_window_start = start + 600;
        ingress_window_end = start + 8600;
        egress_window_start = start + 2000;
        egress_window_end = start + 8600;
        ingress_low = 0;
        ingress_high = active;
        ingress_rate = 100;
        ingress_mode = INGRESS_RANDOM;
        step(1000);
        request_round_robin = 1'b0;
        request_rate = 100;
        request_mode = REQUEST_RANDOM;
        step(7600);
        finish_traffic();
        check_counters();
        if (ingress_window_cells < 100 || egress_window_cells < 100) begin
            fail($sformatf("too few cells in the steady window (%0d in, %0d out)", ingress_window_cells, egress_window_cells));
        end else begin
            ingress_rate_figure = real'(ingress_window_last - ingress_window_first) / real'(ingress_window_cells - 1);
            egress_rate_figure = real'(egress_window_last - egress_window_first) / real'(egress_window_cells - 1);
            $display("FIGURE ingress_cycles_per_cell %.3f", ingress_rate_figure);
            $display("FIGURE egress_cycles_per_cell %.3f", egress_rate_figure);
            $display("FIGURE dequeue_latency_cycles %0d", latency_max);
            if (ingress_rate_figure > 2.0) begin
                fail($sformatf("ingress takes %.3f cycles per cell at full rate", ingress_rate_figure));
            end
            if (egress_rate_figure > 2.0) begin
                fail($sformatf("egress takes %.3f cycles per cell at full rate", egress_rate_figure));
            end
        end
    endtask

    // one request to every queue in consecutive slots, for several rounds
    task automatic test_round_robin();
        int rounds;
        int slack;
        start_run();
        max_cycles = 20000;
        set_enables(queue_mask);
        slack = 8 + 6 * (num_queues - active);
        if (latency <= tolerated + 6 * (num_queues - active)) begin
            miss_policy = MISS_NONE;
        end else if (latency > slack) begin
            miss_policy = MISS_SOME;
        end else begin
            miss_policy = MISS_ANY;
        end
        $display("window slack %0d cycles, misses %s", slack, miss_policy == MISS_NONE ? "forbidden" : miss_policy == MISS_SOME ? "required" : "allowed");
        for (int round = 0; round < 12; round++) begin
            for (int q = 0; q < active; q++) begin
                send_cell(q);
            end
        end
        wait_cells_credited();
        step(50);
        rounds = 8;
        for (int round = 0; round < rounds; round++) begin
            for (int q = 0; q < active; q++) begin
                push_request(q, 2, 0);
            end
        end
        wait_requests_done();
        finish_traffic();
        check_counters();
    endtask

    // a quarter of the request rate for 256 slots, then full rate in groups of four
    task automatic test_light_then_full();
        int queue;
        int demand;
        int center;
        logic [31:0] misses_before;
        logic [31:0] misses_after;
        start_run();
        max_cycles = 40000;
        miss_policy = MISS_ANY;
        set_enables(queue_mask);
        for (int round = 0; round < 12; round++) begin
            for (int q = 0; q < active; q++) begin
                send_cell(q);
            end
        end
        wait_cells_credited();
        step(50);
        for (int i = 0; i < 64; i++) begin
            push_request(i % active, 8, 0);
        end
        for (int round = 0; round < 2; round++) begin
            for (int q = 0; q < active; q++) begin
                for (int i = 0; i < 4; i++) begin
                    push_request(q, 2, 0);
                end
            end
        end
        wait_requests_done();
        finish_traffic();
        check_counters();

        // queue 0 and the last queue alone at full rate with the shortest read latency
        // The gap between groups of four requests is swept across the point at which a block's
        // first cell is appended in the cycle in which the last cell before it is read out.
        latency = 1;
        send_frames(0, 26);
        send_frames(num_queues - 1, 26);
        wait_cells_credited();
        step(50);
        axi_read(ADDR_COUNTER + 12'(4 * MISS_SLOTS), misses_before);
        for (int k = 0; k < 2; k++) begin
            queue = (k == 0) ? 0 : num_queues - 1;
            push_request(queue, 2, 0);
            `WAIT_FOR(request_script.size() == 0 && !request_presenting, 100, "the first request of the edge queue was not taken")
            demand = int'(request_last_accept);
            for (int i = 0; i < 3; i++) begin
                push_request(queue, 2, 0);
            end
            wait_requests_done();
            center = latencies[latencies.size() - 1] - int'(return_start - demand);
            $display("queue %0d: fill %0d cycles after the demand, groups %0d to %0d cycles apart", queue, return_start - demand, center - 16, center + 8);
            for (int gap = center - 16; gap <= center + 8; gap++) begin
                push_request(queue, gap, 0);
                for (int i = 0; i < 3; i++) begin
                    push_request(queue, 2, 0);
                end
            end
            wait_requests_done();
        end
        axi_read(ADDR_COUNTER + 12'(4 * MISS_SLOTS), misses_after);
        if (misses_after != misses_before) begin
            fail($sformatf("%0d misses with two queues at the shortest read latency", misses_after - misses_before));
        end
        finish_traffic();
        check_counters();
    endtask

    // one frame written with a request of its queue placed against the credit
    task automatic time_request(int queue, int offset, bit taken);
        longint refused;
        `WAIT_FOR(requests_idle() && ingress_idle() && all_credited(), 2000, "traffic did not settle before a timed request")
        probe_queue = queue;
        probe_offset = offset;
        probe_handshake = -1;
        probe_credit = -1;
        probe_stage = 1;
        refused = counter_model[REQUESTS_REFUSED];
        send_frames(queue, 1);
        `WAIT_FOR(probe_stage == 3 && probe_credit >= 0 && probe_handshake >= 0 && requests_idle(), 2000, $sformatf("the request timed %0d cycles from the credit of queue %0d did not complete", offset, queue))
        probe_stage = 0;
        if (probe_handshake - probe_credit != offset) begin
            fail($sformatf("stimulus: request of queue %0d taken %0d cycles from its credit, %0d intended", queue, probe_handshake - probe_credit, offset));
        end
        if ((counter_model[REQUESTS_REFUSED] == refused) != taken) begin
            fail($sformatf("bench: the request %0d cycles from the credit of queue %0d was not predicted %s", offset, queue, taken ? "taken" : "refused"));
        end
    endtask

    // requests and refusals until the queue has none left
    task automatic drain_queue(int queue);
        longint refused;
        refused = counter_model[REQUESTS_REFUSED];
        for (int i = requestable[queue]; i >= 0; i--) begin
            push_request(queue, 2, 0);
        end
        `WAIT_FOR(requests_idle(), 1500, $sformatf("the drain of queue %0d did not complete: %s", queue, request_state()))
        if (counter_model[REQUESTS_REFUSED] != refused + 1 || requestable[queue] != 0) begin
            fail($sformatf("bench: the drain of queue %0d was not predicted to end in one refusal", queue));
        end
        expect_counter(REQUESTS_REFUSED, $sformatf("after the drain of queue %0d", queue));
    endtask

    // an open block earns no credit until its fourth cell
    task automatic test_open_block();
        int queue;
        int other;
        start_run();
        max_cycles = 12000;
        miss_policy = MISS_NONE;
        set_enables(queue_mask);
        queue = 9;
        other = num_queues - 1;
        send_cell(queue);
        step(400);
        if (commits[queue] != 0 || credits[queue] != 0 || counter_model[BLOCKS_WRITTEN] != 0) begin
            fail("a single cell was written or credited");
        end
        push_request(queue, 2, 0);
        wait_requests_done();
        if (counter_model[REQUESTS_REFUSED] != 1) begin
            fail("bench: the request to an open block was not predicted refused");
        end
        for (int i = 0; i < 2; i++) begin
            send_cell(queue);
            send_cell(other);
            step(200);
        end
        send_cell(other);
        step(200);
        if (commits[queue] != 0 || credits[queue] != 0 || commits[other] != 0) begin
            fail("three cells of a queue were written or credited");
        end
        send_cell(queue);
        `WAIT_FOR(credits[queue] == 1, 300, "the fourth cell did not earn a credit")
        step(100);
        if (credits[other] != 0) begin
            fail("the open block of the other queue earned a credit");
        end
        for (int i = 0; i < 4; i++) begin
            push_request(queue, 2, 0);
        end
        wait_requests_done();
        send_cell(other);
        `WAIT_FOR(credits[other] == 1, 300, "the fourth cell of the other queue did not earn a credit")
        for (int i = 0; i < 4; i++) begin
            push_request(other, 2, 0);
        end
        wait_requests_done();

        // requests against the credit of their own queue
        // With no count left, a handshake one cycle before dq_credit_valid is refused and one in
        // its cycle is taken. With one left, a handshake two cycles before is taken on the old
        // count, and the credit still adds four.
        queue = 12;
        time_request(queue, -1, 1'b0);
        drain_queue(queue);
        time_request(queue, 0, 1'b1);
        drain_queue(queue);
        send_frames(queue, 1);
        `WAIT_FOR(ingress_idle() && all_credited(), 300, "the frame ahead of the timed requests was not credited")
        for (int i = 0; i < 3; i++) begin
            push_request(queue, 2, 0);
        end
        wait_requests_done();
        time_request(queue, -2, 1'b1);
        drain_queue(queue);
        finish_traffic();
        check_counters();
    endtask

    // a region of four blocks fills and drops whole frames
    task automatic test_small_region();
        int queue;
        int other;
        int dropped_before;
        int credited;
        int other_credited;
        int writes [8];
        longint offer;
        logic [31:0] value;
        start_run();
        max_cycles = 40000;
        miss_policy = MISS_ANY;
        set_enables(queue_mask);
        expect_register(ADDR_REGION_SIZE, 32'h3FFFF, "REGION_SIZE after reset");
        expect_register(ADDR_REGION_ACTIVE, 32'h3FFFF, "REGION_ACTIVE after reset");
        axi_write(ADDR_REGION_SIZE, 32'd3);
        region_size_register = 18'd3;
        expect_register(ADDR_REGION_SIZE, 32'd3, "REGION_SIZE after the write");
        expect_register(ADDR_REGION_ACTIVE, 32'h3FFFF, "REGION_ACTIVE before the next core reset");
        queue = 7;
        other = 3;

        // the new size waits for the next core reset, so six frames still fit
        read_request_ready_mode = READY_NEVER;
        send_frames(queue, 6);
        `WAIT_FOR(ingress_idle() && credits[queue] == 6, 2000, "frames beyond the new region size were not kept before the core reset")
        expect_register(ADDR_REGION_ACTIVE, 32'h3FFFF, "REGION_ACTIVE before the next core reset");
        pulse_core_reset(10);
        step(90);
        expect_register(ADDR_REGION_ACTIVE, 32'd3, "REGION_ACTIVE after the core reset");
        expect_register(ADDR_REGION_SIZE, 32'd3, "REGION_SIZE after the core reset");
        expect_register(ADDR_ENABLE_0, queue_mask[31:0], "QUEUE_ENABLE_0 after the core reset");
        expect_register(ADDR_ENABLE_1, queue_mask[63:32], "QUEUE_ENABLE_1 after the core reset");
        if (active_size != 4) begin
            fail("bench: active region size not taken from REGION_SIZE");
        end

        // frames 0 to 3 reserve the region, frames 4 and 5 drop
        write_ready_mode = READY_NEVER;
        read_request_ready_mode = READY_NEVER;
        send_frames(queue, 6);
        send_frames(other, 2);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
        step(50);
        if (accepted_count[queue] != 16 || counter_model[CELLS_DROPPED] != 8) begin
            fail($sformatf("bench: %0d cells kept and %0d dropped, expected 16 and 8", accepted_count[queue], counter_model[CELLS_DROPPED]));
        end
        write_ready_mode = READY_ALWAYS;
        `WAIT_FOR(credits[queue] == 4 && credits[other] == 2, 2000, "the kept blocks were not credited")

        // full region with every block written
        send_frames(queue, 1);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
        for (int i = 0; i < 16; i++) begin
            push_request(queue, 2, 0);
        end
        for (int i = 0; i < 8; i++) begin
            push_request(other, 2, 0);
        end
        step(300);
        send_frames(queue, 1);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")

        // first return held before its last beat, so the block still counts
        return_hold_last = 1'b1;
        read_request_ready_mode = READY_ALWAYS;
        `WAIT_FOR(reads.size() != 0 && return_beat == 7, 2000, "the first read return did not arrive")
        step(50);
        dropped_before = int'(counter_model[CELLS_DROPPED]);
        send_frames(queue, 1);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
        if (counter_model[CELLS_DROPPED] != dropped_before + 4) begin
            fail("bench: the frame sent while the last beat is held was not predicted dropped");
        end
        step(20);
        return_hold_last = 1'b0;
        wait_requests_done();
        `WAIT_FOR(reads.size() == 0, 2000, "read returns did not complete")
        step(20);

        // the region wraps, four frames fit again and the fifth drops
        send_frames(queue, 5);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
        `WAIT_FOR(credits[queue] == 8, 2000, "the frames after the wrap were not credited")
        if (counter_model[CELLS_DROPPED] != 24) begin
            fail($sformatf("bench: %0d cells predicted dropped, expected 24", counter_model[CELLS_DROPPED]));
        end
        expect_register(ADDR_REGION_ACTIVE, 32'd3, "REGION_ACTIVE during traffic");
        finish_traffic();
        check_counters();

        // traffic left behind and a new size
        credited = credits[queue];
        other_credited = credits[other];
        send_frames(queue, 2);
        send_cell(queue);
        send_cell(queue);
        send_frames(other, 1);
        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting && credits[queue] == credited + 2 && credits[other] == other_credited + 1, 2000, "the blocks left behind were not credited")
        for (int i = 0; i < 4; i++) begin
            push_request(queue, 2, 0);
        end
        wait_requests_done();
        `WAIT_FOR(reads.size() == 0, 2000, "read returns did not complete")
        if (region_blocks[queue] != 2 || requestable[queue] != 4 || requestable[other] != 4) begin
            fail($sformatf("bench: %0d blocks and %0d requests left to queue %0d, expected 2 and 4", region_blocks[queue], requestable[queue], queue));
        end
        axi_write(ADDR_REGION_SIZE, 32'd8);
        region_size_register = 18'd8;
        for (int i = 0; i < 8; i++) begin
            axi_read(ADDR_COUNTER + 12'(4 * i), value);
            if (value == 32'd0) begin
                write_counter(i, 32'h100 + 32'(i));
            end
        end

        // ready after valid at the idle block
        // dq_ready may rise one cycle later than in_ready, because it also waits for the slot boundary
        // at which the request enters the lookahead FIFO.
        for (int parity = 0; parity < 2; parity++) begin
            step(300);
            if (last_activity > cycle - 250) begin
                fail("the ports are still active before the idle core reset");
            end
            offer = cycle + 2 + ((cycle + 2 - core_release_cycle) % 2 != parity);
            push_stray(1'b1, offer);
            `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 20, "a beat offered to the idle block was not taken")
            if (ingress_wait != 2) begin
                fail($sformatf("in_ready rose %0d cycles after in_valid at the idle block, expected 2", ingress_wait));
            end
            step(300);
            offer = cycle + 2 + ((cycle + 2 - core_release_cycle) % 2 != parity);
            push_request(num_queues - 1, 2, offer);
            wait_requests_done();
            if (request_wait != 2 && request_wait != 3) begin
                fail($sformatf("dq_ready rose %0d cycles after dq_valid at the idle block, expected 2 or 3", request_wait));
            end
        end
        step(300);

        // core reset while idle, with a write to every counter offered inside it
        // No port takes a transfer while the logic behind it is in reset, so each write waits for
        // the end of the core reset and then sets its counter.
        pulse_core_reset(160);
        for (int i = 0; i < 8; i++) begin
            writes[i] = axi_write_start(ADDR_COUNTER + 12'(4 * i), 32'h0000_1230 + 32'(i), 4'hF, core_assert_cycle + 8);
        end
        for (int i = 0; i < 8; i++) begin
            axi_wait(writes[i]);
            if (axi_request_cycle[writes[i]] < core_release_cycle + 2) begin
                fail($sformatf("the write to COUNTER_%0d was taken in cycle %0d, inside the core reset whose pin rose in cycle %0d", i, axi_request_cycle[writes[i]], core_release_cycle));
            end
        end
        step(int'(core_release_cycle + 80 - cycle));
        expect_register(ADDR_REGION_ACTIVE, 32'd8, "REGION_ACTIVE after an idle core reset");
        for (int i = 0; i < 8; i++) begin
            expect_register(ADDR_COUNTER + 12'(4 * i), 32'h0000_1230 + 32'(i), $sformatf("COUNTER_%0d written during an idle core reset", i));
            counter_model[i] = 32'h0000_1230 + 32'(i);
        end

        // counter writes offered in the last cycles of a core reset, and in the two after its pin rises
        for (int i = 0; i < 8; i++) begin
            pulse_core_reset(40);
            writes[0] = axi_write_start(ADDR_COUNTER + 12'(4 * i), 32'h0000_5670 + 32'(i), 4'hF, core_release_cycle - 6 + i);
            axi_wait(writes[0]);
            if (axi_request_cycle[writes[0]] < core_release_cycle + 2) begin
                fail($sformatf("the write to COUNTER_%0d was taken in cycle %0d, inside the core reset whose pin rose in cycle %0d", i, axi_request_cycle[writes[0]], core_release_cycle));
            end
            step(int'(core_release_cycle + 80 - cycle));
            expect_register(ADDR_COUNTER + 12'(4 * i), 32'h0000_5670 + 32'(i), $sformatf("COUNTER_%0d written at the end of a core reset", i));
            counter_model[i] = 32'h0000_5670 + 32'(i);
        end
        push_request(queue, 2, 0);
        push_request(other, 2, 0);
        wait_requests_done();
        if (counter_model[REQUESTS_REFUSED] != 2) begin
            fail("bench: requests on credits from before the core reset were not predicted refused");
        end
        expect_counter(REQUESTS_REFUSED, "after requests on credits from before the core reset");

        // nine frames per region
        for (int q = 0; q < num_queues; q++) begin
            send_frames(q, 10);
        end
        `WAIT_FOR(ingress_idle() && all_credited(), 8000, $sformatf("nine frames per region were not credited after the idle core reset: %s", credit_state()))
        for (int q = 0; q < num_queues; q++) begin
            if (accepted_count[q] != 36) begin
                fail($sformatf("bench: %0d cells of queue %0d predicted kept, expected 36", accepted_count[q], q));
            end
        end
        if (counter_model[CELLS_DROPPED] != 4 * num_queues) begin
            fail("bench: the tenth frame of each region was not predicted dropped");
        end
        expect_counter(CELLS_IN, "after the regions filled again");
        expect_counter(CELLS_DROPPED, "after the regions filled again");

        // three blocks read back, three frames more
        for (int q = 0; q < num_queues; q++) begin
            for (int i = 0; i < 12; i++) begin
                push_request(q, 2, 0);
            end
        end
        wait_requests_done();
        `WAIT_FOR(reads.size() == 0, 2000, "read returns did not complete")
        step(20);
        for (int q = 0; q < num_queues; q++) begin
            send_frames(q, 4);
        end
        `WAIT_FOR(ingress_idle() && all_credited(), 6000, $sformatf("the frames after the read-back were not credited: %s", credit_state()))
        for (int q = 0; q < num_queues; q++) begin
            if (accepted_count[q] != 48) begin
                fail($sformatf("bench: %0d cells of queue %0d predicted kept after the read-back, expected 48", accepted_count[q], q));
            end
        end
        if (counter_model[CELLS_DROPPED] != 8 * num_queues) begin
            fail("bench: the fourth frame after the read-back was not predicted dropped");
        end
        expect_counter(CELLS_DROPPED, "after the regions filled a second time");
        finish_traffic();
        check_counters();
    endtask

    // bursts between long idle gaps
    task automatic test_idle_gaps();
        int queues [3];
        int queue;
        start_run();
        max_cycles = 20000;
        miss_policy = MISS_NONE;
        set_enables(queue_mask);
        for (int burst = 0; burst < 3; burst++) begin
            for (int i = 0; i < 3; i++) begin
                queues[i] = random_below(num_queues);
                send_frames(queues[i], 1 + (i == 0));
            end
            `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
            step(400);
            queue = queues[0];
            push_request(queue, 2, 0);
            push_request(queue, 2, 0);
            wait_requests_done();
            step(500);
            request_mode = REQUEST_DRAIN;
            `WAIT_FOR(nothing_requestable() && requests_idle(), 4000, "requests did not complete")
            request_mode = REQUEST_IDLE;
            step(300);
        end

        // a credit that arrives while the scheduler sleeps
        queue = random_below(num_queues);
        write_ready_mode = READY_NEVER;
        send_frames(queue, 1);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
        step(400);
        write_ready_mode = READY_ALWAYS;
        `WAIT_FOR(credits[queue] != 0, 1000, "the block written after an idle gap earned no credit")
        step(400);
        for (int i = 0; i < 4; i++) begin
            push_request(queue, 2, 0);
        end
        wait_requests_done();
        step(300);

        // single events after idle
        push_stray(1'b1, 0);
        step(300);
        queue = random_below(num_queues);
        set_enables(queue_mask & ~(64'd1 << queue));
        step(300);
        send_frames(queue, 1);
        step(300);
        write_counter(BLOCKS_WRITTEN, 32'd1000);
        step(300);
        expect_register(ADDR_COUNTER + 12'(4 * BLOCKS_WRITTEN), 32'd1000, "COUNTER_6 written while idle");
        set_enables(queue_mask);
        finish_traffic();
        check_counters();
    endtask

    // each reset alone in mid-traffic, and traffic in the first cycle after it
    task automatic test_resets();
        int queue;
        int read_enable;
        int write_enable;
        int read_counter;
        int read_size;
        int read_active;
        int read_size_after;
        longint release_cycle;
        start_run();
        max_cycles = 20000;
        miss_policy = MISS_ANY;
        set_enables(queue_mask);
        axi_write(ADDR_REGION_SIZE, 32'hFFF);
        region_size_register = 18'hFFF;
        ingress_mode = INGRESS_RANDOM;
        step(600);
        request_round_robin = 1'b0;
        request_mode = REQUEST_RANDOM;
        step(900);

        // core reset after a beat 0, with a queue that holds credits
        queue = -1;
        `WAIT_FOR(requestable[active - 1] > 0 || requestable[0] > 0, 3000, "no queue gained credits")
        queue = requestable[0] > 0 ? 0 : active - 1;
        `WAIT_FOR(port_position == 1'b1, 100, "no cell in progress at the ingress")
        pulse_core_reset(20);
        release_cycle = core_release_cycle;
        make_cell(5, 0, KIND_CELL, 0, release_cycle);
        push_request(queue, 2, release_cycle);
        read_enable = axi_read_start(ADDR_ENABLE_0, release_cycle);
        write_enable = axi_write_start(ADDR_ENABLE_1, queue_mask[63:32], 4'hF, release_cycle);
        read_counter = axi_read_start(ADDR_COUNTER + 12'(4 * CELLS_IN), core_assert_cycle + 8);
        axi_wait(read_counter);
        if (axi_response_cycle[read_counter] < release_cycle) begin
            expect_result(read_counter, 32'd0, "COUNTER_0 during core reset");
        end
        step(int'(release_cycle - cycle) + 100);
        axi_wait(read_enable);
        axi_wait(write_enable);
        expect_result(read_enable, queue_mask[31:0], "QUEUE_ENABLE_0 in the first cycle after core reset");
        if (counter_model[REQUESTS_REFUSED] != 1 || accepted_count[5] != 1) begin
            fail("bench: the cell and request after core reset were not predicted as expected");
        end
        expect_register(ADDR_ENABLE_1, queue_mask[63:32], "QUEUE_ENABLE_1 after core reset");
        expect_register(ADDR_REGION_SIZE, 32'hFFF, "REGION_SIZE after core reset");
        expect_register(ADDR_REGION_ACTIVE, 32'hFFF, "REGION_ACTIVE after core reset");
        check_counters();

        // traffic again
        ingress_mode = INGRESS_RANDOM;
        request_mode = REQUEST_RANDOM;
        step(1200);

        // cfg reset alone, with frame starts held while the enables fall
        frame_block_all = 1'b1;
        `WAIT_FOR(!frame_start_pending('1), 1000, "frame starts did not drain")
        step(4);
        enable_uncertain = queue_mask;
        cfg_reset_request = 24;
        step(1);
        release_cycle = cfg_release_cycle;
        read_enable = axi_read_start(ADDR_ENABLE_0, release_cycle);
        write_enable = axi_write_start(ADDR_REGION_SIZE, 32'hFFF, 4'hF, release_cycle);
        step(16);
        enable_model = '0;
        enable_uncertain = '0;
        frame_block_all = 1'b0;

        // a cell and a request in the first cycle after the release
        step(int'(release_cycle - cycle) - 6);
        request_mode = REQUEST_IDLE;
        ingress_mode = INGRESS_IDLE;
        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 5, "ingress did not pause before the cfg reset release")
        queue = 6;
        for (int q = 0; q < num_queues; q++) begin
            if (frame_sent[q] != 0) begin
                queue = q;
            end
        end
        make_cell(queue, 0, KIND_CELL, 0, release_cycle);
        queue = -1;
        for (int q = 0; q < num_queues; q++) begin
            if (queue < 0 && requestable[q] > 1) begin
                queue = q;
            end
        end
        if (queue >= 0) begin
            push_request(queue, 2, release_cycle);
        end
        step(int'(release_cycle - cycle) + 60);
        axi_wait(read_enable);
        axi_wait(write_enable);
        expect_result(read_enable, 32'd0, "QUEUE_ENABLE_0 in the first cycle after cfg reset");
        region_size_register = 18'hFFF;
        read_size = axi_read_start(ADDR_REGION_SIZE, 0);
        read_active = axi_read_start(ADDR_REGION_ACTIVE, 0);
        axi_wait(read_size);
        axi_wait(read_active);
        expect_result(read_size, 32'hFFF, "REGION_SIZE written in the first cycle after cfg reset");
        expect_result(read_active, 32'hFFF, "REGION_ACTIVE after cfg reset");
        ingress_mode = INGRESS_RANDOM;
        request_mode = REQUEST_RANDOM;
        step(200);
        set_enables(queue_mask);
        step(800);
        finish_traffic();
        check_counters();

        // cfg reset alone while idle: register values return to reset
        cfg_reset_request = 12;
        step(1);
        release_cycle = cfg_release_cycle;
        read_size_after = axi_read_start(ADDR_REGION_SIZE, release_cycle);
        axi_wait(read_size_after);
        expect_result(read_size_after, 32'h3FFFF, "REGION_SIZE after an idle cfg reset");
        expect_register(ADDR_REGION_ACTIVE, 32'hFFF, "REGION_ACTIVE after an idle cfg reset");
        enable_model = '0;
        expect_register(ADDR_ENABLE_0, 32'd0, "QUEUE_ENABLE_0 after an idle cfg reset");
        expect_register(ADDR_ENABLE_1, 32'd0, "QUEUE_ENABLE_1 after an idle cfg reset");
    endtask

    // two cells of one queue's frame, the other queue's first cell, the rest of both frames
    task automatic interleave(int open_queue, int other_queue, bit open_kept, bit other_kept);
        longint kept_before;
        longint dropped_before;
        int open_before;
        int other_before;
        kept_before = counter_model[CELLS_IN];
        dropped_before = counter_model[CELLS_DROPPED];
        open_before = accepted_count[open_queue];
        other_before = accepted_count[other_queue];
        send_cell(open_queue);
        send_cell(open_queue);
        send_cell(other_queue);
        send_cell(open_queue);
        send_cell(open_queue);
        send_cell(other_queue);
        send_cell(other_queue);
        send_cell(other_queue);
        `WAIT_FOR(ingress_idle(), 2000, "interleaved frames did not drain")
        if (accepted_count[open_queue] != open_before + (open_kept ? 4 : 0) || accepted_count[other_queue] != other_before + (other_kept ? 4 : 0)) begin
            fail($sformatf("bench: interleaved frames of queues %0d and %0d predicted %0d and %0d cells kept", open_queue, other_queue, accepted_count[open_queue] - open_before, accepted_count[other_queue] - other_before));
        end
        if (counter_model[CELLS_IN] + counter_model[CELLS_DROPPED] != kept_before + dropped_before + 8) begin
            fail("bench: interleaved frames not all counted");
        end
        expect_counter(CELLS_IN, $sformatf("after interleaved frames of queues %0d and %0d", open_queue, other_queue));
        expect_counter(CELLS_DROPPED, $sformatf("after interleaved frames of queues %0d and %0d", open_queue, other_queue));
    endtask

    // protocol errors, disabled queues, refused requests, counter writes
    task automatic test_protocol();
        logic [31:0] value;
        logic [63:0] enables;
        int id;
        longint events_before;
        longint lowest;
        longint highest;
        longint handshake;
        longint response;
        longint record [longint];
        int first;
        int second;
        longint kept_before;
        longint dropped_before;
        start_run();
        max_cycles = 40000;
        miss_policy = MISS_NONE;

        // register map after reset
        expect_register(ADDR_INFO, 32'(num_queues), "INFO");
        expect_register(ADDR_ENABLE_0, 32'd0, "QUEUE_ENABLE_0 after reset");
        expect_register(ADDR_ENABLE_1, 32'd0, "QUEUE_ENABLE_1 after reset");
        expect_register(ADDR_REGION_SIZE, 32'h3FFFF, "REGION_SIZE after reset");
        expect_register(ADDR_REGION_ACTIVE, 32'h3FFFF, "REGION_ACTIVE after reset");
        for (int i = 0; i < 8; i++) begin
            expect_register(ADDR_COUNTER + 12'(4 * i), 32'd0, $sformatf("COUNTER_%0d after reset", i));
        end
        expect_register(12'h004, 32'd0, "unmapped 004");
        expect_register(12'h018, 32'd0, "unmapped 018");
        expect_register(12'h028, 32'd0, "unmapped 028");
        expect_register(12'h120, 32'd0, "unmapped 120");
        expect_register(12'hFFC, 32'd0, "unmapped FFC");
        axi_write(12'h030, 32'hFFFF_FFFF);
        expect_register(12'h030, 32'd0, "unmapped 030 after a write");
        axi_write(ADDR_INFO, 32'd0);
        expect_register(ADDR_INFO, 32'(num_queues), "INFO after a write");
        axi_write(ADDR_REGION_ACTIVE, 32'd5);
        expect_register(ADDR_REGION_ACTIVE, 32'h3FFFF, "REGION_ACTIVE after a write");

        // byte strobes
        axi_write(ADDR_REGION_SIZE, 32'h1234_5678, 4'b0001);
        expect_register(ADDR_REGION_SIZE, 32'h3FF78, "REGION_SIZE after a low byte write");
        axi_write(ADDR_REGION_SIZE, 32'h00AB_CD00, 4'b0110);
        expect_register(ADDR_REGION_SIZE, 32'h3CD78, "REGION_SIZE after a middle byte write");
        axi_write(ADDR_REGION_SIZE, 32'h3FFFF);
        axi_write(ADDR_ENABLE_0, 32'hFFFF_FFFF, 4'b1000);
        expect_register(ADDR_ENABLE_0, 32'hFF00_0000, "QUEUE_ENABLE_0 after a high byte write");
        axi_write(ADDR_ENABLE_1, 32'hFFFF_FFFF);
        expect_register(ADDR_ENABLE_1, queue_mask[63:32], "QUEUE_ENABLE_1 bits beyond NUM_QUEUES");
        axi_write(ADDR_ENABLE_0, 32'd0);
        axi_write(ADDR_ENABLE_1, 32'd0);
        step(16);

        // write address long before its data, with a read of the same register in between
        axi_split = 1'b1;
        axi_split_address(ADDR_REGION_SIZE, cycle);
        axi_split_data(32'h0001_2345, 4'hF, cycle + 80);
        id = axi_read_start(ADDR_REGION_SIZE, cycle + 10);
        `WAIT_FOR(axi_done.exists(id), 60, "a read was held up by a write waiting for its data")
        expect_result(id, 32'h3FFFF, "REGION_SIZE while its write waits for data");
        `WAIT_FOR(axi_responses_taken == 1, 200, "the write with late data did not complete")
        expect_register(ADDR_REGION_SIZE, 32'h12345, "REGION_SIZE after a write with late data");

        // write data long before its address
        axi_split_data(32'h0002_ABCD, 4'hF, cycle);
        axi_split_address(ADDR_REGION_SIZE, cycle + 80);
        id = axi_read_start(ADDR_REGION_SIZE, cycle + 10);
        `WAIT_FOR(axi_done.exists(id), 60, "a read was held up by a write waiting for its address")
        expect_result(id, 32'h12345, "REGION_SIZE while its write waits for the address");
        `WAIT_FOR(axi_responses_taken == 2, 200, "the write with a late address did not complete")
        expect_register(ADDR_REGION_SIZE, 32'h2ABCD, "REGION_SIZE after a write with a late address");

        // two addresses offered back to back ahead of their data, responses held
        axi_response_hold = 8;
        axi_split_address(ADDR_ENABLE_1, cycle);
        axi_split_address(ADDR_COUNTER + 12'(4 * BLOCKS_READ), cycle);
        axi_split_data(32'hFFFF_FF5A, 4'hF, cycle + 60);
        axi_split_data(32'h7700_0007, 4'hF, cycle + 60);
        `WAIT_FOR(axi_responses_taken == 4, 400, "two writes with addresses ahead of data did not complete")
        counter_model[BLOCKS_READ] = 32'h7700_0007;
        expect_register(ADDR_ENABLE_1, 32'hFFFF_FF5A & queue_mask[63:32], "QUEUE_ENABLE_1 after two overlapped writes");
        expect_counter(BLOCKS_READ, "after two overlapped writes");

        // two data offered back to back ahead of their addresses
        axi_split_data(32'd0, 4'hF, cycle);
        axi_split_data(32'h6600_0006, 4'hF, cycle);
        axi_split_address(ADDR_ENABLE_1, cycle + 60);
        axi_split_address(ADDR_COUNTER + 12'(4 * BLOCKS_WRITTEN), cycle + 60);
        `WAIT_FOR(axi_responses_taken == 6, 400, "two writes with data ahead of addresses did not complete")
        counter_model[BLOCKS_WRITTEN] = 32'h6600_0006;
        expect_register(ADDR_ENABLE_1, 32'd0, "QUEUE_ENABLE_1 after two overlapped writes");
        expect_counter(BLOCKS_WRITTEN, "after two overlapped writes");
        expect_counter(BLOCKS_READ, "after two overlapped writes");
        axi_response_hold = 0;
        axi_split = 1'b0;
        axi_write(ADDR_REGION_SIZE, 32'h3FFFF);

        // queue 2 disabled, the rest enabled
        enables = queue_mask & ~64'd4;
        set_enables(enables);

        // wrong in_last at either position
        push_stray(1'b1, 0);
        push_stray(1'b1, 0);
        make_cell(5, 0, KIND_CELL, 2, 0);
        make_cell(5, 0, KIND_CELL, 1, 0);
        make_cell(5, 2, KIND_CELL, 2, 0);
        make_cell(5, 0, KIND_CELL, 0, 0);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
        if (counter_model[PROTOCOL_ERRORS] != 5) begin
            fail($sformatf("bench: %0d protocol errors predicted, expected 5", counter_model[PROTOCOL_ERRORS]));
        end

        // a disabled queue drops whole frames, even when enabled in mid-frame
        send_frames(2, 1);
        send_cell(2);
        send_cell(2);
        `WAIT_FOR(ingress_idle() || (ingress_pending.size() == 0 && !ingress_presenting), 2000, "ingress did not drain")
        set_enables(queue_mask);
        send_cell(2);
        send_cell(2);
        send_frames(2, 1);

        // an enabled queue keeps its frame when disabled in mid-frame
        send_cell(4);
        send_cell(4);
        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 2000, "ingress did not drain")
        set_enables(queue_mask & ~64'd16);
        send_cell(4);
        send_cell(4);
        send_frames(4, 1);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
        set_enables(queue_mask);

        // each queue starts a frame inside the frame of its neighbour, one enabled and one disabled
        // A drain in queue order may miss at this read latency once every queue holds cells.
        miss_policy = MISS_ANY;
        for (int pattern = 0; pattern < 2; pattern++) begin
            enables = '0;
            for (int q = pattern; q < num_queues; q += 2) begin
                enables[q] = 1'b1;
            end
            set_enables(enables);
            for (int q = 0; q < num_queues; q++) begin
                interleave(q, (q + 1) % num_queues, enables[q], enables[(q + 1) % num_queues]);
            end
        end

        // enables swapped while one frame is open, then a frame of each inside the other
        first = 10;
        second = 11;
        set_enables(queue_mask & ~(64'd1 << first));
        send_cell(second);
        send_cell(second);
        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 2000, "ingress did not drain")
        set_enables(queue_mask & ~(64'd1 << second));
        kept_before = counter_model[CELLS_IN];
        dropped_before = counter_model[CELLS_DROPPED];
        send_cell(first);
        send_cell(second);
        send_cell(first);
        send_cell(second);
        send_cell(first);
        send_cell(first);
        `WAIT_FOR(ingress_idle(), 2000, "ingress did not drain")
        if (counter_model[CELLS_IN] != kept_before + 6 || counter_model[CELLS_DROPPED] != dropped_before) begin
            fail("bench: the frame open across the enable change was not predicted kept");
        end
        expect_counter(CELLS_IN, "after an enable change in mid-frame");
        expect_counter(CELLS_DROPPED, "after an enable change in mid-frame");
        interleave(first, second, 1'b1, 1'b0);
        set_enables(queue_mask);

        // requests beyond credit and beyond NUM_QUEUES
        send_frames(0, 1);
        wait_cells_credited();
        for (int i = 0; i < 5; i++) begin
            push_request(0, 2, 0);
        end
        push_request(1, 2, 0);
        if (num_queues < 64) begin
            push_request(num_queues, 2, 0);
            push_request(63, 2, 0);
        end
        wait_requests_done();
        step(20);
        push_request(0, 2, 0);
        wait_requests_done();

        // counter bit patterns, error counters at the limit
        step(50);
        for (int pattern = 0; pattern < 2; pattern++) begin
            for (int i = 0; i < 8; i++) begin
                write_counter(i, pattern == 0 ? 32'hAAAA_AAAA : 32'h5555_5555);
            end
            for (int i = 0; i < 8; i++) begin
                expect_counter(i, "after a pattern write");
            end
        end
        write_counter(PROTOCOL_ERRORS, 32'hFFFF_FFFF);
        write_counter(REQUESTS_REFUSED, 32'hFFFF_FFFF);
        push_stray(1'b1, 0);
        push_request(num_queues - 1, 2, 0);
        wait_requests_done();
        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 100, "the stray beat was not taken")
        step(20);
        expect_counter(PROTOCOL_ERRORS, "after an event at the limit");
        expect_counter(REQUESTS_REFUSED, "after an event at the limit");

        // counter writes while quiet
        step(50);
        for (int i = 0; i < 8; i++) begin
            write_counter(i, 32'h1000 * (i + 1) + 32'(i));
        end
        for (int i = 0; i < 8; i++) begin
            expect_register(ADDR_COUNTER + 12'(4 * i), 32'h1000 * (i + 1) + 32'(i), $sformatf("COUNTER_%0d after a write", i));
        end

        // a counter write among events in every cycle
        // The write reaches the core at a cfg_clk edge that the bench cannot see, so the result is
        // bounded by the events counted from the write handshake and from the response, 8 cycles either way.
        events_before = counter_model[PROTOCOL_ERRORS];
        for (int i = 0; i < 300; i++) begin
            push_stray(1'b1, 0);
        end
        `WAIT_FOR(counter_model[PROTOCOL_ERRORS] >= events_before + 100, 2000, "stray beats were not taken")
        id = axi_write_start(ADDR_COUNTER + 12'(4 * PROTOCOL_ERRORS), 32'h5000_0000, 4'hF, 0);
        record.delete();
        while (!axi_done.exists(id) || ingress_pending.size() != 0 || ingress_presenting) begin
            record[cycle] = counter_model[PROTOCOL_ERRORS];
            step();
        end
        record[cycle] = counter_model[PROTOCOL_ERRORS];
        step(20);
        handshake = axi_request_cycle[id];
        response = axi_response_cycle[id];
        axi_read(ADDR_COUNTER + 12'(4 * PROTOCOL_ERRORS), value);
        highest = counter_model[PROTOCOL_ERRORS] - (record.exists(handshake - 8) ? record[handshake - 8] : events_before);
        lowest = counter_model[PROTOCOL_ERRORS] - (record.exists(response + 8) ? record[response + 8] : counter_model[PROTOCOL_ERRORS]);
        $display("COUNTER_3 written at %0d to %0d among events reads %08h (bounds 50000000 plus %0d to %0d)", handshake, response, value, lowest, highest);
        if (longint'(value) - longint'(32'h5000_0000) < lowest || longint'(value) - longint'(32'h5000_0000) > highest) begin
            fail($sformatf("COUNTER_3 written among events reads %08h, expected 50000000 plus %0d to %0d", value, lowest, highest));
        end
        counter_model[PROTOCOL_ERRORS] = longint'(value);

        // events after the write add to the written value
        push_stray(1'b1, 0);
        push_stray(1'b1, 0);
        send_frames(1, 1);
        finish_traffic();
        check_counters();

        // regions of two blocks filled, with a frame start just after each fills
        axi_write(ADDR_REGION_SIZE, 32'd1);
        region_size_register = 18'd1;
        pulse_core_reset(10);
        step(int'(core_release_cycle + 80 - cycle));
        expect_register(ADDR_REGION_ACTIVE, 32'd1, "REGION_ACTIVE after the core reset");
        for (int q = 0; q < num_queues; q++) begin
            send_frames(q, 3);
        end
        `WAIT_FOR(ingress_idle() && all_credited(), 4000, $sformatf("the frames that fill the regions were not credited: %s", credit_state()))
        for (int q = 0; q < num_queues; q++) begin
            if (accepted_count[q] != 8) begin
                fail($sformatf("bench: the frame of queue %0d that follows the filling one was not predicted dropped", q));
            end
        end
        expect_counter(CELLS_IN, "after the regions filled");
        expect_counter(CELLS_DROPPED, "after the regions filled");

        // odd regions emptied, then frame starts for the full even regions inside their neighbours' frames
        for (int q = 1; q < num_queues; q += 2) begin
            for (int i = 0; i < 8; i++) begin
                push_request(q, 2, 0);
            end
        end
        wait_requests_done();
        `WAIT_FOR(reads.size() == 0, 2000, "read returns did not complete")
        step(20);
        for (int q = 0; q < num_queues; q++) begin
            interleave(q, (q + 1) % num_queues, q % 2 == 1, (q + 1) % num_queues % 2 == 1);
        end
        for (int q = 0; q < num_queues; q++) begin
            if (accepted_count[q] != 8 + 8 * (q % 2)) begin
                fail($sformatf("bench: %0d cells of queue %0d predicted kept, expected %0d", accepted_count[q], q, 8 + 8 * (q % 2)));
            end
        end
        if (counter_model[CELLS_DROPPED] != 4 * num_queues + 8 * ((num_queues + 1) / 2)) begin
            fail("bench: frame starts for the full regions were not predicted dropped");
        end
        finish_traffic();
        check_counters();

        // abandoned beat 0, regions still of two blocks
        pulse_core_reset(10);
        step(int'(core_release_cycle + 80 - cycle));
        abandoned_cell();
    endtask

    // a beat 0 abandoned ahead of another queue's cell, and a lone beat 1
    // Regions hold two blocks here, so a reserve or a frame position left behind by a discarded beat
    // shows as a dropped frame or a block that straddles two frames.
    task automatic abandoned_cell();
        int sequence_number;
        int kept;
        int dropped;
        longint errors_before;
        longint refused;
        logic [511:0] expected;

        // queue 3 beat 0, then a frame of queue 7
        errors_before = counter_model[PROTOCOL_ERRORS];
        dropped = int'(counter_model[CELLS_DROPPED]);
        kept = accepted_count[7];
        sequence_number = ingress_sequence[7];
        push_beat(beat_data(3, stray_sequence, 0, KIND_STRAY), 3, 1'b0, -1, 0, 0);
        stray_sequence++;
        send_frames(7, 1);
        `WAIT_FOR(ingress_idle(), 500, "the frame of queue 7 after an abandoned beat 0 was not taken")
        expected = {beat_data(7, sequence_number, 1, KIND_CELL), beat_data(7, sequence_number, 0, KIND_CELL)};
        if (counter_model[PROTOCOL_ERRORS] != errors_before + 1 || accepted_count[3] != 0 || counter_model[CELLS_DROPPED] != dropped || accepted_count[7] != kept + 4 || accepted_cell[cell_key(7, kept)] !== expected) begin
            fail("bench: the abandoned beat 0 of queue 3 was not predicted discarded, with the cell of queue 7 whole");
        end
        `WAIT_FOR(credits[7] == commits[7] && commits[7] == accepted_count[7] / 4 && accepted_count[7] == kept + 4, 1000, $sformatf("the frame of queue 7 sent after an abandoned beat 0 was not written and credited: %s", credit_state()))
        expect_counter(PROTOCOL_ERRORS, "after an abandoned beat 0");
        expect_counter(CELLS_IN, "after an abandoned beat 0");
        expect_counter(CELLS_DROPPED, "after an abandoned beat 0");
        for (int i = 0; i < 4; i++) begin
            push_request(7, 2, 0);
        end
        wait_requests_done();

        // queue 3 holds nothing
        refused = counter_model[REQUESTS_REFUSED];
        push_request(3, 2, 0);
        wait_requests_done();
        step(300);
        if (counter_model[REQUESTS_REFUSED] != refused + 1 || commits[3] != 0) begin
            fail("bench: the request to queue 3 after its abandoned beat 0 was not predicted refused");
        end
        expect_counter(REQUESTS_REFUSED, "after a request to the queue of an abandoned beat 0");
        expect_counter(CELLS_OUT, "after the frame of queue 7");

        // queue 7 beat 0 abandoned in mid-frame, then a lone beat 1 ahead of the next cell
        errors_before = counter_model[PROTOCOL_ERRORS];
        send_cell(7);
        push_beat(beat_data(7, stray_sequence, 0, KIND_STRAY), 7, 1'b0, -1, 0, 0);
        stray_sequence++;
        send_cell(7);
        push_beat(beat_data(7, stray_sequence, 1, KIND_STRAY), 7, 1'b1, -1, 0, 0);
        stray_sequence++;
        send_cell(7);
        send_cell(7);
        `WAIT_FOR(ingress_idle(), 500, "the second frame of queue 7 was not taken")
        if (counter_model[PROTOCOL_ERRORS] != errors_before + 2 || accepted_count[7] != kept + 8) begin
            fail("bench: the beats discarded inside the second frame of queue 7 were not predicted");
        end
        expect_counter(PROTOCOL_ERRORS, "after a beat 0 abandoned in mid-frame and a lone beat 1");

        // both frames of queue 3 fit its region
        push_beat(beat_data(3, stray_sequence, 1, KIND_STRAY), 3, 1'b1, -1, 0, 0);
        stray_sequence++;
        send_frames(3, 2);
        `WAIT_FOR(ingress_idle(), 500, "the frames of queue 3 were not taken")
        if (accepted_count[3] != 8 || counter_model[CELLS_DROPPED] != dropped) begin
            fail("bench: both frames of queue 3 were not predicted kept");
        end
        wait_cells_credited();
        expect_counter(PROTOCOL_ERRORS, "after a lone beat 1");
        expect_counter(CELLS_IN, "after the frames of queue 3");
        expect_counter(CELLS_DROPPED, "after the frames of queue 3");
        finish_traffic();
        check_counters();
    endtask

    // the abandoned cell case alone
    task automatic test_abandoned_cell();
        start_run();
        max_cycles = 8000;
        miss_policy = MISS_NONE;
        set_enables(queue_mask);
        axi_write(ADDR_REGION_SIZE, 32'd1);
        region_size_register = 18'd1;
        pulse_core_reset(10);
        step(int'(core_release_cycle + 80 - cycle));
        abandoned_cell();
    endtask

    // write port stalled under round-robin ingress
    task automatic test_write_stall();
        start_run();
        max_cycles = 20000;
        miss_policy = MISS_NONE;
        set_enables(queue_mask);
        write_ready_mode = READY_NEVER;
        ingress_low = 0;
        ingress_high = active;
        ingress_mode = INGRESS_ROUND_ROBIN;
        step(1500);
        if (counter_model[BLOCKS_WRITTEN] != 0) begin
            fail("bench: a write was accepted while the write port stalls");
        end
        $display("%0d cells taken while the write port stalls", counter_model[CELLS_IN]);
        if (!ingress_presenting || cycle - ingress_last_accept < 200) begin
            fail($sformatf("ingress is still taking cells after %0d cells with the write port stalled", counter_model[CELLS_IN]));
        end
        write_ready_mode = READY_ALWAYS;
        request_round_robin = 1'b0;
        request_mode = REQUEST_RANDOM;
        step(2000);
        finish_traffic();
        check_counters();

        // blocks back to back, of one queue and of alternating queues, each held on one beat
        write_ready_mode = READY_NEVER;
        send_frames(0, 6);
        send_frames(num_queues - 1, 6);
        for (int i = 0; i < 6; i++) begin
            send_frames(1, 1);
            send_frames(2, 1);
        end
        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 2000, "ingress did not drain with the write port stalled")
        step(50);
        write_ready_mode = READY_STALL_BEAT;
        wait_cells_credited();
        finish_traffic();
        check_counters();

        // tail cache filled to one free slot with no beat offered, then the write port released
        write_ready_mode = READY_NEVER;
        for (int i = 0; i < 255; i++) begin
            send_cell(5);
        end
        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 2000, "stimulus: 255 cells were not taken with the write port stalled")
        step(8);
        for (int i = 0; i < 200; i++) begin
            step();
            if (in_ready !== 1'b0) begin
                fail("in_ready is high with one tail slot free");
                break;
            end
        end
        write_ready_mode = READY_ALWAYS;
        `WAIT_FOR(credits[5] == accepted_count[5] / 4, 2000, "the blocks of the full tail cache were not credited after the write port was released")
        finish_traffic();
        check_counters();
    endtask

    // random traffic and back-pressure everywhere
    task automatic test_random();
        logic [63:0] enables;
        logic [31:0] value;
        int spare;
        int toggles;
        int queue;
        start_run();
        max_cycles = 30000;
        miss_policy = MISS_ANY;
        spare = num_queues - 1;
        enables = queue_mask;
        for (int q = 0; q < num_queues; q++) begin
            if (chance(20)) begin
                enables[q] = 1'b0;
            end
        end
        set_enables(enables);
        ingress_low = 0;
        ingress_high = (active < spare) ? active : spare;
        ingress_rate = 60;
        ingress_gap_pct = 20;
        ingress_stray_pct = 2;
        ingress_mode = INGRESS_RANDOM;
        request_round_robin = 1'b0;
        request_rate = 60;
        request_illegal_pct = 3;
        request_illegal_queue = spare;
        request_mode = REQUEST_RANDOM;
        write_ready_mode = READY_RANDOM;
        write_ready_pct = 70;
        read_request_ready_mode = READY_RANDOM;
        read_request_ready_pct = 70;
        return_gap_pct = 20;
        axi_random_ready = 1'b1;
        for (int phase = 0; phase < 12; phase++) begin
            step(700 + random_below(600));
            toggles = 1 + random_below(3);
            for (int i = 0; i < toggles; i++) begin
                queue = random_below(spare);
                enables[queue] = ~enables[queue];
            end
            set_enables(enables);
            axi_read(ADDR_COUNTER + 12'(4 * random_below(8)), value);
            request_min_gap = 1 + (phase % 2);
        end
        request_min_gap = 2;
        finish_traffic();
        check_counters();
    endtask

    // events that move one error counter, lone beats 1 or requests without credit
    function automatic void push_error_events(int index, int count, longint not_before);
        for (int i = 0; i < count; i++) begin
            if (index == PROTOCOL_ERRORS) begin
                push_stray(1'b1, not_before);
            end else begin
                push_request(num_queues - 1, 2, not_before);
            end
        end
    endfunction

    function automatic bit error_events_taken();
        return ingress_pending.size() == 0 && !ingress_presenting && requests_idle();
    endfunction

    task automatic error_events(int index, int count);
        push_error_events(index, count, 0);
        `WAIT_FOR(error_events_taken(), 400, $sformatf("the events for COUNTER_%0d were not taken", index))
        step(4);
    endtask

    task automatic expect_count(int index, logic [31:0] expected, string when);
        logic [31:0] value;
        string kind;
        kind = (index == PROTOCOL_ERRORS || index == REQUESTS_REFUSED) ? "error counter" : "wrapping counter";
        if (32'(counter_model[index]) !== expected) begin
            fail($sformatf("bench: COUNTER_%0d predicted %08h %s, expected %08h", index, 32'(counter_model[index]), when, expected));
        end
        axi_read(ADDR_COUNTER + 12'(4 * index), value);
        if (value !== expected) begin
            fail($sformatf("%s COUNTER_%0d reads %08h %s, expected %08h", kind, index, value, when, expected));
        end
    endtask

    // A counter write with one event offered delay cycles after the write. The offset is the
    // event's handshake less the write's, both at the ports.
    task automatic timed_counter_write(int index, logic [31:0] written, int delay, output int offset, output logic [31:0] value);
        int id;
        longint start;
        start = cycle + 2 + (delay < 0 ? -delay : 0);
        start = start + (start - core_release_cycle) % 2;
        id = axi_write_start(ADDR_COUNTER + 12'(4 * index), written, 4'hF, start);
        push_error_events(index, 1, start + delay);
        `WAIT_FOR(axi_done.exists(id) && error_events_taken(), 200, $sformatf("the write to COUNTER_%0d timed against an event did not complete", index))
        step(4);
        offset = int'((index == PROTOCOL_ERRORS ? ingress_last_accept : request_last_accept) - axi_request_cycle[id]);
        axi_read(ADDR_COUNTER + 12'(4 * index), value);
        counter_model[index] = longint'(value);
        if (trace) begin
            note($sformatf("COUNTER_%0d written with %08h, event at offset %0d, reads %08h", index, written, offset, value));
        end
    endtask

    // The cycle in which a write reaches the core is not visible at the ports, so a sweep with a
    // mid-range value finds the first offset whose event is added to the written value. The writes of
    // FFFFFFFE and FFFFFFFF are then judged offset by offset against that step. Each write starts
    // from 100 so that a write lost to the event shows.
    task automatic sweep_counter_write(int index, int first_delay, int last_delay, output int same_delay, output int same_offset);
        logic [31:0] middle;
        logic [31:0] limits [2];
        logic [31:0] value;
        logic [31:0] expected;
        logic [31:0] result [int];
        int offset;
        int last_lost;
        middle = 32'h7FFF_FFF0;
        limits = '{32'hFFFF_FFFE, 32'hFFFF_FFFF};

        // mid-range value
        same_offset = 1 << 30;
        last_lost = -(1 << 30);
        for (int delay = first_delay; delay <= last_delay; delay++) begin
            write_counter(index, 32'h0000_0100);
            timed_counter_write(index, middle, delay, offset, value);
            result[offset] = value;
            if (value === middle + 32'd1) begin
                if (offset < same_offset) begin
                    same_offset = offset;
                    same_delay = delay;
                end
            end else if (value === middle) begin
                last_lost = offset > last_lost ? offset : last_lost;
            end else begin
                fail($sformatf("COUNTER_%0d written with %08h reads %08h with an event at offset %0d", index, middle, value, offset));
            end
        end
        if (last_lost > same_offset) begin
            fail($sformatf("COUNTER_%0d keeps an event at offset %0d but loses one at offset %0d", index, same_offset, last_lost));
        end
        if (last_lost < -(1 << 29) || same_offset > (1 << 29)) begin
            fail($sformatf("stimulus: the events for COUNTER_%0d do not straddle the write (delays %0d to %0d)", index, first_delay, last_delay));
            finish_run();
        end
        $display("COUNTER_%0d write and event: last event lost at offset %0d, first counted at %0d", index, last_lost, same_offset);

        // FFFFFFFE and FFFFFFFF
        foreach (limits[i]) begin
            for (int delay = first_delay; delay <= last_delay; delay++) begin
                write_counter(index, 32'h0000_0100);
                timed_counter_write(index, limits[i], delay, offset, value);
                if (!result.exists(offset)) begin
                    fail($sformatf("stimulus: an event at offset %0d from the write to COUNTER_%0d was not swept with the mid-range value", offset, index));
                end
                expected = offset >= same_offset ? 32'hFFFF_FFFF : limits[i];
                if (value !== expected) begin
                    fail($sformatf("error counter COUNTER_%0d written with %08h reads %08h with an event at offset %0d, expected %08h", index, limits[i], value, offset, expected));
                end
            end
        end
    endtask

    // Values with one zero bit count on, with the event after the write and in its cycle. A
    // stuck bit in a test for all ones would saturate them early.
    task automatic one_zero_bit(int index, int same_delay, int same_offset);
        logic [31:0] written;
        logic [31:0] value;
        int offset;
        for (int bit_index = 1; bit_index < 32; bit_index++) begin
            written = ~(32'd1 << bit_index);
            axi_write(ADDR_COUNTER + 12'(4 * index), written);
            counter_model[index] = written;
            error_events(index, 1);
            expect_count(index, written + 32'd1, $sformatf("after one event from %08h", written));
            timed_counter_write(index, written, same_delay, offset, value);
            if (offset != same_offset) begin
                fail($sformatf("stimulus: the event for the write of %08h to COUNTER_%0d came at offset %0d, not %0d", written, index, offset, same_offset));
            end
            if (value !== written + 32'd1) begin
                fail($sformatf("error counter COUNTER_%0d written with %08h reads %08h with an event in the write's cycle, expected %08h", index, written, value, written + 32'd1));
            end
        end
    endtask

    // error counters saturate, the other counters wrap
    task automatic test_error_counters();
        int counters [2];
        int same_delay;
        int same_offset;
        start_run();
        max_cycles = cycle + 12000;
        miss_policy = MISS_NONE;
        counters = '{PROTOCOL_ERRORS, REQUESTS_REFUSED};

        foreach (counters[i]) begin
            // one event to the limit, more held there
            write_counter(counters[i], 32'hFFFF_FFFE);
            error_events(counters[i], 1);
            expect_count(counters[i], 32'hFFFF_FFFF, "after one event from FFFFFFFE");
            error_events(counters[i], 5);
            expect_count(counters[i], 32'hFFFF_FFFF, "after five events more");

            // written at the limit
            write_counter(counters[i], 32'hFFFF_FFFF);
            error_events(counters[i], 3);
            expect_count(counters[i], 32'hFFFF_FFFF, "after three events from FFFFFFFF");

            // a write while saturated, then a burst across the limit
            write_counter(counters[i], 32'hFFFF_FFFC);
            expect_count(counters[i], 32'hFFFF_FFFC, "after a write while saturated");
            error_events(counters[i], 6);
            expect_count(counters[i], 32'hFFFF_FFFF, "after six events from FFFFFFFC");

            // counting again after a small write
            write_counter(counters[i], 32'd5);
            error_events(counters[i], 3);
            expect_count(counters[i], 32'd8, "after three events from 5");
        end

        // writes in the cycle of an event
        foreach (counters[i]) begin
            sweep_counter_write(counters[i], -2, 3, same_delay, same_offset);
            one_zero_bit(counters[i], same_delay, same_offset);
        end

        // a core reset clears a saturated counter
        foreach (counters[i]) begin
            write_counter(counters[i], 32'hFFFF_FFFF);
            error_events(counters[i], 1);
            expect_count(counters[i], 32'hFFFF_FFFF, "before the core reset");
        end
        pulse_core_reset(10);
        step(int'(core_release_cycle + 80 - cycle));
        foreach (counters[i]) begin
            expect_count(counters[i], 32'd0, "after the core reset");
            error_events(counters[i], 2);
            expect_count(counters[i], 32'd2, "after two events past the core reset");
        end

        // the other counters still wrap
        set_enables(64'd1);
        write_counter(CELLS_IN, 32'hFFFF_FFFF);
        write_counter(CELLS_DROPPED, 32'hFFFF_FFFF);
        write_counter(BLOCKS_WRITTEN, 32'hFFFF_FFFF);
        send_cell(1);
        `WAIT_FOR(ingress_pending.size() == 0 && !ingress_presenting, 200, "the cell of the disabled queue was not taken")
        step(12);
        expect_count(CELLS_DROPPED, 32'd0, "after one dropped cell from FFFFFFFF");
        for (int i = 0; i < 3; i++) begin
            send_cell(1);
        end
        send_frames(0, 1);
        wait_cells_credited();
        step(12);
        expect_count(CELLS_DROPPED, 32'd3, "after four dropped cells from FFFFFFFF");
        expect_count(CELLS_IN, 32'd3, "after four cells from FFFFFFFF");
        expect_count(BLOCKS_WRITTEN, 32'd0, "after one block from FFFFFFFF");
        finish_traffic();
        check_counters();
    endtask

    initial begin
        initialize();
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.06667;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("latency=%d", latency)) begin
            latency = 4;
        end
        if (latency < 1) begin
            latency = 1;
        end
        if (!$value$plusargs("active=%d", active_arg)) begin
            active_arg = 0;
        end
        if (!$value$plusargs("tolerated=%d", tolerated)) begin
            tolerated = 4;
        end
        trace = $test$plusargs("trace");
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        void'(random_word());
        half_period_ns = period_ns / 2.0;
        quarter_period_ns = period_ns / 4.0;
        clock_running = 1'b1;
        case (test_name)
            "workload": test_workload();
            "round_robin": test_round_robin();
            "light_then_full": test_light_then_full();
            "open_block": test_open_block();
            "small_region": test_small_region();
            "idle_gaps": test_idle_gaps();
            "resets": test_resets();
            // the error counters ride on the protocol run, as the bench has twelve runs at most
            "protocol": begin
                test_protocol();
                test_error_counters();
            end
            "abandoned_cell": test_abandoned_cell();
            "write_stall": test_write_stall();
            "random": test_random();
            "error_counters": test_error_counters();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
