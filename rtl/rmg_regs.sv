// Register port. A request is seen one cycle after reg_req rises, and its read value is captured at the end of that
// cycle from address and data that the master has held for at least four cycles, so every path from reg_addr,
// reg_write and reg_wdata is a four-cycle multicycle path. reg_ack follows in the next cycle, and every write effect,
// including the set of a semaphore read, lands at the end of the ack cycle. The port holds the timeout setting, the
// status counters and the semaphores, and passes window table accesses to the window unit.
module rmg_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // register port
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // window table
  output logic             win_write,
  output logic [3:0]       win_index,
  output logic [1:0]       win_field,
  output logic [31:0]      win_wdata,
  output logic [3:0]       win_read_index,
  output logic [1:0]       win_read_field,
  input  logic [31:0]      win_read_data,

  // configuration and status
  output logic [15:0]      cfg_timeout,
  input  logic [7:0]       link_up,
  input  logic [7:0]       crc_error,
  input  logic [7:0]       timeout,
  input  logic [7:0]       stale,
  input  logic [7:0]       discard
);

  localparam logic [31:0] ID_VALUE = 32'h524D_4701;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0040;

  // request handshake
  logic request_seen;
  logic request_done;
  logic action;
  logic write_strobe;

  assign action = request_seen & ~request_done;
  assign write_strobe = reg_ack & reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      request_done <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_seen <= reg_req;
      request_done <= request_seen;
      reg_ack <= action;
    end
  end

  // address decode
  logic select_id;
  logic select_timeout;
  logic select_link_up;
  logic select_counter;
  logic select_window;
  logic select_semaphore;

  assign select_id = reg_addr[15:2] == 14'h0000;
  assign select_timeout = reg_addr[15:2] == 14'h0001;
  assign select_link_up = reg_addr[15:2] == 14'h0002;
  assign select_counter = reg_addr[15:7] == 9'h002;
  assign select_window = reg_addr[15:8] == 8'h02;
  assign select_semaphore = reg_addr[15:7] == 9'h008;

  // window table
  assign win_index = reg_addr[7:4];
  assign win_field = reg_addr[3:2];
  assign win_wdata = reg_wdata;
  assign win_read_index = reg_addr[7:4];
  assign win_read_field = reg_addr[3:2];

  assign win_write = write_strobe & select_window;

  // timeout setting
  logic timeout_clk;

  rmg_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (~rst_n | (write_strobe & select_timeout)),
    .test_enable (test_mode),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
    end else begin
      cfg_timeout <= reg_wdata[15:0];
    end
  end

  // status counters, kinds 0 to 3: CRC errors, timeouts, stale responses, discards
  // An event in the cycle of a clearing write is kept, so the counter restarts at one. Each counter is clocked
  // only on a reset, a clear or an event below saturation, which takes the place of an enable mux.
  logic [31:0] counter_event;
  logic [15:0] counter [8][4];
  logic        counter_clear;
  logic [2:0]  counter_port;
  logic [1:0]  counter_kind;

  assign counter_clear = write_strobe & select_counter;
  assign counter_port = reg_addr[6:4];
  assign counter_kind = reg_addr[3:2];

  for (genvar port = 0; port < 8; port++) begin : g_event
    assign counter_event[4 * port +: 4] = {discard[port], stale[port], timeout[port], crc_error[port]};
  end

  for (genvar port = 0; port < 8; port++) begin : g_port
    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      logic        clear;
      logic        count_event;
      logic        count_clk;
      logic [15:0] count;

      assign clear = counter_clear & (counter_port == 3'(port)) & (counter_kind == 2'(kind));
      assign count_event = counter_event[4 * port + kind];

      rmg_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | clear | (count_event & (count != 16'hFFFF))),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          count <= 16'd0;
        end else if (clear) begin
          count <= {15'd0, count_event};
        end else begin
          count <= count + 16'd1;
        end
      end

      assign counter[port][kind] = count;
    end
  end

  // counter read, an AND-OR of decoded selects
  logic [15:0] counter_value;

  always_comb begin
    counter_value = '0;
    for (int port = 0; port < 8; port++) begin
      for (int kind = 0; kind < 4; kind++) begin
        logic hit;
        hit = (counter_port == 3'(port)) & (counter_kind == 2'(kind));
        counter_value = counter_value | (counter[port][kind] & {16{hit}});
      end
    end
  end

  // semaphores
  logic semaphore_value;

  rmg_semaphores u_semaphores (
    .clk         (clk),
    .rst_n       (rst_n),
    .access      (reg_ack & select_semaphore),
    .write       (reg_write),
    .index       (reg_addr[6:2]),
    .write_value (reg_wdata[0]),
    .value       (semaphore_value)
  );

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_timeout) begin
      read_value = {16'd0, cfg_timeout};
    end
    if (select_link_up) begin
      read_value = {24'd0, link_up};
    end
    if (select_counter) begin
      read_value = {16'd0, counter_value};
    end
    if (select_window) begin
      read_value = win_read_data;
    end
    if (select_semaphore) begin
      read_value = {31'd0, semaphore_value};
    end
  end

  // Outside the ack cycle reg_rdata is zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= (action & ~reg_write) ? read_value : 32'd0;
    end
  end

endmodule
