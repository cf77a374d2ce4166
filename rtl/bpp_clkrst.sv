module bpp_clkrst #(
  parameter int PORTS = 8
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             rst_cfg_n,
  input  logic [PORTS-1:0] port_pin_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  output logic             clk_cfg,
  output logic             cfg_phase,
  output logic             gate_test_enable,
  output logic             core_sync_n,
  input  logic             core_chain_n,
  output logic             core_reset,
  output logic             cfg_reset,
  output logic [PORTS-1:0] port_rst_n
);

  logic divider_reset_n;
  logic toggle;
  logic cfg_sync_n;
  logic [1:0] cfg_chain;
  logic cfg_reset_n;

  assign gate_test_enable = test_mode | scan_en;

  // core chain on the clock root
  bpp_reset_sync #(
    .STAGES (2)
  ) u_divider_reset_sync (
    .clock         (clk_core),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .reset_n       (divider_reset_n)
  );

  bpp_reset_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clock         (clk_core),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .reset_n       (core_sync_n)
  );

  // fourth edge of the core chain, after the third at the band centre; the
  // centre and every column register the same value, so keep stops synthesis
  // from merging them
  (* keep *)
  always_ff @(posedge clk_core) begin
    core_reset <= !core_chain_n;
  end

  // divider
  always_ff @(posedge clk_core) begin
    if (!divider_reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  bpp_clock_gate u_cfg_clock_gate (
    .clock       (clk_core),
    .enable      (toggle),
    .test_enable (gate_test_enable),
    .gated_clock (clk_cfg)
  );

  // high in the core cycle that ends with a clk_cfg edge; this copy of the
  // toggle is timed on the core tree for the output, so keep stops the merge
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!divider_reset_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !toggle;
    end
  end

  // cfg chain
  bpp_reset_sync #(
    .STAGES (2)
  ) u_cfg_reset_sync (
    .clock         (clk_cfg),
    .test_mode     (test_mode),
    .async_reset_n (rst_n & rst_cfg_n),
    .reset_n       (cfg_sync_n)
  );

  // rst_n clears these two at once because it also stops clk_cfg, while
  // rst_cfg_n alone reaches the cfg logic only through the synchronizer
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      cfg_chain <= 2'b00;
    end else begin
      cfg_chain <= {cfg_chain[0], cfg_sync_n};
    end
  end

  assign cfg_reset_n = test_mode ? cfg_sync_n : cfg_chain[1];
  assign cfg_reset = !cfg_reset_n;

  // port resets
  assign port_rst_n = port_pin_rst_n & {PORTS{rst_n}};

endmodule
