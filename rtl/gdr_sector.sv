// Sector datapath

module gdr_sector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] fit_data,
  input  logic        fit_valid,
  input  logic        fit_eoe,
  input  logic        sector_enable,
  input  logic [2:0]  threshold,
  input  logic        config_ready,
  output logic        event_seen,
  output logic [1:0]  overflow_add,
  output logic [63:0] chain_data,
  output logic        chain_valid,
  output logic        chain_eoe,
  output logic [2:0]  chain_threshold,
  output logic        chain_stall,
  input  logic [63:0] kept_data,
  input  logic        kept_valid,
  input  logic        kept_last,
  input  logic        chain_overflow,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic [7:0]  head_event,
  input  logic        pop
);

  logic [63:0] word_data;
  logic        write_enable;
  logic [8:0]  write_pointer;
  logic        event_close;
  logic [7:0]  event_number;
  logic        buffer_room;
  logic        end_valid;
  logic [7:0]  end_limit;
  logic [7:0]  end_event;
  logic        end_pop;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        chain_frozen;

  gdr_sector_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .fit_data      (fit_data),
    .fit_valid     (fit_valid),
    .fit_eoe       (fit_eoe),
    .sector_enable (sector_enable),
    .config_ready  (config_ready),
    .buffer_room   (buffer_room),
    .chain_overflow(chain_overflow),
    .word_data     (word_data),
    .write_enable  (write_enable),
    .event_close   (event_close),
    .event_number  (event_number),
    .event_seen    (event_seen),
    .overflow_add  (overflow_add)
  );

  gdr_event_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .event_close  (event_close),
    .event_number (event_number),
    .read_enable  (read_enable),
    .end_pop      (end_pop),
    .write_pointer(write_pointer),
    .buffer_room  (buffer_room),
    .end_valid    (end_valid),
    .end_limit    (end_limit),
    .end_event    (end_event)
  );

  gdr_event_ram u_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_pointer[7:0]),
    .write_data   (word_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  gdr_replay u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .threshold      (threshold),
    .write_enable   (write_enable),
    .write_pointer  (write_pointer),
    .end_valid      (end_valid),
    .end_limit      (end_limit),
    .end_event      (end_event),
    .end_pop        (end_pop),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .chain_stall    (chain_stall),
    .chain_frozen   (chain_frozen),
    .chain_data     (chain_data),
    .chain_valid    (chain_valid),
    .chain_eoe      (chain_eoe),
    .chain_threshold(chain_threshold),
    .pop            (pop),
    .head_last      (head_last),
    .head_event     (head_event)
  );

  gdr_drain_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .kept_data   (kept_data),
    .kept_valid  (kept_valid),
    .kept_last   (kept_last),
    .chain_frozen(chain_frozen),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_last   (head_last),
    .chain_stall (chain_stall)
  );

endmodule
