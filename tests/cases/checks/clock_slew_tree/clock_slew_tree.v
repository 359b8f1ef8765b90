// A small clock network with a pin of every kind that the clock-slew check sorts
module clock_slew_tree (clk, clk2, sel, selb, en, d, q);
  input clk, clk2, sel, selb, en, d;
  output q;
  wire n0, n1, n2, n3, n4, n5, n6, q0, q1, q2;
  BUFx12f_ASAP7_75t_L b0 (.A(clk), .Y(n0));
  INVx4_ASAP7_75t_L i0 (.A(n0), .Y(n1));
  INVx4_ASAP7_75t_L i1 (.A(n1), .Y(n2));
  ICGx4_ASAP7_75t_L g0 (.CLK(n2), .ENA(en), .SE(1'b0), .GCLK(n3));
  BUFx4f_ASAP7_75t_L b1 (.A(n3), .Y(n4));
  SDFHx1_ASAP7_75t_L r0 (.CLK(n4), .D(d), .SE(1'b0), .SI(1'b0), .QN(q0));
  SDFHx1_ASAP7_75t_L r1 (.CLK(n2), .D(q0), .SE(1'b0), .SI(1'b0), .QN(q1));
  AO22x1_ASAP7_75t_L m0 (.A1(n0), .A2(sel), .B1(clk2), .B2(selb), .Y(n5));
  SDFHx1_ASAP7_75t_L r2 (.CLK(n5), .D(q1), .SE(1'b0), .SI(1'b0), .QN(q2));
  ICGx4_ASAP7_75t_L g1 (.CLK(n0), .ENA(1'b0), .SE(1'b0), .GCLK(n6));
  SDFHx1_ASAP7_75t_L r3 (.CLK(n6), .D(q2), .SE(1'b0), .SI(1'b0), .QN(q));
  fakeregfile_128x64 s0 (.rclk(n0), .wclk(n2));
endmodule
