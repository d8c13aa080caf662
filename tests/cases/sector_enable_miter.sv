// SECTOR_ENABLE against config_ready in the sector input

module sector_enable_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] fit_data,
  input  logic        fit_valid,
  input  logic        fit_eoe,
  input  logic        enable_a,
  input  logic        enable_other,
  input  logic        config_ready,
  input  logic        buffer_room,
  input  logic        chain_overflow
);

  logic        enable_b;
  logic [63:0] word_data_a;
  logic [63:0] word_data_b;
  logic        write_enable_a;
  logic        write_enable_b;
  logic        event_close_a;
  logic        event_close_b;
  logic [7:0]  event_number_a;
  logic [7:0]  event_number_b;
  logic        event_seen_a;
  logic        event_seen_b;
  logic [1:0]  overflow_add_a;
  logic [1:0]  overflow_add_b;
  logic        started = 1'b0;

  // Let the two enables differ only while config_ready is low
`ifdef ANY_CYCLE
  assign enable_b = enable_other;
`else
  assign enable_b = config_ready ? enable_a : enable_other;
`endif

  // two copies of the sector input
  gdr_sector_input u_a (
    .clk           (clk),
    .rst_n         (rst_n),
`ifdef WORD_GATE
    .scan_en       (1'b0),
`endif
    .fit_data      (fit_data),
    .fit_valid     (fit_valid),
    .fit_eoe       (fit_eoe),
    .sector_enable (enable_a),
    .config_ready  (config_ready),
    .buffer_room   (buffer_room),
    .chain_overflow(chain_overflow),
    .word_data     (word_data_a),
    .write_enable  (write_enable_a),
    .event_close   (event_close_a),
    .event_number  (event_number_a),
    .event_seen    (event_seen_a),
    .overflow_add  (overflow_add_a)
  );

  gdr_sector_input u_b (
    .clk           (clk),
    .rst_n         (rst_n),
`ifdef WORD_GATE
    .scan_en       (1'b0),
`endif
    .fit_data      (fit_data),
    .fit_valid     (fit_valid),
    .fit_eoe       (fit_eoe),
    .sector_enable (enable_b),
    .config_ready  (config_ready),
    .buffer_room   (buffer_room),
    .chain_overflow(chain_overflow),
    .word_data     (word_data_b),
    .write_enable  (write_enable_b),
    .event_close   (event_close_b),
    .event_number  (event_number_b),
    .event_seen    (event_seen_b),
    .overflow_add  (overflow_add_b)
  );

  // Start both copies from reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare every output and register once out of reset
  // The word register has no reset and, with its clock gate, loads only valid words, so it
  // is compared where it is written to the buffer.
  always_comb begin
    if (started) begin
      assert (write_enable_a == write_enable_b);
      assert (event_close_a == event_close_b);
      assert (!write_enable_a || word_data_a == word_data_b);
      assert (event_number_a == event_number_b);
      assert (event_seen_a == event_seen_b);
      assert (overflow_add_a == overflow_add_b);
      assert (u_a.word_valid == u_b.word_valid);
      assert (u_a.word_eoe == u_b.word_eoe);
      assert (u_a.resync == u_b.resync);
      assert (u_a.event_open == u_b.event_open);
      assert (u_a.event_admitted == u_b.event_admitted);
      assert (u_a.word_count == u_b.word_count);
    end
  end

endmodule
