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
  logic load;
  logic data_clock;

  assign s_ready = !valid || m_axis_tready;
  assign load = s_valid && s_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (s_ready) begin
      valid <= s_valid;
    end
  end

  bpp_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    m_axis_tdata <= s_data;
  end

  // valid is forced low from the moment the core synchronizer asserts
  assign m_axis_tvalid = valid && core_sync_n;
  assign m_axis_tlast = m_axis_tvalid;

endmodule
