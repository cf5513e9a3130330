module sch_port #(
    parameter FRAMES = 16
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire        enq_valid,
    output wire        enq_ready,
    input  wire [31:0] enq_deadline,
    input  wire [39:0] enq_data,
    input  wire        deq_req_valid,
    output wire        deq_valid,
    output wire [39:0] deq_data,
    output wire        deq_credit,
    input  wire        cfg_req_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_rsp_valid,
    output wire [31:0] cfg_rdata,
    input  wire [3:0]  cfg_frame_shift,
    input  wire [31:0] time_now
);

    // chains are stitched by the flow
    assign scan_out = 2'b00;

    wire clk = clk_core;
    wire rst_n;

    // The top's reset is synchronized again here, so that the reset tree of the
    // partition starts at a local flop and not at a pin across the spine.
    sch_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_core_n),
        .scan_mode(scan_mode),
        .rst_sync_n(rst_n)
    );

    reg [31:0] time_value;

    always @(posedge clk) begin
        time_value <= time_now;
    end

    // heap
    wire        issue;
    wire        pop_req;
    wire        pop_take;
    wire        ins_take;
    wire        ins_valid;
    wire [22:0] ins_key;
    wire [8:0]  ins_index;
    wire [22:0] root_key;
    wire [8:0]  root_index;
    wire        root_valid;
    wire [8:0]  heap_count;
    wire        heap_full;

    sch_heap heap (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .issue(issue),
        .pop_req(pop_req),
        .ins_valid(ins_valid),
        .ins_key(ins_key),
        .ins_index(ins_index),
        .pop_take(pop_take),
        .ins_take(ins_take),
        .root_key(root_key),
        .root_index(root_index),
        .root_valid(root_valid),
        .count(heap_count),
        .full(heap_full)
    );

    // frame ring
    wire [3:0]  shift_in;
    wire [3:0]  shift;
    wire [31:0] current_frame;
    wire [31:0] walk_frame;
    wire [31:0] frame_base;
    wire [22:0] clamp_key;
    wire [31:0] late_limit;
    wire [5:0]  current_slot;
    wire [5:0]  last_slot;
    wire [5:0]  walk_ahead;
    wire [13:0] arrival;
    wire        roll_hold;
    wire        frame_refresh;
    wire        link_valid;
    wire [5:0]  link_slot;
    wire [5:0]  link_offset;
    wire [8:0]  link_head;
    wire        detach;
    wire [8:0]  detach_head;
    wire [9:0]  detach_count;
    wire [22:0] detach_key;
    wire        beyond_take;
    wire        late_take;
    wire        engine_idle;
    wire [22:0] walk_key;
    wire        claims_zero;
    wire        heap_room;
    wire        ins_empty = ~ins_valid;
    wire        push_stage_empty;
    wire        push_go;
    wire        push_bank;
    wire [8:0]  push_index;

    sch_port_ring #(
        .FRAMES(FRAMES)
    ) ring (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .shift_in(shift_in),
        .time_now(time_value),
        .link_valid(link_valid),
        .link_slot(link_slot),
        .link_offset(link_offset),
        .link_index(push_index),
        .link_head(link_head),
        .engine_idle(engine_idle),
        .detach(detach),
        .detach_head(detach_head),
        .detach_count(detach_count),
        .detach_key(detach_key),
        .beyond_take(beyond_take),
        .claims_zero(claims_zero),
        .insert_valid(ins_valid),
        .insert_key(ins_key),
        .walk_key(walk_key),
        .push_stage_empty(push_stage_empty),
        .issue(issue),
        .root_valid(root_valid),
        .root_key(root_key),
        .ins_take(ins_take),
        .roll_hold(roll_hold),
        .frame_refresh(frame_refresh),
        .shift(shift),
        .current_frame(current_frame),
        .walk_frame(walk_frame),
        .frame_base(frame_base),
        .clamp_key(clamp_key),
        .late_limit(late_limit),
        .current_slot(current_slot),
        .last_slot(last_slot),
        .walk_ahead(walk_ahead),
        .arrival(arrival)
    );

    // enqueue
    wire [9:0]  occupancy;
    wire        push_want;
    wire [63:0] push_word;
    wire        bypass_pending;
    wire        bypass_commit;
    wire        bypass_load;
    wire [22:0] bypass_key;
    wire        bypass_late;

    sch_port_enq #(
        .FRAMES(FRAMES)
    ) enq (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .enq_valid(enq_valid),
        .enq_deadline(enq_deadline),
        .enq_data(enq_data),
        .enq_ready(enq_ready),
        .shift(shift),
        .frame_base(frame_base),
        .clamp_key(clamp_key),
        .late_limit(late_limit),
        .current_slot(current_slot),
        .last_slot(last_slot),
        .walk_ahead(walk_ahead),
        .arrival(arrival),
        .roll_hold(roll_hold),
        .frame_refresh(frame_refresh),
        .heap_room(heap_room),
        .occupancy(occupancy),
        .insert_free(ins_empty),
        .push_go(push_go),
        .link_head(link_head),
        .push_want(push_want),
        .push_word(push_word),
        .link_valid(link_valid),
        .link_slot(link_slot),
        .link_offset(link_offset),
        .bypass_pending(bypass_pending),
        .bypass_commit(bypass_commit),
        .bypass_load(bypass_load),
        .bypass_key(bypass_key),
        .bypass_late(bypass_late),
        .push_stage_empty(push_stage_empty),
        .beyond_take(beyond_take)
    );

    // drain engine, insert register and credits
    wire        drain_want;
    wire [8:0]  drain_index;
    wire        drain_go;
    wire [63:0] drain_data;
    wire        drain_insert;
    wire        drain_cycle;

    sch_port_drain drain (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .shift(shift),
        .detach(detach),
        .detach_head(detach_head),
        .detach_count(detach_count),
        .detach_key(detach_key),
        .drain_want(drain_want),
        .drain_index(drain_index),
        .drain_go(drain_go),
        .drain_data(drain_data),
        .bypass_pending(bypass_pending),
        .bypass_commit(bypass_commit),
        .bypass_load(bypass_load),
        .bypass_key(bypass_key),
        .bypass_index(push_index),
        .bypass_late(bypass_late),
        .ins_take(ins_take),
        .pop_take(pop_take),
        .heap_full(heap_full),
        .ins_valid(ins_valid),
        .ins_key(ins_key),
        .ins_index(ins_index),
        .deq_credit(deq_credit),
        .engine_idle(engine_idle),
        .walk_key_base(walk_key),
        .claims_zero(claims_zero),
        .heap_room(heap_room),
        .drain_insert(drain_insert),
        .drain_cycle(drain_cycle),
        .late_take(late_take)
    );

    // free map and store
    wire [1:0] bank_ready;
    wire [7:0] ready_word0;
    wire [7:0] ready_word1;
    wire       prefer_bank;
    wire       release_valid;
    wire [8:0] release_index;
    wire [63:0] pop_data;

    sch_port_free_map free_map (
        .clk(clk),
        .rst_n(rst_n),
        .take(push_go),
        .take_bank(push_bank),
        .release_valid(release_valid),
        .release_index(release_index),
        .ready(bank_ready),
        .ready_word0(ready_word0),
        .ready_word1(ready_word1),
        .prefer_bank(prefer_bank),
        .occupancy(occupancy)
    );

    sch_port_store store (
        .clk(clk),
        .rst_n(rst_n),
        .issue(issue),
        .pop_read(pop_take),
        .root_valid(root_valid),
        .root_index(root_index),
        .drain_want(drain_want),
        .drain_index(drain_index),
        .drain_go(drain_go),
        .push_want(push_want),
        .push_word(push_word),
        .bank_ready(bank_ready),
        .ready_word0(ready_word0),
        .ready_word1(ready_word1),
        .prefer_bank(prefer_bank),
        .push_go(push_go),
        .push_bank(push_bank),
        .push_index(push_index),
        .pop_data(pop_data),
        .drain_data(drain_data)
    );

    // dequeue
    sch_port_deq deq (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .deq_req_valid(deq_req_valid),
        .pop_req(pop_req),
        .pop_take(pop_take),
        .root_index(root_index),
        .pop_data(pop_data),
        .deq_valid(deq_valid),
        .deq_data(deq_data),
        .release_valid(release_valid),
        .release_index(release_index)
    );

    // registers and counters
    sch_port_cfg #(
        .FRAMES(FRAMES)
    ) cfg (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(scan_en),
        .cfg_req_valid(cfg_req_valid),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rsp_valid(cfg_rsp_valid),
        .cfg_rdata(cfg_rdata),
        .cfg_frame_shift(cfg_frame_shift),
        .frame_shift(shift_in),
        .occupancy(occupancy),
        .heap_count(heap_count),
        .current_frame(current_frame),
        .walk_frame(walk_frame),
        .push_event(push_go),
        .pop_event(pop_take),
        .heap_op_event(pop_take | ins_take),
        .drain_event(drain_insert),
        .drain_cycle_event(drain_cycle),
        .late_event(late_take),
        .beyond_event(beyond_take)
    );

endmodule
