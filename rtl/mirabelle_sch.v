module mirabelle_sch (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_pp,
    input  wire         rst_pp_n,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [79:0]  in_data,
    output wire         cfg_rsp_valid,
    input  wire         cfg_rsp_ready,
    output wire [31:0]  cfg_rsp_data,
    input  wire [3:0]   deq_req_valid,
    output wire [3:0]   deq_req_ready,
    output wire [3:0]   deq_valid,
    input  wire [3:0]   deq_ready,
    output wire [159:0] deq_data,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [10:0]  scan_in,
    output wire [10:0]  scan_out
);

    wire         core_rst_n;
    wire         core_flush;
    wire         core_flush_start;
    wire         pp_rst_n;
    wire         pp_hold;
    wire         pp_flush;
    wire         pp_open;
    wire         pp_idle;

    wire         head_valid;
    wire [79:0]  head_data;
    wire         head_take;

    wire [31:0]  time_now;
    wire         clear_done;

    wire         op_valid;
    wire [1:0]   op_kind;
    wire [8:0]   op_flow;
    wire [1:0]   op_port;
    wire [13:0]  op_length;
    wire [39:0]  op_payload;
    wire         op_word;
    wire         read_enable;
    wire         word0_write;
    wire [8:0]   word0_flow;
    wire [31:0]  word0_data;
    wire         cfg_valid;
    wire         cfg_write;
    wire [15:0]  cfg_address;
    wire [31:0]  cfg_wdata;
    wire [31:0]  drop_count;

    wire [31:0]  word0;
    wire [31:0]  word1;
    wire [8:0]   s3_flow;
    wire         s5_write;
    wire [8:0]   s5_flow;
    wire [31:0]  s5_data;
    wire         dispatch_valid;
    wire [1:0]   dispatch_port;
    wire [31:0]  dispatch_deadline;
    wire [39:0]  dispatch_data;
    wire         flow_read_valid;
    wire [31:0]  flow_read_data;

    wire         rsp_write;
    wire         rsp_epoch;
    wire [31:0]  rsp_data;
    wire         rsp_room;
    wire         epoch;

    wire [3:0]   credit_return;
    wire [3:0]   enq_valid;
    wire [3:0]   enq_ready;
    wire [127:0] enq_deadline;
    wire [159:0] enq_data;

    wire [3:0]   port_req_valid;
    wire [3:0]   port_deq_valid;
    wire [159:0] port_deq_data;
    wire [3:0]   port_deq_credit;
    wire [3:0]   taken;

    wire [3:0]   port_cfg_valid;
    wire         port_cfg_write;
    wire [7:0]   port_cfg_address;
    wire [31:0]  port_cfg_wdata;
    wire [3:0]   port_rsp_valid;
    wire [127:0] port_rsp_data;
    wire [3:0]   frame_shift;

    genvar p;

    // resets and the two clock-domain crossings

    sch_reset_ctrl u_reset_ctrl (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_pp(clk_pp),
        .rst_pp_n(rst_pp_n),
        .scan_mode(scan_mode),
        .clear_done(clear_done),
        .pp_idle(pp_idle),
        .core_rst_n(core_rst_n),
        .core_flush(core_flush),
        .core_flush_start(core_flush_start),
        .pp_rst_n(pp_rst_n),
        .pp_hold(pp_hold),
        .pp_flush(pp_flush),
        .pp_open(pp_open)
    );

    sch_ingress_fifo u_ingress_fifo (
        .clk_pp(clk_pp),
        .pp_rst_n(pp_rst_n),
        .pp_flush(pp_flush),
        .pp_open(pp_open),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .pp_idle(pp_idle),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .core_flush(core_flush),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_take(head_take),
        .scan_en(scan_en)
    );

    sch_rsp_fifo u_rsp_fifo (
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .core_flush(core_flush),
        .core_flush_start(core_flush_start),
        .write_valid(rsp_write),
        .write_epoch(rsp_epoch),
        .write_data(rsp_data),
        .room(rsp_room),
        .epoch(epoch),
        .clk_pp(clk_pp),
        .pp_rst_n(pp_rst_n),
        .pp_hold(pp_hold),
        .pp_flush(pp_flush),
        .cfg_rsp_valid(cfg_rsp_valid),
        .cfg_rsp_ready(cfg_rsp_ready),
        .cfg_rsp_data(cfg_rsp_data),
        .scan_en(scan_en)
    );

    // admission, flow table and stamping

    sch_time_base u_time_base (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .time_now(time_now)
    );

    sch_admit u_admit (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .clear_done(clear_done),
        .time_now(time_now),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_take(head_take),
        .credit_return(credit_return),
        .rsp_room(rsp_room),
        .rsp_done(rsp_write),
        .op_valid(op_valid),
        .op_kind(op_kind),
        .op_flow(op_flow),
        .op_port(op_port),
        .op_length(op_length),
        .op_payload(op_payload),
        .op_word(op_word),
        .read_enable(read_enable),
        .word0_write(word0_write),
        .word0_flow(word0_flow),
        .word0_data(word0_data),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .drop_count(drop_count)
    );

    sch_flow_table u_flow_table (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .read_enable(read_enable),
        .read_flow(op_flow),
        .word0_write(word0_write),
        .word0_flow(word0_flow),
        .word0_data(word0_data),
        .s3_flow(s3_flow),
        .s5_write(s5_write),
        .s5_flow(s5_flow),
        .s5_data(s5_data),
        .word0(word0),
        .word1(word1),
        .clear_done(clear_done)
    );

    sch_stamp u_stamp (
        .clk(clk_core),
        .rst_n(core_rst_n),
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
        .s3_flow(s3_flow),
        .s5_write(s5_write),
        .s5_flow(s5_flow),
        .s5_data(s5_data),
        .dispatch_valid(dispatch_valid),
        .dispatch_port(dispatch_port),
        .dispatch_deadline(dispatch_deadline),
        .dispatch_data(dispatch_data),
        .read_valid(flow_read_valid),
        .read_data(flow_read_data)
    );

    // configuration

    sch_config u_config (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .flow_read_valid(flow_read_valid),
        .flow_read_data(flow_read_data),
        .drop_count(drop_count),
        .time_now(time_now),
        .clear_done(clear_done),
        .admit_packet(op_valid & (op_kind == 2'd0)),
        .admit_port(op_port),
        .taken(taken),
        .epoch(epoch),
        .rsp_write(rsp_write),
        .rsp_epoch(rsp_epoch),
        .rsp_data(rsp_data),
        .port_req_valid(port_cfg_valid),
        .port_write(port_cfg_write),
        .port_address(port_cfg_address),
        .port_wdata(port_cfg_wdata),
        .port_rsp_valid(port_rsp_valid),
        .port_rsp_data(port_rsp_data),
        .frame_shift(frame_shift)
    );

    // dispatch and dequeue edge, one lane per port

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_lane
            sch_dispatch u_dispatch (
                .clk(clk_core),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .write(dispatch_valid & (dispatch_port == p)),
                .write_deadline(dispatch_deadline),
                .write_data(dispatch_data),
                .credit_return(credit_return[p]),
                .enq_valid(enq_valid[p]),
                .enq_deadline(enq_deadline[32*p +: 32]),
                .enq_data(enq_data[40*p +: 40]),
                .enq_ready(enq_ready[p])
            );

            sch_deq_edge u_deq_edge (
                .clk(clk_core),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .deq_req_valid(deq_req_valid[p]),
                .deq_req_ready(deq_req_ready[p]),
                .deq_valid(deq_valid[p]),
                .deq_ready(deq_ready[p]),
                .deq_data(deq_data[40*p +: 40]),
                .port_req_valid(port_req_valid[p]),
                .port_deq_valid(port_deq_valid[p]),
                .port_deq_data(port_deq_data[40*p +: 40]),
                .port_deq_credit(port_deq_credit[p]),
                .taken(taken[p])
            );
        end
    endgenerate

    // port partitions

    sch_port u_port0 (
        .clk_core(clk_core),
        .rst_core_n(core_rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[1:0]),
        .scan_out(scan_out[1:0]),
        .enq_valid(enq_valid[0]),
        .enq_ready(enq_ready[0]),
        .enq_deadline(enq_deadline[31:0]),
        .enq_data(enq_data[39:0]),
        .deq_req_valid(port_req_valid[0]),
        .deq_valid(port_deq_valid[0]),
        .deq_data(port_deq_data[39:0]),
        .deq_credit(port_deq_credit[0]),
        .cfg_req_valid(port_cfg_valid[0]),
        .cfg_write(port_cfg_write),
        .cfg_addr(port_cfg_address),
        .cfg_wdata(port_cfg_wdata),
        .cfg_rsp_valid(port_rsp_valid[0]),
        .cfg_rdata(port_rsp_data[31:0]),
        .cfg_frame_shift(frame_shift),
        .time_now(time_now)
    );

    sch_port u_port1 (
        .clk_core(clk_core),
        .rst_core_n(core_rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[3:2]),
        .scan_out(scan_out[3:2]),
        .enq_valid(enq_valid[1]),
        .enq_ready(enq_ready[1]),
        .enq_deadline(enq_deadline[63:32]),
        .enq_data(enq_data[79:40]),
        .deq_req_valid(port_req_valid[1]),
        .deq_valid(port_deq_valid[1]),
        .deq_data(port_deq_data[79:40]),
        .deq_credit(port_deq_credit[1]),
        .cfg_req_valid(port_cfg_valid[1]),
        .cfg_write(port_cfg_write),
        .cfg_addr(port_cfg_address),
        .cfg_wdata(port_cfg_wdata),
        .cfg_rsp_valid(port_rsp_valid[1]),
        .cfg_rdata(port_rsp_data[63:32]),
        .cfg_frame_shift(frame_shift),
        .time_now(time_now)
    );

    sch_port u_port2 (
        .clk_core(clk_core),
        .rst_core_n(core_rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[5:4]),
        .scan_out(scan_out[5:4]),
        .enq_valid(enq_valid[2]),
        .enq_ready(enq_ready[2]),
        .enq_deadline(enq_deadline[95:64]),
        .enq_data(enq_data[119:80]),
        .deq_req_valid(port_req_valid[2]),
        .deq_valid(port_deq_valid[2]),
        .deq_data(port_deq_data[119:80]),
        .deq_credit(port_deq_credit[2]),
        .cfg_req_valid(port_cfg_valid[2]),
        .cfg_write(port_cfg_write),
        .cfg_addr(port_cfg_address),
        .cfg_wdata(port_cfg_wdata),
        .cfg_rsp_valid(port_rsp_valid[2]),
        .cfg_rdata(port_rsp_data[95:64]),
        .cfg_frame_shift(frame_shift),
        .time_now(time_now)
    );

    sch_port u_port3 (
        .clk_core(clk_core),
        .rst_core_n(core_rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[7:6]),
        .scan_out(scan_out[7:6]),
        .enq_valid(enq_valid[3]),
        .enq_ready(enq_ready[3]),
        .enq_deadline(enq_deadline[127:96]),
        .enq_data(enq_data[159:120]),
        .deq_req_valid(port_req_valid[3]),
        .deq_valid(port_deq_valid[3]),
        .deq_data(port_deq_data[159:120]),
        .deq_credit(port_deq_credit[3]),
        .cfg_req_valid(port_cfg_valid[3]),
        .cfg_write(port_cfg_write),
        .cfg_addr(port_cfg_address),
        .cfg_wdata(port_cfg_wdata),
        .cfg_rsp_valid(port_rsp_valid[3]),
        .cfg_rdata(port_rsp_data[127:96]),
        .cfg_frame_shift(frame_shift),
        .time_now(time_now)
    );

    // Chains of the top are stitched in the flow.
    assign scan_out[10:8] = 3'd0;

endmodule
