module sch_stamp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        op_valid,
    input  wire [1:0]  op_kind,
    input  wire [8:0]  op_flow,
    input  wire [1:0]  op_port,
    input  wire [13:0] op_length,
    input  wire [39:0] op_payload,
    input  wire        op_word,
    input  wire [31:0] time_now,
    input  wire [31:0] word0,
    input  wire [31:0] word1,
    output wire [8:0]  s3_flow,
    output wire        s5_write,
    output wire [8:0]  s5_flow,
    output wire [31:0] s5_data,
    output wire        dispatch_valid,
    output wire [1:0]  dispatch_port,
    output wire [31:0] dispatch_deadline,
    output wire [39:0] dispatch_data,
    output wire        read_valid,
    output wire [31:0] read_data
);

    localparam OP_PACKET = 2'd0;
    localparam OP_SCRUB  = 2'd1;
    localparam OP_WRITE  = 2'd2;
    localparam OP_READ   = 2'd3;

    localparam [31:0] HORIZON = 32'h4000_0000;

    reg        valid1;
    reg        valid2;
    reg        valid3;
    reg        valid4;
    reg        valid5;

    reg [1:0]  kind1;
    reg [1:0]  kind2;
    reg [1:0]  kind3;
    reg [1:0]  kind4;
    reg [1:0]  kind5;

    reg [8:0]  flow1;
    reg [8:0]  flow2;
    reg [8:0]  flow3;
    reg [8:0]  flow4;
    reg [8:0]  flow5;

    reg [1:0]  port1;
    reg [1:0]  port2;
    reg [1:0]  port3;
    reg [1:0]  port4;
    reg [1:0]  port5;

    reg [39:0] payload1;
    reg [39:0] payload2;
    reg [39:0] payload3;
    reg [39:0] payload4;
    reg [39:0] payload5;

    reg [31:0] arrival1;
    reg [31:0] arrival2;
    reg [31:0] arrival3;
    reg [27:0] arrival4;

    reg        select1;
    reg        select2;
    reg        select3;
    reg        select4;

    reg [13:0] length1;
    reg [13:0] length2;

    reg [31:0] word0_3;
    reg [31:0] word0_4;
    reg [23:0] product_low;
    reg [23:0] product_high;
    reg [25:0] cost;
    reg [31:0] cost_after;
    reg [31:0] cost_limit;
    reg [31:0] scrub_limit;
    reg [31:0] finish_fresh;
    reg [31:0] base4;
    reg        loop_hit;

    reg [31:0] result;
    reg [26:0] delta5;
    reg [31:0] base5;

    wire        producer4;
    wire        producer5;
    wire [33:0] product;
    wire [31:0] a3;
    wire [31:0] last_finish;
    wire [31:0] a;
    wire [31:0] cost_wide;
    wire [31:0] start_less;
    wire        use_last;
    wire [31:0] sum_last;
    wire [31:0] delta_last;
    wire [31:0] over_limit;
    wire        clamp;
    wire [31:0] finish;
    wire [31:0] delta;
    wire [31:0] behind;
    wire [31:0] behind_limit;
    wire        stale;
    wire [31:0] scrubbed;

    // valid and kind

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            loop_hit <= 1'b0;
        end else begin
            valid1 <= op_valid;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            loop_hit <= valid3 & valid4 & producer4 & (flow3 == flow4);
        end
    end

    // operands along the pipeline

    always @(posedge clk) begin
        kind1 <= op_kind;
        kind2 <= kind1;
        kind3 <= kind2;
        kind4 <= kind3;
        kind5 <= kind4;

        flow1 <= op_flow;
        flow2 <= flow1;
        flow3 <= flow2;
        flow4 <= flow3;
        flow5 <= flow4;

        port1 <= op_port;
        port2 <= port1;
        port3 <= port2;
        port4 <= port3;
        port5 <= port4;

        payload1 <= op_payload;
        payload2 <= payload1;
        payload3 <= payload2;
        payload4 <= payload3;
        payload5 <= payload4;

        arrival1 <= time_now;
        arrival2 <= arrival1;
        arrival3 <= arrival2;
        arrival4 <= arrival3[27:0];

        select1 <= op_word;
        select2 <= select1;
        select3 <= select2;
        select4 <= select3;

        length1 <= op_length;
        length2 <= length1;

        word0_3 <= word0;
        word0_4 <= word0_3;
    end

    assign producer4 = kind4 != OP_READ;
    assign producer5 = kind5 != OP_READ;

    // length times inverse rate, in two stages

    always @(posedge clk) begin
        product_low <= length2 * word0[21:12];
        product_high <= length2 * word0[31:22];
    end

    assign product = {product_high, 10'd0} + {10'd0, product_low};
    assign a3 = {arrival3[27:0], 4'd0};

    // terms of the finish-time loop that do not depend on the last finish time
    always @(posedge clk) begin
        cost <= product[33:8];
        cost_after <= {6'd0, product[33:8]} - a3;
        // cost_after - 2^30 - 1 and a - 2^30 - 1, for the range tests of the loop
        cost_limit <= {6'd0, product[33:8]} + (32'hBFFF_FFFF - a3);
        scrub_limit <= a3 + 32'hBFFF_FFFF;
        finish_fresh <= a3 + {6'd0, product[33:8]};
        base4 <= arrival3 + {12'd0, word0_3[11:0], 8'd0};
    end

    // finish-time loop

    assign last_finish = loop_hit ? result : word1;
    assign a = {arrival4, 4'd0};
    assign cost_wide = {6'd0, cost};

    // Each range test below reads the sign bits of sums, with no reduction across a sum, since
    // the finish-time loop closes in one cycle (the setup misses of run 16 at the top ran
    // through the reduction of (finish - a) and its fanout):
    // (L - a) lies in 1 to 2^31 - 1 when L + ~a = (L - a) - 1 is not negative and L is not
    // a + 2^31
    assign start_less = last_finish + ~a;
    assign use_last = ~start_less[31] & (last_finish != (a ^ 32'h8000_0000));
    assign sum_last = last_finish + cost_wide;
    assign delta_last = last_finish + cost_after;
    // (finish - a) exceeds 2^30 when it is negative as a signed number, or when
    // (finish - a) - 2^30 - 1 is not
    assign over_limit = last_finish + cost_limit;
    assign clamp = delta_last[31] | ~over_limit[31];

    assign finish = ~use_last ? finish_fresh : (clamp ? a + HORIZON : sum_last);
    assign delta = ~use_last ? cost_wide : (clamp ? HORIZON : delta_last);

    // scrub moves a stale finish time up to 2^26 cycles behind arrival: (a - L) lies strictly
    // between 2^30 and 2^31 when it is not negative and (a - L) - 2^30 - 1 is not
    assign behind = a - last_finish;
    assign behind_limit = scrub_limit - last_finish;
    assign stale = ~behind[31] & ~behind_limit[31];
    assign scrubbed = stale ? a - HORIZON : last_finish;

    always @(posedge clk) begin
        case (kind4)
            OP_PACKET: result <= finish;
            OP_SCRUB:  result <= scrubbed;
            OP_WRITE:  result <= payload4[31:0];
            default:   result <= select4 ? last_finish : word0_4;
        endcase
        delta5 <= delta[30:4];
        base5 <= base4;
    end

    assign s3_flow = flow3;
    assign s5_write = valid5 & producer5;
    assign s5_flow = flow5;
    assign s5_data = result;

    // deadline and dispatch

    assign dispatch_valid = valid5 & (kind5 == OP_PACKET);
    assign dispatch_port = port5;
    assign dispatch_deadline = base5 + {5'd0, delta5};
    assign dispatch_data = payload5;

    assign read_valid = valid5 & (kind5 == OP_READ);
    assign read_data = result;

endmodule
