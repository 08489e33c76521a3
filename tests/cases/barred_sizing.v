// barred_sizing.v  Long register path through a hold delay cell
module barred_sizing (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire launch_q;
  wire delayed;
  wire n1;
  wire n2;
  wire n3;

  DFFHQNx1_ASAP7_75t_R launch  (.CLK(clk), .D(d), .QN(launch_q));
  HB4xp67_ASAP7_75t_R  delay   (.A(launch_q), .Y(delayed));
  INVx1_ASAP7_75t_R    inv1    (.A(delayed), .Y(n1));
  INVx1_ASAP7_75t_R    inv2    (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R    inv3    (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n3), .QN(q));
endmodule
