`timescale 1ns/1ps
// Bad input for the partition input rule: a second end-of-event right behind the first

module chain_gap_forced;

  gdr_tb bench ();

  // Force an end-of-event into partition 1 five edges after one has entered it
  initial begin
    wait (bench.checking);
    @(posedge bench.clk iff bench.dut.u_chain1.in_eoe === 1'b1);
    repeat (5) @(negedge bench.clk);
    $display("chain gap case: forcing in_eoe of u_chain1 high for one cycle");
    force bench.dut.u_chain1.in_eoe = 1'b1;
    @(negedge bench.clk);
    release bench.dut.u_chain1.in_eoe;
  end

endmodule
