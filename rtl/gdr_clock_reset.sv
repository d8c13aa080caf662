// Clocks and resets

module gdr_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic reg_clk,
  output logic reg_clk_out,
  output logic reg_rst_n,
  output logic reg_reset_pending,
  output logic config_ready
);

  logic core_reset_sync_n;
  logic reg_clock_enable;
  logic reg_reset_first;
  logic reg_reset_active;
  logic pending_core;

  // Synchronize the core reset for assertion and release. The flops carry no
  // asynchronous reset, so the toggle flop below can only clear at a clock edge.
  gdr_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_reset_sync_n)
  );

  assign core_rst_n = core_reset_sync_n || test_mode;

  // divide by two
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_clock_enable <= 1'b0;
    end else begin
      reg_clock_enable <= !reg_clock_enable;
    end
  end

  // Gate the register clock. The latch holds the enable through the high
  // phase, so a core reset stops the clock only after a whole pulse.
  gdr_clock_gate u_reg_clock_gate (
    .clk        (clk),
    .enable     (reg_clock_enable),
    .test_enable(test_mode),
    .gated_clk  (reg_clk)
  );

  assign reg_clk_out = reg_clk;

  // Set the pending flag at once and keep it until the register logic has
  // seen its reset. A reset given while reg_clk is stopped is then applied
  // when the clock restarts. Both synchronizer stages must hold the reset
  // before the flag clears, because at power-up a stale 1 in the last stage
  // alone would end the reset before it reached the register logic.
  always_ff @(posedge reg_clk or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      reg_reset_pending <= 1'b1;
    end else if (reg_reset_active && reg_reset_first) begin
      reg_reset_pending <= 1'b0;
    end
  end

  // synchronize register reset
  always_ff @(posedge reg_clk) begin
    reg_reset_first <= reg_reset_pending;
    reg_reset_active <= reg_reset_first;
  end

  assign reg_rst_n = !reg_reset_active || test_mode;

  // bring pending flag to core
  gdr_sync #(
    .RESET_VALUE(1'b1)
  ) u_pending_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (reg_reset_pending),
    .q    (pending_core)
  );

  assign config_ready = !pending_core && reg_rst_n;

endmodule
