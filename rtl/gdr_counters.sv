// Event and overflow counters

module gdr_counters
  import gdr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [SECTORS-1:0] event_seen,
  input  logic [1:0]         overflow_add   [SECTORS],
  input  logic [SECTORS-1:0] counter_clear,
  output logic [31:0]        event_count    [SECTORS],
  output logic [31:0]        overflow_count [SECTORS]
);

  logic               clear_seen;
  logic [SECTORS-1:0] clear_now;

  // Act on the first core cycle of the clear strobe. The strobe comes from
  // the register domain and lasts two core cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= |counter_clear;
    end
  end

  assign clear_now = clear_seen ? '0 : counter_clear;

  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    logic [31:0] events;
    logic [31:0] overflows;
    logic        event_load;
    logic        event_clk;
    logic        overflow_load;
    logic        overflow_clk;

    // event counter
    // Keep the gates open in reset, so that the reset also lands at a clock edge.
    assign event_load = event_seen[sector] || clear_now[sector] || !rst_n;

    gdr_clock_gate u_event_gate (
      .clk        (clk),
      .enable     (event_load),
      .test_enable(scan_en),
      .gated_clk  (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        events <= '0;
      end else if (clear_now[sector]) begin
        events <= '0;
      end else begin
        events <= events + 32'd1;
      end
    end

    assign event_count[sector] = events;

    // overflow counter
    assign overflow_load = |overflow_add[sector] || clear_now[sector] || !rst_n;

    gdr_clock_gate u_overflow_gate (
      .clk        (clk),
      .enable     (overflow_load),
      .test_enable(scan_en),
      .gated_clk  (overflow_clk)
    );

    always_ff @(posedge overflow_clk or negedge rst_n) begin
      if (!rst_n) begin
        overflows <= '0;
      end else if (clear_now[sector]) begin
        overflows <= '0;
      end else begin
        overflows <= overflows + {30'd0, overflow_add[sector]};
      end
    end

    assign overflow_count[sector] = overflows;
  end

endmodule
