// AXI4 slave front end: AW, W, AR and B channels of the gateway (R belongs to the reorder buffer).
// AW and AR are registered, checked for an accepted burst and looked up in the window table, then queue in
// handshake order for the write pipeline and the read fence. W beats queue in the W buffer, which takes up to
// 8 beats ahead of their AW. Every ready is a register fed by a credit count, and B is returned from a queue
// that the write pipeline fills at commit. Each read in the AR queue carries a fence flag, which is set once every
// write accepted before its AR has committed and then stays set until the read leaves.
module rmg_axi_slave (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // AW channel
  input  logic [7:0]        s_axi_awid,
  input  logic [39:0]       s_axi_awaddr,
  input  logic [7:0]        s_axi_awlen,
  input  logic [2:0]        s_axi_awsize,
  input  logic [1:0]        s_axi_awburst,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,

  // W channel
  input  logic [127:0]      s_axi_wdata,
  input  logic [15:0]       s_axi_wstrb,
  input  logic              s_axi_wlast,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,

  // B channel
  output logic [7:0]        s_axi_bid,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,

  // AR channel
  input  logic [7:0]        s_axi_arid,
  input  logic [39:0]       s_axi_araddr,
  input  logic [7:0]        s_axi_arlen,
  input  logic [2:0]        s_axi_arsize,
  input  logic [1:0]        s_axi_arburst,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,

  // reorder buffer allocator
  input  logic              alloc_ready,
  input  logic [5:0]        alloc_tag,
  output logic              alloc_valid,
  output logic [7:0]        alloc_id,
  output logic [7:0]        alloc_len,

  // window lookups, 0 for AW and 1 for AR
  output logic [1:0][35:0]  lookup_address,
  input  logic [1:0]        result_hit,
  input  logic [1:0][2:0]   result_dest,
  input  logic [1:0][35:0]  result_address,

  // writes in AW order
  output logic              write_valid,
  input  logic              write_done,
  output logic [7:0]        write_id,
  output logic [1:0]        write_len,
  output logic [2:0]        write_dest,
  output logic [7:0]        write_dest_hot,
  output logic [35:0]       write_address,
  output logic [1:0]        write_resp,

  // W beats
  output logic              beat_valid,
  input  logic              beat_taken,
  output logic [127:0]      beat_data,
  output logic [15:0]       beat_strobe,
  output logic              beat_last,

  // commits, which give B in AW order
  input  logic              commit_valid,
  input  logic [7:0]        commit_id,
  input  logic [1:0]        commit_resp,

  // reads in AR order
  output logic              read_valid,
  input  logic              read_taken,
  output logic [5:0]        read_tag,
  output logic [1:0]        read_len,
  output logic [2:0]        read_dest,
  output logic [35:0]       read_address,
  output logic [1:0]        read_resp,
  output logic              read_fence_met
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Each count covers a request from its handshake until its queue entry is popped (AW, W, AR) or its B
  // handshake. The pops are taken a cycle late to keep the write pipeline's decision off the ready paths.
  localparam int AW_DEPTH = 8;
  localparam int W_DEPTH = 8;
  localparam int AR_DEPTH = 8;
  localparam int B_DEPTH = 16;

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic b_handshake;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;
  assign b_handshake = s_axi_bvalid & s_axi_bready;

  // reorder buffer allocation
  logic ar_ready_q;

  assign s_axi_arready = ar_ready_q & alloc_ready;
  assign alloc_valid = ar_handshake;
  assign alloc_id = s_axi_arid;
  assign alloc_len = s_axi_arlen;

  // credit counts and ready registers
  logic       write_done_q;
  logic       beat_taken_q;
  logic       read_taken_q;
  logic [3:0] aw_count;
  logic [3:0] w_count;
  logic [3:0] ar_count;
  logic [4:0] b_count;
  logic [3:0] aw_count_kept;
  logic [3:0] w_count_kept;
  logic [3:0] ar_count_kept;
  logic [4:0] b_count_kept;
  logic       aw_ready_q;
  logic       w_ready_q;

  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready = w_ready_q;

  assign aw_count_kept = aw_count - 4'(write_done_q);
  assign w_count_kept = w_count - 4'(beat_taken_q);
  assign ar_count_kept = ar_count - 4'(read_taken_q);
  assign b_count_kept = b_count - 5'(b_handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done_q <= 1'b0;
      beat_taken_q <= 1'b0;
      read_taken_q <= 1'b0;
      aw_count <= '0;
      w_count <= '0;
      ar_count <= '0;
      b_count <= '0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      write_done_q <= write_done;
      beat_taken_q <= beat_taken;
      read_taken_q <= read_taken;
      aw_count <= aw_count_kept + 4'(aw_handshake);
      w_count <= w_count_kept + 4'(w_handshake);
      ar_count <= ar_count_kept + 4'(ar_handshake);
      b_count <= b_count_kept + 5'(aw_handshake);

      // The late handshakes only select between two prepared results.
      if (aw_handshake) begin
        aw_ready_q <= (aw_count_kept < 4'(AW_DEPTH - 1)) & (b_count_kept < 5'(B_DEPTH - 1));
      end else begin
        aw_ready_q <= (aw_count_kept < 4'(AW_DEPTH)) & (b_count_kept < 5'(B_DEPTH));
      end
      if (w_handshake) begin
        w_ready_q <= w_count_kept < 4'(W_DEPTH - 1);
      end else begin
        w_ready_q <= w_count_kept < 4'(W_DEPTH);
      end
      if (ar_handshake) begin
        ar_ready_q <= ar_count_kept < 4'(AR_DEPTH - 1);
      end else begin
        ar_ready_q <= ar_count_kept < 4'(AR_DEPTH);
      end
    end
  end

  // input registers
  logic        aw_valid_q;
  logic [7:0]  aw_id_q;
  logic [39:4] aw_address_q;
  logic [7:0]  aw_len_q;
  logic [2:0]  aw_size_q;
  logic [1:0]  aw_burst_q;
  logic        w_valid_q;
  logic [127:0] w_data_q;
  logic [15:0] w_strobe_q;
  logic        w_last_q;
  logic        ar_valid_q;
  logic [5:0]  ar_tag_q;
  logic [39:4] ar_address_q;
  logic [7:0]  ar_len_q;
  logic [2:0]  ar_size_q;
  logic [1:0]  ar_burst_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= aw_handshake;
      w_valid_q <= w_handshake;
      ar_valid_q <= ar_handshake;
    end
  end

  always_ff @(posedge clk) begin
    aw_id_q <= s_axi_awid;
    aw_address_q <= s_axi_awaddr[39:4];
    aw_len_q <= s_axi_awlen;
    aw_size_q <= s_axi_awsize;
    aw_burst_q <= s_axi_awburst;
    w_data_q <= s_axi_wdata;
    w_strobe_q <= s_axi_wstrb;
    w_last_q <= s_axi_wlast;
    ar_tag_q <= alloc_tag;
    ar_address_q <= s_axi_araddr[39:4];
    ar_len_q <= s_axi_arlen;
    ar_size_q <= s_axi_arsize;
    ar_burst_q <= s_axi_arburst;
  end

  // accepted writes
  // A write is accepted once both its AW and its last W have had their handshakes. The balance counts AW
  // handshakes less WLAST handshakes, so its sign tells which side the other event of a write is waiting on.
  logic signed [5:0] balance;
  logic              write_accepted;
  logic [7:0]        accepted_count;
  logic              wlast_handshake_q;

  assign wlast_handshake_q = w_valid_q & w_last_q;
  assign write_accepted = (aw_valid_q & wlast_handshake_q)
                        | (aw_valid_q & (balance < 0))
                        | (wlast_handshake_q & (balance > 0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      balance <= '0;
      accepted_count <= '0;
    end else begin
      balance <= balance + 6'(aw_valid_q) - 6'(wlast_handshake_q);
      accepted_count <= accepted_count + 8'(write_accepted);
    end
  end

  // burst checks
  function automatic logic burst_accepted(logic [1:0] burst, logic [2:0] size, logic [7:0] len,
                                          logic [1:0] line_beat);
    return (burst == 2'b01) & (size == 3'd4) & (len[7:2] == 6'd0) & ({1'b0, line_beat} + {1'b0, len[1:0]} <= 3'd3);
  endfunction

  // lookup pipelines with their side information
  // The input registers hold a request for one cycle only, so a handshake at cycle c is sampled against the
  // count of writes accepted up to cycle c-1, which is the ordering rule with N = 1.
  logic        aw_valid_1;
  logic        aw_valid_2;
  logic        aw_burst_ok_1;
  logic        aw_burst_ok_2;
  logic [7:0]  aw_id_1;
  logic [7:0]  aw_id_2;
  logic [1:0]  aw_len_1;
  logic [1:0]  aw_len_2;
  logic        ar_valid_1;
  logic        ar_valid_2;
  logic        ar_burst_ok_1;
  logic        ar_burst_ok_2;
  logic [5:0]  ar_tag_1;
  logic [5:0]  ar_tag_2;
  logic [1:0]  ar_len_1;
  logic [1:0]  ar_len_2;
  logic [7:0]  ar_sample_1;
  logic [7:0]  ar_sample_2;

  assign lookup_address[0] = aw_address_q;
  assign lookup_address[1] = ar_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_1 <= 1'b0;
      aw_valid_2 <= 1'b0;
      ar_valid_1 <= 1'b0;
      ar_valid_2 <= 1'b0;
    end else begin
      aw_valid_1 <= aw_valid_q;
      aw_valid_2 <= aw_valid_1;
      ar_valid_1 <= ar_valid_q;
      ar_valid_2 <= ar_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    aw_burst_ok_1 <= burst_accepted(aw_burst_q, aw_size_q, aw_len_q, aw_address_q[5:4]);
    aw_id_1 <= aw_id_q;
    aw_len_1 <= aw_len_q[1:0];
    aw_burst_ok_2 <= aw_burst_ok_1;
    aw_id_2 <= aw_id_1;
    aw_len_2 <= aw_len_1;
    ar_burst_ok_1 <= burst_accepted(ar_burst_q, ar_size_q, ar_len_q, ar_address_q[5:4]);
    ar_tag_1 <= ar_tag_q;
    ar_len_1 <= ar_len_q[1:0];
    ar_sample_1 <= accepted_count;
    ar_burst_ok_2 <= ar_burst_ok_1;
    ar_tag_2 <= ar_tag_1;
    ar_len_2 <= ar_len_1;
    ar_sample_2 <= ar_sample_1;
  end

  // response of the checks, the burst first
  function automatic logic [1:0] check_resp(logic burst_ok, logic hit);
    if (!burst_ok) begin
      return RESP_SLVERR;
    end else if (!hit) begin
      return RESP_DECERR;
    end
    return RESP_OKAY;
  endfunction

  // AW queue
  // Each word also carries its destination decoded one-hot, so that the write pipeline's per-bank flags and row
  // select start from the head register and not from a decode of it.
  localparam int AW_WIDTH = 8 + 8 + 2 + 3 + 36 + 2;
  logic [AW_WIDTH-1:0] aw_entry;
  logic [AW_WIDTH-1:0] aw_head;

  assign aw_entry = {8'd1 << result_dest[0], aw_id_2, aw_len_2, result_dest[0], result_address[0],
                     check_resp(aw_burst_ok_2, result_hit[0])};
  assign {write_dest_hot, write_id, write_len, write_dest, write_address, write_resp} = aw_head;

  // The head is registered, because the write pipeline's bank lookup and row arithmetic start from it.
  rmg_axi_fifo #(.WIDTH(AW_WIDTH), .DEPTH(AW_DEPTH), .REGISTERED_HEAD(1'b1)) u_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (aw_valid_2),
    .push_data  (aw_entry),
    .pop        (write_done),
    .head_valid (write_valid),
    .head_data  (aw_head),
    .full       ()
  );

  // W buffer
  localparam int W_WIDTH = 128 + 16 + 1;
  logic [W_WIDTH-1:0] w_head;

  assign {beat_data, beat_strobe, beat_last} = w_head;

  rmg_axi_fifo #(.WIDTH(W_WIDTH), .DEPTH(W_DEPTH)) u_w_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (w_valid_q),
    .push_data  ({w_data_q, w_strobe_q, w_last_q}),
    .pop        (beat_taken),
    .head_valid (beat_valid),
    .head_data  (w_head),
    .full       ()
  );

  // AR queue, whose head is the read fence stage
  localparam int AR_WIDTH = 6 + 2 + 3 + 36 + 2;
  logic [AR_WIDTH-1:0] ar_entry;
  logic [AR_WIDTH-1:0] ar_head;

  assign ar_entry = {ar_tag_2, ar_len_2, result_dest[1], result_address[1], check_resp(ar_burst_ok_2, result_hit[1])};
  assign {read_tag, read_len, read_dest, read_address, read_resp} = ar_head;

  rmg_axi_fifo #(.WIDTH(AR_WIDTH), .DEPTH(AR_DEPTH)) u_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (ar_valid_2),
    .push_data  (ar_entry),
    .pop        (read_taken),
    .head_valid (read_valid),
    .head_data  (ar_head),
    .full       ()
  );

  // committed writes
  logic [7:0] committed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_count <= '0;
    end else begin
      committed_count <= committed_count + 8'(commit_valid);
    end
  end

  // read fences
  // The counts are compared modulo 256, which holds only while they differ by less than 128, and a read can wait in
  // the AR queue without bound while other writes commit. Each slot therefore compares its sample in every cycle
  // from its push, when the two counts differ by less than 64, and keeps the result once it is met.
  localparam int AR_INDEX_WIDTH = $clog2(AR_DEPTH);

  logic [AR_INDEX_WIDTH-1:0] fence_write_slot;
  logic [AR_INDEX_WIDTH-1:0] fence_read_slot;
  logic [AR_DEPTH-1:0]       fence_met;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_write_slot <= '0;
      fence_read_slot <= '0;
    end else begin
      fence_write_slot <= fence_write_slot + AR_INDEX_WIDTH'(ar_valid_2);
      fence_read_slot <= fence_read_slot + AR_INDEX_WIDTH'(read_taken);
    end
  end

  for (genvar slot = 0; slot < AR_DEPTH; slot++) begin : g_fence
    logic       slot_push;
    logic [7:0] sample;
    logic [7:0] distance;
    logic       reached;

    assign slot_push = ar_valid_2 & (fence_write_slot == AR_INDEX_WIDTH'(slot));
    assign distance = committed_count - (slot_push ? ar_sample_2 : sample);
    assign reached = ~distance[7] | (commit_valid & (distance == 8'hFF));

    always_ff @(posedge clk) begin
      if (slot_push) begin
        sample <= ar_sample_2;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fence_met[slot] <= 1'b0;
      end else begin
        fence_met[slot] <= reached | (fence_met[slot] & ~slot_push);
      end
    end
  end

  assign read_fence_met = fence_met[fence_read_slot];

  // B queue and output register
  logic       b_queue_valid;
  logic [9:0] b_queue_head;
  logic       b_load;

  assign b_load = b_queue_valid & (~s_axi_bvalid | s_axi_bready);

  rmg_axi_fifo #(.WIDTH(10), .DEPTH(B_DEPTH)) u_b_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (commit_valid),
    .push_data  ({commit_id, commit_resp}),
    .pop        (b_load),
    .head_valid (b_queue_valid),
    .head_data  (b_queue_head),
    .full       ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (b_load) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      {s_axi_bid, s_axi_bresp} <= b_queue_head;
    end
  end

endmodule
