// Posted-write buffer: the write pipeline, the read fence and the eight destination banks.
// Writes pass one at a time in AW order. Each W beat is written as a data row of its bank, and the last beat puts
// the record's control row into a two-entry commit queue whose head is written in the first cycle in which its bank
// has no data row to write. That write commits the record and sends its B. A read waits at the fence until every
// write accepted before its AR has committed, then takes its bank's committed count as its fence.
module rmg_wbuf (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          stat_link_up,

  // writes in AW order
  input  logic                write_valid,
  output logic                write_done,
  input  logic [7:0]          write_id,
  input  logic [1:0]          write_len,
  input  logic [2:0]          write_dest,
  input  logic [7:0]          write_dest_hot,
  input  logic [35:0]         write_address,
  input  logic [1:0]          write_resp,

  // W beats
  input  logic                beat_valid,
  output logic                beat_taken,
  input  logic [127:0]        beat_data,
  input  logic [15:0]         beat_strobe,
  input  logic                beat_last,

  // commits
  output logic                commit_valid,
  output logic [7:0]          commit_id,
  output logic [1:0]          commit_resp,

  // reads in AR order
  input  logic                read_valid,
  output logic                read_taken,
  input  logic [5:0]          read_tag,
  input  logic [1:0]          read_len,
  input  logic [2:0]          read_dest,
  input  logic [35:0]         read_address,
  input  logic [1:0]          read_resp,
  input  logic                read_fence_met,

  // error completions to the reorder buffer
  output logic                err_valid,
  input  logic                err_ready,
  output logic [5:0]          err_tag,
  output logic [1:0]          err_resp,

  // requests to the ports
  output logic [7:0]          req_valid,
  input  logic [7:0]          req_ready,
  output logic [7:0][1:0]     req_kind,
  output logic [7:0]          req_last,
  output logic [7:0][127:0]   req_data,

  output logic [7:0]          discard
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int BANKS = 8;

  logic [7:0] link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= '0;
    end else begin
      link_up <= stat_link_up;
    end
  end

  // bank signals
  logic [BANKS-1:0]       bank_room;
  logic [BANKS-1:0][6:0]  bank_write_row;
  logic [BANKS-1:0]       bank_reserve;
  logic [BANKS-1:0]       bank_data_write;
  logic [BANKS-1:0]       bank_control_write;
  logic [BANKS-1:0]       bank_refuse;
  logic [BANKS-1:0]       bank_read_push;
  logic [BANKS-1:0]       bank_read_space;
  logic [BANKS-1:0]       bank_error_request;
  logic [BANKS-1:0][5:0]  bank_error_tag;
  logic [BANKS-1:0]       bank_error_grant;

  // write stage state
  logic        write_active;
  logic [1:0]  write_beat;
  logic [6:0]  write_base;
  logic [1:0]  write_resp_held;
  logic        write_refused_held;
  logic [63:0] write_strobes;

  // data row register
  logic         row_valid;
  logic [2:0]   row_dest;
  logic [6:0]   row_index;
  logic [127:0] row_value;
  logic [15:0]  row_strobe;

  // commit queue, entry 0 is the head
  localparam int COMMIT_WIDTH = 3 + 7 + 2 + 36 + 64 + 8 + 2 + 1;

  logic [1:0]                   commit_queue_valid;
  logic [1:0][COMMIT_WIDTH-1:0] commit_queue;
  logic [2:0]                   head_dest;
  logic [6:0]                   head_row;
  logic [1:0]                   head_len;
  logic [35:0]                  head_address;
  logic [63:0]                  head_strobes;
  logic [7:0]                   head_id;
  logic [1:0]                   head_resp;
  logic                         head_refused;
  logic                         commit;

  assign {head_dest, head_row, head_len, head_address, head_strobes, head_id, head_resp, head_refused} =
    commit_queue[0];

  // The head writes its control row unless the data row register has a row for the same bank this cycle.
  assign commit = commit_queue_valid[0]
                & ((head_resp != RESP_OKAY) | ~(row_valid & (row_dest == head_dest)));

  // write stage decision
  logic        write_first;
  logic        destination_up;
  logic [1:0]  resp_now;
  logic        refused_now;
  logic        room_needed;
  logic        commit_space;
  logic        go;
  logic        go_last;
  logic [1:0]  beat_index;
  logic [6:0]  base_now;
  logic [63:0] strobes_now;

  assign write_first = ~write_active;

  // The destination's flags and write row are AND-OR selects by the head's one-hot destination.
  logic       room_now;
  logic [6:0] bank_row_now;

  always_comb begin
    destination_up = 1'b0;
    room_now = 1'b0;
    bank_row_now = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      destination_up = destination_up | (write_dest_hot[bank] & link_up[bank]);
      room_now = room_now | (write_dest_hot[bank] & bank_room[bank]);
      bank_row_now = bank_row_now | ({7{write_dest_hot[bank]}} & bank_write_row[bank]);
    end
  end

  assign resp_now = write_first ? ((write_resp != RESP_OKAY) ? write_resp : (destination_up ? RESP_OKAY : RESP_SLVERR))
                                : write_resp_held;
  assign refused_now = write_first ? ((write_resp == RESP_OKAY) & ~destination_up) : write_refused_held;
  assign room_needed = write_first & (resp_now == RESP_OKAY);
  assign commit_space = ~commit_queue_valid[1] | commit;

  assign go = write_valid & beat_valid & (~room_needed | room_now) & (~beat_last | commit_space);
  assign go_last = go & beat_last;
  assign beat_taken = go;
  assign write_done = go_last;

  assign beat_index = write_first ? 2'd0 : write_beat;
  assign base_now = write_first ? bank_row_now : write_base;

  // The beat's slot is picked by compare rather than by a variable part-select. Yosys writes that select with a
  // negative offset, which Verilator reads as zero, so a simulation of the Yosys netlist lost later beats' strobes.
  always_comb begin
    strobes_now = write_first ? 64'd0 : write_strobes;
    for (int beat = 0; beat < 4; beat++) begin
      if (beat_index == 2'(beat)) begin
        strobes_now[16*beat +: 16] = beat_strobe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else if (go) begin
      write_active <= ~beat_last;
    end
  end

  logic write_clk;

  rmg_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_beat <= beat_index + 2'd1;
    write_base <= base_now;
    write_resp_held <= resp_now;
    write_refused_held <= refused_now;
    write_strobes <= strobes_now;
  end

  // data row register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= go & (resp_now == RESP_OKAY);
    end
  end

  always_ff @(posedge clk) begin
    row_dest <= write_dest;
    row_index <= base_now + 7'd1 + 7'(beat_index);
    row_value <= beat_data;
    row_strobe <= beat_strobe;
  end

  // commit queue
  logic [COMMIT_WIDTH-1:0] commit_entry;
  logic [1:0]              queue_after_pop;

  assign commit_entry = {write_dest, base_now, write_len, write_address,
                         (resp_now == RESP_OKAY) ? strobes_now : 64'd0, write_id, resp_now, refused_now};
  assign queue_after_pop = commit ? {1'b0, commit_queue_valid[1]} : commit_queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_queue_valid <= '0;
    end else if (go_last) begin
      commit_queue_valid <= {queue_after_pop[0], 1'b1};
    end else begin
      commit_queue_valid <= queue_after_pop;
    end
  end

  logic       push_head;
  logic       push_second;
  logic [1:0] commit_queue_clk;

  assign push_head = go_last & ~queue_after_pop[0];
  assign push_second = go_last & queue_after_pop[0];

  rmg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (commit | push_head),
    .test_enable (test_mode),
    .gated_clk   (commit_queue_clk[0])
  );

  rmg_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push_second),
    .test_enable (test_mode),
    .gated_clk   (commit_queue_clk[1])
  );

  always_ff @(posedge commit_queue_clk[0]) begin
    if (push_head) begin
      commit_queue[0] <= commit_entry;
    end else begin
      commit_queue[0] <= commit_queue[1];
    end
  end

  always_ff @(posedge commit_queue_clk[1]) begin
    commit_queue[1] <= commit_entry;
  end

  assign commit_valid = commit;
  assign commit_id = head_id;
  assign commit_resp = head_resp;

  // bank write ports
  // A bank's reservation is go_last with an OKAY response, written out with that bank's own link and room flags, so
  // that the destination only selects the bank and no flag passes an eight-way select on its way to the write pointer.
  logic [127:0] control_value;

  assign control_value = {head_strobes, 4'h1, head_len, 18'd0, head_address, 4'd0};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_reserve[bank] = write_valid & beat_valid & beat_last & commit_space & write_dest_hot[bank]
                         & (write_first ? ((write_resp == RESP_OKAY) & link_up[bank] & bank_room[bank])
                                        : (write_resp_held == RESP_OKAY));
      bank_data_write[bank] = row_valid & (row_dest == 3'(bank));
      bank_control_write[bank] = commit & (head_resp == RESP_OKAY) & (head_dest == 3'(bank));
      bank_refuse[bank] = commit & head_refused & (head_dest == 3'(bank));
    end
  end

  // read fence
  // Every write accepted before the read's AR must have committed. An error read reads nothing, so it does not
  // wait, and a read to a destination whose link is down becomes an SLVERR here.
  logic       fence_passed;
  logic       read_error;
  logic [1:0] read_error_resp;
  logic       fence_error;
  logic       fence_error_grant;

  assign fence_passed = read_valid & ((read_resp != RESP_OKAY) | read_fence_met);
  assign read_error = (read_resp != RESP_OKAY) | ~link_up[read_dest];
  assign read_error_resp = (read_resp != RESP_OKAY) ? read_resp : RESP_SLVERR;
  assign fence_error = fence_passed & read_error;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read_push[bank] = fence_passed & ~read_error & (read_dest == 3'(bank)) & bank_read_space[bank];
    end
  end

  assign read_taken = (|bank_read_push) | fence_error_grant;

  // error completions, banks first
  logic err_load;
  logic any_bank_error;

  assign err_load = ~err_valid | err_ready;
  assign any_bank_error = |bank_error_request;

  always_comb begin
    logic granted;
    granted = ~err_load;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_error_grant[bank] = ~granted & bank_error_request[bank];
      granted = granted | bank_error_request[bank];
    end
    fence_error_grant = ~granted & fence_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else if (err_load) begin
      err_valid <= any_bank_error | fence_error;
    end
  end

  always_ff @(posedge clk) begin
    if (err_load) begin
      if (any_bank_error) begin
        err_resp <= RESP_SLVERR;
        for (int bank = BANKS - 1; bank >= 0; bank--) begin
          if (bank_error_request[bank]) begin
            err_tag <= bank_error_tag[bank];
          end
        end
      end else begin
        err_resp <= read_error_resp;
        err_tag <= read_tag;
      end
    end
  end

  // The AW queue carries the one-hot destination beside write_dest. In simulation the check starts at the first
  // reset, since gate-level runs of the partition begin from random register states. Synthesis drops assertions but
  // reads this block without the arming flop, because any change to its text reorders synthesis's gates (about 550
  // cells more or fewer), and this form gives the netlist that the layout is built from.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && write_valid) begin
      assert (write_dest_hot == 8'd1 << write_dest)
        else $error("rmg_wbuf: one-hot destination %b for destination %0d", write_dest_hot, write_dest);
    end
  end
`else
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && write_valid) begin
      assert (write_dest_hot == 8'd1 << write_dest)
        else $error("rmg_wbuf: one-hot destination %b for destination %0d", write_dest_hot, write_dest);
    end
  end
`endif

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rmg_wbuf_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .link_up       (link_up[bank]),
      .data_write    (bank_data_write[bank]),
      .data_row      (row_index),
      .data_value    (row_value),
      .data_strobe   (row_strobe),
      .control_write (bank_control_write[bank]),
      .control_row   (head_row),
      .control_value (control_value),
      .write_row     (bank_write_row[bank]),
      .room          (bank_room[bank]),
      .reserve       (bank_reserve[bank]),
      .reserve_len   (write_len),
      .refuse        (bank_refuse[bank]),
      .read_push     (bank_read_push[bank]),
      .read_address  (read_address),
      .read_len      (read_len),
      .read_tag      (read_tag),
      .read_space    (bank_read_space[bank]),
      .error_request (bank_error_request[bank]),
      .error_tag     (bank_error_tag[bank]),
      .error_grant   (bank_error_grant[bank]),
      .req_valid     (req_valid[bank]),
      .req_ready     (req_ready[bank]),
      .req_kind      (req_kind[bank]),
      .req_last      (req_last[bank]),
      .req_data      (req_data[bank]),
      .discard       (discard[bank])
    );
  end

endmodule
