module bpp_result_arb #(
  parameter int PORTS = 8
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    test_enable,

  // top result entries in the columns
  input  logic [PORTS-1:0]        entry_full,
  input  logic [PORTS-1:0][43:0]  entry_chunk,
  output logic [PORTS-1:0]        entry_release,

  // stream beats
  output logic                    beat_valid,
  input  logic                    beat_ready,
  output logic [255:0]            beat_data
);

  localparam int INDEX_BITS = $clog2(PORTS);
  localparam int SLICES = 25;
  localparam int SLICE_BITS = 7;
  localparam int CHUNKS = 4;
  localparam int CHUNK_BITS = 44;

  logic [PORTS/2-1:0] full_near;
  logic [PORTS/2-1:0][CHUNK_BITS-1:0] chunk_near;
  logic [PORTS-1:0][CHUNK_BITS-1:0] chunk_west;
  logic [PORTS-1:0] full_west;
  logic [PORTS-1:0] held;
  logic [PORTS-1:0] releasing;
  logic [PORTS-1:0] shift;
  logic [174:0] entries [PORTS];
  logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] candidate;
  logic [PORTS-1:0] choice;
  logic [PORTS-1:0] grant;
  logic [SLICES-1:0][PORTS-1:0] select;
  logic granted;
  logic [INDEX_BITS-1:0] grant_index;
  logic [SLICE_BITS-1:0] masked;
  logic [174:0] result;
  logic send;

  // landing registers of the entry flags
  // The west half's flags take one more register, so that every port's flag lands with the same delay as
  // the east half's through the relay at the band centre and round robin sees ports that fill together
  // at once. The reset keeps a flag from before a core reset out of the copies.
  always_ff @(posedge clock) begin
    if (reset) begin
      full_near <= '0;
      full_west <= '0;
    end else begin
      full_near <= entry_full[PORTS/2-1:0];
      full_west <= {entry_full[PORTS-1:PORTS/2], full_near};
    end
  end

  // the west half's chunks take the same extra register as their flags
  for (genvar i = 0; i < PORTS / 2; i++) begin : g_chunk_near
    logic near_clock;
    logic [CHUNK_BITS-1:0] near;

    bpp_clock_gate u_near_gate (
      .clock       (clock),
      .enable      (full_near[i]),
      .test_enable (test_enable),
      .gated_clock (near_clock)
    );

    always_ff @(posedge near_clock) begin
      near <= entry_chunk[i];
    end

    assign chunk_near[i] = near;
  end

  assign chunk_west = {entry_chunk[PORTS-1:PORTS/2], chunk_near};

  // copy of each column entry, assembled from four chunks that follow its flag one a cycle and held until
  // its beat is sent; after a release the flag still reads full until the release has reached the column
  // and come back, so no chunk is taken before the flag has been seen empty
  for (genvar i = 0; i < PORTS; i++) begin : g_entry
    logic entry_clock;
    logic [CHUNKS*CHUNK_BITS-1:0] entry;
    logic [1:0] chunk_count;

    assign shift[i] = full_west[i] && !held[i] && !releasing[i];

    bpp_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (shift[i]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {chunk_west[i], entry[CHUNKS*CHUNK_BITS-1:CHUNK_BITS]};
    end

    assign entries[i] = entry[174:0];

    always_ff @(posedge clock) begin
      if (reset) begin
        chunk_count <= '0;
        held[i] <= 1'b0;
        releasing[i] <= 1'b0;
        entry_release[i] <= 1'b0;
      end else begin
        if (shift[i]) begin
          chunk_count <= chunk_count + 2'd1;
        end
        if (shift[i] && chunk_count == 2'(CHUNKS - 1)) begin
          held[i] <= 1'b1;
        end else if (send && grant[i]) begin
          held[i] <= 1'b0;
        end
        releasing[i] <= (send && grant[i]) || (releasing[i] && full_west[i]);
        entry_release[i] <= send && grant[i];
      end
    end
  end

  // round robin from the port after the last one sent
  always_comb begin
    choice = '0;
    for (int k = PORTS; k >= 1; k--) begin
      candidate = pointer + INDEX_BITS'(k);
      if (held[candidate]) begin
        choice = '0;
        choice[candidate] = 1'b1;
      end
    end
  end

  // the grant is chosen a cycle ahead from registered state, so the beat is a one-hot select of the
  // entries; it is dropped for one cycle after each beat while the sent entry empties
  always_ff @(posedge clock) begin
    if (reset) begin
      grant <= '0;
      granted <= 1'b0;
    end else if (send) begin
      grant <= '0;
      granted <= 1'b0;
    end else begin
      grant <= choice;
      granted <= |held;
    end
  end

  // one copy of the grant per slice of the result, to keep the select fanout low; keep stops
  // synthesis from merging the copies
  (* keep *)
  always_ff @(posedge clock) begin
    for (int s = 0; s < SLICES; s++) begin
      if (reset || send) begin
        select[s] <= '0;
      end else begin
        select[s] <= choice;
      end
    end
  end

  assign beat_valid = granted;
  assign send = granted && beat_ready;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pointer <= INDEX_BITS'(PORTS - 1);
    end else if (send) begin
      pointer <= grant_index;
    end
  end

  // beat packing
  always_comb begin
    result = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < PORTS; i++) begin
        masked = entries[i][SLICE_BITS*s +: SLICE_BITS] & {SLICE_BITS{select[s][i]}};
        result[SLICE_BITS*s +: SLICE_BITS] = result[SLICE_BITS*s +: SLICE_BITS] | masked;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_sum
    assign beat_data[16*c +: 16] = {result[15*c + 14], result[15*c +: 15]};
  end

  assign beat_data[159:128] = {2'd0, result[149:120]};
  assign beat_data[167:160] = {3'd0, result[154:150]};
  assign beat_data[175:168] = {4'd0, result[158:155]};
  assign beat_data[183:176] = 8'(grant_index);
  assign beat_data[199:184] = result[174:159];
  assign beat_data[255:200] = '0;

endmodule
