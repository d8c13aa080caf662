`timescale 1ns/1ps
// Output clear top-level testbench

module gdr_reset_outputs_tb;

  import gdr_pkg::*;

  localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_DEPTH = 8'h08;
  localparam logic [7:0] ADDR_CLEAR = 8'h0C;
  localparam logic [7:0] ADDR_EVENTS = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h20;
  localparam logic [7:0] ADDR_UNLISTED = 8'h30;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int AXI_TIMEOUT = 40;
  localparam int HOLD_EDGES = 4;

  localparam int CORE_RESETS = 24;
  localparam int RESET_GAP_MIN = 150;
  localparam int RESET_GAP_MAX = 450;
  localparam int HELD_WAIT_CYCLES = 200;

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
    logic                          first;
    logic                          last;
  } kept_t;

  // Clock and cycle count
  real period_ns = 10.0;
  real high_ns = 5.0;
  real low_ns = 5.0;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  realtime edge_time = 0.0;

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
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic [63:0] fit_data [SECTORS];
  logic fit_valid [SECTORS];
  logic fit_eoe [SECTORS];

  wire [63:0] out_data;
  wire [1:0] out_sector;
  wire [7:0] out_event;
  wire out_last;
  wire out_valid;
  logic out_ready = 1'b0;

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
  // The kept-track outputs and out_ready are taken just before each rising edge, in the same time
  // step, so that no flop of the netlists has moved yet.
  track_t before_edge;
  logic ready_before_edge;
  logic rst_n_before_edge;

  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    period_ps = longint'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      before_edge = outputs;
      ready_before_edge = out_ready;
      rst_n_before_edge = rst_n;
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

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI4-Lite master
  // Each task starts at a register tick and sets its valid for the next register edge.
  task automatic axi_write_response(logic [7:0] addr, logic [31:0] data, output logic [1:0] response,
                                    output longint accept_edge);
    int waited = 0;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    response = 'x;
    accept_edge = -1;
    do begin
      @(reg_tick);
      waited++;
    end while (!(sampled_awready === 1'b1 && sampled_wready === 1'b1) && waited < AXI_TIMEOUT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("write of %h: no AW and W handshake", addr));
      return;
    end
    accept_edge = reg_edge;

    // The commit edge raises bvalid, and the tick of the next register edge sees it
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
    end while (sampled_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (sampled_bvalid !== 1'b1) begin
      fail($sformatf("write of %h: no write response", addr));
      accept_edge = -1;
    end else begin
      response = sampled_bresp;
      if (reg_edge - 2 != accept_edge + 2)
        fail($sformatf("write of %h accepted at edge %0d committed at edge %0d, expected %0d", addr, accept_edge,
                       reg_edge - 2, accept_edge + 2));
    end
  endtask

  task automatic axi_write(logic [7:0] addr, logic [31:0] data, output longint accept_edge);
    logic [1:0] response;
    axi_write_response(addr, data, response, accept_edge);
    if (accept_edge >= 0 && response !== OKAY) fail($sformatf("write of %h: response %0d", addr, response));
  endtask

  task automatic axi_read_response(logic [7:0] addr, output logic [31:0] data, output logic [1:0] response,
                                   output longint accept_edge);
    int waited = 0;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    data = 'x;
    response = 'x;
    accept_edge = -1;
    do begin
      @(reg_tick);
      waited++;
    end while (sampled_arready !== 1'b1 && waited < AXI_TIMEOUT);
    s_axi_arvalid = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of %h: no AR handshake", addr));
      return;
    end
    accept_edge = reg_edge;
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
    end while (sampled_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    if (sampled_rvalid !== 1'b1) begin
      fail($sformatf("read of %h: no read response", addr));
      accept_edge = -1;
    end else begin
      data = sampled_rdata;
      response = sampled_rresp;
    end
  endtask

  task automatic axi_read(logic [7:0] addr, output logic [31:0] data, output longint accept_edge);
    logic [1:0] response;
    axi_read_response(addr, data, response, accept_edge);
    if (accept_edge >= 0 && response !== OKAY) begin
      fail($sformatf("read of %h: response %0d", addr, response));
      data = 'x;
    end
  endtask

  // Read one register and compare it with its expected value
  task automatic expect_register(logic [7:0] addr, logic [31:0] expected, string where);
    logic [31:0] data;
    longint accept_edge;
    axi_read(addr, data, accept_edge);
    if (accept_edge >= 0 && data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", where, addr, data, expected));
  endtask

  // Address decode
  int addresses_read = 0;

  function automatic bit is_listed(logic [7:0] addr);
    return addr[1:0] == 2'd0 && (addr <= ADDR_CLEAR || (addr >= ADDR_EVENTS && addr < ADDR_UNLISTED));
  endfunction

  task automatic read_decode();
    logic [31:0] data;
    logic [1:0] response;
    longint accept_edge;
    int listed = 0;
    for (int index = 0; index < 256; index++) begin
      logic [7:0] addr;
      addr = 8'(index);
      axi_read_response(addr, data, response, accept_edge);
      if (accept_edge < 0) continue;
      addresses_read++;
      if (is_listed(addr)) begin
        listed++;
        if (response !== OKAY) fail($sformatf("read of listed offset %h answers response %0d", addr, response));
        else if (addr == ADDR_THRESHOLD && data !== 32'(THRESHOLD_RESET))
          fail($sformatf("THRESHOLD reads %h after a register reset, expected %0d", data, THRESHOLD_RESET));
        else if (addr == ADDR_ENABLE && data !== 32'hF)
          fail($sformatf("SECTOR_ENABLE reads %h after a register reset, expected f", data));
        else if (addr == ADDR_DEPTH && data !== 32'(CHAIN_DEPTH))
          fail($sformatf("CHAIN_DEPTH reads %h, expected %0d", data, CHAIN_DEPTH));
        else if (addr != ADDR_CLEAR && $isunknown(data))
          fail($sformatf("read of listed offset %h answers data %h", addr, data));
      end else if (response !== SLVERR || data !== 32'd0) begin
        fail($sformatf("read of unlisted offset %h answers response %0d with data %h, expected SLVERR with 0", addr,
                       response, data));
      end
    end
    $display("[reset_outputs] decode: %0d addresses read, %0d listed answered OKAY, %0d unlisted SLVERR",
             addresses_read, listed, addresses_read - listed);
  endtask

  // Writes that must answer SLVERR and change nothing
  task automatic write_errors();
    logic [7:0] targets [$];
    logic [1:0] response;
    longint accept_edge;
    targets = '{ADDR_DEPTH, ADDR_EVENTS, ADDR_OVERFLOW + 8'd4, ADDR_UNLISTED, ADDR_THRESHOLD + 8'd1,
                ADDR_ENABLE + 8'd2, 8'hFC};
    foreach (targets[index]) begin
      @(reg_tick);
      axi_write_response(targets[index], 32'h0000_0002, response, accept_edge);
      if (accept_edge >= 0 && response !== SLVERR)
        fail($sformatf("write of %h answers response %0d, expected SLVERR", targets[index], response));
    end
    expect_register(ADDR_THRESHOLD, 32'(THRESHOLD_RESET), "after writes that answered SLVERR");
    expect_register(ADDR_ENABLE, 32'hF, "after writes that answered SLVERR");
    expect_register(ADDR_DEPTH, 32'(CHAIN_DEPTH), "after writes that answered SLVERR");
    $display("[reset_outputs] decode: %0d writes to read-only and unlisted offsets answered SLVERR", targets.size());
  endtask

  // Hold bready low after a write and offer a second write, which must wait until the response is taken
  task automatic write_behind_response();
    longint accept_edge;
    @(reg_tick);
    s_axi_bready = 1'b0;
    axi_write(ADDR_ENABLE, 32'hF, accept_edge);

    // Keep both valids up, as AXI requires, until the write is accepted
    s_axi_awaddr = ADDR_THRESHOLD;
    s_axi_wdata = 32'(THRESHOLD_RESET);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    repeat (HOLD_EDGES) begin
      @(reg_tick);
      if (sampled_bvalid !== 1'b1) fail("write response withdrawn while bready is low");
      if (sampled_awready !== 1'b0 || sampled_wready !== 1'b0)
        fail($sformatf("awready %b and wready %b while a write response waits for bready", sampled_awready,
                       sampled_wready));
    end

    s_axi_bready = 1'b1;
    axi_write(ADDR_THRESHOLD, 32'(THRESHOLD_RESET), accept_edge);
    $display("[reset_outputs] axi: a second write waited %0d register edges behind a write response", HOLD_EDGES);
  endtask

  // Hold rready low after a read and offer a read of another register, which must wait until the
  // first read's data are taken
  task automatic read_behind_response();
    logic [31:0] data;
    longint accept_edge;
    @(reg_tick);
    s_axi_rready = 1'b0;
    axi_read(ADDR_THRESHOLD, data, accept_edge);
    if (data !== 32'(THRESHOLD_RESET)) fail($sformatf("THRESHOLD reads %h, expected %0d", data, THRESHOLD_RESET));

    s_axi_araddr = ADDR_DEPTH;
    s_axi_arvalid = 1'b1;
    repeat (HOLD_EDGES) begin
      @(reg_tick);
      if (sampled_rvalid !== 1'b1) fail("read response withdrawn while rready is low");
      else if (sampled_rdata !== data || sampled_rresp !== OKAY)
        fail($sformatf("read response changed to data %h response %0d while rready is low", sampled_rdata,
                       sampled_rresp));
      if (sampled_arready !== 1'b0) fail("arready while a read response waits for rready");
    end

    s_axi_rready = 1'b1;
    axi_read(ADDR_DEPTH, data, accept_edge);
    if (accept_edge >= 0 && data !== 32'(CHAIN_DEPTH))
      fail($sformatf("CHAIN_DEPTH reads %h after a held read, expected %0d", data, CHAIN_DEPTH));
    $display("[reset_outputs] axi: a second read waited %0d register edges behind a read response", HOLD_EDGES);
  endtask

  // Model of the kept tracks
  // Tracks of one event differ on every layer unless one is a copy of another, so the chain keeps
  // one track for each distinct track, in order of first arrival, the first of the lowest bin.
  kept_t expected [SECTORS][$];
  bit inside_event [SECTORS];
  int words_out = 0;
  int events_out = 0;
  int events_lost = 0;

  function automatic void clear_model();
    for (int s = 0; s < SECTORS; s++) begin
      expected[s].delete();
      inside_event[s] = 0;
    end
  endfunction

  function automatic void take_word(track_t word);
    int s;
    kept_t head;
    s = word.sector;
    words_out++;

    // A sector's event that never appears was dropped whole at admission
    if (!inside_event[s]) begin
      int found = -1;
      for (int index = 0; index < expected[s].size(); index++) begin
        if (expected[s][index].first && expected[s][index].data === word.data) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("sector %0d sends a word that starts no event it was sent: %s", s, describe(word)));
        return;
      end
      for (int index = 0; index < found; index++) begin
        if (expected[s][0].first) events_lost++;
        void'(expected[s].pop_front());
      end
    end

    if (expected[s].size() == 0) begin
      fail($sformatf("sector %0d sends a word past the end of its events: %s", s, describe(word)));
      inside_event[s] = 0;
      return;
    end
    head = expected[s].pop_front();
    if (word.data !== head.data || word.event_number !== head.event_number || word.last !== head.last) begin
      fail($sformatf("sector %0d: out_event %h out_last %b out_data %h, expected %h %b %h", s, word.event_number,
                     word.last, word.data, head.event_number, head.last, head.data));
    end
    inside_event[s] = !head.last;
    if (head.last) events_out++;
  endfunction

  // Fitter driver
  // Each sector sends the beats of its current event, one a cycle, from the falling edge.
  typedef struct packed {
    logic                  valid;
    logic                  eoe;
    logic [WORD_WIDTH-1:0] data;
  } beat_t;

  beat_t beats [SECTORS][$];
  kept_t planned [SECTORS][$];
  int event_number [SECTORS];
  bit traffic_on = 0;
  bit planning_on = 1;
  bit lone_eoe_due [SECTORS];
  int serial = 0;
  int words_in = 0;
  int duplicates_in = 0;

  function automatic logic [WORD_WIDTH-1:0] make_word(logic [STUB_WIDTH-1:0] stubs [LAYERS], int bin);
    logic [WORD_WIDTH-1:0] word;
    word = '0;
    for (int layer = 0; layer < LAYERS; layer++) word[layer * STUB_WIDTH +: STUB_WIDTH] = stubs[layer];
    word[CHI2_LSB +: CHI2_WIDTH] = CHI2_WIDTH'(bin);
    word[WORD_WIDTH-1 -: 16] = 16'(serial);
    word[CHI2_LSB + CHI2_WIDTH +: 14] = 14'($urandom);
    serial++;
    return word;
  endfunction

  // Plan one event of a few distinct tracks and some copies of them
  function automatic void plan_event(int s);
    logic [STUB_WIDTH-1:0] bases [LAYERS];
    logic [STUB_WIDTH-1:0] stubs [LAYERS];
    logic [WORD_WIDTH-1:0] words [$];
    int pattern [$];
    int best_bin [$];
    logic [WORD_WIDTH-1:0] best_word [$];
    int distinct;
    int copies;
    int gap;

    // An empty event now and then
    if ($urandom_range(0, 11) == 0) begin
      beat_t beat;
      beat.valid = 0;
      beat.eoe = 1;
      beat.data = {$urandom, $urandom};
      beats[s].push_back(beat);
      return;
    end

    distinct = $urandom_range(1, 5);
    copies = $urandom_range(0, 3);
    for (int layer = 0; layer < LAYERS; layer++) bases[layer] = STUB_WIDTH'($urandom_range(0, 30));
    for (int k = 0; k < distinct + copies; k++) begin
      int p;
      p = k < distinct ? k : $urandom_range(0, distinct - 1);
      if (k >= distinct) begin
        int target;
        target = $urandom_range(0, pattern.size());
        pattern.insert(target, p);
      end else begin
        pattern.push_back(p);
      end
    end

    // Copies may arrive before the first of their track; the first arrival takes the stage
    begin
      int order [$];
      int seen [int];
      foreach (pattern[index]) if (!seen.exists(pattern[index])) begin
        seen[pattern[index]] = order.size();
        order.push_back(pattern[index]);
        best_bin.push_back(99);
        best_word.push_back('0);
      end
      foreach (pattern[index]) begin
        int bin;
        int slot;
        logic [WORD_WIDTH-1:0] word;
        for (int layer = 0; layer < LAYERS; layer++)
          stubs[layer] = STUB_WIDTH'((int'(bases[layer]) + pattern[index]) % 31 + 1);
        bin = $urandom_range(0, 15);
        word = make_word(stubs, bin);
        words.push_back(word);
        slot = seen[pattern[index]];
        if (bin < best_bin[slot]) begin
          best_bin[slot] = bin;
          best_word[slot] = word;
        end
      end
    end
    duplicates_in += copies;

    foreach (words[index]) begin
      beat_t beat;
      gap = $urandom_range(0, 5) == 0 ? $urandom_range(1, 3) : 0;
      repeat (gap) beats[s].push_back('{valid: 1'b0, eoe: 1'b0, data: {$urandom, $urandom}});
      beat.valid = 1;
      beat.eoe = index == words.size() - 1 && $urandom_range(0, 1) == 0;
      beat.data = words[index];
      beats[s].push_back(beat);
    end
    if (!beats[s][$].eoe) begin
      repeat ($urandom_range(0, 2)) beats[s].push_back('{valid: 1'b0, eoe: 1'b0, data: {$urandom, $urandom}});
      beats[s].push_back('{valid: 1'b0, eoe: 1'b1, data: {$urandom, $urandom}});
    end

    planned[s].delete();
    foreach (best_word[index])
      planned[s].push_back('{data: best_word[index], event_number: '0, first: index == 0,
                             last: index == best_word.size() - 1});
  endfunction

  // The event enters the model when its end-of-event leaves for the port
  function automatic void close_event(int s);
    for (int index = 0; index < planned[s].size(); index++) begin
      kept_t word;
      word = planned[s][index];
      word.event_number = EVENT_NUMBER_WIDTH'(event_number[s]);
      expected[s].push_back(word);
    end
    planned[s].delete();
    event_number[s]++;
  endfunction

  // Stop every fitter where it stands; the core reset drops what they sent
  function automatic void stop_traffic();
    traffic_on = 0;
    for (int s = 0; s < SECTORS; s++) begin
      beats[s].delete();
      planned[s].delete();
    end
  endfunction

  function automatic void start_traffic();
    for (int s = 0; s < SECTORS; s++) begin
      event_number[s] = 0;
      lone_eoe_due[s] = 1;
    end
    traffic_on = 1;
  endfunction

  initial begin
    for (int s = 0; s < SECTORS; s++) begin
      fit_data[s] = '0;
      fit_valid[s] = 1'b0;
      fit_eoe[s] = 1'b0;
      event_number[s] = 0;
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < SECTORS; s++) begin
      beat_t beat;
      beat = '{valid: 1'b0, eoe: 1'b0, data: {$urandom, $urandom}};
      if (traffic_on && lone_eoe_due[s]) begin
        beat.eoe = 1'b1;
        lone_eoe_due[s] = 0;
      end else if (traffic_on) begin
        if (planning_on && beats[s].size() == 0 && $urandom_range(0, 29) == 0) plan_event(s);
        if (beats[s].size() != 0) begin
          beat = beats[s].pop_front();
          if (beat.valid) words_in++;
          if (beat.eoe) close_event(s);
        end
      end
      fit_valid[s] = beat.valid;
      fit_eoe[s] = beat.eoe;
      fit_data[s] = beat.data;
    end
  end

  // Receiver
  // out_ready changes at the falling edge, in short random stretches and long low ones.
  int ready_left = 0;
  int ready_forced = 0;

  always @(negedge clk) begin
    if (ready_forced > 0) begin
      out_ready = 1'b0;
      ready_forced--;
    end else begin
      if (ready_left == 0) begin
        case ($urandom_range(0, 3))
          0: begin
            out_ready = 1'b0;
            ready_left = $urandom_range(20, 90);
          end
          1: begin
            out_ready = 1'b1;
            ready_left = $urandom_range(10, 40);
          end
          default: begin
            out_ready = 1'($urandom_range(0, 1));
            ready_left = $urandom_range(1, 4);
          end
        endcase
      end
      ready_left--;
    end
  end

  // Catch any output change away from a rising edge
  bit checking = 0;
  track_t last_seen;

  always @(outputs) begin
    if (checking && $realtime - edge_time > high_ns / 2.0)
      fail($sformatf("outputs changed at %.3f ns, %.3f ns after the rising edge of cycle %0d:%s", $realtime,
                     $realtime - edge_time, cycle, changes(last_seen, outputs)));
    last_seen = outputs;
  end

  // Output checks at every rising edge
  // Edge 1 of a core reset is the first rising edge after rst_n falls. The outputs hold through
  // edge 2 as usual, take 0 at edge 3 and stay 0 until out_valid rises after rst_n rises.
  longint fall_edge = -1;
  bit cleared = 0;
  bit rst_n_rose = 0;
  track_t previous;
  logic previous_ready;
  int resets = 0;
  int resets_held = 0;
  int taken_at_edge_3 = 0;

  always @(posedge clk) begin
    track_t now;
    logic ready;
    longint edge_number;
    now = before_edge;
    ready = ready_before_edge;
    edge_number = fall_edge >= 0 ? cycle - fall_edge + 1 : 0;

    if (checking) begin
      if ($isunknown(now) || $isunknown(ready)) begin
        fail($sformatf("outputs or out_ready have X or Z before edge %0d of a core reset: %s, out_ready %b",
                       edge_number, describe(now), ready));
      end else if (cleared) begin
        if (now.valid && rst_n_rose) begin
          cleared = 0;
          fall_edge = -1;
        end else if (now != '0) begin
          fail($sformatf("outputs not 0 before edge %0d of a core reset (rst_n %s): %s", edge_number,
                         rst_n_rose ? "high again" : "low", describe(now)));
        end
      end else if (previous.valid && !previous_ready && now != previous) begin
        if (edge_number == 3)
          fail($sformatf("outputs did not hold at edge 2 of a core reset with out_valid high and out_ready low:%s",
                         changes(previous, now)));
        else
          fail($sformatf("outputs changed while out_valid was high and out_ready low at the edge before:%s",
                         changes(previous, now)));
      end

      if (!cleared && now.valid === 1'b1 && ready === 1'b1) begin
        take_word(now);
        if (edge_number == 3) taken_at_edge_3++;
      end
    end

    if (edge_number == 2 && now.valid === 1'b1 && ready === 1'b0) resets_held++;
    if (edge_number == 3) begin
      cleared = 1;
      clear_model();
    end
    if (rst_n_before_edge === 1'b1 && edge_number >= 1) rst_n_rose = 1;

    previous = now;
    previous_ready = ready;
  end

  // Core reset a quarter of the low phase after a falling edge, away from the rising edge that samples
  // it. The receiver and the fitters have driven their values for edge 1 by then, so a held word is
  // kept by pulling out_ready low for edges 1 and 2 here.
  task automatic core_reset(bit held);
    int low_cycles;
    low_cycles = $urandom_range(4, 10);
    #(low_ns / 4.0);
    if (held) begin
      out_ready = 1'b0;
      ready_forced = 1;
    end
    stop_traffic();
    rst_n = 1'b0;
    rst_n_rose = 0;
    fall_edge = cycle + 1;
    resets++;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    wait_cycles(5);
    start_traffic();
  endtask

  // Traffic with core resets at random moments, two thirds of them with a word held on the outputs
  task automatic run_resets(int count);
    for (int index = 0; index < count; index++) begin
      int waited;
      bit want_held;
      wait_cycles($urandom_range(RESET_GAP_MIN, RESET_GAP_MAX));
      waited = 0;
      while (cleared || fall_edge >= 0) begin
        @(negedge clk);
        if (++waited > 2000) begin
          fail("out_valid did not rise again after a core reset");
          return;
        end
      end

      want_held = $urandom_range(0, 2) != 0;
      waited = 0;
      if (want_held) begin
        while (out_valid !== 1'b1 && waited < HELD_WAIT_CYCLES) begin
          @(negedge clk);
          waited++;
        end
      end
      core_reset(want_held && out_valid === 1'b1);
      if ((index + 1) % 6 == 0)
        $display("[reset_outputs] cycle %0d: %0d resets, %0d with a held word, %0d words out", cycle, resets,
                 resets_held, words_out);
    end
  endtask

  // Let the fitters stop and the outputs drain, then no sector may be inside an event
  task automatic drain();
    planning_on = 0;
    wait_cycles(40);
    ready_forced = 0;
    ready_left = 2000;
    out_ready = 1'b1;
    wait_cycles(400);
    if (out_valid !== 1'b0) fail("out_valid still high after the outputs drained");
    for (int s = 0; s < SECTORS; s++)
      if (inside_event[s]) fail($sformatf("sector %0d left an event without out_last", s));
  endtask

  initial begin
    int seed;
    longint accept_edge;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gdr_reset_outputs_tb: seed %0d, period %.3f ns", seed, period_ns);

    // Out of both resets, then each fitter past its resynchronization
    wait_cycles(8);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(12);
    checking = 1;

    // Address decode and responses held by the master, with the fitters quiet
    read_decode();
    write_errors();
    write_behind_response();
    read_behind_response();

    clear_model();
    start_traffic();
    run_resets(CORE_RESETS);
    drain();

    $display("[reset_outputs] seed %0d: %0d resets, %0d with a held word, %0d words, %0d addresses read", seed,
             resets, resets_held, words_out, addresses_read);
    $display("[reset_outputs] %0d words in with %0d copies, %0d events out, %0d dropped, %0d taken at edge 3",
             words_in, duplicates_in, events_out, events_lost, taken_at_edge_3);
    if (resets_held == 0) fail("no core reset had out_valid high and out_ready low at edge 2");
    if (events_out < 5 * CORE_RESETS) fail($sformatf("only %0d events came out", events_out));
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
