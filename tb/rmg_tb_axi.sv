// AXI4 master of the testbench, fed from the shared queues
module rmg_tb_axi (
  input  logic         clk,
  input  logic         reset_pin_n,
  output logic [7:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [7:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arvalid,
  input  logic         arready,
  input  logic [7:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);
  import rmg_tb_pkg::*;

  int w_beat;
  int cycles_in_reset;
  int cycles_after_reset;
  bit awready_seen;
  bit wready_seen;
  bit arready_seen;
  bit b_stalled;
  logic [9:0] b_stalled_payload;
  bit r_stalled;
  logic [138:0] r_stalled_payload;

  initial begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    cycles_after_reset = 100;
  end

  always @(posedge clk) begin
    if (!reset_pin_n) begin
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready <= 0;
      rready <= 0;
      w_beat = 0;
      b_stalled = 0;
      r_stalled = 0;
      cycles_in_reset++;
      cycles_after_reset = 0;

      // The outputs follow the pin through its synchronizer, so we allow four cycles.
      if (checks_on && cycles_in_reset > 4 && (awready || wready || arready || bvalid || rvalid)) begin
        fail($sformatf("AXI ready or valid high in core reset (AW %0d W %0d AR %0d B %0d R %0d)",
                       awready, wready, arready, bvalid, rvalid));
      end
    end else begin
      cycles_in_reset = 0;

      // readies after reset
      if (cycles_after_reset == 0) begin
        awready_seen = 0;
        wready_seen = 0;
        arready_seen = 0;
      end
      if (cycles_after_reset < 9) begin
        cycles_after_reset++;
        awready_seen |= awready;
        wready_seen |= wready;
        arready_seen |= arready;
        if (cycles_after_reset == 9 && checks_on && !(awready_seen && wready_seen && arready_seen)) begin
          fail($sformatf("ready not high within 8 cycles of core reset (AW %0d W %0d AR %0d)",
                         awready_seen, wready_seen, arready_seen));
        end
      end

      // AW
      if (awvalid && awready && aw_queue.size() > 0) begin
        WriteRecord record;
        record = aw_queue.pop_front();
        w_beats_before_aw -= record.early_beats;
        on_aw(record, core_cycle);
      end
      if (!awvalid || awready) begin
        if (aw_queue.size() > 0 && aw_queue[0].aw_not_before <= core_cycle && !chance(aw_idle_percent)) begin
          awvalid <= 1;
          awid <= aw_queue[0].axi_id;
          awaddr <= aw_queue[0].address;
          awlen <= aw_queue[0].len;
          awsize <= aw_queue[0].size;
          awburst <= aw_queue[0].burst;
        end else begin
          awvalid <= 0;
        end
      end

      // W
      if (wvalid && wready && w_queue.size() > 0) begin
        WriteRecord record;
        record = w_queue[0];
        w_beats_handshaken++;
        if (record.aw_cycle < 0) begin
          record.early_beats++;
          w_beats_before_aw++;
        end
        if (w_beat == int'(record.len)) begin
          on_wlast(record, core_cycle);
          void'(w_queue.pop_front());
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
      if (!wvalid || wready) begin
        if (w_queue.size() > 0 && w_queue[0].w_not_before <= core_cycle && !chance(w_idle_percent)) begin
          wvalid <= 1;
          wdata <= w_queue[0].beat_data[w_beat];
          wstrb <= w_queue[0].beat_strobe[w_beat];
          wlast <= (w_beat == int'(w_queue[0].len));
        end else begin
          wvalid <= 0;
        end
      end

      // AR
      if (arvalid && arready && ar_queue.size() > 0) begin
        on_ar(ar_queue.pop_front(), core_cycle);
      end
      if (!arvalid || arready) begin
        if (ar_queue.size() > 0 && ar_queue[0].ar_not_before <= core_cycle && !chance(ar_idle_percent)) begin
          arvalid <= 1;
          arid <= ar_queue[0].axi_id;
          araddr <= ar_queue[0].address;
          arlen <= ar_queue[0].len;
          arsize <= ar_queue[0].size;
          arburst <= ar_queue[0].burst;
        end else begin
          arvalid <= 0;
        end
      end

      // B
      if (b_stalled && (!bvalid || {bid, bresp} != b_stalled_payload)) begin
        fail("B changed before its handshake");
      end
      if (bvalid && bready) begin
        on_b(bid, bresp, core_cycle);
      end
      b_stalled = bvalid && !bready;
      b_stalled_payload = {bid, bresp};
      bready <= chance(bready_percent);

      // R
      if (r_stalled && (!rvalid || {rid, rdata, rresp, rlast} != r_stalled_payload)) begin
        fail("R changed before its handshake");
      end
      if (rvalid && rready) begin
        r_beats_handshaken++;
        on_r(rid, rdata, rresp, rlast, core_cycle);
      end
      r_stalled = rvalid && !rready;
      r_stalled_payload = {rid, rdata, rresp, rlast};
      if (!rready) begin
        rready_low_ns = $realtime;
      end
      rready <= chance(rready_percent);
    end
  end

endmodule
