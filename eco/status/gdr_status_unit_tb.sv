`timescale 1ns/1ps
// Overflow status unit testbench

module gdr_status_unit_tb;

  import gdr_pkg::*;

  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
  localparam int RANDOM_CYCLES = 4000;

  // Clock and cycle count
  real period_ns = 10.0;
  real high_ns = 5.0;
  real low_ns = 5.0;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 20000;

  // Ports
  logic rst_n = 1'b0;
  logic [SECTORS-1:0] event_seen = '0;
  logic [1:0] overflow_add [SECTORS];
  logic [SECTORS-1:0] counter_clear = '0;
  wire [31:0] event_count [SECTORS];
  wire [31:0] overflow_count [SECTORS];
  wire [SECTORS-1:0] overflow_status;

  initial for (int s = 0; s < SECTORS; s++) overflow_add[s] = 2'd0;

  gdr_counters u_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .event_seen     (event_seen),
    .overflow_add   (overflow_add),
    .counter_clear  (counter_clear),
    .event_count    (event_count),
    .overflow_count (overflow_count),
    .overflow_status(overflow_status)
  );

  // Failure reporting
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (first_error == "") first_error = message;
    if (errors >= 12) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  // Clock generator
  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    period_ps = longint'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      cycle++;
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: run still going after %0d cycles", watchdog_cycles);
        $finish;
      end
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Counter model, stepped at every rising edge with the inputs it samples
  longint model_count [SECTORS];
  bit strobe_before = 0;
  int cases_seen [string];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SECTORS; s++) model_count[s] = 0;
      strobe_before = 0;
    end else begin
      for (int s = 0; s < SECTORS; s++) begin
        bit clearing;
        clearing = counter_clear[s] && !strobe_before;
        if (clearing && overflow_add[s] != 2'd0) cases_seen["clear and increment"]++;
        if (!clearing && overflow_add[s] != 2'd0 && model_count[s] + overflow_add[s] > ALL_ONES)
          cases_seen["increment past all ones"]++;
        if (clearing) model_count[s] = 0;
        else if (model_count[s] + overflow_add[s] > ALL_ONES) model_count[s] = ALL_ONES;
        else model_count[s] += overflow_add[s];
      end
      strobe_before = |counter_clear;
    end
  end

  // Check every sector in the high phase, away from the drives at the falling edge
  always @(posedge clk) begin
    #(high_ns / 2.0);
    for (int s = 0; s < SECTORS; s++) begin
      if ($isunknown(overflow_status[s]) || $isunknown(overflow_count[s])) begin
        fail($sformatf("sector %0d: status %b count %h has X or Z", s, overflow_status[s], overflow_count[s]));
      end else begin
        if (longint'(overflow_count[s]) != model_count[s])
          fail($sformatf("sector %0d: OVERFLOW_COUNT %0d, expected %0d", s, overflow_count[s], model_count[s]));
        if (overflow_status[s] !== (overflow_count[s] != 32'd0))
          fail($sformatf("sector %0d: status %b with OVERFLOW_COUNT %0d", s, overflow_status[s], overflow_count[s]));
      end
    end
  end

  // Drive inputs between edges
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic quiet();
    event_seen = '0;
    counter_clear = '0;
    for (int s = 0; s < SECTORS; s++) overflow_add[s] = 2'd0;
  endtask

  // Two core cycles of strobe, as the register file gives
  task automatic clear_strobe(logic [SECTORS-1:0] sectors, logic [1:0] first_add, logic [1:0] second_add, int s);
    counter_clear = sectors;
    overflow_add[s] = first_add;
    step();
    overflow_add[s] = second_add;
    step();
    quiet();
    step();
  endtask

  // Preset a counter that is already above 0, as the status flop cannot follow a force
  task automatic preset(int s, logic [31:0] value);
    if (overflow_count[s] == 32'd0 || value == 32'd0) fail($sformatf("bench: preset of sector %0d from or to 0", s));
    model_count[s] = longint'(value);
    case (s)
      0: begin force u_counters.g_sector[0].overflows = value; release u_counters.g_sector[0].overflows; end
      1: begin force u_counters.g_sector[1].overflows = value; release u_counters.g_sector[1].overflows; end
      2: begin force u_counters.g_sector[2].overflows = value; release u_counters.g_sector[2].overflows; end
      default: begin force u_counters.g_sector[3].overflows = value; release u_counters.g_sector[3].overflows; end
    endcase
  endtask

  task automatic expect_status(logic [SECTORS-1:0] expected, string where);
    if (overflow_status !== expected) fail($sformatf("%s: status %b, expected %b", where, overflow_status, expected));
  endtask

  // Directed cases on one sector
  task automatic sector_cases(int s);
    logic [SECTORS-1:0] bit_s;
    bit_s = SECTORS'(1) << s;

    // from 0, each increment size
    for (int add = 1; add <= 3; add++) begin
      clear_strobe(bit_s, 2'd0, 2'd0, s);
      expect_status('0, "after a clear");
      overflow_add[s] = 2'(add);
      step();
      quiet();
      step();
      expect_status(bit_s, $sformatf("after an increment of %0d", add));
    end

    // clear against an increment at its edge, then at the strobe's second edge
    clear_strobe(bit_s, 2'd3, 2'd0, s);
    expect_status('0, "after a clear with an increment at its edge");
    overflow_add[s] = 2'd1;
    step();
    quiet();
    clear_strobe(bit_s, 2'd0, 2'd2, s);
    expect_status(bit_s, "after an increment at the strobe's second edge");
    if (overflow_count[s] != 32'd2) fail($sformatf("sector %0d: count %0d after the strobe, expected 2", s, overflow_count[s]));

    // saturating increments
    for (int add = 1; add <= 3; add++) begin
      preset(s, ALL_ONES - 32'(add - 1));
      overflow_add[s] = 2'(add);
      step();
      quiet();
      step();
      expect_status(bit_s, $sformatf("after an increment of %0d past all ones", add));
      if (overflow_count[s] != ALL_ONES) fail($sformatf("sector %0d: count %h, expected all ones", s, overflow_count[s]));
    end

    // clear at all ones with an increment at its edge
    clear_strobe(bit_s, 2'd3, 2'd0, s);
    expect_status('0, "after a clear at all ones");

    // Hold an increment through a core reset. The reset ends between edges, as the
    // synchronizer's output does, and the first edge after it counts.
    overflow_add[s] = 2'd2;
    step(2);
    quiet();
    expect_status(bit_s, "before the core reset");
    rst_n = 1'b0;
    overflow_add[s] = 2'd1;
    step(2);
    expect_status('0, "in the core reset");
    rst_n = 1'b1;
    expect_status('0, "as the core reset ends");
    step();
    quiet();
    step();
    expect_status(bit_s, "after an increment at the first edge out of reset");
    clear_strobe(bit_s, 2'd0, 2'd0, s);
    cases_seen[$sformatf("sector %0d", s)]++;
  endtask

  // Random increments, clears and resets against the model
  task automatic random_cases();
    int strobe_left = 0;
    for (int index = 0; index < RANDOM_CYCLES; index++) begin
      for (int s = 0; s < SECTORS; s++) begin
        overflow_add[s] = $urandom_range(0, 3) == 0 ? 2'($urandom_range(1, 3)) : 2'd0;
        event_seen[s] = $urandom_range(0, 1);
        if (overflow_count[s] != 32'd0 && $urandom_range(0, 99) == 0) preset(s, ALL_ONES - 32'($urandom_range(0, 2)));
      end
      if (strobe_left > 0) begin
        strobe_left--;
        if (strobe_left == 0) counter_clear = '0;
      end else if ($urandom_range(0, 15) == 0) begin
        counter_clear = SECTORS'($urandom_range(1, (1 << SECTORS) - 1));
        strobe_left = 2;
      end
      if ($urandom_range(0, 499) == 0) begin
        rst_n = 1'b0;
        step();
        rst_n = 1'b1;
        cases_seen["core reset"]++;
      end
      step();
    end
    quiet();
    step(2);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gdr_status_unit_tb: seed %0d, period %.3f ns", seed, period_ns);

    step(3);
    rst_n = 1'b1;
    step(2);
    expect_status('0, "after reset");

    for (int s = 0; s < SECTORS; s++) begin
      sector_cases(s);
      $display("[%0d] sector %0d: increments, clears, saturation and core reset", cycle, s);
    end
    random_cases();
    $display("[%0d] random: %0d cycles, %0d clears with an increment, %0d increments past all ones, %0d core resets",
             cycle, RANDOM_CYCLES, cases_seen["clear and increment"], cases_seen["increment past all ones"],
             cases_seen["core reset"]);
    if (cases_seen["clear and increment"] == 0 || cases_seen["increment past all ones"] == 0)
      fail("a clear against an increment or an increment past all ones was not exercised");
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
