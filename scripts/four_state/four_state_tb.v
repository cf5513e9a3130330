`timescale 1ns/1ps

module four_state_tb;

    reg          clk_core = 1'b0;
    reg          clk_pp = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          rst_pp_n = 1'b0;
    reg          in_valid = 1'b0;
    reg  [79:0]  in_data = 80'd0;
    reg          cfg_rsp_ready = 1'b1;
    reg  [3:0]   deq_req_valid = 4'd0;
    reg  [3:0]   deq_ready = 4'hf;
    reg          scan_en = 1'b0;
    reg          scan_mode = 1'b0;
    reg  [10:0]  scan_in = 11'd0;

    wire         in_ready;
    wire         cfg_rsp_valid;
    wire [31:0]  cfg_rsp_data;
    wire [3:0]   deq_req_ready;
    wire [3:0]   deq_valid;
    wire [159:0] deq_data;
    wire [10:0]  scan_out;

    mirabelle_sch dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_pp(clk_pp),
        .rst_pp_n(rst_pp_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .cfg_rsp_valid(cfg_rsp_valid),
        .cfg_rsp_ready(cfg_rsp_ready),
        .cfg_rsp_data(cfg_rsp_data),
        .deq_req_valid(deq_req_valid),
        .deq_req_ready(deq_req_ready),
        .deq_valid(deq_valid),
        .deq_ready(deq_ready),
        .deq_data(deq_data),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks at unrelated phases

    always begin
        #4.347 clk_core = 1'b1;
        #4.348 clk_core = 1'b0;
    end

    initial begin
        #3.1;
        forever begin
            #4.0 clk_pp = 1'b1;
            #4.0 clk_pp = 1'b0;
        end
    end

    // unknown bits on the control outputs

    integer core_edges = 0;
    integer pp_edges = 0;
    integer samples [0:3];
    integer unknown [0:3];
    realtime first_unknown [0:3];
    reg [8*16-1:0] names [0:3];
    integer k;

    initial begin
        names[0] = "in_ready";
        names[1] = "cfg_rsp_valid";
        names[2] = "deq_req_ready";
        names[3] = "deq_valid";
        for (k = 0; k < 4; k = k + 1) begin
            samples[k] = 0;
            unknown[k] = 0;
            first_unknown[k] = 0.0;
        end
    end

    task sample(input integer index, input unknown_bit);
        begin
            samples[index] = samples[index] + 1;
            if (unknown_bit) begin
                if (unknown[index] == 0) begin
                    first_unknown[index] = $realtime;
                end
                unknown[index] = unknown[index] + 1;
            end
        end
    endtask

    // The bench holds both resets from time 0, and a reset level that never changes is
    // seen by the flops only at the first edge of their clock. The clk_pp outputs are
    // checked from the second clk_pp edge, and the clk_core outputs from edge 17, by
    // which the core must be in reset even with clk_pp stopped.
    always @(posedge clk_pp) begin
        pp_edges = pp_edges + 1;
        if (pp_edges >= 2) begin
            sample(0, ^in_ready === 1'bx);
            sample(1, ^cfg_rsp_valid === 1'bx);
        end
    end

    always @(posedge clk_core) begin
        core_edges = core_edges + 1;
        if (core_edges >= 17) begin
            sample(2, ^deq_req_ready === 1'bx);
            sample(3, ^deq_valid === 1'bx);
        end
    end

    task report;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                if (unknown[k] == 0) begin
                    $display("output %0s: %0d samples, none unknown", names[k], samples[k]);
                end else begin
                    $display("output %0s: %0d of %0d samples unknown, first at %.3f ns", names[k],
                             unknown[k], samples[k], first_unknown[k]);
                end
            end
        end
    endtask

    task stop(input [8*48-1:0] reason);
        begin
            report;
            $display("bench stopped: %0s at %.3f ns", reason, $realtime);
            $finish;
        end
    endtask

    // stimulus

    task send(input [79:0] word);
        integer wait_cycles;
        begin
            in_valid <= 1'b1;
            in_data <= word;
            wait_cycles = 0;
            @(posedge clk_pp);
            while (in_ready !== 1'b1) begin
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 200) begin
                    stop("in_ready held low");
                end
                @(posedge clk_pp);
            end
            in_valid <= 1'b0;
            in_data <= 80'd0;
        end
    endtask

    localparam [79:0] FLOW5_WORD0 = {2'b01, 16'h000a, 20'd377, 12'd4, 30'd0};
    localparam [79:0] STATUS_READ = {2'b10, 16'h0404, 62'd0};

    integer port;
    integer cycle;
    reg [3:0] returned;
    reg [31:0] status;
    reg [39:0] descriptors [0:3];

    initial begin
        repeat (24) @(posedge clk_pp);
        #1.3 rst_pp_n = 1'b1;
    end

    // Start-up takes the release synchronizer and handshake (under 10 cycles), the
    // 512-cycle flow-table sweep, and the open through the clk_pp synchronizer, so 640
    // cycles cover it with margin.
    initial begin
        repeat (40) @(posedge clk_core);
        #2.9 rst_core_n = 1'b1;
        repeat (640) @(posedge clk_core);
        if (in_ready !== 1'b1) begin
            stop("in_ready low after start-up");
        end

        // flow 5 at 10 Gb/s, then one packet per port and a status read
        @(posedge clk_pp);
        send(FLOW5_WORD0);
        for (port = 0; port < 4; port = port + 1) begin
            send({2'b00, 9'd5, port[1:0], 14'd64, 13'd0, 32'h0, port[7:0] + 8'h10});
        end
        send(STATUS_READ);

        cycle = 0;
        while (!(cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1)) begin
            cycle = cycle + 1;
            if (cycle > 200) begin
                stop("no configuration response");
            end
            @(posedge clk_pp);
        end
        status = cfg_rsp_data;

        // one dequeue request per port
        @(posedge clk_core);
        deq_req_valid <= 4'hf;
        returned = 4'd0;
        cycle = 0;
        while (returned !== 4'hf) begin
            @(posedge clk_core);
            for (port = 0; port < 4; port = port + 1) begin
                if (deq_req_ready[port] === 1'b1) begin
                    deq_req_valid[port] <= 1'b0;
                end
                if (deq_valid[port] === 1'b1 && !returned[port]) begin
                    returned[port] = 1'b1;
                    descriptors[port] = deq_data[40*port +: 40];
                end
            end
            cycle = cycle + 1;
            if (cycle > 300) begin
                stop("descriptors not returned");
            end
        end

        repeat (100) @(posedge clk_core);
        report;
        $display("status read 0x%08h, descriptors 0x%0h 0x%0h 0x%0h 0x%0h, %0d clk_core cycles", status,
                 descriptors[0], descriptors[1], descriptors[2], descriptors[3], core_edges);
        $display("bench: end");
        $finish;
    end

endmodule
