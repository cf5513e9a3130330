module sch_time_base (
    input  wire        clk,
    input  wire        rst_n,
    output wire [31:0] time_now
);

    reg [31:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else begin
            count <= count + 32'd1;
        end
    end

    assign time_now = count;

endmodule
