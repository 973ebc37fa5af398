`timescale 1ns/1ps

module prs_tb;
  import prs_model_pkg::*;
  import prs_bench_pkg::*;
  import prs_ring_pkg::*;

  localparam int INIT_CYCLES = 256;
  localparam int WALK_LIMIT = 1600;
  localparam int LATENCY_LIMIT = 8;

  // at most one snoop per agent for each tracker entry
  localparam int ACK_BUFFER = 32;

  // a walk under any traffic: 256 sets of about 40 cycles, and the drain
  localparam int HOT_WALK_LIMIT = 256 * 40 + 2000;

  // cycles from a read's accept to its grant or retry, under full load with
  // every output ready and snoops answered within 16 cycles
  localparam int READ_ANSWER_LIMIT = 1000;

  // edges at which a request port is ready after a reset accept, by which
  // the fabric delivers every acknowledge of the reset domain
  localparam int ACK_READY_EDGES = 32;

  // cycles from a flit's first valid edge to its transfer, under one-bank load
  localparam int PORT_WAIT_LIMIT = 40;

  // decided flits that an ingress keeps behind its port register
  localparam int INGRESS_HOLD = 16;

  // one-bank load, for each bank in turn
  localparam int R7_WARM_UP = 400;
  localparam int R7_WINDOW = 1400;

  // tracker collision rounds
  localparam int TRACKER_ENTRIES = 32;
  localparam int R8_HELD = TRACKER_ENTRIES - 1;
  localparam int R8_ROUNDS = 8;

  // cycles from a round's last answer to the reads of the next round
  localparam int R8_GAP = 24;

  // core reset start points over 8 ring cycles, more than one status handshake
  localparam int D4_POINTS = 332;
  localparam real D4_SPAN = 80.0;

  // cycles for grants of port 1 to reach the response port registers
  localparam int D3_FILL = 12;

  // ring cycles for a register write to reach the core, or for the status
  // snapshot to catch up with it
  localparam int RING_SETTLE = 20;

  // ring node states as seen from an edge
  localparam int NODE_ACTIVE = 0;
  localparam int NODE_EITHER = 1;
  localparam int NODE_RESET = 2;

  // clocks and resets
  real period = 1.111;
  real clk_high;
  real clk_low;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // inputs
  logic [1:0] req_valid = 0;
  logic [79:0] req0_flit = 0;
  logic [79:0] req1_flit = 0;
  logic [1:0] rsp_drive = 0;
  wire [1:0] rsp_ready;
  logic psn_ready = 0;
  logic rstc_req_valid = 0;
  logic [2:0] rstc_req_domain = 0;
  logic rstc_done_ready = 0;
  logic ring_in_valid = 0;
  logic [45:0] ring_in_data = 0;

  // outputs
  wire [1:0] req_ready;
  wire [1:0] rsp_valid;
  wire [71:0] rsp0_flit;
  wire [71:0] rsp1_flit;
  wire psn_valid;
  wire [63:0] psn_data;
  wire rstc_req_ready;
  wire rstc_done_valid;
  wire [2:0] rstc_done_domain;
  wire ring_out_valid;
  wire [45:0] ring_out_data;
  wire [8:0] scan_out;

  prs_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_flit(req0_flit),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_flit(req1_flit),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_flit(rsp0_flit),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_flit(rsp1_flit),
    .psn_valid(psn_valid),
    .psn_ready(psn_ready),
    .psn_data(psn_data),
    .rstc_req_valid(rstc_req_valid),
    .rstc_req_ready(rstc_req_ready),
    .rstc_req_domain(rstc_req_domain),
    .rstc_done_valid(rstc_done_valid),
    .rstc_done_ready(rstc_done_ready),
    .rstc_done_domain(rstc_done_domain),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // bench state
  prs_model model;
  traffic source;
  ring_registers registers;
  string test = "";
  int seed = 1;
  longint cycle = 0;
  longint run_limit = 60000;
  int stall_limit = 6000;
  bit finished = 0;
  bit trace = 0;
  bit break_c5 = 0;
  bit break_c6 = 0;
  bit break_m2 = 0;

  // request port slots
  bit [1:0] slot_full = 0;
  txn slot[2];
  txn directed_queue[$];
  bit feed = 0;
  int extra_per_thousand = 0;
  int chatter_per_thousand = 0;

  // response side
  int ack_buffer = 0;
  logic [31:0] ack_full = 0;
  int refused_snoops = 0;
  int most_acks_owed = 0;

  // request port load while it is measured
  bit measure_ports = 0;
  longint both_presented = 0;
  longint port_carried[2] = '{0, 0};
  int hot_bank = -1;
  longint hot_carried[2] = '{0, 0};
  longint presented_edge[2] = '{-1, -1};
  longint longest_wait[2] = '{0, 0};
  longint longest_wait_edge[2] = '{-1, -1};
  longint wait_total[2] = '{0, 0};
  int rsp_ready_rate[2] = '{1000, 1000};
  bit [1:0] rsp_stall = 0;
  int psn_ready_rate = 1000;
  bit psn_stall = 0;
  int done_ready_rate = 1000;
  bit done_stall = 0;

  // domain reset
  bit reset_wanted = 0;
  int reset_wanted_domain = 0;
  bit reset_busy = 0;
  int reset_domain_now = 0;
  longint reset_accept_edge = -1;
  bit done_presented = 0;
  longint done_transfer_edge = -1;
  int resets_finished = 0;
  int walk_cycles = 0;
  longint done_edge = -1;
  int poison_this_reset = 0;
  bit [31:0] core_masks[8];

  // poison invariants of the reset in progress
  longint live_grant_edge[line_t];
  bit lost_surely[bit [41:0]];
  bit lost_maybe[bit [41:0]];
  bit recorded[bit [41:0]];

  // what the ports showed of each line, for the directed runs
  longint grant_log[line_t];
  int grant_op_log[line_t];
  bit grant_poisoned_log[line_t];
  int retry_log[line_t];
  bit [31:0] snoop_log[line_t];
  longint poison_log[line_t];
  longint ack_log[bit [41:0]];
  int ack_ready_log[bit [41:0]];
  record_t record_log[$];
  longint record_edge_log[$];

  // clock-domain resets
  int core_low = 0;
  int core_high = 0;
  int core_low_length = 0;
  bit core_reset_acted = 0;
  longint core_ready_edge = -1;
  bit watch_first_access = 0;
  int ring_low = 0;
  int ring_high = 0;
  int ring_low_length = 0;
  int ring_high_length = 0;
  longint ring_cycle = 0;

  // handshake memory for the source rules
  bit [1:0] rsp_waiting = 0;
  logic [71:0] rsp_waiting_flit[2];
  bit psn_waiting = 0;
  logic [63:0] psn_waiting_data = 0;
  bit done_waiting = 0;
  logic [2:0] done_waiting_domain = 0;

  // request ports not ready while the core is ready
  bit watch_ready = 0;
  longint not_ready_cycles = 0;
  longint not_ready_port[2] = '{0, 0};
  longint first_not_ready = -1;
  logic [1:0] first_not_ready_value;
  longint unpresented_cycles = 0;
  longint fill_cycles = 0;
  longint fill_not_ready = 0;

  // figures
  longint window_start = -1;
  longint window_end = -1;
  longint window_flits = 0;
  longint window_responses[2] = '{0, 0};
  longint accepted_flits = 0;
  longint responses_seen = 0;
  longint last_progress = 0;
  longint window_ops[int];
  int ack_seen_agent = -1;
  int psn_burst = 0;
  int psn_burst_longest = 0;
  bit measure_latency = 0;
  int latency_max = 0;
  int latency_count = 0;

  // edges after the last reset accept at which each request port was ready
  int ready_since_accept[2] = '{0, 0};
  longint window_close_edge = -1;

  // accept-to-answer time of every live read
  bit watch_answers = 0;
  txn watched_reads[$];
  txn late_reads[$];
  txn slowest_read;
  longint answers_timed = 0;

  // ring master
  packet_t ring_queue[$];
  bit ring_taken_valid = 0;
  packet_t ring_taken;
  int ring_taken_state = NODE_RESET;
  int ring_results = 0;
  packet_t ring_result;
  bit ring_result_answered = 0;
  int ring_unanswered = 0;

  // An agent takes a snoop only while its acknowledge buffer has room. The
  // port is refused in the cycle that it presents such a snoop.
  function automatic bit refuse(logic valid, logic [71:0] flit, logic [31:0] full);
    return valid === 1'b1 && (flit[71:69] == RSP_SNOOP_INVALIDATE || flit[71:69] == RSP_SNOOP_DOWNGRADE)
           && (flit[68:37] & full) != 0;
  endfunction

  assign rsp_ready[0] = rsp_drive[0] && !refuse(rsp_valid[0], rsp0_flit, ack_full);
  assign rsp_ready[1] = rsp_drive[1] && !refuse(rsp_valid[1], rsp1_flit, ack_full);

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    clk_high = $floor(period * 500.0 + 0.5) / 1000.0;
    clk_low = period - clk_high;
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  initial begin
    #3.7;
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  function automatic void fail(string rule, string text);
    bench_log::fail(rule, text);
  endfunction

  function automatic int pick_rate(int per_thousand);
    return source.random.below(1000) < per_thousand;
  endfunction

  // core reset: counted in clk edges from the pin
  function automatic bit outputs_held_low();
    return core_low >= 3 || (rst_n && core_high <= 2 && core_low_length >= 3);
  endfunction

  function automatic bit ready_held_low();
    return outputs_held_low() || (rst_n && core_high <= INIT_CYCLES && core_low_length >= 3);
  endfunction

  function automatic void on_core_reset();
    model.clear();
    source.forget_all();
    directed_queue.delete();
    for (int p = 0; p < 2; p++)
      if (slot_full[p]) begin
        if (slot[p].op == OP_ACK || slot[p].op == OP_ACK_DIRTY)
          slot[p].answers_snoop = 0;
        else if (slot[p].op == OP_EVICT) begin
          source.agents[slot[p].agent].evicting[slot[p].line] = 1;
          source.agents[slot[p].agent].evict_sent[slot[p].line] = slot[p];
        end else if (slot[p].op == OP_READ_SHARED || slot[p].op == OP_READ_UNIQUE) begin
          source.agents[slot[p].agent].pending[slot[p].line] = slot[p];
          source.agents[slot[p].agent].reads_out++;
        end
      end
    reset_busy = 0;
    done_presented = 0;
    source.revive();
    rsp_waiting = 0;
    psn_waiting = 0;
    done_waiting = 0;
    for (int d = 0; d < 8; d++)
      core_masks[d] = registers.committed[d];
    core_ready_edge = -1;
    lost_surely.delete();
    lost_maybe.delete();
    recorded.delete();
    live_grant_edge.delete();
    bench_log::note("core reset has taken effect");
  endfunction

  // the node sees ring_rst_n two ring edges late, through its synchronizer
  function automatic int node_state();
    if (!ring_rst_n) begin
      if (ring_low >= 3)
        return NODE_RESET;
      if (ring_low == 2 || ring_high_length < 4)
        return NODE_EITHER;
      return NODE_ACTIVE;
    end
    if (ring_low_length == 0)
      return NODE_ACTIVE;
    if (ring_high <= 2)
      return ring_low_length >= 2 ? NODE_RESET : NODE_EITHER;
    if (ring_high == 3)
      return NODE_EITHER;
    return NODE_ACTIVE;
  endfunction

  // the next flit of a port, checked against the agent rules
  function automatic txn pick(int p);
    txn chosen = choose(p);
    if (chosen != null)
      source.check_send(chosen);
    return chosen;
  endfunction

  function automatic txn choose(int p);
    txn chosen;
    chosen = source.next_ack(cycle, p);
    if (chosen != null)
      return chosen;
    foreach (directed_queue[k])
      if ((directed_queue[k].port < 0 ? port_of(directed_queue[k].agent) : directed_queue[k].port) == p) begin
        chosen = directed_queue[k];
        directed_queue.delete(k);
        return chosen;
      end
    chosen = source.next_retry(cycle, p);
    if (chosen != null)
      return chosen;
    if (!feed)
      return null;
    if (reset_busy && chatter_per_thousand > 0 && source.random.chance(chatter_per_thousand))
      return chatter(p);
    if (extra_per_thousand > 0 && source.random.chance(extra_per_thousand))
      return extra_flit(p);
    return source.next_request(p);
  endfunction

  // a flit of an agent being reset: the fence must drop it
  function automatic txn chatter(int p);
    int agents[$];
    int agent_id;
    for (int a = 0; a < AGENTS; a++)
      if (source.dead[a] && port_of(a) == p)
        agents.push_back(a);
    if (agents.size() == 0)
      return source.next_request(p);
    agent_id = agents[source.random.below(agents.size())];
    return source.make(source.random.between(OP_READ_SHARED, OP_ACK_DIRTY), agent_id,
                       source.pool[source.random.below(source.pool.size())]);
  endfunction

  // a reserved opcode, or an acknowledge that answers nothing
  function automatic txn extra_flit(int p);
    int agent_id = 2 * source.random.below(AGENTS / 2) + p;
    line_t line = make_line(source.random.below(8), source.random.below(256), 26'h3ffff00 + source.random.below(64));
    if (source.dead[agent_id])
      return source.next_request(p);
    if (source.random.chance(500))
      return source.make(source.random.chance(500) ? 0 : source.random.between(6, 15), agent_id, line);
    if (model.sets[line[10:0]].ops.size() > 0 || model.sets[line[10:0]].last_read != null
        && !model.sets[line[10:0]].last_read.grant_seen)
      return source.next_request(p);
    return source.make(OP_ACK, agent_id, line);
  endfunction

  function automatic bit [31:0] buffers_full();
    bit [31:0] full = 0;
    if (ack_buffer > 0)
      for (int a = 0; a < AGENTS; a++)
        full[a] = source.agents[a].acks_owed >= ack_buffer;
    return full;
  endfunction

  // Lines whose modified data the reset may lose: held modified at the
  // accept (surely), or on the way back in an evict or in a dirty
  // acknowledge still to be accepted.
  function automatic void note_lost_lines(bit [31:0] mask);
    lost_surely.delete();
    lost_maybe.delete();
    recorded.delete();
    live_grant_edge.delete();
    for (int a = 0; a < AGENTS; a++) begin
      if (!mask[a])
        continue;
      foreach (source.agents[a].state_of[line])
        if (source.agents[a].state_of[line] == STATE_MODIFIED)
          lost_surely[{a[4:0], line}] = 1;
      foreach (source.agents[a].evicting[line])
        lost_maybe[{a[4:0], line}] = 1;
    end
    foreach (source.acks[k])
      if (mask[source.acks[k].agent] && source.acks[k].dirty)
        lost_maybe[{source.acks[k].agent[4:0], source.acks[k].line}] = 1;
    for (int p = 0; p < 2; p++)
      if (slot_full[p] && mask[slot[p].agent] && (slot[p].op == OP_ACK_DIRTY || slot[p].op == OP_EVICT))
        lost_maybe[{slot[p].agent[4:0], slot[p].line}] = 1;
  endfunction

  function automatic void note_wait(int p, longint length);
    wait_total[p] += length;
    if (length > longest_wait[p]) begin
      longest_wait[p] = length;
      longest_wait_edge[p] = cycle;
    end
  endfunction

  // a grant to a live agent during a reset, and a late grant to a dead one
  function automatic void note_grant(txn request, int grant_op);
    if (!reset_busy || cycle <= reset_accept_edge)
      return;
    if (source.dead[request.agent]) begin
      if (grant_op == RSP_GRANT_MODIFIED && cycle <= reset_accept_edge + 3)
        lost_maybe[{request.agent[4:0], request.line}] = 1;
      return;
    end
    if (!live_grant_edge.exists(request.line))
      live_grant_edge[request.line] = cycle;
  endfunction

  function automatic void check_record(record_t record);
    bit [41:0] key = {record.agent, record.line};
    if (!reset_busy)
      return;
    if (live_grant_edge.exists(record.line))
      fail("poison order", $sformatf("line %s was granted to a live agent at %0d while its poison record (domain %0d, agent %0d) waited; the record left at %0d",
                                     line_text(record.line), live_grant_edge[record.line], record.domain, record.agent, cycle));
    if (!lost_surely.exists(key) && !lost_maybe.exists(key))
      fail("poison cause", $sformatf("poison record for line %s names agent %0d, which did not hold the line modified when the reset of domain %0d was accepted",
                                     line_text(record.line), record.agent, record.domain));
    recorded[key] = 1;
  endfunction

  function automatic void check_lost_lines();
    foreach (lost_surely[key])
      if (!recorded.exists(key))
        fail("poison lost", $sformatf("agent %0d held line %s modified when its domain reset was accepted, and no poison record came",
                                      key[41:37], line_text(key[36:0])));
  endfunction

  function automatic void note_slowest(txn read);
    if (slowest_read == null || answer_edge(read) - read.accept > answer_edge(slowest_read) - slowest_read.accept)
      slowest_read = read;
  endfunction

  // A read that the fence dropped is never answered, and neither is one of
  // the reset domain that was scrubbed because the reset came within its
  // bound.
  function automatic bit may_go_unanswered(txn read);
    return read.kind != KIND_LIVE
           || (reset_accept_edge >= read.accept && reset_accept_edge < read.accept + READ_ANSWER_LIMIT
               && core_masks[reset_domain_now][read.agent]);
  endfunction

  // reads are timed oldest first
  function automatic void time_answers();
    while (watched_reads.size() > 0) begin
      txn read = watched_reads[0];
      if (answered(read)) begin
        answers_timed++;
        note_slowest(read);
        void'(watched_reads.pop_front());
      end else if (may_go_unanswered(read))
        void'(watched_reads.pop_front());
      else if (cycle - read.accept > READ_ANSWER_LIMIT) begin
        if (late_reads.size() < 4)
          fail("read answer", $sformatf("the %s of line %s by agent %0d, accepted on port %0d at %0d, has no grant or retry %0d cycles later",
                                        op_name(read.op), line_text(read.line), read.agent, read.port, read.accept,
                                        cycle - read.accept));
        late_reads.push_back(read);
        void'(watched_reads.pop_front());
      end else
        break;
    end
  endfunction

  // every clk edge: sample, check, feed the model, drive
  task automatic core_edge();
    bit [1:0] accepted;
    response_t response;
    record_t record;
    logic [71:0] flits[2];

    cycle++;
    bench_log::cycle = cycle;
    flits[0] = rsp0_flit;
    flits[1] = rsp1_flit;

    // reset of the core domain
    if (!rst_n) begin
      core_low++;
      core_high = 0;
      if (core_low == 3) begin
        core_reset_acted = 1;
        on_core_reset();
      end
    end else begin
      if (core_low > 0)
        core_low_length = core_low;
      core_low = 0;
      core_high++;
    end

    if (core_reset_acted) begin
      if ($isunknown({req_ready, rsp_valid, psn_valid, rstc_req_ready, rstc_done_valid}))
        fail("x", $sformatf("a control output is unknown: req_ready %b rsp_valid %b psn_valid %b rstc_req_ready %b rstc_done_valid %b",
                             req_ready, rsp_valid, psn_valid, rstc_req_ready, rstc_done_valid));
      if (rsp_valid[0] === 1'b1 && $isunknown(rsp0_flit) || rsp_valid[1] === 1'b1 && $isunknown(rsp1_flit))
        fail("x", "a valid response flit has unknown bits");
      if (psn_valid === 1'b1 && $isunknown(psn_data))
        fail("x", "a valid poison record has unknown bits");
      if (rstc_done_valid === 1'b1 && $isunknown(rstc_done_domain))
        fail("x", "a valid done report has an unknown domain");
    end
    if (outputs_held_low() && (req_ready !== 2'b00 || rsp_valid !== 2'b00 || psn_valid !== 1'b0
                               || rstc_req_ready !== 1'b0 || rstc_done_valid !== 1'b0))
      fail("reset", $sformatf("core in reset, but req_ready %b rsp_valid %b psn_valid %b rstc_req_ready %b rstc_done_valid %b",
                              req_ready, rsp_valid, psn_valid, rstc_req_ready, rstc_done_valid));
    else if (ready_held_low() && (req_ready !== 2'b00 || rstc_req_ready !== 1'b0))
      fail("reset", $sformatf("ready rose %0d cycles after the core reset ended, before the %0d-cycle initialization",
                              core_high, INIT_CYCLES));
    if (!core_reset_acted)
      return;

    if (rst_n && core_ready_edge < 0 && req_ready === 2'b11) begin
      core_ready_edge = cycle;
      if (watch_first_access && req_valid != 2'b11)
        fail("reset", "the held flits were not presented when the ports became ready");
    end

    if (watch_ready && rst_n && core_ready_edge >= 0 && req_ready !== 2'b11) begin
      if (first_not_ready < 0) begin
        first_not_ready = cycle;
        first_not_ready_value = req_ready;
      end
      not_ready_cycles++;
      for (int p = 0; p < 2; p++)
        not_ready_port[p] += req_ready[p] !== 1'b1;
      if (trace)
        $display("%0d: request ports ready %b", cycle, req_ready);
    end
    if (watch_ready && rst_n && core_ready_edge >= 0 && req_valid != 2'b11)
      unpresented_cycles++;

    // request ports, and how long each flit waited from its first valid cycle
    accepted = req_valid & req_ready;
    if (reset_busy && cycle > reset_accept_edge)
      for (int p = 0; p < 2; p++)
        ready_since_accept[p] += req_ready[p] === 1'b1;
    if (reset_busy && window_close_edge < 0 && ready_since_accept[0] >= ACK_READY_EDGES
        && ready_since_accept[1] >= ACK_READY_EDGES)
      window_close_edge = cycle;
    if (measure_ports) begin
      both_presented += req_valid == 2'b11;
      port_carried[0] += accepted[0];
      port_carried[1] += accepted[1];
    end
    for (int p = 0; p < 2; p++) begin
      if (req_valid[p] && presented_edge[p] < 0)
        presented_edge[p] = cycle;
      if (accepted[p]) begin
        if (measure_ports)
          note_wait(p, cycle - presented_edge[p]);
        presented_edge[p] = -1;
      end
    end
    for (int p = 0; p < 2; p++)
      if (accepted[p]) begin
        txn request = slot[p];
        request.port = p;
        if (trace)
          $display("%0d: port %0d accepts txn %0d %s agent %0d line %s", cycle, p, request.id, op_name(request.op),
                   request.agent, line_text(request.line));
        model.accept(request, cycle);
        accepted_flits++;
        if (watch_answers && (request.op == OP_READ_SHARED || request.op == OP_READ_UNIQUE))
          watched_reads.push_back(request);
        if (measure_ports && request.line[2:0] == hot_bank
            && (request.op == OP_READ_SHARED || request.op == OP_READ_UNIQUE || request.op == OP_EVICT))
          hot_carried[p]++;
        last_progress = cycle;
        if (window_start >= 0 && cycle > window_start && (window_end < 0 || cycle <= window_end)) begin
          int group = request.op == OP_READ_SHARED || request.op == OP_READ_UNIQUE ? 0
                      : request.op == OP_EVICT ? 1 : request.op == OP_ACK || request.op == OP_ACK_DIRTY ? 2 : 3;
          window_flits++;
          if (!window_ops.exists(group))
            window_ops[group] = 0;
          window_ops[group]++;
        end
        if (request.op == OP_ACK || request.op == OP_ACK_DIRTY) begin
          ack_seen_agent = request.agent;
          if (request.answers_snoop && source.agents[request.agent].acks_owed > 0)
            source.agents[request.agent].acks_owed--;
          ack_log[{request.agent[4:0], request.line}] = cycle;
          ack_ready_log[{request.agent[4:0], request.line}] = ready_since_accept[p];
        end
        if (watch_first_access) begin
          if (cycle != core_ready_edge)
            fail("reset", $sformatf("the flit held across the core reset was accepted at %0d, the ports became ready at %0d",
                                    cycle, core_ready_edge));
          watch_first_access = 0;
        end
      end

    // response ports
    for (int p = 0; p < 2; p++) begin
      bit taken = rsp_valid[p] && rsp_ready[p];
      if (rsp_drive[p] && !rsp_ready[p] && rsp_valid[p]) begin
        refused_snoops++;
        if (ack_buffer >= ACK_BUFFER)
          fail("acknowledge buffer", $sformatf("response port %0d presents a snoop to agents %08h, whose buffers already hold %0d acknowledges",
                                               p, flits[p][68:37] & ack_full, ack_buffer));
      end
      if (rsp_waiting[p] && !outputs_held_low() && (rsp_valid[p] !== 1'b1 || flits[p] !== rsp_waiting_flit[p]))
        fail("handshake", $sformatf("response port %0d dropped or changed a flit before the transfer", p));
      rsp_waiting[p] = rsp_valid[p] && !rsp_ready[p];
      rsp_waiting_flit[p] = flits[p];
      if (!taken)
        continue;
      responses_seen++;
      last_progress = cycle;
      if (window_start >= 0 && cycle > window_start && (window_end < 0 || cycle <= window_end))
        window_responses[p]++;
      response = decode_response(flits[p]);
      if (trace)
        $display("%0d: response port %0d %s vector %08h line %s route %06h poisoned %0d", cycle, p,
                 response_name(response.op), response.vector, line_text(response.line), response.route, response.poisoned);
      case (response.op)
        RSP_SNOOP_INVALIDATE, RSP_SNOOP_DOWNGRADE: begin
          if (response.vector == 0)
            fail("response", $sformatf("snoop with an empty agent vector for line %s", line_text(response.line)));
          model.snoop(response.op, response.vector, response.line, cycle);
          source.deliver_snoop(response.op, response.vector, response.line, cycle);
          if (!snoop_log.exists(response.line))
            snoop_log[response.line] = 0;
          snoop_log[response.line] |= response.vector;
          for (int a = 0; a < AGENTS; a++) begin
            if (!response.vector[a])
              continue;
            if (source.agents[a].acks_owed > most_acks_owed)
              most_acks_owed = source.agents[a].acks_owed;
            if (source.agents[a].acks_owed > ACK_BUFFER)
              fail("acknowledge buffer", $sformatf("agent %0d has %0d snoops unanswered, more than the %0d that one snoop per tracker entry allows",
                                                   a, source.agents[a].acks_owed, ACK_BUFFER));
          end
        end
        RSP_GRANT_SHARED, RSP_GRANT_EXCLUSIVE, RSP_GRANT_MODIFIED, RSP_RETRY: begin
          txn request = model.grant_or_retry(response.op, response.agent, response.tag, response.route, response.poisoned,
                                             response.request_op, response.line_low, cycle);
          if (request != null) begin
            if (measure_latency && response.op != RSP_RETRY) begin
              int latency = int'(cycle - request.accept);
              latency_count++;
              if (latency > latency_max)
                latency_max = latency;
            end
            if (response.op == RSP_RETRY) begin
              retry_log[request.line] = retry_log.exists(request.line) ? retry_log[request.line] + 1 : 1;
              source.deliver_retry(request, cycle);
            end else begin
              grant_log[request.line] = cycle;
              grant_op_log[request.line] = response.op;
              grant_poisoned_log[request.line] = response.poisoned;
              note_grant(request, response.op);
              source.deliver_grant(request, response.op);
            end
          end
        end
        default:
          fail("response", $sformatf("response opcode %0d is never sent", response.op));
      endcase
    end

    // poison port
    if (psn_waiting && !outputs_held_low() && (psn_valid !== 1'b1 || psn_data !== psn_waiting_data))
      fail("handshake", "the poison port dropped or changed a record before the transfer");
    psn_waiting = psn_valid && !psn_ready;
    psn_waiting_data = psn_data;
    psn_burst = psn_valid && psn_ready ? psn_burst + 1 : 0;
    if (psn_burst > psn_burst_longest)
      psn_burst_longest = psn_burst;
    if (psn_valid && psn_ready) begin
      record = psn_data;
      if (trace)
        $display("%0d: poison record domain %0d agent %0d source %0d number %0d line %s", cycle, record.domain,
                 record.agent, record.source, record.number, line_text(record.line));
      model.poison(record.domain, record.agent, record.source, record.number, record.line, cycle);
      check_record(record);
      poison_log[record.line] = cycle;
      record_log.push_back(record);
      record_edge_log.push_back(cycle);
      poison_this_reset++;
      last_progress = cycle;
    end

    // domain reset handshake
    if (reset_busy && cycle > reset_accept_edge && rstc_req_ready)
      fail("domain reset", "rstc_req_ready is high while a domain reset is in progress");
    if (done_transfer_edge >= 0 && cycle == done_transfer_edge + 1 && !rstc_req_ready && !outputs_held_low())
      fail("domain reset", "rstc_req_ready did not rise in the cycle after the done transfer");
    if (rstc_req_valid && rstc_req_ready) begin
      reset_busy = 1;
      reset_wanted = 0;
      reset_domain_now = rstc_req_domain;
      reset_accept_edge = cycle;
      done_presented = 0;
      poison_this_reset = 0;
      ready_since_accept = '{0, 0};
      window_close_edge = -1;
      bench_log::note($sformatf("domain reset of domain %0d accepted, dead agents %08h, %0d modified lines held",
                                rstc_req_domain, core_masks[rstc_req_domain], source.modified_lines(core_masks[rstc_req_domain])));
      model.open_reset(rstc_req_domain, core_masks[rstc_req_domain], cycle);
      note_lost_lines(core_masks[rstc_req_domain]);
      source.kill(core_masks[rstc_req_domain]);
    end
    if (done_waiting && !outputs_held_low() && (rstc_done_valid !== 1'b1 || rstc_done_domain !== done_waiting_domain))
      fail("handshake", "the done report dropped or changed before the transfer");
    done_waiting = rstc_done_valid && !rstc_done_ready;
    done_waiting_domain = rstc_done_domain;
    if (rstc_done_valid) begin
      if (!reset_busy)
        fail("domain reset", "a done report with no domain reset in progress");
      else if (!done_presented) begin
        done_presented = 1;
        done_edge = cycle;
        walk_cycles = int'(cycle - reset_accept_edge);
        if (rstc_done_domain != reset_domain_now)
          fail("domain reset", $sformatf("done report for domain %0d, the reset was of domain %0d",
                                         rstc_done_domain, reset_domain_now));
        if (walk_cycles < 256)
          fail("domain reset", $sformatf("done report %0d cycles after the accept, before the walkers could read 256 sets",
                                         walk_cycles));
        model.close_reset(cycle);
        check_lost_lines();
        bench_log::note($sformatf("done report for domain %0d after %0d cycles, %0d poison records",
                                  rstc_done_domain, walk_cycles, poison_this_reset));
      end
      if (reset_busy && rstc_done_ready) begin
        reset_busy = 0;
        done_transfer_edge = cycle;
        resets_finished++;
        model.finish_reset(cycle);
        source.revive();
      end
    end

    // settle and watch
    if (watch_answers)
      time_answers();
    if (cycle % 16 == 0) begin
      model.tick(cycle);
      source.settle_evicts();
    end
    if (cycle > run_limit)
      finish_with("watchdog", $sformatf("the run passed its limit of %0d cycles", run_limit));
    if (source.outstanding() > 0 && cycle - last_progress > stall_limit)
      finish_with("deadlock", $sformatf("no transfer for %0d cycles with %0d requests outstanding, %0d snoops refused for a full acknowledge buffer",
                                        stall_limit, source.outstanding(), refused_snoops));
    if (bench_log::errors >= 20)
      finish_with("errors", "too many errors");

    // drive the request ports
    for (int p = 0; p < 2; p++) begin
      if (accepted[p])
        slot_full[p] = 0;
      if (!slot_full[p]) begin
        txn next = pick(p);
        if (next != null) begin
          slot[p] = next;
          slot_full[p] = 1;
        end
      end
    end
    req_valid <= slot_full;
    if (slot_full[0])
      req0_flit <= source.flit_of(slot[0]);
    if (slot_full[1])
      req1_flit <= source.flit_of(slot[1]);

    // drive the ready inputs
    for (int p = 0; p < 2; p++)
      rsp_drive[p] <= !rsp_stall[p] && pick_rate(rsp_ready_rate[p]);
    ack_full <= buffers_full();
    psn_ready <= !psn_stall && pick_rate(psn_ready_rate);
    rstc_done_ready <= !done_stall && pick_rate(done_ready_rate);
    rstc_req_valid <= reset_wanted;
    rstc_req_domain <= reset_wanted_domain[2:0];
  endtask

  always @(posedge clk)
    if (!finished)
      core_edge();

  // every ring_clk edge: check what the node forwarded, and send the next packet
  task automatic ring_edge();
    packet_t out;
    packet_t forwarded;
    bit [31:0] value;
    bit [31:0] known;

    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_high > 0)
        ring_high_length = ring_high;
      ring_low++;
      ring_high = 0;
      if (ring_low == 3)
        registers.clear();
    end else begin
      if (ring_low > 0)
        ring_low_length = ring_low;
      ring_low = 0;
      ring_high++;
    end

    if (ring_cycle > 2) begin
      if ($isunknown(ring_out_valid))
        fail("x", "ring_out_valid is unknown");
      else if (ring_out_valid !== ring_taken_valid)
        fail("ring", $sformatf("ring_out_valid is %b one ring cycle after ring_in_valid was %b",
                               ring_out_valid, ring_taken_valid));
      else if (ring_taken_valid) begin
        out = ring_out_data;
        forwarded = ring_taken;
        if (!ring_taken.response && ring_taken.hops != 0)
          forwarded.hops = ring_taken.hops - 1;
        if (ring_taken.response || ring_taken.hops != 0) begin
          if (out !== forwarded)
            fail("ring", $sformatf("packet %012h was forwarded as %012h, expected %012h", ring_taken, out, forwarded));
        // A node in reset passes a packet addressed to it on unanswered. Its hop
        // count may stay at zero or wrap to 31; the specification allows both.
        end else if (ring_taken_state != NODE_ACTIVE && !out.response && (out.hops == 0 || out.hops == 31)
                     && out.write == ring_taken.write && out.address == ring_taken.address && out.data === ring_taken.data) begin
          ring_result = out;
          ring_result_answered = 0;
          ring_unanswered++;
          ring_results++;
        end else if (ring_taken_state != NODE_RESET && out.response && out.hops == 0 && out.write == ring_taken.write
                     && out.address == ring_taken.address && (!ring_taken.write || out.data === ring_taken.data)) begin
          if (ring_taken.write)
            registers.write(ring_taken.address, ring_taken.data);
          else begin
            registers.expected(ring_taken.address, value, known);
            if (((out.data ^ value) & known) != 0)
              fail("ring register", $sformatf("register %02h reads %08h, expected %08h in bits %08h",
                                              ring_taken.address, out.data, value, known));
          end
          ring_result = out;
          ring_result_answered = 1;
          ring_results++;
        end else
          fail("ring", $sformatf("request %012h to this node came back as %012h with the node %s",
                                 ring_taken, out, ring_taken_state == NODE_RESET ? "in reset" : "out of reset"));
      end
    end

    ring_taken_valid = ring_in_valid;
    ring_taken = ring_in_data;
    ring_taken_state = node_state();

    if (ring_queue.size() > 0) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_queue.pop_front();
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 0;
    end
  endtask

  always @(posedge ring_clk)
    if (!finished)
      ring_edge();

  // ring access from the test: sends again until the node answers
  task automatic ring_access(bit write, int address, bit [31:0] data, output bit [31:0] result);
    packet_t packet;
    int count;
    packet.response = 0;
    packet.hops = 0;
    packet.write = write;
    packet.address = address[6:0];
    packet.data = data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      count = ring_results;
      ring_queue.push_back(packet);
      for (int wait_cycles = 0; wait_cycles < 20 && ring_results == count; wait_cycles++)
        @(posedge ring_clk);
      if (ring_results == count) begin
        fail("ring", $sformatf("no packet came back for the access to register %02h", address));
        result = 0;
        return;
      end
      if (ring_result_answered) begin
        result = ring_result.data;
        return;
      end
      repeat (4)
        @(posedge ring_clk);
    end
    fail("ring", $sformatf("register %02h was never answered", address));
    result = 0;
  endtask

  task automatic ring_write(int address, bit [31:0] data);
    bit [31:0] ignored;
    ring_access(1, address, data, ignored);
  endtask

  task automatic ring_read(int address, output bit [31:0] data);
    ring_access(0, address, data, data);
  endtask

  // masks: write the shadows, commit, and wait until the core has them
  task automatic commit_masks(bit [31:0] masks[8]);
    bit [31:0] control;
    for (int d = 0; d < 8; d++)
      ring_write(ADDRESS_MASK_SHADOW + d, masks[d]);
    ring_write(ADDRESS_CONTROL, 32'h1);
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(ADDRESS_CONTROL, control);
      if (!control[0])
        break;
      if (poll == 99)
        fail("ring register", "CONTROL[0] still reads 1 long after a commit");
    end
    registers.commit_pending = 0;
    for (int d = 0; d < 8; d++) begin
      bit [31:0] value;
      ring_read(ADDRESS_MASK_COMMITTED + d, value);
      core_masks[d] = masks[d];
    end
  endtask

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // power-on: both resets from time zero, then the core waits for its masks
  task automatic power_on();
    ring_rst_n = 0;
    rst_n = 0;
    cycles(60);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ready(4000);
  endtask

  task automatic wait_ready(int limit);
    for (int n = 0; n < limit; n++) begin
      @(posedge clk);
      if (rst_n && req_ready === 2'b11 && rstc_req_ready === 1'b1 && !reset_busy)
        return;
    end
    finish_with("reset", $sformatf("the core did not become ready within %0d cycles", limit));
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    cycles(low_cycles);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic ring_reset_pulse(int low_cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (low_cycles)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  // a directed request; port -1 lets either port take it
  function automatic txn issue(int op, int agent_id, line_t line, int port = -1);
    txn request = source.directed(op, agent_id, line);
    request.port = port;
    directed_queue.push_back(request);
    if (op == OP_EVICT)
      source.evicts_sent++;
    else
      source.reads_sent++;
    return request;
  endfunction

  function automatic bit line_busy(int agent_id, line_t line);
    return source.agents[agent_id].pending.exists(line) || source.agents[agent_id].evicting.exists(line);
  endfunction

  task automatic wait_line(int agent_id, line_t line, int limit = 3000);
    for (int n = 0; n < limit; n++) begin
      if (!line_busy(agent_id, line))
        return;
      @(posedge clk);
    end
    fail("bench", $sformatf("agent %0d still waits for line %s", agent_id, line_text(line)));
  endtask

  task automatic request_reset(int domain);
    reset_wanted_domain = domain;
    reset_wanted = 1;
    for (int n = 0; n < 4000 && reset_wanted; n++)
      @(posedge clk);
    if (reset_wanted)
      finish_with("domain reset", "the domain reset request was never accepted");
  endtask

  task automatic wait_reset_done(int limit);
    for (int n = 0; n < limit && reset_busy; n++)
      @(posedge clk);
    if (reset_busy)
      finish_with("domain reset", $sformatf("no done report within %0d cycles of the request", limit));
  endtask

  // stop issuing and wait until every request has its answer
  task automatic quiesce(int limit);
    feed = 0;
    for (int n = 0; n < limit; n++) begin
      @(posedge clk);
      if (slot_full == 0 && directed_queue.size() == 0 && source.outstanding() == 0 && !reset_busy && !reset_wanted)
        break;
      if (n == limit - 1)
        fail("drain", $sformatf("requests still outstanding %0d cycles after the traffic stopped: %0d",
                                limit, source.outstanding()));
    end
    cycles(64);
    model.tick(cycle);
    source.settle_evicts();
  endtask

  // the counters the ring shows, against what the ports carried
  task automatic check_counters();
    bit [31:0] value;
    repeat (8)
      @(posedge ring_clk);
    ring_read(ADDRESS_FENCE_DROPS, value);
    if (value[15:0] < saturate(model.fence_drops_low) || value[15:0] > saturate(model.fence_drops_high))
      fail("counter", $sformatf("FENCE_DROPS[15:0] reads %0d, expected %0d to %0d",
                                value[15:0], model.fence_drops_low, model.fence_drops_high));
    if (value[31:16] != saturate(model.reserved))
      fail("counter", $sformatf("FENCE_DROPS[31:16] reads %0d, expected %0d reserved flits", value[31:16], model.reserved));
    ring_read(ADDRESS_POISON, value);
    if (value[15:0] != saturate(model.records))
      fail("counter", $sformatf("POISON[15:0] reads %0d, %0d records were sent", value[15:0], model.records));
    if (value[31:16] < saturate(model.unmatched_low) || value[31:16] > saturate(model.unmatched_high))
      fail("counter", $sformatf("POISON[31:16] reads %0d, expected %0d to %0d unmatched acknowledges",
                                value[31:16], model.unmatched_low, model.unmatched_high));
    ring_read(ADDRESS_RETRIES, value);
    if (value[15:0] != saturate(model.retries))
      fail("counter", $sformatf("RETRIES reads %0d, %0d retries were sent", value[15:0], model.retries));
    ring_read(ADDRESS_STATUS, value);
    if (value[0] || !value[5] || value[6] || value[31:7] != 0)
      fail("ring register", $sformatf("STATUS reads %08h at rest", value));
  endtask

  function automatic int saturate(int count);
    return count > 65535 ? 65535 : count;
  endfunction

  task automatic finish_with(string rule, string text);
    if (finished)
      return;
    fail(rule, text);
    close_run();
  endtask

  task automatic close_run();
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("model: %0d combinations replayed", set_track::replays);
    $display("summary: %0d flits accepted, %0d responses, %0d reads, %0d evicts, %0d acknowledges, %0d retries, %0d poison records, %0d domain resets",
             accepted_flits, responses_seen, source.reads_sent, source.evicts_sent, source.acks_sent,
             model.retries, model.records, resets_finished);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", bench_log::errors, test);
      $fatal(1, "bench failed");
    end
  endtask

  function automatic void default_masks();
    for (int d = 0; d < 8; d++)
      core_masks[d] = default_mask(d);
  endfunction

  // pools of lines spread evenly over the banks and their sets
  function automatic void fill_pool(int tags, int first_tag, bit skip_fourth);
    source.pool.delete();
    for (int t = 0; t < tags; t++)
      for (int s = 0; s < 256; s++)
        for (int b = 0; b < 8; b++)
          if (!skip_fourth || s % 4 != 0)
            source.pool.push_back(make_line(b, s, first_tag + t));
  endfunction

  // runs

  function automatic void set_agents(int capacity, int max_reads);
    for (int a = 0; a < AGENTS; a++) begin
      source.agents[a].capacity = capacity;
      source.agents[a].max_reads = max_reads;
      source.agents[a].always_unique = 0;
      source.agents[a].keep_full = 0;
      source.agents[a].lines.delete();
    end
  endfunction

  // lines of one agent alone, one in each of the given sets
  function automatic void own_lines(int agent_id, int first, int count, int stride, int tag);
    source.agents[agent_id].lines.delete();
    for (int n = 0; n < count; n++) begin
      int position = first + n * stride;
      source.agents[agent_id].lines.push_back(make_line(position % 8, (position / 8) % 256, tag + position / 2048));
    end
  endfunction

  task automatic read_and_wait(int op, int agent_id, line_t line);
    void'(issue(op, agent_id, line));
    wait_line(agent_id, line);
  endtask

  task automatic wait_all(int limit);
    for (int n = 0; n < limit; n++) begin
      @(posedge clk);
      if (slot_full == 0 && directed_queue.size() == 0 && source.outstanding() == 0)
        return;
    end
    fail("bench", $sformatf("directed requests still open after %0d cycles", limit));
  endtask

  task automatic print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // acceptance workload with a domain reset in mid-stream
  task automatic run_workload();
    bit [31:0] masks[8];
    longint length;
    int window = 0;
    int before_reset = 600;
    run_limit = 30000;
    if ($value$plusargs("window=%d", window) && window > 2400) begin
      before_reset = (window - 1200) / 2;
      run_limit = window + 10000;
    end
    power_on();
    for (int d = 0; d < 8; d++)
      masks[d] = default_mask(d);
    masks[1] = 32'h00000ff0;
    masks[2] = 32'h0;
    commit_masks(masks);
    workload_traffic();
    workload_window(window, before_reset, length);
    if (not_ready_cycles > 0)
      fail("throughput", $sformatf("a request port was not ready in %0d cycles of the sustained window, the first at %0d",
                                   not_ready_cycles, first_not_ready));
    if (walk_cycles > WALK_LIMIT)
      fail("walk time", $sformatf("done report %0d cycles after the accept, the specification's limit is %0d", walk_cycles, WALK_LIMIT));
  endtask

  // 32 agents with 64-line caches, and 512 modified lines in domain 1
  task automatic workload_traffic();
    set_agents(64, 4);
    fill_pool(3, 1000, 1);
    for (int a = 4; a < 12; a++) begin
      source.agents[a].lines.delete();
      for (int n = 0; n < 64; n++) begin
        int place = (a - 4) * 64 + n;
        source.agents[a].lines.push_back(make_line(place % 8, place / 8 * 4, 500));
      end
      source.agents[a].always_unique = 1;
      source.agents[a].keep_full = 1;
    end
    // every live agent has lines of its own, and shares a quarter of them with one other
    for (int k = 0; k < source.pool.size(); k++) begin
      int first = k % 24;
      int second = (k / 24 + k) % 24;
      source.agents[first < 4 ? first : first + 8].lines.push_back(source.pool[k]);
      if (k % 4 == 0 && second != first)
        source.agents[second < 4 ? second : second + 8].lines.push_back(source.pool[k]);
    end
    source.active = 32'hffffffff;
    source.unique_per_thousand = 300;
    source.upgrade_per_thousand = 30;
    source.repeat_per_thousand = 0;
    source.ack_delay_low = 1;
    source.ack_delay_high = 16;
    feed = 1;
  endtask

  // caches filled, then the sustained window with the reset of domain 1
  task automatic workload_window(int window, int before_reset, output longint length);
    int held;
    int invalidated;
    int upgrades;
    int reads_resent;
    longint fill_start = cycle;

    // fill every cache
    fill_not_ready = not_ready_cycles;
    for (int n = 0; n < 200; n++) begin
      cycles(32);
      held = 0;
      for (int a = 0; a < AGENTS; a++)
        held += source.agents[a].held.size();
      if (held >= AGENTS * 56 && source.modified_lines(32'h00000ff0) == 512)
        break;
    end
    bench_log::note($sformatf("caches filled with %0d lines, domain 1 holds %0d modified lines",
                              held, source.modified_lines(32'h00000ff0)));

    // Sustained window with the reset in its middle. The agents of domain 1
    // stay idle after their reset, because the refill of their empty caches
    // is no steady state.
    fill_cycles = cycle - fill_start;
    fill_not_ready = not_ready_cycles - fill_not_ready;
    window_start = cycle;
    window_end = -1;
    window_flits = 0;
    window_ops.delete();
    window_responses = '{0, 0};
    not_ready_cycles = 0;
    not_ready_port = '{0, 0};
    first_not_ready = -1;
    unpresented_cycles = 0;
    walk_cycles = 0;
    invalidated = source.copies_invalidated;
    upgrades = source.upgrades_sent;
    reads_resent = source.reads_resent;
    watch_ready = 1;
    cycles(before_reset);
    request_reset(1);
    source.active &= ~32'h00000ff0;
    wait_reset_done(4000);
    cycles(600);
    while (cycle - window_start < window)
      @(posedge clk);
    window_end = cycle;
    watch_ready = 0;
    length = window_end - window_start;

    print_figure("requests_per_kcycle", window_flits * 1000 / length);
    print_figure("walk_cycles", walk_cycles);
    print_figure("response_occupancy_pct", (window_responses[0] + window_responses[1]) * 100 / (2 * length));
    $display("workload: window of %0d cycles, %0d flits accepted, response ports %0d and %0d flits, reads %0d%% evicts %0d%% acknowledges %0d%% others %0d%%",
             length, window_flits, window_responses[0], window_responses[1],
             share(0), share(1), share(2), share(3));
    $display("workload: in the window %0d copies invalidated by snoops, %0d upgrades, %0d reads sent again after a retry",
             source.copies_invalidated - invalidated, source.upgrades_sent - upgrades, source.reads_resent - reads_resent);
    $display("workload: %0d cycles in the window with a request port not ready, port 0 in %0d and port 1 in %0d",
             not_ready_cycles, not_ready_port[0], not_ready_port[1]);
  endtask

  function automatic int share(int group);
    longint total = 0;
    foreach (window_ops[k])
      total += window_ops[k];
    if (total == 0 || !window_ops.exists(group))
      return 0;
    return int'((window_ops[group] * 100 + total / 2) / total);
  endfunction

  // conflict-free lookups, one and two in a cycle
  task automatic run_latency();
    run_limit = 20000;
    power_on();
    set_agents(64, 8);

    // misses, both ports in one cycle, different banks
    measure_latency = 1;
    for (int i = 0; i < 64; i++) begin
      void'(issue(i % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, i % 16, make_line(i % 8, i, 100), 0));
      void'(issue(OP_READ_SHARED, 16 + i % 16, make_line((i + 4) % 8, i, 101), 1));
      cycles(12);
    end
    wait_all(2000);

    // shared lines: a third reader is granted at once
    measure_latency = 0;
    for (int i = 0; i < 16; i++)
      read_and_wait(OP_READ_SHARED, 2, make_line(i % 8, 128 + i, 200));
    for (int i = 0; i < 16; i++)
      read_and_wait(OP_READ_SHARED, 3, make_line(i % 8, 128 + i, 200));
    measure_latency = 1;
    for (int i = 0; i < 16; i++) begin
      void'(issue(OP_READ_SHARED, 4, make_line(i % 8, 128 + i, 200), i % 2));
      cycles(10);
    end
    wait_all(2000);

    // The owner reads again. It holds the odd lines modified, so those eight
    // reads break the agent rule on purpose, to time a hit of the owner.
    source.modified_reads_allowed = 8;
    for (int i = 0; i < 16; i++) begin
      void'(issue(OP_READ_SHARED, i % 16, make_line(i % 8, i, 100), 0));
      cycles(10);
    end
    modified_reads_used("the owner's re-read");

    // a burst over all banks on both ports
    for (int i = 0; i < 32; i++) begin
      void'(issue(OP_READ_SHARED, 20 + i % 4, make_line(i % 4, 160 + i, 300), 0));
      void'(issue(OP_READ_UNIQUE, 24 + i % 4, make_line(4 + i % 4, 160 + i, 300), 1));
    end
    wait_all(2000);
    measure_latency = 0;

    print_figure("lookup_latency_cycles", latency_max);
    $display("latency: %0d grants measured, longest %0d cycles from accept to response handshake", latency_count, latency_max);
    if (latency_count < 100)
      fail("bench", "too few lookups were measured");
    if (latency_max > LATENCY_LIMIT)
      fail("latency", $sformatf("a conflict-free lookup took %0d cycles, the specification's limit is %0d", latency_max, LATENCY_LIMIT));
  endtask

  // random traffic over a pool, with every agent taking part
  task automatic start_random(int tags, int first_tag);
    set_agents(24, 3);
    fill_pool(tags, first_tag, 0);
    source.active = 32'hffffffff;
    source.unique_per_thousand = 350;
    source.upgrade_per_thousand = 40;
    source.repeat_per_thousand = 20;
    source.evict_per_thousand = 50;
    source.ack_delay_low = 1;
    source.ack_delay_high = 16;
    feed = 1;
  endtask

  // core reset alone in mid-traffic, the mask refresh after two commits,
  // and a domain reset abandoned by a core reset
  task automatic run_core_reset();
    bit [31:0] masks[8];
    run_limit = 30000;
    power_on();
    for (int d = 0; d < 8; d++)
      masks[d] = default_mask(d);
    masks[1] = 32'h00000ff0;
    masks[2] = 32'h0;
    commit_masks(masks);
    commit_masks(masks);

    start_random(2, 700);
    cycles(1200);

    // the held flits must wait out the reset and go in at the first ready cycle
    @(negedge clk);
    feed = 0;
    for (int n = 0; n < 4; n++) begin
      void'(issue(OP_READ_SHARED, n, make_line(n, 11, 900), 0));
      void'(issue(OP_READ_SHARED, 4 + n, make_line(4 + n, 12, 900), 1));
    end
    @(negedge clk);
    rst_n = 0;
    cycles(3);
    if (slot_full != 2'b11)
      fail("bench", "the request ports were not both presenting at the core reset");
    cycles(30);
    watch_first_access = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ready(4000);
    cycles(20);
    if (watch_first_access)
      fail("reset", "the held flits were never accepted");

    // masks came back from the ring: domain 1 is agents 4 to 11
    feed = 1;
    cycles(1000);
    request_reset(1);
    wait_reset_done(6000);
    cycles(500);

    // a core reset in the middle of a walk abandons it
    request_reset(3);
    cycles(300);
    core_reset_pulse(12);
    wait_ready(4000);
    cycles(400);
    if (resets_finished != 1)
      fail("domain reset", "the abandoned domain reset reported done");
    request_reset(3);
    wait_reset_done(6000);
    cycles(500);
  endtask

  // ring reset alone in mid-traffic
  task automatic run_ring_reset();
    bit [31:0] masks[8];
    bit [31:0] value;
    packet_t packet;
    int unanswered_before;
    run_limit = 30000;
    power_on();
    for (int d = 0; d < 8; d++)
      masks[d] = default_mask(d);
    masks[1] = 32'h00000ff0;
    masks[2] = 32'h0;
    commit_masks(masks);
    start_random(2, 600);
    cycles(600);

    // a packet taken at the first edge after the fall still finds the node out of reset
    @(negedge ring_clk);
    packet = '0;
    packet.address = ADDRESS_ID;
    ring_queue.push_back(packet);
    @(negedge ring_clk);
    ring_rst_n = 0;

    // packets of every kind while the node is held in reset
    for (int n = 0; n < 10; n++) begin
      @(negedge ring_clk);
      packet = '0;
      packet.hops = n % 3;
      packet.response = n % 4 == 3;
      packet.address = ADDRESS_ID;
      packet.data = 32'h1000 + n;
      ring_queue.push_back(packet);
    end

    // the packets taken at the first two edges after the release find it still in reset
    unanswered_before = ring_unanswered;
    @(negedge ring_clk);
    packet = '0;
    packet.address = ADDRESS_MASK_COMMITTED + 1;
    repeat (5)
      ring_queue.push_back(packet);
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (8)
      @(posedge ring_clk);
    if (ring_unanswered < unanswered_before + 2)
      fail("ring", "the packets of the first two ring cycles after the release were answered");

    // registers at their defaults, reads and writes
    ring_read(ADDRESS_ID, value);
    for (int d = 0; d < 8; d++) begin
      ring_read(ADDRESS_MASK_SHADOW + d, value);
      ring_read(ADDRESS_MASK_COMMITTED + d, value);
    end
    ring_read(ADDRESS_CONTROL, value);
    if (value != 0)
      fail("ring register", $sformatf("CONTROL reads %08h after the ring reset", value));
    ring_write(ADDRESS_MASK_SHADOW + 5, 32'h12345678);
    ring_read(ADDRESS_MASK_SHADOW + 5, value);
    ring_write(ADDRESS_ID, 32'hdeadbeef);
    ring_read(ADDRESS_ID, value);
    ring_write(ADDRESS_MASK_COMMITTED + 2, 32'h5);
    ring_read(ADDRESS_MASK_COMMITTED + 2, value);
    ring_read(7'h0a, value);
    ring_read(7'h7f, value);
    ring_write(ADDRESS_MASK_SHADOW + 5, default_mask(5));
    for (int n = 0; n < 6; n++) begin
      packet = '0;
      packet.hops = 1 + n;
      packet.write = n % 2;
      packet.address = ADDRESS_CONTROL;
      packet.data = 32'h3;
      ring_queue.push_back(packet);
    end
    ring_read(ADDRESS_STATUS, value);
    if (!value[5])
      fail("ring register", $sformatf("STATUS reads %08h: the core is not ready after a ring reset alone", value));
    cycles(300);

    // the core kept its masks: domain 1 is still agents 4 to 11
    request_reset(1);
    wait_reset_done(6000);
    cycles(300);

    // new masks after the ring reset
    for (int d = 0; d < 8; d++)
      masks[d] = default_mask(d);
    commit_masks(masks);
    request_reset(2);
    wait_reset_done(6000);
    cycles(300);
  endtask

  // the victim race, and one open transaction per set
  task automatic victim_case(int number, int first_state, int second_state, int offset);
    int bank = number % 8;
    int set = 16 + number;
    line_t first = make_line(bank, set, 40);
    line_t second = make_line(bank, set, 41);
    line_t missing = make_line(bank, set, 42);
    line_t racing;
    int victim_way;
    int reader = 10 + number % 6;

    // way 0, then way 1, in the states asked for
    read_and_wait(first_state == STATE_MODIFIED ? OP_READ_UNIQUE : OP_READ_SHARED, 1, first);
    if (first_state == STATE_SHARED)
      read_and_wait(OP_READ_SHARED, 2, first);
    read_and_wait(second_state == STATE_MODIFIED ? OP_READ_UNIQUE : OP_READ_SHARED, 3, second);
    if (second_state == STATE_SHARED)
      read_and_wait(OP_READ_SHARED, 4, second);

    victim_way = first_state == STATE_MODIFIED && second_state != STATE_MODIFIED ? 1 : 0;
    racing = victim_way == 0 ? first : second;
    if (offset < 0) begin
      void'(issue(OP_READ_SHARED, 6, racing, 1));
      cycles(-offset);
      void'(issue(OP_READ_UNIQUE, reader, missing, 0));
    end else begin
      void'(issue(OP_READ_UNIQUE, reader, missing, 0));
      cycles(offset);
      void'(issue(number % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, 6, racing, 1));
    end
    wait_all(3000);
  endtask

  task automatic run_victim();
    int states[4][2] = '{'{STATE_MODIFIED, STATE_SHARED}, '{STATE_SHARED, STATE_MODIFIED},
                         '{STATE_MODIFIED, STATE_MODIFIED}, '{STATE_EXCLUSIVE, STATE_EXCLUSIVE}};
    int number = 0;
    run_limit = 40000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 12;
    source.ack_delay_high = 24;
    for (int c = 0; c < 4; c++)
      for (int offset = -3; offset <= 5; offset++) begin
        victim_case(number, states[c][0], states[c][1], offset);
        number++;
      end

    // many agents and both ports on one set
    source.ack_delay_low = 1;
    source.ack_delay_high = 16;
    set_agents(8, 2);
    source.pool.delete();
    for (int t = 0; t < 6; t++)
      source.pool.push_back(make_line(3, 77, 60 + t));
    source.active = 32'h000000ff;
    source.unique_per_thousand = 400;
    source.evict_per_thousand = 0;
    feed = 1;
    cycles(1000);
    quiesce(4000);
  endtask

  // live reads that race the walker, and no sharer lost
  task automatic run_walker_race();
    int next_set[4];
    longint due[4];
    int pace[4] = '{2, 3, 4, 5};
    run_limit = 40000;
    power_on();
    set_agents(2048, 64);
    source.ack_delay_low = 1;
    source.ack_delay_high = 4;

    // every line of banks 0 to 3 shared by a live agent and an agent of domain 7
    for (int s = 0; s < 256; s++)
      for (int b = 0; b < 4; b++)
        void'(issue(OP_READ_SHARED, 28 + s % 4, make_line(b, s, 2000)));
    wait_all(6000);
    for (int s = 0; s < 256; s++)
      for (int b = 0; b < 4; b++)
        void'(issue(OP_READ_SHARED, b, make_line(b, s, 2000)));
    for (int n = 0; n < 96; n++)
      void'(issue(OP_READ_UNIQUE, 29 + n % 3, make_line(4 + n % 4, n, 2001)));
    wait_all(6000);

    // sweeps at several paces from the accept on
    reset_wanted_domain = 7;
    reset_wanted = 1;
    while (reset_wanted)
      @(posedge clk);
    foreach (next_set[b]) begin
      next_set[b] = 0;
      due[b] = cycle;
    end
    while (next_set[0] < 256 || next_set[1] < 256 || next_set[2] < 256 || next_set[3] < 256) begin
      @(posedge clk);
      for (int b = 0; b < 4; b++)
        if (next_set[b] < 256 && cycle >= due[b]) begin
          void'(issue(OP_READ_SHARED, 8 + b, make_line(b, next_set[b], 2000), b % 2));
          next_set[b]++;
          due[b] = cycle + pace[b];
        end
    end
    wait_reset_done(6000);
    wait_all(4000);

    // a writer must snoop exactly the live sharers
    for (int s = 0; s < 256; s++)
      for (int b = 0; b < 4; b++)
        void'(issue(OP_READ_UNIQUE, 16 + b, make_line(b, s, 2000)));
    wait_all(8000);
  endtask

  // hold both response ports after the last acknowledge, then read from another agent
  task automatic run_grant_order();
    line_t line;
    txn reader;
    run_limit = 40000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 2;
    source.ack_delay_high = 3;

    for (int n = 0; n < 8; n++) begin
      line = make_line(n, 40 + n, 77);
      read_and_wait(OP_READ_UNIQUE, 1, line);
      ack_seen_agent = -1;
      void'(issue(n < 4 ? OP_READ_SHARED : OP_READ_UNIQUE, 2, line));
      while (ack_seen_agent != 1)
        @(posedge clk);
      cycles(n % 4);
      rsp_stall = 2'b11;
      void'(issue(OP_READ_UNIQUE, 3, line));
      cycles(40);
      rsp_stall = 2'b00;
      wait_all(3000);
    end

    // the mask arrives while the snoop waits at a stalled port
    read_and_wait(OP_READ_SHARED, 24, make_line(5, 90, 78));
    read_and_wait(OP_READ_SHARED, 5, make_line(5, 90, 78));
    read_and_wait(OP_READ_UNIQUE, 25, make_line(6, 91, 78));
    read_and_wait(OP_READ_UNIQUE, 26, make_line(7, 92, 78));
    read_and_wait(OP_READ_SHARED, 27, make_line(7, 92, 79));
    reader = issue(OP_READ_UNIQUE, 9, make_line(5, 90, 78), 0);
    void'(issue(OP_READ_SHARED, 10, make_line(6, 91, 78), 1));
    void'(issue(OP_READ_SHARED, 11, make_line(7, 92, 80), 1));
    while (reader.accept < 0)
      @(posedge clk);
    cycles(2);
    rsp_stall = 2'b11;
    request_reset(6);
    cycles(30);
    rsp_stall = 2'b00;
    wait_reset_done(6000);
    wait_all(3000);

    // random stalls on both response ports
    start_random(1, 800);
    for (int n = 0; n < 40; n++) begin
      rsp_stall = source.random.below(4);
      cycles(source.random.between(1, 60));
    end
    rsp_stall = 0;
  endtask

  // fill the tracker while acknowledges take 50 cycles
  task automatic run_tracker_full();
    run_limit = 30000;
    power_on();
    set_agents(512, 64);
    source.ack_delay_low = 50;
    source.ack_delay_high = 50;
    for (int n = 0; n < 160; n++)
      void'(issue(OP_READ_UNIQUE, 20 + n % 4, make_line(n % 8, n / 8, 88)));
    wait_all(4000);

    for (int n = 0; n < 160; n++) begin
      void'(issue(OP_READ_SHARED, n % 16, make_line(n % 8, n / 8, 88)));
      if (n % 3 == 0)
        void'(issue(OP_READ_SHARED, 16 + n % 4, make_line(n % 8, 100 + n / 8, 89)));
      if (n % 5 == 0)
        void'(issue(OP_EVICT, 20 + n % 4, make_line(n % 8, 60 + n / 8, 88)));
    end
    wait_all(8000);
    $display("tracker: %0d retries while every entry could be in use", model.full_retries);
    if (model.full_retries == 0)
      fail("bench", "the tracker never filled, so the run shows nothing");
  endtask

  // directory parity injection through the ring
  task automatic parity_inject(int bank, bit twice);
    bit [31:0] value;
    ring_write(ADDRESS_CONTROL, (bank << 4) | 32'h2);
    if (twice)
      ring_write(ADDRESS_CONTROL, (bank << 4) | 32'h2);
    repeat (RING_SETTLE)
      @(posedge ring_clk);
    ring_read(ADDRESS_CONTROL, value);
    if (value[6:4] != bank || !value[1])
      fail("parity", $sformatf("CONTROL reads %08h before any directory write in bank %0d, the inject written into it",
                               value, bank));
  endtask

  task automatic parity_taken(int bank);
    bit [31:0] value;
    for (int poll = 0; poll < 50; poll++) begin
      ring_read(ADDRESS_CONTROL, value);
      if (!value[1])
        break;
      if (poll == 49)
        fail("parity", $sformatf("CONTROL[1] still reads 1 after directory writes in bank %0d", bank));
    end
    registers.inject_pending = 0;
  endtask

  task automatic parity_expect(int errors, int bank, int set, int way);
    bit [31:0] value;
    repeat (RING_SETTLE)
      @(posedge ring_clk);
    ring_read(ADDRESS_PARITY, value);
    $display("parity: %0d errors expected%s, PARITY reads %08h", errors,
             set < 0 ? "" : $sformatf(", the last in bank %0d set %0d way %0d", bank, set, way), value);
    if (errors == 0 ? value != 0
        : value[15:0] != errors || !value[16] || set >= 0 && (value[19:17] != bank || value[27:20] != set || value[28] != way))
      fail("parity", $sformatf("PARITY reads %08h: %0d errors, the last in bank %0d set %0d way %0d; expected %0d errors%s",
                               value, value[15:0], value[19:17], value[27:20], value[28], errors,
                               set < 0 ? "" : $sformatf(", the last in bank %0d set %0d way %0d", bank, set, way)));
  endtask

  // one inject, then misses into eight sets of the bank: exactly one bad way
  task automatic parity_case(int bank, int way, bit twice, ref int errors);
    int sets[8];
    int fills[8];
    for (int k = 0; k < 8; k++) begin
      sets[k] = 128 * way + 16 * k + 5;
      fills[k] = k % 2 ? 1 - way : way;
    end

    // way 0 taken beforehand where the burst fills way 1
    for (int k = 0; k < 8; k++)
      if (fills[k] == 1)
        void'(issue(OP_READ_SHARED, 1, make_line(bank, sets[k], 60)));
    wait_all(2000);

    // the first miss fills the given way, the others both ways
    parity_inject(bank, twice);
    for (int k = 0; k < 8; k++)
      void'(issue(OP_READ_SHARED, 2, make_line(bank, sets[k], 61), 0));
    wait_all(2000);
    parity_taken(bank);

    // read again without a change, the bad set last
    for (int k = 7; k >= 0; k--)
      void'(issue(OP_READ_SHARED, 2, make_line(bank, sets[k], 61), 0));
    wait_all(2000);
    errors++;
    parity_expect(errors, bank, sets[0], way);
  endtask

  task automatic run_parity();
    int errors = 0;
    bit [31:0] value;
    int stream_sets[$];
    run_limit = 40000;
    power_on();
    set_agents(64, 4);
    ring_read(ADDRESS_PARITY, value);
    if (value != 0)
      fail("parity", $sformatf("PARITY reads %08h before any error", value));

    // every bank and way, some injected twice
    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 2; way++)
        parity_case(bank, way, (bank + way) % 2, errors);

    // A walker write takes the inject. Eight sets of bank 5 hold an agent of
    // domain 6, in way 0 or way 1, and the walker changes all of them.
    for (int set = 70; set < 78; set++) begin
      if (set >= 74)
        read_and_wait(OP_READ_SHARED, 1, make_line(5, set, 66));
      read_and_wait(OP_READ_SHARED, 3, make_line(5, set, 62));
      read_and_wait(OP_READ_SHARED, 24 + set % 4, make_line(5, set, 62));
    end
    wait_all(2000);
    parity_inject(5, 0);
    request_reset(6);
    wait_reset_done(6000);
    parity_taken(5);

    // the walkers read every bad way once
    errors += 16;
    parity_expect(errors, 0, -1, 0);
    for (int set = 70; set < 78; set++)
      void'(issue(OP_READ_SHARED, 3, make_line(5, set, 62), 0));
    wait_all(2000);
    errors++;
    repeat (RING_SETTLE)
      @(posedge ring_clk);
    ring_read(ADDRESS_PARITY, value);
    $display("parity: %0d errors expected, the last in bank 5 set 70 to 77, PARITY reads %08h", errors, value);
    if (value[15:0] != errors || value[19:17] != 5 || value[27:20] < 70 || value[27:20] > 77 || value[28] != (value[27:20] >= 74))
      fail("parity", $sformatf("PARITY reads %08h: %0d errors, the last in bank %0d set %0d way %0d; expected %0d errors, the last in a set that the walker changed",
                               value, value[15:0], value[19:17], value[27:20], value[28], errors));

    // back-to-back injects under a stream of misses
    stream_sets.delete();
    for (int set = 0; set < 128; set++)
      if (set % 16 != 5)
        stream_sets.push_back(set);
    fork
      foreach (stream_sets[k]) begin
        void'(issue(OP_READ_SHARED, 6, make_line(2, stream_sets[k], 65), 0));
        cycles(6);
      end
      for (int n = 0; n < 3; n++) begin
        ring_write(ADDRESS_CONTROL, (2 << 4) | 32'h2);
        parity_taken(2);
      end
    join
    wait_all(2000);
    foreach (stream_sets[k])
      void'(issue(OP_READ_SHARED, 6, make_line(2, stream_sets[k], 65), 0));
    wait_all(2000);
    errors += 3;
    parity_expect(errors, 0, -1, 0);

    // the damaged ways keep working
    for (int bank = 0; bank < 8; bank++) begin
      read_and_wait(OP_READ_UNIQUE, 4, make_line(bank, 5 + 128 * (bank % 2), 61));
      read_and_wait(OP_READ_SHARED, 5, make_line(bank, 5 + 128 * (bank % 2), 63));
    end
    wait_all(2000);

    // initialization writes leave the inject alone
    core_reset_pulse(12);
    parity_inject(3, 0);
    wait_ready(4000);
    cycles(100);
    ring_read(ADDRESS_CONTROL, value);
    if (!value[1])
      fail("parity", $sformatf("CONTROL reads %08h after the initialization, with an inject pending and no lookup since", value));
    errors = 0;
    parity_expect(errors, 0, -1, 0);
    read_and_wait(OP_READ_SHARED, 2, make_line(3, 9, 64));
    parity_taken(3);
    read_and_wait(OP_READ_SHARED, 2, make_line(3, 9, 64));
    errors++;
    parity_expect(errors, 3, 9, 0);

    start_random(1, 50);
    cycles(1500);
    quiesce(8000);
    repeat (RING_SETTLE)
      @(posedge ring_clk);
    ring_read(ADDRESS_PARITY, value);
    if (value[15:0] < errors)
      fail("parity", $sformatf("PARITY[15:0] fell from %0d to %0d", errors, value[15:0]));
  endtask

  // Both ways of every bank 7 set, and 64 sets of every other bank, are
  // modified by domain 7, almost twice the poison queue. The poison port is
  // held while the walkers and live lookups of bank 7 find those lines.
  task automatic poison_flood();
    int expected;
    int poisoned = 0;
    txn live_reads[$];
    set_agents(1024, 64);
    for (int tag = 3100; tag < 3102; tag++)
      for (int set = 0; set < 256; set++)
        void'(issue(OP_READ_UNIQUE, 28 + (set + tag) % 4, make_line(7, set, tag)));
    for (int bank = 0; bank < 7; bank++)
      for (int set = 0; set < 64; set++)
        void'(issue(OP_READ_UNIQUE, 28 + (bank + set) % 4, make_line(bank, 4 * set, 3100)));
    wait_all(8000);
    expected = source.modified_lines(core_masks[7]);
    if (expected != 960)
      fail("bench", $sformatf("domain 7 holds %0d modified lines, 960 were read", expected));

    psn_stall = 1;
    request_reset(7);
    for (int set = 128; set < 256; set += 2)
      live_reads.push_back(issue(OP_READ_SHARED, set % 4, make_line(7, set, 3100 + set / 2 % 2)));
    cycles(3000);
    if (done_presented)
      fail("domain reset", "done report while poison records could not leave");
    if (poison_this_reset != 0)
      fail("poison", $sformatf("%0d poison records left while psn_ready was low", poison_this_reset));
    psn_stall = 0;
    wait_reset_done(6000);
    wait_all(4000);
    foreach (live_reads[k])
      poisoned += live_reads[k].grant_poisoned;
    $display("backpressure: %0d poison records for %0d lost modified lines, %0d of %0d live reads of bank 7 granted poisoned at the first try",
             poison_this_reset, expected, poisoned, live_reads.size());
    if (poison_this_reset != expected)
      fail("poison", $sformatf("%0d poison records in the reset of domain 7, which lost %0d modified lines",
                               poison_this_reset, expected));
  endtask

  // back-pressure on every output, and the poison queue filled
  task automatic run_backpressure();
    int released;
    run_limit = 40000;
    power_on();
    poison_flood();
    start_random(2, 400);
    set_agents(24, 3);
    for (int a = 12; a < 16; a++) begin
      own_lines(a, (a - 12) * 150, 150, 1, 3000);
      source.agents[a].capacity = 150;
      source.agents[a].always_unique = 1;
      source.agents[a].keep_full = 1;
      source.agents[a].max_reads = 8;
    end
    rsp_ready_rate = '{600, 700};
    psn_ready_rate = 500;
    done_ready_rate = 300;
    for (int n = 0; n < 250; n++) begin
      cycles(32);
      if (source.modified_lines(32'h0000f000) == 600)
        break;
    end
    bench_log::note($sformatf("domain 3 holds %0d modified lines", source.modified_lines(32'h0000f000)));

    // the queue fills while the poison port is held
    psn_stall = 1;
    done_stall = 1;
    request_reset(3);
    cycles(3000);
    if (done_presented)
      fail("domain reset", "done report while poison records could not leave");
    psn_ready_rate = 1000;
    psn_burst_longest = 0;
    psn_stall = 0;
    released = model.records;
    cycles(600);
    released = model.records - released;
    for (int n = 0; n < 4000 && !done_presented; n++)
      @(posedge clk);
    cycles(40);
    done_stall = 0;
    wait_reset_done(2000);
    $display("backpressure: %0d poison records left in the 600 cycles after the port was released, the longest burst was %0d",
             released, psn_burst_longest);
    if (released < 512)
      fail("poison", $sformatf("only %0d records left in the 600 cycles after the release: the queue did not hold 512", released));

    // more random back-pressure and a second reset
    psn_ready_rate = 400;
    for (int a = 12; a < 16; a++)
      source.agents[a].keep_full = 0;
    cycles(1000);
    request_reset(5);
    wait_reset_done(8000);
    cycles(500);
    rsp_ready_rate = '{1000, 1000};
    psn_ready_rate = 1000;
    done_ready_rate = 1000;
  endtask

  // constrained-random traffic with domain resets
  task automatic run_random();
    bit [31:0] masks[8];
    int domain;
    run_limit = 40000;
    power_on();
    if (seed % 2 == 0) begin
      for (int d = 0; d < 8; d++)
        masks[d] = 0;
      for (int a = 0; a < AGENTS; a++)
        masks[(a * 5 + seed) % 8][a] = 1;
      commit_masks(masks);
    end
    start_random(2, 100 + seed);
    for (int n = 0; n < 16; n++)
      source.pool.push_back(make_line(n % 2, 33 + n / 8, 90 + n % 4));
    extra_per_thousand = 5;
    chatter_per_thousand = 60;
    rsp_ready_rate = '{850, 950};
    psn_ready_rate = 800;
    done_ready_rate = 700;
    source.ack_delay_high = 30;
    for (int r = 0; r < 3; r++) begin
      cycles(1200 + source.random.below(600));
      domain = source.random.below(8);
      while (core_masks[domain] == 0)
        domain = (domain + 1) % 8;
      request_reset(domain);

      // a commit in the middle of a reset moves two agents to other domains
      if (r == 1) begin
        int first = source.random.below(AGENTS);
        int second = (first + 5) % AGENTS;
        masks = core_masks;
        for (int d = 0; d < 8; d++) begin
          bit first_in = masks[d][first];
          masks[d][first] = masks[d][second];
          masks[d][second] = first_in;
        end
        cycles(200);
        commit_masks(masks);
      end
      wait_reset_done(8000);
    end
    cycles(800);
    rsp_ready_rate = '{1000, 1000};
    psn_ready_rate = 1000;
    done_ready_rate = 1000;
  endtask



  task automatic wait_snoop(line_t line, int agent_id, int limit);
    for (int n = 0; n < limit; n++) begin
      if (snoop_log.exists(line) && snoop_log[line][agent_id])
        return;
      @(posedge clk);
    end
    fail("bench", $sformatf("no snoop for line %s reached agent %0d within %0d cycles", line_text(line), agent_id, limit));
  endtask

  function automatic void forget_logs();
    grant_log.delete();
    grant_op_log.delete();
    grant_poisoned_log.delete();
    retry_log.delete();
    snoop_log.delete();
  endfunction

  function automatic void expect_no_grant(line_t line, string why);
    if (grant_log.exists(line))
      fail("poison order", $sformatf("line %s was granted at %0d, while %s", line_text(line), grant_log[line], why));
  endfunction

  function automatic void expect_grant_after(line_t line, line_t record_line, bit poisoned);
    if (!grant_log.exists(line) || !poison_log.exists(record_line))
      fail("poison order", $sformatf("line %s %s, and line %s %s", line_text(line),
                                     grant_log.exists(line) ? "was granted" : "was never granted",
                                     line_text(record_line), poison_log.exists(record_line) ? "was poisoned" : "got no poison record"));
    else begin
      if (grant_log[line] <= poison_log[record_line])
        fail("poison order", $sformatf("line %s was granted at %0d, before the poison record for line %s left at %0d",
                                       line_text(line), grant_log[line], line_text(record_line), poison_log[record_line]));
      if (grant_poisoned_log[line] != poisoned)
        fail("poison order", $sformatf("the grant of line %s %s the poisoned bit", line_text(line), poisoned ? "lacks" : "carries"));
    end
  endfunction

  // Dead owners of lines in banks 2 to 6, with the poison port held not
  // ready through the walk. Live reads of those lines and sets must wait
  // for the records.
  task automatic run_c1_stalled_poison();
    int dead = 28;
    int other = 5;
    int reader = 0;
    line_t direct = make_line(2, 10, 700);
    line_t victim_dead = make_line(3, 20, 700);
    line_t victim_live = make_line(3, 20, 701);
    line_t victim_new = make_line(3, 20, 702);
    line_t both_first = make_line(4, 30, 700);
    line_t both_second = make_line(4, 30, 701);
    line_t both_new = make_line(4, 30, 702);
    line_t snooped = make_line(5, 40, 700);
    line_t tracker_victim = make_line(6, 50, 700);
    line_t tracker_other = make_line(6, 50, 701);
    line_t tracker_new = make_line(6, 50, 702);
    line_t pair_first[8];
    line_t pair_second[8];
    int pair_records = 0;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;

    // modified lines of domain 7, and of a live agent beside them
    read_and_wait(OP_READ_UNIQUE, dead, direct);
    read_and_wait(OP_READ_UNIQUE, dead, victim_dead);
    read_and_wait(OP_READ_UNIQUE, other, victim_live);
    read_and_wait(OP_READ_UNIQUE, dead, both_first);
    read_and_wait(OP_READ_UNIQUE, dead + 1, both_second);
    read_and_wait(OP_READ_UNIQUE, dead, snooped);
    read_and_wait(OP_READ_UNIQUE, dead, tracker_victim);
    read_and_wait(OP_READ_UNIQUE, other, tracker_other);

    // Both ways of one more set in every other bank are modified by domain 7,
    // so that each bank's walker retires a set with two records at once.
    for (int b = 0; b < 8; b++) begin
      if (b == 4)
        continue;
      pair_first[b] = make_line(b, 70 + b, 710);
      pair_second[b] = make_line(b, 70 + b, 711);
      read_and_wait(OP_READ_UNIQUE, dead, pair_first[b]);
      read_and_wait(OP_READ_UNIQUE, dead + 1, pair_second[b]);
    end

    // snoops to the dead owner that it never answers
    source.ack_delay_low = 100;
    source.ack_delay_high = 100;
    void'(issue(OP_READ_SHARED, reader, snooped));
    void'(issue(OP_READ_SHARED, reader, tracker_new));
    wait_snoop(snooped, dead, 200);
    wait_snoop(tracker_victim, dead, 200);

    // the reset with the poison port held
    forget_logs();
    psn_stall = 1;
    request_reset(7);
    cycles(20);
    void'(issue(OP_READ_SHARED, reader, direct));
    void'(issue(OP_READ_SHARED, reader + 1, victim_new));
    void'(issue(OP_READ_SHARED, reader + 2, both_new));
    void'(issue(OP_EVICT, reader + 3, direct));
    cycles(1500);
    if (poison_this_reset != 0)
      fail("poison", $sformatf("%0d poison records left while psn_ready was low", poison_this_reset));
    expect_no_grant(direct, "its poison record could not leave");
    expect_no_grant(both_new, "both ways of its set waited for their poison records");
    expect_no_grant(snooped, "the tracker record of its dead owner could not leave");
    expect_no_grant(tracker_new, "the tracker record of its dead victim owner could not leave");
    if (!retry_log.exists(direct) || !retry_log.exists(both_new))
      fail("poison order", $sformatf("reads of line %s and of set %0d of bank 4 got %0d and %0d retries while their records waited",
                                     line_text(direct), both_new[10:3], retry_log.exists(direct) ? retry_log[direct] : 0,
                                     retry_log.exists(both_new) ? retry_log[both_new] : 0));
    if (!grant_log.exists(victim_new))
      fail("victim", $sformatf("the miss of line %s was not granted, though way 1 of its set held a live line", line_text(victim_new)));
    if (!snoop_log.exists(victim_live) || !snoop_log[victim_live][other])
      fail("victim", $sformatf("the miss of line %s took the pending way, agent %0d was never snooped for the live line %s",
                               line_text(victim_new), other, line_text(victim_live)));

    // the records leave, then the reads are granted
    psn_stall = 0;
    wait_reset_done(6000);
    wait_all(4000);
    expect_grant_after(direct, direct, 0);
    expect_grant_after(both_new, both_first, 0);
    expect_grant_after(both_new, both_second, 0);
    expect_grant_after(snooped, snooped, 1);
    expect_grant_after(tracker_new, tracker_victim, 0);
    $display("c1: %0d poison records, %0d and %0d retries of the reads that waited for them", poison_this_reset,
             retry_log.exists(direct) ? retry_log[direct] : 0, retry_log.exists(both_new) ? retry_log[both_new] : 0);
    for (int b = 0; b < 8; b++) begin
      if (b == 4)
        continue;
      if (poison_log.exists(pair_first[b]) && poison_log.exists(pair_second[b]))
        pair_records += 2;
      else
        fail("poison", $sformatf("both ways of set %0d of bank %0d were modified by domain 7, and lines %s and %s got %0d and %0d records",
                                 70 + b, b, line_text(pair_first[b]), line_text(pair_second[b]),
                                 poison_log.exists(pair_first[b]), poison_log.exists(pair_second[b])));
    end
    $display("c1: %0d records for the sets of two lost lines in banks 0 to 3 and 5 to 7", pair_records);
    if (poison_this_reset != 20)
      fail("poison", $sformatf("%0d poison records in the reset of domain 7, which lost 20 modified lines", poison_this_reset));
  endtask

  // requesters of domain 7 that were never granted: a read unique that
  // waits for a live owner, and misses whose grants wait at the ports
  task automatic run_c2_ungranted();
    int live = 0;
    int dead = 28;
    int neighbour = 24;
    int rereader = 30;
    line_t owned = make_line(1, 60, 800);
    line_t missed = make_line(2, 61, 800);
    line_t kept = make_line(3, 64, 800);
    line_t fenced = make_line(0, 63, 800);
    line_t stalled[8];
    txn during[$];
    bit [41:0] ack_key = {5'd0, owned};
    run_limit = 200000;
    power_on();
    set_agents(256, 8);
    read_and_wait(OP_READ_UNIQUE, live, owned);
    read_and_wait(OP_READ_UNIQUE, rereader, kept);
    read_and_wait(OP_READ_UNIQUE, neighbour, fenced);

    // the live owner acknowledges long after the reset
    source.ack_delay_low = 600;
    source.ack_delay_high = 600;
    void'(issue(OP_READ_UNIQUE, dead, owned));
    wait_snoop(owned, live, 200);
    cycles(250);

    // Misses of domain 7 take the response port registers first. The
    // modified owner then reads its line again and is granted at once, and
    // its grant waits behind them, so the line keeps its record.
    rsp_stall = 2'b11;
    for (int b = 0; b < 8; b++) begin
      stalled[b] = make_line(b, 66 + 16 * b, 810);
      void'(issue(OP_READ_UNIQUE, dead + b % 4, stalled[b]));
    end
    // The re-read breaks the agent rule on purpose, to show that a read by
    // the modified owner leaves the line its record.
    cycles(4);
    source.modified_reads_allowed = 1;
    void'(issue(OP_READ_UNIQUE, dead + 1, missed));
    void'(issue(OP_READ_SHARED, rereader, kept));
    cycles(16);
    modified_reads_used("the owner's re-read");
    request_reset(7);
    cycles(40);
    rsp_stall = 2'b00;

    // live reads while the reset runs, on entries that the late grants freed
    cycles(20);
    for (int n = 0; n < 16; n++)
      during.push_back(issue(OP_READ_SHARED, n % 8, make_line(n % 8, 200 + n, 820)));
    for (int n = 0; n < 300 && reset_busy; n++) begin
      int answered = 0;
      foreach (during[k])
        answered += during[k].grant_seen;
      if (answered == during.size())
        break;
      @(posedge clk);
    end
    foreach (during[k])
      if (!during[k].grant_seen && reset_busy)
        fail("dead requester", $sformatf("the live read of line %s by agent %0d was not granted while the reset of domain 7 ran",
                                         line_text(during[k].line), during[k].agent));
    wait_reset_done(6000);

    if (poison_log.exists(owned))
      fail("poison cause", $sformatf("line %s was poisoned, though its requester of domain 7 was never granted it and agent %0d wrote it back",
                                     line_text(owned), live));
    if (poison_log.exists(missed))
      fail("poison cause", $sformatf("line %s was poisoned, though no response port had taken its grant when the reset was accepted",
                                     line_text(missed)));
    foreach (stalled[b])
      if (poison_log.exists(stalled[b]))
        fail("poison cause", $sformatf("line %s was poisoned, though its grant to domain 7 was taken only after the mask",
                                       line_text(stalled[b])));
    if (!poison_log.exists(kept))
      fail("poison lost", $sformatf("agent %0d held line %s modified and read it again before the reset, and no poison record came",
                                    rereader, line_text(kept)));
    if (poison_log.exists(fenced))
      fail("poison cause", $sformatf("line %s of agent %0d in domain 6 was poisoned by the reset of domain 7",
                                     line_text(fenced), neighbour));
    if (!ack_log.exists(ack_key))
      fail("drain", $sformatf("agent %0d never acknowledged the snoop for line %s", live, line_text(owned)));
    else if (ack_log[ack_key] >= done_edge)
      fail("drain", $sformatf("done report at %0d, before the acknowledge at %0d that the entry of domain 7 waited for",
                              done_edge, ack_log[ack_key]));

    // the lines of the dead requesters are plain misses for live readers
    forget_logs();
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    read_and_wait(OP_READ_SHARED, live + 1, owned);
    read_and_wait(OP_READ_SHARED, live + 1, missed);
    foreach (stalled[b])
      read_and_wait(OP_READ_SHARED, 8 + b, stalled[b]);
    expect_miss(owned);
    expect_miss(missed);
    foreach (stalled[b])
      expect_miss(stalled[b]);

    c2_held_tracker();
    c2_neighbour_domain();
    for (int round = 0; round < 12; round++)
      c2_late_grants(round % 2, round / 2 < 5 ? 6 * (round / 2) : 0, round / 2 == 5, round);
    for (int round = 0; round < 8; round++)
      c2_owner_rereads(round);
    for (int round = 0; round < 8; round++)
      c2_walker_entries(round);
    for (int round = 0; round < 64; round++)
      c2_other_walks(round);
  endtask

  function automatic void modified_reads_used(string sub_case);
    if (source.modified_reads_allowed != 0)
      fail("bench", $sformatf("%s sent %0d fewer reads of modified lines than it allows", sub_case, source.modified_reads_allowed));
    source.modified_reads_allowed = 0;
  endfunction

  function automatic void expect_miss(line_t line);
    if (!grant_log.exists(line) || grant_op_log[line] != RSP_GRANT_EXCLUSIVE || grant_poisoned_log[line])
      fail("poison cause", $sformatf("the read of line %s after the reset got %s%s, expected grant exclusive", line_text(line),
                                     grant_log.exists(line) ? response_name(grant_op_log[line]) : "no grant",
                                     grant_log.exists(line) && grant_poisoned_log[line] ? " poisoned" : ""));
  endfunction

  // Every tracker entry waits for a live owner when domain 7 is reset, and
  // every requester is dead. The entries of bank 5 are in low sets, so that
  // its walker reaches them while the other walkers still run. Entry 0 is
  // taken last, by port 1, while the others are open.
  task automatic c2_held_tracker();
    line_t lines[32];
    line_t quick = make_line(0, 100, 830);
    line_t last = make_line(2, 241, 40 << 14 | 830);
    int records_before;

    for (int n = 0; n < 32; n++) begin
      int bank = n % 8;
      int set = bank == 5 ? 4 + 16 * (n / 8) : 129 + 32 * (n / 8) + 4 * bank;
      lines[n] = make_line(bank, set, (n + 1) << 14 | 830);
    end
    lines[31] = last;
    for (int n = 0; n < 32; n++)
      void'(issue(OP_READ_UNIQUE, n % 16, lines[n]));
    read_and_wait(OP_READ_UNIQUE, 4, quick);
    wait_all(3000);

    // a short snoop on entry 0, long ones on the rest
    source.ack_delay_low = 80;
    source.ack_delay_high = 80;
    void'(issue(OP_READ_SHARED, 2, quick, 0));
    wait_snoop(quick, 4, 200);
    source.ack_delay_low = 900;
    source.ack_delay_high = 900;
    for (int n = 0; n < 31; n++)
      void'(issue(OP_READ_UNIQUE, 28 + n % 4, lines[n]));
    for (int n = 0; n < 31; n++)
      wait_snoop(lines[n], n % 16, 300);
    wait_line(2, quick, 400);
    void'(issue(OP_READ_UNIQUE, 29, last, 1));
    wait_snoop(last, 15, 300);
    cycles(8);

    forget_logs();
    poison_log.delete();
    records_before = model.records;
    request_reset(7);
    wait_reset_done(8000);
    wait_all(3000);
    foreach (lines[n])
      if (poison_log.exists(lines[n]))
        fail("poison cause", $sformatf("line %s was poisoned, though its requester of domain 7 waited for a live owner and was never granted it",
                                       line_text(lines[n])));
    $display("c2: %0d tracker entries of dead requesters held through one reset, %0d poison records",
             $size(lines), model.records - records_before);

    // each line is invalid, and every entry serves live reads again
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    for (int n = 0; n < 32; n++)
      void'(issue(OP_READ_SHARED, 16 + n % 8, lines[n]));
    wait_all(3000);
    foreach (lines[n])
      expect_miss(lines[n]);
  endtask

  // a mask in which agent 24 differs from its neighbours of domain 7
  task automatic c2_neighbour_domain();
    line_t lines[6];
    int owners[6] = '{24, 25, 27, 28, 29, 23};
    foreach (lines[k]) begin
      lines[k] = make_line(4 + k % 2, 70 + k, 840);
      read_and_wait(OP_READ_UNIQUE, owners[k], lines[k]);
    end
    poison_log.delete();
    request_reset(6);
    wait_reset_done(6000);
    foreach (lines[k]) begin
      bit dead = owners[k] >= 24 && owners[k] < 28;
      if (poison_log.exists(lines[k]) != dead)
        fail(dead ? "poison lost" : "poison cause",
             $sformatf("line %s held modified by agent %0d %s a poison record in the reset of domain 6", line_text(lines[k]),
                       owners[k], dead ? "got no" : "got"));
    end
  endtask

  // Grants of dead requesters that one response port takes only after the
  // mask. The other port is held full with two live grants, so every late
  // grant leaves on the port under test. Live misses granted ahead of the
  // reset take the entries below the six dead reads, which lie in two banks
  // so that retries are not held long behind them. Over six rounds of each
  // port every entry takes a late grant. Each late grant waits in the port
  // register until a live read of its line has searched the tracker. The
  // entry is still open then, so the live read must be retried.
  task automatic c2_late_grants(int port, int first, bit from_top, int round);
    int dead_base = from_top ? 29 : 28;
    int filler_base = from_top ? 9 : 8;
    int live_base = from_top ? 0 : 1;
    int base = 104 + 6 * round;
    line_t lines[6];
    txn probes[6];
    longint taken[6];
    int late = 0;
    logic [72:0] shown = '0;
    longint shown_edge = 0;
    bit released = 0;
    foreach (probes[k]) begin
      probes[k] = null;
      taken[k] = 0;
    end
    forget_logs();
    poison_log.delete();

    // two live grants in each port register pair, then the port under test emptied
    rsp_stall = 2'b11;
    for (int k = 0; k < 4; k++)
      void'(issue(OP_READ_SHARED, live_base + 2 * k, make_line(k, base + 4, 850)));
    cycles(30);
    rsp_stall[port] = 1'b0;
    cycles(10);
    rsp_stall[port] = 1'b1;

    // live misses below, then misses of domain 7 in banks 6 and 7, looked up before the reset
    for (int k = 0; k < first; k++)
      void'(issue(OP_READ_SHARED, filler_base + 2 * (k % 4), make_line(k % 6, base + k / 6, 850)));
    for (int k = 0; k < 6; k++) begin
      lines[k] = make_line(6 + k % 2, base + k / 2, 850);
      void'(issue(OP_READ_UNIQUE, dead_base + 2 * (k % 2), lines[k]));
    end
    cycles(40 + 2 * first);
    request_reset(7);
    cycles(40);

    // one flit at a time; a late grant waits for the live read of its line
    for (int n = 0; n < 2000 && late < 6; n++) begin
      logic [72:0] now_shown = {rsp_valid[port] === 1'b1, port == 0 ? rsp0_flit : rsp1_flit};
      response_t response = decode_response(now_shown[71:0]);
      int found = -1;
      bit hold;
      if (now_shown[72] && response.op >= RSP_GRANT_SHARED && response.op <= RSP_GRANT_MODIFIED && source.dead[response.agent])
        foreach (lines[k])
          if (lines[k][24:0] == response.line_low)
            found = k;
      if (now_shown !== shown) begin
        shown = now_shown;
        shown_edge = cycle;
        released = 0;
      end
      if (found >= 0 && cycle - shown_edge == 10)
        probes[found] = issue(OP_READ_SHARED, 16 + found, lines[found]);
      hold = found >= 0 && cycle - shown_edge < 80;
      if (hold && probes[found] != null)
        hold = probes[found].accept < 0 || cycle - probes[found].accept < 6;
      rsp_stall[port] = released || !shown[72] || hold;
      released = released || !rsp_stall[port];
      @(posedge clk);
      foreach (lines[k])
        if (taken[k] == 0 && grant_log.exists(lines[k])) begin
          taken[k] = grant_log[lines[k]];
          late++;
        end
    end
    rsp_stall = 2'b00;
    wait_reset_done(6000);
    wait_all(3000);

    if (late != 6)
      fail("bench", $sformatf("c2 late grants, port %0d: %0d of the 6 reads of domain 7 were granted after the mask", port, late));
    foreach (lines[k]) begin
      if (poison_log.exists(lines[k]))
        fail("poison cause", $sformatf("line %s was poisoned, though response port %0d took its grant to domain 7 only after the mask",
                                       line_text(lines[k]), port));
      if (probes[k] == null)
        fail("bench", $sformatf("c2 late grants, port %0d: the grant of line %s did not wait in the port register", port,
                                line_text(lines[k])));
      else if (probes[k].accept < 0 || taken[k] == 0 || probes[k].accept >= taken[k])
        fail("bench", $sformatf("c2 late grants, port %0d: no live read of line %s came while its grant to domain 7 waited", port,
                                line_text(lines[k])));
      else if (!probes[k].retry_seen)
        fail("dead requester", $sformatf("the live read of line %s accepted at %0d was not retried, though response port %0d took the grant of domain 7 for it only at %0d",
                                         line_text(lines[k]), probes[k].accept, port, taken[k]));
      expect_miss(lines[k]);
    end
  endtask

  // The dead owner reads its modified lines again while both response ports
  // are held, and the grants leave after the mask. Each line keeps its
  // poison record. Entry e holds a line of bank (e + round) mod 8, so that
  // over eight rounds each of the first 24 entries meets every bank.
  task automatic c2_owner_rereads(int round);
    line_t lines[24];
    for (int e = 0; e < 24; e++) begin
      lines[e] = make_line((e + round) % 8, 180 + 3 * round + e / 8, 860);
      void'(issue(OP_READ_UNIQUE, 28 + 2 * (e % 2), lines[e]));
    end
    wait_all(3000);
    poison_log.delete();
    rsp_stall = 2'b11;
    // the re-reads break the agent rule on purpose, as in the owner's re-read above
    source.modified_reads_allowed = 24;
    foreach (lines[e])
      void'(issue(OP_READ_SHARED, 28 + 2 * (e % 2), lines[e]));
    cycles(60);
    modified_reads_used("the owner's re-reads of every entry");
    request_reset(7);
    cycles(40);
    rsp_stall = 2'b00;
    wait_reset_done(6000);
    foreach (lines[e])
      if (!poison_log.exists(lines[e]))
        fail("poison lost", $sformatf("agent %0d held line %s modified and read it again before the reset, and no poison record came",
                                      28 + 2 * (e % 2), line_text(lines[e])));
  endtask

  // Every entry holds a requester of domain 7 that waits for a live owner
  // while the walkers pass the low sets where the lines lie. Entry e holds a
  // line of bank (e + round) mod 8, so that over eight rounds every entry
  // meets the walker of every bank.
  task automatic c2_walker_entries(int round);
    line_t lines[32];
    for (int e = 0; e < 32; e++) begin
      lines[e] = make_line((e + round) % 8, 1 + e / 8, (round + 1) << 14 | 870);
      void'(issue(OP_READ_UNIQUE, e % 16, lines[e]));
    end
    wait_all(3000);
    source.ack_delay_low = 200;
    source.ack_delay_high = 200;
    foreach (lines[e])
      void'(issue(OP_READ_UNIQUE, 28 + 2 * (e % 2), lines[e]));
    foreach (lines[e])
      wait_snoop(lines[e], e % 16, 300);
    poison_log.delete();
    request_reset(7);
    wait_reset_done(6000);
    wait_all(3000);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    foreach (lines[e])
      if (poison_log.exists(lines[e]))
        fail("poison cause", $sformatf("line %s was poisoned, though its requester of domain 7 waited for a live owner and was never granted it",
                                       line_text(lines[e])));
  endtask

  // A live read unique of a line in set 2 of one bank waits for a slow
  // acknowledge while domain 7 is reset. A walker waits only before an open
  // set of its own bank, so the records of the other banks leave before
  // that acknowledge, and the record of the waiting bank after it. From 0 to
  // 31 other reads of that bank, in higher sets, are open before it, so that
  // the read takes each tracker entry in turn, and each entry is seen from
  // two banks.
  task automatic c2_other_walks(int round);
    int held_bank = round < 32 ? round % 8 : (round + 4) % 8;
    int others = round % 32;
    int owner = 4;
    int reader = 5;
    line_t held = make_line(held_bank, 2, 1000 + round);
    line_t open_lines[$];
    line_t dead_lines[8];
    bit [41:0] ack_key = {5'(owner), held};

    void'(issue(OP_READ_UNIQUE, owner, held));
    for (int n = 0; n < others; n++) begin
      open_lines.push_back(make_line(held_bank, 100 + n, 1000 + round));
      void'(issue(OP_READ_UNIQUE, 8 + n % 8, open_lines[n]));
    end
    foreach (dead_lines[b]) begin
      dead_lines[b] = make_line(b, 200, 1000 + round);
      void'(issue(OP_READ_UNIQUE, 28 + b % 4, dead_lines[b]));
    end
    wait_all(3000);

    source.ack_delay_low = 1000;
    source.ack_delay_high = 1000;
    foreach (open_lines[n])
      void'(issue(OP_READ_UNIQUE, 16 + n % 8, open_lines[n], 0));
    void'(issue(OP_READ_UNIQUE, reader, held, 0));
    wait_snoop(held, owner, 300);
    poison_log.delete();
    request_reset(7);
    wait_reset_done(8000);
    wait_all(3000);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;

    if (!ack_log.exists(ack_key)) begin
      fail("bench", $sformatf("agent %0d never acknowledged the snoop for line %s", owner, line_text(held)));
      return;
    end
    if (done_edge <= ack_log[ack_key])
      fail("walk", $sformatf("done report at %0d, before the acknowledge at %0d that closed set 2 of bank %0d",
                             done_edge, ack_log[ack_key], held_bank));
    foreach (dead_lines[b])
      if (!poison_log.exists(dead_lines[b]))
        fail("poison lost", $sformatf("line %s of domain 7 got no poison record", line_text(dead_lines[b])));
      else if (b != held_bank && poison_log[dead_lines[b]] >= ack_log[ack_key])
        fail("walk", $sformatf("the record for line %s left at %0d, after the acknowledge at %0d, so the walker of bank %0d waited for the open set of bank %0d (%0d other reads open)",
                               line_text(dead_lines[b]), poison_log[dead_lines[b]], ack_log[ack_key], b, held_bank, others));
      else if (b == held_bank && poison_log[dead_lines[b]] <= ack_log[ack_key])
        fail("walk", $sformatf("the record for line %s left at %0d, before the acknowledge at %0d, so the walker of bank %0d passed its open set 2",
                               line_text(dead_lines[b]), poison_log[dead_lines[b]], ack_log[ack_key], b));
  endtask

  // The owner evicts its line while a downgrade holds the set open, and
  // reads the line again at once. The evict is executed, and the read is
  // retried until the set closes. Its retry is sent again only after another
  // agent's read unique of the line, which must find the owner gone.
  task automatic run_c3_evict_retry();
    int owner = 1;
    int writer = 2;
    int reader = 3;
    int later = 4;
    line_t line = make_line(3, 90, 900);
    line_t other = make_line(3, 90, 901);
    txn opener;
    txn evict;
    txn read;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    read_and_wait(OP_READ_SHARED, owner, line);
    read_and_wait(OP_READ_UNIQUE, writer, other);

    // the set is held open by a downgrade answered after 60 cycles
    source.ack_delay_low = 60;
    source.ack_delay_high = 60;
    source.retry_delay_low = 300;
    source.retry_delay_high = 300;
    opener = issue(OP_READ_SHARED, reader, other);
    wait_snoop(other, writer, 200);
    evict = issue(OP_EVICT, owner, line);
    read = issue(OP_READ_SHARED, owner, line);
    for (int n = 0; n < 200 && !opener.grant_seen; n++)
      @(posedge clk);
    if (!opener.grant_seen || evict.accept < 0 || read.accept < evict.accept || read.accept >= opener.grant_edge)
      finish_with("bench", $sformatf("the sequence was not arranged: evict accepted at %0d, read at %0d, set closed at %0d",
                                     evict.accept, read.accept, opener.grant_seen ? opener.grant_edge : -1));
    if (!read.retry_seen || read.retry_edge >= opener.grant_edge || read.grant_seen)
      fail("open set", $sformatf("the owner's read of line %s, accepted at %0d while its set was open until %0d, got %s",
                                 line_text(line), read.accept, opener.grant_edge, answer_text(read)));
    cycles(8);

    // the evict was executed: no snoop to the owner
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    snoop_log.delete(line);
    read_and_wait(OP_READ_UNIQUE, later, line);
    if (snoop_log.exists(line) && snoop_log[line][owner])
      fail("evict on open set", $sformatf("agent %0d evicted line %s at %0d, and agent %0d's read unique of it snooped agent %0d",
                                          owner, line_text(line), evict.accept, later, owner));
    if (!source.agents[owner].pending.exists(line) || source.agents[owner].pending[line] != read)
      fail("bench", $sformatf("the owner's read of line %s went out again before agent %0d's read unique", line_text(line), later));

    // the owner's read is granted after the set closed, and a writer finds it listed
    for (int n = 0; n < 1000 && source.agents[owner].pending.exists(line); n++)
      @(posedge clk);
    if (source.agents[owner].pending.exists(line) || !grant_log.exists(line) || grant_log[line] <= opener.grant_edge)
      fail("open set", $sformatf("the owner's read of line %s was not granted after the set closed", line_text(line)));
    $display("c3: evict accepted at %0d on the open set, read accepted at %0d, retried at %0d and granted at %0d, set closed at %0d",
             evict.accept, read.accept, read.retry_edge, grant_log[line], opener.grant_edge);
    source.retry_delay_low = 2;
    source.retry_delay_high = 8;
    snoop_log.delete(line);
    read_and_wait(OP_READ_UNIQUE, later, line);
    if (!snoop_log.exists(line) || !snoop_log[line][owner])
      fail("evict on open set", $sformatf("agent %0d holds line %s again, and agent %0d read it unique without a snoop to it",
                                          owner, line_text(line), later));
  endtask

  // Both request ports feed bank 5 with reads and evicts to ever
  // different sets while domain 7 is reset. Port 0 keeps to the even sets
  // and port 1 to the odd ones, because a flit that waits at one port may
  // reach the bank after later flits of the other. The eight banks are then
  // loaded in turn as in r7_port_share, because a release leaves that run
  // out and no other run of the sign-off's bench loads every bank from both
  // ports.
  task automatic run_c4_hot_bank();
    longint accept_edge;
    longint span;
    run_limit = 45000;
    power_on();
    set_agents(8, 4);
    for (int n = 0; n < 64; n++)
      void'(issue(OP_READ_UNIQUE, 28 + n % 4, make_line(5, 4 * n, 1100)));
    wait_all(4000);

    for (int a = 0; a < 24; a++) begin
      source.agents[a].lines.delete();
      for (int n = 0; n < 1024; n++)
        source.agents[a].lines.push_back(make_line(5, 2 * ((n * 37 + a * 11) % 128) + port_of(a), 1200 + 32 * (n / 128) + a));
    end
    source.active = 32'h00ffffff;
    source.unique_per_thousand = 300;
    source.upgrade_per_thousand = 0;
    source.repeat_per_thousand = 0;
    source.evict_per_thousand = 300;
    source.ack_delay_low = 1;
    source.ack_delay_high = 8;
    feed = 1;
    cycles(500);

    request_reset(7);
    accept_edge = reset_accept_edge;
    measure_ports = 1;
    while (reset_busy && !done_presented && cycle - accept_edge <= HOT_WALK_LIMIT)
      @(posedge clk);
    measure_ports = 0;
    span = cycle - accept_edge;
    feed = 0;
    $display("c4: both ports presented a flit in %0d%% of %0d cycles, port 0 carried %0d flits and port 1 %0d",
             both_presented * 100 / span, span, port_carried[0], port_carried[1]);
    if (!done_presented)
      fail("walk time", $sformatf("no done report within %0d cycles of the accept, with both request ports feeding bank 5",
                                  HOT_WALK_LIMIT));
    else
      print_figure("hot_walk_cycles", walk_cycles);
    if (both_presented * 100 < span * 95)
      fail("bench", $sformatf("both request ports presented a flit in only %0d of %0d cycles", both_presented, span));
    wait_reset_done(8000);

    // every bank from both ports
    quiesce(8000);
    model.final_check(cycle);
    check_counters();
    port_share_sweep();
  endtask

  // Both request ports offer reads and evicts to one bank in every cycle,
  // with no domain reset. Port 0 keeps to the even sets and port 1 to the
  // odd ones, so that the ports meet at the bank queue and nowhere else.
  // Every bank has a queue priority of its own, so the banks are loaded in
  // turn, each from a fresh power-up once the last one's traffic has
  // drained and the model and counters have been checked.
  task automatic run_r7_port_share();
    run_limit = 25000;
    port_share_sweep();
  endtask

  // the eight banks in turn, and the range over them
  task automatic port_share_sweep();
    longint share_low = 1000;
    longint share_high = 0;
    longint wait_worst = -1;
    int wait_worst_bank = 0;
    int wait_worst_port = 0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank > 0) begin
        quiesce(2000);
        model.final_check(cycle);
        check_counters();
      end
      r7_bank(bank);
      for (int p = 0; p < 2; p++) begin
        longint part = per_mille(hot_carried[p], hot_carried[0] + hot_carried[1]);
        if (part < share_low)
          share_low = part;
        if (part > share_high)
          share_high = part;
        if (longest_wait[p] > wait_worst) begin
          wait_worst = longest_wait[p];
          wait_worst_bank = bank;
          wait_worst_port = p;
        end
      end
    end
    $display("r7: 8 banks, port shares %0d.%0d%% to %0d.%0d%%, longest wait %0d cycles (bank %0d, port %0d), bound %0d",
             share_low / 10, share_low % 10, share_high / 10, share_high % 10,
             wait_worst, wait_worst_bank, wait_worst_port, PORT_WAIT_LIMIT);
  endtask

  // one phase: power-up, warm-up and the measured window on one bank
  task automatic r7_bank(int bank);
    longint start_edge;
    longint span;
    longint hot_total;
    power_on();
    set_agents(8, 4);
    for (int a = 0; a < AGENTS; a++) begin
      source.agents[a].lines.delete();
      for (int n = 0; n < 512; n++)
        source.agents[a].lines.push_back(make_line(bank, 2 * ((n * 37 + a * 11) % 128) + port_of(a), 1700 + 32 * (n / 128) + a));
    end
    source.active = 32'hffffffff;
    source.unique_per_thousand = 300;
    source.upgrade_per_thousand = 0;
    source.repeat_per_thousand = 0;
    source.evict_per_thousand = 300;
    source.ack_delay_low = 1;
    source.ack_delay_high = 16;
    feed = 1;
    cycles(R7_WARM_UP);

    // measured load
    hot_bank = bank;
    both_presented = 0;
    for (int p = 0; p < 2; p++) begin
      port_carried[p] = 0;
      hot_carried[p] = 0;
      longest_wait[p] = 0;
      longest_wait_edge[p] = -1;
      wait_total[p] = 0;
    end
    measure_ports = 1;
    start_edge = cycle;
    cycles(R7_WINDOW);
    measure_ports = 0;
    span = cycle - start_edge;
    feed = 0;

    // a flit still waiting counts with the wait so far
    for (int p = 0; p < 2; p++)
      if (presented_edge[p] >= 0 && cycle - presented_edge[p] > longest_wait[p]) begin
        longest_wait[p] = cycle - presented_edge[p];
        longest_wait_edge[p] = cycle;
      end

    hot_total = hot_carried[0] + hot_carried[1];
    $display("r7: bank %0d, %0d cycles, both ports presented in %0d, port 0 %0d flits (%0d.%0d%%) waiting up to %0d (at %0d) and %0d.%0d on average, port 1 %0d flits (%0d.%0d%%) waiting up to %0d (at %0d) and %0d.%0d on average",
             bank, span, both_presented,
             hot_carried[0], per_mille(hot_carried[0], hot_total) / 10, per_mille(hot_carried[0], hot_total) % 10,
             longest_wait[0], longest_wait_edge[0], mean_tenths(0) / 10, mean_tenths(0) % 10,
             hot_carried[1], per_mille(hot_carried[1], hot_total) / 10, per_mille(hot_carried[1], hot_total) % 10,
             longest_wait[1], longest_wait_edge[1], mean_tenths(1) / 10, mean_tenths(1) % 10);

    // the bound holds only with a flit on both ports in every cycle
    if (both_presented != span)
      fail("bench", $sformatf("bank %0d: both request ports presented a flit in only %0d of %0d cycles", bank, both_presented, span));
    if (hot_total * 4 < span)
      fail("bench", $sformatf("bank %0d: only %0d read and evict flits reached the bank in %0d cycles", bank, hot_total, span));
    for (int p = 0; p < 2; p++) begin
      if (hot_carried[p] * 100 < hot_total * 45 || hot_carried[p] * 100 > hot_total * 55)
        fail("port share", $sformatf("bank %0d: port %0d carried %0d of the %0d read and evict flits, outside 45%% to 55%%",
                                     bank, p, hot_carried[p], hot_total));
      if (longest_wait[p] > PORT_WAIT_LIMIT)
        fail("port wait", $sformatf("bank %0d: a flit waited %0d cycles at port %0d before its accept at %0d, the bound is %0d",
                                    bank, longest_wait[p], p, longest_wait_edge[p], PORT_WAIT_LIMIT));
    end
  endtask

  function automatic longint mean_tenths(int p);
    return port_carried[p] == 0 ? 0 : wait_total[p] * 10 / port_carried[p];
  endfunction

  function automatic longint per_mille(longint part, longint whole);
    return whole == 0 ? 0 : (part * 1000 + whole / 2) / whole;
  endfunction

  // A read collision hands the same-set priority of bank 2 to port 1
  // while port 0 keeps the tracker priority. Then in every round both ports
  // read bank 2 set 7 at one edge with one tracker entry free, and a retried
  // read is sent again together with the other port's read.
  task automatic run_r8_tracker_collide();
    int owner = 24;
    int reader = 25;
    int next_agent[2] = '{0, 0};
    int new_lines = 0;
    int agent_of[2];
    line_t line_of[2];
    txn reads[2];
    txn held[$];
    txn first[2];
    longint start_edge;
    longint last_answer;
    int open_held;
    int granted_rounds = 0;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 2;
    source.ack_delay_high = 6;

    // one line in each way of bank 2 set 7, one agent on each port
    read_and_wait(OP_READ_SHARED, 2, make_line(2, 7, 2100));
    read_and_wait(OP_READ_SHARED, 3, make_line(2, 7, 2101));

    // The two agents read their own lines again at one edge, so that no
    // victim is snooped, and port 0 wins after the reset. This comes before
    // the entries are held, because a contest for the last entry would move
    // the tracker priority along on an ingress that lets the losing read
    // contend, and the rounds would then pass on it.
    first[0] = issue(OP_READ_SHARED, 2, make_line(2, 7, 2100));
    first[1] = issue(OP_READ_SHARED, 3, make_line(2, 7, 2101));
    for (int n = 0; n < 100 && !(answered(first[0]) && answered(first[1])); n++)
      @(posedge clk);
    if (first[0].accept < 0 || first[0].accept != first[1].accept)
      fail("bench", $sformatf("the reads of bank 2 set 7 were accepted at %0d and %0d, not at one edge",
                              first[0].accept, first[1].accept));
    if (!first[0].grant_seen || !first[1].retry_seen)
      fail("same-set priority", $sformatf("in the first collision after the reset the read of port 0 was %s and that of port 1 %s",
                                          answer_text(first[0]), answer_text(first[1])));
    $display("r8: reads of bank 2 set 7 accepted at %0d, port 0 %s, port 1 %s", first[0].accept,
             answer_text(first[0]), answer_text(first[1]));
    wait_line(3, make_line(2, 7, 2101), 200);

    // 31 entries held by downgrades that the owner leaves unanswered
    for (int n = 0; n < R8_HELD; n++)
      void'(issue(OP_READ_UNIQUE, owner, make_line(n % 8, 64 + n / 8, 2000)));
    wait_all(2000);
    source.ack_delay_low = 1000000;
    source.ack_delay_high = 1000000;
    for (int n = 0; n < R8_HELD; n++)
      held.push_back(issue(OP_READ_SHARED, reader, make_line(n % 8, 64 + n / 8, 2000)));
    for (int n = 0; n < R8_HELD; n++)
      wait_snoop(held[n].line, owner, 500);
    source.ack_delay_low = 2;
    source.ack_delay_high = 6;
    cycles(3 * R8_GAP);

    // reads are sent again only when the round starts
    source.retry_delay_low = 1000000;
    source.retry_delay_high = 1000000;
    for (int round = 1; round <= R8_ROUNDS; round++) begin
      open_held = 0;
      foreach (held[n])
        open_held += !held[n].grant_seen && !held[n].retry_seen;
      if (open_held != R8_HELD || slot_full != 0 || directed_queue.size() != 0)
        fail("bench", $sformatf("round %0d: %0d of the %0d held reads are open, port slots %b, %0d directed flits waiting",
                                round, open_held, R8_HELD, slot_full, directed_queue.size()));

      // a retried read goes out again, a granted one is followed by a new read
      for (int p = 0; p < 2; p++)
        if (reads[p] == null || reads[p].grant_seen) begin
          agent_of[p] = 4 + 2 * (next_agent[p]++ % 8) + p;
          line_of[p] = make_line(2, 7, 2200 + new_lines++);
          reads[p] = issue(OP_READ_SHARED, agent_of[p], line_of[p]);
        end else
          foreach (source.retries[k])
            if (source.retries[k].agent == agent_of[p] && source.retries[k].line == line_of[p])
              source.retries[k].due = cycle;
      for (int n = 0; n < 20; n++) begin
        @(posedge clk);
        reads[0] = sent_read(agent_of[0], line_of[0]);
        reads[1] = sent_read(agent_of[1], line_of[1]);
        if (reads[0] != null && reads[1] != null && reads[0].accept >= 0 && reads[1].accept >= 0)
          break;
      end
      if (reads[0] == null || reads[1] == null)
        finish_with("bench", $sformatf("round %0d: a read was not sent", round));
      start_edge = reads[0].accept;
      if (reads[0].accept < 0 || reads[0].accept != reads[1].accept)
        fail("bench", $sformatf("round %0d: the reads were accepted at %0d and %0d, not at one edge",
                                round, reads[0].accept, reads[1].accept));

      // both answers, then a fixed gap
      for (int n = 0; n < 400 && !(answered(reads[0]) && answered(reads[1])); n++)
        @(posedge clk);
      last_answer = -1;
      for (int p = 0; p < 2; p++)
        if (!answered(reads[p]))
          fail("bench", $sformatf("round %0d: the read of port %0d had no answer 400 cycles after its accept", round, p));
        else if (answer_edge(reads[p]) > last_answer)
          last_answer = answer_edge(reads[p]);
      $display("r8: round %0d, reads accepted at %0d with %0d entry free, port 0 agent %0d line %s %s, port 1 agent %0d line %s %s",
               round, start_edge, TRACKER_ENTRIES - open_held,
               agent_of[0], line_text(line_of[0]), answer_text(reads[0]),
               agent_of[1], line_text(line_of[1]), answer_text(reads[1]));
      if (reads[0].retry_seen && reads[1].retry_seen)
        fail("tracker livelock", $sformatf("round %0d: both reads of bank 2 set 7 accepted at %0d were retried with one tracker entry free",
                                           round, start_edge));
      else
        granted_rounds++;
      while (cycle < last_answer + R8_GAP)
        @(posedge clk);
    end
    $display("r8: %0d of %0d rounds granted a read", granted_rounds, R8_ROUNDS);

    // the owner answers, then the retried reads go out once more
    foreach (source.acks[k])
      if (source.acks[k].agent == owner)
        source.acks[k].due = cycle;
    foreach (held[n])
      while (!held[n].grant_seen && !held[n].retry_seen && cycle < last_answer + 2000)
        @(posedge clk);
    source.retry_delay_low = 2;
    source.retry_delay_high = 8;
    foreach (source.retries[k])
      source.retries[k].due = cycle;
  endtask

  function automatic txn sent_read(int agent_id, line_t line);
    return source.agents[agent_id].pending.exists(line) ? source.agents[agent_id].pending[line] : null;
  endfunction

  function automatic bit answered(txn request);
    return request.grant_seen || request.retry_seen;
  endfunction

  function automatic longint answer_edge(txn request);
    return request.grant_seen ? request.grant_edge : request.retry_edge;
  endfunction

  function automatic string answer_text(txn request);
    if (request.grant_seen)
      return $sformatf("granted at %0d", request.grant_edge);
    if (request.retry_seen)
      return $sformatf("retried at %0d", request.retry_edge);
    return "unanswered";
  endfunction

  // heavy snoop traffic with agents that take a snoop only while their
  // acknowledge buffer has room
  task automatic run_c5_ack_buffer();
    run_limit = 30000;
    stall_limit = 2000;
    power_on();
    ack_buffer = break_c5 ? 1 : ACK_BUFFER;
    set_agents(256, 8);

    // one agent is snooped by every tracker entry at once
    for (int n = 0; n < 128; n++)
      void'(issue(OP_READ_SHARED, 0, make_line(n % 8, 210 + n / 8, 1350)));
    wait_all(4000);
    source.ack_delay_low = 300;
    source.ack_delay_high = 300;
    for (int n = 0; n < 128; n++)
      void'(issue(OP_READ_UNIQUE, 1 + n % 15, make_line(n % 8, 210 + n / 8, 1350)));
    wait_all(8000);
    $display("c5: %0d unanswered snoops at one agent while every entry waited for it", most_acks_owed);
    if (!break_c5 && most_acks_owed != ACK_BUFFER)
      fail("bench", $sformatf("at most %0d snoops were unanswered at one agent, the run meant to reach %0d", most_acks_owed, ACK_BUFFER));

    // random traffic over a few shared lines
    set_agents(16, 4);
    source.pool.delete();
    for (int t = 0; t < 2; t++)
      for (int set = 0; set < 4; set++)
        for (int bank = 0; bank < 8; bank++)
          source.pool.push_back(make_line(bank, 200 + set, 1300 + t));
    source.active = 32'hffffffff;
    source.unique_per_thousand = 500;
    source.upgrade_per_thousand = 100;
    source.repeat_per_thousand = 0;
    source.evict_per_thousand = 20;
    source.ack_delay_low = 8;
    source.ack_delay_high = 32;
    feed = 1;
    cycles(4000);
    $display("c5: buffers of %0d acknowledges, %0d snoops refused, %0d acknowledges sent, at most %0d unanswered at one agent",
             ack_buffer, refused_snoops, source.acks_sent, most_acks_owed);
  endtask

  // an exclusive copy is clean: the writer upgrades first and is poisoned,
  // the agent that never writes is not
  task automatic run_c6_exclusive_clean();
    int writer = 24;
    int keeper = 25;
    line_t written = make_line(4, 100, 1400);
    line_t clean = make_line(5, 101, 1400);
    line_t unwritten = make_line(6, 102, 1400);
    txn upgrade;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    read_and_wait(OP_READ_SHARED, writer, written);
    read_and_wait(OP_READ_SHARED, keeper, clean);
    read_and_wait(OP_READ_SHARED, writer, unwritten);
    for (int k = 0; k < 3; k++) begin
      line_t line = k == 0 ? written : k == 1 ? clean : unwritten;
      if (!grant_log.exists(line) || grant_op_log[line] != RSP_GRANT_EXCLUSIVE)
        fail("bench", $sformatf("the first read of line %s was not granted exclusive", line_text(line)));
    end

    if (break_c6)
      void'(source.write(writer, written));
    else begin
      upgrade = issue(OP_READ_UNIQUE, writer, written);
      wait_line(writer, written);
      if (!upgrade.grant_seen || upgrade.grant_op != RSP_GRANT_MODIFIED || upgrade.grant_edge - upgrade.accept > LATENCY_LIMIT
          || snoop_log.exists(written))
        fail("exclusive upgrade", $sformatf("read unique of the exclusive line %s got %s %0d cycles after its accept%s",
                                            line_text(written), upgrade.grant_seen ? response_name(upgrade.grant_op) : "no grant",
                                            upgrade.grant_edge - upgrade.accept, snoop_log.exists(written) ? ", after a snoop" : ""));
      if (!source.write(writer, written))
        fail("bench", $sformatf("agent %0d may not write line %s after its upgrade", writer, line_text(written)));
    end

    request_reset(6);
    wait_reset_done(6000);
    if (!poison_log.exists(written))
      fail("poison lost", $sformatf("agent %0d wrote line %s, and its reset sent no poison record for it", writer, line_text(written)));
    if (poison_log.exists(clean) || poison_log.exists(unwritten))
      fail("poison cause", "a line that its exclusive owner never wrote was poisoned");
  endtask

  // One sub-case of the drain against a snoop held at the response side.
  // Live agent B reads line X, which dead agent D holds modified, while
  // both response ports are held, and domain 7 is named while the snoop
  // for D waits. Fillers are misses granted ahead of the snoop, so that
  // they take the port registers and the snoop waits in its bank.
  task automatic m2_case(int number, int op, int dead, int reader, line_t line, line_t fillers[$], int hold,
                         int poison_hold, bit [1:0] first_release);
    txn request;
    int found = 0;
    longint record_edge = -1;
    longint release_edge;

    read_and_wait(OP_READ_UNIQUE, dead, line);
    if (source.agents[dead].state_of[line] != STATE_MODIFIED)
      fail("bench", $sformatf("m2 case %0d: agent %0d does not hold line %s modified", number, dead, line_text(line)));
    forget_logs();
    poison_log.delete();
    record_log.delete();
    record_edge_log.delete();

    // response ports held before the lookup of B
    rsp_stall = 2'b11;
    cycles(2);
    foreach (fillers[k])
      void'(issue(OP_READ_SHARED, 8 + k, fillers[k]));
    cycles(fillers.size() > 0 ? 16 : 1);
    request = issue(op, reader, line);
    while (request.accept < 0)
      @(posedge clk);
    cycles(12);
    if (request.grant_seen || request.retry_seen || snoop_log.exists(line))
      fail("bench", $sformatf("m2 case %0d: line %s was answered while the response ports were held", number, line_text(line)));

    // the reset is named while the snoop waits
    if (poison_hold > 0)
      psn_stall = 1;
    request_reset(7);
    cycles(hold);
    if (first_release != 2'b11) begin
      rsp_stall = ~first_release;
      cycles(150);
    end
    rsp_stall = 2'b00;
    release_edge = cycle;
    if (poison_hold > 0) begin
      cycles(poison_hold);
      psn_stall = 0;
    end
    wait_reset_done(8000);
    wait_all(3000);

    // exactly one record for the dead owner, and it leaves before done
    foreach (record_log[k])
      if (record_log[k].domain == 7 && record_log[k].agent == dead && record_log[k].line == line) begin
        found++;
        record_edge = record_edge_log[k];
      end
    if (found != 1 || record_log.size() != 1)
      fail("poison", $sformatf("m2 case %0d: %0d poison records for line %s and agent %0d, %0d records in the reset, expected exactly one",
                               number, found, line_text(line), dead, record_log.size()));
    if (found > 0 && !break_m2 && record_edge >= done_edge)
      fail("drain", $sformatf("m2 case %0d: done report at %0d, the poison record for line %s left at %0d",
                              number, done_edge, line_text(line), record_edge));
    if (found > 0 && break_m2 && record_edge <= done_edge)
      fail("drain", $sformatf("m2 case %0d: poison record for line %s left at %0d, expected after the done report at %0d",
                              number, line_text(line), record_edge, done_edge));

    // the grant of B is poisoned and follows the record
    if (!request.grant_seen || request.retry_seen)
      fail("poison order", $sformatf("m2 case %0d: the read of line %s by agent %0d got %s", number, line_text(line), reader,
                                     request.retry_seen ? "a retry" : "no grant"));
    else begin
      if (request.grant_op != (op == OP_READ_SHARED ? RSP_GRANT_SHARED : RSP_GRANT_MODIFIED))
        fail("poison order", $sformatf("m2 case %0d: the read of line %s got %s", number, line_text(line), response_name(request.grant_op)));
      if (!request.grant_poisoned)
        fail("poison order", $sformatf("m2 case %0d: the grant of line %s lacks the poisoned bit, its modified owner %0d is dead",
                                       number, line_text(line), dead));
      if (found > 0 && request.grant_edge <= record_edge)
        fail("poison order", $sformatf("m2 case %0d: line %s was granted at %0d, before its poison record left at %0d",
                                       number, line_text(line), request.grant_edge, record_edge));
    end
    $display("m2 case %0d: accept %0d, response ports released at %0d, record at %0d, done at %0d, grant at %0d",
             number, reset_accept_edge, release_edge, record_edge, done_edge, request.grant_edge);
  endtask

  // snoops to dead owners held at the response side through the walk
  task automatic run_m2_drain_snoop();
    line_t fillers[$];
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 2;
    source.ack_delay_high = 6;

    // snoop in a response port register
    fillers.delete();
    m2_case(1, OP_READ_SHARED, 28, 1, make_line(3, 120, 1600), fillers, 400, 0, 2'b11);
    m2_case(2, OP_READ_UNIQUE, 29, 0, make_line(4, 121, 1600), fillers, 600, 0, 2'b01);

    // snoop in the bank output buffer, behind grants that hold both ports
    fillers.push_back(make_line(1, 122, 1600));
    fillers.push_back(make_line(2, 122, 1600));
    m2_case(3, OP_READ_UNIQUE, 28, 3, make_line(5, 122, 1600), fillers, 500, 0, 2'b11);
    fillers.delete();
    fillers.push_back(make_line(6, 124, 1600));
    fillers.push_back(make_line(1, 124, 1600));
    m2_case(4, OP_READ_SHARED, 30, 2, make_line(6, 123, 1600), fillers, 300, 0, 2'b10);

    // the poison port also held past the release
    fillers.delete();
    fillers.push_back(make_line(0, 125, 1600));
    fillers.push_back(make_line(7, 125, 1600));
    m2_case(5, OP_READ_SHARED, 31, 5, make_line(7, 126, 1600), fillers, 450, 250, 2'b11);

    // A dead modified owner's snoop in each tracker entry: with 0 to 31
    // reads open before it on its port, the read takes every entry in turn,
    // whichever end of the free entries that port takes. The owner's ack
    // dirty, accepted 16 edges after the reset accept, keeps the line
    // unpoisoned; with no acknowledge, the line gets its one record and the
    // grant is poisoned.
    run_limit = 400000;
    for (int e = 0; e < 32; e++) begin
      d5_round(100 + 2 * e, OP_READ_UNIQUE, 0, 1, 16, e);
      d5_round(101 + 2 * e, OP_READ_SHARED, 1, 0, 0, e);
    end
  endtask

  // The domain reset is wanted from the falling edge that lies `offset`
  // cycles after the current one. Flits queued at the current falling edge
  // go out at the next rising edge and are accepted at the one after, so the
  // reset is accepted `offset` edges after the first of them.
  task automatic reset_after(int domain, int offset);
    repeat (offset)
      @(negedge clk);
    reset_wanted_domain = domain;
    reset_wanted = 1;
    for (int n = 0; n < 100 && reset_wanted; n++)
      @(posedge clk);
    if (reset_wanted)
      finish_with("domain reset", $sformatf("the reset of domain %0d was not accepted", domain));
  endtask

  function automatic void clear_records();
    poison_log.delete();
    record_log.delete();
    record_edge_log.delete();
  endfunction

  function automatic int count_records(line_t line);
    int count = 0;
    foreach (record_log[k])
      count += record_log[k].line == line;
    return count;
  endfunction

  // the done report of the reset came, and no record for the line left in it
  function automatic void expect_no_record(string name, line_t line, string why);
    if (done_edge <= reset_accept_edge)
      fail("domain reset", $sformatf("%s: no done report for the reset accepted at %0d", name, reset_accept_edge));
    foreach (record_log[k])
      if (record_log[k].line == line && record_edge_log[k] > reset_accept_edge)
        fail("poison cause", $sformatf("%s: poison record for line %s naming agent %0d, source %0d, left at %0d, %0d edges after the reset of domain %0d was accepted, though %s",
                                       name, line_text(line), record_log[k].agent, record_log[k].source, record_edge_log[k],
                                       record_edge_log[k] - reset_accept_edge, record_log[k].domain, why));
  endfunction

  // Agent 14 of domain 3 evicts its modified line, and the reset of domain 3
  // is accepted one, two and three edges after the evict. The evict is
  // looked up as a scrub, and the line must become invalid with no record.
  task automatic run_d1_evict_scrub();
    int owner = 14;
    int reader = 16;
    line_t line = 37'h00000fa628;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;

    for (int offset = 1; offset <= 3; offset++) begin
      txn evict;
      read_and_wait(OP_READ_UNIQUE, owner, line);
      if (!source.agents[owner].state_of.exists(line) || source.agents[owner].state_of[line] != STATE_MODIFIED)
        fail("bench", $sformatf("d1 scrub, offset %0d: agent %0d does not hold line %s modified", offset, owner, line_text(line)));
      forget_logs();
      clear_records();

      @(negedge clk);
      evict = issue(OP_EVICT, owner, line, 0);
      reset_after(3, offset);
      if (evict.accept < 0 || reset_accept_edge != evict.accept + offset)
        fail("bench", $sformatf("d1 scrub, offset %0d: evict accepted at %0d, reset at %0d", offset, evict.accept, reset_accept_edge));
      wait_reset_done(4000);
      expect_no_record("d1_evict_scrub", line, $sformatf("agent %0d wrote it back and its evict was accepted at %0d", owner, evict.accept));
      $display("d1 scrub: evict accepted at %0d, reset at %0d, done at %0d, %0d records for line %s",
               evict.accept, reset_accept_edge, done_edge, count_records(line), line_text(line));

      // the line is invalid, so a live read misses
      read_and_wait(OP_READ_SHARED, reader, line);
      expect_miss(line);
    end
  endtask

  // Agent 3 of domain 0 evicts its modified line while agent 25's read
  // unique of the other line of the set waits for agent 29. Both response
  // ports are held, so that a retry of the evict could reach agent 3 only
  // after the reset of domain 0, accepted at the edge after the evict, and
  // agent 3 would never send it again.
  task automatic run_d1_evict_retried();
    int owner = 3;
    int holder = 29;
    int reader = 25;
    line_t line = 37'h00007d0058;
    line_t other = 37'h00009c4058;
    bit [41:0] ack_key = {5'd29, other};
    txn evict;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    read_and_wait(OP_READ_UNIQUE, owner, line);
    read_and_wait(OP_READ_UNIQUE, holder, other);

    // the set is held open by agent 29's slow acknowledge
    source.ack_delay_low = 30;
    source.ack_delay_high = 30;
    void'(issue(OP_READ_UNIQUE, reader, other));
    wait_snoop(other, holder, 200);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    forget_logs();
    clear_records();

    rsp_stall = 2'b11;
    @(negedge clk);
    evict = issue(OP_EVICT, owner, line, 1);
    reset_after(0, 1);
    cycles(6);
    rsp_stall = 2'b00;
    wait_reset_done(4000);
    wait_all(2000);

    if (evict.accept < 0 || reset_accept_edge != evict.accept + 1)
      fail("bench", $sformatf("d1 retried: evict accepted at %0d, reset at %0d", evict.accept, reset_accept_edge));
    if (!ack_log.exists(ack_key) || ack_log[ack_key] <= reset_accept_edge)
      fail("bench", $sformatf("d1 retried: agent %0d acknowledged line %s %s, not after the reset accepted at %0d", holder,
                              line_text(other), ack_log.exists(ack_key) ? $sformatf("at %0d", ack_log[ack_key]) : "never",
                              reset_accept_edge));
    expect_no_record("d1_evict_retried", line, $sformatf("agent %0d wrote it back and its evict was accepted at %0d", owner, evict.accept));
    $display("d1 retried: evict accepted at %0d, reset at %0d, acknowledge of agent %0d at %0d, done at %0d, %0d records for line %s",
             evict.accept, reset_accept_edge, holder, ack_log.exists(ack_key) ? ack_log[ack_key] : -1, done_edge, count_records(line), line_text(line));
  endtask

  // Live agent 9 evicts a line of set 64 of bank 0 at edge e, agent 21 of
  // domain 5 evicts its modified line of the same set at e + 1, and the reset
  // of domain 5 is accepted at e + 2.
  task automatic run_d1_evict_queued();
    int owner = 21;
    int live = 9;
    line_t line = 37'h00007d0a00;
    line_t other = 37'h00009c4a00;
    txn first;
    txn evict;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    read_and_wait(OP_READ_UNIQUE, owner, line);
    read_and_wait(OP_READ_SHARED, live, other);
    forget_logs();
    clear_records();

    @(negedge clk);
    first = issue(OP_EVICT, live, other, 1);
    evict = issue(OP_EVICT, owner, line, 1);
    reset_after(5, 2);
    if (first.accept < 0 || evict.accept != first.accept + 1 || reset_accept_edge != first.accept + 2)
      fail("bench", $sformatf("d1 queued: evicts accepted at %0d and %0d, reset at %0d", first.accept, evict.accept, reset_accept_edge));
    wait_reset_done(4000);
    expect_no_record("d1_evict_queued", line, $sformatf("agent %0d wrote it back and its evict was accepted at %0d", owner, evict.accept));
    $display("d1 queued: evicts accepted at %0d and %0d, reset at %0d, done at %0d, %0d records for line %s",
             first.accept, evict.accept, reset_accept_edge, done_edge, count_records(line), line_text(line));
  endtask

  // Live agent 8 holds line X of bank 0 set 3 modified, and live agent 9
  // line Z of the same set. Both response ports are held while 17 read
  // misses of port 1 fill bank 0, the last of them waiting in port 1's
  // ingress. Port 1 accepts agent 9's evict of Z at edge e, and port 0 agent
  // 4's read unique of X at e + 1, both with the set closed. Once the
  // response ports are ready again the read is queued ahead of the evict, X
  // becomes modified for agent 4 and agent 8 is snooped, and agent 8
  // acknowledges dirty long after the reset of domain 1. Each round starts
  // from a reset of the core, so that every port priority is back at port
  // 0, and the reset of domain 1 is accepted one edge later than in the
  // round before, from e + 27 to e + 38. In some rounds the evict is then
  // looked up after the mask while the read's entry is open. No round may
  // make a record for X.
  task automatic run_d2_held_line();
    int owner = 8;
    int evicter = 9;
    int dead = 4;
    int reader = 10;
    line_t held = 37'h0000bb8018;
    line_t other = 37'h0000dac018;
    bit [41:0] ack_key = {5'd8, held};
    int entries_held = 0;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);

    for (int offset = 27; offset <= 38; offset++) begin
      txn fillers[$];
      txn evict;
      txn read;
      bit snooped;
      if (offset > 27) begin
        quiesce(4000);
        model.final_check(cycle);
        core_reset_pulse(8);
        wait_ready(4000);
      end
      source.ack_delay_low = 4;
      source.ack_delay_high = 8;
      read_and_wait(OP_READ_UNIQUE, owner, held);
      read_and_wait(OP_READ_SHARED, evicter, other);
      forget_logs();
      clear_records();
      ack_log.delete(ack_key);

      // bank 0 full behind held response ports
      source.ack_delay_low = 60;
      source.ack_delay_high = 60;
      rsp_stall = 2'b11;
      for (int k = 0; k < 17; k++)
        fillers.push_back(issue(OP_READ_SHARED, 11 + 2 * (k % 7), make_line(0, 100 + k, 3000), 1));
      for (int n = 0; n < 100 && fillers[16].accept < 0; n++)
        @(posedge clk);
      cycles(4);

      // evict at e, read at e + 1, response ports ready from e + 10
      @(negedge clk);
      evict = issue(OP_EVICT, evicter, other, 1);
      @(negedge clk);
      read = issue(OP_READ_UNIQUE, dead, held, 0);
      repeat (9)
        @(negedge clk);
      rsp_stall = 2'b00;
      reset_after(1, offset - 10);
      if (fillers[16].accept < 0 || fillers[16].accept >= evict.accept || evict.accept < 0 || read.accept != evict.accept + 1
          || reset_accept_edge != evict.accept + offset)
        fail("bench", $sformatf("d2 offset %0d: last miss accepted at %0d, evict at %0d, read at %0d, reset at %0d", offset,
                                fillers[16].accept, evict.accept, read.accept, reset_accept_edge));
      wait_reset_done(4000);
      wait_all(2000);

      // agent 8's written-back data is good, so no record may cover X
      snooped = snoop_log.exists(held) && snoop_log[held][owner];
      if (snooped && (!ack_log.exists(ack_key) || ack_log[ack_key] <= reset_accept_edge))
        fail("bench", $sformatf("d2 offset %0d: agent %0d was snooped for line %s and acknowledged %s, not after the reset accepted at %0d",
                                offset, owner, line_text(held), ack_log.exists(ack_key) ? $sformatf("at %0d", ack_log[ack_key]) : "never",
                                reset_accept_edge));
      expect_no_record("d2_held_line", held, snooped
                       ? $sformatf("agent %0d of domain 1 was never granted it and live agent %0d acknowledged dirty at %0d", dead, owner, ack_log[ack_key])
                       : $sformatf("live agent %0d holds it modified", owner));
      $display("d2: offset %0d, evict accepted at %0d, read at %0d, reset at %0d, agent %0d %s, done at %0d, %0d records for line %s",
               offset, evict.accept, read.accept, reset_accept_edge, owner,
               snooped ? $sformatf("snooped and acknowledged dirty at %0d", ack_log[ack_key]) : "not snooped",
               done_edge, count_records(held), line_text(held));

      // the held line is invalid, so a live read misses
      if (snooped) begin
        entries_held++;
        source.ack_delay_low = 4;
        source.ack_delay_high = 8;
        read_and_wait(OP_READ_SHARED, reader, held);
        expect_miss(held);
      end
    end
    $display("d2: %0d of 12 rounds held agent %0d's entry for line %s under the mask", entries_held, dead, line_text(held));
    if (entries_held == 0)
      fail("bench", $sformatf("d2: in no round was agent %0d snooped for line %s, so no read of agent %0d was open under the mask",
                              owner, line_text(held), dead));
  endtask

  // One round of an evict that crosses the snoop of its line. Agent 14 of
  // domain 3 holds the line modified, and agent 4 of domain 1 reads it unique
  // or shared while both response ports are held, so the invalidate or
  // downgrade for agent 14 waits at them. After a read shared the way stays
  // shared by both agents, and the evict finds agent 14 among its sharers.
  // The evict of agent 14 is accepted at edge e, after the read and behind it
  // on port 0, and the reset of domain 3 at edge e + delay. In the control
  // round agent 14 sends no evict and its data is lost.
  task automatic d1_round(int round, int op, bit evicts, int delay);
    int owner = 14;
    int reader = 4;
    int domain = 3;
    line_t line = make_line(0, 180 + 4 * round, 1700);
    int grant_op = op == OP_READ_SHARED ? RSP_GRANT_SHARED : RSP_GRANT_MODIFIED;
    string read_name = op_name(op);
    txn read;
    txn evict;
    longint evict_edge = -1;
    longint record_edge = -1;
    int record_source = -1;
    int found = 0;
    string granted;

    read_and_wait(OP_READ_UNIQUE, owner, line);
    if (source.agents[owner].state_of[line] != STATE_MODIFIED)
      finish_with("bench", $sformatf("d1 round %0d: agent %0d does not hold line %s modified", round, owner, line_text(line)));
    forget_logs();
    poison_log.delete();
    record_log.delete();
    record_edge_log.delete();

    // the read with the response ports held
    rsp_stall = 2'b11;
    cycles(2);
    read = issue(op, reader, line, 0);
    while (read.accept < 0)
      @(posedge clk);
    cycles(12);

    // evict at e, reset accepted at e + delay
    @(negedge clk);
    if (evicts)
      evict = issue(OP_EVICT, owner, line, 0);
    repeat (delay)
      @(negedge clk);
    request_reset(domain);
    if (evicts) begin
      evict_edge = evict.accept;
      if (evict_edge < 0 || reset_accept_edge != evict_edge + delay)
        finish_with("bench", $sformatf("d1 round %0d: evict accepted at %0d and reset at %0d, not %0d edges apart",
                                       round, evict_edge, reset_accept_edge, delay));
    end
    if (snoop_log.exists(line) || read.grant_seen || read.retry_seen)
      finish_with("bench", $sformatf("d1 round %0d: line %s was answered before the reset was accepted", round, line_text(line)));

    // the snoop waits past the accept
    cycles(40);
    rsp_stall = 2'b00;
    wait_reset_done(6000);
    wait_all(3000);
    if (!snoop_log.exists(line) || !snoop_log[line][owner])
      fail("bench", $sformatf("d1 round %0d: no snoop of line %s for agent %0d left, so the read was not looked up before the mask",
                              round, line_text(line), owner));

    foreach (record_log[k])
      if (record_log[k].line == line && record_log[k].agent == owner) begin
        found++;
        record_edge = record_edge_log[k];
        record_source = record_log[k].source;
      end
    granted = read.grant_seen ? response_name(read.grant_op) : "no grant";
    if (read.grant_poisoned)
      granted = {granted, " poisoned"};

    // written back: no record and a clean grant
    if (evicts) begin
      if (found > 0)
        fail("poison cause", $sformatf("d1 round %0d: poison record for line %s naming agent %0d left at %0d, though its evict was accepted at %0d, before the reset at %0d",
                                       round, line_text(line), owner, record_edge, evict_edge, reset_accept_edge));
      if (!read.grant_seen || read.retry_seen)
        fail("poison cause", $sformatf("d1 round %0d: the %s of line %s by agent %0d got %s", round, read_name, line_text(line), reader,
                                       read.retry_seen ? "a retry" : "no grant"));
      else if (read.grant_op != grant_op || read.grant_poisoned)
        fail("poison cause", $sformatf("d1 round %0d: the %s of line %s got %s, though agent %0d had written the data back",
                                       round, read_name, line_text(line), granted, owner));
    end

    // lost: one tracker record, then a poisoned grant
    else begin
      if (found != 1 || record_source != 8)
        fail("poison lost", $sformatf("d1 round %0d: %0d poison records for line %s naming agent %0d, source %0d, expected one from the tracker",
                                      round, found, line_text(line), owner, record_source));
      if (!read.grant_seen || read.retry_seen)
        fail("poison order", $sformatf("d1 round %0d: the %s of line %s by agent %0d got %s", round, read_name, line_text(line), reader,
                                       read.retry_seen ? "a retry" : "no grant"));
      else begin
        if (read.grant_op != grant_op || !read.grant_poisoned)
          fail("poison order", $sformatf("d1 round %0d: the %s of line %s got %s, its modified owner %0d was reset unacknowledged",
                                         round, read_name, line_text(line), granted, owner));
        if (found > 0 && read.grant_edge <= record_edge)
          fail("poison order", $sformatf("d1 round %0d: line %s was granted at %0d, before its poison record left at %0d",
                                         round, line_text(line), read.grant_edge, record_edge));
      end
    end
    $display("d1 round %0d: %s, %s, reset accepted at %0d, %0d records for the line, %0d in the reset, %s at %0d, done at %0d",
             round, read_name, evicts ? $sformatf("evict accepted at %0d", evict_edge) : "no evict", reset_accept_edge, found,
             record_log.size(), granted, read.grant_edge, done_edge);
  endtask

  // the reset accepted one to three edges after the evict, then a control
  // round without it, first under a read unique and then under a read shared
  task automatic run_d1_evict_snooped();
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 2;
    source.ack_delay_high = 6;
    for (int delay = 1; delay <= 3; delay++)
      d1_round(delay - 1, OP_READ_UNIQUE, 1, delay);
    d1_round(3, OP_READ_UNIQUE, 0, 2);
    for (int delay = 1; delay <= 3; delay++)
      d1_round(delay + 3, OP_READ_SHARED, 1, delay);
    d1_round(7, OP_READ_SHARED, 0, 2);
  endtask

  // Two flits of port 0 whose sets are open are accepted at consecutive
  // edges and retried, and reads of four other banks follow at once. The
  // sets are held open by downgrades that their owners answer late. Grants
  // of port 1 fill both response port registers first, and the ports are
  // held until the given edge after the pair, so that the retries wait.
  task automatic d3_round(int op, int round, int hold);
    int bank = round % 8;
    int set = 20 + round;
    int tag = 1700 + 8 * round;
    line_t held[2];
    line_t owned[2];
    txn pair[2];
    txn after[4];
    longint first_edge;
    longint not_ready_before = not_ready_cycles;

    // each set holds a shared line of a port 0 agent and a modified line of a port 1 agent
    for (int k = 0; k < 2; k++) begin
      held[k] = make_line((bank + k) % 8, set, tag);
      owned[k] = make_line((bank + k) % 8, set, tag + 1);
      void'(issue(OP_READ_SHARED, 2 * k, held[k]));
      void'(issue(OP_READ_UNIQUE, 1 + 2 * k, owned[k]));
    end
    wait_all(2000);
    source.ack_delay_low = 400;
    source.ack_delay_high = 400;
    for (int k = 0; k < 2; k++)
      void'(issue(OP_READ_SHARED, 5 + 2 * k, owned[k]));
    for (int k = 0; k < 2; k++)
      wait_snoop(owned[k], 1 + 2 * k, 200);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    cycles(8);

    // port registers full, then the pair and the reads behind it
    first_not_ready = -1;
    watch_ready = 1;
    rsp_stall = 2'b11;
    for (int k = 0; k < 4; k++)
      void'(issue(OP_READ_SHARED, 9 + 2 * k, make_line((bank + 6 + k % 2) % 8, set + 8 * (k / 2 + 1), tag + 4), 1));
    cycles(D3_FILL);
    for (int k = 0; k < 2; k++)
      pair[k] = issue(op, 2 * k, op == OP_EVICT ? held[k] : make_line((bank + k) % 8, set, tag + 2), 0);
    for (int k = 0; k < 4; k++)
      after[k] = issue(OP_READ_SHARED, 4 + 2 * k, make_line((bank + 2 + k) % 8, set, tag + 3), 0);
    while (pair[0].accept < 0)
      @(posedge clk);
    first_edge = pair[0].accept;
    while (cycle < first_edge + hold)
      @(posedge clk);
    rsp_stall = 2'b00;
    cycles(8);
    if (pair[1].accept != first_edge + 1)
      fail("bench", $sformatf("d3 round %0d: the second %s was accepted at %0d, the first at %0d", round, op_name(op),
                              pair[1].accept, first_edge));
    foreach (after[k])
      if (after[k].accept < 0 || after[k].accept > first_edge + 6 + k)
        fail("bench", $sformatf("d3 round %0d: read %0d behind the pair was accepted at %0d, the pair at %0d", round, k,
                                after[k].accept, first_edge));

    // the owners answer, and every request is served
    foreach (source.acks[k])
      source.acks[k].due = cycle;
    wait_all(3000);
    watch_ready = 0;
    if (op != OP_EVICT && !(pair[0].retry_seen && pair[1].retry_seen))
      fail("bench", $sformatf("d3 round %0d: the reads of the open sets were %s and %s", round, answer_text(pair[0]),
                              answer_text(pair[1])));
    $display("d3: round %0d, %ss accepted at %0d and %0d, %s and %s, response ports held to edge %0d, %0d cycles with a request port not ready",
             round, op_name(op), pair[0].accept, pair[1].accept, answer_text(pair[0]), answer_text(pair[1]),
             first_edge + hold, not_ready_cycles - not_ready_before);
    if (not_ready_cycles > not_ready_before)
      fail("throughput", $sformatf("d3 round %0d: a request port was not ready in %0d cycles, the first at edge e+%0d after the %ss accepted at e = %0d and e+1",
                                   round, not_ready_cycles - not_ready_before, first_not_ready - first_edge, op_name(op), first_edge));
  endtask

  task automatic run_d3_retry_pair();
    int round = 0;
    run_limit = 20000;
    power_on();
    set_agents(256, 8);
    for (int hold = 0; hold <= 8; hold++)
      d3_round(OP_READ_SHARED, round++, hold);
    for (int hold = 0; hold <= 8; hold++)
      d3_round(OP_EVICT, round++, hold);
    $display("d3: %0d rounds, %0d cycles with a request port not ready, port 0 in %0d and port 1 in %0d", round,
             not_ready_cycles, not_ready_port[0], not_ready_port[1]);
  endtask

  // The ring side captures status_hold at the ring edge after its
  // synchronized request rises, so status_hold must stay unchanged from that
  // rise to the acknowledge. A change at the very edge of the capture counts,
  // whichever of the two events the simulator takes first.
  bit watch_status = 0;
  realtime hold_change_time = -1.0;
  realtime capture_time = -1.0;
  bit tear_pending = 0;
  realtime tear_reload_time = 0.0;
  realtime reset_start_time = 0.0;
  int reset_low_cycles = 0;
  int status_captures = 0;
  int status_tears = 0;
  int status_tears_close = 0;
  int d4_torn_points = 0;
  realtime clk_edge_time = 0.0;

  // the probe bound into ring_cdc counts each rise of its synchronized status request
  int status_request_count = 0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  // A pin change at a clk edge races the synchronizer against the bench's
  // count of low edges, so it is moved 5 ps later.
  task automatic clear_of_clk_edge();
    if ($realtime - clk_edge_time < 0.003 || $realtime - clk_edge_time > period - 0.003)
      #0.005;
  endtask

  // STATUS after a core reset: no domain reset. Bit 6 is the ring node's
  // own and shows the mask copy, also beside a snapshot that still lags.
  function automatic bit status_possible(bit [31:0] value);
    return value[3:0] == 0 && value[31:7] == 0;
  endfunction

  // The probe is not part of the sign-off's bench, which keeps out of the
  // design, so a run without it fails here instead of waiting for ever.
  task automatic wait_status_request();
    int count = status_request_count;
    for (int n = 0; n < 2000 && status_request_count == count; n++)
      @(posedge clk);
    if (status_request_count == count)
      finish_with("bench", "no status request of ring_cdc seen in 2000 cycles: the status probe is not bound");
  endtask

  task automatic d4_point(int point, realtime offset, int low_cycles);
    bit [31:0] value;
    bit seen_low = 0;
    int tears_before = status_tears;
    wait_status_request();
    #(offset);
    clear_of_clk_edge();
    reset_start_time = $realtime;
    reset_low_cycles = low_cycles;
    rst_n = 0;
    #(low_cycles * period);
    clear_of_clk_edge();
    rst_n = 1;

    // The initialization outlasts the snapshot's lag, so bit 5 must read 0
    // before it reads 1 again.
    for (int poll = 0; poll < 40; poll++) begin
      ring_read(ADDRESS_STATUS, value);
      if (!status_possible(value))
        fail("status snapshot", $sformatf("point %0d: STATUS reads %08h after a core reset of %0d cycles from %0d ps",
                                          point, value, low_cycles, longint'(reset_start_time * 1000.0)));
      seen_low |= !value[5];
      if (value[5] && seen_low)
        break;
      if (poll == 39)
        fail("status snapshot", $sformatf("point %0d: STATUS[5] %s after a core reset of %0d cycles from %0d ps", point,
                                          seen_low ? "did not come back" : "never read 0", low_cycles,
                                          longint'(reset_start_time * 1000.0)));
    end
    wait_ready(400);
    if (status_tears > tears_before)
      d4_torn_points++;
  endtask

  // Resets of 4 cycles, the shortest, are placed at every start point, the
  // longer ones at every fourth, each length at its own share of them.
  // +full_sweep places every length at every start point.
  task automatic run_d4_status_reset();
    realtime first_rise;
    int points = D4_POINTS;
    bit full_sweep = $test$plusargs("full_sweep");
    int resets = 0;
    int placed;
    int torn_before;
    int close_before;
    if ($value$plusargs("points=%d", points) && points < 1)
      points = 1;
    run_limit = 10000000;
    power_on();
    watch_status = 1;
    wait_status_request();
    first_rise = $realtime;
    repeat (4)
      wait_status_request();
    $display("d4: status handshake of %0.3f ns, start points every %0.3f ns over %0.1f ns from a rise of the ring side's request",
             ($realtime - first_rise) / 4, D4_SPAN / points, D4_SPAN);

    for (int low_cycles = 4; low_cycles <= 16; low_cycles++) begin
      int stride = full_sweep || low_cycles == 4 ? 1 : 4;
      placed = 0;
      torn_before = d4_torn_points;
      close_before = status_tears_close;
      for (int point = low_cycles % stride; point < points; point += stride) begin
        d4_point(point, D4_SPAN * point / points, low_cycles);
        placed++;
      end
      resets += placed;
      $display("d4: core reset of %0d cycles at %0d start points, status_hold changed under a capture after %0d, %0d of them within 1.0 ns of the capture",
               low_cycles, placed, d4_torn_points - torn_before, status_tears_close - close_before);
    end
    watch_status = 0;

    $display("d4: %0d core resets, %0d captures, status_hold changed under a capture after %0d", resets, status_captures,
             d4_torn_points);
    if (status_captures < resets)
      fail("bench", $sformatf("the ring side captured the status snapshot %0d times in %0d core resets", status_captures, resets));
    if (d4_torn_points > 0)
      fail("status snapshot", $sformatf("status_hold changed while the ring side's synchronized request was high and not acknowledged, after %0d of %0d core resets of 4 to 16 cycles, %0d of them within 1.0 ns of the capture",
                                        d4_torn_points, resets, status_tears_close));
  endtask

  // One round of a dead owner's acknowledge around the reset accept. Agent
  // 14 (port 0) or 15 (port 1) of domain 3 holds the line modified, and live
  // agent 25 or 24 reads it, so the owner is snooped. The owner answers
  // before the reset, and the fabric delivers the acknowledge `offset` edges
  // after the reset accept (-1 is the edge before it). In the control round
  // the owner never answers, and its data is lost.
  // With fillers of 0 or more, that many live reads unique of lines that
  // other live agents own are open on the same request port as the read,
  // with acknowledges 150 cycles after their snoops, so that the read takes
  // the tracker entry after theirs; the read then leaves on that port. Below
  // zero, no fillers, and the read may take either port.
  task automatic d5_round(int round, int op, int port, bit answers, int offset, int fillers = -1);
    int owner = port == 0 ? 14 : 15;
    int reader = port == 0 ? 25 : 24;
    int domain = 3;
    line_t line = make_line(round % 8, 5 + round / 8, 'h251c + round);
    int grant_op = op == OP_READ_SHARED ? RSP_GRANT_SHARED : RSP_GRANT_MODIFIED;
    string name = $sformatf("d5 round %0d", round);
    string answer = answers ? $sformatf("ack dirty at A%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset)
                            : "no acknowledge";
    string granted;
    int held_ack = -1;
    int found = 0;
    int record_agent = -1;
    int record_source = -1;
    longint record_edge = -1;
    txn read;
    txn ack;
    line_t filler_lines[$];

    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    read_and_wait(OP_READ_UNIQUE, owner, line);
    // Each filler line is first owned by one of agents 0 to 7. The lines are
    // the same in every round, each alone in its set, since a set takes one
    // open read at a time and holds two ways.
    for (int n = 0; n < fillers; n++) begin
      filler_lines.push_back(make_line(n % 8, 128 + n / 8, 'h3000));
      void'(issue(OP_READ_UNIQUE, n % 8, filler_lines[n]));
    end
    if (fillers > 0)
      wait_all(3000);
    if (!source.agents[owner].state_of.exists(line) || source.agents[owner].state_of[line] != STATE_MODIFIED) begin
      finish_with("bench", $sformatf("%s: agent %0d does not hold line %s modified", name, owner, line_text(line)));
      return;
    end
    forget_logs();
    clear_records();

    // the fillers take their tracker entries first
    if (fillers > 0) begin
      source.ack_delay_low = 150;
      source.ack_delay_high = 150;
      foreach (filler_lines[n])
        void'(issue(OP_READ_UNIQUE, 16 + n % 8, filler_lines[n], port));
      foreach (filler_lines[n])
        wait_snoop(filler_lines[n], n % 8, 200);
    end

    // the owner's answer is kept off the port
    source.ack_delay_low = 5000;
    source.ack_delay_high = 5000;
    read = issue(op, reader, line, fillers >= 0 ? port : -1);
    wait_snoop(line, owner, 200);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    foreach (source.acks[k])
      if (source.acks[k].agent == owner && source.acks[k].line == line)
        held_ack = k;
    if (held_ack < 0 || !source.acks[held_ack].dirty) begin
      finish_with("bench", $sformatf("%s: agent %0d owes no dirty acknowledge for line %s", name, owner, line_text(line)));
      return;
    end
    if (answers) begin
      ack = source.make(OP_ACK_DIRTY, owner, line);
      ack.answers_snoop = 1;
      ack.port = port;
      source.acks.delete(held_ack);
      source.acks_sent++;
    end
    cycles(4);

    // reset accepted at A, the acknowledge at A + offset
    @(negedge clk);
    fork
      reset_after(domain, offset < 0 ? -offset : 0);
      if (answers) begin
        repeat (offset > 0 ? offset : 0)
          @(negedge clk);
        directed_queue.push_back(ack);
      end
    join
    wait_reset_done(6000);
    wait_all(3000);
    if (answers && (ack.accept < 0 || ack.accept != reset_accept_edge + offset))
      finish_with("bench", $sformatf("%s: the ack dirty was accepted at %0d and the reset at %0d, not %0d edges apart",
                                     name, ack.accept, reset_accept_edge, offset));
    if (done_edge <= reset_accept_edge)
      fail("domain reset", $sformatf("%s: no done report for the reset of domain %0d accepted at %0d", name, domain, reset_accept_edge));

    foreach (record_log[k])
      if (record_log[k].line == line) begin
        found++;
        record_agent = record_log[k].agent;
        record_source = record_log[k].source;
        record_edge = record_edge_log[k];
      end
    granted = read.grant_seen ? response_name(read.grant_op) : read.retry_seen ? "retry" : "no grant";
    if (read.grant_poisoned)
      granted = {granted, " poisoned"};
    if (!read.grant_seen || read.retry_seen || read.grant_op != grant_op)
      fail("poison order", $sformatf("%s: the %s of line %s by agent %0d got %s, expected %s", name, op_name(op),
                                     line_text(line), reader, granted, response_name(grant_op)));

    // written back: no record, and a clean grant after the acknowledge
    if (answers) begin
      if (found > 0)
        fail("poison cause", $sformatf("%s: poison record for line %s naming agent %0d, source %0d, left at %0d, though its owner %0d sent ack dirty, accepted at %0d (A%s%0d), and the reset of domain %0d was accepted at A = %0d",
                                       name, line_text(line), record_agent, record_source, record_edge, owner, ack.accept,
                                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, domain, reset_accept_edge));
      if (read.grant_seen && read.grant_poisoned)
        fail("poison cause", $sformatf("%s: the %s of line %s got %s at %0d, though its modified owner %0d wrote the data back, ack dirty accepted at %0d with the reset at %0d",
                                       name, op_name(op), line_text(line), granted, read.grant_edge, owner, ack.accept, reset_accept_edge));
      if (read.grant_seen && read.grant_edge <= ack.accept)
        fail("grant order", $sformatf("%s: line %s was granted at %0d, before its owner's ack dirty at %0d", name,
                                      line_text(line), read.grant_edge, ack.accept));
    end

    // lost: one tracker record, then a poisoned grant
    else begin
      if (found != 1 || record_agent != owner || record_source != 8)
        fail("poison lost", $sformatf("%s: %0d poison records for line %s, the last naming agent %0d with source %0d, expected one from the tracker naming agent %0d",
                                      name, found, line_text(line), record_agent, record_source, owner));
      if (read.grant_seen && !read.grant_poisoned)
        fail("poison order", $sformatf("%s: the %s of line %s got %s, though its modified owner %0d was reset without acknowledging",
                                       name, op_name(op), line_text(line), granted, owner));
      if (read.grant_seen && found > 0 && read.grant_edge <= record_edge)
        fail("poison order", $sformatf("%s: line %s was granted at %0d, before its poison record left at %0d", name,
                                       line_text(line), read.grant_edge, record_edge));
    end
    // the fillers' owners are live and answered
    foreach (filler_lines[n])
      if (poison_log.exists(filler_lines[n]))
        fail("poison cause", $sformatf("%s: line %s was poisoned, though its owner %0d of a live domain answered its snoop",
                                       name, line_text(filler_lines[n]), n % 8));
    $display("d5 round %0d: %s of line %s by agent %0d, owner %0d on port %0d, %s, %0d fillers, reset accepted at %0d, %0d records for the line, %s at %0d, done at %0d",
             round, op_name(op), line_text(line), reader, owner, port, answers ? $sformatf("%s (edge %0d)", answer, ack.accept) : answer,
             fillers > 0 ? fillers : 0, reset_accept_edge, found, granted, read.grant_edge, done_edge);
  endtask

  // every delivery point of the acknowledge, then the control round, for
  // each read and owner port
  task automatic run_d5_ack_dirty_reset();
    int offsets[] = '{0, -1, 1, 2, 3, 4, 5, 6, 7, 8, 16, 32};
    int ops[] = '{OP_READ_UNIQUE, OP_READ_SHARED};
    int round = 0;
    run_limit = 200000;
    power_on();
    set_agents(256, 8);
    foreach (ops[o])
      for (int port = 0; port < 2; port++) begin
        foreach (offsets[k])
          d5_round(round++, ops[o], port, 1, offsets[k]);
        d5_round(round++, ops[o], port, 0, 0);
      end
  endtask

  // Both response ports are held, so that bank 3's grants fill the response
  // side and its pipeline stops. Evicts of port 1 then fill bank 3's queue
  // and port 1's ingress. Port 0 sends evicts for bank 3 and then reads and
  // evicts of other banks, which all wait behind its oldest flit.
  task automatic d6_held_queue();
    int bank = 3;
    int sent = INGRESS_HOLD + 8;
    txn waiting[$];
    int taken = 0;
    longint first_low = -1;
    longint last_accept = -1;
    rsp_stall = 2'b11;
    for (int k = 0; k < 20; k++)
      void'(issue(OP_READ_SHARED, 2 * (k % 16) + 1, make_line(bank, 100 + k, 2300 + k / 16), 1));
    cycles(60);
    for (int k = 0; k < INGRESS_HOLD + 32; k++)
      void'(issue(OP_EVICT, 2 * (k % 16) + 1, make_line(bank, 140 + k, 2310), 1));
    cycles(150);
    if (req_ready[1] !== 1'b0)
      finish_with("bench", $sformatf("d6 held queue: port 1 is still ready after %0d evicts for bank 3 with both response ports held, so bank 3's queue did not fill",
                                     INGRESS_HOLD + 32));

    for (int k = 0; k < sent; k++) begin
      int other = (bank + 1 + k % 7) % 8;
      waiting.push_back(issue(k >= 4 && k < 12 ? OP_READ_SHARED : OP_EVICT, 2 * (k % 16),
                              make_line(k < 4 ? bank : other, 200 + k, 2320), 0));
    end
    for (int n = 0; n < 100; n++) begin
      @(negedge clk);
      if (first_low < 0 && waiting[0].accept >= 0 && req_ready[0] === 1'b0)
        first_low = cycle;
    end
    foreach (waiting[k])
      if (waiting[k].accept >= 0) begin
        taken++;
        last_accept = waiting[k].accept;
      end
    $display("d6 held queue: port 0 took %0d of %0d flits from edge %0d to %0d with bank 3's queue full, ready low from edge %0d",
             taken, sent, waiting[0].accept, last_accept, first_low + 1);
    if (taken < INGRESS_HOLD)
      fail("throughput", $sformatf("d6 held queue: port 0 was not ready from edge %0d after taking %0d flits behind an evict for bank 3, whose queue was full; ready must stay high until %0d flits wait behind the port register",
                                   first_low + 1, taken, INGRESS_HOLD));
    if (taken > INGRESS_HOLD || req_ready[0] !== 1'b0)
      fail("throughput", $sformatf("d6 held queue: port 0 took %0d flits behind an evict for bank 3, whose queue was full, and its ready is %b; %0d can wait behind the port register, and no more",
                                   taken, req_ready[0], INGRESS_HOLD));

    rsp_stall = 2'b00;
    wait_all(4000);
  endtask

  // The held queue, then the acceptance workload in passes of 60,000-cycle
  // windows, each after a core reset and with its own random stream.
  task automatic run_d6_ready_workload();
    bit [31:0] masks[8];
    int window = 60000;
    int passes = 4;
    int passes_not_ready = 0;
    longint length;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("passes=%d", passes));
    if (window < 2400)
      window = 2400;
    run_limit = 20000 + passes * (window + 15000);
    power_on();
    set_agents(256, 8);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    d6_held_queue();

    for (int d = 0; d < 8; d++)
      masks[d] = default_mask(d);
    masks[1] = 32'h00000ff0;
    masks[2] = 32'h0;
    commit_masks(masks);
    for (int pass = 0; pass < passes; pass++) begin
      quiesce(8000);
      model.final_check(cycle);
      check_counters();
      core_reset_pulse(8);
      wait_ready(4000);
      if (pass > 0)
        source.random = new(seed * 7919 + test.len() + 65537 * pass);
      workload_traffic();
      watch_ready = 1;
      workload_window(window, (window - 1200) / 2, length);
      $display("d6 pass %0d: %0d flits per 1000 cycles over %0d cycles, walk of %0d cycles, %0d cycles with a request port not ready (port 0 in %0d, port 1 in %0d), %0d cycles with a port given no flit",
               pass, window_flits * 1000 / length, length, walk_cycles, not_ready_cycles, not_ready_port[0], not_ready_port[1],
               unpresented_cycles);
      $display("d6 pass %0d: %0d cycles with a request port not ready in the %0d cycles that filled the caches, before the window",
               pass, fill_not_ready, fill_cycles);
      if (not_ready_cycles > 0) begin
        passes_not_ready++;
        fail("throughput", $sformatf("d6 pass %0d: a request port was not ready in %0d cycles of the sustained window while the core was ready, the first at %0d with req_ready %b",
                                     pass, not_ready_cycles, first_not_ready, first_not_ready_value));
      end
      if (window_flits < 2 * length)
        fail("throughput", $sformatf("d6 pass %0d: %0d request flits accepted in %0d cycles, fewer than 2,000 per 1,000 cycles, with %0d cycles in which the bench gave a port no flit",
                                     pass, window_flits, length, unpresented_cycles));
      if (walk_cycles == 0 || walk_cycles > WALK_LIMIT)
        fail("walk time", $sformatf("d6 pass %0d: done report %0d cycles after the accept, the specification's limit is %0d",
                                    pass, walk_cycles, WALK_LIMIT));
    end
    $display("d6: %0d passes of %0d cycles, %0d of them with a request port not ready", passes, window, passes_not_ready);
  endtask

  // A dead modified owner's ack dirty waits at a request port that the
  // slice itself holds not ready. Agent 21 of domain 5 holds line 0x1770981
  // (bank 1, set 48) modified, and live agent 11 reads it on port 1, so
  // agent 21 is snooped and the set stays open. Both response ports are
  // then held, and reads of other lines of the set fill port 1's retry
  // buffer and hold. The ack dirty is queued first on port 1 in the cycle
  // in which the reset of domain 5 is wanted, and the response ports are
  // released 60 edges after the accept. In the control round agent 21
  // never answers, and its data is lost.
  task automatic d7_round(int round, int op, bit answers);
    int owner = 21;
    int reader = 11;
    int domain = 5;
    int port = 1;
    // live agents of port 1 besides the reader
    int senders[] = '{1, 3, 5, 7, 9, 13, 15, 17, 19, 25, 27, 29, 31};
    int fill_reads = 28;
    line_t line = 37'h1770981;
    int grant_op = op == OP_READ_SHARED ? RSP_GRANT_SHARED : RSP_GRANT_MODIFIED;
    string name = $sformatf("d7 round %0d", round);
    string granted;
    string answer = "no acknowledge";
    string record_text = "none";
    int held_ack = -1;
    int found = 0;
    int record_agent = -1;
    int record_source = -1;
    longint record_edge = -1;
    longint accept_edge;
    txn read;
    txn ack;

    // agent 21 holds the line modified
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    read_and_wait(OP_READ_UNIQUE, owner, line);
    if (!source.agents[owner].state_of.exists(line) || source.agents[owner].state_of[line] != STATE_MODIFIED) begin
      finish_with("bench", $sformatf("%s: agent %0d does not hold line %s modified", name, owner, line_text(line)));
      return;
    end
    forget_logs();
    clear_records();

    // the read opens the set, and the owner's answer is kept off the port
    source.ack_delay_low = 5000;
    source.ack_delay_high = 5000;
    read = issue(op, reader, line, port);
    wait_snoop(line, owner, 200);
    source.ack_delay_low = 4;
    source.ack_delay_high = 8;
    foreach (source.acks[k])
      if (source.acks[k].agent == owner && source.acks[k].line == line)
        held_ack = k;
    if (held_ack < 0 || !source.acks[held_ack].dirty) begin
      finish_with("bench", $sformatf("%s: agent %0d owes no dirty acknowledge for line %s", name, owner, line_text(line)));
      return;
    end
    if (answers) begin
      ack = source.make(OP_ACK_DIRTY, owner, line);
      ack.answers_snoop = 1;
      ack.port = port;
      source.acks.delete(held_ack);
      source.acks_sent++;
    end
    cycles(3);
    rsp_stall = 2'b11;

    // Retries of the open set cannot leave, and port 1 fills with a read
    // still presented and more queued. They are sent again far apart, so
    // that the model follows the set.
    source.retry_delay_low = 100;
    source.retry_delay_high = 400;
    for (int k = 0; k < fill_reads; k++)
      void'(issue(OP_READ_SHARED, senders[k % senders.size()], make_line(1, 48, 'h3100 + 32 * round + k), port));
    for (int n = 0; n < 100 && req_ready[port] !== 1'b0; n++)
      @(negedge clk);
    if (req_ready[port] !== 1'b0) begin
      finish_with("bench", $sformatf("%s: request port %0d is still ready after %0d reads of the open set with both response ports held",
                                     name, port, fill_reads));
      return;
    end
    if (!slot_full[port] || slot[port].op != OP_READ_SHARED) begin
      finish_with("bench", $sformatf("%s: request port %0d presents no read once it is not ready", name, port));
      return;
    end

    // the ack dirty goes first on port 1 in the cycle in which the reset is wanted
    fork
      reset_after(domain, 0);
      if (answers)
        directed_queue.push_front(ack);
    join
    accept_edge = reset_accept_edge;

    // both response ports ready again at A + 60
    while (cycle < accept_edge + 58)
      @(negedge clk);
    rsp_stall = 2'b00;
    wait_reset_done(6000);
    wait_all(3000);
    source.retry_delay_low = 2;
    source.retry_delay_high = 8;
    if (done_edge <= accept_edge)
      fail("domain reset", $sformatf("%s: no done report for the reset of domain %0d accepted at %0d", name, domain, accept_edge));

    // the ack dirty came after edge A+32, but by port 1's 32nd ready edge after A
    if (answers) begin
      int ready_edges;
      if (ack.accept < 0) begin
        finish_with("bench", $sformatf("%s: the ack dirty of agent %0d was never accepted", name, owner));
        return;
      end
      ready_edges = ack_ready_log[{owner[4:0], line}];
      answer = $sformatf("ack dirty accepted at %0d (A+%0d, port %0d ready at %0d edges since A)", ack.accept,
                         ack.accept - accept_edge, port, ready_edges);
      if (ack.accept <= accept_edge + ACK_READY_EDGES)
        finish_with("bench", $sformatf("%s: the ack dirty was accepted at %0d, within %0d edges of the reset accept at %0d, so port %0d did not hold it back",
                                       name, ack.accept, ACK_READY_EDGES, accept_edge, port));
      if (ready_edges > ACK_READY_EDGES)
        finish_with("bench", $sformatf("%s: the ack dirty was accepted after port %0d had been ready at %0d edges since the reset accept, more than the %0d by which the fabric delivers it",
                                       name, port, ready_edges, ACK_READY_EDGES));
    end

    foreach (record_log[k])
      if (record_log[k].line == line) begin
        found++;
        record_agent = record_log[k].agent;
        record_source = record_log[k].source;
        record_edge = record_edge_log[k];
      end
    if (found > 0)
      record_text = $sformatf("%0d, the last from source %0d naming agent %0d at %0d (A+%0d)", found, record_source,
                              record_agent, record_edge, record_edge - accept_edge);
    granted = read.grant_seen ? response_name(read.grant_op) : read.retry_seen ? "retry" : "no grant";
    if (read.grant_poisoned)
      granted = {granted, " poisoned"};
    if (!read.grant_seen || read.retry_seen || read.grant_op != grant_op)
      fail("poison order", $sformatf("%s: the %s of line %s by agent %0d got %s, expected %s", name, op_name(op),
                                     line_text(line), reader, granted, response_name(grant_op)));

    // written back: no record, and a clean grant after the ack dirty
    if (answers) begin
      if (found > 0)
        fail("poison cause", $sformatf("%s: poison record for line %s naming agent %0d, source %0d, left at %0d (A+%0d), though its owner %0d sent ack dirty, which port %0d held back while not ready and accepted at %0d (A+%0d)",
                                       name, line_text(line), record_agent, record_source, record_edge, record_edge - accept_edge,
                                       owner, port, ack.accept, ack.accept - accept_edge));
      if (read.grant_seen && read.grant_poisoned)
        fail("poison cause", $sformatf("%s: the %s of line %s got %s at %0d, though its modified owner %0d wrote the data back, ack dirty accepted at %0d (A+%0d)",
                                       name, op_name(op), line_text(line), granted, read.grant_edge, owner, ack.accept,
                                       ack.accept - accept_edge));
      if (read.grant_seen && read.grant_edge <= ack.accept)
        fail("grant order", $sformatf("%s: line %s was granted at %0d, before its owner's ack dirty at %0d", name,
                                      line_text(line), read.grant_edge, ack.accept));
    end

    // lost: one tracker record, then a poisoned grant
    else begin
      if (found != 1 || record_agent != owner || record_source != 8)
        fail("poison lost", $sformatf("%s: %0d poison records for line %s, the last naming agent %0d with source %0d, expected one from the tracker naming agent %0d",
                                      name, found, line_text(line), record_agent, record_source, owner));
      if (read.grant_seen && !read.grant_poisoned)
        fail("poison order", $sformatf("%s: the %s of line %s got %s, though its modified owner %0d was reset without acknowledging",
                                       name, op_name(op), line_text(line), granted, owner));
      if (read.grant_seen && found > 0 && read.grant_edge <= record_edge)
        fail("poison order", $sformatf("%s: line %s was granted at %0d, before its poison record left at %0d", name,
                                       line_text(line), read.grant_edge, record_edge));
    end

    // with no answer, the decision waits until both ports have been ready at 32 edges after A
    if (!answers && read.grant_seen && (window_close_edge < 0 || read.grant_edge <= window_close_edge))
      fail("poison order", $sformatf("%s: line %s was granted at %0d (A+%0d), before both request ports had been ready at %0d edges since the reset accept (%s)",
                                     name, line_text(line), read.grant_edge, read.grant_edge - accept_edge, ACK_READY_EDGES,
                                     window_close_edge < 0 ? "not yet" : $sformatf("edge %0d", window_close_edge)));
    $display("d7 round %0d: %s of line %s by agent %0d, owner %0d, reset accepted at A = %0d, %s, records %s, %s at %0d (A+%0d), done at %0d after %0d cycles",
             round, op_name(op), line_text(line), reader, owner, accept_edge, answer, record_text, granted, read.grant_edge,
             read.grant_edge - accept_edge, done_edge, walk_cycles);
  endtask

  // each read, with the owner's ack dirty held at the port and with none
  task automatic run_d7_ack_port_held();
    run_limit = 40000;
    power_on();
    set_agents(256, 8);
    d7_round(0, OP_READ_UNIQUE, 1);
    d7_round(1, OP_READ_SHARED, 1);
    d7_round(2, OP_READ_UNIQUE, 0);
    d7_round(3, OP_READ_SHARED, 0);
  endtask

  function automatic int unanswered(txn reads[$]);
    int count = 0;
    foreach (reads[k])
      count += !answered(reads[k]);
    return count;
  endfunction

  function automatic bit holds_flit_of(bit [31:0] mask);
    for (int p = 0; p < 2; p++)
      if (slot_full[p] && mask[slot[p].agent] && slot[p].op != OP_ACK && slot[p].op != OP_ACK_DIRTY)
        return 1;
    return 0;
  endfunction

  // agents that stop send no retried read again
  function automatic void drop_retries(bit [31:0] mask);
    for (int k = source.retries.size() - 1; k >= 0; k--)
      if (mask[source.retries[k].agent])
        source.retries.delete(k);
  endfunction

  // Every agent keeps four reads outstanding over 8,192 lines, four tags in
  // every set of every bank, so that both request ports carry a flit in
  // nearly every cycle and the tracker stays full. Nine reads in ten are
  // read unique, one flit in twenty is an evict, and a retried read goes
  // out again 1 to 10 cycles later. The agents of domain 0 stop at edge
  // 8,300 and their domain is reset under the load of the others. Every
  // read must be answered within READ_ANSWER_LIMIT cycles of its accept,
  // and the done report must come within HOT_WALK_LIMIT cycles of the reset
  // accept.
  task automatic run_d8_grant_rotation();
    bit [31:0] stopped = core_masks[0];
    longint start_edge;
    longint accept_edge;
    longint span;
    run_limit = 26000;
    power_on();
    set_agents(8192, 4);
    fill_pool(4, 4, 0);
    source.active = 32'hffffffff;
    source.unique_per_thousand = 947;
    source.upgrade_per_thousand = 0;
    source.repeat_per_thousand = 0;
    source.evict_per_thousand = 50;
    source.ack_delay_low = 1;
    source.ack_delay_high = 16;
    source.retry_delay_low = 1;
    source.retry_delay_high = 10;
    both_presented = 0;
    measure_ports = 1;
    watch_answers = 1;
    start_edge = cycle;
    feed = 1;
    while (cycle < 8300)
      @(posedge clk);

    // domain 0 stops, and its reset is wanted once the ports hold none of its reads or evicts
    source.active &= ~stopped;
    for (int n = 0; n < 200 && holds_flit_of(stopped); n++) begin
      drop_retries(stopped);
      @(posedge clk);
    end
    reset_wanted_domain = 0;
    reset_wanted = 1;
    for (int n = 0; n < 200 && reset_wanted; n++) begin
      drop_retries(stopped);
      @(posedge clk);
    end
    if (reset_wanted) begin
      finish_with("domain reset", "the reset of domain 0 was not accepted");
      return;
    end
    accept_edge = reset_accept_edge;

    // the walk under the load of the other domains
    while (reset_busy && !done_presented && cycle - accept_edge <= HOT_WALK_LIMIT)
      @(posedge clk);
    if (!done_presented) begin
      finish_with("walk time", $sformatf("d8: no done report within %0d cycles of the reset of domain 0, accepted at %0d; %0d reads were not answered within %0d cycles of their accept, %0d of them are still unanswered",
                                         HOT_WALK_LIMIT, accept_edge, late_reads.size(), READ_ANSWER_LIMIT,
                                         unanswered(late_reads)));
      return;
    end
    cycles(1000);
    measure_ports = 0;
    span = cycle - start_edge;
    quiesce(4000);
    watch_answers = 0;
    foreach (late_reads[k])
      if (answered(late_reads[k])) begin
        answers_timed++;
        note_slowest(late_reads[k]);
      end

    if (slowest_read != null)
      $display("d8: %0d reads answered, the longest %0d cycles from accept to response, the %s of line %s by agent %0d accepted at %0d and %s, bound %0d",
               answers_timed, answer_edge(slowest_read) - slowest_read.accept, op_name(slowest_read.op),
               line_text(slowest_read.line), slowest_read.agent, slowest_read.accept, answer_text(slowest_read),
               READ_ANSWER_LIMIT);
    $display("d8: reset of domain 0 accepted at %0d, done report after %0d cycles, bound %0d", accept_edge, walk_cycles,
             HOT_WALK_LIMIT);
    $display("d8: both request ports presented a flit in %0d of %0d cycles, %0d reads, %0d evicts, %0d acknowledges, %0d retries, %0d of them while the tracker could be full",
             both_presented, span, source.reads_sent, source.evicts_sent, source.acks_sent, model.retries, model.full_retries);
    if (late_reads.size() > 0)
      $display("d8: %0d reads had no answer within %0d cycles of their accept, %0d of them answered later", late_reads.size(),
               READ_ANSWER_LIMIT, late_reads.size() - unanswered(late_reads));
    if (walk_cycles > HOT_WALK_LIMIT)
      fail("walk time", $sformatf("d8: done report %0d cycles after the accept, the bound is %0d", walk_cycles, HOT_WALK_LIMIT));
    if (both_presented * 100 < span * 95)
      fail("bench", $sformatf("d8: both request ports presented a flit in only %0d of %0d cycles", both_presented, span));
  endtask

  initial begin
    model = new();
    registers = new();
    default_masks();
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    break_c5 = $test$plusargs("break_c5");
    break_c6 = $test$plusargs("break_c6");
    break_m2 = $test$plusargs("break_m2");
    source = new(seed * 7919 + test.len());
    source.break_exclusive_write = break_c6;
    source.break_modified_read = $test$plusargs("break_reread");
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "victim": run_victim();
      "walker_race": run_walker_race();
      "grant_order": run_grant_order();
      "tracker_full": run_tracker_full();
      "parity": run_parity();
      "backpressure": run_backpressure();
      "random": run_random();
      "c1_stalled_poison": run_c1_stalled_poison();
      "c2_ungranted": run_c2_ungranted();
      "c3_evict_retry": run_c3_evict_retry();
      "c4_hot_bank": run_c4_hot_bank();
      "r7_port_share": run_r7_port_share();
      "r8_tracker_collide": run_r8_tracker_collide();
      "c5_ack_buffer": run_c5_ack_buffer();
      "c6_exclusive_clean": run_c6_exclusive_clean();
      "m2_drain_snoop": run_m2_drain_snoop();
      "d1_evict_scrub": run_d1_evict_scrub();
      "d1_evict_retried": run_d1_evict_retried();
      "d1_evict_queued": run_d1_evict_queued();
      "d2_held_line": run_d2_held_line();
      "d1_evict_snooped": run_d1_evict_snooped();
      "d3_retry_pair": run_d3_retry_pair();
      "d4_status_reset": run_d4_status_reset();
      "d5_ack_dirty_reset": run_d5_ack_dirty_reset();
      "d6_ready_workload": run_d6_ready_workload();
      "d7_ack_port_held": run_d7_ack_port_held();
      "d8_grant_rotation": run_d8_grant_rotation();
      default: finish_with("bench", $sformatf("no run is named %s", test));
    endcase
    if (!finished) begin
      quiesce(8000);
      model.final_check(cycle);
      check_counters();
      close_run();
    end
  end

endmodule
