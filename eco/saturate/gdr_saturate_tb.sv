`timescale 1ns/1ps
// Saturating counter testbench

module gdr_saturate_tb;

  import gdr_pkg::*;
  import gdr_tb_pkg::*;

  localparam int D = CHAIN_DEPTH;
  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;

  localparam logic [7:0] ADDR_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_CLEAR = 8'h0C;
  localparam logic [7:0] ADDR_EVENTS = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h20;

  localparam logic [1:0] OKAY = 2'd0;
  localparam int AXI_TIMEOUT = 100;

  // Words sent after the 128th of the long event, all dropped
  localparam int EXTRA_WORDS = 48;

  // Clock and cycle count
  real period_ns = 13.333;
  real high_ns = 6.666;
  real low_ns = 6.667;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 20000;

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
  logic out_ready = 1'b1;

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
    if (reg_clk_out === 1'b1) -> reg_tick;
  end

  // Core edge at which the latest COUNTER_CLEAR acts, and its sectors
  longint clear_edge = -1;
  logic [SECTORS-1:0] clear_mask = '0;

  // AXI4-Lite master on reg_clk_out, AW and W together
  task automatic axi_write(logic [7:0] addr, logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    @(reg_tick);
    s_axi_awaddr <= addr;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(reg_tick);
      if (!address_done && sampled_awready === 1'b1) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (!data_done && sampled_wready === 1'b1) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h: no AW or W handshake", addr));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        return;
      end
    end

    // Commit at the next register edge, which raises bvalid. A clear acts one core edge later.
    @(reg_tick);
    if (addr == ADDR_CLEAR) begin
      clear_edge = cycle + 1;
      clear_mask = data[SECTORS-1:0];
    end
    @(reg_tick);
    if (sampled_bvalid !== 1'b1) fail($sformatf("AXI write to %h: bvalid not raised at the commit edge", addr));
    while (sampled_bvalid !== 1'b1 && waited <= AXI_TIMEOUT) begin
      @(reg_tick);
      waited++;
    end
    s_axi_bready <= 1'b0;
    if (sampled_bresp !== OKAY) fail($sformatf("AXI write to %h: response %0d", addr, sampled_bresp));
  endtask

  task automatic axi_read(logic [7:0] addr, output logic [31:0] data);
    int waited;
    data = 'x;
    @(reg_tick);
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
    end while (sampled_arready !== 1'b1 && waited <= AXI_TIMEOUT);
    s_axi_arvalid <= 1'b0;
    do begin
      @(reg_tick);
      waited++;
    end while (sampled_rvalid !== 1'b1 && waited <= AXI_TIMEOUT);
    s_axi_rready <= 1'b0;
    if (waited > AXI_TIMEOUT) begin
      fail($sformatf("AXI read of %h: no response", addr));
      return;
    end
    if (sampled_rresp !== OKAY) fail($sformatf("AXI read of %h: response %0d", addr, sampled_rresp));
    data = sampled_rdata;
  endtask

  function automatic string counter_name(bit overflow, int s);
    if (overflow) return $sformatf("OVERFLOW_COUNT %0d", s);
    return $sformatf("EVENT_COUNT %0d", s);
  endfunction

  task automatic check_counter(bit overflow, int s, logic [31:0] expected);
    logic [31:0] data;
    axi_read((overflow ? ADDR_OVERFLOW : ADDR_EVENTS) + 8'(4 * s), data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", counter_name(overflow, s), data, expected));
  endtask

  task automatic check_all(logic [31:0] events, logic [31:0] overflows);
    for (int s = 0; s < SECTORS; s++) begin
      check_counter(0, s, events);
      check_counter(1, s, overflows);
    end
  endtask

  // Fitter drivers, one beat a cycle from each sector's queue
  typedef struct {
    bit valid;
    logic [63:0] data;
    bit eoe;
  } beat_t;

  beat_t beats [SECTORS][$];
  longint sampled_edges [SECTORS][$];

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
        sampled_edges[s].push_back(cycle + 1);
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
    beat.data = data;
    beat.eoe = eoe;
    beats[s].push_back(beat);
  endfunction

  function automatic void push_event(int s, logic [63:0] words[$]);
    foreach (words[index]) push_beat(s, 1, words[index], index == words.size() - 1);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    for (int s = 0; s < SECTORS; s++)
      while (beats[s].size() > 0) @(negedge clk);
  endtask

  // Kept tracks that leave the output, per sector
  int kept_words [SECTORS];
  int kept_lasts [SECTORS];

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      kept_words[out_sector]++;
      if (out_last === 1'b1) kept_lasts[out_sector]++;
    end
  end

  // Counter requests from the main sequence, carried out in the low phase
  logic [31:0] events_deposit [SECTORS];
  logic [31:0] overflows_deposit [SECTORS];
  bit events_deposit_due [SECTORS];
  bit overflows_deposit_due [SECTORS];
  bit three_due [SECTORS];
  bit two_armed [SECTORS];

  // Steps that crossed all ones, by counter, sector and increment, and clears at all ones
  int crossings [2][SECTORS][4];
  int full_clears [2][SECTORS];
  int busy_full_clears [2][SECTORS];

  // Judge one counter at one core edge
  function automatic void judge_step(bit overflow, int s, logic [31:0] start, logic [1:0] step, logic [31:0] result,
                                     bit cleared);
    logic [32:0] sum;
    sum = {1'b0, start} + {31'd0, step};
    if ($isunknown({start, step, result})) begin
      fail($sformatf("%s: X in %h + %h gave %h", counter_name(overflow, s), start, step, result));
    end else if (cleared) begin
      if (result !== '0)
        fail($sformatf("%s at its clear edge: %h with increment %0d gave %h, expected 0",
                       counter_name(overflow, s), start, step, result));
      if (start == ALL_ONES) begin
        full_clears[overflow][s]++;
        if (step != 0) busy_full_clears[overflow][s]++;
      end
    end else if (sum > {1'b0, ALL_ONES}) begin
      if (result !== ALL_ONES)
        fail($sformatf("%s passed all ones: %h + %0d gave %h, expected ffffffff",
                       counter_name(overflow, s), start, step, result));
      crossings[overflow][s][step]++;
    end else if (result !== sum[31:0]) begin
      fail($sformatf("%s: %h + %0d gave %h, expected %h", counter_name(overflow, s), start, step, result, sum[31:0]));
    end
  endfunction

  bit watching = 0;

  for (genvar s = 0; s < SECTORS; s++) begin : g_counter

    // Deposit into the counter registers, and into the sector's registered overflow increment. A force
    // with its release at once leaves the value in the register until the register loads again.
    always @(negedge clk) begin
      #(low_ns / 4.0);
      if (events_deposit_due[s]) begin
        force dut.u_counters.g_sector[s].events = events_deposit[s];
        release dut.u_counters.g_sector[s].events;
        events_deposit_due[s] = 0;
      end
      if (overflows_deposit_due[s]) begin
        force dut.u_counters.g_sector[s].overflows = overflows_deposit[s];
        release dut.u_counters.g_sector[s].overflows;
        overflows_deposit_due[s] = 0;
      end

      // One fitter word and one chain track at most are lost in a cycle, so an overflow increment of 3
      // can't be made at the ports. The sector's registered increment is overwritten for one cycle
      // instead, and its next clock edge loads the real value again.
      if (three_due[s]) begin
        case (s)
          0: begin
            force dut.u_sector0.u_input.overflow_add = 2'd3;
            release dut.u_sector0.u_input.overflow_add;
          end
          1: begin
            force dut.u_sector1.u_input.overflow_add = 2'd3;
            release dut.u_sector1.u_input.overflow_add;
          end
          2: begin
            force dut.u_sector2.u_input.overflow_add = 2'd3;
            release dut.u_sector2.u_input.overflow_add;
          end
          default: begin
            force dut.u_sector3.u_input.overflow_add = 2'd3;
            release dut.u_sector3.u_input.overflow_add;
          end
        endcase
        three_due[s] = 0;
      end

      // Bring the counter to one below all ones just before a real increment of 2
      if (two_armed[s] && dut.u_counters.overflow_add[s] == 2'd2) begin
        force dut.u_counters.g_sector[s].overflows = ALL_ONES - 32'd1;
        release dut.u_counters.g_sector[s].overflows;
        two_armed[s] = 0;
      end
    end

    // Judge every core edge from the values late in the low phase before it
    always @(negedge clk) begin
      logic [31:0] events_start;
      logic [31:0] overflows_start;
      logic event_step;
      logic [1:0] overflow_step;
      bit cleared;
      #(low_ns * 0.75);
      events_start = dut.u_counters.g_sector[s].events;
      overflows_start = dut.u_counters.g_sector[s].overflows;
      event_step = dut.u_counters.event_seen[s];
      overflow_step = dut.u_counters.overflow_add[s];
      @(posedge clk);
      #(high_ns / 2.0);
      cleared = cycle == clear_edge && clear_mask[s];
      if (watching) begin
        judge_step(0, s, events_start, {1'b0, event_step}, dut.u_counters.g_sector[s].events, cleared);
        judge_step(1, s, overflows_start, overflow_step, dut.u_counters.g_sector[s].overflows, cleared);
      end
    end
  end

  task automatic deposit_all(logic [31:0] events, logic [31:0] overflows);
    for (int s = 0; s < SECTORS; s++) begin
      events_deposit[s] = events;
      overflows_deposit[s] = overflows;
      events_deposit_due[s] = 1;
      overflows_deposit_due[s] = 1;
    end
    @(negedge clk);
    #(low_ns / 2.0);
  endtask

  // Event of D kept tracks, then copies of one more track that pass every stage and are lost, then
  // words after the 128th, which are dropped
  function automatic void long_event(output logic [63:0] words[$]);
    logic [63:0] tracks[$];
    gdr_tracks::distinct_tracks(D + 1, 5, tracks);
    words = {};
    for (int index = 0; index < D; index++) words.push_back(tracks[index]);
    while (words.size() < EVENT_WORDS + EXTRA_WORDS) words.push_back(tracks[D]);
  endfunction

  task automatic wait_kept(int expected);
    int waited;
    waited = 0;
    while (waited < 1000) begin
      bit done;
      done = 1;
      for (int s = 0; s < SECTORS; s++) if (kept_words[s] < expected) done = 0;
      if (done) break;
      @(negedge clk);
      waited++;
    end
    wait_cycles(10);
    for (int s = 0; s < SECTORS; s++) begin
      if (kept_words[s] != expected || kept_lasts[s] != 1)
        fail($sformatf("sector %0d: %0d kept tracks and %0d last flags, expected %0d and 1", s, kept_words[s],
                       kept_lasts[s], expected));
      kept_words[s] = 0;
      kept_lasts[s] = 0;
    end
  endtask

  // Start-up: both resets low from time 0, released together. Once the core reset has ended, one lone
  // end-of-event per sector ends the resynchronization.
  task automatic power_up();
    repeat (6) @(negedge clk);
    #(low_ns / 4.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(6);
    for (int s = 0; s < SECTORS; s++) push_beat(s, 0, '0, 1);
    wait_sent();
    wait_cycles(8);
    watching = 1;
    check_all(0, 0);
    $display("[%0d] out of reset, counters read 0", cycle);
  endtask

  // Increments of 1 across all ones: one-word events of disabled sectors add 1 to both counters
  task automatic run_one();
    axi_write(ADDR_ENABLE, 32'h0);
    deposit_all(ALL_ONES - 32'd1, ALL_ONES - 32'd1);
    for (int s = 0; s < SECTORS; s++)
      for (int index = 0; index < 4; index++) push_beat(s, 1, {$urandom, $urandom}, 1);
    wait_sent();
    wait_cycles(6);
    check_all(ALL_ONES, ALL_ONES);
    $display("[%0d] saturate: increments of 1 from ffffffff, both counters of every sector read ffffffff", cycle);
  endtask

  // Increments of 2 across all ones: a track lost in the chain and a word dropped after the 128th in
  // one cycle
  task automatic run_two();
    logic [63:0] words[$];
    axi_write(ADDR_ENABLE, 32'hF);
    for (int s = 0; s < SECTORS; s++) begin
      two_armed[s] = 1;
      long_event(words);
      push_event(s, words);
    end
    wait_sent();
    wait_kept(D);
    for (int s = 0; s < SECTORS; s++) begin
      if (two_armed[s]) fail($sformatf("sector %0d: no overflow increment of 2 from the fitter", s));
      two_armed[s] = 0;
    end
    check_all(ALL_ONES, ALL_ONES);
    $display("[%0d] saturate: increments of 2 from fffffffe, both counters of every sector read ffffffff", cycle);
  endtask

  // Increments of 3 below, across and at all ones
  task automatic run_three();
    deposit_all(ALL_ONES, ALL_ONES - 32'd5);
    for (int index = 0; index < 3; index++) begin
      for (int s = 0; s < SECTORS; s++) three_due[s] = 1;
      @(negedge clk);
      #(low_ns / 2.0);
    end
    wait_cycles(4);
    check_all(ALL_ONES, ALL_ONES);
    $display("[%0d] saturate: increments of 3 from fffffffa, every OVERFLOW_COUNT reads ffffffff", cycle);
  endtask

  // Clear at all ones, then count from 0
  task automatic run_clear();
    logic [63:0] words[$];
    axi_write(ADDR_CLEAR, 32'hF);
    wait_cycles(4);
    check_all(0, 0);
    $display("[%0d] saturate: COUNTER_CLEAR at ffffffff, counters read 0", cycle);

    for (int s = 0; s < SECTORS; s++) begin
      long_event(words);
      push_event(s, words);
      push_beat(s, 0, '0, 1);
      push_beat(s, 0, '0, 1);
    end
    wait_sent();
    wait_kept(D);
    check_all(3, EVENT_WORDS - D + EXTRA_WORDS);
    $display("[%0d] saturate: counted again to %0d events and %0d lost words and tracks", cycle, 3,
             EVENT_WORDS - D + EXTRA_WORDS);
  endtask

  // Clear and increment at one edge at all ones. One-word events of disabled sectors count every cycle
  // around the clear, so whichever edge it acts at also has an increment.
  task automatic run_clear_busy();
    int stream;
    stream = 24;
    axi_write(ADDR_ENABLE, 32'h0);
    deposit_all(ALL_ONES, ALL_ONES);
    for (int s = 0; s < SECTORS; s++) begin
      sampled_edges[s].delete();
      for (int index = 0; index < stream; index++) push_beat(s, 1, {$urandom, $urandom}, 1);
    end
    wait_cycles(4);
    axi_write(ADDR_CLEAR, 32'hF);
    wait_sent();
    wait_cycles(6);

    // A beat sampled at edge E counts at E + 2
    for (int s = 0; s < SECTORS; s++) begin
      int counted;
      bit busy;
      counted = 0;
      busy = 0;
      for (int index = 0; index < sampled_edges[s].size(); index++) begin
        if (sampled_edges[s][index] + 2 > clear_edge) counted++;
        if (sampled_edges[s][index] + 2 == clear_edge) busy = 1;
      end
      if (!busy) fail($sformatf("sector %0d: no increment at the clear edge %0d", s, clear_edge));
      check_counter(0, s, counted);
      check_counter(1, s, counted);
      if (s == 0)
        $display("[%0d] saturate: COUNTER_CLEAR with an increment at edge %0d at ffffffff, %0d counted after it",
                 cycle, clear_edge, counted);
    end
    axi_write(ADDR_ENABLE, 32'hF);
  endtask

  // Every counter must have crossed all ones with each increment it can take, and cleared there
  function automatic void check_coverage();
    for (int s = 0; s < SECTORS; s++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit overflow;
        overflow = kind[0];
        for (int step = 1; step <= (overflow ? 3 : 1); step++)
          if (crossings[overflow][s][step] == 0)
            fail($sformatf("%s never took an increment of %0d at the top", counter_name(overflow, s), step));
        if (busy_full_clears[overflow][s] == 0 || full_clears[overflow][s] < 2)
          fail($sformatf("%s: %0d clears at ffffffff, %0d of them with an increment", counter_name(overflow, s),
                         full_clears[overflow][s], busy_full_clears[overflow][s]));
      end
      $display("sector %0d: EVENT_COUNT crossed all ones %0d times, OVERFLOW_COUNT %0d, %0d and %0d times with 1, 2 and 3",
               s, crossings[0][s][1], crossings[1][s][1], crossings[1][s][2], crossings[1][s][3]);
    end
  endfunction

  // Main sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gdr_saturate_tb: seed %0d, period %.3f ns, chain depth %0d", seed, period_ns, D);
    power_up();
    run_one();
    run_two();
    run_three();
    run_clear();
    run_clear_busy();
    check_coverage();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
