`timescale 1ns / 1ps

module four_state_tb;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_n = 0;
  logic div_sync = 0;
  logic [127:0] in_data [4];
  logic in_valid [4];
  logic eg_ready [4];
  logic [7:0] ring_in_data = 0;
  logic ring_in_frame = 0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire eg_clk;
  wire [31:0] oh_data [4];
  wire oh_clk [4];
  wire [255:0] eg_data [4];
  wire [3:0] eg_trib [4];
  wire eg_valid [4];
  wire [22:0] scan_out;

  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #5 clk_ring = ~clk_ring;
  end

  ofa_top dut (
    .clk_core(clk_core), .div_sync(div_sync), .rst_n(rst_n),
    .in0_data(in_data[0]), .in1_data(in_data[1]), .in2_data(in_data[2]), .in3_data(in_data[3]),
    .in0_valid(in_valid[0]), .in1_valid(in_valid[1]), .in2_valid(in_valid[2]), .in3_valid(in_valid[3]),
    .eg0_data(eg_data[0]), .eg1_data(eg_data[1]), .eg2_data(eg_data[2]), .eg3_data(eg_data[3]),
    .eg0_trib(eg_trib[0]), .eg1_trib(eg_trib[1]), .eg2_trib(eg_trib[2]), .eg3_trib(eg_trib[3]),
    .eg0_valid(eg_valid[0]), .eg1_valid(eg_valid[1]), .eg2_valid(eg_valid[2]), .eg3_valid(eg_valid[3]),
    .eg0_ready(eg_ready[0]), .eg1_ready(eg_ready[1]), .eg2_ready(eg_ready[2]), .eg3_ready(eg_ready[3]),
    .eg_clk(eg_clk),
    .oh0_data(oh_data[0]), .oh1_data(oh_data[1]), .oh2_data(oh_data[2]), .oh3_data(oh_data[3]),
    .oh0_clk(oh_clk[0]), .oh1_clk(oh_clk[1]), .oh2_clk(oh_clk[2]), .oh3_clk(oh_clk[3]),
    .clk_ring(clk_ring), .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(23'h0), .scan_out(scan_out)
  );

  int errors;
  bit checking;
  bit checking_divided;
  bit traffic;

  // control outputs: every one must be 0 or 1 from the release of rst_n on. At the minimum lead the
  // dividers are loaded only after rst_n rises, so that run checks the outputs on the divided clocks
  // from the edge at which the D2 and D4 logic leaves reset (+settle=21)
  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(ring_out_frame) || $isunknown(ring_out_data))
        report("ring_out");
      if ($isunknown(scan_out))
        report("scan_out");
    end
    if (checking_divided) begin
      if ($isunknown(eg_clk))
        report("eg_clk");
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(oh_clk[p]))
          report($sformatf("oh%0d_clk", p));
        if ($isunknown(eg_valid[p]))
          report($sformatf("eg%0d_valid", p));
        if ($isunknown(oh_data[p]))
          report($sformatf("oh%0d_data", p));
        if (eg_valid[p] === 1'b1 && $isunknown(eg_trib[p]))
          report($sformatf("eg%0d_trib with eg%0d_valid", p, p));
      end
    end
  end

  function automatic void report(string name);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s is unknown", $realtime, name);
  endfunction

  // known inputs: random words with random valid, ready toggling, idle ring bytes
  always @(posedge clk_core)
    for (int p = 0; p < 4; p++) begin
      in_valid[p] <= traffic && $urandom_range(7, 0) != 0;
      in_data[p] <= {$urandom, $urandom, $urandom, $urandom};
    end

  always @(posedge eg_clk)
    for (int p = 0; p < 4; p++)
      eg_ready[p] <= !traffic || $urandom_range(3, 0) != 0;

  // ring master: idle bytes, or the bytes of one read frame
  bit ring_busy;

  always @(posedge clk_ring)
    if (!ring_busy)
      ring_in_data <= 8'($urandom);

  task automatic ring_read(logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [7:0] frame [20];
    logic [7:0] reply [20];
    int received;
    frame = '{default: 8'h00};
    frame[0] = 8'h4F;
    frame[1] = 8'h01;
    frame[2] = address[15:8];
    frame[3] = address[7:0];
    received = 0;
    ring_busy = 1;
    for (int i = 0; i < 24; i++) begin
      @(posedge clk_ring);
      if (ring_out_frame === 1'b1 && received < 20) begin
        reply[received] = ring_out_data;
        received++;
      end
      ring_in_frame <= i < 20;
      ring_in_data <= i < 20 ? frame[i] : 8'($urandom);
    end
    ring_busy = 0;
    status = received == 20 ? reply[15] : 8'hFF;
    data = {reply[16], reply[17], reply[18], reply[19]};
  endtask

  // every WORDS_READ counter over the ring. The count of the word that moved at the edge that took
  // the divided reset must be known, which needs the top's CLK_D2 to run one period before the
  // counters leave reset
  task automatic read_words_read();
    logic [7:0] status;
    logic [31:0] data;
    int tributaries;
    ring_read(16'h0001, status, data);
    tributaries = data[5:0];
    if (status !== 8'h00 || $isunknown(data) || tributaries == 0) begin
      errors++;
      $display("ERROR %0.1f ns: CONFIG reads %h with status %h", $realtime, data, status);
      return;
    end
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < tributaries; t++) begin
        ring_read(16'h2020 + 16'(p * 'h100 + t), status, data);
        if (status !== 8'h00 || $isunknown(data)) begin
          errors++;
          $display("ERROR %0.1f ns: WORDS_READ[%0d] of port %0d reads %h with status %h, unknown after reset",
                   $realtime, t, p, data, status);
        end
      end
    $display("WORDS_READ: %0d counters read", 4 * tributaries);
  endtask

  // CORE edges from the one that samples div_sync to the rise of rst_n, and from the rise to the first
  // check of the outputs on the divided clocks
  int lead;
  int settle;

  initial begin
    if (!$value$plusargs("lead=%d", lead))
      lead = 30;
    if (!$value$plusargs("settle=%d", settle))
      settle = 0;
    for (int p = 0; p < 4; p++) begin
      in_valid[p] = 1'b0;
      in_data[p] = '0;
      eg_ready[p] = 1'b1;
    end

    // rst_n low from power-up, div_sync at the lead before it rises, eg_ready high
    repeat (12) @(posedge clk_core);
    div_sync <= 1'b1;
    @(posedge clk_core);
    div_sync <= 1'b0;
    repeat (lead) @(posedge clk_core);
    #0.2;
    rst_n = 1'b1;
    checking = 1;
    $display("div_sync %0d CORE cycles before rst_n rises", lead);

    repeat (settle) @(posedge clk_core);
    checking_divided = 1;
    repeat (21 - settle) @(posedge clk_core);

    // idle with the counters read, then random traffic on every port
    repeat (2) @(posedge clk_ring);
    read_words_read();
    repeat (500) @(posedge clk_core);
    traffic = 1;
    repeat (3000) @(posedge clk_core);

    if (errors == 0)
      $display("TEST PASS");
    else
      $error("TEST FAIL (%0d unknown control outputs or counters)", errors);
    $finish;
  end

endmodule
