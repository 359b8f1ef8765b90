`timescale 1ns/1ps
// Unit bench of the reorder buffer: eight port models, AR and error drivers, and an R scoreboard
module rmg_rob_tb;

  localparam int MAX_CYCLES = 200000;

  typedef struct packed {
    logic [5:0]   tag;
    logic [1:0]   beat;
    logic         error;
    logic [127:0] data;
    logic [31:0]  release_cycle;
  } port_beat_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [7:0]  len;
    logic [3:0]  port;
    logic        whole_error;
    logic [1:0]  whole_resp;
    logic        beat_error;
    logic [31:0] latency;
  } read_t;

  typedef struct packed {
    logic [5:0]  tag;
    logic [1:0]  resp;
    logic [31:0] release_cycle;
  } error_t;

  // DUT signals
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 alloc_ready;
  logic [5:0]           alloc_tag;
  logic                 alloc_valid;
  logic                 alloc_present = 1'b0;
  logic [7:0]           alloc_id = 8'd0;
  logic [7:0]           alloc_len = 8'd0;
  logic                 err_valid;
  logic                 err_ready;
  logic [5:0]           err_tag;
  logic [1:0]           err_resp;
  logic                 err_present = 1'b0;
  logic [5:0]           err_present_tag = 6'd0;
  logic [1:0]           err_present_resp = 2'd0;
  logic                 alloc_immediate = 1'b0;
  logic                 immediate_now;
  logic [1:0]           alloc_immediate_resp = 2'd0;
  logic [7:0]           rsp_valid = 8'd0;
  logic [7:0]           rsp_ready;
  logic [7:0][5:0]      rsp_tag = '0;
  logic [7:0][1:0]      rsp_beat = '0;
  logic [7:0]           rsp_error = 8'd0;
  logic [7:0][127:0]    rsp_data = '0;
  logic [7:0]           s_axi_rid;
  logic [127:0]         s_axi_rdata;
  logic [1:0]           s_axi_rresp;
  logic                 s_axi_rlast;
  logic                 s_axi_rvalid;
  logic                 s_axi_rready = 1'b0;

  rmg_rob dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .alloc_ready  (alloc_ready),
    .alloc_tag    (alloc_tag),
    .alloc_valid  (alloc_valid),
    .alloc_id     (alloc_id),
    .alloc_len    (alloc_len),
    .err_valid    (err_valid),
    .err_ready    (err_ready),
    .err_tag      (err_tag),
    .err_resp     (err_resp),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_tag      (rsp_tag),
    .rsp_beat     (rsp_beat),
    .rsp_error    (rsp_error),
    .rsp_data     (rsp_data),
    .s_axi_rid    (s_axi_rid),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rlast  (s_axi_rlast),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready)
  );

  always #0.5 clk = ~clk;

  // bench state
  int unsigned  cycle = 0;
  int unsigned  errors = 0;
  read_t        request_queue[$];
  port_beat_t   port_queue[8][$];
  error_t       error_queue[$];
  int unsigned  order_queue[$];
  read_t        expected_read[64];
  logic [127:0] expected_data[64][4];
  int unsigned  port_cycle[64][4];
  int unsigned  r_cycle[64][4];
  logic [5:0]   next_tag = 6'd0;
  int unsigned  reads_issued = 0;
  int unsigned  reads_done = 0;
  int unsigned  beats_done = 0;
  int unsigned  r_beat = 0;
  int unsigned  ar_rate = 100;
  int unsigned  port_rate = 100;
  int unsigned  rready_rate = 100;
  logic         rready_hold = 1'b0;
  logic         r_stalled = 1'b0;
  logic [138:0] r_stalled_beat;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("ERROR watchdog at cycle %0d, %0d of %0d reads done", cycle, reads_done, reads_issued);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AR driver and allocation record
  // alloc_valid is the AR handshake itself, so it follows alloc_ready. A read with an error latency of zero takes
  // the error channel in the cycle of its own AR handshake.
  assign alloc_valid = alloc_present & alloc_ready;
  assign immediate_now = alloc_immediate & alloc_valid;
  assign err_valid = immediate_now | err_present;
  assign err_tag = immediate_now ? alloc_tag : err_present_tag;
  assign err_resp = immediate_now ? alloc_immediate_resp : err_present_resp;

  always @(posedge clk) begin
    if (rst_n && alloc_valid) begin
      read_t read;
      read = request_queue.pop_front();
      if (alloc_tag != next_tag) begin
        fail($sformatf("alloc_tag %0d, expected %0d", alloc_tag, next_tag));
      end
      expected_read[alloc_tag] = read;
      order_queue.push_back(int'(alloc_tag));
      if (read.whole_error && read.latency == 0) begin
        if (!err_ready) begin
          fail("err_ready low for an error in the cycle of its AR");
        end
      end else if (read.whole_error) begin
        error_queue.push_back('{tag: alloc_tag, resp: read.whole_resp, release_cycle: cycle + read.latency});
      end else begin
        for (int beat = 0; beat <= int'(read.len); beat++) begin
          port_beat_t item;
          logic [127:0] data;
          data = read.beat_error ? 128'd0 : {$urandom, $urandom, $urandom, $urandom};
          expected_data[alloc_tag][beat] = data;
          item.tag = alloc_tag;
          item.beat = 2'(beat);
          item.error = read.beat_error;
          item.data = data;
          item.release_cycle = cycle + read.latency;
          port_queue[read.port].push_back(item);
        end
      end
      next_tag <= next_tag + 6'd1;
    end
    if (rst_n && !(alloc_present && !alloc_ready)) begin
      if (request_queue.size() > 0 && $urandom_range(99) < ar_rate) begin
        alloc_present <= 1'b1;
        alloc_id <= request_queue[0].id;
        alloc_len <= request_queue[0].len;
        alloc_immediate <= request_queue[0].whole_error && request_queue[0].latency == 0;
        alloc_immediate_resp <= request_queue[0].whole_resp;
      end else begin
        alloc_present <= 1'b0;
        alloc_immediate <= 1'b0;
      end
    end
  end

  // error completions
  always @(posedge clk) begin
    if (rst_n && err_present && err_ready && !immediate_now) begin
      void'(error_queue.pop_front());
    end
    if (rst_n && !(err_present && !(err_ready && !immediate_now))) begin
      if (error_queue.size() > 0 && error_queue[0].release_cycle <= cycle) begin
        err_present <= 1'b1;
        err_present_tag <= error_queue[0].tag;
        err_present_resp <= error_queue[0].resp;
      end else begin
        err_present <= 1'b0;
      end
    end
  end

  // port models, each in its own issue order
  for (genvar port = 0; port < 8; port++) begin : g_port
    always @(posedge clk) begin
      if (rst_n && rsp_valid[port] && rsp_ready[port]) begin
        port_cycle[rsp_tag[port]][rsp_beat[port]] = cycle;
        void'(port_queue[port].pop_front());
      end
      if (rst_n && !(rsp_valid[port] && !rsp_ready[port])) begin
        if (port_queue[port].size() > 0 && port_queue[port][0].release_cycle <= cycle
            && $urandom_range(99) < port_rate) begin
          rsp_valid[port] <= 1'b1;
          rsp_tag[port] <= port_queue[port][0].tag;
          rsp_beat[port] <= port_queue[port][0].beat;
          rsp_error[port] <= port_queue[port][0].error;
          rsp_data[port] <= port_queue[port][0].data;
        end else begin
          rsp_valid[port] <= 1'b0;
        end
      end
    end
  end

  // R scoreboard
  always @(posedge clk) begin
    if (rst_n) begin
      if (r_stalled && !(s_axi_rvalid && {s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rdata} == r_stalled_beat)) begin
        fail("R beat changed or dropped while RREADY was low");
      end
      r_stalled <= s_axi_rvalid && !s_axi_rready;
      r_stalled_beat <= {s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rdata};
      if (s_axi_rvalid && s_axi_rready) begin
        if (order_queue.size() == 0) begin
          fail("R beat with no read outstanding");
        end else begin
          int unsigned tag;
          read_t read;
          logic [127:0] data;
          logic [1:0] resp;
          tag = order_queue[0];
          read = expected_read[tag];
          data = read.whole_error ? 128'd0 : expected_data[tag][r_beat[1:0]];
          resp = read.whole_error ? read.whole_resp : (read.beat_error ? 2'b10 : 2'b00);
          if (s_axi_rid != read.id || s_axi_rdata != data || s_axi_rresp != resp
              || s_axi_rlast != (r_beat == int'(read.len))) begin
            fail($sformatf("tag %0d beat %0d: id %h/%h resp %0d/%0d last %0d data %h/%h", tag, r_beat,
                           s_axi_rid, read.id, s_axi_rresp, resp, s_axi_rlast, s_axi_rdata, data));
          end
          r_cycle[tag][r_beat[1:0]] = cycle;
          beats_done++;
          if (r_beat == int'(read.len)) begin
            void'(order_queue.pop_front());
            reads_done++;
            r_beat = 0;
          end else begin
            r_beat++;
          end
        end
      end
      s_axi_rready <= !rready_hold && ($urandom_range(99) < rready_rate);
    end
  end

  // request helpers
  task automatic add_read(input int port, input int len, input int latency, input logic beat_error = 1'b0);
    read_t read;
    read.id = 8'($urandom);
    read.len = 8'(len);
    read.port = 4'(port);
    read.whole_error = 1'b0;
    read.whole_resp = 2'b00;
    read.beat_error = beat_error;
    read.latency = 32'(latency);
    request_queue.push_back(read);
    reads_issued++;
  endtask

  task automatic add_error_read(input int len, input logic [1:0] resp, input int latency);
    read_t read;
    read.id = 8'($urandom);
    read.len = 8'(len);
    read.port = 4'd0;
    read.whole_error = 1'b1;
    read.whole_resp = resp;
    read.beat_error = 1'b0;
    read.latency = 32'(latency);
    request_queue.push_back(read);
    reads_issued++;
  endtask

  task automatic wait_done(input int unsigned limit);
    int unsigned start;
    start = cycle;
    while (reads_done != reads_issued && cycle - start < limit) begin
      @(posedge clk);
    end
    if (reads_done != reads_issued) begin
      fail($sformatf("%0d of %0d reads done after %0d cycles", reads_done, reads_issued, limit));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // tests
  task automatic test_order();
    for (int index = 0; index < 3000; index++) begin
      int kind;
      kind = $urandom_range(19);
      if (kind == 0) begin
        add_error_read($urandom_range(1) ? $urandom_range(255) : $urandom_range(3), $urandom_range(1) ? 2'b10 : 2'b11,
                       $urandom_range(3) == 0 ? 0 : $urandom_range(12));
      end else begin
        add_read($urandom_range(7), $urandom_range(3), 1 + $urandom_range(60), kind == 1);
      end
    end
    ar_rate = 60;
    port_rate = 70;
    rready_rate = 80;
    wait_done(150000);
  endtask

  // R5 case: tags 0, 2, 4 and 6 return on four ports at once and all need pair 0. Tag 0 sits on the port that
  // round robin would serve last, so only the priority of the awaited tag meets the latency.
  // The oldest read of each round reaches R 6 cycles after its first beat's port handshake, as derived in the
  // reorder buffer, and its other beats follow one a cycle because its port presents them back to back.
  task automatic test_priority();
    int port_of_tag[8] = '{3, 4, 0, 5, 1, 6, 2, 7};
    for (int round = 0; round < 4; round++) begin
      for (int tag = 0; tag < 8; tag++) begin
        add_read(port_of_tag[tag], 3, 40 - tag);
      end
      wait_done(2000);
      for (int beat = 0; beat < 4; beat++) begin
        if (r_cycle[8 * round][beat] > port_cycle[8 * round][0] + 6 + beat) begin
          fail($sformatf("tag %0d beat %0d on R %0d cycles after beat 0 at its port", 8 * round, beat,
                         r_cycle[8 * round][beat] - port_cycle[8 * round][0]));
        end
      end
      wait_cycles(5);
    end
  endtask

  // The buffer drains between rounds, so reused tags are entered while the fetch cursor waits at them.
  task automatic test_drain();
    ar_rate = 100;
    for (int round = 0; round < 60; round++) begin
      int count;
      count = 1 + $urandom_range(5);
      for (int index = 0; index < count; index++) begin
        if ($urandom_range(3) == 0) begin
          add_error_read($urandom_range(4), $urandom_range(1) ? 2'b10 : 2'b11, $urandom_range(1) ? 0 : $urandom_range(3));
        end else begin
          add_read($urandom_range(7), $urandom_range(3), 1 + $urandom_range(4), $urandom_range(7) == 0);
        end
      end
      wait_done(500);
      wait_cycles($urandom_range(3));
    end
  endtask

  task automatic test_errors();
    add_read(1, 3, 10);
    add_error_read(0, 2'b10, 3);
    add_error_read(255, 2'b11, 3);
    add_read(2, 0, 10);
    add_error_read(0, 2'b11, 0);
    add_error_read(255, 2'b10, 0);
    add_error_read(255, 2'b11, 20);
    add_read(3, 2, 5, 1'b1);
    add_error_read(3, 2'b10, 1);
    wait_done(5000);
  endtask

  task automatic test_full();
    // 64 reads with their responses held back
    for (int index = 0; index < 64; index++) begin
      add_read(index % 8, 3, 400);
    end
    add_read(0, 0, 1);
    wait_cycles(200);
    if (alloc_ready) begin
      fail("alloc_ready high with all 64 tags in use");
    end
    if (reads_done != 0 || request_queue.size() != 1) begin
      fail("the 65th read was allocated while the buffer was full");
    end
    wait_done(3000);
  endtask

  task automatic test_backpressure();
    for (int index = 0; index < 600; index++) begin
      add_read($urandom_range(7), $urandom_range(3), 1 + $urandom_range(20), $urandom_range(15) == 0);
      if (index % 50 == 0) begin
        add_error_read($urandom_range(40), 2'b10, 2);
      end
    end
    rready_rate = 20;
    wait_cycles(3000);
    rready_hold = 1'b1;
    wait_cycles(300);
    rready_hold = 1'b0;
    rready_rate = 50;
    wait_done(40000);
  endtask

  // R must send one beat a cycle from stored beats once RREADY stays high.
  task automatic test_throughput();
    int unsigned first;
    for (int index = 0; index < 64; index++) begin
      add_read(index % 8, 3, 1);
    end
    rready_hold = 1'b1;
    wait_cycles(300);
    rready_hold = 1'b0;
    rready_rate = 100;
    while (beats_done == 0) begin
      @(posedge clk);
    end
    first = cycle;
    wait_done(1000);
    if (cycle - first != 255) begin
      fail($sformatf("256 stored beats took %0d cycles on R", cycle - first + 1));
    end
    $display("FIGURE stored_beats_per_kcycle %0d", 256 * 1000 / (cycle - first + 1));
  endtask

  // Reads to all eight ports in turn, ports answering at full lane rate and RREADY high.
  task automatic test_stream();
    int unsigned start_beats;
    int unsigned start_cycle;
    for (int index = 0; index < 1200; index++) begin
      add_read(index % 8, 3, 24);
    end
    while (beats_done < 800) begin
      @(posedge clk);
    end
    start_beats = beats_done;
    start_cycle = cycle;
    wait_cycles(2000);
    $display("FIGURE stream_beats_per_kcycle %0d", (beats_done - start_beats) * 1000 / (cycle - start_cycle));
    if ((beats_done - start_beats) * 1000 / (cycle - start_cycle) < 1000) begin
      fail("streaming reads left R idle");
    end
    wait_done(5000);
  endtask

  initial begin
    string test;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "order";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    case (test)
      "order":        test_order();
      "priority":     test_priority();
      "errors":       test_errors();
      "drain":        test_drain();
      "full":         test_full();
      "backpressure": test_backpressure();
      "throughput":   test_throughput();
      "stream":       test_stream();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    if (s_axi_rvalid || order_queue.size() != 0) begin
      fail("R not idle at the end");
    end
    $display("%0d reads, %0d beats, %0d cycles", reads_done, beats_done, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
