`timescale 1ns / 1ps

module ofa_decode_spacing_report;
  import ofa_decode_spacing_pkg::*;

  final begin
    $display("decode spacing: %0d table copies that change a slot set, %0d of them after a decode of the tributary, %0d JC decodes",
             copies, copies_in_service, decodes);
    for (int order = DECODE_FIRST; order <= COPY_FIRST; order++) begin
      if (pairs[order] > 0)
        $display("decode spacing: %s, %0d pairs, smallest %0.1f clk_d2 cycles (%s)", order_name(order_t'(order)),
                 pairs[order], smallest[order], smallest_where[order]);
    end

    // the first copy after lock follows no decode, so only a later table change tests the timing
    if (copies_in_service == 0 || pairs[DECODE_FIRST] == 0) begin
      $error("decode spacing: no table change after a JC decode of its tributary was measured");
      $display("TEST FAIL (decode spacing not measured)");
    end else if (violations > 0) begin
      $display("TEST FAIL (%0d table copies and JC decodes within the window)", violations);
    end
  end

endmodule

bind ofa_top_tb ofa_decode_spacing_report u_decode_spacing_report ();
