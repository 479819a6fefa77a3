module pbm_sched #(
    parameter int NUM_QUEUES = 64
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  slot_phase,
    input  logic                  init_done,
    input  logic                  cfg_phase,

    input  logic                  dq_valid,
    output logic                  dq_ready,
    input  logic [5:0]            dq_queue,
    output logic                  dq_credit_valid,
    output logic [5:0]            dq_credit_queue,

    input  logic                  credit_valid,
    input  logic [5:0]            credit_queue,

    output logic                  fetch_valid,
    output logic [5:0]            fetch_queue,
    input  logic                  fetch_ready,
    output logic                  pick_valid,

    output logic                  leave_valid,
    output logic [5:0]            leave_queue,
    input  logic                  head_room,
    input  logic [NUM_QUEUES-1:0] cell_ready,

    input  logic                  event_cell_in,
    input  logic                  event_cell_out,
    input  logic                  event_cell_dropped,
    input  logic                  event_protocol_error,
    input  logic                  event_block_written,
    input  logic                  event_block_read,

    input  logic                  counter_write_valid,
    input  logic [2:0]            counter_write_index,
    input  logic [31:0]           counter_write_data,
    input  logic [2:0]            counter_read_index,
    output logic [31:0]           counter_read_data,

    output logic                  busy,
    output logic                  wake_dram,
    output logic                  wake_head
);

    localparam int WINDOW = 3 * NUM_QUEUES + 1;
    localparam int DEMAND_DEPTH = 128;

    // Requests, holds and picks are decided in even cycles (slot_phase = 0) and take effect at
    // the edge that follows, so leave_valid and fetch_valid are high in odd cycles. The head
    // cache reads pair A in odd cycles and starts a readout in the cycle of the leave.
    logic                  decide;

    // request port
    logic                  request_valid;
    logic [5:0]            request_queue;
    logic [NUM_QUEUES-1:0] request_select;
    logic                  request_legal;
    logic                  request_demand;
    logic                  ready_next;

    // per-queue request state
    logic [20:0]           requestable [NUM_QUEUES];
    logic [20:0]           requestable_change [NUM_QUEUES];
    logic [NUM_QUEUES-1:0] available;
    logic [NUM_QUEUES-1:0] available_next;
    logic [1:0]            request_count [NUM_QUEUES];
    logic [NUM_QUEUES-1:0] group_start;
    logic [NUM_QUEUES-1:0] credit_hit;
    logic [NUM_QUEUES-1:0] credit_pending;
    logic [NUM_QUEUES-1:0] taken_hit;
    logic                  taken_valid;

    // lookahead window
    logic                  arrival_valid;
    logic [5:0]            arrival_queue;
    logic                  pending_valid;
    logic [5:0]            pending_queue;
    logic                  entry_valid;
    logic [5:0]            entry_queue;
    logic                  shift_pending;
    logic [WINDOW-1:0]     window_valid;
    logic [5:0]            window_queue [WINDOW];
    logic [NUM_QUEUES-1:0] head_select;
    logic [NUM_QUEUES-1:0] next_head_select;
    logic                  hold;

    // demands and picks
    logic [5:0]            demand_memory [DEMAND_DEPTH];
    logic [6:0]            demand_write;
    logic [6:0]            demand_read;
    logic                  demand_empty;
    logic [5:0]            demand_head;
    logic [1:0]            pick_wait;
    logic                  pick_allowed;
    logic                  pick;
    logic [5:0]            pick_queue;
    logic                  push;
    logic                  pop;

    // event counters
    logic [7:0]            event_pending;
    logic                  write_pending;
    logic [2:0]            write_index;
    logic [31:0]           write_data;
    logic [31:0]           counters [8];
    logic [4:3]            counter_saturated;

    // idle and wake
    logic                  busy_core;
    logic                  pick_early;

    assign decide = ~slot_phase;

    // request port
    // dq_ready is raised only for odd cycles, so a request is judged in the even cycle after
    // its handshake and at most one request is taken per slot.
    assign ready_next = decide & ~hold & init_done & (dq_valid | busy_core);

    always_ff @(posedge clk) begin
        if (rst) begin
            dq_ready <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            dq_ready <= ready_next;
            request_valid <= dq_valid & dq_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (dq_ready) begin
            request_queue <= dq_queue;
        end
    end

    // legality and group start
    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            request_select[q] = request_queue == 6'(q);
            group_start[q] = request_count[q] == 2'd0;
        end
    end

    assign request_legal = request_valid & |(request_select & available);
    assign request_demand = request_legal & |(request_select & group_start);

    // requestable counts
    // Credits and takes reach the counts from decoded flops, which keeps the decoders off the
    // adder paths. A credit is counted at the edge that ends its dq_credit_valid cycle, so it
    // covers exactly the requests taken in that cycle or later.
    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            credit_hit[q] = credit_valid & (credit_queue == 6'(q));
            case ({credit_pending[q], taken_hit[q]})
                2'b10: requestable_change[q] = 21'd4;
                2'b11: requestable_change[q] = 21'd3;
                2'b01: requestable_change[q] = '1;
                default: requestable_change[q] = '0;
            endcase
            if (credit_pending[q]) begin
                available_next[q] = 1'b1;
            end else if (taken_hit[q]) begin
                available_next[q] = |requestable[q][20:1];
            end else begin
                available_next[q] = |requestable[q];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_pending <= '0;
            taken_hit <= '0;
            taken_valid <= 1'b0;
        end else begin
            credit_pending <= credit_hit;
            taken_hit <= request_select & {NUM_QUEUES{request_legal}};
            taken_valid <= request_legal;
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (rst) begin
                requestable[q] <= '0;
                available[q] <= 1'b0;
                request_count[q] <= '0;
            end else begin
                requestable[q] <= requestable[q] + requestable_change[q];
                available[q] <= available_next[q];
                request_count[q] <= request_count[q] + {1'b0, taken_hit[q]};
            end
        end
    end

    // credits out
    always_ff @(posedge clk) begin
        if (rst) begin
            dq_credit_valid <= 1'b0;
            dq_credit_queue <= 6'd0;
        end else begin
            dq_credit_valid <= credit_valid;
            if (credit_valid) begin
                dq_credit_queue <= credit_queue;
            end
        end
    end

    // hold check
    assign hold = window_valid[0] & ~|(head_select & cell_ready);

    // window entry
    // pending holds a judged request while the window is held. It is never full when a new
    // request is judged, because dq_ready stays low after every held slot.
    assign arrival_valid = pending_valid | request_legal;
    assign arrival_queue = pending_valid ? pending_queue : request_queue;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
            entry_valid <= 1'b0;
            shift_pending <= 1'b0;
        end else begin
            if (decide) begin
                pending_valid <= arrival_valid & hold;
                entry_valid <= arrival_valid & ~hold;
            end
            shift_pending <= decide & ~hold;
        end
    end

    always_ff @(posedge clk) begin
        if (decide) begin
            pending_queue <= arrival_queue;
            entry_queue <= arrival_queue;
        end
    end

    // window shift
    // The hold is decided in the even cycle, but the window moves at the end of the odd cycle
    // from a registered enable, so the late hold result drives only a few flops.
    always_ff @(posedge clk) begin
        if (rst) begin
            window_valid <= '0;
        end else if (shift_pending) begin
            window_valid <= {entry_valid, window_valid[WINDOW-1:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (shift_pending) begin
            for (int i = 0; i < WINDOW - 1; i++) begin
                window_queue[i] <= window_queue[i+1];
            end
            window_queue[WINDOW-1] <= entry_queue;
        end
    end

    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            next_head_select[q] = window_valid[1] && window_queue[1] == 6'(q);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_select <= '0;
        end else if (shift_pending) begin
            head_select <= next_head_select;
        end
    end

    // leave
    always_ff @(posedge clk) begin
        if (rst) begin
            leave_valid <= 1'b0;
            leave_queue <= 6'd0;
        end else begin
            leave_valid <= decide & window_valid[0] & ~hold;
            if (decide & window_valid[0]) begin
                leave_queue <= window_queue[0];
            end
        end
    end

    // pick
    // A pick may be made in any slot at least four slots after the previous one. The oldest
    // demand waits in the demand queue; a demand judged in a free slot with the queue empty
    // is picked at once.
    assign demand_empty = demand_read == demand_write;
    assign pick_allowed = decide & (pick_wait == 2'd0) & head_room & fetch_ready;
    assign pick = pick_allowed & (~demand_empty | request_demand);
    assign pick_queue = demand_empty ? request_queue : demand_head;
    assign push = request_demand & ~(pick & demand_empty);
    assign pop = pick & ~demand_empty;

    always_ff @(posedge clk) begin
        if (rst) begin
            pick_wait <= 2'd0;
        end else if (pick) begin
            pick_wait <= 2'd3;
        end else if (decide && pick_wait != 2'd0) begin
            pick_wait <= pick_wait - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            pick_valid <= 1'b0;
            fetch_queue <= 6'd0;
        end else begin
            fetch_valid <= pick;
            pick_valid <= pick;
            if (pick) begin
                fetch_queue <= pick_queue;
            end
        end
    end

    // demand queue
    // The entry under the write pointer is written with every judged request and kept only
    // by a push, which leaves the late push result off the memory enables. The window and the
    // pending entry hold at most 1.5 * NUM_QUEUES demands (96 at 64 queues), so it never fills.
    always_ff @(posedge clk) begin
        if (rst) begin
            demand_write <= 7'd0;
            demand_read <= 7'd0;
        end else begin
            if (push) begin
                demand_write <= demand_write + 7'd1;
            end
            if (pop) begin
                demand_read <= demand_read + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (request_valid) begin
            demand_memory[demand_write] <= request_queue;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_phase) begin
            demand_head <= demand_memory[demand_read];
        end
    end

    // event counters
    // Events and writes are registered on arrival and applied one cycle later, so an event
    // seen in the cfg_phase cycle of a write is added to the written value.
    always_ff @(posedge clk) begin
        if (rst) begin
            event_pending <= 8'd0;
            write_pending <= 1'b0;
        end else begin
            event_pending[0] <= event_cell_in;
            event_pending[1] <= event_cell_out;
            event_pending[2] <= event_cell_dropped;
            event_pending[3] <= event_protocol_error;
            event_pending[4] <= request_valid & ~request_legal;
            event_pending[5] <= decide & hold;
            event_pending[6] <= event_block_written;
            event_pending[7] <= event_block_read;
            write_pending <= counter_write_valid & cfg_phase;
        end
    end

    always_ff @(posedge clk) begin
        if (counter_write_valid & cfg_phase) begin
            write_index <= counter_write_index;
            write_data <= counter_write_data;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (rst) begin
                counters[i] <= 32'd0;
            end else if (write_pending && write_index == 3'(i)) begin
                counters[i] <= write_data + {31'd0, event_pending[i]};
            end else begin
                counters[i] <= counters[i] + {31'd0, event_pending[i]};
            end
        end
    end

    // error counters
    // counters[3] and counters[4] keep wrapping, and a flag set when one passes 0xFFFFFFFF
    // forces its reads to all ones until it is written or reset.
    always_ff @(posedge clk) begin
        for (int i = 3; i < 5; i++) begin
            if (rst) begin
                counter_saturated[i] <= 1'b0;
            end else if (write_pending && write_index == 3'(i)) begin
                counter_saturated[i] <= event_pending[i] & (&write_data);
            end else begin
                counter_saturated[i] <= counter_saturated[i] | (event_pending[i] & (&counters[i]));
            end
        end
    end

    assign counter_read_data = counters[counter_read_index]
                             | {32{(counter_read_index == 3'd3 && counter_saturated[3])
                                   || (counter_read_index == 3'd4 && counter_saturated[4])}};

    // idle and wake
    // The wake terms use early supersets of the pick and leave register inputs, which keeps
    // the path to the enable flops short.
    assign busy_core = request_valid | taken_valid | pending_valid | entry_valid | (|window_valid)
                     | leave_valid | fetch_valid | pick_valid | dq_credit_valid | ~demand_empty
                     | (pick_wait != 2'd0) | (|event_pending) | write_pending;

    assign busy = busy_core | dq_ready | (dq_valid & init_done);

    assign pick_early = decide & (pick_wait == 2'd0) & (~demand_empty | request_valid);

    assign wake_dram = fetch_valid | pick_early;

    assign wake_head = pick_valid | pick_early | leave_valid | (decide & window_valid[0]);

endmodule
