module pbm_dram #(
    parameter int NUM_QUEUES = 64
) (
    input  logic                  clk,
    input  logic                  rst,
    output logic                  init_done,

    input  logic                  wb_valid,
    output logic                  wb_ready,
    input  logic [255:0]          wb_data,
    input  logic [5:0]            wb_queue,
    input  logic                  wb_last,
    output logic                  wb_commit,

    input  logic                  reserve_valid,
    input  logic [5:0]            reserve_queue,
    output logic [NUM_QUEUES-1:0] room,

    input  logic [17:0]           region_size_m1,
    output logic [17:0]           region_active_m1,

    output logic                  dram_wr_valid,
    input  logic                  dram_wr_ready,
    output logic [23:0]           dram_wr_addr,
    output logic [255:0]          dram_wr_data,
    output logic                  dram_wr_last,

    output logic                  dram_rd_req_valid,
    input  logic                  dram_rd_req_ready,
    output logic [23:0]           dram_rd_req_addr,

    input  logic                  dram_rd_valid,
    output logic                  dram_rd_ready,
    input  logic [255:0]          dram_rd_data,
    input  logic                  dram_rd_last,

    input  logic                  fetch_valid,
    input  logic [5:0]            fetch_queue,
    output logic                  fetch_ready,

    output logic                  credit_valid,
    output logic [5:0]            credit_queue,

    output logic                  fill_valid,
    input  logic                  fill_ready,
    output logic [255:0]          fill_data,
    output logic [5:0]            fill_queue,
    output logic                  fill_last,

    output logic                  event_block_written,
    output logic                  event_block_read,

    output logic                  busy,
    output logic                  wake_tail,
    output logic                  wake_head,
    output logic                  wake_sched
);

    function automatic logic [17:0] step_pointer(input logic [17:0] pointer,
                                                 input logic [17:0] last);
        step_pointer = (pointer == last) ? 18'd0 : pointer + 18'd1;
    endfunction

    function automatic logic [18:0] count_flips(input logic [18:0] count,
                                                input logic down,
                                                input logic up);
        count_flips[0] = down ^ up;
        for (int i = 1; i < 19; i++) begin
            count_flips[i] = count_flips[i - 1] & (count[i - 1] ^ down);
        end
    endfunction

    // pointer rewrite
    logic [5:0]   rewrite_address;
    logic         rewrite_done;

    // pointer register files
    logic         tail_read_enable;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]  tail_read_data;
    logic [63:0]  head_read_data;
    // verilator lint_on UNUSEDSIGNAL
    logic         tail_write_enable;
    logic [5:0]   tail_write_queue;
    logic [17:0]  tail_write_pointer;
    logic         head_write_enable;
    logic [5:0]   head_write_queue;
    logic [17:0]  head_write_pointer;

    // write engine
    logic         wb_accept;
    logic         next_is_first;
    logic         beat_valid;
    logic [255:0] beat_data;
    logic [5:0]   beat_queue;
    logic         beat_last;
    logic         beat_first;
    logic         beat_advance;
    logic         beat_valid_next;
    logic [23:0]  beat_addr;
    logic         write_free;
    logic         write_load;
    logic         write_skid_valid;
    logic         write_skid_valid_next;
    logic [23:0]  write_skid_addr;
    logic [255:0] write_skid_data;
    logic         write_skid_last;
    logic         write_valid_next;
    logic         block_committed;

    // region counts
    logic [18:0]  free_blocks [NUM_QUEUES];
    logic [NUM_QUEUES-1:0] reserve_select;
    logic [NUM_QUEUES-1:0] release_select;

    // read requests
    logic         fetch_accept;
    logic         lookup_valid;
    logic [5:0]   lookup_queue;
    logic [23:0]  lookup_addr;
    logic         request_free;
    logic         request_load;
    logic         request_skid_valid;
    logic [23:0]  request_skid_addr;

    // outstanding reads
    logic [5:0]   outstanding_queue [64];
    logic [5:0]   outstanding_write_pointer;
    logic [5:0]   outstanding_read_pointer;
    logic [6:0]   outstanding_count;
    logic [5:0]   outstanding_head;
    logic         outstanding_push;
    logic         outstanding_pop;
    logic         outstanding_empty;

    // return steering
    logic         return_accept;
    logic         return_skid_valid;
    logic         return_skid_valid_next;
    logic [255:0] return_skid_data;
    logic         return_skid_last;
    logic         return_first;
    logic         fill_free;
    logic         fill_load;
    logic         fill_valid_next;
    logic         incoming_last;
    logic [5:0]   incoming_queue;
    logic         return_done;
    logic [5:0]   return_done_queue;
    logic         busy_work;
    logic         dram_rd_ready_next;

    // pointer rewrite and active size
    always_ff @(posedge clk) begin
        if (rst) begin
            rewrite_address <= 6'd0;
            rewrite_done <= 1'b0;
            init_done <= 1'b0;
            region_active_m1 <= 18'h3ffff;
        end else begin
            if (!rewrite_done) begin
                rewrite_address <= rewrite_address + 6'd1;
            end
            if (!rewrite_done && rewrite_address == 6'd63) begin
                rewrite_done <= 1'b1;
            end
            if (rewrite_done && !init_done) begin
                init_done <= 1'b1;
                region_active_m1 <= region_size_m1;
            end
        end
    end

    // register file write ports
    always_ff @(posedge clk) begin
        if (rst) begin
            tail_write_enable <= 1'b0;
            head_write_enable <= 1'b0;
        end else begin
            tail_write_enable <= ~rewrite_done | (beat_advance & beat_first);
            head_write_enable <= ~rewrite_done | lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!rewrite_done) begin
            tail_write_queue <= rewrite_address;
            tail_write_pointer <= 18'd0;
            head_write_queue <= rewrite_address;
            head_write_pointer <= 18'd0;
        end else begin
            if (beat_advance && beat_first) begin
                tail_write_queue <= beat_queue;
                tail_write_pointer <= step_pointer(tail_read_data[17:0], region_active_m1);
            end
            if (lookup_valid) begin
                head_write_queue <= lookup_queue;
                head_write_pointer <= step_pointer(head_read_data[17:0], region_active_m1);
            end
        end
    end

    pbm_regfile_64x64 u_tail_pointers (
        .clk           (clk),
        .read_enable   (tail_read_enable),
        .read_address  (wb_queue),
        .read_data     (tail_read_data),
        .write_enable  (tail_write_enable),
        .write_address (tail_write_queue),
        .write_data    ({46'd0, tail_write_pointer})
    );

    pbm_regfile_64x64 u_head_pointers (
        .clk           (clk),
        .read_enable   (fetch_accept),
        .read_address  (fetch_queue),
        .read_data     (head_read_data),
        .write_enable  (head_write_enable),
        .write_address (head_write_queue),
        .write_data    ({46'd0, head_write_pointer})
    );

    // block input stage
    // the tail pointer is read as a first beat enters the stage and holds for the whole block,
    // because the next read comes with the first beat of the next block
    assign wb_accept = wb_valid & wb_ready;
    assign tail_read_enable = wb_accept & next_is_first;
    assign beat_advance = beat_valid & ~write_skid_valid;
    assign beat_valid_next = wb_accept | (beat_valid & ~beat_advance);
    assign beat_addr = {beat_queue, tail_read_data[17:0]};

    always_ff @(posedge clk) begin
        if (rst) begin
            next_is_first <= 1'b1;
            beat_valid <= 1'b0;
            wb_ready <= 1'b0;
        end else begin
            if (wb_accept) begin
                next_is_first <= wb_last;
            end
            beat_valid <= beat_valid_next;
            wb_ready <= init_done & ~(beat_valid_next & write_skid_valid_next);
        end
    end

    // the stage loads whenever it is free, to keep wb_valid off the data enables
    always_ff @(posedge clk) begin
        if (!beat_valid || beat_advance) begin
            beat_data <= wb_data;
            beat_queue <= wb_queue;
            beat_last <= wb_last;
            beat_first <= next_is_first;
        end
    end

    // block write port
    // dram_wr_ready arrives late, so it only enables the output register and sets the valid
    // flops. the skid register loads whenever it is empty.
    assign write_free = ~dram_wr_valid | dram_wr_ready;
    assign write_load = (~dram_wr_valid & beat_advance)
                      | (dram_wr_ready & (write_skid_valid | beat_advance));
    assign write_skid_valid_next = write_skid_valid ? ~dram_wr_ready : (beat_advance & ~write_free);
    assign write_valid_next = write_skid_valid | beat_advance | (dram_wr_valid & ~dram_wr_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            dram_wr_valid <= 1'b0;
            dram_wr_addr <= 24'd0;
            dram_wr_last <= 1'b0;
            write_skid_valid <= 1'b0;
        end else begin
            dram_wr_valid <= write_valid_next;
            if (write_load) begin
                dram_wr_addr <= write_skid_valid ? write_skid_addr : beat_addr;
                dram_wr_last <= write_skid_valid ? write_skid_last : beat_last;
            end
            write_skid_valid <= write_skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (write_load) begin
            dram_wr_data <= write_skid_valid ? write_skid_data : beat_data;
        end
        if (!write_skid_valid) begin
            write_skid_addr <= beat_addr;
            write_skid_data <= beat_data;
            write_skid_last <= beat_last;
        end
    end

    // block commit
    always_ff @(posedge clk) begin
        if (rst) begin
            block_committed <= 1'b0;
            credit_queue <= 6'd0;
        end else begin
            block_committed <= dram_wr_valid & dram_wr_ready & dram_wr_last;
            if (dram_wr_valid) begin
                credit_queue <= dram_wr_addr[23:18];
            end
        end
    end

    assign wb_commit = block_committed;
    assign credit_valid = block_committed;
    assign event_block_written = block_committed;

    // region events
    // the decoded reserve needs no busy term, because the wake from the tail covers its edge
    always_ff @(posedge clk) begin
        if (rst) begin
            reserve_select <= '0;
            release_select <= '0;
        end else begin
            for (int q = 0; q < NUM_QUEUES; q++) begin
                reserve_select[q] <= reserve_valid && reserve_queue == 6'(q);
                release_select[q] <= return_done && return_done_queue == 6'(q);
            end
        end
    end

    // region counts
    // each queue counts its free blocks plus 2^18 - 1, so that bit 18 is the room flag and no
    // comparator is needed. a count moves by one at most, so bit i flips when every lower bit
    // is 0 on a reserve or 1 on a release.
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_region
        always_ff @(posedge clk) begin
            if (rst || !init_done) begin
                free_blocks[q] <= {1'b1, region_size_m1};
            end else begin
                free_blocks[q] <= free_blocks[q]
                                ^ count_flips(free_blocks[q], reserve_select[q], release_select[q]);
            end
        end

        assign room[q] = free_blocks[q][18];
    end

    // read request issue
    // the head pointer write lands two edges after its read, so a fetch is taken at most every
    // third cycle to avoid reading a pointer that is still being advanced
    assign fetch_accept = fetch_valid & fetch_ready;
    assign lookup_addr = {lookup_queue, head_read_data[17:0]};
    assign request_free = ~dram_rd_req_valid | dram_rd_req_ready;
    assign request_load = (~dram_rd_req_valid & lookup_valid)
                        | (dram_rd_req_ready & (request_skid_valid | lookup_valid));

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_valid <= 1'b0;
            fetch_ready <= 1'b0;
        end else begin
            lookup_valid <= fetch_accept;
            fetch_ready <= init_done
                         & ~fetch_accept
                         & ~lookup_valid
                         & ~request_skid_valid
                         & ~outstanding_count[6];
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_accept) begin
            lookup_queue <= fetch_queue;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            dram_rd_req_valid <= 1'b0;
            dram_rd_req_addr <= 24'd0;
            request_skid_valid <= 1'b0;
        end else begin
            dram_rd_req_valid <= request_skid_valid
                               | lookup_valid
                               | (dram_rd_req_valid & ~dram_rd_req_ready);
            if (request_load) begin
                dram_rd_req_addr <= request_skid_valid ? request_skid_addr : lookup_addr;
            end
            request_skid_valid <= request_skid_valid ? ~dram_rd_req_ready
                                                     : (lookup_valid & ~request_free);
        end
    end

    always_ff @(posedge clk) begin
        if (!request_skid_valid) begin
            request_skid_addr <= lookup_addr;
        end
    end

    // outstanding reads
    assign outstanding_push = lookup_valid;
    assign outstanding_pop = fill_load & return_first;
    assign outstanding_head = outstanding_queue[outstanding_read_pointer];
    assign outstanding_empty = outstanding_count == 7'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding_write_pointer <= 6'd0;
            outstanding_read_pointer <= 6'd0;
            outstanding_count <= 7'd0;
        end else begin
            if (outstanding_push) begin
                outstanding_write_pointer <= outstanding_write_pointer + 6'd1;
            end
            if (outstanding_pop) begin
                outstanding_read_pointer <= outstanding_read_pointer + 6'd1;
            end
            if (outstanding_push && !outstanding_pop) begin
                outstanding_count <= outstanding_count + 7'd1;
            end else if (outstanding_pop && !outstanding_push) begin
                outstanding_count <= outstanding_count - 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (outstanding_push) begin
            outstanding_queue[outstanding_write_pointer] <= lookup_queue;
        end
    end

    // read return port
    // the fill register is also the input register of the port. its data loads whenever it is
    // free, so that the late dram_rd_valid only sets valid flops and pointers.
    assign return_accept = dram_rd_valid & dram_rd_ready;
    assign fill_free = ~fill_valid | fill_ready;
    assign fill_load = fill_free & (return_skid_valid | return_accept);
    assign fill_valid_next = fill_load | (fill_valid & ~fill_ready);
    assign return_skid_valid_next = return_skid_valid ? ~fill_free : (return_accept & ~fill_free);
    assign incoming_last = return_skid_valid ? return_skid_last : dram_rd_last;
    assign incoming_queue = return_first ? outstanding_head : fill_queue;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_valid <= 1'b0;
            return_skid_valid <= 1'b0;
            return_first <= 1'b1;
            dram_rd_ready <= 1'b0;
            return_done <= 1'b0;
            event_block_read <= 1'b0;
        end else begin
            fill_valid <= fill_valid_next;
            return_skid_valid <= return_skid_valid_next;
            if (fill_load) begin
                return_first <= incoming_last;
            end
            dram_rd_ready <= dram_rd_ready_next;
            return_done <= fill_load & incoming_last;
            event_block_read <= return_done;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_free) begin
            fill_data <= return_skid_valid ? return_skid_data : dram_rd_data;
            fill_last <= incoming_last;
        end
        if (fill_free && return_first && !outstanding_empty) begin
            fill_queue <= outstanding_head;
        end
        if (!return_skid_valid) begin
            return_skid_data <= dram_rd_data;
            return_skid_last <= dram_rd_last;
        end
        return_done_queue <= incoming_queue;
    end

    // region activity
    // outstanding reads keep the region awake with dram_rd_ready high, so that a return does
    // not wait two cycles for the gate to open
    assign busy_work = ~init_done
                     | beat_valid
                     | dram_wr_valid
                     | write_skid_valid
                     | tail_write_enable
                     | block_committed
                     | lookup_valid
                     | dram_rd_req_valid
                     | request_skid_valid
                     | head_write_enable
                     | ~outstanding_empty
                     | return_skid_valid
                     | fill_valid
                     | return_done
                     | event_block_read;

    assign dram_rd_ready_next = init_done & ~return_skid_valid_next & (dram_rd_valid | busy_work);

    // the late port inputs are kept out of busy and the wake terms. the ready flop stands in for
    // its D input, whose cause is busy_work or the raw dram_rd_valid that wakes the region, and
    // each wake term is a registered superset of the pulses it covers.
    assign busy = busy_work | dram_rd_ready;
    assign wake_tail = (dram_wr_valid & dram_wr_last) | block_committed;
    assign wake_head = return_skid_valid | dram_rd_ready | fill_valid;
    assign wake_sched = (dram_wr_valid & dram_wr_last)
                      | block_committed
                      | return_done
                      | event_block_read;

endmodule
