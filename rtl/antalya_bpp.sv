module antalya_bpp
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          rst_cfg_n,
  output logic          cfg_phase,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [15:0]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [15:0]   s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic [255:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  input  logic          clk_port0,
  input  logic          port0_rst_n,
  input  logic [255:0]  port0_data,
  input  logic          port0_window,
  input  logic [1:0]    port0_scan_in,
  output logic [1:0]    port0_scan_out,
  input  logic          clk_port1,
  input  logic          port1_rst_n,
  input  logic [255:0]  port1_data,
  input  logic          port1_window,
  input  logic [1:0]    port1_scan_in,
  output logic [1:0]    port1_scan_out,
  input  logic          clk_port2,
  input  logic          port2_rst_n,
  input  logic [255:0]  port2_data,
  input  logic          port2_window,
  input  logic [1:0]    port2_scan_in,
  output logic [1:0]    port2_scan_out,
  input  logic          clk_port3,
  input  logic          port3_rst_n,
  input  logic [255:0]  port3_data,
  input  logic          port3_window,
  input  logic [1:0]    port3_scan_in,
  output logic [1:0]    port3_scan_out,
  input  logic          clk_port4,
  input  logic          port4_rst_n,
  input  logic [255:0]  port4_data,
  input  logic          port4_window,
  input  logic [1:0]    port4_scan_in,
  output logic [1:0]    port4_scan_out,
  input  logic          clk_port5,
  input  logic          port5_rst_n,
  input  logic [255:0]  port5_data,
  input  logic          port5_window,
  input  logic [1:0]    port5_scan_in,
  output logic [1:0]    port5_scan_out,
  input  logic          clk_port6,
  input  logic          port6_rst_n,
  input  logic [255:0]  port6_data,
  input  logic          port6_window,
  input  logic [1:0]    port6_scan_in,
  output logic [1:0]    port6_scan_out,
  input  logic          clk_port7,
  input  logic          port7_rst_n,
  input  logic [255:0]  port7_data,
  input  logic          port7_window,
  input  logic [1:0]    port7_scan_in,
  output logic [1:0]    port7_scan_out,
  input  logic          test_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic          scan_out
);

  localparam int PORTS = 8;
  localparam int CONTROL_BITS = 16 + $clog2(bpp_pkg::GROUPS);

  // clocks and resets
  logic clk_cfg;
  logic gate_test_enable;
  logic core_sync_n;
  logic core_chain_n;
  logic core_reset;
  logic cfg_reset;
  logic [PORTS-1:0] port_pin_rst_n;
  logic [PORTS-1:0] port_rst_n;

  // configuration
  logic request_valid;
  logic request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic response_valid;
  logic [1:0] response_code;
  logic [31:0] response_data;
  logic cfg_reset_core;
  logic run_core;
  logic [PORTS-1:0] clear_core;
  logic [2:0] stat_select_core;
  logic template_toggle_core;
  logic template_write_core;
  logic template_memory_core;
  logic [6:0] template_row_core;
  logic template_half_core;
  logic [31:0] template_data_core;
  logic [3:0] template_strobe_core;

  // band centre
  logic centre_reset;
  logic sequencer_active;
  logic sequencer_busy;
  logic slot_start;
  logic read_enable;
  logic [6:0] read_row;
  logic [CONTROL_BITS-1:0] control_a;
  logic template_done_toggle;
  logic template_done_error;
  logic [31:0] template_done_data;
  logic [CONTROL_BITS-1:0] broadcast_control;
  logic [127:0] broadcast_template;

  // columns
  logic [PORTS-1:0] column_rst;
  logic [PORTS-1:0] seq_start;
  logic [PORTS-1:0] seq_end;
  logic [PORTS-1:0] seq_valid;
  logic [PORTS-1:0] seq_first;
  logic [PORTS-1:0] seq_last;
  logic [PORTS-1:0][1:0] seq_group;
  logic [PORTS-1:0][4:0] seq_offset;
  logic [PORTS-1:0][5:0] seq_symbol;
  logic [PORTS-1:0][127:0] tmpl_data;
  logic [PORTS-1:0] cfg_clear;
  logic [PORTS-1:0] buf_ce;
  logic [PORTS-1:0] buf_we;
  logic [PORTS-1:0][5:0] buf_addr;
  logic [PORTS-1:0][255:0] buf_wdata;
  logic [PORTS-1:0][255:0] buf_rdata;
  logic [PORTS-1:0][15:0] stat_windows;
  logic [PORTS-1:0][15:0] stat_short;
  logic [PORTS-1:0][15:0] stat_full;
  logic [PORTS-1:0][15:0] stat_overflow;
  logic [PORTS-1:0][3:0] stat_queue;
  logic [PORTS-1:0][15:0] stat_band;
  logic [2:0] stat_select;
  logic [PORTS-1:0][15:0] stat_centre;
  logic [PORTS-1:0] clear_centre;

  // results
  logic [PORTS-1:0] result_valid;
  logic [PORTS-1:0] result_ready;
  logic [PORTS-1:0][174:0] result_data;
  logic [PORTS:0][PORTS-1:0] request;
  logic [PORTS:0] bus_valid;
  logic [PORTS:0][2:0] bus_port;
  logic [PORTS:0][43:0] bus_chunk;
  // column 7 passes its grant register east to nothing
  // verilator lint_off UNUSEDSIGNAL
  logic [PORTS:0] grant_valid;
  logic [PORTS:0][2:0] grant_port;
  // verilator lint_on UNUSEDSIGNAL
  logic [PORTS-1:0] blocked;
  logic beat_valid;
  logic beat_ready;
  logic [255:0] beat_data;

  assign port_pin_rst_n = {port7_rst_n, port6_rst_n, port5_rst_n, port4_rst_n, port3_rst_n, port2_rst_n, port1_rst_n, port0_rst_n};
  assign scan_out = 1'b0;

  // west end
  bpp_clkrst #(
    .PORTS (PORTS)
  ) u_clkrst (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .rst_cfg_n        (rst_cfg_n),
    .port_pin_rst_n   (port_pin_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .clk_cfg          (clk_cfg),
    .cfg_phase        (cfg_phase),
    .gate_test_enable (gate_test_enable),
    .core_sync_n      (core_sync_n),
    .core_chain_n     (core_chain_n),
    .core_reset       (core_reset),
    .cfg_reset        (cfg_reset),
    .port_rst_n       (port_rst_n)
  );

  bpp_axil u_axil (
    .clock           (clk_cfg),
    .reset           (cfg_reset),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_valid  (response_valid),
    .response_code   (response_code),
    .response_data   (response_data)
  );

  bpp_regs #(
    .PORTS (PORTS)
  ) u_regs (
    .cfg_clock            (clk_cfg),
    .cfg_reset            (cfg_reset),
    .core_clock           (clk_core),
    .core_reset           (core_reset),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .request_strobe       (request_strobe),
    .response_valid       (response_valid),
    .response_code        (response_code),
    .response_data        (response_data),
    .cfg_reset_core       (cfg_reset_core),
    .run_core             (run_core),
    .clear_core           (clear_core),
    .stat_select_core     (stat_select_core),
    .template_toggle_core (template_toggle_core),
    .template_write_core  (template_write_core),
    .template_memory_core (template_memory_core),
    .template_row_core    (template_row_core),
    .template_half_core   (template_half_core),
    .template_data_core   (template_data_core),
    .template_strobe_core (template_strobe_core),
    .sequencer_active     (sequencer_active),
    .sequencer_slot_start (slot_start),
    .template_done_toggle (template_done_toggle),
    .template_done_error  (template_done_error),
    .template_done_data   (template_done_data),
    .stat_band            (stat_centre)
  );

  // Results travel west on one bus that every column registers, and grants travel east the same way. Bus
  // index c is the value that leaves column c, and index PORTS the idle input of the east end.
  assign request[PORTS] = '0;
  assign bus_valid[PORTS] = 1'b0;
  assign bus_port[PORTS] = '0;
  assign bus_chunk[PORTS] = '0;

  bpp_result_arb #(
    .PORTS (PORTS)
  ) u_result_arb (
    .clock         (clk_core),
    .reset         (core_reset),
    .test_enable   (gate_test_enable),
    .request       (request[0]),
    .bus_valid     (bus_valid[0]),
    .bus_port      (bus_port[0]),
    .bus_chunk     (bus_chunk[0]),
    .grant_valid   (grant_valid[0]),
    .grant_port    (grant_port[0]),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data)
  );

  bpp_axis_slice #(
    .WIDTH (256)
  ) u_axis_slice (
    .clock         (clk_core),
    .reset         (core_reset),
    .core_sync_n   (core_sync_n),
    .test_enable   (gate_test_enable),
    .s_valid       (beat_valid),
    .s_ready       (beat_ready),
    .s_data        (beat_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  // band centre
  bpp_sequencer #(
    .PORTS (PORTS)
  ) u_sequencer (
    .clock       (clk_core),
    .reset       (centre_reset),
    .run         (run_core),
    .blocked     (blocked),
    .active      (sequencer_active),
    .busy        (sequencer_busy),
    .slot_start  (slot_start),
    .read_enable (read_enable),
    .read_row    (read_row),
    .control     (control_a)
  );

  bpp_tmpl_store #(
    .PORTS (PORTS)
  ) u_tmpl_store (
    .clock              (clk_core),
    .core_sync_n        (core_sync_n),
    .core_chain_n       (core_chain_n),
    .centre_reset       (centre_reset),
    .sequencer_busy     (sequencer_busy),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .control_a          (control_a),
    .access_reset       (cfg_reset_core),
    .request_toggle     (template_toggle_core),
    .request_write      (template_write_core),
    .request_memory     (template_memory_core),
    .request_row        (template_row_core),
    .request_half       (template_half_core),
    .request_data       (template_data_core),
    .request_strobe     (template_strobe_core),
    .done_toggle        (template_done_toggle),
    .done_error         (template_done_error),
    .done_data          (template_done_data),
    .clear_west         (clear_core),
    .clear              (clear_centre),
    .stat_select_west   (stat_select_core),
    .stat_select        (stat_select),
    .stat_band          (stat_band),
    .stat_centre        (stat_centre),
    .control            (broadcast_control),
    .template_row       (broadcast_template)
  );

  // column 0
  bpp_band #(
    .PORTS  (PORTS),
    .COLUMN (0)
  ) u_band0 (
    .clock            (clk_core),
    .core_chain_n     (core_chain_n),
    .test_enable      (gate_test_enable),
    .control          (broadcast_control),
    .template_row     (broadcast_template),
    .clear            (clear_centre[0]),
    .stat_select      (stat_select),
    .core_rst         (column_rst[0]),
    .seq_start        (seq_start[0]),
    .seq_end          (seq_end[0]),
    .seq_valid        (seq_valid[0]),
    .seq_first        (seq_first[0]),
    .seq_last         (seq_last[0]),
    .seq_group        (seq_group[0]),
    .seq_offset       (seq_offset[0]),
    .seq_symbol       (seq_symbol[0]),
    .tmpl_data        (tmpl_data[0]),
    .cfg_clear        (cfg_clear[0]),
    .stat_windows     (stat_windows[0]),
    .stat_short       (stat_short[0]),
    .stat_full        (stat_full[0]),
    .stat_overflow    (stat_overflow[0]),
    .stat_queue       (stat_queue[0]),
    .res_valid        (result_valid[0]),
    .res_data         (result_data[0]),
    .res_ready        (result_ready[0]),
    .stat_value       (stat_band[0]),
    .request_east     (request[1]),
    .bus_valid_east   (bus_valid[1]),
    .bus_port_east    (bus_port[1]),
    .bus_chunk_east   (bus_chunk[1]),
    .request_west     (request[0]),
    .bus_valid_west   (bus_valid[0]),
    .bus_port_west    (bus_port[0]),
    .bus_chunk_west   (bus_chunk[0]),
    .grant_valid_west (grant_valid[0]),
    .grant_port_west  (grant_port[0]),
    .grant_valid_east (grant_valid[1]),
    .grant_port_east  (grant_port[1]),
    .blocked          (blocked[0])
  );

  bpp_port u_port0 (
    .clk_core      (clk_core),
    .core_rst      (column_rst[0]),
    .seq_start     (seq_start[0]),
    .seq_end       (seq_end[0]),
    .seq_valid     (seq_valid[0]),
    .seq_first     (seq_first[0]),
    .seq_last      (seq_last[0]),
    .seq_group     (seq_group[0]),
    .seq_offset    (seq_offset[0]),
    .seq_symbol    (seq_symbol[0]),
    .tmpl_data     (tmpl_data[0]),
    .buf_ce        (buf_ce[0]),
    .buf_we        (buf_we[0]),
    .buf_addr      (buf_addr[0]),
    .buf_wdata     (buf_wdata[0]),
    .buf_rdata     (buf_rdata[0]),
    .res_valid     (result_valid[0]),
    .res_data      (result_data[0]),
    .res_ready     (result_ready[0]),
    .stat_windows  (stat_windows[0]),
    .stat_short    (stat_short[0]),
    .stat_full     (stat_full[0]),
    .stat_overflow (stat_overflow[0]),
    .stat_queue    (stat_queue[0]),
    .cfg_clear     (cfg_clear[0]),
    .clk_port      (clk_port0),
    .port_rst_n    (port_rst_n[0]),
    .sample_data   (port0_data),
    .sample_window (port0_window),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (port0_scan_in),
    .scan_out      (port0_scan_out)
  );

  bpp_sram_64x256 u_buf0 (
    .clk     (clk_core),
    .ce_in   (buf_ce[0]),
    .we_in   (buf_we[0]),
    .addr_in (buf_addr[0]),
    .wd_in   (buf_wdata[0]),
    .rd_out  (buf_rdata[0])
  );

  // column 1
  bpp_band #(
    .PORTS  (PORTS),
    .COLUMN (1)
  ) u_band1 (
    .clock            (clk_core),
    .core_chain_n     (core_chain_n),
    .test_enable      (gate_test_enable),
    .control          (broadcast_control),
    .template_row     (broadcast_template),
    .clear            (clear_centre[1]),
    .stat_select      (stat_select),
    .core_rst         (column_rst[1]),
    .seq_start        (seq_start[1]),
    .seq_end          (seq_end[1]),
    .seq_valid        (seq_valid[1]),
    .seq_first        (seq_first[1]),
    .seq_last         (seq_last[1]),
    .seq_group        (seq_group[1]),
    .seq_offset       (seq_offset[1]),
    .seq_symbol       (seq_symbol[1]),
    .tmpl_data        (tmpl_data[1]),
    .cfg_clear        (cfg_clear[1]),
    .stat_windows     (stat_windows[1]),
    .stat_short       (stat_short[1]),
    .stat_full        (stat_full[1]),
    .stat_overflow    (stat_overflow[1]),
    .stat_queue       (stat_queue[1]),
    .res_valid        (result_valid[1]),
    .res_data         (result_data[1]),
    .res_ready        (result_ready[1]),
    .stat_value       (stat_band[1]),
    .request_east     (request[2]),
    .bus_valid_east   (bus_valid[2]),
    .bus_port_east    (bus_port[2]),
    .bus_chunk_east   (bus_chunk[2]),
    .request_west     (request[1]),
    .bus_valid_west   (bus_valid[1]),
    .bus_port_west    (bus_port[1]),
    .bus_chunk_west   (bus_chunk[1]),
    .grant_valid_west (grant_valid[1]),
    .grant_port_west  (grant_port[1]),
    .grant_valid_east (grant_valid[2]),
    .grant_port_east  (grant_port[2]),
    .blocked          (blocked[1])
  );

  bpp_port u_port1 (
    .clk_core      (clk_core),
    .core_rst      (column_rst[1]),
    .seq_start     (seq_start[1]),
    .seq_end       (seq_end[1]),
    .seq_valid     (seq_valid[1]),
    .seq_first     (seq_first[1]),
    .seq_last      (seq_last[1]),
    .seq_group     (seq_group[1]),
    .seq_offset    (seq_offset[1]),
    .seq_symbol    (seq_symbol[1]),
    .tmpl_data     (tmpl_data[1]),
    .buf_ce        (buf_ce[1]),
    .buf_we        (buf_we[1]),
    .buf_addr      (buf_addr[1]),
    .buf_wdata     (buf_wdata[1]),
    .buf_rdata     (buf_rdata[1]),
    .res_valid     (result_valid[1]),
    .res_data      (result_data[1]),
    .res_ready     (result_ready[1]),
    .stat_windows  (stat_windows[1]),
    .stat_short    (stat_short[1]),
    .stat_full     (stat_full[1]),
    .stat_overflow (stat_overflow[1]),
    .stat_queue    (stat_queue[1]),
    .cfg_clear     (cfg_clear[1]),
    .clk_port      (clk_port1),
    .port_rst_n    (port_rst_n[1]),
    .sample_data   (port1_data),
    .sample_window (port1_window),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (port1_scan_in),
    .scan_out      (port1_scan_out)
  );

  bpp_sram_64x256 u_buf1 (
    .clk     (clk_core),
    .ce_in   (buf_ce[1]),
    .we_in   (buf_we[1]),
    .addr_in (buf_addr[1]),
    .wd_in   (buf_wdata[1]),
    .rd_out  (buf_rdata[1])
  );

  // column 2
  bpp_band #(
    .PORTS  (PORTS),
    .COLUMN (2)
  ) u_band2 (
    .clock            (clk_core),
    .core_chain_n     (core_chain_n),
    .test_enable      (gate_test_enable),
    .control          (broadcast_control),
    .template_row     (broadcast_template),
    .clear            (clear_centre[2]),
    .stat_select      (stat_select),
    .core_rst         (column_rst[2]),
    .seq_start        (seq_start[2]),
    .seq_end          (seq_end[2]),
    .seq_valid        (seq_valid[2]),
    .seq_first        (seq_first[2]),
    .seq_last         (seq_last[2]),
    .seq_group        (seq_group[2]),
    .seq_offset       (seq_offset[2]),
    .seq_symbol       (seq_symbol[2]),
    .tmpl_data        (tmpl_data[2]),
    .cfg_clear        (cfg_clear[2]),
    .stat_windows     (stat_windows[2]),
    .stat_short       (stat_short[2]),
    .stat_full        (stat_full[2]),
    .stat_overflow    (stat_overflow[2]),
    .stat_queue       (stat_queue[2]),
    .res_valid        (result_valid[2]),
    .res_data         (result_data[2]),
    .res_ready        (result_ready[2]),
    .stat_value       (stat_band[2]),
    .request_east     (request[3]),
    .bus_valid_east   (bus_valid[3]),
    .bus_port_east    (bus_port[3]),
    .bus_chunk_east   (bus_chunk[3]),
    .request_west     (request[2]),
    .bus_valid_west   (bus_valid[2]),
    .bus_port_west    (bus_port[2]),
    .bus_chunk_west   (bus_chunk[2]),
    .grant_valid_west (grant_valid[2]),
    .grant_port_west  (grant_port[2]),
    .grant_valid_east (grant_valid[3]),
    .grant_port_east  (grant_port[3]),
    .blocked          (blocked[2])
  );

  bpp_port u_port2 (
    .clk_core      (clk_core),
    .core_rst      (column_rst[2]),
    .seq_start     (seq_start[2]),
    .seq_end       (seq_end[2]),
    .seq_valid     (seq_valid[2]),
    .seq_first     (seq_first[2]),
    .seq_last      (seq_last[2]),
    .seq_group     (seq_group[2]),
    .seq_offset    (seq_offset[2]),
    .seq_symbol    (seq_symbol[2]),
    .tmpl_data     (tmpl_data[2]),
    .buf_ce        (buf_ce[2]),
    .buf_we        (buf_we[2]),
    .buf_addr      (buf_addr[2]),
    .buf_wdata     (buf_wdata[2]),
    .buf_rdata     (buf_rdata[2]),
    .res_valid     (result_valid[2]),
    .res_data      (result_data[2]),
    .res_ready     (result_ready[2]),
    .stat_windows  (stat_windows[2]),
    .stat_short    (stat_short[2]),
    .stat_full     (stat_full[2]),
    .stat_overflow (stat_overflow[2]),
    .stat_queue    (stat_queue[2]),
    .cfg_clear     (cfg_clear[2]),
    .clk_port      (clk_port2),
    .port_rst_n    (port_rst_n[2]),
    .sample_data   (port2_data),
    .sample_window (port2_window),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (port2_scan_in),
    .scan_out      (port2_scan_out)
  );

  bpp_sram_64x256 u_buf2 (
    .clk     (clk_core),
    .ce_in   (buf_ce[2]),
    .we_in   (buf_we[2]),
    .addr_in (buf_addr[2]),
    .wd_in   (buf_wdata[2]),
    .rd_out  (buf_rdata[2])
  );

  // column 3
  bpp_band #(
    .PORTS  (PORTS),
    .COLUMN (3)
  ) u_band3 (
    .clock            (clk_core),
    .core_chain_n     (core_chain_n),
    .test_enable      (gate_test_enable),
    .control          (broadcast_control),
    .template_row     (broadcast_template),
    .clear            (clear_centre[3]),
    .stat_select      (stat_select),
    .core_rst         (column_rst[3]),
    .seq_start        (seq_start[3]),
    .seq_end          (seq_end[3]),
    .seq_valid        (seq_valid[3]),
    .seq_first        (seq_first[3]),
    .seq_last         (seq_last[3]),
    .seq_group        (seq_group[3]),
    .seq_offset       (seq_offset[3]),
    .seq_symbol       (seq_symbol[3]),
    .tmpl_data        (tmpl_data[3]),
    .cfg_clear        (cfg_clear[3]),
    .stat_windows     (stat_windows[3]),
    .stat_short       (stat_short[3]),
    .stat_full        (stat_full[3]),
    .stat_overflow    (stat_overflow[3]),
    .stat_queue       (stat_queue[3]),
    .res_valid        (result_valid[3]),
    .res_data         (result_data[3]),
    .res_ready        (result_ready[3]),
    .stat_value       (stat_band[3]),
    .request_east     (request[4]),
    .bus_valid_east   (bus_valid[4]),
    .bus_port_east    (bus_port[4]),
    .bus_chunk_east   (bus_chunk[4]),
    .request_west     (request[3]),
    .bus_valid_west   (bus_valid[3]),
    .bus_port_west    (bus_port[3]),
    .bus_chunk_west   (bus_chunk[3]),
    .grant_valid_west (grant_valid[3]),
    .grant_port_west  (grant_port[3]),
    .grant_valid_east (grant_valid[4]),
    .grant_port_east  (grant_port[4]),
    .blocked          (blocked[3])
  );

  bpp_port u_port3 (
    .clk_core      (clk_core),
    .core_rst      (column_rst[3]),
    .seq_start     (seq_start[3]),
    .seq_end       (seq_end[3]),
    .seq_valid     (seq_valid[3]),
    .seq_first     (seq_first[3]),
    .seq_last      (seq_last[3]),
    .seq_group     (seq_group[3]),
    .seq_offset    (seq_offset[3]),
    .seq_symbol    (seq_symbol[3]),
    .tmpl_data     (tmpl_data[3]),
    .buf_ce        (buf_ce[3]),
    .buf_we        (buf_we[3]),
    .buf_addr      (buf_addr[3]),
    .buf_wdata     (buf_wdata[3]),
    .buf_rdata     (buf_rdata[3]),
    .res_valid     (result_valid[3]),
    .res_data      (result_data[3]),
    .res_ready     (result_ready[3]),
    .stat_windows  (stat_windows[3]),
    .stat_short    (stat_short[3]),
    .stat_full     (stat_full[3]),
    .stat_overflow (stat_overflow[3]),
    .stat_queue    (stat_queue[3]),
    .cfg_clear     (cfg_clear[3]),
    .clk_port      (clk_port3),
    .port_rst_n    (port_rst_n[3]),
    .sample_data   (port3_data),
    .sample_window (port3_window),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (port3_scan_in),
    .scan_out      (port3_scan_out)
  );

  bpp_sram_64x256 u_buf3 (
    .clk     (clk_core),
    .ce_in   (buf_ce[3]),
    .we_in   (buf_we[3]),
    .addr_in (buf_addr[3]),
    .wd_in   (buf_wdata[3]),
    .rd_out  (buf_rdata[3])
  );

  // column 4
  bpp_band #(
    .PORTS  (PORTS),
    .COLUMN (4)
  ) u_band4 (
    .clock            (clk_core),
    .core_chain_n     (core_chain_n),
    .test_enable      (gate_test_enable),
    .control          (broadcast_control),
    .template_row     (broadcast_template),
    .clear            (clear_centre[4]),
    .stat_select      (stat_select),
    .core_rst         (column_rst[4]),
    .seq_start        (seq_start[4]),
    .seq_end          (seq_end[4]),
    .seq_valid        (seq_valid[4]),
    .seq_first        (seq_first[4]),
    .seq_last         (seq_last[4]),
    .seq_group        (seq_group[4]),
    .seq_offset       (seq_offset[4]),
    .seq_symbol       (seq_symbol[4]),
    .tmpl_data        (tmpl_data[4]),
    .cfg_clear        (cfg_clear[4]),
    .stat_windows     (stat_windows[4]),
    .stat_short       (stat_short[4]),
    .stat_full        (stat_full[4]),
    .stat_overflow    (stat_overflow[4]),
    .stat_queue       (stat_queue[4]),
    .res_valid        (result_valid[4]),
    .res_data         (result_data[4]),
    .res_ready        (result_ready[4]),
    .stat_value       (stat_band[4]),
    .request_east     (request[5]),
    .bus_valid_east   (bus_valid[5]),
    .bus_port_east    (bus_port[5]),
    .bus_chunk_east   (bus_chunk[5]),
    .request_west     (request[4]),
    .bus_valid_west   (bus_valid[4]),
    .bus_port_west    (bus_port[4]),
    .bus_chunk_west   (bus_chunk[4]),
    .grant_valid_west (grant_valid[4]),
    .grant_port_west  (grant_port[4]),
    .grant_valid_east (grant_valid[5]),
    .grant_port_east  (grant_port[5]),
    .blocked          (blocked[4])
  );

  bpp_port u_port4 (
    .clk_core      (clk_core),
    .core_rst      (column_rst[4]),
    .seq_start     (seq_start[4]),
    .seq_end       (seq_end[4]),
    .seq_valid     (seq_valid[4]),
    .seq_first     (seq_first[4]),
    .seq_last      (seq_last[4]),
    .seq_group     (seq_group[4]),
    .seq_offset    (seq_offset[4]),
    .seq_symbol    (seq_symbol[4]),
    .tmpl_data     (tmpl_data[4]),
    .buf_ce        (buf_ce[4]),
    .buf_we        (buf_we[4]),
    .buf_addr      (buf_addr[4]),
    .buf_wdata     (buf_wdata[4]),
    .buf_rdata     (buf_rdata[4]),
    .res_valid     (result_valid[4]),
    .res_data      (result_data[4]),
    .res_ready     (result_ready[4]),
    .stat_windows  (stat_windows[4]),
    .stat_short    (stat_short[4]),
    .stat_full     (stat_full[4]),
    .stat_overflow (stat_overflow[4]),
    .stat_queue    (stat_queue[4]),
    .cfg_clear     (cfg_clear[4]),
    .clk_port      (clk_port4),
    .port_rst_n    (port_rst_n[4]),
    .sample_data   (port4_data),
    .sample_window (port4_window),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (port4_scan_in),
    .scan_out      (port4_scan_out)
  );

  bpp_sram_64x256 u_buf4 (
    .clk     (clk_core),
    .ce_in   (buf_ce[4]),
    .we_in   (buf_we[4]),
    .addr_in (buf_addr[4]),
    .wd_in   (buf_wdata[4]),
    .rd_out  (buf_rdata[4])
  );

  // column 5
  bpp_band #(
    .PORTS  (PORTS),
    .COLUMN (5)
  ) u_band5 (
    .clock            (clk_core),
    .core_chain_n     (core_chain_n),
    .test_enable      (gate_test_enable),
    .control          (broadcast_control),
    .template_row     (broadcast_template),
    .clear            (clear_centre[5]),
    .stat_select      (stat_select),
    .core_rst         (column_rst[5]),
    .seq_start        (seq_start[5]),
    .seq_end          (seq_end[5]),
    .seq_valid        (seq_valid[5]),
    .seq_first        (seq_first[5]),
    .seq_last         (seq_last[5]),
    .seq_group        (seq_group[5]),
    .seq_offset       (seq_offset[5]),
    .seq_symbol       (seq_symbol[5]),
    .tmpl_data        (tmpl_data[5]),
    .cfg_clear        (cfg_clear[5]),
    .stat_windows     (stat_windows[5]),
    .stat_short       (stat_short[5]),
    .stat_full        (stat_full[5]),
    .stat_overflow    (stat_overflow[5]),
    .stat_queue       (stat_queue[5]),
    .res_valid        (result_valid[5]),
    .res_data         (result_data[5]),
    .res_ready        (result_ready[5]),
    .stat_value       (stat_band[5]),
    .request_east     (request[6]),
    .bus_valid_east   (bus_valid[6]),
    .bus_port_east    (bus_port[6]),
    .bus_chunk_east   (bus_chunk[6]),
    .request_west     (request[5]),
    .bus_valid_west   (bus_valid[5]),
    .bus_port_west    (bus_port[5]),
    .bus_chunk_west   (bus_chunk[5]),
    .grant_valid_west (grant_valid[5]),
    .grant_port_west  (grant_port[5]),
    .grant_valid_east (grant_valid[6]),
    .grant_port_east  (grant_port[6]),
    .blocked          (blocked[5])
  );

  bpp_port u_port5 (
    .clk_core      (clk_core),
    .core_rst      (column_rst[5]),
    .seq_start     (seq_start[5]),
    .seq_end       (seq_end[5]),
    .seq_valid     (seq_valid[5]),
    .seq_first     (seq_first[5]),
    .seq_last      (seq_last[5]),
    .seq_group     (seq_group[5]),
    .seq_offset    (seq_offset[5]),
    .seq_symbol    (seq_symbol[5]),
    .tmpl_data     (tmpl_data[5]),
    .buf_ce        (buf_ce[5]),
    .buf_we        (buf_we[5]),
    .buf_addr      (buf_addr[5]),
    .buf_wdata     (buf_wdata[5]),
    .buf_rdata     (buf_rdata[5]),
    .res_valid     (result_valid[5]),
    .res_data      (result_data[5]),
    .res_ready     (result_ready[5]),
    .stat_windows  (stat_windows[5]),
    .stat_short    (stat_short[5]),
    .stat_full     (stat_full[5]),
    .stat_overflow (stat_overflow[5]),
    .stat_queue    (stat_queue[5]),
    .cfg_clear     (cfg_clear[5]),
    .clk_port      (clk_port5),
    .port_rst_n    (port_rst_n[5]),
    .sample_data   (port5_data),
    .sample_window (port5_window),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (port5_scan_in),
    .scan_out      (port5_scan_out)
  );

  bpp_sram_64x256 u_buf5 (
    .clk     (clk_core),
    .ce_in   (buf_ce[5]),
    .we_in   (buf_we[5]),
    .addr_in (buf_addr[5]),
    .wd_in   (buf_wdata[5]),
    .rd_out  (buf_rdata[5])
  );

  // column 6
  bpp_band #(
    .PORTS  (PORTS),
    .COLUMN (6)
  ) u_band6 (
    .clock            (clk_core),
    .core_chain_n     (core_chain_n),
    .test_enable      (gate_test_enable),
    .control          (broadcast_control),
    .template_row     (broadcast_template),
    .clear            (clear_centre[6]),
    .stat_select      (stat_select),
    .core_rst         (column_rst[6]),
    .seq_start        (seq_start[6]),
    .seq_end          (seq_end[6]),
    .seq_valid        (seq_valid[6]),
    .seq_first        (seq_first[6]),
    .seq_last         (seq_last[6]),
    .seq_group        (seq_group[6]),
    .seq_offset       (seq_offset[6]),
    .seq_symbol       (seq_symbol[6]),
    .tmpl_data        (tmpl_data[6]),
    .cfg_clear        (cfg_clear[6]),
    .stat_windows     (stat_windows[6]),
    .stat_short       (stat_short[6]),
    .stat_full        (stat_full[6]),
    .stat_overflow    (stat_overflow[6]),
    .stat_queue       (stat_queue[6]),
    .res_valid        (result_valid[6]),
    .res_data         (result_data[6]),
    .res_ready        (result_ready[6]),
    .stat_value       (stat_band[6]),
    .request_east     (request[7]),
    .bus_valid_east   (bus_valid[7]),
    .bus_port_east    (bus_port[7]),
    .bus_chunk_east   (bus_chunk[7]),
    .request_west     (request[6]),
    .bus_valid_west   (bus_valid[6]),
    .bus_port_west    (bus_port[6]),
    .bus_chunk_west   (bus_chunk[6]),
    .grant_valid_west (grant_valid[6]),
    .grant_port_west  (grant_port[6]),
    .grant_valid_east (grant_valid[7]),
    .grant_port_east  (grant_port[7]),
    .blocked          (blocked[6])
  );

  bpp_port u_port6 (
    .clk_core      (clk_core),
    .core_rst      (column_rst[6]),
    .seq_start     (seq_start[6]),
    .seq_end       (seq_end[6]),
    .seq_valid     (seq_valid[6]),
    .seq_first     (seq_first[6]),
    .seq_last      (seq_last[6]),
    .seq_group     (seq_group[6]),
    .seq_offset    (seq_offset[6]),
    .seq_symbol    (seq_symbol[6]),
    .tmpl_data     (tmpl_data[6]),
    .buf_ce        (buf_ce[6]),
    .buf_we        (buf_we[6]),
    .buf_addr      (buf_addr[6]),
    .buf_wdata     (buf_wdata[6]),
    .buf_rdata     (buf_rdata[6]),
    .res_valid     (result_valid[6]),
    .res_data      (result_data[6]),
    .res_ready     (result_ready[6]),
    .stat_windows  (stat_windows[6]),
    .stat_short    (stat_short[6]),
    .stat_full     (stat_full[6]),
    .stat_overflow (stat_overflow[6]),
    .stat_queue    (stat_queue[6]),
    .cfg_clear     (cfg_clear[6]),
    .clk_port      (clk_port6),
    .port_rst_n    (port_rst_n[6]),
    .sample_data   (port6_data),
    .sample_window (port6_window),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (port6_scan_in),
    .scan_out      (port6_scan_out)
  );

  bpp_sram_64x256 u_buf6 (
    .clk     (clk_core),
    .ce_in   (buf_ce[6]),
    .we_in   (buf_we[6]),
    .addr_in (buf_addr[6]),
    .wd_in   (buf_wdata[6]),
    .rd_out  (buf_rdata[6])
  );

  // column 7
  bpp_band #(
    .PORTS  (PORTS),
    .COLUMN (7)
  ) u_band7 (
    .clock            (clk_core),
    .core_chain_n     (core_chain_n),
    .test_enable      (gate_test_enable),
    .control          (broadcast_control),
    .template_row     (broadcast_template),
    .clear            (clear_centre[7]),
    .stat_select      (stat_select),
    .core_rst         (column_rst[7]),
    .seq_start        (seq_start[7]),
    .seq_end          (seq_end[7]),
    .seq_valid        (seq_valid[7]),
    .seq_first        (seq_first[7]),
    .seq_last         (seq_last[7]),
    .seq_group        (seq_group[7]),
    .seq_offset       (seq_offset[7]),
    .seq_symbol       (seq_symbol[7]),
    .tmpl_data        (tmpl_data[7]),
    .cfg_clear        (cfg_clear[7]),
    .stat_windows     (stat_windows[7]),
    .stat_short       (stat_short[7]),
    .stat_full        (stat_full[7]),
    .stat_overflow    (stat_overflow[7]),
    .stat_queue       (stat_queue[7]),
    .res_valid        (result_valid[7]),
    .res_data         (result_data[7]),
    .res_ready        (result_ready[7]),
    .stat_value       (stat_band[7]),
    .request_east     (request[8]),
    .bus_valid_east   (bus_valid[8]),
    .bus_port_east    (bus_port[8]),
    .bus_chunk_east   (bus_chunk[8]),
    .request_west     (request[7]),
    .bus_valid_west   (bus_valid[7]),
    .bus_port_west    (bus_port[7]),
    .bus_chunk_west   (bus_chunk[7]),
    .grant_valid_west (grant_valid[7]),
    .grant_port_west  (grant_port[7]),
    .grant_valid_east (grant_valid[8]),
    .grant_port_east  (grant_port[8]),
    .blocked          (blocked[7])
  );

  bpp_port u_port7 (
    .clk_core      (clk_core),
    .core_rst      (column_rst[7]),
    .seq_start     (seq_start[7]),
    .seq_end       (seq_end[7]),
    .seq_valid     (seq_valid[7]),
    .seq_first     (seq_first[7]),
    .seq_last      (seq_last[7]),
    .seq_group     (seq_group[7]),
    .seq_offset    (seq_offset[7]),
    .seq_symbol    (seq_symbol[7]),
    .tmpl_data     (tmpl_data[7]),
    .buf_ce        (buf_ce[7]),
    .buf_we        (buf_we[7]),
    .buf_addr      (buf_addr[7]),
    .buf_wdata     (buf_wdata[7]),
    .buf_rdata     (buf_rdata[7]),
    .res_valid     (result_valid[7]),
    .res_data      (result_data[7]),
    .res_ready     (result_ready[7]),
    .stat_windows  (stat_windows[7]),
    .stat_short    (stat_short[7]),
    .stat_full     (stat_full[7]),
    .stat_overflow (stat_overflow[7]),
    .stat_queue    (stat_queue[7]),
    .cfg_clear     (cfg_clear[7]),
    .clk_port      (clk_port7),
    .port_rst_n    (port_rst_n[7]),
    .sample_data   (port7_data),
    .sample_window (port7_window),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (port7_scan_in),
    .scan_out      (port7_scan_out)
  );

  bpp_sram_64x256 u_buf7 (
    .clk     (clk_core),
    .ce_in   (buf_ce[7]),
    .we_in   (buf_we[7]),
    .addr_in (buf_addr[7]),
    .wd_in   (buf_wdata[7]),
    .rd_out  (buf_rdata[7])
  );

endmodule
