module sch_port_deq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        deq_req_valid,
    output wire        pop_req,
    input  wire        pop_take,
    input  wire [8:0]  root_index,
    input  wire [63:0] pop_data,
    output reg         deq_valid,
    output reg  [39:0] deq_data,
    output reg         release_valid,
    output reg  [8:0]  release_index
);

    // request register at the pin
    reg request_in;
    reg request_waiting;
    reg popped;

    assign pop_req = request_in | request_waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_in <= 1'b0;
            request_waiting <= 1'b0;
            popped <= 1'b0;
            deq_valid <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            request_in <= deq_req_valid;
            request_waiting <= pop_req & ~pop_take;
            popped <= pop_take;
            deq_valid <= popped;
            release_valid <= pop_take;
        end
    end

    always @(posedge clk) begin
        if (pop_take)
            release_index <= root_index;
    end

    // output register
    wire data_clk;

    sch_clock_gate data_gate (
        .clk(clk),
        .enable(popped),
        .test_enable(test_enable),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        deq_data <= pop_data[63:24];
    end

endmodule
