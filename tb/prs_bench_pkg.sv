`timescale 1ns/1ps

package prs_bench_pkg;
  import prs_model_pkg::*;

  // flit layouts
  function automatic bit [79:0] request_flit(int op, int agent, bit [9:0] tag, line_t line, bit [23:0] route);
    bit [79:0] flit;
    flit[79:76] = op[3:0];
    flit[75:71] = agent[4:0];
    flit[70:61] = tag;
    flit[60:24] = line;
    flit[23:0] = route;
    return flit;
  endfunction

  typedef struct packed {
    bit [2:0] op;
    bit [31:0] vector;
    line_t line;
    bit [4:0] agent;
    bit [9:0] tag;
    bit [23:0] route;
    bit poisoned;
    bit [3:0] request_op;
    bit [24:0] line_low;
  } response_t;

  function automatic response_t decode_response(bit [71:0] flit);
    response_t r;
    r.op = flit[71:69];
    r.vector = flit[68:37];
    r.line = flit[36:0];
    r.agent = flit[68:64];
    r.tag = flit[63:54];
    r.route = {flit[53:37], flit[36:30]};
    r.poisoned = flit[29];
    r.request_op = flit[28:25];
    r.line_low = flit[24:0];
    return r;
  endfunction

  typedef struct packed {
    bit [2:0] domain;
    bit [4:0] agent;
    bit [3:0] source;
    bit [14:0] number;
    line_t line;
  } record_t;

  function automatic string state_name(int state);
    case (state)
      STATE_SHARED: return "shared";
      STATE_EXCLUSIVE: return "exclusive";
      STATE_MODIFIED: return "modified";
      default: return "invalid";
    endcase
  endfunction

  // every agent sends all its requests through one port, so that they keep their order
  function automatic int port_of(int agent);
    return agent % 2;
  endfunction

  function automatic line_t make_line(int bank, int set, int tag);
    line_t line;
    line[2:0] = bank[2:0];
    line[10:3] = set[7:0];
    line[36:11] = tag[25:0];
    return line;
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  class prng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e3779b97f4a7c15 ^ seed;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_thousand);
      return below(1000) < per_thousand;
    endfunction
  endclass

  // one caching agent as the bench plays it
  class cache_agent;
    int id;
    int capacity = 64;
    int max_reads = 4;
    line_t held[$];
    bit [1:0] state_of[line_t];
    txn pending[line_t];
    bit evicting[line_t];
    txn evict_sent[line_t];
    int reads_out;
    int acks_owed;
    bit always_unique;
    bit keep_full;
    line_t lines[$];
    int next_line;

    function new(int agent_id);
      id = agent_id;
    endfunction

    function void install(line_t line, int state);
      if (!state_of.exists(line))
        held.push_back(line);
      state_of[line] = state[1:0];
    endfunction

    function void drop(line_t line);
      int where[$];
      if (!state_of.exists(line))
        return;
      state_of.delete(line);
      where = held.find_first_index(x) with (x == line);
      if (where.size() > 0)
        held.delete(where[0]);
    endfunction

    function void wipe();
      held.delete();
      state_of.delete();
      pending.delete();
      evicting.delete();
      evict_sent.delete();
      reads_out = 0;
      acks_owed = 0;
    endfunction
  endclass

  class ack_due;
    int agent;
    line_t line;
    bit dirty;
    longint due;
  endclass

  class retry_due;
    int agent;
    int op;
    line_t line;
    longint due;
  endclass

  // Agents, the lines they may use, and the rules by which they issue
  // requests. The port driver asks for one flit at a time.
  class traffic;
    prng random;
    cache_agent agents[AGENTS];
    bit [31:0] active;
    bit [31:0] dead;
    bit [31:0] holders[line_t];
    int writer[line_t];
    ack_due acks[$];
    retry_due retries[$];
    int next_id = 1;
    int turn;

    // shared pool of lines, and how requests are drawn
    line_t pool[$];
    int unique_per_thousand = 300;
    int upgrade_per_thousand = 30;
    int repeat_per_thousand = 10;
    int evict_per_thousand = 0;
    int ack_delay_low = 1;
    int ack_delay_high = 16;
    int retry_delay_low = 2;
    int retry_delay_high = 8;

    // deliberate breaches of the agent rules, to show what each rule prevents
    bit break_exclusive_write;
    bit break_modified_read;

    // reads of modified lines that a directed sub-case sends on purpose
    int modified_reads_allowed;

    // figures
    int reads_sent;
    int evicts_sent;
    int acks_sent;
    int upgrades_sent;
    int reads_resent;
    int copies_invalidated;

    function new(longint seed);
      random = new(seed);
      for (int i = 0; i < AGENTS; i++)
        agents[i] = new(i);
    endfunction

    function txn make(int op, int agent_id, line_t line);
      txn request = new();
      request.id = next_id;
      request.op = op;
      request.agent = agent_id;
      request.line = line;
      request.tag = random.next();
      request.route = next_id[23:0];
      next_id++;
      if (next_id >= (1 << 24))
        next_id = 1;
      return request;
    endfunction

    function bit [79:0] flit_of(txn request);
      return request_flit(request.op, request.agent, request.tag, request.line, request.route);
    endfunction

    // a request the bench sends on purpose
    function txn directed(int op, int agent_id, line_t line);
      txn request = make(op, agent_id, line);
      cache_agent a = agents[agent_id];
      if (op == OP_READ_SHARED || op == OP_READ_UNIQUE) begin
        a.pending[line] = request;
        a.reads_out++;
      end else if (op == OP_EVICT) begin
        release_line(agent_id, line);
        a.evicting[line] = 1;
        a.evict_sent[line] = request;
      end
      return request;
    endfunction

    function void release_line(int agent_id, line_t line);
      cache_agent a = agents[agent_id];
      if (a.state_of.exists(line)) begin
        a.drop(line);
        if (holders.exists(line)) begin
          holders[line][agent_id] = 0;
          if (writer.exists(line) && writer[line] == agent_id)
            writer.delete(line);
        end
      end
    endfunction

    // single writer across every agent of the node
    function void hold(int agent_id, line_t line, int state);
      bit [31:0] others;
      if (!holders.exists(line))
        holders[line] = 0;
      others = holders[line] & ~(32'h1 << agent_id);
      if (state != STATE_SHARED && others != 0)
        bench_log::fail("single writer", $sformatf("agent %0d is granted line %s %s while agents %08h hold copies",
                                                   agent_id, line_text(line), state_name(state), others));
      if (state == STATE_SHARED && writer.exists(line) && writer[line] != agent_id)
        bench_log::fail("single writer", $sformatf("agent %0d is granted line %s shared while agent %0d holds it writable",
                                                   agent_id, line_text(line), writer[line]));
      holders[line][agent_id] = 1;
      if (state != STATE_SHARED)
        writer[line] = agent_id;
      else if (writer.exists(line) && writer[line] == agent_id)
        writer.delete(line);
      agents[agent_id].install(line, state);
    endfunction

    function void deliver_grant(txn request, int grant_op);
      cache_agent a = agents[request.agent];
      int state = grant_op == RSP_GRANT_SHARED ? STATE_SHARED
                  : grant_op == RSP_GRANT_EXCLUSIVE ? STATE_EXCLUSIVE : STATE_MODIFIED;
      if (!a.pending.exists(request.line) || a.pending[request.line] != request)
        return;
      a.pending.delete(request.line);
      a.reads_out--;
      if (dead[request.agent])
        return;
      hold(request.agent, request.line, state);
    endfunction

    // a retried read goes out again after a pause, and stays pending until then
    function void deliver_retry(txn request, longint now);
      cache_agent a = agents[request.agent];
      retry_due again;
      if (!a.pending.exists(request.line) || a.pending[request.line] != request)
        return;
      if (dead[request.agent]) begin
        a.pending.delete(request.line);
        a.reads_out--;
        return;
      end
      again = new();
      again.agent = request.agent;
      again.op = request.op;
      again.line = request.line;
      again.due = now + random.between(retry_delay_low, retry_delay_high);
      retries.push_back(again);
    endfunction

    function void deliver_snoop(int op, bit [31:0] vector, line_t line, longint now);
      for (int i = 0; i < AGENTS; i++) begin
        cache_agent a = agents[i];
        ack_due answer;
        bit dirty = 0;
        if (!vector[i] || dead[i])
          continue;
        if (a.state_of.exists(line)) begin
          dirty = a.state_of[line] == STATE_MODIFIED;
          if (op == RSP_SNOOP_INVALIDATE) begin
            release_line(i, line);
            copies_invalidated++;
          end else begin
            a.state_of[line] = STATE_SHARED;
            if (writer.exists(line) && writer[line] == i)
              writer.delete(line);
          end
        end
        answer = new();
        answer.agent = i;
        answer.line = line;
        answer.dirty = dirty;
        answer.due = now + random.between(ack_delay_low, ack_delay_high);
        acks.push_back(answer);
        a.acks_owed++;
      end
    endfunction

    // the domain's agents are reset with it
    function void kill(bit [31:0] mask);
      dead = mask;
      for (int i = 0; i < AGENTS; i++)
        if (mask[i]) begin
          line_t copy[$] = agents[i].held;
          foreach (copy[k])
            release_line(i, copy[k]);
          agents[i].wipe();
        end
      for (int k = acks.size() - 1; k >= 0; k--)
        if (mask[acks[k].agent])
          acks.delete(k);
      for (int k = retries.size() - 1; k >= 0; k--)
        if (mask[retries[k].agent])
          retries.delete(k);
    endfunction

    function void revive();
      dead = 0;
    endfunction

    function void forget_all();
      for (int i = 0; i < AGENTS; i++)
        agents[i].wipe();
      holders.delete();
      writer.delete();
      acks.delete();
      retries.delete();
    endfunction

    function bit busy(line_t line, int agent_id);
      cache_agent a = agents[agent_id];
      return a.pending.exists(line) || a.evicting.exists(line);
    endfunction

    // an acknowledge that is due, oldest first
    function txn next_ack(longint now, int port);
      foreach (acks[k])
        if (acks[k].due <= now && port_of(acks[k].agent) == port) begin
          ack_due answer = acks[k];
          txn request = make(answer.dirty ? OP_ACK_DIRTY : OP_ACK, answer.agent, answer.line);
          request.answers_snoop = 1;
          acks.delete(k);
          acks_sent++;
          return request;
        end
      return null;
    endfunction

    function txn next_retry(longint now, int port);
      foreach (retries[k])
        if (retries[k].due <= now && port_of(retries[k].agent) == port) begin
          retry_due again = retries[k];
          txn request = make(again.op, again.agent, again.line);
          agents[again.agent].pending[again.line] = request;
          retries.delete(k);
          reads_sent++;
          reads_resent++;
          return request;
        end
      return null;
    endfunction

    function line_t draw_line(cache_agent a);
      if (a.lines.size() > 0) begin
        a.next_line = (a.next_line + 1) % a.lines.size();
        return a.lines[a.next_line];
      end
      return pool[random.below(pool.size())];
    endfunction

    // one request of the agent whose turn it is
    function txn next_request(int port);
      for (int tries = 0; tries < AGENTS; tries++) begin
        cache_agent a;
        turn = (turn + 1) % AGENTS;
        a = agents[turn];
        if (!active[turn] || dead[turn] || port_of(turn) != port)
          continue;
        if (a.reads_out >= a.max_reads)
          continue;
        if (a.keep_full && a.held.size() >= a.capacity)
          continue;

        // a full cache evicts first
        if (a.held.size() >= a.capacity || (a.held.size() > 0 && random.chance(evict_per_thousand))) begin
          for (int k = 0; k < 4; k++) begin
            line_t line = a.held[random.below(a.held.size())];
            if (!a.pending.exists(line)) begin
              evicts_sent++;
              return directed(OP_EVICT, turn, line);
            end
          end
          continue;
        end

        // an upgrade or a repeated read of a held line, never of a modified one
        if (a.held.size() > 0 && random.chance(upgrade_per_thousand + repeat_per_thousand)) begin
          line_t line = a.held[random.below(a.held.size())];
          bit upgrade = random.below(upgrade_per_thousand + repeat_per_thousand) < upgrade_per_thousand;
          bit modified = a.state_of[line] == STATE_MODIFIED;
          if (!a.pending.exists(line) && !(modified && (upgrade || !break_modified_read))) begin
            reads_sent++;
            upgrades_sent += upgrade;
            return directed(upgrade ? OP_READ_UNIQUE : OP_READ_SHARED, turn, line);
          end
        end

        // a new line
        for (int k = 0; k < 4; k++) begin
          line_t line = draw_line(a);
          if (!a.state_of.exists(line) && !busy(line, turn)) begin
            reads_sent++;
            return directed(a.always_unique || random.chance(unique_per_thousand) ? OP_READ_UNIQUE : OP_READ_SHARED,
                            turn, line);
          end
        end
      end
      return null;
    endfunction

    // An agent that holds a line modified reads it again only after its
    // evict has written the data back. Checked as the flit enters its port.
    function void check_send(txn request);
      cache_agent a = agents[request.agent];
      if (request.op != OP_READ_SHARED && request.op != OP_READ_UNIQUE)
        return;
      if (!a.state_of.exists(request.line) || a.state_of[request.line] != STATE_MODIFIED)
        return;
      if (modified_reads_allowed > 0) begin
        modified_reads_allowed--;
        bench_log::note($sformatf("agent %0d reads line %s, which it holds modified, as the sub-case intends",
                                  request.agent, line_text(request.line)));
        return;
      end
      bench_log::fail("agent modified read", $sformatf("agent %0d sends %s of line %s, which it holds modified",
                                                       request.agent, op_name(request.op), line_text(request.line)));
    endfunction

    function void settle_evicts();
      for (int i = 0; i < AGENTS; i++) begin
        line_t done_lines[$];
        foreach (agents[i].evicting[line])
          if (!agents[i].evict_sent.exists(line) || agents[i].evict_sent[line].committed)
            done_lines.push_back(line);
        foreach (done_lines[k]) begin
          agents[i].evicting.delete(done_lines[k]);
          agents[i].evict_sent.delete(done_lines[k]);
        end
      end
    endfunction

    // An agent writes only a line it holds modified. One that holds it
    // exclusive sends read unique first, since an exclusive copy is clean.
    function bit write(int agent_id, line_t line);
      cache_agent a = agents[agent_id];
      if (!a.state_of.exists(line) || dead[agent_id])
        return 0;
      if (a.state_of[line] == STATE_MODIFIED)
        return 1;
      if (!break_exclusive_write || a.state_of[line] != STATE_EXCLUSIVE)
        return 0;
      bench_log::fail("agent exclusive write", $sformatf("agent %0d writes line %s, which it holds exclusive", agent_id, line_text(line)));
      a.state_of[line] = STATE_MODIFIED;
      return 1;
    endfunction

    function int outstanding();
      int count = acks.size() + retries.size();
      for (int i = 0; i < AGENTS; i++)
        count += agents[i].reads_out;
      return count;
    endfunction

    function int modified_lines(bit [31:0] mask);
      int count = 0;
      for (int i = 0; i < AGENTS; i++)
        if (mask[i])
          foreach (agents[i].state_of[line])
            if (agents[i].state_of[line] == STATE_MODIFIED)
              count++;
      return count;
    endfunction
  endclass

endpackage
