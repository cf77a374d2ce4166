`timescale 1ns/1ps

module shift_port_tb;

  parameter integer CYCLES = 4600;

  reg clock = 1'b0;
  reg finish = 1'b0;
  wire [1:0] scan_in;
  wire [1:0] scan_out;

  always #5 clock = ~clock;

  bpp_port dut (
    .clk_core (clock),
    .clk_port (clock),
    .core_rst (1'b0),
    .port_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .seq_start (1'b0),
    .seq_end (1'b0),
    .seq_valid (1'b0),
    .seq_first (1'b0),
    .seq_last (1'b0),
    .seq_group (2'd0),
    .seq_offset (5'd0),
    .seq_symbol (6'd0),
    .tmpl_data (128'd0),
    .buf_rdata (256'd0),
    .res_ready (1'b0),
    .cfg_clear (1'b0),
    .sample_data (256'd0),
    .sample_window (1'b0),
    .buf_ce (),
    .buf_we (),
    .buf_addr (),
    .buf_wdata (),
    .res_valid (),
    .res_data (),
    .stat_windows (),
    .stat_short (),
    .stat_full (),
    .stat_overflow (),
    .stat_queue ()
  );

  scan_chain_check #(.INDEX(0), .CYCLES(CYCLES)) u_chain0 (.clock (clock), .scan_in (scan_in[0]), .scan_out (scan_out[0]), .finish (finish));
  scan_chain_check #(.INDEX(1), .CYCLES(CYCLES)) u_chain1 (.clock (clock), .scan_in (scan_in[1]), .scan_out (scan_out[1]), .finish (finish));

  initial begin
    #(10.0 * CYCLES + 20.0);
    finish = 1'b1;
    #1;
    if (u_chain0.passed && u_chain1.passed) $display("SHIFT PASS");
    else $display("SHIFT FAIL");
    $finish;
  end

endmodule
