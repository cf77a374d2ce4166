module bpp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic test_mode,
  input  logic async_reset_n,
  output logic reset_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stages <= '0;
    end else begin
      stages[0] <= 1'b1;
      for (int i = 1; i < STAGES; i++) begin
        stages[i] <= stages[i-1];
      end
    end
  end

  // scan takes the pin directly so that resets stay controllable
  assign reset_n = test_mode ? async_reset_n : stages[STAGES-1];

endmodule
