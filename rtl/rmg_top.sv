// Remote memory gateway top: AXI4 slave, window table, posted-write and reorder buffers, eight link ports
module rmg_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_lnk0,
  input  logic         clk_lnk1,
  input  logic         clk_lnk2,
  input  logic         clk_lnk3,
  input  logic         clk_lnk4,
  input  logic         clk_lnk5,
  input  logic         clk_lnk6,
  input  logic         clk_lnk7,
  input  logic         rst_lnk0_n,
  input  logic         rst_lnk1_n,
  input  logic         rst_lnk2_n,
  input  logic         rst_lnk3_n,
  input  logic         rst_lnk4_n,
  input  logic         rst_lnk5_n,
  input  logic         rst_lnk6_n,
  input  logic         rst_lnk7_n,
  input  logic [7:0]   s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [7:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         lnk0_tx_valid,
  output logic         lnk0_tx_sop,
  output logic [63:0]  lnk0_tx_data,
  output logic [15:0]  lnk0_tx_crc,
  input  logic         lnk0_tx_credit,
  input  logic         lnk0_rx_valid,
  input  logic         lnk0_rx_sop,
  input  logic [63:0]  lnk0_rx_data,
  input  logic [15:0]  lnk0_rx_crc,
  output logic         lnk1_tx_valid,
  output logic         lnk1_tx_sop,
  output logic [63:0]  lnk1_tx_data,
  output logic [15:0]  lnk1_tx_crc,
  input  logic         lnk1_tx_credit,
  input  logic         lnk1_rx_valid,
  input  logic         lnk1_rx_sop,
  input  logic [63:0]  lnk1_rx_data,
  input  logic [15:0]  lnk1_rx_crc,
  output logic         lnk2_tx_valid,
  output logic         lnk2_tx_sop,
  output logic [63:0]  lnk2_tx_data,
  output logic [15:0]  lnk2_tx_crc,
  input  logic         lnk2_tx_credit,
  input  logic         lnk2_rx_valid,
  input  logic         lnk2_rx_sop,
  input  logic [63:0]  lnk2_rx_data,
  input  logic [15:0]  lnk2_rx_crc,
  output logic         lnk3_tx_valid,
  output logic         lnk3_tx_sop,
  output logic [63:0]  lnk3_tx_data,
  output logic [15:0]  lnk3_tx_crc,
  input  logic         lnk3_tx_credit,
  input  logic         lnk3_rx_valid,
  input  logic         lnk3_rx_sop,
  input  logic [63:0]  lnk3_rx_data,
  input  logic [15:0]  lnk3_rx_crc,
  output logic         lnk4_tx_valid,
  output logic         lnk4_tx_sop,
  output logic [63:0]  lnk4_tx_data,
  output logic [15:0]  lnk4_tx_crc,
  input  logic         lnk4_tx_credit,
  input  logic         lnk4_rx_valid,
  input  logic         lnk4_rx_sop,
  input  logic [63:0]  lnk4_rx_data,
  input  logic [15:0]  lnk4_rx_crc,
  output logic         lnk5_tx_valid,
  output logic         lnk5_tx_sop,
  output logic [63:0]  lnk5_tx_data,
  output logic [15:0]  lnk5_tx_crc,
  input  logic         lnk5_tx_credit,
  input  logic         lnk5_rx_valid,
  input  logic         lnk5_rx_sop,
  input  logic [63:0]  lnk5_rx_data,
  input  logic [15:0]  lnk5_rx_crc,
  output logic         lnk6_tx_valid,
  output logic         lnk6_tx_sop,
  output logic [63:0]  lnk6_tx_data,
  output logic [15:0]  lnk6_tx_crc,
  input  logic         lnk6_tx_credit,
  input  logic         lnk6_rx_valid,
  input  logic         lnk6_rx_sop,
  input  logic [63:0]  lnk6_rx_data,
  input  logic [15:0]  lnk6_rx_crc,
  output logic         lnk7_tx_valid,
  output logic         lnk7_tx_sop,
  output logic [63:0]  lnk7_tx_data,
  output logic [15:0]  lnk7_tx_crc,
  input  logic         lnk7_tx_credit,
  input  logic         lnk7_rx_valid,
  input  logic         lnk7_rx_sop,
  input  logic [63:0]  lnk7_rx_data,
  input  logic [15:0]  lnk7_rx_crc,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  // core reset
  logic       rst_n;
  logic [7:0] port_reset_n;

  rmg_reset_sync u_reset_sync (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .reset_n     (rst_n)
  );

  // One register per port carries the reset across the die to the partition.
  always_ff @(posedge clk_core) begin
    port_reset_n <= {8{rst_n}};
  end

  // handshake outputs
  // The logic behind each of these outputs takes its reset one edge after the synchronized reset falls, while the
  // output registers still hold their earlier values. Gating them with the synchronized reset keeps every handshake
  // low at that edge and after it, as long as the reset lasts.
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic        axi_arready;
  logic        axi_rvalid;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;

  assign s_axi_awready = axi_awready & rst_n;
  assign s_axi_wready  = axi_wready & rst_n;
  assign s_axi_bvalid  = axi_bvalid & rst_n;
  assign s_axi_arready = axi_arready & rst_n;
  assign s_axi_rvalid  = axi_rvalid & rst_n;
  assign reg_ack       = reg_ack_q & rst_n;
  // reg_rdata is zero outside the reg_ack cycle, so it is gated with reg_ack.
  assign reg_rdata     = reg_rdata_q & {32{rst_n}};

  // The top's own chains are stitched after placement.
  assign scan_out[3:0] = 4'd0;

  // reorder buffer allocation
  logic       alloc_ready;
  logic [5:0] alloc_tag;
  logic       alloc_valid;
  logic [7:0] alloc_id;
  logic [7:0] alloc_len;

  // window lookups
  logic [1:0][35:0] lookup_address;
  logic [1:0]       result_hit;
  logic [1:0][2:0]  result_dest;
  logic [1:0][35:0] result_address;

  // window registers
  logic        win_write;
  logic [3:0]  win_index;
  logic [1:0]  win_field;
  logic [31:0] win_wdata;
  logic [3:0]  win_read_index;
  logic [1:0]  win_read_field;
  logic [31:0] win_read_data;

  // write pipeline
  logic         write_valid;
  logic         write_done;
  logic [7:0]   write_id;
  logic [1:0]   write_len;
  logic [2:0]   write_dest;
  logic [7:0]   write_dest_hot;
  logic [35:0]  write_address;
  logic [1:0]   write_resp;
  logic         beat_valid;
  logic         beat_taken;
  logic [127:0] beat_data;
  logic [15:0]  beat_strobe;
  logic         beat_last;
  logic         commit_valid;
  logic [7:0]   commit_id;
  logic [1:0]   commit_resp;

  // read fence
  logic        read_valid;
  logic        read_taken;
  logic [5:0]  read_tag;
  logic [1:0]  read_len;
  logic [2:0]  read_dest;
  logic [35:0] read_address;
  logic [1:0]  read_resp;
  logic        read_fence_met;

  // error completions
  logic       err_valid;
  logic       err_ready;
  logic [5:0] err_tag;
  logic [1:0] err_resp;

  // ports
  logic [7:0]        req_valid;
  logic [7:0]        req_ready;
  logic [7:0][1:0]   req_kind;
  logic [7:0]        req_last;
  logic [7:0][127:0] req_data;
  logic [7:0]        rsp_valid;
  logic [7:0]        rsp_ready;
  logic [7:0][5:0]   rsp_tag;
  logic [7:0][1:0]   rsp_beat;
  logic [7:0]        rsp_error;
  logic [7:0][127:0] rsp_data;
  logic [15:0]       cfg_timeout;
  logic [7:0]        stat_link_up;
  logic [7:0]        stat_crc_error;
  logic [7:0]        stat_timeout;
  logic [7:0]        stat_stale;
  logic [7:0]        discard;

  rmg_axi_slave u_axi_slave (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (axi_arready),
    .alloc_ready    (alloc_ready),
    .alloc_tag      (alloc_tag),
    .alloc_valid    (alloc_valid),
    .alloc_id       (alloc_id),
    .alloc_len      (alloc_len),
    .lookup_address (lookup_address),
    .result_hit     (result_hit),
    .result_dest    (result_dest),
    .result_address (result_address),
    .write_valid    (write_valid),
    .write_done     (write_done),
    .write_id       (write_id),
    .write_len      (write_len),
    .write_dest     (write_dest),
    .write_dest_hot (write_dest_hot),
    .write_address  (write_address),
    .write_resp     (write_resp),
    .beat_valid     (beat_valid),
    .beat_taken     (beat_taken),
    .beat_data      (beat_data),
    .beat_strobe    (beat_strobe),
    .beat_last      (beat_last),
    .commit_valid   (commit_valid),
    .commit_id      (commit_id),
    .commit_resp    (commit_resp),
    .read_valid     (read_valid),
    .read_taken     (read_taken),
    .read_tag       (read_tag),
    .read_len       (read_len),
    .read_dest      (read_dest),
    .read_address   (read_address),
    .read_resp      (read_resp),
    .read_fence_met (read_fence_met)
  );

  rmg_window u_window (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .win_write      (win_write),
    .win_index      (win_index),
    .win_field      (win_field),
    .win_wdata      (win_wdata),
    .win_read_index (win_read_index),
    .win_read_field (win_read_field),
    .win_read_data  (win_read_data),
    .lookup_address (lookup_address),
    .result_hit     (result_hit),
    .result_dest    (result_dest),
    .result_address (result_address)
  );

  rmg_wbuf u_wbuf (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .stat_link_up  (stat_link_up),
    .write_valid   (write_valid),
    .write_done    (write_done),
    .write_id      (write_id),
    .write_len     (write_len),
    .write_dest    (write_dest),
    .write_dest_hot(write_dest_hot),
    .write_address (write_address),
    .write_resp    (write_resp),
    .beat_valid    (beat_valid),
    .beat_taken    (beat_taken),
    .beat_data     (beat_data),
    .beat_strobe   (beat_strobe),
    .beat_last     (beat_last),
    .commit_valid  (commit_valid),
    .commit_id     (commit_id),
    .commit_resp   (commit_resp),
    .read_valid    (read_valid),
    .read_taken    (read_taken),
    .read_tag      (read_tag),
    .read_len      (read_len),
    .read_dest     (read_dest),
    .read_address  (read_address),
    .read_resp     (read_resp),
    .read_fence_met (read_fence_met),
    .err_valid     (err_valid),
    .err_ready     (err_ready),
    .err_tag       (err_tag),
    .err_resp      (err_resp),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_kind      (req_kind),
    .req_last      (req_last),
    .req_data      (req_data),
    .discard       (discard)
  );

  rmg_rob u_rob (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .alloc_ready  (alloc_ready),
    .alloc_tag    (alloc_tag),
    .alloc_valid  (alloc_valid),
    .alloc_id     (alloc_id),
    .alloc_len    (alloc_len),
    .err_valid    (err_valid),
    .err_ready    (err_ready),
    .err_tag      (err_tag),
    .err_resp     (err_resp),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_tag      (rsp_tag),
    .rsp_beat     (rsp_beat),
    .rsp_error    (rsp_error),
    .rsp_data     (rsp_data),
    .s_axi_rid    (s_axi_rid),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rlast  (s_axi_rlast),
    .s_axi_rvalid (axi_rvalid),
    .s_axi_rready (s_axi_rready)
  );

  rmg_regs u_regs (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack_q),
    .reg_rdata      (reg_rdata_q),
    .win_write      (win_write),
    .win_index      (win_index),
    .win_field      (win_field),
    .win_wdata      (win_wdata),
    .win_read_index (win_read_index),
    .win_read_field (win_read_field),
    .win_read_data  (win_read_data),
    .cfg_timeout    (cfg_timeout),
    .link_up        (stat_link_up),
    .crc_error      (stat_crc_error),
    .timeout        (stat_timeout),
    .stale          (stat_stale),
    .discard        (discard)
  );

  // link ports

  rmg_port u_port0 (
    .clk_core       (clk_core),
    .rst_core_n     (port_reset_n[0]),
    .clk_lnk        (clk_lnk0),
    .rst_lnk_n      (rst_lnk0_n),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_kind       (req_kind[0]),
    .req_last       (req_last[0]),
    .req_data       (req_data[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_ready      (rsp_ready[0]),
    .rsp_tag        (rsp_tag[0]),
    .rsp_beat       (rsp_beat[0]),
    .rsp_error      (rsp_error[0]),
    .rsp_data       (rsp_data[0]),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up[0]),
    .stat_crc_error (stat_crc_error[0]),
    .stat_timeout   (stat_timeout[0]),
    .stat_stale     (stat_stale[0]),
    .lnk_tx_valid   (lnk0_tx_valid),
    .lnk_tx_sop     (lnk0_tx_sop),
    .lnk_tx_data    (lnk0_tx_data),
    .lnk_tx_crc     (lnk0_tx_crc),
    .lnk_tx_credit  (lnk0_tx_credit),
    .lnk_rx_valid   (lnk0_rx_valid),
    .lnk_rx_sop     (lnk0_rx_sop),
    .lnk_rx_data    (lnk0_rx_data),
    .lnk_rx_crc     (lnk0_rx_crc),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in_core   (scan_in[5:4]),
    .scan_out_core  (scan_out[5:4]),
    .scan_in_lnk    (scan_in[9:6]),
    .scan_out_lnk   (scan_out[9:6])
  );

  rmg_port u_port1 (
    .clk_core       (clk_core),
    .rst_core_n     (port_reset_n[1]),
    .clk_lnk        (clk_lnk1),
    .rst_lnk_n      (rst_lnk1_n),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_kind       (req_kind[1]),
    .req_last       (req_last[1]),
    .req_data       (req_data[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_ready      (rsp_ready[1]),
    .rsp_tag        (rsp_tag[1]),
    .rsp_beat       (rsp_beat[1]),
    .rsp_error      (rsp_error[1]),
    .rsp_data       (rsp_data[1]),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up[1]),
    .stat_crc_error (stat_crc_error[1]),
    .stat_timeout   (stat_timeout[1]),
    .stat_stale     (stat_stale[1]),
    .lnk_tx_valid   (lnk1_tx_valid),
    .lnk_tx_sop     (lnk1_tx_sop),
    .lnk_tx_data    (lnk1_tx_data),
    .lnk_tx_crc     (lnk1_tx_crc),
    .lnk_tx_credit  (lnk1_tx_credit),
    .lnk_rx_valid   (lnk1_rx_valid),
    .lnk_rx_sop     (lnk1_rx_sop),
    .lnk_rx_data    (lnk1_rx_data),
    .lnk_rx_crc     (lnk1_rx_crc),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in_core   (scan_in[11:10]),
    .scan_out_core  (scan_out[11:10]),
    .scan_in_lnk    (scan_in[15:12]),
    .scan_out_lnk   (scan_out[15:12])
  );

  rmg_port u_port2 (
    .clk_core       (clk_core),
    .rst_core_n     (port_reset_n[2]),
    .clk_lnk        (clk_lnk2),
    .rst_lnk_n      (rst_lnk2_n),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_kind       (req_kind[2]),
    .req_last       (req_last[2]),
    .req_data       (req_data[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_ready      (rsp_ready[2]),
    .rsp_tag        (rsp_tag[2]),
    .rsp_beat       (rsp_beat[2]),
    .rsp_error      (rsp_error[2]),
    .rsp_data       (rsp_data[2]),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up[2]),
    .stat_crc_error (stat_crc_error[2]),
    .stat_timeout   (stat_timeout[2]),
    .stat_stale     (stat_stale[2]),
    .lnk_tx_valid   (lnk2_tx_valid),
    .lnk_tx_sop     (lnk2_tx_sop),
    .lnk_tx_data    (lnk2_tx_data),
    .lnk_tx_crc     (lnk2_tx_crc),
    .lnk_tx_credit  (lnk2_tx_credit),
    .lnk_rx_valid   (lnk2_rx_valid),
    .lnk_rx_sop     (lnk2_rx_sop),
    .lnk_rx_data    (lnk2_rx_data),
    .lnk_rx_crc     (lnk2_rx_crc),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in_core   (scan_in[17:16]),
    .scan_out_core  (scan_out[17:16]),
    .scan_in_lnk    (scan_in[21:18]),
    .scan_out_lnk   (scan_out[21:18])
  );

  rmg_port u_port3 (
    .clk_core       (clk_core),
    .rst_core_n     (port_reset_n[3]),
    .clk_lnk        (clk_lnk3),
    .rst_lnk_n      (rst_lnk3_n),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_kind       (req_kind[3]),
    .req_last       (req_last[3]),
    .req_data       (req_data[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_ready      (rsp_ready[3]),
    .rsp_tag        (rsp_tag[3]),
    .rsp_beat       (rsp_beat[3]),
    .rsp_error      (rsp_error[3]),
    .rsp_data       (rsp_data[3]),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up[3]),
    .stat_crc_error (stat_crc_error[3]),
    .stat_timeout   (stat_timeout[3]),
    .stat_stale     (stat_stale[3]),
    .lnk_tx_valid   (lnk3_tx_valid),
    .lnk_tx_sop     (lnk3_tx_sop),
    .lnk_tx_data    (lnk3_tx_data),
    .lnk_tx_crc     (lnk3_tx_crc),
    .lnk_tx_credit  (lnk3_tx_credit),
    .lnk_rx_valid   (lnk3_rx_valid),
    .lnk_rx_sop     (lnk3_rx_sop),
    .lnk_rx_data    (lnk3_rx_data),
    .lnk_rx_crc     (lnk3_rx_crc),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in_core   (scan_in[23:22]),
    .scan_out_core  (scan_out[23:22]),
    .scan_in_lnk    (scan_in[27:24]),
    .scan_out_lnk   (scan_out[27:24])
  );

  rmg_port u_port4 (
    .clk_core       (clk_core),
    .rst_core_n     (port_reset_n[4]),
    .clk_lnk        (clk_lnk4),
    .rst_lnk_n      (rst_lnk4_n),
    .req_valid      (req_valid[4]),
    .req_ready      (req_ready[4]),
    .req_kind       (req_kind[4]),
    .req_last       (req_last[4]),
    .req_data       (req_data[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_ready      (rsp_ready[4]),
    .rsp_tag        (rsp_tag[4]),
    .rsp_beat       (rsp_beat[4]),
    .rsp_error      (rsp_error[4]),
    .rsp_data       (rsp_data[4]),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up[4]),
    .stat_crc_error (stat_crc_error[4]),
    .stat_timeout   (stat_timeout[4]),
    .stat_stale     (stat_stale[4]),
    .lnk_tx_valid   (lnk4_tx_valid),
    .lnk_tx_sop     (lnk4_tx_sop),
    .lnk_tx_data    (lnk4_tx_data),
    .lnk_tx_crc     (lnk4_tx_crc),
    .lnk_tx_credit  (lnk4_tx_credit),
    .lnk_rx_valid   (lnk4_rx_valid),
    .lnk_rx_sop     (lnk4_rx_sop),
    .lnk_rx_data    (lnk4_rx_data),
    .lnk_rx_crc     (lnk4_rx_crc),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in_core   (scan_in[29:28]),
    .scan_out_core  (scan_out[29:28]),
    .scan_in_lnk    (scan_in[33:30]),
    .scan_out_lnk   (scan_out[33:30])
  );

  rmg_port u_port5 (
    .clk_core       (clk_core),
    .rst_core_n     (port_reset_n[5]),
    .clk_lnk        (clk_lnk5),
    .rst_lnk_n      (rst_lnk5_n),
    .req_valid      (req_valid[5]),
    .req_ready      (req_ready[5]),
    .req_kind       (req_kind[5]),
    .req_last       (req_last[5]),
    .req_data       (req_data[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_ready      (rsp_ready[5]),
    .rsp_tag        (rsp_tag[5]),
    .rsp_beat       (rsp_beat[5]),
    .rsp_error      (rsp_error[5]),
    .rsp_data       (rsp_data[5]),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up[5]),
    .stat_crc_error (stat_crc_error[5]),
    .stat_timeout   (stat_timeout[5]),
    .stat_stale     (stat_stale[5]),
    .lnk_tx_valid   (lnk5_tx_valid),
    .lnk_tx_sop     (lnk5_tx_sop),
    .lnk_tx_data    (lnk5_tx_data),
    .lnk_tx_crc     (lnk5_tx_crc),
    .lnk_tx_credit  (lnk5_tx_credit),
    .lnk_rx_valid   (lnk5_rx_valid),
    .lnk_rx_sop     (lnk5_rx_sop),
    .lnk_rx_data    (lnk5_rx_data),
    .lnk_rx_crc     (lnk5_rx_crc),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in_core   (scan_in[35:34]),
    .scan_out_core  (scan_out[35:34]),
    .scan_in_lnk    (scan_in[39:36]),
    .scan_out_lnk   (scan_out[39:36])
  );

  rmg_port u_port6 (
    .clk_core       (clk_core),
    .rst_core_n     (port_reset_n[6]),
    .clk_lnk        (clk_lnk6),
    .rst_lnk_n      (rst_lnk6_n),
    .req_valid      (req_valid[6]),
    .req_ready      (req_ready[6]),
    .req_kind       (req_kind[6]),
    .req_last       (req_last[6]),
    .req_data       (req_data[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_ready      (rsp_ready[6]),
    .rsp_tag        (rsp_tag[6]),
    .rsp_beat       (rsp_beat[6]),
    .rsp_error      (rsp_error[6]),
    .rsp_data       (rsp_data[6]),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up[6]),
    .stat_crc_error (stat_crc_error[6]),
    .stat_timeout   (stat_timeout[6]),
    .stat_stale     (stat_stale[6]),
    .lnk_tx_valid   (lnk6_tx_valid),
    .lnk_tx_sop     (lnk6_tx_sop),
    .lnk_tx_data    (lnk6_tx_data),
    .lnk_tx_crc     (lnk6_tx_crc),
    .lnk_tx_credit  (lnk6_tx_credit),
    .lnk_rx_valid   (lnk6_rx_valid),
    .lnk_rx_sop     (lnk6_rx_sop),
    .lnk_rx_data    (lnk6_rx_data),
    .lnk_rx_crc     (lnk6_rx_crc),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in_core   (scan_in[41:40]),
    .scan_out_core  (scan_out[41:40]),
    .scan_in_lnk    (scan_in[45:42]),
    .scan_out_lnk   (scan_out[45:42])
  );

  rmg_port u_port7 (
    .clk_core       (clk_core),
    .rst_core_n     (port_reset_n[7]),
    .clk_lnk        (clk_lnk7),
    .rst_lnk_n      (rst_lnk7_n),
    .req_valid      (req_valid[7]),
    .req_ready      (req_ready[7]),
    .req_kind       (req_kind[7]),
    .req_last       (req_last[7]),
    .req_data       (req_data[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_ready      (rsp_ready[7]),
    .rsp_tag        (rsp_tag[7]),
    .rsp_beat       (rsp_beat[7]),
    .rsp_error      (rsp_error[7]),
    .rsp_data       (rsp_data[7]),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up[7]),
    .stat_crc_error (stat_crc_error[7]),
    .stat_timeout   (stat_timeout[7]),
    .stat_stale     (stat_stale[7]),
    .lnk_tx_valid   (lnk7_tx_valid),
    .lnk_tx_sop     (lnk7_tx_sop),
    .lnk_tx_data    (lnk7_tx_data),
    .lnk_tx_crc     (lnk7_tx_crc),
    .lnk_tx_credit  (lnk7_tx_credit),
    .lnk_rx_valid   (lnk7_rx_valid),
    .lnk_rx_sop     (lnk7_rx_sop),
    .lnk_rx_data    (lnk7_rx_data),
    .lnk_rx_crc     (lnk7_rx_crc),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in_core   (scan_in[47:46]),
    .scan_out_core  (scan_out[47:46]),
    .scan_in_lnk    (scan_in[51:48]),
    .scan_out_lnk   (scan_out[51:48])
  );

endmodule
