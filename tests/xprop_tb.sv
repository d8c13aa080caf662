`timescale 1ns/1ps
// Four-state check after reset

module xprop_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic s_axi_aresetn;
  int cycle = 0;
  bit checking = 0;
  int unknown = 0;

  wire reg_clk_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [63:0] out_data;
  wire [1:0] out_sector;
  wire [7:0] out_event;
  wire out_last;
  wire out_valid;
  wire [7:0] scan_out;

  gdr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .reg_clk_out(reg_clk_out),
    .s_axi_awaddr(8'h00),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(8'h00),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .fit0_data(64'h0),
    .fit0_valid(1'b0),
    .fit0_eoe(1'b0),
    .fit1_data(64'h0),
    .fit1_valid(1'b0),
    .fit1_eoe(1'b0),
    .fit2_data(64'h0),
    .fit2_valid(1'b0),
    .fit2_eoe(1'b0),
    .fit3_data(64'h0),
    .fit3_valid(1'b0),
    .fit3_eoe(1'b0),
    .out_data(out_data),
    .out_sector(out_sector),
    .out_event(out_event),
    .out_last(out_last),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #6.6665 clk = ~clk;

  always @(posedge clk) cycle++;

  // Check every control output at each falling edge once the resets have acted
  always @(negedge clk) begin
    if (checking) begin
      logic [10:0] controls;
      controls = {out_valid, out_last, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                  s_axi_rvalid, reg_clk_out, out_sector, 1'b0};
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 5)
          $display("xprop: cycle %0d: out_valid %b out_last %b awready %b wready %b bvalid %b arready %b rvalid %b reg_clk_out %b out_sector %b",
                   cycle, out_valid, out_last, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                   s_axi_rvalid, reg_clk_out, out_sector);
      end
    end
  end

  // Start from X, apply both resets, then watch
  initial begin
    rst_n = 1'bx;
    s_axi_aresetn = 1'bx;
    #1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    $display("xprop: resets released at cycle %0d", cycle);
    repeat (12) @(negedge clk);
    checking = 1;
    repeat (200) @(negedge clk);
    if (unknown == 0) begin
      $display("XPROP PASS: no control output was X or Z for 200 cycles after reset");
    end else begin
      $display("XPROP FAIL: control outputs were X or Z in %0d cycles after reset", unknown);
      $error("control outputs X or Z after reset");
    end
    $finish;
  end

endmodule
