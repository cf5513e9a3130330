`timescale 1ns/1ps

module sch_port_tb;

    parameter FRAMES = 16;

    localparam MAX_DESC = 8192;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         enq_valid = 1'b0;
    reg  [31:0] enq_deadline = 32'd0;
    reg  [39:0] enq_data = 40'd0;
    reg         deq_req_valid = 1'b0;
    reg         cfg_req_valid = 1'b0;
    reg         cfg_write = 1'b0;
    reg  [7:0]  cfg_addr = 8'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    reg  [3:0]  frame_shift = 4'd12;
    reg  [31:0] time_now = 32'd0;
    wire        enq_ready;
    wire        deq_valid;
    wire [39:0] deq_data;
    wire        deq_credit;
    wire        cfg_rsp_valid;
    wire [31:0] cfg_rdata;
    wire [1:0]  scan_out;

    sch_port #(
        .FRAMES(FRAMES)
    ) dut (
        .clk_core(clk),
        .rst_core_n(rst_n),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(2'b00),
        .scan_out(scan_out),
        .enq_valid(enq_valid),
        .enq_ready(enq_ready),
        .enq_deadline(enq_deadline),
        .enq_data(enq_data),
        .deq_req_valid(deq_req_valid),
        .deq_valid(deq_valid),
        .deq_data(deq_data),
        .deq_credit(deq_credit),
        .cfg_req_valid(cfg_req_valid),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rsp_valid(cfg_rsp_valid),
        .cfg_rdata(cfg_rdata),
        .cfg_frame_shift(frame_shift),
        .time_now(time_now)
    );

    always #4.3475 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        time_now <= time_now + 32'd1;
    end

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR cycle %0d: %0s", cycle, text);
        end
    endtask

    // descriptor records
    reg  [31:0] rec_deadline [0:MAX_DESC-1];
    integer     rec_push_cycle [0:MAX_DESC-1];
    integer     rec_pop_cycle [0:MAX_DESC-1];
    reg         rec_sent [0:MAX_DESC-1];
    reg         rec_out [0:MAX_DESC-1];
    reg         rec_in_heap [0:MAX_DESC-1];
    integer     rec_insert_cycle [0:MAX_DESC-1];
    reg         rec_tagged [0:MAX_DESC-1];
    reg         rec_beyond [0:MAX_DESC-1];
    reg  [12:0] rec_of_index [0:511];
    integer     pushed = 0;
    integer     popped = 0;
    integer     order_errors = 0;
    reg         strict = 1'b0;
    reg         beyond_strict = 1'b0;
    integer     pop_log [0:MAX_DESC-1];

    // push queue, filled by the tests and sent as the flow control allows
    reg  [31:0] queue_deadline [0:MAX_DESC-1];
    integer     queue_write = 0;
    integer     queue_read = 0;
    reg  [2:0]  ready_history = 3'd0;
    integer     push_gap = 0;
    integer     gap_count = 0;

    task push;
        input [31:0] deadline;
        begin
            queue_deadline[queue_write] = deadline;
            queue_write = queue_write + 1;
        end
    endtask

    // the top may send for two cycles after enq_ready falls
    wire send_allowed = enq_ready | ready_history[0];

    always @(posedge clk) begin
        ready_history <= {ready_history[1:0], enq_ready};
        enq_valid <= 1'b0;
        if (rst_n && queue_read < queue_write && send_allowed && gap_count == 0) begin
            enq_valid <= 1'b1;
            enq_deadline <= queue_deadline[queue_read];
            enq_data <= {8'h5a, 19'd0, queue_read[12:0]};
            rec_deadline[queue_read] = queue_deadline[queue_read];
            rec_push_cycle[queue_read] = cycle;
            rec_sent[queue_read] = 1'b1;
            queue_read = queue_read + 1;
            pushed = pushed + 1;
            gap_count <= push_gap;
        end else if (gap_count != 0) begin
            gap_count <= gap_count - 1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && dut.enq.buffer_count > 3'd4)
            fail("enqueue buffer overflow");
    end

    // requester: one request every two cycles at most, only for unclaimed entries
    reg     pop_enable = 1'b0;
    integer credits = 0;
    integer last_request = -10;
    integer request_cycle [0:15];
    integer request_write = 0;
    integer request_read = 0;
    integer latency_max = 0;

    always @(posedge clk) begin
        deq_req_valid <= 1'b0;
        if (rst_n) begin
            if (pop_enable && (credits + (deq_credit ? 1 : 0)) > 0 && cycle - last_request >= 1 && !deq_req_valid) begin
                deq_req_valid <= 1'b1;
                last_request = cycle + 1;
                credits = credits - 1;
                request_cycle[request_write % 16] = cycle + 1;
                request_write = request_write + 1;
            end
            if (deq_credit)
                credits = credits + 1;
        end
    end

    // store and heap monitors
    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.push_go)
                rec_of_index[dut.push_index] <= dut.push_word[63:24];
            if (dut.enq.advance) begin
                rec_tagged[dut.enq.descriptor[12:0]] <= dut.enq.beyond | dut.enq.late | (~dut.enq.above & ~dut.enq.to_heap);
                rec_beyond[dut.enq.descriptor[12:0]] <= dut.enq.beyond;
            end
            if (dut.ins_take) begin
                rec_in_heap[rec_of_index[dut.ins_index]] <= 1'b1;
                rec_insert_cycle[rec_of_index[dut.ins_index]] <= cycle;
            end
        end
    end

    reg trace = 1'b0;

    always @(posedge clk) begin
        if (trace && rst_n) begin
            if (dut.ins_take)
                $display("  trace %0d insert key %h index %0d seq %0d", cycle, dut.ins_key, dut.ins_index, rec_of_index[dut.ins_index]);
            if (dut.pop_take)
                $display("  trace %0d pop key %h index %0d seq %0d", cycle, dut.root_key, dut.root_index, rec_of_index[dut.root_index]);
            if (dut.ring.fire)
                $display("  trace %0d move frame %0d walk %0d", cycle, dut.ring.current_frame, dut.ring.walk_ahead);
            if (dut.detach)
                $display("  trace %0d detach key %h head %0d count %0d", cycle, dut.detach_key, dut.detach_head, dut.detach_count);
        end
    end

    reg reported_x = 1'b0;
    reg reported_map = 1'b0;

    always @(posedge clk) begin
        if (rst_n && !reported_map && ((^dut.free_map.bank1.available) === 1'bx || (^dut.free_map.bank0.available) === 1'bx)) begin
            reported_map = 1'b1;
            fail("unknown bit in the free map");
            $display("  map: release %b %b pop %b root %b %b", dut.release_valid, dut.release_index, dut.pop_take, dut.root_valid, dut.root_index);
        end
    end

    always @(posedge clk) begin
        if (rst_n && !reported_x && (^{dut.occupancy, dut.drain.claims, dut.bank_ready, dut.push_go, dut.drain_go, dut.pop_take, dut.ins_take} === 1'bx)) begin
            reported_x = 1'b1;
            fail("unknown value in control state");
            $display("  x: occupancy %b claims %b ready %b push_go %b drain_go %b pop %b ins %b release %b %b walk_next %b",
                     dut.occupancy, dut.drain.claims, dut.bank_ready, dut.push_go, dut.drain_go, dut.pop_take, dut.ins_take,
                     dut.release_valid, dut.release_index, dut.drain.walk_next);
        end
    end

    // dequeue checks
    integer pop_issue [0:15];
    integer pop_issue_write = 0;
    integer pop_issue_read = 0;
    reg [12:0] expected_seq [0:15];

    function serial_less;
        input [31:0] a;
        input [31:0] b;
        reg [31:0] d;
        begin
            d = a - b;
            serial_less = d[31];
        end
    endfunction

    integer k;
    integer issued_at;
    integer latency;
    reg [12:0] seq;

    always @(posedge clk) begin
        if (rst_n && dut.pop_take) begin
            pop_issue[pop_issue_write % 16] = cycle;
            expected_seq[pop_issue_write % 16] = rec_of_index[dut.root_index];
            pop_issue_write = pop_issue_write + 1;
        end
        if (rst_n && deq_valid) begin
            seq = deq_data[12:0];
            if (pop_issue_read >= pop_issue_write)
                fail("deq_valid without a pop");
            else begin
                issued_at = pop_issue[pop_issue_read % 16];
                if (cycle - issued_at != 2)
                    fail("deq_valid not two cycles after issue");
                if (seq != expected_seq[pop_issue_read % 16])
                    fail("deq_data is not the root's descriptor");
                pop_issue_read = pop_issue_read + 1;
            end
            if (request_read >= request_write)
                fail("deq_valid without a request");
            else begin
                latency = cycle - request_cycle[request_read % 16];
                if (latency > latency_max)
                    latency_max = latency;
                if (latency < 3 || latency > 4)
                    fail("dequeue latency out of range");
                request_read = request_read + 1;
            end
            if (deq_data[39:32] != 8'h5a || !rec_sent[seq] || rec_out[seq])
                fail("descriptor unknown or duplicated");
            else begin
                rec_out[seq] = 1'b1;
                rec_pop_cycle[seq] = cycle;
                pop_log[popped] = seq;
                popped = popped + 1;
                // no untagged descriptor in the heap may be earlier, and in strict
                // runs none pushed more than a few cycles before the pop
                if (!rec_tagged[seq]) begin
                    for (k = 0; k < queue_read; k = k + 1) begin
                        if (rec_sent[k] && !rec_out[k] && !rec_tagged[k] && serial_less(rec_deadline[k], rec_deadline[seq]) &&
                            ((rec_in_heap[k] && rec_insert_cycle[k] < issued_at && cycle - rec_push_cycle[k] > 40) ||
                             (strict && issued_at - rec_push_cycle[k] > 16))) begin
                            order_errors = order_errors + 1;
                            if (order_errors < 5)
                                $display("ORDER cycle %0d: %0d (deadline %0d) left before %0d (deadline %0d)",
                                         cycle, seq, rec_deadline[seq], k, rec_deadline[k]);
                        end
                    end
                end
                // beyond the horizon, push order among those in the heap together
                if (beyond_strict && rec_beyond[seq]) begin
                    k = 0;
                    while (k < seq && !(rec_beyond[k] && rec_in_heap[k] && !rec_out[k] && rec_insert_cycle[k] < issued_at))
                        k = k + 1;
                    if (k < seq) begin
                        order_errors = order_errors + 1;
                        if (order_errors < 5)
                            $display("ORDER cycle %0d: beyond %0d (pushed in cycle %0d) left before %0d (pushed in cycle %0d)",
                                     cycle, seq, rec_push_cycle[seq], k, rec_push_cycle[k]);
                    end
                end
            end
        end
    end

    // current frame against real time at each frame boundary
    reg         boundary_watch = 1'b0;
    reg         boundary_open = 1'b0;
    reg  [31:0] watch_frame;
    integer     boundary_cycle;
    integer     boundary_heap;
    integer     boundaries = 0;
    integer     boundaries_held = 0;
    integer     boundary_lag;
    integer     boundary_lag_max = 0;

    always @(posedge clk) begin
        if (boundary_watch) begin
            if ((time_now >> frame_shift) != watch_frame) begin
                if (boundary_open)
                    fail("current frame missed a whole frame");
                watch_frame = time_now >> frame_shift;
                boundary_cycle = cycle;
                boundary_heap = dut.heap_count;
                boundary_open = 1'b1;
            end
            if (boundary_open && !serial_less(dut.current_frame, watch_frame)) begin
                boundary_open = 1'b0;
                boundary_lag = cycle - boundary_cycle;
                boundaries = boundaries + 1;
                if (boundary_heap != 0)
                    boundaries_held = boundaries_held + 1;
                if (boundary_lag > boundary_lag_max)
                    boundary_lag_max = boundary_lag;
                $display("  frame %0d: current frame after %0d cycles, heap %0d at the boundary",
                         watch_frame, boundary_lag, boundary_heap);
            end
            if (boundary_open && cycle - boundary_cycle == 17)
                fail("current frame more than 16 cycles behind real time");
            if (dut.ring.nonempty != 0)
                fail("a frame list holds descriptors");
        end
    end

    // beyond pushes classified and words taken between two rollovers
    reg         number_watch = 1'b0;
    integer     numbers_used = 0;
    integer     numbers_used_max = 0;
    integer     words_taken = 0;
    integer     words_taken_max = 0;
    integer     number_waits = 0;

    always @(posedge clk) begin
        if (number_watch) begin
            if (dut.ring.fire & dut.ring.roll_next) begin
                numbers_used = 0;
                words_taken = 0;
            end
            if (dut.enq.advance & dut.enq.beyond)
                numbers_used = numbers_used + 1;
            if (enq_valid)
                words_taken = words_taken + 1;
            if (dut.enq.class_valid & dut.enq.beyond & ~dut.enq.advance & ~dut.enq.roll_hold & dut.enq.store_room & ~dut.enq.stage_valid)
                number_waits = number_waits + 1;
            if (numbers_used > numbers_used_max)
                numbers_used_max = numbers_used;
            if (words_taken > words_taken_max)
                words_taken_max = words_taken;
        end
    end

    // configuration access
    reg [31:0] read_result;

    task cfg_read;
        input [7:0] address;
        integer wait_cycles;
        begin
            @(negedge clk);
            cfg_req_valid = 1'b1;
            cfg_write = 1'b0;
            cfg_addr = address;
            @(negedge clk);
            cfg_req_valid = 1'b0;
            @(negedge clk);
            if (!cfg_rsp_valid)
                fail("no response two cycles after a read");
            read_result = cfg_rdata;
            @(negedge clk);
            if (cfg_rsp_valid)
                fail("response longer than one cycle");
        end
    endtask

    task cfg_write_word;
        input [7:0] address;
        input [31:0] value;
        begin
            @(negedge clk);
            cfg_req_valid = 1'b1;
            cfg_write = 1'b1;
            cfg_addr = address;
            cfg_wdata = value;
            @(negedge clk);
            cfg_req_valid = 1'b0;
            cfg_write = 1'b0;
            @(negedge clk);
            if (cfg_rsp_valid)
                fail("response to a write");
        end
    endtask

    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task wait_sent;
        begin
            while (queue_read < queue_write)
                @(posedge clk);
            wait_cycles(20);
        end
    endtask

    task wait_drained;
        input integer limit;
        integer start;
        begin
            start = cycle;
            while (popped < queue_read && cycle - start < limit)
                @(posedge clk);
            if (popped != queue_read) begin
                $display("  popped %0d of %0d", popped, queue_read);
                fail("descriptors left behind");
            end
        end
    endtask

    function [31:0] frame_of;
        input [31:0] deadline;
        begin
            frame_of = deadline >> frame_shift;
        end
    endfunction

    // expected order for directed cases
    integer pop_log_expected [0:63];

    task expect_order;
        input integer first;
        input integer count;
        input [8*40-1:0] name;
        integer i;
        reg ok;
        begin
            ok = 1'b1;
            for (i = 0; i < count; i = i + 1)
                if (pop_log[first + i] != pop_log_expected[i])
                    ok = 1'b0;
            if (!ok) begin
                fail(name);
                for (i = 0; i < count; i = i + 1)
                    $display("  position %0d: got %0d expected %0d", i, pop_log[first + i], pop_log_expected[i]);
            end
        end
    endtask

    integer i;
    integer base;
    integer start_cycle;
    integer value0;
    integer value1;
    integer value2;
    integer value3;
    reg [8*32-1:0] test;
    reg [31:0] seed;
    reg [31:0] now;

    initial begin
        for (i = 0; i < MAX_DESC; i = i + 1) begin
            rec_sent[i] = 1'b0;
            rec_out[i] = 1'b0;
            rec_in_heap[i] = 1'b0;
            rec_tagged[i] = 1'b0;
            rec_beyond[i] = 1'b0;
            rec_pop_cycle[i] = -1;
        end
        if (!$value$plusargs("test=%s", test))
            test = "random";
        if ($test$plusargs("trace"))
            trace = 1'b1;
        if (test == "walk_order" || test == "early_walk" || test == "beyond_order")
            strict = 1'b1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (test == "random_pause" || test == "early_walk" || test == "held_rollover" || test == "beyond_order" || test == "long_frame" || test == "pause" ||
            test == "beyond_steady" || test == "steady_rollover" || test == "beyond_numbers")
            frame_shift = 4'd9;
        if (test == "beyond_steady" || test == "beyond_numbers")
            beyond_strict = 1'b1;
        wait_cycles(3);
        rst_n = 1'b1;
        wait_cycles(5);

        if (test == "random") begin
            // mixed traffic around the current frame, pops at full rate
            pop_enable = 1'b1;
            for (i = 0; i < 3000; i = i + 1) begin
                now = time_now;
                value0 = $random(seed);
                case (value0 & 7)
                    0: push(now - (($random(seed) & 32'h7fffffff) % (FRAMES << (frame_shift + 1))));
                    1: push(now + (($random(seed) & 32'h7fffffff) % (FRAMES << (frame_shift + 2))));
                    default: push(now + (($random(seed) & 32'h7fffffff) % (FRAMES << frame_shift)));
                endcase
                wait_cycles(($random(seed) & 3) + 1);
            end
            wait_sent;
            wait_drained(FRAMES * 5 << frame_shift);
        end

        if (test == "random_pause") begin
            // short frames, wide deadlines and pops that stop and start
            for (i = 0; i < 4000; i = i + 1) begin
                now = time_now;
                value0 = $random(seed);
                case (value0 & 7)
                    0: push(now - (($random(seed) & 32'h7fffffff) % (FRAMES << 11)));
                    1: push(now + (($random(seed) & 32'h7fffffff) % (FRAMES << 11)));
                    2: push(now + (($random(seed) & 32'h7fffffff) % 600));
                    default: push(now + (($random(seed) & 32'h7fffffff) % (FRAMES << 9)));
                endcase
                if ((i % 700) == 0)
                    pop_enable = ~pop_enable;
                wait_cycles(($random(seed) & 3) + 1);
            end
            pop_enable = 1'b1;
            wait_sent;
            wait_drained(FRAMES * 8 << 11);
        end

        if (test == "walk_order") begin
            // a frame walked while pops run: no pop may overtake an unwalked descriptor
            pop_enable = 1'b1;
            now = time_now;
            value0 = frame_of(now) + 2;
            for (i = 0; i < 200; i = i + 1)
                push((value0 << frame_shift) + (($random(seed) & 32'h7fffffff) % (1 << frame_shift)));
            wait_sent;
            for (i = 0; i < 100; i = i + 1) begin
                push(((value0 + 1) << frame_shift) + (($random(seed) & 32'h7fffffff) % (1 << frame_shift)));
                wait_cycles(3);
            end
            wait_sent;
            wait_drained(FRAMES * 4 << frame_shift);
        end

        if (test == "early_walk") begin
            // the walk frame jumps ahead, then earlier deadlines still leave first
            now = time_now;
            base = now;
            push(base + (FRAMES - 3) * 512 + 100);
            wait_sent;
            wait_cycles(10);
            cfg_read(8'h02);
            value0 = read_result;
            cfg_read(8'h0b);
            $display("  current frame %0d, walk frame %0d (time frame %0d)", value0, read_result, frame_of(time_now));
            if (value0 != frame_of(time_now))
                fail("current frame left real time");
            if (read_result != frame_of(base + (FRAMES - 3) * 512 + 100))
                fail("walk frame did not jump to the non-empty list");
            push(base + 6 * 512 + 50);
            push(base + 300);
            wait_sent;
            wait_cycles(20);
            pop_enable = 1'b1;
            wait_drained(2000);
            pop_log_expected[0] = 2;
            pop_log_expected[1] = 1;
            pop_log_expected[2] = 0;
            expect_order(0, 3, "early_walk order (B, A, X)");
        end

        if (test == "held_rollover") begin
            // rollover holds while an old descriptor sits in a paused port
            now = time_now;
            push(now + 20);
            wait_sent;
            value0 = frame_of(now + 20);
            wait_cycles((2 * FRAMES + 2) * 512);
            cfg_read(8'h02);
            $display("  current frame %0d, root frame %0d, time frame %0d", read_result, value0, frame_of(time_now));
            if (read_result != value0 + FRAMES - 1)
                fail("current frame did not stop at the root's frame + FRAMES - 1");
            now = time_now;
            push(now + 3000);
            push(now + 100);
            push(now + 2000);
            wait_sent;
            cfg_read(8'h09);
            if (read_result != 3)
                fail("BEYOND_COUNT is not 3");
            pop_enable = 1'b1;
            while (popped == 0)
                @(posedge clk);
            pop_enable = 1'b0;
            wait_cycles(100);
            pop_enable = 1'b1;
            wait_drained(4000);
            pop_log_expected[0] = 0;
            pop_log_expected[1] = 1;
            pop_log_expected[2] = 2;
            pop_log_expected[3] = 3;
            expect_order(0, 4, "held_rollover order (A first, then arrival order)");
        end

        if (test == "saturated_port") begin
            // full heap and a long current list, requests on every allowed cycle,
            // pushes must still be written
            now = time_now;
            for (i = 0; i < 455; i = i + 1)
                push(now - 100 - ($random(seed) & 1023));
            wait_sent;
            wait_cycles(200);
            cfg_read(8'h01);
            value0 = read_result;
            cfg_read(8'h00);
            $display("  heap %0d, store %0d", value0, read_result);
            if (value0 != 255 || read_result != 455)
                fail("setup of a full heap and a current list failed");
            cfg_read(8'h05);
            value1 = read_result;
            start_cycle = cycle;
            value2 = pushed;
            pop_enable = 1'b1;
            for (i = 0; i < 400; i = i + 1)
                push(now + (3 << frame_shift) + i);
            wait_cycles(400);
            value3 = pushed - value2;
            cfg_read(8'h05);
            $display("  pushes accepted in 400 cycles: %0d, heap ops per cycle %0.3f",
                     value3, (read_result - value1) * 1.0 / (cycle - start_cycle));
            if (value3 < 100)
                fail("pushes starved while pops and drain run");
            if ((read_result - value1) * 1.0 / (cycle - start_cycle) < 0.49)
                fail("heap operations below 0.5 per cycle at a saturated port");
            wait_sent;
            wait_drained(20000);
        end

        if (test == "beyond_order") begin
            // burst of one flow beyond the horizon leaves in arrival order
            now = time_now;
            push(now + 40);
            wait_sent;
            now = time_now;
            for (i = 1; i <= 10; i = i + 1)
                push(now + i * FRAMES * 69);
            wait_sent;
            cfg_read(8'h09);
            $display("  beyond the horizon: %0d", read_result);
            if (read_result != 3)
                fail("BEYOND_COUNT is not 3");
            while (frame_of(time_now) < FRAMES + 1)
                @(posedge clk);
            pop_enable = 1'b1;
            wait_drained((FRAMES + 4) * 512);
            for (i = 0; i <= 10; i = i + 1)
                pop_log_expected[i] = i;
            expect_order(0, 11, "beyond_order order (arrival order)");
        end

        if (test == "beyond_steady") begin
            // pushes of frames F+65 to F+67 as fast as the port takes them, for
            // 3500 cycles from a rollover with pops at full rate
            while (dut.current_frame != frame_of(time_now))
                @(posedge clk);
            value0 = dut.current_frame;
            while (dut.current_frame == value0)
                @(posedge clk);
            pop_enable = 1'b1;
            value0 = dut.current_frame;
            now = value0;
            base = 0;
            value2 = 0;
            value3 = 0;
            start_cycle = cycle;
            while (cycle - start_cycle < 3500) begin
                @(negedge clk);
                if (queue_write - queue_read < 2)
                    push(((dut.current_frame + 65 + (($random(seed) & 32'h7fffffff) % 3)) << frame_shift) + ($random(seed) & 511));
                if (dut.current_frame != now) begin
                    now = dut.current_frame;
                    base = pushed;
                end
                if (pushed - base > value2)
                    value2 = pushed - base;
                if (dut.current_frame + 1 < frame_of(time_now))
                    value3 = value3 + 1;
            end
            $display("  current frame %0d to %0d, time frame %0d, %0d pushes, at most %0d in one frame",
                     value0, dut.current_frame, frame_of(time_now), pushed, value2);
            $display("  cycles with the current frame more than one behind real time: %0d", value3);
            wait_sent;
            wait_drained(FRAMES * 4 << frame_shift);
        end

        if (test == "steady_rollover") begin
            // pushes of the current frame into a port of fewer than 8, pops at full
            // rate, and the current frame must follow every boundary
            pop_enable = 1'b1;
            while (dut.current_frame != frame_of(time_now))
                @(posedge clk);
            @(negedge clk);
            watch_frame = frame_of(time_now);
            boundary_watch = 1'b1;
            start_cycle = cycle;
            while (boundaries_held < 8 && cycle - start_cycle < 16 * 512) begin
                @(negedge clk);
                if (queue_read == queue_write && pushed - popped < 8 && ($random(seed) & 1))
                    push((dut.current_frame << frame_shift) + ($random(seed) & 511));
            end
            @(negedge clk);
            boundary_watch = 1'b0;
            $display("  boundaries %0d, with the heap holding descriptors %0d, latest move %0d cycles after a boundary",
                     boundaries, boundaries_held, boundary_lag_max);
            if (boundaries_held < 5)
                fail("fewer than 5 boundaries with descriptors in the heap");
            wait_sent;
            wait_drained(4000);
        end

        if (test == "beyond_numbers") begin
            // the rollover held while pushes of frames F+65 to F+67 run as fast as
            // the port takes them with pops at full rate, then let go
            while (dut.current_frame != frame_of(time_now))
                @(posedge clk);
            value0 = dut.current_frame;
            while (dut.current_frame == value0)
                @(posedge clk);
            pop_enable = 1'b1;
            number_watch = 1'b1;
            value0 = dut.current_frame;

            // Real time is hidden from the ring to hold the rollover, so that the
            // flood offers more beyond pushes than the last frame has numbers.
            force dut.ring.time_passed = 1'b0;
            start_cycle = cycle;
            while (cycle - start_cycle < 1500) begin
                @(negedge clk);
                if (queue_write - queue_read < 2)
                    push(((dut.current_frame + 65 + (($random(seed) & 32'h7fffffff) % 3)) << frame_shift) + ($random(seed) & 511));
            end
            release dut.ring.time_passed;

            value1 = pushed;
            value2 = -1;
            start_cycle = cycle;
            while (cycle - start_cycle < 2000) begin
                @(negedge clk);
                if (queue_write - queue_read < 2)
                    push(((dut.current_frame + 65 + (($random(seed) & 32'h7fffffff) % 3)) << frame_shift) + ($random(seed) & 511));
                if (value2 < 0 && dut.current_frame != value0)
                    value2 = cycle - start_cycle;
            end
            number_watch = 1'b0;
            $display("  held frame %0d, pushes %0d while held, %0d after, frame moved %0d cycles after the release",
                     value0, value1, pushed - value1, value2);
            $display("  between two rollovers: at most %0d beyond pushes classified, %0d words taken, %0d cycles waiting for a number",
                     numbers_used_max, words_taken_max, number_waits);
            $display("  current frame %0d, time frame %0d", dut.current_frame, frame_of(time_now));
            if (numbers_used_max > (1 << frame_shift) - 1)
                fail("more beyond pushes between two rollovers than arrival numbers");
            if (words_taken_max <= (1 << frame_shift) - 1)
                fail("no more words taken between two rollovers than arrival numbers");
            if (number_waits == 0)
                fail("no beyond push waited for an arrival number");
            if (value2 < 0 || value2 > 100)
                fail("current frame did not move after the release");
            if (pushed - value1 < 500)
                fail("pushes did not go on after the release");
            if (dut.current_frame + 1 < frame_of(time_now))
                fail("current frame did not catch up with real time");
            wait_sent;
            wait_drained(FRAMES * 4 << frame_shift);
        end

        if (test == "store_fill") begin
            // paused port fills its store, then resumes
            now = time_now;
            for (i = 0; i < 600; i = i + 1)
                push(now + (($random(seed) & 32'h7fffffff) % (FRAMES << frame_shift)));
            wait_cycles(2000);
            cfg_read(8'h00);
            $display("  occupancy %0d, sent %0d", read_result, queue_read);
            if (read_result != 512)
                fail("store did not fill to 512");
            if (queue_read > 512 + 7)
                fail("partition took more words than it can hold");
            pop_enable = 1'b1;
            wait_sent;
            wait_drained(FRAMES * 4 << frame_shift);
            cfg_read(8'h00);
            if (read_result != 0)
                fail("store not empty after drain");
        end

        if (test == "pause") begin
            // full heap, port paused across more than FRAMES frames, then released
            now = time_now;
            for (i = 0; i < 300; i = i + 1)
                push(now + ($random(seed) & 511));
            for (i = 0; i < 100; i = i + 1)
                push(now + (($random(seed) & 32'h7fffffff) % (FRAMES << 9)));
            wait_sent;
            wait_cycles((FRAMES + 8) * 512);
            for (i = 0; i < 50; i = i + 1)
                push(time_now + (($random(seed) & 32'h7fffffff) % (FRAMES << 9)));
            wait_sent;
            cfg_read(8'h02);
            $display("  current frame %0d, time frame %0d", read_result, frame_of(time_now));
            pop_enable = 1'b1;
            wait_drained(20000);
        end

        if (test == "long_frame") begin
            // a frame that takes longer to walk than it lasts
            now = time_now;
            for (i = 0; i < 300; i = i + 1)
                push(now + 2 * 512 + ($random(seed) & 511));
            for (i = 0; i < 100; i = i + 1)
                push(now + 3 * 512 + ($random(seed) & 1023));
            pop_enable = 1'b1;
            wait_sent;
            wait_drained(20000);
        end

        if (test == "drain_rate") begin
            // a frame of 200 walks into a heap with room while pushes run, and
            // an old descriptor in the heap keeps the ring on real time
            now = time_now;
            push(now + 20);
            value0 = frame_of(now) + 1;
            for (i = 0; i < 200; i = i + 1)
                push((value0 << frame_shift) + i);
            wait_sent;
            cfg_read(8'h06);
            value1 = read_result;
            cfg_read(8'h07);
            value2 = read_result;
            push_gap = 3;
            for (i = 0; i < 300; i = i + 1)
                push(((value0 + 5) << frame_shift) + i);
            while (frame_of(time_now) <= value0 + 1)
                @(posedge clk);
            cfg_read(8'h06);
            value3 = read_result - value1;
            cfg_read(8'h07);
            value2 = read_result - value2;
            $display("  drained %0d in %0d cycles: %0.3f per cycle", value3, value2, value3 * 1.0 / value2);
            if (value3 != 200)
                fail("drain count is not 200");
            if (value3 * 1.0 / value2 < 0.5)
                fail("drain below 0.5 per cycle");
            pop_enable = 1'b1;
            wait_sent;
            wait_drained(FRAMES * 4 << frame_shift);
        end

        if (test == "shift_change") begin
            // an empty port follows real time, also across a new frame shift
            pop_enable = 1'b1;
            push(time_now + 5000);
            wait_sent;
            wait_drained(20000);
            wait_cycles(20000);
            cfg_read(8'h02);
            $display("  shift 12: current frame %0d, time frame %0d", read_result, frame_of(time_now));
            if (read_result + 1 < frame_of(time_now) || read_result > frame_of(time_now))
                fail("current frame does not follow real time on an empty port");
            frame_shift = 4'd9;
            wait_cycles(10);
            cfg_read(8'h02);
            $display("  shift 9: current frame %0d, time frame %0d", read_result, frame_of(time_now));
            if (read_result + 1 < frame_of(time_now) || read_result > frame_of(time_now))
                fail("current frame not set from real time after a new shift");
            now = time_now;
            push(now + 3 * 512 + 7);
            push(now + 100);
            push(now + 2 * 512 + 9);
            push(now + 40 * 512);
            wait_sent;
            wait_drained(60 * 512);
            pop_log_expected[0] = 2;
            pop_log_expected[1] = 3;
            pop_log_expected[2] = 1;
            pop_log_expected[3] = 4;
            expect_order(1, 4, "deadline order after a new shift");
            cfg_read(8'h02);
            if (read_result + 1 < frame_of(time_now) || read_result > frame_of(time_now))
                fail("current frame does not follow real time after the new shift");
        end

        if (test == "registers") begin
            cfg_read(8'h0a);
            if (read_result != FRAMES)
                fail("FRAMES register");
            cfg_write_word(8'h03, 32'hfffffffe);
            push(time_now + 10);
            push(time_now + 20);
            push(time_now + 30);
            wait_sent;
            cfg_read(8'h03);
            if (read_result != 32'd1)
                fail("PUSH_COUNT write and wrap");
            cfg_read(8'h00);
            if (read_result != 3)
                fail("OCCUPANCY");
            cfg_read(8'h01);
            if (read_result != 3)
                fail("HEAP_COUNT");
            cfg_write_word(8'h00, 32'd77);
            cfg_read(8'h00);
            if (read_result != 3)
                fail("OCCUPANCY is writable");
            cfg_read(8'h33);
            if (read_result != 0)
                fail("unmapped address");
            pop_enable = 1'b1;
            wait_drained(1000);
            cfg_read(8'h04);
            if (read_result != 3)
                fail("POP_COUNT");
            cfg_read(8'h05);
            if (read_result != 6)
                fail("HEAP_OPS");
        end

        wait_cycles(10);
        if (order_errors != 0)
            fail("deadline order");
        $display("test %0s: pushed %0d popped %0d latency max %0d order errors %0d", test, pushed, popped, latency_max, order_errors);
        if (errors == 0)
            $display("UNIT PASS %0s", test);
        else
            $display("UNIT FAIL %0s (%0d errors)", test, errors);
        $finish;
    end

    initial begin
        #(8.695 * 400000);
        $display("  state: buffer %0d stage %0d want %0d go %0d ready %b occupancy %0d roll_hold %0d claims %0d heap %0d walk %0d left %0d frame %0d",
                 dut.enq.buffer_count, dut.enq.stage_valid, dut.push_want, dut.push_go, dut.bank_ready, dut.occupancy,
                 dut.roll_hold, dut.drain.claims, dut.heap_count, dut.drain.walk_active, dut.drain.walk_left, dut.current_frame);
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
