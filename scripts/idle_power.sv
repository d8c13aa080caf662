// Idle testbench for the gate-level top

`timescale 1ns / 1ps

module idle_tb;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  int   reset_cycles = 20;
  int   settle_cycles = 200;
  int   window_cycles = 2000;
  real  window_start;
  string vcd_file;

  gdr_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axi_aresetn(s_axi_aresetn),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     ()
  );

  always #(PERIOD / 2) clk = ~clk;

  // Dump the nets of the top and of each partition, one level deep, for the window
  // after reset. The window opens mid-cycle, away from both clock edges.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "idle_tb: give +vcd=FILE");
    end
    void'($value$plusargs("reset=%d", reset_cycles));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    $display("idle_tb: reset %0d cycles, settle %0d, window %0d", reset_cycles, settle_cycles, window_cycles);
    // Release the core reset first, so that the register clock runs while the AXI reset
    // still holds. Released together, the register reset's flag and its synchronizer
    // start unknown in the netlist and never leave it.
    repeat (reset_cycles) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    #(PERIOD / 4) s_axi_aresetn = 1'b1;
    repeat (settle_cycles) @(posedge clk);
    #(PERIOD / 4);
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, idle_tb.dut);
    $dumpvars(1, idle_tb.dut.u_chain0);
    $dumpvars(1, idle_tb.dut.u_chain1);
    $dumpvars(1, idle_tb.dut.u_chain2);
    $dumpvars(1, idle_tb.dut.u_chain3);
    $display("idle_tb: window opens at %0.3f ns", window_start);
    for (int cycle = 0; cycle < window_cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 500 == 0) begin
        $display("idle_tb: cycle %0d of the window", cycle);
      end
    end
    #(PERIOD / 4);
    $dumpflush;
    $display("idle_tb: window closes at %0.3f ns", $realtime);
    $finish;
  end

endmodule
