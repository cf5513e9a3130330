module sch_reset_ctrl (
    input  wire clk_core,
    input  wire rst_core_n,
    input  wire clk_pp,
    input  wire rst_pp_n,
    input  wire scan_mode,
    input  wire clear_done,
    input  wire pp_idle,
    output wire core_rst_n,
    output wire core_flush,
    output wire core_flush_start,
    output wire pp_rst_n,
    output wire pp_hold,
    output wire pp_flush,
    output wire pp_open
);

    // The flops of the handshake itself have no reset: the core reset is only
    // asserted after this logic has run through its synchronizers, and each of
    // them settles within a few cycles of either clock.

    wire core_pin_sync;
    wire halt_ack_seen;
    wire pp_flush_seen;
    wire flush_ack_seen;

    reg       request;
    reg [4:0] timeout;
    reg       core_reset;
    reg       flush;
    reg [2:0] flush_age;
    reg       flush_ack_last;
    reg       flush_start;
    reg       hold;
    reg       open;

    wire request_seen;
    wire hold_seen;
    wire flush_seen;
    wire open_seen;

    reg halt_ack;
    reg pp_flush_request;
    reg flush_requested;
    reg flush_ack;

    // core reset request and acknowledge

    sch_sync u_request_sync (
        .clk(clk_core),
        .d(rst_core_n),
        .q(core_pin_sync)
    );

    sch_sync u_halt_ack_sync (
        .clk(clk_core),
        .d(halt_ack),
        .q(halt_ack_seen)
    );

    // A request is held until the core reset has asserted, so that a short
    // pulse on rst_core_n still resets the core once.
    always @(posedge clk_core) begin
        request <= ~core_pin_sync | (request & ~core_reset);
    end

    always @(posedge clk_core) begin
        if (!request) begin
            timeout <= 5'd0;
        end else if (!timeout[4]) begin
            timeout <= timeout + 5'd1;
        end
    end

    always @(posedge clk_core) begin
        core_reset <= request & (core_reset | halt_ack_seen | timeout[4]);
    end

    assign core_rst_n = scan_mode ? rst_core_n : ~core_reset;

    // core half of the fifo flush

    sch_sync u_pp_flush_sync (
        .clk(clk_core),
        .d(pp_flush_request),
        .q(pp_flush_seen)
    );

    sch_sync u_flush_ack_sync (
        .clk(clk_core),
        .d(flush_ack),
        .q(flush_ack_seen)
    );

    // The flush is held for at least eight cycles so that an acknowledge left
    // over from an earlier flush has drained out of the synchronizer before it
    // is trusted.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flush <= 1'b1;
            flush_age <= 3'd0;
            flush_ack_last <= 1'b0;
            flush_start <= 1'b0;
        end else begin
            flush_ack_last <= flush_ack_seen;
            flush_start <= ~flush & pp_flush_seen;

            if (!flush) begin
                flush <= pp_flush_seen;
            end else if (&flush_age & flush_ack_seen & flush_ack_last & ~pp_flush_seen) begin
                flush <= 1'b0;
            end

            if (!flush) begin
                flush_age <= 3'd0;
            end else if (!(&flush_age)) begin
                flush_age <= flush_age + 3'd1;
            end
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold <= 1'b1;
            open <= 1'b0;
        end else begin
            hold <= request | flush;
            open <= ~flush & clear_done;
        end
    end

    assign core_flush = flush;
    assign core_flush_start = flush_start;

    // packet-processor side

    sch_reset_sync u_pp_reset_sync (
        .clk(clk_pp),
        .rst_n(rst_pp_n),
        .scan_mode(scan_mode),
        .rst_sync_n(pp_rst_n)
    );

    sch_sync u_request_seen_sync (
        .clk(clk_pp),
        .d(request),
        .q(request_seen)
    );

    sch_sync u_hold_sync (
        .clk(clk_pp),
        .d(hold),
        .q(hold_seen)
    );

    sch_sync u_flush_sync (
        .clk(clk_pp),
        .d(flush),
        .q(flush_seen)
    );

    sch_sync u_open_sync (
        .clk(clk_pp),
        .d(open),
        .q(open_seen)
    );

    // The acknowledge follows the request itself rather than the hold, so that
    // a hold left over from a flush cannot answer a new request.
    always @(posedge clk_pp) begin
        halt_ack <= request_seen & hold_seen & pp_idle;
        flush_ack <= flush_seen;
    end

    always @(posedge clk_pp or negedge pp_rst_n) begin
        if (!pp_rst_n) begin
            pp_flush_request <= 1'b1;
        end else if (flush_seen) begin
            pp_flush_request <= 1'b0;
        end
    end

    // The response queue's read pointer crosses to the core, so its hold
    // takes the flush request through a register without reset and never
    // changes in the same cycle as the reset.
    always @(posedge clk_pp) begin
        flush_requested <= pp_flush_request;
    end

    assign pp_hold = hold_seen | flush_seen | flush_requested;
    assign pp_flush = flush_seen;
    assign pp_open = ~(hold_seen | flush_seen | pp_flush_request) & open_seen;

endmodule
