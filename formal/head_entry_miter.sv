// The tracker with alloc_valid stuck at 1 in its head-entry reload, against the real one, each with its responder
module head_entry_miter #(
  parameter int DEPTH = 10,
  localparam int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  core_run,
  input  logic                  core_up,
  input  logic [15:0]           cfg_timeout,
  input  logic                  alloc_valid,
  input  logic [5:0]            alloc_tag,
  input  logic [1:0]            alloc_len,
  input  logic                  send_valid,
  input  logic [ENTRY_BITS-1:0] send_entry,
  input  logic [DEPTH-1:0]      pending,
  input  logic [DEPTH-1:0][1:0] status_gen,
  input  logic [DEPTH-1:0]      status_error,
  input  logic                  sync_pushed,
  input  logic                  sync_done,
  input  logic [127:0]          read_data,
  input  logic                  rsp_ready
);

  // tracker outputs
  logic                  alloc_ready_next [2];
  logic [ENTRY_BITS-1:0] alloc_entry [2];
  logic [1:0]            alloc_gen [2];
  logic [DEPTH-1:0]      entry_done [2];
  logic                  consume_valid [2];
  logic [ENTRY_BITS-1:0] consume_entry [2];
  logic                  head_valid [2];
  logic [ENTRY_BITS-1:0] head_entry [2];
  logic [5:0]            head_tag [2];
  logic [1:0]            head_len [2];
  logic                  head_done [2];
  logic                  head_error [2];
  logic                  sync_insert [2];
  logic                  sync_request [2];
  logic                  down_request [2];
  logic                  stat_timeout [2];
  logic                  stale [2];

  // responder outputs
  logic                  pop [2];
  logic [ENTRY_BITS-1:0] read_entry [2];
  logic [1:0]            read_beat [2];
  logic                  rsp_valid [2];
  logic [5:0]            rsp_tag [2];
  logic [1:0]            rsp_beat [2];
  logic                  rsp_error [2];
  logic [127:0]          rsp_data [2];

  rmg_port_tracker #(
    .DEPTH (DEPTH)
  ) u_real (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_run         (core_run),
    .core_up          (core_up),
    .cfg_timeout      (cfg_timeout),
    .alloc_ready_next (alloc_ready_next[0]),
    .alloc_entry      (alloc_entry[0]),
    .alloc_gen        (alloc_gen[0]),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_len        (alloc_len),
    .send_valid       (send_valid),
    .send_entry       (send_entry),
    .entry_done       (entry_done[0]),
    .pending          (pending),
    .consume_valid    (consume_valid[0]),
    .consume_entry    (consume_entry[0]),
    .status_gen       (status_gen),
    .status_error     (status_error),
    .head_valid       (head_valid[0]),
    .head_entry       (head_entry[0]),
    .head_tag         (head_tag[0]),
    .head_len         (head_len[0]),
    .head_done        (head_done[0]),
    .head_error       (head_error[0]),
    .pop              (pop[0]),
    .sync_insert      (sync_insert[0]),
    .sync_pushed      (sync_pushed),
    .sync_request     (sync_request[0]),
    .sync_done        (sync_done),
    .down_request     (down_request[0]),
    .stat_timeout     (stat_timeout[0]),
    .stale            (stale[0])
  );

  rmg_port_tracker_head_mutant #(
    .DEPTH (DEPTH)
  ) u_mutant (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_run         (core_run),
    .core_up          (core_up),
    .cfg_timeout      (cfg_timeout),
    .alloc_ready_next (alloc_ready_next[1]),
    .alloc_entry      (alloc_entry[1]),
    .alloc_gen        (alloc_gen[1]),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_len        (alloc_len),
    .send_valid       (send_valid),
    .send_entry       (send_entry),
    .entry_done       (entry_done[1]),
    .pending          (pending),
    .consume_valid    (consume_valid[1]),
    .consume_entry    (consume_entry[1]),
    .status_gen       (status_gen),
    .status_error     (status_error),
    .head_valid       (head_valid[1]),
    .head_entry       (head_entry[1]),
    .head_tag         (head_tag[1]),
    .head_len         (head_len[1]),
    .head_done        (head_done[1]),
    .head_error       (head_error[1]),
    .pop              (pop[1]),
    .sync_insert      (sync_insert[1]),
    .sync_pushed      (sync_pushed),
    .sync_request     (sync_request[1]),
    .sync_done        (sync_done),
    .down_request     (down_request[1]),
    .stat_timeout     (stat_timeout[1]),
    .stale            (stale[1])
  );

  for (genvar i = 0; i < 2; i++) begin : g_responder
    rmg_port_rsp #(
      .DEPTH (DEPTH)
    ) u_rsp (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .head_valid (head_valid[i]),
      .head_entry (head_entry[i]),
      .head_tag   (head_tag[i]),
      .head_len   (head_len[i]),
      .head_done  (head_done[i]),
      .head_error (head_error[i]),
      .pop        (pop[i]),
      .read_entry (read_entry[i]),
      .read_beat  (read_beat[i]),
      .read_data  (read_data),
      .rsp_valid  (rsp_valid[i]),
      .rsp_ready  (rsp_ready),
      .rsp_tag    (rsp_tag[i]),
      .rsp_beat   (rsp_beat[i]),
      .rsp_error  (rsp_error[i]),
      .rsp_data   (rsp_data[i])
    );
  end

  // Both start in reset, as the port does after its first core reset.
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // Apart from the head entry, the two sides hold the same state, and the head entry differs only while the accept
  // order is empty. Stating this lets k-induction close in a few steps.
  always_ff @(posedge clk_core) begin
    if (started) begin
      assert (u_real.busy == u_mutant.busy);
      assert (u_real.due == u_mutant.due);
      assert (u_real.done == u_mutant.done);
      assert (u_real.error == u_mutant.error);
      assert (u_real.sync_mask == u_mutant.sync_mask);
      assert (u_real.gen == u_mutant.gen);
      assert (u_real.tag == u_mutant.tag);
      assert (u_real.len == u_mutant.len);
      assert (u_real.tail == u_mutant.tail);
      assert (u_real.head == u_mutant.head);
      assert (u_real.watch == u_mutant.watch);
      assert (u_real.prescale == u_mutant.prescale);
      assert (u_real.tick == u_mutant.tick);
      assert (u_real.alloc_entry == u_mutant.alloc_entry);
      assert (u_real.check_valid == u_mutant.check_valid);
      assert (u_real.check_entry == u_mutant.check_entry);
      assert (u_real.timeout == u_mutant.timeout);
      assert (u_real.look_valid == u_mutant.look_valid);
      assert (u_real.look_entry == u_mutant.look_entry);
      assert (u_real.look_age == u_mutant.look_age);
      assert (u_real.head == u_real.tail || u_real.head_entry == u_mutant.head_entry);
      for (int i = 0; i < 16; i++) begin
        assert (u_real.order_entry[i] == u_mutant.order_entry[i]);
        assert (u_real.order_stamp[i] == u_mutant.order_stamp[i]);
      end
      assert (g_responder[0].u_rsp.beat == g_responder[1].u_rsp.beat);
    end
  end

  // Every output that leaves the pair is equal. The receive buffer is read at the head entry, so that address must
  // match whenever the head is valid, and read_data is then the same word for both.
  always_ff @(posedge clk_core) begin
    if (started) begin
      assert (alloc_ready_next[0] == alloc_ready_next[1]);
      assert (alloc_entry[0] == alloc_entry[1]);
      assert (alloc_gen[0] == alloc_gen[1]);
      assert (entry_done[0] == entry_done[1]);
      assert (consume_valid[0] == consume_valid[1]);
      assert (consume_entry[0] == consume_entry[1]);
      assert (sync_insert[0] == sync_insert[1]);
      assert (sync_request[0] == sync_request[1]);
      assert (down_request[0] == down_request[1]);
      assert (stat_timeout[0] == stat_timeout[1]);
      assert (stale[0] == stale[1]);
      assert (pop[0] == pop[1]);
      assert (head_valid[0] == head_valid[1]);
      assert (!head_valid[0] || (read_entry[0] == read_entry[1] && read_beat[0] == read_beat[1]));
      assert (rsp_valid[0] == rsp_valid[1]);
      assert (rsp_tag[0] == rsp_tag[1]);
      assert (rsp_beat[0] == rsp_beat[1]);
      assert (rsp_error[0] == rsp_error[1]);
      assert (rsp_data[0] == rsp_data[1]);
    end
  end

endmodule
