module scan_case (scan_clk, scan_en, test_mode, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n1;
  wire n2;
  wire n3;

  SDFHx1_ASAP7_75t_R u_first (.CLK(scan_clk), .D(1'b0), .QN(n1), .SE(scan_en), .SI(scan_in[0]));
  // its scan enable is tied off, so the chain captures D here instead of shifting
  SDFHx1_ASAP7_75t_R u_second (.CLK(scan_clk), .D(1'b0), .QN(n2), .SE(1'b0), .SI(n1));
  SDFHx1_ASAP7_75t_R u_third (.CLK(scan_clk), .D(1'b0), .QN(n3), .SE(scan_en), .SI(n2));
  BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(scan_out[0]));
endmodule
