// Drain FIFO

module gdr_drain_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] kept_data,
  input  logic        kept_valid,
  input  logic        kept_last,
  input  logic        chain_frozen,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic        chain_stall
);

  localparam int ENTRIES = gdr_pkg::DRAIN_FIFO_ENTRIES;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int FILL_WIDTH = $clog2(ENTRIES + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [FILL_WIDTH-1:0]    fill;
  logic                     load_now;
  logic                     load_next;
  logic [FILL_WIDTH:0]      fill_bound;
  logic [ENTRIES-1:0]       entry_load;
  logic [64:0]              entry [ENTRIES];

  // Store kept tracks straight from the partition output register
  assign entry_load = {ENTRIES{kept_valid}} & (ENTRIES'(1) << write_pointer);

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    gdr_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {kept_last, kept_data};
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(kept_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      fill <= fill + FILL_WIDTH'(kept_valid) - FILL_WIDTH'(pop);
    end
  end

  // Present the head
  assign head_valid = (fill != '0);
  assign {head_last, head_data} = entry[read_pointer];

  // Stall while the words that can still arrive could overfill the FIFO. They
  // are the word on the partition outputs now, one from each of the next two
  // output register loads unless that edge is frozen, and one more if the
  // stall stays low.
  assign load_now = ~chain_frozen;
  assign load_next = ~chain_stall;
  assign fill_bound = (FILL_WIDTH + 1)'(fill) + (FILL_WIDTH + 1)'(kept_valid) + (FILL_WIDTH + 1)'(load_now)
                    + (FILL_WIDTH + 1)'(load_next) + (FILL_WIDTH + 1)'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_stall <= 1'b0;
    end else begin
      chain_stall <= (fill_bound > (FILL_WIDTH + 1)'(ENTRIES));
    end
  end

`ifndef SYNTHESIS
  // Judge the bounds only once a reset has cleared the counts, because a
  // netlist simulation may start from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the FIFO bounds
  always_comb begin
    if (rst_n && reset_seen) begin
      assert final (!(kept_valid && !pop && fill == FILL_WIDTH'(ENTRIES))) else $error("drain FIFO overflow");
      assert final (!(pop && !head_valid)) else $error("drain FIFO pop while empty");
    end
  end
`endif

endmodule
