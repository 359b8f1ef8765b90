// Unit bench of the AXI4 slave, window table and posted-write buffer, with models of the reorder buffer and ports
`timescale 1ns/1ps
module top_unit_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  string test_name;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // design under test
  logic [7:0]   s_axi_awid;
  logic [39:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_arid;
  logic [39:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;

  logic         alloc_ready = 1'b0;
  logic [5:0]   alloc_tag = '0;
  logic         alloc_valid;
  logic [7:0]   alloc_id;
  logic [7:0]   alloc_len;

  logic [1:0][35:0] lookup_address;
  logic [1:0]       result_hit;
  logic [1:0][2:0]  result_dest;
  logic [1:0][35:0] result_address;

  logic         win_write = 1'b0;
  logic [3:0]   win_index = '0;
  logic [1:0]   win_field = '0;
  logic [31:0]  win_wdata = '0;
  logic [3:0]   win_read_index = '0;
  logic [1:0]   win_read_field = '0;
  logic [31:0]  win_read_data;

  logic         write_valid;
  logic         write_done;
  logic [7:0]   write_id;
  logic [1:0]   write_len;
  logic [2:0]   write_dest;
  logic [7:0]   write_dest_hot;
  logic [35:0]  write_address;
  logic [1:0]   write_resp;
  logic         beat_valid;
  logic         beat_taken;
  logic [127:0] beat_data;
  logic [15:0]  beat_strobe;
  logic         beat_last;
  logic         commit_valid;
  logic [7:0]   commit_id;
  logic [1:0]   commit_resp;
  logic         read_valid;
  logic         read_taken;
  logic [5:0]   read_tag;
  logic [1:0]   read_len;
  logic [2:0]   read_dest;
  logic [35:0]  read_address;
  logic [1:0]   read_resp;
  logic         read_fence_met;

  logic         err_valid;
  logic         err_ready = 1'b0;
  logic [5:0]   err_tag;
  logic [1:0]   err_resp;

  logic [7:0]        req_valid;
  logic [7:0]        req_ready = '0;
  logic [7:0][1:0]   req_kind;
  logic [7:0]        req_last;
  logic [7:0][127:0] req_data;
  logic [7:0]        discard;
  logic [7:0]        link_up = '0;

  rmg_axi_slave u_axi_slave (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .alloc_ready    (alloc_ready),
    .alloc_tag      (alloc_tag),
    .alloc_valid    (alloc_valid),
    .alloc_id       (alloc_id),
    .alloc_len      (alloc_len),
    .lookup_address (lookup_address),
    .result_hit     (result_hit),
    .result_dest    (result_dest),
    .result_address (result_address),
    .write_valid    (write_valid),
    .write_done     (write_done),
    .write_id       (write_id),
    .write_len      (write_len),
    .write_dest     (write_dest),
    .write_dest_hot (write_dest_hot),
    .write_address  (write_address),
    .write_resp     (write_resp),
    .beat_valid     (beat_valid),
    .beat_taken     (beat_taken),
    .beat_data      (beat_data),
    .beat_strobe    (beat_strobe),
    .beat_last      (beat_last),
    .commit_valid   (commit_valid),
    .commit_id      (commit_id),
    .commit_resp    (commit_resp),
    .read_valid     (read_valid),
    .read_taken     (read_taken),
    .read_tag       (read_tag),
    .read_len       (read_len),
    .read_dest      (read_dest),
    .read_address   (read_address),
    .read_resp      (read_resp),
    .read_fence_met (read_fence_met)
  );

  rmg_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .win_write      (win_write),
    .win_index      (win_index),
    .win_field      (win_field),
    .win_wdata      (win_wdata),
    .win_read_index (win_read_index),
    .win_read_field (win_read_field),
    .win_read_data  (win_read_data),
    .lookup_address (lookup_address),
    .result_hit     (result_hit),
    .result_dest    (result_dest),
    .result_address (result_address)
  );

  rmg_wbuf u_wbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .stat_link_up  (link_up),
    .write_valid   (write_valid),
    .write_done    (write_done),
    .write_id      (write_id),
    .write_len     (write_len),
    .write_dest    (write_dest),
    .write_dest_hot(write_dest_hot),
    .write_address (write_address),
    .write_resp    (write_resp),
    .beat_valid    (beat_valid),
    .beat_taken    (beat_taken),
    .beat_data     (beat_data),
    .beat_strobe   (beat_strobe),
    .beat_last     (beat_last),
    .commit_valid  (commit_valid),
    .commit_id     (commit_id),
    .commit_resp   (commit_resp),
    .read_valid    (read_valid),
    .read_taken    (read_taken),
    .read_tag      (read_tag),
    .read_len      (read_len),
    .read_dest     (read_dest),
    .read_address  (read_address),
    .read_resp     (read_resp),
    .read_fence_met (read_fence_met),
    .err_valid     (err_valid),
    .err_ready     (err_ready),
    .err_tag       (err_tag),
    .err_resp      (err_resp),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_kind      (req_kind),
    .req_last      (req_last),
    .req_data      (req_data),
    .discard       (discard)
  );

  // window table model, applied in the cycle after each write like the design
  logic [27:0] model_base [16];
  logic [27:0] model_limit [16];
  logic [27:0] model_xlate [16];
  logic [2:0]  model_dest [16];
  logic        model_enable [16];

  initial begin
    for (int w = 0; w < 16; w++) begin
      model_base[w] = '0;
      model_limit[w] = '0;
      model_xlate[w] = '0;
      model_dest[w] = '0;
      model_enable[w] = 1'b0;
    end
  end

  typedef struct {
    logic [1:0]  resp;
    logic [2:0]  dest;
    logic [39:0] remote;
  } route_t;

  function automatic route_t route(logic [39:0] address, int len, int size, int burst);
    route_t result;
    result.resp = DECERR;
    result.dest = '0;
    result.remote = '0;
    if (burst != 1 || size != 4 || len > 3 || int'(address[5:4]) + len > 3) begin
      result.resp = SLVERR;
      return result;
    end
    for (int w = 0; w < 16; w++) begin
      if (model_enable[w] && address[39:12] >= model_base[w] && address[39:12] <= model_limit[w]) begin
        result.resp = OKAY;
        result.dest = model_dest[w];
        result.remote = {address[39:12] - model_base[w] + model_xlate[w], address[11:4], 4'd0};
        return result;
      end
    end
    return result;
  endfunction

  // request records
  typedef struct {
    int           id;
    logic [39:0]  address;
    int           len;
    int           size;
    int           burst;
    int           aw_cycle;
    int           wlast_cycle;
    route_t       route;
    logic [1:0]   resp;
    logic [127:0] data [4];
    logic [15:0]  strobe [4];
    int           beats;
    bit           delivered;
    bit           skipped;
  } write_t;

  typedef struct {
    int          tag;
    logic [39:0] address;
    int          len;
    int          size;
    int          burst;
    int          ar_cycle;
    route_t      route;
    logic [1:0]  resp;
    bit          done;
  } read_t;

  write_t writes [$];
  read_t  reads [$];
  int     ok_writes [8][$];
  int     ok_reads [8][$];
  int     write_pointer [8];
  int     read_pointer [8];
  int     aw_seen = 0;
  int     wlast_seen = 0;
  int     b_seen = 0;
  int     beat_owner = 0;
  int     beat_count = 0;
  int     discard_count [8];
  int     skip_count [8];
  int     refused_count [8];
  bit     link_was_down [8];
  int     tag_read [64];

  // traffic to drive
  typedef struct {
    int          id;
    logic [39:0] address;
    int          len;
    int          size;
    int          burst;
    int          start;
  } address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    bit           last;
    int           start;
  } beat_t;

  address_t aw_queue [$];
  address_t ar_queue [$];
  beat_t    w_queue [$];
  int       bready_percent = 100;
  int       err_ready_percent = 100;
  int       req_ready_percent [8];
  bit       req_hold [8];
  int       next_id = 0;

  // drivers, changing inputs away from the rising edge
  always @(negedge clk) begin
    s_axi_awvalid <= 1'b0;
    if (aw_queue.size() > 0 && cycle >= aw_queue[0].start && rst_n) begin
      s_axi_awvalid <= 1'b1;
      s_axi_awid <= 8'(aw_queue[0].id);
      s_axi_awaddr <= aw_queue[0].address;
      s_axi_awlen <= 8'(aw_queue[0].len);
      s_axi_awsize <= 3'(aw_queue[0].size);
      s_axi_awburst <= 2'(aw_queue[0].burst);
    end
    s_axi_wvalid <= 1'b0;
    if (w_queue.size() > 0 && cycle >= w_queue[0].start && rst_n) begin
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= w_queue[0].data;
      s_axi_wstrb <= w_queue[0].strobe;
      s_axi_wlast <= w_queue[0].last;
    end
    s_axi_arvalid <= 1'b0;
    if (ar_queue.size() > 0 && cycle >= ar_queue[0].start && rst_n) begin
      s_axi_arvalid <= 1'b1;
      s_axi_arid <= 8'(ar_queue[0].id);
      s_axi_araddr <= ar_queue[0].address;
      s_axi_arlen <= 8'(ar_queue[0].len);
      s_axi_arsize <= 3'(ar_queue[0].size);
      s_axi_arburst <= 2'(ar_queue[0].burst);
    end
    s_axi_bready <= ($urandom_range(99) < bready_percent);
    err_ready <= ($urandom_range(99) < err_ready_percent);
    for (int port = 0; port < 8; port++) begin
      req_ready[port] <= !req_hold[port] && ($urandom_range(99) < req_ready_percent[port]);
    end
  end

  // reorder buffer allocator model: tags in order, retired in order once complete
  int alloc_pointer = 0;
  int retire_pointer = 0;
  bit tag_done [64];


  always @(negedge clk) begin
    while (retire_pointer < alloc_pointer && tag_done[retire_pointer % 64]) begin
      tag_done[retire_pointer % 64] = 1'b0;
      retire_pointer++;
    end
    alloc_ready <= rst_n && (alloc_pointer - retire_pointer < 64);
    alloc_tag <= 6'(alloc_pointer);
  end

  // The lookup of a request whose handshake is in cycle h compares in cycle h + 1, so it is resolved at the
  // next edge, before that cycle's table write is applied.
  int pending_aw [$];
  int pending_ar [$];

  // handshake monitors
  always @(posedge clk) begin
    while (pending_aw.size() > 0) begin
      int index;
      index = pending_aw.pop_front();
      writes[index].route = route(writes[index].address, writes[index].len, writes[index].size, writes[index].burst);
      writes[index].resp = writes[index].route.resp;
      if (writes[index].resp == OKAY && !link_up[writes[index].route.dest]) begin
        writes[index].resp = SLVERR;
        refused_count[writes[index].route.dest]++;
      end
      if (writes[index].resp == OKAY) begin
        ok_writes[writes[index].route.dest].push_back(index);
      end
    end
    while (pending_ar.size() > 0) begin
      int index;
      index = pending_ar.pop_front();
      reads[index].route = route(reads[index].address, reads[index].len, reads[index].size, reads[index].burst);
      reads[index].resp = reads[index].route.resp;
      if (reads[index].resp == OKAY && !link_up[reads[index].route.dest]) begin
        reads[index].resp = SLVERR;
      end
      if (reads[index].resp == OKAY) begin
        ok_reads[reads[index].route.dest].push_back(index);
      end
    end
    if (win_write) begin
      case (win_field)
        2'd0: model_base[win_index] = win_wdata[27:0];
        2'd1: model_limit[win_index] = win_wdata[27:0];
        2'd2: model_xlate[win_index] = win_wdata[27:0];
        default: begin
          model_dest[win_index] = win_wdata[6:4];
          model_enable[win_index] = win_wdata[0];
        end
      endcase
    end
    if (rst_n && s_axi_awvalid && s_axi_awready) begin
      write_t entry;
      entry.id = aw_queue[0].id;
      entry.address = aw_queue[0].address;
      entry.len = aw_queue[0].len;
      entry.size = aw_queue[0].size;
      entry.burst = aw_queue[0].burst;
      entry.aw_cycle = cycle;
      entry.wlast_cycle = -1;
      entry.beats = 0;
      entry.delivered = 1'b0;
      entry.skipped = 1'b0;
      void'(aw_queue.pop_front());
      if (writes.size() > aw_seen) begin
        entry.wlast_cycle = writes[aw_seen].wlast_cycle;
        entry.beats = writes[aw_seen].beats;
        entry.data = writes[aw_seen].data;
        entry.strobe = writes[aw_seen].strobe;
        writes[aw_seen] = entry;
      end else begin
        writes.push_back(entry);
      end
      pending_aw.push_back(aw_seen);
      aw_seen++;
    end
    if (rst_n && s_axi_wvalid && s_axi_wready) begin
      while (writes.size() <= beat_owner) begin
        write_t entry;
        entry.aw_cycle = -1;
        entry.wlast_cycle = -1;
        entry.beats = 0;
        writes.push_back(entry);
      end
      if (writes[beat_owner].beats < 4) begin
        writes[beat_owner].data[writes[beat_owner].beats] = s_axi_wdata;
        writes[beat_owner].strobe[writes[beat_owner].beats] = s_axi_wstrb;
      end
      writes[beat_owner].beats++;
      beat_count++;
      if (s_axi_wlast) begin
        writes[beat_owner].wlast_cycle = cycle;
        beat_owner++;
        wlast_seen++;
      end
      void'(w_queue.pop_front());
    end
    if (rst_n && s_axi_arvalid && s_axi_arready) begin
      read_t entry;
      if (!alloc_valid || alloc_id != 8'(ar_queue[0].id) || alloc_len != 8'(ar_queue[0].len)) begin
        fail("allocation does not follow the AR handshake");
      end
      entry.tag = alloc_pointer % 64;
      entry.address = ar_queue[0].address;
      entry.len = ar_queue[0].len;
      entry.size = ar_queue[0].size;
      entry.burst = ar_queue[0].burst;
      entry.ar_cycle = cycle;
      entry.done = 1'b0;
      tag_read[entry.tag] = reads.size();
      void'(ar_queue.pop_front());
      pending_ar.push_back(reads.size());
      reads.push_back(entry);
      alloc_pointer++;
    end else if (alloc_valid) begin
      fail("allocation without an AR handshake");
    end
  end

  // B in AW order
  always @(posedge clk) begin
    if (rst_n && s_axi_bvalid && s_axi_bready) begin
      if (b_seen >= aw_seen) begin
        fail("B before its AW");
      end else begin
        if (s_axi_bid != 8'(writes[b_seen].id)) begin
          fail($sformatf("B %0d has ID %0h, expected %0h", b_seen, s_axi_bid, writes[b_seen].id));
        end
        if (s_axi_bresp != writes[b_seen].resp) begin
          fail($sformatf("B %0d has resp %0d, expected %0d", b_seen, s_axi_bresp, writes[b_seen].resp));
        end
        if (writes[b_seen].wlast_cycle < 0 || writes[b_seen].wlast_cycle >= cycle) begin
          fail($sformatf("B %0d before its last W", b_seen));
        end
      end
      b_seen++;
    end
  end

  // error completions
  always @(posedge clk) begin
    if (rst_n && err_valid && err_ready) begin
      int index;
      index = tag_read[err_tag];
      if (reads[index].done) begin
        fail($sformatf("tag %0d completed twice", err_tag));
      end
      if (reads[index].resp == OKAY) begin
        if (!link_was_down[reads[index].route.dest] || err_resp != SLVERR) begin
          fail($sformatf("read tag %0d completed with error %0d", err_tag, err_resp));
        end
      end else if (err_resp != reads[index].resp) begin
        fail($sformatf("read tag %0d error %0d, expected %0d", err_tag, err_resp, reads[index].resp));
      end
      reads[index].done = 1'b1;
      tag_done[err_tag] = 1'b1;
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (rst_n && discard[port]) begin
        discard_count[port]++;
      end
    end
  end

  // port models: rows of each destination in order
  bit port_in_record [8];
  int port_write [8];
  int port_beat [8];

  function automatic logic [127:0] control_row(int index);
    logic [63:0] strobes;
    strobes = '0;
    for (int beat = 0; beat <= writes[index].len; beat++) begin
      strobes[16*beat +: 16] = writes[index].strobe[beat];
    end
    return {strobes, 4'h1, 2'(writes[index].len), 18'd0, writes[index].route.remote};
  endfunction

  task automatic check_read_row(int port, logic [127:0] row);
    int index;
    int tag;
    tag = int'(row[47:42]);
    index = tag_read[tag];
    while (read_pointer[port] < ok_reads[port].size() && ok_reads[port][read_pointer[port]] != index
           && link_was_down[port]) begin
      read_pointer[port]++;
    end
    if (read_pointer[port] >= ok_reads[port].size() || ok_reads[port][read_pointer[port]] != index) begin
      fail($sformatf("port %0d: read row of tag %0d out of order (read %0d, pointer %0d of %0d)", port, tag, index, read_pointer[port], ok_reads[port].size()));
      return;
    end
    read_pointer[port]++;
    if (reads[index].done) begin
      fail($sformatf("tag %0d completed twice", tag));
    end
    if (row[39:0] != reads[index].route.remote || int'(row[41:40]) != reads[index].len || row[127:48] != '0) begin
      fail($sformatf("port %0d: read row %h, expected address %h len %0d", port, row, reads[index].route.remote,
                     reads[index].len));
    end

    // ordering rule with N = 1
    foreach (ok_writes[port][position]) begin
      int write_index;
      write_index = ok_writes[port][position];
      if (writes[write_index].aw_cycle >= 0 && writes[write_index].wlast_cycle >= 0
          && writes[write_index].aw_cycle < reads[index].ar_cycle
          && writes[write_index].wlast_cycle < reads[index].ar_cycle
          && !writes[write_index].delivered && !writes[write_index].skipped) begin
        fail($sformatf("port %0d: read tag %0d passed write %0d", port, tag, write_index));
      end
    end
    reads[index].done = 1'b1;
    tag_done[tag] = 1'b1;
  endtask

  always @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (rst_n && req_valid[port] && req_ready[port]) begin
        logic [127:0] row;
        row = req_data[port];
        case (req_kind[port])
          2'b00: begin
            if (port_in_record[port]) begin
              fail($sformatf("port %0d: control row inside a record", port));
            end
            while (write_pointer[port] < ok_writes[port].size()
                   && control_row(ok_writes[port][write_pointer[port]]) != row && link_was_down[port]) begin
              writes[ok_writes[port][write_pointer[port]]].skipped = 1'b1;
              skip_count[port]++;
              write_pointer[port]++;
            end
            if (write_pointer[port] >= ok_writes[port].size()) begin
              fail($sformatf("port %0d: unexpected record %h", port, row));
            end else begin
              port_write[port] = ok_writes[port][write_pointer[port]];
              if (control_row(port_write[port]) != row) begin
                fail($sformatf("port %0d: control row %h, expected %h", port, row, control_row(port_write[port])));
              end
              write_pointer[port]++;
            end
            if (req_last[port]) begin
              fail($sformatf("port %0d: control row marked last", port));
            end
            port_in_record[port] = 1'b1;
            port_beat[port] = 0;
          end
          2'b01: begin
            int index;
            index = port_write[port];
            if (!port_in_record[port]) begin
              fail($sformatf("port %0d: data row outside a record", port));
            end else begin
              for (int byte_index = 0; byte_index < 16; byte_index++) begin
                if (writes[index].strobe[port_beat[port]][byte_index]
                    && row[8*byte_index +: 8] != writes[index].data[port_beat[port]][8*byte_index +: 8]) begin
                  fail($sformatf("port %0d: write %0d beat %0d byte %0d wrong", port, index, port_beat[port],
                                 byte_index));
                end
              end
              if (req_last[port] != (port_beat[port] == writes[index].len)) begin
                fail($sformatf("port %0d: last flag wrong on beat %0d", port, port_beat[port]));
              end
              if (req_last[port]) begin
                port_in_record[port] = 1'b0;
                writes[index].delivered = 1'b1;
              end
              port_beat[port]++;
            end
          end
          2'b10: begin
            if (port_in_record[port]) begin
              fail($sformatf("port %0d: read row inside a record", port));
            end
            if (!req_last[port]) begin
              fail($sformatf("port %0d: read row without last", port));
            end
            check_read_row(port, row);
          end
          default: fail($sformatf("port %0d: row of kind 3", port));
        endcase
      end
    end
  end

  // stimulus helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_window(int index, int field, logic [31:0] value);
    @(negedge clk);
    win_write <= 1'b1;
    win_index <= 4'(index);
    win_field <= 2'(field);
    win_wdata <= value;
    @(negedge clk);
    win_write <= 1'b0;
  endtask

  // Records not delivered by the time the link comes back were discarded, since callers wait for idle first.
  task automatic set_link(int port, bit up);
    @(negedge clk);
    link_up[port] = up;
    if (!up) begin
      link_was_down[port] = 1'b1;
    end else begin
      while (write_pointer[port] < ok_writes[port].size()) begin
        writes[ok_writes[port][write_pointer[port]]].skipped = 1'b1;
        skip_count[port]++;
        write_pointer[port]++;
      end
    end
  endtask

  function automatic bit records_pending();
    for (int port = 0; port < 8; port++) begin
      if (link_up[port] && (write_pointer[port] < ok_writes[port].size() || port_in_record[port])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Windows 0 to 7 map 16 granules each to destinations 0 to 7. Window 8 overlaps window 3 with another
  // destination and loses to it.
  task automatic program_windows();
    for (int w = 0; w < 8; w++) begin
      write_window(w, 0, 32'h100 + 32'h10 * w);
      write_window(w, 1, 32'h10F + 32'h10 * w);
      write_window(w, 2, 32'h8000 + 32'h100 * w + 32'h3);
      write_window(w, 3, {25'd0, 3'(w), 3'd0, 1'b1});
    end
    write_window(8, 0, 32'h130);
    write_window(8, 1, 32'h13F);
    write_window(8, 2, 32'h0);
    write_window(8, 3, {25'd0, 3'd0, 3'd0, 1'b1});
  endtask

  function automatic logic [39:0] address_of(int dest, int granule, int line, int beat);
    logic [27:0] page;
    page = 28'h100 + 28'(16 * dest + granule);
    return {page, 6'(line), 2'(beat), 4'($urandom_range(15))};
  endfunction

  task automatic queue_write(logic [39:0] address, int len, int start, int w_start = -1, int size = 4, int burst = 1);
    address_t request;
    request.id = next_id;
    request.address = address;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.start = start;
    aw_queue.push_back(request);
    for (int beat = 0; beat <= len; beat++) begin
      beat_t entry;
      entry.data = {$urandom(), $urandom(), $urandom(), $urandom()};
      entry.strobe = 16'($urandom());
      entry.last = (beat == len);
      entry.start = (w_start < 0) ? start : w_start;
      w_queue.push_back(entry);
    end
    next_id = (next_id + 1) % 256;
  endtask

  task automatic queue_read(logic [39:0] address, int len, int start, int size = 4, int burst = 1);
    address_t request;
    request.id = next_id;
    request.address = address;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.start = start;
    ar_queue.push_back(request);
    next_id = (next_id + 1) % 256;
  endtask

  task automatic random_request(int start, bit allow_errors);
    int dest;
    int len;
    int beat;
    logic [39:0] address;
    dest = $urandom_range(7);
    len = $urandom_range(3);
    beat = $urandom_range(3 - len);
    address = address_of(dest, $urandom_range(3), $urandom_range(3), beat);
    if (allow_errors && $urandom_range(19) == 0) begin
      case ($urandom_range(3))
        0: address[39:12] = 28'h0FF0;
        1: len = 4 + $urandom_range(20);
        2: beat = 4;
        default: ;
      endcase
    end
    if ($urandom_range(1) == 0) begin
      queue_write(address, len, start, -1, (beat == 4) ? 3 : 4);
    end else begin
      queue_read(address, len, start, (beat == 4) ? 3 : 4);
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((aw_queue.size() > 0 || w_queue.size() > 0 || ar_queue.size() > 0 || b_seen < aw_seen
            || retire_pointer < alloc_pointer || records_pending()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (waited >= limit) begin
      fail($sformatf("not idle after %0d cycles: %0d AW left, %0d W left, %0d AR left, B %0d of %0d, reads %0d of %0d",
                     limit, aw_queue.size(), w_queue.size(), ar_queue.size(), b_seen, aw_seen, retire_pointer,
                     alloc_pointer));
    end
  endtask

  // tests
  task automatic test_random(int count);
    int start;
    start = cycle;
    for (int request = 0; request < count; request++) begin
      random_request(start + request / 2, 1'b1);
    end
    wait_idle(40000);
  endtask

  // A write to destination 0 with its W beats ahead of the AW, then a read of the same line whose AR handshake is
  // one cycle before, in, or one cycle after the cycle in which the write is accepted, with a slow port.
  task automatic test_ordering();
    logic [39:0] address;
    int          start;
    int          accepted;
    int          offset;

    for (int trial = 0; trial < 24; trial++) begin
      req_ready_percent[0] = (trial % 2) ? 100 : 20;
      address = address_of(0, trial % 4, trial, 0);
      start = cycle + 10;
      accepted = start + ((trial % 4 > 2) ? trial % 4 : 2);
      offset = (trial / 4) % 3 - 1;
      queue_write(address, trial % 4, start + 2, start);
      queue_read(address, 0, accepted + offset);
      queue_read(address, 0, accepted + 6);
      wait_cycles(accepted + 2 - cycle);
      if (reads[reads.size() - 1].ar_cycle != accepted + offset
          || writes[writes.size() - 1].aw_cycle != start + 2
          || writes[writes.size() - 1].wlast_cycle != start + trial % 4) begin
        fail($sformatf("ordering trial %0d ran at the wrong cycles: AR %0d of %0d, AW %0d of %0d, WLAST %0d of %0d", trial, reads[reads.size() - 1].ar_cycle, accepted + offset, writes[writes.size() - 1].aw_cycle, start + 2, writes[writes.size() - 1].wlast_cycle, start + trial % 4));
      end
      wait_idle(2000);
    end
    req_ready_percent[0] = 100;

    // eight W beats ahead of their AW fill the W buffer, and the ninth waits
    start = cycle + 10;
    queue_write(address_of(1, 0, 0, 0), 3, start + 40, start);
    queue_write(address_of(1, 0, 1, 0), 3, start + 40, start);
    queue_write(address_of(1, 0, 2, 0), 0, start + 40, start);
    wait_cycles(35);
    if (w_queue.size() != 1) begin
      fail($sformatf("W buffer left %0d beats, expected 1", w_queue.size()));
    end
    wait_idle(2000);

    // A write stuck behind a full bank 0 holds the writes behind it, and a read of destination 1 waits for the
    // write to destination 1 that was accepted before it.
    req_hold[0] = 1'b1;
    start = cycle + 5;
    for (int write = 0; write < 30; write++) begin
      queue_write(address_of(0, write % 16, write % 4, 0), 3, start);
    end
    queue_write(address_of(1, 5, 0, 0), 1, start);
    queue_read(address_of(2, 5, 0, 0), 1, start + 200);
    queue_read(address_of(1, 5, 0, 0), 1, start + 200);
    wait_cycles(400);
    if (b_seen >= aw_seen) begin
      fail("writes behind the full bank completed while its port was held");
    end
    req_hold[0] = 1'b0;
    wait_idle(4000);
  endtask

  // long and unsupported bursts, unmapped addresses and refused writes
  task automatic test_errors();
    int start;
    start = cycle + 5;
    queue_write(address_of(2, 0, 0, 0), 255, start, -1, 4, 1);
    queue_read(address_of(2, 0, 0, 0), 255, start, 4, 1);
    queue_write({28'h0FFF, 12'h040}, 3, start + 1);
    queue_read({28'h0FFF, 12'h040}, 200, start + 1, 4, 1);
    queue_write(address_of(3, 0, 0, 2), 2, start + 2);
    queue_read(address_of(3, 0, 0, 3), 1, start + 2);
    queue_write(address_of(4, 0, 0, 0), 1, start + 3, -1, 3, 1);
    queue_read(address_of(4, 0, 0, 0), 1, start + 3, 4, 2);
    queue_write(address_of(5, 0, 0, 0), 7, start + 4, -1, 4, 0);
    queue_read(address_of(5, 0, 0, 0), 0, start + 4);
    wait_idle(3000);

    // window 8 covers the same granules as window 3 and loses to it
    queue_write(address_of(3, 1, 0, 0), 0, cycle + 2);
    queue_read(address_of(3, 1, 0, 0), 0, cycle + 2);
    wait_idle(2000);

    // destination 6 with its link down refuses requests, and counts the writes
    set_link(6, 1'b0);
    wait_cycles(5);
    start = cycle + 5;
    for (int request = 0; request < 6; request++) begin
      queue_write(address_of(6, request, 0, 0), request % 4, start);
      queue_read(address_of(6, request, 0, 0), request % 4, start);
    end
    wait_idle(3000);
    set_link(6, 1'b1);
    wait_cycles(5);
    test_random(200);
  endtask

  // records and reads queued behind a held port when its link goes down
  task automatic test_link_down();
    int start;
    for (int trial = 0; trial < 3; trial++) begin
      int discards_before;
      discards_before = discard_count[3];
      req_hold[3] = 1'b1;
      start = cycle + 5;
      for (int request = 0; request < 12; request++) begin
        queue_write(address_of(3, request, 0, 0), request % 4, start + request);
        queue_read(address_of(3, request, 1, 0), request % 4, start + request);
        queue_write(address_of(4, request, 0, 0), request % 4, start + request);
      end
      wait_cycles(100 + trial * 7);
      set_link(3, 1'b0);
      wait_cycles(trial * 3);
      req_hold[3] = 1'b0;
      wait_idle(3000);
      if (discard_count[3] == discards_before) begin
        fail("no record was discarded");
      end
      set_link(3, 1'b1);
      wait_cycles(10);
      for (int request = 0; request < 10; request++) begin
        random_request(cycle + 2, 1'b0);
      end
      wait_idle(3000);
    end
  endtask

  // throughput of 4-beat writes and reads to the destinations in turn
  task automatic test_throughput();
    int start;
    int first_beat;
    int first_cycle;
    int rows;
    start = cycle + 5;
    for (int request = 0; request < 400; request++) begin
      queue_write(address_of(request % 8, request % 16, request % 4, 0), 3, start);
      queue_read(address_of((request + 3) % 8, request % 16, request % 4, 0), 3, start);
    end
    wait_cycles(200);
    first_beat = beat_count;
    first_cycle = cycle;
    wait_cycles(1000);
    $display("FIGURE unit_write_beats_per_kcycle %0d", (beat_count - first_beat) * 1000 / (cycle - first_cycle));
    if ((beat_count - first_beat) < 990) begin
      fail($sformatf("%0d W beats in 1000 cycles", beat_count - first_beat));
    end
    wait_idle(10000);

    // single-beat writes to the destinations in turn
    start = cycle + 5;
    for (int request = 0; request < 600; request++) begin
      queue_write(address_of(request % 8, request % 16, request % 4, 0), 0, start);
    end
    wait_cycles(100);
    first_beat = beat_count;
    first_cycle = cycle;
    wait_cycles(400);
    $display("FIGURE unit_single_beats_per_kcycle %0d", (beat_count - first_beat) * 1000 / (cycle - first_cycle));
    if ((beat_count - first_beat) < 390) begin
      fail($sformatf("%0d single-beat writes in 400 cycles", beat_count - first_beat));
    end
    wait_idle(10000);
  endtask

  // window registers rewritten while lookups run
  task automatic test_windows();
    int start;
    start = cycle + 5;
    for (int request = 0; request < 600; request++) begin
      random_request(start + request / 2, 1'b0);
    end
    for (int change = 0; change < 60; change++) begin
      int w;
      w = $urandom_range(7);
      @(negedge clk);
      win_write <= 1'b1;
      win_index <= 4'(w);
      if ($urandom_range(1) == 0) begin
        win_field <= 2'd2;
        win_wdata <= 32'h8000 + 32'($urandom_range(4095));
      end else begin
        win_field <= 2'd3;
        win_wdata <= {25'd0, 3'($urandom_range(7)), 3'd0, 1'($urandom_range(7) != 0)};
      end
      if ($urandom_range(3) == 0) begin
        win_field <= 2'd0;
        win_wdata <= 32'h100 + 32'h10 * w + 32'($urandom_range(1));
      end
      @(negedge clk);
      win_write <= 1'b0;
      wait_cycles($urandom_range(4));
    end
    wait_idle(20000);

    // register read of every field
    for (int w = 0; w < 16; w++) begin
      for (int field = 0; field < 4; field++) begin
        logic [31:0] expected;
        @(negedge clk);
        win_read_index <= 4'(w);
        win_read_field <= 2'(field);
        @(posedge clk);
        #0.1;
        case (field)
          0: expected = {4'd0, model_base[w]};
          1: expected = {4'd0, model_limit[w]};
          2: expected = {4'd0, model_xlate[w]};
          default: expected = {25'd0, model_dest[w], 3'd0, model_enable[w]};
        endcase
        if (win_read_data != expected) begin
          fail($sformatf("window %0d field %0d reads %h, expected %h", w, field, win_read_data, expected));
        end
      end
    end
  endtask

  task automatic final_checks();
    for (int port = 0; port < 8; port++) begin
      while (write_pointer[port] < ok_writes[port].size() && link_was_down[port]) begin
        writes[ok_writes[port][write_pointer[port]]].skipped = 1'b1;
        skip_count[port]++;
        write_pointer[port]++;
      end
      if (write_pointer[port] != ok_writes[port].size()) begin
        fail($sformatf("port %0d: %0d records never arrived", port, ok_writes[port].size() - write_pointer[port]));
      end
      if (discard_count[port] != skip_count[port] + refused_count[port]) begin
        fail($sformatf("port %0d: %0d discard pulses for %0d discarded and %0d refused writes", port,
                       discard_count[port], skip_count[port], refused_count[port]));
      end
    end
    foreach (reads[index]) begin
      if (!reads[index].done) begin
        fail($sformatf("read %0d (tag %0d) never completed", index, reads[index].tag));
      end
    end
    if (b_seen != aw_seen) begin
      fail($sformatf("%0d B for %0d writes", b_seen, aw_seen));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int port = 0; port < 8; port++) begin
      req_ready_percent[port] = 100;
      req_hold[port] = 1'b0;
      write_pointer[port] = 0;
      read_pointer[port] = 0;
      discard_count[port] = 0;
      skip_count[port] = 0;
      refused_count[port] = 0;
      link_was_down[port] = 1'b0;
    end
    wait_cycles(5);
    rst_n = 1'b1;
    link_up = 8'hFF;
    wait_cycles(5);
    program_windows();
    wait_cycles(5);

    case (test_name)
      "random": begin
        bready_percent = 70;
        err_ready_percent = 60;
        for (int port = 0; port < 8; port++) begin
          req_ready_percent[port] = 30 + 10 * port;
        end
        test_random(3000);
      end
      "ordering": test_ordering();
      "errors": test_errors();
      "link_down": test_link_down();
      "throughput": test_throughput();
      "windows": test_windows();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    $display("%0d writes, %0d reads, %0d cycles", aw_seen, alloc_pointer, cycle);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
