`timescale 1ns / 1ps

module scan_top_tb;

  localparam int CHAINS = 23;
  localparam int FIRST_TOP_CHAIN = 16;
  localparam int RING_CHAIN = 22;
  localparam int CYCLES = 4400;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // scan shift at 100 MHz on both clocks with every divider bypassed
  always #5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  ofa_top dut (
    .clk_core(clk_core), .clk_ring(clk_ring), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .rst_n(1'b1), .div_sync(1'b0),
    .in0_data(128'h0), .in1_data(128'h0), .in2_data(128'h0), .in3_data(128'h0),
    .in0_valid(1'b0), .in1_valid(1'b0), .in2_valid(1'b0), .in3_valid(1'b0),
    .eg0_ready(1'b0), .eg1_ready(1'b0), .eg2_ready(1'b0), .eg3_ready(1'b0),
    .ring_in_data(8'h0), .ring_in_frame(1'b0),
    .eg0_data(), .eg1_data(), .eg2_data(), .eg3_data(),
    .eg0_trib(), .eg1_trib(), .eg2_trib(), .eg3_trib(),
    .eg0_valid(), .eg1_valid(), .eg2_valid(), .eg3_valid(), .eg_clk(),
    .oh0_data(), .oh1_data(), .oh2_data(), .oh3_data(),
    .oh0_clk(), .oh1_clk(), .oh2_clk(), .oh3_clk(),
    .ring_out_data(), .ring_out_frame()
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

  // The top's own chains are scan flops that drive the next from QN, so a chain of n flops gives the
  // stream inverted when n is odd. A partition chain is one plain flop in the model, so it must come
  // back after one shift and uninverted. With the partition's netlist in place of the model, the
  // lengths of its four chains are given as +port_length0 to +port_length3, and those chains follow
  // the same polarity rule as the top's. The length is the one delay at which the whole stream after
  // the first n - 1 shifts matches in either polarity, with no unknown bit left.
  task automatic check();
    int lengths [CHAINS];
    logic inverted [CHAINS];
    int port_lengths [4];
    int port_totals [4] = '{0, 0, 0, 0};
    bit netlist = 1;
    int flops;
    int port_flops;
    int total = 0;
    int failures = 0;
    int top_limit;
    int port_limit;
    for (int chain = 0; chain < 4; chain++)
      if (!$value$plusargs($sformatf("port_length%0d=%%d", chain), port_lengths[chain])) netlist = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      for (int delay = 0; delay < CYCLES / 2 && lengths[chain] == 0; delay++)
        for (int polarity = 0; polarity < 2 && lengths[chain] == 0; polarity++) begin
          bit matched = 1;
          for (int cycle = delay; cycle < CYCLES && matched; cycle++)
            if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0])) matched = 0;
          if (matched) begin
            lengths[chain] = delay + 1;
            inverted[chain] = polarity[0];
          end
        end

      if (lengths[chain] == 0) begin
        $display("chain %0d: scan_out[%0d] does not follow scan_in[%0d] at any length", chain, chain, chain);
        failures++;
      end else if (chain < FIRST_TOP_CHAIN) begin
        $display("chain %0d: through u_port%0d chain %0d, length %0d%s", chain, chain / 4, chain % 4,
                 lengths[chain], inverted[chain] ? ", inverted" : "");
        port_totals[chain / 4] += lengths[chain];
        if (!netlist && (lengths[chain] != 1 || inverted[chain])) begin
          $display("chain %0d: the partition model holds one flop and no inversion", chain);
          failures++;
        end
        if (netlist && lengths[chain] != port_lengths[chain % 4]) begin
          $display("chain %0d: %0d flops through u_port%0d, its chain %0d holds %0d", chain, lengths[chain],
                   chain / 4, chain % 4, port_lengths[chain % 4]);
          failures++;
        end
        if (netlist && inverted[chain] != lengths[chain] % 2) begin
          $display("chain %0d: polarity does not match %0d flops driving from QN", chain, lengths[chain]);
          failures++;
        end
      end else begin
        $display("chain %0d: %0d scan flops on %s%s", chain, lengths[chain],
                 chain == RING_CHAIN ? "clk_ring" : "clk_core", inverted[chain] ? ", inverted" : "");
        if (inverted[chain] != lengths[chain] % 2) begin
          $display("chain %0d: polarity does not match %0d flops driving from QN", chain, lengths[chain]);
          failures++;
        end
        total += lengths[chain];
      end
    end

    if ($value$plusargs("flops=%d", flops) && total != flops) begin
      $display("top chains hold %0d scan flops, the netlist has %0d", total, flops);
      failures++;
    end
    if ($value$plusargs("port_flops=%d", port_flops))
      for (int port = 0; port < 4; port++)
        if (port_totals[port] != port_flops) begin
          $display("chains through u_port%0d hold %0d scan flops, its netlist has %0d", port, port_totals[port],
                   port_flops);
          failures++;
        end

    // balance of the top's CORE chains, and with the partition's netlist of the four chains through each
    // copy. The RING chain is alone on its clock
    if (!$value$plusargs("top_balance=%d", top_limit)) top_limit = 1;
    if (!$value$plusargs("balance=%d", port_limit)) port_limit = 2;
    failures += balance(lengths, FIRST_TOP_CHAIN, RING_CHAIN - 1, "the top's CORE chains", top_limit);
    if (netlist)
      for (int port = 0; port < 4; port++)
        failures += balance(lengths, 4 * port, 4 * port + 3, $sformatf("u_port%0d", port), port_limit);

    $display("scan shift: %0d top flops in %0d chains, %0d partition chains, %0d faults", total,
             CHAINS - FIRST_TOP_CHAIN, FIRST_TOP_CHAIN, failures);
    if (failures) $display("TEST FAIL");
    else $display("TEST PASS");
  endtask

  // the longest chain against the shortest, over the chains from first to last that shifted through
  function automatic int balance(int lengths [CHAINS], int first, int last, string name, int limit);
    int longest = -1;
    int shortest = -1;
    for (int chain = first; chain <= last; chain++)
      if (lengths[chain] > 0) begin
        if (longest < 0 || lengths[chain] > lengths[longest]) longest = chain;
        if (shortest < 0 || lengths[chain] < lengths[shortest]) shortest = chain;
      end
    if (longest < 0) return 0;
    $display("balance in %s: longest chain %0d with %0d flops and shortest chain %0d with %0d differ by %0d, %s the limit of %0d",
             name, longest, lengths[longest], shortest, lengths[shortest], lengths[longest] - lengths[shortest],
             lengths[longest] - lengths[shortest] > limit ? "over" : "within", limit);
    return lengths[longest] - lengths[shortest] > limit;
  endfunction

endmodule
