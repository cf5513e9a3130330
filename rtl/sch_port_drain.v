module sch_port_drain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire [3:0]  shift,
    input  wire        detach,
    input  wire [8:0]  detach_head,
    input  wire [9:0]  detach_count,
    input  wire [22:0] detach_key,
    output wire        drain_want,
    output wire [8:0]  drain_index,
    input  wire        drain_go,
    input  wire [63:0] drain_data,
    input  wire        bypass_pending,
    input  wire        bypass_commit,
    input  wire        bypass_load,
    input  wire [22:0] bypass_key,
    input  wire [8:0]  bypass_index,
    input  wire        bypass_late,
    input  wire        ins_take,
    input  wire        pop_take,
    input  wire        heap_full,
    output reg         ins_valid,
    output reg  [22:0] ins_key,
    output reg  [8:0]  ins_index,
    output reg         deq_credit,
    output wire        engine_idle,
    output reg  [22:0] walk_key_base,
    output wire        claims_zero,
    output wire        heap_room,
    output wire        drain_insert,
    output wire        drain_cycle,
    output wire        late_take
);

    // Heap entries are claimed at classification and at the walk read. While a
    // list is walked the last entry is left to the engine, so a bypass and a
    // walk read never overfill the heap between them.
    reg [8:0] claims;
    reg       walk_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            claims <= 9'd0;
        else
            claims <= claims + {8'd0, bypass_commit} + {8'd0, drain_go} - {8'd0, pop_take};
    end

    wire drain_room = claims < 9'd255;

    assign claims_zero = claims == 9'd0;
    assign heap_room = walk_active ? (claims < 9'd254) : drain_room;

    // walk state
    reg [9:0]  walk_left;
    reg [8:0]  walk_next;
    reg        walk_next_valid;
    reg        read_pending;
    reg [8:0]  read_index;
    reg        word_valid;
    reg [14:0] word_fine;
    reg [8:0]  word_index;

    assign engine_idle = ~walk_active;

    // The walked word leaves for the insert register only when no bypass
    // is waiting, because bypass inserts go first.
    wire transfer = word_valid & ~ins_valid & ~bypass_pending;
    wire word_free = ~word_valid | transfer;

    assign drain_want = walk_active & (walk_left != 10'd0) & walk_next_valid & word_free & drain_room;
    assign drain_index = walk_next;

    wire walk_done = walk_active & (walk_left == 10'd0) & ~read_pending & ~word_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            walk_active <= 1'b0;
        else if (detach)
            walk_active <= 1'b1;
        else if (walk_done)
            walk_active <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_left <= 10'd0;
            walk_next_valid <= 1'b0;
            read_pending <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_pending <= drain_go;
            if (detach)
                walk_left <= detach_count;
            else if (drain_go)
                walk_left <= walk_left - 10'd1;
            if (detach | read_pending)
                walk_next_valid <= 1'b1;
            else if (drain_go)
                walk_next_valid <= 1'b0;
            if (read_pending)
                word_valid <= 1'b1;
            else if (transfer)
                word_valid <= 1'b0;
        end
    end

    // next address comes from the registered word, never from the macro pins
    always @(posedge clk) begin
        if (detach)
            walk_next <= detach_head;
        else if (read_pending)
            walk_next <= drain_data[23:15];
    end

    always @(posedge clk) begin
        if (detach)
            walk_key_base <= detach_key;
    end

    always @(posedge clk) begin
        if (drain_go)
            read_index <= walk_next;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            word_fine <= drain_data[14:0];
            word_index <= read_index;
        end
    end

    // key of a walked word
    wire [22:0] flag_bit = {22'd0, word_fine[14]} << shift;
    wire [22:0] walk_key = walk_key_base | flag_bit | {9'd0, word_fine[13:0]};

    // insert register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ins_valid <= 1'b0;
        else if (bypass_load | transfer)
            ins_valid <= 1'b1;
        else if (ins_take)
            ins_valid <= 1'b0;
    end

    reg  from_drain;
    reg  ins_late;
    wire insert_clk;

    sch_clock_gate insert_gate (
        .clk(clk),
        .enable(bypass_load | transfer),
        .test_enable(test_enable),
        .gated_clk(insert_clk)
    );

    always @(posedge insert_clk) begin
        ins_key <= bypass_load ? bypass_key : walk_key;
        ins_index <= bypass_load ? bypass_index : word_index;
        from_drain <= ~bypass_load;
        ins_late <= bypass_load & bypass_late;
    end

    assign drain_insert = ins_take & from_drain;
    assign drain_cycle = walk_active & (walk_left != 10'd0) & drain_room;
    assign late_take = ins_take & ins_late;

    // dequeue credits
    // While a list is walked, a descriptor of its frame or later could
    // overtake one that the walk has not reached yet. Its credit is held
    // until the walk ends or the heap is full, then paid one per cycle. The
    // frame is compared by key, because the current frame can move during
    // the walk.
    reg  [8:0]  credits_held;
    reg  [8:0]  credits_owed;
    wire [22:0] walk_margin = ins_key - walk_key_base;
    wire        hold = walk_active & (from_drain | ~walk_margin[22]);
    wire       pay_now = ins_take & ~hold;
    wire       pay_held = ~walk_active | heap_full;
    wire [8:0] owed = credits_owed + {8'd0, pay_now};
    wire       pay = owed != 9'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits_held <= 9'd0;
            credits_owed <= 9'd0;
            deq_credit <= 1'b0;
        end else begin
            deq_credit <= pay;
            if (pay_held) begin
                credits_held <= 9'd0;
                credits_owed <= owed - {8'd0, pay} + credits_held + {8'd0, ins_take & hold};
            end else begin
                credits_held <= credits_held + {8'd0, ins_take & hold};
                credits_owed <= owed - {8'd0, pay};
            end
        end
    end

endmodule
