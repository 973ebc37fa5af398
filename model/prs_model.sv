`timescale 1ns/1ps

package prs_model_pkg;

  // request opcodes
  localparam int OP_READ_SHARED = 1;
  localparam int OP_READ_UNIQUE = 2;
  localparam int OP_EVICT = 3;
  localparam int OP_ACK = 4;
  localparam int OP_ACK_DIRTY = 5;
  localparam int OP_MASK = 15;

  // response opcodes
  localparam int RSP_SNOOP_INVALIDATE = 1;
  localparam int RSP_SNOOP_DOWNGRADE = 2;
  localparam int RSP_GRANT_SHARED = 3;
  localparam int RSP_GRANT_EXCLUSIVE = 4;
  localparam int RSP_GRANT_MODIFIED = 5;
  localparam int RSP_RETRY = 6;

  // directory way states
  localparam int STATE_INVALID = 0;
  localparam int STATE_SHARED = 1;
  localparam int STATE_EXCLUSIVE = 2;
  localparam int STATE_MODIFIED = 3;

  localparam int AGENTS = 32;
  localparam int SETS = 2048;
  localparam int TRACKER_MIN = 32;

  // The specification fixes no cycle at which a request searches the tracker
  // or a grant frees its entry. A request accepted within these distances of
  // the grant handshake that closes its set may be retried or executed.
  localparam int FREE_EARLY = 2;
  localparam int FREE_LATE = 2;

  // a settled request keeps its route this long, so that a second response is caught
  localparam int ROUTE_KEEP = 8000;
  // a lookup has happened this many cycles after its accept
  localparam int SETTLE = 200;

  // The tracker takes a dead modified owner's acknowledge for this many
  // cycles after the reset accept before it decides that the data is lost.
  localparam int OWNER_ACK_WINDOW = 32;

  // the fence and the mask take effect at most this many cycles after the accept
  localparam int MASK_DELAY = 3;
  localparam int MAX_COMBINATIONS = 4096;

  // how a request may have been handled
  localparam int KIND_LIVE = 0;
  localparam int KIND_FENCED = 1;
  localparam int KIND_DEAD = 2;

  localparam int CHOICE_RETRIED = 0;
  localparam int CHOICE_EXECUTED = 1;
  localparam int CHOICE_SCRUBBED = 2;
  localparam int CHOICE_LATE = 3;
  localparam int CHOICE_SLIP = 4;
  localparam int CHOICE_HELD = 5;

  // A bank learns of an accepted poison record some cycles after the
  // handshake, so a lookup shortly after it may still find the way pending.
  localparam int POISON_NOTICE = 16;

  typedef bit [36:0] line_t;

  // A poison-pending way is modified with no sharer, and names the domain
  // reset whose record it waits for and the dead agent that owned it. Until
  // the poison gate opens the way is held with no record, which the ports
  // cannot tell from a pending way whose record has not left.
  typedef struct packed {
    bit [25:0] tag;
    bit [1:0] state;
    bit [31:0] sharers;
    bit [15:0] pending_epoch;
    bit [4:0] pending_owner;
  } way_t;

  typedef struct packed {
    way_t way1;
    way_t way0;
  } set_t;

  typedef struct packed {
    bit retry;
    bit [2:0] grant;
    bit snoop;
    bit [2:0] snoop_op;
    bit [31:0] snoop_vector;
    line_t snoop_line;
    bit victim;
    bit owner_modified;
    bit [4:0] owner;
    bit owner_read;
  } outcome_t;

  class bench_log;
    static int errors = 0;
    static longint cycle = 0;

    static function void fail(string rule, string text);
      errors++;
      $display("ERROR cycle %0d (%0.1f ns) [%s] %s", cycle, $realtime, rule, text);
    endfunction

    static function void note(string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction
  endclass

  function automatic string line_text(line_t line);
    return $sformatf("0x%010h (bank %0d set %0d)", line, line[2:0], line[10:3]);
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_READ_SHARED: return "read shared";
      OP_READ_UNIQUE: return "read unique";
      OP_EVICT: return "evict";
      OP_ACK: return "ack";
      OP_ACK_DIRTY: return "ack dirty";
      OP_MASK: return "mask";
      default: return $sformatf("opcode %0d", op);
    endcase
  endfunction

  function automatic string response_name(int op);
    case (op)
      RSP_SNOOP_INVALIDATE: return "snoop invalidate";
      RSP_SNOOP_DOWNGRADE: return "snoop downgrade";
      RSP_GRANT_SHARED: return "grant shared";
      RSP_GRANT_EXCLUSIVE: return "grant exclusive";
      RSP_GRANT_MODIFIED: return "grant modified";
      RSP_RETRY: return "retry";
      default: return $sformatf("response opcode %0d", op);
    endcase
  endfunction

  function automatic way_t get_way(set_t s, int index);
    return index == 0 ? s.way0 : s.way1;
  endfunction

  function automatic set_t put_way(set_t s, int index, way_t w);
    set_t r = s;
    if (index == 0)
      r.way0 = w;
    else
      r.way1 = w;
    return r;
  endfunction

  function automatic int lowest_agent(bit [31:0] vector);
    for (int i = 0; i < AGENTS; i++)
      if (vector[i])
        return i;
    return -1;
  endfunction

  function automatic bit pending_way(way_t w);
    return w.pending_epoch != 0;
  endfunction

  // One lookup of a live read or evict on the directory set. A pending way
  // whose bit in left is set has had its record accepted and counts as invalid.
  function automatic set_t lookup(set_t s, int op, int agent, line_t line, output outcome_t result, input bit [1:0] left = 2'b00);
    bit [31:0] me = 32'h1 << agent;
    bit [25:0] tag = line[36:11];
    int hit = -1;
    way_t w;
    set_t r;

    result = '0;
    for (int i = 0; i < 2; i++)
      if (pending_way(get_way(s, i)) && left[i])
        s = put_way(s, i, '0);
    r = s;
    for (int i = 0; i < 2; i++) begin
      w = get_way(s, i);
      if (w.state != STATE_INVALID && w.tag == tag)
        hit = i;
    end

    // evict
    if (op == OP_EVICT) begin
      if (hit >= 0) begin
        w = get_way(s, hit);
        if ((w.sharers & me) != 0) begin
          w.sharers = w.sharers & ~me;
          if (w.sharers == 0)
            w = '0;
          r = put_way(r, hit, w);
        end
      end
      return r;
    end

    // a read of a pending line waits for its record
    if (hit >= 0 && pending_way(get_way(s, hit))) begin
      result.retry = 1;
      return s;
    end

    // miss: an invalid way, else a valid way that is not pending
    if (hit < 0) begin
      int target;
      way_t w0 = s.way0;
      way_t w1 = s.way1;
      if (w0.state == STATE_INVALID)
        target = 0;
      else if (w1.state == STATE_INVALID)
        target = 1;
      else if (pending_way(w0) && pending_way(w1)) begin
        result.retry = 1;
        return s;
      end else begin
        if (pending_way(w0))
          target = 1;
        else if (pending_way(w1))
          target = 0;
        else
          target = (w0.state == STATE_MODIFIED && w1.state != STATE_MODIFIED) ? 1 : 0;
        w = get_way(s, target);
        result.snoop = 1;
        result.snoop_op = RSP_SNOOP_INVALIDATE;
        result.snoop_vector = w.sharers;
        result.snoop_line = {w.tag, line[10:0]};
        result.victim = 1;
        if (w.state == STATE_MODIFIED) begin
          result.owner_modified = 1;
          result.owner = lowest_agent(w.sharers);
        end
      end
      w = '0;
      w.tag = tag;
      w.state = op == OP_READ_SHARED ? STATE_EXCLUSIVE : STATE_MODIFIED;
      w.sharers = me;
      result.grant = op == OP_READ_SHARED ? RSP_GRANT_EXCLUSIVE : RSP_GRANT_MODIFIED;
      return put_way(r, target, w);
    end

    // hit
    w = get_way(s, hit);
    if (w.state == STATE_SHARED) begin
      if (op == OP_READ_SHARED) begin
        w.sharers = w.sharers | me;
        result.grant = RSP_GRANT_SHARED;
      end else begin
        if ((w.sharers & ~me) != 0) begin
          result.snoop = 1;
          result.snoop_op = RSP_SNOOP_INVALIDATE;
          result.snoop_vector = w.sharers & ~me;
          result.snoop_line = line;
        end
        w.state = STATE_MODIFIED;
        w.sharers = me;
        result.grant = RSP_GRANT_MODIFIED;
      end
    end else if ((w.sharers & me) != 0) begin
      result.owner_read = w.state == STATE_MODIFIED;
      if (op == OP_READ_UNIQUE)
        w.state = STATE_MODIFIED;
      result.grant = w.state == STATE_EXCLUSIVE ? RSP_GRANT_EXCLUSIVE : RSP_GRANT_MODIFIED;
    end else begin
      result.snoop = 1;
      result.snoop_vector = w.sharers;
      result.snoop_line = line;
      result.owner_modified = w.state == STATE_MODIFIED;
      result.owner = lowest_agent(w.sharers);
      if (op == OP_READ_SHARED) begin
        result.snoop_op = RSP_SNOOP_DOWNGRADE;
        w.state = STATE_SHARED;
        w.sharers = w.sharers | me;
        result.grant = RSP_GRANT_SHARED;
      end else begin
        result.snoop_op = RSP_SNOOP_INVALIDATE;
        w.state = STATE_MODIFIED;
        w.sharers = me;
        result.grant = RSP_GRANT_MODIFIED;
      end
    end
    return put_way(r, hit, w);
  endfunction

  class poison_expect;
    line_t line;
    int agent;
    int source;
    int epoch;
    bit required;
    bit finished;
  endclass

  class snoop_seen;
    int op;
    bit [31:0] vector;
    line_t line;
    longint stamp;
    longint ack_edge[AGENTS];

    function new();
      foreach (ack_edge[i])
        ack_edge[i] = -1;
    endfunction
  endclass

  class poison_seen;
    line_t line;
    int agent;
    int source;
    int epoch;
    longint stamp;
  endclass

  // one request flit at the request port, and what was seen of it since
  class txn;
    int id;
    int op;
    int agent;
    line_t line;
    bit [9:0] tag;
    bit [23:0] route;
    int port;
    bit answers_snoop;
    longint accept = -1;
    int kind = KIND_LIVE;
    int epoch;
    bit may_full;
    bit loses_same_cycle;

    bit retry_seen;
    longint retry_edge;
    bit grant_seen;
    longint grant_edge;
    int grant_op;
    bit grant_poisoned;

    bit committed;
    bit executed;
    bit drained;

    // what its lookup did, kept when it is committed
    bit has_outcome;
    outcome_t outcome;
    snoop_seen snoop;
  endclass

  // the mask step placed in every set when a domain reset is accepted
  class mask_step extends txn;
    bit [31:0] dead;
    bit finished;

    function new(bit [31:0] dead_mask, longint stamp, int reset_epoch);
      op = OP_MASK;
      dead = dead_mask;
      accept = stamp;
      epoch = reset_epoch;
    endfunction
  endclass

  // one consistent combination, step by step in lookup order
  class replay_result;
    int order[$];
    set_t state[$];
    txn last[$];
    int snoops_used[$];
    int choice[$];
    outcome_t outcomes[$];
    snoop_seen snoop_for[$];

    function void clear();
      outcomes.delete();
      snoop_for.delete();
      order.delete();
      state.delete();
      last.delete();
      snoops_used.delete();
      choice.delete();
    endfunction

    function replay_result copy();
      replay_result other = new();
      other.order = order;
      other.state = state;
      other.last = last;
      other.snoops_used = snoops_used;
      other.choice = choice;
      other.outcomes = outcomes;
      other.snoop_for = snoop_for;
      return other;
    endfunction
  endclass

  // One bank set: a committed state and the requests whose handling is not
  // yet known. Every combination of retry, execution and mask position is
  // replayed against what the ports have shown, and only the combinations
  // that explain every observation are kept.
  class set_track;
    static int finished_epoch = 0;
    static longint done_of_epoch[int];
    static longint replays = 0;

    int index;
    set_t base;
    txn last_read;
    txn ops[$];
    snoop_seen snoops[$];
    snoop_seen history[$];
    poison_seen poisons[$];
    poison_seen bank_records[$];
    poison_expect expected[$];
    outcome_t late_snoops[$];
    bit broken;
    string reason;
    int fail_at;

    function new(int set_index);
      index = set_index;
      base = '0;
    endfunction

    function bit read_op(int op);
      return op == OP_READ_SHARED || op == OP_READ_UNIQUE;
    endfunction

    // edge at which the bank's record for a line left the poison port, or -1
    function longint record_edge(line_t line, int epoch);
      foreach (bank_records[k])
        if (bank_records[k].line == line && bank_records[k].epoch == epoch)
          return bank_records[k].stamp;
      return -1;
    endfunction

    function longint tracker_record_edge(line_t line, int agent, int epoch);
      foreach (poisons[k])
        if (poisons[k].line == line && poisons[k].agent == agent && poisons[k].source == 8 && poisons[k].epoch == epoch)
          return poisons[k].stamp;
      return -1;
    endfunction

    // edge that bounds the lookup of a request: its response, or now
    function longint response_bound(txn request, longint now);
      if (request.grant_seen)
        return request.grant_edge;
      if (request.retry_seen)
        return request.retry_edge;
      return now + 1;
    endfunction

    // Which pending ways a lookup counts as invalid. The early view takes the
    // lookup at the accept and a late notice, the late view takes it just
    // before the response.
    function bit [1:0] left_view(set_t state, txn request, bit late, longint now);
      bit [1:0] left = 0;
      for (int w = 0; w < 2; w++) begin
        way_t entry = get_way(state, w);
        longint accepted_at;
        if (!pending_way(entry))
          continue;
        accepted_at = record_edge({entry.tag, index[10:0]}, entry.pending_epoch);
        if (accepted_at < 0)
          continue;
        left[w] = late ? accepted_at < response_bound(request, now) : accepted_at < request.accept - POISON_NOTICE;
      end
      return left;
    endfunction

    // a record accepted around the lookup of a read leaves two views of its way
    function bit record_near(txn request, longint now);
      longint bound = response_bound(request, now);
      foreach (bank_records[k])
        if (bank_records[k].stamp >= request.accept - POISON_NOTICE && bank_records[k].stamp < bound)
          return 1;
      return 0;
    endfunction

    // pending ways whose record has left compare as invalid
    function set_t settled(set_t state);
      for (int w = 0; w < 2; w++) begin
        way_t entry = get_way(state, w);
        if (pending_way(entry) && record_edge({entry.tag, index[10:0]}, entry.pending_epoch) >= 0)
          state = put_way(state, w, '0);
      end
      return state;
    endfunction

    // whether the read before held the set open when a request was accepted:
    // 0 closed, 1 open, 2 either
    function int openness(txn previous, longint accept, longint now);
      if (previous == null)
        return 0;
      // a dead requester's entry whose grant was taken after the mask stays held until the scrub of its line
      if (previous.grant_seen && previous.kind == KIND_DEAD) begin
        if (done_of_epoch.exists(previous.epoch) && accept > done_of_epoch[previous.epoch])
          return 0;
        return 2;
      end
      if (previous.grant_seen) begin
        if (previous.grant_edge < accept - FREE_EARLY)
          return 0;
        if (previous.grant_edge > accept + FREE_LATE)
          return 1;
        return 2;
      end
      // a read that its bank retried holds its entry until a response port has taken the retry
      if (previous.retry_seen) begin
        if (previous.retry_edge < accept - FREE_EARLY)
          return 0;
        if (previous.retry_edge > accept + FREE_LATE)
          return 1;
        return 2;
      end
      if (previous.kind == KIND_DEAD) begin
        if (done_of_epoch.exists(previous.epoch) && accept > done_of_epoch[previous.epoch])
          return 0;
        return 2;
      end
      if (now > accept + FREE_LATE)
        return 1;
      return 2;
    endfunction

    function void keep_step(replay_result keep, int i, set_t state, txn last, int used, outcome_t result = '0,
                            snoop_seen seen = null);
      if (keep == null)
        return;
      keep.outcomes.push_back(result);
      keep.snoop_for.push_back(seen);
      keep.order.push_back(i);
      keep.state.push_back(state);
      keep.last.push_back(last);
      keep.snoops_used.push_back(used);
    endfunction

    // Replays one combination; returns 1 when it explains every observation.
    // On a failure fail_at is the highest request index the failure depends on.
    function bit replay(int choice[], int mask_list[$], int position[$], longint now, bit final_pass,
                        bit verbose, replay_result keep);
      set_t state = base;
      txn last = last_read;
      int used = 0;
      int order[$];
      mask_step after[$];
      outcome_t result;
      poison_expect wanted;
      mask_step mask;
      mask_step current_mask;
      snoop_seen snoop_of[txn];
      outcome_t outcome_of[txn];
      bit claimed[txn];
      bit needs_claim[txn];
      txn written_back[$];
      poison_expect spared[$];

      int reached = -1;

      expected.delete();
      replays++;
      fail_at = ops.size();

      // lookup order, with every mask moved to its position
      for (int i = 0; i < ops.size(); i++) begin
        foreach (mask_list[j])
          if (position[j] == i)
            order.push_back(mask_list[j]);
        if (ops[i].op != OP_MASK)
          order.push_back(i);
      end

      // a request that waited at its port is looked up after the next one of the other port
      for (int i = 0; i < ops.size(); i++)
        if (choice[i] == CHOICE_SLIP) begin
          int passed = next_other_port(i);
          int from[$] = order.find_first_index(x) with (x == i);
          int to[$];
          order.delete(from[0]);
          to = order.find_first_index(x) with (x == passed);
          order.insert(to[0] + 1, i);
        end
      current_mask = null;
      for (int k = order.size() - 1; k >= 0; k--) begin
        after.push_front(current_mask);
        if (ops[order[k]].op == OP_MASK)
          void'($cast(current_mask, ops[order[k]]));
      end

      foreach (order[k]) begin
        int i = order[k];
        txn request = ops[i];
        int c = choice[i];
        mask_step later_mask = after[k];

        if (request.op != OP_MASK && i > reached)
          reached = i;
        if (request.op != OP_MASK)
          fail_at = reached;

        // mask: dead agents leave every way of the set
        if (request.op == OP_MASK) begin
          bit scrub = 0;
          line_t ungranted = '0;
          void'($cast(mask, request));

          // a read of a dead requester that no response port granted
          if (last != null && last.kind == KIND_DEAD && last.epoch == mask.epoch
              && (outcome_of.exists(last) || last.has_outcome)
              && !(last.grant_seen && last.grant_edge <= mask.accept)) begin
            outcome_t granted = outcome_of.exists(last) ? outcome_of[last] : last.outcome;
            ungranted = last.line;
            scrub = !(last.grant_seen && last.grant_edge <= mask.accept + 3 && record_edge(last.line, mask.epoch) >= 0);

            // the modified owner's own read changed nothing, so its line keeps the record
            if (granted.owner_read)
              scrub = 0;
          end

          for (int w = 0; w < 2; w++) begin
            way_t entry = get_way(state, w);
            line_t way_line = {entry.tag, index[10:0]};

            // a pending way of an earlier reset has had its record accepted
            if (pending_way(entry)) begin
              state = put_way(state, w, '0);
              continue;
            end
            if (entry.state == STATE_INVALID)
              continue;
            if (scrub && (entry.state == STATE_MODIFIED || entry.state == STATE_EXCLUSIVE) && way_line == ungranted
                && entry.sharers == (32'h1 << last.agent)) begin
              state = put_way(state, w, '0);
              continue;
            end
            if (entry.state == STATE_MODIFIED && (entry.sharers & mask.dead) != 0) begin
              wanted = new();
              wanted.line = way_line;
              wanted.agent = lowest_agent(entry.sharers);
              wanted.source = index[2:0];
              wanted.epoch = mask.epoch;
              wanted.finished = mask.finished;
              wanted.required = 1;
              expected.push_back(wanted);
              entry.sharers = 0;
              entry.pending_epoch = mask.epoch[15:0];
              entry.pending_owner = wanted.agent[4:0];
              state = put_way(state, w, entry);
              continue;
            end
            entry.sharers = entry.sharers & ~mask.dead;
            if (entry.sharers == 0)
              entry = '0;
            state = put_way(state, w, entry);
          end

          // an open read that waits for a modified owner now dead
          if (last != null && (outcome_of.exists(last) || last.has_outcome)) begin
            snoop_seen answered = null;
            if (outcome_of.exists(last)) begin
              result = outcome_of[last];
              if (snoop_of.exists(last))
                answered = snoop_of[last];
            end else begin
              result = last.outcome;
              answered = last.snoop;
            end
            if (result.snoop && result.owner_modified && mask.dead[result.owner] && openness(last, mask.accept, now) != 0
                && !(last.grant_seen && last.grant_edge <= mask.accept)) begin
              longint acked = -1;
              if (answered != null)
                acked = answered.ack_edge[result.owner];

              // the owner's evict crossed the snoop, so memory holds its data
              if (crossed_snoop(order, choice, k, last, result)) begin
                poison_expect written = new();
                written.line = result.snoop_line;
                written.agent = result.owner;
                spared.push_back(written);
                if (last.grant_seen && last.grant_poisoned) begin
                  if (verbose)
                    reason = $sformatf("grant of txn %0d (%s by agent %0d, line %s) is poisoned, though its modified owner %0d evicted line %s before the mask",
                                       last.id, op_name(last.op), last.agent, line_text(last.line), result.owner,
                                       line_text(result.snoop_line));
                  return 0;
                end
              // An acknowledge up to the tracker's decision leaves memory with
              // the data. One after it may find the record queued.
              end else if (acked < 0 || acked > mask.accept + OWNER_ACK_WINDOW) begin
                wanted = new();
                wanted.line = result.snoop_line;
                wanted.agent = result.owner;
                wanted.source = 8;
                wanted.epoch = mask.epoch;
                wanted.finished = mask.finished;
                wanted.required = acked < 0;
                if (last.grant_seen && last.grant_poisoned)
                  claimed[last] = 1;
                if (!result.victim && last.grant_seen) begin
                  if (last.grant_poisoned)
                    wanted.required = 1;
                  else if (!wanted.required)
                    wanted = null;
                  else begin
                    if (verbose)
                      reason = $sformatf("grant of txn %0d (%s by agent %0d, line %s) is not poisoned, though its modified owner %0d was reset before acknowledging",
                                         last.id, op_name(last.op), last.agent, line_text(last.line), result.owner);
                    return 0;
                  end
                end
                if (wanted != null && last.grant_seen) begin
                  longint left = tracker_record_edge(wanted.line, wanted.agent, mask.epoch);
                  if (left >= 0 ? left >= last.grant_edge : wanted.required) begin
                    if (verbose)
                      reason = $sformatf("txn %0d (%s by agent %0d, line %s) was granted at %0d, before the poison record for line %s of its dead owner %0d left%s",
                                         last.id, op_name(last.op), last.agent, line_text(last.line), last.grant_edge,
                                         line_text(wanted.line), wanted.agent, left >= 0 ? $sformatf(" at %0d", left) : "");
                    return 0;
                  end
                end
                if (wanted != null)
                  expected.push_back(wanted);
              end
            end
          end
          keep_step(keep, i, state, last, used);
          continue;
        end

        // A read retried: no lookup, or for a read that the bank retried, a
        // lookup that holds its entry until the retry. An evict is never retried.
        if (c == CHOICE_RETRIED || c == CHOICE_HELD) begin
          if (request.kind == KIND_LIVE) begin
            bit allowed = request.loses_same_cycle
                          || request.may_full
                          || openness(last, request.accept, now) != 0;
            if (c == CHOICE_HELD) begin
              if (request.loses_same_cycle || openness(last, request.accept, now) == 1)
                return 0;
              void'(lookup(state, request.op, request.agent, request.line, result, left_view(state, request, 0, now)));
              if (!result.retry)
                return 0;
              last = request;
            end else if (!allowed) begin
              void'(lookup(state, request.op, request.agent, request.line, result, left_view(state, request, 0, now)));
              allowed = result.retry;
              if (allowed)
                last = request;
            end
            if (!allowed) begin
              if (verbose)
                reason = $sformatf("txn %0d (%s by agent %0d, line %s, accepted at %0d) was retried, but its set had no open transaction, no poison-pending way in its path and the tracker was not full",
                                   request.id, op_name(request.op), request.agent, line_text(request.line), request.accept);
              return 0;
            end
            if (!request.retry_seen && final_pass) begin
              if (verbose)
                reason = $sformatf("txn %0d (%s by agent %0d, line %s, accepted at %0d) had to be retried, and no retry came",
                                   request.id, op_name(request.op), request.agent, line_text(request.line), request.accept);
              return 0;
            end
          end
          keep_step(keep, i, state, last, used);
          continue;
        end

        // Scrubbed after the mask, with no response. The dead agent's own evict
        // of a way it held modified leaves it invalid with no record, because
        // memory already holds the data.
        if (c == CHOICE_SCRUBBED) begin
          if (mask == null || mask.epoch != request.epoch)
            return 0;
          if (read_op(request.op))
            last = request;
          else
            for (int w = 0; w < 2; w++) begin
              way_t entry = get_way(state, w);
              if (pending_way(entry) && entry.pending_epoch == request.epoch[15:0] && entry.pending_owner == request.agent[4:0]
                  && {entry.tag, index[10:0]} == request.line) begin
                state = put_way(state, w, '0);
                for (int e = expected.size() - 1; e >= 0; e--)
                  if (expected[e].line == request.line && expected[e].agent == request.agent && expected[e].source == index[2:0]
                      && expected[e].epoch == request.epoch)
                    expected.delete(e);
                written_back.push_back(request);
              end
            end
          keep_step(keep, i, state, last, used);
          continue;
        end

        // executed
        if (request.kind == KIND_DEAD && (later_mask == null || later_mask.epoch != request.epoch))
          return 0;
        if (request.kind == KIND_LIVE) begin
          if (request.loses_same_cycle) begin
            if (verbose)
              reason = $sformatf("txn %0d (%s by agent %0d on port %0d, line %s) was executed, though the other port presented the same set in the same cycle and held the same-set priority of the bank",
                                 request.id, op_name(request.op), request.agent, request.port, line_text(request.line));
            return 0;
          end
          if (c == CHOICE_SLIP && read_op(request.op) && request.grant_seen && last != null
              && (!last.grant_seen || last.grant_edge >= request.grant_edge)) begin
            if (verbose)
              reason = $sformatf("txn %0d (%s by agent %0d, line %s) was granted at %0d while txn %0d held its set open",
                                 request.id, op_name(request.op), request.agent, line_text(request.line), request.grant_edge, last.id);
            return 0;
          end
          if (c != CHOICE_SLIP && read_op(request.op) && openness(last, request.accept, now) == 1) begin
            if (verbose)
              reason = $sformatf("txn %0d (%s by agent %0d, line %s, accepted at %0d) was executed while txn %0d (%s by agent %0d, accepted at %0d, %s) held its set open",
                                 request.id, op_name(request.op), request.agent, line_text(request.line), request.accept, last.id,
                                 op_name(last.op), last.agent, last.accept,
                                 last.grant_seen ? $sformatf("granted at %0d", last.grant_edge) : "not granted yet");
            return 0;
          end
        end
        begin
          set_t prior = state;
          string cause = "its line waited for its poison record";
          if (pending_way(prior.way0) && pending_way(prior.way1))
            cause = "both ways of its set waited for their poison records";
          state = lookup(state, request.op, request.agent, request.line, result,
                         left_view(state, request, c == CHOICE_LATE || c == CHOICE_SLIP, now));
          if (result.retry) begin
            if (verbose)
              reason = $sformatf("txn %0d (%s by agent %0d, line %s, accepted at %0d) was %s, though %s",
                                 request.id, op_name(request.op), request.agent, line_text(request.line), request.accept,
                                 request.grant_seen ? $sformatf("granted at %0d", request.grant_edge) : "executed", cause);
            return 0;
          end
        end

        if (read_op(request.op)) begin
          outcome_of[request] = result;

          // a snoop that leaves after the mask may lose its dead agents, and vanish with them
          if (result.snoop) begin
            bit [31:0] filtered = later_mask != null ? result.snoop_vector & ~later_mask.dead : result.snoop_vector;
            bit fits = 0;
            if (used < snoops.size()) begin
              snoop_seen seen = snoops[used];
              // the tracker stops waiting for a dead agent, so a snoop naming only dead agents may trail the grant
              fits = seen.op == result.snoop_op && seen.line == result.snoop_line && seen.stamp > request.accept
                     && !(request.grant_seen && seen.stamp >= request.grant_edge
                          && !(later_mask != null && filtered == 0 && later_mask.accept <= request.grant_edge))
                     && (seen.vector == result.snoop_vector
                         || later_mask != null && seen.stamp > later_mask.accept && seen.vector == filtered);
              if (fits) begin
                snoop_of[request] = seen;
                used++;
              end
            end
            if (!fits && !(later_mask != null && filtered == 0)) begin
              if (used < snoops.size()) begin
                snoop_seen seen = snoops[used];
                if (verbose)
                  reason = $sformatf("txn %0d (%s by agent %0d, line %s) expected %s to agents %08h for line %s, saw %s to %08h for %s at %0d",
                                     request.id, op_name(request.op), request.agent, line_text(request.line),
                                     response_name(result.snoop_op), result.snoop_vector, line_text(result.snoop_line),
                                     response_name(seen.op), seen.vector, line_text(seen.line), seen.stamp);
                return 0;
              end
              if (request.grant_seen || request.kind == KIND_DEAD && later_mask != null && later_mask.finished) begin
                if (verbose)
                  reason = $sformatf("txn %0d (%s by agent %0d, line %s) was %s without its %s to agents %08h for line %s",
                                     request.id, op_name(request.op), request.agent, line_text(request.line),
                                     request.grant_seen ? "granted" : "drained", response_name(result.snoop_op),
                                     result.snoop_vector, line_text(result.snoop_line));
                return 0;
              end
            end
          end

          if (request.grant_seen) begin
            if (request.grant_op != result.grant) begin
              if (verbose)
                reason = $sformatf("txn %0d (%s by agent %0d, line %s) got %s, expected %s",
                                   request.id, op_name(request.op), request.agent, line_text(request.line),
                                   response_name(request.grant_op), response_name(result.grant));
              return 0;
            end
            if (request.grant_poisoned) begin
              if (result.snoop && result.owner_modified)
                needs_claim[request] = 1;
              else begin
                if (verbose)
                  reason = $sformatf("txn %0d (%s by agent %0d, line %s) got a poisoned grant with no modified line of a reset domain behind it",
                                     request.id, op_name(request.op), request.agent, line_text(request.line));
                return 0;
              end
            end
          end
          last = request;
          keep_step(keep, i, state, last, used, result, snoop_of.exists(request) ? snoop_of[request] : null);
          continue;
        end
        keep_step(keep, i, state, last, used);
      end
      fail_at = ops.size();

      if (used < snoops.size()) begin
        if (verbose)
          reason = $sformatf("%s to agents %08h for line %s at %0d answers no request of its set",
                             response_name(snoops[used].op), snoops[used].vector, line_text(snoops[used].line), snoops[used].stamp);
        return 0;
      end

      foreach (needs_claim[request])
        if (!claimed.exists(request)) begin
          if (verbose)
            reason = $sformatf("txn %0d (%s by agent %0d, line %s) got a poisoned grant, and its modified owner was not reset before acknowledging",
                               request.id, op_name(request.op), request.agent, line_text(request.line));
          return 0;
        end

      // poison records of this set
      foreach (poisons[p]) begin
        bit found = 0;
        foreach (expected[e])
          if (expected[e].line == poisons[p].line && expected[e].agent == poisons[p].agent
              && expected[e].source == poisons[p].source && expected[e].epoch == poisons[p].epoch) begin
            found = 1;
            expected[e].required = 0;
          end
        if (!found) begin
          if (verbose) begin
            reason = $sformatf("poison record for line %s, agent %0d, source %0d is not expected",
                               line_text(poisons[p].line), poisons[p].agent, poisons[p].source);
            foreach (written_back[k])
              if (written_back[k].line == poisons[p].line && written_back[k].agent == poisons[p].agent)
                reason = $sformatf("poison record for line %s, agent %0d, source %0d at %0d, though the agent's evict of it (txn %0d) was accepted at %0d, before the mask",
                                   line_text(poisons[p].line), poisons[p].agent, poisons[p].source, poisons[p].stamp,
                                   written_back[k].id, written_back[k].accept);
            foreach (spared[k])
              if (spared[k].line == poisons[p].line && spared[k].agent == poisons[p].agent && poisons[p].source == 8)
                reason = $sformatf("tracker poison record for line %s, agent %0d at %0d, though the agent's evict of the line crossed its snoop",
                                   line_text(poisons[p].line), poisons[p].agent, poisons[p].stamp);
          end
          return 0;
        end
      end
      foreach (expected[e])
        if (expected[e].finished && expected[e].required) begin
          if (verbose)
            reason = $sformatf("no poison record for line %s held modified by agent %0d (source %0d) before the done report",
                               line_text(expected[e].line), expected[e].agent, expected[e].source);
          return 0;
        end
      return 1;
    endfunction

    // An evict of the snooped line by its snooped owner, looked up after the
    // read and before a later read holds the set, crossed the snoop.
    function bit crossed_snoop(int order[$], int choice[], int at, txn read, outcome_t result);
      for (int s = at - 1; s >= 0 && ops[order[s]] != read; s--)
        if (crossing(ops[order[s]], result))
          return 1;
      for (int s = at + 1; s < order.size(); s++) begin
        txn next = ops[order[s]];
        if (read_op(next.op) && choice[order[s]] != CHOICE_RETRIED)
          break;
        if (crossing(next, result))
          return 1;
      end
      return 0;
    endfunction

    function bit crossing(txn request, outcome_t result);
      return request.op == OP_EVICT && request.agent == result.owner && request.line == result.snoop_line;
    endfunction

    function void choices_of(txn request, int index_in_ops, longint now, ref int list[$]);
      list.delete();
      if (request.op == OP_MASK) begin
        list.push_back(CHOICE_EXECUTED);
        return;
      end
      // A read retried while the tracker may have been full may also have been retried by its bank.
      if (request.retry_seen) begin
        list.push_back(CHOICE_RETRIED);
        if (read_op(request.op) && request.may_full && request.kind == KIND_LIVE)
          list.push_back(CHOICE_HELD);
        return;
      end
      if (request.grant_seen) begin
        list.push_back(CHOICE_EXECUTED);
        if (read_op(request.op) && record_near(request, now))
          list.push_back(CHOICE_LATE);
        if (index_in_ops >= 0 && next_other_port(index_in_ops) >= 0)
          list.push_back(CHOICE_SLIP);
        return;
      end
      if (read_op(request.op))
        list.push_back(CHOICE_RETRIED);
      if (read_op(request.op) && request.may_full && request.kind == KIND_LIVE)
        list.push_back(CHOICE_HELD);
      list.push_back(CHOICE_EXECUTED);
      if (read_op(request.op) && record_near(request, now))
        list.push_back(CHOICE_LATE);
      if (request.kind == KIND_DEAD)
        list.push_back(CHOICE_SCRUBBED);
      if (index_in_ops >= 0 && next_other_port(index_in_ops) >= 0)
        list.push_back(CHOICE_SLIP);
    endfunction

    function bit executed_choice(int c);
      return c == CHOICE_EXECUTED || c == CHOICE_LATE || c == CHOICE_SLIP;
    endfunction

    // The next request of the set, from the other port, that a request may
    // be looked up after: a flit held at one port can reach its bank after
    // later flits of the other, and two flits of one edge that did not
    // collide are queued in the order of the bank's queue priority. A request
    // answered before that one was accepted cannot, and one of the same port
    // keeps its place.
    function int next_other_port(int i);
      txn request = ops[i];
      for (int j = i + 1; j < ops.size(); j++) begin
        if (ops[j].op == OP_MASK)
          continue;
        if (ops[j].port == request.port)
          return -1;
        if (ops[j].accept == request.accept && (request.loses_same_cycle || ops[j].loses_same_cycle))
          return -1;
        if (request.grant_seen && request.grant_edge <= ops[j].accept
            || request.retry_seen && request.retry_edge <= ops[j].accept)
          return -1;
        return j;
      end
      return -1;
    endfunction

    function bit complete(txn request, int c, longint now);
      mask_step mask;
      if (request.op == OP_MASK) begin
        void'($cast(mask, request));
        return mask.finished;
      end
      if (request.kind == KIND_DEAD)
        return request.epoch <= finished_epoch;
      if (c == CHOICE_RETRIED || c == CHOICE_HELD)
        return request.retry_seen;
      if (read_op(request.op))
        return request.grant_seen;
      return now - request.accept > SETTLE;
    endfunction

    // two reads before are alike when neither can hold the set open from the given accept on
    function bit alike(txn first, txn second, longint accept, longint now);
      if (first == second)
        return 1;
      return openness(first, accept, now) == 0 && openness(second, accept, now) == 0;
    endfunction

    // Replays every combination and commits the leading requests on which all
    // consistent ones agree. Returns the number of consistent combinations.
    function int evaluate(longint now, bit final_pass);
      int lists[$][$];
      int mask_list[$];
      int low[$];
      int digits[$];
      int radix[$];
      int position[$];
      int choice[];
      int masks;
      int explored = 0;
      bit done = 0;
      replay_result results[$];
      replay_result scratch = new();
      int commit;
      int furthest = -1;
      int furthest_choice[];
      int furthest_position[$];

      if (broken)
        return 0;
      if (ops.size() == 0 && snoops.size() == 0 && poisons.size() == 0)
        return 1;

      // digits: mask positions first, then each request's choice
      foreach (ops[i])
        if (ops[i].op == OP_MASK) begin
          int first = mask_list.size() == 0 ? 0 : mask_list[mask_list.size() - 1] + 1;
          while (first < i && ops[first].accept < ops[i].accept - SETTLE)
            first++;
          mask_list.push_back(i);
          low.push_back(first);
          radix.push_back(i - first + 1);
        end
      masks = mask_list.size();
      foreach (ops[i]) begin
        int list[$];
        choices_of(ops[i], i, now, list);
        lists.push_back(list);
        radix.push_back(list.size());
      end
      foreach (radix[d])
        digits.push_back(0);
      choice = new[ops.size()];
      position = low;

      while (!done) begin
        int bump;
        for (int j = 0; j < masks; j++)
          position[j] = low[j] + digits[j];
        foreach (ops[i])
          choice[i] = lists[i][digits[masks + i]];
        scratch.clear();
        explored++;
        if (replay(choice, mask_list, position, now, final_pass, 0, scratch)) begin
          foreach (choice[i])
            scratch.choice.push_back(choice[i]);
          results.push_back(scratch.copy());
          bump = digits.size() - 1;
        end else begin
          bump = masks + fail_at < digits.size() ? masks + fail_at : digits.size() - 1;
          if (fail_at > furthest) begin
            furthest = fail_at;
            furthest_choice = choice;
            furthest_position = position;
          end
        end
        if (results.size() > 512 || explored > 100000) begin
          bench_log::fail("model", $sformatf("set %0d of bank %0d has more open combinations than the model follows (%0d requests)",
                                             index[10:3], index[2:0], ops.size()));
          broken = 1;
          return 0;
        end

        // next combination, skipping every one that shares the failed prefix
        if (digits.size() == 0)
          done = 1;
        else begin
          for (int d = bump + 1; d < digits.size(); d++)
            digits[d] = 0;
          while (bump >= 0) begin
            digits[bump]++;
            if (digits[bump] < radix[bump])
              break;
            digits[bump] = 0;
            bump--;
          end
          if (bump < 0)
            done = 1;
        end
      end

      // reasons of the combination that explains the most requests, and of
      // those that execute every open request
      if (results.size() == 0) begin
        string reasons = "";
        string closest = "";
        reason = "";
        if (furthest >= 0 && furthest < ops.size())
          void'(replay(furthest_choice, mask_list, furthest_position, now, final_pass, 1, null));
        closest = reason;
        foreach (ops[i]) begin
          int executed[$] = lists[i].find_first_index(x) with (x == CHOICE_EXECUTED);
          choice[i] = executed.size() > 0 ? CHOICE_EXECUTED : lists[i][lists[i].size() > 1 ? 1 : 0];
        end
        position = mask_list;
        for (int j = masks; j >= 0; j--) begin
          reason = "";
          if (j < masks)
            position[j] = low[j];
          void'(replay(choice, mask_list, position, now, final_pass, 1, null));
          if (reason != "")
            reasons = {reasons, j == masks ? "" : "; or, with a mask earlier: ", reason};
        end
        if (closest != "" && closest != reasons)
          reasons = reasons == "" ? closest : {closest, "; or, executing every open request: ", reasons};
        if (reasons == "")
          reasons = "no handling of the open requests explains what the ports showed";
        bench_log::fail("directory", $sformatf("set %0d of bank %0d: %s", index[10:3], index[2:0], reasons));
        broken = 1;
        return 0;
      end

      // the longest prefix of the list that every combination has replayed
      // first, completely, and to the same state
      commit = 0;
      for (int k = 1; k <= ops.size(); k++) begin
        bit finished_all = 1;
        bit agree = 1;
        longint horizon = k < ops.size() ? ops[k].accept : now;
        foreach (results[r]) begin
          int highest = 0;
          if (!complete(ops[k - 1], results[r].choice[k - 1], now))
            finished_all = 0;
          for (int step = 0; step < k; step++)
            if (results[r].order[step] > highest)
              highest = results[r].order[step];
          if (highest != k - 1)
            agree = 0;
          else if (settled(results[r].state[k - 1]) != settled(results[0].state[k - 1])
                   || !alike(results[r].last[k - 1], results[0].last[k - 1], horizon, now)
                   || results[r].snoops_used[k - 1] != results[0].snoops_used[k - 1])
            agree = 0;
        end
        if (!finished_all)
          break;
        if (agree)
          commit = k;
      end
      if (commit > 0) begin
        int used = results[0].snoops_used[commit - 1];
        base = results[0].state[commit - 1];
        last_read = results[0].last[commit - 1];
        for (int step = 0; step < commit; step++)
          if (executed_choice(results[0].choice[results[0].order[step]]) && read_op(ops[results[0].order[step]].op)) begin
            txn request = ops[results[0].order[step]];
            request.has_outcome = 1;
            request.outcome = results[0].outcomes[step];
            request.snoop = results[0].snoop_for[step];
            if (request.outcome.snoop && request.snoop == null && request.grant_seen)
              late_snoops.push_back(request.outcome);
          end
        for (int k = 0; k < commit; k++) begin
          txn request = ops.pop_front();
          request.committed = 1;
          request.executed = executed_choice(results[0].choice[k]);
          if (request.op == OP_MASK)
            for (int p = poisons.size() - 1; p >= 0; p--)
              if (poisons[p].epoch == request.epoch)
                poisons.delete(p);
        end
        for (int k = 0; k < used; k++)
          void'(snoops.pop_front());
      end

      // A retried request changed nothing, and every combination left allows
      // its retry, so it leaves the list wherever it stands. A read that its
      // bank may have retried stays while a request can still meet its entry.
      for (int k = ops.size() - 1; k >= 0; k--)
        if (ops[k].op != OP_MASK && ops[k].retry_seen && !may_hold(k, now)) begin
          ops[k].committed = 1;
          ops.delete(k);
        end
      return results.size();
    endfunction

    function bit may_hold(int k, longint now);
      if (!read_op(ops[k].op))
        return 0;
      if (now <= ops[k].retry_edge + FREE_EARLY)
        return 1;
      for (int j = k + 1; j < ops.size(); j++)
        if (ops[j].op != OP_MASK && ops[j].accept <= ops[k].retry_edge + FREE_EARLY)
          return 1;
      return 0;
    endfunction

    // the next cycle at which time alone can settle a request of this set
    function longint next_wake(longint now);
      longint wake = -1;
      foreach (ops[i])
        if (ops[i].op == OP_EVICT && ops[i].kind == KIND_LIVE) begin
          longint settle = ops[i].accept + SETTLE + 1;
          if (settle > now && (wake < 0 || settle < wake))
            wake = settle;
        end
      return wake;
    endfunction

    function string describe(longint now);
      string text = $sformatf("set %0d of bank %0d:", index[10:3], index[2:0]);
      foreach (ops[i])
        text = {text, $sformatf(" [txn %0d %s agent %0d kind %0d accept %0d retry %0d grant %0d]", ops[i].id,
                                op_name(ops[i].op), ops[i].agent, ops[i].kind, ops[i].accept, ops[i].retry_seen, ops[i].grant_seen)};
      text = {text, $sformatf(" snoops %0d poisons %0d", snoops.size(), poisons.size())};
      return text;
    endfunction

    function bit only_unfinished_mask();
      mask_step mask;
      if (ops.size() != 1 || ops[0].op != OP_MASK)
        return 0;
      void'($cast(mask, ops[0]));
      return !mask.finished;
    endfunction
  endclass

  // Directory, tracker and domain reset at transaction level. The bench feeds
  // it every transfer at the ports, in the order of the clock edges.
  class prs_model;
    set_track sets[SETS];
    txn by_route[int];
    longint wake_at[SETS];
    mask_step masks[$];

    // domain reset
    bit reset_active;
    int reset_domain;
    bit [31:0] dead;
    longint reset_accept;
    int epoch;
    bit done_presented;
    int next_sequence;
    bit poisoned_line[bit [41:0]];

    // the last finished domain reset
    bit [31:0] previous_dead;
    longint previous_accept = -1;
    longint previous_done = -1;

    // port 0 request of the current stamp, and the same-set priority of each bank, set while port 1 holds it
    longint port0_edge = -1;
    txn port0_request;
    bit collide_turn[8];

    // acknowledges of the last few cycles
    txn recent_acks[$];

    // counters as the ring registers should show them
    int retries;
    int records;
    int fence_drops_low;
    int fence_drops_high;
    int reserved;
    int unmatched_low;
    int unmatched_high;

    // entries that reads may hold, as an upper bound
    int reads_open;
    longint free_at[$];
    int held_reads;
    int full_retries;

    longint now;
    longint last_prune;

    function new();
      for (int i = 0; i < SETS; i++)
        sets[i] = new(i);
      clear();
    endfunction

    // a core reset: every set invalid, every transaction lost
    function void clear();
      for (int i = 0; i < SETS; i++) begin
        sets[i].base = '0;
        sets[i].last_read = null;
        sets[i].ops.delete();
        sets[i].snoops.delete();
        sets[i].late_snoops.delete();
        sets[i].history.delete();
        sets[i].poisons.delete();
        sets[i].bank_records.delete();
        sets[i].broken = 0;
        wake_at[i] = -1;
      end
      foreach (by_route[route])
        by_route[route].drained = 1;
      by_route.delete();
      masks.delete();
      recent_acks.delete();
      reset_active = 0;
      done_presented = 0;
      poisoned_line.delete();
      set_track::finished_epoch = epoch;
      retries = 0;
      records = 0;
      fence_drops_low = 0;
      fence_drops_high = 0;
      reserved = 0;
      unmatched_low = 0;
      unmatched_high = 0;
      reads_open = 0;
      free_at.delete();
      held_reads = 0;
      port0_edge = -1;
      port0_request = null;
      foreach (collide_turn[b])
        collide_turn[b] = 0;
      previous_accept = -1;
      previous_done = -1;
    endfunction

    function bit is_read(int op);
      return op == OP_READ_SHARED || op == OP_READ_UNIQUE;
    endfunction

    // a request flit accepted at a request port, port 0 first in one stamp
    function void accept(txn request, longint stamp);
      set_track track = sets[request.line[10:0]];
      request.accept = stamp;
      request.epoch = epoch;
      now = stamp;

      // reserved opcodes
      if (!is_read(request.op) && request.op != OP_EVICT && request.op != OP_ACK && request.op != OP_ACK_DIRTY) begin
        if (reset_active && dead[request.agent])
          bench_log::fail("bench", "a reserved opcode from an agent of the reset domain leaves the counters ambiguous");
        reserved++;
        request.kind = KIND_FENCED;
        return;
      end

      // fence: a dead agent's acknowledge still goes to the tracker
      if (reset_active && dead[request.agent] && request.op != OP_ACK && request.op != OP_ACK_DIRTY) begin
        if (stamp > reset_accept) begin
          request.kind = KIND_FENCED;
          fence_drops_low++;
          fence_drops_high++;
        end else begin
          request.kind = KIND_DEAD;
          fence_drops_high++;
        end
      end

      // acknowledges
      if (request.op == OP_ACK || request.op == OP_ACK_DIRTY) begin
        acknowledge(request);
        return;
      end

      by_route[request.route] = request;

      if (request.kind == KIND_FENCED)
        return;

      // Same-set rule: of two reads of one set, the port without the bank's
      // priority is retried, and the priority passes. An evict never collides.
      if (request.port == 0) begin
        port0_edge = stamp;
        port0_request = request;
      end else if (port0_edge == stamp && port0_request.line[10:0] == request.line[10:0]
                   && is_read(port0_request.op) && is_read(request.op)) begin
        if (collide_turn[request.line[2:0]]) begin
          port0_request.loses_same_cycle = 1;
          reads_open--;
        end else
          request.loses_same_cycle = 1;
        collide_turn[request.line[2:0]] = !collide_turn[request.line[2:0]];
      end

      // A read that loses the same-set rule never holds an entry and takes no
      // part in the contest for the last one, so it is left out of the count.
      if (is_read(request.op) && !request.loses_same_cycle) begin
        while (free_at.size() > 0 && free_at[0] < stamp - FREE_EARLY) begin
          void'(free_at.pop_front());
          reads_open--;
        end
        request.may_full = reads_open >= TRACKER_MIN;
        reads_open++;
        // either read of one cycle may lose the last free entry
        if (request.port == 1 && port0_edge == stamp && is_read(port0_request.op) && !port0_request.loses_same_cycle)
          port0_request.may_full |= request.may_full;
      end

      track.ops.push_back(request);
      if (request.op == OP_EVICT)
        wake(track.index, stamp + SETTLE + 1);
    endfunction

    function void wake(int index, longint stamp);
      if (stamp >= 0 && (wake_at[index] < 0 || stamp < wake_at[index]))
        wake_at[index] = stamp;
    endfunction

    function void acknowledge(txn request);
      set_track track = sets[request.line[10:0]];
      bit uncertain = request.kind != KIND_LIVE;
      bit from_dead = reset_active && dead[request.agent];
      snoop_seen answered = null;

      // the snoop it answers, for the grant-order check and the dead owner's record
      for (int i = track.history.size() - 1; i >= 0; i--) begin
        snoop_seen seen = track.history[i];
        if (seen.line == request.line && seen.vector[request.agent] && seen.ack_edge[request.agent] < 0) begin
          seen.ack_edge[request.agent] = request.accept;
          answered = seen;
          break;
        end
      end

      // an acknowledge for a read of the reset domain may find its entry freed
      if (reset_active && !uncertain)
        foreach (track.ops[i])
          if (track.ops[i].kind == KIND_DEAD && is_read(track.ops[i].op))
            uncertain = 1;

      // A dead agent's acknowledge is matched only as the modified owner's.
      // The owner's dirty answer is, up to the tracker's decision. A clean
      // answer may come from an owner whose evict crossed the snoop, and a
      // sharer's may still find itself in the vector before the mask.
      if (from_dead) begin
        bit owner_answer = answered != null && request.answers_snoop && request.op == OP_ACK_DIRTY && !uncertain
                           && request.accept <= reset_accept + OWNER_ACK_WINDOW;
        bit sharer_answer = answered != null && request.answers_snoop && request.op == OP_ACK && !uncertain
                            && request.accept > reset_accept + MASK_DELAY && !$onehot(answered.vector);
        if (answered == null || sharer_answer) begin
          unmatched_low++;
          unmatched_high++;
        end else if (!owner_answer)
          unmatched_high++;
      end else if (!request.answers_snoop) begin
        unmatched_low++;
        unmatched_high++;
      end else if (uncertain)
        unmatched_high++;
      recent_acks.push_back(request);
      while (recent_acks.size() > 0 && recent_acks[0].accept < request.accept - 4)
        void'(recent_acks.pop_front());
    endfunction

    function void open_reset(int domain, bit [31:0] dead_mask, longint stamp);
      mask_step mask;
      now = stamp;
      if (reset_active)
        bench_log::fail("domain reset", "a domain reset was accepted while another was in progress");
      reset_active = 1;
      reset_domain = domain;
      dead = dead_mask;
      reset_accept = stamp;
      epoch++;
      done_presented = 0;
      next_sequence = 0;
      poisoned_line.delete();
      mask = new(dead_mask, stamp, epoch);
      masks.push_back(mask);
      for (int i = 0; i < SETS; i++) begin
        // requests of the domain accepted before may be scrubbed
        foreach (sets[i].ops[k])
          if (dead_mask[sets[i].ops[k].agent] && sets[i].ops[k].kind == KIND_LIVE && sets[i].ops[k].op != OP_MASK
              && sets[i].ops[k].accept > stamp - SETTLE) begin
            sets[i].ops[k].kind = KIND_DEAD;
            sets[i].ops[k].epoch = epoch;
            fence_drops_high++;
          end
        sets[i].ops.push_back(mask);
      end

      // reads of the domain that still wait for their grant are not granted
      foreach (by_route[route])
        if (dead_mask[by_route[route].agent] && by_route[route].kind == KIND_LIVE && is_read(by_route[route].op)
            && !by_route[route].grant_seen && !by_route[route].retry_seen) begin
          by_route[route].kind = KIND_DEAD;
          by_route[route].epoch = epoch;
        end
      // A dead sharer's acknowledge just before the mask may find itself
      // cleared from its vector. A modified owner's is matched.
      foreach (recent_acks[i])
        if (dead_mask[recent_acks[i].agent] && recent_acks[i].accept >= stamp - 4
            && !(recent_acks[i].answers_snoop && recent_acks[i].op == OP_ACK_DIRTY && !dead_read_in(recent_acks[i].line)))
          unmatched_high++;
    endfunction

    function bit dead_read_in(line_t line);
      foreach (sets[line[10:0]].ops[k])
        if (sets[line[10:0]].ops[k].kind == KIND_DEAD && is_read(sets[line[10:0]].ops[k].op))
          return 1;
      return 0;
    endfunction

    // the done report is presented: every record of the domain has left
    function void close_reset(longint stamp);
      now = stamp;
      done_presented = 1;
      foreach (masks[i])
        masks[i].finished = 1;
      set_track::finished_epoch = epoch;
      set_track::done_of_epoch[epoch] = stamp;
      for (int i = 0; i < SETS; i++) begin
        void'(sets[i].evaluate(now, 0));
        wake(i, sets[i].next_wake(now));
      end
      foreach (by_route[route]) begin
        txn request = by_route[route];
        if (request.kind == KIND_DEAD && is_read(request.op) && !request.retry_seen && !request.grant_seen
            && !request.drained) begin
          if (!request.loses_same_cycle)
            reads_open--;
          request.drained = 1;
        end
      end
      reads_open -= held_reads;
      held_reads = 0;
    endfunction

    // the done report is taken: fence and mask are lifted
    function void finish_reset(longint stamp);
      reset_active = 0;
      previous_dead = dead;
      previous_accept = reset_accept;
      previous_done = stamp;
      masks.delete();
    endfunction

    function void snoop(int op, bit [31:0] vector, line_t line, longint stamp);
      set_track track = sets[line[10:0]];
      snoop_seen seen = new();
      now = stamp;
      seen.op = op;
      seen.vector = vector;
      seen.line = line;
      seen.stamp = stamp;
      // a snoop to dead agents only, whose read was granted first, is expected and leaves no other trace
      if (reset_active && (vector & ~dead) == 0)
        foreach (track.late_snoops[k])
          if (track.late_snoops[k].snoop_op == op && track.late_snoops[k].snoop_line == line
              && track.late_snoops[k].snoop_vector == vector) begin
            track.late_snoops.delete(k);
            return;
          end
      if (reset_active && (vector & dead) != 0) begin
        bit early = 0;
        foreach (track.ops[i])
          if (track.ops[i].op != OP_MASK && track.ops[i].accept <= reset_accept)
            early = 1;
        if (!early)
          bench_log::fail("mask", $sformatf("%s for line %s names dead agents %08h, and no request of its set was accepted before the reset",
                                            response_name(op), line_text(line), vector & dead));
      end
      track.snoops.push_back(seen);
      track.history.push_back(seen);
      if (track.history.size() > 8)
        void'(track.history.pop_front());
      void'(track.evaluate(now, 0));
      wake(track.index, track.next_wake(now));
    endfunction

    function bit dead_at(int agent, longint snoop_edge, longint grant_edge);
      if (reset_active && dead[agent] && grant_edge > reset_accept)
        return 1;
      if (previous_accept >= 0 && previous_dead[agent] && grant_edge > previous_accept && snoop_edge <= previous_done)
        return 1;
      return 0;
    endfunction

    // every live agent of a snoop sent between a read's accept and its grant has acknowledged
    function void check_grant_after_acks(txn request, longint stamp);
      set_track track = sets[request.line[10:0]];
      foreach (track.history[i]) begin
        snoop_seen seen = track.history[i];
        if (seen.stamp <= request.accept || seen.stamp >= stamp)
          continue;
        for (int a = 0; a < AGENTS; a++) begin
          if (!seen.vector[a] || dead_at(a, seen.stamp, stamp))
            continue;
          if (seen.ack_edge[a] < 0 || seen.ack_edge[a] >= stamp)
            bench_log::fail("grant order", $sformatf("txn %0d (%s by agent %0d, line %s) granted at %0d before agent %0d acknowledged the %s for line %s",
                                                     request.id, op_name(request.op), request.agent, line_text(request.line), stamp,
                                                     a, response_name(seen.op), line_text(seen.line)));
        end
      end
    endfunction

    // A response taken for a dead requester after the mask leaves its entry
    // held for the scrub of its line, which ends before the done report.
    function bit held_after_mask(txn request, longint stamp);
      return request.kind == KIND_DEAD && reset_active && request.epoch == epoch && stamp > reset_accept;
    endfunction

    function txn grant_or_retry(int op, int agent, bit [9:0] tag, bit [23:0] route, bit poisoned, int request_op,
                                bit [24:0] line_low, longint stamp);
      txn request;
      now = stamp;
      if (!by_route.exists(route)) begin
        bench_log::fail("response", $sformatf("%s to agent %0d with route %06h answers no open request",
                                              response_name(op), agent, route));
        return null;
      end
      request = by_route[route];
      if (request.agent != agent || request.tag != tag || request.op != request_op || request.line[24:0] != line_low)
        bench_log::fail("response", $sformatf("%s for txn %0d carries agent %0d tag %03h opcode %0d line %07h, the request had agent %0d tag %03h opcode %0d line %07h",
                                              response_name(op), request.id, agent, tag, request_op, line_low,
                                              request.agent, request.tag, request.op, request.line[24:0]));
      if (request.kind == KIND_FENCED) begin
        bench_log::fail("fence", $sformatf("%s for txn %0d (%s by agent %0d), a flit of the reset domain accepted after the reset",
                                           response_name(op), request.id, op_name(request.op), request.agent));
        by_route.delete(route);
        return null;
      end
      if (request.drained)
        bench_log::fail("drain", $sformatf("%s for txn %0d (%s by agent %0d) after the done report of its domain",
                                           response_name(op), request.id, op_name(request.op), request.agent));
      if (request.committed) begin
        bench_log::fail("response", $sformatf("%s for txn %0d (%s by agent %0d), which was settled before",
                                              response_name(op), request.id, op_name(request.op), request.agent));
        by_route.delete(route);
        return null;
      end
      if (op == RSP_RETRY && request.op == OP_EVICT) begin
        retries++;
        bench_log::fail("response", $sformatf("retry for evict txn %0d (agent %0d, line %s, accepted at %0d), and an evict is never retried",
                                              request.id, request.agent, line_text(request.line), request.accept));
        by_route.delete(route);
        return null;
      end
      if (op == RSP_RETRY) begin
        retries++;
        request.retry_seen = 1;
        request.retry_edge = stamp;
        if (is_read(request.op) && !request.loses_same_cycle) begin
          if (held_after_mask(request, stamp))
            held_reads++;
          else
            reads_open--;
          if (request.may_full)
            full_retries++;
        end
      end else begin
        if (request.op == OP_EVICT) begin
          bench_log::fail("response", $sformatf("%s for evict txn %0d", response_name(op), request.id));
          by_route.delete(route);
          return null;
        end
        request.grant_seen = 1;
        request.grant_edge = stamp;
        request.grant_op = op;
        request.grant_poisoned = poisoned;
        if (held_after_mask(request, stamp))
          held_reads++;
        else
          free_at.push_back(stamp);
        check_grant_after_acks(request, stamp);
      end
      by_route.delete(route);
      void'(sets[request.line[10:0]].evaluate(now, 0));
      wake(request.line[10:0], sets[request.line[10:0]].next_wake(now));
      return request;
    endfunction

    function void poison(int domain, int agent, int source, int number, line_t line, longint stamp);
      poison_seen seen = new();
      set_track track = sets[line[10:0]];
      now = stamp;
      records++;
      if (!reset_active || done_presented) begin
        bench_log::fail("poison", $sformatf("poison record for line %s outside a domain reset or after its done report",
                                            line_text(line)));
        return;
      end
      if (domain != reset_domain)
        bench_log::fail("poison", $sformatf("poison record carries domain %0d during the reset of domain %0d", domain, reset_domain));
      if (number != next_sequence)
        bench_log::fail("poison", $sformatf("poison record for line %s has sequence number %0d, expected %0d",
                                            line_text(line), number, next_sequence));
      next_sequence = number + 1;
      if (!dead[agent])
        bench_log::fail("poison", $sformatf("poison record for line %s names agent %0d, which is not in the reset domain",
                                            line_text(line), agent));
      // the tracker and the walker may both report one line, for its old and its new owner
      if (poisoned_line.exists({agent[4:0], line}))
        bench_log::fail("poison", $sformatf("second poison record for line %s and agent %0d", line_text(line), agent));
      poisoned_line[{agent[4:0], line}] = 1;
      if (source > 8 || source < 8 && source != line[2:0])
        bench_log::fail("poison", $sformatf("poison record for line %s gives source %0d", line_text(line), source));
      seen.line = line;
      seen.agent = agent;
      seen.source = source;
      seen.epoch = epoch;
      seen.stamp = stamp;
      track.poisons.push_back(seen);
      if (source < 8) begin
        for (int k = track.bank_records.size() - 1; k >= 0; k--)
          if (track.bank_records[k].epoch < epoch - 1)
            track.bank_records.delete(k);
        track.bank_records.push_back(seen);
      end
      void'(track.evaluate(now, 0));
    endfunction

    // settle what can be settled; called every few cycles
    function void tick(longint stamp);
      now = stamp;
      for (int i = 0; i < SETS; i++)
        if (wake_at[i] >= 0 && wake_at[i] <= now)
          revisit(i);
      if (now - last_prune > 256) begin
        int stale[$];
        last_prune = now;
        foreach (by_route[route])
          if ((by_route[route].committed || by_route[route].kind == KIND_FENCED || by_route[route].drained)
              && by_route[route].accept < now - ROUTE_KEEP)
            stale.push_back(route);
        foreach (stale[i])
          by_route.delete(stale[i]);
      end
    endfunction

    function void revisit(int index);
      wake_at[index] = -1;
      if (sets[index].only_unfinished_mask())
        return;
      void'(sets[index].evaluate(now, 0));
      wake(index, sets[index].next_wake(now));
    endfunction

    function void final_check(longint stamp);
      now = stamp;
      for (int i = 0; i < SETS; i++) begin
        foreach (sets[i].ops[k]) begin
          txn request = sets[i].ops[k];
          if (request.op != OP_MASK && request.kind == KIND_LIVE && is_read(request.op)
              && !request.grant_seen && !request.retry_seen)
            bench_log::fail("response", $sformatf("txn %0d (%s by agent %0d, line %s, accepted at %0d) got no response",
                                                  request.id, op_name(request.op), request.agent,
                                                  line_text(request.line), request.accept));
        end
        void'(sets[i].evaluate(now, 1));
      end
    endfunction

  endclass

endpackage
