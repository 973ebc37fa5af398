module dir_update
  import prs_pkg::*;
(
  input  logic [127:0] set_data,
  input  logic [1:0]   kind,
  input  logic         scrub,
  input  logic [4:0]   agent,
  input  logic [2:0]   domain,
  input  logic [25:0]  tag,
  input  logic [31:0]  dead_mask,
  input  logic         poison_open,
  input  logic [1:0]   record_left,
  input  logic [1:0]   tag_matched,
  output logic [63:1]  new_way0,
  output logic [63:1]  new_way1,
  output logic [1:0]   way_changed,
  output logic         grant_now,
  output logic         result_wait,
  output logic         result_free,
  output logic [2:0]   grant_opcode,
  output logic         poisoned,
  output logic         downgrade,
  output logic         victim,
  output logic         owner_modified,
  output logic         owner_kept,
  output logic [31:0]  snoop_vector,
  output logic [25:0]  snoop_tag,
  output logic         evict_notice,
  output logic [1:0]   poison,
  output logic [4:0]   poison_agent0,
  output logic [4:0]   poison_agent1,
  output logic [1:0]   parity_error
);

  logic [63:0] way_raw [2];
  logic [25:0] way_tag [2];
  logic [1:0]  way_state [2];
  logic [2:0]  way_domain [2];
  logic [31:0] way_sharers [2];
  logic [31:0] dead_sharers [2];
  logic [31:0] live_sharers [2];
  logic [63:1] masked_way [2];
  logic [4:0]  dead_agent [2];
  logic [1:0]  pending_code;
  logic [1:0]  pending;
  logic [1:0]  gone;
  logic [1:0]  held;
  logic [1:0]  free;
  logic [1:0]  tag_kept;
  logic [1:0]  valid_raw;
  logic [1:0]  valid_live;
  logic [1:0]  mask_changed;
  logic [1:0]  tag_match;
  logic [1:0]  hit;
  logic [1:0]  scrub_hit;
  logic [1:0]  evict_hit;
  logic [1:0]  evict_shared;
  logic [1:0]  lost;
  logic [1:0]  kept_dead;
  logic [1:0]  holds_way;
  logic [31:0] others_way [2];
  logic [1:0]  others_any;

  logic        live;
  logic        is_read;
  logic        is_shared_read;
  logic [31:0] requester;
  logic        any_hit;
  logic        hit_way;
  logic [1:0]  hit_state;
  logic [31:0] hit_sharers;
  logic        holds;
  logic [31:0] others;
  logic        fill_way;
  logic        victim_present;
  logic        target_way;
  logic [63:1] new_target;
  logic        target_changed;

  // way decode and dead mask
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_raw[w] = set_data[64*w +: 64];
      way_tag[w] = way_raw[w][WAY_TAG_LSB +: TAG_WIDTH];
      way_state[w] = way_raw[w][WAY_STATE_LSB +: 2];
      way_domain[w] = way_raw[w][WAY_DOMAIN_LSB +: 3];
      way_sharers[w] = way_raw[w][WAY_SHARERS_LSB +: AGENTS];
      parity_error[w] = ^way_raw[w];
      dead_sharers[w] = way_sharers[w] & dead_mask;
      live_sharers[w] = way_sharers[w] & ~dead_mask;
      pending_code[w] = (way_state[w] == ST_MODIFIED) & (&way_sharers[w][1:0]);
      pending[w] = pending_code[w] & ~record_left[w];
      gone[w] = pending_code[w] & record_left[w];
      valid_raw[w] = (way_state[w] != ST_INVALID) & ~pending_code[w];
      valid_live[w] = valid_raw[w] & (|live_sharers[w]);
      tag_match[w] = tag_matched[w];
      // The tracker's scrub of a dead requester's line and a dead holder's own evict both make the line invalid with
      // no record, since the requester was never granted it and an evicting owner has written its data back.
      scrub_hit[w] = scrub & tag_match[w];
      evict_hit[w] = (kind == KIND_EVICT) & tag_match[w] & way_sharers[w][agent];
      evict_shared[w] = way_state[w] == ST_SHARED;
      lost[w] = valid_raw[w] & (way_state[w] == ST_MODIFIED) & (|dead_sharers[w]) & ~scrub_hit[w] & ~evict_hit[w];
      // A dead owner's line is left as it is until the poison gate opens, since an evict of it or the scrub of a held
      // entry can still be on its way to this set.
      poison[w] = lost[w] & poison_open;
      kept_dead[w] = lost[w] & ~poison_open;
      mask_changed[w] = (valid_raw[w] & ((|dead_sharers[w]) | ~(|way_sharers[w])) & ~kept_dead[w])
                      | (gone[w] & (kind == KIND_WALK));
      free[w] = (way_state[w] == ST_INVALID) | gone[w] | ((way_state[w] != ST_MODIFIED) & ~(|live_sharers[w]));
      held[w] = ~free[w] & ~valid_live[w];
      hit[w] = valid_live[w] & tag_match[w];
      tag_kept[w] = tag_match[w] & ~free[w];
      if (valid_live[w])
        masked_way[w] = {way_tag[w], way_state[w], way_domain[w], live_sharers[w]};
      else if (poison[w])
        masked_way[w] = {way_tag[w], ST_MODIFIED, way_domain[w], 32'b11};
      else if (pending[w] | kept_dead[w])
        masked_way[w] = way_raw[w][63:1];
      else
        masked_way[w] = '0;
      dead_agent[w] = '0;
      for (int a = 0; a < AGENTS; a++) begin
        if (dead_sharers[w][a])
          dead_agent[w] = dead_agent[w] | 5'(a);
      end
    end
  end

  // An evict is told to the tracker, whose open entry may wait for the agent as the line's modified owner, unless the
  // agent holds the line exclusive or modified here. A downgrade leaves the old owner among the sharers, so an evict
  // that crossed it still hits a shared way.
  assign evict_notice = (kind == KIND_EVICT) & ~(|(evict_hit & ~evict_shared));

  assign poison_agent0 = dead_agent[0];
  assign poison_agent1 = dead_agent[1];

  // request view
  assign live = (kind != KIND_WALK) & ~dead_mask[agent];
  assign is_read = (kind == KIND_READ_SHARED) | (kind == KIND_READ_UNIQUE);
  assign is_shared_read = kind == KIND_READ_SHARED;
  assign requester = 32'd1 << agent;

  // the requester's place in each way is found beside the tag compare, and the hit only selects it
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      holds_way[w] = live_sharers[w][agent];
      others_way[w] = live_sharers[w] & ~requester;
      others_any[w] = |others_way[w];
    end
  end

  assign any_hit = hit[0] | hit[1];
  assign hit_way = ~hit[0];
  assign hit_state = way_state[hit_way];
  assign hit_sharers = live_sharers[hit_way];
  assign holds = holds_way[hit_way];
  assign others = others_way[hit_way];
  assign owner_kept = live & is_read & any_hit & holds & (hit_state == ST_MODIFIED);

  // miss way, an invalid one first and a poison-pending one never
  assign victim_present = ~free[0] & ~free[1];
  always_comb begin
    if (free[0])
      fill_way = 1'b0;
    else if (free[1] | ~valid_live[0])
      fill_way = 1'b1;
    else if (~valid_live[1])
      fill_way = 1'b0;
    else
      fill_way = (way_state[0] == ST_MODIFIED) & (way_state[1] != ST_MODIFIED);
  end

  // request effect
  always_comb begin
    grant_now = 1'b0;
    result_wait = 1'b0;
    result_free = 1'b0;
    grant_opcode = RSP_GRANT_SHARED;
    poisoned = 1'b0;
    downgrade = 1'b0;
    victim = 1'b0;
    owner_modified = 1'b0;
    snoop_vector = '0;
    snoop_tag = tag;
    target_way = hit_way;
    new_target = masked_way[hit_way];
    target_changed = 1'b0;

    if (kind == KIND_WALK) begin
      result_free = scrub;
      target_changed = 1'b0;
    end else if (~live) begin
      result_free = is_read;
    end else if (is_read & any_hit) begin
      if (hit_state == ST_SHARED) begin
        if (is_shared_read) begin
          grant_now = 1'b1;
          if (~holds) begin
            new_target = {tag, ST_SHARED, 3'd0, hit_sharers | requester};
            target_changed = 1'b1;
          end
        end else begin
          grant_opcode = RSP_GRANT_MODIFIED;
          new_target = {tag, ST_MODIFIED, domain, requester};
          target_changed = 1'b1;
          if (others_any[hit_way]) begin
            result_wait = 1'b1;
            snoop_vector = others;
          end else begin
            grant_now = 1'b1;
          end
        end
      end else if (holds) begin
        grant_now = 1'b1;
        if (is_shared_read & (hit_state == ST_EXCLUSIVE))
          grant_opcode = RSP_GRANT_EXCLUSIVE;
        else
          grant_opcode = RSP_GRANT_MODIFIED;
        if (~is_shared_read & (hit_state == ST_EXCLUSIVE)) begin
          new_target = {tag, ST_MODIFIED, domain, requester};
          target_changed = 1'b1;
        end
      end else begin
        result_wait = 1'b1;
        snoop_vector = hit_sharers;
        owner_modified = hit_state == ST_MODIFIED;
        target_changed = 1'b1;
        if (is_shared_read) begin
          downgrade = 1'b1;
          new_target = {tag, ST_SHARED, 3'd0, hit_sharers | requester};
        end else begin
          grant_opcode = RSP_GRANT_MODIFIED;
          new_target = {tag, ST_MODIFIED, domain, requester};
        end
      end
    end else if (is_read & ((|tag_kept) | (&held))) begin
      grant_now = 1'b1;
      grant_opcode = RSP_RETRY;
    end else if (is_read) begin
      target_way = fill_way;
      target_changed = 1'b1;
      if (is_shared_read) begin
        grant_opcode = RSP_GRANT_EXCLUSIVE;
        new_target = {tag, ST_EXCLUSIVE, domain, requester};
      end else begin
        grant_opcode = RSP_GRANT_MODIFIED;
        new_target = {tag, ST_MODIFIED, domain, requester};
      end
      if (victim_present) begin
        result_wait = 1'b1;
        victim = 1'b1;
        snoop_vector = live_sharers[fill_way];
        snoop_tag = way_tag[fill_way];
        owner_modified = way_state[fill_way] == ST_MODIFIED;
      end else begin
        grant_now = 1'b1;
      end
    end else if (any_hit & holds) begin
      target_changed = 1'b1;
      if (others_any[hit_way])
        new_target = {tag, hit_state, way_domain[hit_way], others};
      else
        new_target = '0;
    end
  end

  // new set
  always_comb begin
    new_way0 = masked_way[0];
    new_way1 = masked_way[1];
    if (target_changed & ~target_way)
      new_way0 = new_target;
    if (target_changed & target_way)
      new_way1 = new_target;
    way_changed[0] = mask_changed[0] | (target_changed & ~target_way);
    way_changed[1] = mask_changed[1] | (target_changed & target_way);
  end

endmodule
