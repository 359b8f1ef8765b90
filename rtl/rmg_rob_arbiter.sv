// Write-port arbiter of one reorder-buffer SRAM pair: the urgent requester first, then round robin
module rmg_rob_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic [7:0] urgent,
  output logic [7:0] grant
);

  logic [7:0] above_last;
  logic [7:0] request_above;
  logic [7:0] first_above;
  logic [7:0] first_any;
  logic [7:0] round_robin;
  logic [7:0] grant_shifted;

  // round robin from the port after the last grant
  assign request_above = request & above_last;
  assign first_above = request_above & (~request_above + 8'd1);
  assign first_any = request & (~request + 8'd1);
  assign round_robin = (request_above != 8'd0) ? first_above : first_any;

  assign grant = (urgent != 8'd0) ? urgent : round_robin;

  // ports above the granted one
  assign grant_shifted = grant << 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 8'd0;
    end else if (grant != 8'd0) begin
      above_last <= ~(grant_shifted - 8'd1);
    end
  end

  // The checks start at the first reset, since gate-level runs begin from random register states.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((urgent & (urgent - 8'd1)) == 8'd0)
        else $error("rmg_rob_arbiter: more than one urgent request");
      assert ((urgent & ~request) == 8'd0)
        else $error("rmg_rob_arbiter: urgent without request");
    end
  end

endmodule
