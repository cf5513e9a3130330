module sch_ingress_fifo (
    input  wire        clk_pp,
    input  wire        pp_rst_n,
    input  wire        pp_flush,
    input  wire        pp_open,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [79:0] in_data,
    output wire        pp_idle,
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        core_flush,
    output wire        head_valid,
    output wire [79:0] head_data,
    input  wire        head_take,
    input  wire        scan_en
);

    reg        ready;
    reg        pin_valid;
    reg [79:0] pin_data;
    reg        written;
    reg [4:0]  write_pointer;
    reg [4:0]  write_gray;
    wire [1279:0] entries;

    wire [4:0] read_gray_seen;
    wire [4:0] read_pointer_seen;
    wire [4:0] write_pointer_next;
    wire [4:0] write_slot;
    wire [4:0] used_next;
    wire       accept;
    wire [15:0] entry_clk;

    reg        valid;
    reg [79:0] data;
    reg [4:0]  read_pointer;
    reg [4:0]  read_gray;

    wire [4:0] write_gray_seen;
    wire [4:0] write_pointer_seen;
    wire       not_empty;
    wire       load;
    wire       head_clk;

    genvar i;

    // pin registers

    assign accept = in_valid & ready;

    always @(posedge clk_pp) begin
        pin_valid <= accept;
        pin_data <= in_data;
    end

    // write side

    // The write pointer is cleared only while the core half is flushed, never by
    // the asynchronous reset, so that the core never sees it step backwards
    // while it is still reading. No register with an asynchronous reset feeds
    // it or the entries. The pin word is written to its entry a cycle before it
    // is published, and the reset is sampled once, into written, so that a word
    // is either lost at the reset or published whole.
    always @(posedge clk_pp) begin
        written <= pin_valid & pp_rst_n & ~pp_flush;
    end

    assign write_pointer_next = write_pointer + {4'd0, written};
    assign write_slot = write_pointer_next;

    always @(posedge clk_pp) begin
        if (pp_flush) begin
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
        end else if (written) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_entry
            sch_clock_gate u_gate (
                .clk(clk_pp),
                .enable(pin_valid & (write_slot[3:0] == i)),
                .test_enable(scan_en),
                .gated_clk(entry_clk[i])
            );

            reg [79:0] word;

            always @(posedge entry_clk[i]) begin
                word <= pin_data;
            end

            assign entries[i*80 +: 80] = word;
        end
    endgenerate

    sch_sync #(.WIDTH(5)) u_read_sync (
        .clk(clk_pp),
        .d(read_gray),
        .q(read_gray_seen)
    );

    assign read_pointer_seen[4] = read_gray_seen[4];
    assign read_pointer_seen[3] = read_pointer_seen[4] ^ read_gray_seen[3];
    assign read_pointer_seen[2] = read_pointer_seen[3] ^ read_gray_seen[2];
    assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
    assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];

    // room for one more word counting the words on their way in
    assign used_next = write_pointer_next - read_pointer_seen + {4'd0, pin_valid} + {4'd0, accept};

    always @(posedge clk_pp or negedge pp_rst_n) begin
        if (!pp_rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= pp_open & ~used_next[4];
        end
    end

    assign in_ready = ready;
    assign pp_idle = ~ready & ~pin_valid & ~written;

    // read side

    sch_sync #(.WIDTH(5)) u_write_sync (
        .clk(clk_core),
        .d(write_gray),
        .q(write_gray_seen)
    );

    assign write_pointer_seen[4] = write_gray_seen[4];
    assign write_pointer_seen[3] = write_pointer_seen[4] ^ write_gray_seen[3];
    assign write_pointer_seen[2] = write_pointer_seen[3] ^ write_gray_seen[2];
    assign write_pointer_seen[1] = write_pointer_seen[2] ^ write_gray_seen[1];
    assign write_pointer_seen[0] = write_pointer_seen[1] ^ write_gray_seen[0];

    assign not_empty = write_pointer_seen != read_pointer;
    assign load = ~core_flush & not_empty & (~valid | head_take);

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            valid <= 1'b0;
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
        end else if (core_flush) begin
            valid <= 1'b0;
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
        end else begin
            if (load) begin
                valid <= 1'b1;
                read_pointer <= read_pointer + 5'd1;
                read_gray <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
            end else if (head_take) begin
                valid <= 1'b0;
            end
        end
    end

    sch_clock_gate u_head_gate (
        .clk(clk_core),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        data <= entries[read_pointer[3:0]*80 +: 80];
    end

    assign head_valid = valid;
    assign head_data = data;

endmodule
