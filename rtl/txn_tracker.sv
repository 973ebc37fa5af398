module txn_tracker
  import prs_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic                     scan_en,
  input  logic [31:0]              dead_mask_central,
  input  logic                     mask_load_central,
  input  logic                     evicts_settled,
  input  logic [1:0]               port_ready,
  input  logic [1:0]               ack_valid,
  input  logic [1:0]               read_search,
  input  logic [1:0]               entry_search,
  input  logic [1:0][2:0]          search_bank,
  input  logic [1:0][7:0]          search_set,
  input  logic [1:0][25:0]         search_tag,
  input  logic [1:0][4:0]          search_agent,
  input  logic [1:0][9:0]          search_txn_tag,
  input  logic [1:0][23:0]         search_route,
  input  logic [1:0]               search_unique,
  output logic [1:0]               open_hit,
  output logic [1:0]               free_ok,
  output logic [1:0][ENTRY_WIDTH-1:0] alloc_entry,
  input  logic [1:0]               alloc,
  output logic [1:0]               unmatched_ack,
  input  logic [7:0]               result_valid,
  input  bank_result_t [7:0]       results,
  output logic [7:0]               result_taken,
  output logic                     grant_valid,
  output logic [71:0]              grant_flit,
  output logic [ENTRY_WIDTH-1:0]   grant_entry,
  input  logic                     grant_taken,
  output logic                     snoop_valid,
  output logic [71:0]              snoop_flit,
  input  logic                     snoop_taken,
  input  logic [1:0]               free_valid,
  input  logic [1:0][ENTRY_WIDTH-1:0] free_entry,
  input  logic [1:0][4:0]          response_agent,
  input  logic [7:0]               owner_kept_valid,
  input  logic [7:0][ENTRY_WIDTH-1:0] owner_kept_entry,
  output logic                     scrub_valid,
  output logic [2:0]               scrub_bank,
  output logic [7:0]               scrub_set,
  output logic [25:0]              scrub_tag,
  output logic [ENTRY_WIDTH-1:0]   scrub_entry,
  input  logic                     scrub_taken,
  input  logic [7:0][7:0]          walk_set,
  output logic [7:0]               walk_open,
  output logic                     poison_valid,
  output poison_entry_t            poison_record,
  input  logic                     poison_taken,
  input  logic                     poison_accepted,
  output logic                     domain_busy,
  output logic                     poison_busy,
  output logic                     notice_busy
);

  localparam int N = TRACKER_ENTRIES;

  // lowest set bit through a prefix OR, so the search stays logarithmic
  function automatic logic [N-1:0] lowest_set(input logic [N-1:0] bits);
    logic [N-1:0] below;
    below = bits << 1;
    for (int step = 1; step < N; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  // entries above a one-hot pick
  function automatic logic [N-1:0] above_pick(input logic [N-1:0] pick);
    logic [N-1:0] above;
    above = pick << 1;
    for (int step = 1; step < N; step = step * 2)
      above = above | (above << step);
    return above;
  endfunction

  // rotating priority, the lowest request above the last pick first
  function automatic logic [N-1:0] rotate_pick(input logic [N-1:0] bits, input logic [N-1:0] above);
    logic [N-1:0] upper_pick;
    logic [N-1:0] any_pick;
    upper_pick = lowest_set(bits & above);
    any_pick = lowest_set(bits);
    return (|(bits & above)) ? upper_pick : any_pick;
  endfunction

  // local mask copy
  logic [31:0] dead_mask;
  logic        fence;
  logic        mask_clk;

  clock_gate u_gate_mask (
    .clk       (clk),
    .enable    (mask_load_central | core_rst),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (core_rst) begin
      dead_mask <= '0;
      fence <= 1'b0;
    end else begin
      dead_mask <= dead_mask_central;
      fence <= |dead_mask_central;
    end
  end

  // a lookup sends one snoop at most, so an entry keeps one acknowledge vector and the snooped line's tag
  logic [N-1:0] valid;
  logic [N-1:0] waiting;
  logic [N-1:0] sent;
  logic [N-1:0] poison_pending;
  logic [N-1:0] record_wait;
  logic [N-1:0] owner_modified;
  logic [N-1:0] owner_doubt;
  logic [N-1:0] notice_hit;
  logic [N-1:0] poisoned;
  logic [N-1:0] dead_requester;
  logic [N-1:0] held;
  logic [N-1:0] offered;
  logic [N-1:0] kept;
  logic [N-1:0] entry_unique;
  logic [N-1:0] entry_victim;
  logic [2:0]   entry_bank [N];
  logic [7:0]   entry_set [N];
  logic [13:0]  entry_tag_low [N];
  logic [11:0]  entry_tag_high [N];
  logic [4:0]   entry_agent [N];
  logic [9:0]   entry_txn_tag [N];
  logic [23:0]  entry_route [N];
  logic [25:0]  snoop_tag [N];
  logic [2:0]   grant_opcode [N];
  logic [4:0]   owner [N];
  logic [31:0]  vector [N];

  // search by bank and set
  logic [1:0][N-1:0] set_match;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < N; i++)
        set_match[p][i] = valid[i] & (entry_bank[i] == search_bank[p]) & (entry_set[i] == search_set[p]);
      open_hit[p] = |set_match[p];
    end
  end

  // the walker of a bank stays off a set with an open entry, so it never poisons the line of a held entry first
  logic [N-1:0] walk_match;

  always_comb begin
    walk_open = '0;
    for (int i = 0; i < N; i++) begin
      walk_match[i] = valid[i] & (entry_set[i] == walk_set[entry_bank[i]]);
      for (int b = 0; b < BANKS; b++)
        walk_open[b] = walk_open[b] | (walk_match[i] & (entry_bank[i] == 3'(b)));
    end
  end

  // the entry open on an acknowledged set is found in the search cycle and the line checked in the next
  logic [1:0]        ack_present;
  logic [1:0][N-1:0] ack_entry;
  logic [1:0][25:0]  ack_tag;
  logic [1:0][4:0]   ack_agent;

  for (genvar p = 0; p < 2; p++) begin : g_ack
    logic        ack_clk;
    logic [25:0] stored_tag;
    logic [4:0]  stored_agent;

    clock_gate u_gate_ack (
      .clk       (clk),
      .enable    (ack_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (ack_clk)
    );

    always_ff @(posedge ack_clk) begin
      stored_tag <= search_tag[p];
      stored_agent <= search_agent[p];
    end

    assign ack_tag[p] = stored_tag;
    assign ack_agent[p] = stored_agent;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_present <= '0;
      ack_entry <= '0;
    end else begin
      ack_present <= ack_valid;
      for (int p = 0; p < 2; p++)
        ack_entry[p] <= set_match[p] & waiting & {N{ack_valid[p]}};
    end
  end

  // acknowledge matching
  logic [1:0][N-1:0] ack_hit;
  logic [1:0][N-1:0] ack_clear;
  logic [1:0][N-1:0] owner_answer;
  logic [1:0][25:0]  hit_tag;
  logic [1:0][31:0]  hit_vector;
  logic [1:0][31:0]  agent_bit;
  logic [1:0]        same_line;
  logic [1:0]        matched;

  // An acknowledge from the modified owner tells that memory holds the good data, also when the owner is dead by now,
  // so it is matched by the entry's owner as well as by the vector that the mask clears.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      agent_bit[p] = 32'd1 << ack_agent[p];
      hit_tag[p] = '0;
      hit_vector[p] = '0;
      for (int i = 0; i < N; i++) begin
        ack_hit[p][i] = ack_entry[p][i] & valid[i] & waiting[i];
        hit_tag[p] = hit_tag[p] | ({26{ack_hit[p][i]}} & snoop_tag[i]);
        hit_vector[p] = hit_vector[p] | ({32{ack_hit[p][i]}} & vector[i]);
      end
      same_line[p] = hit_tag[p] == ack_tag[p];
      ack_clear[p] = ack_hit[p] & {N{same_line[p]}};
      for (int i = 0; i < N; i++)
        owner_answer[p][i] = ack_clear[p][i] & owner_modified[i] & (owner[i] == ack_agent[p]);
      matched[p] = ((|ack_hit[p]) & same_line[p] & hit_vector[p][ack_agent[p]]) | (|owner_answer[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      unmatched_ack <= '0;
    else
      unmatched_ack <= ack_present & ~matched;
  end

  // free entries, the lowest for port 0 and the highest for port 1
  logic [N-1:0] free;
  logic [N-1:0] free_reversed;
  logic [N-1:0] lowest_free;
  logic [N-1:0] highest_reversed;
  logic [N-1:0] highest_free;
  logic         any_free;
  logic         several_free;

  assign free = ~valid;
  assign lowest_free = lowest_set(free);
  assign any_free = |free;
  assign several_free = lowest_free != highest_free;

  always_comb begin
    for (int i = 0; i < N; i++)
      free_reversed[i] = free[N-1-i];
  end

  assign highest_reversed = lowest_set(free_reversed);

  always_comb begin
    for (int i = 0; i < N; i++)
      highest_free[i] = highest_reversed[N-1-i];
  end

  always_comb begin
    alloc_entry = '0;
    for (int i = 0; i < N; i++) begin
      if (lowest_free[i])
        alloc_entry[0] = alloc_entry[0] | ENTRY_WIDTH'(i);
      if (highest_free[i])
        alloc_entry[1] = alloc_entry[1] | ENTRY_WIDTH'(i);
    end
  end

  // The last free entry goes to the port with priority when both search a read. The other port is retried on the
  // search alone, whatever becomes of the priority port's read, so that neither free_ok waits for the other alloc.
  // A read that loses a same-set collision takes no part, or the two priorities could sit on opposite ports and
  // retry both reads of a set for ever. The collision comes from the port registers and the same-set bits only.
  logic free_turn;
  logic last_contested;

  assign last_contested = entry_search[0] & entry_search[1] & any_free & ~several_free;
  assign free_ok[0] = several_free | (any_free & ~(free_turn & entry_search[1]));
  assign free_ok[1] = several_free | (any_free & ~(~free_turn & entry_search[0]));

  always_ff @(posedge clk) begin
    if (core_rst)
      free_turn <= 1'b0;
    else if (last_contested)
      free_turn <= ~free_turn;
  end

  // bank results, round robin, through one register stage
  logic [2:0]   result_pointer;
  logic [2:0]   result_bank;
  logic         result_any;
  logic         result_pull;
  logic         staged_valid;
  logic [2:0]   staged_bank;
  bank_result_t taken_result;
  logic         result_accept;
  logic [31:0]  result_vector;
  logic         staged_live;
  logic         staged_lost;
  logic [1:0]   snoop_count;
  logic         staged_clk;

  logic [7:0] result_upper;
  logic [7:0] result_scan;
  logic [7:0] result_pick;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      result_upper[b] = result_valid[b] & (3'(b) >= result_pointer);
  end

  assign result_scan = (|result_upper) ? result_upper : result_valid;
  assign result_any = |result_valid;

  assign result_pick = 8'(lowest_set(N'(result_scan)));

  always_comb begin
    result_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (result_pick[b])
        result_bank = result_bank | 3'(b);
    end
  end

  assign result_vector = taken_result.vector & ~dead_mask;
  assign result_accept = staged_valid & ((snoop_count != 2'd2) | taken_result.free | ~staged_live);
  assign result_pull = result_any & (~staged_valid | result_accept);

  assign result_taken = result_pick & {8{result_pull}};

  clock_gate u_gate_staged (
    .clk       (clk),
    .enable    (result_pull),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  bank_result_t picked_result;

  always_comb begin
    picked_result = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (result_pick[b])
        picked_result = picked_result | results[b];
    end
  end

  // The staged vector is judged against the mask ahead of time, so the accept and the entry writes after it do not
  // wait for the mask. The judgement is made again when the mask changes under a staged result.
  logic [31:0] mask_next;
  logic        pick_live;
  logic        pick_lost;
  logic        pulled_live;
  logic        pulled_lost;
  logic        rejudged;
  logic        rejudged_live;
  logic        rejudged_lost;
  logic        judge_clk;

  assign mask_next = mask_load_central ? dead_mask_central : dead_mask;
  assign pick_live = |(picked_result.vector & ~mask_next);
  assign pick_lost = picked_result.owner_modified & (|(picked_result.vector & mask_next));

  always_ff @(posedge staged_clk) begin
    taken_result <= picked_result;
    staged_bank <= result_bank;
    pulled_live <= pick_live;
    pulled_lost <= pick_lost;
  end

  clock_gate u_gate_judge (
    .clk       (clk),
    .enable    (result_pull | mask_load_central),
    .scan_en   (scan_en),
    .gated_clk (judge_clk)
  );

  always_ff @(posedge judge_clk) begin
    rejudged <= ~result_pull;
    rejudged_live <= |(taken_result.vector & ~mask_next);
    rejudged_lost <= taken_result.owner_modified & (|(taken_result.vector & mask_next));
  end

  assign staged_live = rejudged ? rejudged_live : pulled_live;
  assign staged_lost = rejudged ? rejudged_lost : pulled_lost;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_pointer <= '0;
      staged_valid <= 1'b0;
    end else begin
      if (result_pull)
        result_pointer <= result_bank + 3'd1;
      if (result_pull)
        staged_valid <= 1'b1;
      else if (result_accept)
        staged_valid <= 1'b0;
    end
  end

  // snoop buffer
  logic [71:0] snoop_slot [2];
  logic        snoop_head;
  logic        snoop_tail;
  logic        snoop_push;
  logic        snoop_pop;
  logic [71:0] snoop_new;
  logic [1:0]  snoop_clk;

  assign snoop_push = result_accept & ~taken_result.free & staged_live;
  assign snoop_pop = snoop_taken & (snoop_count != 2'd0);
  assign snoop_tail = snoop_head ^ snoop_count[0];
  assign snoop_valid = snoop_count != 2'd0;
  assign snoop_flit = snoop_slot[snoop_head];
  assign snoop_new = {taken_result.downgrade ? RSP_SNOOP_DOWNGRADE : RSP_SNOOP_INVALIDATE,
                      result_vector, taken_result.tag, taken_result.set, staged_bank};

  for (genvar k = 0; k < 2; k++) begin : g_snoop
    logic [71:0] stored;

    clock_gate u_gate_snoop (
      .clk       (clk),
      .enable    (snoop_push & (snoop_tail == 1'(k))),
      .scan_en   (scan_en),
      .gated_clk (snoop_clk[k])
    );

    always_ff @(posedge snoop_clk[k]) begin
      stored <= snoop_new;
    end

    assign snoop_slot[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      snoop_count <= '0;
      snoop_head <= 1'b0;
    end else begin
      snoop_count <= snoop_count + {1'b0, snoop_push} - {1'b0, snoop_pop};
      if (snoop_pop)
        snoop_head <= ~snoop_head;
    end
  end

  // owner of a modified line, for its poison record
  logic [4:0] result_owner;

  always_comb begin
    result_owner = '0;
    for (int a = 0; a < AGENTS; a++) begin
      if (taken_result.vector[a])
        result_owner = result_owner | 5'(a);
    end
  end

  // dead requesters are found by a scan of one entry a cycle after each mask change
  logic [ENTRY_WIDTH-1:0] scan_index;
  logic       scanning;
  logic [4:0] scan_agent;

  always_comb begin
    scan_agent = '0;
    for (int i = 0; i < N; i++) begin
      if (scan_index == ENTRY_WIDTH'(i))
        scan_agent = entry_agent[i];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      scan_index <= '0;
      scanning <= 1'b0;
    end else if (mask_load_central) begin
      scan_index <= '0;
      scanning <= 1'b1;
    end else if (scanning) begin
      scan_index <= scan_index + 1'b1;
      if (scan_index == ENTRY_WIDTH'(N - 1))
        scanning <= 1'b0;
    end
  end

  // A dead owner's acknowledge can wait at a request port that the slice itself holds not ready, so the window for
  // it closes only once each port has been ready at 32 edges after the accept. The transfer edge in the cycle of the
  // mask load counts.
  logic [1:0][5:0] ready_edges;
  logic [1:0]      ready_enough;
  logic            window_closed;

  always_comb begin
    for (int p = 0; p < 2; p++)
      ready_enough[p] = ready_edges[p] == 6'd32;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_edges <= '0;
      window_closed <= 1'b0;
    end else if (mask_load_central) begin
      for (int p = 0; p < 2; p++)
        ready_edges[p] <= {5'd0, port_ready[p]};
      window_closed <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        if (port_ready[p] & ~ready_enough[p])
          ready_edges[p] <= ready_edges[p] + 6'd1;
      window_closed <= &ready_enough;
    end
  end

  // grant and poison selection
  logic [N-1:0] grant_ready;
  logic [N-1:0] grant_pick;
  logic [N-1:0] poison_pick;
  logic         grant_load;
  logic         poison_load;
  logic [N-1:0] scrub_pick;
  logic         scrub_load;

  always_comb begin
    for (int i = 0; i < N; i++)
      grant_ready[i] = valid[i] & waiting[i] & ~sent[i] & ~poison_pending[i] & ~record_wait[i] & ~(|vector[i])
                     & ~(owner_doubt[i] & owner_modified[i]);
  end

  // each choice rotates past its last pick, so no waiting entry is passed over more than N - 1 times
  logic [N-1:0] grant_above;
  logic [N-1:0] poison_above;
  logic [N-1:0] scrub_above;

  assign grant_pick = rotate_pick(grant_ready & ~dead_requester, grant_above);
  assign poison_pick = rotate_pick(poison_pending, poison_above);
  assign grant_load = (~grant_valid | grant_taken) & (|grant_pick);
  assign poison_load = (~poison_valid | poison_taken) & (|poison_pick);
  assign scrub_pick = rotate_pick(held & ~offered, scrub_above);
  assign scrub_load = (~scrub_valid | scrub_taken) & (|scrub_pick);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      grant_above <= '0;
      poison_above <= '0;
      scrub_above <= '0;
    end else begin
      if (grant_load)
        grant_above <= above_pick(grant_pick);
      if (poison_load)
        poison_above <= above_pick(poison_pick);
      if (scrub_load)
        scrub_above <= above_pick(scrub_pick);
    end
  end

  // Records are numbered in the order they leave the poison register. An entry holds at most one record in flight,
  // so the numbers of the records in flight differ modulo the entry count.
  logic [TRACKER_RECORD_WIDTH-1:0] record_produced;
  logic [TRACKER_RECORD_WIDTH-1:0] record_accepted;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_produced <= '0;
      record_accepted <= '0;
    end else begin
      if (poison_load)
        record_produced <= record_produced + 1'b1;
      if (poison_accepted)
        record_accepted <= record_accepted + 1'b1;
    end
  end

  // entry state
  logic [N-1:0] alloc0_write;
  logic [N-1:0] alloc1_write;
  logic [N-1:0] fields_write;
  logic [N-1:0] result_write;
  logic [N-1:0] port_free;
  logic [N-1:0] port_hold;
  logic [N-1:0] kept_write;
  logic [1:0]   free_dead;

  // the request fields of a free entry are written before the retry decision is known
  always_comb begin
    for (int i = 0; i < N; i++) begin
      alloc0_write[i] = alloc[0] & lowest_free[i];
      alloc1_write[i] = alloc[1] & highest_free[i];
      fields_write[i] = (read_search[0] & lowest_free[i]) | (read_search[1] & highest_free[i]);
      result_write[i] = result_accept & ~taken_result.notice & (taken_result.entry == ENTRY_WIDTH'(i));
      notice_hit[i] = result_accept & taken_result.notice & valid[i] & waiting[i] & (entry_bank[i] == staged_bank)
                    & (entry_set[i] == taken_result.set) & (snoop_tag[i] == taken_result.tag)
                    & (owner[i] == taken_result.agent);
      port_free[i] = (free_valid[0] & (free_entry[0] == ENTRY_WIDTH'(i))) | (free_valid[1] & (free_entry[1] == ENTRY_WIDTH'(i)));
    end
  end

  // A grant accepted for a dead requester holds its entry for a scrub, unless the requester already owned the line
  // modified. The mask is read with the agent of the flit on each response port, beside the free that the transfer
  // makes, since the scan may not have reached the entry yet.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      free_dead[p] <= dead_mask[response_agent[p]];
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      port_hold[i] = ((free_valid[0] & free_dead[0] & (free_entry[0] == ENTRY_WIDTH'(i)))
                    | (free_valid[1] & free_dead[1] & (free_entry[1] == ENTRY_WIDTH'(i)))) & ~kept[i];
      kept_write[i] = 1'b0;
      for (int b = 0; b < BANKS; b++)
        kept_write[i] = kept_write[i] | (owner_kept_valid[b] & (owner_kept_entry[b] == ENTRY_WIDTH'(i)));
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic        alloc_clk;
    logic        vector_clk;
    logic        result_clk;
    logic [31:0] clear;
    logic        owner_acked;
    logic        owner_lost;
    logic        owner_decided;
    logic [2:0]  stored_bank;
    logic [7:0]  stored_set;
    logic [13:0] stored_tag_low;
    logic [11:0] stored_tag_high;
    logic [4:0]  stored_agent;
    logic [9:0]  stored_txn_tag;
    logic [23:0] stored_route;
    logic        stored_unique;
    logic [25:0] stored_snoop_tag;
    logic [2:0]  stored_grant_opcode;
    logic [4:0]  stored_owner;
    logic        stored_victim;
    logic [31:0] stored_vector;

    assign entry_bank[i] = stored_bank;
    assign entry_set[i] = stored_set;
    assign entry_tag_low[i] = stored_tag_low;
    assign entry_tag_high[i] = stored_tag_high;
    assign entry_agent[i] = stored_agent;
    assign entry_txn_tag[i] = stored_txn_tag;
    assign entry_route[i] = stored_route;
    assign entry_unique[i] = stored_unique;
    assign snoop_tag[i] = stored_snoop_tag;
    assign grant_opcode[i] = stored_grant_opcode;
    assign owner[i] = stored_owner;
    assign entry_victim[i] = stored_victim;
    assign vector[i] = stored_vector;

    assign clear = ({32{ack_clear[0][i]}} & agent_bit[0]) | ({32{ack_clear[1][i]}} & agent_bit[1]);
    assign owner_acked = owner_answer[0][i] | owner_answer[1][i];
    assign owner_lost = waiting[i] & owner_modified[i] & (|(stored_vector & dead_mask));
    // A dead modified owner's data counts as lost only once every evict of the domain has been looked up, since an
    // evict that crossed the snoop tells that the owner wrote its data back. The decision also waits for the
    // acknowledge window, for an acknowledge that the owner sent before the accept.
    assign owner_decided = owner_doubt[i] & owner_modified[i] & evicts_settled & window_closed & ~notice_hit[i]
                         & ~owner_acked;

    // request fields, written at allocation
    clock_gate u_gate_alloc (
      .clk       (clk),
      .enable    (fields_write[i]),
      .scan_en   (scan_en),
      .gated_clk (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      if (alloc0_write[i]) begin
        stored_bank <= search_bank[0];
        stored_set <= search_set[0];
        stored_tag_low <= search_tag[0][13:0];
        stored_tag_high <= search_tag[0][25:14];
        stored_agent <= search_agent[0];
        stored_txn_tag <= search_txn_tag[0];
        stored_route <= search_route[0];
        stored_unique <= search_unique[0];
      end else begin
        stored_bank <= search_bank[1];
        stored_set <= search_set[1];
        stored_tag_low <= search_tag[1][13:0];
        stored_tag_high <= search_tag[1][25:14];
        stored_agent <= search_agent[1];
        stored_txn_tag <= search_txn_tag[1];
        stored_route <= search_route[1];
        stored_unique <= search_unique[1];
      end
    end

    // lookup outcome
    clock_gate u_gate_result (
      .clk       (clk),
      .enable    (result_write[i]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      stored_snoop_tag <= taken_result.tag;
      stored_grant_opcode <= taken_result.grant_opcode;
      stored_owner <= result_owner;
      stored_victim <= taken_result.victim;
    end

    // acknowledge vector, masked when written and while the fence holds
    clock_gate u_gate_vector (
      .clk       (clk),
      .enable    (result_write[i] | ack_entry[0][i] | ack_entry[1][i] | fence),
      .scan_en   (scan_en),
      .gated_clk (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      if (result_write[i])
        stored_vector <= result_vector;
      else
        stored_vector <= stored_vector & ~clear & ~dead_mask;
    end

    // occupancy; an allocation only finds free entries, so it meets no other update
    logic entry_free;

    assign entry_free = (result_write[i] & taken_result.free) | (port_free[i] & ~port_hold[i]);

    always_ff @(posedge clk) begin
      if (core_rst)
        valid[i] <= 1'b0;
      else if (alloc0_write[i] | alloc1_write[i])
        valid[i] <= 1'b1;
      else if (entry_free)
        valid[i] <= 1'b0;
    end

    // control, left clear by the free
    always_ff @(posedge clk) begin
      if (core_rst) begin
        waiting[i] <= 1'b0;
        sent[i] <= 1'b0;
        poison_pending[i] <= 1'b0;
        owner_modified[i] <= 1'b0;
        owner_doubt[i] <= 1'b0;
        poisoned[i] <= 1'b0;
      end else if (result_write[i]) begin
        if (~taken_result.free) begin
          waiting[i] <= 1'b1;
          owner_modified[i] <= taken_result.owner_modified;
          owner_doubt[i] <= staged_lost;
          poison_pending[i] <= 1'b0;
          poisoned[i] <= taken_result.poisoned;
        end else begin
          waiting[i] <= 1'b0;
          sent[i] <= 1'b0;
          owner_modified[i] <= 1'b0;
          owner_doubt[i] <= 1'b0;
        end
      end else begin
        if (entry_free) begin
          waiting[i] <= 1'b0;
          sent[i] <= 1'b0;
          owner_modified[i] <= 1'b0;
          owner_doubt[i] <= 1'b0;
        end
        if (grant_load & grant_pick[i])
          sent[i] <= 1'b1;
        if (owner_lost)
          owner_doubt[i] <= 1'b1;
        if (notice_hit[i])
          owner_modified[i] <= 1'b0;
        if (owner_acked) begin
          owner_modified[i] <= 1'b0;
          owner_doubt[i] <= 1'b0;
        end
        if (owner_decided) begin
          poison_pending[i] <= 1'b1;
          owner_modified[i] <= 1'b0;
          owner_doubt[i] <= 1'b0;
          if (~entry_victim[i])
            poisoned[i] <= 1'b1;
        end
        if (poison_load & poison_pick[i])
          poison_pending[i] <= 1'b0;
      end
    end

    // own record, from its load until the poison port has accepted it
    logic                            record_clk;
    logic [TRACKER_RECORD_WIDTH-1:0] stored_record;

    clock_gate u_gate_record (
      .clk       (clk),
      .enable    (poison_load & poison_pick[i]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored_record <= record_produced;
    end

    always_ff @(posedge clk) begin
      if (core_rst)
        record_wait[i] <= 1'b0;
      else if (poison_load & poison_pick[i])
        record_wait[i] <= 1'b1;
      else if (poison_accepted & (stored_record == record_accepted))
        record_wait[i] <= 1'b0;
    end

    // requester of the domain under reset, cleared while the entry is free so that no allocation inherits it
    always_ff @(posedge clk) begin
      if (core_rst | ~fence | ~valid[i])
        dead_requester[i] <= 1'b0;
      else if (scanning & (scan_index == ENTRY_WIDTH'(i)))
        dead_requester[i] <= dead_mask[scan_agent];
    end

    // An entry of a dead requester that no response port has taken a grant for is held once no acknowledge is awaited,
    // and is freed by the result of the scrub of its line.
    always_ff @(posedge clk) begin
      if (core_rst | ~valid[i]) begin
        held[i] <= 1'b0;
        offered[i] <= 1'b0;
        kept[i] <= 1'b0;
      end else begin
        if ((grant_ready[i] & dead_requester[i]) | port_hold[i])
          held[i] <= 1'b1;
        if (scrub_load & scrub_pick[i])
          offered[i] <= 1'b1;
        if (kept_write[i])
          kept[i] <= 1'b1;
      end
    end
  end

  // grant register
  logic [71:0] grant_next;
  logic [ENTRY_WIDTH-1:0] grant_entry_next;
  logic        grant_clk;

  always_comb begin
    grant_next = '0;
    grant_entry_next = '0;
    for (int i = 0; i < N; i++) begin
      if (grant_pick[i]) begin
        grant_next = grant_next
                   | {grant_opcode[i], entry_agent[i], entry_txn_tag[i], entry_route[i], poisoned[i],
                      entry_unique[i] ? OP_READ_UNIQUE : OP_READ_SHARED,
                      entry_tag_low[i], entry_set[i], entry_bank[i]};
        grant_entry_next = grant_entry_next | ENTRY_WIDTH'(i);
      end
    end
  end

  clock_gate u_gate_grant (
    .clk       (clk),
    .enable    (grant_load),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_flit <= grant_next;
    grant_entry <= grant_entry_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      grant_valid <= 1'b0;
    else if (grant_load)
      grant_valid <= 1'b1;
    else if (grant_taken)
      grant_valid <= 1'b0;
  end

  // poison register
  poison_entry_t poison_next;
  logic          poison_clk;

  always_comb begin
    poison_next = '0;
    for (int i = 0; i < N; i++) begin
      if (poison_pick[i]) begin
        poison_next.agent = poison_next.agent | owner[i];
        poison_next.address = poison_next.address | {snoop_tag[i], entry_set[i], entry_bank[i]};
      end
    end
  end

  clock_gate u_gate_poison (
    .clk       (clk),
    .enable    (poison_load),
    .scan_en   (scan_en),
    .gated_clk (poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    poison_record <= poison_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      poison_valid <= 1'b0;
    else if (poison_load)
      poison_valid <= 1'b1;
    else if (poison_taken)
      poison_valid <= 1'b0;
  end

  // scrub register, one held entry at a time for all banks
  logic [41:0] scrub_next;
  logic        scrub_clk;

  always_comb begin
    scrub_next = '0;
    for (int i = 0; i < N; i++) begin
      if (scrub_pick[i])
        scrub_next = scrub_next | {entry_bank[i], entry_set[i], entry_tag_high[i], entry_tag_low[i], ENTRY_WIDTH'(i)};
    end
  end

  clock_gate u_gate_scrub (
    .clk       (clk),
    .enable    (scrub_load),
    .scan_en   (scan_en),
    .gated_clk (scrub_clk)
  );

  always_ff @(posedge scrub_clk) begin
    {scrub_bank, scrub_set, scrub_tag, scrub_entry} <= scrub_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      scrub_valid <= 1'b0;
    else if (scrub_load)
      scrub_valid <= 1'b1;
    else if (scrub_taken)
      scrub_valid <= 1'b0;
  end

  // drain status
  always_ff @(posedge clk) begin
    if (core_rst) begin
      domain_busy <= 1'b0;
      poison_busy <= 1'b0;
      notice_busy <= 1'b0;
    end else begin
      domain_busy <= scanning | (|(valid & dead_requester));
      poison_busy <= (|poison_pending) | (|(owner_doubt & owner_modified)) | poison_valid;
      notice_busy <= staged_valid & taken_result.dead;
    end
  end

endmodule
