// Link port partition: packs top requests into flits, tracks reads and crosses to the link clock
module rmg_port #(
  parameter int TRACKER_DEPTH = 16
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_lnk,
  input  logic         rst_lnk_n,

  // requests from the top
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_kind,
  input  logic         req_last,
  input  logic [127:0] req_data,

  // responses to the top
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [5:0]   rsp_tag,
  output logic [1:0]   rsp_beat,
  output logic         rsp_error,
  output logic [127:0] rsp_data,

  // configuration and status
  input  logic [15:0]  cfg_timeout,
  output logic         stat_link_up,
  output logic         stat_crc_error,
  output logic         stat_timeout,
  output logic         stat_stale,

  // PHY transmit
  output logic         lnk_tx_valid,
  output logic         lnk_tx_sop,
  output logic [63:0]  lnk_tx_data,
  output logic [15:0]  lnk_tx_crc,
  input  logic         lnk_tx_credit,

  // PHY receive
  input  logic         lnk_rx_valid,
  input  logic         lnk_rx_sop,
  input  logic [63:0]  lnk_rx_data,
  input  logic [15:0]  lnk_rx_crc,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in_core,
  output logic [1:0]   scan_out_core,
  input  logic [3:0]   scan_in_lnk,
  output logic [3:0]   scan_out_lnk
);

  // body to follow

endmodule
