// Event buffer write side

module gdr_event_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic       event_close,
  input  logic [7:0] event_number,
  input  logic       read_enable,
  input  logic       end_pop,
  output logic [8:0] write_pointer,
  output logic       buffer_room,
  output logic       end_valid,
  output logic [7:0] end_limit,
  output logic [7:0] end_event
);

  localparam int ENTRIES = gdr_pkg::END_QUEUE_ENTRIES;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [8:0]               free_count;
  logic [POINTER_WIDTH-1:0] end_write;
  logic [POINTER_WIDTH-1:0] end_read;
  logic [COUNT_WIDTH-1:0]   end_count;
  logic                     end_full;
  logic [ENTRIES-1:0]       end_load;
  logic [7:0]               limit_word [ENTRIES];
  logic [7:0]               event_word [ENTRIES];

  // Count free entries, freed as the read port takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      free_count <= 9'd256;
    end else begin
      write_pointer <= write_pointer + {8'd0, write_enable};
      free_count <= free_count + {8'd0, read_enable} - {8'd0, write_enable};
    end
  end

  // Admit only with room for a whole event and an end-address entry
  assign end_full = (end_count == COUNT_WIDTH'(ENTRIES));
  assign buffer_room = (free_count[8] | free_count[7]) & ~end_full;

  // Queue the address after each event's last word, with the event number
  assign end_load = {ENTRIES{event_close}} & (ENTRIES'(1) << end_write);

  for (genvar index = 0; index < ENTRIES; index++) begin : g_end
    logic       entry_clk;
    logic [7:0] limit_stored;
    logic [7:0] event_stored;

    gdr_clock_gate u_gate (
      .clk        (clk),
      .enable     (end_load[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      limit_stored <= write_pointer[7:0] + {7'd0, write_enable};
      event_stored <= event_number;
    end

    assign limit_word[index] = limit_stored;
    assign event_word[index] = event_stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_write <= '0;
      end_read <= '0;
      end_count <= '0;
    end else begin
      end_write <= end_write + POINTER_WIDTH'(event_close);
      end_read <= end_read + POINTER_WIDTH'(end_pop);
      end_count <= end_count + COUNT_WIDTH'(event_close) - COUNT_WIDTH'(end_pop);
    end
  end

  assign end_valid = (end_count != '0);
  assign end_limit = limit_word[end_read];
  assign end_event = event_word[end_read];

`ifndef SYNTHESIS
  // Judge the bounds only once a reset has cleared the counts, because a
  // netlist simulation may start from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the queue bounds
  always_comb begin
    if (rst_n && reset_seen) begin
      assert final (!(event_close && end_full)) else $error("end-address queue overflow");
      assert final (!(end_pop && !end_valid)) else $error("end-address queue underflow");
      assert final (!(write_enable && free_count == 9'd0)) else $error("event buffer overrun");
    end
  end
`endif

endmodule
