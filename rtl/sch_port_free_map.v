module sch_port_free_map (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       take,
    input  wire       take_bank,
    input  wire       release_valid,
    input  wire [8:0] release_index,
    output wire [1:0] ready,
    output wire [7:0] ready_word0,
    output wire [7:0] ready_word1,
    output reg        prefer_bank,
    output reg  [9:0] occupancy
);

    wire [8:0] free0;
    wire [8:0] free1;

    sch_port_free_bank bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .take(take & ~take_bank),
        .release_valid(release_valid & ~release_index[8]),
        .release_word(release_index[7:0]),
        .ready(ready[0]),
        .ready_word(ready_word0),
        .free_count(free0)
    );

    sch_port_free_bank bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .take(take & take_bank),
        .release_valid(release_valid & release_index[8]),
        .release_word(release_index[7:0]),
        .ready(ready[1]),
        .ready_word(ready_word1),
        .free_count(free1)
    );

    // pushes lean towards the emptier bank so that both stay usable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            prefer_bank <= 1'b0;
        else
            prefer_bank <= free1 > free0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            occupancy <= 10'd0;
        else
            occupancy <= occupancy + {9'd0, take} - {9'd0, release_valid};
    end

endmodule
