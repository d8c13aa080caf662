// Sector input proofs

// Release 1.3 and release 1.4 on the same inputs
module gdr_input_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [63:0] fit_data,
  input logic        fit_valid,
  input logic        fit_eoe,
  input logic        sector_enable,
  input logic        config_ready,
  input logic        buffer_room,
  input logic        chain_overflow
);

  logic [63:0] released_word;
  logic        released_write;
  logic        released_close;
  logic [7:0]  released_event;
  logic        released_seen;
  logic [1:0]  released_overflow;
  logic [63:0] gated_word;
  logic        gated_write;
  logic        gated_close;
  logic [7:0]  gated_event;
  logic        gated_seen;
  logic [1:0]  gated_overflow;
  logic        started = 1'b0;

  gdr_sector_input_released released (
    .clk           (clk),
    .rst_n         (rst_n),
    .fit_data      (fit_data),
    .fit_valid     (fit_valid),
    .fit_eoe       (fit_eoe),
    .sector_enable (sector_enable),
    .config_ready  (config_ready),
    .buffer_room   (buffer_room),
    .chain_overflow(chain_overflow),
    .word_data     (released_word),
    .write_enable  (released_write),
    .event_close   (released_close),
    .event_number  (released_event),
    .event_seen    (released_seen),
    .overflow_add  (released_overflow)
  );

  gdr_sector_input gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fit_data      (fit_data),
    .fit_valid     (fit_valid),
    .fit_eoe       (fit_eoe),
    .sector_enable (sector_enable),
    .config_ready  (config_ready),
    .buffer_room   (buffer_room),
    .chain_overflow(chain_overflow),
    .word_data     (gated_word),
    .write_enable  (gated_write),
    .event_close   (gated_close),
    .event_number  (gated_event),
    .event_seen    (gated_seen),
    .overflow_add  (gated_overflow)
  );

  // Hold reset up to the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Functional mode
  // Hold scan_en low, because in scan mode the event number's gate is open
  // and the count steps at every edge.
  always_comb begin
    assume (!scan_en);
  end

  // Compare every step
  // The word registers have no reset and differ while no word is written.
  always_comb begin
    same_write: assert (gated_write == released_write);
    same_close: assert (gated_close == released_close);
    same_event: assert (gated_event == released_event);
    same_seen: assert (gated_seen == released_seen);
    same_overflow: assert (gated_overflow == released_overflow);
    if (released_write) begin
      same_word: assert (gated_word == released_word);
    end
  end

endmodule

// Release 1.4's word register against its clock gate
module gdr_input_gate (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [63:0] fit_data,
  input logic        fit_valid,
  input logic        fit_eoe,
  input logic        sector_enable,
  input logic        config_ready,
  input logic        buffer_room,
  input logic        chain_overflow
);

  logic [63:0] word_data;
  logic [63:0] word_last;
  logic        valid_last;
  logic        started = 1'b0;

  gdr_sector_input gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fit_data      (fit_data),
    .fit_valid     (fit_valid),
    .fit_eoe       (fit_eoe),
    .sector_enable (sector_enable),
    .config_ready  (config_ready),
    .buffer_room   (buffer_room),
    .chain_overflow(chain_overflow),
    .word_data     (word_data),
    .write_enable  (),
    .event_close   (),
    .event_number  (),
    .event_seen    (),
    .overflow_add  ()
  );

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Record the word and the valid bit of the cycle before each edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
    word_last <= word_data;
    valid_last <= fit_valid;
  end

  always_comb begin
    if (started) begin
      word_held: assert (valid_last || word_data == word_last);
    end
  end

endmodule
