// CRC-16 of one flit: polynomial 0x1021, start value 0xFFFF, sop first and then data from bit 63 down
module rmg_port_crc (
  input  logic        sop,
  input  logic [63:0] data,
  output logic [15:0] crc
);

  logic [64:0] message;

  assign message = {sop, data};

  always_comb begin
    crc = 16'hFFFF;
    for (int i = 64; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ message[i]) ? 16'h1021 : 16'h0000);
    end
  end

endmodule
