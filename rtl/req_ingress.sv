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
  output logic          ack_valid,
  output logic          read_search,
  output logic [2:0]    search_bank,
  output logic [7:0]    search_set,
  output logic [25:0]   search_tag,
  output logic [4:0]    search_agent,
  output logic [9:0]    search_txn_tag,
  output logic [23:0]   search_route,
  output logic          search_unique,
  input  logic          open_hit,
  input  logic          free_ok,
  input  logic [5:0]    alloc_entry,
  output logic          alloc,
  output logic          retry_valid,
  output logic [71:0]   retry_flit,
  input  logic          retry_taken,
  output logic          fence_drop,
  output logic          reserved_drop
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

  // port register with a second entry, so ready is a register
  logic        main_valid;
  logic        spare_valid;
  logic [79:0] main_flit;
  logic [79:0] spare_flit;
  logic        ready;
  logic        accept;
  logic        take;
  logic        main_load;
  logic        spare_load;
  logic        main_clk;
  logic        spare_clk;
  logic        main_valid_next;
  logic        spare_valid_next;

  assign req_ready = ready & ~core_rst;
  assign accept = req_valid & req_ready;
  assign main_load = (accept & (~main_valid | (take & ~spare_valid))) | (take & spare_valid);
  assign spare_load = accept & main_valid & ~take;

  always_comb begin
    main_valid_next = main_valid;
    spare_valid_next = spare_valid;
    if (take) begin
      main_valid_next = spare_valid | accept;
      spare_valid_next = spare_valid & accept;
    end else if (accept) begin
      main_valid_next = 1'b1;
      spare_valid_next = main_valid;
    end
  end

  clock_gate u_gate_main (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_gate_spare (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    if (take & spare_valid)
      main_flit <= spare_flit;
    else
      main_flit <= req_flit;
  end

  always_ff @(posedge spare_clk) begin
    spare_flit <= req_flit;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      ready <= core_ready & ~spare_valid_next;
    end
  end

  // decode and fence
  logic [3:0]  opcode;
  logic [4:0]  agent;
  logic [36:0] address;
  logic [2:0]  bank;
  logic [7:0]  set;
  logic        is_read;
  logic        is_evict;
  logic        is_ack;
  logic        dead;
  logic        needs_bank;

  assign opcode = main_flit[REQ_OPCODE_LSB +: 4];
  assign agent = main_flit[REQ_AGENT_LSB +: 5];
  assign address = main_flit[REQ_ADDRESS_LSB +: ADDRESS_WIDTH];
  assign bank = address[2:0];
  assign set = address[SET_LSB +: 8];
  assign is_read = (opcode == OP_READ_SHARED) | (opcode == OP_READ_UNIQUE);
  assign is_evict = opcode == OP_EVICT;
  assign is_ack = (opcode == OP_ACK) | (opcode == OP_ACK_DIRTY);
  assign dead = dead_mask[agent];
  assign needs_bank = (is_read | is_evict) & ~dead;

  // bank queue space, counted without the pops in flight so a queue never overruns
  logic [3:0] queued;
  logic [1:0] staged;
  logic       ahead;
  logic [4:0] used;
  logic       room;
  logic [1:0] retry_count;
  logic       retry_full;

  assign queued = queue_counts[4*bank +: 4];
  assign staged = {1'b0, stage_banks[bank]} + {1'b0, other_stage_banks[bank]};
  assign ahead = other_new_banks[bank];
  assign used = {1'b0, queued} + {3'b0, staged} + {4'b0, ahead};
  assign room = used < 5'(QUEUE_DEPTH);
  assign retry_full = retry_count == 2'd2;
  assign take = main_valid & ~(needs_bank & (~room | retry_full));

  assign present = take & needs_bank;
  assign present_index = {set, bank};
  assign new_banks = (main_valid & needs_bank) ? (8'd1 << bank) : 8'd0;

  // tracker search
  assign ack_valid = take & is_ack & ~dead;
  assign read_search = present & is_read;
  assign search_bank = bank;
  assign search_set = set;
  assign search_tag = address[TAG_LSB +: TAG_WIDTH];
  assign search_agent = agent;
  assign search_txn_tag = main_flit[REQ_TAG_LSB +: TXN_TAG_WIDTH];
  assign search_route = main_flit[REQ_ROUTE_LSB +: ROUTE_WIDTH];
  assign search_unique = opcode == OP_READ_UNIQUE;

  // retry decision
  logic collide;
  logic retry;
  logic enqueue;

  assign collide = other_present & (other_index == present_index);
  assign retry = present & (open_hit | collide | (is_read & ~free_ok));
  assign alloc = present & is_read & ~retry;
  assign enqueue = present & ~retry;

  // ingress stage register
  logic          stage_clk;
  bank_request_t request;

  always_comb begin
    request.kind = is_evict ? KIND_EVICT : (search_unique ? KIND_READ_UNIQUE : KIND_READ_SHARED);
    request.agent = agent;
    request.domain = agent_domains[3*agent +: 3];
    request.txn_tag = search_txn_tag;
    request.route = search_route;
    request.tag = search_tag;
    request.set = set;
    request.entry = alloc_entry;
  end

  clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (present),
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
      stage_banks <= enqueue ? (8'd1 << bank) : 8'd0;
  end

  // retry buffer
  logic [71:0] retry_slot [2];
  logic        retry_head;
  logic        retry_tail;
  logic        retry_pop;
  logic [71:0] retry_new;
  logic [1:0]  retry_clk;

  assign retry_tail = retry_head ^ retry_count[0];
  assign retry_pop = retry_taken & (retry_count != 2'd0);
  assign retry_valid = retry_count != 2'd0;
  assign retry_flit = retry_slot[retry_head];
  assign retry_new = {RSP_RETRY, agent, search_txn_tag, search_route, 1'b0, opcode, address[24:0]};

  for (genvar k = 0; k < 2; k++) begin : g_retry
    logic [71:0] stored;

    clock_gate u_gate_retry (
      .clk       (clk),
      .enable    (present & (retry_tail == 1'(k))),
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
      retry_head <= 1'b0;
    end else begin
      retry_count <= retry_count + {1'b0, retry} - {1'b0, retry_pop};
      if (retry_pop)
        retry_head <= ~retry_head;
    end
  end

  // drop counts
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fence_drop <= 1'b0;
      reserved_drop <= 1'b0;
    end else begin
      fence_drop <= take & dead;
      reserved_drop <= take & ~dead & ~is_read & ~is_evict & ~is_ack;
    end
  end

endmodule
