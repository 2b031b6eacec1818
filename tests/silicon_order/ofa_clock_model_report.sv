`timescale 1ns / 1ps

module ofa_clock_model_report #(
  parameter DIVIDED_CLOCKS = 9
);
  import ofa_clock_model_pkg::*;

  final begin
    $display("clock model: %s, %0d divided clocks, %0d CORE edges checked (%0d in test_mode), %0d CLK_D2 and %0d CLK_D4 rises, %0d differences",
             model, divided_clocks, edges, test_mode_edges, rises[0], rises[1], differences);
    if (divided_clocks != DIVIDED_CLOCKS || edges == 0 || rises[0] == 0 || rises[1] == 0) begin
      $error("clock model: %0d divided clocks modelled, %0d expected, %0d CORE edges checked", divided_clocks,
           DIVIDED_CLOCKS, edges);
      $display("TEST FAIL (clock model not checked)");
    end
    else if (differences > 0) begin
      $display("TEST FAIL (%0d differences between the clock model and the dividers)", differences);
    end
  end

endmodule
