`timescale 1ns/1ps
// Output stage testbench

module gdr_output_stage_tb;

  localparam int WIDTH = 75;

  // Clock and cycle count
  real period_ns = 10.0;
  real high_ns = 5.0;
  real low_ns = 5.0;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 40000;

  // Ports
  logic rst_n = 1'b0;
  logic offer = 1'b0;
  wire in_load;
  logic [WIDTH-1:0] in_word = '0;
  wire in_ready;
  wire [WIDTH-1:0] out_word;
  wire out_valid;
  logic out_ready = 1'b0;

  gdr_output_stage #(
    .WIDTH(WIDTH)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_load  (in_load),
    .in_word  (in_word),
    .in_ready (in_ready),
    .out_word (out_word),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  // Load only while the stage is ready, as the merger does
  assign in_load = offer && in_ready;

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

  // Reference queue of the words that the stage holds, oldest first, with their numbers
  logic [WIDTH-1:0] held_words[$];
  int held_numbers[$];
  int number_of_word[logic [WIDTH-1:0]];
  int loaded = 0;
  int transferred = 0;
  int cleared = 0;

  // Traffic figures
  int stalled_loads = 0;
  int ready_low_cycles = 0;
  int full_transfers = 0;
  int held_cycles = 0;
  int most_held = 0;

  function automatic logic [WIDTH-1:0] fresh_word();
    logic [WIDTH-1:0] word;
    do word = WIDTH'({$urandom, $urandom, $urandom}); while (number_of_word.exists(word));
    return word;
  endfunction

  // Values late in the low phase, just before the rising edge
  logic before_load;
  logic [WIDTH-1:0] before_word;
  logic before_in_ready;
  logic before_valid;
  logic before_ready;
  logic [WIDTH-1:0] before_out_word;

  // in_ready just after the latest rising edge
  logic registered_ready = 1'b1;

  // Judge one rising edge from the values before it and after it
  function automatic void judge_edge();
    if (before_valid === 1'b1 && before_ready === 1'b1) begin
      if (held_words.size() == 0) begin
        fail($sformatf("out_word %h left with no word in the stage", before_out_word));
      end else begin
        logic [WIDTH-1:0] expected;
        int number;
        expected = held_words.pop_front();
        number = held_numbers.pop_front();
        if (before_out_word !== expected) begin
          if (!number_of_word.exists(before_out_word))
            fail($sformatf("out_word %h is not word %0d (%h): it was never loaded", before_out_word, number, expected));
          else if (number_of_word[before_out_word] < number)
            fail($sformatf("out_word %h is not word %0d (%h): word %0d left again", before_out_word, number, expected,
                           number_of_word[before_out_word]));
          else
            fail($sformatf("out_word %h is not word %0d (%h): word %0d overtook it", before_out_word, number,
                           expected, number_of_word[before_out_word]));
        end
        transferred++;
        if (before_in_ready === 1'b0) full_transfers++;
      end
    end

    if (before_load === 1'b1) begin
      number_of_word[before_word] = loaded;
      held_words.push_back(before_word);
      held_numbers.push_back(loaded);
      loaded++;
      if (before_valid === 1'b1 && before_ready !== 1'b1) stalled_loads++;
    end
    if (held_words.size() > most_held) most_held = held_words.size();
    if (before_in_ready === 1'b0) ready_low_cycles++;

    // Hold while out_valid is high and out_ready low
    if (before_valid === 1'b1 && before_ready === 1'b0) begin
      held_cycles++;
      if (out_valid !== 1'b1 || out_word !== before_out_word)
        fail($sformatf("outputs moved during a stall: out_valid %b out_word %h, held %h", out_valid, out_word,
                       before_out_word));
    end

    // A held word is on the outputs at once
    if ($isunknown({out_valid, in_ready})) begin
      fail($sformatf("out_valid %b in_ready %b after the edge", out_valid, in_ready));
    end else if (held_words.size() > 0 && out_valid !== 1'b1) begin
      fail($sformatf("word %0d held back: out_valid low after the edge", held_numbers[0]));
    end else if (held_words.size() == 0 && out_valid === 1'b1) begin
      fail($sformatf("out_valid high with no word in the stage, out_word %h", out_word));
    end
    if (held_words.size() == 0 && in_ready !== 1'b1) fail("in_ready low with the stage empty");
  endfunction

  // Check that in_ready is the value after the last edge, before and after a change of the inputs
  function automatic void check_ready(string change);
    if (in_ready !== registered_ready)
      fail($sformatf("in_ready went from %b to %b within a cycle, %s", registered_ready, in_ready, change));
  endfunction

  // One cycle: drive at the falling edge, probe in_ready, judge the rising edge
  task automatic step(bit load, bit ready);
    @(negedge clk);
    offer = load;
    in_word = fresh_word();
    out_ready = ready;

    // Probe in_ready with out_ready and then the offered load inverted
    #(low_ns / 8.0);
    check_ready("with no input change");
    out_ready = !ready;
    #(low_ns / 8.0);
    check_ready("when out_ready changed");
    out_ready = ready;
    offer = !load;
    #(low_ns / 8.0);
    check_ready("when the offered load changed");
    offer = load;
    #(low_ns / 8.0);
    check_ready("with the inputs restored");

    // Sample before the edge, judge after it
    #(low_ns / 4.0);
    before_load = in_load;
    before_word = in_word;
    before_in_ready = in_ready;
    before_valid = out_valid;
    before_ready = out_ready;
    before_out_word = out_word;
    @(posedge clk);
    #(high_ns / 2.0);
    if (rst_n) judge_edge();
    registered_ready = in_ready;
  endtask

  function automatic void clear_reference();
    cleared += held_words.size();
    held_words.delete();
    held_numbers.delete();
  endfunction

  // Reset from the middle of the high phase, held over two edges, released in the low phase
  task automatic reset_now(string reason);
    int waiting;
    waiting = held_words.size();
    #(high_ns / 4.0);
    rst_n = 1'b0;
    clear_reference();
    #(high_ns / 8.0);
    if (out_valid !== 1'b0) fail($sformatf("out_valid %b in reset, %s", out_valid, reason));
    repeat (2) begin
      @(negedge clk);
      offer = 1'b0;
      out_ready = 1'($urandom_range(1));
      @(posedge clk);
      #(high_ns / 2.0);
      if (out_valid !== 1'b0) fail($sformatf("out_valid %b after an edge in reset, %s", out_valid, reason));
      if (in_ready !== 1'b1) fail($sformatf("in_ready %b after an edge in reset, %s", in_ready, reason));
    end
    @(negedge clk);
    #(low_ns / 4.0);
    rst_n = 1'b1;
    registered_ready = in_ready;
    $display("[%0d] reset with %0d of 2 entries in use: out_valid cleared", cycle, waiting);
  endtask

  // Let the stage empty with out_ready high
  task automatic drain();
    int waited;
    waited = 0;
    while (held_words.size() > 0 && waited < 8) begin
      step(0, 1);
      waited++;
    end
    if (held_words.size() > 0) fail($sformatf("%0d words still in the stage after 8 cycles of out_ready", held_words.size()));
  endtask

  // Start-up
  task automatic power_up();
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) fail($sformatf("out_valid %b in reset", out_valid));
    #(low_ns / 4.0);
    rst_n = 1'b1;
    registered_ready = in_ready;
    repeat (2) step(0, 1);
    $display("[%0d] out of reset: out_valid %b in_ready %b", cycle, out_valid, in_ready);
  endtask

  // A word loaded into an empty stage with out_ready high is on the outputs after the same edge
  task automatic run_latency();
    for (int gap = 0; gap < 16; gap++) begin
      logic [WIDTH-1:0] word;
      longint edge_number;
      drain();
      repeat (gap % 3) step(0, gap[0]);
      drain();
      step(1, 1);
      word = before_word;
      edge_number = cycle;
      if (out_valid !== 1'b1 || out_word !== word)
        fail($sformatf("word loaded at edge %0d into the empty stage: out_valid %b out_word %h after it, expected %h",
                       edge_number, out_valid, out_word, word));
    end
    drain();
    $display("[%0d] latency: 16 words loaded into the empty stage were on the outputs after their edge", cycle);
  endtask

  // One word a cycle with out_ready held high
  task automatic run_throughput();
    int start;
    int words;
    start = transferred;
    words = 0;
    for (int index = 0; index < 64; index++) begin
      step(1, 1);
      if (before_load !== 1'b1) fail("in_ready low while out_ready is held high");
      else words++;
    end
    drain();
    if (transferred - start != words || words != 64)
      fail($sformatf("throughput: %0d words loaded and %0d transferred in 65 cycles, expected 64", words,
                     transferred - start));
    $display("[%0d] throughput: %0d words in %0d cycles with out_ready held high", cycle, transferred - start,
             words + 1);
  endtask

  // Random loads and out_ready, in groups of fixed odds
  task automatic run_random(int cycles, int load_percent, int ready_percent);
    int start;
    start = transferred;
    repeat (cycles) step($urandom_range(99) < load_percent, $urandom_range(99) < ready_percent);
    $display("[%0d] random: loads %0d%%, out_ready %0d%%, %0d words out, %0d in the stage", cycle, load_percent,
             ready_percent, transferred - start, held_words.size());
  endtask

  // Reset with the stage full, then with one word, then traffic again
  task automatic run_reset();
    int waited;
    waited = 0;
    while (in_ready === 1'b1 && waited < 20) begin
      step(1, 0);
      waited++;
    end
    if (in_ready !== 1'b0) fail("stage never filled with out_ready low");
    step(0, 0);
    reset_now("with the stage full");
    run_random(200, 70, 50);
    drain();
    step(1, 0);
    reset_now("with one word");
    run_random(200, 70, 50);
  endtask

  // Main sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gdr_output_stage_tb: seed %0d, period %.3f ns, width %0d", seed, period_ns, WIDTH);
    power_up();
    run_latency();
    run_throughput();
    run_random(1000, 50, 50);
    run_random(1000, 90, 30);
    run_random(1000, 30, 90);
    run_random(1000, 100, 70);
    run_random(500, 100, 100);
    run_reset();
    run_random(500, 80, 20);
    drain();
    run_throughput();

    // Every word out, and traffic that used both registers
    if (loaded != transferred + cleared)
      fail($sformatf("%0d words loaded, %0d transferred and %0d cleared by reset", loaded, transferred, cleared));
    if (stalled_loads == 0 || ready_low_cycles == 0 || full_transfers == 0)
      fail($sformatf("stalls not exercised: %0d loads in a stall, %0d cycles of in_ready low, %0d transfers from a full stage",
                     stalled_loads, ready_low_cycles, full_transfers));
    $display("traffic: %0d words loaded, %0d transferred, %0d cleared by reset, %0d held cycles, %0d loads in a stall, %0d cycles of in_ready low, %0d words held at most",
             loaded, transferred, cleared, held_cycles, stalled_loads, ready_low_cycles, most_held);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
