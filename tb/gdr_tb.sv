`timescale 1ns/1ps
// Gustine-DR top-level testbench

module gdr_tb;

  import gdr_pkg::*;
  import gdr_tb_pkg::*;

  localparam int D = CHAIN_DEPTH;

  localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_DEPTH = 8'h08;
  localparam logic [7:0] ADDR_CLEAR = 8'h0C;
  localparam logic [7:0] ADDR_EVENTS = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h20;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;

  localparam int EOE_WITH_LAST = 0;
  localparam int EOE_ALONE = 1;

  // Clock and cycle count
  real period_ns = 13.333;
  real high_ns = 6.666;
  real low_ns = 6.667;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;

  // Ports
  logic rst_n;
  logic s_axi_aresetn;

  // Drive both resets high at time 0 and low 1 ps later, before the first clock edge. A two-state
  // simulator sees no edge from a value given at time 0, and the pending flag of the register reset
  // needs that edge while its clock is stopped. A fall within time 0 was missed from some random
  // start states of the gate-level runs, because the flag's process was not yet waiting.
  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    #1ps;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
  end

  wire reg_clk_out;

  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic [63:0] fit_data [SECTORS];
  logic fit_valid [SECTORS];
  logic fit_eoe [SECTORS];

  wire [63:0] out_data;
  wire [1:0] out_sector;
  wire [7:0] out_event;
  wire out_last;
  wire out_valid;
  logic out_ready = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  gdr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .reg_clk_out(reg_clk_out),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  // High phase of the register clock
  realtime reg_rise_time = 0.0;
  bit reg_rise_seen = 0;
  longint reg_pulses = 0;

  // Pulses that start before the core reset has stopped the register clock are not judged
  always @(reg_clk_out) begin
    if (reg_clk_out === 1'b1 && cycle >= 4) begin
      reg_rise_time = $realtime;
      reg_rise_seen = 1;
    end else if (reg_clk_out === 1'b0 && reg_rise_seen) begin
      realtime width;
      width = $realtime - reg_rise_time;
      reg_pulses++;
      reg_rise_seen = 0;
      assert (width >= 0.99 * period_ns / 2.0 && width <= 1.01 * period_ns / 2.0)
      else fail($sformatf("reg_clk_out high for %.3f ns, half period is %.3f ns", width, period_ns / 2.0));
    end else begin
      reg_rise_seen = 0;
    end
  end

  // Register shadow and reset state
  logic [2:0] reg_threshold = THRESHOLD_RESET;
  logic [3:0] reg_enable = 4'hF;
  longint reg_change_edge = -1;
  logic [2:0] previous_threshold = THRESHOLD_RESET;
  logic [3:0] previous_enable = 4'hF;
  logic [2:0] threshold_before_reset = THRESHOLD_RESET;
  logic [3:0] enable_before_reset = 4'hF;

  bit core_reset_low = 1;
  longint core_fall_edge = 0;
  longint core_rise_edge = 1 << 40;
  event core_reset_fell;
  event core_reset_rose;

  bit reg_reset_low = 1;
  longint reg_fall_cycle = 0;
  longint reg_reset_end_edge = -1;
  longint reg_rise_cycle = -1;
  longint reg_edge = -1;
  longint test_mode_edge = -1;
  int axi_epoch = 0;
  event reg_reset_fell;
  event reg_reset_rose;
  event reg_reset_ended;

  // Register reset path: the pending flag, its two-flop chain on reg_clk and its synchronizer into
  // the core domain. UNKNOWN marks a flop that nothing has set since power-up.
  localparam int UNKNOWN = 2;
  int reg_pending = 1;
  int reg_first = UNKNOWN;
  int reg_active = UNKNOWN;
  int pending_sync = UNKNOWN;
  int pending_core = UNKNOWN;

  // Sample the AXI outputs at every clk edge, and tell the master once reg_clk_out is seen high
  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;
  event reg_tick;

  always @(posedge clk) begin
    sampled_awready = s_axi_awready;
    sampled_wready = s_axi_wready;
    sampled_bvalid = s_axi_bvalid;
    sampled_bresp = s_axi_bresp;
    sampled_arready = s_axi_arready;
    sampled_rvalid = s_axi_rvalid;
    sampled_rdata = s_axi_rdata;
    sampled_rresp = s_axi_rresp;
    #(high_ns / 4.0);
    if (reg_clk_out === 1'b1) begin
      reg_edge = cycle;
      -> reg_tick;
    end
  end

  // Step the register reset path by one core edge
  function automatic void reset_path_edge(bit register_edge);
    int pending_before;
    int active_before;
    pending_before = reg_pending;

    // flag synchronizer, held set while the core reset is in effect
    if (!test_mode && cycle > core_fall_edge && cycle <= core_rise_edge + 1) begin
      pending_sync = 1;
      pending_core = 1;
    end else begin
      pending_core = pending_sync;
      pending_sync = pending_before;
    end

    if (test_mode && test_mode_edge >= 0 && cycle >= test_mode_edge && !register_edge)
      fail("reg_clk_out missed a core edge in test mode");
    if (!register_edge) return;

    // The flag clears at the first register edge with the input high and the reset in effect
    active_before = reg_active;
    if (reg_reset_low) reg_pending = 1;
    else if (active_before == 1) reg_pending = 0;
    else if (active_before == UNKNOWN && reg_pending != 0) reg_pending = UNKNOWN;
    reg_active = reg_first;
    reg_first = pending_before;
    if (active_before != 0 && reg_active == 0) begin
      reg_reset_end_edge = cycle;
      -> reg_reset_ended;
    end
  endfunction

  // Fitter drivers
  typedef struct {
    bit valid;
    logic [63:0] data;
    bit eoe;
  } beat_t;

  beat_t driven [SECTORS];

  bit write_check = 0;
  bit read_check = 0;

  // Scoreboard state
  gdr_event open_event [SECTORS];
  gdr_event pending [SECTORS][$];
  int event_number [SECTORS];
  bit resync [SECTORS];
  longint events_low [SECTORS];
  longint events_high [SECTORS];
  longint overflow_low [SECTORS];
  longint overflow_high [SECTORS];
  longint last_completion [SECTORS];
  longint event_start_edge [SECTORS];
  longint completions [SECTORS][$];
  int admitted_batch [SECTORS][$];
  int dropped_batch [SECTORS][$];
  bit checking = 0;
  longint kept_words = 0;

  initial begin
    for (int s = 0; s < SECTORS; s++) begin
      open_event[s] = null;
      event_number[s] = 0;
      resync[s] = 1;
      events_low[s] = 0;
      events_high[s] = 0;
      overflow_low[s] = 0;
      overflow_high[s] = 0;
      last_completion[s] = 0;
      fit_data[s] = '0;
      fit_valid[s] = 1'b0;
      fit_eoe[s] = 1'b0;
      driven[s].valid = 0;
      driven[s].eoe = 0;
      driven[s].data = '0;
    end
  end

  function automatic void add_threshold_everywhere(int threshold);
    for (int s = 0; s < SECTORS; s++) begin
      if (open_event[s] != null) open_event[s].add_threshold(threshold);
      foreach (pending[s][index])
        if (pending[s][index].seen == 0) pending[s][index].add_threshold(threshold);
    end
  endfunction

  function automatic int outstanding_words(int s);
    int total = 0;
    foreach (pending[s][index]) total += pending[s][index].words.size();
    return total;
  endfunction

  function automatic bit admission_certain(int s);
    return outstanding_words(s) <= EVENT_WORDS && pending[s].size() < END_QUEUE_ENTRIES;
  endfunction

  // Until the flag reaches the sectors, the registers still hold their values from before the reset
  function automatic bit register_values_old();
    return reg_reset_low || reg_pending != 0;
  endfunction

  // Decide admission for a first word sampled at this edge, which the sector judges at the next edge
  function automatic admission_t decide_admission(int s);
    bit enabled;
    enabled = register_values_old() ? enable_before_reset[s] : reg_enable[s];
    if (pending_core == UNKNOWN || (!test_mode && reg_active == UNKNOWN))
      return (enabled || reg_enable[s]) ? ADMIT_MAYBE : ADMIT_NO;
    if (pending_core == 1 || (!test_mode && reg_active == 1)) return ADMIT_NO;
    if (!enabled) return ADMIT_NO;
    if (admission_certain(s)) return ADMIT_YES;
    return ADMIT_MAYBE;
  endfunction

  // 0 normal, 1 in reset, 2 reset release window
  function automatic int core_state(longint edge_index);
    if (core_reset_low) return 1;
    if (edge_index <= core_rise_edge) return 1;
    if (edge_index <= core_rise_edge + 2) return 2;
    return 0;
  endfunction

  // Counts from fitter beats, with their totals before each of the last two edges, so that a
  // COUNTER_CLEAR can keep the increments that were still on their way to the counter
  longint beat_events [SECTORS];
  longint beat_overflow_low [SECTORS];
  longint beat_overflow_high [SECTORS];
  longint before_edge [2][SECTORS][3];

  function automatic void count_event(int s);
    events_low[s]++;
    events_high[s]++;
    beat_events[s]++;
  endfunction

  // Count an overflow word, certain or possible
  function automatic void count_overflow(int s, bit certain);
    if (certain) begin
      overflow_low[s]++;
      beat_overflow_low[s]++;
    end
    overflow_high[s]++;
    beat_overflow_high[s]++;
  endfunction

  function automatic void snapshot_counts();
    for (int s = 0; s < SECTORS; s++) begin
      before_edge[1][s] = before_edge[0][s];
      before_edge[0][s] = '{beat_events[s], beat_overflow_low[s], beat_overflow_high[s]};
    end
  endfunction

  // Clear one core edge after the commit edge. A counter lags the port by two edges, so beats
  // sampled at the commit edge still count, and the increment lost at the clear's edge belongs
  // to the beat before it.
  function automatic void clear_counters(int s);
    events_low[s] = beat_events[s] - before_edge[0][s][0];
    events_high[s] = events_low[s];
    overflow_low[s] = beat_overflow_low[s] - before_edge[0][s][1];
    overflow_high[s] = beat_overflow_high[s] - before_edge[0][s][2];
  endfunction

  // Model one fitter beat sampled at this edge
  function automatic void model_beat(int s, bit valid, logic [63:0] data, bit eoe);
    longint edge_index;
    int state;
    edge_index = cycle;
    state = core_state(edge_index);
    if (state == 1) return;
    if (state == 2) begin
      if (eoe) fail($sformatf("bench: end-of-event of sector %0d in the reset release window", s));
      if (valid) count_overflow(s, 0);
      return;
    end
    if (valid) begin
      if (resync[s]) begin
        count_overflow(s, 1);
      end else begin
        if (open_event[s] == null) begin
          open_event[s] = new(s, event_number[s], edge_index);
          event_start_edge[s] = edge_index;
          open_event[s].admission = decide_admission(s);
          open_event[s].add_threshold(int'(reg_threshold));
          if (register_values_old()) open_event[s].add_threshold(int'(threshold_before_reset));
        end
        open_event[s].offered++;
        if (open_event[s].admission == ADMIT_NO) begin
          count_overflow(s, 1);
        end else if (open_event[s].words.size() < EVENT_WORDS) begin
          open_event[s].words.push_back(data);
        end else begin
          open_event[s].truncated++;
          if (open_event[s].admission == ADMIT_YES) begin
            count_overflow(s, 1);
          end
        end
      end
    end
    if (eoe) begin
      if (resync[s]) begin
        resync[s] = 0;
        open_event[s] = null;
      end else begin
        count_event(s);
        if (open_event[s] != null) begin
          open_event[s].close(D);
          if (open_event[s].admission == ADMIT_NO) begin
            if (dropped_batch[s].size() < 64) dropped_batch[s].push_back(open_event[s].number);
          end else begin
            pending[s].push_back(open_event[s]);
          end
        end
        event_number[s] = (event_number[s] + 1) % 256;
        open_event[s] = null;
      end
    end
  endfunction

  // Resolve an event that may have been dropped and left no output
  function automatic void resolve_dropped(gdr_event ev);
    overflow_low[ev.sector] += ev.offered;
    overflow_high[ev.sector] += ev.offered;
    if (dropped_batch[ev.sector].size() < 64) dropped_batch[ev.sector].push_back(ev.number);
  endfunction

  function automatic void complete_event(gdr_event ev, int index);
    int low;
    int high;
    if (ev.admission == ADMIT_MAYBE) begin
      overflow_low[ev.sector] += ev.truncated;
      overflow_high[ev.sector] += ev.truncated;
    end
    ev.lost_range(low, high);
    overflow_low[ev.sector] += low;
    overflow_high[ev.sector] += high;
    if (admitted_batch[ev.sector].size() < 64) admitted_batch[ev.sector].push_back(ev.number);
  endfunction

  // Check one transferred output word
  function automatic void check_output(logic [63:0] data, logic [1:0] sector, logic [7:0] number, logic last);
    int s;
    gdr_event ev;
    bit [2:0] survivors;
    if ($isunknown({data, sector, number, last})) begin
      fail($sformatf("output word has X or Z: data %h sector %b event %h last %b", data, sector, number, last));
      return;
    end
    s = int'(sector);
    while (pending[s].size() > 0 && pending[s][0].seen == 0 && pending[s][0].admission == ADMIT_MAYBE
           && pending[s][0].number != int'(number)) begin
      resolve_dropped(pending[s][0]);
      void'(pending[s].pop_front());
    end
    if (pending[s].size() == 0) begin
      fail($sformatf("unexpected output word %h sector %0d event %0d last %0d", data, s, number, last));
      return;
    end
    ev = pending[s][0];
    if (int'(number) != ev.number) begin
      fail($sformatf("sector %0d: out_event %0d, expected %0d (word %0d of the event)", s, number, ev.number, ev.seen));
    end
    survivors = 3'b000;
    for (int index = 0; index < 3; index++) begin
      if (ev.candidates[index] && ev.kept_size(index) > ev.seen) begin
        if (ev.kept_word(index, ev.seen) === data && ((ev.seen == ev.kept_size(index) - 1) == (last == 1'b1)))
          survivors[index] = 1'b1;
      end
    end
    if (survivors == 3'b000) begin
      int index;
      index = ev.first_candidate();
      if (ev.kept_size(index) > ev.seen)
        fail($sformatf("sector %0d event %0d kept track %0d: seen %h last %0d, expected %h last %0d (threshold %0d, %0d kept)",
                       s, ev.number, ev.seen, data, last, ev.kept_word(index, ev.seen),
                       ev.seen == ev.kept_size(index) - 1, index + THRESHOLD_MIN, ev.kept_size(index)));
      else
        fail($sformatf("sector %0d event %0d: extra kept track %0d %h last %0d, expected %0d kept",
                       s, ev.number, ev.seen, data, last, ev.kept_size(index)));
      void'(pending[s].pop_front());
      return;
    end
    ev.candidates = survivors;
    if (ev.admission == ADMIT_MAYBE && ev.seen == 0) ev.admission = ADMIT_YES;
    ev.seen++;
    kept_words++;
    if (last) begin
      complete_event(ev, ev.first_candidate());
      void'(pending[s].pop_front());
      last_completion[s] = cycle + 1;
      completions[s].push_back(cycle + 1);
    end
  endfunction

  // Output handshake and monitor
  int ready_percent = 100;
  int ready_hold = 0;
  bit stalled = 0;
  logic [63:0] stalled_data;
  logic [1:0] stalled_sector;
  logic [7:0] stalled_event;
  logic stalled_last;
  longint first_valid_edge = -1;

  function automatic bit output_checked();
    if (!checking || core_reset_low) return 0;
    return cycle > core_rise_edge + 2;
  endfunction

  always @(negedge clk) begin
    bit ready;
    if (ready_hold > 0) begin
      ready_hold--;
      ready = 0;
    end else if (ready_percent >= 100) begin
      ready = 1;
    end else if (ready_percent <= 0) begin
      ready = 0;
    end else begin
      ready = $urandom_range(0, 99) < ready_percent;
      if ($urandom_range(0, 499) == 0) ready_hold = $urandom_range(20, 60);
    end
    out_ready = ready;

    if (checking && cycle >= core_fall_edge + 2 && cycle <= core_rise_edge + 1 && out_valid !== 1'b0)
      fail($sformatf("out_valid is %b while the core reset is in effect", out_valid));

    if (output_checked()) begin
      if ($isunknown(out_valid)) fail("out_valid is X or Z");
      if (stalled) begin
        if (out_valid !== 1'b1 || out_data !== stalled_data || out_sector !== stalled_sector
            || out_event !== stalled_event || out_last !== stalled_last)
          fail($sformatf("output changed while out_ready was low: valid %b data %h sector %0d event %0d last %b, held %h %0d %0d %b",
                         out_valid, out_data, out_sector, out_event, out_last,
                         stalled_data, stalled_sector, stalled_event, stalled_last));
      end
      if (out_valid === 1'b1 && first_valid_edge < 0) first_valid_edge = cycle;
      if (out_valid === 1'b1 && ready) check_output(out_data, out_sector, out_event, out_last);
      stalled = out_valid === 1'b1 && !ready;
      stalled_data = out_data;
      stalled_sector = out_sector;
      stalled_event = out_event;
      stalled_last = out_last;
    end else begin
      stalled = 0;
    end
  end

  beat_t beats [SECTORS][$];
  longint eoe_edge [SECTORS];

  always @(negedge clk) begin
    for (int s = 0; s < SECTORS; s++) begin
      beat_t beat;
      if (beats[s].size() > 0) begin
        beat = beats[s][0];
        // Hold an end-of-event out of the reset release window, where its effect is unknown
        if (beat.eoe && !core_reset_low && cycle + 1 > core_rise_edge && cycle + 1 <= core_rise_edge + 2) begin
          beat.valid = 0;
          beat.eoe = 0;
          beat.data = {$urandom, $urandom};
        end else begin
          void'(beats[s].pop_front());
        end
      end else begin
        beat.valid = 0;
        beat.eoe = 0;
        beat.data = {$urandom, $urandom};
      end
      fit_valid[s] = beat.valid;
      fit_eoe[s] = beat.eoe;
      fit_data[s] = beat.data;
      if (beat.eoe) eoe_edge[s] = cycle + 1;
      driven[s] = beat;
    end
  end

  // Model the beats at the edge that samples them, so that resets and register writes are seen as the dut
  // sees them. Wait until the edge's register clock pulse can be seen, because the reset path steps on it.
  always @(posedge clk) begin
    #(high_ns / 8.0);
    reset_path_edge(reg_clk_out === 1'b1);
    snapshot_counts();
    for (int s = 0; s < SECTORS; s++) model_beat(s, driven[s].valid, driven[s].data, driven[s].eoe);
  end

  function automatic void push_beat(int s, bit valid, logic [63:0] data, bit eoe);
    beat_t beat;
    beat.valid = valid;
    beat.data = valid ? data : {$urandom, $urandom};
    beat.eoe = eoe;
    beats[s].push_back(beat);
  endfunction

  function automatic void push_event(int s, logic [63:0] words[$], int eoe_mode, int lone_gap);
    for (int index = 0; index < words.size(); index++)
      push_beat(s, 1, words[index], eoe_mode == EOE_WITH_LAST && index == words.size() - 1);
    if (eoe_mode == EOE_ALONE || words.size() == 0) begin
      for (int gap = 0; gap < lone_gap; gap++) push_beat(s, 0, '0, 0);
      push_beat(s, 0, '0, 1);
    end
  endfunction

  function automatic void push_idle(int s, int count);
    for (int index = 0; index < count; index++) push_beat(s, 0, '0, 0);
  endfunction

  task automatic wait_sent(int s);
    while (beats[s].size() > 0) @(negedge clk);
  endtask

  task automatic wait_all_sent();
    for (int s = 0; s < SECTORS; s++) wait_sent(s);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_certain(int s);
    int guard = 0;
    while (!admission_certain(s)) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("sector %0d: outstanding events never left", s));
        return;
      end
    end
  endtask

  // AXI4-Lite master on reg_clk_out
  int axi_timeout = 200;

  function automatic logic [1:0] write_effect(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, bit apply);
    case (addr)
      ADDR_THRESHOLD: begin
        if (!strb[0]) return OKAY;
        if (data[2:0] < THRESHOLD_MIN || data[2:0] > THRESHOLD_MAX) return SLVERR;
        if (apply) begin
          previous_threshold = reg_threshold;
          previous_enable = reg_enable;
          reg_change_edge = cycle;
          reg_threshold = data[2:0];
          if (data[2:0] != previous_threshold) add_threshold_everywhere(int'(data[2:0]));
        end
        return OKAY;
      end
      ADDR_ENABLE: begin
        if (strb[0] && apply) begin
          previous_threshold = reg_threshold;
          previous_enable = reg_enable;
          reg_change_edge = cycle;
          reg_enable = data[3:0];
          for (int s = 0; s < SECTORS; s++) if (reg_enable[s] != previous_enable[s]) reopen_admission(s);
        end
        return OKAY;
      end
      ADDR_CLEAR: begin
        if (apply && strb[0]) begin
          for (int s = 0; s < SECTORS; s++) if (data[s]) clear_counters(s);
        end
        return OKAY;
      end
      default: return SLVERR;
    endcase
  endfunction

  // A first word sampled at the commit edge of an enable write may see either value, because the
  // interface does not say which edge the sector samples the enable at relative to the port
  function automatic void reopen_admission(int s);
    gdr_event ev;
    ev = open_event[s];
    if (ev == null || ev.first_edge != cycle) return;
    if (ev.admission == ADMIT_NO && driven[s].valid) begin
      overflow_low[s]--;
      overflow_high[s]--;
      beat_overflow_low[s]--;
      beat_overflow_high[s]--;
      ev.words.push_back(driven[s].data);
    end
    ev.admission = ADMIT_MAYBE;
  endfunction

  function automatic bit readable(logic [7:0] addr);
    if (addr == ADDR_THRESHOLD || addr == ADDR_ENABLE || addr == ADDR_DEPTH || addr == ADDR_CLEAR) return 1;
    if (addr >= ADDR_EVENTS && addr <= 8'h2C && addr[1:0] == 2'b00) return 1;
    return 0;
  endfunction

  // Register edge at which the latest write committed
  longint commit_edge = -1;

  task automatic axi_write_body(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int response_delay,
                           output logic [1:0] resp, output longint accept_edge, output bit aborted);
    longint aw_edge;
    longint w_edge;
    int epoch;
    bit timed_out;
    aw_edge = -1;
    w_edge = -1;
    commit_edge = -1;
    epoch = axi_epoch;
    timed_out = 0;
    resp = 2'bxx;
    accept_edge = -1;
    aborted = 0;
    fork
      begin
        int waited;
        waited = 0;
        if (order == ORDER_W_FIRST) while (w_edge < 0 && epoch == axi_epoch && !timed_out) @(reg_tick);
        if (order == ORDER_AW_FIRST || order == ORDER_W_FIRST) repeat (1 + $urandom_range(0, 2)) @(reg_tick);
        else @(reg_tick);
        if (epoch == axi_epoch) begin
          s_axi_awaddr <= addr;
          s_axi_awvalid <= 1'b1;
          forever begin
            @(reg_tick);
            if (epoch != axi_epoch) break;
            if (sampled_awready === 1'b1) begin
              aw_edge = cycle;
              s_axi_awvalid <= 1'b0;
              s_axi_awaddr <= 8'($urandom);
              break;
            end
            waited++;
            if (waited > axi_timeout) begin
              timed_out = 1;
              break;
            end
          end
        end
      end
      begin
        int waited;
        waited = 0;
        if (order == ORDER_AW_FIRST) while (aw_edge < 0 && epoch == axi_epoch && !timed_out) @(reg_tick);
        if (order == ORDER_AW_FIRST || order == ORDER_W_FIRST) repeat (1 + $urandom_range(0, 2)) @(reg_tick);
        else @(reg_tick);
        if (epoch == axi_epoch && !timed_out) begin
          s_axi_wdata <= data;
          s_axi_wstrb <= strb;
          s_axi_wvalid <= 1'b1;
          forever begin
            @(reg_tick);
            if (epoch != axi_epoch) break;
            if (sampled_wready === 1'b1) begin
              w_edge = cycle;
              s_axi_wvalid <= 1'b0;
              s_axi_wdata <= $urandom;
              break;
            end
            waited++;
            if (waited > axi_timeout) begin
              timed_out = 1;
              break;
            end
          end
        end
      end
    join
    if (timed_out) begin
      fail($sformatf("AXI write to %h: no AW or W handshake", addr));
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      aborted = 1;
      return;
    end
    if (epoch != axi_epoch) begin
      aborted = 1;
      return;
    end
    accept_edge = aw_edge > w_edge ? aw_edge : w_edge;
    begin
      int waited;
      int delay;
      bit response_seen;
      waited = 0;
      delay = response_delay;
      response_seen = 0;
      s_axi_bready <= (delay == 0);
      forever begin
        @(reg_tick);
        if (epoch != axi_epoch) begin
          aborted = 1;
          s_axi_bready <= 1'b0;
          return;
        end

        // Commit at the next register edge after acceptance, which raises bvalid
        if (waited == 0) begin
          commit_edge = cycle;
          void'(write_effect(addr, data, strb, 1));
        end
        if (waited == 1 && sampled_bvalid !== 1'b1)
          fail($sformatf("AXI write to %h accepted at edge %0d: bvalid not raised at the commit edge %0d", addr,
                         accept_edge, commit_edge));
        if (sampled_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
          resp = sampled_bresp;
          s_axi_bready <= 1'b0;
          break;
        end
        if (sampled_bvalid === 1'b1) begin
          response_seen = 1;
          if (delay > 0) delay--;
          if (delay == 0) s_axi_bready <= 1'b1;
        end else if (response_seen) begin
          fail($sformatf("AXI write to %h: bvalid fell before bready", addr));
        end
        waited++;
        if (waited > axi_timeout) begin
          fail($sformatf("AXI write to %h: no write response", addr));
          s_axi_bready <= 1'b0;
          aborted = 1;
          return;
        end
      end
    end
  endtask

  task automatic axi_read_body(input logic [7:0] addr, input int response_delay,
                          output logic [31:0] data, output logic [1:0] resp, output longint accept_edge, output bit aborted,
                          input bit at_edge = 0);
    int epoch;
    int waited;
    int delay;
    bit response_seen;
    logic [31:0] held_data;
    logic [1:0] held_resp;
    epoch = axi_epoch;
    data = 'x;
    resp = 2'bxx;
    accept_edge = -1;
    aborted = 0;
    waited = 0;
    if (!at_edge) @(reg_tick);
    if (epoch != axi_epoch) begin
      aborted = 1;
      return;
    end
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    forever begin
      @(reg_tick);
      if (epoch != axi_epoch) begin
        aborted = 1;
        return;
      end
      if (sampled_arready === 1'b1) begin
        accept_edge = cycle;
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= 8'($urandom);
        break;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI read of %h: no AR handshake", addr));
        s_axi_arvalid <= 1'b0;
        aborted = 1;
        return;
      end
    end
    waited = 0;
    delay = response_delay;
    response_seen = 0;
    s_axi_rready <= (delay == 0);
    forever begin
      @(reg_tick);
      if (epoch != axi_epoch) begin
        aborted = 1;
        s_axi_rready <= 1'b0;
        return;
      end
      if (sampled_rvalid === 1'b1 && response_seen && (sampled_rdata !== held_data || sampled_rresp !== held_resp))
        fail($sformatf("AXI read of %h: rdata or rresp changed before rready", addr));
      if (sampled_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        data = sampled_rdata;
        resp = sampled_rresp;
        s_axi_rready <= 1'b0;
        break;
      end
      if (sampled_rvalid === 1'b1) begin
        response_seen = 1;
        held_data = sampled_rdata;
        held_resp = sampled_rresp;
        if (delay > 0) delay--;
        if (delay == 0) s_axi_rready <= 1'b1;
      end else if (response_seen) begin
        fail($sformatf("AXI read of %h: rvalid fell before rready", addr));
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI read of %h: no read response", addr));
        s_axi_rready <= 1'b0;
        aborted = 1;
        return;
      end
    end
  endtask

  // Value of THRESHOLD or SECTOR_ENABLE seen by a read accepted at edge
  function automatic logic [31:0] register_value(logic [7:0] addr, longint edge_index);
    logic [2:0] threshold;
    logic [3:0] enable;
    threshold = (edge_index > reg_change_edge) ? reg_threshold : previous_threshold;
    enable = (edge_index > reg_change_edge) ? reg_enable : previous_enable;
    if (addr == ADDR_THRESHOLD) return {29'd0, threshold};
    return {28'd0, enable};
  endfunction

  task automatic write_register(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                int order = ORDER_TOGETHER, int delay = 0);
    logic [1:0] resp;
    longint edge_index;
    bit aborted;
    write_check = 1;
    axi_write(addr, data, strb, order, delay, resp, edge_index, aborted);
    write_check = 0;
  endtask

  // Read a register and check it against the model
  function automatic void judge_read(logic [7:0] addr, logic [31:0] data, logic [1:0] resp, longint edge_index, bit aborted);
    if (aborted) return;
    if (!readable(addr)) begin
      if (resp !== SLVERR) fail($sformatf("read of unlisted offset %h: response %0d, expected SLVERR", addr, resp));
      return;
    end
    if (resp !== OKAY) begin
      fail($sformatf("read of %h: response %0d, expected OKAY", addr, resp));
      return;
    end
    if (addr == ADDR_THRESHOLD || addr == ADDR_ENABLE) begin
      if (data !== register_value(addr, edge_index))
        fail($sformatf("read of %h: %h, expected %h", addr, data, register_value(addr, edge_index)));
    end else if (addr == ADDR_DEPTH) begin
      if (data !== 32'(D)) fail($sformatf("CHAIN_DEPTH reads %0d, expected %0d", data, D));
    end else if (addr == ADDR_CLEAR) begin
      if (data !== 32'd0) fail($sformatf("COUNTER_CLEAR reads %h, expected 0", data));
    end else begin
      int s;
      bit overflow;
      s = int'(addr[3:2]);
      overflow = addr >= ADDR_OVERFLOW;
      if (overflow) begin
        if ($isunknown(data) || longint'(data) < overflow_low[s] || longint'(data) > overflow_high[s])
          fail($sformatf("OVERFLOW_COUNT %0d reads %0d, expected %0d to %0d", s, data, overflow_low[s], overflow_high[s]));
        // Carry on from the value read, so that one miss is reported once
        if (!$isunknown(data)) begin
          overflow_low[s] = longint'(data);
          overflow_high[s] = longint'(data);
        end
      end else begin
        if ($isunknown(data) || longint'(data) < events_low[s] || longint'(data) > events_high[s])
          fail($sformatf("EVENT_COUNT %0d reads %0d, expected %0d to %0d", s, data, events_low[s], events_high[s]));
        if (!$isunknown(data)) begin
          events_low[s] = longint'(data);
          events_high[s] = longint'(data);
        end
      end
    end
  endfunction

  // A read issued as the register reset ends is accepted at the next register edge
  function automatic void check_first_transfer(longint accept_edge);
    if (accept_edge != reg_reset_end_edge + 2)
      fail($sformatf("read issued as the register reset ended at edge %0d accepted at edge %0d, expected %0d",
                     reg_reset_end_edge, accept_edge, reg_reset_end_edge + 2));
  endfunction

  task automatic check_register(logic [7:0] addr, int delay = 0, bit at_edge = 0);
    logic [31:0] data;
    logic [1:0] resp;
    longint edge_index;
    bit aborted;
    read_check = 1;
    axi_read(addr, delay, data, resp, edge_index, aborted, at_edge);
    read_check = 0;
  endtask

  task automatic read_value(logic [7:0] addr, output logic [31:0] data, output longint edge_index);
    logic [1:0] resp;
    bit aborted;
    axi_read(addr, 0, data, resp, edge_index, aborted);
    if (!aborted && resp !== OKAY) fail($sformatf("read of %h: response %0d, expected OKAY", addr, resp));
  endtask

  task automatic check_counters();
    for (int index = 0; index < 2 * SECTORS; index++)
      check_register(index < SECTORS ? ADDR_EVENTS + 8'(4 * index) : ADDR_OVERFLOW + 8'(4 * (index - SECTORS)));
  endtask

  // Wait until every expected kept track has left and the output is quiet
  task automatic drain_body(int quiet_cycles);
    int quiet;
    int waited;
    int saved_ready;
    bit yes_left;
    wait_all_sent();
    saved_ready = ready_percent;
    ready_percent = 100;
    ready_hold = 0;
    quiet = 0;
    waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      yes_left = 0;
      for (int s = 0; s < SECTORS; s++)
        foreach (pending[s][index])
          if (pending[s][index].admission == ADMIT_YES) yes_left = 1;
      if (out_valid === 1'b1 || yes_left) quiet = 0;
      else quiet++;
      if (quiet >= quiet_cycles) break;
      if (waited > 4000) break;
    end
    for (int s = 0; s < SECTORS; s++) begin
      while (pending[s].size() > 0) begin
        gdr_event ev;
        ev = pending[s].pop_front();
        if (ev.admission == ADMIT_MAYBE && ev.seen == 0) begin
          resolve_dropped(ev);
        end else begin
          int index;
          index = ev.first_candidate();
          fail($sformatf("sector %0d event %0d: %0d of %0d kept tracks left the output", s, ev.number,
                         ev.seen, ev.kept_size(index)));
        end
      end
    end
    ready_percent = saved_ready;
  endtask


  // One process each runs writes, reads and drains, so that their code is elaborated once
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  int write_order;
  int write_delay;
  logic [1:0] write_resp;
  longint write_edge;
  bit write_aborted;
  event write_go;
  event write_finished;

  logic [7:0] read_addr;
  int read_delay;
  bit read_at_edge;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  longint read_edge;
  bit read_aborted;
  event read_go;
  event read_finished;

  int drain_quiet;
  event drain_go;
  event drain_finished;

  initial forever begin
    logic [1:0] expected;
    @(write_go);
    expected = write_effect(write_addr, write_data, write_strb, 0);
    axi_write_body(write_addr, write_data, write_strb, write_order, write_delay, write_resp, write_edge, write_aborted);
    if (write_check && !write_aborted && write_resp !== expected)
      fail($sformatf("write %h to %h strobe %b: response %0d, expected %0d", write_data, write_addr, write_strb,
                     write_resp, expected));
    -> write_finished;
  end

  initial forever begin
    @(read_go);
    axi_read_body(read_addr, read_delay, read_data, read_resp, read_edge, read_aborted, read_at_edge);
    if (read_check) judge_read(read_addr, read_data, read_resp, read_edge, read_aborted);
    -> read_finished;
  end

  initial forever begin
    @(drain_go);
    drain_body(drain_quiet);
    -> drain_finished;
  end

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int response_delay,
                           output logic [1:0] resp, output longint accept_edge, output bit aborted);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_order = order;
    write_delay = response_delay;
    -> write_go;
    @(write_finished);
    resp = write_resp;
    accept_edge = write_edge;
    aborted = write_aborted;
  endtask

  task automatic axi_read(input logic [7:0] addr, input int response_delay,
                          output logic [31:0] data, output logic [1:0] resp, output longint accept_edge, output bit aborted,
                          input bit at_edge = 0);
    read_addr = addr;
    read_delay = response_delay;
    read_at_edge = at_edge;
    -> read_go;
    @(read_finished);
    data = read_data;
    resp = read_resp;
    accept_edge = read_edge;
    aborted = read_aborted;
  endtask

  task automatic drain(int quiet_cycles = 400);
    drain_quiet = quiet_cycles;
    -> drain_go;
    @(drain_finished);
  endtask

  // Change the resets a quarter of the low phase after the falling edge. An asynchronous input that
  // changes in the time step of a clock edge races that edge, and Verilator then loses the flag's
  // asynchronous set while a bench process waits on the same input.
  task automatic wait_reset_point();
    @(negedge clk);
    #(low_ns / 4.0);
  endtask

  // Resets
  task automatic core_reset(int length, bit with_register = 0);
    wait_reset_point();
    rst_n = 1'b0;
    core_reset_low = 1;
    core_fall_edge = cycle + 1;
    core_rise_edge = 1 << 40;
    -> core_reset_fell;
    if (with_register) register_reset_fall();
    for (int s = 0; s < SECTORS; s++) begin
      pending[s].delete();
      open_event[s] = null;
      event_number[s] = 0;
      resync[s] = 1;
      events_low[s] = 0;
      events_high[s] = 0;
      overflow_low[s] = 0;
      overflow_high[s] = 0;
    end
    repeat (length) @(negedge clk);
    #(low_ns / 4.0);
    rst_n = 1'b1;
    core_reset_low = 0;
    core_rise_edge = cycle + 1;
    -> core_reset_rose;
    if (with_register) register_reset_rise();
    if (with_register) $display("[%0d] core and register reset from edge %0d to edge %0d", cycle, core_fall_edge, core_rise_edge);
    else $display("[%0d] core reset from edge %0d to edge %0d", cycle, core_fall_edge, core_rise_edge);
  endtask

  function automatic void register_reset_fall();
    threshold_before_reset = reg_threshold;
    enable_before_reset = reg_enable;
    s_axi_aresetn = 1'b0;
    reg_fall_cycle = cycle;
    reg_reset_low = 1;
    reg_pending = 1;
    -> reg_reset_fell;
    axi_epoch++;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;

    // Test mode holds the register domain's reset off, so the registers keep their values
    if (test_mode) return;
    previous_threshold = THRESHOLD_RESET;
    previous_enable = 4'hF;
    reg_change_edge = cycle;
    if (reg_threshold != THRESHOLD_RESET) add_threshold_everywhere(int'(THRESHOLD_RESET));
    reg_threshold = THRESHOLD_RESET;
    reg_enable = 4'hF;
  endfunction

  function automatic void register_reset_rise();
    s_axi_aresetn = 1'b1;
    reg_rise_cycle = cycle;
    reg_reset_low = 0;
    -> reg_reset_rose;
  endfunction

  task automatic register_reset(int length);
    wait_reset_point();
    register_reset_fall();
    repeat (length) @(negedge clk);
    #(low_ns / 4.0);
    register_reset_rise();
    $display("[%0d] register reset for %0d cycles", cycle, length);
  endtask

  // Ready and valid outputs must stay low while the register reset input is low, the flag is set or
  // the register domain is in reset
  function automatic bit axi_closed();
    return reg_reset_low || reg_pending == 1 || (!test_mode && reg_active == 1);
  endfunction

  always @(negedge clk) begin
    if (checking && axi_closed()) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI handshake outputs not 0 in register reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  // Start-up: both resets low from time 0, released together
  task automatic power_up();
    repeat (6) @(negedge clk);
    #(low_ns / 4.0);
    rst_n = 1'b1;
    core_reset_low = 0;
    core_rise_edge = cycle + 1;
    register_reset_rise();
    checking = 1;
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_ENABLE);
    check_register(ADDR_DEPTH);
    for (int s = 0; s < SECTORS; s++) push_beat(s, 0, '0, 1);
    wait_all_sent();
    wait_cycles(4);
    $display("[%0d] out of reset, THRESHOLD and SECTOR_ENABLE read their reset values", cycle);
  endtask

  // Random traffic of one sector
  task automatic random_sector(int s, int count, int max_length);
    for (int index = 0; index < count; index++) begin
      logic [63:0] words[$];
      int kind;
      int length;
      kind = $urandom_range(0, 19);
      wait_certain(s);
      if (kind == 0) begin
        words = {};
      end else if (kind == 1) begin
        length = $urandom_range(EVENT_WORDS - 2, EVENT_WORDS + 12);
        gdr_tracks::random_event(length, $urandom_range(4, 12), words);
      end else if (kind == 2) begin
        gdr_tracks::distinct_tracks(D + $urandom_range(1, 6), 0, words);
        foreach (words[position]) words[position][33:30] = 4'($urandom_range(0, 15));
      end else begin
        length = $urandom_range(1, max_length);
        gdr_tracks::random_event(length, $urandom_range(1, length < 12 ? length : 12), words);
      end
      push_event(s, words, $urandom_range(0, 1), $urandom_range(0, 3));
      push_idle(s, $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 12));
      wait_sent(s);
    end
  endtask

  int senders = 0;

  task automatic wait_senders();
    while (senders > 0) @(negedge clk);
  endtask

  task automatic random_traffic(int count, int max_length);
    senders = SECTORS;
    for (int s = 0; s < SECTORS; s++) begin
      fork
        automatic int sector = s;
        begin
          random_sector(sector, count, max_length);
          senders--;
        end
      join_none
    end
    wait_senders();
  endtask

  // Runs
  task automatic run_random();
    int phases[3] = '{2, 3, 4};
    ready_percent = 70;
    foreach (phases[index]) begin
      write_register(ADDR_THRESHOLD, phases[index]);
      check_register(ADDR_THRESHOLD);
      $display("[%0d] random: threshold %0d", cycle, phases[index]);
      random_traffic(16, 48);
      drain();
      check_counters();
      $display("[%0d] random: threshold %0d done, %0d kept tracks checked", cycle, phases[index], kept_words);
    end
  endtask

  task automatic workload_sector(int s, int count);
    for (int index = 0; index < count; index++) begin
      logic [63:0] words[$];
      if (index >= 2) begin
        while (completions[s].size() < index - 1) @(negedge clk);
      end
      gdr_tracks::kept_event(EVENT_WORDS, 16, words);
      gdr_tracks::shuffle_tail(words);
      push_event(s, words, EOE_WITH_LAST, 0);
      wait_sent(s);
    end
  endtask

  task automatic run_workload();
    int count;
    real worst;
    count = 10;
    ready_percent = 100;
    senders = SECTORS;
    for (int s = 0; s < SECTORS; s++) begin
      fork
        automatic int sector = s;
        begin
          workload_sector(sector, count);
          senders--;
        end
      join_none
    end
    wait_senders();
    drain(100);
    worst = 0.0;
    for (int s = 0; s < SECTORS; s++) begin
      real mean;
      if (completions[s].size() != count) begin
        fail($sformatf("workload: sector %0d completed %0d of %0d events", s, completions[s].size(), count));
        continue;
      end
      mean = real'(completions[s][count - 1] - completions[s][1]) / real'(count - 2);
      $display("[%0d] workload: sector %0d, %.1f cycles between completions", cycle, s, mean);
      if (mean > worst) worst = mean;
    end
    check_counters();
    $display("FIGURE event_cycles %.1f", worst);
    if (worst > 225.0) $display("workload: %.1f cycles is over the goal of 225", worst);
  endtask

  task automatic measure_latency(int s, int eoe_mode, int lone_gap, output int latency);
    logic [63:0] words[$];
    gdr_tracks::kept_event(6, 3, words);
    first_valid_edge = -1;
    push_event(s, words, eoe_mode, lone_gap);
    wait_sent(s);
    while (first_valid_edge < 0) begin
      @(negedge clk);
      if (cycle > eoe_edge[s] + 400) break;
    end
    latency = first_valid_edge < 0 ? -1 : int'(first_valid_edge - eoe_edge[s]);
    drain(60);
  endtask

  task automatic run_latency();
    logic [31:0] depth;
    longint edge_index;
    int latency;
    int worst;
    int gaps[2];
    read_value(ADDR_DEPTH, depth, edge_index);
    worst = 0;
    for (int s = 0; s < SECTORS; s++) begin
      measure_latency(s, EOE_WITH_LAST, 0, latency);
      $display("[%0d] latency: sector %0d, end-of-event with the last word, %0d cycles", cycle, s, latency);
      if (latency != D + 8) fail($sformatf("sector %0d: first kept track after %0d cycles, expected D + 8 = %0d", s, latency, D + 8));
      if (latency > worst) worst = latency;

      // Lone end-of-event right after the last word, then later
      gaps = '{0, 1 + 2 * s};
      foreach (gaps[index]) begin
        int expected;
        expected = gaps[index] == 0 ? D + 7 : D + 6;
        measure_latency(s, EOE_ALONE, gaps[index], latency);
        $display("[%0d] latency: sector %0d, lone end-of-event %0d cycles after the last word, %0d cycles", cycle, s,
                 gaps[index] + 1, latency);
        if (latency != expected)
          fail($sformatf("sector %0d: first kept track %0d cycles after a lone end-of-event %0d cycles after the last word, expected %0d",
                         s, latency, gaps[index] + 1, expected));
      end
    end
    check_counters();
    $display("FIGURE first_kept_latency %0d", worst);
    $display("FIGURE chain_depth %0d", depth);
  endtask

  task automatic run_overflow();
    logic [63:0] words[$];
    ready_percent = 100;

    // Chain full
    gdr_tracks::distinct_tracks(D + 5, 2, words);
    push_event(0, words, EOE_WITH_LAST, 0);
    gdr_tracks::distinct_tracks(D, 1, words);
    push_event(1, words, EOE_ALONE, 2);
    drain();
    check_counters();
    $display("[%0d] overflow: chain full, %0d and %0d distinct tracks", cycle, D + 5, D);

    // Truncation
    gdr_tracks::kept_event(EVENT_WORDS + 12, 10, words);
    gdr_tracks::shuffle_tail(words);
    push_event(2, words, EOE_WITH_LAST, 0);
    gdr_tracks::kept_event(EVENT_WORDS, 10, words);
    push_event(3, words, EOE_ALONE, 1);
    gdr_tracks::random_event(EVENT_WORDS + 40, 20, words);
    push_event(0, words, EOE_ALONE, 0);
    drain();
    check_counters();
    $display("[%0d] overflow: events of %0d, %0d and %0d words", cycle, EVENT_WORDS + 12, EVENT_WORDS, EVENT_WORDS + 40);

    // Queue and buffer full while out_ready is low, first with short and long events, then long ones everywhere
    for (int round = 0; round < 2; round++) begin
      int kept[SECTORS];
      ready_percent = 0;
      for (int s = 0; s < SECTORS; s++) begin
        admitted_batch[s].delete();
        dropped_batch[s].delete();
      end
      kept = round == 0 ? '{0, 3, 4, 2} : '{4, 4, 4, 4};
      for (int index = 0; index < 16; index++) begin
        for (int s = 0; s < SECTORS; s++) begin
          // Long events far apart in the second round, so that each one enters the chain before the next
          // and the buffer fills to its last entry
          if (kept[s] == 4 && index < (round == 0 ? 8 : 6)) begin
            gdr_tracks::kept_event(EVENT_WORDS, 4, words);
            push_event(s, words, EOE_ALONE, 0);
            push_idle(s, round == 0 ? 20 : 250);
          end else if (kept[s] == 3) begin
            gdr_tracks::kept_event(6, 3, words);
            push_event(s, words, EOE_WITH_LAST, 0);
            push_idle(s, 40);
          end else if (kept[s] == 2) begin
            gdr_tracks::kept_event(2, 2, words);
            push_event(s, words, EOE_WITH_LAST, 0);
            push_idle(s, 10);
          end
        end
      end
      wait_all_sent();
      wait_cycles(300);
      $display("[%0d] overflow: out_ready low, releasing", cycle);
      ready_percent = 100;
      drain();

      // A stalled sector holds at most its FIFO, one event in the chain and four queued events
      for (int s = 0; s < SECTORS; s++) begin
        int bound;
        if (kept[s] == 0) continue;
        bound = (DRAIN_FIFO_ENTRIES + kept[s] - 1) / kept[s] + 2 + END_QUEUE_ENTRIES;
        $display("[%0d] overflow: sector %0d admitted %0d events and dropped %0d while out_ready was low",
                 cycle, s, admitted_batch[s].size(), dropped_batch[s].size());
        if (dropped_batch[s].size() == 0) fail($sformatf("sector %0d: no event dropped with out_ready held low", s));
        if (admitted_batch[s].size() > bound)
          fail($sformatf("sector %0d: %0d events admitted with out_ready held low, at most %0d fit", s,
                         admitted_batch[s].size(), bound));
      end
      check_counters();
    end

    // Buffer full to its last entry. Four one-track events wait in the FIFO while out_ready is low, so
    // the tag queue is full and a fifth event waits in the chain for a tag. Two 128-word events behind
    // it fill the buffer, and the idle fitter data that follows must not reach the oldest buffered word.
    ready_percent = 0;
    for (int s = 0; s < SECTORS; s++) begin
      admitted_batch[s].delete();
      dropped_batch[s].delete();
      for (int index = 0; index < 4; index++) begin
        gdr_tracks::kept_event(2, 1, words);
        push_event(s, words, EOE_WITH_LAST, 0);
        push_idle(s, D + 4);
      end
      for (int index = 0; index < 3; index++) begin
        gdr_tracks::kept_event(EVENT_WORDS, 4, words);
        push_event(s, words, EOE_WITH_LAST, 0);
        if (index == 0) push_idle(s, 10);
      end
      push_idle(s, 100);
    end
    wait_all_sent();
    $display("[%0d] overflow: buffers full behind full tag queues, releasing", cycle);
    ready_percent = 100;
    drain();
    for (int s = 0; s < SECTORS; s++) begin
      if (admitted_batch[s].size() != 7 || dropped_batch[s].size() != 0)
        fail($sformatf("sector %0d: %0d of 7 events admitted and %0d dropped, so the buffer did not fill", s,
                       admitted_batch[s].size(), dropped_batch[s].size()));
    end
    check_counters();

    // Every later event leaves whole
    ready_percent = 60;
    for (int index = 0; index < 4; index++) begin
      for (int s = 0; s < SECTORS; s++) begin
        wait_certain(s);
        gdr_tracks::kept_event(12, 4, words);
        push_event(s, words, EOE_WITH_LAST, 0);
        push_idle(s, 5);
      end
    end
    drain();
    check_counters();
  endtask

  task automatic run_last();
    logic [63:0] words[$];
    int sizes[7];
    sizes = '{1, 2, 3, D - 3, D - 2, D - 1, D};
    ready_percent = 100;
    for (int mode = 0; mode < 2; mode++) begin
      foreach (sizes[index]) begin
        for (int s = 0; s < SECTORS; s++) begin
          // Distinct tracks only, so that the last word lands in the deepest stage used
          if ((sizes[index] == 2 && s == 0) || sizes[index] >= D - 3)
            gdr_tracks::distinct_tracks(sizes[index], $urandom_range(0, 15), words);
          else gdr_tracks::kept_event(sizes[index] + $urandom_range(0, 6), sizes[index], words);
          push_event(s, words, mode == 0 ? EOE_WITH_LAST : EOE_ALONE, s);
          words = {};
          if (s == index) push_event(s, words, EOE_ALONE, 0);
          push_idle(s, 2 + s);
        end
        drain(80);
        $display("[%0d] last: events keeping %0d tracks, %s", cycle, sizes[index],
                 mode == 0 ? "end-of-event with the last word" : "lone end-of-event");
      end
      ready_percent = 50;
    end

    // Better duplicates replace the kept tracks of every stage, the deepest last
    ready_percent = 100;
    for (int mode = 0; mode < 2; mode++) begin
      for (int s = 0; s < SECTORS; s++) begin
        gdr_tracks::replace_event(mode == 0 ? D : D - 2, words);
        push_event(s, words, mode == 0 ? EOE_WITH_LAST : EOE_ALONE, s % 2);
        push_idle(s, 3);
      end
      drain(80);
    end
    $display("[%0d] last: duplicates replace the kept track of every stage", cycle);

    // Replacements that also match the next stage's kept track, which they pass in the train
    for (int first = 0; first < 2; first++) begin
      for (int s = 0; s < SECTORS; s++) begin
        gdr_tracks::bridge_event(D, first, words);
        push_event(s, words, s % 2 == 0 ? EOE_WITH_LAST : EOE_ALONE, s);
        push_idle(s, 3);
      end
      drain(80);
    end
    $display("[%0d] last: replacements that match the next stage's kept track", cycle);

    // Copies that match their kept track on exactly the threshold of three layers, through stub IDs of
    // one bit. Sectors 0 and 2 fill every stage, so a copy that misses its track is lost and counted.
    // Sectors 1 and 3 leave the deepest stage free, where such a copy would be kept.
    write_register(ADDR_THRESHOLD, 3);
    for (int shift = 0; shift < 5; shift++) begin
      for (int s = 0; s < SECTORS; s++) begin
        gdr_tracks::single_bit_event(D - s % 2, shift, words);
        push_event(s, words, (shift + s) % 2 == 0 ? EOE_WITH_LAST : EOE_ALONE, s);
        push_idle(s, 3);
      end
      drain(80);
    end
    check_counters();
    $display("[%0d] last: copies that match on three layers of single-bit stub IDs", cycle);

    // Hold out_ready low behind seven kept tracks per sector, then send an event whose tracks are taken
    // and replaced down to the deepest stage. With the drain FIFO this full the chain is frozen in some
    // of the cycles in which those tracks pass.
    ready_percent = 0;
    for (int s = 0; s < SECTORS; s++) begin
      gdr_tracks::distinct_tracks(7, $urandom_range(0, 15), words);
      push_event(s, words, EOE_WITH_LAST, 0);
      gdr_tracks::replace_event(D, words);
      push_event(s, words, EOE_WITH_LAST, 0);
    end
    wait_all_sent();
    wait_cycles(600);
    drain(80);
    $display("[%0d] last: deep stages take and replace tracks while the chain is frozen", cycle);

    // Deep events back to back while the receiver stalls, so that every stage emits under back-pressure
    ready_percent = 30;
    for (int index = 0; index < 10; index++) begin
      for (int s = 0; s < SECTORS; s++) begin
        int kept;
        kept = D - (index / 2 + s) % 4;
        if (index < 8) gdr_tracks::distinct_tracks(kept, $urandom_range(0, 15), words);
        else gdr_tracks::kept_event(kept + $urandom_range(0, 8), kept, words);
        push_event(s, words, index % 2 == 0 ? EOE_WITH_LAST : EOE_ALONE, index % 3);
      end
    end
    wait_all_sent();
    wait_cycles(2000);
    drain(80);
    $display("[%0d] last: deep events under back-pressure", cycle);

    // Empty events back to back, then one event
    for (int s = 0; s < SECTORS; s++) begin
      words = {};
      for (int index = 0; index < 3 + s; index++) push_event(s, words, EOE_ALONE, 0);
      gdr_tracks::kept_event(4, 1, words);
      push_event(s, words, EOE_WITH_LAST, 0);
    end
    drain(80);
    check_counters();
    $display("[%0d] last: empty events advance out_event", cycle);
  endtask

  task automatic run_enable();
    logic [63:0] words[$];
    ready_percent = 80;

    // Sector 2 off for some events
    write_register(ADDR_ENABLE, 32'hB);
    check_register(ADDR_ENABLE);
    random_traffic(3, 30);
    write_register(ADDR_ENABLE, 32'hF);
    random_traffic(3, 30);
    drain();
    check_counters();
    $display("[%0d] enable: sector 2 disabled for three events", cycle);

    // Enable written during events
    gdr_tracks::kept_event(60, 5, words);
    push_event(1, words, EOE_WITH_LAST, 0);
    wait_cycles(20);
    write_register(ADDR_ENABLE, 32'hD);
    wait_sent(1);
    gdr_tracks::kept_event(60, 5, words);
    push_event(1, words, EOE_WITH_LAST, 0);
    wait_cycles(20);
    write_register(ADDR_ENABLE, 32'hF);
    wait_sent(1);
    gdr_tracks::kept_event(10, 5, words);
    push_event(1, words, EOE_WITH_LAST, 0);
    drain();
    check_counters();
    $display("[%0d] enable: writes in mid-event", cycle);

    // First word in each cycle around the commit edge, turning sector 0 off and on
    for (int offset = 0; offset < 9; offset++) begin
      for (int turn_on = 0; turn_on < 2; turn_on++) begin
        logic [31:0] value;
        value = turn_on ? 32'hF : 32'hE;
        write_register(ADDR_ENABLE, turn_on ? 32'hE : 32'hF);
        gdr_tracks::kept_event(8, 2, words);
        fork
          write_register(ADDR_ENABLE, value);
          begin
            wait_cycles(offset);
            push_event(0, words, EOE_WITH_LAST, 0);
          end
        join
        $display("[%0d] enable: SECTOR_ENABLE %h committed at edge %0d, first word of sector 0 at edge %0d", cycle, value,
                 commit_edge, event_start_edge[0]);
        drain(60);
      end
    end
    write_register(ADDR_ENABLE, 32'hF);
    check_counters();
    $display("[%0d] enable: first word around the write", cycle);

    // Threshold written while events are processed
    for (int index = 0; index < 6; index++) begin
      gdr_tracks::random_event(40, 8, words);
      push_event(index % SECTORS, words, EOE_ALONE, 1);
      wait_cycles(5 + 10 * index);
      write_register(ADDR_THRESHOLD, 2 + index % 3);
      gdr_tracks::random_event(20, 6, words);
      push_event(index % SECTORS, words, EOE_WITH_LAST, 0);
      drain(60);
    end
    check_counters();
    $display("[%0d] enable: threshold written during events", cycle);
  endtask

  // Write and read of one register, the read issued skew register cycles after the write
  task automatic write_against_read(logic [7:0] addr, logic [31:0] value, int skew, output bit same);
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] data;
    longint write_edge;
    longint read_edge;
    bit write_aborted;
    bit read_aborted;
    logic [31:0] old_value;
    logic [31:0] new_value;
    old_value = register_value(addr, 1 << 40);
    fork
      axi_write(addr, value, 4'hF, ORDER_TOGETHER, 0, write_resp, write_edge, write_aborted);
      begin
        repeat (skew) @(reg_tick);
        axi_read(addr, 0, data, read_resp, read_edge, read_aborted);
      end
    join
    new_value = register_value(addr, 1 << 40);
    same = write_edge == read_edge;
    $display("[%0d] axi: write of %h to %h accepted at edge %0d and committed at edge %0d, read accepted at edge %0d returns %h",
             cycle, value, addr, write_edge, commit_edge, read_edge, data);
    if (read_edge <= commit_edge) begin
      if (data !== old_value) fail($sformatf("read of %h accepted %0d cycles before the write commits: %h, expected %h", addr,
                                          commit_edge - read_edge, data, old_value));
    end else begin
      if (data !== new_value) fail($sformatf("read of %h after the write commits: %h, expected %h", addr, data, new_value));
    end
  endtask

  task automatic run_axi();
    logic [31:0] data;
    longint edge_index;
    logic [7:0] unlisted[$];
    logic [63:0] words[$];
    bit same;
    int same_count;
    ready_percent = 100;

    // Reset values
    for (int addr = 0; addr < 8'h30; addr += 4) check_register(8'(addr));

    // THRESHOLD values and strobes
    for (int value = 0; value < 8; value++) begin
      write_register(ADDR_THRESHOLD, value);
      check_register(ADDR_THRESHOLD);
    end
    write_register(ADDR_THRESHOLD, 32'hFFFF_FF04);
    check_register(ADDR_THRESHOLD);
    write_register(ADDR_THRESHOLD, 32'h0000_0108);
    check_register(ADDR_THRESHOLD);
    write_register(ADDR_THRESHOLD, 32'h2, 4'b1110);
    check_register(ADDR_THRESHOLD);
    write_register(ADDR_THRESHOLD, 32'h7, 4'b1110);
    check_register(ADDR_THRESHOLD);
    write_register(ADDR_THRESHOLD, 32'h3, 4'b0001);
    check_register(ADDR_THRESHOLD);
    write_register(ADDR_THRESHOLD, 32'h2, 4'b0000);
    check_register(ADDR_THRESHOLD);

    // SECTOR_ENABLE values and strobes
    write_register(ADDR_ENABLE, 32'h5);
    check_register(ADDR_ENABLE);
    write_register(ADDR_ENABLE, 32'hFFFF_FFFA);
    check_register(ADDR_ENABLE);
    write_register(ADDR_ENABLE, 32'h3, 4'b1110);
    check_register(ADDR_ENABLE);
    write_register(ADDR_ENABLE, 32'h6, 4'b0000);
    check_register(ADDR_ENABLE);
    write_register(ADDR_ENABLE, 32'h0, 4'b0001);
    check_register(ADDR_ENABLE);
    write_register(ADDR_ENABLE, 32'hF);
    check_register(ADDR_ENABLE);
    $display("[%0d] axi: THRESHOLD and SECTOR_ENABLE", cycle);

    // Read-only registers and unlisted offsets
    write_register(ADDR_DEPTH, 32'h11);
    check_register(ADDR_DEPTH);
    for (int s = 0; s < SECTORS; s++) begin
      write_register(ADDR_EVENTS + 8'(4 * s), 32'h5);
      write_register(ADDR_OVERFLOW + 8'(4 * s), 32'h5);
    end
    unlisted = '{8'h30, 8'h34, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h06, 8'h11, 8'h0E};
    foreach (unlisted[index]) begin
      write_register(unlisted[index], 32'h3);
      check_register(unlisted[index]);
    end
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_ENABLE);
    check_counters();
    $display("[%0d] axi: read-only registers and unlisted offsets", cycle);

    // Channel order and response delays
    for (int order = 0; order < 3; order++) begin
      for (int delay = 0; delay < 3; delay++) begin
        write_register(ADDR_THRESHOLD, 2 + (order + delay) % 3, 4'hF, order, delay);
        check_register(ADDR_THRESHOLD, delay);
        write_register(ADDR_ENABLE, 32'(4'hF ^ (1 << delay)), 4'h1, order, delay);
        check_register(ADDR_ENABLE, 2 - delay);
      end
    end
    write_register(ADDR_ENABLE, 32'hF);
    write_register(ADDR_THRESHOLD, 3);
    $display("[%0d] axi: AW first, W first and together, with response delays", cycle);

    // Counters from traffic, then COUNTER_CLEAR
    random_traffic(2, 20);
    drain(100);
    check_counters();
    write_register(ADDR_CLEAR, 32'h5);
    check_counters();
    write_register(ADDR_CLEAR, 32'hA);
    check_counters();
    check_register(ADDR_CLEAR);
    $display("[%0d] axi: COUNTER_CLEAR", cycle);

    // Write and read of one register at one edge, at the commit edge and after it
    same_count = 0;
    for (int trial = 0; trial < 9; trial++) begin
      write_against_read(ADDR_THRESHOLD, 2 + trial % 3, trial % 3, same);
      same_count += same;
      write_against_read(ADDR_ENABLE, 32'(trial + 7), trial % 3, same);
      same_count += same;
    end
    $display("[%0d] axi: write and read together, %0d of 18 accepted at one edge", cycle, same_count);
    if (same_count == 0) fail("no write and read of one register were accepted at one edge");
    write_register(ADDR_ENABLE, 32'hF);
    write_register(ADDR_THRESHOLD, 3);

    clear_against_read();
    read_against_increment(ADDR_EVENTS + 8'h4);
    read_against_increment(ADDR_OVERFLOW + 8'h8);
    drain(60);
    check_counters();
  endtask

  // COUNTER_CLEAR and a read of the counter at one edge
  task automatic clear_against_read();
    logic [63:0] words[$];
    int same_count;
    same_count = 0;
    for (int trial = 0; trial < 6; trial++) begin
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      logic [31:0] data;
      longint write_edge;
      longint read_edge;
      bit write_aborted;
      bit read_aborted;
      longint old_value;
      words = {};
      for (int index = 0; index < 3 + trial; index++) push_event(2, words, EOE_ALONE, 0);
      drain(20);
      check_counters();
      old_value = events_low[2];
      fork
        axi_write(ADDR_CLEAR, 32'h4, 4'hF, ORDER_TOGETHER, 0, write_resp, write_edge, write_aborted);
        begin
          repeat (trial % 3) @(reg_tick);
          axi_read(ADDR_EVENTS + 8'h8, 0, data, read_resp, read_edge, read_aborted);
        end
      join
      if (write_edge == read_edge) same_count++;
      if (read_edge <= commit_edge && data !== 32'(old_value))
        fail($sformatf("EVENT_COUNT 2 read at edge %0d, COUNTER_CLEAR committed at edge %0d: %0d, expected %0d",
                       read_edge, commit_edge, data, old_value));
      if (read_edge > commit_edge && data !== 32'd0)
        fail($sformatf("EVENT_COUNT 2 read at edge %0d after COUNTER_CLEAR committed at edge %0d: %0d, expected 0",
                       read_edge, commit_edge, data));
      if (write_resp !== OKAY) fail($sformatf("COUNTER_CLEAR response %0d", write_resp));
    end
    check_counters();
    $display("[%0d] axi: COUNTER_CLEAR against a read, %0d of 6 at one edge", cycle, same_count);
  endtask

  // COUNTER_CLEAR against one end-of-event placed at each edge around the clear
  task automatic clear_against_increment();
    logic [63:0] words[$];
    logic [31:0] data;
    longint edge_index;
    for (int offset = -3; offset <= 10; offset++) begin
      logic [1:0] resp;
      longint write_edge;
      bit aborted;
      int expected;
      words = {};
      for (int index = 0; index < 3; index++) push_event(3, words, EOE_ALONE, 0);
      drain(20);

      // Start at a register edge, so that offset 0 is about the edge that accepts the write
      @(reg_tick);
      fork
        axi_write(ADDR_CLEAR, 32'h8, 4'hF, ORDER_TOGETHER, 0, resp, write_edge, aborted);
        begin
          push_idle(3, 3 + offset);
          push_event(3, words, EOE_ALONE, 0);
        end
      join
      wait_sent(3);
      wait_cycles(6);

      // The end-of-event counts two edges after it is sampled, and the clear, one edge after the
      // commit edge, wins over that edge
      expected = eoe_edge[3] + 2 > commit_edge + 1 ? 1 : 0;
      read_value(ADDR_EVENTS + 8'hC, data, edge_index);
      $display("[%0d] axi: end-of-event at edge %0d, clear committed at edge %0d, count %0d", cycle,
               eoe_edge[3], commit_edge, data);
      if (data !== 32'(expected))
        fail($sformatf("EVENT_COUNT 3 is %0d after a clear committed at edge %0d and an end-of-event at edge %0d, expected %0d",
                       data, commit_edge, eoe_edge[3], expected));
      if (events_low[3] != expected || events_high[3] != expected)
        fail($sformatf("bench: model counts %0d to %0d events, expected %0d", events_low[3], events_high[3], expected));
      events_low[3] = longint'(data);
      events_high[3] = longint'(data);
    end
    check_counters();
  endtask

  // Reads of a counter while it counts every cycle. A beat sampled at edge E counts at E + 2, and a
  // read accepted at edge R sees the count from before R, so R - start - 2 beats have counted.
  task automatic read_against_increment(logic [7:0] addr);
    int s;
    bit overflow;
    longint start;
    logic [63:0] words[$];
    s = int'(addr[3:2]);
    overflow = addr >= ADDR_OVERFLOW;
    write_register(ADDR_CLEAR, 32'(1 << s));
    if (overflow) write_register(ADDR_ENABLE, 32'(4'hF ^ (1 << s)));
    @(posedge clk);
    start = cycle + 1;
    if (overflow) begin
      for (int index = 0; index < 40; index++) words.push_back({$urandom, $urandom});
      push_event(s, words, EOE_WITH_LAST, 0);
    end else begin
      words = {};
      for (int index = 0; index < 40; index++) push_event(s, words, EOE_ALONE, 0);
    end
    for (int index = 0; index < 14; index++) begin
      logic [31:0] data;
      longint edge_index;
      longint expected;
      read_value(addr, data, edge_index);
      expected = edge_index - start - 2;
      if (expected < 0) expected = 0;
      if (expected > 40) expected = 40;
      if (longint'(data) != expected)
        fail($sformatf("counter %h read at edge %0d: %0d, expected %0d for beats from edge %0d", addr, edge_index, data,
                       expected, start));
    end
    wait_sent(s);
    wait_cycles(10);
    if (overflow) write_register(ADDR_ENABLE, 32'hF);
    check_counters();
    $display("[%0d] axi: counter %h read while it counts", cycle, addr);
  endtask

  // Background traffic for the reset runs
  bit background = 0;

  task automatic background_sector(int s);
    while (background) begin
      logic [63:0] words[$];
      int length;
      if (!core_reset_low && admission_certain(s)) begin
        length = $urandom_range(1, 24);
        gdr_tracks::random_event(length, $urandom_range(1, length < 8 ? length : 8), words);
        push_event(s, words, $urandom_range(0, 1), $urandom_range(0, 2));
        push_idle(s, $urandom_range(0, 6));
      end
      wait_sent(s);
      @(negedge clk);
    end
  endtask

  task automatic start_background();
    background = 1;
    senders = SECTORS;
    for (int s = 0; s < SECTORS; s++) begin
      fork
        automatic int sector = s;
        begin
          background_sector(sector);
          senders--;
        end
      join_none
    end
  endtask

  task automatic stop_background();
    background = 0;
    wait_senders();
    wait_all_sent();
  endtask

  // Resynchronize every sector after a core reset
  task automatic resynchronize();
    for (int s = 0; s < SECTORS; s++) if (resync[s]) push_beat(s, 0, '0, 1);
    wait_all_sent();
  endtask

  task automatic run_resets();
    logic [63:0] words[$];
    logic [31:0] data;
    longint edge_index;
    ready_percent = 80;

    // Core reset in each phase of the register clock, registers kept
    write_register(ADDR_THRESHOLD, 4);
    write_register(ADDR_ENABLE, 32'hE);
    for (int phase = 0; phase < 2; phase++) begin
      start_background();
      wait_cycles(150 + 37 * phase);
      @(negedge reg_clk_out);
      repeat (phase) @(negedge clk);
      core_reset(4);
      wait_cycles(100);
      stop_background();
      resynchronize();
      drain();
      check_counters();
      check_register(ADDR_THRESHOLD);
      check_register(ADDR_ENABLE);
      $display("[%0d] resets: core reset in register clock phase %0d", cycle, phase);
    end
    write_register(ADDR_ENABLE, 32'hF);

    // Read in flight across a core reset
    fork
      check_register(ADDR_THRESHOLD);
      begin
        wait_cycles($urandom_range(0, 3));
        core_reset(6);
      end
    join
    resynchronize();
    check_register(ADDR_ENABLE);
    $display("[%0d] resets: read across a core reset", cycle);

    // Core reset in mid-event, tail dropped, next event whole
    gdr_tracks::kept_event(60, 6, words);
    push_event(0, words, EOE_WITH_LAST, 0);
    gdr_tracks::kept_event(20, 4, words);
    push_event(0, words, EOE_WITH_LAST, 0);
    wait_cycles(20);
    core_reset(4);
    resynchronize();
    drain();
    check_counters();
    $display("[%0d] resets: core reset in mid-event", cycle);

    // Fitter event and AXI access in the first cycle after the core reset ends
    fork
      core_reset(4);
      begin
        @(core_reset_rose);
        @(posedge clk);
        for (int s = 0; s < SECTORS; s++) begin
          gdr_tracks::kept_event(5, 2, words);
          push_idle(s, s % 2);
          push_event(s, words, EOE_WITH_LAST, 0);
          gdr_tracks::kept_event(5, 2, words);
          push_event(s, words, EOE_WITH_LAST, 0);
        end
      end
      begin
        @(core_reset_rose);
        check_register(ADDR_THRESHOLD);
      end
    join
    drain();
    check_counters();
    $display("[%0d] resets: event and read right after the core reset", cycle);

    // Register reset alone in mid-traffic
    start_background();
    wait_cycles(200);
    register_reset(4);
    wait_cycles(200);
    stop_background();
    drain();
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_ENABLE);
    check_counters();
    $display("[%0d] resets: register reset in mid-traffic", cycle);

    // Register reset in each cycle around an event start
    for (int offset = -4; offset <= 6; offset++) begin
      write_register(ADDR_THRESHOLD, 4);
      gdr_tracks::kept_event(10, 3, words);
      @(posedge clk);
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk);
          push_event(2, words, EOE_WITH_LAST, 0);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge clk);
          register_reset(4);
        end
      join
      drain(60);
      $display("[%0d] resets: s_axi_aresetn low from edge %0d, first word of sector 2 at edge %0d", cycle,
               reg_fall_cycle + 1, event_start_edge[2]);
    end
    check_counters();
    $display("[%0d] resets: register reset around an event start", cycle);

    // Register reset in each cycle around a COUNTER_CLEAR write
    for (int offset = -2; offset <= 6; offset++) begin
      logic [1:0] resp;
      longint write_edge;
      bit aborted;
      longint old_value;
      words = {};
      for (int index = 0; index < 4; index++) push_event(1, words, EOE_ALONE, 0);
      drain(20);
      check_counters();
      old_value = events_low[1];
      @(reg_tick);
      fork
        axi_write(ADDR_CLEAR, 32'h2, 4'hF, ORDER_TOGETHER, 0, resp, write_edge, aborted);
        begin
          wait_cycles(offset + 2);
          register_reset(4);
        end
      join
      wait_cycles(10);
      read_value(ADDR_EVENTS + 8'h4, data, edge_index);
      // A clear accepted before the fall but not yet committed may go either way
      if (commit_edge >= 0 && commit_edge <= reg_fall_cycle) begin
        if (data !== 32'd0) fail($sformatf("COUNTER_CLEAR committed at edge %0d before the register reset: count %0d", commit_edge, data));
      end else if (write_edge < 0) begin
        if (data !== 32'(old_value)) fail($sformatf("COUNTER_CLEAR cut by the register reset after edge %0d, yet the count is %0d, not %0d", reg_fall_cycle, data, old_value));
      end else if (data !== 32'd0 && data !== 32'(old_value)) begin
        fail($sformatf("COUNTER_CLEAR accepted at edge %0d, register reset after edge %0d: count %0d, expected 0 or %0d",
                       write_edge, reg_fall_cycle, data, old_value));
      end
      events_low[1] = longint'(data);
      events_high[1] = longint'(data);
      if (data == 0) begin
        overflow_low[1] = 0;
        overflow_high[1] = 0;
      end
      $display("[%0d] resets: register reset %0d cycles after the clear started, accepted at %0d, committed at %0d, count %0d",
               cycle, offset, write_edge, commit_edge, data);
    end
    check_counters();

    // Fitter events and a read right after the register reset ends
    write_register(ADDR_THRESHOLD, 2);
    fork
      register_reset(4);
      begin
        @(reg_reset_ended);
        for (int s = 0; s < SECTORS; s++) begin
          gdr_tracks::kept_event(7, 3, words);
          push_idle(s, 1 + 2 * s);
          push_event(s, words, EOE_WITH_LAST, 0);
        end
      end
      begin
        logic [1:0] resp;
        bit aborted;
        @(reg_reset_fell);
        @(reg_reset_ended);
        axi_read(ADDR_THRESHOLD, 0, data, resp, edge_index, aborted, 1);
        judge_read(ADDR_THRESHOLD, data, resp, edge_index, aborted);
        $display("[%0d] resets: read issued as the register reset ended at edge %0d, accepted at edge %0d", cycle,
                 reg_reset_end_edge, edge_index);
        check_first_transfer(edge_index);
      end
    join
    drain(60);
    check_counters();
    $display("[%0d] resets: events and a read right after the register reset", cycle);


    // Both resets together in mid-traffic
    write_register(ADDR_THRESHOLD, 4);
    write_register(ADDR_ENABLE, 32'h7);
    start_background();
    wait_cycles(180);
    core_reset(4, 1);
    wait_cycles(150);
    stop_background();
    resynchronize();
    drain();
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_ENABLE);
    check_counters();
    $display("[%0d] resets: both resets together", cycle);
    random_traffic(2, 16);
    drain();
    check_counters();
    if (reg_pulses < 100) fail($sformatf("only %0d register clock pulses seen", reg_pulses));
  endtask

  // Counter clear and the end of a register reset, edge by edge
  task automatic run_edges();
    logic [63:0] words[$];
    ready_percent = 100;

    // COUNTER_CLEAR against an end-of-event
    clear_against_increment();
    $display("[%0d] edges: COUNTER_CLEAR against an end-of-event", cycle);

    // First word in each cycle around the end of a register reset. A word sampled at the edge that
    // ends the reset or later is admitted, one sampled before it is dropped.
    for (int delay = 0; delay < 12; delay++) begin
      bit admitted;
      bit expected;
      admitted_batch[2].delete();
      gdr_tracks::kept_event(6, 2, words);
      fork
        register_reset(4);
        begin
          @(reg_reset_rose);
          @(posedge clk);
          push_idle(2, delay);
          push_event(2, words, EOE_WITH_LAST, 0);
        end
      join
      drain(60);
      admitted = admitted_batch[2].size() > 0;
      expected = event_start_edge[2] >= reg_reset_end_edge;
      $display("[%0d] edges: register reset ended at edge %0d, input rose after edge %0d, first word of sector 2 at edge %0d, admitted %0d",
               cycle, reg_reset_end_edge, reg_rise_cycle, event_start_edge[2], admitted);
      if (admitted != expected)
        fail($sformatf("sector 2: first word at edge %0d, register reset ended at edge %0d: admitted %0d, expected %0d",
                       event_start_edge[2], reg_reset_end_edge, admitted, expected));
    end
    check_counters();
    $display("[%0d] edges: first word around the end of a register reset", cycle);

    // First word in each cycle after the register reset input falls. Only a word sampled at the first
    // edge after the fall is admitted, with the old register values.
    for (int delay = 0; delay < 8; delay++) begin
      bit admitted;
      admitted_batch[2].delete();
      gdr_tracks::kept_event(4, 2, words);
      @(posedge clk);
      fork
        register_reset(6);
        begin
          push_idle(2, delay);
          push_event(2, words, EOE_WITH_LAST, 0);
        end
      join
      drain(60);
      admitted = admitted_batch[2].size() > 0;
      $display("[%0d] edges: first word of sector 2 at edge %0d, register reset fell after edge %0d and ended at %0d, admitted %0d",
               cycle, event_start_edge[2], reg_fall_cycle, reg_reset_end_edge, admitted);
      if (admitted != (event_start_edge[2] == reg_fall_cycle + 1))
        fail($sformatf("sector 2: first word at edge %0d, register reset fell after edge %0d: admitted %0d, expected %0d",
                       event_start_edge[2], reg_fall_cycle, admitted, event_start_edge[2] == reg_fall_cycle + 1));
    end
    check_counters();
    $display("[%0d] edges: first word after the register reset falls", cycle);

    reset_inside_core_reset();
  endtask

  // A register reset pulse of minimum length while a core reset has stopped the register clock. The
  // flag holds the reset until the clock restarts, and the sectors stay closed until it ends.
  task automatic reset_inside_core_reset();
    logic [63:0] words[$];
    int offsets[SECTORS] = '{0, 6, 7, 8};
    bit read_done;
    write_register(ADDR_THRESHOLD, 2);
    write_register(ADDR_ENABLE, 32'h9);
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_ENABLE);
    for (int s = 0; s < SECTORS; s++) admitted_batch[s].delete();

    // Read as the register reset ends
    read_done = 0;
    fork
      begin
        logic [31:0] data;
        logic [1:0] resp;
        longint edge_index;
        bit aborted;
        @(reg_reset_fell);
        @(reg_reset_ended);
        axi_read(ADDR_THRESHOLD, 0, data, resp, edge_index, aborted, 1);
        judge_read(ADDR_THRESHOLD, data, resp, edge_index, aborted);
        check_first_transfer(edge_index);
        read_done = 1;
      end
    join_none

    fork
      core_reset(10);
      begin
        @(core_reset_fell);
        repeat (2) @(negedge clk);
        register_reset(4);
      end
    join

    // Resynchronize every sector at the first edge allowed, then one first word a sector
    for (int s = 0; s < SECTORS; s++) begin
      words = {};
      push_idle(s, 2);
      push_event(s, words, EOE_ALONE, 0);
      gdr_tracks::kept_event(5, 2, words);
      push_idle(s, offsets[s]);
      push_event(s, words, EOE_WITH_LAST, 0);
    end
    wait (read_done);
    drain(60);
    for (int s = 0; s < SECTORS; s++) begin
      bit admitted;
      bit expected;
      admitted = admitted_batch[s].size() > 0;
      expected = event_start_edge[s] >= reg_reset_end_edge;
      $display("[%0d] edges: core reset to edge %0d, register reset ended at edge %0d, first word of sector %0d at edge %0d, admitted %0d",
               cycle, core_rise_edge, reg_reset_end_edge, s, event_start_edge[s], admitted);
      if (admitted != expected)
        fail($sformatf("sector %0d: first word at edge %0d, register reset ended at edge %0d: admitted %0d, expected %0d",
                       s, event_start_edge[s], reg_reset_end_edge, admitted, expected));
    end
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_ENABLE);
    check_counters();
    $display("[%0d] edges: register reset inside a core reset", cycle);
  endtask

  // Test mode with scan_en low: reg_clk follows every core edge, and both synchronized resets are held off
  task automatic run_testmode();
    logic [63:0] words[$];
    logic [31:0] data;
    longint edge_index;
    bit same;
    ready_percent = 80;

    // Enter test mode while the clock is low
    wait_reset_point();
    test_mode = 1'b1;
    test_mode_edge = cycle + 1;
    wait_cycles(4);
    $display("[%0d] testmode: test_mode high from edge %0d", cycle, test_mode_edge);

    // Register access at the core rate
    write_register(ADDR_THRESHOLD, 2);
    check_register(ADDR_THRESHOLD);
    write_register(ADDR_ENABLE, 32'hB);
    check_register(ADDR_ENABLE);
    for (int trial = 0; trial < 6; trial++) begin
      write_against_read(trial % 2 ? ADDR_ENABLE : ADDR_THRESHOLD, trial % 2 ? 32'hB : 32'(2 + trial / 2), trial % 3, same);
    end
    write_register(ADDR_THRESHOLD, 4);
    random_traffic(3, 24);
    drain(100);
    check_counters();
    write_register(ADDR_CLEAR, 32'h5);
    check_counters();
    read_against_increment(ADDR_EVENTS + 8'h4);
    $display("[%0d] testmode: register access and traffic", cycle);

    // Register reset: the flag closes the AXI ports and the sectors, and the registers keep their values
    for (int delay = 0; delay < 8; delay++) begin
      bit admitted;
      bit expected;
      logic [1:0] resp;
      bit aborted;
      for (int s = 0; s < SECTORS; s++) admitted_batch[s].delete();
      gdr_tracks::kept_event(4, 2, words);
      @(posedge clk);
      fork
        register_reset(4);
        begin
          push_idle(0, delay);
          push_event(0, words, EOE_WITH_LAST, 0);
        end
        begin
          @(reg_reset_rose);
          axi_read(ADDR_THRESHOLD, 0, data, resp, edge_index, aborted, 1);
          judge_read(ADDR_THRESHOLD, data, resp, edge_index, aborted);
          if (edge_index != reg_rise_cycle + 2)
            fail($sformatf("test mode: read issued as s_axi_aresetn rose after edge %0d accepted at edge %0d, expected %0d",
                           reg_rise_cycle, edge_index, reg_rise_cycle + 2));
        end
      join
      gdr_tracks::kept_event(4, 2, words);
      push_event(1, words, EOE_WITH_LAST, 0);
      drain(60);
      admitted = admitted_batch[0].size() > 0;
      expected = event_start_edge[0] == reg_fall_cycle + 1 || event_start_edge[0] >= reg_rise_cycle + 3;
      $display("[%0d] testmode: register reset after edge %0d to after edge %0d, first word of sector 0 at edge %0d, admitted %0d",
               cycle, reg_fall_cycle, reg_rise_cycle, event_start_edge[0], admitted);
      if (admitted != expected)
        fail($sformatf("test mode: first word of sector 0 at edge %0d, register reset after edge %0d to after edge %0d: admitted %0d, expected %0d",
                       event_start_edge[0], reg_fall_cycle, reg_rise_cycle, admitted, expected));
    end
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_ENABLE);
    check_counters();
    $display("[%0d] testmode: register reset keeps THRESHOLD and SECTOR_ENABLE", cycle);

    // Core reset pulse in mid-event, which test mode holds off
    for (int s = 0; s < SECTORS; s++) begin
      gdr_tracks::kept_event(40, 6, words);
      push_event(s, words, EOE_ALONE, 1);
    end
    wait_cycles(20);
    wait_reset_point();
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    #(low_ns / 4.0);
    rst_n = 1'b1;
    drain();
    check_counters();
    $display("[%0d] testmode: core reset held off", cycle);
  endtask

  // Main sequence
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gdr_tb: test %s, seed %0d, period %.3f ns, chain depth %0d", test, seed, period_ns, D);
    power_up();
    case (test)
      "random": run_random();
      "workload": run_workload();
      "latency": run_latency();
      "overflow": run_overflow();
      "last": run_last();
      "resets": run_resets();
      "axi": run_axi();
      "enable": run_enable();
      "edges": run_edges();
      "testmode": run_testmode();
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain(100);
    check_counters();
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_ENABLE);
    $display("[%0d] %0d kept tracks checked, %0d register clock pulses", cycle, kept_words, reg_pulses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
