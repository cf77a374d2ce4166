module bpp_capture (
  input  logic         clk_port,
  input  logic         port_reset,
  input  logic [255:0] sample_data,
  input  logic         sample_window,
  output logic [255:0] row_data,
  output logic         row_flagged,
  output logic         row_start
);

  logic [2:0] run_count;

  // pin registers
  always_ff @(posedge clk_port) begin
    row_data <= sample_data;
    row_flagged <= sample_window;
  end

  // a window starts at the first flagged row and at every eighth row after it
  always_ff @(posedge clk_port) begin
    if (port_reset || !row_flagged) begin
      run_count <= '0;
    end else begin
      run_count <= run_count + 3'd1;
    end
  end

  assign row_start = row_flagged && run_count == 3'd0;

endmodule
