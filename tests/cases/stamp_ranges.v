// The range tests of the finish-time loop in rtl/sch_stamp.v, restated here beside the
// specification's own forms (Interface, section Deadline stamping), for a proof by yosys's sat
// that the two agree for every last finish time L, arrival a = 16 A and cost term:
//   start:  (L - a) lies in 1 to 2^31 - 1
//   clamp:  (finish - a) exceeds 2^30, with finish - a = L + cost_after
//   scrub:  (a - L) lies strictly between 2^30 and 2^31
// The sch_stamp.v forms read only the sign bits of sums; cost_limit and scrub_limit are the
// registers that the stage before the loop loads with these values (there, cost_limit is the
// product plus 2^32 - 2^30 - 1 - a, which is cost_after + 2^32 - 2^30 - 1 modulo 2^32).
module stamp_ranges (
    input  wire [31:0] last_finish,
    input  wire [27:0] arrival,
    input  wire [31:0] cost_after,
    output wire        agree
);
    wire [31:0] a = {arrival, 4'd0};

    // the specification's forms
    wire [31:0] difference = last_finish - a;
    wire spec_use_last = (difference >= 32'd1) && (difference <= 32'h7FFF_FFFF);
    wire [31:0] finish_less = last_finish + cost_after;
    wire spec_clamp = finish_less > 32'h4000_0000;
    wire [31:0] behind = a - last_finish;
    wire spec_stale = (behind > 32'h4000_0000) && (behind < 32'h8000_0000);

    // the forms of rtl/sch_stamp.v
    wire [31:0] start_less = last_finish + ~a;
    wire use_last = ~start_less[31] & (last_finish != (a ^ 32'h8000_0000));
    wire [31:0] cost_limit = cost_after + 32'hBFFF_FFFF;
    wire [31:0] over_limit = last_finish + cost_limit;
    wire clamp = finish_less[31] | ~over_limit[31];
    wire [31:0] scrub_limit = a + 32'hBFFF_FFFF;
    wire [31:0] behind_limit = scrub_limit - last_finish;
    wire stale = ~behind[31] & ~behind_limit[31];

    assign agree = (use_last == spec_use_last) && (clamp == spec_clamp) && (stale == spec_stale);
endmodule
