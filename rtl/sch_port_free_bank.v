module sch_port_free_bank (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       take,
    input  wire       release_valid,
    input  wire [7:0] release_word,
    output wire       ready,
    output wire [7:0] ready_word,
    output reg  [8:0] free_count
);

    function [3:0] first_of_16;
        input [15:0] bits;
        integer i;
        begin
            first_of_16 = 4'd0;
            for (i = 15; i >= 0; i = i - 1)
                if (bits[i])
                    first_of_16 = i[3:0];
        end
    endfunction

    // a word is either available to the search, waiting in the queue or in use
    reg  [255:0] available;
    reg  [7:0]   queue_head;
    reg  [7:0]   queue_tail;
    reg  [1:0]   queue_count;

    // find first available word
    wire [15:0] group_any;
    genvar group;

    generate
        for (group = 0; group < 16; group = group + 1) begin : groups
            assign group_any[group] = |available[16*group +: 16];
        end
    endgenerate

    wire [3:0]  group_first = first_of_16(group_any);
    wire [15:0] group_bits = available[16*group_first +: 16];
    wire [3:0]  bit_first = first_of_16(group_bits);
    wire [7:0]  found_word = {group_first, bit_first};
    wire        found = |group_any;

    // ready queue
    wire pop = take & (queue_count != 2'd0);
    wire push = found & (queue_count != 2'd2);
    wire load_head = push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & pop));
    wire shift_head = pop & (queue_count == 2'd2);
    wire load_tail = push & (queue_count == 2'd1) & ~pop;

    assign ready = queue_count != 2'd0;
    assign ready_word = queue_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            queue_count <= 2'd0;
        else
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end

    always @(posedge clk) begin
        if (load_head)
            queue_head <= found_word;
        else if (shift_head)
            queue_head <= queue_tail;
    end

    always @(posedge clk) begin
        if (load_tail)
            queue_tail <= found_word;
    end

    // map update
    reg [255:0] clear_mask;
    reg [255:0] set_mask;
    integer     word;

    always @(*) begin
        for (word = 0; word < 256; word = word + 1) begin
            clear_mask[word] = push & (found_word == word[7:0]);
            set_mask[word] = release_valid & (release_word == word[7:0]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            available <= {256{1'b1}};
        else
            available <= (available & ~clear_mask) | set_mask;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            free_count <= 9'd256;
        else
            free_count <= free_count - {8'd0, pop} + {8'd0, release_valid};
    end

endmodule
