// The FIFO with a registered head against the FIFO with a decoded head, at the same pins
module fifo_head_miter #(
  parameter int WIDTH = 59,
  parameter int DEPTH = 8,
  parameter bit FREE_SLOT_WRITE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop
);

  logic             head_valid [2];
  logic [WIDTH-1:0] head_data [2];
  logic             full [2];

  rmg_axi_fifo #(
    .WIDTH           (WIDTH),
    .DEPTH           (DEPTH),
    .FREE_SLOT_WRITE (FREE_SLOT_WRITE),
    .REGISTERED_HEAD (1'b0)
  ) u_decoded (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .full       (full[0])
  );

  rmg_axi_fifo #(
    .WIDTH           (WIDTH),
    .DEPTH           (DEPTH),
    .FREE_SLOT_WRITE (FREE_SLOT_WRITE),
    .REGISTERED_HEAD (1'b1)
  ) u_registered (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .full       (full[1])
  );

  // functional mode only
  // With test_mode high every word's gate is open and takes push_data on each clock, which the registered head
  // does not follow. The design runs with test_mode low outside scan shift.
  always_comb begin
    assume (!test_mode);
  end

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

  // Both copies start from the same words, pointers and gate latches, since words that were never written can
  // become visible through a pop while empty. Only the head register starts free.
  always_comb begin
    if (!started) begin
      assume (u_decoded.write_pointer == u_registered.write_pointer);
      assume (u_decoded.read_pointer == u_registered.read_pointer);
      assume (u_decoded.storage == u_registered.storage);
    end
  end

  // Set by the first push or pop after a reset. Until then the head register may hold any word, but the FIFO is
  // empty.
  logic moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else if (push || pop) begin
      moved <= 1'b1;
    end
  end

  // pin properties
  always_comb begin
    if (started) begin
      head_valid_equal: assert (head_valid[0] == head_valid[1]);
      full_equal: assert (full[0] == full[1]);
      valid_head_equal: assert (!head_valid[0] || head_data[0] == head_data[1]);
      moved_head_equal: assert (!moved || head_data[0] == head_data[1]);
    end
  end

  // Induction invariant. Both copies hold the same pointers, words and gate latches, and once the FIFO has moved
  // the head register holds the word at the read pointer.
  always_comb begin
    if (started) begin
      assert (u_decoded.write_pointer == u_registered.write_pointer);
      assert (u_decoded.read_pointer == u_registered.read_pointer);
      assert (u_decoded.storage == u_registered.storage);
      assert (moved || u_decoded.write_pointer == u_decoded.read_pointer);
      assert (!moved || u_registered.g_registered_head.head_word == u_registered.stored_head);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_latch
    always_comb begin
      if (started) begin
        assert (u_decoded.g_entry[entry].u_gate.u_icg.enable_latched
                == u_registered.g_entry[entry].u_gate.u_icg.enable_latched);
      end else begin
        assume (u_decoded.g_entry[entry].u_gate.u_icg.enable_latched
                == u_registered.g_entry[entry].u_gate.u_icg.enable_latched);
      end
    end
  end

endmodule
