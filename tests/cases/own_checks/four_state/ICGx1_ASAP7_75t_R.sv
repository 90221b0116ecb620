// a clock gate with no function, so every gated clock and cfg_clk_out stay unknown
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = 1'bx;

endmodule
