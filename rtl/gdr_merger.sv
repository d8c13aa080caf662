// Round-robin merger

module gdr_merger
  import gdr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SECTORS-1:0]            head_valid,
  input  logic [WORD_WIDTH-1:0]         head_data  [SECTORS],
  input  logic [SECTORS-1:0]            head_last,
  input  logic [EVENT_NUMBER_WIDTH-1:0] head_event [SECTORS],
  output logic [SECTORS-1:0]            pop,
  output logic [WORD_WIDTH-1:0]         out_data,
  output logic [1:0]                    out_sector,
  output logic [EVENT_NUMBER_WIDTH-1:0] out_event,
  output logic                          out_last,
  output logic                          out_valid,
  input  logic                          out_ready
);

  logic [1:0] search_start;
  logic [1:0] candidate;
  logic [1:0] grant;
  logic       grant_valid;
  logic       output_open;
  logic       output_load;
  logic       output_gate_open;
  logic       output_clk;

  // pick the first head from the search start
  always_comb begin
    grant = search_start;
    grant_valid = 1'b0;
    for (int offset = 0; offset < SECTORS; offset++) begin
      candidate = search_start + 2'(offset);
      if (!grant_valid && head_valid[candidate]) begin
        grant = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  assign output_open = !out_valid || out_ready;
  assign output_load = output_open && grant_valid;

  always_comb begin
    pop = '0;
    pop[grant] = output_load;
  end

  // valid flag and search start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      search_start <= '0;
    end else begin
      if (output_open) begin
        out_valid <= grant_valid;
      end

      if (output_load) begin
        search_start <= grant + 2'd1;
      end
    end
  end

  // output register
  // Keep the gate open in reset, so that the reset also lands at a clock edge.
  assign output_gate_open = output_load || !rst_n;

  gdr_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_gate_open),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_sector <= '0;
      out_event <= '0;
      out_last <= 1'b0;
    end else begin
      out_data <= head_data[grant];
      out_sector <= grant;
      out_event <= head_event[grant];
      out_last <= head_last[grant];
    end
  end

endmodule
