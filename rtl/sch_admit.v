module sch_admit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear_done,
    input  wire [31:0] time_now,
    input  wire        head_valid,
    input  wire [79:0] head_data,
    output wire        head_take,
    input  wire [3:0]  credit_return,
    input  wire        rsp_room,
    input  wire        rsp_done,
    output wire        op_valid,
    output wire [1:0]  op_kind,
    output wire [8:0]  op_flow,
    output wire [1:0]  op_port,
    output wire [13:0] op_length,
    output wire [39:0] op_payload,
    output wire        op_word,
    output wire        read_enable,
    output wire        word0_write,
    output wire [8:0]  word0_flow,
    output wire [31:0] word0_data,
    output wire        cfg_valid,
    output wire        cfg_write,
    output wire [15:0] cfg_address,
    output wire [31:0] cfg_wdata,
    output wire [31:0] drop_count
);

    localparam KIND_PACKET = 2'd0;
    localparam KIND_WRITE  = 2'd1;
    localparam KIND_READ   = 2'd2;

    localparam OP_PACKET = 2'd0;
    localparam OP_SCRUB  = 2'd1;
    localparam OP_WRITE  = 2'd2;
    localparam OP_READ   = 2'd3;

    reg [15:0] credit;
    reg        read_pending;
    reg        scrub_due;
    reg [8:0]  scrub_flow;
    reg [31:0] drops;

    wire [1:0]  kind;
    wire        is_packet;
    wire        is_write;
    wire        is_read;
    wire        bad;
    wire [1:0]  port;
    wire [15:0] address;
    wire        flow_address;
    wire        bubble;
    wire        open;
    wire        credit_free;
    wire        take;
    wire        packet_taken;
    wire        read_taken;

    genvar p;

    // decode

    assign kind = head_data[79:78];
    assign is_packet = kind == KIND_PACKET;
    assign is_write = kind == KIND_WRITE;
    assign is_read = kind == KIND_READ;
    assign port = head_data[68:67];
    assign address = head_data[77:62];
    assign flow_address = address[15:10] == 6'd0;

    assign bad = (&kind)
               | (is_packet & (|head_data[52:40]))
               | (is_write & (|head_data[29:0]))
               | (is_read & (|head_data[61:0]));

    // admission

    // A scrub bubble takes the slot of the head word for one cycle.
    assign bubble = scrub_due & clear_done;
    assign open = head_valid & ~bubble & ~read_pending & clear_done;
    assign credit_free = credit[port*4 +: 4] != 4'd0;

    assign take = open & (bad | (is_packet & credit_free) | is_write | (is_read & rsp_room));
    assign head_take = take;

    assign packet_taken = take & ~bad & is_packet;
    assign read_taken = take & ~bad & is_read;

    // stamping pipeline and flow table

    assign op_valid = bubble | packet_taken | (take & ~bad & flow_address & ((is_write & address[0]) | is_read));
    assign op_kind = bubble ? OP_SCRUB : (is_packet ? OP_PACKET : (is_write ? OP_WRITE : OP_READ));
    assign op_flow = bubble ? scrub_flow : (is_packet ? head_data[77:69] : address[9:1]);
    assign op_port = port;
    assign op_length = head_data[66:53];
    assign op_payload = is_packet ? head_data[39:0] : {8'd0, head_data[61:30]};
    assign op_word = address[0];

    assign read_enable = bubble | (open & ~bad & (is_packet | (is_read & flow_address)));

    assign word0_write = take & ~bad & is_write & flow_address & ~address[0];
    assign word0_flow = address[9:1];
    assign word0_data = head_data[61:30];

    assign cfg_valid = take & ~bad & (is_write | is_read);
    assign cfg_write = is_write;
    assign cfg_address = address;
    assign cfg_wdata = head_data[61:30];

    // credits per port

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_credit
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    credit[p*4 +: 4] <= 4'd8;
                end else begin
                    credit[p*4 +: 4] <= credit[p*4 +: 4] + {3'd0, credit_return[p]} - {3'd0, packet_taken & (port == p)};
                end
            end
        end
    endgenerate

    // reads in flight and scrub timer

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            scrub_due <= 1'b0;
            scrub_flow <= 9'd0;
            drops <= 32'd0;
        end else begin
            if (read_taken) begin
                read_pending <= 1'b1;
            end else if (rsp_done) begin
                read_pending <= 1'b0;
            end

            if (bubble) begin
                scrub_due <= 1'b0;
                scrub_flow <= scrub_flow + 9'd1;
            end else if (&time_now[15:0]) begin
                scrub_due <= 1'b1;
            end

            if (take & bad) begin
                drops <= drops + 32'd1;
            end
        end
    end

    assign drop_count = drops;

endmodule
