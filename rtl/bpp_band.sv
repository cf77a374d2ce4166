module bpp_band
  import bpp_pkg::*;
(
  input  logic         clock,
  input  logic         core_chain_n,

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

  // to the west end
  output logic [15:0]  stat_value
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int CONTROL_BITS = 16 + GROUP_BITS;

  logic [2:0] stat_select_band;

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

endmodule
