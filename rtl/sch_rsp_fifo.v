module sch_rsp_fifo (
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        core_flush,
    input  wire        core_flush_start,
    input  wire        write_valid,
    input  wire        write_epoch,
    input  wire [31:0] write_data,
    output wire        room,
    output wire        epoch,
    input  wire        clk_pp,
    input  wire        pp_rst_n,
    input  wire        pp_hold,
    input  wire        pp_flush,
    output wire        cfg_rsp_valid,
    input  wire        cfg_rsp_ready,
    output wire [31:0] cfg_rsp_data,
    input  wire        scan_en
);

    reg        current_epoch;
    reg [2:0]  write_pointer;
    reg [2:0]  write_gray;
    wire [127:0] entries;

    wire [2:0] read_gray_seen;
    wire [2:0] read_pointer_seen;
    wire [2:0] write_pointer_next;
    wire [2:0] used;
    wire       write;
    wire [3:0] entry_clk;

    reg        valid;
    reg        full;
    reg [31:0] data;
    reg [2:0]  read_pointer;
    reg [2:0]  read_gray;

    wire [2:0] write_gray_seen;
    wire [2:0] write_pointer_seen;
    wire [2:0] read_pointer_next;
    wire       not_empty;
    wire       load;
    wire       out_clk;

    genvar i;

    // write side

    // A response whose epoch is older than the last packet-processor reset is
    // dropped here, so that the new session never sees it.
    assign write = write_valid & (write_epoch == current_epoch) & ~core_flush;
    assign write_pointer_next = write_pointer + {2'd0, write};

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            current_epoch <= 1'b0;
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else begin
            current_epoch <= current_epoch ^ core_flush_start;
            if (core_flush) begin
                write_pointer <= 3'd0;
                write_gray <= 3'd0;
            end else begin
                write_pointer <= write_pointer_next;
                write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
            end
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            sch_clock_gate u_gate (
                .clk(clk_core),
                .enable(write & (write_pointer[1:0] == i)),
                .test_enable(scan_en),
                .gated_clk(entry_clk[i])
            );

            reg [31:0] word;

            always @(posedge entry_clk[i]) begin
                word <= write_data;
            end

            assign entries[i*32 +: 32] = word;
        end
    endgenerate

    sch_sync #(.WIDTH(3)) u_read_sync (
        .clk(clk_core),
        .d(read_gray),
        .q(read_gray_seen)
    );

    assign read_pointer_seen[2] = read_gray_seen[2];
    assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
    assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];

    assign used = write_pointer - read_pointer_seen;
    assign room = ~used[2];
    assign epoch = current_epoch;

    // read side and output register

    sch_sync #(.WIDTH(3)) u_write_sync (
        .clk(clk_pp),
        .d(write_gray),
        .q(write_gray_seen)
    );

    assign write_pointer_seen[2] = write_gray_seen[2];
    assign write_pointer_seen[1] = write_pointer_seen[2] ^ write_gray_seen[1];
    assign write_pointer_seen[0] = write_pointer_seen[1] ^ write_gray_seen[0];

    assign not_empty = write_pointer_seen != read_pointer;

    // cfg_rsp_ready drives the load enable without a register, so that a word
    // is taken exactly once. The load and the read pointer follow full, a copy
    // of valid without the asynchronous reset, because a reset that falls
    // close to a clock edge must not reach a register that crosses to the
    // core. The word in the output register is lost at the reset.
    assign load = ~pp_hold & not_empty & (~full | cfg_rsp_ready);
    assign read_pointer_next = read_pointer + 3'd1;

    always @(posedge clk_pp or negedge pp_rst_n) begin
        if (!pp_rst_n) begin
            valid <= 1'b0;
        end else if (pp_flush) begin
            valid <= 1'b0;
        end else if (load) begin
            valid <= 1'b1;
        end else if (cfg_rsp_ready) begin
            valid <= 1'b0;
        end
    end

    always @(posedge clk_pp) begin
        if (pp_flush) begin
            full <= 1'b0;
        end else if (load) begin
            full <= 1'b1;
        end else if (cfg_rsp_ready) begin
            full <= 1'b0;
        end
    end

    // As on the ingress side, this pointer is cleared only by the flush, so
    // that the core never sees it step backwards.
    always @(posedge clk_pp) begin
        if (pp_flush) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (load) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    sch_clock_gate u_out_gate (
        .clk(clk_pp),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk) begin
        data <= entries[read_pointer[1:0]*32 +: 32];
    end

    assign cfg_rsp_valid = valid;
    assign cfg_rsp_data = data;

endmodule
