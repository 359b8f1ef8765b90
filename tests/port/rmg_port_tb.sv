`timescale 1ns/1ps
// Unit bench of the link port: a row driver and response scoreboard on the core side, a remote model on the link
module rmg_port_tb #(
  parameter int DEPTH = 10
);

  localparam int BUFFER = 24;
  localparam int MAX_NS = 400000;

  localparam logic [3:0] KIND_WRITE = 4'h1;
  localparam logic [3:0] KIND_READ = 4'h2;
  localparam logic [3:0] KIND_INIT = 4'h3;
  localparam logic [3:0] KIND_SYNC = 4'h4;
  localparam logic [3:0] KIND_READ_RSP = 4'h8;
  localparam logic [3:0] KIND_INIT_ACK = 4'h9;
  localparam logic [3:0] KIND_SYNC_ACK = 4'hA;

  typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic [127:0] data;
  } row_t;

  typedef struct packed {
    logic [5:0]  tag;
    logic [1:0]  len;
    logic [39:0] address;
    logic        must_fail;
    logic        must_pass;
    logic [31:0] accepted;
  } read_t;

  typedef struct packed {
    logic        corrupt;
    logic        lost;
    logic [31:0] covered;
    logic [15:0] epoch;
    logic        sop;
    logic [63:0] data;
    logic [31:0] not_before;
  } wire_flit_t;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_lnk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_lnk_n = 1'b0;

  always #0.4444 clk_core = !clk_core;

  // The link clock starts at an offset that a run may choose, so that runs see different phase relations.
  initial begin
    int phase_ps;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 213;
    end
    #(real'(phase_ps) / 1000.0);
    forever #0.5 clk_lnk = !clk_lnk;
  end

  // DUT
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_kind = '0;
  logic         req_last = 1'b0;
  logic [127:0] req_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [5:0]   rsp_tag;
  logic [1:0]   rsp_beat;
  logic         rsp_error;
  logic [127:0] rsp_data;
  logic [15:0]  cfg_timeout = 16'd64;
  logic         stat_link_up;
  logic         stat_crc_error;
  logic         stat_timeout;
  logic         stat_stale;
  logic         lnk_tx_valid;
  logic         lnk_tx_sop;
  logic [63:0]  lnk_tx_data;
  logic [15:0]  lnk_tx_crc;
  logic         lnk_tx_credit = 1'b0;
  logic         lnk_rx_valid = 1'b0;
  logic         lnk_rx_sop = 1'b0;
  logic [63:0]  lnk_rx_data = '0;
  logic [15:0]  lnk_rx_crc = '0;
  logic [1:0]   scan_out_core;
  logic [3:0]   scan_out_lnk;

  rmg_port #(
    .TRACKER_DEPTH (DEPTH)
  ) dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_lnk        (clk_lnk),
    .rst_lnk_n      (rst_lnk_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_kind       (req_kind),
    .req_last       (req_last),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_tag        (rsp_tag),
    .rsp_beat       (rsp_beat),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .cfg_timeout    (cfg_timeout),
    .stat_link_up   (stat_link_up),
    .stat_crc_error (stat_crc_error),
    .stat_timeout   (stat_timeout),
    .stat_stale     (stat_stale),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_sop     (lnk_tx_sop),
    .lnk_tx_data    (lnk_tx_data),
    .lnk_tx_crc     (lnk_tx_crc),
    .lnk_tx_credit  (lnk_tx_credit),
    .lnk_rx_valid   (lnk_rx_valid),
    .lnk_rx_sop     (lnk_rx_sop),
    .lnk_rx_data    (lnk_rx_data),
    .lnk_rx_crc     (lnk_rx_crc),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in_core   (2'b00),
    .scan_out_core  (scan_out_core),
    .scan_in_lnk    (4'b0000),
    .scan_out_lnk   (scan_out_lnk)
  );

  // bookkeeping
  int errors = 0;
  int core_cycle = 0;
  int link_cycle = 0;
  string test_name;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR core cycle %0d: %s", core_cycle, message);
  endtask

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_lnk) link_cycle <= link_cycle + 1;

  // checks of the reset runs, off in the other runs
  logic reset_checks = 1'b0;

  // cycle 0 of the core side is the first cycle in which the port sees rst_core_n high
  int reset_end_cycle = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_end_cycle <= core_cycle + 1;
    end
  end

  function automatic logic [15:0] crc16(input logic sop, input logic [63:0] data);
    logic [15:0] crc;
    logic [64:0] message;
    crc = 16'hFFFF;
    message = {sop, data};
    for (int i = 64; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ message[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [127:0] pattern(input logic [39:0] address);
    return {address[39:8], 32'hC0DE0000 | {16'd0, address[23:8]}, ~address[39:8], address[31:0] ^ 32'h5A5A5A5A};
  endfunction

  // stat pulses
  int crc_pulses = 0;
  int timeout_pulses = 0;
  int stale_pulses = 0;
  int link_up_cycles = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      crc_pulses <= crc_pulses + int'(stat_crc_error);
      timeout_pulses <= timeout_pulses + int'(stat_timeout);
      stale_pulses <= stale_pulses + int'(stat_stale);
      link_up_cycles <= link_up_cycles + int'(stat_link_up);
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // core side: row driver
  row_t  row_queue [$];
  read_t read_info [$];
  read_t expected [$];
  int    next_tag = 0;
  int    req_gap_percent = 0;
  int    rows_accepted = 0;

  // A test that offers a row in the first cycle after a core reset drives req_* itself in the release cycle.
  logic  driver_hold = 1'b0;
  logic  valid_at_release = 1'b0;
  int    last_accept_cycle = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && core_cycle == reset_end_cycle) begin
      valid_at_release <= req_valid;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (!driver_hold) begin
        req_valid <= 1'b0;
      end
    end else begin
      if (req_valid && req_ready) begin
        rows_accepted++;
        last_accept_cycle = core_cycle;
        if (req_kind == 2'd2) begin
          read_t info;
          info = read_info.pop_front();
          info.accepted = 32'(core_cycle);
          if (reset_checks && !stat_link_up) begin
            info.must_fail = 1'b1;
          end
          expected.push_back(info);
        end
        void'(row_queue.pop_front());
      end
      if (!req_valid || req_ready) begin
        if (row_queue.size() != 0 && $urandom_range(99) >= req_gap_percent) begin
          req_valid <= 1'b1;
          req_kind <= row_queue[0].kind;
          req_last <= row_queue[0].last;
          req_data <= row_queue[0].data;
        end else begin
          req_valid <= 1'b0;
        end
      end
    end
  end

  task automatic queue_read(input logic [39:0] address, input logic [1:0] len, input logic must_fail = 1'b0);
    read_t info;
    row_t row;
    info.tag = 6'(next_tag);
    info.len = len;
    info.address = {address[39:4], 4'd0};
    info.must_fail = must_fail;
    info.must_pass = 1'b0;
    next_tag++;
    read_info.push_back(info);
    row.kind = 2'd2;
    row.last = 1'b1;
    row.data = {80'd0, info.tag, len, info.address};
    row_queue.push_back(row);
  endtask

  // reference of what the remote must hold after the writes
  logic [127:0] reference [logic [39:0]];

  task automatic queue_write(input logic [39:0] address, input logic [1:0] len, input logic [63:0] strobes,
                             input logic [127:0] seed_data);
    row_t row;
    logic [39:0] base;
    base = {address[39:4], 4'd0};
    row.kind = 2'd0;
    row.last = 1'b0;
    row.data = {strobes, KIND_WRITE, len, 18'd0, base};
    row_queue.push_back(row);
    for (int b = 0; b <= int'(len); b++) begin
      logic [127:0] beat_data;
      logic [127:0] old;
      beat_data = seed_data ^ {4{32'(b * 32'h01010101)}};
      old = pattern(base + 40'(16 * b));
      if (reference.exists(base + 40'(16 * b))) begin
        old = reference[base + 40'(16 * b)];
      end
      for (int i = 0; i < 16; i++) begin
        if (strobes[16 * b + i]) begin
          old[8 * i +: 8] = beat_data[8 * i +: 8];
        end
      end
      reference[base + 40'(16 * b)] = old;
      row.kind = 2'd1;
      row.last = b == int'(len);
      row.data = beat_data;
      row_queue.push_back(row);
    end
  endtask

  // core side: response scoreboard
  int rsp_ready_percent = 100;
  int beats_checked = 0;
  int reads_completed = 0;
  int reads_failed = 0;
  int accept_cycles [$];
  int first_beat_cycles [$];
  int beat_index = 0;
  logic read_error;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rsp_ready <= 1'b0;
      beat_index <= 0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("response beat tag %0d with no read outstanding", rsp_tag));
        end else begin
          read_t head;
          head = expected[0];
          if (rsp_tag != head.tag || rsp_beat != 2'(beat_index)) begin
            fail($sformatf("response tag %0d beat %0d, expected tag %0d beat %0d", rsp_tag, rsp_beat, head.tag,
                           beat_index));
          end
          if (beat_index == 0) begin
            read_error = rsp_error;
            accept_cycles.push_back(int'(head.accepted));
            first_beat_cycles.push_back(core_cycle);
          end else if (rsp_error != read_error) begin
            fail($sformatf("tag %0d changes its error bit within the read", rsp_tag));
          end
          if (rsp_error && rsp_data != '0) begin
            fail($sformatf("tag %0d error beat with data", rsp_tag));
          end
          if (head.must_fail && !rsp_error) begin
            fail($sformatf("tag %0d returned data where an error was due", rsp_tag));
          end
          if (head.must_pass && rsp_error) begin
            fail($sformatf("tag %0d returned an error where data was due", rsp_tag));
          end
          if (!rsp_error) begin
            logic [39:0] beat_address;
            logic [127:0] want;
            beat_address = head.address + 40'(16 * beat_index);
            want = pattern(beat_address);
            if (served.exists(beat_address)) begin
              want = served[beat_address];
            end
            if (rsp_data != want) begin
              fail($sformatf("tag %0d beat %0d data %h, expected %h", rsp_tag, beat_index, rsp_data, want));
            end
          end
          beats_checked++;
          if (beat_index == int'(head.len)) begin
            beat_index <= 0;
            reads_completed++;
            reads_failed += int'(rsp_error);
            void'(expected.pop_front());
          end else begin
            beat_index <= beat_index + 1;
          end
        end
      end
      rsp_ready <= $urandom_range(99) < rsp_ready_percent;
    end
  end

  // State of the link when each write and read row was taken. A row taken in the cycle at whose end stat_link_up
  // rises is handled as taken with the link up (interface, section Request rows), so its read must return data.
  localparam int ACCEPT_DOWN = 0;
  localparam int ACCEPT_EDGE = 1;
  localparam int ACCEPT_UP = 2;

  int          accept_state [logic [43:0]];
  logic        down_accept = 1'b0;
  logic [43:0] down_accept_key;
  logic [5:0]  down_accept_tag;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      down_accept <= 1'b0;
    end else begin
      if (down_accept && stat_link_up) begin
        accept_state[down_accept_key] = ACCEPT_EDGE;
        for (int i = 0; i < expected.size(); i++) begin
          if (down_accept_key[43:40] == KIND_READ && expected[i].tag == down_accept_tag) begin
            expected[i].must_fail = 1'b0;
            expected[i].must_pass = 1'b1;
          end
        end
      end
      down_accept <= 1'b0;
      if (req_valid && req_ready && (req_kind == 2'd0 || req_kind == 2'd2)) begin
        logic [43:0] key;
        key = {req_kind == 2'd0 ? KIND_WRITE : KIND_READ, req_data[39:0]};
        accept_state[key] = stat_link_up ? ACCEPT_UP : ACCEPT_DOWN;
        down_accept <= !stat_link_up;
        down_accept_key <= key;
        down_accept_tag <= req_data[47:42];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // remote model
  logic [127:0] memory [logic [39:0]];
  logic [127:0] served [logic [39:0]];
  wire_flit_t   response_queue [$];
  int           credit_balance = 0;
  int           credits_owed = 0;
  int           credit_percent = 100;
  int           reads_received = 0;
  int           syncs_received = 0;
  int           inits_received = 0;
  int           writes_received = 0;
  int           flits_received = 0;
  int           drop_inits = 0;
  int           drop_init_index = -1;
  logic [7:0]   first_init = '0;
  logic [7:0]   first_sync = '0;
  logic [7:0]   init_number = '0;
  logic [7:0]   sync_number = '0;
  int           drop_syncs = 0;
  int           response_delay = 4;
  int           lost_read = -1;
  int           late_read = -1;
  int           late_cycles = 0;
  int           corrupt_read = -1;
  int           corrupt_flit = 0;
  int           remote_error_read = -1;
  logic [7:0]   last_init = '0;
  logic [7:0]   last_sync = '0;
  logic         remote_ready = 1'b1;

  // Entries as the remote sees them: 0 free, 1 response due, 2 response lost and not yet covered by a SYNC_ACK.
  // A port never reuses an entry in state 1 or 2 (interface, sections Read timeout and SYNC), and every INIT
  // frees them all, so responses queued before it no longer count.
  int           entry_state [32] = '{default: 0};
  int           epoch = 0;

  // SYNCs that the test answers itself
  logic         hold_syncs = 1'b0;
  logic [7:0]   held_sync_number [$];
  logic [31:0]  held_sync_cover [$];
  int           held_sync_cycle [$];

  // one credit pulse in a chosen link cycle
  int           credit_cycle = -1;
  int           last_flit_cycle = 0;
  int           data_flits = 0;
  int           init_cycle = 0;

  function automatic logic [31:0] lost_entries();
    logic [31:0] entries;
    for (int e = 0; e < 32; e++) begin
      entries[e] = entry_state[e] == 2;
    end
    return entries;
  endfunction

  // message assembly
  logic         in_write = 1'b0;
  logic [63:0]  write_header;
  logic [63:0]  write_strobes;
  int           write_flit = 0;
  logic [63:0]  write_low;

  function automatic logic [127:0] remote_read(input logic [39:0] address);
    // In random-start runs a conditional expression here gave a random line for a missing key under Verilator,
    // so the key is tested first.
    if (memory.exists(address)) begin
      return memory[address];
    end
    return pattern(address);
  endfunction

  // A READ_RSP header says whether the port will lose the response, and a SYNC_ACK header which lost entries it
  // covers.
  task automatic queue_response(input logic sop, input logic [63:0] data, input logic corrupt, input int delay,
                                input logic lost = 1'b0, input logic [31:0] covered = '0);
    wire_flit_t flit;
    flit.corrupt = corrupt;
    flit.lost = lost;
    flit.covered = covered;
    flit.epoch = 16'(epoch);
    flit.sop = sop;
    flit.data = data;
    flit.not_before = 32'(link_cycle + delay);
    response_queue.push_back(flit);
  endtask

  task automatic serve_read(input logic [63:0] header);
    logic [1:0]  len;
    logic [39:0] address;
    logic        lost;
    logic        remote_error;
    int          delay;
    int          entry;
    len = header[59:58];
    address = header[39:0];
    entry = int'(header[57:53]);
    lost = reads_received == lost_read;
    remote_error = reads_received == remote_error_read;
    delay = reads_received == late_read ? late_cycles : response_delay;
    if (entry_state[entry] == 1) begin
      fail($sformatf("READ reuses entry %0d while its earlier response is still due", entry));
    end else if (entry_state[entry] == 2) begin
      fail($sformatf("READ reuses entry %0d whose lost response no SYNC_ACK has covered", entry));
    end
    entry_state[entry] = lost ? 2 : 1;
    if (!lost) begin
      // A corrupt flit number beyond the response's last flit corrupts nothing, and the response is not lost.
      queue_response(1'b1, {KIND_READ_RSP, len, header[57:51], remote_error, 50'd0}, reads_received == corrupt_read &&
                     corrupt_flit == 0, delay, reads_received == corrupt_read && corrupt_flit <= 2 * int'(len) + 2);
      for (int b = 0; b <= int'(len); b++) begin
        logic [127:0] beat_data;
        beat_data = remote_read(address + 40'(16 * b));
        if (!remote_error) begin
          served[address + 40'(16 * b)] = beat_data;
        end
        queue_response(1'b0, beat_data[63:0], reads_received == corrupt_read && corrupt_flit == 2 * b + 1, 0);
        queue_response(1'b0, beat_data[127:64], reads_received == corrupt_read && corrupt_flit == 2 * b + 2, 0);
      end
    end
    reads_received++;
  endtask

  // receive side, from the time the resets have acted
  logic monitoring = 1'b0;

  // set once a reset has reached the transmitter, until the next INIT
  logic expect_init = 1'b0;
  logic headers_sent [logic [43:0]];

  // reset windows
  realtime core_low_since = -1.0;
  realtime link_low_since = -1.0;
  logic    core_low_before = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n && core_low_since < 0.0) begin
      core_low_since = $realtime;
    end else if (rst_core_n) begin
      core_low_since = -1.0;
    end
  end

  always @(negedge rst_lnk_n) link_low_since = $realtime;
  always @(posedge rst_lnk_n) link_low_since = -1.0;

  // The port's outputs are registers, so they are checked from the second cycle of a core reset on.
  always @(posedge clk_core) begin
    if (reset_checks && !rst_core_n && core_low_before) begin
      if (req_ready || rsp_valid || stat_link_up || stat_crc_error || stat_timeout || stat_stale) begin
        fail($sformatf("core reset: req_ready %0d rsp_valid %0d link_up %0d crc %0d timeout %0d stale %0d", req_ready,
                       rsp_valid, stat_link_up, stat_crc_error, stat_timeout, stat_stale));
      end
    end
    core_low_before <= !rst_core_n;
  end

  // stat_link_up falls within 16 core cycles of the link reset pin (interface, section Link up)
  int link_low_core_edges = 0;

  always @(posedge clk_core) begin
    if (rst_lnk_n) begin
      link_low_core_edges <= 0;
    end else begin
      link_low_core_edges <= link_low_core_edges + 1;
      if (reset_checks && link_low_core_edges >= 16 && stat_link_up) begin
        fail($sformatf("stat_link_up still high %0d cycles into a link reset", link_low_core_edges));
      end
    end
  end

  // A reset notice reaches the transmitter within four link cycles: sampling and two synchronizer flops, then the
  // link-side reset register (specification, section Minimum lengths).
  function automatic logic transmit_quiet();
    return core_low_since >= 0.0 && $realtime >= core_low_since + 4.0 ||
           link_low_since >= 0.0 && $realtime >= link_low_since + 4.0;
  endfunction

  always @(posedge clk_lnk) begin
    if (reset_checks && monitoring && transmit_quiet()) begin
      expect_init = 1'b1;
      if (lnk_tx_valid) begin
        fail($sformatf("flit %h on the pins during a reset", lnk_tx_data));
      end
    end
    if (monitoring && lnk_tx_valid) begin
      logic [3:0] kind;
      kind = lnk_tx_data[63:60];
      flits_received++;
      if (lnk_tx_crc != crc16(lnk_tx_sop, lnk_tx_data)) begin
        fail("port flit with a bad CRC");
      end
      if (!(lnk_tx_sop && kind == KIND_INIT)) begin
        last_flit_cycle = link_cycle;
        data_flits++;
        credit_balance--;
        credits_owed++;
        if (credit_balance < 0) begin
          fail("port sent a flit without a credit");
        end
      end
      if (expect_init && !(lnk_tx_sop && kind == KIND_INIT)) begin
        fail($sformatf("flit %h (sop %0d) before the INIT that follows a reset", lnk_tx_data, lnk_tx_sop));
      end
      if (lnk_tx_sop && kind == KIND_INIT) begin
        expect_init = 1'b0;
      end
      if (reset_checks && lnk_tx_sop && (kind == KIND_WRITE || kind == KIND_READ)) begin
        if (headers_sent.exists({kind, lnk_tx_data[39:0]})) begin
          fail($sformatf("second message of kind %h to address %h", kind, lnk_tx_data[39:0]));
        end
        headers_sent[{kind, lnk_tx_data[39:0]}] = 1'b1;
      end
      if (lnk_tx_sop) begin
        if (in_write && kind != KIND_INIT) begin
          fail("new message inside a WRITE");
        end
        in_write = 1'b0;
        case (kind)
          KIND_WRITE: begin
            in_write = 1'b1;
            write_header = lnk_tx_data;
            write_flit = 0;
          end
          KIND_READ: begin
            serve_read(lnk_tx_data);
          end
          KIND_INIT: begin
            // The numbers start anywhere and count on through every reset.
            if (inits_received == 0) begin
              first_init = lnk_tx_data[47:40];
            end else if (lnk_tx_data[47:40] != init_number + 8'd1) begin
              fail($sformatf("INIT %0d follows INIT %0d", lnk_tx_data[47:40], init_number));
            end
            init_number = lnk_tx_data[47:40];
            init_cycle = link_cycle;
            inits_received++;
            credit_balance = 0;
            credits_owed = 0;
            epoch++;
            for (int e = 0; e < 32; e++) begin
              entry_state[e] = 0;
            end
            held_sync_number.delete();
            held_sync_cover.delete();
            held_sync_cycle.delete();
            if (drop_inits > 0) begin
              drop_inits--;
            end else if (inits_received - 1 == drop_init_index) begin
            end else begin
              last_init = lnk_tx_data[47:40];
              queue_response(1'b1, {KIND_INIT_ACK, 12'd0, lnk_tx_data[47:40], 40'd0}, 1'b0, response_delay);
            end
          end
          KIND_SYNC: begin
            if (syncs_received == 0) begin
              first_sync = lnk_tx_data[47:40];
            end else if (lnk_tx_data[47:40] != sync_number + 8'd1) begin
              fail($sformatf("SYNC %0d follows SYNC %0d", lnk_tx_data[47:40], sync_number));
            end
            sync_number = lnk_tx_data[47:40];
            syncs_received++;
            if (drop_syncs > 0) begin
              drop_syncs--;
            end else if (hold_syncs) begin
              held_sync_number.push_back(lnk_tx_data[47:40]);
              held_sync_cover.push_back(lost_entries());
              held_sync_cycle.push_back(link_cycle);
            end else begin
              last_sync = lnk_tx_data[47:40];
              queue_response(1'b1, {KIND_SYNC_ACK, 12'd0, lnk_tx_data[47:40], 40'd0}, 1'b0, response_delay, 1'b0,
                             lost_entries());
            end
          end
          default: begin
            fail($sformatf("port sent a message of kind %h", kind));
          end
        endcase
      end else if (in_write) begin
        if (write_flit == 0) begin
          write_strobes = lnk_tx_data;
        end else begin
          int   beat;
          logic high;
          beat = (write_flit - 1) / 2;
          high = (write_flit - 1) % 2 == 1;
          for (int i = 0; i < 8; i++) begin
            if (!write_strobes[16 * beat + 8 * int'(high) + i] && lnk_tx_data[8 * i +: 8] != 8'd0) begin
              fail("unstrobed byte sent as nonzero");
            end
          end
          if (!high) begin
            write_low = lnk_tx_data;
          end else begin
            logic [39:0]  address;
            logic [127:0] line;
            address = write_header[39:0] + 40'(16 * beat);
            line = remote_read(address);
            for (int i = 0; i < 16; i++) begin
              if (write_strobes[16 * beat + i]) begin
                line[8 * i +: 8] = i < 8 ? write_low[8 * i +: 8] : lnk_tx_data[8 * (i - 8) +: 8];
              end
            end
            memory[address] = line;
            if (beat == int'(write_header[59:58])) begin
              in_write = 1'b0;
              writes_received++;
            end
          end
        end
        write_flit++;
      end else begin
        fail("port data flit outside a message");
      end
    end
  end

  // flits sent in a window of 1000 link cycles
  int window_start = -1;
  int window_flits = 0;

  always @(posedge clk_lnk) begin
    if (window_start >= 0 && link_cycle >= window_start && link_cycle < window_start + 1000 && lnk_tx_valid) begin
      window_flits <= window_flits + 1;
    end
  end

  // transmit side and credits
  logic ack_sent_last = 1'b0;

  always @(posedge clk_lnk) begin
    logic give;
    logic init_ack_now;
    init_ack_now = 1'b0;
    lnk_rx_valid <= 1'b0;
    if (response_queue.size() != 0 && remote_ready && link_cycle >= int'(response_queue[0].not_before)) begin
      wire_flit_t flit;
      flit = response_queue.pop_front();
      lnk_rx_valid <= 1'b1;
      lnk_rx_sop <= flit.sop;
      lnk_rx_data <= flit.data;
      lnk_rx_crc <= crc16(flit.sop, flit.data) ^ {15'd0, flit.corrupt};
      if (flit.sop && flit.data[63:60] == KIND_INIT_ACK) begin
        credits_owed = BUFFER;
        credit_balance = 0;
        init_ack_now = 1'b1;
      end
      if (flit.sop && flit.data[63:60] == KIND_READ_RSP && int'(flit.epoch) == epoch) begin
        entry_state[flit.data[57:53]] = flit.lost ? 2 : 0;
      end
      if (flit.sop && flit.data[63:60] == KIND_SYNC_ACK && int'(flit.epoch) == epoch && !flit.corrupt) begin
        for (int e = 0; e < 32; e++) begin
          if (flit.covered[e] && entry_state[e] == 2) begin
            entry_state[e] = 0;
          end
        end
      end
    end
    // The port counts credits from the link cycle after the INIT_ACK's flit.
    give = credits_owed > 0 && !init_ack_now && ($urandom_range(99) < credit_percent || link_cycle == credit_cycle);
    lnk_tx_credit <= give;
    if (give) begin
      credits_owed--;
      credit_balance++;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_lnk);
  endtask

  task automatic wait_link_up(input int limit);
    int start;
    start = core_cycle;
    while (!stat_link_up && core_cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (!stat_link_up) begin
      fail("link did not come up");
    end
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = core_cycle;
    while ((row_queue.size() != 0 || expected.size() != 0 || (response_queue.size() != 0 && remote_ready) || req_valid)
           && core_cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (row_queue.size() != 0 || expected.size() != 0) begin
      fail($sformatf("not idle after %0d cycles: %0d rows and %0d reads waiting", limit, row_queue.size(),
                     expected.size()));
    end
  endtask

  task automatic core_reset(input int length);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    core_cycles(length);
    row_queue.delete();
    read_info.delete();
    expected.delete();
    rst_core_n <= 1'b1;
  endtask

  task automatic link_reset(input int length, input real phase);
    @(posedge clk_lnk);
    #(phase);
    rst_lnk_n = 1'b0;
    link_cycles(length);
    #(phase);
    rst_lnk_n = 1'b1;
  endtask

  task automatic check_count(input string name, input int seen, input int low, input int high);
    if (seen < low || seen > high) begin
      fail($sformatf("%s counted %0d, expected %0d to %0d", name, seen, low, high));
    end else begin
      $display("%s counted %0d", name, seen);
    end
  endtask

  // With the remote holding its responses, a full tracker of reads must be accepted, so no entry is still held.
  task automatic all_entries_free(input logic [39:0] base);
    logic [15:0] timeout_before;
    timeout_before = cfg_timeout;
    cfg_timeout = 16'd0;
    remote_ready = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_read(base + 40'(64 * i), 2'd3);
    end
    core_cycles(100);
    if (read_info.size() != 0) begin
      fail($sformatf("only %0d of %0d reads taken by the tracker", DEPTH - read_info.size(), DEPTH));
    end
    remote_ready = 1'b1;
    wait_idle(4000);
    cfg_timeout = timeout_before;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // tests
  task automatic test_basic();
    int inits;
    // INIT handshake
    wait_link_up(2000);
    if (inits_received != 1 || last_init != first_init) begin
      fail($sformatf("first INIT: %0d received, link up on number %0d", inits_received, last_init));
    end

    // write with holes in the strobes, then reads of it and of fresh lines
    queue_write(40'h12_3456_7800, 2'd3, 64'hFFFF_0F0F_8001_FFFF, 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF);
    queue_read(40'h12_3456_7800, 2'd3);
    for (int i = 0; i < 40; i++) begin
      queue_read(40'h40_0000_0000 + 40'(i * 64), 2'(i));
    end
    queue_write(40'h12_3456_7840, 2'd0, 64'h0000_0000_0000_00FF, 128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF);
    queue_read(40'h12_3456_7840, 2'd0);
    remote_error_read = 42;
    queue_read(40'h40_0001_0000, 2'd2, 1'b1);
    queue_read(40'h40_0001_0040, 2'd2);
    wait_idle(20000);
    foreach (reference[address]) begin
      if (!memory.exists(address) || memory[address] != reference[address]) begin
        fail($sformatf("remote line %h not as written", address));
      end
    end
    inits = inits_received;
    check_count("INIT", inits, 1, 1);
    check_count("crc errors", crc_pulses, 0, 0);
    check_count("stale", stale_pulses, 0, 0);
    check_count("timeouts", timeout_pulses, 0, 0);
  endtask

  task automatic test_throughput();
    int flits;
    wait_link_up(2000);
    for (int i = 0; i < 200; i++) begin
      queue_write(40'h80_0000_0000 + 40'(i * 64), 2'd3, '1, {4{32'(i)}});
    end
    core_cycles(200);
    window_start = link_cycle + 2;
    link_cycles(1010);
    flits = window_flits;
    $display("FIGURE link_flits_per_kcycle %0d", flits);
    if (flits < 1000) begin
      fail($sformatf("%0d flits in 1000 link cycles with a credit every cycle", flits));
    end
    wait_idle(20000);
  endtask

  task automatic test_crc();
    wait_link_up(2000);
    cfg_timeout = 16'd8;
    // bad CRC on a response header, then on a data flit
    corrupt_read = 1;
    corrupt_flit = 0;
    queue_read(40'h41_0000_0000, 2'd1);
    queue_read(40'h41_0000_0040, 2'd1, 1'b1);
    queue_read(40'h41_0000_0080, 2'd1);
    wait_idle(4000);
    corrupt_read = 4;
    corrupt_flit = 3;
    queue_read(40'h41_0000_0100, 2'd3);
    queue_read(40'h41_0000_0140, 2'd3, 1'b1);
    queue_read(40'h41_0000_0180, 2'd3);
    wait_idle(4000);
    // both lost reads time out, and SYNC frees their held entries
    core_cycles(1000);
    check_count("crc errors", crc_pulses, 2, 2);
    check_count("timeouts", timeout_pulses, 2, 2);
    check_count("reads failed", reads_failed, 2, 2);
    if (syncs_received == 0) begin
      fail("no SYNC after a lost response");
    end
    all_entries_free(40'h41_0001_0000);
    check_count("stale", stale_pulses, 0, 0);
  endtask

  task automatic test_timeout();
    wait_link_up(2000);
    cfg_timeout = 16'd4;
    // a late response after the timeout: error beats, then stale, then the entry is free again
    late_read = 0;
    late_cycles = 200;
    queue_read(40'h42_0000_0000, 2'd2, 1'b1);
    wait_idle(4000);
    check_count("timeouts", timeout_pulses, 1, 1);
    check_count("stale", stale_pulses, 0, 0);
    link_cycles(300);
    check_count("stale", stale_pulses, 1, 1);
    // the timeout of a response that is on time does not fire
    cfg_timeout = 16'd64;
    for (int i = 0; i < 3 * DEPTH; i++) begin
      queue_read(40'h42_0001_0000 + 40'(64 * i), 2'(i));
    end
    wait_idle(8000);
    check_count("timeouts", timeout_pulses, 1, 1);
    all_entries_free(40'h42_0002_0000);
  endtask

  task automatic test_sync();
    int first;
    wait_link_up(2000);
    cfg_timeout = 16'd4;
    // a lost response and a lost SYNC: the SYNC is sent again with a new number
    lost_read = 2;
    drop_syncs = 1;
    for (int i = 0; i < 6; i++) begin
      queue_read(40'h43_0000_0000 + 40'(64 * i), 2'd1, i == 2);
    end
    wait_idle(4000);
    link_cycles(200);
    first = syncs_received;
    if (first != 1) begin
      fail($sformatf("%0d SYNC sent before the retry", first));
    end
    link_cycles(2200);
    if (syncs_received != 2 || last_sync != first_sync + 8'd1) begin
      fail($sformatf("SYNC retry: %0d received, number %0d after %0d", syncs_received, last_sync, first_sync));
    end
    core_cycles(100);
    all_entries_free(40'h43_0001_0000);
    check_count("timeouts", timeout_pulses, 1, 1);
    check_count("stale", stale_pulses, 0, 0);
  endtask

  task automatic test_link_reset();
    real phase;
    wait_link_up(2000);
    // reads in flight and queued behind a write when the link resets
    response_delay = 60;
    queue_write(40'h44_0000_0000, 2'd3, '1, '1);
    for (int i = 0; i < 12; i++) begin
      queue_read(40'h44_0001_0000 + 40'(64 * i), 2'(i), 1'b1);
    end
    core_cycles(40);
    phase = real'($urandom_range(999)) / 1000.0;
    link_reset(16, phase);
    wait_idle(4000);
    check_count("reads failed", reads_failed, 12, 12);
    response_delay = 4;
    wait_link_up(4000);
    for (int i = 0; i < 20; i++) begin
      queue_read(40'h44_0002_0000 + 40'(64 * i), 2'(i));
    end
    wait_idle(4000);
    check_count("INIT", inits_received, 2, 2);
  endtask

  task automatic test_core_reset();
    wait_link_up(2000);
    response_delay = 40;
    for (int i = 0; i < 12; i++) begin
      queue_read(40'h45_0000_0000 + 40'(64 * i), 2'(i));
    end
    core_cycles(30);
    core_reset(18);
    // responses to the reads from before the reset are dropped, and the INIT number moves on
    response_delay = 4;
    wait_link_up(4000);
    if (last_init != first_init + 8'd1) begin
      fail($sformatf("INIT after the core reset has number %0d after %0d", last_init, first_init));
    end
    for (int i = 0; i < 20; i++) begin
      queue_read(40'h45_0001_0000 + 40'(64 * i), 2'(i));
    end
    wait_idle(4000);
  endtask

  task automatic test_credits();
    wait_link_up(2000);
    cfg_timeout = 16'd4;
    // the remote withholds credits: the credit timeout takes the link down and the reads fail
    credit_percent = 0;
    for (int i = 0; i < 40; i++) begin
      queue_write(40'h46_0000_0000 + 40'(64 * i), 2'd3, '1, '1);
    end
    queue_read(40'h46_0001_0000, 2'd3);
    wait (!stat_link_up);
    credit_percent = 100;
    wait_idle(4000);
    check_count("INIT", inits_received, 2, 2);
    wait_link_up(4000);
    // an INIT that the remote loses is repeated after 2048 link cycles with a new number
    drop_inits = 1;
    cfg_timeout = 16'd4;
    credit_percent = 0;
    for (int i = 0; i < 4; i++) begin
      queue_write(40'h46_0002_0000 + 40'(64 * i), 2'd3, '1, '1);
    end
    wait (!stat_link_up);
    credit_percent = 100;
    link_cycles(1000);
    if (stat_link_up) begin
      fail("link up though its INIT was lost");
    end
    wait_link_up(4000);
    check_count("INIT", inits_received, 4, 4);
    if (last_init != first_init + 8'd3) begin
      fail($sformatf("repeated INIT has number %0d after %0d", last_init, first_init));
    end
    for (int i = 0; i < 20; i++) begin
      queue_read(40'h46_0003_0000 + 40'(64 * i), 2'(i));
    end
    wait_idle(4000);
  endtask

  task automatic test_held();
    int inits;
    wait_link_up(2000);
    cfg_timeout = 16'd2;
    // every response lost: all entries end up held and the link goes down
    remote_ready = 1'b0;
    for (int i = 0; i < DEPTH + 4; i++) begin
      queue_read(40'h47_0000_0000 + 40'(64 * i), 2'd0, 1'b1);
    end
    drop_syncs = 1000;
    wait_idle(8000);
    inits = inits_received;
    response_queue.delete();
    remote_ready = 1'b1;
    drop_syncs = 0;
    cfg_timeout = 16'd64;
    wait_link_up(4000);
    check_count("INIT", inits, 2, 2);
    for (int i = 0; i < 20; i++) begin
      queue_read(40'h47_0001_0000 + 40'(64 * i), 2'(i));
    end
    wait_idle(4000);
  endtask

  task automatic test_init();
    // The first INIT_ACK comes after the retry and is stale. The retry is lost, so the link stays down until the
    // third INIT.
    response_delay = 2200;
    drop_init_index = 1;
    link_cycles(300);
    response_delay = 4;
    link_cycles(2700);
    if (stat_link_up) begin
      fail("link up on the INIT_ACK of an earlier INIT");
    end
    wait_link_up(4000);
    core_cycles(10);
    check_count("INIT", inits_received, 3, 3);
    check_count("stale", stale_pulses, 1, 1);
    if (last_init != first_init + 8'd2) begin
      fail($sformatf("link up on INIT number %0d after %0d", last_init, first_init));
    end
    for (int i = 0; i < 40; i++) begin
      queue_write(40'h4A_0000_0000 + 40'(64 * i), 2'(i), '1, {4{32'(i)}});
      queue_read(40'h4A_0001_0000 + 40'(64 * i), 2'(i));
    end
    wait_idle(8000);
  endtask

  // Link resets, core resets and both, each at its minimum length, at moments spread over a transfer
  task automatic test_resets();
    for (int round = 0; round < 24; round++) begin
      real phase;
      wait_link_up(8000);
      for (int i = 0; i < 8; i++) begin
        queue_write(40'h4B_0000_0000 + 40'(64 * i), 2'd3, '1, {4{32'(round)}});
        queue_read(40'h4B_0001_0000 + 40'(64 * (round * 8 + i)), 2'(i));
      end
      core_cycles(round * 5);
      phase = real'(round % 8) / 8.0;
      case (round % 3)
        0: link_reset(16, phase);
        1: core_reset(18);
        default: begin
          fork
            link_reset(16, phase);
            core_reset(18);
          join
        end
      endcase
      wait_idle(8000);
    end
    wait_link_up(8000);
    for (int i = 0; i < 20; i++) begin
      queue_read(40'h4B_0002_0000 + 40'(64 * i), 2'(i));
    end
    wait_idle(4000);
    check_count("INIT", inits_received, 25, 25);
  endtask

  // A second link reset starts at each link cycle around the INIT that follows a first one. An INIT that the reset
  // clears before it reaches the pins must not use up a number, and the remote model checks the numbers.
  task automatic test_init_reset();
    int inits;
    wait_link_up(2000);
    inits = inits_received;
    for (int delay = 0; delay < 24; delay++) begin
      link_reset(16, 0.3);
      link_cycles(delay);
      link_reset(16, 0.3);
      wait_link_up(8000);
      queue_read(40'h4C_0000_0000 + 40'(64 * delay), 2'(delay));
      wait_idle(4000);
    end
    if (inits_received < inits + 24) begin
      fail($sformatf("%0d INIT for 48 link resets", inits_received - inits));
    end
    check_count("reads failed", reads_failed, 0, 0);
  endtask

  task automatic test_random();
    wait_link_up(2000);
    cfg_timeout = 16'd16;
    req_gap_percent = 20;
    rsp_ready_percent = 70;
    credit_percent = 60;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 60; i++) begin
        if ($urandom_range(2) == 0) begin
          queue_write(40'h48_0000_0000 + 40'(64 * $urandom_range(1000)), 2'($urandom_range(3)), {$urandom, $urandom},
                      {$urandom, $urandom, $urandom, $urandom});
        end else begin
          queue_read(40'h49_0000_0000 + 40'(64 * (round * 60 + i)), 2'($urandom_range(3)));
        end
      end
      case (round)
        1: begin
          corrupt_read = reads_received + 3;
          corrupt_flit = $urandom_range(3);
        end
        2: begin
          core_cycles($urandom_range(200));
          link_reset(16, real'($urandom_range(999)) / 1000.0);
        end
        3: begin
          lost_read = reads_received + 2;
        end
        4: begin
          late_read = reads_received + 1;
          late_cycles = 400;
        end
        default: begin
        end
      endcase
      wait_idle(20000);
      wait_link_up(8000);
    end
    $display("random: %0d reads completed, %0d failed, %0d writes received", reads_completed, reads_failed,
             writes_received);
    $display("random: %0d timeouts, %0d stale, %0d CRC errors, %0d SYNC, %0d INIT", timeout_pulses, stale_pulses,
             crc_pulses, syncs_received, inits_received);
  endtask


  // The SYNC_ACK of a held SYNC is put on the receive pins after the given link cycle, ahead of any response to a
  // later request.
  task automatic answer_sync(input int index, input int cycle);
    wire_flit_t flit;
    flit.corrupt = 1'b0;
    flit.lost = 1'b0;
    flit.covered = held_sync_cover[index];
    flit.epoch = 16'(epoch);
    flit.sop = 1'b1;
    flit.data = {KIND_SYNC_ACK, 12'd0, held_sync_number[index], 40'd0};
    flit.not_before = 32'(cycle);
    response_queue.push_front(flit);
  endtask

  task automatic wait_syncs(input int count, input int limit);
    int start;
    start = link_cycle;
    while (held_sync_number.size() < count && link_cycle - start < limit) begin
      @(posedge clk_lnk);
    end
    if (held_sync_number.size() < count) begin
      fail($sformatf("%0d SYNC held after %0d link cycles, expected %0d", held_sync_number.size(), limit, count));
    end
  endtask

  // One round of test_sync_retry. The first SYNC_ACK reaches the pins offset link cycles away from the cycle in
  // which the port would repeat the SYNC.
  task automatic sync_retry_round(input int offset);
    logic [39:0] base;
    int          ack_cycle;
    int          stale_before;
    int          failed_before;
    int          retried;
    int          fillers;
    base = 40'h4D_0000_0000 + 40'(offset + 8) * 40'h1_0000;
    held_sync_number.delete();
    held_sync_cover.delete();
    held_sync_cycle.delete();

    // a lost response holds its entry, and the port sends SYNC
    lost_read = reads_received;
    queue_read(base, 2'd0, 1'b1);
    wait_syncs(1, 2000);

    // The port repeats an unanswered SYNC 2049 link cycles after it was on the pins, and takes a SYNC_ACK four
    // cycles after it is on the pins. An offset of 0 puts both in one cycle (interface, section SYNC).
    ack_cycle = held_sync_cycle[0] + 2044 + offset;
    stale_before = stale_pulses;
    answer_sync(0, ack_cycle);
    while (link_cycle < ack_cycle + 40) begin
      @(posedge clk_lnk);
    end
    retried = held_sync_number.size() - 1;
    $display("sync_retry: offset %0d, SYNC repeated %0d times, %0d stale", offset, retried,
             stale_pulses - stale_before);
    if (retried != int'(offset > 0) || stale_pulses - stale_before != int'(offset > 0)) begin
      fail($sformatf("offset %0d: SYNC repeated %0d times and %0d messages stale, expected %0d and %0d", offset,
                     retried, stale_pulses - stale_before, int'(offset > 0), int'(offset > 0)));
    end else if (retried > 0 && held_sync_cycle[1] - held_sync_cycle[0] != 2049) begin
      fail($sformatf("offset %0d: SYNC repeated %0d link cycles after the first", offset,
                     held_sync_cycle[1] - held_sync_cycle[0]));
    end

    // The port spends its last credits on reads. The last read is answered late, times out and is held, and the
    // SYNC for it waits for a credit.
    credit_percent = 0;
    link_cycles(8);
    fillers = credit_balance - 1;
    for (int i = 0; i < fillers; i++) begin
      queue_read(base + 40'(64 * (i + 1)), 2'd0);
    end
    late_read = reads_received + fillers;
    late_cycles = 900;
    failed_before = reads_failed;
    queue_read(base + 40'h800, 2'd0, 1'b1);
    while (reads_failed == failed_before && link_cycle < ack_cycle + 2000) begin
      @(posedge clk_core);
    end
    if (reads_failed == failed_before) begin
      fail($sformatf("offset %0d: the late read did not time out", offset));
    end
    core_cycles(40);
    if (credit_balance != 0) begin
      fail($sformatf("offset %0d: %0d credits left", offset, credit_balance));
    end

    // The SYNC_ACK of a repeated SYNC comes now. The entry held since that SYNC was sent must stay held.
    if (retried > 0) begin
      answer_sync(1, link_cycle + 1);
    end
    link_cycles(30);
    hold_syncs = 1'b0;
    for (int i = 1 + retried; i < held_sync_number.size(); i++) begin
      queue_response(1'b1, {KIND_SYNC_ACK, 12'd0, held_sync_number[i], 40'd0}, 1'b0, 0, 1'b0, held_sync_cover[i]);
    end

    // With credits back, the remote holds its answers behind the late response. Every entry but the held one
    // must take a read.
    cfg_timeout = 16'd0;
    credit_percent = 100;
    for (int i = 0; i < DEPTH; i++) begin
      queue_read(base + 40'h1000 + 40'(64 * i), 2'd1);
    end
    core_cycles(200);
    if (read_info.size() != 1) begin
      fail($sformatf("offset %0d: %0d of %0d reads taken with one entry held", offset, DEPTH - read_info.size(),
                     DEPTH));
    end
    wait_idle(8000);
    cfg_timeout = 16'd16;
    hold_syncs = 1'b1;
  endtask

  // A SYNC_ACK that arrives in the link cycle in which the port repeats its SYNC, and in the cycles around it
  task automatic test_sync_retry();
    wait_link_up(2000);
    cfg_timeout = 16'd16;
    hold_syncs = 1'b1;
    for (int offset = -3; offset <= 3; offset++) begin
      sync_retry_round(offset);
    end
    hold_syncs = 1'b0;
    all_entries_free(40'h4D_0100_0000);
  endtask

  // The credit timeout at the pins. The port spends its last credit on the flit that is on the pins in link cycle
  // p, with more flits waiting, and the remote then gives one credit, on the pins in link cycle p + 16 x TIMEOUT
  // + lead.
  task automatic test_credit_timeout();
    cfg_timeout = 16'd4;
    for (int lead = -7; lead <= 1; lead++) begin
      int inits;
      int flits;
      int sent;
      wait_link_up(4000);
      while (credit_balance < BUFFER) begin
        @(posedge clk_lnk);
      end
      credit_percent = 0;
      link_cycles(8);
      for (int i = 0; i < 4; i++) begin
        queue_write(40'h4E_0000_0000 + 40'(64 * i), 2'd3, '1, {4{32'(lead)}});
      end
      while (credit_balance != 0) begin
        @(posedge clk_lnk);
      end
      inits = inits_received;
      flits = data_flits;
      credit_cycle = last_flit_cycle + 64 + lead - 1;
      while (inits_received == inits && link_cycle < credit_cycle + 2000) begin
        @(posedge clk_lnk);
      end
      sent = data_flits - flits;
      $display("credit_timeout: credit %0d cycles after 16 x TIMEOUT, %0d flits sent with it, INIT %0d cycles later",
               lead, sent, init_cycle - credit_cycle - 1);
      if ((lead <= -4) != (init_cycle - credit_cycle - 1 > 48)) begin
        fail($sformatf("credit %0d cycles after 16 x TIMEOUT: INIT %0d cycles after it", lead,
                       init_cycle - credit_cycle - 1));
      end
      credit_cycle = -1;
      credit_percent = 100;
      if (inits_received == inits) begin
        fail("no INIT after the credit timeout");
      end
      if ((lead <= -4 && sent != 1) || (lead >= -2 && sent != 0) || sent > 1) begin
        fail($sformatf("credit %0d cycles after 16 x TIMEOUT: %0d flits sent with it", lead, sent));
      end
      wait_idle(4000);
    end
  endtask

  // The read timeout steps every 16 core cycles, counted from the first cycle in which the port sees rst_core_n
  // high (interface, section Read timeout). Lost reads are accepted at each phase of the step.
  task automatic test_timeout_phase();
    wait_link_up(2000);
    cfg_timeout = 16'd2;
    accept_cycles.delete();
    first_beat_cycles.delete();
    for (int i = 0; i < 20; i++) begin
      int failed_before;
      failed_before = reads_failed;
      lost_read = reads_received;
      core_cycles(i % 7);
      queue_read(40'h4F_0000_0000 + 40'(64 * i), 2'd0, 1'b1);
      wait_idle(400);
      // every step counts from the reset's end
      begin
        int accepted;
        int beat;
        int last_step;
        accepted = accept_cycles[accept_cycles.size() - 1] - reset_end_cycle;
        beat = first_beat_cycles[first_beat_cycles.size() - 1] - reset_end_cycle;
        last_step = 16 * ((accepted + 16) / 16) + 16 * (int'(cfg_timeout) - 1) - 1;
        $display("timeout_phase: read accepted in cycle %0d, first error beat in cycle %0d", accepted, beat);
        if (beat != last_step + 3) begin
          fail($sformatf("read accepted in cycle %0d: first error beat in cycle %0d, expected %0d", accepted, beat,
                         last_step + 3));
        end
      end
      link_cycles(40);
    end
    all_entries_free(40'h4F_0001_0000);
  endtask

  // TIMEOUT raised from zero after the oldest read has waited more than 65,535 steps: its age has stopped at
  // 65,535, so it times out at once (interface, section Read timeout).
  task automatic test_timeout_raise();
    int failed_before;
    int raised;
    wait_link_up(2000);
    cfg_timeout = 16'd0;
    lost_read = reads_received;
    failed_before = reads_failed;
    queue_read(40'h51_0000_0000, 2'd1, 1'b1);
    core_cycles(65536 * 16 + 100);
    if (reads_failed != failed_before) begin
      fail("read timed out with TIMEOUT zero");
    end
    cfg_timeout = 16'h8000;
    raised = core_cycle;
    while (reads_failed == failed_before && core_cycle - raised < 200) begin
      @(posedge clk_core);
    end
    if (reads_failed == failed_before || core_cycle - raised > 8) begin
      fail("read that waited 65,536 steps did not time out within 8 cycles of TIMEOUT being raised");
    end else begin
      $display("timeout_raise: error beats %0d cycles after TIMEOUT was raised", core_cycle - raised);
    end
    cfg_timeout = 16'd4;
    link_cycles(200);
    all_entries_free(40'h51_0001_0000);
  endtask

  // Rows of kind 3 are accepted and dropped, between records and inside one, and nothing is sent for them
  task automatic test_unused_kind();
    row_t unused;
    int   syncs;
    wait_link_up(2000);
    syncs = syncs_received;
    unused.kind = 2'd3;
    unused.last = 1'b1;
    unused.data = {4{32'hA5A5_5A5A}};
    for (int i = 0; i < 6; i++) begin
      queue_write(40'h50_0000_0000 + 40'(64 * i), 2'(i), 64'hFFFF_F0F0_0FF0_FFFF, {4{32'(i)}});
      row_queue.insert(row_queue.size() - 1 - (i % 2), unused);
      queue_read(40'h50_0000_0000 + 40'(64 * i), 2'(i));
      row_queue.push_back(unused);
      unused.last = !unused.last;
    end
    wait_idle(4000);
    foreach (reference[address]) begin
      if (!memory.exists(address) || memory[address] != reference[address]) begin
        fail($sformatf("remote line %h not as written", address));
      end
    end
    check_count("SYNC", syncs_received - syncs, 0, 0);
    check_count("writes", writes_received, 6, 6);
  endtask


  // ---------------------------------------------------------------------------------------------------------------
  // reset runs at the minimum lengths

  // A core reset lasts until the port has seen rst_core_n low at 16 core edges and 16 link edges have passed. The
  // queues are emptied in its first cycle, so a test can queue the rows that it offers at the release.
  int reset_core_edges = 0;
  int reset_first_link = 0;

  task automatic core_reset_begin(input logic offer = 1'b0);
    @(posedge clk_core);
    driver_hold = offer;
    rst_core_n <= 1'b0;
    reset_first_link = link_cycle;
    @(posedge clk_core);
    reset_core_edges = 1;
    if (offer) begin
      req_valid <= 1'b0;
    end
    row_queue.delete();
    read_info.delete();
    expected.delete();
  endtask

  // With offer set, the head of the row queue is on req_* in the port's first cycle out of reset.
  task automatic core_reset_end(input logic offer = 1'b0);
    while (reset_core_edges < 16 || link_cycle - reset_first_link < 16) begin
      @(posedge clk_core);
      reset_core_edges++;
    end
    rst_core_n <= 1'b1;
    if (offer) begin
      req_valid <= 1'b1;
      req_kind <= row_queue[0].kind;
      req_last <= row_queue[0].last;
      req_data <= row_queue[0].data;
    end
  endtask

  task automatic core_reset_minimum();
    core_reset_begin();
    core_reset_end();
  endtask

  task automatic wait_accept();
    do begin
      @(posedge clk_core);
    end while (!(req_valid && req_ready));
  endtask

  // Traffic after a reset must all arrive once and the reads must return data.
  task automatic after_reset_traffic(input logic [39:0] base, input string name);
    int failed;
    int writes;
    wait_link_up(8000);
    failed = reads_failed;
    writes = writes_received;
    queue_write(base, 2'd1, 64'hFFFF_0FF0, {4{base[31:0] ^ 32'h3C3C_A5A5}});
    queue_read(base, 2'd1);
    queue_read(base + 40'h40, 2'd3);
    wait_idle(4000);
    if (reads_failed != failed) begin
      fail($sformatf("%s: %0d reads after the reset returned errors", name, reads_failed - failed));
    end
    if (writes_received != writes + 1) begin
      fail($sformatf("%s: %0d writes after the reset reached the remote, expected 1", name, writes_received - writes));
    end
    for (int b = 0; b < 2; b++) begin
      if (!memory.exists(base + 40'(16 * b)) || memory[base + 40'(16 * b)] != reference[base + 40'(16 * b)]) begin
        fail($sformatf("%s: remote line %h not as written after the reset", name, base + 40'(16 * b)));
      end
    end
  endtask

  // A write and a four-beat read go through both crossings. The rounds of a sweep start a reset in each core cycle
  // from the first row's acceptance until the read's last beat has left the port, measured without a reset first.
  int sweep_span = 0;

  task automatic sweep_traffic(input logic [39:0] base, input int offset);
    queue_write(base, 2'd1, '1, {4{32'(offset)}});
    queue_read(base + 40'h40, 2'd3);
  endtask

  task automatic measure_sweep_span(input logic [39:0] base);
    int start;
    int completed;
    wait_link_up(4000);
    completed = reads_completed;
    sweep_traffic(base, -1);
    wait_accept();
    start = core_cycle;
    while (reads_completed == completed) begin
      @(posedge clk_core);
    end
    sweep_span = core_cycle - start;
    wait_idle(4000);
    $display("sweep: the read's last beat leaves the port %0d cycles after the first row", sweep_span);
  endtask

  task automatic sweep_round(input string name, input int offset, input logic [39:0] base, input logic core,
                             input real phase);
    int inits;
    int beats;
    int writes;
    int failed;
    wait_link_up(8000);
    wait_idle(4000);
    inits = inits_received;
    beats = beats_checked;
    writes = writes_received;
    failed = reads_failed;
    sweep_traffic(base, offset);
    wait_accept();
    core_cycles(offset);
    if (core) begin
      core_reset_minimum();
    end else begin
      link_reset(16, phase);
    end
    wait_idle(4000);
    after_reset_traffic(base + 40'h1000, $sformatf("%s offset %0d", name, offset));
    $display("%s: offset %0d, write %0s, read %0d beats (%0s), %0d INIT", name, offset,
             writes_received > writes + 1 ? "sent" : "lost", beats_checked - beats - 6,
             reads_failed > failed ? "error" : "data", inits_received - inits);
    if (inits_received == inits) begin
      fail($sformatf("%s offset %0d: no INIT after the reset", name, offset));
    end
  endtask

  // The core reset alone, started in each cycle of a write's and a read's passage through the transmit FIFO, the
  // link, the receive buffer and the completion crossing
  task automatic test_core_sweep();
    reset_checks = 1'b1;
    measure_sweep_span(40'h52_0000_0000);
    for (int offset = 0; offset <= sweep_span + 2; offset++) begin
      sweep_round("core_sweep", offset, 40'h52_0000_0000 + 40'(offset + 1) * 40'h1_0000, 1'b1, 0.0);
    end
  endtask

  // The link reset alone over the same passage. Reads must all complete, with data or with an error.
  task automatic test_link_sweep();
    int  phase_ps;
    real phase;
    if (!$value$plusargs("reset_phase_ps=%d", phase_ps)) begin
      phase_ps = 300;
    end
    phase = real'(phase_ps) / 1000.0;
    reset_checks = 1'b1;
    measure_sweep_span(40'h53_0000_0000);
    for (int offset = 0; offset <= sweep_span + 2; offset++) begin
      sweep_round("link_sweep", offset, 40'h53_0000_0000 + 40'(offset + 1) * 40'h1_0000, 1'b0, phase);
    end
  endtask

  // A core reset started in each cycle of the release handshake and INIT exchange of an earlier core reset, and of
  // an earlier link reset
  task automatic test_reset_handshake();
    int span;
    int start;
    reset_checks = 1'b1;
    wait_link_up(4000);
    core_reset_minimum();
    start = core_cycle;
    wait_link_up(4000);
    span = core_cycle - start;
    $display("reset_handshake: link up %0d cycles after a core reset", span);
    for (int first = 0; first < 2; first++) begin
      for (int offset = 0; offset <= span + 2; offset++) begin
        logic [39:0] base;
        int inits;
        base = 40'h54_0000_0000 + 40'(first) * 40'h100_0000 + 40'(offset) * 40'h1_0000;
        wait_link_up(8000);
        wait_idle(4000);
        inits = inits_received;
        queue_read(base, 2'd1);
        wait_accept();
        if (first == 0) begin
          core_reset_minimum();
        end else begin
          link_reset(16, 0.3);
        end
        core_cycles(offset);
        core_reset_minimum();
        after_reset_traffic(base + 40'h1000, $sformatf("reset_handshake %0s offset %0d",
                                                       first == 0 ? "core" : "link", offset));
        $display("reset_handshake: core reset %0d cycles after a %0s reset, %0d INIT", offset,
                 first == 0 ? "core" : "link", inits_received - inits);
      end
    end
  endtask

  // Core and link resets at their minimum lengths, the link reset starting from 20 link cycles before the core
  // reset to 20 after it. Between those ends are link first, core first, together, and either ending first.
  task automatic test_reset_orders();
    reset_checks = 1'b1;
    for (int lead = -20; lead <= 20; lead++) begin
      logic [39:0] base;
      int          inits;
      realtime     core_start;
      realtime     core_end;
      realtime     link_start;
      realtime     link_end;
      base = 40'h55_0000_0000 + 40'(lead + 20) * 40'h1_0000;
      wait_link_up(8000);
      wait_idle(4000);
      inits = inits_received;
      for (int i = 0; i < 4; i++) begin
        queue_write(base + 40'(64 * i), 2'd3, '1, {4{32'(lead)}});
        queue_read(base + 40'h800 + 40'(64 * i), 2'(i));
      end
      wait_accept();
      core_cycles(6);
      fork
        begin
          link_cycles(lead < 0 ? 0 : lead);
          core_start = $realtime;
          core_reset_minimum();
          core_end = $realtime;
        end
        begin
          link_cycles(lead < 0 ? -lead : 0);
          link_start = $realtime;
          link_reset(16, 0.3);
          link_end = $realtime;
        end
      join
      after_reset_traffic(base + 40'h1000, $sformatf("reset_orders %0d", -lead));
      $display("reset_orders: link reset %0d link cycles after the core reset, %0s, %0s, %0d INIT", -lead,
               link_start < core_start ? "link starts first" : "core starts first",
               link_end > core_end ? "link ends last" : "core ends last", inits_received - inits);
    end

    // one reset held longer, with the other at its minimum inside it, near either end
    for (int round = 0; round < 4; round++) begin
      logic [39:0] base;
      int          inits;
      base = 40'h55_1000_0000 + 40'(round) * 40'h1_0000;
      wait_link_up(8000);
      wait_idle(4000);
      inits = inits_received;
      for (int i = 0; i < 4; i++) begin
        queue_write(base + 40'(64 * i), 2'd3, '1, {4{32'(round)}});
        queue_read(base + 40'h800 + 40'(64 * i), 2'(i));
      end
      wait_accept();
      core_cycles(6);
      if (round < 2) begin
        fork
          link_reset(40, 0.3);
          begin
            link_cycles(round == 0 ? 2 : 20);
            core_reset_minimum();
          end
        join
      end else begin
        core_reset_begin();
        link_cycles(round == 2 ? 2 : 22);
        link_reset(16, 0.3);
        core_cycles(round == 2 ? 20 : 1);
        core_reset_end();
      end
      after_reset_traffic(base + 40'h1000, $sformatf("reset_orders nested %0d", round));
      $display("reset_orders: %0s reset inside the %0s reset, near its %0s, %0d INIT", round < 2 ? "core" : "link",
               round < 2 ? "link" : "core", round % 2 == 0 ? "start" : "end", inits_received - inits);
    end
  endtask

  // A row on req_* in the first cycle in which the port sees rst_core_n high. The link is down then, so a read
  // completes with error beats and a write is dropped (interface, section Request rows).
  task automatic first_row_round(input string name, input logic [39:0] base, input logic write_first,
                                 input int link_hold, input logic link_was_up = 1'b1);
    int failed;
    int accepted;
    logic [43:0] write_key;
    if (link_was_up) begin
      wait_link_up(8000);
      wait_idle(4000);
    end
    failed = reads_failed;
    if (link_hold > 0) begin
      fork
        link_reset(link_hold, 0.3);
      join_none
      link_cycles(2);
    end
    core_reset_begin(1'b1);
    if (write_first) begin
      queue_write(base, 2'd1, '1, {4{32'hF1F1_0000}});
      queue_read(base, 2'd0);
    end else begin
      queue_read(base, 2'd3);
      queue_read(base + 40'h40, 2'd0);
    end
    core_reset_end(1'b1);
    accepted = rows_accepted;
    while (rows_accepted == accepted) begin
      @(posedge clk_core);
    end
    if (!valid_at_release) begin
      fail($sformatf("%s: no row on req_* in the first cycle after the reset", name));
    end
    $display("%s: first row accepted in cycle %0d after the reset, link %0s", name,
             last_accept_cycle - reset_end_cycle, stat_link_up ? "up" : "down");
    wait_idle(8000);
    write_key = {KIND_WRITE, base};
    if (write_first && headers_sent.exists(write_key)) begin
      fail($sformatf("%s: the write offered while the link was down reached the remote", name));
    end
    if (reads_failed - failed != 2 - int'(write_first)) begin
      fail($sformatf("%s: %0d of %0d reads accepted while the link was down returned errors", name,
                     reads_failed - failed, 2 - int'(write_first)));
    end
    after_reset_traffic(base + 40'h1000, name);
  endtask

  task automatic test_first_row();
    reset_checks = 1'b1;
    first_row_round("first_row read", 40'h56_0000_0000, 1'b0, 0);
    first_row_round("first_row write", 40'h56_0001_0000, 1'b1, 0);
    // the link side still in reset when the core's ends
    first_row_round("first_row read, link held", 40'h56_0002_0000, 1'b0, 40);
    first_row_round("first_row write, link held", 40'h56_0003_0000, 1'b1, 40);
    // the core reset again while the link comes up
    core_reset_minimum();
    core_cycles(8);
    first_row_round("first_row read, during INIT", 40'h56_0004_0000, 1'b0, 0, 1'b0);
    // No response is in flight at any of these resets, so a stat pulse would report an event that never happened.
    check_count("stale", stale_pulses, 0, 0);
    check_count("CRC errors", crc_pulses, 0, 0);
    check_count("timeouts", timeout_pulses, 0, 0);
  endtask

  // A row on req_* in the first core cycle after rst_lnk_n rises, then rows without a gap until the link is up
  // again and a few after. The pin rises at a chosen point of a core cycle, after 16 edges of each clock.
  task automatic link_first_row_round(input string name, input logic [39:0] base, input logic write_first,
                                      input real delay);
    int          failed;
    int          accepted;
    int          release_cycle;
    int          release_link_cycle;
    int          inits;
    int          core_edges;
    int          link_start;
    int          count;
    int          down_reads;
    int          edge_reads;
    int          edge_rows;
    int          writes_sent;
    int          first_accept;
    logic [43:0] first_key;
    wait_link_up(8000);
    wait_idle(4000);
    failed = reads_failed;
    inits = inits_received;

    @(posedge clk_core);
    #(delay);
    rst_lnk_n = 1'b0;
    link_start = link_cycle;
    core_edges = 0;
    while (core_edges < 16 || link_cycle - link_start < 16) begin
      @(posedge clk_core);
      core_edges++;
    end
    #(delay);
    if (write_first) begin
      queue_write(base, 2'd0, '1, {4{32'hF2F2_0000}});
      first_key = {KIND_WRITE, base};
    end else begin
      queue_read(base, 2'd1);
      first_key = {KIND_READ, base};
    end
    rst_lnk_n = 1'b1;
    release_cycle = core_cycle;
    release_link_cycle = link_cycle;
    req_valid <= 1'b1;
    req_kind <= row_queue[0].kind;
    req_last <= row_queue[0].last;
    req_data <= row_queue[0].data;

    // rows without a gap until the link is up, then a few more
    count = 1;
    accepted = rows_accepted;
    first_accept = -1;
    while (!stat_link_up && core_cycle - release_cycle < 4000) begin
      if (row_queue.size() < 4) begin
        if (count % 3 == 2) begin
          queue_read(base + 40'(64 * count), 2'd0);
        end else begin
          queue_write(base + 40'(64 * count), 2'd0, '1, {4{32'(count)}});
        end
        count++;
      end
      @(posedge clk_core);
      if (first_accept < 0 && rows_accepted != accepted) begin
        first_accept = last_accept_cycle - release_cycle;
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (count % 3 == 2) begin
        queue_read(base + 40'(64 * count), 2'd0);
      end else begin
        queue_write(base + 40'(64 * count), 2'd0, '1, {4{32'(count)}});
      end
      count++;
    end
    wait_idle(8000);

    // the first row, taken while the link was down
    if (!accept_state.exists(first_key) || accept_state[first_key] != ACCEPT_DOWN) begin
      fail($sformatf("%s: the row offered in the first cycle was not taken while the link was down", name));
    end
    if (write_first && headers_sent.exists(first_key)) begin
      fail($sformatf("%s: the write offered in the first cycle reached the remote", name));
    end

    // every row after it, by the state of the link when it was taken
    down_reads = 0;
    edge_reads = 0;
    edge_rows = 0;
    writes_sent = 0;
    for (int i = 0; i < count; i++) begin
      logic [39:0] address;
      logic        write;
      logic [43:0] key;
      address = base + 40'(64 * i);
      write = i == 0 ? write_first : i % 3 != 2;
      key = {write ? KIND_WRITE : KIND_READ, address};
      if (!accept_state.exists(key)) begin
        fail($sformatf("%s: row %0d never taken", name, i));
        continue;
      end
      edge_rows += int'(accept_state[key] == ACCEPT_EDGE);
      if (write) begin
        if (headers_sent.exists(key)) begin
          writes_sent++;
          if (accept_state[key] == ACCEPT_DOWN) begin
            fail($sformatf("%s: write %0d taken while the link was down reached the remote", name, i));
          end
          if (!memory.exists(address) || memory[address] != reference[address]) begin
            fail($sformatf("%s: remote line %h not as written", name, address));
          end
        end else if (accept_state[key] != ACCEPT_DOWN) begin
          fail($sformatf("%s: write %0d taken while the link was up never reached the remote", name, i));
        end else if (memory.exists(address)) begin
          fail($sformatf("%s: remote line %h written by a dropped write", name, address));
        end
      end else begin
        down_reads += int'(accept_state[key] == ACCEPT_DOWN);
        edge_reads += int'(accept_state[key] == ACCEPT_EDGE);
      end
    end
    if (reads_failed - failed != down_reads) begin
      fail($sformatf("%s: %0d reads returned errors, %0d were taken while the link was down", name,
                     reads_failed - failed, down_reads));
    end
    if (inits_received - inits != 1) begin
      fail($sformatf("%s: %0d INIT after one link reset", name, inits_received - inits));
    end
    $display("%s: first row taken in cycle %0d, INIT %0d link cycles after the pin rose, %0d rows", name,
             first_accept, init_cycle - release_link_cycle, count);
    $display("%s: %0d rows taken in the cycle of the link up, %0d reads taken while down, %0d writes sent", name,
             edge_rows, down_reads, writes_sent);
    after_reset_traffic(base + 40'h10_0000, name);
  endtask

  task automatic test_link_first_row();
    reset_checks = 1'b1;
    wait_link_up(4000);
    // reads on several entries first, so that completion toggles stand at one when the first reset comes
    for (int i = 0; i < 7; i++) begin
      queue_read(40'h57_F000_0000 + 40'(64 * i), 2'(i));
    end
    wait_idle(4000);
    for (int round = 0; round < 16; round++) begin
      link_first_row_round($sformatf("link_first_row %0d", round), 40'h57_0000_0000 + 40'(round) * 40'h100_0000,
                           round % 2 == 1, 0.05 + 0.05 * real'(round));
    end
    // No response is in flight at any of these resets, so a stat pulse would report an event that never happened.
    check_count("stale", stale_pulses, 0, 0);
    check_count("CRC errors", crc_pulses, 0, 0);
    check_count("timeouts", timeout_pulses, 0, 0);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    $display("TRACKER_DEPTH %0d", dut.TRACKER_DEPTH);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // the bench's CRC model against the specification's values
    if (crc16(1'b0, 64'd0) != 16'h627C || crc16(1'b1, 64'h3000010000000000) != 16'h8A23 ||
        crc16(1'b1, 64'h2CB0001234567840) != 16'h926F || crc16(1'b0, 64'h0123456789ABCDEF) != 16'hCB29) begin
      fail("bench CRC model");
    end

    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    core_cycles(10);
    monitoring = 1'b1;
    core_cycles(10);
    rst_lnk_n = 1'b1;
    rst_core_n <= 1'b1;

    case (test_name)
      "basic": test_basic();
      "throughput": test_throughput();
      "crc": test_crc();
      "timeout": test_timeout();
      "sync": test_sync();
      "link_reset": test_link_reset();
      "core_reset": test_core_reset();
      "credits": test_credits();
      "held": test_held();
      "init": test_init();
      "resets": test_resets();
      "init_reset": test_init_reset();
      "random": test_random();
      "sync_retry": test_sync_retry();
      "credit_timeout": test_credit_timeout();
      "timeout_phase": test_timeout_phase();
      "unused_kind": test_unused_kind();
      "timeout_raise": test_timeout_raise();
      "first_row": test_first_row();
      "link_first_row": test_link_first_row();
      "core_sweep": test_core_sweep();
      "link_sweep": test_link_sweep();
      "reset_handshake": test_reset_handshake();
      "reset_orders": test_reset_orders();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d beats checked, %0d reads completed, %0d failed", beats_checked, reads_completed, reads_failed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog, longer for a run that asks for it
  initial begin
    int limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = MAX_NS;
    end
    #(limit_ns);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
