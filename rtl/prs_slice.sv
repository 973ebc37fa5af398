module prs_slice
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [79:0] req0_flit,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [79:0] req1_flit,
  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [71:0] rsp0_flit,
  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [71:0] rsp1_flit,
  output logic        psn_valid,
  input  logic        psn_ready,
  output logic [63:0] psn_data,
  input  logic        rstc_req_valid,
  output logic        rstc_req_ready,
  input  logic [2:0]  rstc_req_domain,
  output logic        rstc_done_valid,
  input  logic        rstc_done_ready,
  output logic [2:0]  rstc_done_domain,
  input  logic        ring_in_valid,
  input  logic [45:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [45:0] ring_out_data,
  input  logic        scan_en,
/* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
/* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_rst;
  logic ring_rst;

  sync_cell u_sync_core (
    .clk         (clk),
    .rst_async_n (1'b1),
    .d           (rst_n),
    .q           (core_rst_n_sync)
  );

  sync_cell u_sync_ring (
    .clk         (ring_clk),
    .rst_async_n (1'b1),
    .d           (ring_rst_n),
    .q           (ring_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // reset control and status
  logic [255:0]   core_masks;
  logic           core_masks_update;
  logic           core_refresh_req;
  logic           core_inject_req;
  logic [2:0]     core_inject_bank;
  logic           core_inject_done;
  logic [114:0]   core_status;
  logic           core_ready;
  logic [95:0]    agent_domains;
  logic [31:0]    dead_mask;
  logic           mask_load;
  logic           walk_start;
  logic           poison_open;
  logic           evicts_settled;
  logic [1:0]     ingress_dead;
  logic [7:0]     queue_dead;
  logic [7:0]     pipe_dead;
  logic           tracker_notice_busy;
  logic [2:0]     reset_domain;
  logic [7:0]     bank_init_done;
  logic [7:0]     bank_walk_done;
  logic [7:0]     bank_drained;
  logic           tracker_domain_busy;
  logic           tracker_poison_busy;
  logic           poison_empty;
  logic [7:0]     inject_arm;
  logic [7:0]     inject_done;
  logic [1:0]     fence_drop;
  logic [1:0]     reserved_drop;
  logic [1:0]     unmatched_ack;
  logic [1:0]     retry_sent;
  logic           poison_sent;
  logic [7:0][1:0] parity_event;
  logic [7:0][7:0] parity_set;

  domain_reset_ctrl u_reset_ctrl (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .rstc_req_valid      (rstc_req_valid),
    .rstc_req_ready      (rstc_req_ready),
    .rstc_req_domain     (rstc_req_domain),
    .rstc_done_valid     (rstc_done_valid),
    .rstc_done_ready     (rstc_done_ready),
    .rstc_done_domain    (rstc_done_domain),
    .core_masks          (core_masks),
    .core_masks_update   (core_masks_update),
    .core_refresh_req    (core_refresh_req),
    .core_inject_req     (core_inject_req),
    .core_inject_bank    (core_inject_bank),
    .core_inject_done    (core_inject_done),
    .core_status         (core_status),
    .core_ready          (core_ready),
    .agent_domains       (agent_domains),
    .dead_mask           (dead_mask),
    .mask_load           (mask_load),
    .walk_start          (walk_start),
    .poison_open         (poison_open),
    .evicts_settled      (evicts_settled),
    .ingress_dead        (ingress_dead),
    .queue_dead          (queue_dead),
    .pipe_dead           (pipe_dead),
    .tracker_notice_busy (tracker_notice_busy),
    .domain              (reset_domain),
    .bank_init_done      (bank_init_done),
    .bank_walk_done      (bank_walk_done),
    .bank_drained        (bank_drained),
    .tracker_domain_busy (tracker_domain_busy),
    .tracker_poison_busy (tracker_poison_busy),
    .poison_empty        (poison_empty),
    .inject_arm          (inject_arm),
    .inject_done         (inject_done),
    .fence_drop          (fence_drop),
    .reserved_drop       (reserved_drop),
    .unmatched_ack       (unmatched_ack),
    .retry_sent          (retry_sent),
    .poison_sent         (poison_sent),
    .parity_event        (parity_event),
    .parity_set          (parity_set)
  );

  // request ingress
  logic [1:0]                req_valid;
  logic [1:0]                req_ready;
  logic [1:0][79:0]          req_flit;
  logic [1:0][7:0]           stage_banks;
  bank_request_t [1:0]       stage_request;
  logic [1:0]                present;
  logic [1:0][10:0]          present_index;
  logic [1:0][7:0]           new_banks;
  logic [1:0]                ack_valid;
  logic [1:0]                read_search;
  logic [1:0]                entry_search;
  logic [1:0][2:0]           search_bank;
  logic [1:0][7:0]           search_set;
  logic [1:0][25:0]          search_tag;
  logic [1:0][4:0]           search_agent;
  logic [1:0][9:0]           search_txn_tag;
  logic [1:0][23:0]          search_route;
  logic [1:0]                search_unique;
  logic [1:0]                open_hit;
  logic [1:0]                free_ok;
  logic [1:0][ENTRY_WIDTH-1:0] alloc_entry;
  logic [1:0]                alloc;
  logic [1:0]                retry_valid;
  logic [1:0][71:0]          retry_flit;
  logic [1:0]                retry_taken;
  logic [7:0][3:0]           queue_count;

  assign req_valid = {req1_valid, req0_valid};
  assign req_flit = {req1_flit, req0_flit};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];

  // port priorities of each bank, a bit set while port 1 holds it
  // The queue priority passes when both ports have a flit for the bank and one queue entry is left, whether or not the
  // priority port's flit takes it, so the pass waits for no tracker search. Both flits enter only with two entries or
  // more left, which keeps the bit for their write order one cycle later.
  logic [7:0]      queue_turn;
  logic [7:0]      queue_pass;
  logic [7:0][4:0] queue_taken;
  logic [7:0]      last_entry;
  logic [7:0]      collide_turn;
  logic [7:0]      collide_pass;
  logic            collision;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_taken[b] = {1'b0, queue_count[b]} + {4'b0, stage_banks[0][b]} + {4'b0, stage_banks[1][b]};
      last_entry[b] = queue_taken[b] == 5'(QUEUE_DEPTH - 1);
    end
  end

  assign queue_pass = new_banks[0] & new_banks[1] & last_entry;
  assign collision = present[0] & present[1] & (present_index[0] == present_index[1]);
  assign collide_pass = collision ? (8'd1 << present_index[0][2:0]) : 8'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_turn <= '0;
      collide_turn <= '0;
    end else begin
      queue_turn <= queue_turn ^ queue_pass;
      collide_turn <= collide_turn ^ collide_pass;
    end
  end

  req_ingress u_ingress [1:0] (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_flit          (req_flit),
    .core_ready        (core_ready),
    .dead_mask_central (dead_mask),
    .mask_load_central (mask_load),
    .agent_domains     (agent_domains),
    .queue_counts      (queue_count),
    .other_stage_banks ({stage_banks[0], stage_banks[1]}),
    .stage_banks       (stage_banks),
    .stage_request     (stage_request),
    .present           (present),
    .present_index     (present_index),
    .new_banks         (new_banks),
    .other_present     ({present[0], present[1]}),
    .other_index       ({present_index[0], present_index[1]}),
    .other_new_banks   ({new_banks[0], new_banks[1]}),
    .queue_first       ({queue_turn, ~queue_turn}),
    .collide_first     ({collide_turn, ~collide_turn}),
    .ack_valid         (ack_valid),
    .read_search       (read_search),
    .entry_search      (entry_search),
    .search_bank       (search_bank),
    .search_set        (search_set),
    .search_tag        (search_tag),
    .search_agent      (search_agent),
    .search_txn_tag    (search_txn_tag),
    .search_route      (search_route),
    .search_unique     (search_unique),
    .open_hit          (open_hit),
    .free_ok           (free_ok),
    .alloc_entry       (alloc_entry),
    .alloc             (alloc),
    .retry_valid       (retry_valid),
    .retry_flit        (retry_flit),
    .retry_taken       (retry_taken),
    .fence_drop        (fence_drop),
    .reserved_drop     (reserved_drop),
    .dead_held         (ingress_dead)
  );

  // transaction tracker
  logic [7:0]           result_valid;
  bank_result_t [7:0]   results;
  logic [7:0]           result_taken;
  logic                 grant_valid;
  logic [71:0]          grant_flit;
  logic [ENTRY_WIDTH-1:0] grant_entry;
  logic                 grant_taken;
  logic                 snoop_valid;
  logic [71:0]          snoop_flit;
  logic                 snoop_taken;
  logic [1:0]           free_valid;
  logic [1:0][ENTRY_WIDTH-1:0] free_entry;
  logic                 tracker_poison_valid;
  poison_entry_t        tracker_poison_record;
  logic                 tracker_poison_taken;
  logic                 tracker_poison_accepted;
  logic [7:0]           owner_kept_valid;
  logic [7:0][ENTRY_WIDTH-1:0] owner_kept_entry;
  logic                 scrub_valid;
  logic [2:0]           scrub_bank;
  logic [7:0]           scrub_set;
  logic [25:0]          scrub_tag;
  logic [ENTRY_WIDTH-1:0] scrub_entry;
  logic [7:0]           scrub_taken;
  logic [7:0][7:0]      walk_set;
  logic [7:0]           walk_open;

  txn_tracker u_tracker (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .dead_mask_central (dead_mask),
    .mask_load_central (mask_load),
    .evicts_settled    (evicts_settled),
    .port_ready        (req_ready),
    .ack_valid         (ack_valid),
    .read_search       (read_search),
    .entry_search      (entry_search),
    .search_bank       (search_bank),
    .search_set        (search_set),
    .search_tag        (search_tag),
    .search_agent      (search_agent),
    .search_txn_tag    (search_txn_tag),
    .search_route      (search_route),
    .search_unique     (search_unique),
    .open_hit          (open_hit),
    .free_ok           (free_ok),
    .alloc_entry       (alloc_entry),
    .alloc             (alloc),
    .unmatched_ack     (unmatched_ack),
    .result_valid      (result_valid),
    .results           (results),
    .result_taken      (result_taken),
    .grant_valid       (grant_valid),
    .grant_flit        (grant_flit),
    .grant_entry       (grant_entry),
    .grant_taken       (grant_taken),
    .snoop_valid       (snoop_valid),
    .snoop_flit        (snoop_flit),
    .snoop_taken       (snoop_taken),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .response_agent    ({rsp1_flit[68:64], rsp0_flit[68:64]}),
    .owner_kept_valid  (owner_kept_valid),
    .owner_kept_entry  (owner_kept_entry),
    .scrub_valid       (scrub_valid),
    .scrub_bank        (scrub_bank),
    .scrub_set         (scrub_set),
    .scrub_tag         (scrub_tag),
    .scrub_entry       (scrub_entry),
    .scrub_taken       (|scrub_taken),
    .walk_set          (walk_set),
    .walk_open         (walk_open),
    .poison_valid      (tracker_poison_valid),
    .poison_record     (tracker_poison_record),
    .poison_taken      (tracker_poison_taken),
    .poison_accepted   (tracker_poison_accepted),
    .domain_busy       (tracker_domain_busy),
    .poison_busy       (tracker_poison_busy),
    .notice_busy       (tracker_notice_busy)
  );

  // bank channels
  logic [7:0]           response_valid;
  logic [7:0][71:0]     response_flit;
  logic [7:0][ENTRY_WIDTH-1:0] response_entry;
  logic [7:0]           response_taken;
  logic [7:0]           bank_poison_valid;
  poison_entry_t [7:0]  bank_poison_record;
  logic [7:0]           bank_poison_taken;
  logic [7:0]           bank_poison_accepted;
  bank_request_t        scrub_request;

  assign scrub_request = '{kind: KIND_WALK, tag: scrub_tag, set: scrub_set, entry: scrub_entry, default: '0};

  for (genvar i = 0; i < BANKS; i++) begin : u_bank
    logic          head_valid;
    bank_request_t head;
    logic          pop;
    logic          queue_mark;
    logic          ram_chip_enable;
    logic          ram_write_enable;
    logic [7:0]    ram_address;
    logic [127:0]  ram_write_data;
    logic [127:0]  ram_read_data;

    bank_queue u_queue (
      .clk          (clk),
      .core_rst     (core_rst),
      .scan_en      (scan_en),
      .write0       (stage_banks[0][i]),
      .data0        (stage_request[0]),
      .write1       (stage_banks[1][i]),
      .data1        (stage_request[1]),
      .write1_first (queue_turn[i]),
      .pop          (pop),
      .mark         (queue_mark),
      .head_valid   (head_valid),
      .head         (head),
      .count        (queue_count[i]),
      .dead_queued  (queue_dead[i])
    );

    bank_pipe #(
      .BANK (3'(i))
    ) u_pipe (
      .clk                (clk),
      .core_rst           (core_rst),
      .scan_en            (scan_en),
      .dead_mask_central  (dead_mask),
      .mask_load_central  (mask_load),
      .walk_start_central (walk_start),
      .poison_open_central (poison_open),
      .queue_mark         (queue_mark),
      .dead_in_pipe       (pipe_dead[i]),
      .head_valid         (head_valid),
      .head               (head),
      .pop                (pop),
      .queue_count        (queue_count[i]),
      .scrub_valid        (scrub_valid & (scrub_bank == 3'(i))),
      .scrub              (scrub_request),
      .scrub_taken        (scrub_taken[i]),
      .walk_set           (walk_set[i]),
      .walk_open          (walk_open[i]),
      .ram_chip_enable    (ram_chip_enable),
      .ram_write_enable   (ram_write_enable),
      .ram_address        (ram_address),
      .ram_write_data     (ram_write_data),
      .ram_read_data      (ram_read_data),
      .response_valid     (response_valid[i]),
      .response_flit      (response_flit[i]),
      .response_entry     (response_entry[i]),
      .response_taken     (response_taken[i]),
      .result_valid       (result_valid[i]),
      .result             (results[i]),
      .result_taken       (result_taken[i]),
      .owner_kept_valid   (owner_kept_valid[i]),
      .owner_kept_entry   (owner_kept_entry[i]),
      .poison_valid       (bank_poison_valid[i]),
      .poison_head        (bank_poison_record[i]),
      .poison_taken       (bank_poison_taken[i]),
      .poison_accepted    (bank_poison_accepted[i]),
      .parity_event       (parity_event[i]),
      .parity_set         (parity_set[i]),
      .inject_arm         (inject_arm[i]),
      .inject_done        (inject_done[i]),
      .init_done          (bank_init_done[i]),
      .walk_done          (bank_walk_done[i]),
      .drained            (bank_drained[i])
    );

    dir_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (ram_chip_enable),
      .write_enable (ram_write_enable),
      .address      (ram_address),
      .write_data   (ram_write_data),
      .read_data    (ram_read_data)
    );
  end

  // response crossbar
  rsp_xbar u_xbar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .bank_valid  (response_valid),
    .bank_flit   (response_flit),
    .bank_entry  (response_entry),
    .bank_taken  (response_taken),
    .grant_valid (grant_valid),
    .grant_flit  (grant_flit),
    .grant_entry (grant_entry),
    .grant_taken (grant_taken),
    .snoop_valid (snoop_valid),
    .snoop_flit  (snoop_flit),
    .snoop_taken (snoop_taken),
    .retry_valid (retry_valid),
    .retry_flit  (retry_flit),
    .retry_taken (retry_taken),
    .rsp0_valid  (rsp0_valid),
    .rsp0_ready  (rsp0_ready),
    .rsp0_flit   (rsp0_flit),
    .rsp1_valid  (rsp1_valid),
    .rsp1_ready  (rsp1_ready),
    .rsp1_flit   (rsp1_flit),
    .free_valid  (free_valid),
    .free_entry  (free_entry),
    .retry_sent  (retry_sent)
  );

  // poison queue
  poison_queue u_poison (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .domain         (reset_domain),
    .sequence_clear (walk_start),
    .bank_valid     (bank_poison_valid),
    .bank_record    (bank_poison_record),
    .bank_taken     (bank_poison_taken),
    .tracker_valid  (tracker_poison_valid),
    .tracker_record (tracker_poison_record),
    .tracker_taken  (tracker_poison_taken),
    .bank_sent      (bank_poison_accepted),
    .tracker_sent   (tracker_poison_accepted),
    .psn_valid      (psn_valid),
    .psn_ready      (psn_ready),
    .psn_data       (psn_data),
    .empty          (poison_empty),
    .sent           (poison_sent)
  );

  // register ring
  logic [255:0] ring_masks;
  logic         ring_mask_send;
  logic         ring_mask_busy;
  logic         ring_refresh_req;
  logic         ring_inject_send;
  logic [2:0]   ring_inject_bank;
  logic         ring_inject_busy;
  logic [114:0] ring_status;

  ring_cdc u_ring_cdc (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_masks        (ring_masks),
    .ring_mask_send    (ring_mask_send),
    .ring_mask_busy    (ring_mask_busy),
    .ring_refresh_req  (ring_refresh_req),
    .ring_inject_send  (ring_inject_send),
    .ring_inject_bank  (ring_inject_bank),
    .ring_inject_busy  (ring_inject_busy),
    .ring_status       (ring_status),
    .clk               (clk),
    .core_rst          (core_rst),
    .core_masks        (core_masks),
    .core_masks_update (core_masks_update),
    .core_refresh_req  (core_refresh_req),
    .core_inject_req   (core_inject_req),
    .core_inject_bank  (core_inject_bank),
    .core_inject_done  (core_inject_done),
    .core_status       (core_status),
    .scan_en           (scan_en)
  );

  ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_masks       (ring_masks),
    .ring_mask_send   (ring_mask_send),
    .ring_mask_busy   (ring_mask_busy),
    .ring_refresh_req (ring_refresh_req),
    .ring_inject_send (ring_inject_send),
    .ring_inject_bank (ring_inject_bank),
    .ring_inject_busy (ring_inject_busy),
    .ring_status      (ring_status),
    .scan_en          (scan_en)
  );

endmodule
