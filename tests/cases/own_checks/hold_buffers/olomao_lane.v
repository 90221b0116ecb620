module olomao_lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;

  HB4xp67_ASAP7_75t_R hold1 (.A(d), .Y(n1));
  HB4xp67_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_R u_out (.A(n3), .Y(q));
endmodule
