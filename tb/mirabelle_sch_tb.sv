`timescale 1ns/1ps

module mirabelle_sch_tb;

  localparam int MAX_DESCRIPTORS = 262144;
  localparam int MAX_READS = 16384;
  localparam int NEVER = 32'h3fff_ffff;

  localparam int KIND_PACKET = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_BAD = 3;

  localparam int STATE_NONE = 0;
  localparam int STATE_QUEUED = 1;
  localparam int STATE_PENDING = 2;
  localparam int STATE_DELIVERED = 3;
  localparam int STATE_MAYBE = 4;
  localparam int STATE_LOST = 5;

  localparam int READ_CAPTURE = 0;
  localparam int READ_EXACT = 1;
  localparam int READ_FLOW = 2;
  localparam int READ_FRAME = 3;

  localparam int WRITE_AUTO = 0;
  localparam int WRITE_ACCEPT = 1;
  localparam int WRITE_REFUSE = 2;

  localparam int REG_FRAME_SHIFT = 'h400;
  localparam int REG_DROP_COUNT = 'h401;
  localparam int REG_REFUSE_COUNT = 'h402;
  localparam int REG_TIME_NOW = 'h403;
  localparam int REG_STATUS = 'h404;

  localparam int PORT_OCCUPANCY = 0;
  localparam int PORT_HEAP_COUNT = 1;
  localparam int PORT_CURRENT_FRAME = 2;
  localparam int PORT_PUSH_COUNT = 3;
  localparam int PORT_POP_COUNT = 4;
  localparam int PORT_HEAP_OPS = 5;
  localparam int PORT_DRAIN_COUNT = 6;
  localparam int PORT_DRAIN_CYCLES = 7;
  localparam int PORT_LATE_COUNT = 8;
  localparam int PORT_BEYOND_COUNT = 9;
  localparam int PORT_FRAMES = 10;
  localparam int PORT_WALK_FRAME = 11;

  // top ports
  logic clk_core;
  logic clk_pp;
  logic rst_core_n;
  logic rst_pp_n;
  logic in_valid;
  logic in_ready;
  logic [79:0] in_data;
  logic cfg_rsp_valid;
  logic cfg_rsp_ready;
  logic [31:0] cfg_rsp_data;
  logic [3:0] deq_req_valid;
  logic [3:0] deq_req_ready;
  logic [3:0] deq_valid;
  logic [3:0] deq_ready;
  logic [159:0] deq_data;
  logic scan_en;
  logic scan_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  mirabelle_sch dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_pp(clk_pp),
    .rst_pp_n(rst_pp_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .deq_req_valid(deq_req_valid),
    .deq_req_ready(deq_req_ready),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_data(deq_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period;
  real pp_period;
  int core_cycle;
  int pp_cycle;
  realtime core_edge_time;
  realtime accept_time;

  initial begin
    core_period = 8.695;
    pp_period = 8.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // clk_pp starts on an odd phase so that the two clocks never line up
  initial begin
    clk_pp = 1'b0;
    #(1.37);
    forever #(pp_period / 2.0) clk_pp = ~clk_pp;
  end

  // random numbers
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // failures
  int error_count;
  string test_name;

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("ERROR [%s] cycle %0d: %s", test_name, core_cycle, message);
    $error("%s", message);
  endfunction

  // descriptor records
  int descriptor_state [MAX_DESCRIPTORS];
  int descriptor_port [MAX_DESCRIPTORS];
  int descriptor_flow [MAX_DESCRIPTORS];
  int descriptor_length [MAX_DESCRIPTORS];
  int descriptor_accept [MAX_DESCRIPTORS];
  int descriptor_hold [MAX_DESCRIPTORS];
  int descriptor_request [MAX_DESCRIPTORS];
  longint descriptor_deadline_low [MAX_DESCRIPTORS];
  longint descriptor_deadline_high [MAX_DESCRIPTORS];
  longint descriptor_previous_low [MAX_DESCRIPTORS];
  longint descriptor_rank [MAX_DESCRIPTORS];
  bit descriptor_loose [MAX_DESCRIPTORS];
  int next_seq;
  int pend_list [4][$];
  int maybe_list [$];
  int recent_packets [$];

  // flow model, finish times in 28.4
  longint flow_rate [512];
  longint flow_budget [512];
  longint flow_last_low [512];
  longint flow_last_high [512];
  int exact_flow_next;

  // frame state seen by the bench
  int frames_n;
  int shift_s;
  longint arrival_low_offset;
  longint arrival_high_offset;
  longint time_offset;
  int arrival_slack;
  int frame_read_value [4][$];
  int frame_read_cycle [4][$];
  longint frame_lower [4];
  longint frame_upper [4];

  // expected counters
  int expected_drops;
  int expected_refusals;
  int expected_late [4];
  int expected_beyond [4];
  int pop_base [4];
  int push_base [4];

  // configuration reads
  int read_address [MAX_READS];
  int read_kind [MAX_READS];
  int read_port [MAX_READS];
  longint read_low [MAX_READS];
  longint read_high [MAX_READS];
  bit read_done [MAX_READS];
  bit read_dropped [MAX_READS];
  bit read_optional [MAX_READS];
  int read_value [MAX_READS];
  int read_accept_cycle [MAX_READS];
  int read_response_cycle [MAX_READS];
  int next_read;
  int read_queue [$];

  // ingress stream
  logic [79:0] word_queue [$];
  int kind_queue [$];
  int tag_queue [$];
  bit presented;
  logic [79:0] presented_word;
  int presented_kind;
  int presented_tag;
  bit in_taken;
  int in_rate;
  bit ingress_pause;
  int accepted_words;
  int pointer_words;
  int last_accept_cycle;
  int window_start;
  int window_end;
  int window_words;
  int recent_kinds [$];
  int recent_tags [$];

  // response stream
  int response_ready_mode;
  int response_ready_percent;
  bit previous_response_valid;
  bit previous_response_ready;
  logic [31:0] previous_response_data;
  bit response_hold_check;
  bit response_quiet;
  bit in_quiet;
  bit pp_monitor_on;

  // dequeue side
  int request_mode [4];
  int request_percent [4];
  int request_budget [4];
  int ready_mode [4];
  int ready_percent [4];
  int port_pushed [4];
  int port_requests [4];
  int port_taken [4];
  int port_delivered [4];
  int request_queue [4][$];
  int current_request [4];
  bit previous_request_ready [4];
  bit previous_valid [4];
  bit previous_ready [4];
  logic [39:0] previous_data [4];
  bit request_accepted [4];
  int ready_low_last [4];
  int last_request_cycle [4];
  longint last_rank [4];
  bit deq_monitor_on;
  bit deq_quiet;
  int latency_max;
  bit order_check;
  bit walked_order;
  int settle_cycles;
  int walk_cycles;
  bit phase_track;
  int phase_first [4];
  int phase_last [4];
  bit gap_check [4];
  int frame_poll_period;
  int watchdog_cycles;

  function automatic int port_register(int port, int register_number);
    return 'h800 + 'h100 * port + register_number;
  endfunction

  function automatic logic [7:0] check_byte(int seq, int port);
    int value;
    value = (seq * 29) + (seq >>> 8) + port * 77 + 5;
    return value[7:0];
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint frame_of(longint deadline);
    return deadline >>> shift_s;
  endfunction

  function automatic longint now_estimate();
    return longint'(core_cycle) + time_offset;
  endfunction

  // first cycle at which a read showed the frame of the port at or after frame
  function automatic int frame_seen(int port, longint frame);
    for (int i = 0; i < frame_read_value[port].size(); i++) begin
      if (longint'(frame_read_value[port][i]) >= frame) return frame_read_cycle[port][i];
    end
    return NEVER;
  endfunction

  // ingress words
  function automatic void push_word(logic [79:0] word, int kind, int tag);
    word_queue.push_back(word);
    kind_queue.push_back(kind);
    tag_queue.push_back(tag);
  endfunction

  function automatic int send_packet(int port, int flow, int length);
    int seq;
    logic [79:0] word;
    seq = next_seq;
    next_seq = next_seq + 1;
    descriptor_state[seq] = STATE_QUEUED;
    descriptor_port[seq] = port;
    descriptor_flow[seq] = flow;
    descriptor_length[seq] = length;
    descriptor_rank[seq] = -1;
    descriptor_loose[seq] = 1'b0;
    word = {2'b00, flow[8:0], port[1:0], length[13:0], 13'd0, check_byte(seq, port), seq[31:0]};
    push_word(word, KIND_PACKET, seq);
    return seq;
  endfunction

  function automatic void cfg_write(int address, int data);
    push_word({2'b01, address[15:0], data[31:0], 30'd0}, KIND_WRITE, WRITE_AUTO);
  endfunction

  function automatic void cfg_write_expect(int address, int data, int outcome);
    push_word({2'b01, address[15:0], data[31:0], 30'd0}, KIND_WRITE, outcome);
  endfunction

  function automatic int cfg_read(int address, int kind, longint expected);
    int id;
    id = next_read;
    next_read = next_read + 1;
    read_address[id] = address;
    read_kind[id] = kind;
    read_low[id] = expected;
    read_high[id] = expected;
    read_done[id] = 1'b0;
    read_dropped[id] = 1'b0;
    read_optional[id] = 1'b0;
    read_accept_cycle[id] = 0;
    read_response_cycle[id] = 0;
    read_port[id] = (address >> 8) & 3;
    push_word({2'b10, address[15:0], 62'd0}, KIND_READ, id);
    return id;
  endfunction

  function automatic void set_flow(int flow, int rate, int budget, longint last);
    cfg_write(flow * 2, (rate << 12) | budget);
    cfg_write(flow * 2 + 1, int'(last));
  endfunction

  // flows 1 to 9 keep the inverse rate 0 of the clear, so a packet costs nothing and L = 16 x target
  // gives the deadline target; the write just before the packet goes through the forwarding path
  function automatic int send_at(int port, longint target);
    int flow;
    flow = exact_flow_next;
    exact_flow_next = (exact_flow_next >= 9) ? 1 : exact_flow_next + 1;
    cfg_write(flow * 2 + 1, int'(16 * target));
    return send_packet(port, flow, random_range(1, 1500));
  endfunction

  function automatic int send_random_packet(int port, int first_flow, int last_flow);
    return send_packet(port, random_range(first_flow, last_flow), random_range(64, 1500));
  endfunction

  // stamping model at the moment the packet is taken at the pins
  function automatic void stamp_packet(int seq);
    int flow;
    longint a_low;
    longint a_high;
    longint cost;
    longint start_low;
    longint start_high;
    longint finish_low;
    longint finish_high;
    flow = descriptor_flow[seq];
    a_low = longint'(core_cycle) + arrival_low_offset;
    a_high = longint'(core_cycle) + arrival_high_offset;
    cost = (longint'(descriptor_length[seq]) * flow_rate[flow]) >>> 8;
    start_low = max2(flow_last_low[flow], 16 * a_low);
    start_high = max2(flow_last_high[flow], 16 * a_high);
    finish_low = min2(start_low + cost, 16 * a_low + (64'd1 << 30));
    finish_high = min2(start_high + cost, 16 * a_high + (64'd1 << 30));
    descriptor_previous_low[seq] = flow_last_low[flow];
    flow_last_low[flow] = finish_low;
    flow_last_high[flow] = finish_high;
    descriptor_deadline_low[seq] = (finish_low >>> 4) + 256 * flow_budget[flow];
    descriptor_deadline_high[seq] = (finish_high >>> 4) + 256 * flow_budget[flow];
  endfunction

  function automatic void accept_packet(int seq);
    int port;
    longint frame_low;
    longint frame_high;
    longint upper;
    port = descriptor_port[seq];
    stamp_packet(seq);
    if (descriptor_state[seq] != STATE_QUEUED) fail($sformatf("bench: descriptor %0d taken twice at the pins", seq));
    descriptor_state[seq] = STATE_PENDING;
    descriptor_accept[seq] = core_cycle;
    descriptor_hold[seq] = 16 * read_queue.size();
    pend_list[port].push_back(seq);
    port_pushed[port] = port_pushed[port] + 1;
    recent_packets.push_back(seq);
    if (recent_packets.size() > 64) void'(recent_packets.pop_front());
    frame_low = frame_of(descriptor_deadline_low[seq]);
    frame_high = frame_of(descriptor_deadline_high[seq]);
    upper = max2(frame_upper[port], (longint'(core_cycle) + arrival_high_offset + 64) >>> shift_s);
    if (pend_list[port].size() >= 200) descriptor_loose[seq] = 1'b1;
    if (frame_high > frame_lower[port] + frames_n - 3) descriptor_loose[seq] = 1'b1;
    if (frame_low < upper - frames_n + 3) descriptor_loose[seq] = 1'b1;
    if (frame_high > frame_upper[port]) frame_upper[port] = frame_high;
  endfunction

  function automatic void accept_write(logic [79:0] word, int outcome);
    int address;
    int data;
    address = int'(word[77:62]);
    data = int'(word[61:30]);
    if (address < 'h400) begin
      if ((address & 1) == 0) begin
        flow_rate[address >> 1] = longint'(data[31:12]);
        flow_budget[address >> 1] = longint'(data[11:0]);
      end else begin
        flow_last_low[address >> 1] = longint'(unsigned'(data));
        flow_last_high[address >> 1] = longint'(unsigned'(data));
      end
    end else if (address == REG_FRAME_SHIFT) begin
      if (outcome == WRITE_AUTO) outcome = (data >= 9 && data <= 14) ? WRITE_ACCEPT : WRITE_REFUSE;
      if (outcome == WRITE_ACCEPT) begin
        shift_s = data;
        for (int p = 0; p < 4; p++) begin
          frame_read_value[p].delete();
          frame_read_cycle[p].delete();
          frame_lower[p] = 0;
          frame_upper[p] = (longint'(core_cycle) + arrival_high_offset + 64) >>> shift_s;
        end
      end else begin
        expected_refusals = expected_refusals + 1;
      end
    end else if (address >= 'h800 && address < 'hc00) begin
      if (((address & 'hff) <= PORT_CURRENT_FRAME) || ((address & 'hff) >= PORT_FRAMES)) expected_refusals = expected_refusals + 1;
    end else begin
      expected_refusals = expected_refusals + 1;
    end
  endfunction

  function automatic bit address_mapped(int address);
    if (address < 'h405) return 1'b1;
    if (address >= 'h800 && address < 'hc00 && (address & 'hff) <= PORT_WALK_FRAME) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_read(int id);
    int address;
    address = read_address[id];
    read_accept_cycle[id] = core_cycle;
    read_queue.push_back(id);
    if (!address_mapped(address)) expected_refusals = expected_refusals + 1;
    if (read_kind[id] == READ_FLOW) begin
      if ((address & 1) == 0) begin
        read_low[id] = (flow_rate[address >> 1] << 12) | flow_budget[address >> 1];
        read_high[id] = read_low[id];
      end else begin
        read_low[id] = flow_last_low[address >> 1];
        read_high[id] = flow_last_high[address >> 1];
      end
    end
  endfunction

  function automatic void accept_word(logic [79:0] word, int kind, int tag);
    accepted_words = accepted_words + 1;
    last_accept_cycle = core_cycle;
    if (core_cycle >= window_start && core_cycle < window_end) window_words = window_words + 1;
    recent_kinds.push_back(kind);
    recent_tags.push_back(tag);
    if (recent_kinds.size() > 32) begin
      void'(recent_kinds.pop_front());
      void'(recent_tags.pop_front());
    end
    case (kind)
      KIND_PACKET: accept_packet(tag);
      KIND_WRITE: accept_write(word, tag);
      KIND_READ: accept_read(tag);
      default: expected_drops = expected_drops + 1;
    endcase
  endfunction

  function automatic void handle_response(logic [31:0] data);
    int id;
    longint value;
    if (read_queue.size() == 0) begin
      fail($sformatf("response 0x%08x with no read waiting for one", data));
      return;
    end
    id = read_queue.pop_front();
    value = longint'(unsigned'(data));
    read_value[id] = int'(data);
    read_done[id] = 1'b1;
    read_response_cycle[id] = core_cycle;
    if (read_optional[id]) return;
    case (read_kind[id])
      READ_EXACT: begin
        if (value != (read_low[id] & 64'hffff_ffff))
          fail($sformatf("read of 0x%04x returned 0x%08x, expected 0x%08x", read_address[id], data, read_low[id]));
      end
      READ_FLOW: begin
        if (value < read_low[id] || value > read_high[id])
          fail($sformatf("read of flow word 0x%04x returned 0x%08x, model gives 0x%08x to 0x%08x",
                         read_address[id], data, read_low[id], read_high[id]));
      end
      READ_FRAME: begin
        frame_read_value[read_port[id]].push_back(int'(data));
        frame_read_cycle[read_port[id]].push_back(core_cycle);
        if (value > frame_lower[read_port[id]]) frame_lower[read_port[id]] = value;
        if (value > frame_upper[read_port[id]]) frame_upper[read_port[id]] = value;
      end
      default: ;
    endcase
  endfunction

  // clk_pp side: ingress and response monitor
  always @(posedge clk_pp) begin
    pp_cycle = pp_cycle + 1;
    in_taken = 1'b0;
    if (rst_pp_n !== 1'b1) pointer_words = 0;
    if (pp_monitor_on) begin
      if (rst_pp_n !== 1'b1) begin
        if (in_ready !== 1'b0) fail("in_ready high while rst_pp_n is asserted");
        if (cfg_rsp_valid !== 1'b0) fail("cfg_rsp_valid high while rst_pp_n is asserted");
      end else begin
        if (in_quiet && in_ready !== 1'b0) fail("in_ready high while the core is in reset or clearing the flow table");
        if (response_quiet && cfg_rsp_valid !== 1'b0) fail("cfg_rsp_valid high with no read sent since the reset");
        if (response_hold_check && previous_response_valid && !previous_response_ready) begin
          if (cfg_rsp_valid !== 1'b1) fail("cfg_rsp_valid fell before the response was taken");
          else if (cfg_rsp_data !== previous_response_data) fail("cfg_rsp_data changed before the response was taken");
        end
        if (in_valid === 1'b1 && in_ready === 1'b1) begin
          accept_word(in_data, presented_kind, presented_tag);
          pointer_words = pointer_words + 1;
          in_taken = 1'b1;
          accept_time = $realtime;
        end
        if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1) handle_response(cfg_rsp_data);
      end
    end
    previous_response_valid = (rst_pp_n === 1'b1) && (cfg_rsp_valid === 1'b1);
    previous_response_ready = cfg_rsp_ready;
    previous_response_data = cfg_rsp_data;
  end

  // inputs change on the falling edge, away from the sampling edge
  always @(negedge clk_pp) begin
    if (in_taken) presented = 1'b0;
    in_taken = 1'b0;
    if (rst_pp_n !== 1'b1) begin
      in_valid = 1'b0;
    end else begin
      if (!presented && !ingress_pause && word_queue.size() > 0 && random_percent(in_rate)) begin
        presented_word = word_queue.pop_front();
        presented_kind = kind_queue.pop_front();
        presented_tag = tag_queue.pop_front();
        presented = 1'b1;
      end
      in_valid = presented;
      in_data = presented_word;
    end
    case (response_ready_mode)
      0: cfg_rsp_ready = 1'b0;
      1: cfg_rsp_ready = 1'b1;
      default: cfg_rsp_ready = random_percent(response_ready_percent);
    endcase
  end

  // clk_core side: dequeue monitor
  function automatic void check_order(int port, int seq, int request);
    int other;
    longint frame;
    int seen;
    int passed;
    if (!order_check || descriptor_loose[seq] || descriptor_state[seq] != STATE_PENDING) return;
    for (int i = 0; i < pend_list[port].size(); i++) begin
      other = pend_list[port][i];
      if (other == seq || descriptor_loose[other] || descriptor_state[other] != STATE_PENDING) continue;
      if (descriptor_deadline_high[other] >= descriptor_deadline_low[seq]) continue;
      if (request < descriptor_accept[other] + settle_cycles + descriptor_hold[other]) continue;
      frame = frame_of(descriptor_deadline_high[other]);
      seen = frame_seen(port, frame);
      passed = frame_seen(port, frame + 1);
      if (walked_order || seen <= descriptor_accept[other] || (seen != NEVER && seen + walk_cycles <= request)
          || (passed != NEVER && passed + 10 <= request))
        fail($sformatf("port %0d order: descriptor %0d (deadline %0d..%0d, requested %0d) left before %0d (deadline %0d..%0d, taken at the pins %0d)",
                       port, seq, descriptor_deadline_low[seq], descriptor_deadline_high[seq], request,
                       other, descriptor_deadline_low[other], descriptor_deadline_high[other], descriptor_accept[other]));
    end
  endfunction

  function automatic void remove_pending(int port, int seq);
    for (int i = 0; i < pend_list[port].size(); i++) begin
      if (pend_list[port][i] == seq) begin
        pend_list[port].delete(i);
        break;
      end
    end
  endfunction

  function automatic void lose_descriptor(int seq);
    descriptor_state[seq] = STATE_LOST;
    remove_pending(descriptor_port[seq], seq);
  endfunction

  function automatic void take_descriptor(int port, logic [39:0] data, int request);
    int seq;
    port_taken[port] = port_taken[port] + 1;
    seq = int'(data[31:0]);
    if (data[31] || seq >= next_seq) begin
      fail($sformatf("port %0d returned unknown descriptor 0x%010x", port, data));
      return;
    end
    if (data[39:32] !== check_byte(seq, descriptor_port[seq])) begin
      fail($sformatf("port %0d returned corrupted descriptor 0x%010x", port, data));
      return;
    end
    if (descriptor_port[seq] != port) begin
      fail($sformatf("descriptor %0d of port %0d returned on port %0d", seq, descriptor_port[seq], port));
      return;
    end
    case (descriptor_state[seq])
      STATE_PENDING, STATE_MAYBE: ;
      STATE_DELIVERED: begin
        fail($sformatf("port %0d returned descriptor %0d a second time", port, seq));
        return;
      end
      STATE_LOST: begin
        fail($sformatf("port %0d returned descriptor %0d that a core reset should have removed", port, seq));
        return;
      end
      default: begin
        fail($sformatf("port %0d returned descriptor %0d that was never taken at the pins", port, seq));
        return;
      end
    endcase
    check_order(port, seq, request);
    if (descriptor_rank[seq] >= 0) begin
      if (descriptor_rank[seq] < last_rank[port])
        fail($sformatf("port %0d order: descriptor %0d (rank %0d) left after rank %0d", port, seq, descriptor_rank[seq], last_rank[port]));
      last_rank[port] = descriptor_rank[seq];
    end
    descriptor_state[seq] = STATE_DELIVERED;
    descriptor_request[seq] = request;
    port_delivered[port] = port_delivered[port] + 1;
    remove_pending(port, seq);
  endfunction

  function automatic void monitor_port(int port);
    logic [39:0] data;
    int request;
    int latency;
    data = deq_data[40 * port +: 40];
    request_accepted[port] = 1'b0;
    if (deq_req_ready[port] === 1'b1) begin
      if (previous_request_ready[port]) fail($sformatf("deq_req_ready[%0d] high in two consecutive cycles", port));
      if (port_pushed[port] - port_requests[port] <= 0)
        fail($sformatf("deq_req_ready[%0d] high with no descriptor left to claim", port));
    end else if (deq_req_ready[port] !== 1'b0) begin
      fail($sformatf("deq_req_ready[%0d] unknown", port));
    end
    if (deq_req_valid[port] && deq_req_ready[port] === 1'b1) begin
      request_queue[port].push_back(core_cycle);
      port_requests[port] = port_requests[port] + 1;
      request_accepted[port] = 1'b1;
      if (gap_check[port] && last_request_cycle[port] != NEVER && core_cycle - last_request_cycle[port] != 2)
        fail($sformatf("port %0d accepted requests %0d cycles apart with a full heap", port, core_cycle - last_request_cycle[port]));
      last_request_cycle[port] = core_cycle;
      if (request_budget[port] > 0) request_budget[port] = request_budget[port] - 1;
      if (phase_track) begin
        if (phase_first[port] == NEVER) phase_first[port] = core_cycle;
        phase_last[port] = core_cycle;
      end
    end
    if (previous_valid[port] && !previous_ready[port]) begin
      if (deq_valid[port] !== 1'b1) fail($sformatf("deq_valid[%0d] fell before the descriptor was taken", port));
      else if (data !== previous_data[port]) fail($sformatf("deq_data of port %0d changed before the descriptor was taken", port));
    end
    if (deq_valid[port] === 1'b1) begin
      if (!(previous_valid[port] && !previous_ready[port])) begin
        if (request_queue[port].size() == 0) begin
          fail($sformatf("deq_valid[%0d] with no accepted request", port));
          current_request[port] = core_cycle;
        end else begin
          request = request_queue[port].pop_front();
          current_request[port] = request;
          latency = core_cycle - request;
          if (ready_low_last[port] < request - 8) begin
            if (latency > latency_max) latency_max = latency;
            if (latency > 6) fail($sformatf("port %0d descriptor at the pins %0d cycles after its request", port, latency));
          end
        end
      end
      if (deq_ready[port]) take_descriptor(port, data, current_request[port]);
    end else if (deq_valid[port] !== 1'b0) begin
      fail($sformatf("deq_valid[%0d] unknown", port));
    end
    if (port_requests[port] - port_taken[port] > 5)
      fail($sformatf("port %0d has %0d accepted requests waiting, more than its response slots", port, port_requests[port] - port_taken[port]));
  endfunction

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    core_edge_time = $realtime;
    if (deq_monitor_on) begin
      for (int p = 0; p < 4; p++) monitor_port(p);
    end
    if (deq_quiet) begin
      for (int p = 0; p < 4; p++) begin
        if (deq_req_ready[p] !== 1'b0) fail($sformatf("deq_req_ready[%0d] high during or just after a core reset", p));
        if (deq_valid[p] !== 1'b0) fail($sformatf("deq_valid[%0d] high during or just after a core reset", p));
      end
    end
    for (int p = 0; p < 4; p++) begin
      previous_request_ready[p] = (deq_req_ready[p] === 1'b1);
      previous_valid[p] = (deq_valid[p] === 1'b1);
      previous_ready[p] = deq_ready[p];
      previous_data[p] = deq_data[40 * p +: 40];
      if (!deq_ready[p]) ready_low_last[p] = core_cycle;
    end
    if (frame_poll_period > 0 && (core_cycle % frame_poll_period) == 0) begin
      for (int p = 0; p < 4; p++) void'(cfg_read(port_register(p, PORT_CURRENT_FRAME), READ_FRAME, 0));
    end
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run did not finish within %0d cycles", watchdog_cycles));
      $fatal(1, "BENCH FAIL");
    end
  end

  always @(negedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      case (request_mode[p])
        0: deq_req_valid[p] = 1'b0;
        1: deq_req_valid[p] = 1'b1;
        2: if (!(deq_req_valid[p] && !request_accepted[p])) deq_req_valid[p] = random_percent(request_percent[p]);
        default: deq_req_valid[p] = (request_budget[p] > 0);
      endcase
      case (ready_mode[p])
        0: deq_ready[p] = 1'b0;
        1: deq_ready[p] = 1'b1;
        2: deq_ready[p] = random_percent(ready_percent[p]);
        3: deq_ready[p] = ((core_cycle % 4) == p);
        default: deq_ready[p] = ~deq_ready[p];
      endcase
    end
  end

  // scenario helpers
  task automatic tick(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_read(int id, output int value);
    int start;
    start = core_cycle;
    while (!read_done[id]) begin
      @(posedge clk_core);
      if (core_cycle - start > 30000) begin
        fail($sformatf("no response to the read of 0x%04x", read_address[id]));
        break;
      end
    end
    value = read_value[id];
  endtask

  task automatic read_register(int address, output int value);
    int id;
    id = cfg_read(address, READ_CAPTURE, 0);
    wait_read(id, value);
  endtask

  task automatic expect_register(int address, int expected, string name);
    int value;
    read_register(address, value);
    if (value != expected) fail($sformatf("%s (0x%04x) reads %0d (0x%08x), expected %0d", name, address, value, value, expected));
  endtask

  task automatic expect_port_register(int port, int register_number, int expected, string name);
    expect_register(port_register(port, register_number), expected, $sformatf("port %0d %s", port, name));
  endtask

  task automatic read_frame(int port, output int frame);
    int id;
    id = cfg_read(port_register(port, PORT_CURRENT_FRAME), READ_FRAME, 0);
    wait_read(id, frame);
  endtask

  task automatic read_walk_frame(int port, output int frame);
    read_register(port_register(port, PORT_WALK_FRAME), frame);
  endtask

  task automatic wait_ingress_empty();
    int start;
    start = core_cycle;
    while (word_queue.size() > 0 || presented) begin
      @(posedge clk_core);
      if (core_cycle - start > 60000) begin
        fail("ingress stream did not drain");
        break;
      end
    end
  endtask

  task automatic wait_port_empty(int port, int timeout);
    int start;
    start = core_cycle;
    while (pend_list[port].size() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("port %0d still holds %0d descriptors (first %0d)", port, pend_list[port].size(), pend_list[port][0]));
        break;
      end
    end
  endtask

  task automatic drain_all();
    for (int p = 0; p < 4; p++) begin
      request_mode[p] = 1;
      ready_mode[p] = 1;
    end
    wait_ingress_empty();
    tick(60);
    for (int p = 0; p < 4; p++) wait_port_empty(p, 20000);
    tick(30);
  endtask

  task automatic calibrate_time();
    int id;
    int value;
    id = cfg_read(REG_TIME_NOW, READ_CAPTURE, 0);
    wait_read(id, value);
    arrival_low_offset = longint'(value) - longint'(read_response_cycle[id]) + 2;
    arrival_high_offset = longint'(value) - longint'(read_accept_cycle[id]) + arrival_slack;
    time_offset = longint'(value) - longint'((read_accept_cycle[id] + read_response_cycle[id]) / 2);
  endtask

  task automatic set_shift(int value);
    int frame;
    cfg_write_expect(REG_FRAME_SHIFT, value, WRITE_ACCEPT);
    expect_register(REG_FRAME_SHIFT, value, "FRAME_SHIFT");
    for (int p = 0; p < 4; p++) read_frame(p, frame);
  endtask

  function automatic void set_ranks_by_deadline(int first, int last);
    for (int seq = first; seq <= last; seq++) begin
      if (descriptor_deadline_low[seq] != descriptor_deadline_high[seq])
        fail($sformatf("bench: descriptor %0d has no exact deadline (%0d..%0d)", seq, descriptor_deadline_low[seq], descriptor_deadline_high[seq]));
      descriptor_rank[seq] = descriptor_deadline_low[seq];
    end
  endfunction

  function automatic void reset_ranks();
    for (int p = 0; p < 4; p++) last_rank[p] = -1;
  endfunction

  task automatic wait_heap_count(int port, int expected, string name);
    int value;
    int occupancy;
    int current;
    int walk;
    for (int i = 0; i < 40; i++) begin
      read_register(port_register(port, PORT_HEAP_COUNT), value);
      if (value == expected) return;
      tick(50);
    end
    read_register(port_register(port, PORT_OCCUPANCY), occupancy);
    read_register(port_register(port, PORT_CURRENT_FRAME), current);
    read_register(port_register(port, PORT_WALK_FRAME), walk);
    fail($sformatf("port %0d HEAP_COUNT %0d, expected %0d (%s); OCCUPANCY %0d, CURRENT_FRAME %0d, WALK_FRAME %0d, real-time frame %0d",
                   port, value, expected, name, occupancy, current, walk, now_estimate() >>> shift_s));
  endtask

  // pops up to count descriptors, then holds the port's requests again
  task automatic pop_some(int port, int count);
    request_budget[port] = count;
    request_mode[port] = 3;
    while (request_budget[port] > 0) tick(1);
    request_mode[port] = 0;
    wait_port_count(port, pend_list[port].size() - (port_requests[port] - port_taken[port]));
  endtask

  task automatic wait_port_count(int port, int count);
    int start;
    start = core_cycle;
    while (pend_list[port].size() > count && core_cycle < start + 2000) tick(1);
  endtask

  task automatic highest_frame(output longint frame);
    int value;
    frame = now_estimate() >>> shift_s;
    for (int p = 0; p < 4; p++) begin
      read_frame(p, value);
      if (longint'(value) > frame) frame = value;
    end
  endtask


  task automatic setup_random_flows();
    int budget_max;
    budget_max = ((frames_n - 8) << shift_s) / 256;
    if (budget_max > 4095) budget_max = 4095;
    for (int flow = 256; flow < 384; flow++) cfg_write(flow * 2, (random_range(16, 320) << 12) | random_range(0, budget_max));
    wait_ingress_empty();
  endtask

  function automatic void clear_model();
    for (int flow = 0; flow < 512; flow++) begin
      flow_rate[flow] = 0;
      flow_budget[flow] = 0;
      flow_last_low[flow] = 0;
      flow_last_high[flow] = 0;
    end
    shift_s = 12;
    expected_drops = 0;
    expected_refusals = 0;
    for (int p = 0; p < 4; p++) begin
      frame_read_value[p].delete();
      frame_read_cycle[p].delete();
      frame_lower[p] = 0;
      frame_upper[p] = 0;
      expected_late[p] = 0;
      expected_beyond[p] = 0;
      pop_base[p] = 0;
      push_base[p] = 0;
      port_delivered[p] = 0;
    end
  endfunction

  function automatic void clear_dequeue_state();
    for (int p = 0; p < 4; p++) begin
      port_pushed[p] = 0;
      port_requests[p] = 0;
      port_taken[p] = 0;
      request_queue[p].delete();
      current_request[p] = 0;
      previous_request_ready[p] = 1'b0;
      previous_valid[p] = 1'b0;
      previous_ready[p] = 1'b0;
      ready_low_last[p] = 0;
      last_request_cycle[p] = NEVER;
      last_rank[p] = -1;
      request_accepted[p] = 1'b0;
    end
  endfunction

  // the core enters reset only after the handshake with clk_pp, so the pulse is held well past it
  task automatic first_reset();
    rst_core_n = 1'b0;
    rst_pp_n = 1'b0;
    tick(40);
    #(1.3);
    rst_pp_n = 1'b1;
    tick(3);
    #(2.1);
    rst_core_n = 1'b1;
    tick(3);
    clear_dequeue_state();
    deq_monitor_on = 1'b1;
    pp_monitor_on = 1'b1;
    response_hold_check = 1'b1;
    in_quiet = 1'b1;
    tick(500);
    in_quiet = 1'b0;
    for (int i = 0; i < 400 && in_ready !== 1'b1; i++) tick(1);
    if (in_ready !== 1'b1) fail("in_ready did not rise after the first reset");
  endtask

  task automatic setup_after_reset();
    int value;
    read_register(port_register(0, PORT_FRAMES), frames_n);
    if (frames_n < 16 || frames_n > 64) begin
      fail($sformatf("FRAMES reads %0d, outside 16 to 64", frames_n));
      frames_n = 32;
    end
    for (int p = 1; p < 4; p++) void'(cfg_read(port_register(p, PORT_FRAMES), READ_EXACT, frames_n));
    void'(cfg_read(REG_STATUS, READ_EXACT, 'h1f));
    void'(cfg_read(REG_FRAME_SHIFT, READ_EXACT, 12));
    for (int p = 0; p < 4; p++) void'(cfg_read(port_register(p, PORT_CURRENT_FRAME), READ_FRAME, 0));
    calibrate_time();
  endtask

  // the reads run back to back and the response monitor compares them
  task automatic final_checks();
    int value;
    int id;
    drain_all();
    frame_poll_period = 0;
    tick(40);
    for (int p = 0; p < 4; p++) begin
      void'(cfg_read(port_register(p, PORT_OCCUPANCY), READ_EXACT, 0));
      void'(cfg_read(port_register(p, PORT_HEAP_COUNT), READ_EXACT, 0));
      void'(cfg_read(port_register(p, PORT_PUSH_COUNT), READ_EXACT, push_base[p] + port_delivered[p]));
      void'(cfg_read(port_register(p, PORT_POP_COUNT), READ_EXACT, pop_base[p] + port_delivered[p]));
      if (expected_late[p] >= 0) void'(cfg_read(port_register(p, PORT_LATE_COUNT), READ_EXACT, expected_late[p]));
      if (expected_beyond[p] >= 0) void'(cfg_read(port_register(p, PORT_BEYOND_COUNT), READ_EXACT, expected_beyond[p]));
    end
    void'(cfg_read(REG_STATUS, READ_EXACT, 'h1f));
    void'(cfg_read(REG_DROP_COUNT, READ_EXACT, expected_drops));
    id = cfg_read(REG_REFUSE_COUNT, READ_EXACT, expected_refusals);
    wait_read(id, value);
    tick(20);
    for (int seq = 0; seq < next_seq; seq++) begin
      case (descriptor_state[seq])
        STATE_PENDING: fail($sformatf("descriptor %0d of port %0d never returned", seq, descriptor_port[seq]));
        STATE_QUEUED: fail($sformatf("bench: descriptor %0d never sent", seq));
        default: ;
      endcase
    end
    if (read_queue.size() != 0) fail($sformatf("%0d reads without a response", read_queue.size()));
  endtask

  // workload phases
  task automatic measure_ingress(output real ingress);
    in_rate = 100;
    for (int p = 0; p < 4; p++) begin
      request_mode[p] = 1;
      ready_mode[p] = 1;
    end

    // saturated ingress with random ports
    window_start = core_cycle + 400;
    window_end = window_start + 20000;
    window_words = 0;
    while (core_cycle < window_end + 2) begin
      while (word_queue.size() < 24) void'(send_random_packet(random_range(0, 3), 256, 383));
      tick(1);
    end
    ingress = real'(window_words) / 20000.0;
    drain_all();
  endtask

  task automatic measure_heap_ops(output real lowest);
    longint frame;
    longint base;
    int heap_ops_before [4];
    int heap_ops_after [4];
    real rate;

    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    highest_frame(frame);
    frame = frame + 2;
    base = frame << shift_s;
    for (int i = 0; i < 270; i++) begin
      for (int p = 0; p < 4; p++) void'(send_at(p, base + random_range(64, (1 << shift_s) - 64)));
      while (word_queue.size() > 64) tick(1);
    end
    wait_ingress_empty();
    tick(500);
    for (int p = 0; p < 4; p++) begin
      expect_port_register(p, PORT_HEAP_COUNT, 255, "HEAP_COUNT with a full heap");
      expect_port_register(p, PORT_OCCUPANCY, 270, "OCCUPANCY");
      read_register(port_register(p, PORT_HEAP_OPS), heap_ops_before[p]);
      phase_first[p] = NEVER;
      phase_last[p] = NEVER;
    end
    tick(5);
    phase_track = 1'b1;
    for (int p = 0; p < 4; p++) request_mode[p] = 1;
    for (int p = 0; p < 4; p++) wait_port_empty(p, 20000);
    phase_track = 1'b0;
    tick(20);
    lowest = 1.0;
    for (int p = 0; p < 4; p++) begin
      read_register(port_register(p, PORT_HEAP_OPS), heap_ops_after[p]);
      rate = real'(heap_ops_after[p] - heap_ops_before[p]) / real'(phase_last[p] - phase_first[p] + 2);
      $display("port %0d: %0d heap operations in %0d cycles", p, heap_ops_after[p] - heap_ops_before[p], phase_last[p] - phase_first[p] + 2);
      if (rate < lowest) lowest = rate;
    end
  endtask

  task automatic measure_drain(output real drain);
    longint frame;
    int first;
    int value;
    int drain_count_before;
    int drain_cycles_before;
    int drain_count_after;
    int drain_cycles_after;
    int seq;
    int start;

    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    read_frame(0, value);
    seq = send_at(0, (longint'(value) << shift_s) + 100);
    wait_ingress_empty();
    tick(100);
    read_frame(0, value);
    frame = longint'(value) + 2;
    reset_ranks();
    descriptor_rank[seq] = 0;
    first = next_seq;
    for (int i = 0; i < 160; i++) void'(send_at(0, (frame << shift_s) + random_range(16, (1 << shift_s) - 16)));
    wait_ingress_empty();
    tick(100);
    set_ranks_by_deadline(first, next_seq - 1);
    expect_port_register(0, PORT_HEAP_COUNT, 1, "HEAP_COUNT before the drain");
    expect_port_register(0, PORT_OCCUPANCY, 161, "OCCUPANCY before the drain");
    read_register(port_register(0, PORT_DRAIN_COUNT), drain_count_before);
    read_register(port_register(0, PORT_DRAIN_CYCLES), drain_cycles_before);
    for (int p = 1; p < 4; p++) request_mode[p] = 1;
    request_budget[0] = 1;
    request_mode[0] = 3;
    start = core_cycle;
    while (core_cycle < start + 330) begin
      if (word_queue.size() < 8) begin
        value = random_range(2, 6);
        seq = send_at(0, ((frame + value) << shift_s) + random_range(0, (1 << shift_s) - 1));
        descriptor_rank[seq] = (frame + value) << shift_s;
        void'(send_random_packet(random_range(1, 3), 256, 383));
      end
      tick(1);
    end
    tick(60);
    read_register(port_register(0, PORT_DRAIN_COUNT), drain_count_after);
    read_register(port_register(0, PORT_DRAIN_CYCLES), drain_cycles_after);
    if (drain_count_after - drain_count_before != 160)
      fail($sformatf("DRAIN_COUNT rose by %0d over a walk of 160 descriptors", drain_count_after - drain_count_before));
    expect_port_register(0, PORT_HEAP_COUNT, 160, "HEAP_COUNT after the drain");
    drain = (drain_cycles_after == drain_cycles_before) ? 0.0 :
            real'(drain_count_after - drain_count_before) / real'(drain_cycles_after - drain_cycles_before);
    $display("port 0: %0d descriptors walked in %0d cycles", drain_count_after - drain_count_before, drain_cycles_after - drain_cycles_before);
    request_mode[0] = 1;
    drain_all();
  endtask

  // workload
  task automatic test_workload();
    real ingress;
    real heap_ops;
    real drain;

    setup_random_flows();
    measure_ingress(ingress);
    $display("FIGURE ingress_per_cycle %0.3f", ingress);

    // every heap full, then requests on every allowed cycle
    measure_heap_ops(heap_ops);
    $display("FIGURE heap_ops_per_cycle %0.3f", heap_ops);

    // a frame of 160 descriptors drains into port 0 while pushes run
    measure_drain(drain);
    $display("FIGURE drain_per_cycle %0.3f", drain);
    $display("FIGURE deq_latency_max %0d", latency_max);
  endtask

  // the workload's phases in rounds, until every port's current frame has gone round the ring twice
  task automatic test_sustained();
    int first_frame [4];
    int frame [4];
    int first_walked [4];
    int walked_before [4];
    int walked [4];
    int advance;
    int round;
    real ingress;
    real heap_ops;
    real drain;
    real ingress_lowest;
    real heap_ops_lowest;
    real drain_lowest;

    setup_random_flows();
    for (int p = 0; p < 4; p++) begin
      read_frame(p, first_frame[p]);
      read_register(port_register(p, PORT_DRAIN_COUNT), first_walked[p]);
      walked_before[p] = first_walked[p];
    end
    $display("start, cycle %0d: frames %0d %0d %0d %0d of a ring of %0d, frame shift %0d",
             core_cycle, first_frame[0], first_frame[1], first_frame[2], first_frame[3], frames_n, shift_s);
    ingress_lowest = 2.0;
    heap_ops_lowest = 1.0;
    drain_lowest = 1.0;
    advance = 0;
    round = 0;

    while (advance < 2 * frames_n && round < 8) begin
      round = round + 1;
      measure_ingress(ingress);
      measure_heap_ops(heap_ops);
      measure_drain(drain);
      if (ingress < ingress_lowest) ingress_lowest = ingress;
      if (heap_ops < heap_ops_lowest) heap_ops_lowest = heap_ops;
      if (drain < drain_lowest) drain_lowest = drain;

      // frames and walks of the round, read over the configuration stream
      advance = NEVER;
      for (int p = 0; p < 4; p++) begin
        read_frame(p, frame[p]);
        read_register(port_register(p, PORT_DRAIN_COUNT), walked[p]);
        if (frame[p] - first_frame[p] < advance) advance = frame[p] - first_frame[p];
        if (walked[p] == walked_before[p]) fail($sformatf("round %0d: port %0d walked no descriptor", round, p));
      end
      $display("round %0d, cycle %0d: ingress %0.3f, heap operations %0.3f, drain %0.3f, latency so far %0d",
               round, core_cycle, ingress, heap_ops, drain, latency_max);
      $display("round %0d, cycle %0d: frames %0d %0d %0d %0d, descriptors walked %0d %0d %0d %0d",
               round, core_cycle, frame[0], frame[1], frame[2], frame[3], walked[0] - walked_before[0],
               walked[1] - walked_before[1], walked[2] - walked_before[2], walked[3] - walked_before[3]);
      for (int p = 0; p < 4; p++) walked_before[p] = walked[p];
    end

    for (int p = 0; p < 4; p++)
      $display("port %0d: frame %0d to %0d, %0d rollovers, %0d descriptors walked", p, first_frame[p], frame[p],
               frame[p] - first_frame[p], walked[p] - first_walked[p]);
    if (advance < 2 * frames_n) fail($sformatf("a frame ring turned %0d frames in %0d rounds, fewer than twice %0d", advance, round, frames_n));
    $display("FIGURE ring_turns_min %0.2f", real'(advance) / real'(frames_n));
    $display("FIGURE ingress_per_cycle %0.3f", ingress_lowest);
    $display("FIGURE heap_ops_per_cycle %0.3f", heap_ops_lowest);
    $display("FIGURE drain_per_cycle %0.3f", drain_lowest);
    $display("FIGURE deq_latency_max %0d", latency_max);
  endtask

  // normal traffic with random gaps and stalls everywhere
  task automatic test_traffic();
    int start;
    int flow;
    setup_random_flows();
    order_check = 1'b1;
    frame_poll_period = 256;
    in_rate = 75;
    response_ready_mode = 1;
    for (int p = 0; p < 4; p++) begin
      request_mode[p] = 2;
      request_percent[p] = 70;
      ready_mode[p] = 2;
      ready_percent[p] = 85;
    end
    start = core_cycle;
    while (core_cycle < start + 4500) begin
      if (word_queue.size() < 6) begin
        void'(send_random_packet(random_range(0, 3), 256, 383));
        if (random_percent(3)) void'(cfg_read(random_range(256, 383) * 2 + random_range(0, 1), READ_FLOW, 0));
        if (random_percent(1)) begin
          flow = random_range(256, 383);
          cfg_write(flow * 2, (random_range(16, 320) << 12) | random_range(0, 64));
        end
        if (random_percent(1)) begin
          flow = random_range(256, 383);
          cfg_write(flow * 2 + 1, int'(16 * (now_estimate() + random_range(100, 3000))));
        end
      end
      tick(1);
      if (((core_cycle - start) % 3000) == 0) begin
        for (int p = 0; p < 4; p++) request_percent[p] = random_range(30, 100);
      end
    end
    frame_poll_period = 0;
  endtask

  // stamping arithmetic
  task automatic test_stamp();
    int id;
    int value;
    int kept;
    int first;
    longint last;
    longint frame;
    int seq;
    int flow;
    int rates [8];
    int budget;

    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    reset_ranks();

    // back-to-back 64-byte packets of a 10 Gb/s flow from idle, with a budget that puts them in one frame
    highest_frame(frame);
    frame = frame + 2;
    budget = int'(((frame << shift_s) + 600 - now_estimate()) / 256);
    cfg_write(10 * 2, (377 << 12) | budget);
    first = next_seq;
    for (int i = 0; i < 64; i++) begin
      seq = send_packet(1, 10, 64);
      descriptor_rank[seq] = i;
    end
    id = cfg_read(10 * 2 + 1, READ_FLOW, 0);
    wait_read(id, value);
    if (((longint'(unsigned'(value)) - 64 * 94) & 15) != 0)
      fail($sformatf("L of flow 10 after 64 packets is 0x%08x, not 16 A + 64 x 94", value));
    expect_register(10 * 2, (377 << 12) | budget, "flow 10 word 0");

    // the same flow with L ahead of arrival adds exactly its cost
    last = 16 * ((frame << shift_s) + 1000);
    set_flow(11, 377, 0, last);
    for (int i = 0; i < 20; i++) begin
      seq = send_packet(2, 11, 64);
      descriptor_rank[seq] = i;
    end
    expect_register(11 * 2 + 1, int'(last + 20 * 94), "flow 11 word 1 after 20 packets");
    wait_heap_count(1, 64, "64 packets of flow 10");
    wait_heap_count(2, 20, "20 packets of flow 11");
    for (int p = 1; p < 3; p++) request_mode[p] = 1;
    drain_all();

    // many flows whose deadlines interleave within one frame
    set_shift(14);
    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    highest_frame(frame);
    frame = frame + 2;
    for (int i = 0; i < 8; i++) begin
      rates[i] = random_range(64, 1024);
      set_flow(20 + i, rates[i], i % 4, 16 * ((frame << shift_s) + 100 + random_range(0, 1500) - 256 * (i % 4)));
    end
    first = next_seq;
    for (int i = 0; i < 200; i++) begin
      flow = random_range(20, 27);
      void'(send_packet(3, flow, random_range(40, 600)));
      if (random_percent(10)) void'(cfg_read(flow * 2 + 1, READ_FLOW, 0));
    end
    wait_ingress_empty();
    wait_heap_count(3, 200, "200 packets of 8 flows");
    set_ranks_by_deadline(first, next_seq - 1);
    for (int i = 0; i < 8; i++) void'(cfg_read((20 + i) * 2, READ_FLOW, 0));
    request_mode[3] = 1;
    wait_port_empty(3, 5000);

    // finish clamped to 2^26 cycles after arrival
    set_flow(30, 20'hfffff, 0, 16 * (now_estimate() + (64'd1 << 26) - 200000));
    void'(send_packet(0, 30, 16383));
    id = cfg_read(30 * 2 + 1, READ_FLOW, 0);
    wait_read(id, value);
    if (((longint'(unsigned'(value)) - (64'd1 << 30)) & 15) != 0)
      fail($sformatf("clamped L of flow 30 is 0x%08x, not 16 A + 2^30", value));
    void'(send_packet(0, 30, 16383));
    id = cfg_read(30 * 2 + 1, READ_FLOW, 0);
    wait_read(id, value);
    expected_beyond[0] = 2;
    tick(100);
    expect_port_register(0, PORT_BEYOND_COUNT, 2, "BEYOND_COUNT after two clamped packets");

    // a finish 2^22 cycles short of the clamp, by the same cost, is kept as L + cost
    last = 16 * (now_estimate() + (64'd1 << 26) - 200000) - (64'd1 << 27);
    kept = int'(last + ((longint'(16383) * 20'hfffff) >>> 8));
    set_flow(31, 20'hfffff, 0, last);
    void'(send_packet(0, 31, 16383));
    id = cfg_read(31 * 2 + 1, READ_FLOW, 0);
    wait_read(id, value);
    if (value != kept)
      fail($sformatf("L of flow 31 below the clamp is 0x%08x, not 0x%08x", value, kept));
    expected_beyond[0] = 3;
    tick(100);
    expect_port_register(0, PORT_BEYOND_COUNT, 3, "BEYOND_COUNT after a third packet beyond the horizon");
  endtask

  // configuration racing packets
  task automatic test_config();
    int value;
    int value2;
    int id;
    int seq;
    int first;
    longint last;
    int start;
    int held [$];
    longint frame;

    for (int p = 0; p < 4; p++) request_mode[p] = 0;

    // registers at idle, unmapped reads
    expect_register(REG_DROP_COUNT, 0, "DROP_COUNT");
    expect_register(REG_REFUSE_COUNT, 0, "REFUSE_COUNT");
    for (int p = 0; p < 4; p++) begin
      expect_port_register(p, PORT_OCCUPANCY, 0, "OCCUPANCY");
      expect_port_register(p, PORT_HEAP_COUNT, 0, "HEAP_COUNT");
      expect_port_register(p, PORT_PUSH_COUNT, 0, "PUSH_COUNT");
      expect_port_register(p, PORT_POP_COUNT, 0, "POP_COUNT");
      expect_port_register(p, PORT_LATE_COUNT, 0, "LATE_COUNT");
      expect_port_register(p, PORT_BEYOND_COUNT, 0, "BEYOND_COUNT");
    end
    expect_register('h0405, 0, "unmapped 0x0405");
    expect_register('h0500, 0, "unmapped 0x0500");
    expect_register('h07ff, 0, "unmapped 0x07ff");
    expect_register('h0c00, 0, "unmapped 0x0c00");
    expect_register('hffff, 0, "unmapped 0xffff");
    expect_register('h080c, 0, "unmapped port register 0x0c");
    expect_register('h0bff, 0, "unmapped port register 0xff");
    expect_register(REG_REFUSE_COUNT, 7, "REFUSE_COUNT after unmapped reads");

    // refused writes
    cfg_write(REG_DROP_COUNT, 5);
    cfg_write(REG_REFUSE_COUNT, 5);
    cfg_write(REG_TIME_NOW, 5);
    cfg_write(REG_STATUS, 5);
    cfg_write('h0500, 5);
    cfg_write('h0c00, 5);
    cfg_write(port_register(0, PORT_OCCUPANCY), 5);
    cfg_write(port_register(1, PORT_HEAP_COUNT), 5);
    cfg_write(port_register(2, PORT_CURRENT_FRAME), 5);
    cfg_write(port_register(3, PORT_FRAMES), 5);
    cfg_write(port_register(0, PORT_WALK_FRAME), 5);
    cfg_write(port_register(1, 'h0c), 5);
    expect_register(REG_REFUSE_COUNT, 19, "REFUSE_COUNT after refused writes");
    expect_register(REG_DROP_COUNT, 0, "DROP_COUNT after refused writes");
    expect_port_register(0, PORT_OCCUPANCY, 0, "OCCUPANCY after a refused write");
    expect_port_register(3, PORT_FRAMES, frames_n, "FRAMES after a refused write");

    // frame shift range and busy ports
    cfg_write_expect(REG_FRAME_SHIFT, 8, WRITE_REFUSE);
    cfg_write_expect(REG_FRAME_SHIFT, 15, WRITE_REFUSE);
    cfg_write_expect(REG_FRAME_SHIFT, 32'h1000_000c, WRITE_REFUSE);
    expect_register(REG_FRAME_SHIFT, 12, "FRAME_SHIFT after refused writes");
    set_shift(9);
    set_shift(14);
    set_shift(12);
    seq = send_at(0, now_estimate() + 2000);
    wait_ingress_empty();
    tick(100);
    expect_register(REG_STATUS, 'h1e, "STATUS with port 0 holding a descriptor");
    cfg_write_expect(REG_FRAME_SHIFT, 10, WRITE_REFUSE);
    expect_register(REG_FRAME_SHIFT, 12, "FRAME_SHIFT after a write while port 0 holds a descriptor");
    request_budget[0] = 1;
    request_mode[0] = 3;
    wait_port_empty(0, 2000);
    tick(20);
    expect_register(REG_STATUS, 'h1f, "STATUS after the port emptied");
    set_shift(10);
    set_shift(12);
    expect_register(REG_REFUSE_COUNT, expected_refusals, "REFUSE_COUNT after FRAME_SHIFT writes");

    // dropped words
    push_word({2'b11, 78'd0}, KIND_BAD, 0);
    push_word({2'b00, 9'd5, 2'd1, 14'd64, 13'h0020, 40'h12_3456_7890}, KIND_BAD, 0);
    push_word({2'b01, 16'h0400, 32'd9, 30'd1}, KIND_BAD, 0);
    push_word({2'b10, 16'h0400, 62'h1}, KIND_BAD, 0);
    push_word({2'b10, 16'h0401, 62'h2000_0000_0000_0000}, KIND_BAD, 0);
    expect_register(REG_DROP_COUNT, 5, "DROP_COUNT after dropped words");
    expect_register(REG_FRAME_SHIFT, 12, "FRAME_SHIFT after a dropped write");

    // flow-table writes meet packets of the same flow
    reset_ranks();
    highest_frame(frame);
    frame = frame + 2;
    last = 16 * ((frame << shift_s) + 200);
    cfg_write(46 * 2 + 1, int'(last + 16 * random_range(0, 1500)));
    cfg_write(46 * 2, (random_range(100, 400) << 12) | random_range(0, 2));
    first = next_seq;
    cfg_write(40 * 2 + 1, int'(last));
    void'(send_packet(1, 40, 100));
    void'(cfg_read(40 * 2 + 1, READ_FLOW, 0));
    cfg_write(41 * 2, (2000 << 12) | 1);
    cfg_write(41 * 2 + 1, int'(last + 16 * 300));
    void'(send_packet(1, 41, 200));
    void'(send_packet(1, 41, 300));
    void'(cfg_read(41 * 2 + 1, READ_FLOW, 0));
    void'(cfg_read(41 * 2, READ_FLOW, 0));
    cfg_write(42 * 2, (4096 << 12) | 2);
    cfg_write(42 * 2 + 1, int'(last + 16 * 700));
    void'(send_packet(1, 42, 50));
    cfg_write(42 * 2 + 1, int'(last + 16 * 1200));
    void'(send_packet(1, 42, 60));
    void'(cfg_read(42 * 2 + 1, READ_FLOW, 0));
    cfg_write(43 * 2 + 1, int'(last + 16 * 1500));
    void'(send_packet(2, 44, 80));
    cfg_write(43 * 2, (1024 << 12) | 0);
    void'(send_packet(2, 45, 80));
    void'(send_packet(1, 43, 400));
    void'(send_packet(1, 43, 400));
    void'(cfg_read(43 * 2 + 1, READ_FLOW, 0));
    for (int i = 0; i < 40; i++) begin
      case (random_range(0, 3))
        0: cfg_write(46 * 2 + 1, int'(last + 16 * random_range(0, 1500)));
        1: cfg_write(46 * 2, (random_range(100, 400) << 12) | random_range(0, 2));
        2: void'(cfg_read(46 * 2 + random_range(0, 1), READ_FLOW, 0));
        default: void'(send_packet(1, 46, random_range(1, 300)));
      endcase
    end
    wait_ingress_empty();
    tick(200);
    value = 0;
    for (int s = first; s < next_seq; s++) if (descriptor_port[s] == 1) value = value + 1;
    wait_heap_count(1, value, "forwarding packets");
    for (int s = first; s < next_seq; s++) begin
      if (descriptor_port[s] == 1) begin
        if (descriptor_deadline_low[s] != descriptor_deadline_high[s]) fail($sformatf("bench: descriptor %0d without exact deadline", s));
        descriptor_rank[s] = descriptor_deadline_low[s];
      end
    end
    request_mode[1] = 1;
    request_mode[2] = 1;
    wait_port_empty(1, 4000);

    // responses in stream order with the response stream stalling
    response_ready_mode = 2;
    response_ready_percent = 30;
    for (int i = 0; i < 60; i++) begin
      case (random_range(0, 5))
        0: void'(cfg_read(random_range(40, 46) * 2 + random_range(0, 1), READ_FLOW, 0));
        1: void'(cfg_read(REG_FRAME_SHIFT, READ_EXACT, 12));
        2: void'(cfg_read(port_register(random_range(0, 3), PORT_FRAMES), READ_EXACT, frames_n));
        3: void'(cfg_read(REG_DROP_COUNT, READ_EXACT, 5));
        4: void'(send_packet(random_range(0, 3), random_range(256, 300), random_range(64, 1500)));
        default: void'(cfg_read(port_register(random_range(0, 3), PORT_LATE_COUNT), READ_EXACT, 0));
      endcase
    end
    for (int p = 0; p < 4; p++) request_mode[p] = 1;
    wait_ingress_empty();
    tick(200);
    response_ready_mode = 1;
    tick(50);

    // five responses wait (four queued, one in the output register), the sixth read holds the stream
    response_ready_mode = 0;
    tick(20);
    for (int i = 0; i < 5; i++) void'(cfg_read(REG_FRAME_SHIFT, READ_EXACT, 12));
    tick(100);
    seq = send_packet(2, 300, 100);
    void'(cfg_read(REG_FRAME_SHIFT, READ_EXACT, 12));
    for (int i = 0; i < 4; i++) held.push_back(send_packet(3, 301, 100));
    tick(300);
    if (descriptor_state[seq] != STATE_DELIVERED) fail("a packet behind five waiting responses was not admitted");
    for (int i = 0; i < held.size(); i++) begin
      if (descriptor_state[held[i]] == STATE_DELIVERED) fail("a packet behind a sixth waiting read was admitted");
    end
    response_ready_mode = 1;
    wait_ingress_empty();
    tick(100);

    // time base
    read_register(REG_TIME_NOW, value);
    start = core_cycle;
    tick(1000);
    read_register(REG_TIME_NOW, value2);
    if (value2 - value < 1000 - 40 || value2 - value > 1000 + 40)
      fail($sformatf("TIME_NOW advanced by %0d over 1000 cycles", value2 - value));

    // port counters load the written value
    drain_all();
    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    for (int p = 0; p < 4; p++) begin
      for (int r = PORT_PUSH_COUNT; r <= PORT_BEYOND_COUNT; r++) cfg_write(port_register(p, r), 'h1000 * (p + 1) + r);
      for (int r = PORT_PUSH_COUNT; r <= PORT_BEYOND_COUNT; r++) expect_port_register(p, r, 'h1000 * (p + 1) + r, "written counter");
    end
    cfg_write(port_register(3, PORT_PUSH_COUNT), -1);
    cfg_write(port_register(3, PORT_POP_COUNT), -1);
    void'(send_at(3, now_estimate() + 500));
    void'(send_at(3, now_estimate() + 600));
    wait_ingress_empty();
    tick(100);
    expect_port_register(3, PORT_PUSH_COUNT, 1, "PUSH_COUNT wrapping");
    expect_port_register(3, PORT_OCCUPANCY, 2, "OCCUPANCY");
    request_mode[3] = 1;
    wait_port_empty(3, 2000);
    tick(20);
    expect_port_register(3, PORT_POP_COUNT, 1, "POP_COUNT wrapping");
    for (int p = 0; p < 4; p++) begin
      push_base[p] = 0;
      pop_base[p] = 0;
      port_delivered[p] = 0;
      for (int r = PORT_PUSH_COUNT; r <= PORT_BEYOND_COUNT; r++) cfg_write(port_register(p, r), 0);
    end
    wait_ingress_empty();

    // reads of L racing packets of the flow at full rate
    for (int p = 0; p < 4; p++) request_mode[p] = 1;
    last = 16 * (now_estimate() + 20000);
    set_flow(50, 512, 0, last);
    for (int i = 0; i < 60; i++) begin
      void'(send_packet(random_range(0, 3), 50, random_range(1, 1500)));
      if (random_percent(50)) void'(cfg_read(50 * 2 + 1, READ_FLOW, 0));
      if (random_percent(20)) void'(send_packet(random_range(0, 3), 51, random_range(1, 1500)));
    end
    wait_ingress_empty();
  endtask

  // the reset tests share their set-up: traffic, both FIFOs full, a read in flight
  task automatic fill_queues_for_reset();
    setup_random_flows();
    for (int p = 0; p < 4; p++) begin
      request_mode[p] = (p == 0) ? 0 : 1;
      ready_mode[p] = 1;
    end
    in_rate = 100;
    for (int i = 0; i < 300; i++) begin
      if (word_queue.size() < 12) void'(send_random_packet(random_range(0, 3), 256, 383));
      tick(1);
    end
    response_ready_mode = 0;
    for (int i = 0; i < 7; i++) begin
      void'(cfg_read(REG_FRAME_SHIFT, READ_EXACT, shift_s));
      void'(send_random_packet(random_range(0, 3), 256, 383));
    end
    for (int i = 0; i < 40; i++) void'(send_random_packet(random_range(0, 3), 256, 383));
    tick(150);
  endtask

  task automatic test_reset_core();
    int value;
    int rise;
    int fall;
    int start;
    int id_shift;
    int id_drop;
    int id_time;
    int id_flow;
    int pending;

    set_shift(10);
    push_word({2'b11, 78'd5}, KIND_BAD, 0);
    cfg_write('h0500, 1);
    expect_register(REG_DROP_COUNT, 1, "DROP_COUNT");
    fill_queues_for_reset();
    pending = 0;
    for (int p = 0; p < 4; p++) pending = pending + pend_list[p].size();
    if (pending == 0) fail("bench: no descriptor waiting before the core reset");
    if (word_queue.size() == 0) fail("bench: ingress not held before the core reset");

    // reset in mid-traffic
    #(2.9);
    rst_core_n = 1'b0;
    fall = core_cycle;
    response_hold_check = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < pend_list[p].size(); i++) descriptor_state[pend_list[p][i]] = STATE_MAYBE;
    end
    for (int i = 0; i < read_queue.size(); i++) read_optional[read_queue[i]] = 1'b1;
    repeat (9) @(posedge clk_pp);
    in_quiet = 1'b1;
    while (core_cycle < fall + 24) tick(1);
    deq_monitor_on = 1'b0;
    deq_quiet = 1'b1;
    for (int i = 0; i < read_queue.size(); i++) begin
      read_done[read_queue[i]] = 1'b1;
      read_dropped[read_queue[i]] = 1'b1;
    end
    read_queue.delete();
    response_quiet = 1'b1;
    $display("core reset asserted at cycle %0d, responses checked from cycle %0d", fall, core_cycle);
    for (int p = 0; p < 4; p++) request_mode[p] = 1;
    tick(40);

    // the packet processor offers a read in the first cycle after the reset
    id_flow = cfg_read(300 * 2 + 1, READ_FLOW, 0);
    id_time = cfg_read(REG_TIME_NOW, READ_CAPTURE, 0);
    id_drop = cfg_read(REG_DROP_COUNT, READ_EXACT, 0);
    id_shift = cfg_read(REG_FRAME_SHIFT, READ_EXACT, 12);
    for (int i = 0; i < 4; i++) begin
      word_queue.push_front(word_queue[word_queue.size() - 1]);
      kind_queue.push_front(kind_queue[kind_queue.size() - 1]);
      tag_queue.push_front(tag_queue[tag_queue.size() - 1]);
      word_queue.pop_back();
      kind_queue.pop_back();
      tag_queue.pop_back();
    end
    #(1.7);
    rst_core_n = 1'b1;
    rise = core_cycle;
    response_ready_mode = 1;
    $display("core reset released at cycle %0d", rise);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < pend_list[p].size(); i++) descriptor_state[pend_list[p][i]] = STATE_LOST;
      pend_list[p].delete();
    end
    clear_model();
    clear_dequeue_state();
    exact_flow_next = 1;

    // nothing is taken until the clear has finished
    while (core_cycle < rise + 512) tick(1);
    in_quiet = 1'b0;
    start = core_cycle;
    while (in_ready !== 1'b1 && core_cycle < start + 200) tick(1);
    if (in_ready !== 1'b1) fail("in_ready did not rise after the core reset and the flow-table clear");
    response_quiet = 1'b0;
    while (last_accept_cycle < rise) tick(1);
    deq_quiet = 1'b0;
    deq_monitor_on = 1'b1;
    wait_read(id_shift, value);
    wait_read(id_time, value);
    if (value < read_accept_cycle[id_time] - rise - 40 || value > read_response_cycle[id_time] - rise)
      fail($sformatf("TIME_NOW reads %0d after the core reset, taken %0d cycles after the release", value, read_accept_cycle[id_time] - rise));
    calibrate_time();
    expect_register(REG_REFUSE_COUNT, 0, "REFUSE_COUNT after the core reset");
    setup_random_flows();
    for (int i = 0; i < 400; i++) begin
      if (word_queue.size() < 8) void'(send_random_packet(random_range(0, 3), 256, 383));
      tick(1);
    end
  endtask

  // a short clk_pp reset while a read is inside the core; no response to it may follow
  task automatic pulse_pp_reset(int address, int delay);
    int id;
    int value;
    int release_cycle;
    id = cfg_read(address, READ_CAPTURE, 0);
    while (read_accept_cycle[id] == 0) @(posedge clk_pp);
    repeat (delay) @(posedge clk_pp);
    #(1.1);
    rst_pp_n = 1'b0;
    #(0.1);
    if (in_ready !== 1'b0) fail("in_ready did not fall at once with rst_pp_n");
    if (cfg_rsp_valid !== 1'b0) fail("cfg_rsp_valid did not fall at once with rst_pp_n");
    for (int i = 0; i < read_queue.size(); i++) begin
      read_done[read_queue[i]] = 1'b1;
      read_dropped[read_queue[i]] = 1'b1;
    end
    read_queue.delete();
    repeat (4) @(posedge clk_pp);
    #(2.7);
    rst_pp_n = 1'b1;
    release_cycle = pp_cycle;
    while (in_ready !== 1'b1 && pp_cycle < release_cycle + 20) @(posedge clk_pp);
    if (pp_cycle > release_cycle + 16) fail($sformatf("in_ready rose %0d clk_pp cycles after a short reset", pp_cycle - release_cycle));
    tick(30);
  endtask

  task automatic test_reset_pp();
    int value;
    int release_cycle;
    int delivered_before;
    int delivered_during;
    int id_shift;
    int id_drop;
    int id_flow;
    int seq;
    int lost_seen;

    set_shift(10);
    push_word({2'b11, 78'd5}, KIND_BAD, 0);
    expect_register(REG_DROP_COUNT, 1, "DROP_COUNT");
    fill_queues_for_reset();
    if (word_queue.size() == 0) fail("bench: ingress not held before the clk_pp reset");

    // reset in mid-traffic
    delivered_before = port_delivered[0] + port_delivered[1] + port_delivered[2] + port_delivered[3];
    value = pend_list[0].size();
    @(posedge clk_pp);
    #(2.3);
    rst_pp_n = 1'b0;
    #(0.1);
    if (in_ready !== 1'b0) fail("in_ready did not fall at once with rst_pp_n");
    if (cfg_rsp_valid !== 1'b0) fail("cfg_rsp_valid did not fall at once with rst_pp_n");
    for (int i = 0; i < recent_kinds.size(); i++) begin
      if (recent_kinds[i] == KIND_PACKET) begin
        seq = recent_tags[i];
        if (descriptor_state[seq] == STATE_PENDING) begin
          descriptor_state[seq] = STATE_MAYBE;
          maybe_list.push_back(seq);
          if (descriptor_previous_low[seq] < flow_last_low[descriptor_flow[seq]]) flow_last_low[descriptor_flow[seq]] = descriptor_previous_low[seq];
        end
      end
    end
    for (int i = 0; i < read_queue.size(); i++) begin
      read_done[read_queue[i]] = 1'b1;
      read_dropped[read_queue[i]] = 1'b1;
    end
    read_queue.delete();
    response_ready_mode = 1;
    id_shift = cfg_read(REG_FRAME_SHIFT, READ_EXACT, 10);
    id_drop = cfg_read(REG_DROP_COUNT, READ_CAPTURE, 0);
    id_flow = cfg_read(256 * 2, READ_FLOW, 0);
    for (int i = 0; i < 3; i++) begin
      word_queue.push_front(word_queue[word_queue.size() - 1]);
      kind_queue.push_front(kind_queue[kind_queue.size() - 1]);
      tag_queue.push_front(tag_queue[tag_queue.size() - 1]);
      word_queue.pop_back();
      kind_queue.pop_back();
      tag_queue.pop_back();
    end
    for (int p = 0; p < 4; p++) request_mode[p] = 1;
    repeat (20) @(posedge clk_pp);
    delivered_during = port_delivered[0] + port_delivered[1] + port_delivered[2] + port_delivered[3] - delivered_before;
    if (value > 4 && delivered_during == 0) fail("no descriptor returned while rst_pp_n was asserted");

    // the packet processor offers a read in the first cycle after the reset
    #(3.1);
    rst_pp_n = 1'b1;
    release_cycle = pp_cycle;
    @(posedge clk_pp);
    #(0.1);
    if (in_ready !== 1'b0) fail("in_ready high in the first clk_pp cycle after the reset");
    if (in_valid !== 1'b1) fail("bench: no word offered in the first cycle after the reset");
    while (in_ready !== 1'b1 && pp_cycle < release_cycle + 20) @(posedge clk_pp);
    if (in_ready !== 1'b1 || pp_cycle > release_cycle + 16)
      fail($sformatf("in_ready rose %0d clk_pp cycles after the reset", pp_cycle - release_cycle));
    wait_read(id_shift, value);
    wait_read(id_drop, value);
    if (value != 1) fail($sformatf("DROP_COUNT reads %0d after the clk_pp reset, expected 1", value));
    wait_read(id_flow, value);
    for (int i = 0; i < 400; i++) begin
      if (word_queue.size() < 8) void'(send_random_packet(random_range(0, 3), 256, 383));
      tick(1);
    end
    wait_ingress_empty();
    tick(1000);
    $display("%0d descriptors returned during the clk_pp reset", delivered_during);

    // reads in flight across short resets at every point of their way through the core
    for (int delay = 0; delay < 14; delay++) pulse_pp_reset(REG_TIME_NOW, delay);
    for (int delay = 0; delay < 18; delay++) pulse_pp_reset(300 * 2 + 1, delay);
    for (int delay = 0; delay < 16; delay++) pulse_pp_reset(port_register(delay % 4, PORT_PUSH_COUNT), delay);
    expect_register(REG_FRAME_SHIFT, 10, "FRAME_SHIFT after short clk_pp resets");

    // the words lost are the last ones taken before the reset
    lost_seen = 0;
    for (int i = 0; i < maybe_list.size(); i++) begin
      seq = maybe_list[i];
      if (descriptor_state[seq] == STATE_DELIVERED) begin
        if (lost_seen != 0) fail($sformatf("descriptor %0d returned after an earlier one was lost in the clk_pp reset", seq));
      end else begin
        lost_seen = 1;
        lose_descriptor(seq);
      end
    end
  endtask

  // one port paused until its store fills
  task automatic test_store_full();
    int accepted;
    longint frame;
    int start;

    setup_random_flows();
    order_check = 1'b1;
    frame_poll_period = 0;
    in_rate = 100;
    request_mode[0] = 0;
    for (int p = 1; p < 4; p++) request_mode[p] = 1;
    start = core_cycle;
    while (core_cycle - last_accept_cycle < 300 && core_cycle < start + 20000) begin
      if (word_queue.size() < 16) void'(send_random_packet(random_range(0, 3), 256, 383));
      tick(1);
    end
    if (core_cycle >= start + 20000) fail("the ingress stream never stopped with port 0 paused");
    if (port_pushed[0] < 512 || port_pushed[0] > 512 + 40)
      fail($sformatf("the stream stopped with %0d descriptors of port 0 taken at the pins", port_pushed[0]));
    $display("stream held after %0d descriptors of port 0", port_pushed[0]);

    // held: nothing taken, the other ports drain what they have
    accepted = accepted_words;
    tick(500);
    if (accepted_words != accepted) fail("the stream took words while port 0 was full");
    if (pend_list[1].size() + pend_list[2].size() + pend_list[3].size() > 24)
      fail($sformatf("ports 1 to 3 kept %0d descriptors while the stream was held",
                     pend_list[1].size() + pend_list[2].size() + pend_list[3].size()));

    // released, every port resumes
    request_mode[0] = 1;
    start = core_cycle;
    while (core_cycle < start + 700) begin
      if (word_queue.size() < 16) void'(send_random_packet(random_range(0, 3), 256, 383));
      tick(1);
    end
    if (accepted_words - accepted < 450) fail($sformatf("only %0d words taken in 700 cycles after port 0 resumed", accepted_words - accepted));
    drain_all();

    // heap full with a current list behind it
    request_mode[1] = 0;
    highest_frame(frame);
    frame = frame + 2;
    for (int i = 0; i < 260; i++) void'(send_at(1, (frame << shift_s) + random_range(16, (1 << shift_s) - 16)));
    wait_ingress_empty();
    tick(500);
    expect_port_register(1, PORT_HEAP_COUNT, 255, "HEAP_COUNT with 260 descriptors");
    expect_port_register(1, PORT_OCCUPANCY, 260, "OCCUPANCY with 260 descriptors");
    expect_port_register(1, PORT_WALK_FRAME, int'(frame), "WALK_FRAME");
    request_mode[1] = 1;
    wait_port_empty(1, 5000);
  endtask

  // heap operations two cycles apart
  task automatic test_heap();
    longint frame;
    longint base;
    int first;
    int seq;
    int value;
    int requests;
    int sizes [9];
    int heap_ops [4];

    set_shift(14);
    order_check = 1'b1;
    for (int p = 0; p < 4; p++) request_mode[p] = 0;

    // a full heap on every port, then requests on every allowed cycle, twice, so that the
    // second fill finds every subtree's free count as the pops left it
    highest_frame(frame);
    frame = frame + 2;
    base = frame << shift_s;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) request_mode[p] = 0;
      reset_ranks();
      for (int p = 0; p < 4; p++) read_register(port_register(p, PORT_HEAP_OPS), heap_ops[p]);
      first = next_seq;
      for (int i = 0; i < 255; i++) begin
        for (int p = 0; p < 4; p++) void'(send_at(p, base + random_range(0, (1 << shift_s) - 1)));
        while (word_queue.size() > 64) tick(1);
      end
      wait_ingress_empty();
      tick(400);
      set_ranks_by_deadline(first, next_seq - 1);
      for (int p = 0; p < 4; p++) begin
        expect_port_register(p, PORT_HEAP_COUNT, 255, "HEAP_COUNT");
        expect_port_register(p, PORT_HEAP_OPS, heap_ops[p] + 255, "HEAP_OPS after 255 inserts");
        read_walk_frame(p, value);
        if (longint'(value) != frame) fail($sformatf("port %0d WALK_FRAME %0d after a walk-ahead to frame %0d", p, value, frame));
        last_request_cycle[p] = NEVER;
        gap_check[p] = 1'b1;
      end
      for (int p = 0; p < 4; p++) request_mode[p] = 1;
      while (port_requests[0] < port_pushed[0] - 1 || port_requests[3] < port_pushed[3] - 1) tick(1);
      for (int p = 0; p < 4; p++) gap_check[p] = 1'b0;
      for (int p = 0; p < 4; p++) wait_port_empty(p, 4000);
      tick(10);
      for (int p = 0; p < 4; p++) expect_port_register(p, PORT_HEAP_OPS, heap_ops[p] + 510, "HEAP_OPS after 255 pops");
    end

    // the time from the pins to the heap, with requests waiting
    settle_cycles = 0;
    for (int i = 0; i < 8; i++) begin
      seq = send_at(0, base + random_range(0, (1 << shift_s) - 1));
      while (descriptor_state[seq] != STATE_DELIVERED) tick(1);
      if (descriptor_request[seq] - descriptor_accept[seq] > settle_cycles) settle_cycles = descriptor_request[seq] - descriptor_accept[seq];
      tick(random_range(5, 30));
    end
    $display("a descriptor is requested %0d cycles after it is taken at the pins", settle_cycles);
    if (settle_cycles > 52) fail($sformatf("a descriptor took %0d cycles from the pins to the heap", settle_cycles));
    settle_cycles = settle_cycles + 4;

    // inserts on one path: falling deadlines one per cycle, then rising, then alternating
    request_mode[1] = 0;
    reset_ranks();
    for (int i = 0; i < 60; i++) cfg_write((100 + i) * 2 + 1, int'(16 * (base + 12000 - 100 * i)));
    for (int i = 0; i < 60; i++) cfg_write((160 + i) * 2 + 1, int'(16 * (base + 6000 + 50 * i)));
    for (int i = 0; i < 60; i++) cfg_write((220 + i) * 2 + 1, int'(16 * (base + ((i % 2) ? 100 + i : 16000 - i))));
    for (int i = 0; i < 60; i++) cfg_write(((100 + i) * 2), 4096 << 12);
    for (int i = 0; i < 60; i++) cfg_write(((160 + i) * 2), 4096 << 12);
    for (int i = 0; i < 60; i++) cfg_write(((220 + i) * 2), 4096 << 12);
    wait_ingress_empty();
    first = next_seq;
    for (int i = 0; i < 180; i++) void'(send_packet(1, 100 + i, 1));
    wait_ingress_empty();
    tick(600);
    set_ranks_by_deadline(first, next_seq - 1);
    expect_port_register(1, PORT_HEAP_COUNT, 180, "HEAP_COUNT after inserts on one path");
    request_mode[1] = 1;
    wait_port_empty(1, 3000);

    // a heap of m entries, then inserts while it pops
    sizes = '{1, 2, 3, 7, 8, 31, 32, 63, 64};
    for (int k = 0; k < 9; k++) begin
      request_mode[2] = 0;
      for (int i = 0; i < sizes[k]; i++) void'(send_at(2, base + random_range(2000, 14000)));
      wait_ingress_empty();
      tick(sizes[k] + 60);
      request_mode[2] = 1;
      tick(random_range(0, 6));
      void'(send_at(2, base + random_range(0, 1999)));
      void'(send_at(2, base + random_range(14001, 16000)));
      void'(send_at(2, base + random_range(2000, 14000)));
      wait_ingress_empty();
      wait_port_empty(2, 3000);
    end

    // sparse pushes into a small heap while requests wait
    request_mode[2] = 1;
    for (int i = 0; i < 80; i++) begin
      void'(send_at(2, base + random_range(0, 16000)));
      tick(random_range(0, 8));
    end
    wait_ingress_empty();
    wait_port_empty(2, 3000);

    // replace sequences: pushes at the pop rate into a heap of 60
    request_mode[3] = 0;
    for (int i = 0; i < 60; i++) void'(send_at(3, base + random_range(0, 16000)));
    wait_ingress_empty();
    tick(300);
    request_mode[3] = 1;
    for (int i = 0; i < 160; i++) begin
      void'(send_at(3, base + random_range(0, 16000)));
      tick(2);
    end
    wait_ingress_empty();
    wait_port_empty(3, 3000);

    // replace sequences on a sliding window, so that pushes settle at every heap level.
    // the frame is walked already, so the order must hold without a frame condition
    request_mode[2] = 0;
    for (int i = 0; i < 100; i++) void'(send_at(2, base + random_range(0, 6000)));
    wait_ingress_empty();
    tick(300);
    walked_order = 1'b1;
    request_mode[2] = 1;
    for (int i = 0; i < 200; i++) begin
      void'(send_at(2, base + 30 * i + random_range(0, 6000)));
      tick(2);
    end
    wait_ingress_empty();
    wait_port_empty(2, 3000);
    walked_order = 1'b0;

    // one heap entry with requests on consecutive cycles
    for (int i = 0; i < 4; i++) begin
      requests = port_requests[0];
      seq = send_at(0, base + random_range(0, 16000));
      if (i >= 2) void'(send_at(0, base + random_range(0, 16000)));
      wait_ingress_empty();
      tick(80);
      if (port_requests[0] - requests != ((i >= 2) ? 2 : 1))
        fail($sformatf("port 0 accepted %0d requests for %0d descriptors", port_requests[0] - requests, (i >= 2) ? 2 : 1));
    end
  endtask

  // frame ring: walk-ahead, horizon, mid-frame arrival, long walk, traffic far ahead
  task automatic test_frames();
    int value;
    longint frame;
    longint now;
    longint last;
    longint horizon;
    int seq_x;
    int seq_a;
    int seq_b;
    int seq_q;
    int seq_h;
    int seq;
    int beyond;
    int beyond_before;
    int first;
    int start;

    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    reset_ranks();

    // walk-ahead to a far frame, then earlier deadlines keep their own keys
    read_frame(0, value);
    now = now_estimate();
    frame = max2(longint'(value), now >>> shift_s);
    seq_x = send_at(0, ((frame + frames_n - 3) << shift_s) + 100);
    wait_ingress_empty();
    tick(60);
    read_walk_frame(0, value);
    if (longint'(value) != frame + frames_n - 3)
      fail($sformatf("WALK_FRAME %0d after a push to frame %0d with an empty heap", value, frame + frames_n - 3));
    read_frame(0, value);
    if (longint'(value) > (now_estimate() >>> shift_s))
      fail($sformatf("CURRENT_FRAME %0d leads real time (frame %0d)", value, now_estimate() >>> shift_s));
    seq_a = send_at(0, now_estimate() + 48000);
    seq_b = send_at(0, now_estimate() + 3000);
    wait_ingress_empty();
    tick(100);
    expect_port_register(0, PORT_HEAP_COUNT, 3, "HEAP_COUNT");
    descriptor_rank[seq_b] = 0;
    descriptor_rank[seq_a] = 1;
    descriptor_rank[seq_x] = 2;
    request_mode[0] = 1;
    wait_port_empty(0, 1000);
    expect_port_register(0, PORT_LATE_COUNT, 0, "LATE_COUNT");
    expect_port_register(0, PORT_BEYOND_COUNT, 0, "BEYOND_COUNT");

    // a burst of one flow beyond the horizon leaves in arrival order
    set_shift(9);
    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    seq_q = send_at(1, now_estimate() + 100);
    descriptor_rank[seq_q] = 0;
    wait_ingress_empty();
    tick(60);
    read_frame(1, value);
    while (((now_estimate() >>> shift_s) != longint'(value)) || ((now_estimate() & 511) < 40) || ((now_estimate() & 511) > 300)) begin
      tick(16);
      read_frame(1, value);
    end
    frame = value;
    horizon = frame + frames_n - 1;
    last = 16 * (now_estimate() + 2000);
    for (int shift = 0; shift < 8; shift++) begin
      bit near;
      near = 1'b0;
      for (int j = 1; j <= 10; j++) begin
        longint f;
        f = (last / 16 + 3000 * j) >>> shift_s;
        if (f >= horizon - 1 && f <= horizon + 2) near = 1'b1;
      end
      if (!near) break;
      last = last + 16 * 1024;
    end
    expect_port_register(1, PORT_BEYOND_COUNT, 0, "BEYOND_COUNT");
    set_flow(50, 3 * 4096, 0, last);
    first = next_seq;
    beyond = 0;
    for (int j = 1; j <= 10; j++) begin
      seq = send_packet(1, 50, 1000);
      if (((last / 16 + 3000 * j) >>> shift_s) > horizon) begin
        beyond = beyond + 1;
        descriptor_rank[seq] = 64'd1 << 40 | j;
      end else begin
        descriptor_rank[seq] = last / 16 + 3000 * j;
      end
    end
    seq = send_at(1, (horizon << shift_s) + 10);
    descriptor_rank[seq] = (horizon << shift_s) + 10;

    wait_ingress_empty();
    tick(60);
    for (int j = 1; j <= 10; j++) begin
      if (descriptor_rank[first + j - 1] < (64'd1 << 40) && descriptor_deadline_low[first + j - 1] != descriptor_rank[first + j - 1])
        fail($sformatf("bench: burst deadline %0d differs from %0d", descriptor_deadline_low[first + j - 1], descriptor_rank[first + j - 1]));
    end
    expected_beyond[1] = beyond;
    expect_port_register(1, PORT_BEYOND_COUNT, beyond, "BEYOND_COUNT after the burst");
    expect_port_register(1, PORT_CURRENT_FRAME, int'(frame), "CURRENT_FRAME after the burst");
    pop_some(1, 2 + 10 - beyond);
    wait_heap_count(1, beyond, "the list beyond the horizon walked");
    request_mode[1] = 1;
    wait_port_empty(1, 2000);

    // a low-budget flow arriving in the middle of the current frame
    request_mode[2] = 0;
    read_frame(2, value);
    while (((now_estimate() >>> shift_s) != longint'(value)) || ((now_estimate() & 511) < 150) || ((now_estimate() & 511) > 250)) begin
      tick(10);
      read_frame(2, value);
    end
    frame = value;
    seq_h = send_at(2, (frame << shift_s) + 505);
    for (int i = 2; i <= 6; i++) begin
      seq = send_at(2, ((frame + i) << shift_s) + random_range(0, 511));
      descriptor_rank[seq] = (frame + i) << shift_s;
    end
    wait_ingress_empty();
    tick(20);
    set_flow(60, 4096, 0, 0);
    seq_q = send_packet(2, 60, 10);
    wait_ingress_empty();
    while (core_cycle < descriptor_accept[seq_q] + 48) tick(1);
    expect_port_register(2, PORT_HEAP_COUNT, 2, "HEAP_COUNT after a mid-frame arrival");
    descriptor_rank[seq_q] = 0;
    descriptor_rank[seq_h] = 1;
    request_mode[2] = 1;
    wait_port_empty(2, 2000);

    // a frame longer than its walk: 300 descriptors in one frame, held by a full heap
    request_mode[3] = 0;
    reset_ranks();
    read_frame(3, value);
    while (((now_estimate() >>> shift_s) != longint'(value)) || ((now_estimate() & 511) > 40)) begin
      tick(8);
      read_frame(3, value);
    end
    frame = longint'(value) + 1;
    seq = send_at(3, now_estimate() + 40);
    descriptor_rank[seq] = 0;
    for (int f = 0; f < 12; f++) set_flow(70 + f, 4096, 0, 16 * ((frame << shift_s) + 20 * f + ((f >= 10) ? 512 : 0)));
    for (int i = 0; i < 30; i++) begin
      for (int f = 0; f < 12; f++) begin
        if (f < 10 || i < 25) begin
          seq = send_packet(3, 70 + f, 1);
          descriptor_rank[seq] = (f < 10) ? 1 : 2;
        end
      end
    end
    wait_ingress_empty();
    while ((now_estimate() >>> shift_s) < frame + 1) tick(16);
    tick(300);
    expect_port_register(3, PORT_OCCUPANCY, 351, "OCCUPANCY while the long frame waits");
    expect_port_register(3, PORT_HEAP_COUNT, 255, "HEAP_COUNT while the long frame waits");

    // the unfinished walk of frame does not hold F, which follows real time up to the list of frame+1
    if ((now_estimate() >>> shift_s) != frame + 1) fail($sformatf("bench: real time not in frame %0d at the check", frame + 1));
    expect_port_register(3, PORT_CURRENT_FRAME, int'(frame + 1), "CURRENT_FRAME while its walk is unfinished");
    request_mode[3] = 1;
    wait_port_empty(3, 4000);

    // traffic far ahead moves the walk frame, never the current frame, so near deadlines are not late
    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    reset_ranks();
    beyond_before = expected_beyond[0];
    now = now_estimate();
    seq = send_at(0, now + (frames_n + 10) * 512);
    wait_ingress_empty();
    tick(60);
    seq = send_at(0, now + 3 * frames_n * 512);
    descriptor_rank[seq] = 2;
    wait_ingress_empty();
    tick(60);
    request_budget[0] = 1;
    request_mode[0] = 3;
    while (request_budget[0] > 0) tick(1);
    tick(60);
    request_mode[0] = 0;
    read_frame(0, value);
    if (longint'(value) > (now_estimate() >>> shift_s))
      fail($sformatf("CURRENT_FRAME %0d leads real time (frame %0d)", value, now_estimate() >>> shift_s));
    seq = send_at(0, now_estimate() + 100);
    descriptor_rank[seq] = 0;
    seq = send_at(0, now_estimate() + 300);
    descriptor_rank[seq] = 1;
    wait_ingress_empty();
    tick(60);
    expected_beyond[0] = beyond_before + 2;
    expect_port_register(0, PORT_LATE_COUNT, 0, "LATE_COUNT");
    expect_port_register(0, PORT_BEYOND_COUNT, expected_beyond[0], "BEYOND_COUNT");
    request_mode[0] = 1;
    wait_port_empty(0, 2000);
  endtask

  // a paused port keeps its keys within the ring
  task automatic test_paused();
    int value;
    int seq_a;
    int seq;
    longint frame_a;
    longint frame_one;
    longint now;
    int wait_until;
    int beyond;

    set_shift(9);
    order_check = 1'b0;
    for (int p = 0; p < 4; p++) request_mode[p] = 0;
    reset_ranks();

    // port 0: one old descriptor in the heap
    wait_until = core_cycle + frames_n * 512 + 700;
    seq_a = send_at(0, now_estimate() + 100);
    descriptor_rank[seq_a] = 0;
    wait_ingress_empty();
    tick(60);
    frame_a = frame_of(descriptor_deadline_low[seq_a]);
    expect_port_register(0, PORT_HEAP_COUNT, 1, "HEAP_COUNT");

    // port 1: a full heap and a tail of later frames
    read_frame(1, value);
    frame_one = max2(longint'(value), now_estimate() >>> shift_s) + 2;
    for (int i = 0; i < 255; i++) begin
      seq = send_at(1, ((frame_one + (i % 2)) << shift_s) + random_range(0, 511));
      descriptor_rank[seq] = (frame_one + (i % 2)) << shift_s;
    end
    for (int i = 0; i < 40; i++) begin
      seq = send_at(1, ((frame_one + 2 + (i % (frames_n - 6))) << shift_s) + random_range(0, 511));
      descriptor_rank[seq] = (frame_one + 2 + (i % (frames_n - 6))) << shift_s;
    end
    wait_ingress_empty();

    // more than FRAMES frames pass
    // Port 1 walks the list of frame_one+2 into a full heap, and that walk
    // does not hold F. The list of frame_one+3 still holds its tail, so F
    // stops there.
    while (core_cycle < wait_until) begin
      tick((wait_until - core_cycle > 2048) ? 2048 : wait_until - core_cycle);
      read_frame(0, value);
      if (longint'(value) > frame_a + frames_n - 1)
        fail($sformatf("port 0 CURRENT_FRAME %0d ran past frame %0d of its heap root plus FRAMES-1", value, frame_a));
      read_frame(1, value);
      if (longint'(value) > frame_one + 3)
        fail($sformatf("port 1 CURRENT_FRAME %0d moved past the list of frame %0d, which is not empty", value, frame_one + 3));
    end
    expect_port_register(0, PORT_CURRENT_FRAME, int'(frame_a + frames_n - 1), "CURRENT_FRAME behind an old heap root");
    expect_port_register(1, PORT_CURRENT_FRAME, int'(frame_one + 3), "CURRENT_FRAME with a full heap");
    expect_port_register(1, PORT_HEAP_COUNT, 255, "HEAP_COUNT with a full heap");
    expect_port_register(1, PORT_OCCUPANCY, 295, "OCCUPANCY");

    // new descriptors go beyond the horizon, the old one leaves first
    now = now_estimate();
    seq = send_at(0, now + (frames_n + 4) * 512);
    descriptor_rank[seq] = 3;
    seq = send_at(0, now + (frames_n + 3) * 512);
    descriptor_rank[seq] = 4;
    seq = send_at(0, now + (frames_n + 2) * 512);
    descriptor_rank[seq] = 5;
    seq = send_at(0, now + 2000);
    descriptor_rank[seq] = 2;
    seq = send_at(0, now + 50);
    descriptor_rank[seq] = 1;
    wait_ingress_empty();
    tick(60);
    beyond = 3;
    expected_beyond[0] = beyond;
    expect_port_register(0, PORT_BEYOND_COUNT, beyond, "BEYOND_COUNT behind an old heap root");
    expect_port_register(0, PORT_LATE_COUNT, 0, "LATE_COUNT");
    pop_some(0, 3);
    wait_heap_count(0, 3, "the descriptors beyond the horizon walked");
    request_mode[0] = 1;
    request_mode[1] = 1;
    wait_port_empty(0, 3000);
    wait_port_empty(1, 5000);
  endtask

  // long stalls and toggling ready on every stream
  task automatic test_backpressure();
    int start;
    setup_random_flows();
    order_check = 1'b1;
    settle_cycles = 400;
    arrival_high_offset = arrival_high_offset + 2000;
    frame_poll_period = 256;
    in_rate = 80;
    response_ready_mode = 2;
    response_ready_percent = 40;
    for (int p = 0; p < 4; p++) begin
      request_mode[p] = 1;
      ready_mode[p] = 1;
    end
    ready_mode[0] = 0;
    start = core_cycle;
    while (core_cycle < start + 4300) begin
      if (word_queue.size() < 6) begin
        void'(send_random_packet(random_range(0, 3), 256, 383));
        if (random_percent(4)) void'(cfg_read(random_range(256, 383) * 2 + random_range(0, 1), READ_FLOW, 0));
      end
      if (core_cycle == start + 600) ready_mode[0] = 1;
      if (core_cycle == start + 900) begin
        for (int p = 0; p < 4; p++) begin
          ready_mode[p] = 2;
          ready_percent[p] = 50;
        end
      end
      if (core_cycle == start + 2500) for (int p = 0; p < 4; p++) ready_mode[p] = 3;
      if (core_cycle == start + 3800) for (int p = 0; p < 4; p++) ready_mode[p] = 4;
      if (core_cycle == start + 4200) begin
        for (int p = 0; p < 4; p++) begin
          ready_mode[p] = 2;
          ready_percent[p] = 10;
        end
        response_ready_percent = 5;
      end
      tick(1);
    end
    frame_poll_period = 0;
    response_ready_mode = 1;
  endtask

  // a port popping and draining at full rate while the stream runs at one word per cycle
  task automatic test_bank_conflict();
    longint frame;
    int start;
    int accepted;
    real rate;

    setup_random_flows();
    for (int p = 0; p < 4; p++) request_mode[p] = (p == 0) ? 0 : 1;
    highest_frame(frame);
    frame = frame + 2;
    for (int i = 0; i < 455; i++) begin
      void'(send_at(0, (frame << shift_s) + random_range(16, (1 << shift_s) - 16)));
      while (word_queue.size() > 64) tick(1);
    end
    wait_ingress_empty();
    tick(500);
    expect_port_register(0, PORT_HEAP_COUNT, 255, "HEAP_COUNT");
    expect_port_register(0, PORT_OCCUPANCY, 455, "OCCUPANCY");
    in_rate = 100;
    for (int i = 0; i < 24; i++) void'(send_random_packet(random_range(0, 3), 256, 383));
    tick(40);
    request_mode[0] = 1;
    start = core_cycle;
    window_start = start + 20;
    window_end = start + 420;
    window_words = 0;
    while (core_cycle < start + 440) begin
      while (word_queue.size() < 24) void'(send_random_packet(random_range(0, 3), 256, 383));
      tick(1);
    end
    rate = real'(window_words) / 400.0;
    $display("ingress while port 0 pops and drains: %0.3f words per cycle", rate);
    if (rate < 0.95) fail($sformatf("ingress fell to %0.3f words per cycle while port 0 popped and drained", rate));
  endtask

  // a flood beyond the horizon at one port, then the batch left in its heap leaves in push order
  task automatic beyond_flood();
    int pairs;
    int budget;
    int start;
    int occupancy;
    int heap_count;
    int beyond_before;

    reset_ranks();
    beyond_before = expected_beyond[0];
    pairs = 800;
    void'($value$plusargs("pairs=%d", pairs));

    // deadlines 4 frames past the horizon, rising with arrival
    budget = ((frames_n + 4) << shift_s) / 256;
    for (int flow = 0; flow < 16; flow++) set_flow(flow, 0, budget, 0);
    for (int flow = 16; flow < 32; flow++) set_flow(flow, 0, 0, 0);
    wait_ingress_empty();

    // pairs of 64-byte packets, port 0 then another port, every port at full rate
    in_rate = 100;
    for (int p = 0; p < 4; p++) begin
      request_mode[p] = 1;
      ready_mode[p] = 1;
    end
    for (int i = 0; i < pairs; i++) begin
      void'(send_packet(0, random_range(0, 15), 64));
      void'(send_packet(random_range(1, 3), random_range(16, 31), 64));
      while (word_queue.size() > 16) tick(1);
    end
    wait_ingress_empty();
    expected_beyond[0] = beyond_before + pairs;

    // port 0 stops at 150 descriptors and its lists drain into the heap
    start = core_cycle;
    while (pend_list[0].size() > 150 && core_cycle < start + 20000) tick(1);
    request_mode[0] = 0;
    $display("port 0 holds %0d descriptors when its requests stop", pend_list[0].size());
    tick(3000);
    start = core_cycle;
    read_register(port_register(0, PORT_OCCUPANCY), occupancy);
    read_register(port_register(0, PORT_HEAP_COUNT), heap_count);
    while ((occupancy != heap_count || occupancy != pend_list[0].size()) && core_cycle < start + (frames_n + 2) * 512) begin
      tick(64);
      read_register(port_register(0, PORT_OCCUPANCY), occupancy);
      read_register(port_register(0, PORT_HEAP_COUNT), heap_count);
    end
    if (occupancy != heap_count || occupancy != pend_list[0].size())
      fail($sformatf("port 0 OCCUPANCY %0d, HEAP_COUNT %0d with %0d descriptors left", occupancy, heap_count, pend_list[0].size()));

    // every one of them lies beyond the horizon, so push order is the order
    last_rank[0] = -1;
    for (int i = 0; i < pend_list[0].size(); i++) descriptor_rank[pend_list[0][i]] = pend_list[0][i];
    request_mode[0] = 1;
    wait_port_empty(0, 4000);
  endtask

  // A clk_pp reset 50 ps before the edge that follows a taken word, with the
  // write pointer at 23 and the first clk_core edge after the second clk_pp
  // edge. The word in the pin register may be lost, and nothing earlier may
  // come back.
  task automatic reset_pp_after_word();
    int seq;
    int words;
    int release_cycle;
    realtime edge_time;
    realtime core_next;

    // 23 words since the pointer was cleared, all read by the core
    wait_ingress_empty();
    tick(40);
    words = (23 - pointer_words) & 31;
    for (int i = 0; i < words; i++) void'(send_random_packet(random_range(0, 3), 256, 383));
    wait_ingress_empty();
    tick(60);
    if ((pointer_words & 31) != 23) fail($sformatf("bench: %0d words since the last clk_pp reset, not 23", pointer_words));

    // one word offered so that the first clk_core edge after the reset comes after the second clk_pp edge
    ingress_pause = 1'b1;
    seq = send_packet(random_range(0, 3), 400, 64);
    for (int i = 0; i < 400; i++) begin
      @(posedge clk_pp);
      edge_time = $realtime;
      #(0.01);
      core_next = core_edge_time;
      while (core_next <= edge_time + 2.0 * pp_period - 0.05) core_next = core_next + core_period;
      if (core_next > edge_time + 3.0 * pp_period + 0.1 && in_ready === 1'b1) break;
    end
    ingress_pause = 1'b0;
    wait (descriptor_state[seq] != STATE_QUEUED);
    if ($realtime > accept_time + 1.0) fail("bench: the clk_pp reset missed the edge after the word was taken");

    #(pp_period - 0.05);
    rst_pp_n = 1'b0;

    // the packet in the pin register may be lost
    descriptor_state[seq] = STATE_MAYBE;
    repeat (20) @(posedge clk_pp);
    #(3.1);
    rst_pp_n = 1'b1;
    release_cycle = pp_cycle;
    while (in_ready !== 1'b1 && pp_cycle < release_cycle + 40) @(posedge clk_pp);
    if (in_ready !== 1'b1) fail("in_ready did not rise after the clk_pp reset");
    tick(600);
    if (descriptor_state[seq] != STATE_DELIVERED) lose_descriptor(seq);
  endtask

  // no earlier word is processed again after a clk_pp reset, and later words are processed normally
  task automatic reset_pp_replay();
    int id;
    int value;

    set_flow(400, 0, 0, 0);
    in_rate = 100;
    for (int p = 0; p < 4; p++) begin
      request_mode[p] = 1;
      ready_mode[p] = 1;
    end
    for (int attempt = 0; attempt < 3; attempt++) begin
      reset_pp_after_word();

      // words after the reset
      for (int i = 0; i < 40; i++) void'(send_random_packet(random_range(0, 3), 256, 383));
      void'(cfg_read(REG_FRAME_SHIFT, READ_EXACT, shift_s));
      id = cfg_read(300 * 2, READ_FLOW, 0);
      wait_read(id, value);
    end
  endtask

  // main
  initial begin : main
    rst_core_n = 1'b0;
    rst_pp_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    cfg_rsp_ready = 1'b0;
    deq_req_valid = 4'b0;
    deq_ready = 4'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    pp_cycle = 0;
    error_count = 0;
    walked_order = 1'b0;
    random_state = 32'h2545_f491;
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 32'h9e37_79b9 + 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
      descriptor_state[i] = STATE_NONE;
      descriptor_port[i] = 0;
      descriptor_flow[i] = 0;
      descriptor_length[i] = 0;
      descriptor_accept[i] = 0;
      descriptor_hold[i] = 0;
      descriptor_request[i] = 0;
      descriptor_deadline_low[i] = 0;
      descriptor_deadline_high[i] = 0;
      descriptor_previous_low[i] = 0;
      descriptor_rank[i] = -1;
      descriptor_loose[i] = 1'b0;
    end
    for (int i = 0; i < MAX_READS; i++) begin
      read_done[i] = 1'b0;
      read_dropped[i] = 1'b0;
      read_optional[i] = 1'b0;
      read_value[i] = 0;
      read_kind[i] = 0;
      read_accept_cycle[i] = 0;
      read_response_cycle[i] = 0;
      read_address[i] = 0;
      read_port[i] = 0;
      read_low[i] = 0;
      read_high[i] = 0;
    end
    next_seq = 0;
    next_read = 0;
    presented = 1'b0;
    presented_word = '0;
    presented_kind = 0;
    presented_tag = 0;
    in_taken = 1'b0;
    in_rate = 100;
    ingress_pause = 1'b0;
    accepted_words = 0;
    pointer_words = 0;
    last_accept_cycle = 0;
    window_start = NEVER;
    window_end = NEVER;
    window_words = 0;
    response_ready_mode = 1;
    response_ready_percent = 100;
    previous_response_valid = 1'b0;
    previous_response_ready = 1'b0;
    previous_response_data = '0;
    response_hold_check = 1'b0;
    response_quiet = 1'b0;
    in_quiet = 1'b0;
    pp_monitor_on = 1'b0;
    deq_monitor_on = 1'b0;
    deq_quiet = 1'b0;
    latency_max = 0;
    order_check = 1'b1;
    settle_cycles = 50;
    walk_cycles = 1200;
    phase_track = 1'b0;
    frame_poll_period = 0;
    arrival_slack = 48;
    arrival_low_offset = 0;
    arrival_high_offset = 0;
    time_offset = 0;
    frames_n = 32;
    exact_flow_next = 1;
    for (int p = 0; p < 4; p++) begin
      request_mode[p] = 0;
      request_percent[p] = 100;
      request_budget[p] = 0;
      ready_mode[p] = 1;
      ready_percent[p] = 100;
      phase_first[p] = NEVER;
      phase_last[p] = NEVER;
      gap_check[p] = 1'b0;
    end
    case (test_name)
      "workload": watchdog_cycles = 200000;
      "sustained": watchdog_cycles = 300000;
      "paused": watchdog_cycles = 120000;
      default: watchdog_cycles = 100000;
    endcase
    clear_model();
    clear_dequeue_state();

    first_reset();
    setup_after_reset();
    case (test_name)
      "workload": test_workload();
      "sustained": test_sustained();
      "traffic": test_traffic();
      "stamp": test_stamp();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_pp": begin
        test_reset_pp();
        reset_pp_replay();
      end
      "store_full": test_store_full();
      "heap": test_heap();
      "frames": begin
        test_frames();
        beyond_flood();
      end
      "paused": test_paused();
      "backpressure": test_backpressure();
      "bank_conflict": test_bank_conflict();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
