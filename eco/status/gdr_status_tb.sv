`timescale 1ns/1ps
// Overflow status testbench

module gdr_status_tb;

  import gdr_pkg::*;

  localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_DEPTH = 8'h08;
  localparam logic [7:0] ADDR_CLEAR = 8'h0C;
  localparam logic [7:0] ADDR_EVENTS = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h20;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int AXI_TIMEOUT = 40;
  localparam int HOLD_EDGES = 4;

  // Clock and cycle count
  real period_ns = 10.0;
  real high_ns = 5.0;
  real low_ns = 5.0;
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
    .out_ready(1'b1),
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
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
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

  // Bench model of the overflow counts
  // A word planned for port edge S counts at S + 2, and a clear accepted at register edge A acts at
  // A + 3, one core edge after its commit edge, where it wins over an increment.
  longint count [SECTORS];
  int increments [SECTORS][longint];
  logic [SECTORS-1:0] clears [longint];
  logic [SECTORS-1:0] status_before [longint];
  bit model_on = 0;

  function automatic logic [SECTORS-1:0] model_status();
    logic [SECTORS-1:0] bits;
    for (int s = 0; s < SECTORS; s++) bits[s] = count[s] != 0;
    return bits;
  endfunction

  always @(posedge clk) begin
    status_before[cycle] = model_status();
    if (model_on) begin
      for (int s = 0; s < SECTORS; s++) begin
        if (clears.exists(cycle) && clears[cycle][s]) count[s] = 0;
        else if (increments[s].exists(cycle)) count[s] += increments[s][cycle];
      end
    end
  end

  // Fitter driver
  // Each sector sends the beats planned for the next edge, and idle data otherwise.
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

  // Plan a one-word event at port edge S. Every sector is disabled, so the word is an overflow.
  function automatic void plan_word(int s, longint port_edge, bit counted = 1);
    beat_t beat;
    if (port_edge <= cycle) fail($sformatf("bench: word of sector %0d planned for past edge %0d", s, port_edge));
    beat.valid = 1;
    beat.eoe = 1;
    beat.data = {$urandom, $urandom};
    beats[s][port_edge] = beat;
    if (counted) increments[s][port_edge + 2] = 1;
  endfunction

  // A lone end-of-event, which ends the resynchronization after a core reset
  function automatic void plan_lone_eoe(int s, longint port_edge);
    beat_t beat;
    beat.valid = 0;
    beat.eoe = 1;
    beat.data = '0;
    beats[s][port_edge] = beat;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI4-Lite master
  // Each task starts at a register tick and sets its valid for the next register edge.
  task automatic axi_write(logic [7:0] addr, logic [31:0] data, output longint accept_edge);
    int waited = 0;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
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
    if (sampled_bvalid !== 1'b1) fail($sformatf("write of %h: no write response", addr));
    else if (reg_edge - 2 != accept_edge + 2)
      fail($sformatf("write of %h accepted at edge %0d committed at edge %0d, expected %0d", addr, accept_edge,
                     reg_edge - 2, accept_edge + 2));
    else if (sampled_bresp !== OKAY) fail($sformatf("write of %h: response %0d", addr, sampled_bresp));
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

  // Read every listed offset, which must answer OKAY, and every other offset within three bytes or one
  // address bit of it, which must answer SLVERR with data 0
  task automatic read_decode();
    logic [7:0] listed [$];
    bit is_listed [logic [7:0]];
    bit tried [logic [7:0]];
    logic [31:0] data;
    logic [1:0] response;
    longint accept_edge;
    for (int index = 0; index < 4; index++) listed.push_back(ADDR_THRESHOLD + 8'(4 * index));
    for (int index = 0; index < 2 * SECTORS; index++) listed.push_back(ADDR_EVENTS + 8'(4 * index));
    foreach (listed[index]) is_listed[listed[index]] = 1;

    foreach (listed[index]) begin
      logic [7:0] near [$];
      for (int offset = 1; offset <= 3; offset++) near.push_back(listed[index] + 8'(offset));
      for (int b = 0; b < 8; b++) near.push_back(listed[index] ^ (8'd1 << b));
      axi_read(listed[index], data, accept_edge);
      foreach (near[k]) begin
        if (is_listed.exists(near[k]) || tried.exists(near[k])) continue;
        tried[near[k]] = 1;
        axi_read_response(near[k], data, response, accept_edge);
        if (accept_edge >= 0 && (response !== SLVERR || data !== 32'd0))
          fail($sformatf("read of unlisted offset %h answers response %0d with data %h, expected SLVERR with 0",
                         near[k], response, data));
      end
    end
    $display("[%0d] decode: %0d listed offsets answered OKAY and %0d unlisted ones SLVERR", cycle, listed.size(),
             tried.num());
  endtask

  // Hold bready low after a write and offer a second write, which must wait until the response is taken
  task automatic write_behind_response();
    longint accept_edge;
    @(reg_tick);
    s_axi_bready = 1'b0;
    axi_write(ADDR_ENABLE, 32'd0, accept_edge);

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
    $display("[%0d] axi: a second write waited %0d register edges behind a write response", cycle, HOLD_EDGES);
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
    $display("[%0d] axi: a second read waited %0d register edges behind a read response", cycle, HOLD_EDGES);
  endtask

  // Read COUNTER_CLEAR and check it against the model at the accepting edge, and against the
  // value that the case expects for one sector
  int status_reads = 0;

  task automatic check_status(int s, bit expected, string where);
    logic [31:0] data;
    longint accept_edge;
    logic [SECTORS-1:0] modelled;
    axi_read(ADDR_CLEAR, data, accept_edge);
    if (accept_edge < 0) return;
    modelled = status_before.exists(accept_edge) ? status_before[accept_edge] : 'x;
    status_reads++;
    if (data !== {28'd0, modelled})
      fail($sformatf("%s: COUNTER_CLEAR read at edge %0d is %h, expected %h", where, accept_edge, data, modelled));
    if (modelled[s] !== expected)
      fail($sformatf("bench: %s: model gives sector %0d status %b at edge %0d, the case expects %b", where, s,
                     modelled[s], accept_edge, expected));
  endtask

  // Read every count with the fitters quiet, check the status against it, and carry on from it
  task automatic check_counts(string where, output longint counts [SECTORS]);
    logic [31:0] data;
    logic [31:0] status;
    longint accept_edge;
    axi_read(ADDR_CLEAR, status, accept_edge);
    for (int s = 0; s < SECTORS; s++) begin
      axi_read(ADDR_OVERFLOW + 8'(4 * s), data, accept_edge);
      counts[s] = longint'(data);
      if ($isunknown(data) || $isunknown(status)) begin
        fail($sformatf("%s: sector %0d count %h status %h has X or Z", where, s, data, status));
      end else if (status[s] !== (data != 32'd0)) begin
        fail($sformatf("%s: COUNTER_CLEAR bit %0d is %b with OVERFLOW_COUNT %0d %0d", where, s, status[s], s, data));
      end
      count[s] = counts[s];
    end
    if (!$isunknown(status) && status[31:SECTORS] != '0) fail($sformatf("%s: COUNTER_CLEAR reads %h", where, status));
    status_reads++;
  endtask

  // Write COUNTER_CLEAR from the next register tick, which it expects to be accepted two edges later
  task automatic clear(logic [SECTORS-1:0] sectors);
    longint start;
    longint accept_edge;
    @(reg_tick);
    start = reg_edge;
    clears[start + 5] = sectors;
    axi_write(ADDR_CLEAR, 32'(sectors), accept_edge);
    if (accept_edge != start + 2) fail($sformatf("bench: clear accepted at edge %0d, expected %0d", accept_edge, start + 2));
  endtask

  // Give a sector a count, so that its status is 1
  task automatic raise(int s);
    @(reg_tick);
    plan_word(s, reg_edge + 1);
    wait_cycles(6);
  endtask

  // A read accepted one edge before, at, and one edge after an increment from 0
  task automatic read_against_increment(int s);
    int offsets[$] = '{-1, 0, 1};
    offsets.shuffle();
    foreach (offsets[index]) begin
      int offset;
      offset = offsets[index];
      clear(SECTORS'(1) << s);
      check_status(s, 0, "after a clear");

      // The read is set up at the next register tick and accepted two edges later
      @(reg_tick);
      plan_word(s, reg_edge + 2 + offset);
      @(reg_tick);
      check_status(s, offset < 0, $sformatf("read against an increment %0d edges after it", -offset));
      check_status(s, 1, "after the increment");
    end
  endtask

  // A clear against an increment one edge before, at, and one edge after its edge, with a read
  // accepted with the write, at the commit edge, and after the clear
  task automatic clear_against_increment(int s);
    int pairs[$];
    for (int index = 0; index < 9; index++) pairs.push_back(index);
    pairs.shuffle();
    foreach (pairs[index]) begin
      int offset;
      int delay;
      longint start;
      longint accept_edge;
      offset = pairs[index] / 3 - 1;
      delay = pairs[index] % 3;
      raise(s);
      check_status(s, 1, "before a clear");

      @(reg_tick);
      start = reg_edge;
      plan_word(s, start + 3 + offset);
      clears[start + 5] = SECTORS'(1) << s;
      fork
        axi_write(ADDR_CLEAR, 32'(SECTORS'(1) << s), accept_edge);
        begin
          repeat (delay) @(reg_tick);
          check_status(s, delay < 2, $sformatf("read %0d register edges after the clear's write", delay));
        end
      join
      if (accept_edge != start + 2) fail($sformatf("bench: clear accepted at edge %0d, expected %0d", accept_edge, start + 2));
      wait_cycles(4);
      @(reg_tick);
      check_status(s, offset > 0, $sformatf("after a clear with an increment %0d edges from it", offset));
    end
  endtask

  // A core reset that falls around an increment, and ends around another
  int kept_after_reset = 0;
  int lost_after_reset = 0;

  task automatic reset_against_increment(int s);
    int next;
    next = (s + 1) % SECTORS;
    for (int offset = -3; offset <= 2; offset++) begin
      longint counts [SECTORS];
      longint fall_edge;
      longint rise_edge;
      for (int k = 0; k < SECTORS; k++) raise(k);
      check_status(s, 1, "before a core reset");

      // The model stops while the counters are reset, and takes up the counts read after it
      model_on = 0;
      @(negedge clk);
      fall_edge = cycle + 4;
      plan_word(s, fall_edge + offset, 0);
      wait_cycles(3);
      rst_n = 1'b0;
      wait_cycles(6);
      rise_edge = cycle + 1;
      plan_word(next, rise_edge + offset + 3, 0);
      rst_n = 1'b1;
      wait_cycles(12);
      for (int k = 0; k < SECTORS; k++) plan_lone_eoe(k, cycle + 2);
      wait_cycles(6);
      @(reg_tick);
      check_counts($sformatf("core reset %0d edges from an increment", offset), counts);
      if (counts[s] != 0) fail($sformatf("sector %0d counts %0d after a core reset", s, counts[s]));
      for (int k = 0; k < SECTORS; k++)
        if (k != next && counts[k] != 0) fail($sformatf("sector %0d counts %0d after a core reset", k, counts[k]));
      if (counts[next] != 0) kept_after_reset++;
      else lost_after_reset++;
      for (int k = 0; k < SECTORS; k++) increments[k].delete();
      clears.delete();
      model_on = 1;
    end
  endtask

  initial begin
    int seed;
    longint accept_edge;
    longint counts [SECTORS];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gdr_status_tb: seed %0d, period %.3f ns", seed, period_ns);
    for (int s = 0; s < SECTORS; s++) count[s] = 0;

    // Out of both resets, every sector disabled, and each fitter past its resynchronization
    wait_cycles(4);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(12);
    @(reg_tick);
    axi_write(ADDR_ENABLE, 32'd0, accept_edge);
    for (int s = 0; s < SECTORS; s++) plan_lone_eoe(s, cycle + 2);
    wait_cycles(6);
    @(reg_tick);
    check_counts("after reset", counts);
    for (int s = 0; s < SECTORS; s++) if (counts[s] != 0) fail($sformatf("sector %0d counts %0d after reset", s, counts[s]));

    // Address decode and responses held by the master, with every count at 0
    read_decode();
    write_behind_response();
    read_behind_response();
    model_on = 1;

    for (int s = 0; s < SECTORS; s++) begin
      read_against_increment(s);
      $display("[%0d] sector %0d: reads against an increment", cycle, s);
      clear_against_increment(s);
      $display("[%0d] sector %0d: clears against an increment and a read", cycle, s);
      reset_against_increment(s);
      $display("[%0d] sector %0d: core resets against an increment", cycle, s);
    end

    @(reg_tick);
    check_counts("at the end", counts);
    $display("[%0d] %0d status reads, %0d increments kept and %0d lost around the end of a core reset", cycle,
             status_reads, kept_after_reset, lost_after_reset);
    if (kept_after_reset == 0 || lost_after_reset == 0)
      fail("the end of a core reset did not fall on both sides of an increment");
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
