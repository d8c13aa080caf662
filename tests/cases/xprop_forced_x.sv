`timescale 1ns/1ps
// Bad input for the four-state check: out_valid forced to X

module xprop_forced_x;

  xprop_tb bench ();

  initial begin
    wait (bench.checking);
    repeat (20) @(negedge bench.clk);
    $display("xprop case: forcing out_valid to X");
    force bench.out_valid = 1'bx;
  end

endmodule
