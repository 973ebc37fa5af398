module domain_reset_ctrl
  import prs_pkg::*;
(
  input  logic            clk,
  input  logic            core_rst,
  input  logic            scan_en,
  input  logic            rstc_req_valid,
  output logic            rstc_req_ready,
  input  logic [2:0]      rstc_req_domain,
  output logic            rstc_done_valid,
  input  logic            rstc_done_ready,
  output logic [2:0]      rstc_done_domain,
  input  logic [255:0]    core_masks,
  input  logic            core_masks_update,
  output logic            core_refresh_req,
  input  logic            core_inject_req,
  input  logic [2:0]      core_inject_bank,
  output logic            core_inject_done,
  output logic [114:0]    core_status,
  output logic            core_ready,
  output logic [95:0]     agent_domains,
  output logic [31:0]     dead_mask,
  output logic            mask_load,
  output logic            walk_start,
  output logic            poison_open,
  output logic            evicts_settled,
  input  logic [1:0]      ingress_dead,
  input  logic [7:0]      queue_dead,
  input  logic [7:0]      pipe_dead,
  input  logic            tracker_notice_busy,
  output logic [2:0]      domain,
  input  logic [7:0]      bank_init_done,
  input  logic [7:0]      bank_walk_done,
  input  logic [7:0]      bank_drained,
  input  logic            tracker_domain_busy,
  input  logic            tracker_poison_busy,
  input  logic            poison_empty,
  output logic [7:0]      inject_arm,
  input  logic [7:0]      inject_done,
  input  logic [1:0]      fence_drop,
  input  logic [1:0]      reserved_drop,
  input  logic [1:0]      unmatched_ack,
  input  logic [1:0]      retry_sent,
  input  logic            poison_sent,
  input  logic [7:0][1:0] parity_event,
  input  logic [7:0][7:0] parity_set
);

  // an agent belongs to the lowest domain whose mask holds it, else to domain 0
  logic [95:0] domains_next;
  logic        table_clk;

  always_comb begin
    domains_next = '0;
    for (int a = 0; a < AGENTS; a++) begin
      for (int d = DOMAINS - 1; d >= 0; d--) begin
        if (core_masks[32*d + a])
          domains_next[3*a +: 3] = 3'(d);
      end
    end
  end

  clock_gate u_gate_table (
    .clk       (clk),
    .enable    (core_masks_update | core_rst),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (core_rst)
      agent_domains <= '0;
    else
      agent_domains <= domains_next;
  end

  // initialization and mask copy after core reset
  logic refresh_done;
  logic init_all;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      refresh_done <= 1'b0;
      core_refresh_req <= 1'b0;
      init_all <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (core_masks_update)
        refresh_done <= 1'b1;
      core_refresh_req <= ~refresh_done & ~core_masks_update;
      init_all <= &bank_init_done;
      core_ready <= init_all & refresh_done;
    end
  end

  // domain reset handshake
  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    DONE
  } reset_state_t;

  reset_state_t state;
  logic         ready;
  logic         accept;
  logic         done_transfer;
  logic [2:0]   settle;
  logic         walkers_done;
  logic         quiet;
  logic         quiet_before;
  logic [31:0]  dead_next;
  logic         mask_clk;

  assign rstc_req_ready = ready & ~core_rst;
  assign rstc_done_valid = (state == DONE) & ~core_rst;
  assign rstc_done_domain = domain;
  assign accept = rstc_req_valid & rstc_req_ready;
  assign done_transfer = rstc_done_valid & rstc_done_ready;
  assign quiet = (&bank_drained) & ~tracker_domain_busy & ~tracker_poison_busy & poison_empty;

  always_comb begin
    for (int a = 0; a < AGENTS; a++)
      dead_next[a] = agent_domains[3*a +: 3] == rstc_req_domain;
  end

  clock_gate u_gate_mask (
    .clk       (clk),
    .enable    (accept | done_transfer | core_rst),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (core_rst | done_transfer)
      dead_mask <= '0;
    else
      dead_mask <= dead_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      ready <= 1'b0;
      domain <= '0;
      mask_load <= 1'b0;
      walk_start <= 1'b0;
      settle <= '0;
      walkers_done <= 1'b0;
      quiet_before <= 1'b0;
      poison_open <= 1'b0;
      evicts_settled <= 1'b0;
    end else begin
      mask_load <= accept | done_transfer;
      walk_start <= accept;
      quiet_before <= quiet & (settle == 3'd0);
      case (state)
        IDLE: begin
          ready <= core_ready & ~accept;
          if (accept) begin
            state <= ACTIVE;
            domain <= rstc_req_domain;
            settle <= 3'd7;
            walkers_done <= 1'b0;
          end
        end
        ACTIVE: begin
          // Every request of the domain accepted before the mask has then been looked up and told to the tracker, which
          // decides on its dead modified owners from here on. Lookups and walkers poison a dead owner's line only
          // once, in addition, no tracker entry of the domain holds a line for its scrub.
          if ((settle == 3'd0) & ~(|ingress_dead) & ~(|queue_dead) & ~(|pipe_dead) & ~tracker_notice_busy)
            evicts_settled <= 1'b1;
          if (evicts_settled & ~tracker_domain_busy)
            poison_open <= 1'b1;
          if (settle != 3'd0)
            settle <= settle - 3'd1;
          else if (&bank_walk_done)
            walkers_done <= 1'b1;
          if (walkers_done & quiet & quiet_before)
            state <= DONE;
        end
        default: begin
          if (done_transfer) begin
            state <= IDLE;
            ready <= 1'b1;
            walkers_done <= 1'b0;
            poison_open <= 1'b0;
            evicts_settled <= 1'b0;
          end
        end
      endcase
    end
  end

  // parity inject
  logic inject_served;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_served <= 1'b0;
      inject_arm <= '0;
      core_inject_done <= 1'b0;
    end else begin
      inject_served <= core_inject_req & (inject_served | (|inject_done));
      inject_arm <= (core_inject_req & ~inject_served & ~(|inject_done)) ? (8'd1 << core_inject_bank) : 8'd0;
      core_inject_done <= |inject_done;
    end
  end

  // status counters, saturating
  logic [15:0] fence_count;
  logic [15:0] reserved_count;
  logic [15:0] parity_count;
  logic [15:0] poison_count;
  logic [15:0] unmatched_count;
  logic [15:0] retry_count;
  logic        parity_seen;
  logic [2:0]  parity_bank;
  logic [7:0]  parity_last_set;
  logic        parity_way;
  logic [4:0]  parity_events;
  logic        parity_any;
  logic [2:0]  parity_bank_next;
  logic [7:0]  parity_set_next;
  logic        parity_way_next;
  logic        status_clk;

  always_comb begin
    parity_events = '0;
    parity_any = 1'b0;
    parity_bank_next = parity_bank;
    parity_set_next = parity_last_set;
    parity_way_next = parity_way;
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < 2; w++) begin
        if (parity_event[b][w]) begin
          parity_events = parity_events + 5'd1;
          parity_any = 1'b1;
          parity_bank_next = 3'(b);
          parity_set_next = parity_set[b];
          parity_way_next = w[0];
        end
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'b0, increment};
    saturate = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  clock_gate u_gate_status (
    .clk       (clk),
    .enable    (core_rst | (|fence_drop) | (|reserved_drop) | parity_any | poison_sent
                | (|unmatched_ack) | (|retry_sent)),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (core_rst) begin
      fence_count <= '0;
      reserved_count <= '0;
      parity_count <= '0;
      poison_count <= '0;
      unmatched_count <= '0;
      retry_count <= '0;
      parity_seen <= 1'b0;
      parity_bank <= '0;
      parity_last_set <= '0;
      parity_way <= 1'b0;
    end else begin
      fence_count <= saturate(fence_count, {4'b0, fence_drop[0]} + {4'b0, fence_drop[1]});
      reserved_count <= saturate(reserved_count, {4'b0, reserved_drop[0]} + {4'b0, reserved_drop[1]});
      parity_count <= saturate(parity_count, parity_events);
      poison_count <= saturate(poison_count, {4'b0, poison_sent});
      unmatched_count <= saturate(unmatched_count, {4'b0, unmatched_ack[0]} + {4'b0, unmatched_ack[1]});
      retry_count <= saturate(retry_count, {4'b0, retry_sent[0]} + {4'b0, retry_sent[1]});
      parity_seen <= parity_seen | parity_any;
      parity_bank <= parity_bank_next;
      parity_last_set <= parity_set_next;
      parity_way <= parity_way_next;
    end
  end

  assign core_status = {core_ready,
                        walkers_done,
                        (state != IDLE) ? domain : 3'd0,
                        state != IDLE,
                        retry_count,
                        unmatched_count,
                        poison_count,
                        parity_way,
                        parity_last_set,
                        parity_bank,
                        parity_seen,
                        parity_count,
                        reserved_count,
                        fence_count};

endmodule
