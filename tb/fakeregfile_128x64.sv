// Behavioural model of the kit's fakeregfile_128x64 with its LEF pin names
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // write through the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The controllers never read a row in the cycle that it is written, so such a read is flagged.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      assert (!(wen_in && waddr_in == raddr_in && wmask_in != 64'd0))
        else $error("fakeregfile_128x64: row %0d read and written in one cycle", raddr_in);
    end
  end

endmodule
