module pbm_head #(
    parameter int NUM_QUEUES = 64
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  slot_phase,
    input  logic                  fill_valid,
    output logic                  fill_ready,
    input  logic [255:0]          fill_data,
    input  logic [5:0]            fill_queue,
    input  logic                  fill_last,
    input  logic                  pick_valid,
    input  logic                  leave_valid,
    input  logic [5:0]            leave_queue,
    output logic                  head_room,
    output logic [NUM_QUEUES-1:0] cell_ready,
    output logic                  eg_valid,
    output logic [255:0]          eg_data,
    output logic [5:0]            eg_queue,
    output logic                  eg_last,
    output logic                  event_cell_out,
    output logic                  busy,
    output logic                  wake_sched
);

    // fill alignment
    logic         fill_position;
    logic         align_valid;
    logic         align_beat;
    logic [5:0]   align_queue;
    logic [255:0] align_data;
    logic         fill_accept;
    logic         align_drain;
    logic         fill_direct;
    logic         align_load;
    logic         align_hold;
    logic         align_valid_next;
    logic         align_beat_next;
    logic         fill_ready_next;
    logic         write_first;
    logic         write_second;
    logic [255:0] write_data;
    logic [5:0]   write_queue;

    // cell being filled
    logic [7:0]   cell_slot;
    logic [5:0]   cell_queue;
    logic [NUM_QUEUES-1:0] cell_select;

    // free slot map and search
    logic [255:0] free_map;
    logic [255:0] free_map_next;
    logic [255:0] release_vector;
    logic         search_start;
    logic         search_valid;
    logic         search_stale;
    logic         search_empty;
    logic [15:0]  group_any;
    logic [3:0]   group_first [16];
    logic [15:0]  group_any_next;
    logic [3:0]   group_first_next [16];
    logic [15:0]  group_select;
    logic         search_found;
    logic [7:0]   search_slot;
    logic [255:0] search_clear;

    // slots found ahead of the fill
    logic [1:0]   candidate_count;
    logic [7:0]   candidate_first;
    logic [7:0]   candidate_second;
    logic         candidate_available;
    logic         candidate_available_next;
    logic         candidate_push;
    logic [1:0]   candidate_count_next;
    logic [7:0]   candidate_first_next;
    logic [7:0]   candidate_second_next;

    // head lists
    logic [7:0]   head_slot [NUM_QUEUES];
    logic [7:0]   tail_slot [NUM_QUEUES];
    logic [8:0]   cell_count [NUM_QUEUES];
    logic [NUM_QUEUES-1:0] cell_multiple;
    logic [NUM_QUEUES-1:0] count_many;
    logic [NUM_QUEUES-1:0] leave_select;
    logic [NUM_QUEUES-1:0] count_up;
    logic [NUM_QUEUES-1:0] count_late;
    logic [NUM_QUEUES-1:0] count_down;
    logic [NUM_QUEUES-1:0] head_from_append;
    logic [NUM_QUEUES-1:0] head_from_link;
    logic         append;
    logic         append_late;
    logic         append_leave;
    logic         append_ready;
    logic         append_multiple;
    logic         append_empty;
    logic [7:0]   append_tail;
    logic         link_write;

    // readout
    logic [7:0]   leave_head;
    logic         leave_multiple;
    logic         leave_bypass;
    logic         hold_valid;
    logic [5:0]   hold_queue;
    logic [7:0]   hold_slot;
    logic         hold_bypass;
    logic         hold_remaining;
    logic         start;
    logic [5:0]   start_queue;
    logic         start_direct;
    logic [7:0]   start_other;
    logic [7:0]   start_slot;
    logic         start_remaining;
    logic         read_valid;
    logic [7:0]   read_slot;
    logic [5:0]   read_queue;
    logic         read_remaining;
    logic         second_valid;
    logic         update_valid;
    logic [5:0]   update_queue;

    // reservations
    logic [8:0]   free_count;
    logic [8:0]   free_count_next;
    logic         head_room_next;

    // memories
    logic         pair_a_ce;
    logic         pair_a_we;
    logic [7:0]   pair_a_other;
    logic [7:0]   pair_a_addr;
    logic         pair_b_ce;
    logic         pair_b_we;
    logic [7:0]   pair_b_addr;
    logic [127:0] bank_0_rdata;
    logic [127:0] bank_1_rdata;
    logic [127:0] bank_2_rdata;
    logic [127:0] bank_3_rdata;
    logic         link_ce;
    logic         link_we;
    logic [7:0]   link_addr;
    logic [31:0]  link_wdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]  link_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]   link_next;

    // fill beat steering
    // a beat is written straight from the port when its pair is on the write side, and otherwise
    // waits in the alignment register. a first beat also waits while no free slot has been found.
    assign candidate_available = candidate_count != 2'd0;
    assign fill_accept = fill_valid & fill_ready;
    assign align_drain = align_valid & (align_beat == slot_phase) & (align_beat | candidate_available);
    assign fill_direct = fill_accept & ~align_valid & (fill_position == slot_phase) & (fill_position | candidate_available);
    assign align_load = fill_accept & ~fill_direct;
    assign align_hold = align_valid & ~align_drain;
    assign write_first = ~slot_phase & (align_drain | fill_direct);
    assign write_second = slot_phase & (align_drain | fill_direct);
    assign write_data = align_valid ? align_data : fill_data;
    assign write_queue = align_valid ? align_queue : fill_queue;

    assign align_valid_next = align_load | align_hold;
    assign align_beat_next = align_hold ? align_beat : fill_position;
    assign candidate_available_next = candidate_push | candidate_count[1] | (candidate_count[0] & ~write_first);
    assign fill_ready_next = ~align_valid_next | ((align_beat_next != slot_phase) & (align_beat_next | candidate_available_next));

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_position <= 1'b0;
            align_valid <= 1'b0;
            fill_ready <= 1'b0;
        end else begin
            if (fill_accept) begin
                fill_position <= ~fill_position & ~fill_last;
            end
            align_valid <= align_valid_next;
            fill_ready <= fill_ready_next;
        end
    end

    // the alignment register follows the port whenever it holds nothing, which keeps fill_valid
    // off the enable of its 256 data flops
    always_ff @(posedge clk) begin
        if (~align_hold) begin
            align_beat <= fill_position;
            align_queue <= fill_queue;
            align_data <= fill_data;
        end
        if (write_first) begin
            cell_slot <= candidate_first;
            cell_queue <= write_queue;
            for (int q = 0; q < NUM_QUEUES; q++) begin
                cell_select[q] <= write_queue == 6'(q);
            end
        end
    end

    // free map search, stage one per group of 16
    // a search starts at most every other cycle, so stage one always sees the slot of the previous
    // search cleared.
    assign search_start = ~search_valid & ~candidate_count[1] & ~search_empty;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            group_any_next[g] = |free_map[16*g +: 16];
            group_first_next[g] = 4'd0;
            for (int i = 15; i >= 0; i--) begin
                if (free_map[16*g + i]) begin
                    group_first_next[g] = 4'(i);
                end
            end
        end
    end

    // free map search, stage two across groups
    always_comb begin
        logic lower_any;
        lower_any = 1'b0;
        search_slot = 8'd0;
        for (int g = 0; g < 16; g++) begin
            group_select[g] = group_any[g] & ~lower_any;
            lower_any = lower_any | group_any[g];
            search_slot = search_slot | ({8{group_select[g]}} & {4'(g), group_first[g]});
        end
        search_found = search_valid & lower_any;
        for (int g = 0; g < 16; g++) begin
            for (int i = 0; i < 16; i++) begin
                search_clear[16*g + i] = search_valid & group_select[g] & (group_first[g] == 4'(i));
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 256; i++) begin
            release_vector[i] = read_valid & (read_slot == 8'(i));
        end
        free_map_next = (free_map & ~search_clear) | release_vector;
    end

    // a slot released while stage one reads the map is missed by that search, so its miss does not
    // mark the map empty
    always_ff @(posedge clk) begin
        if (rst) begin
            free_map <= '1;
            search_valid <= 1'b0;
            search_stale <= 1'b0;
            search_empty <= 1'b0;
        end else begin
            free_map <= free_map_next;
            search_valid <= search_start;
            search_stale <= read_valid;
            if (read_valid) begin
                search_empty <= 1'b0;
            end else if (search_valid & ~search_found & ~search_stale) begin
                search_empty <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (search_start) begin
            group_any <= group_any_next;
            for (int g = 0; g < 16; g++) begin
                group_first[g] <= group_first_next[g];
            end
        end
    end

    // candidate slots
    assign candidate_push = search_found;

    always_comb begin
        candidate_count_next = candidate_count;
        candidate_first_next = candidate_first;
        candidate_second_next = candidate_second;
        if (write_first) begin
            candidate_count_next = candidate_count - 2'd1;
            candidate_first_next = candidate_second;
        end
        if (candidate_push) begin
            if (candidate_count_next == 2'd0) begin
                candidate_first_next = search_slot;
            end else begin
                candidate_second_next = search_slot;
            end
            candidate_count_next = candidate_count_next + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_count <= 2'd0;
        end else begin
            candidate_count <= candidate_count_next;
        end
        candidate_first <= candidate_first_next;
        candidate_second <= candidate_second_next;
    end

    // queue lookups
    always_comb begin
        leave_head = 8'd0;
        leave_multiple = 1'b0;
        append_tail = 8'd0;
        append_ready = 1'b0;
        append_multiple = 1'b0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            count_late[q] = append_late & cell_select[q];
            count_many[q] = cell_count[q] >= (count_late[q] ? 9'd2 : 9'd3);
            leave_select[q] = leave_queue == 6'(q);
            leave_head = leave_head | ({8{leave_select[q]}} & head_slot[q]);
            leave_multiple = leave_multiple | (leave_select[q] & cell_multiple[q]);
            append_tail = append_tail | ({8{cell_select[q]}} & tail_slot[q]);
            append_ready = append_ready | (cell_select[q] & cell_ready[q]);
            append_multiple = append_multiple | (cell_select[q] & cell_multiple[q]);
        end
    end

    // readout start
    // pair A is read in odd cycles only. a leave that arrives in an even cycle is held for one cycle
    // with its head slot already looked up, which stays valid because head slots change only at
    // the end of odd cycles. the next link of a readout two cycles back is taken from the memory
    // output, since head_slot is written only at the end of this cycle.
    assign start = slot_phase & (hold_valid | leave_valid);
    assign start_queue = hold_valid ? hold_queue : leave_queue;
    assign link_next = link_rdata[7:0];
    assign leave_bypass = update_valid & (update_queue == leave_queue);
    assign start_direct = ~hold_valid & ~leave_bypass;
    assign start_other = (hold_valid & ~hold_bypass) ? hold_slot : link_next;
    assign start_slot = start_direct ? leave_head : start_other;
    assign start_remaining = hold_valid ? hold_remaining : leave_multiple;

    // append at the second beat
    // when a readout empties the list in the same cycle, the new slot becomes the head at once and
    // the link of the departing slot is not written
    assign append = write_second;
    assign append_leave = leave_valid & ~hold_valid & (leave_queue == cell_queue);
    assign append_empty = append_leave ? (append_ready & ~append_multiple) : ~append_ready;
    assign link_write = append & ~append_empty;

    always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            count_up[q] = append & cell_select[q];
            count_down[q] = leave_valid & leave_select[q];
            head_from_append[q] = count_up[q] & append_empty;
            head_from_link[q] = update_valid & (update_queue == 6'(q));
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (head_from_append[q]) begin
                head_slot[q] <= cell_slot;
            end else if (head_from_link[q]) begin
                head_slot[q] <= link_next;
            end
            if (count_up[q]) begin
                tail_slot[q] <= cell_slot;
            end
        end
    end

    // cell counts and ready vector
    // cell_count takes an append one cycle late, which keeps the fill port off its adder.
    // cell_ready[q] and cell_multiple[q] follow the exact count (at least one, at least two).
    always_ff @(posedge clk) begin
        if (rst) begin
            append_late <= 1'b0;
        end else begin
            append_late <= append;
        end
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (rst) begin
                cell_count[q] <= 9'd0;
            end else if (count_late[q] != count_down[q]) begin
                cell_count[q] <= count_late[q] ? cell_count[q] + 9'd1 : cell_count[q] - 9'd1;
            end
            if (rst) begin
                cell_ready[q] <= 1'b0;
                cell_multiple[q] <= 1'b0;
            end else if (count_up[q] != count_down[q]) begin
                cell_ready[q] <= count_up[q] | cell_multiple[q];
                cell_multiple[q] <= count_up[q] ? cell_ready[q] : count_many[q];
            end
        end
    end

    // readout pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
            read_valid <= 1'b0;
            second_valid <= 1'b0;
            update_valid <= 1'b0;
        end else begin
            hold_valid <= leave_valid & ~slot_phase;
            read_valid <= start;
            second_valid <= read_valid;
            update_valid <= read_valid & read_remaining;
        end
    end

    always_ff @(posedge clk) begin
        if (leave_valid & ~slot_phase) begin
            hold_queue <= leave_queue;
            hold_slot <= leave_head;
            hold_bypass <= read_valid & read_remaining & (read_queue == leave_queue);
            hold_remaining <= leave_multiple;
        end
        if (start) begin
            read_slot <= start_slot;
            read_queue <= start_queue;
            read_remaining <= start_remaining;
        end
        if (read_valid) begin
            update_queue <= read_queue;
        end
    end

    // reservations
    always_comb begin
        case ({pick_valid, read_valid})
            2'b00: begin
                free_count_next = free_count;
                head_room_next = free_count >= 9'd4;
            end
            2'b01: begin
                free_count_next = free_count + 9'd1;
                head_room_next = free_count >= 9'd3;
            end
            2'b10: begin
                free_count_next = free_count - 9'd4;
                head_room_next = free_count >= 9'd8;
            end
            default: begin
                free_count_next = free_count - 9'd3;
                head_room_next = free_count >= 9'd7;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            free_count <= 9'd256;
            head_room <= 1'b1;
        end else begin
            free_count <= free_count_next;
            head_room <= head_room_next;
        end
    end

    // egress register
    always_ff @(posedge clk) begin
        if (rst) begin
            eg_valid <= 1'b0;
            eg_queue <= 6'd0;
            eg_last <= 1'b0;
            event_cell_out <= 1'b0;
        end else begin
            eg_valid <= read_valid | second_valid;
            eg_last <= second_valid;
            event_cell_out <= read_valid;
            if (read_valid) begin
                eg_queue <= read_queue;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            eg_data <= {bank_1_rdata, bank_0_rdata};
        end else if (second_valid) begin
            eg_data <= {bank_3_rdata, bank_2_rdata};
        end
    end

    // bank ports by phase
    assign pair_a_ce = slot_phase ? start : write_first;
    assign pair_a_we = ~slot_phase;
    assign pair_a_other = slot_phase ? start_other : candidate_first;
    assign pair_a_addr = (slot_phase & start_direct) ? leave_head : pair_a_other;
    assign pair_b_ce = slot_phase ? write_second : read_valid;
    assign pair_b_we = slot_phase;
    assign pair_b_addr = slot_phase ? cell_slot : read_slot;

    pbm_sram_256x128 u_bank_0 (
        .clk   (clk),
        .ce    (pair_a_ce),
        .we    (pair_a_we),
        .addr  (pair_a_addr),
        .wdata (write_data[127:0]),
        .rdata (bank_0_rdata)
    );

    pbm_sram_256x128 u_bank_1 (
        .clk   (clk),
        .ce    (pair_a_ce),
        .we    (pair_a_we),
        .addr  (pair_a_addr),
        .wdata (write_data[255:128]),
        .rdata (bank_1_rdata)
    );

    pbm_sram_256x128 u_bank_2 (
        .clk   (clk),
        .ce    (pair_b_ce),
        .we    (pair_b_we),
        .addr  (pair_b_addr),
        .wdata (write_data[127:0]),
        .rdata (bank_2_rdata)
    );

    pbm_sram_256x128 u_bank_3 (
        .clk   (clk),
        .ce    (pair_b_ce),
        .we    (pair_b_we),
        .addr  (pair_b_addr),
        .wdata (write_data[255:128]),
        .rdata (bank_3_rdata)
    );

    // link memory, written in odd cycles and read in even cycles
    assign link_ce = slot_phase ? link_write : (read_valid & read_remaining);
    assign link_we = slot_phase;
    assign link_addr = slot_phase ? append_tail : read_slot;
    assign link_wdata = {24'd0, cell_slot};

    pbm_sram_256x32 u_links (
        .clk   (clk),
        .ce    (link_ce),
        .we    (link_we),
        .addr  (link_addr),
        .wdata (link_wdata),
        .rdata (link_rdata)
    );

    // clock enables
    assign busy = align_valid | append_late | search_start | search_valid | hold_valid | read_valid | second_valid | update_valid | eg_valid | event_cell_out;
    assign wake_sched = read_valid | event_cell_out;

endmodule
