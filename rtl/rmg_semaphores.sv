// Test-and-set semaphores of the register space
module rmg_semaphores (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       access,
  input  logic       write,
  input  logic [4:0] index,
  input  logic       write_value,
  output logic       value
);

  logic [31:0] taken;

  assign value = taken[index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 32'd0;
    end else if (access) begin
      taken[index] <= write ? write_value : 1'b1;
    end
  end

endmodule
