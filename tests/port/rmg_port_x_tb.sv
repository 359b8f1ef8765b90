`timescale 1ns/1ps
// Four-state check of the link port (Icarus): no control output is unknown once the resets have acted
module rmg_port_x_tb;

  logic         clk_core = 1'b0;
  logic         clk_lnk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_lnk_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_kind = 2'd0;
  logic         req_last = 1'b0;
  logic [127:0] req_data = 128'd0;
  logic         rsp_valid;
  logic [5:0]   rsp_tag;
  logic [1:0]   rsp_beat;
  logic         rsp_error;
  logic [127:0] rsp_data;
  logic         stat_link_up;
  logic         stat_crc_error;
  logic         stat_timeout;
  logic         stat_stale;
  logic         lnk_tx_valid;
  logic         lnk_tx_sop;
  logic [63:0]  lnk_tx_data;
  logic [15:0]  lnk_tx_crc;
  logic         lnk_tx_credit = 1'b0;
  logic         lnk_rx_valid = 1'b0;
  logic         lnk_rx_sop = 1'b0;
  logic [63:0]  lnk_rx_data = 64'd0;
  logic [15:0]  lnk_rx_crc = 16'd0;
  logic [1:0]   scan_out_core;
  logic [3:0]   scan_out_lnk;

  always #0.4444 clk_core = !clk_core;

  initial begin
    #0.31;
    forever #0.5 clk_lnk = !clk_lnk;
  end

  rmg_port dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_lnk        (clk_lnk),
    .rst_lnk_n      (rst_lnk_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_kind       (req_kind),
    .req_last       (req_last),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_tag        (rsp_tag),
    .rsp_beat       (rsp_beat),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .cfg_timeout    (16'd64),
    .stat_link_up   (stat_link_up),
    .stat_crc_error (stat_crc_error),
    .stat_timeout   (stat_timeout),
    .stat_stale     (stat_stale),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_sop     (lnk_tx_sop),
    .lnk_tx_data    (lnk_tx_data),
    .lnk_tx_crc     (lnk_tx_crc),
    .lnk_tx_credit  (lnk_tx_credit),
    .lnk_rx_valid   (lnk_rx_valid),
    .lnk_rx_sop     (lnk_rx_sop),
    .lnk_rx_data    (lnk_rx_data),
    .lnk_rx_crc     (lnk_rx_crc),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in_core   (2'b00),
    .scan_out_core  (scan_out_core),
    .scan_in_lnk    (4'b0000),
    .scan_out_lnk   (scan_out_lnk)
  );

  function automatic [15:0] crc16(input sop, input [63:0] data);
    reg [15:0] crc;
    reg [64:0] message;
    integer i;
    begin
      crc = 16'hFFFF;
      message = {sop, data};
      for (i = 64; i >= 0; i = i - 1) begin
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ message[i]) ? 16'h1021 : 16'h0000);
      end
      crc16 = crc;
    end
  endfunction

  integer errors = 0;
  logic   checking = 1'b0;

  // unknown control outputs
  always @(posedge clk_core) begin
    if (checking && ^{req_ready, rsp_valid, stat_link_up, stat_crc_error, stat_timeout, stat_stale} === 1'bx) begin
      errors = errors + 1;
      $display("ERROR unknown core control output at %0t", $time);
    end
    if (checking && rsp_valid && ^{rsp_tag, rsp_beat, rsp_error, rsp_data} === 1'bx) begin
      errors = errors + 1;
      $display("ERROR unknown response beat at %0t", $time);
    end
  end

  always @(posedge clk_lnk) begin
    if (checking && lnk_tx_valid === 1'bx) begin
      errors = errors + 1;
      $display("ERROR unknown lnk_tx_valid at %0t", $time);
    end
    if (checking && lnk_tx_valid && ^{lnk_tx_sop, lnk_tx_data, lnk_tx_crc} === 1'bx) begin
      errors = errors + 1;
      $display("ERROR unknown flit at %0t", $time);
    end
  end

  // remote: answers INIT and one-beat READs, and returns a credit for every flit
  reg [63:0] answer [0:7];
  reg        answer_sop [0:7];
  integer    answer_count = 0;
  integer    answer_sent = 0;
  integer    credits_owed = 0;
  integer    reads_answered = 0;

  always @(posedge clk_lnk) begin
    if (lnk_tx_valid === 1'b1) begin
      if (!(lnk_tx_sop && lnk_tx_data[63:60] == 4'h3)) begin
        credits_owed = credits_owed + 1;
      end
      if (lnk_tx_sop && lnk_tx_data[63:60] == 4'h3) begin
        answer[answer_count] = {4'h9, 12'd0, lnk_tx_data[47:40], 40'd0};
        answer_sop[answer_count] = 1'b1;
        answer_count = answer_count + 1;
        credits_owed = 8;
      end
      if (lnk_tx_sop && lnk_tx_data[63:60] == 4'h2) begin
        answer[answer_count] = {4'h8, lnk_tx_data[59:51], 51'd0};
        answer_sop[answer_count] = 1'b1;
        answer[answer_count + 1] = 64'h0123_4567_89AB_CDEF;
        answer_sop[answer_count + 1] = 1'b0;
        answer[answer_count + 2] = 64'hFEDC_BA98_7654_3210;
        answer_sop[answer_count + 2] = 1'b0;
        answer_count = answer_count + 3;
        reads_answered = reads_answered + 1;
      end
    end
    lnk_rx_valid <= 1'b0;
    if (answer_sent < answer_count) begin
      lnk_rx_valid <= 1'b1;
      lnk_rx_sop <= answer_sop[answer_sent];
      lnk_rx_data <= answer[answer_sent];
      lnk_rx_crc <= crc16(answer_sop[answer_sent], answer[answer_sent]);
      answer_sent = answer_sent + 1;
    end
    lnk_tx_credit <= credits_owed > 0;
    if (credits_owed > 0) begin
      credits_owed = credits_owed - 1;
    end
  end

  // core side: one write record and one read
  task automatic send_row(input [1:0] kind, input last, input [127:0] data);
    begin
      @(posedge clk_core);
      req_valid <= 1'b1;
      req_kind <= kind;
      req_last <= last;
      req_data <= data;
      @(posedge clk_core);
      while (!req_ready) begin
        @(posedge clk_core);
      end
      req_valid <= 1'b0;
    end
  endtask

  integer beats = 0;

  always @(posedge clk_core) begin
    if (rsp_valid === 1'b1) begin
      beats = beats + 1;
      if (rsp_error !== 1'b0 || rsp_data !== 128'hFEDC_BA98_7654_3210_0123_4567_89AB_CDEF) begin
        errors = errors + 1;
        $display("ERROR read returned error %b data %h", rsp_error, rsp_data);
      end
    end
  end

  // The INIT and SYNC numbers have no reset, and a chip starts them at any value. Here they are given one, because
  // an unknown number would make the INIT_ACK match unknown.
  initial begin
    repeat (20) @(posedge clk_core);
    force dut.u_link_ctrl.init_sequence = 8'd0;
    force dut.u_tx_link.sync_sequence = 8'd0;
    #1;
    release dut.u_link_ctrl.init_sequence;
    release dut.u_tx_link.sync_sequence;
    rst_lnk_n = 1'b1;
    rst_core_n <= 1'b1;
    repeat (12) @(posedge clk_core);
    checking = 1'b1;
    wait (stat_link_up === 1'b1);
    send_row(2'd0, 1'b0, {64'h0000_0000_0000_F00F, 4'h1, 20'd0, 40'h10_0000_0000});
    send_row(2'd1, 1'b1, {4{32'hA5A5_5A5A}});
    send_row(2'd2, 1'b1, {80'd0, 6'd9, 2'd0, 40'h20_0000_0000});
    repeat (200) @(posedge clk_core);
    if (beats != 1 || reads_answered != 1) begin
      errors = errors + 1;
      $display("ERROR %0d beats returned for %0d reads answered", beats, reads_answered);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
