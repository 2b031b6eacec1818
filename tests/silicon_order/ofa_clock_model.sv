`timescale 1ns / 1ps

package ofa_clock_model_pkg;

  string model = "silicon";
  int divided_clocks;
  int edges;
  int rises [2];
  int test_mode_edges;
  int differences;

endpackage

module ofa_clock_model #(
  parameter HAS_D4 = 1
) (
  input       clk_core,
  input       test_mode,
  input       d2_high,
  input       d4_high,
  input       d2_count_next,
  input [1:0] d4_count_next,
  input       d2_enable,
  input       d4_enable
);
  import ofa_clock_model_pkg::*;

  string scope;
  string kind;

  // divided clock levels, set in the CORE edge's own active region from the divider's next state
  logic d2_level;
  logic d4_level;

  always @(posedge clk_core) begin
    if (kind == "late") begin
      d2_level = d2_high;
      d4_level = HAS_D4 ? d4_high : 1'b0;
    end
    else begin
      d2_level = ~d2_count_next;
      d4_level = HAS_D4 ? ~d4_count_next[1] : 1'b0;
    end
  end

  // the forced outputs replace the divider flops behind the bypass muxes. The late model takes the
  // flops' value from before the edge, one CORE edge behind the hardware, and must fail the check
  initial begin
    scope = $sformatf("%m");
    if (!$value$plusargs("clock_model=%s", kind))
      kind = "silicon";
    if (kind != "silicon" && kind != "late" && kind != "none")
      $fatal(1, "clock model %s: +clock_model takes silicon, late or none", kind);
    model = kind;
    divided_clocks += HAS_D4 ? 2 : 1;
    if (kind != "none") begin
      force ofa_clock_divider.clk_d2 = test_mode ? clk_core : d2_level;
      force ofa_clock_divider.clk_d4 = test_mode ? clk_core : d4_level;
    end
  end

  int divider_differences;

  function automatic void difference(string message);
    differences++;
    divider_differences++;
    if (divider_differences <= 4)
      $error("%0.1f ns: %s", $realtime, message);
  endfunction

  // a rising divided clock must find the divider flop not yet updated
  always @(posedge ofa_clock_divider.clk_d2)
    if (kind != "none" && test_mode === 1'b0 && d2_high === 1'b1)
      difference($sformatf("%s: CLK_D2 rose after its divider flop had taken the edge", scope));

  always @(posedge ofa_clock_divider.clk_d4)
    if (kind != "none" && test_mode === 1'b0 && HAS_D4 && d4_high === 1'b1)
      difference($sformatf("%s: CLK_D4 rose after its divider flop had taken the edge", scope));

  // state before each CORE edge
  real period;
  real last_rise = -1.0;
  logic d2_enable_before;
  logic d4_enable_before;
  logic d2_last;
  logic d4_last;
  int divider_edges;
  int divider_rises [2];

  always @(posedge clk_core) begin
    if (last_rise >= 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
    d2_enable_before = d2_enable;
    d4_enable_before = d4_enable;
  end

  // a quarter period after every CORE edge, when the registers have settled: each modelled clock
  // against the divider's own flops through the bypass, and each enable against the rise it announced
  task automatic check(bit rising);
    logic d2_seen;
    logic d4_seen;
    logic d2_expected;
    logic d4_expected;
    logic d2_rose;
    logic d4_rose;
    d2_seen = ofa_clock_divider.clk_d2;
    d4_seen = ofa_clock_divider.clk_d4;
    d2_expected = test_mode ? clk_core : d2_high;
    d4_expected = test_mode ? clk_core : HAS_D4 ? d4_high : 1'b0;
    if (d2_seen !== d2_expected)
      difference($sformatf("%s: CLK_D2 is %b, the divider gives %b", scope, d2_seen, d2_expected));
    if (d4_seen !== d4_expected)
      difference($sformatf("%s: CLK_D4 is %b, the divider gives %b", scope, d4_seen, d4_expected));
    if (rising && !$isunknown({d2_seen, d2_last, d4_seen, d4_last, test_mode})) begin
      d2_rose = d2_seen & ~d2_last;
      d4_rose = d4_seen & ~d4_last;
      if (test_mode) begin
        if (d2_enable_before !== 1'b1 || d4_enable_before !== (HAS_D4 ? 1'b1 : 1'b0))
          difference($sformatf("%s: enables %b %b in test_mode", scope, d2_enable_before, d4_enable_before));
        test_mode_edges++;
      end
      else begin
        if (d2_enable_before !== d2_rose)
          difference($sformatf("%s: d2_enable was %b before a CORE edge where CLK_D2 %s", scope, d2_enable_before,
                               d2_rose ? "rose" : "did not rise"));
        if (d4_enable_before !== d4_rose)
          difference($sformatf("%s: d4_enable was %b before a CORE edge where CLK_D4 %s", scope, d4_enable_before,
                               d4_rose ? "rose" : "did not rise"));
        if (d4_rose && !d2_rose)
          difference($sformatf("%s: CLK_D4 rose without CLK_D2", scope));
        divider_rises[0] += d2_rose;
        divider_rises[1] += d4_rose;
        rises[0] += d2_rose;
        rises[1] += d4_rose;
      end
      divider_edges++;
      edges++;
    end
    d2_last = d2_seen;
    d4_last = d4_seen;
  endtask

  always @(clk_core)
    if (period > 0.0)
      fork
        automatic bit rising = clk_core === 1'b1;
        begin
          #(period / 4.0);
          check(rising);
        end
      join_none

  final
    $display("clock model %s (%s): %0d CORE edges, %0d CLK_D2 and %0d CLK_D4 rises checked", scope, kind,
             divider_edges, divider_rises[0], divider_rises[1]);

endmodule

bind ofa_clock_divider ofa_clock_model #(
  .HAS_D4(HAS_D4)
) u_clock_model (
  .clk_core(clk_core),
  .test_mode(test_mode),
  .d2_high(d2_high),
  .d4_high(d4_high),
  .d2_count_next(d2_count_next),
  .d4_count_next(d4_count_next),
  .d2_enable(d2_enable),
  .d4_enable(d4_enable)
);
