// Duplicate removal chain

module gdr_chain
  import gdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WORD_WIDTH-1:0] in_data,
  input  logic                  in_valid,
  input  logic                  in_eoe,
  input  logic [2:0]            threshold,
  input  logic                  stall,
  output logic [WORD_WIDTH-1:0] kept_data,
  output logic                  kept_valid,
  output logic                  kept_last,
  output logic                  overflow,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]            scan_out
);

  logic                  stall_q;
  logic [2:0]            threshold_q;

  logic                  link_track [CHAIN_DEPTH+1];
  logic                  link_end   [CHAIN_DEPTH+1];
  logic                  link_train [CHAIN_DEPTH+1];
  logic                  link_last  [CHAIN_DEPTH+1];
  logic [WORD_WIDTH-1:0] link_word  [CHAIN_DEPTH+1];
  logic                  holds_kept [CHAIN_DEPTH+1];

  logic                  output_load;
  logic                  output_clk;

  // register the boundary inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  // Load the threshold on the free clock without a reset. The top holds it stable through an event,
  // so a gate would save nothing.
  always_ff @(posedge clk) begin
    threshold_q <= threshold;
  end

  // feed stage 0, whose slot is the input register
  assign link_track[0] = in_valid;
  assign link_end[0]   = in_eoe;
  assign link_train[0] = 1'b0;
  assign link_last[0]  = 1'b0;
  assign link_word[0]  = in_data;

  // mark every train word from the last stage as last
  assign holds_kept[CHAIN_DEPTH] = 1'b0;

  // build the stages
  for (genvar stage = 0; stage < CHAIN_DEPTH; stage++) begin : g_stage
    gdr_chain_stage u_stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .stall_q        (stall_q),
      .threshold_q    (threshold_q),
      .scan_en        (scan_en),
      .in_track       (link_track[stage]),
      .in_end         (link_end[stage]),
      .in_train       (link_train[stage]),
      .in_last        (link_last[stage]),
      .in_word        (link_word[stage]),
      .next_kept_valid(holds_kept[stage+1]),
      .kept_valid     (holds_kept[stage]),
      .out_track      (link_track[stage+1]),
      .out_end        (link_end[stage+1]),
      .out_train      (link_train[stage+1]),
      .out_last       (link_last[stage+1]),
      .out_word       (link_word[stage+1])
    );
  end

  // register the output flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      kept_last  <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      kept_valid <= !stall_q && link_train[CHAIN_DEPTH];
      kept_last  <= !stall_q && link_train[CHAIN_DEPTH] && link_last[CHAIN_DEPTH];
      overflow   <= !stall_q && link_track[CHAIN_DEPTH];
    end
  end

  // load the output word
  assign output_load = !stall_q && link_train[CHAIN_DEPTH];

  gdr_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    kept_data <= link_word[CHAIN_DEPTH];
  end

  // Tie the scan outputs low. The chains are stitched after placement.
  assign scan_out = '0;

  // check one last per end-of-event
`ifndef SYNTHESIS
  // Judge it only once a reset has cleared the stages, because a netlist
  // simulation of the top may start the partition from any state.
  logic end_open;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_open <= 1'b0;
    end else if (!stall_q) begin
      if (link_end[CHAIN_DEPTH]) begin
        end_open <= 1'b1;
      end

      if (link_train[CHAIN_DEPTH] && link_last[CHAIN_DEPTH] && reset_seen) begin
        assert (end_open)
        else $error("gdr_chain: second kept_last after one end-of-event");
        end_open <= 1'b0;
      end
    end
  end
`endif

endmodule
