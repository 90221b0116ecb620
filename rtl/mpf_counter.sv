module mpf_counter #(
  parameter int INCREMENT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  output logic [31:0]                value
);

  logic gated_clk;

  olomao_clock_gate u_gate (
    .clk        (clk),
    .enable     ((|increment) | !rst_n),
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
