module mpf_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       value
);

  localparam int INCREMENT_WIDTH = $clog2(EVENTS + 1);

  logic [EVENTS-1:0]          events_held;
  logic [INCREMENT_WIDTH-1:0] increment;
  logic                       gated_clk;

  // events are registered before the count so the adder starts from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_held <= '0;
    end else begin
      events_held <= events;
    end
  end

  always_comb begin
    increment = '0;
    for (int i = 0; i < EVENTS; i++) begin
      increment = increment + INCREMENT_WIDTH'(events_held[i]);
    end
  end

  olomao_clock_gate u_gate (
    .clk        (clk),
    .enable     ((|events_held) | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + 32'(increment);
    end
  end

endmodule
