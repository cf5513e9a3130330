module sch_port_enq #(
    parameter FRAMES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        enq_valid,
    input  wire [31:0] enq_deadline,
    input  wire [39:0] enq_data,
    output reg         enq_ready,
    input  wire [3:0]  shift,
    input  wire [31:0] frame_base,
    input  wire [22:0] clamp_key,
    input  wire [31:0] late_limit,
    input  wire [5:0]  current_slot,
    input  wire [5:0]  last_slot,
    input  wire [5:0]  walk_ahead,
    input  wire [13:0] arrival,
    input  wire        roll_hold,
    input  wire        frame_refresh,
    input  wire        heap_room,
    input  wire [9:0]  occupancy,
    input  wire        insert_free,
    input  wire        push_go,
    input  wire [8:0]  link_head,
    output wire        push_want,
    output wire [63:0] push_word,
    output wire        link_valid,
    output wire [5:0]  link_slot,
    output wire [5:0]  link_offset,
    output wire        bypass_pending,
    output wire        bypass_commit,
    output wire        bypass_load,
    output wire [22:0] bypass_key,
    output wire        bypass_late,
    output wire        push_stage_empty,
    output wire        beyond_take
);

    localparam [5:0]  LAST = FRAMES - 1;
    localparam [31:0] SPAN = FRAMES;

    // pin registers
    reg        pin_valid;
    reg [31:0] pin_deadline;
    reg [39:0] pin_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pin_valid <= 1'b0;
        else
            pin_valid <= enq_valid;
    end

    always @(posedge clk) begin
        pin_deadline <= enq_deadline;
        pin_data <= enq_data;
    end

    // buffer
    // The pin word goes straight to the head register when the buffer is
    // empty, so a burst of one word per cycle never fills it.
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  buffer_count;
    reg         head_valid;
    reg  [71:0] head_entry;
    reg         class_valid;
    reg  [71:0] class_entry;
    reg  [31:0] ahead;
    wire [4*72-1:0] entry_flat;
    wire        advance;
    wire        class_free = ~class_valid | advance;
    wire        head_move = head_valid & class_free;
    wire        buffer_empty = buffer_count == 3'd0;
    wire        head_free = ~head_valid | class_free;
    wire        head_load = head_free & (~buffer_empty | pin_valid);
    wire        buffer_write = pin_valid & ~(head_free & buffer_empty);
    wire        buffer_read = head_free & ~buffer_empty;
    genvar      entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : buffer
            reg  [71:0] word;
            wire        gated_clk;

            sch_clock_gate gate (
                .clk(clk),
                .enable(buffer_write & (write_pointer == entry)),
                .test_enable(test_enable),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= {pin_deadline, pin_data};
            end

            assign entry_flat[entry*72 +: 72] = word;
        end
    endgenerate

    wire [2:0] next_count = buffer_count + {2'd0, buffer_write} - {2'd0, buffer_read};

    // Ready is kept low unless the buffer is empty, so that the pin word and
    // the three words that may follow the fall always fit.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffer_count <= 3'd0;
            enq_ready <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {1'b0, buffer_write};
            read_pointer <= read_pointer + {1'b0, buffer_read};
            buffer_count <= next_count;
            enq_ready <= next_count == 3'd0;
        end
    end

    // head register
    wire head_clk;

    sch_clock_gate head_gate (
        .clk(clk),
        .enable(head_load),
        .test_enable(test_enable),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        head_entry <= buffer_empty ? {pin_deadline, pin_data} : entry_flat[read_pointer*72 +: 72];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            class_valid <= 1'b0;
        end else begin
            if (head_free)
                head_valid <= head_load;
            if (class_free)
                class_valid <= head_valid;
        end
    end

    // classification register
    // It also keeps the deadline relative to the current frame, worked out
    // on load and again once the frame has moved. Classification waits for
    // that.
    wire        refresh = frame_refresh & class_valid;
    wire [31:0] ahead_deadline = refresh ? class_entry[71:40] : head_entry[71:40];
    wire        class_clk;
    wire        ahead_clk;

    sch_clock_gate class_gate (
        .clk(clk),
        .enable(head_move),
        .test_enable(test_enable),
        .gated_clk(class_clk)
    );

    sch_clock_gate ahead_gate (
        .clk(clk),
        .enable(head_move | refresh),
        .test_enable(test_enable),
        .gated_clk(ahead_clk)
    );

    always @(posedge class_clk) begin
        class_entry <= head_entry;
    end

    always @(posedge ahead_clk) begin
        ahead <= ahead_deadline - frame_base;
    end

    // classification against the current frame
    wire [31:0] deadline = class_entry[71:40];
    wire [39:0] descriptor = class_entry[39:0];
    wire [31:0] fine_mask = ~(32'hffffffff << shift);
    wire [31:0] fine = deadline & fine_mask;
    wire [31:0] frame_offset = ahead >> shift;
    wire        behind = ahead[31];
    wire        later = ~ahead[31] & (frame_offset != 32'd0);
    wire        beyond = ~ahead[31] & (frame_offset >= SPAN);
    wire        late = ahead[31] & ($signed(ahead) < $signed(late_limit));
    wire [6:0]  slot_sum = {1'b0, current_slot} + {1'b0, frame_offset[5:0]};
    wire [6:0]  slot_wrap = slot_sum - FRAMES;
    wire [5:0]  later_slot = (slot_sum >= FRAMES) ? slot_wrap[5:0] : slot_sum[5:0];
    wire [31:0] spread = ((deadline & ~fine_mask) << 1) | fine;
    wire [22:0] own_key = spread[22:0];
    wire        above = later & (frame_offset[5:0] > walk_ahead);
    wire        to_heap = ~beyond & ~above & heap_room;

    // a push at or below the walk frame goes on a list only with the heap full
    reg [5:0]  class_slot;
    reg [5:0]  class_offset;
    reg [14:0] class_fine;

    always @(*) begin
        if (beyond) begin
            class_slot = last_slot;
            class_offset = LAST;
            class_fine = 15'd0;
        end else if (later) begin
            class_slot = later_slot;
            class_offset = frame_offset[5:0];
            class_fine = {1'b0, fine[13:0]};
        end else if (behind) begin
            class_slot = current_slot;
            class_offset = 6'd0;
            class_fine = 15'd0;
        end else begin
            class_slot = current_slot;
            class_offset = 6'd0;
            class_fine = {1'b0, fine[13:0]};
        end
    end

    // push stage
    reg        stage_valid;
    reg        stage_bypass;
    reg        stage_beyond;
    reg        stage_late;
    reg [5:0]  stage_slot;
    reg [5:0]  stage_offset;
    reg [22:0] stage_key;
    reg [14:0] stage_fine;
    reg [39:0] stage_data;

    wire store_room = ({1'b0, occupancy} + {10'd0, stage_valid}) < 11'd512;
    wire stage_done = push_go;

    // A push beyond the horizon waits while the last frame has no arrival
    // number left, so that no two of its descriptors share a key.
    wire [13:0] number_last = (14'd1 << shift) - 14'd1;
    wire        numbers_out = (arrival == number_last) | (stage_valid & stage_beyond & (arrival == number_last - 14'd1));

    assign advance = class_valid & ~roll_hold & store_room & ~(beyond & numbers_out) & (~stage_valid | stage_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else if (advance)
            stage_valid <= 1'b1;
        else if (stage_done)
            stage_valid <= 1'b0;
    end

    wire stage_clk;

    sch_clock_gate stage_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(test_enable),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_bypass <= to_heap;
        stage_beyond <= beyond;
        stage_late <= late;
        stage_slot <= class_slot;
        stage_offset <= class_offset;
        stage_key <= own_key;
        stage_fine <= class_fine;
        stage_data <= descriptor;
    end

    // The arrival number is taken at the link. A rollover waits for an empty
    // push stage, so the number always belongs to the list being linked.
    wire [14:0] link_fine = stage_beyond ? {1'b1, arrival} : stage_fine;

    assign push_want = stage_valid & (~stage_bypass | insert_free);
    assign push_word = {stage_data, link_head, link_fine};
    assign link_valid = push_go & ~stage_bypass;
    assign link_slot = stage_slot;
    assign bypass_pending = stage_valid & stage_bypass;
    assign bypass_commit = advance & to_heap;
    assign bypass_load = push_go & stage_bypass;
    assign bypass_key = stage_late ? clamp_key : stage_key;
    assign push_stage_empty = ~stage_valid;
    assign beyond_take = push_go & stage_beyond;
    assign link_offset = stage_offset;
    assign bypass_late = stage_late;

endmodule
