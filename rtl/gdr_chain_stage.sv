// Chain stage

module gdr_chain_stage
  import gdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stall_q,
  input  logic [2:0]            threshold_q,
  input  logic                  scan_en,
  input  logic                  in_track,
  input  logic                  in_end,
  input  logic                  in_train,
  input  logic                  in_last,
  input  logic [WORD_WIDTH-1:0] in_word,
  input  logic                  next_kept_valid,
  output logic                  kept_valid,
  output logic                  out_track,
  output logic                  out_end,
  output logic                  out_train,
  output logic                  out_last,
  output logic [WORD_WIDTH-1:0] out_word
);

  logic                  slot_track;
  logic                  slot_end;
  logic                  slot_train;
  logic                  slot_last;
  logic                  slot_load;
  logic                  slot_clk;
  logic [WORD_WIDTH-1:0] slot_word;

  logic                  drain;
  logic                  kept_load;
  logic                  kept_clk;
  logic [WORD_WIDTH-1:0] kept_word;

  logic [LAYERS-1:0]     layer_match;
  logic [2:0]            match_count;
  logic                  duplicate;
  logic                  better;
  logic                  take;
  logic                  replace;
  logic                  emit;

  // register the slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_track <= 1'b0;
      slot_end   <= 1'b0;
      slot_train <= 1'b0;
      slot_last  <= 1'b0;
    end else if (!stall_q) begin
      slot_track <= in_track;
      slot_end   <= in_end;
      slot_train <= in_train;
      slot_last  <= in_last;
    end
  end

  // load the slot word
  assign slot_load = !stall_q && (in_track || in_train);

  gdr_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (slot_load),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_word <= in_word;
  end

  // compare stub IDs
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      layer_match[layer] = (slot_word[layer*STUB_WIDTH +: STUB_WIDTH] == kept_word[layer*STUB_WIDTH +: STUB_WIDTH])
                        && (slot_word[layer*STUB_WIDTH +: STUB_WIDTH] != '0);
    end
  end

  // count matching layers
  always_comb begin
    match_count = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      match_count = match_count + {2'b00, layer_match[layer]};
    end
  end

  // classify the slot
  assign duplicate = slot_track && kept_valid && match_count >= threshold_q;
  assign better    = slot_word[CHI2_LSB +: CHI2_WIDTH] < kept_word[CHI2_LSB +: CHI2_WIDTH];
  assign take      = slot_track && !kept_valid;
  assign replace   = duplicate && better;
  assign emit      = drain && !slot_track && !slot_end && !slot_train;

  // update the kept flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      drain      <= 1'b0;
    end else if (!stall_q) begin
      if (take) begin
        kept_valid <= 1'b1;
      end else if (emit) begin
        kept_valid <= 1'b0;
      end

      if (slot_end && kept_valid) begin
        drain <= 1'b1;
      end else if (emit) begin
        drain <= 1'b0;
      end
    end
  end

  // load the kept word
  assign kept_load = !stall_q && (take || replace);

  gdr_clock_gate u_kept_gate (
    .clk        (clk),
    .enable     (kept_load),
    .test_enable(scan_en),
    .gated_clk  (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_word <= slot_word;
  end

  // hand over to the next stage
  assign out_track = slot_track && kept_valid && !duplicate;
  assign out_end   = slot_end;
  assign out_train = slot_train || emit;
  assign out_last  = (slot_train && slot_last) || (emit && !next_kept_valid);
  assign out_word  = emit ? kept_word : slot_word;

endmodule
