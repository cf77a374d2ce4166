module bpp_regs
  import bpp_pkg::*;
#(
  parameter int PORTS = 8
) (
  input  logic                  cfg_clock,
  input  logic                  cfg_reset,
  input  logic                  core_clock,
  input  logic                  core_reset,

  // requests from the AXI4-Lite slave, fields held until the response
  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic [15:2]           request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  output logic                  response_valid,
  output logic [1:0]            response_code,
  output logic [31:0]           response_data,

  // cfg to core, registered at the west end
  output logic                  cfg_reset_core,
  output logic                  run_core,
  output logic [PORTS-1:0]      clear_core,
  output logic [2:0]            stat_select_core,
  output logic                  template_toggle_core,
  output logic                  template_write_core,
  output logic                  template_memory_core,
  output logic [6:0]            template_row_core,
  output logic                  template_half_core,
  output logic [31:0]           template_data_core,
  output logic [3:0]            template_strobe_core,

  // from the band centre and the columns
  input  logic                  sequencer_active,
  input  logic                  sequencer_slot_start,
  input  logic                  template_done_toggle,
  input  logic                  template_done_error,
  input  logic [31:0]           template_done_data,
  input  logic [PORTS-1:0][15:0] stat_band
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] IDENTITY = {8'h42, 8'h50, 8'h01, 8'(LANES)};

  typedef enum logic [2:0] {
    IDLE,
    STAT_SELECT,
    STAT_RETURN,
    STAT_READY,
    TEMPLATE_WAIT
  } state_t;

  state_t state;
  logic run;
  logic [PORTS-1:0] clear_pulse;
  logic template_toggle;

  logic active_west;
  logic slot_start_west;
  logic [31:0] slots;
  logic [2:0] byte_ones;
  logic done_toggle_west;
  logic done_error_west;
  logic [31:0] done_data_west;
  logic [PORTS-1:0][15:0] stat_west;

  // address decode
  logic [13:0] word;
  logic is_identity;
  logic is_control;
  logic is_status;
  logic is_slots;
  logic is_clear;
  logic is_stat;
  logic is_template;
  logic [2:0] stat_port;
  logic [1:0] direct_code;
  logic direct_response;
  logic template_access;
  logic stat_read;
  logic template_done;
  logic [31:0] direct_data;

  assign word = request_address[15:2];
  assign is_identity = word == 14'h0000;
  assign is_control = word == 14'h0001;
  assign is_status = word == 14'h0002;
  assign is_slots = word == 14'h0003;
  assign is_clear = word == 14'h0004;
  assign is_stat = (request_address[15:8] == 8'h01) && (request_address[4:2] <= 3'd4);
  assign is_template = request_address[15:11] == 5'b10000;
  assign stat_port = request_address[7:5];

  // response of the registers that answer at once
  always_comb begin
    direct_code = DECERR;
    direct_data = '0;
    if (request_write) begin
      if (is_control || is_clear) begin
        direct_code = OKAY;
      end else if (is_identity || is_status || is_slots || is_stat) begin
        direct_code = SLVERR;
      end
    end else begin
      if (is_identity) begin
        direct_code = OKAY;
        direct_data = IDENTITY;
      end else if (is_control) begin
        direct_code = OKAY;
        direct_data = {31'd0, run};
      end else if (is_status) begin
        direct_code = OKAY;
        direct_data = {31'd0, active_west};
      end else if (is_slots) begin
        direct_code = OKAY;
        direct_data = slots;
      end else if (is_clear) begin
        direct_code = OKAY;
      end
    end
  end

  // request sequence; a counter read waits three cfg cycles, since the select and the value each
  // pass a relay at the band centre, and the select a register in the column
  assign template_access = request_valid && is_template;
  assign stat_read = request_valid && is_stat && !request_write;
  assign direct_response = request_valid && !is_template && !stat_read;
  assign template_done = (state == TEMPLATE_WAIT) && (done_toggle_west == template_toggle);

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      state <= IDLE;
      template_toggle <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= direct_response || (state == STAT_READY) || template_done;
      case (state)
        IDLE: begin
          if (template_access) begin
            template_toggle <= !template_toggle;
            state <= TEMPLATE_WAIT;
          end else if (stat_read) begin
            state <= STAT_SELECT;
          end
        end
        STAT_SELECT: begin
          state <= STAT_RETURN;
        end
        STAT_RETURN: begin
          state <= STAT_READY;
        end
        STAT_READY: begin
          state <= IDLE;
        end
        default: begin
          if (template_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // control and clear
  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      run <= 1'b0;
      clear_pulse <= '0;
    end else begin
      if (direct_response && request_write && is_control && request_strobe[0]) begin
        run <= request_data[0];
      end
      if (direct_response && request_write && is_clear && request_strobe[0]) begin
        clear_pulse <= request_data[PORTS-1:0];
      end else begin
        clear_pulse <= '0;
      end
    end
  end

  // response registers hold until the next response, as the slave's outputs
  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      response_code <= OKAY;
    end else if (direct_response) begin
      response_code <= direct_code;
    end else if (state == STAT_READY) begin
      response_code <= OKAY;
    end else if (template_done) begin
      response_code <= done_error_west ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (direct_response) begin
      response_data <= direct_data;
    end else if (state == STAT_READY) begin
      response_data <= {16'd0, stat_west[stat_port]};
    end else if (template_done) begin
      response_data <= (done_error_west || request_write) ? 32'd0 : done_data_west;
    end
  end

  // cfg to core crossing, cleared while the cfg domain is in reset because
  // its registers keep stale values until clk_cfg runs again after rst_n
  always_ff @(posedge core_clock) begin
    cfg_reset_core <= cfg_reset;
    run_core <= run && !cfg_reset;
    clear_core <= cfg_reset ? '0 : clear_pulse;
    stat_select_core <= request_address[4:2];
    template_toggle_core <= template_toggle;
    template_write_core <= request_write;
    template_memory_core <= request_address[10];
    template_row_core <= request_address[9:3];
    template_half_core <= request_address[2];
    template_data_core <= request_data;
    template_strobe_core <= request_strobe;
  end

  // landing registers for the band centre and the columns
  always_ff @(posedge core_clock) begin
    active_west <= sequencer_active;
    slot_start_west <= sequencer_slot_start;
    done_toggle_west <= template_done_toggle;
    done_error_west <= template_done_error;
    done_data_west <= template_done_data;
    stat_west <= stat_band;
  end

  // slots started since rst_n, counted a byte at a time; a byte counts on when every byte below it is all
  // ones, by flags registered a cycle after the bytes change, which are current at the next slot start
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      slots <= '0;
      byte_ones <= '0;
    end else begin
      if (slot_start_west) begin
        slots[7:0] <= slots[7:0] + 8'd1;
      end
      if (slot_start_west && byte_ones[0]) begin
        slots[15:8] <= slots[15:8] + 8'd1;
      end
      if (slot_start_west && (&byte_ones[1:0])) begin
        slots[23:16] <= slots[23:16] + 8'd1;
      end
      if (slot_start_west && (&byte_ones[2:0])) begin
        slots[31:24] <= slots[31:24] + 8'd1;
      end
      byte_ones[0] <= &slots[7:0];
      byte_ones[1] <= &slots[15:8];
      byte_ones[2] <= &slots[23:16];
    end
  end

endmodule
