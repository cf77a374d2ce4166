module bpp_fetch import bpp_pkg::*; (
  input  logic                 clk_core,
  input  logic                 core_rst,
  input  logic                 test_enable,

  input  logic                 seq_start,
  input  logic                 seq_end,
  input  logic                 seq_valid,
  input  logic                 seq_first,
  input  logic                 seq_last,
  input  logic [1:0]           seq_group,
  input  logic [4:0]           seq_offset,
  input  logic [5:0]           seq_symbol,
  input  logic [127:0]         tmpl_data,

  input  logic                 search_active,
  input  logic                 cache_load,
  input  logic [2:0]           cache_row,
  input  logic [255:0]         buf_rdata,

  output logic                 slot_start,
  output logic                 slot_end,
  output logic [1:0]           pass_group,
  output logic [4:0]           pass_offset,
  output logic [1:0][7:0]      symbol_pair,
  output logic [LANES*4-1:0]   template_row,
  output logic                 pair_valid,
  output logic                 pair_first,
  output logic                 pair_last
);

  localparam int TEMPLATE_BITS = 8 * HYPS_PER_GROUP;

  logic                             valid_in;
  logic                             first_in;
  logic                             last_in;
  logic [1:0]                       group_in;
  logic [4:0]                       offset_in;
  logic [5:0]                       symbol_in;
  logic [127:0]                     template_in;
  logic [LANES*4-1:0]               template_select;
  logic [LANES*4-1:0]               template_column;
  logic [6:0]                       symbol_index;
  logic [15:0]                      symbol_select;
  logic [CACHE_ROWS-1:0][1:0][7:0]  columns;
  logic [CACHE_ROWS-1:0][1:0][7:0]  columns_next;
  logic [CACHE_ROWS-1:0]            row_select;
  logic [1:0][7:0]                  pair_next;
  logic                             column_valid;
  logic                             column_first;
  logic                             column_last;
  logic                             pipeline_clock;

  logic [CACHE_ROWS-1:0][1:0][15:0][7:0] cache;

  // broadcast input registers
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      slot_start <= 1'b0;
      slot_end <= 1'b0;
      valid_in <= 1'b0;
      first_in <= 1'b0;
      last_in <= 1'b0;
    end else begin
      slot_start <= seq_start;
      slot_end <= seq_end;
      valid_in <= seq_valid;
      first_in <= seq_first;
      last_in <= seq_last;
    end
  end

  always_ff @(posedge clk_core) begin
    group_in <= seq_group;
    offset_in <= seq_offset;
    symbol_in <= seq_symbol;
  end

  // template and select pipeline run only while a window is in search
  bpp_clock_gate u_pipeline_gate (
    .clock       (clk_core),
    .enable      (search_active),
    .test_enable (test_enable),
    .gated_clock (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    template_in <= tmpl_data;
  end

  // index of the pass being reduced, held until the next pass ends
  always_ff @(posedge clk_core) begin
    if (valid_in && last_in) begin
      pass_group <= group_in;
      pass_offset <= offset_in;
    end
  end

  // six-row cache, one clock gate per row
  for (genvar r = 0; r < CACHE_ROWS; r++) begin : g_cache
    logic         row_clock;
    logic [255:0] row;

    bpp_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (cache_load && cache_row == 3'(r)),
      .test_enable (test_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= buf_rdata;
    end

    assign cache[r] = row;
  end

  // at 16 lanes a group takes half of the template row
  if (HYPS_PER_GROUP == 8) begin : g_full_row
    assign template_select = template_in;
  end else begin : g_half_row
    for (genvar q = 0; q < 2; q++) begin : g_polarization
      assign template_select[q*TEMPLATE_BITS +: TEMPLATE_BITS] =
        template_in[q*64 + TEMPLATE_BITS*int'(group_in[0]) +: TEMPLATE_BITS];
    end
  end

  // symbol select within every cached row
  assign symbol_index = 7'(offset_in) + 7'(symbol_in);
  assign symbol_select = 16'd1 << symbol_index[3:0];

  for (genvar r = 0; r < CACHE_ROWS; r++) begin : g_column
    for (genvar p = 0; p < 2; p++) begin : g_polarization
      logic [7:0] symbol;

      always_comb begin
        symbol = '0;
        for (int s = 0; s < 16; s++) begin
          symbol = symbol | (cache[r][p][s] & {8{symbol_select[s]}});
        end
      end

      assign columns_next[r][p] = symbol;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    columns <= columns_next;
    row_select <= CACHE_ROWS'(1) << symbol_index[6:4];
    template_column <= template_select;
  end

  // row select
  always_comb begin
    pair_next = '0;
    for (int r = 0; r < CACHE_ROWS; r++) begin
      pair_next = pair_next | (columns[r] & {16{row_select[r]}});
    end
  end

  always_ff @(posedge pipeline_clock) begin
    symbol_pair <= pair_next;
    template_row <= template_column;
  end

  // pass control along the pipeline
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      column_valid <= valid_in && search_active;
      column_first <= valid_in && search_active && first_in;
      column_last <= valid_in && search_active && last_in;
      pair_valid <= column_valid;
      pair_first <= column_first;
      pair_last <= column_last;
    end
  end

endmodule
