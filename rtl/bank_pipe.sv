module bank_pipe
  import prs_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic [31:0]   dead_mask_central,
  input  logic          mask_load_central,
  input  logic          walk_start_central,
  input  logic          poison_open_central,
  output logic          queue_mark,
  output logic          dead_in_pipe,
  input  logic          head_valid,
  input  bank_request_t head,
  output logic          pop,
  input  logic [3:0]    queue_count,
  input  logic          scrub_valid,
  input  bank_request_t scrub,
  output logic          scrub_taken,
  output logic [7:0]    walk_set,
  input  logic          walk_open,
  output logic          ram_chip_enable,
  output logic          ram_write_enable,
  output logic [7:0]    ram_address,
  output logic [127:0]  ram_write_data,
  input  logic [127:0]  ram_read_data,
  output logic          response_valid,
  output logic [71:0]   response_flit,
  output logic [ENTRY_WIDTH-1:0] response_entry,
  input  logic          response_taken,
  output logic          result_valid,
  output bank_result_t  result,
  input  logic          result_taken,
  output logic          owner_kept_valid,
  output logic [ENTRY_WIDTH-1:0] owner_kept_entry,
  output logic          poison_valid,
  output poison_entry_t poison_head,
  input  logic          poison_taken,
  input  logic          poison_accepted,
  output logic [1:0]    parity_event,
  output logic [7:0]    parity_set,
  input  logic          inject_arm,
  output logic          inject_done,
  output logic          init_done,
  output logic          walk_done,
  output logic          drained
);

  // local mask copy
  logic [31:0] dead_mask;
  logic        walk_start;
  logic        poison_open;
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

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walk_start <= 1'b0;
      poison_open <= 1'b0;
    end else begin
      walk_start <= walk_start_central;
      poison_open <= poison_open_central;
    end
  end

  // pipeline state
  logic          s1_valid;
  logic          s1_replay;
  bank_request_t s1_request;
  logic          s1_scrub;
  logic          s2_valid;
  bank_request_t s2_request;
  logic          s2_scrub;
  logic [127:0]  s2_data;
  logic [1:0]    s2_left;
  logic [1:0]    s2_match;
  logic          s3_valid;
  logic          s3_fresh;
/* verilator lint_off UNUSEDSIGNAL */
  bank_request_t s3_request;
