`timescale 1ns/1ps
// Event buffer fill testbench

module gdr_fill_tb;

  import gdr_pkg::*;
  import gdr_tb_pkg::*;

  localparam int D = CHAIN_DEPTH;
  localparam int BUFFER_ENTRIES = 1 << BUFFER_ADDR_WIDTH;
  localparam int THRESHOLD_INDEX = int'(THRESHOLD_RESET) - int'(THRESHOLD_MIN);

  // Round plans
  localparam int PLAN_PROBE = 0;
  localparam int PLAN_ONE = 1;
  localparam int PLAN_TWO = 2;

  // Events whose last kept track must leave before the replay sends another end-of-event
  localparam int TAG_ENTRIES = 4;

  // Tracks of the event that holds the output stage, more than the stage and the merger can take
  localparam int BLOCKER_TRACKS = 4;

  // Kept tracks of the last tag-holding event, enough to fill the FIFO and stall the chain
  localparam int STALL_TRACKS = DRAIN_FIFO_ENTRIES;

  localparam int SPACING = D + 4;
  localparam int IDLE_CYCLES = 100;
  localparam int RELEASE_PERCENT = 75;
  localparam int QUIET_CYCLES = 60;
  localparam int DRAIN_LIMIT = 4000;

  // Clock and cycle count
  real period_ns = 13.333;
  real high_ns = 6.666;
  real low_ns = 6.667;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 40000;

  // Ports
  logic rst_n;
  logic s_axi_aresetn;

  // Give both resets an edge before the first clock edge, as the sign-off bench does
  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    #1ps;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
  end

  wire reg_clk_out;

  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  logic [63:0] fit_data [SECTORS];
  logic fit_valid [SECTORS];
  logic fit_eoe [SECTORS];

  wire [63:0] out_data;
  wire [1:0] out_sector;
  wire [7:0] out_event;
  wire out_last;
  wire out_valid;
  logic out_ready = 1'b1;

  wire [7:0] scan_out;

  gdr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .reg_clk_out(reg_clk_out),
    .s_axi_awaddr(8'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(8'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .fit0_data(fit_data[0]),
    .fit0_valid(fit_valid[0]),
    .fit0_eoe(fit_eoe[0]),
    .fit1_data(fit_data[1]),
    .fit1_valid(fit_valid[1]),
    .fit1_eoe(fit_eoe[1]),
    .fit2_data(fit_data[2]),
    .fit2_valid(fit_valid[2]),
    .fit2_eoe(fit_eoe[2]),
    .fit3_data(fit_data[3]),
    .fit3_valid(fit_valid[3]),
    .fit3_eoe(fit_eoe[3]),
    .out_data(out_data),
    .out_sector(out_sector),
    .out_event(out_event),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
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
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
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

  // Fitter drivers, one beat a cycle from each sector's queue, random data while idle
  typedef struct {
    bit valid;
    logic [63:0] data;
    bit eoe;
  } beat_t;

  beat_t beats [SECTORS][$];

  initial begin
    for (int s = 0; s < SECTORS; s++) begin
      fit_data[s] = '0;
      fit_valid[s] = 1'b0;
      fit_eoe[s] = 1'b0;
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < SECTORS; s++) begin
      beat_t beat;
      if (beats[s].size() > 0) begin
        beat = beats[s].pop_front();
      end else begin
        beat.valid = 0;
        beat.eoe = 0;
        beat.data = {$urandom, $urandom};
      end
      fit_valid[s] = beat.valid;
      fit_eoe[s] = beat.eoe;
      fit_data[s] = beat.data;
    end
  end

  function automatic void push_beat(int s, bit valid, logic [63:0] data, bit eoe);
    beat_t beat;
    beat.valid = valid;
    beat.data = valid ? data : {$urandom, $urandom};
    beat.eoe = eoe;
    beats[s].push_back(beat);
  endfunction

  function automatic void push_idle(int s, int count);
    for (int index = 0; index < count; index++) push_beat(s, 0, '0, 0);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    for (int s = 0; s < SECTORS; s++)
      while (beats[s].size() > 0) @(negedge clk);
  endtask

  // Scoreboard: the admitted events of each sector in arrival order, and the numbers of dropped ones
  gdr_event expected [SECTORS][$];
  int dropped [SECTORS][$];
  int next_number [SECTORS];
  longint kept_words = 0;

  // Send one event with its end-of-event on the last word, and say whether the admission rule takes it
  function automatic void send(int s, logic [63:0] words[$], bit admitted);
    gdr_event ev;
    foreach (words[index]) push_beat(s, 1, words[index], index == words.size() - 1);
    ev = new(s, next_number[s], cycle);
    foreach (words[index]) ev.words.push_back(words[index]);
    ev.add_threshold(int'(THRESHOLD_RESET));
    ev.close(D);
    if (ev.lost[THRESHOLD_INDEX] != 0)
      fail($sformatf("bench: sector %0d event %0d loses %0d tracks in the chain", s, ev.number,
                     ev.lost[THRESHOLD_INDEX]));
    if (admitted) expected[s].push_back(ev);
    else dropped[s].push_back(ev.number);
    next_number[s] = (next_number[s] + 1) % 256;
  endfunction

  function automatic string dropped_note(int s, int number);
    foreach (dropped[s][index])
      if (dropped[s][index] == number) return " (the admission rule drops that event)";
    return "";
  endfunction

  function automatic int events_due();
    int total = 0;
    for (int s = 0; s < SECTORS; s++) total += expected[s].size();
    return total;
  endfunction

  // Check one transferred word against the chain model at the reset threshold
  function automatic void check_output(logic [63:0] data, logic [1:0] sector, logic [7:0] number, logic last);
    int s;
    gdr_event ev;
    bit final_word;
    if ($isunknown({data, sector, number, last})) begin
      fail($sformatf("output word has X or Z: data %h sector %b event %h last %b", data, sector, number, last));
      return;
    end
    s = int'(sector);
    if (expected[s].size() == 0) begin
      fail($sformatf("sector %0d: word %h of event %0d left with no event due%s", s, data, number,
                     dropped_note(s, int'(number))));
      return;
    end
    ev = expected[s][0];
    if (int'(number) != ev.number) begin
      fail($sformatf("sector %0d: out_event %0d, expected %0d%s", s, number, ev.number, dropped_note(s, int'(number))));
      return;
    end
    final_word = ev.seen == ev.kept3.size() - 1;
    if (data !== ev.kept3[ev.seen] || last !== final_word)
      fail($sformatf("sector %0d event %0d kept track %0d of %0d: seen %h last %b, expected %h last %b", s, ev.number,
                     ev.seen, ev.kept3.size(), data, last, ev.kept3[ev.seen], final_word));
    ev.seen++;
    kept_words++;
    if (last === 1'b1 || ev.seen >= ev.kept3.size()) void'(expected[s].pop_front());
  endfunction

  // Output handshake and monitor. Every output must hold while out_ready is low.
  int ready_percent = 100;
  bit watching = 0;
  bit stalled = 0;
  logic [74:0] stalled_word;

  always @(negedge clk) begin
    bit ready;
    if (ready_percent >= 100) ready = 1;
    else if (ready_percent <= 0) ready = 0;
    else ready = $urandom_range(0, 99) < ready_percent;
    out_ready = ready;

    if (watching) begin
      if ($isunknown(out_valid)) fail("out_valid is X or Z");
      if (stalled && (out_valid !== 1'b1 || {out_last, out_event, out_sector, out_data} !== stalled_word))
        fail($sformatf("output changed while out_ready was low: valid %b data %h sector %0d event %0d last %b",
                       out_valid, out_data, out_sector, out_event, out_last));
      if (out_valid === 1'b1 && ready) check_output(out_data, out_sector, out_event, out_last);
      stalled = out_valid === 1'b1 && !ready;
      stalled_word = {out_last, out_event, out_sector, out_data};
    end
  end

  // Release out_ready and wait until every admitted event has left whole
  task automatic drain();
    int quiet;
    int waited;
    ready_percent = RELEASE_PERCENT;
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
      if (out_valid === 1'b1 || events_due() > 0) quiet = 0;
      else quiet++;
    end
    for (int s = 0; s < SECTORS; s++) begin
      while (expected[s].size() > 0) begin
        gdr_event ev;
        ev = expected[s].pop_front();
        fail($sformatf("sector %0d event %0d: %0d of %0d kept tracks left the output", s, ev.number, ev.seen,
                       ev.kept3.size()));
      end
      dropped[s].delete();
    end
  endtask

  // Event of the given length whose first word is a kept track, with the other kept tracks spread
  // through it. Each copy comes after its own kept track, which it matches on four layers or more, so a
  // copy never takes a stage of its own.
  function automatic void buffered_event(int length, output logic [63:0] words[$]);
    logic [63:0] made[$];
    logic [63:0] copies[$];
    int owners[$];
    int kept;
    int next_base;
    kept = $urandom_range(16, D);
    if (kept > length) kept = length;
    gdr_tracks::kept_event(length, kept, made);

    // owner of each copy
    for (int index = kept; index < made.size(); index++) begin
      for (int base = 0; base < kept; base++) begin
        if (matching_layers(made[index], made[base]) >= 4) begin
          copies.push_back(made[index]);
          owners.push_back(base);
          break;
        end
      end
    end
    if (copies.size() != length - kept) begin
      fail($sformatf("bench: %0d of %0d copies match no kept track", length - kept - copies.size(), length - kept));
      words = made;
      return;
    end

    // merge, a copy only once its kept track is out
    words = {};
    words.push_back(made[0]);
    next_base = 1;
    while (words.size() < length) begin
      int ready[$];
      int pick;
      foreach (owners[index]) if (owners[index] < next_base) ready.push_back(index);
      pick = $urandom_range(0, kept - next_base + ready.size() - 1);
      if (pick < kept - next_base) begin
        words.push_back(made[next_base]);
        next_base++;
      end else begin
        pick = ready[pick - (kept - next_base)];
        words.push_back(copies[pick]);
        copies.delete(pick);
        owners.delete(pick);
      end
    end
  endfunction

  // One round on sector s with out_ready low. The fill plans leave every buffer entry holding an
  // unread word, the oldest of them at the write pointer, while the fitter sends idle data.
  task automatic fill_round(int s, int plan);
    logic [63:0] words[$];
    int blocker;
    int sizes[$];
    int unread;
    string layout;
    blocker = (s + 1) % SECTORS;
    ready_percent = 0;

    // Hold the output stage with another sector's tracks, so that none of this sector's leaves
    gdr_tracks::distinct_tracks(BLOCKER_TRACKS, 0, words);
    send(blocker, words, 1);
    push_idle(s, SPACING);

    // Take every tag, the last event filling the FIFO until the chain stalls
    for (int index = 0; index < TAG_ENTRIES; index++) begin
      int kept;
      kept = index == TAG_ENTRIES - 1 ? STALL_TRACKS : 1;
      gdr_tracks::kept_event(kept + 2, kept, words);
      send(s, words, 1);
      push_idle(s, SPACING);
    end

    // A one-word event is read, and its end-of-event then waits for a tag. The replay reads nothing
    // past its end, so every later word stays in the buffer.
    gdr_tracks::kept_event(1, 1, words);
    send(s, words, 1);
    push_idle(s, SPACING);

    // Unread events that take half of the buffer
    sizes.delete();
    if (plan == PLAN_TWO) begin
      int first;
      first = $urandom_range(1, EVENT_WORDS - 1);
      sizes.push_back(first);
      sizes.push_back(EVENT_WORDS - first);
    end else begin
      sizes.push_back(EVENT_WORDS);
    end
    unread = 0;
    layout = "";
    foreach (sizes[index]) begin
      buffered_event(sizes[index], words);
      send(s, words, 1);
      unread += sizes[index];
      layout = {layout, $sformatf("%0d + ", sizes[index])};
    end

    if (plan == PLAN_PROBE) begin
      // One more word leaves 127 free entries, so a 128-word event behind it is dropped. A replay
      // that read ahead into the buffer would admit it.
      gdr_tracks::kept_event(1, 1, words);
      send(s, words, 1);
      unread += 1;
      layout = {layout, "1"};
      buffered_event(EVENT_WORDS, words);
      send(s, words, 0);
    end else begin
      // Exactly 128 free entries admit the last 128-word event, and a word behind it is dropped
      buffered_event(EVENT_WORDS, words);
      send(s, words, 1);
      unread += EVENT_WORDS;
      layout = {layout, $sformatf("%0d", EVENT_WORDS)};
      gdr_tracks::kept_event(1, 1, words);
      send(s, words, 0);
    end
    push_idle(s, IDLE_CYCLES);
    wait_sent();
    $display("[%0d] sector %0d: %0d of %0d buffer entries unread (%s words) after %0d idle cycles", cycle, s, unread,
             BUFFER_ENTRIES, layout, IDLE_CYCLES);

    // The other sector's tracks must still hold the output stage
    if (out_valid !== 1'b1 || out_sector !== 2'(blocker))
      fail($sformatf("sector %0d: output holds valid %b sector %0d, expected a track of sector %0d", s, out_valid,
                     out_sector, blocker));

    drain();
    $display("[%0d] sector %0d: every admitted event left whole, %0d kept tracks checked so far", cycle, s,
             kept_words);
  endtask

  // Start-up: both resets low from time 0, released together. Once the core reset has ended, one lone
  // end-of-event per sector ends the resynchronization.
  task automatic power_up();
    repeat (6) @(negedge clk);
    #(low_ns / 4.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(6);
    for (int s = 0; s < SECTORS; s++) begin
      next_number[s] = 0;
      push_beat(s, 0, '0, 1);
    end
    wait_sent();
    wait_cycles(40);
    watching = 1;
    $display("[%0d] out of reset", cycle);
  endtask

  // Main sequence
  string plan_names[3] = '{"probe, the 128-word event after 129 unread words must be dropped",
                           "fill with two 128-word events", "fill with two events of 128 words together, then 128"};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gdr_fill_tb: seed %0d, period %.3f ns, chain depth %0d", seed, period_ns, D);
    power_up();
    for (int s = 0; s < SECTORS; s++) begin
      for (int plan = PLAN_PROBE; plan <= PLAN_TWO; plan++) begin
        $display("[%0d] sector %0d: %s", cycle, s, plan_names[plan]);
        fill_round(s, plan);
      end
    end
    $display("[%0d] %0d kept tracks checked", cycle, kept_words);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
