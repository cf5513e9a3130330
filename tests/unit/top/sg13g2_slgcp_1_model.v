module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire SCE,
    input  wire CLK
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
