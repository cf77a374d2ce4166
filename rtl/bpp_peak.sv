module bpp_peak import bpp_pkg::*; (
  input  logic                        clk_core,
  input  logic                        core_rst,
  input  logic                        test_enable,
  input  logic                        slot_start,
  input  logic [LANES*2*SUM_BITS-1:0] sums,
  input  logic                        sums_ready,
  input  logic [1:0]                  pass_group,
  input  logic [4:0]                  pass_offset,
  output logic                        result_done,
  output logic [3:0]                  result_hypothesis,
  output logic [4:0]                  result_offset,
  output logic [POWER_BITS-1:0]       result_power,
  output logic [8*SUM_BITS-1:0]       result_sums
);

  localparam int VALUES = 2 * LANES;
  localparam int STEPS_PER_HYPOTHESIS = 8 / SQUARERS;
  localparam int HYPOTHESIS_BITS = $clog2(HYPS_PER_GROUP);

  logic [VALUES*SUM_BITS-1:0]               snapshot;
  logic                                     snapshot_clock;
  logic                                     reduce_clock;
  logic                                     reduce_enable;
  logic                                     best_clock;
  logic                                     reducing;
  logic [4:0]                               step;

  logic [31:0]                              step_select;
  logic [SQUARERS-1:0][SUM_BITS-1:0]        value_next;
  logic [SQUARERS-1:0][SUM_BITS-1:0]        value;
  logic                                     value_valid;
  logic                                     value_first;
  logic                                     value_last;
  logic [HYPOTHESIS_BITS-1:0]               value_hypothesis;

  logic [SQUARERS-1:0][16:0]                low_parts;
  logic [SQUARERS-1:0][14:0]                high_parts;
  logic                                     split_valid;
  logic                                     split_first;
  logic                                     split_last;
  logic [HYPOTHESIS_BITS-1:0]               split_hypothesis;

  logic [16:0]                              total_low_next;
  logic [14:0]                              total_high_next;
  logic [16:0]                              total_low;
  logic [14:0]                              total_high;
  logic                                     total_valid;
  logic                                     total_first;
  logic                                     total_last;
  logic [HYPOTHESIS_BITS-1:0]               total_hypothesis;

  logic [18:0]                              power_low;
  logic [14:0]                              power_high;
  logic                                     accumulate_valid;
  logic                                     accumulate_last;
  logic [HYPOTHESIS_BITS-1:0]               accumulate_hypothesis;

  logic [POWER_BITS-1:0]                    power;
  logic                                     power_done;
  logic [HYPOTHESIS_BITS-1:0]               power_hypothesis;

  logic [3:0]                               candidate_hypothesis;
  logic [8*SUM_BITS-1:0]                    candidate_sums;
  logic                                     better;
  logic                                     best_empty;
  logic                                     final_pass;

  // snapshot of the accumulators at the end of each pass
  bpp_clock_gate u_snapshot_gate (
    .clock       (clk_core),
    .enable      (sums_ready),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= sums;
  end

  // 32 reduction steps after each snapshot
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      reducing <= 1'b0;
      step <= '0;
    end else begin
      if (sums_ready) begin
        reducing <= 1'b1;
      end else if (step == 5'd31) begin
        reducing <= 1'b0;
      end
      if (reducing) begin
        step <= step + 5'd1;
      end
    end
  end

  assign reduce_enable = reducing || value_valid || split_valid || total_valid || accumulate_valid;

  bpp_clock_gate u_reduce_gate (
    .clock       (clk_core),
    .enable      (reduce_enable),
    .test_enable (test_enable),
    .gated_clock (reduce_clock)
  );

  // select
  assign step_select = 32'd1 << step;

  for (genvar s = 0; s < SQUARERS; s++) begin : g_select
    logic [SUM_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int i = 0; i < 32; i++) begin
        selected = selected | (snapshot[SUM_BITS*(SQUARERS*i + s) +: SUM_BITS] & {SUM_BITS{step_select[i]}});
      end
    end

    assign value_next[s] = selected;
  end

  always_ff @(posedge reduce_clock) begin
    value <= value_next;
  end

  // squarers, with x = high * 256 + low and x * x = high * high * 2^16 + high * low * 2^9 + low * low.
  // the second stage splits the square at bit 15, and the carries of the low half are added
  // once per hypothesis, so that no adder is wider than 19 bits.
  for (genvar s = 0; s < SQUARERS; s++) begin : g_squarer
    logic signed [6:0] high;
    logic        [7:0] low;
    logic       [13:0] high_square;
    logic       [15:0] cross_product;
    logic       [15:0] low_square;

    assign high = value[s][14:8];
    assign low = value[s][7:0];

    always_ff @(posedge reduce_clock) begin
      high_square <= 14'(high * high);
      cross_product <= 16'(high * $signed({1'b0, low}));
      low_square <= low * low;
    end

    assign low_parts[s] = 17'(low_square[14:0]) + {2'd0, cross_product[5:0], 9'd0};
    assign high_parts[s] = {high_square, 1'b0} + 15'(low_square[15]) + {{5{cross_product[15]}}, cross_product[15:6]};
  end

  always_comb begin
    total_low_next = '0;
    total_high_next = '0;
    for (int s = 0; s < SQUARERS; s++) begin
      total_low_next = total_low_next + low_parts[s];
      total_high_next = total_high_next + high_parts[s];
    end
  end

  always_ff @(posedge reduce_clock) begin
    total_low <= total_low_next;
    total_high <= total_high_next;
  end

  // eight squares per hypothesis
  always_ff @(posedge reduce_clock) begin
    power_low <= (total_first ? '0 : power_low) + 19'(total_low);
    power_high <= (total_first ? '0 : power_high) + total_high;
  end

  always_ff @(posedge reduce_clock) begin
    power <= {power_high + 15'(power_low[18:15]), power_low[14:0]};
  end

  // step control along the reduction pipeline
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      value_valid <= 1'b0;
      value_first <= 1'b0;
      value_last <= 1'b0;
      split_valid <= 1'b0;
      split_first <= 1'b0;
      split_last <= 1'b0;
      total_valid <= 1'b0;
      total_first <= 1'b0;
      total_last <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_last <= 1'b0;
      power_done <= 1'b0;
    end else begin
      value_valid <= reducing;
      value_first <= reducing && step % 5'(STEPS_PER_HYPOTHESIS) == 5'd0;
      value_last <= reducing && step % 5'(STEPS_PER_HYPOTHESIS) == 5'(STEPS_PER_HYPOTHESIS - 1);
      split_valid <= value_valid;
      split_first <= value_first;
      split_last <= value_last;
      total_valid <= split_valid;
      total_first <= split_first;
      total_last <= split_last;
      accumulate_valid <= total_valid;
      accumulate_last <= total_last;
      power_done <= accumulate_last;
    end
  end

  always_ff @(posedge clk_core) begin
    value_hypothesis <= HYPOTHESIS_BITS'(step / 5'(STEPS_PER_HYPOTHESIS));
    split_hypothesis <= value_hypothesis;
    total_hypothesis <= split_hypothesis;
    accumulate_hypothesis <= total_hypothesis;
    power_hypothesis <= accumulate_hypothesis;
  end

  // running maximum, where equal power goes to the lower hypothesis and then the lower offset
  assign candidate_hypothesis = 4'(pass_group) * 4'(HYPS_PER_GROUP) + 4'(power_hypothesis);
  assign better = power_done && (best_empty ||
    {power, ~candidate_hypothesis, ~pass_offset} > {result_power, ~result_hypothesis, ~result_offset});

  always_comb begin
    candidate_sums = '0;
    for (int j = 0; j < HYPS_PER_GROUP; j++) begin
      candidate_sums = candidate_sums
                     | (snapshot[8*SUM_BITS*j +: 8*SUM_BITS] & {8*SUM_BITS{power_hypothesis == HYPOTHESIS_BITS'(j)}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || slot_start) begin
      best_empty <= 1'b1;
    end else if (power_done) begin
      best_empty <= 1'b0;
    end
  end

  bpp_clock_gate u_best_gate (
    .clock       (clk_core),
    .enable      (better),
    .test_enable (test_enable),
    .gated_clock (best_clock)
  );

  always_ff @(posedge best_clock) begin
    result_power <= power;
    result_hypothesis <= candidate_hypothesis;
    result_offset <= pass_offset;
    result_sums <= candidate_sums;
  end

  // the last hypothesis of the last pass closes the slot
  assign final_pass = pass_group == 2'(GROUPS - 1) && pass_offset == 5'd31;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      result_done <= 1'b0;
    end else begin
      result_done <= power_done && power_hypothesis == HYPOTHESIS_BITS'(HYPS_PER_GROUP - 1) && final_pass;
    end
  end

endmodule
