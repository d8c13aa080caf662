`timescale 1ns/1ps
// Merger output clear testbench

module gdr_output_clear_tb;

  import gdr_pkg::*;

  localparam int RANDOM_CYCLES = 4000;
  localparam int RESET_GAP_MIN = 120;
  localparam int RESET_GAP_MAX = 420;
  localparam int STALL_WAIT_CYCLES = 100;

  typedef struct packed {
    logic                          valid;
    logic [1:0]                    sector;
    logic [EVENT_NUMBER_WIDTH-1:0] event_number;
    logic                          last;
    logic [WORD_WIDTH-1:0]         data;
  } track_t;

  typedef struct packed {
    logic [WORD_WIDTH-1:0]         data;
    logic [EVENT_NUMBER_WIDTH-1:0] event_number;
    logic                          last;
  } word_t;

  // Clock and cycle count
  real period_ns = 10.0;
  real high_ns = 5.0;
  real low_ns = 5.0;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  realtime edge_time = 0.0;

  // Ports
  logic rst_n = 1'b0;
  logic [SECTORS-1:0] head_valid = '0;
  logic [WORD_WIDTH-1:0] head_data [SECTORS];
  logic [SECTORS-1:0] head_last = '0;
  logic [EVENT_NUMBER_WIDTH-1:0] head_event [SECTORS];
  wire [SECTORS-1:0] pop;
  wire [WORD_WIDTH-1:0] out_data;
  wire [1:0] out_sector;
  wire [EVENT_NUMBER_WIDTH-1:0] out_event;
  wire out_last;
  wire out_valid;
  logic out_ready = 1'b0;

  initial begin
    for (int s = 0; s < SECTORS; s++) begin
      head_data[s] = '0;
      head_event[s] = '0;
    end
  end

  gdr_merger u_merger (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_last (head_last),
    .head_event(head_event),
    .pop       (pop),
    .out_data  (out_data),
    .out_sector(out_sector),
    .out_event (out_event),
    .out_last  (out_last),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

  wire track_t outputs = {out_valid, out_sector, out_event, out_last, out_data};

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

  function automatic string describe(track_t track);
    return $sformatf("out_valid %b out_sector %0d out_event %h out_last %b out_data %h",
                     track.valid, track.sector, track.event_number, track.last, track.data);
  endfunction

  function automatic string changes(track_t from, track_t to);
    string parts [$];
    string text = "";
    if (from.valid !== to.valid) parts.push_back($sformatf("out_valid %b -> %b", from.valid, to.valid));
    if (from.sector !== to.sector) parts.push_back($sformatf("out_sector %0d -> %0d", from.sector, to.sector));
    if (from.event_number !== to.event_number)
      parts.push_back($sformatf("out_event %h -> %h", from.event_number, to.event_number));
    if (from.last !== to.last) parts.push_back($sformatf("out_last %b -> %b", from.last, to.last));
    if (from.data !== to.data) parts.push_back($sformatf("out_data %h -> %h", from.data, to.data));
    foreach (parts[i]) text = {text, i == 0 ? " " : ", ", parts[i]};
    return text;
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
      edge_time = $realtime;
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

  // Catch any output change away from a rising edge, once an interval
  bit monitor_on = 1'b0;
  bit after_edge_n = 1'b0;
  bit moved = 1'b0;
  track_t last_seen;

  always @(outputs) begin
    if (monitor_on && !moved && $realtime != edge_time) begin
      moved = 1'b1;
      if (after_edge_n)
        fail($sformatf("outputs changed at %.3f ns, between edge N and edge N+1 of a core reset:%s",
                       $realtime, changes(last_seen, outputs)));
      else
        fail($sformatf("outputs changed at %.3f ns, between rising edges:%s", $realtime,
                       changes(last_seen, outputs)));
    end
    last_seen = outputs;
  end

  // Values sampled before each rising edge
  track_t now_track;
  track_t last_track;
  logic now_ready;
  logic last_ready;
  logic now_rst_n;
  logic last_rst_n;
  logic [SECTORS-1:0] now_pop;
  logic [SECTORS-1:0] now_head_valid;
  word_t now_head [SECTORS];

  task automatic sample();
    now_track = outputs;
    now_ready = out_ready;
    now_rst_n = rst_n;
    now_pop = pop;
    now_head_valid = head_valid;
    for (int s = 0; s < SECTORS; s++)
      now_head[s] = '{data: head_data[s], event_number: head_event[s], last: head_last[s]};
  endtask

  // Words popped and not yet transferred, per sector
  word_t popped [SECTORS][$];
  bit checking = 1'b0;
  bit cleared = 1'b0;
  int resets = 0;
  int words = 0;
  int resets_at_stall = 0;
  int words_at_reset = 0;
  int words_cleared = 0;

  task automatic check_edge();
    // Check the outputs after the edge before
    if (checking && !moved) begin
      if ($isunknown(now_track)) begin
        fail($sformatf("outputs have X or Z: %s", describe(now_track)));
      end else if (!last_rst_n) begin
        if (now_track != '0) fail($sformatf("outputs not 0 after an edge in the core reset: %s", describe(now_track)));
      end else if (cleared && !now_track.valid) begin
        if (now_track != '0)
          fail($sformatf("outputs not 0 after the core reset, before a new word: %s", describe(now_track)));
      end else if (last_track.valid && !last_ready && now_track != last_track) begin
        fail($sformatf("outputs changed while out_valid was high and out_ready low at the edge before:%s",
                       changes(last_track, now_track)));
      end
    end
    if (!last_rst_n) cleared = 1'b1;
    else if (now_track.valid === 1'b1) cleared = 1'b0;

    if (checking && after_edge_n && now_track.valid === 1'b1 && !now_ready) words_cleared++;

    // Check the word transferred at this edge
    if (checking && now_track.valid === 1'b1 && now_ready) begin
      words++;
      if (after_edge_n) words_at_reset++;
      if (popped[now_track.sector].size() == 0) begin
        fail($sformatf("word transferred from sector %0d, which has no popped word: %s", now_track.sector,
                       describe(now_track)));
      end else begin
        word_t expected;
        expected = popped[now_track.sector].pop_front();
        if (now_track.data !== expected.data || now_track.event_number !== expected.event_number
            || now_track.last !== expected.last)
          fail($sformatf("sector %0d: transferred out_event %h out_last %b out_data %h, expected %h %b %h",
                         now_track.sector, now_track.event_number, now_track.last, now_track.data,
                         expected.event_number, expected.last, expected.data));
      end
    end

    // Queue the words popped at this edge
    if (checking && $isunknown(now_pop)) fail($sformatf("pop is %b", now_pop));
    for (int s = 0; s < SECTORS; s++) begin
      if (now_pop[s] === 1'b1) begin
        if (!now_head_valid[s]) fail($sformatf("pop of sector %0d with head_valid low", s));
        else popped[s].push_back(now_head[s]);
      end
    end

    // Empty the queues at every edge in the core reset. The words that they hold are lost.
    if (!now_rst_n) begin
      for (int s = 0; s < SECTORS; s++) popped[s].delete();
      checking = 1'b1;
    end

    last_track = now_track;
    last_ready = now_ready;
    last_rst_n = now_rst_n;
    moved = 1'b0;
    after_edge_n = 1'b0;
  endtask

  // Traffic on the heads and at the receiver
  int ready_left = 0;
  bit ready_planned = 1'b0;
  logic ready_plan = 1'b0;

  task automatic offer(int s);
    head_valid[s] = 1'b1;
    head_data[s] = {$urandom, $urandom};
    head_event[s] = EVENT_NUMBER_WIDTH'($urandom);
    head_last[s] = $urandom_range(0, 3) == 0;
  endtask

  task automatic drive();
    for (int s = 0; s < SECTORS; s++) begin
      if (now_pop[s] === 1'b1) begin
        if ($urandom_range(0, 3) != 0) offer(s);
        else head_valid[s] = 1'b0;
      end else if (!head_valid[s]) begin
        if ($urandom_range(0, 2) == 0) offer(s);
        else head_data[s] = {$urandom, $urandom};
      end
    end

    // Hold out_ready for short or long stretches
    if (ready_left == 0) begin
      out_ready = 1'($urandom_range(0, 1));
      ready_left = $urandom_range(0, 1) == 0 ? $urandom_range(1, 4) : $urandom_range(12, 60);
    end
    ready_left--;
    if (ready_planned) begin
      out_ready = ready_plan;
      ready_planned = 1'b0;
    end
  endtask

  // Reset plan
  int gap_left = 0;
  int reset_left = 4;
  int stall_wait = 0;
  bit want_stall = 1'b0;
  logic next_rst_n = 1'b0;

  task automatic new_gap();
    gap_left = $urandom_range(RESET_GAP_MIN, RESET_GAP_MAX);
    want_stall = $urandom_range(0, 2) != 0;
    stall_wait = STALL_WAIT_CYCLES;
  endtask

  task automatic plan_reset();
    bit stalled;
    stalled = now_rst_n && now_track.valid === 1'b1 && !now_ready;
    if (!rst_n) begin
      if (!now_rst_n) reset_left--;
      if (reset_left == 0) begin
        next_rst_n = 1'b1;
        new_gap();
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (want_stall && !stalled && stall_wait > 0) begin
      stall_wait--;
    end else begin
      // Launch the fall at this edge, which is edge N
      next_rst_n = 1'b0;
      reset_left = $urandom_range(2, 8);
      after_edge_n = 1'b1;
      resets++;
      if (stalled) begin
        resets_at_stall++;
        ready_planned = 1'b1;
        ready_plan = $urandom_range(0, 2) != 0;
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    new_gap();
    @(negedge clk);
    $display("gdr_output_clear_tb: seed %0d, period %.3f ns", seed, period_ns);

    for (int index = 0; index < RANDOM_CYCLES; index++) begin
      // Drive after the falling edge, sample before the rising edge
      drive();
      #(low_ns / 2.0);
      sample();

      @(posedge clk);
      check_edge();
      plan_reset();

      // Launch the core reset's change a little after the edge, as the synchronizer's flop does
      #(high_ns / 4.0);
      rst_n = next_rst_n;
      if (rst_n) monitor_on = 1'b1;

      if ((index + 1) % 1000 == 0)
        $display("[output_clear] cycle %0d: %0d resets, %0d words", cycle, resets, words);
      @(negedge clk);
    end

    $display("[output_clear] seed %0d: %0d resets, %0d words, %0d resets at a stall, %0d taken and %0d cleared at N+1",
             seed, resets, words, resets_at_stall, words_at_reset, words_cleared);
    if (resets_at_stall == 0) fail("no core reset started at an edge with out_valid high and out_ready low");
    if (words_at_reset == 0) fail("no word was taken at edge N+1 of a core reset");
    if (words < RANDOM_CYCLES / 10) fail($sformatf("only %0d words transferred", words));
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
