// Reset synchronizer: an asynchronous active-low pin to a synchronous active-low reset
module rmg_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  // No flop has an asynchronous reset, so assertion also takes two edges.
  // The clock keeps running during reset, which the minimum reset lengths allow for.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  assign reset_n = stage2;

endmodule
