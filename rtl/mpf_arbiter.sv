module mpf_arbiter #(
  parameter int LANES = olomao_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] grant
);

  logic [LANES-1:0] after_last;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] candidates;

  // round robin from the lane after the last grant, lane 0 first after reset
  assign masked = request & after_last;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (enable & (|request)) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

  // checks start once a reset has been seen, because the start state is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // one grant a cycle, and only to a request
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (grant & ~request) == '0);

endmodule
