`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam int CYCLES = 3000;

  logic clk_core = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // scan shift at 100 MHz with every divider bypassed
  always #5 clk_core = ~clk_core;

  ofa_port dut (
    .clk_core(clk_core), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .rst_core(1'b0), .rst_div(1'b0), .div_sync(1'b0), .div_load(1'b0),
    .in_data(128'h0), .in_valid(1'b0),
    .cfg_valid(1'b0), .cfg_write(1'b0), .cfg_addr(8'h0), .cfg_wdata(32'h0),
    .trib_enable(12'h0),
    .cfg_ack(), .cfg_rdata(), .clk_d4_out(), .oh_data(),
    .st_bip(), .st_frame(), .st_lof(), .st_oof(), .st_pm_bip_errors(), .st_sm_bip_errors(),
    .wr0_valid(), .wr0_trib(), .wr0_data(), .wr1_valid(), .wr1_trib(), .wr1_data()
  );

  // a random stream into each chain, and what leaves it after each shift
  logic sent [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) received[chain][cycle - 1] = scan_out[chain];
        sent[chain][cycle] = $urandom(seed + 7919 * cycle + chain) & 1;
        scan_in[chain] = sent[chain][cycle];
      end
    end
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) received[chain][CYCLES - 1] = scan_out[chain];
    check();
    $finish;
  end

  // A chain of n scan flops gives after shift t the bit sent at shift t - n + 1, inverted when n is
  // odd, since each flop drives the next from QN. The length is the one delay at which the whole
  // stream after the first n - 1 shifts matches, with no unknown bit left.
  task automatic check();
    int lengths [CHAINS];
    int flops;
    int total = 0;
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      for (int delay = 0; delay < CYCLES / 2 && lengths[chain] == 0; delay++) begin
        bit matched = 1;
        logic inverted = (delay + 1) % 2;
        for (int cycle = delay; cycle < CYCLES && matched; cycle++)
          if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) matched = 0;
        if (matched) lengths[chain] = delay + 1;
      end
      if (lengths[chain] == 0) begin
        $display("chain %0d: scan_out[%0d] does not follow scan_in[%0d] at any length", chain, chain, chain);
        failures++;
      end else begin
        $display("chain %0d: %0d scan flops, shifted through", chain, lengths[chain]);
      end
      total += lengths[chain];
    end
    if ($value$plusargs("flops=%d", flops) && total != flops) begin
      $display("chains hold %0d scan flops, the netlist has %0d", total, flops);
      failures++;
    end
    failures += balance(lengths);

    // lengths that the layout states, where given
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), expected) && lengths[chain] != expected) begin
        $display("chain %0d: %0d scan flops, %0d expected", chain, lengths[chain], expected);
        failures++;
      end
    end
    $display("scan shift: %0d flops in %0d chains, %0d faults", total, CHAINS, failures);
    if (failures) $display("TEST FAIL");
    else $display("TEST PASS");
  endtask

  // the longest chain against the shortest, over the chains that shifted through
  function automatic int balance(int lengths [CHAINS]);
    int limit;
    int longest = -1;
    int shortest = -1;
    if (!$value$plusargs("balance=%d", limit)) limit = 2;
    for (int chain = 0; chain < CHAINS; chain++)
      if (lengths[chain] > 0) begin
        if (longest < 0 || lengths[chain] > lengths[longest]) longest = chain;
        if (shortest < 0 || lengths[chain] < lengths[shortest]) shortest = chain;
      end
    if (longest < 0) return 0;
    $display("balance in the partition: longest chain %0d with %0d flops and shortest chain %0d with %0d differ by %0d, %s the limit of %0d",
             longest, lengths[longest], shortest, lengths[shortest], lengths[longest] - lengths[shortest],
             lengths[longest] - lengths[shortest] > limit ? "over" : "within", limit);
    return lengths[longest] - lengths[shortest] > limit;
  endfunction

endmodule
