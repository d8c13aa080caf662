// Sector input

module gdr_sector_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] fit_data,
  input  logic        fit_valid,
  input  logic        fit_eoe,
  input  logic        sector_enable,
  input  logic        config_ready,
  input  logic        buffer_room,
  input  logic        chain_overflow,
  output logic [63:0] word_data,
  output logic        write_enable,
  output logic        event_close,
  output logic [7:0]  event_number,
  output logic        event_seen,
  output logic [1:0]  overflow_add
);

  logic       word_valid;
  logic       word_eoe;
  logic       resync;
  logic       event_open;
  logic       event_admitted;
  logic [7:0] word_count;
  logic       new_word;
  logic       first_word;
  logic       admitted;
  logic       dropped;
  logic       counted_eoe;

  // Sample the fitter port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_eoe <= 1'b0;
    end else begin
      word_valid <= fit_valid;
      word_eoe <= fit_eoe;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= fit_data;
  end

  // Admit or drop
  assign new_word = word_valid & ~resync;
  assign first_word = new_word & ~event_open;
  assign admitted = first_word ? (sector_enable & config_ready & buffer_room) : event_admitted;
  assign write_enable = new_word & admitted & ~word_count[7];
  assign dropped = word_valid & ~write_enable;

  // Close the event
  assign counted_eoe = word_eoe & ~resync;
  assign event_close = counted_eoe & (word_valid | event_open) & admitted;

  // Track the open event. A reset leaves the input resynchronizing, so words up
  // to and including the next end-of-event are dropped and that end-of-event
  // is not counted, because the event's head may have been lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      event_open <= 1'b0;
      event_admitted <= 1'b0;
      word_count <= 8'd0;
      event_number <= 8'd0;
    end else begin
      if (word_eoe) begin
        resync <= 1'b0;
      end
      if (counted_eoe) begin
        event_open <= 1'b0;
        word_count <= 8'd0;
        event_number <= event_number + 8'd1;
      end else if (new_word) begin
        event_open <= 1'b1;
        event_admitted <= admitted;
        word_count <= word_count + {7'd0, write_enable};
      end
    end
  end

  // Register the counter increments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      overflow_add <= 2'd0;
    end else begin
      event_seen <= counted_eoe;
      overflow_add <= {1'b0, dropped} + {1'b0, chain_overflow};
    end
  end

endmodule
