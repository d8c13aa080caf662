// Saturating counter properties

// Clock gate cell by its function: a latch that is open while the clock is
// low, and an AND gate
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module gdr_counters_props
  import gdr_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic [SECTORS-1:0] event_seen,
  input logic [1:0]         overflow_add [SECTORS],
  input logic [SECTORS-1:0] counter_clear
);

  localparam logic [32:0] ALL_ONES = 33'h0_FFFF_FFFF;

  logic [31:0] event_count    [SECTORS];
  logic [31:0] overflow_count [SECTORS];

  gdr_counters dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .event_seen    (event_seen),
    .overflow_add  (overflow_add),
    .counter_clear (counter_clear),
    .event_count   (event_count),
    .overflow_count(overflow_count)
  );

  // Functional mode out of reset
  always_comb begin
    assume (rst_n);
    assume (!scan_en);
  end

  // Edges seen, up to two
  logic [1:0] edges = 2'd0;
  logic [SECTORS-1:0] strobe_before;
  logic [SECTORS-1:0] strobe_last;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) edges <= edges + 2'd1;
    strobe_before <= strobe_last;
    strobe_last <= counter_clear;
  end

  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    logic [31:0] events_last;
    logic [31:0] overflows_last;
    logic [1:0]  event_step;
    logic [1:0]  overflow_step;
    logic        clear_edge;
    logic [32:0] events_sum;
    logic [32:0] overflows_sum;

    // Record each edge's start value and inputs
    always_ff @(posedge clk) begin
      events_last <= event_count[sector];
      overflows_last <= overflow_count[sector];
      event_step <= {1'b0, event_seen[sector]};
      overflow_step <= overflow_add[sector];
    end

    // The strobe lasts two core cycles and clears at the first
    assign clear_edge = strobe_last[sector] && strobe_before == '0;
    assign events_sum = {1'b0, events_last} + {31'd0, event_step};
    assign overflows_sum = {1'b0, overflows_last} + {31'd0, overflow_step};

    // Judge the last edge
    always_comb begin
      if (edges == 2'd2) begin
        if (clear_edge) begin
          clear_event: assert (event_count[sector] == '0);
          clear_overflow: assert (overflow_count[sector] == '0);
        end

`ifndef UNCHANGED_ONLY
        if (!clear_edge && events_sum > ALL_ONES) begin
          saturate_event: assert (event_count[sector] == ALL_ONES[31:0]);
        end
        if (!clear_edge && overflows_sum > ALL_ONES) begin
          saturate_overflow: assert (overflow_count[sector] == ALL_ONES[31:0]);
        end
`endif

        if (!clear_edge && events_sum <= ALL_ONES) begin
          count_event: assert (event_count[sector] == events_sum[31:0]);
        end
        if (!clear_edge && overflows_sum <= ALL_ONES) begin
          count_overflow: assert (overflow_count[sector] == overflows_sum[31:0]);
        end

        // Show that each case can happen
        reach_event_top: cover (!clear_edge && events_sum == ALL_ONES + 33'd1);
        reach_overflow_top_1: cover (!clear_edge && overflows_sum == ALL_ONES + 33'd1 && overflow_step == 2'd1);
        reach_overflow_top_2: cover (!clear_edge && overflows_sum == ALL_ONES + 33'd1 && overflow_step == 2'd2);
        reach_overflow_top_3: cover (!clear_edge && overflows_sum == ALL_ONES + 33'd1 && overflow_step == 2'd3);
        reach_busy_clear: cover (clear_edge && events_last == ALL_ONES[31:0] && event_step != '0
                                 && overflows_last == ALL_ONES[31:0] && overflow_step != '0);
      end
    end
  end

endmodule
