// Overflow status properties

module gdr_status_props
  import gdr_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic [SECTORS-1:0] event_seen,
  input logic [1:0]         overflow_add [SECTORS],
  input logic [SECTORS-1:0] counter_clear
);

  logic [31:0]        event_count    [SECTORS];
  logic [31:0]        overflow_count [SECTORS];
  logic [SECTORS-1:0] overflow_status;

  gdr_counters dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .event_seen     (event_seen),
    .overflow_add   (overflow_add),
    .counter_clear  (counter_clear),
    .event_count    (event_count),
    .overflow_count (overflow_count),
    .overflow_status(overflow_status)
  );

  // Start in the core reset, then leave every input free
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Record each edge's inputs for the cover points
  logic               strobe_last;
  logic [SECTORS-1:0] clear_last;
  logic [SECTORS-1:0] add_last;
  logic [SECTORS-1:0] status_last;

  always_ff @(posedge clk) begin
    strobe_last <= |counter_clear;
    clear_last <= strobe_last ? '0 : counter_clear;
    for (int sector = 0; sector < SECTORS; sector++) add_last[sector] <= |overflow_add[sector];
    status_last <= overflow_status;
  end

  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    always_comb begin
      status_is_count: assert (overflow_status[sector] == (overflow_count[sector] != 32'd0));

      if (started) begin
        reach_set: cover (!status_last[sector] && overflow_status[sector]);
        reach_clear_with_add: cover (rst_n && status_last[sector] && clear_last[sector] && add_last[sector]);
        reach_reset_while_set: cover (status_last[sector] && !rst_n);
      end
    end
  end

endmodule
