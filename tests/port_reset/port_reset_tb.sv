`timescale 1ns / 1ps

module port_reset_tb;
  import ofa_bench_pkg::*;

  localparam logic [7:0] NODE = 8'h4F;
  localparam int PORT = 0;
  localparam int CALIBRATION_PORT = 3;
  localparam int TRACE_EDGES = 4;

  // run settings
  string reset_source;
  string phase;
  string ready_variant;
  string order;
  int expect_offset;
  int word_offset;
  int reset_edge_shift;
  bit aim;

  // clocks and pins
  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_n;
  logic div_sync;
  logic [127:0] in_data [4];
  logic in_valid [4];
  wire [255:0] eg_data [4];
  wire [3:0] eg_trib [4];
  wire eg_valid [4];
  logic eg_ready [4];
  wire eg_clk;
  wire [31:0] oh_data [4];
  wire oh_clk [4];
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [22:0] scan_out;

  always #0.5 clk_core = ~clk_core;

  // a shift set during a half period stretches it once and moves every later ring edge by one CORE cycle
  real ring_shift_ns = 0.0;

  initial begin
    #0.35;
    forever begin
      #5.0;
      if (ring_shift_ns > 0.0) begin
        #(ring_shift_ns);
        ring_shift_ns = 0.0;
      end
      clk_ring = ~clk_ring;
    end
  end

  ofa_top dut (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .rst_n(rst_n),
    .in0_data(in_data[0]),
    .in1_data(in_data[1]),
    .in2_data(in_data[2]),
    .in3_data(in_data[3]),
    .in0_valid(in_valid[0]),
    .in1_valid(in_valid[1]),
    .in2_valid(in_valid[2]),
    .in3_valid(in_valid[3]),
    .eg0_data(eg_data[0]),
    .eg1_data(eg_data[1]),
    .eg2_data(eg_data[2]),
    .eg3_data(eg_data[3]),
    .eg0_trib(eg_trib[0]),
    .eg1_trib(eg_trib[1]),
    .eg2_trib(eg_trib[2]),
    .eg3_trib(eg_trib[3]),
    .eg0_valid(eg_valid[0]),
    .eg1_valid(eg_valid[1]),
    .eg2_valid(eg_valid[2]),
    .eg3_valid(eg_valid[3]),
    .eg0_ready(eg_ready[0]),
    .eg1_ready(eg_ready[1]),
    .eg2_ready(eg_ready[2]),
    .eg3_ready(eg_ready[3]),
    .eg_clk(eg_clk),
    .oh0_data(oh_data[0]),
    .oh1_data(oh_data[1]),
    .oh2_data(oh_data[2]),
    .oh3_data(oh_data[3]),
    .oh0_clk(oh_clk[0]),
    .oh1_clk(oh_clk[1]),
    .oh2_clk(oh_clk[2]),
    .oh3_clk(oh_clk[3]),
    .clk_ring(clk_ring),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(23'd0),
    .scan_out(scan_out)
  );

  int errors;
  string check_failures [$];

  function automatic void fail(string check, string message);
    errors++;
    check_failures.push_back(check);
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s: %s", $realtime, check, message);
  endfunction

  // case file and source of port 0
  logic [31:0] case_memory [0:8191];
  int n_trib;
  Source source;
  bit feed;
  int gap_accumulator;
  int gap_mode;

  function automatic int case_word(int address);
    return int'(case_memory[address]);
  endfunction

  function automatic void load_case(string path);
    int base;
    $readmemh(path, case_memory);
    if (case_memory[0] != 32'h0FA0CA5E)
      $fatal(1, "%s is missing or not a case file", path);
    n_trib = case_word(1);
    base = 'h200 + 'h200 * PORT;
    source = new(case_memory[base]);
    for (int s = 0; s < SLOTS; s++) begin
      source.table_a[s] = case_memory[base + 'h10 + s][7:0];
      source.table_b[s] = case_memory[base + 'h60 + s][7:0];
    end
    source.pt = case_memory[base + 4][7:0];
    source.change_at = case_word(base + 5);
    source.stop_frame = case_word(base + 6) == 0 ? -1 : case_word(base + 6);
    source.cm_rows = case_word(base + 7);
    for (int m = 0; m < 16; m++)
      source.bad_crc[m] = case_memory[base + 'hB0 + m][15:0];
    for (int m = 0; m < 4; m++)
      for (int t = 0; t < 16; t++)
        source.cm_schedule[m][t] = case_word(base + 'hC0 + 16 * m + t);
    for (int i = 0; i < 64 && case_memory[base + 'h120 + i] != 32'hFFFFFFFF; i++)
      source.events.push_back(case_memory[base + 'h120 + i]);
    gap_mode = (case_word(2) >> (4 * PORT)) & 15;
  endfunction

  function automatic bit gap_valid();
    if (gap_mode == 1) begin
      gap_accumulator += 1020;
      if (gap_accumulator >= 1168) begin
        gap_accumulator -= 1168;
        return 1;
      end
      return 0;
    end
    return gap_mode == 0 || $urandom_range(1167, 0) < 1020;
  endfunction

  always @(posedge clk_core) begin
    for (int p = 1; p < 4; p++) begin
      in_valid[p] <= 1'b0;
      in_data[p] <= '0;
    end
    if (feed && gap_valid() && !source.stopped) begin
      in_valid[PORT] <= 1'b1;
      in_data[PORT] <= source.next_word();
    end
    else begin
      in_valid[PORT] <= 1'b0;
      in_data[PORT] <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // ring master: frames go out back to back, replies come back in order two CLK_RING cycles later
  typedef struct {
    logic [7:0] bytes [20];
    int id;
  } ring_frame_t;

  ring_frame_t ring_queue [$];
  int ring_next_id;
  int ring_done_id = -1;
  int ring_status [int];
  logic [31:0] ring_data [int];
  logic [7:0] reply [20];
  int reply_index;
  int ring_sending [$];
  bit ring_busy;
  ring_frame_t ring_current;
  int ring_index;

  always @(posedge clk_ring) begin
    if (ring_out_frame === 1'b1 && ring_sending.size() > 0) begin
      reply[reply_index] = ring_out_data;
      reply_index++;
      if (reply_index == 20) begin
        ring_done_id = ring_sending.pop_front();
        ring_status[ring_done_id] = reply[15];
        ring_data[ring_done_id] = {reply[16], reply[17], reply[18], reply[19]};
        reply_index = 0;
      end
    end
    else
      reply_index = 0;

    if (!ring_busy && ring_queue.size() > 0 && rst_n) begin
      ring_current = ring_queue.pop_front();
      ring_index = 0;
      ring_busy = 1;
      ring_sending.push_back(ring_current.id);
    end
    if (ring_busy) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= ring_current.bytes[ring_index];
      ring_index++;
      if (ring_index == 20)
        ring_busy = 0;
    end
    else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'($urandom);
    end
  end

  function automatic int ring_post(bit write, logic [15:0] address, logic [31:0] data);
    ring_frame_t frame;
    frame.bytes[0] = NODE;
    frame.bytes[1] = write ? 8'h02 : 8'h01;
    frame.bytes[2] = address[15:8];
    frame.bytes[3] = address[7:0];
    frame.bytes[4] = data[31:24];
    frame.bytes[5] = data[23:16];
    frame.bytes[6] = data[15:8];
    frame.bytes[7] = data[7:0];
    for (int i = 8; i < 20; i++)
      frame.bytes[i] = 8'h00;
    frame.id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_wait(int id);
    while (ring_done_id < id)
      @(posedge clk_ring);
    if (ring_status[id] != 0)
      fail("setup", $sformatf("ring frame %0d returned status %0d", id, ring_status[id]));
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    ring_wait(ring_post(1, address, data));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    int id;
    id = ring_post(0, address, 32'h0);
    ring_wait(id);
    data = ring_data[id];
  endtask

  // reset sequence of the divided-reset register, sampled between CORE edges: the edge at which
  // port_divided_reset rose and whether CLK_D2 rose at that edge
  logic rst_div_last [4];
  logic eg_clk_last;
  real rise_time [4];
  bit rise_on_d2 [4];
  int reset_rises [4];

  always @(negedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_div_last[p] === 1'b0 && dut.rst_div[p] === 1'b1) begin
        rise_time[p] = $realtime - 0.5;
        rise_on_d2[p] = eg_clk_last === 1'b0 && eg_clk === 1'b1;
        reset_rises[p]++;
      end
      rst_div_last[p] = dut.rst_div[p];
    end
    eg_clk_last = eg_clk;
  end

  // the egress pins and the divided reset at every eg_clk edge. Read in the edge's active region, the
  // reset has the value that the egress flops take at this edge, in either order
  typedef struct {
    real time_ns;
    bit reset_seen;
    logic valid;
    logic ready;
    bit moved;
    int trib;
    string word;
    logic sent_after;
    int level;
  } edge_t;

  edge_t edge_log [$];
  int unsigned expected_position [16];
  int moves [16];
  int moves_after_release [16];
  bit checking;
  bit reset_seen_last;
  int take_edge = -1;
  int release_edge = -1;
  bit counting_after_rst_n;

  function automatic int buffered_words();
    int total;
    total = 0;
    for (int t = 0; t < n_trib; t++)
      total += dut.port0_level[t * 9 +: 9];
    return total;
  endfunction

  function automatic string judge_word(int t, logic [255:0] data);
    int unsigned position;
    position = expected_position[t] + 32 * word_offset;
    if (data == stream_word(source.keys[t], position)) begin
      expected_position[t] += 32;
      return $sformatf("next of %0d (position %0d)", t, position);
    end
    for (int k = 1; k <= 64; k++) begin
      if (position >= 32 * k && data == stream_word(source.keys[t], position - 32 * k)) begin
        fail("check 1", $sformatf("tributary %0d: the word repeats position %0d, expected %0d", t, position - 32 * k,
                                  position));
        return $sformatf("repeat of %0d (position %0d)", t, position - 32 * k);
      end
      if (data == stream_word(source.keys[t], position + 32 * k)) begin
        fail("check 1", $sformatf("tributary %0d: the word is position %0d, expected %0d", t, position + 32 * k,
                                  position));
        expected_position[t] = position + 32 * k + 32;
        return $sformatf("skip on %0d (position %0d)", t, position + 32 * k);
      end
    end
    fail("check 1", $sformatf("tributary %0d: the word %064x is no word of its stream near position %0d", t, data,
                              position));
    return $sformatf("wrong data on %0d", t);
  endfunction

  always @(posedge eg_clk) begin
    edge_t e;
    bit in_reset;
    if (checking) begin
      e.time_ns = $realtime;
      e.reset_seen = dut.rst_div[PORT] === 1'b1;
      e.valid = eg_valid[PORT];
      e.ready = eg_ready[PORT];
      e.moved = eg_valid[PORT] === 1'b1 && eg_ready[PORT] === 1'b1;
      e.trib = -1;
      e.word = "";
      e.level = buffered_words();
      if (eg_valid[PORT] !== 1'b0 && eg_valid[PORT] !== 1'b1)
        fail("check 3", $sformatf("eg%0d_valid is %b", PORT, eg_valid[PORT]));
      if (e.reset_seen && take_edge < 0)
        take_edge = edge_log.size();
      if (!e.reset_seen && reset_seen_last && release_edge < 0)
        release_edge = edge_log.size();

      // the D2 logic is in reset from the edge after the one that took the reset until an edge takes
      // its release. The shift starts the check at the taking edge itself, which must fail on a held word
      in_reset = reset_seen_last || (reset_edge_shift > 0 && e.reset_seen);
      if (in_reset && eg_valid[PORT] !== 1'b0)
        fail("check 3", $sformatf("eg%0d_valid is %b while the D2 logic is in reset", PORT, eg_valid[PORT]));
      if (e.moved) begin
        e.trib = eg_trib[PORT];
        if (e.trib >= n_trib)
          fail("check 1", $sformatf("word for tributary %0d, which does not exist", e.trib));
        else begin
          e.word = judge_word(e.trib, eg_data[PORT]);
          moves[e.trib]++;
          if (counting_after_rst_n)
            moves_after_release[e.trib]++;
        end
      end
      edge_log.push_back(e);
      reset_seen_last = e.reset_seen;
    end
  end

  // the egress's own count flag after each edge, for the trace
  always @(negedge clk_core)
    if (checking && edge_log.size() > 0 && edge_log[edge_log.size() - 1].time_ns == $realtime - 0.5)
      edge_log[edge_log.size() - 1].sent_after = dut.sent[PORT];

  // eg_ready changes between CORE edges. The late variant raises it once the divided reset is seen
  bit ready_on_reset;

  always @(negedge clk_core)
    if (ready_on_reset && dut.rst_div[PORT] === 1'b1) begin
      eg_ready[PORT] = 1'b1;
      ready_on_reset = 0;
    end

  task automatic set_ready(logic level);
    @(negedge clk_core);
    eg_ready[PORT] = level;
  endtask

  // set-up

  task automatic configure();
    int base;
    int id;
    base = 'h200 + 'h200 * PORT;
    if (case_word(base + 8) & 1)
      for (int t = 0; t < n_trib; t++) begin
        void'(ring_post(1, 16'h1010 + 16'(PORT * 'h100 + t), case_memory[base + 'h100 + t]));
        void'(ring_post(1, 16'h1000 + 16'(PORT * 'h100 + t), case_memory[base + 'h110 + t]));
      end
    for (int s = 0; s < SLOTS; s++)
      if (case_memory[base + 'h10 + s][7])
        void'(ring_post(1, 16'h4040 + 16'(PORT * 'h100 + s), case_memory[base + 'h10 + s]));
    id = ring_post(1, 16'h1030 + 16'(PORT * 'h100), case_memory[base + 9]);
    ring_wait(id);
    for (int t = 0; t < n_trib; t++)
      expected_position[t] = case_memory[base + 'h1A0 + t];
  endtask

  // a PORT_RESET write of the idle port shows at which phase against CLK_D2 ring writes land. A one-CORE-cycle
  // shift of the ring clock moves every later write to the other phase
  task automatic aim_ring_writes();
    ring_write(16'h0002, 32'h1 << CALIBRATION_PORT);
    repeat (4) @(posedge clk_core);
    if (reset_rises[CALIBRATION_PORT] != 1)
      fail("setup", "the calibration write did not reach the divided reset");
    $display("calibration: PORT_RESET[%0d] reached the divided reset at %0.1f ns, %s", CALIBRATION_PORT,
             rise_time[CALIBRATION_PORT], rise_on_d2[CALIBRATION_PORT] ? "on a CLK_D2 edge" : "between CLK_D2 edges");
    ring_write(16'h0002, 32'h0);
    if (aim && rise_on_d2[CALIBRATION_PORT] != (phase == "on")) begin
      @(posedge clk_ring);
      ring_shift_ns = 1.0;
      @(posedge clk_ring);
      @(posedge clk_ring);
    end
  endtask

  // rst_n falls between CORE edges. The global CORE reset register takes it at the next edge and
  // port_divided_reset at the one after, which is a CLK_D2 edge when CLK_D2 rose at the edge before the fall
  task automatic fall_rst_n();
    forever begin
      @(posedge clk_core);
      #0.3;
      if ((eg_clk === 1'b1 && eg_clk_last === 1'b0) == (phase == "on") || !aim)
        break;
    end
    rst_n = 1'b0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    div_sync = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    for (int p = 0; p < 4; p++) begin
      in_valid[p] = 1'b0;
      in_data[p] = '0;
      eg_ready[p] = 1'b0;
    end
    #50;
    @(posedge clk_core);
    div_sync <= 1'b1;
    @(posedge clk_core);
    div_sync <= 1'b0;
    #50;
    rst_n = 1'b1;
    repeat (40) @(posedge clk_core);
    repeat (4) @(posedge clk_ring);
  endtask

  // the run

  logic [31:0] words_read [16];
  logic [31:0] words_dropped [16];

  task automatic run();
    power_up();
    aim_ring_writes();
    configure();
    source.start(case_word('h200 + 'h200 * PORT + 1), case_word('h200 + 'h200 * PORT + 2),
                 case_word('h200 + 'h200 * PORT + 3));
    feed = 1;
    checking = 1;

    // build a backlog with ready low, then let words flow
    while (buffered_words() < 160)
      @(posedge clk_core);
    set_ready(1'b1);
    repeat (200) @(posedge clk_core);
    if (ready_variant != "high") begin
      set_ready(1'b0);
      repeat (40) @(posedge clk_core);
    end
    ready_on_reset = ready_variant == "late";
    if (buffered_words() == 0)
      fail("setup", "no word buffered before the reset");

    // the reset
    if (reset_source == "port_reset") begin
      ring_write(16'h0002, 32'h1 << PORT);
      repeat (60) @(posedge clk_core);
      ring_write(16'h0002, 32'h0);
    end
    else begin
      fall_rst_n();
      #100;
      rst_n = 1'b1;
      counting_after_rst_n = 1;
      repeat (4) @(posedge clk_ring);
    end
    repeat (60) @(posedge clk_core);
    if (ready_variant == "low")
      set_ready(1'b1);
    repeat (200) @(posedge clk_core);
    feed = 0;

    // counters of the port, read back after the reset
    for (int t = 0; t < n_trib; t++) begin
      ring_read(16'h2020 + 16'(PORT * 'h100 + t), words_read[t]);
      ring_read(16'h2030 + 16'(PORT * 'h100 + t), words_dropped[t]);
    end
  endtask

  task automatic report();
    int first;
    int last;
    int expected;
    int counted_at_pins;
    bit hit;
    real take_time;

    // phase of the assertion
    hit = reset_rises[PORT] == 1 && rise_on_d2[PORT] == (phase == "on");
    $display("reset: %s, rst_div[%0d] rose at %0.1f ns, %s", reset_source, PORT, rise_time[PORT],
             rise_on_d2[PORT] ? "on a CLK_D2 edge" : "between CLK_D2 edges");
    if (!hit)
      fail("phase", $sformatf("the reset was aimed %s and landed %s",
                              phase == "on" ? "on a CLK_D2 edge" : "between CLK_D2 edges",
                              rise_on_d2[PORT] ? "on one" : "between two"));
    if (take_edge < 0) begin
      fail("setup", "no eg_clk edge took the reset");
      return;
    end
    take_time = edge_log[take_edge].time_ns;
    $display("reset: the D2 logic took it at the eg_clk edge of %0.1f ns, %0.0f ns after rst_div rose",
             take_time, take_time - rise_time[PORT]);

    // trace around the reset
    first = take_edge - TRACE_EDGES;
    last = take_edge + TRACE_EDGES;
    for (int i = take_edge; i >= 0 && edge_log[i].time_ns >= rise_time[PORT] - 0.1; i--)
      if (i - 2 < first)
        first = i - 2;
    if (first < 0)
      first = 0;
    if (last >= edge_log.size())
      last = edge_log.size() - 1;
    $display("trace: edge ns, from take, rst_div seen, valid, ready, moved, trib, word, sent after, buffered");
    for (int i = first; i <= last; i++)
      $display("trace: %8.1f %3d %b %b %b %b %3d %s %b %0d", edge_log[i].time_ns, i - take_edge, edge_log[i].reset_seen,
               edge_log[i].valid, edge_log[i].ready, edge_log[i].moved, edge_log[i].trib,
               edge_log[i].moved ? edge_log[i].word : "-", edge_log[i].sent_after, edge_log[i].level);
    $display("reset: a word moved at the edge that took the reset: %s",
             edge_log[take_edge].moved ? $sformatf("yes, tributary %0d, %s", edge_log[take_edge].trib, edge_log[take_edge].word)
                                    : "no");
    if (release_edge >= 0)
      $display("reset: released at the eg_clk edge of %0.1f ns", edge_log[release_edge].time_ns);
    else
      fail("setup", "the D2 logic was not released");

    // WORDS_READ against the words that moved at the pins. rst_n clears the counters, so after it
    // only the words that moved after its rise count
    for (int t = 0; t < n_trib; t++) begin
      counted_at_pins = reset_source == "rst_n" ? moves_after_release[t] : moves[t];
      expected = counted_at_pins + expect_offset;
      $display("count: tributary %0d, %0d words moved at the pins%s, WORDS_READ %0d, WORDS_DROPPED %0d", t,
               moves[t], reset_source == "rst_n" ? $sformatf(" (%0d after rst_n rose)", moves_after_release[t]) : "",
               words_read[t], words_dropped[t]);
      if (words_read[t] !== expected)
        fail("check 2", $sformatf("tributary %0d: WORDS_READ %0d, expected %0d from the pins", t, words_read[t],
                                  expected));
      if (words_dropped[t] !== 0 && reset_source == "port_reset")
        fail("setup", $sformatf("tributary %0d: %0d words dropped, the stream has gaps", t, words_dropped[t]));
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("source=%s", reset_source))
      reset_source = "port_reset";
    if (!$value$plusargs("phase=%s", phase))
      phase = "on";
    if (!$value$plusargs("ready=%s", ready_variant))
      ready_variant = "high";
    if (!$value$plusargs("clock_model=%s", order))
      order = "silicon";
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases";
    if (!$value$plusargs("expect_offset=%d", expect_offset))
      expect_offset = 0;
    if (!$value$plusargs("word_offset=%d", word_offset))
      word_offset = 0;
    if (!$value$plusargs("reset_edge_shift=%d", reset_edge_shift))
      reset_edge_shift = 0;
    aim = !$test$plusargs("no_aim");
    if (reset_source != "port_reset" && reset_source != "rst_n")
      $fatal(1, "+source takes port_reset or rst_n");
    if (phase != "on" && phase != "between")
      $fatal(1, "+phase takes on or between");
    if (ready_variant != "high" && ready_variant != "late" && ready_variant != "low")
      $fatal(1, "+ready takes high, late or low");
    build_scrambler();
    load_case({path, "/egress.hex"});
    $display("port reset: source %s, phase %s, ready %s, order %s", reset_source, phase, ready_variant, order);
    run();
    report();

    // the clock model must have followed the dividers
    if (ofa_clock_model_pkg::divided_clocks != 9 || ofa_clock_model_pkg::edges == 0 ||
        ofa_clock_model_pkg::differences != 0)
      fail("setup", $sformatf("clock model: %0d divided clocks, %0d differences",
                              ofa_clock_model_pkg::divided_clocks, ofa_clock_model_pkg::differences));
    $display("summary: source %s, phase %s, ready %s, order %s: extra move at the reset edge %s, checks failed: %s",
             reset_source, phase, ready_variant, order, take_edge >= 0 && edge_log[take_edge].moved ? "yes" : "no",
             check_failures.size() == 0 ? "none" : check_list());
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  function automatic string check_list();
    string text;
    string seen [string];
    text = "";
    foreach (check_failures[i])
      if (!seen.exists(check_failures[i])) begin
        seen[check_failures[i]] = "";
        text = {text, text == "" ? "" : ", ", check_failures[i]};
      end
    return text;
  endfunction

  initial begin
    #400us;
    $display("ERROR %0.1f ns: watchdog", $realtime);
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
