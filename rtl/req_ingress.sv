module req_ingress
  import prs_pkg::*;
(
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [79:0]   req_flit,
  input  logic          core_ready,
  input  logic [31:0]   dead_mask_central,
  input  logic          mask_load_central,
  input  logic [95:0]   agent_domains,
  input  logic [31:0]   queue_counts,
  input  logic [7:0]    other_stage_banks,
  output logic [7:0]    stage_banks,
  output bank_request_t stage_request,
  output logic          present,
  output logic [10:0]   present_index,
  output logic [7:0]    new_banks,
  input  logic          other_present,
  input  logic [10:0]   other_index,
  input  logic [7:0]    other_new_banks,
  input  logic [7:0]    queue_first,
  input  logic [7:0]    collide_first,
  output logic          ack_valid,
  output logic          read_search,
  output logic          entry_search,
  output logic [2:0]    search_bank,
  output logic [7:0]    search_set,
  output logic [25:0]   search_tag,
  output logic [4:0]    search_agent,
  output logic [9:0]    search_txn_tag,
  output logic [23:0]   search_route,
  output logic          search_unique,
  input  logic          open_hit,
  input  logic          free_ok,
  input  logic [ENTRY_WIDTH-1:0] alloc_entry,
  output logic          alloc,
  output logic          retry_valid,
  output logic [71:0]   retry_flit,
  input  logic          retry_taken,
  output logic          fence_drop,
  output logic          reserved_drop,
  output logic          dead_held
);

  // local mask copy
  logic [31:0] dead_mask;
  logic        mask_clk;

  clock_gate u_gate_mask (
    .clk       (clk),
    .enable    (mask_load_central | core_rst),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (core_rst)
      dead_mask <= '0;
    else
      dead_mask <= dead_mask_central;
  end

  // port register, decoded on the way in
  logic        ready;
  logic        accept;
  logic [31:0] mask_next;
  logic [3:0]  accept_opcode;
  logic [4:0]  accept_agent;
  logic        new_valid;
  logic [79:0] new_flit;
  logic        new_dead;
  logic        new_read;
  logic        new_unique;
  logic        new_evict;
  logic        new_ack;
  logic        new_clk;

  assign req_ready = ready & ~core_rst;
  assign accept = req_valid & req_ready;
  // The fence bit comes from the mask that the local copy holds after this edge, so every flit is judged by the
  // mask of its accept cycle, however long it waits afterwards.
  assign mask_next = mask_load_central ? dead_mask_central : dead_mask;
  assign accept_opcode = req_flit[REQ_OPCODE_LSB +: 4];
  assign accept_agent = req_flit[REQ_AGENT_LSB +: 5];

  clock_gate u_gate_new (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_flit <= req_flit;
    new_dead <= mask_next[accept_agent];
    new_read <= (accept_opcode == OP_READ_SHARED) | (accept_opcode == OP_READ_UNIQUE);
    new_unique <= accept_opcode == OP_READ_UNIQUE;
    new_evict <= accept_opcode == OP_EVICT;
    new_ack <= (accept_opcode == OP_ACK) | (accept_opcode == OP_ACK_DIRTY);
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      new_valid <= 1'b0;
    else
      new_valid <= accept;
  end

  // decision, in the cycle after the accept
  logic [36:0] address;
  logic [2:0]  bank;
  logic [7:0]  set;
  logic        live;
  logic        needs_bank;
  logic        collide;
  logic        retry;

  assign address = new_flit[REQ_ADDRESS_LSB +: ADDRESS_WIDTH];
  assign bank = address[2:0];
  assign set = address[SET_LSB +: 8];
  assign live = new_valid & ~new_dead;
  assign needs_bank = live & (new_read | new_evict);

  // An evict is never retried, because it tells that memory holds the good data, and an agent whose domain is being
  // reset may never send a retried evict again. Only two reads of one set collide.
  assign present = needs_bank & new_read;
  assign present_index = {set, bank};
  assign collide = other_present & (other_index == present_index) & ~collide_first[bank];
  assign retry = present & (open_hit | collide | ~free_ok);
  assign alloc = read_search & ~retry;

  // tracker search; an acknowledge passes the fence, since a dead owner's acknowledge sent before the accept tells
  // that its data was written back
  assign ack_valid = new_valid & new_ack;
  assign read_search = needs_bank & new_read;
  assign entry_search = read_search & ~collide;
  assign search_bank = bank;
  assign search_set = set;
  assign search_tag = address[TAG_LSB +: TAG_WIDTH];
  assign search_agent = new_flit[REQ_AGENT_LSB +: 5];
  assign search_txn_tag = new_flit[REQ_TAG_LSB +: TXN_TAG_WIDTH];
  assign search_route = new_flit[REQ_ROUTE_LSB +: ROUTE_WIDTH];
  assign search_unique = new_unique;

  // decided flits that wait for queue or retry room, in order
  localparam int HOLD_WIDTH = $clog2(HOLD_DEPTH);

  logic [79:0]            hold_flit [HOLD_DEPTH];
  logic [HOLD_DEPTH-1:0]  hold_retry;
  logic [ENTRY_WIDTH-1:0] hold_entry [HOLD_DEPTH];
  logic [HOLD_WIDTH:0]    hold_count;
  logic [HOLD_WIDTH-1:0]  hold_head;
  logic [HOLD_WIDTH-1:0]  hold_tail;
  logic                   hold_empty;
  logic                   push_bound;
  logic [HOLD_DEPTH-1:0]  hold_clk;

  assign hold_empty = hold_count == '0;
  assign hold_tail = hold_head + hold_count[HOLD_WIDTH-1:0];

  // A flit in the port register always finds the tail slot free, so the slot is written whenever the flit may have
  // to wait, before the decision is known.
  for (genvar k = 0; k < HOLD_DEPTH; k++) begin : g_hold
    logic [79:0]            stored_flit;
    logic                   stored_retry;
    logic [ENTRY_WIDTH-1:0] stored_entry;

    clock_gate u_gate_hold (
      .clk       (clk),
      .enable    (push_bound & (hold_tail == HOLD_WIDTH'(k))),
      .scan_en   (scan_en),
      .gated_clk (hold_clk[k])
    );

    always_ff @(posedge hold_clk[k]) begin
      stored_flit <= new_flit;
      stored_retry <= retry;
      stored_entry <= alloc_entry;
    end

    assign hold_flit[k] = stored_flit;
    assign hold_retry[k] = stored_retry;
    assign hold_entry[k] = stored_entry;
  end

  // the oldest decided flit, from the hold or straight from the port register
  logic                   candidate_valid;
  logic [79:0]            candidate_flit;
  logic                   candidate_retry;
  logic [ENTRY_WIDTH-1:0] candidate_entry;
  logic [3:0]             candidate_opcode;
  logic [4:0]             candidate_agent;
  logic [36:0]            candidate_address;
  logic [2:0]             candidate_bank;

  assign candidate_valid = ~hold_empty | needs_bank;
  assign candidate_flit = hold_empty ? new_flit : hold_flit[hold_head];
  assign candidate_retry = hold_empty ? retry : hold_retry[hold_head];
  assign candidate_entry = hold_empty ? alloc_entry : hold_entry[hold_head];
  assign candidate_opcode = candidate_flit[REQ_OPCODE_LSB +: 4];
  assign candidate_agent = candidate_flit[REQ_AGENT_LSB +: 5];
  assign candidate_address = candidate_flit[REQ_ADDRESS_LSB +: ADDRESS_WIDTH];
  assign candidate_bank = candidate_address[2:0];

  // bank queue space, counted without the pops in flight so a queue never overruns
  logic [3:0] queued;
  logic [1:0] staged;
  logic       ahead;
  logic [4:0] used;
  logic       room;
  logic [2:0] retry_count;
  logic       retry_full;

  assign queued = queue_counts[4*candidate_bank +: 4];
  assign staged = {1'b0, stage_banks[candidate_bank]} + {1'b0, other_stage_banks[candidate_bank]};
  assign ahead = other_new_banks[candidate_bank] & ~queue_first[candidate_bank];
  assign used = {1'b0, queued} + {3'b0, staged} + {4'b0, ahead};
  assign room = used < 5'(QUEUE_DEPTH);
  assign retry_full = retry_count == 3'(RETRY_DEPTH);
  assign new_banks = candidate_valid ? (8'd1 << candidate_bank) : 8'd0;

  // hold advance
  logic fire;
  logic enqueue;
  logic retry_push;
  logic hold_push;
  logic hold_pop;
  logic [HOLD_WIDTH:0] hold_bound;

  assign fire = candidate_valid & (candidate_retry ? ~retry_full : room);
  assign enqueue = fire & ~candidate_retry;
  assign retry_push = fire & candidate_retry;
  assign hold_push = needs_bank & ~(hold_empty & fire);
  assign hold_pop = ~hold_empty & fire;

  // Ready leaves a hold slot for the flit now in the port register and one for a flit accepted in this cycle. The
  // push is bounded without the search result, which keeps the tracker out of the ready path.
  assign push_bound = needs_bank & ~(hold_empty & room & ~retry_full);
  assign hold_bound = hold_count - (HOLD_WIDTH+1)'(hold_pop) + (HOLD_WIDTH+1)'(push_bound);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_count <= '0;
      hold_head <= '0;
      ready <= 1'b0;
    end else begin
      hold_count <= hold_count + (HOLD_WIDTH+1)'(hold_push) - (HOLD_WIDTH+1)'(hold_pop);
      if (hold_pop)
        hold_head <= hold_head + 1'b1;
      ready <= core_ready & ((hold_bound < (HOLD_WIDTH+1)'(HOLD_DEPTH - 1))
                             | ((hold_bound == (HOLD_WIDTH+1)'(HOLD_DEPTH - 1)) & ~accept));
    end
  end

  // ingress stage register
  logic          stage_clk;
  bank_request_t request;

  always_comb begin
    request.kind = (candidate_opcode == OP_EVICT) ? KIND_EVICT
                 : ((candidate_opcode == OP_READ_UNIQUE) ? KIND_READ_UNIQUE : KIND_READ_SHARED);
    request.agent = candidate_agent;
    request.dead = dead_mask[candidate_agent];
    request.domain = agent_domains[3*candidate_agent +: 3];
    request.txn_tag = candidate_flit[REQ_TAG_LSB +: TXN_TAG_WIDTH];
    request.route = candidate_flit[REQ_ROUTE_LSB +: ROUTE_WIDTH];
    request.tag = candidate_address[TAG_LSB +: TAG_WIDTH];
    request.set = candidate_address[SET_LSB +: 8];
    request.entry = candidate_entry;
  end

  clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (candidate_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_request <= request;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      stage_banks <= '0;
    else
      stage_banks <= enqueue ? (8'd1 << candidate_bank) : 8'd0;
  end

  // retry buffer
  logic [71:0]      retry_slot [RETRY_DEPTH];
  logic [1:0]       retry_head;
  logic [1:0]       retry_tail;
  logic             retry_pop;
  logic [71:0]      retry_new;
  logic [RETRY_DEPTH-1:0] retry_clk;

  assign retry_tail = retry_head + retry_count[1:0];
  assign retry_pop = retry_taken & (retry_count != 3'd0);
  assign retry_valid = retry_count != 3'd0;
  assign retry_flit = retry_slot[retry_head];
  assign retry_new = {RSP_RETRY, candidate_agent, candidate_flit[REQ_TAG_LSB +: TXN_TAG_WIDTH],
                      candidate_flit[REQ_ROUTE_LSB +: ROUTE_WIDTH], 1'b0, candidate_opcode, candidate_address[24:0]};

  for (genvar k = 0; k < RETRY_DEPTH; k++) begin : g_retry
    logic [71:0] stored;

    clock_gate u_gate_retry (
      .clk       (clk),
      .enable    (candidate_valid & ~retry_full & (retry_tail == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (retry_clk[k])
    );

    always_ff @(posedge retry_clk[k]) begin
      stored <= retry_new;
    end

    assign retry_slot[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      retry_count <= '0;
      retry_head <= '0;
    end else begin
      retry_count <= retry_count + {2'b0, retry_push} - {2'b0, retry_pop};
      if (retry_pop)
        retry_head <= retry_head + 2'd1;
    end
  end

  // flits of dead agents that are still ahead of their bank queue
  logic [4:0]            port_agent;
  logic [HOLD_DEPTH-1:0] hold_valid;
  logic [HOLD_DEPTH-1:0] hold_dead;
  logic                  stage_dead;

  assign port_agent = new_flit[REQ_AGENT_LSB +: 5];

  always_comb begin
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      hold_valid[k] = (HOLD_WIDTH+1)'(HOLD_WIDTH'(k - int'(hold_head))) < hold_count;
      hold_dead[k] = hold_valid[k] & dead_mask[hold_flit[k][REQ_AGENT_LSB +: 5]];
    end
  end

  assign stage_dead = (|stage_banks) & stage_request.dead;

  always_ff @(posedge clk) begin
    if (core_rst)
      dead_held <= 1'b0;
    else
      dead_held <= (needs_bank & dead_mask[port_agent]) | (|hold_dead) | stage_dead;
  end

  // drop counts
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fence_drop <= 1'b0;
      reserved_drop <= 1'b0;
    end else begin
      fence_drop <= new_valid & new_dead & ~new_ack;
      reserved_drop <= live & ~new_read & ~new_evict & ~new_ack;
    end
  end

endmodule
