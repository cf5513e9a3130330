`timescale 1ns/1ps
module tb_top;

    reg clk_core = 0;
    reg clk_pp = 0;
    reg rst_core_n = 0;
    reg rst_pp_n = 0;

    always #4.3475 clk_core = ~clk_core;
    reg pp_clock_on = 1;

    initial begin
        #1.3;
        forever begin
            #4.0;
            if (pp_clock_on) clk_pp = ~clk_pp;
        end
    end

    reg          in_valid;
    wire         in_ready;
    reg  [79:0]  in_data;
    wire         cfg_rsp_valid;
    reg          cfg_rsp_ready;
    wire [31:0]  cfg_rsp_data;
    reg  [3:0]   deq_req_valid;
    wire [3:0]   deq_req_ready;
    wire [3:0]   deq_valid;
    reg  [3:0]   deq_ready;
    wire [159:0] deq_data;
    wire [10:0]  scan_out;

    mirabelle_sch dut (
        .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_pp(clk_pp), .rst_pp_n(rst_pp_n),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .cfg_rsp_valid(cfg_rsp_valid), .cfg_rsp_ready(cfg_rsp_ready), .cfg_rsp_data(cfg_rsp_data),
        .deq_req_valid(deq_req_valid), .deq_req_ready(deq_req_ready),
        .deq_valid(deq_valid), .deq_ready(deq_ready), .deq_data(deq_data),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(11'd0), .scan_out(scan_out)
    );

    integer errors = 0;
    integer seed = 1;
    integer core_cycle = 0;
    integer pp_cycle = 0;

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 30) $display("ERROR t=%0t core=%0d: %0s", $time, core_cycle, what);
            if (errors >= 50) begin
                $display("UNIT FAIL (stopped after %0d errors)", errors);
                $finish;
            end
        end
    endtask

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_pp) pp_cycle <= pp_cycle + 1;

    // word source on clk_pp
    reg [79:0] words [0:131071];
    integer    word_count = 0;
    integer    word_index = 0;
    integer    gap_percent = 0;
    reg        source_on = 0;
    integer    accepted_words = 0;

    always @(posedge clk_pp) begin
        if (in_valid & in_ready) begin
            word_index = word_index + 1;
            accepted_words = accepted_words + 1;
        end
        in_valid <= source_on && (word_index < word_count) && (($urandom(seed) % 100) >= gap_percent);
        in_data <= words[word_index];
    end
    initial begin
        in_valid = 0;
        in_data = 0;
    end

    // word builders
    reg [39:0] sequence_number = 0;

    function [79:0] packet(input [8:0] flow, input [1:0] port, input [13:0] length, input [39:0] descriptor);
        packet = {2'b00, flow, port, length, 13'd0, descriptor};
    endfunction
    function [79:0] cfg_write(input [15:0] address, input [31:0] data);
        cfg_write = {2'b01, address, data, 30'd0};
    endfunction
    function [79:0] cfg_read(input [15:0] address);
        cfg_read = {2'b10, address, 62'd0};
    endfunction

    task push_word(input [79:0] w);
        begin
            words[word_count] = w;
            word_count = word_count + 1;
        end
    endtask

    task push_packet(input [8:0] flow, input [1:0] port, input [13:0] length);
        begin
            push_word(packet(flow, port, length, {6'd0, port, sequence_number[31:0]}));
            sequence_number = sequence_number + 1;
        end
    endtask

    // reference model in admission order
    reg [31:0] table0 [0:511];
    reg [31:0] table1 [0:511];
    reg [31:0] expected_deadline [0:3][0:65535];
    reg [39:0] expected_data [0:3][0:65535];
    integer    expected_head [0:3];
    integer    expected_tail [0:3];
    reg [31:0] expected_response [0:4095];
    reg        response_checked [0:4095];
    integer    response_head = 0;
    integer    response_tail = 0;
    integer    model_drops = 0;
    integer    model_refuses = 0;
    reg [3:0]  model_shift = 12;
    integer    admitted_packets = 0;
    integer    port_expect_empty = 0;
    integer    i;
    integer    p;

    task model_reset;
        begin
            for (i = 0; i < 512; i = i + 1) begin
                table0[i] = 0;
                table1[i] = 0;
            end
            for (p = 0; p < 4; p = p + 1) begin
                expected_head[p] = 0;
                expected_tail[p] = 0;
            end
            model_drops = 0;
            model_refuses = 0;
            model_shift = 12;
        end
    endtask

    task stamp(input [31:0] arrival, input [8:0] flow, input [13:0] length, output [31:0] deadline);
        reg [31:0] a;
        reg [31:0] last;
        reg [31:0] diff;
        reg [31:0] start;
        reg [63:0] cost;
        reg [31:0] finish;
        reg [31:0] delta;
        begin
            a = arrival << 4;
            last = table1[flow];
            diff = last - a;
            start = (diff >= 1 && diff < 32'h8000_0000) ? last : a;
            cost = (length * table0[flow][31:12]) >> 8;
            finish = start + cost[31:0];
            delta = finish - a;
            if (delta > 32'h4000_0000) begin
                finish = a + 32'h4000_0000;
                delta = 32'h4000_0000;
            end
            table1[flow] = finish;
            deadline = arrival + (delta >> 4) + (table0[flow][11:0] << 8);
        end
    endtask

    reg [79:0] head;
    reg [1:0]  kind;
    reg        bad;
    reg [15:0] address;
    reg [31:0] wdata;
    reg [31:0] deadline;
    reg [31:0] behind;
    reg        all_empty_hint = 0;
    reg        occupancy_check = 0;

    always @(posedge clk_core) begin
        // admission of a head word
        if (dut.u_admit.head_take) begin
            head = dut.u_admit.head_data;
            kind = head[79:78];
            bad = (kind == 3) || (kind == 0 && head[52:40] != 0) || (kind == 1 && head[29:0] != 0) || (kind == 2 && head[61:0] != 0);
            address = head[77:62];
            wdata = head[61:30];
            if (bad) begin
                model_drops = model_drops + 1;
            end else if (kind == 0) begin
                stamp(dut.time_now, head[77:69], head[66:53], deadline);
                p = head[68:67];
                expected_deadline[p][expected_tail[p] % 65536] = deadline;
                expected_data[p][expected_tail[p] % 65536] = head[39:0];
                expected_tail[p] = expected_tail[p] + 1;
                admitted_packets = admitted_packets + 1;
            end else if (kind == 1) begin
                if (address[15:10] == 0) begin
                    if (address[0]) table1[address[9:1]] = wdata;
                    else table0[address[9:1]] = wdata;
                end else if (address == 16'h0400) begin
                    if (wdata >= 9 && wdata <= 14 && all_empty_hint) model_shift = wdata[3:0];
                    else model_refuses = model_refuses + 1;
                end else if (address[15:10] == 2 && address[7:0] >= 3 && address[7:0] <= 9) begin
                end else begin
                    model_refuses = model_refuses + 1;
                end
            end else begin
                response_checked[response_tail % 4096] = 1;
                if (address[15:10] == 0) begin
                    expected_response[response_tail % 4096] = address[0] ? table1[address[9:1]] : table0[address[9:1]];
                end else if (address == 16'h0400) begin
                    expected_response[response_tail % 4096] = model_shift;
                end else if (address == 16'h0401) begin
                    expected_response[response_tail % 4096] = model_drops;
                end else if (address == 16'h0402) begin
                    expected_response[response_tail % 4096] = model_refuses;
                end else if (address == 16'h0403) begin
                    expected_response[response_tail % 4096] = dut.time_now;
                end else if (address == 16'h0404) begin
                    response_checked[response_tail % 4096] = 0;
                end else if (address == 16'h0800 && occupancy_check) begin
                    expected_response[response_tail % 4096] = 512;
                end else if (address[15:10] == 2 && address[7:0] <= 8'h0B) begin
                    response_checked[response_tail % 4096] = 0;
                end else begin
                    expected_response[response_tail % 4096] = 0;
                    model_refuses = model_refuses + 1;
                end
                response_tail = response_tail + 1;
            end
        end
        // scrub bubble
        if (dut.u_admit.bubble) begin
            wdata = dut.time_now << 4;
            behind = wdata - table1[dut.u_admit.scrub_flow];
            if (behind > 32'h4000_0000 && behind < 32'h8000_0000) table1[dut.u_admit.scrub_flow] = wdata - 32'h4000_0000;
        end
    end

    // checks at the partitions' enqueue pins
    wire [3:0]   enq_valid = dut.enq_valid;
    wire [127:0] enq_deadline = dut.enq_deadline;
    wire [159:0] enq_data = dut.enq_data;
    integer      enq_count = 0;

    always @(posedge clk_core) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (enq_valid[p]) begin
                enq_count = enq_count + 1;
                if (expected_head[p] == expected_tail[p]) begin
                    fail("descriptor at a partition with none expected");
                end else begin
                    if (enq_deadline[32*p +: 32] !== expected_deadline[p][expected_head[p] % 65536] ||
                        enq_data[40*p +: 40] !== expected_data[p][expected_head[p] % 65536]) begin
                        $display("  port %0d got %h/%h expected %h/%h", p, enq_deadline[32*p +: 32], enq_data[40*p +: 40],
                                 expected_deadline[p][expected_head[p] % 65536], expected_data[p][expected_head[p] % 65536]);
                        fail("wrong descriptor or deadline at a partition");
                    end
                    expected_head[p] = expected_head[p] + 1;
                end
            end
        end
    end

    // dequeue side
    reg [255:0] seen [0:1023];
    integer     request_percent = 100;
    integer     ready_percent = 100;
    integer     accept_time [0:3][0:255];
    integer     accept_head [0:3];
    integer     accept_tail [0:3];
    integer     latency_max = 0;
    integer     latency;
    integer     delivered = 0;
    reg [3:0]   last_valid;
    reg [3:0]   last_ready;
    reg [159:0] last_data;
    reg [3:0]   ready_last_cycle;
    reg [31:0]  number;
    reg         measure_latency = 1;

    initial begin
        for (i = 0; i < 1024; i = i + 1) seen[i] = 0;
        for (p = 0; p < 4; p = p + 1) begin
            accept_head[p] = 0;
            accept_tail[p] = 0;
        end
        deq_req_valid = 0;
        deq_ready = 4'hF;
        cfg_rsp_ready = 1;
        last_valid = 0;
        last_ready = 0;
        ready_last_cycle = 0;
    end

    always @(posedge clk_core) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (deq_req_ready[p] & ready_last_cycle[p] & rst_core_n) fail("deq_req_ready high two cycles in a row");
            if (deq_req_valid[p] & deq_req_ready[p]) begin
                accept_time[p][accept_tail[p] % 256] = core_cycle;
                accept_tail[p] = accept_tail[p] + 1;
            end
            if (last_valid[p] & ~last_ready[p] & rst_core_n & dut.core_rst_n) begin
                if (!deq_valid[p]) fail("deq_valid fell before the descriptor was taken");
                else if (deq_data[40*p +: 40] !== last_data[40*p +: 40]) fail("deq_data changed before it was taken");
            end
            if (deq_valid[p] & deq_ready[p]) begin
                number = deq_data[40*p +: 32];
                if (deq_data[40*p+32 +: 2] != p) fail("descriptor at the wrong port");
                if (seen[number / 256][number % 256]) fail("descriptor delivered twice");
                seen[number / 256][number % 256] = 1;
                delivered = delivered + 1;
            end
            // latency to the first cycle shown
            if (deq_valid[p] & (~last_valid[p] | last_ready[p])) begin
                if (accept_head[p] != accept_tail[p]) begin
                    latency = core_cycle - accept_time[p][accept_head[p] % 256];
                    accept_head[p] = accept_head[p] + 1;
                    if (measure_latency && latency > latency_max) latency_max = latency;
                end else begin
                    fail("descriptor without a request");
                end
            end
        end
        last_valid <= deq_valid;
        last_ready <= deq_ready;
        last_data <= deq_data;
        ready_last_cycle <= deq_req_ready;
        for (p = 0; p < 4; p = p + 1) begin
            deq_req_valid[p] <= (($urandom(seed) % 100) < request_percent);
            deq_ready[p] <= (($urandom(seed) % 100) < ready_percent);
        end
    end

    // configuration responses
    integer responses = 0;
    integer rsp_ready_percent = 100;
    reg     last_rsp_valid = 0;
    reg     last_rsp_ready = 0;
    reg [31:0] last_rsp_data;

    always @(posedge clk_pp) begin
        if (last_rsp_valid & ~last_rsp_ready & rst_pp_n) begin
            if (!cfg_rsp_valid) fail("cfg_rsp_valid fell before it was taken");
            else if (cfg_rsp_data !== last_rsp_data) fail("cfg_rsp_data changed before it was taken");
        end
        if (cfg_rsp_valid & cfg_rsp_ready) begin
            if (response_head == response_tail) begin
                fail("response with no read outstanding");
            end else begin
                if (response_checked[response_head % 4096] && cfg_rsp_data !== expected_response[response_head % 4096]) begin
                    $display("  response %0d got %h expected %h", response_head, cfg_rsp_data, expected_response[response_head % 4096]);
                    fail("wrong configuration response");
                end
                response_head = response_head + 1;
                responses = responses + 1;
            end
        end
        last_rsp_valid <= cfg_rsp_valid;
        last_rsp_ready <= cfg_rsp_ready;
        last_rsp_data <= cfg_rsp_data;
        cfg_rsp_ready <= (($urandom(seed) % 100) < rsp_ready_percent);
    end

    // reset rules at the ports
    always @(negedge rst_pp_n) begin
        #0.05;
        if (in_ready) fail("in_ready high after rst_pp_n fell");
        if (cfg_rsp_valid) fail("cfg_rsp_valid high after rst_pp_n fell");
    end
    always @(posedge clk_pp) begin
        if (!rst_pp_n && (in_ready || cfg_rsp_valid)) fail("in_ready or cfg_rsp_valid high while rst_pp_n is low");
    end
    always @(posedge clk_pp) begin
        if (in_ready && !dut.core_rst_n) fail("in_ready high while the core is in reset");
    end
    always @(posedge clk_core) begin
        if (!dut.core_rst_n && (deq_req_ready != 0 || deq_valid != 0)) fail("dequeue port active in core reset");
    end

    // helpers
    task wait_core(input integer n);
        repeat (n) @(posedge clk_core);
    endtask

    task wait_drained;
        integer limit;
        begin
            limit = 0;
            while ((word_index < word_count || response_head != response_tail ||
                    delivered != admitted_packets) && limit < 200000) begin
                @(posedge clk_core);
                limit = limit + 1;
            end
            if (limit >= 200000) begin
                $display("  drained: words %0d/%0d responses %0d/%0d delivered %0d/%0d", word_index, word_count,
                         response_head, response_tail, delivered, admitted_packets);
                fail("time-out waiting for the block to drain");
            end
            wait_core(20);
        end
    endtask

    task wait_in_ready;
        integer limit;
        begin
            limit = 0;
            while (!in_ready && limit < 5000) begin
                @(posedge clk_pp);
                limit = limit + 1;
            end
            if (limit >= 5000) fail("in_ready never rose");
        end
    endtask

    integer n;
    integer start_cycle;
    integer start_packets;
    integer mark;
    reg [8:0] flow;
    integer rate;
    integer budget;

    task configure_flows(input integer count);
        begin
            for (n = 0; n < count; n = n + 1) begin
                rate = 100 + ($urandom(seed) % 4000);
                budget = 1 + ($urandom(seed) % 40);
                push_word(cfg_write({6'd0, n[8:0], 1'b0}, {rate[19:0], budget[11:0]}));
            end
            push_word(cfg_read(16'h0001));
            push_word(cfg_read(16'h0000));
        end
    endtask

    task random_traffic(input integer count, input integer flows, input integer mix);
        integer r;
        begin
            for (n = 0; n < count; n = n + 1) begin
                r = $urandom(seed) % 1000;
                flow = $urandom(seed) % flows;
                if (mix && r < 10) begin
                    push_word(cfg_write({6'd0, flow, r[0]}, $urandom(seed)));
                end else if (mix && r < 20) begin
                    push_word(cfg_read({6'd0, flow, r[0]}));
                end else if (mix && r < 23) begin
                    push_word(cfg_read(16'h0400 + (r % 6)));
                end else if (mix && r < 25) begin
                    push_word(cfg_read(16'h0800 + (n % 4) * 16'h100 + ((n % 3 == 0) ? 16'h3 : ((n % 3 == 1) ? 16'hB : 16'hC))));
                end else if (mix && r < 26) begin
                    push_word(cfg_write(16'h0800 + (n % 4) * 16'h100 + ((n % 2) ? 16'h0 : 16'h6), 0));
                end else if (mix && r < 27) begin
                    push_word(cfg_write(16'h0401 + (r % 3), 1));
                end else if (mix && r < 30) begin
                    push_word({2'b00, flow, 2'd1, 14'd64, 13'd1, 40'd0});
                end else if (mix && r < 31) begin
                    push_word({2'b11, 78'd0});
                end else begin
                    push_packet(flow, $urandom(seed) % 4, 40 + ($urandom(seed) % 1500));
                end
            end
        end
    endtask

    // sequence
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        model_reset;
        rst_core_n = 0;
        rst_pp_n = 0;
        repeat (20) @(posedge clk_pp);
        rst_pp_n = 1;
        rst_core_n = 1;
        source_on = 1;
        wait_in_ready;
        $display("in_ready up at core cycle %0d", core_cycle);
        $fflush;
        if ((^{in_ready, cfg_rsp_valid, deq_req_ready, deq_valid, scan_out}) === 1'bx) fail("control output unknown after reset");
        $fflush;

        // flows, then saturated packets on random ports
        configure_flows(16);
        wait_drained;
        start_cycle = core_cycle;
        start_packets = admitted_packets;
        random_traffic(20000, 16, 0);
        wait (admitted_packets - start_packets >= 19000);
        $display("ingress_per_cycle %0.3f over %0d cycles", (admitted_packets - start_packets) * 1.0 / (core_cycle - start_cycle),
                 core_cycle - start_cycle);
        if ((admitted_packets - start_packets) * 1.0 / (core_cycle - start_cycle) < 0.99) fail("ingress below one per cycle");
        wait_drained;
        $display("phase saturated: delivered %0d latency max %0d errors %0d", delivered, latency_max, errors);
        $fflush;
        if (latency_max > 6) fail("dequeue latency above 6 cycles");

        // one flow back to back, configuration racing
        for (n = 0; n < 400; n = n + 1) push_packet(3, n % 4, 64);
        random_traffic(6000, 4, 1);
        wait_drained;
        $display("phase mixed: responses %0d delivered %0d errors %0d", responses, delivered, errors);
        $fflush;

        // backpressure on every output
        measure_latency = 0;
        ready_percent = 40;
        rsp_ready_percent = 30;
        request_percent = 60;
        gap_percent = 20;
        random_traffic(6000, 32, 1);
        wait_drained;
        ready_percent = 100;
        rsp_ready_percent = 100;
        request_percent = 100;
        gap_percent = 0;
        $display("phase backpressure: responses %0d delivered %0d errors %0d", responses, delivered, errors);
        $fflush;

        // one port paused until its store fills
        request_percent = 0;
        for (n = 0; n < 700; n = n + 1) push_packet(n % 8, 0, 100);
        for (n = 0; n < 50; n = n + 1) push_packet(n % 8, 1 + n % 3, 100);
        wait_core(3000);
        occupancy_check = 1;
        push_word(cfg_read(16'h0800));
        wait_core(100);
        occupancy_check = 0;
        $display("paused port: words accepted %0d of %0d", word_index, word_count);
        $fflush;
        if (word_index == word_count) fail("stream not held by the full port");
        request_percent = 100;
        wait_drained;
        $display("phase full store: delivered %0d errors %0d", delivered, errors);
        $fflush;

        // frame shift refused, then taken
        request_percent = 0;
        push_packet(1, 2, 64);
        push_word(cfg_write(16'h0400, 10));
        push_word(cfg_read(16'h0400));
        push_word(cfg_read(16'h0402));
        wait_core(200);
        request_percent = 100;
        wait_drained;
        all_empty_hint = 1;
        push_word(cfg_write(16'h0400, 15));
        push_word(cfg_write(16'h0400, 10));
        push_word(cfg_read(16'h0400));
        push_word(cfg_read(16'h0402));
        push_word(cfg_read(16'h0401));
        push_word(cfg_read(16'h0404));
        wait_drained;
        all_empty_hint = 0;
        if (dut.frame_shift != 10) fail("frame shift not applied");
        $display("phase frame shift: errors %0d", errors);
        $fflush;

        // clk_pp reset alone in mid-traffic with a read in flight
        push_word(cfg_read(16'h0801));
        random_traffic(3000, 16, 1);
        wait (word_index > word_count - 2000);
        @(posedge clk_pp);
        #1.5;
        rst_pp_n = 0;
        #0.1;
        if (in_ready || cfg_rsp_valid) fail("in_ready or cfg_rsp_valid still high after rst_pp_n fell");
        // words and responses of the lost session
        repeat (10) @(posedge clk_pp);
        word_index = word_count;
        rst_pp_n = 1;
        mark = pp_cycle;
        wait (dut.u_reset_ctrl.core_flush == 0);
        wait_core(10);
        response_head = response_tail;
        wait_in_ready;
        $display("in_ready back %0d clk_pp cycles after rst_pp_n rose", pp_cycle - mark);
        $fflush;
        push_word(cfg_read(16'h0400));
        for (n = 0; n < 200; n = n + 1) push_packet(n % 16, n % 4, 64);
        wait_drained;
        $display("phase pp reset: responses %0d delivered %0d errors %0d", responses, delivered, errors);
        $fflush;

        // clk_core reset alone in mid-traffic
        random_traffic(3000, 16, 0);
        wait (word_index > word_count - 2000);
        @(posedge clk_core);
        #2.0;
        rst_core_n = 0;
        mark = core_cycle;
        wait (dut.core_rst_n == 0);
        $display("core reset asserted %0d cycles after rst_core_n fell", core_cycle - mark);
        $fflush;
        model_reset;
        admitted_packets = 0;
        delivered = 0;
        for (i = 0; i < 1024; i = i + 1) seen[i] = 0;
        for (p = 0; p < 4; p = p + 1) begin
            accept_head[p] = 0;
            accept_tail[p] = 0;
        end
        wait_core(30);
        word_index = word_count;
        response_head = response_tail;
        rst_core_n = 1;
        @(posedge dut.core_rst_n);
        @(posedge clk_core);
        #0.5;
        if (deq_req_ready != 0 || deq_valid != 0) fail("dequeue port active in the first cycle after core reset");
        mark = core_cycle;
        wait_in_ready;
        $display("in_ready back %0d core cycles after the core reset ended", core_cycle - mark);
        $fflush;
        configure_flows(4);
        for (n = 0; n < 400; n = n + 1) push_packet(n % 4, n % 4, 64);
        wait_drained;
        $display("phase core reset: delivered %0d errors %0d", delivered, errors);
        $fflush;

        // first scrub bubble visits flow 0 at time 65536
        push_word(cfg_write(16'h0001, 32'd1048576 - 32'h4000_0000 - 32'd12345));
        push_word(cfg_write(16'h0003, 32'd1048576 - 32'h4000_0000 + 32'd12345));
        wait_drained;
        wait (dut.time_now > 32'd65600);
        push_word(cfg_read(16'h0001));
        push_word(cfg_read(16'h0003));
        push_packet(0, 1, 100);
        wait_drained;
        $display("phase scrub: flow 0 last finish %h, errors %0d", table1[0], errors);
        $fflush;
        if (table1[0] != 32'd1048576 + 32'd16 - 32'h4000_0000 && table1[0] == 32'd1048576 - 32'h4000_0000 - 32'd12345) fail("scrub did not move flow 0");

        // core reset with clk_pp stopped: the time-out path
        wait (clk_pp == 0);
        pp_clock_on = 0;
        rst_core_n = 0;
        mark = core_cycle;
        wait (dut.core_rst_n == 0);
        $display("core reset asserted %0d cycles after rst_core_n fell, clk_pp stopped", core_cycle - mark);
        $fflush;
        if (core_cycle - mark < 16) fail("core reset did not wait for the time-out");
        model_reset;
        admitted_packets = 0;
        delivered = 0;
        for (i = 0; i < 1024; i = i + 1) seen[i] = 0;
        wait_core(10);
        rst_core_n = 1;
        wait_core(40);
        pp_clock_on = 1;
        wait_in_ready;
        configure_flows(2);
        for (n = 0; n < 100; n = n + 1) push_packet(n % 2, n % 4, 64);
        wait_drained;
        $display("phase clk_pp stopped: delivered %0d errors %0d", delivered, errors);
        $fflush;

        // a short pulse on rst_core_n still resets the core once
        @(posedge clk_core);
        #1.0;
        rst_core_n = 0;
        wait_core(3);
        #1.0;
        rst_core_n = 1;
        mark = core_cycle;
        while (dut.core_rst_n && core_cycle - mark < 100) @(posedge clk_core);
        if (dut.core_rst_n) fail("short rst_core_n pulse did not reset the core");
        model_reset;
        admitted_packets = 0;
        delivered = 0;
        for (i = 0; i < 1024; i = i + 1) seen[i] = 0;
        wait_in_ready;
        configure_flows(2);
        for (n = 0; n < 100; n = n + 1) push_packet(n % 2, n % 4, 64);
        wait_drained;
        $display("phase short core reset: delivered %0d errors %0d", delivered, errors);
        $fflush;

`ifdef STANDIN
        errors = errors + dut.u_port0.errors + dut.u_port1.errors + dut.u_port2.errors + dut.u_port3.errors;
`endif
        $display("latency_max %0d", latency_max);
        if (errors == 0) $display("UNIT PASS");
        else $display("UNIT FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2_500_000;
        $display("UNIT FAIL (watchdog)");
        $finish;
    end

endmodule
