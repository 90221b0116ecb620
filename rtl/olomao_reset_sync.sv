module olomao_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // plain flops: the kit's scan flops have no reset pin, so the output is a synchronous reset
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = test_mode | stage2;

endmodule
