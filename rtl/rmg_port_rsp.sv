// Responder: forwards done reads in accept order, one beat a cycle, through the port's output register
module rmg_port_rsp #(
  parameter int DEPTH = 16,
  localparam int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // head of the accept order
  input  logic         head_valid,
  input  logic [ENTRY_BITS-1:0] head_entry,
  input  logic [5:0]   head_tag,
  input  logic [1:0]   head_len,
  input  logic         head_done,
  input  logic         head_error,
  output logic         pop,

  // receive buffer
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic [1:0]   read_beat,
  input  logic [127:0] read_data,

  // responses to the top
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [5:0]   rsp_tag,
  output logic [1:0]   rsp_beat,
  output logic         rsp_error,
  output logic [127:0] rsp_data
);

  logic [1:0] beat;
  logic       send;

  assign send = head_valid && head_done && (!rsp_valid || rsp_ready);
  assign pop = send && beat == head_len;
  assign read_entry = head_entry;
  assign read_beat = beat;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat <= '0;
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_beat <= '0;
      rsp_error <= 1'b0;
    end else if (send) begin
      beat <= pop ? 2'd0 : beat + 2'd1;
      rsp_valid <= 1'b1;
      rsp_tag <= head_tag;
      rsp_beat <= beat;
      rsp_error <= head_error;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      rsp_data <= head_error ? 128'd0 : read_data;
    end
  end

endmodule
