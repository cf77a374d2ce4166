module bpp_axis_slice #(
  parameter int WIDTH = 256
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             core_sync_n,
  input  logic             test_enable,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,

  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [WIDTH-1:0] m_axis_tdata,
  output logic             m_axis_tlast
);

  logic valid;
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic output_free;
  logic load;
  logic park;
  logic data_clock;
  logic skid_clock;

  // the skid entry takes the beat that arrives while the output stalls, so s_ready is a register and
  // m_axis_tready reaches only the two clock gates and the valid flags
  assign s_ready = !skid_valid;
  assign output_free = !valid || m_axis_tready;
  assign load = output_free && (skid_valid || s_valid);
  assign park = !output_free && !skid_valid && s_valid;

  // the flags also clear while the core synchronizer is asserted, so they are empty by the time it
  // releases and the output mask needs no term of the core reset
  always_ff @(posedge clock) begin
    if (reset || !core_sync_n) begin
      valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        valid <= skid_valid || s_valid;
        skid_valid <= 1'b0;
      end else if (park) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // skid entry
  bpp_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (park),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= s_data;
  end

  // output entry
  bpp_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    m_axis_tdata <= skid_valid ? skid_data : s_data;
  end

  // valid is forced low from the moment the core synchronizer asserts
  assign m_axis_tvalid = valid && core_sync_n;
  assign m_axis_tlast = m_axis_tvalid;

endmodule
