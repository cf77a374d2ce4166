module bpp_sequencer
  import bpp_pkg::*;
#(
  parameter int PORTS = 8
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        run,
  input  logic [PORTS-1:0] blocked,
  output logic        active,
  output logic        busy,
  output logic        slot_start,
  output logic        read_enable,
  output logic [6:0]  read_row,
  output logic [15+$clog2(GROUPS):0] control
);

  localparam int PASS_CYCLES = GROUPS * 32 * 64;
  localparam int STEP_BITS = $clog2(PASS_CYCLES) + 1;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // the step runs from -LEAD_CYCLES, so its top bit is clear exactly in the passes
  localparam logic [STEP_BITS-1:0] FIRST_STEP = STEP_BITS'((1 << STEP_BITS) - LEAD_CYCLES);
  localparam logic [STEP_BITS-1:0] FINAL_STEP = STEP_BITS'(SLOT_CYCLES - LEAD_CYCLES - 1);

  logic run_centre;
  logic free_centre;
  logic [STEP_BITS-1:0] step;
  logic final_step;
  logic begin_slot;
  logic passing;

  logic start_a;
  logic end_a;
  logic first_a;
  logic last_a;
  logic [GROUP_BITS-1:0] group_a;
  logic [4:0] offset_a;
  logic [5:0] symbol_a;

  // landing registers from the west end and the columns
  always_ff @(posedge clock) begin
    run_centre <= run;
    free_centre <= !(|blocked);
  end

  assign final_step = step == FINAL_STEP;
  assign begin_slot = (!active || final_step) && run_centre && free_centre;
  assign busy = run_centre || active;
  assign passing = !step[STEP_BITS-1];

  // slot state, RUN is looked at only between slots
  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      step <= FIRST_STEP;
    end else begin
      active <= begin_slot || (active && !final_step);
      if (active) begin
        step <= final_step ? FIRST_STEP : step + 1'b1;
      end
    end
  end

  // broadcast controls and template row, two cycles ahead of the template data
  always_ff @(posedge clock) begin
    if (reset) begin
      start_a <= 1'b0;
      end_a <= 1'b0;
      read_enable <= 1'b0;
      first_a <= 1'b0;
      last_a <= 1'b0;
    end else begin
      start_a <= active && (step == FIRST_STEP);
      end_a <= active && final_step;
      read_enable <= passing;
      first_a <= passing && (step[5:0] == 6'd0);
      last_a <= passing && (step[5:0] == 6'd63);
    end
  end

  always_ff @(posedge clock) begin
    group_a <= step[11 +: GROUP_BITS];
    offset_a <= step[10:6];
    symbol_a <= step[5:0];
    read_row <= {step[STEP_BITS-2], step[5:0]};
  end

  assign slot_start = start_a;
  assign control = {start_a, end_a, read_enable, first_a, last_a, group_a, offset_a, symbol_a};

endmodule
