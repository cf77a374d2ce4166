`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 0.96;
  localparam real PORT_PERIOD = 1.28;

  reg clk_core;
  reg rst_n;
  reg rst_cfg_n;
  reg [7:0] port_rst_n;
  reg [7:0] clk_port;
  reg [255:0] port_data;
  reg m_axis_tready;

  reg s_axil_awvalid;
  reg [15:0] s_axil_awaddr;
  reg s_axil_wvalid;
  reg [31:0] s_axil_wdata;
  reg [3:0] s_axil_wstrb;
  reg s_axil_bready;
  reg s_axil_arvalid;
  reg [15:0] s_axil_araddr;
  reg s_axil_rready;

  wire cfg_phase;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [15:0] port_scan_out;
  wire scan_out;

  antalya_bpp dut (
    .clk_core (clk_core),
    .rst_n (rst_n),
    .rst_cfg_n (rst_cfg_n),
    .cfg_phase (cfg_phase),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata (s_axil_wdata),
    .s_axil_wstrb (s_axil_wstrb),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata (s_axil_rdata),
    .s_axil_rresp (s_axil_rresp),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .clk_port0 (clk_port[0]), .port0_rst_n (port_rst_n[0]), .port0_data (port_data), .port0_window (1'b0),
    .port0_scan_in (2'b00), .port0_scan_out (port_scan_out[1:0]),
    .clk_port1 (clk_port[1]), .port1_rst_n (port_rst_n[1]), .port1_data (port_data), .port1_window (1'b0),
    .port1_scan_in (2'b00), .port1_scan_out (port_scan_out[3:2]),
    .clk_port2 (clk_port[2]), .port2_rst_n (port_rst_n[2]), .port2_data (port_data), .port2_window (1'b0),
    .port2_scan_in (2'b00), .port2_scan_out (port_scan_out[5:4]),
    .clk_port3 (clk_port[3]), .port3_rst_n (port_rst_n[3]), .port3_data (port_data), .port3_window (1'b0),
    .port3_scan_in (2'b00), .port3_scan_out (port_scan_out[7:6]),
    .clk_port4 (clk_port[4]), .port4_rst_n (port_rst_n[4]), .port4_data (port_data), .port4_window (1'b0),
    .port4_scan_in (2'b00), .port4_scan_out (port_scan_out[9:8]),
    .clk_port5 (clk_port[5]), .port5_rst_n (port_rst_n[5]), .port5_data (port_data), .port5_window (1'b0),
    .port5_scan_in (2'b00), .port5_scan_out (port_scan_out[11:10]),
    .clk_port6 (clk_port[6]), .port6_rst_n (port_rst_n[6]), .port6_data (port_data), .port6_window (1'b0),
    .port6_scan_in (2'b00), .port6_scan_out (port_scan_out[13:12]),
    .clk_port7 (clk_port[7]), .port7_rst_n (port_rst_n[7]), .port7_data (port_data), .port7_window (1'b0),
    .port7_scan_in (2'b00), .port7_scan_out (port_scan_out[15:14]),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (1'b0),
    .scan_out (scan_out)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_port_clock
      initial begin
        clk_port[p] = 1'b0;
        #(0.13 + 0.07 * p);
        forever #(PORT_PERIOD / 2.0) clk_port[p] = ~clk_port[p];
      end
    end
  endgenerate

  // control outputs, judged at every core edge once judging has started
  localparam integer SIGNALS = 12;

  wire [SIGNALS-1:0] unknown = {^cfg_phase === 1'bx, ^s_axil_awready === 1'bx, ^s_axil_wready === 1'bx,
                                ^s_axil_bvalid === 1'bx, ^s_axil_bresp === 1'bx, ^s_axil_arready === 1'bx,
                                ^s_axil_rvalid === 1'bx, ^s_axil_rresp === 1'bx, ^m_axis_tvalid === 1'bx,
                                ^m_axis_tlast === 1'bx, ^scan_out === 1'bx, ^port_scan_out === 1'bx};

  integer i;
  reg [8*16-1:0] signal_name [0:SIGNALS-1];
  integer unknown_count [0:SIGNALS-1];
  real first_unknown [0:SIGNALS-1];
  real last_unknown [0:SIGNALS-1];
  reg [8*32-1:0] first_phase [0:SIGNALS-1];

  initial begin
    signal_name[11] = "cfg_phase";
    signal_name[10] = "s_axil_awready";
    signal_name[9] = "s_axil_wready";
    signal_name[8] = "s_axil_bvalid";
    signal_name[7] = "s_axil_bresp";
    signal_name[6] = "s_axil_arready";
    signal_name[5] = "s_axil_rvalid";
    signal_name[4] = "s_axil_rresp";
    signal_name[3] = "m_axis_tvalid";
    signal_name[2] = "m_axis_tlast";
    signal_name[1] = "scan_out";
    signal_name[0] = "portN_scan_out";
    for (i = 0; i < SIGNALS; i = i + 1) unknown_count[i] = 0;
  end

  reg judging = 1'b0;
  integer unknown_edges = 0;
  integer judged_edges = 0;
  reg [8*32-1:0] phase_name = "power-up";

  always @(posedge clk_core) begin
    #0.1;
    if (judging) begin
      judged_edges = judged_edges + 1;
      if (|unknown) unknown_edges = unknown_edges + 1;
      for (i = 0; i < SIGNALS; i = i + 1)
        if (unknown[i]) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            first_phase[i] = phase_name;
          end
          last_unknown[i] = $realtime;
          unknown_count[i] = unknown_count[i] + 1;
        end
    end
  end

  // AXI4-Lite master on cfg_phase: sample before a clk_cfg edge, drive after it
  task cfg_sample;
    begin
      @(negedge clk_core);
      while (cfg_phase !== 1'b1) @(negedge clk_core);
    end
  endtask

  task cfg_drive;
    begin
      @(negedge clk_core);
      while (cfg_phase === 1'b1) @(negedge clk_core);
    end
  endtask

  integer guard;
  integer read_faults = 0;

  task axil_read;
    input [15:0] address;
    input [31:0] want;
    reg done;
    begin
      cfg_drive;
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      done = 1'b0;
      guard = 0;
      while (!done && guard < 200) begin
        cfg_sample;
        if (s_axil_arready === 1'b1) begin
          cfg_drive;
          s_axil_arvalid = 1'b0;
          cfg_sample;
        end
        if (s_axil_rvalid === 1'b1) begin
          done = 1'b1;
          if (s_axil_rresp !== 2'b00 || s_axil_rdata !== want) begin
            read_faults = read_faults + 1;
            $display("read of %h after %0s: got %h resp %b, expected %h resp 00", address, phase_name, s_axil_rdata,
                     s_axil_rresp, want);
          end
        end
        guard = guard + 1;
      end
      if (!done) begin
        read_faults = read_faults + 1;
        $display("read of %h after %0s: no response", address, phase_name);
      end
      cfg_drive;
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    end
  endtask

  task axil_write;
    input [15:0] address;
    input [31:0] data;
    reg done;
    begin
      cfg_drive;
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      done = 1'b0;
      guard = 0;
      while (!done && guard < 200) begin
        cfg_sample;
        if (s_axil_awready === 1'b1) begin
          cfg_drive;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          cfg_sample;
        end
        if (s_axil_bvalid === 1'b1) done = 1'b1;
        guard = guard + 1;
      end
      if (!done || s_axil_bresp !== 2'b00) begin
        read_faults = read_faults + 1;
        $display("write of %h to %h after %0s: response %b", data, address, phase_name, s_axil_bresp);
      end
      cfg_drive;
      s_axil_bready = 1'b0;
    end
  endtask

  task core_cycles;
    input integer count;
    begin
      repeat (count) @(negedge clk_core);
    end
  endtask

  integer n;
  reg [31:0] id;
  reg [8*16-1:0] start;

  initial begin
    rst_n = 1'b0;
    rst_cfg_n = 1'b1;
    port_rst_n = 8'hFF;
    port_data = {8{32'h5A3C_96E1}};
    m_axis_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 16'h0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_araddr = 16'h0;
    id = 32'h4250_0110;
    if (!$value$plusargs("id=%h", id)) id = 32'h4250_0110;

    // power-up from an all-unknown state: rst_n alone, or every reset together
    if (!$value$plusargs("start=%s", start)) start = "rst_n";
    if (start == "all") begin
      rst_cfg_n = 1'b0;
      port_rst_n = 8'h00;
    end
    phase_name = (start == "all") ? "every reset from power-up" : "rst_n from power-up";

    // judged from the first core edge inside the reset, at the minimum length of one core period
    @(posedge clk_core);
    judging = 1'b1;
    #(CORE_PERIOD * 0.6);
    rst_n = 1'b1;
    if (start == "all") begin
      core_cycles(3);
      port_rst_n = 8'h0F;
      core_cycles(5);
      rst_cfg_n = 1'b1;
      core_cycles(2);
      port_rst_n = 8'hFF;
    end
    core_cycles(40);
    axil_read(16'h0000, id);
    axil_write(16'h0004, 32'h0);
    axil_read(16'h0004, 32'h0);

    // rst_cfg_n alone
    phase_name = "rst_cfg_n alone";
    @(negedge clk_core);
    #(CORE_PERIOD * 0.2);
    rst_cfg_n = 1'b0;
    #(CORE_PERIOD);
    rst_cfg_n = 1'b1;
    core_cycles(30);
    axil_read(16'h0000, id);

    // each port reset alone
    for (n = 0; n < 8; n = n + 1) begin
      phase_name = "a port reset alone";
      @(negedge clk_core);
      #(CORE_PERIOD * 0.3);
      port_rst_n[n] = 1'b0;
      #(CORE_PERIOD);
      port_rst_n[n] = 1'b1;
      core_cycles(12);
    end
    axil_read(16'h0110, 32'h0);

    // rst_n again, now mid-run
    phase_name = "rst_n alone";
    @(negedge clk_core);
    #(CORE_PERIOD * 0.4);
    rst_n = 1'b0;
    #(CORE_PERIOD);
    rst_n = 1'b1;
    core_cycles(30);
    axil_read(16'h0000, id);
    core_cycles(20);

    for (i = 0; i < SIGNALS; i = i + 1)
      if (unknown_count[i] > 0)
        $display("unknown %0s at %0d core edges, from %0.2f ns (%0s) to %0.2f ns", signal_name[i], unknown_count[i],
                 first_unknown[i], first_phase[i], last_unknown[i]);
    $display("fourstate %0s: %0d core edges judged, %0d with an unknown control output, %0d faulty transfers",
             start, judged_edges, unknown_edges, read_faults);
    if (unknown_edges == 0 && read_faults == 0 && judged_edges > 100) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    #5000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
