// Two-flop synchronizer for a toggle, with a pulse for each change seen.
module cde_toggle_sync (
  input  logic clk,
  input  logic toggle_in,
  output logic change
);

  logic stage1_q;
  logic stage2_q;
  logic seen_q;

  // No reset: the seen copy follows the toggle through a reset of either domain, so a change made
  // before the reset ended is not reported after it.
  always_ff @(posedge clk) begin
    stage1_q <= toggle_in;
    stage2_q <= stage1_q;
    seen_q   <= stage2_q;
  end

  assign change = stage2_q ^ seen_q;

endmodule
