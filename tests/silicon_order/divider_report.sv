bind divider_tb ofa_clock_model_report #(
  .DIVIDED_CLOCKS(9)
) u_clock_model_report ();
