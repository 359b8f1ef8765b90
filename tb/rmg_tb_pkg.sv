// Shared state of the top-level testbench: records, scoreboard, link format and random numbers
package rmg_tb_pkg;

  // responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // link message kinds
  localparam logic [3:0] KIND_WRITE = 4'h1;
  localparam logic [3:0] KIND_READ = 4'h2;
  localparam logic [3:0] KIND_INIT = 4'h3;
  localparam logic [3:0] KIND_SYNC = 4'h4;
  localparam logic [3:0] KIND_READ_RSP = 4'h8;
  localparam logic [3:0] KIND_INIT_ACK = 4'h9;
  localparam logic [3:0] KIND_SYNC_ACK = 4'hA;

  // faults that a peer applies to its next read response
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CORRUPT_HEADER = 1;
  localparam int FAULT_CORRUPT_DATA = 2;
  localparam int FAULT_DROP = 3;
  localparam int FAULT_DELAY = 4;
  localparam int FAULT_REMOTE_ERROR = 5;

  // Margin in core cycles between a link event seen at a peer and the same event inside the port.
  localparam int LINK_EVENT_MARGIN = 64;

  // A request more than 16 cycles after stat_link_up rises is carried, and the rise comes within
  // 16 cycles of the INIT_ACK on the pins.
  localparam int LINK_UP_MARGIN = 40;

  // A request meets its destination check within this many cycles of its handshake while no bank
  // is stuck, and no run leaves a bank stuck across a link down.
  localparam int SESSION_MARGIN = 64;

  localparam int MAX_TAGS = 64;
  localparam int MAX_ENTRIES = 24;
  localparam int PEER_BUFFER = 32;
  localparam int EAGER_CAP = 128;
  localparam int MAX_REPORTED = 30;

  // run state
  int errors;
  longint core_cycle;
  longint core_release_cycle;
  real core_period_ns = 0.8888;
  real link_period_ns [8] = '{default: 1.0};
  bit checks_on;
  int timeout_setting = 16'h0040;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // random numbers
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    repeat (8) void'(rand32());
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // link CRC-16 (0x1021, initial 0xFFFF, sop then data MSB first)
  logic [15:0] crc_table [256];

  function automatic void crc_init();
    for (int value = 0; value < 256; value++) begin
      logic [15:0] crc;
      crc = 16'(value) << 8;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
      crc_table[value] = crc;
    end
  endfunction

  function automatic logic [15:0] crc16(logic sop, logic [63:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    crc = (crc[15] ^ sop) ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    for (int byte_index = 7; byte_index >= 0; byte_index--) begin
      crc = (crc << 8) ^ crc_table[crc[15:8] ^ data[8 * byte_index +: 8]];
    end
    return crc;
  endfunction

  // remote memory before any write
  function automatic logic [7:0] remote_default(int link, longint address);
    longint unsigned mixed;
    mixed = (longint'(address) + 64'(link) * 64'h1000_0000_0001) * 64'h9E3779B97F4A7C15;
    return mixed[47:40] ^ mixed[7:0];
  endfunction

  // records
  class WriteRecord;
    logic [7:0] axi_id;
    logic [39:0] address;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [127:0] beat_data [$];
    logic [15:0] beat_strobe [$];
    longint aw_not_before;
    longint w_not_before;
    longint aw_cycle = -1;
    longint wlast_cycle = -1;
    longint b_cycle = -1;
    int early_beats;
    logic [1:0] bresp;
    bit b_seen;
    bit legal;
    bit resolved;
    bit can_decerr;
    bit can_map;
    int dest = -1;
    logic [39:0] remote;
    bit delivered;
    bit orphan;
    longint orphan_cycle;

    function longint accept_cycle();
      return (aw_cycle > wlast_cycle) ? aw_cycle : wlast_cycle;
    endfunction
  endclass

  class ReadRecord;
    logic [7:0] axi_id;
    logic [39:0] address;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    longint ar_not_before;
    longint ar_cycle = -1;
    longint done_cycle = -1;
    longint read_cycle = -1;
    int beats_seen;
    int beats_matched;
    bit saw_okay;
    bit saw_slverr;
    bit saw_decerr;
    bit legal;
    bit resolved;
    bit can_decerr;
    bit can_map;
    int dest = -1;
    logic [39:0] remote;
    bit matched;
    bit orphan;
    longint orphan_cycle;
    bit must_fail;
    bit may_fail;
    bit late;
    bit maybe_late;
    bit remote_done;
    int fault = FAULT_NONE;
    logic [3:0][127:0] expected;
    real rsp_sent_ns = -1.0;
    real beat_ns [4];
    real before_done_ns;
  endclass

  class PeerMessage;
    logic [3:0] kind;
    logic [63:0] flits [$];
    longint ready_cycle;
    int corrupt_index = -1;
    bit drop;
    bit must_fail;
    ReadRecord record;
    real received_ns;
    int entry = -1;
    int init_serial;
    bit [31:0] lost_entries;
  endclass

  // AXI master queues
  WriteRecord aw_queue [$];
  WriteRecord w_queue [$];
  ReadRecord ar_queue [$];
  int aw_idle_percent;
  int w_idle_percent;
  int ar_idle_percent;
  int bready_percent = 100;
  int rready_percent = 100;
  int w_beats_handshaken;
  int r_beats_handshaken;
  real rready_low_ns;
  real last_read_done_ns;
  int latency_beats_checked;
  int reads_matched [8];
  int w_beats_before_aw;

  // scoreboard queues
  WriteRecord b_queue [$];
  ReadRecord r_queue [$];
  WriteRecord unresolved_writes [$];
  ReadRecord unresolved_reads [$];
  WriteRecord dest_writes [8][$];
  ReadRecord dest_reads [8][$];
  WriteRecord all_writes [$];
  ReadRecord all_reads [$];
  longint latest_read_ar [8];
  longint session_start [8];
  ReadRecord delivered_reads [8][$];

  // link down intervals, in core cycles
  longint down_start [8][$];
  longint down_end [8][$];
  localparam longint OPEN_END = 64'h7FFF_FFFF_FFFF_FFFF;

  // window table as the bench programmed it, each change with the first cycle that sees it
  typedef struct packed {
    longint effective;
    logic [27:0] base;
    logic [27:0] limit;
    logic [27:0] xlate;
    logic [2:0] dest;
    logic enable;
  } window_state_t;
  window_state_t window_history [16][$];

  // peer controls
  int peer_latency_min [8] = '{default: 2};
  int peer_latency_max [8] = '{default: 6};
  int peer_gap_percent [8];
  int peer_credit_cap [8] = '{default: PEER_BUFFER};
  bit peer_eager [8];
  bit peer_withhold [8];
  bit peer_release_at_init [8];
  bit peer_hold [8];
  int peer_ignore_init [8];
  int peer_corrupt_init_ack [8];
  int peer_corrupt_sync_ack [8];
  int peer_init_ack_delay [8];
  int peer_credit_delay [8] = '{default: 1};
  int peer_fault_kind [8][$];
  int peer_fault_argument [8][$];
  bit peer_seq_restart [8] = '{default: 1};
  bit peer_port_reset [8];
  logic [63:0] peer_inject [8][$];
  bit peer_ignore_input [8] = '{default: 1};
  bit port_in_reset [8];
  int port_reset_edges [8];
  int port_reset_allowance [8];

  // peer observations
  longint peer_cycle [8];
  longint peer_flits [8];
  int peer_init_count [8];
  int peer_sync_count [8];
  int peer_lost_entries [8];
  int peer_read_count [8];
  int peer_outstanding_max [8];
  int peer_responses_due [8];
  bit peer_ready [8];
  longint peer_last_init_cycle [8];
  longint peer_credit_at [8] = '{default: -1};
  longint peer_last_flit_cycle [8];
  longint peer_request_flits [8];
  logic [7:0] peer_last_init_seq [8];

  // The scoreboard lives in a class, because the simulator inlines package functions into every
  // process that calls them, and the run process calls them from many places.
  class Board;

    // window table
    static function void window_reset(longint effective);
      for (int w = 0; w < 16; w++) begin
        window_state_t state;
        state = '0;
        state.effective = effective;
        window_history[w].push_back(state);
      end
    endfunction

    static function void window_write(int w, int field, logic [31:0] value, longint effective);
      window_state_t state;
      state = window_history[w][$];
      state.effective = effective;
      case (field)
        0: state.base = value[27:0];
        1: state.limit = value[27:0];
        2: state.xlate = value[27:0];
        default: begin
          state.enable = value[0];
          state.dest = value[6:4];
        end
      endcase
      window_history[w].push_back(state);
    endfunction

    static function window_state_t window_at(int w, longint cycle);
      window_state_t state;
      state = window_history[w][0];
      foreach (window_history[w][index]) begin
        if (window_history[w][index].effective <= cycle) begin
          state = window_history[w][index];
        end
      end
      return state;
    endfunction

    // Returns 1 and the mapping when some enabled window maps the address at that cycle.
    static function bit window_lookup(logic [39:0] address, longint cycle, output int dest,
                                         output logic [39:0] remote);
      dest = -1;
      remote = '0;
      for (int w = 0; w < 16; w++) begin
        window_state_t state;
        state = window_at(w, cycle);
        if (state.enable && state.base <= address[39:12] && address[39:12] <= state.limit) begin
          dest = state.dest;
          remote[39:12] = address[39:12] - state.base + state.xlate;
          remote[11:4] = address[11:4];
          remote[3:0] = 4'h0;
          return 1;
        end
      end
      return 0;
    endfunction

    static function bit burst_legal(logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                       logic [1:0] burst);
      return burst == 2'b01 && size == 3'd4 && len <= 3 && (32'(address[5:4]) + 32'(len)) <= 3;
    endfunction

    // Works out every result that a lookup may give. Its first stage is in the handshake cycle or
    // later, and no later than the bound, by which the request is known to have been looked up.
    static function void resolve(longint cycle, longint bound, logic [39:0] address,
                                    output bit can_decerr, output bit can_map, output int dest,
                                    output logic [39:0] remote);
      longint times [$];
      can_decerr = 0;
      can_map = 0;
      dest = -1;
      remote = '0;
      times.push_back(cycle);
      for (int w = 0; w < 16; w++) begin
        foreach (window_history[w][index]) begin
          longint effective;
          effective = window_history[w][index].effective;
          if (effective > cycle && effective <= bound) begin
            times.push_back(effective);
          end
        end
      end
      foreach (times[index]) begin
        int candidate_dest;
        logic [39:0] candidate_remote;
        if (window_lookup(address, times[index], candidate_dest, candidate_remote)) begin
          if (can_map && (candidate_dest != dest || candidate_remote != remote)) begin
            $fatal(1, "bench: window change gives two mappings for %h", address);
          end
          can_map = 1;
          dest = candidate_dest;
          remote = candidate_remote;
        end else begin
          can_decerr = 1;
        end
      end
    endfunction

    // intervals
    static function void link_down_begin(int dest, longint cycle);
      if (down_start[dest].size() > 0 && down_end[dest][$] == OPEN_END) begin
        return;
      end
      down_start[dest].push_back(cycle);
      down_end[dest].push_back(OPEN_END);
    endfunction

    static function void link_down_end(int dest, longint cycle);
      if (down_start[dest].size() > 0 && down_end[dest][$] == OPEN_END) begin
        down_end[dest][$] = cycle;
      end
    endfunction

    static function bit link_down_overlaps(int dest, longint start, longint finish);
      foreach (down_start[dest][index]) begin
        if (down_start[dest][index] <= finish && down_end[dest][index] >= start) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function bit link_down_after(int dest, longint start);
      foreach (down_start[dest][index]) begin
        if (down_end[dest][index] >= start) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Lookups run in handshake order, so once a request is known to be looked up, so is every
    // earlier one. These resolve every request up to the given one.
    static function void resolve_next_write();
      WriteRecord record;
      record = unresolved_writes.pop_front();
      resolve(record.aw_cycle, core_cycle, record.address, record.can_decerr, record.can_map,
              record.dest, record.remote);
      record.resolved = 1;
      if (record.can_map && record.legal) begin
        dest_writes[record.dest].push_back(record);
      end
    endfunction

    static function void resolve_next_read();
      ReadRecord record;
      record = unresolved_reads.pop_front();
      resolve(record.ar_cycle, core_cycle, record.address, record.can_decerr, record.can_map,
              record.dest, record.remote);
      record.resolved = 1;
      if (record.can_map && record.legal) begin
        dest_reads[record.dest].push_back(record);
      end
    endfunction

    static function void resolve_writes_through(WriteRecord record);
      while (!record.resolved && unresolved_writes.size() > 0) begin
        resolve_next_write();
      end
    endfunction

    static function void resolve_reads_through(ReadRecord record);
      while (!record.resolved && unresolved_reads.size() > 0) begin
        resolve_next_read();
      end
    endfunction

    static function void resolve_all();
      while (unresolved_writes.size() > 0) begin
        resolve_next_write();
      end
      while (unresolved_reads.size() > 0) begin
        resolve_next_read();
      end
    endfunction

    // AXI handshakes
    static function void on_aw(WriteRecord record, longint cycle);
      record.aw_cycle = cycle;
      record.legal = burst_legal(record.address, record.len, record.size, record.burst);
      unresolved_writes.push_back(record);
      b_queue.push_back(record);
      all_writes.push_back(record);
    endfunction

    static function void on_wlast(WriteRecord record, longint cycle);
      record.wlast_cycle = cycle;
    endfunction

    static function void on_b(logic [7:0] id, logic [1:0] resp, longint cycle);
      WriteRecord record;
      if (b_queue.size() == 0) begin
        fail($sformatf("B id %h resp %0d with no write waiting for B", id, resp));
        return;
      end
      record = b_queue.pop_front();
      resolve_writes_through(record);
      record.b_seen = 1;
      record.bresp = resp;
      record.b_cycle = cycle;
      if (id != record.axi_id) begin
        fail($sformatf("B id %h, the oldest write (AW cycle %0d) has id %h", id, record.aw_cycle,
                       record.axi_id));
      end
      if (record.wlast_cycle < 0 || record.wlast_cycle >= cycle) begin
        fail($sformatf("B for write id %h (AW cycle %0d) before its last W", id, record.aw_cycle));
      end
      if (resp == 2'b01) begin
        fail($sformatf("B id %h with EXOKAY", id));
      end
    endfunction

    static function void on_ar(ReadRecord record, longint cycle);
      int outstanding;
      outstanding = r_queue.size();
      if (outstanding >= MAX_TAGS) begin
        fail($sformatf("AR accepted with %0d reads outstanding", outstanding));
      end
      record.ar_cycle = cycle;
      record.legal = burst_legal(record.address, record.len, record.size, record.burst);
      unresolved_reads.push_back(record);
      r_queue.push_back(record);
      all_reads.push_back(record);
    endfunction

    static function void on_r(logic [7:0] id, logic [127:0] data, logic [1:0] resp, logic last,
                                 longint cycle);
      ReadRecord record;
      int beat;
      if (r_queue.size() == 0) begin
        fail($sformatf("R id %h with no read outstanding", id));
        return;
      end
      record = r_queue[0];
      resolve_reads_through(record);
      beat = record.beats_seen;
      if (id != record.axi_id) begin
        fail($sformatf("R id %h, the oldest read (AR cycle %0d) has id %h", id, record.ar_cycle,
                       record.axi_id));
      end
      if (last != (beat == int'(record.len))) begin
        fail($sformatf("RLAST %0d on beat %0d of a read of %0d beats (AR cycle %0d)", last, beat,
                       record.len + 1, record.ar_cycle));
      end
      if (beat < 4) begin
        record.beat_ns[beat] = $realtime;
      end
      if (beat == 0) begin
        record.before_done_ns = last_read_done_ns;
      end
      check_latency(record, beat);
      if (resp == RESP_OKAY && (record.saw_slverr || record.saw_decerr)) begin
        fail($sformatf("read %h beat %0d (AR cycle %0d) OKAY after an error beat", record.address, beat,
                       record.ar_cycle));
      end
      case (resp)
        RESP_OKAY: begin
          record.saw_okay = 1;
          if (record.legal && record.can_map && !record.matched && beat == 0) begin
            reclaim_delivery(record);
          end
          if (!record.legal || !record.can_map) begin
            fail($sformatf("OKAY for read %h len %0d size %0d burst %0d that must fail", record.address,
                           record.len, record.size, record.burst));
          end else if (!record.matched) begin
            fail($sformatf("OKAY for read %h (AR cycle %0d) that never reached remote %0d",
                           record.address, record.ar_cycle, record.dest));
          end else if (data != record.expected[beat]) begin
            fail($sformatf("read %h beat %0d (AR cycle %0d) data %h, remote %0d gave %h",
                           record.address, beat, record.ar_cycle, data, record.dest,
                           record.expected[beat]));
          end else begin
            record.beats_matched++;
          end
        end
        RESP_SLVERR: begin
          record.saw_slverr = 1;
        end
        RESP_DECERR: begin
          record.saw_decerr = 1;
        end
        default: begin
          fail($sformatf("R id %h with EXOKAY", id));
        end
      endcase
      if (resp != RESP_OKAY && data != '0) begin
        fail($sformatf("RDATA %h with error response on read %h", data, record.address));
      end
      record.beats_seen++;
      if (beat == int'(record.len)) begin
        if (record.beats_matched == int'(record.len) + 1) begin
          reads_matched[record.dest]++;
        end
        last_read_done_ns = $realtime;
        record.done_cycle = cycle;
        void'(r_queue.pop_front());
      end
    endfunction

    // The interface (section Throughput and latency) bounds a beat at the pins: once the last flit
    // of its response is on the link pins in link cycle t, with every earlier beat handshaken and
    // RREADY high from then on, beat b is on R within 3 link cycles and 12 + b core cycles after t.
    // Reads that a fault, a timeout or a link down may complete otherwise are left out.
    static function void check_latency(ReadRecord record, int beat);
      real pins_end;
      real deadline;
      pins_end = record.rsp_sent_ns + link_period_ns[record.dest];
      if (record.rsp_sent_ns < 0.0 || beat > 3 || record.must_fail || record.may_fail ||
          record.before_done_ns > pins_end || rready_low_ns > pins_end ||
          link_down_overlaps(record.dest, record.ar_cycle - LINK_EVENT_MARGIN,
                             core_cycle + LINK_EVENT_MARGIN)) begin
        return;
      end
      deadline = pins_end + 3.0 * link_period_ns[record.dest] + (12 + beat) * core_period_ns + 0.01;
      latency_beats_checked++;
      if ($realtime > deadline) begin
        fail($sformatf("read %h beat %0d on R %0.2f ns after its response was on the pins, bound %0.2f ns",
                       record.address, beat, $realtime - pins_end, deadline - pins_end));
      end
    endfunction

    // remote deliveries
    static function bit write_matches(WriteRecord record, logic [39:0] remote, int len,
                                      logic [3:0][15:0] strobe, logic [3:0][127:0] data);
      if (record.remote != remote || int'(record.len) != len) begin
        return 0;
      end
      for (int beat = 0; beat <= len; beat++) begin
        if (record.beat_strobe[beat] != strobe[beat]) begin
          return 0;
        end
        for (int lane = 0; lane < 16; lane++) begin
          if (strobe[beat][lane] && data[beat][8 * lane +: 8] != record.beat_data[beat][8 * lane +: 8]) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // A write refused with an error, answered before this link session began, or lost to a core
    // reset before it, cannot arrive now: it was sent in an earlier session or discarded. Nor can
    // one from well before the session, which met its destination check while the link was down.
    static function bit write_possible(WriteRecord record, int dest);
      if (record.b_seen && (record.bresp != RESP_OKAY || record.b_cycle < session_start[dest])) begin
        return 0;
      end
      if (record.orphan && record.orphan_cycle < session_start[dest]) begin
        return 0;
      end
      return record.aw_cycle >= session_start[dest] - SESSION_MARGIN;
    endfunction

    // A read that has completed cannot arrive later. Its READ flit would have to outlive a timeout
    // in the transmit path, which needs credits withheld with TIMEOUT set, and every run that does
    // so lets the credit timeout flush it.
    static function bit read_possible(ReadRecord record, int dest);
      if (record.done_cycle >= 0 || (record.orphan && record.orphan_cycle < session_start[dest])) begin
        return 0;
      end
      return record.ar_cycle >= session_start[dest] - SESSION_MARGIN;
    endfunction

    // Requests reach a remote in handshake order, so the one that arrived is the first possible
    // match in its queue, and those before it never arrive.
    static function void on_remote_write(int dest, logic [39:0] remote, int len,
                                         logic [3:0][15:0] strobe, logic [3:0][127:0] data);
      int found;
      int index;
      WriteRecord record;
      found = -1;
      index = 0;
      while (found < 0) begin
        if (index >= dest_writes[dest].size()) begin
          if (unresolved_writes.size() == 0) begin
            break;
          end
          resolve_next_write();
        end else if (write_possible(dest_writes[dest][index], dest) &&
                     write_matches(dest_writes[dest][index], remote, len, strobe, data)) begin
          found = index;
        end else begin
          index++;
        end
      end
      if (found < 0) begin
        fail($sformatf("remote %0d got write %h len %0d strobes %h data %h that matches no accepted write",
                       dest, remote, len, strobe, data));
        return;
      end
      record = dest_writes[dest][found];
      repeat (found + 1) void'(dest_writes[dest].pop_front());
      record.delivered = 1;
      if (record.wlast_cycle < 0) begin
        fail($sformatf("remote %0d got write %h before its last W", dest, remote));
      end else if (record.accept_cycle() < latest_read_ar[dest]) begin
        fail($sformatf("remote %0d got write %h (accepted cycle %0d) after a read with AR in cycle %0d",
                       dest, remote, record.accept_cycle(), latest_read_ar[dest]));
      end
    endfunction

    static function ReadRecord on_remote_read(int dest, logic [39:0] remote, int len);
      int found;
      int index;
      ReadRecord record;
      found = -1;
      index = 0;
      while (found < 0) begin
        if (index >= dest_reads[dest].size()) begin
          if (unresolved_reads.size() == 0) begin
            break;
          end
          resolve_next_read();
        end else if (read_possible(dest_reads[dest][index], dest) &&
                     dest_reads[dest][index].remote == remote &&
                     int'(dest_reads[dest][index].len) == len) begin
          found = index;
        end else begin
          index++;
        end
      end
      if (found < 0) begin
        fail($sformatf("remote %0d got read %h len %0d that matches no accepted read", dest, remote, len));
        return null;
      end
      record = dest_reads[dest][found];
      repeat (found + 1) void'(dest_reads[dest].pop_front());
      record.matched = 1;
      if (record.ar_cycle > latest_read_ar[dest]) begin
        latest_read_ar[dest] = record.ar_cycle;
      end
      delivered_reads[dest].push_back(record);
      if (delivered_reads[dest].size() > 64) begin
        void'(delivered_reads[dest].pop_front());
      end
      return record;
    endfunction

    // A read refused near a link change can take the delivery of a later read to the same
    // address. When that later read returns OKAY, its delivery is moved over.
    static function void reclaim_delivery(ReadRecord record);
      foreach (delivered_reads[record.dest][index]) begin
        ReadRecord other;
        other = delivered_reads[record.dest][index];
        if (other != record && other.matched && !other.saw_okay && other.done_cycle >= 0 &&
            other.remote == record.remote && other.len == record.len &&
            other.ar_cycle < record.ar_cycle) begin
          record.matched = 1;
          record.expected = other.expected;
          record.must_fail = other.must_fail;
          record.may_fail = other.may_fail;
          record.late = other.late;
          record.maybe_late = other.maybe_late;
          record.fault = other.fault;
          record.rsp_sent_ns = other.rsp_sent_ns;
          record.remote_done = other.remote_done;
          other.matched = 0;
          other.must_fail = 0;
          other.may_fail = 0;
          return;
        end
      end
    endfunction

    // core reset: whatever was in flight may or may not complete
    static function void core_reset_flush(longint cycle);
      resolve_all();
      foreach (b_queue[index]) begin
        b_queue[index].orphan = 1;
        b_queue[index].orphan_cycle = cycle;
      end
      foreach (r_queue[index]) begin
        r_queue[index].orphan = 1;
        r_queue[index].orphan_cycle = cycle;
      end
      b_queue.delete();
      r_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      w_beats_before_aw = 0;
      for (int dest = 0; dest < 8; dest++) begin
        link_down_begin(dest, cycle);
      end
    endfunction

    static function bit write_waiting_for_remote(WriteRecord record);
      return record.b_seen && record.bresp == RESP_OKAY && record.legal && record.can_map &&
             !record.delivered && !record.orphan && !link_down_after(record.dest, record.aw_cycle);
    endfunction

    static function bit traffic_done();
      if (aw_queue.size() > 0 || w_queue.size() > 0 || ar_queue.size() > 0 || b_queue.size() > 0 ||
          r_queue.size() > 0) begin
        return 0;
      end
      for (int dest = 0; dest < 8; dest++) begin
        if (peer_responses_due[dest] > 0 && !peer_hold[dest]) begin
          return 0;
        end
      end
      for (int dest = 0; dest < 8; dest++) begin
        foreach (dest_writes[dest][index]) begin
          if (write_waiting_for_remote(dest_writes[dest][index])) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // final judgement of every completed request
    static function void audit();
      int checked_writes;
      int checked_reads;
      resolve_all();
      foreach (all_writes[index]) begin
        WriteRecord record;
        string name;
        record = all_writes[index];
        name = $sformatf("write %h len %0d size %0d burst %0d (AW cycle %0d)", record.address,
                         record.len, record.size, record.burst, record.aw_cycle);
        if (record.orphan) begin
          continue;
        end
        checked_writes++;
        if (!record.b_seen) begin
          fail({name, " got no B"});
          continue;
        end
        if (record.delivered && record.bresp != RESP_OKAY) begin
          fail($sformatf("%s reached remote %0d but got resp %0d", name, record.dest, record.bresp));
        end
        case (record.bresp)
          RESP_OKAY: begin
            if (!record.delivered && !link_down_after(record.dest, record.aw_cycle)) begin
              fail($sformatf("%s got OKAY but never reached remote %0d", name, record.dest));
            end
          end
          RESP_SLVERR: begin
            if (record.legal && !record.can_decerr &&
                !link_down_overlaps(record.dest, record.aw_cycle - LINK_EVENT_MARGIN,
                           record.b_cycle + LINK_EVENT_MARGIN)) begin
              fail($sformatf("%s got SLVERR with link %0d up", name, record.dest));
            end
            if (record.legal && !record.can_map) begin
              fail({name, " got SLVERR, not DECERR, with no window mapping it"});
            end
          end
          RESP_DECERR: begin
            if (!record.legal) begin
              fail({name, " got DECERR, not SLVERR, for a burst that is not accepted"});
            end else if (!record.can_decerr) begin
              fail({name, " got DECERR but a window maps it"});
            end
          end
          default: ;
        endcase
      end
      foreach (all_reads[index]) begin
        ReadRecord record;
        string name;
        record = all_reads[index];
        name = $sformatf("read %h len %0d size %0d burst %0d (AR cycle %0d)", record.address,
                         record.len, record.size, record.burst, record.ar_cycle);
        if (record.orphan) begin
          continue;
        end
        checked_reads++;
        if (record.done_cycle < 0) begin
          fail($sformatf("%s returned %0d of %0d beats", name, record.beats_seen, record.len + 1));
          continue;
        end
        if (record.saw_decerr && !record.legal) begin
          fail({name, " got DECERR, not SLVERR, for a burst that is not accepted"});
        end else if (record.saw_decerr && (!record.can_decerr || record.matched)) begin
          fail({name, " got DECERR but a window maps it"});
        end
        if (record.saw_decerr && (record.saw_okay || record.saw_slverr)) begin
          fail({name, " mixes DECERR with other responses"});
        end
        if (record.saw_slverr && record.legal && !record.can_map) begin
          fail({name, " got SLVERR, not DECERR, with no window mapping it"});
        end
        if (record.saw_okay && record.saw_slverr &&
            !link_down_overlaps(record.dest, record.ar_cycle - LINK_EVENT_MARGIN,
                                record.done_cycle + LINK_EVENT_MARGIN)) begin
          fail({name, " mixes OKAY and SLVERR beats with its link up"});
        end
        if (record.saw_slverr && record.legal && !record.can_decerr && !record.must_fail &&
            !record.may_fail &&
            !link_down_overlaps(record.dest, record.ar_cycle - LINK_EVENT_MARGIN,
                       record.done_cycle + LINK_EVENT_MARGIN)) begin
          fail($sformatf("%s got SLVERR with link %0d up and a good response", name, record.dest));
        end
        if (record.saw_okay && record.must_fail) begin
          fail($sformatf("%s got OKAY although remote %0d never sent it a good response in time",
                         name, record.dest));
        end
      end
      note($sformatf("audit: %0d writes and %0d reads checked", checked_writes, checked_reads));
      all_writes.delete();
      all_reads.delete();
      for (int dest = 0; dest < 8; dest++) begin
        dest_writes[dest].delete();
        dest_reads[dest].delete();
      end
    endfunction

  endclass

  function automatic void window_reset(longint effective);
    Board::window_reset(effective);
  endfunction

  function automatic void window_write(int w, int field, logic [31:0] value, longint effective);
    Board::window_write(w, field, value, effective);
  endfunction

  function automatic void link_down_begin(int dest, longint cycle);
    Board::link_down_begin(dest, cycle);
  endfunction

  function automatic void link_down_end(int dest, longint cycle);
    Board::link_down_end(dest, cycle);
  endfunction

  function automatic void on_aw(WriteRecord record, longint cycle);
    Board::on_aw(record, cycle);
  endfunction

  function automatic void on_wlast(WriteRecord record, longint cycle);
    Board::on_wlast(record, cycle);
  endfunction

  function automatic void on_b(logic [7:0] id, logic [1:0] resp, longint cycle);
    Board::on_b(id, resp, cycle);
  endfunction

  function automatic void on_ar(ReadRecord record, longint cycle);
    Board::on_ar(record, cycle);
  endfunction

  function automatic void on_r(logic [7:0] id, logic [127:0] data, logic [1:0] resp, logic last,
                               longint cycle);
    Board::on_r(id, data, resp, last, cycle);
  endfunction

  function automatic void on_remote_write(int dest, logic [39:0] remote, int len,
                                          logic [3:0][15:0] strobe, logic [3:0][127:0] data);
    Board::on_remote_write(dest, remote, len, strobe, data);
  endfunction

  function automatic ReadRecord on_remote_read(int dest, logic [39:0] remote, int len);
    return Board::on_remote_read(dest, remote, len);
  endfunction

  function automatic void core_reset_flush(longint cycle);
    Board::core_reset_flush(cycle);
  endfunction

  function automatic bit traffic_done();
    return Board::traffic_done();
  endfunction

  function automatic void audit();
    Board::audit();
  endfunction

endpackage
