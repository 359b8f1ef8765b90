// A bank of the posted-write buffer never offers its port a row of kind 3
module request_kind (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          link_up,
  input  logic          data_write,
  input  logic [6:0]    data_row,
  input  logic [127:0]  data_value,
  input  logic [15:0]   data_strobe,
  input  logic          control_write,
  input  logic [6:0]    control_row,
  input  logic [127:0]  control_value,
  input  logic          reserve,
  input  logic [1:0]    reserve_len,
  input  logic          refuse,
  input  logic          read_push,
  input  logic [35:0]   read_address,
  input  logic [1:0]    read_len,
  input  logic [5:0]    read_tag,
  input  logic          error_grant,
  input  logic          req_ready
);

  logic       req_valid;
  logic [1:0] req_kind;

  rmg_wbuf_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .link_up       (link_up),
    .data_write    (data_write),
    .data_row      (data_row),
    .data_value    (data_value),
    .data_strobe   (data_strobe),
    .control_write (control_write),
    .control_row   (control_row),
    .control_value (control_value),
    .write_row     (),
    .room          (),
    .reserve       (reserve),
    .reserve_len   (reserve_len),
    .refuse        (refuse),
    .read_push     (read_push),
    .read_address  (read_address),
    .read_len      (read_len),
    .read_tag      (read_tag),
    .read_space    (),
    .error_request (),
    .error_tag     (),
    .error_grant   (error_grant),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_kind      (req_kind),
    .req_last      (),
    .req_data      (),
    .discard       ()
  );

  always_comb begin
    assert (!req_valid || req_kind != 2'd3);
  end

endmodule

// The SRAM macro is left empty, and its undriven read data is made free.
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
endmodule
