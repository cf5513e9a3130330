`timescale 1ns/1ps

module sch_heap_tb;

    localparam [22:0] WRAP_BASE = 23'h7fffe0;

    reg         clk;
    reg         rst_n;
    reg         pop_req;
    reg         ins_valid;
    reg  [22:0] ins_key;
    reg  [8:0]  ins_index;

    wire        issue;
    wire        pop_take;
    wire        ins_take;
    wire [22:0] root_key;
    wire [8:0]  root_index;
    wire        root_valid;
    wire [8:0]  count;
    wire        full;

    sch_heap dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(1'b0),
        .issue(issue),
        .pop_req(pop_req),
        .ins_valid(ins_valid),
        .ins_key(ins_key),
        .ins_index(ins_index),
        .pop_take(pop_take),
        .ins_take(ins_take),
        .root_key(root_key),
        .root_index(root_index),
        .root_valid(root_valid),
        .count(count),
        .full(full)
    );

    initial clk = 1'b0;
    always #4.3475 clk = ~clk;

    // reference model: live entries by store index, with lists of live and free indices
    reg  [22:0] model_key [0:511];
    reg  [511:0] live;
    reg  [8:0]  live_list [0:511];
    reg  [8:0]  free_list [0:511];
    integer     place [0:511];
    integer     free_count;
    integer     model_count;
    integer     errors;
    integer     pops;
    integer     inserts;
    integer     replaces;
    integer     cycles;
    integer     seed;
    reg  [22:0] last_pop_key;
    reg  [8:0]  last_pop_index;

    function earlier;
        input [22:0] first;
        input [22:0] second;
        reg [22:0] difference;
        begin
            difference = first - second;
            earlier = difference[22];
        end
    endfunction

    // check every edge against the model
    integer k;
    always @(posedge clk) begin
        if (rst_n) begin
            cycles = cycles + 1;
            if (pop_take !== (issue & pop_req)) begin
                if (errors < 20) $display("ERROR %0d: pop_take %b with issue %b pop_req %b", cycles, pop_take, issue, pop_req);
                errors = errors + 1;
            end
            if (ins_take !== (issue & ins_valid & (pop_req | (model_count < 255)))) begin
                if (errors < 20) $display("ERROR %0d: ins_take %b with issue %b ins_valid %b pop_req %b entries %0d", cycles, ins_take, issue, ins_valid, pop_req, model_count);
                errors = errors + 1;
            end
            if (count !== model_count || full !== (model_count == 255)) begin
                if (errors < 20) $display("ERROR %0d: count %0d full %b, model %0d", cycles, count, full, model_count);
                errors = errors + 1;
            end
            if (issue && root_valid !== (model_count > 0)) begin
                if (errors < 20) $display("ERROR %0d: root_valid %b with %0d entries", cycles, root_valid, model_count);
                errors = errors + 1;
            end
            if (pop_take) begin
                if (!live[root_index] || model_key[root_index] !== root_key) begin
                    if (errors < 20) $display("ERROR %0d: pop returned key %h index %0d, not in the model", cycles, root_key, root_index);
                    errors = errors + 1;
                end else begin
                    for (k = 0; k < model_count; k = k + 1) begin
                        if (earlier(model_key[live_list[k]], root_key)) begin
                            if (errors < 20) $display("ERROR %0d: pop returned key %h index %0d while key %h index %0d is earlier", cycles, root_key, root_index, model_key[live_list[k]], live_list[k]);
                            errors = errors + 1;
                        end
                    end
                    live[root_index] = 1'b0;
                    model_count = model_count - 1;
                    live_list[place[root_index]] = live_list[model_count];
                    place[live_list[model_count]] = place[root_index];
                    free_list[free_count] = root_index;
                    place[root_index] = free_count;
                    free_count = free_count + 1;
                end
                last_pop_key = root_key;
                last_pop_index = root_index;
                pops = pops + 1;
            end
            if (ins_take) begin
                if (live[ins_index]) begin
                    if (errors < 20) $display("ERROR %0d: bench reused live index %0d", cycles, ins_index);
                    errors = errors + 1;
                end
                live[ins_index] = 1'b1;
                model_key[ins_index] = ins_key;
                free_count = free_count - 1;
                free_list[place[ins_index]] = free_list[free_count];
                place[free_list[free_count]] = place[ins_index];
                live_list[model_count] = ins_index;
                place[ins_index] = model_count;
                model_count = model_count + 1;
                inserts = inserts + 1;
            end
            if (pop_take && ins_take)
                replaces = replaces + 1;
        end
    end

    // pipeline events that the hazard cases must reach
    integer forward5;
    integer forward6;
    integer leaf_insert;
    integer leaf_pop;
    integer level6_insert_forward;
    integer summary6_bypass;
    integer summary7_bypass;
    integer forward_upper [0:4];
    reg [4:0] forwarded;
    integer depth;
    always @(posedge clk) begin
        if (rst_n) begin
            for (depth = 0; depth < 5; depth = depth + 1)
                if (dut.at_active[depth] && !dut.at_insert[depth] && forwarded[depth])
                    forward_upper[depth] = forward_upper[depth] + 1;
            forwarded <= {dut.upper[3].go_right ? |dut.upper[3].fetch_values.forward[3:2] : |dut.upper[3].fetch_values.forward[1:0],
                          dut.upper[2].go_right ? |dut.upper[2].fetch_values.forward[3:2] : |dut.upper[2].fetch_values.forward[1:0],
                          dut.upper[1].go_right ? |dut.upper[1].fetch_values.forward[3:2] : |dut.upper[1].fetch_values.forward[1:0],
                          dut.upper[0].go_right ? |dut.upper[0].fetch_values.forward[3:2] : |dut.upper[0].fetch_values.forward[1:0],
                          dut.root_forward_left | dut.root_forward_right};
            if (dut.at_active[4] && !dut.at_insert[4] && dut.next_active[5] && (dut.upper[4].go_right ? dut.upper[4].fetch_summaries.pending[1] : dut.upper[4].fetch_summaries.pending[0]))
                summary6_bypass = summary6_bypass + 1;
            if (dut.at_active[5] && dut.pair7_write && dut.pair7_index == dut.next_index[47:42])
                summary7_bypass = summary7_bypass + 1;
            if (dut.at_active[5] && !dut.at_insert[5] && (dut.upper[5].macro_children.forward_left || dut.upper[5].macro_children.forward_right))
                forward5 = forward5 + 1;
            if (dut.at_active[5] && dut.at_insert[5] && (dut.upper[5].macro_children.forward_left || dut.upper[5].macro_children.forward_right))
                level6_insert_forward = level6_insert_forward + 1;
            if (dut.at_active[6] && !dut.at_insert[6] && (dut.forward_left6 || dut.forward_right6))
                forward6 = forward6 + 1;
            if (dut.leaf_set)
                leaf_insert = leaf_insert + 1;
            if (dut.leaf_clear)
                leaf_pop = leaf_pop + 1;
        end
    end

    // free store index for a new entry
    function [8:0] free_index;
        input integer start;
        begin
            free_index = free_list[start % free_count];
        end
    endfunction

    function [22:0] wrapped;
        input integer offset;
        begin
            wrapped = WRAP_BASE + offset;
        end
    endfunction

    // one operation in the next issue slot
    task slot;
        input       pop;
        input       insert;
        input [22:0] key;
        input [8:0]  index;
        begin
            @(negedge clk);
            while (!issue)
                @(negedge clk);
            pop_req = pop;
            ins_valid = insert;
            ins_key = key;
            ins_index = index;
            @(negedge clk);
            pop_req = 1'b0;
            ins_valid = 1'b0;
        end
    endtask

    task insert_key;
        input [22:0] key;
        begin
            slot(1'b0, 1'b1, key, free_index($random(seed) & 511));
        end
    endtask

    task pop_expect;
        input [22:0] key;
        begin
            slot(1'b1, 1'b0, 23'd0, 9'd0);
            if (last_pop_key !== key) begin
                if (errors < 20) $display("ERROR: pop returned %h, expected %h", last_pop_key, key);
                errors = errors + 1;
            end
        end
    endtask

    task drain;
        begin
            while (model_count > 0)
                slot(1'b1, 1'b0, 23'd0, 9'd0);
        end
    endtask

    task idle;
        input integer n;
        begin
            repeat (n)
                @(negedge clk);
        end
    endtask

    task expect_empty;
        input [8*32-1:0] name;
        begin
            idle(20);
            if (model_count != 0 || count != 0 || root_valid) begin
                if (errors < 20) $display("ERROR: %0s left %0d entries (heap count %0d)", name, model_count, count);
                errors = errors + 1;
            end
            $display("case %0s: errors so far %0d", name, errors);
        end
    endtask

    // random traffic, inputs change in every cycle
    reg [22:0] base;
    task random_mix;
        input integer slots;
        input integer pop_percent;
        input integer insert_percent;
        integer n;
        begin
            for (n = 0; n < 2 * slots; n = n + 1) begin
                @(negedge clk);
                pop_req = (model_count > 0) && (($random(seed) & 32'h7fffffff) % 100 < pop_percent);
                ins_valid = (($random(seed) & 32'h7fffffff) % 100) < insert_percent;
                base = base + (($random(seed) & 32'h7fffffff) % 16);
                ins_key = base + ($random(seed) & 23'h0fffff);
                ins_index = free_index($random(seed) & 511);
            end
            @(negedge clk);
            pop_req = 1'b0;
            ins_valid = 1'b0;
        end
    endtask

    integer n;
    integer round;
    integer rounds;
    initial begin
        seed = 1;
        rounds = 6;
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("rounds=%d", rounds))
            $display("random rounds %0d", rounds);
        live = 512'd0;
        model_count = 0;
        free_count = 512;
        for (n = 0; n < 512; n = n + 1) begin
            free_list[n] = n;
            place[n] = n;
        end
        errors = 0;
        pops = 0;
        inserts = 0;
        replaces = 0;
        cycles = 0;
        forward5 = 0;
        forward6 = 0;
        leaf_insert = 0;
        leaf_pop = 0;
        level6_insert_forward = 0;
        summary6_bypass = 0;
        summary7_bypass = 0;
        for (n = 0; n < 5; n = n + 1)
            forward_upper[n] = 0;
        pop_req = 1'b0;
        ins_valid = 1'b0;
        ins_key = 23'd0;
        ins_index = 9'd0;
        base = 23'h7c0000;
        rst_n = 1'b0;
        idle(3);
        rst_n = 1'b1;
        idle(3);

        // back-to-back pops: root 10, level 1 holds 20 and 50, children of 20 are 30 and 60
        insert_key(WRAP_BASE + 10);
        insert_key(WRAP_BASE + 30);
        insert_key(WRAP_BASE + 50);
        insert_key(WRAP_BASE + 20);
        insert_key(WRAP_BASE + 55);
        insert_key(WRAP_BASE + 60);
        idle(8);
        if (dut.node_value[31:9] !== wrapped(10) || dut.node_value[63:41] !== wrapped(20) ||
            dut.node_value[95:73] !== wrapped(50) || dut.node_value[127:105] !== wrapped(30) ||
            dut.node_value[159:137] !== wrapped(60)) begin
            if (errors < 20) $display("ERROR: heap shape not built: %h %h %h %h %h", dut.node_value[31:9], dut.node_value[63:41], dut.node_value[95:73], dut.node_value[127:105], dut.node_value[159:137]);
            errors = errors + 1;
        end
        pop_expect(WRAP_BASE + 10);
        pop_expect(WRAP_BASE + 20);
        pop_expect(WRAP_BASE + 30);
        pop_expect(WRAP_BASE + 50);
        pop_expect(WRAP_BASE + 55);
        pop_expect(WRAP_BASE + 60);
        expect_empty("back_to_back_pops");

        // insert into an empty heap, pop two cycles later
        insert_key(WRAP_BASE + 7);
        pop_expect(WRAP_BASE + 7);
        insert_key(WRAP_BASE + 9);
        insert_key(WRAP_BASE + 8);
        pop_expect(WRAP_BASE + 8);
        pop_expect(WRAP_BASE + 9);
        expect_empty("empty_heap_insert_pop");

        // insert into an empty leaf of the occupied set, then pops
        insert_key(WRAP_BASE + 10);
        insert_key(WRAP_BASE + 20);
        insert_key(WRAP_BASE + 30);
        pop_expect(WRAP_BASE + 10);
        pop_expect(WRAP_BASE + 20);
        pop_expect(WRAP_BASE + 30);
        expect_empty("empty_leaf_insert_pop");

        // back-to-back inserts on one path: each new key becomes the root
        for (n = 0; n < 255; n = n + 1)
            insert_key(WRAP_BASE + 2000 - 4 * n);
        slot(1'b0, 1'b1, 23'd5, 9'd0);
        if (inserts != 6 + 3 + 3 + 255) begin
            if (errors < 20) $display("ERROR: insert issued into a full heap");
            errors = errors + 1;
        end
        for (n = 254; n >= 0; n = n - 1)
            pop_expect(WRAP_BASE + 2000 - 4 * n);
        expect_empty("descending_inserts");

        for (n = 0; n < 255; n = n + 1)
            insert_key(WRAP_BASE + 4 * n);
        for (n = 0; n < 255; n = n + 1)
            pop_expect(WRAP_BASE + 4 * n);
        expect_empty("ascending_inserts");

        // empty leaf at level 7 of a full heap, refilled and pulled up at once
        for (n = 0; n < 255; n = n + 1)
            insert_key(WRAP_BASE + (($random(seed) & 32'h7fffffff) % 4000));
        for (round = 0; round < 200; round = round + 1) begin
            slot(1'b1, 1'b0, 23'd0, 9'd0);
            insert_key(last_pop_key + 1 + (($random(seed) & 32'h7fffffff) % 3000));
            slot(1'b1, 1'b0, 23'd0, 9'd0);
            slot(1'b1, 1'b0, 23'd0, 9'd0);
            insert_key(last_pop_key + (($random(seed) & 32'h7fffffff) % 40));
            insert_key(last_pop_key + 3500);
        end
        drain;
        expect_empty("leaf_insert_then_pop");

        // replace sequences on a full heap
        for (n = 0; n < 255; n = n + 1)
            insert_key(base + (($random(seed) & 32'h7fffffff) % 60000));
        for (round = 0; round < 3000; round = round + 1) begin
            case (round % 4)
                0: slot(1'b1, 1'b1, root_key + 23'd100000, free_index($random(seed) & 511));
                1: slot(1'b1, 1'b1, root_key, free_index($random(seed) & 511));
                2: slot(1'b1, 1'b1, root_key + (($random(seed) & 32'h7fffffff) % 90000), free_index($random(seed) & 511));
                default: slot(1'b1, 1'b1, root_key + 23'd1, free_index($random(seed) & 511));
            endcase
        end
        drain;
        expect_empty("full_heap_replace");

        // random mixes
        for (round = 0; round < rounds; round = round + 1) begin
            random_mix(3000, 30, 80);
            random_mix(3000, 70, 70);
            random_mix(3000, 90, 30);
            random_mix(3000, 100, 100);
        end
        drain;
        expect_empty("random_mix");

        $display("operations: %0d inserts, %0d pops, %0d replaces in %0d cycles", inserts, pops, replaces, cycles);
        $display("pipeline events: level-0 to level-4 bypass %0d %0d %0d %0d %0d",
                 forward_upper[0], forward_upper[1], forward_upper[2], forward_upper[3], forward_upper[4]);
        $display("pipeline events: level-5 bypass %0d, level-6 bypass %0d, insert bypass at level 5 %0d, leaf reserve %0d, leaf clear %0d, pair summary bypass %0d and %0d",
                 forward5, forward6, level6_insert_forward, leaf_insert, leaf_pop, summary6_bypass, summary7_bypass);
        if (forward_upper[0] == 0 || forward_upper[1] == 0 || forward_upper[2] == 0 || forward_upper[3] == 0 || forward_upper[4] == 0 ||
            forward5 == 0 || forward6 == 0 || level6_insert_forward == 0 || leaf_insert == 0 || leaf_pop == 0 || summary6_bypass == 0 || summary7_bypass == 0) begin
            if (errors < 20) $display("ERROR: a bypass or leaf case was never reached");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("HEAP TEST PASS");
        else
            $display("HEAP TEST FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("HEAP TEST FAIL: watchdog");
        $finish;
    end

endmodule
