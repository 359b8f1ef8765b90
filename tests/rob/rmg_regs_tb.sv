`timescale 1ns/1ps
// Unit bench of the register port, its counters, the window table port and the semaphores
module rmg_regs_tb;

  localparam int MAX_CYCLES = 400000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [15:0]      reg_addr = 16'd0;
  logic [31:0]      reg_wdata = 32'd0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             win_write;
  logic [3:0]       win_index;
  logic [1:0]       win_field;
  logic [31:0]      win_wdata;
  logic [3:0]       win_read_index;
  logic [1:0]       win_read_field;
  logic [31:0]      win_read_data;
  logic [15:0]      cfg_timeout;
  logic [7:0]       link_up = 8'd0;
  logic [7:0]       crc_error = 8'd0;
  logic [7:0]       timeout = 8'd0;
  logic [7:0]       stale = 8'd0;
  logic [7:0]       discard = 8'd0;

  rmg_regs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .win_write      (win_write),
    .win_index      (win_index),
    .win_field      (win_field),
    .win_wdata      (win_wdata),
    .win_read_index (win_read_index),
    .win_read_field (win_read_field),
    .win_read_data  (win_read_data),
    .cfg_timeout    (cfg_timeout),
    .link_up        (link_up),
    .crc_error      (crc_error),
    .timeout        (timeout),
    .stale          (stale),
    .discard        (discard)
  );

  always #0.5 clk = ~clk;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned accesses = 0;
  logic [31:0] window_table[16][4];
  logic [15:0] expected_count[8][4];

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // window table model
  assign win_read_data = window_table[win_read_index][win_read_field];

  always @(posedge clk) begin
    if (win_write) begin
      window_table[win_index][win_field] <= win_wdata;
      if (!reg_ack) begin
        fail("win_write outside the ack cycle");
      end
    end
  end

  // TIMEOUT changes only in the cycle after the ack of a write to it
  logic [15:0] timeout_before = 16'h0040;
  logic        timeout_write_acked = 1'b0;

  always @(posedge clk) begin
    timeout_before <= cfg_timeout;
    timeout_write_acked <= reg_ack && reg_write && reg_addr[15:2] == 14'h0001;
    if (rst_n && cfg_timeout != timeout_before && !timeout_write_acked) begin
      fail("cfg_timeout changed other than in the cycle after a TIMEOUT write's ack");
    end
  end

  // outputs between accesses
  always @(posedge clk) begin
    if (!reg_ack && reg_rdata != 32'd0) begin
      fail("reg_rdata not zero outside the ack cycle");
    end
    if (!rst_n && (reg_ack || win_write)) begin
      fail("reg_ack or win_write during reset");
    end
  end

  // One access as the master makes it: inputs stable four cycles before reg_req, held to the cycle after reg_ack.
  // The master drives and samples on the falling edge.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int unsigned start;
    @(negedge clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    repeat (4) @(negedge clk);
    reg_req <= 1'b1;
    start = cycle;
    @(negedge clk);
    while (!reg_ack && cycle - start < 20) begin
      @(negedge clk);
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address %h", address));
    end else if (cycle - start < 2 || cycle - start > 6) begin
      fail($sformatf("reg_ack %0d cycles after reg_req", cycle - start));
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    @(negedge clk);
    if (reg_ack) begin
      fail("reg_ack longer than one cycle");
    end
    reg_write <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
    repeat ($urandom_range(2)) @(negedge clk);
    accesses++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    access(1'b1, address, data, read_data);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    access(1'b0, address, $urandom, read_data);
    if (read_data != expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, read_data, expected));
    end
  endtask

  // one pulse on each event input of a port and kind
  task automatic pulse_events(input int port, input int kind, input int count);
    repeat (count) begin
      @(negedge clk);
      case (kind)
        0: crc_error[port] <= 1'b1;
        1: timeout[port] <= 1'b1;
        2: stale[port] <= 1'b1;
        default: discard[port] <= 1'b1;
      endcase
      if (expected_count[port][kind] != 16'hFFFF) begin
        expected_count[port][kind]++;
      end
      @(negedge clk);
      crc_error <= 8'd0;
      timeout <= 8'd0;
      stale <= 8'd0;
      discard <= 8'd0;
    end
  endtask

  task automatic check_counters();
    for (int port = 0; port < 8; port++) begin
      for (int kind = 0; kind < 4; kind++) begin
        check_read(16'(16'h0100 + 16 * port + 4 * kind), {16'd0, expected_count[port][kind]});
      end
    end
  endtask

  initial begin
    int unsigned seed;
    logic [31:0] value;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int index = 0; index < 16; index++) begin
      for (int field = 0; field < 4; field++) begin
        window_table[index][field] = 32'd0;
      end
    end
    for (int port = 0; port < 8; port++) begin
      for (int kind = 0; kind < 4; kind++) begin
        expected_count[port][kind] = 16'd0;
      end
    end

    // a request held during reset is ignored until reset ends
    reg_addr <= 16'h0000;
    reg_write <= 1'b0;
    repeat (6) @(negedge clk);
    reg_req <= 1'b1;
    repeat (14) @(negedge clk);
    crc_error <= 8'hFF;
    @(negedge clk);
    crc_error <= 8'd0;
    reg_req <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // identification, reset values and ignored address bits
    check_read(16'h0000, 32'h524D4701);
    check_read(16'h0003, 32'h524D4701);
    check_read(16'h0004, 32'h00000040);
    if (cfg_timeout != 16'h0040) begin
      fail("cfg_timeout reset value");
    end
    check_counters();

    // timeout setting
    write_register(16'h0004, 32'hABCD1234);
    if (cfg_timeout != 16'h1234) begin
      fail($sformatf("cfg_timeout %h after write", cfg_timeout));
    end
    check_read(16'h0004, 32'h00001234);
    write_register(16'h0006, 32'h00000000);
    check_read(16'h0004, 32'h00000000);

    // link status
    link_up <= 8'hA5;
    check_read(16'h0008, 32'h000000A5);
    link_up <= 8'h3C;
    check_read(16'h0008, 32'h0000003C);

    // counters of every port and kind
    for (int port = 0; port < 8; port++) begin
      for (int kind = 0; kind < 4; kind++) begin
        pulse_events(port, kind, 1 + port + 8 * kind);
      end
    end
    check_counters();
    write_register(16'h0134, 32'h0);
    expected_count[3][1] = 16'd0;
    write_register(16'h017C, 32'hFFFFFFFF);
    expected_count[7][3] = 16'd0;
    check_counters();

    // saturation
    stale[5] <= 1'b1;
    repeat (70000) @(negedge clk);
    stale[5] <= 1'b0;
    expected_count[5][2] = 16'hFFFF;
    check_read(16'h0158, 32'h0000FFFF);

    // A clearing write lands at the end of its ack cycle: an event in the cycle before is cleared, and one in the
    // ack cycle itself is kept.
    reg_write <= 1'b1;
    reg_addr <= 16'h0158;
    repeat (4) @(negedge clk);
    reg_req <= 1'b1;
    @(negedge clk);
    stale[5] <= 1'b1;
    @(negedge clk);
    if (!reg_ack) begin
      fail("no reg_ack two cycles after reg_req");
    end
    @(negedge clk);
    stale[5] <= 1'b0;
    reg_req <= 1'b0;
    repeat (2) @(negedge clk);
    expected_count[5][2] = 16'd1;
    check_counters();

    // window table fields
    for (int index = 0; index < 16; index++) begin
      for (int field = 0; field < 4; field++) begin
        write_register(16'(16'h0200 + 16 * index + 4 * field), $urandom);
      end
    end
    for (int index = 0; index < 16; index++) begin
      for (int field = 0; field < 4; field++) begin
        check_read(16'(16'h0200 + 16 * index + 4 * field), window_table[index][field]);
      end
    end

    // semaphores: test-and-set, clear by writing zero, set by writing one
    for (int index = 0; index < 32; index++) begin
      check_read(16'(16'h0400 + 4 * index), 32'd0);
    end
    for (int index = 0; index < 32; index++) begin
      check_read(16'(16'h0400 + 4 * index), 32'd1);
    end
    write_register(16'h0414, 32'hFFFFFFFE);
    check_read(16'h0414, 32'd0);
    check_read(16'h0414, 32'd1);
    check_read(16'h0410, 32'd1);
    check_read(16'h0418, 32'd1);
    write_register(16'h0400, 32'd0);
    write_register(16'h0400, 32'd1);
    check_read(16'h0400, 32'd1);
    write_register(16'h047C, 32'd0);
    check_read(16'h047C, 32'd0);

    // unmapped addresses read zero and ignore writes
    write_register(16'h0480, 32'd0);
    write_register(16'h0180, 32'd0);
    write_register(16'h0300, 32'hFFFFFFFF);
    write_register(16'h000C, 32'hFFFFFFFF);
    write_register(16'hFFFC, 32'hFFFFFFFF);
    check_read(16'h0480, 32'd0);
    check_read(16'h0180, 32'd0);
    check_read(16'h0300, 32'd0);
    check_read(16'h000C, 32'd0);
    check_read(16'h8000, 32'd0);
    check_read(16'hFFFC, 32'd0);
    check_read(16'h0400, 32'd1);
    check_read(16'h047C, 32'd1);
    check_read(16'h0004, 32'd0);
    check_counters();

    $display("%0d accesses, %0d cycles", accesses, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
