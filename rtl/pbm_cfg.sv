module pbm_cfg #(
    parameter int NUM_QUEUES = 64
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  core_rst,

    input  logic                  axi_awvalid,
    output logic                  axi_awready,
    input  logic [11:0]           axi_awaddr,
    input  logic                  axi_wvalid,
    output logic                  axi_wready,
    input  logic [31:0]           axi_wdata,
    input  logic [3:0]            axi_wstrb,
    output logic                  axi_bvalid,
    input  logic                  axi_bready,
    output logic [1:0]            axi_bresp,
    input  logic                  axi_arvalid,
    output logic                  axi_arready,
    input  logic [11:0]           axi_araddr,
    output logic                  axi_rvalid,
    input  logic                  axi_rready,
    output logic [31:0]           axi_rdata,
    output logic [1:0]            axi_rresp,

    output logic [NUM_QUEUES-1:0] queue_enable,
    output logic [17:0]           region_size_m1,
    input  logic [17:0]           region_active_m1,

    output logic                  counter_write_valid,
    output logic [2:0]            counter_write_index,
    output logic [31:0]           counter_write_data,
    output logic [2:0]            counter_read_index,
    input  logic [31:0]           counter_read_data,

    output logic                  wake_sched
);

    localparam logic [11:0] ADDRESS_INFO = 12'h000;
    localparam logic [11:0] ADDRESS_ENABLE_0 = 12'h010;
    localparam logic [11:0] ADDRESS_ENABLE_1 = 12'h014;
    localparam logic [11:0] ADDRESS_REGION_SIZE = 12'h020;
    localparam logic [11:0] ADDRESS_REGION_ACTIVE = 12'h024;
    localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;

    // write channels
    logic                  address_take;
    logic                  data_take;
    logic                  address_full;
    logic                  data_full;
    logic [9:0]            write_word;
    logic [31:0]           write_data;
    logic [3:0]            write_strobe;
    logic                  write_go;
    logic                  write_counter;
    logic                  counter_write_next;
    logic [63:0]           enable_word;
    logic [NUM_QUEUES-1:0] enable_next;
    logic [17:0]           region_next;

    // read channels
    logic                  read_take;
    logic                  read_full;
    logic [9:0]            read_word;
    logic [31:0]           read_value;

    assign axi_bresp = 2'b00;
    assign axi_rresp = 2'b00;

    // write handshakes
    // Address and data are taken in either order. Each ready output falls at its own handshake
    // and stays low until the response has been taken, so one write is in flight at a time.
    // The counters and REGION_ACTIVE are core logic, which takes its reset one root_clk edge
    // after core_rst reaches this unit. Every ready output, the read side's included, is low
    // from the first cfg_clk edge at which core_rst is high until the first edge at which it is
    // low again, so no access is taken while the core logic is in reset.
    assign address_take = axi_awvalid & axi_awready;
    assign data_take = axi_wvalid & axi_wready;
    assign write_go = address_full & data_full;

    always_ff @(posedge clk) begin
        if (rst) begin
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_bvalid <= 1'b0;
            address_full <= 1'b0;
            data_full <= 1'b0;
        end else begin
            axi_awready <= ~(core_rst | address_take | address_full | axi_bvalid);
            axi_wready <= ~(core_rst | data_take | data_full | axi_bvalid);
            axi_bvalid <= write_go | (axi_bvalid & ~axi_bready);
            address_full <= address_take | (address_full & ~write_go);
            data_full <= data_take | (data_full & ~write_go);
        end
    end

    always_ff @(posedge clk) begin
        if (address_take) begin
            write_word <= axi_awaddr[11:2];
        end
        if (data_take) begin
            write_data <= axi_wdata;
            write_strobe <= axi_wstrb;
        end
    end

    // register writes
    assign enable_word = 64'(queue_enable);

    always_comb begin
        for (int b = 0; b < NUM_QUEUES; b++) begin
            if (b < 32) begin
                enable_next[b] = write_word == ADDRESS_ENABLE_0[11:2] && write_strobe[b / 8]
                               ? write_data[b] : queue_enable[b];
            end else begin
                enable_next[b] = write_word == ADDRESS_ENABLE_1[11:2] && write_strobe[(b - 32) / 8]
                               ? write_data[b - 32] : queue_enable[b];
            end
        end
        for (int b = 0; b < 18; b++) begin
            region_next[b] = write_strobe[b / 8] ? write_data[b] : region_size_m1[b];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_enable <= '0;
            region_size_m1 <= 18'h3FFFF;
        end else if (write_go) begin
            queue_enable <= enable_next;
            if (write_word == ADDRESS_REGION_SIZE[11:2]) begin
                region_size_m1 <= region_next;
            end
        end
    end

    // counter writes
    // The core counters take whole words only, so a counter write with any strobe low is
    // ignored rather than half applied. The request is held for one cfg_clk cycle.
    assign write_counter = write_word[9:3] == ADDRESS_COUNTERS[11:5];
    assign counter_write_next = write_go & write_counter & (&write_strobe);

    always_ff @(posedge clk) begin
        if (rst) begin
            counter_write_valid <= 1'b0;
            counter_write_index <= 3'd0;
            counter_write_data <= 32'd0;
        end else begin
            counter_write_valid <= counter_write_next;
            if (counter_write_next) begin
                counter_write_index <= write_word[2:0];
                counter_write_data <= write_data;
            end
        end
    end

    assign wake_sched = counter_write_next | counter_write_valid;

    // read handshakes
    // The counter index is set at the address handshake, and the combinational counter
    // multiplexer in the core is sampled one cfg_clk cycle later.
    assign read_take = axi_arvalid & axi_arready;

    always_ff @(posedge clk) begin
        if (rst) begin
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
            read_full <= 1'b0;
            read_word <= 10'd0;
            counter_read_index <= 3'd0;
        end else begin
            axi_arready <= ~(core_rst | read_take | read_full | axi_rvalid);
            axi_rvalid <= read_full | (axi_rvalid & ~axi_rready);
            read_full <= read_take;
            if (read_take) begin
                read_word <= axi_araddr[11:2];
                counter_read_index <= axi_araddr[4:2];
            end
        end
    end

    // read data
    always_comb begin
        read_value = 32'd0;
        case (read_word)
            ADDRESS_INFO[11:2]: read_value = 32'(NUM_QUEUES);
            ADDRESS_ENABLE_0[11:2]: read_value = enable_word[31:0];
            ADDRESS_ENABLE_1[11:2]: read_value = enable_word[63:32];
            ADDRESS_REGION_SIZE[11:2]: read_value = 32'(region_size_m1);
            ADDRESS_REGION_ACTIVE[11:2]: read_value = 32'(region_active_m1);
            default: read_value = 32'd0;
        endcase
        if (read_word[9:3] == ADDRESS_COUNTERS[11:5]) begin
            read_value = counter_read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            axi_rdata <= 32'd0;
        end else if (read_full) begin
            axi_rdata <= read_value;
        end
    end

endmodule
