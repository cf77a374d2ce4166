module bpp_port import bpp_pkg::*; (
  input  logic         clk_core,
  input  logic         core_rst,

  input  logic         seq_start,
  input  logic         seq_end,
  input  logic         seq_valid,
  input  logic         seq_first,
  input  logic         seq_last,
  input  logic [1:0]   seq_group,
  input  logic [4:0]   seq_offset,
  input  logic [5:0]   seq_symbol,
  input  logic [127:0] tmpl_data,

  output logic         buf_ce,
  output logic         buf_we,
  output logic [5:0]   buf_addr,
  output logic [255:0] buf_wdata,
  input  logic [255:0] buf_rdata,

  output logic         res_valid,
  output logic [174:0] res_data,
  input  logic         res_ready,

  output logic [15:0]  stat_windows,
  output logic [15:0]  stat_short,
  output logic [15:0]  stat_full,
  output logic [15:0]  stat_overflow,
  output logic [3:0]   stat_queue,
  input  logic         cfg_clear,

  input  logic         clk_port,
  input  logic         port_rst_n,
  input  logic [255:0] sample_data,
  input  logic         sample_window,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  if (LANES != 16 && LANES != 32) begin : g_lanes_illegal
    $error("bpp_pkg::LANES must be 16 or 32");
  end

  logic                        test_enable;
  logic                        port_reset_n;
  logic                        port_reset;
  logic                        port_ack;
  logic                        core_port_reset_n;
  logic [1:0]                  core_port_hold;
  logic                        core_port_reset;
  logic                        core_reset;

  logic [255:0]                row_data;
  logic                        row_flagged;
  logic                        row_start;
  logic                        fifo_available;
  logic                        fifo_start;
  logic [255:0]                fifo_data;
  logic                        fifo_pop;
  logic                        overflow_event;

  logic                        slot_start;
  logic                        slot_end;
  logic                        search_active;
  logic [NUMBER_BITS-1:0]      search_number;
  logic                        cache_load;
  logic [2:0]                  cache_row;
  logic [1:0]                  pass_group;
  logic [4:0]                  pass_offset;
  logic [1:0][7:0]             symbol_pair;
  logic [LANES*4-1:0]          template_row;
  logic                        pair_valid;
  logic                        pair_first;
  logic                        pair_last;
  logic [LANES*2*SUM_BITS-1:0] sums;
  logic                        sums_ready;
  logic                        result_done;
  logic [3:0]                  result_hypothesis;
  logic [4:0]                  result_offset;
  logic [POWER_BITS-1:0]       result_power;
  logic [8*SUM_BITS-1:0]       result_sums;

  assign test_enable = test_mode || scan_en;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // port-side reset, then ack one edge after it releases
  bpp_reset_sync #(.STAGES(4)) u_port_reset_sync (
    .clock         (clk_port),
    .test_mode     (test_mode),
    .async_reset_n (port_rst_n),
    .reset_n       (port_reset_n)
  );

  bpp_reset_sync #(.STAGES(1)) u_port_ack (
    .clock         (clk_port),
    .test_mode     (test_mode),
    .async_reset_n (port_reset_n),
    .reset_n       (port_ack)
  );

  assign port_reset = !port_reset_n;

  // core reset from the top, registered at the boundary like every other input
  always_ff @(posedge clk_core) begin
    core_reset <= core_rst;
  end

  // core-side port reset, asserted synchronously through two more flops
  bpp_reset_sync #(.STAGES(2)) u_core_port_reset_sync (
    .clock         (clk_core),
    .test_mode     (test_mode),
    .async_reset_n (port_rst_n),
    .reset_n       (core_port_reset_n)
  );

  always_ff @(posedge clk_core) begin
    core_port_hold <= {core_port_hold[0], core_port_reset_n};
  end

  assign core_port_reset = core_reset || !core_port_hold[1];

  // port side
  bpp_capture u_capture (
    .clk_port      (clk_port),
    .port_reset    (port_reset),
    .sample_data   (sample_data),
    .sample_window (sample_window),
    .row_data      (row_data),
    .row_flagged   (row_flagged),
    .row_start     (row_start)
  );

  bpp_fifo u_fifo (
    .test_enable     (test_enable),
    .clk_port        (clk_port),
    .port_reset      (port_reset),
    .port_ack        (port_ack),
    .write_valid     (row_flagged),
    .write_start     (row_start),
    .write_data      (row_data),
    .clk_core        (clk_core),
    .core_port_reset (core_port_reset),
    .read_pop        (fifo_pop),
    .read_available  (fifo_available),
    .read_start      (fifo_start),
    .read_data       (fifo_data),
    .overflow_event  (overflow_event)
  );

  // core side
  bpp_window u_window (
    .clk_core        (clk_core),
    .core_rst        (core_reset),
    .core_port_reset (core_port_reset),
    .test_enable     (test_enable),
    .row_available   (fifo_available),
    .row_start       (fifo_start),
    .row_data        (fifo_data),
    .row_pop         (fifo_pop),
    .overflow_event  (overflow_event),
    .slot_start      (slot_start),
    .slot_end        (slot_end),
    .search_active   (search_active),
    .search_number   (search_number),
    .cache_load      (cache_load),
    .cache_row       (cache_row),
    .buf_ce          (buf_ce),
    .buf_we          (buf_we),
    .buf_addr        (buf_addr),
    .buf_wdata       (buf_wdata),
    .cfg_clear       (cfg_clear),
    .stat_windows    (stat_windows),
    .stat_short      (stat_short),
    .stat_full       (stat_full),
    .stat_overflow   (stat_overflow),
    .stat_queue      (stat_queue)
  );

  bpp_fetch u_fetch (
    .clk_core      (clk_core),
    .core_rst      (core_reset),
    .test_enable   (test_enable),
    .seq_start     (seq_start),
    .seq_end       (seq_end),
    .seq_valid     (seq_valid),
    .seq_first     (seq_first),
    .seq_last      (seq_last),
    .seq_group     (seq_group),
    .seq_offset    (seq_offset),
    .seq_symbol    (seq_symbol),
    .tmpl_data     (tmpl_data),
    .search_active (search_active),
    .cache_load    (cache_load),
    .cache_row     (cache_row),
    .buf_rdata     (buf_rdata),
    .slot_start    (slot_start),
    .slot_end      (slot_end),
    .pass_group    (pass_group),
    .pass_offset   (pass_offset),
    .symbol_pair   (symbol_pair),
    .template_row  (template_row),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_last     (pair_last)
  );

  bpp_lanes u_lanes (
    .clk_core     (clk_core),
    .core_rst     (core_reset),
    .test_enable  (test_enable),
    .symbol_pair  (symbol_pair),
    .template_row (template_row),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .sums         (sums),
    .sums_ready   (sums_ready)
  );

  bpp_peak u_peak (
    .clk_core          (clk_core),
    .core_rst          (core_reset),
    .test_enable       (test_enable),
    .slot_start        (slot_start),
    .sums              (sums),
    .sums_ready        (sums_ready),
    .pass_group        (pass_group),
    .pass_offset       (pass_offset),
    .result_done       (result_done),
    .result_hypothesis (result_hypothesis),
    .result_offset     (result_offset),
    .result_power      (result_power),
    .result_sums       (result_sums)
  );

  bpp_port_result u_result (
    .clk_core          (clk_core),
    .core_rst          (core_reset),
    .test_enable       (test_enable),
    .result_done       (result_done),
    .result_hypothesis (result_hypothesis),
    .result_offset     (result_offset),
    .result_power      (result_power),
    .result_sums       (result_sums),
    .search_number     (search_number),
    .res_ready         (res_ready),
    .res_valid         (res_valid),
    .res_data          (res_data)
  );

endmodule
