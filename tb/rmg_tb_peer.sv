// Remote end of one link: memory, request buffer with credits, responses in request order, fault injection
module rmg_tb_peer #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        tx_valid,
  input  logic        tx_sop,
  input  logic [63:0] tx_data,
  input  logic [15:0] tx_crc,
  output logic        tx_credit,
  output logic        rx_valid,
  output logic        rx_sop,
  output logic [63:0] rx_data,
  output logic [15:0] rx_crc
);
  import rmg_tb_pkg::*;

  logic [7:0] memory [longint];
  logic [64:0] inbox [$];
  int inbox_requests;
  logic [63:0] message [$];
  int message_flits;
  PeerMessage outbox [$];
  PeerMessage sending;
  int sending_index;

  // credits since the last INIT
  int credits_given;
  int credits_given_before;
  int credits_usable;
  int flits_received;
  bit credit_enable;
  bit credit_pending;
  longint credit_start_cycle;
  int init_serial;
  bit init_repeat_due;
  bit init_answered;
  longint init_answered_cycle;
  bit init_repeat_reported;

  // read entries as the remote sees them: 0 free, 1 response due, 2 response lost
  int entry_state [32];
  logic [1:0] entry_gen [32];
  bit entry_gen_known [32];
  int entries_due;
  logic [7:0] sync_seq;
  bit sync_seq_known;
  longint last_sync_cycle;
  bit sync_repeat_due;
  bit sync_unanswered;

  initial begin
    tx_credit = 0;
    rx_valid = 0;
    rx_sop = 0;
    rx_data = '0;
    rx_crc = '0;
  end

  function automatic logic [7:0] memory_byte(longint address);
    return memory.exists(address) ? memory[address] : remote_default(LINK, address);
  endfunction

  function automatic void free_entries();
    for (int entry = 0; entry < 32; entry++) begin
      entry_state[entry] = 0;
      entry_gen_known[entry] = 0;
    end
    entries_due = 0;
    peer_lost_entries[LINK] = 0;
  endfunction

  // entries whose response was lost and that no SYNC has covered yet
  function automatic void count_lost_entries();
    int count;
    count = 0;
    for (int entry = 0; entry < 32; entry++) begin
      count += (entry_state[entry] == 2) ? 1 : 0;
    end
    peer_lost_entries[LINK] = count;
  endfunction

  // arrival of one flit from the port
  function automatic void receive(logic sop, logic [63:0] data, logic [15:0] crc);
    peer_flits[LINK]++;
    if (crc != crc16(sop, data)) begin
      fail($sformatf("link %0d: port sent flit %h sop %0d with CRC %h, expected %h", LINK, data, sop,
                     crc, crc16(sop, data)));
    end
    if (sop && data[63:60] == KIND_INIT) begin
      receive_init(data);
      return;
    end
    if (flits_received + 1 > credits_usable) begin
      fail($sformatf("link %0d: flit %h sent without a credit (%0d credits given, %0d flits)", LINK,
                     data, credits_usable, flits_received));
    end
    flits_received++;
    peer_request_flits[LINK]++;
    peer_last_flit_cycle[LINK] = peer_cycle[LINK];
    inbox_requests++;
    inbox.push_back({sop, data});
  endfunction

  function automatic void receive_init(logic [63:0] data);
    logic [7:0] sequence_number;
    longint gap;
    sequence_number = data[47:40];
    if (data[59:48] != '0 || data[39:0] != '0) begin
      fail($sformatf("link %0d: INIT %h has bits set outside its sequence number", LINK, data));
    end
    if (!peer_seq_restart[LINK] && sequence_number != peer_last_init_seq[LINK] + 8'd1) begin
      fail($sformatf("link %0d: INIT %0d follows INIT %0d", LINK, sequence_number,
                     peer_last_init_seq[LINK]));
    end
    gap = peer_cycle[LINK] - peer_last_init_cycle[LINK];
    if (init_repeat_due && !peer_port_reset[LINK] && gap != 2048) begin
      fail($sformatf("link %0d: INIT repeated after %0d link cycles", LINK, gap));
    end

    // Without a reset, a new INIT comes 2048 cycles after the last one, or after a link down, which
    // needs the last one's INIT_ACK to have brought the link up first. No link goes down within
    // eight cycles of coming up.
    if (!peer_seq_restart[LINK] && !peer_port_reset[LINK] && gap < 2048 &&
        !(init_answered && peer_cycle[LINK] - init_answered_cycle >= 8)) begin
      fail($sformatf("link %0d: INIT %0d %0d link cycles after INIT %0d, which no INIT_ACK had answered",
                     LINK, sequence_number, gap, peer_last_init_seq[LINK]));
    end
    init_answered = 0;
    if (peer_port_reset[LINK]) begin
      sync_seq_known = 0;
    end
    sync_repeat_due = 0;
    sync_unanswered = 0;
    peer_seq_restart[LINK] = 0;
    peer_port_reset[LINK] = port_in_reset[LINK];
    peer_last_init_seq[LINK] = sequence_number;
    peer_last_init_cycle[LINK] = peer_cycle[LINK];
    peer_init_count[LINK]++;
    init_repeat_due = 0;
    init_repeat_reported = 0;

    // credits withheld until this INIT
    if (peer_release_at_init[LINK]) begin
      peer_withhold[LINK] = 0;
      peer_release_at_init[LINK] = 0;
    end

    // The port starts again from zero credits and frees every entry.
    credits_given = 0;
    credits_given_before = 0;
    credits_usable = 0;
    flits_received = 0;
    credit_enable = 0;
    credit_pending = 0;
    peer_ready[LINK] = 0;
    init_serial++;
    free_entries();
    link_down_begin(LINK, core_cycle - LINK_EVENT_MARGIN);

    // An INIT that reaches the pins as the port's reset begins goes unanswered, because the port
    // ignores every received flit until the reset ends.
    if (port_in_reset[LINK]) begin
      note($sformatf("link %0d: INIT %0d sent as the reset began", LINK, sequence_number));
      return;
    end
    if (peer_ignore_init[LINK] > 0) begin
      peer_ignore_init[LINK]--;
      init_repeat_due = 1;
      note($sformatf("link %0d: INIT %0d lost on purpose", LINK, sequence_number));
      return;
    end
    inbox.push_back({1'b1, data});
  endfunction

  // requests, in order
  function automatic void handle_write();
    logic [63:0] header;
    logic [39:0] address;
    int len;
    logic [63:0] strobe_flit;
    logic [3:0][15:0] strobe;
    logic [3:0][127:0] data;
    header = message[0];
    len = int'(header[59:58]);
    address = header[39:0];
    strobe_flit = message[1];
    strobe = strobe_flit;
    if (header[57:40] != '0) begin
      fail($sformatf("link %0d: WRITE header %h has entry, generation, error or sequence bits set", LINK,
                     header));
    end
    if (address[3:0] != 4'h0 || 32'(address[5:4]) + len > 3) begin
      fail($sformatf("link %0d: WRITE address %h len %0d leaves its line", LINK, address, len));
    end
    if (len < 3 && (strobe_flit >> (16 * (len + 1))) != '0) begin
      fail($sformatf("link %0d: WRITE strobe flit %h has strobes beyond beat %0d", LINK, strobe_flit,
                     len));
    end
    data = '0;
    for (int beat = 0; beat <= len; beat++) begin
      data[beat] = {message[3 + 2 * beat], message[2 + 2 * beat]};
      for (int lane = 0; lane < 16; lane++) begin
        longint byte_address;
        byte_address = longint'(address) + 16 * beat + lane;
        if (strobe[beat][lane]) begin
          memory[byte_address] = data[beat][8 * lane +: 8];
        end else if (data[beat][8 * lane +: 8] != 8'h00) begin
          fail($sformatf("link %0d: WRITE %h beat %0d byte %0d is not strobed but not zero", LINK,
                         address, beat, lane));
        end
      end
    end
    on_remote_write(LINK, address, len, strobe, data);
  endfunction

  function automatic void handle_read();
    logic [63:0] header;
    logic [39:0] address;
    int len;
    int entry;
    logic [1:0] generation;
    PeerMessage response;
    ReadRecord record;
    logic [3:0][127:0] data;
    int fault;
    int fault_argument;
    header = message[0];
    len = int'(header[59:58]);
    entry = int'(header[57:53]);
    generation = header[52:51];
    address = header[39:0];
    if (header[50:40] != '0) begin
      fail($sformatf("link %0d: READ header %h has error or sequence bits set", LINK, header));
    end
    if (address[3:0] != 4'h0 || 32'(address[5:4]) + len > 3) begin
      fail($sformatf("link %0d: READ address %h len %0d leaves its line", LINK, address, len));
    end
    if (entry >= MAX_ENTRIES) begin
      fail($sformatf("link %0d: READ uses entry %0d", LINK, entry));
    end
    if (entry_state[entry] != 0) begin
      fail($sformatf("link %0d: READ reuses entry %0d while its earlier response is %s", LINK, entry,
                     entry_state[entry] == 1 ? "still due" : "lost and not yet synced"));
    end
    if (entry_gen_known[entry] && generation != entry_gen[entry] + 2'd1) begin
      fail($sformatf("link %0d: entry %0d generation %0d follows %0d", LINK, entry, generation,
                     entry_gen[entry]));
    end
    entry_gen[entry] = generation;
    entry_gen_known[entry] = 1;
    entry_state[entry] = 1;
    entries_due++;
    if (entries_due > peer_outstanding_max[LINK]) begin
      peer_outstanding_max[LINK] = entries_due;
    end
    peer_read_count[LINK]++;

    // snapshot of memory in request order
    data = '0;
    for (int beat = 0; beat <= len; beat++) begin
      for (int lane = 0; lane < 16; lane++) begin
        data[beat][8 * lane +: 8] = memory_byte(longint'(address) + 16 * beat + lane);
      end
    end
    record = on_remote_read(LINK, address, len);
    if (record != null) begin
      record.expected = data;
      record.read_cycle = core_cycle;
    end

    response = new;
    response.kind = KIND_READ_RSP;
    response.entry = entry;
    response.record = record;
    response.received_ns = $realtime;
    response.flits.push_back({KIND_READ_RSP, 2'(len), 5'(entry), generation, 1'b0, 50'b0});
    for (int beat = 0; beat <= len; beat++) begin
      response.flits.push_back(data[beat][63:0]);
      response.flits.push_back(data[beat][127:64]);
    end
    response.ready_cycle = peer_cycle[LINK] + rand_range(peer_latency_min[LINK], peer_latency_max[LINK]);

    // injected fault
    fault = FAULT_NONE;
    fault_argument = 0;
    if (peer_fault_kind[LINK].size() > 0) begin
      fault = peer_fault_kind[LINK].pop_front();
      fault_argument = peer_fault_argument[LINK].pop_front();
    end
    case (fault)
      FAULT_CORRUPT_HEADER: begin
        response.corrupt_index = 0;
        response.must_fail = 1;
      end
      FAULT_CORRUPT_DATA: begin
        response.corrupt_index = 1 + (fault_argument % (2 * (len + 1)));
        response.must_fail = 1;
      end
      FAULT_DROP: begin
        response.drop = 1;
        response.must_fail = 1;
      end
      FAULT_DELAY: begin
        response.ready_cycle += fault_argument;
      end
      FAULT_REMOTE_ERROR: begin
        response.flits[0][50] = 1'b1;
        for (int index = 1; index < response.flits.size(); index++) begin
          response.flits[index] = {rand32(), rand32()};
        end
        response.must_fail = 1;
      end
      default: ;
    endcase
    if (record != null) begin
      record.fault = fault;
      record.must_fail |= response.must_fail;
    end
    peer_responses_due[LINK]++;
    outbox.push_back(response);
  endfunction

  function automatic void handle_init();
    PeerMessage response;
    response = new;
    response.kind = KIND_INIT_ACK;
    response.init_serial = init_serial;
    response.flits.push_back({KIND_INIT_ACK, 12'b0, message[0][47:40], 40'b0});
    response.ready_cycle = peer_cycle[LINK] + peer_init_ack_delay[LINK];
    if (peer_corrupt_init_ack[LINK] > 0) begin
      peer_corrupt_init_ack[LINK]--;
      response.corrupt_index = 0;
    end
    outbox.push_back(response);
  endfunction

  function automatic void handle_sync();
    PeerMessage response;
    logic [7:0] sequence_number;
    sequence_number = message[0][47:40];
    if (message[0][59:48] != '0 || message[0][39:0] != '0) begin
      fail($sformatf("link %0d: SYNC %h has bits set outside its sequence number", LINK, message[0]));
    end
    if (sync_seq_known && sequence_number != sync_seq + 8'd1) begin
      fail($sformatf("link %0d: SYNC %0d follows SYNC %0d", LINK, sequence_number, sync_seq));
    end
    if (sync_repeat_due && peer_cycle[LINK] - last_sync_cycle < 2040) begin
      fail($sformatf("link %0d: SYNC repeated after %0d link cycles", LINK,
                     peer_cycle[LINK] - last_sync_cycle));
    end
    if (sync_unanswered && !sync_repeat_due && peer_cycle[LINK] - last_sync_cycle < 2040) begin
      fail($sformatf("link %0d: SYNC %0d while SYNC %0d is still unanswered", LINK, sequence_number,
                     sync_seq));
    end
    sync_seq = sequence_number;
    sync_seq_known = 1;
    sync_repeat_due = 0;
    sync_unanswered = 1;
    last_sync_cycle = peer_cycle[LINK];
    peer_sync_count[LINK]++;
    response = new;
    response.kind = KIND_SYNC_ACK;
    response.flits.push_back({KIND_SYNC_ACK, 12'b0, sequence_number, 40'b0});
    response.ready_cycle = peer_cycle[LINK] + peer_latency_min[LINK];
    for (int entry = 0; entry < 32; entry++) begin
      response.lost_entries[entry] = (entry_state[entry] == 2);
    end
    if (peer_corrupt_sync_ack[LINK] > 0) begin
      peer_corrupt_sync_ack[LINK]--;
      response.corrupt_index = 0;
    end
    outbox.push_back(response);
  endfunction

  function automatic void consume();
    logic sop;
    logic [63:0] data;
    logic [64:0] flit;
    flit = inbox.pop_front();
    sop = flit[64];
    data = flit[63:0];
    if (!(sop && data[63:60] == KIND_INIT)) begin
      inbox_requests--;
    end
    if (sop) begin
      if (message.size() > 0 && data[63:60] != KIND_INIT) begin
        fail($sformatf("link %0d: new message %h before the end of the last one", LINK, data));
      end
      message.delete();
      case (data[63:60])
        KIND_WRITE: message_flits = 2 + 2 * (int'(data[59:58]) + 1);
        KIND_READ, KIND_INIT, KIND_SYNC: message_flits = 1;
        default: begin
          fail($sformatf("link %0d: message of unknown kind %h", LINK, data));
          return;
        end
      endcase
    end else if (message.size() == 0) begin
      fail($sformatf("link %0d: flit %h outside a message", LINK, data));
      return;
    end
    message.push_back(data);
    if (message.size() == message_flits) begin
      case (message[0][63:60])
        KIND_WRITE: handle_write();
        KIND_READ: handle_read();
        KIND_INIT: handle_init();
        default: handle_sync();
      endcase
      message.delete();
    end
  endfunction

  // a message has left (or was dropped)
  function automatic void finished(PeerMessage response);
    if (response.entry == 31) begin
      return;
    end
    case (response.kind)
      KIND_READ_RSP: begin
        entries_due--;
        peer_responses_due[LINK]--;
        if (response.record != null) begin
          response.record.remote_done = 1;
        end
        entry_state[response.entry] = (response.drop || response.corrupt_index >= 0) ? 2 : 0;
        count_lost_entries();
        // The interface (section Read timeout) bounds the timeout at the pins. There is none when
        // the response is complete (TIMEOUT - 1) x 16 - 16 cycles after AR, and always one when it
        // is still incomplete TIMEOUT x 16 + 8 cycles after the READ flit. We allow two cycles for
        // sampling.
        if (response.record != null && !response.drop) begin
          real since_read;
          longint since_ar;
          response.record.rsp_sent_ns = $realtime;
          since_read = ($realtime - response.received_ns) / core_period_ns;
          since_ar = core_cycle - response.record.ar_cycle;
          if (timeout_setting != 0 && since_read > 16 * timeout_setting + 8 + 2) begin
            response.record.late = 1;
            response.record.must_fail = 1;
          end else if (timeout_setting != 0 && since_ar > 16 * (timeout_setting - 1) - 16 - 2) begin
            response.record.maybe_late = 1;
            response.record.may_fail = 1;
          end
        end
      end
      KIND_INIT_ACK: begin
        if (response.init_serial == init_serial) begin
          if (response.corrupt_index < 0) begin
            init_answered = 1;
            init_answered_cycle = peer_cycle[LINK];
            credit_pending = 1;
            credit_start_cycle = peer_cycle[LINK] + peer_credit_delay[LINK];
            link_down_end(LINK, core_cycle + LINK_UP_MARGIN);
            session_start[LINK] = core_cycle;
          end else begin
            init_repeat_due = 1;
          end
        end
      end
      KIND_SYNC_ACK: begin
        sync_unanswered = 0;
        if (response.corrupt_index >= 0) begin
          sync_repeat_due = 1;
          return;
        end
        for (int entry = 0; entry < 32; entry++) begin
          if (response.lost_entries[entry] && entry_state[entry] == 2) begin
            entry_state[entry] = 0;
          end
        end
        count_lost_entries();
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk) begin
    logic credit;
    peer_cycle[LINK]++;
    credits_usable = credits_given_before;
    credits_given_before = credits_given;

    // receive
    if (port_in_reset[LINK] && tx_valid === 1'b1) begin
      port_reset_edges[LINK]++;
      if (port_reset_edges[LINK] > port_reset_allowance[LINK]) begin
        fail($sformatf("link %0d: lnk_tx_valid high %0d link cycles into a reset", LINK,
                       port_reset_edges[LINK]));
      end
    end else if (port_in_reset[LINK]) begin
      port_reset_edges[LINK]++;
    end
    if (tx_valid === 1'b1 && !peer_ignore_input[LINK]) begin
      receive(tx_sop, tx_data, tx_crc);
    end
    if (init_repeat_due && !init_repeat_reported && !peer_port_reset[LINK] &&
        peer_cycle[LINK] - peer_last_init_cycle[LINK] > 2100) begin
      init_repeat_reported = 1;
      fail($sformatf("link %0d: no new INIT 2100 link cycles after a lost INIT or INIT_ACK", LINK));
    end
    if (sync_repeat_due && peer_cycle[LINK] - last_sync_cycle > 2100) begin
      sync_repeat_due = 0;
      fail($sformatf("link %0d: no new SYNC 2100 link cycles after a lost SYNC_ACK", LINK));
    end

    // process one request flit
    if (inbox.size() > 0) begin
      consume();
    end

    // credits
    credit = 0;
    if (credit_pending && peer_cycle[LINK] >= credit_start_cycle) begin
      credit_pending = 0;
      credit_enable = 1;
      peer_ready[LINK] = 1;
    end
    if (credit_enable && !peer_withhold[LINK]) begin
      int outstanding;
      outstanding = credits_given - flits_received;
      if (peer_eager[LINK] ? outstanding < EAGER_CAP : outstanding + inbox_requests < peer_credit_cap[LINK]) begin
        credit = 1;
        credits_given++;
      end
    end else if (credit_enable && peer_cycle[LINK] == peer_credit_at[LINK]) begin
      credit = 1;
      credits_given++;
    end
    tx_credit <= credit;

    // unsolicited messages, sent in order with the responses
    while (peer_inject[LINK].size() > 0) begin
      PeerMessage extra;
      extra = new;
      extra.kind = peer_inject[LINK][0][63:60];
      extra.ready_cycle = peer_cycle[LINK];
      extra.flits.push_back(peer_inject[LINK].pop_front());
      if (extra.kind == KIND_READ_RSP) begin
        extra.entry = 31;
        for (int index = 0; index < 2 * (int'(extra.flits[0][59:58]) + 1); index++) begin
          extra.flits.push_back({rand32(), rand32()});
        end
      end
      outbox.push_back(extra);
    end

    // responses
    if (sending == null && !peer_hold[LINK]) begin
      while (outbox.size() > 0 && outbox[0].drop) begin
        finished(outbox.pop_front());
      end
      if (outbox.size() > 0 && outbox[0].ready_cycle <= peer_cycle[LINK]) begin
        sending = outbox.pop_front();
        sending_index = 0;
      end
    end
    if (sending != null && !chance(peer_gap_percent[LINK])) begin
      logic sop;
      logic [63:0] flit;
      logic [15:0] crc;
      sop = (sending_index == 0);
      flit = sending.flits[sending_index];
      crc = crc16(sop, flit);
      if (sending_index == sending.corrupt_index) begin
        crc = crc ^ 16'h0100;
      end
      rx_valid <= 1;
      rx_sop <= sop;
      rx_data <= flit;
      rx_crc <= crc;
      sending_index++;
      if (sending_index == sending.flits.size()) begin
        finished(sending);
        sending = null;
      end
    end else begin
      rx_valid <= 0;
      rx_sop <= 1'(rand32());
      rx_data <= {rand32(), rand32()};
      rx_crc <= 16'(rand32());
    end
  end

endmodule
