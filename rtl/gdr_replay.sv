// Event replay

module gdr_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  threshold,
  input  logic        write_enable,
  input  logic [8:0]  write_pointer,
  input  logic        end_valid,
  input  logic [7:0]  end_limit,
  input  logic [7:0]  end_event,
  output logic        end_pop,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  input  logic        chain_stall,
  output logic        chain_frozen,
  output logic [63:0] chain_data,
  output logic        chain_valid,
  output logic        chain_eoe,
  output logic [2:0]  chain_threshold,
  input  logic        pop,
  input  logic        head_last,
  output logic [7:0]  head_event
);

  // The tag queue only fills with short events behind a slow merger, and the
  // end-of-event then waits for a free tag.
  localparam int TAG_ENTRIES = 4;
  localparam int TAG_POINTER_WIDTH = $clog2(TAG_ENTRIES);
  localparam int TAG_COUNT_WIDTH = $clog2(TAG_ENTRIES + 1);
  localparam int GAP_WIDTH = $clog2(gdr_pkg::CHAIN_DEPTH + 2);
  localparam logic [GAP_WIDTH-1:0] GAP_START = GAP_WIDTH'(gdr_pkg::CHAIN_DEPTH + 1);

  logic [8:0]                   issue_pointer;
  logic                         read_landing;
  logic                         word_available;
  logic                         event_ended;
  logic [2:0]                   pending;
  logic [2:0]                   pending_after;
  logic                         next_load;
  logic                         issue_room;
  logic                         issue;

  logic                         unfrozen;
  logic                         replay_free;
  logic [GAP_WIDTH-1:0]         gap_count;
  logic                         gap_idle;
  logic                         gap_open;
  logic                         load_word;
  logic                         load_eoe;
  logic                         event_started;
  logic [63:0]                  replay_word;
  logic                         replay_clk;

  logic [1:0]                   skid_count;
  logic                         skid_ready;
  logic                         skid_write;
  logic                         skid_read;
  logic                         skid_push;
  logic                         skid_pop;
  logic [1:0]                   skid_load;
  logic [63:0]                  skid_word [2];

  logic [TAG_POINTER_WIDTH-1:0] tag_write;
  logic [TAG_POINTER_WIDTH-1:0] tag_read;
  logic [TAG_COUNT_WIDTH-1:0]   tag_count;
  logic                         tag_room;
  logic                         tag_pop;
  logic [TAG_ENTRIES-1:0]       tag_load;
  logic [7:0]                   tag_word [TAG_ENTRIES];

  // Copy the partition's stall register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_frozen <= 1'b0;
    end else begin
      chain_frozen <= chain_stall;
    end
  end

  assign unfrozen = ~chain_frozen;

  // Decide what the replay register takes. An end-address entry holds the
  // address after the event's last word, so the event has been read in full
  // when the issue pointer reaches it. The end-of-event then waits until every
  // word of its event has reached the register.
  assign replay_free = ~(chain_valid | chain_eoe) | unfrozen;
  assign gap_idle = (gap_count == '0);
  assign gap_open = gap_idle | ((gap_count == GAP_WIDTH'(1)) & unfrozen);
  assign skid_ready = (skid_count != 2'd0);
  assign load_word = replay_free & gap_open & (skid_ready | read_landing);
  assign event_ended = end_valid & (end_limit == issue_pointer[7:0]);
  assign tag_room = (tag_count != TAG_COUNT_WIDTH'(TAG_ENTRIES));
  assign load_eoe = replay_free & event_ended & ~skid_ready & ~read_landing & ~read_enable & tag_room;
  assign end_pop = load_eoe;

  // Issue a read only if its word has a place two edges on, counting only
  // the replay register loads that are certain by now. This bounds the skid
  // register at two words.
  assign word_available = (issue_pointer != write_pointer) | write_enable;
  assign pending = {1'b0, skid_count} + {2'd0, read_landing} + {2'd0, read_enable};
  assign pending_after = pending - {2'd0, load_word};
  assign next_load = ~chain_stall & gap_idle & (pending_after != 3'd0);
  assign issue_room = ((pending_after - {2'd0, next_load}) < 3'd2);
  assign issue = word_available & ~event_ended & issue_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer <= 9'd0;
      read_enable <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      issue_pointer <= issue_pointer + {8'd0, issue};
      read_enable <= issue;
      read_landing <= read_enable;
    end
  end

  // Load the read address every cycle, since it only counts with read_enable
  always_ff @(posedge clk) begin
    read_address <= issue_pointer[7:0];
  end

  // Park read data in the skid register while the replay register is held
  assign skid_push = read_landing & (skid_ready | ~load_word);
  assign skid_pop = load_word & skid_ready;
  assign skid_load = {2{skid_push}} & (2'b01 << skid_write);

  for (genvar index = 0; index < 2; index++) begin : g_skid
    logic        skid_clk;
    logic [63:0] stored;

    gdr_clock_gate u_gate (
      .clk        (clk),
      .enable     (skid_load[index]),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= read_data;
    end

    assign skid_word[index] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
    end
  end

  // Load the replay register. It is also the first capture of read data in
  // the normal flow, so this mux is the only logic in the half-cycle path.
  assign replay_word = skid_ready ? skid_word[skid_read] : read_data;

  gdr_clock_gate u_replay_gate (
    .clk        (clk),
    .enable     (load_word),
    .test_enable(scan_en),
    .gated_clk  (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    chain_data <= replay_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_eoe <= 1'b0;
    end else if (replay_free) begin
      chain_valid <= load_word;
      chain_eoe <= load_eoe;
    end
  end

  // Count the gap behind each end-of-event in unfrozen edges. The next word is
  // taken at the (CHAIN_DEPTH + 1)th unfrozen edge after the end-of-event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (load_eoe) begin
      gap_count <= GAP_START;
    end else if (unfrozen & ~gap_idle) begin
      gap_count <= gap_count - GAP_WIDTH'(1);
    end
  end

  // Hold the threshold from the first word to the end-of-event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_started <= 1'b0;
      chain_threshold <= gdr_pkg::THRESHOLD_RESET;
    end else begin
      if (load_word) begin
        event_started <= 1'b1;
      end else if (load_eoe) begin
        event_started <= 1'b0;
      end
      if (load_word & ~event_started) begin
        chain_threshold <= threshold;
      end
    end
  end

  // Queue the number of each event sent, until its last kept track is popped
  assign tag_pop = pop & head_last;
  assign tag_load = {TAG_ENTRIES{load_eoe}} & (TAG_ENTRIES'(1) << tag_write);

  for (genvar index = 0; index < TAG_ENTRIES; index++) begin : g_tag
    logic       tag_clk;
    logic [7:0] stored;

    gdr_clock_gate u_gate (
      .clk        (clk),
      .enable     (tag_load[index]),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored <= end_event;
    end

    assign tag_word[index] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end else begin
      tag_write <= tag_write + TAG_POINTER_WIDTH'(load_eoe);
      tag_read <= tag_read + TAG_POINTER_WIDTH'(tag_pop);
      tag_count <= tag_count + TAG_COUNT_WIDTH'(load_eoe) - TAG_COUNT_WIDTH'(tag_pop);
    end
  end

  assign head_event = tag_word[tag_read];

`ifndef SYNTHESIS
  // Judge the bounds only once a reset has cleared the counts, because a
  // netlist simulation may start from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the skid and tag bounds
  always_comb begin
    if (rst_n && reset_seen) begin
      assert final (!(skid_push && !skid_pop && skid_count == 2'd2)) else $error("skid register overflow");
      assert final (!(tag_pop && tag_count == '0)) else $error("tag queue underflow");
    end
  end
`endif

endmodule
