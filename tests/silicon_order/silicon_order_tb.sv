`timescale 1ns / 1ps

module silicon_order_tb;

  logic clk_core = 0;
  logic test_mode = 0;
  logic align = 0;
  logic load = 0;
  wire clk_d2;
  wire clk_d4;
  wire d2_enable;
  wire d4_enable;

  always #0.5 clk_core = ~clk_core;

  ofa_clock_divider u_clock_divider (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .align(align),
    .load(load),
    .clk_d2(clk_d2),
    .clk_d4(clk_d4),
    .d2_enable(d2_enable),
    .d4_enable(d4_enable)
  );

  // a CORE register and a CLK_D2 register that move on every edge of their clocks, each taken by a
  // flop of the next slower clock
  logic [7:0] core_count = 0;
  logic [7:0] d2_count = 0;
  logic [7:0] d2_taken;
  logic [7:0] d4_taken;

  ofa_clock_model_report #(
    .DIVIDED_CLOCKS(2)
  ) u_clock_model_report ();

  always @(posedge clk_core)
    core_count <= core_count + 8'd1;

  always @(posedge clk_d2) begin
    d2_count <= d2_count + 8'd1;
    d2_taken <= core_count;
  end

  always @(posedge clk_d4)
    d4_taken <= d2_count;

  // a quarter period after each CORE edge: what a divided flop took against the source register's
  // value before and after the shared edge
  string expected;
  int errors;
  int shared [2];
  int old_value [2];
  int new_value [2];
  logic [7:0] core_before;
  logic [7:0] d2_before;
  logic d2_last;
  logic d4_last;

  task automatic judge(int kind, string name, logic [7:0] taken, logic [7:0] held, logic [7:0] next);
    shared[kind]++;
    if (taken === held)
      old_value[kind]++;
    else if (taken === next)
      new_value[kind]++;
    else begin
      errors++;
      $display("ERROR %0.1f ns: %s took %0d, the source held %0d before the edge and %0d after", $realtime, name,
               taken, held, next);
    end
  endtask

  always @(posedge clk_core) begin
    #0.25;
    if (d2_last === 1'b0 && clk_d2 === 1'b1)
      judge(0, "the CLK_D2 flop", d2_taken, core_before, core_count);
    if (d4_last === 1'b0 && clk_d4 === 1'b1)
      judge(1, "the CLK_D4 flop", d4_taken, d2_before, d2_count);
    core_before = core_count;
    d2_before = d2_count;
    d2_last = clk_d2;
    d4_last = clk_d4;
  end

  initial begin
    if (!$value$plusargs("expect=%s", expected))
      expected = "old";

    // a load makes the divider known, then it runs free
    @(posedge clk_core);
    load <= 1'b1;
    @(posedge clk_core);
    load <= 1'b0;
    repeat (64) @(posedge clk_core);
    #0.5;

    $display("CLK_D2 flop on a shared edge with the CORE register: %0d edges, old value %0d, new value %0d", shared[0],
             old_value[0], new_value[0]);
    $display("CLK_D4 flop on a shared edge with the CLK_D2 register: %0d edges, old value %0d, new value %0d",
             shared[1], old_value[1], new_value[1]);
    if (shared[0] < 16 || shared[1] < 8)
      errors++;
    if (expected == "old" && (old_value[0] != shared[0] || old_value[1] != shared[1]))
      errors++;
    if (expected == "new" && new_value[0] != shared[0])
      errors++;
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors, %s values expected on shared edges)", errors, expected);
    $finish;
  end

endmodule
