// Receive buffer: four 128-bit beats per tracker entry, written on the link clock and read on the core clock.
// Each beat slot is a bank of flops behind its own clock gate, all fed by the receiver's beat register. A completed
// response stores its generation and error bit and flips the entry's toggle, which reaches the core through a
// synchronizer. The link side writes an entry again only for a new READ, which the core sends only after it has
// forwarded and freed the entry, so data and status are stable whenever the core reads them.
module rmg_port_rx_buffer #(
  parameter int DEPTH = 16,
  localparam int ENTRY_BITS = $clog2(DEPTH)
) (
  // link side
  input  logic                  clk_lnk,
  input  logic                  link_crossing_rst_n,
  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [1:0]            write_beat,
  input  logic [127:0]          write_data,
  input  logic                  complete_valid,
  input  logic [ENTRY_BITS-1:0] complete_entry,
  input  logic [1:0]            complete_gen,
  input  logic                  complete_error,

  // core side
  input  logic                  clk_core,
  input  logic                  core_crossing_rst_n,
  output logic [DEPTH-1:0]      pending,
  input  logic                  consume_valid,
  input  logic [ENTRY_BITS-1:0] consume_entry,
  output logic [DEPTH-1:0][1:0] status_gen,
  output logic [DEPTH-1:0]      status_error,
  input  logic [ENTRY_BITS-1:0] read_entry,
  input  logic [1:0]            read_beat,
  output logic [127:0]          read_data,

  input  logic                  test_mode
);

  localparam int SLOTS = DEPTH * 4;

  logic [127:0] slot_data [SLOTS];

  // beat slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic         slot_clock;
    logic [127:0] stored;

    rmg_clock_gate u_gate (
      .clk         (clk_lnk),
      .enable      (write_valid && {write_entry, write_beat} == (ENTRY_BITS + 2)'(i)),
      .test_enable (test_mode),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= write_data;
    end

    assign slot_data[i] = stored;
  end

  // The read is written as a one-hot AND-OR, which maps to about half the cells of a binary mux tree.
  logic [SLOTS-1:0] read_select;

  always_comb begin
    read_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_select[i] = {read_entry, read_beat} == (ENTRY_BITS + 2)'(i);
      read_data = read_data | (slot_data[i] & {128{read_select[i]}});
    end
  end

  // status and completion toggles
  logic [DEPTH-1:0] toggle;

  always_ff @(posedge clk_lnk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (complete_valid && complete_entry == ENTRY_BITS'(e)) begin
        status_gen[e] <= complete_gen;
        status_error[e] <= complete_error;
      end
    end
  end

  always_ff @(posedge clk_lnk) begin
    if (!link_crossing_rst_n) begin
      toggle <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (complete_valid && complete_entry == ENTRY_BITS'(e)) begin
          toggle[e] <= !toggle[e];
        end
      end
    end
  end

  // core side of the toggles
  logic [DEPTH-1:0] toggle_core;
  logic [DEPTH-1:0] seen;

  for (genvar e = 0; e < DEPTH; e++) begin : g_toggle_sync
    rmg_sync u_sync (
      .clk      (clk_core),
      .data_in  (toggle[e]),
      .data_out (toggle_core[e])
    );
  end

  always_ff @(posedge clk_core) begin
    if (!core_crossing_rst_n) begin
      seen <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (consume_valid && consume_entry == ENTRY_BITS'(e)) begin
          seen[e] <= !seen[e];
        end
      end
    end
  end

  assign pending = toggle_core ^ seen;

endmodule
