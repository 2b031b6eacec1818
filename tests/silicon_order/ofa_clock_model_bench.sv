`timescale 1ns / 1ps

module ofa_clock_model_traffic;

  localparam int PORTS = 4;
  localparam int WINDOW = 32;

  int pulses;
  int realigned;
  int realigned_in_traffic;

  // divided clock periods at the pins, in CORE cycles, as the bench measures them
  logic div_sync_last;
  logic eg_last;
  logic oh_last;
  int eg_period;
  int oh_period;
  int eg_stretch;
  int oh_stretch;

  // the window after the last high cycle of a div_sync pulse
  int window;
  real pulse_time;
  int input_words;
  int egress_words;
  int overhead_words;
  bit armed;

  always @(negedge ofa_top_tb.clk_core) begin
    if (ofa_top_tb.eg_clk === 1'b1 && eg_last === 1'b0) begin
      if (window > 0 && armed && eg_period > 2)
        eg_stretch += eg_period - 2;
      eg_period = 0;
    end
    if (ofa_top_tb.oh_clk[0] === 1'b1 && oh_last === 1'b0) begin
      if (window > 0 && armed && oh_period > 4)
        oh_stretch += oh_period - 4;
      oh_period = 0;
    end
    eg_period++;
    oh_period++;
    eg_last = ofa_top_tb.eg_clk;
    oh_last = ofa_top_tb.oh_clk[0];

    if (window > 0) begin
      window--;
      if (window == 0)
        close_window();
    end
    if (div_sync_last === 1'b1 && ofa_top_tb.div_sync === 1'b0) begin
      pulses++;
      window = WINDOW;
      pulse_time = $realtime;
      input_words = 0;
      egress_words = 0;
      overhead_words = 0;
      eg_stretch = 0;
      oh_stretch = 0;
      armed = ofa_top_tb.clocks_known;
      for (int p = 0; p < PORTS; p++)
        if (ofa_top_tb.in_reset[p])
          armed = 0;
    end
    div_sync_last = ofa_top_tb.div_sync;
  end

  always @(posedge ofa_top_tb.clk_core)
    if (window > 0)
      for (int p = 0; p < PORTS; p++)
        input_words += ofa_top_tb.in_valid[p] === 1'b1;

  always @(posedge ofa_top_tb.eg_clk)
    if (window > 0)
      for (int p = 0; p < PORTS; p++)
        egress_words += ofa_top_tb.eg_valid[p] === 1'b1 && ofa_top_tb.eg_ready[p] === 1'b1;

  always @(posedge ofa_top_tb.oh_clk[0])
    if (window > 0)
      for (int p = 0; p < PORTS; p++)
        overhead_words += ofa_top_tb.oh_data[p] !== 32'h0;

  function automatic void close_window();
    if (oh_stretch > 0 || eg_stretch > 0)
      realigned++;
    if (oh_stretch > 0 && armed && input_words > 0 && egress_words > 0)
      realigned_in_traffic++;
    if (armed)
      $display("div_sync ending at %0.1f ns: CLK_D2 stretched by %0d and CLK_D4 by %0d CORE cycles, %0d input, %0d egress and %0d overhead words in the next %0d CORE cycles",
               pulse_time, eg_stretch, oh_stretch, input_words, egress_words, overhead_words, WINDOW);
    else
      $display("div_sync ending at %0.1f ns, in reset", pulse_time);
  endfunction

  // the div_sync run must realign the clocks while traffic flows and the bench checks
  final begin
    $display("div_sync: %0d pulses, %0d realigned the dividers out of reset, %0d of them in traffic", pulses,
             realigned, realigned_in_traffic);
    if (ofa_top_tb.test == "div_sync" && realigned_in_traffic == 0) begin
      $error("div_sync: no realignment while traffic flowed");
      $display("TEST FAIL (div_sync realigned nothing in traffic)");
    end
  end

endmodule

bind ofa_top_tb ofa_clock_model_traffic u_clock_model_traffic ();

bind ofa_top_tb ofa_clock_model_report #(
  .DIVIDED_CLOCKS(9)
) u_clock_model_report ();
