module bpp_lane import bpp_pkg::*; (
  input  logic                  clk_core,
  input  logic                  test_enable,
  input  logic                  enable,
  input  logic [7:0]            symbol,
  input  logic [7:0]            template_symbol,
  input  logic                  first,
  output logic [2*SUM_BITS-1:0] sum
);

  // baugh-wooley constants, -112 per product and -113 per negated product, modulo 2^9
  localparam logic [PRODUCT_BITS-1:0] RE_BIAS = 9'd288;
  localparam logic [PRODUCT_BITS-1:0] IM_BIAS = 9'd287;

  logic                           lane_clock;
  logic                           product_first;
  logic signed [PRODUCT_BITS-1:0] product_re;
  logic signed [PRODUCT_BITS-1:0] product_im;
  logic signed [SUM_BITS-1:0]     sum_re;
  logic signed [SUM_BITS-1:0]     sum_im;

  // partial products of a signed 4 x 4 product, or of its negation
  function automatic logic [PRODUCT_BITS-1:0] product_terms(
    input logic [3:0] x,
    input logic [3:0] y,
    input logic       negate
  );
    logic [PRODUCT_BITS-1:0] total;
    logic                    term;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        // a term with exactly one sign bit enters inverted
        term = x[i] & y[j] ^ negate ^ ((i == 3) ^ (j == 3));
        total = total + (PRODUCT_BITS'(term) << (i + j));
      end
    end
    return total;
  endfunction

  bpp_clock_gate u_gate (
    .clock       (clk_core),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (lane_clock)
  );

  // r times the conjugate of t, with re = ri*ti + rq*tq and im = rq*ti - ri*tq.
  // every lane keeps its own copy of the first flag so that its fanout stays off the accumulate loop.
  always_ff @(posedge lane_clock) begin
    product_first <= first;
    product_re <= product_terms(symbol[3:0], template_symbol[3:0], 1'b0)
                + product_terms(symbol[7:4], template_symbol[7:4], 1'b0) + RE_BIAS;
    product_im <= product_terms(symbol[7:4], template_symbol[3:0], 1'b0)
                + product_terms(symbol[3:0], template_symbol[7:4], 1'b1) + IM_BIAS;
  end

  // accumulate loop, restarted by the first symbol of a pass
  always_ff @(posedge lane_clock) begin
    sum_re <= (product_first ? '0 : sum_re) + SUM_BITS'(product_re);
    sum_im <= (product_first ? '0 : sum_im) + SUM_BITS'(product_im);
  end

  assign sum = {sum_im, sum_re};

endmodule
