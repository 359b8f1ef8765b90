// Two-port 128x64 register file: one read and one write port on one clock
module rmg_sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Enables are held off during scan shift so that the array keeps its contents
  // and its read port does not toggle on shift patterns.
  logic read_enable_gated;
  logic write_enable_gated;

  assign read_enable_gated = read_enable & ~scan_en;
  assign write_enable_gated = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable_gated),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable_gated),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
