`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int MARGIN = 16;

  // clocks
  logic clk = 0;
  logic ring_clk = 0;
  bit core_running = 1;
  bit ring_running = 1;

  initial
    while (core_running) begin
      #0.556 clk = 1;
      #0.555 clk = 0;
    end

  initial begin
    #3.7;
    while (ring_running) begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  // every functional input held low
  logic scan_en = 1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  prs_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .req0_valid(1'b0),
    .req0_ready(),
    .req0_flit(80'd0),
    .req1_valid(1'b0),
    .req1_ready(),
    .req1_flit(80'd0),
    .rsp0_valid(),
    .rsp0_ready(1'b0),
    .rsp0_flit(),
    .rsp1_valid(),
    .rsp1_ready(1'b0),
    .rsp1_flit(),
    .psn_valid(),
    .psn_ready(1'b0),
    .psn_data(),
    .rstc_req_valid(1'b0),
    .rstc_req_ready(),
    .rstc_req_domain(3'd0),
    .rstc_done_valid(),
    .rstc_done_ready(1'b0),
    .rstc_done_domain(),
    .ring_in_valid(1'b0),
    .ring_in_data(46'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Zeros fill the chain, a lone one walks through it, and an alternating
  // run follows. The lone one fixes the delay, so that a chain of any other
  // length shows a wrong bit in the checked window.
  function automatic logic stimulus(int shift, int length);
    if (shift < length + MARGIN)
      return shift == length;
    if (shift < 2 * length + 2 * MARGIN)
      return shift[0];
    return 1'b0;
  endfunction

  task automatic shift_edge(int chain);
    if (chain == RING_CHAIN)
      @(posedge ring_clk);
    else
      @(posedge clk);
  endtask

  task automatic sample_edge(int chain);
    if (chain == RING_CHAIN)
      @(negedge ring_clk);
    else
      @(negedge clk);
  endtask

  int lengths[CHAINS];
  string results[CHAINS];
  int failures = 0;
  int passes = 0;

  // After shift edge t the last flop holds the bit that entered at edge
  // t - length + 1, inverted once by each flop.
  task automatic run_chain(int chain);
    int length = lengths[chain];
    int shifts = 3 * length + 2 * MARGIN;
    logic inverted = length[0];
    logic observed[];
    int wrong_at = -1;
    logic wrong_value;
    int returned = -1;
    string clock_name = chain == RING_CHAIN ? "ring_clk" : "clk";

    observed = new[shifts];
    sample_edge(chain);
    for (int t = 0; t < shifts; t++) begin
      scan_in[chain] = stimulus(t, length);
      shift_edge(chain);
      sample_edge(chain);
      observed[t] = scan_out[chain];
    end

    for (int t = length - 1; t < shifts && wrong_at < 0; t++)
      if (observed[t] !== (stimulus(t - length + 1, length) ^ inverted)) begin
        wrong_at = t;
        wrong_value = observed[t];
      end

    // the lone bit after a settled run is the walking one
    for (int t = 3; t + 1 < shifts && returned < 0; t++)
      if (!$isunknown({observed[t - 3], observed[t - 2], observed[t - 1], observed[t], observed[t + 1]})
          && observed[t - 3] == observed[t - 1] && observed[t - 2] == observed[t - 1]
          && observed[t + 1] == observed[t - 1] && observed[t] != observed[t - 1])
        returned = t - length + 1;

    if (wrong_at < 0) begin
      results[chain] = $sformatf("chain %0d: %0d flops on %s, data back %s after %0d shifts, PASS", chain, length,
                                 clock_name, inverted ? "inverted" : "true", length);
      passes++;
    end else begin
      results[chain] = $sformatf("chain %0d: %0d flops on %s, FAIL: shift %0d gave %b for %b, %s", chain, length, clock_name,
               wrong_at + 1, wrong_value, stimulus(wrong_at - length + 1, length) ^ inverted,
               returned < 0 ? "no walking one came back" : $sformatf("the walking one came back after %0d shifts", returned));
      failures++;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]))
        lengths[chain] = 0;

    for (int chain = 0; chain < CHAINS; chain++)
      if (lengths[chain] <= 0) begin
        results[chain] = $sformatf("chain %0d: FAIL: missing from the chain list", chain);
        failures++;
      end

    // the core clock stops once its chains are through
    fork
      begin
        for (int chain = 0; chain < RING_CHAIN; chain++) begin
          automatic int index = chain;
          if (lengths[index] > 0)
            fork
              run_chain(index);
            join_none
        end
        wait fork;
        core_running = 0;
      end
      begin
        if (lengths[RING_CHAIN] > 0)
          run_chain(RING_CHAIN);
        ring_running = 0;
      end
    join

    foreach (results[chain])
      $display("%s", results[chain]);
    $display("scan: %0d passed, %0d failed", passes, failures);
    if (failures > 0)
      $error("scan shift failed on %0d chains", failures);
    $finish;
  end
endmodule
