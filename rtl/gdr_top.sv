// Gustine-DR top level

module gdr_top
  import gdr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s_axi_aresetn,
  output logic                   reg_clk_out,

  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [7:0]             s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic [63:0]            fit0_data,
  input  logic                   fit0_valid,
  input  logic                   fit0_eoe,
  input  logic [63:0]            fit1_data,
  input  logic                   fit1_valid,
  input  logic                   fit1_eoe,
  input  logic [63:0]            fit2_data,
  input  logic                   fit2_valid,
  input  logic                   fit2_eoe,
  input  logic [63:0]            fit3_data,
  input  logic                   fit3_valid,
  input  logic                   fit3_eoe,

  output logic [63:0]            out_data,
  output logic [1:0]             out_sector,
  output logic [7:0]             out_event,
  output logic                   out_last,
  output logic                   out_valid,
  input  logic                   out_ready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                          core_rst_n;
  logic                          reg_clk;
  logic                          reg_rst_n;
  logic                          reg_reset_pending;
  logic                          config_ready;

  logic [2:0]                    threshold;
  logic [SECTORS-1:0]            sector_enable;
  logic [SECTORS-1:0]            counter_clear;
  logic [31:0]                   event_count    [SECTORS];
  logic [31:0]                   overflow_count [SECTORS];
  logic [SECTORS-1:0]            event_seen;
  logic [1:0]                    overflow_add   [SECTORS];

  logic [WORD_WIDTH-1:0]         chain_data      [SECTORS];
  logic [SECTORS-1:0]            chain_valid;
  logic [SECTORS-1:0]            chain_eoe;
  logic [2:0]                    chain_threshold [SECTORS];
  logic [SECTORS-1:0]            chain_stall;
  logic [WORD_WIDTH-1:0]         kept_data       [SECTORS];
  logic [SECTORS-1:0]            kept_valid;
  logic [SECTORS-1:0]            kept_last;
  logic [SECTORS-1:0]            chain_overflow;

  logic [SECTORS-1:0]            head_valid;
  logic [WORD_WIDTH-1:0]         head_data  [SECTORS];
  logic [SECTORS-1:0]            head_last;
  logic [EVENT_NUMBER_WIDTH-1:0] head_event [SECTORS];
  logic [SECTORS-1:0]            pop;

  // clocks and resets
  gdr_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_clk_out      (reg_clk_out),
    .reg_rst_n        (reg_rst_n),
    .reg_reset_pending(reg_reset_pending),
    .config_ready     (config_ready)
  );

  // registers
  gdr_registers u_registers (
    .clk           (reg_clk),
    .rst_n         (reg_rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .reset_pending (reg_reset_pending),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .event_count   (event_count),
    .overflow_count(overflow_count),
    .threshold     (threshold),
    .sector_enable (sector_enable),
    .counter_clear (counter_clear)
  );

  // counters
  gdr_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .event_seen    (event_seen),
    .overflow_add  (overflow_add),
    .counter_clear (counter_clear),
    .event_count   (event_count),
    .overflow_count(overflow_count)
  );

  // sector 0 and its chain
  gdr_sector u_sector0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fit_data       (fit0_data),
    .fit_valid      (fit0_valid),
    .fit_eoe        (fit0_eoe),
    .sector_enable  (sector_enable[0]),
    .threshold      (threshold),
    .config_ready   (config_ready),
    .event_seen     (event_seen[0]),
    .overflow_add   (overflow_add[0]),
    .chain_data     (chain_data[0]),
    .chain_valid    (chain_valid[0]),
    .chain_eoe      (chain_eoe[0]),
    .chain_threshold(chain_threshold[0]),
    .chain_stall    (chain_stall[0]),
    .kept_data      (kept_data[0]),
    .kept_valid     (kept_valid[0]),
    .kept_last      (kept_last[0]),
    .chain_overflow (chain_overflow[0]),
    .head_valid     (head_valid[0]),
    .head_data      (head_data[0]),
    .head_last      (head_last[0]),
    .head_event     (head_event[0]),
    .pop            (pop[0])
  );

  gdr_chain u_chain0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   (chain_data[0]),
    .in_valid  (chain_valid[0]),
    .in_eoe    (chain_eoe[0]),
    .threshold (chain_threshold[0]),
    .stall     (chain_stall[0]),
    .kept_data (kept_data[0]),
    .kept_valid(kept_valid[0]),
    .kept_last (kept_last[0]),
    .overflow  (chain_overflow[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0*CHAIN_SCAN_CHAINS +: CHAIN_SCAN_CHAINS]),
    .scan_out  (scan_out[0*CHAIN_SCAN_CHAINS +: CHAIN_SCAN_CHAINS])
  );

  // sector 1 and its chain
  gdr_sector u_sector1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fit_data       (fit1_data),
    .fit_valid      (fit1_valid),
    .fit_eoe        (fit1_eoe),
    .sector_enable  (sector_enable[1]),
    .threshold      (threshold),
    .config_ready   (config_ready),
    .event_seen     (event_seen[1]),
    .overflow_add   (overflow_add[1]),
    .chain_data     (chain_data[1]),
    .chain_valid    (chain_valid[1]),
    .chain_eoe      (chain_eoe[1]),
    .chain_threshold(chain_threshold[1]),
    .chain_stall    (chain_stall[1]),
    .kept_data      (kept_data[1]),
    .kept_valid     (kept_valid[1]),
    .kept_last      (kept_last[1]),
    .chain_overflow (chain_overflow[1]),
    .head_valid     (head_valid[1]),
    .head_data      (head_data[1]),
    .head_last      (head_last[1]),
    .head_event     (head_event[1]),
    .pop            (pop[1])
  );

  gdr_chain u_chain1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   (chain_data[1]),
    .in_valid  (chain_valid[1]),
    .in_eoe    (chain_eoe[1]),
    .threshold (chain_threshold[1]),
    .stall     (chain_stall[1]),
    .kept_data (kept_data[1]),
    .kept_valid(kept_valid[1]),
    .kept_last (kept_last[1]),
    .overflow  (chain_overflow[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*CHAIN_SCAN_CHAINS +: CHAIN_SCAN_CHAINS]),
    .scan_out  (scan_out[1*CHAIN_SCAN_CHAINS +: CHAIN_SCAN_CHAINS])
  );

  // sector 2 and its chain
  gdr_sector u_sector2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fit_data       (fit2_data),
    .fit_valid      (fit2_valid),
    .fit_eoe        (fit2_eoe),
    .sector_enable  (sector_enable[2]),
    .threshold      (threshold),
    .config_ready   (config_ready),
    .event_seen     (event_seen[2]),
    .overflow_add   (overflow_add[2]),
    .chain_data     (chain_data[2]),
    .chain_valid    (chain_valid[2]),
    .chain_eoe      (chain_eoe[2]),
    .chain_threshold(chain_threshold[2]),
    .chain_stall    (chain_stall[2]),
    .kept_data      (kept_data[2]),
    .kept_valid     (kept_valid[2]),
    .kept_last      (kept_last[2]),
    .chain_overflow (chain_overflow[2]),
    .head_valid     (head_valid[2]),
    .head_data      (head_data[2]),
    .head_last      (head_last[2]),
    .head_event     (head_event[2]),
    .pop            (pop[2])
  );

  gdr_chain u_chain2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   (chain_data[2]),
    .in_valid  (chain_valid[2]),
    .in_eoe    (chain_eoe[2]),
    .threshold (chain_threshold[2]),
    .stall     (chain_stall[2]),
    .kept_data (kept_data[2]),
    .kept_valid(kept_valid[2]),
    .kept_last (kept_last[2]),
    .overflow  (chain_overflow[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*CHAIN_SCAN_CHAINS +: CHAIN_SCAN_CHAINS]),
    .scan_out  (scan_out[2*CHAIN_SCAN_CHAINS +: CHAIN_SCAN_CHAINS])
  );

  // sector 3 and its chain
  gdr_sector u_sector3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fit_data       (fit3_data),
    .fit_valid      (fit3_valid),
    .fit_eoe        (fit3_eoe),
    .sector_enable  (sector_enable[3]),
    .threshold      (threshold),
    .config_ready   (config_ready),
    .event_seen     (event_seen[3]),
    .overflow_add   (overflow_add[3]),
    .chain_data     (chain_data[3]),
    .chain_valid    (chain_valid[3]),
    .chain_eoe      (chain_eoe[3]),
    .chain_threshold(chain_threshold[3]),
    .chain_stall    (chain_stall[3]),
    .kept_data      (kept_data[3]),
    .kept_valid     (kept_valid[3]),
    .kept_last      (kept_last[3]),
    .chain_overflow (chain_overflow[3]),
    .head_valid     (head_valid[3]),
    .head_data      (head_data[3]),
    .head_last      (head_last[3]),
    .head_event     (head_event[3]),
    .pop            (pop[3])
  );

  gdr_chain u_chain3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   (chain_data[3]),
    .in_valid  (chain_valid[3]),
    .in_eoe    (chain_eoe[3]),
    .threshold (chain_threshold[3]),
    .stall     (chain_stall[3]),
    .kept_data (kept_data[3]),
    .kept_valid(kept_valid[3]),
    .kept_last (kept_last[3]),
    .overflow  (chain_overflow[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*CHAIN_SCAN_CHAINS +: CHAIN_SCAN_CHAINS]),
    .scan_out  (scan_out[3*CHAIN_SCAN_CHAINS +: CHAIN_SCAN_CHAINS])
  );

  // merger and output register
  gdr_merger u_merger (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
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

endmodule
