module bpp_result_arb #(
  parameter int PORTS = 8,
  parameter int ENTRIES = 4
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     test_enable,

  // shared result bus from column 0
  input  logic [PORTS-1:0]         request,
  input  logic                     bus_valid,
  input  logic [$clog2(PORTS)-1:0] bus_port,
  input  logic [43:0]              bus_chunk,

  // grants to column 0
  output logic                     grant_valid,
  output logic [$clog2(PORTS)-1:0] grant_port,

  // stream beats
  output logic                     beat_valid,
  input  logic                     beat_ready,
  output logic [255:0]             beat_data
);

  localparam int PORT_BITS = $clog2(PORTS);
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int CHUNKS = 4;
  localparam int CHUNK_BITS = 44;

  // Column c's first chunk reaches this block 3 + 2c cycles after the cycle in which its grant is chosen:
  // one cycle to the grant register, c + 1 hops east, one cycle to load the chunk and c + 1 hops west.
  localparam int FIRST_LANDING = 3;
  localparam int LANDING_STEP = 2;
  localparam int BUSY_BITS = $clog2(FIRST_LANDING + LANDING_STEP * (PORTS - 1) + CHUNKS);

  logic [PORTS-1:0] outstanding;
  logic [PORT_BITS-1:0] pointer;
  logic [PORT_BITS-1:0] candidate;
  logic [PORT_BITS-1:0] choice;
  logic found;
  logic [BUSY_BITS-1:0] landing_start;
  logic [BUSY_BITS-1:0] landing_busy;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] complete;
  logic grant;
  logic send;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [1:0] landing_chunk;
  logic landing_last;
  logic [ENTRIES-1:0] head;
  logic [CHUNKS*CHUNK_BITS-1:0] entries [ENTRIES];
  logic [PORT_BITS-1:0] entry_ports [ENTRIES];
  logic [CHUNKS*CHUNK_BITS-1:0] result;
  logic [PORT_BITS-1:0] result_port;

  // round robin from the port after the last one granted, over ports whose flag is up and not yet granted
  always_comb begin
    choice = '0;
    found = 1'b0;
    for (int k = PORTS; k >= 1; k--) begin
      candidate = pointer + PORT_BITS'(k);
      if (request[candidate] && !outstanding[candidate]) begin
        choice = candidate;
        found = 1'b1;
      end
    end
  end

  // A grant needs a free landing entry, and its train must start landing after the last reserved train has
  // landed. Trains then never meet on the bus and land in grant order, so the entries fill and empty as a
  // queue. A candidate that must wait is not passed over, to keep the round-robin order.
  assign landing_start = BUSY_BITS'(FIRST_LANDING) + BUSY_BITS'(LANDING_STEP) * BUSY_BITS'(choice);
  assign grant = found && reserved != COUNT_BITS'(ENTRIES) && landing_busy < landing_start;
  assign send = beat_valid && beat_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      grant_valid <= 1'b0;
      pointer <= PORT_BITS'(PORTS - 1);
      landing_busy <= '0;
      reserved <= '0;
    end else begin
      grant_valid <= grant;
      if (grant) begin
        pointer <= choice;
        landing_busy <= landing_start + BUSY_BITS'(CHUNKS - 2);
      end else if (landing_busy != '0) begin
        landing_busy <= landing_busy - 1'b1;
      end
      reserved <= reserved + COUNT_BITS'(grant) - COUNT_BITS'(send);
    end
  end

  always_ff @(posedge clock) begin
    if (grant) begin
      grant_port <= choice;
    end
  end

  // A granted port is not granted again until its flag has been seen low, which the column does once its
  // train has left. The flag arrives with a fixed delay, so a flag still high from before the grant cannot
  // start a second train.
  always_ff @(posedge clock) begin
    for (int i = 0; i < PORTS; i++) begin
      if (reset) begin
        outstanding[i] <= 1'b0;
      end else if (grant && choice == PORT_BITS'(i)) begin
        outstanding[i] <= 1'b1;
      end else if (!request[i]) begin
        outstanding[i] <= 1'b0;
      end
    end
  end

  // landing entries
  assign landing_last = bus_valid && landing_chunk == 2'(CHUNKS - 1);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_entry <= '0;
      landing_chunk <= '0;
      complete <= '0;
    end else begin
      if (bus_valid) begin
        landing_chunk <= landing_chunk + 2'd1;
      end
      if (landing_last) begin
        write_entry <= write_entry + 1'b1;
      end
      complete <= complete + COUNT_BITS'(landing_last) - COUNT_BITS'(send);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar k = 0; k < CHUNKS; k++) begin : g_chunk
      logic chunk_clock;
      logic [CHUNK_BITS-1:0] chunk;

      bpp_clock_gate u_chunk_gate (
        .clock       (clock),
        .enable      (bus_valid && write_entry == ENTRY_BITS'(e) && landing_chunk == 2'(k)),
        .test_enable (test_enable),
        .gated_clock (chunk_clock)
      );

      always_ff @(posedge chunk_clock) begin
        chunk <= bus_chunk;
      end

      assign entries[e][CHUNK_BITS*k +: CHUNK_BITS] = chunk;

      if (k == 0) begin : g_port
        logic [PORT_BITS-1:0] port;

        always_ff @(posedge chunk_clock) begin
          port <= bus_port;
        end

        assign entry_ports[e] = port;
      end
    end
  end

  // stream side, oldest complete entry first
  assign beat_valid = complete != '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      head <= ENTRIES'(1);
    end else if (send) begin
      head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
    end
  end

  always_comb begin
    result = '0;
    result_port = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      result = result | (entries[e] & {CHUNKS*CHUNK_BITS{head[e]}});
      result_port = result_port | (entry_ports[e] & {PORT_BITS{head[e]}});
    end
  end

  // beat packing
  for (genvar c = 0; c < 8; c++) begin : g_sum
    assign beat_data[16*c +: 16] = {result[15*c + 14], result[15*c +: 15]};
  end

  assign beat_data[159:128] = {2'd0, result[149:120]};
  assign beat_data[167:160] = {3'd0, result[154:150]};
  assign beat_data[175:168] = {4'd0, result[158:155]};
  assign beat_data[183:176] = 8'(result_port);
  assign beat_data[199:184] = result[174:159];
  assign beat_data[255:200] = '0;

endmodule
