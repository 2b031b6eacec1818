`timescale 1ns / 1ps

package ofa_decode_spacing_pkg;

  typedef enum {DECODE_FIRST, COPY_FIRST} order_t;

  int copies;
  int copies_in_service;
  int decodes;
  int pairs [2];
  int violations;
  real smallest [2] = '{-1.0, -1.0};
  string smallest_where [2];

  function automatic string order_name(order_t order);
    return order == DECODE_FIRST ? "decode then table copy" : "table copy then decode";
  endfunction

endpackage

module ofa_decode_spacing #(
  parameter N_TRIB = 4
) (
  input              clk_core,
  input              clk_d2,
  input              rst_core,
  input              rst_div,
  input              mf_start,
  input [N_TRIB-1:0] trib_changed,
  input [N_TRIB-1:0] decode_select
);
  import ofa_decode_spacing_pkg::*;

  int window;
  string scope;

  // a copy meets a decode only from the JC block's arrival, five clk_d2 edges ahead of the decode, to the
  // loss that changed_hold brings up to two edges after mf_start: 7 cycles, so 16 has margin
  initial begin
    scope = $sformatf("%m");
    if (!$value$plusargs("decode_window=%d", window))
      window = 16;
  end

  // clk_d2 period, measured
  real d2_last = -1.0;
  real d2_period = 0.0;

  always @(posedge clk_d2) begin
    if (d2_last >= 0.0)
      d2_period = $realtime - d2_last;
    d2_last = $realtime;
  end

  // last copy and decode of each tributary, each paired once with the nearest of the other kind
  real copy_time [N_TRIB];
  real decode_time [N_TRIB];
  bit decoded [N_TRIB];
  int port_copies;
  int port_decodes;
  real port_smallest = -1.0;

  initial begin
    for (int t = 0; t < N_TRIB; t++) begin
      copy_time[t] = -1.0;
      decode_time[t] = -1.0;
      decoded[t] = 1'b0;
    end
  end

  function automatic void measure(int t, real earlier, order_t order);
    real spacing;
    if (earlier < 0.0 || d2_period <= 0.0)
      return;
    spacing = ($realtime - earlier) / d2_period;
    pairs[order]++;
    if (port_smallest < 0.0 || spacing < port_smallest)
      port_smallest = spacing;
    if (smallest[order] < 0.0 || spacing < smallest[order]) begin
      smallest[order] = spacing;
      smallest_where[order] = $sformatf("%s tributary %0d", scope, t);
    end
    if (spacing <= window) begin
      violations++;
      $error("%s tributary %0d: %s %0.1f clk_d2 cycles apart, within the window of %0d", scope, t,
             order_name(order), spacing, window);
    end
  endfunction

  // table copies that change a slot set, on CORE
  always @(posedge clk_core) begin
    if (rst_core !== 1'b1 && mf_start === 1'b1) begin
      for (int t = 0; t < N_TRIB; t++) begin
        if (trib_changed[t] === 1'b1) begin
          copies++;
          port_copies++;
          if (decoded[t])
            copies_in_service++;
          measure(t, decode_time[t], DECODE_FIRST);
          decode_time[t] = -1.0;
          copy_time[t] = $realtime;
        end
      end
    end
  end

  // JC decodes, on the clk_d2 edge that takes decode_select
  always @(posedge clk_d2) begin
    if (rst_div !== 1'b1) begin
      for (int t = 0; t < N_TRIB; t++) begin
        if (decode_select[t] === 1'b1) begin
          decodes++;
          port_decodes++;
          measure(t, copy_time[t], COPY_FIRST);
          copy_time[t] = -1.0;
          decode_time[t] = $realtime;
          decoded[t] = 1'b1;
        end
      end
    end
  end

  final begin
    $display("decode spacing %s: %0d copies, %0d decodes, smallest spacing %0.1f clk_d2 cycles", scope, port_copies,
             port_decodes, port_smallest);
  end

endmodule

bind ofa_oh_proc ofa_decode_spacing #(
  .N_TRIB(N_TRIB)
) u_decode_spacing (
  .clk_core(clk_core),
  .clk_d2(clk_d2),
  .rst_core(rst_core),
  .rst_div(rst_div),
  .mf_start(mf_start),
  .trib_changed(trib_changed),
  .decode_select(decode_select)
);
