module bpp_band
  import bpp_pkg::*;
(
  input  logic         clock,
  input  logic         core_chain_n,
  input  logic         test_enable,

  // from the band centre and the west end
  input  logic [15+$clog2(GROUPS):0] control,
  input  logic [127:0] template_row,
  input  logic         clear,
  input  logic [2:0]   stat_select,

  // to and from the partition below
  output logic         core_rst,
  output logic         seq_start,
  output logic         seq_end,
  output logic         seq_valid,
  output logic         seq_first,
  output logic         seq_last,
  output logic [1:0]   seq_group,
  output logic [4:0]   seq_offset,
  output logic [5:0]   seq_symbol,
  output logic [127:0] tmpl_data,
  output logic         cfg_clear,
  input  logic [15:0]  stat_windows,
  input  logic [15:0]  stat_short,
  input  logic [15:0]  stat_full,
  input  logic [15:0]  stat_overflow,
  input  logic [3:0]   stat_queue,
  input  logic         res_valid,
  input  logic [RESULT_BITS-1:0] res_data,
  output logic         res_ready,

  // to and from the west end
  output logic [15:0]  stat_value,
  output logic         entry_full,
  output logic [43:0]  entry_chunk,
  input  logic         entry_release,

  // to the band centre
  output logic         blocked
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int CONTROL_BITS = 16 + GROUP_BITS;
  localparam int CHUNKS = 4;
  localparam int CHUNK_BITS = 44;

  logic [2:0] stat_select_band;
  logic entry_take;
  logic entry_clock;
  logic [RESULT_BITS-1:0] entry_data;
  logic [CHUNKS*CHUNK_BITS-1:0] entry_padded;
  logic sending;
  logic [1:0] chunk_index;
  logic chunk_clock;

  // second broadcast stage; every column holds the same values, and keep
  // stops synthesis from merging the eight copies into one
  (* keep *)
  always_ff @(posedge clock) begin
    core_rst <= !core_chain_n;
    {seq_start, seq_end, seq_valid, seq_first, seq_last} <= control[CONTROL_BITS-1 -: 5];
    seq_group[GROUP_BITS-1:0] <= control[11 +: GROUP_BITS];
    {seq_offset, seq_symbol} <= control[10:0];
    tmpl_data <= template_row;
  end

  always_ff @(posedge clock) begin
    cfg_clear <= clear;
  end

  if (GROUP_BITS < 2) begin : g_group
    assign seq_group[1] = 1'b0;
  end

  // statistics read; the select and the value each take a register hop across the strip, and keep
  // holds one select register per column
  (* keep *)
  always_ff @(posedge clock) begin
    stat_select_band <= stat_select;
  end

  always_ff @(posedge clock) begin
    case (stat_select_band)
      3'd0: stat_value <= stat_windows;
      3'd1: stat_value <= stat_short;
      3'd2: stat_value <= stat_full;
      3'd3: stat_value <= stat_overflow;
      default: stat_value <= {12'd0, stat_queue};
    endcase
  end

  // top result entry of the port
  // the partition registers res_ready, so res_valid stays high for one cycle after a transfer; the entry
  // is full by then and ignores it
  assign entry_take = res_valid && !entry_full;
  assign res_ready = !entry_full;

  bpp_clock_gate u_entry_gate (
    .clock       (clock),
    .enable      (entry_take),
    .test_enable (test_enable),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_data <= res_data;
  end

  always_ff @(posedge clock) begin
    if (core_rst) begin
      entry_full <= 1'b0;
    end else if (entry_take) begin
      entry_full <= 1'b1;
    end else if (entry_release) begin
      entry_full <= 1'b0;
    end
  end

  // result to the west end in four chunks, one a cycle over a 44-bit bus
  // The full flag leads the first chunk by one cycle, so that the west end can take each chunk on a flag that
  // has already landed. The entry keeps its data until the release clears the flag, so no take can cut a
  // transfer short.
  always_ff @(posedge clock) begin
    if (core_rst) begin
      sending <= 1'b0;
      chunk_index <= '0;
    end else if (entry_take) begin
      sending <= 1'b1;
      chunk_index <= '0;
    end else if (sending) begin
      sending <= chunk_index != 2'(CHUNKS - 1);
      chunk_index <= chunk_index + 2'd1;
    end
  end

  assign entry_padded = (CHUNKS*CHUNK_BITS)'(entry_data);

  bpp_clock_gate u_chunk_gate (
    .clock       (clock),
    .enable      (sending),
    .test_enable (test_enable),
    .gated_clock (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    entry_chunk <= entry_padded[CHUNK_BITS*chunk_index +: CHUNK_BITS];
  end

  // both entries of the port hold a result
  always_ff @(posedge clock) begin
    blocked <= res_valid && entry_full;
  end

endmodule
