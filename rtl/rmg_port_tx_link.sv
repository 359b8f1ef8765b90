// Transmitter: credits, INIT and SYNC insertion, CRC and the PHY output registers.
// While the link is up a flit leaves the transmit FIFO in every cycle that holds a credit, so messages go back
// to back. The SYNC header that the packer queues gets its number here, and a SYNC left unanswered for 2048
// cycles is sent again with a new number between two messages. While the link is not up the FIFO is drained
// without sending, and only INIT goes out, which needs no credit.
module rmg_port_tx_link (
  input  logic        clk_lnk,
  input  logic        link_rst_n,
  input  logic        link_crossing_rst_n,
  input  logic [15:0] cfg_timeout,

  // link state
  input  logic        link_up,
  input  logic        init_send,
  input  logic [7:0]  init_sequence,
  output logic        credit_timeout,

  // transmit FIFO
  input  logic        fifo_not_empty,
  input  logic [64:0] fifo_flit,
  output logic        fifo_pop,

  // SYNC
  input  logic        sync_request,
  input  logic        sync_ack,
  output logic        sync_sent,
  output logic [7:0]  sync_sequence,
  output logic        sync_done,

  // READ headers sent
  output logic        read_sent,
  output logic [4:0]  read_sent_entry,
  output logic [1:0]  read_sent_gen,

  // PHY transmit
  output logic        lnk_tx_valid,
  output logic        lnk_tx_sop,
  output logic [63:0] lnk_tx_data,
  output logic [15:0] lnk_tx_crc,
  input  logic        lnk_tx_credit
);

  localparam logic [3:0] KIND_READ = 4'h2;
  localparam logic [3:0] KIND_INIT = 4'h3;
  localparam logic [3:0] KIND_SYNC = 4'h4;

  // TIMEOUT is quasi-static and taken without a handshake.
  logic [15:0] timeout;

  always_ff @(posedge clk_lnk) begin
    timeout <= cfg_timeout;
  end

  // Credits are delayed by the two receive stages in front of the INIT_ACK match, so that the count starts
  // exactly with the credit of the link cycle after the INIT_ACK's flit.
  logic       credit_stage1;
  logic       credit_stage2;
  logic [7:0] credits;
  logic       have_credit;

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      credit_stage1 <= 1'b0;
      credit_stage2 <= 1'b0;
    end else begin
      credit_stage1 <= lnk_tx_credit;
      credit_stage2 <= credit_stage1;
    end
  end

  assign have_credit = credits != 8'd0;

  // flit choice
  logic       between_messages;
  logic       sync_retry;
  logic       retry_go;
  logic       fifo_go;
  logic       marker_go;
  logic       sync_go;
  logic [7:0] sync_next;
  logic [3:0] fifo_kind;

  assign fifo_kind = fifo_flit[63:60];

  // A SYNC_ACK matched in the cycle of a repeat stops the repeat. Sent anyway, the repeat would stay outstanding with
  // no request from the core, and its SYNC_ACK would later free entries that a newer SYNC covers.
  assign retry_go = link_up && sync_retry && between_messages && have_credit && !sync_ack;
  assign fifo_go = link_up && fifo_not_empty && have_credit && !retry_go;
  assign marker_go = fifo_go && between_messages && fifo_kind == KIND_SYNC;
  assign sync_go = retry_go || marker_go;
  assign sync_next = sync_sequence + 8'd1;
  assign fifo_pop = fifo_go || (!link_up && fifo_not_empty);

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      credits <= '0;
      between_messages <= 1'b1;
    end else begin
      if (!link_up) begin
        credits <= '0;
      end else begin
        credits <= credits + {7'd0, credit_stage2} - {7'd0, retry_go || fifo_go};
      end
      if (!link_up) begin
        between_messages <= 1'b1;
      end else if (fifo_go) begin
        between_messages <= fifo_flit[64];
      end
    end
  end

  // flit register
  logic        flit_valid;
  logic        flit_sop;
  logic [63:0] flit_data;

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      flit_valid <= 1'b0;
      read_sent <= 1'b0;
    end else begin
      flit_valid <= init_send || retry_go || fifo_go;
      read_sent <= fifo_go && between_messages && fifo_kind == KIND_READ;
    end
  end

  always_ff @(posedge clk_lnk) begin
    flit_sop <= init_send || retry_go || between_messages;
    if (init_send) begin
      flit_data <= {KIND_INIT, 12'd0, init_sequence, 40'd0};
    end else if (sync_go) begin
      flit_data <= {KIND_SYNC, 12'd0, sync_next, 40'd0};
    end else begin
      flit_data <= fifo_flit[63:0];
    end
    read_sent_entry <= fifo_flit[57:53];
    read_sent_gen <= fifo_flit[52:51];
  end

  // CRC and PHY registers
  logic [15:0] flit_crc;

  rmg_port_crc u_crc (
    .sop  (flit_sop),
    .data (flit_data),
    .crc  (flit_crc)
  );

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      lnk_tx_valid <= 1'b0;
    end else begin
      lnk_tx_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk_lnk) begin
    lnk_tx_sop <= flit_sop;
    lnk_tx_data <= flit_data;
    lnk_tx_crc <= flit_crc;
  end

  // SYNC outstanding and retry
  logic [10:0] sync_timer;

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n || !link_up) begin
      sync_sent <= 1'b0;
      sync_retry <= 1'b0;
      sync_timer <= '0;
    end else if (sync_go) begin
      sync_sent <= 1'b1;
      sync_retry <= 1'b0;
      sync_timer <= '0;
    end else if (sync_ack) begin
      sync_sent <= 1'b0;
      sync_retry <= 1'b0;
    end else if (sync_sent && !sync_retry) begin
      sync_timer <= sync_timer + 11'd1;
      sync_retry <= &sync_timer;
    end
  end

  // Like the INIT number, the SYNC number has no reset and counts on through every reset.
  always_ff @(posedge clk_lnk) begin
    if (link_rst_n && sync_go) begin
      sync_sequence <= sync_next;
    end
  end

  // The done level is set only while the core's request is seen, and falls after the request falls.
  always_ff @(posedge clk_lnk) begin
    if (!link_crossing_rst_n || !sync_request) begin
      sync_done <= 1'b0;
    end else if (sync_ack) begin
      sync_done <= 1'b1;
    end
  end

  // credit timeout
  logic        waiting;
  logic [19:0] wait_count;

  assign waiting = link_up && !have_credit && (fifo_not_empty || sync_retry);

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n || !waiting) begin
      wait_count <= '0;
      credit_timeout <= 1'b0;
    end else begin
      wait_count <= wait_count + 20'd1;
      credit_timeout <= timeout != 16'd0 && wait_count == {timeout, 4'd0};
    end
  end

endmodule
