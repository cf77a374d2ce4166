module bpp_lanes import bpp_pkg::*; (
  input  logic                        clk_core,
  input  logic                        core_rst,
  input  logic                        test_enable,
  input  logic [1:0][7:0]             symbol_pair,
  input  logic [LANES*4-1:0]          template_row,
  input  logic                        pair_valid,
  input  logic                        pair_first,
  input  logic                        pair_last,
  output logic [LANES*2*SUM_BITS-1:0] sums,
  output logic                        sums_ready
);

  logic product_valid;
  logic product_last;
  logic lane_enable;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      product_valid <= pair_valid;
      product_last <= pair_last;
      sums_ready <= product_last;
    end
  end

  // lane clocks run only for the product and accumulate stages of a pass
  assign lane_enable = pair_valid || product_valid;

  // lane = hypothesis * 4 + received polarization * 2 + transmitted polarization
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int HYPOTHESIS = lane / 4;
    localparam int RECEIVED = (lane / 2) % 2;
    localparam int TRANSMITTED = lane % 2;

    bpp_lane u_lane (
      .clk_core        (clk_core),
      .test_enable     (test_enable),
      .enable          (lane_enable),
      .symbol          (symbol_pair[RECEIVED]),
      .template_symbol (template_row[(TRANSMITTED*HYPS_PER_GROUP + HYPOTHESIS)*8 +: 8]),
      .first           (pair_first),
      .sum             (sums[lane*2*SUM_BITS +: 2*SUM_BITS])
    );
  end

endmodule
