// Window table with two lookup pipelines, lookup 0 for AW and lookup 1 for AR.
// The first stage compares address bits 39:12 with every enabled window and keeps the lowest match as a one-hot
// select. The second stage takes that window's destination and the difference of its translation and base, and the
// remote address is added from that register in the next cycle on its way into the request queue.
// A register write lands at the end of its cycle, so when the second stage selects the entry and field written
// in the cycle before, it uses the value that the first stage saw, kept in a one-cycle copy.
module rmg_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // register access
  input  logic              win_write,
  input  logic [3:0]        win_index,
  input  logic [1:0]        win_field,
  input  logic [31:0]       win_wdata,
  input  logic [3:0]        win_read_index,
  input  logic [1:0]        win_read_field,
  output logic [31:0]       win_read_data,

  // lookups, address bits 39:4 in, and the remote address bits 39:4 out two cycles later
  input  logic [1:0][35:0]  lookup_address,
  output logic [1:0]        result_hit,
  output logic [1:0][2:0]   result_dest,
  output logic [1:0][35:0]  result_address
);

  localparam int ENTRIES = 16;
  localparam logic [1:0] FIELD_BASE = 2'd0;
  localparam logic [1:0] FIELD_LIMIT = 2'd1;
  localparam logic [1:0] FIELD_XLATE = 2'd2;
  localparam logic [1:0] FIELD_CTRL = 2'd3;

  // table
  logic [ENTRIES-1:0][27:0] base;
  logic [ENTRIES-1:0][27:0] limit;
  logic [ENTRIES-1:0][27:0] xlate;
  logic [ENTRIES-1:0][2:0]  dest;
  logic [ENTRIES-1:0]       enable;

  // Each field has its own clock gate, which is also open during reset so that the field clears.
  logic [27:0] table_data;

  assign table_data = win_wdata[27:0] & {28{rst_n}};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [3:0]  field_clk;
    logic [27:0] entry_base;
    logic [27:0] entry_limit;
    logic [27:0] entry_xlate;
    logic [2:0]  entry_dest;
    logic        entry_enable;

    for (genvar field = 0; field < 4; field++) begin : g_field
      rmg_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (win_write & (win_index == 4'(entry)) & (win_field == 2'(field)))),
        .test_enable (test_mode),
        .gated_clk   (field_clk[field])
      );
    end

    always_ff @(posedge field_clk[FIELD_BASE]) begin
      entry_base <= table_data;
    end

    always_ff @(posedge field_clk[FIELD_LIMIT]) begin
      entry_limit <= table_data;
    end

    always_ff @(posedge field_clk[FIELD_XLATE]) begin
      entry_xlate <= table_data;
    end

    always_ff @(posedge field_clk[FIELD_CTRL]) begin
      entry_dest <= table_data[6:4];
      entry_enable <= table_data[0];
    end

    assign base[entry] = entry_base;
    assign limit[entry] = entry_limit;
    assign xlate[entry] = entry_xlate;
    assign dest[entry] = entry_dest;
    assign enable[entry] = entry_enable;
  end

  // register read
  // During a table write the read port shows the field being written, whose old value is kept for stage 2.
  logic [3:0]  access_index;
  logic [1:0]  access_field;
  logic [31:0] access_data;

  assign access_index = win_write ? win_index : win_read_index;
  assign access_field = win_write ? win_field : win_read_field;
  assign win_read_data = access_data;

  // The read is an AND-OR of decoded selects, which maps smaller than a tree of 2:1 muxes.
  always_comb begin
    access_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic hit;
      hit = access_index == 4'(entry);
      access_data = access_data | ({4'd0, base[entry]} & {32{hit & (access_field == FIELD_BASE)}});
      access_data = access_data | ({4'd0, limit[entry]} & {32{hit & (access_field == FIELD_LIMIT)}});
      access_data = access_data | ({4'd0, xlate[entry]} & {32{hit & (access_field == FIELD_XLATE)}});
      access_data = access_data
                  | ({25'd0, dest[entry], 3'd0, enable[entry]} & {32{hit & (access_field == FIELD_CTRL)}});
    end
  end

  // copy of the field overwritten in the last cycle
  logic        previous_valid;
  logic [3:0]  previous_index;
  logic [1:0]  previous_field;
  logic [27:0] previous_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= win_write & (win_field != FIELD_LIMIT);
    end
  end

  logic previous_clk;

  rmg_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (win_write),
    .test_enable (test_mode),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_index <= win_index;
    previous_field <= win_field;
    previous_value <= (win_field == FIELD_CTRL) ? {25'd0, access_data[6:4]} : access_data[27:0];
  end

  // stage 1: compare and pick the lowest match
  logic [1:0][ENTRIES-1:0] match;
  logic [1:0][ENTRIES-1:0] select;
  logic [1:0][ENTRIES-1:0] select_q;
  logic [1:0][35:0]        address_inverted_q;

  always_comb begin
    for (int lookup = 0; lookup < 2; lookup++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match[lookup][entry] = enable[entry]
                             & (lookup_address[lookup][35:8] >= base[entry])
                             & (lookup_address[lookup][35:8] <= limit[entry]);
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        select[lookup][entry] = match[lookup][entry]
                              & ((match[lookup] & ((ENTRIES)'(1) << entry) - (ENTRIES)'(1)) == '0);
      end
    end
  end

  // The address is kept inverted for one stage, so that neither side of this register needs an inverter with
  // the kit's inverted-output flops.
  always_ff @(posedge clk) begin
    select_q <= select;
    address_inverted_q <= ~lookup_address;
  end

  // stage 2: selected window and remote address
  // The copy of the field written in the cycle before is chosen late, since its select passes a 16-way pick by
  // the copy's index. So the offset is computed three times, from the table alone and with the copy in place of
  // the base or of the translation, and the copy's select only picks one of the three ahead of offset_q.
  logic [1:0][27:0] base_selected;
  logic [1:0][27:0] xlate_selected;
  logic [1:0][2:0]  dest_selected;
  logic [1:0]       previous_selected;
  logic [1:0][2:0]  dest_used;
  logic [1:0][27:0] offset_table;
  logic [1:0][27:0] offset_previous_base;
  logic [1:0][27:0] offset_previous_xlate;
  logic [1:0][27:0] offset_used;

  always_comb begin
    for (int lookup = 0; lookup < 2; lookup++) begin
      base_selected[lookup] = '0;
      xlate_selected[lookup] = '0;
      dest_selected[lookup] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        base_selected[lookup] = base_selected[lookup] | (base[entry] & {28{select_q[lookup][entry]}});
        xlate_selected[lookup] = xlate_selected[lookup] | (xlate[entry] & {28{select_q[lookup][entry]}});
        dest_selected[lookup] = dest_selected[lookup] | (dest[entry] & {3{select_q[lookup][entry]}});
      end

      offset_table[lookup] = xlate_selected[lookup] - base_selected[lookup];
      offset_previous_base[lookup] = xlate_selected[lookup] - previous_value;
      offset_previous_xlate[lookup] = previous_value - base_selected[lookup];

      previous_selected[lookup] = previous_valid & select_q[lookup][previous_index];
      offset_used[lookup] = offset_table[lookup];
      dest_used[lookup] = dest_selected[lookup];
      if (previous_selected[lookup]) begin
        case (previous_field)
          FIELD_BASE: offset_used[lookup] = offset_previous_base[lookup];
          FIELD_XLATE: offset_used[lookup] = offset_previous_xlate[lookup];
          FIELD_CTRL: dest_used[lookup] = previous_value[2:0];
          default: ;
        endcase
      end
    end
  end

  logic [1:0][27:0] offset_q;
  logic [1:0][35:0] address_2q;

  always_ff @(posedge clk) begin
    for (int lookup = 0; lookup < 2; lookup++) begin
      result_hit[lookup] <= |select_q[lookup];
      result_dest[lookup] <= dest_used[lookup];
      offset_q[lookup] <= offset_used[lookup];
      address_2q[lookup] <= ~address_inverted_q[lookup];
    end
  end

  // The translation add runs in the cycle after stage 2, straight into the request queue.
  always_comb begin
    for (int lookup = 0; lookup < 2; lookup++) begin
      result_address[lookup] = {address_2q[lookup][35:8] + offset_q[lookup], address_2q[lookup][7:0]};
    end
  end

endmodule
