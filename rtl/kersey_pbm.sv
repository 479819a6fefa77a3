// The queue count comes from the design's defines (PBM_NUM_QUEUES), 40
// when none is given.
`ifndef PBM_NUM_QUEUES
`define PBM_NUM_QUEUES 40
`endif

module kersey_pbm #(
    parameter int NUM_QUEUES = `PBM_NUM_QUEUES
) (
    // clocks, resets and test
    input  logic         core_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // ingress cells, west
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic [5:0]   in_queue,
    input  logic         in_last,

    // egress cells, east
    output logic         eg_valid,
    output logic [255:0] eg_data,
    output logic [5:0]   eg_queue,
    output logic         eg_last,

    // dequeue requests and credits, east
    input  logic         dq_valid,
    output logic         dq_ready,
    input  logic [5:0]   dq_queue,
    output logic         dq_credit_valid,
    output logic [5:0]   dq_credit_queue,

    // memory controllers, south
    output logic         dram_wr_valid,
    input  logic         dram_wr_ready,
    output logic [23:0]  dram_wr_addr,
    output logic [255:0] dram_wr_data,
    output logic         dram_wr_last,
    output logic         dram_rd_req_valid,
    input  logic         dram_rd_req_ready,
    output logic [23:0]  dram_rd_req_addr,
    input  logic         dram_rd_valid,
    output logic         dram_rd_ready,
    input  logic [255:0] dram_rd_data,
    input  logic         dram_rd_last,

    // configuration, north
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         cfg_phase
);

    logic clk_tail;
    logic clk_dram;
    logic clk_head;
    logic clk_sched;
    logic cfg_clk;
    logic core_rst;
    logic core_rst_ahead;
    logic cfg_rst;
    logic slot_phase;
    logic init_done;

    logic busy_tail;
    logic busy_dram;
    logic busy_head;
    logic busy_sched;
    logic tail_wake_dram;
    logic tail_wake_sched;
    logic dram_wake_tail;
    logic dram_wake_head;
    logic dram_wake_sched;
    logic head_wake_sched;
    logic sched_wake_dram;
    logic sched_wake_head;
    logic cfg_wake_sched;

    logic [NUM_QUEUES-1:0] queue_enable;
    logic [NUM_QUEUES-1:0] room;
    logic [NUM_QUEUES-1:0] cell_ready;
    logic [17:0]  region_size_m1;
    logic [17:0]  region_active_m1;

    logic         reserve_valid;
    logic [5:0]   reserve_queue;
    logic         wb_valid;
    logic         wb_ready;
    logic [255:0] wb_data;
    logic [5:0]   wb_queue;
    logic         wb_last;
    logic         wb_commit;

    logic         credit_valid;
    logic [5:0]   credit_queue;
    logic         fetch_valid;
    logic [5:0]   fetch_queue;
    logic         fetch_ready;
    logic         pick_valid;
    logic         leave_valid;
    logic [5:0]   leave_queue;
    logic         head_room;

    logic         fill_valid;
    logic         fill_ready;
    logic [255:0] fill_data;
    logic [5:0]   fill_queue;
    logic         fill_last;

    logic         event_cell_in;
    logic         event_cell_out;
    logic         event_cell_dropped;
    logic         event_protocol_error;
    logic         event_block_written;
    logic         event_block_read;

    logic         counter_write_valid;
    logic [2:0]   counter_write_index;
    logic [31:0]  counter_write_data;
    logic [2:0]   counter_read_index;
    logic [31:0]  counter_read_data;

    // scan chains are stitched in the layout
    assign scan_out = 8'b0;

    pbm_clocking u_clocking (
        .core_clk       (core_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .init_done      (init_done),
        .busy_tail      (busy_tail),
        .busy_dram      (busy_dram),
        .busy_head      (busy_head),
        .busy_sched     (busy_sched),
        .wake_tail      (dram_wake_tail | in_valid),
        .wake_dram      (tail_wake_dram | sched_wake_dram | dram_rd_valid),
        .wake_head      (dram_wake_head | sched_wake_head),
        .wake_sched     (tail_wake_sched | dram_wake_sched | head_wake_sched | cfg_wake_sched | dq_valid),
        .clk_tail       (clk_tail),
        .clk_dram       (clk_dram),
        .clk_head       (clk_head),
        .clk_sched      (clk_sched),
        .cfg_clk        (cfg_clk),
        .core_rst_ahead (core_rst_ahead),
        .core_rst       (core_rst),
        .cfg_rst        (cfg_rst),
        .slot_phase     (slot_phase),
        .cfg_phase      (cfg_phase)
    );

    pbm_tail #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_tail (
        .clk                  (clk_tail),
        .rst                  (core_rst),
        .slot_phase           (slot_phase),
        .init_done            (init_done),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_data              (in_data),
        .in_queue             (in_queue),
        .in_last              (in_last),
        .queue_enable         (queue_enable),
        .room                 (room),
        .reserve_valid        (reserve_valid),
        .reserve_queue        (reserve_queue),
        .wb_valid             (wb_valid),
        .wb_ready             (wb_ready),
        .wb_data              (wb_data),
        .wb_queue             (wb_queue),
        .wb_last              (wb_last),
        .wb_commit            (wb_commit),
        .event_cell_in        (event_cell_in),
        .event_cell_dropped   (event_cell_dropped),
        .event_protocol_error (event_protocol_error),
        .busy                 (busy_tail),
        .wake_dram            (tail_wake_dram),
        .wake_sched           (tail_wake_sched)
    );

    pbm_dram #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_dram (
        .clk                 (clk_dram),
        .rst                 (core_rst),
        .init_done           (init_done),
        .wb_valid            (wb_valid),
        .wb_ready            (wb_ready),
        .wb_data             (wb_data),
        .wb_queue            (wb_queue),
        .wb_last             (wb_last),
        .wb_commit           (wb_commit),
        .reserve_valid       (reserve_valid),
        .reserve_queue       (reserve_queue),
        .room                (room),
        .region_size_m1      (region_size_m1),
        .region_active_m1    (region_active_m1),
        .dram_wr_valid       (dram_wr_valid),
        .dram_wr_ready       (dram_wr_ready),
        .dram_wr_addr        (dram_wr_addr),
        .dram_wr_data        (dram_wr_data),
        .dram_wr_last        (dram_wr_last),
        .dram_rd_req_valid   (dram_rd_req_valid),
        .dram_rd_req_ready   (dram_rd_req_ready),
        .dram_rd_req_addr    (dram_rd_req_addr),
        .dram_rd_valid       (dram_rd_valid),
        .dram_rd_ready       (dram_rd_ready),
        .dram_rd_data        (dram_rd_data),
        .dram_rd_last        (dram_rd_last),
        .fetch_valid         (fetch_valid),
        .fetch_queue         (fetch_queue),
        .fetch_ready         (fetch_ready),
        .credit_valid        (credit_valid),
        .credit_queue        (credit_queue),
        .fill_valid          (fill_valid),
        .fill_ready          (fill_ready),
        .fill_data           (fill_data),
        .fill_queue          (fill_queue),
        .fill_last           (fill_last),
        .event_block_written (event_block_written),
        .event_block_read    (event_block_read),
        .busy                (busy_dram),
        .wake_tail           (dram_wake_tail),
        .wake_head           (dram_wake_head),
        .wake_sched          (dram_wake_sched)
    );

    pbm_head #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_head (
        .clk            (clk_head),
        .rst            (core_rst),
        .slot_phase     (slot_phase),
        .fill_valid     (fill_valid),
        .fill_ready     (fill_ready),
        .fill_data      (fill_data),
        .fill_queue     (fill_queue),
        .fill_last      (fill_last),
        .pick_valid     (pick_valid),
        .leave_valid    (leave_valid),
        .leave_queue    (leave_queue),
        .head_room      (head_room),
        .cell_ready     (cell_ready),
        .eg_valid       (eg_valid),
        .eg_data        (eg_data),
        .eg_queue       (eg_queue),
        .eg_last        (eg_last),
        .event_cell_out (event_cell_out),
        .busy           (busy_head),
        .wake_sched     (head_wake_sched)
    );

    pbm_sched #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_sched (
        .clk                  (clk_sched),
        .rst                  (core_rst),
        .slot_phase           (slot_phase),
        .init_done            (init_done),
        .cfg_phase            (cfg_phase),
        .dq_valid             (dq_valid),
        .dq_ready             (dq_ready),
        .dq_queue             (dq_queue),
        .dq_credit_valid      (dq_credit_valid),
        .dq_credit_queue      (dq_credit_queue),
        .credit_valid         (credit_valid),
        .credit_queue         (credit_queue),
        .fetch_valid          (fetch_valid),
        .fetch_queue          (fetch_queue),
        .fetch_ready          (fetch_ready),
        .pick_valid           (pick_valid),
        .leave_valid          (leave_valid),
        .leave_queue          (leave_queue),
        .head_room            (head_room),
        .cell_ready           (cell_ready),
        .event_cell_in        (event_cell_in),
        .event_cell_out       (event_cell_out),
        .event_cell_dropped   (event_cell_dropped),
        .event_protocol_error (event_protocol_error),
        .event_block_written  (event_block_written),
        .event_block_read     (event_block_read),
        .counter_write_valid  (counter_write_valid),
        .counter_write_index  (counter_write_index),
        .counter_write_data   (counter_write_data),
        .counter_read_index   (counter_read_index),
        .counter_read_data    (counter_read_data),
        .busy                 (busy_sched),
        .wake_dram            (sched_wake_dram),
        .wake_head            (sched_wake_head)
    );

    pbm_cfg #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_cfg (
        .clk                 (cfg_clk),
        .rst                 (cfg_rst),
        .core_rst            (core_rst_ahead),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_awaddr          (axi_awaddr),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_bresp           (axi_bresp),
        .axi_arvalid         (axi_arvalid),
        .axi_arready         (axi_arready),
        .axi_araddr          (axi_araddr),
        .axi_rvalid          (axi_rvalid),
        .axi_rready          (axi_rready),
        .axi_rdata           (axi_rdata),
        .axi_rresp           (axi_rresp),
        .queue_enable        (queue_enable),
        .region_size_m1      (region_size_m1),
        .region_active_m1    (region_active_m1),
        .counter_write_valid (counter_write_valid),
        .counter_write_index (counter_write_index),
        .counter_write_data  (counter_write_data),
        .counter_read_index  (counter_read_index),
        .counter_read_data   (counter_read_data),
        .wake_sched          (cfg_wake_sched)
    );

endmodule
