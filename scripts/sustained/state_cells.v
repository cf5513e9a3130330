module ihp_dff_r_state (
    output reg q,
    input wire v,
    input wire clk,
    input wire d,
    input wire r,
    input wire xcr
);

    always @(posedge clk or posedge r) begin
        if (r) begin
            q <= 1'b0;
        end else begin
            q <= d;
        end
    end

endmodule

module ihp_dff_sr_1_state (
    output reg q,
    input wire v,
    input wire clk,
    input wire d,
    input wire s,
    input wire r,
    input wire xcr
);

    always @(posedge clk or posedge s or posedge r) begin
        if (s) begin
            q <= 1'b1;
        end else if (r) begin
            q <= 1'b0;
        end else begin
            q <= d;
        end
    end

endmodule

module ihp_latch_state (
    output reg q,
    input wire v,
    input wire clk,
    input wire d
);

    always_latch begin
        if (clk) begin
            q = d;
        end
    end

endmodule

module ihp_latch_r_state (
    output reg q,
    input wire v,
    input wire clk,
    input wire d,
    input wire r
);

    always_latch begin
        if (r) begin
            q = 1'b0;
        end else if (clk) begin
            q = d;
        end
    end

endmodule
