// AXI4-Lite register file

module gdr_registers
  import gdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      s_axi_aresetn,
  input  logic                      reset_pending,
  input  logic                      scan_en,

  input  logic [AXI_ADDR_WIDTH-1:0] s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AXI_DATA_WIDTH-1:0] s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [AXI_ADDR_WIDTH-1:0] s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [AXI_DATA_WIDTH-1:0] s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,

  input  logic [31:0]               event_count    [SECTORS],
  input  logic [31:0]               overflow_count [SECTORS],
  output logic [2:0]                threshold,
  output logic [SECTORS-1:0]        sector_enable,
  output logic [SECTORS-1:0]        counter_clear
);

  localparam logic [AXI_ADDR_WIDTH-1:0] THRESHOLD_ADDRESS = 8'h00;
  localparam logic [AXI_ADDR_WIDTH-1:0] SECTOR_ENABLE_ADDRESS = 8'h04;
  localparam logic [AXI_ADDR_WIDTH-1:0] CHAIN_DEPTH_ADDRESS = 8'h08;
  localparam logic [AXI_ADDR_WIDTH-1:0] COUNTER_CLEAR_ADDRESS = 8'h0C;
  localparam logic [AXI_ADDR_WIDTH-1:0] EVENT_COUNT_ADDRESS = 8'h10;
  localparam logic [AXI_ADDR_WIDTH-1:0] OVERFLOW_COUNT_ADDRESS = 8'h20;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [SECTORS-1:0] SECTOR_ENABLE_RESET = '1;

  logic                      transfer_allowed;

  logic                      write_address_full;
  logic                      write_data_full;
  logic                      write_response_valid;
  logic                      write_error;
  logic                      write_address_open;
  logic                      write_data_open;
  logic                      write_address_load;
  logic                      write_data_load;
  logic                      write_address_clk;
  logic                      write_data_clk;
  logic [AXI_ADDR_WIDTH-1:0] write_address;
  logic [SECTORS-1:0]        write_value;
  logic                      write_byte0;
  logic                      write_commit;

  logic                      threshold_select;
  logic                      threshold_in_range;
  logic                      threshold_write;
  logic                      threshold_load;
  logic                      threshold_clk;
  logic                      sector_enable_write;
  logic                      sector_enable_load;
  logic                      sector_enable_clk;
  logic                      counter_clear_write;
  logic                      commit_error;

  logic                      read_response_valid;
  logic                      read_load;
  logic                      read_gate_open;
  logic                      read_clk;
  logic [AXI_DATA_WIDTH-1:0] read_value;
  logic                      read_error;
  logic                      read_error_q;

  // Mask the handshake outputs with the raw reset as well, so that no
  // transfer is accepted between the reset pin and the synchronized reset.
  assign transfer_allowed = s_axi_aresetn && rst_n && !reset_pending;

  // write channel handshake
  assign write_address_open = !write_address_full && !write_response_valid;
  assign write_data_open = !write_data_full && !write_response_valid;

  assign s_axi_awready = write_address_open && transfer_allowed;
  assign s_axi_wready = write_data_open && transfer_allowed;
  assign s_axi_bvalid = write_response_valid && transfer_allowed;
  assign s_axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;

  assign write_commit = write_address_full && write_data_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      write_response_valid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (write_commit) begin
        write_address_full <= 1'b0;
      end else if (s_axi_awvalid && s_axi_awready) begin
        write_address_full <= 1'b1;
      end

      if (write_commit) begin
        write_data_full <= 1'b0;
      end else if (s_axi_wvalid && s_axi_wready) begin
        write_data_full <= 1'b1;
      end

      if (write_commit) begin
        write_response_valid <= 1'b1;
        write_error <= commit_error;
      end else if (s_axi_bvalid && s_axi_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  // Capture address and data whenever the channel is open, even while the
  // handshake is masked. Only the full flags decide what is used, and the
  // gate enables stay free of the raw reset pin.
  assign write_address_load = s_axi_awvalid && write_address_open;
  assign write_data_load = s_axi_wvalid && write_data_open;

  gdr_clock_gate u_write_address_gate (
    .clk        (clk),
    .enable     (write_address_load),
    .test_enable(scan_en),
    .gated_clk  (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= s_axi_awaddr;
  end

  // keep the bits that a register takes
  gdr_clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (write_data_load),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_value <= s_axi_wdata[SECTORS-1:0];
    write_byte0 <= s_axi_wstrb[0];
  end

  // decode write
  assign threshold_select = write_address == THRESHOLD_ADDRESS;
  assign threshold_in_range = write_value[2:0] >= THRESHOLD_MIN && write_value[2:0] <= THRESHOLD_MAX;

  assign threshold_write = write_commit && threshold_select && write_byte0 && threshold_in_range;
  assign sector_enable_write = write_commit && write_address == SECTOR_ENABLE_ADDRESS && write_byte0;
  assign counter_clear_write = write_commit && write_address == COUNTER_CLEAR_ADDRESS && write_byte0;

  always_comb begin
    case (write_address)
      THRESHOLD_ADDRESS: commit_error = write_byte0 && !threshold_in_range;
      SECTOR_ENABLE_ADDRESS: commit_error = 1'b0;
      COUNTER_CLEAR_ADDRESS: commit_error = 1'b0;
      default: commit_error = 1'b1;
    endcase
  end

  // Open the gates while the register reset is asserted, so that the reset also lands at a
  // clock edge. A reset that is already asserted when simulation starts gives no edge of
  // its own, and the register would keep its start value in a two-state simulator.
  assign threshold_load = threshold_write || !rst_n;
  assign sector_enable_load = sector_enable_write || !rst_n;

  // threshold register
  gdr_clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (threshold_load),
    .test_enable(scan_en),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= write_value[2:0];
    end
  end

  // sector enable register
  gdr_clock_gate u_sector_enable_gate (
    .clk        (clk),
    .enable     (sector_enable_load),
    .test_enable(scan_en),
    .gated_clk  (sector_enable_clk)
  );

  always_ff @(posedge sector_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_enable <= SECTOR_ENABLE_RESET;
    end else begin
      sector_enable <= write_value;
    end
  end

  // Pulse the counter clear for one register cycle. The counters act on its
  // first core cycle only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else if (counter_clear_write) begin
      counter_clear <= write_value;
    end else begin
      counter_clear <= '0;
    end
  end

  // read channel handshake
  assign s_axi_arready = !read_response_valid && transfer_allowed;
  assign s_axi_rvalid = read_response_valid && transfer_allowed;
  assign s_axi_rresp = read_error_q ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_response_valid <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_response_valid <= 1'b1;
    end else if (s_axi_rvalid && s_axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  // select read value
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (s_axi_araddr)
      THRESHOLD_ADDRESS: read_value[2:0] = threshold;
      SECTOR_ENABLE_ADDRESS: read_value[SECTORS-1:0] = sector_enable;
      CHAIN_DEPTH_ADDRESS: read_value = CHAIN_DEPTH;
      COUNTER_CLEAR_ADDRESS: read_value = '0;
      EVENT_COUNT_ADDRESS + 8'h0: read_value = event_count[0];
      EVENT_COUNT_ADDRESS + 8'h4: read_value = event_count[1];
      EVENT_COUNT_ADDRESS + 8'h8: read_value = event_count[2];
      EVENT_COUNT_ADDRESS + 8'hC: read_value = event_count[3];
      OVERFLOW_COUNT_ADDRESS + 8'h0: read_value = overflow_count[0];
      OVERFLOW_COUNT_ADDRESS + 8'h4: read_value = overflow_count[1];
      OVERFLOW_COUNT_ADDRESS + 8'h8: read_value = overflow_count[2];
      OVERFLOW_COUNT_ADDRESS + 8'hC: read_value = overflow_count[3];
      default: read_error = 1'b1;
    endcase
  end

  // Capture the read value at the accepting edge. Like the write side, the
  // gate enable ignores the reset mask. The register is reset so that no
  // response output is unknown after reset.
  assign read_load = s_axi_arvalid && !read_response_valid;

  assign read_gate_open = read_load || !rst_n;

  gdr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_gate_open),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
      read_error_q <= 1'b0;
    end else begin
      s_axi_rdata <= read_value;
      read_error_q <= read_error;
    end
  end

endmodule
