// Top-level testbench of rmg_top, written from the interface document
module rmg_tb;
  import rmg_tb_pkg::*;

  // clocks
  logic clk_core = 0;
  logic [7:0] clk_lnk = '0;
  real core_half_ns = 0.4444;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period_ns = text.atoreal();
    end
    core_half_ns = core_period_ns / 2.0;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  always @(negedge clk_core) begin
    core_cycle++;
  end

  // cycle 0 after a core reset ends with the first rising edge of clk_core that sees rst_core_n high
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_release_cycle <= core_cycle + 1;
    end
  end

  // Each link has a phase of its own, 125 ps from the next. Every distinct edge time costs the
  // simulator a full evaluation, so the phases are placed for link k's falling edge to meet link
  // k + 4's rising edge.
  localparam int LINK_HALF_PS = 500;
  localparam int LINK_START_PS [8] = '{50, 175, 300, 425, 550, 675, 800, 925};

  for (genvar link = 0; link < 8; link++) begin : link_clock
    initial begin
      link_period_ns[link] = 2.0 * LINK_HALF_PS / 1000.0;
      #(LINK_START_PS[link] / 1000.0);
      forever #(LINK_HALF_PS / 1000.0) clk_lnk[link] = ~clk_lnk[link];
    end
  end

  // resets
  logic rst_core_n = 0;
  logic [7:0] rst_lnk_n = '0;

  // AXI4
  logic [7:0] s_axi_awid;
  logic [39:0] s_axi_awaddr;
  logic [7:0] s_axi_awlen;
  logic [2:0] s_axi_awsize;
  logic [1:0] s_axi_awburst;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0] s_axi_wstrb;
  logic s_axi_wlast;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [7:0] s_axi_bid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_arid;
  logic [39:0] s_axi_araddr;
  logic [7:0] s_axi_arlen;
  logic [2:0] s_axi_arsize;
  logic [1:0] s_axi_arburst;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [7:0] s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rlast;
  logic s_axi_rvalid;
  logic s_axi_rready;

  // register port
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // PHY
  logic [7:0] lnk_tx_valid;
  logic [7:0] lnk_tx_sop;
  logic [7:0][63:0] lnk_tx_data;
  logic [7:0][15:0] lnk_tx_crc;
  logic [7:0] lnk_tx_credit;
  logic [7:0] lnk_rx_valid;
  logic [7:0] lnk_rx_sop;
  logic [7:0][63:0] lnk_rx_data;
  logic [7:0][15:0] lnk_rx_crc;

  // scan held off
  logic scan_en = 0;
  logic test_mode = 0;
  logic [51:0] scan_in = '0;
  logic [51:0] scan_out;

  rmg_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_lnk0      (clk_lnk[0]),
    .clk_lnk1      (clk_lnk[1]),
    .clk_lnk2      (clk_lnk[2]),
    .clk_lnk3      (clk_lnk[3]),
    .clk_lnk4      (clk_lnk[4]),
    .clk_lnk5      (clk_lnk[5]),
    .clk_lnk6      (clk_lnk[6]),
    .clk_lnk7      (clk_lnk[7]),
    .rst_lnk0_n    (rst_lnk_n[0]),
    .rst_lnk1_n    (rst_lnk_n[1]),
    .rst_lnk2_n    (rst_lnk_n[2]),
    .rst_lnk3_n    (rst_lnk_n[3]),
    .rst_lnk4_n    (rst_lnk_n[4]),
    .rst_lnk5_n    (rst_lnk_n[5]),
    .rst_lnk6_n    (rst_lnk_n[6]),
    .rst_lnk7_n    (rst_lnk_n[7]),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .lnk0_tx_valid (lnk_tx_valid[0]),
    .lnk0_tx_sop   (lnk_tx_sop[0]),
    .lnk0_tx_data  (lnk_tx_data[0]),
    .lnk0_tx_crc   (lnk_tx_crc[0]),
    .lnk0_tx_credit(lnk_tx_credit[0]),
    .lnk0_rx_valid (lnk_rx_valid[0]),
    .lnk0_rx_sop   (lnk_rx_sop[0]),
    .lnk0_rx_data  (lnk_rx_data[0]),
    .lnk0_rx_crc   (lnk_rx_crc[0]),
    .lnk1_tx_valid (lnk_tx_valid[1]),
    .lnk1_tx_sop   (lnk_tx_sop[1]),
    .lnk1_tx_data  (lnk_tx_data[1]),
    .lnk1_tx_crc   (lnk_tx_crc[1]),
    .lnk1_tx_credit(lnk_tx_credit[1]),
    .lnk1_rx_valid (lnk_rx_valid[1]),
    .lnk1_rx_sop   (lnk_rx_sop[1]),
    .lnk1_rx_data  (lnk_rx_data[1]),
    .lnk1_rx_crc   (lnk_rx_crc[1]),
    .lnk2_tx_valid (lnk_tx_valid[2]),
    .lnk2_tx_sop   (lnk_tx_sop[2]),
    .lnk2_tx_data  (lnk_tx_data[2]),
    .lnk2_tx_crc   (lnk_tx_crc[2]),
    .lnk2_tx_credit(lnk_tx_credit[2]),
    .lnk2_rx_valid (lnk_rx_valid[2]),
    .lnk2_rx_sop   (lnk_rx_sop[2]),
    .lnk2_rx_data  (lnk_rx_data[2]),
    .lnk2_rx_crc   (lnk_rx_crc[2]),
    .lnk3_tx_valid (lnk_tx_valid[3]),
    .lnk3_tx_sop   (lnk_tx_sop[3]),
    .lnk3_tx_data  (lnk_tx_data[3]),
    .lnk3_tx_crc   (lnk_tx_crc[3]),
    .lnk3_tx_credit(lnk_tx_credit[3]),
    .lnk3_rx_valid (lnk_rx_valid[3]),
    .lnk3_rx_sop   (lnk_rx_sop[3]),
    .lnk3_rx_data  (lnk_rx_data[3]),
    .lnk3_rx_crc   (lnk_rx_crc[3]),
    .lnk4_tx_valid (lnk_tx_valid[4]),
    .lnk4_tx_sop   (lnk_tx_sop[4]),
    .lnk4_tx_data  (lnk_tx_data[4]),
    .lnk4_tx_crc   (lnk_tx_crc[4]),
    .lnk4_tx_credit(lnk_tx_credit[4]),
    .lnk4_rx_valid (lnk_rx_valid[4]),
    .lnk4_rx_sop   (lnk_rx_sop[4]),
    .lnk4_rx_data  (lnk_rx_data[4]),
    .lnk4_rx_crc   (lnk_rx_crc[4]),
    .lnk5_tx_valid (lnk_tx_valid[5]),
    .lnk5_tx_sop   (lnk_tx_sop[5]),
    .lnk5_tx_data  (lnk_tx_data[5]),
    .lnk5_tx_crc   (lnk_tx_crc[5]),
    .lnk5_tx_credit(lnk_tx_credit[5]),
    .lnk5_rx_valid (lnk_rx_valid[5]),
    .lnk5_rx_sop   (lnk_rx_sop[5]),
    .lnk5_rx_data  (lnk_rx_data[5]),
    .lnk5_rx_crc   (lnk_rx_crc[5]),
    .lnk6_tx_valid (lnk_tx_valid[6]),
    .lnk6_tx_sop   (lnk_tx_sop[6]),
    .lnk6_tx_data  (lnk_tx_data[6]),
    .lnk6_tx_crc   (lnk_tx_crc[6]),
    .lnk6_tx_credit(lnk_tx_credit[6]),
    .lnk6_rx_valid (lnk_rx_valid[6]),
    .lnk6_rx_sop   (lnk_rx_sop[6]),
    .lnk6_rx_data  (lnk_rx_data[6]),
    .lnk6_rx_crc   (lnk_rx_crc[6]),
    .lnk7_tx_valid (lnk_tx_valid[7]),
    .lnk7_tx_sop   (lnk_tx_sop[7]),
    .lnk7_tx_data  (lnk_tx_data[7]),
    .lnk7_tx_crc   (lnk_tx_crc[7]),
    .lnk7_tx_credit(lnk_tx_credit[7]),
    .lnk7_rx_valid (lnk_rx_valid[7]),
    .lnk7_rx_sop   (lnk_rx_sop[7]),
    .lnk7_rx_data  (lnk_rx_data[7]),
    .lnk7_rx_crc   (lnk_rx_crc[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A master reset with the core drops its VALIDs as the pin falls. Only reset_edge does that, so the other runs
  // still offer transfers at the first edges of a core reset.
  bit valids_drop_at_reset;
  logic master_awvalid;
  logic master_wvalid;
  logic master_arvalid;

  assign s_axi_awvalid = master_awvalid & (rst_core_n | ~valids_drop_at_reset);
  assign s_axi_wvalid = master_wvalid & (rst_core_n | ~valids_drop_at_reset);
  assign s_axi_arvalid = master_arvalid & (rst_core_n | ~valids_drop_at_reset);

  rmg_tb_axi axi (
    .clk        (clk_core),
    .reset_pin_n(rst_core_n),
    .awid       (s_axi_awid),
    .awaddr     (s_axi_awaddr),
    .awlen      (s_axi_awlen),
    .awsize     (s_axi_awsize),
    .awburst    (s_axi_awburst),
    .awvalid    (master_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wlast      (s_axi_wlast),
    .wvalid     (master_wvalid),
    .wready     (s_axi_wready),
    .bid        (s_axi_bid),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .arid       (s_axi_arid),
    .araddr     (s_axi_araddr),
    .arlen      (s_axi_arlen),
    .arsize     (s_axi_arsize),
    .arburst    (s_axi_arburst),
    .arvalid    (master_arvalid),
    .arready    (s_axi_arready),
    .rid        (s_axi_rid),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rlast      (s_axi_rlast),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  for (genvar link = 0; link < 8; link++) begin : remote
    rmg_tb_peer #(
      .LINK(link)
    ) peer (
      .clk      (clk_lnk[link]),
      .tx_valid (lnk_tx_valid[link]),
      .tx_sop   (lnk_tx_sop[link]),
      .tx_data  (lnk_tx_data[link]),
      .tx_crc   (lnk_tx_crc[link]),
      .tx_credit(lnk_tx_credit[link]),
      .rx_valid (lnk_rx_valid[link]),
      .rx_sop   (lnk_rx_sop[link]),
      .rx_data  (lnk_rx_data[link]),
      .rx_crc   (lnk_rx_crc[link])
    );
  end

  // register port master

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0004;
  localparam logic [15:0] ADDR_LINK_UP = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h524D4701;

  function automatic logic [15:0] counter_address(int port, int counter);
    return 16'h0100 + 16'(16 * port + 4 * counter);
  endfunction

  function automatic logic [15:0] window_register(int w, int field);
    return 16'h0200 + 16'(16 * w + 4 * field);
  endfunction

  function automatic logic [15:0] semaphore_address(int s);
    return 16'h0400 + 16'(4 * s);
  endfunction

  // One process serves every register access, so that callers stay small when the simulator
  // inlines them. A non-blocking assignment in a task of an initial block takes effect at once in
  // this simulator, so the master drives on the falling edge and samples on the rising edge.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int latest;
  } register_request_t;

  register_request_t register_requests [$];
  int register_served;
  logic [31:0] register_result;

  initial begin
    forever begin
      register_request_t request;
      int waited;
      longint ack_cycle;
      bit acknowledged;
      wait (register_requests.size() > 0);
      request = register_requests[0];
      @(negedge clk_core);
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.data;
      repeat (4) @(negedge clk_core);
      reg_req = 1;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
      end while (reg_ack !== 1'b1 && waited < request.latest + 6);
      acknowledged = (reg_ack === 1'b1);
      register_result = reg_rdata;
      ack_cycle = core_cycle;
      @(negedge clk_core);
      reg_req = 0;
      if (!acknowledged) begin
        fail($sformatf("register %h: no reg_ack", request.address));
        register_result = 'x;
      end else begin
        if (waited < 3 || waited > request.latest + 1) begin
          fail($sformatf("register %h: reg_ack %0d cycles after reg_req", request.address, waited - 1));
        end
        if (request.write) begin
          register_written(request.address, request.data, ack_cycle + 1);
        end
      end
      void'(register_requests.pop_front());
      register_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int ticket;
    ticket = register_served + register_requests.size() + 1;
    register_requests.push_back('{write, address, data, 6});
    wait (register_served >= ticket);
    read_data = register_result;
  endtask

  task automatic reg_write32(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read32(logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read32(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, value, expected));
    end
  endtask

  // bench copy of what a write changes
  function automatic void register_written(logic [15:0] address, logic [31:0] data, longint effective);
    if (address[15:2] == ADDR_TIMEOUT[15:2]) begin
      timeout_setting = int'(data[15:0]);
    end else if (address >= 16'h0200 && address < 16'h0300) begin
      window_write(int'(address[7:4]), int'(address[3:2]), data, effective);
    end
  endfunction

  // The register port takes its inputs through a four-cycle multicycle path, which holds only while
  // the master keeps them stable from four cycles before reg_req until the cycle after reg_ack.
  logic [48:0] reg_inputs;
  assign reg_inputs = {reg_write, reg_addr, reg_wdata};

  assert property (@(posedge clk_core) $rose(reg_req) |->
                   reg_inputs == $past(reg_inputs, 1) && reg_inputs == $past(reg_inputs, 2) &&
                   reg_inputs == $past(reg_inputs, 3) && reg_inputs == $past(reg_inputs, 4))
    else $error("register inputs changed in the four cycles before reg_req");

  assert property (@(posedge clk_core) (reg_req || $past(reg_ack)) |-> $stable(reg_inputs))
    else $error("register inputs changed between reg_req and the cycle after reg_ack");

  // register port responses
  int cycles_in_core_reset = 0;
  logic reg_ack_before;

  always @(posedge clk_core) begin
    cycles_in_core_reset = rst_core_n ? 0 : cycles_in_core_reset + 1;
    if (checks_on) begin
      // The first two edges of a core reset may still show an acknowledge whose request was dropped with the pin.
      if (reg_ack === 1'b1 && !reg_req && !(cycles_in_core_reset inside {[1:2]})) begin
        fail("reg_ack without reg_req");
      end
      if (reg_ack === 1'b1 && reg_ack_before === 1'b1) begin
        fail("reg_ack high for two cycles");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
        fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
      end
      if (cycles_in_core_reset > 4 && reg_ack !== 1'b0) begin
        fail("reg_ack high in core reset");
      end
    end
    reg_ack_before = reg_ack;
  end

  // resets

  // Holds the pins low until every clock that they must clear has had 16 rising edges, which is
  // the minimum length (interface, section Resets), and releases core resets on a falling core edge.
  // Only the pins of this reset are released, so resets of different links may overlap.
  task automatic reset_hold(bit core, logic [7:0] links);
    int core_edges;
    int link_edges [8];
    logic core_before;
    logic [7:0] link_before;
    logic [7:0] affected;
    bit done;
    affected = core ? 8'hFF : links;
    if (core) begin
      rst_core_n = 0;
      core_reset_flush(core_cycle);
      window_reset(core_cycle);
    end
    for (int link = 0; link < 8; link++) begin
      if (links[link]) begin
        rst_lnk_n[link] = 0;
      end
      if (affected[link]) begin
        link_down_begin(link, core_cycle);
        port_in_reset[link] = 1;
        port_reset_edges[link] = 0;
        port_reset_allowance[link] = core ? 12 : 4;
        peer_port_reset[link] = 1;
      end
    end
    core_before = clk_core;
    link_before = clk_lnk;
    core_edges = 0;
    link_edges = '{default: 0};
    done = 0;
    while (!done) begin
      @(clk_core or clk_lnk);
      if (clk_core && !core_before) begin
        core_edges++;
      end
      for (int link = 0; link < 8; link++) begin
        if (clk_lnk[link] && !link_before[link]) begin
          link_edges[link]++;
        end
      end
      core_before = clk_core;
      link_before = clk_lnk;
      done = core_edges >= 16;
      for (int link = 0; link < 8; link++) begin
        if (affected[link] && link_edges[link] < 16) begin
          done = 0;
        end
      end
    end
    if (core) begin
      @(negedge clk_core);
      rst_core_n = 1;
    end else begin
      #0.02;
    end
    rst_lnk_n = rst_lnk_n | links;
    for (int link = 0; link < 8; link++) begin
      if (affected[link]) begin
        port_in_reset[link] = 0;
      end
    end
  endtask

  task automatic reset_pulse(bit core, logic [7:0] links, real delay_ns);
    @(negedge clk_core);
    #(delay_ns);
    reset_hold(core, links);
  endtask

  task automatic initial_reset();
    rst_core_n = 0;
    rst_lnk_n = '0;
    for (int link = 0; link < 8; link++) begin
      port_in_reset[link] = 1;
      port_reset_allowance[link] = 1 << 30;
      link_down_begin(link, 0);
    end
    window_reset(0);
    repeat (8) @(posedge clk_core);
    checks_on = 1;
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_lnk_n = '1;
    for (int link = 0; link < 8; link++) begin
      port_in_reset[link] = 0;
      peer_ignore_input[link] = 0;
    end
  endtask

  // windows: 0 to 7 map destination w, 8 is a second view of part of window 0's remote range
  function automatic logic [27:0] window_base(int w);
    return (w == 8) ? 28'h0900000 : 28'h0100000 + 28'(w) * 28'h0010000;
  endfunction

  function automatic logic [27:0] window_limit(int w);
    return (w == 8) ? 28'h0900003 : window_base(w) + 28'h0000FFF;
  endfunction

  function automatic logic [27:0] window_xlate(int w);
    return (w == 8) ? 28'h0400000 : 28'h0400000 + 28'(w) * 28'h0000100;
  endfunction

  localparam logic [27:0] UNMAPPED_BASE = 28'h0A00000;

  task automatic program_window(int w, logic [27:0] base, logic [27:0] limit, logic [27:0] xlate,
                                int dest, bit enable);
    reg_write32(window_register(w, 3), 32'h0);
    reg_write32(window_register(w, 0), 32'(base));
    reg_write32(window_register(w, 1), 32'(limit));
    reg_write32(window_register(w, 2), 32'(xlate));
    reg_write32(window_register(w, 3), {25'b0, 3'(dest), 3'b0, enable});
  endtask

  task automatic program_windows();
    for (int w = 0; w < 9; w++) begin
      program_window(w, window_base(w), window_limit(w), window_xlate(w), w % 8, 1);
    end
  endtask

  task automatic wait_links_up(logic [7:0] links, int limit);
    logic [31:0] value;
    int waited;
    bit ready;
    waited = 0;
    do begin
      ready = 1;
      for (int link = 0; link < 8; link++) begin
        if (links[link] && !peer_ready[link]) begin
          ready = 0;
        end
      end
      @(posedge clk_core);
      waited++;
    end while (!ready && waited < limit);
    do begin
      reg_read32(ADDR_LINK_UP, value);
      waited += 10;
    end while ((value[7:0] & links) != links && waited < limit);
    if ((value[7:0] & links) != links) begin
      fail($sformatf("links %b not up after %0d cycles (LINK_UP %h)", links, waited, value));
    end
  endtask

  // requests
  localparam int LINES [8] = '{0, 1, 5, 17, 31, 32, 62, 63};

  function automatic logic [39:0] window_address(int w, int page, int line, int offset);
    logic [27:0] granule;
    granule = (w < 0) ? UNMAPPED_BASE + 28'(page) : window_base(w) + 28'(page);
    return {granule, 6'(line), 2'(offset), 4'(rand32())};
  endfunction

  function automatic logic [39:0] random_address(int w, int offset);
    return window_address(w, rand_range(0, 3), LINES[rand_range(0, 7)], offset);
  endfunction

  function automatic WriteRecord make_write(logic [39:0] address, int len, logic [2:0] size = 3'd4,
                                            logic [1:0] burst = 2'b01);
    WriteRecord record;
    record = new;
    record.axi_id = 8'(rand32());
    record.address = address;
    record.len = 8'(len);
    record.size = size;
    record.burst = burst;
    for (int beat = 0; beat <= len; beat++) begin
      record.beat_data.push_back(rand128());
      record.beat_strobe.push_back(chance(60) ? 16'hFFFF : 16'(rand32()));
    end
    return record;
  endfunction

  function automatic ReadRecord make_read(logic [39:0] address, int len, logic [2:0] size = 3'd4,
                                          logic [1:0] burst = 2'b01);
    ReadRecord record;
    record = new;
    record.axi_id = 8'(rand32());
    record.address = address;
    record.len = 8'(len);
    record.size = size;
    record.burst = burst;
    return record;
  endfunction

  function automatic void send_write(WriteRecord record);
    aw_queue.push_back(record);
    w_queue.push_back(record);
  endfunction

  function automatic void send_read(ReadRecord record);
    ar_queue.push_back(record);
  endfunction

  task automatic wait_for_room(int depth);
    while (aw_queue.size() >= depth || ar_queue.size() >= depth) begin
      @(posedge clk_core);
    end
  endtask

  // A random request, legal unless the draw says otherwise.
  task automatic random_request(int illegal_percent, int unmapped_percent, int long_percent);
    int w;
    int offset;
    int len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [39:0] address;
    wait_for_room(6);
    w = rand_range(0, 8);
    offset = rand_range(0, 3);
    len = rand_range(0, 3 - offset);
    size = 3'd4;
    burst = 2'b01;
    if (chance(unmapped_percent)) begin
      w = -1;
    end
    if (chance(illegal_percent)) begin
      case (rand_range(0, 3))
        0: size = 3'(rand_range(0, 3));
        1: burst = chance(50) ? 2'b00 : 2'(rand_range(2, 3));
        2: len = rand_range(4, 15);
        default: begin
          offset = rand_range(1, 3);
          len = rand_range(4 - offset, 3);
        end
      endcase
    end
    if (chance(long_percent)) begin
      len = rand_range(16, 255);
    end
    address = random_address(w, offset);
    if (chance(50)) begin
      send_write(make_write(address, len, size, burst));
    end else begin
      send_read(make_read(address, len, size, burst));
    end
  endtask

  bit background_on;

  task automatic background_traffic(int illegal_percent, int unmapped_percent);
    while (background_on) begin
      random_request(illegal_percent, unmapped_percent, 0);
      if (chance(30)) begin
        @(posedge clk_core);
      end
    end
  endtask

  task automatic start_background(int illegal_percent, int unmapped_percent);
    background_on = 1;
    fork
      background_traffic(illegal_percent, unmapped_percent);
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    repeat (2) @(posedge clk_core);
  endtask

  task automatic drain_queues();
    while (aw_queue.size() > 0 || w_queue.size() > 0 || ar_queue.size() > 0) begin
      @(posedge clk_core);
    end
  endtask

  // quiet points

  task automatic wait_idle(int limit, string where);
    int waited;
    waited = 0;
    while (!traffic_done() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!traffic_done()) begin
      fail($sformatf("%s: traffic not done after %0d cycles (AW %0d W %0d AR %0d queued, %0d B and %0d reads outstanding)",
                     where, limit, aw_queue.size(), w_queue.size(), ar_queue.size(), b_queue.size(),
                     r_queue.size()));
    end
  endtask

  task automatic settle(int limit, string where);
    wait_idle(limit, where);
    repeat (20) @(posedge clk_core);
    audit();
  endtask

  task automatic wait_done(ReadRecord record, int limit);
    int waited;
    waited = 0;
    while (record.done_cycle < 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic wait_remote_done(ReadRecord record, int limit);
    int waited;
    waited = 0;
    while (record.matched && !record.remote_done && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  function automatic void peers_default();
    for (int link = 0; link < 8; link++) begin
      peer_latency_min[link] = 2;
      peer_latency_max[link] = 6;
      peer_gap_percent[link] = 0;
      peer_credit_cap[link] = PEER_BUFFER;
      peer_eager[link] = 0;
      peer_withhold[link] = 0;
      peer_hold[link] = 0;
      peer_fault_kind[link].delete();
      peer_fault_argument[link].delete();
    end
    aw_idle_percent = 0;
    w_idle_percent = 0;
    ar_idle_percent = 0;
    bready_percent = 100;
    rready_percent = 100;
  endfunction

  function automatic void add_fault(int link, int kind, int argument);
    peer_fault_kind[link].push_back(kind);
    peer_fault_argument[link].push_back(argument);
  endfunction

  // Checks that no link went down or repeated its handshake since the last start.
  int init_count_start [8];
  int sync_count_start [8];

  function automatic void mark_link_counts();
    for (int link = 0; link < 8; link++) begin
      init_count_start[link] = peer_init_count[link];
      sync_count_start[link] = peer_sync_count[link];
    end
  endfunction

  function automatic void expect_links_steady(string where);
    for (int link = 0; link < 8; link++) begin
      if (peer_init_count[link] != init_count_start[link]) begin
        fail($sformatf("%s: link %0d restarted %0d times", where, link,
                       peer_init_count[link] - init_count_start[link]));
      end
      if (peer_sync_count[link] != sync_count_start[link]) begin
        fail($sformatf("%s: link %0d sent %0d SYNCs with no read timed out", where, link,
                       peer_sync_count[link] - sync_count_start[link]));
      end
    end
  endfunction

  // sustained workload and throughput figures
  task automatic test_workload();
    int next_write_dest;
    int next_read_dest;
    int write_beats;
    int read_beats;
    int lowest_flits;
    int reads_sent [8];
    int matched_start [8];
    string matched_text;
    localparam int WARM_CYCLES = 400;
    localparam int MEASURE_CYCLES = 1500;
    localparam int LINK_WARM = 200;
    localparam int LINK_MEASURE = 500;
    peers_default();
    for (int link = 0; link < 8; link++) begin
      peer_latency_min[link] = 2;
      peer_latency_max[link] = 3;
    end
    mark_link_counts();

    // reads and writes to all destinations in turn
    matched_start = reads_matched;
    next_write_dest = 0;
    next_read_dest = 0;
    for (int cycle = 0; cycle < WARM_CYCLES + MEASURE_CYCLES; cycle++) begin
      if (cycle == WARM_CYCLES) begin
        write_beats = w_beats_handshaken;
        read_beats = r_beats_handshaken;
      end
      while (aw_queue.size() < 4) begin
        send_write(make_write(random_address(next_write_dest, 0), 3));
        next_write_dest = (next_write_dest + 1) % 8;
      end
      while (ar_queue.size() < 4) begin
        send_read(make_read(random_address(next_read_dest, 0), 3));
        reads_sent[next_read_dest]++;
        next_read_dest = (next_read_dest + 1) % 8;
      end
      @(posedge clk_core);
    end
    write_beats = w_beats_handshaken - write_beats;
    read_beats = r_beats_handshaken - read_beats;
    settle(4000, "workload, all destinations");

    // every read through every port
    matched_text = "";
    for (int dest = 0; dest < 8; dest++) begin
      int matched;
      matched = reads_matched[dest] - matched_start[dest];
      matched_text = {matched_text, $sformatf(" %0d", matched)};
      if (reads_sent[dest] == 0 || matched != reads_sent[dest]) begin
        fail($sformatf("workload: port %0d returned %0d of %0d reads with its remote's data", dest, matched,
                       reads_sent[dest]));
      end
    end
    note({"workload: reads returned with the remote's data, ports 0 to 7:", matched_text});

    // writes to one destination at a time, remote returning a credit every cycle
    lowest_flits = 1 << 30;
    for (int dest = 0; dest < 8; dest++) begin
      longint flits_start;
      longint cycle_start;
      int flits;
      peer_eager[dest] = 1;
      cycle_start = peer_cycle[dest];
      flits_start = 0;
      while (peer_cycle[dest] < cycle_start + LINK_WARM + LINK_MEASURE) begin
        if (flits_start == 0 && peer_cycle[dest] >= cycle_start + LINK_WARM) begin
          flits_start = peer_flits[dest];
          cycle_start = peer_cycle[dest] - LINK_WARM;
        end
        while (aw_queue.size() < 4) begin
          send_write(make_write(random_address(dest, 0), 3));
        end
        @(posedge clk_core);
      end
      flits = int'((peer_flits[dest] - flits_start) * 1000 / (peer_cycle[dest] - cycle_start - LINK_WARM));
      note($sformatf("link %0d: %0d flits per 1000 link cycles", dest, flits));
      if (flits < lowest_flits) begin
        lowest_flits = flits;
      end
      peer_eager[dest] = 0;
    end
    settle(8000, "workload, one destination at a time");
    expect_links_steady("workload");

    $display("FIGURE write_beats_per_kcycle %0d", write_beats * 1000 / MEASURE_CYCLES);
    $display("FIGURE read_beats_per_kcycle %0d", read_beats * 1000 / MEASURE_CYCLES);
    $display("FIGURE link_flits_per_kcycle %0d", lowest_flits);
  endtask

  // random traffic with backpressure, errors and remote error responses
  task automatic test_random();
    mark_link_counts();
    for (int phase = 0; phase < 3; phase++) begin
      peers_default();
      for (int link = 0; link < 8; link++) begin
        peer_latency_min[link] = rand_range(1, 8);
        peer_latency_max[link] = peer_latency_min[link] + rand_range(0, 60);
        peer_gap_percent[link] = rand_range(0, 25);
        peer_eager[link] = chance(30);
        peer_credit_cap[link] = rand_range(4, PEER_BUFFER);
      end
      aw_idle_percent = rand_range(0, 30);
      w_idle_percent = rand_range(0, 30);
      ar_idle_percent = rand_range(0, 30);
      bready_percent = rand_range(50, 100);
      rready_percent = rand_range(50, 100);
      for (int request = 0; request < 350; request++) begin
        random_request(6, 6, 1);
        if (chance(3)) begin
          add_fault(rand_range(0, 7), FAULT_REMOTE_ERROR, 0);
        end
      end
      settle(20000, $sformatf("random phase %0d", phase));
      for (int link = 0; link < 8; link++) begin
        peer_fault_kind[link].delete();
        peer_fault_argument[link].delete();
      end
    end
    expect_links_steady("random");
  endtask

  // ordering rule at N and N-1 cycles, W before AW, and a write stuck behind a full bank
  task automatic ordered_pair(int dest, int form, int gap, output int seen_gap);
    WriteRecord write;
    ReadRecord read;
    logic [39:0] address;
    longint base;
    int len;
    len = (form >= 3) ? 3 : 0;
    address = random_address(dest, 0);
    write = make_write(address, len);
    for (int beat = 0; beat <= len; beat++) begin
      write.beat_strobe[beat] = 16'hFFFF;
    end
    read = make_read(address, len);
    base = core_cycle + 3;
    case (form)
      0: begin
        write.aw_not_before = base;
        write.w_not_before = base;
        read.ar_not_before = base + gap;
      end
      1: begin
        write.w_not_before = base;
        write.aw_not_before = base + 5;
        read.ar_not_before = base + 5 + gap;
      end
      2: begin
        write.aw_not_before = base;
        write.w_not_before = base + 5;
        read.ar_not_before = base + 5 + gap;
      end
      3: begin
        write.aw_not_before = base;
        write.w_not_before = base;
        read.ar_not_before = base + 3 + gap;
      end
      default: begin
        write.w_not_before = base;
        write.aw_not_before = base + 6;
        read.ar_not_before = base + 6 + gap;
      end
    endcase
    send_write(write);
    send_read(read);
    wait_done(read, 2000);
    wait_idle(2000, "ordering pair");
    seen_gap = int'(read.ar_cycle - write.accept_cycle());
    if (seen_gap >= 1 && read.saw_okay) begin
      for (int beat = 0; beat <= len; beat++) begin
        if (read.expected[beat] != write.beat_data[beat]) begin
          fail($sformatf("read with AR %0d cycles after write %h was accepted misses it", seen_gap,
                         address));
        end
      end
    end
  endtask

  task automatic test_ordering();
    int hits [2];
    int seen_gap;
    WriteRecord stuck;
    ReadRecord behind;
    ReadRecord other;
    int stalled;
    peers_default();
    mark_link_counts();

    // AR one cycle after the write is accepted, and in the same cycle. The second pass runs after
    // the 8-bit counts of accepted and committed writes have wrapped.
    hits = '{0, 0};
    for (int pass = 0; pass < 2; pass++) begin
      for (int dest = pass; dest < 8; dest += 3) begin
        for (int form = 0; form < 5; form++) begin
          for (int gap = 0; gap <= 1; gap++) begin
            ordered_pair(dest, form, gap, seen_gap);
            if (seen_gap == 0 || seen_gap == 1) begin
              hits[seen_gap]++;
            end
          end
        end
      end
      for (int index = 0; index < 250 && pass == 0; index++) begin
        wait_for_room(8);
        send_write(make_write(random_address(index % 8, 0), 0));
      end
      wait_idle(4000, "writes to wrap the counts");
    end
    note($sformatf("ordering: %0d pairs with AR 1 cycle after acceptance, %0d in the same cycle", hits[1],
                   hits[0]));
    if (hits[1] < 20 || hits[0] < 20) begin
      fail("ordering: the directed AR timings were not reached");
    end

    // read after B with BREADY low
    bready_percent = 0;
    for (int dest = 0; dest < 8; dest++) begin
      WriteRecord write;
      ReadRecord read;
      write = make_write(random_address(dest, 1), 1);
      send_write(write);
      while (!s_axi_bvalid) begin
        @(posedge clk_core);
      end
      read = make_read(write.address, 1);
      send_read(read);
      wait_done(read, 2000);
      bready_percent = 100;
      wait_idle(2000, "read after B");
      bready_percent = 0;
    end
    bready_percent = 100;
    settle(2000, "ordering pairs");

    // W beats ahead of their AW
    for (int index = 0; index < 3; index++) begin
      WriteRecord write;
      write = make_write(random_address(1, 0), 3);
      write.aw_not_before = core_cycle + 100;
      send_write(write);
    end
    repeat (60) @(posedge clk_core);
    note($sformatf("ordering: %0d W beats accepted ahead of their AW", w_beats_before_aw));
    if (w_beats_before_aw != 8) begin
      fail($sformatf("W buffer took %0d beats ahead of their AW, not 8", w_beats_before_aw));
    end
    settle(2000, "W before AW");

    // a write accepted but stuck behind a full bank, then a read behind it
    reg_write32(ADDR_TIMEOUT, 32'h0);
    peer_withhold[2] = 1;
    stalled = 0;
    for (int index = 0; index < 1000 && stalled < 100; index++) begin
      if (aw_queue.size() < 2) begin
        send_write(make_write(random_address(2, 0), 3));
      end
      @(posedge clk_core);
      stalled = s_axi_wready ? 0 : stalled + 1;
    end
    stuck = null;
    behind = null;
    foreach (all_writes[index]) begin
      if (all_writes[index].wlast_cycle >= 0) begin
        stuck = all_writes[index];
      end
    end
    if (stalled < 100 || stuck == null) begin
      fail($sformatf("ordering: W did not stall behind a full bank (%0d cycles low)", stalled));
    end else begin
      behind = make_read(stuck.address, 3);
      other = make_read(random_address(5, 0), 3);
      send_read(behind);
      send_read(other);
      repeat (300) @(posedge clk_core);
      if (behind.done_cycle >= 0) begin
        fail("ordering: read completed while the write ahead of it could not be sent");
      end
    end
    peer_withhold[2] = 0;
    settle(8000, "write stuck behind a full bank");
    if (behind != null && behind.saw_okay) begin
      for (int beat = 0; beat < 4; beat++) begin
        for (int lane = 0; lane < 16; lane++) begin
          if (stuck.beat_strobe[beat][lane] &&
              behind.expected[beat][8 * lane +: 8] != stuck.beat_data[beat][8 * lane +: 8]) begin
            fail("ordering: read behind a stuck write misses it");
            break;
          end
        end
      end
    end
    reg_write32(ADDR_TIMEOUT, 32'h40);
    expect_links_steady("ordering");
  endtask

  // error responses, CRC errors, lost and late responses
  int expected_crc [8];
  int timeouts_low [8];
  int timeouts_high [8];
  int stale_low [8];
  int stale_high [8];

  // What a read that saw a fault adds to the port's counters. A response stuck behind a late one
  // can be late too, so every read is counted on its own.
  function automatic void count_outcome(int link, ReadRecord read);
    bit lost;
    bit sent;
    lost = read.fault == FAULT_CORRUPT_HEADER || read.fault == FAULT_CORRUPT_DATA ||
           read.fault == FAULT_DROP;
    sent = read.fault == FAULT_NONE || read.fault == FAULT_DELAY;
    if (lost || (sent && read.late)) begin
      timeouts_low[link]++;
    end
    if (lost || (sent && (read.late || read.maybe_late))) begin
      timeouts_high[link]++;
    end
    if (sent && read.late) begin
      stale_low[link]++;
    end
    if (sent && (read.late || read.maybe_late)) begin
      stale_high[link]++;
    end
    if (read.fault == FAULT_CORRUPT_HEADER || read.fault == FAULT_CORRUPT_DATA) begin
      expected_crc[link]++;
    end
  endfunction

  // One read to a port with a fault on its response, then one good read.
  task automatic faulty_read(int link, int kind, int argument);
    ReadRecord read;
    ReadRecord next;
    add_fault(link, kind, argument);
    read = make_read(random_address(link, 0), 3);
    next = make_read(random_address(link, 0), rand_range(0, 3));
    send_read(read);
    send_read(next);
    wait_done(next, 4000);
    wait_remote_done(read, 4000);
    wait_remote_done(next, 4000);
    count_outcome(link, read);
    count_outcome(link, next);
  endtask

  // Three reads in a row whose responses are lost. Each must time out on its own time, so its
  // error reaches R within the timeout bound after its READ flit, plus the path to R.
  localparam int TIMEOUT_TO_R = 24;

  longint lost_took_max;

  task automatic lost_in_a_row(int link);
    ReadRecord lost [3];
    foreach (lost[index]) begin
      add_fault(link, FAULT_DROP, 0);
      lost[index] = make_read(random_address(link, 0), 0);
      send_read(lost[index]);
    end
    wait_done(lost[2], 4000);
    foreach (lost[index]) begin
      longint took;
      wait_remote_done(lost[index], 4000);
      count_outcome(link, lost[index]);
      took = lost[index].done_cycle - lost[index].read_cycle;
      lost_took_max = (took > lost_took_max) ? took : lost_took_max;
      // The first of the three meets an idle gateway, so its R beat keeps the phase of the timeout's steps.
      if (index == 0 && (lost[index].done_cycle - core_release_cycle) % 16 != 11) begin
        fail($sformatf("errors: lost read on link %0d ends on R in cycle %0d after the core reset, not 16k + 11",
                       link, lost[index].done_cycle - core_release_cycle));
      end
      if (lost[index].read_cycle < 0 || took > 16 * timeout_setting + 8 + TIMEOUT_TO_R) begin
        fail($sformatf("errors: lost read %0d on link %0d ends on R %0d core cycles after its READ", index,
                       link, took));
      end
    end
  endtask

  // Responses with and without the error bit, back to back on each link, so that every
  // completion is followed by the next one before its flag has crossed to the core clock. The
  // first reads fill the tracker at a held remote, and the last follows as soon as an entry frees.
  // The top builds every port with ten tracker entries (interface, section Ports of rmg_port).
  localparam int TRACKER_ENTRIES = 10;

  task automatic alternating_errors(logic [7:0] links, int first_error);
    ReadRecord reads [$];
    int reads_before [8];
    bit all_in;
    int waited;
    for (int link = 0; link < 8; link++) begin
      reads_before[link] = peer_read_count[link];
      peer_hold[link] = links[link];
    end
    for (int index = 0; index <= TRACKER_ENTRIES; index++) begin
      for (int link = 0; link < 8; link++) begin
        if (links[link]) begin
          ReadRecord read;
          add_fault(link, (index + first_error) % 2 == 0 ? FAULT_REMOTE_ERROR : FAULT_NONE, 0);
          read = make_read(random_address(link, 0), 0);
          reads.push_back(read);
          send_read(read);
        end
      end
    end
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      all_in = 1;
      for (int link = 0; link < 8; link++) begin
        if (links[link] && peer_read_count[link] - reads_before[link] < TRACKER_ENTRIES) begin
          all_in = 0;
        end
      end
    end while (!all_in && waited < 1000);
    if (!all_in) begin
      fail($sformatf("errors: links %b did not fill their trackers", links));
    end
    for (int link = 0; link < 8; link++) begin
      peer_hold[link] = 0;
    end
    wait_idle(2000, "error responses back to back");
    foreach (reads[index]) begin
      bit error_sent;
      error_sent = reads[index].fault == FAULT_REMOTE_ERROR;
      if (reads[index].saw_okay == error_sent || reads[index].saw_slverr != error_sent) begin
        fail($sformatf("errors: read %h on link %0d with the error bit %0d in its response returned %s",
                       reads[index].address, reads[index].dest, error_sent,
                       reads[index].saw_okay ? "OKAY" : "SLVERR"));
      end
    end
  endtask

  // Lost responses on every link at once, freed by one SYNC after another, until each link has
  // sent enough SYNCs for every bit of its 8-bit number, the top one too, to take both values.
  // At most four lost reads wait at a time, well short of holding every tracker entry.
  localparam int SYNC_STREAM = 130;

  int streams_done;

  task automatic sync_stream(int link);
    ReadRecord waiting [$];
    ReadRecord sent [$];
    int syncs_start;
    int waited;
    syncs_start = peer_sync_count[link];
    waited = 0;
    while (peer_sync_count[link] - syncs_start < SYNC_STREAM && waited < 8000) begin
      while (waiting.size() > 0 && waiting[0].done_cycle >= 0) begin
        void'(waiting.pop_front());
      end
      if (waiting.size() < 4 && peer_lost_entries[link] < 5) begin
        ReadRecord read;
        add_fault(link, FAULT_DROP, 0);
        read = make_read(random_address(link, 0), 0);
        send_read(read);
        waiting.push_back(read);
        sent.push_back(read);
      end
      @(posedge clk_core);
      waited++;
    end
    if (peer_sync_count[link] - syncs_start < SYNC_STREAM) begin
      fail($sformatf("errors: link %0d sent %0d SYNCs in %0d cycles of lost responses, expected %0d",
                     link, peer_sync_count[link] - syncs_start, waited, SYNC_STREAM));
    end
    foreach (sent[index]) begin
      wait_done(sent[index], 2000);
      wait_remote_done(sent[index], 2000);
      count_outcome(link, sent[index]);
    end
    streams_done++;
  endtask

  task automatic sync_streams();
    streams_done = 0;
    for (int link = 0; link < 8; link++) begin
      fork
        automatic int stream_link = link;
        sync_stream(stream_link);
      join_none
    end
    wait (streams_done == 8);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    for (int link = 0; link < 8; link++) begin
      expect_register(counter_address(link, 0), 32'(expected_crc[link]), $sformatf("CRC_ERRORS_%0d", link));
      reg_read32(counter_address(link, 1), value);
      if (value < timeouts_low[link] || value > timeouts_high[link]) begin
        fail($sformatf("%s: TIMEOUTS_%0d is %0d, expected %0d to %0d", where, link, value,
                       timeouts_low[link], timeouts_high[link]));
      end
      reg_read32(counter_address(link, 2), value);
      if (value < stale_low[link] || value > stale_high[link]) begin
        fail($sformatf("%s: STALE_%0d is %0d, expected %0d to %0d", where, link, value,
                       stale_low[link], stale_high[link]));
      end
    end
    for (int link = 0; link < 8; link++) begin
      for (int counter = 0; counter < 3; counter++) begin
        reg_write32(counter_address(link, counter), 32'hFFFF_FFFF);
        expect_register(counter_address(link, counter), 32'h0, "cleared counter");
      end
      expected_crc[link] = 0;
      timeouts_low[link] = 0;
      timeouts_high[link] = 0;
      stale_low[link] = 0;
      stale_high[link] = 0;
    end
  endtask

  task automatic test_errors();
    int timeout_link_cycles;
    int syncs_before;
    peers_default();
    reg_write32(ADDR_TIMEOUT, 32'h8);
    timeout_link_cycles = int'(16 * 8 * core_period_ns / link_period_ns[3]);
    mark_link_counts();

    // DECERR, SLVERR and long bursts
    for (int index = 0; index < 8; index++) begin
      int len;
      len = (index < 4) ? index : (index == 7 ? 255 : rand_range(4, 40));
      send_read(make_read(random_address(-1, 0), len));
      send_write(make_write(random_address(-1, 0), len));
    end
    send_read(make_read({window_base(3) - 28'd1, 12'h040}, 0));
    send_read(make_read({window_limit(3) + 28'd1, 12'h040}, 0));
    send_write(make_write({window_limit(3) + 28'd1, 12'h000}, 3));
    send_read(make_read(random_address(2, 0), 0, 3'd6));
    send_write(make_write(random_address(2, 0), 0, 3'd6));
    send_read(make_read(random_address(6, 0), 1, 3'd2));
    send_write(make_write(random_address(6, 0), 1, 3'd2));
    for (int kind = 0; kind < 8; kind++) begin
      logic [39:0] address;
      address = random_address(kind, kind == 5 ? 2 : 0);
      case (kind)
        0: send_read(make_read(address, 0, 3'd3));
        1: send_read(make_read(address, 1, 3'd5));
        2: send_read(make_read(address, 1, 3'd4, 2'b00));
        3: send_read(make_read(address, 3, 3'd4, 2'b10));
        4: send_read(make_read(address, 0, 3'd4, 2'b11));
        5: send_read(make_read(address, 2));
        6: send_read(make_read(address, 4));
        default: send_read(make_read(address, 255));
      endcase
      case (kind)
        0: send_write(make_write(address, 0, 3'd3));
        1: send_write(make_write(address, 1, 3'd5));
        2: send_write(make_write(address, 1, 3'd4, 2'b00));
        3: send_write(make_write(address, 3, 3'd4, 2'b10));
        4: send_write(make_write(address, 0, 3'd4, 2'b11));
        5: send_write(make_write(address, 2));
        6: send_write(make_write(address, 4));
        default: send_write(make_write(address, 255));
      endcase
    end
    settle(4000, "error bursts");
    expect_links_steady("error bursts");

    // unsolicited messages are dropped as stale
    for (int link = 0; link < 8; link += 5) begin
      peer_inject[link].push_back({KIND_INIT_ACK, 12'b0, 8'(rand32()), 40'b0});
      repeat (30) @(posedge clk_core);
      peer_inject[link].push_back({KIND_SYNC_ACK, 12'b0, 8'(rand32()), 40'b0});
      repeat (30) @(posedge clk_core);
      peer_inject[link].push_back({4'h5, 60'b0});
      repeat (30) @(posedge clk_core);
      peer_inject[link].push_back({KIND_READ_RSP, 2'd1, 5'd31, 2'd0, 1'b0, 50'b0});
      repeat (30) @(posedge clk_core);
      stale_low[link] += 4;
      stale_high[link] += 4;
      faulty_read(link, FAULT_NONE, 0);
    end

    // CRC errors on header and data flits, remote error responses
    // Four bad flits on each link, so that the link side's event count reaches its top bit.
    for (int link = 0; link < 8; link++) begin
      faulty_read(link, FAULT_CORRUPT_HEADER, 0);
      faulty_read(link, FAULT_CORRUPT_DATA, link == 0 ? 7 : link - 1);
      faulty_read(link, FAULT_CORRUPT_HEADER, 0);
      faulty_read(link, FAULT_CORRUPT_DATA, link + 2);
    end
    faulty_read(1, FAULT_REMOTE_ERROR, 0);
    faulty_read(4, FAULT_REMOTE_ERROR, 0);

    // lost responses freed by SYNC, more of them than the tracker has entries
    syncs_before = peer_sync_count[2];
    for (int index = 0; index < 20; index++) begin
      faulty_read(2, FAULT_DROP, 0);
    end
    repeat (100) @(posedge clk_core);
    if (peer_sync_count[2] - syncs_before != 20) begin
      fail($sformatf("errors: %0d SYNCs for 20 lost responses", peer_sync_count[2] - syncs_before));
    end

    // back-to-back responses with and without the error bit
    reg_write32(ADDR_TIMEOUT, 32'h40);
    alternating_errors(8'h0F, 0);
    alternating_errors(8'hF0, 0);
    alternating_errors(8'h0F, 1);
    alternating_errors(8'hF0, 1);

    // SYNC numbers through every bit on every link
    reg_write32(ADDR_TIMEOUT, 32'h2);
    sync_streams();
    reg_write32(ADDR_TIMEOUT, 32'h8);

    // lost responses queued behind each other on every link
    lost_took_max = 0;
    for (int link = 0; link < 8; link++) begin
      lost_in_a_row(link);
    end
    note($sformatf("errors: lost reads in a row end on R at most %0d core cycles after their READ",
                   lost_took_max));

    // late responses, swept across the timeout
    for (int extra = timeout_link_cycles - 40; extra <= timeout_link_cycles + 40; extra += 4) begin
      faulty_read(3, FAULT_DELAY, extra);
    end
    settle(8000, "faults");
    for (int link = 0; link < 8; link++) begin
      if (peer_init_count[link] != init_count_start[link]) begin
        fail($sformatf("errors: link %0d restarted while its responses were lost or late", link));
      end
      if (peer_lost_entries[link] != 0) begin
        fail($sformatf("errors: link %0d left %0d lost responses that no SYNC covered", link,
                       peer_lost_entries[link]));
      end
    end
    check_counters("errors");
    reg_write32(ADDR_TIMEOUT, 32'h40);
  endtask

  // DISCARDS_p counts writes refused with SLVERR and posted writes dropped from the bank, but not
  // those lost in the port's transmit path, so it lies between the two totals.
  task automatic check_discards(int dest, string where);
    logic [31:0] value;
    int refused;
    int lost;
    wait_idle(6000, where);
    refused = 0;
    lost = 0;
    foreach (all_writes[index]) begin
      if (all_writes[index].dest == dest && all_writes[index].bresp == RESP_SLVERR &&
          all_writes[index].legal) begin
        refused++;
      end
      if (all_writes[index].dest == dest && all_writes[index].bresp == RESP_OKAY &&
          !all_writes[index].delivered) begin
        lost++;
      end
    end
    settle(100, where);
    reg_read32(counter_address(dest, 3), value);
    note($sformatf("%s: DISCARDS_%0d %0d, %0d writes refused, %0d posted and not delivered", where, dest,
                   value, refused, lost));
    if (value < refused || value > refused + lost || value == 0) begin
      fail($sformatf("%s: DISCARDS_%0d is %0d with %0d writes refused and %0d posted and not delivered",
                     where, dest, value, refused, lost));
    end
    reg_write32(counter_address(dest, 3), 32'h0);
  endtask

  function automatic bit links_restarted(int init_before [8]);
    for (int link = 0; link < 8; link++) begin
      if (peer_init_count[link] == init_before[link]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // credits, full tracker, full reorder buffer
  task automatic test_credits();
    int init_before;
    int init_before_all [8];
    int stalled;
    peers_default();
    mark_link_counts();

    // remote withholds credits with the timeout off: nothing may go without a credit
    reg_write32(ADDR_TIMEOUT, 32'h0);
    peer_withhold[4] = 1;
    for (int index = 0; index < 30; index++) begin
      send_write(make_write(random_address(4, 0), 3));
      if (index % 3 == 0) begin
        send_read(make_read(random_address(4, 0), 3));
      end
      send_read(make_read(random_address(index % 8, 0), 0));
    end
    repeat (1500) @(posedge clk_core);
    peer_withhold[4] = 0;
    settle(6000, "credits withheld");
    expect_links_steady("credits withheld");

    // credit timeout takes the link down and the queued work completes
    reg_write32(ADDR_TIMEOUT, 32'h4);
    for (int counter = 0; counter < 4; counter++) begin
      reg_write32(counter_address(5, counter), 32'h0);
    end
    // The first INIT after the credit timeout is lost, to time the repeat after a link down
    // that no reset caused.
    init_before = peer_init_count[5];
    peer_ignore_init[5] = 1;
    peer_withhold[5] = 1;
    for (int index = 0; index < 30; index++) begin
      send_write(make_write(random_address(5, 0), 3));
      if (index % 3 == 0) begin
        send_read(make_read(random_address(5, 0), 3));
      end
    end
    for (int waited = 0; waited < 3000 && peer_init_count[5] == init_before; waited++) begin
      @(posedge clk_core);
    end
    if (peer_init_count[5] == init_before) begin
      fail("credits: no link restart after the credit timeout");
    end
    peer_withhold[5] = 0;
    check_discards(5, "credit timeout");
    wait_links_up(8'h20, 4000);
    reg_write32(ADDR_TIMEOUT, 32'h40);
    for (int index = 0; index < 10; index++) begin
      send_write(make_write(random_address(5, 0), 3));
      send_read(make_read(random_address(5, 0), 3));
    end
    settle(4000, "after the credit timeout");

    // The credit timeout at the pins (interface, section Link down). The flit that uses the port's last credit
    // is on the pins in link cycle p, and a credit in cycle p + 16 x TIMEOUT - 2 comes too late, so INIT is the
    // next flit.
    reg_write32(ADDR_TIMEOUT, 32'h4);
    init_before = peer_init_count[3];
    peer_withhold[3] = 1;
    begin
      longint flits_before;
      flits_before = peer_request_flits[3];
      for (int index = 0; index < 6; index++) begin
        send_write(make_write(random_address(3, 0), 3));
      end
      while (peer_request_flits[3] == flits_before || peer_cycle[3] - peer_last_flit_cycle[3] < 24) begin
        @(posedge clk_core);
      end
      flits_before = peer_request_flits[3];
      peer_credit_at[3] = peer_last_flit_cycle[3] + 16 * 4 - 3;
      for (int waited = 0; waited < 3000 && peer_init_count[3] == init_before; waited++) begin
        @(posedge clk_core);
      end
      if (peer_init_count[3] == init_before) begin
        fail("credits: no link restart after the credit timeout on link 3");
      end
      if (peer_request_flits[3] != flits_before) begin
        fail($sformatf("credits: %0d flits sent with a credit that came after the credit timeout",
                       peer_request_flits[3] - flits_before));
      end
    end
    peer_credit_at[3] = -1;
    peer_withhold[3] = 0;
    wait_links_up(8'h08, 4000);
    reg_write32(ADDR_TIMEOUT, 32'h40);
    settle(4000, "after a late credit");
    mark_link_counts();

    // Credit timeout on every link at once, with full transmit FIFOs and remotes that answer INIT
    // at once and give credits from the next cycle. A port sends INIT only once its FIFO has
    // drained, so each link sends one INIT, and nothing from before the link down follows it.
    reg_write32(ADDR_TIMEOUT, 32'h2);
    for (int link = 0; link < 8; link++) begin
      init_before_all[link] = peer_init_count[link];
      peer_withhold[link] = 1;
      peer_release_at_init[link] = 1;
    end
    for (int index = 0; index < 6; index++) begin
      for (int link = 0; link < 8; link++) begin
        send_write(make_write(random_address(link, 0), 3));
      end
    end
    for (int waited = 0; waited < 3000 && !links_restarted(init_before_all); waited++) begin
      @(posedge clk_core);
    end
    if (!links_restarted(init_before_all)) begin
      fail("credits: not every link restarted after a credit timeout on all of them");
    end
    wait_links_up(8'hFF, 4000);
    reg_write32(ADDR_TIMEOUT, 32'h40);
    for (int index = 0; index < 16; index++) begin
      send_write(make_write(random_address(index % 8, 0), 3));
      send_read(make_read(random_address(index % 8, 0), 3));
    end
    settle(4000, "after a credit timeout on every link");
    mark_link_counts();

    // full tracker: many reads to one slow port
    peer_latency_min[6] = 300;
    peer_latency_max[6] = 320;
    for (int index = 0; index < 40; index++) begin
      send_read(make_read(random_address(6, 0), 3));
    end
    settle(8000, "full tracker");
    note($sformatf("credits: remote 6 saw up to %0d reads at once", peer_outstanding_max[6]));
    if (peer_outstanding_max[6] < 8) begin
      fail($sformatf("credits: only %0d reads outstanding on one port", peer_outstanding_max[6]));
    end
    peer_latency_min[6] = 2;
    peer_latency_max[6] = 6;
    expect_links_steady("full tracker");

    // every entry held takes the link down
    reg_write32(ADDR_TIMEOUT, 32'h4);
    init_before = peer_init_count[7];
    peer_hold[7] = 1;
    for (int index = 0; index < 30; index++) begin
      send_read(make_read(random_address(7, 0), 3));
    end
    for (int waited = 0; waited < 6000 && peer_init_count[7] == init_before; waited++) begin
      @(posedge clk_core);
    end
    if (peer_init_count[7] == init_before) begin
      fail("credits: the link stayed up with every entry held");
    end
    peer_hold[7] = 0;
    settle(6000, "every entry held");
    wait_links_up(8'h80, 4000);
    reg_write32(ADDR_TIMEOUT, 32'h40);
    mark_link_counts();

    // full reorder buffer, while writes go on
    rready_percent = 0;
    for (int index = 0; index < 80; index++) begin
      send_read(make_read(random_address(index % 8, 0), 3));
      if (index < 20) begin
        send_write(make_write(random_address(index % 8, 0), 3));
      end
    end
    repeat (800) @(posedge clk_core);
    if (r_queue.size() != MAX_TAGS || s_axi_arready) begin
      fail($sformatf("credits: %0d reads outstanding with RREADY low, ARREADY %0d", r_queue.size(),
                     s_axi_arready));
    end
    if (aw_queue.size() > 0 || b_queue.size() > 0) begin
      fail($sformatf("credits: %0d writes waiting and %0d B outstanding with RREADY low",
                     aw_queue.size(), b_queue.size()));
    end
    rready_percent = 100;
    settle(6000, "full reorder buffer");

    // BREADY low stops the write side in the end, but never the reads
    bready_percent = 0;
    stalled = 0;
    for (int index = 0; index < 300 && stalled < 50; index++) begin
      send_write(make_write(random_address(index % 8, 0), 0));
      while (aw_queue.size() > 1 && stalled < 50) begin
        @(posedge clk_core);
        stalled = s_axi_awready ? 0 : stalled + 1;
      end
    end
    if (stalled < 50) begin
      fail("credits: AWREADY did not fall with BREADY low after 300 writes");
    end
    for (int index = 0; index < 20; index++) begin
      send_read(make_read(random_address(index % 8, 0), 3));
    end
    repeat (400) @(posedge clk_core);
    if (ar_queue.size() > 0 || r_queue.size() > 0) begin
      fail($sformatf("credits: %0d reads waiting and %0d in flight with BREADY low", ar_queue.size(),
                     r_queue.size()));
    end
    bready_percent = 100;
    settle(6000, "BREADY low");
    expect_links_steady("credits");
  endtask

  // link reset with work queued and in flight, lost INIT and INIT_ACK
  task automatic first_access(int dest, int other);
    send_read(make_read(random_address(dest, 0), 3));
    send_write(make_write(random_address(dest, 0), 3));
    send_read(make_read(random_address(other, 0), 3));
  endtask

  // A lost INIT is repeated exactly 2048 link cycles later (interface, section Link up), so a link
  // reset can be aimed at the repeat. Pins falling 3 to 6 link cycles ahead meet the INIT on the pins,
  // on its way to them and not yet begun, and the numbers on the link must stay consecutive in each
  // case. A reset that clears an INIT on its way out has to give its number back.
  localparam int INIT_RESET_LINKS [4] = '{0, 3, 5, 7};
  localparam int INIT_RESET_LEADS [4] = '{3, 4, 5, 6};

  int init_resets_done;

  // The simulator shares one copy of a task's arguments between concurrent calls once they appear in an
  // event control or a wait, so these loops wait on fixed events and test the link afterwards.
  task automatic reset_into_init(int link, int lead, bit lose_next);
    int count_before;
    longint repeat_cycle;
    count_before = peer_init_count[link];
    while (peer_init_count[link] == count_before) begin
      @(posedge clk_core);
    end
    repeat_cycle = peer_last_init_cycle[link] + 2048;
    while (peer_cycle[link] < repeat_cycle - lead - 2) begin
      @(posedge clk_core);
    end
    while (peer_cycle[link] < repeat_cycle - lead) begin
      @(clk_lnk);
    end
    #0.05;
    peer_ignore_init[link] = lose_next;
    reset_hold(0, 8'(1 << link));
    init_resets_done++;
  endtask

  task automatic start_init_resets();
    init_resets_done = 0;
    for (int index = 0; index < 4; index++) begin
      fork
        automatic int case_index = index;
        reset_into_init(INIT_RESET_LINKS[case_index], INIT_RESET_LEADS[case_index], 0);
      join_none
    end
  endtask

  // Each port meets both in-flight leads in turn, with the INIT after the first reset lost as well.
  task automatic init_reset_pair(int link);
    reset_into_init(link, INIT_RESET_LEADS[1 + link % 2], 1);
    reset_into_init(link, INIT_RESET_LEADS[2 - link % 2], 0);
  endtask

  task automatic start_init_reset_pairs();
    init_resets_done = 0;
    for (int link = 0; link < 8; link++) begin
      fork
        automatic int pair_link = link;
        init_reset_pair(pair_link);
      join_none
    end
  endtask

  task automatic test_link_down();
    logic [31:0] value;
    int init_before [8];
    int syncs_before;
    ReadRecord lost_read;
    peers_default();

    // reads in flight, then records and reads queued behind withheld credits
    start_background(0, 0);
    peer_latency_min[3] = 150;
    peer_latency_max[3] = 160;
    for (int index = 0; index < 6; index++) begin
      send_read(make_read(random_address(3, 0), 3));
    end
    repeat (40) @(posedge clk_core);
    peer_withhold[3] = 1;
    for (int index = 0; index < 10; index++) begin
      send_write(make_write(random_address(3, 0), 3));
      send_read(make_read(random_address(3, 0), index % 4));
    end
    repeat (100) @(posedge clk_core);
    stop_background();
    drain_queues();
    reset_pulse(0, 8'h08, 0.3);
    first_access(3, 4);
    start_background(0, 0);
    peer_withhold[3] = 0;
    peer_latency_min[3] = 2;
    peer_latency_max[3] = 6;
    wait_links_up(8'h08, 4000);
    repeat (300) @(posedge clk_core);
    stop_background();
    check_discards(3, "link reset with work queued");

    // lost INITs, a lost INIT_ACK and a late INIT_ACK on three links, and meanwhile a lost
    // response whose first SYNC_ACK is lost on a fourth, while the other four links lose their first
    // INIT and are reset again as it is repeated
    for (int link = 0; link < 8; link++) begin
      init_before[link] = peer_init_count[link];
    end
    syncs_before = peer_sync_count[4];
    peer_ignore_init[1] = 2;
    peer_corrupt_init_ack[2] = 1;
    peer_init_ack_delay[6] = 2100;
    peer_corrupt_sync_ack[4] = 1;
    foreach (INIT_RESET_LINKS[index]) begin
      peer_ignore_init[INIT_RESET_LINKS[index]] = 1;
    end
    add_fault(4, FAULT_DROP, 0);
    lost_read = make_read(random_address(4, 0), 3);
    send_read(lost_read);
    start_init_resets();
    reset_pulse(0, 8'hEF, 0.7);
    start_background(0, 0);
    repeat (1200) @(posedge clk_core);
    peer_init_ack_delay[6] = 0;
    reg_read32(ADDR_LINK_UP, value);
    if (value[7:0] != 8'h10) begin
      fail($sformatf("link down: LINK_UP %h while links 1, 2 and 6 wait for a good INIT_ACK and links 0, 3, 5 and 7 for their INIT repeat",
                     value));
    end
    wait_links_up(8'hFF, 6000);
    wait (init_resets_done == 4);
    stop_background();
    settle(8000, "lost INIT and INIT_ACK");

    // Only the shortest lead, the first, lets the INIT repeat reach the pins, which shows that the
    // leads straddle the start of the INIT.
    foreach (INIT_RESET_LINKS[index]) begin
      int link;
      int expected;
      link = INIT_RESET_LINKS[index];
      expected = (index == 0) ? 3 : 2;
      if (peer_init_count[link] - init_before[link] != expected) begin
        fail($sformatf("link down: %0d INITs on link %0d with its second reset %0d link cycles before the INIT repeat, expected %0d",
                       peer_init_count[link] - init_before[link], link, INIT_RESET_LEADS[index], expected));
      end
    end
    if (peer_init_count[1] - init_before[1] != 3 || peer_init_count[2] - init_before[2] != 2 ||
        peer_init_count[6] - init_before[6] != 2) begin
      fail($sformatf("link down: %0d, %0d and %0d INITs on links 1, 2 and 6, expected 3, 2 and 2",
                     peer_init_count[1] - init_before[1], peer_init_count[2] - init_before[2],
                     peer_init_count[6] - init_before[6]));
    end
    if (peer_sync_count[4] - syncs_before != 2 || !lost_read.saw_slverr) begin
      fail($sformatf("link down: %0d SYNCs on link 4 for a lost response with a lost SYNC_ACK, expected 2",
                     peer_sync_count[4] - syncs_before));
    end

    // every port through both in-flight leads
    for (int link = 0; link < 8; link++) begin
      init_before[link] = peer_init_count[link];
      peer_ignore_init[link] = 1;
    end
    start_init_reset_pairs();
    reset_pulse(0, 8'hFF, 0.3);
    wait (init_resets_done == 16);
    wait_links_up(8'hFF, 4000);
    settle(4000, "resets into INIT repeats");
    for (int link = 0; link < 8; link++) begin
      if (peer_init_count[link] - init_before[link] != 3) begin
        fail($sformatf("link down: %0d INITs on link %0d with two resets into its INIT repeats, expected 3",
                       peer_init_count[link] - init_before[link], link));
      end
    end
  endtask

  // core reset alone in mid-traffic
  task automatic reset_request_ignored();
    int acks;
    @(negedge clk_core);
    reg_write = 0;
    reg_addr = ADDR_ID;
    reg_wdata = '0;
    repeat (4) @(negedge clk_core);
    reg_req = 1;
    acks = 0;
    repeat (6) begin
      @(posedge clk_core);
      acks += (reg_ack === 1'b1);
    end
    @(negedge clk_core);
    reg_req = 0;
    if (acks != 0) begin
      fail("register request acknowledged in core reset");
    end
  endtask

  // A request raised as the pin rises is served once the register port is up, within 8 cycles.
  task automatic register_request_at_release();
    int waited;
    @(posedge rst_core_n);
    reg_req = 1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    if (reg_ack !== 1'b1 || waited > 15) begin
      fail($sformatf("register request at the end of core reset acknowledged after %0d cycles", waited));
    end else if (reg_rdata !== ID_VALUE) begin
      fail($sformatf("ID reads %h right after core reset", reg_rdata));
    end
    @(negedge clk_core);
    reg_req = 0;
  endtask

  // Queued during the reset, so that the AXI master presents them in the first cycle after it.
  task automatic queue_first_accesses(output ReadRecord first);
    first = make_read(random_address(0, 0), 2);
    send_read(first);
    send_write(make_write(random_address(1, 0), 1));
  endtask

  task automatic after_core_reset(ReadRecord first);
    wait_done(first, 200);
    if (!first.saw_decerr) begin
      fail("first read after core reset did not get DECERR");
    end
    program_windows();
    wait_links_up(8'hFF, 4000);
  endtask

  task automatic core_reset_round(logic [7:0] links, real delay_ns);
    ReadRecord first;
    int init_before [8];
    for (int link = 0; link < 8; link++) begin
      init_before[link] = peer_init_count[link];
    end
    fork
      reset_pulse(1, links, delay_ns);
      begin
        @(posedge clk_core);
        reset_request_ignored();
        queue_first_accesses(first);
        register_request_at_release();
      end
    join
    after_core_reset(first);
    for (int link = 0; link < 8; link++) begin
      if (peer_init_count[link] == init_before[link]) begin
        fail($sformatf("link %0d sent no INIT after core reset", link));
      end
    end
  endtask

  task automatic test_reset_core();
    peers_default();
    for (int round = 0; round < 3; round++) begin
      start_background(4, 4);
      repeat (rand_range(300, 600)) @(posedge clk_core);
      stop_background();
      core_reset_round(8'h00, core_half_ns * (round % 2));
      start_background(4, 4);
      repeat (300) @(posedge clk_core);
      stop_background();
      settle(8000, $sformatf("core reset %0d", round));
    end
  endtask

  // each link reset alone, swept across the cycles of a crossing
  task automatic test_reset_link();
    peers_default();
    for (int round = 0; round < 2; round++) begin
      for (int link = 0; link < 8; link++) begin
        WriteRecord write;
        start_background(0, 0);
        repeat (100) @(posedge clk_core);
        stop_background();
        drain_queues();
        write = make_write(random_address(link, 0), 3);
        send_write(write);
        while (write.wlast_cycle < 0) begin
          @(posedge clk_core);
        end
        repeat (round * 8 + link) @(posedge clk_core);
        reset_pulse(0, 8'(1 << link), 0.11 * link);
        first_access(link, (link + 1) % 8);
        start_background(0, 0);
        wait_links_up(8'(1 << link), 4000);
        repeat (100) @(posedge clk_core);
        stop_background();
      end
      settle(8000, $sformatf("link resets, round %0d", round));
    end
  endtask

  // every reset together from a random point
  task automatic test_reset_both();
    peers_default();
    for (int round = 0; round < 2; round++) begin
      start_background(4, 4);
      repeat (rand_range(200, 800)) @(posedge clk_core);
      stop_background();
      core_reset_round(8'hFF, rand_range(0, 800) / 1000.0);
      start_background(4, 4);
      repeat (300) @(posedge clk_core);
      stop_background();
      settle(8000, $sformatf("reset of both domains %0d", round));
    end
  endtask

  // The core reset at its minimum length, started in each cycle of a write's and a read's passage
  // to one remote and back: the write through its port's transmit FIFO crossing, and the read's
  // response through the completion crossing to R. Only the swept window is set up again after
  // each reset, so the first accesses, to windows 0 and 1, get DECERR.
  localparam int SWEEP_DEST = 5;

  task automatic sweep_pair(int page, output WriteRecord write, output ReadRecord read);
    write = make_write(window_address(SWEEP_DEST, page, 7, 0), 1);
    read = make_read(window_address(SWEEP_DEST, page, 40, 0), 3);
    send_write(write);
    send_read(read);
  endtask

  task automatic test_reset_sweep();
    WriteRecord write;
    ReadRecord read;
    int span;
    longint start;
    peers_default();
    sweep_pair(0, write, read);
    while (write.aw_cycle < 0 || write.wlast_cycle < 0) begin
      @(posedge clk_core);
    end
    start = write.accept_cycle();
    wait_done(read, 2000);
    span = int'(read.done_cycle - start);
    note($sformatf("reset sweep: the read's last beat is on R %0d cycles after the write is accepted", span));
    settle(4000, "reset sweep, no reset");

    for (int offset = 0; offset <= span + 2; offset++) begin
      ReadRecord first;
      int init_before [8];
      for (int link = 0; link < 8; link++) begin
        init_before[link] = peer_init_count[link];
      end
      sweep_pair(2 * offset + 1, write, read);
      while (write.aw_cycle < 0 || write.wlast_cycle < 0) begin
        @(posedge clk_core);
      end
      while (core_cycle < write.accept_cycle() + offset) begin
        @(posedge clk_core);
      end
      fork
        reset_pulse(1, 8'h00, 0.0);
        begin
          wait (!rst_core_n);
          @(posedge clk_core);
          reset_request_ignored();
          queue_first_accesses(first);
          register_request_at_release();
        end
      join
      wait_done(first, 200);
      if (!first.saw_decerr) begin
        fail($sformatf("reset sweep offset %0d: first read after the core reset did not get DECERR", offset));
      end
      program_window(SWEEP_DEST, window_base(SWEEP_DEST), window_limit(SWEEP_DEST),
                     window_xlate(SWEEP_DEST), SWEEP_DEST, 1);
      wait_links_up(8'hFF, 4000);
      for (int link = 0; link < 8; link++) begin
        if (peer_init_count[link] == init_before[link]) begin
          fail($sformatf("reset sweep offset %0d: link %0d sent no INIT after the core reset", offset, link));
        end
      end
      note($sformatf("reset sweep offset %0d: the write %0s the remote, the read %0s", offset,
                     write.delivered ? "reached" : "never reached",
                     read.done_cycle >= 0 ? "completed" : read.matched ? "lost its response" : "never reached it"));
      sweep_pair(2 * offset + 2, write, read);
      settle(4000, $sformatf("reset sweep offset %0d", offset));
      if (write.bresp != RESP_OKAY || !write.delivered || !read.saw_okay || read.saw_slverr) begin
        fail($sformatf("reset sweep offset %0d: traffic after the reset not carried (B %0d, read %0s)", offset,
                       write.bresp, read.saw_okay && !read.saw_slverr ? "OKAY" : "failed"));
      end
    end
    program_windows();
  endtask

  // Core and link resets, each at its minimum length and then held for its extra time, with every
  // link pin falling lead_ns after the core pin (before it when lead_ns is negative). Each pin is
  // released on its own count of edges, so the resets can start and end in either order, overlap or
  // follow each other.
  task automatic hold_port(int link, int allowance);
    if (!port_in_reset[link]) begin
      port_in_reset[link] = 1;
      port_reset_edges[link] = 0;
      port_reset_allowance[link] = allowance;
    end
    link_down_begin(link, core_cycle);
    peer_port_reset[link] = 1;
  endtask

  bit core_pin_low;
  bit links_pin_low;
  realtime core_pin_rise;
  realtime links_pin_rise;

  // Each branch counts its own edges inline, because the simulator shares a task's arguments between
  // concurrent calls (see reset_into_init).
  task automatic reset_pair(real lead_ns, real core_extra_ns, real link_extra_ns);
    fork
      begin
        int core_edges;
        int link_edges [8];
        logic core_before;
        logic [7:0] link_before;
        bit done;
        if (lead_ns < 0.0) begin
          #(-lead_ns);
        end
        rst_core_n = 0;
        core_pin_low = 1;
        core_reset_flush(core_cycle);
        window_reset(core_cycle);
        for (int link = 0; link < 8; link++) begin
          hold_port(link, 12);
        end
        core_before = clk_core;
        link_before = clk_lnk;
        core_edges = 0;
        link_edges = '{default: 0};
        done = 0;
        while (!done) begin
          @(clk_core or clk_lnk);
          if (clk_core && !core_before) begin
            core_edges++;
          end
          for (int link = 0; link < 8; link++) begin
            if (clk_lnk[link] && !link_before[link]) begin
              link_edges[link]++;
            end
          end
          core_before = clk_core;
          link_before = clk_lnk;
          done = core_edges >= 16;
          for (int link = 0; link < 8; link++) begin
            if (link_edges[link] < 16) begin
              done = 0;
            end
          end
        end
        if (core_extra_ns > 0.0) begin
          #(core_extra_ns);
        end
        @(negedge clk_core);
        rst_core_n = 1;
        core_pin_low = 0;
        core_pin_rise = $realtime;
        for (int link = 0; link < 8; link++) begin
          port_in_reset[link] = links_pin_low;
        end
      end
      begin
        int core_count;
        int link_count [8];
        logic core_last;
        logic [7:0] link_last;
        bit finished;
        if (lead_ns > 0.0) begin
          #(lead_ns);
        end
        rst_lnk_n = '0;
        links_pin_low = 1;
        for (int link = 0; link < 8; link++) begin
          hold_port(link, 4);
        end
        core_last = clk_core;
        link_last = clk_lnk;
        core_count = 0;
        link_count = '{default: 0};
        finished = 0;
        while (!finished) begin
          @(clk_core or clk_lnk);
          if (clk_core && !core_last) begin
            core_count++;
          end
          for (int link = 0; link < 8; link++) begin
            if (clk_lnk[link] && !link_last[link]) begin
              link_count[link]++;
            end
          end
          core_last = clk_core;
          link_last = clk_lnk;
          finished = core_count >= 16;
          for (int link = 0; link < 8; link++) begin
            if (link_count[link] < 16) begin
              finished = 0;
            end
          end
        end
        #(0.02 + link_extra_ns);
        rst_lnk_n = '1;
        links_pin_low = 0;
        links_pin_rise = $realtime;
        for (int link = 0; link < 8; link++) begin
          port_in_reset[link] = core_pin_low;
        end
      end
    join
  endtask

  // From 24 ns of link first to 24 ns of core first, through overlaps that end either way round. In
  // the last two rounds one reset is held 24 ns longer with the other inside it.
  real order_leads [15] = '{-24.0, -16.0, -12.0, -8.0, -4.0, -1.0, 0.0, 1.0, 4.0, 8.0, 12.0, 16.0, 24.0,
                            -2.0, 2.0};
  real order_core_extra [15] = '{14: 24.0, default: 0.0};
  real order_link_extra [15] = '{13: 24.0, default: 0.0};

  task automatic test_reset_orders();
    peers_default();
    foreach (order_leads[round]) begin
      ReadRecord first;
      int init_before [8];
      real lead_ns;
      lead_ns = order_leads[round];
      for (int link = 0; link < 8; link++) begin
        init_before[link] = peer_init_count[link];
      end
      start_background(0, 0);
      repeat (rand_range(100, 300)) @(posedge clk_core);
      stop_background();
      @(negedge clk_core);
      #(0.05 * round);
      fork
        reset_pair(lead_ns, order_core_extra[round], order_link_extra[round]);
        begin
          wait (core_pin_low);
          @(posedge clk_core);
          reset_request_ignored();
          queue_first_accesses(first);
          register_request_at_release();
        end
      join
      note($sformatf("reset orders: link pins fall %0.1f ns after the core pin and rise %0.2f ns after it",
                     lead_ns, links_pin_rise - core_pin_rise));
      after_core_reset(first);
      for (int link = 0; link < 8; link++) begin
        if (peer_init_count[link] == init_before[link]) begin
          fail($sformatf("reset orders, links %0.1f ns after the core: link %0d sent no INIT", lead_ns, link));
        end
      end
      start_background(4, 4);
      repeat (200) @(posedge clk_core);
      stop_background();
      settle(8000, $sformatf("reset orders, links %0.1f ns after the core", lead_ns));
    end
  endtask

  // register map, semaphores, counters and window changes under traffic
  localparam logic [15:0] UNUSED [8] = '{16'h000C, 16'h0010, 16'h0180, 16'h01F0, 16'h0300, 16'h0480,
                                         16'h0800, 16'hFFFC};

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    peers_default();

    // identification, timeout and link state
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_ID | 16'h3, ID_VALUE, "ID with address bits 1:0 set");
    expect_register(ADDR_TIMEOUT, 32'h40, "TIMEOUT after reset");
    reg_write32(ADDR_TIMEOUT, 32'hABCD_1234);
    expect_register(ADDR_TIMEOUT, 32'h1234, "TIMEOUT");
    reg_write32(ADDR_TIMEOUT, 32'h40);
    expect_register(ADDR_LINK_UP, 32'hFF, "LINK_UP");

    // unused addresses
    foreach (UNUSED[index]) begin
      reg_write32(UNUSED[index], 32'hFFFF_FFFF);
      expect_register(UNUSED[index], 32'h0, "unused address");
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after writes elsewhere");
    for (int link = 0; link < 8; link++) begin
      for (int counter = 0; counter < 4; counter++) begin
        expect_register(counter_address(link, counter), 32'h0, "counter");
      end
    end

    // window registers
    for (int w = 0; w < 9; w++) begin
      expect_register(window_register(w, 0), 32'(window_base(w)), "WIN_BASE");
      expect_register(window_register(w, 1), 32'(window_limit(w)), "WIN_LIMIT");
      expect_register(window_register(w, 2), 32'(window_xlate(w)), "WIN_XLATE");
      expect_register(window_register(w, 3), {25'b0, 3'(w % 8), 4'b0001}, "WIN_CTRL");
    end
    for (int w = 12; w < 16; w++) begin
      for (int field = 0; field < 3; field++) begin
        pattern = rand32();
        reg_write32(window_register(w, field), pattern);
        expect_register(window_register(w, field), {4'b0, pattern[27:0]}, "window field");
      end
      reg_write32(window_register(w, 3), 32'hFFFF_FF8E);
      expect_register(window_register(w, 3), 32'h0000_0000, "WIN_CTRL bits outside ENABLE and DEST");
      reg_write32(window_register(w, 3), 32'h0000_0070);
      expect_register(window_register(w, 3), 32'h0000_0070, "WIN_CTRL DEST");
      reg_write32(window_register(w, 3), 32'h0);
    end

    // semaphores
    for (int s = 0; s < 32; s++) begin
      expect_register(semaphore_address(s), 32'h0, "free semaphore");
      expect_register(semaphore_address(s), 32'h1, "taken semaphore");
      reg_write32(semaphore_address(s), 32'hFFFF_FFFE);
      if (s % 8 == 3) begin
        expect_register(semaphore_address(s), 32'h0, "semaphore after a write of 0");
        reg_write32(semaphore_address(s), 32'h1);
        expect_register(semaphore_address(s), 32'h1, "semaphore after a write of 1");
        reg_write32(semaphore_address(s), 32'h0);
      end
    end
    for (int s = 0; s < 32; s += 5) begin
      expect_register(semaphore_address(s), 32'h0, "semaphore released by a write of 0");
      reg_write32(semaphore_address(s), 32'h0);
    end

    // counters count and clear
    reg_write32(ADDR_TIMEOUT, 32'h8);
    for (int index = 0; index < 3; index++) begin
      faulty_read(6, FAULT_CORRUPT_HEADER, 0);
    end
    faulty_read(6, FAULT_DELAY, 400);
    settle(4000, "counters");
    check_counters("registers");
    reg_write32(ADDR_TIMEOUT, 32'h40);

    // Windows change while lookups run. Window 9 comes and goes with a translation that wraps,
    // window 10 overlaps the end of window 1, and window 11 maps a range for a while. Since an
    // earlier handshake may see either value, each range has one mapping at most.
    fork
      begin
        program_window(9, 28'h0B00000, 28'h0B00003, 28'h0FFFFFE, 5, 1);
        program_window(10, window_base(1) + 28'h0000FFE, window_base(1) + 28'h0001001, 28'h0500000, 6, 1);
        reg_write32(window_register(9, 3), 32'h0);
        program_window(11, 28'h0C00000, 28'h0C00003, 28'h0000123, 2, 1);
        reg_write32(window_register(10, 3), 32'h0);
        reg_write32(window_register(11, 3), 32'h0);
      end
      begin
        for (int index = 0; index < 400; index++) begin
          logic [27:0] granule;
          case (index % 6)
            0: granule = 28'h0B00000 + 28'(rand_range(0, 4));
            5: granule = 28'h0C00000 + 28'(rand_range(0, 4));
            1: granule = window_base(1) + 28'h0000FFE + 28'(rand_range(0, 3));
            2: granule = window_limit(2) + 28'(rand_range(0, 1));
            3: granule = window_base(4) - 28'(rand_range(0, 1));
            default: granule = window_base(rand_range(0, 7)) + 28'(rand_range(0, 3));
          endcase
          wait_for_room(4);
          if (chance(50)) begin
            send_write(make_write({granule, 6'(rand_range(0, 63)), 6'h0}, 3));
          end else begin
            send_read(make_read({granule, 6'(rand_range(0, 63)), 6'h0}, 3));
          end
          repeat (rand_range(0, 3)) @(posedge clk_core);
        end
      end
    join
    settle(8000, "window changes");

    // Window 9 is disabled under a stream of lookups, one a cycle, so that one of them reads the
    // table just before the write takes effect and picks its destination just after. Its DEST is
    // odd, and that lookup must still use all of the old entry.
    for (int round = 0; round < 3; round++) begin
      program_window(9, 28'h0B00000, 28'h0B00003, 28'h0FFFFFE, 5, 1);
      fork
        begin
          repeat (round) @(posedge clk_core);
          reg_write32(window_register(9, 3), 32'h0);
        end
        for (int index = 0; index < 20; index++) begin
          logic [39:0] address;
          address = {28'h0B00000 + 28'(index % 4), 6'(index), 6'h0};
          send_read(make_read(address, 0));
          send_write(make_write(address, 0));
        end
      join
      settle(4000, "window disabled under lookups");
    end
  endtask

  // The interface (section Throughput and latency) bounds next-in-order beats at the pins. Once
  // the last flit of a response is on the link pins in link cycle t, with every earlier beat
  // handshaken and RREADY high, beat b must be on R within 3 link cycles and 12 + b core cycles
  // after t. Each round has 16 reads, two per port, whose responses all complete together, and
  // its first read is the one the bound covers.
  task automatic test_latency();
    int checked;
    real worst;
    peers_default();
    for (int link = 0; link < 8; link++) begin
      peer_latency_min[link] = 1;
      peer_latency_max[link] = 1;
    end
    checked = 0;
    worst = 1.0e9;
    for (int round = 0; round < 8; round++) begin
      ReadRecord reads [$];
      int reads_before [8];
      bit all_in;
      int waited;
      real previous_done;
      if (round % 2 == 1) begin
        send_read(make_read(random_address(0, 0), 0));
        wait_idle(2000, "latency alignment");
      end
      for (int link = 0; link < 8; link++) begin
        reads_before[link] = peer_read_count[link];
        peer_hold[link] = 1;
      end
      for (int index = 0; index < 16; index++) begin
        ReadRecord read;
        read = make_read(random_address((round + index) % 8, 0), 3);
        reads.push_back(read);
        send_read(read);
      end
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        all_in = 1;
        for (int link = 0; link < 8; link++) begin
          if (peer_read_count[link] - reads_before[link] < 2) begin
            all_in = 0;
          end
        end
      end while (!all_in && waited < 2000);
      if (!all_in) begin
        fail($sformatf("latency: round %0d, the reads did not reach every remote", round));
      end
      repeat (20) @(posedge clk_core);
      for (int link = 0; link < 8; link++) begin
        peer_hold[link] = 0;
      end
      wait_idle(2000, "latency reads");

      previous_done = -1.0;
      foreach (reads[index]) begin
        ReadRecord read;
        real pins_end;
        read = reads[index];
        pins_end = read.rsp_sent_ns + link_period_ns[read.dest];
        if (read.rsp_sent_ns >= 0.0 && previous_done <= pins_end) begin
          for (int beat = 0; beat < 4; beat++) begin
            real deadline;
            deadline = pins_end + 3.0 * link_period_ns[read.dest] + (12 + beat) * core_period_ns +
                       0.01;
            if (deadline - read.beat_ns[beat] < worst) begin
              worst = deadline - read.beat_ns[beat];
            end
            if (read.beat_ns[beat] > deadline) begin
              fail($sformatf("latency: read %0d of round %0d beat %0d on R %0.2f ns after its response, bound %0.2f ns",
                             index, round, beat, read.beat_ns[beat] - read.rsp_sent_ns,
                             deadline - read.rsp_sent_ns));
            end
            checked++;
          end
        end
        previous_done = read.beat_ns[3];
      end
    end
    note($sformatf("latency: %0d beats checked, least margin %0.2f ns", checked, worst));
    if (checked < 32) begin
      fail($sformatf("latency: only %0d beats met the conditions of the bound", checked));
    end
    settle(2000, "latency");
  endtask

  // Sixteen reads to a slow remote fill its tracker and its bank and hold the last of them at the fence stage. A
  // read to another destination waits behind them while 160 writes to a third destination commit, more than half
  // the range of the 8-bit counts that the fence compares. Cycle 0 is the first AR handshake.
  localparam int FENCE_SLOW_DEST = 0;
  localparam int FENCE_READ_DEST = 1;
  localparam int FENCE_WRITE_DEST = 2;
  localparam int FENCE_SLOW_READS = 16;
  localparam int FENCE_WRITES = 160;
  localparam int FENCE_SLOW_LATENCY = 700;

  // Two rounds of the slow remote's latency bring the last read back after about 1650 cycles.
  localparam int FENCE_RETURN_LIMIT = 3000;

  // The read behind has nothing ahead of it once the last slow read has left the fence stage, which is before
  // that read reaches its remote.
  localparam int FENCE_SEND_MARGIN = 16;

  function automatic string cycle_text(longint cycle, longint origin);
    return (cycle < 0) ? "never" : $sformatf("in cycle %0d", cycle - origin);
  endfunction

  task automatic test_fence_wrap();
    ReadRecord slow [$];
    ReadRecord last_slow;
    ReadRecord behind;
    WriteRecord writes [$];
    longint start;
    longint first_ar;
    int slow_sent;
    int okay_writes;
    int committed_while_held;
    peers_default();
    peer_latency_min[FENCE_SLOW_DEST] = FENCE_SLOW_LATENCY;
    peer_latency_max[FENCE_SLOW_DEST] = FENCE_SLOW_LATENCY;
    mark_link_counts();

    // reads, the read behind them, then writes
    start = core_cycle + 4;
    for (int index = 0; index < FENCE_SLOW_READS; index++) begin
      ReadRecord read;
      read = make_read(random_address(FENCE_SLOW_DEST, 0), 0);
      read.ar_not_before = start + index;
      slow.push_back(read);
      send_read(read);
    end
    behind = make_read(random_address(FENCE_READ_DEST, 0), 0);
    behind.ar_not_before = start + FENCE_SLOW_READS;
    send_read(behind);
    for (int index = 0; index < FENCE_WRITES; index++) begin
      WriteRecord write;
      write = make_write(random_address(FENCE_WRITE_DEST, 0), 0);
      write.aw_not_before = start + FENCE_SLOW_READS + 1 + index;
      write.w_not_before = write.aw_not_before;
      writes.push_back(write);
      send_write(write);
    end
    wait_done(behind, FENCE_RETURN_LIMIT);
    last_slow = slow[FENCE_SLOW_READS - 1];

    // AR handshakes one a cycle
    first_ar = slow[0].ar_cycle;
    foreach (slow[index]) begin
      if (slow[index].ar_cycle < 0 || slow[index].ar_cycle != first_ar + index) begin
        fail($sformatf("fence_wrap: read %0d to destination %0d has its AR in cycle %0d, not %0d", index,
                       FENCE_SLOW_DEST, slow[index].ar_cycle - first_ar, index));
      end
    end
    if (behind.ar_cycle != first_ar + FENCE_SLOW_READS) begin
      fail($sformatf("fence_wrap: the read to destination %0d has its AR in cycle %0d, not %0d", FENCE_READ_DEST,
                     behind.ar_cycle - first_ar, FENCE_SLOW_READS));
    end

    // read behind sent once the reads ahead of it have left
    slow_sent = 0;
    foreach (slow[index]) begin
      slow_sent += slow[index].matched ? 1 : 0;
    end
    if (slow_sent < FENCE_SLOW_READS) begin
      fail($sformatf("fence_wrap: %0d of %0d reads to destination %0d reached its remote by cycle %0d", slow_sent,
                     FENCE_SLOW_READS, FENCE_SLOW_DEST, core_cycle - first_ar));
    end
    if (!behind.matched) begin
      fail($sformatf("fence_wrap: the read to destination %0d (AR in cycle %0d) did not reach its remote by cycle %0d",
                     FENCE_READ_DEST, behind.ar_cycle - first_ar, core_cycle - first_ar));
    end else if (last_slow.matched && behind.read_cycle > last_slow.read_cycle + FENCE_SEND_MARGIN) begin
      fail($sformatf("fence_wrap: the read to destination %0d reached its remote in cycle %0d, %0d cycles after the last read ahead of it reached remote %0d, bound %0d",
                     FENCE_READ_DEST, behind.read_cycle - first_ar, behind.read_cycle - last_slow.read_cycle,
                     FENCE_SLOW_DEST, FENCE_SEND_MARGIN));
    end

    // every read returns its data in issue order
    if (behind.done_cycle < 0) begin
      fail($sformatf("fence_wrap: the read to destination %0d (AR in cycle %0d) has not returned by cycle %0d",
                     FENCE_READ_DEST, behind.ar_cycle - first_ar, core_cycle - first_ar));
    end else if (!behind.saw_okay || behind.beats_matched != 1) begin
      fail($sformatf("fence_wrap: the read to destination %0d returned without its remote's data",
                     FENCE_READ_DEST));
    end
    foreach (slow[index]) begin
      if (slow[index].done_cycle < 0 || !slow[index].saw_okay || slow[index].beats_matched != 1) begin
        fail($sformatf("fence_wrap: read %0d to destination %0d did not return OKAY with its remote's data", index,
                       FENCE_SLOW_DEST));
      end else if (behind.done_cycle >= 0 && slow[index].done_cycle >= behind.done_cycle) begin
        fail($sformatf("fence_wrap: read %0d to destination %0d returned after the read behind it", index,
                       FENCE_SLOW_DEST));
      end
    end

    // every write OKAY
    okay_writes = 0;
    committed_while_held = 0;
    foreach (writes[index]) begin
      if (writes[index].b_seen && writes[index].bresp == RESP_OKAY) begin
        okay_writes++;
        if (!behind.matched || writes[index].b_cycle < behind.read_cycle) begin
          committed_while_held++;
        end
      end
    end
    if (okay_writes != FENCE_WRITES) begin
      fail($sformatf("fence_wrap: %0d of %0d writes to destination %0d got OKAY", okay_writes, FENCE_WRITES,
                     FENCE_WRITE_DEST));
    end
    note($sformatf("fence_wrap: first write accepted %s, last %s, %0d writes with OKAY before the read to destination %0d reached its remote",
                   cycle_text(writes[0].accept_cycle(), first_ar),
                   cycle_text(writes[FENCE_WRITES - 1].accept_cycle(), first_ar), committed_while_held,
                   FENCE_READ_DEST));
    note($sformatf("fence_wrap: first read to destination %0d at its remote %s and on R %s, last at its remote %s and on R %s",
                   FENCE_SLOW_DEST, cycle_text(slow[0].read_cycle, first_ar),
                   cycle_text(slow[0].done_cycle, first_ar), cycle_text(last_slow.read_cycle, first_ar),
                   cycle_text(last_slow.done_cycle, first_ar)));
    note($sformatf("fence_wrap: the read to destination %0d at its remote %s and on R %s", FENCE_READ_DEST,
                   cycle_text(behind.read_cycle, first_ar), cycle_text(behind.done_cycle, first_ar)));
    settle(2000, "fence_wrap");
    expect_links_steady("fence_wrap");
  endtask

  // handshakes at the start of a core reset

  // reset_edge watches the handshake outputs from time 0, so the power-on reset is its first case. Edges are the
  // rising edges of clk_core after the pin falls, or from time 0 at power-on.
  localparam int HANDSHAKE_EDGE = 3;
  localparam string HANDSHAKE_NAMES [6] = '{"s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
                                            "s_axi_rvalid", "reg_ack"};

  logic [5:0] handshakes;
  assign handshakes = {reg_ack, s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready};

  bit handshake_watch;
  string handshake_case = "power-on";
  int reset_edges = 0;
  int handshake_edges_checked = 0;
  logic [5:0] handshakes_at_edge;
  logic [5:0] handshakes_early [1:2];
  real edge_before_fall_ns;

  initial begin
    handshake_watch = $test$plusargs("test=reset_edge");
  end

  function automatic string handshake_text(logic [5:0] value);
    string text;
    text = "";
    for (int index = 0; index < 6; index++) begin
      if (value[index] !== 1'b0) begin
        text = {text, (text == "") ? "" : " ", HANDSHAKE_NAMES[index]};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      reset_edges = 0;
      edge_before_fall_ns = $realtime;
    end else begin
      reset_edges++;
      if (reset_edges < HANDSHAKE_EDGE) begin
        handshakes_early[reset_edges] = handshakes;
      end else if (handshake_watch) begin
        handshake_edges_checked++;
        if (handshakes !== '0) begin
          fail($sformatf("reset_edge %s: %s high at edge %0d of the core reset", handshake_case,
                         handshake_text(handshakes), reset_edges));
        end
        if (reg_rdata !== '0) begin
          fail($sformatf("reset_edge %s: reg_rdata %h, not zero, at edge %0d of the core reset", handshake_case,
                         reg_rdata, reset_edges));
        end
      end
    end
    handshakes_at_edge = handshakes;
  end

  function automatic bit readies_open();
    return handshakes_at_edge[2:0] === 3'b111;
  endfunction

  function automatic int core_period_ps();
    return 2 * int'(core_half_ns * 1000.0);
  endfunction

  // Returns 50 ps after the first rising edge at which AWREADY, WREADY and ARREADY were all high.
  task automatic wait_open_edge(string name);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      #0.05;
      waited++;
    end while (!readies_open() && waited < 200);
    if (!readies_open()) begin
      fail($sformatf("reset_edge %s: AWREADY, WREADY and ARREADY not all high at any of %0d edges", name, waited));
    end
  endtask

  // a write and a read to each of three destinations, all carried with OKAY
  task automatic expect_carried(string name);
    WriteRecord writes [3];
    ReadRecord reads [3];
    for (int index = 0; index < 3; index++) begin
      int dest;
      dest = rand_range(0, 7);
      writes[index] = make_write(random_address(dest, 0), rand_range(0, 3));
      reads[index] = make_read(random_address(dest, 0), rand_range(0, 3));
      send_write(writes[index]);
      send_read(reads[index]);
    end
    settle(4000, $sformatf("reset_edge %s", name));
    for (int index = 0; index < 3; index++) begin
      if (!writes[index].b_seen || writes[index].bresp != RESP_OKAY || !writes[index].delivered) begin
        fail($sformatf("reset_edge %s: write to destination %0d after the reset not carried (B %0s, resp %0d)",
                       name, writes[index].dest, writes[index].b_seen ? "seen" : "missing", writes[index].bresp));
      end
      if (reads[index].done_cycle < 0 || !reads[index].saw_okay || reads[index].saw_slverr ||
          reads[index].saw_decerr) begin
        fail($sformatf("reset_edge %s: read from destination %0d after the reset not carried", name,
                       reads[index].dest));
      end
    end
  endtask

  // The pin falls offset_ps after the rising edge just passed (edge 0), with the AXI4 VALIDs. reg_req falls with
  // it too, unless hold_request, when the master keeps it up until it sees reg_ack or until edge 5, as a master
  // outside the core reset would. The reset lasts its minimum length, and the first accesses after it follow.
  task automatic core_reset_at(string name, int offset_ps, bit hold_request);
    ReadRecord first;
    logic [5:0] edge_zero;
    int checked_before;
    int offset_done_ps;
    int fall_ps;
    edge_zero = handshakes_at_edge;
    if (!readies_open()) begin
      fail($sformatf("reset_edge %s: readies at the edge before the fall were %s, not all three", name,
                     handshake_text(handshakes_at_edge & 6'b000111)));
    end
    offset_done_ps = int'(($realtime - edge_before_fall_ns) * 1000.0);
    #((offset_ps - offset_done_ps) / 1000.0);
    fall_ps = int'(($realtime - edge_before_fall_ns) * 1000.0);
    if (fall_ps < 150 || fall_ps > core_period_ps() - 150) begin
      fail($sformatf("reset_edge %s: the pin falls %0d ps after edge 0, closer than 150 ps to an edge", name,
                     fall_ps));
    end

    // fall
    background_on = 0;
    handshake_case = name;
    checked_before = handshake_edges_checked;
    if (!hold_request) begin
      reg_req = 0;
    end
    fork
      reset_hold(1, 8'h00);
      begin
        wait (!rst_core_n);
        for (int edge_index = 1; hold_request && reg_req && edge_index <= 5; edge_index++) begin
          @(posedge clk_core);
          if (reg_ack === 1'b1 || edge_index == 5) begin
            @(negedge clk_core);
            reg_req = 0;
          end
        end
        @(posedge clk_core);
        queue_first_accesses(first);
        register_request_at_release();
      end
    join
    note($sformatf("reset_edge %s: pin fell %0d ps after edge 0, high at edge 0: %s, edge 1: %s, edge 2: %s, %0d edges from edge %0d checked",
                   name, fall_ps, handshake_text(edge_zero), handshake_text(handshakes_early[1]),
                   handshake_text(handshakes_early[2]), handshake_edges_checked - checked_before, HANDSHAKE_EDGE));

    // up again
    after_core_reset(first);
    expect_carried(name);
  endtask

  task automatic traffic_reset_round(int round);
    string name;
    name = $sformatf("mid-traffic %0d", round);
    @(negedge clk_core);
    reg_write = 0;
    reg_addr = ADDR_ID;
    reg_wdata = '0;
    start_background(4, 4);
    repeat (rand_range(100, 300)) @(posedge clk_core);
    wait_open_edge(name);
    core_reset_at(name, rand_range(151, core_period_ps() - 151), 0);
  endtask

  // lead is the number of rising edges that see reg_req high before the pin falls. An attempt whose edge before
  // the fall has a ready low completes its access and starts again, so that every round begins with open readies.
  task automatic register_reset_round(int lead, bit hold_request);
    string name;
    name = $sformatf("register access, lead %0d, request %0s", lead, hold_request ? "held" : "dropped");
    start_background(0, 0);
    repeat (rand_range(100, 200)) @(posedge clk_core);
    for (int attempt = 0; attempt < 10; attempt++) begin
      bit acknowledged;
      int waited;
      logic [5:0] edge_zero;
      @(negedge clk_core);
      reg_write = 0;
      reg_addr = ADDR_ID;
      reg_wdata = '0;
      repeat (4) @(negedge clk_core);

      // raised in the cycle of the fall
      if (lead == 0) begin
        wait_open_edge(name);
        @(negedge clk_core);
        reg_req = 1;
        core_reset_at(name, rand_range(core_period_ps() / 2 + 10, core_period_ps() - 151), hold_request);
        return;
      end

      // raised lead edges before the fall
      reg_req = 1;
      acknowledged = 0;
      for (int edge_index = 0; edge_index < lead; edge_index++) begin
        @(posedge clk_core);
        #0.05;
        acknowledged |= handshakes_at_edge[5];
      end
      if (acknowledged) begin
        fail($sformatf("reset_edge %s: reg_ack came within %0d edges of reg_req", name, lead));
      end
      if (readies_open() || attempt == 9) begin
        core_reset_at(name, rand_range(151, core_period_ps() - 151), hold_request);
        return;
      end
      edge_zero = handshakes_at_edge;

      // readies closed, so the access completes
      waited = 0;
      while (!acknowledged && waited < 8) begin
        @(posedge clk_core);
        #0.05;
        acknowledged = handshakes_at_edge[5];
        waited++;
      end
      @(negedge clk_core);
      reg_req = 0;
      note($sformatf("reset_edge %s: attempt %0d found only %s high at edge 0, so it starts again", name, attempt,
                     handshake_text(edge_zero & 6'b000111)));
    end
  endtask

  task automatic test_reset_edge();
    peers_default();
    valids_drop_at_reset = 1;

    // power-on, checked from time 0
    note($sformatf("reset_edge power-on: high at edge 1: %s, edge 2: %s, %0d edges from edge %0d checked",
                   handshake_text(handshakes_early[1]), handshake_text(handshakes_early[2]), handshake_edges_checked,
                   HANDSHAKE_EDGE));
    expect_carried("power-on");

    // mid-traffic
    for (int round = 1; round <= 3; round++) begin
      traffic_reset_round(round);
    end

    // register access in progress
    register_reset_round(0, 1);
    register_reset_round(1, 0);
    register_reset_round(1, 1);
    register_reset_round(2, 0);
    register_reset_round(2, 1);

    start_background(0, 0);
    repeat (200) @(posedge clk_core);
    stop_background();
  endtask

  // run control

  // {sop, flit, crc} from the CRC table of the interface, section CRC
  localparam logic [80:0] CRC_VECTORS [6] = '{
    {1'b0, 64'h0000000000000000, 16'h627C},
    {1'b1, 64'h0000000000000000, 16'h895F},
    {1'b1, 64'h3000010000000000, 16'h8A23},
    {1'b1, 64'h2CB0001234567840, 16'h926F},
    {1'b1, 64'h8CB0000000000000, 16'h971D},
    {1'b0, 64'h0123456789ABCDEF, 16'hCB29}
  };
  // The longest run simulates about 16 us, so a run that hangs fails well inside the time budget.
  localparam real WATCHDOG_NS = 30_000.0;

  initial begin
    string test;
    int seed;
    crc_init();
    foreach (CRC_VECTORS[index]) begin
      if (crc16(CRC_VECTORS[index][80], CRC_VECTORS[index][79:16]) != CRC_VECTORS[index][15:0]) begin
        $fatal(1, "bench: CRC model fails the vector %h", CRC_VECTORS[index]);
      end
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed * 7919 + test.len());
    note($sformatf("run %s seed %0d, core period %0.4f ns", test, seed, core_period_ns));

    initial_reset();
    program_windows();
    wait_links_up(8'hFF, 4000);

    case (test)
      "workload": test_workload();
      "random": test_random();
      "ordering": test_ordering();
      "errors": test_errors();
      "credits": test_credits();
      "link_down": test_link_down();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "reset_orders": test_reset_orders();
      "registers": test_registers();
      "latency": test_latency();
      "fence_wrap": test_fence_wrap();
      "reset_edge": test_reset_edge();
      default: fail($sformatf("no run named %s", test));
    endcase

    settle(4000, "end of run");
    note($sformatf("latency bound checked on %0d beats", latency_beats_checked));
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
