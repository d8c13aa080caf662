// Replay proofs

// Release 1.3 and release 1.4 on the same inputs
module gdr_replay_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [2:0]  threshold,
  input logic        write_enable,
  input logic [8:0]  write_pointer,
  input logic        end_valid,
  input logic [7:0]  end_limit,
  input logic [7:0]  end_event,
  input logic [63:0] read_data,
  input logic        chain_stall,
  input logic        pop,
  input logic        head_last
);

  logic        released_end_pop;
  logic        released_read;
  logic [7:0]  released_address;
  logic        released_frozen;
  logic [63:0] released_data;
  logic        released_valid;
  logic        released_eoe;
  logic [2:0]  released_threshold;
  logic [7:0]  released_head;
  logic        gated_end_pop;
  logic        gated_read;
  logic [7:0]  gated_address;
  logic        gated_frozen;
  logic [63:0] gated_data;
  logic        gated_valid;
  logic        gated_eoe;
  logic [2:0]  gated_threshold;
  logic [7:0]  gated_head;
  logic        started = 1'b0;

  gdr_replay_released released (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .threshold      (threshold),
    .write_enable   (write_enable),
    .write_pointer  (write_pointer),
    .end_valid      (end_valid),
    .end_limit      (end_limit),
    .end_event      (end_event),
    .end_pop        (released_end_pop),
    .read_enable    (released_read),
    .read_address   (released_address),
    .read_data      (read_data),
    .chain_stall    (chain_stall),
    .chain_frozen   (released_frozen),
    .chain_data     (released_data),
    .chain_valid    (released_valid),
    .chain_eoe      (released_eoe),
    .chain_threshold(released_threshold),
    .pop            (pop),
    .head_last      (head_last),
    .head_event     (released_head)
  );

  gdr_replay gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .threshold      (threshold),
    .write_enable   (write_enable),
    .write_pointer  (write_pointer),
    .end_valid      (end_valid),
    .end_limit      (end_limit),
    .end_event      (end_event),
    .end_pop        (gated_end_pop),
    .read_enable    (gated_read),
    .read_address   (gated_address),
    .read_data      (read_data),
    .chain_stall    (chain_stall),
    .chain_frozen   (gated_frozen),
    .chain_data     (gated_data),
    .chain_valid    (gated_valid),
    .chain_eoe      (gated_eoe),
    .chain_threshold(gated_threshold),
    .pop            (pop),
    .head_last      (head_last),
    .head_event     (gated_head)
  );

  // Hold reset up to the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Functional mode
  // Hold scan_en low, because in scan mode the gap count's gate is open and
  // the count steps at every edge.
  always_comb begin
    assume (!scan_en);
  end

  // Power up alike
  // The registers without a reset start with the same values in both releases,
  // so that every output can be compared from the first step. The clock starts
  // low, so the gates' latches start open and alike.
  always_comb begin
    if (!started) begin
      assume (!clk);
      assume (gated_address == released_address);
      assume (gated_data == released_data);
      assume (gated.g_skid[0].stored == released.g_skid[0].stored);
      assume (gated.g_skid[1].stored == released.g_skid[1].stored);
      assume (gated.g_tag[0].stored == released.g_tag[0].stored);
      assume (gated.g_tag[1].stored == released.g_tag[1].stored);
      assume (gated.g_tag[2].stored == released.g_tag[2].stored);
      assume (gated.g_tag[3].stored == released.g_tag[3].stored);
    end
  end

  // Compare every step
  always_comb begin
    same_end_pop: assert (gated_end_pop == released_end_pop);
    same_read: assert (gated_read == released_read);
    same_address: assert (gated_address == released_address);
    same_frozen: assert (gated_frozen == released_frozen);
    same_data: assert (gated_data == released_data);
    same_valid: assert (gated_valid == released_valid);
    same_eoe: assert (gated_eoe == released_eoe);
    same_threshold: assert (gated_threshold == released_threshold);
    same_head: assert (gated_head == released_head);
  end

  // Match the registers of both releases
  // These hold in every state reached, and they make the comparison above
  // inductive in a few steps. A broken replay is judged by its outputs alone.
`ifndef OUTPUTS_ONLY
  always_comb begin
    match_issue: assert (gated.issue_pointer == released.issue_pointer);
    match_landing: assert (gated.read_landing == released.read_landing);
    match_skid: assert (gated.g_skid[0].stored == released.g_skid[0].stored
                        && gated.g_skid[1].stored == released.g_skid[1].stored);
    match_skid_count: assert (gated.skid_count == released.skid_count
                              && gated.skid_write == released.skid_write
                              && gated.skid_read == released.skid_read);
    match_gap: assert (gated.gap_count == released.gap_count);
    match_started: assert (gated.event_started == released.event_started);
    match_tags: assert (gated.g_tag[0].stored == released.g_tag[0].stored
                        && gated.g_tag[1].stored == released.g_tag[1].stored
                        && gated.g_tag[2].stored == released.g_tag[2].stored
                        && gated.g_tag[3].stored == released.g_tag[3].stored);
    match_tag_count: assert (gated.tag_write == released.tag_write
                             && gated.tag_read == released.tag_read
                             && gated.tag_count == released.tag_count);
  end
`endif

endmodule
