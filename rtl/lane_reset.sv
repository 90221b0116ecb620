module lane_reset (
  input  logic rx_clk,
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic rx_async_rst_n,
  input  logic core_async_rst_n,
  input  logic cfg_async_rst_n,
  input  logic test_mode,
  output logic rx_rst_n,
  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic rx_clear,
  output logic core_clear
);

  logic core_rst_n_at_rx;
  logic rx_rst_n_at_core;

  olomao_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .async_rst_n(rx_async_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rx_rst_n)
  );

  olomao_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_async_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  olomao_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .async_rst_n(cfg_async_rst_n),
    .test_mode  (test_mode),
    .rst_n      (cfg_rst_n)
  );

  // fifo pointers clear only while both sides are in reset
  olomao_sync u_core_reset_at_rx (
    .clk     (rx_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_n_at_rx)
  );

  olomao_sync u_rx_reset_at_core (
    .clk     (core_clk),
    .async_in(rx_rst_n),
    .sync_out(rx_rst_n_at_core)
  );

  assign rx_clear = ~rx_rst_n & ~core_rst_n_at_rx;
  assign core_clear = ~core_rst_n & ~rx_rst_n_at_core;

endmodule
