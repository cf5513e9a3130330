module sch_port_ring #(
    parameter FRAMES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire [3:0]  shift_in,
    input  wire [31:0] time_now,
    input  wire        link_valid,
    input  wire [5:0]  link_slot,
    input  wire [5:0]  link_offset,
    input  wire [8:0]  link_index,
    output wire [8:0]  link_head,
    input  wire        engine_idle,
    output wire        detach,
    output wire [8:0]  detach_head,
    output wire [9:0]  detach_count,
    output wire [22:0] detach_key,
    input  wire        beyond_take,
    input  wire        claims_zero,
    input  wire        insert_valid,
    input  wire [22:0] insert_key,
    input  wire [22:0] walk_key,
    input  wire        push_stage_empty,
    input  wire        issue,
    input  wire        root_valid,
    input  wire [22:0] root_key,
    input  wire        ins_take,
    output wire        roll_hold,
    output wire        frame_refresh,
    output reg  [3:0]  shift,
    output reg  [31:0] current_frame,
    output wire [31:0] walk_frame,
    output reg  [31:0] frame_base,
    output reg  [22:0] clamp_key,
    output reg  [31:0] late_limit,
    output reg  [5:0]  current_slot,
    output reg  [5:0]  last_slot,
    output reg  [5:0]  walk_ahead,
    output reg  [13:0] arrival
);

    localparam [5:0]  LAST = FRAMES - 1;

    reg [22:0] frame_key;
    reg [22:0] roll_floor;

    genvar slot;

    // list heads and counts
    reg  [FRAMES-1:0]    nonempty;
    wire [FRAMES*9-1:0]  head_flat;
    wire [FRAMES*10-1:0] count_flat;
    wire [9:0]           link_count = count_flat[link_slot*10 +: 10] + 10'd1;
    wire [5:0]           detach_slot;

    generate
        for (slot = 0; slot < FRAMES; slot = slot + 1) begin : lists
            reg  [8:0] head;
            reg  [9:0] count;
            wire       link_here = link_valid & (link_slot == slot);
            wire       detach_here = detach & (detach_slot == slot);
            wire       gated_clk;

            // open in reset: a reset that powers up asserted has no falling
            // edge, and simulation clears the count only on a clock edge then
            sch_clock_gate gate (
                .clk(clk),
                .enable(link_here | detach_here | ~rst_n),
                .test_enable(test_enable),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                if (link_here)
                    head <= link_index;
            end

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 10'd0;
                else if (detach_here)
                    count <= 10'd0;
                else
                    count <= link_count;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    nonempty[slot] <= 1'b0;
                else if (detach_here)
                    nonempty[slot] <= 1'b0;
                else if (link_here)
                    nonempty[slot] <= 1'b1;
            end

            assign head_flat[slot*9 +: 9] = head;
            assign count_flat[slot*10 +: 10] = count;
        end
    endgenerate

    assign link_head = head_flat[link_slot*9 +: 9];

    // lowest list that holds descriptors, as an offset from the current frame
    wire [2*FRAMES-1:0] doubled = {nonempty, nonempty} >> current_slot;
    reg  [FRAMES-1:0]   rotated;
    reg  [5:0]          lowest_offset;
    reg                 lowest_any;
    reg  [5:0]          first_offset;
    integer             i;

    always @(*) begin
        first_offset = 6'd0;
        for (i = FRAMES - 1; i >= 0; i = i - 1)
            if (rotated[i])
                first_offset = i[5:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated <= {FRAMES{1'b0}};
            lowest_offset <= 6'd0;
            lowest_any <= 1'b0;
        end else begin
            rotated <= doubled[FRAMES-1:0];
            lowest_offset <= first_offset;
            lowest_any <= |rotated;
        end
    end

    // real time against the current frame
    reg  [31:0] time_ahead;
    reg  [31:0] time_frame;
    reg  [31:0] jump_frame;
    reg         time_passed;
    wire [31:0] time_frames = time_ahead >> shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_ahead <= 32'd0;
            time_frame <= 32'd0;
            jump_frame <= 32'd0;
            time_passed <= 1'b0;
        end else begin
            time_ahead <= time_now - frame_base;
            time_frame <= time_now >> shift_in;
            jump_frame <= current_frame + time_frames;
            time_passed <= ~time_ahead[31] & (time_frames != 32'd0);
        end
    end

    // keys held against the floor of a move
    // The frame may move only while every key in the heap, in the insert
    // register and in a walk lies at or after frame F-N+2, so that none
    // falls below the window after the move. The heap is judged by its root
    // at each issue, together with an insert taken there.
    reg         root_kept;
    wire [22:0] root_margin = root_key - roll_floor;
    wire [22:0] insert_margin = insert_key - roll_floor;
    wire [22:0] walk_margin = walk_key - roll_floor;
    wire        insert_kept = ~insert_valid | ~insert_margin[22];
    wire        walk_kept = engine_idle | ~walk_margin[22];

    // walk of the lowest list at or below the walk frame
    // The lowest offset is two registers away from the lists and the frame
    // values three, so no list is detached in the cycles after a move or after
    // a link below the walk frame, because a lower list could be missed.
    reg  [2:0] rolled;
    reg  [1:0] linked;
    reg  [1:0] linked_low;
    wire [6:0] detach_sum = {1'b0, current_slot} + {1'b0, lowest_offset};
    wire [6:0] detach_wrap = detach_sum - FRAMES;
    wire [4:0] key_shift = {1'b0, shift} + 5'd1;
    wire [22:0] offset_key = {17'd0, lowest_offset} << key_shift;
    wire       link_current = link_valid & (link_slot == detach_slot);

    assign detach_slot = (detach_sum >= FRAMES) ? detach_wrap[5:0] : detach_sum[5:0];
    assign detach = engine_idle & lowest_any & (lowest_offset <= walk_ahead) & (rolled == 3'b000) & (linked_low == 2'b00);
    assign detach_head = link_current ? link_index : head_flat[detach_slot*9 +: 9];
    assign detach_count = count_flat[detach_slot*10 +: 10] + {9'd0, link_current};
    assign detach_key = frame_key + offset_key;

    // frame and walk frame moves
    // A new frame shift is taken in one cycle and the frame is set from real
    // time in the next, once the time register has the new shift.
    reg  resync;
    wire shift_change = shift_in != shift;
    wire list_current = doubled[0];
    wire held_kept = claims_zero | (root_kept & insert_kept);
    wire free_jump = claims_zero & engine_idle & ~lowest_any & time_passed;
    wire roll_next = ~list_current & time_passed & held_kept & walk_kept;
    wire walk_jump = claims_zero & engine_idle & lowest_any & (lowest_offset > walk_ahead);
    wire walk_back = claims_zero & engine_idle & ~lowest_any & (walk_ahead != 6'd0);
    wire ready_to_move = (roll_next | walk_jump | walk_back) & (rolled == 3'b000) & ~shift_change & ~resync & ~detach;
    wire fire = ready_to_move & push_stage_empty & (linked == 2'b00);

    // Classification stops while a move waits, so that no push is judged
    // against a frame that changes before it links.
    assign roll_hold = ready_to_move | shift_change | resync | (rolled != 3'b000);
    assign frame_refresh = rolled[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync <= 1'b0;
            rolled <= 3'b000;
            linked <= 2'b00;
            linked_low <= 2'b00;
        end else begin
            resync <= shift_change;
            rolled <= {rolled[1:0], fire | shift_change | resync};
            linked <= {linked[0], link_valid};
            linked_low <= {linked_low[0], link_valid & (link_offset <= walk_ahead)};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            root_kept <= 1'b0;
        else if (fire)
            root_kept <= 1'b0;
        else if (issue)
            root_kept <= (rolled == 3'b000) & (~root_valid | ~root_margin[22]) & (~ins_take | ~insert_margin[22]);
    end

    // An empty port moves straight to real time, the same as a run of
    // single rollovers over empty lists.
    wire [3:0]  next_shift = shift_in;
    wire [5:0]  slot_next = (current_slot == LAST) ? 6'd0 : current_slot + 6'd1;
    reg  [31:0] next_frame;
    reg  [5:0]  next_slot;
    reg  [5:0]  next_ahead;

    always @(*) begin
        next_frame = current_frame;
        next_slot = current_slot;
        next_ahead = walk_ahead;
        if (resync) begin
            next_frame = time_frame;
            next_ahead = 6'd0;
        end else if (fire & roll_next & free_jump) begin
            next_frame = jump_frame;
            next_ahead = 6'd0;
        end else if (fire & roll_next) begin
            next_frame = current_frame + 32'd1;
            next_slot = slot_next;
            next_ahead = (walk_ahead == 6'd0) ? 6'd0 : walk_ahead - 6'd1;
        end else if (fire & walk_jump) begin
            next_ahead = lowest_offset;
        end else if (fire) begin
            next_ahead = 6'd0;
        end
    end

    // values derived from the frame follow it by a cycle
    wire [31:0] shifted_frame = current_frame << key_shift;
    wire [31:0] last_limit = {26'd0, LAST} << shift;
    wire [22:0] last_span = last_limit[21:0] << 1;
    wire [31:0] floor_limit = {26'd0, LAST - 6'd1} << shift;
    wire [22:0] floor_span = floor_limit[21:0] << 1;

    assign walk_frame = current_frame + {26'd0, walk_ahead};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 4'd12;
            current_frame <= 32'd0;
            current_slot <= 6'd0;
            walk_ahead <= 6'd0;
        end else begin
            shift <= next_shift;
            current_frame <= next_frame;
            current_slot <= next_slot;
            walk_ahead <= next_ahead;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_base <= 32'd0;
            frame_key <= 23'd0;
            roll_floor <= 23'd0;
            clamp_key <= 23'd0;
            late_limit <= 32'd0;
            last_slot <= LAST;
        end else begin
            frame_base <= current_frame << shift;
            frame_key <= shifted_frame[22:0];
            roll_floor <= frame_key - floor_span;
            clamp_key <= frame_key - last_span;
            late_limit <= 32'd0 - last_limit;
            last_slot <= (current_slot == 6'd0) ? LAST : current_slot - 6'd1;
        end
    end

    // arrival number beyond the horizon
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            arrival <= 14'd0;
        else if ((fire & roll_next) | resync)
            arrival <= 14'd0;
        else if (beyond_take)
            arrival <= arrival + 14'd1;
    end

endmodule
