module mpf_clock_reset (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_root,
  output logic cfg_root,
  output logic core_rst_sync_n,
  output logic cfg_rst_sync_n
);

  logic divider_clear_n;
  logic toggle;
  logic cfg_gated;

  // core root
  olomao_clock_mux u_core_mux (
    .clk_func(core_clk),
    .clk_test(scan_clk),
    .select  (test_mode),
    .clk_out (core_root)
  );

  // cfg divider: the toggle is cleared only while both resets are asserted, so a reset of one
  // domain alone never stops or shifts cfg_clk; while cleared the gate passes every pulse
  assign divider_clear_n = core_rst_n | cfg_rst_n;

  always_ff @(posedge core_root or negedge divider_clear_n) begin
    if (!divider_clear_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  olomao_clock_gate u_cfg_gate (
    .clk        (core_root),
    .enable     (!toggle),
    .test_enable(scan_en),
    .gated_clk  (cfg_gated)
  );

  olomao_clock_mux u_cfg_mux (
    .clk_func(cfg_gated),
    .clk_test(scan_clk),
    .select  (test_mode),
    .clk_out (cfg_root)
  );

  // reset synchronizers, one per domain
  olomao_reset_sync u_core_reset (
    .clk        (core_root),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_sync_n)
  );

  olomao_reset_sync u_cfg_reset (
    .clk        (cfg_root),
    .async_rst_n(cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n      (cfg_rst_sync_n)
  );

endmodule
