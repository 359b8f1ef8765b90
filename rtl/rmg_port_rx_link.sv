// Receiver: PHY input registers, CRC check, framing, the entry filter and beat assembly.
// After a bad CRC the receiver skips to the next good flit with sop. A READ_RSP is taken only while the link is up
// and its entry awaits a response of the same generation, which starts when the transmitter sends the READ. Data
// flits are paired into beats for the receive buffer, and INIT_ACK and SYNC_ACK are matched here.
module rmg_port_rx_link #(
  parameter int DEPTH = 16,
  localparam int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic         clk_lnk,
  input  logic         link_rst_n,

  // PHY receive
  input  logic         lnk_rx_valid,
  input  logic         lnk_rx_sop,
  input  logic [63:0]  lnk_rx_data,
  input  logic [15:0]  lnk_rx_crc,

  // link state
  input  logic         link_up,
  input  logic         init_waiting,
  input  logic [7:0]   init_sequence,
  input  logic         sync_sent,
  input  logic [7:0]   sync_sequence,
  output logic         init_ack,
  output logic         sync_ack,

  // READ headers sent
  input  logic         read_sent,
  input  logic [4:0]   read_sent_entry,
  input  logic [1:0]   read_sent_gen,

  // to the receive buffer
  output logic         write_valid,
  output logic [ENTRY_BITS-1:0] write_entry,
  output logic [1:0]   write_beat,
  output logic [127:0] write_data,
  output logic         complete_valid,
  output logic [ENTRY_BITS-1:0] complete_entry,
  output logic [1:0]   complete_gen,
  output logic         complete_error,

  // events
  output logic         crc_event,
  output logic         stale_event
);

  localparam logic [3:0] KIND_READ_RSP = 4'h8;
  localparam logic [3:0] KIND_INIT_ACK = 4'h9;
  localparam logic [3:0] KIND_SYNC_ACK = 4'hA;

  // input registers
  logic        input_valid;
  logic        input_sop;
  logic [63:0] input_data;
  logic [15:0] input_crc;

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lnk_rx_valid;
    end
  end

  always_ff @(posedge clk_lnk) begin
    input_sop <= lnk_rx_sop;
    input_data <= lnk_rx_data;
    input_crc <= lnk_rx_crc;
  end

  // CRC check
  logic [15:0] expected_crc;
  logic        flit_valid;
  logic        flit_sop;
  logic [63:0] flit_data;
  logic        flit_good;

  rmg_port_crc u_crc (
    .sop  (input_sop),
    .data (input_data),
    .crc  (expected_crc)
  );

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= input_valid;
    end
  end

  always_ff @(posedge clk_lnk) begin
    flit_sop <= input_sop;
    flit_data <= input_data;
    flit_good <= expected_crc == input_crc;
  end

  // header decode
  logic [3:0] kind;
  logic [1:0] len;
  logic [4:0] entry;
  logic [1:0] gen;
  logic       error;
  logic [7:0] sequence_number;
  logic       header;
  logic       data_flit;

  assign kind = flit_data[63:60];
  assign len = flit_data[59:58];
  assign entry = flit_data[57:53];
  assign gen = flit_data[52:51];
  assign error = flit_data[50];
  assign sequence_number = flit_data[47:40];
  assign header = flit_valid && flit_good && flit_sop;
  assign data_flit = flit_valid && flit_good && !flit_sop;

  // entry filter
  logic [DEPTH-1:0]      awaiting;
  logic [DEPTH-1:0][1:0] awaiting_gen;
  logic                  entry_awaits;
  logic                  response_taken;

  always_comb begin
    entry_awaits = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry == 5'(e) && awaiting[e] && awaiting_gen[e] == gen) begin
        entry_awaits = 1'b1;
      end
    end
  end

  assign response_taken = header && kind == KIND_READ_RSP && link_up && entry_awaits;
  assign init_ack = header && kind == KIND_INIT_ACK && init_waiting && sequence_number == init_sequence;
  assign sync_ack = header && kind == KIND_SYNC_ACK && link_up && sync_sent && sequence_number == sync_sequence;

  // framing
  logic                  skip;
  logic                  active;
  logic [ENTRY_BITS-1:0] active_entry;
  logic [1:0]            active_len;
  logic [1:0]            active_gen;
  logic                  active_error;
  logic [1:0]            beat;
  logic                  high_half;
  logic [63:0]           low_half;
  logic                  last_flit;

  assign last_flit = data_flit && link_up && !skip && active && high_half && beat == active_len;

  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      skip <= 1'b1;
      active <= 1'b0;
      high_half <= 1'b0;
      beat <= '0;
    end else if (!link_up) begin
      skip <= 1'b1;
      active <= 1'b0;
    end else if (flit_valid) begin
      if (!flit_good) begin
        skip <= 1'b1;
        active <= 1'b0;
      end else if (flit_sop) begin
        skip <= !response_taken;
        active <= response_taken;
        high_half <= 1'b0;
        beat <= '0;
      end else if (!skip) begin
        high_half <= !high_half;
        if (high_half) begin
          beat <= beat + 2'd1;
        end
        if (last_flit || !active) begin
          skip <= 1'b1;
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_lnk) begin
    if (response_taken) begin
      active_entry <= entry[ENTRY_BITS-1:0];
      active_len <= len;
      active_gen <= gen;
      active_error <= error;
    end
    if (data_flit && !high_half) begin
      low_half <= flit_data;
    end
  end

  // awaiting entries
  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n || !link_up) begin
      awaiting <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (last_flit && active_entry == ENTRY_BITS'(e)) begin
          awaiting[e] <= 1'b0;
        end
        if (read_sent && read_sent_entry == 5'(e)) begin
          awaiting[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_lnk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (read_sent && read_sent_entry == 5'(e)) begin
        awaiting_gen[e] <= read_sent_gen;
      end
    end
  end

  // beat and completion registers
  always_ff @(posedge clk_lnk) begin
    if (!link_rst_n) begin
      write_valid <= 1'b0;
      complete_valid <= 1'b0;
      crc_event <= 1'b0;
      stale_event <= 1'b0;
    end else begin
      write_valid <= data_flit && link_up && !skip && active && high_half && !active_error;
      complete_valid <= last_flit;
      crc_event <= flit_valid && !flit_good;
      stale_event <= header && !response_taken && !init_ack && !sync_ack;
    end
  end

  always_ff @(posedge clk_lnk) begin
    write_entry <= active_entry;
    write_beat <= beat;
    write_data <= {flit_data, low_half};
    complete_entry <= active_entry;
    complete_gen <= active_gen;
    complete_error <= active_error;
  end

endmodule
