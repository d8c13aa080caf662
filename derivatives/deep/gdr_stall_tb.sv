`timescale 1ns/1ps
// Output stall testbench

module gdr_stall_tb;

  import gdr_pkg::*;
  import gdr_tb_pkg::*;

  `include "gdr_stall_harness.svh"

  // Workload
  localparam int SLOT_CYCLES = 225;
  localparam int KEPT_TRACKS = 16;
  localparam int WARM_SLOTS = 4;
  localparam int STEADY_SLOTS = 4;

  // Stall pattern of the bench runs
  localparam int STALL_SPACING = 10000;
  localparam int TAIL_SLOTS = 24;

  // Single-stall trials
  localparam int CALM_SLOTS = 3;
  localparam int TRIAL_SLOT_LIMIT = 80;
  localparam int LONGEST_TRIED = 8000;
  localparam int PERIOD_EVENTS = 10;

  // Buffer size at rest
  int capacity = 0;

  task automatic check_capacity(string where);
    for (int s = 0; s < SECTORS; s++) begin
      if (free_entries(s) != capacity)
        fail($sformatf("fill probe %s: sector %0d has %0d free entries, expected all %0d", where, s, free_entries(s),
                       capacity));
    end
  endtask

  // Fill monitor
  // Slot j holds edges base + 225 j to base + 225 j + 224. Each slot keeps the most entries used in any
  // sector. At the stall's first edge the steady fill is taken from the slots before it, and from the
  // stall's last edge on the monitor keeps the last edge whose fill was above it.
  longint slot_base = -1;
  int slot_peak [$];
  int steady_fill = 1 << 30;
  int stall_peak = 0;
  longint last_excess = -1;

  always @(negedge clk) begin
    int used;
    int most;
    int slot;
    if (capacity > 0) begin
      most = 0;
      for (int s = 0; s < SECTORS; s++) begin
        used = capacity - free_entries(s);
        if (used < 0 || used > capacity) fail($sformatf("fill probe: sector %0d has %0d free entries", s, free_entries(s)));
        if (used > most) most = used;
      end
      if (slot_base >= 0 && cycle >= slot_base) begin
        slot = int'((cycle - slot_base) / SLOT_CYCLES);
        while (slot_peak.size() <= slot) slot_peak.push_back(0);
        if (most > slot_peak[slot]) slot_peak[slot] = most;
      end
      if (stall_from >= 0 && cycle == stall_from) begin
        int stall_slot;
        stall_slot = int'((stall_from - slot_base) / SLOT_CYCLES);
        steady_fill = 0;
        for (int index = stall_slot - STEADY_SLOTS; index < stall_slot; index++)
          if (index >= 0 && slot_peak[index] > steady_fill) steady_fill = slot_peak[index];
      end
      if (stall_from >= 0 && cycle >= stall_from && most > stall_peak) stall_peak = most;
      if (stall_to >= 0 && cycle >= stall_to && most > steady_fill) last_excess = cycle;
    end
  end

  function automatic longint recovery_cycles();
    return last_excess < 0 ? 0 : last_excess + 1 - stall_to;
  endfunction

  // Name the stall that the first lost event followed
  longint stall_starts[$];
  int stall_phases[$];
  bit loss_named = 0;

  always @(negedge clk) begin
    if (lost_events > 0 && !loss_named) begin
      int index;
      loss_named = 1;
      index = -1;
      foreach (stall_starts[k]) if (stall_starts[k] <= first_loss_edge) index = k;
      if (index >= 0)
        $display("[%0d] first loss, %0d cycles after the start of stall %0d (phase %0d): %s", cycle,
                 first_loss_edge - stall_starts[index], index, stall_phases[index], first_loss);
      else $display("[%0d] first loss, before any stall: %s", cycle, first_loss);
    end
  end

  // Workload
  // Every sector sends a 128-track event that keeps 16 tracks at the first edge of each slot. The kept
  // tracks come first and every copy after its own track, so that the event keeps 16 at any threshold.
  function automatic void send_slot(longint base, int slot);
    for (int s = 0; s < SECTORS; s++) begin
      logic [63:0] words[$];
      gdr_tracks::kept_event(EVENT_WORDS, KEPT_TRACKS, words);
      void'(send_event(s, base + longint'(slot) * SLOT_CYCLES, words, 1));
    end
  endfunction

  task automatic wait_until(longint edge_index);
    while (cycle < edge_index) @(negedge clk);
  endtask

  // Rise of the overflow counts since the last read
  longint overflow_read [SECTORS];

  task automatic overflow_rise(output longint rise);
    rise = 0;
    for (int s = 0; s < SECTORS; s++) begin
      logic [31:0] count;
      longint accept_edge;
      axi_read(ADDR_OVERFLOW + 8'(4 * s), count, accept_edge);
      rise += longint'(count) - overflow_read[s];
      overflow_read[s] = longint'(count);
    end
  endtask

  // Event period without stalls
  // Each sector keeps at most two events outstanding, as the locked bench's workload run does, so
  // that the chains set the pace.
  task automatic measure_period(output real worst);
    int done_before [SECTORS];
    int sending;
    for (int s = 0; s < SECTORS; s++) done_before[s] = completions[s].size();
    sending = SECTORS;
    for (int s = 0; s < SECTORS; s++) begin
      fork
        automatic int sector = s;
        begin
          longint next_edge;
          next_edge = cycle + 2;
          for (int index = 0; index < PERIOD_EVENTS; index++) begin
            logic [63:0] words[$];
            if (index >= 2) while (completions[sector].size() - done_before[sector] < index - 1) @(negedge clk);
            if (next_edge < cycle + 2) next_edge = cycle + 2;
            gdr_tracks::kept_event(EVENT_WORDS, KEPT_TRACKS, words);
            void'(send_event(sector, next_edge, words, 1));
            next_edge += EVENT_WORDS;
          end
          sending--;
        end
      join_none
    end
    while (sending > 0) @(negedge clk);
    drain();
    worst = 0.0;
    for (int s = 0; s < SECTORS; s++) begin
      real mean;
      int first;
      first = done_before[s];
      if (completions[s].size() - first != PERIOD_EVENTS) begin
        fail($sformatf("period: sector %0d completed %0d of %0d events", s, completions[s].size() - first, PERIOD_EVENTS));
        continue;
      end
      mean = real'(completions[s][first + PERIOD_EVENTS - 1] - completions[s][first + 1]) / real'(PERIOD_EVENTS - 2);
      $display("[%0d] period: sector %0d, %.1f cycles between completions", cycle, s, mean);
      if (mean > worst) worst = mean;
    end
  endtask

  // Slowest sector's completion period within a window
  function automatic real completion_period(longint first, longint last);
    real worst = 0.0;
    for (int s = 0; s < SECTORS; s++) begin
      longint times[$];
      for (int index = 0; index < completions[s].size(); index++)
        if (completions[s][index] > first && completions[s][index] <= last) times.push_back(completions[s][index]);
      if (times.size() >= 2) begin
        real mean;
        mean = real'(times[times.size() - 1] - times[0]) / real'(times.size() - 1);
        if (mean > worst) worst = mean;
      end
    end
    return worst;
  endfunction

  longint last_rise = 0;

  // One stall alone in the workload
  // The stall starts at the given phase of slot WARM_SLOTS. Slots go on until CALM_SLOTS whole slots
  // after the stall keep to the steady fill, then the output drains and the overflow counts are read.
  task automatic trial(int phase, int length, output bit lost, output longint recovery, output int peak,
                       output real backlog);
    longint base;
    longint rise;
    int lost_before;
    longint words_before;
    int calm;
    int slot;
    lost_before = lost_events;
    words_before = lost_words;
    base = cycle + 60;
    slot_peak.delete();
    slot_base = base;
    steady_fill = 1 << 30;
    stall_peak = 0;
    last_excess = -1;
    stall_from = base + WARM_SLOTS * SLOT_CYCLES + phase;
    stall_to = stall_from + length;
    stall_starts.push_back(stall_from);
    stall_phases.push_back(phase);
    for (int s = 0; s < SECTORS; s++) completions[s].delete();
    calm = 0;
    slot = 0;
    while (calm < CALM_SLOTS) begin
      wait_until(base + longint'(slot) * SLOT_CYCLES - 50);
      send_slot(base, slot);
      if (slot >= 2 && base + longint'(slot - 2) * SLOT_CYCLES >= stall_to) begin
        if (slot_peak[slot - 2] <= steady_fill) calm++;
        else calm = 0;
      end
      slot++;
      if (slot > TRIAL_SLOT_LIMIT) begin
        fail($sformatf("phase %0d, stall of %0d cycles: fill still above %0d entries after %0d slots", phase, length,
                       steady_fill, TRIAL_SLOT_LIMIT));
        break;
      end
    end
    drain();
    overflow_rise(rise);
    last_rise = rise;
    lost = lost_events > lost_before || rise > 0;
    if (rise != lost_words - words_before)
      fail($sformatf("phase %0d, stall of %0d cycles: OVERFLOW_COUNT rose by %0d, but the lost events held %0d words",
                     phase, length, rise, lost_words - words_before));
    recovery = recovery_cycles();
    peak = stall_peak;
    backlog = completion_period(stall_to, stall_to + recovery);
    $display("[%0d] phase %0d, stall of %0d cycles: events lost %0d, overflow +%0d, peak fill %0d (steady %0d), recovered in %0d cycles",
             cycle, phase, length, lost_events - lost_before, rise, peak, steady_fill, recovery);
    stall_from = -1;
    stall_to = -1;
    slot_base = -1;
  endtask

  // Longest stall at one phase that loses nothing, by bisection between a stall that loses nothing and
  // one that loses. The bounds given are widened until they are such a pair, and a stall of 0 cycles
  // is taken to lose nothing.
  task automatic longest_stall(int phase, int good, int bad, output int longest);
    bit lost;
    longint recovery;
    int peak;
    real backlog;
    int step;
    bit bad_seen;
    bad_seen = 0;
    step = bad - good;
    while (good > 0) begin
      trial(phase, good, lost, recovery, peak, backlog);
      if (!lost) break;
      bad = good;
      bad_seen = 1;
      good = good > step ? good - step : 0;
      step = 2 * step;
    end
    step = bad - good;
    while (!bad_seen) begin
      trial(phase, bad, lost, recovery, peak, backlog);
      if (lost) begin
        bad_seen = 1;
      end else begin
        good = bad;
        bad = bad + step;
        step = 2 * step;
        if (bad > LONGEST_TRIED) begin
          fail($sformatf("phase %0d: a stall of %0d cycles lost nothing", phase, good));
          break;
        end
      end
    end
    while (bad_seen && bad - good > 1) begin
      int middle;
      middle = (good + bad) / 2;
      trial(phase, middle, lost, recovery, peak, backlog);
      if (lost) bad = middle;
      else good = middle;
    end
    longest = good;
    $display("[%0d] phase %0d: the longest stall that loses nothing is %0d cycles", cycle, phase, longest);
  endtask

  // Single-stall figures
  // Phases every COARSE_STEP cycles of the slot, then every FINE_STEP cycles within COARSE_STEP of the
  // worst of them, then every cycle next to a phase within a cycle of the worst result. Each later
  // phase is searched near the worst result so far.
  localparam int COARSE_STEP = 15;
  localparam int FINE_STEP = 3;
  localparam int NEAR = 32;

  int longest_at [int];

  function automatic int worst_phase();
    int worst = -1;
    foreach (longest_at[phase]) if (worst < 0 || longest_at[phase] < longest_at[worst]) worst = phase;
    return worst;
  endfunction

  task automatic search_phase(int phase, int guess);
    int result;
    if (longest_at.exists(phase)) return;
    longest_stall(phase, guess > NEAR ? guess - NEAR : 0, guess + NEAR, result);
    longest_at[phase] = result;
  endtask

  task automatic run_figures();
    int worst;
    real period;
    real backlog;
    string names;
    bit lost;
    longint recovery;
    int peak;
    int steady;
    int lost_before;
    bit longer_lost;
    longint longer_recovery;
    int longer_peak;
    real longer_backlog;
    loss_fails = 0;

    measure_period(period);
    $display("[%0d] period: %.1f cycles between completions in the slowest sector", cycle, period);

    names = "";
    for (int phase = 0; phase < SLOT_CYCLES; phase += COARSE_STEP) names = {names, $sformatf(" %0d", phase)};
    $display("[%0d] phases of the slot searched first:%s", cycle, names);
    for (int phase = 0; phase < SLOT_CYCLES; phase += COARSE_STEP) begin
      int result;
      longest_stall(phase, 0, (capacity / EVENT_WORDS) * SLOT_CYCLES + 2 * SLOT_CYCLES, result);
      longest_at[phase] = result;
    end
    begin
      int centre;
      centre = worst_phase();
      $display("[%0d] phases within %0d cycles of phase %0d, every %0d cycles", cycle, COARSE_STEP - 1, centre, FINE_STEP);
      for (int offset = FINE_STEP - COARSE_STEP; offset < COARSE_STEP; offset += FINE_STEP)
        search_phase((centre + offset + SLOT_CYCLES) % SLOT_CYCLES, longest_at[centre]);
    end
    begin
      int least;
      int near_worst[$];
      least = longest_at[worst_phase()];
      foreach (longest_at[phase]) if (longest_at[phase] <= least + 1) near_worst.push_back(phase);
      $display("[%0d] phases next to those within a cycle of %0d cycles", cycle, least);
      foreach (near_worst[index])
        for (int offset = 1 - FINE_STEP; offset < FINE_STEP; offset++)
          search_phase((near_worst[index] + offset + SLOT_CYCLES) % SLOT_CYCLES, least);
    end
    worst = worst_phase();
    names = "";
    foreach (longest_at[phase]) names = {names, $sformatf(" %0d:%0d", phase, longest_at[phase])};
    $display("[%0d] longest stall by phase:%s", cycle, names);

    // The figure loses nothing, and one cycle more loses at least one event, counted as overflow
    trial(worst, longest_at[worst], lost, recovery, peak, backlog);
    steady = steady_fill;
    if (lost) fail($sformatf("phase %0d: a stall of %0d cycles lost an event when tried again", worst, longest_at[worst]));
    else $display("[%0d] phase %0d, stall of %0d cycles: nothing lost, OVERFLOW_COUNT unchanged, recovered in %0d cycles",
                  cycle, worst, longest_at[worst], recovery);
    lost_before = lost_events;
    trial(worst, longest_at[worst] + 1, longer_lost, longer_recovery, longer_peak, longer_backlog);
    if (!longer_lost || lost_events == lost_before || last_rise == 0)
      fail($sformatf("phase %0d: a stall of %0d cycles lost no event, or OVERFLOW_COUNT did not rise", worst,
                     longest_at[worst] + 1));
    else
      $display("[%0d] phase %0d, stall of %0d cycles: events lost %0d, OVERFLOW_COUNT rose by %0d in all", cycle,
               worst, longest_at[worst] + 1, lost_events - lost_before, last_rise);

    $display("FIGURE stall_tolerance_cycles %0d", longest_at[worst]);
    $display("FIGURE stall_worst_phase %0d", worst);
    $display("FIGURE stall_recovery_cycles %0d", recovery);
    $display("FIGURE stall_steady_fill_entries %0d", steady);
    $display("FIGURE stall_peak_fill_entries %0d", peak);
    $display("FIGURE stall_event_period_cycles %.1f", period);
    $display("FIGURE stall_backlog_period_cycles %.1f", backlog);
    $display("FIGURE stall_buffer_entries %0d", capacity);
  endtask

  // Stalls again and again
  // Stall k starts at a random phase of the k-th eighth of the slot, in an order shuffled by the seed,
  // in the first slot that begins STALL_SPACING cycles or more after the start of stall k - 1.
  task automatic run_stalls();
    int stalls;
    int length;
    int eighths[$];
    int stall_slots[$];
    longint base;
    int slots;
    string names;
    longint worst_recovery;
    int worst_peak;
    if (!$value$plusargs("stalls=%d", stalls)) stalls = 8;
    if (!$value$plusargs("stall_cycles=%d", length)) length = 500;
    base = cycle + 60;
    for (int k = 0; k < stalls; k++) eighths.push_back(k % 8);
    eighths.shuffle();
    names = "";
    for (int k = 0; k < stalls; k++) begin
      int phase;
      int slot;
      phase = eighths[k] * SLOT_CYCLES / 8 + $urandom_range(0, SLOT_CYCLES / 8 - 1);
      if (k == 0) slot = WARM_SLOTS;
      else slot = int'((stall_starts[k - 1] + STALL_SPACING - base + SLOT_CYCLES - 1) / SLOT_CYCLES);
      stall_slots.push_back(slot);
      stall_phases.push_back(phase);
      stall_starts.push_back(base + longint'(slot) * SLOT_CYCLES + phase);
      names = {names, $sformatf(" %0d", phase)};
    end
    slots = stall_slots[stalls - 1] + TAIL_SLOTS;
    $display("[%0d] %0d stalls of %0d cycles at phases%s of the %0d-cycle slot, %0d slots", cycle, stalls, length, names,
             SLOT_CYCLES, slots);

    slot_base = base;
    worst_recovery = 0;
    worst_peak = 0;
    fork
      for (int slot = 0; slot < slots; slot++) begin
        wait_until(base + longint'(slot) * SLOT_CYCLES - 50);
        send_slot(base, slot);
      end
      for (int k = 0; k < stalls; k++) begin
        longint next_start;
        steady_fill = 1 << 30;
        stall_peak = 0;
        last_excess = -1;
        stall_from = stall_starts[k];
        stall_to = stall_from + length;
        next_start = k + 1 < stalls ? stall_starts[k + 1] : base + longint'(slots) * SLOT_CYCLES;
        wait_until(next_start - 2);
        $display("[%0d] stall %0d at edge %0d, phase %0d: peak fill %0d entries, steady %0d, recovered in %0d cycles",
                 cycle, k, stall_from, stall_phases[k], stall_peak, steady_fill, recovery_cycles());
        if (recovery_cycles() >= next_start - 2 - stall_to)
          $display("[%0d] stall %0d: fill still above %0d entries at the next stall", cycle, k, steady_fill);
        if (recovery_cycles() > worst_recovery) worst_recovery = recovery_cycles();
        if (stall_peak > worst_peak) worst_peak = stall_peak;
      end
    join
    stall_from = -1;
    stall_to = -1;
    slot_base = -1;
    drain();
    check_counters("after the stalls");
    check_capacity("after the stalls");
    $display("[%0d] %0d events lost, %0d kept tracks checked", cycle, lost_events, kept_words);
    $display("FIGURE stall_peak_fill_entries %0d", worst_peak);
    $display("FIGURE stall_worst_recovery_cycles %0d", worst_recovery);
  endtask

  // Main sequence
  initial begin
    string mode;
    int seed;
    if (!$value$plusargs("mode=%s", mode)) mode = "stalls";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (mode == "figures" && !$test$plusargs("watchdog=")) watchdog_cycles = 4000000;
    void'($urandom(seed));
    $display("gdr_stall_tb: %s, seed %0d, period %.3f ns, chain depth %0d", mode, seed, period_ns, D);
    power_up();
    capacity = free_entries(0);
    if (capacity < EVENT_WORDS || (capacity & (capacity - 1)) != 0)
      fail($sformatf("fill probe: %0d free entries at rest, not a whole buffer", capacity));
    check_capacity("at rest");
    $display("[%0d] event buffers of %0d entries", cycle, capacity);
    for (int s = 0; s < SECTORS; s++) overflow_read[s] = 0;
    case (mode)
      "stalls": run_stalls();
      "figures": run_figures();
      default: fail($sformatf("unknown mode %s", mode));
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
