// Register FIFO with the head word visible while it is valid, each word behind its own clock gate
//
// FREE_SLOT_WRITE = 1 is for a caller that pushes only while the FIFO is not full. The free word at the write
// pointer then takes push_data on every clock, whether or not it is pushed, and its gate's enable comes from the
// FIFO's own pointers alone: push reaches only the pointer and the words' data inputs. The word becomes visible
// only once a push moves the write pointer past it, so what the FIFO returns is unchanged.
//
// REGISTERED_HEAD = 1 keeps a copy of the head word in a register of its own, so that head_data leaves flops and
// the read pointer's decode is off the caller's paths. A pop loads the word behind the head, and a push into the
// slot that is or becomes the head loads push_data. head_valid, head_data and full stay as they are without it.
module rmg_axi_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit FREE_SLOT_WRITE = 1'b0,
  parameter bit REGISTERED_HEAD = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [INDEX_WIDTH:0] write_pointer;
  logic [INDEX_WIDTH:0] read_pointer;

  assign head_valid = write_pointer != read_pointer;
  assign full = (write_pointer[INDEX_WIDTH] != read_pointer[INDEX_WIDTH])
              & (write_pointer[INDEX_WIDTH-1:0] == read_pointer[INDEX_WIDTH-1:0]);

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (INDEX_WIDTH + 1)'(push);
      read_pointer <= read_pointer + (INDEX_WIDTH + 1)'(pop);
    end
  end

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    logic entry_enable;

    if (FREE_SLOT_WRITE) begin : g_free_slot
      assign entry_enable = ~full & (write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry));
    end else begin : g_push
      assign entry_enable = push & (write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry));
    end

    rmg_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= ~push_data;
    end

    assign storage[entry] = word;
  end

  // head word
  // Words are stored inverted, so that the kit's inverted-output flops need no inverter on either side, and the head
  // is an AND-OR of the decoded read pointer, which maps to about half the cells of a mux tree.
  logic [WIDTH-1:0] stored_head;

  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_head = stored_head | (~storage[entry] & {WIDTH{read_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry)}});
    end
  end

  // The head copy follows only words that a push really stores.
  if (REGISTERED_HEAD && FREE_SLOT_WRITE) begin : g_unsupported
    $error("rmg_axi_fifo: REGISTERED_HEAD with FREE_SLOT_WRITE is not supported");
  end

  if (REGISTERED_HEAD) begin : g_registered_head
    logic [INDEX_WIDTH-1:0] next_index;
    logic [WIDTH-1:0]       next_word;
    logic [WIDTH-1:0]       kept_word;
    logic                   bypass;
    logic [WIDTH-1:0]       head_word;

    assign next_index = read_pointer[INDEX_WIDTH-1:0] + INDEX_WIDTH'(1);

    always_comb begin
      next_word = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        next_word = next_word | (~storage[entry] & {WIDTH{next_index == INDEX_WIDTH'(entry)}});
      end
    end

    // The slots are compared rather than the count, so that the copy follows storage on every push and pop. The
    // copy is held true rather than inverted, because the inverted form synthesized to about 600 more cells.
    assign kept_word = pop ? next_word : head_word;
    assign bypass = push & (pop ? (write_pointer[INDEX_WIDTH-1:0] == next_index)
                                : (write_pointer[INDEX_WIDTH-1:0] == read_pointer[INDEX_WIDTH-1:0]));

    always_ff @(posedge clk) begin
      head_word <= bypass ? push_data : kept_word;
    end

    assign head_data = head_word;
  end else begin : g_decoded_head
    assign head_data = stored_head;
  end

  // Pushing into a full FIFO or popping an empty one is a fault of the caller's credit count.
  // The checks start at the first reset, since gate-level runs begin from random register states.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && full && !pop)) else $error("rmg_axi_fifo: push while full");
      assert (!(pop && !head_valid)) else $error("rmg_axi_fifo: pop while empty");
      assert (!(FREE_SLOT_WRITE && push && full)) else $error("rmg_axi_fifo: push while full with free-slot writes");
      assert (!(REGISTERED_HEAD && head_valid && (head_data != stored_head)))
        else $error("rmg_axi_fifo: head register differs from the stored head");
    end
  end

endmodule
