module sch_port_cfg #(
    parameter FRAMES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        cfg_req_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_rsp_valid,
    output reg  [31:0] cfg_rdata,
    input  wire [3:0]  cfg_frame_shift,
    output reg  [3:0]  frame_shift,
    input  wire [9:0]  occupancy,
    input  wire [8:0]  heap_count,
    input  wire [31:0] current_frame,
    input  wire [31:0] walk_frame,
    input  wire        push_event,
    input  wire        pop_event,
    input  wire        heap_op_event,
    input  wire        drain_event,
    input  wire        drain_cycle_event,
    input  wire        late_event,
    input  wire        beyond_event
);

    localparam [7:0] OCCUPANCY     = 8'h00;
    localparam [7:0] HEAP_COUNT    = 8'h01;
    localparam [7:0] CURRENT_FRAME = 8'h02;
    localparam [7:0] PUSH_COUNT    = 8'h03;
    localparam [7:0] POP_COUNT     = 8'h04;
    localparam [7:0] HEAP_OPS      = 8'h05;
    localparam [7:0] DRAIN_COUNT   = 8'h06;
    localparam [7:0] DRAIN_CYCLES  = 8'h07;
    localparam [7:0] LATE_COUNT    = 8'h08;
    localparam [7:0] BEYOND_COUNT  = 8'h09;
    localparam [7:0] FRAME_COUNT   = 8'h0a;
    localparam [7:0] WALK_FRAME    = 8'h0b;

    // pin registers
    reg        request;
    reg        write;
    reg [7:0]  address;
    reg [31:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            frame_shift <= 4'd12;
        end else begin
            request <= cfg_req_valid;
            frame_shift <= cfg_frame_shift;
        end
    end

    always @(posedge clk) begin
        write <= cfg_write;
        address <= cfg_addr;
        write_data <= cfg_wdata;
    end

    // events are registered once before they count
    reg [6:0] events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            events <= 7'd0;
        else
            events <= {beyond_event, late_event, drain_cycle_event, drain_event, heap_op_event, pop_event, push_event};
    end

    // counters
    wire [6:0]  counter_write;
    wire [7*32-1:0] counter_flat;
    genvar      counter;

    generate
        for (counter = 0; counter < 7; counter = counter + 1) begin : counters
            reg  [31:0] value;
            wire        gated_clk;

            assign counter_write[counter] = request & write & (address == PUSH_COUNT + counter);

            // open in reset, so that simulation clears the counter also when
            // rst_n powers up low and never falls
            sch_clock_gate gate (
                .clk(clk),
                .enable(counter_write[counter] | events[counter] | ~rst_n),
                .test_enable(test_enable),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 32'd0;
                else if (counter_write[counter])
                    value <= write_data;
                else
                    value <= value + 32'd1;
            end

            assign counter_flat[counter*32 +: 32] = value;
        end
    endgenerate

    // read response two cycles after the request
    reg [31:0] read_value;

    always @(*) begin
        case (address)
            OCCUPANCY:     read_value = {22'd0, occupancy};
            HEAP_COUNT:    read_value = {23'd0, heap_count};
            CURRENT_FRAME: read_value = current_frame;
            PUSH_COUNT:    read_value = counter_flat[0*32 +: 32];
            POP_COUNT:     read_value = counter_flat[1*32 +: 32];
            HEAP_OPS:      read_value = counter_flat[2*32 +: 32];
            DRAIN_COUNT:   read_value = counter_flat[3*32 +: 32];
            DRAIN_CYCLES:  read_value = counter_flat[4*32 +: 32];
            LATE_COUNT:    read_value = counter_flat[5*32 +: 32];
            BEYOND_COUNT:  read_value = counter_flat[6*32 +: 32];
            FRAME_COUNT:   read_value = FRAMES;
            WALK_FRAME:    read_value = walk_frame;
            default:       read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_rsp_valid <= 1'b0;
        else
            cfg_rsp_valid <= request & ~write;
    end

    always @(posedge clk) begin
        if (request & ~write)
            cfg_rdata <= read_value;
    end

endmodule
