module bpp_axil (
  input  logic        clock,
  input  logic        reset,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // the byte offset within a word is not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_valid,
  input  logic [1:0]  response_code,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    RESPOND
  } state_t;

  state_t state;
  logic write_ready;
  logic read_ready;
  logic write_response;
  logic read_response;
  logic write_taken;
  logic read_taken;
  logic response_done;

  assign write_taken = s_axil_awvalid && s_axil_wvalid;
  assign read_taken = s_axil_arvalid && !write_taken;
  assign response_done = (write_response && s_axil_bready) || (read_response && s_axil_rready);

  // transfer state
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (write_taken || read_taken) begin
            write_ready <= write_taken;
            read_ready <= read_taken;
            request_valid <= 1'b1;
            request_write <= write_taken;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (response_valid) begin
            write_response <= request_write;
            read_response <= !request_write;
            state <= RESPOND;
          end
        end
        default: begin
          if (response_done) begin
            write_response <= 1'b0;
            read_response <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, held until the response has been taken
  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      request_address <= write_taken ? s_axil_awaddr[15:2] : s_axil_araddr[15:2];
      request_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end
  end

  // handshakes are forced low while the cfg domain is in reset, because
  // rst_n stops clk_cfg before these registers can be cleared
  assign s_axil_awready = write_ready && !reset;
  assign s_axil_wready = write_ready && !reset;
  assign s_axil_arready = read_ready && !reset;
  assign s_axil_bvalid = write_response && !reset;
  assign s_axil_rvalid = read_response && !reset;

  assign s_axil_bresp = response_code;
  assign s_axil_rresp = response_code;
  assign s_axil_rdata = response_data;

endmodule
