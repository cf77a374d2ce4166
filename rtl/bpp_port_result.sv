module bpp_port_result import bpp_pkg::*; (
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   test_enable,
  input  logic                   result_done,
  input  logic [3:0]             result_hypothesis,
  input  logic [4:0]             result_offset,
  input  logic [POWER_BITS-1:0]  result_power,
  input  logic [8*SUM_BITS-1:0]  result_sums,
  input  logic [NUMBER_BITS-1:0] search_number,
  input  logic                   res_ready,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data
);

  logic ready_in;
  logic offered;
  logic entry_clock;

  bpp_clock_gate u_entry_gate (
    .clock       (clk_core),
    .enable      (result_done),
    .test_enable (test_enable),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    res_data <= {search_number, result_hypothesis, result_offset, result_power, result_sums};
  end

  // res_ready is registered, so a transfer is seen one cycle after it happened
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ready_in <= 1'b0;
      offered <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      ready_in <= res_ready;
      offered <= res_valid;
      if (result_done) begin
        res_valid <= 1'b1;
      end else if (ready_in && offered) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule
