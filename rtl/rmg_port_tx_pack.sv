// Packer: turns request rows into flits for the transmit FIFO, one flit a cycle.
// Rows wait in a two-row queue so that req_ready comes from a register, and a read row takes its tracker entry in
// its handshake cycle. While the core sees the link down, writes are dropped to the end of their record and reads
// are not sent. The tracker's SYNC goes into the FIFO between records, behind every READ queued before it.
module rmg_port_tx_pack #(
  parameter int DEPTH = 16,
  localparam int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             core_up,

  // requests from the top
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [1:0]       req_kind,
  input  logic             req_last,
  input  logic [127:0]     req_data,

  // tracker
  input  logic             alloc_ready_next,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic [1:0]       alloc_gen,
  output logic             alloc_valid,
  output logic [5:0]       alloc_tag,
  output logic [1:0]       alloc_len,
  output logic             send_valid,
  output logic [ENTRY_BITS-1:0] send_entry,
  input  logic [DEPTH-1:0] entry_done,
  input  logic             sync_insert,
  output logic             sync_pushed,

  // transmit FIFO
  output logic             push,
  output logic [64:0]      push_flit,
  input  logic             fifo_ready
);

  localparam logic [1:0] ROW_CONTROL = 2'd0;
  localparam logic [1:0] ROW_DATA = 2'd1;
  localparam logic [1:0] ROW_READ = 2'd2;

  localparam logic [3:0] KIND_READ = 4'h2;
  localparam logic [3:0] KIND_SYNC = 4'h4;

  // row queue
  logic [1:0]   row_kind [2];
  logic         row_last [2];
  logic [127:0] row_data [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   count;
  logic         accept;
  logic         row_pop;
  logic [1:0]   count_next;

  assign accept = req_valid && req_ready;
  assign alloc_valid = accept && req_kind == ROW_READ;
  assign alloc_tag = req_data[47:42];
  assign alloc_len = req_data[41:40];
  assign count_next = count + {1'b0, accept} - {1'b0, row_pop};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= '0;
      req_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (row_pop) begin
        read_slot <= !read_slot;
      end
      count <= count_next;
      req_ready <= count_next != 2'd2 && alloc_ready_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      row_kind[write_slot] <= req_kind;
      row_last[write_slot] <= req_last;
      if (req_kind == ROW_READ) begin
        row_data[write_slot] <= {64'd0, KIND_READ, req_data[41:40], 5'(alloc_entry), alloc_gen, 11'd0, req_data[39:0]};
      end else begin
        row_data[write_slot] <= req_data;
      end
    end
  end

  // head row
  logic [1:0]   kind;
  logic         last;
  logic [127:0] data;
  logic         present;
  logic         second;
  logic         in_record;
  logic [63:0]  strobes;
  logic [1:0]   beat;
  logic [15:0]  beat_strobes;
  logic [63:0]  low_mask;
  logic [63:0]  high_mask;
  logic         read_wanted;

  assign kind = row_kind[read_slot];
  assign last = row_last[read_slot];
  assign data = row_data[read_slot];
  assign present = count != 2'd0;
  assign beat_strobes = strobes[16 * beat +: 16];
  assign send_entry = data[53 +: ENTRY_BITS];
  assign read_wanted = core_up && !entry_done[send_entry];

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign low_mask[8 * i +: 8] = {8{beat_strobes[i]}};
    assign high_mask[8 * i +: 8] = {8{beat_strobes[8 + i]}};
  end

  // flit choice
  logic sync_go;
  logic row_push;

  assign sync_go = sync_insert && core_up && !in_record && !second && fifo_ready;
  assign sync_pushed = sync_go;

  always_comb begin
    row_push = 1'b0;
    row_pop = 1'b0;
    push_flit = {1'b1, KIND_SYNC, 60'd0};
    if (present && !sync_go) begin
      case (kind)
        ROW_CONTROL: begin
          row_push = core_up && fifo_ready;
          row_pop = !core_up || (fifo_ready && second);
          push_flit = second ? {1'b0, data[127:64]} : {1'b0, data[63:0]};
        end
        ROW_DATA: begin
          row_push = core_up && in_record && fifo_ready;
          row_pop = !core_up || !in_record || (fifo_ready && second);
          push_flit = second ? {last, data[127:64] & high_mask} : {1'b0, data[63:0] & low_mask};
        end
        ROW_READ: begin
          row_push = read_wanted && fifo_ready;
          row_pop = !read_wanted || fifo_ready;
          push_flit = {1'b1, data[63:0]};
        end
        default: begin
          row_pop = 1'b1;
        end
      endcase
    end
  end

  assign push = sync_go || row_push;
  assign send_valid = row_push && kind == ROW_READ;

  // record state
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      second <= 1'b0;
      in_record <= 1'b0;
      beat <= '0;
    end else if (!core_up) begin
      second <= 1'b0;
      in_record <= 1'b0;
    end else if (row_push && kind != ROW_READ) begin
      second <= !second;
      if (second && kind == ROW_CONTROL) begin
        in_record <= 1'b1;
        beat <= '0;
      end
      if (second && kind == ROW_DATA) begin
        in_record <= !last;
        beat <= beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (row_push && second && kind == ROW_CONTROL) begin
      strobes <= data[127:64];
    end
  end

endmodule
