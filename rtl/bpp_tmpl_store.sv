module bpp_tmpl_store
  import bpp_pkg::*;
#(
  parameter int PORTS = 8
) (
  input  logic         clock,
  input  logic         core_sync_n,
  output logic         core_chain_n,
  output logic         centre_reset,

  // sequencer, template row and controls of stage A
  input  logic         sequencer_busy,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  input  logic [15+$clog2(GROUPS):0] control_a,

  // template access from the west end
  input  logic         access_reset,
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic         request_memory,
  input  logic [6:0]   request_row,
  input  logic         request_half,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         done_toggle,
  output logic         done_error,
  output logic [31:0]  done_data,

  // counter read and clear between the west end and the columns
  input  logic [PORTS-1:0] clear_west,
  output logic [PORTS-1:0] clear,
  input  logic [2:0]   stat_select_west,
  output logic [2:0]   stat_select,
  input  logic [PORTS-1:0][15:0] stat_band,
  output logic [PORTS-1:0][15:0] stat_centre,

  // first broadcast stage
  output logic [15+$clog2(GROUPS):0] control,
  output logic [127:0] template_row
);

  localparam int CONTROL_BITS = 16 + $clog2(GROUPS);
  localparam int FIELD_BITS = CONTROL_BITS - 5;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    MERGE,
    WRITE
  } state_t;

  state_t state;
  logic access_reset_centre;
  logic request_toggle_centre;
  logic request_write_centre;
  logic request_memory_centre;
  logic [6:0] request_row_centre;
  logic request_half_centre;
  logic [31:0] request_data_centre;
  logic [3:0] request_strobe_centre;
  logic access_read;
  logic access_write;
  logic [63:0] row_word;
  logic [63:0] merged_word;
  logic [63:0] access_row;
  logic [CONTROL_BITS-1:0] control_b;

  logic [1:0] memory_ce;
  logic [1:0] memory_we;
  logic [6:0] memory_address;
  logic [63:0] memory_data [2];

  // third edge of the core reset chain, shared by the west end and every column so that no reset hop
  // spans more than half the strip; the fourth edge is registered here, at the west end and in each column
  always_ff @(posedge clock) begin
    core_chain_n <= core_sync_n;
  end

  (* keep *)
  always_ff @(posedge clock) begin
    centre_reset <= !core_chain_n;
  end

  // landing registers from the west end; the toggle takes the same hop as the fields it announces
  always_ff @(posedge clock) begin
    access_reset_centre <= access_reset;
    request_toggle_centre <= request_toggle;
    request_write_centre <= request_write;
    request_memory_centre <= request_memory;
    request_row_centre <= request_row;
    request_half_centre <= request_half;
    request_data_centre <= request_data;
    request_strobe_centre <= request_strobe;
  end

  // counter read and clear relays, so that no hop spans the whole strip
  always_ff @(posedge clock) begin
    clear <= clear_west;
    stat_select <= stat_select_west;
    stat_centre <= stat_band;
  end

  // template memories, q = 0 and q = 1
  assign memory_address = read_enable ? read_row : request_row_centre;

  assign memory_ce[0] = read_enable || ((access_read || access_write) && !request_memory_centre);
  assign memory_ce[1] = read_enable || ((access_read || access_write) && request_memory_centre);
  assign memory_we[0] = access_write && !request_memory_centre;
  assign memory_we[1] = access_write && request_memory_centre;

  bpp_sram_128x64 u_sram0 (
    .clk     (clock),
    .ce_in   (memory_ce[0]),
    .we_in   (memory_we[0]),
    .addr_in (memory_address),
    .wd_in   (row_word),
    .rd_out  (memory_data[0])
  );

  bpp_sram_128x64 u_sram1 (
    .clk     (clock),
    .ce_in   (memory_ce[1]),
    .we_in   (memory_we[1]),
    .addr_in (memory_address),
    .wd_in   (row_word),
    .rd_out  (memory_data[1])
  );

  // read-modify-write, only strobed bytes of the addressed half change
  assign access_row = request_memory_centre ? memory_data[1] : memory_data[0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (request_write_centre && (request_half_centre == (b >= 4)) && request_strobe_centre[b % 4]) begin
        merged_word[8*b +: 8] = request_data_centre[8*(b % 4) +: 8];
      end else begin
        merged_word[8*b +: 8] = access_row[8*b +: 8];
      end
    end
  end

  // a read returns its half in the low word of the merge register
  always_ff @(posedge clock) begin
    if (state == MERGE) begin
      row_word[63:32] <= merged_word[63:32];
      row_word[31:0] <= (!request_write_centre && request_half_centre) ? access_row[63:32] : merged_word[31:0];
    end
  end

  assign done_data = row_word[31:0];

  // access sequence; refused while the sequencer runs or RUN is set
  always_ff @(posedge clock) begin
    if (access_reset_centre) begin
      state <= IDLE;
      access_read <= 1'b0;
      access_write <= 1'b0;
      done_toggle <= 1'b0;
      done_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_toggle_centre != done_toggle) begin
            if (sequencer_busy) begin
              done_toggle <= request_toggle_centre;
              done_error <= 1'b1;
            end else begin
              access_read <= 1'b1;
              state <= READ;
            end
          end
        end
        READ: begin
          access_read <= 1'b0;
          state <= MERGE;
        end
        MERGE: begin
          if (request_write_centre) begin
            access_write <= 1'b1;
            state <= WRITE;
          end else begin
            done_toggle <= request_toggle_centre;
            done_error <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          access_write <= 1'b0;
          done_toggle <= request_toggle_centre;
          done_error <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // controls follow the template read through the macro
  always_ff @(posedge clock) begin
    if (centre_reset) begin
      control_b[CONTROL_BITS-1:FIELD_BITS] <= '0;
      control[CONTROL_BITS-1:FIELD_BITS] <= '0;
    end else begin
      control_b[CONTROL_BITS-1:FIELD_BITS] <= control_a[CONTROL_BITS-1:FIELD_BITS];
      control[CONTROL_BITS-1:FIELD_BITS] <= control_b[CONTROL_BITS-1:FIELD_BITS];
    end
  end

  always_ff @(posedge clock) begin
    control_b[FIELD_BITS-1:0] <= control_a[FIELD_BITS-1:0];
    control[FIELD_BITS-1:0] <= control_b[FIELD_BITS-1:0];
    template_row <= {memory_data[1], memory_data[0]};
  end

endmodule
