// Read reorder buffer. Each AR takes the tag at the allocation pointer, and the eight ports return the beats of
// their reads in any order between ports. A beat passes its port's lane (two transport registers and a small queue)
// and is written into the SRAM pair that bit 0 of its tag selects, where the arbiter grants the beat that the read
// side waits for first. A fetch cursor walks the tags in issue order, reads each beat as soon as it is stored and
// feeds the R register through a two-beat skid buffer, and error reads are counted out as zero beats.
module rmg_rob (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // tag allocation
  output logic                 alloc_ready,
  output logic [5:0]           alloc_tag,
  input  logic                 alloc_valid,
  input  logic [7:0]           alloc_id,
  input  logic [7:0]           alloc_len,

  // error completions
  input  logic                 err_valid,
  output logic                 err_ready,
  input  logic [5:0]           err_tag,
  input  logic [1:0]           err_resp,

  // port responses
  input  logic [7:0]           rsp_valid,
  output logic [7:0]           rsp_ready,
  input  logic [7:0][5:0]      rsp_tag,
  input  logic [7:0][1:0]      rsp_beat,
  input  logic [7:0]           rsp_error,
  input  logic [7:0][127:0]    rsp_data,

  // R channel
  output logic [7:0]           s_axi_rid,
  output logic [127:0]         s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rlast,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready
);

  // Latency of a beat that is next in issue order, counted from its handshake at the port in cycle c:
  //   c+1  first transport register
  //   c+2  second transport register, granted straight from there because the fetch cursor waits for its tag
  //   c+3  pair write register drives the SRAM write port, beat marked stored at the end of the cycle
  //   c+4  fetch cursor sees it stored and raises the SRAM read enable
  //   c+5  SRAM read data, loaded into the R register
  //   c+6  RVALID
  // With the port output register ahead of the handshake that is 7 cycles from the receive buffer, two less than
  // the specification allows. The following beats of the read come one a cycle behind it. The check at the end of
  // this module holds the first figure to the specification's 8 cycles from the handshake.

  localparam int LANE_COUNT = 8;
  localparam int OUT_WIDTH = 8 + 2 + 1 + 128;

  // allocation and retire pointers
  logic [6:0] alloc_pointer;
  logic [6:0] retire_pointer;
  logic [6:0] pointer_distance;
  logic       retire;
  logic       full_next;

  assign alloc_tag = alloc_pointer[5:0];
  assign retire = s_axi_rvalid & s_axi_rready & s_axi_rlast;

  // Both pointers are one-cycle loops on late AXI inputs, so the full flag is prepared from the pointers
  // alone and the late inputs pass only the last two gates.
  assign pointer_distance = alloc_pointer - retire_pointer;
  assign full_next = ~retire & ((pointer_distance == 7'd64) | ((pointer_distance == 7'd63) & alloc_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= 7'd0;
      retire_pointer <= 7'd0;
      alloc_ready <= 1'b0;
    end else begin
      alloc_pointer <= alloc_pointer + 7'(alloc_valid);
      retire_pointer <= retire_pointer + 7'(retire);
      alloc_ready <= ~full_next;
    end
  end

  // Table writes a cycle after the AR and error handshakes
  // This keeps the late AR handshake off the 64-row table. The fetch cursor compares with the table pointer,
  // so it sees a tag in use only once its row is written, and an error on the same row in the same cycle
  // overrides the row's clear.
  logic       table_write;
  logic [6:0] table_pointer;
  logic [5:0] table_tag;
  logic [7:0] table_id;
  logic [7:0] table_len;
  logic       error_write;
  logic [5:0] error_tag;
  logic       error_decerr;

  assign table_tag = table_pointer[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_pointer <= 7'd0;
      error_write <= 1'b0;
      err_ready <= 1'b0;
    end else begin
      table_write <= alloc_valid;
      table_pointer <= alloc_pointer;
      error_write <= err_valid & err_ready;
      err_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    table_id <= alloc_id;
    table_len <= alloc_len;
    error_tag <= err_tag;
    error_decerr <= err_resp[0];
  end

  // response lanes
  logic [LANE_COUNT-1:0] head_valid;
  logic [5:0]            head_tag [LANE_COUNT];
  logic [1:0]            head_beat [LANE_COUNT];
  logic [LANE_COUNT-1:0] head_error;
  logic [127:0]          head_data [LANE_COUNT];
  logic [LANE_COUNT-1:0] head_pop;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    rmg_rob_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .rsp_valid  (rsp_valid[lane]),
      .rsp_ready  (rsp_ready[lane]),
      .rsp_tag    (rsp_tag[lane]),
      .rsp_beat   (rsp_beat[lane]),
      .rsp_error  (rsp_error[lane]),
      .rsp_data   (rsp_data[lane]),
      .head_valid (head_valid[lane]),
      .head_tag   (head_tag[lane]),
      .head_beat  (head_beat[lane]),
      .head_error (head_error[lane]),
      .head_data  (head_data[lane]),
      .head_pop   (head_pop[lane])
    );
  end

  // fetch cursor
  logic [6:0] fetch_pointer;
  logic [5:0] fetch_tag;
  logic [7:0] fetch_beat;

  assign fetch_tag = fetch_pointer[5:0];

  // SRAM pairs with their arbiters and write registers
  logic [LANE_COUNT-1:0] grant [2];
  logic [1:0]            write_valid;
  logic [6:0]            write_row [2];
  logic [1:0]            write_error;
  logic [127:0]          write_data [2];
  logic [127:0]          write_data_inverted [2];
  logic [127:0]          read_data [2];
  logic [1:0]            read_enable;
  logic [6:0]            read_row;

  assign read_row = {fetch_tag[5:1], fetch_beat[1:0]};

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [LANE_COUNT-1:0] request;
    logic [LANE_COUNT-1:0] urgent;
    logic [5:0]            granted_tag;
    logic [1:0]            granted_beat;
    logic                  granted_error;
    logic [127:0]          granted_data;

    // A requester of this pair holds the awaited tag when its row bits match and the awaited tag is in this pair.
    for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_request
      assign request[lane] = head_valid[lane] & (head_tag[lane][0] == 1'(pair));
      assign urgent[lane] = request[lane] & (head_tag[lane][5:1] == fetch_tag[5:1]) & (fetch_tag[0] == 1'(pair));
    end

    rmg_rob_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .urgent  (urgent),
      .grant   (grant[pair])
    );

    // granted beat
    always_comb begin
      granted_tag = 6'd0;
      granted_beat = 2'd0;
      granted_error = 1'b0;
      granted_data = 128'd0;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (grant[pair][lane]) begin
          granted_tag = granted_tag | head_tag[lane];
          granted_beat = granted_beat | head_beat[lane];
          granted_error = granted_error | head_error[lane];
          granted_data = granted_data | head_data[lane];
        end
      end
    end

    // write register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[pair] <= 1'b0;
      end else begin
        write_valid[pair] <= grant[pair] != '0;
      end
    end

    // The write data is held inverted, so that the flops' inverted outputs drive the SRAMs without inverters.
    always_ff @(posedge clk) begin
      write_row[pair] <= {granted_tag[5:1], granted_beat};
      write_error[pair] <= granted_error;
      write_data_inverted[pair] <= ~granted_data;
    end

    assign write_data[pair] = ~write_data_inverted[pair];

    rmg_sram_2p_128x64 u_sram_low (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[pair]),
      .read_address  (read_row),
      .read_data     (read_data[pair][63:0]),
      .write_enable  (write_valid[pair]),
      .write_address (write_row[pair]),
      .write_data    (write_data[pair][63:0]),
      .write_mask    ({64{1'b1}})
    );

    rmg_sram_2p_128x64 u_sram_high (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[pair]),
      .read_address  (read_row),
      .read_data     (read_data[pair][127:64]),
      .write_enable  (write_valid[pair]),
      .write_address (write_row[pair]),
      .write_data    (write_data[pair][127:64]),
      .write_mask    ({64{1'b1}})
    );
  end

  assign head_pop = grant[0] | grant[1];

  // per-tag state
  logic [7:0]  tag_id [64];
  logic [7:0]  tag_len [64];
  logic [63:0] tag_error;
  logic [63:0] tag_decerr;
  logic [3:0]  beat_stored [64];
  logic [3:0]  beat_error [64];

  for (genvar tag = 0; tag < 64; tag++) begin : g_tag
    logic       tag_clk;
    logic [7:0] id;
    logic [7:0] len;

    rmg_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write & (table_tag == 6'(tag))),
      .test_enable (test_mode),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      id <= table_id;
      len <= table_len;
    end

    assign tag_id[tag] = id;
    assign tag_len[tag] = len;
  end

  always_ff @(posedge clk) begin
    if (error_write) begin
      tag_decerr[error_tag] <= error_decerr;
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (write_valid[pair]) begin
        beat_error[{write_row[pair][6:2], 1'(pair)}][write_row[pair][1:0]] <= write_error[pair];
      end
    end
  end

  // Rows need no reset: a row is cleared when its tag is entered in the table, and the fetch cursor never
  // reads a row that is not in use.
  always_ff @(posedge clk) begin
    if (table_write) begin
      tag_error[table_tag] <= 1'b0;
      beat_stored[table_tag] <= 4'd0;
    end
    if (error_write) begin
      tag_error[error_tag] <= 1'b1;
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (write_valid[pair]) begin
        beat_stored[{write_row[pair][6:2], 1'(pair)}][write_row[pair][1:0]] <= 1'b1;
      end
    end
  end

  // fetch
  logic       fetch_in_use;
  logic       fetch_error;
  logic       fetch_stored;
  logic       fetch_last;
  logic       fetch_issue;
  logic [1:0] pending_count;
  logic       r_handshake;

  assign fetch_in_use = fetch_pointer != table_pointer;
  assign fetch_error = tag_error[fetch_tag];
  assign fetch_stored = beat_stored[fetch_tag][fetch_beat[1:0]];
  assign fetch_last = fetch_beat == tag_len[fetch_tag];
  assign r_handshake = s_axi_rvalid & s_axi_rready;

  // The skid buffer and the R register hold three beats. A beat is issued only while fewer than three are
  // pending, counted without this cycle's RREADY so that the late input stays off the SRAM read enable.
  assign fetch_issue = fetch_in_use & (fetch_error | fetch_stored) & (pending_count != 2'd3);

  assign read_enable[0] = fetch_issue & ~fetch_error & ~fetch_tag[0];
  assign read_enable[1] = fetch_issue & ~fetch_error & fetch_tag[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= 7'd0;
      fetch_beat <= 8'd0;
      pending_count <= 2'd0;
    end else begin
      if (fetch_issue) begin
        if (fetch_last) begin
          fetch_pointer <= fetch_pointer + 7'd1;
          fetch_beat <= 8'd0;
        end else begin
          fetch_beat <= fetch_beat + 8'd1;
        end
      end
      pending_count <= pending_count + 2'(fetch_issue) - 2'(r_handshake);
    end
  end

  // read data stage
  logic         stage_valid;
  logic         stage_zero;
  logic         stage_pair;
  logic [7:0]   stage_id;
  logic [1:0]   stage_resp;
  logic         stage_last;
  logic [127:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_zero <= fetch_error;
    stage_pair <= fetch_tag[0];
    stage_id <= tag_id[fetch_tag];
    stage_resp <= fetch_error ? {1'b1, tag_decerr[fetch_tag]} : {beat_error[fetch_tag][fetch_beat[1:0]], 1'b0};
    stage_last <= fetch_last;
  end

  assign stage_data = stage_zero ? 128'd0 : read_data[stage_pair];

  // skid buffer and R register
  // The skid entries are written from the read stage alone, and an entry is written even when the beat goes
  // straight to R, because the write pointer then stays. RREADY therefore reaches only the R register's enables and
  // the skid pointers.
  logic                            r_free;
  logic [OUT_WIDTH-1:0]            stage_beat;
  logic [OUT_WIDTH-1:0]            skid_entry [2];
  logic [1:0]                      skid_count;
  logic                            skid_write_pointer;
  logic                            skid_read_pointer;
  logic                            skid_push;
  logic                            skid_pop;
  logic                            r_load;
  logic [OUT_WIDTH-1:0]            r_next;
  logic [7:0]                      r_next_id;
  logic [1:0]                      r_next_resp;
  logic                            r_next_last;
  logic [127:0]                    r_next_data;

  assign r_free = ~s_axi_rvalid | s_axi_rready;
  assign stage_beat = {stage_id, stage_resp, stage_last, stage_data};
  assign skid_pop = r_free & (skid_count != 2'd0);
  assign skid_push = stage_valid & ~(r_free & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_write_pointer <= skid_write_pointer ^ skid_push;
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                 entry_clk;
    logic [OUT_WIDTH-1:0] word;

    rmg_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid & (skid_write_pointer == 1'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= stage_beat;
    end

    assign skid_entry[entry] = word;
  end

  assign r_load = r_free & ((skid_count != 2'd0) | stage_valid);
  assign r_next = (skid_count != 2'd0) ? skid_entry[skid_read_pointer] : stage_beat;
  assign {r_next_id, r_next_resp, r_next_last, r_next_data} = r_next;

  // RLAST and RRESP are reset so that no R control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
      s_axi_rlast <= 1'b0;
    end else begin
      if (r_free) begin
        s_axi_rvalid <= (skid_count != 2'd0) | stage_valid;
      end
      if (r_load) begin
        s_axi_rresp <= r_next_resp;
        s_axi_rlast <= r_next_last;
      end
    end
  end

  // RREADY reaches this gate's enable through two gates, which is shorter than the select tree of 136 muxes that
  // it replaces. ID and data are held inverted, so that the flops' inverted outputs drive the ports directly.
  logic         r_clk;
  logic [7:0]   r_id_inverted;
  logic [127:0] r_data_inverted;

  rmg_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (test_mode),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id_inverted <= ~r_next_id;
    r_data_inverted <= ~r_next_data;
  end

  assign s_axi_rid = ~r_id_inverted;
  assign s_axi_rdata = ~r_data_inverted;

  // interface rules
  // The checks start at the first reset, since gate-level runs begin from random register states.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(alloc_valid && !alloc_ready))
        else $error("rmg_rob: alloc_valid while alloc_ready is low");
      assert (!(err_valid && err_ready && !err_resp[1]))
        else $error("rmg_rob: error completion with OKAY or EXOKAY");
      assert (!(skid_push && skid_count == 2'd2 && !skid_pop))
        else $error("rmg_rob: more than three beats pending");
    end
  end

  // next-beat latency check
  // A beat taken at its port's handshake is next in issue order when its tag is at the retire pointer and every
  // earlier beat of that read has been sent, counting an R handshake in the same cycle. Nothing is pending on the
  // read side then, and RVALID must rise within 8 cycles.
  logic [7:0] sent_beats;
  logic [6:0] next_pointer;
  logic [7:0] next_beat;
  logic [7:0] next_accepted;
  logic       latency_watch;
  logic [3:0] latency_age;

  assign next_pointer = retire_pointer + 7'(retire);
  assign next_beat = r_handshake ? (s_axi_rlast ? 8'd0 : sent_beats + 8'd1) : sent_beats;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_next
    assign next_accepted[lane] = rsp_valid[lane] & rsp_ready[lane] & (rsp_tag[lane] == next_pointer[5:0])
                               & ({6'd0, rsp_beat[lane]} == next_beat) & (next_pointer != alloc_pointer);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_beats <= 8'd0;
      latency_watch <= 1'b0;
      latency_age <= 4'd0;
    end else begin
      sent_beats <= next_beat;
      if (next_accepted != 8'd0) begin
        latency_watch <= 1'b1;
        latency_age <= 4'd1;
      end else if (s_axi_rvalid) begin
        latency_watch <= 1'b0;
      end else if (latency_watch && latency_age != 4'd15) begin
        latency_age <= latency_age + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(latency_watch && !s_axi_rvalid && latency_age >= 4'd8))
        else $error("rmg_rob: beat next in issue order not on R 8 cycles after its port handshake");
      assert (!(next_accepted != 8'd0 && s_axi_rvalid && !r_handshake))
        else $error("rmg_rob: beat next in issue order accepted while R is busy");
    end
  end

endmodule
