// Posted-write bank of one destination: two SRAMs side by side hold 128 rows of 128 bits, and each write record
// is a control row followed by one data row per beat. Data rows arrive through the bit mask and the control row
// commits the record. The drain walks committed records row by row into the request register of the port and puts
// a queued read ahead of the next record once every record before its fence has gone. While the link is down it
// discards whole records and completes the queued reads with SLVERR.
module rmg_wbuf_bank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          link_up,

  // data row
  input  logic          data_write,
  input  logic [6:0]    data_row,
  input  logic [127:0]  data_value,
  input  logic [15:0]   data_strobe,

  // control row, which commits the record
  input  logic          control_write,
  input  logic [6:0]    control_row,
  input  logic [127:0]  control_value,

  // record space
  output logic [6:0]    write_row,
  output logic          room,
  input  logic          reserve,
  input  logic [1:0]    reserve_len,
  input  logic          refuse,

  // read commands
  input  logic          read_push,
  input  logic [35:0]   read_address,
  input  logic [1:0]    read_len,
  input  logic [5:0]    read_tag,
  output logic          read_space,

  // reads completed with SLVERR at link down
  output logic          error_request,
  output logic [5:0]    error_tag,
  input  logic          error_grant,

  // requests to the port
  output logic          req_valid,
  input  logic          req_ready,
  output logic [1:0]    req_kind,
  output logic          req_last,
  output logic [127:0]  req_data,

  output logic          discard
);

  localparam logic [1:0] KIND_CONTROL = 2'b00;
  localparam logic [1:0] KIND_DATA = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;

  // Pointers carry a wrap bit. A new record needs at most five rows, and the room flag is a cycle old and may miss
  // one reservation, so it asks for ten free rows.
  localparam logic [7:0] ROOM_LIMIT = 8'd118;

  logic [7:0] write_pointer;
  logic [7:0] commit_pointer;
  logic [7:0] cursor_row;
  logic       cursor_mid;
  logic [2:0] cursor_beat;
  logic [1:0] record_len;
  logic       inflight;
  logic       inflight_control;
  logic [1:0] inflight_beat;
  logic [7:0] committed_count;
  logic [7:0] sent_count;
  logic [7:0] discard_pending;

  // SRAM pair
  logic         sram_write;
  logic [6:0]   sram_write_row;
  logic [127:0] sram_write_value;
  logic [127:0] sram_write_mask;
  logic         sram_read;
  logic [127:0] sram_read_value;

  assign sram_write = data_write | control_write;
  assign sram_write_row = data_write ? data_row : control_row;
  assign sram_write_value = data_write ? data_value : control_value;

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      sram_write_mask[8*byte_index +: 8] = {8{~data_write | data_strobe[byte_index]}};
    end
  end

  rmg_sram_2p_128x64 u_sram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sram_read),
    .read_address  (cursor_row[6:0]),
    .read_data     (sram_read_value[63:0]),
    .write_enable  (sram_write),
    .write_address (sram_write_row),
    .write_data    (sram_write_value[63:0]),
    .write_mask    (sram_write_mask[63:0])
  );

  rmg_sram_2p_128x64 u_sram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sram_read),
    .read_address  (cursor_row[6:0]),
    .read_data     (sram_read_value[127:64]),
    .write_enable  (sram_write),
    .write_address (sram_write_row),
    .write_data    (sram_write_value[127:64]),
    .write_mask    (sram_write_mask[127:64])
  );

  // read command FIFO
  logic        read_head_valid;
  logic [35:0] read_head_address;
  logic [1:0]  read_head_len;
  logic [5:0]  read_head_tag;
  logic [7:0]  read_head_fence;
  logic        read_full;
  logic        read_pop;
  logic        read_direct;

  assign read_space = ~read_full;
  assign read_pop = read_direct | error_grant;

  // The write buffer pushes a read only while read_space is high, so the queue writes its free word on every
  // clock, and push, which comes from the AR queue's head across the die, stays off the words' clock gates.
  rmg_axi_fifo #(.WIDTH(36 + 2 + 6 + 8), .DEPTH(4), .FREE_SLOT_WRITE(1'b1)) u_read_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (read_push),
    .push_data  ({read_address, read_len, read_tag, committed_count}),
    .pop        (read_pop),
    .head_valid (read_head_valid),
    .head_data  ({read_head_address, read_head_len, read_head_tag, read_head_fence}),
    .full       (read_full)
  );

  assign error_request = ~link_up & read_head_valid;
  assign error_tag = read_head_tag;

  // drain decisions
  logic       accept;
  logic       load;
  logic       dropped;
  logic       load_last;
  logic       record_done;
  logic       at_boundary;
  logic       record_waiting;
  logic       read_ready_now;
  logic       read_ready_after;
  logic       issue_control;
  logic       issue_data;
  logic       jump;

  assign accept = ~req_valid | req_ready;
  assign load = inflight & accept;
  assign dropped = inflight & ~accept;
  assign load_last = load & ~inflight_control & (inflight_beat == record_len);

  assign record_done = cursor_mid & (cursor_beat != 3'd0) & (cursor_beat > {1'b0, record_len});
  assign at_boundary = ~cursor_mid | record_done;
  assign record_waiting = cursor_row != commit_pointer;

  // A read may go once the sent count has reached its fence, counting a record whose last row loads now.
  logic [7:0] fence_distance;

  assign fence_distance = sent_count - read_head_fence;
  assign read_ready_now = link_up & read_head_valid & ~fence_distance[7];
  assign read_ready_after = link_up & read_head_valid
                          & ((~fence_distance[7] & (fence_distance != 8'h7F)) | (fence_distance == 8'hFF));

  assign read_direct = accept & ~inflight & at_boundary & read_ready_now;
  assign issue_data = accept & cursor_mid & ~record_done;
  assign issue_control = accept & at_boundary & link_up & record_waiting
                       & ~(load_last ? read_ready_after : read_ready_now);
  assign sram_read = issue_control | issue_data;
  assign jump = at_boundary & ~inflight & ~link_up & record_waiting;

  // cursor and in-flight row
  // A dropped row steps the cursor back and an issued row steps it on. The two never meet, and a jump happens only
  // with no row in flight and none issued.
  logic [7:0] cursor_step;

  assign cursor_step = {{7{dropped}}, dropped | sram_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_row <= '0;
      cursor_mid <= 1'b0;
      cursor_beat <= '0;
      inflight <= 1'b0;
      inflight_control <= 1'b0;
      inflight_beat <= '0;
    end else begin
      inflight <= sram_read;
      if (jump) begin
        cursor_row <= commit_pointer;
      end else begin
        cursor_row <= cursor_row + cursor_step;
      end
      if (dropped) begin
        if (inflight_control) begin
          cursor_mid <= 1'b0;
        end else begin
          cursor_beat <= {1'b0, inflight_beat};
        end
      end else if (issue_control) begin
        cursor_mid <= 1'b1;
        cursor_beat <= '0;
        inflight_control <= 1'b1;
      end else if (issue_data) begin
        cursor_beat <= cursor_beat + 3'd1;
        inflight_control <= 1'b0;
        inflight_beat <= cursor_beat[1:0];
      end else if (jump) begin
        cursor_mid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load & inflight_control) begin
      record_len <= sram_read_value[59:58];
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (load | read_direct) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  logic request_clk;

  rmg_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load | read_direct),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  // The row is stored inverted, so that the inverted output of the kit's flops drives the port without an inverter.
  // The gate opens for a load or a direct read, and only a load has a row in flight, so the in-flight flag selects.
  logic [127:0] request_data_inverted;

  always_ff @(posedge request_clk) begin
    if (inflight) begin
      req_kind <= inflight_control ? KIND_CONTROL : KIND_DATA;
      req_last <= ~inflight_control & (inflight_beat == record_len);
      request_data_inverted <= ~sram_read_value;
    end else begin
      req_kind <= KIND_READ;
      req_last <= 1'b1;
      request_data_inverted <= ~{80'd0, read_head_tag, read_head_len, read_head_address, 4'd0};
    end
  end

  assign req_data = ~request_data_inverted;

  // record pointers and counts
  assign write_row = write_pointer[6:0];

  // The reservation's sum is a net of its own (keep), so that synthesis ends the late reserve flag in the pointer's
  // select and not in the adder's carry chain.
  (* keep *) logic [7:0] reserve_pointer;

  assign reserve_pointer = write_pointer + 8'(reserve_len) + 8'd2;

  // The row in flight is not yet released, which puts one more row in use.
  logic [7:0] rows_in_use;
  logic       room_now;

  assign rows_in_use = write_pointer - cursor_row;
  assign room_now = inflight ? ((rows_in_use <= ROOM_LIMIT - 8'd1) | (rows_in_use == 8'hFF))
                             : (rows_in_use <= ROOM_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      committed_count <= '0;
      sent_count <= '0;
      discard_pending <= '0;
      room <= 1'b0;
    end else begin
      if (reserve) begin
        write_pointer <= reserve_pointer;
      end
      if (control_write) begin
        commit_pointer <= commit_pointer + 8'(control_value[59:58]) + 8'd2;
        committed_count <= committed_count + 8'd1;
      end
      if (jump) begin
        sent_count <= committed_count;
      end else if (load_last) begin
        sent_count <= sent_count + 8'd1;
      end
      discard_pending <= discard_pending + (jump ? committed_count - sent_count : 8'd0) + 8'(refuse)
                       - 8'(discard_pending != 8'd0);
      room <= room_now;
    end
  end

  assign discard = discard_pending != 8'd0;

  // The controllers never read and write one row in a cycle, and a record commits at its own first row.
  // The checks start at the first reset, since gate-level runs begin from random register states.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(sram_read && sram_write && sram_write_row == cursor_row[6:0]))
        else $error("rmg_wbuf_bank: row %0d read and written in one cycle", cursor_row[6:0]);
      assert (!(control_write && control_row != commit_pointer[6:0]))
        else $error("rmg_wbuf_bank: control row %0d out of order", control_row);
      assert (!(data_write && control_write)) else $error("rmg_wbuf_bank: two row writes in one cycle");
    end
  end

endmodule
