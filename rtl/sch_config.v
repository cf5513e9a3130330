module sch_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [15:0]  cfg_address,
    input  wire [31:0]  cfg_wdata,
    input  wire         flow_read_valid,
    input  wire [31:0]  flow_read_data,
    input  wire [31:0]  drop_count,
    input  wire [31:0]  time_now,
    input  wire         clear_done,
    input  wire         admit_packet,
    input  wire [1:0]   admit_port,
    input  wire [3:0]   taken,
    input  wire         epoch,
    output wire         rsp_write,
    output wire         rsp_epoch,
    output wire [31:0]  rsp_data,
    output wire [3:0]   port_req_valid,
    output wire         port_write,
    output wire [7:0]   port_address,
    output wire [31:0]  port_wdata,
    input  wire [3:0]   port_rsp_valid,
    input  wire [127:0] port_rsp_data,
    output wire [3:0]   frame_shift
);

    localparam [15:0] ADDRESS_FRAME_SHIFT  = 16'h0400;
    localparam [15:0] ADDRESS_DROP_COUNT   = 16'h0401;
    localparam [15:0] ADDRESS_REFUSE_COUNT = 16'h0402;
    localparam [15:0] ADDRESS_TIME_NOW     = 16'h0403;
    localparam [15:0] ADDRESS_STATUS       = 16'h0404;

    reg [3:0]  shift;
    reg [3:0]  shift_out;
    reg [31:0] refuses;
    reg [39:0] held;
    reg        read_epoch;
    reg        local_valid;
    reg [31:0] local_data;
    reg [3:0]  request_valid;
    reg        request_write;
    reg [7:0]  request_address;
    reg [31:0] request_wdata;
    reg [3:0]  spine_valid;
    reg        spine_write;
    reg [7:0]  spine_address;
    reg [31:0] spine_wdata;
    reg        return_valid;
    reg [31:0] return_data;

    wire        flow_address;
    wire        port_range;
    wire [7:0]  register;
    wire        port_writable;
    wire        port_readable;
    wire        shift_legal;
    wire [3:0]  empty;
    wire        shift_accept;
    wire        port_request;
    wire        refuse;
    wire        local_read;
    reg  [31:0] local_value;
    wire [31:0] port_merged;

    genvar p;

    // address decode

    assign flow_address = cfg_address[15:10] == 6'd0;
    assign port_range = cfg_address[15:10] == 6'd2;
    assign register = cfg_address[7:0];
    assign port_writable = (register >= 8'h03) & (register <= 8'h09);
    assign port_readable = register <= 8'h0B;

    assign shift_legal = (cfg_wdata >= 32'd9) & (cfg_wdata <= 32'd14);
    assign shift_accept = cfg_valid & cfg_write & (cfg_address == ADDRESS_FRAME_SHIFT) & shift_legal & (&empty);

    assign port_request = cfg_valid & port_range & (cfg_write ? port_writable : port_readable);

    assign refuse = cfg_valid & ~flow_address & ~port_request & ~shift_accept
                  & (cfg_write | (cfg_address < ADDRESS_FRAME_SHIFT) | (cfg_address > ADDRESS_STATUS));

    assign local_read = cfg_valid & ~cfg_write & ~flow_address & ~port_request;

    // descriptors held per port, admission to the pins

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_held
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held[p*10 +: 10] <= 10'd0;
                end else begin
                    held[p*10 +: 10] <= held[p*10 +: 10] + {9'd0, admit_packet & (admit_port == p)} - {9'd0, taken[p]};
                end
            end

            assign empty[p] = held[p*10 +: 10] == 10'd0;
        end
    endgenerate

    // top registers

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 4'd12;
            shift_out <= 4'd12;
            refuses <= 32'd0;
        end else begin
            if (shift_accept) begin
                shift <= cfg_wdata[3:0];
            end
            shift_out <= shift;
            if (refuse) begin
                refuses <= refuses + 32'd1;
            end
        end
    end

    assign frame_shift = shift_out;

    always @(*) begin
        case (cfg_address)
            ADDRESS_FRAME_SHIFT:  local_value = {28'd0, shift};
            ADDRESS_DROP_COUNT:   local_value = drop_count;
            ADDRESS_REFUSE_COUNT: local_value = refuses;
            ADDRESS_TIME_NOW:     local_value = time_now;
            ADDRESS_STATUS:       local_value = {27'd0, clear_done, empty};
            default:              local_value = 32'd0;
        endcase
    end

    // read responses in stream order

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_epoch <= 1'b0;
            local_valid <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            if (cfg_valid & ~cfg_write) begin
                read_epoch <= epoch;
            end
            local_valid <= local_read;
            return_valid <= |port_rsp_valid;
        end
    end

    always @(posedge clk) begin
        local_data <= local_value;
        return_data <= port_merged;
    end

    assign port_merged = (port_rsp_data[31:0] & {32{port_rsp_valid[0]}})
                       | (port_rsp_data[63:32] & {32{port_rsp_valid[1]}})
                       | (port_rsp_data[95:64] & {32{port_rsp_valid[2]}})
                       | (port_rsp_data[127:96] & {32{port_rsp_valid[3]}});

    // Only one read is in flight at a time, so the three sources never meet.
    assign rsp_write = local_valid | flow_read_valid | return_valid;
    assign rsp_epoch = read_epoch;
    assign rsp_data = ({32{local_valid}} & local_data)
                    | ({32{flow_read_valid}} & flow_read_data)
                    | ({32{return_valid}} & return_data);

    // partition requests, two stages along the spine

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 4'd0;
            spine_valid <= 4'd0;
        end else begin
            request_valid <= {4{port_request}} & (4'd1 << cfg_address[9:8]);
            spine_valid <= request_valid;
        end
    end

    always @(posedge clk) begin
        request_write <= cfg_write;
        request_address <= register;
        request_wdata <= cfg_wdata;
        spine_write <= request_write;
        spine_address <= request_address;
        spine_wdata <= request_wdata;
    end

    assign port_req_valid = spine_valid;
    assign port_write = spine_write;
    assign port_address = spine_address;
    assign port_wdata = spine_wdata;

endmodule
