`timescale 1ns/1ps

module shift_top_tb;

  parameter integer CYCLES = 5400;

  reg clock = 1'b0;
  reg finish = 1'b0;
  wire [16:0] scan_in;
  wire [16:0] scan_out;

  // rst_n, rst_cfg_n, then port0_rst_n to port7_rst_n
  reg [9:0] reset_pins = 10'h3ff;
  reg resets_held = 1'b1;
  integer pulsed;

  always #5 clock = ~clock;

  // The shift constraints hold every reset pin at 1, which leaves the reset paths untimed in this
  // mode. A reset pin that leaves 1 while the chains shift fails the run.
  always @(reset_pins or posedge clock) begin
    if (reset_pins !== 10'h3ff) begin
      if (resets_held) $display("reset pins %b during shift at %0.1f ns: FAILED", reset_pins, $realtime);
      resets_held = 1'b0;
    end
  end

  // with +reset_pulse=K, reset pin K is pulsed low for one cycle in mid-shift, which must fail the run
  initial begin
    if ($value$plusargs("reset_pulse=%d", pulsed)) begin
      #(10.0 * (CYCLES / 2));
      reset_pins[pulsed] = 1'b0;
      #10;
      reset_pins[pulsed] = 1'b1;
    end
  end

  // port N's data and window pins, 257 bits a port
  reg [8 * 257 - 1:0] sample_pins = 0;
  reg samples_held = 1'b1;
  integer toggled;

  // The shift constraints hold the sample and window pins at 0 as well, so a sample pin that leaves 0
  // while the chains shift fails the run.
  always @(sample_pins or posedge clock) begin
    if (sample_pins !== 0) begin
      if (samples_held) $display("sample pin %0d during shift at %0.1f ns: FAILED", toggled, $realtime);
      samples_held = 1'b0;
    end
  end

  // with +sample_pulse=K, sample pin K is raised for one cycle in mid-shift, which must fail the run
  initial begin
    toggled = -1;
    if ($value$plusargs("sample_pulse=%d", toggled)) begin
      #(10.0 * (CYCLES / 2));
      sample_pins[toggled] = 1'b1;
      #10;
      sample_pins[toggled] = 1'b0;
    end
  end

  // chain 0 is the top's own, chains 2N+1 and 2N+2 those of partition N
  antalya_bpp dut (
    .clk_core (clock),
    .rst_n (reset_pins[0]),
    .rst_cfg_n (reset_pins[1]),
    .cfg_phase (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr (16'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_wdata (32'd0),
    .s_axil_wstrb (4'd0),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_bresp (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr (16'd0),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0),
    .s_axil_rdata (),
    .s_axil_rresp (),
    .m_axis_tdata (),
    .m_axis_tvalid (),
    .m_axis_tlast (),
    .m_axis_tready (1'b0),
    .clk_port0 (clock),
    .port0_rst_n (reset_pins[2]),
    .port0_data (sample_pins[0 * 257 +: 256]),
    .port0_window (sample_pins[0 * 257 + 256]),
    .port0_scan_in (scan_in[2:1]),
    .port0_scan_out (scan_out[2:1]),
    .clk_port1 (clock),
    .port1_rst_n (reset_pins[3]),
    .port1_data (sample_pins[1 * 257 +: 256]),
    .port1_window (sample_pins[1 * 257 + 256]),
    .port1_scan_in (scan_in[4:3]),
    .port1_scan_out (scan_out[4:3]),
    .clk_port2 (clock),
    .port2_rst_n (reset_pins[4]),
    .port2_data (sample_pins[2 * 257 +: 256]),
    .port2_window (sample_pins[2 * 257 + 256]),
    .port2_scan_in (scan_in[6:5]),
    .port2_scan_out (scan_out[6:5]),
    .clk_port3 (clock),
    .port3_rst_n (reset_pins[5]),
    .port3_data (sample_pins[3 * 257 +: 256]),
    .port3_window (sample_pins[3 * 257 + 256]),
    .port3_scan_in (scan_in[8:7]),
    .port3_scan_out (scan_out[8:7]),
    .clk_port4 (clock),
    .port4_rst_n (reset_pins[6]),
    .port4_data (sample_pins[4 * 257 +: 256]),
    .port4_window (sample_pins[4 * 257 + 256]),
    .port4_scan_in (scan_in[10:9]),
    .port4_scan_out (scan_out[10:9]),
    .clk_port5 (clock),
    .port5_rst_n (reset_pins[7]),
    .port5_data (sample_pins[5 * 257 +: 256]),
    .port5_window (sample_pins[5 * 257 + 256]),
    .port5_scan_in (scan_in[12:11]),
    .port5_scan_out (scan_out[12:11]),
    .clk_port6 (clock),
    .port6_rst_n (reset_pins[8]),
    .port6_data (sample_pins[6 * 257 +: 256]),
    .port6_window (sample_pins[6 * 257 + 256]),
    .port6_scan_in (scan_in[14:13]),
    .port6_scan_out (scan_out[14:13]),
    .clk_port7 (clock),
    .port7_rst_n (reset_pins[9]),
    .port7_data (sample_pins[7 * 257 +: 256]),
    .port7_window (sample_pins[7 * 257 + 256]),
    .port7_scan_in (scan_in[16:15]),
    .port7_scan_out (scan_out[16:15]),
    .test_mode (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in[0]),
    .scan_out (scan_out[0])
  );

  scan_chain_check #(.INDEX(0), .CYCLES(CYCLES)) u_chain0 (.clock (clock), .scan_in (scan_in[0]), .scan_out (scan_out[0]), .finish (finish));
  scan_chain_check #(.INDEX(1), .CYCLES(CYCLES)) u_chain1 (.clock (clock), .scan_in (scan_in[1]), .scan_out (scan_out[1]), .finish (finish));
  scan_chain_check #(.INDEX(2), .CYCLES(CYCLES)) u_chain2 (.clock (clock), .scan_in (scan_in[2]), .scan_out (scan_out[2]), .finish (finish));
  scan_chain_check #(.INDEX(3), .CYCLES(CYCLES)) u_chain3 (.clock (clock), .scan_in (scan_in[3]), .scan_out (scan_out[3]), .finish (finish));
  scan_chain_check #(.INDEX(4), .CYCLES(CYCLES)) u_chain4 (.clock (clock), .scan_in (scan_in[4]), .scan_out (scan_out[4]), .finish (finish));
  scan_chain_check #(.INDEX(5), .CYCLES(CYCLES)) u_chain5 (.clock (clock), .scan_in (scan_in[5]), .scan_out (scan_out[5]), .finish (finish));
  scan_chain_check #(.INDEX(6), .CYCLES(CYCLES)) u_chain6 (.clock (clock), .scan_in (scan_in[6]), .scan_out (scan_out[6]), .finish (finish));
  scan_chain_check #(.INDEX(7), .CYCLES(CYCLES)) u_chain7 (.clock (clock), .scan_in (scan_in[7]), .scan_out (scan_out[7]), .finish (finish));
  scan_chain_check #(.INDEX(8), .CYCLES(CYCLES)) u_chain8 (.clock (clock), .scan_in (scan_in[8]), .scan_out (scan_out[8]), .finish (finish));
  scan_chain_check #(.INDEX(9), .CYCLES(CYCLES)) u_chain9 (.clock (clock), .scan_in (scan_in[9]), .scan_out (scan_out[9]), .finish (finish));
  scan_chain_check #(.INDEX(10), .CYCLES(CYCLES)) u_chain10 (.clock (clock), .scan_in (scan_in[10]), .scan_out (scan_out[10]), .finish (finish));
  scan_chain_check #(.INDEX(11), .CYCLES(CYCLES)) u_chain11 (.clock (clock), .scan_in (scan_in[11]), .scan_out (scan_out[11]), .finish (finish));
  scan_chain_check #(.INDEX(12), .CYCLES(CYCLES)) u_chain12 (.clock (clock), .scan_in (scan_in[12]), .scan_out (scan_out[12]), .finish (finish));
  scan_chain_check #(.INDEX(13), .CYCLES(CYCLES)) u_chain13 (.clock (clock), .scan_in (scan_in[13]), .scan_out (scan_out[13]), .finish (finish));
  scan_chain_check #(.INDEX(14), .CYCLES(CYCLES)) u_chain14 (.clock (clock), .scan_in (scan_in[14]), .scan_out (scan_out[14]), .finish (finish));
  scan_chain_check #(.INDEX(15), .CYCLES(CYCLES)) u_chain15 (.clock (clock), .scan_in (scan_in[15]), .scan_out (scan_out[15]), .finish (finish));
  scan_chain_check #(.INDEX(16), .CYCLES(CYCLES)) u_chain16 (.clock (clock), .scan_in (scan_in[16]), .scan_out (scan_out[16]), .finish (finish));

  initial begin
    #(10.0 * CYCLES + 20.0);
    finish = 1'b1;
    #1;
    if (u_chain0.passed && u_chain1.passed && u_chain2.passed && u_chain3.passed && u_chain4.passed && u_chain5.passed && u_chain6.passed && u_chain7.passed && u_chain8.passed && u_chain9.passed && u_chain10.passed && u_chain11.passed && u_chain12.passed && u_chain13.passed && u_chain14.passed && u_chain15.passed && u_chain16.passed && resets_held && samples_held) $display("SHIFT PASS");
    else $display("SHIFT FAIL");
    $finish;
  end

endmodule
