`timescale 1ns/1ps
// Deep-buffer limits testbench

module gdr_deep_limits_tb;

  import gdr_pkg::*;
  import gdr_tb_pkg::*;

  `include "gdr_stall_harness.svh"

  // Event buffer entries and end-address queue entries of release 1.7. The plusargs buffer_entries and
  // queue_entries set other depths, so that the bench can be tried on release 1.2 with its own.
  int buffer_entries = 512;
  int queue_entries = 8;

  // A blocker's kept tracks fill the drain FIFO and freeze its chain while out_ready is low
  localparam int BLOCKER_WORDS = 20;
  localparam int BLOCKER_TRACKS = 16;
  localparam int FREEZE_CYCLES = 200;
  localparam int GAP = 10;
  localparam int RESET_CYCLES = 4;

  // Events of a sector, GAP cycles apart
  longint next_edge [SECTORS];

  function automatic gdr_event send(int s, logic [63:0] words[$], bit admitted);
    longint first_edge;
    first_edge = next_edge[s] > cycle + 2 ? next_edge[s] : cycle + 2;
    next_edge[s] = first_edge + words.size() + GAP;
    return send_event(s, first_edge, words, admitted);
  endfunction

  function automatic void send_kept(int s, int length, int kept, bit admitted);
    logic [63:0] words[$];
    gdr_tracks::kept_event(length, kept, words);
    void'(send(s, words, admitted));
  endfunction

  // Freeze the chains of the given sectors behind out_ready held low
  task automatic freeze(logic [SECTORS-1:0] sectors);
    ready_low = 1;
    for (int s = 0; s < SECTORS; s++) if (sectors[s]) send_kept(s, BLOCKER_WORDS, BLOCKER_TRACKS, 1);
    wait_sent();
    wait_cycles(FREEZE_CYCLES);
  endtask

  // Four events buffered behind every frozen chain
  // At smaller depths, fewer and shorter events leave room and a queue entry for one more event.
  task automatic buffer_events(output int count, output int length);
    count = queue_entries > 4 ? 4 : queue_entries - 1;
    length = (buffer_entries - EVENT_WORDS) / count;
    if (length > 64) length = 64;
    freeze(4'hF);
    for (int index = 0; index < count; index++)
      for (int s = 0; s < SECTORS; s++) send_kept(s, length, 4, 1);
    wait_sent();
    wait_cycles(50);
  endtask

  task automatic release_output();
    ready_low = 0;
    drain();
  endtask

  // Core reset alone
  // Every buffered event is lost and the counters clear, while THRESHOLD keeps its value. A fitter word
  // at the first edge after the reset has ended starts the resynchronization, whose words are counted
  // as overflow, and the next event is event 0. A read issued at the first register edge after the
  // reset is accepted at the next.
  task automatic core_reset_alone();
    int count;
    int length;
    longint first_edge;
    longint accept_edge;
    logic [31:0] data;
    logic [63:0] words[$];
    axi_write(ADDR_THRESHOLD, 32'd4, accept_edge);
    buffer_events(count, length);
    $display("[%0d] core reset: %0d events of %0d words buffered in every sector behind a stalled output", cycle,
             count, length);

    @(negedge clk);
    #(low_ns / 4.0);
    rst_n = 1'b0;
    core_fall_edge = cycle + 1;
    core_rise_edge = 1 << 40;
    for (int s = 0; s < SECTORS; s++) begin
      expected[s].delete();
      next_number[s] = 0;
      resync[s] = 1;
      events_due[s] = 0;
      overflow_due[s] = 0;
    end
    wait_cycles(RESET_CYCLES + 2);
    #(low_ns / 4.0);
    rst_n = 1'b1;
    core_rise_edge = cycle + 1;

    // The reset ends two or three edges after the first edge that samples rst_n high
    first_edge = core_rise_edge + 3;
    for (int s = 0; s < SECTORS; s++) begin
      gdr_tracks::kept_event(10, 3, words);
      void'(send_event(s, first_edge, words, 1));
      gdr_tracks::kept_event(6, 3, words);
      void'(send_event(s, first_edge + 10 + GAP, words, 1));
    end
    @(reg_tick);
    begin
      longint issue_edge;
      issue_edge = reg_edge;
      axi_read(ADDR_THRESHOLD, data, accept_edge, 1);
      $display("[%0d] core reset: rst_n high from edge %0d, first word at edge %0d, read issued at edge %0d, accepted at edge %0d",
               cycle, core_rise_edge, first_edge, issue_edge, accept_edge);
      if (accept_edge != issue_edge + 2)
        fail($sformatf("core reset: read issued at register edge %0d accepted at edge %0d, expected %0d", issue_edge,
                       accept_edge, issue_edge + 2));
      if (data !== 32'd4) fail($sformatf("core reset: THRESHOLD reads %0d after the core reset, expected 4", data));
    end
    release_output();
    check_counters("after the core reset");
    $display("[%0d] core reset: buffered events gone, resynchronization counted, event 0 whole", cycle);
  endtask

  // Register reset alone
  // Every buffered event leaves whole. SECTOR_ENABLE is 0 before the reset and 0xF after it, so only
  // the reset values admit an event. A first word at the edge before the reset ends is dropped, one at
  // the edge that ends it is admitted, and a read issued at that edge is accepted at the next register
  // edge and returns THRESHOLD's reset value. The AXI ready and valid outputs stay 0 from the fall
  // until the reset ends.
  longint mask_until;

  task automatic register_reset_alone();
    int count;
    int length;
    longint accept_edge;
    longint fall_cycle;
    longint end_edge;
    logic [31:0] data;
    logic [63:0] words[$];
    axi_write(ADDR_THRESHOLD, 32'd4, accept_edge);
    buffer_events(count, length);
    axi_write(ADDR_ENABLE, 32'd0, accept_edge);
    axi_read(ADDR_ENABLE, data, accept_edge);
    if (data !== 32'd0) fail($sformatf("register reset: SECTOR_ENABLE reads %h, expected 0", data));
    $display("[%0d] register reset: %0d events of %0d words buffered in every sector, every sector disabled", cycle,
             count, length);

    @(negedge clk);
    #(low_ns / 4.0);
    s_axi_aresetn = 1'b0;
    fall_cycle = cycle;
    mask_until = 1 << 40;
    fork
      while (cycle < mask_until) begin
        @(negedge clk);
        if (cycle < mask_until && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                                   || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
          fail($sformatf("register reset: AXI ready or valid output not 0 after edge %0d", cycle));
      end
    join_none
    wait_cycles(RESET_CYCLES);
    #(low_ns / 4.0);
    s_axi_aresetn = 1'b1;

    // The reset ends at the third register edge after the rise
    end_edge = register_edge_after(cycle) + 4;
    mask_until = end_edge;
    gdr_tracks::kept_event(6, 3, words);
    void'(send_event(0, end_edge - 1, words, 0));
    for (int s = 1; s < SECTORS; s++) begin
      gdr_tracks::kept_event(6, 3, words);
      void'(send_event(s, end_edge, words, 1));
    end
    do @(reg_tick); while (reg_edge < end_edge);
    if (reg_edge != end_edge) fail($sformatf("register reset: edge %0d is no register edge", end_edge));
    axi_read(ADDR_THRESHOLD, data, accept_edge, 1);
    $display("[%0d] register reset: s_axi_aresetn low after edge %0d, reset over at edge %0d, read accepted at edge %0d",
             cycle, fall_cycle, end_edge, accept_edge);
    if (accept_edge != end_edge + 2)
      fail($sformatf("register reset: read issued at edge %0d accepted at edge %0d, expected %0d", end_edge, accept_edge,
                     end_edge + 2));
    if (data !== 32'(THRESHOLD_RESET))
      fail($sformatf("register reset: THRESHOLD reads %0d, expected %0d", data, THRESHOLD_RESET));
    axi_read(ADDR_ENABLE, data, accept_edge);
    if (data !== 32'hF) fail($sformatf("register reset: SECTOR_ENABLE reads %h, expected f", data));
    release_output();
    check_counters("after the register reset");
    $display("[%0d] register reset: buffered events whole, first word at edge %0d dropped, at edge %0d admitted", cycle,
             end_edge - 1, end_edge);
  endtask

  // End-address queue full
  // Short events fill the queue of sector 1 behind its frozen chain, and the next event is dropped
  // whole although the buffer has room. Once half the queued events have left, as many events again
  // as have left, four at most, leave whole.
  task automatic queue_full();
    int done_before;
    freeze(4'b0010);
    for (int index = 0; index < queue_entries; index++) send_kept(1, 2, 1, 1);
    send_kept(1, 6, 3, 0);
    wait_sent();
    wait_cycles(50);
    $display("[%0d] queue: %0d events of 2 words queued behind a stalled output, one of 6 words after them", cycle,
             queue_entries);
    done_before = completions[1].size();
    ready_low = 0;
    while (completions[1].size() - done_before < 1 + queue_entries / 2) @(negedge clk);
    for (int index = 0; index < queue_entries / 2 && index < 4; index++) send_kept(1, 6, 3, 1);
    drain();
    check_counters("after the full queue");
    $display("[%0d] queue: the event after a full queue dropped whole, later events whole", cycle);
  endtask

  // Free entries at an event's first word
  // Behind frozen chains, sectors 2 and 3 hold 128-word events until fewer than 256 entries are free.
  // The replay reads a few words ahead of a frozen chain, and those entries count as free, so a filler
  // event then brings the free entries as the buffer counts them to 128 in sector 2 and 127 in sector
  // 3. Sector 2's next 128-word event is admitted and leaves no room for a one-word event, and sector
  // 3's is dropped whole.
  task automatic free_entries_limit();
    int held;
    int target [SECTORS];
    held = buffer_entries / EVENT_WORDS - 1;
    target[2] = EVENT_WORDS;
    target[3] = EVENT_WORDS - 1;
    freeze(4'b1100);
    for (int index = 0; index < held; index++) begin
      send_kept(2, EVENT_WORDS, 4, 1);
      send_kept(3, EVENT_WORDS, 4, 1);
    end
    wait_sent();
    wait_cycles(20);
    for (int s = 2; s < SECTORS; s++) begin
      int free;
      free = free_entries(s);
      $display("[%0d] free entries: sector %0d holds %0d words behind its frozen chain, %0d entries free, %0d words read ahead",
               cycle, s, held * EVENT_WORDS, free, free - (buffer_entries - held * EVENT_WORDS));
      if (free < target[s]) fail($sformatf("sector %0d: %0d entries free, too few for the limit of %0d", s, free, target[s]));
      else if (free > target[s]) send_kept(s, free - target[s], 1, 1);
    end
    wait_sent();
    wait_cycles(20);
    for (int s = 2; s < SECTORS; s++)
      if (free_entries(s) != target[s])
        fail($sformatf("sector %0d: %0d entries free after the filler, expected %0d", s, free_entries(s), target[s]));
    send_kept(2, EVENT_WORDS, 4, 1);
    send_kept(2, 1, 1, 0);
    send_kept(3, EVENT_WORDS, 4, 0);
    wait_sent();
    wait_cycles(50);
    $display("[%0d] free entries: sector 2 admitted an event at %0d free entries, sector 3 dropped one at %0d", cycle,
             EVENT_WORDS, EVENT_WORDS - 1);
    release_output();
    check_counters("after the free-entry limits");
    $display("[%0d] free entries: every admitted event whole", cycle);
  endtask

  // Main sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("buffer_entries=%d", buffer_entries));
    void'($value$plusargs("queue_entries=%d", queue_entries));
    void'($urandom(seed));
    $display("gdr_deep_limits_tb: seed %0d, period %.3f ns, chain depth %0d, %0d buffer entries, %0d queue entries",
             seed, period_ns, D, buffer_entries, queue_entries);
    for (int s = 0; s < SECTORS; s++) next_edge[s] = 0;
    power_up();
    core_reset_alone();
    register_reset_alone();
    queue_full();
    free_entries_limit();
    $display("[%0d] %0d kept tracks checked", cycle, kept_words);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
