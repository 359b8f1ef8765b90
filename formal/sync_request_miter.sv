// The port's tracker with sync_request inverted on its hold path while a SYNC waits, against the real one.
// The mutant's own flops (the request and its two synchronizer stages on the link side) run here beside the real
// port, fed by the real port's signals, and every place that reads them must see the same value as the real port
// reads. By induction over the cycles of both clocks the mutated port then takes exactly the steps of the real one,
// so its pins are equal too.
module sync_request_miter #(
  // A reset value of 1 in the shadow flop is the bad input on which the check must fail.
  parameter bit WRONG_RESET = 1'b0
) (
  input  logic         clk_core,
  input  logic         clk_lnk,
  input  logic         core_reset_start,
  input  logic         link_reset_start,
  input  logic         req_valid,
  input  logic [1:0]   req_kind,
  input  logic         req_last,
  input  logic [127:0] req_data,
  input  logic         rsp_ready,
  input  logic [15:0]  cfg_timeout,
  input  logic         lnk_tx_credit,
  input  logic         lnk_rx_valid,
  input  logic         lnk_rx_sop,
  input  logic [63:0]  lnk_rx_data,
  input  logic [15:0]  lnk_rx_crc
);

  logic         rst_core_n;
  logic         rst_lnk_n;

  rmg_port u_port (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_lnk        (clk_lnk),
    .rst_lnk_n      (rst_lnk_n),
    .req_valid      (req_valid),
    .req_ready      (),
    .req_kind       (req_kind),
    .req_last       (req_last),
    .req_data       (req_data),
    .rsp_valid      (),
    .rsp_ready      (rsp_ready),
    .rsp_tag        (),
    .rsp_beat       (),
    .rsp_error      (),
    .rsp_data       (),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (),
    .stat_crc_error (),
    .stat_timeout   (),
    .stat_stale     (),
    .lnk_tx_valid   (),
    .lnk_tx_sop     (),
    .lnk_tx_data    (),
    .lnk_tx_crc     (),
    .lnk_tx_credit  (lnk_tx_credit),
    .lnk_rx_valid   (lnk_rx_valid),
    .lnk_rx_sop     (lnk_rx_sop),
    .lnk_rx_data    (lnk_rx_data),
    .lnk_rx_crc     (lnk_rx_crc),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in_core   (2'b0),
    .scan_out_core  (),
    .scan_in_lnk    (4'b0),
    .scan_out_lnk   ()
  );

  // Resets are driven here at the minimum lengths or longer (specification, section Minimum lengths). Both start
  // low, a reset stays low for 16 edges of each clock, and the next one starts after the other clock has seen the
  // last one end, so that each count belongs to one reset.
  logic       core_reset_n = 1'b0;
  logic       link_reset_n = 1'b0;
  logic [4:0] core_reset_core_edges = '0;
  logic [4:0] core_reset_link_edges = '0;
  logic [4:0] link_reset_core_edges = '0;
  logic [4:0] link_reset_link_edges = '0;

  assign rst_core_n = core_reset_n;
  assign rst_lnk_n = link_reset_n;

  always_ff @(posedge clk_core) begin
    if (core_reset_n) begin
      core_reset_core_edges <= '0;
      core_reset_n <= !(core_reset_start && core_reset_link_edges == 5'd0);
    end else begin
      if (core_reset_core_edges != 5'd16) begin
        core_reset_core_edges <= core_reset_core_edges + 5'd1;
      end
      if (core_reset_core_edges == 5'd16 && core_reset_link_edges == 5'd16 && !core_reset_start) begin
        core_reset_n <= 1'b1;
      end
    end
    if (link_reset_n) begin
      link_reset_core_edges <= '0;
    end else if (link_reset_core_edges != 5'd16) begin
      link_reset_core_edges <= link_reset_core_edges + 5'd1;
    end
  end

  always_ff @(posedge clk_lnk) begin
    if (link_reset_n) begin
      link_reset_link_edges <= '0;
      link_reset_n <= !(link_reset_start && link_reset_core_edges == 5'd0);
    end else begin
      if (link_reset_link_edges != 5'd16) begin
        link_reset_link_edges <= link_reset_link_edges + 5'd1;
      end
      if (link_reset_link_edges == 5'd16 && link_reset_core_edges == 5'd16 && !link_reset_start) begin
        link_reset_n <= 1'b1;
      end
    end
    if (core_reset_n) begin
      core_reset_link_edges <= '0;
    end else if (core_reset_link_edges != 5'd16) begin
      core_reset_link_edges <= core_reset_link_edges + 5'd1;
    end
  end

  // clk_core (888.8 ps) is faster than clk_lnk (1000 ps), so the core clock rises between any two rising edges of
  // the link clock (specification, section Clocks).
  logic link_toggle = 1'b0;
  logic core_copy = 1'b0;
  logic link_twice = 1'b0;

  always_ff @(posedge clk_core) begin
    core_copy <= link_toggle;
  end

  always_ff @(posedge clk_lnk) begin
    link_toggle <= !link_toggle;
    link_twice <= link_twice || core_copy != link_toggle;
  end

  always_comb begin
    assume (!link_twice);
  end

  // real signals around the mutated flops
  logic real_request;
  logic sync_insert;
  logic sync_pushed;
  logic sync_done_core;
  logic core_up;
  logic any_held;
  logic real_request_link;
  logic link_crossing_rst_n;
  logic sync_ack;
  logic sync_done_link;

  assign real_request = u_port.u_tracker.sync_request;
  assign sync_insert = u_port.u_tracker.sync_insert;
  assign sync_pushed = u_port.u_tracker.sync_pushed;
  assign sync_done_core = u_port.u_tracker.sync_done;
  assign core_up = u_port.u_tracker.core_up;
  assign any_held = |u_port.u_tracker.held;
  assign real_request_link = u_port.sync_request_link;
  assign link_crossing_rst_n = u_port.u_tx_link.link_crossing_rst_n;
  assign sync_ack = u_port.u_tx_link.sync_ack;
  assign sync_done_link = u_port.u_tx_link.sync_done;

  // mutant flops, as the mutated tracker and link control write them
  logic mutant_request = 1'b0;
  logic mutant_stage1 = 1'b0;
  logic mutant_stage2 = 1'b0;
  logic mutant_free;

  assign mutant_free = mutant_request && sync_done_core && core_up;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !core_up) begin
      mutant_request <= WRONG_RESET;
    end else begin
      if (sync_insert) begin
        mutant_request <= !mutant_request;
        if (sync_pushed) begin
          mutant_request <= 1'b1;
        end
      end
      if (mutant_free) begin
        mutant_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_lnk) begin
    mutant_stage1 <= mutant_request;
    mutant_stage2 <= mutant_stage1;
  end

  // Every reader of the mutant flops sees what the real port's reader sees: the SYNC release, the SYNC insert
  // decision, and the reset term of the transmitter's done level.
  always_comb begin
    assert (mutant_free == u_port.u_tracker.sync_free);
    assert (sync_insert || (!mutant_request && !sync_done_core && any_held) ==
                           (!real_request && !sync_done_core && any_held));
    assert (mutant_stage2 == real_request_link || !link_crossing_rst_n || (!sync_ack && !sync_done_link));
  end

  // Helper invariants of the real port. The mutant differs only while a SYNC waits to be pushed, and the link
  // side has then no SYNC outstanding and its done level is low on both sides of the crossing.
  logic real_stage1;
  logic done_stage1;
  logic sync_sent;

  assign real_stage1 = u_port.u_link_ctrl.u_sync_request_to_link.stage1;
  assign done_stage1 = u_port.u_link_ctrl.u_sync_done_to_core.stage1;
  assign sync_sent = u_port.u_tx_link.sync_sent;

  always_comb begin
    assert (sync_insert || mutant_request == real_request);
    assert (!sync_insert || (!real_request && !sync_done_core && !done_stage1));
    assert (!sync_insert || (!real_stage1 && !real_request_link && !sync_done_link && !sync_sent));
    assert (mutant_stage1 == real_stage1 || (!sync_done_link && !sync_sent && !sync_done_core && !done_stage1));
    assert (mutant_stage2 == real_request_link || (!sync_done_link && !sync_sent && !sync_done_core && !done_stage1));
  end

endmodule
