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

  logic       core_rst_n_at_rx;
  logic       both_in_reset;
  logic [2:0] both_history;
  logic       joint_clear;
  logic       joint_clear_at_core;
  logic       joint_clear_held;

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

  // joint reset, decided on the rx side
  // The rx side's copy of the core reset can lag by up to three rx edges, so both resets must be seen on
  // four consecutive edges before anything clears. The level then holds for one edge after they part, which
  // keeps it on at the core side until the cleared toggles have been seen there.
  olomao_sync u_core_reset_at_rx (
    .clk     (rx_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_n_at_rx)
  );

  assign both_in_reset = ~rx_rst_n & ~core_rst_n_at_rx;

  always_ff @(posedge rx_clk) begin
    both_history <= {both_history[1:0], both_in_reset};
    joint_clear <= (&both_history) & (both_in_reset | joint_clear);
  end

  assign rx_clear = joint_clear;

  // joint reset at the core side, one cycle longer than its copy
  olomao_sync u_joint_clear_at_core (
    .clk     (core_clk),
    .async_in(joint_clear),
    .sync_out(joint_clear_at_core)
  );

  always_ff @(posedge core_clk) begin
    joint_clear_held <= joint_clear_at_core;
  end

  assign core_clear = joint_clear_at_core | joint_clear_held;

endmodule
