module poison_queue
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic [2:0]          domain,
  input  logic                sequence_clear,
  input  logic [7:0]          bank_valid,
  input  poison_entry_t [7:0] bank_record,
  output logic [7:0]          bank_taken,
  input  logic                tracker_valid,
  input  poison_entry_t       tracker_record,
  output logic                tracker_taken,
  output logic [7:0]          bank_sent,
  output logic                tracker_sent,
  output logic                psn_valid,
  input  logic                psn_ready,
  output logic [63:0]         psn_data,
  output logic                empty,
  output logic                sent
);

  localparam int SOURCES = 9;

  function automatic logic [SOURCES-1:0] lowest_set(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < SOURCES; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  // gather, round robin over the banks and the tracker
  logic [SOURCES-1:0]     request;
  poison_entry_t          source_record [SOURCES];
  logic [3:0]             pointer;
  logic [SOURCES-1:0]     at_or_above;
  logic [SOURCES-1:0]     upper;
  logic [SOURCES-1:0]     picked;
  logic [3:0]             pick;
  logic                   pick_any;
  poison_entry_t          pick_record;
  logic                   gather_valid;
  logic [63:0]            gather_record;
  logic                   gather_load;
  logic                   gather_clk;
  logic [SEQUENCE_WIDTH-1:0] sequence_number;
  logic                   fifo_write;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      request[s] = bank_valid[s];
      source_record[s] = bank_record[s];
    end
    request[8] = tracker_valid;
    source_record[8] = tracker_record;
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      at_or_above[s] = 4'(s) >= pointer;
  end

  assign upper = request & at_or_above;
  assign picked = lowest_set((|upper) ? upper : request);
  assign pick_any = |request;

  always_comb begin
    pick = '0;
    pick_record = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (picked[s]) begin
        pick = pick | 4'(s);
        pick_record = pick_record | source_record[s];
      end
    end
  end

  assign gather_load = pick_any & (~gather_valid | fifo_write);

  assign bank_taken = picked[7:0] & {8{gather_load}};
  assign tracker_taken = picked[POISON_SOURCE_TRACKER] & gather_load;

  clock_gate u_gate_gather (
    .clk       (clk),
    .enable    (gather_load),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_record <= {domain, pick_record.agent, pick, sequence_number, pick_record.address};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gather_valid <= 1'b0;
      pointer <= '0;
      sequence_number <= '0;
    end else begin
      if (gather_load)
        gather_valid <= 1'b1;
      else if (fifo_write)
        gather_valid <= 1'b0;
      if (gather_load)
        pointer <= (pick == 4'(SOURCES - 1)) ? 4'd0 : pick + 4'd1;
      if (sequence_clear)
        sequence_number <= '0;
      else if (gather_load)
        sequence_number <= sequence_number + 1'b1;
    end
  end

  // queue in two memories, even and odd entries
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  count;
  logic        fifo_read;
  logic        read_wanted;
  logic        in_flight;
  logic        in_flight_ram;
  logic [1:0]  out_count;
  logic [1:0]  ram_chip_enable;
  logic [1:0]  ram_write_enable;
  logic [1:0][7:0]  ram_address;
  logic [1:0][63:0] ram_read_data;

  assign fifo_write = gather_valid & (count != 10'(POISON_QUEUE_DEPTH));
  assign read_wanted = (count != 10'd0) & ({1'b0, out_count} + {2'b0, in_flight} < 3'd3);
  assign fifo_read = read_wanted & ~(fifo_write & (write_pointer[0] == read_pointer[0]));

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      ram_write_enable[j] = fifo_write & (write_pointer[0] == 1'(j));
      ram_chip_enable[j] = ram_write_enable[j] | (fifo_read & (read_pointer[0] == 1'(j)));
      ram_address[j] = ram_write_enable[j] ? write_pointer[8:1] : read_pointer[8:1];
    end
  end

  poison_ram u_ram [1:0] (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (ram_chip_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   ({gather_record, gather_record}),
    .read_data    (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_flight <= 1'b0;
      in_flight_ram <= 1'b0;
    end else begin
      count <= count + {9'b0, fifo_write} - {9'b0, fifo_read};
      if (fifo_write)
        write_pointer <= write_pointer + 9'd1;
      if (fifo_read)
        read_pointer <= read_pointer + 9'd1;
      in_flight <= fifo_read;
      in_flight_ram <= read_pointer[0];
    end
  end

  // poison port register with two entries behind it
  logic [63:0] out_data [3];
  logic [2:0]  out_valid;
  logic [63:0] read_record;
  logic        handshake;
  logic [1:0]  out_base;
  logic [2:0]  out_clk;

  assign read_record = ram_read_data[in_flight_ram];
  assign handshake = out_valid[0] & psn_ready & ~core_rst;
  assign psn_valid = out_valid[0] & ~core_rst;
  assign psn_data = out_data[0];
  assign out_count = {1'b0, out_valid[0]} + {1'b0, out_valid[1]} + {1'b0, out_valid[2]};
  assign out_base = out_count - {1'b0, handshake};

  for (genvar k = 0; k < 3; k++) begin : g_out
    logic        shift_in;
    logic        fill;
    logic [63:0] stored;

    if (k < 2) begin : g_shift
      assign shift_in = handshake & out_valid[k+1];
    end else begin : g_last
      assign shift_in = 1'b0;
    end
    assign fill = in_flight & (out_base == 2'(k));

    clock_gate u_gate_out (
      .clk       (clk),
      .enable    (shift_in | fill),
      .scan_en   (scan_en),
      .gated_clk (out_clk[k])
    );

    // a slot that loads while the one above it is full can only be shifting, so the port's ready reaches the gate alone
    always_ff @(posedge out_clk[k]) begin
      if ((k < 2) & out_valid[(k + 1) % 3])
        stored <= out_data[(k + 1) % 3];
      else
        stored <= read_record;
    end

    assign out_data[k] = stored;

    always_ff @(posedge clk) begin
      if (core_rst)
        out_valid[k] <= 1'b0;
      else
        out_valid[k] <= (handshake ? ((k < 2) & out_valid[(k + 1) % 3]) : out_valid[k]) | fill;
    end
  end

  // port transfers, reported to the source of each record
  logic [3:0] out_source;

  assign out_source = out_data[0][55:52];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_sent <= '0;
      tracker_sent <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++)
        bank_sent[b] <= handshake & (out_source == 4'(b));
      tracker_sent <= handshake & (out_source == POISON_SOURCE_TRACKER);
    end
  end

  // drain status and counts
  always_ff @(posedge clk) begin
    if (core_rst) begin
      empty <= 1'b1;
      sent <= 1'b0;
    end else begin
      empty <= ~gather_valid & (count == 10'd0) & ~in_flight & (out_count == 2'd0);
      sent <= handshake;
    end
  end

endmodule
