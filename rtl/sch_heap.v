module sch_heap (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    output wire        issue,
    input  wire        pop_req,
    input  wire        ins_valid,
    input  wire [22:0] ins_key,
    input  wire [8:0]  ins_index,
    output wire        pop_take,
    output wire        ins_take,
    output wire [22:0] root_key,
    output wire [8:0]  root_index,
    output wire        root_valid,
    output wire [8:0]  count,
    output wire        full
);

    // Node g of the flat numbering is node i of level l with g = 2^l - 1 + i.
    // Levels 0 to 5 hold their values in flops, level 6 in the first macro
    // (word = pair, even node in bits 31:0) and level 7 in the second.
    //
    // Hazards of the level pipeline:
    // - An operation reads the values it compares one cycle ahead: at level L
    //   it fetches the four grandchildren of its node and keeps the pair below
    //   the child it moves to. The operation two cycles ahead decides that
    //   pair's level in the same cycle, so the fetch takes the value being
    //   written on a node match. The root is written at the end of its cycle
    //   and levels 1 to 7 one cycle later from their write-back registers.
    // - Occupancy and free counts follow the decision, not the committed
    //   value, so the next operation steers by them without a bypass. Free
    //   counts and leaf occupancy change in the cycle after the decision,
    //   which is still before the next operation reads them. A pop moving
    //   the hole into a leaf clears the leaf, and an insert reserves its
    //   leaf, before the value lands.
    // - Every active operation writes its own node except an insert that keeps
    //   the node. A pop that empties a node also writes it, with a don't-care
    //   value, so that the write enable does not wait for the late compare.
    // - Levels 5 and 6 never compare macro read data, which arrives too late
    //   in the cycle. They decide from a flop summary of each macro pair (the
    //   smaller child and its key), and the read data only selects the value
    //   that moves up. An operation that changes a pair rebuilds the summary
    //   from the sibling it carried down, so inserts read both macro levels
    //   on the same cycles as pops. Level 4 fetches the summaries that level 5
    //   will need and takes a level-6 summary decided in the same cycle, and
    //   level 5 takes a leaf summary from the update of the same cycle.

    // serial-number order, borrow of bits 21:0 as a balanced tree
    function earlier;
        input [22:0] first;
        input [22:0] second;
        reg [21:0] less;
        reg [21:0] same;
        integer width;
        integer i;
        begin
            less = ~first[21:0] & second[21:0];
            same = ~(first[21:0] ^ second[21:0]);
            for (width = 1; width < 22; width = width * 2) begin
                for (i = 0; i + width < 22; i = i + 2 * width) begin
                    less[i] = less[i+width] | (same[i+width] & less[i]);
                    same[i] = same[i+width] & same[i];
                end
            end
            earlier = first[22] ^ second[22] ^ less[0];
        end
    endfunction

    function integer level_of;
        input integer node;
        integer depth;
        begin
            level_of = 0;
            for (depth = 1; depth < 8; depth = depth + 1)
                if (node >= (1 << depth) - 1)
                    level_of = depth;
        end
    endfunction

    genvar level;
    genvar node;

    // node state
    wire [63*32-1:0]  node_value;
    reg  [254:0]      occupied;
    wire [255*7-1:0]  free_flat;

    // per-level view of the operation at that level
    wire [7:0]        at_active;
    wire [6:0]        at_insert;
    wire [6:0]        at_has;
    wire [8*32-1:0]   at_carry;
    wire [8*7-1:0]    at_index;
    wire [126:0]      at_select;
    wire [30:0]       at_fetch;

    reg  [7:1]        stage_active;
    reg  [6:1]        stage_insert;
    reg  [6:1]        stage_has;
    reg  [8*32-1:32]  stage_carry;
    reg  [8*7-1:7]    stage_index;
    reg  [126:1]      stage_select;
    reg  [30:1]       stage_fetch;
    reg  [7*32-1:32]  stage_own;
    reg  [5*32-1:0]   stage_left;
    reg  [5*32-1:0]   stage_right;
    reg  [23:0]       stage_pair;
    reg  [47:0]       stage_leaves;
    reg  [1:0]        stage_forward6;
    reg  [1:0]        stage_forward7;
    reg  [23:0]       stage_sibling;
    reg  [23:0]       stage_summary;
    reg               stage7_update;
    reg               stage7_occupied;
    reg  [23:0]       stage7_sibling;

    wire [7:1]        next_active;
    wire [6:1]        next_insert;
    wire [6:1]        next_has;
    wire [8*32-1:32]  next_carry;
    wire [8*7-1:7]    next_index;
    wire [126:1]      next_select;
    wire [30:1]       next_fetch;
    wire [7*32-1:32]  next_own;
    wire [5*32-1:0]   next_left;
    wire [5*32-1:0]   next_right;
    wire [23:0]       next_pair;
    wire [47:0]       next_leaves;
    wire [1:0]        next_forward6;
    wire [1:0]        next_forward7;
    wire [23:0]       next_sibling;
    wire [23:0]       next_summary;

    // smaller child of each macro pair: {right child is smaller, its key}
    wire [32*24-1:0]  pair6_summary;
    wire [64*24-1:0]  pair7_summary;
    wire              pair6_write;
    wire [4:0]        pair6_index;
    wire [23:0]       pair6_value;
    reg               pair6_pending;
    reg  [4:0]        pair6_pending_index;
    reg  [23:0]       pair6_pending_value;
    wire              pair7_write;
    wire [5:0]        pair7_index;
    wire [23:0]       pair7_value;

    wire [5:0]        node_write;
    wire [6*32-1:0]   node_write_value;
    wire [6:0]        occupy_set;
    wire [6:0]        occupy_clear;
    wire [6:1]        free_write;
    wire [6:1]        free_increment;
    wire              leaf_set;
    wire              leaf_clear;
    wire [6:0]        leaf_index;

    // write-back registers of levels 1 to 7
    reg  [5:1]        write_valid;
    reg  [6*7-1:7]    write_node;
    reg  [6*32-1:32]  write_value;
    reg               wb6_valid;
    reg  [5:0]        wb6_node;
    reg  [31:0]       wb6_value;
    reg               wb7_valid;
    reg  [6:0]        wb7_node;
    reg  [31:0]       wb7_value;

    // bookkeeping applied one cycle after the decision
    reg  [6:1]        free_late_write;
    reg  [6:1]        free_late_increment;
    reg  [7*7-1:7]    free_late_node;
    reg               leaf_set_late;
    reg               leaf_clear_late;
    reg  [6:0]        leaf_index_late;

    wire [5:0]        index6;
    wire              level6_write;
    wire [63:0]       level6_data;
    wire [63:0]       level7_data;
    wire              level6_read;
    wire              level7_read;
    wire [4:0]        level6_read_pair;
    wire [5:0]        level7_read_pair;

    // issue slot
    reg               phase;
    reg  [7:0]        entries;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    assign issue = phase;
    assign pop_take = phase & pop_req;
    assign ins_take = phase & ins_valid & (pop_req | ~full);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entries <= 8'd0;
        else if (ins_take & ~pop_take)
            entries <= entries + 8'd1;
        else if (pop_take & ~ins_take)
            entries <= entries - 8'd1;
    end

    assign count = {1'b0, entries};
    assign full = &entries;
    assign root_key = node_value[31:9];
    assign root_index = node_value[8:0];
    assign root_valid = occupied[0];

    // level 0 comes straight from the issue inputs
    assign at_active = {stage_active, pop_take | ins_take};
    assign at_insert = {stage_insert, ~pop_take};
    assign at_has = {stage_has, ins_take};
    assign at_carry = {stage_carry, ins_key, ins_index};
    assign at_index = {stage_index, 7'd0};
    assign at_select = {stage_select, 1'b1};
    assign at_fetch = {stage_fetch, 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_active <= 7'd0;
        else
            stage_active <= next_active;
    end

    always @(posedge clk) begin
        stage_insert <= next_insert;
        stage_has <= next_has;
        stage_carry <= next_carry;
        stage_index <= next_index;
        stage_select <= next_select;
        stage_fetch <= next_fetch;
        stage_own <= next_own;
        stage_left <= next_left;
        stage_right <= next_right;
        stage_pair <= next_pair;
        stage_leaves <= next_leaves;
        stage_forward6 <= next_forward6;
        stage_forward7 <= next_forward7;
        stage_sibling <= next_sibling;
        stage_summary <= next_summary;
    end

    // children of the root for the next issue cycle, loaded in every cycle
    wire root_forward_left = node_write[1] & ~at_index[7];
    wire root_forward_right = node_write[1] & at_index[7];

    assign next_left[31:0] = root_forward_left ? node_write_value[63:32] : node_value[63:32];
    assign next_right[31:0] = root_forward_right ? node_write_value[63:32] : node_value[95:64];

    // levels 0 to 5: own node in flops
    generate
        for (level = 0; level < 6; level = level + 1) begin : upper
            localparam NODES = 1 << level;
            localparam BASE = NODES - 1;
            localparam CHILD_BASE = 2 * NODES - 1;
            localparam GRANDCHILD_BASE = 4 * NODES - 1;

            wire        active = at_active[level];
            wire        insert = at_insert[level];
            wire        has = at_has[level];
            wire [31:0] carry = at_carry[level*32 +: 32];
            wire [6:0]  index = at_index[level*7 +: 7];
            wire [NODES-1:0] select = at_select[BASE +: NODES];

            wire [31:0] own_value;
            reg         own_occupied;
            reg         left_occupied;
            reg         right_occupied;
            reg  [6:0]  left_free;
            reg  [6:0]  right_free;
            wire [31:0] left_value;
            wire [31:0] right_value;
            integer     k;

            // occupancy and free counts of the own node and child pair
            always @(*) begin
                own_occupied = 1'b0;
                left_occupied = 1'b0;
                right_occupied = 1'b0;
                left_free = 7'd0;
                right_free = 7'd0;
                for (k = 0; k < NODES; k = k + 1) begin
                    if (select[k]) begin
                        own_occupied = own_occupied | occupied[BASE+k];
                        left_occupied = left_occupied | occupied[CHILD_BASE+2*k];
                        right_occupied = right_occupied | occupied[CHILD_BASE+2*k+1];
                        left_free = left_free | free_flat[(CHILD_BASE+2*k)*7 +: 7];
                        right_free = right_free | free_flat[(CHILD_BASE+2*k+1)*7 +: 7];
                    end
                end
            end

            // values fetched one level earlier
            if (level == 0) begin : root
                assign own_value = node_value[31:0];
            end else begin : fetched
                assign own_value = stage_own[level*32 +: 32];
            end

            if (level < 5) begin : flop_children
                assign left_value = stage_left[level*32 +: 32];
                assign right_value = stage_right[level*32 +: 32];
            end else begin : macro_children
                wire forward_left = stage_forward6[0];
                wire forward_right = stage_forward6[1];
                assign left_value = forward_left ? wb6_value : level6_data[31:0];
                assign right_value = forward_right ? wb6_value : level6_data[63:32];
            end

            // insert
            wire place = ~own_occupied;
            wire swap = own_occupied & earlier(carry[31:9], own_value[31:9]);
            wire insert_right = right_free > left_free;

            // pop and replace
            wire left_first;
            wire smaller_before_carry;

            if (level < 5) begin : compare_values
                wire left_before_right = earlier(left_value[31:9], right_value[31:9]);
                wire left_before_carry = earlier(left_value[31:9], carry[31:9]);
                wire right_before_carry = earlier(right_value[31:9], carry[31:9]);
                assign left_first = left_occupied & (~right_occupied | left_before_right);
                // and-or rather than a mux, so that synthesis does not share one
                // comparator behind a multiplexer and put two compares in series
                assign smaller_before_carry = (left_first & left_before_carry) | (~left_first & right_before_carry);
            end else begin : compare_summary
                wire [23:0] summary = stage_pair;

                assign left_first = left_occupied & (~right_occupied | ~summary[23]);
                assign smaller_before_carry = earlier(summary[22:0], carry[31:9]);
            end

            wire [31:0] smaller = left_first ? left_value : right_value;
            wire settle = ~(left_occupied | right_occupied) | (has & ~smaller_before_carry);

            wire go_right = insert ? insert_right : ~left_first;
            wire descend = active & (insert ? own_occupied : ~settle);

            assign node_write[level] = active & (~insert | place | swap);
            assign node_write_value[level*32 +: 32] = (insert | settle) ? carry : smaller;
            assign occupy_set[level] = active & insert & place;
            assign occupy_clear[level] = active & ~insert & ~has & settle;

            assign next_active[level+1] = descend;
            assign next_insert[level+1] = insert;
            assign next_has[level+1] = has;
            assign next_carry[(level+1)*32 +: 32] = (insert & swap) ? own_value : carry;
            assign next_index[(level+1)*7 +: 7] = {index[5:0], go_right};
            // only an insert uses its own value, so it follows the insert steering
            assign next_own[(level+1)*32 +: 32] = insert_right ? right_value : left_value;

            for (node = 0; node < NODES; node = node + 1) begin : next_node
                assign next_select[CHILD_BASE+2*node] = select[node] & ~go_right;
                assign next_select[CHILD_BASE+2*node+1] = select[node] & go_right;
            end

            // A second copy of the node select drives the wide fetch, so that
            // the steering reads see a light load. It is held at zero while
            // the level is idle, which also keeps synthesis from merging the
            // two copies.
            if (level < 4) begin : next_fetch_select
                for (node = 0; node < 2 * NODES; node = node + 1) begin : copy
                    assign next_fetch[CHILD_BASE+node] = descend & next_select[CHILD_BASE+node];
                end
            end

            assign free_write[level+1] = descend & (insert | ~has);
            assign free_increment[level+1] = ~insert;

            // grandchildren for the next level's compare, or the value that
            // the operation two levels down writes to one of them
            if (level < 4) begin : fetch_values
                wire [NODES-1:0] fetch = at_fetch[BASE +: NODES];
                reg  [4*32-1:0] grandchildren;
                integer         g;
                wire [6:0]      ahead_position = at_index[(level+2)*7 +: 7];
                wire [31:0]     ahead_value = node_write_value[(level+2)*32 +: 32];
                wire [3:0]      forward;

                always @(*) begin
                    grandchildren = {4*32{1'b0}};
                    for (g = 0; g < NODES; g = g + 1)
                        if (fetch[g])
                            grandchildren = grandchildren | node_value[(GRANDCHILD_BASE+4*g)*32 +: 4*32];
                end

                for (node = 0; node < 4; node = node + 1) begin : grandchild
                    localparam [1:0] BRANCH = node;
                    assign forward[node] = node_write[level+2] & (ahead_position == {index[4:0], BRANCH});
                end

                // the late steering picks last
                wire [31:0] left_under_left = forward[0] ? ahead_value : grandchildren[0 +: 32];
                wire [31:0] right_under_left = forward[1] ? ahead_value : grandchildren[32 +: 32];
                wire [31:0] left_under_right = forward[2] ? ahead_value : grandchildren[64 +: 32];
                wire [31:0] right_under_right = forward[3] ? ahead_value : grandchildren[96 +: 32];

                assign next_left[(level+1)*32 +: 32] = go_right ? left_under_right : left_under_left;
                assign next_right[(level+1)*32 +: 32] = go_right ? right_under_right : right_under_left;
            end

            // pair summaries below the next level's node
            if (level == 4) begin : fetch_summaries
                wire [NODES-1:0] fetch = at_fetch[BASE +: NODES];
                reg  [2*24-1:0] pairs;
                reg  [4*24-1:0] leaves;
                integer         s;

                always @(*) begin
                    pairs = {2*24{1'b0}};
                    leaves = {4*24{1'b0}};
                    for (s = 0; s < NODES; s = s + 1) begin
                        if (fetch[s]) begin
                            pairs = pairs | pair6_summary[(2*s)*24 +: 2*24];
                            leaves = leaves | pair7_summary[(4*s)*24 +: 4*24];
                        end
                    end
                end

                wire [1:0]  pending = {pair6_write & (pair6_index == {index[3:0], 1'b1}), pair6_write & (pair6_index == {index[3:0], 1'b0})};
                wire [23:0] left_pair = pending[0] ? pair6_value : pairs[0 +: 24];
                wire [23:0] right_pair = pending[1] ? pair6_value : pairs[24 +: 24];

                assign next_pair = go_right ? right_pair : left_pair;
                assign next_leaves = go_right ? leaves[48 +: 48] : leaves[0 +: 48];

                // level-6 write-back that the next level's macro read misses
                wire [3:0] written6;

                for (node = 0; node < 4; node = node + 1) begin : pair_node
                    localparam [1:0] BRANCH = node;
                    assign written6[node] = level6_write & (index6 == {index[3:0], BRANCH});
                end

                assign next_forward6 = go_right ? written6[3:2] : written6[1:0];

                assign level6_read = descend;
                assign level6_read_pair = {index[3:0], go_right};
            end

            if (level == 5) begin : level7_address
                assign level7_read = active;
                assign level7_read_pair = {index[4:0], go_right};
                assign next_sibling = go_right ? {left_occupied, left_value[31:9]} : {right_occupied, right_value[31:9]};

                // leaf-pair summary for the next level, bypassed from the
                // leaf update that lands at this edge
                wire [23:0] left_leaves = (pair7_write & (pair7_index == {index[4:0], 1'b0})) ? pair7_value : stage_leaves[0 +: 24];
                wire [23:0] right_leaves = (pair7_write & (pair7_index == {index[4:0], 1'b1})) ? pair7_value : stage_leaves[24 +: 24];

                assign next_summary = go_right ? right_leaves : left_leaves;

                // level-7 write-back that the next level's macro read misses
                wire [3:0] written7;

                for (node = 0; node < 4; node = node + 1) begin : leaf_node
                    localparam [1:0] BRANCH = node;
                    assign written7[node] = at_active[7] & (at_index[7*7 +: 7] == {index[4:0], BRANCH});
                end

                assign next_forward7 = go_right ? written7[3:2] : written7[1:0];
            end
        end
    endgenerate

    // level 6: own node in the first macro, leaves in the second
    wire        active6 = at_active[6];
    wire        insert6 = at_insert[6];
    wire        has6 = at_has[6];
    wire [31:0] carry6 = at_carry[6*32 +: 32];
    wire [31:0] own_value6 = stage_own[6*32 +: 32];

    assign index6 = at_index[6*7 +: 6];

    reg         own_occupied6;
    reg         left_occupied6;
    reg         right_occupied6;
    integer     pair;

    always @(*) begin
        own_occupied6 = 1'b0;
        left_occupied6 = 1'b0;
        right_occupied6 = 1'b0;
        for (pair = 0; pair < 64; pair = pair + 1) begin
            if (at_select[63+pair]) begin
                own_occupied6 = own_occupied6 | occupied[63+pair];
                left_occupied6 = left_occupied6 | occupied[127+2*pair];
                right_occupied6 = right_occupied6 | occupied[128+2*pair];
            end
        end
    end

    wire        forward_left6 = stage_forward7[0];
    wire        forward_right6 = stage_forward7[1];
    wire [31:0] left_value6 = forward_left6 ? wb7_value : level7_data[31:0];
    wire [31:0] right_value6 = forward_right6 ? wb7_value : level7_data[63:32];

    wire        place6 = ~own_occupied6;
    wire        swap6 = own_occupied6 & earlier(carry6[31:9], own_value6[31:9]);
    assign level6_write = active6 & (~insert6 | place6 | swap6);
    wire        insert_right6 = left_occupied6 & ~right_occupied6;

    wire [23:0] summary6 = stage_summary;

    wire        left_first6 = left_occupied6 & (~right_occupied6 | ~summary6[23]);
    wire [31:0] smaller6 = left_first6 ? left_value6 : right_value6;
    wire        settle6 = ~(left_occupied6 | right_occupied6) | (has6 & ~earlier(summary6[22:0], carry6[31:9]));

    wire        go_right6 = insert6 ? insert_right6 : ~left_first6;
    wire        descend6 = active6 & (insert6 ? own_occupied6 : ~settle6);

    assign occupy_set[6] = active6 & insert6 & place6;
    assign occupy_clear[6] = active6 & ~insert6 & ~has6 & settle6;
    assign leaf_index = {index6, go_right6};
    assign leaf_set = descend6 & insert6;
    assign leaf_clear = descend6 & ~insert6 & ~has6;

    // a pop that reaches a leaf is finished once the leaf is cleared
    assign next_active[7] = descend6 & has6;
    assign next_carry[7*32 +: 32] = (insert6 & swap6) ? own_value6 : carry6;
    assign next_index[7*7 +: 7] = leaf_index;

    // new summary of the level-6 pair, with the sibling compared against each
    // candidate key of the own node side by side
    wire        own_after = insert6 | has6 | ~settle6;
    wire        keep_own = insert6 & ~place6 & ~swap6;
    wire        take_leaf = ~insert6 & ~settle6;
    wire        take_carry = ~keep_own & ~take_leaf;
    wire [22:0] sibling_key6 = stage_sibling[22:0];
    wire        sibling_before_own = earlier(sibling_key6, own_value6[31:9]);
    wire        sibling_before_leaf = earlier(sibling_key6, summary6[22:0]);
    wire        sibling_before_carry = earlier(sibling_key6, carry6[31:9]);
    wire        sibling_before = (keep_own & sibling_before_own) | (take_leaf & sibling_before_leaf) | (take_carry & sibling_before_carry);
    wire        sibling_first6 = stage_sibling[23] & (~own_after | sibling_before);
    wire [22:0] own_key_after = keep_own ? own_value6[31:9] : (take_leaf ? summary6[22:0] : carry6[31:9]);

    assign pair6_write = active6;
    assign pair6_index = index6[5:1];
    assign pair6_value = sibling_first6 ? {~index6[0], sibling_key6} : {index6[0], own_key_after};

    // The level-6 pair summary is committed one cycle late from
    // pair6_pending, so level 4 takes it straight from pair6_value on a match.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pair6_pending <= 1'b0;
        else
            pair6_pending <= pair6_write;
    end

    always @(posedge clk) begin
        pair6_pending_index <= pair6_index;
        pair6_pending_value <= pair6_value;
    end

    // leaf pair: the sibling leaf travels with the operation to level 7
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage7_update <= 1'b0;
        else
            stage7_update <= descend6;
    end

    always @(posedge clk) begin
        stage7_occupied <= has6;
        stage7_sibling <= go_right6 ? {left_occupied6, left_value6[31:9]} : {right_occupied6, right_value6[31:9]};
    end

    wire [22:0] leaf_key7 = at_carry[7*32+9 +: 23];
    wire [6:0]  leaf_node7 = at_index[7*7 +: 7];
    wire        sibling_first7 = stage7_sibling[23] & (~stage7_occupied | earlier(stage7_sibling[22:0], leaf_key7));

    assign pair7_write = stage7_update;
    assign pair7_index = leaf_node7[6:1];
    assign pair7_value = sibling_first7 ? {~leaf_node7[0], stage7_sibling[22:0]} : {leaf_node7[0], leaf_key7};

    // pair summaries
    generate
        for (node = 0; node < 96; node = node + 1) begin : summary
            wire        load;
            wire [23:0] data;
            wire        gated_clk;
            reg  [23:0] stored;

            if (node < 32) begin : level6
                assign load = pair6_pending & (pair6_pending_index == node);
                assign data = pair6_pending_value;
                assign pair6_summary[node*24 +: 24] = stored;
            end else begin : level7
                assign load = pair7_write & (pair7_index == node - 32);
                assign data = pair7_value;
                assign pair7_summary[(node-32)*24 +: 24] = stored;
            end

            sch_clock_gate gate (
                .clk(clk),
                .enable(load),
                .test_enable(test_enable),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk)
                stored <= data;
        end
    endgenerate

    // write-back and late bookkeeping
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 5'd0;
            wb6_valid <= 1'b0;
            wb7_valid <= 1'b0;
            free_late_write <= 6'd0;
            leaf_set_late <= 1'b0;
            leaf_clear_late <= 1'b0;
        end else begin
            write_valid <= node_write[5:1];
            wb6_valid <= level6_write;
            wb7_valid <= at_active[7];
            free_late_write <= free_write;
            leaf_set_late <= leaf_set;
            leaf_clear_late <= leaf_clear;
        end
    end

    always @(posedge clk) begin
        write_node <= at_index[6*7-1:7];
        write_value <= node_write_value[6*32-1:32];
        free_late_increment <= free_increment;
        free_late_node <= next_index[7*7-1:7];
        leaf_index_late <= leaf_index;
        wb6_node <= index6;
        wb6_value <= (insert6 | settle6) ? carry6 : smaller6;
        wb7_node <= at_index[7*7 +: 7];
        wb7_value <= at_carry[7*32 +: 32];
    end

    // node values of levels 0 to 5
    generate
        for (node = 0; node < 63; node = node + 1) begin : value
            localparam LEVEL = level_of(node);
            localparam POSITION = node - ((1 << LEVEL) - 1);
            wire gated_clk;
            reg  [31:0] stored;
            wire load;
            wire [31:0] data;

            if (LEVEL == 0) begin : direct
                assign load = node_write[0];
                assign data = node_write_value[31:0];
            end else begin : late
                assign load = write_valid[LEVEL] & (write_node[LEVEL*7 +: 7] == POSITION);
                assign data = write_value[LEVEL*32 +: 32];
            end

            sch_clock_gate gate (
                .clk(clk),
                .enable(load),
                .test_enable(test_enable),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk)
                stored <= data;

            assign node_value[node*32 +: 32] = stored;
        end
    endgenerate

    // occupancy
    generate
        for (node = 0; node < 255; node = node + 1) begin : occupancy
            localparam LEVEL = level_of(node);
            localparam POSITION = node - ((1 << LEVEL) - 1);
            wire set;
            wire clear;

            if (LEVEL < 7) begin : own
                wire here = at_select[node];
                assign set = occupy_set[LEVEL] & here;
                assign clear = occupy_clear[LEVEL] & here;
            end else begin : leaf
                wire here = leaf_index_late == POSITION;
                assign set = leaf_set_late & here;
                assign clear = leaf_clear_late & here;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    occupied[node] <= 1'b0;
                else if (set)
                    occupied[node] <= 1'b1;
                else if (clear)
                    occupied[node] <= 1'b0;
            end
        end
    endgenerate

    // free nodes per subtree of levels 1 to 6; a leaf is free when empty
    assign free_flat[6:0] = 7'd0;

    generate
        for (node = 1; node < 255; node = node + 1) begin : free
            localparam LEVEL = level_of(node);
            localparam POSITION = node - ((1 << LEVEL) - 1);
            localparam WIDTH = 8 - LEVEL;

            if (LEVEL < 7) begin : subtree
                reg  [WIDTH-1:0] nodes;
                wire here = free_late_node[LEVEL*7 +: 7] == POSITION;
                wire write = free_late_write[LEVEL];
                wire increment = free_late_increment[LEVEL];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        nodes <= {WIDTH{1'b1}};
                    else if (write & here & increment)
                        nodes <= nodes + 1'b1;
                    else if (write & here)
                        nodes <= nodes - 1'b1;
                end

                if (WIDTH < 7) begin : pad
                    assign free_flat[node*7+WIDTH +: 7-WIDTH] = {(7-WIDTH){1'b0}};
                end
                assign free_flat[node*7 +: WIDTH] = nodes;
            end else begin : leaf
                assign free_flat[node*7 +: 7] = {6'd0, ~occupied[node]};
            end
        end
    endgenerate

    // macros of levels 6 and 7
    sch_sram_64x64 level6 (
        .clk(clk),
        .enable(level6_read | wb6_valid),
        .write(wb6_valid),
        .read(level6_read),
        .address({1'b0, wb6_valid ? wb6_node[5:1] : level6_read_pair}),
        .write_data({wb6_value, wb6_value}),
        .write_mask({{32{wb6_node[0]}}, {32{~wb6_node[0]}}}),
        .read_data(level6_data)
    );

    sch_sram_64x64 level7 (
        .clk(clk),
        .enable(level7_read | wb7_valid),
        .write(wb7_valid),
        .read(level7_read),
        .address(wb7_valid ? wb7_node[6:1] : level7_read_pair),
        .write_data({wb7_value, wb7_value}),
        .write_mask({{32{wb7_node[0]}}, {32{~wb7_node[0]}}}),
        .read_data(level7_data)
    );

endmodule
