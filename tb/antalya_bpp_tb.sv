`timescale 1ns/1ps

module antalya_bpp_tb;

  localparam int PORTS = 8;
  localparam int CASES = 64;
  localparam int ROWS = 8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] SLOTS_ADDRESS = 16'h000C;
  localparam logic [15:0] CLEAR_ADDRESS = 16'h0010;
  localparam logic [15:0] TEMPLATE_ADDRESS = 16'h8000;

  localparam int WINDOWS_OFFSET = 'h00;
  localparam int SHORT_OFFSET = 'h04;
  localparam int FULL_OFFSET = 'h08;
  localparam int OVERFLOW_OFFSET = 'h0C;
  localparam int QUEUE_OFFSET = 'h10;

  localparam int SLOT_AT_32_LANES = 4160;
  localparam int LATENCY_AT_32_LANES = 8400;

  // every reset pin's minimum low time, in clk_core periods
  localparam real RESET_PERIODS = 1.0;

  // rising port edges after a port reset pin rises until its synchronizer releases the port side
  localparam int PORT_RELEASE_EDGES = 4;

  localparam int AXIL_TIMEOUT = 4000;

  // dut pins

  logic clk_core;
  logic rst_n;
  logic rst_cfg_n;
  wire cfg_phase;

  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [15:0] s_axil_awaddr;
  logic s_axil_wvalid;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  wire s_axil_bvalid;
  logic s_axil_bready;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  wire s_axil_arready;
  logic [15:0] s_axil_araddr;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;

  logic clk_port [PORTS];
  logic port_rst_n [PORTS];
  logic [255:0] port_data [PORTS];
  logic port_window [PORTS];
  wire [1:0] port_scan_out [PORTS];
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
    .clk_port0 (clk_port[0]),
    .port0_rst_n (port_rst_n[0]),
    .port0_data (port_data[0]),
    .port0_window (port_window[0]),
    .port0_scan_in (2'b00),
    .port0_scan_out (port_scan_out[0]),
    .clk_port1 (clk_port[1]),
    .port1_rst_n (port_rst_n[1]),
    .port1_data (port_data[1]),
    .port1_window (port_window[1]),
    .port1_scan_in (2'b00),
    .port1_scan_out (port_scan_out[1]),
    .clk_port2 (clk_port[2]),
    .port2_rst_n (port_rst_n[2]),
    .port2_data (port_data[2]),
    .port2_window (port_window[2]),
    .port2_scan_in (2'b00),
    .port2_scan_out (port_scan_out[2]),
    .clk_port3 (clk_port[3]),
    .port3_rst_n (port_rst_n[3]),
    .port3_data (port_data[3]),
    .port3_window (port_window[3]),
    .port3_scan_in (2'b00),
    .port3_scan_out (port_scan_out[3]),
    .clk_port4 (clk_port[4]),
    .port4_rst_n (port_rst_n[4]),
    .port4_data (port_data[4]),
    .port4_window (port_window[4]),
    .port4_scan_in (2'b00),
    .port4_scan_out (port_scan_out[4]),
    .clk_port5 (clk_port[5]),
    .port5_rst_n (port_rst_n[5]),
    .port5_data (port_data[5]),
    .port5_window (port_window[5]),
    .port5_scan_in (2'b00),
    .port5_scan_out (port_scan_out[5]),
    .clk_port6 (clk_port[6]),
    .port6_rst_n (port_rst_n[6]),
    .port6_data (port_data[6]),
    .port6_window (port_window[6]),
    .port6_scan_in (2'b00),
    .port6_scan_out (port_scan_out[6]),
    .clk_port7 (clk_port[7]),
    .port7_rst_n (port_rst_n[7]),
    .port7_data (port_data[7]),
    .port7_window (port_window[7]),
    .port7_scan_in (2'b00),
    .port7_scan_out (port_scan_out[7]),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (1'b0),
    .scan_out (scan_out)
  );

  // run state

  string test_name;
  int errors = 0;
  int lanes = 32;
  int slot_length = SLOT_AT_32_LANES;
  longint watchdog_cycles = 200000;
  int watchdog_slots = 8;

  // clocks

  realtime core_period = 0.96;
  realtime port_period = 1.28;
  realtime port_phase [PORTS];
  bit clocks_on = 1'b0;
  bit port_clock_run [PORTS] = '{default: 1'b0};
  longint port_rise_count [PORTS] = '{default: 0};
  longint port_fall_count [PORTS] = '{default: 0};
  event port_edge;
  longint cycle_count = 0;

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) cycle_count <= cycle_count + 1;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_clock
    initial begin
      clk_port[p] = 1'b0;
      wait (clocks_on);
      #(port_phase[p]);
      forever begin
        if (!port_clock_run[p]) wait (port_clock_run[p]);
        clk_port[p] = 1'b1;
        port_rise_count[p]++;
        -> port_edge;
        #(port_period / 2.0);
        clk_port[p] = 1'b0;
        port_fall_count[p]++;
        -> port_edge;
        #(port_period / 2.0);
      end
    end
  end

  task automatic port_rise(int p);
    longint count;
    count = port_rise_count[p];
    while (port_rise_count[p] == count) @(port_edge);
  endtask

  task automatic port_fall(int p);
    longint count;
    count = port_fall_count[p];
    while (port_fall_count[p] == count) @(port_edge);
  endtask

  task automatic port_falls(int p, int count);
    repeat (count) port_fall(p);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle_count < target) @(negedge clk_core);
  endtask

  // random numbers, reproducible from the run's seed

  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Counted in thirds of a core period, core edges fall on whole and half thirds, and a port's edges on its
  // phase plus whole thirds. Phases whose fraction stays an eighth away from 0 and 0.5 keep every port edge
  // 40 ps from every core edge, because coinciding edges would race in zero-delay simulation.
  function automatic realtime safe_phase();
    realtime third;
    int fraction;
    third = core_period / 3.0;
    fraction = (random_range(0, 1) == 1) ? random_range(125, 375) : random_range(625, 875);
    return third * (random_range(0, 3) + fraction / 1000.0);
  endfunction

  // reporting

  function automatic void pass(string what);
    $display("check %s: ok", what);
  endfunction

  function automatic void fail(string what);
    $display("check %s: FAILED at %0t ps, core cycle %0d", what, $time, cycle_count);
    errors++;
  endfunction

  function automatic void check(bit ok, string what);
    if (ok) pass(what);
    else fail(what);
  endfunction

  // case data

  logic [63:0] template_rows [256];
  logic [255:0] window_rows [CASES * ROWS];
  logic [255:0] result_beats [CASES];
  string case_names [CASES];

  task automatic load_cases();
    int file;
    int index;
    string line;
    string name;
    bit loaded;
    for (int i = 0; i < CASES; i++) begin
      result_beats[i] = '1;
      case_names[i] = $sformatf("case %0d", i);
    end
    window_rows[CASES * ROWS - 1] = '1;
    $readmemh("tests/cases/templates.hex", template_rows);
    $readmemh("tests/cases/windows.hex", window_rows);
    $readmemh("tests/cases/results.hex", result_beats);
    loaded = 1'b1;
    for (int i = 0; i < CASES; i++)
      if (result_beats[i][255:176] != '0) loaded = 1'b0;
    if (window_rows[CASES * ROWS - 1] == '1) loaded = 1'b0;
    check(loaded, "case files read (templates, 64 windows, 64 results)");
    file = $fopen("tests/cases/cases.txt", "r");
    if (file != 0) begin
      while ($fgets(line, file) != 0)
        if ($sscanf(line, "%d %s", index, name) == 2 && index >= 0 && index < CASES) case_names[index] = name;
      $fclose(file);
    end
  endtask

  // expected results and the stream monitor

  // alternative is a second legal sequence number, or -1
  typedef struct {
    int window;
    int number;
    int alternative;
    bit optional;
    longint flag_cycle;
  } expectation_t;

  typedef struct {
    int window;
    int number;
    longint flag_cycle;
    longint result_cycle;
  } delivery_t;

  expectation_t expected [PORTS][$];
  delivery_t delivered [PORTS][$];
  int next_sequence [PORTS] = '{default: 0};
  int optional_taken [PORTS] = '{default: 0};
  int alternative_taken [PORTS] = '{default: 0};
  int optional_dropped [PORTS] = '{default: 0};
  int unexpected_results = 0;
  int leftover [PORTS] = '{default: 0};
  int leftover_taken [PORTS] = '{default: 0};
  int stream_ports [$];
  bit monitor_on = 1'b0;
  bit stream_stalled = 1'b0;
  logic [255:0] stalled_beat;
  int tlast_faults = 0;

  function automatic string beat_fields(logic [255:0] beat);
    return $sformatf("port %0d seq %0d h %0d o %0d M %0d C00 (%0d,%0d) C01 (%0d,%0d) C10 (%0d,%0d) C11 (%0d,%0d)",
                     beat[183:176], beat[199:184], beat[175:168], beat[167:160], beat[159:128],
                     $signed(beat[15:0]), $signed(beat[31:16]), $signed(beat[47:32]), $signed(beat[63:48]),
                     $signed(beat[79:64]), $signed(beat[95:80]), $signed(beat[111:96]), $signed(beat[127:112]));
  endfunction

  int bookkeeping_generation = 0;

  function automatic void clear_expectations();
    bookkeeping_generation++;
    for (int p = 0; p < PORTS; p++) begin
      expected[p].delete();
      next_sequence[p] = 0;
      optional_taken[p] = 0;
      optional_dropped[p] = 0;
      alternative_taken[p] = 0;
    end
  endfunction

  function automatic int pending_results();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < expected[p].size(); i++)
        if (!expected[p][i].optional) count++;
    return count;
  endfunction

  function automatic void take_result(logic [255:0] beat, longint edge_cycle);
    int port;
    int number;
    expectation_t head;
    delivery_t record;
    logic [255:0] want;
    port = int'(beat[183:176]);
    number = int'(beat[199:184]);
    stream_ports.push_back(port);
    if (port >= PORTS) begin
      unexpected_results++;
      fail($sformatf("result beat names port %0d: %s", port, beat_fields(beat)));
      return;
    end
    if (leftover[port] > 0 && expected[port].size() > 0 && number < expected[port][0].number) begin
      leftover[port]--;
      leftover_taken[port]++;
      pass($sformatf("port %0d result seq %0d of a window from the fast burst, content not judged", port, number));
      return;
    end
    while (expected[port].size() > 0 && expected[port][0].optional && expected[port][0].number != number) begin
      head = expected[port].pop_front();
      optional_dropped[port]++;
      $display("note port %0d: window seq %0d gave no result (allowed here)", port, head.number);
    end
    if (expected[port].size() == 0) begin
      unexpected_results++;
      fail($sformatf("port %0d result not expected: %s", port, beat_fields(beat)));
      return;
    end
    head = expected[port].pop_front();
    if (head.optional) optional_taken[port]++;
    if (head.alternative >= 0 && number == head.alternative) begin
      head.number = head.alternative;
      alternative_taken[port]++;
    end
    want = result_beats[head.window];
    want[183:176] = 8'(port);
    want[199:184] = 16'(head.number);
    record.window = head.window;
    record.number = head.number;
    record.flag_cycle = head.flag_cycle;
    record.result_cycle = edge_cycle;
    delivered[port].push_back(record);
    if (beat === want)
      pass($sformatf("port %0d result seq %0d (%s) at cycle %0d, %0d cycles after its flag", port, head.number,
                     case_names[head.window], edge_cycle, edge_cycle - head.flag_cycle));
    else
      fail($sformatf("port %0d result seq %0d (%s): got %s, expected %s", port, head.number,
                     case_names[head.window], beat_fields(beat), beat_fields(want)));
  endfunction

  // TREADY is set, and the stream outputs are sampled, at the falling edge before the rising edge that takes
  // the beat.
  int ready_percent = 100;

  // a periodic TREADY: low for the first ready_low cycles of every ready_period, counted from ready_origin
  int ready_period = 0;
  int ready_low = 0;
  longint ready_origin = 0;

  always @(negedge clk_core) begin
    if (ready_period > 0) m_axis_tready = ((cycle_count - ready_origin) % longint'(ready_period)) >= ready_low;
    else if (ready_percent >= 100) m_axis_tready = 1'b1;
    else if (ready_percent <= 0) m_axis_tready = 1'b0;
    else m_axis_tready = (random_range(0, 99) < ready_percent);
    if (monitor_on && rst_n === 1'b1) begin
      if (stream_stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_beat))
        fail("stream beat held while TREADY was low");
      if (m_axis_tlast !== m_axis_tvalid && tlast_faults < 3) begin
        tlast_faults++;
        fail("TLAST equals TVALID");
      end
      stream_stalled = 1'b0;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        take_result(m_axis_tdata, cycle_count + 1);
      end else if (m_axis_tvalid === 1'b1) begin
        stream_stalled = 1'b1;
        stalled_beat = m_axis_tdata;
      end
    end else begin
      stream_stalled = 1'b0;
    end
  end

  always @(negedge rst_n) stream_stalled = 1'b0;

  // Outside the workload the port clocks pause while no port has rows to send, such as during the template
  // load and while slots run on queued windows, and resume at new phases. Their edges cost most of the
  // simulation time.
  bit ports_paused = 1'b0;

  // The last rows sent still need a few port edges to pass capture and enter the FIFO.
  task automatic pause_port_clocks();
    core_cycles(16);
    for (int p = 0; p < PORTS; p++) port_clock_run[p] = 1'b0;
    ports_paused = 1'b1;
    core_cycles(2);
  endtask

  task automatic resume_port_clocks();
    if (ports_paused) begin
      for (int p = 0; p < PORTS; p++) begin
        @(negedge clk_core);
        #(safe_phase());
        port_clock_run[p] = 1'b1;
      end
      ports_paused = 1'b0;
      core_cycles(4);
    end
  endtask

  task automatic wait_results(longint limit, string what, bit pause = 1'b1);
    longint stop;
    if (pause) pause_port_clocks();
    stop = cycle_count + limit;
    while (pending_results() > 0 && cycle_count < stop) @(negedge clk_core);
    if (pending_results() == 0) begin
      pass($sformatf("%s: every expected result delivered", what));

      // a window in search keeps its queue entry until its slot ends, a few cycles after its result
      core_cycles(64);
      if (pause) resume_port_clocks();
    end else begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < expected[p].size(); i++)
          if (!expected[p][i].optional)
            $display("missing: port %0d seq %0d (%s)", p, expected[p][i].number, case_names[expected[p][i].window]);
      fail($sformatf("%s: %0d results missing after %0d cycles", what, pending_results(), limit));
    end
  endtask

  // With every port's result waiting together, beats leave round robin from the port after the last one sent.
  function automatic void check_rotation(string what);
    int breaks;
    breaks = 0;
    for (int i = 1; i < stream_ports.size(); i++)
      if (stream_ports[i] != (stream_ports[i - 1] + 1) % PORTS) breaks++;
    check(stream_ports.size() > PORTS && breaks == 0,
          $sformatf("%s: %0d beats in round-robin port order (%0d out of order)", what, stream_ports.size(), breaks));
  endfunction

  // Optional windows still queued once everything after them has been delivered gave no result.
  function automatic void settle_optional();
    expectation_t head;
    for (int p = 0; p < PORTS; p++)
      while (expected[p].size() > 0 && expected[p][0].optional) begin
        head = expected[p].pop_front();
        optional_dropped[p]++;
        $display("note port %0d: window seq %0d gave no result (allowed here)", p, head.number);
      end
  endfunction

  // AXI4-Lite master
  //
  // clk_cfg is not a pin, so the master follows cfg_phase: the falling core edge in a cycle with cfg_phase
  // high comes just before a clk_cfg edge, and is where outputs are sampled; inputs change on the falling
  // core edge that follows.

  bit axil_write_open = 1'b0;
  bit axil_read_open = 1'b0;
  bit axil_grace = 1'b0;
  realtime last_drive_time = -1.0;

  typedef struct {
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    longint write_accept;
    longint write_done;
    longint read_accept;
    longint read_done;
    bit timed_out;
  } transfer_t;

  task automatic cfg_sample();
    do @(negedge clk_core); while (cfg_phase !== 1'b1);
  endtask

  task automatic cfg_drive();
    if (last_drive_time != $realtime) begin
      do @(negedge clk_core); while (cfg_phase === 1'b1);
    end
    last_drive_time = $realtime;
  endtask

  task automatic axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_transfer(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                               input logic [3:0] write_strobe, input bit do_read, input logic [15:0] read_address,
                               input bit immediate, output transfer_t outcome);
    bit address_pending;
    bit data_pending;
    bit response_pending;
    bit read_address_pending;
    bit read_data_pending;
    int guard;
    outcome.write_response = 2'bxx;
    outcome.read_response = 2'bxx;
    outcome.read_data = 'x;
    outcome.write_accept = -1;
    outcome.write_done = -1;
    outcome.read_accept = -1;
    outcome.read_done = -1;
    outcome.timed_out = 1'b0;
    if (!immediate) cfg_drive();
    address_pending = do_write;
    data_pending = do_write;
    response_pending = do_write;
    read_address_pending = do_read;
    read_data_pending = do_read;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_data;
    s_axil_wstrb = write_strobe;
    s_axil_araddr = read_address;
    s_axil_awvalid = do_write;
    s_axil_wvalid = do_write;
    s_axil_bready = do_write;
    s_axil_arvalid = do_read;
    s_axil_rready = do_read;
    axil_write_open = do_write;
    axil_read_open = do_read;
    guard = 0;
    while (address_pending || data_pending || response_pending || read_address_pending || read_data_pending) begin
      cfg_sample();
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_pending = 1'b0;
        outcome.write_accept = cycle_count + 1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_pending = 1'b0;
      if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        if (address_pending || data_pending) fail("write response only after the write was taken");
        response_pending = 1'b0;
        outcome.write_response = s_axil_bresp;
        outcome.write_done = cycle_count + 1;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        read_address_pending = 1'b0;
        outcome.read_accept = cycle_count + 1;
      end
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        if (read_address_pending) fail("read data only after the read address was taken");
        read_data_pending = 1'b0;
        outcome.read_response = s_axil_rresp;
        outcome.read_data = s_axil_rdata;
        outcome.read_done = cycle_count + 1;
      end
      guard++;
      if (guard > AXIL_TIMEOUT) begin
        outcome.timed_out = 1'b1;
        fail($sformatf("AXI4-Lite transfer completes (write %0b at %h, read %0b at %h)", do_write, write_address,
                       do_read, read_address));
        break;
      end
      last_drive_time = -1.0;
      cfg_drive();
      if (!address_pending) s_axil_awvalid = 1'b0;
      if (!data_pending) s_axil_wvalid = 1'b0;
      if (!response_pending) s_axil_bready = 1'b0;
      if (!read_address_pending) s_axil_arvalid = 1'b0;
      if (!read_data_pending) s_axil_rready = 1'b0;
    end
    axil_idle();
    axil_write_open = 1'b0;
    axil_read_open = 1'b0;
  endtask

  // A response with no transfer open is a fault, except just after a reset of the cfg domain.
  always @(negedge clk_core) begin
    if (monitor_on && !axil_grace && cfg_phase === 1'b1) begin
      if (s_axil_bvalid === 1'b1 && !axil_write_open) fail("BVALID only for an open write");
      if (s_axil_rvalid === 1'b1 && !axil_read_open) fail("RVALID only for an open read");
    end
  end

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    transfer_t outcome;
    axil_transfer(1'b1, address, data, strobe, 1'b0, 16'h0, 1'b0, outcome);
    response = outcome.write_response;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    transfer_t outcome;
    axil_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, address, 1'b0, outcome);
    data = outcome.read_data;
    response = outcome.read_response;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== OKAY) fail($sformatf("write %h to %h answered OKAY (got %b)", data, address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h answered OKAY (got %b)", address, response));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    check(response === OKAY && data === want,
          $sformatf("%s reads %0d (0x%h), got %0d (0x%h) resp %b", what, want, want, data, data, response));
  endtask

  function automatic logic [15:0] port_register(int p, int offset);
    return 16'h0100 + 16'(p * 32) + 16'(offset);
  endfunction

  function automatic logic [15:0] template_address(int memory, int row, int half);
    return TEMPLATE_ADDRESS | 16'(memory << 10) | 16'(row << 3) | 16'(half << 2);
  endfunction

  task automatic read_port_counters(int p, output logic [31:0] windows, output logic [31:0] short_count,
                                    output logic [31:0] full, output logic [31:0] overflow, output logic [31:0] queue);
    reg_read(port_register(p, WINDOWS_OFFSET), windows);
    reg_read(port_register(p, SHORT_OFFSET), short_count);
    reg_read(port_register(p, FULL_OFFSET), full);
    reg_read(port_register(p, OVERFLOW_OFFSET), overflow);
    reg_read(port_register(p, QUEUE_OFFSET), queue);
  endtask

  task automatic expect_port_counters(int p, int windows, int short_count, int full, int overflow, int queue);
    logic [31:0] got_windows;
    logic [31:0] got_short;
    logic [31:0] got_full;
    logic [31:0] got_overflow;
    logic [31:0] got_queue;
    read_port_counters(p, got_windows, got_short, got_full, got_overflow, got_queue);
    check(got_windows == 32'(windows) && got_short == 32'(short_count) && got_full == 32'(full) &&
          got_overflow == 32'(overflow) && got_queue == 32'(queue),
          $sformatf("port %0d counters windows/short/full/overflow/queue %0d/%0d/%0d/%0d/%0d, got %0d/%0d/%0d/%0d/%0d",
                    p, windows, short_count, full, overflow, queue, got_windows, got_short, got_full, got_overflow,
                    got_queue));
  endtask

  task automatic set_run(bit run);
    reg_write(CONTROL_ADDRESS, {31'b0, run});
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(ID_ADDRESS, id);
    check(id[31:8] == 24'h425001 && (id[7:0] == 8'd16 || id[7:0] == 8'd32),
          $sformatf("ID reads 0x425001 with LANES 16 or 32 (got 0x%h)", id));
    lanes = (id[7:0] == 8'd16) ? 16 : 32;
    slot_length = SLOT_AT_32_LANES * 32 / lanes;
    watchdog_cycles = 14000 + longint'(watchdog_slots) * slot_length;
  endtask

  task automatic load_templates();
    logic [1:0] response;
    int refused;
    refused = 0;
    pause_port_clocks();
    for (int line = 0; line < 256; line++)
      for (int half = 0; half < 2; half++) begin
        axil_write(template_address(line / 128, line % 128, half),
                   (half == 1) ? template_rows[line][63:32] : template_rows[line][31:0], 4'hF, response);
        if (response !== OKAY) refused++;
      end
    check(refused == 0, $sformatf("template store loaded, 512 words OKAY (%0d refused)", refused));
    resume_port_clocks();
  endtask

  task automatic check_template_sample(string what);
    logic [31:0] data;
    int wrong;
    int line;
    int end_rows [4];

    // six spread words, then both halves of the first and last rows of each memory
    end_rows = '{0, 127, 128, 255};
    wrong = 0;
    for (int i = 0; i < 14; i++) begin
      if (i < 6) line = (i * 53 + 7) % 256;
      else line = end_rows[(i - 6) / 2];
      reg_read(template_address(line / 128, line % 128, i % 2), data);
      if (data !== ((i % 2 == 1) ? template_rows[line][63:32] : template_rows[line][31:0])) wrong++;
    end
    check(wrong == 0, $sformatf("%s: template words read back as loaded", what));
  endtask

  task automatic wait_slots(int target, output longint seen);
    logic [31:0] slots;
    longint stop;
    stop = cycle_count + 4 * slot_length;
    do reg_read(SLOTS_ADDRESS, slots); while (slots < 32'(target) && cycle_count < stop);
    seen = cycle_count;
    if (slots < 32'(target)) fail($sformatf("SLOTS reaches %0d", target));
  endtask

  // sample ports

  task automatic port_idle(int p);
    port_data[p] = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
    port_window[p] = 1'b0;
  endtask

  // Rows are driven on the falling port edge and captured on the next rising one. The flag cycle is the
  // first core edge after the rising port edge that captures row 0.
  task automatic send_rows(int p, int window, int rows, bit keep_flag, bit at_once, output longint flag_cycle);
    flag_cycle = -1;
    for (int r = 0; r < rows; r++) begin
      if (r > 0 || !at_once) port_fall(p);
      port_data[p] = window_rows[window * ROWS + (r % ROWS)];
      port_window[p] = 1'b1;
      if (r == 0) begin
        port_rise(p);
        flag_cycle = cycle_count + 1;
      end
    end
    if (!keep_flag) begin
      port_fall(p);
      port_idle(p);
    end
  endtask

  // A window that a reset cuts off from the bench's bookkeeping is not entered.
  task automatic send_window(int p, int window, bit optional = 1'b0, bit keep_flag = 1'b0, bit at_once = 1'b0,
                            bit loose = 1'b0);
    expectation_t entry;
    longint flag_cycle;
    int generation;
    generation = bookkeeping_generation;
    entry.window = window;
    entry.number = next_sequence[p];
    entry.alternative = loose ? next_sequence[p] - 1 : -1;
    entry.optional = optional;
    next_sequence[p]++;
    send_rows(p, window, ROWS, keep_flag, at_once, flag_cycle);
    entry.flag_cycle = flag_cycle;
    if (generation == bookkeeping_generation) expected[p].push_back(entry);
  endtask

  // a window cut short: its start is numbered, it gives no result
  task automatic send_short(int p, int window, int rows, bit keep_flag = 1'b0, bit at_once = 1'b0);
    longint flag_cycle;
    next_sequence[p]++;
    send_rows(p, window, rows, keep_flag, at_once, flag_cycle);
  endtask

  task automatic send_dropped(int p, int window, bit keep_flag = 1'b0);
    longint flag_cycle;
    next_sequence[p]++;
    send_rows(p, window, ROWS, keep_flag, 1'b0, flag_cycle);
  endtask

  // The first window after a port reset, called as the pin rises. Its first row is captured by the first
  // rising port edge after the one that releases the port side.
  task automatic send_window_after_reset(int p, int window, bit loose = 1'b0);
    port_idle(p);
    repeat (PORT_RELEASE_EDGES) port_rise(p);
    send_window(p, window, 1'b0, 1'b0, 1'b0, loose);
  endtask

  int spawned_done = 0;

  task automatic windows_body(int p, int first_window, int count, int gap, bit optional);
    for (int k = 0; k < count; k++) begin
      send_window(p, (first_window + k * PORTS) % CASES, optional);
      if (gap > 0) port_falls(p, gap);
    end
    spawned_done++;
  endtask

  task automatic spawn_windows(int p, int first_window, int count, int gap, bit optional = 1'b0);
    fork
      windows_body(p, first_window, count, gap, optional);
    join_none
  endtask

  task automatic filling_body(int p, int first_window, int count);
    for (int k = 0; k < count; k++) begin
      send_dropped(p, (first_window + k * PORTS) % CASES);
      port_falls(p, 1);
    end
    spawned_done++;
  endtask

  // windows that stay queued or are dropped, with no result expected
  task automatic spawn_filling(int p, int first_window, int count);
    fork
      filling_body(p, first_window, count);
    join_none
  endtask

  task automatic windows_on_all_ports(int first_window, int count, bit optional = 1'b0);
    spawned_done = 0;
    for (int p = 0; p < PORTS; p++) spawn_windows(p, first_window + p, count, 2, optional);
    wait (spawned_done == PORTS);
    core_cycles(40);
  endtask

  // resets

  function automatic bit handshakes_low(bit core_domain, bit cfg_domain);
    bit low;
    low = 1'b1;
    if (core_domain && m_axis_tvalid !== 1'b0) low = 1'b0;
    if (cfg_domain && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
                       s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)) low = 1'b0;
    return low;
  endfunction

  task automatic power_on();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    axil_idle();
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b0;
      port_idle(p);
      port_phase[p] = safe_phase();
      port_clock_run[p] = 1'b1;
      $display("port %0d clock phase %0.3f ns", p, port_phase[p]);
    end
    clocks_on = 1'b1;
    core_cycles(8);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int p = 0; p < PORTS; p++) port_rst_n[p] = 1'b1;

    // every reset has acted by now, so any beat or response from here on is judged
    monitor_on = 1'b1;
    core_cycles(24);
  endtask

  // figures

  longint latency_max = -1;

  function automatic longint largest_latency();
    longint largest;
    largest = -1;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < delivered[p].size(); i++)
        if (delivered[p][i].flag_cycle >= 0 && delivered[p][i].result_cycle - delivered[p][i].flag_cycle > largest)
          largest = delivered[p][i].result_cycle - delivered[p][i].flag_cycle;
    return largest;
  endfunction

  // test: workload

  int issued [PORTS] = '{default: 0};

  task automatic feeder_body(int p, int count);
    for (int k = 0; k < count; k++) begin
      while (issued[p] - delivered[p].size() >= 2) @(negedge clk_core);
      send_window(p, (p + PORTS * k + 3 * k) % CASES);
      issued[p]++;
    end
  endtask

  function automatic int total_issued();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) total += issued[p];
    return total;
  endfunction

  task automatic test_workload();
    int count;
    longint interval;
    longint largest;
    longint smallest;
    logic [31:0] slots;
    count = 5;
    watchdog_slots = count + 3;
    power_on();
    read_id();
    $display("FIGURE lanes %0d", lanes);
    load_templates();
    for (int p = 0; p < PORTS; p++) begin
      issued[p] = 0;
      fork
        feeder_body(p, count);
      join_none
    end
    while (total_issued() < 2 * PORTS) @(negedge clk_core);
    core_cycles(40);
    set_run(1'b1);
    wait_results((count + 2) * slot_length, "workload", 1'b0);
    largest = 0;
    smallest = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 1; i < delivered[p].size(); i++) begin
        interval = delivered[p][i].result_cycle - delivered[p][i - 1].result_cycle;
        if (interval > largest) largest = interval;
        if (smallest == 0 || interval < smallest) smallest = interval;
      end
      check(delivered[p].size() == count, $sformatf("port %0d delivered %0d results", p, count));
    end
    check(largest > 0 && largest < slot_length + slot_length / 2,
          $sformatf("every port has a result in every slot (intervals %0d..%0d cycles, slot %0d)", smallest, largest,
                    slot_length));
    $display("FIGURE slot_cycles %0d", largest);
    check_rotation("workload");
    for (int p = 0; p < PORTS; p++) expect_port_counters(p, count, 0, 0, 0, 0);
    reg_read(SLOTS_ADDRESS, slots);
    check(slots >= 32'(count), $sformatf("SLOTS counts at least %0d slots (got %0d)", count, slots));
    set_run(1'b0);
  endtask

  // test: latency
  //
  // The worst case is a window completed just after a slot has started, so it waits a whole slot. The slot
  // phase is not visible at the pins. A first round of lone windows, 8 cycles apart around the first slot
  // start after RUN is set, finds the last flag that still makes its slot, and a second round, 1 to 2
  // cycles apart, straddles the same point two slots later.

  longint round_flag [PORTS] = '{default: 0};
  int launched = 0;

  function automatic string verdict(bit made);
    string text;
    if (made) text = "made";
    else text = "missed";
    return text;
  endfunction

  task automatic launch_body(int p, int window, longint target);
    wait_until_cycle(target - 1);
    send_window(p, window);
    round_flag[p] = expected[p][expected[p].size() - 1].flag_cycle;
    launched++;
  endtask

  task automatic launch_round(longint targets [PORTS], int first_window);
    launched = 0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        launch_body(p, (first_window + p) % CASES, targets[p]);
      join_none
    end
  endtask

  task automatic test_latency();
    longint run_cycle;
    longint targets [PORTS];
    longint made_flag;
    longint missed_flag;
    int earlier [PORTS];
    bit made [PORTS];
    int made_count;
    longint bound;
    longint latency;
    watchdog_slots = 6;
    power_on();
    read_id();
    load_templates();

    // first round, around the slot that RUN starts
    run_cycle = cycle_count + 60;
    for (int p = 0; p < PORTS; p++) begin
      targets[p] = run_cycle - 40 + 8 * p;
      earlier[p] = delivered[p].size();
    end
    launch_round(targets, 0);
    wait_until_cycle(run_cycle);
    set_run(1'b1);
    wait (launched == PORTS);
    pause_port_clocks();
    wait_until_cycle(run_cycle + slot_length + 100);
    made_flag = -1;
    missed_flag = -1;
    for (int p = 0; p < PORTS; p++) begin
      made[p] = delivered[p].size() > earlier[p];
      if (made[p] && round_flag[p] > made_flag) made_flag = round_flag[p];
      if (!made[p] && (missed_flag < 0 || round_flag[p] < missed_flag)) missed_flag = round_flag[p];
      $display("latency round 1: port %0d flag at cycle %0d %s its slot", p, round_flag[p], verdict(made[p]));
    end
    if (made_flag < 0) made_flag = missed_flag - 60;
    if (missed_flag < 0) missed_flag = made_flag + 60;
    check(made_flag < missed_flag, "round 1 windows that made their slot were flagged before those that missed");

    // Second round, two slots later. A window's flag lands up to two cycles after its target, and the cut-off
    // moves by a cycle or so with the port clock's phase, so the round starts a little early.
    for (int p = 0; p < PORTS; p++) begin
      targets[p] = made_flag - 3 + 2 * slot_length + ((missed_flag - made_flag + 2) * p + 3) / 7;
      earlier[p] = delivered[p].size();
    end
    wait_until_cycle(targets[0] - 60);
    resume_port_clocks();
    launch_round(targets, 16);
    wait (launched == PORTS);
    wait_results(3 * slot_length, "latency");
    made_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      latency = delivered[p][delivered[p].size() - 1].result_cycle - round_flag[p];
      made[p] = latency < slot_length + slot_length / 2;
      if (made[p]) made_count++;
      $display("latency round 2: port %0d flag at cycle %0d, latency %0d, %s its slot", p, round_flag[p], latency,
               verdict(made[p]));
    end
    check(made_count > 0 && made_count < PORTS, "round 2 straddles the slot start (worst case reached)");
    latency_max = largest_latency();
    bound = LATENCY_AT_32_LANES * 32 / lanes;
    $display("FIGURE latency_cycles %0d", latency_max);
    check(latency_max > 0 && latency_max <= bound,
          $sformatf("largest window-flag-to-result latency %0d within %0d cycles", latency_max, bound));
    set_run(1'b0);
  endtask

  // test: backpressure

  task automatic test_backpressure();
    longint started;
    logic [31:0] slots;
    logic [31:0] status;
    logic [31:0] queue;
    watchdog_slots = 7;
    power_on();
    read_id();
    load_templates();
    ready_percent = 0;
    windows_on_all_ports(0, 2);
    windows_on_all_ports(16, 1, 1'b1);
    pause_port_clocks();
    set_run(1'b1);
    wait_slots(1, started);

    // two result entries per port fill in two slots, then the sequencer must hold
    wait_until_cycle(started + 2 * slot_length + 400);
    reg_read(SLOTS_ADDRESS, slots);
    check(slots == 32'd2, $sformatf("with TREADY low, exactly two slots run (SLOTS %0d)", slots));
    reg_read(STATUS_ADDRESS, status);
    check(status[0] == 1'b0, "sequencer idle while every result entry is full");
    check(m_axis_tvalid === 1'b1, "a result waits on the stream");
    core_cycles(600);
    reg_read(SLOTS_ADDRESS, slots);
    check(slots == 32'd2, $sformatf("sequencer still holds after 600 more cycles (SLOTS %0d)", slots));
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_register(p, QUEUE_OFFSET), queue);
      check(queue == 32'd1, $sformatf("port %0d keeps its third window queued (QUEUE %0d)", p, queue));
    end
    check(pending_results() == 2 * PORTS, "no result delivered while TREADY is low");

    // release; the third windows are searched next, and the run ends without their results
    ready_percent = 100;
    wait_results(slot_length, "backpressure");
    for (int p = 0; p < PORTS; p++) check(delivered[p].size() == 2, $sformatf("port %0d delivered 2 in order", p));
    check_rotation("backpressure");
    reg_read(SLOTS_ADDRESS, slots);
    check(slots == 32'd3, $sformatf("sequencer resumed after the hold (SLOTS %0d)", slots));
    set_run(1'b0);
  endtask

  // test: result_bus
  //
  // Rounds of windows on chosen ports, each queued while the slot before it runs, so that every round's
  // ports finish in one slot. From the reset the pointer is at port 7, so the rounds give grant pairs that
  // land out of order or on top of each other if the west end does not space them: port 6 alone moves the
  // pointer to 6, then ports 7 and 5 are granted in that order (5 lands first unless held back), then
  // ports 7 and 0 (0 likewise). Four rounds on all ports follow under a periodic TREADY: low every other
  // cycle in both phases, so that it falls in every cycle of every train's grant-to-landing span, and then
  // one cycle high in 64, which fills the skid buffer and every landing entry while grants are still due.

  int bus_rounds [$][$];
  int bus_order [$];

  task automatic bus_round_windows(int round, int first_window);
    spawned_done = 0;
    foreach (bus_rounds[round][i]) spawn_windows(bus_rounds[round][i], (first_window + 3 * i) % CASES, 1, 0);
    wait (spawned_done == bus_rounds[round].size());
    core_cycles(40);
  endtask

  task automatic counter_pair(int first, int second, string what);
    logic [31:0] first_value;
    logic [31:0] second_value;
    reg_read(port_register(first, WINDOWS_OFFSET), first_value);
    reg_read(port_register(second, WINDOWS_OFFSET), second_value);
    check(first_value == 32'(next_sequence[first]) && second_value == 32'(next_sequence[second]),
          $sformatf("%s: WINDOWS of port %0d then port %0d read %0d, %0d (got %0d, %0d)", what, first, second,
                    next_sequence[first], next_sequence[second], first_value, second_value));
  endtask

  task automatic test_result_bus();
    longint started;
    int all_ports [$];
    int periods [4];
    int lows [4];
    int origins [4];
    int mismatches;
    logic [31:0] data;
    watchdog_slots = 12;
    power_on();
    read_id();
    load_templates();
    all_ports = '{0, 1, 2, 3, 4, 5, 6, 7};
    bus_rounds = '{'{6}, '{7, 5}, '{7, 0}, all_ports, all_ports, all_ports, all_ports};
    bus_order = '{6, 7, 5, 7, 0};
    for (int r = 3; r < 7; r++) bus_order = {bus_order, '{1, 2, 3, 4, 5, 6, 7, 0}};
    periods = '{2, 2, 64, 64};
    lows = '{1, 1, 63, 63};
    origins = '{0, 1, 0, 31};
    bus_round_windows(0, 0);
    pause_port_clocks();
    set_run(1'b1);
    for (int r = 0; r < bus_rounds.size(); r++) begin
      wait_slots(r + 1, started);
      if (r + 1 < bus_rounds.size()) begin
        resume_port_clocks();
        bus_round_windows(r + 1, 8 * (r + 1));
        pause_port_clocks();
      end
      if (r >= 3) begin
        ready_period = periods[r - 3];
        ready_low = lows[r - 3];
        ready_origin = started + origins[r - 3];
      end
    end
    wait_results(2 * slot_length, "result_bus");
    ready_period = 0;
    set_run(1'b0);
    mismatches = 0;
    for (int i = 0; i < bus_order.size(); i++)
      if (i >= stream_ports.size() || stream_ports[i] != bus_order[i]) mismatches++;
    check(stream_ports.size() == bus_order.size() && mismatches == 0,
          $sformatf("result_bus: %0d beats in grant order 6, 7 5, 7 0, then four rotations from port 1 (%0d out of place)",
                    stream_ports.size(), mismatches));
    for (int p = 0; p < PORTS; p++) expect_port_counters(p, next_sequence[p], 0, 0, 0, 0);

    // counter reads: far after near, near after far, and a read after one cut by rst_cfg_n
    counter_pair(0, 7, "far after near");
    counter_pair(7, 0, "near after far");
    counter_pair(1, 6, "far after near");
    cfg_drive();
    s_axil_araddr = port_register(7, WINDOWS_OFFSET);
    s_axil_arvalid = 1'b1;
    axil_read_open = 1'b1;
    do cfg_sample(); while (s_axil_arready !== 1'b1);
    cfg_drive();
    s_axil_arvalid = 1'b0;
    pulse_cfg_reset();
    core_cycles(48);
    check(s_axil_rvalid === 1'b0, "counter read cut by rst_cfg_n gives no response");
    counter_pair(0, 5, "after a read cut by rst_cfg_n");
    reg_read(port_register(7, QUEUE_OFFSET), data);
    check(data == 32'd0, $sformatf("port 7 QUEUE reads 0 after the cut read (got %0d)", data));
  endtask

  // test: result_reset
  //
  // rst_n in each cycle of a transfer. Ports 3 and 7 hold results, so port 3 is granted first and port 7
  // in the next cycle, and port 7's train passes every column on the way west. A first pass without a
  // reset measures when each beat is accepted, counted from the end of the RUN write, which fixes the slot
  // start. The passes after it assert rst_n one cycle earlier each time, from port 7's beat back to before
  // port 3's grant, and every pass must deliver its own results intact and nothing from the pass before.

  localparam int TRANSFER_SPAN = 28;

  task automatic result_reset_pass(int pass_index, bit with_reset, longint lead, longint reference_three,
                                   output longint beat_three, output longint beat_seven);
    longint run_done;
    int earlier_count [PORTS];
    bit low_in_reset;
    bus_rounds = '{'{3, 7}};
    resume_port_clocks();
    core_cycles(16);
    bus_round_windows(0, (pass_index * 5) % CASES);
    pause_port_clocks();
    earlier_count[3] = delivered[3].size();
    earlier_count[7] = delivered[7].size();
    set_run(1'b1);
    run_done = cycle_count;
    beat_three = -1;
    beat_seven = -1;
    if (!with_reset) begin
      wait_results(2 * slot_length, $sformatf("result_reset pass %0d", pass_index), 1'b0);
    end else begin
      wait_until_cycle(run_done + reference_three + lead - 1);
      @(negedge clk_core);
      #(core_period * 0.1);
      rst_n = 1'b0;
      axil_grace = 1'b1;
      #(core_period * 0.05);
      low_in_reset = handshakes_low(1'b1, 1'b0);
      #(core_period * (RESET_PERIODS - 0.05));
      low_in_reset &= handshakes_low(1'b1, 1'b0);
      rst_n = 1'b1;
      clear_expectations();
      check(low_in_reset, $sformatf("result_reset pass %0d: TVALID low while rst_n is low", pass_index));
      core_cycles(60);
      axil_grace = 1'b0;
      check(m_axis_tvalid === 1'b0, $sformatf("result_reset pass %0d: no beat after the reset", pass_index));
    end
    if (delivered[3].size() > earlier_count[3]) beat_three = delivered[3][earlier_count[3]].result_cycle - run_done;
    if (delivered[7].size() > earlier_count[7]) beat_seven = delivered[7][earlier_count[7]].result_cycle - run_done;
    set_run(1'b0);
  endtask

  task automatic test_result_reset();
    longint beat_three;
    longint beat_seven;
    longint reference_three;
    longint reference_seven;
    longint lead;
    int started_beats;
    watchdog_slots = TRANSFER_SPAN + 8;
    power_on();
    read_id();
    load_templates();
    started_beats = stream_ports.size();
    result_reset_pass(0, 1'b0, 0, 0, reference_three, reference_seven);
    check(reference_three > 0 && reference_seven > reference_three && stream_ports.size() == started_beats + 2 &&
          stream_ports[started_beats] == 3,
          $sformatf("result_reset: port 3 then port 7, %0d and %0d cycles after RUN", reference_three, reference_seven));

    // from port 7's beat back to before port 3's grant, one cycle a pass
    for (int k = 0; k < TRANSFER_SPAN; k++) begin
      lead = reference_seven - reference_three - k;
      result_reset_pass(k + 1, 1'b1, lead, reference_three, beat_three, beat_seven);
      check((beat_three < 0 || beat_three == reference_three) && (beat_seven < 0 || beat_seven == reference_seven),
            $sformatf("result_reset pass %0d: beats that left before the reset kept their cycles", k + 1));
    end

    // and the block still delivers afterwards
    started_beats = stream_ports.size();
    result_reset_pass(TRANSFER_SPAN + 1, 1'b0, 0, 0, beat_three, beat_seven);
    check(beat_three == reference_three && beat_seven == reference_seven &&
          stream_ports.size() == started_beats + 2 && stream_ports[started_beats] == 3,
          $sformatf("result_reset: after the passes, port 3 and 7 again at %0d and %0d cycles", beat_three, beat_seven));
  endtask

  // test: axil

  task automatic expect_response(input bit write, input logic [15:0] address, input logic [1:0] want,
                                 input string what);
    logic [1:0] response;
    logic [31:0] data;
    if (write) begin
      axil_write(address, 32'hA5C3_0F69, 4'hF, response);
      check(response === want, $sformatf("%s: write to %h answers %b (got %b)", what, address, want, response));
    end else begin
      axil_read(address, data, response);
      check(response === want && (want == OKAY || data === 32'h0),
            $sformatf("%s: read of %h answers %b with data 0 (got %b, %h)", what, address, want, response, data));
    end
  endtask

  task automatic test_axil();
    logic [15:0] unmapped [8];
    logic [15:0] read_only [7];
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    transfer_t outcome;
    logic [31:0] value;
    logic [31:0] shadow;
    int windows [PORTS];
    int short_count [PORTS];
    int full [PORTS];
    int queued [PORTS];
    int extra [PORTS];
    longint stop;
    watchdog_slots = 2;
    power_on();
    read_id();
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL after reset");
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    expect_register(SLOTS_ADDRESS, 32'h0, "SLOTS after reset");
    expect_register(CLEAR_ADDRESS, 32'h0, "CLEAR");

    // unmapped addresses
    unmapped = '{16'h0014, 16'h00FC, 16'h0114, 16'h01FC, 16'h0200, 16'h4000, 16'h8800, 16'hFFFC};
    for (int i = 0; i < 8; i++) begin
      expect_response(1'b0, unmapped[i], DECERR, "unmapped");
      expect_response(1'b1, unmapped[i], DECERR, "unmapped");
    end
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL unchanged by unmapped writes");

    // read-only registers
    read_only[0] = ID_ADDRESS;
    read_only[1] = STATUS_ADDRESS;
    read_only[2] = SLOTS_ADDRESS;
    read_only[3] = port_register(0, WINDOWS_OFFSET);
    read_only[4] = port_register(3, SHORT_OFFSET);
    read_only[5] = port_register(5, FULL_OFFSET);
    read_only[6] = port_register(7, QUEUE_OFFSET);
    for (int i = 0; i < 7; i++) expect_response(1'b1, read_only[i], SLVERR, "read-only");
    expect_register(ID_ADDRESS, {24'h425001, 8'(lanes)}, "ID unchanged by a write");
    expect_register(SLOTS_ADDRESS, 32'h0, "SLOTS unchanged by a write");
    expect_register(port_register(0, WINDOWS_OFFSET), 32'h0, "WINDOWS_0 unchanged by a write");
    expect_register(port_register(7, QUEUE_OFFSET), 32'h0, "QUEUE_7 unchanged by a write");
    expect_response(1'b1, port_register(2, OVERFLOW_OFFSET), SLVERR, "read-only");

    // CONTROL keeps only RUN, and takes a write only with WSTRB[0]
    reg_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL bits other than RUN read 0");
    axil_write(CONTROL_ADDRESS, 32'hFFFF_FFFF, 4'b1110, response);
    check(response === OKAY, $sformatf("CONTROL write without WSTRB[0] answers OKAY (got %b)", response));
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL unchanged by a write without WSTRB[0]");

    // template words: both orders, both memories
    reg_write(template_address(0, 5, 0), 32'h1111_2222);
    reg_write(template_address(0, 5, 1), 32'h3333_4444);
    expect_register(template_address(0, 5, 0), 32'h1111_2222, "template q0 row 5 low half after low, high");
    expect_register(template_address(0, 5, 1), 32'h3333_4444, "template q0 row 5 high half after low, high");
    reg_write(template_address(1, 127, 1), 32'h5555_6666);
    reg_write(template_address(1, 127, 0), 32'h7777_8888);
    expect_register(template_address(1, 127, 0), 32'h7777_8888, "template q1 row 127 low half after high, low");
    expect_register(template_address(1, 127, 1), 32'h5555_6666, "template q1 row 127 high half after high, low");
    expect_register(template_address(0, 5, 0), 32'h1111_2222, "template q0 row 5 untouched by q1 writes");

    // partial strobes
    reg_write(template_address(0, 64, 0), 32'h0123_4567);
    reg_write(template_address(0, 64, 1), 32'h89AB_CDEF);
    shadow = 32'h0123_4567;
    for (int strobe = 0; strobe < 16; strobe += 5) begin
      value = random32();
      axil_write(template_address(0, 64, 0), value, 4'(strobe), response);
      check(response === OKAY, $sformatf("template write with WSTRB %b answers OKAY", 4'(strobe)));
      for (int b = 0; b < 4; b++) if (strobe[b]) shadow[8 * b +: 8] = value[8 * b +: 8];
      expect_register(template_address(0, 64, 0), shadow, $sformatf("only bytes strobed by %b changed", 4'(strobe)));
    end
    axil_write(template_address(0, 64, 1), 32'hFFFF_FFFF, 4'b1001, response);
    expect_register(template_address(0, 64, 1), 32'hFFAB_CDFF, "high half with WSTRB 1001");
    expect_register(template_address(0, 64, 0), shadow, "low half kept by a strobed write to the high half");
    axil_write(template_address(1, 3, 0), 32'hCAFE_F00D, 4'hF, response);
    axil_write(template_address(1, 3, 1), 32'hDEAD_BEEF, 4'b0110, response);
    expect_register(template_address(1, 3, 0), 32'hCAFE_F00D, "low half kept by a strobed write to the high half");

    // simultaneous read and write: the write is served first
    axil_transfer(1'b1, template_address(0, 9, 1), 32'h2468_ACE0, 4'hF, 1'b1, template_address(0, 9, 1), 1'b0,
                  outcome);
    check(outcome.write_response === OKAY && outcome.read_response === OKAY && outcome.read_data === 32'h2468_ACE0,
          $sformatf("simultaneous write and read of one template word: read sees the write (got %h)",
                    outcome.read_data));
    check(outcome.write_done >= 0 && outcome.read_accept > outcome.write_done,
          "simultaneous write and read: read taken after the write's response");
    axil_transfer(1'b1, CONTROL_ADDRESS, 32'h0000_0001, 4'hF, 1'b1, CONTROL_ADDRESS, 1'b0, outcome);
    check(outcome.write_response === OKAY && outcome.read_response === OKAY && outcome.read_data === 32'h1,
          $sformatf("simultaneous write and read of CONTROL: read sees RUN set (got %h)", outcome.read_data));

    // template access while the sequencer runs
    pause_port_clocks();
    expect_register(STATUS_ADDRESS, 32'h1, "STATUS.ACTIVE while running");
    axil_write(template_address(0, 5, 0), 32'hBAD0_BAD0, 4'hF, response);
    check(response === SLVERR, $sformatf("template write while running answers SLVERR (got %b)", response));
    axil_read(template_address(0, 5, 1), data, response);
    check(response === SLVERR && data === 32'h0,
          $sformatf("template read while running answers SLVERR with data 0 (got %b, %h)", response, data));
    set_run(1'b0);
    reg_read(STATUS_ADDRESS, status);
    check(status[0] == 1'b1, "slot in progress keeps STATUS.ACTIVE after RUN is cleared");
    axil_write(template_address(1, 127, 1), 32'hBAD1_BAD1, 4'hF, response);
    check(response === SLVERR, $sformatf("template write during the last slot answers SLVERR (got %b)", response));
    stop = cycle_count + 2 * slot_length;
    do reg_read(STATUS_ADDRESS, status); while (status[0] == 1'b1 && cycle_count < stop);
    check(status[0] == 1'b0, "sequencer stops at the end of its slot");
    expect_register(template_address(0, 5, 0), 32'h1111_2222, "template word unchanged by refused write");
    expect_register(template_address(1, 127, 1), 32'h5555_6666, "template word unchanged by refused write");
    reg_read(SLOTS_ADDRESS, data);
    check(data == 32'd1, $sformatf("exactly one slot ran (SLOTS %0d)", data));

    // counters and CLEAR, with the sequencer stopped so windows stay queued
    resume_port_clocks();
    spawned_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      windows[p] = 1 + p % 3;
      short_count[p] = 0;
      full[p] = 0;
      queued[p] = windows[p];
      spawn_windows(p, p, windows[p], 1);
    end
    wait (spawned_done == PORTS);
    send_short(2, 10, 3);
    port_falls(2, 2);
    send_dropped(2, 11);
    windows[2] += 2;
    short_count[2] = 1;
    queued[2] += 1;

    // every port fills its queue, then one to three more windows are dropped as full
    spawned_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      extra[p] = 9 - queued[p] + p % 3;
      windows[p] += extra[p];
      full[p] = queued[p] + extra[p] - 8;
      queued[p] = 8;
      spawn_filling(p, 20 + p, extra[p]);
    end
    wait (spawned_done == PORTS);
    core_cycles(40);
    for (int p = 0; p < PORTS; p++) expect_port_counters(p, windows[p], short_count[p], full[p], 0, queued[p]);
    axil_write(CLEAR_ADDRESS, 32'h0000_00FF, 4'b1110, response);
    check(response === OKAY, $sformatf("CLEAR write without WSTRB[0] answers OKAY (got %b)", response));
    for (int p = 0; p < PORTS; p++) expect_port_counters(p, windows[p], short_count[p], full[p], 0, queued[p]);
    reg_write(CLEAR_ADDRESS, 32'h0000_0024);
    for (int p = 0; p < PORTS; p++)
      if (p == 2 || p == 5) expect_port_counters(p, 0, 0, 0, 0, queued[p]);
      else expect_port_counters(p, windows[p], short_count[p], full[p], 0, queued[p]);
    expect_register(CLEAR_ADDRESS, 32'h0, "CLEAR reads 0 after a write");
    reg_write(CLEAR_ADDRESS, 32'h0000_00FF);
    for (int p = 0; p < PORTS; p++) expect_port_counters(p, 0, 0, 0, 0, queued[p]);
    clear_expectations();
  endtask

  // test: overflow

  task automatic run_of_five(int p, int first_window);
    for (int k = 0; k < 4; k++) send_window(p, (first_window + k) % CASES, 1'b0, 1'b1);
    send_window(p, (first_window + 4) % CASES);
    spawned_done++;
  endtask

  // Ports 1 and 2 queue their windows first. Port 0 then sends nine windows in one unbroken run while the
  // first slot starts. Whether its first window is already in search or still queued when the slot starts,
  // eight are held and the ninth is dropped. Ports 1 to 7 then each send five windows back to back across
  // the second slot start, while the row cache takes the burst buffer from the writes, each port at its own
  // clock phase.
  task automatic test_overflow();
    longint started;
    logic [31:0] short_count;
    logic [31:0] queue;
    watchdog_slots = 22;
    power_on();
    read_id();
    load_templates();
    ready_percent = 70;

    // port 1: a short window is counted when the next start arrives
    send_short(1, 9, 3);
    port_falls(1, 6);
    core_cycles(20);
    reg_read(port_register(1, SHORT_OFFSET), short_count);
    check(short_count == 32'd0, $sformatf("short window not counted before the next start (SHORT_1 %0d)", short_count));
    send_window(1, 10);
    core_cycles(20);
    reg_read(port_register(1, SHORT_OFFSET), short_count);
    check(short_count == 32'd1, $sformatf("short window counted at the next start (SHORT_1 %0d)", short_count));

    // port 1: a 12-row run is a window and a 4-row short one
    send_window(1, 11, 1'b0, 1'b1);
    send_short(1, 12, 4);
    port_falls(1, 4);
    send_window(1, 13);

    // port 2: an unbroken run of 24 rows splits into three windows
    send_window(2, 14, 1'b0, 1'b1);
    send_window(2, 15, 1'b0, 1'b1);
    send_window(2, 16);
    core_cycles(30);
    expect_port_counters(1, 5, 2, 0, 0, 3);
    expect_port_counters(2, 3, 0, 0, 0, 3);

    // port 0: nine back to back
    fork
      begin
        core_cycles(30);
        set_run(1'b1);
        started = cycle_count;
      end
    join_none
    for (int k = 0; k < 8; k++) send_window(0, 17 + k, 1'b0, 1'b1);
    send_dropped(0, 25);
    core_cycles(30);
    expect_port_counters(0, 9, 0, 1, 0, 8);

    // ports 1 to 7: five back to back, from about 48 cycles before the second slot start, which follows the
    // RUN write by one slot and a few cycles
    pause_port_clocks();
    wait_until_cycle(started + slot_length - 120);
    resume_port_clocks();
    wait_until_cycle(started + slot_length - 48);
    spawned_done = 0;
    for (int p = 1; p < PORTS; p++) begin
      fork
        run_of_five(p, 26 + 5 * p);
      join_none
    end
    wait (spawned_done == PORTS - 1);
    core_cycles(30);
    expect_port_counters(1, 10, 2, 0, 0, 7);
    expect_port_counters(2, 8, 0, 0, 0, 7);
    for (int p = 3; p < PORTS; p++) expect_port_counters(p, 5, 0, 0, 0, 5);

    // port 0: once an entry frees, a short window then a full one, whose number skips two
    reg_read(port_register(0, QUEUE_OFFSET), queue);
    check(queue == 32'd7, $sformatf("port 0 frees one entry when its first slot ends (QUEUE %0d)", queue));
    send_short(0, 31, 5);
    port_falls(0, 2);
    send_window(0, 32);
    core_cycles(30);
    expect_port_counters(0, 11, 1, 1, 0, 8);

    wait_results(10 * slot_length, "overflow");
    expect_port_counters(0, 11, 1, 1, 0, 0);
    expect_port_counters(1, 10, 2, 0, 0, 0);
    expect_port_counters(2, 8, 0, 0, 0, 0);
    for (int p = 3; p < PORTS; p++) expect_port_counters(p, 5, 0, 0, 0, 0);
    set_run(1'b0);
    fast_burst();
    stalled_bursts();
  endtask

  // Above the specified rate the FIFO fills and rows are lost. Every port clock runs at twice the core
  // clock, 2.67 times the specified rate, and sends 24 flagged rows in one run. Which rows are lost, and so
  // how many of the three windows complete, depends on the clock phases, so those windows are taken in
  // any content and only the counters' sums are judged. The next window at the specified rate must then
  // give its exact result with the next sequence number.
  task automatic fast_burst();
    logic [31:0] status;
    logic [31:0] windows [PORTS];
    logic [31:0] short_count [PORTS];
    logic [31:0] full [PORTS];
    logic [31:0] overflow [PORTS];
    logic [31:0] queue [PORTS];
    logic [31:0] got_windows;
    logic [31:0] got_short;
    logic [31:0] got_full;
    logic [31:0] got_overflow;
    logic [31:0] got_queue;
    int starts;
    longint stop;
    stop = cycle_count + 2 * slot_length;
    do reg_read(STATUS_ADDRESS, status); while (status[0] == 1'b1 && cycle_count < stop);
    for (int p = 0; p < PORTS; p++) read_port_counters(p, windows[p], short_count[p], full[p], overflow[p], queue[p]);

    pause_port_clocks();
    port_period = core_period / 2.0;
    for (int p = 0; p < PORTS; p++) begin
      @(negedge clk_core);
      #(core_period * 0.15);
      port_clock_run[p] = 1'b1;
    end
    ports_paused = 1'b0;
    spawned_done = 0;
    for (int p = 0; p < PORTS; p++) spawn_burst(p, 3 * p);
    wait (spawned_done == PORTS);
    pause_port_clocks();
    port_period = core_period * 4.0 / 3.0;
    core_cycles(20);

    for (int p = 0; p < PORTS; p++) begin
      read_port_counters(p, got_windows, got_short, got_full, got_overflow, got_queue);
      starts = int'(got_windows - windows[p]);
      check(got_overflow > overflow[p] && starts >= 1 && starts <= 3 && got_full == full[p] &&
            got_short - short_count[p] + got_queue <= 32'(starts) && 8 * got_queue <= 24 - (got_overflow - overflow[p]),
            $sformatf("port %0d burst at twice the core clock: OVERFLOW %0d, %0d starts, SHORT %0d, QUEUE %0d",
                      p, got_overflow - overflow[p], starts, got_short - short_count[p], got_queue));
      next_sequence[p] = int'(got_windows);
      leftover[p] = int'(got_queue);

      // the next start closes a window left open by the burst, so every start is then queued or short
      short_count[p] = short_count[p] + 32'(starts) - got_queue;
      windows[p] = got_windows;
      overflow[p] = got_overflow;
      queue[p] = got_queue;
    end

    resume_port_clocks();
    windows_on_all_ports(40, 1);
    for (int p = 0; p < PORTS; p++)
      expect_port_counters(p, int'(windows[p]) + 1, int'(short_count[p]), int'(full[p]), int'(overflow[p]),
                           int'(queue[p]) + 1);
    set_run(1'b1);
    wait_results(4 * slot_length, "after the fast burst");
    for (int p = 0; p < PORTS; p++)
      check(leftover[p] == 0, $sformatf("port %0d: every window completed in the burst gave a result (%0d)", p,
                                        leftover_taken[p]));
    set_run(1'b0);
  endtask

  // nine flagged rows at eight times the core clock arrive within one core period, before a freed entry can
  // cross back through both pointer synchronizers, so rows 0 to 7 fill the FIFO as a whole window and the
  // ninth, a window start, is lost and counted. the single row ahead of each burst moves the pointers on by
  // nine, so the four bursts start at four pointer values that differ in both low bits.
  localparam int STALLED_BURSTS = 4;

  task automatic stalled_burst_body(int p, int burst);
    expectation_t entry;
    int window;
    longint flag_cycle;
    window = (16 + 8 * burst + p) % CASES;
    port_falls(p, 8);
    send_short(p, (window + 32) % CASES, 1);

    // 16 core cycles, long enough for the read side to drain the single row
    port_falls(p, 128);

    entry.window = window;
    entry.number = next_sequence[p];
    entry.alternative = -1;
    entry.optional = 1'b0;
    next_sequence[p]++;
    send_rows(p, window, ROWS, 1'b1, 1'b0, flag_cycle);
    entry.flag_cycle = flag_cycle;
    port_fall(p);
    port_data[p] = window_rows[((window + 33) % CASES) * ROWS];
    port_window[p] = 1'b1;
    port_fall(p);
    port_idle(p);
    expected[p].push_back(entry);
    spawned_done++;
  endtask

  task automatic spawn_stalled_burst(int p, int burst);
    fork
      stalled_burst_body(p, burst);
    join_none
  endtask

  task automatic stalled_bursts();
    logic [31:0] windows [PORTS];
    logic [31:0] short_count [PORTS];
    logic [31:0] full [PORTS];
    logic [31:0] overflow [PORTS];
    logic [31:0] queue [PORTS];
    logic [31:0] got_windows;
    logic [31:0] got_short;
    logic [31:0] got_full;
    logic [31:0] got_overflow;
    logic [31:0] got_queue;
    logic [31:0] status;
    longint stop;

    // no slot in progress, so no cache read holds a row back
    stop = cycle_count + 2 * slot_length;
    do reg_read(STATUS_ADDRESS, status); while (status[0] == 1'b1 && cycle_count < stop);
    check(status[0] == 1'b0, "no slot in progress before the bursts at eight times the core clock");
    for (int p = 0; p < PORTS; p++) read_port_counters(p, windows[p], short_count[p], full[p], overflow[p], queue[p]);
    for (int burst = 0; burst < STALLED_BURSTS; burst++) begin
      port_period = core_period / 8.0;

      // port edges step by 60 ps from offsets of 10 to 52 ps after a core edge, so they never meet one
      for (int p = 0; p < PORTS; p++) begin
        @(negedge clk_core);
        #(0.001 * (10 + 6 * p));
        port_clock_run[p] = 1'b1;
      end
      ports_paused = 1'b0;
      spawned_done = 0;
      for (int p = 0; p < PORTS; p++) spawn_stalled_burst(p, burst);
      wait (spawned_done == PORTS);
      pause_port_clocks();
      core_cycles(8);

      for (int p = 0; p < PORTS; p++) begin
        read_port_counters(p, got_windows, got_short, got_full, got_overflow, got_queue);
        check(got_windows - windows[p] == 32'd2 && got_short - short_count[p] == 32'd1 && got_full == full[p] &&
              got_overflow - overflow[p] == 32'd1 && got_queue - queue[p] == 32'd1,
              $sformatf("port %0d burst %0d, 8 rows taken, 9th lost: counters step 2/1/0/1/1, got %0d/%0d/%0d/%0d/%0d",
                        p, burst, int'(got_windows - windows[p]), int'(got_short - short_count[p]),
                        int'(got_full - full[p]), int'(got_overflow - overflow[p]), int'(got_queue - queue[p])));
        windows[p] = got_windows;
        short_count[p] = got_short;
        full[p] = got_full;
        overflow[p] = got_overflow;
        queue[p] = got_queue;
      end
    end
    port_period = core_period * 4.0 / 3.0;
    resume_port_clocks();

    set_run(1'b1);
    wait_results((STALLED_BURSTS + 2) * slot_length, "bursts at eight times the core clock");
    for (int p = 0; p < PORTS; p++)
      expect_port_counters(p, int'(windows[p]), int'(short_count[p]), int'(full[p]), int'(overflow[p]), 0);
    set_run(1'b0);
  endtask

  task automatic burst_body(int p, int window);
    longint flag_cycle;
    send_rows(p, window, 3 * ROWS, 1'b0, 1'b0, flag_cycle);
    spawned_done++;
  endtask

  task automatic spawn_burst(int p, int window);
    fork
      burst_body(p, window);
    join_none
  endtask

  // test: reset_core

  task automatic test_reset_core();
    longint started;
    bit low_in_reset;
    bit low_after;
    logic [31:0] windows;
    logic [31:0] short_count;
    transfer_t outcome;
    watchdog_slots = 9;
    power_on();
    read_id();
    load_templates();
    windows_on_all_ports(0, 1);
    set_run(1'b1);
    wait_slots(1, started);
    windows_on_all_ports(8, 2);

    // hold the first results on the stream, and a read response on AXI4-Lite, into the reset
    pause_port_clocks();
    wait_until_cycle(started + slot_length - 200);
    resume_port_clocks();
    ready_percent = 0;
    wait (m_axis_tvalid === 1'b1);
    core_cycles(20);
    cfg_drive();
    s_axil_araddr = STATUS_ADDRESS;
    s_axil_arvalid = 1'b1;
    axil_read_open = 1'b1;
    while (s_axil_rvalid !== 1'b1) begin
      cfg_sample();
      if (s_axil_arready === 1'b1) begin
        cfg_drive();
        s_axil_arvalid = 1'b0;
      end
    end
    core_cycles(2);
    check(m_axis_tvalid === 1'b1 && s_axil_rvalid === 1'b1, "stream beat and read response held before the reset");

    // port 7 is in mid-window when the reset comes
    fork
      send_short(7, 40, ROWS);
    join_none
    port_falls(7, 4);

    // rst_n for one core period, from just after a falling edge
    @(negedge clk_core);
    #(core_period * 0.1);
    rst_n = 1'b0;
    axil_idle();
    axil_read_open = 1'b0;
    axil_grace = 1'b1;
    #(core_period * 0.05);
    low_in_reset = handshakes_low(1'b1, 1'b1);
    #(core_period * (RESET_PERIODS - 0.05));
    low_in_reset &= handshakes_low(1'b1, 1'b1);
    rst_n = 1'b1;
    check(low_in_reset, "handshake outputs low while rst_n is low");
    clear_expectations();
    ready_percent = 100;

    // first cycle after the reset: a register read and a window on port 0
    fork
      send_window_after_reset(0, 41);
    join_none
    fork
      begin
        low_after = 1'b1;
        repeat (4) begin
          @(negedge clk_core);
          low_after &= handshakes_low(1'b1, 1'b1);
        end
        axil_grace = 1'b0;
      end
    join_none
    axil_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, ID_ADDRESS, 1'b1, outcome);
    check(outcome.read_response === OKAY && outcome.read_data === {24'h425001, 8'(lanes)},
          $sformatf("read presented in the first cycle after rst_n returns ID (got %h, %b)", outcome.read_data,
                    outcome.read_response));
    check(low_after, "handshake outputs low in the four core cycles after rst_n rises");
    port_falls(7, 12);
    core_cycles(20);

    // everything cleared, templates kept
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL cleared by rst_n");
    expect_register(SLOTS_ADDRESS, 32'h0, "SLOTS cleared by rst_n");
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS cleared by rst_n");
    expect_port_counters(0, 1, 0, 0, 0, 1);
    for (int p = 1; p < 7; p++) expect_port_counters(p, 0, 0, 0, 0, 0);

    // the window cut by the reset may leave a start with no rows behind it, which later counts as short
    reg_read(port_register(7, WINDOWS_OFFSET), windows);
    reg_read(port_register(7, SHORT_OFFSET), short_count);
    check(windows <= 32'd1 && short_count == 32'd0,
          $sformatf("port 7 holds at most the tail of its cut window (WINDOWS %0d SHORT %0d)", windows, short_count));
    next_sequence[7] = int'(windows);
    expect_register(port_register(7, QUEUE_OFFSET), 32'h0, "port 7 queue empty");
    check_template_sample("after rst_n");
    core_cycles(50);
    check(pending_results() == 1 && unexpected_results == 0, "no result from before the reset appears");

    // later traffic is right
    spawned_done = 0;
    for (int p = 1; p < PORTS; p++) spawn_windows(p, 42 + p, 1, 0);
    wait (spawned_done == PORTS - 1);
    core_cycles(40);
    set_run(1'b1);
    wait_results(3 * slot_length, "after rst_n");
    reset_in_reduction();
  endtask

  // rst_n in the last reduction cycles of a slot
  //
  // With RUN set, slots follow each other every slot length, so the slot two after the one just delivered
  // ends two slot lengths after its first beat. Windows sent in the middle of the next slot are searched
  // in that one, and rst_n comes while their last pass is reduced. The reduction must restart cleared:
  // no beat may follow the reset.
  //
  // The first beat leaves about 24 cycles after the result enters its partition entry, and the last
  // hypothesis is reduced in the 8 cycles before that, so rst_n 31 cycles ahead of the beat falls in the
  // middle of them. A change of the result path's depth moves this point.
  localparam int REDUCTION_LEAD = 31;

  task automatic reset_in_reduction();
    longint reference;
    reference = -1;
    for (int p = 0; p < PORTS; p++)
      if (delivered[p].size() > 0 && (reference < 0 || delivered[p][delivered[p].size() - 1].result_cycle < reference))
        reference = delivered[p][delivered[p].size() - 1].result_cycle;
    wait_until_cycle(reference + slot_length / 2);
    windows_on_all_ports(50, 1);
    pause_port_clocks();
    wait_until_cycle(reference + 2 * slot_length - REDUCTION_LEAD);
    @(negedge clk_core);
    #(core_period * 0.1);
    rst_n = 1'b0;
    axil_grace = 1'b1;
    #(core_period * RESET_PERIODS);
    rst_n = 1'b1;
    clear_expectations();
    core_cycles(300);
    axil_grace = 1'b0;
    check(unexpected_results == 0 && m_axis_tvalid === 1'b0,
          $sformatf("rst_n %0d cycles before the slot's first beat: no beat after it", REDUCTION_LEAD));
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL cleared by rst_n in the reduction");
  endtask

  // test: reset_cfg

  task automatic test_reset_cfg();
    longint started;
    transfer_t outcome;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] slots;
    watchdog_slots = 6;
    power_on();
    read_id();
    load_templates();
    windows_on_all_ports(0, 2);
    pause_port_clocks();
    set_run(1'b1);
    wait_slots(1, started);
    wait_until_cycle(started + slot_length / 2);

    // a CONTROL write whose response is held, then rst_cfg_n
    cfg_drive();
    s_axil_awaddr = CONTROL_ADDRESS;
    s_axil_wdata = 32'h1;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    axil_write_open = 1'b1;
    while (s_axil_bvalid !== 1'b1) begin
      cfg_sample();
      if (s_axil_awready === 1'b1) begin
        cfg_drive();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end
    pulse_cfg_reset();
    axil_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, CONTROL_ADDRESS, 1'b1, outcome);
    check(outcome.read_response === OKAY && outcome.read_data === 32'h0,
          $sformatf("read in the first cycle after rst_cfg_n: CONTROL cleared (got %h, %b)", outcome.read_data,
                    outcome.read_response));

    // the slot in progress ends and no other starts
    reg_read(STATUS_ADDRESS, status);
    check(status[0] == 1'b1, "slot in progress continues through rst_cfg_n");
    wait_until_cycle(started + slot_length + 300);
    for (int p = 0; p < PORTS; p++)
      check(delivered[p].size() == 1, $sformatf("port %0d result of the slot in progress delivered", p));
    reg_read(STATUS_ADDRESS, status);
    reg_read(SLOTS_ADDRESS, slots);
    check(status[0] == 1'b0 && slots == 32'd1,
          $sformatf("sequencer stopped after the slot in progress (STATUS %0d SLOTS %0d)", status, slots));
    for (int p = 0; p < PORTS; p++) expect_port_counters(p, 2, 0, 0, 0, 1);

    // a read whose data is held, then rst_cfg_n again with the sequencer stopped
    cfg_drive();
    s_axil_araddr = ID_ADDRESS;
    s_axil_arvalid = 1'b1;
    axil_read_open = 1'b1;
    while (s_axil_rvalid !== 1'b1) begin
      cfg_sample();
      if (s_axil_arready === 1'b1) begin
        cfg_drive();
        s_axil_arvalid = 1'b0;
      end
    end
    pulse_cfg_reset();
    axil_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, ID_ADDRESS, 1'b1, outcome);
    check(outcome.read_response === OKAY && outcome.read_data === {24'h425001, 8'(lanes)},
          $sformatf("read in the first cycle after the second rst_cfg_n returns ID (got %h)", outcome.read_data));

    // a template write cut by rst_cfg_n leaves its row old or new, never partly written
    cfg_drive();
    s_axil_awaddr = template_address(0, 7, 1);
    s_axil_wdata = ~template_rows[7][63:32];
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    axil_write_open = 1'b1;
    do cfg_sample(); while (s_axil_awready !== 1'b1);
    cfg_drive();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    pulse_cfg_reset();
    axil_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, template_address(0, 7, 1), 1'b1, outcome);
    reg_read(template_address(0, 7, 0), data);
    check(outcome.read_response === OKAY && (outcome.read_data === template_rows[7][63:32] ||
          outcome.read_data === ~template_rows[7][63:32]) && data === template_rows[7][31:0],
          $sformatf("template row cut by rst_cfg_n is old or new, not partly written (%h %h)", outcome.read_data, data));
    reg_write(template_address(0, 7, 1), template_rows[7][63:32]);
    check_template_sample("after rst_cfg_n");

    // the queued windows still give the model's results
    set_run(1'b1);
    wait_results(2 * slot_length + 500, "after rst_cfg_n");
    for (int p = 0; p < PORTS; p++) expect_port_counters(p, 2, 0, 0, 0, 0);
    set_run(1'b0);
  endtask

  task automatic pulse_cfg_reset();
    @(negedge clk_core);
    #(core_period * 0.1);
    rst_cfg_n = 1'b0;
    axil_idle();
    axil_write_open = 1'b0;
    axil_read_open = 1'b0;
    axil_grace = 1'b1;
    #(core_period * RESET_PERIODS);
    rst_cfg_n = 1'b1;
    fork
      begin
        core_cycles(8);
        check(s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0, "held response withdrawn by rst_cfg_n");
        core_cycles(32);
        check(s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0, "abandoned transfer left no response");
        axil_grace = 1'b0;
      end
    join_none
  endtask

  // test: reset_port
  //
  // Each port in turn, during a slot: window A is in search, B is queued, C is cut by the port reset after
  // one to seven rows, and D starts in the first port cycle after the port side releases. A, B and D give
  // results, and C is counted short and its sequence number skipped.

  int port_steps_done = 0;

  task automatic pulse_port_reset(int p);
    port_fall(p);
    #(port_period * 0.1);
    port_rst_n[p] = 1'b0;
    #(core_period * RESET_PERIODS);
    port_rst_n[p] = 1'b1;
  endtask

  // With only a row or two before the reset, the cut window's start may be lost before window capture sees
  // it, and then it takes no sequence number, so the next window may carry the cut window's number.
  //
  // On odd ports a window also starts as the pin rises. Its first rows come while the port side is still in
  // reset and are not taken, so the rest starts a window that is too short and is counted at D's start.
  task automatic port_reset_body(int p, longint at);
    wait_until_cycle(at);
    send_short(p, 24 + p, p % 7 + 1, 1'b1);
    pulse_port_reset(p);
    if (p % 2 == 1) begin
      send_short(p, 40 + p, ROWS, 1'b0, 1'b1);
      port_falls(p, 2);
      send_window(p, 32 + p, 1'b0, 1'b0, 1'b0, 1'b1);
    end else begin
      send_window_after_reset(p, 32 + p, 1'b1);
    end
    port_steps_done++;
  endtask

  task automatic test_reset_port();
    longint started;
    watchdog_slots = 7;
    power_on();
    read_id();
    load_templates();
    ready_percent = 80;
    windows_on_all_ports(0, 2);
    set_run(1'b1);
    wait_slots(1, started);
    port_steps_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        port_reset_body(p, started + 300 + 450 * p);
      join_none
    end
    wait (port_steps_done == PORTS);
    wait_results(4 * slot_length, "port resets");
    for (int p = 0; p < PORTS; p++) begin
      if (alternative_taken[p] > 0) $display("port %0d: reset after %0d rows, the cut window took no number", p, p % 7 + 1);
      else $display("port %0d: reset after %0d rows, the cut window was numbered and counted short", p, p % 7 + 1);
      if (alternative_taken[p] > 0) expect_port_counters(p, 3 + p % 2, p % 2, 0, 0, 0);
      else expect_port_counters(p, 4 + p % 2, 1 + p % 2, 0, 0, 0);
    end
    set_run(1'b0);
  endtask

  // test: reset_all

  task automatic random_traffic_body(int p, longint stop_cycle);
    while (cycle_count < stop_cycle) begin
      port_falls(p, random_range(1, 60));
      if (cycle_count >= stop_cycle) break;
      if (random_range(0, 3) == 0) send_short(p, random_range(0, CASES - 1), random_range(1, 7));
      else send_window(p, random_range(0, CASES - 1), 1'b1);
    end
    spawned_done++;
  endtask

  task automatic spawn_optional_window(int p, int window);
    fork
      send_window(p, window, 1'b1);
    join_none
  endtask

  // The fork sits in a task of its own. A task that forks and waits shares its locals between the calls that
  // run at once, and the sweep runs on every port at once.
  task automatic sweep_body(int p, int phase);
    longint first_fall;
    longint target;
    spawn_optional_window(p, 48 + p);
    port_fall(p);
    first_fall = port_fall_count[p];
    target = first_fall + 7 + phase;
    while (port_fall_count[p] < target) port_fall(p);
    #(port_period * 0.1);
    port_rst_n[p] = 1'b0;
    #(core_period * RESET_PERIODS);
    port_rst_n[p] = 1'b1;
    send_window_after_reset(p, 56 + p);
    port_steps_done++;
  endtask

  task automatic test_reset_all();
    int tail [PORTS];
    longint reset_cycle;
    logic [31:0] windows;
    logic [31:0] short_count;
    logic [31:0] data;
    int wrong;
    watchdog_slots = 8;
    power_on();
    read_id();
    load_templates();

    // random traffic, then every reset together at a random point
    ready_percent = 60;
    set_run(1'b1);
    reset_cycle = cycle_count + random_range(slot_length / 8, slot_length / 2);
    spawned_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        random_traffic_body(p, reset_cycle);
      join_none
    end
    wait_until_cycle(reset_cycle);
    @(negedge clk_core);
    #(core_period * (0.05 + 0.01 * random_range(0, 80)));
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int p = 0; p < PORTS; p++) port_rst_n[p] = 1'b0;
    axil_idle();
    axil_grace = 1'b1;
    fork
      begin
        #(core_period * RESET_PERIODS);
        rst_n = 1'b1;
      end
      begin
        #(core_period * RESET_PERIODS);
        rst_cfg_n = 1'b1;
      end
      begin
        #(core_period * RESET_PERIODS);
        for (int p = 0; p < PORTS; p++) port_rst_n[p] = 1'b1;
      end
    join
    clear_expectations();
    ready_percent = 100;
    wait (spawned_done == PORTS);
    core_cycles(60);
    axil_grace = 1'b0;
    check(unexpected_results == 0, $sformatf("all resets at cycle %0d: nothing left on the stream", reset_cycle));
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL cleared");
    expect_register(SLOTS_ADDRESS, 32'h0, "SLOTS cleared");
    wrong = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_register(p, WINDOWS_OFFSET), windows);
      reg_read(port_register(p, QUEUE_OFFSET), data);
      if (windows > 32'd1 || data != 32'd0) wrong++;
      next_sequence[p] = int'(windows);
      tail[p] = int'(windows);
      reg_read(port_register(p, SHORT_OFFSET), short_count);
      if (short_count != 32'd0) wrong++;
    end
    check(wrong == 0, "counters and queues cleared by the resets");
    check_template_sample("after all resets");
    core_cycles(100);
    check(unexpected_results == 0, "no false result after the resets");

    // a port reset in each port cycle of the last row's way into the FIFO, one phase per port
    set_run(1'b1);
    port_steps_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        sweep_body(p, p - 1);
      join_none
    end
    wait (port_steps_done == PORTS);
    wait_results(4 * slot_length, "reset sweep");
    core_cycles(50);
    settle_optional();
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_register(p, SHORT_OFFSET), short_count);
      reg_read(port_register(p, WINDOWS_OFFSET), windows);
      check(short_count == 32'(optional_dropped[p] + tail[p]) && windows == 32'(next_sequence[p]) && optional_taken[p] +
            optional_dropped[p] == 1,
            $sformatf("port %0d reset at phase %0d: window kept %0d, SHORT %0d, WINDOWS %0d", p, p - 1,
                      optional_taken[p], short_count, windows));
    end
    set_run(1'b0);
  endtask

  // test: port_clock_stop

  task automatic test_port_clock_stop();
    int p;
    p = 3;
    watchdog_slots = 3;
    power_on();
    read_id();
    load_templates();
    ready_percent = 90;

    // five rows, then the clock stops low and the port reset is pulsed while the other ports send windows
    send_short(p, 20, 5, 1'b1);
    port_rise(p);
    port_clock_run[p] = 1'b0;
    port_fall(p);
    port_idle(p);
    spawned_done = 0;
    for (int q = 0; q < PORTS; q++) if (q != p) spawn_windows(q, 24 + q, 1, 0);
    core_cycles(6);
    #(core_period * 0.3);
    port_rst_n[p] = 1'b0;
    #(core_period * RESET_PERIODS);
    port_rst_n[p] = 1'b1;
    core_cycles(20);
    expect_port_counters(p, 1, 1, 0, 0, 0);
    @(negedge clk_core);
    #(core_period * 0.25);
    port_clock_run[p] = 1'b1;
    core_cycles(30);
    expect_port_counters(p, 1, 1, 0, 0, 0);

    // the next window after the restart
    port_falls(p, 8);
    send_window(p, 21);
    wait (spawned_done == PORTS - 1);
    core_cycles(60);
    expect_port_counters(p, 2, 1, 0, 0, 1);
    set_run(1'b1);
    wait_results(2 * slot_length, "after the stopped port clock");
    set_run(1'b0);
  endtask

  // test: counters
  //
  // Port 0 alone, with no slot run, so that every window stays queued and only the counters move. The FIFO
  // fills only above the specified row rate, so the overflow comes from nine rows sent at eight times the core
  // clock, which arrive before a freed entry can reach the write side (see the bursts of the overflow run).

  task automatic start_port_clock(int p, realtime period, realtime offset);
    port_period = period;
    @(negedge clk_core);
    #(offset);
    port_clock_run[p] = 1'b1;
  endtask

  task automatic test_counters();
    longint flag_cycle;
    watchdog_slots = 1;
    power_on();
    read_id();
    for (int p = 1; p < PORTS; p++) port_clock_run[p] = 1'b0;

    // a short window, counted once when the next window starts
    send_short(0, 5, 3);
    port_falls(0, 4);
    core_cycles(20);
    expect_port_counters(0, 1, 0, 0, 0, 0);
    send_window(0, 6);
    core_cycles(20);
    expect_port_counters(0, 2, 1, 0, 0, 1);

    // nine rows at eight times the core clock: eight make a window, the ninth is a start and is lost
    pause_port_clocks();
    start_port_clock(0, core_period / 8.0, 0.010);
    send_rows(0, 7, ROWS + 1, 1'b0, 1'b0, flag_cycle);
    pause_port_clocks();
    core_cycles(20);
    expect_port_counters(0, 3, 1, 0, 1, 2);

    // CLEAR of the other ports leaves port 0 alone, and its own bit clears all four counters
    start_port_clock(0, core_period * 4.0 / 3.0, safe_phase());
    ports_paused = 1'b0;
    reg_write(CLEAR_ADDRESS, 32'h0000_00FE);
    expect_port_counters(0, 3, 1, 0, 1, 2);
    reg_write(CLEAR_ADDRESS, 32'h0000_0001);
    expect_port_counters(0, 0, 0, 0, 0, 2);

    // counting starts again from 0
    send_short(0, 8, 2);
    port_falls(0, 3);
    send_window(0, 9);
    core_cycles(20);
    expect_port_counters(0, 2, 1, 0, 0, 3);
    clear_expectations();
  endtask

  // watchdog

  initial begin
    wait (clocks_on);
    while (cycle_count < watchdog_cycles) @(negedge clk_core);
    $display("BENCH FAIL watchdog: %s still running after %0d core cycles", test_name, cycle_count);
    $finish;
  end

  // main

  initial begin
    real period;
    int seed;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    port_period = core_period * 4.0 / 3.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 0;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + test_name[i];
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    random_state = random_state ^ 64'(seed);
    void'(random32());
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b0;
      port_window[p] = 1'b0;
      port_data[p] = '0;
    end
    axil_idle();
    $display("test %s, clk_core %0.3f ns, clk_port %0.3f ns", test_name, core_period, port_period);
    load_cases();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_port": test_reset_port();
      "reset_all": test_reset_all();
      "port_clock_stop": test_port_clock_stop();
      "axil": test_axil();
      "overflow": test_overflow();
      "backpressure": test_backpressure();
      "counters": test_counters();
      "result_bus": test_result_bus();
      "result_reset": test_result_reset();
      default: fail($sformatf("known test name (got %s)", test_name));
    endcase
    core_cycles(100);
    check(unexpected_results == 0, $sformatf("no unexpected results (%0d)", unexpected_results));
    $display("%s: %0d core cycles, %0d errors", test_name, cycle_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