/* verilator lint_on UNUSEDSIGNAL */
  logic          s3_scrub;
  logic [62:0]   s3_way0;
  logic [62:0]   s3_way1;
  logic [1:0]    s3_changed;
  logic          s3_grant_now;
  logic          s3_result_wait;
  logic          s3_result_free;
  logic [2:0]    s3_grant_opcode;
  logic          s3_poisoned;
  logic          s3_downgrade;
  logic          s3_victim;
  logic          s3_owner_modified;
  logic          s3_owner_kept;
  logic [31:0]   s3_snoop_vector;
  logic [25:0]   s3_snoop_tag;
  logic          s3_notice;
  logic [1:0]    s3_poison;
  logic [1:0]    s3_numbered;
  logic [4:0]    s3_poison_agent0;
  logic [4:0]    s3_poison_agent1;
  logic [25:0]   s3_poison_tag0;
  logic [25:0]   s3_poison_tag1;
  logic [1:0]    s3_parity_error;

  // update function
  logic [63:1] update_way0;
  logic [63:1] update_way1;
  logic [1:0]  update_changed;
  logic        update_grant_now;
  logic        update_result_wait;
  logic        update_result_free;
  logic [2:0]  update_grant_opcode;
  logic        update_poisoned;
  logic        update_downgrade;
  logic        update_victim;
  logic        update_owner_modified;
  logic        update_owner_kept;
  logic [31:0] update_snoop_vector;
  logic [25:0] update_snoop_tag;
  logic        update_notice;
  logic [1:0]  update_poison;
  logic [4:0]  update_poison_agent0;
  logic [4:0]  update_poison_agent1;
  logic [1:0]  update_parity_error;

  dir_update u_update (
    .set_data       (s2_data),
    .kind           (s2_request.kind),
    .scrub          (s2_scrub),
    .agent          (s2_request.agent),
    .domain         (s2_request.domain),
    .tag            (s2_request.tag),
    .dead_mask      (dead_mask),
    .poison_open    (poison_open),
    .record_left    (s2_left),
    .tag_matched    (s2_match),
    .new_way0       (update_way0),
    .new_way1       (update_way1),
    .way_changed    (update_changed),
    .grant_now      (update_grant_now),
    .result_wait    (update_result_wait),
    .result_free    (update_result_free),
    .grant_opcode   (update_grant_opcode),
    .poisoned       (update_poisoned),
    .downgrade      (update_downgrade),
    .victim         (update_victim),
    .owner_modified (update_owner_modified),
    .owner_kept     (update_owner_kept),
    .snoop_vector   (update_snoop_vector),
    .snoop_tag      (update_snoop_tag),
    .evict_notice   (update_notice),
    .poison         (update_poison),
    .poison_agent0  (update_poison_agent0),
    .poison_agent1  (update_poison_agent1),
    .parity_error   (update_parity_error)
  );

  // walker
  logic       init_active;
  logic       walk_request;
  logic       walk_wanted;
  logic       walk_issue;
  logic       walk_retire;

  bank_walker u_walker (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .start       (walk_start),
    .issue       (walk_issue),
    .retire      (walk_retire),
    .init_active (init_active),
    .request     (walk_request),
    .set         (walk_set),
    .init_done   (init_done),
    .walk_done   (walk_done)
  );

  // poison buffer room
  logic       obuf_full;
  logic [2:0] pbuf_count;
  logic [2:0] pbuf_count_next;
  logic       pbuf_room1;
  logic       pbuf_room2;
  logic       poison_room;
  logic [1:0] poison_count;

  assign poison_count = {1'b0, s3_poison[0]} + {1'b0, s3_poison[1]};
  assign poison_room = (&s3_poison) ? pbuf_room2 : (~(|s3_poison) | pbuf_room1);

  // stage advance
  logic s3_has_result;
  logic s3_retire;
  logic s3_free;
  logic s2_advance;
  logic s2_free;
  logic s1_ready;
  logic s1_advance;
  logic s1_lost;
  logic s1_free;
  logic freeze;

  assign s3_has_result = s3_result_wait | s3_result_free | s3_notice;
  assign s3_retire = s3_valid
                   & ~(s3_grant_now & obuf_full)
                   & ~(s3_has_result & result_valid)
                   & poison_room;
  assign s3_free = ~s3_valid | s3_retire;
  assign s2_advance = s2_valid & s3_free;
  assign s2_free = ~s2_valid | s2_advance;
  assign s1_ready = s1_valid & ~s1_replay;
  assign s1_advance = s1_ready & s2_free;
  // read data that cannot enter the read register is read again, since the macro keeps it one cycle
  assign s1_lost = s1_ready & ~s2_free;
  assign s1_free = ~s1_valid | s1_advance;
  assign freeze = s3_valid & ~s3_retire;

  // arbitration
  logic write_back;
  logic sram_busy;
  logic replay_issue;
  logic issue_allowed;
  logic head_blocked;
  logic walk_blocked;
  logic walk_room;
  logic head_ready;
  logic walk_first;
  logic head_first;
  logic live_issue;
  logic scrub_blocked;
  logic scrub_ready;
  logic scrub_issue;

  assign write_back = s3_valid & s3_fresh & (|s3_changed);
  assign sram_busy = init_active | write_back;
  assign replay_issue = ~sram_busy & s1_valid & s1_replay & s2_free;
  assign issue_allowed = ~sram_busy & s1_free & ~freeze;
  assign head_blocked = (s1_valid & (s1_request.set == head.set)) | (s2_valid & (s2_request.set == head.set));
  assign walk_blocked = (s1_valid & (s1_request.set == walk_set)) | (s2_valid & (s2_request.set == walk_set));
  // the walker leaves two poison buffer slots to lookups
  assign walk_room = pbuf_count <= 3'd1;
  assign head_ready = head_valid & ~head_blocked;
  // a scrub goes ahead of live requests, since steady traffic to the bank would otherwise hold the drain
  assign scrub_blocked = (s1_valid & (s1_request.set == scrub.set)) | (s2_valid & (s2_request.set == scrub.set));
  assign scrub_ready = scrub_valid & ~scrub_blocked;
  assign scrub_issue = issue_allowed & scrub_ready;
  assign head_first = head_ready & ~walk_first & ~scrub_ready;
  assign live_issue = issue_allowed & head_first;
  // the walker starts reading once the poison gate is open
  assign walk_wanted = walk_request & poison_open;
  assign walk_issue = issue_allowed & ~live_issue & ~scrub_ready & walk_wanted & ~walk_blocked & ~walk_open & walk_room;
  assign pop = live_issue;
  assign scrub_taken = scrub_issue;

  // A walker that has waited WALK_PATIENCE cycles for a read takes the next slot ahead of the queue, so that steady
  // traffic to one bank cannot hold a domain reset open.
  logic [$clog2(WALK_PATIENCE):0] walk_wait;
  logic                           walk_urgent;

  assign walk_urgent = walk_wait[$clog2(WALK_PATIENCE)];
  assign walk_first = walk_urgent & walk_wanted & ~walk_blocked & ~walk_open & walk_room;

  always_ff @(posedge clk) begin
    if (core_rst | walk_issue)
      walk_wait <= '0;
    else if (walk_wanted & ~walk_urgent)
      walk_wait <= walk_wait + 1'b1;
  end

  bank_request_t walk_op;
  assign walk_op = '{kind: KIND_WALK, set: walk_set, default: '0};

  // record numbers of ways made poison-pending, taken in the order of their records
  // A copy of the poison flags selects the numbers, so that the write data adds no load to the retire decision.
  logic [RECORD_WIDTH-1:0] record_produced;
  logic [RECORD_WIDTH-1:0] record_accepted;
  logic [62:0]             write_way0;
  logic [62:0]             write_way1;

  always_comb begin
    write_way0 = s3_way0;
    write_way1 = s3_way1;
    if (s3_numbered[0])
      write_way0[RECORD_LSB - WAY_SHARERS_LSB +: RECORD_WIDTH] = record_produced;
    if (s3_numbered[1])
      write_way1[RECORD_LSB - WAY_SHARERS_LSB +: RECORD_WIDTH] = record_produced + RECORD_WIDTH'(s3_numbered[0]);
  end

  // parity and inject on the write-back
  logic       inject_used;
  logic       inject_now;
  logic [1:0] parity_flip;
  logic       parity0;
  logic       parity1;

  assign inject_now = write_back & inject_arm & ~inject_used;
  assign parity_flip[0] = inject_now & s3_changed[0];
  assign parity_flip[1] = inject_now & ~s3_changed[0];
  assign parity0 = (^write_way0) ^ parity_flip[0];
  assign parity1 = (^write_way1) ^ parity_flip[1];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_used <= inject_arm & (inject_used | inject_now);
      inject_done <= inject_now;
    end
  end

  // sram port, its address chosen ahead of the issue decision
  always_comb begin
    ram_chip_enable = sram_busy | replay_issue | scrub_issue | live_issue | walk_issue;
    ram_write_enable = sram_busy;
    ram_write_data = {write_way1, parity1, write_way0, parity0};
    if (init_active) begin
      ram_address = walk_set;
      ram_write_data = '0;
    end else if (write_back) begin
      ram_address = s3_request.set;
    end else if (s1_valid & s1_replay) begin
      ram_address = s1_request.set;
    end else if (scrub_ready) begin
      ram_address = scrub.set;
    end else if (head_first) begin
      ram_address = head.set;
    end else begin
      ram_address = walk_set;
    end
  end

  // access stage
  // The load picks its source by the scrub, the head and the walker alone, which is the choice that the issue makes
  // whenever the stage loads, so the stage-advance chain reaches only the gate.
  logic s1_clk;

  clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (scrub_issue | live_issue | walk_issue),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_scrub <= scrub_ready;
    if (scrub_ready)
      s1_request <= scrub;
    else if (head_first)
      s1_request <= head;
    else
      s1_request <= walk_op;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
      s1_replay <= 1'b0;
    end else if (scrub_issue | live_issue | walk_issue) begin
      s1_valid <= 1'b1;
      s1_replay <= 1'b0;
    end else if (replay_issue) begin
      s1_replay <= 1'b0;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end else if (s1_lost) begin
      s1_replay <= 1'b1;
    end
  end

  // Tags and record numbers are compared on the macro output, so that the update starts from registered results.
  // A pending way's record has left when its number lies in the half below the accepted count. At most 516 records
  // of a bank are outstanding, and every walk clears the ways whose records have left, so no number drifts 2048
  // away. A record accepted while the set waits in the read register only delays the way's release.
  logic [1:0]              read_match;
  logic [1:0]              read_left;
  logic [RECORD_WIDTH-1:0] read_distance [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      read_match[w] = ram_read_data[WAY_WIDTH*w + WAY_TAG_LSB +: TAG_WIDTH] == s1_request.tag;
      read_distance[w] = ram_read_data[WAY_WIDTH*w + RECORD_LSB +: RECORD_WIDTH] - record_accepted;
      read_left[w] = read_distance[w][RECORD_WIDTH-1];
    end
  end

  // read register
  logic s2_clk;

  clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (s1_advance),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_request <= s1_request;
    s2_scrub <= s1_scrub;
    s2_data <= ram_read_data;
  end

  always_ff @(posedge s2_clk) begin
    s2_match <= read_match;
    s2_left <= read_left;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      s2_valid <= 1'b0;
    else if (s1_advance)
      s2_valid <= 1'b1;
    else if (s2_advance)
      s2_valid <= 1'b0;
  end

  // update register
  // The outcome flags load on the gated clock like the data beside them, so the stage-advance chain meets the end of
  // the update function at the gate and not at a hold mux.
  logic s3_clk;

  clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (s2_advance | core_rst),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (core_rst) begin
      s3_changed <= '0;
      s3_grant_now <= 1'b0;
      s3_result_wait <= 1'b0;
      s3_result_free <= 1'b0;
      s3_notice <= 1'b0;
      s3_poison <= '0;
      s3_parity_error <= '0;
    end else begin
      s3_changed <= update_changed;
      s3_grant_now <= update_grant_now;
      s3_result_wait <= update_result_wait;
      s3_result_free <= update_result_free;
      s3_notice <= update_notice;
      s3_poison <= update_poison;
      s3_parity_error <= update_parity_error;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_request <= s2_request;
    s3_scrub <= s2_scrub;
    s3_way0 <= update_way0;
    s3_way1 <= update_way1;
    s3_grant_opcode <= update_grant_opcode;
    s3_poisoned <= update_poisoned;
    s3_downgrade <= update_downgrade;
    s3_victim <= update_victim;
    s3_owner_modified <= update_owner_modified;
    s3_owner_kept <= update_owner_kept;
    s3_snoop_vector <= update_snoop_vector;
    s3_snoop_tag <= update_snoop_tag;
    s3_poison_agent0 <= update_poison_agent0;
    s3_poison_agent1 <= update_poison_agent1;
    s3_poison_tag0 <= s2_data[WAY_TAG_LSB +: TAG_WIDTH];
    s3_numbered <= update_poison;
    s3_poison_tag1 <= s2_data[WAY_WIDTH + WAY_TAG_LSB +: TAG_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s3_valid <= 1'b0;
      s3_fresh <= 1'b0;
    end else if (s2_advance) begin
      s3_valid <= 1'b1;
      s3_fresh <= 1'b1;
    end else begin
      s3_fresh <= 1'b0;
      if (s3_retire)
        s3_valid <= 1'b0;
    end
  end

  assign walk_retire = s3_retire & (s3_request.kind == KIND_WALK) & ~s3_scrub;

  // parity events
  always_ff @(posedge clk) begin
    if (core_rst)
      parity_event <= '0;
    else
      parity_event <= {2{s3_valid & s3_fresh}} & s3_parity_error;
  end

  logic parity_clk;

  clock_gate u_gate_parity (
    .clk       (clk),
    .enable    (s3_valid & s3_fresh & (|s3_parity_error)),
    .scan_en   (scan_en),
    .gated_clk (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    parity_set <= s3_request.set;
  end

  // grant flit of a lookup answered at once
  logic [71:0] s3_flit;
  logic [3:0]  s3_opcode;

  assign s3_opcode = (s3_request.kind == KIND_READ_UNIQUE) ? OP_READ_UNIQUE : OP_READ_SHARED;
  assign s3_flit = {s3_grant_opcode, s3_request.agent, s3_request.txn_tag, s3_request.route,
                    s3_poisoned, s3_opcode, s3_request.tag[13:0], s3_request.set, BANK};

  // output buffer
  logic [71:0] obuf_flit [2];
  logic [ENTRY_WIDTH-1:0] obuf_entry [2];
  logic [1:0]  obuf_count;
  logic        obuf_head;
  logic        obuf_tail;
  logic        obuf_push;
  logic        obuf_pop;
  logic        s3_response;
  logic [1:0]  obuf_clk;

  assign obuf_full = obuf_count == 2'd2;
  assign obuf_tail = obuf_head ^ obuf_count[0];
  assign s3_response = s3_retire & s3_grant_now;
  assign response_valid = (obuf_count != 2'd0) | s3_response;
  assign response_flit = (obuf_count != 2'd0) ? obuf_flit[obuf_head] : s3_flit;
  assign response_entry = (obuf_count != 2'd0) ? obuf_entry[obuf_head] : s3_request.entry;
  assign obuf_pop = response_taken & (obuf_count != 2'd0);
  assign obuf_push = s3_response & ~(response_taken & (obuf_count == 2'd0));

  for (genvar k = 0; k < 2; k++) begin : g_obuf
    logic [71:0] stored_flit;
    logic [ENTRY_WIDTH-1:0] stored_entry;

    clock_gate u_gate_obuf (
      .clk       (clk),
      .enable    (s3_response & (obuf_tail == 1'(k))),
      .scan_en   (scan_en),
      .gated_clk (obuf_clk[k])
    );

    always_ff @(posedge obuf_clk[k]) begin
      stored_flit <= s3_flit;
      stored_entry <= s3_request.entry;
    end

    assign obuf_flit[k] = stored_flit;
    assign obuf_entry[k] = stored_entry;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      obuf_count <= '0;
      obuf_head <= 1'b0;
    end else begin
      obuf_count <= obuf_count + {1'b0, obuf_push} - {1'b0, obuf_pop};
      if (obuf_pop)
        obuf_head <= ~obuf_head;
    end
  end

  // tracker result register
  logic result_clk;
  logic result_load;
  logic result_old;
  logic old_window;

  assign result_load = s3_retire & s3_has_result;

  clock_gate u_gate_result (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result.free <= s3_result_free;
    result.notice <= s3_notice;
    result.dead <= s3_request.dead;
    result.agent <= s3_request.agent;
    result.entry <= s3_request.entry;
    result.grant_opcode <= s3_grant_opcode;
    result.poisoned <= s3_poisoned;
    result.downgrade <= s3_downgrade;
    result.victim <= s3_victim;
    result.owner_modified <= s3_owner_modified;
    result.vector <= s3_snoop_vector;
    result.tag <= s3_snoop_tag;
    result.set <= s3_request.set;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_valid <= 1'b0;
      result_old <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
      result_old <= old_window;
    end else if (result_taken) begin
      result_valid <= 1'b0;
      result_old <= 1'b0;
    end
  end

  // a grant at once to a requester that already held the line modified, whose line keeps its poison
  always_ff @(posedge clk) begin
    if (core_rst)
      owner_kept_valid <= 1'b0;
    else
      owner_kept_valid <= s3_retire & s3_owner_kept;
  end

  always_ff @(posedge clk) begin
    owner_kept_entry <= s3_request.entry;
  end

  // poison buffer
  poison_entry_t pbuf [POISON_BUFFER_DEPTH];
  logic [1:0]    pbuf_head;
  logic [1:0]    pbuf_tail;
  logic [1:0]    pbuf_second;
  logic          pbuf_pop;
  logic [3:0]    pbuf_write;
  poison_entry_t poison_record0;
  poison_entry_t poison_record1;
  logic [3:0]    pbuf_clk;

  assign poison_record0 = '{agent: s3_poison_agent0, address: {s3_poison_tag0, s3_request.set, BANK}};
  assign poison_record1 = '{agent: s3_poison_agent1, address: {s3_poison_tag1, s3_request.set, BANK}};
  assign pbuf_tail = pbuf_head + pbuf_count[1:0];
  assign pbuf_second = pbuf_tail + {1'b0, s3_poison[0]};
  assign pbuf_pop = poison_taken & (pbuf_count != 3'd0);
  assign pbuf_count_next = pbuf_count + (s3_retire ? {1'b0, poison_count} : 3'd0) - {2'b0, pbuf_pop};
  assign poison_valid = pbuf_count != 3'd0;
  assign poison_head = pbuf[pbuf_head];

  for (genvar k = 0; k < POISON_BUFFER_DEPTH; k++) begin : g_pbuf
    poison_entry_t stored;

    assign pbuf_write[k] = s3_retire & ((s3_poison[0] & (pbuf_tail == 2'(k)))
                                      | (s3_poison[1] & (pbuf_second == 2'(k))));

    clock_gate u_gate_pbuf (
      .clk       (clk),
      .enable    (pbuf_write[k]),
      .scan_en   (scan_en),
      .gated_clk (pbuf_clk[k])
    );

    always_ff @(posedge pbuf_clk[k]) begin
      if (s3_poison[0] & (pbuf_tail == 2'(k)))
        stored <= poison_record0;
      else
        stored <= poison_record1;
    end

    assign pbuf[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pbuf_count <= '0;
      pbuf_head <= '0;
      pbuf_room1 <= 1'b0;
      pbuf_room2 <= 1'b0;
    end else begin
      pbuf_count <= pbuf_count_next;
      pbuf_room1 <= pbuf_count_next < 3'(POISON_BUFFER_DEPTH);
      pbuf_room2 <= pbuf_count_next < 3'(POISON_BUFFER_DEPTH - 1);
      if (pbuf_pop)
        pbuf_head <= pbuf_head + 2'd1;
    end
  end

  // record counts
  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_produced <= '0;
      record_accepted <= '0;
    end else begin
      if (s3_retire)
        record_produced <= record_produced + RECORD_WIDTH'(poison_count);
      if (poison_accepted)
        record_accepted <= record_accepted + 1'b1;
    end
  end

  // requests queued before the mask took effect
  logic       old_arm;
  logic [3:0] old_pending;
  logic [3:0] old_snapshot;
  logic       live_retire;

  assign live_retire = s3_retire & (s3_request.kind != KIND_WALK);
  assign old_snapshot = queue_count
                      + {3'b0, s1_valid & (s1_request.kind != KIND_WALK)}
                      + {3'b0, s2_valid & (s2_request.kind != KIND_WALK)}
                      + {3'b0, s3_valid & (s3_request.kind != KIND_WALK)};
  assign old_window = old_arm | (old_pending != 4'd0);
  assign queue_mark = old_arm;

  // requests of dead agents between the queue and the tracker, whose evicts can still clear an entry's modified owner
  always_ff @(posedge clk) begin
    if (core_rst)
      dead_in_pipe <= 1'b0;
    else
      dead_in_pipe <= (s1_valid & s1_request.dead) | (s2_valid & s2_request.dead) | (s3_valid & s3_request.dead)
                    | (result_valid & result.dead);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      old_arm <= 1'b0;
      old_pending <= '0;
    end else begin
      old_arm <= walk_start;
      if (old_arm)
        old_pending <= old_snapshot - {3'b0, live_retire};
      else if (live_retire & (old_pending != 4'd0))
        old_pending <= old_pending - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      drained <= 1'b0;
    else
      drained <= walk_done & ~old_window & ~(result_valid & result_old) & (pbuf_count == 3'd0);
  end

endmodule
