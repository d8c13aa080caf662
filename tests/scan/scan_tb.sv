// Scan shift testbench for the gate-level top

`timescale 1ns / 1ps

module scan_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic       clk = 1'b0;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // One stimulus line per cycle: scan_en, then scan_in[7:0]
  logic [8:0] stimulus [0:65535];
  int         cycles;
  int         trace;
  string      stimulus_file;
  string      trace_file;

  gdr_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .s_axi_aresetn(1'b1),
    .reg_clk_out  (),
    .s_axi_awaddr (8'h00),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata  (32'h0),
    .s_axi_wstrb  (4'h0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_bresp  (),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_araddr (8'h00),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .fit0_data    (64'h0),
    .fit0_valid   (1'b0),
    .fit0_eoe     (1'b0),
    .fit1_data    (64'h0),
    .fit1_valid   (1'b0),
    .fit1_eoe     (1'b0),
    .fit2_data    (64'h0),
    .fit2_valid   (1'b0),
    .fit2_eoe     (1'b0),
    .fit3_data    (64'h0),
    .fit3_valid   (1'b0),
    .fit3_eoe     (1'b0),
    .out_data     (),
    .out_sector   (),
    .out_event    (),
    .out_last     (),
    .out_valid    (),
    .out_ready    (1'b1),
    .scan_en      (scan_en),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Drive each cycle's inputs at the falling edge, and write scan_out just before the
  // rising edge, so each trace line holds the state after the edge before it.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: give +stimulus=FILE +trace=FILE +cycles=N");
    end
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan_tb: %0d cycles from %s", cycles, stimulus_file);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      {scan_en, scan_in} = stimulus[cycle];
      #(SHIFT_PERIOD / 2 - 1.0);
      $fdisplay(trace, "%b", scan_out);
      if (cycle % 2000 == 0) begin
        $display("scan_tb: cycle %0d", cycle);
      end
    end
    $fclose(trace);
    $display("scan_tb: done");
    $finish;
  end

endmodule
