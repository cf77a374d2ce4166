module bpp_window import bpp_pkg::*; (
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   core_port_reset,
  input  logic                   test_enable,

  input  logic                   row_available,
  input  logic                   row_start,
  input  logic [255:0]           row_data,
  output logic                   row_pop,
  input  logic                   overflow_event,

  input  logic                   slot_start,
  input  logic                   slot_end,
  output logic                   search_active,
  output logic [NUMBER_BITS-1:0] search_number,
  output logic                   cache_load,
  output logic [2:0]             cache_row,

  output logic                   buf_ce,
  output logic                   buf_we,
  output logic [5:0]             buf_addr,
  output logic [255:0]           buf_wdata,

  input  logic                   cfg_clear,
  output logic [15:0]            stat_windows,
  output logic [15:0]            stat_short,
  output logic [15:0]            stat_full,
  output logic [15:0]            stat_overflow,
  output logic [3:0]             stat_queue
);

  logic [2:0]             head;
  logic [2:0]             tail;
  logic [3:0]             count;
  logic                   queue_full;
  logic                   search_begin;
  logic                   search_release;
  logic                   writing;
  logic [2:0]             row_index;
  logic [2:0]             write_row;
  logic [NUMBER_BITS-1:0] window_number;
  logic [NUMBER_BITS-1:0] current_number;
  logic                   counted_window;
  logic                   counted_short;
  logic                   counted_full;
  logic                   counted_overflow;
  logic                   needs_port;
  logic                   write_issue;
  logic                   window_begin;
  logic                   window_accept;
  logic                   window_complete;
  logic                   short_event;
  logic                   reading;
  logic                   read_now;
  logic [1:0]             read_gap;
  logic [2:0]             read_row;
  logic [1:0]             read_delay;
  logic [2:0]             read_row_delay [2];
  logic                   clear;
  logic                   wdata_clock;

  logic [QUEUE_DEPTH-1:0][NUMBER_BITS-1:0] numbers;

  // buffer port, reads before writes
  assign queue_full = count == 4'(QUEUE_DEPTH);
  assign needs_port = row_start ? !queue_full : writing;
  assign row_pop = row_available && !core_port_reset && !(needs_port && read_now);
  assign write_issue = row_pop && needs_port;
  assign write_row = row_start ? 3'd0 : row_index;
  assign window_begin = row_pop && row_start;
  assign window_accept = window_begin && !queue_full;
  assign window_complete = write_issue && !row_start && row_index == 3'd7;
  assign short_event = writing && (window_begin || core_port_reset);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      buf_ce <= 1'b0;
      buf_we <= 1'b0;
    end else begin
      buf_ce <= read_now || write_issue;
      buf_we <= write_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_now) begin
      buf_addr <= {head, read_row};
    end else begin
      buf_addr <= {tail, write_row};
    end
  end

  bpp_clock_gate u_wdata_gate (
    .clock       (clk_core),
    .enable      (write_issue),
    .test_enable (test_enable),
    .gated_clock (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    buf_wdata <= row_data;
  end

  // window being written
  always_ff @(posedge clk_core) begin
    if (core_port_reset) begin
      writing <= 1'b0;
      row_index <= '0;
    end else if (window_begin) begin
      writing <= !queue_full;
      row_index <= 3'd1;
    end else if (write_issue) begin
      row_index <= row_index + 3'd1;
      if (row_index == 3'd7) begin
        writing <= 1'b0;
      end
    end
  end

  // queue of complete windows, the one in search included
  assign search_begin = slot_start && count != 4'd0;
  assign search_release = slot_end && search_active;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      search_active <= 1'b0;
    end else begin
      if (window_complete) begin
        tail <= tail + 3'd1;
      end
      if (search_release) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(window_complete) - 4'(search_release);
      if (search_begin) begin
        search_active <= 1'b1;
      end else if (slot_end) begin
        search_active <= 1'b0;
      end
    end
  end

  // sequence numbers of queued windows
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_number
    logic                   number_clock;
    logic [NUMBER_BITS-1:0] number;

    bpp_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (window_accept && tail == 3'(i)),
      .test_enable (test_enable),
      .gated_clock (number_clock)
    );

    always_ff @(posedge number_clock) begin
      number <= current_number;
    end

    assign numbers[i] = number;
  end

  always_comb begin
    search_number = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      search_number = search_number | (numbers[i] & {NUMBER_BITS{head == 3'(i)}});
    end
  end

  // cache reads of the head window, rows 0 to 5
  // One read in every fourth cycle leaves the buffer to writes in between, so that a
  // port writing back-to-back windows at its full row rate never fills its fifo.
  assign read_now = reading && read_gap == 2'd0;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      reading <= 1'b0;
      read_row <= '0;
      read_gap <= '0;
      read_delay <= '0;
    end else begin
      if (search_begin) begin
        reading <= 1'b1;
        read_row <= '0;
        read_gap <= '0;
      end else if (reading) begin
        read_gap <= read_gap + 2'd1;
        if (read_now) begin
          read_row <= read_row + 3'd1;
        end
        if (read_now && read_row == 3'(CACHE_ROWS - 1)) begin
          reading <= 1'b0;
        end
      end
      read_delay <= {read_delay[0], read_now};
    end
  end

  // read data returns two edges after the address leaves
  always_ff @(posedge clk_core) begin
    read_row_delay[0] <= read_row;
    read_row_delay[1] <= read_row_delay[0];
  end

  assign cache_load = read_delay[1];
  assign cache_row = read_row_delay[1];

  // events are counted one cycle late to keep the counters off the fifo read path
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      counted_window <= 1'b0;
      counted_short <= 1'b0;
      counted_full <= 1'b0;
      counted_overflow <= 1'b0;
      clear <= 1'b0;
    end else begin
      counted_window <= window_begin;
      counted_short <= short_event;
      counted_full <= window_begin && queue_full;
      counted_overflow <= overflow_event;
      clear <= cfg_clear;
    end
  end

  // window sequence number, the first after reset is 0
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      window_number <= '0;
    end else begin
      window_number <= current_number;
    end
  end

  assign current_number = window_number + NUMBER_BITS'(counted_window);

  // statistics
  always_ff @(posedge clk_core) begin
    if (core_rst || clear) begin
      stat_windows <= '0;
      stat_short <= '0;
      stat_full <= '0;
      stat_overflow <= '0;
    end else begin
      if (counted_window) begin
        stat_windows <= stat_windows + 16'd1;
      end
      if (counted_short) begin
        stat_short <= stat_short + 16'd1;
      end
      if (counted_full) begin
        stat_full <= stat_full + 16'd1;
      end
      if (counted_overflow) begin
        stat_overflow <= stat_overflow + 16'd1;
      end
    end
  end

  assign stat_queue = count;

endmodule
