module mpf_bx_timer (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_enable,
  input  logic                                      bx_strobe,
  input  logic [olomao_pkg::LANES-1:0]              lane_enable,
  input  logic [olomao_pkg::LANES-1:0]              marker_good,
  input  logic [olomao_pkg::LANES-1:0][11:0]        marker_bx,
  input  logic [5:0]                                deadline_phase,
  input  logic [olomao_pkg::DESTINATIONS-1:0]       closing,
  output logic                                      aligned,
  output logic [11:0]                               bx_now,
  output logic [11:0]                               first_bx,
  output logic [olomao_pkg::DESTINATIONS-1:0]       deadline
);

  localparam int LANES = olomao_pkg::LANES;
  localparam int DESTINATIONS = olomao_pkg::DESTINATIONS;
  localparam logic [11:0] LAST_BX = 12'(olomao_pkg::BX_COUNT - 1);

  logic [11:0]                     bunch;
  logic [11:0]                     bunch_next;
  logic [5:0]                      count;
  logic                            settled;
  logic [LANES-1:0]                reference;
  logic                            align;
  logic [11:0]                     align_bx;
  logic [DESTINATIONS-1:0][11:0]   lag;
  logic                            timer_clk;
  logic                            timer_awake;

  // bx_now and phase step in the strobe's own cycle
  assign bunch_next = (bunch == LAST_BX) ? 12'd0 : bunch + 12'd1;
  assign bx_now = bx_strobe ? bunch_next : bunch;
  assign first_bx = bunch_next;

  // alignment on the first good marker of the lowest enabled lane
  assign reference = lane_enable & (~lane_enable + 1'b1);
  assign align = !aligned & (|(marker_good & reference));

  always_comb begin
    align_bx = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      align_bx = align_bx | (marker_bx[lane] & {12{reference[lane]}});
    end
  end

  // root gate of the bunch, alignment and lag registers, which change only at a strobe, a close or the alignment
  assign timer_awake = !rst_n | align | (aligned & !settled) | bx_strobe | (|closing);

  olomao_root_gate u_timer_gate (
    .clk        (clk),
    .enable     (timer_awake),
    .test_enable(test_enable),
    .gated_clk  (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n) begin
      bunch <= '0;
      aligned <= 1'b0;
      settled <= 1'b0;
    end else begin
      if (align) begin
        bunch <= align_bx;
      end else if (bx_strobe) begin
        bunch <= bunch_next;
      end
      aligned <= aligned | align;
      settled <= aligned;
    end
  end

  // the phase count steps in every cycle between strobes, so it stays on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (bx_strobe) begin
      count <= 6'd1;
    end else if (count != 6'd63) begin
      count <= count + 6'd1;
    end
  end

  // per destination, lag = (bunch - open frame) mod 3564, stepped by strobes and closes;
  // the destinations open bx_now + 1 in the first aligned cycle
  for (genvar d = 0; d < DESTINATIONS; d++) begin : destination
    logic [11:0] lag_up;
    logic [11:0] lag_down;

    assign lag_up = (lag[d] == LAST_BX) ? 12'd0 : lag[d] + 12'd1;
    assign lag_down = (lag[d] == 12'd0) ? LAST_BX : lag[d] - 12'd1;

    always_ff @(posedge timer_clk) begin
      if (!rst_n) begin
        lag[d] <= '0;
      end else if (aligned & !settled) begin
        lag[d] <= bx_strobe ? 12'd0 : LAST_BX;
      end else if (bx_strobe & !closing[d]) begin
        lag[d] <= lag_up;
      end else if (closing[d] & !bx_strobe) begin
        lag[d] <= lag_down;
      end
    end

    // deadline of the open frame B: bx_now = B + 1 at the deadline phase, or bx_now - B from 2 to 1781
    always_comb begin
      if (bx_strobe) begin
        deadline[d] = ((lag[d] == 12'd0) & (deadline_phase == 6'd0)) | ((lag[d] >= 12'd1) & (lag[d] <= 12'd1780));
      end else begin
        deadline[d] = ((lag[d] == 12'd1) & (count == deadline_phase)) | ((lag[d] >= 12'd2) & (lag[d] <= 12'd1781));
      end
    end
  end

endmodule
