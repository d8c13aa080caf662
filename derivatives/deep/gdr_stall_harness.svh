// Harness of the deep-buffer benches

  localparam int D = CHAIN_DEPTH;

  localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_EVENTS = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h20;

  localparam logic [1:0] OKAY = 2'd0;
  localparam int AXI_TIMEOUT = 200;

  // Clock and cycle count
  real period_ns = 13.333;
  real high_ns = 6.666;
  real low_ns = 6.667;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;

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
    .s_axi_wstrb(4'hF),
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

  // Register edges
  // Outputs are taken at every core edge, before the edge acts. A quarter of the high phase later,
  // reg_clk_out tells whether the edge was a register edge.
  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;
  longint reg_edge = -1;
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

  // First register edge after core edge c, while the register clock runs
  function automatic longint register_edge_after(longint c);
    return ((c + 1 - reg_edge) % 2 == 0) ? c + 1 : c + 2;
  endfunction

  // Event buffer fill
  // The count of free entries is read by hierarchical name here and nowhere else. A name that the RTL
  // lacks stops the build.
  function automatic int free_entries(int s);
    logic [15:0] free;
    case (s)
      0: free = dut.u_sector0.u_buffer.free_count;
      1: free = dut.u_sector1.u_buffer.free_count;
      2: free = dut.u_sector2.u_buffer.free_count;
      default: free = dut.u_sector3.u_buffer.free_count;
    endcase
    if ($isunknown(free)) return -1;
    return int'(free);
  endfunction

  // Fitter driver
  typedef struct {
    bit valid;
    bit eoe;
    logic [63:0] data;
  } beat_t;

  beat_t beats [SECTORS][longint];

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
      if (beats[s].exists(cycle + 1)) begin
        beat = beats[s][cycle + 1];
        beats[s].delete(cycle + 1);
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

  function automatic void plan_beat(int s, longint port_edge, bit valid, logic [63:0] data, bit eoe);
    beat_t beat;
    if (port_edge <= cycle + 1) fail($sformatf("bench: beat of sector %0d planned for edge %0d, too late", s, port_edge));
    if (beats[s].exists(port_edge)) fail($sformatf("bench: sector %0d has two beats at edge %0d", s, port_edge));
    beat.valid = valid;
    beat.eoe = eoe;
    beat.data = valid ? data : {$urandom, $urandom};
    beats[s][port_edge] = beat;
  endfunction

  task automatic wait_sent();
    for (int s = 0; s < SECTORS; s++)
      while (beats[s].size() > 0) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Scoreboard
  // Each sector's admitted events in arrival order, checked at the reset threshold. The benches send
  // events whose kept tracks are the same at every threshold, so a THRESHOLD write changes nothing.
  gdr_event expected [SECTORS][$];
  int next_number [SECTORS];
  bit resync [SECTORS];
  longint events_due [SECTORS];
  longint overflow_due [SECTORS];
  longint completions [SECTORS][$];
  longint kept_words = 0;
  int lost_events = 0;
  longint lost_words = 0;
  string first_loss = "";
  longint first_loss_edge = -1;
  bit loss_fails = 1;

  initial begin
    for (int s = 0; s < SECTORS; s++) begin
      next_number[s] = 0;
      resync[s] = 1;
      events_due[s] = 0;
      overflow_due[s] = 0;
    end
  end

  // Plan an event with its end-of-event on the last word
  function automatic gdr_event send_event(int s, longint first_edge, logic [63:0] words[$], bit admitted);
    gdr_event ev;
    foreach (words[index]) plan_beat(s, first_edge + index, 1, words[index], index == words.size() - 1);
    if (resync[s]) begin
      resync[s] = 0;
      overflow_due[s] += words.size();
      return null;
    end
    ev = new(s, next_number[s], first_edge);
    foreach (words[index]) ev.words.push_back(words[index]);
    ev.add_threshold(int'(THRESHOLD_RESET));
    ev.close(D);
    if (ev.lost[1] != 0) fail($sformatf("bench: sector %0d event %0d loses %0d tracks in the chain", s, ev.number, ev.lost[1]));
    if (ev.kept2.size() != ev.kept3.size() || ev.kept4.size() != ev.kept3.size())
      fail($sformatf("bench: sector %0d event %0d keeps a different number of tracks at another threshold", s, ev.number));
    if (admitted) expected[s].push_back(ev);
    else overflow_due[s] += words.size();
    events_due[s]++;
    next_number[s] = (next_number[s] + 1) % 256;
    return ev;
  endfunction

  // Plan a lone end-of-event
  function automatic void send_lone_eoe(int s, longint port_edge);
    plan_beat(s, port_edge, 0, '0, 1);
    if (resync[s]) begin
      resync[s] = 0;
    end else begin
      events_due[s]++;
      next_number[s] = (next_number[s] + 1) % 256;
    end
  endfunction

  function automatic void lose(gdr_event ev, string reason);
    string message;
    message = $sformatf("sector %0d event %0d lost, %0d kept tracks from its first word at edge %0d: %s", ev.sector,
                        ev.number, ev.kept3.size(), ev.first_edge, reason);
    lost_events++;
    lost_words += ev.words.size();
    if (first_loss == "") begin
      first_loss = message;
      first_loss_edge = ev.first_edge;
    end
    if (loss_fails) fail(message);
  endfunction

  // Check one transferred word
  // An admitted event that left nothing before a later event of its sector is lost.
  function automatic void take_output(logic [63:0] data, logic [1:0] sector, logic [7:0] number, logic last);
    int s;
    gdr_event ev;
    bit final_word;
    if ($isunknown({data, sector, number, last})) begin
      fail($sformatf("output word has X or Z: data %h sector %b event %h last %b", data, sector, number, last));
      return;
    end
    s = int'(sector);
    while (expected[s].size() > 0 && expected[s][0].seen == 0 && expected[s][0].number != int'(number)
           && int'(8'(number - 8'(expected[s][0].number))) < 128)
      lose(expected[s].pop_front(), $sformatf("out_event %0d came first", number));
    if (expected[s].size() == 0) begin
      fail($sformatf("sector %0d: word %h of event %0d left with no event due", s, data, number));
      return;
    end
    ev = expected[s][0];
    if (int'(number) != ev.number) begin
      fail($sformatf("sector %0d: out_event %0d, expected %0d (kept track %0d of the event)", s, number, ev.number, ev.seen));
      return;
    end
    final_word = ev.seen == ev.kept3.size() - 1;
    if (data !== ev.kept3[ev.seen] || last !== final_word)
      fail($sformatf("sector %0d event %0d kept track %0d of %0d: seen %h last %b, expected %h last %b", s, ev.number,
                     ev.seen, ev.kept3.size(), data, last, ev.kept3[ev.seen], final_word));
    ev.seen++;
    kept_words++;
    if (ev.seen >= ev.kept3.size()) begin
      void'(expected[s].pop_front());
      completions[s].push_back(cycle + 1);
    end
  endfunction

  function automatic int events_waiting();
    int total = 0;
    for (int s = 0; s < SECTORS; s++) total += expected[s].size();
    return total;
  endfunction

  // Output handshake and monitor
  // out_ready is low while ready_low is set or the edge lies in [stall_from, stall_to). Every output
  // must hold while out_ready is low, and out_valid must be 0 while a core reset is in effect. Words
  // in the two edges in which a core reset takes effect are not judged.
  bit ready_low = 0;
  longint stall_from = -1;
  longint stall_to = -1;
  bit watching = 0;
  bit stalled = 0;
  logic [74:0] stalled_word;
  longint core_fall_edge = 1 << 40;
  longint core_rise_edge = 1 << 40;

  always @(negedge clk) begin
    bit ready;
    ready = !(ready_low || (cycle + 1 >= stall_from && cycle + 1 < stall_to));
    out_ready = ready;
    if (cycle >= core_fall_edge && cycle <= core_rise_edge + 1) begin
      if (cycle >= core_fall_edge + 2 && out_valid !== 1'b0)
        fail($sformatf("out_valid is %b while the core reset is in effect", out_valid));
      stalled = 0;
    end else if (watching) begin
      if ($isunknown(out_valid)) fail("out_valid is X or Z");
      if (stalled && (out_valid !== 1'b1 || {out_last, out_event, out_sector, out_data} !== stalled_word))
        fail($sformatf("output changed while out_ready was low: valid %b data %h sector %0d event %0d last %b",
                       out_valid, out_data, out_sector, out_event, out_last));
      if (out_valid === 1'b1 && ready) take_output(out_data, out_sector, out_event, out_last);
      stalled = out_valid === 1'b1 && !ready;
      stalled_word = {out_last, out_event, out_sector, out_data};
    end
  end

  // Wait until every admitted event has left and the output is quiet. An event that left nothing is
  // lost, one that left part of its tracks fails. While events are still due, the output must stay
  // quiet for LOST_QUIET cycles, longer than any gap between two events of a backlog, before they
  // are taken as lost.
  localparam int LOST_QUIET = 400;

  task automatic drain(int quiet_cycles = 60, int limit = 20000);
    int quiet;
    int waited;
    wait_sent();
    quiet = 0;
    waited = 0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if (out_valid === 1'b1) quiet = 0;
      else quiet++;
      if (quiet >= quiet_cycles && events_waiting() == 0) break;
      if (quiet >= LOST_QUIET) break;
    end
    for (int s = 0; s < SECTORS; s++) begin
      while (expected[s].size() > 0) begin
        gdr_event ev;
        ev = expected[s].pop_front();
        if (ev.seen == 0) lose(ev, "no kept track left the output");
        else fail($sformatf("sector %0d event %0d: %0d of %0d kept tracks left the output", s, ev.number, ev.seen,
                            ev.kept3.size()));
      end
    end
  endtask

  // AXI4-Lite master
  // Each task sets its valid after a register tick, for the next register edge.
  task automatic axi_write(logic [7:0] addr, logic [31:0] data, output longint accept_edge);
    bit address_taken;
    bit data_taken;
    int waited;
    @(reg_tick);
    s_axi_awaddr <= addr;
    s_axi_wdata <= data;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    address_taken = 0;
    data_taken = 0;
    accept_edge = -1;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(reg_tick);
      if (sampled_awready === 1'b1) begin
        address_taken = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (sampled_wready === 1'b1) begin
        data_taken = 1;
        s_axi_wvalid <= 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h: no AW and W handshake", addr));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
    end
    accept_edge = reg_edge;
    s_axi_bready <= 1'b1;
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
    end while (sampled_bvalid !== 1'b1 && waited <= AXI_TIMEOUT);
    s_axi_bready <= 1'b0;
    if (sampled_bvalid !== 1'b1) fail($sformatf("AXI write to %h: no write response", addr));
    else if (sampled_bresp !== OKAY) fail($sformatf("AXI write to %h: response %0d", addr, sampled_bresp));
  endtask

  // With at_edge set, the read starts at the register tick that the caller has just seen
  task automatic axi_read(logic [7:0] addr, output logic [31:0] data, output longint accept_edge, input bit at_edge = 0);
    int waited;
    if (!at_edge) @(reg_tick);
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    data = 'x;
    accept_edge = -1;
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
    end while (sampled_arready !== 1'b1 && waited <= AXI_TIMEOUT);
    s_axi_arvalid <= 1'b0;
    if (sampled_arready !== 1'b1) begin
      fail($sformatf("AXI read of %h: no AR handshake", addr));
      return;
    end
    accept_edge = reg_edge;
    s_axi_rready <= 1'b1;
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
    end while (sampled_rvalid !== 1'b1 && waited <= AXI_TIMEOUT);
    s_axi_rready <= 1'b0;
    if (sampled_rvalid !== 1'b1) fail($sformatf("AXI read of %h: no read response", addr));
    else if (sampled_rresp !== OKAY) fail($sformatf("AXI read of %h: response %0d", addr, sampled_rresp));
    else data = sampled_rdata;
  endtask

  // Compare every counter with the scoreboard
  task automatic check_counters(string where);
    for (int s = 0; s < SECTORS; s++) begin
      logic [31:0] events;
      logic [31:0] overflow;
      longint accept_edge;
      axi_read(ADDR_EVENTS + 8'(4 * s), events, accept_edge);
      axi_read(ADDR_OVERFLOW + 8'(4 * s), overflow, accept_edge);
      if (events !== 32'(events_due[s]))
        fail($sformatf("%s: EVENT_COUNT %0d reads %0d, expected %0d", where, s, events, events_due[s]));
      if (overflow !== 32'(overflow_due[s]))
        fail($sformatf("%s: OVERFLOW_COUNT %0d reads %0d, expected %0d", where, s, overflow, overflow_due[s]));
    end
  endtask

  // Start-up
  task automatic power_up();
    wait_cycles(6);
    #(low_ns / 4.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(8);
    for (int s = 0; s < SECTORS; s++) send_lone_eoe(s, cycle + 2);
    wait_cycles(40);
    watching = 1;
    $display("[%0d] out of reset", cycle);
  endtask
