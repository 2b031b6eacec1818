bind cm_loss_tb ofa_clock_model_report #(
  .DIVIDED_CLOCKS(2)
) u_clock_model_report ();
