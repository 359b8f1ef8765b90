// Link port partition: packs the top's request rows into flits, tracks reads and crosses to the link clock.
// The packer, tracker and responder run on clk_core and the transmitter and receiver on clk_lnk. Flits cross
// through the transmit FIFO, and response beats through the receive buffer, one entry per tracked read. Link
// control carries either domain's reset to the other side and runs the INIT handshake that brings the link up.
module rmg_port #(
  parameter int TRACKER_DEPTH = 10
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in_core,
  output logic [1:0]   scan_out_core,
  input  logic [3:0]   scan_in_lnk,
  output logic [3:0]   scan_out_lnk
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH);

  // Scan chains are stitched after placement, so their outputs are tied low here and the inputs and scan_en
  // are read only by the inserted scan flops.
  assign scan_out_core = '0;
  assign scan_out_lnk = '0;

  // reset bridge and link state
  logic        core_crossing_rst_n;
  logic        core_run;
  logic        core_up;
  logic        link_rst_n;
  logic        link_crossing_rst_n;
  logic        link_up;
  logic        down_request;
  logic        sync_request;
  logic        sync_request_link;
  logic        sync_done;
  logic        sync_done_core;
  logic        stale_core;
  logic        fifo_not_empty;
  logic        init_ack;
  logic        credit_timeout;
  logic        init_send;
  logic [7:0]  init_sequence;
  logic        init_waiting;
  logic        crc_event;
  logic        stale_event;

  assign stat_link_up = core_up;

  rmg_port_link_ctrl u_link_ctrl (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_lnk             (clk_lnk),
    .rst_lnk_n           (rst_lnk_n),
    .core_crossing_rst_n (core_crossing_rst_n),
    .core_run            (core_run),
    .core_up             (core_up),
    .down_request        (down_request),
    .sync_request        (sync_request),
    .sync_done_core      (sync_done_core),
    .stale_core          (stale_core),
    .stat_crc_error      (stat_crc_error),
    .stat_stale          (stat_stale),
    .link_rst_n          (link_rst_n),
    .link_crossing_rst_n (link_crossing_rst_n),
    .link_up             (link_up),
    .sync_request_link   (sync_request_link),
    .sync_done           (sync_done),
    .fifo_empty          (!fifo_not_empty),
    .init_ack            (init_ack),
    .credit_timeout      (credit_timeout),
    .init_send           (init_send),
    .init_sequence       (init_sequence),
    .init_waiting        (init_waiting),
    .crc_event           (crc_event),
    .stale_event         (stale_event)
  );

  // core side: packer, tracker and responder
  logic                          alloc_ready_next;
  logic [ENTRY_BITS-1:0]         alloc_entry;
  logic [1:0]                    alloc_gen;
  logic                          alloc_valid;
  logic [5:0]                    alloc_tag;
  logic [1:0]                    alloc_len;
  logic                          send_valid;
  logic [ENTRY_BITS-1:0]         send_entry;
  logic [TRACKER_DEPTH-1:0]      entry_done;
  logic                          sync_insert;
  logic                          sync_pushed;
  logic                          push;
  logic [64:0]                   push_flit;
  logic                          fifo_ready;
  logic [TRACKER_DEPTH-1:0]      pending;
  logic                          consume_valid;
  logic [ENTRY_BITS-1:0]         consume_entry;
  logic [TRACKER_DEPTH-1:0][1:0] status_gen;
  logic [TRACKER_DEPTH-1:0]      status_error;
  logic                          head_valid;
  logic [ENTRY_BITS-1:0]         head_entry;
  logic [5:0]                    head_tag;
  logic [1:0]                    head_len;
  logic                          head_done;
  logic                          head_error;
  logic                          pop;
  logic [ENTRY_BITS-1:0]         read_entry;
  logic [1:0]                    read_beat;
  logic [127:0]                  read_data;

  rmg_port_tx_pack #(
    .DEPTH (TRACKER_DEPTH)
  ) u_tx_pack (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_up          (core_up),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_kind         (req_kind),
    .req_last         (req_last),
    .req_data         (req_data),
    .alloc_ready_next (alloc_ready_next),
    .alloc_entry      (alloc_entry),
    .alloc_gen        (alloc_gen),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_len        (alloc_len),
    .send_valid       (send_valid),
    .send_entry       (send_entry),
    .entry_done       (entry_done),
    .sync_insert      (sync_insert),
    .sync_pushed      (sync_pushed),
    .push             (push),
    .push_flit        (push_flit),
    .fifo_ready       (fifo_ready)
  );

  rmg_port_tracker #(
    .DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_run         (core_run),
    .core_up          (core_up),
    .cfg_timeout      (cfg_timeout),
    .alloc_ready_next (alloc_ready_next),
    .alloc_entry      (alloc_entry),
    .alloc_gen        (alloc_gen),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_len        (alloc_len),
    .send_valid       (send_valid),
    .send_entry       (send_entry),
    .entry_done       (entry_done),
    .pending          (pending),
    .consume_valid    (consume_valid),
    .consume_entry    (consume_entry),
    .status_gen       (status_gen),
    .status_error     (status_error),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_tag         (head_tag),
    .head_len         (head_len),
    .head_done        (head_done),
    .head_error       (head_error),
    .pop              (pop),
    .sync_insert      (sync_insert),
    .sync_pushed      (sync_pushed),
    .sync_request     (sync_request),
    .sync_done        (sync_done_core),
    .down_request     (down_request),
    .stat_timeout     (stat_timeout),
    .stale            (stale_core)
  );

  rmg_port_rsp #(
    .DEPTH (TRACKER_DEPTH)
  ) u_rsp (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_tag   (head_tag),
    .head_len   (head_len),
    .head_done  (head_done),
    .head_error (head_error),
    .pop        (pop),
    .read_entry (read_entry),
    .read_beat  (read_beat),
    .read_data  (read_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_tag    (rsp_tag),
    .rsp_beat   (rsp_beat),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data)
  );

  // crossings: transmit FIFO and receive buffer
  logic         fifo_pop;
  logic [64:0]  fifo_flit;
  logic         write_valid;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [1:0]   write_beat;
  logic [127:0] write_data;
  logic         complete_valid;
  logic [ENTRY_BITS-1:0] complete_entry;
  logic [1:0]   complete_gen;
  logic         complete_error;

  rmg_port_tx_fifo u_tx_fifo (
    .clk_core            (clk_core),
    .core_crossing_rst_n (core_crossing_rst_n),
    .push                (push),
    .push_flit           (push_flit),
    .ready               (fifo_ready),
    .clk_lnk             (clk_lnk),
    .link_crossing_rst_n (link_crossing_rst_n),
    .pop                 (fifo_pop),
    .flit                (fifo_flit),
    .not_empty           (fifo_not_empty),
    .test_mode           (test_mode)
  );

  rmg_port_rx_buffer #(
    .DEPTH (TRACKER_DEPTH)
  ) u_rx_buffer (
    .clk_lnk             (clk_lnk),
    .link_crossing_rst_n (link_crossing_rst_n),
    .write_valid         (write_valid),
    .write_entry         (write_entry),
    .write_beat          (write_beat),
    .write_data          (write_data),
    .complete_valid      (complete_valid),
    .complete_entry      (complete_entry),
    .complete_gen        (complete_gen),
    .complete_error      (complete_error),
    .clk_core            (clk_core),
    .core_crossing_rst_n (core_crossing_rst_n),
    .pending             (pending),
    .consume_valid       (consume_valid),
    .consume_entry       (consume_entry),
    .status_gen          (status_gen),
    .status_error        (status_error),
    .read_entry          (read_entry),
    .read_beat           (read_beat),
    .read_data           (read_data),
    .test_mode           (test_mode)
  );

  // link side: transmitter and receiver
  logic       sync_ack;
  logic       sync_sent;
  logic [7:0] sync_sequence;
  logic       read_sent;
  logic [4:0] read_sent_entry;
  logic [1:0] read_sent_gen;

  rmg_port_tx_link u_tx_link (
    .clk_lnk             (clk_lnk),
    .link_rst_n          (link_rst_n),
    .link_crossing_rst_n (link_crossing_rst_n),
    .cfg_timeout         (cfg_timeout),
    .link_up             (link_up),
    .init_send           (init_send),
    .init_sequence       (init_sequence),
    .credit_timeout      (credit_timeout),
    .fifo_not_empty      (fifo_not_empty),
    .fifo_flit           (fifo_flit),
    .fifo_pop            (fifo_pop),
    .sync_request        (sync_request_link),
    .sync_ack            (sync_ack),
    .sync_sent           (sync_sent),
    .sync_sequence       (sync_sequence),
    .sync_done           (sync_done),
    .read_sent           (read_sent),
    .read_sent_entry     (read_sent_entry),
    .read_sent_gen       (read_sent_gen),
    .lnk_tx_valid        (lnk_tx_valid),
    .lnk_tx_sop          (lnk_tx_sop),
    .lnk_tx_data         (lnk_tx_data),
    .lnk_tx_crc          (lnk_tx_crc),
    .lnk_tx_credit       (lnk_tx_credit)
  );

  rmg_port_rx_link #(
    .DEPTH (TRACKER_DEPTH)
  ) u_rx_link (
    .clk_lnk         (clk_lnk),
    .link_rst_n      (link_rst_n),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_rx_sop      (lnk_rx_sop),
    .lnk_rx_data     (lnk_rx_data),
    .lnk_rx_crc      (lnk_rx_crc),
    .link_up         (link_up),
    .init_waiting    (init_waiting),
    .init_sequence   (init_sequence),
    .sync_sent       (sync_sent),
    .sync_sequence   (sync_sequence),
    .init_ack        (init_ack),
    .sync_ack        (sync_ack),
    .read_sent       (read_sent),
    .read_sent_entry (read_sent_entry),
    .read_sent_gen   (read_sent_gen),
    .write_valid     (write_valid),
    .write_entry     (write_entry),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .complete_valid  (complete_valid),
    .complete_entry  (complete_entry),
    .complete_gen    (complete_gen),
    .complete_error  (complete_error),
    .crc_event       (crc_event),
    .stale_event     (stale_event)
  );

endmodule
