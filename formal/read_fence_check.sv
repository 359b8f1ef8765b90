// The AXI4 slave's read fence flag against wide counts of accepted writes, commits and read samples
module read_fence_check #(
  parameter int COUNT_WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [7:0]       s_axi_awid,
  input  logic [39:0]      s_axi_awaddr,
  input  logic [7:0]       s_axi_awlen,
  input  logic [2:0]       s_axi_awsize,
  input  logic [1:0]       s_axi_awburst,
  input  logic             s_axi_awvalid,
  input  logic [127:0]     s_axi_wdata,
  input  logic [15:0]      s_axi_wstrb,
  input  logic             s_axi_wlast,
  input  logic             s_axi_wvalid,
  input  logic             s_axi_bready,
  input  logic [7:0]       s_axi_arid,
  input  logic [39:0]      s_axi_araddr,
  input  logic [7:0]       s_axi_arlen,
  input  logic [2:0]       s_axi_arsize,
  input  logic [1:0]       s_axi_arburst,
  input  logic             s_axi_arvalid,
  input  logic             alloc_ready,
  input  logic [5:0]       alloc_tag,
  input  logic [1:0]       result_hit,
  input  logic [1:0][2:0]  result_dest,
  input  logic [1:0][35:0] result_address,
  input  logic             write_done,
  input  logic             beat_taken,
  input  logic             commit_valid,
  input  logic [7:0]       commit_id,
  input  logic [1:0]       commit_resp,
  input  logic             read_taken,
  input  logic [2:0]       watched
);

  localparam int SLOTS = 8;

  logic s_axi_arready;
  logic write_valid;
  logic beat_valid;
  logic read_valid;
  logic read_fence_met;

  rmg_axi_slave u_slave (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (),
    .s_axi_bid      (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .alloc_ready    (alloc_ready),
    .alloc_tag      (alloc_tag),
    .alloc_valid    (),
    .alloc_id       (),
    .alloc_len      (),
    .lookup_address (),
    .result_hit     (result_hit),
    .result_dest    (result_dest),
    .result_address (result_address),
    .write_valid    (write_valid),
    .write_done     (write_done),
    .write_id       (),
    .write_len      (),
    .write_dest     (),
    .write_dest_hot (),
    .write_address  (),
    .write_resp     (),
    .beat_valid     (beat_valid),
    .beat_taken     (beat_taken),
    .beat_data      (),
    .beat_strobe    (),
    .beat_last      (),
    .commit_valid   (commit_valid),
    .commit_id      (commit_id),
    .commit_resp    (commit_resp),
    .read_valid     (read_valid),
    .read_taken     (read_taken),
    .read_tag       (),
    .read_len       (),
    .read_dest      (),
    .read_address   (),
    .read_resp      (),
    .read_fence_met (read_fence_met)
  );

  // reset at the first edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // wide counts
  // The counts start at zero on every reset, as the slave's do. At 64 bits they would take centuries to wrap at one
  // write a cycle, and the first assumption below keeps the solver from wrapping them.
  logic [COUNT_WIDTH-1:0] accepted_total;
  logic [COUNT_WIDTH-1:0] committed_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_total <= '0;
      committed_total <= '0;
    end else begin
      accepted_total <= accepted_total + COUNT_WIDTH'(u_slave.write_accepted);
      committed_total <= committed_total + COUNT_WIDTH'(commit_valid);
    end
  end

  // write pipeline and callers
  // A queue is popped only while its head is valid. A commit is of an accepted write, and the write pipeline holds
  // fewer than 64 accepted writes that have not committed.
  always_comb begin
    assume (accepted_total != '1);
    assume (!read_taken || read_valid);
    assume (!write_done || write_valid);
    assume (!beat_taken || beat_valid);
    assume (!(rst_n && commit_valid) || committed_total < accepted_total);
    assume (accepted_total - committed_total < COUNT_WIDTH'(64));
  end

  // reads from the AR handshake to the queue
  // The sample is the wide accepted count registered in the cycle after the AR handshake, which counts the writes
  // accepted before the handshake cycle.
  logic                   request_q;
  logic                   request_1;
  logic                   request_2;
  logic [COUNT_WIDTH-1:0] sample_1;
  logic [COUNT_WIDTH-1:0] sample_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_1 <= 1'b0;
      request_2 <= 1'b0;
    end else begin
      request_q <= s_axi_arvalid & s_axi_arready;
      request_1 <= request_q;
      request_2 <= request_1;
    end
  end

  always_ff @(posedge clk) begin
    sample_1 <= accepted_total;
    sample_2 <= sample_1;
  end

  // queued reads
  // One slot, chosen freely by the solver and then held, keeps its read's wide sample. A proof for that slot holds
  // for every slot, and the induction step needs one wide sample instead of eight.
  logic [2:0] watched_held;

  always_ff @(posedge clk) begin
    watched_held <= watched;
  end

  always_comb begin
    if (started) begin
      assume (watched == watched_held);
    end
  end

  logic [2:0]             write_slot;
  logic [2:0]             read_slot;
  logic [3:0]             occupancy;
  logic [2:0]             place;
  logic                   occupied;
  logic [COUNT_WIDTH-1:0] watched_sample;

  assign place = watched - read_slot;
  assign occupied = {1'b0, place} < occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      occupancy <= '0;
    end else begin
      write_slot <= write_slot + 3'(request_2);
      read_slot <= read_slot + 3'(read_taken);
      occupancy <= occupancy + 4'(request_2) - 4'(read_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (request_2 && write_slot == watched) begin
      watched_sample <= sample_2;
    end
  end

  // the property
  always_comb begin
    if (started && read_valid && read_slot == watched) begin
      fence_equal: assert (read_fence_met == (committed_total >= watched_sample));
    end
  end

  // Induction invariant. The slave's counts are the low bits of the wide ones, its AR queue and fence slots follow
  // the shadow queue, and its AR credit count covers every read from the handshake until a cycle after the pop.
  always_comb begin
    if (started) begin
      assert (u_slave.accepted_count == accepted_total[7:0]);
      assert (u_slave.committed_count == committed_total[7:0]);
      assert (committed_total <= accepted_total);
      assert (u_slave.ar_valid_q == request_q);
      assert (u_slave.ar_valid_1 == request_1);
      assert (u_slave.ar_valid_2 == request_2);
      assert (!request_1 || (u_slave.ar_sample_1 == sample_1[7:0] && sample_1 <= accepted_total
                             && accepted_total - sample_1 <= COUNT_WIDTH'(1)));
      assert (!request_2 || (u_slave.ar_sample_2 == sample_2[7:0] && sample_2 <= accepted_total
                             && accepted_total - sample_2 <= COUNT_WIDTH'(2)));
      assert (u_slave.fence_write_slot == write_slot);
      assert (u_slave.fence_read_slot == read_slot);
      assert (u_slave.u_ar_queue.write_pointer[2:0] == write_slot);
      assert (u_slave.u_ar_queue.read_pointer[2:0] == read_slot);
      assert (4'(u_slave.u_ar_queue.write_pointer - u_slave.u_ar_queue.read_pointer) == occupancy);
      assert (occupancy <= 4'(SLOTS));
      assert (u_slave.ar_count == 4'(request_q) + 4'(request_1) + 4'(request_2) + occupancy
                                  + 4'(u_slave.read_taken_q));
      assert (u_slave.ar_count <= 4'(SLOTS));
      assert (!u_slave.ar_ready_q || u_slave.ar_count < 4'(SLOTS));
      no_push_while_full: assert (!(request_2 && occupancy == 4'(SLOTS) && !read_taken));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_comb begin
      if (started && occupied && watched == 3'(slot)) begin
        assert (u_slave.g_fence[slot].sample == watched_sample[7:0]);
        assert (watched_sample <= accepted_total);
        assert (u_slave.fence_met[slot] == (committed_total >= watched_sample));
      end
    end
  end

endmodule
