`timescale 1ns/1ps
// Partition input rule, bound into every gdr_chain

// After an end-of-event the replay sends nothing for D unfrozen edges. Every stage has then emitted
// its kept track before the next end-of-event can reach its slot, so a stage never drains with an
// end-of-event in its slot.
module gdr_chain_input_check #(
  parameter int DEPTH = gdr_pkg::CHAIN_DEPTH
) (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic in_eoe,
  input logic stall
);

  logic stall_seen;
  logic end_behind;
  int unfrozen;

  // Count the empty unfrozen edges after each end-of-event, as the partition's stall register sees them
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_seen <= 1'b0;
      end_behind <= 1'b0;
      unfrozen <= 0;
    end else begin
      stall_seen <= stall;
      if (!stall_seen) begin
        if (end_behind && in_eoe && unfrozen < DEPTH)
          $display("BENCH FAIL %m: end-of-event taken at unfrozen edge %0d after the last one, expected %0d or later",
                   unfrozen + 1, DEPTH + 1);
        if (end_behind && in_valid && unfrozen < DEPTH)
          $display("BENCH FAIL %m: track taken at unfrozen edge %0d after an end-of-event, expected %0d or later",
                   unfrozen + 1, DEPTH + 1);
        if (in_eoe) begin
          end_behind <= 1'b1;
          unfrozen <= 0;
        end else if (in_valid) begin
          end_behind <= 1'b0;
        end else if (unfrozen < DEPTH) begin
          unfrozen <= unfrozen + 1;
        end
      end
    end
  end

endmodule

bind gdr_chain gdr_chain_input_check u_input_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .in_valid(in_valid),
  .in_eoe  (in_eoe),
  .stall   (stall)
);
