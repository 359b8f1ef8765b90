// Link control: carries each domain's reset across the crossings and runs the link state.
// A reset of either domain holds both sides, and each side resets its crossing state only after it has seen the
// other side held, so no pointer or toggle jumps while the other side still reads it. The link goes down on any
// reset, a credit timeout or a request from the tracker, and comes up by INIT and INIT_ACK. INIT is sent only
// after the core has seen the link down and the transmit FIFO has drained.
module rmg_port_link_ctrl (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       clk_lnk,
  input  logic       rst_lnk_n,

  // core side
  output logic       core_crossing_rst_n,
  output logic       core_run,
  output logic       core_up,
  input  logic       down_request,
  input  logic       sync_request,
  output logic       sync_done_core,
  input  logic       stale_core,
  output logic       stat_crc_error,
  output logic       stat_stale,

  // link side
  output logic       link_rst_n,
  output logic       link_crossing_rst_n,
  output logic       link_up,
  output logic       sync_request_link,
  input  logic       sync_done,
  input  logic       fifo_empty,
  input  logic       init_ack,
  input  logic       credit_timeout,
  output logic       init_send,
  output logic [7:0] init_sequence,
  output logic       init_waiting,
  input  logic       crc_event,
  input  logic       stale_event
);

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_DRAIN,
    LINK_WAIT_ACK,
    LINK_UP
  } link_state_t;

  // reset bridge
  logic link_pin_rst_n;
  logic link_pin_rst_n_core;
  logic core_hold_n;
  logic core_hold_n_link;
  logic link_hold_n;
  logic link_hold_n_core;

  rmg_reset_sync u_link_reset_sync (
    .clk         (clk_lnk),
    .reset_pin_n (rst_lnk_n),
    .reset_n     (link_pin_rst_n)
  );

  rmg_sync u_link_reset_to_core (
    .clk      (clk_core),
    .data_in  (link_pin_rst_n),
    .data_out (link_pin_rst_n_core)
  );

  always_ff @(posedge clk_core) begin
    core_hold_n <= rst_core_n & link_pin_rst_n_core;
  end

  rmg_sync u_core_hold_to_link (
    .clk      (clk_lnk),
    .data_in  (core_hold_n),
    .data_out (core_hold_n_link)
  );

  always_ff @(posedge clk_lnk) begin
    link_hold_n <= link_pin_rst_n & core_hold_n_link;
  end

  rmg_sync u_link_hold_to_core (
    .clk      (clk_core),
    .data_in  (link_hold_n),
    .data_out (link_hold_n_core)
  );

  assign core_crossing_rst_n = link_hold_n_core;
  assign core_run = rst_core_n & core_hold_n & link_hold_n_core;
  assign link_crossing_rst_n = core_hold_n_link;
  assign link_rst_n = link_pin_rst_n & core_hold_n_link & link_hold_n;

  // core view of the link
  logic link_up_core;
  logic core_up_delay;
  logic core_up_echo;
  logic core_up_echo_link;
  logic down_request_link;

  rmg_sync u_link_up_to_core (
    .clk      (clk_core),
    .data_in  (link_up),
    .data_out (link_up_core)
  );

  // The echo trails core_up by two more cycles, so that the last flit pushed while the core saw the link up
  // reaches the link side's pointer before the echo falls there.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
      core_up_delay <= 1'b0;
      core_up_echo <= 1'b0;
    end else begin
      core_up <= link_up_core & core_run;
      core_up_delay <= core_up;
      core_up_echo <= core_up_delay;
    end
  end

  rmg_sync u_core_up_to_link (
    .clk      (clk_lnk),
    .data_in  (core_up_echo),
    .data_out (core_up_echo_link)
  );

  rmg_sync u_down_request_to_link (
    .clk      (clk_lnk),
    .data_in  (down_request),
    .data_out (down_request_link)
  );

  // SYNC handshake levels
  rmg_sync u_sync_request_to_link (
    .clk      (clk_lnk),
    .data_in  (sync_request),
    .data_out (sync_request_link)
  );

  rmg_sync u_sync_done_to_core (
    .clk      (clk_core),
    .data_in  (sync_done),
    .data_out (sync_done_core)
  );

  // link state
  link_state_t state;
  logic [10:0] retry_timer;
  logic        init_step;

  assign init_waiting = state == LINK_WAIT_ACK;
  assign init_step = link_rst_n && (state == LINK_DRAIN && fifo_empty || state == LINK_WAIT_ACK && !init_ack && &retry_timer);

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      state <= LINK_DOWN;
      link_up <= 1'b0;
      init_send <= 1'b0;
      retry_timer <= '0;
    end else begin
      init_send <= init_step;
      case (state)
        LINK_DOWN: begin
          if (!core_up_echo_link) begin
            state <= LINK_DRAIN;
          end
        end
        LINK_DRAIN: begin
          if (fifo_empty) begin
            state <= LINK_WAIT_ACK;
            retry_timer <= '0;
          end
        end
        LINK_WAIT_ACK: begin
          retry_timer <= retry_timer + 11'd1;
          if (init_ack) begin
            state <= LINK_UP;
            link_up <= 1'b1;
          end
        end
        default: begin
          if (credit_timeout || (down_request_link && core_up_echo_link)) begin
            state <= LINK_DOWN;
            link_up <= 1'b0;
          end
        end
      endcase
    end
  end

  // INIT in the transmitter's flit register
  logic init_flit;
  logic init_lost;

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      init_flit <= 1'b0;
    end else begin
      init_flit <= init_send;
    end
  end

  // The INIT number has no reset and counts on through every reset, so that an INIT_ACK still in flight from
  // before a reset cannot match the next INIT. Its value at power-up is arbitrary. A reset that clears an INIT
  // before it reaches the pins gives its number back, so that the numbers on the link stay consecutive.
  assign init_lost = !link_rst_n && (init_send || init_flit);

  always_ff @(posedge clk_lnk) begin
    if (init_step) begin
      init_sequence <= init_sequence + 8'd1;
    end else if (init_lost) begin
      init_sequence <= init_sequence - 8'd1;
    end
  end

  // event counts to the core clock
  logic [2:0] crc_count;
  logic [2:0] crc_gray;
  logic [2:0] stale_count;
  logic [2:0] stale_gray;

  always_ff @(posedge clk_lnk) begin
    if (!link_crossing_rst_n) begin
      crc_count <= '0;
      crc_gray <= '0;
      stale_count <= '0;
      stale_gray <= '0;
    end else begin
      if (crc_event) begin
        crc_count <= crc_count + 3'd1;
        crc_gray <= (crc_count + 3'd1) ^ ((crc_count + 3'd1) >> 1);
      end
      if (stale_event) begin
        stale_count <= stale_count + 3'd1;
        stale_gray <= (stale_count + 3'd1) ^ ((stale_count + 3'd1) >> 1);
      end
    end
  end

  logic [2:0] crc_gray_core;
  logic [2:0] stale_gray_core;

  for (genvar i = 0; i < 3; i++) begin : g_count_sync
    rmg_sync u_crc (
      .clk      (clk_core),
      .data_in  (crc_gray[i]),
      .data_out (crc_gray_core[i])
    );
    rmg_sync u_stale (
      .clk      (clk_core),
      .data_in  (stale_gray[i]),
      .data_out (stale_gray_core[i])
    );
  end

  logic [2:0] crc_count_core;
  logic [2:0] stale_count_core;
  logic [2:0] crc_seen;
  logic [2:0] stale_seen;
  logic       crc_pending;
  logic       stale_pending;

  assign crc_count_core = {crc_gray_core[2], ^crc_gray_core[2:1], ^crc_gray_core[2:0]};
  assign stale_count_core = {stale_gray_core[2], ^stale_gray_core[2:1], ^stale_gray_core[2:0]};
  assign crc_pending = core_run && crc_count_core != crc_seen;
  assign stale_pending = core_run && stale_count_core != stale_seen;

  always_ff @(posedge clk_core) begin
    if (!core_crossing_rst_n) begin
      crc_seen <= '0;
      stale_seen <= '0;
    end else begin
      if (crc_pending) begin
        crc_seen <= crc_seen + 3'd1;
      end
      if (stale_pending && !stale_core) begin
        stale_seen <= stale_seen + 3'd1;
      end
    end
  end

  // A stale completion found by the tracker goes first, and a pending link-side one waits a cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stat_crc_error <= 1'b0;
      stat_stale <= 1'b0;
    end else begin
      stat_crc_error <= crc_pending;
      stat_stale <= stale_core || stale_pending;
    end
  end

endmodule
