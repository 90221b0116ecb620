module lane_counters (
  input  logic             sync_clk,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             scan_en,
  input  logic             good_marker_read,
  input  logic             failed_marker_read,
  input  logic             segment_read,
  input  logic             unowned,
  input  logic             lock_loss_toggle,
  input  logic             drop_toggle,
  input  logic [11:0]      read_tag,
  output logic [5:0][31:0] values,
  output logic [11:0]      marker_tag,
  output logic             incrementing
);

  // counter order: frames good, frames failed, lock losses, segments, unowned, fifo drops
  localparam int COUNTERS = 6;

  logic [1:0] toggles_synced;
  logic [1:0] toggles_seen;
  logic [3:0] events;
  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0][31:0] counts;
  logic [COUNTERS-1:0] counter_clk;
  logic marker_clk;

  // rx events arrive as toggles
  // The toggles are seen on the ungated clock, since they move while the core side sleeps.
  olomao_sync #(.WIDTH(2)) u_toggle_sync (
    .clk     (sync_clk),
    .async_in({drop_toggle, lock_loss_toggle}),
    .sync_out(toggles_synced)
  );

  always_ff @(posedge sync_clk) begin
    toggles_seen <= toggles_synced;
  end

  always_ff @(posedge clk) begin
    events <= {unowned, segment_read, failed_marker_read, good_marker_read};
  end

  assign increment[0] = events[0];
  assign increment[1] = events[1];
  // the toggles' own clear in a joint reset is no event
  assign increment[2] = (toggles_synced[0] ^ toggles_seen[0]) & ~clear;
  assign increment[3] = events[2];
  assign increment[4] = events[3];
  assign increment[5] = (toggles_synced[1] ^ toggles_seen[1]) & ~clear;
  assign incrementing = |increment;

  // a read sees the value after this edge, so it includes an increment in the current cycle
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    // each carry is a wide and of the lower bits, to keep the read path short
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i == 0) begin : g_first
        assign values[k][i] = counts[k][i] ^ (increment[k] & rst_n);
      end else begin : g_next
        assign values[k][i] = counts[k][i] ^ (increment[k] & rst_n & (&counts[k][i-1:0]));
      end
    end

    olomao_clock_gate u_gate (
      .clk        (clk),
      .enable     (increment[k] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (counter_clk[k])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[k]) begin
      count <= rst_n ? values[k] : 32'd0;
    end

    assign counts[k] = count;
  end

  // tag of the last marker read, taken from the read register in the cycle after the read
  olomao_clock_gate u_marker_gate (
    .clk        (clk),
    .enable     (events[0] | events[1] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    marker_tag <= rst_n ? read_tag : 12'd0;
  end

endmodule
