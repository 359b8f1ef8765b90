// Read tracker: one entry per outstanding read, kept in the order in which the port accepted the reads.
// An entry is done when its response completes, when it times out or at a link down, and the responder forwards
// done entries in accept order. A timed-out entry whose READ went out is held after forwarding until its late
// response is dropped, a SYNC_ACK frees it or the link goes down. The timeout watcher walks the accept order,
// because the oldest read that is not done always expires first.
module rmg_port_tracker #(
  parameter int DEPTH = 16,
  localparam int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  core_run,
  input  logic                  core_up,
  input  logic [15:0]           cfg_timeout,

  // allocation
  output logic                  alloc_ready_next,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  output logic [1:0]            alloc_gen,
  input  logic                  alloc_valid,
  input  logic [5:0]            alloc_tag,
  input  logic [1:0]            alloc_len,

  // READ queued
  input  logic                  send_valid,
  input  logic [ENTRY_BITS-1:0] send_entry,
  output logic [DEPTH-1:0]      entry_done,

  // completions
  input  logic [DEPTH-1:0]      pending,
  output logic                  consume_valid,
  output logic [ENTRY_BITS-1:0] consume_entry,
  input  logic [DEPTH-1:0][1:0] status_gen,
  input  logic [DEPTH-1:0]      status_error,

  // responder
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [5:0]            head_tag,
  output logic [1:0]            head_len,
  output logic                  head_done,
  output logic                  head_error,
  input  logic                  pop,

  // SYNC
  output logic                  sync_insert,
  input  logic                  sync_pushed,
  output logic                  sync_request,
  input  logic                  sync_done,

  // link and status
  output logic                  down_request,
  output logic                  stat_timeout,
  output logic                  stale
);

  localparam int SLOTS = 1 << ENTRY_BITS;

  // entry state
  logic [DEPTH-1:0]      busy;
  logic [DEPTH-1:0]      due;
  logic [DEPTH-1:0]      done;
  logic [DEPTH-1:0]      error;
  logic [DEPTH-1:0]      sync_mask;
  logic [DEPTH-1:0][1:0] gen;
  logic [DEPTH-1:0][5:0] tag;
  logic [DEPTH-1:0][1:0] len;
  logic [DEPTH-1:0]      held;

  assign held = due & ~busy;
  assign entry_done = done;

  // accept order
  logic [ENTRY_BITS-1:0] order_entry [SLOTS];
  logic [15:0]           order_stamp [SLOTS];
  logic [ENTRY_BITS:0]    tail;
  logic [ENTRY_BITS:0]    head;
  logic [ENTRY_BITS:0]    head_next;
  logic [ENTRY_BITS:0]    watch;

  // time in units of 16 cycles
  logic [3:0]  prescale;
  logic [15:0] tick;
  logic        tick_step;

  assign tick_step = &prescale;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      prescale <= '0;
      tick <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      tick <= tick + {15'd0, tick_step};
    end
  end

  // Both candidates for the next entry are found from registers, so that the handshake, which arrives late from
  // the top, only selects between them.
  logic [DEPTH-1:0]      free;
  logic [DEPTH-1:0]      free_after;
  logic [ENTRY_BITS-1:0] first_free;
  logic [ENTRY_BITS-1:0] first_free_after;

  always_comb begin
    free = ~busy & ~due;
    free_after = free;
    free_after[alloc_entry] = 1'b0;
    first_free = '0;
    first_free_after = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (free[e]) begin
        first_free = ENTRY_BITS'(e);
      end
      if (free_after[e]) begin
        first_free_after = ENTRY_BITS'(e);
      end
    end
  end

  assign alloc_ready_next = alloc_valid ? |free_after : |free;
  assign alloc_gen = gen[alloc_entry] + 2'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      alloc_entry <= '0;
    end else begin
      alloc_entry <= alloc_valid ? first_free_after : first_free;
    end
  end

  // completion pick
  logic [DEPTH-1:0]      candidates;
  logic                  check_valid;
  logic [ENTRY_BITS-1:0] check_entry;

  always_comb begin
    candidates = pending & {DEPTH{core_run}};
    consume_entry = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (candidates[e]) begin
        consume_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign consume_valid = |candidates;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      check_valid <= 1'b0;
      check_entry <= '0;
    end else begin
      check_valid <= consume_valid;
      check_entry <= consume_entry;
    end
  end

  // completion check
  logic matched;
  logic complete_ok;

  assign matched = check_valid && due[check_entry] && status_gen[check_entry] == gen[check_entry];
  assign complete_ok = matched && core_up && busy[check_entry] && !done[check_entry];

  // TIMEOUT is registered here, because it comes from a register of the top across the partition boundary.
  logic [15:0] timeout;

  always_ff @(posedge clk_core) begin
    timeout <= cfg_timeout;
  end

  // timeout watcher
  logic                  look_valid;
  logic [ENTRY_BITS-1:0] look_entry;
  logic [15:0]           look_age;
  logic                  expired;
  logic                  fire;
  logic                  look_move;

  assign expired = timeout != 16'd0 && look_age >= timeout;
  assign fire = look_valid && core_up && !done[look_entry] && expired && !(check_valid && check_entry == look_entry);
  assign look_move = !look_valid || done[look_entry] || fire;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      look_valid <= 1'b0;
      look_entry <= '0;
      look_age <= '0;
      watch <= '0;
    end else if (look_move) begin
      look_valid <= watch != tail;
      if (watch != tail) begin
        look_entry <= order_entry[watch[ENTRY_BITS-1:0]];
        look_age <= tick - order_stamp[watch[ENTRY_BITS-1:0]] + {15'd0, tick_step};
        watch <= watch + 1'b1;
      end
    end else if (!(&look_age)) begin
      look_age <= look_age + {15'd0, tick_step};
    end
  end

  // accept order and head
  assign head_valid = head != tail;
  assign head_next = head + {{ENTRY_BITS{1'b0}}, pop};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tail <= '0;
      head <= '0;
      head_entry <= '0;
    end else begin
      if (alloc_valid) begin
        tail <= tail + 1'b1;
      end
      head <= head_next;
      if (alloc_valid && tail == head_next) begin
        head_entry <= alloc_entry;
      end else begin
        head_entry <= order_entry[head_next[ENTRY_BITS-1:0]];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (alloc_valid) begin
      order_entry[tail[ENTRY_BITS-1:0]] <= alloc_entry;
      order_stamp[tail[ENTRY_BITS-1:0]] <= tick;
    end
  end

  assign head_tag = tag[head_entry];
  assign head_len = len[head_entry];
  assign head_done = done[head_entry];
  assign head_error = error[head_entry];

  // SYNC handshake
  logic sync_free;

  assign sync_free = sync_request && sync_done && core_up;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !core_up) begin
      sync_insert <= 1'b0;
      sync_request <= 1'b0;
    end else begin
      if (sync_insert) begin
        if (sync_pushed) begin
          sync_insert <= 1'b0;
          sync_request <= 1'b1;
        end
      end else if (!sync_request && !sync_done && |held) begin
        sync_insert <= 1'b1;
      end
      if (sync_free) begin
        sync_request <= 1'b0;
      end
    end
  end

  // entry updates
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= '0;
      due <= '0;
      done <= '0;
      error <= '0;
      sync_mask <= '0;
      gen <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (alloc_valid && alloc_entry == ENTRY_BITS'(e)) begin
          busy[e] <= 1'b1;
          done[e] <= 1'b0;
          error[e] <= 1'b0;
          gen[e] <= gen[e] + 2'd1;
        end
        if (send_valid && send_entry == ENTRY_BITS'(e)) begin
          due[e] <= 1'b1;
        end
        if (matched && check_entry == ENTRY_BITS'(e)) begin
          due[e] <= 1'b0;
        end
        if (complete_ok && check_entry == ENTRY_BITS'(e)) begin
          done[e] <= 1'b1;
          error[e] <= status_error[e];
        end
        if (fire && look_entry == ENTRY_BITS'(e)) begin
          done[e] <= 1'b1;
          error[e] <= 1'b1;
        end
        if (pop && head_entry == ENTRY_BITS'(e)) begin
          busy[e] <= 1'b0;
        end

        // SYNC snapshot and release
        if (sync_insert && sync_pushed) begin
          sync_mask[e] <= held[e];
        end
        if (sync_free) begin
          sync_mask[e] <= 1'b0;
          if (sync_mask[e] && held[e]) begin
            due[e] <= 1'b0;
          end
        end
        if (alloc_valid && alloc_entry == ENTRY_BITS'(e)) begin
          sync_mask[e] <= 1'b0;
        end

        // link down
        if (!core_up) begin
          due[e] <= 1'b0;
          sync_mask[e] <= 1'b0;
          if (busy[e] && !done[e]) begin
            done[e] <= 1'b1;
            error[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (alloc_valid && alloc_entry == ENTRY_BITS'(e)) begin
        tag[e] <= alloc_tag;
        len[e] <= alloc_len;
      end
    end
  end

  // status
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      down_request <= 1'b0;
      stat_timeout <= 1'b0;
      stale <= 1'b0;
    end else begin
      down_request <= core_up && &held;
      stat_timeout <= fire;
      stale <= check_valid && !complete_ok;
    end
  end

  // invariants
  // The checks start at the first reset, since gate-level runs begin from random register states.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (!alloc_valid || (!busy[alloc_entry] && !due[alloc_entry]))
        else $error("rmg_port_tracker: allocation of an entry in use");
      assert (!pop || (head_valid && head_done)) else $error("rmg_port_tracker: pop of an entry not done");
      assert (!send_valid || (busy[send_entry] && !done[send_entry] && !due[send_entry]))
        else $error("rmg_port_tracker: READ queued for an entry not waiting to send");
      assert (!look_valid || done[look_entry] || ENTRY_BITS'(watch - head - 1'b1) < ENTRY_BITS'(tail - head)
              || tail - head == (ENTRY_BITS + 1)'(SLOTS))
        else $error("rmg_port_tracker: timeout watcher outside the accept order");
    end
  end

endmodule
