module bpp_fifo import bpp_pkg::*; (
  input  logic         test_enable,

  input  logic         clk_port,
  input  logic         port_reset,
  input  logic         port_ack,
  input  logic         write_valid,
  input  logic         write_start,
  input  logic [255:0] write_data,

  input  logic         clk_core,
  input  logic         core_port_reset,
  input  logic         read_pop,
  output logic         read_available,
  output logic         read_start,
  output logic [255:0] read_data,
  output logic         overflow_event
);

  logic [3:0]   write_binary;
  logic [3:0]   write_next;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_synced;
  logic [3:0]   read_binary;
  logic [3:0]   read_next;
  logic [3:0]   read_gray;
  logic [3:0]   read_gray_synced;
  logic [2:0]   read_index;
  logic [256:0] read_word;
  logic         full;
  logic         write_enable;
  logic         overflow_toggle;
  logic         overflow_synced;
  logic         overflow_seen;
  logic         ack_synced;
  logic         ack_seen_low;
  logic         read_open;

  logic [FIFO_DEPTH-1:0][256:0] entries;

  // write side
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable = write_valid && !full && !port_reset;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      write_binary <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_binary <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (write_valid && full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [256:0] entry;

    bpp_clock_gate u_gate (
      .clock       (clk_port),
      .enable      (write_enable && write_binary[2:0] == 3'(i)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {write_start, write_data};
    end

    assign entries[i] = entry;
  end

  // crossings
  bpp_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clock    (clk_port),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  bpp_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clock    (clk_core),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  bpp_sync #(.WIDTH(1)) u_ack_sync (
    .clock    (clk_core),
    .data_in  (port_ack),
    .data_out (ack_synced)
  );

  bpp_sync #(.WIDTH(1)) u_overflow_sync (
    .clock    (clk_core),
    .data_in  (overflow_toggle),
    .data_out (overflow_synced)
  );

  // read side opens only after ack has been seen low and then high,
  // so a port clock that stopped during its reset keeps the fifo empty
  assign read_open = ack_seen_low && ack_synced;
  assign read_available = read_open && read_gray != write_gray_synced;
  assign read_next = read_binary + 4'd1;
  assign read_index = read_binary[2:0];

  always_comb begin
    read_word = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      read_word = read_word | (entries[i] & {257{read_index == 3'(i)}});
    end
  end

  assign {read_start, read_data} = read_word;

  always_ff @(posedge clk_core) begin
    if (core_port_reset) begin
      ack_seen_low <= 1'b0;
      read_binary <= '0;
      read_gray <= '0;
    end else if (!ack_synced) begin
      ack_seen_low <= 1'b1;
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // overflow toggles, counted only while the read side is open
  always_ff @(posedge clk_core) begin
    overflow_seen <= overflow_synced;
  end

  assign overflow_event = read_open && overflow_synced != overflow_seen;

endmodule
