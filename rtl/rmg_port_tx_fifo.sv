// Transmit FIFO of 16 flits from the core clock to the link clock.
// A pushed flit waits one cycle in a stage register and is then written into its slot through the slot's clock
// gate, in the same edge that advances the Gray-coded write pointer. Each pointer reaches the other side through
// two-flop synchronizers, and a slot is read on the link clock only while the synchronized write pointer shows
// it filled, so the slots need no synchronizer of their own.
module rmg_port_tx_fifo (
  // core side
  input  logic        clk_core,
  input  logic        core_crossing_rst_n,
  input  logic        push,
  input  logic [64:0] push_flit,
  output logic        ready,

  // link side
  input  logic        clk_lnk,
  input  logic        link_crossing_rst_n,
  input  logic        pop,
  output logic [64:0] flit,
  output logic        not_empty,

  input  logic        test_mode
);

  localparam int SLOTS = 16;

  logic [SLOTS-1:0][64:0] slot_flit;

  // write side
  logic        stage_valid;
  logic [64:0] stage_flit;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  push_count;
  logic [4:0]  read_pointer_core;
  logic [4:0]  read_gray_core;
  logic [4:0]  occupancy;

  assign occupancy = push_count + {4'd0, push} - read_pointer_core;

  always_ff @(posedge clk_core) begin
    if (!core_crossing_rst_n) begin
      stage_valid <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      push_count <= '0;
      read_pointer_core <= '0;
      ready <= 1'b0;
    end else begin
      stage_valid <= push;
      if (stage_valid) begin
        write_pointer <= write_pointer + 5'd1;
        write_gray <= (write_pointer + 5'd1) ^ ((write_pointer + 5'd1) >> 1);
      end
      push_count <= push_count + {4'd0, push};
      read_pointer_core <= {read_gray_core[4], ^read_gray_core[4:3], ^read_gray_core[4:2], ^read_gray_core[4:1],
                            ^read_gray_core[4:0]};
      ready <= occupancy < 5'd16;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_flit <= push_flit;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clock;
    logic [64:0] stored;

    rmg_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (stage_valid && write_pointer[3:0] == 4'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= stage_flit;
    end

    assign slot_flit[slot] = stored;
  end

  // read side
  logic [4:0] write_gray_link;
  logic [4:0] write_pointer_link;
  logic [4:0] read_pointer;
  logic [4:0] read_gray;

  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    rmg_sync u_write (
      .clk      (clk_lnk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_link[i])
    );
    rmg_sync u_read (
      .clk      (clk_core),
      .data_in  (read_gray[i]),
      .data_out (read_gray_core[i])
    );
  end

  always_ff @(posedge clk_lnk) begin
    if (!link_crossing_rst_n) begin
      write_pointer_link <= '0;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      write_pointer_link <= {write_gray_link[4], ^write_gray_link[4:3], ^write_gray_link[4:2], ^write_gray_link[4:1],
                             ^write_gray_link[4:0]};
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
      end
    end
  end

  assign not_empty = write_pointer_link != read_pointer;
  logic [SLOTS-1:0] read_select;

  always_comb begin
    flit = '0;
    for (int i = 0; i < SLOTS; i++) begin
      read_select[i] = read_pointer[3:0] == 4'(i);
      flit = flit | (slot_flit[i] & {65{read_select[i]}});
    end
  end

  // invariants
  // The checks start at the first reset, since gate-level runs begin from random register states.
  logic core_checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_crossing_rst_n) begin
      core_checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_crossing_rst_n && core_checks_armed) begin
      assert (!push || ready) else $error("rmg_port_tx_fifo: push while not ready");
    end
  end

  // The checks start at the first reset, since gate-level runs begin from random register states.
  logic link_checks_armed = 1'b0;

  always_ff @(posedge clk_lnk) begin
    if (!link_crossing_rst_n) begin
      link_checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_lnk) begin
    if (link_crossing_rst_n && link_checks_armed) begin
      assert (!pop || not_empty) else $error("rmg_port_tx_fifo: pop while empty");
    end
  end

endmodule
