// Response lane of one port: two transport registers, a two-beat queue, and a registered ready that covers them
module rmg_rob_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // port side
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [5:0]   rsp_tag,
  input  logic [1:0]   rsp_beat,
  input  logic         rsp_error,
  input  logic [127:0] rsp_data,

  // arbiter side
  output logic         head_valid,
  output logic [5:0]   head_tag,
  output logic [1:0]   head_beat,
  output logic         head_error,
  output logic [127:0] head_data,
  input  logic         head_pop
);

  localparam int BEAT_WIDTH = 6 + 2 + 1 + 128;

  logic                  handshake;
  logic                  stage1_valid;
  logic [BEAT_WIDTH-1:0] stage1_beat;
  logic                  stage2_valid;
  logic [BEAT_WIDTH-1:0] stage2_beat;
  logic [BEAT_WIDTH-1:0] stage2_beat_inverted;
  logic                  stage2_hold;
  logic [BEAT_WIDTH-1:0] queue_entry [2];
  logic                  queue_empty;
  logic                  queue_full;
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  logic                  queue_write_pointer;
  logic                  queue_read_pointer;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  stage2_taken;
  logic [2:0]            committed_next;

  assign handshake = rsp_valid & rsp_ready;
  // Stage 2 is the third place of the queue: it holds its beat while the queue is full. The hold is taken from
  // the registered count alone, so the grant reaches only the queue pointers and never the wide registers.
  assign stage2_hold = stage2_valid & queue_full;

  // transport registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= handshake;
      if (!stage2_hold) begin
        stage2_valid <= stage1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_beat <= {rsp_tag, rsp_beat, rsp_error, rsp_data};
  end

  // Stage 2 loads only a valid beat. A valid stage 1 never meets a held stage 2, and an empty stage 2 is never
  // read, so its clock is gated on the registered stage 1 valid alone. It holds the beat inverted because the
  // kit's flops have only an inverted output, which saves an inverter on each bit between the two stages.
  logic stage2_clk;

  rmg_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_beat_inverted <= ~stage1_beat;
  end

  assign stage2_beat = ~stage2_beat_inverted;

  // queue
  // A beat in stage 2 is taken straight from there when the queue is empty. Otherwise it is written at the write
  // pointer, and the entry is written also when the beat is taken, because the pointer then stays.
  assign queue_pop = head_pop & ~queue_empty;
  assign stage2_taken = head_pop & queue_empty;
  assign queue_push = stage2_valid & ~queue_full & ~stage2_taken;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] word;

    rmg_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage2_valid & ~queue_full & (queue_write_pointer == 1'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= stage2_beat;
    end

    assign queue_entry[entry] = word;
  end

  // The count is kept as two flags, so the head select comes straight from a register.
  assign queue_count = {queue_full, ~queue_empty & ~queue_full};
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_empty <= 1'b1;
      queue_full <= 1'b0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      queue_empty <= queue_count_next == 2'd0;
      queue_full <= queue_count_next == 2'd2;
      queue_write_pointer <= queue_write_pointer ^ queue_push;
      queue_read_pointer <= queue_read_pointer ^ queue_pop;
    end
  end

  // head for the arbiter
  assign head_valid = ~queue_empty | stage2_valid;
  assign {head_tag, head_beat, head_error, head_data} = queue_empty ? stage2_beat : queue_entry[queue_read_pointer];

  // ready for the next cycle
  // Every beat that has passed the handshake owns one of the three places until it is granted. Ready is raised
  // only when the queue and a held stage 2 after this cycle, stage 1 and this cycle's handshake leave a place
  // for one more beat. A stream granted from stage 2 keeps one beat in each transport register and ready high.
  assign committed_next = 3'(queue_count_next) + 3'(stage2_hold) + 3'(stage1_valid) + 3'(handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= committed_next <= 3'd2;
    end
  end

  // place accounting
  // The checks start at the first reset, since gate-level runs begin from random register states.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(stage2_hold && stage1_valid))
        else $error("rmg_rob_lane: stage 1 overruns a held stage 2");
      assert (!(head_pop && !head_valid))
        else $error("rmg_rob_lane: grant without a beat");
    end
  end

endmodule
