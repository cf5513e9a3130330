// The ports after word1 are internal wires of rtl/sch_stamp.v, which the proof in the Makefile
// turns into ports of sch_stamp with yosys's expose before it reads this file.
module stamp_ranges (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        op_valid,
    input  wire [1:0]  op_kind,
    input  wire [8:0]  op_flow,
    input  wire [1:0]  op_port,
    input  wire [13:0] op_length,
    input  wire [39:0] op_payload,
    input  wire        op_word,
    input  wire [31:0] time_now,
    input  wire [31:0] word0,
    input  wire [31:0] word1,
    output wire        agree
);

    wire [31:0] last_finish;
    wire [31:0] a;
    wire [31:0] cost_wide;
    wire        use_last;
    wire        clamp;
    wire        stale;

    sch_stamp u_stamp (
        .clk(clk),
        .rst_n(rst_n),
        .op_valid(op_valid),
        .op_kind(op_kind),
        .op_flow(op_flow),
        .op_port(op_port),
        .op_length(op_length),
        .op_payload(op_payload),
        .op_word(op_word),
        .time_now(time_now),
        .word0(word0),
        .word1(word1),
        .last_finish(last_finish),
        .a(a),
        .cost_wide(cost_wide),
        .use_last(use_last),
        .clamp(clamp),
        .stale(stale)
    );

    // ranges of the interface, section Deadline stamping
    wire [31:0] start_offset = last_finish - a;
    wire spec_use_last = (start_offset >= 32'd1) && (start_offset <= 32'h7FFF_FFFF);

    // the clamp is selected only when the start is L, so finish = L + cost
    wire [31:0] finish_offset = last_finish + cost_wide - a;
    wire spec_clamp = finish_offset > 32'h4000_0000;

    wire [31:0] behind = a - last_finish;
    wire spec_stale = (behind > 32'h4000_0000) && (behind < 32'h8000_0000);

    assign agree = (use_last == spec_use_last) && (clamp == spec_clamp) && (stale == spec_stale);

endmodule
