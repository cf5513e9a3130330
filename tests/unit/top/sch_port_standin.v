module sch_port #(
    parameter FRAMES = 32
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire        enq_valid,
    output reg         enq_ready,
    input  wire [31:0] enq_deadline,
    input  wire [39:0] enq_data,
    input  wire        deq_req_valid,
    output reg         deq_valid,
    output reg  [39:0] deq_data,
    output reg         deq_credit,
    input  wire        cfg_req_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_rsp_valid,
    output reg  [31:0] cfg_rdata,
    input  wire [3:0]  cfg_frame_shift,
    input  wire [31:0] time_now
);

    assign scan_out = 2'b00;

    reg        pin_valid;
    reg [71:0] pin_word;
    reg [71:0] buffer [0:3];
    integer    buffer_count;

    reg [71:0] store [0:511];
    reg        in_heap [0:511];
    integer    store_count;
    integer    heap_count;

    reg        phase;
    reg        pending;
    reg        stage_valid;
    reg [39:0] stage_data;

    reg        cfg_q_valid;
    reg        cfg_q_write;
    reg [7:0]  cfg_q_addr;
    reg [31:0] cfg_q_wdata;

    reg [31:0] push_count;
    reg [31:0] pop_count;
    reg [31:0] heap_ops;
    reg [31:0] drain_count;

    integer i;
    integer best;
    integer inserted;
    integer errors;

    initial errors = 0;

    function earlier;
        input [31:0] x;
        input [31:0] y;
        reg [31:0] d;
        begin
            d = x - y;
            earlier = d[31];
        end
    endfunction

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            enq_ready <= 1'b0;
            pin_valid <= 1'b0;
            buffer_count = 0;
            store_count = 0;
            heap_count = 0;
            phase <= 1'b0;
            pending <= 1'b0;
            stage_valid <= 1'b0;
            deq_valid <= 1'b0;
            deq_credit <= 1'b0;
            cfg_q_valid <= 1'b0;
            cfg_rsp_valid <= 1'b0;
            push_count <= 0;
            pop_count <= 0;
            heap_ops <= 0;
            drain_count <= 0;
            for (i = 0; i < 512; i = i + 1) begin
                store[i] = 72'd0;
                in_heap[i] = 1'b0;
            end
        end else begin
            // pop at the issue slot
            phase <= ~phase;
            deq_valid <= stage_valid;
            deq_data <= stage_data;
            stage_valid <= 1'b0;
            if ((deq_req_valid | pending) & phase) begin
                best = -1;
                for (i = 0; i < store_count; i = i + 1) begin
                    if (in_heap[i]) begin
                        if (best < 0) begin
                            best = i;
                        end else if (earlier(store[i][71:40], store[best][71:40])) begin
                            best = i;
                        end
                    end
                end
                if (best < 0) begin
                    $display("STANDIN ERROR %m: request with an empty heap at %0t", $time);
                    errors = errors + 1;
                end else begin
                    stage_valid <= 1'b1;
                    stage_data <= store[best][39:0];
                    for (i = best; i < 511; i = i + 1) begin
                        store[i] = store[i + 1];
                        in_heap[i] = in_heap[i + 1];
                    end
                    store_count = store_count - 1;
                    heap_count = heap_count - 1;
                    pop_count <= pop_count + 1;
                    heap_ops <= heap_ops + 1;
                end
                pending <= 1'b0;
            end else if (deq_req_valid) begin
                pending <= 1'b1;
            end
            if (deq_req_valid & pending) begin
                $display("STANDIN ERROR %m: second request before the first issued at %0t", $time);
                errors = errors + 1;
            end

            // enqueue buffer into the store
            if (buffer_count > 0 && store_count < 512) begin
                store[store_count] = buffer[0];
                in_heap[store_count] = 1'b0;
                store_count = store_count + 1;
                for (i = 0; i < 3; i = i + 1) begin
                    buffer[i] = buffer[i + 1];
                end
                buffer_count = buffer_count - 1;
                push_count <= push_count + 1;
            end
            if (pin_valid) begin
                if (buffer_count == 4) begin
                    $display("STANDIN ERROR %m: enqueue buffer overflow at %0t", $time);
                    errors = errors + 1;
                end else begin
                    buffer[buffer_count] = pin_word;
                    buffer_count = buffer_count + 1;
                end
            end
            pin_valid <= enq_valid;
            pin_word <= {enq_deadline, enq_data};
            enq_ready <= buffer_count <= 1;

            // one heap insert per cycle
            deq_credit <= 1'b0;
            inserted = 0;
            if (heap_count < 255) begin
                for (i = 0; i < store_count; i = i + 1) begin
                    if (!in_heap[i] && inserted == 0) begin
                        in_heap[i] = 1'b1;
                        inserted = 1;
                    end
                end
                if (inserted) begin
                    heap_count = heap_count + 1;
                    deq_credit <= 1'b1;
                    heap_ops <= heap_ops + 1;
                    drain_count <= drain_count + 1;
                end
            end

            // configuration, answered two cycles after the request
            cfg_q_valid <= cfg_req_valid;
            cfg_q_write <= cfg_write;
            cfg_q_addr <= cfg_addr;
            cfg_q_wdata <= cfg_wdata;
            cfg_rsp_valid <= cfg_q_valid & ~cfg_q_write;
            if (cfg_q_valid & cfg_q_write) begin
                case (cfg_q_addr)
                    8'h03: push_count <= cfg_q_wdata;
                    8'h04: pop_count <= cfg_q_wdata;
                    8'h05: heap_ops <= cfg_q_wdata;
                    8'h06: drain_count <= cfg_q_wdata;
                    default: ;
                endcase
            end
            case (cfg_q_addr)
                8'h00: cfg_rdata <= store_count;
                8'h01: cfg_rdata <= heap_count;
                8'h03: cfg_rdata <= push_count;
                8'h04: cfg_rdata <= pop_count;
                8'h05: cfg_rdata <= heap_ops;
                8'h06: cfg_rdata <= drain_count;
                8'h0A: cfg_rdata <= FRAMES;
                8'h0B: cfg_rdata <= 32'd0;
                default: cfg_rdata <= 32'd0;
            endcase
        end
    end

endmodule
