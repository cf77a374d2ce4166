module bpp_band
  import bpp_pkg::*;
#(
  parameter int PORTS = 8,
  parameter int COLUMN = 0
) (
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

  // to the west end
  output logic [15:0]  stat_value,

  // shared result bus, from the east neighbour and to the west
  input  logic [PORTS-1:0] request_east,
  input  logic         bus_valid_east,
  input  logic [$clog2(PORTS)-1:0] bus_port_east,
  input  logic [43:0]  bus_chunk_east,
  output logic [PORTS-1:0] request_west,
  output logic         bus_valid_west,
  output logic [$clog2(PORTS)-1:0] bus_port_west,
  output logic [43:0]  bus_chunk_west,

  // grants, from the west neighbour and to the east
  input  logic         grant_valid_west,
  input  logic [$clog2(PORTS)-1:0] grant_port_west,
  output logic         grant_valid_east,
  output logic [$clog2(PORTS)-1:0] grant_port_east,

  // to the band centre
  output logic         blocked
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int CONTROL_BITS = 16 + GROUP_BITS;
  localparam int CHUNKS = 4;
  localparam int CHUNK_BITS = 44;
  localparam int PORT_BITS = $clog2(PORTS);
  localparam int FLAG_DELAY = PORTS - 1 - COLUMN;

  logic [2:0] stat_select_band;
  logic entry_full;
  logic entry_take;
  logic entry_clock;
  logic [RESULT_BITS-1:0] entry_data;
  logic [CHUNKS*CHUNK_BITS-1:0] entry_padded;
  logic own_grant;
  logic sending;
  logic chunk_send;
  logic [1:0] chunk_index;
  logic [CHUNK_BITS-1:0] own_chunk;
  logic waiting;
  logic flag_landed;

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

  // the entry frees with its last chunk, so a new take cannot overwrite a chunk still to be sent
  always_ff @(posedge clock) begin
    if (core_rst) begin
      entry_full <= 1'b0;
    end else if (entry_take) begin
      entry_full <= 1'b1;
    end else if (chunk_send && chunk_index == 2'(CHUNKS - 1)) begin
      entry_full <= 1'b0;
    end
  end

  // grant relay
  always_ff @(posedge clock) begin
    if (core_rst) begin
      grant_valid_east <= 1'b0;
    end else begin
      grant_valid_east <= grant_valid_west;
    end
  end

  always_ff @(posedge clock) begin
    grant_port_east <= grant_port_west;
  end

  assign own_grant = grant_valid_east && grant_port_east == PORT_BITS'(COLUMN);

  // four chunks in the cycles from the grant on; chunk_index rests at zero between trains
  assign chunk_send = own_grant || sending;

  always_ff @(posedge clock) begin
    if (core_rst) begin
      sending <= 1'b0;
      chunk_index <= '0;
    end else if (chunk_send) begin
      sending <= chunk_index != 2'(CHUNKS - 1);
      chunk_index <= chunk_index + 2'd1;
    end
  end

  assign entry_padded = (CHUNKS*CHUNK_BITS)'(entry_data);
  assign own_chunk = chunk_send ? entry_padded[CHUNK_BITS*chunk_index +: CHUNK_BITS] : '0;

  // westbound bus stage
  // The chunk register takes a value every cycle, and the column adds zero unless it sends, so nothing
  // stale from an earlier train or from before a reset can be ORed into a later one.
  always_ff @(posedge clock) begin
    if (core_rst) begin
      bus_valid_west <= 1'b0;
      bus_port_west <= '0;
    end else begin
      bus_valid_west <= bus_valid_east || chunk_send;
      bus_port_west <= bus_port_east | (chunk_send ? PORT_BITS'(COLUMN) : '0);
    end
  end

  always_ff @(posedge clock) begin
    bus_chunk_west <= bus_chunk_east | own_chunk;
  end

  // request flag, delayed so that every column's flag reaches the west end PORTS cycles after it is set
  assign waiting = entry_full && !chunk_send;

  if (FLAG_DELAY > 0) begin : g_flag_delay
    logic [FLAG_DELAY-1:0] flag_line;

    always_ff @(posedge clock) begin
      if (core_rst) begin
        flag_line <= '0;
      end else begin
        flag_line <= FLAG_DELAY'({flag_line, waiting});
      end
    end

    assign flag_landed = flag_line[FLAG_DELAY-1];
  end else begin : g_flag_direct
    assign flag_landed = waiting;
  end

  always_ff @(posedge clock) begin
    if (core_rst) begin
      request_west <= '0;
    end else begin
      request_west <= request_east | (PORTS'(flag_landed) << COLUMN);
    end
  end

  // both entries of the port hold a result
  always_ff @(posedge clock) begin
    blocked <= res_valid && entry_full;
  end

endmodule
