module bpp_result_arb #(
  parameter int PORTS = 8
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    test_enable,

  // partition result entries
  input  logic [PORTS-1:0]        result_valid,
  output logic [PORTS-1:0]        result_ready,
  input  logic [PORTS-1:0][174:0] result_data,
  output logic                    ports_free,

  // stream beats
  output logic                    beat_valid,
  input  logic                    beat_ready,
  output logic [255:0]            beat_data
);

  localparam int INDEX_BITS = $clog2(PORTS);

  logic [PORTS-1:0] full;
  logic [PORTS-1:0] take;
  logic [174:0] entries [PORTS];
  logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] winner;
  logic [INDEX_BITS-1:0] candidate;
  logic [174:0] result;
  logic send;

  // top result entry of each port
  for (genvar i = 0; i < PORTS; i++) begin : g_entry
    logic entry_clock;
    logic [174:0] entry;

    assign take[i] = result_valid[i] && !full[i];

    bpp_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (take[i]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= result_data[i];
    end

    assign entries[i] = entry;

    always_ff @(posedge clock) begin
      if (reset) begin
        full[i] <= 1'b0;
      end else if (take[i]) begin
        full[i] <= 1'b1;
      end else if (send && (winner == INDEX_BITS'(i))) begin
        full[i] <= 1'b0;
      end
    end
  end

  assign result_ready = ~full;

  // a port is full when both its entries hold a result
  always_ff @(posedge clock) begin
    ports_free <= &(~(result_valid & full));
  end

  // round robin from the port after the last one sent
  always_comb begin
    winner = pointer;
    for (int k = PORTS; k >= 1; k--) begin
      candidate = pointer + INDEX_BITS'(k);
      if (full[candidate]) begin
        winner = candidate;
      end
    end
  end

  assign beat_valid = |full;
  assign send = beat_valid && beat_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      pointer <= INDEX_BITS'(PORTS - 1);
    end else if (send) begin
      pointer <= winner;
    end
  end

  // beat packing
  assign result = entries[winner];

  for (genvar c = 0; c < 8; c++) begin : g_sum
    assign beat_data[16*c +: 16] = {result[15*c + 14], result[15*c +: 15]};
  end

  assign beat_data[159:128] = {2'd0, result[149:120]};
  assign beat_data[167:160] = {3'd0, result[154:150]};
  assign beat_data[175:168] = {4'd0, result[158:155]};
  assign beat_data[183:176] = 8'(winner);
  assign beat_data[199:184] = result[174:159];
  assign beat_data[255:200] = '0;

endmodule
