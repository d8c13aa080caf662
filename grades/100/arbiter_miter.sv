// Merger arbitration proofs

// Release 1.2 arbitration
// The body is the merger's own text, which make grade-formal compares with
// the sources. output_open is a port here, so its assignment is left out.
module gdr_arbiter_released
  import gdr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SECTORS-1:0] head_valid,
  input  logic               output_open,
  output logic [SECTORS-1:0] pop,
  output logic               out_valid
);

  logic [1:0] search_start;
  logic [1:0] candidate;
  logic [1:0] grant;
  logic       grant_valid;
  logic       output_load;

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

endmodule

// Grade arbitration
// The body is the grade's merger text, compared with the sources like the one above.
module gdr_arbiter_grade
  import gdr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SECTORS-1:0] head_valid,
  input  logic               stage_ready,
  output logic [SECTORS-1:0] pop
);

  logic [SECTORS-1:0]                    search_mask;
  logic [SECTORS-1:0]                    masked;
  logic [SECTORS-1:0]                    request;
  logic [SECTORS-1:0]                    grant_onehot;
  logic [1:0]                            grant;
  logic                                  grant_valid;
  logic                                  output_load;

  // pick the first head from the search start
  // The search mask holds the sectors after the last one served. The lowest
  // waiting sector in it wins, or the lowest waiting sector of all when it
  // holds none, which is the round-robin order without an adder in the path.
  assign masked = head_valid & search_mask;
  assign request = (masked != '0) ? masked : head_valid;
  assign grant_onehot = request & ~(request - SECTORS'(1));
  assign grant_valid = (head_valid != '0);

  always_comb begin
    grant = '0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      if (grant_onehot[sector]) begin
        grant = 2'(sector);
      end
    end
  end

  assign output_load = stage_ready && grant_valid;
  assign pop = grant_onehot & {SECTORS{output_load}};

  // search mask, the sectors above the one served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_mask <= '1;
    end else if (output_load) begin
      search_mask <= ~((grant_onehot << 1) - SECTORS'(1));
    end
  end

endmodule

// Both arbitrations on the same heads and the same ready
module gdr_arbiter_miter
  import gdr_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic [SECTORS-1:0] head_valid,
  input logic               stage_ready
);

  logic [SECTORS-1:0] released_pop;
  logic [SECTORS-1:0] grade_pop;
  logic [SECTORS-1:0] start_mask;
  logic               started = 1'b0;

  gdr_arbiter_released released (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .output_open(stage_ready),
    .pop        (released_pop),
    .out_valid  ()
  );

  gdr_arbiter_grade grade (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .stage_ready(stage_ready),
    .pop        (grade_pop)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Sectors at or above the release's search start
  assign start_mask = ~((SECTORS'(1) << released.search_start) - SECTORS'(1));

  // Compare every cycle
  // The mask is empty after sector 3 is served, which searches from sector 0
  // like the full mask out of reset.
  always_comb begin
    same_valid: assert (grade.grant_valid == released.grant_valid);
    if (released.grant_valid) begin
      same_sector: assert (grade.grant == released.grant);
    end
    same_pop: assert (grade_pop == released_pop);
    same_start: assert (grade.search_mask == start_mask
                        || (released.search_start == 2'd0 && grade.search_mask == '0));
  end

endmodule

// The grade's order against the rule of the output stream
module gdr_arbiter_order
  import gdr_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic [SECTORS-1:0] head_valid,
  input logic               stage_ready
);

  logic [SECTORS-1:0] pop;
  logic               started = 1'b0;
  logic               taken;
  logic [1:0]         taken_sector;
  logic [1:0]         popped_sector;
  logic [1:0]         candidate;
  logic [1:0]         expected;
  logic               expected_valid;

  gdr_arbiter_grade grade (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .stage_ready(stage_ready),
    .pop        (pop)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Decode the popped sector
  always_comb begin
    popped_sector = '0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      if (pop[sector]) popped_sector = 2'(sector);
    end
  end

  // Record the last sector taken since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_sector <= '0;
    end else if (pop != '0) begin
      taken <= 1'b1;
      taken_sector <= popped_sector;
    end
  end

  // Find the first waiting sector after the last one taken
  always_comb begin
    expected = taken_sector;
    expected_valid = 1'b0;
    for (int step = 1; step <= SECTORS; step++) begin
      candidate = taken_sector + 2'(step);
      if (!expected_valid && head_valid[candidate]) begin
        expected = candidate;
        expected_valid = 1'b1;
      end
    end
  end

  // Check every take
  // The mask assertion holds the grade's state to the last sector taken, so
  // that the proof closes by induction.
  always_comb begin
    take_when_ready: assert ((pop != '0) == (stage_ready && head_valid != '0));
    take_one_waiting: assert ((pop & (pop - SECTORS'(1))) == '0 && (pop & ~head_valid) == '0);
    if (taken && pop != '0) begin
      round_robin: assert (pop == SECTORS'(1) << expected);
    end
    mask_follows_take: assert (grade.search_mask == (taken ? ~((SECTORS'(2) << taken_sector) - SECTORS'(1)) : '1));
  end

endmodule
